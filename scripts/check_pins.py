#!/usr/bin/env python3
"""Pin and bank plan check"""
import json
import re
import sys

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

# bank and I/O standard of every port group (LVDS is the ECP5 name of LVDS25)
PLAN = [
    (r"link_clk\[[01]\]|link_data\[[0-7]\]|ref_out\[[01]\]|epoch_out\[[01]\]", {6}, "LVDS"),
    (r"link_clk\[[23]\]|link_data\[([89]|1[0-5])\]|ref_out\[[23]\]|epoch_out\[[23]\]", {3}, "LVDS"),
    (r"sdram_.*", {0}, "LVCMOS33"),
    (r"fifo_.*|osc_25m", {1}, "LVCMOS33"),
    (r"led\[\d+\]", {4}, "LVCMOS33"),
]
FIXED = {"osc_25m": "B29", "fifo_clk": "A18"}


def fail(message):
    sys.exit(f"check_pins: {message}")


def port_bits(netlist):
    modules = json.load(open(netlist))["modules"]
    tops = [m for m in modules.values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail("netlist has no single top module")
    bits = []
    for name, port in tops[0]["ports"].items():
        width = len(port["bits"])
        bits += [name] if width == 1 and "upto" not in port else [f"{name}[{i}]" for i in range(width)]
    return bits


def read_lpf(path):
    sites, types = {}, {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        match = re.match(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', line)
        if match:
            sites[match[1]] = match[2]
            continue
        match = re.match(r'IOBUF\s+PORT\s+"([^"]+)"\s+(.*);', line)
        if match:
            fields = dict(f.split("=", 1) for f in match[2].split())
            types[match[1]] = fields
            continue
        if re.match(r"(FREQUENCY|BLOCK|SYSCONFIG|COMMERCIAL|INDUSTRIAL|IOBUF\s+ALLPORTS|USERCODE)\b", line):
            continue
        fail(f"{path}:{number}: line not understood: {line}")
    return sites, types


def main():
    netlist, lpf = sys.argv[1], sys.argv[2]
    database = json.load(open(IODB))
    package = database["packages"]["CABGA756"]
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    sites, types = read_lpf(lpf)
    used = {}
    bits = port_bits(netlist)
    print(f"check_pins: {len(bits)} port bits, {len(sites)} LOCATE lines")
    for bit in bits:
        if bit not in sites:
            fail(f"{bit} has no LOCATE")
        if bit not in types or "IO_TYPE" not in types[bit]:
            fail(f"{bit} has no IO_TYPE")
        site = sites[bit]
        if site not in package:
            fail(f"{bit} on {site}, which is not a CABGA756 pin")
        if site in used:
            fail(f"{bit} and {used[site]} share {site}")
        used[site] = bit
        location = package[site]
        info = metadata[(location["row"], location["col"], location["pio"])]
        bank, function = info["bank"], info.get("function", "")
        plan = [p for p in PLAN if re.fullmatch(p[0], bit)]
        if len(plan) != 1:
            fail(f"{bit} matches {len(plan)} rows of the bank plan")
        _, banks, standard = plan[0]
        if bank not in banks:
            fail(f"{bit} on {site} is in bank {bank}, the plan has {sorted(banks)}")
        if types[bit]["IO_TYPE"] != standard:
            fail(f"{bit} is {types[bit]['IO_TYPE']}, the plan has {standard}")
        if standard == "LVDS" and location["pio"] not in ("A", "C"):
            fail(f"{bit} on {site} is a complement pin {location['pio']}")
        if bit.startswith(("ref_out", "epoch_out")) and location["pio"] != "A":
            fail(f"{bit} on {site} is not the true pin of an A/B pair")
        if bit.startswith("link_clk") and not function.startswith(f"PCLKT{bank}_"):
            fail(f"{bit} on {site} is not a PCLK true input of bank {bank} ({function or 'no function'})")
        if bit in FIXED and site != FIXED[bit]:
            fail(f"{bit} on {site}, must be {FIXED[bit]}")
        if (bit.startswith("link_") and types[bit].get("DIFFRESISTOR") != "100"):
            fail(f"{bit} lacks the 100 ohm termination")
    extra = set(sites) - set(bits)
    if extra:
        fail(f"LOCATE for ports that do not exist: {sorted(extra)[:5]}")
    print("check_pins: every port has its pin, bank and I/O standard")


main()

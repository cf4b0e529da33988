#!/usr/bin/env python3
"""Endpoint timing of a routed design from its SDF"""
import argparse
import collections
import json
import re
import sys
import time

# cell types of a routed ECP5 design and the pins that clock them
CLOCK_PINS = {
    "TRELLIS_FF": {"CLK"},
    "TRELLIS_COMB": {"WCK"},
    "DP16KD": {"CLKA", "CLKB"},
    "IOLOGIC": {"CLK", "ECLK"},
    "SIOLOGIC": {"CLK"},
    "TRELLIS_RAMW": set(),
    "TRELLIS_IO": set(),
    "DCCA": {"CLKI"},
    "EHXPLLL": {"CLKI", "CLKFB"},
    "CLKDIVF": {"CLKI"},
    "ECLKSYNCB": {"ECLKI"},
    "TRELLIS_ECLKBUF": {"ECLKI"},
}
CLOCK_BUFFERS = {"DCCA", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF"}
IO_REGISTERS = {"IOLOGIC", "SIOLOGIC"}

PORT_GROUPS = [
    ("SDRAM", re.compile(r"sdram_")),
    ("bridge", re.compile(r"fifo_")),
    ("link", re.compile(r"link_")),
    ("reference and epoch", re.compile(r"(ref|epoch)_out")),
    ("other", re.compile(r"")),
]

TRIPLE = r"\((-?\d+(?:\.\d+)?):(-?\d+(?:\.\d+)?):(-?\d+(?:\.\d+)?)\)"
INTERCONNECT = re.compile(rf"\(INTERCONNECT (\S+) (\S+) {TRIPLE} {TRIPLE}\)$")
IOPATH = re.compile(rf"\(IOPATH (\w+) (\w+) {TRIPLE} {TRIPLE}\)$")
SETUPHOLD = re.compile(rf"\(SETUPHOLD \((posedge|negedge) (\w+)\) \((posedge|negedge) (\w+)\) {TRIPLE} {TRIPLE}\)$")
CELLTYPE = re.compile(r'\(CELLTYPE "(\w+)"\)$')
INSTANCE = re.compile(r"\(INSTANCE ?(.*)\)$")
HOLD_WIRE = re.compile(r"(.+)\.(read|write)_reset_hold(?:\[([01])\])?")
HEADER = re.compile(r'\((DELAYFILE|SDFVERSION "[\d.]+"\)|DESIGN "\w+"\)|VENDOR "\w+"\)|PROGRAM "\w+"\)|DIVIDER /\)'
                    r"|TIMESCALE 1ps\)|CELL|DELAY|ABSOLUTE|TIMINGCHECK)$")


class CheckError(Exception):
    pass


def say(text):
    print(f"sta: {text}", flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(token, number):
    match = re.fullmatch(r"(.+)/(\w+)", token)
    if not match:
        raise CheckError(f"SDF line {number}: no instance/pin in {token!r}")
    return unescape(match[1]), match[2]


def span(groups):
    """Smallest and largest delay of the rise and fall triples, in ns"""
    values = [float(value) / 1000.0 for value in groups]
    return min(values[0], values[3]), max(values[2], values[5])


def read_sdf(path):
    cells = {}
    nets = []
    arcs = []
    checks = {}
    instance = None
    celltype = None
    with open(path) as sdf:
        for number, line in enumerate(sdf, 1):
            text = line.strip()
            if not text or text == ")":
                continue
            if match := INTERCONNECT.match(text):
                source, sink = split_pin(match[1], number), split_pin(match[2], number)
                nets.append((source, sink, *span(match.groups()[2:])))
            elif match := IOPATH.match(text):
                arcs.append((instance, match[1], match[2], *span(match.groups()[2:])))
            elif match := SETUPHOLD.match(text):
                values = [float(value) / 1000.0 for value in match.groups()[4:]]
                key = (instance, match[2])
                setup, hold = max(values[0:3]), max(values[3:6])
                old = checks.get(key)
                if old and old[0] != match[4]:
                    raise CheckError(f"SDF line {number}: {instance}/{match[2]} is checked against two clock pins")
                if match[3] != "posedge":
                    raise CheckError(f"SDF line {number}: a check on the falling clock edge is not supported")
                checks[key] = (match[4], max(setup, old[1] if old else setup), max(hold, old[2] if old else hold))
            elif match := CELLTYPE.match(text):
                celltype = match[1]
                if celltype not in CLOCK_PINS and celltype != "top":
                    raise CheckError(f"SDF line {number}: unknown cell type {celltype}")
            elif match := INSTANCE.match(text):
                instance = unescape(match[1])
                if celltype != "top":
                    cells[instance] = celltype
            elif HEADER.match(text):
                pass
            else:
                raise CheckError(f"SDF line {number} cannot be parsed: {text[:120]!r}")
    if not nets or not checks:
        raise CheckError(f"{path} holds no interconnect or no timing check")
    return cells, nets, arcs, checks


def read_netlist(path, sdf_cells):
    """Cell types, the clock net of every clock pin, and the ports, checked against the SDF"""
    top = json.load(open(path))["modules"]["top"]
    cells = top["cells"]
    names = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or names[bit].startswith("$") and not name.startswith("$")):
                names[bit] = name
    for name, cell in cells.items():
        if cell["type"] not in CLOCK_PINS:
            raise CheckError(f"{path}: unknown cell type {cell['type']} of {name}")
        if sdf_cells.get(name) != cell["type"]:
            raise CheckError(f"{name} ({cell['type']}) is {sdf_cells.get(name, 'missing')} in the SDF")
        if cell["type"] == "TRELLIS_FF" and cell["parameters"].get("CLKMUX") == "INV":
            raise CheckError(f"{name} is clocked on the falling edge, which is not supported")
    if len(cells) != len(sdf_cells):
        extra = sorted(set(sdf_cells) - set(cells))[:3]
        raise CheckError(f"the SDF has {len(sdf_cells) - len(cells)} cells that the netlist lacks, such as {extra}")

    # connections from every driver pin to every user pin
    drivers = {}
    users = collections.defaultdict(list)
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if cell["port_directions"][pin] == "output":
                    drivers[bit] = (name, pin)
                else:
                    users[bit].append((name, pin))
    clock_nets = {}
    for name, cell in cells.items():
        for pin in CLOCK_PINS[cell["type"]]:
            bits = cell["connections"].get(pin) or []
            if bits and isinstance(bits[0], int):
                clock_nets[(name, pin)] = names.get(bits[0], f"net {bits[0]}")
    connections = [(drivers[bit], user, bit) for bit, sinks in users.items() if bit in drivers for user in sinks]

    # the upper half of every carry slice and the port bit of every pad
    upper_carry = {name for name, cell in cells.items() if cell["type"] == "TRELLIS_COMB"
                   and cell["parameters"].get("MODE") == "CCU2" and cell["attributes"].get("NEXTPNR_BEL", "").endswith(".K1")}
    port_bits = {}
    for port, entry in top["ports"].items():
        for index, bit in enumerate(entry["bits"]):
            port_bits[bit] = f"{port}[{index}]" if len(entry["bits"]) > 1 else port

    # A netlist routed in a process of its own, from a placed netlist, lists no ports, but each
    # pad's net keeps the name of its port bit.
    if not top["ports"]:
        pad_bits = {bit for cell in cells.values() if cell["type"] == "TRELLIS_IO"
                    for bit in cell["connections"].get("B") or [] if isinstance(bit, int)}
        for name, entry in top["netnames"].items():
            if len(entry["bits"]) == 1 and entry["bits"][0] in pad_bits:
                port_bits[entry["bits"][0]] = name
    pads = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO":
            bits = cell["connections"].get("B") or []
            if not bits or bits[0] not in port_bits:
                raise CheckError(f"pad {name} is not connected to a port")
            pads[name] = port_bits[bits[0]]
    hold_flops = find_hold_pairs(cells, top["netnames"], clock_nets)
    return cells, clock_nets, connections, upper_carry, pads, hold_flops


def source_files(cell):
    return {re.sub(r":[\d.-]+$", "", part).rsplit("/", 1)[-1]
            for part in cell["attributes"].get("src", "").split("|") if part}


def find_hold_pairs(cells, netnames, clock_nets):
    """Every flop of a crossing FIFO's hold pairs, with the clock of the reset that sets it"""
    wires = collections.defaultdict(set)
    for name, net in netnames.items():
        match = HOLD_WIRE.fullmatch(name)
        if not match:
            continue
        indices = [0, 1] if match[3] is None else [int(match[3])]
        if len(net["bits"]) != len(indices):
            raise CheckError(f"the hold pair wire {name} has {len(net['bits'])} bits")
        for index, bit in zip(indices, net["bits"]):
            wires[bit].add((match[1], match[2], index))

    # A hold pair flop drives a hold pair wire, comes from cdc_fifo.sv and is set asynchronously,
    # and every asynchronously set flop of cdc_fifo.sv must be one.
    fifo_cells = 0
    flops = {}
    driven = set()
    unnamed = []
    for name, cell in cells.items():
        if "cdc_fifo.sv" not in source_files(cell):
            continue
        fifo_cells += 1
        if cell["type"] != "TRELLIS_FF":
            continue
        parameters = cell["parameters"]
        asynchronous = (parameters.get("SRMODE") == "ASYNC" and parameters.get("REGSET") == "SET"
                        and isinstance((cell["connections"].get("LSR") or [None])[0], int))
        named = sorted(wires.get((cell["connections"].get("Q") or [None])[0], ()))
        if asynchronous and not named:
            unnamed.append(name)
        if named and not asynchronous:
            raise CheckError(f"{name} drives {named[0][0]}.{named[0][1]}_reset_hold but is not set asynchronously")
        if named:
            flops[name] = named
            driven.add(cell["connections"]["Q"][0])
    for bit, names in wires.items():
        if bit not in driven:
            scope, side, index = min(names)
            raise CheckError(f"{scope}.{side}_reset_hold[{index}] is not driven by an asynchronously set flop of cdc_fifo.sv")
    if fifo_cells and not flops:
        raise CheckError(f"the netlist has {fifo_cells} cells of cdc_fifo.sv but no hold pair")
    if unnamed:
        raise CheckError(f"{unnamed[0]} is an asynchronously set flop of cdc_fifo.sv but drives no hold pair wire")

    # each FIFO needs both bits of both pairs, each pair on one clock
    sides = collections.defaultdict(dict)
    for name, names in flops.items():
        for scope, side, index in names:
            sides[(scope, side)][index] = name
    clocks = {}
    for (scope, side), bits in sides.items():
        other = "write" if side == "read" else "read"
        if sorted(bits) != [0, 1] or (scope, other) not in sides:
            raise CheckError(f"the hold pairs of {scope} are incomplete, so the clock of their reset is not known")
        found = {clock_nets.get((name, "CLK")) for name in bits.values()}
        if len(found) != 1 or None in found:
            raise CheckError(f"the {side} reset hold pair of {scope} is clocked by {sorted(map(str, found))}")
        clocks[(scope, side)] = found.pop()
    result = {}
    for name, names in flops.items():
        setters = {clocks[(scope, "write" if side == "read" else "read")] for scope, side, _ in names}
        if len(setters) != 1:
            raise CheckError(f"{name} is set from two clocks {sorted(setters)}")
        result[name] = {"wires": [f"{scope}.{side}_reset_hold[{index}]" for scope, side, index in names],
                        "setter": setters.pop()}
    return result


def unit_of(instance):
    levels = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", instance)[:-1]
    return ".".join(levels[:2]) if levels else "(top)"


def group_of(port):
    return next(group for group, pattern in PORT_GROUPS if pattern.match(port))


def analyse(sdf_cells, nets, arcs, checks, clock_nets, upper_carry, pads):
    """Latest and earliest arrival at every pin, per launching clock or input port"""
    fanout = collections.defaultdict(list)
    clock_sinks = {(instance, clock) for (instance, _), (clock, _, _) in checks.items()}
    starts = {}
    clock_delay = {}

    # launch at clock pins and input pads, ideal clocks
    for instance, source, sink, low, high in arcs:
        kind = sdf_cells[instance]
        if kind in CLOCK_BUFFERS:
            continue
        if source in CLOCK_PINS[kind]:
            clock = clock_nets.get((instance, source))
            if clock is None:
                raise CheckError(f"{instance}/{source} launches data but has no clock net")
            starts[(instance, sink)] = (clock, low, high, (instance, source))
            clock_sinks.add((instance, source))
        else:
            # The SDF gives both halves of a carry slice the slice's own carry delay, while nextpnr
            # times the upper half as zero, so the upper half is taken as zero to agree with it.
            if instance in upper_carry and (source, sink) == ("FCI", "FCO"):
                low = high = 0.0
            fanout[(instance, source)].append(((instance, sink), low, high, "logic"))
    for instance, kind in sdf_cells.items():
        if kind == "TRELLIS_IO":
            starts[(instance, "O")] = (f"pin:{pads[instance]}", 0.0, 0.0, None)
    buffer_inputs = 0
    for source, sink, low, high in nets:
        if sink in clock_sinks or sink[1] in CLOCK_PINS[sdf_cells[sink[0]]]:
            clock_delay[sink] = (low, high)
            continue
        if sdf_cells[sink[0]] in CLOCK_BUFFERS:
            buffer_inputs += 1
            continue
        fanout[source].append((sink, low, high, "routing"))

    # order the pins, a loop is an error
    indegree = collections.Counter()
    for source, edges in fanout.items():
        for sink, _, _, _ in edges:
            indegree[sink] += 1
    nodes = set(fanout) | set(indegree) | set(starts)
    ready = [node for node in nodes if indegree[node] == 0]
    arrival = {}
    for node, (domain, low, high, clock_pin) in starts.items():
        arrival[node] = {domain: [high, ("clock", clock_pin, high), low, ("clock", clock_pin, low)]}
    visited = 0
    while ready:
        node = ready.pop()
        visited += 1
        here = arrival.get(node)
        for sink, low, high, kind in fanout.get(node, ()):
            if here:
                there = arrival.setdefault(sink, {})
                for domain, (late, _, early, _) in here.items():
                    entry = there.get(domain)
                    if entry is None:
                        there[domain] = [late + high, (kind, node, high), early + low, (kind, node, low)]
                        continue
                    if late + high > entry[0]:
                        entry[0], entry[1] = late + high, (kind, node, high)
                    if early + low < entry[2]:
                        entry[2], entry[3] = early + low, (kind, node, low)
            indegree[sink] -= 1
            if indegree[sink] == 0:
                ready.append(sink)
    if visited != len(nodes):
        stuck = sorted(node for node in nodes if indegree[node] > 0)[:3]
        raise CheckError(f"combinational loop through {len(nodes) - visited} pins, such as {stuck}")
    return arrival, clock_delay, buffer_inputs


def trace(arrival, node, domain):
    """Steps of the latest path back from node to its launch"""
    steps = []
    while True:
        kind, previous, delay = arrival[node][domain][1]
        steps.append((kind, node, delay))
        if kind == "clock":
            return list(reversed(steps))
        node = previous


def brief(steps):
    logic = sum(delay for kind, _, delay in steps if kind in ("logic", "clock"))
    routing = sum(delay for kind, _, delay in steps if kind == "routing")
    levels = sum(1 for kind, _, _ in steps if kind == "logic")
    start = steps[0][1]
    return {"from": f"{start[0]}/{start[1]}", "levels": levels, "logic": round(logic, 3), "routing": round(routing, 3)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed netlist written by nextpnr --write")
    parser.add_argument("sdf", help="SDF of the same routed netlist")
    parser.add_argument("report", help="nextpnr --report JSON of the same run, for the clock constraints")
    parser.add_argument("--json", help="write the results here")
    parser.add_argument("--tolerance", type=float, default=3.0,
                        help="largest difference in percent from nextpnr's worst path of each clock")
    parser.add_argument("--worst", type=int, default=20, help="endpoints listed")
    args = parser.parse_args()
    started = time.time()
    try:
        failed, clocks = run(args)
    except CheckError as error:
        sys.exit(f"sta: FAIL: {error}")
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"sta: FAIL: cannot read the inputs: {error!r}")
    say(f"finished in {time.time() - started:.0f} s")
    setup = sum(figures.get("setup_failing", 0) for figures in clocks.values())
    hold = sum(figures.get("hold_failing", 0) for figures in clocks.values())
    say(f"{setup} endpoints fail setup and {hold} fail hold within their clocks")
    if failed:
        sys.exit("sta: FAIL: " + "; ".join(failed))
    say("every figure agrees with nextpnr")


def run(args):
    failed = []

    # read the three inputs
    say(f"reading {args.sdf}")
    sdf_cells, nets, arcs, checks = read_sdf(args.sdf)
    say(f"{len(sdf_cells)} cells, {len(nets)} connections, {len(arcs)} cell arcs, {len(checks)} checked pins")
    say(f"reading {args.netlist}")
    cells, clock_nets, connections, upper_carry, pads, hold_flops = read_netlist(args.netlist, sdf_cells)
    fifos = {wire.rsplit(".", 1)[0] for flop in hold_flops.values() for wire in flop["wires"]}
    say(f"{len(hold_flops)} hold pair flops in {len(fifos)} crossing FIFOs")
    report = json.load(open(args.report))
    if not report.get("fmax"):
        raise CheckError(f"{args.report} has no fmax section")
    periods = {clock: 1000.0 / figures["constraint"] for clock, figures in report["fmax"].items()}

    # every connection of the netlist must have its delay in the SDF
    delays = {(source, sink) for source, sink, _, _ in nets}
    missing = [(source, sink) for source, sink, _ in connections if (source, sink) not in delays]
    if missing:
        raise CheckError(f"{len(missing)} connections of the netlist have no SDF delay, such as {missing[:2]}")
    say(f"every one of {len(connections)} connections of the netlist has its SDF delay")

    # propagate arrival times
    arrival, clock_delay, buffer_inputs = analyse(sdf_cells, nets, arcs, checks, clock_nets, upper_carry, pads)
    register_clocks = {pin: delay for pin, delay in clock_delay.items() if sdf_cells[pin[0]] not in CLOCK_BUFFERS}
    worst_clock = max((high for _, high in register_clocks.values()), default=0.0)
    say(f"largest SDF delay on a clock net into a register clock pin: {worst_clock:.3f} ns, "
        f"{buffer_inputs} control inputs of clock buffers and the PLL not timed")
    if worst_clock > 0:
        failed.append(f"clock nets carry up to {worst_clock:.3f} ns in the SDF, but clocks are taken as ideal")

    # judge every checked pin
    endpoints = []
    crossings = collections.defaultdict(lambda: {"delay": 0.0, "count": 0, "over": 0, "worst": None,
                                                 "paths": [], "hold_sets": []})
    pin_paths = []
    unconstrained = set()
    untimed = 0
    for (instance, pin), (clock_pin, setup, hold) in checks.items():
        clock = clock_nets.get((instance, clock_pin))
        if clock is None:
            raise CheckError(f"{instance}/{clock_pin} checks {pin} but has no clock net")
        launched = arrival.get((instance, pin))
        if not launched:
            untimed += 1
            continue
        for domain, (late, _, early, _) in launched.items():
            if domain.startswith("pin:"):
                pin_paths.append({"port": domain[4:], "to": f"{instance}/{pin}", "clock": clock,
                                  "max": round(late, 3), "min": round(early, 3), "setup": setup, "hold": hold})
                continue
            if domain != clock:
                bound = min(periods.get(domain, 0.0), periods.get(clock, 0.0))
                if not bound:
                    unconstrained.update(name for name in (domain, clock) if name not in periods)
                crossing = crossings[(domain, clock)]
                crossing["bound"] = bound
                steps = trace(arrival, (instance, pin), domain)
                path = {"from": f"{steps[0][1][0]}/{steps[0][1][1]}", "to": f"{instance}/{pin}",
                        "delay": round(late + setup, 3)}

                # The other side's reset sets a hold pair at once and is released on the pair's own clock,
                # so the wire to the asynchronous set is listed and not judged.
                flop = hold_flops.get(instance)
                if pin == "LSR" and flop and flop["setter"] == domain:
                    crossing["hold_sets"].append({**path, "wires": flop["wires"]})
                    continue
                crossing["paths"].append(path)
                crossing["count"] += 1
                if late + setup > crossing["delay"]:
                    crossing["delay"], crossing["worst"] = late + setup, f"{instance}/{pin}"
                if late + setup > bound:
                    crossing["over"] += 1
                continue
            if clock not in periods:
                unconstrained.add(clock)
                continue
            endpoints.append({"clock": clock, "to": f"{instance}/{pin}", "unit": unit_of(instance),
                              "arrival": late, "setup": setup, "setup_slack": periods[clock] - setup - late,
                              "hold_slack": early - hold, "node": (instance, pin)})
    if unconstrained:
        failed.append(f"clocks without a constraint in the report: {sorted(unconstrained)}")
    say(f"{len(endpoints)} register endpoints within one clock, {sum(c['count'] for c in crossings.values())} "
        f"crossing, {sum(len(c['hold_sets']) for c in crossings.values())} hold pair sets, {len(pin_paths)} from pins, "
        f"{untimed} checked pins without a timed path")

    # per clock
    clocks = {}
    for clock in sorted(periods):
        own = [endpoint for endpoint in endpoints if endpoint["clock"] == clock]
        if not own:
            clocks[clock] = {"period": periods[clock], "endpoints": 0}
            continue
        setup_worst = min(own, key=lambda endpoint: endpoint["setup_slack"])
        hold_worst = min(own, key=lambda endpoint: endpoint["hold_slack"])
        clocks[clock] = {
            "period": round(periods[clock], 3), "endpoints": len(own),
            "setup_slack": round(setup_worst["setup_slack"], 3),
            "setup_failing": sum(1 for endpoint in own if endpoint["setup_slack"] < 0),
            "hold_slack": round(hold_worst["hold_slack"], 3),
            "hold_failing": sum(1 for endpoint in own if endpoint["hold_slack"] < 0),
            "worst_path": round(setup_worst["arrival"] + setup_worst["setup"], 3),
            "fmax": round(1000.0 / (setup_worst["arrival"] + setup_worst["setup"]), 2),
            "worst_endpoint": setup_worst["to"],
        }
    print()
    print(f"{'clock':40s} {'period':>7s} {'endpoints':>9s} {'setup slack':>11s} {'failing':>7s} "
          f"{'hold slack':>10s} {'failing':>7s} {'Fmax':>7s}")
    for clock, figures in clocks.items():
        if not figures["endpoints"]:
            print(f"{clock:40s} {figures['period']:7.3f}         0   (no path within the clock)")
            continue
        print(f"{clock:40s} {figures['period']:7.3f} {figures['endpoints']:9d} {figures['setup_slack']:11.3f} "
              f"{figures['setup_failing']:7d} {figures['hold_slack']:10.3f} {figures['hold_failing']:7d} "
              f"{figures['fmax']:7.2f}")

    # agreement with nextpnr's worst path of each clock
    print()
    print(f"{'clock':40s} {'nextpnr ns':>10s} {'this ns':>8s} {'diff %':>7s} {'nextpnr MHz':>11s} {'this MHz':>8s}")
    agreement = {}
    for path in report.get("critical_paths", []):
        if path["from"] != path["to"] or path["from"] == "<async>":
            continue
        clock = path["from"].split(" ", 1)[1]
        theirs = sum(step["delay"] for step in path["path"])
        ours = clocks.get(clock, {}).get("worst_path")
        if ours is None:
            failed.append(f"nextpnr reports a path within {clock}, this analysis finds none")
            continue
        difference = 100.0 * (ours - theirs) / theirs
        achieved = report["fmax"][clock]["achieved"]
        agreement[clock] = {"nextpnr": round(theirs, 3), "this": ours, "difference": round(difference, 2),
                            "nextpnr_fmax": round(achieved, 2), "fmax": clocks[clock]["fmax"]}
        print(f"{clock:40s} {theirs:10.3f} {ours:8.3f} {difference:7.2f} {achieved:11.2f} {clocks[clock]['fmax']:8.2f}")
        if abs(difference) > args.tolerance:
            failed.append(f"{clock}: worst path {ours:.3f} ns against nextpnr's {theirs:.3f} ns")
    unmatched = [clock for clock, figures in clocks.items() if figures["endpoints"] and clock not in agreement]
    if unmatched:
        failed.append(f"nextpnr reports no critical path for {unmatched}")

    # failing endpoints by unit
    units = collections.defaultdict(lambda: {"setup": 0, "setup_slack": 0.0, "hold": 0, "hold_slack": 0.0})
    for endpoint in endpoints:
        unit = units[(endpoint["clock"], endpoint["unit"])]
        if endpoint["setup_slack"] < 0:
            unit["setup"] += 1
            unit["setup_slack"] = min(unit["setup_slack"], endpoint["setup_slack"])
        if endpoint["hold_slack"] < 0:
            unit["hold"] += 1
            unit["hold_slack"] = min(unit["hold_slack"], endpoint["hold_slack"])
    first_levels = collections.defaultdict(lambda: {"setup": 0, "setup_slack": 0.0, "hold": 0, "hold_slack": 0.0})
    for (clock, unit), figures in units.items():
        level = first_levels[(clock, unit.split(".")[0])]
        for kind in ("setup", "hold"):
            level[kind] += figures[kind]
            level[f"{kind}_slack"] = min(level[f"{kind}_slack"], figures[f"{kind}_slack"])
    print()
    print(f"{'clock':40s} {'top-level unit':32s} {'setup':>6s} {'worst':>7s} {'hold':>5s} {'worst':>7s}")
    failing_levels = [(key, figures) for key, figures in first_levels.items() if figures["setup"] or figures["hold"]]
    for (clock, unit), figures in sorted(failing_levels, key=lambda item: item[1]["setup_slack"]):
        print(f"{clock:40s} {unit:32s} {figures['setup']:6d} {figures['setup_slack']:7.3f} "
              f"{figures['hold']:5d} {figures['hold_slack']:7.3f}")
    if not failing_levels:
        print("(no failing endpoint)")
    failing_units = sorted(((key, figures) for key, figures in units.items() if figures["setup"] or figures["hold"]),
                           key=lambda item: (item[1]["setup_slack"], item[1]["hold_slack"]))
    print()
    print(f"{'clock':40s} {'unit':32s} {'setup':>6s} {'worst':>7s} {'hold':>5s} {'worst':>7s}")
    for (clock, unit), figures in failing_units:
        print(f"{clock:40s} {unit:32s} {figures['setup']:6d} {figures['setup_slack']:7.3f} "
              f"{figures['hold']:5d} {figures['hold_slack']:7.3f}")
    if not failing_units:
        print("(no failing endpoint)")

    # worst endpoints with their paths in brief
    worst = sorted(endpoints, key=lambda endpoint: endpoint["setup_slack"])[:args.worst]
    print()
    print(f"{'slack':>7s} {'delay':>6s} {'logic':>6s} {'route':>6s} {'lvl':>3s}  from -> to")
    for endpoint in worst:
        steps = trace(arrival, endpoint["node"], endpoint["clock"])
        endpoint.update(brief(steps))
        print(f"{endpoint['setup_slack']:7.3f} {endpoint['arrival'] + endpoint['setup']:6.2f} {endpoint['logic']:6.2f} "
              f"{endpoint['routing']:6.2f} {endpoint['levels']:3d}  {endpoint['from']} -> {endpoint['to']}")
    for endpoint in worst:
        endpoint.pop("node")

    # crossings between clocks, bounded by the shorter period
    print()
    print(f"{'from':40s} {'to':40s} {'paths':>6s} {'delay':>6s} {'bound':>6s} {'over':>5s} {'sets':>5s}")
    crossing_failed = []
    for (source, destination), crossing in sorted(crossings.items()):
        print(f"{source:40s} {destination:40s} {crossing['count']:6d} {crossing['delay']:6.2f} "
              f"{crossing['bound']:6.2f} {crossing['over']:5d} {len(crossing['hold_sets']):5d}")
        crossing["delay"] = round(crossing["delay"], 3)
        if crossing["over"]:
            crossing_failed.append(f"{crossing['over']} paths {source} -> {destination} over {crossing['bound']:.2f} ns")

    # every crossing path over its bound, then the hold pair sets
    print()
    for (source, destination), crossing in sorted(crossings.items()):
        for path in sorted(crossing["paths"], key=lambda path: -path["delay"]):
            if path["delay"] > crossing["bound"]:
                print(f"OVER {path['delay']:6.2f} ns, bound {crossing['bound']:.2f}: {path['from']} -> {path['to']}")
    for (source, destination), crossing in sorted(crossings.items()):
        for path in sorted(crossing["hold_sets"], key=lambda path: -path["delay"]):
            print(f"{path['delay']:6.2f} ns {source} -> {destination}: {path['from']} -> {path['to']} "
                  f"({', '.join(path['wires'])}), not timed by design")

    # pin to register and register to pin
    ports = pin_report(sdf_cells, pads, nets, arrival, clock_nets, pin_paths, register_clocks)

    # agreement with nextpnr's worst crossing and pin path of each pair
    ours = {pair: max([crossing["delay"]] + [path["delay"] for path in crossing["hold_sets"]])
            for pair, crossing in crossings.items()}
    for entry in ports["bits"].values():
        for path in entry["inputs"]:
            if path.get("register", "fabric") == "fabric":
                pair = ("<async>", path["clock"])
                ours[pair] = max(ours.get(pair, 0.0), path["max"] + path["setup"])
        for path in entry["outputs"]:
            if path["register"] == "fabric" and not path["clock"].startswith("pin:"):
                pair = (path["clock"], "<async>")
                ours[pair] = max(ours.get(pair, 0.0), path["max"])
    print()
    print(f"{'from':40s} {'to':40s} {'nextpnr ns':>10s} {'this ns':>8s} {'diff %':>7s}")
    for path in report.get("critical_paths", []):
        if path["from"] == path["to"]:
            continue
        pair = tuple(name.split(" ", 1)[-1] for name in (path["from"], path["to"]))
        theirs = sum(step["delay"] for step in path["path"])
        if pair not in ours:
            failed.append(f"nextpnr reports a path {pair[0]} -> {pair[1]}, this analysis finds none")
            continue
        difference = 100.0 * (ours[pair] - theirs) / theirs if theirs else 0.0
        agreement[f"{pair[0]} -> {pair[1]}"] = {"nextpnr": round(theirs, 3), "this": round(ours[pair], 3),
                                                "difference": round(difference, 2)}
        print(f"{pair[0]:40s} {pair[1]:40s} {theirs:10.3f} {ours[pair]:8.3f} {difference:7.2f}")
        if abs(difference) > args.tolerance:
            failed.append(f"{pair[0]} -> {pair[1]}: {ours[pair]:.3f} ns against nextpnr's {theirs:.3f} ns")

    if args.json:
        summary = {"clocks": clocks, "agreement": agreement,
                   "top_units": [{"clock": clock, "unit": unit, **figures}
                                 for (clock, unit), figures in sorted(first_levels.items()) if figures["setup"] or figures["hold"]],
                   "units": [{"clock": clock, "unit": unit, **figures} for (clock, unit), figures in failing_units],
                   "worst": worst, "crossings": [{"from": source, "to": destination, **crossing}
                                                 for (source, destination), crossing in sorted(crossings.items())],
                   "ports": ports, "untimed_checks": untimed, "hold_pairs": sorted(fifos),
                   "analysis_failed": failed, "failed": failed + crossing_failed}
        json.dump(summary, open(args.json, "w"), indent=1)
        say(f"results written to {args.json}")
    return failed + crossing_failed, clocks


def pin_report(sdf_cells, pads, nets, arrival, clock_nets, pin_paths, register_clocks):
    """Delays from every input pad to its registers and from registers to every output pad"""
    ports = {}
    for path in pin_paths:
        entry = ports.setdefault(path["port"], {"inputs": [], "outputs": []})
        entry["inputs"].append(path)
    for source, sink, low, high in nets:
        if sdf_cells.get(sink[0]) != "TRELLIS_IO":
            continue
        entry = ports.setdefault(pads[sink[0]], {"inputs": [], "outputs": []})
        if sdf_cells[source[0]] in IO_REGISTERS:
            clock = clock_nets.get((source[0], "CLK"), "?")
            clock_low, clock_high = register_clocks.get((source[0], "CLK"), (0.0, 0.0))
            entry["outputs"].append({"pin": sink[1], "clock": clock, "register": "I/O register", "from": source[0],
                                     "max": round(clock_high + high, 3), "min": round(clock_low + low, 3)})
            continue
        for domain, (late, _, early, _) in arrival.get(sink, {}).items():
            entry["outputs"].append({"pin": sink[1], "clock": domain, "register": "fabric",
                                     "max": round(late, 3), "min": round(early, 3)})
    for source, sink, low, high in nets:
        if sdf_cells.get(source[0]) == "TRELLIS_IO" and source[1] == "O" and sdf_cells.get(sink[0]) in IO_REGISTERS:
            ports.setdefault(pads[source[0]], {"inputs": [], "outputs": []})["inputs"].append({"port": pads[source[0]], "to": f"{sink[0]}/{sink[1]}",
                                                       "clock": clock_nets.get((sink[0], "CLK"), "?"),
                                                       "register": "I/O register", "max": high, "min": low})

    # per port group, direction and clock
    groups = collections.defaultdict(lambda: {"bits": set(), "max": 0.0, "min": None, "setup": 0.0, "hold": 0.0})
    for port, entry in ports.items():
        base = re.sub(r"\[\d+\]$", "", port)
        for direction in ("inputs", "outputs"):
            for path in entry[direction]:
                register = path.get("register", "fabric")
                way = "in" if direction == "inputs" else "oe" if path["pin"] in ("T", "IOLTO") else "out"
                key = (group_of(base), base, way, path["clock"], register)
                group = groups[key]
                group["bits"].add(port)
                group["max"] = max(group["max"], path["max"])
                group["min"] = path["min"] if group["min"] is None else min(group["min"], path["min"])
                group["setup"] = max(group["setup"], path.get("setup", 0.0))
                group["hold"] = max(group["hold"], path.get("hold", 0.0))
    print()
    print(f"{'group':20s} {'port':16s} {'dir':3s} {'clock':36s} {'register':12s} {'bits':>4s} {'max ns':>7s} "
          f"{'min ns':>7s} {'setup':>6s} {'hold':>6s}")
    table = []
    for key in sorted(groups):
        group = groups[key]
        print(f"{key[0]:20s} {key[1]:16s} {key[2]:3s} {key[3]:36s} {key[4]:12s} {len(group['bits']):4d} "
              f"{group['max']:7.3f} {group['min']:7.3f} {group['setup']:6.3f} {group['hold']:6.3f}")
        table.append({"group": key[0], "port": key[1], "direction": key[2], "clock": key[3], "register": key[4],
                      "bits": len(group["bits"]), "max": round(group["max"], 3), "min": round(group["min"], 3),
                      "setup": group["setup"], "hold": group["hold"]})

    # skew between each board's reference and epoch outputs
    skews = []
    for port in sorted(ports):
        match = re.fullmatch(r"ref_out(\[\d+\])?", port)
        partner = f"epoch_out{match[1] or ''}" if match else None
        if not partner or partner not in ports:
            continue
        pair = [[path for path in ports[name]["outputs"] if path["pin"] in ("I", "IOLDO")] for name in (port, partner)]
        if not all(len(outputs) == 1 for outputs in pair):
            raise CheckError(f"{port} and {partner} must each have exactly one driving path")
        reference, epoch = pair[0][0], pair[1][0]
        skew = {"reference": port, "epoch": partner, "clocks": [reference["clock"], epoch["clock"]],
                "registers": [reference["register"], epoch["register"]],
                "late": round(epoch["max"] - reference["max"], 3), "early": round(epoch["min"] - reference["min"], 3)}
        skews.append(skew)
    if skews:
        print()
        print(f"{'reference':12s} {'epoch':12s} {'registers':28s} {'skew late':>9s} {'skew early':>10s}")
        for skew in skews:
            print(f"{skew['reference']:12s} {skew['epoch']:12s} {' / '.join(skew['registers']):28s} "
                  f"{skew['late']:9.3f} {skew['early']:10.3f}")
    return {"groups": table, "bits": ports, "skews": skews}


if __name__ == "__main__":
    main()

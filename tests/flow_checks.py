#!/usr/bin/env python3
"""Planted failures of the timing check and the block RAM floorplan"""
import importlib.util
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "flow")
failures = []


def step(text):
    print(f"flow_checks: {text}", flush=True)


def run(command, **options):
    return subprocess.run(command, capture_output=True, text=True, **options)


def expect(name, result, needle, shown=()):
    """needle None: the check must pass; otherwise it must fail with needle in its message. Every line of
    shown must appear in the output."""
    output = (result.stdout + result.stderr).strip()
    last = output.split("\n")[-1] if output else ""
    if needle is None:
        good = result.returncode == 0
    else:
        good = result.returncode != 0 and needle in output
    missing = [text for text in shown if text not in output]
    for text in missing:
        step(f"     not shown: {text}")
    good = good and not missing
    step(f"{'ok  ' if good else 'MISS'} {name}: exit {result.returncode}: {last[:160]}")
    if not good:
        failures.append(name)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def lengthen(sdf_text, report_data, base, targets):
    """Lengthen the wire into each target pin so that its path takes the given ns, in the SDF and in
    nextpnr's worst path of the clock pair, as nextpnr would then report it"""
    delays = {}
    for crossing in base["crossings"]:
        for path in crossing["paths"] + crossing["hold_sets"]:
            delays[path["to"]] = [(crossing["from"], crossing["to"]), path["delay"]]
    extra = {pin: total - delays[pin][1] for pin, total in targets.items()}
    lines = []
    for line in sdf_text.split("\n"):
        match = re.match(r"(\s*\(INTERCONNECT \S+ )(\S+)( .*)$", line)
        if match and unescape(match[2]) in extra:
            added = round(1000 * extra[unescape(match[2])])
            line = match[1] + match[2] + re.sub(r"-?\d+", lambda number: str(int(number[0]) + added), match[3])
        lines.append(line)
    for pin, total in targets.items():
        delays[pin][1] = total
    for path in report_data["critical_paths"]:
        pair = tuple(name.split(" ", 1)[-1] for name in (path["from"], path["to"]))
        worst = max((delay for other, delay in delays.values() if other == pair), default=None)
        if worst is not None and any(delays[pin][0] == pair for pin in targets):
            path["path"][-1]["delay"] += worst - sum(step["delay"] for step in path["path"])
    return "\n".join(lines), report_data


def crossing_fifo(build, check, sta, version):
    """Routed crossing FIFO design with planted wire delays and netlists, through sta.py and the timing check"""
    step("synthesizing and routing tests/cases/flow/fifo_crossing.sv")
    folder = os.path.join(build, "fifo")
    os.makedirs(folder)
    netlist = os.path.join(folder, "fifo_crossing.json")
    sources = " ".join(os.path.join(ROOT, name) for name in ("rtl/common/sync_bits.sv", "rtl/common/cdc_fifo.sv",
                                                             "tests/cases/flow/fifo_crossing.sv"))
    result = run(["yosys", "-q", "-p", f"read_slang --top fifo_crossing {sources}; synth_ecp5 -top fifo_crossing -json {netlist}"],
                 cwd=ROOT)
    if result.returncode:
        sys.exit(f"flow_checks: FAIL (yosys: {result.stderr.strip()[-200:]})")
    names = ("routed.json", "routed.sdf", "report.json", "pnr.log")
    routed, sdf, report, log = (os.path.join(folder, name) for name in names)
    result = run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--json", netlist,
                  "--lpf", f"{CASES}/two_clocks.lpf", "--report", report, "-l", log, "--write", routed, "--sdf", sdf, "-q"])
    if result.returncode:
        sys.exit(f"flow_checks: FAIL (nextpnr-ecp5 exit {result.returncode}: {result.stderr.strip()[-200:]})")
    base_json = os.path.join(folder, "endpoints.json")
    run(sta + [routed, sdf, report, "--json", base_json])
    base = json.load(open(base_json)) if os.path.exists(base_json) else {"crossings": []}

    def case(name, needle, shown=(), sdf_text=None, report_data=None, netlist_text=None, endpoints=None):
        here = os.path.join(build, "fifo_" + re.sub(r"\W+", "_", name))
        os.makedirs(here)
        files = [os.path.join(here, name) for name in names]
        open(files[0], "w").write(netlist_text if netlist_text is not None else open(routed).read())
        if sdf_text != "remove":
            open(files[1], "w").write(sdf_text if sdf_text is not None else open(sdf).read())
        json.dump(report_data if report_data is not None else json.load(open(report)), open(files[2], "w"))
        shutil.copy(log, files[3])
        output = os.path.join(here, "endpoints.json")
        analysis = ""
        if endpoints is None:
            result = run(sta + files[:3] + ["--json", output])
            analysis = result.stdout + result.stderr
        else:
            json.dump(endpoints, open(output, "w"))
        result = run(check + [files[2], files[3], version, "--clocks", "2", "--endpoints", output])
        result.stdout = analysis + result.stdout
        expect(name, result, needle, shown)

    expect("sta.py on the crossing FIFO design", run(sta + [routed, sdf, report]), None,
           ["4 hold pair flops in 1 crossing FIFOs"])
    case("crossing FIFO design", None, ["crossing.read_reset_hold[1]): ", "crossing.write_reset_hold[0]): ",
                                        "4 hold pair sets not timed by design"])

    # the clock pairs, their bound, and which paths end at a hold pair's asynchronous set
    pairs = {}
    for crossing in base["crossings"]:
        data = [path["to"] for path in crossing["paths"] if not path["to"].endswith("/LSR")]
        other = [path["to"] for path in crossing["paths"] if path["to"].endswith("/LSR")]
        sets = [path["to"] for path in crossing["hold_sets"]]
        pairs["a_to_b" if "clk_a" in crossing["from"] else "b_to_a"] = (crossing["bound"], data, other, sets)
    if sorted(pairs) != ["a_to_b", "b_to_a"] or len(pairs["a_to_b"][2]) != 1 or any(
            len(sets) != 2 or not data for _, data, _, sets in pairs.values()):
        step("MISS the crossing FIFO design does not have the paths the planted cases need")
        failures.append("crossing FIFO design paths")
        return
    bound, data, _, sets = pairs["b_to_a"]

    # a data path over its bound beside a longer hold pair set
    planted_sdf, planted_report = lengthen(open(sdf).read(), json.load(open(report)), base,
                                           {data[0]: bound + 1.0, sets[0]: bound + 2.0})
    case("crossing data path over its bound", f"the longest to {data[0]}", [f"{sets[0]} (", "not timed by design"],
         planted_sdf, planted_report)

    # hold pair sets over their bound only
    bound, _, flag, sets = pairs["a_to_b"]
    planted_sdf, planted_report = lengthen(open(sdf).read(), json.load(open(report)), base,
                                           {sets[0]: bound + 2.0, sets[1]: bound + 1.5})
    case("hold pair set over its bound", None, [f"{sets[0]} (crossing.write_reset_hold", f"{bound + 2.0:.2f} ns, not timed by design"],
         planted_sdf, planted_report)

    # the asynchronous set of a flop that is not a hold pair
    planted_sdf, planted_report = lengthen(open(sdf).read(), json.load(open(report)), base, {flag[0]: bound + 1.0})
    case("asynchronous set of another flop over its bound", f"the longest to {flag[0]}", (), planted_sdf, planted_report)

    # A write side hold pair moved to the clk_a clock makes clk_a the clock that sets the read side pair,
    # so the clk_b reset's wire to the read side pair must be judged.
    bound, _, _, sets = pairs["b_to_a"]
    design = json.loads(open(routed).read())
    cells, netnames = design["modules"]["top"]["cells"], design["modules"]["top"]["netnames"]
    bits = {name: net["bits"][0] for name, net in netnames.items() if re.fullmatch(r"crossing\.\w+_reset_hold\[\d\]", name)}
    reader = next(name for name, cell in cells.items() if cell["connections"].get("Q", [None])[0] == bits["crossing.read_reset_hold[0]"])
    moved = [name for name, cell in cells.items()
             if cell["connections"].get("Q", [None])[0] in (bits["crossing.write_reset_hold[0]"], bits["crossing.write_reset_hold[1]"])]
    for name in moved:
        cells[name]["connections"]["CLK"] = cells[reader]["connections"]["CLK"]
    planted_sdf, planted_report = lengthen(open(sdf).read(), json.load(open(report)), base, {sets[0]: bound + 1.0})
    clock_lines = {unescape(line.split()[2]): line.split()[1] for line in planted_sdf.split("\n") if "(INTERCONNECT" in line}
    planted_sdf = "\n".join(
        line.replace(line.split()[1], clock_lines[f"{reader}/CLK"]) if "(INTERCONNECT" in line and
        unescape(line.split()[2]) in [f"{name}/CLK" for name in moved] else line for line in planted_sdf.split("\n"))
    case("hold pair set from a clock not of its FIFO", f"the longest to {sets[0]}", (), planted_sdf, planted_report,
         json.dumps(design))

    # netlists in which the hold pairs cannot be found
    text = open(routed).read()
    case("no hold pair", "but no hold pair",
         netlist_text=text.replace("reset_hold[", "reset_keep["))
    case("one hold pair renamed", "drives no hold pair wire",
         netlist_text=text.replace("write_reset_hold[", "write_reset_keep["))
    design = json.loads(text)
    for cell in design["modules"]["top"]["cells"].values():
        if "cdc_fifo.sv:" in cell["attributes"].get("src", "") and cell["parameters"].get("SRMODE") == "ASYNC":
            cell["parameters"]["SRMODE"] = "LSR_OVER_CE"
    case("hold pair set synchronously", "is not set asynchronously", netlist_text=json.dumps(design))
    design = json.loads(text)
    for cell in design["modules"]["top"]["cells"].values():
        if "cdc_fifo.sv:" in cell["attributes"].get("src", "") and cell["parameters"].get("SRMODE") == "ASYNC":
            cell["attributes"]["src"] = cell["attributes"]["src"].replace("cdc_fifo.sv", "fifo_crossing.sv")
    case("hold pair flop of another file", "is not driven by an asynchronously set flop of cdc_fifo.sv",
         netlist_text=json.dumps(design))

    # endpoint timing that is missing, of another run, or cannot be classified
    case("SDF missing", "cannot read the endpoint timing", sdf_text="remove")
    case("endpoint timing of another run", "is not of this run",
         endpoints=json.load(open(os.path.join(build, "endpoints.json"))))
    doctored = json.loads(json.dumps(base))
    for crossing in doctored["crossings"]:
        for path in crossing["hold_sets"]:
            path["to"] = path["to"].replace("/LSR", "/M")
    case("hold pair set at a data input", "cannot classify", endpoints=doctored)


def split_route(build, netlist, check, sta, version):
    """Placement and routing in two processes, with the clocks put back by scripts/route_clocks.py"""
    step("placing tests/cases/flow/two_clocks.v, then routing it on its own")
    folder = os.path.join(build, "split_route")
    os.makedirs(folder)
    placed, placed_log, clocks, route_input = (os.path.join(folder, name) for name in
                                               ("placed.json", "place.log", "clocks.txt", "route_input.json"))
    lpf = f"{CASES}/two_clocks.lpf"
    result = run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--json", netlist, "--lpf", lpf,
                  "--no-tmdriv", "--no-route", "--write", placed, "-l", placed_log, "-q"])
    if result.returncode:
        sys.exit(f"flow_checks: FAIL (placement: {result.stderr.strip()[-200:]})")
    expect("clock list of the placement", run([sys.executable, os.path.join(ROOT, "scripts", "route_clocks.py"),
                                               placed_log, lpf, clocks]), None)
    expect("timing-driven setting", run([sys.executable, os.path.join(ROOT, "scripts", "route_settings.py"), placed,
                                         route_input, "timing_driven=00000000000000000000000000000001"]), None)

    def route(name, clock_list):
        paths = [os.path.join(folder, f"{name}_{file}") for file in ("report.json", "pnr.log", "routed.json", "routed.sdf")]
        result = run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--json", route_input, "--lpf", lpf,
                      "--no-pack", "--no-place", "--pre-route", os.path.join(ROOT, "scripts", "route_clocks.py"),
                      "--report", paths[0], "-l", paths[1], "--write", paths[2], "--sdf", paths[3], "-q"],
                     env=dict(os.environ, SHEAVE_CLOCKS=clock_list))
        return result, paths

    result, paths = route("split", clocks)
    if result.returncode:
        sys.exit(f"flow_checks: FAIL (routing on its own: {(result.stdout + result.stderr).strip()[-300:]})")
    endpoints = os.path.join(folder, "endpoints.json")
    # On this design nextpnr times one carry chain of the separately routed netlist 0.17 ns (8%)
    # longer than its own SDF gives, so the agreement is judged more loosely here.
    result = run(sta + [paths[2], paths[3], paths[0], "--json", endpoints, "--tolerance", "10"])
    if result.returncode:
        sys.exit(f"flow_checks: FAIL (sta.py on the split route: {(result.stdout + result.stderr).strip()[-300:]})")
    targets = [paths[0], paths[1], version, "--clocks", "2", "--endpoints", endpoints, "--targets"]
    expect("timing check of the split route", run(check + targets + [clocks]), None)

    # a clock list with a wrong frequency, and one naming a clock that no net carries
    wrong = os.path.join(folder, "clocks_wrong.txt")
    open(wrong, "w").write(open(clocks).read().replace("clk_b 25.0", "clk_b 20.0"))
    expect("clock timed against another frequency", run(check + targets + [wrong]), "the clock list gives 20.0")
    absent = os.path.join(folder, "clocks_absent.txt")
    open(absent, "w").write(open(clocks).read() + "clk_c 50.0\n")
    expect("clock that no net carries", route("absent", absent)[0], "no net carries clk_c")


def main():
    build = os.path.abspath(sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "flow-checks"))
    shutil.rmtree(build, ignore_errors=True)
    os.makedirs(build)
    check = [sys.executable, os.path.join(ROOT, "scripts", "timing_check.py")]
    sta = [sys.executable, os.path.join(ROOT, "scripts", "sta.py")]

    # place and route the two clock design
    step("synthesizing and routing tests/cases/flow/two_clocks.v")
    netlist = os.path.join(build, "two_clocks.json")
    result = run(["yosys", "-q", "-p", f"read_verilog {CASES}/two_clocks.v; synth_ecp5 -top two_clocks -json {netlist}"])
    if result.returncode:
        sys.exit(f"flow_checks: FAIL (yosys: {result.stderr.strip()[-200:]})")
    report, log, version = (os.path.join(build, name) for name in ("report.json", "pnr.log", "version.txt"))
    routed, sdf, endpoints = (os.path.join(build, name) for name in ("routed.json", "routed.sdf", "endpoints.json"))
    result = run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--json", netlist,
                  "--lpf", f"{CASES}/two_clocks.lpf", "--report", report, "-l", log, "--write", routed, "--sdf", sdf, "-q"])
    if result.returncode:
        sys.exit(f"flow_checks: FAIL (nextpnr-ecp5 exit {result.returncode}: {result.stderr.strip()[-200:]})")
    open(version, "w").write(run(["nextpnr-ecp5", "--version"]).stdout + run(["nextpnr-ecp5", "--version"]).stderr)
    result = run(sta + [routed, sdf, report, "--json", endpoints])
    if result.returncode:
        sys.exit(f"flow_checks: FAIL (sta.py on the two clock design: {(result.stdout + result.stderr).strip()[-300:]})")
    lines = open(log).read().split("\n")
    expect("timing check of the routed run", run(check + [report, log, version, "--clocks", "2", "--endpoints", endpoints]),
           None)

    def planted(name, needle, log_lines=None, report_data=None, version_text=None):
        folder = os.path.join(build, re.sub(r"\W+", "_", name))
        os.makedirs(folder)
        paths = [os.path.join(folder, file) for file in ("report.json", "pnr.log", "version.txt")]
        json.dump(report_data if report_data is not None else json.load(open(report)), open(paths[0], "w"))
        open(paths[1], "w").write("\n".join(log_lines if log_lines is not None else lines))
        open(paths[2], "w").write(version_text if version_text is not None else open(version).read())
        expect(name, run(check + paths + ["--clocks", "2", "--endpoints", endpoints]), needle)

    # plant a hold violation on the first register path of the final analysis, in nextpnr's format
    final = max(i for i, line in enumerate(lines) if line == "Info: Routing complete.")
    header = next(i for i in range(final, len(lines)) if lines[i].startswith("Info: Critical path report for clock"))
    clock = re.search(r"'(.+)'", lines[header])[1]
    launch = next(line for line in lines[header:] if "clk-to-q" in line)
    net = next(line for line in lines[header:] if " routing " in line)
    sink = next(line for line in lines[header:] if line.strip().startswith("Info:") and " Sink " in line)
    endpoint = sink.split()[-1]
    violation = ["Info: 1 Hold/min time violations (showing 10 worst paths):", "",
                 f"ERROR: Hold/min time violation for clock 'posedge {clock}':", "Info:       type curr  total name",
                 launch, net, sink, f"Info:       hold -0.90 -0.05 Source {endpoint}", "Info: 0.40 ns logic, 0.45 ns routing",
                 ""]
    fmax_line = next(i for i in range(final, len(lines)) if "Max frequency for clock" in lines[i])
    planted("planted hold violation", "1 hold violations", lines[:fmax_line] + violation + lines[fmax_line:])

    # remove a section of the log, then one of the report
    start = next(i for i in range(final, len(lines)) if lines[i] == "Info: Slack histogram:")
    end = next(i for i in range(start, len(lines)) if lines[i] == "")
    planted("log without its slack histogram", "has no slack histogram", lines[:start] + lines[end:])
    planted("log cut before its end", "has no 'Program finished normally.'", lines[:end])
    without_fmax = json.load(open(report))
    del without_fmax["fmax"]
    planted("report without fmax", "has no fmax section", report_data=without_fmax)

    # an unknown line, a routed run missing, and a version whose hold reporting is unknown
    planted("unknown line in the final analysis", "cannot be parsed",
            lines[:fmax_line] + ["Info: Hold slack of net a: 0.12 ns"] + lines[fmax_line:])
    planted("log of an unrouted run", "not of a routed run", lines[:final])
    planted("unknown nextpnr version", "is not known", version_text="(Version nextpnr-0.7)\n")
    expect("no endpoint timing", run(check + [report, log, version, "--clocks", "2"]), "which was not given")

    crossing_fifo(build, check, sta, version)
    split_route(build, netlist, check, sta, version)

    # Floorplan of the block RAMs of the current netlist, listed by scripts/floorplan.py --list,
    # then doctored cell lists and plans.
    step("planning tests/cases/flow/block_rams.txt")
    spec = importlib.util.spec_from_file_location("floorplan", os.path.join(ROOT, "scripts", "floorplan.py"))
    floorplan = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(floorplan)
    names = open(os.path.join(CASES, "block_rams.txt")).read().split()

    def plan(name, needle, cells=names, groups=None, runs=None):
        class Result:
            stdout, stderr, returncode = "", "", 0
        outcome = Result()
        try:
            sites = floorplan.plan(cells, floorplan.DEVICE_ROWS, groups or floorplan.GROUPS, runs or floorplan.RUNS)
            outcome.stdout = f"{len(sites)} block RAMs planned"
        except floorplan.FloorplanError as error:
            outcome.returncode, outcome.stderr = 1, f"floorplan: ERROR: {error}"
        expect(name, outcome, needle)

    def regroup(group, pattern):
        return [(name, pattern if name == group else old, owners) for name, old, owners in floorplan.GROUPS]

    plan("floorplan of the current block RAMs", None)
    plan("pattern that matches no block RAM", "pattern 'pairs\\\\.lookup\\\\.' matches no block RAM",
         cells=[name for name in names if not name.startswith("pairs.lookup.")])
    plan("block RAM in two groups", "matches 2 groups ['walkers', 'bank0']",
         groups=regroup("walkers", r"pairs\.g_history\[|histograms\.bank\[0\]\.unit\.flag_ram"))
    plan("bank RAM caught by the walker pattern", "lies in histograms but matches group walkers",
         groups=[(name, {"walkers": r"pairs\.g_history\[|histograms\.bank\[0\]\.unit\.flag_ram\[0\]",
                         "bank0": r"histograms\.bank\[0\]\.unit\.(group|flag_ram\[[1-9])"}.get(name, pattern), owners)
                 for name, pattern, owners in floorplan.GROUPS])
    plan("group with one block RAM more than planned", "group bank2a has 14 block RAMs, the plan expects 13",
         cells=names + ["histograms.bank[2].unit.group[0].low_ram[99].ram.blocks[0].ram"])
    plan("run that does not fit its row", "does not fit the row's 52 block RAMs",
         runs=[(22, 52 - run[4] + 1, "nfold", 0, run[4]) if run[2] == "nfold" else run
               for run in floorplan.RUNS])
    plan("runs that overlap", "overlaps run walkers",
         runs=[(22, 40, "lookup", 0, 1) if run[2] == "lookup" else run for run in floorplan.RUNS])

    # the nextpnr entry point on a stand-in context, which must set a BEL on every block RAM
    class Cell:
        def __init__(self):
            self.type, self.attrs = "DP16KD", {}

        def setAttr(self, key, value):
            self.attrs[key] = value

    class Location:
        def __init__(self, x, y):
            self.x, self.y = x, y

    class Context:
        def __init__(self, cells):
            self.cells = [(name, Cell()) for name in cells]

        def getBels(self):
            return [f"X{4 + 2 * column}/Y{row}/EBR" for row in floorplan.DEVICE_ROWS for column in range(52)]

        def getBelType(self, bel):
            return "DP16KD"

        def getBelLocation(self, bel):
            x, y = re.match(r"X(\d+)/Y(\d+)", bel).groups()
            return Location(int(x), int(y))

    for name, cells, needle in (("nextpnr entry point", names, None),
                                ("nextpnr entry point, one block RAM more", names + ["boards[3].link.extra.0.0"],
                                 "group boards3 has 14 block RAMs")):
        context = Context(cells)
        result = subprocess.CompletedProcess([], 0, "", "")
        try:
            exec(compile(open(spec.origin).read(), spec.origin, "exec"), {"ctx": context, "__name__": "floorplan"})
            unset = [cell for cell, data in context.cells if "BEL" not in data.attrs]
            bels = [data.attrs.get("BEL") for _, data in context.cells]
            if unset or len(set(bels)) != len(bels):
                result.returncode, result.stderr = 1, f"{len(unset)} cells without a BEL or a BEL used twice"
        except SystemExit as error:
            result.returncode, result.stderr = 1, str(error)
        expect(name, result, needle)

    if failures:
        sys.exit(f"flow_checks: FAIL ({len(failures)} cases: {', '.join(failures)})")
    step("PASS (every planted failure was caught and every good input passed)")


main()

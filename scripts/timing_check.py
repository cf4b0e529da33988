#!/usr/bin/env python3
"""Setup, hold and crossing check of a routed nextpnr-ecp5 run"""
import argparse
import json
import re
import sys

from route_clocks import listed_clock

# nextpnr versions whose final timing analysis is known to list hold violations in the log
HOLD_VERSIONS = re.compile(r"nextpnr-0\.11\.\d+")

PATH_HEADER = re.compile(r"Critical path report for (?:clock '(.+)' \((?:pos|neg)edge -> (?:pos|neg)edge\)"
                         r"|cross-domain path '(.+)' -> '(.+)'):$")
SEGMENT = re.compile(r"\s*(clk-to-q|source|logic|routing|setup|hold|clk-to-clk|clk-skew)\s+(-?\d+\.\d+)\s+"
                     r"(-?\d+\.\d+) (Source|Net) (\S.*)$")
FMAX = re.compile(r"Max frequency for clock\s+'(.+)': (\d+\.\d+) MHz \((PASS|FAIL) at (\d+\.\d+) MHz\)$")
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations \(showing 10 worst paths\):$")
HOLD_HEADER = re.compile(r"Hold/min time violation for (?:clock '(.+)'|path '(.+)' -> '(.+)'):$")
MAX_DELAY = re.compile(r"Max delay (.+?)\s+-> (.+?)\s*: (\d+\.\d+) ns$")
SUMMARY = re.compile(r"(\d+) warnings?, (\d+) errors?$")


class LogError(Exception):
    pass


def final_section(lines):
    """Lines of the timing analysis after routing, with their line numbers"""
    ends = [i for i, line in enumerate(lines) if line == "Info: Routing complete."]
    if not ends:
        raise LogError("no 'Routing complete.' line, so the log is not of a routed run")
    return [(number + 1, lines[number]) for number in range(ends[-1] + 1, len(lines))]


def parse_log(lines):
    """Every line of the final timing analysis, sorted into paths, frequencies and hold violations"""
    section = final_section(lines)
    result = {"paths": [], "fmax": {}, "delays": [], "hold_count": None, "hold_paths": [],
              "histogram": False, "summary": None, "finished": False, "unsupported": []}
    path = None
    sources = False
    for number, line in section:
        prefix, _, text = line.partition(": ")
        if line.strip() == "":
            sources = False
            continue
        if SUMMARY.match(line):
            result["summary"] = tuple(int(n) for n in SUMMARY.match(line).groups())
            continue
        if prefix not in ("Info", "Warning", "ERROR"):
            raise LogError(f"line {number} cannot be parsed: {line!r}")

        # open a path, critical or hold
        match = PATH_HEADER.match(text)
        hold = HOLD_HEADER.match(text)
        if match or hold:
            groups = (match or hold).groups()
            path = {"line": number, "clocks": (groups[0], groups[0]) if groups[0] else groups[1:],
                    "segments": [], "closed": False, "hold": bool(hold)}
            (result["hold_paths"] if hold else result["paths"]).append(path)
            sources = False
            continue

        # lines inside a path
        if path is not None and not path["closed"]:
            if re.fullmatch(r"\s+type curr  total name", text):
                continue
            segment = SEGMENT.match(text)
            if segment:
                kind, delay, total, _, name = segment.groups()
                path["segments"].append((kind, float(delay), float(total), name))
                sources = False
                continue
            if re.fullmatch(r"\s+Sink \S+", text):
                path["sink"] = text.split()[-1]
                continue
            if re.fullmatch(r"\s+Defined in:", text):
                sources = True
                continue
            if sources and re.fullmatch(r"\s{20,}\S.*", text):
                continue
            if re.fullmatch(r"-?\d+\.\d+ ns logic, -?\d+\.\d+ ns routing", text):
                path["closed"] = True
                continue
            raise LogError(f"line {number} inside the path of line {path['line']} cannot be parsed: {line!r}")

        # lines between paths
        if FMAX.match(text):
            clock, achieved, verdict, target = FMAX.match(text).groups()
            result["fmax"][clock] = (float(achieved), verdict, float(target))
        elif MAX_DELAY.match(text):
            result["delays"].append(MAX_DELAY.match(text).groups())
        elif HOLD_COUNT.match(text):
            result["hold_count"] = int(HOLD_COUNT.match(text)[1])
        elif re.match(r"(Max frequency for .+ -> |Clock to clock delay )", text):
            result["unsupported"].append(f"line {number}: related clocks ({text.strip()})")
        elif re.fullmatch(r"Clock '.+' has no interior paths", text) or text.startswith("No Fmax available"):
            result["unsupported"].append(f"line {number}: {text.strip()}")
        elif text == "Slack histogram:":
            result["histogram"] = True
        elif re.fullmatch(r"\s+(legend: \*|\+) represents \[?\d+(,\d+\))? endpoint\(s\)", text):
            pass
        elif re.fullmatch(r"\[\s*-?\d+,\s*-?\d+\) \|\**[+ ]?", text):
            pass
        elif re.fullmatch(r"Router1 time \d+\.\d+s|Checksum: 0x[0-9a-f]+", text):
            pass
        elif text == "Program finished normally.":
            result["finished"] = True
        else:
            raise LogError(f"line {number} cannot be parsed: {line!r}")
    if path is not None and not path["closed"]:
        raise LogError(f"the path of line {path['line']} has no closing summary line")
    return result


def judge_crossings(path, periods, reported):
    """Every path between two clocks from the endpoint timing of the same run, and the hold pair sets"""
    if not path:
        return ["crossings are judged from the endpoint timing of scripts/sta.py (--endpoints), which was not given"], 0
    try:
        data = json.load(open(path))
        crossings = {(crossing["from"], crossing["to"]): crossing for crossing in data["crossings"]}
        agreement, problems = data["agreement"], data["analysis_failed"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return [f"cannot read the endpoint timing {path}: {error!r}"], 0
    failed = [f"endpoint timing: {problem}" for problem in problems]

    # nextpnr's worst path of each pair ties the endpoint timing to this run
    for (source, destination), delay in sorted(reported.items()):
        theirs = agreement.get(f"{source} -> {destination}", {}).get("nextpnr")
        if theirs is None or abs(theirs - delay) > 0.002 or (source, destination) not in crossings:
            failed.append(f"the endpoint timing is not of this run: nextpnr's worst {source} -> {destination} is "
                          f"{delay:.3f} ns, the endpoint timing has {theirs}")

    sets = 0
    for (source, destination), crossing in sorted(crossings.items()):
        if source not in periods or destination not in periods:
            failed.append(f"crossing {source} -> {destination} names an unknown clock")
            continue
        bound = min(periods[source], periods[destination])
        try:
            paths = sorted(crossing["paths"], key=lambda entry: -entry["delay"])
            over = [entry for entry in paths if entry["delay"] > bound]
            for entry in over:
                print(f"OVER crossing {source} -> {destination}: {entry['from']} -> {entry['to']}: "
                      f"{entry['delay']:.2f} ns, bound {bound:.2f} ns")
            worst = f"worst {paths[0]['delay']:.2f} ns" if paths else "no timed path"
            print(f"crossing {source} -> {destination}: {len(paths)} paths, {worst}, bound {bound:.2f} ns, "
                  f"{'OVER' if over else 'within'}")
            for entry in crossing["hold_sets"]:
                if not entry["to"].endswith("/LSR") or not entry["wires"]:
                    failed.append(f"crossing {source} -> {destination}: cannot classify {entry}")
                    continue
                print(f"crossing {source} -> {destination}: {entry['from']} -> {entry['to']} "
                      f"({', '.join(entry['wires'])}): {entry['delay']:.2f} ns, not timed by design")
                sets += 1
        except (KeyError, TypeError) as error:
            failed.append(f"crossing {source} -> {destination}: cannot read its paths: {error!r}")
            continue
        if over:
            failed.append(f"{len(over)} crossing paths {source} -> {destination} over {bound:.2f} ns, "
                          f"the longest to {over[0]['to']}")
    return failed, sets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("log", help="nextpnr -l log of the same run")
    parser.add_argument("version", help="file holding the output of nextpnr-ecp5 --version")
    parser.add_argument("--clocks", type=int, default=8, help="constrained clocks expected")
    parser.add_argument("--endpoints", help="scripts/sta.py --json results of the same run")
    parser.add_argument("--targets", help="clock list of scripts/route_clocks.py, for a run routed on its own")
    args = parser.parse_args()
    failed = []

    # read the three inputs
    try:
        report = json.load(open(args.report))
        lines = open(args.log).read().split("\n")
        version = open(args.version).read()
    except (OSError, ValueError) as error:
        sys.exit(f"timing_check: cannot read the inputs: {error}")
    for key in ("fmax", "critical_paths"):
        if not report.get(key):
            sys.exit(f"timing_check: {args.report} has no {key} section")
    tool = re.search(r"nextpnr-\d[\w.+-]*", version)
    if not tool or not HOLD_VERSIONS.fullmatch(tool[0]):
        sys.exit(f"timing_check: hold reporting of {tool[0] if tool else 'an unknown version'} is not known, "
                 "so a log without hold violations proves nothing")
    try:
        log = parse_log(lines)
    except LogError as error:
        sys.exit(f"timing_check: {args.log}: {error}")

    # sections the verdict rests on
    missing = [name for name, present in (("critical path reports", log["paths"]), ("Max frequency lines", log["fmax"]),
                                          ("Max delay lines", log["delays"]), ("slack histogram", log["histogram"]),
                                          ("'Program finished normally.'", log["finished"])) if not present]
    if missing:
        sys.exit(f"timing_check: {args.log} has no {', no '.join(missing)} after routing")
    failed += log["unsupported"]

    # setup within each clock, from the report, checked against the log
    fmax = report["fmax"]
    periods = {}
    print(f"{'clock':40s} {'achieved':>10s} {'target':>8s}  verdict")
    for clock, figures in sorted(fmax.items()):
        achieved, target = figures["achieved"], figures["constraint"]
        periods[clock] = 1000.0 / target
        verdict = "met" if achieved >= target else "MISSED"
        if verdict != "met":
            failed.append(f"{clock} {achieved:.1f} MHz against {target:.1f}")
        print(f"{clock:40s} {achieved:10.1f} {target:8.1f}  {verdict}")
        logged = log["fmax"].get(clock)
        if not logged or abs(logged[0] - achieved) > 0.006 or abs(logged[2] - target) > 0.006:
            failed.append(f"{clock}: the log's final Max frequency line {logged} does not match the report")
    if set(log["fmax"]) != set(fmax):
        failed.append(f"the log and the report name different clocks: {sorted(set(log['fmax']) ^ set(fmax))}")
    if len(fmax) != args.clocks:
        failed.append(f"{len(fmax)} clocks constrained, {args.clocks} expected")

    # a run routed on its own has its clock constraints put back, so check each against the list
    if args.targets:
        try:
            targets = dict((name, float(value)) for name, value in (line.split() for line in open(args.targets)))
        except (OSError, ValueError) as error:
            sys.exit(f"timing_check: cannot read the clock list: {error}")
        for clock, figures in sorted(fmax.items()):
            wanted = targets.get(listed_clock(clock, targets))
            # a constraint is kept as a whole number of picoseconds, so 150 MHz comes back as 150.015
            if wanted is None or abs(wanted - figures["constraint"]) > 0.0002 * wanted:
                failed.append(f"{clock} timed against {figures['constraint']:.1f} MHz, the clock list gives {wanted}")
    reported = {path["clocks"][0] for path in log["paths"] if path["clocks"][0] == path["clocks"][1]}
    unreported = [clock for clock in fmax if clock not in reported]
    if unreported:
        failed.append(f"no critical path report for {', '.join(unreported)}")

    # hold within each clock: nextpnr lists at most ten paths and counts the rest
    count = log["hold_count"]
    if count is None and log["hold_paths"]:
        failed.append("hold violations are listed without their count line")
    elif count is not None:
        if len(log["hold_paths"]) != min(count, 10):
            failed.append(f"{count} hold violations counted, {len(log['hold_paths'])} listed")
        for path in log["hold_paths"]:
            if not path["segments"] or path["segments"][-1][0] != "hold":
                failed.append(f"the hold path of line {path['line']} does not end in a hold segment")
                continue
            slack = path["segments"][-1][2]
            print(f"HOLD {path['clocks'][0]} -> {path['clocks'][1]}: {path.get('sink', '?')}, slack {slack:.2f} ns")
        failed.append(f"{count} hold violations")
    else:
        print(f"hold: {tool[0]} lists no hold violation within a clock")

    # crossings: nextpnr's worst path of each clock pair, then every path from the endpoint timing
    reported_crossings = {}
    for path in report["critical_paths"]:
        source, destination = path["from"], path["to"]
        if source == destination:
            continue
        delay = sum(step["delay"] for step in path["path"])

        # paths to and from pins have no clock at the pin, and the I/O timing
        # is not constrained, so they are listed but not judged
        if "<async>" in (source, destination):
            print(f"pin path {source} -> {destination}: {delay:.2f} ns, not checked")
            continue
        names = [name.split(" ", 1)[-1] for name in (source, destination)]
        if not all(name in periods for name in names):
            failed.append(f"crossing {source} -> {destination} names an unknown clock")
            continue
        reported_crossings[tuple(names)] = delay
    crossing_failed, sets = judge_crossings(args.endpoints, periods, reported_crossings)
    failed += crossing_failed

    # every error nextpnr counted must be one of the failures above; the count line is left out when
    # there were no warnings and no errors
    errors = log["summary"][1] if log["summary"] else 0
    if errors and not failed:
        failed.append(f"nextpnr counted {errors} errors that this check does not explain")
    if failed:
        sys.exit("timing_check: FAIL: " + "; ".join(failed))
    print(f"timing_check: every clock, hold check and crossing meets its target, {sets} hold pair sets not timed by design")


main()

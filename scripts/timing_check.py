#!/usr/bin/env python3
"""Timing and crossing check of a routed nextpnr report"""
import json
import sys

EXPECTED_CLOCKS = 8   # core, SDRAM, reference, bridge, four link clocks


def main():
    report = json.load(open(sys.argv[1]))
    fmax = report.get("fmax")
    if not fmax:
        sys.exit("timing_check: report has no fmax section")
    failed = []
    periods = {}
    print(f"{'clock':40s} {'achieved':>10s} {'target':>8s}  verdict")
    for clock, figures in sorted(fmax.items()):
        achieved, target = figures["achieved"], figures["constraint"]
        periods[clock] = 1000.0 / target
        verdict = "met" if achieved >= target else "MISSED"
        if verdict != "met":
            failed.append(clock)
        print(f"{clock:40s} {achieved:10.1f} {target:8.1f}  {verdict}")
    if len(fmax) < EXPECTED_CLOCKS:
        failed.append(f"only {len(fmax)} clocks constrained, {EXPECTED_CLOCKS} expected")

    # crossings: the worst path of every clock pair within the shorter period
    for path in report.get("critical_paths", []):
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
        bound = min(periods[name] for name in names)
        verdict = "within" if delay <= bound else "OVER"
        if verdict != "within":
            failed.append(f"crossing {source} -> {destination}")
        print(f"crossing {source} -> {destination}: {delay:.2f} ns, bound {bound:.2f} ns, {verdict}")
    if failed:
        sys.exit("timing_check: " + "; ".join(failed))
    print("timing_check: every clock and crossing meets its target")


main()

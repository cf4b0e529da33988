#!/usr/bin/env python3
"""Planted failures of the synchronizer input check"""
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "sync")
failures = []


def step(text):
    print(f"sync_checks: {text}", flush=True)


def run(command):
    return subprocess.run(command, capture_output=True, text=True)


def expect(name, netlist, needle):
    """needle None: the check must pass; otherwise it must fail with needle in its message"""
    result = run([sys.executable, os.path.join(ROOT, "scripts", "sync_check.py"), netlist])
    output = (result.stdout + result.stderr).strip()
    if needle is None:
        good = result.returncode == 0
    else:
        good = result.returncode != 0 and needle in output
    last = output.split("\n")[-1] if output else ""
    step(f"{'ok  ' if good else 'MISS'} {name}: exit {result.returncode}: {last[:200]}")
    if not good:
        failures.append(name)


def main():
    build = os.path.abspath(sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "sync-checks"))
    shutil.rmtree(build, ignore_errors=True)
    os.makedirs(build)

    # synthesize the two domain design as scripts/synth.sh does, once per request source
    cells = os.path.join(run(["yosys-config", "--datdir"]).stdout.strip(), "ecp5", "cells_bb.v")
    sources = [os.path.join(ROOT, "rtl", "common", name) for name in ("sync_bits.sv", "reset_sync.sv")]
    netlists = {}
    for variant in ("FLOP_REQUEST", "DECODED_REQUEST", "CARRY_REQUEST"):
        step(f"synthesizing tests/cases/sync/two_domains.sv with {variant}")
        netlists[variant] = os.path.join(build, f"{variant.lower()}.json")
        result = run(["yosys", "-q", "-p", f"read_slang -D {variant} --top two_domains -v {cells} {' '.join(sources)} "
                      f"{CASES}/two_domains.sv; synth_ecp5 -nowidelut -top two_domains -json {netlists[variant]}"])
        if result.returncode:
            sys.exit(f"sync_checks: FAIL (yosys: {result.stderr.strip()[-200:]})")
    expect("request from a flop", netlists["FLOP_REQUEST"], None)
    expect("request decoded from a state", netlists["DECODED_REQUEST"], "request_sync bit 0: D from LUT4")
    expect("request from a carry chain", netlists["CARRY_REQUEST"], "request_sync bit 0: D from CCU2C")

    def doctored(name, needle, change):
        netlist = json.load(open(netlists["FLOP_REQUEST"]))
        module = netlist["modules"]["two_domains"]
        change(module)
        path = os.path.join(build, name.replace(" ", "_") + ".json")
        json.dump(netlist, open(path, "w"))
        expect(name, path, needle)

    def first_flop(module, wire, index=0):
        bit = module["netnames"][wire]["bits"][index]
        return next(cell for cell in module["cells"].values()
                    if cell["type"] == "TRELLIS_FF" and cell["connections"]["DI"] == [bit])

    def logic_output(module):
        return next(cell["connections"]["Z"] for cell in module["cells"].values() if cell["type"] == "LUT4")

    # tie a first flop to a constant, or drive its enable or reset from logic
    doctored("count bit tied to 0", "count_sync flop count_sync.stages[0][2]: D from the constant 0",
             lambda module: first_flop(module, "count_sync.in", 2)["connections"].update(DI=["0"]))

    def enable(module):
        flop = first_flop(module, "request_sync.in")
        flop["parameters"]["CEMUX"] = "CE"
        flop["connections"]["CE"] = logic_output(module)
        flop["port_directions"]["CE"] = "input"
    doctored("request flop with a decoded enable", "request_sync bit 0: enable from LUT4", enable)

    def reset(module):
        flop = first_flop(module, "request_sync.in")
        flop["connections"]["LSR"] = logic_output(module)
    doctored("request flop with a decoded reset", "request_sync bit 0: set or reset from LUT4", reset)

    # mark a flop fed by logic as async_reg
    def mark(module):
        flop = next(cell for cell in module["cells"].values() if cell["type"] == "TRELLIS_FF"
                    and "src" in cell["attributes"] and "two_domains.sv" in cell["attributes"]["src"]
                    and any(other["type"] == "LUT4" and other["connections"]["Z"] == cell["connections"]["DI"]
                            for other in module["cells"].values()))
        flop["attributes"]["async_reg"] = "true"
    doctored("async_reg flop fed by logic", "D from LUT4", mark)

    # lose the names and marks of the synchronizers
    def unnamed(module):
        for name in [name for name in module["netnames"] if "_sync." in name or "_reset." in name]:
            del module["netnames"][name]
        for cell in module["cells"].values():
            cell["attributes"].pop("src", None)
    doctored("netlist without synchronizers", "no level synchronizer or no reset synchronizer", unnamed)

    # break the file
    broken = os.path.join(build, "truncated.json")
    open(broken, "w").write(open(netlists["FLOP_REQUEST"]).read()[:5000])
    expect("truncated netlist", broken, "cannot read")
    expect("missing netlist", os.path.join(build, "missing.json"), "cannot read")
    doctored("netlist without a top module", "0 top modules",
             lambda module: module["attributes"].pop("top"))

    if failures:
        sys.exit(f"sync_checks: FAIL ({len(failures)} cases: {', '.join(failures)})")
    step("PASS (every planted failure was caught and the good netlist passed)")


main()

#!/usr/bin/env python3
"""Copy a netlist with nextpnr settings added to its top module"""
import json
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: route_settings.py IN.json OUT.json KEY=VALUE...")
    source, target, pairs = sys.argv[1], sys.argv[2], sys.argv[3:]
    design = json.load(open(source))
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"route_settings: {len(tops)} top modules in {source}, expected 1")

    # nextpnr reads these into its context settings, where the router finds them
    settings = tops[0].setdefault("settings", {})
    for pair in pairs:
        key, _, value = pair.partition("=")
        if not key or not value:
            sys.exit(f"route_settings: bad setting {pair!r}")
        settings[key] = value
        print(f"route_settings: {key} = {value}")
    json.dump(design, open(target, "w"))


main()

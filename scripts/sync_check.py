#!/usr/bin/env python3
"""Synchronizer inputs of a synthesized netlist"""
import argparse
import collections
import json
import re
import sys

FLOP = "TRELLIS_FF"
SYNC_SOURCES = re.compile(r"(^|/)(sync_bits|reset_sync)\.sv:")


class NetlistError(Exception):
    pass


def step(text):
    print(f"sync_check: {text}", flush=True)


def top_module(netlist):
    modules = netlist.get("modules")
    if not isinstance(modules, dict):
        raise NetlistError("no modules section")
    tops = [name for name, module in modules.items() if int(module.get("attributes", {}).get("top", "0"), 2)]
    if len(tops) != 1:
        raise NetlistError(f"{len(tops)} top modules instead of one")
    module = modules[tops[0]]
    for key in ("cells", "netnames", "ports"):
        if not isinstance(module.get(key), dict):
            raise NetlistError(f"top module {tops[0]} has no {key} section")
    return tops[0], module


class Design:
    def __init__(self, module):
        self.cells = module["cells"]
        self.wires = module["netnames"]
        self.driver = {}
        for name, cell in self.cells.items():
            try:
                directions, connections = cell["port_directions"], cell["connections"]
                outputs = [port for port, direction in directions.items() if direction == "output"]
                for port in outputs:
                    for bit in connections[port]:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)
            except (KeyError, TypeError, AttributeError) as error:
                raise NetlistError(f"cell {name} cannot be read ({error!r})") from error
        for name, port in module["ports"].items():
            if port.get("direction") == "input":
                for bit in port.get("bits", []):
                    if isinstance(bit, int):
                        self.driver[bit] = (f"input port {name}", None)

        # name every bit after its shortest public wire
        self.bit_name = {}
        for name, wire in sorted(self.wires.items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
            for index, bit in enumerate(wire.get("bits", [])):
                if isinstance(bit, int) and bit not in self.bit_name:
                    self.bit_name[bit] = name if len(wire["bits"]) == 1 else f"{name}[{index}]"

    def pin(self, name, port):
        bits = self.cells[name]["connections"].get(port)
        return bits[0] if bits else None

    def flop(self, bit):
        """The flop whose Q drives bit, or None"""
        source = self.driver.get(bit) if isinstance(bit, int) else None
        if source and source[0] in self.cells and self.cells[source[0]]["type"] == FLOP and source[1] == "Q":
            return source[0]
        return None

    def describe(self, bit):
        if not isinstance(bit, int):
            return f"the constant {bit}"
        source = self.driver.get(bit)
        if source is None:
            return f"undriven net {self.bit_name.get(bit, bit)}"
        name, port = source
        if name not in self.cells:
            return name
        cell = self.cells[name]
        detail = f" INIT {cell['parameters']['INIT']}" if "INIT" in cell.get("parameters", {}) else ""
        return f"{cell['type']} {name}{detail} (port {port})"


def level_synchronizers(design):
    """First flops of the sync_bits instances, found by their ports clk and in and their stages wires"""
    members = collections.defaultdict(set)
    for name in design.wires:
        prefix, dot, member = name.rpartition(".")
        if dot:
            members[prefix].add(member)
    first, flops = {}, set()
    for prefix, names in sorted(members.items()):
        stages = [member for member in names if re.fullmatch(r"stages(\[\d+\])?", member)]
        if not stages or not {"clk", "in", "out"} <= names or names & {"rst", "async_rst"}:
            continue
        clock = design.wires[f"{prefix}.clk"]["bits"]
        inputs = design.wires[f"{prefix}.in"]["bits"]
        if len(clock) != 1:
            raise NetlistError(f"{prefix} has a clk of {len(clock)} bits")

        # Take the stage flops from the stages wires, because the out wire can lose its bits
        # when the flattened memory of the stages is renamed.
        chain = set()
        for member in stages:
            for bit in design.wires[f"{prefix}.{member}"]["bits"]:
                flop = design.flop(bit)
                if flop and design.pin(flop, "CLK") == clock[0]:
                    chain.add(flop)
        flops.update(chain)

        # keep the stages not fed by another stage
        heads = [flop for flop in chain if design.flop(design.pin(flop, "DI")) not in chain]
        for flop in heads:
            data = design.pin(flop, "DI")
            index = inputs.index(data) if data in inputs else None
            detail = f"bit {index}" if index is not None else f"flop {design.bit_name[design.pin(flop, 'Q')]}"
            first[flop] = (prefix, detail)
        if len(heads) != len(set(inputs)):
            raise NetlistError(f"{prefix}: {len(heads)} first flops found for {len(set(inputs))} distinct input bits, "
                               f"so a stage was removed or renamed")
    return first, flops


def constant(bit, value=None):
    return not isinstance(bit, int) and (value is None or bit == value)


def check_first(design, flop):
    """None if the first flop of a synchronizer samples a flop output, else the reason"""
    parameters = design.cells[flop].get("parameters", {})
    data, reset, enable = (design.pin(flop, port) for port in ("DI", "LSR", "CE"))
    asynchronous = parameters.get("SRMODE") == "ASYNC" and reset is not None and not constant(reset)

    # A reset synchronizer takes its crossing signal on the asynchronous set or
    # reset, so its first D is the constant release level.
    if asynchronous and (constant(data) or design.flop(data)):
        return None
    if not design.flop(data):
        return f"D from {design.describe(data)}"

    # An enable or a synchronous set or reset driven by logic is a decode in front of the flop as well.
    if enable is not None and parameters.get("CEMUX", "CE").strip() == "CE" and not constant(enable):
        return f"enable from {design.describe(enable)}"
    if reset is not None and parameters.get("LSRMUX", "LSR") == "LSR" and not constant(reset, "0"):
        return f"set or reset from {design.describe(reset)}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON netlist of synth_ecp5")
    arguments = parser.parse_args()

    # read the netlist
    step(f"reading {arguments.netlist}")
    try:
        with open(arguments.netlist) as file:
            top, module = top_module(json.load(file))
        design = Design(module)
    except (OSError, ValueError, NetlistError) as error:
        sys.exit(f"sync_check: FAIL (cannot read {arguments.netlist}: {error})")
    step(f"top {top}: {len(design.cells)} cells, {len(design.wires)} wires")

    try:
        # find the level synchronizers
        first, members = level_synchronizers(design)
        level_count = len(first)

        # add flops marked async_reg on the cell or on a wire, or placed from the synchronizer sources
        marked = {}
        for name, wire in design.wires.items():
            if "async_reg" in wire.get("attributes", {}):
                for index, bit in enumerate(wire["bits"]):
                    flop = design.flop(bit)
                    if flop is None:
                        raise NetlistError(f"bit {index} of async_reg wire {name} is driven by {design.describe(bit)}")
                    marked.setdefault(flop, (name, f"bit {index}"))
        for name, cell in design.cells.items():
            attributes = cell.get("attributes", {})
            if cell["type"] == FLOP and ("async_reg" in attributes or SYNC_SOURCES.search(attributes.get("src", ""))):
                marked.setdefault(name, (design.bit_name.get(design.pin(name, "Q"), name), "flop"))
        members.update(marked)

        # take as first every marked flop not fed by another synchronizer flop on its clock
        reset_count = 0
        for flop, label in marked.items():
            source = design.flop(design.pin(flop, "DI"))
            if source in members and design.pin(source, "CLK") == design.pin(flop, "CLK"):
                continue
            if flop not in first:
                first[flop] = label
                parameters = design.cells[flop].get("parameters", {})
                reset_count += parameters.get("SRMODE") == "ASYNC" and not constant(design.pin(flop, "LSR"))
    except (KeyError, TypeError, AttributeError) as error:
        sys.exit(f"sync_check: FAIL (cannot parse {arguments.netlist}: {error!r})")
    except NetlistError as error:
        sys.exit(f"sync_check: FAIL ({error})")
    step(f"{len(first)} first flops: {level_count} of level synchronizers, {reset_count} of reset synchronizers, "
         f"{len(first) - level_count - reset_count} other async_reg flops")
    if not level_count or not reset_count:
        sys.exit("sync_check: FAIL (no level synchronizer or no reset synchronizer found, so the netlist "
                 "does not name them as expected)")

    # check each first flop
    failures = collections.defaultdict(list)
    for flop, (instance, detail) in sorted(first.items(), key=lambda item: item[1]):
        reason = check_first(design, flop)
        if reason:
            failures[instance].append(detail)
            step(f"FAIL {instance} {detail}: {reason}")

    # list the reset inputs, which assert asynchronously and are not checked
    for flop, (instance, detail) in sorted(first.items(), key=lambda item: item[1]):
        if design.cells[flop].get("parameters", {}).get("SRMODE") == "ASYNC":
            step(f"reset input of {instance} {detail}, not checked: {design.describe(design.pin(flop, 'LSR'))}")

    if failures:
        count = sum(len(labels) for labels in failures.values())
        plural = "s" if len(failures) != 1 else ""
        sys.exit(f"sync_check: FAIL ({count} of {len(first)} first flops in {len(failures)} synchronizer{plural} "
                 f"take their input from logic or a constant)")
    step(f"PASS ({len(first)} first flops, each fed by a flop or, in a reset synchronizer, by its release level)")


main()

# Clock constraints of a placed netlist, for routing in a process of its own
# usage: python3 scripts/route_clocks.py PLACE_LOG LPF CLOCKS   (list the clocks of a placement run)
#        SHEAVE_CLOCKS=CLOCKS nextpnr-ecp5 --no-pack --no-place --pre-route scripts/route_clocks.py ...
#
# nextpnr writes no clock constraint into its netlist, and a run that neither packs nor places
# derives none, so the routing run would time every clock against 12 MHz. The placement run lists
# the port clocks of the LPF and logs the clocks it derives through the PLL and the clock dividers.
# Both are put back on every net that carries the clock: the net itself, its input buffer's output
# and its global or edge clock copy.
import os
import re
import sys

PORT = re.compile(r'^\s*FREQUENCY\s+PORT\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*;', re.IGNORECASE)
DERIVED = re.compile(r"^Info:\s+Derived frequency constraint of ([\d.]+) MHz for net (\S+)$")
COPY = re.compile(r"^(?:\$glbnet\$)?(.+?)(?:\$TRELLIS_IO_IN|\$eclk\d+_\d+)?$")


def listed_clock(net, clocks):
    """The name under which a net's clock stands in the list, or None"""
    base = net if net in clocks else COPY.match(net)[1]
    return base if base in clocks else None


def list_clocks(place_log, lpf, target):
    clocks = {}
    for line in open(lpf):
        match = PORT.match(line)
        if match:
            clocks[match[1]] = float(match[2])
    ports = len(clocks)
    for line in open(place_log):
        match = DERIVED.match(line.rstrip("\n"))
        if match:
            clocks[match[2]] = float(match[1])
    derived = len(clocks) - ports
    if ports == 0:
        sys.exit(f"route_clocks: no port clock in {lpf}")
    with open(target, "w") as output:
        for name, frequency in sorted(clocks.items()):
            output.write(f"{name} {frequency}\n")
    print(f"route_clocks: {ports} port clocks and {derived} derived clocks written to {target}")


def constrain(context):
    clocks = {}
    for line in open(os.environ["SHEAVE_CLOCKS"]):
        name, frequency = line.split()
        clocks[name] = float(frequency)

    # walk the nets, whose map has no Python iterator protocol of its own
    names = []
    iterator = iter(context.nets)
    while True:
        try:
            names.append(str(next(iterator).first))
        except StopIteration:
            break

    # constrain each net that carries a listed clock
    found = {name: 0 for name in clocks}
    for net in names:
        base = listed_clock(net, clocks)
        if base:
            context.addClock(net, clocks[base])
            found[base] += 1
            print(f"route_clocks: {net} at {clocks[base]:.1f} MHz")
    missing = [name for name, count in found.items() if count == 0]
    if missing:
        raise RuntimeError(f"route_clocks: no net carries {', '.join(missing)}")
    print(f"route_clocks: {len(clocks)} clocks on {sum(found.values())} nets")


if "ctx" in globals():
    constrain(globals()["ctx"])
elif __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: route_clocks.py PLACE_LOG LPF CLOCKS")
    list_clocks(*sys.argv[1:])

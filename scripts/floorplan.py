# Block RAM floorplan of the whole design
# usage: nextpnr-ecp5 ... --pre-place scripts/floorplan.py
import re

# block RAM sites, by row and column
rows = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        rows.setdefault(loc.y, []).append((loc.x, str(bel)))
for y in rows:
    rows[y].sort()


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


blocks = {}
for name, cell in ctx.cells:
    if str(cell.type) == "DP16KD":
        blocks[name] = cell
names = sorted(blocks, key=natural)


def pick(pattern):
    return [name for name in names if re.match(pattern, name)]


def run_of(*parts):
    slots = []
    for start, group in parts:
        slots += [(start + offset, name) for offset, name in enumerate(group)]
    return slots


# The top row holds the walkers, the N-fold unit and the small buffers near
# the SDRAM and bridge pins, and the second row histogram banks 0 and 1. The
# two lower rows hold the link units at both ends, beside their pins, and
# banks 2 and 3 between them, each bank split over both rows to halve its
# width.
top_row = run_of((0, pick(r"sdram\.|host_bridge\.|stream_crossing\.|record_crossing\.")),
                 (9, pick(r"pairs\.g_walker") + pick(r"pairs\.lookup")),
                 (42, pick(r"coincidences\.")))
bank2 = pick(r"histograms\.bank\[2\]")
bank3 = pick(r"histograms\.bank\[3\]")
layout = {
    22: top_row,
    46: run_of((0, pick(r"histograms\.bank\[0\]") + pick(r"histograms\.bank\[1\]"))),
    70: run_of((0, pick(r"boards\[0\]")), (13, bank2[:13]), (26, bank3[:13]), (39, pick(r"boards\[2\]"))),
    82: run_of((0, pick(r"boards\[1\]")), (13, bank2[13:]), (26, bank3[13:]), (39, pick(r"boards\[3\]"))),
}

# fix the sites
fixed = set()
for y, slots in layout.items():
    if y not in rows:
        raise SystemExit("floorplan: no block RAM row at Y=%d" % y)
    for column, name in slots:
        if name in fixed:
            raise SystemExit("floorplan: %s planned twice" % name)
        blocks[name].setAttr("BEL", rows[y][column][1])
        fixed.add(name)
left = [name for name in names if name not in fixed]
if left:
    raise SystemExit("floorplan: %d block RAMs have no site: %s" % (len(left), " ".join(left[:8])))
print("floorplan: %d block RAMs fixed in %d rows" % (len(fixed), len(layout)))

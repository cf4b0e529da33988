# Whole design routed with a block RAM floorplan

The whole design routes. The netlist of commit 1da94ce (`synth_ecp5 -nowidelut`: 29,937 LUT4,
8,267 CCU2C, 1,238 TRELLIS_DPR16X4, 54,153 FF, 205 DP16KD) was placed and routed with the
commands of `scripts/full.sh` at that commit: `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--placer static --router router2 --pre-place scripts/floorplan.py --timing-allow-fail`, on a copy
of the netlist that `scripts/route_settings.py` gave `router2/currCongWeightMult=1.3`. Each run
also had a `--pre-route` script outside the repository that wrote the cell locations and the wire
length by unit. Seeds 1 and 5 routed, in about 35 and 37 minutes from start with other runs on
the machine, and router1's legality pass after router2 completed on both. `ecppack --compress`
packed the seed 1 configuration into a 1.8 MB bitstream, which is not kept.

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB | 57,255 | 83,640 | 68% |
| TRELLIS_FF | 54,153 | 83,640 | 64% |
| TRELLIS_RAMW | 1,238 | 10,455 | 11% |
| DP16KD | 205 | 208 | 98% |
| TRELLIS_IO | 133 | 365 | 36% |
| DCCA | 8 | 56 | 14% |

Routed timing from nextpnr, checked by `scripts/timing_check.py`:

| Clock | Seed 1 (MHz) | Seed 5 (MHz) | Target (MHz) |
|---|---|---|---|
| core_clk | 68.8 | 64.2 | 150 |
| sdram_clock | 102.8 | 103.3 | 100 |
| fifo_clk (bridge) | 96.3 | 89.3 | 100 |
| boards[0] link_clk | 134.5 | 138.0 | 125 |
| boards[1] link_clk | 108.0 | 136.3 | 125 |
| boards[2] link_clk | 150.1 | 148.3 | 125 |
| boards[3] link_clk | 151.1 | 161.4 | 125 |
| ref_clk | 193.5 | 158.9 | 10 |

Every crossing between clocks lies within the shorter of the two periods on both seeds (the
longest is core_clk to sdram_clock at 3.64 ns against 6.67 ns). Paths to and from pins have no
clock at the pin and no I/O constraint, so the check lists them without a verdict. The seed 1
core clock path runs from the register unit's held write address to a channel delay register,
14.53 ns, of which 13.78 ns is routing across the device: the register writes reach units all
over the device and need pipelining before the core clock can close.

## Cause and fix

Without a floorplan, router2 reached its lowest overuse after 10 to 15 passes and then grew it
again on every seed, because the static placer scattered each unit's block RAMs over all four
block RAM rows (205 of 208 in use), so the histogram banks, link units and walkers each spanned
most of the device. Three changes, each measured on the same placement seeds, brought the
overuse to zero:

1. `scripts/floorplan.py` fixes every block RAM. The top row holds the 32 walker histories, the
   orientation table, the N-fold rows and the small SDRAM and bridge buffers; the second row
   holds histogram banks 0 and 1; the two lower rows hold the link units at both ends, beside
   their pins, with banks 2 and 3 between them, each bank split over both rows. Of the five
   layouts tried, this one and the one with whole banks 2 and 3 in the bottom row were best;
   placing the walkers in the middle row, the link units in the middle row, or the walkers spread
   over a whole row was worse.
2. Router2 multiplies its weight on shared wires by 2 after every pass. Past about 20 passes that
   weight is so large that nets detour far from their bounding boxes, and the wire count and the
   overuse rise together. A factor of 1.3 moved the lowest overuse later and lower.
3. The pair unit broadcast less to its walkers (commit 1da94ce): each history stores the 25 bits
   a walk reads, and each walker decodes span and mask from its own copy of the shift. Commit
   b2d1f0b before it removed the reset from 5,047 pair unit data flip-flops. Out of context
   (`scripts/ooc.sh pair_unit 200`, seed 1) the pair unit went from 15,387 logic cells and
   111.2 MHz at b2d1f0b to 16,196 and 113.1 MHz at 1da94ce.

Lowest router2 overuse (overused wires) by run, and the pass where it was reached:

| Netlist | Floorplan | Weight factor | Seed 1 | Seed 2 | Seeds 3 to 6 |
|---|---|---|---|---|---|
| 4d2546d | none | 2.0 | 16,645 (10) | 27,619 (7) | 10,143 (12, seed 3) |
| 4d2546d | walkers in the middle row | 2.0 | 3,609 (20) | 979 (26) | |
| b2d1f0b | walkers in the middle row | 2.0 | 1,332 (23) | 2,032 (20) | 1,718, 2,197 |
| b2d1f0b | walkers in the middle row | 1.3 | 737 (31) | | |
| b2d1f0b | link units in the middle row | 2.0 | 3,559 (19) | 3,103 (17) | |
| b2d1f0b | walkers spread over the middle row | 2.0 | 6,429 (15) | 6,342 (14) | |
| b2d1f0b | walkers in the top row, whole banks | 2.0 | 1,085 (27) | 693 (30) | |
| b2d1f0b | walkers in the top row, whole banks | 1.3 | 788 (36) | 622 (44) | |
| b2d1f0b | walkers in the top row, split banks | 1.3 | 78 (117) | 518 (36) | 13, 22, 358, 294 |
| 1da94ce | walkers in the top row, whole banks | 1.3 | | 160 (50) | |
| 1da94ce | walkers in the top row, split banks | 1.3 | 0 (143) | 517 (41) | 197, 206, 0 (pass 201), 37; seed 7 415 |
| 1da94ce | walkers in the top row, split banks | 1.2 | | | 61, 335 (seeds 3 and 4) |

A weight factor of 1.5 gave 1,093 and 766 where 1.3 gave 737 and 622, and a factor of 1.2 gave 39
where 1.3 gave 78. A history weight of 3 instead of 1 was worse (931 against 622). The heap
placer with `--placer-heap-beta 0.6` (netlist of 4d2546d, no floorplan) placed once the bridge
reset synchronizer was fixed to a site, but had 47,666 overused wires after four passes and was
stopped.

placement.png shows the routed seed 1 placement, each logic tile shaded by its fill, block RAMs
in red and I/O in blue. excerpt.txt has the router passes, the utilisation and the timing lines.

## What failed or was not checked

The core clock misses its target by more than half, the bridge clock misses on both seeds and one
link clock on seed 1. Of seeds 1 to 7 with the committed flow, only 1 and 5 routed. The others
reached their lowest overuse (37 to 517 wires) and then grew it again until they were stopped, seed
6 after 232 passes, so a route is not yet assured for any seed.
The I/O timing, the reference and epoch output skew between seeds and the bitstream on hardware
were not checked. The floorplan depends on the block RAM cell names of the netlist and stops with
an error when a block RAM has no planned site.

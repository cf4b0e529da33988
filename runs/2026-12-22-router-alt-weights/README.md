# Router2 alternate weights

The netlist of 1912edc was placed by the static placer for wire length and routed with router2 in
diagnostic runs (`--timing-allow-fail`), to find why the whole design stopped routing after the
mends of release 1.0. With the default weights and the shared wire cost rising by 1.15 a pass, as
scripts/full.sh did at de83694, seed 1 fell to 283 overused wires at pass 32 and then grew to
11,609 by pass 75. At the pass with the fewest overused wires half of the overused wire uses lay in
the N-fold unit (`coincidences`, 49.6%) and most of the rest in the histogram banks and WINDOW
registers around it, in the tiles x 32 to 47, y 32 to 47. The total wire use rose from 1.36 to
1.51 million while the overuse grew, so nets were taking ever longer detours.

Three changes aimed at that growth did not stop it on seed 1. Wider routing boxes let nets leave the
crowded tiles (bbMargin 6 fell to 39 overused wires at pass 63 and grew to 10,952 by pass 125,
bbMargin 10 grew from pass 30), a heavier history did not help (histCongWeight 2.0 with bbMargin 6
grew from pass 32), and a slower rise of the shared wire cost only delayed the growth (an increment
of 1.05 grew from pass 33). The heap placer with its density limit at 0.75 was worse, with 4,238
overused wires at best for wire length alone and about 5,000 when timing-driven.

Router2's alternate weights start the cost of a shared wire at 5 instead of 0.5 and weigh the
history by 0.5 instead of 1.0, so the rise of the sharing cost no longer outruns the history. On
the same placements seeds 2, 3 and 4 routed in 98, 90 and 72 passes, each in under 3 minutes of
router2. Seed 1 fell to one or two overused wires from pass 80, each a wire that two nets of the
N-fold unit's scan words both needed in the tiles x 40 to 47, y 32 to 47, and grew again from pass
113 to 4,046 at pass 221. With each net allowed 6 tiles beyond its bounding box instead of 3, seed
1 routed in 112 passes and seeds 2, 3 and 4 in 60, 66 and 57.

| Seed 1 unless named | Fewest overused wires (pass) | Outcome |
|---|---|---|
| default weights | 283 (32) | grew to 11,609 at pass 75 |
| default, bbMargin 6 | 39 (63) | grew to 10,952 at pass 125 |
| default, bbMargin 10 | 474 (29) | grew to 10,180 at pass 69 |
| default, bbMargin 6, history 2.0 | 411 (26) | grew to 9,858 at pass 61 |
| default, increment 1.05 | 186 (33) | grew to 4,233 at pass 70 |
| alternate weights | 1 (90) | grew to 4,046 at pass 221 |
| alternate, seed 2 | 0 (98) | routed |
| alternate, seed 3 | 0 (90) | routed |
| alternate, seed 4 | 0 (72) | routed |
| alternate, bbMargin 6 | 0 (112) | routed |
| alternate, bbMargin 6, seed 2 | 0 (60) | routed |
| alternate, bbMargin 6, seed 3 | 0 (66) | routed |
| alternate, bbMargin 6, seed 4 | 0 (57) | routed |

scripts/full.sh now routes with `--router2-alt-weights`, the increment of 1.15 and a bounding-box
margin of 6. These runs were diagnostic, so their timing does not count: seed 1 with the margin of 6
reached 61.6 MHz on the core clock, 69.5 on the bridge clock, 101.5 on the SDRAM clock and 124.4 to
150.7 on the link clocks. placement.png shows seed 4 with the alternate weights after routing, and
excerpt.txt holds every tenth router pass of each run. Runs that did not route were stopped by hand.

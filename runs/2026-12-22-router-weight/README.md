# Router2 weight and the N-fold unit's congestion

After the mends of this release, none of the four seeds of 3fef8a0 routed with router2's weight
rising by 1.3 a pass, the setting that routed every seed of 4258b18 in 48 to 55 passes. Overuse fell
to 24 to 1,300 wires by pass 21 to 80 and then grew on every seed, to about 12,000 wires at pass 47 to
127, so the seeds were stopped after about 25 minutes of routing. The placement is that of the
static placer for wire length, so it moves with any change of the netlist, and 4258b18 had routed
with little margin.

At the pass with the fewest overused wires most of them lie in the N-fold unit (`coincidences`,
59% of the overused wire uses on seed 1 of ed722f5), in the middle of the device (x 40 to 55, y 32
to 47), where its group compares and window rows sit between the merge, the pair unit and the
histogram banks. The growth that follows is router2's rising weight: nets leave the crowded tiles by
longer detours each pass, and the total wire length climbs with the overuse.

ed722f5 lets the weight rise by 1.15 a pass. On the same placements seed 4 routed in 100 passes
(913 s with placement) and seeds 1 to 3 reached 107 to 1,160 overused wires at pass 24 to 49 before
growing again, to 12,500 to 14,800, and were stopped. So the slower weight postpones the growth
but does not remove its cause, which is the density around the N-fold unit.

| Seed | 3fef8a0, weight 1.3 | ed722f5, weight 1.15 |
|---|---|---|
| 1 | fewest 194 (pass 34), 11,965 at pass 74 | fewest 107 (pass 49), 14,844 at pass 95 |
| 2 | fewest 1,300 (pass 21), 11,433 at pass 47 | fewest 1,160 (pass 24), 12,519 at pass 53 |
| 3 | fewest 24 (pass 80), 12,649 at pass 127 | fewest 135 (pass 41), 13,671 at pass 86 |
| 4 | fewest 195 (pass 30), 12,018 at pass 73 | routed, pass 100 |

Seed 4 of ed722f5 packed its bitstream and lists no hold violation. Its core clock is 48.7 MHz
against 150, the bridge clock 63.0 against 100 and the SDRAM clock 88.1 against 100, and two
crossings were over their bounds because of the crossing FIFO's reset wires, which de83694 mends
(record "Crossing FIFO read side during a write reset"). placement.png shows that seed after
routing, and excerpt.txt holds every tenth router pass of each seed and the timing check.

Not tried: a placement region for the N-fold unit, and moving its block RAMs from the middle of
the top row.

# Whole design at 67% of logic cells, place and route

The netlist of the design at commit 440fc65 was synthesized by `make ci` at f58eb85
(`synth_ecp5 -nowidelut`, 431 s: 29,115 LUT4, 8,217 CCU2C, 1,238 TRELLIS_DPR16X4, 52,936 FF,
205 DP16KD) and run through `make full`'s place and route with four seeds side by side:
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --router router2 --seed N` with
the real constraints and `--timing-allow-fail`.

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB | 56,321 | 83,640 | 67% |
| TRELLIS_FF | 52,936 | 83,640 | 63% |
| TRELLIS_RAMW | 1,238 | 10,455 | 11% |
| DP16KD | 205 | 208 | 98% |
| TRELLIS_IO | 133 | 365 | 36% |

Every seed placed, in 524 to 718 s of annealing after the static placer. The estimates after
placement (not routed figures):

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target (MHz) |
|---|---|---|---|---|---|
| core_clk | 49.8 | 58.1 | 49.8 | 55.8 | 150 |
| sdram_clock | 94.3 | 79.6 | 76.1 | 77.2 | 100 |
| fifo_clk (bridge) | 57.5 | 89.8 | 110.0 | 110.9 | 100 |
| boards[0] link_clk | 67.5 | 104.0 | 84.9 | 112.8 | 125 |
| boards[1] link_clk | 74.3 | 117.5 | 87.1 | 111.3 | 125 |
| boards[2] link_clk | 154.8 | 131.1 | 175.0 | 143.0 | 125 |
| boards[3] link_clk | 165.5 | 161.2 | 119.3 | 175.0 | 125 |
| ref_clk | 96.6 | 97.2 | 108.3 | 107.5 | 10 |

Router2 did not converge on any seed. Overuse fell quickly, reached its lowest between the eighth
and twelfth iteration and then grew again, so the runs were stopped after 11 to 20 iterations
(about 25 minutes of routing). Seed 4, the best:

    Info:     iter=1 wires=1213316 overused=83265 overuse=99153 archfail=NA
    Info:     iter=12 wires=1343022 overused=11447 overuse=11537 archfail=NA
    Info:     iter=20 wires=1390620 overused=18969 overuse=19249 archfail=NA

The lowest overuse of the other seeds was 14,494 (seed 1), 21,981 (seed 2) and 19,664 (seed 3).
Router1 on the seed 1 placement was no better: after 26,000 iterations and six minutes it still had
270,974 of 275,823 arcs to route, and each thousand iterations took longer (55 s at the end). A
heap placement (`--placer heap`, with and without `--placer-heap-beta 0.7`) failed before routing,
because it found no legal slice for a flip-flop of the bridge reset synchronizer within 10,000
attempts, also with `--placer-heap-cell-placement-timeout 200000`. Two more seed 1 runs changed one
setting each: `--no-tmdriv`, which placed for wire length alone in 291 s, reached 12,133 overused
wires at the ninth iteration and then 14,203 at the twelfth, and `--router2-alt-weights`, which
fell more slowly and stalled near 14,000 (13,739 at the 28th iteration, 14,137 at the 30th).

placement.png shows the seed 1 placement, each logic tile shaded by its fill, block RAMs in red
and I/O in blue, with the tiles that router2 had overused at its fourth iteration
(`--router2-heatmap`) in red over them. The overuse covers 8,001 tiles across the whole device,
and it is heaviest along the block RAM rows near Y = 20 and Y = 70 to 84, where all but three of
the device's blocks are in use. By wire type the overused wires are mostly slice and switch-box wires
without a type (6,178), the short V02 and H02 segments (6,055 and 2,435) and the H06 segments
(4,855). No single net dominates: the worst,
core_rst with 11,180 loads, had 242 overused wires. At the twelfth iteration of the wire-length run
the most overused nets after core_rst (146) and the constant nets (78 and 60) were broadcasts of
the pair unit, the new tag's time bits behind the step test and the span mask bits (39 to 65 each),
which reach 32 walkers spread over the block RAM rows. The 25 worst nets hold about 1,300 of the
29,090 overused wires counted by net, so no small set of nets explains the congestion.

The placement uses 10,340 of the 10,455 logic tiles, and 6,859 of them hold seven or eight logic
cells or flip-flops, so the input wiring of nearly every tile is in demand at once. With 205 of
the 208 block RAMs in use, each unit's blocks lie wherever one is free, which stretches the walkers,
the histogram banks and the channel units over the device and adds long wires between them.

What failed: routing, and so the routed Fmax, the crossing check, the placement of a routed
design and the bitstream. The core clock estimate of about 50 to 58 MHz is also a third of its
target, far below the 109 to 116 MHz of the pair unit alone, so the paths that cross between
units need registering as much as the routing needs room. Not tried: placement regions for the
pair unit and the histogram banks, and fewer block RAMs so that the rows around them thin out.

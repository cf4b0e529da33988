# Whole design, place and route with router2 (commit cbd7e92)

The whole design at commit cbd7e92 was synthesized with `scripts/synth.sh` (`synth_ecp5
-nowidelut`, 509 s: 38,818 LUT4, 9,693 CCU2C, 55,824 FF, 181 DP16KD, 2,294 TRELLIS_DPR16X4)
and placed with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --seed 1` and
the real constraints, in two runs with the same seed: one with `--no-route` that wrote the placed
netlist for placement.png, and one with `--router router2`. Placement took about 50 minutes, most
of it in the annealing refinement after the static placer.

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB | 76,210 | 83,640 | 91% |
| TRELLIS_FF | 55,824 | 83,640 | 66% |
| TRELLIS_RAMW | 2,294 | 10,455 | 21% |
| DP16KD | 181 | 208 | 87% |
| TRELLIS_IO | 133 | 365 | 36% |
| CLKDIVF | 4 | 4 | 100% |
| ECLKSYNCB | 4 | 10 | 40% |

Every clock after placement, before routing (nextpnr's estimate, not a routed figure):

| Clock | Estimate (MHz) | Target (MHz) | Verdict |
|---|---|---|---|
| core_clk | 56.7 | 150 | fails |
| sdram_clock | 82.7 | 100 | fails |
| fifo_clk (bridge) | 75.7 | 100 | fails |
| boards[0] link_clk | 109.0 | 125 | fails |
| boards[1] link_clk | 143.9 | 125 | passes |
| boards[2] link_clk | 143.9 | 125 | passes |
| boards[3] link_clk | 175.4 | 125 | passes |
| ref_clk | 102.1 | 10 | passes |

Router2 did not converge. Its overused wires fell to 57,398 at the sixth iteration and then
rose again, and the run was stopped after nine iterations and about 75 minutes of routing:

    Info:     iter=1 wires=1517109 overused=115689 overuse=137817 archfail=NA
    Info:     iter=6 wires=1652502 overused=57398 overuse=59866 archfail=NA
    Info:     iter=9 wires=1692349 overused=67165 overuse=70130 archfail=NA

Cause: the design fills 91% of the logic cells, against the 59% that the requirements' estimates
imply, and the pair unit alone holds about a third of them in one dense region. No routed timing,
crossing delays or bitstream exist yet, and `--timing-allow-fail` was set so that reports are
written. The fix that follows from this run is area first: the pair unit (about 25,000 LUTs
against its 9,000 estimate), then the merge and the link units, before any timing work on the
whole device. The core clock estimate of 56.7 MHz matches the pair unit's own out-of-context
figure at the time (85 to 105 MHz) once it is spread over the device.

# Whole design, first place and route attempt (router1)

The first whole-design run used the netlist synthesized from the working tree just before commit
ddf6281 (`synth_ecp5 -nowidelut`, 391 s) and `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--placer static --seed 1` with the real constraints and the default router. It was stopped after
25 minutes of routing, because the router was not converging: the count of arcs left to route
stayed at about 330,000 of 361,358 while each thousand iterations took longer.

    Info:       1000 |      176        823 |  176   823 |    360588|      23.85      23.85|
    Info:      76000 |    17483      58516 |  487   513 |    330374|     142.18    1496.29|

The device was 91% full in logic cells, far above the 59% that the requirements' estimates imply:

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB | 76,328 | 83,640 | 91% |
| TRELLIS_FF | 55,779 | 83,640 | 66% |
| TRELLIS_RAMW | 2,294 | 10,455 | 21% |
| DP16KD | 181 | 208 | 87% |
| TRELLIS_IO | 133 | 365 | 36% |

The timing estimate after placement (before routing) already showed where the design stands:

| Clock | Estimate (MHz) | Target (MHz) |
|---|---|---|
| core_clk | 57.5 | 150 |
| sdram_clock | 87.2 | 100 |
| fifo_clk (bridge) | 93.0 | 100 |
| boards[0] link_clk | 123.1 | 125 |
| boards[1] link_clk | 104.6 | 125 |
| boards[2] link_clk | 153.5 | 125 |
| boards[3] link_clk | 201.9 | 125 |
| ref_clk | 123.1 | 10 |

The pair unit alone takes about a third of the logic cells and its own timing out of context was
85 to 91 MHz at the time. The next run uses router2, which handles congestion better, on a
netlist from a commit. No placement picture was kept from this run because nextpnr writes its
netlist only at the end.

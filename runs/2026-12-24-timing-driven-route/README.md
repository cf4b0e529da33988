# Timing-driven routing of a placement for wire length

nextpnr reads one setting, `timing_driven`, for both placement and routing. `--no-tmdriv`, which
the placement needs to stay routable (run record "Routability of the whole design at 83%"), so
also left router2 without criticality: at its fixed sharing cost of 5 the router detours nets
over thousands of passes, critical or not, and the routed seeds of c202de8 reached core_clk 50.2
to 50.8 MHz. These diagnostic runs (`--timing-allow-fail`, none counts) split placement and
routing into two processes: the placement as scripts/full.sh of c202de8 with `--no-route`, then
a routing run of the placed netlist with `timing_driven` set, `--no-pack --no-place`, the same
router settings (alternate weights, bounding-box margin 6) and the clocks put back by a pre-route
script. All runs used nextpnr-ecp5 0.11.1 between 01:31 and 03:00 UTC on 2026-12-24, two threads
each, up to seven side by side.

The static placer is deterministic, so the placements of seeds 1, 2 and 4 of the netlist of
f408095 (the RTL of de4abd9) are those that c202de8 routed without timing.

| Run | Netlist | Pass | Overused wires | Outcome |
|---|---|---|---|---|
| seed 2, routed on its own | f408095 | 861 | 0 | routed in 1,734 s: core_clk 60.22, bridge 78.61, SDRAM 72.73, links 127.10, 129.15, 144.76, 145.29 MHz |
| seed 4, routed on its own | f408095 | 966 | 0 | routed in 1,874 s: core_clk 60.10, bridge 81.31, SDRAM 61.94, links 126.71, 159.67, 144.09, 154.15 MHz |
| seed 1, routed on its own | f408095 | 837 | 303 (fewest 52) | stopped by mistake |
| seeds 1 to 6, routed on its own | 1145744 (board and tag filter mends, before their timing fix) | 413 to 598 | 412 to 1,321 (fewest 289 to 922) | stopped when the RTL changed again |
| seed 1 with `--tmg-ripup` | 1145744 | 60 | 7,351, 13,046 endpoints failing | stopped: the ripup of failing nets keeps the overuse high |
| seeds 1 and 4, timing-driven placement and routing in one process | f408095 | 78, 54 | 12,115, 14,613 | stopped: the placement is too dense, as before |

Against c202de8's routes of the same placements (core_clk 50.2 and 50.4 MHz, bridge 52.6 and 54.7
MHz after 2,502 and 2,221 passes), timing-driven routing gains about 10 MHz of core clock and 25
MHz of bridge clock and converges in a third of the passes. Both routes list no hold violation,
every crossing lies within its bound (worst core to SDRAM data path 2.06 and 2.09 ns against 6.67)
and scripts/sta.py agrees with nextpnr's figure of every clock. Seed 4's SDRAM clock, 61.94 MHz,
misses the 69.3 MHz of release 1.0: its worst path starts at the SDRAM domain's reset copy
(placed at x 63, y 48) and takes 10.67 ns of wire to the upper request crossing at x 10.

The placements of the later netlist converge more slowly on all six seeds: at pass 300 to 400
they held 700 to 1,500 overused wires, where seeds 2 and 4 above held 170 to 330, and 36% of the
overused wire uses at seed 3's fewest lay in the N-fold unit, the rest in the pair unit's
histories and gathers and the histogram banks around it (x 40 to 63, y 16 to 47).

The route-only process writes a netlist without a port list, and nextpnr times carry chains of
such a netlist slightly differently from its SDF on the two-clock test design (0.17 ns on one
chain); on the whole design every clock's figure matched. scripts/full.sh routes this way since
6cddcaf, and the full-size run of 9a58611 has its own record.

placement.png shows seed 2 of f408095 after timing-driven routing.

# sheave-tt

sheave-tt is a 16-channel coincidence correlator for quantum-optics laboratories on a Lattice
LFE5U-85F in the CABGA756 package. Four front-end boards send time-tag frames over LVDS. The
correlator linearizes and delays each channel, merges 128 Mtag/s in time order, fills 48 delay
histograms of 2,048 bins with 48-bit counts, counts labelled N-fold coincidences among eight chosen
channels, and streams coincident tags to the host through SDR SDRAM and a 32-bit synchronous FIFO
bridge, which also carries the register bus.

The design is described in doc/spec.rst, its ports, registers, packets and records in
doc/interface.rst, the review of its plan in doc/design_review.rst, and its pins, clocks, resets and
floorplan for the hand-off in doc/implementation.rst. Run records are in runs/.

## Tools

Yosys 0.69 with read_slang, nextpnr-ecp5 0.11 and ecppack, Verilator 5.046, SymbiYosys with
Yices, g++ 12 and Python 3. Outside CI, `make model` also needs the Debian package rumur and
`make fourstate` needs Icarus Verilog 13; .ci/run installs neither.

## Build

| Target | What it does |
|---|---|
| `make lint` | Verilator `-Wall` and Yosys read_slang lint of the whole design and of the block RAM model |
| `make test` | model unit tests, unit testbenches (frame store included), the crossing FIFO proofs and its testbench with a stopped clock, the top-level cases `short`, `reset_bridge`, `reset_core_label_clear` and `reset_reference_traffic_1`, the flow, timing report and synchronizer checks with their planted failures, and the block RAM model against the wrapper |
| `make synth` | synthesis of the whole design with `synth_ecp5 -nowidelut` |
| `make sync-check` | fails when the first flop of a synchronizer in the synthesized netlist takes its input from anything but a flop (scripts/sync_check.py, about 5 s) |
| `make pack` | pin and bank check, then `nextpnr-ecp5 --pack-only` with the real constraints |
| `make faults` | plants every fault of tests/faults.tsv in a copy and checks that its test catches it |
| `make model` | the Murphi models of the histogram bank protocol and their planted faults (outside CI) |
| `make full` | out-of-context timing of every unit and eight seeds of the whole design with the block RAM floorplan, each placed for wire length and then routed timing-driven in a second nextpnr process, without `--timing-allow-fail`; it passes only if the committed seed and one other meet every clock and hold, and every path between two clocks in the SDF lies within the shorter period, except the listed wires to a hold pair's asynchronous set (outside CI, `FULL_DIAGNOSTIC=1` for a run that never counts) |
| `make endpoint-timing` | failing endpoints by unit, pin paths and every path between two clocks of every routed seed from its SDF, with the wires to the hold pairs' asynchronous set listed apart (scripts/sta.py, which `make full` also runs) |
| `make netlist-smoke` | the short top-level case on the synthesized netlist (outside CI, 22 minutes in the release run of de83694) |
| `make fourstate` | four-state power-up run of the whole design in Icarus, failing on any unknown control output after reset (outside CI, about 10 minutes) |
| `make coverage` | line coverage of the RTL by the top-level cases (outside CI, about 25 minutes) |
| `make regression` | every top-level case, the full-length ones too, three at a time (outside CI; 21 minutes in the release run of de83694, beside the full-size run) |
| `make release` | what a release needs from a clean checkout: `ci`, `full`, `regression`, `netlist-smoke`, `fourstate`, `coverage` and `model` (outside CI; `make -k -j4 release`) |

The top-level testbench runs any of its cases with `tb/top/run.sh CASE BUILDDIR`; tb/top/README.md
lists them. A stage is redone only when the content of its inputs changes. Make `build/` a link to
a folder outside the checkout if you want results to survive a new checkout.

## Test

The CI test command is:

    make -j4 ci

It lints, runs the model's unit tests, the unit testbenches, the crossing FIFO proofs, the
top-level cases `short`, `reset_bridge`, `reset_core_label_clear` and `reset_reference_traffic_1`,
the flow, timing report and synchronizer checks and the block RAM model test, synthesizes the whole design, checks its
synchronizer inputs, packs it, and checks that every planted fault is caught.
On a clean clone with an empty HOME it took 712 s at b6e8436.

The synchronizer check finds the synchronizers by what synthesis keeps of them: the stages wires
of each sync_bits instance beside its clk, in and out wires, and the async_reg wires and source
lines of reset_sync. The first flop of a level synchronizer must take its D from the Q of another
flop and have no enable or synchronous set or reset driven by logic. A flop output changes once at
each edge of its clock, while a LUT, a carry or a distributed RAM can pulse between edges, and a
constant means that nothing crosses. The first flop of a reset synchronizer takes the constant
release level, because its crossing input is the asynchronous set. That input is listed and not
checked. The check also fails when it finds no level or no reset synchronizer, or cannot read the
netlist.

## Status

Release 1.0 is the tag `v1.0` (d5ddfd3), whose RTL, testbenches and flow are those of 4258b18
(runs/2026-12-21-release-4258b18). Fifteen faults of that RTL have been mended since. Each has a
case that fails on the commit named and passes now.

| Fault | Case | Fails on |
|---|---|---|
| time records decided on bounds from before a reset or an epoch | `time_record_bound` | b819f15 |
| BIN_SHIFT above 12 | `bin_shift_above`, the model's `bin_shift_saturates` | b819f15 |
| a second death after a rejoin | `clock_stop_rejoin` | b819f15 |
| the floor of channels with a negative DELAY | `floor_delay`, tb/channel's `floor_delay_low` and `floor_delay_high` | b819f15 |
| WINDOW written right before the run | `window_at_run` | b819f15 |
| an epoch requested in the dark periods after a reference reset or power-up | `reset_reference_epoch`, `power_up_epoch` | b819f15 |
| crossing FIFO handshake signals decoded from two state bits | `make sync-check` | b819f15 |
| a crossing FIFO that accepts or shows data while the other side is in reset without a clock | tb/cdc, two proof properties | b819f15 |
| tags held back in the calibration clear and then dropped as late | `cal_restart_run` | 35ff0c7 |
| tags of a channel whose DELAY was lowered right before the run dropped as late | `delay_lowered_run` | 35ff0c7 |
| boards that join after an epoch on the count of the time before it, when the previous epoch or a decoded marker of index 0 lies less than 10 us back, and then die for good | `epoch_repeat` | 6792e94 |
| a board absent at an epoch that returns once G has passed 2^31 waits up to 8.6 s more for its join | tb/board `late_return` | de4abd9 |
| time records that wait more than 2^31 ticks for room in the stream FIFO stop, and come out 17.2 s late | tb/filter `long_stall` | de4abd9 |
| tags inside the tag path at a reference-domain reset in traffic hold their channels, the merge, the N-fold unit's groups and the time records until G passes their old times, up to 8.6 s | `reset_reference_traffic_1` to `_8`; tb/nfold `epoch_open_groups`, `epoch_open_groups_burst`, `epoch_old_tags`, `epoch_old_tags_burst`; tb/filter `epoch_entering`, `epoch_entering_full`, `epoch_waiting`, `epoch_late` | cbcc95f |
| no epoch pulse for an epoch or a reference reset that restarts n from a value whose low 32 bits are all ones | tb/timebase `epoch_from_ffffffff`, `epoch_from_1ffffffff`, `epoch_from_7ffffffff`, `epoch_from_ffffffff_64mhz`, `lead_in_epoch`, `reset_from_fffff7ff`, `reset_from_fffff7ff_64mhz`, `reset_from_ffffff7ff` | cbcc95f |

A board now counts a frame towards its join after an epoch only once G and the frame's arrival
have passed the settle point, L + 600 ticks, and the settle test ends once G reaches 2^17 ticks
(*Correlator specification*, Epoch). The tag filter counts the time records that the stream bound
passes while they wait for room, so a stream FIFO full for any time ends with every record due
written in order (*Correlator specification*, Records). At an epoch pulse the tag path discards
the tags inside it, whose times are from before G restarted: the channel FIFOs are flushed as at a
death, the merge and the fork behind it are reset for four cycles, the N-fold unit clears its tags
and open groups for 16 cycles and the tag filter drops its tags (*Correlator specification*,
Epoch). The reference domain sends a restart flag with the first count after each restart of n,
and the time base gives the epoch pulse on that flag (*Correlator specification*, Time). The
calibration clear holds tags for 256 core cycles, within the floor's 512 ticks, and a DELAY write
restarts the merge point and the channel's bound. The crossing check judges every path between two clocks, leaving out only the
wires to the crossing FIFOs' hold pairs.

The last finished layout is the full-size run of 2407f7a, whose RTL is that of 9a58611, before
the two mends above (runs/2026-12-24-full-2407f7a): all eight seeds routed with no hold violation
and every crossing within its bound, and the committed seed 1 and seed 4 reach core_clk 64.0 and
65.3 MHz, the bridge clock 88.2 and 83.2 MHz and the SDRAM clock 80.3 and 95.8 MHz. The layout of
the mended RTL, `make full` on clean clones of e340ce0 with seeds 1 to 16
(runs/2026-12-25-full-e340ce0), did not finish: the committed seed did not route within its limit,
and of the 16 seeds only seeds 5 and 8 routed, at core_clk 57.7 and 59.0 MHz, the bridge clock 72.0
and 84.4 MHz and the SDRAM clock 80.7 MHz, with no hold violation and every crossing within its
bound. That is below 2407f7a's seeds 1 and 4 for core_clk on both, so the mends do not yet keep
the clock figures (Known issues 1, 2 and 30). No seed meets the core, bridge or SDRAM clock, so the
release standard is not met. The simulation pieces of the release ran from a clean clone of
d212364, whose RTL is that of e340ce0; the figures below name their commit. Every layout comes from
a full run of `make full`; no ECO or patch of a routed design was made, and no ECO script exists.

| Item | State |
|---|---|
| Specification, interface, review table, hand-off | written; doc/implementation.rst holds the pin and bank plan, the clock and reset plans and the floorplan; design_review.rst holds the architecture review, the second review, the pair unit rebuild's review (seven rows) and the review of the domain resets and the board floor (six rows, each with its fix and test) |
| Murphi models of the bank protocol | pass at READ_LATENCY 5 with all nine planted faults caught (clean clone of d212364); the pipeline model runs in three parts to stay under five minutes, and the specification says what each leaves out |
| Model unit tests | 45 pass (in CI at b6e8436) |
| Unit testbenches | merge 9, pairs 18, N-fold 14, channel 9, board unit 6, frame store 4, tag filter 7, SDRAM controller 1, time base 21 and crossing FIFO 6 cases and the bank testbench pass (in CI at b6e8436); tb/board `late_return` fails on the board unit of de4abd9 at three of its four values of G and tb/filter `long_stall` on the tag filter of de4abd9; tb/nfold's four epoch cases, tb/filter's four and eight of tb/timebase's cases fail on the RTL of cbcc95f |
| Crossing FIFO proofs | control, data, bounded liveness and cover pass for the plain form and for the registered-valid form with the direct read that the frame crossing uses (eight tasks, in CI at bd0ccb1), with a write side that refuses and a read side that shows nothing from the third edge after the other side's reset, with or without the other clock |
| Synchronizer inputs | `make sync-check` (in CI) passes at b6e8436: each of 308 first flops of a synchronizer takes its input from a flop, or in a reset synchronizer the release level (Known issues 21) |
| Top-level cases | `make regression` on a clean clone of d212364 runs 58 cases; 57 pass and floor_margin fails as a listed miss (Known issues 8); the eight variants of reset_reference_traffic fail on the RTL of cbcc95f; reset_core_unplugged passes (Known issues 9); the testbench asserts that a channel FIFO head waits less than 8.4 ms and that the merge raises at most one late pulse a cycle |
| Full-length cases (outside CI) | all seven pass in the regression of d212364: full_rate, full_rate_long, full_review2, full_hammer, full_hammer_loaded, full_sifting_load and drift_30ppm (full_rate at 127.73 Mtag/s with 112.77 M increments a second; other rates in tb/top/README.md) |
| Resets | each of the eight domains can be reset alone (Correlator specification, Resets); reset_link, reset_sdram, reset_sdram_in_clear, reset_bridge (in CI), reset_core, reset_reference, reset_sdram_core, reset_core_epoch, reset_core_eager, reset_core_label_clear (in CI), reset_reference_epoch, reset_core_unplugged and the eight variants of reset_reference_traffic (the first in CI) pass at d212364 under a reset monitor that checks every crossing FIFO and the access in the first cycle after each release |
| Line coverage (outside CI) | 98.6% of 3,993 lines over 51 cases at d212364 (`make coverage`, which exits non-zero because floor_margin fails there); 24 uncovered groups; runs/2026-12-21-coverage gives the reason for each uncovered group at 4258b18, and the groups of d212364 were not compared with them line by line |
| Netlist smoke test (outside CI) | passes at d212364: the short case on the synthesized netlist, with the block RAM model's output registers (1,916 s) |
| Four-state run after reset (outside CI) | passes at d212364 with the four link clocks running and idle frames on the link pins: no unknown control output in 2,000 cycles of every clock, the block RAM model standing in for every DP16KD |
| Lint, synthesis, pack with every pin | pass; at e340ce0 36,468 LUT4, 10,534 CCU2C, 61,300 FF, 205 of 208 DP16KD, and after packing 71,448 logic cells (85%) and 61,076 FF; every SDRAM, bridge, link, reference and epoch pin is launched or sampled in its I/O cell on all eight seeds of 2407f7a, and this was not checked on the seeds of e340ce0 |
| Planted faults | 5 of 5 run rows caught in CI at b6e8436 (rows 1, 4, 5, 6 and 7), row 2 shown equivalent; row 3 left the table when its line was removed |
| Unit timing out of context | 10 of 11 units meet their targets in the full-size run of e340ce0, seed 1, as in that of 2407f7a: the link unit's core side at 216.5 MHz, the tag filter at 214.8, the N-fold unit at 203.0, the merge at 207.4 and the time base at 218.6; the pair unit reaches 193.0 MHz against 200 (Known issues 3). On seeds 1 to 3 at e340ce0 the tag filter reaches 214.8, 211.7 and 218.6 MHz and the N-fold unit 203.0, 206.8 and 199.3 (cbcc95f: 218.6, 207.1, 221.6 and 204.3, 197.6, 205.5), and the link unit's core side 216.5, 215.9 and 205.8 |
| Whole design place and route | at e340ce0 two of 16 seeds routed within two hours, seeds 5 and 8 in 1,014 and 1,198 passes, with no hold violation and every crossing within its bound (worst 4.41 and 4.62 ns, core to SDRAM, against 6.67): core_clk 57.7 and 59.0 MHz, the bridge clock 72.0 and 84.4, the SDRAM clock 80.7 and 80.7, boards[0]'s link clock 147.6 and 136.7, boards[2]'s 151.8 and 120.2, the other link clocks 142.1 to 167.9, ref_clk met; both packed their bitstreams; the committed seed 1 did not route (runs/2026-12-25-full-e340ce0; Known issues 30). At 2407f7a, the last finished layout, all eight seeds routed, in 504 to 952 passes (32 to 43 minutes with placement), and packed their bitstreams, with no hold violation. Seeds 1 (committed) and 4: core_clk 64.0 and 65.3 MHz against 150, the bridge clock 88.2 and 83.2 against 100, the SDRAM clock 80.3 and 95.8 against 100, boards[0]'s link clock 120.7 and 109.4 and the other link clocks 147.7 to 164.2 against 125, ref_clk met. The other seeds: core_clk 52.6 to 58.7 MHz, the bridge clock 79.6 to 88.2, the SDRAM clock 64.9 to 104.1. Every path between two clocks lies within its bound on all 16 pairs on every seed (worst 3.52 to 4.59 ns, core to SDRAM or back, against 6.67), with the wires to the hold pairs' asynchronous set listed apart, the longest 7.75 to 11.28 ns (runs/2026-12-24-full-2407f7a; Known issues 1 and 2). The best core clock remains c96d7a7's 87.0 MHz (Known issues 1) |
| External timing budgets | the SDRAM budget closes on its assumed figures (smallest margin the read data hold, 0.35 ns); the bridge setups close and its input hold is open by 2.75 ns (Known issues 5); both rest on the fixed I/O-cell wires, which the eight seeds of 2407f7a show unchanged, and were not recomputed |

The CI test command passed on a clean clone with an empty HOME in 712 s at b6e8436 and in 636 s at
262b2cd, whose RTL and testbenches are those of b6e8436; the commits between change this README,
the specification, the hand-off and the run record.

## Known issues

1. No clock closure of the whole design. Fourteen attempts at the whole design are recorded: 1da94ce
   (runs/2026-12-21-whole-route), c96d7a7 (runs/2026-12-21-route-c96d7a7), cd48c9f and 6e1c464
   (runs/2026-12-21-route-cd48c9f, -6e1c464, neither routed), the release run of 4258b18
   (runs/2026-12-21-release-4258b18), that of d57d9db (runs/2026-12-21-release-d57d9db), 3fef8a0
   and ed722f5 (runs/2026-12-22-router-weight; seed 4 of ed722f5 routed at 48.7 MHz) and the release
   run of de83694 (runs/2026-12-22-release-de83694, one seed of eight routed at 68.6 MHz) and the
   release run of ccf99e7 (runs/2026-12-22-release-ccf99e7, seed 4 routed at 66.4 MHz) and the
   release run of f408095 (runs/2026-12-22-release-f408095, no seed routed), the full-size run
   of c202de8 (runs/2026-12-23-full-c202de8, seeds 1, 2 and 4 at 50.2 to 50.8 MHz) and the
   full-size run of 2407f7a (runs/2026-12-24-full-2407f7a, all eight seeds routed, 52.6 to 65.3
   MHz) and that of e340ce0 (runs/2026-12-25-full-e340ce0, two of 16 seeds routed, 57.7 and 59.0
   MHz; Known issues 30). The best core clock is still that of c96d7a7 with timing-driven placement at 73% of the
   logic cells: 87.0 MHz on seed 2 (72.3 to 87.0 over four seeds) against 150, with the bridge
   clock at 72.0 to 77.3 MHz against 100 and the SDRAM clock at 89.2 to 107.4 MHz against 100. At
   85% of the logic cells, 2407f7a reaches 64.0 and 65.3 MHz on seeds 1 and 4 and 52.6 to 58.7 MHz
   on the other six. On every seed its worst core path starts at one register that carries all
   nine core reset copies (`board_config[0].bus.rst`) and crosses the device on its first wire (8.8
   to 11.6 ns), because Yosys merges the bits of one process, and the elements of one array, even
   when the process is marked keep; the pair unit's 16 per-channel copies of lower, gap and source
   are single registers for the same reason. d57d9db kept every copy apart (nine reset registers
   with 446 to 3,836 loads), but the static placer's strict legalisation did not end on any of four
   seeds (stopped after 54 to 95 minutes), so it was reverted (runs/2026-12-21-release-d57d9db).
   Built alone, the separate reset copies stall the legaliser as well, and the separate pair unit
   copies place but do not route and lower the pair unit to 174.3 MHz out of context. Beyond the
   reset, what limits core_clk is spread over the device: 12,000 to 19,000 endpoints fail on each
   seed of 2407f7a, in every unit, although ten of eleven units meet their target out of context.
   The SDRAM clock's worst path starts at the SDRAM domain's reset copy on every seed. The bridge
   clock misses in the fabric, not at its pins, from the bridge's response FIFO valid flag or its
   reset copy.
2. The whole design routes only with placement for wire length alone. At 83 to 85% of the logic
   cells the timing-driven placement packs the link units, histogram banks 2 and 3 and the
   register unit between the two lower block RAM rows more densely than router2 can route
   (runs/2026-12-21-routability; runs/2026-12-24-timing-driven-route), so scripts/full.sh places
   with `--no-tmdriv`, which costs core clock against c96d7a7's 72.3 to 87.0 MHz. nextpnr reads one
   setting for timing-driven placement and routing, so the script routes the placed netlist in a
   second process with timing-driven routing. Around the N-fold unit in the middle of the device
   router2's overuse grows again once the cost of a shared wire has risen past about 30, so the
   router runs with its alternate weights at their fixed sharing cost of 5 and a bounding-box
   margin of 6 (runs/2026-12-22-release-f408095), and the eight seeds of 2407f7a take 504 to 952
   passes (32 to 43 minutes with placement), while the two seeds of e340ce0 that routed took 1,014
   and 1,198 passes and the others did not route in two hours. 36% of the overuse left after 300 passes lies in the
   N-fold unit; a placement region for the N-fold unit or changes of its logic have not been
   tried. The routing process writes no port list into its netlist, so scripts/sta.py takes each
   pad's port from its net's name there. On the two-clock test design of tests/flow_checks.py
   nextpnr times one carry chain of such a netlist 0.17 ns (8%) longer than its SDF gives, so that
   test allows 10% between the two; on the whole design every clock's figure agreed.
3. The pair unit reaches 193.0 MHz out of context against 200 (4258b18, seed 1), after its
   rebuild in registered stages and a cell cut, and it takes 22,545 logic cells against the 9,000
   LUTs of its estimate. The rest of its area comes from its structure (four compares per history
   ring, a read pipeline per walker, 16-deep buffers at every arbiter input); cutting it further
   changes the architecture and needs a design review first.
4. The design is larger than the requirements' estimates: about 71,000 logic cells against about
   49,000 LUTs, and 205 block RAMs against 150. Three blocks are left for the move to grade 7.
5. The bridge input hold does not close (Correlator specification, External timing budget): with its
   registers in the I/O cells the chip's next word can reach them 2.75 ns before the latest bridge
   clock edge, including the input register's hold. A fixed input delay (DELAYG) would have to lie
   between 2.75 and 2.95 ns, and a PLL locked to `fifo_clk` leaves the hold open by 1.05 ns on the
   assumed figures (runs/2026-12-21-bridge-pll), so neither is placed. The SDRAM budget and the
   bridge setups close. Every I/O-cell figure, the bridge chip's timing and the link capture rest on
   assumed figures, because the SDF holds no I/O buffer, I/O register or clock tree delay, and
   nextpnr does not analyse IDDRX2F capture at 500 Mb/s.
6. The reference and epoch outputs leave from I/O registers on one clock net, so their skew is zero
   in the routed SDF of every seed of 4258b18 and of seed 7 of de83694. The SDF has no clock tree or I/O delay,
   so this does not show that the skew is the same from one build to the next.
7. The bridge writes to the host every second cycle (50 Mword/s, 200 MB/s), because it learns a
   cycle late whether the chip took a word. The stream needs 32 Mword/s; no case streams at full
   rate through the bridge.
8. The board floor lets the merge wait up to L + 512 ticks plus 2^20 LSB, the range of the delays,
   for a board whose frame is held, so the largest safe L is about 3.0 us (760 ticks), set by the
   256-frame store (*Correlator specification*, Frame FIFO). L must lie above BOARD LATENCY by a
   margin that covers the board's queue: 55 ticks for a board that sends each tag within a frame of
   its detection, and 350 ticks for a board at 32 Mtag/s by the board queue model
   (runs/2026-12-22-board-queue-margin), so a board at its rated load can have a BOARD LATENCY of
   at most 410 ticks. No case runs a Poisson board at 32 Mtag/s with L 350 ticks above its latency,
   so that margin rests on the model. floor_margin, at 32 ticks, stays a listed miss with 349 of 768
   tags late; floor_margin_rule and floor_delay, at 55 ticks, pass. With a latency reading of 405
   ticks and L 55 ticks above it, 5 of 768 tags were late in one run, because the testbench's board
   takes 8 ticks from detection to frame, more than the one frame that the 55 ticks allow.
   floor_builds runs one segment at L = 890 ticks, above the largest safe L, and passes at its light
   load. The testbench's quiet windows (3 us) were not widened for the longer wait. That the table
   build's 512-tag guard never acts in the whole design rests on the board unit's pace (one frame
   every two cycles) and has no top-level check.
9. reset_core_unplugged, a core reset while board 2's link clock is stopped, failed the reset
   monitor's rule of an access in the first link-2 cycle after the reset up to 35ff0c7, because the
   core side was still in its handshake then. It passes in the release run of f408095: the core side
   now presents its read in that cycle and is given no data, after the frame store's ready stopped
   waiting on its clear. That change was made for timing, and no case was written for it. Nothing
   repeats the link restart's ECLKSYNCB and CLKDIVF sequence when a
   missing link clock returns, because the simulation models cannot show whether capture then
   aligns.
10. The histogram clear takes 2.3 ms in simulation, and the SDRAM controller's registered decisions
    slow the clear and the readout by up to 10%.
11. Checks that catch only part of what they guard: the board unit's run-minimum compare check fails
    when its flag is set by every counted idle frame, but a flag that never picks the newer compare
    passes every case (it was used once in 98,809 frame moves of `short`); the rejected-or-idle frame
    check fails only in `late`. The SDRAM controller's forwarding of a CLEAR right behind a CLEAR of
    its bank cannot be reached from the pins, so only tb/sdram covers it. quiet_channel passes with
    either history validity rule removed, because at the pins either rule alone empties the channel
    in time; each rule alone fails unit cases of tb/pairs. In reset_core_eager the word behind bit 6
    addresses an unmapped register, so it cannot show which core served it. In
    reset_core_label_clear the core takes the first READ 128 core cycles after the reset ends, so a
    clear-busy flag that outlives the reset by less than that passes at the pins (tb/nfold
    `clear_reset` watches every cycle); the case lets the cut clear reach label 64 where it stopped
    at label 14, and it needs the RTL probes, so it cannot run on the netlist.
12. The model does not predict gap records, carries, board counters or high-water marks; the
    testbench checks them against bounds from the specification. No CI case reaches the SDRAM carry
    write of the upper counts; full_hammer does.
13. A board at full load that falls behind is judged only once its tag queue empties, because until
    then no frame carries its own time. By the board queue model that wait exceeds 3.8 us at 0.2%
    and 6 us at 0.01% of moments, and its longest run in one simulated second was 10.4 us, so the
    10 us bound is statistical for a busy board that drifts. A silent, unlocked or idle board is
    declared dead within 6.4 us.
14. STATUS bits 7:4 repeat the joined bits 11:8, as the register map says.
15. The histogram bank RTL was begun before the protocol models passed and was aligned with their
    findings afterwards.
16. The four-state run's Yosys conversion still skips a memory write with an unknown enable or
    address and does not take an asynchronous reset whose value is unknown. The boards never lock
    in it, so the tag path from the link units through the merge runs only on its reset values.
17. The netlist smoke test runs only the short case, without the reset monitor, and the DP16KD model
    covers neither reset with the output register nor unequal port widths.
18. The walker flags an entry as overwritten at an age of exactly 512 writes even when its slot is
    not being written in that cycle, which is more conservative than the specification's overrun
    rule; the text and the RTL differ there, harmlessly at rated load. sifting_load's lag reaches 85
    cycles, more than the roughly 73 cycles that the channel FIFO has left after the 1.024 us delay
    wait when one channel's tags are 24 ns apart; at 32 Mtag/s a channel the margin is 141 cycles.
19. The EHXPLLL simulation model keeps LOCK high when its input clock stops, and its outputs appear
    to rise one VCO period before the input edge. Neither matters with the one PLL of the design,
    whose input never stops.
20. The link unit's core side reaches 212.6, 215.9 and 220.4 MHz out of context on seeds 1 to 3 of
    9a58611, 6% above its target at the least. From one seed and RTL change to the next its
    routing moves by up to a nanosecond (runs/2026-12-22-board-unit-settle), so the margin is set
    as much by the placer as by the logic. Cycles that no test looks at: a restart in the
    very cycle of a window end, the rate window's link count, taken one core cycle before the
    window ends, and the run bit, which the board unit's tag acceptance takes a cycle late.
21. Six reset synchronizers (core, core power-up, bridge, bridge power-up, SDRAM and reference)
    take their asynchronous set from a LUT that combines `!pll_locked` with a request flop.
    `make sync-check` lists them and does not fail them, because an OR whose inputs both stay low
    cannot pulse high and a short false release cannot pass the three stages; no proof or test
    shows this. The check finds sync_bits instances by the names of their stage wires, so one
    renamed instance would drop out unnoticed; only the loss of all of them fails it.
22. Found by reasoning and not tested: drop records spend no token, so at saturation the tag filter
    can write a tag and a drop record alternately, more than the SDRAM stream budget. The first
    tags of a run set right after a DELAY was lowered can lie below tags and a time record streamed
    before the write, by at most the amount lowered (Correlator specification, Time-order merge);
    no case streams across such a write.
23. The pair unit and the N-fold unit's group closure take the stream bound without its valid
    flag. Both are safe by order alone: no tag leaves the merge before the bound is valid, the
    histories are empty at reset and one cycle after an epoch, and the N-fold unit holds no tag
    and no group from the cycle after an epoch pulse until new tags arrive. After a DELAY write the bound can step back, and the pair
    unit's sweep then finds its newest entries ahead of the bound and clears nothing, while the
    first tag that steps back empties every history. Nothing asserts that order. sheave_top counts the merge's
    33-cycle warm-up itself to set the flag, and a simulation check compares that count with the
    merge's own state every cycle.
24. The crossing check finds the hold pairs of the crossing FIFOs by the names of their wires and
    the source file of their flops, and leaves out only the wires from the other side's clock to
    their asynchronous set. A hold pair whose names synthesis lost would be judged as data and
    fail, not pass. Synthesis merges equal hold pairs of different crossing FIFOs (28 flops for 20
    pairs in the netlist of 1912edc), and the check follows every such merge.
25. The settle point after an epoch, L + 600 ticks, rests on two figures of the board contract: a
    latency at least 25 ticks below L, and the count of a marker taken into the board's frames
    within 100 ticks after the marker is complete. The testbench's boards take it at the end of the
    marker's last index bit, two reference periods earlier, so no case runs a board that takes the
    full 100 ticks. A board whose latency lies above L can still join on the count from before the
    epoch. At the reset value of L the boards join about 4.8 us after the epoch's start. In
    epoch_repeat the latencies after a second epoch lie within 4 ticks of those after the first, not
    at the same value, because the joining frames meet the steps of G at another phase.
26. After the stream FIFO has been full, the tag filter writes every time record that fell due,
    one every two cycles, before the next tag, and holds the tag path meanwhile: 4,012 cycles
    after a stall of 10^9 ticks and 13,253 cycles (88 us) after 3 x 10^9 ticks in tb/filter. A hold
    longer than about 6.3 us at full link rate can fill a frame FIFO and kill its board. The tag
    filter of de4abd9 did the same after a stall below 2^31 ticks. No case runs full link rate
    across such a stall.
27. The settle test's end needs G to pass through 2^17 to 2^31 - 1 at its own pace, which G does
    in the whole design; in tb/board a G moved straight from below 2^17 into the upper half keeps
    a returning board out, and tb/board's return bound (13.2 us) is about 7 us looser than the
    joins it sees (6.0 to 6.4 us).
28. At an epoch pulse the tag path discards the tags inside it (*Correlator specification*, Epoch).
    They have been counted in CHANNEL TAGS, and in MERGED if they had left the merge, and no
    counter reports the discard, so after a reference-domain reset in traffic CHANNEL TAGS exceeds
    the tags merged and counted late by that number. The fork's four-cycle reset, the N-fold unit's
    16-cycle clear and the tag filter's two-cycle drop after the pulse rest on no tag of the new
    epoch reaching them that early, which the merge's 33-cycle warm-up and the boards' settle point
    (4.4 us at the reset value of L) give; nothing asserts it. Tags that the pair search had taken
    before the pulse can still pair with each other, and the pair unit keeps its newest-entry copy,
    which the first new tag's step clears.
29. Limits of the cases for the tags inside at an epoch pulse. `reset_reference_traffic` sends its
    tags after the rejoin 60 to 80 us after the marker, so a design that freed the tags inside
    later than it should but before then would pass; it reads two histograms only and does not
    control how many tags are inside at the reset. tb/nfold's epoch cases give the old tags only in
    the two cycles after the pulse, with `out_ready` always high. tb/filter's epoch cases hold T_k
    to 64 cycles behind the bound, a limit of the testbench's own, and run G ahead faster than real
    time before the pulse in two of them. tb/timebase models the crossing without skew, so its
    rule of two agreeing samples never meets a torn sample, and it has no case for an epoch that
    restarts n from 0, which sends the same count twice; the restart flag tells that restart apart.
30. The layout of the mended RTL (e340ce0) does not keep the clock figures of 2407f7a's seeds 1 and
    4, which the mends were not to lower (core_clk 64.0, bridge 83.2, SDRAM 80.3 and boards[0]'s
    link 109.4 MHz, the other links met). Of 16 seeds only seeds 5 and 8 routed within their two
    hours, in 1,014 and 1,198 passes, at core_clk 57.7 and 59.0 MHz; seed 10 reached no overused
    wire after 2,460 passes but was stopped while router1 checked the route, and the committed
    seed 1 did not route (runs/2026-12-25-full-e340ce0). The merge and fork reset that the mend
    adds (`merge_rst`, 1,105 cell inputs) starts 13 of the 17 worst core paths on seed 8: it reaches
    merge input 0 over 16.1 ns of wire and, through the input buffer's ready, the occupancy counts
    of board 0's channels; the other four, and seed 5's worst, start at the merged core reset
    register as before. Without the reset paths seed 8's worst core path takes 13.95 ns. The mends
    also add the N-fold unit's clear flop (203 inputs) in the region that holds the largest share of
    the router's overuse, and flops on different reset nets cannot share a slice; whether this slows
    routing was tried in two diagnostic runs: with the N-fold unit of cbcc95f all three seeds
    routed in 858 to 1,099 passes, while a reset flop of its own in each merge input buffer left
    routing as slow as at e340ce0, which points to the N-fold unit's clear. Those three
    seeds still reach only 45.5 to 58.5 MHz of core clock, each limited by the merged core reset
    register (first wire 10.2 to 15.8 ns). The N-fold unit's clear taken from its reset net, and a
    reset that no longer comes from one register for the whole core (Known issues 1), are the
    changes to try next.


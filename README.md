# sheave-tt

sheave-tt is a 16-channel coincidence correlator for quantum-optics laboratories on a Lattice
LFE5U-85F in the CABGA756 package. Four front-end boards send time-tag frames over LVDS. The
correlator linearizes and delays each channel, merges 128 Mtag/s in time order, fills 48 delay
histograms of 2,048 bins with 48-bit counts, counts labelled N-fold coincidences among eight chosen
channels, and streams coincident tags to the host through SDR SDRAM and a 32-bit synchronous FIFO
bridge, which also carries the register bus.

The design is described in doc/spec.rst, its ports, registers, packets and records in
doc/interface.rst, and the review of its plan in doc/design_review.rst. Run records are in runs/.

## Tools

Yosys 0.69 with read_slang, nextpnr-ecp5 0.11 and ecppack, Verilator 5.046, SymbiYosys with
Yices, g++ 12 and Python 3. `make model` also needs the Debian package rumur, which .ci/run does
not install because the protocol models run outside CI.

## Build

| Target | What it does |
|---|---|
| `make lint` | Verilator `-Wall` and Yosys read_slang lint of the whole design |
| `make test` | model unit tests, unit testbenches, the crossing FIFO proof and the short top-level case |
| `make synth` | synthesis of the whole design with `synth_ecp5 -nowidelut` |
| `make pack` | pin and bank check, then `nextpnr-ecp5 --pack-only` with the real constraints |
| `make faults` | plants every fault of tests/faults.tsv in a copy and checks that its test catches it |
| `make model` | the Murphi models of the histogram bank protocol and their planted faults (outside CI) |
| `make full` | out-of-context timing of every unit and four seeds of the whole design (outside CI) |

The top-level testbench runs any of its cases with `tb/top/run.sh CASE BUILDDIR`; tb/top/README.md
lists them. A stage is redone only when the content of its inputs changes. Make `build/` a link to
a folder outside the checkout if you want results to survive a new checkout.

## Test

The CI test command is:

    make -j4 ci

It lints, runs the model's unit tests, the unit testbenches, the crossing FIFO proof and the short
top-level case, synthesizes and packs the whole design, and checks that every planted fault is
caught. On a clean clone with an empty HOME it took 18 minutes 41 seconds here while other runs
loaded the machine, and 11 minutes on a quieter machine.

## Status

Test results come from commit c3f9e57, whose design and testbenches are unchanged in later commits
apart from the shared unit testbench script; the unit timing comes from cbd7e92 and the later
commits named in runs/2026-12-20-unit-timing, and the whole-design runs from the commits named in
their records.

| Item | State |
|---|---|
| Specification, interface, review table | written; every design review finding and the six second-review cases are rows |
| Murphi models of the bank protocol | both pass, `make model` 4 min 16 s in all with its planted faults; nine planted faults caught, each a case in tests/cases |
| Model unit tests | 44 pass |
| Unit testbenches (merge, pairs, N-fold, channel, bank) | all cases pass |
| Crossing FIFO proof | control, data, bounded liveness and cover pass (211 to 321 s) |
| Top-level testbench, CI case `short` | passes: every bin, label, record and predicted counter |
| Review findings 1, 2, 3, 6 (link and SDRAM resets), 8, 9 | their top-level cases review1, review2, review3, reset_link, reset_sdram, review8 and review9 pass |
| Board failures, epoch, calibration, N-fold windows | dropout_silent, dropout_noise, unlock, drift, drift_30ppm, power_cycle, absent_at_epoch, calibration, nfold_windows and reset_sdram_in_clear pass |
| Full-length cases (outside CI) | full_rate (128 Mtag/s for 2 ms, 74 M increments a second), full_review2 (128 Mtag/s, 94 M increments a second, walk queue high-water 16) and full_hammer (one bin at 98.5 M increments a second for 8 ms) pass with no loss |
| Lint, synthesis, pack with every pin | pass; 38,818 LUT4, 9,693 CCU2C, 55,824 FF, 181 DP16KD |
| Planted faults | 4 of 4 caught, 1 more row shown equivalent |
| Unit timing out of context | 6 of 11 units meet their targets; see Known issues |
| Whole design place and route | placed at cbd7e92 (91% of logic cells; core clock estimate 56.7 MHz after placement); routing did not converge with router1 or router2 |

## Known issues

1. Five units miss their out-of-context targets (200 MHz core, 167 MHz link): the pair unit
   reaches 101 to 105 MHz, below the 150 MHz core clock itself; the merge 165 to 175 MHz; the
   histogram banks 156 to 158 MHz; the N-fold counter 161 to 171 MHz; the link unit's core side
   156 to 168 MHz. Inferred block RAM reads skip the EBR output register, whose 4.26 ns clock to
   out alone limits such paths to about 195 MHz. For the pair unit three attempts have missed
   150 MHz: the first design (85 to 91 MHz), a pipelining pass of its sweep and arbiters (101 to
   105 MHz), and a third pass over its round robin, walker stop decision, new-tag subtracts and
   history write address, whose variants all ended between 98.5 and 112 MHz while adding up to
   9,000 LUTs, so none was kept. Its best kept figure is 105.3 MHz. What limits it is routing
   (70 to 85% of each critical path): every walker sits at its own block RAM across the device,
   and the shared queues, arbiters and selection table are pulled between them. The next step is
   registering every signal that crosses between a walker and the shared logic at both ends,
   with credit handshakes, and placement regions.
2. The design fills about 90% of the device's logic cells, against the 59% the requirements'
   estimates imply. The pair unit is about 25,000 LUTs against its 9,000 estimate; one area pass
   has been made (26,518 to 24,962).
3. The whole design does not route yet: router1 (runs/2026-12-20-full-router1) and router2
   (runs/2026-12-20-full-router2) did not converge at 91% logic fill, so no routed Fmax, crossing
   delay or bitstream of the whole design exists. After placement nextpnr estimates core_clk
   56.7 MHz (target 150), sdram_clock 82.7 (100), fifo_clk 75.7 (100), the link clocks 109.0 to
   175.4 (125) and ref_clk 102.1 (10).
4. The flow runs nextpnr with `--timing-allow-fail` so that reports are written; the timing check
   script decides. A release must run without it.
5. The crossing routed-delay check (scripts/timing_check.py) has not yet run on a routed design,
   and the reference and epoch clock delays have not been compared across seeds.
6. Only the link and SDRAM domains can be reset alone; the core, reference and bridge domains
   share the power-up reset. The first access after a domain reset is exercised by continuous
   traffic, not by a directed check at that cycle.
7. The histogram clear takes 2.3 ms in simulation.
8. Not done yet: the four-state Icarus run, line coverage of the testbench, the smoke test on the
   synthesized netlist, the top-level quiet-channel case beyond the 33.55 ms history wrap (not
   feasible in simulation; tb/pairs covers the rule), and a directed top-level case of the
   48-tag N-fold close.
9. The model does not predict gap records, carries, board counters or high-water marks; the
   testbench checks them against bounds from the specification. The bank queue high-water marks
   read 28 in every case because the histogram clear fills the queues to the CLEAR limit; the
   increment-only high-water is not reported separately. full_rate reaches 74 M increments a
   second, short of the 100 M that the requirements name for the full-rate case.
10. tb/pairs still passes when histogram 47 is left out of the selection table build.
11. frame_overflows and the SDRAM ring level are not in the register map; STATUS bits 7:4 repeat
    the joined bits 11:8.
12. The histogram bank RTL was begun before the protocol models passed and was aligned with
    their findings afterwards.
13. The SDRAM timing budget and the link input capture rest on assumed figures; nextpnr does not
    analyse IDDRX2F capture at 500 Mb/s.

# Top-level testbench

The testbench drives the real pins of `sheave_top` in Verilator and compares everything that the host can
read against the bit-exact model. Four board models send frames on the link pins with drifting forwarded
clocks and follow the reference and epoch outputs through cables of their own. An SDRAM model sits on the
`sdram_*` pins and a bridge chip model on the `fifo_*` pins, behind which a host thread sends WRITE, READ and
HIST_READ packets and collects STREAM packets. The model predicts the histograms, label counts, stream
records and counters from the tags that the boards actually sent.

## Running

    tb/top/run.sh CASE [BUILDDIR]

`CASE` is the name of one case, several names in one quoted argument, `ci` for every case marked for CI, or
`all`. A name whose cases are numbered variants of it, such as `reset_reference_traffic`, selects every variant.
`make test` runs `short`, `reset_bridge`, `reset_core_label_clear` and `reset_reference_traffic_1`. The build directory defaults to
`build/tb-top`. The script verilates the design with `INIT_CYCLES` 500 (5 us instead of 200 us), caches that build under a hash of the design files and options, builds the model
library and the testbench, runs the self-test of the board, bridge chip and SDRAM models, and then runs each
case in its own process. Each case writes `logs/CASE.log` and ends it with a `RESULT` line that names every
check that missed and every source of errors. The script ends with one line, `tb-top: N passed, M failed`,
followed on the same line by each failed case and its misses, and it exits non-zero if anything failed. A
case passes only when every check ran and matched and no model reported an error. A design that does not
build, a time-out, a crash or an empty case selection is a failure.

Set `SHEAVE_STREAMS=N` to run N cases side by side; each then shows only its verdict line, and a case
that leaves no verdict counts as failed. `make regression` runs `all` in three streams. `SHEAVE_JOBS`
caps the parallel compiles, and `SHEAVE_CASE_TIMEOUT` the wall-clock seconds of one case (14,400 by
default).

The `short` case simulates 4.2 ms. The histogram clear at bring-up takes 2.37 ms of that (56%, about 20 s
of wall time) and the readout of nine histograms 1.68 ms, so the traffic itself is a small part of the run.
A cold run on an idle 15-core machine takes about 63 s: 15 s to build the design, 6 s to compile the
testbench and 36 s for the case. On a loaded machine it has taken up to 2.5 minutes.

You can point the script at a copy of the design with `SHEAVE_RTL_ROOT`, which is how planted faults are
run. `SHEAVE_TB_DUMP=DIR` writes the predicted and received stream records and the model's merged tags of each
segment to `DIR`, and `--later-us N` on the testbench binary moves a case's traffic and events later.

## Synthesized netlist

    tb/top/netlist.sh [BUILDDIR [NETLIST [CASE]]]

`make netlist-smoke` runs the `short` case on the netlist that `make synth` writes. The script converts the
netlist to Verilog with Yosys and passes it to `run.sh` through `SHEAVE_TB_NETLIST`. It is simulated with the
Yosys ECP5 cell models, the models in `sim/ecp5/` and the block RAM model `tb/top/DP16KD.v`, because Yosys
ships DP16KD only as a black box. Verilator rejects the floating-T test in the Yosys TRELLIS_IO model, so the
bidirectional pads are simulated with the BB model. The netlist keeps the design's INIT_CYCLES of 20,000, so
the SDRAM power-up takes 200 us instead of 5 us.

The testbench drives the same pins and makes the same checks as on the RTL. The netlist keeps no internal
names, so the reset monitor is off, which the log states, and a case that writes DOMAIN_RESET fails on it.
The simulation has no delays and checks no timing.

A cold run takes about 25 minutes with 3 jobs and needs 4.8 GB of memory: 6 minutes of synthesis, 10 to
build the netlist and 9 for the case, which runs at about 9 us of simulated time a second. It is therefore
not part of CI. The case is limited to 3,600 s and the whole run to 7,200 s (`SHEAVE_CASE_TIMEOUT`,
`SHEAVE_NETLIST_TIMEOUT`). The script ends with `netlist: PASS` or `netlist: FAIL` and the reason, and it
exits non-zero on a missing netlist, a build error, a time-out or any missed check.

## Flow of a case

The host reads ID and VERSION, waits for STATUS bit 2, writes and reads back the configuration, checks the
register map rules, clears the histograms and labels, and requests the epoch. The boards restore their count
from the epoch marker, and send the tags loaded for the segment only after it, and join, the host clears the counters and sets run and stream enable. Tags are sent
when each board's own count reaches them, and host stalls, CRC errors and board events happen at their times
after the epoch. After the last tag the host clears run, waits for STATUS bit 13, collects the stream, reads
every enabled histogram through HIST_READ, all 256 label counts, every counter, the gap log and STATUS.
A case can have several segments, each starting with a calibration restart and a new epoch. The reference count
starts 2,048 periods before the marker of index 0, so boards that lock in time join once before the first epoch,
and those joins, and deaths at the epoch's count jump, are accepted.

## Checks

| Check | Expected from |
|---|---|
| every bin of every enabled histogram | model, summed over the segments since the last clear |
| all label counts | model |
| tag, drop and time records, in order | model; the time records of G before the epoch and the epoch's T_0 may lead |
| gap records | checked apart by board, kind, cause bits and a time window after the condition starts |
| CHANNEL TAGS, LATE, TABLES, MERGED, PAIR_OVERRUNS, NFOLD_OVERFLOWS, STREAM_DROPS | model |
| CRC_ERRORS | idle frames the boards corrupted after the counter clear |
| FRAMES, IMPLAUSIBLE, SYNC_LOSSES, DEATHS | boards without events only |
| CARRIES | between the wraps less one per bin and the wraps |
| BOARD LATENCY | from 25 ticks below the delay of the board's reference cable to 200 ticks above it |
| WALK_HIGH_WATER, BANK_HIGH_WATER | 0 after the counter clear, at most 16 and 28 after the traffic and the readout (32 for the banks once a bin has wrapped), above 0 where walks or reads have queued, and bank marks 0 after traffic with no clear, readout or wrap |
| RING_LEVEL | 0 once the stream is collected and never more than the ring |
| GAP_LOG | each valid entry matches a stream gap record |
| STATUS and the LED pins | stopped, idle, SDRAM ready, upper counts valid, joined boards |
| SDRAM commands | timing, initialization, refresh and bus contention against the assumed figures in `sdram.hpp` |
| SDRAM read data | captured by the design through the pin timing below, checked by every record and bin |
| bridge bus | handshake, byte enables, contention and packet framing |

Records that the case cannot predict are kept out of the comparison by quiet windows. No tag is generated
around a board event, so every tag that is sent is either accepted or, while its board is dead, rejected.

## SDRAM pin timing

The SDRAM model sees the pins as the device sees them on the board. The design drives `sdram_clk` from an
ODDRX1F with D0 = 0 and D1 = 1, so the clock at the FPGA pin rises half a cycle after the controller's edge.
The model takes its clock edge one FPGA output delay later. Commands, address, mask and write data leave the
FPGA with the same delay, so at that edge the model samples them as they were at the FPGA pins just before
the undelayed edge. Read data reaches the FPGA pins tAC plus the trace delay after the edge before its data
edge and stays until tOH plus the trace delay after the data edge. Between two words of a burst the model
drives random data, and after the last word it releases the bus, which then floats to a fixed pattern.
The figures are the assumed ones of *Correlator specification*, section External timing budget, and the
testbench keeps them in `SdramTiming` in `sdram.hpp`.

With these figures the word of a READ launched at controller edge 0 is valid at the FPGA pins from 35.9 ns
to 43.2 ns. The only controller edge inside that window is the one at 40 ns, CAS latency + 1 cycles after
the launch. A capture at CAS latency + 2 samples the next word of a burst or the floating bus, and so does
one at CAS latency + 3. The self-test probes the window 0.1 ns on either side of both ends.

## Cases

| Case | What it checks |
|---|---|
| `short` | 40 us on four drifting boards, pairs in range, nonlinear codes, three CRC errors, two host stalls |
| `review1` | k = 12, 128 Mtag/s, a pair at +1 us, every bin |
| `review2` | k = 7, channel 0 against channels 1 to 12 in 48 histograms, queue high-water marks |
| `review3` | single-bin hammer at 100 M/s, readouts at each wrap, quiet and under load, clear right after the stop |
| `review8` | equal-time tags sent highest channel first |
| `review9` | pairs at both bin bounds and just outside |
| `reset_link` | DOMAIN_RESET of one link in mid-traffic, the board rejoins, and the core's read of frame FIFO 1 in the first link cycle after the reset |
| `reset_sdram` | DOMAIN_RESET of the SDRAM domain while the host stalls, RING_LEVEL above 0 before it and 0 at 0.5 and 3 us after it, stream restart record, upper counts invalid until a clear, and the write of the restart record in the first SDRAM cycle after the reset |
| `reset_sdram_in_clear` | DOMAIN_RESET of the SDRAM domain while a clear runs, then a clear and every bin, and the accesses in the first SDRAM cycle after the reset |
| `reset_bridge` | the bridge clock stopped for 5 us at a host reconnect in mid-traffic, 3 us into a HIST_READ of 2,048 bins; one run of stream records lost, the first READ after the reconnect answered by its own response, histograms and counters kept, and the bridge's read of the stream crossing in the first bridge cycle after the reset (CI) |
| `reset_core` | DOMAIN_RESET of the core domain in mid-traffic, a READ waiting at the request crossing through the reset, registers at their reset values and HIST_READ status 4 after it, every board rejoining, then the configuration again, a clear and a segment checked in full |
| `reset_reference` | DOMAIN_RESET of the reference domain while running, every board losing lock and rejoining at the marker after the 204.8 us lead-in, and a second segment after an epoch; histograms and counters span both segments |
| `dropout_silent`, `dropout_noise` | an unplugged board, silent or chattering with CRC-valid garbage |
| `unlock`, `drift`, `power_cycle` | a board that reports a loss of lock, drifts without reporting it, or is power-cycled |
| `absent_at_epoch` | a board that joins after the epoch |
| `nfold_windows` | groups that need every member's window |
| `calibration` | a table swap after 2^16 + 1,024 tags, saturated entries, same-board pairs on a nonlinear table |
| `late` | board 2 about 760 ticks behind G on a 3 us reference cable with L = 500, so every one of its tags is late, then a segment with L = 1000 in which none is |
| `nfold_48` | bursts in which the 48th merged tag after an opener closes the group, a filler included, and the 47th still joins (CI) |
| `quiet_channel` | channel 2 quiet for 16.6 us, past the 2^24 LSB history wrap, while channels 6 and 10 run on, then every channel quiet until 2^25 LSB after its last tag |
| `key_then_run` | a KEY write and the run bit sent at once, parting the identical keys 46 and 47; every case also finds a KEY write refused while running |
| `full_rate` | `review1` for 2 ms with channels 0 and 9 at 3.7 Mtag/s, 128 Mtag/s and 113 M increments a second, outside CI |
| `full_review2` | `review2` for 2 ms, outside CI |
| `full_hammer` | `review3` for three wraps with a burst every 0.9 us, 109 M increments a second into one bin, outside CI |
| `full_rate_long` | the `full_rate` traffic for 8 ms with no board declared dead, outside CI |
| `full_hammer_loaded` | `full_hammer` with the other channels filled to 32 Mtag/s a board, no board declared dead, outside CI |
| `full_sifting_load` | the load of `sifting_load` in tb/pairs for 2 ms: k = 11, a burst of four tags on channel 0 every 4.4 us and 96 Mtag/s on channels 4 to 15 for one half-span after each, 86.9 M increments a second, outside CI |
| `drift_30ppm` | board 0 drifts 30 ppm for 12 ms without reporting it, outside CI |
| `floor_builds` | channels 0 and 1 of board 0 at 15.6 Mtag/s each end their first calibration window 0.5 us apart, so a frame waits about 3 us behind two table builds, with BOARD LATENCY 405 ticks and L = 500, then the same with L = 890; no tag may be late |
| `floor_margin` | board 0 with BOARD LATENCY 405 ticks sends 768 tags 52 ns apart, none behind another, with L = 437 and then 470; no tag may be late (fails: L = 437 lies only 32 ticks above BOARD LATENCY, inside the 55-tick margin, see below) |
| `reset_sdram_core` | before the first segment, an SDRAM-domain reset and a core-domain reset as soon as it is answered, then the same pair 20 us apart; only the second pair's restart record may reach the host |
| `reset_core_unplugged` | `reset_core` with board 2 unplugged, its link clock stopped, from 5 us before the core reset to 15 us after it |
| `reset_core_epoch` | before the first segment, one WRITE from CONTROL of the epoch request, a word to STATUS (status 3) and DOMAIN_RESET bit 6; STATUS bit 1 clear for 30 us after the reset whether or not the epoch takes place, then a new request, every board joining and a segment checked in full |
| `reset_core_eager` | `reset_core` with two READs posted right behind the DOMAIN_RESET write, then a second core reset whose packet has a word to 0x0005 behind bit 6, and a third segment checked in full; every request must be answered by the restarted core (fails on b11fd78, see below) |
| `reset_core_label_clear` | after a segment, one WRITE of the label clear to CONTROL, a word to STATUS (status 3) and DOMAIN_RESET bit 6, with a READ of STATUS right behind it; STATUS bit 12 clear in that READ, the labels that the clear reached zeroed in label order and every label above 64 kept, then a clear that zeroes every label and a second segment checked in full (CI) |
| `floor_margin_rule` | the traffic of `floor_margin` with L exactly 55 ticks above BOARD LATENCY of board 0; no tag may be late |
| `time_record_bound` | no board plugged and an epoch 20 us after the SDRAM is ready; every time record that reaches the SDRAM pins must lie at or below the floor G - L of that moment, and each one due must be written (fails on b819f15, see below) |
| `bin_shift_above` | BIN_SHIFT written as 16, 17, 100 and 0x100 must read 12 each time, and the `short` traffic is binned with k = 12 (fails on b819f15) |
| `window_at_run` | four segments in which WINDOW[0] goes from 0 to 65535 in the packet right before the run, set while channels 0 and 4 send 14 Mtag/s each; every tag record and label count follows the new window (fails on b819f15) |
| `reset_reference_epoch` | DOMAIN_RESET of the reference domain and an epoch request right after its response; one whole marker of index 0 must leave the pins and every board must join again within 20 us of it (fails on b819f15) |
| `power_up_epoch` | an epoch requested as the reference domain leaves its power-up reset, answered before the 16 quiet periods end; the same checks as `reset_reference_epoch` (fails on b819f15) |
| `clock_stop_rejoin` | each board in turn stops its forwarded clock and lanes, for 4 and 6.5 us and for 9 and 11 us at four phases; one death and one join in the gap log, and every tag that the board sent accepted (fails on b819f15, see below) |
| `floor_delay` | board 2 with L 55 ticks above its BOARD LATENCY of 305 ticks, channels 8 and 9 at DELAY -2^19 and 10 and 11 at 2^19 - 1, one tag every 82.5 ns; no tag may be late (fails on b819f15, see below) |
| `cal_restart_run` | board 2 with L 55 ticks above its BOARD LATENCY of 305 ticks, a calibration restart in the packet right before the run, then one channel of board 2 every 330 ns and 3 Mtag/s on each channel of the other boards from the run's response on, for channels 8 to 11 in turn; no tag may be late (fails on 35ff0c7, see below) |
| `delay_lowered_run` | every DELAY at 2^19 - 1 and no tag for 5 us, then DELAY[c] = -2^19 in the packet right before the run, a tag of channel c every 125 ns and 3 Mtag/s on every other channel from the run's response on, for one channel of each board in turn; no tag may be late and every tag of c carries the new delay (fails on 35ff0c7, see below) |
| `epoch_repeat` | boards at latencies of about 15 to 190 ticks, and in each of five segments an epoch, STATUS bit 1, 1 to 6.2 us more and a second epoch 4.2 to 9.4 us after the first; every board joined again with its latency within 6 ticks, no death, and before the bring-up an epoch right after the first marker of index 0 with the same checks (fails on 6792e94, see below) |
| `reset_reference_traffic_1` to `_8` | DOMAIN_RESET of the reference domain 4 to 8 us into traffic of 1 to 3 Mtag/s a channel, at G 127,850 to 196,975 ticks, then 8 us of tags at 0.2 to 0.6 Mtag/s a channel once every board has rejoined, with the run still set; every tag after the rejoin merged, streamed and counted, and STATUS bit 13 set by the second read after the stop (each variant fails on cbcc95f, `_1` in CI, see below) |
| tb/cdc `read_stopped_256` | a crossing FIFO alone, depth 256, both clocks 100 MHz, the reader taking every second word, its read clock stopped and its read reset asserted in mid-traffic; the write side not ready and taking nothing, then the handshake and every later word read in order (fails on b819f15, CI) |
| tb/cdc `write_stopped_256` | the same FIFO holding words when its write clock stops and its write reset asserts; the read side shows no data, then the handshake and every later word read in order (fails on b819f15, CI) |
| tb/cdc `read_stopped_16` | `read_stopped_256` at depth 16 with a 150 MHz writer offering a word every second cycle and a 100 MHz reader taking every word (fails on b819f15, CI) |
| tb/cdc `write_stopped_16` | `write_stopped_256` with the FIFO of `read_stopped_16` (fails on b819f15, CI) |
| tb/cdc `read_stopped_frame` | `read_stopped_256` in the form of a frame FIFO: registered valid, depth 16, 125 MHz to 150 MHz, each side active every second cycle (fails on b819f15, CI) |
| tb/cdc `write_stopped_frame` | `write_stopped_256` with the FIFO of `read_stopped_frame`, as on an unplugged link (fails on b819f15, CI) |
| tb/board `late_return_80000000`, `late_return_c0000000`, `late_return_fffff000`, `late_return_7fff0000` | the board unit alone: a joined board unplugged, an epoch while it is absent, G at its own pace past 2^17 and then moved to the G in the case name, and the board back; it must join within 13.2 us of its first frame (the first three fail on de4abd9, CI, see Board unit alone) |
| tb/board `present_epoch` | the board unit alone: a joined board sending through an epoch on its old count, which lies within PLAUSIBLE of the new G; no join before 16 frames that arrived past the settle point, and a join within 11.2 us of the epoch (CI) |
| tb/board `lead_in` | the board unit alone: an epoch with G at -51,200 ticks, as after a reference reset, and frames on the old count; no join in the lead-in, and a join within 11.2 us of G passing 0 (CI) |
| tb/filter `long_stall` | the tag filter alone, tags of one channel past T_0 to T_3, then `record_ready` low while G and the bound advance 3 x 10^9 ticks with tags still arriving, then reading again; every time record that the bound passed written once in order of k ahead of the drop record after the stall, which counts the tags of the stall, and every tag record behind exactly the time records at or below it (fails on de4abd9, CI) |
| tb/filter `short_stall` | `long_stall` with a stall of 10^9 ticks (CI) |
| tb/filter `tag_first` | a tag at or just past T_k while the bound is held 300 ticks below T_k, four times as records are read and seven times while the stream FIFO is full behind 8 to 16 tags; record k written ahead of the tag and never again once the bound passes T_k (CI) |
| tb/filter `epoch_entering` | an epoch pulse that restarts G at -51,200 ticks, as a reference reset does, while tags near G 150,000 enter the filter back to back, then new tags until the bound passes T_2; T_0 to T_2 each written once due and within 64 cycles of the bound, every new tag behind exactly the time records at or below it, and no old tag after the first record written after the pulse (fails on cbcc95f, CI, see Tag filter unit) |
| tb/filter `epoch_entering_full` | `epoch_entering` with the record queue nearly full at the pulse, `record_ready` high one cycle in four (fails on cbcc95f, CI) |
| tb/filter `epoch_waiting`, `epoch_late` | the pulse with G at 10^8 and 2 x 10^9 ticks, while 16 tags wait in the filter behind the time records owed after a stall; the checks of `epoch_entering` (fail on cbcc95f, CI) |
| tb/nfold `clear_reset` | a 16-cycle reset 23 cycles into a label clear and a 1-cycle reset 58 cycles into the next; `clear_busy` low in the 400 cycles from the first after each reset, the zeroed labels a prefix and every label above the cut kept, then a full clear within 300 cycles that zeroes every label (CI) |
| tb/timebase `epoch_from_ffffffff`, `epoch_from_1ffffffff`, `epoch_from_7ffffffff`, `epoch_from_ffffffff_64mhz` | the reference generator and the time base alone, an epoch that restarts n from a value whose low 32 bits are all ones, so that they step by one; exactly one epoch pulse, in the cycle that first shows G = 0 (fail on cbcc95f, CI, see Time base and reference generator) |
| tb/timebase `lead_in_epoch` | a reference reset, then an epoch that restarts n from 2^36 - 1, the last value of the lead-in; one epoch pulse for each (fails on cbcc95f, CI) |
| tb/timebase `reset_from_fffff7ff`, `reset_from_ffffff7ff`, `reset_from_fffff7ff_64mhz` | a reference reset that cuts n off one below 2^36 - 2,048 in its low 32 bits or in all 36; exactly one epoch pulse (fail on cbcc95f, CI) |
| tb/timebase `epoch_from_123456`, `epoch_from_fffffffe`, `reset_from_123456`, `reset_from_fffffffe` and the `_64mhz` forms | the same restarts from values that do not step by one; exactly one epoch pulse (CI) |
| tb/timebase `count_from_ffffffe0`, `count_from_7ffffffe0`, `count_from_fffffffe0`, `count_from_ffffffe0_64mhz`, `lead_in_wrap`, `core_reset`, `core_reset_64mhz` | n counting across 2^32, 2^35 and 2^36, through the whole lead-in after a reset, and through core resets; G = 25 n for every value and no epoch pulse other than the reset's (CI) |

A reset monitor in the testbench probes the reset synchronizers of all eight domains and both ports of every
crossing FIFO: the four frame FIFOs, the record, upper request, upper response and stream crossings, and the
request and response crossings of the register bus. At every rising edge of either clock of such a FIFO it
fails the case if a write was accepted, or a read taken, on a side whose reset is asserted. After a
DOMAIN_RESET write, or when the testbench stops the bridge clock, it notes the cycle in which the domain's
reset is released and looks at the next edge of the domain's clock. A core-domain reset restarts the four link
receivers as well, so it also counts as a request for each link domain, and a frame FIFO is then followed from
its link's first cycle rather than the core's. There, every FIFO of the domain must refuse a write and show no data, because the handshake
cannot have completed, and at least one FIFO must have a write or a read presented. Each presented access is
then followed. A presented write must stay presented until it is accepted, must be the first write after the
reset, must go to entry 0 in the first cycle that the handshake allows, and must be read exactly once. In every
FIFO that had an access presented, the first two reads must take entries 0 and 1 and the words written there.
No access in that cycle, a reset that never comes or ends, and a presented write that is never read out all
fail the case. The log names each access, for example `first cycle after the SDRAM reset: record crossing write
presented, refused by the handshake for 11 core cycles, then accepted into entry 0`.

The reference domain has no crossing FIFO, so its port is the period count that the core's time base samples.
In the first reference cycle after the reset the monitor requires the count to be the lead-in start
2^36 - 2,048, both pairs to be low, the time base to hold that count already and an epoch pulse to have come
in the core since the request. It then follows the time base to the next count, which must come without a
second epoch pulse. The log names it, for example `first cycle after the reference reset: the time base took
the next count 80000c01 after 19 core cycles`.

In `reset_sdram` and `reset_sdram_in_clear` the restart record is always the write presented in the first SDRAM
cycle, because the tag filter puts it into its output while the record crossing is still in reset. The link side
of a frame FIFO cannot present a write in the first link cycle, because the deframer hunts for frames after a
restart, so in `reset_link` the presented access is the core's read, which must get the first frame of the
restarted link.

In `reset_bridge` the presented accesses are the bridge's reads of the stream and response crossings, and the
first entry of the stream crossing is the record that the SDRAM side held through the handshake. The bridge chip
model stops its clock low, empties both directions, keeps both flags high for eight edges after the clock runs
again, and fails the case if a strobe is low at the first edge back. The core finishes the cut HIST_READ and
discards its words, so the READ sent after the reconnect is answered about 200 us later, and its response must
be its own. Only histograms 0, 12 and 24 are read, which keeps the case at about a minute in CI.

In `reset_core` the host sends a READ as soon as the response of the DOMAIN_RESET write has arrived, so the
bridge's write to the request crossing is presented in the first core cycle and must be read from entry 0. The
first segment's stream is checked without its time records, whose series the reset breaks: the records that
arrive must be the first ones predicted, in order, and the rest are lost. The second segment clears the
counters again and is checked in full.

In `reset_reference` the tags stop 6 us before the reset, more than L plus a frame FIFO crossing, because G
restarts under any tag still inside. The join of each board at the marker after the lead-in carries a G time
counted from that marker. The first segment's stream is checked without its time records, and nothing may be
lost.

The hammer in `review3` pauses for 25 us shortly before and shortly after each wrap, and the bin is read
10 us into each pause, five latency bounds after the last tag. Such a quiet readout must equal the model's
count from every tag sent before the request. One more readout per wrap is taken 0.5 us after the burst that
wraps the bin, while its increments are still arriving. The result of a readout is the count at its READ
slot, which lies between the request and the response. It can be no less than the quiet count before it,
because a count only grows until a clear, and no more than the model's count from the tags sent before the
response. A readout that misses a pending flag reads 262,144 too few and falls below the lower bound.

The rated load is shown by `full_rate` and `full_hammer`. In `full_rate` every board carries 32 Mtag/s and
channels 0 and 9 carry 3.7 Mtag/s each, the pair at +1 us included. Every pair of their tags within the
8.192 us range is counted, so chance pairs give 3.7^2 x 8.192 = 112 M increments a second and the pair adds
1 M. The model counts 225,533 increments in the 2,000 us of traffic (112.8 M a second at 127.7 Mtag/s).
`full_hammer` sends its burst of 100 increments every 0.9 us, which is 111 M increments a second into the
bin while the bursts run and 108.8 M a second on average over the pauses at the wraps (787,800 increments
in 7,242.8 us). Both cases print the tag and increment rates from the run start to the stop and fail when
the increment rate is below 100 M a second. They also print the walk queue and bank queue high-water marks,
which `full_hammer` reads right after its traffic, before the clear of its second segment.

`full_rate_long` runs the `full_rate` traffic for 8 ms and `full_hammer_loaded` adds the other channels at
32 Mtag/s a board to the hammer. Both once declared a healthy board dead with cause bit 5 (watermark), because
an idle frame sent while the board's tags wait carries the oldest waiting tag's count, and both pass since the
behind limit is tested only on an idle frame that follows an idle frame.

The bank counterexamples in `tests/cases/` that can be reached from the pins are covered by `review3`
(readout after a wrap, clear right after a stop with flags pending), `reset_sdram_in_clear` (SDRAM restart
during a clear), `full_hammer` (sweeper carry and wraps across three wraps) and the readout order of every
case. The cycle-exact ones (forwarding distance, queue back-pressure, sweep race) cannot be forced from the
pins and stay with the bank testbench.

The `drift` case uses 5,000 ppm so that the board drifts 64 ticks in about 50 us. The rate check of the
link clock allows 1%, so the drift is reported by the watermark test as at 30 ppm.

`floor_builds` and `floor_margin` expect every tag of a board within its latency to be on time. `floor_builds`
failed until 5540903, with 30 tags of channels 0 and 1 late at L = 500, because the frame held behind the second
table build waited longer than the floor's limit of 512 ticks plus L less the board's latency; since then a table
build holds no tag and the case passes. `floor_margin` still fails. The floor follows G whenever the board unit
holds no frame, a step of G past frames still between the pins and the board unit, and G at a frame's arrival,
formed as the current G less its wait, can be a step high as well. 349 of the 768 tags are late with L = 437,
none with L = 470. The LATENCY register asks for L at least 55 ticks above BOARD LATENCY for a board that sends
each tag within a frame of its detection, which L = 437 breaks by 23 ticks, so the case stays as a listed miss that
shows the loss inside that margin. Each case
checks its premise, BOARD LATENCY of board 0 between 300 and 480 ticks in `floor_builds` and between 396 and 406
in `floor_margin`, and logs the late counts of both segments.

In `reset_sdram_core` the core reset of the first pair comes 0.49 us after the SDRAM reset, while the restart
record waits in the record crossing for the SDRAM initialization (5 us with INIT_CYCLES 500), and clears it. In
the second pair the record has reached the ring 20 us before the core reset. The case counts the restart records
that reach the host before and after the second pair began, and expects none and one.

In `reset_core_unplugged` the core side of frame FIFO 2 leaves reset while its link side has no clock, and the
handshake completes only when board 2 is plugged in again. Every histogram, label count, stream record, counter
and gap record matches, and board 2 rejoins. In the first link 2 cycle after its reset the core side presents
its read and is given no data, which meets the reset monitor's rule that an access be presented in the first
cycle after each reset.

In `reset_core_epoch` the core reset comes about 20 core cycles after the epoch request, before the reference
domain has taken it. The epoch toggle is kept through the reset, so the marker of index 0 can still go out, but the
restarted core has no request pending. The host reads STATUS every microsecond for 30 us after the reset, and bit 1
must be clear in every read. The log states whether the marker went out. At 1915741 it left the pins 0.62 us after
the WRITE was sent, and the boards rejoined 12.6 us after it. The flow then requests the epoch again, and every
board must join and every count of the segment must match.

In `reset_core_eager` the first segment posts the DOMAIN_RESET write and READs of BIN_SHIFT and STATUS at once, and
the READs must be answered by the restarted core, with BIN_SHIFT at its reset value 0 and STATUS stopped with the
upper counts not valid. The second segment sends DOMAIN_RESET bit 6 and a word to the unmapped address 0x0005 in one
WRITE, whose response must carry status 3, and the READs after it must again find the restarted core. The case fails
on the RTL of b11fd78: the bridge passes the first posted READ into the request crossing before the core reset
reaches it, the reset discards it, and the case ends with `2 posted requests not answered within 200 us`. The word
behind bit 6 is answered on that RTL as well, because the core takes it from the crossing in the seven cycles before
the reset, so the second segment cannot tell which core served it. Every check of the case matched on a bridge that
passes no request after a word that sets bit 6 until its side of the request crossing has left its active state
(the bridge of 1334f5f with its header step held as well, run through `SHEAVE_RTL_ROOT`), and the posted READs were
answered 2.5 us after the write. The bridge of 1334f5f alone took the next header during the hold and stopped the
simulation on its own assertion that no request passes while a core reset is pending.

In `reset_core_label_clear` the first segment is that of `short`. Once it has been checked, before the second
segment's epoch, the host reads every label count, which must match the model, and then sends one WRITE of CONTROL
0x08, a word to STATUS and DOMAIN_RESET bit 6, with a READ of STATUS posted right behind it. The clear starts three
core cycles after its CONTROL word is applied and zeroes one label a cycle from label 0, so it cannot reach a label
above the number of core cycles between that word and the reset. Nothing in the specification bounds that time but
the bridge's one word a bridge cycle, so the case allows 64 core cycles and checks the figure through the probes
of the reset monitor. Every label must then read its count from before the clear or 0, the labels that read 0 must
form a prefix, the first label after it may hold any count, because it can have been written at the reset, and
every label above 64 must keep its count. The READ must find STATUS bit 12 clear and the upper counts not valid,
and the case fails unless the core takes it within 250 core cycles of the reset's end, since after a whole clear's
length bit 12 would be clear even if the reset had not stopped the clear. The host then writes the configuration
again, restarts the calibration, clears the histograms and labels, requires every label to read 0, waits for every
board to rejoin, and runs the second segment, which is checked in full.

In the run that added the case the reset asserted 24 core cycles after the core took the CONTROL word, and 12
counted labels read 0 with label 14 the first that kept its count. 45 labels above 64 held counts, 128 and 192
among them. The core took the READ of STATUS 128 core cycles after the reset ended, because the register unit loads
the reset values of its shadow registers for 128 cycles before it takes a request, and STATUS read 0x00002004. A
fault that keeps bit 12 set for less than that after a core reset therefore passes this case, and only tb/nfold
`clear_reset`, which watches `clear_busy` in every cycle, would find it. The label check allows the clear to run
to label 64, about 50 labels beyond where it stopped. The case simulates 7.5 ms and takes 85 to 101 s of wall
time. It runs in CI beside `short` and `reset_bridge`, and so does tb/nfold `clear_reset`.

`floor_margin_rule` reads BOARD LATENCY of board 0 once it has joined after the epoch and, while stopped, sets L
55 ticks above it. As its premise it checks that the latency is unchanged at the end, between 396 and 416 ticks, so
that L is exactly 55 ticks above the latency in force during the traffic. The latency moves by a tick or two with
the board's clock phase from one join to the next, so it is taken from the join that the traffic runs on.

`time_record_bound` checks the Records rule of *Correlator specification* exactly, where the general stream check
lets the time records of the count before the epoch and the epoch's T_0 lead. No board is plugged, so every channel
has the floor as its bound and the stream bound is at most G - L. The SDRAM model reports every word written into the
ring, and the case takes the time of each time record from the write of its high word. G counts 25 ticks a reference
period from the start edge of the last marker of index 0 at the pins, counted with one period more for the output
registers and the reference taken 1 ppm faster than the oscillator offset of the bench. A time record T_k written
before any such edge, or while that G less L lies below T_k, was decided before the bound reached it. Each T_k that
the floor passed more than 10 us before the end must have been written, once and in order. The tighter rule applies
to this case alone, because with a board joined the bound follows its watermark and channel delays, which the flow
does not follow. On b819f15 the case finds T_0 written at 6.5 us, before any marker, and again 0.13 us after the
epoch's marker, while the floor was at most -450 ticks.

`window_at_run` sets run while the boards send, because the N-fold copy of the windows may lag a write by 140 core
cycles and a tag sent a microsecond after the run, as in the other cases, reaches the N-fold unit after that. Tags
that reach a board unit before the run are discarded and not counted, so the model takes, for each channel, the last
CHANNEL TAGS tags sent in the segment. Every tag sent more than 1 us before the run was posted must be among the
discarded ones, and every tag sent after its response among the counted ones. Each of the four segments meets the
rebuild of the copy at another phase. On b819f15 the first tag records of segments 0 to 2 carry label 1 or 2 where
the model, with a window of 65535, predicts 3.

`reset_reference_epoch` and `power_up_epoch` watch the pins for 2,084 reference periods and 20 us after the reset,
long enough for the marker that ends the lead-in. Exactly one marker of index 0 must be decoded, with its start
symbol, idle period and 16 index bits, and every board must have joined within 20 us after its end. The boards of
both cases lock after 1 us of regular reference, so that they can take a marker sent right after the quiet periods. In
`power_up_epoch` the host times its request by the reset synchronizer of the reference domain, and the case fails
unless the request was answered 0.3 us before the first rise of `ref_out`, so that it reached the domain in its
quiet periods. On b819f15 both cases see no marker of index 0 and no join in the whole watch, and in
`reset_reference_epoch` the reset monitor also finds the count restarted at 0 right after the reset.
Each of these cases was also run on a copy of that RTL with the fault removed, where it passes:

| Case | Change in the copy | Result |
|---|---|---|
| `time_record_bound` | the tag filter takes a bound only if it lies at most 2^17 ticks behind G or 255 ahead, never in the epoch cycle | T_0 written 2.37 us after the marker, with the floor at most 100 ticks |
| `bin_shift_above` | the register unit saturates the whole written word | every bin matches |
| `window_at_run` | the N-fold unit refuses tags for 200 cycles after any change of a window or of NFOLD_ENABLE | every record and label count matches |
| `reset_reference_epoch` | the reference generator takes a request only once the quiet periods have ended | marker 2.40 us after the reset write, boards joined 3.05 us after it |
| `power_up_epoch` | the same | marker 1.90 us after the reset release, boards joined 11.83 us after it |
`clock_stop_rejoin` stops the forwarded clock and lanes of one board in each of ten segments, for 4 and 6.5 us
from 25 us after the epoch, and for 9 and 11 us from 25, 25.8, 26.6 and 27.4 us, a quarter of a clock-rate window
apart. The board keeps its lock and count, so its frames carry the right time when the clock returns. The board
must die once and join once, because a window that started before a join is not judged. The board sends tags up
to 3 us before the stop and again from a rejoin bound on, which is the later of 14.7 us after the stop and 6.9 us
after the return. A join needs a judged window with a good count. The death comes within 1.2 us of the stop, its
link restart of 0.22 us can hold two windows, neither they nor the two after them are judged, and the first
window that lies wholly after the return ends within 6.4 us of it. Each segment checks that CHANNEL TAGS of the
board rose by every tag that it sent, and that the gap log holds one death with cause bits 0, 1 or 4 and then one
join since the stop. The flow fails any other gap record of the board as well. On b819f15 three stops fail, 9 us
from 25 and 25.8 us and 11 us from 26.6 us. The board joins 0.9 us after its clock returns, dies again with cause
0x10 0.3 to 1.7 us later, when the window that held the silence ends, and joins again 12.9 us after that, so 81
to 103 of its tags are lost. The other stops pass there, because the silence ends within the windows that follow
the link restart or the window that held it ends before the join. With the window in progress at a join left
unjudged and the floor set by the board's time before the delay, in a copy of the RTL of b819f15 run through
`SHEAVE_RTL_ROOT`, every check of `clock_stop_rejoin`, `floor_delay` and `floor_margin_rule` matched, and the
latest join came 6.3 us after the return.

`floor_delay` reads BOARD LATENCY of board 2 (a 1,200 ns reference cable, 305 ticks) from its join before the
epoch and sets L 55 ticks above it. Board 2 sends a tag every 82.5 ns, each channel every 330 ns, so no tag waits
behind another, and it sends each tag as its count reaches it, so its tag frames lag G as its idle frames do. Both
delays share one segment, because L can only be set while stopped and the latency of a join after a second epoch
can differ by a few ticks. The premise is a latency between 209 and 409 ticks, the other boards at least 200
ticks below it, L 55 to 58 ticks above the latency after the epoch, at most one tag of board 2 due at a time and
no late tag in the model, which drops a tag as late only below an earlier tag of its channel. The case counts
the sent, accepted and late tags of each channel of board 2. On b819f15 all 61 tags of channels 8 and 9 are
late and none of channels 10 and 11, because the floor is compared with the delayed time, and a tag 2^19 LSB
(128 ticks) below its board's time falls below it.

`cal_restart_run` reads BOARD LATENCY after each epoch and sets L 55 ticks above that of board 2 (a 1,200 ns
reference cable, 305 to 307 ticks), with the other boards at 8 to 14 ticks. It writes CONTROL 0x20 while
stopped, then posts CONTROL 0x30 (calibration restart and stream enable) 20 us after the epoch and CONTROL 0x21
in the next packet without waiting. The run's response arrives 0.50 us after the first post. Board 2 sends each
tag as its count reaches it, as in `floor_delay`, and its first tag leaves 0.05, 0.13, 0.23 and 0.31 us after
the response in the four segments, a quarter of the 330 ns spacing later each time. The channels hold their tags
while the calibration clear runs, and a frame held longer than the floor's 512-tick limit plus the 55-tick
margin has tags below the floor. Every tag carries basis 0, so one key per segment takes every pair of board 2's
channel with its partner. Each segment checks that every tag left its board after the run's response and the
first tag of board 2 within 0.45 us of it, and that CHANNEL LATE of no channel rose between the run and the end
of the traffic. On 35ff0c7, whose hold lasts the whole 512-cycle clear (853 ticks), 6, 5, 4 and 4 tags of
channels 8 to 11 are late. In the last two segments they are the first four, sent 0.23 to 1.21 and 0.31 to 1.30
us after the response. Moving the traffic 0.04 or 0.12 us later with `--later-us` gives 3 to 5 late tags in
every segment there, and none at 1912edc, where the hold lasts 256 core cycles (427 ticks). Both cases simulate
about 3.8 ms, of which the bring-up clear and the readout take 3.4 ms, and each takes 38 to 50 s of wall time.
They are left out of CI with the other cases of the latency margin.

`delay_lowered_run` keeps L = 500 with every board at 8 to 18 ticks. Each segment writes CONTROL 0x20 after the
joins and sends no tag for 5 us, so the merge point moves on with every channel at DELAY 2^19 - 1. It then posts
DELAY[c] = -2^19 (0x80000) 20 us after the epoch and the run in the next packet without waiting. Channel c sends
a tag every 125 ns (8 Mtag/s) from 0.07 to 0.11 us after the response on, for 2 us, beside 3 Mtag/s on every
other channel. The channels c are 1, 6, 11 and 12, and each segment restores the delay of the previous one before
its epoch. The model applies the new delay to every tag of c, so the stream records, the histograms of the keys
on c and the counters check that the delay took effect from the first tag. On 35ff0c7 the first four tags of c
are late in every segment, sent 0.07 to 0.47 us after the response, because the merge point and the bound of the
empty channel still stood at the old delay, 2^20 LSB (256 ticks) above the new one. With the traffic 0.12 us
later 3 tags a segment are late there.

`epoch_repeat` puts the boards on reference cables of 40, 280, 500 and 740 ns, which give latencies of about 15,
75, 130 and 190 ticks. In each of five segments the host reads the board registers, writes CONTROL 0x22, reads
STATUS until bit 1 is set, about 2.2 us after the epoch's start edge, and waits a further 1, 2.3, 3.6, 4.9 or
6.2 us before the flow requests its own epoch. The two start edges then lie 4.2, 5.5, 6.8, 8.1 and 9.4 us apart
at the pins, and the case fails outside 4.0 to 9.8 us. Until a board has decoded the second marker, 1.8 us after
its start plus the cable, its frames carry the count of the first epoch, which lies within PLAUSIBLE of the new
G. 60 us after the second epoch every board must have joined, with DEATHS unchanged and a LATENCY within 6 ticks
of the value before the first epoch and at most 25 ticks above its cable's delay. Joins 20 us apart gave
latencies up to 4 ticks apart. The gap records since the first epoch must hold no death and one or two joins of
each board, and the newest GAP_LOG entries must repeat them. The case takes the new events from the stream,
because equal events recur at equal G times after each epoch, and it checks the deaths itself, because the flow
accepts one around each epoch. The traffic after the second epoch is checked in full. Before the bring-up the
host waits for the marker that ends the lead-in after power-up and requests an epoch once the marker has been
decoded at the pins. The epoch starts 6 periods after the marker's last index bit, and 30 us later every board
must have joined, with a LATENCY at most 25 ticks above its cable's delay and no death.

On 6792e94 every board joins 0.3 to 0.4 us after the second epoch on the old count, with its latency less the
time between the epochs (-1,034 to -859 ticks 4.2 us apart, -2,334 to -2,160 ticks 9.4 us apart). It dies with
cause 01 at the count's step back, 2.0 to 2.7 us after the epoch, and stays dead. Each of the five gaps fails as
the first segment of a copy of the case, and with the epochs 11.2 us apart every board joins with its latency.
After power-up the latencies are -584, -524, -470 and -410 ticks and every board is dead. The case simulates
4.6 ms in about 50 s of wall time and is left out of CI.

`reset_reference_traffic_1` to `_8` reset the reference domain while every channel sends, at G 127,850 ticks
and then in steps of 9,875 ticks up to 196,975, 4 to 8 us after the traffic started. The boards stop sending at
the response of the write, lose lock, and rejoin at the marker of index 0 that ends the lead-in, about 215 us
after the reset. Once STATUS shows every board joined, the case calls `Flow::predict_from_now`, which reads every
label count and counter and predicts the rest of the segment from the tags sent after that point alone, counted
from that marker, on top of those counts. The host then sends 8 us of tags at 0.2 to 0.6 Mtag/s a channel, with
pairs on the N-fold slots, from 2 us after the rebase, and clears the run bit 6 us after the last of them. The
stream records from the rebase on, the label counts, the counters and the histograms are checked in full against
that prediction. Drops that no drop record has reported by the rebase, which are STREAM_DROPS read there less the
drop records that arrived before it, must be reported in front of the first tag record after it. The tags before
the reset carry basis 0 and those after the rejoin basis 1, and both keys pair basis 1 with basis 1, so the
histograms hold the traffic after the rejoin alone. The case leaves open what becomes of the tags inside at the
reset, so a tag record that arrives before the rebase must only be a tag sent before it, by channel, basis and
time, and arrive once. Its label, its place and the number of such records are not checked. The tags after the rejoin start 60 to 80 us after the marker, long before
G passes the times of the tags sent before the reset, which takes at least 500 us.

After the stop the host reads STATUS every 5 us. The pipeline drains within about L (2 us at its reset value)
after the run bit clears, so bit 13 must be set by the second read, 10 us after the stop. The flow reads up to
20 times and then goes on, so that the stream and the counters still show what was held. Each variant also
checks that tags were sent in the microsecond before the reset and were still due after it, and that every tag
loaded after the rejoin was sent before the stop.

On cbcc95f every variant fails. Bit 13 is still clear in the read 100 us after the stop, and 1 to 16 channels
count the tags after the rejoin as late (3 to 66 tags), so those tags are neither streamed nor paired and MERGED
falls 2 to 61 short. Between 1 and 11 of the tags counted before the reset had not been merged at the rebase.
With the traffic 20 us later, so that no tag is inside at the reset, the premise fails, but on cbcc95f every tag
after the rejoin is then streamed and counted and bit 13 is set by the first read.

A variant simulates 3.8 to 4.1 ms where it passes and 4.2 to 4.5 ms on cbcc95f, where it waits out the 20 reads
of STATUS and the stream, in 44 to 70 s of wall time depending on the load of the machine. All eight take 2 min
20 s to 2 min 50 s with `SHEAVE_STREAMS=3` where they pass, and 2 min 46 s to 3 min 21 s on cbcc95f. The first
variant runs in CI, and all eight in the regression.

The label and stream checks after the rebase take the correlator to hold no tag from before the reset by then. A
design that kept such a tag inside until the tags after the rejoin arrived, and paired it with them, would fail
them. Only two histograms are read, to keep the readout short, and they hold 0 to 16 counts.
How many tags were inside at the reset is not controlled, and each variant logs how many had been counted and
merged at the rebase.

In `late` the model cannot see when a tag reaches the merge, so the case names the board whose latency
exceeds L, and every tag of that board that its channels accept is predicted in CHANNEL LATE instead of the
merged stream. The case also checks its premise: the board's LATENCY lies between the two values of L, and
the model expects late tags. `nfold_48` checks that the model gives the labels planned from the 48-tag rule.
`quiet_channel` counts from the coarse counts the walks of channels 6 and 10 that would reach a stale entry of
channel 2, through the 24-bit wrap after channel 2 starts again or at its stale newest entry, where 25 bits of
the delay alias, and it needs at least three of each (21 and 20 at 3dbf54b). So no case can pass without
testing its rule.

In `reset_sdram` the host stalls from 13 us, so that the bridge chip (256 words in this case), the bridge,
the stream crossing and the read buffer fill and records wait in the ring. At 100 us it sends a READ of
RING_LEVEL, the DOMAIN_RESET write and two more READs 0.5 and 3 us later without waiting, because the
responses wait behind the stream until the stall ends. The first READ must find the ring in use (1,437 words
at 3dbf54b) and the later two must read 0.

## Core assertions

The testbench asserts two assumptions of the core that no logic in the RTL enforces, at every rising edge of
the core clock, by probes that `tb/top/probes.vlt` makes public:

* A channel FIFO holds tags without a pop for less than 2^33 LSB (8.39 ms), because the channel unit rebuilds
  time bits 43:35 of its head from the inside bound. The log names the longest such wait of the run.
* The merge raises at most one late pulse a cycle, because the LATE counters take one a cycle.

A broken assumption is an error from the source `assertion` and fails the case, and a missing probe fails it
too. `--head-wait-us N` on the testbench binary lowers the allowed wait. Neither assertion runs on the netlist.

## Tag filter unit

    tb/filter/run.sh [BUILDDIR] [CASE...]

tb/filter drives the ports of `tag_filter` directly in Verilator: `g_coarse`, the stream bound and its valid
flag, tags of channel 5 with random labels, and `record_ready`. RAW_MASK holds channel 5 and LABEL_ENABLE is
clear, so every tag is a candidate and every tag record carries label 0. G starts where it stands before the
first epoch, 51,200 ticks below the 2^32 wrap, and steps by 25 ticks every 15 cycles, as it does at the
150 MHz core clock. The bound trails G by 300 ticks, never passes a tag still to be offered and never moves
back. In the first 40 cycles after reset it is flagged invalid and lies 2^16 ticks ahead of G, past T_0. A tag
comes on one G step in four on average, so the token bucket never runs dry. The cases take about 30 s and the
build about 6 s. `SHEAVE_RTL_ROOT` selects another copy of the design.

While `record_ready` is low, G steps every cycle to keep the run short. The filter counts the wraps of G only
on 25-tick steps, and no stall passes the wrap, so this changes nothing that the cases check. After the release
G steps at its real rate again, because the first tag then waits behind every record owed and the bound
waits at that tag. With a step each cycle the bound would fall more than 2^17 ticks behind G and be ignored.

Every case checks the whole record stream against the rules of *Correlator specification*, sections Records
and Tag filter, and *Correlator interface*, section Stream records:

* The n-th time record carries T = n x 409,600 modulo 2^32, so each k appears once and in order, and their
  number equals the number of T_k at or below the final bound, which ends at least 20,000 ticks past the last.
* Each tag record follows exactly the time records at or below its coarse count.
* Each tag record is a tag that the filter took, in order, with its channel, basis, label 0 and time. The tags
  skipped since the previous tag record equal the count of a drop record right in front of it, with no time
  record between the two, and the drop pulses equal the tags not written.
* Only tag, drop and time records appear, with every unnamed bit zero, and by the end every tag is taken, and
  written or counted.
* The premises hold: no tag is queued below the bound, and the bound stays within 2^17 ticks of G.

The stall cases also expect no drop record before the stall and at most 17 tags of the stall written, the 16
entries of the record queue and the record on the port. The first drop record after the release must count
every other tag of the stall and follow every time record that the bound had passed at the release.

| Case | RTL of 9a58611 | RTL of de4abd9 |
|---|---|---|
| `long_stall` | passes: 7,330 time records, T_4 to T_7327 ahead of the drop record of 1,875,930 tags after the release | fails: 6 time records of 7,330, and every tag after the release follows 6 where 7,328 are due |
| `short_stall` | passes: 2,447 time records, T_4 to T_2444 ahead of the drop record of 624,784 tags | passes, the same |
| `tag_first` | passes: 12 time records, each T_k of the eleven approaches once | passes, the same |

After the release of `long_stall` a tag waits up to 13,253 cycles for `tag_ready` (4,012 in `short_stall`),
because the filter writes the 7,324 records owed at one every two cycles ahead of the next tag. No limit is
specified for that wait, so the testbench only prints it.

### Epoch pulse with tags inside

The four epoch cases give the epoch pulse while tags are inside the filter, with G and the bound restarting
far below them, as at a reference-domain reset. G restarts at -51,200 ticks in the cycle of the pulse and
then steps at its real rate. For 40 cycles the bound is flagged invalid and still shows its value from before
the pulse, and then it trails the new G by 300 ticks. The tags from before the pulse come on channel 12 and
the new tags on channel 5, and RAW_MASK holds both, so that every record can be told apart by its channel.
Tags from before the pulse are offered up to the cycle after it, and the testbench withdraws those still
queued then, as the units in front of the filter drop them. New tags are offered from the end of the bound's
warm-up. No tag is sent from T_1 - 2,000 to T_1 + 2,000, so the bound alone makes T_1 due.

| Case | Tags inside at the pulse | G before the pulse |
|---|---|---|
| `epoch_entering` | a burst of 52 tags offered one a cycle, the pulse 24 cycles into it, so the input register and all ten stages hold tags | 150,025 |
| `epoch_entering_full` | the same burst with `record_ready` high one cycle in four from the burst to 24 cycles after the pulse, so the record queue has room for a time record but not for a tag | 150,050 |
| `epoch_waiting` | a stall while the bound passes 40 time records, then 48 tags offered as `record_ready` rises and the pulse 50 cycles later, with 16 tags in the waiting queue | 10^8 |
| `epoch_late` | as `epoch_waiting` | 2 x 10^9 |

Before the stall of `epoch_waiting` and `epoch_late`, G runs ahead in steps of 100 periods a cycle without
tags, and in the stall it steps 10 periods a cycle. Both keep the bound well within 2^17 ticks of G and no
wrap is passed. The records that leave from the pulse on are checked against *Correlator specification*,
sections Records and Epoch:

* Records written before the pulse can still leave after it. Then T_0, T_1 and T_2 follow in order of k, each
  no earlier than the cycle in which the bound or a new tag that the filter took reaches T_k, and at most 64
  cycles after the bound passes it. The specification gives no latency, so 64 cycles is the testbench's
  limit, the filter's stages and a full record queue of 16. Their number equals the number of T_k at or
  below the final bound.
* Every new tag is written, in order, behind exactly the time records at or below it.
* No old tag record follows the first record written after the pulse. The old tags are not required to be
  written or counted.
* Every drop record is followed by its tag record, and the drop records count every drop pulse.
* The premises hold: at least 12 tags taken in the 12 cycles before the pulse in `epoch_entering`, a tag
  dropped for want of room before it in `epoch_entering_full`, and `tag_ready` low for 16 cycles or more at
  the pulse in the other two.

| Case | RTL of cbcc95f | RTL of 7580b0a |
|---|---|---|
| `epoch_entering` | fails: T_0 written 5 cycles after the pulse with the bound at -51,500, 12 old tags behind it, and 526 new tags before T_0 written after it | passes: 3 time records, at most 18 cycles after the bound, 8,864 new tags, 4 old tags written before the first new record |
| `epoch_entering_full` | fails: T_0 written 30 cycles after the pulse, 2 old tags behind it, 516 new tags misplaced | passes: 9,019 new tags, 12 old tags written before the first new record |
| `epoch_waiting` | fails: T_0 to T_244 written from 5 cycles after the pulse, then 24 old tags, and no time record as the bound passes T_0 to T_2, so every new tag follows 245 | passes: 8,967 new tags, no old tag written |
| `epoch_late` | fails: T_0 to T_4882 written from 5 cycles after the pulse, the new tags held 9,798 cycles behind them and the old tags | passes: 9,000 new tags, no old tag written |

The four cases add about 2 s to the run of tb/filter. They pass on the tag filter of e340ce0 as well, which
drops the same tags from a single clear flop.

## Crossing FIFO with a stopped clock

    tb/cdc/run.sh [BUILDDIR]

`make test` runs the six tb/cdc cases side by side in one Verilator simulation of about 16 us, which takes
about 10 s to build and run. Each case has its own FIFO (32-bit words, sequence numbers as data) and clocks.
The read clock starts 0.31 of a period late, so that equal clocks do not share their edges. After the
power-up reset both sides run traffic for 2 us. Then one clock stops after a falling edge, and 200.37 ns later
that side's reset asserts between edges, as the bridge clock watch does after its 0.85 us. The writer
pauses from a read-side stop until the reset, so the FIFO has room when the reset asserts. Before a
write-side stop the reader pauses from 300 ns ahead of it until the reset, so the FIFO holds words.
The reset stays asserted for 5 us, the clock then runs again, and the reset is released after 10 cycles, as a
reset synchronizer does.

A reset reaches the other side about three of its cycles later (*Correlator specification*, section Resets),
so each side may still transfer in its first four edges after the assertion, and at every later edge until
the release the write side must be not ready and the read side must show no data. Words read in those four
edges must follow in order. After the release the write side must become ready within 64 cycles of the slower
clock, which allows four handshake phases and the pointer clear at about three cycles each, with room for
another encoding. The first word read after the release must be the first written after it, every later word
must follow in order, and all of them must be read, at least 50, before the case ends 6 us after the writer
stops. No transfer may happen before the power-up reset has ended. Each case prints its verdict on a `RESULT` line,
and the script ends with `tb-cdc: N passed, M failed`. A build error, a missing result or a time-out fails it.

## Board unit alone

    tb/board/run.sh BUILDDIR [CASE...]

The board testbench drives rtl/link/board_unit.sv alone in Verilator, the way the link unit drives it, and
`make test` runs its six cases. Naming `late_return` runs the four cases of that name. The build takes about
6 s and the six cases, 2.6 ms of simulated time in all, run in under a second.

G steps by 25 ticks every 15 core cycles, and an epoch pulse comes in the cycle that first shows the
restarted G. A board that is present sends an idle frame every 400 ns with lock and count valid set, which
reaches the unit with the G of its arrival, and its link clock count grows by 400 in every 3.2 us window.
The frame carries G less the board's latency of 130 ticks, or the count from before an epoch where a case
says so. An absent board sends nothing, and its link clock count stands still. A death empties the frames
in flight a cycle later and starts the link restart of 32 core cycles, with the link clock stopped for the
first 24 and no frame until it ends. L is 500 ticks and PLAUSIBLE 2,500.

Each case begins with a join after reset. At every join the testbench checks that a gap event of kind 1
and cause 0 comes with it, and that the board sent 16 frames in a row that may count. From an epoch until
G reaches 2^17, a frame may count only if its arrival G and G have both reached the settle point, L + 600
ticks. Every gap event must carry G or the G one step before it. After the join LATENCY must read 130, the
board must stay joined for 10 us with no death and no further gap event, and IMPLAUSIBLE must read 0.

In the `late_return` cases the board is unplugged 100 core cycles into a clock-rate window, so silence kills
it before that window is judged, and it must die within 1.2 us with cause 02 and one gap event of kind 0.
An epoch restarts G at 0 5 us later. G then runs at its own pace to 2^17 + 4,000 ticks, which stands for
the first 0.52 ms of the absence, and jumps to the G of the case name for the rest of it. No gap event and
no join may come until the board returns, which it does 20, 140, 260 and 380 cycles into a window in the
four cases. G must pass 2^17 at its own pace before the jump, because G runs through every value in the
design. A jump from 100,000 ticks straight to 0x80000000 leaves the mended unit settling too (the G limit
row below).

In `present_epoch` the board joins with G starting at -2,200 ticks, and the epoch comes at G = 1,800, as
7.2 us after a marker of index 0. Its frames carry the old count, 1,800 ticks ahead of the new G and within
PLAUSIBLE, until they arrive at G = 730, which is when a board that takes the marker's count at 600 ticks
with a latency of 130 sends them. `lead_in` gives the epoch pulse 2.4 us after reset with G at -51,200, the
2,048 periods of a reference lead-in, the frames again 1,800 ticks ahead until G = 730.

| Bound | Value | Derivation |
|---|---|---|
| join after reset | 13.6 us | the fourth clock-rate window is the first judged after reset (12.8 us), plus two frame intervals |
| join after a return, from the first frame | 13.2 us | a clean window is judged within two windows of the link clock's return (6.4 us), the 16 frames take 6.4 us, and one frame interval more |
| join after an epoch, from the pulse or from G = 0 after a lead-in | 11.2 us | the settle point of 1,100 ticks lies 44 periods (4.4 us) on, and 17 frame intervals (6.8 us) cover the phase of the first frame that counts and the 16 frames |
| death after the unplug | 1.2 us | 150 core cycles of silence and 30 for the unit's stages |

The return bound adds the two waits, though they overlap, so it holds at any phase of the window and has
about 7 us in hand. On the RTL of 9a58611 every case passes, with the figures that the RTL of ecd6873 gave:

| Case | Join |
|---|---|
| every case, after reset | 12.92 us |
| `late_return_80000000`, back 20 cycles into a window | 6.42 us after the first frame |
| the other three `late_return` cases | 6.02 us after the first frame |
| `present_epoch` | 10.57 us after the epoch, at G = 2,625 |
| `lead_in` | 10.51 us after G passed 0, at G = 2,625 |

The board dies 0.86 us after the unplug. On the board unit of de4abd9, which left a board settling until a
frame arrived past the settle point while G was below 2^31, `late_return_80000000` and
`late_return_c0000000` find no join 73.2 us after the first frame, and `late_return_fffff000` a join after
24.82 us, once G has wrapped through 0 and passed the settle point. `late_return_7fff0000`, `present_epoch`
and `lead_in` pass there.

## Time base and reference generator

    tb/timebase/run.sh BUILDDIR [CASE...]

tb/timebase runs rtl/host/refgen.sv on the 10 MHz reference clock and rtl/host/timebase.sv on the core clock in
Verilator, joined as in the top level by tb/timebase/timebase_tb.sv, and `make test` runs its 21 cases. The
build takes about 10 s, and the cases, about 0.6 ms of simulated time in all, run in under a second.
`SHEAVE_RTL_ROOT` selects another copy of the design. The wrapper connects each module by name apart from its
clock and reset, so a crossing signal `period_restart` is joined once both modules have that port.

The core clock runs at 150 MHz, about 15 cycles a reference period, or at 64 MHz in the cases named `_64mhz`.
Its first edge comes 1.234 ns after the reference clock's, so that no two edges meet at 64 MHz. Each case
holds both domains in reset, releases the reference domain and waits out its 16 quiet periods. Then it loads
the 36-bit period count of refgen through tb/timebase/probes.vlt, 24 periods below the value of interest,
and releases the core reset three periods later, so the first value that the core takes lies past the load.
The lead-in cases reach 2^36 - 1 by counting, 2,047 periods (205 us) after the reset.

| Stimulus | How it is given |
|---|---|
| epoch from n = F | `epoch_request` toggles after the reference edge that brings the count to F - 2, because the request passes two synchronizer stages |
| reference reset from n = F | `rst` of refgen is held from the edge after F was sent, for the 16 core cycles of the request and the 3 reference cycles of the release, 5 edges at 150 MHz and 6 at 64 MHz |

The testbench follows n as it is sent, bits 31:0 from `period_gray` and bits 35:32 from the period count.
Every case checks:

* The premises. Each restart is the one that the case intends, by cause and by the value that it cuts off,
  an epoch restarts n at 0 and a reset at 2^36 - 2,048, and n otherwise steps by one modulo 2^36. A request
  that lands one period early or late therefore fails the case. The restart of an epoch is read from
  refgen's `restart`, since one from 2^36 - 1 leaves no mark in n.
* Every G after a core reset is 25 n modulo 2^32 of the values sent, in order and none missed.
* Exactly one epoch pulse at each restart, in the cycle that first shows the restarted G, and no other. None
  comes in a core reset or at the first value after it.

| Case | n before the restart | RTL of cbcc95f |
|---|---|---|
| `epoch_from_123456`, `epoch_from_fffffffe`, `epoch_from_fffffffe_64mhz` | epoch from 0x123456 and 0xFFFFFFFE | passes, one pulse |
| `epoch_from_ffffffff`, `epoch_from_1ffffffff`, `epoch_from_7ffffffff`, `epoch_from_ffffffff_64mhz` | epoch from 0xFFFFFFFF, 0x1FFFFFFFF and 0x7FFFFFFFF | fails, no pulse, G steps from 0xFFFFFFE7 to 0 |
| `lead_in_epoch` | reset from 0x123456, then epoch from 2^36 - 1 | fails, a pulse at the reset and none at the epoch |
| `reset_from_123456`, `reset_from_fffffffe`, `reset_from_fffffffe_64mhz` | reset from 0x123456 and 0xFFFFFFFE | passes, one pulse |
| `reset_from_fffff7ff`, `reset_from_fffff7ff_64mhz`, `reset_from_ffffff7ff` | reset from 0xFFFFF7FF and 2^36 - 2,049 | fails, no pulse, G steps from 0xFFFF37E7 to 0xFFFF3800 |
| `count_from_ffffffe0`, `count_from_7ffffffe0`, `count_from_fffffffe0`, `count_from_ffffffe0_64mhz` | none, 80 periods across 2^32, 2^35 and 2^36 | passes, no pulse |
| `lead_in_wrap` | reset from 0x123456, then the lead-in's own wrap to 0 | passes, a pulse at the reset only |
| `core_reset`, `core_reset_64mhz` | none, core resets in mid-count and after the count was loaded with 0xFFFFFFFE during the reset | passes, no pulse |

An epoch that restarts n from 0, as one can just after the lead-in's wrap, sends the same value twice. The
testbench follows n by its changes, so it has no case for that restart.

## Checks seen to fail

Each of these checks was run once on a bad input, a fault planted in a copy of the RTL of 69fa1ed and run
through `SHEAVE_RTL_ROOT`, or a lowered limit, with the testbench of the commit that added the check. The six
rows of the resets below histogram 47 were planted in the RTL of 42baa70 and run with the testbench of 65fd244,
and the row on tags sent was run with the testbench of 5e5093c changed in a copy. The rows from the same-cycle
rewrite of a history entry on were planted in copies of the RTL of 11ee5d8 and run with the testbench of the
commit that added each row. The rows of `reset_core_epoch`, `reset_core_eager` and `floor_margin_rule` were run
with the testbench of 1915741 on the RTL of b11fd78, apart from the word behind bit 6, which was planted in the
bridge of 1334f5f. The rows of `clock_stop_rejoin` and `floor_delay` were run with the
testbench of the commit that last changed each case, on the RTL of b819f15 or on copies of the case. The tb/cdc
rows are the RTL of b819f15 itself, on which those cases fail. The two rows of the stream bound's valid flag were
planted in copies of the RTL of 821da24. The rows of `cal_restart_run` and `delay_lowered_run` were run with the
testbench that added the cases, on the RTL of 35ff0c7 or, for copies of the cases, on that of 1912edc. The rows of
`epoch_repeat` were run with the testbench that added the case. The rows of `reset_reference_traffic` were run with
the testbench that added the case, on the RTL of cbcc95f, on copies of it or of the RTL of 91ded6c with the fault
planted, or on copies of the case. The rows of a label clear cut by a core reset were run with
the testbench that added them, on a copy of the RTL of dfcf33a with the fault planted or on copies of the cases. The tb/board rows
were run with the testbench that added it, on the board unit of de4abd9, on copies of that of ecd6873 with
the fault planted, or on copies of the testbench. The tb/timebase rows were run with the testbench that added it, on
the RTL of cbcc95f or on copies of it with the fault planted.

| Check | Bad input | Case | Result |
|---|---|---|---|
| head wait assertion | `--head-wait-us 0.5` | `late` | channel 13 held tags 0.507 us without a pop |
| late pulse assertion | the merge also raises the late pulse of the next channel | `late` | 242 cycles with two pulses, CHANNEL LATE 8 to 11 wrong |
| N-fold close at the 48th tag | the follower limit of the N-fold unit raised to 49 | `nfold_48` | 4 label counts and the stream records wrong |
| history validity, wrap of 24 bits | a channel's next entry never starts a new history, and the test against the stream bound clears nothing | `quiet_channel` | 99 bins wrong |
| history validity, newest entry | walks start without the test at each merged tag, and the test against the stream bound clears nothing | `quiet_channel` | 73 bins wrong |
| RING_LEVEL during an SDRAM reset | the reset does not clear the ring level | `reset_sdram` | 1,440 words at 0.5 and 3 us after the reset |
| WALK_HIGH_WATER at most 16 | the mark runs 15 above the occupancy | `short` | 17 after the traffic and after the readout |
| BANK_HIGH_WATER at most 28 without a carry | the mark takes twice the occupancy | `short` | 30 after the readout |
| BANK_HIGH_WATER at most 32 once a bin has wrapped | the mark takes four times the occupancy | `review3` | 84 after the traffic and after the readout |
| RING_LEVEL at most the ring | the copy reads one less than the level | `short` | 8,388,607 words after the stream was collected |
| selection of histogram 47 | histogram 47 left out of the selection table build, in its key decode, its table write or the start of the build | tb/pairs | `keys_all_k3`, `keys_shuffled_k0`, `keys_shuffled_k12` and `keys_clustered_k5` fail each time |
| bridge strobes high at the first edge back | the bridge's pin registers reset synchronously again | `reset_bridge` | WR_N low at the first edge after the clock restart |
| responses of requests from before a bridge reset | the core's discard of stale responses removed | `reset_bridge` | the READ after the reconnect got no response in 3,000 us (run before the case waited for WR_N low) |
| bridge clock watch | the watch never declares the clock lost | `reset_bridge` | bridge reset never asserted, WR_N low at the first edge back, ID read as 0 after the reconnect |
| reference count at the lead-in start | the reference domain restarts `n` at 0 | `reset_reference` | count 000000000 in the first cycle after the reset, boards not joined 400 us later |
| request crossing in the core reset | the core side of the request crossing on the power-up reset only | `reset_core` | request crossing write side ready in the first cycle after the core reset |
| epoch toggle kept through a core reset | the toggle and its register chain reset with the core domain | `reset_core` | G restarted, so the joins after the reset carried 12.5 us instead of 35 to 75 us |
| tags sent in each segment | the boards hold every tag for a marker that never comes | `short` | no tag sent, every other check of the case passed |
| KEY write right before run | the pair unit misses a change of key 46 once the table is built | `key_then_run` | 159 bins of histograms 46 and 47 wrong |
| pair unit input keeps up (at most 128 cycles late) | the pair unit before its rebuild | tb/pairs `sifting_load` | a tag taken 3,645 cycles late |
| 420 entries of one basis in range | the pair unit before its rebuild, and the rebuilt one with two rings of 256 forced on every channel | tb/pairs `one_basis_ring` | 774 and 2,970 of 7,560 increments missing |
| a walk that loses entries counts an overrun | the walkers never raise the overrun pulse | tb/pairs `overrun_edge` | increments missing without an overrun in every hold |
| the sifting load at full length | the pair unit before its rebuild | `full_sifting_load` | frame FIFOs overflow on boards 1 to 3, which die 38 times, 14,915 bins wrong |
| an entry read in the cycle of its rewrite counts as overwritten | the walker flags an entry only above an age of 512 writes (256 in a split ring), not at it | tb/pairs `overrun_edge` | three walks: one increment outside the pairs' bins at hold 0; one walk: 66, 65 and 64 of 600 increments and no overrun at holds 490, 492 and 494 |
| a walk loses only its oldest entries | the walker steps over every entry whose index ends in 40 modulo 64 | tb/pairs `overrun_edge` | entry 49 of the walk counted, entry 48 not, at every hold |
| board latency premise of `floor_builds` | a 400 ns reference cable for board 0 in a copy of the case | `floor_builds` | LATENCY 105 ticks, the premise missed, and no tag late with either L |
| board latency premise of `floor_margin` | a 400 ns reference cable for board 0 in a copy of the case | `floor_margin` | LATENCY 105 ticks, the premise missed, and no tag late with either L |
| restart records of two reset pairs | the record crossing's core side on the power-up reset only, in a copy of the RTL of fc1f191 | `reset_sdram_core` | two restart records after the second pair began, and the reset monitor finds the crossing ready in the first cycle after each core reset |
| pair unit input held only while a walk queue holds more than 9 requests | the walk queue flagged from 8 requests | tb/pairs `sifting_load` | input refused in 1,671 cycles with no queue above 9 three cycles before, the first at cycle 131 with 8 |
| run minimum compare of the board unit up to date | the flag that picks the compare with the frame under decision set by every counted idle frame, not only by one that starts the run or lowers its minimum | `short` | stopped at 208.7 us: run minimum compare out of date on board 3 |
| a rejected or idle frame is never blocked | the board unit's blocked test without its tag, joined and run terms | `late` | stopped at 2,468.4 us, in the calibration restart before the second segment: a rejected or idle frame was blocked on boards 0 and 2 |
| history validity by the test at each merged tag alone | the test against the stream bound clears nothing | tb/pairs | `silence` misses 8 checks, on the keys of channels 5 and 6 after the stream bound went round the 2^44 wrap; `quiet_channel` passes |
| history validity by the test against the stream bound alone | a ring always continues and a walk starts whatever the step from the last tag and the gap to the ring's newest entry | tb/pairs | `bounds_k12`, `random_k12`, `random_k12_stalls`, `silence`, `keys_shuffled_k12` and `keys_same_channel` fail; `quiet_channel` passes |
| SDRAM controller, a CLEAR right behind a CLEAR of its bank | the forwarded run compare takes the tail from before the CLEAR just ahead | tb/sdram `clear_runs` | stopped by the controller's assertion: forwarded run compare disagrees with the run tail |
| the same | the forwarded run compare always finds the run continued | tb/sdram `clear_runs` | stopped by the same assertion; with the assertion also removed, 42 of 2,002 READ answers wrong |
| STATUS bit 1 after a core reset that cuts an epoch request | the register unit reports every epoch pulse, not only a requested one | `reset_core_epoch` | STATUS bit 1 set in 23 of 24 reads in the 30 us after the reset |
| requests posted right behind DOMAIN_RESET bit 6 | the bridge of b11fd78, which passes the next request on at once | `reset_core_eager` | `2 posted requests not answered within 200 us` |
| a word behind bit 6 in its packet | the bridge of 1334f5f never releases its hold after the bit 6 word (its 1,024-cycle limit and its assertions removed), with the same-packet segment run first in a copy of the case | `reset_core_eager` | no response to the WRITE within 3,000 us |
| no tag late with L 55 ticks above BOARD LATENCY | L set 32 ticks above it in a copy of the case | `floor_margin_rule` | CHANNEL LATE 79, 61, 80 and 61 on channels 0 to 3, MERGED 487 of 768 |
| board latency premise of `floor_margin_rule` | a 400 ns reference cable for board 0 in a copy of the case | `floor_margin_rule` | LATENCY 107 ticks, the premise missed, and no tag late |
| time records behind the stream bound | the RTL of b819f15 | `time_record_bound` | T_0 written at 6.535 us before any marker of index 0, and 0.130 us after the epoch's marker with the floor at most -450 ticks |
| BIN_SHIFT above 12 stored as 12 | the RTL of b819f15 | `bin_shift_above` | 16, 17, 100 and 0x100 read 0, 1, 4 and 0, 2,013 of 8,192 bins wrong, WALK_HIGH_WATER 0 after the traffic |
| labels of the tags right after a WINDOW write and the run | the RTL of b819f15 | `window_at_run` | label 1 or 2 instead of 3 on the first tag records of segments 0, 1 and 2, labels 1 to 3 wrong |
| one marker of index 0 after a reference reset and an epoch request | the RTL of b819f15 | `reset_reference_epoch` | no marker of index 0 and no join in 228.4 us, led 0 |
| one marker of index 0 after an epoch request in the quiet periods of power-up | the RTL of b819f15 | `power_up_epoch` | request answered at 1.696 us, `ref_out` started at 2.785 us, no marker of index 0 and no join in 228.4 us |
| CHANNEL TAGS from the run | board 1 died and rejoined after the run in an early form of `window_at_run` | `window_at_run` | 31 tags of channel 4 discarded, at most 30 sent before the run was answered |
| time records due are written | the tag filter never takes a bound, in a copy of the RTL of b819f15 | `time_record_bound` | 0 time records written since the epoch, 2 due |
| time records that the bound passed in a stall beyond 2^31 ticks | the RTL of de4abd9, with the testbench that added tb/filter | tb/filter `long_stall` | `6 time records written, the bound at coarse 3002257500 passed 7330 (T_0 to T_7329)`; the first drop record after the release follows 6 time records where the bound had passed 7,328, and 8,145 tag records follow too few |
| tb/filter count of time records | in a copy of the testbench, as are the rows below: the count compared with the bound one period further on | tb/filter `tag_first` | `12 time records written, the bound at coarse 4715100 passed 13 (T_0 to T_12)` |
| tb/filter sequence of time records, each T_k once | T_3 turned into T_4 before the check | tb/filter `tag_first` | time record 3 carries T_4; T_3 written 0 times and T_4 2 times |
| tb/filter time records ahead of each tag record | the first tag record at or after T_5 moved ahead of T_5 | tb/filter `tag_first` | `tag at coarse 2048003 (0x001f4003) follows 5 time records, expected 6` |
| tb/filter drop record right in front of its tag | a drop record swapped with the time record ahead of it | tb/filter `short_stall` | `time record between a drop record and its tag` |
| tb/filter one drop record for each run of drops | a drop record doubled | tb/filter `short_stall` | `two drop records in a row` |
| tb/filter unnamed bits of a drop record | bit 50 set in a drop record | tb/filter `short_stall` | `drop record 0x2004000000098890` |
| tb/filter tag records of taken tags, in order | a tag record's time raised by 1 LSB | tb/filter `tag_first` | `matches no tag taken`, then 1 tag skipped with no drop record and 6 drop pulses for 7 tags not written |
| tb/filter fields of a tag record | a tag record's basis bit flipped | tb/filter `tag_first` | `tag record 0x05000ffff5c35a57, expected 0x05800ffff5c35a57` |
| tb/filter count of a drop record | a drop record's count raised by 1 | tb/filter `short_stall` | `624784 tags not written since the previous tag record, drop record says 624785` |
| tb/filter record types | a gap record inserted | tb/filter `tag_first` | `record 0x1000000000000000 of type 1` |
| tb/filter tag behind the last drop record | a drop record appended | tb/filter `tag_first` | `the last drop record has no tag record behind it` |
| tb/filter every tag written or counted | the last tag record removed | tb/filter `tag_first` | `1 tags taken after the last tag record, neither written nor counted` |
| tb/filter drop pulses | pulses counted only while `record_ready` is high | tb/filter `short_stall` | `0 drop pulses for 624784 tags not written` |
| tb/filter every tag taken | a tag queued after the run | tb/filter `tag_first` | `1 tags never taken` |
| tb/filter no drop before the stall | `record_ready` low for 2,000 cycles at T_2 | tb/filter `short_stall` | `1 drop records before the stall` |
| tb/filter at most 17 tags of the stall written | the limit lowered to 5 | tb/filter `short_stall` | `13 of the 624797 tags taken in the stall written` |
| tb/filter records owed ahead of the drop record after the stall | one more record asked for | tb/filter `short_stall` | `the first drop record after the release follows 2445 time records, the bound had passed 2445` |
| tb/filter drop record after the stall | the limit lowered to 5 | tb/filter `short_stall` | `drop record after the stall counts 624784 of 624797 tags` |
| tb/filter record k written for a tag | the first tag at T_1 - 1 instead of T_1 | tb/filter `tag_first` | `T_1 + -1: time record not written within 400 cycles with the bound held below T_k` |
| tb/filter record k and its tag ahead of the bound | the bound asked to lie 400 ticks below T_k | tb/filter `tag_first` | `T_1 + 0: time record at 4634, tag record at 4635, bound -300 ticks from T_k`, and T_2 to T_4 |
| tb/filter bound past T_k in the stall | the bound held until the release | tb/filter `tag_first` | `T_5: bound at coarse 2047700 before the release`, and T_6 to T_11 |
| tb/filter premise, tags above the bound | the bound held at T_k + 100 instead of T_k - 300 | tb/filter `tag_first` | `95 tags lay below the bound when they were queued` |
| tb/filter premise, bound within 2^17 ticks of G | the bound 140,000 ticks behind G | tb/filter `tag_first` | `the bound lay up to 141050 ticks below G` |
| tb/filter bound ignored while its flag is clear | the tag filter takes the bound whatever its flag, in a copy of the RTL of 5675602 | tb/filter `tag_first` | `tag at coarse -51200 (0xffff3800) follows 1 time records, expected 0`, and every tag up to T_0 |
| tb/filter epoch: no time record before it is due | the RTL of cbcc95f | tb/filter `epoch_entering` | `1 time records written before the bound or a new tag reached them, the first T_0 at cycle 120749 (5 after the pulse) with the bound at coarse -51500` |
| tb/filter epoch: new tags behind the time records at or below them | the RTL of cbcc95f | tb/filter `epoch_entering` | `526 new tag records after the wrong number of time records, the first tag at coarse -51354 after 1 time records` |
| tb/filter epoch: no old tag after the first record written after the pulse | the RTL of cbcc95f | tb/filter `epoch_entering` | `12 old tag records after the first record written after the pulse` |
| tb/filter epoch: count of time records | the RTL of cbcc95f | tb/filter `epoch_waiting` | `245 time records written after the pulse, the bound at coarse 853900 passed 3` |
| tb/filter epoch: T_k within 64 cycles of the bound | in a copy of the RTL of 7580b0a, as are the rows below: the bound taken as past T_k only 2,000 ticks beyond it | tb/filter `epoch_entering` | `2 time records written more than 64 cycles after the bound passed them, the first T_1 at cycle 398498, 1094 cycles after the bound passed it` |
| tb/filter epoch: time records in order of k | T_2 skipped | tb/filter `epoch_entering` | `1 time records out of the order of k after the pulse, the first 0x300000012c000000 at cycle 643182 where T_2 was next` |
| tb/filter epoch: new tags in order, none skipped | every tag whose time bits 15:8 are 0x5a dropped at the input | tb/filter `epoch_entering` | `22 new tag records out of order or with new tags skipped` |
| tb/filter epoch: tag records of tags taken | the basis flipped in the tag records of those tags | tb/filter `epoch_entering` | `37 records of no tag taken or of an unexpected type` |
| tb/filter epoch: every new tag written | tags from coarse 786,432 to 1,048,575 dropped at the input | tb/filter `epoch_entering` | `607 new tags taken after the last new tag record` |
| tb/filter epoch: drop record followed by its tag | the tag record behind a drop record replaced by a copy of the drop record | tb/filter `epoch_waiting` | `1 drop records not followed by their tag record`, and the drop records count 16238 tags for 8119 drop pulses |
| tb/filter epoch: drop records against drop pulses | no drop pulse while the drop count ends in 5 | tb/filter `epoch_waiting` | `drop records count 8119 tags, 7611 drop pulses` |
| tb/filter epoch: premises of tags inside at the pulse | `tag_ready` low in the cycle after each tag taken | tb/filter epoch cases | `only 6 tags taken in the 12 cycles before the pulse`, `no tag dropped for want of room before the pulse`, `a tag waited only 7 cycles for tag_ready before the pulse` |
| premise of `window_at_run` | WINDOW[0] written as 0 at the run in a copy of the case | `window_at_run` | 1 group of label 3 predicted, fewer than 100 |
| premise of `power_up_epoch` | the request sent 3 us after the reset release in a copy of the case | `power_up_epoch` | answered at 4.226 us, after `ref_out` started at 2.785 us |
| STATUS bit 12 and the labels after a core reset in a label clear | the N-fold clear sequencer keeps its running flag through a reset, so the clear starts again from label 0 | `reset_core_label_clear` | STATUS 00001004 in the READ 128 core cycles after the reset, and all 45 counted labels above 64 read 0 |
| `clear_busy` and the labels after a reset in a label clear | the same | tb/nfold `clear_reset` | `clear_busy` high in 259 of the 400 cycles after the reset, from the first, and every counted label from 0x18 on read 0 (205 of 50,986 checks missed) |
| premises of `reset_core_label_clear` | the reach raised to 250 and the READ limit lowered to 100 core cycles in a copy of the case | `reset_core_label_clear` | no label above 250 holds a count, and the READ of STATUS taken 127.9 core cycles after the reset |
| reach of the clear and labels after the clear that follows the reset | the reach lowered to 16 core cycles, and the clear after the reset without CONTROL bit 3, in a copy of the case | `reset_core_label_clear` | the reset 24.0 core cycles after the CONTROL word, and labels from 14 on still at their counts after that clear |
| premises and full clear of tb/nfold `clear_reset` | in copies of the case: 300 counted labels above 0x3a asked for and the full clear allowed 250 cycles; the first reset 300 cycles into the clear; the full clear left out | tb/nfold `clear_reset` | the label spread and the 260-cycle clear missed; `clear_busy` low before the reset; labels from 0x36 on not zeroed |
| one death and one join after a link stop | the RTL of b819f15 | `clock_stop_rejoin` | 9 us from 25 and 25.8 us and 11 us from 26.6 us: dead again with cause 10 1.3, 1.7 and 0.3 us after the join |
| every tag of a rejoined board accepted | the RTL of b819f15 | `clock_stop_rejoin` | 336 of 437, 336 of 439 and 348 of 429 tags accepted in the same three stops |
| no tag late at the margin with DELAY -2^19 or 2^19 - 1 | the RTL of b819f15 | `floor_delay` | CHANNEL LATE 61 of 61 on channels 8 and 9 |
| board latency premise of `floor_delay` | a 400 ns reference cable for board 2 in a copy of the case | `floor_delay` | LATENCY 107 ticks, the premise missed |
| L 55 to 58 ticks above the latency after the epoch | L raised by 5 ticks after it was set, in a copy of the case | `floor_delay` | L 60 ticks above LATENCY 305 |
| one tag of board 2 due at a time, no late tag in the model | the tags of the four channels at equal coarse counts, or a second tag of channel 8 with a lower code at the same count, in copies of the case | `floor_delay` | queue high-water 4; the model expects 1 late tag |
| no late tag from the run on, after a calibration restart | the RTL of 35ff0c7 | `cal_restart_run` | CHANNEL LATE 6, 5, 4 and 4 on channels 8 to 11, MERGED 544 of 563 |
| no late tag from the run on, after a lowered DELAY | the RTL of 35ff0c7 | `delay_lowered_run` | CHANNEL LATE 4 on each of channels 1, 6, 11 and 12, MERGED 373 of 389 |
| latency premise of `cal_restart_run` and `delay_lowered_run` | a 400 ns reference cable for board 0 or board 3 in copies of the cases | both | LATENCY 105 to 107 ticks, the premise missed in every segment |
| every tag sent after the run's response, the first within 0.45 us | board 2's tags 0.2 us earlier in one segment of a copy of `cal_restart_run`, and channel c's tags 0.5 us later in one segment of a copy of `delay_lowered_run` | both | one tag sent 0.07 us before the response; the first tag 0.59 us after it |
| one tag of board 2 due at a time, no late tag in the model | a second tag one tick behind each tag of board 2 in one segment, and board 2 named late in another, in a copy of `cal_restart_run` | `cal_restart_run` | queue high-water 2; the model expects 13 late tags |
| joins after an epoch 4 to 10 us after another | the RTL of 6792e94 | `epoch_repeat` | LATENCY -1,034, -975, -918 and -859 ticks 4.2 us apart, DEATHS up by 1 with cause 01, no board joined 60 us after the epoch |
| joins after an epoch right after the first marker | the RTL of 6792e94 | `epoch_repeat` | LATENCY -584, -524, -470 and -410 ticks, DEATHS 1 with cause 01, no board joined 30 us after the epoch |
| tags after a reference reset in traffic merged and streamed, STATUS bit 13 by 10 us after the stop | the RTL of cbcc95f | `reset_reference_traffic_1` to `_8` | in every variant bit 13 clear 100 us after the stop, 18 to 66 stream records after the rebase wrong or missing, MERGED 2 to 61 short, CHANNEL LATE 3 to 66 |
| tags flowing at the reset | the traffic 20 us later (`--later-us 20`) | `reset_reference_traffic_1` | no tag sent in the us before the reset |
| tag records before the rebase sent before it | the lowest channel bit of every tag record of basis 0 inverted in the tag filter | `reset_reference_traffic_1` | 95 of 95 such records match no tag sent |
| drops unreported at the rebase in front of the first tag after it | every drop record one higher in a copy of the RTL of 91ded6c; 100 higher, with 3 to 5 Mtag/s a channel before the reset in a copy of the case | `reset_reference_traffic_4`, `_6` | drop 12 in front of the first tag after the rebase, 11 expected; drop records before the rebase report 1,031 drops, STREAM_DROPS 355 |
| every tag after the rejoin sent by the stop | the stop 4 us into those tags, in a copy of the case | `reset_reference_traffic_1` | 36 of 66 tags not sent by the stop |
| write side not ready while the read side is in reset without a clock | the RTL of b819f15 | tb/cdc `read_stopped_256` | write ready at 152 edges, 152 words accepted during the reset |
| the same at depth 16 | the RTL of b819f15 | tb/cdc `read_stopped_16` and `read_stopped_frame` | 12 words accepted during the reset in each |
| read side shows no data while the write side is in reset without a clock | the RTL of b819f15 | tb/cdc `write_stopped_256` | read valid at 226 edges, 113 words read during the reset |
| the same at depth 16 | the RTL of b819f15 | tb/cdc `write_stopped_16` and `write_stopped_frame` | 13 and 14 words read during the reset |
| stream bound valid from the end of the merge's warm-up | the flag set one cycle late (MERGE_WARMUP 34 in sheave_top) | `short` | stopped at 0.93 us: merge bound valid 0 while the merge point known is 1 |
| N-fold output bound valid only after a valid input bound | the N-fold unit takes its first input bound whatever its flag | tb/nfold | every case fails: out_bound valid from cycle 9, and the invalid bound 2^42 LSB ahead taken, so the first tags leave below it |
| join of a board that returns after an epoch in its absence, G past 2^31 | the board unit of de4abd9 | tb/board `late_return` | not joined 73.2 us after the first frame back at G 0x8000039d and at G 0xc0000145; joined 24.82 us after the first frame back at G 0xfffff20d, bound 13.2 us |
| no join before 16 frames that arrived past the settle point | the settle test never holds a frame back | tb/board `present_epoch`, `lead_in` | joined 22.12 us after reset (G 0x5f5) after 5 such frames with LATENCY -1,670, then dead; joined in the lead-in at G 0xffff4241 after none, and no join 74.2 us after G passed 0 |
| the same in the lead-in | the settle compare reads G as unsigned | tb/board `lead_in` | joined in the lead-in at G 0xffff4241 after no such frame, and no join 74.2 us after G passed 0 |
| not joined at an epoch, with no death or gap event | no epoch pulse, in a copy of the testbench | tb/board `present_epoch` | still joined after the epoch, then 2 gap events at the join after 13 such frames, and DEATHS 1 |
| a gap event of kind 1 with every join | the gap kind always 0 | tb/board, every case | joined without a gap event of kind 1 and cause 0, and a gap event of kind 0 at the join |
| gap event G | the gap G 100 ticks low | tb/board, every case | gap event at G 0x00100c35, more than one step before G 0x00100c99, and the like at every event |
| join within 13.6 us of reset | the bound lowered to 10.4 us in a copy of the testbench | tb/board, five cases | premise: no join within 10.4 us of reset |
| LATENCY 130 | frames 131 ticks behind G, in a copy of the testbench | tb/board, every case | LATENCY 131 after reset and after the join |
| joined for 10 us after the join | the board unplugged at the join, in a copy of the testbench | tb/board, every case | not joined for 10 us after the join, DEATHS up by 1 |
| IMPLAUSIBLE 0 | the epoch at G 3,000, in a copy of the testbench | tb/board `present_epoch` | IMPLAUSIBLE 8 |
| death within 10 us of the unplug | the unplug leaves the board running, in a copy of the testbench | tb/board `late_return` | no death within 10 us of the unplug |
| death within 1.2 us of the unplug | the bound lowered to 0.8 us in a copy of the testbench | tb/board `late_return` | dead 0.86 us after the unplug |
| cause 02 and one gap event at the death | the unplug 400 cycles into a window, in a copy of the testbench | tb/board `late_return` | gap event of kind 0 cause 10, CAUSE 10 |
| G past 2^17 before the jump | the run before the jump cut to 400 us, in a copy of the testbench | tb/board `late_return` | G only at 0x000186a0, and then no join in 73.2 us, or a join after 25.22 us for 0xfffff000, on the mended unit too |
| no gap event or join while absent | the board back 100 us after the epoch, in a copy of the testbench | tb/board `late_return` | 1 further gap event and joined while absent |
| join within 11.2 us after an epoch | the bound lowered to 10.4 us in a copy of the testbench | tb/board `present_epoch`, `lead_in` | joined 10.57 us after the epoch and 10.51 us after G passed 0 |
| one epoch pulse at each restart of n | the RTL of cbcc95f | tb/timebase `epoch_from_ffffffff` | `epoch restart from n 0x0ffffffff to 0x000000000 gives 0 epoch pulses, expected 1` |
| no epoch pulse without a restart | the time base also pulses at the first value after its reset | every tb/timebase case | `epoch pulse at G 0xfffffdc1 (n 0x0ffffffe9) with no restart` |
| G = 25 n for every value | G one tick high at n = 16 | 18 of the 21 tb/timebase cases | `G 0x00000191 where n 0x000000010 gives 0x00000190` |
| the pulse in the cycle that first shows the restarted G | the pulse one cycle late | tb/timebase `epoch_from_123456` and every other case with a pulse | `epoch pulse 1 core cycles after G first showed 0x00000000, expected in that cycle` |
| no epoch pulse in the core reset | the time base's reset sets the pulse | every tb/timebase case | `epoch pulse in the core reset, cycle 1` |
| restart from the intended value | three synchronizer stages on the epoch request | every tb/timebase case with an epoch | `premise: restart by epoch from n 0x000123457, expected by epoch from 0x000123456` |

The pair unit cases and `full_sifting_load` were run on the rebuilt pair unit as it stood in its own branch
before it reached main, where they pass. `sifting_load` refuses tags for 2,666 of 19,717 cycles there, at most 15 in a row, and takes
each within 85 cycles of its time. *Correlator specification*, section Pair histograms, gives no length for a
hold. It holds the merge back while a walk queue holds more than 9 requests, so `sifting_load` reads the level
of every walk queue through `tb/pairs/probes.vlt` and fails on any refused cycle without a queue above 9 three
cycles before, which is when the registered flag, hold and ready reach the input. It passes at 11ee5d8 with
the same figures. In the pair unit's own branch `overrun_edge` could not see the rule that an entry read in the cycle of its rewrite counts
as overwritten, because its block RAM model returned the old word then, which still gives a right bin.
The block RAM model of rtl/common/block_ram.sv now returns such a word inverted. The two `overrun_edge` rows above
were run on the block RAM model that inverts it. With three walks in flight an overrun of one walk excuses the losses of
the others, so the case also runs each hold with a single walk, and it checks that the counts never rise from
one entry to the next older one, because a walk may lose only the entries past its stop.

The board unit's run minimum check passed `short`, `calibration`, `reset_link`, `dropout_noise` and
`dropout_silent` with a flag that never picks the compare with the frame under decision. That flag matters only
when a counted idle frame starts a run or lowers its minimum and the next frame, whose offset lies between the
old and the new minimum, moves up in the very next cycle. `drift` does not produce it either. A probe in a copy of the
board unit found the flag set at a move once in 98,809 moves of board 3 in `short` (at 2,373.1 us, offset 29
against a minimum of 10 either way), so only the broader fault of its row is caught, which picks that compare
after every counted idle frame. The blocked check needs an idle frame whose channel refuses tags, which the 256-cycle hold of the
calibration restart's clear before the second segment of `late` gives while every channel refuses.

`quiet_channel` needs both rules of *Correlator specification*, section History validity, removed to fail,
and no top-level case can do better. The test at each merged tag empties the rings of channel 2 at the first
tag of channel 6 or 10 more than 2^23 LSB past its newest entry. The test against the stream bound visits every
channel once in 16 cycles. The stream bound trails G by at least L and at most L + 512 ticks plus the
largest delay of 2^19 LSB (*Correlator specification*, Frame FIFO), so it moves by less than 2^22 LSB within
one visit, and the test empties channel 2 before any walk could reach an entry whose stored time aliases,
which needs 2^24 - 2^22 LSB through the wrap or 2^25 - 2^22 LSB at the newest entry. Either rule alone
therefore keeps the stale entries out of every walk.
Each rule is needed alone only for input that the pins cannot give in a run of practical length. The test
against the stream bound is needed once the whole stream has been silent for a multiple of 2^44 LSB (17.2 s),
because the 44-bit step from the last tag then looks short. The test at each merged tag is needed where the
bound moves by more than 2^22 LSB within one visit of the channels. tb/pairs gives both, because it offers tags
a few cycles apart across large steps of time and moves its bound round the 2^44 wrap, and each rule removed
alone fails it (their rows above). With either fault `quiet_channel` still passes (21 and 20 walks into stale
entries offered).

No top-level case can send two CLEARs of one bank to the SDRAM controller in consecutive cycles, which is the
only way to reach its forwarded run compare. A clear is accepted only while the pipeline is idle, so every bank
queue is empty when it starts. The four banks then issue the same 24,576 CLEARs, one slot a clock up to the
same queue credit, no other upper request is made while they run, and the round-robin arbiter takes the banks
in turn. A `$display` probe in a copy of rtl/stream/sdram_ctrl.sv printed no such pair in `short`, `review3`
and `reset_sdram_in_clear`, and the same copy printed them from the first requests of tb/sdram.

tb/sdram therefore drives the controller's upper request port directly. Its case `clear_runs` clears 1,100
addresses of one bank back to back, across row ends and full runs, then three banks interleaved. It adds one
to three carries to every second or third address, sends CLEARs of each bank that jump, step back, repeat
and cross a row end, puts a READ and a CARRY right behind CLEARs of their bank, and reads every address back
against its own count of the requests. A device model with burst length 1 drives each READ word only at the
edge CAS latency + 1 cycles after the READ, and random data at every other edge. The case counts the forwarded
compares through `tb/sdram/probes.vlt` (1,118 for CLEARs at 11ee5d8) and fails below 1,000 or on a stop by
the controller's own assertions.

# Top-level testbench

The testbench drives the real pins of `sheave_top` in Verilator and compares everything that the host can
read against the bit-exact model. Four board models send frames on the link pins with drifting forwarded
clocks and follow the reference and epoch outputs through cables of their own. An SDRAM model sits on the
`sdram_*` pins and a bridge chip model on the `fifo_*` pins, behind which a host thread sends WRITE, READ and
HIST_READ packets and collects STREAM packets. The model predicts the histograms, label counts, stream
records and counters from the tags that the boards actually sent.

## Running

    tb/top/run.sh CASE [BUILDDIR]

`CASE` is `short` (the CI case), the name of one case, `ci` for every case marked for CI, or `all`. The
build directory defaults to `build/tb-top`. The script verilates the design with `INIT_CYCLES` 500 (5 us
instead of 200 us), caches that build under a hash of the design files and options, builds the model
library and the testbench, runs the self-test of the board, bridge chip and SDRAM models, and then runs each
case in its own process. Each case writes `logs/CASE.log` and ends it with a `RESULT` line that names every
check that missed and every source of errors. The script ends with one line, `tb-top: N passed, M failed`,
followed on the same line by each failed case and its misses, and it exits non-zero if anything failed. A
case passes only when every check ran and matched and no model reported an error. A design that does not
build, a time-out, a crash or an empty case selection is a failure.

The `short` case simulates 4.2 ms. The histogram clear at bring-up takes 2.37 ms of that (56%, about 20 s
of wall time) and the readout of nine histograms 1.68 ms, so the traffic itself is a small part of the run.
A cold run on an idle 15-core machine takes about 63 s: 15 s to build the design, 6 s to compile the
testbench and 36 s for the case. On a loaded machine it has taken up to 2.5 minutes.

You can point the script at a copy of the design with `SHEAVE_RTL_ROOT`, which is how planted faults are
run. `SHEAVE_TB_DUMP=DIR` writes the predicted and received stream records and the model's merged tags of each
segment to `DIR`, and `--later-us N` on the testbench binary moves a case's traffic and events later.

## Flow of a case

The host reads ID and VERSION, waits for STATUS bit 2, writes and reads back the configuration, checks the
register map rules, clears the histograms and labels, and requests the epoch. The boards restore their count
from the epoch marker and join, the host clears the counters and sets run and stream enable. Tags are sent
when each board's own count reaches them, and host stalls, CRC errors and board events happen at their times
after the epoch. After the last tag the host clears run, waits for STATUS bit 13, collects the stream, reads
every enabled histogram through HIST_READ, all 256 label counts, every counter, the gap log and STATUS.
A case can have several segments, each starting with a calibration restart and a new epoch.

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
| `reset_link` | DOMAIN_RESET of one link in mid-traffic, the board rejoins |
| `reset_sdram` | DOMAIN_RESET of the SDRAM domain, stream restart record, upper counts invalid until a clear |
| `reset_sdram_in_clear` | DOMAIN_RESET of the SDRAM domain while a clear runs, then a clear and every bin |
| `dropout_silent`, `dropout_noise` | an unplugged board, silent or chattering with CRC-valid garbage |
| `unlock`, `drift`, `power_cycle` | a board that reports a loss of lock, drifts without reporting it, or is power-cycled |
| `absent_at_epoch` | a board that joins after the epoch |
| `nfold_windows` | groups that need every member's window |
| `calibration` | a table swap after 2^16 + 1,024 tags, saturated entries, same-board pairs on a nonlinear table |
| `full_rate`, `full_review2`, `full_hammer`, `drift_30ppm` | full-length runs, outside CI |

The hammer in `review3` pauses for 25 us shortly before and shortly after each wrap, and the bin is read
10 us into each pause, five latency bounds after the last tag. Such a quiet readout must equal the model's
count from every tag sent before the request. One more readout per wrap is taken 0.5 us after the burst that
wraps the bin, while its increments are still arriving. The result of a readout is the count at its READ
slot, which lies between the request and the response. It can be no less than the quiet count before it,
because a count only grows until a clear, and no more than the model's count from the tags sent before the
response. A readout that misses a pending flag reads 262,144 too few and falls below the lower bound.

The bank counterexamples in `tests/cases/` that can be reached from the pins are covered by `review3`
(readout after a wrap, clear right after a stop with flags pending), `reset_sdram_in_clear` (SDRAM restart
during a clear), `full_hammer` (sweeper carry and wraps across three wraps) and the readout order of every
case. The cycle-exact ones (forwarding distance, queue back-pressure, sweep race) cannot be forced from the
pins and stay with the bank testbench.

The `drift` case uses 5,000 ppm so that the board drifts 64 ticks in about 50 us. The rate check of the
link clock allows 1%, so the drift is reported by the watermark test as at 30 ppm. A channel that stays
quiet for longer than the history wrap (33.55 ms) is not simulated, because it would take hours.

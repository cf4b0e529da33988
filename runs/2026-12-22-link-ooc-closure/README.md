# Link unit core side at 205 MHz out of context

The link unit was timed alone with `scripts/ooc.sh link_unit 200,pad_clk=167` on seeds 1, 2 and 3
(`synth_ecp5 -nowidelut`, `nextpnr-ecp5 --out-of-context --placer static`, LFE5U-85F-8 CABGA756)
and the file list of `scripts/units.tsv`. The starting point is 1912edc, and the three steps below were merged as ccf99e7. The target is the clock
plan's 200 MHz for core units (*Correlator specification*, Clock plan), and these changes aimed at
205 MHz so that small later changes do not tip it.

## Cause

At 1912edc the worst paths had one to two LUT levels more than their function needs, and every
extra level cost about 0.8 ns of routing (3.7 to 4.1 ns of routing against 1.1 to 1.3 ns of logic):

    Info: 1.12 ns logic, 4.10 ns routing   frame_fifo.read_ack -> store.clear -> read_accept -> read_address -> LUTRAM -> read_data   (seed 2)
    Info: 1.22 ns logic, 3.94 ns routing   clear_hold -> s0_counted -> window_end -> guard_passed LSR   (seed 3)
    Info: 1.30 ns logic, 3.68 ns routing   store.queue_write -> queued -> pop -> store.reserved   (seed 1)

An endpoint list of each routed seed (`scripts/sta.py --worst 80` on an SDF written beside the
report) showed the same pattern on about fifteen more groups above 4.8 ns: the board unit's
frame decisions into synchronous resets and enables, the count memory's read word through a LUT
and the 17-bit increment back into the RAM (4.95 ns on seed 2), the forwarding compare into
`c2_forward`, the swap arming, the channel ready, the link unit's ready chain between its frame
stages, and the frame store's full count fed by the crossing's accept.

## Fix

Each flag that a path tested through logic is now registered a cycle ahead from its own next
value, or the term is taken off the path where it provably never acts. The larger changes:

* The frame crossing reads its distributed RAM at the read pointer without a register
  (`cdc_fifo` option `REGISTERED_DATA` clear), since the store registers every word it takes. Its
  registered fill flag is cleared for any cycle after which the read state leaves R_ACTIVE, so
  the valid no longer decodes the state, and the Gray code of the next pointer is kept in a
  register. The store keeps flags for a full store and one word short instead of a count fed by
  the accept, a queue flag instead of a pointer compare, and its ready leaves the clear out.
* The count memory is written in a fourth stage from an operand register, so the 17-bit increment
  runs from a register into the RAM. A read now misses three writes, which are matched a stage
  early and forwarded into the operand. A clear or a build has a zero operand, and the build reads
  the whole value from a register beside it.
* The channel unit flags the swap and guard positions a count ahead, counts every own tag (the
  ready holds them back through the clear), keeps flags for occupancies of two and of 62 or more,
  registers whether the FIFO back is busy, takes the guard's hold a cycle late and starts the
  build sum a cycle after the window end. The board unit sends an own tag only with its beat, so
  a tag alone marks an own beat.
* The board unit settles on a frame's entry into its second stage whether it counts towards a join,
  breaks the run of good idle frames, causes a death or carries a fault. The lag tests are
  registered in pieces, the rate verdict is registered as a failure flag, and the quiet count
  restarts a cycle after a death or a join. The loss of sync is registered in the link unit as
  the count is taken. The link cycles of a rate window are counted one core cycle before its end,
  and a restart or join in the end cycle belongs to the next window.
* The link unit moves a frame up only into an empty stage, so its stages load on their own valid
  flags. The board unit takes a frame every second cycle, so throughput is unchanged.

Two changes move an internal cycle. The guard's hold lets at most one more tag of a window pass
(the channel testbench's case guard now holds after tag 515 instead of 514, within its 512 to 516),
which the specification's section Channel calibration and delay now states as three tags after
the 512th. The rate window's link count is taken one core cycle earlier. No port of the link unit
changes its timing in any top-level case that was run.

## Results

| Step | Change | Seed 1 | Seed 2 | Seed 3 | Worst core path, seed 3 | COMB | FF |
|---|---|---|---|---|---|---|---|
| 1912edc | start | 200.8 | 191.9 | 193.6 | `clear_hold` to `guard_passed` LSR | 4,892 | 4,541 |
| step 1 | frame crossing and store | 206.7 | 189.3 | 198.0 | `r2_valid` to `staged_ticks` LSR | 4,862 | 4,512 |
| step 2 | board unit and link stages | 189.5 | 203.9 | 180.1 | `r2_channel` to `r2_valid` CE | 4,862 | 4,518 |
| step 3, ccf99e7 | channel unit | 211.4 | 210.0 | 205.1 | `r1_back` to `lag_high_ones` | 4,894 | 4,614 |

Figures are core_clk in MHz. pad_clk stays at 213.0, 232.5 and 263.6 MHz against 167, and
DP16KD (13) and TRELLIS_RAMW (50) are unchanged. The intermediate steps show how much the
placement moves between runs: the board unit's paths were worst on seeds 2 and 3 of step 1 and
the channel ready on seed 1 of step 2 until the channel changes took their share. After step 3
the worst paths of the three seeds are:

    seed 1: table_memory DOB -> p2_entry mux -> 35-bit sum -> p3_entry   4.73 ns
    seed 2: r1_back -> 18-bit lag -> lag_high_ones                       4.76 ns
    seed 3: r1_back -> 18-bit lag -> lag_high_ones                       4.88 ns

## Tests

After step 3, whose RTL is that of ccf99e7 except for one simulation check named below:

| Test | Result |
|---|---|
| `make lint` | pass |
| `tb/channel/run.sh` | 9 passed |
| `tb/cdc/run.sh` | 6 passed |
| `tb/store/run.sh` (new: fill to 516 words, drain, steps around the full mark, random traffic with clears) | 4 passed |
| `formal/cdc_fifo`, eight tasks run three at a time with the script's commands | 8 passed, registered_data 453 s |
| `tb/top/run.sh` short, reset_bridge, reset_link | pass |
| `tb/top/run.sh` dropout_silent, dropout_noise, unlock, drift, power_cycle, absent_at_epoch, calibration, clock_stop_rejoin, reset_core, floor_builds | pass |
| `make synth`, `make sync-check` | pass; 36,161 LUT4, 10,393 CCU2C, 61,096 flip-flops, 205 DP16KD; 307 first flops checked |

The registered_* proof tasks now elaborate the frame crossing's form, both options set as the link
unit sets them, and tb/cdc's two frame cases do the same. Every new simulation check stopped a run
on a planted fault. In tb/channel these were the position flags, the own tag in the hold, the
occupancy flags of two and 62, the busy flag of the back, a clear or build that writes a count
(a check that ccf99e7 does not contain),
and an own tag without a beat (with the testbench changed to send one). In tb/store they were the
queue flag, the full and near-full flags, and a word shown while cleared (with the testbench's
clear changed). In tb/top short they were the run flags, the frame cause and fault, the entry
flags, the pending flag, the lag tests, the recording, the quiet time and the rate window and
failure flags. The forwarding was seen to fail the density and saturation cases with the youngest
or the oldest match removed, and the proofs failed at once with the next pointer's Gray code one
short or with the fill flag left set into a reset.

## What failed or was not checked

The per-step figures come from one run each, and seed 3 after step 3 has 0.05% above 205 MHz.
Its worst path is the 18-bit lag and a 12-bit compare, and the table RAM into the 35-bit time sum
is the next group at 4.7 ns; neither was changed. Only the tree after step 3 was tested; the two steps before
it were timed but not simulated. The link unit and the whole design were not placed and routed
with the real floorplan, so the 1.5% more flip-flops (73 a unit, 292 in the design) were not seen
to route.

Two planted faults passed every test run. A restart in the very cycle of a window end (the build
then starts a cycle after the restart) is not reached by tb/channel or any top-level case. A board
unit that sends an own tag without checking the channel's ready passed short, floor_builds and
full_sifting_load, because no tag was refused in them; the check that an own tag comes only with
a beat was seen to fail only in tb/channel with its testbench changed to send such a tag. No case
looks at the cycle of a rate window, so the one-cycle shift of its link count was judged from the
RTL alone.

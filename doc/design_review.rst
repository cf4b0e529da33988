Design review
=============

The architecture of the correlator was checked against the requirements before
any design work, by working concrete cases through it by hand and recomputing
its budgets. No flow or simulation was run for the review itself. Each row
below is a case on which the architecture as it stood gave a wrong result,
with the rule that fixes it. The fixes are part of *Correlator
specification*.

The last column names the test or run that covers each case and says whether
it exists or is planned. Top-level cases are those of the top-level testbench,
unit cases those of the unit testbenches, and bank cases those of the
histogram bank testbench. The project's README gives the state of each.

Findings on the architecture
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - With bins of about 1 ns (``k`` = 10) and 16 channels at 8 Mtag/s, two
       tags of channels 0 and 1 that are 500 ns apart have about 64 other
       tags between them. A window of the last 32 tags never sees the pair.
       Over the half-span, 51% of the pairs in range are lost at ``k`` = 9,
       76% at 10 and 94% at 12.
     - serious
     - Pairs are searched by time in a history of 512 entries per channel,
       read by walkers.
     - Top-level case review1 (``k`` = 12, 128 Mtag/s of background, a pair
       at +1 us, every bin) and its full-length form full_rate. Pair unit
       cases random_k0, random_k7 and random_k12. All exist.
   * - 2
     - At ``k`` = 7, channel 0 at 3 Mtag/s starts and channels 1 to 12 at
       125 Mtag/s in all stop, with the 48 histograms set to channels
       1 to 12 against channel 0 in all four basis combinations. That is
       96 M increments a second. A pair generator that holds each tag for
       half its matches needs 150.6 M clocks a second, backs up into the link
       FIFOs and loses frames.
     - serious
     - Tags enter the histories at one a clock whatever their matches, walks
       wait in queues, and the budget is kept per history read port and per
       bank.
     - Top-level case review2 and its full-length form full_review2, with no
       loss and the walk and bank queue high-water marks reported. Both
       exist.
   * - 3
     - A bin hammered at 100 M a second wraps every 2.62 ms, and the sweeper
       can take 164 us to reach it. A readout 10 us after a wrap is short by
       262,144, a clear just after a stop leaves the flag set so an empty bin
       later reads 262,144, and a sweeper clear on one RAM port can meet a
       wrap's set on the other in one cycle.
     - serious
     - The flag is part of the bin's state in its pipeline slot. A readout
       tests it in the slot that reads the low count, a clear zeroes it, the
       sweeper takes only idle slots, and only the pipeline writes flags.
     - The Murphi message and pipeline models. Bank cases
       bank_readout_after_wrap, bank_clear_after_stop, bank_sweep_race and
       bank_sweep_carry. Top-level case review3 (hammer, readouts after each
       wrap, clear with flags pending) and its longer form full_hammer. All
       exist.
   * - 4
     - A board that has lost its reference free-runs at 20 ppm while its
       frames, CRC, time continuity and clock rate all stay valid. Its
       watermark reaches L only after about 100 ms, and at ``k`` = 0 its
       bins slide by one every 50 ns meanwhile.
     - serious
     - Idle frames report lock and count validity, and a board reports a
       loss of lock within 1 us. A board is dead on that report, when an
       idle frame that follows an idle frame lags by more than 88 ticks, or
       when any idle frame's lag is below -64 ticks.
     - Top-level cases unlock (loss of lock reported), drift (5,000 ppm
       without a report, to shorten the run) and drift_30ppm (30 ppm without
       a report, full length). All exist.
   * - 5
     - An unplugged input chatters, and one random frame in 16 passes the
       CRC-4. A garbage tag at G + 3 s at the head of channel 5 holds that
       channel in the merge until the floor reaches it, so its FIFOs fill and
       the board loses tags while it still counts as alive.
     - serious
     - A frame outside the plausibility window around G is rejected and
       counted, 4 in a row are a loss of sync, and the FIFOs of a dead board
       are flushed.
     - Top-level cases dropout_noise (garbage frames with a valid CRC) and
       dropout_silent. Both exist.
   * - 6
     - The SDRAM domain is reset alone while the core's write pointer stands
       at 203. The read pointer returns to 0, 203 requests are replayed, and
       each replayed carry adds 2^18 to its bin. A link reset with the core's
       read pointer at 137 shows 375 entries in a 256-entry FIFO, and a
       multi-bit pointer jump can be sampled as a value that never existed.
     - serious
     - Each crossing FIFO is reset as a unit through a synchronized
       handshake, and neither port accepts a transfer until both sides are
       out of reset. An SDRAM reset marks the upper counts invalid and
       restarts the stream with a gap record.
     - Top-level cases reset_link, reset_sdram and reset_sdram_in_clear, and
       bank case bank_restart_in_clear (exist). Formal proof of the crossing
       FIFO, including no transfer in or right after a reset (exists). The
       reset monitor of the top-level testbench checks every edge of the
       SDRAM and link clocks at each crossing FIFO of those domains, and the
       access in the first cycle after each reset ends in the three reset
       cases (exists).
   * - 7
     - A board unlocked for 20 ms at 50 ppm is 1 us off, inside L, so it
       rejoins at once and its pairs with other boards are 1 us off until the
       next marker. A power-cycled board cannot find the marker index,
       because 2^32 ticks are 163.84 marker periods, so it never rejoins
       without the host.
     - serious
     - The marker index is pulse-width coded on the epoch pair. A board
       rejoins only when it reports a valid count and 16 idle frames in a
       row agree with G minus its latency within 32 ticks.
     - Top-level case power_cycle, after which every bin matches the model
       (exists).
   * - 8
     - Channels 2 and 1 of board 0 carry tags at one time T, and the board
       sends channel 2 first. Channel 1's watermark is then T, the merge
       releases channel 2's tag, and channel 1's tag arrives out of order or
       is dropped as late.
     - minor
     - A tag at T leaves only when every lower-numbered channel's key is
       after T and every higher-numbered channel's key is at least T.
     - Top-level case review8 and merge case reverse_ties. Both exist.
   * - 9
     - Bin ``1024 + floor(d / 2^k)`` lies in 0 to 2,047 only for
       ``-1024 x 2^k <= d < 1024 x 2^k``. A symmetric range never fills bin
       0, or puts ``d = +1024 x 2^k`` into bin 2,048, which belongs to the
       next histogram.
     - minor
     - The bounds are stated once in the specification.
     - Model unit test with a case worked by hand, top-level case review9,
       and pair unit cases bounds_k0, bounds_k7 and bounds_k12. All exist.
   * - 10
     - 32 lookups a clock in a table of 1,024 keys need 32 read ports, about
       29,000 LUTs of distributed RAM.
     - minor
     - Each walk request takes its partner's histogram numbers once from the
       new tag's row of the selection table.
     - Out-of-context run of the pair unit in the full build, with its LUT
       count against the estimate of 9,000 (exists).

Second review of the architecture
---------------------------------

These cases were found by reading the architecture after the fixes above.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - No.
     - Case
     - Severity
     - Rule now in force
     - Test
   * - 1
     - A board watermark formed from the raw code with the linear scale
       (``16 x code``) can lie above a later tag of the same coarse tick
       whose calibrated fine part is smaller. That tag falls behind its own
       board's watermark and is dropped as late.
     - serious
     - The watermark is formed from the coarse count alone,
       ``coarse << 12``, and a channel's bound never passes a tag inside the
       channel unit.
     - Top-level case calibration (same-board pairs on a nonlinear table)
       and channel unit case bound_inside. Both exist.
   * - 2
     - A channel at 32 Mtag/s with three partners at 32 Mtag/s, all
       correlated, with a 4 ns half-span: each of 96 M walks a second reads
       one entry in range and one that ends the walk. One history read port
       needs 192 M reads a second at 150 MHz.
     - serious
     - Each history is held in two copies with a walker each, both serving
       the history's walk queue, so the two ports share the reads.
     - That case at ``k`` = 2 at full length, with no loss and the walk
       queue high-water mark reported (planned). Pair unit case random_k0
       covers walks at the smallest half-span (exists).
   * - 3
     - History entries keep time bits 34:0, which wrap every 33.55 ms. A
       channel that stays quiet for that long has its old entries come back
       into range, and they pair with new partner tags.
     - serious
     - Every older entry of a channel is invalid once a new tag of that
       channel, or the stream bound, is more than 2^23 LSB away from the
       channel's newest entry, in either direction. An epoch empties every
       history.
     - Pair unit case silence (exists). A top-level case with a channel
       quiet for 33.55 ms, and for that time plus and minus one half-span
       (planned).
   * - 4
     - Windows of 10 ns for slot pairs (0, 1) and (0, 2) and 1 ns for (1, 2),
       with tags of slots 0, 1 and 2 at 0, 0 and 9 ns (slot ``i`` on
       channel ``i``). Checking only the opener's windows puts all three
       into one group with label 0b111, although slots 1 and 2 are 9 ns
       apart.
     - serious
     - A tag joins a group only if it lies within the pair window of every
       member. A group's place is freed only when it has closed.
     - Top-level case nfold_windows and N-fold unit case all_member_window,
       expecting label 0b011 once and label 0b100 once. Both exist.
   * - 5
     - A board that was absent at the epoch has no latency recorded. The
       rejoin test compares its time with G minus its latency, so it can
       never rejoin.
     - serious
     - A board with no latency recorded since the last reset or epoch joins
       once 16 idle frames in a row are plausible, and its latency is
       recorded then.
     - Top-level case absent_at_epoch, with a gap record of kind 1 (exists).
   * - 6
     - A code above the highest code seen in a calibration window has
       ``S = 2^16`` and ``n = 0``, so its entry is ``2^17 >> 5 = 4096``,
       which does not fit in 12 bits and wraps to 0, 4 ns early.
     - minor
     - The table formula, common to the model and the RTL, saturates at
       4,095.
     - Model unit test, channel unit case saturation (codes 0 to 219 only)
       and top-level case calibration (saturated entries). All exist.

Faults found after the review
-----------------------------

These cases changed the architecture after the review. They were found by
the pack of the top level and by the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - With one board a bank (banks 7, 6, 2 and 3), nextpnr-ecp5 promotes
       the forwarded clock of each board to ECLK0 of its bank, so both boards
       of a side need CLKDIV_L0 or CLKDIV_R0, and the pack fails.
     - serious
     - Both boards of a side sit in one bank (boards 0 and 1 in bank 6,
       boards 2 and 3 in bank 3), so their clocks become ECLK0 and ECLK1 and
       use dividers 0 and 1.
     - The edge clock probe (run record exists), and the pin check and pack
       of the whole design in CI (exist).
   * - 2
     - A board within its contract at 32 Mtag/s sends idle frames that lag
       by its own queue, so a test of each idle frame against 64 ticks
       declares a healthy board dead at rated load. The smallest lag over a
       window of 3.4 us still exceeds 88 ticks a few times a second.
     - serious
     - Only an idle frame that follows an idle frame is tested against the
       behind limit of 88 ticks, because an idle frame sent while tags wait
       carries the oldest waiting tag's count and is followed by a tag. A
       lag below -64 ticks is a death at once, and a rejoin needs 16 idle
       frames within 32 ticks.
     - Top-level cases full_rate, full_rate_long (8 ms), full_hammer_loaded
       (the hammer with every board at 32 Mtag/s), drift and drift_30ppm
       (exist).
   * - 3
     - An N-fold group that stays open for more than 64 merged tags stops
       the N-fold unit, because the stream bound cannot pass a tag that the
       full delay line has not taken.
     - minor
     - A group also closes at the 48th merged tag after its opener, which
       never happens at the rated input.
     - Model unit test worked by hand (exists). A directed N-fold unit case
       with more than 48 tags inside one window (planned).

Review of the pair unit rebuild
-------------------------------

The pair unit was rebuilt in registered stages so that it reaches its clock
target, and its plan was reviewed in the same way before its RTL was
written. These cases were found in that plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - At ``k`` = 11 with the keys ``(0, x, 0, 0)`` and ``(0, x, 1, 1)`` for
       ``x`` = 4 to 15, channel 0 sends bursts of four tags at 32 Mtag/s and
       channels 4 to 15 send 96 Mtag/s for one half-span after each burst.
       Each tag of ``x`` walks four entries of history 0, two of them of the
       wrong basis, at ``n + 4`` = 8 cycles a walk. History 0 needs 357 M
       cycles a second from its two ports, which give 300 M, so the merge is
       held back and tags are lost at 89 M increments a second.
     - serious
     - A walk reads only rings of bases that an enabled key uses. Each ring
       keeps its newest three times, validity and write count, so every
       entry in range yields an increment. The case costs 0.37 of a port.
     - Pair unit case sifting_load with this traffic, checking that the
       input is never held for more than a few cycles, and a top-level case
       with the same traffic at full length (both planned).
   * - 2
     - A ring of 256 entries for each basis halves the history of a channel
       whose tags all have one basis. At ``k`` = 12 and 32 Mtag/s a walk may
       then wait only 3.9 us, where 512 entries gave 11.9 us, and a few long
       walks queued behind each other are cut short.
     - serious
     - A channel whose keys use one basis keeps only that basis, in one
       ring of 512. Tags of the other basis cannot pair and are not stored.
     - Pair unit cases keys_clustered_k5 and keys_disabled cover a channel
       with one basis keyed (exist). A pair unit case with more than 256
       entries of one basis in range (planned).
   * - 3
     - The stop of a walk at its first entry out of range passed through the
       24-bit range subtract, the walk number compare and the issue and take
       logic in one cycle, the path that limited the earlier walker.
       Registering the stop alone costs one more read a walk and lets a read
       past the stop reach the result.
     - minor
     - The stop is registered beside a bit that marks reads of the walk in
       progress, so the decision is one LUT of registers, and the later reads
       of a stopping walk are dropped by walk number.
     - Out-of-context runs of the pair unit (run record exists). Pair unit
       cases random_k7, random_k12 and random_k12_stalls walk past the range
       (exist).
   * - 4
     - A walk reads entry ``i`` in the cycle in which the slot of ``i`` is
       written again. The walker's write count does not yet hold that write,
       so the entry is not flagged, and the read returns the new entry or
       undefined data: a wrong bin, and no overrun counted.
     - serious
     - An entry whose slot is written in the cycle of its read counts as
       overwritten.
     - Pair unit case overrun_edge, holding the banks back until a queued
       walk meets the rewrite of its slot (planned).
   * - 5
     - Identical keys 46 and 47 with pairs flowing, and a KEY write. While
       the table is rebuilt from key 47 down, increments in flight are
       counted in histogram 47.
     - minor
     - None. KEY is a configuration register, accepted only while the
       correlator is stopped, which needs the pair search idle. If run is set
       within 52 cycles of a KEY write, tags can still be taken with the old
       table, as before the rebuild.
     - Top-level case that writes a key and sets run at once (planned).
   * - 6
     - BIN_SHIFT changes from 12 to 0 with walks queued, and the increments
       in flight are binned with the new ``k``.
     - minor
     - None. BIN_SHIFT is a configuration register, as in case 5.
     - Top-level case with a BIN_SHIFT write while running, expecting it
       refused (planned).
   * - 7
     - The buffer count and the cost of a one-entry walk did not add up: a
       walker starts a walk at most every second cycle.
     - minor
     - Figures corrected. Review case 2 costs 0.27 of a port.
     - None needed (*Correlator specification*, Sizes and margins).

Review of the domain resets and the board floor
-----------------------------------------------

Two changes altered the architecture after the reviews above. Each of the
eight clock domains can be reset alone (*Correlator specification*, section
Resets), and the floor of each board follows the arrival of the frame that
its board unit holds, at most 512 ticks behind G (*Correlator
specification*, section Channel FIFO and bound). The cases below were worked
through the requirements, the specification and the RTL of fc1f191 by hand.
The top-level cases floor_builds and floor_margin were written to settle the
two floor cases, reset_sdram_core the third reset case, and
reset_core_unplugged a core reset with a link clock stopped. Both floor
cases failed at f93b844. floor_builds passes since the fix of row 1, and
floor_margin stays a listed miss, because its L lies inside the margin that
the fix of row 2 asks for.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Channels 0 and 1 of board 0 receive 15.6 Mtag/s each, and their
       65,536th tags arrive 0.5 us apart. The table build of channel 0 holds
       a frame in the board unit for 256 core cycles (427 ticks). The frames
       behind it drain at 75 Mframe/s while frames keep arriving at
       41.7 Mframe/s, so the build of channel 1 starts before the queue has
       drained, and the next frame of channel 1 waits about 3 us in all. The
       floor stops following that frame at 512 ticks, and the tags of the
       frames that arrived in the first part of the wait fall below it once
       the wait exceeds 512 ticks plus L less the board's latency. With
       BOARD LATENCY at 405 ticks and L = 500, 15 tags each of channels 0
       and 1 are dropped as late, although the board keeps its contract.
       With that margin of 95 ticks, a second build that starts between
       about 0.3 and 3.4 us after the first loses tags. At 8 Mtag/s a
       channel builds a table every 8.2 ms, so this happens about once
       every two seconds for each board (488 builds a second, each followed
       in that window by a build of one of the three other channels with a
       probability of 3 x 3.1 / 8,192). Two builds hold a frame for at
       most about 840 ticks, so a board more than about 330 ticks below L
       loses tags only when three builds meet.
     - serious
     - A table build holds no frame. The build takes the cycles of the
       count memory that no tag takes and reads the finished half, while the
       tags of the new window are counted and converted as usual and their
       counts go to the other half, so the queue of raw tags first proposed
       is not needed. To keep the swap at its tag count, a build that still
       runs after 512 tags of the new window holds back the tags until it
       ends. At the board unit's pace of one frame every two core cycles a
       build ends within 256 tags, so this hold never happens in the
       correlator. Simulation assertions stop at a window end or a swap
       position reached during a build (*Correlator specification*, section
       Channel calibration and delay).
     - Top-level case floor_builds fails at f93b844 with CHANNEL LATE 15
       on channels 0 and 1 against 0 expected, and passes at 5540903 with
       no tag late in either segment. The channel unit case guard sends a
       tag every cycle across two window ends and sees each build hold the
       tags for 258 cycles after 514 tags of its window, with every time and
       table as in the model.
   * - 2
     - Board 0 lags G by 405 to 435 ticks (BOARD LATENCY 405, the 25-tick
       steps of G and an idle frame that a tag may wait behind), and L is
       437, so the board keeps its contract. By the register stages, a
       frame spends about two link cycles and 14 core cycles (110 ns)
       between its arrival stamp and the board unit. Whenever the board unit
       holds no frame, ``G_F`` is the current ``G_coarse``, which is often
       one step of G past the arrival of a frame still in transit, and the
       floor passes its tags. G at a frame's arrival, formed as the current
       G less the wait, is also up to one step above G as it stood then. 349
       of 768 tags are dropped as late. With L = 470 none is.
     - serious
     - The board contract asks for a latency below L less one step of G,
       and *Correlator interface*, register LATENCY, says to set L at least
       55 ticks above BOARD LATENCY (24 for the steps of G within a lag, 6
       for an idle frame ahead of a tag and 25 for the floor's step), and
       350 ticks for a board whose tags queue at 32 Mtag/s.
       Keeping ``G_F`` at the arrival of the last frame held while a joined
       board's unit is empty cuts the loss of this case to 77 tags in a
       copy of the RTL, and the rest comes from the arrival G.
     - Top-level case floor_margin (exists, fails at f93b844 with
       CHANNEL LATE 98, 76, 98 and 77 on channels 0 to 3 against 0
       expected, and none late in its second segment with L = 470, 65
       ticks above BOARD LATENCY). It stays a listed miss, because its
       first L lies inside the margin. Top-level case floor_margin_rule
       (exists, passes at 958b709) sets L exactly 55 ticks above the BOARD
       LATENCY that it reads and loses no tag; with L 32 ticks above, it
       loses 281 of 768.
   * - 3
     - You write DOMAIN_RESET bit 4 and, once its response has arrived, bit
       6. The restart record waits in the record crossing until the SDRAM
       controller has initialized the device (200 us), and the core reset
       clears that crossing. The new ring then begins without the restart
       record that the SDRAM-domain row of the reset table promises, and the
       stream does not show where the ring was cut. Bits 4 and 6 in one
       word, which the rule for bit 6 excludes, do the same and cut the
       SDRAM reset request to eight core cycles.
     - minor
     - *Correlator specification*, section Resets (core row of the reset
       table), and the DOMAIN_RESET row of *Correlator interface* state that
       a core-domain reset before the SDRAM domain has initialized loses the
       restart record, so the stream goes on with the records of the
       restarted core.
     - Top-level case reset_sdram_core (exists, passes at 6b360d7). The
       core reset follows the SDRAM reset by 0.49 us and no restart record
       reaches the host, and the same pair 20 us apart gives one.
   * - 4
     - A WRITE packet of three words from address CONTROL sets the epoch
       request, writes STATUS (refused) and then DOMAIN_RESET bit 6, which
       keeps the rule for bit 6. The core reset comes about 20 core cycles
       after the request, before the reference domain has taken it. The request toggle is kept through
       the reset, so the marker of index 0 still goes out and G restarts,
       but the register unit forgets the pending request and STATUS bit 1
       is never set. A host that waits for bit 1 waits forever.
     - minor
     - *Correlator specification*, section Resets (core row of the reset
       table), and STATUS bit 1 in *Correlator interface* state that a
       core-domain reset clears a pending epoch request from STATUS, that
       the epoch may still take place, and that you request it again after
       the reset.
     - Top-level case reset_core_epoch (exists, passes at 958b709): the
       epoch still goes out, STATUS bit 1 stays clear in all 24 reads over
       30 us, and after a new request every board joins and every count
       matches. With the register unit reporting every epoch pulse, bit 1
       is set in 23 of 24 reads.
   * - 5
     - A host writes DOMAIN_RESET bit 6 and sends its next packet without
       waiting for the response, or puts another word after bit 6 in the
       same packet. The bridge passes the next request into the request
       crossing before the core reset reaches that crossing, the reset
       discards it, and the bridge waits for its response until the next
       bridge-domain reset, so the register bus is lost until the host
       reconnects. For a host that keeps the rule the margin is a timing
       argument of 14 bridge cycles against about nine.
     - minor
     - After a word that sets DOMAIN_RESET bit 6 has entered the request
       crossing, the bridge passes no request until the crossing shows its
       bridge side out of the active state (``write_active``). Every later
       request then waits at the crossing until the restarted core has
       completed the handshake. Such a word passes only while the bridge
       side is active, and every core reset after power-up comes from such
       a word, behind which the bridge already holds, so the hold ends at
       the reset of its own word. It ends after 1,024 bridge cycles
       (10.24 us) at the latest. Simulation assertions fail on a request
       passed during the hold and on a hold that reaches the limit. The rule
       that bit 6 be the last word and that the host wait is withdrawn.
     - Top-level cases short, reset_core, reset_bridge and reset_reference
       pass at 06abb4c. On a copy of the testbench (not kept), a READ posted
       right behind the bit 6 write and a WRITE of three words from
       DOMAIN_RESET get no answer at b11fd78 and are answered by the
       restarted core at 06abb4c. The hold lasted 13 bridge cycles and the
       crossing was active again 18 cycles later. With ``write_active`` tied
       high the limit assertion stops reset_core, and with the hold left out
       of the request path the other assertion stops the three-word WRITE.
       Top-level case reset_core_eager (exists, passes at 958b709) posts a
       READ of BIN_SHIFT and of STATUS right behind the bit 6 write, and a
       word behind bit 6 in one packet. At b11fd78 it ends with two posted
       requests unanswered. The word behind bit 6 addresses an unmapped
       register, so it cannot show which core served it.
   * - 6
     - DOMAIN_RESET bit 1 is written in mid-traffic. The specification says
       that a link reset is requested for 16 core cycles and released three
       link cycles later. The register unit gives a pulse of one cycle,
       which starts the link restart sequence, and the link domain leaves
       reset only after cycle 32 of that sequence.
     - minor
     - *Correlator specification*, section Resets, and the DOMAIN_RESET row
       of *Correlator interface* state that bits 3:0 start the restart
       sequence of section Dead boards, gaps and rejoin, and that the link
       domain leaves reset after cycle 32 of it.
     - Top-level case reset_link, whose reset monitor finds the release of
       the link reset from its synchronizer (exists).

The other cases worked through give the results that the requirements and the
specification ask for. A link reset in the middle of a frame discards the half
frame and empties the store, and a joined board dies with cause bit 0. A link
reset of a board whose clock has stopped holds the link side of its frame FIFO
in reset until the clock returns, and the core side accepts nothing once the
board has died. The top-level case reset_sdram_in_clear resets the SDRAM domain
during a clear, and a reset during a readout cannot happen, because the
register unit finishes each request before it takes the next. A bridge-domain
reset in the middle of a packet in either direction is the case reset_bridge.
In a core-domain reset the response of the DOMAIN_RESET write enters its
crossing seven core cycles before the reset, and the bridge takes it within
three of its own cycles, about 40 ns before its side of the crossing sees the
reset. After a core reset G reads 0 for about six cycles, and the channel
bounds follow the true G about 14 cycles after the release, inside the merge's
warm-up of 31 cycles. An epoch pulse that the reset swallows leaves nothing
behind, because the first sample of ``n`` after a reset is never an epoch.
When resets of the two sides of a crossing FIFO overlap, both pointers stay
clear, and neither side accepts a transfer until both are out of reset. An
epoch request that reaches the reference domain just before its reset gives
two epoch pulses instead of one, with the same outcome.

For the floor, a held frame at an epoch is ahead of the new G, so the floor
takes G at once, and after more than 2^31 ticks without an epoch the 512-tick
limit applies for the few cycles until the stale frames are discarded. A board
that dies with a frame held is flushed, and its floor returns to G three cycles
later. At the largest safe L of 760 ticks a head waits at most 1,528 ticks
(6.11 us), inside the 6.14 us of the store.

A core-domain reset while board 2 is unplugged, with its link clock stopped,
leaves the link side of its frame FIFO in reset until the board returns. The
board then rejoins, and every count, bin and record matches (top-level case
reset_core_unplugged). The core side presents its read in the first link
cycle after the reset and is given no data, which meets the reset monitor's
rule of an access in that cycle. A link reset restarts ECLKSYNCB
and CLKDIVF even when the link clock is absent, and nothing repeats that
sequence when the clock returns. The simulation models do not show whether the
capture then aligns, so that case is not checked.

Budgets recomputed
------------------

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
   * - link frame capacity at 32 Mtag/s
     - 76.8%
   * - merge load at 150 MHz
     - 0.85
   * - histogram bank load
     - 0.67
   * - history read port, second review case 2, two copies
     - 0.27
   * - history read port, worst case at 100 M increments a second
     - 0.78
   * - carries, all bins together
     - at most 381 a second
   * - SDRAM bandwidth for the stream
     - 256 of 280 MB/s
   * - stream ring
     - 33.0 MB, 0.258 s at 128 MB/s
   * - EBR, with two history copies
     - 182 of 208
   * - top-edge pins
     - 56 of 56 in bank 0, 45 of 48 in bank 1
   * - link pins
     - 28 of 64 in each of banks 6 and 3

The derivations are in *Correlator specification*, section Sizes and margins.

Correlator specification
========================

The correlator is a 16-channel coincidence correlator in an LFE5U-85F in the
CABGA756 package. Release 1.0 is closed on speed grade 8 and later releases
on grade 7 with the same pinout and rates. Four front-end boards each
timestamp four detectors and send their tags over LVDS. The correlator
linearizes the fine code of each channel, adds a per-channel delay and merges the
sixteen channel streams in time order at up to 128 Mtag/s. The ordered stream
feeds three consumers:

* The pair search fills 48 selectable delay histograms of 2,048 bins with
  48-bit counts.
* The N-fold label counter counts labelled coincidences among eight chosen
  channels.
* The tag filter streams coincident tags to the host through SDR SDRAM and a
  32-bit synchronous FIFO bridge, which also carries the register bus.

This document gives the behaviour that you can observe and check. The bit
layouts of frames, epoch symbols, registers, host packets, stream records and
the SDRAM map are in *Correlator interface*, together with the outcome of
any two requests that can meet on one address or resource. A rule given
there is not repeated here.

Times are in LSB of 4 ns / 4096 (0.977 ps) unless a unit is named.

Time
----

A tag time is 44 bits wide, a 32-bit coarse count of 4 ns ticks above a
12-bit calibrated fine part. It wraps every 2^44 LSB, which is 17.18 s, so
the correlator never compares two times by their magnitude. Time ``a`` is
before time ``b`` when ``(b - a) mod 2^44`` lies in ``[1, 2^43)``, and the
signed difference ``b - a`` is the modular difference read as a 44-bit two's
complement number. Each rule below that says "before", "after", "below" or
"passes" uses this order. The rules keep any two times that are compared
within 2^43 LSB (8.6 s) of each other.

G is the correlator's own time. The reference domain counts reference periods
``n`` of 100 ns since the epoch, and the core sees ``n`` through a Gray-coded
crossing. ``G_coarse = 25 n mod 2^32`` and the G time is ``G_coarse << 12``.
Before the first epoch, ``n`` counts from the end of the power-up reset.

Board links and the board contract
----------------------------------

Each board sends a continuous sequence of 48-bit frames on four data pairs at
500 Mb/s with a forwarded 250 MHz clock, data centred on both edges. A frame
takes 24 ns, so a link carries 41.67 Mframe/s. The frame fields, the lane
order, the CRC-4 and the epoch symbols are given in *Correlator interface*,
sections Link frames and Reference and epoch pairs.

The receiver captures each lane with IDDRX2F on a 125 MHz clock that CLKDIVF
derives from the board's clock. Each link cycle yields 16 bits, four symbols,
with the earliest symbol in bits 15:12.

Frame alignment
~~~~~~~~~~~~~~~

The deframer hunts over the 12 symbol offsets of a frame. At one offset it
accepts alignment once 4 frames in a row pass the CRC and each frame's coarse
count ``c_i`` satisfies ``0 <= c_i - c_(i-1) < 4096`` modulo 2^32. On the
first failure it moves to the next offset and starts counting again. Once in
sync, 4 bad frames in a row (CRC or continuity failure) are a loss of sync,
which is counted (SYNC_LOSSES) before the hunt restarts. A CRC failure while
in sync is counted in CRC_ERRORS. Only CRC-valid frames received in sync
leave the deframer.

What a board must do
~~~~~~~~~~~~~~~~~~~~

The correlator relies on the following behaviour of the boards. The board
model of your testbench must follow it, and a board that breaks it is
declared dead as described in `Dead boards, gaps and rejoin`_.

.. list-table:: Board contract
   :header-rows: 1

   * - Item
     - Rule
   * - Frame order
     - Frames are sent in non-decreasing order of coarse count over all four
       channels of the board. The tags of one channel are sent in the order of
       their detection. Tags of different channels with equal coarse counts
       may be sent in any channel order.
   * - Watermark
     - No frame, tag or idle, carries a coarse count below that of an earlier
       frame of the board. An idle frame carries the board's current time.
   * - Idle frames
     - At least one idle frame is sent in every 1 us.
   * - Lock
     - The board locks its 250 MHz clock to the 10 MHz reference (25 coarse
       ticks a reference period). Idle frame bit 46 reports lock, and a loss
       of lock is reported within 1 us.
   * - Count valid
     - Idle frame bit 45 is set once the board has decoded a marker since it
       last locked, so its coarse count equals G minus its latency.
   * - Rate
     - At most 32 Mtag/s over the four channels, in any split between them.
   * - Latency
     - The board's latency, ``G_coarse`` minus its coarse count, stays below
       L (the LATENCY register), so its tags reach the merge before the floor
       passes them.

The board watermark after a frame is that frame's coarse count with a zero
fine part (``coarse << 12``). It is formed from the coarse count alone and
never from a raw code. A calibrated fine part always lies in 0 to 4095, so no
calibrated tag of the board can fall below the watermark.

Reference, epoch and markers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each board receives the 10 MHz reference and the epoch pair on two output
pairs of its own. Both are launched by registers in the I/O cells on one clock
net, so their skew to each other does not change between resets or builds.

The epoch pair carries one symbol per reference period. Once every 2^20
reference periods (0.105 s) it sends a marker, a start symbol followed by the
16-bit marker index, pulse-width coded one bit per period. The index tells a
relocked or power-cycled board its exact coarse count at the marker's start
edge, because 2^32 coarse ticks are 163.84 marker periods and a bare pulse
could not resolve them. A marker takes 18 reference periods (1.8 us).

When you set CONTROL bit 1 while the correlator is stopped, the reference
domain starts an epoch. The epoch is the marker with index 0, and ``n``
restarts from zero at its start edge, so G does as well. STATUS bit 1 is set
once the epoch marker has been sent completely.

Board acceptance
----------------

A board is joined or not joined. A board starts not joined after reset and
joins by the rejoin rule in `Dead boards, gaps and rejoin`_. Tag frames of a
board that is not joined are discarded and not counted. While CONTROL bit 0
(run) is clear, tag frames are discarded at the board unit and are not
counted as channel tags. Idle frames still update the watermarks, the lock
status and the latency.

A CRC-valid frame whose coarse count differs from ``G_coarse`` by more than
PLAUSIBLE coarse ticks (2,500 ticks, 10 us, at reset) is rejected and counted
in IMPLAUSIBLE. Four rejected frames in a row are a loss of sync. Without this
window, one random frame in 16 from a chattering unplugged input would pass
the CRC-4 and inject a tag with an arbitrary time.

The latency of a board is ``G_coarse - coarse`` at the first idle frame after
an epoch of a board that is joined, stored as 16 signed bits in BOARD
LATENCY. A flag records that it was measured at this epoch, and an epoch
clears the flags of all boards.

Channel calibration and delay
-----------------------------

Each channel converts its 8-bit raw fine code into a 12-bit fine part with a
table that it rebuilds continuously by code-density calibration. The method is
the one described in *A Precise High Count-Rate Multi-Channel Coincidence
Counting Instrument for Quantum Photonics Applications*, sections 2.5.5.2 and
4.3.2.1, where the count of a code over many uncorrelated hits is
proportional to its bin width. That instrument calibrates once at start-up
over 2^16 hits. Here the same window size is used, but each window builds a
new table, so the table follows temperature drift during a run.

The tags of a channel are numbered ``i = 0, 1, 2, ...`` from the last
calibration restart (CONTROL bit 4) or reset. Only tags that the channel
accepts (run set, board joined) are numbered.

* Window ``w`` holds tags ``i`` in ``[w M, (w + 1) M)`` with ``M = 2^16``,
  and counts them by raw code in 17-bit counts ``n(c)``.
* The table built from window ``w`` is
  ``entry(c) = min(4095, (2 S(c) + n(c)) >> 5)`` with ``S(c)`` the sum of
  ``n(j)`` over ``j < c``. This is ``(S + n/2) x 4096 / M``, floored. The
  minimum matters for a code above the highest code seen, whose unsaturated
  entry would be ``2 M >> 5 = 4096`` and would not fit in 12 bits.
* The table from window ``w`` converts tags ``i >= (w + 1) M + 1024`` until
  the next table takes over. The swap happens at a tag count, never at a time,
  so a model can tell which table converted each tag.
* Tags ``i < M + 1024`` use the linear table ``entry(c) = 16 c``.
* CHANNEL TABLES counts the swaps.

The calibrated and delayed time of a tag is
``((coarse << 12) + entry(code) + sign_extend(delay)) mod 2^44``, where delay
is the 20-bit signed DELAY register of the channel, from -2^19 to
2^19 - 1 LSB (about +-512 ns).

Time-order merge
----------------

Each channel presents the head of its channel FIFO (time and basis) and a
bound. The key of a channel is its head time if its FIFO holds a tag and
otherwise its bound.

The bound of a channel is its board watermark plus the channel's delay,
delayed through the channel unit in step with its tags so that it never
passes a tag still inside the channel. If that value lies before the floor
``F = (G_coarse - L) << 12``, the bound is ``F``. A channel of a dead or
not-joined board has the bound ``F``. L is the LATENCY register in coarse
ticks (500, 2 us, at reset), so the merge waits at most L for any board.

In each cycle, the smallest ``(time, channel)`` pair in lexicographic order
over all 16 keys is found. If that key is a head, the tag leaves the merge.
Equal times therefore leave in channel order. A tag at ``T`` of channel ``c``
leaves only when the keys of all lower-numbered channels are after ``T`` and
those of all higher-numbered channels are at least ``T``.

A head whose ``(time, channel)`` is below the last released pair is dropped
and counted in CHANNEL LATE. The merge also publishes a stream bound, a
monotonic lower bound of the time of any tag it releases later. The pair
search, the N-fold counter and the tag filter use it to close their windows.

G jumps back at an epoch. The merge then forgets its last released pair and
restarts its stream bound from the floor, because otherwise the first tags
after the epoch would all count as late.

The merge releases at most one tag a clock. The pair search, the N-fold counter
and the tag filter can each hold it back with their ready signals, and the
backpressure reaches the channel and frame FIFOs.

Pair histograms
---------------

Selection
~~~~~~~~~

Histogram ``h`` (0 to 47) has the key register KEY[h] with an enable bit, a
start channel, a stop channel, a start basis and a stop basis. A key whose
start and stop channels are equal never matches. If several enabled keys are
identical, only the lowest-numbered histogram counts.

Each pair of merged tags ``x`` (channel ``a``, time ``ta``, basis ``ba``) and
``y`` (channel ``b != a``, time ``tb``, basis ``bb``) increments the histogram
whose key is ``(a, b, ba, bb)`` in bin

``bin = 1024 + floor((tb - ta) / 2^k)``, valid for
``-1024 x 2^k <= tb - ta < 1024 x 2^k``,

where ``tb - ta`` is the signed modular difference and ``k`` is BIN_SHIFT
(0 to 12). The bounds are asymmetric so that bins 0 and 2,047 are both full
width. A difference of exactly ``+1024 x 2^k`` is outside the range and is
never counted, because bin 2,048 would fall into the next histogram. The
orientation ``(b, a, bb, ba)`` is a separate key with the difference
``ta - tb``. At ``k = 12`` a bin is 4 ns and the half-span
``1024 x 2^12 = 2^22`` LSB is 4.096 us.

Search by time
~~~~~~~~~~~~~~

Each merged tag is written into the history of its channel, 512 entries of
36 bits (basis and time bits 34:0). Each history is held in two copies, one
EBR each, and each copy has its own walker. A tag enters the histories at one
a clock whatever its matches.

A partner of channel ``b`` is a channel that forms an enabled key with ``b``
in either orientation. For each partner ``a`` of the new tag's channel
``b``, one walk request goes to the walker of history ``a`` with the shorter
queue (copy 0 on a tie). The walk reads history ``a`` from the newest entry
written before the new tag backwards while ``t_new - t_entry <= 1024 x 2^k``,
and it stops at the oldest valid entry. Each entry read yields up to two
increments, one for each orientation whose key is enabled and whose
difference is in range. Each unordered pair of tags is therefore found
once, by the walk of the tag that was merged later.

Each walk request takes its partner's histogram numbers from the new tag's
row of the selection table, so the 48 keys are compared once per request and
not once per entry.

A walk that reaches an entry that was overwritten before the walk read it
ends there, and PAIR_OVERRUNS counts it. Inside the rates of this
specification it does not happen (see `Sizes and margins`_).

History validity
~~~~~~~~~~~~~~~~

A history entry stores only 35 bits of time, which wrap every 2^35 LSB
(33.55 ms). Without a rule, the old entries of a channel that has been quiet
for about that long would come back into range and pair with new tags. Each
channel therefore keeps the full 44-bit time of its newest entry, and all
older entries of channel ``c`` become invalid when either of these holds:

* A new tag of ``c`` arrives, and the signed difference ``t_new - t_newest``
  lies outside ``[-2^23, 2^23]``.
* The signed difference ``stream_bound - t_newest`` lies outside
  ``[-2^23, 2^23]``. This is checked for the sixteen channels in turn, one a
  clock.

The test is two-sided so that a jump of G backwards, as at an epoch, also
empties the histories, while a stream bound that lags the newest entry by a
few cycles does not. Because ``2^23`` exceeds twice
the largest half-span (``2 x 2^22``), no pair in range is ever lost, and no
entry older than about 2^23 LSB (8.2 us) is ever compared, so the stored 35
bits never alias.

Histogram bank
--------------

Count representation
~~~~~~~~~~~~~~~~~~~~

The 48 histograms are spread over four banks. Histogram ``h`` lives in bank
``h / 12`` as local histogram ``h mod 12``, at bank address
``local x 2048 + bin``. Each bin has three parts:

.. list-table:: Bin state
   :header-rows: 1

   * - Part
     - Width
     - Held in
   * - low count
     - 18 bits
     - EBR of the bank, 24 blocks of 1K x 18
   * - pending-carry flag
     - 1 bit
     - EBR of the bank, 2 blocks of 16K x 1
   * - upper count
     - 30 bits
     - SDRAM word ``h x 2048 + bin``

The count of a bin is ``(upper + flag) x 2^18 + low``, 48 bits.

Update pipeline
~~~~~~~~~~~~~~~

Each bank runs one slot a clock. A slot has an operation (INC, READ, CLEAR
or SWEEP) and a bank address. Each cycle the slot is chosen in this order:

#. INC, from the increment input.
#. READ or CLEAR, from the readout path or the clear sequencer.
#. SWEEP, only in a cycle with nothing else to start.

A slot that starts in cycle ``t`` reads ``(low, flag)`` from the RAMs in
cycle ``t``. The data is usable ``P`` cycles later (``P`` is the read latency,
3 in the RTL), and the slot computes its result and writes it back at the end
of cycle ``t + P``. The RAM data can miss the writes of the ``P`` slots started
from ``t - P`` to ``t - 1``, so the bank keeps the results of its last ``P``
slots and at ``t + P`` uses the youngest one with the same address instead of
the RAM data. This forwarding is the only bypass. No slot waits for a repeated
address, so a hammered bin still takes one increment a clock.

An increment carries no count, so an INC slot adds 1 to the bin:

.. list-table:: Slot results
   :header-rows: 1

   * - Operation
     - Result
     - Pushed to the bank queue
   * - INC
     - If ``low < 2^18 - 1``, ``low := low + 1``. Otherwise ``low := 0``,
       and the flag is set if it was clear.
     - CARRY when ``low`` wraps and the flag was already set (it stays set)
   * - READ
     - none
     - READ with the address, ``low`` and ``flag``
   * - CLEAR
     - ``low := 0``, ``flag := 0``
     - CLEAR with the address
   * - SWEEP
     - ``flag := 0`` if it was set
     - CARRY when the flag was set

Only the pipeline writes low counts and flags. Two requests that meet on one
bin are therefore ordered by their slots, and their outcomes follow from the
table above. *Correlator interface*, section Concurrent requests, lists them.
*A Precise High Count-Rate Multi-Channel Coincidence Counting Instrument for
Quantum Photonics Applications*, section 5.3.3, observes that a counter kept
in block RAM needs several clocks for each read-modify-write and that reading
the counts out of the same RAM costs dead time. Here the forwarding removes
the first cost, and readouts that take ordinary slots remove the second.

Queue, carries and sweeper
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has one in-order queue of CARRY, READ and CLEAR requests. A slot
starts only while the queue has room for one entry more than the number of
slots in flight, so a push never finds the queue full. This queue credit is
the only stall of a bank, and it holds back all inputs of the bank.

The four bank queues are taken round robin into one request stream that
crosses to the SDRAM domain. Each bank's order is kept end to end. There,
CARRY adds 1 to the upper count, CLEAR writes 0 and READ returns the upper
count to the core, where the result ``(upper + flag) x 2^18 + low`` is formed.
Because the queue is in order, a READ sees exactly the carries that were
pushed before its slot, so the result is the bin's count at that slot.

The sweeper visits the bank addresses in turn and moves to the next address
after each SWEEP slot. At full increment load it passes each bin within
492 us, well inside the 2.62 ms between two wraps of a hammered bin, so the
sweeper clears most flags before the next wrap. A wrap that still finds the
flag set queues the carry itself.

Readout
~~~~~~~

A HIST_READ packet names a histogram, a first bin and a number of bins (see
*Correlator interface*, section Host packets). The readout path requests one
READ slot per bin in bin order and returns the results in that order. The
round-robin arbiter can pass a READ of one bank ahead of an older READ of
another bank, so READs of only one bank are outstanding at any time, and a
READ of another bank waits until all outstanding results have returned.

A HIST_READ that arrives while a clear is busy waits until the clear has
finished. If the upper counts are not valid (STATUS bit 3 clear), the
response carries status 4 and no words, and no bin is read.

Clear
~~~~~

CONTROL bit 2 clears all bins of all banks. It is accepted only while the
correlator is stopped (see `Register rules`_). Each bank runs one CLEAR slot
per address. STATUS bit 12 is set from the write until the last CLEAR request
of each bank has been passed to the SDRAM domain. After the clear, STATUS bit 3
(upper counts valid) is set, unless the SDRAM domain was reset while the
clear ran.

N-fold label counts
-------------------

Eight slots hold chosen channels (NFOLD_CHANNELS), and slot ``i`` is enabled
by NFOLD_ENABLE bit ``i``. If one channel is held by several enabled slots, a
tag of that channel belongs to the lowest of them. The pair of slots
``(i, j)`` with ``i < j`` is numbered ``p = i (15 - i) / 2 + j - i - 1``,
from ``(0, 1) = 0`` to ``(6, 7) = 27``, and has the window WINDOW[p], 16 bits
in LSB (0 to 64.0 ns).

Tags are taken in merged order. A tag of an enabled slot joins the oldest
open group that does not yet hold its slot and in which it lies within the
pair window of each member, that is ``t_tag - t_member <= W(slot_tag,
slot_member)`` for all members. Otherwise it opens a new group if fewer than
4 groups are open. If 4 are open, NFOLD_OVERFLOWS counts it and it belongs to
no group.

A group closes when the stream bound passes ``t_opener + W_max``, where
``W_max`` is the largest window between the opener's slot and any other
enabled slot. No later tag can join it then, because any later tag lies
beyond the opener's window. A closed group adds 1 to the 48-bit count
``LABEL[mask]``, where the mask has bit ``i`` set for each slot in the group.
Single-member groups are counted too.

A tag counts in at most one group, so a coincidence is counted once under one
label and needs no correction on the host. The instrument of *A Precise High
Count-Rate Multi-Channel Coincidence Counting Instrument for Quantum Photonics
Applications*, section 5.3.4, finds the largest fold from the point of view of
each channel, so the host has to remove duplicates and add the sub-folds
afterwards.

The label counts use the same merge-around-latency update as the histogram
banks and live in EBR only. CONTROL bit 3 zeroes them, while the correlator
is stopped. Reading LABEL[l] returns bits 31:0 and latches bits 47:32, which
the next read of LABEL[l] high returns.

The N-fold unit passes each merged tag on to the tag filter in merged order
with its group's final label (0 when it is in no group). A tag is held until
its group has closed, and all later tags wait behind it.

Stream
------

Tag filter
~~~~~~~~~~

A tag is a stream candidate when CONTROL bit 5 (stream enable) is set and
either RAW_MASK has its channel or LABEL_ENABLE has its label. Label 0 means
"in no group", so LABEL_ENABLE bit 0 streams all tags that are in no group.
The record carries the tag's label in all cases.

The stream rate is limited to 16 Mtag/s by a token bucket in tag time. The
bucket holds 128 tokens after reset and after an epoch, when the time record
count ``k`` also restarts from 0. For each candidate with coarse count ``tc``
it gains ``16 x (floor(tc / 250) - floor(tprev / 250))`` tokens, capped at
128, where ``tprev`` is the coarse count of the previous candidate. Both
counts are taken without the 2^32 wrap, counted from the epoch. A candidate with a token spends it and is
written. A candidate without one is dropped and counted in STREAM_DROPS.

Records
~~~~~~~

Records are 8 bytes, in four types: tag, gap, drop and time. Their fields are
in *Correlator interface*, section Stream records.

* Tag records are written once per streamed tag, in merged order.
* A drop record holds the number of tags dropped since the previous drop
  record, by the token bucket or by a full stream FIFO. It is written before
  the next tag record after any drop.
* The time record ``k`` carries ``T_k = k x 2^14 x 25`` coarse ticks
  (one each 1.64 ms, ``k`` counted from the epoch). It is written after all
  tag records with a time before ``T_k`` and before all tag records with a
  time at or after ``T_k``, and no later than when the stream bound reaches
  ``T_k``.
* Gap records are written where the event happens. Their position among the
  tag records depends on timing, so the testbench checks them apart from the
  tags.

When several records are due in one cycle they are written in this order: gap
records (lowest board first), the time record, the drop record, the tag.
While the stream FIFO is full, tags are dropped and counted, and gap, time
and drop records wait. Up to 16 gap records can wait.

SDRAM
~~~~~

The SDRAM (32 MiB, 4 banks of 4,096 rows of 512 columns of 32 bits) holds the
upper histogram counts in its first 512 KiB and the stream ring in the rest
(*Correlator interface*, section SDRAM map). The controller writes records
into the ring in order and reads them out in order towards the bridge. A full
ring fills the stream FIFO, and the tag filter then drops tags as above. The
order in which the controller serves the stream writes, the stream reads and
the upper requests is free, but each of the three keeps its own order.

Host interface
--------------

The bridge runs on the 100 MHz clock that the bridge chip drives on
``fifo_clk``. The host sends packets of 32-bit words (WRITE, READ and
HIST_READ). The device returns one response packet per request, in request
order, and STREAM packets with records from the ring. The packet formats and
status codes are in *Correlator interface*, section Host packets.

The device serves one request at a time, in arrival order. It reads the
header and the body that the header announces, carries out the request and
sends the response header with the tag of the request. Inside, the bridge
passes each register access as one request word to the register unit in the
core, over a crossing FIFO, and the register unit returns one response word
for each. A READ returns each register as it is when that word is read. A
HIST_READ response header announces two words a bin and is followed by
exactly that many words.

At the pins, host-to-device words are read while ``fifo_rxf_n`` is low, with
``fifo_oe_n`` and ``fifo_rd_n`` asserted. Device-to-host words are written
while ``fifo_txe_n`` is low, with ``fifo_wr_n`` asserted. The cycle-level
sequence of these strobes is set by the bridge RTL and its testbench.

Packets are never interleaved. A response that is ready goes out before the
next STREAM packet. The bridge announces a STREAM packet only for words that
it already holds in its own buffer, so a reset of the SDRAM domain can never
cut a packet short.

Register rules
~~~~~~~~~~~~~~

The correlator is *stopped* when CONTROL bit 0 is clear, STATUS bit 13
(pipeline idle) is set and STATUS bit 12 (clear busy) is clear. Pipeline idle
means that no channel FIFO, the merge, the pair search, the histogram banks
and their queues, the N-fold unit and the tag filter hold any tag or request.
After you clear the run bit, the pipeline drains within about L, because
the bounds of all boards reach the floor by then.

* A write to a configuration register is accepted only while the correlator
  is stopped. At any other time it is refused with status 2 and changes
  nothing.
* A CONTROL write that sets any of bits 1 to 4 (epoch, clear histograms,
  clear labels, restart calibration) is accepted only while the correlator is
  stopped. So is a CONTROL write that sets bit 0 while a clear is busy. A
  refused CONTROL write changes nothing and returns status 2.
* Bits 0, 5 and 6 of CONTROL and all bits of DOMAIN_RESET act at any time.
* The words of a WRITE packet are applied one after the other, each checked
  when it is applied. The response status is that of the first refused word,
  or 0.

Dead boards, gaps and rejoin
----------------------------

A board that is unplugged or loses lock must never stall the merge. It is
declared dead within 10 us of the moment the condition first holds at its
pins, the other channels keep counting, the gap is recorded, and the board
rejoins on relock without host action.

.. list-table:: Death conditions
   :header-rows: 1

   * - Cause bit
     - Condition
     - Bound after the condition starts
   * - 0
     - loss of frame sync in the deframer, 4 implausible frames in a row, or
       a frame lost to a full frame FIFO
     - 4 frames (96 ns) plus the crossing, under 0.2 us
   * - 1
     - no valid frame for 1 us (150 core cycles)
     - 1 us plus the crossing
   * - 2
     - an idle frame with the locked bit clear
     - the next idle frame, at most 1 us
   * - 3
     - an idle frame with the count-valid bit clear
     - the next idle frame, at most 1 us
   * - 4
     - link clock outside 125 MHz +-1%: link cycles counted over 480 core
       cycles (3.2 us) must lie in 396 to 404 (400 expected)
     - two count windows, 6.4 us
   * - 5
     - an idle frame with ``|G_coarse - coarse - latency| > 64`` ticks
       (256 ns), once the board's latency is recorded
     - the next idle frame, at most 1 us

All causes that hold in the cycle of the death are set in BOARD CAUSE. A
board that drifts without reporting it is caught by cause 5 once its time is
256 ns off. At 30 ppm that takes 8.5 ms, and the pairs of that board can be
up to 256 ns off until then.

When a board dies, the following happens.

* Its frame FIFO and its four channel FIFOs are flushed.
* Its channels take the floor ``F`` as their bound, so the merge waits at most
  L for them and the other channels keep counting.
* A gap event (kind 0, the cause, the G time) goes to the stream as a gap
  record and to GAP_LOG, and DEATHS counts it.
* The link is restarted. The core sequencer asserts ECLKSYNCB STOP, then
  CLKDIVF RST, releases RST and then STOP, 8 core cycles a step, and releases
  the link-domain reset. The deframer then hunts.

A board rejoins, with no host action, when it is in sync, its last 16 idle
frames in a row report lock and a valid count, and its time agrees with G:

* If its latency was measured at this epoch, ``|G_coarse - coarse -
  latency| <= 64`` ticks must hold.
* Otherwise, as for a board that was absent or dead at the epoch,
  ``|coarse - G_coarse| <= PLAUSIBLE`` must hold, and its latency is recorded
  at this moment.

A gap event of kind 1 with the G time is then emitted, and the board's tag
frames are accepted again. The first join after reset emits one too. A board
that was power-cycled recovers its count at the next marker, at most 0.105 s
plus 1.8 us after it has locked.

An epoch restarts G. The boards restart their count only after they have
decoded the epoch marker, so joined boards usually die at an epoch (cause 0
or 5) and rejoin by the second rule. You will see their gap records in the
stream.

When several boards emit gap events in one cycle, their gap records and
GAP_LOG entries are written in increasing board order.

Clocks, crossings and resets
----------------------------

Clocks
~~~~~~

.. list-table:: Clock domains
   :header-rows: 1

   * - Domain
     - Frequency
     - Source
   * - core
     - 150 MHz
     - EHXPLLL CLKOP from the 25 MHz oscillator on ``osc_25m``, CLKI_DIV 1,
       CLKFB_DIV 6, CLKOP_DIV 4, VCO 600 MHz
   * - SDRAM
     - 100 MHz
     - same PLL, CLKOS_DIV 6, and ``sdram_clk`` is driven by ODDRX1F
   * - reference
     - 10 MHz
     - same PLL, CLKOS2_DIV 60
   * - link ``b``
     - 125 MHz
     - CLKDIVF (divide by 2) of board ``b``'s 250 MHz clock through
       ECLKSYNCB
   * - bridge
     - 100 MHz
     - ``fifo_clk`` from the bridge chip

Out-of-context timing targets are a third above each clock: core units at
200 MHz, link units at 167 MHz, SDRAM and bridge units at 133 MHz and the
reference unit at 13.3 MHz.

Crossings
~~~~~~~~~

Each signal that crosses between domains is in the table below. nextpnr does
not honour false-path constraints, so each crossing is bounded by the routed
delay from its last source flop to its first destination flop. A Gray-coded
pointer or count and each synchronized bit must arrive within one period of
the destination clock, which keeps the bits of one Gray value from skewing
into a later sample. The output of a two-flop synchronizer is not a timed
path. A reset assertion is asynchronous and is not timed, and its release
goes through the three-flop reset synchronizer of the receiving domain.

.. list-table:: Clock crossings
   :header-rows: 1

   * - Crossing
     - From, to
     - Method
     - Routed-delay bound
   * - frame FIFO, 256 frames, write pointer
     - link ``b``, core
     - Gray pointer, two flops
     - 6.67 ns
   * - frame FIFO read pointer
     - core, link ``b``
     - Gray pointer, two flops
     - 8.0 ns
   * - link cycle count for the rate check
     - link ``b``, core
     - Gray-coded counter, two flops
     - 6.67 ns
   * - deframer events (sync loss, CRC error) and sync state
     - link ``b``, core
     - toggle pulse synchronizer, and two-flop level synchronizer
     - 6.67 ns
   * - restart sequence (ECLKSYNCB STOP, CLKDIVF RST)
     - core, link clock primitives
     - held 8 core cycles a step
     - 53 ns
   * - link-domain reset (DOMAIN_RESET bits 3:0, death)
     - core, link ``b``
     - asynchronous assert, synchronized release
     - not timed
   * - reference period count ``n``
     - reference, core
     - 32-bit Gray count, two flops
     - 6.67 ns
   * - epoch request
     - core, reference
     - toggle pulse synchronizer
     - 100 ns
   * - stream records, 64 bits
     - core, SDRAM
     - crossing FIFO, Gray pointers
     - 10 ns write pointer, 6.67 ns read pointer
   * - upper requests
     - core, SDRAM
     - crossing FIFO, Gray pointers
     - 10 ns write pointer, 6.67 ns read pointer
   * - upper responses
     - SDRAM, core
     - crossing FIFO, Gray pointers
     - 6.67 ns write pointer, 10 ns read pointer
   * - SDRAM ready, SDRAM restarted
     - SDRAM, core
     - two-flop level synchronizer, toggle pulse synchronizer
     - 6.67 ns
   * - SDRAM-domain reset (DOMAIN_RESET bit 4)
     - core, SDRAM
     - asynchronous assert, synchronized release
     - not timed
   * - stream words
     - SDRAM, bridge
     - crossing FIFO, Gray pointers
     - 10 ns each way
   * - register requests, 64 bits
     - bridge, core
     - crossing FIFO, Gray pointers
     - 6.67 ns write pointer, 10 ns read pointer
   * - register responses, 64 bits
     - core, bridge
     - crossing FIFO, Gray pointers
     - 10 ns write pointer, 6.67 ns read pointer
   * - crossing FIFO reset handshake
     - both sides of every crossing FIFO
     - four-phase handshake, two-flop synchronizers
     - one destination period
   * - power-up reset
     - PLL lock, every domain
     - asynchronous assert, synchronized release
     - not timed

A check of these bounds from the routed timing report is planned for the
full build.

Resets
~~~~~~

At power-up all domains are held in reset until the PLL locks. Each domain
has its own reset synchronizer. DOMAIN_RESET resets a link domain (bits 3:0)
or the SDRAM domain (bit 4) alone, held for 16 core cycles. The core,
reference and bridge domains are never reset alone. They are reset only
together with all other domains, at power-up and when the PLL loses lock.

Each crossing FIFO is reset as a unit. A reset on either side reaches the
other side through the handshake, both pointers clear together, and neither
port accepts a transfer until both sides are out of reset and the handshake
has completed. This also holds when one side has no clock, as on an unplugged
link. While a FIFO is in this state its write side shows not ready and its
read side shows no data.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - What it does
     - Ports meanwhile
   * - link ``b``
     - The board is dead (gap event), its FIFOs are flushed and its frame
       FIFO is reset. It rejoins by the rule above once the reset ends and
       the board is in sync again.
     - ``link_clk[b]`` and ``link_data[4b+3:4b]`` are ignored. The
       reference and epoch outputs keep running. The other boards and the
       host see no change.
   * - SDRAM
     - The SDRAM contents are lost. The controller re-initializes the device
       (200 us), the ring restarts empty, and the first record written after
       the reset is a gap record with board 0, kind 0 and cause 0x3F (stream
       restart). The upper counts become invalid (STATUS bit 3 clear) until
       the next clear. Each READ whose upper count had not returned is
       answered at once with an upper count of 0, and records and upper
       requests inside the crossing FIFOs are lost.
     - ``sdram_cke`` is low, ``sdram_cs_n`` high and ``sdram_dq`` released
       until the initialization starts. The stream FIFO accepts nothing, so
       tags are dropped and counted. The banks keep counting until a bank
       queue fills. The bridge sends no STREAM packets, and register access
       works. A HIST_READ returns status 4 and no words.
   * - core, reference, bridge
     - never reset alone
     - not applicable

At power-up the outputs are at their reset values: the SDRAM pins as above,
``fifo_wr_n``, ``fifo_rd_n`` and ``fifo_oe_n`` high, ``fifo_data`` and
``fifo_be`` released, ``fifo_reset_n`` low, and the reference and epoch pairs
low.

Pins and banks
--------------

The pin and bank plan is built from the Project Trellis database of the
LFE5U-85F in CABGA756. The pin constraint file (LPF) of
the project holds the full pin list. The table gives the banks and their pin
counts.

.. list-table:: Banks
   :header-rows: 1

   * - Bank
     - Edge
     - VCCIO
     - Pins in the package
     - Contents
     - Pins used
   * - 0
     - top
     - 3.3 V
     - 56 (28 A/B pairs)
     - SDRAM
     - 56
   * - 1
     - top
     - 3.3 V
     - 48 (24 A/B pairs)
     - bridge, 25 MHz oscillator
     - 45
   * - 7
     - left, upper
     - 2.5 V
     - 48 (12 A/B, 12 C/D pairs)
     - board 0, clock to ECLK0
     - 14
   * - 6
     - left, lower
     - 2.5 V
     - 64 (16 A/B, 16 C/D pairs)
     - board 1, clock to ECLK1
     - 14
   * - 2
     - right, upper
     - 2.5 V
     - 48 (12 A/B, 12 C/D pairs)
     - board 2, clock to ECLK0
     - 14
   * - 3
     - right, lower
     - 2.5 V
     - 64 (16 A/B, 16 C/D pairs)
     - board 3, clock to ECLK1
     - 14
   * - 4
     - bottom
     - 3.3 V
     - 24
     - LEDs
     - 4
   * - 8
     - bottom
     - configuration
     - 13
     - configuration
     - none

The package has 365 I/O pins in these banks. Each board uses seven pairs of
its bank: the forwarded clock on a PCLK pair, four data pairs, and the
reference and epoch outputs on A/B pairs, which are the pairs with true LVDS
outputs. Link inputs are LVDS25 with the 100 ohm on-die termination. The two
boards of one side use different ECLK indices, because CLKDIV_L0 and
CLKDIV_R0 take only ECLK0 of their side and CLKDIV_L1 and CLKDIV_R1 only
ECLK1.

Two pins are fixed by their function: ``osc_25m`` on B29 (URC_GPLL1T_IN,
bank 1), which is the PLL's dedicated input, and ``fifo_clk`` on A18
(PCLKT1_0, bank 1), a primary clock input.

The requirements place the bridge and the SDRAM on the top and bottom edges.
The package figure decides otherwise. The bottom edge holds bank 4 with 24
user pins and bank 8 with 13 configuration pins, 37 in all, fewer than the
SDRAM needs (56) and fewer than the bridge needs (44). The top edge holds
56 + 48 = 104 pins. The SDRAM takes all 56 pins of bank 0 (clock, CKE, CS,
RAS, CAS, WE, 2 bank, 12 address, 4 mask and 32 data pins), and bank 1 takes
the bridge (clock, 32 data, 4 byte enables and 7 control pins) and the
oscillator, 45 of 48 pins. The bottom edge keeps the slow 3.3 V signals.

Sizes and margins
-----------------

Core clock
~~~~~~~~~~

The merge releases one tag a clock and must carry 4 x 32 = 128 Mtag/s. At
150 MHz its load is 128 / 150 = 0.85, which leaves 15% for stalls from the
consumers.

Link capacity
~~~~~~~~~~~~~

Four lanes at 500 Mb/s carry 2 Gb/s, 41.67 Mframe/s of 48 bits. 32 Mtag/s is
76.8% of that, and the remaining 9.7 Mframe/s are idle frames, far more than
the one idle frame per microsecond that the board contract asks for.

Channel FIFO
~~~~~~~~~~~~

The channel FIFO of one channel must hold the tags that arrive while its head
waits for the other channels of its own board. A channel whose delay is
larger than that of a sibling channel waits until the board watermark has
moved past the difference, at most 2^20 LSB (1.024 us). If the FIFO filled
first, it would block the frame FIFO, the sibling's watermark would stop, and
the sibling's next tags would arrive below the floor and be dropped as late.
A link carries at most one frame every 24 ns, so when a board sends its tags
as it detects them, ``D`` entries of one channel span at least
``(D - 1) x 24 ns`` of board time. 1.024 us needs 44 entries. The channel
FIFO has 64 entries (1.51 us) in distributed RAM. Note that this holds only
while two tags of one channel are at least 24 ns apart. A burst of closer
tags shortens the span, and a long one can cost late drops on a sibling
channel with a smaller delay.

Frame FIFO
~~~~~~~~~~

A head can wait in the merge for up to ``L + 2^19`` LSB, that is L plus the
largest positive delay, 2.51 us at the reset value of L. The frame FIFO holds
256 frames, 6.14 us of a link at its full frame rate, so it absorbs that wait
without help from the channel FIFOs. You can raise L to about 5.6 us
(1,400 ticks) before a board at full rate can overflow its frame FIFO.

Histories
~~~~~~~~~

A walk must reach back one half-span, at most 4.096 us. At 32 Mtag/s in one
channel that is 131 entries. The 512 entries of a history span 16 us at that
rate, so a walk may wait about 11.9 us in its queue before an entry it needs
is overwritten.

A walk reads each entry in range and then one more entry, whose
difference ends the walk. Consider a channel at 32 Mtag/s with three partners at
32 Mtag/s each, all on different boards, with a 4 ns half-span and every
partner tag correlated with one tag of the channel. There are 96 M walks a
second, each reading one entry in range and one entry that ends the walk,
192 M reads a second. One read port at 150 MHz cannot serve that (load
1.28). With two copies and a walker each, each port serves 96 M reads a
second, a load of 0.64. In general the two ports of a history together
carry the tag rate of its partners plus its entries in range. That sum must
stay below 300 M a second on average, and the walk queues absorb bursts.

Histogram banks
~~~~~~~~~~~~~~~

The histograms take 100 M increments a second, all of which may land in one
bin and so in one bank. One slot a clock at 150 MHz gives a bank load of
100 / 150 = 0.67 and leaves at least 50 M slots a second for readout, clear
and the sweeper. A bank holds 24,576 bins, so the sweeper passes each bin
within 164 us when the bank is otherwise idle and within 492 us at full
increment load.

A bin wraps its low count every 2^18 increments, every 2.62 ms at 100 M a
second. Each wrap costs at most one carry, so the carries of all bins
together stay at or below 100 M / 2^18 = 381 a second. A 48-bit count wraps
after 2^48 increments, 32.6 days at 100 M a second in one bin.

SDRAM bandwidth and ring
~~~~~~~~~~~~~~~~~~~~~~~~

A 100 MHz x32 SDRAM moves 400 MB/s, about 280 MB/s at 70% efficiency.
Streaming 16 Mtag/s of 8-byte records costs 128 MB/s written and 128 MB/s
read, 256 MB/s in all, which leaves 24 MB/s for carries (about 3 KB/s),
readout and clear. A clear writes 98,304 words, about 1.4 ms at 70%. A full
readout of the 98,304 upper counts reads 393 KB.

The ring takes the SDRAM above the 512 KiB of upper counts: 33,554,432 -
524,288 = 33,030,144 bytes (33.0 MB, 4,128,768 records). At 128 MB/s it
fills in 0.258 s, so it bridges a host stall of a quarter second.

N-fold delay line
~~~~~~~~~~~~~~~~~

A tag waits in the N-fold unit until its group has closed, that is until the
stream bound passes its opener by the largest window, at most 65,535 LSB
(64.0 ns). At 128 Mtag/s, 64 ns holds 8.2 tags on average, and the Poisson
probability of more than 32 is negligible. The delay line holds 64 tags. When
it is full, the N-fold unit holds back the merge, which loses nothing.

Memory blocks
~~~~~~~~~~~~~

.. list-table:: EBR use
   :header-rows: 1

   * - Unit
     - EBR
     - Use
   * - link receivers
     - 4
     - frame FIFOs
   * - channel calibration
     - 32
     - code counts and double-buffered tables
   * - histories
     - 32
     - two copies of 512 x 36 for each channel
   * - histogram banks
     - 104
     - 24 low-count and 2 flag blocks per bank
   * - N-fold label counts
     - 2
     - 256 counts of 48 bits
   * - tag filter and SDRAM
     - 4
     - stream write and read FIFOs
   * - bridge and registers
     - 4
     - command, response and stream buffers
   * - total
     - 182
     - of 208

Protocol model results
----------------------

The histogram bank's update, carry, readout and clear protocol is to be model
checked in Murphi before its RTL is written. Two models are planned:

* A message model of the banks, the round-robin arbiter, the crossing to the
  SDRAM domain and the SDRAM, in which a message that a state does not expect
  is an error.
* A cycle-by-cycle model of one bank's pipeline with its slot priority, the
  forwarding from the last ``P`` slots and the queue credit, and no other
  stall or bypass.

They check that each increment is counted once, that only the
pipeline writes a bin's state, that readout results equal the true count and
leave in request order, that the upper counts are marked valid only when they
are known, and that all requests drain. The planned size is the smallest at
which requests collide: two banks of two bins, a 2-bit low count, bank queues
and crossing FIFOs of two entries, and one SDRAM-domain reset. No model has
been run yet. Each counterexample that a run finds will become a directed
test.

Verification status
-------------------

No testbench, model or flow run exists yet for this specification. The cases
named in the design review table are planned. The rules above are written so
that a bit-exact model can predict each bin, label count, counter and tag,
time and drop record. Gap records, STREAM packet boundaries and the cycle in
which a running readout samples a bin depend on timing and are checked apart.

Correlator specification
========================

The correlator is a 16-channel coincidence correlator in an LFE5U-85F in the
CABGA756 package. Release 1.0 is closed on speed grade 8 and later releases
on grade 7 with the same pinout and rates. Four front-end boards each
timestamp four detectors and send their tags over LVDS. The correlator
linearizes the fine code of each channel, adds a per-channel delay and merges
the sixteen channel streams in time order at up to 128 Mtag/s. The ordered
stream feeds three consumers:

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
``n`` of 100 ns in a 36-bit counter, and the core sees the low 32 bits of
``n`` through a Gray-coded crossing, together with a restart flag that is set
for the first count after each restart of ``n``. ``G_coarse = 25 n mod 2^32``
and the G time is ``G_coarse << 12``. The core takes a sample only when two
consecutive samples agree. Before the first epoch, ``n`` counts up from
2^36 - 2,048 at the end of the power-up reset (see `Resets`_).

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
count ``c_i`` satisfies ``0 <= c_i - c_(i-1) < 4096`` modulo 2^32. The first
frame of a run needs only the CRC. After each failure the hunt moves on by one
symbol and starts counting again. The four frames that establish alignment
are not passed on.

Once in sync, each frame's continuity is checked against the last frame that
was passed on. A frame that fails the CRC or the continuity test is dropped
and counts as bad, and 4 bad frames in a row are a loss of sync, which is
counted (SYNC_LOSSES). The hunt then resumes at the same offset. A CRC failure
while in sync is counted in CRC_ERRORS. Only CRC-valid frames received in sync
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
       frame of the board. An idle frame carries the board's current time,
       or, while tags wait in the board, the coarse count of the oldest
       waiting tag.
   * - Idle frames
     - At least one idle frame is sent in every 1 us.
   * - Lock
     - The board locks its 250 MHz clock to the 10 MHz reference (25 coarse
       ticks a reference period). Idle frame bit 46 reports lock, and a loss
       of lock is reported within 1 us.
   * - Count valid
     - Idle frame bit 45 is set once the board has decoded a marker since it
       last locked, so its coarse count equals G minus its latency. A board
       takes the count of a marker into its frames within 100 ticks (0.4 us)
       after the marker is complete.
   * - Rate
     - At most 32 Mtag/s over the four channels, in any split between them.
   * - Latency
     - The board's latency, ``G_coarse`` minus its coarse count, stays at
       least 25 ticks below L (the LATENCY register) in every frame, so its
       tags reach the merge before the floor passes them. In a tag frame it
       includes the time from the tag's detection to its frame, so the
       board's queue counts.

BOARD LATENCY is the smallest latency over idle frames, so you set L above
the largest BOARD[b] LATENCY by a margin of three parts: the steps of G within
one reading of BOARD LATENCY (24 ticks), the step of G by which the floor can
pass a frame that is still on its way from the pins to its board unit (25),
and the longest time from a tag's detection to its frame. With a smaller
margin the floor can pass tags of a board that keeps its latency, and they
are dropped as late. A board that sends each tag within one frame (6 ticks)
of its detection needs 55 ticks. The tags of a busy board wait in its queue
as well. The board queue model of `Dead boards, gaps and rejoin`_ takes
32 Mtag/s in Poisson arrivals over the four channels and 8 ticks from a
tag's detection to the first frame that can carry it, so every one of its
tags lies beyond 55 ticks. Over three runs of 200 simulated seconds (seeds 1
to 3, run record "Margin of L for a board's queue") it gives the following.

.. list-table:: Margin for a board at 32 Mtag/s
   :header-rows: 1

   * - Margin above BOARD LATENCY
     - Tags beyond it, a second
     - Bursts of such tags, a second
   * - 100 ticks
     - 1.15 M
     - 193,000
   * - 150 ticks
     - 28,800
     - 4,850
   * - 200 ticks
     - 703
     - 119
   * - 250 ticks
     - 16.6
     - 2.8
   * - 300 ticks
     - 0.37
     - 0.053
   * - 325 ticks
     - 0.025
     - 0.010
   * - 350 ticks
     - none in 600 s
     - none in 600 s

The longest time from detection to frame was 292 ticks, so a margin of 350
ticks (1.4 us) covers a board at its rated load. A tag beyond the margin is
late only when the steps of G also fall against it, so late tags are fewer
than the table gives. Because L must stay below about 760 ticks (see `Frame
FIFO`_), a board at its rated load can have a BOARD LATENCY of at most 410
ticks (1.64 us).

The board watermark after a frame is that frame's coarse count with a zero
fine part (``coarse << 12``). It is formed from the coarse count alone and
never from a raw code. A calibrated fine part always lies in 0 to 4095, so no
calibrated tag of the board can fall below the watermark.

Reference, epoch and markers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each board receives the 10 MHz reference and the epoch pair on two output
pairs of its own. Both are launched by registers in the I/O cells on one clock
net, so their skew to each other does not change between resets or builds.
The reference is high in the first half of each period and low in the second.

The epoch pair carries one symbol per reference period. Once every 2^20
reference periods (0.105 s) it sends a marker, a start symbol followed by the
16-bit marker index, pulse-width coded one bit per period. The index tells a
relocked or power-cycled board its exact coarse count at the marker's start
edge, because 2^32 coarse ticks are 163.84 marker periods and a bare pulse
could not resolve them. A marker takes 18 reference periods (1.8 us). What an
epoch does is described in `Epoch`_.

Board acceptance
----------------

Frames that leave the deframer reach the core through the board's frame
FIFO, two words of 28 bits a frame. The FIFO is a crossing of 16 words in
distributed RAM, which only bridges the clocks, followed by a store of 512
words in one EBR in the core domain, so it holds 264 frames. The store is read
through the EBR's output register into a queue of four words, whose head the
core joins into frames. The store takes and delivers one word a core cycle
(150 Mword/s), and the link delivers at most two words every 24 ns (83
Mword/s).
The crossing therefore holds no more than the words of its pointer round
trip, about seven, until the store is full.

Each frame carries a 12-bit stamp of its arrival, so the core compares it
with G as it stood when the frame arrived (the current G less the time that
the frame waited in the FIFO). The plausibility, drift, latency and join tests
below all use that G. A frame that finds the crossing full, which happens only
once the store holds 512 words, is dropped, counted in BOARD FRAME_OVERFLOWS
and the board is declared dead with cause bit 0. The link side counts these
losses in a free-running Gray counter, and the core adds up its steps in a
counter of its own domain. The board unit takes one frame every two core
cycles (75 Mframe/s), well above the link's frame rate.

The store and the queue are emptied whenever the crossing's read side is not
active, that is from a reset of either side until the crossing's handshake
has completed, so a reset of the link domain or a death empties everything
between the pins and the board unit. While the store is emptied it takes no
word from the crossing and shows no word to the core.

A CRC-valid frame whose coarse count differs from ``G_coarse`` by more than
PLAUSIBLE coarse ticks (2,500 ticks, 10 us, at reset) is rejected and counted
in IMPLAUSIBLE. Four rejected frames in a row add one to SYNC_LOSSES and are
a loss of sync. Without this window, one random frame in 16 from a chattering
unplugged input would pass the CRC-4 and inject a tag with an arbitrary time.

Every plausible frame, tag or idle, updates the board watermark, whether or
not the board is joined and whatever the run bit. FRAMES counts every frame
that the board unit decides on. A board is joined or not joined, and it
starts not joined after reset. Tag frames of a board that is not joined are
discarded. While CONTROL bit 0 (run) is clear, tag frames are discarded as
well and are not counted as channel tags, and idle frames still update the
watermark, the lock status and the latency.

The latency of a board is the smallest ``G_coarse - coarse`` over the 16
joining idle frames, stored as 16 signed bits in BOARD LATENCY, so that the
queue delay of one frame never sets it. It is recorded when a join completes
while no latency is known, and it is kept until the next reset or epoch. A board
that dies and rejoins keeps its latency.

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
  the next table takes over. CHANNEL TABLES steps when the tag count reaches
  ``(w + 1) M + 1024``, and the tag with that number is the first one
  converted by the new table. The swap happens at a tag count, never at a
  time, so a model can tell which table converted each tag.
* Tags ``i < M + 1024`` use the linear table ``entry(c) = 16 c``.

A calibration restart acts on every channel at once. Numbering returns to 0
and the linear table returns. Because CONTROL bit 4 is accepted only while
the correlator is stopped, no tag is numbered around the restart. The
restart clears the code counts in two halves. The channel holds back its
tags while the half of the first window is cleared, 256 core cycles (427
coarse ticks), and the tags wait in the frame FIFO. That hold stays below
the 512 ticks by which the board's floor may follow a held frame (see
`Channel FIFO and bound`_), so the held tags are not late. The other half is
cleared in the cycles in which no tag is counted, as a table build is, and
the 512-tag guard below holds the tags if that clear has not ended by then.

The code counts of the two windows in progress lie in the two halves of one
count memory. When a window ends, its table is built in 256 steps, each of
which reads one count of the finished half, adds it to the running sum and
writes the count back as zero. A counted tag takes the memory's port first
and a build step takes a cycle in which no tag is counted, so the tags of the
new window keep arriving during the build and are counted in the other half.
A table build holds back no tag.

The build must end before the swap at tag ``(w + 1) M + 1024``. If it is
still running when 512 tags of the new window have been counted, the channel
holds back its tags until the build ends. At most three more tags arrive
after that point, so the table is complete more than 500 tags before the swap. The
board unit takes one frame every two core cycles, so a build ends within 512
core cycles of its window end, with at most 256 tags of the new window
counted, and this hold never happens in the correlator. It happens only when
a channel unit is given a tag in more than half of the cycles, as its unit
testbench does.

The calibrated and delayed time of a tag is
``((coarse << 12) + entry(code) + sign_extend(delay)) mod 2^44``, where delay
is the 20-bit signed DELAY register of the channel, from -2^19 to
2^19 - 1 LSB (about +-512 ns).

A tag whose calibrated time is below an earlier tag of its own channel is
dropped and counted in CHANNEL LATE, unless an epoch or a DELAY write came
between them (see
`Epoch`_). This can happen after a table swap inside one coarse tick. Equal
times are not late.

Channel FIFO and bound
~~~~~~~~~~~~~~~~~~~~~~

Each channel holds its converted tags in a channel FIFO of 64 entries and
presents the oldest of them to the merge as its head. The frame FIFO of the
board absorbs every longer wait (see `Sizes and margins`_).

The FIFO is a front of 16 entries in distributed RAM and a back in one EBR. A
tag goes to the back while the back holds tags or the front is half full, and
to the front otherwise. The back refills the front three cycles after each
read, so the front never empties while the back holds a tag, and the head
loads exactly as from a single FIFO. An entry keeps the basis and time bits
34:0. The head takes bits 43:35 from the inside bound described below, which
is correct while every tag inside lies within 2^33 LSB (8.4 ms) of that bound.
A head waits in the merge for no more than ``L + 512`` coarse ticks plus
``2^20`` LSB, far less.

With its head, each channel presents a bound, a time that no later tag of the
channel can fall below. The bound must never pass a tag that is still inside
the channel unit, the channel FIFO included, and the merge must never see a
bound above a tag that becomes a head later, also in the cycle after a pop in
which the FIFO output is empty.

* While a tag is inside the unit, the bound lies below every tag inside. It
  is the time of the last head that was taken, less 4095, or the watermark of
  the frame that entered while the unit was empty. A bound equal to the
  oldest tag's time is also correct.
* While the unit is empty, the bound is the board watermark plus the
  channel's delay, but never before the channel's floor
  ``F = ((G_F - L) << 12) + delay``. The floor applies to the board's time
  before the delay is added, so a tag of a board that keeps its latency lies
  above it at any delay.
* A channel of a dead or not-joined board has the bound ``F``.
* A DELAY write makes the channel forget the board's latest frame, whose
  watermark carried the old delay, so an empty channel has the bound ``F``
  with the new delay until the board's next frame.

L is the LATENCY register in coarse ticks (500, 2 us, at reset). ``G_F`` is
``G_coarse`` while the board unit holds no frame. While it holds one, ``G_F``
is G at that frame's arrival (see `Board acceptance`_), but never more than
512 coarse ticks (2.05 us) behind ``G_coarse``. The board unit holds back a
tag frame while the channel unit of that tag holds 62 tags or more, two short
of its FIFO's 64 entries, for example while the merge is held back
downstream. The frames behind it wait in the frame FIFO. Their tags would
fall below a floor taken from ``G_coarse``, although the board met its
latency, so the floor follows the frames' arrival instead. The clear after
a calibration restart holds back frames for at most 256 core cycles (427
ticks), within this limit, and a table build holds back no frame (see
`Channel calibration and delay`_). The 512-tick
limit keeps a board whose channel FIFO is full from stalling the merge, so
no bound trails ``G_coarse`` by more than ``L + 512`` coarse ticks plus
``2^19`` LSB.

Time-order merge
----------------

The key of a channel is its head time if it presents a head and otherwise its
bound. In each cycle, the smallest ``(time, channel)`` pair in lexicographic
order over all 16 keys is found. If that key is a head, the tag leaves the
merge. Equal times therefore leave in channel order: a tag at ``T`` of
channel ``c`` leaves only when the keys of all lower-numbered channels are
after ``T`` and those of all higher-numbered channels are at least ``T``.

The merge point is the largest key that the merge has released or passed on
as a bound since the last reset, epoch or DELAY write. A head whose
``(time, channel)`` is below the merge point, judged at the output of the
merge tree, is dropped and counted in CHANNEL LATE. The
late pulse follows the head by several cycles. Each compare uses the sign of
the 44-bit difference, so the live keys must stay within 2^43 LSB of each
other, which the floor ensures.

The merge also publishes a stream bound, a lower bound of the time of every
tag that it releases later. It is the time of the oldest tag waiting at the
output of the tree, or otherwise the time of the merge point. Until the
merge's warm-up ends, 33 core cycles after reset, an epoch or a DELAY write,
it follows the reset value of G or the times before the restart, so it is
valid only from then on. It is monotonic while it is valid.

A DELAY write restarts the merge point, because the tags of the next run can
lie below it by as much as the delay was lowered. The correlator is stopped
then, so no tag is in flight, and the warm-up ends long before a tag of a
run that is set in the next packet reaches the merge. The first tags of that
run can therefore lie below tags and a time record streamed before the DELAY
write, by at most the amount by which the delay was lowered. The pair search
then sees a step backwards from the previous merged tag, which empties every
history (see `History validity`_), so no pair spans such a step.

The merge is a tree of 15 two-input nodes above 16 input buffers, one per
channel. Each node holds, for either side, a head and the item behind it,
and keeps in a flag the order of every left item against every right item.
Each flag is loaded from a subtract of the inputs of the two registers that
it relates, so that only an input mux and one 44-bit subtract lie between
registers and the order of a new item is known in the cycle that it arrives. The node decides
the take of the next cycle from these flags in three LUT levels, and a take
needs room at the node's output whether or not the parent takes anything.
The check against the merge point is made a cycle ahead as well, on the key
that enters the root, once against the root key and once against the point.
The next cycle picks one of the two by whether the point moved.

A tag leaves the tree into an output FIFO of eight entries. The root takes
from the tree only while the root register, the stage behind it and the FIFO
hold six tags or fewer, with a tag popped from the FIFO or dropped as late
counted for one cycle more. This leaves room for one tag a clock. A head
offered to an empty merge after warm-up appears at the output 16 core cycles
later.

One tag stage follows the merge and feeds both the pair search and the N-fold
counter. The bound that both see is the time of the tag held in that stage,
or the merge's stream bound while the stage is empty, so the bound never
exceeds the time of the tag that is presented with it. A valid flag goes with
the bound from the merge through this stage and the N-fold unit to the tag
filter. It is clear from a reset, an epoch or a DELAY write until the merge's
stream bound is
valid, and neither the N-fold unit nor the tag filter takes a bound while it
is clear. The pair search needs no flag, because no tag reaches it before the
bound is valid and its histories are empty until then. The merge releases at
most one tag a clock. Each consumer can hold it back with its ready signal,
and the backpressure reaches the channel and frame FIFOs.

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
(0 to 12, and a written value above 12 acts as 12). The bounds are asymmetric
so that bins 0 and 2,047 are both full width. A difference of exactly
``+1024 x 2^k`` is outside the range and is never counted, because bin 2,048
would fall into the next histogram. The orientation ``(b, a, bb, ba)`` is a
separate key with the difference ``ta - tb``. At ``k = 12`` a bin is 4 ns
and the half-span ``1024 x 2^12 = 2^22`` LSB is 4.096 us.

Search by time
~~~~~~~~~~~~~~

Each merged tag is written into the history of its channel. A history holds
one ring of 512 entries for the basis that its channel's enabled keys use, or
two rings of 256 entries, one for each basis, when they use both. A tag of a
basis that no enabled key uses on its channel can never pair and is not
stored. An entry keeps time bits 23:0, and its basis is that of its ring.
Each history is held in two copies, one EBR each, and each copy has its own
walker. A tag enters the histories at one a clock whatever its matches.

A partner of channel ``b`` for basis ``bb`` is a channel that forms an enabled
key with ``b`` in either orientation with ``bb`` on the side of ``b``. For
each partner ``a`` of the new tag's channel and basis, one walk request goes
into the walk queue of history ``a`` if at least one ring of ``a`` is walked.
A ring is walked when an enabled key of the pair has that ring's basis on the
side of ``a`` and the ring's newest entry is in range. The walk queue holds 16
requests, and both walkers of the history serve it, copy 0 first. Each walker
holds one request ahead and walks its rings one after the other, basis 0
first. A walk reads a ring from the newest entry written before the new tag
backwards while ``t_new - t_entry <= 1024 x 2^k``, and it stops at the oldest
valid entry. When only the newest entry, or only the newest two entries, are
in range, the walk knows its length and reads exactly those. Otherwise its
reads are pipelined, so it reads two entries past the first one out of range
and discards them. Each entry in range yields up to two increments, one for
each orientation whose key is enabled and whose difference is in range. Each
unordered pair of tags is therefore found once, by the walk of the tag that
was merged later. The order in which increments reach the banks is free.

Each walk request takes from the new tag's row of the selection table which
of its partner's four orientations (forward or reverse, for either entry
basis) have an enabled key, so the 48 keys are compared once per request and
not once per entry. The increments of the 32 walkers are collected by round
robin in registered stages of at most four inputs, one increment a clock
from the last stage. That stage looks up the histogram of each increment by
orientation (start and stop channel and basis) in a table of 1,024 entries
in one EBR, forms its bin and passes it to its bank. The build of the
selection table writes this table too.

The pair search holds back the merge while any walk queue holds more than 9
requests, from two cycles after the queue reached that level, and for about
75 cycles after reset while it builds the selection table. It compares one
key a clock with the keys that the table was built from, so it notices a KEY
write within 52 cycles and then rebuilds the table in the same way. The
register unit holds the response of a KEY write until it has been noticed, so
no tag of a later run meets the old table. A tag takes about 30 core cycles
from its acceptance to its first increment at a bank.

A walk that reaches an entry that was overwritten before the walk read it
ends there, and PAIR_OVERRUNS counts it. An entry whose slot is written in
the cycle of its read counts as overwritten. The test uses a 14-bit write
index per ring, so a walk must start within 16,128 writes of its ring.
Several overruns in one cycle count once. Inside the rates of this
specification no overrun happens (see `Sizes and margins`_).

History validity
~~~~~~~~~~~~~~~~

A history entry stores only 24 bits of time, which wrap every 2^24 LSB
(16.4 us). Without a rule, the old entries of a channel that has been quiet
for about that long would come back into range and pair with new tags. Each
channel therefore keeps the full 44-bit time of its newest entry, and each
ring the low 25 bits of its own newest entry. The entries of a ring become
invalid when either of these holds:

* A merged tag of any channel arrives, and the difference
  ``t_new - t_newest`` to the ring's newest entry lies outside
  ``[0, 2^23]``. The next tag of that ring then starts it anew.
* The signed difference ``bound - t_newest`` to the channel's newest entry
  is positive and above ``2^23``. This is checked for the sixteen channels
  in turn, one a clock, and it empties both rings of the channel. The bound
  is the stream bound while no accepted tag waits before the pair search's
  decide stage, and otherwise the time of the tag decided last, so it never
  passes a tag that has not yet made its requests. A newest entry never lies
  far ahead of the bound, because merged tags follow the stream bound and an
  epoch empties every history.

The first test takes only the step from the previous merged tag on the full
44 bits. Because the merge releases tags in time order, a step outside
``[0, 2^23]``, forwards or backwards, empties every history, and otherwise
25 bits of the times give each difference exactly. Consecutive entries of a
valid ring therefore lie within 2^23 of each other. A ring whose newest
entry is more than 2^23 behind a tag is out of range for that tag and every
later one, so testing each ring instead of each channel changes no count.
A rebuild of the selection table, which can change the rings, empties every
history as well.
Because ``2^23`` exceeds twice the largest half-span (``2 x 2^22``), no pair
in range is ever lost, and no entry more than ``2^22 + 2^23`` LSB (12.3 us)
from the new tag is ever compared, so the stored 24 bits never alias.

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

Slot order is acceptance order, so an increment accepted in the same cycle
as a readout counts as the earlier of the two.

The low-count and flag RAMs lie in block RAM rows far from the rest of the
bank, so every path to and from them is registered at the rows. A slot chosen
at the start of cycle ``t`` (stage 0) passes these stages:

.. list-table:: Bank pipeline
   :header-rows: 1

   * - Cycle
     - Stage
   * - ``t + 1``
     - Read address in the request register of its group of six low RAMs and
       of its flag RAM. The RAMs take it at the end of the cycle.
   * - ``t + 3``
     - Word in the RAM output register.
   * - ``t + 4``
     - Selected word in the group register (zero in the other groups).
   * - ``t + 5``
     - OR of the four groups in the return register.
   * - ``t + P``
     - Compute, with ``P = 5`` (READ_LATENCY).
   * - ``t + P + 1``
     - Result register.
   * - ``t + P + 2``
     - Write request register at the RAM rows, whose RAMs take the write at
       the end of the cycle, and the push towards the bank queue.

A slot started ``d`` cycles later reads at the end of cycle ``t + d + 1``, so
it sees this write only when ``d > P + 1``. The bank therefore keeps the
results of its last ``P + 1 = 6`` cycles (an empty cycle keeps an invalid
entry), and a slot computing in ``t + P`` uses the youngest one with its
address instead of the RAM data. The oldest of them is the write that lands
on the read's own edge. This forwarding is the only bypass, and the result
does not depend on the EBR's read-during-write mode. No slot waits for a
repeated address, so a hammered bin still takes one increment a clock.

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
slots in flight. The count of slots in flight includes the slot that
completes in the current cycle, and the room is taken at the start of the
cycle, ignoring a pop in that cycle. A push therefore never finds the queue
full. The queue holds 32 entries. A slot holds one of them from stage 0
until its entry leaves the queue, or through stage ``P + 2`` if it pushes
nothing, so a full pipeline holds ``P + 3 = 8`` of them. This queue credit
is the only stall of a bank, and it holds back all inputs of the bank.

The four bank queues are taken round robin into one request stream that
crosses to the SDRAM domain. Each bank's order is kept end to end. There,
CARRY adds 1 to the upper count modulo 2^30, CLEAR writes 0 and READ returns
the upper count to the core, where the result ``(upper + flag) x 2^18 + low``
is formed. Because the queue is in order, a READ sees exactly the carries
that were pushed before its slot, so the result is the bin's count at that
slot. BANK_HIGH_WATER records the largest occupancy of each bank queue since
reset or the last counter clear. Increments take no queue entry, so only
wraps, readouts and clears raise it. A clear or a long readout fills a bank
queue to the 28 entries that its credit allows, so you read the mark of a
run after the stop and before any readout.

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
another bank, so a readout is accepted only while every outstanding readout
is in the same bank, and results leave in request order.

A readout is not accepted while a clear runs, and a clear starts only once no
readout is outstanding. A HIST_READ that arrives during a clear therefore
waits until the clear has finished.

Clear
~~~~~

CONTROL bit 2 clears all bins of all banks. It is accepted only while the
correlator is stopped (see `Register rules`_), and the clear starts only
once the pair search is idle. Each bank runs one CLEAR slot per address.
STATUS bit 12 is set from the write until the last CLEAR request of each bank
has been passed to the SDRAM domain.

Upper count validity
~~~~~~~~~~~~~~~~~~~~

The upper counts are valid (STATUS bit 3) only when every upper count in
SDRAM is known. They are not valid after reset, and they become not valid
when an SDRAM-domain reset is requested. They become valid at the end of a
clear, but only if no SDRAM-domain reset happened since that clear started.

When the SDRAM domain restarts, every READ that had already left towards the
SDRAM is answered at once with an upper count of 0. READs still in a bank
queue go to the restarted SDRAM. A readout result is exact only if the upper
counts were valid both when the readout was accepted and when its result
returned. Otherwise HIST_READ returns status 4 and no words, and no bin is
read.

N-fold label counts
-------------------

Eight slots hold chosen channels (NFOLD_CHANNELS), and slot ``i`` is enabled
by NFOLD_ENABLE bit ``i``. If one channel is held by several enabled slots, a
tag of that channel belongs to the lowest of them. The pair of slots
``(i, j)`` with ``i < j`` is numbered ``p = i (15 - i) / 2 + j - i - 1``,
from ``(0, 1) = 0`` to ``(6, 7) = 27``, and has the window WINDOW[p], 16 bits
in LSB (0 to 64.0 ns). The unit keeps a copy of the windows by slot, which it
rebuilds continuously, and a change of WINDOW or NFOLD_ENABLE reaches that
copy within 140 core cycles. The register unit holds the response of such a
write until then, so the first tag of a later run already finds the new
windows.

Tags are taken in merged order. A tag of an enabled slot joins the oldest
open group that does not yet hold its slot and in which it lies within the
pair window of each member, that is ``t_tag - t_member <= W(slot_tag,
slot_member)`` for all members. Otherwise it opens a new group if fewer than
4 groups are open. If 4 are open, NFOLD_OVERFLOWS counts it and it belongs to
no group.

The closing span ``W_max`` of a group is the largest window between the
opener's slot and any other enabled slot. A group closes in any of these
cases:

* The stream bound lies strictly after ``t_opener + W_max``.
* A merged tag lies strictly after ``t_opener + W_max``. The tag closes such
  groups before it is placed, so the number of open groups never depends on
  when the stream bound arrives.
* The merged tag is the 48th after the opener, counting tags of every
  channel. The group closes before that tag is placed. This keeps the 64-tag
  delay line from filling and never happens at the rated input (see `Sizes
  and margins`_).

No later tag can join a group that has closed by its span, because any later
tag lies beyond the opener's window. A group's place among the four is freed
only when the group has closed by one of these rules. A closed group adds 1
to the 48-bit count ``LABEL[mask]``, where the mask has bit ``i`` set for
each slot in the group. Single-member groups are counted too.

A tag counts in at most one group, so a coincidence is counted once under one
label and needs no correction on the host. The instrument of *A Precise High
Count-Rate Multi-Channel Coincidence Counting Instrument for Quantum Photonics
Applications*, section 5.3.4, finds the largest fold from the point of view of
each channel, so the host has to remove duplicates and add the sub-folds
afterwards.

The label counts use the same merge-around-latency update as the histogram
banks and live in EBR only. CONTROL bit 3 zeroes them, while the correlator
is stopped. The clear writes one label a core cycle in ascending order, from
label 0 to label 255, so it takes about 260 core cycles (1.7 us). Reading
LABEL[l] returns bits 31:0 and latches bits 47:32, which the next read of
LABEL[l] high returns.

The update copy and the host copy of the counts are both read through the
output register of their EBR, so an update takes its count from up to four
updates still in flight, and the host copy returns a count three core cycles
after the register unit presents its label. The word that an EBR port reads
while the other port writes it is not relied on, so a host read that meets
the write of its own label takes the written count from the update pipeline.

The N-fold unit passes each merged tag on to the tag filter in merged order
with its group's final label (0 when it is in no group), together with a
stream bound consistent with that output. That bound is valid once the unit
has released a tag or taken a valid input bound since the last reset or epoch.
A tag is held in the delay line until its group has closed, and all later
tags wait behind it.

Stream
------

Tag filter
~~~~~~~~~~

A tag is a stream candidate when CONTROL bit 5 (stream enable) is set and
either RAW_MASK has its channel or its label is not 0 and LABEL_ENABLE has
that label. Label 0 means "in no group" and never streams a tag, so
LABEL_ENABLE bit 0 has no effect. The label field of a tag record holds the
tag's label only when that label is enabled, and 0 otherwise.

The stream rate is limited to 16 Mtag/s by a token bucket in tag time. The
bucket holds 128 tokens after reset and after an epoch. Every candidate
updates the bucket, whether it is then written or dropped. A candidate with
coarse count ``tc`` gains ``16 x (floor(tc / 250) - floor(tprev / 250))``
tokens, capped at 128, where ``tprev`` is the coarse count of the previous
candidate. Both counts are taken without the 2^32 wrap. The hardware keeps a
count of the wraps of G since reset or the last epoch for this purpose, so
the wrap is not a period boundary of its own. The first candidate after reset
or an epoch, every candidate 2,048 ticks or more after the previous one and
every candidate before the previous one refill the bucket to 128.

A candidate with a token spends it and is written. A candidate without one is
dropped and counted in STREAM_DROPS. A candidate that gets a token but finds
the record queue full still spends the token, and it is dropped and counted
in the same way.

Records
~~~~~~~

Records are 8 bytes, in four types: tag, gap, drop and time. Their fields are
in *Correlator interface*, section Stream records.

* Tag records are written once per streamed tag, in merged order.
* A drop record holds the number of tags dropped since the previous drop
  record. It is written immediately before the next tag record after any
  drop, and after any time record due before that tag.
* The time record ``k`` carries ``T_k = k x 2^14 x 25`` coarse ticks (one
  each 1.64 ms, ``k`` counted from 0 at reset and at each epoch). It is
  written once a tag has a coarse count at or after ``T_k``, or once a valid
  stream bound is at or after ``T_k`` and within 2^17 ticks of ``G_coarse``.
  It therefore follows every tag record before ``T_k`` and precedes every tag
  record at or after ``T_k``. The first tags of a run set right after a DELAY
  was lowered are the exception, and can follow a time record that lies above
  them by at most the amount lowered (see `Time-order merge`_).
* Gap records are written where the event happens. Their position among the
  tag records depends on timing, so the testbench checks them apart from the
  tags.

Before a tag record come the time records that its tag has reached, then the
drop record, then the tag. Time, gap and restart records are written whether
or not stream enable is set.

Tag, time and drop records pass through a queue of 16 records. Each board has
one holding register for its gap record, and the gap records enter a queue of
16 records of their own, lowest board first. While the stream FIFO is full,
tags are dropped and counted, and gap, time and drop records wait. The tag
filter counts the time records that the stream bound passes while they wait,
so a wait of any length, also beyond 2^31 ticks, ends with every record that
fell due written in order of ``k`` ahead of the next tag.

SDRAM controller
----------------

The SDRAM (32 MiB, 4 banks of 4,096 rows of 512 columns of 32 bits) holds the
upper histogram counts and the stream ring (*Correlator interface*, section
SDRAM map). The upper counts take rows 0 to 191 of SDRAM bank 0, and the ring
takes every word from 131,072 on. The controller writes records into the ring
in order and reads them out in order towards the bridge. A full ring fills
the stream FIFO, and the tag filter then drops tags as above.

Burst policy
~~~~~~~~~~~~

The device runs with burst length 1, so the controller forms bursts by issuing
one READ or WRITE command a cycle, and it leaves rows open.

* Stream writes and stream reads move up to 64 words a burst, never across the
  end of a row.
* The controller serves three jobs round robin: stream write, stream read and
  upper requests. An upper job can take up to 31 requests in a row before it
  yields.
* Upper requests are served one at a time in arrival order, and CARRY adds 1
  modulo 2^30. A READ waits while the response queue holds 15 answers.
* CLEARs are collected per histogram bank into runs of up to 64 consecutive
  addresses inside one row, and each run is written as one burst. A run is
  written once it is full, at the end of its row, before any other upper
  request, or once no request has come for 15 cycles. No other upper request
  passes a run that is still open, so the order inside each histogram bank
  holds.
* A refresh is owed every 1,400 cycles (14 us, against the 15.6 us that
  4,096 rows in 64 ms allow).

The order in which the controller serves the stream writes, the stream reads
and the upper requests is free, but each of the three keeps its own order.

Decision timing
~~~~~~~~~~~~~~~

The controller takes every scheduling decision from registered figures, so
that no decision chains through another in the same cycle. This delays some
commands by a cycle or two against a controller that decides at once, and
every rule of this section and of the assumed figures below still holds.

* An upper request waits one cycle in an input register, where it is compared
  with the run of its bank. It then joins that run or enters the request
  register, so the controller still takes one request a cycle. A CLEAR that
  waits in the request register for the run of its bank to be written starts
  the new run one cycle after that run is written.
* A job is chosen in the cycle before IDLE from the wanted flags of that
  cycle, so a run is first considered two cycles after it is marked, and a
  READ or CARRY one cycle after it enters the request register.
* After a stream read job, the next stream read job is chosen two cycles later
  than another job could be. The flag that judges the buffer room is held low
  during a read job, because it would miss the job's last reads.
* The first cycle of a job loads the state of its bank, so the first command of
  a job comes at least two cycles after IDLE. After an ACTIVE or PRECHARGE the
  state is loaded again in the next cycle. This costs no time, because tRCD
  and tRP are two cycles each.
* The staging queue of records in the SDRAM domain takes at most 15 records,
  one fewer than it holds, because its room is judged a cycle late. The ring
  still fills to its last word.

Pin registers
~~~~~~~~~~~~~

Every SDRAM pin has a register in its I/O cell. The controller decides the
commands, the address, the masks, the write data and the DQ enable in its own
registers, and the output and tristate registers of the pads load them at
every edge without a clock enable. Every output therefore reaches its pad one
cycle after the controller decides it, and the commands, their data and the
DQ enable keep their cycle alignment at the pins. The input register of each
DQ pad samples the read data, and the controller takes it from there. A READ's
word is taken at the fifth edge after the controller loads the READ, CAS
latency plus two, one edge later than with registers in the fabric. An upper
READ or CARRY therefore holds the request register one cycle longer.

The I/O registers take their reset values at configuration and whenever the
SDRAM-domain reset is asserted, at once and without a clock edge, so the
device sees a command inhibit with CKE low from power-up until the controller
starts its power-up wait.

.. list-table:: SDRAM pins from configuration and in reset
   :header-rows: 1

   * - Pin
     - Value
   * - ``sdram_cke``
     - low
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - high (command inhibit)
   * - ``sdram_ba``, ``sdram_a``
     - all ones
   * - ``sdram_dqm``
     - 1111
   * - ``sdram_dq``
     - released

A reset that is asserted while a command is on the pins can cut that command
short at the device, which may then decode it as another command. This does
no harm, because the controller initializes the device again after every
reset and the SDRAM contents are lost anyway.

Ring level
~~~~~~~~~~

The controller keeps the ring level, the number of 32-bit words written into
the ring and not yet read towards the bridge, two words a record. It changes
by at most one word a cycle and lies between 0 and the 8,257,536 words of the
ring. The core receives a copy through a request and answer handshake. The
core toggles a request, the SDRAM side sees it through two flops, loads the
copy and toggles its answer on the same edge, and the core sees the answer
through two flops, takes the copy and toggles the next request. The copy
therefore never changes while the core samples it. One round takes at most
three SDRAM cycles and three core cycles (50 ns), so the copy that the core
holds is at most two rounds old (100 ns). With the two return stages and the
four core cycles of the read pipeline (40 ns) this gives the 0.15 us bound of
RING_LEVEL.

None of these flops is reset, so an SDRAM-domain reset cannot leave the
request and the answer out of step. The reset clears the level itself, and
the copy follows it.

External timing budget
~~~~~~~~~~~~~~~~~~~~~~

Each external interface is budgeted from two kinds of figures. The routed
figures are the pin delays of the routed design of commit c96d7a7 on seeds 1
to 4, which scripts/sta.py reads from the SDF that nextpnr writes (run record
"Endpoint timing of the routed whole design"). They run from a launching
register to the pad cell, or from the pad cell to a capturing register. The
SDF holds neither the I/O buffers nor the clock tree, and it gives an I/O
register no clock to out, only a fixed wire to its pad of 0.10 ns from an
output register or ODDRX1F and 0.05 ns from a tristate register or to an input
register. Those wires are the same on every seed of c96d7a7, and the SDRAM
controller placed and routed alone on its pins at 03a81ba shows them on every
SDRAM pin (run record "SDRAM pins in I/O cell registers"). The rest of an
I/O-cell path is taken from the assumed figures below. A negative margin is a
budget that does not close.

Since the RTL of commit 03a81ba every SDRAM and bridge pin is launched or
sampled by a register in its I/O cell, so the SDF gives every pin path the
fixed wire wherever the logic behind it is placed. The routed design of
4258b18 shows exactly that on all four seeds: every SDRAM, bridge, link,
reference and epoch pin has its 0.05 or 0.10 ns wire, and only
``fifo_reset_n`` and the LEDs leave from fabric registers (run record
"Release run of 4258b18"), and the eight seeds of 2407f7a show the same (run
record "Full-size run of 2407f7a"). The budgets below are therefore recomputed for
03a81ba from the fixed wires and the assumed figures alone, and each table
gives the margin of c96d7a7, where the SDRAM pins and part of the bridge pins
still had registers in the fabric, beside it.

.. list-table:: Assumed FPGA and board figures
   :header-rows: 1

   * - Figure
     - Value
   * - LVCMOS33 output buffer, pad cell to pin, also from the output enable
     - 1.5 to 3.0 ns (assumed)
   * - difference between the output buffers of two pins of one bank
     - 0.3 ns at most (assumed)
   * - LVCMOS33 input buffer, pin to pad cell
     - 0.5 to 1.2 ns (assumed)
   * - clock to out of an I/O register (ODDRX1F, output and tristate
       registers)
     - 0.3 to 0.6 ns (assumed)
   * - setup and hold of an I/O input register
     - 0.5 ns each (assumed)
   * - skew between two registers on one global clock, fabric or I/O
     - 0.3 ns at most (assumed)
   * - ``fifo_clk`` from its pin to the register clock pins
     - 2.0 to 3.5 ns (assumed)
   * - IDDRX2F setup and hold at the pins, edge clock centred in the data
     - 0.32 ns each (assumed)
   * - board trace, equal for a clock and the signals that it samples
     - 0.5 ns (assumed)

SDRAM
^^^^^

The controller runs at 100 MHz with CAS latency 3. ``sdram_clk`` leaves an
ODDRX1F that outputs low in the first half of the cycle and high in the
second, so the pin clock rises half a cycle (5 ns) after the edge at which
the I/O registers launch a command. The commands, address, masks and write
data leave from output registers, the DQ enable from tristate registers and
the read data enters input registers, all in the I/O cells and on the
controller's clock (see `Pin registers`_). The device figures are those of a
256 Mbit x32 SDR SDRAM rated at 143 MHz or faster. Every device figure is
assumed, and the controller's cycle counts are these figures rounded up to
whole 10 ns cycles.

.. list-table:: SDRAM device figures
   :header-rows: 1

   * - Figure
     - Value
     - Controller
   * - tRCD, tRP
     - 20 ns each (assumed)
     - 2 cycles each
   * - tRAS, tRC
     - 42 ns, 63 ns (assumed)
     - 5, 7 cycles
   * - tRRD
     - 14 ns (assumed)
     - 2 cycles
   * - tWR, tMRD
     - 2 clocks each (assumed)
     - 2 cycles each
   * - tRFC
     - 80 ns (assumed)
     - 8 cycles
   * - refresh
     - 4,096 rows in 64 ms (assumed)
     - every 1,400 cycles
   * - tIS, tIH (input setup and hold at the device)
     - 1.5 ns, 0.8 ns (assumed)
     -
   * - tAC, tOH, tHZ (CAS latency 3)
     - 5.4 ns, 2.7 ns, 5.4 ns (assumed)
     -

Take the edge at which the I/O registers launch a command as 0 ns. The clock
and the commands pass through output buffers of one bank and traces of equal
length, so only the difference of their buffers (0.3 ns) and the clock skew
(0.3 ns) count between them. The pin clock leaves the ODDRX1F 5.4 to 5.7 ns
after the edge, and the device samples at 7.4 to 9.2 ns once the buffer and
the trace are added. A command leaves its output register 0.4 to 0.7 ns
after the edge, the DQ enable its tristate register 0.35 to 0.65 ns after it.
The word of a READ launched at 0 ns is captured at 40 ns, the fifth edge after
the controller loaded the READ.

.. list-table:: SDRAM budget for the RTL of 03a81ba
   :header-rows: 1

   * - Check
     - Arithmetic (ns)
     - Margin
     - At c96d7a7, worst seed
   * - command, address, mask and write data setup at the device, also for the
       first word after the DQ enable turns on
     - 5.4 - (0.7 + 0.3 + 0.3) - 1.5
     - 2.60 ns
     - -1.63 ns, first word -5.02 ns
   * - command, address, mask and write data hold at the device
     - 10 + 0.35 - 0.3 - 0.3 - 5.7 - 0.8
     - 3.25 ns
     - 4.19 ns
   * - read data setup at the capture edge (40 ns)
     - 40 - 0.3 - (9.2 + 20 + 5.4 + 0.5 + 1.2 + 0.05) - 0.5
     - 2.85 ns
     - -0.68 ns
   * - read data hold
     - 7.4 + 30 + 2.7 + 0.5 + 0.5 + 0.05 - 40.3 - 0.5
     - 0.35 ns
     - 2.16 ns
   * - DQ released by the device before the first WRITE after a READ drives it
     - 60 + 0.35 - 0.3 + 1.5 - (9.2 + 30 + 5.4 + 0.5)
     - 16.45 ns
     - 20.1 ns
   * - DQ released by the FPGA before a READ right after a WRITE drives it
     - 10 + 7.4 + 20 + 0.5 - (10 + 0.65 + 0.3 + 3.0)
     - 23.95 ns
     - 16.3 ns

The SDRAM budget closes for 03a81ba on the assumed figures, with the pin
clock half a cycle after the launch as before. At c96d7a7 a command left its
fabric register up to 4.93 ns after the edge, and the DQ enable reached its
pads up to 8.32 ns after it, while the pin clock left 5.4 ns after it. The
read data reached its fabric registers up to 0.68 ns after the capture edge.
The I/O registers remove these routes from the pin paths. What the routes
now cost is inside the SDRAM clock's own period, from the controller's
registers to the I/O registers, and nextpnr times it with the rest of the
domain.

The smallest margin is the read data hold of 0.35 ns, and it rests entirely
on assumed figures, most of all on the input register's hold and the
fastest output and input buffers. Should the board or the device data sheet
give less, move the pin clock later, because each nanosecond of delay adds a
nanosecond to the read hold and takes one from the command hold (3.25 ns)
and from the read setup (2.85 ns). An ODDRX1F cannot do this, so it would
take the spare PLL output CLKOS3 at a later phase.

Bridge
^^^^^^

The bridge chip drives ``fifo_clk`` at 100 MHz, and the bridge domain is
clocked from that pin without a PLL, so its registers see each edge of the
chip's clock 2.5 to 4.0 ns late (trace and clock insertion). The chip's
figures are assumed: DATA, BE, ``fifo_rxf_n`` and ``fifo_txe_n`` change 1.0 to
7.0 ns after its clock edge (assumed), and it samples DATA, BE, ``fifo_wr_n``,
``fifo_rd_n`` and ``fifo_oe_n`` with 1.0 ns setup and 0 ns hold (assumed).
Times below are from the chip's clock edge. Every bridge pin has been launched
or sampled by a register in its I/O cell since c84a761 (see `Bridge bus`_). At
c96d7a7 the output enables of DATA and BE were already in the I/O cells, and
every other bridge pin had a fabric register up to 6.5 ns (DATA) and 16.2 ns
(``fifo_rxf_n``) from its pad.

.. list-table:: Bridge budget for the RTL of 03a81ba
   :header-rows: 1

   * - Check
     - Arithmetic (ns)
     - Margin
     - At c96d7a7, worst seed
   * - DATA, BE, ``fifo_rxf_n`` and ``fifo_txe_n`` setup at the FPGA
       (capture at 10 + 2.5 - 0.3 = 12.2)
     - 12.2 - (7.0 + 0.5 + 1.2 + 0.05) - 0.5
     - 2.95 ns
     - -3.02 ns, flags -12.93 ns
   * - input hold at the FPGA (capture edge up to 4.0 + 0.3)
     - 1.0 + 0.5 + 0.5 + 0.05 - 4.3 - 0.5
     - -2.75 ns
     - 0.75 ns
   * - output setup at the chip
     - 10 - 1.0 - (4.0 + 0.3 + 0.7 + 3.0 + 0.5)
     - 0.50 ns
     - -5.13 ns
   * - output hold at the chip
     - 2.5 - 0.3 + 0.35 + 1.5 + 0.5
     - 4.55 ns
     - 8.25 ns
   * - DATA and BE released or driven at the chip's pins
     - 4.0 + 0.3 + 0.65 + 3.0 + 0.5
     - by 8.45 ns, inside the cycle
     - by 8.45 ns

With its registers in the I/O cells the bridge meets its setup in both
directions, with 0.50 ns left at the chip, but the input hold does not close. The chip can change its
outputs 1.0 ns after its edge, which reaches the input registers 2.05 ns
after the edge, while the bridge clock reaches them up to 4.3 ns after it.
At c96d7a7 the fabric routes from the pads delayed the inputs enough.

The input registers would need a fixed input delay in the I/O cell. The
top-edge I/O cells of the device have one (DELAYG), and nextpnr places it with
an input register in the same cell. It does not close the budget, though. An
input word is valid at the input registers from 8.75 to 12.05 ns, a window of
3.3 ns, and the capture edge spreads over 2.1 ns (12.2 to 14.3 ns) to which
the register's setup and hold add 1.0 ns, so the setup and hold margins add up
to 0.20 ns whatever delay is placed. A delay of 2.75 to 2.95 ns would close
both, a tolerance of 0.2 ns that a delay line without calibration and an
assumed step size cannot promise, so no delay is placed and the input hold
remains open by 2.75 ns.

A bridge clock that a PLL locks to ``fifo_clk`` does not close it either,
although nextpnr can build one. When CLKOP drives the bridge clock's global
net through a DCCA of the design and CLKFB is taken from that net, the
feedback reaches the PLL over the primary clock network like the clock of the
bridge registers, and the PLL cancels the tree's insertion (run record "Bridge
clock from a PLL locked to fifo_clk"). Only the upper-right PLL takes a
reference from A18, and the core PLL needs that PLL because ``osc_25m`` on B29
reaches no other. At 3.3 V the upper-left PLL takes one only from B3, A17 and
C17 in bank 0, which carry SDRAM pins. The PLL adds errors of its own.

.. list-table:: Assumed figures of a bridge clock from a PLL
   :header-rows: 1

   * - Figure
     - Value
   * - ``fifo_clk`` from its input buffer to the PLL's reference input
     - 0.1 to 0.3 ns (assumed)
   * - static phase offset between the PLL's reference and feedback inputs
     - 0.2 ns either way (assumed)
   * - PLL output jitter
     - 0.1 ns either way (assumed)
   * - feedback branch of the global net against the branch of a bridge
       register
     - 0.3 ns either way, as between two registers (assumed)

The bridge clock then reaches its registers 0.5 to 2.6 ns after the chip's
edge (0.5 + 0.5 + 0.1 - 0.2 - 0.1 - 0.3 and 0.5 + 1.2 + 0.3 + 0.2 + 0.1 +
0.3).

.. list-table:: Bridge input with a PLL on ``fifo_clk``
   :header-rows: 1

   * - Check
     - Arithmetic (ns)
     - Margin
   * - DATA, BE, ``fifo_rxf_n`` and ``fifo_txe_n`` setup at the FPGA
       (capture at 10 + 0.5 = 10.5)
     - 10.5 - (7.0 + 0.5 + 1.2 + 0.05) - 0.5
     - 1.25 ns
   * - input hold at the FPGA (capture edge up to 2.6)
     - 1.0 + 0.5 + 0.5 + 0.05 - 2.6 - 0.5
     - -1.05 ns

The PLL moves the capture edge 1.7 ns earlier but leaves its spread at 2.1
ns. The reference route, the phase offset and the jitter spread it by 0.8
ns, as much as the tree did (1.5 to 2.3 ns once the input buffer is taken
out of the pin figure), and the two branches of the global net spread it as
much as the skew between registers did. The margins again add up to 0.20 ns.
Even a PLL without errors of its own would leave the hold at -0.45 ns in
phase (1.0 + 0.5 + 0.5 + 0.05 - 2.0 - 0.5), because the clock still passes
its input buffer and a branch of the global net, though the margins would
then add up to 1.0 ns.

A second output shifted earlier by seven eighths of a VCO period at 800 MHz
(1.09 ns) would leave 0.16 ns of setup and 0.04 ns of hold, and its global net
would not be the one that the feedback takes, an error that the table does not
count. Such margins rest on assumed figures alone, and a shifted output pays
only once the data sheet puts the PLL's phase offset, jitter and reference
route well below them. When the chip stops its clock, the PLL loses lock but
its output need not stop, so the clock watch would have to count the pin's own
edges and reset the PLL, and the bridge domain would wait for the lock after
every restart. No PLL is placed.

The margins can grow only if the spreads shrink. The chip's outputs take 6.0
ns of the cycle (1.0 to 7.0 ns, assumed), so its data sheet decides most.
``fifo_clk`` and every bridge input are in bank 1. If the input buffers of one
bank differ by 0.3 ns at most, as the output buffers are assumed to, a DELAYG
on the bridge inputs closes the setup and the hold with any delay from 2.35
ns (2.3 + 0.3 + 0.5 + 0.3 - 1.0 - 0.05 for the hold) to 3.35 ns (10 + 1.5 -
0.3 - 7.0 - 0.3 - 0.05 - 0.5 for the setup). A line that stays within 17% of
its nominal 2.85 ns meets that. Without such figures the delay must be
calibrated in the running design, with a DELAYF on each bridge input that the
bridge steps after each bridge-domain reset while the host sends a known
pattern, and sets midway between the two steps at which the pattern breaks.
nextpnr packs a DELAYF with the input register into the pad's I/O cell (run
record "Bridge clock from a PLL locked to fifo_clk"). A PLL is worth the move
of a pin or of the core PLL that it needs only together with such figures,
because its phase steps are exact where the steps of a delay line are not.

Link capture
^^^^^^^^^^^^

Each lane carries 500 Mb/s, a unit interval of 2.0 ns, and the forwarded
250 MHz clock is centred in it, so each clock edge lies 1.0 ns from the data
transitions at the board's connector. The board places its edges within
0.2 ns of the centre (assumed), and cable and traces add up to 0.15 ns of
skew between a data pair and the clock pair (assumed). IDDRX2F captures each
lane on both edges of the edge clock that ECLKSYNCB takes from the board's
PCLK input, with 0.32 ns setup and hold at the pins (assumed), which include
the edge clock's insertion. Each side of the eye keeps
1.0 - 0.2 - 0.15 - 0.32 = 0.33 ns.

The routed design adds nothing to this. At c96d7a7 every lane of every board
reaches its IDDRX2F through the fixed 0.05 ns wire on all four seeds, and the
edge clock takes no fabric route, so the capture does not depend on
placement. The link clock domain that takes the IDDRX2F words met 125 MHz on
all four seeds of c96d7a7, with the worst setup slack 0.52 ns (board 0, seed
3) and hold slack 0.36 ns. 4258b18, placed for wire length alone, has the
same 0.05 ns wire on every lane, but boards[0]'s link clock misses 125 MHz on
every seed (worst slack -1.29 ns, seed 3) in the deframer's CRC check, after
the IDDRX2F words are taken.

Reference and epoch outputs
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each board receives the 10 MHz reference and the epoch symbols on two LVDS
pairs. Both halves of an epoch symbol change only on the reference's edges,
50 ns apart, so the boards tolerate any skew far below 50 ns. What they need is
a skew that does not change between resets or builds. Every output is driven
by an ODDRX1F on ``ref_clk`` whose inputs come from registers on the same
clock (worst setup slack of ``ref_clk`` 93.8 ns, seed 1). The two outputs of a
board are adjacent A/B pairs of one bank. Their on-chip skew, made of the
clock tree to the two I/O cells, their clock to out and their LVDS buffers, is
taken as 0.4 ns at most (assumed).

No domain reset stops ``ref_clk`` or resets an ODDRX1F (RST is tied low), and
the reference and epoch halves are loaded in the same cycle, so a reset cannot
move one output against the other by a clock cycle.

scripts/sta.py compared the pin delay of each output and the skew between the
two outputs of each board on the four seeds of c96d7a7, and again on the four
seeds of 4258b18. On every seed of both every
output leaves an I/O register, every pin delay is the fixed 0.10 ns wire and
every skew is 0.000 ns. These figures are identical by construction. The SDF
gives each global clock net zero delay, an I/O register no clock to out and a
pad no delay, so two I/O register outputs on one clock get the same figure
wherever they are placed. The comparison shows only that each build launches
both outputs of every board from an I/O register on ``ref_clk`` without fabric
between register and pad. It does not show that the skew is the same in every
build, because nextpnr chooses the route of ``ref_clk`` from its clock buffer
to the I/O cells in each build and that route is not in the SDF. Three things
would be needed, and none of them has been done:

* a check that fails a build in which a reference or epoch output is not
  launched from an I/O register on ``ref_clk`` (scripts/sta.py reports the
  register kind but does not fail on it);
* a comparison of the routed ``ref_clk`` tree, the clock buffer and every
  wire from it to the eight ODDRX1F, between builds, which would show the
  on-chip skew unchanged wherever the trees are the same;
* a timing model with the clock tree and I/O delays, or a measurement at the
  board connectors on two builds and across resets, to bound the skew where
  the trees differ.

Only a start was made on the second. The netlist of commit a25e6cc was
placed on seeds 1 and 2, and nextpnr's log gave ``ref_clk`` global channel 0
on both, with every other clock on the same channel in both as well. Both
routes were stopped before they finished, so the wires of the trees were not
compared.

Host interface
--------------

Bridge bus
~~~~~~~~~~

The bridge runs on the 100 MHz clock that the bridge chip drives on
``fifo_clk``. Every bridge signal is registered on the rising edge of that
clock, on both sides, and on the device side the bus signals are registered
in the I/O cells of their pads. ``fifo_rxf_n``, ``fifo_txe_n`` and DATA are sampled by
input registers. ``fifo_wr_n``, ``fifo_rd_n``, ``fifo_oe_n`` and DATA leave
from output registers, and BE is driven as 1111. The drive enable of DATA
and BE comes from a register in the I/O cell of each of the 36 pads, loaded
from the bridge's drive flag a cycle later, so it switches with the clock
edge and not after a route across the device.

The bridge logic therefore sees each flag a cycle after the chip drives it,
and what it decides in one cycle reaches the pins in the next. A word moves at
every edge at which the strobe and the flag of its direction are both low.
The device tells in the cycle after that edge, from the sampled flag and its
own strobe of the cycle before, whether a word moved.

* Host to device. The chip holds ``fifo_rxf_n`` low while it has at least one
  word. The device drives ``fifo_oe_n`` low to turn the bus around, at least a
  cycle after it stops driving DATA and BE, and the chip drives DATA and
  BE from the first edge at which it samples ``fifo_oe_n`` low. The device
  drives ``fifo_rd_n`` low on the next edge. At every edge at which
  ``fifo_oe_n``, ``fifo_rd_n`` and ``fifo_rxf_n`` are all low, one word is
  transferred, and the chip presents the next word or raises ``fifo_rxf_n``
  after the edge. The device stops reading once it samples ``fifo_rxf_n``
  high, once its receive buffer holds 12 of its 17 words, or once 256 words
  have been read while a transmit waits. It then raises ``fifo_rd_n`` and
  ``fifo_oe_n`` together on the next edge. The level that it compares is a
  cycle old and a word can still move at the edge at which ``fifo_rd_n``
  rises, so up to three words arrive after the compare and the buffer holds
  at most 15.
* Device to host. The chip holds ``fifo_txe_n`` low while it can take a word.
  At every edge at which ``fifo_wr_n`` and ``fifo_txe_n`` are both low, the
  chip takes DATA and BE. The device drives ``fifo_wr_n`` low for single
  cycles with at least one high cycle between them, because it learns only in
  the cycle after an edge whether the chip took the word. A word that the
  chip does not take stays in the output register and goes out again at the
  next strobe. A write burst ends when the device samples ``fifo_txe_n`` high
  after a strobe, when it has no word to send, or when 256 words have been
  written while a read waits. The device drives DATA only while
  ``fifo_oe_n`` is high.
* The device leaves at least one idle cycle at each turnaround of the bus. It
  ignores BE on words that it reads.
* ``fifo_reset_n`` goes high once the bridge domain is out of reset, and
  ``fifo_wakeup_n`` is held high.

A write every second cycle gives 50 Mword/s (200 MB/s) towards the host. The
stream at 16 Mtag/s needs 32 Mword/s of it, and responses share the rest.

Packets
~~~~~~~

The host sends packets of 32-bit words (WRITE, READ and HIST_READ). The
device returns one response packet per request, in request order, and STREAM
packets with records from the ring. The packet formats and status codes are in
*Correlator interface*, section Host packets.

The device serves one request at a time, in arrival order. It reads the
header and the body that the header announces, carries out the request and
sends the response header with the tag of the request.

* A WRITE makes one register request per word, and each word is applied or
  refused on its own. The response carries the first nonzero status and no
  words.
* A READ returns each register as it is when that word is read. If some of
  its addresses are unmapped, the response has status 3 and still carries
  every word, and the unmapped words read 0.
* Any other nonzero status means a response without a body.
* A HIST_READ gets status 3 for a histogram above 47, a bin count of 0 or
  above 2,048, or a range that passes bin 2,047, and status 4 when the upper
  counts are not valid. Otherwise its header announces two words a bin and
  is followed by exactly that many.
* An unknown operation gets a header-only response with status 1.

STREAM packets carry tag 0 and status 0 and an even number of words, so they
hold whole records. A STREAM packet starts once 256 words are buffered, or
once 2 or more are buffered and 4,096 cycles (41 us) have passed since the
later of these: the buffer came to hold a whole record, or the last word of
the last STREAM packet left the bridge's buffer. Responses do not restart
that count, so a host that polls STATUS still gets its records. A response
that is ready goes out before the next STREAM packet, and packets are never
interleaved. The bridge announces a STREAM packet only for words that it
already holds in its own buffer, so a reset of the SDRAM domain can never cut
a packet short.

While the host takes words, every record reaches the host within 84 us of
leaving the tag filter, plus the length of a response packet already under
way (up to 82 us for a HIST_READ of 2,048 bins). In the bridge's buffer a
record can wait for a STREAM packet under way (a header and 256 words at one
every second cycle, 5.14 us), then for the 4,096 cycles of the count
(40.96 us) and then for its own packet (5.14 us), 51.24 us in all. Before
that, it waits behind at most the 512 records of the record crossing and the
15 of the controller's staging queue (1,054 words). The stream gets
35 Mword/s of the 70 Mword/s that the SDRAM moves, because each word is
written and read again, so these words have passed the ring within
1,054 / 35 = 30.11 us. The record's own write job and read job of up to 64
words each add 128 / 70 = 1.83 us. The read buffer and the stream crossing
fill only while the bridge's buffer is full, and the two crossings add less
than 0.1 us, so the bound is 51.24 + 30.11 + 1.83 + 0.1 = 83.28 us.

Register rules
~~~~~~~~~~~~~~

The correlator is *stopped* when CONTROL bit 0 is clear, STATUS bit 13
(pipeline idle) is set and STATUS bit 12 (clear busy) is clear. Pipeline idle
means that every channel presents no head, that the merge, the pair search,
the histogram banks, the N-fold unit and the tag filter are idle, and that the
run bit has been clear for at least 32 core cycles. The run bit reaches the
board units three cycles after its write, a delivered tag needs about eight
more to reach its channel head, and the idle state comes back to the register
unit three cycles late, so 32 cycles leave room for all three. After you clear
the run bit, the pipeline drains within about L, because the bounds of all
boards reach the floor by then.

* A write to a configuration register is accepted only while the correlator
  is stopped. At any other time it is refused with status 2 and changes
  nothing.
* A carry that the sweeper queues clears STATUS bit 13 for a few cycles, so
  a write that needs the correlator stopped can be refused with status 2 in
  the 164 us after a run whose bins wrapped. Repeat it.
* A CONTROL write that sets any of bits 1 to 4 (epoch, clear histograms,
  clear labels, restart calibration) is accepted only while the correlator is
  stopped and only if it leaves bit 0 clear. A CONTROL write that sets bit 0
  while a clear is busy is refused as well. A refused CONTROL write changes
  nothing and returns status 2.
* Clearing bit 0, bits 5 and 6 of CONTROL and all bits of DOMAIN_RESET act at
  any time.
* BIN_SHIFT stores a value above 12 as 12. DELAY reads back sign-extended.
  CONTROL reads back bits 0 and 5, and DOMAIN_RESET reads 0.
* A DELAY write restarts the merge point (see `Time-order merge`_), and the
  channel's bound takes the new delay at once.
* CONTROL bit 6 zeroes every counter, the gap log and CARRIES, and it
  restarts WALK_HIGH_WATER and BANK_HIGH_WATER from 0. Each mark then
  follows its queues again from the next cycle. RING_LEVEL is a level and is
  not cleared.
* Every write reaches the units three core cycles after the register unit
  applies it, whichever unit holds the register, so the units see writes in
  request order. *Correlator interface*, section Register timing, lists the
  latencies that a host can see.

Epoch
-----

You request an epoch by setting CONTROL bit 1 while the correlator is
stopped. The reference domain starts the epoch at the first reference period
after the synchronized request in which its outputs run, and it cuts off a
marker in progress. The
epoch is the marker with index 0, and ``n`` restarts from zero at its start
edge, so G does as well. The core recognizes the epoch by the restart flag
(except on the first value after reset) and gives one epoch pulse, at which:

* Every tag inside the tag path is discarded, because its time is from before
  G restarted and every later compare would place it ahead of the new G. The
  channel FIFOs are flushed as at a death, and the merge, the fork behind it,
  the N-fold counter and the tag filter drop the tags that they hold and those
  that reach them in the few cycles after the pulse. Each discarded tag has
  been counted in CHANNEL TAGS, and in MERGED if it had left the merge. Tags
  that the pair search had already taken can still be paired with each other,
  but not with later tags.
* The merge forgets its merge point and restarts its stream bound from the
  floor, so the first tags after the epoch are not late, not even against
  earlier tags of their own channel.
* The pair search empties every history.
* The N-fold counter forgets the groups still open a cycle after the pulse
  without counting them. Groups that closed earlier are counted.
* The tag filter sets the token bucket to 128, the time record index ``k`` to
  0 and its wrap count to 0.
* Every board becomes not joined without a death. No DEATHS count and no
  dead gap record follow. Each board clears its latency, and frames that
  entered before the pulse can neither record a latency nor join. The boards
  then join by the rule in `Dead boards, gaps and rejoin`_, each with a
  rejoin gap record.

A board goes on sending the count that it had before the epoch until it has
decoded the epoch's marker, and that count can lie within PLAUSIBLE of the new
G, for example when the previous epoch or a decoded marker of index 0 was
less than 10 us earlier. After the pulse a frame therefore counts towards a
join, and can record a latency, only once G and the G at its arrival have
both reached the settle point of L + 600 ticks. The marker is complete 20
reference periods (500 ticks) after its start, a board's frames take its
latency to arrive, which stays 25 ticks below L, and the board contract
gives the board 100 ticks to take the new count. At the reset value of L
(500 ticks) the settle point lies 4.4 us after the epoch's start, and the
boards join after it. A reset of the reference domain also gives an epoch
pulse, and G then reaches the settle point only after the marker of index 0
that follows the 2,048 periods of the count's lead-in.

The settle test ends once G reaches 2^17 ticks (0.52 ms after G passes 0),
whether or not a frame has arrived. The 12-bit stamp puts a frame's
arrival at most 4,096 ticks before the G at which it leaves the FIFO (a frame
that waited longer is judged as arriving then), so every frame taken from
then on arrived after any settle point. A board that was absent at the epoch
therefore joins by the rule in `Dead boards, gaps and rejoin`_ whenever it
returns, also after G has passed 2^31.

STATUS bit 1 is set 300 core cycles (2 us) after the epoch pulse, once the
marker has left the pins, and is cleared by the next request. A second
request before the first is done is dropped.

Dead boards, gaps and rejoin
----------------------------

A board that is unplugged or loses lock must never stall the merge. It is
declared dead within 10 us of the moment the condition first holds at its
pins, the other channels keep counting, the gap is recorded, and the board
rejoins on relock without host action.

The drift test uses the lag of each idle frame,
``lag = (G_coarse at the frame's arrival - latency) - coarse``, in ticks.
Because G is taken at the arrival, the time that a frame waits in the frame
FIFO is not part of its lag, and backpressure from the merge never shows as
drift. An idle frame that a board sends while none of its tags waits carries
its own time, and for a board on time its lag lies between 0 and 24 ticks.
While tags wait, the board sends an idle frame only to keep one in every
1 us. That frame carries the coarse count of the oldest waiting tag, so that
no later frame falls below it, and the frame after it is a tag frame. Its lag
includes the board's queue. At the rated 77% link load the queue stays above
15 tags (90 ticks) for a whole 3.4 us a few times a second, so neither one
such frame nor the smallest lag over a few microseconds can tell a busy board
from one that has fallen behind. The behind limit is therefore tested only on
an idle frame that follows an idle frame, which cannot be a queued one. The
ahead limit is tested on every idle frame, because queueing only adds lag.

.. list-table:: Death conditions
   :header-rows: 1

   * - Cause bit
     - Condition
     - Bound after the condition starts
   * - 0
     - loss of frame sync in the deframer, 4 implausible frames in a row, a
       frame lost to a full frame FIFO, or a link reset requested while the
       board is joined
     - 4 frames (96 ns) plus the crossing, under 0.2 us
   * - 1
     - no frame for 150 core cycles (1 us), counted only while no frame of
       the board is waiting anywhere, so backpressure never looks like
       silence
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
     - an idle frame with ``lag < -64`` (a board is never ahead), or an
       idle frame that follows an idle frame with ``lag > +88`` (64 plus one
       24-tick step of G)
     - the next such idle frame, 48 ns for a board with no tag waiting

A board can die only while it is joined. All causes that hold in the cycle
of the death are set in BOARD CAUSE. The clock-rate windows run freely from
reset. The first window, every window during a link restart, the first two
windows after a link restart and a window that started before a join are not
judged, so a board is not declared dead a second time about 2 us after it has
rejoined.

A board that drifts without reporting it is caught by cause 5 once it is
between 40 and 64 ticks ahead or between 64 and 88 ticks behind, depending
on the phase of G's 25-tick steps. At 30 ppm a board falling behind takes
up to 12 ms, and the pairs of that board can be up to 352 ns off until
then. A board at its rated load is never declared behind, whatever its queue
and whatever the load downstream.

A busy board shows whether it is behind only once its queue empties, because
until then no frame carries its own time. At 32 Mtag/s the wait from a
random moment to the next idle frame after an idle frame exceeds 1 us at 12%
of moments, 3.8 us at 0.2% and 6 us at 0.01%, by a queue model of the board
with Poisson tags (scripts/board_queue.cpp, one simulated second, seed 1). Each bound in the table holds from the frame's arrival at
the correlator, and the frame's wait in the frame FIFO adds to it. That wait
is about 0.12 us at the rated load and has reached 1.8 us while the merge
was held back downstream. It can never exceed the 264 frames of the FIFO
(6.3 us), because a frame that finds the FIFO full kills the board with
cause 0. A board that falls behind with no tag waiting is thus declared dead
within 6.4 us, and a busy one within 10 us unless its queue stays busy for
more than 3.8 us.

When a board dies, the following happens.

* Its frame FIFO and its four channel FIFOs are flushed. Tags that its board
  unit delivered to the channels before the death are each merged, counted
  in CHANNEL LATE, or flushed with the channel FIFOs after counting in
  CHANNEL TAGS.
* Its channels take their floor ``F`` as their bound, so the merge waits at
  most L plus 2^19 LSB for them and the other channels keep counting.
* A gap event (kind 0, the cause, the G time) goes to the stream as a gap
  record and to GAP_LOG, and DEATHS counts it.
* The link is restarted. Counted in core cycles from the death, ECLKSYNCB
  STOP is high from cycle 0 to 23, CLKDIVF RST (and with it IDDRX2F RST)
  from 8 to 15, and the link-domain reset is released after cycle 32. A new
  request restarts the sequence. The deframer then hunts.

After any gap event the board ignores its frames for 16 core cycles. A board
joins, with no host action, when it is in sync, its link clock rate is
within range, and 16 idle frames in a row report lock and a valid count and
agree with G:

* If the board has a latency recorded since the last reset or epoch, each of
  the 16 frames must have ``|lag| <= 32``. The band is narrower than the
  drift limits, to avoid a rejoin that flickers with the 25-tick steps of
  G. Because the latency is the smallest offset seen at the join, the lag of
  a board on time lies between 0 and 24 ticks plus its queue delay.
* Otherwise, as for the first join after reset or an epoch, or a board that
  was absent at the epoch, the frames need only be plausible, and the latency
  is recorded when the join completes. After an epoch they must also have
  arrived at or after its settle point (see `Epoch`_).

The run of 16 is broken by a bad idle frame, an implausible frame, an idle
frame that arrived before an epoch's settle point, a loss of sync in the
deframer or a death. Tag frames do not break it. A gap event of
kind 1 with cause 0 and the G time is then emitted, and the board's tag
frames are accepted again. Every join, the first after reset included, emits
one. A board that was power-cycled recovers its count at the next marker, at
most 0.105 s plus 1.8 us after it has locked.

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
     - EHXPLLL at EHXPLL_UR, CLKOP, from the 25 MHz oscillator on
       ``osc_25m``, CLKI_DIV 1, CLKFB_DIV 6, CLKOP_DIV 4, VCO 600 MHz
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

Each of the eight domain clocks runs on a global net of its own. How the
PLL, the edge clocks and the dividers are placed is given in *Correlator
implementation*, section Clock plan.

Crossings
~~~~~~~~~

Each signal that crosses between domains is in the table below, with its
synchronizer and the routed bound. nextpnr does not honour false-path
constraints, so each crossing is bounded by the routed delay from its last
source register to its first destination register, setup included. The bound
is the shorter of the two clock periods, which is never longer than the
destination period. Each bit of a Gray-coded pointer or count must arrive
within it, which keeps the bits of one Gray value from skewing into a later
sample. Every two-flop synchronizer takes its input straight from a register,
because it would take a glitch of a decode for a level. Each handshake signal
of a crossing FIFO is therefore a state bit of its own. The output of a
two-flop synchronizer is not a timed path. A reset assertion is asynchronous
and is not timed, and its release goes through the reset synchronizer of the
receiving domain.

The full run judges every path between two clocks in the SDF of each seed
against its bound. Only a path from the other side's clock to the
asynchronous set of a crossing FIFO's hold pair is left out, and each such
path is listed with its delay. The run fails if it finds no hold pair in a
design that contains crossing FIFOs.

The routed figure of a crossing is the worst delay between its two clocks
over seeds 5 and 8 of the full-size run of e340ce0, the two that routed
(scripts/sta.py), from the table of clock pairs after it. A pair's worst delay covers every timed path between the two
clocks, so it bounds each crossing of that pair.

.. list-table:: Clock crossings
   :header-rows: 1

   * - Crossing
     - From, to
     - Synchronizer
     - Routed worst at e340ce0, bound
   * - frame FIFO crossing, 16 x 28 (8 frames)
     - link ``b``, core
     - crossing FIFO, Gray pointers
     - write pointer 2.28 ns of 6.67 ns, read pointer 3.85 ns of 6.67 ns
   * - link event counts (CRC errors, sync losses, overflows)
     - link ``b``, core
     - free-running Gray counters, two flops
     - 2.28 ns of 6.67 ns
   * - link cycle count for the rate check
     - link ``b``, core
     - 12-bit Gray counter, two flops
     - 2.28 ns of 6.67 ns
   * - restart sequence (ECLKSYNCB STOP, CLKDIVF RST)
     - core, link clock primitives
     - each step held 8 core cycles or longer
     - not timed (control inputs of clock primitives), 53 ns by design
   * - link-domain reset (DOMAIN_RESET bits 3:0, restart, core-domain
       reset)
     - core, link ``b``
     - asynchronous assert, synchronized release
     - not timed
   * - reference period count ``n``
     - reference, core
     - 32-bit Gray count and restart flag, two flops, two agreeing samples
     - 1.61 ns of 6.67 ns
   * - epoch request
     - core, reference
     - toggle, two flops
     - 1.94 ns of 6.67 ns
   * - reference-domain reset (DOMAIN_RESET bit 5)
     - core, reference
     - asynchronous assert, synchronized release
     - not timed
   * - stream records, 64 x 512
     - core, SDRAM
     - crossing FIFO, Gray pointers
     - write pointer 4.62 ns, read pointer 2.09 ns, of 6.67 ns
   * - upper requests, 38 x 16
     - core, SDRAM
     - crossing FIFO, Gray pointers
     - write pointer 4.62 ns, read pointer 2.09 ns, of 6.67 ns
   * - upper responses, 30 x 16
     - SDRAM, core
     - crossing FIFO, Gray pointers
     - write pointer 2.09 ns, read pointer 4.62 ns, of 6.67 ns
   * - SDRAM ready
     - SDRAM, core
     - two-flop level synchronizer
     - 2.09 ns of 6.67 ns
   * - ring level request
     - core, SDRAM
     - toggle, two flops
     - 4.62 ns of 6.67 ns
   * - ring level answer and copy, 23 bits
     - SDRAM, core
     - toggle through two flops, copy held until the next request is seen
     - 2.09 ns of 6.67 ns
   * - SDRAM-domain reset (DOMAIN_RESET bit 4)
     - core, SDRAM
     - asynchronous assert, synchronized release
     - not timed
   * - stream records, 64 x 256
     - SDRAM, bridge
     - crossing FIFO, Gray pointers
     - write pointer 1.80 ns, read pointer 1.56 ns, of 10 ns
   * - register requests, 64 x 16
     - bridge, core
     - crossing FIFO, Gray pointers
     - write pointer 1.56 ns, read pointer 3.02 ns, of 6.67 ns
   * - register responses, 64 x 32
     - core, bridge
     - crossing FIFO, Gray pointers
     - write pointer 3.02 ns, read pointer 1.56 ns, of 6.67 ns
   * - bridge clock watch
     - bridge, core
     - bit toggling every two bridge cycles, two flops
     - not bounded, a late sample delays the watch by one cycle
   * - bridge-domain reset (bridge clock stopped)
     - core, bridge
     - asynchronous assert, synchronized release
     - not timed
   * - crossing FIFO reset handshake, and each side's reset to the other side
     - both sides of every crossing FIFO
     - four-phase handshake, two-flop synchronizers; the reset sets a hold
       pair asynchronously, and the pair is synchronized
     - handshake within the figure of its FIFO's clock pair; the wire from a
       reset register to the other side's hold pair ends at an asynchronous
       set and is not timed, and a longer wire only delays the other side's
       view by a cycle
   * - power-up reset
     - PLL lock, every domain
     - asynchronous assert, synchronized release
     - not timed

.. list-table:: Worst crossing delay by clock pair at e340ce0 (scripts/sta.py), ns
   :header-rows: 1

   * - From
     - To
     - Timed paths
     - Seed 5
     - Seed 8
     - Bound
   * - link, board 0
     - core
     - 30
     - 1.35
     - 1.74
     - 6.67
   * - link, board 1
     - core
     - 30
     - 2.28
     - 1.78
     - 6.67
   * - link, board 2
     - core
     - 30
     - 2.16
     - 2.24
     - 6.67
   * - link, board 3
     - core
     - 30
     - 1.81
     - 1.92
     - 6.67
   * - core
     - link, board 0
     - 14
     - 2.85
     - 3.18
     - 6.67
   * - core
     - link, board 1
     - 14
     - 3.64
     - 3.85
     - 6.67
   * - core
     - link, board 2
     - 14
     - 3.10
     - 3.34
     - 6.67
   * - core
     - link, board 3
     - 14
     - 3.44
     - 2.46
     - 6.67
   * - core
     - SDRAM
     - 28
     - 4.41
     - 4.62
     - 6.67
   * - core
     - bridge
     - 17
     - 3.02
     - 2.20
     - 6.67
   * - core
     - reference
     - 4
     - 1.94
     - 1.85
     - 6.67
   * - SDRAM
     - core
     - 50
     - 1.94
     - 2.09
     - 6.67
   * - SDRAM
     - bridge
     - 10
     - 1.80
     - 1.72
     - 10.00
   * - bridge
     - core
     - 15
     - 1.56
     - 1.52
     - 6.67
   * - bridge
     - SDRAM
     - 11
     - 1.56
     - 1.53
     - 10.00
   * - reference
     - core
     - 33
     - 1.40
     - 1.61
     - 6.67

Every crossing lies within its bound on both seeds, and the longest is
4.62 ns, from the core clock to the SDRAM clock on seed 8. The wires from a
reset register to the asynchronous set of a crossing FIFO's hold pair are
listed apart, the longest 8.53 ns (run record "Full-size run of e340ce0").
Two parts of a crossing are not in these figures. The SDF has no path from the write port of a RAM to its
read data, so the words of a crossing FIFO are not timed across the
crossing. A word is written in the same edge as the pointer that announces
it, and that pointer passes two destination flops, so the word has at least
one destination period to settle. The control inputs of the clock primitives
are not timed either, and the restart sequence holds each of them for 8 core
cycles (53 ns) a step instead.

Resets
~~~~~~

At power-up all domains are held in reset until the PLL locks. Each domain
has its own reset synchronizer, and each can also be reset alone. DOMAIN_RESET
resets a link domain (bits 3:0), the SDRAM domain (bit 4), the reference
domain (bit 5) or the core domain (bit 6). The bridge domain is reset when its
clock stops. The table at the end of this section gives what each reset does
and what the ports show meanwhile. A reset of the SDRAM domain or the
reference domain is requested for 16 core cycles, and its release takes three
cycles of the reset domain's own clock after that. A link reset (bits 3:0)
instead starts the link restart sequence of `Dead boards, gaps and rejoin`_,
as a death does, so the link domain leaves reset after cycle 32 of that
sequence.

Each crossing FIFO is reset as a unit. A reset on either side reaches the
other side through the handshake about three of that side's cycles later,
both pointers clear together, and neither port accepts a transfer until both
sides are out of reset and the handshake has completed. This also holds when
one side has no clock, as on an unplugged link or a stopped bridge clock.
While a FIFO is in this state its write side shows not ready and its read
side shows no data. The other side's reset also sets a hold pair on each
side at once, which releases at the second edge of that side's own clock and
is read through two synchronizer flops. So from the third edge of its own
clock after that reset asserts the write side shows not ready and the read
side shows no data, even while the other side's clock is stopped. No data path
leaves a reset register for another clock. A write accepted in the few cycles
before the reset reaches the write side is discarded with the rest of the
contents, and so is every entry that a reset of the write side finds unread
after those cycles.
At power-up the FIFOs rely on the device's initial register values. The
toggle of a pulse synchronizer is never reset, so no reset can produce a
pulse. The epoch request toggle is not reset either, for the same reason.

Core-domain reset
    The register unit that decodes DOMAIN_RESET is itself in the core domain,
    so the reset is timed by a small sequencer on the core clock that only the
    power-up reset clears. The register unit sends the write's response into
    the response crossing first and then asks for the reset, which the
    sequencer asserts seven core cycles after the response has entered the
    crossing and holds for 16. The bridge therefore receives the write's
    status before the reset.

    A request that entered the request crossing just before the reset would
    be lost, and the bridge would wait for its answer until the next
    bridge-domain reset. To avoid this, the bridge passes no request after a
    word that sets bit 6 until its side of the request crossing has left the
    active state. Every later request, in the same packet or in the next one,
    then waits at the request crossing until the core is out of reset and the
    handshake has completed, and it is served by the restarted core. You can
    place bit 6 anywhere in a WRITE packet and send the next packet without
    waiting for the response. The hold ends after at most 1,024 bridge
    cycles (10.24 us) even if the crossing stays active, which a
    DOMAIN_RESET write cannot cause, and a simulation assertion fails if
    that limit is reached.

Bridge-domain reset
    The core domain watches a bit that toggles every two bridge clock cycles.
    After 128 core cycles (0.85 us) without a change, it asserts the bridge
    reset, and it releases it when a change is seen again. The bridge chip
    stops its clock while the host reconnects, so each reconnect restarts the
    bridge domain. No DOMAIN_RESET bit resets the bridge domain, because such a
    write would cut off its own response and any STREAM packet in progress,
    which the host could not tell from the packets after it. The bridge chip
    itself is reset (``fifo_reset_n`` low) only at power-up.

Reference-domain reset
    The reset restarts the period count ``n`` at 2^36 - 2,048, and so it
    restarts G. The marker of index 0 then follows 2,048 reference periods
    (204.8 us) after the reset ends, which leaves the boards time to lock
    again. The same start applies at power-up. The core takes the restart
    flag that comes with the new count as an epoch and gives the epoch pulse
    of section `Epoch`_, also while running.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - What it does
     - Ports meanwhile
   * - link ``b``
     - A joined board dies with cause bit 0 (gap event), its FIFOs are
       flushed and its frame FIFO is reset. It rejoins by the rule above once
       the reset ends and the board is in sync again.
     - ``link_clk[b]`` and ``link_data[4b+3:4b]`` are ignored. The
       reference and epoch outputs keep running. The other boards and the
       host see no change.
   * - SDRAM
     - The SDRAM contents are lost and the upper counts become not valid
       from the request on. The controller re-initializes the device
       (200 us), and the ring restarts empty. Once every core-side end of the
       SDRAM crossings has left its paired state, the core answers each READ
       whose upper count had not returned with 0, and the first record of
       the new ring is a gap record with board 0, kind 0, cause 0x3F (stream
       restart) and the G time of that moment. The tag filter keeps its
       queues, and the record waiting in its output goes right behind the
       restart record. Records handed to the record crossing before the
       restart and not yet taken by the bridge are lost: those in the record
       crossing, the controller's staging queue, the ring, its read buffer
       and the stream crossing. Records in the tag filter and in the bridge
       are kept. STATUS bit 3 is low from the DOMAIN_RESET write until the
       next clear completes. RING_LEVEL reads 0 from at most 0.15 us after
       the request until the restart record is written.
     - ``sdram_cke`` is low, ``sdram_cs_n`` high and ``sdram_dq`` released
       until the initialization starts. The record crossing accepts nothing
       from the request until its handshake completes, a few cycles after
       the reset ends. It then holds up to 512 records until the device is
       initialized, and tags are dropped once it is full. The banks keep
       counting until a bank queue fills. The bridge sends no STREAM
       packets, and register access works. A HIST_READ returns status 4 and no words.
   * - reference
     - G restarts as described above, and every unit acts on the epoch
       pulse. Every board loses lock, so it is not joined, and it rejoins
       without host action at the marker of index 0 if it has locked again
       by then, or otherwise at the next marker, 0.105 s later. Tags that are
       inside the correlator when G restarts are discarded at the epoch pulse,
       as `Epoch`_ describes, so none of them is streamed, counted in a label
       or paired with a tag after the reset. Records that the tag filter had
       written before the pulse are streamed. To keep every count exact, send
       no tag in the last L plus 3 us before the reset. Histograms, labels, counters, configuration and
       the stream are kept. The time records count ``k`` again from the
       reset. An epoch request that reaches the reference domain during the
       reset is taken as served. One that reaches it in the 16 dark periods
       after the reset, or after power-up, is taken when they end, so its
       marker of index 0 starts one period after the outputs run again and
       leaves the pins whole. Either way the boards see one epoch, and
       STATUS bit 1 can be set before the marker of index 0 has left the
       pins.
     - ``ref_out`` and ``epoch_out`` are low during the reset and for 16
       reference periods (1.6 us) after it. Tag frames are discarded and
       ``led`` is dark while the boards are not joined. The links, the SDRAM
       and the host see no other change.
   * - bridge
     - The bridge's own FIFOs and the bridge side of the stream, request
       and response crossings are cleared. Histograms, labels, counters,
       configuration and the ring are kept, and the core keeps running. The
       stream goes on from the ring once the stream crossing's handshake has
       completed. The records in the stream crossing and in the bridge are
       lost, together with those that the bridge chip drops at the
       reconnect, all in one run. Host packets that the bridge had received
       and the rest of a response being sent are lost. Once the core sees
       the bridge side of the response crossing in reset, it discards every
       response until it takes a request through the restarted request
       crossing, so the first response after the reset answers the first
       request after it.
     - ``fifo_wr_n``, ``fifo_rd_n`` and ``fifo_oe_n`` go high as soon as the
       reset asserts, without a clock edge, so they are high at the first
       edge of a restarted clock. ``fifo_data`` and ``fifo_be`` are released
       at that edge. ``fifo_reset_n`` stays high. The register bus accepts
       nothing. Tags are counted and stream records wait in the ring, which
       holds 0.258 s of a full stream.
   * - core
     - Every register of the core domain returns to its reset value, as at
       power-up: run and stream enable are clear, the configuration is at
       its reset values, every counter reads 0, GAP_LOG is empty and the
       upper counts are not valid. Every link receiver restarts as on a
       link-domain reset, and each board rejoins by the rule above with a
       join gap record. G goes on, because the reference domain keeps its
       count. The histogram and label memories keep what they held, but a
       count being updated at the reset can be wrong. A clear that runs at
       the reset stops there, so STATUS bit 12 is clear after the reset and
       the labels that a label clear had not reached keep their counts. A
       HIST_READ returns status 4 until a histogram clear (CONTROL bit 2) has
       completed, and the label counts need a clear (CONTROL bit 3) before
       they can be trusted. Records in the tag filter and the record crossing are lost.
       Those already in the SDRAM domain are kept and streamed in order, so
       the stream holds the records up to some point before the reset and
       then the time and gap records of the restarted core. No restart
       record is written. A core reset after an SDRAM-domain reset, before
       the controller has initialized the device, clears the restart record
       of that reset from the record crossing, so the new ring begins with
       the records of the restarted core and does not show where it was
       cut. A pending epoch request is forgotten, so STATUS bit 1 is not set
       for it, although its marker may still go out and restart G. Request
       the epoch again after the reset. Upper requests already handed to the
       SDRAM domain are carried out. None of them is a READ, because the
       register unit finishes a HIST_READ before it takes the DOMAIN_RESET
       write.
     - The link inputs are ignored until the receivers have restarted, and
       ``led`` is dark until the boards have rejoined. The reference and
       epoch outputs keep running. The SDRAM domain keeps
       streaming the ring to the bridge. The bridge takes host packets, and
       the first request waits at the request crossing until the handshake
       has completed.

At power-up the outputs are at their reset values: the SDRAM pins as above,
``fifo_wr_n``, ``fifo_rd_n`` and ``fifo_oe_n`` high, ``fifo_data`` and
``fifo_be`` released, ``fifo_reset_n`` low, and the reference and epoch pairs
low.

Pins and banks
--------------

The pin and bank plan is built from the Project Trellis database of the
LFE5U-85F in CABGA756. scripts/pinplan.py writes the pin lines of the pin
constraint file (constraints/sheave.lpf) from that database, and
scripts/check_pins.py checks the bank, I/O standard and pin function of every
port each time the design is packed. *Correlator interface*, section Pins,
lists the pins, and *Correlator implementation*, section Pin and bank plan,
gives them bank by bank.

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
   * - 6
     - left, lower
     - 2.5 V
     - 64 (16 A/B, 16 C/D pairs)
     - boards 0 and 1
     - 28
   * - 3
     - right, lower
     - 2.5 V
     - 64 (16 A/B, 16 C/D pairs)
     - boards 2 and 3
     - 28
   * - 7
     - left, upper
     - 2.5 V
     - 48 (12 A/B, 12 C/D pairs)
     - spare
     - none
   * - 2
     - right, upper
     - 2.5 V
     - 48 (12 A/B, 12 C/D pairs)
     - spare
     - none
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

Each board uses seven pairs of its bank: the forwarded clock on one of the
bank's two PCLK true inputs, four data pairs, and the reference and epoch
outputs on A/B pairs, which are the pairs with true LVDS outputs. A side
therefore needs 14 pairs (28 pins), four of them A/B output pairs and two of
them PCLK inputs, and banks 6 and 3 each hold 32 pairs, 16 of them A/B.
Link inputs are LVDS25 with the 100 ohm on-die termination.

Both boards of a side sit in one bank because of the way nextpnr-ecp5 assigns
edge clocks. It promotes the first edge clock of a bank to ECLK0 and the
second to ECLK1, and a placement attribute on ECLKSYNCB or CLKDIVF is not
honoured. CLKDIV_L0 and CLKDIV_R0 take only ECLK0 of their side, and
CLKDIV_L1 and CLKDIV_R1 only ECLK1. With one board a bank (banks 7, 6, 2
and 3), both boards of a side got ECLK0 and needed the same divider, and
the pack failed. With two boards a bank, the two forwarded clocks of a side
become ECLK0 and ECLK1 of that bank and use CLKDIV 0 and 1 of their side, so
no ECLKBRIDGECS is needed. A probe of four receivers in this plan was packed,
placed and routed, and its bitstream was packed, and the run record of that
edge clock probe is kept with the other runs. Banks 7 and 2 stay at 2.5 V
and are spare.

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
waits for the other channels of its own board. A channel whose delay is larger
than that of a sibling channel waits until the board watermark has moved past
the difference, at most 2^20 LSB (1.024 us). The floor of each channel carries
that channel's delay, so it does not change this wait for a board that keeps
its latency. If the FIFO filled first, it would block the frame FIFO, the
sibling's watermark would stop, and the sibling's next tags would arrive below
the floor and be dropped as late.
A link carries at most one frame every 24 ns, so when a board sends its tags
as it detects them, ``D`` entries of one channel span at least
``(D - 1) x 24 ns`` of board time. 1.024 us needs 44 entries. The channel
FIFO has 64 entries (1.51 us). Note that this holds only while two tags of
one channel are at least 24 ns apart. A burst of closer tags shortens the
span, and a long one can cost late drops on a sibling channel with a smaller
delay.

Frame FIFO
~~~~~~~~~~

A head can wait in the merge for up to ``L + 512`` coarse ticks plus ``2^20``
LSB, that is L, the limit of the floor's lag and the range of the delays. The
head's own channel can have the largest positive delay while another channel
rests at its floor with the largest negative delay. This is 5.07 us at the
reset value of L. The frame FIFO holds 264 frames, 256 in its store and 8 in
its crossing. The store alone holds 6.14 us of a link at its full frame rate,
so it absorbs that wait without help from the channel FIFOs. You can raise L
to about 3.0 us (760 ticks) before a board at full rate can overflow its frame
FIFO.

Histories
~~~~~~~~~

A walk must reach back one half-span, at most 4.096 us. At 32 Mtag/s in one
ring that is 131 entries. A ring of 512 entries spans 16 us at that rate, so
a walk may wait about 11.9 us in its queue before an entry it needs is
overwritten. A ring of 256 spans 8 us and leaves 3.9 us, but it fills at full
rate only if every tag of its channel has the one basis although keys use
both. When the tags split evenly between the bases, each ring fills at half
the rate and the margin is again 11.9 us.

The two read ports of a history together serve the walks of every partner
tag. A walk of one or two entries knows its length and takes one cycle a
read, but a walker starts a walk at most every second cycle, so it occupies
its walker for at least two cycles. A longer walk of ``n`` entries takes
``n + 4`` cycles: the first entry out of range, two reads issued before the
range test returns, and the start of the next walk. A walk reads only the
rings of bases that an enabled key uses, so every entry in range yields at
least one increment, except an entry at exactly the half-span when only the
forward orientation is keyed. Such an entry still passes the arbiters as a
forward increment and is dropped at the histogram lookup, where it would
fall into bin 2,048. The worst cost is ``7/3`` cycles an increment,
at ``n = 3``:

.. list-table:: History read-port loads at 150 MHz
   :header-rows: 1

   * - Case
     - Cycles a second, each port
     - Load
   * - worst case: all 100 M increments a second from walks of one history,
       three entries in range a walk
     - at most 117 M
     - 0.78
   * - design review case 2: ``k`` = 7, channel 0 at 3 Mtag/s as start,
       channels 1 to 12 at 125 Mtag/s in all as stops
     - about 40 M
     - 0.27
   * - sifting keys: ``k`` = 11, keys ``(0, x, 0, 0)`` and ``(0, x, 1, 1)``
       for ``x`` = 4 to 15, channel 0 in bursts of four tags at 32 Mtag/s,
       channels 4 to 15 at 96 Mtag/s for one half-span after each burst
     - about 56 M
     - 0.37

The increments of all walkers leave the last arbiter at one a clock, 150 M a
second against the 100 M of the rated load (0.67).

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
readout and clear. A full readout of the 98,304 upper counts reads 393 KB.

The ring takes the SDRAM above the 512 KiB of upper counts: 33,554,432 -
524,288 = 33,030,144 bytes (33.0 MB, 4,128,768 records). At 128 MB/s it
fills in 0.258 s, so it bridges a host stall of a quarter second.

N-fold delay line
~~~~~~~~~~~~~~~~~

A tag waits in the N-fold unit until its group has closed, that is until the
stream bound passes its opener by the largest window, at most 65,535 LSB
(64.0 ns). At 128 Mtag/s, 64 ns holds 8.2 tags on average, and the Poisson
probability of 48 or more is negligible. The delay line holds 64 tags, and a
group closes at the 48th merged tag after its opener at the latest, so the
line never fills at the rated input. When it is full, the N-fold unit holds
back the merge, which loses nothing.

Memory blocks
~~~~~~~~~~~~~

.. list-table:: EBR budget
   :header-rows: 1

   * - Unit
     - EBR
     - Use
   * - link receivers
     - 4
     - frame stores, 512 x 28 in the 36-bit form (the frame crossings are
       in distributed RAM)
   * - channel calibration
     - 48
     - code counts, double-buffered tables and channel FIFO backs
   * - histories
     - 32
     - two copies of 512 x 24 for each channel, one ring or two
   * - pair histogram lookup
     - 1
     - histogram of each of the 1,024 pair orientations
   * - histogram banks
     - 104
     - 24 low-count and 2 flag blocks per bank
   * - N-fold label counts
     - 6
     - two copies of 256 counts of 48 bits, for the update and the host,
       three 1,024 x 18 blocks each
   * - N-fold delay line
     - 3
     - 64 tags of 49 bits in three 1,024 x 18 blocks (the two banks of window
       rows, 8 x 144, are in distributed RAM)
   * - tag filter and SDRAM
     - 4
     - record crossing to the SDRAM domain, and the SDRAM read buffer in two
       1,024 x 18 blocks
   * - bridge and registers
     - 3
     - stream crossing to the bridge domain and stream FIFO
   * - total
     - 205
     - of 208, as counted in the synthesized netlist

Protocol model results
----------------------

The histogram bank's update, carry, readout and clear protocol was model
checked in Murphi before its RTL was written, in two models. Both are run by
``make model`` outside CI, and each run is kept under five minutes.

* The message model holds the banks, their in-order queues, the round-robin
  arbiter, the crossing to the SDRAM domain, the SDRAM as a server, the
  readout path and an SDRAM-domain restart. A message that a state does not
  expect is an error.
* The pipeline model follows one bank cycle by cycle, with its slot priority,
  the write that reaches the RAMs two edges after its compute edge, the
  forwarding from the last ``P + 1`` cycles, the queue credit and no other
  stall or bypass. It issues a slot at the edge where the RAMs take its read
  address, one stage after stage 0, so its read-to-compute distance is
  ``P - 1 = 4``.

Both check that every increment is counted exactly once, that a readout
returns the true count of its bin at its slot and results leave in request
order, that no readout result is invented or lost while the upper counts
are valid, that the upper counts are marked valid only when they are known,
that a push never finds a bank queue full, and that every state can drain.

.. list-table:: Model sizes
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
   * - messages, two banks
     - 2 banks of 1 bin, 1-bit low count, counts up to 5, bank queue 2,
       crossing 1, 2 readouts, 1 restart
     - 3,624,363
     - 84 s
   * - messages, two bins
     - 1 bank of 2 bins, otherwise as above
     - 1,173,855
     - 14 s
   * - pipeline, readout
     - ``P`` = 5, 2 bins, 1-bit low count, counts up to 2, queue 5,
       1 readout, 1 clear
     - 3,545,307
     - 85 s
   * - pipeline, one bin
     - as above, but only bin 0 takes increments, up to 5
     - 1,569,846
     - 32 s
   * - pipeline, increments
     - as above, both bins take increments up to 5, no readout or clear
     - 916,679
     - 20 s

Each run uses two threads, and both models pass at these sizes. ``make
model``, with code generation, compilation and the planted faults below, takes
4 min 55 s (commit daa58c1).

The models leave out the following. In the message model a slot is one
atomic step, the arbiter may take the banks in any order, the SDRAM is an
atomic in-order server, a restart is one atomic step, and there is no reset.
The pipeline model has one bank, the SDRAM may pop the queue in any cycle,
the readouts and clears are bounded in number, and there is no reset. It
leaves out the stages before the RAM read, which carry no data and do not
change the distance between two slots. A run of both bins with counts up to
5 and a readout and a clear did not finish within five minutes, so that size
is split into the three runs above. Counts that need an INC to wrap with the
flag set (4 and more) are therefore checked with a readout only on one bin,
and with two bins only without readouts or clears.

Writing the models settled the following rules, which are given above in
`Histogram bank`_:

* Readouts of only one bank may be outstanding, so results leave in request
  order.
* A clear and a readout exclude each other.
* The upper counts become valid at the end of a clear only if no restart
  happened since it started.
* A restart answers every READ already sent with an upper count of 0, and a
  result is exact only if the counts were valid at both ends of its readout.
* An increment accepted in the same cycle as a readout counts as earlier.
* The queue credit counts the completing slot and ignores a pop in the same
  cycle, so the queue needs one entry more than the slots in flight.
* Forwarding keeps one result per cycle, and the youngest match wins.
* Forwarding covers ``P + 1`` results, because the write of a result reaches
  the RAMs two edges after its compute edge and the RAMs take a read address
  one edge after stage 0. The oldest of them lands on the read's own edge.

Nine faults were planted in copies of the models, and each was caught with a
counterexample. Each counterexample became a directed case of the bank
testbench in tests/cases.

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - Model
     - Case
   * - readouts of several banks outstanding
     - messages
     - bank_read_order
   * - upper counts valid after a restart during a clear
     - messages
     - bank_restart_in_clear
   * - readout ignores the pending-carry flag
     - messages
     - bank_readout_after_wrap
   * - clear leaves the flag set
     - messages
     - bank_clear_after_stop
   * - sweep clears a flag without queueing its carry
     - messages
     - bank_sweep_carry
   * - forwarding leaves out the write that lands on the read's edge
       (``P`` results)
     - pipeline
     - bank_forward_distance
   * - forwarding leaves out both writes on their way to the RAMs
       (``P - 1`` results)
     - pipeline
     - bank_forward_distance
   * - queue credit without the spare entry
     - pipeline
     - bank_queue_backpressure
   * - sweeper writes the flag on its own port
     - pipeline
     - bank_sweep_race

Verification
------------

The rules above are written so that the bit-exact model can predict each bin,
label count, counter and tag, time and drop record. Gap records, STREAM
packet boundaries and the cycle in which a running readout samples a bin
depend on timing and are checked apart. The checks that exist are the model's
unit tests, the unit testbenches of the board unit, the channel unit, the
frame store, the merge, the pair search, the N-fold counter, the tag filter,
the SDRAM controller, the histogram banks and the reference generator with
the time base, the proof of the crossing
FIFO, the Murphi models and the top-level testbench. *Design review* names the
test that covers each case of the review. The project's README keeps the
state of each check.

The model sees the tags that the boards sent, not when they reached the
merge. A tag that arrives below the floor is late by its arrival, so the
top-level testbench tells the model which boards run behind G by more than L,
and every tag that those boards' channels accept is then predicted in CHANNEL
LATE. You get such a board from a reference cable long enough that its
latency, as BOARD LATENCY reports it, exceeds L by far more than the 25-tick
step of G, so that none of its tags can reach the merge in time.

Two assumptions of the core are enforced by no logic, so the top-level
testbench asserts them on every core clock edge:

.. list-table:: Testbench assertions
   :header-rows: 1

   * - Assumption
     - Why it matters
   * - A channel FIFO holds tags without a pop for less than 2^33 LSB
       (8.39 ms)
     - The channel FIFO rebuilds time bits 43:35 of its head from the inside
       bound (`Channel FIFO and bound`_)
   * - The merge raises at most one late pulse a cycle
     - The LATE counters share one adder and take one pulse a cycle

A broken assumption fails the case. Each assertion, and each top-level check
added for a rule that no case reached before (late tags, the 48-tag close of
an N-fold group, history validity across the 2^24 LSB wrap, RING_LEVEL during
an SDRAM-domain reset), has been seen to fail once on a planted fault or a
lowered limit. The top-level testbench's own guide lists how.

Line coverage
~~~~~~~~~~~~~

The release needs the top-level testbench to cover 90% of the RTL's lines.
You measure it with ``make coverage``, which builds the testbench with
Verilator line coverage, runs every top-level case except the long full_*
ones, plus ``full_hammer`` because only it reaches the carry write of the
upper counts in the SDRAM, and merges the data of the cases with
verilator_coverage. A line counts when a line or branch point of Verilator
lies on it, that is a statement inside a process, branch or case item.
Continuous assignments and declarations carry no point. A line is covered
when any instance of its module reaches it. The command prints the figure of
each file of the design list and the total, and it fails when a case fails,
a case writes no data, a file of the design list has no data, or the total
is below 90%. A package that holds only declarations and straight-line
functions has no point and is the one exception.

With the design of commit 57363a8 the cases cover 3,205 of 3,269 lines
(98.0%). The command still fails there, because ``pulse_sync`` is in the
design list but no module instantiates it. The run record *Line coverage of
the RTL* gives the figure of each file and the reason for every uncovered
line. Most of those lines run only at elaboration, are reached only through a
state encoding outside its enumeration, or wait for the 17.2 s wrap of G.
Note that Verilator 5.046 never counts a branch of a function that ends in
``return``, so such lines stay uncovered even though they run.

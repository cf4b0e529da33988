Correlator interface
====================

This document gives what you see at the pins, in the registers, in the host
packets and in the stream records of the correlator, and how its units talk
to each other. Times are in LSB of 4 ns / 4096 (0.977 ps) unless a unit is
named. *Correlator specification* gives the behaviour behind every field.

Top-level ports
---------------

Board ``b`` (0 to 3) uses ``link_clk[b]``, the four lanes
``link_data[4b+i]`` (``i`` = 0 to 3), ``ref_out[b]`` and ``epoch_out[b]``.
Each LVDS port is one differential pair, named by its true pin. The pin
constraint file (LPF) holds the pin of every port. Two pins are fixed by their
function: ``osc_25m`` on B29 (URC_GPLL1T_IN) and ``fifo_clk`` on A18
(PCLKT1_0).

.. list-table:: Top-level ports
   :header-rows: 1

   * - Port
     - Direction
     - I/O standard
     - Bank
     - Purpose
   * - ``osc_25m``
     - in
     - LVCMOS33
     - 1
     - 25 MHz oscillator, PLL input
   * - ``link_clk[3:0]``
     - in
     - LVDS25, 100 ohm on-die termination
     - 7, 6, 2, 3 for boards 0 to 3
     - 250 MHz forwarded clock of each board, on a PCLK pair
   * - ``link_data[15:0]``
     - in
     - LVDS25, 100 ohm on-die termination
     - bank of board ``b = i / 4``
     - lane ``i mod 4`` of board ``i / 4``, 500 Mb/s
   * - ``ref_out[3:0]``
     - out
     - LVDS25, A/B pair
     - bank of board ``b``
     - 10 MHz reference to board ``b``
   * - ``epoch_out[3:0]``
     - out
     - LVDS25, A/B pair
     - bank of board ``b``
     - epoch and marker symbols to board ``b``
   * - ``sdram_clk``
     - out
     - LVCMOS33
     - 0
     - 100 MHz SDRAM clock from ODDRX1F
   * - ``sdram_cke``
     - out
     - LVCMOS33
     - 0
     - clock enable
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - LVCMOS33
     - 0
     - command
   * - ``sdram_ba[1:0]``
     - out
     - LVCMOS33
     - 0
     - bank address
   * - ``sdram_a[11:0]``
     - out
     - LVCMOS33
     - 0
     - row and column address
   * - ``sdram_dqm[3:0]``
     - out
     - LVCMOS33
     - 0
     - byte masks
   * - ``sdram_dq[31:0]``
     - inout
     - LVCMOS33
     - 0
     - data
   * - ``fifo_clk``
     - in
     - LVCMOS33
     - 1
     - 100 MHz bridge clock from the bridge chip
   * - ``fifo_data[31:0]``
     - inout
     - LVCMOS33
     - 1
     - packet words in both directions
   * - ``fifo_be[3:0]``
     - inout
     - LVCMOS33
     - 1
     - byte enables, driven as 1111 on device writes
   * - ``fifo_rxf_n``
     - in
     - LVCMOS33
     - 1
     - low while the bridge holds host words
   * - ``fifo_txe_n``
     - in
     - LVCMOS33
     - 1
     - low while the bridge has room for device words
   * - ``fifo_wr_n``
     - out
     - LVCMOS33
     - 1
     - write strobe, device to host
   * - ``fifo_rd_n``
     - out
     - LVCMOS33
     - 1
     - read strobe, host to device
   * - ``fifo_oe_n``
     - out
     - LVCMOS33
     - 1
     - bridge data output enable
   * - ``fifo_reset_n``
     - out
     - LVCMOS33
     - 1
     - bridge chip reset, low during the power-up reset
   * - ``fifo_wakeup_n``
     - out
     - LVCMOS33
     - 1
     - held high, remote wakeup is not used
   * - ``led[3:0]``
     - out
     - LVCMOS33
     - 4
     - ``led[b]`` high while board ``b`` is joined

Link frames
-----------

Each board sends an unbroken sequence of 48-bit frames. A frame is cut into
twelve 4-bit symbols, symbol ``s`` (0 to 11) being frame bits ``47-4s`` down
to ``44-4s``. Symbol ``s`` occupies unit interval ``s`` of the frame, and in
that interval lane 0 carries the most significant bit of the symbol and lane 3
the least significant. IDDRX2F output Q0 is the earliest bit. A frame lasts 12
unit intervals of 2 ns (24 ns), so a link carries 41.67 Mframe/s.

.. list-table:: Frame fields
   :header-rows: 1

   * - Bits
     - Tag frame (bit 47 = 1)
     - Idle frame (bit 47 = 0)
   * - 46:45
     - channel on the board
     - bit 46 locked, bit 45 count valid
   * - 44
     - basis
     - zero
   * - 43:12
     - coarse count of the tag (4 ns)
     - coarse count of the board's current time
   * - 11:4
     - raw fine code
     - zero
   * - 3:0
     - CRC-4
     - CRC-4

The CRC-4 has the generator x^4 + x + 1, starts from zero and is computed over
frame bits 47 down to 4, most significant bit first, without reflection.

Board ``b`` channel ``i`` is correlator channel ``4b + i``.

The board watermark after a frame is the frame's coarse count with a zero fine
part, ``coarse << 12``. Every later frame of that board has a coarse count at
least as large, and every calibrated fine part lies in 0 to 4095, so no
calibrated tag of that board falls below the watermark.

Reference and epoch pairs
-------------------------

The reference pair carries a 10 MHz square wave, high in the first half of
each reference period. The epoch pair carries one symbol per reference
period, in two halves of 50 ns.

.. list-table:: Epoch symbols
   :header-rows: 1

   * - First half
     - Second half
     - Meaning
   * - low
     - low
     - idle
   * - high
     - high
     - marker start, or index bit 1 inside a marker
   * - high
     - low
     - index bit 0 inside a marker

A marker starts at reference period ``n`` where ``n`` counts reference periods
since the epoch and ``n mod 2^20 = 0``. Period ``n`` carries the start symbol,
period ``n + 1`` is idle and periods ``n + 2`` to ``n + 17`` carry the 16-bit
marker index ``m = (n >> 20) mod 2^16``, most significant bit first. The
coarse count at the rising edge of the start symbol is
``25 x 2^20 x m mod 2^32``. The epoch is the marker with index 0 that the
correlator sends when the host requests an epoch, and G restarts from zero at
its start edge. A board sets its count valid once it has decoded a marker
since it last locked.

Internal tag formats
--------------------

.. list-table:: Tag formats inside the core
   :header-rows: 1

   * - Name
     - Bits
     - Contents
   * - raw tag
     - 41
     - coarse 32, raw fine code 8, basis 1
   * - channel tag
     - 45
     - time 44 (coarse 32 and calibrated fine 12, plus the channel delay),
       basis 1
   * - merged tag
     - 49
     - time 44, channel 4, basis 1
   * - history entry
     - 36
     - basis 1, time bits 34:0
   * - increment
     - 15
     - histogram within the bank 4, bin 11
   * - upper request
     - 38
     - operation 2 (0 CARRY, 1 READ, 2 CLEAR), bank 2, bank address 15, low
       count 18, flag 1

Histogram ``h`` (0 to 47) lives in bank ``h / 12`` as local histogram
``h mod 12``. The bank address of a bin is ``local x 2048 + bin`` and its
global bin index is ``h x 2048 + bin``.

Units and their ports
---------------------

Every unit takes ``clk`` and an active-high synchronous ``rst`` of its own
domain, already released through a reset synchronizer. Streams between units
use valid and ready. A transfer happens in a cycle where both are high, and
valid never depends on ready. Gap events and pulses have no ready.

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Clock
     - Inputs
     - Outputs
   * - ``link_unit``
     - link, core
     - lane pads and forwarded clock, G, epoch, run, L, plausibility window,
       four delays, calibration restart, link reset request
     - four channel FIFO heads and their bounds (floor included), gap
       events, joined, board and channel counters
   * - ``merge``
     - core
     - 16 heads and 16 bounds
     - merged tags, stream bound, late pulses, idle
   * - ``pair_unit``
     - core
     - merged tags, stream bound, 48 keys, bin shift ``k``
     - increments to four banks, overrun pulse, walk queue high-water mark,
       idle
   * - ``hist_bank``
     - core
     - increments, readout requests, clear start
     - upper requests in order, queue high-water mark, carry pulse, idle
   * - ``hist_array``
     - core
     - increments of four banks, readout requests, clear start, upper
       responses, SDRAM restarted
     - upper requests (round robin), readout counts in request order, upper
       counts valid, clear busy, idle
   * - ``nfold``
     - core
     - merged tags, stream bound, slot channels and enables, 28 windows,
       clear labels, label address
     - merged tags with their final label, stream bound, label count,
       overflow pulse, idle
   * - ``tag_filter``
     - core
     - tags with labels, stream bound, stream enable, raw mask, label
       enables, gap events of four boards, stream restart, G
     - 64-bit stream records, drop pulse
   * - ``sdram_ctrl``
     - SDRAM
     - stream records and upper requests (through crossing FIFOs)
     - SDRAM pins, upper responses, stream words, ready
   * - ``bridge``
     - bridge
     - bridge pins, register responses, stream words
     - bridge pins, register requests
   * - ``registers``
     - core
     - register requests, counters, readout counts, label counts
     - register responses, configuration, CONTROL and DOMAIN_RESET pulses
   * - ``refgen``
     - reference
     - epoch request (toggle)
     - reference and epoch outputs (ODDRX1F halves), Gray period count
   * - ``timebase``
     - core
     - Gray period count
     - ``G_coarse``, epoch pulse

Register map
------------

Registers are 32 bits wide at word addresses. A register marked config is a
configuration register. It can be written only while the correlator is
stopped (CONTROL bit 0 clear, STATUS bit 13 set, STATUS bit 12 clear). A
write at any other time is refused with status 2 and changes nothing. Every
config register also reads back.

.. list-table:: Control and configuration
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - read
     - 0x53485454
   * - 0x0001
     - VERSION
     - read
     - major 31:16, minor 15:0
   * - 0x0002
     - CONTROL
     - read, write
     - bit 0 run, bit 1 epoch request, bit 2 clear histograms, bit 3 clear
       label counts, bit 4 restart calibration, bit 5 stream enable, bit 6
       clear counters. Bits 1 to 4 and 6 are pulses and read as 0. Bits 1
       to 4 are accepted only while stopped.
   * - 0x0003
     - STATUS
     - read
     - bit 0 running, bit 1 epoch done, bit 2 SDRAM ready, bit 3 upper counts
       valid, bits 7:4 board alive, bits 11:8 board joined, bit 12 clear busy,
       bit 13 pipeline idle
   * - 0x0004
     - DOMAIN_RESET
     - write
     - bits 3:0 reset link domain ``b`` alone, bit 4 reset the SDRAM domain
       alone. Pulses, each held 16 core cycles, accepted at any time. Reads
       as 0.
   * - 0x0010
     - LATENCY
     - config
     - latency bound L in coarse ticks, 16 bits, 500 (2 us) at reset
   * - 0x0011
     - BIN_SHIFT
     - config
     - ``k``, 0 to 12
   * - 0x0012
     - RAW_MASK
     - config
     - bit ``c`` streams every tag of channel ``c``
   * - 0x0013
     - NFOLD_CHANNELS
     - config
     - channel number of slot ``i`` in bits ``4i+3:4i``
   * - 0x0014
     - NFOLD_ENABLE
     - config
     - bit ``i`` enables N-fold slot ``i``
   * - 0x0015
     - PLAUSIBLE
     - config
     - plausibility half-window in coarse ticks, 16 bits, 2,500 (10 us) at
       reset
   * - 0x0020 + c
     - DELAY[c]
     - config
     - signed channel delay, 20 bits, -2^19 to 2^19 - 1 LSB
   * - 0x0040 + h
     - KEY[h]
     - config
     - bit 15 enable, bits 11:8 start channel, bits 7:4 stop channel, bit 1
       start basis, bit 0 stop basis
   * - 0x0080 + p
     - WINDOW[p]
     - config
     - window of N-fold slot pair ``p``, 16 bits, LSB units. Pair ``(i, j)``,
       ``i < j``, is ``p = i (15 - i) / 2 + j - i - 1``.
   * - 0x00A0 + i
     - LABEL_ENABLE[i]
     - config
     - bit ``j`` streams the tags whose label is ``32i + j``

STATUS bit 13 is set while no channel FIFO, no unit from the merge to the
tag filter and no bank queue holds a tag or request.

Counters are 32 bits and wrap. CONTROL bit 6 clears every counter and the gap
log.

.. list-table:: Counters and logs (read)
   :header-rows: 1

   * - Address
     - Name
     - Contents
   * - 0x0100 + 8b
     - BOARD[b] FRAMES
     - valid frames received
   * - 0x0101 + 8b
     - BOARD[b] CRC_ERRORS
     - frames that failed the CRC while in sync
   * - 0x0102 + 8b
     - BOARD[b] IMPLAUSIBLE
     - CRC-valid frames outside the plausibility window
   * - 0x0103 + 8b
     - BOARD[b] SYNC_LOSSES
     - losses of frame sync
   * - 0x0104 + 8b
     - BOARD[b] DEATHS
     - times the board was declared dead
   * - 0x0105 + 8b
     - BOARD[b] CAUSE
     - cause bits of the last death: bit 0 sync, bit 1 silence, bit 2
       unlocked, bit 3 count invalid, bit 4 clock rate, bit 5 watermark
   * - 0x0106 + 8b
     - BOARD[b] LATENCY
     - board latency in coarse ticks, 16 bits signed
   * - 0x0140 + 4c
     - CHANNEL[c] TAGS
     - tags accepted
   * - 0x0141 + 4c
     - CHANNEL[c] LATE
     - tags dropped as late
   * - 0x0142 + 4c
     - CHANNEL[c] TABLES
     - calibration tables built
   * - 0x0180
     - PAIR_OVERRUNS
     - walks cut short because their history entries were overwritten
   * - 0x0181
     - WALK_HIGH_WATER
     - largest walk queue occupancy seen, 8 bits
   * - 0x0182
     - BANK_HIGH_WATER
     - largest upper-request queue occupancy of bank ``b`` in bits
       ``8b+7:8b``
   * - 0x0183
     - CARRIES
     - carries queued to SDRAM
   * - 0x0184
     - NFOLD_OVERFLOWS
     - tags that found no free group
   * - 0x0185
     - STREAM_DROPS
     - tags dropped by the stream rate limit or a full stream FIFO
   * - 0x0186
     - MERGED
     - merged tags
   * - 0x0190 + 2e
     - GAP_LOG[e] word 0
     - gap event ``e`` (0 newest, 15 oldest): bit 31 valid, bit 24 kind,
       bits 17:16 board, bits 15:0 bits 31:16 of ``G_coarse``
   * - 0x0191 + 2e
     - GAP_LOG[e] word 1
     - bits 21:16 cause, bits 15:0 bits 15:0 of ``G_coarse``
   * - 0x1000 + 2l
     - LABEL[l]
     - label count bits 31:0. Reading it latches bits 47:32.
   * - 0x1001 + 2l
     - LABEL[l] high
     - latched label count bits 47:32 in bits 15:0

An address outside the map reads as 0. A write to it, or to a read-only
register, changes nothing. In both cases the response carries status 3.

Host packets
------------

Every packet is a sequence of 32-bit words on the bridge. A host packet begins
with a header word: bits 31:28 operation, bits 27:24 a tag that the response
echoes, bits 23:16 a count and bits 15:0 an address. A count of 0 is legal
and transfers nothing.

.. list-table:: Host to device
   :header-rows: 1

   * - Operation
     - Name
     - Body
   * - 1
     - WRITE
     - count words, written to address, address + 1, and so on
   * - 2
     - READ
     - none. Reads count registers from address on.
   * - 3
     - HIST_READ
     - one word: bits 29:24 histogram, bits 22:12 first bin, bits 11:0 bin
       count (1 to 2,048)

.. list-table:: Device to host
   :header-rows: 1

   * - Operation
     - Name
     - Body
   * - 1
     - WRITE response
     - none
   * - 2
     - READ response
     - count register values
   * - 3
     - HIST_READ response
     - two words a bin, in bin order: bits 31:0 of the count, then bits 47:32
       of the count in bits 15:0
   * - 4
     - STREAM
     - stream records, two words each, low word first

A response header has bits 31:28 operation, bits 27:24 the tag, bits 23:20
status and bits 19:0 the number of words that follow.

.. list-table:: Response status
   :header-rows: 1

   * - Status
     - Meaning
     - Body
   * - 0
     - success
     - full
   * - 1
     - unknown operation
     - none. The next host word is taken as a header.
   * - 2
     - write refused because the correlator is not stopped
     - none
   * - 3
     - address outside the map, a write to a read-only register, or a
       HIST_READ whose histogram is above 47 or whose bins pass 2,047
     - full for READ (unmapped words read 0), none otherwise
   * - 4
     - HIST_READ while the upper counts are not valid
     - none

The words of a WRITE are applied in order and each is checked when it is
applied. The status is that of the first refused word, or 0. A STREAM header
has tag 0 and status 0, and its body is an even number of words, at most 256.

At the pins, host-to-device words are read while ``fifo_rxf_n`` is low, with
``fifo_oe_n`` and ``fifo_rd_n`` asserted, and device-to-host words are written
while ``fifo_txe_n`` is low, with ``fifo_wr_n`` asserted. The bridge RTL and
its testbench fix the cycle-level sequence of these strobes.

Stream records
--------------

.. list-table:: Records (64 bits)
   :header-rows: 1

   * - Type (63:60)
     - Name
     - Fields
   * - 0
     - tag
     - 59:56 channel, 55 basis, 51:44 N-fold label (0 when the tag is in no
       group), 43:0 time
   * - 1
     - gap
     - 59:58 board, 57 kind (0 dead, 1 rejoined), 53:48 cause, 43:0 G time
       of the event. Cause 0x3F with board 0 and kind 0 marks a stream
       restart after an SDRAM-domain reset.
   * - 2
     - drop
     - 47:0 tags dropped since the previous drop record
   * - 3
     - time
     - 43:0 G time ``T_k``, written every 2^14 reference periods

Bits that no field names are zero.

SDRAM map
---------

The SDRAM word address is bank (2 bits), row (12 bits) and column (9 bits),
23 bits in all for 8 Mi words of 32 bits. Words 0 to 131,071 (512 KiB) hold
the upper counts, global bin ``i`` in bits 29:0 of word ``i``, and words
98,304 to 131,071 are unused. The stream ring takes the rest, from word
131,072 to the last word, two words a record.

Concurrent requests
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource, or says that their order is free. A testbench must accept every
outcome that the table allows.

.. list-table:: Requests that meet
   :header-rows: 1

   * - Requests
     - Outcome
   * - two increments on one bin, in one cycle or in flight
     - Both are counted. Each takes its own slot, and the younger slot takes
       the older one's result by forwarding. The order does not matter.
   * - an increment and a readout of one bin
     - In one cycle the increment takes the slot and the READ follows. The
       result includes exactly the increments whose slots started before the
       READ slot.
   * - a readout and a carry of one bin
     - A carry pushed by an earlier slot precedes the READ in the bank queue,
       so the returned upper count includes it. A carry from a later slot
       follows the READ and is not included, and neither is the wrap that
       caused it. The result is the count at the READ slot.
   * - a sweeper test and a wrap of one bin
     - The sweeper uses only idle slots, so it never shares a cycle with an
       increment. A SWEEP in flight and a later INC of the same bin are
       ordered by their slots. If the SWEEP cleared the flag and queued a
       CARRY, the wrap sets the flag again. If the wrap came first and queued
       a CARRY, the SWEEP finds the flag set and queues one more. The count is
       the same in both orders.
   * - an increment and a sweeper test in one cycle
     - The increment takes the slot, and the sweeper keeps its address for
       the next idle slot.
   * - a readout and a sweeper test
     - The READ takes the slot.
   * - a clear and an increment
     - Cannot meet. A clear is accepted only while the correlator is
       stopped, and run cannot be set while a clear is busy.
   * - a clear and a readout
     - A HIST_READ that arrives during a clear waits until the clear has
       finished and returns zeros.
   * - two register writes to one address
     - Requests are served one at a time in arrival order, so the later
       write wins. A read returns the value of the last write before it.
   * - a configuration write while running
     - Refused with status 2, and the register keeps its value.
   * - a CONTROL write that sets run during a clear
     - Refused with status 2.
   * - a label count update and a register read of that label
     - The read returns the count before or after the update. Either is
       correct.
   * - HIST_READ responses and stream traffic on the bridge
     - Packets are never interleaved. A ready response goes out before the
       next STREAM packet. Stream records wait in the ring meanwhile, and
       none is lost while the ring has room.
   * - upper requests of four banks at the SDRAM
     - Taken round robin. Each bank's requests keep their order, and the
       order between banks is free. Readouts of only one bank are
       outstanding at a time, so readout results leave in request order.
   * - stream writes, stream reads and upper requests at the SDRAM
     - The controller's order between the three is free. Each keeps its own
       order.
   * - gap events of several boards in one cycle
     - Their gap records and gap log entries are written in increasing board
       order, ahead of any time, drop or tag record due in that cycle.
   * - several records due in one cycle
     - Written in the order: gap records, time record, drop record, tag.
   * - a DOMAIN_RESET and traffic through the reset domain
     - As given for each domain in *Correlator specification*, section
       Resets. No port accepts a transfer while the logic behind it is in
       reset.

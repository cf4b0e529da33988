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
of every port is given in `Pins`_. In the pin constraint file the LVDS25
standard carries its ECP5 name, LVDS, and the link inputs carry
DIFFRESISTOR=100.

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
     - 6 for boards 0 and 1, 3 for boards 2 and 3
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

Pins
----

Both boards of a side share one bank, boards 0 and 1 in bank 6 and boards 2
and 3 in bank 3. Each forwarded clock sits on one of the bank's two PCLK true
inputs, and the reference and epoch outputs sit on A/B pairs. The table gives
the true pin of each pair and its complement in parentheses.

.. list-table:: Board pins
   :header-rows: 1

   * - Board
     - Bank
     - ``link_clk[b]``
     - ``link_data[4b]`` to ``link_data[4b+3]``
     - ``ref_out[b]``
     - ``epoch_out[b]``
   * - 0
     - 6
     - R7 (T7), PCLKT6_0
     - T4 (U5), V6 (V7), R3 (T3), U2 (U3)
     - R4 (T5)
     - P2 (P3)
   * - 1
     - 6
     - P5 (P4), PCLKT6_1
     - W3 (Y3), V1 (W1), Y5 (W5), AB7 (AC6)
     - N1 (P1)
     - R1 (T2)
   * - 2
     - 3
     - R26 (T26), PCLKT3_0
     - T29 (U28), V27 (V26), R30 (T30), U31 (U30)
     - R29 (T28)
     - P31 (P30)
   * - 3
     - 3
     - P28 (P29), PCLKT3_1
     - W30 (Y30), V32 (W32), Y28 (W28), AB26 (AC27)
     - N32 (P32)
     - R32 (T31)

.. list-table:: Other pins
   :header-rows: 1

   * - Port
     - Pins, in bit order from bit 0
   * - ``osc_25m``
     - B29 (URC_GPLL1T_IN, the PLL's dedicated input)
   * - ``fifo_clk``
     - A18 (PCLKT1_0, a primary clock input)
   * - ``sdram_clk``, ``sdram_cke``
     - B3, B4
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - A2, A3, A4, A5
   * - ``sdram_ba[1:0]``
     - D7, C7
   * - ``sdram_a[11:0]``
     - B7, A7, F8, E8, D8, C8, B8, A8, F9, D9, C9, A9
   * - ``sdram_dqm[3:0]``
     - F10, E10, D10, C10
   * - ``sdram_dq[31:0]``
     - B10, A10, F11, E11, D11, C11, B11, A11, F13, D13, C13, A13, F14, E14,
       D14, C14, B14, A14, F15, D15, C15, A15, F16, E16, D16, C16, B16, A16,
       A17, B17, C17, D17
   * - ``fifo_data[31:0]``
     - E17, F17, C18, D18, F18, A19, B19, C19, D19, E19, F19, A20, C20, D20,
       F20, A22, B22, C22, D22, E22, F22, A23, B23, C23, D23, E23, F23, A24,
       C24, D24, F24, A25
   * - ``fifo_be[3:0]``
     - B25, C25, D25, E25
   * - ``fifo_rxf_n``, ``fifo_txe_n``, ``fifo_wr_n``, ``fifo_rd_n``,
       ``fifo_oe_n``
     - F25, A26, B26, C26, D26
   * - ``fifo_reset_n``, ``fifo_wakeup_n``
     - A28, A29
   * - ``led[3:0]``
     - AM28, AM29, AL28, AK28

The core PLL is placed at EHXPLL_UR. Banks 7 and 2 are spare and stay at
2.5 V.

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
     - coarse count of the board's current time, or of its oldest waiting
       tag while tags wait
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

An epoch can cut off a marker in any period, and a start symbol looks like
index bit 1. A start symbol is a high-high period followed by an idle one. A
marker is complete only when the second period after its last index bit is
idle. Otherwise an epoch cut it off or began right after it, and the last
high-high period up to that second period is the epoch's start symbol.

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
     - 24
     - time bits 23:0, in the ring of its basis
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

The bridge passes each register access to the register unit in the core as
one 64-bit request word, and the register unit answers with 64-bit response
words. Fields that the table does not name are zero.

.. list-table:: Register bus words
   :header-rows: 1

   * - Word
     - Bits
     - Contents
   * - request
     - 63:60
     - operation: 1 write, 2 read, 3 histogram readout
   * -
     - 47:32
     - register address
   * -
     - 31:0
     - write data, the word count of a read, or the HIST_READ body word
   * - response
     - 63:60
     - kind: 1 write status, 2 block header, 3 data word
   * -
     - 59:56
     - status
   * -
     - 51:32
     - number of words that follow a block header
   * -
     - 31:0
     - data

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
       events, joined, board and channel counters, ECLKSYNCB STOP and
       CLKDIVF RST of its own link
   * - ``merge``
     - core
     - 16 heads and 16 bounds, epoch
     - merged tags, stream bound, late pulses, idle
   * - ``pair_unit``
     - core
     - merged tags, stream bound, 48 keys, bin shift ``k``, epoch,
       high-water clear
     - increments to four banks, overrun pulse, walk queue high-water mark,
       idle
   * - ``hist_bank``
     - core
     - increments, readout requests, clear start, high-water clear
     - upper requests in order, queue high-water mark, carry pulse, idle
   * - ``hist_array``
     - core
     - increments of four banks, readout requests, clear start, upper
       responses, SDRAM restarted, high-water clear
     - upper requests (round robin), readout counts in request order, upper
       counts valid, clear busy, carry count, bank queue high-water marks,
       idle
   * - ``nfold``
     - core
     - merged tags, stream bound and its valid flag, slot channels and
       enables, 28 windows, clear labels, label address, epoch
     - merged tags with their final label, stream bound and its valid flag,
       label count, overflow pulse, idle
   * - ``tag_filter``
     - core
     - tags with labels, stream bound and its valid flag, stream enable, raw
       mask, label enables, gap events of four boards, stream restart, G,
       epoch
     - 64-bit stream records, drop pulse, idle
   * - ``sdram_ctrl``
     - SDRAM
     - stream records and upper requests (through crossing FIFOs)
     - SDRAM pins, upper responses, stream words, ready, ring level
   * - ``bridge``
     - bridge
     - bridge pins, register responses, stream words
     - bridge pins, register requests
   * - ``registers``
     - core
     - register requests, one counter word of each board, pulses and marks of
       the units, readout counts, label counts, status inputs, gap events,
       epoch pulse, ring level (core copy)
     - register responses, configuration writes, read address, CONTROL and
       DOMAIN_RESET pulses, SDRAM restarted, stream restart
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
       clear counters. Bits 1 to 4 and 6 are pulses, and only bits 0 and 5
       read back. Bits 1 to 4 are accepted only while stopped and with bit 0
       clear.
   * - 0x0003
     - STATUS
     - read
     - see the STATUS table
   * - 0x0004
     - DOMAIN_RESET
     - write
     - bit ``b`` (bits 3:0) restarts link ``b`` by the restart sequence of
       *Correlator specification*, section Dead boards, gaps and rejoin.
       Bit 4 resets the SDRAM domain and bit 5 the reference domain, each
       for 16 core cycles. Bit 6 resets the core domain. A core reset before
       the SDRAM domain has initialized after bit 4 loses the restart
       record, and it forgets a pending epoch request. Bit 6 can be followed
       at once by more words or packets. The bridge holds them until the
       core has restarted (*Correlator specification*, section Resets).
       Every bit is a pulse and is accepted at any time. Reads as 0.
   * - 0x0010
     - LATENCY
     - config
     - latency bound L in coarse ticks, 16 bits, 500 (2 us) at reset. Set
       it above the largest BOARD[b] LATENCY by a margin that covers the
       boards' queues, 350 ticks for a board at 32 Mtag/s and 55 ticks for
       one that sends each tag within a frame of its detection (*Correlator
       specification*, Board contract). L also sets the settle point after
       an epoch (*Correlator specification*, Epoch).
   * - 0x0011
     - BIN_SHIFT
     - config
     - ``k``, 0 to 12. A value above 12 is stored as 12.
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
     - signed channel delay, 20 bits, -2^19 to 2^19 - 1 LSB, read back
       sign-extended to 32 bits. A write restarts the merge point
       (*Correlator specification*, section Time-order merge).
   * - 0x0040 + h
     - KEY[h]
     - config
     - bit 15 enable, bits 11:8 start channel, bits 7:4 stop channel, bit 1
       start basis, bit 0 stop basis, 16 bits. Bits 14:12 and 3:2 have no
       effect and read back as written.
   * - 0x0080 + p
     - WINDOW[p]
     - config
     - window of N-fold slot pair ``p``, 16 bits, LSB units. Pair ``(i, j)``,
       ``i < j``, is ``p = i (15 - i) / 2 + j - i - 1``.
   * - 0x00A0 + i
     - LABEL_ENABLE[i]
     - config
     - bit ``j`` streams the tags whose label is ``32i + j``. Label 0 never
       streams, so bit 0 of LABEL_ENABLE[0] has no effect.

.. list-table:: STATUS bits
   :header-rows: 1

   * - Bits
     - Name
     - Set while
   * - 0
     - run
     - CONTROL bit 0 is set
   * - 1
     - epoch done
     - from 300 core cycles after the epoch pulse until the next epoch
       request. A core-domain reset clears the bit and forgets a pending
       request, whose epoch may still take place, so request it again after
       the reset.
   * - 2
     - SDRAM ready
     - the SDRAM controller has initialized the device
   * - 3
     - upper counts valid
     - every upper count in SDRAM is known. Clear after reset and from an
       SDRAM-domain reset request until the end of the next clear that no
       SDRAM restart interrupted.
   * - 7:4
     - board alive
     - bit ``4 + b`` while board ``b`` is joined. In this design a board
       counts as alive only while it is joined, so these bits equal bits 11:8.
   * - 11:8
     - board joined
     - bit ``8 + b`` while board ``b`` is joined
   * - 12
     - clear busy
     - a histogram or label clear runs, from its CONTROL write until the last
       CLEAR of each bank has left for the SDRAM domain
   * - 13
     - pipeline idle
     - every channel presents no head, the merge, the pair search, the
       histogram banks, the N-fold unit and the tag filter are idle, and
       CONTROL bit 0 has been clear for at least 32 core cycles
   * - 31:14
     - none
     - never, read as 0

Counters are 32 bits and wrap. CONTROL bit 6 clears every counter, CARRIES
and the gap log, and it restarts both high-water marks from 0. A high-water
mark holds the largest occupancy seen since reset or the last counter clear,
and it follows the queues again from the cycle after the clear. A bank queue
holds only CARRY, READ and CLEAR requests, so increments alone never raise
BANK_HIGH_WATER. A histogram clear or a long readout fills each bank queue
that it uses to 28 entries. To see the load of a run, you clear the counters
after the histogram clear and read the marks after the stop, before any
readout.

.. list-table:: Counters and logs (read)
   :header-rows: 1

   * - Address
     - Name
     - Contents
   * - 0x0100 + 8b
     - BOARD[b] FRAMES
     - frames that the board unit decided on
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
   * - 0x0107 + 8b
     - BOARD[b] FRAME_OVERFLOWS
     - frames lost because the frame FIFO was full, each also a death with
       cause bit 0
   * - 0x0140 + 4c
     - CHANNEL[c] TAGS
     - tags accepted
   * - 0x0141 + 4c
     - CHANNEL[c] LATE
     - tags dropped as late, below the merge point or below an earlier tag
       of the channel
   * - 0x0142 + 4c
     - CHANNEL[c] TABLES
     - calibration tables built
   * - 0x0180
     - PAIR_OVERRUNS
     - walks cut short because their history entries were overwritten
   * - 0x0181
     - WALK_HIGH_WATER
     - largest occupancy of any walk queue (16 entries), 8 bits
   * - 0x0182
     - BANK_HIGH_WATER
     - largest occupancy of the upper-request queue of bank ``b`` (32
       entries), 8 bits in bits ``8b+7:8b``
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
   * - 0x0187
     - RING_LEVEL
     - 32-bit words in the stream ring, two a record, 0 to 8,257,536, 23
       bits. Not cleared by CONTROL bit 6. See below.
   * - 0x0190 + 2e
     - GAP_LOG[e] word 0
     - gap event ``e``, see the GAP_LOG table
   * - 0x0191 + 2e
     - GAP_LOG[e] word 1
     - gap event ``e``, see the GAP_LOG table
   * - 0x1000 + 2l
     - LABEL[l]
     - label count bits 31:0. Reading it latches bits 47:32.
   * - 0x1001 + 2l
     - LABEL[l] high
     - latched label count bits 47:32 in bits 15:0

RING_LEVEL counts the words that the SDRAM controller has written into the
ring and not yet read out towards the bridge. Words in the record crossing,
the staging queue, the read buffer and the stream crossing are not included.
The value is a copy taken in the SDRAM domain and is never more than 0.15 us
old when the response word is formed. An empty ring reads 0, and a ring
that the bridge keeps up with reads 0 apart from short bursts. A reset of
the SDRAM domain empties the ring, so RING_LEVEL reads 0 from at most
0.15 us after the DOMAIN_RESET write until the controller has initialized
the device again and written the stream restart record.

The gap log keeps the last 16 gap events, entry 0 the newest and entry 15
the oldest. A new event pushes out the oldest. An entry that holds no event
reads 0 in both words.

.. list-table:: GAP_LOG entry
   :header-rows: 1

   * - Word
     - Bits
     - Contents
   * - 0
     - 31
     - valid
   * - 0
     - 24
     - kind (0 dead, 1 joined)
   * - 0
     - 17:16
     - board
   * - 0
     - 15:0
     - bits 31:16 of ``G_coarse`` at the event
   * - 1
     - 21:16
     - cause bits (0 for a join)
   * - 1
     - 15:0
     - bits 15:0 of ``G_coarse`` at the event

An address outside the map reads as 0. A write to it, or to a read-only
register, changes nothing. In both cases the response carries status 3.

Register timing
---------------

The configuration registers sit next to the units that use them. The register
unit applies each write in its own core cycle and sends it to them through two
register stages, and CONTROL pulses and levels take the same time, so the
units act on every write three core cycles (20 ns) after it is applied. The
N-fold and pair units also keep copies of WINDOW, NFOLD_ENABLE and KEY that
take in a write up to 140 core cycles after it reaches them, and the response
of such a write is held until they have. The units therefore see writes in the
order that you send them, and a write has taken effect before its response
reaches the bridge. A READ that follows a write returns the new value, because
every configuration register reads back from a copy in the register unit that
the write updates at once.

Values that the units report reach the register unit through register stages
as well, so STATUS and the counters show each unit as it was a few core
cycles earlier. The register unit covers that delay and the way out to the
units with the guards in the table.

.. list-table:: Register latencies
   :header-rows: 1

   * - Event in core cycle ``n``
     - What you see
   * - configuration, CONTROL or DOMAIN_RESET bits 3:0 write applied
     - the units act on it from cycle ``n + 3``
   * - WINDOW, NFOLD_ENABLE or KEY write applied
     - its response leaves the register unit in cycle ``n + 143``
   * - DOMAIN_RESET bit 4 or 5 applied
     - the SDRAM-domain or reference-domain reset is requested from cycle
       ``n + 2``, for 16 cycles
   * - response of a DOMAIN_RESET write with bit 6 taken by the response
       crossing in cycle ``n``
     - the core domain is in reset from cycle ``n + 7`` for 16 cycles, then
       released through its synchronizer
   * - CONTROL write that starts a clear
     - STATUS bit 12 set at once and for at least 16 cycles, then for as
       long as a bank or the N-fold unit clears
   * - SDRAM restart announced
     - STATUS bit 3 clear for at least 16 more cycles
   * - CONTROL write that clears bit 0
     - STATUS bit 13 clear for at least 32 cycles, which covers a tag that a
       board unit delivered in the last cycle of run
   * - READ of a board or channel counter, or a label count
     - the value that the unit held up to eight cycles before the word is
       captured
   * - READ of STATUS
     - bits 3 to 13 as the units were three or four cycles before

Host packets
------------

Every packet is a sequence of 32-bit words on the bridge. A host packet begins
with a header word: bits 31:28 operation, bits 27:24 a tag that the response
echoes, bits 23:16 a count and bits 15:0 an address. A count of 0 is legal
and transfers nothing. The address wraps from 0xFFFF to 0x0000.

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
       count (1 to 2,048). Bits 31:30 and 23 are ignored, and so are the
       count and address fields of the header.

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
status and bits 19:0 the number of words that follow. For a HIST_READ with
status 0 that number is twice the bin count, and otherwise 0.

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
     - none. The header echoes the request's operation and tag, and the
       next host word is taken as a header.
   * - 2
     - write refused because the correlator is not stopped
     - none
   * - 3
     - address outside the map, a write to a read-only register, or a
       HIST_READ whose histogram is above 47, whose bin count is 0 or above
       2,048, or whose bins pass 2,047
     - full for READ (unmapped words read 0), none otherwise
   * - 4
     - HIST_READ while the upper counts are not valid
     - none

The words of a WRITE are applied in order and each is checked when it is
applied. The status is that of the first refused word, or 0. A STREAM header
has tag 0 and status 0, and its body is an even number of words, at most 256.

At the pins, host-to-device words are read while ``fifo_rxf_n`` is low, with
``fifo_oe_n`` and ``fifo_rd_n`` asserted, and device-to-host words are written
while ``fifo_txe_n`` is low, with ``fifo_wr_n`` asserted for single cycles.
Every bridge pin is sampled or launched by a register in its I/O cell.
*Correlator specification*, section Bridge bus, gives the cycle-level rules.

Stream records
--------------

.. list-table:: Records (64 bits)
   :header-rows: 1

   * - Type (63:60)
     - Name
     - Fields
   * - 0
     - tag
     - 59:56 channel, 55 basis, 51:44 N-fold label if LABEL_ENABLE has it,
       otherwise 0, 43:0 time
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

Bits that no field names are zero. Tag and drop records need stream enable
(CONTROL bit 5). Time, gap and stream restart records are written whether or
not it is set. The stream restart record goes to the stream only and never to
GAP_LOG.

SDRAM map
---------

The SDRAM word address is bank (2 bits), row (12 bits) and column (9 bits),
in that order from the top, 23 bits in all for 8 Mi words of 32 bits. Words 0
to 131,071 (512 KiB, rows 0 to 255 of SDRAM bank 0) hold the upper counts,
global bin ``i`` in bits 29:0 of word ``i``, and words 98,304 to 131,071
(rows 192 to 255) are unused. The stream ring takes the rest, from word
131,072 to the last word, two words a record, low word first.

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
   * - increments from several walks into one bank
     - The order in which they reach the bank is free. Each is counted once.
   * - an increment and a readout of one bin
     - Slots follow acceptance order, and an increment accepted in the same
       cycle as the READ counts as earlier. The result includes exactly the
       increments whose slots started before the READ slot.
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
   * - readouts of two banks
     - A readout of another bank is not accepted until every outstanding
       result has returned, so results leave in request order.
   * - a clear and an increment
     - Cannot meet. A clear is accepted only while the correlator is
       stopped, it starts only once the pair search is idle, and run cannot
       be set while a clear is busy.
   * - a clear and a readout
     - A readout is not accepted while a clear runs, and a clear starts only
       with no readout outstanding. A HIST_READ that arrives during a clear
       waits until the clear has finished and returns zeros.
   * - an SDRAM-domain reset and a readout
     - The upper counts are not valid from the reset request on. A READ that
       had already left for the SDRAM is answered with an upper count of 0,
       and the HIST_READ returns status 4 and no words.
   * - an SDRAM-domain reset and a clear
     - The clear runs to its end, and the upper counts stay not valid until
       the next clear that no restart interrupts.
   * - two register writes to one address
     - Requests are served one at a time in arrival order, so the later
       write wins. A read returns the value of the last write before it.
   * - a configuration write and a later CONTROL write (run, epoch, clear or
       calibration restart)
     - The units see the configuration first. Every write reaches them three
       core cycles after it is applied, so they see writes in request order.
       The response of a WINDOW, NFOLD_ENABLE or KEY write is held until the
       copy of the N-fold or pair unit includes it, and the CONTROL write is
       taken only after that response.
   * - a CONTROL write that clears bit 0 and a configuration write right
       after it
     - The configuration write is refused with status 2 until STATUS bit 13
       is set again, at least 32 core cycles after the run bit cleared.
   * - a configuration write while running
     - Refused with status 2, and the register keeps its value.
   * - a CONTROL write that sets run during a clear, or sets run together
       with any of bits 1 to 4
     - Refused with status 2.
   * - a second epoch request before the first is done
     - Dropped. The first epoch completes as requested.
   * - an epoch and a joined board
     - The board becomes not joined without a death, a DEATHS count or a
       dead gap record, and joins again with a rejoin gap record on frames
       that arrive after the epoch's settle point.
   * - a label count update and a register read of that label
     - The read returns the count before or after the update. Either is
       correct.
   * - HIST_READ responses and stream traffic on the bridge
     - Packets are never interleaved. A ready response goes out before the
       next STREAM packet. Stream records wait in the ring meanwhile, and
       none is lost while the ring has room.
   * - upper requests of four banks at the SDRAM
     - Taken round robin. Each bank's requests keep their order, and the
       order between banks is free.
   * - stream writes, stream reads and upper requests at the SDRAM
     - The controller's order between the three is free. Each keeps its own
       order, and no upper request passes an open run of CLEARs.
   * - a stream candidate with a token and a full record queue
     - The token is spent, the tag is dropped and the next drop record
       counts it.
   * - gap events of several boards in one cycle
     - Their gap records and gap log entries are written in increasing board
       order. Their place among tag, time and drop records is free.
   * - a tag record and the time and drop records due before it
     - Written in the order: time records, drop record, tag.
   * - a DOMAIN_RESET and traffic through the reset domain
     - As given for each domain in *Correlator specification*, section
       Resets. No port accepts a transfer while the logic behind it is in
       reset. A write accepted by a crossing FIFO in the few cycles before a
       reset of the other side reaches it is discarded with the contents.
   * - a link-domain reset of a joined board
     - The board dies with cause bit 0 and rejoins by the rule.
   * - a core-domain reset and the request after the DOMAIN_RESET write
     - The write's response reaches the host. Every request after the word
       with bit 6, in its packet or a later one, waits at the request
       crossing and is served by the restarted core.
   * - a bridge-domain reset and a request being answered
     - The core finishes the request and discards the rest of its response,
       and of any request taken before the reset. The first response after
       the reset answers the first request sent after it.
   * - a reference-domain reset and an epoch request
     - One epoch in either order. A request that reaches the reference
       domain during the reset is taken as served. One that reaches it in
       the 16 dark periods after the reset is taken when they end, so the
       whole marker of index 0 leaves the pins. In both cases STATUS bit 1
       can be set before that marker has left the pins.

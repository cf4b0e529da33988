Correlator interface
====================

This document gives what you see at the pins, in the registers, in the host
packets and in the stream records of the correlator, and how the units inside
it talk to each other. Times are in LSB of 4 ns / 4096 (0.977 ps) unless a
unit is named. The specification gives the behaviour behind every field.

Link frames
-----------

Each board sends a continuous sequence of 48-bit frames. A frame is split into
twelve 4-bit symbols, symbol ``s`` (0 to 11) being frame bits
``47-4s`` down to ``44-4s``. Symbol ``s`` occupies unit interval ``s`` of the
frame, and within that interval lane 0 carries the most significant bit of the
symbol and lane 3 the least significant. A frame lasts 12 unit intervals of
2 ns, that is 24 ns, so a link carries 41.67 Mframe/s.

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

The CRC-4 has the generator x^4 + x + 1, starts from zero and covers frame
bits 47 down to 4, most significant bit first, without reflection.

The board watermark after a frame is the frame's coarse count with a zero fine
part, ``coarse << 12``. Every later frame of that board has a coarse count at
least as large, and every calibrated fine part lies in 0 to 4095, so no
calibrated tag of that board falls below the watermark.

Reference and epoch pairs
-------------------------

The reference pair carries a 10 MHz square wave, high in the first half of
each reference period. The epoch pair carries one symbol per reference
period, in two halves of 50 ns:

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
marker index ``m = (n >> 20) mod 2^16``, most significant bit first. The coarse
count at the rising edge of the start symbol is ``25 x 2^20 x m mod 2^32``.
The epoch is the marker with index 0 that the correlator sends when the host
requests an epoch, and G restarts from zero at its start edge. A board sets
its count valid once it has decoded a marker since it last locked.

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
     - time 44 (coarse 32, calibrated fine 12, plus the channel delay), basis 1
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
     - operation 2, bank 2, bank address 15, low count 18, flag 1

Histogram number ``h`` (0 to 47) lives in bank ``h / 12`` as local histogram
``h mod 12``. The bank address of a bin is ``local x 2048 + bin`` and its
global bin index is ``h x 2048 + bin``.

Units and their ports
---------------------

Every unit port in the core domain is a valid and ready pair unless marked
otherwise. A transfer happens in a cycle where both are high. Every unit takes
``clk`` and an active-high synchronous ``rst`` of its own domain.

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Clock
     - Inputs
     - Outputs
   * - ``link_rx``
     - link
     - lane pairs, forwarded clock, ``link_rst``
     - 16 bits a cycle on the link clock, ``link_clk``
   * - ``deframer``
     - link
     - 16 bits a cycle
     - CRC-valid frames (48 bits), sync, hunt and CRC error events
   * - ``cdc_fifo``
     - link, core
     - frames
     - frames; both sides reset as a unit
   * - ``board_unit``
     - core
     - frames, G, latency bound L, plausibility window
     - raw tags of 4 channels, board watermark, alive, gap events, counters
   * - ``channel_unit``
     - core
     - raw tags, delay, calibration control
     - channel tags, channel watermark, counters
   * - ``merge``
     - core
     - 16 channel tags, 16 channel watermarks, G, L
     - merged tags (one a clock, with ready), stream time, late counts
   * - ``pair_unit``
     - core
     - merged tags, selection table, bin shift k
     - increments to 4 banks, overrun and queue high-water counts
   * - ``hist_bank``
     - core
     - increments, readout and clear requests
     - upper requests, readout words (low count and flag)
   * - ``nfold``
     - core
     - merged tags, stream time, chosen channels, 28 windows
     - group results (label, member sequence numbers), label counts
   * - ``tag_filter``
     - core
     - merged tags, group results, raw mask, label enables
     - 64-bit stream records
   * - ``sdram_ctrl``
     - SDRAM
     - stream records, upper requests (through crossing FIFOs)
     - SDRAM pins, upper read results, stream read data
   * - ``bridge``
     - bridge
     - bridge pins
     - register bus requests, readout and stream blocks
   * - ``registers``
     - core
     - register bus requests
     - configuration, status, counters
   * - ``refgen``
     - reference
     - epoch request
     - reference and epoch outputs, Gray period count

Register map
------------

Registers are 32 bits wide at word addresses. Configuration registers can be
written only while acquisition is stopped. A write to one of them while
acquisition runs is refused with status 2 and changes nothing.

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
     - write
     - bit 0 run, bit 1 epoch request, bit 2 clear histograms, bit 3 clear
       label counts, bit 4 restart calibration, bit 5 stream enable, bit 6
       clear counters; bits 1 to 4 and 6 are pulses
   * - 0x0003
     - STATUS
     - read
     - bit 0 running, bit 1 epoch done, bit 2 SDRAM ready, bit 3 upper counts
       valid, bits 7:4 board alive, bits 11:8 board joined, bit 12 clear busy
   * - 0x0010
     - LATENCY
     - config
     - latency bound L in coarse ticks, 16 bits, 500 (2 us) at reset
   * - 0x0011
     - BIN_SHIFT
     - config
     - k, 0 to 12
   * - 0x0012
     - RAW_MASK
     - config
     - bit c streams every tag of channel c
   * - 0x0013
     - NFOLD_CHANNELS
     - config
     - slot i in bits 4i+3:4i, channel number; bits 31:0
   * - 0x0014
     - NFOLD_ENABLE
     - config
     - bit i enables N-fold slot i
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
     - window of N-fold slot pair p, 16 bits, LSB units; pairs are numbered
       (0,1), (0,2) ... (0,7), (1,2) ... (6,7)
   * - 0x00A0 + i
     - LABEL_ENABLE[i]
     - config
     - bit j streams the tags of groups with label 32i + j

.. list-table:: Counters and logs (read; bit 6 of CONTROL clears them)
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
     - board latency measured at the epoch, coarse ticks
   * - 0x0140 + 4c
     - CHANNEL[c] TAGS
     - tags received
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
     - largest walk queue occupancy seen
   * - 0x0182
     - BANK_HIGH_WATER
     - largest increment queue occupancy seen, 8 bits a bank
   * - 0x0183
     - CARRIES
     - carries queued to SDRAM
   * - 0x0184
     - NFOLD_OVERFLOWS
     - tags that found no free group
   * - 0x0185
     - STREAM_DROPS
     - tags dropped by the stream rate limit or a full FIFO
   * - 0x0186
     - MERGED
     - merged tags
   * - 0x0190 + 2e
     - GAP_LOG[e]
     - last 16 gap events: word 0 board, kind and G coarse bits 31:16;
       word 1 G coarse bits 15:0 and cause
   * - 0x1000 + 2l
     - LABEL[l]
     - label count bits 31:0; reading it latches bits 47:32
   * - 0x1001 + 2l
     - LABEL[l] high
     - latched label count bits 47:32

Host packets
------------

Every packet is a sequence of 32-bit words on the bridge. A host packet begins
with a header word: bits 31:28 operation, bits 27:24 a tag that the response
echoes, bits 23:16 a count and bits 15:0 an address.

.. list-table:: Host to device
   :header-rows: 1

   * - Operation
     - Name
     - Body
   * - 1
     - WRITE
     - count words (1 to 255), written to address, address + 1, ...
   * - 2
     - READ
     - none; reads count registers (1 to 255) from address on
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
     - the register values
   * - 3
     - HIST_READ response
     - two words a bin: bits 31:0 of the count, then bits 15:0 holding
       bits 47:32 of the count
   * - 4
     - STREAM
     - stream records, two words each, low word first

A response header has bits 31:28 operation, bits 27:24 the tag, bits 23:20
status and bits 19:0 the number of words that follow. The status is 0 for
success, 1 for an unknown operation, 2 for a configuration write while
running, 3 for an address outside the map and 4 for a histogram readout whose
upper counts are not valid. Responses and stream blocks never interleave
inside a packet.

Stream records
--------------

.. list-table:: Records (64 bits)
   :header-rows: 1

   * - Type (63:60)
     - Name
     - Fields
   * - 0
     - tag
     - 59:56 channel, 55 basis, 51:44 N-fold label (0 when streamed by the
       raw mask alone), 43:0 time
   * - 1
     - gap
     - 59:58 board, 57 kind (0 dead, 1 rejoined), 53:48 cause, 43:0 G time
       of the event
   * - 2
     - drop
     - 47:0 tags dropped since the previous drop record
   * - 3
     - time
     - 43:0 G time, written every 2^14 reference periods

SDRAM map
---------

The SDRAM word address is ``bank 2 bits, row 12 bits, column 9 bits`` (23 bits, 8 Mi words of 32 bits). Words 0
to 131,071 (512 KiB) hold the upper counts, global bin ``i`` at word ``i``,
bits 29:0. The stream ring takes the rest, from word 131,072 to the last word,
two words a record.

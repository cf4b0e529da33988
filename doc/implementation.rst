Correlator implementation
=========================

The correlator is placed and routed with nextpnr-ecp5 in an LFE5U-85F, speed
grade 8, in the CABGA756 package. The four board links and their reference
and epoch pairs enter on the left and right edges in two 2.5 V banks, and the
SDRAM, the bridge chip and the 25 MHz oscillator sit on the top edge at 3.3 V.
One PLL makes the core, SDRAM and reference clocks, each board's forwarded
clock drives an edge clock and a divider of its own, and the bridge clock
comes straight from its pin. Every block RAM is fixed to a site by a
floorplan before placement. What each port does is specified in *Correlator
interface*, and the reasons for the bank choice are in *Correlator
specification*, section Pins and banks.

Pin and bank plan
-----------------

The pin lines of constraints/sheave.lpf are written by scripts/pinplan.py from
the Project Trellis I/O database of the LFE5U-85F. Run
``scripts/pinplan.py --write constraints/sheave.lpf`` after you change the
plan, which replaces everything below the line that marks the generated
part. The script places each board's forwarded clock on a PCLK true input of
its bank, the data lanes on C/D pairs and the reference and epoch outputs on
A/B pairs, which are the pairs with true LVDS outputs, taking first the pairs
nearest the clock inputs and leaving pairs with a special function free. The
SDRAM, bridge and LED pins fill the free pins of banks 0, 1 and 4 in column
order, and ``osc_25m`` and ``fifo_clk`` are fixed.

scripts/check_pins.py checks the plan against the synthesized netlist each
time the design is packed (scripts/pack.sh). It fails when a port has no pin
or no I/O standard, a pin is not in the package or carries two ports, a port
is in the wrong bank or has the wrong standard, a differential port sits on a
complement pin, a reference or epoch output is not on the true pin of an A/B
pair, a forwarded clock is not on a PCLK true input of its bank, a fixed pin
has moved, a link input lacks the 100 ohm termination, or a pin line names a
port that does not exist.

Every differential port is given by its true pin with the complement in
parentheses. ``LVDS`` is the name that the tools use for LVDS25.

.. list-table:: Bank 6, left edge, VCCIO 2.5 V
   :header-rows: 1

   * - Function
     - I/O standard
     - Pins
   * - board 0 forwarded clock, ``link_clk[0]``
     - LVDS, 100 ohm termination
     - R7 (T7), PCLKT6_0
   * - board 0 lanes, ``link_data[0]`` to ``link_data[3]``
     - LVDS, 100 ohm termination
     - T4 (U5), V6 (V7), R3 (T3), U2 (U3)
   * - board 0 reference and epoch, ``ref_out[0]``, ``epoch_out[0]``
     - LVDS
     - R4 (T5), P2 (P3)
   * - board 1 forwarded clock, ``link_clk[1]``
     - LVDS, 100 ohm termination
     - P5 (P4), PCLKT6_1
   * - board 1 lanes, ``link_data[4]`` to ``link_data[7]``
     - LVDS, 100 ohm termination
     - W3 (Y3), V1 (W1), Y5 (W5), AB7 (AC6)
   * - board 1 reference and epoch, ``ref_out[1]``, ``epoch_out[1]``
     - LVDS
     - N1 (P1), R1 (T2)

.. list-table:: Bank 3, right edge, VCCIO 2.5 V
   :header-rows: 1

   * - Function
     - I/O standard
     - Pins
   * - board 2 forwarded clock, ``link_clk[2]``
     - LVDS, 100 ohm termination
     - R26 (T26), PCLKT3_0
   * - board 2 lanes, ``link_data[8]`` to ``link_data[11]``
     - LVDS, 100 ohm termination
     - T29 (U28), V27 (V26), R30 (T30), U31 (U30)
   * - board 2 reference and epoch, ``ref_out[2]``, ``epoch_out[2]``
     - LVDS
     - R29 (T28), P31 (P30)
   * - board 3 forwarded clock, ``link_clk[3]``
     - LVDS, 100 ohm termination
     - P28 (P29), PCLKT3_1
   * - board 3 lanes, ``link_data[12]`` to ``link_data[15]``
     - LVDS, 100 ohm termination
     - W30 (Y30), V32 (W32), Y28 (W28), AB26 (AC27)
   * - board 3 reference and epoch, ``ref_out[3]``, ``epoch_out[3]``
     - LVDS
     - N32 (P32), R32 (T31)

.. list-table:: Bank 0, top edge, VCCIO 3.3 V
   :header-rows: 1

   * - Function
     - I/O standard
     - Pins, from bit 0
   * - SDRAM clock and clock enable, ``sdram_clk``, ``sdram_cke``
     - LVCMOS33
     - B3, B4
   * - commands, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``,
       ``sdram_we_n``
     - LVCMOS33
     - A2, A3, A4, A5
   * - bank address, ``sdram_ba[1:0]``
     - LVCMOS33
     - D7, C7
   * - address, ``sdram_a[11:0]``
     - LVCMOS33
     - B7, A7, F8, E8, D8, C8, B8, A8, F9, D9, C9, A9
   * - byte masks, ``sdram_dqm[3:0]``
     - LVCMOS33
     - F10, E10, D10, C10
   * - data, ``sdram_dq[31:0]``
     - LVCMOS33
     - B10, A10, F11, E11, D11, C11, B11, A11, F13, D13, C13, A13, F14, E14,
       D14, C14, B14, A14, F15, D15, C15, A15, F16, E16, D16, C16, B16, A16,
       A17, B17, C17, D17

.. list-table:: Bank 1, top edge, VCCIO 3.3 V
   :header-rows: 1

   * - Function
     - I/O standard
     - Pins, from bit 0
   * - bridge clock, ``fifo_clk``
     - LVCMOS33
     - A18, PCLKT1_0
   * - oscillator, ``osc_25m``
     - LVCMOS33
     - B29, URC_GPLL1T_IN
   * - bridge data, ``fifo_data[31:0]``
     - LVCMOS33
     - E17, F17, C18, D18, F18, A19, B19, C19, D19, E19, F19, A20, C20, D20,
       F20, A22, B22, C22, D22, E22, F22, A23, B23, C23, D23, E23, F23, A24,
       C24, D24, F24, A25
   * - byte enables, ``fifo_be[3:0]``
     - LVCMOS33
     - B25, C25, D25, E25
   * - flags and strobes, ``fifo_rxf_n``, ``fifo_txe_n``, ``fifo_wr_n``,
       ``fifo_rd_n``, ``fifo_oe_n``
     - LVCMOS33
     - F25, A26, B26, C26, D26
   * - chip reset and wakeup, ``fifo_reset_n``, ``fifo_wakeup_n``
     - LVCMOS33
     - A28, A29

.. list-table:: Bank 4, bottom edge, VCCIO 3.3 V
   :header-rows: 1

   * - Function
     - I/O standard
     - Pins, from bit 0
   * - status LEDs, ``led[3:0]``
     - LVCMOS33
     - AM28, AM29, AL28, AK28

Banks 7 and 2, the upper halves of the left and right edges, are spare and
stay at 2.5 V. Bank 8 holds the configuration pins.

Clock plan
----------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Global net in the reports
   * - core
     - 150 MHz
     - PLL CLKOP
     - ``$glbnet$core_clk``
   * - SDRAM
     - 100 MHz
     - PLL CLKOS
     - ``$glbnet$sdram_clock``
   * - reference
     - 10 MHz
     - PLL CLKOS2
     - ``$glbnet$ref_clk``
   * - bridge
     - 100 MHz
     - ``fifo_clk`` pin, no PLL
     - ``$glbnet$fifo_clk$TRELLIS_IO_IN``
   * - link ``b``
     - 125 MHz
     - CLKDIVF of board ``b``'s edge clock
     - ``$glbnet$boards[b].link.link_clk``

The PLL is an EHXPLLL at EHXPLL_UR, fed from ``osc_25m`` through its
dedicated input. It divides the 25 MHz input by 1 and feeds back from CLKOP
with a divider of 6, so CLKOP runs at 150 MHz and the VCO at 600 MHz with
CLKOP_DIV 4. CLKOS_DIV 6 gives 100 MHz and CLKOS2_DIV 60 gives 10 MHz. Each
CPHASE equals its divider less one, so the outputs have no phase offset.
LOCK holds every domain in reset until the PLL has locked.

Each board's forwarded 250 MHz clock enters on its PCLK input and drives an
ECLKSYNCB, whose output is an edge clock of the bank. nextpnr makes the first
edge clock of a bank ECLK0 and the second ECLK1, so one board of each side
uses ECLK0 and the divider CLKDIV_L0 or CLKDIV_R0 and the other ECLK1 and
CLKDIV_L1 or CLKDIV_R1. The edge clock drives the ECLK input of the board's
four IDDRX2F, and the CLKDIVF divides it by 2 into the 125 MHz link clock,
which drives their SCLK input and the link domain on a global net. A link
restart stops the edge clock (ECLKSYNCB STOP) for core cycles 0 to 23 of its
sequence and resets the divider and the IDDRX2F for cycles 8 to 15, so the
divider and the capture registers start in step. Which symbol starts a
link word depends on the divider's phase, and the deframer's hunt over the
12 symbol offsets of a frame absorbs it.

``fifo_clk`` enters on A18, a primary clock input, and drives its global net
without a PLL, so the bridge registers see the chip's edges late by the pin's
clock insertion, which the bridge budget in *Correlator specification*,
section External timing budget, takes into account. A18 also reaches the
reference input of EHXPLL_UR directly, but the core clocks need that PLL,
because B29 reaches no other. The pins that reach the other upper PLL,
EHXPLL_UL, at 3.3 V are B3, A17 and C17 in bank 0, which carry SDRAM pins.

The SDRAM clock and the reference and epoch outputs leave from I/O registers.
``sdram_clk`` leaves an ODDRX1F on the SDRAM clock that outputs low in the
first half of the cycle and high in the second. Each ``ref_out[b]`` and
``epoch_out[b]`` leaves an ODDRX1F on the reference clock with its reset
input tied low.

Every other SDRAM pin has a register in its I/O cell on the SDRAM clock,
which the SDRAM-domain reset sets or clears. The commands, address, masks
and write data leave OFS1P3BX output registers, and ``sdram_cke`` leaves an
OFS1P3DX, because it must be low in reset. The DQ enables leave OFS1P3BX
tristate registers, one for each pad, and the read data enters IFS1P3BX
input registers. nextpnr stops on such a register that it cannot place in
its pad's I/O cell, so a packed design has none of them in the fabric.

constraints/sheave.lpf gives the frequency of ``osc_25m`` (25 MHz), of each
``link_clk[b]`` (250 MHz) and of ``fifo_clk`` (100 MHz). nextpnr derives the
PLL outputs and the divided link clocks from them. The crossings between the
clocks and their routed bounds are in *Correlator specification*, section
Crossings.

Reset plan
----------

Every domain has a reset synchronizer of its own (rtl/common/reset_sync.sv).
It asserts its reset as soon as its input rises and releases it on the third
edge of its own clock after the input falls. Every input but the link's
includes the PLL lock, and the link's follows the core reset, so at power-up
each domain leaves reset only after the PLL has locked.

.. list-table:: Reset synchronizers
   :header-rows: 1

   * - Domain
     - Synchronizer
     - Asserted by
   * - core, power-up
     - ``core_power_reset``
     - PLL not locked
   * - core
     - ``core_reset``, 9 copies
     - PLL not locked, or the core reset sequencer (DOMAIN_RESET bit 6)
   * - SDRAM
     - ``sdram_reset``
     - PLL not locked, or DOMAIN_RESET bit 4 for 16 core cycles
   * - reference
     - ``ref_reset``
     - PLL not locked, or DOMAIN_RESET bit 5 for 16 core cycles
   * - bridge, power-up
     - ``bridge_power_reset``
     - PLL not locked
   * - bridge
     - ``bridge_reset``
     - PLL not locked, or 128 core cycles without a bridge clock beat
   * - link ``b``
     - ``boards[b].link.receiver.link_reset_sync``
     - the link restart sequence, for all 32 core cycles of it

The power-up reset of the core clears only the core reset sequencer, the
bridge clock watch and the copy of the epoch request toggle, so a
DOMAIN_RESET write to bit 6 can reset the rest of the core, including the
register unit that received it. The power-up reset of the bridge drives
``fifo_reset_n``, so the bridge chip is reset only at power-up. The bridge
reset clears the pin strobes asynchronously, so they are high before the
restarted clock's first edge.

A link restart is started by the core reset, by DOMAIN_RESET bits 3:0 or by
the death of a joined board. It runs in the core domain and holds the link
domain's synchronizer input for its whole length, so the link reset is
released three link cycles after the edge clock and the divider have
restarted. What each reset does and what the ports show meanwhile is in
*Correlator specification*, section Resets.

The core reset drives most of the device, so its synchronizer has nine
copies of its last stage besides the main output. Each copy is a register of
its own, loaded from the same second stage and kept through synthesis, so it
switches at the same edges as the main output and the placer can put it
among the logic that it resets.

.. list-table:: Copies of the core reset
   :header-rows: 1

   * - Copy
     - Resets
   * - 0 to 3
     - board ``b``'s link unit, configuration and readout
   * - 4
     - the pair unit and its configuration
   * - 5
     - the histogram banks, their control copies and the far register
       slices of the readout path
   * - 6
     - the N-fold counter and its configuration
   * - 7
     - the tag filter and its configuration
   * - 8
     - the merge and the epoch copies of the merge and the register unit

The main output resets the rest of the core domain: the register unit, the
time base, the core side of every crossing and the status paths. Before the
copies, at c96d7a7, one register drove every unit, and nine of the 20 worst
core-clock endpoints of seed 2 were its routes, up to 10.3 ns long (run
record "Whole design at c96d7a7: every seed routes, the clocks still miss").

Floorplan
---------

The design uses 205 of the 208 DP16KD block RAMs, which lie in four rows of
52. scripts/floorplan.py fixes every one of them to a site before placement.
scripts/full.sh passes it to nextpnr with ``--pre-place``, and it sorts each
block RAM by its cell name into a group and places the groups in the runs
below. A column is the position of a block RAM in its row, counted from the
left edge.

.. list-table:: Block RAM rows
   :header-rows: 1

   * - Row
     - Columns
     - Contents
   * - Y = 22, top
     - 0 to 6
     - SDRAM read buffer, record crossing, stream crossing and stream FIFO
       (7)
   * -
     - 7 to 22
     - histories 0 to 15 of the pair unit's walkers
   * -
     - 23 to 31
     - the N-fold label counts and delay line (9)
   * -
     - 32
     - the pair orientation lookup
   * -
     - 33 to 48
     - histories 16 to 31 of the pair unit's walkers
   * - Y = 46
     - 0 to 25
     - histogram bank 0 (24 low-count and 2 flag blocks)
   * -
     - 26 to 51
     - histogram bank 1
   * - Y = 70
     - 0 to 12
     - board 0: frame store and channel calibration of its four channels
   * -
     - 13 to 25
     - histogram bank 2, flag block 0 and low-count groups 0 and 1
   * -
     - 26 to 38
     - histogram bank 3, flag block 0 and low-count groups 0 and 1
   * -
     - 39 to 51
     - board 2
   * - Y = 82, bottom
     - 0 to 12
     - board 1
   * -
     - 13 to 25
     - histogram bank 2, flag block 1 and low-count groups 2 and 3
   * -
     - 26 to 38
     - histogram bank 3, flag block 1 and low-count groups 2 and 3
   * -
     - 39 to 51
     - board 3

Columns 49 to 51 of the top row are free.

The top row holds the buffers of the SDRAM and the bridge, whose pins are on
the top edge, then the walkers in two halves with the N-fold unit and the
orientation lookup between them. At the right end of the row, where it was
planned until 4258b18, the N-fold unit's dense logic had routing on one side
only and held most of the overuse that was left (run record "Routability of
the whole design at 83%"). The second row holds histogram banks 0 and 1 whole. The two lower rows
hold the link units at both ends, beside their banks on the lower left and
right edges, and banks 2 and 3 between them. Each of these two banks is split
over both rows, which halves its width, and the split keeps each group of six
low-count blocks, which share their request and return registers, in one
row.

Without a floorplan the placer spread each unit's block RAMs over all four
rows, and the router's overuse grew again after 10 to 15 passes on every
seed. Of the five layouts tried, this one and the one with whole banks 2 and
3 in the bottom row routed best, and placing the walkers or the link units
in a middle row was worse (run record "Whole design routed with a block RAM
floorplan"). With this floorplan all four seeds of commit c96d7a7 routed with
timing-driven placement. At 83 to 84% of the logic cells that placement packs
the link units, banks 2 and 3 and the register unit between the two lower
rows more densely than the router can route, so ``scripts/full.sh`` places
and routes for wire length alone (``--no-tmdriv``). With that and the N-fold
unit in the middle of the top row, all four seeds of 4258b18 routed, at a
lower core clock than c96d7a7 (run record "Release run of 4258b18"). The
mends after 4258b18 added logic around the N-fold unit, where router2's
overuse falls to a few hundred wires and then grows again once the cost of a
shared wire has risen past about 30. The script therefore routes with
router2's alternate weights at their fixed sharing cost of 5 and a
bounding-box margin of 6 tiles (run record "Release run of f408095"), which
converges slowly but without growing again. nextpnr takes ``--no-tmdriv`` for
the router as well, so the script places in one process and routes the placed
netlist in a second one with timing-driven routing, its clock constraints put
back by ``scripts/route_clocks.py``. All eight seeds of 2407f7a routed that
way in 504 to 952 passes (run record "Full-size run of 2407f7a"). Of 16
seeds of e340ce0, which adds the epoch mends, only two routed within two
hours, in 1,014 and 1,198 passes (run record "Full-size run of e340ce0").

The floorplan finds its block RAMs by name, so it stops the run with an error
when a block RAM matches no group or two, lies outside the units that its
group belongs to, or has no planned site, and when a group's count differs
from its runs or a run does not fit its row or overlaps another. You can check
a netlist outside nextpnr:

.. code-block:: sh

   python3 scripts/floorplan.py --list build/synth/sheave_top.json > rams.txt
   python3 scripts/floorplan.py rams.txt

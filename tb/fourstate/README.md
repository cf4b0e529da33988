# Four-state testbench

The testbench runs `sheave_top` in Icarus with four-state values from power-up, so every register
that no reset or initializer defines starts unknown. It drives the 25 MHz oscillator and the 100 MHz
`fifo_clk`, lets the PLL model lock and every domain leave its power-up reset, and then watches each
output that controls something outside the FPGA for X or Z. Nothing is sent on the links or through
the bridge.

## Pins

| Pins | Held at |
|---|---|
| `osc_25m`, `fifo_clk` | 25 MHz and 100 MHz clocks from time zero |
| `link_clk`, `link_data` | low, as from unplugged boards |
| `fifo_rxf_n`, `fifo_txe_n` | high, so the bridge chip has nothing to read and no room to write |
| `sdram_dq`, `fifo_data`, `fifo_be` | weak zero, which any value the FPGA drives overrides |

The weak zero stands in for an SDRAM that returns zeros and for a bridge chip that leaves its bus
released. These three buses are released while the FPGA does not drive them, so Z from the FPGA is
correct there and reads as zero. An X on them is a driven X or an unknown direction, and it fails
the run like any other unknown output.

## Checks

Checking starts when the core, SDRAM, reference and bridge resets have all been released. The
watched signals are `ref_out`, `epoch_out`, `led`, every `sdram_*` output, `fifo_wr_n`, `fifo_rd_n`,
`fifo_oe_n`, `fifo_reset_n`, `fifo_wakeup_n`, the three data buses and the two bus directions (`dq_oe`
and `fifo_data_oe` inside the design). The run ends after 2,000 cycles of every one of those four
clocks, which the 10 MHz reference clock sets at 200 us. Each signal that is ever unknown in that time
is reported once with the time at which it first was.

## Running

    tb/fourstate/run.sh [BUILDDIR]

Icarus does not parse the design's SystemVerilog, so the script first elaborates it with Yosys
(`read_slang`, `proc`, `pmuxtree`, `opt_clean`, `write_verilog -noattr`) into one flat Verilog module
and simulates that together with the ECP5 models in sim/ecp5. No pass gives a register an initial
value. The registers and memories that start defined are exactly those with an initializer or a
constant table in the design, and the script prints how many there are. `pmuxtree` turns each case
decoder into a tree of `?:`, so an unknown selector gives an unknown result as in the gates, where a
Verilog `case` would fall through to its default branch and hide it.

The script ends with one line, `fourstate: PASS (...)` or `fourstate: FAIL (...)`, and exits non-zero
on an unknown output, a missing tool, a design that does not convert or compile, a PLL that does not
lock, a reset that is not released, or a run that ends before its cycles. A cold run takes about
5 minutes, of which about a minute is the Icarus compile and 4 minutes the simulation. The
converted design and the compiled simulation are cached under a hash of their inputs.

| Variable | Effect |
|---|---|
| `SHEAVE_RTL_ROOT` | runs a copy of the design, as for planted faults |
| `SHEAVE_INIT_CYCLES` | SDRAM power-up wait, 500 cycles (5 us) by default instead of 20,000 |
| `SHEAVE_FOURSTATE_CYCLES` | cycles of every clock to check, 2,000 by default |
| `SHEAVE_FOURSTATE_ZERO` | starts the memories whose netlist names match this extended regular expression at zero, as the device's configuration loads them |
| `SHEAVE_FOURSTATE_TIMEOUT` | wall-clock limit of the simulation in seconds, 3,600 by default |

`SHEAVE_FOURSTATE_ZERO` is a diagnostic. It shows what else a run finds once a known memory is taken
out, and a run with it does not show that the design itself is free of unknown outputs.

## Limits

The link domains get no clock, so their registers without an asynchronous reset stay unknown, and
only what crosses to the core from them is checked. Some X is still hidden as in any Verilog
simulation: a memory write with an unknown enable or address is skipped instead of making the memory
unknown, an asynchronous reset branch is not taken on an unknown reset, and the cell models in
sim/ecp5 keep their own `if` statements.

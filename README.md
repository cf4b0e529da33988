# sheave-tt

sheave-tt is a 16-channel coincidence correlator for quantum-optics laboratories on a Lattice
LFE5U-85F in the CABGA756 package. Four front-end boards send time-tag frames over LVDS. The
correlator linearizes and delays each channel, merges 128 Mtag/s in time order, fills 48 delay
histograms of 2,048 bins with 48-bit counts, counts labelled N-fold coincidences among eight chosen
channels, and streams coincident tags to the host through SDR SDRAM and a 32-bit synchronous FIFO
bridge, which also carries the register bus.

The design is described in doc/spec.rst, its ports, registers, packets and records in
doc/interface.rst, and the review of its plan in doc/design_review.rst.

## Tools

Yosys 0.69 with read_slang, nextpnr-ecp5 0.11 and ecppack, Verilator 5.046, Icarus Verilog 13,
SymbiYosys with Yices, g++ 12 and Python 3. `make model` also needs the Debian package rumur.

## Build

| Target | What it does |
|---|---|
| `make lint` | Verilator and Yosys read_slang lint of the whole design |
| `make test` | model unit tests, unit testbenches, the crossing FIFO proof and the short top-level case |
| `make synth` | synthesis of the whole design with `synth_ecp5 -nowidelut` |
| `make pack` | pin and bank check, then `nextpnr-ecp5 --pack-only` with the real constraints |
| `make faults` | plants every fault of tests/faults.tsv in a copy and checks that a test catches it |
| `make model` | the Murphi models of the histogram bank protocol (outside CI) |
| `make full` | out-of-context timing of every unit and four seeds of the whole design (outside CI) |

A stage is redone only when the content of its inputs changes. Make `build/` a link to a folder
outside the checkout if you want results to survive a new checkout.

## Test

The CI test command is:

    make -j4 ci

## Status

The status below comes from commit (none yet).

| Item | State |
|---|---|
| Specification, interface, review table | in progress |

## Known issues

None recorded yet.

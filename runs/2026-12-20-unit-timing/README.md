# Unit timing out of context

Every unit was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --out-of-context --placer static` on LFE5U-85F-8 CABGA756, seed 1, by
`scripts/ooc.sh` from `scripts/units.tsv` (commit cbd7e92). Core units are timed at 200 MHz,
a third above the 150 MHz core clock, link logic at 167 MHz, SDRAM and bridge logic at 133 MHz.
link_unit is timed with the receiver stand-in `scripts/ooc/link_rx_stub.sv`, because nextpnr
needs IDDRX2F inputs on real pads; its pad_clk is the link clock.

| Unit | Fmax (MHz) | COMB | FF | EBR | RAMW | Target |
|---|---|---|---|---|---|---|
| link_unit | core_clk 148.2, pad_clk 200.2 | 5,862 | 4,234 | 9 | 192 | 200 / 167, core missed |
| merge | 165.6 | 8,470 | 5,514 | 0 | 208 | 200, missed |
| pair_unit | 90.6 | 26,518 | 20,145 | 32 | 900 | 200, missed |
| hist_array | 155.6 | 4,234 | 3,398 | 104 | 82 | 200, missed |
| nfold | 170.9 | 4,270 | 2,483 | 4 | 102 | 200, missed |
| tag_filter | 207.3 | 1,969 | 2,034 | 0 | 53 | 200, met |
| sdram_ctrl | 143.5 | 1,482 | 615 | 1 | 32 | 133, met |
| registers | 204.8 | 4,336 | 4,052 | 0 | 75 | 200, met |
| bridge | 161.4 | 732 | 320 | 1 | 17 | 133, met |
| timebase | 222.4 | 248 | 287 | 0 | 0 | 200, met |
| refgen | 231.0 | 124 | 73 | 0 | 0 | 14, met |

The pair unit decides the rest. It is a third of the design's LUTs (the requirements estimate
9,000 for the window buffer and pair generator) and runs below the core clock itself. Its worst
paths were the stream-bound sweep into the reset of the per-channel count registers (11.0 ns) and
the bank arbiter into the walker groups' ready and output registers (11.7 ns). Both were then
pipelined, the sweep in four stages and the arbiters with registered output queues, and the
selection table was rebuilt from small RAMs. The merge compares each incoming item a cycle ahead.
The board unit decides on a frame in stages that take it only when empty.

| Unit | Before (seeds 1, 2, 3) | After (seeds 1, 2, 3) | Commit |
|---|---|---|---|
| pair_unit | 90.6, 85.1, none | 105.3, 101.5, 104.8 (24,962 COMB) | 74dfe69 |
| merge | 165.6, 161.7, 165.0 | 175.3, 164.6, 167.0 | 74dfe69 |
| link_unit core_clk | 148.2, 143.9, 150.4 | 158.1, 172.0, 161.3 | 1739cb6 |

Still limiting: inferred block RAM reads go to a flip-flop without the EBR's output register,
whose clock-to-out of 4.26 ns alone caps such a path near 195 MHz (hist_bank, channel_unit,
nfold); the merge's take and ready logic (five LUT levels, 4.4 to 4.8 ns of routing); and in the
pair unit the group round robin, the walker stop decision, the bank round robin and the
new-tag range tests (9.5 to 10.2 ns). The placement of the pair unit alone is in
pair_unit-placement.png (block RAM in red).

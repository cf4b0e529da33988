# Area pass before the second whole-design route

Neither router converged on the design at commit 61d1493, so a third placement was tried before
any design change: the same netlist (`synth_ecp5 -nowidelut`, 36,387 LUT4, 10,216 CCU2C, 2,379
TRELLIS_DPR16X4, 182 DP16KD) with `--placer heap --router router2 --seed 1`. The heap placer
finished in 19 minutes, but router2 again stalled and then grew its overuse, so the run was
stopped after nine iterations:

    Info:     iter=1 wires=1493649 overused=109698 overuse=129936 archfail=NA
    Info:     iter=6 wires=1622030 overused=45382 overuse=46631 archfail=NA
    Info:     iter=9 wires=1664943 overused=54260 overuse=55805 archfail=NA

Two synthesis variants of the same commit were packed to see whether the mapping could give the
room back. `-abc9` gave exactly the same cells, and dropping `-nowidelut` added 3,864 PFUMX
without removing a LUT4 (75,570 against 75,597 logic cells), so the flow keeps `-nowidelut`. The
pack log also showed that each distributed RAM costs more than its four RAM LUTs, because its
write port takes a third slice (4,758 RAMW LUTs).

The cause is area, so the largest units were rebuilt with the same function (commits f48e5a0,
f5c02bf and 440fc65). Walk requests and results in the pair unit carry which orientations are
enabled instead of four histogram numbers, and a shared EBR returns the histogram by orientation.
The channel FIFO keeps 64 entries but puts 48 of them in one EBR with 36-bit entries. The
register unit's read multiplexer captures each word in flip-flops that are held in reset unless
addressed, and the N-fold delay line and window rows moved to EBR. Every unit and top-level test
named in those commits passes, and `make ci` passes at f58eb85.

Out of context, `scripts/ooc.sh`, seed 1, LFE5U-85F-8:

| Unit | COMB before | COMB after | Fmax before (MHz) | Fmax after (MHz) | Target (MHz) |
|---|---|---|---|---|---|
| pair_unit | 24,962 | 15,382 | 105.3 | 116.2 | 200 |
| link_unit (core / link clock) | 5,922 | 4,285 | 167.8 / 187.3 | 171.4 / 204.8 | 200 / 167 |
| registers | 4,346 | 2,479 | 201.9 | 216.2 | 200 |
| nfold | 4,272 | 2,997 | 173.2 | 175.2 | 200 |
| merge (unchanged) | | 8,554 | | 175.3 | 200 |
| hist_array (unchanged) | | 4,234 | | 155.6 | 200 |

The before figures of the first four units were measured on the sources of 61d1493; the after
figures come from `make full` at f58eb85 (design as at 440fc65). Whole design, `nextpnr-ecp5 --pack-only` with the real constraints:

| Resource | 61d1493 | 440fc65 |
|---|---|---|
| TRELLIS_COMB | 75,597 (90%) | 56,321 (67%) |
| TRELLIS_FF | 55,812 | 52,936 |
| TRELLIS_RAMW | 2,379 | 1,238 |
| DP16KD | 182 | 205 of 208 |

What this costs: the block RAMs are now 98% used, which leaves three blocks for the grade 7 move,
the pair unit still runs below the core clock out of context, and four more units miss their
targets. The channel FIFO rebuilds time bits 43:35 from the inside bound, which holds while a tag
waits less than 8.4 ms; nothing in the RTL enforces that bound.

# Edge clock probe

The first full pack of the top level failed with the architecture's bank plan, in which each board
has a bank of its own (boards 0 and 1 in banks 7 and 6, boards 2 and 3 in banks 2 and 3):

    ERROR: failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI

nextpnr-ecp5 0.11.1 promotes the first edge clock of each bank to ECLK0, so both right-side boards
were given ECLK0 and both needed CLKDIV_R0, which takes only ECLK0. A BEL or LOC attribute on
ECLKSYNCB or CLKDIVF is not honoured, and an ECLKBRIDGECS steers the index only towards ECLK1 on
the left and ECLK0 on the right.

The fix puts both boards of a side into one bank: boards 0 and 1 in bank 6, boards 2 and 3 in
bank 3, each with its forwarded clock on one of the bank's two PCLK true inputs. The second edge
clock of a bank is promoted to ECLK1, so each side uses CLKDIV 0 and 1. Each bank has 64 pins, of
which a side needs 28. The probe (probe.sv, probe.lpf: four ECLKSYNCB, four CLKDIVF, sixteen
IDDRX2F and four LVDS outputs from ODDRX1F) packed, placed, routed and its bitstream packed:

    Info: Promoted 'board[0].eclk' to bank 6 ECLK0.
    Info: Promoted 'board[1].eclk' to bank 6 ECLK1.
    Info: Promoted 'board[2].eclk' to bank 3 ECLK0.
    Info: Promoted 'board[3].eclk' to bank 3 ECLK1.
    Info:              CLKDIVF:       4/      4   100%

| Bank plan | Pack | Route | Bitstream |
|---|---|---|---|
| one board a bank (7, 6, 2, 3) | failed at CLKDIV_R0 | not run | not run |
| two boards a bank (6, 3) | passed | passed | packed |

Not checked by this probe: input capture timing at 500 Mb/s, which nextpnr does not analyse for
IDDRX2F; it is part of the link interface's timing budget.

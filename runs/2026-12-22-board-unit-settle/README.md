# Link unit out of context with the epoch settle point

The board unit now holds off a join after an epoch until G and the frame's arrival G have passed
the settle point, L + 600 ticks (04b3725, with the end of the settling mended in e627be7). The
settle test adds a 17-bit sum, two 17-bit compares and four flip-flops to each board unit. On the
RTL of 04b3725 the link unit's core side fell from 211.4, 210.0 and 205.1 MHz (ccf99e7) to 191.3,
186.1 and 189.6 MHz on seeds 1 to 3 against its 200 MHz target. Every worst path was one that
existed before, spread further by the placement: the channel's tag ready through the blocked test
into the enable of the second stage's valid flag (five LUT levels, 3.9 to 4.5 ns of routing), the
lag subtraction into its registered tests, and on one seed the new compare itself.

Each change below was timed on seeds 1 to 3 with `scripts/ooc.sh link_unit 200,pad_clk=167`.

| RTL | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|
| 04b3725, settle test with 32-bit compares | 191.3 | 186.1 | 189.6 | tag ready to the second stage's valid, 5 LUT levels |
| 17-bit compares on the settle point | 194.0 | 200.2 | 171.3 | the same |
| tag channel one-hot with the tag flag folded in | 192.8 | 190.7 | 202.6 | the same, still 5 levels after mapping |
| tags accepted on a register of joined and run | 193.9 | 210.3 | 208.7 | the new compare into the early flag (seed 1) |
| settle compare of the arrival G taken on entry | 198.9 | 207.8 | 210.5 | the lag subtraction into its tests |
| lag subtracted on entry | 197.9 | 205.7 | 204.2 | tag ready to the second stage's valid |
| ready picked by the 2-bit channel | 201.9 | 177.6 | 209.3 | the same, 4.5 ns of routing on seed 2 |
| FRAMES counts a registered copy of the decision (2c347d3) | 216.5 | 215.3 | 201.9 | the channel's back-queue flag (unchanged code) |

The last row is the committed RTL. Its seed 3 margin is 0.9%, on a path of the channel unit that
the settle test does not touch: five LUT levels from the back queue's write pointer to its flag,
with 3.66 ns of its 4.95 ns in routing. The release run of f408095, which adds the settling's end
on a stale frame, reached 210.5 MHz on seed 1. excerpt.txt holds the report lines of the last row
and placement.png shows seed 3 of it. Seeds 2 and 3 of f408095 were not run.

The rows between the first and the last were not kept apart: each keeps the changes above it. A
path whose routing moves by a nanosecond from one seed to the next shows that this unit's margin
is set as much by the placer as by its LUT levels.

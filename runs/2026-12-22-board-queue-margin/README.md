# Margin of L for a board's queue

The LATENCY rule set L 55 ticks above the largest BOARD LATENCY. BOARD LATENCY is the smallest
latency over idle frames, so it leaves out the time that a tag spends in the board between its
detection and its frame. The 55 ticks counted 6 for that time, one frame. A board at its rated
32 Mtag/s in Poisson arrivals keeps tags in its queue for much longer.

## Run

The board queue model (`scripts/board_queue.cpp`) of commit 6481a0c prints the wait of each tag
from its detection to its frame. It was built and run three times, for 200 simulated seconds each:

    g++ -O2 -Wall -o board_queue scripts/board_queue.cpp
    ./board_queue 32 200000 1
    ./board_queue 32 200000 2
    ./board_queue 32 200000 3

Each run takes about 8 minutes. Lines of seed 1:

      longest wait of a tag from its detection to its frame 292.2 ticks
      tags waiting 6 ticks or more from detection to frame: 6399984250 (3.2e+07 a second), in 1 bursts (0.005 a second)
      tags waiting 51 ticks or more from detection to frame: 229323524 (1.15e+06 a second), in 38648220 bursts (1.93e+05 a second)
      tags waiting 101 ticks or more from detection to frame: 5745911 (2.87e+04 a second), in 970676 bursts (4.85e+03 a second)
      tags waiting 151 ticks or more from detection to frame: 139850 (699 a second), in 23583 bursts (118 a second)
      tags waiting 201 ticks or more from detection to frame: 3624 (18.1 a second), in 591 bursts (2.96 a second)
      tags waiting 226 ticks or more from detection to frame: 580 (2.9 a second), in 104 bursts (0.52 a second)
      tags waiting 251 ticks or more from detection to frame: 96 (0.48 a second), in 13 bursts (0.065 a second)
      tags waiting 276 ticks or more from detection to frame: 13 (0.065 a second), in 4 bursts (0.02 a second)
      tags waiting 301 ticks or more from detection to frame: 0 (0 a second), in 0 bursts (0 a second)

The margin is 24 ticks for the steps of G within one reading of BOARD LATENCY, 25 for the step of G
by which the floor can pass a frame on its way from the pins, and the wait from detection to frame.
A wait of 6 ticks or more is beyond a margin of 55, one of 51 ticks or more is beyond 100, and so on.

## Results

Sums over the three seeds (600 s, 19.2 G tags):

| Margin | Wait beyond | Tags beyond | A second | Bursts | A second |
|---|---|---|---|---|---|
| 55 ticks (before) | 6 ticks | every tag | 32 M | 3 | 0.005 |
| 100 ticks | 51 ticks | 688,234,985 | 1.15 M | 115,945,899 | 193,000 |
| 150 ticks | 101 ticks | 17,268,244 | 28,800 | 2,912,601 | 4,850 |
| 200 ticks | 151 ticks | 421,787 | 703 | 71,152 | 119 |
| 250 ticks | 201 ticks | 9,962 | 16.6 | 1,675 | 2.8 |
| 275 ticks | 226 ticks | 1,643 | 2.7 | 288 | 0.48 |
| 300 ticks | 251 ticks | 223 | 0.37 | 32 | 0.053 |
| 325 ticks | 276 ticks | 15 | 0.025 | 6 | 0.010 |
| 350 ticks (after) | 301 ticks | 0 | 0 | 0 | 0 |

The longest waits were 292.2, 276.8 and 275.9 ticks. *Correlator specification*, section Board
links and the board contract, and *Correlator interface*, register LATENCY, now give a margin of
350 ticks for a board at 32 Mtag/s and 55 ticks for a board that sends each tag within a frame of
its detection.

## Not checked

No top-level case runs a board at 32 Mtag/s in Poisson arrivals with L 350 ticks above its
BOARD LATENCY, so the margin rests on the model alone. The model's 8 ticks from detection to the
first frame that can carry a tag are those of the testbench's board. A board with a longer
pipeline needs the difference on top. A tag beyond the margin is late only when the steps of G
fall against it as well, and the model does not count late tags.

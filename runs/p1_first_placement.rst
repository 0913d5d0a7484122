P1: first synthesis and placement of the full RTL
=================================================

The first run took the complete RTL (REBALANCE_ENTRIES 32) through synthesis, floorplan, power grid and
placement with timing repair at SS and FF. The RTL used was the working tree just before commit 419e41a, with
one stale port connection of the top removed in a copy, so the run is not reproducible from a commit. Scan flops
were not yet swapped in.

=============================  ==========
Figure                         P1
=============================  ==========
synthesized cells              68,500
placed cells (no taps)         71,454
utilization after placement    52.9%
core aspect                    1.300
WNS / TNS at SS                +2.3 / 0 ps
hold WNS at FF                 +18.8 ps
hold buffers                   2,306
global-route overflow          0
=============================  ==========

The plan expected about 43,000 synthesized cells before buffering and about 50,000 placed. The statistics units
came out at about 9,500 synthesized cells a link against the plan's 4,000, mostly the pipelined divider for the
airtime-per-byte sample, the delay line that carries each completion to its drain cycle, and the second
multiplier for moved charges. The rebalancer came out at about 130 cells an entry against the plan's 300.

Decision: REBALANCE_ENTRIES is set to 16, the value in the accepted range of 16 to 40 that brings placed cells
nearest 50,000. Even so the block stays far above the planned size, which is listed in signoff/pending as
``placed_cells``. Reducing the statistics logic is the next step on size.

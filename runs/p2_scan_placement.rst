P2: placement with scan flops at 16 rebalancer entries
======================================================

P2 took the RTL at REBALANCE_ENTRIES 16 through the flow with every flop but the synchronizers swapped for its
mux-D scan twin at the floorplan stage (9,037 scan flops, SI tied low until the chains are stitched). Timing
repair ran at SS and FF with ideal clocks and placement parasitics, 5% derates and the specification's
uncertainty. The flow scripts were still being edited while P2 ran, so it comes from the working tree between
commits 96915dc and b86067d; b86067d is the nearest commit and P2 has not been repeated from it. The picture is
runs/place.png, drawn by flow/image.py from the placed DEF.

=============================  ==================
Figure                         P2
=============================  ==================
placed cells (no taps)         73,522
tap and end cells              3,639
cell area                      9,611 um2
utilization after placement    53.0%
WNS / TNS at SS                −0.1 / −0.1 ps
hold WNS at FF / SS            +18.8 / +38.0 ps
SLVT share                     0.2%
global-route overflow          0 (M2 37%, M3 30% used)
=============================  ==================

Density by column (design-review finding DR-8), cell area over free area:

=============  ==========
Column         Density
=============  ==========
ingress        28.7%
cost           50.5%
statistics     5.3% (macros)
update         55.6%
rebalance      45.8%
output         54.5%
=============  ==========

The logic columns run between 46% and 56%, so the columns sized by synthesized area hold the density near the
block's average as DR-8 asks. The ingress column is light because it holds little logic beside the client-table
macro, and the statistics column is the six regfile macros with their channels. Global routing found no
overflow on any layer.

The loop-slack script (``make loop_slack``, design-review finding DR-9) read::

    loop_backlog: 54 flops, worst setup slack 90.3 ps at steer.loop.backlog[21]_reg/D
    loop_base: 54 flops, worst setup slack 103.0 ps at steer.loop.base[41]_reg/D
    loop_in_flight: 48 flops, worst setup slack 117.8 ps at steer.loop.in_flight[34]_reg/D
    loop_s6: 22 flops, worst setup slack 77.5 ps at steer.loop.s6_stamp[12]_reg/D
    loop_last_used: 3 flops, worst setup slack 214.6 ps at steer.last_used.s5_last_used[1]_reg/D
    FAIL loop_slack: 77.5 ps, below the required 150 ps

The loop misses the 150 ps that the hysteresis compare needs. Its worst endpoints are the stamp and the
backlog write-back, not the compare itself. The stamp add (now + base + A) sits in the loop cycle only because
it reads base; it can move to S6 with base and A registered, and the backlog write-back adders are candidates
for the carry-save form the plan gives the compare. This is the next RTL change; it is listed in
signoff/pending as ``loop_slack``.

Not run or not checked in P2: clock tree, routing, IR drop, DRC and sign-off.

R3: the second RTL freeze, clean build to GDS with the routed-database ECO
==========================================================================

R3 is ``make final`` at commit fc21fa9 in an empty build folder, eight threads, then the sign-off command and
``make own_checks`` on its database. It is the first run of the RTL frozen at fc21fa9 (completions drain their
charge, every move-out of a pass outstanding, the TSF count trimmed to 22 bits, each loop sign a kept module) and
of the flow with the fixed outline, the slew margin at global route, the chains ordered by clock leaf after the
tree, the sized macro clock buffers and the ECO stage (see ``e1_eco_trial.rst`` and ``c1_scan_clock_trial.rst``).

Stages
------

=====================  ======================================================================================
Stage                  Result
=====================  ======================================================================================
synthesis              67,263 cells, floorplan at 50.0% of the fixed core
placement              70,189 cells, WNS +2.9 ps at SS, hold +18.6 ps at FF (estimates), 875 hold buffers
clock tree             632 clock buffers, chains ordered by leaf, 70,863 cells; WNS +0.1 ps, hold +8.0 ps at
                       FF (estimates); 665 hold buffers (4,299 in R2)
global route           overflow 0; WNS +0.2 ps at SS, hold +6.1 ps at FF (estimates); 427 hold buffers and
                       30 slew buffers with the 25% margin
detailed route         24 minutes on 8 threads, 14,203 violations after the first pass, 0 after the last
ECO                    one hold miss at FF on a register-file read address (−3.3 ps at
                       ``steer.link[2].stats.copy_b.memory/raddr_in[6]``, func and shift), mended by one buffer;
                       2 nets rerouted in 654 s with 0 markers; 682 clock nets unchanged
fill and GDS           71,331 cells (no taps or fill), 52.3% of the core
=====================  ======================================================================================

From the ECO stage's report (``reports/eco.rpt``), worst slack read from the SPEF at each corner (ps):

=================  ========  ========
Check              Before    After
=================  ========  ========
setup func SS      18.1      18.1
hold func SS       11.8      11.8
hold func TT       11.2      11.2
hold func FF       −3.3      2.4
hold shift FF      −3.3      2.4
=================  ========  ========

Against R2
----------

==========================================  ==============  ==============
Figure                                      R2              R3
==========================================  ==============  ==============
placed cells                                78,196          71,331
hold buffers (placement, tree, route, ECO)  927, 4,299,     875, 665, 427,
                                            430, none       1
setup slack at SS (sign-off)                +18.6 ps        +18.1 ps
hold slack (sign-off, worst corner)         −0.7 ps (FF)    +0.9 ps (SS)
worst slew at SS                            358 ps          within 320 ps
clock skew at SS, own script                59.6 ps         41.6 ps
clock skew / port skew (sign-off)           35.4 / 17.7 ps  37.9 / 15.2 ps
clock-pin slew at TT (sign-off)             54.4 ps         51.6 ps
loop slack at SS through the SPEF (DR-9)    159.6 ps        175.1 ps
IR drop per rail                            1.56%           1.56%
power (workload)                            72.6 mW         71.0 mW
scan flops                                  9,037           8,420
scan wire, pin to pin along the chains      17,203 um       24,593 um
hops between clock leaves                   5,146           529
==========================================  ==============  ==============

The chains were stitched by location after placement (16,325 um pin to pin in R3) and ordered again by clock leaf
after the tree, which made them 51% longer and cut the hops between leaves to 529 (``reports/scan_chains.rpt``).

Clock skew from ``make check_clock`` at SS, TT and FF is 41.6, 35.4 and 31.5 ps for ``clk`` (insertion 285.2 to
326.8, 202.1 to 237.4 and 157.6 to 189.1 ps) and 3.4, 3.0 and 2.9 ps for ``tsf_clk``, the same in func and shift.
The latest ``clk`` sink is still a register file's read clock (``steer.link[1].stats.copy_a.memory/rclk``), but it
now sets 41.6 ps rather than 59.6.

Sign-off
--------

A first run of the command's layout and timing groups on R3's database (every group but the bench, coverage,
mutants and gate-level simulation, which waited for the bench's new tests) passed every layout, timing and
logic check but three, each for a known reason: the four pending rows of R2's hold and slew misses no longer had
anything under them, and three completion bits were newly unread (``cpl*_data[29]``, the top TID bit, which
nothing reads once the rebalancer entries hold the move-out's TID). The rows were removed and the bits listed
with their reason. Its figures: setup +18.1 ps at SS, hold +0.9 ps at SS and +1.1 ps at FF, DRC 0 beyond a stock
block's, LVS 7 of 7, IR 1.56%, power 71.0 mW, and the rtl check's proof complete but for 93 points of the charge
multiplier, which rest on random cycles.

The ECO stage read the worst hold slack at SS and TT about 10 ps higher than sign-off did (11.8 and 11.2 ps against
0.9 and 2.5 ps); at FF the two agree within 1.3 ps (2.4 against 1.1 ps). The difference was not traced in this
run. Until it is, the stage's hold figures at SS and TT are not a stand-in for sign-off's.

The whole command then ran at commit 4304287 (the bench's rebalance test judged for the new move-out rule; RTL,
flow and constraints as at fc21fa9) on the same database, with ``--record``, beside ``make own_checks``:
``SIGNOFF PASS tse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` in 32 minutes on 8
jobs. Bench 12 of 12 runs, gatesim 24 of 24, coverage 99.9% of lines and 99.7% of branches, mutants 29 of 30 and
19 of 20 (survivors: ``init.init_active`` stuck at 1 in ``rtl/tse_init.v`` and ``rst_n_core`` of a statistics unit
stuck at 1 in ``rtl/tse_stats.v``). Every own check passed: scan shift through 9 chains of 8,420 flops, the reset
check, SLVT 1.13%, the M7 reservation, clock skew at every corner and mode, the floorplan checks and the loop slack
of 175.1 ps. The own target ``sustained_run`` was not run and stays in ``signoff/pending``.

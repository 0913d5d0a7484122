S1: the first base with spare cells, to sign-off
================================================

S1 built the base with the 120 spare groups, the own mirroring and the hand-off SDCs, at four threads, as a trial
of everything that release 1.1 changes: ``make final`` from commit 9a7ae8b's flow (the synthesis of that commit,
before its assigns were sorted), then ``make signoff`` in a checkout of 9a7ae8b with the ECO stage's DRT-1231
handling, the layout picture's DEF reading and the digest step of the later commits 68f6947 and 630d5a9 copied in.
Its figures are those of a four-thread build and are no release's.

Stages
------

=====================  ======================================================================================
Stage                  Result
=====================  ======================================================================================
placement              120 spare groups, 735 spare cells and 120 ties; 27,124 of 68,424 candidates mirrored,
                       HPWL 273,254.9 to 267,874.7 um; 70,976 cells; WNS +4.5 ps at SS, hold +18.8 ps at FF
                       (estimates); the farthest point of the standard-cell area 13.3 um from a spare
clock tree             71,637 cells, WNS +0.4 ps at SS, hold +8.0 ps at FF (estimates)
global route           WNS −1.2 ps at SS, hold +6.0 ps at FF (estimates)
detailed route         26 minutes at four threads, 14,641 violations after the first pass, 0 after the last
ECO, first run         six hold buffers, then the router stopped with DRT-1231 on
                       ``queue2.entry[0].data[65]_reg/SE``, a pin the stage had not touched, and rerouted that
                       net in the same session: 35 violations stayed through 60 passes, 245 markers, and the
                       stage failed
ECO, as mended         the stop now writes the net to a file and make runs the stage again from the routed
                       database with that net routed from the start: the first attempt stopped on the same pin,
                       the second routed clean (953 s, 0 markers); setup +10.7 ps at SS, hold +1.1 ps at FF
fill and GDS           72,218 cells; the layout picture first failed on the tie nets, also named ``spare_g*``,
                       and reads the components alone since
=====================  ======================================================================================

Sign-off of the base
--------------------

``SIGNOFF PASS tse: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`` (the lock has no
locked copy to compare in that checkout's folder; the record check compared S1 with R6's figures and passed):

==========================  ==============  ==============
Figure                      R6 (release     S1
                            1.0)
==========================  ==============  ==============
setup slack at SS           +10.5 ps        +10.7 ps
hold slack, worst corner    +4.0 ps (FF)    +1.1 ps (FF)
clock skew / port skew      35.5 / 14.7 ps  45.3 / 15.6 ps
clock-pin slew at TT        38.2 ps         58.3 ps
IR drop per rail            1.56%           1.56%
DRC beyond the stock        0               0
placed cells                71,346          72,218
cell area                   9,330 um²       9,429 um²
power on the workload       70.9 mW         71.0 mW
mutants, all / control      29/30, 19/20    29/30, 19/20
==========================  ==============  ==============

The worst paths, in the command's own lines::

    setup/func/SS  0.010669 ns (at least 0), steer.link[1].stats.copy_b.memory/rdata_out[26] to
                   steer.link[1].stats.f_apb[11]_reg/D
    hold/func/FF   0.001078 ns (at least 0), steer.link[0].stats.w_word[41]_reg/QN to
                   steer.link[0].stats.copy_b.memory/wdata_in[41]

The clock-pin slew of 58.3 ps at TT, at ``steer.loop.base[22]_reg/CLK``, leaves 1.7 ps to the limit. Its leaf
(``clkbuf_leaf_21_clk_regs``, a BUFx8) drives 21 sinks over a box of 26.6 by 12.1 um, seven loop registers on one
side of the statistics macros and fourteen ingress and cost registers on the other. The same figure was 38.2 ps in
R6 and 52.2 ps in R5, so it follows how the tree builder clusters a given placement. No change was made for it.

Own checks of the base
----------------------

Every own check that had ended by the time of this record passed: the hand-off SDCs against ``constraints/`` at
0.00 ps on all 644 ports in both modes at SS, TT and FF, and the planted 20 ps budget failing; scan shift through
9 chains of 8,435 flops (the 15 spare flops included); the four-state reset check; 779 SLVT cells (1.08%); the M7
reservation in the layout and the LEF; own clock skew 48.2, 41.9 and 37.3 ps at SS, TT and FF; the floorplan
check; and the spare-cell check::

    PASS spare_count: 120 groups of 120, 735 spare cells and 120 ties
    PASS spare_tie: 1920 gate inputs on their own group's tie net, each net driven by its tie alone
    PASS spare_outputs: 840 gate outputs open
    PASS spare_flop_clock: 15 flops on clock leaves driven by buffers from clk
    PASS spare_flop_scan: 15 flops on scan_en, QN reaching only scan inputs, buffers or scan_out
    PASS spare_halo: no spare cell or tie within 2.0 um of the 10 macros
    PASS spare_locked: 855 spare cells and ties LOCKED in the core
    PASS spare_distance: farthest point of 19995 at (177.174, 29.700) um is 13.338 um from a spare cell, at most 16.0 um

The hysteresis revision on S1
-----------------------------

With the script of 9a7ae8b, which routed every branch of the scan-enable network again, the revision's ECO on S1's
routed base stopped on DRT-1231 in each of make's four attempts, each time on another untouched pin
(``steer.link[2].stats.w_word[57]_reg/SI``, ``w_word[49]_reg/SI``, ``queue2.entry[6].data[74]_reg/D``,
``queue1.entry[4].data[3]_reg/SI``), so ``make signoff`` ended there with exit status 2 and the revision was not
signed off in S1. The script now routes again only the branches that the new flops join (H4's record gives the
route on D1's base that led to it), make allows eight attempts, and the revision's stages were started again on
S1's base with that script at eight threads (commit 823d4a3's ``eco/hysteresis.tcl`` copied in). Its route was
clean at the first attempt::

    Cells added: 145 (23 copied gates reused from the base)
    Cells moved: 27 of 75787
    Nets rerouted: 462 (462 touched), detailed route 586 s
    Signal nets of more than one pin without a wire: 0
    Router markers after the route: 0
    Nets routed again for an earlier DRT-1231: 0

The eight new flops took the branch ``net6864`` (94.8 ps at SS on placement estimates with them). The spare cells
were locked through it. The timing ECO then took setup at SS from −39.3 to +4.5 ps with 18 cells given a faster Vt
or size by its setup branch, all listed in its report; hold stayed at +1.1 ps at FF; 0 markers, no clock net
rewired, no untouched cell moved. On the extracted wires at SS (shift mode), the branch ``net6864`` went from
130.2 ps on the base (61 pins) to 165.0 ps on the revision (69 pins), against the limit of 320 ps.

``signoff run signoff/tse_hyst.toml`` then ended ``SIGNOFF PASS tse_hyst: 29 passed; not applicable: lock,
antenna, rebuilt, levels, faults``: cells added 145 (at most 150), removed 3, resized 43, moved 27, 602 nets
rerouted, frozen 6 of 6, setup +4.5 ps at SS and hold +1.1 ps at FF, clock-pin slew 58.6 ps at TT, mutants 29 of
30 and 19 of 20, gatesim 24 of 24::

    setup/func/SS  0.004508 ns (at least 0), steer.s5_descriptor_reg/QN to steer.link[0].stats.fence[4]_reg/D
    hold/func/FF   0.001089 ns (at least 0), steer.link[0].stats.w_word[41]_reg/QN to
                   steer.link[0].stats.copy_b.memory/wdata_in[41]

The revision's own checks and the trace comparison were still running when this record was written, and ended
with the session; they were not judged on S1.

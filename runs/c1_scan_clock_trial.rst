C1: scan chains by clock leaf and macro clock sizing, on R2's placement
=======================================================================

C1 is ``flow/cts.tcl`` and ``flow/scan.tcl`` as committed in e60bc17, run on copies of R2's placed and stitched
databases with five threads, then the committed ``flow/groute.tcl`` of 1a8a1b6 with four. It answers two findings
of R2: 4,299 hold buffers after the clock tree, most on scan hops, and a clock skew of 59.6 ps at SS against the
project's 60 ps, set by the register files' read clocks.

Chains stitched by location before the tree know nothing of its leaves, so a hop between flops of two leaves sees
their skew as hold time. The tree stage now orders each chain again by clock leaf, once the tree is built and
before timing repair: the flops of one leaf follow each other, and the chain steps to the nearest branch next.

==============================================  ===================  ==================================
Figure                                          R2                   C1
==============================================  ===================  ==================================
hold buffers of the tree stage (func + shift)   4,292 + 7            648 + 0
hold buffers at global route                    430                  294 (first version)
hold buffers in all after global route          5,656                1,881 (first version)
hold buffers on SI pins after global route      3,896                241 (first version)
cells after the tree stage                      77,705               74,057
hops between leaves                             5,146                576
scan wire, SI nets' half-perimeters             51,450 um            56,416 um
chain lengths, clk / tsf_clk                    1,121 to 1,122 / 64  1,119 to 1,123 / 64
WNS at SS / hold at FF after the tree           +0.1 / +2.4 ps       −1.0 / +7.9 ps
WNS / TNS at SS, hold at FF after global route  −3.1 / −7.4 / −1.1   −3.4 / −8.1 / +5.0 (first version)
==============================================  ===================  ==================================

Global route ran only on the first version of the change, whose macro buffers were fed one tree level higher; its
chain order is the same as the committed one. Scan wire grows by 10%, because the 96-flop gated groups of the queue
entries spread over their region. The scan shift simulation passed on all nine chains (9,037 flops) on netlists of
both versions.

Each macro's clock buffer now takes the size, from BUFx4 to BUFx16f, that brings the macro nearest the registers'
mean arrival at SS and FF. Skew from ``make check_clock`` on the tree stage's database, with placement estimates
(ps):

======  ==================================  ==================================
Corner  R2: skew, insertion, macro spread   C1: skew, insertion, macro spread
======  ==================================  ==================================
SS      51.3, 304.7 to 356.0, 33.8          41.0, 304.7 to 345.6, 17.1
TT      40.6, 215.6 to 256.2, 27.4          36.7, 215.6 to 252.3, 17.1
FF      35.4, 166.8 to 202.3, 24.6          35.0, 166.8 to 201.9, 18.3
======  ==================================  ==================================

Func and shift read the same. The latest sink at SS is now a register, no longer a macro. Feeding the late macros
one level higher met the mean as well but slowed the registers under that net by 4 ps (SS skew 42.9 ps), so only
the sizing was kept. C1 was not routed in detail, so its skew after routing is measured first in R3.

H3: hysteresis ECO trials with every new net routed, and the ECO stage's hold margin
=====================================================================================

H3 is a series of trials in scratch folders on R4's databases, run by calling the scripts as the make targets do,
beside the start of R5. Trials used four or six threads; release runs use eight.

The ECO stage's reading of the port paths
-----------------------------------------

The base's ECO stage read hold at SS and TT several ps higher than sign-off, and R4's one input path
(``host_tdata[59]`` to ``ingress.buffer1[59]_reg/D``) at FF +3.8 ps where sign-off read +0.5 ps. The SDC ties the
port delays to the register nearest the mean clock arrival (``at_mean_arrival``), which it picks as it is read.
The stage read its SDC before the parasitics, and sign-off reads the SPEF first, one corner a session. Three
sessions on R4's ``6_eco.odb`` and its SPEF gave:

======================================  ====================================================  ==================  ==============
Order in the session                    Reference register of ``clk``                         ``buffer1[59]`` FF  worst hold SS
======================================  ====================================================  ==================  ==============
SDC, then SPEF; SS, TT and FF           ``steer.cost[2].lookup.charge[13]_reg``               +3.80 ps            +11.77 ps
SPEF, then SDC; SS, TT and FF           ``steer.link[0].stats.divide.divisor_chain[37]_reg``  +0.30 ps            +7.38 ps
SPEF, then SDC; FF alone (as sign-off)  ``rebalancer.issued[0]_reg``                          +0.54 ps            (not loaded)
sign-off, R4                            ``rebalancer.issued[0]_reg``                          +0.54 ps            +8.3 ps
======================================  ====================================================  ==================  ==============

The ECO stage now reads the SPEF before the SDC, and again after it, and its hold repair works to a margin of
3 ps, which covers the remaining difference of the three-corner session and the drift that a later ECO brings to
untouched paths. On R4's routed database the stage then added 20 hold buffers (5 before), routed clean in 1,682 s
at four threads, and read hold at FF +0.9 ps after the repair: two ends of the link 0 divider that were above the
margin before the repair fell below it, as their launching nets lost loads to the new buffers. They meet hold.

The new nets of the hysteresis ECO had no wires
------------------------------------------------

An own check of the revision's views stopped on nets without parasitics. In H2's final database 208 signal nets,
every net that the patch made, had no wire, although the router had reported 0 violations. The script started the
incremental global route after it had changed the netlist, so the router saw no change on the new nets, gave them
no guides, and the detailed router left them alone. H2's loop slack of +77.6 ps was read with those nets at zero
length. The script now starts the incremental route before the first change, as the base's ECO stage does, and
fails if a signal net of more than one pin has no wire.

With every net routed (trial H3a, six threads): 148 cells added, 3 removed, 10 resized, 2 moved of 74,887, 568
nets routed in 1,539 s with 0 violations, 0 nets without a wire. The loop at SS through a SPEF then missed by
93.7 ps (``steer.s5_descriptor_reg`` through ``hyst_3``, the held-flag copy ``hyst_1_12`` at AND3x1 with eight
loads and 16 fF, 162 ps, and a full adder's SN at 149 ps, into ``steer.loop.base[44]_reg``). Placement estimates
had read the same database at about +12 ps.

Setup repair on the extracted wires
-----------------------------------

The ECO stage's setup branch (sizing only, no buffers) had never run, since the base met setup after routing. It
now keeps every flop's cell, since a resized flop's clock net would be rerouted, and sizes to a margin of 5 ps. On
H3a's database with the revision's hold margin of 0 (trial H3b, six threads) it resized 27 cells (3 larger, 24 Vt
swaps), rerouted their nets in 1,101 s with 0 markers, changed no clock wire and moved no untouched cell:

====================  ===========  ===========
check                 before (ps)  after (ps)
====================  ===========  ===========
setup func SS         −127.6       +3.9
hold func SS          +7.5         +7.5
hold func FF          +0.3         +0.3
hold shift FF         +0.3         +0.3
====================  ===========  ===========

A second trial that sized before routing to a margin of 120 ps on placement estimates resized 3,147 cells (3,022
Vt swaps) and was stopped during its route; the margin stays at 20 ps and the repair on extracted wires does the
rest.

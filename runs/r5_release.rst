R5: make signoff of both revisions
==================================

R5 ran in a fresh clone with an empty build folder and eight threads, in three steps:

1. ``make signoff SIGNOFF_FLAGS=--record`` started at commit 482508c. Its checkout was moved to 33a00e6 before the
   ECO stage began; 33a00e6 changed only ``flow/eco.tcl`` (the setup branch, which the base does not reach) and
   ``eco/``, which no earlier stage reads. The flow reached GDS. Its hysteresis half was stopped during its ECO,
   when a trial showed a defect in it (a new gate on the port's own ``rst_n`` net).
2. ``make signoff SIGNOFF_FLAGS=--record RUN_NAME=R5`` at commit 4dac5ad. Every flow stage of the base was up to
   date by the content of its inputs and did not run. The base's sign-off command and every own check of the base
   ran in full, beside the hysteresis half, which failed in its timing ECO (below).
3. ``make signoff_hyst SIGNOFF_FLAGS=--record RUN_NAME=R5`` at commit b77c182, the hysteresis half alone. Its
   checkout moved to 569a7d3 during the ECO's route, and ``make hyst_sources`` was run again there by hand, which
   wrote the same RTL and the bench with the random seed-2 run put back (9d0aac8), before the sign-off read them;
   no stage of the ECO reads those sources.
4. ``signoff run signoff/tse.toml --release`` on the base, beside step 3: ``SIGNOFF PASS tse: 29 passed`` (the
   record compared with step 2's figures).

So the base's figures below are from one sign-off run and one own-check run at 4dac5ad on the layout that step 1
built; the flow files that step 1 read have the same content at 4dac5ad. No single ``make signoff`` at one commit
has yet passed for both revisions.

Not the same layout as R4
-------------------------

R5's synthesized netlist is byte for byte R4's, and the placement stage's hash (its inputs' content) is equal,
from the same checkout path. The placed databases differ all the same (73,770 against 73,733 components after
placement), so global placement or its repair is not repeatable at eight threads here, and R4's note that the
checkout path caused its difference from R3 is withdrawn: the path was the same this time.

Base revision
-------------

=====================  ======================================================================================
Stage                  Result
=====================  ======================================================================================
synthesis              67,263 cells (as R4)
placement              70,201 cells, WNS +2.4 ps at SS, hold +18.6 ps at FF (estimates)
clock tree             633 clock buffers, 70,882 cells, WNS +0.1 ps at SS, hold +8.0 ps at FF (estimates)
global route           WNS −0.7 ps at SS, hold +5.1 ps at FF (estimates)
detailed route         24.0 minutes, 13,191 violations after the first pass, 0 after the last
ECO                    parasitics now read before the SDC, hold margin 3 ps: two misses at FF (−2.7 ps at
                       ``steer.loop.s6_valid_reg/SI``, −0.5 ps at ``ingress.buffer1[60]_reg/D``) and two ends
                       under the margin, one buffer each; 779 s of routing, 0 markers, 679 clock nets unchanged,
                       no other cell moved. The stage then read setup +17.6 ps at SS and hold +3.5 ps at FF
fill and GDS           71,159 cells (no taps or fill), 52.2% of the core
=====================  ======================================================================================

``SIGNOFF PASS tse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` (the record
check has nothing to compare in a run that writes the record).

==========================================  ==============  ==============
Figure                                      R4              R5
==========================================  ==============  ==============
setup slack at SS                           +11.2 ps        +17.6 ps
hold slack, worst corner                    +0.5 ps (FF)    +2.2 ps (FF)
hold slack at SS / TT                       +8.3 / +8.4 ps  +3.8 / +10.8 ps
clock skew / port skew (sign-off)           53.1 / 29.4 ps  51.7 / 20.4 ps
clock-pin slew (sign-off)                   49.7 ps         52.2 ps
IR drop per rail                            1.56%           1.56%
DRC beyond the stock markers                0               0
power on the workload                       71.0 mW         70.9 mW
placed cells                                71,318          71,159
mutants caught, all / control               29 of 30, 19    29 of 30, 19
                                            of 20           of 20
line and branch coverage                    99.9 / 99.7%    99.9 / 99.7%
==========================================  ==============  ==============

Every own check passed in the same step: the hand-off views (abstract LEF, SPEF and Liberty at SS, TT and FF, each
in its own session), scan shift through 9 chains of 8,420 flops, the four-state reset check, 1.03% SLVT, the M7
reservation in the layout and the LEF (0 shapes on a reserved track), own clock skew 53.2, 46.8 and 43.3 ps at SS,
TT and FF, the floorplan check (50.0% at floorplan), loop slack 164.6 ps at SS (at least 150), the sustained run
of 4,500,000 cycles (1,346,941 descriptors, worst backlog 15,288 units) and its planted bound failing.

The ECO stage's hold reading at SS is still 3.4 ps above sign-off's (7.2 against 3.8 ps); with the three corners
in one session its reference register for the port delays is not sign-off's. Sign-off's figures stand.

Hysteresis revision
-------------------

Step 2's hysteresis half: 145 cells added, 3 removed, 50 resized, 27 moved of 74,728. The router stopped with
DRT-1231 on ``rebalancer.entry[7].data[31]_reg/SI``, an untouched scan-in pin with no new cell near it. The
script's in-session retry rerouted that pin's net and then ran 64 passes that ended with 685 violations, and the
script did not fail on them. The base's timing ECO that followed sized 8 cells on the loop (setup −60.7 to +12.6
ps at SS on extracted wires) and routed them clean, but failed on 4,110 router markers in the database, which the
ECO script had left.

Step 3, with the new rule (a DRT-1231 pin's net routed from the start in a new session, a failure on any marker):

=====================  ======================================================================================
Stage                  Result
=====================  ======================================================================================
ECO, attempt 1         stopped with DRT-1231 on the same pin; its net ``_015044_`` written to the list
ECO, attempt 2         145 cells added (23 copied gates matched base gates), 3 removed, 50 resized, 27 moved of
                       74,728; 626 nets routed in 1,213 s; 0 markers, 0 signal nets without a wire
timing ECO             setup at SS −51.8 ps before, +13.6 ps after sizing 8 cells on extracted wires; hold at FF
                       +3.5 ps; 0 markers, 679 clock nets unchanged, no untouched cell moved
fill and GDS           71,301 cells
=====================  ======================================================================================

``SIGNOFF PASS tse_hyst: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``. Figures: setup
+13.6 ps at SS, hold +3.5 ps at FF (+9.0 at SS, +11.6 at TT), IR 1.56%, DRC 0 beyond the stock markers, LVS 7 of 7,
frozen 6 of 6 (ports, pins, pin order, outline, clock tree with the eight margin flops), cells added 145 (at most
150), cells moved 27 (at most 1,475), mutants 29 of 30 and 19 of 20 (the base's two reset survivors; mutant 29,
``range0.stop_tag[2]``, which survived trial H3's bench, is caught), coverage 99.9 / 99.7%, gatesim 24 of 24,
clock-pin slew 53.9 ps, power 71.0 mW.

The trace comparison (``make trace_comparison``, runs/trace_comparison.rst) read both configurations' runs of
test=trace: 18 runs (RTL, synthesized and final netlist, four start states each for the netlists) on one stimulus
of 272,792 cycles, every one passing against its model, and every run of the revision compared with the base's
model at all 272,790 compared cycles. It was written with the script as committed at 974e4ec, which finds a run's
log under its plusargs.

Own checks of the revision, in step 3 (``hyst_own_checks``) and, for the later ones, by hand with the same make
commands beside it: views (abstract 56 s, extraction 41 s, timing models 76, 79 and 81 s), SRAM places (10 macros
keep place and orientation; the planted 1 nm shift fails), scan shift through 9 chains of 8,428 flops, reset_x
(400 cycles, no unknown control output), 788 SLVT cells of 71,301 (1.11%), 131 M7 shapes in 36 nets and 1,373 LEF
M7 obstructions with none on a reserved track, own clock skew 54.1, 47.5 and 43.8 ps at SS, TT and FF in both
modes, the floorplan check (50.2% at floorplan), loop slack 22.4 ps at SS (above 0 required), and the sustained
run of 4,500,000 cycles (1,346,941 descriptors) with its planted bound failing. All passed.

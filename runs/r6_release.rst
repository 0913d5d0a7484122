R6: release 1.0, make signoff of both revisions at one commit
=============================================================

R6 ran in a fresh clone of commit a618ff5 with an empty build folder and eight threads, in
one step: ``make signoff SIGNOFF_FLAGS=--record RUN_NAME=R6``, started at 12:05 and ended at 16:18 (4 h 13 min). The checkout
stayed at a618ff5 throughout and nothing was run by hand inside the target. It built the base from RTL to GDS,
ran the base's sign-off command and every own check of the base beside the hysteresis ECO on the base's routed
database, then the revision's sign-off command, every own check of the base on the revision and the trace
comparison. Afterwards, in the same checkout and build, ``signoff run signoff/tse.toml --release`` and ``signoff
run signoff/tse_hyst.toml --release``, each with its own output folder (``build/signoff/tse_release`` and
``build/signoff/tse_hyst_release``).

Its placement again differs from R5's (placement is not repeatable here at eight threads), so the figures moved:
the clock tree came out tighter (skew 35.5 ps against 51.7 in sign-off) and setup at SS lower (+10.5 against
+17.6 ps).

Base revision
-------------

=====================  ======================================================================================
Stage                  Result
=====================  ======================================================================================
synthesis              67,263 cells (as R4 and R5)
placement              70,196 cells, WNS +1.9 ps at SS, hold +18.8 ps at FF (estimates)
clock tree             633 clock buffers, 70,972 cells, WNS 0.0 ps at SS, hold +8.0 ps at FF (estimates)
global route           325 hold buffers; WNS +0.1 ps at SS, hold +5.4 ps at FF (estimates)
detailed route         25.1 minutes, 14,139 violations after the first pass, 0 after the last
ECO                    hold margin 3 ps: two misses at FF (−4.2 ps at ``steer.link[2].stats.copy_b.memory/ren_in``,
                       −1.7 and −1.6 ps at two of its address pins) and three ends under the margin, one buffer
                       each (6 added, none resized, none moved); 12 nets, 833 s of routing, 0 markers. The stage
                       then read setup +10.5 ps at SS and hold +4.0 ps at FF, +16.2 ps at SS
fill and GDS           71,346 cells (no taps or fill), 52.3% of the core
=====================  ======================================================================================

``SIGNOFF PASS tse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` (the record
check has nothing to compare in a run that writes the record).

==========================================  ==============  ==============
Figure                                      R5              R6
==========================================  ==============  ==============
setup slack at SS                           +17.6 ps        +10.5 ps
hold slack, worst corner                    +2.2 ps (FF)    +4.0 ps (FF)
hold slack at SS / TT                       +3.8 / +10.8    +16.4 / +10.7
                                            ps              ps
clock skew / port skew (sign-off)           51.7 / 20.4 ps  35.5 / 14.7 ps
clock-pin slew (sign-off)                   52.2 ps         38.2 ps
IR drop per rail                            1.56%           1.56%
DRC beyond the stock markers                0               0
power on the workload                       70.9 mW         70.9 mW
placed cells                                71,159          71,346
mutants caught, all / control               29 of 30, 19    29 of 30, 19
                                            of 20           of 20
line and branch coverage                    99.9 / 99.7%    99.9 / 99.7%
==========================================  ==============  ==============

Every own check of the base passed in the same step: the hand-off views (abstract 57 s, extraction 46 s, timing
models at SS, TT and FF in a session each, 88, 87 and 88 s), scan shift through 9 chains of 8,420 flops (Icarus,
344 s), the four-state reset check (400 cycles), 741 SLVT cells of 71,346 (1.04%), the M7 reservation in the layout
(72 shapes in 17 nets, none on a reserved track) and in the LEF (1,354 obstructions, none on a reserved track), own
clock skew 36.5, 32.3 and 29.4 ps at SS, TT and FF in both modes, the floorplan check (50.0% at floorplan), loop
slack 175.6 ps at SS (at least 150), the sustained run of 4,500,000 cycles (1,346,941 descriptors, worst backlog
15,288 units) and its planted bound failing.

In R6 the ECO stage's hold reading at SS (16.2 ps) is within 0.2 ps of sign-off's (16.4 ps), and at FF equal
(4.0 ps).

Hysteresis revision
-------------------

The patch step wrote 165 cells (the compare and its operands 161, the margin register's read-back 17, and 8 flops)
with 131 rewires and 3 inverters removed.

=====================  ======================================================================================
Stage                  Result
=====================  ======================================================================================
ECO, attempt 1         stopped with DRT-1231 on ``queue1.entry[3].data[14]_reg/D``, a pin that the change does not
                       touch; its net ``net5112`` written to the list
ECO, attempt 2         (make's rerun, with that net routed from the start) 147 cells added (21 copied gates
                       matched base gates), 3 removed, 33 resized, 20 moved of 74,915; 620 nets routed in 1,179 s;
                       0 markers, 0 signal nets without a wire
timing ECO             setup at SS −58.0 ps before (the loop's ``backlog`` and ``base`` registers and the statistics
                       units' ``fence`` registers), +10.5 ps after 15 cells were given a faster Vt on extracted wires
                       (RSZ-0051; the stage's report lists none of them under "Cells resized", a defect of the
                       report); hold at FF +4.1 ps; 56 nets, 1,023 s of routing, 0 markers, no cell outside the
                       touched set moved
fill and GDS           71,490 cells
=====================  ======================================================================================

``SIGNOFF PASS tse_hyst: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``. Figures: setup
+10.5 ps at SS, hold +4.1 ps at FF (+16.8 at SS, +10.8 at TT), IR 1.56%, DRC 0 beyond the stock markers, LVS 7 of 7,
frozen 6 of 6 (ports, pins, pin order, outline, clock tree with the eight margin flops, listed exceptions), cells
added 147 (at most 150), cells moved 20 (at most 1,475), cells resized 29 and removed 3 (sign-off's count against
the base), mutants 29 of 30 and 19 of 20 (the base's two reset survivors, ``init_active`` in ``tse_init.v`` and
``rst_n_core`` in ``tse_stats.v``), coverage 99.9 / 99.7%, gatesim 24 of 24, clock skew 36.1 ps and port skew 14.6
ps, clock-pin slew 38.2 ps, power 71.0 mW, 71,490 placed cells.

Every own check of the base passed on the revision inside the target (``hyst_own_checks``): views (abstract 70 s,
extraction 53 s, timing models at SS, TT and FF in a session each, 93, 101 and 91 s), SRAM places (10 macros keep
place and orientation; the planted shift of one database unit fails), scan shift through 9 chains of 8,428 flops
(Icarus, 330 s), reset_x (400 cycles, no unknown control output), 787 SLVT cells of 71,490 (1.10%), 72 M7 shapes
in 17 nets and 1,354 LEF M7 obstructions with none on a reserved track, own clock skew 37.4, 32.8 and 29.8 ps at
SS, TT and FF in both modes, the floorplan check (50.2% at floorplan), loop slack 34.5 ps at SS (above 0
required), and the sustained run of 4,500,000 cycles (1,346,941 descriptors) with its planted bound failing.

The trace comparison (``make trace_comparison`` inside the target, runs/trace_comparison.rst) read both
configurations' runs of test=trace: 18 runs (RTL, synthesized and final netlist, four start states each for the
netlists) on one stimulus of 272,792 cycles, every one passing against its model, and every run of the revision
compared with the base's model at all 272,790 compared cycles.

Release runs
------------

After the target, in the same checkout and build:

- ``signoff run signoff/tse.toml --release -j 6 --out build/signoff/tse_release``: ``SIGNOFF PASS tse: 29
  passed; not applicable: frozen, antenna, rebuilt, levels, faults`` (the record compared with R6's figures).
- ``signoff run signoff/tse_hyst.toml --release -j 6 --out build/signoff/tse_hyst_release``: ``SIGNOFF PASS tse_hyst: 30
  passed; not applicable: antenna, rebuilt, levels, faults`` (the record compared with R6's figures).

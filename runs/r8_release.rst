R8: make signoff of both revisions on the repaired RTL
======================================================

R8 ran ``make signoff SIGNOFF_FLAGS=--record RUN_NAME=R8`` in a fresh clone of commit 9b809f9 with an empty build
folder, an empty home folder and eight threads, from 18:20 to 22:06 (3 h 46 min). Nothing was run by hand inside
the target. The base's flow to GDS took 60 minutes; the base's sign-off command and own checks then ran beside the
hysteresis revision's ECO and its own sign-off, as ``make signoff`` does. Both revisions ended ``SIGNOFF PASS``,
every own check of each passed, and the trace comparison passed. ``runs/signoff.csv``, ``runs/trace_comparison.rst``
and ``layout.png`` are R8's.

R8's placement report equals R7's (f4412a8 to 9b809f9 changed the constraints of the reset gate paths and the
revision's script, not the netlist); from the clock tree on, the constraints differ and so do the databases.

Base revision
-------------

=====================  ======================================================================================
Stage                  Result
=====================  ======================================================================================
synthesis              80,281 cells
placement              83,801 cells and 3,477 taps, 57.4% utilization, WNS +1.8 ps at SS, hold +17.0 ps at
                       FF (estimates)
clock tree             84,327 cells, 667 clock buffers, WNS +0.1 ps at SS, hold +8.0 ps at FF (estimates)
global route           no overflow, WNS 0.0 ps at SS, hold +5.1 ps at FF (estimates)
detailed route         0 violations
ECO                    three hold buffers, each before both copies' write-data pins of one bit (bits 2, 5 and 7
                       of link 2's statistics word); setup +5.2 ps at SS, hold +2.6 to +3.2 ps at FF, routed at
                       the first attempt (556 s, 0 markers)
sign-off               ``SIGNOFF PASS tse: 28 passed``; not applicable: frozen, antenna, rebuilt, levels, faults,
                       record (a run that writes the record compares none)
own checks             every one ran and passed: loop slack 158.5 ps (required 150), clock skew 56.0 ps at SS,
                       47.7 at TT, 42.7 at FF (own limit 60), spare distance 13.2 um (limit 16), SLVT 0.71%,
                       scan shift through 9 chains of 9,131 flops, four-state reset 400 cycles, hand-off SDCs
                       within 0.00 ps, floorplan (utilization 56.2% of at most 57.0%), M7 in the layout and the
                       LEF, the sustained run (4,500,000 cycles, 1,345,744 descriptors, worst backlogs 12,187,
                       12,758 and 13,308 units); the planted faults of the hand-off SDC, spare and sustained
                       checks failed them
=====================  ======================================================================================

Sign-off's figures: setup +5.2 ps at SS, hold +3.2 ps at FF (+7.3 at SS, +10.7 at TT), clock skew 48.7 ps, port
skew 15.6 ps, clock-pin slew 34.1 ps of 60 at TT, IR drop 1.56% per rail, power 73.7 mW on the workload, 84,844
placed cells, 10,854.1 um2 of cells, utilization 58.7%, 0 DRC violations beyond a stock block's, LVS 7 of 7,
mutants 30 of 30 and 19 of 20, coverage 99.2% of lines and 98.7% of branches. The worst paths, in the command's own
lines::

    setup/func/SS: 0.00518 ns (at least 0), rebalancer.issued[0]_reg/QN to ingress.client_table.memory/wd_in[17]
    hold/func/FF: 0.003174 ns (at least 0), steer.link[2].stats.w_word[54]_reg/QN to steer.link[2].stats.copy_a.memory/wdata_in[54]

The one surviving control mutant is the statistics unit's ``w_writer`` without its core reset (mutant 90,
``rtl/tse_stats.v`` line 389), one of the two reset mutants that the README explains.

``layout.png`` is R8's routed base, drawn by ``flow/layout_image.py`` from its GDS with the 120 spare groups
outlined in white; the fake SRAMs have no layout and show as the dark columns.

Hysteresis revision
-------------------

=====================  ======================================================================================
Stage                  Result
=====================  ======================================================================================
ECO script             146 cells added (22 copied gates reused from the base), 3 removed, 3 moved of 88,331,
                       25 resized, 412 nets rerouted; the first attempt stopped on DRT-1231 at
                       ``steer.link[0].stats.e_failed_reg/SE`` and the second, with that net routed from the
                       start, routed clean (634 s)
timing ECO             setup −60.1 ps at SS before, +4.4 ps after (38 cells resized, all for setup); hold
                       +3.2 ps at FF; two attempts stopped on DRT-1231 (``hyst_128/B``, then
                       ``config_registers.cfg_hyst_margin[3]_reg/SI``) and the third, with both nets routed from
                       the start, routed clean (1,069 s, 0 markers)
sign-off               ``SIGNOFF PASS tse_hyst: 29 passed``; not applicable: antenna, rebuilt, levels, faults,
                       record; frozen 6 of 6, and the goals (146 added of at most 150, 3 moved of at most
                       1,475) passed
own checks             every one ran and passed: the revision's loop slack 28.7 ps (required above 0), clock
                       skew 57.4 ps at SS, 48.7 at TT, 43.4 at FF, scan shift through 9 chains of 9,139 flops,
                       four-state reset, hand-off SDCs within 0.00 ps, floorplan (56.4%), spares, the frozen
                       macros and their planted fault, the sustained run
trace comparison       PASS: 18 runs of one stimulus, every run of the revision compared with the base model at
                       every compared cycle (``trace_comparison.rst``)
=====================  ======================================================================================

Sign-off's figures of the revision: setup +4.4 ps at SS, hold +3.2 ps at FF, clock skew 50.0 ps, port skew 15.9
ps, clock-pin slew 36.5 ps at TT, IR drop 1.56% per rail, power 73.8 mW, 84,987 placed cells, 10,878.0 um2, mutants
30 of 30 and 19 of 20::

    setup/func/SS: 0.004449 ns (at least 0), steer.s5_descriptor_reg/QN to steer.link[0].stats.fence[12]_reg/D
    hold/func/FF: 0.003225 ns (at least 0), steer.link[2].stats.w_word[54]_reg/QN to steer.link[2].stats.copy_a.memory/wdata_in[54]

Release runs
------------

After R8, in the same checkout and build and with an empty home folder, ``signoff run signoff/tse.toml --release
-j 6 --out build/signoff/tse_release`` (22:06 to 22:36) ended ``SIGNOFF PASS tse: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, its record check passing 17 of 17 against R8's ``signoff.csv``. Then
``signoff run signoff/tse_hyst.toml --release -j 6 --out build/signoff/tse_hyst_release`` (22:36 to 23:10) ended
``SIGNOFF PASS tse_hyst: 30 passed; not applicable: antenna, rebuilt, levels, faults``, record 17 of 17 and frozen
6 of 6. Release 1.1 is declared at 9b809f9.

Second build
------------

A second fresh clone of 9b809f9 with its own empty build folder ran ``make rebuild`` (both revisions' stages and
hand-off views without the sign-off command) at eight threads from 22:06, beside the release runs. ``make
digests`` in it and ``flow/digest.py compare`` against R8's ``build/flow/digests.txt`` found all 13 base stages
equal, synthesis to GDS. ``flow/digest.py write`` on the revision's stages that had ended and ``compare`` against
R8's lines found ``hyst_synth``, ``hyst_patch`` and ``hyst_route`` equal; the revision's script stopped on DRT-1231
at ``steer.link[0].stats.e_failed_reg/SE`` in its first attempt there too. The revision's timing ECO (three
attempts in R8), final database, netlist and GDS were not compared: the build was stopped at 23:50, before they
ended.

Not run or not judged
---------------------

The clock skew of the base at SS, 56.0 ps, is within 4 ps of the own limit, and the revision's 57.4 ps within 3;
the latest sink is a statistics memory's write clock in both. Three of the revision's routing attempts stopped on
DRT-1231 on pins next to its changes; the scripts' reruns routed them. The configurations list no ``[[rebuilt]]``
view and no ``[[fault]]``, so those checks had nothing to judge.

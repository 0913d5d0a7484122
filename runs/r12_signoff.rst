R12: make signoff of both revisions with the rebalancer repairs and the clock-sink repair
=========================================================================================

R12 ran ``make signoff SIGNOFF_FLAGS=--record RUN_NAME=R12`` in a fresh clone of commit cf33506 under the
project's folder, with an empty build folder, an empty home folder and eight threads, from 22:17 on 2026-12-28 to
00:39 on 2026-12-29 (2 h 22 min). Nothing was run by hand inside the target. The base's flow to GDS took 55
minutes; the base's sign-off command and own checks then ran beside the hysteresis revision's ECO and its own
sign-off, as ``make signoff`` does. Both revisions ended ``SIGNOFF PASS`` with the lock compared, every own check
of both revisions passed, the trace comparison passed, and ``make signoff`` ended without an error. The only FAIL
lines in its output are those of the planted faults, each of which its demonstration target requires (hand-off
SDC, spares, sustained run, frozen macros). ``runs/signoff.csv``, ``runs/trace_comparison.rst`` and
``layout.png`` are R12's.

Cause and fix
-------------

The RTL is that of R10: the rebalancer's retired-entry count (commit baa09e0) and the start tag chosen again in
each load cycle until a read is granted (commit 5421ed8), with bench tests reused_tag, refused_start and
retired_start, each of which fails on the RTL before its repair (runs/r9_signoff.rst, runs/r10_signoff.rst). Two
flow changes came after R10. The base's ECO stage gives every register clock pin on a trunk net of the clock tree
a buffer of its own (commit d2e9b94), which in R10 left one register 19.8 ps ahead of every other sink and the
own clock skew check at 68.0 ps at SS. The revision's final stage removes its GDS and writes it again on every run
(commit 9c1184e), since in R11 a GDS left in the folder was taken as up to date and failed drc and lvs
(runs/r11_signoff.rst).

Base revision
-------------

=====================  ======================================================================================
Stage                  Result
=====================  ======================================================================================
synthesis              80,853 cells (sign-off's count); the rebalancer 7,609 in the flow's unit report
placement              84,754 cells and 3,477 taps, 57.8% utilization, WNS +1.3 ps at SS, hold +18.8 ps at
                       FF (estimates)
clock tree             85,749 cells, 668 clock buffers, WNS −0.1 ps at SS, hold +7.9 ps at FF (estimates)
global route           no overflow (M2 44.6% used), WNS −2.3 ps (TNS −4.1 ps) at SS, hold +5.5 ps at FF
                       (estimates)
detailed route         0 violations, 0 antenna violations
ECO                    ``eco_clock_010598`` (``BUFx4_ASAP7_75t_L``) before
                       ``steer.cost[2].lookup.multiply.carry_row[10]_reg/CLK`` on ``clknet_5_0_0_clk_regs``, and
                       one hold buffer before ``ingress.buffer1[81]_reg/D`` (2.1 ps at FF against the 3 ps
                       margin); 4 nets routed again, 392 s, 0 markers; 713 other clock nets unchanged by the
                       checksum of their wires; setup +17.5 ps at SS, hold +3.6 ps at FF
sign-off               ``SIGNOFF PASS tse: 28 passed``, the lock included; not applicable: frozen, antenna,
                       rebuilt, levels, faults, record (a run that writes the record compares none)
own checks             every one ran and passed: clock skew 48.3 ps at SS, 40.6 at TT, 36.8 at FF (own limit
                       60), latest sink ``steer.link[0].stats.copy_b.memory/wclk`` at SS; loop slack 163.3 ps
                       (required 150); floorplan utilization 56.4% (at most 57.0%) and the rest of the
                       floorplan check; spare distance 13.1 um (at most 16); SLVT 1.11%; scan shift through 9
                       chains of 9,145 flops; four-state reset 400 cycles; hand-off SDCs within 0.00 ps on 644
                       ports; M7 in the layout and the LEF; the sustained run (4,500,000 cycles, 1,345,744
                       descriptors, worst backlogs 12,187, 12,758 and 13,308 units); the planted faults of the
                       hand-off SDC, spare and sustained checks failed them
=====================  ======================================================================================

Sign-off's figures: setup +17.5 ps at SS, hold +3.6 ps at FF (+10.2 at SS, +9.9 at TT), port skew 28.1 ps at SS
(limit 55.6), clock-pin slew 57.3 ps of 60 at TT (``steer.loop.lane[1].drain_q[9]_reg/CLK``), IR drop 1.56% per
rail, power 73.7 mW on the workload, 77,619 cells without buffers and ties, 10,976.4 um2 of cells, 0 DRC
violations beyond a stock block's, LVS 7 of 7, 0 router violations, mutants 30 of 30 and 19 of 20, coverage 99.2%
of lines and 98.5% of branches, 48 of 29,174 compare points of the rtl check on 20,000 random cycles. The worst
paths, in the command's own lines::

    setup/func/SS: 0.017503 ns (at least 0), steer.link[1].stats.copy_b.memory/rdata_out[31] to steer.link[1].stats.f_apb[8]_reg/D
    hold/func/FF: 0.003567 ns (at least 0), steer.link[0].stats.divide.divisor[10]_reg/QN to steer.link[0].stats.charge_multiply.count[10]_reg/D

The surviving control mutant is again the statistics unit's ``w_writer`` without its core reset (mutant 90,
``rtl/tse_stats.v`` line 389), explained in the README.

Hysteresis revision
-------------------

=====================  ======================================================================================
Stage                  Result
=====================  ======================================================================================
ECO script             146 cells added, 3 removed, 2 moved of 89,732, 410 nets routed again; detailed route
                       551 s, 0 markers, no DRT-1231 stop
timing ECO             setup −52.1 ps at SS before, +4.4 ps after (22 cells resized for setup); hold +3.4 ps at
                       FF; no register clock pin buffered (``ECO_CLOCK_SINKS=0``), 715 clock nets unchanged;
                       routed at the first attempt (542 s, 0 markers)
final                  GDS written again from the revision's database
sign-off               ``SIGNOFF PASS tse_hyst: 29 passed``, the lock included; not applicable: antenna, rebuilt,
                       levels, faults, record; frozen ports, pins, pin order, outline and clock tree unchanged;
                       goals 146 added (at most 150) and 2 moved (at most 1,475)
own checks             every one ran and passed: clock skew 48.7 ps at SS, 40.6 at TT, 36.9 at FF; the
                       revision's loop slack 27.6 ps (required above 0); floorplan utilization 56.4% (at most
                       57.0%) and the rest of the floorplan check; spares (13.1 um); SLVT 1.14%; scan shift
                       through 9 chains of 9,153 flops; four-state reset; hand-off SDCs within 0.00 ps; M7; the
                       ten macros in their base places and orientations, with its planted fault failing it; the
                       sustained run on the patched sources
trace comparison       PASS: 18 runs of one stimulus, every one passing; every run of the revision compared
                       with the base model at every compared cycle (``trace_comparison.rst``)
=====================  ======================================================================================

Sign-off's figures of the revision: setup +4.4 ps at SS, hold +3.4 ps at FF (+10.6 at SS, +9.9 at TT), port skew
28.0 ps at SS, clock-pin slew 57.6 ps at TT, IR drop 1.56% per rail, power 73.8 mW, 77,443 cells without buffers
and ties, 11,000.3 um2, mutants 30 of 30 and 19 of 20, coverage 99.2% of lines and 98.8% of branches::

    setup/func/SS: 0.004439 ns (at least 0), steer.s5_descriptor_reg/QN to steer.link[2].stats.fence[13]_reg/D
    hold/func/FF: 0.003375 ns (at least 0), steer.link[0].stats.divide.step[5].work_q[7]_reg/QN to steer.link[0].stats.divide.step[6].work_q[9]_reg/D

Before and after
----------------

==========================  ===============================  ===============================  ===============================
Figure                      R9 (55e34b8)                     R10 (5421ed8)                    R12 (cf33506)
==========================  ===============================  ===============================  ===============================
sign-off command            PASS, PASS                       PASS, PASS                       PASS, PASS (lock compared)
utilization at floorplan    56.8%, revision 57.1% (fails)    56.4%, 56.4%                     56.4%, 56.4%
clock skew at SS, own       55.7, revision 56.0 ps           68.0, 68.2 ps (fail)             48.3, 48.7 ps
setup at SS                 +8.9, revision +1.8 ps           +17.5, +5.0 ps                   +17.5, +4.4 ps
hold at FF                  +3.5, +3.5 ps                    +3.6, +3.4 ps                    +3.6, +3.4 ps
loop slack                  173.3, 22.8 ps                   163.3, 25.8 ps                   163.3, 27.6 ps
placed standard cells       86,514, 86,657                   86,244, 86,387                   86,245, 86,388
every own check             revision's floorplan fails       clock skew fails in both         all pass in both
==========================  ===============================  ===============================  ===============================

The placed cells of R10 and R12 are the Vt check's standard cells (taps, fill and decap left out); R9's are as its
record gives them.

Not run or not judged
---------------------

No release run (``--release``) was made of cf33506, and no second build was compared with R12 stage by stage.
The stage digests that ``make signoff`` wrote were not compared with another build's. The sign-off command's
drc ran its deck on 51 of the die's 252 windows, as it does in every run, and left 19,451 markers in 14 rules
that stock blocks break too unjudged. Paths through the SRAMs rest on typical-only timing views, so their figures
are estimates. The count form of the retired-entry rule is checked by the bench against the reference model's
per-entry form, not proved equal to it.

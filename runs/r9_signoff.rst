R9: make signoff of both revisions with the rebalancer repairs
==============================================================

R9 ran ``make signoff SIGNOFF_FLAGS=--record RUN_NAME=R9`` in a fresh clone of commit 55e34b8 with an empty build
folder, an empty home folder and eight threads, from 01:23 to 03:54 (2 h 30 min). Nothing was run by hand inside
the target. The base's flow to GDS took 56 minutes; the base's sign-off command and own checks then ran beside the
hysteresis revision's ECO and its own sign-off, as ``make signoff`` does. Both revisions ended ``SIGNOFF PASS``,
and the trace comparison passed. Every own check of the base passed; of the revision's, the floorplan check
failed on its utilization (57.1% against the flow's 57.0%), so the revision is not signed off. ``runs/signoff.csv``, ``runs/trace_comparison.rst``
and ``layout.png`` are R9's.

Cause and fix
-------------

Two directed tests at the ports found faults of the rebalancer on a link whose 255 tags are live, with tag 0's
MSDU failed so that the link can degrade, and one-MSDU ranges of tags 1 to 254 held by the MAC.

In the first, the pass became active in the cycle in which tag 1's completion was taken, so it started at tag 0,
which retired at the end of the pass's first load cycle. A descriptor then took tag 0 for a new range while the
pass loaded tags 0 to 15. An entry stopped blocking only if its tag was not live in the cycle after its move-out's
S6 cycle, and tag 0 was live again, so entry 0 kept blocking. The retirement stop took the first blocking entry in
entry order, whose tag now named the newest range, and the delivered MSDU of tag 16 retired tags 1 to 15 with their
move-outs unanswered. Each entry now keeps a gone bit, set when its tag is seen not live in any cycle from its read
on, and a gone entry never blocks. The blocking entries are then ranges that stayed live since their reads, loaded
in allocation order, and the first of them is the oldest.

In the second, a descriptor reached S6 in the pass's first load cycle and wrote a range record, so the first read
(of tag 0) was refused. In the next cycle the walk tested its stop at the next free tag on the start tag, which in
a full window is the next free tag too, and the pass ended with no entry. The stop now waits for the first granted
read, as the reference model already had it. The reference model tracks the gone condition per entry as the RTL
does, and the interface document states both rules ("Range tracking", "Rebalancer").

================  ======================================================================================  ==========
Test              RTL before the repair (0629d6e)                                                         Repaired
================  ======================================================================================  ==========
reused_tag        ``BENCH FAIL cycle 1039: LIVE_RANGES[0] reads 240 after the MSDU of tag 16 while tag      BENCH PASS
                  1's move-out is unanswered, expected 255``
refused_start     ``BENCH FAIL cycle 618: port asg0_valid dut=0x0 model=0x1``; with the model compare        BENCH PASS
                  off, ``the pass wrote 0 move-outs, expected 8``
================  ======================================================================================  ==========

Both tests check their alignment at the ports (the cycle of tag 1's completion, the descriptor's cycle and tag,
the cycle of the first move-out), so a shift of the timing fails them. Both passed on the repaired RTL for seeds 1
to 30. The bench's range replica now keeps the range that a tag held before it was allocated again, so that a
move-out naming that earlier range is accepted and blocks nothing. The hysteresis revision's RTL patch applied
unchanged; its model and bench patches were written again (the bench patch's context held the last bench entry,
which now names the two tests).

Base revision
-------------

=====================  ======================================================================================
Stage                  Result
=====================  ======================================================================================
synthesis              81,792 cells (R8 80,281); the rebalancer 8,446 against 7,211
placement              85,323 cells and 3,477 taps, 58.1% utilization, WNS +2.7 ps at SS, hold +18.6 ps at
                       FF (estimates)
clock tree             86,001 cells, 669 clock buffers, WNS 0.0 ps at SS, hold +8.0 ps at FF (estimates)
global route           no overflow, WNS 0.0 ps at SS, hold +5.9 ps at FF (estimates)
detailed route         0 violations
ECO                    one hold buffer before ``queue0.out_data[26]_reg/D`` (2.9 ps at FF against the 3 ps
                       margin); setup +8.9 ps at SS, hold +3.5 ps at FF, routed at the first attempt (351 s, 0
                       markers)
sign-off               ``SIGNOFF PASS tse: 28 passed``; not applicable: frozen, antenna, rebuilt, levels, faults,
                       record (a run that writes the record compares none)
own checks             every one ran and passed: loop slack 173.3 ps (required 150), clock skew 55.7 ps at SS,
                       48.9 at TT, 44.1 at FF (own limit 60), spare distance 13.4 um (limit 16), SLVT 0.68%,
                       scan shift through 9 chains of 9,147 flops, four-state reset 400 cycles, hand-off SDCs
                       within 0.00 ps, floorplan (utilization 56.8% of at most 57.0%), M7 in the layout and the
                       LEF, the sustained run (4,500,000 cycles, 1,345,744 descriptors, worst backlogs 12,187,
                       12,758 and 13,308 units); the planted faults of the hand-off SDC, spare and sustained
                       checks failed them
=====================  ======================================================================================

Sign-off's figures: setup +8.9 ps at SS, hold +3.5 ps at FF (+4.3 at SS, +7.1 at TT), clock skew 54.5 ps, port
skew 19.9 ps, clock-pin slew 44.6 ps of 60 at TT, IR drop 1.56% per rail, power 73.7 mW on the workload, 86,514
placed cells, 11,020.6 um2 of cells, utilization 59.5%, 0 DRC violations beyond a stock block's, LVS 7 of 7,
mutants 30 of 30 and 19 of 20, coverage 99.2% of lines and 98.7% of branches. The worst paths, in the command's own
lines::

    setup/func/SS: 0.008885 ns (at least 0), rebalancer.issued[0]_reg/QN to ingress.client_table.memory/wd_in[23]
    hold/func/FF: 0.00353 ns (at least 0), queue0.entry[4].data[31]_reg/QN to queue0.out_data[31]_reg/D

The one surviving control mutant is again the statistics unit's ``w_writer`` without its core reset (mutant 90,
``rtl/tse_stats.v`` line 389), one of the two reset mutants that the README explains. The sustained run's figures
equal R8's.

A build of the repaired RTL alone (commit ab0e878, ``make final`` in another clone, started an hour before R9 to
see the layout early) had all 13 base stage digests equal to R9's.

Hysteresis revision
-------------------

=====================  ======================================================================================
Stage                  Result
=====================  ======================================================================================
ECO script             146 cells added, 3 removed, 1 moved, 404 nets touched; routed clean at the first
                       attempt (detailed route 6 min, no DRT-1231 stop)
timing ECO             setup −76.0 ps at SS before, +1.8 ps after (45 cells resized, all for setup); hold
                       +3.5 ps at FF; routed at the first attempt (518 s, 0 markers)
sign-off               ``SIGNOFF PASS tse_hyst: 29 passed``; not applicable: antenna, rebuilt, levels, faults,
                       record; frozen 6 of 6, and the goals (146 added of at most 150, 2 moved of at most
                       1,475) passed
own checks             every one ran; all passed but one. **check_floorplan failed**: ``FAIL utilization: 57.1%
                       of the fixed core at floorplan (10572.0 um2 of cells and 2826.5 um2 of macros in
                       23459.8 um2), at most 57.0%``. Passing: the revision's loop slack 22.8 ps (required
                       above 0), clock skew 56.0 ps at SS, 49.1 at TT, 44.2 at FF, scan shift through 9 chains
                       of 9,155 flops, four-state reset, hand-off SDCs within 0.00 ps, the rest of the
                       floorplan check, spares (13.4 um), SLVT 0.74%, M7, the frozen macros and their planted
                       fault, the sustained run
trace comparison       PASS: 18 runs of one stimulus, every run of the revision compared with the base model at
                       every compared cycle (``trace_comparison.rst``)
=====================  ======================================================================================

Sign-off's figures of the revision: setup +1.8 ps at SS, hold +3.5 ps at FF (+5.3 at SS, +7.1 at TT), clock skew
54.8 ps, port skew 20.0 ps, clock-pin slew 51.6 ps at TT (at ``config_registers.cfg_hyst_margin[7]_reg/CLK``),
IR drop 1.56% per rail, power 73.9 mW, 86,657 placed cells, 11,044.6 um2, mutants 30 of 30 and 19 of 20::

    setup/func/SS: 0.00182 ns (at least 0), steer.s5_descriptor_reg/QN to steer.link[0].stats.fence[12]_reg/D
    hold/func/FF: 0.003507 ns (at least 0), queue0.entry[4].data[31]_reg/QN to queue0.out_data[31]_reg/D

``make signoff`` ended with an error, from that own check alone.

The failing check
-----------------

The floorplan check holds the starting utilization of the fixed core to at most 57.0% (``flow/settings.tcl``,
the room that repair and the clock tree took in R2). It reads the synthesized netlist of its build, so for the
revision it places the revision's synthesized cells on the base's floorplan. The repairs' gone bits and window
compares added 1,235 synthesized cells to the rebalancer, which took the base from 56.2% to 56.8%, and the
revision's 64 um2 of hysteresis logic took it to 57.1%, 26 um2 of cells over. The revision itself is routed on the
base's database with 0 markers and passes the sign-off command; the check's limit was not changed. The miss stands
in ``signoff/pending`` with its figure.

The fix that followed, commit baa09e0, keeps the rule and its cost down: the ranges that retired since their
reads are always the first entries in entry order, since the entries are read in allocation order and retirement
goes in that order, so one count of them, with one window test on the first entry that is still live, replaces
the 16 compares. Its RTL passed the twelve bench runs, mutants and coverage; generic Yosys gives 6,434 cells for
the rebalancer against 7,357, and the flow's synthesis puts the base and the revision at 56.4% of the fixed core.
Trial T2 took baa09e0's base through global route in another clone at eight threads: 84,669 placed cells and
10,728.8 um2 at placement (R9 85,323 and 10,805.8), WNS +2.4 ps at SS and hold +19.1 ps at FF there, 85,370 cells
and 667 clock buffers after the clock tree, and at global route no overflow, WNS −1.8 ps (TNS −5.7 ps) at SS and
hold +5.8 ps at FF, all on estimated parasitics (R9 at global route: WNS 0.0 ps, hold +5.9 ps). Its detailed
route, ECO, sign-off and the revision were not run.

==================  ==================  =====================  ==========================
Rebalancer          Generic cells       Base at floorplan      Revision at floorplan
==================  ==================  =====================  ==========================
before the repairs  6,082               56.2% (R8)             56.4% (R8)
55e34b8 (R9)        7,357               56.8%                  57.1%, fails (at most 57.0)
baa09e0             6,434               56.4% (synthesis)      56.4% (synthesis)
==================  ==================  =====================  ==========================

Not run or not judged
---------------------

No release run was made, since the revision is not signed off while one own check fails. The latest clock sink at
SS is now ``rebalancer.written[11]_reg/CLK`` in both revisions (R8: a statistics memory's write clock), 4.3 ps
(base) and 4.0 ps (revision) inside the own 60 ps limit. The revision's setup margin at SS is 1.8 ps. The
configurations list no ``[[rebuilt]]`` view and no ``[[fault]]``, so those checks had nothing to judge.

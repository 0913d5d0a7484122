R2: clean build to GDS and sign-off in both modes
=================================================

R2 is ``make final`` at commit cda3a54 in an empty build folder, then ``signoff run signoff/tse.toml --record``
on its database and ``make own_checks``, the two halves of ``make signoff``. It carries R1's fixes: macro grids and
M8 straps 6.912 um apart (LR-1), six-cut supply stacks (LR-2), a hold margin on the registers behind the host,
completion and scan inputs at global route (LR-3), and the sign-off configuration's crossing and unread-input
entries. Placement and the clock tree came out as in the clean build of R1's commits, since the grid change leaves
rows and rails alone.

The first global route of R2 also gave that margin to the registers behind ``asg*_ready``. Those inputs fan out to
the output registers and across the block to the ingress counters, and the 1,048 hold buffers cost 20 ps of setup
(``asg0_ready`` to ``queue0.out_data[95]_reg``, −20.1 ps at SS). That route was stopped before detailed routing, the
ready inputs were left out (cda3a54), and global routing ran again.

Stages
------

=====================  ======================================================================================
Stage                  Result
=====================  ======================================================================================
placement              73,355 cells, WNS +1.0 ps at SS, hold +19.2 ps at FF (estimates), 927 hold buffers
scan stitching         9 chains, 9,037 flops, 17.2 mm of estimated scan wire
clock tree             678 clock buffers, 77,705 cells; WNS +0.1 ps at SS, hold +2.4 ps at FF (estimates);
                       4,299 hold buffers
global route           overflow 0; WNS −3.1 ps, TNS −7.4 ps at SS, hold −1.1 ps at FF (estimates), with the
                       loop repaired 20 ps past its margin; 430 hold buffers
detailed route         25 minutes on 8 threads, 14,304 violations after the first pass, 0 after the last
fill and GDS           78,196 cells (no taps or fill)
=====================  ======================================================================================

The hold miss left at global route (``steer.link[1].stats.w_writer_reg`` to ``steer.loop.backlog[15]_reg``) is on a
loop register, where the repair may not spend the setup that the loop keeps for the hysteresis compare.

Sign-off
--------

The run ended ``SIGNOFF FAIL tse (not signed off): 26 passed; failed: slack, electrical``, in 35 minutes on 8
jobs, and wrote its figures to ``runs/signoff.csv``. Every fix of R1 held:

==================  ==============================  ==============================
Figure              R1                              R2
==================  ==============================  ==============================
IR drop, VDD / VSS  5.65% / 5.03%                   1.56% / 1.56%
DRC                 95 (M6.W.2)                     0 beyond a stock block's
setup slack, SS     +3.4 ps                         +18.6 ps
hold slack, FF      −9.2 ps, 28 endpoints           −0.7 ps, 1 endpoint
clock-pin slew, TT  55.1 ps                         54.4 ps
clock / port skew   31.1 / 15.1 ps                  35.4 / 17.7 ps
power (workload)    72.5 mW                         72.6 mW
gatesim             0 of 24                         24 of 24
crossings           2 of 5                          4 of 4
==================  ==============================  ==============================

What still fails::

    fail hold/func/FF: -0.000683 ns (at least 0), steer.loop.base[37]_reg/QN to steer.loop.base[47]_reg/SI;
      1 of 18740 endpoints miss, by 0.000683 ns in all
    fail hold/shift/FF: the same endpoint
    fail slew/func/SS: 2 pins over; worst ingress.s4_payload[62]_reg/D 0.358 ns (at most 0.32),
      _056495_/Y 0.3536 ns (at most 0.32)
    fail slew/shift/SS: the same net

The hold miss is the one that global route left on a loop register. The slew miss is one net from a gate to an
ingress payload register that the electrical repair at global route did not reach. Both are listed in
``signoff/pending`` and want a small repair on the routed database, which the flow does not have yet. Mutants
(29 of 30, 18 of 20), coverage (99.9% of lines, 99.7% of branches), bench, equivalence, LVS, routing, power, clocks
and the SDC checks passed.

With those four rows in ``signoff/pending``, ``signoff run signoff/tse.toml --only slack,electrical`` on R2's
database printed ``OPEN`` for both checks and ``SIGNOFF PARTIAL``. The whole command has not been run again with
the rows in place, so R2's recorded verdict stays FAIL.

Own checks
----------

Every own check passed on R2's final database and netlist (``make own_checks``):

=================  ===================================================================================
Check              Result
=================  ===================================================================================
scan_shift         9 chains of 9,037 flops shift a pattern in and out with no wrong bit (Icarus, 345 s)
reset_x            no control output unknown in 400 cycles after reset
check_vt           SLVT 1,136 of 78,196 cells (1.45%)
check_m7           72 shapes on M7 in 20 nets, none on a reserved track
check_clock        clk skew 59.6 ps at SS, 48.3 ps at TT, 42.3 ps at FF (both modes alike), latency 271 to
                   331 ps at SS; tsf_clk skew 3.4 ps
check_floorplan    utilization 52.0%, aspect 1.298, pins, macros, layers, 2,648 supply stacks, none on or
                   beside a reserved M7 track
loop_slack         159.6 ps at SS (s6 stamp registers), required 150
=================  ===================================================================================

The clock skew is 0.4 ps inside the project's own 60 ps target at SS, set by the register files' read clocks, which
arrive latest. The demonstrations that each own check fails on a bad input ran during development, not on R2:
``check_demo_vt`` and ``check_demo_m7`` on R1's final database, ``check_demo_clock`` on a clock-tree database,
``scan_shift_broken`` and ``reset_x_cut`` on the scan and synthesis netlists, and ``loop_slack`` with
``LOOP_MIN_SLACK=400`` at P3.

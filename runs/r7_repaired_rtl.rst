R7: make signoff of both revisions on the repaired RTL
======================================================

R7 ran ``make signoff SIGNOFF_FLAGS=--record RUN_NAME=R7`` in a fresh clone of commit f4412a8 with an empty build
folder and eight threads, from 15:28 to 17:58 (2 h 30 min). The base's flow to GDS took 62 minutes, and the
sign-off command, the own checks and the hysteresis ECO followed in the same step. Nothing was run by hand inside the target. Both
revisions came out ``SIGNOFF FAIL`` on the same item of the constrained check, which the constraints of f4412a8
caused and commit 8167f8d mends (below), and the revision failed one electrical item more, which the revision's
script caused and a later commit mends. R7 is therefore no release. Its ``runs/signoff.csv`` was not taken over.

Base revision
-------------

=====================  ======================================================================================
Stage                  Result
=====================  ======================================================================================
synthesis              80,281 cells (as T1's RTL)
placement              83,801 cells and 3,477 taps, WNS +1.8 ps at SS (estimate); the report equals T1's
clock tree             84,325 cells, WNS +0.1 ps at SS, hold +8.0 ps at FF (estimates)
global route           no overflow, WNS 0.0 ps at SS, hold +5.1 ps at FF (estimates)
detailed route         0 violations
ECO                    three hold buffers, each before both copies' write-data pins of one bit (bits 7, 8 and
                       54 of link 2's statistics word); setup +11.1 ps at SS, hold +2.4 to +3.5 ps at FF,
                       nothing failing, routed at the first attempt (379 s, 0 markers)
sign-off               27 passed; failed: constrained (below); not applicable: frozen, antenna, rebuilt,
                       levels, faults, record
own checks             every one ran and passed, among them loop slack 158.6 ps (required 150), clock skew
                       56.2 ps at SS (own limit 60), spare distance 13.2 um (limit 16), SLVT 0.71%, scan shift
                       through 9 chains of 9,131 flops, the hand-off SDCs within 0.00 ps, the sustained run
=====================  ======================================================================================

Sign-off's figures: setup +11.1 ps at SS, hold +3.5 ps at FF, clock skew 48.6 ps, port skew 16.4 ps, clock-pin
slew 33.7 ps of 60 at TT, IR drop 1.56% per rail, power 73.7 mW on the workload, 84,842 placed cells, 10,853.9 um2
of cells, utilization 58.7%, 0 DRC violations beyond a stock block's, LVS 7 of 7, mutants 29 of 30 and 19 of 20,
coverage 99.2% of lines and 98.7% of branches. The worst paths, in the command's own lines::

    setup/func/SS: 0.011142 ns (at least 0), rebalancer.issued[0]_reg/QN to ingress.client_table.memory/wd_in[19]
    hold/func/FF: 0.003517 ns (at least 0), steer.link[2].stats.w_word[57]_reg/QN to steer.link[2].stats.copy_a.memory/wdata_in[57]

The constrained check failed on the reset gate paths::

    fail port_hold: 1 ports are timed against a clock for setup, with hold cut (give an asynchronous one a
    set_max_delay): rst_n

f4412a8 timed those paths over two periods and cut hold from rst_n everywhere. A ``set_max_delay`` over two
periods is no way out, since the locked limits allow no max delay above 1.111 ns (the sign-off command's sdc check
failed ``set_max_delay: 2.222 (at most 1.111)`` on a trial). Commit 8167f8d cuts hold only towards the
synchronizers' asynchronous pins and keeps the gate paths' hold check at the launch edge. The command's timing
group on R7's base databases with 8167f8d's constraints (``signoff run signoff/tse.toml --only timing`` in a clone
of 4cec666 reading R7's build) then passed all eight checks: constrained 19 of 19, exceptions, sdc, slack,
corners, clocks, electrical, parasitics. The layout was built with f4412a8's constraints, under which the gate
paths had hundreds of picoseconds of slack, so repair had nothing to do on them. A release run must still build it
from the mended commit.

``r7_layout.png`` is R7's routed base, drawn by ``flow/layout_image.py`` from its GDS with the 120 spare groups
outlined in white; the fake SRAMs have no layout and show as the dark columns.

Hysteresis revision
-------------------

=====================  ======================================================================================
Stage                  Result
=====================  ======================================================================================
ECO script             147 cells added, 3 removed, 3 moved, 413 nets touched, routed at the first attempt
timing ECO             setup −58.5 ps at SS before, +5.5 ps after; hold +3.5 ps at FF
sign-off               27 passed; failed: electrical, constrained; not applicable: antenna, rebuilt, levels,
                       faults, record; frozen 6 of 6 and the goals (147 added of 150, 3 moved of 1,475) passed
own checks             every one ran and passed, among them the revision's loop slack 30.0 ps (required 0),
                       clock skew 57.5 ps at SS (own limit 60), scan shift through 9 chains of 9,139 flops,
                       the frozen macros and their planted fault, the sustained run
trace comparison       PASS: 18 runs of one stimulus, every run of the revision compared with the base model at
                       every compared cycle
=====================  ======================================================================================

The electrical check failed::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The revision's patch rebuilds the reset synchronizer's test bypass for the new margin registers as a gate on the
``rst_n`` and ``test_mode`` ports. The script takes a port's net after its input buffer, but it followed only a net
with one load, and on R7's base repair had split rst_n's net between two buffers (``load_slew398`` and
``wire396``), so the gate landed on the port's own net. The script now follows a net whose loads are all buffers,
taking the first by name. Run again on R7's base database, it left rst_n's net with its two buffers alone (146
cells added, 3 moved, 0 router markers); that database was not taken further. Sign-off's figures of the revision: setup +5.5 ps at SS, hold +3.5 ps at FF, clock skew
49.8 ps, clock-pin slew 40.6 ps at TT, 84,986 placed cells, 10,878.0 um2, power 73.8 mW::

    setup/func/SS: 0.005458 ns (at least 0), steer.s5_descriptor_reg/QN to steer.link[0].stats.fence[12]_reg/D
    hold/func/FF: 0.003543 ns (at least 0), steer.link[2].stats.w_word[57]_reg/QN to steer.link[2].stats.copy_a.memory/wdata_in[57]

Not run or not judged
---------------------

The stage digests of both revisions were written and not compared with a second build. ``--release`` was not run,
since neither revision passed.

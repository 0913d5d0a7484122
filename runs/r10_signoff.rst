R10: make signoff of both revisions with the cheaper retired-entry count and the start-tag repair
=================================================================================================

R10 built commit 5421ed8's flow with ``make final`` in a fresh clone with an empty build folder, an empty home
folder and eight threads (06:29 to 07:41), then pulled commit 1fdce75, whose later changes touch only the bench,
the models and the documents, and ran ``make signoff SIGNOFF_FLAGS=--record RUN_NAME=R10`` in the same clone
(07:41 to 09:20). The base's stages from ``make final`` were reused by their content hashes, since the later
commits change none of their inputs, and the hand-off views, the revision and every check were built in that
step. Both revisions ended ``SIGNOFF PASS``, the trace comparison passed, and the floorplan check that R9's
revision missed passed at 56.4% in both. One own check failed in both revisions: ``check_clock`` found 68.0 ps
of clock skew at SS against the own 60 ps target, so ``make signoff`` ended with an error and neither revision is
signed off by R10. The clone lay outside the project's folder, where the command's lock comparison found no lock
and was not applicable; the lock check passed in a run of ``make ci_function`` on commit 9cd21c2 (the same RTL, bench and flow).

Cause and fix
-------------

The RTL of R10 holds two changes since R9. Commit baa09e0 keeps a count of the retired first entries in place of
a window test in every entry (runs/r9_signoff.rst). Commit 5421ed8 chooses a pass's start tag again in each load
cycle until a read is granted. Before it, ``first_load`` cleared at the end of every load cycle, a refused one
too, so when a refused first read's start tag retired at the end of that cycle the walk stopped on a tag that was
no longer live and the pass ended with no entry.

===============  ==================================================================  ==========
Test             RTL before the repair (1fdce75 without 5421ed8's RTL and model)      Repaired
===============  ==================================================================  ==========
retired_start    ``BENCH FAIL cycle 787: the pass wrote 0 move-outs, expected 8``    BENCH PASS
===============  ==================================================================  ==========

The reference model made the same choice before the repair, so the failure came from the test's own count, with
the cycle-by-cycle compare passing. The test checks its alignment at the ports: tag 1's completion in the cycle in
which the pass becomes active, the descriptor leaving two cycles later with tag 40, and the first move-out 18
cycles after activation, one cycle after the refusal. It passed for seeds 1 to 5.

The failing check
-----------------

``check_clock`` reads every register and macro clock pin's latency in one session a mode and corner::

    FAIL clock_skew/clk/func/SS: 68.0 ps, limit 60 ps, latency 288.0 to 356.1 ps over 9165 sinks, latest steer.link[0].stats.copy_b.memory/wclk
    PASS clock_skew/clk/func/TT: 53.0 ps, limit 60 ps, latency 204.7 to 257.7 ps over 9165 sinks, latest spare_g064_sdfh_0/CLK

The earliest sink was ``steer.cost[2].lookup.multiply.carry_row[10]_reg/CLK`` at 288.0 ps, on the net
``clknet_5_0_0_clk_regs``, which a level-5 tree buffer drives and which otherwise feeds tree buffers. The next
earliest sink lay at 307.8 ps, so that one register alone set the skew, and no other register clock pin was on a
trunk net. In a scratch session on R10's routed base with its extracted wires, a ``BUFx4_ASAP7_75t_L`` in front
of the pin put it at 311.0 ps, which leaves 48.3 ps between the earliest and latest sinks. Commit d2e9b94 adds
that repair to the base's ECO stage for every register clock pin on a trunk net, and run R11 lays it out.

Figures
-------

==========================  ==================================  ==========================================
Figure                      Base                                Hysteresis revision
==========================  ==================================  ==========================================
sign-off command            ``SIGNOFF PASS tse: 27 passed``     ``SIGNOFF PASS tse_hyst: 28 passed``
setup at SS                 +17.5 ps                            +5.0 ps (−58.5 ps before the ECO stage)
hold at FF                  +3.6 ps                             +3.4 ps
clock skew, own check       68.0 ps at SS, **fails**            68.2 ps at SS, **fails**
loop slack                  163.3 ps (at least 150)             25.8 ps (above 0)
utilization at floorplan    56.4%                               56.4%
placed cells                86,244                              86,387 (146 added, 2 moved)
mutants                     30 of 30, 19 of 20                  30 of 30, 19 of 20
coverage                    99.2% lines, 98.5% branches         99.2% lines, 98.8% branches
==========================  ==================================  ==========================================

Every other own check passed in both revisions: scan shift through 9 chains (9,145 and 9,153 flops), the
four-state reset run, hand-off SDCs within 0.00 ps on 644 ports, the M7 reservation in the layout and the LEF,
spares (13.1 um), SLVT (1.11% and 1.14%), the revision's frozen macros, and the sustained run (4,500,000 cycles,
worst backlogs 12,187, 12,758 and 13,308 units), each planted fault failing its check.

Not run or not judged
---------------------

No release run was made. ``runs/signoff.csv``, the trace comparison and the layout picture were not taken from
R10, since R11 followed on the same RTL.

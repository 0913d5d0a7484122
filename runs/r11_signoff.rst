R11: make signoff of the clock-sink repair, in a build folder that began with R10's
====================================================================================

R11 ran ``make signoff`` of commit d2e9b94 in a clone under the project's folder whose build folder was a copy of
R10's (10:55 to 12:40 on 2026-12-28, eight threads). Commit d2e9b94 changes only the base's ECO stage, so the
stages up to the base's route were reused by their content hashes, and the ECO stage, the final stage, the
hand-off views, the whole hysteresis revision and every check ran again. It was not a run from an empty build
folder, and it signs nothing off.

Cause and fix
-------------

In R10 one register, ``steer.cost[2].lookup.multiply.carry_row[10]_reg``, was left by the tree builder on the
level-5 trunk net ``clknet_5_0_0_clk_regs``, 19.8 ps earlier than any other sink, and the own clock skew check
read 68.0 ps at SS against 60 ps (runs/r10_signoff.rst). Commit d2e9b94 makes the base's ECO stage give every
register clock pin on a trunk net a ``BUFx4_ASAP7_75t_L`` of its own, route the changed nets again and judge hold
once more. In R11 it added one such buffer (``eco_clock_010598``) and one hold buffer, changed no other clock net,
and left setup at SS at +17.5 ps.

==========================  ================================================  ==============================================
Figure                      Base                                              Hysteresis revision
==========================  ================================================  ==============================================
sign-off command            ``SIGNOFF PASS tse: 28 passed`` (lock included)   ``SIGNOFF FAIL``: drc and lvs
clock skew, own check       48.3 ps at SS (40.6 TT, 36.8 FF), passes          48.7 ps at SS, passes
other own checks            all pass                                          all pass
==========================  ================================================  ==============================================

The failing items
-----------------

The revision's ``drc`` and ``lvs`` items read a GDS that differed from its database by 4,301 wires and 16 cells:
the GDS was R10's. ``make`` had been run with the revision's database marked old (``-o``), so the target that
writes the GDS from it was taken as up to date and the file in the copied build folder was kept. Every other item
of the revision passed. Commit 9c1184e makes the revision's final stage remove the GDS and write it again on every
run. Run R12 is the make signoff from an empty build folder that follows.

Not run or not written
----------------------

The ``--record`` outputs of R11 (its rows of ``runs/signoff.csv`` and its trace comparison) were removed from the
clone before they were copied, and its layout picture was not taken. A second drc and lvs on a rewritten GDS was
started in the clone and did not end before the session that ran it stopped. The clone's build folder is not kept,
so the figures above are those that the run printed, and no further figure of R11 can be read.

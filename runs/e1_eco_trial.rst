E1: first run of the routed-database ECO stage, on R2
=====================================================

E1 is ``flow/eco.tcl`` as committed in 4f600bf, run directly (not through make) on a copy of R2's
``6_route.odb`` with five threads, then ``flow/final.tcl`` on its result and ``signoff run`` of its slack and
electrical checks, through a scratch configuration that pointed at that database. R2 had left two misses: hold at FF
on one scan hop in the loop, and slew at SS on one long ingress net.

Cause of the earlier failure
----------------------------

R2's first repair attempt on the routed database made the detailed router rerun the whole block and report 1.5
million markers. ``extract_parasitics`` rewrites every routed net's wire in the session that runs it and drops the
router's patches (one clock net went from 228 shapes to 38), so that attempt routed on rewritten wires. The stage
now extracts in a child OpenROAD session, which writes the SPEF, and the main session only reads it.

Result
------

========================  ==================================================================================
Item                      E1
========================  ==================================================================================
failing before            hold −0.7 ps at FF on ``steer.loop.base[47]_reg/SI`` (func and shift); slew 358.0 ps
                          at ``ingress.s4_payload[62]_reg/D`` and 353.6 ps at ``_056495_/Y`` (limit 320 ps)
cells added               1, ``eco_hold_012930`` (``BUFx2_ASAP7_75t_R``) in front of the SI pin only
cells resized             1, ``_056495_`` from ``INVx1_ASAP7_75t_R`` to ``INVx2_ASAP7_75t_R``
cells moved               1, ``_056495_`` by 0.054 um in legalization; no other cell moved
nets rerouted             4
detailed route            one run, 1,389 s on five threads (pin access 9:31, two passes), 0 markers
clock nets                725 compared by a checksum of their wires, 0 changed
========================  ==================================================================================

Worst slack before and after, read from the SPEF at each corner (ps):

=================  ========  ========
Check              Before    After
=================  ========  ========
setup func SS      18.6      18.6
hold func SS       7.9       7.9
hold func TT       5.5       5.5
hold func FF       −0.7      0.4
hold shift TT      7.1       7.3
hold shift FF      −0.7      0.4
=================  ========  ========

Sign-off's slack and electrical checks on the result passed (39 of 39 and 13 of 13 items): setup +18.6 ps,
hold +0.4 ps, worst slew 291.4 ps at ``_057090_/B2``. Most of the router's time is pin access over the whole block
and two passes across the die, so a small change still costs about 23 minutes. The DRT-1231 retry, the setup and
capacitance repairs and the failure on router markers were not exercised. No GDS was made from E1.

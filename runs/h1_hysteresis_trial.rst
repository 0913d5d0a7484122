H1: first trials of the hysteresis ECO on R3's databases
========================================================

H1 is ``make hyst_route`` (eco/hysteresis.tcl) as committed in 89d83dd, run in a trial folder with four threads:
once on R3's tree database (``5_cts.odb``) to judge the patch at placement, and once on R3's routed
``6_eco.odb``, before the held flags' drivers were upsized.

On the tree database
--------------------

===========================================  ===========================================================
Item                                         Result
===========================================  ===========================================================
cells added / removed / moved                145 / 3 (the base's sign inverters) / 0
drivers upsized                              3 (the held flags)
``signoff run --only frozen,equiv``          frozen 6 of 6, equiv 6 of 6 against the patched netlist
scan shift, revised netlist                  9 chains, 8,428 flops, pass (before the last two fixes)
loop setup slack at SS, placement estimates  −103.6 ps (base 150.8 ps on the same database); −487.8 ps
                                             before the held flags' drivers were upsized
SRAM places and orientations                 ``make hyst_macros`` pass, 10 macros
===========================================  ===========================================================

The worst path starts at ``s5_last_used``, passes a held-flag AND3 with 44 loads (183 ps) and a full adder
(184 ps). The plan budgeted 94 ps for the new level. A buffer tree or a duplicated held flag would mend it, at a
cost in cells against the limit of 150.

On the routed database
----------------------

Detailed routing of the touched nets finished with 0 violations in 15.8 minutes. The script then stopped with
STA-0341 in its report section, so the report of cells, moves and rerouted nets, the repair, fill and GDS stages
and the loop slack of the routed revision did not run. An earlier routed trial stopped with DRT-0206 on
``negative02``, whose inverter input nets had not been rerouted; that was fixed and not run again. No sign-off run
of the revision was made.

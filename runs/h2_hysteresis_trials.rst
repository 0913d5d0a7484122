H2: hysteresis ECO trials with held-flag copies and sizing
===========================================================

H2 is a series of ``make hyst_route`` trials of ``eco/hysteresis.tcl`` on R3's databases, six threads, each in a
scratch folder of its own. The script changed between trials, and it is committed as it stood after the last.
The bench patch was rebased on the new bench tests first: ``make hyst_bench`` passes 16 of 16 bench items, and
the revision's 4.5-million-cycle sustained run passes (93 s).

Loop timing
-----------

H1 missed the loop by 103.6 ps at SS on placement estimates. Its worst path ran from ``s5_last_used`` through one
held-flag AND3 with 44 loads (183 ps) into a full adder with a slow input edge (184 ps). Each held flag feeds the
margin operands of two compares, 22 pins in each, and the compares lie apart. Two changes were made:

- Each compare past the first gets its own copy of a held flag's gate (three copies, 148 cells added in all).
- Timing repair sizes cells on the paths that fail on placement estimates, with a margin of 20 ps, and adds none.
  Flops are excluded, so that no clock or scan net is rerouted for a resize.

====================================================  ==============  ==============================
Trial (tree database ``5_cts.odb``)                   Loop at SS      Cells
====================================================  ==============  ==============================
H1: one gate a held flag, largest size                −103.6 ps       145 added
held-flag copies                                      −61.6 ps        148 added
copies and sizing (flops not yet excluded)            +12.5 ps        148 added, 259 resized, 6 moved
====================================================  ==============  ==============================

On the routed database ``6_eco.odb`` the sizing step resized 8 cells (VT swaps: two XOR2 of the compares, the
three inverters ahead of the held flags, one new inverter and two new full adders). The loop was not measured
there, because no trial routed clean.

Routing
-------

Every routed trial on R3's ``6_eco.odb`` stopped in the router's second pass with::

    [ERROR DRT-1231] Pin steer.cost\[1\].lookup.s3_delay\[17\]_reg/SE does not have access point

The flop sits beside the new cells (a new full adder one site to its left) and its scan-enable net is touched,
since the margin flops join the chain in front of a flop of the same leaf and take its scan-enable net. H1 routed
the same chain insertion clean, without the copies and the sizing step.

=============================================================  ===============================================
Change                                                         Result
=============================================================  ===============================================
none (copies and sizing)                                       DRT-1231 after about 20 minutes
one site of padding around new and resized cells               DRT-1231 on the same pin
three sites of padding, then on DRT-1231 the new cells within  route finished after 4,392 s with 197
2 um placed again with nine sites and their nets rerouted      violations left, shorts of new nets and new
                                                               flops against untouched nets' wires
=============================================================  ===============================================

Two more trials, one without the sizing step and one without the copies, stopped with DRT-1231 on the same pin
(four threads each, stopped by hand at the retry), so neither change brings the stop on. The new flops now join
the chain in front of ``steer.cost[1].lookup.delay_add.b[3]_reg``, where H1's joined in front of
``steer.cost[1].lookup.s3_delay[15]_reg``, which is the next lead. The revision's timing ECO, fill, GDS, sign-off
and own checks have not run.

A last trial ran on R4's ``6_eco.odb`` (the signed-off base) with the margin flops' scan enable taken from the
port's net instead of the next flop's branch, so that no scan-enable branch is touched. The router stopped with
DRT-1231 on another flop's scan-enable pin, ``steer.cost[0].lookup.s3_delay[4]_reg/SE``, on an untouched net with
no new or resized cell within 2 um. The retry rerouted that flop's nets, and its first pass then reported 14,262
violations, as many as a full route of the block. The stop therefore does not come from the new cells' places.
It looks like the router's ECO mode, which seems to lack access points for the scan-enable pins (an M2 shape in
``SDFHx1``) of flops that the change does not touch.

The script then routes every branch of the scan-enable tree again from the start (159 nets, held constant in both
modes, so they carry no timing). On R4's ``6_eco.odb`` that trial (H2 final, committed script) routed clean:

===========================================  ===========================================================
Item                                         Result
===========================================  ===========================================================
cells added / removed / resized / moved      148 / 3 (the base's sign inverters) / 10 (VT swaps) / 2 of
                                             74,887
nets rerouted                                568 (the touched nets and the 159 scan-enable branches)
detailed route                               1,025 s, 4,630 violations after the first pass, 0 after the
                                             fourth
loop setup slack at SS through a SPEF        +77.6 ps at ``steer.loop.base[8]_reg/D`` (R4's base: 178.0 ps)
===========================================  ===========================================================

The base's timing ECO then found nothing failing on the revision's database (setup +7.3 ps at SS, hold +0.5 ps at
FF, read from its SPEF), and the final stage wrote its GDS. A partial run of the command on it,
``--only frozen,goals,equiv,slack`` with the revision's configuration pointed at the trial's files, gave:

====================  ========================================================================================
Check                 Result
====================  ========================================================================================
equiv                 pass, 6 of 6 (the ECO's netlist against the resynthesized patched RTL)
frozen                pass, 6 of 6 (ports, pins, pin order, outline, clock tree with the 8 margin flops as
                      allowed sinks)
goals                 cells_added 148 (at most 150) and cells_moved 2 (at most 1,475) pass; the bench and die
                      area goals had no figure in a partial run
slack                 setup +8.9 ps; hold fails at FF by 0.4 ps in both modes, on one endpoint, the base's
                      ``host_tdata[59]`` to ``ingress.buffer1[59]_reg/D`` (+0.5 ps in R4)
====================  ========================================================================================

The hold miss lies on a base path that the change does not touch, and the ECO stage read it as +0.5 ps and left
it, since it repairs only what reads below 0. Its hold repair needs a margin at FF, as the base already showed
(+0.5 ps in R4). That is the next step, before the revision's whole sign-off.


Correction from H3: the final trial's database had 208 signal nets without a wire, every net that the patch made.
The router had not been given them (the incremental global route started after the netlist changes), so "0
violations" covered only the rerouted old nets, and the loop's +77.6 ps was read with the new nets at zero
length. Routed in full, the same change missed the loop by 93.7 ps at SS (runs/h3_hysteresis_trials.rst).

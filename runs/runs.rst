Runs of tse
===========

One row a run that decided something. Figures are from the run's own reports; timing at placement is with
estimated (placement) parasitics and ideal clocks, so it is an estimate. From R1 on, timing is sign-off's, on
extracted parasitics with the clocks propagated. Cell counts leave out tap cells and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
     - Placed cells
     - Cell area (um2)
   * - P1
     - working tree before 419e41a
     - placement
     - +2.3
     - 0
     - +18.8
     - 0
     - not run
     - 71,454
     - not recorded
   * - P2
     - working tree between 96915dc and b86067d
     - placement
     - −0.1
     - −0.1
     - +18.8
     - 0
     - not run
     - 73,522
     - 9,611
   * - P3
     - b86067d
     - placement
     - +1.2
     - 0
     - +19.3
     - 0
     - not run
     - 73,315
     - 9,595
   * - R1
     - development build of a8ddbfd to 92e5483
     - GDS, sign-off in both modes
     - +3.4 (sign-off)
     - 0
     - −9.2 (sign-off)
     - 0
     - 95 (M6.W.2)
     - 77,572
     - 10,029
   * - R2
     - cda3a54
     - GDS, sign-off in both modes
     - +18.6 (sign-off)
     - 0
     - −0.7 (sign-off)
     - 0
     - 0
     - 78,196
     - 10,076
   * - E1
     - 4f600bf on R2's routed database
     - ECO stage, fill, sign-off slack and electrical
     - +18.6 (sign-off)
     - 0
     - +0.4 (sign-off)
     - 0
     - 0 markers; DRC not run
     - 78,197
     - not recorded
   * - C1
     - e60bc17 on R2's placement
     - clock tree, global route (first version)
     - −3.4
     - −8.1
     - +5.0
     - 0
     - not run
     - 74,057 after the tree
     - not recorded
   * - P4
     - working tree of fc21fa9
     - placement
     - +2.1
     - 0
     - +19.0
     - 0
     - not run
     - 70,192
     - 9,125
   * - R3
     - fc21fa9
     - GDS, sign-off in both modes
     - +18.1 (sign-off)
     - 0
     - +0.9 (sign-off, SS)
     - 0
     - 0
     - 71,331
     - 9,331
   * - H1
     - 89d83dd on R3's databases
     - hysteresis ECO to detailed route (script stopped in its report)
     - loop −103.6 (estimates)
     - not run
     - not run
     - 0
     - 0 markers; DRC not run
     - 145 added, 3 removed
     - not recorded
   * - R4
     - e45ef57
     - ``make signoff`` from an empty build: GDS, sign-off in both modes, views, own checks
     - +11.2 (sign-off)
     - 0
     - +0.5 (sign-off)
     - 0
     - 0
     - 71,318
     - 9,331
   * - H2
     - working tree of 628e3db to b6b6fed on R3's and R4's databases
     - hysteresis ECO to detailed route
     - loop +77.6 (SPEF, on R4's database), read with the 208 new nets unrouted (see H3)
     - not run
     - not run
     - 0
     - 0 markers on the rerouted old nets; the new nets had no wires
     - 148 added, 3 removed
     - not recorded
   * - H3
     - 482508c to 4dac5ad, scratch folders on R4's databases
     - base ECO stage with the hold margin; hysteresis ECO with every net routed, timing ECO, GDS, sign-off
     - hysteresis: +6.9 (sign-off; loop −93.7 before the setup repair)
     - 0
     - +0.3 (sign-off)
     - 0
     - 0
     - 71,463 (148 added, 3 removed)
     - not recorded
   * - R5
     - 482508c/33a00e6 (flow), 4dac5ad (sign-off, own checks)
     - base: GDS, sign-off in both modes, views, own checks, ``--release``; hysteresis (569a7d3): ECO, GDS,
       sign-off (PASS, setup +13.6, hold +3.5 at FF), own checks, trace comparison
     - +17.6 (sign-off)
     - 0
     - +2.2 (sign-off)
     - 0
     - 0
     - 71,159
     - 9,318
   * - R6
     - a618ff5
     - release 1.0: one ``make signoff`` from an empty build; base and hysteresis revision to GDS, sign-off
       (PASS, PASS), views, own checks, trace comparison; ``--release`` on both
     - +10.5 (sign-off)
     - 0
     - +4.0 (sign-off)
     - 0
     - 0
     - 71,346
     - 9,330
   * - D1
     - b394ec8, 83d7c12
     - two builds of one commit in two folders, stage digests compared; base to GDS
     - not judged
     - not judged
     - not judged
     - not judged
     - not run
     - not recorded
     - not recorded
   * - H4
     - 37c9085 on D1's routed base (build ``a``)
     - hysteresis ECO with the new flops on a scan-enable branch, timing ECO, fill and GDS; no sign-off
     - +20.0 (timing ECO)
     - not recorded
     - +5.0 (timing ECO)
     - not recorded
     - 0 router markers
     - not recorded
     - not recorded
   * - S1
     - 9a7ae8b with later ECO, picture and digest fixes copied in
     - trial at four threads: base with spare cells to GDS, sign-off (PASS), own checks; the revision stopped on
       DRT-1231 in four attempts, then with the mended ECO routed clean and signed off (PASS)
     - +10.7 (sign-off)
     - 0
     - +1.1 (sign-off)
     - 0
     - 0
     - 72,218
     - 9,429
   * - T1
     - 441ead7 with the repaired RTL of the working tree copied in
     - trial at eight threads: base to GDS, no sign-off
     - +9.0 (ECO stage, extracted)
     - 0
     - +3.1 (ECO stage, extracted)
     - 0
     - 0 router markers, sign-off DRC not run
     - 84,326 (after the tree)
     - not recorded
   * - R7
     - f4412a8
     - make signoff of both revisions: GDS, sign-off FAIL in both (constrained; the revision also electrical),
       own checks of the base pass
     - +11.1 (sign-off), revision +5.5
     - 0
     - +3.5 (sign-off), revision +3.5
     - 0
     - 0
     - 84,842, revision 84,986
     - 10,853.9, revision 10,878.0
   * - R8
     - 9b809f9
     - make signoff of both revisions: GDS, SIGNOFF PASS in both, every own check and the trace comparison pass
     - +5.2 (sign-off), revision +4.4
     - 0
     - +3.2 (sign-off), revision +3.2
     - 0
     - 0
     - 84,844, revision 84,987
     - 10,854.1, revision 10,878.0
   * - R9
     - 55e34b8
     - make signoff of both revisions with the rebalancer repairs: GDS, SIGNOFF PASS in both, trace comparison
       pass; every own check of the base passes, the revision's floorplan utilization fails (57.1%, at most 57.0%)
     - +8.9 (sign-off), revision +1.8
     - 0
     - +3.5 (sign-off), revision +3.5
     - 0
     - 0
     - 86,514, revision 86,657
     - 11,020.6, revision 11,044.6
   * - T2
     - baa09e0
     - base to global route (trial of the cheaper retired-entry count)
     - −1.8 (estimate)
     - −5.7 (estimate)
     - +5.8 (estimate)
     - 0
     - not run
     - 85,370 after the clock tree
     - 10,728.8 at placement
   * - R10
     - 5421ed8 (flow), 1fdce75 (sign-off)
     - both revisions signed by the command; own clock skew fails (68.0 ps at SS)
     - +17.5 (sign-off), revision +5.0
     - 0
     - +3.6 (sign-off), revision +3.4
     - 0
     - 0
     - 86,244, revision 86,387
     - 10,976.3, revision 11,000.2
   * - R11
     - d2e9b94 (in a build folder copied from R10)
     - base signed off (SIGNOFF PASS, lock compared, every own check passing, clock skew 48.3 ps at SS); revision
       SIGNOFF FAIL on drc and lvs, which read R10's GDS
     - +17.5 (sign-off)
     - 0
     - not recorded
     - 0
     - not recorded
     - not recorded
     - not recorded
   * - R12
     - cf33506
     - make signoff of both revisions from an empty build folder: GDS, SIGNOFF PASS in both (lock compared), every
       own check passing in both, trace comparison pass
     - +17.5 (sign-off), revision +4.4
     - 0
     - +3.6 (sign-off), revision +3.4
     - 0
     - 0
     - 86,245, revision 86,388
     - 10,976.4, revision 11,000.3

Records: ``p1_first_placement.rst`` (first synthesis and placement, rebalancer size), ``p2_scan_placement.rst``
(scan flops in, density and congestion for DR-8, loop slack for DR-9), ``p3_loop_margin.rst`` (loop repaired to
the DR-9 margin), ``r1_first_route.rst`` (first pass to GDS and sign-off; grid, hold and configuration fixes), ``r2_release.rst`` (clean build to GDS and
sign-off of the base revision). ``signoff.csv`` holds the main figures written by ``signoff run --record``. ``e1_eco_trial.rst`` is the first run of the routed-database ECO stage and
``c1_scan_clock_trial.rst`` the first run of the chains ordered by clock leaf with sized macro clock buffers, both on
R2's databases. P4 placed the RTL of the second freeze in a scratch build to check the loop's margin after each
sign became a kept module: 152.9 ps at SS from ``flow/loop_slack.tcl`` (P3: 155.0 ps). ``r3_release.rst`` is the
clean build of the second freeze and ``h1_hysteresis_trial.rst`` the first trials of the hysteresis ECO.
``r4_release.rst`` is the base's sign-off by one ``make signoff`` from an empty build, and ``h2_hysteresis_trials.rst``
the hysteresis ECO's trials with the held-flag copies and the sizing step. ``h3_hysteresis_trials.rst`` holds the
ECO stage's port-path reading and hold margin, the hysteresis ECO with every new net routed and the setup repair on
extracted wires, and ``r5_release.rst`` the base's sign-off in R5 and the revision's attempts there. ``r6_release.rst`` is release 1.0:
both revisions built and signed off by one ``make signoff`` at a618ff5. ``signoff.csv`` held R6's main
figures of both revisions, and ``layout.png`` showed R6's routed base, until R8. ``d1_repeatable_build.rst`` compares two builds
of one commit stage by stage and records the three causes of unrepeatable builds and their fixes, and
``h4_scan_enable_branch.rst`` the hysteresis ECO with its new flops on a scan-enable branch. ``s1_spare_trial.rst``
is the first base with spare cells, through sign-off. ``t1_repaired_rtl_trial.rst`` is the first base with the share drain, the reset gate and the
mended load mark, to GDS. ``r7_repaired_rtl.rst`` is the first make signoff of both
revisions on the repaired RTL, with the two items that failed and their fixes, and ``r8_release.rst`` the make
signoff at 9b809f9 that signed both revisions off; ``signoff.csv``, ``trace_comparison.rst`` and ``layout.png`` are
then R8's. ``r9_signoff.rst`` is the make signoff at 55e34b8 with the two rebalancer repairs, in which the
revision failed the floorplan check's utilization; ``signoff.csv``, ``trace_comparison.rst`` and ``layout.png`` are
then R9's. Trial T2 took baa09e0 through global route (figures in ``r9_signoff.rst``). ``r10_signoff.rst`` is the
make signoff with the cheaper retired-entry count and the start-tag repair, in which both revisions missed the own
clock skew target at SS by one register on a trunk net of the tree. ``r11_signoff.rst`` is the make signoff of the clock-sink repair in a
build folder copied from R10's, in which the base passed and the revision's drc and lvs read R10's GDS, and
``r12_signoff.rst`` the make signoff at cf33506 from an empty build folder that signed both revisions off;
``signoff.csv``, ``trace_comparison.rst`` and ``layout.png`` are now R12's.

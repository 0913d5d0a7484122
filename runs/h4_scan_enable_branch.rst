H4: the hysteresis ECO with the new flops on a scan-enable branch
=================================================================

A clean rebuild of release 1.0 stopped in the revision's ECO stage: the eight margin flops took their scan enable
from the ``scan_en`` port's own net, which then read 322.2 to 324.3 ps against the 320 ps limit at SS, and the ECO
stage's slew repair, which takes every failing net's driver to be a cell, ended on ``STA-2204``. H4 ran the revision's
ECO with the mended scripts (commit 37c9085: ``eco/hysteresis.tcl`` and ``flow/eco.tcl``) on another base, D1's
build ``a`` (commit 83d7c12, no spare cells), at four threads: ``make hyst_synth hyst_route``, then ``hyst_eco`` and
``hyst_final``. Sign-off was not run on it; the trial S1 runs the revision's sign-off on a base with spares.

Scan enable
-----------

Each new flop now takes the nearest branch of the scan-enable network, a net that one of its buffers drives, whose
worst slew at SS with the flop's pin on it stays within 240 ps on placement parasitics. All eight took ``net6864``,
1.4 to 1.7 um from its buffer (``reports/hysteresis.rpt``)::

    config_registers.cfg_hyst_margin\[7\]_reg  net6864  89.4  90.1  1.7
    ...
    config_registers.cfg_hyst_margin\[0\]_reg  net6864  94.1  94.8  1.6

On the extracted wires, read at SS in shift mode from each ECO stage's final SPEF, the net's worst slew went from
131.2 ps on the base (61 pins) to 135.1 ps on the revision (69 pins), against the limit of 320 ps. The worst net of
the whole network stayed at 219.9 ps before and after the revision's ECO stage.

DRT-1231
--------

The first attempt of the route stopped on a pin that the change does not touch. Pin access had found access points
for every pin (``#stdCellPinNoAp = 0``), and the router stopped in its third pass::

    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 80% with 372 violations.
    [ERROR DRT-1231] Pin steer.link\[2\].stats.w_word\[56\]_reg/SI does not have access point

The script wrote the pin's net (``_042962_``) to its list and make's second attempt, with that net routed from the
start, routed clean: 661 nets in 1,277 s, 0 markers, 0 signal nets without a wire. No scan-enable pin was named by
the router in either attempt. The stop on an untouched pin is the router's, as in R5 and R6, and its cause inside
the router has not been found.

Result
------

=====================  ======================================================================================
Stage                  Result
=====================  ======================================================================================
patch                  165 cells written (21 copied gates then matched base gates), 8 flops, 131 rewires,
                       3 inverters removed
ECO, attempt 2         146 cells added, 3 removed, 61 resized, 41 moved of 74,907; 0 markers
timing ECO             setup at SS −62.4 ps before, +20.0 ps after; 9 cells given another size or Vt by the setup
                       branch, each listed under "Cells resized" with its branch; hold at FF +5.0 ps; 34 nets
                       rerouted, 0 markers, no clock net rewired, no untouched cell moved
=====================  ======================================================================================

The timing ECO's report now lists every cell that either branch resized::

    Cells resized (9)
      hyst_1                                   AND3x4_ASAP7_75t_R -> AND3x4_ASAP7_75t_SL  (setup)
      hyst_145                                 FAx1_ASAP7_75t_L -> FAx1_ASAP7_75t_SL  (setup)
      ...

``RSZ-0051`` in its log counts 10 resizes (1 up, 9 Vt), while the report, which compares each cell's master before
and after the stage, lists 9. The tenth was not traced.

The added cells by kind are the measured example of the specification's section "Spare cells".

Routing only the branches that change
-------------------------------------

Until then the script also routed every branch of the scan-enable network again (159 nets), a workaround from R5
for a DRT-1231 on a scan-enable pin. On trial S1's base that made the router stop with DRT-1231 on four untouched
pins in four attempts, each elsewhere in the block (``steer.link[2].stats.w_word[57]_reg/SI``,
``w_word[49]_reg/SI``, ``queue2.entry[6].data[74]_reg/D``, ``queue1.entry[4].data[3]_reg/SI``), and make gave up.
None of these lies near the change, and each is a pin of a scan flop, beside that flop's scan-enable pin, whose
branch was being routed again. The route was run once more on
H4's base with the script that routes again only the branches that the new flops join (commit 823d4a3): it routed
clean at its first attempt, 501 nets in 958 s, 0 markers and 0 signal nets without a wire, with the same 146 cells
added and 41 moved.

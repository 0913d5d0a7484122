Integration notes for the traffic steering engine
=================================================

The engine ``tse`` is delivered as one flat hard macro in ASAP7, with ten SRAM macros inside it. It takes MSDU
descriptors from the host queue manager on its west edge and exchanges completion and assignment streams with the
three lower MACs on its east edge, link 0 (2.4 GHz) northmost. The block is 179.874 um wide and 139.860 um tall.
Its ports, formats, registers and cycle timing are specified in *Interface of the traffic steering engine*, and
its design in *Specification of the traffic steering engine*.

Two revisions are delivered. The base revision has no link-switch hysteresis. The hysteresis revision adds it as
an ECO on the base's routed layout and keeps its outline, pins, supply pins, SRAM placement and clock tree. Figures
in these notes come from run R6 of the base (release 1.0), on its final layout, and those of the hysteresis
revision from the same run (see `Hysteresis revision`_).

Pins
----

Every signal pin sits on the block's edge, 0.3 um deep. The shapes are in the LEF, and the table gives where each
group lies in R6 (as in R3 and R5), in um from the block's lower left corner. The groups' edges, layers and
spans are fixed by the floorplan, and the order of the pins inside a group is set by pin placement, which can
differ from one build to the next: take each pin's place from the LEF of the build that is delivered.

======  =====  =================================================================  ========  ================================
Edge    Pins   Ports                                                              Layers    Position
======  =====  =================================================================  ========  ================================
west    130    ``host_tvalid``, ``host_tready``, ``host_tdata[127:0]``            M4        y 3.2 to 136.6
east    492    ``cplk_*`` and ``asgk_*`` of links 0, 1, 2                         M4, M6    link 0 y 92.5 to 137.0, link 1
                                                                                            47.6 to 92.2, link 2 2.8 to 47.4
north   4      ``tsf_clk``, ``tsf_rst_n``, ``clk``, ``rst_n``                     M5        x 78.4, 79.5, 89.4 and 90.4
south   20     ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``    M5        x 80.5 to 99.4
======  =====  =================================================================  ========  ================================

Each east band holds 164 pins, half on M4 and half on M6, with the 66 completion pins of the link north of its 98
assignment pins. Pins on one layer are at least four tracks apart.

Clocks and resets
-----------------

=============  =========================================================================================
Port           Connection
=============  =========================================================================================
``clk``        core clock, 900 MHz, the same clock as the lower MACs' stream interfaces
``tsf_clk``    TSF reference, 100 MHz, free-running and asynchronous to ``clk``
``rst_n``      core reset, active low, asserted asynchronously and released inside through a
               two-stage synchronizer on ``clk``
``tsf_rst_n``  TSF reset, active low, asserted asynchronously and released inside through a
               two-stage synchronizer on ``tsf_clk``
=============  =========================================================================================

Both clocks must run while their reset is asserted. ``rst_n`` must be held low for at least 4 ``clk`` cycles and
``tsf_rst_n`` for at least 2 ``tsf_clk`` cycles (*Interface of the traffic steering engine*, section "Resets and
initialization"). The two resets need no order between them, and either can be applied alone.

While the core is in reset no port takes a transfer. ``host_tready``, every ``cplk_ready`` and every ``asgk_valid``
are gated by ``rst_n`` itself. The gate is combinational, and the constraints time the path from ``rst_n`` through
the gates to these ports over two periods, so a fall of ``rst_n`` within its input delay after an edge reaches the
partners by the edge after next, and a fall at any other time within two periods. Until then a transfer can still
take place, so the host and the MACs must be reset from the same ``rst_n`` and discard a transfer made while it is
low. The outputs stay low after ``rst_n`` rises while the core writes the reset values into its statistics memories
and client table. ``host_tready`` and ``cplk_ready`` rise at the 130th rising edge of ``clk`` at which ``rst_n`` is
high (the 128th in test mode). A core reset empties the ingress buffer, the pipeline, the queues, range tracking and
the rebalancer, and returns every configuration register and the client table to its reset value, so software must
write them again. The TSF count keeps running, so stamps continue from the same time base.

A TSF reset alone stops no port. The stamps in later assignment records restart from the cleared count, and the
engine skips the delay samples of MSDUs stamped before the reset ended. Nothing outside needs to act.

In test mode the internal reset synchronizers are bypassed, and the resets follow ``rst_n`` and ``tsf_rst_n``
directly so that the tester controls them.

Obligations of the lower MACs
-----------------------------

Each lower MAC must keep the rules in *Interface of the traffic steering engine*, section "Obligations of a lower
MAC". Three of them shape the chip's wiring and reset scheme.

- While ``rst_n`` is asserted, each MAC discards every outstanding record that the engine sent and never completes
  it. The engine clears its backlogs, in-flight counts and range tracking in the same reset, so a completion of an
  older record would drain and retire against state that no longer holds it. The MACs' record tracking must
  therefore be reset from the same ``rst_n``, or from a reset that is asserted whenever ``rst_n`` is.
- Completions come in the order of the link's records. The one exception is a move-out, whose given-up MSDUs are
  completed as moved at the move-out's place, followed by a move-end.
- A MAC takes records on its assignment stream whether or not its completions are being taken, so that
  ``asgk_ready`` never waits on ``cplk_ready``.

Port timing
-----------

External delays count from the mean clock arrival at the block's registers, so the block's clock insertion delay
is not part of them. In the block's sign-off every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output is
loaded with 5 fF.

=====================================  ======================  ====================  ===================
Ports                                  External, func          Left to the block     External, shift
=====================================  ======================  ====================  ===================
``host_tvalid``, ``host_tdata``        445 ps in               633 ps                3.0 ns
``host_tready``                        445 ps out              633 ps                3.0 ns
``cplk_valid``, ``cplk_data``          555 ps in               523 ps                3.0 ns
``cplk_ready``                         555 ps out              523 ps                3.0 ns
``asgk_ready``                         555 ps in               523 ps                3.0 ns
``asgk_valid``, ``asgk_data``          555 ps out              523 ps                3.0 ns
other inputs and outputs               555 ps                  523 ps                3.0 ns
=====================================  ======================  ====================  ===================

The block's share is the 1111 ps period less the external delay and 33 ps of setup uncertainty. Hold uncertainty is
8 ps, and minimum external delays are 0. ``host_tready`` and ``cplk_ready`` come from registers and depend on no
input in the same cycle, except that ``rst_n`` lowers them and every ``asgk_valid`` at once. Crossings between
``clk`` and ``tsf_clk`` are inside the block, and no port path crosses clocks.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The top's clock tree must allow for the block's insertion delay. The table gives the arrival of the rising clock
edge at the block's registers and macro clock pins, from the clock port, in R6. It was reported by
``report_clock_latency`` in each corner's views session, on the views' SPEF and without OCV derates, as the
timing model has none. The mean leaves out the macros, as the port budgets do.

======  =====================  ============  ===========  ======================  ============
Corner  ``clk`` earliest       ``clk`` mean  ``clk``      ``tsf_clk`` earliest    ``tsf_clk``
                                             latest       to latest               mean
======  =====================  ============  ===========  ======================  ============
SS      195.0 ps               218.3 ps      242.3 ps     36.0 to 41.9 ps         38.5 ps
TT      148.8 ps               167.5 ps      188.5 ps     27.5 to 32.2 ps         29.5 ps
FF      122.4 ps               138.7 ps      158.1 ps     22.9 to 26.9 ps         24.5 ps
======  =====================  ============  ===========  ======================  ============

The latest ``clk`` sink at every corner is a statistics register (``steer.link[2].stats.f_apb[3]_reg``); in R5 it
was a configuration register and in R3 the read clock of a statistics register file, as placement differs from one
build to the next. The timing model already holds these delays in its arcs, so a top
that times the block by its Liberty must not add them again.

Layers and the reserved M7 tracks
---------------------------------

Signals inside the block are routed on M2 to M7, and the clock tree on M4 to M6. M8 and M9 carry only supply, and
the top must route no signal over the block on them. No layer below M8 is open over the block except the reserved
M7 tracks.

Every third M7 track over the whole block is left for the top's host-to-radio buses, which run north-south over
the block. M7 is vertical with a 64 nm pitch and 32 nm wires, and the block's track grid starts 16 nm from its west
edge, so the reserved tracks have their centres at x = 0.016 + 0.192·k um for k = 0 to 936 (937 of 2,811 tracks),
over the full height. The block must be placed in orientation R0 or MX at an x that keeps these centres on the
top's M7 grid. A mirror in x (MY) would move them off it, since the block is not a whole number of pitches wide.

The block keeps its own wiring off the reserved tracks, and the abstract LEF leaves them open:

- In R6 the block has 17 nets with M7 shapes and none on a reserved track (``make check_m7`` on the final layout).
- The LEF's M7 obstructions are the exact shapes of those wires and of the power grid's via stacks, 1,354 in R6,
  with no M7 pin. ``make check_lef_m7`` reads the LEF and fails if any obstruction or pin shape on M7 comes nearer
  to a reserved track's centre than 48 nm (half the wire width plus the minimum spacing). On the R6 LEF it found
  no such shape. ``make check_demo_lef_m7`` shows it failing on a copy of the LEF with one planted obstruction over
  a reserved track, on a copy cut off halfway and on a missing file.

OpenROAD's abstract of a routed block would close the tracks in two ways: it grows every obstruction by ten track
pitches, which merges the M7 shapes into one obstruction over the whole block, and it copies the floorplan's
routing blockages on the reserved tracks. The views script therefore leaves those blockages out and writes the M7
obstructions unmerged (see `Hand-off views`_).

Power hook-up and static drop
-----------------------------

``VDD`` and ``VSS`` come in on M9. The block's vertical M9 straps are its supply pins, 1.6 um wide and 21.504 um
apart for each net, from y 2.691 to 137.169 um. There are 8 ``VDD`` pins, the first centred at x = 15.452 um, and
9 ``VSS`` pins, the first centred at x = 4.700 um. The top must connect every one of them. Under them the block
has horizontal M8 straps, 1.6 um wide and 6.912 um apart for each net, which the LEF gives as obstructions, and
the via stacks down to M5 land only on unreserved M7 tracks (*Specification of the traffic steering engine*,
section "Power grid").

Sign-off measures the block's static drop from its M9 pins at the typical corner (TT, 0.7 V), with the SRAM macros
at 1.8 mW for each 128x64, 1.2 mW for each 256x32 and 0.4 mW for the 64x28. In R6 it is 1.56% per rail (10.95 mV),
against the limit of 3% (21 mV). The drop of the top's grid down to the block's pins adds to this, so a chip that
holds the whole path from bump to cell to 3% per rail leaves the top 1.44% (about 10 mV) at the block. The R6
power on the testbench's workload is 70.9 mW at TT (about 100 mA a rail), of which 1.35 mW is leakage. Leakage at
the slow corner is several times that at TT.

Scan
----

=========  ===========  =============  ========================================================
Mode       ``scan_en``  ``test_mode``  Use
=========  ===========  =============  ========================================================
func       0            0              normal operation, 900 MHz
shift      1            1              scan shift at 100 MHz on both clocks, resets held released
=========  ===========  =============  ========================================================

Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 7 are clocked by ``clk`` and chain 8 by
``tsf_clk``. The R6 lengths are below. The kit's scan flop has only an inverted output, so the data alternates
polarity along a chain. Each chain ends on a flop that reset sets, so ``scan_out`` is known after reset in
functional mode.

=====  ===========  ======  =====  ===========  ======
Chain  Clock        Flops   Chain  Clock        Flops
=====  ===========  ======  =====  ===========  ======
0      ``clk``      1,047   5      ``clk``      1,047
1      ``clk``      1,048   6      ``clk``      1,048
2      ``clk``      1,048   7      ``clk``      1,044
3      ``clk``      1,047   8      ``tsf_clk``  44
4      ``clk``      1,047
=====  ===========  ======  =====  ===========  ======

The chains are stitched by location after placement and ordered again by clock leaf once the tree is built. The
flow writes their order, flop by flop from ``scan_in`` to ``scan_out``, to ``build/flow/reports/scan_chains.txt``.
Clock gates are enabled by ``scan_en``, so every gated flop shifts. Only func and shift are signed off. Capture runs
the functional paths with ``test_mode`` at 1.

Spare cells
-----------

From release 1.1 on, the base carries 855 spare cells for metal-only changes: 120 groups over the standard-cell
area, each of one ``FAx1``, ``AO22x1``, ``OAI22x1``, ``INVx1``, ``NAND2x1`` and ``NOR2x1`` (LVT) and one
``TIELOx1`` that ties their inputs, and an ``SDFHx1`` scan flop in every eighth group (15 in all). They take
94.7 um² and are no part of the function: the gates' outputs are open, and the flops' data inputs are tied, so they
hold 0 in functional mode. The spare flops are sinks of the clock tree and sit in the scan chains, so they add to
the chain lengths. Every spare is named ``spare_gNNN_*``, where NNN numbers the group from the south-west corner,
west to east and then north. The specification's section "Spare cells" gives their kinds, count and spacing.

Hand-off views
--------------

``make views`` builds the views of the base revision from its final layout in ``build/flow`` into
``build/flow/views``. The make variables ``VIEWS_SOURCE`` and ``VIEWS`` name the layout's folder and the views'
folder, and ``make hyst_views`` uses them for the hysteresis revision. Each view below is written in an OpenROAD
session of its own, and a session that fails stops the target.

======================  ============================================================================================
File                    Contents
======================  ============================================================================================
``tse.gds``             the final GDS. The kit's fake SRAMs have no layout, so they stand as empty cells, to be
                        replaced by the real memories
``tse.lef``             abstract: outline, signal pins, M9 supply pins and obstructions. It is OpenROAD's abstract
                        with the floorplan's blockages on the reserved M7 tracks left out, and with the M7
                        obstructions written at their exact shapes in place of the merged ones
``tse_SS.lib``,         timing model of the func mode at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C),
``tse_TT.lib``,         each written in a session with only its own corner loaded. It is written from the func SDC
``tse_FF.lib``          without its ``set_driving_cell`` line, which the build drops, because the model would
                        otherwise count the input driver into every arc, the clock port's too. The model leaves out
                        the SDC's port delays, loads and OCV derates, so the top applies its own
``tse_SS.spef``,        parasitics of the routed block. The kit has one set of extraction rules, so one extraction
``tse_TT.spef``,        is written under the name of each corner
``tse_FF.spef``
``tse_*.latency.rpt``   clock latency at each corner, as given under `Clock insertion delay`_
``tse.v``               flat Verilog after layout, with scan chains, clock tree and repair buffers
``tse_func_SS.sdc``,    hand-off constraints of the func and shift modes at each corner, written by the timer
``tse_func_TT.sdc``,    from the final layout with only that corner loaded, as sign-off reads them. Each port
``tse_func_FF.sdc``,    delay is its budget as a number against the clock pin of one named register, the one
``tse_shift_*.sdc``     nearest the mean clock arrival at that corner
======================  ============================================================================================

The hand-off SDCs stand alone. The flow and sign-off read the constraints in ``constraints/``, which find each
budget's reference register as they are read with procedures of the sign-off installation (its ``sdc.tcl``), so they
can only be read on that machine. ``make views`` reads them on the final layout, a corner at a time, and writes the
result with ``write_sdc``, so the hand-off files source nothing and name no installation path. The reference
register differs from corner to corner. Read with all three corners loaded, the constraints chose one register for
all of them, and port slacks then differed from sign-off's by up to 3 ps at SS. ``make check_handoff_sdc`` times
each mode at SS, TT and FF twice, in ``sta`` from the views alone and in OpenROAD from the final database with
``constraints/``, and requires every port's worst setup and hold slack to agree within 0.5 ps.
``make check_demo_handoff_sdc`` changes one input budget by 20 ps and must fail. Both run among the own checks of
``make signoff``.

The SRAM macros have only a typical timing view, which is used at every corner, so the macro paths in the block's
Liberty at SS and FF rest on typical delays and are estimates.

Hysteresis revision
-------------------

The hysteresis revision keeps an MSDU on its client's last-used link unless another allowed link is predicted to
deliver it earlier by at least a margin. The margin is ``HYST_MARGIN`` at address 0x0104, bits 7:0, in 32 ns
units, reset to 0, and is written and read with the usual configuration packets (*Interface of the traffic steering
engine*, section "Hysteresis revision"). In the base revision that address is reserved, reads 0 and ignores
writes, so software may write it on either revision. At a margin of 0 the two revisions give the same outputs cycle
for cycle.

To switch the chip to the hysteresis revision:

- Take the views from ``build/hyst/flow/views`` in place of ``build/flow/views``. ``make hyst_views`` builds them
  once the revision's ECO has written its final layout (``build/hyst/flow/6_final.odb``, ``6_final.gds`` and
  ``6_final.v``, by the ``hyst_*`` targets), and ``make check_lef_m7 VIEWS_SOURCE=build/hyst/flow`` checks its LEF.
- The outline, pins, supply pins, SRAM placement and clock tree are the base's, so the top's floorplan and power
  hook-up stay as they are. The netlist, GDS, SPEF, Liberty and the LEF's obstructions are new.
- Software writes the margin after every core reset, as it does the other registers.
- Port budgets and targets are unchanged, and the revision's sign-off configuration holds it to the same limits.

In R6 the revision's views were built from its final layout by ``make hyst_views``. Its clock insertion delay, from
the views' latency reports, stays within 1 ps of the base's:

======  =====================  ============  ===========  ======================  ============
Corner  ``clk`` earliest       ``clk`` mean  ``clk``      ``tsf_clk`` earliest    ``tsf_clk``
                                             latest       to latest               mean
======  =====================  ============  ===========  ======================  ============
SS      195.0 ps               218.6 ps      243.2 ps     36.0 to 41.9 ps         38.5 ps
TT      148.9 ps               167.7 ps      189.0 ps     27.5 to 32.2 ps         29.5 ps
FF      122.4 ps               138.8 ps      158.5 ps     22.9 to 26.9 ps         24.5 ps
======  =====================  ============  ===========  ======================  ============

Its static drop is 1.56% per rail and its power on the workload 71.0 mW at TT. Its layout has 17 nets with M7
shapes, none on a reserved track, and its LEF 1,354 M7 obstructions and no M7 pin, none on a reserved track
(``make check_m7`` and ``make check_lef_m7`` on the revision's folder). Scan chains keep their ports; the eight
margin flops join chains of their clock leaf, and ``build/hyst/flow/reports/scan_chains.txt`` gives the new order.

Integration notes for the traffic steering engine
=================================================

The engine ``tse`` is delivered as one flat hard macro in ASAP7, with ten SRAM macros inside it. It takes MSDU
descriptors from the host queue manager on its west edge and exchanges completion and assignment streams with the
three lower MACs on its east edge, link 0 (2.4 GHz) northmost. The core is about 153 by 118 um, an estimate until the
first synthesis fixes the outline. The LEF that is handed off gives the final size. The ports, formats, registers
and cycle timing are specified in *Interface of the traffic steering engine*, and the design itself in
*Specification of the traffic steering engine*.

Clocks and resets
-----------------

=============  =========================================================================================
Port           Connection
=============  =========================================================================================
``clk``        core clock, 900 MHz, the same clock as the lower MACs' stream interfaces
``tsf_clk``    TSF reference, 100 MHz, free-running and asynchronous to ``clk``
``rst_n``      core reset, active low, may be asserted asynchronously; released inside through a
               two-stage synchronizer on ``clk``
``tsf_rst_n``  TSF reset, active low, may be asserted asynchronously; released inside through a
               two-stage synchronizer on ``tsf_clk``
=============  =========================================================================================

Both clocks must run while their reset is asserted. The minimum length of each reset is given in the interface
document, section "Resets and initialization". The two resets need no order between them, and either can be
applied alone.

A core reset alone does the following at the ports.

- ``host_tready``, every ``cplk_ready`` and every ``asgk_valid`` go low and stay low until the core has
  initialized its memories, about 130 ``clk`` cycles after ``rst_n`` rises.
- Every record and packet inside the engine is lost. Configuration registers and the client table return to their
  reset values, so software must write them again.
- The TSF count keeps running, so stamps continue from the same time base.

A TSF reset alone stops no port. The stamps in later assignment records restart from the cleared count, and the
engine skips the delay samples of MSDUs stamped before the reset ended. Nothing outside needs to act.

Obligations of the lower MACs
-----------------------------

Each lower MAC must keep the rules in the interface document, section "Obligations of a lower MAC". Two of them
shape the chip's wiring and reset scheme.

- The MAC must see the engine's core reset. While ``rst_n`` is asserted it discards every record that the engine
  sent and never completes it, so its record-tracking logic must be reset from the same ``rst_n`` or from a reset
  that is asserted at least as long.
- Completions come in the order of the link's records. The one exception is a move-out, whose given-up MSDUs are
  completed as moved at the move-out's place, followed by a move-end.

*Design review of the traffic steering engine* lists one open case that depends on MAC behaviour (SP-3). A MAC
that holds its assignment stream while one of its completions waits can take part in a deadlock between two links
that move ranges to each other.

Pins and layers
---------------

======  =====  =================================================================  ========  ===========================
Edge    Pins   Ports                                                              Layers    Position
======  =====  =================================================================  ========  ===========================
west    130    ``host_tvalid``, ``host_tready``, ``host_tdata[127:0]``            M4        spread over the edge
east    492    ``cplk_*`` and ``asgk_*`` of links 0, 1, 2                         M4, M6    one band of about 39 um a
                                                                                            link, link 0 north
north   4      ``clk``, ``rst_n``, ``tsf_clk``, ``tsf_rst_n``                     M5        clock and core reset in the
                                                                                            middle, TSF west of them
south   20     ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``    M5        middle of the edge
======  =====  =================================================================  ========  ===========================

Within each east band the completion pins of a link lie beside its assignment pins. Pins are at least four tracks
apart. The exact pin shapes are in the LEF.

Signals inside the block use M1 to M7. M8 and M9 carry only supply, and the top must not route signals over the
block on them.

M7 reservation
~~~~~~~~~~~~~~

Every third M7 track over the whole block is left for the top's host-to-radio buses, which run north-south over the
block on M7 (a vertical layer with a 64 nm pitch). Over the block's width that is 937 of 2,811 tracks. The block
has routing blockages on those tracks and no wire or via of its own on them (checked by ``make check_m7`` on the
final layout). No other layer below M8 is open over the block.

Power hook-up
-------------

``VDD`` and ``VSS`` come in on M9. The block's vertical M9 straps, 1.6 um wide and 21.504 um apart for each net,
are its supply pins, and the top must connect every one of them. The block is signed off with the drop counted from
those pins, at most 3% of the supply on each rail at the typical corner (0.7 V, where 3% is 21 mV). The top's own
drop to the pins adds to it, so the chip's budget must leave the block its share.

For the top's power plan we estimate about 50 mW at the typical corner, about 70 mA for each rail, of which the ten
SRAM macros take 14.8 mW. Leakage at the slow corner is several times that at the typical corner.

Scan
----

=========  ===========  =============  ========================================================
Mode       ``scan_en``  ``test_mode``  Use
=========  ===========  =============  ========================================================
func       0            0              normal operation, 900 MHz
shift      1            1              scan shift at 100 MHz on both clocks, resets held released
=========  ===========  =============  ========================================================

There are nine chains. Chains 0 to 7 are clocked by ``clk`` and hold about 1,100 flops each. Chain 8 is clocked by
``tsf_clk`` and holds 44 flops (the TSF count, its Gray code and the reset state). Chain *n* runs from
``scan_in[n]`` to ``scan_out[n]``. The kit's scan flop has only an inverted output, so the polarity alternates along
a chain. The chains are stitched by location after placement and ordered again by clock leaf once the clock tree
is built. The tree stage writes their order, flop by flop from ``scan_in`` to ``scan_out``, to
``build/flow/reports/scan_chains.txt``, and each chain ends on a flop that reset
sets, so ``scan_out`` is known after reset in functional mode.

In test mode the internal reset synchronizers are bypassed and the resets follow ``rst_n`` and ``tsf_rst_n``
directly, so the tester controls them. Clock gates are enabled by ``scan_en``, so every gated flop shifts. Only func
and shift are signed off. Capture runs the functional paths with ``test_mode`` at 1.

Port timing
-----------

External delays count from the mean clock arrival at the block's registers, so the block's clock insertion delay is
not part of them. Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF in the block's sign-off.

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
8 ps. Minimum external delays are 0. ``host_tready`` and ``cplk_ready`` come from registers and depend on no input in
the same cycle, so the top may register or forward them freely. Crossings between ``clk`` and ``tsf_clk`` are inside
the block, and no port path crosses clocks.

Hysteresis revision
-------------------

The hysteresis revision keeps an MSDU on its client's last-used link unless another allowed link is predicted to
deliver it earlier by at least a margin. The margin sits in ``HYST_MARGIN`` at address 0x0104, bits 7:0, in 32 ns
units, and is written and read with the usual configuration packets. In the base revision that address is reserved,
reads 0 and ignores writes, so software may write it on either revision.

For the integrator the revision changes the following.

- Software sets the margin after every core reset, as with the other registers.
- The netlist, GDS, SPEF and Liberty views are new. The outline, pins, supply pins, SRAM placement and clock tree
  are those of the base, so the LEF keeps its outline and pins and the top's floorplan stays as it is.
- Port budgets and targets are unchanged, and the revision is signed off to the same limits.

Hand-off views
--------------

``make views`` builds the views of a revision from its final layout into ``build/flow/views``.

===========  ============================================================================================
View         Contents
===========  ============================================================================================
GDS          the block as streamed from the final DEF with the kit's cell layouts. The kit's fake SRAMs
             have no layout, so they stand as empty cells to be replaced by the real memories
LEF          abstract written by OpenROAD from the routed block: outline, pins, M9 supply pins and
             obstructions
Liberty      timing model at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), each written in a
             session of its own, with an ideal transition on every input in place of the SDC's driver
netlist      flat Verilog after layout, with scan chains, clock tree and repair buffers
SPEF         parasitics extracted from the routed block with the kit's extraction rules
SDC          the block's constraints for the func and shift modes
===========  ============================================================================================

The SDC sources the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, so a top that reads it needs that file
or its own definition of the procedure. Whether the abstract LEF leaves the reserved M7 tracks open, as the top's
router needs, has not been checked yet. The SRAM macros have only a typical timing view, which is used at every
corner, so the macro paths in the block's Liberty at SS and FF rest on typical delays and are estimates.

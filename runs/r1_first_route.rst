R1: first pass to GDS and first sign-off in both modes
====================================================

R1 took the placed design of P3 through the new stages for the first time: scan stitching, clock tree, global and
detailed routing, fill and GDS, then ``signoff run signoff/tse.toml`` in ``func`` and ``shift`` at SS, TT and FF.
It ran in a development build from the flow of commits a8ddbfd to 92e5483, with the stages started one by one, so
its database is not one that ``make`` rebuilds as it stands. Its job was to find what the flow and the plan had
wrong, and every fix below went into R2.

Stages
------

=====================  ======================================================================================
Stage                  Result
=====================  ======================================================================================
scan stitching         9 chains, 9,037 scan flops, 17.1 mm of estimated scan wire, 661 tie cells removed
clock tree             679 clock buffers, 10 macro clock buffers; 77,505 cells after repair; WNS 0.0 ps at SS,
                       hold +8.0 ps at FF (placement parasitics); 4,137 hold buffers, most on scan hops
global route           overflow 0 after four extra iterations, 19% of the resources used (M7 0.15%);
                       WNS −86.3 ps before repair, −0.2 ps after; hold +5.0 ps at FF
detailed route         32 minutes on 8 threads; 14,121 violations after the first pass, 0 after the fourth
fill and GDS           77,572 cells (no taps or fill); the three fake macros have no layout and stay empty
=====================  ======================================================================================

Global-route usage after repair (from the router's final congestion report)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              565037        216892           38.39%             0 /  0 /  0
    M3              767671        241552           31.47%             0 /  0 /  0
    M4              591414         91447           15.46%             0 /  0 /  0
    M5              595084         30852            5.18%             0 /  0 /  0
    M6              455196         37989            8.35%             0 /  0 /  0
    M7              293688           434            0.15%             0 /  0 /  0

No congestion picture was made: the router reported no overflowing tile, and the flow has no headless way to draw
its map.

Sign-off
--------

The run ended ``SIGNOFF FAIL`` with 22 checks passed. Setup met everywhere (worst +3.4 ps at SS, from
``ingress.load2[3]_reg`` to ``rebalancer.outstanding[0].count[1]_reg``, a path across the whole block). Clock
skew was 31 ps, port skew 15 ps and clock-pin slew 55 ps at TT. What failed:

==========  ===================================================================  ====================================
Check       What sign-off printed                                                Cause and fix (in R2)
==========  ===================================================================  ====================================
ir          drop/VDD 5.65 %, 39.6 mV at ingress.client_table.memory;             macros fed by one or two M5 straps;
            drop/VSS 5.03 % at steer.link[1].stats.copy_a.memory                 LR-1, macro grids and denser M8
drc         M6.W.2: 95 of 'Max. vertical width of M6 : 640nm'                    tall stack pads; LR-2, six-cut stacks
slack       hold/func/FF −0.00923 ns, host_tdata[10] to                          extraction below the estimates;
            ingress.buffer1[10]_reg/D; 28 endpoints at FF, 2 at TT               LR-3, port-register hold margin
crossings   33 crossings with no entry; entries named RTL registers               entries use netlist names
structure   46 unread inputs                                                     host_tdata[125:80], listed
gatesim     every run: "clk and tsf_clk edges coincide at −1 ps" at cycle 0      bench check fired on the clocks'
                                                                                 first assignment from an all-ones
                                                                                 start; it now compares real edges
record      runs/signoff.csv has no row                                          recorded from the release run
==========  ===================================================================  ====================================

Worst hold path at FF, from the sign-off report::

    Startpoint: host_tdata[10] (input port clocked by clk)
    Endpoint: ingress.buffer1[10]_reg
                                           -0.0092   slack (VIOLATED)

The project's own checks on R1's final database all passed: ``scan_shift`` (9 chains, 369 s in Icarus),
``reset_x`` (``host_tready`` high from cycle 116), ``check_vt`` (SLVT 1.47%), ``check_m7`` (57 shapes on M7 in
17 nets, none on a reserved track), ``check_floorplan`` and ``loop_slack``. The loop-slack script first read
313.4 ps, from parasitics that it took straight from the extractor. Sign-off's SPEF gave the same loop path
120 ps less, and so did the script's own extraction once it went through a SPEF, which it now does: 176.4 ps at
SS, required 150. The clock-skew check ran on the clock-tree database only, with placement estimates,
where it read 46.7 ps at SS, 36.1 ps at TT and 30.7 ps at FF.

What R1 decided
---------------

The power grid over the macros had to change, which meant a new placement, so R2 is a whole new pass from the
power grid on. Global-route repair now gives the 704 registers that data inputs reach 15 ps of extra hold
uncertainty. A repair stage on R1's routed and extracted database came first: its hold repair inserted 41
buffers, but the incremental routing around them reran the router over the whole block, which showed 1,585,194
markers at 90% of its first pass, so that stage was stopped and dropped. A first
clean build of the same commits stopped at scan stitching, because its placement left one chain group with no flop
that reset sets to end on. Such a group now borrows the nearest one from a neighbouring group.

T1: the base with the drain, reset and rebalancer repairs, to GDS
==================================================================

T1 built the base from the RTL that carries the share drain, the reset gate and the mended load mark and walk
(design review BR-3 to BR-6 and CR-1 to CR-6), as a trial of what those changes do to area, timing and routing:
``make final`` at eight threads in a scratch checkout of 441ead7 with the working tree's RTL copied in. Its
constraints still bounded the new reset gate paths by a ``set_max_delay`` of 1633 ps, which the committed
constraints replace (below). It took 66 minutes from synthesis to GDS. It is a trial, not a release, and ran no
sign-off.

Stages
------

=====================  ======================================================================================
Stage                  Result
=====================  ======================================================================================
synthesis              80,291 cells, 12,451.0 um2 (441ead7: 67,273 cells, 11,043.9 um2); each drain-rate
                       divider 1,778 cells, the loop 12,113 (8,175), each statistics unit 10,476 (9,254)
floorplan              utilization 56.2% of the fixed outline (441ead7: 50.0%), over the flow's limit of 56%
placement              83,801 cells and 3,477 taps, WNS +1.8 ps at SS, hold +17.0 ps at FF (estimates)
clock tree             84,326 cells; WNS −52.6 ps at SS on the five reset gate paths (below), +0.1 ps on every
                       other end, hold +8.0 ps at FF (estimates)
global route           no overflow (21.8% of the resources used); WNS −45.3 ps on the reset gate paths, −1.2 ps
                       on ``steer.link[2].stats.f_delay[17]_reg`` (estimates)
detailed route         16 minutes 28 seconds, 0 violations, 0 antenna violations
ECO, first run         setup +9.0 ps at SS; two hold buffers in front of ``copy_a`` write data pins of link 2's
                       statistics word (+2.4 and +2.5 ps at FF, under the 3 ps margin); the rerouted net then left
                       the other copy's pin ``copy_b.memory/wdata_in[8]`` at −5.1 ps at FF
ECO, as mended         a sink within 10 ps of the margin on the failing pin's net joins it behind the same buffer
                       (``flow/eco.tcl``): both copies' pins of bits 7 and 8 went behind two buffers, and hold came
                       out at +3.1 ps at FF, nothing failing, setup +9.0 ps at SS
=====================  ======================================================================================

Reset gate paths
----------------

The first constraint gave the path from ``rst_n`` through the new gates to the ports 1633 ps under
``-ignore_clock_latency``. The input delay counts from the register nearest the mean clock arrival, 342.8 ps into
the tree, while the max delay drops the clock latency at the output end, so the path was left 181 ps where 523 ps
were meant::

     555.0  897.8 v input external delay
     104.2 1002.0 v rst_n (in)
      40.2 1109.7 v _065554_/Y (AND2x4_ASAP7_75t_SL)
       0.9 1131.1 v asg2_valid (out)
    1633.0 1633.0   max_delay
    -555.0 1078.0   output external delay
            -53.1   slack (VIOLATED)

The committed constraints time the gate paths over two periods (``set_multicycle_path 2 -setup``) against the
same clock edges as every port path, and keep the 1111 ps bound for the synchronizers' asynchronous pins alone.
Read on T1's clock-tree database, the worst gate path then has 845.7 ps of slack and the core synchronizer's
``SETN`` 90.1 ps.

Not run
-------

Sign-off, the own checks, the hysteresis revision and the digests were not run on T1. Its utilization led the
flow's limit to be raised to 57%.

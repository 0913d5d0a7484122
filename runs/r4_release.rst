R4: one make signoff of the base from an empty build
====================================================

R4 is ``make signoff SIGNOFF_FLAGS=--record`` at commit e45ef57, in a fresh clone with an empty build folder and
eight threads: the flow to GDS with its ECO stage, the sign-off command in both modes at SS, TT and FF, the hand-off
views and every own check, in one run of 3 h 3 min. RTL, flow and constraints are those of R3 (second freeze,
fc21fa9). What is new against R3 is the bench (test=creep, test=moveout_pass, the latency assertion and the SP-8
bound), the long sustained run, the hand-off views and the LEF's M7 check.

Not the same layout as R3
-------------------------

R4 did not reproduce R3's database, although the inputs had the same content. The synthesized netlists differ in
the order of two ``assign`` lines of the compare's carry nets, and placement then differs from its first iteration.
The clones sat in two different folders, and the netlist's source attributes
carry the path. That is the likely cause, but it is not confirmed. A rebuild that has to give R4's database again
should use the same path.

Stages
------

=====================  ======================================================================================
Stage                  Result
=====================  ======================================================================================
synthesis              67,263 cells
placement              70,164 cells, WNS +1.7 ps at SS, hold +18.9 ps at FF (estimates), 860 hold buffers
clock tree             633 clock buffers, 70,837 cells, WNS 0.0 ps, hold +8.0 ps at FF (estimates), 662 hold
                       buffers
global route           WNS −0.4 ps at SS, hold +4.8 ps at FF (estimates), 438 hold buffers
detailed route         29.4 minutes, 13,617 violations after the first pass, 0 after the last
ECO                    five hold misses at FF (−6.9 ps at ``steer.link[2].stats.copy_b.memory/raddr_in[6]``, four
                       read-address flops of ``steer.link[0].stats.copy_b`` at −1.8 to −0.5 ps), one buffer each;
                       10 nets rerouted in 1,258 s with 0 markers; 679 clock nets unchanged, no other cell moved
fill and GDS           71,318 cells (no taps or fill), 52.3% of the core
=====================  ======================================================================================

Sign-off
--------

``SIGNOFF PASS tse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``.

==========================================  ==============  ==============
Figure                                      R3              R4
==========================================  ==============  ==============
setup slack at SS                           +18.1 ps        +11.2 ps
hold slack, worst corner                    +0.9 ps (SS)    +0.5 ps (FF)
hold slack at SS / TT                       +0.9 / +2.5 ps  +8.3 / +8.4 ps
clock skew / port skew (sign-off)           37.9 / 15.2 ps  53.1 / 29.4 ps
clock-pin slew (sign-off)                   51.6 ps         49.7 ps
IR drop per rail                            1.56%           1.56%
DRC beyond the stock markers                0               0
power on the workload                       71.0 mW         71.0 mW
placed cells                                71,331          71,318
mutants caught, all / control               29 of 30, 19    29 of 30, 19
                                            of 20           of 20
line and branch coverage                    99.9 / 99.7%    99.9 / 99.7%
==========================================  ==============  ==============

The worst setup path at SS starts at the port ``asg0_ready`` and ends at ``queue0.out_data[95]_reg`` (a port budget
path, +11.2 ps). The worst hold path is ``host_tdata[59]`` to ``ingress.buffer1[59]_reg`` at FF (+0.5 ps).
The two surviving mutants are the reset mutants that the bench's resets test explains.

Own checks
----------

Every own check passed, in this order, on the final database and netlist:

======================  =====================================================================================
Check                   Result
======================  =====================================================================================
views                   abstract LEF 57 s, extraction 41 s, timing models 90, 94 and 89 s (SS, TT, FF)
scan_shift              9 chains of 8,420 flops (1,044 to 1,048 on ``clk``, 44 on ``tsf_clk``), 0 wrong bits
reset_x                 0 unknown control samples in 400 cycles, ``host_tready`` high from cycle 116
check_vt                768 SLVT cells of 71,318 (1.08%)
check_m7                116 M7 shapes in 30 nets, 0 on the 937 reserved tracks of 2,811
check_lef_m7            1,368 M7 obstructions and 0 M7 pins in the LEF, 0 on a reserved track
check_clock             ``clk`` skew 54.1, 49.5 and 45.7 ps at SS, TT and FF in both modes (insertion 288.1 to
                        342.2 ps at SS), latest sink a Gray-count synchronizer's first stage; ``tsf_clk`` 3.8 ps
check_floorplan         50.0% of the fixed core at floorplan, outline as fixed, pins and macros as planned
loop_slack              178.0 ps at SS through a SPEF (``steer.loop.base[44]_reg/D``), required 150 ps
sustained_long          4,500,000 traffic cycles, 1,346,941 descriptors, worst backlogs 15,288, 14,527 and
                        13,724 units, 81 s
sustained_long_planted  the run fails at cycle 490 on a planted backlog bound of 100 units
======================  =====================================================================================

What the run decided
--------------------

The base revision is signed off at commit e45ef57 by one ``make signoff`` from an empty build folder, with the
sustained run over 5 ms inside it, so ``sustained_run`` has left ``signoff/pending``. Hold at FF (+0.5 ps) and the
own clock skew at SS (54.1 ps against 60 ps) have less margin than in R3.

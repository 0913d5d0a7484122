P3: loop repaired to the hysteresis margin
==========================================

P2 left the link-choice loop at 77.5 ps of setup slack, against the 150 ps that design-review finding DR-9 keeps
for the hysteresis compare. P3 makes placement repair the loop's registers against the specification's setup
uncertainty plus that 150 ps margin, so the repair works on exactly the paths the margin is for. It also
releases ``scan_en`` and ``test_mode`` for one electrical repair, because repair skips nets under case analysis
and left ``scan_en`` driving 9,078 scan-enable pins with an 84 ns slew. P3 is the placement of commit b86067d
(``make flow``), with timing at SS and FF on placement parasitics and ideal clocks, so the slacks are estimates.

===========================  ===========  ===========
Figure                       P2           P3
===========================  ===========  ===========
placed cells (no taps)       73,522       73,315
WNS / TNS at SS              −0.1 / −0.1  +1.2 / 0 ps
hold WNS at FF               +18.8        +19.3 ps
loop slack at SS             77.5         155.0 ps
SLVT share                   0.2%         0.2%
global-route overflow        0            0
===========================  ===========  ===========

``make loop_slack`` read::

    loop_backlog: 54 flops, worst setup slack 164.7 ps at steer.loop.backlog[53]_reg/D
    loop_base: 54 flops, worst setup slack 155.0 ps at steer.loop.base[41]_reg/D
    loop_in_flight: 48 flops, worst setup slack 187.1 ps at steer.loop.in_flight[3]_reg/D
    loop_s6: 22 flops, worst setup slack 179.6 ps at steer.loop.s6_stamp[8]_reg/D
    loop_last_used: 3 flops, worst setup slack 261.5 ps at steer.last_used.s5_last_used[1]_reg/D
    PASS loop_slack: 155.0 ps, required 150 ps

The margin cost 184 resized cells, mostly Vt swaps. The script was seen to fail on a bad input:
``make loop_slack LOOP_MIN_SLACK=400`` printed ``FAIL loop_slack: 155.0 ps, below the required 400 ps`` and exited
non-zero. The 5 ps left over the margin is thin, and the clock tree and routed parasitics are still to come, so
DR-9 is met at placement only. Column densities are unchanged from P2 within 0.5 points.

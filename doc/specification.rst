Specification of the traffic steering engine
============================================

The engine ``tse`` sits between the host queue manager and the three lower MACs of a tri-band Wi-Fi 7 access
point. For every MSDU bound for a multi-link client it predicts when each allowed link would deliver it, picks the
earliest and charges that link's backlog in the same cycle, so the next MSDU already sees the new backlog. The lower
MACs report every MSDU back, and those completions feed the per-link statistics that price the next MSDUs and drain
the backlogs. When a link degrades, a rebalancer moves the MSDUs that it has not yet sent to the other links.

The block is one flat hard macro in ASAP7, clocked at 900 MHz at the slow corner (SS, 0.63 V, 100 C). It holds about
50,000 placed cells and ten SRAM macros. Two revisions are delivered. The base revision has no link-switch
hysteresis. The hysteresis revision is an ECO on the routed base and is described at the end of this document.

Everything that can be seen at the ports (packet and record formats, registers, cycle timing, resets and the
outcome where requests meet) is fixed in *Interface of the traffic steering engine*. This document explains how
the design gets there and derives its main sizes and margins. Where the two seem to differ, the interface document
wins.

Function
--------

The host sends 128-bit packets on one AXI4-Stream: descriptors, configuration writes and configuration reads. A
descriptor names a client (0 to 31), a TID, a sequence number and a length. The client table gives, for each client
and TID, the mask of links that the TID-to-link mapping allows. The engine looks up the statistics of the client's
access category on every link, turns the length into a charge and a prediction per link, and the link-choice loop
takes the allowed link with the earliest predicted delivery. The assignment record leaves on that link's 96-bit
assignment stream with a range tag and a time stamp, which the MAC echoes in its completion.

Each lower MAC returns one 64-bit completion per MSDU (delivered, failed or moved) in the order of its link's
records. Completions update the statistics words and the link's own delay and loss averages, drain the link's
backlog and count down its in-flight MSDUs.

Configuration reads return their data as a read-response record on link 0's assignment stream. The registers and
their addresses are listed in the interface document, section "Configuration registers".

A short example shows the normal flow. A descriptor for client 4, TID 5 (video) arrives with a length of 1500
bytes and a mask of links 1 and 2. Suppose link 1 has a backlog of 1000 units (32 ns each) and a prediction of 300
units for this MSDU, and link 2 has a backlog of 200 units and a prediction of 900 units. The predicted deliveries
are 1300 and 1100 units, so link 2 is chosen. Link 2's backlog grows by the MSDU's charge (its predicted airtime,
not the delay term), and the record is stamped with the current time plus 200 units plus that charge.

Pipeline
--------

One slot enters the pipeline each cycle at the table stage T. Host packets wait in a two-entry ingress buffer. Moves
and rebalancer bubbles take slots of their own, ahead of host packets. A descriptor reaches its assignment stream
eight cycles after the host transfer when nothing is in the way, which is the required maximum.

=====  ==================================================================================
Stage  Work
=====  ==================================================================================
T      client-table access (the 64x28 macro)
S1     TID-to-link mask selected, high-water reduction, admission, copy-A statistics reads
S2     statistics words and read data captured
S3     cost multiply, first half, one 14 by 16 bit multiplier a link
S4     cost multiply, second half; charge A[k] and prediction C[k] registered; last-used link read
S5     link-choice loop
S6     record built, range tracking updated, record written to its output queue
S7     output register drives the assignment stream
=====  ==================================================================================

Reading the table at T, one cycle before admission, is what lets admission count a descriptor only against the
queues that its mask allows. Admission is the only place where the pipeline waits. From S2 to S6 a slot moves one
stage a cycle, so nothing between them can stall. Each link has an output queue of nine records (the output register
and eight entries). A descriptor is admitted only when every queue in its mask can still take every record that may
reach it, and host packets never use the last entry of a queue, which is kept for a move. A link whose queue is
above the high-water mark is dropped from a descriptor's mask while another allowed link remains, so a MAC that
holds its stream stops a descriptor only while a link of its reduced mask has no room for it, and every packet
behind that descriptor, configuration writes included, waits with it. The exact rules are in the interface
document, section "Admission".

The engine sustains one descriptor a cycle while every assignment stream is ready. The ingress buffer then holds
one packet at the start of each cycle, so ``host_tready`` stays high. The testbench's sustained workload prints
``FIGURE msdu_per_kcycle N``, the descriptors taken per 1000 cycles while the host offers one every cycle, and
sign-off holds it to at least 1000.

Memories
--------

All ten macros are from the ASAP7 kit and each sits behind its own wrapper, as does every clock gate and
synchronizer.

=======================  =====  ==============  =================================================================
Macro                    Count  Size (um)       Contents and use
=======================  =====  ==============  =================================================================
``fakeregfile_128x64``   6      8.36 x 33.60    statistics of 32 clients by 4 access categories, copies A and B
                                                for each link; copy A is read by the S1 lookup, copy B by the
                                                update, and the update writes both
``fakeram7_256x32``      3      8.36 x 42.00    closed ranges of one link at the address of their tag; written
                                                at S6, read by the rebalancer
``fakeram7_64x28``       1      14.63 x 6.00    client table, two words of TID-to-link masks a client; one access
                                                a cycle at T
=======================  =====  ==============  =================================================================

The statistics update is a read-modify-write on copy B at up to one completion a cycle on each link. Back-to-back
updates of one word are forwarded, and a lookup in the cycle of a write to the same address reads the old word. The
client table serves only the slot at T, so lookups, moves and configuration accesses never meet on it. Each
client's last-used link is held in 32 two-bit flops.

Link-choice loop
----------------

The loop holds an 18-bit backlog B[k] for each link in 32 ns units, and an in-flight count. S4 hands it two values
per link. The charge A[k] is the MSDU's predicted airtime on that link (length times the averaged effective
airtime per byte). The prediction C[k] is the charge plus the link's delay average for the client and access
category. In one cycle the loop

- takes base[k] = B[k], or 0 when nothing is in flight on link k, so prediction errors cannot build up,
- forms P[k] = base[k] + C[k] for each allowed link and picks the smallest, the lowest link on a tie,
- writes back base[k] + A[k] − D[k] on the chosen link and base[k] − D[k] elsewhere, clamped to 18 bits, where D[k]
  is the signed drain registered from the completions of that cycle.

Only the charge goes into the backlog, because a completion drains a charge and nothing else (see "Statistics
and drains"). The assignment is stamped with now + base[j] + A[j], without the delay term, and a completion's delay
sample is its lateness against that stamp. The delay average therefore measures the whole error of the
prediction, and adding it to the charge in C corrects the next prediction. The formulas and widths are in the
interface document, section "Link-choice loop".

Each pairwise compare is one signed sum B[i] + C[i] − B[j] − C[j]. The four operands are reduced by a 4:2
carry-save compressor (two full-adder levels) to one carry tree that yields only the sign. With B up to 2^18 − 1, A
up to 2^18 − 1 and the delay average between −2^17 and 2^17 − 1, the difference of two predictions reaches
±786,429, so the compare is 21 bits wide. The three compares form their own module, which synthesis keeps, and each
carry tree with its sign is a kept module inside it. Their sum and carry vectors therefore stay named nets and are
the only path from the operands to the signs, so the hysteresis ECO can put a carry-save level between them. Both write-back values of every link are formed
in parallel with the compare, and the choice only selects between them.

Loop cycle budget
~~~~~~~~~~~~~~~~~

The loop is the one path that cannot be pipelined, so we budget it from the kit's slow-corner Liberty (SS, 0.63 V,
100 C). Each figure is the worst arc of the cell at an input slew of 20 ps and a load of 2.88 fF, a grid point of
the tables that stands for a fanout of about four gates. The gates are x1 cells. The flop is the scan flop
``SDFHx1``, since every flop outside the synchronizers is a scan flop.

==============================================================  ==========  ===========
Step                                                            LVT (ps)    SLVT (ps)
==============================================================  ==========  ===========
B register, clock to output                                     73          59
base gating by the registered in-flight flag, one ``AOI21x1``   26          22
4:2 compressor, two ``FAx1`` sum levels                         188         150
21-bit carry tree to the sign: one ``NAND2x1``, five            195         162
``AOI21x1``/``OAI21x1`` levels, one ``XOR2x1``
three signs and the mask to a one-hot choice, two levels        53          44
select fan-out to about 60 loads, two ``BUFx4``                 69          57
write-back mux, ``AOI22x1`` and ``NAND2x1``                     56          47
setup of the B register                                         24          21
**Sum of cells**                                                **684**     **562**
==============================================================  ==========  ===========

The period of 1111 ps less 33 ps of setup uncertainty leaves 1078 ps. The 5% late derate adds 33 ps in LVT and
27 ps in SLVT, and we allow about 100 ps for wires, clock skew and the clock derate. That leaves roughly 260 ps of
slack in LVT and 390 ps in SLVT. The hysteresis revision needs 150 ps at SS (see the last section), so LVT is
enough by this estimate, with about 110 ps to spare. The two full-adder levels are a third of the path, and an
adder built from ``XOR2x1`` pairs (70 ps a level) would gain about 50 ps. SLVT is left to timing repair. The
project's loop-slack script measures the real figure at placement and at sign-off.

Statistics and drains
---------------------

A completion taken in cycle t forms its delay sample in cycle t + 1 and retires range tags in that cycle. The
link's own delay and loss averages are updated at the end of t + 10 and the statistics word at the end of t + 11.
The drain acts in the loop in cycle t + 13, and the in-flight count and the bytes in flight change with it. Every
average moves by a shifted difference with a weight from ``AVG_WEIGHTS``. The samples, the effective airtime per
byte and the drain of each status are tabulated in the interface document, section "Completions, statistics and
drains".

Stamps and ``now`` are 18 bits, so a lateness is exact only within ±2^17 units (4.19 ms). A later completion
gives an aliased sample. The backlog is not drained while a link holds its MSDUs, so it keeps steering new MSDUs
away from such a link meanwhile.

Every delivered, failed or moved completion drains its bytes' share of its link's backlog. Each link counts the
bytes of its MSDUs in flight, Y, which grows by the length of each assignment and by the bytes of each MSDU moved
onto the link and falls by the bytes of each completion. Every eight cycles a divider per link samples B and Y and
forms the drain rate R = B · 1024 / Y, the backlog per byte in flight with the ten fraction bits of eff. A
completion of b bytes then drains (b · R) >> 10, about B · b / Y. A moved completion drains that share from its
source and adds (b · R) >> 10 at the destination's own rate to the destination, together with its bytes, because
the MSDU will be sent and drained there. An empty link keeps its last rate (256, the reset eff, after reset), so
the first MSDUs moved onto it or completed on it still have a price.

For example, link 1 has three MSDUs in flight, two of 1500 bytes and one of 64, so Y is 3064, and its backlog is
900 units. R is floor(900 · 1024 / 3064) = 300. With R at 300 the completion of the 64-byte MSDU drains 18 units and
that of a 1500-byte one 439, whatever each MSDU was charged when it was assigned. Had the 64-byte MSDU been moved to
link 2 while R of link 2 stood at 128, its completion would take 18 units off link 1 and add 8 units and 64 bytes
to link 2. The few units that
rounding leaves go when the last MSDU completes, because a link with nothing in flight has its backlog cleared.

We drain a share because the engine cannot keep the charge of each MSDU. No field of the records is free to carry
it, and a count of bytes in flight for each statistics word would not fit the memories. Bytes times the eff of the
word at the completion is no substitute. It differs from the charge that priced the MSDU whenever the word has
changed in between, and a moved MSDU, priced at its source's eff, would be drained at its destination's. Whatever
such drains differ by would stay in the backlog for as long as the link has anything in flight, so the backlog
would creep toward its clamp.

When R is current, a completion leaves the backlog per byte in flight, B / Y, where it was, so B follows Y times
the average charge per byte of the link's MSDUs in flight. Any difference between the charges that priced the MSDUs
and their drains is spread over the bytes in flight. Each completion of b bytes removes b / Y of it, and an arrival
leaves it alone, so it decays by about a factor of e for each turnover of the bytes in flight and cannot build up
while the link keeps up. B is 0 once nothing is in flight, because base is then 0. The sample pairs B with Y plus
the length that joins Y in the same cycle, since B counts an assignment at S5 and Y a cycle later at S6, so both
count the same MSDUs. The R that a completion uses comes from a sample taken 13 to 20 cycles before its drain acts.
With MAC latencies of ten cycles and more that age is small against the turnover. With faster MACs the backlog
rings for a few turnovers after a change of traffic and then settles. B never exceeds its clamp of 2^18 − 1, and
drains never make it negative, because the loop clamps it at 0.

Pricing a moved MSDU at its destination's rate keeps the destination's backlog in proportion to what its own
traffic costs there. Carried over at the source's price, 63 MSDUs of 1500 bytes moved from a link at 2 units a byte
to one at 0.125 would put some 185,000 units on the destination. Its move-in's stamp would then lie beyond the
lateness range, and the destination would read as 15 times its real queue while they are in flight. The rate of the
destination is an average over its own clients, so a moved client whose airtime there differs from that average is
still priced off by the difference until its MSDUs complete.

Y is 30 bits, enough for 65,535 MSDUs in flight (the limit of IN_FLIGHT) at the largest length of 16,383 bytes. R
has the width and scale of eff, so a drain has the range of a charge. It saturates at 65535 (64 units a byte), the
largest eff. The divider makes two quotient bits a cycle, so its 16-bit quotient takes the eight cycles between
samples.

The reported airtime is not drained, because nothing makes the charges add up to the airtimes, and a backlog
drained by airtime keeps whatever they differ by for as long as the link has MSDUs in flight. Two effects make the
charges too large. The loss factor in eff adds loss / 256 of the airtime to each charge (a fifth at 20% failures),
which no completion reports. And apb is an average of ratios, so with a fixed overhead per MSDU the charges of a
mix of lengths exceed the airtimes. For example, with 30 units of overhead and 0.25 units a byte, MSDUs of 64 and
1500 bytes take 46 and 405 units, their apb samples are 736 and 276 (in 2^−10 units a byte), and at their mean of
506 they are charged 31 and 741 units, 321 more than the pair took. Under steady traffic either effect would push
such a backlog to its clamp, and a drop in a link's real airtime per byte would do the same for as long as the
averages lag. The share drain takes the charges out again, so an excess of the charges over the airtimes stays in
proportion to the bytes in flight and leaves with them. Any difference between the charges and the real airtime
shows up in the lateness, and the delay average takes it into the next prediction.

A link counts as degraded while its delay average is above ``DELAY_THRESHOLD`` or its loss average is above
``LOSS_THRESHOLD``.

Range tracking, rebalancer and moves
------------------------------------

A range is a run of consecutive sequence numbers of one client and TID on one link, up to 2048 MSDUs. Each link
keeps its open range in flops and writes a range record to its memory only when the range closes, so each slot
writes at most one record. Tags 0 to 254 are used in turn, so at most 255 ranges of a link are live. When all 255
are live, a new range gets tag 255, which marks it as untracked: it is never stored, moved or retired. Completions
retire ranges in order through the tag that they echo, with no memory read, but never past a range whose
move-out has been written and not yet answered by its move-end, because its given-up MSDUs are reported later, at
the move-out's place.

When a link degrades, the rebalancer starts a pass for it. The pass first loads up to ``REBALANCE_ENTRIES`` (16)
closed ranges of the link into flop entries, reading the range memory only in cycles without a write. After four
refused reads in a row it asks for a bubble slot, which guarantees a free cycle. It then sends one move-out slot down
the pipeline for each entry as fast as the source queue takes them. The move-out reads the client's current mask
at T, and S5 picks as destination the allowed link with the least backlog that is neither degraded nor the source.
A range with no such destination stays where it is.

Every move-out of a pass can be unanswered at once, and this is what makes a pass move its full size. A MAC sends
in record order and answers a move-out only when it reaches the record, after completing everything queued ahead
of it. On a degraded link that is most of its queue, so the first move-end comes late. The MAC gives up a range's
unsent MSDUs as soon as it takes the move-out, so a move-out is useful only if it reaches the MAC while the range
is still queued. A limit below the pass size would hold the later move-outs back until move-ends came, and by then
their ranges would be sent.

A move is two-phase, so that the destination never sends an MSDU that the source has already sent and never
completes an MSDU before the source has handed it over:

#. The move-out record goes to the source link's queue.
#. The source MAC gives up the range's MSDUs that it has not started to send. It completes them as moved, in
   sequence order, at the place of the move-out record, and then sends a move-end with the count.
#. A move-end with at least one moved MSDU turns the move-out's entry in the rebalancer into a move-in request
   with the moved sequence numbers and the destination. Move-in slots take T ahead of everything else. The entry
   stays until its move-in takes T, so every unanswered move-out has a place for its answer and completions never
   wait. The entries also hold the tags that stop retirement.
#. The move-in record goes to the destination. The moved MSDUs close the destination's open range and become its
   new open range with a fresh tag, so they can be moved again by a later pass. The stamp is now + base of the
   destination.

For example, range tag 17 on link 0 holds client 4, TID 6, sequence numbers 200 to 231, and link 0 degrades. The
move-out picks link 2. By the time MAC 0 reaches the move-out, it has sent 200 to 209. It completes those as usual,
then 210 to 231 as moved (22 completions naming link 2), then a move-end with first 210 and count 22. Each moved
completion shifts its share of B[0] to B[2], and its bytes and one in-flight MSDU from link 0 to link 2. The move-end becomes a
move-in for link 2 with sequence numbers 210 to 231.

A new pass starts only when every move-out of the last pass is answered, because its entries are still in use
until then. A second link that degrades during a pass therefore waits until the first link's MAC has reached its
last move-out and the move-ins have gone out. Giving each pass its own entries would avoid the wait at the cost of a
second set of entries and a link field and search in each of them, and two links rarely degrade at the same time.

An entry holds the tag and range record (40 bits), the moved last sequence number and destination written by the
move-end (14 bits) and three state bits, which is 912 flops for 16 entries, beside a count and a tag (14 flops) of
the first entries, whose ranges have retired since the pass read them. The entries replace the three four-entry
move-in buffers (35 bits an entry) and the lists of four blocked tags in range tracking, so the block loses flops
overall. When the entries replaced them, generic Yosys synthesis of the rebalancer and the three range units gave
1,252 flops and 8,706 cells against 1,522 and 9,631 before.

Moves never change a client's last-used link and are not charged again when the move-in goes out. A move-in
goes to the destination chosen at its move-out, even if the client's mask or the destination's state has changed
since, because the moved completions have already charged that link. The cycle rules
and the order at the streams are in the interface document, sections "Rebalancer" and "Where requests meet".

Clocks and resets
-----------------

=============  ========  ===========  ====================================================================
Clock          Mode      Period       Notes
=============  ========  ===========  ====================================================================
``clk``        func      1.111 ns     core, 900 MHz at SS
``tsf_clk``    func      10.0 ns      TSF reference, asynchronous to ``clk``
both           shift     10.0 ns      scan shift, ``scan_en`` and ``test_mode`` at 1
=============  ========  ===========  ====================================================================

Setup uncertainty is 33 ps and hold uncertainty 8 ps, with 5% OCV derates. Setup is signed off at SS, hold at SS
and at FF (0.77 V, 0 C).

The TSF domain holds only a 22-bit count of 10 ns ticks, its Gray code and a reset state. The core samples the Gray
code through a two-flop synchronizer, converts it to binary and scales it to ``now`` in 32 ns units. Only one Gray
bit changes per ``tsf_clk`` edge, so a sample is never torn. Every crossing and every asynchronous input is bounded
by a maximum delay of one core period (1111 ps) and has no hold check.

The width of the count comes from ``now``, which is (count · 5) >> 4 modulo 2^18. Bits 21:0 of the count reach it,
and 2^22 ticks are exactly 5 · 2^18 units of ``now``, so a 22-bit count wraps (every 41.9 ms) just as ``now``
wraps, and ``now`` runs on without a jump. With any narrower count ``now`` would jump at the wrap. Since 2^22 is a
power of two, the Gray code changes in one bit at the wrap as well.

Each domain has its own reset, asserted asynchronously and released through a two-stage reset synchronizer. Every
other flop is reset synchronously, because the kit's scan flops have no asynchronous reset. In test mode the
synchronized resets follow ``rst_n`` and ``tsf_rst_n`` directly, so the tester controls them. The minimum lengths of
both resets are given in the interface document, section "Resets and initialization".

A core reset alone stops all three kinds of port (``host_tready``, ``cplk_ready`` and ``asgk_valid`` low) and
empties the pipeline, queues, range tracking and rebalancer. The MACs discard every record that is outstanding at
that time, and the in-flight counts saturate at zero, so a stray completion cannot wrap them. After release the core
writes the reset word into all six statistics memories and the client table (128 cycles), then opens its ports. The
TSF count keeps running through a core reset.

A TSF reset alone stops no port. Its reset state crosses to the core on a synchronizer of its own, and the count is
cleared one ``tsf_clk`` cycle (10 ns) after the state is set. The core sees the state two ``clk`` cycles after it
changes and the count four cycles after, so it always sees the state at least 10 ns before the count jumps. No delay
sample is folded while the core sees the state, and afterwards a fence per link, loaded from the in-flight count,
skips the samples of MSDUs stamped before the reset ended. The stamps restart from the new count.

Timing budgets
--------------

SRAM paths
~~~~~~~~~~

The macros come with a single typical view (0.7 V, 25 C) that is used at every corner. Each gives 218 ps from
clock to output and 50 ps of setup and of hold on every input, whatever the slew and load. Sign-off derates
instances that have only a typical view by 10%, so we count 240 ps from clock to output. The figures below are
therefore estimates, built from the cell delays of the loop budget.

===============================================================  ==========  ========
Path                                                             Estimate    Slack
===============================================================  ==========  ========
client table read at T, mask select, high-water and admission,   about 610   470
next-slot select, table enable and address setup
client table read, admission, statistics read enable setup       about 555   520
statistics copy A read to the S2 register                        about 300   780
copy B read through the forward mux into the update              about 300   780
range memory read to a rebalancer entry (fan-out to 32 entries)  about 400   680
flop to any macro input (address, enable, write data)            about 170   900
===============================================================  ==========  ========

Slack is against 1078 ps. The longest path runs from the client table through admission back to the table's
enable, because the table must not be read again while S1 holds a slot. Hold is the harder side at the macros. Each
input needs 50 ps against a flop that switches in about 38 ps at FF, plus the skew between the macro's clock pin and
its flops, so we expect one to five hold buffers on each of the 642 macro inputs that toggle and leave room for them
beside the macro pins.

Port paths
~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, so clock insertion delay does not take from them.
Each interface keeps the period less its external delay and 33 ps of uncertainty. The external driver is
``BUFx2_ASAP7_75t_R`` and the load is 5 fF.

=================================  ========  ========  =========================================  ========
Interface                          External  Internal  Worst path inside                          Estimate
=================================  ========  ========  =========================================  ========
host stream inputs                 445 ps    633 ps    ``host_tvalid`` to the load enable of the  about 190
                                                       ingress buffer (256 flops)
``host_tready``                    445 ps    633 ps    register to pin                            about 115
completion inputs                  555 ps    523 ps    ``cplk_valid`` to the capture enable       about 200
``cplk_ready``                     555 ps    523 ps    request-buffer state to pin                about 195
``asgk_ready``                     555 ps    523 ps    transfer to the output register reload     about 220
                                                       and the queue pointer
``asgk_valid``, ``asgk_data``      555 ps    523 ps    output register to pin                     about 115
every port in shift                3.0 ns    6.97 ns   scan in and out                            small
=================================  ========  ========  =========================================  ========

Every ready output comes from registers, and every port register sits in the column next to its pins, so the
margins stay near 300 ps. The registers on port paths must also stay close to the mean clock arrival, which
sign-off checks as port skew.

Floorplan
---------

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The plan estimated 43,000 synthesized and about 50,000 placed cells, with 32 rebalancer entries. The synthesized
design came out at about 70,000 cells, so the rebalancer was cut to 16 entries, the accepted value nearest the
statement's figure, and the statement's 50,000 cells is taken as the estimate it was. The table gives the plan
beside the synthesized cells of run R3 (commit fc21fa9), from the flow's unit report.

==================================================  ==========  ===========
Unit                                                Plan        R3
==================================================  ==========  ===========
ingress, configuration, client-table port           3,000       3,857
TSF domain and time base                            600         637
lookup and cost, three multipliers                  5,000       6,846
link-choice loop and last-used links                1,500       8,709
statistics, three links                             12,000      27,762
range tracking, three links                         3,000       3,966
rebalancer (plan 32 entries, R3 16)                 10,000      7,074
output queues and arbitration, three links          6,000       7,722
pipeline glue between the units                     2,000       709
**Total, before buffering, scan and clock tree**    **43,000**  **67,282**
==================================================  ==========  ===========

Two units account for most of the difference. Each link's statistics unit holds a pipelined divider for the
airtime-per-byte sample, five averaging units, the effective-airtime multiply, the charge multiplier of every
completion's drain, and the forwarding and delay line of a twelve-stage read-modify-write, about 9,300 cells a link
where the plan counted 4,000. The loop computes both write-back values of every backlog, in-flight count and stamp
in parallel with its compares, and timing repair to the loop's margin upsizes it further, so it is more than five
times the plan's figure. We have not broken these units down further. Each link's count of bytes in flight and its
drain-rate divider (section "Statistics and drains") are not in R3's design, so these counts leave them out.

Placement, the tree and repair then bring the block to 71,331 placed cells in R3 (taps and fill left out).

=====================================  ===========
Placed cells by kind (R3)              Cells
=====================================  ===========
synthesized logic after resizing       64,934
tie cells                              639
timing repair                          2,428
slew and capacitance repair            129
port buffers                           575
hold buffers                           1,967
clock tree                             640
scan port buffers                      18
routed-database ECO                    1
**Total**                              **71,331**
=====================================  ===========

From release 1.1 on, the base also holds 855 spare cells of 94.7 um² (section "Spare cells"), which are no part
of the function and stand apart from every count above.

The hold buffers were 5,656 in run R2, most of them on scan hops between clock leaves, and fell to 1,967 once the
chains were ordered by clock leaf after the tree. ``flow/cell_report.tcl`` (``make cell_report``) writes these
counts for any final database.

The outline was fixed at the first RTL freeze from that design's area: a die of 179.874 by 139.860 um
(25,157.2 um²) and a core of 174.474 by 134.460 um (23,459.8 um², 1.298:1), at which the first frozen design started
at 52.0% utilization. Area changes since then move the starting utilization, not the outline. R3 starts at 50.0%
(8,899.4 um² of synthesized cells and 2,826.5 um² of macros) and its final layout fills 52.3% of the core
(9,434.6 um² of cells with taps, tree and repair).

Columns
~~~~~~~

Data flows from west to east, so the block is laid out in columns in that order. Each link has a lane, link 0 in the
north. The columns are divided by estimated cell area so that each runs near the average density, except the west
column, whose width is set by the client-table macro. The rebalancer's column is sized for 40 entries, so at 32 it
runs slightly below average.

===================  ===============================================================  ===============
x (um)               Contents                                                         Cells
===================  ===============================================================  ===============
0 to 16              ingress buffer, T stage, configuration registers, TSF domain,    3,600
                     client-table macro
16 to 35             cost units in three lanes, the loop in the middle lane           8,500
35 to 66             statistics macros, one back-to-back pair a lane, lookup side     2,000
66 to 89             statistics update, one lane a link                               10,000
89 to 139            rebalancer and range tracking, range macros on the core edges    15,400 (40
                                                                                      entries)
139 to 153           output queues, output registers and completion inputs            6,000
===================  ===============================================================  ===============

The macros are placed by script.

- The client-table macro is flush with the west core edge, in the middle of the host pins, in orientation MY so
  that its pins face east toward the T stage.
- In each statistics pair, copy A is in R0 with its pins facing west toward the cost lane, and copy B is mirrored
  (MY) with its pins facing east toward the update. Their backs touch, so no narrow rows form between them. Copy A's
  write port crosses the pair on M5 and M6, since the macros block only M1 to M4. The pairs stand in the middle of
  their column, link 0's flush with the north edge, link 2's flush with the south edge and link 1's centred.
- Link 0's and link 1's range macros stand back to back on the north edge, with their pins facing away from each
  other, and link 2's is on the south edge.

Macros use only R0 and MY, so their M4 pins stay horizontal. A macro is flush with a core edge or at least 14 um from
the next macro or edge in its rows, because shorter rows get no tap. Soft blockages keep the placer out of the
channels between macros.

The loop's region, about 23 by 23 um in the middle lane of the cost column, is held to 45% density. The ECO's
cells need about 20 um² beside the compare module, and the region then keeps about 200 um² free.

Pins
~~~~

======  =====  =================================================================  =========
Edge    Pins   Ports                                                              Layers
======  =====  =================================================================  =========
west    130    ``host_tvalid``, ``host_tready``, ``host_tdata[127:0]``            M4
east    492    three links of 164, ``cplk_*`` (66) beside ``asgk_*`` (98)         M4, M6
north   4      ``clk`` and ``rst_n`` in the middle, ``tsf_clk`` and               M5
               ``tsf_rst_n`` west of them
south   20     ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``    M5
======  =====  =================================================================  =========

On the east edge each link takes a band of about 39 um, link 0 northmost, with its completion pins beside its
assignment pins. The 164 pins of a band alternate between M4 and M6, 82 on each, about 0.48 um apart, which is 10 M4
tracks (48 nm) or 7 M6 tracks (64 nm). The minimum is four tracks, so the edge has room to spare. The 130 host
pins spread over the west edge on M4, about 0.9 um or 18 tracks apart.

Power grid
----------

The grid has M1 and M2 rails along the rows, vertical M5 straps, horizontal M8 straps and vertical M9 straps. M9
carries the block's supply pins. M6 and M7 carry only the via stacks between M5 and M8, and these land only on
unreserved M7 tracks. We feed the grid over its M9 pins because the top routes its own buses on M7 above the block,
so the supply cannot come in below M8, and because M8 and M9 are power layers in the top as well. The pins cover the
whole block, so the drop inside the block does not depend on where the top's bumps are.

==========  =======================================================================
Layer       Use
==========  =======================================================================
M1, M2      rails along the rows, 0.018 um, both layers stacked
M5          VDD and VSS straps, 0.12 um, 5.376 um apart for each net, and 2.304 um
            apart over the macros, where they cross the M4 supply pins
M6, M7      via stacks only, on unreserved M7 tracks, six cuts a level
M8          straps, 1.6 um, 6.912 um apart for each net
M9          straps, 1.6 um, 21.504 um apart for each net, which are the supply pins
==========  =======================================================================

Each macro has a grid of its own, which gives it M5 straps at the denser pitch and stacks them to every M8 strap
that crosses it. Both pitches are whole numbers of reserved-track periods, so every stack lands on a free M7 track.
The M8 pitch is set by the shortest macro: the client table is 6 um tall, and at 6.912 um a strap of each net
crosses it wherever it sits. The stacks are six cuts tall because the stack's M6 pad may be at most 0.64 um across
its direction, and a pad as tall as the M8 strap breaks that rule.

IR budget
~~~~~~~~~

The limit is 3% on each rail. Sign-off judges it at the typical corner (TT, 0.7 V, 25 C), where 3% is 21 mV. We size
the grid for 3% of the slow corner's 0.63 V, 18.9 mV, so that it holds at either. The macros count at the
specification's figures: 1.8 mW for each 128x64, 1.2 mW for each 256x32 and 0.4 mW for the 64x28, 14.8 mW in all.
For the logic we estimate about 20 mW at TT (9,000 flops at about 1 fJ a clock, a clock tree of about 10 pF and
41,000 gates at 10% activity), and we size for 50 mW in total. That is 70 mA, or 3.9 uA/um² over the core.

================================================================  =========
Contributor (estimate, per rail)                                  Drop (mV)
================================================================  =========
M1 and M2 rails between M5 straps 5.376 um apart (27.9 ohm/um)    0.1
M5 straps between M8 straps 6.912 um apart (3.9 ohm/um)           0.5
via stack from M5 to M8, 0.15 mA through about 4.7 ohm            0.7
M8 straps between M9 pins 21.5 um apart (0.21 ohm/um)             0.3
M8 to M9 vias                                                     under 0.1
**Sum at average density**                                        **1.7**
================================================================  =========

The macros set the worst drop. Each one's current enters the grid through the vias on its M4 pins, so what counts
is how many M5 straps cross those pins and how many stacks carry their current up to M8. In the first routed run (R1),
with one or two straps of the core's pitch over each macro and M8 straps 21.6 um apart, sign-off measured 5.7% at
the client table and up to 4.9% at the register files. The drop is measured from the M9 pins, and the top's own
drop to those pins comes on top of it.

Routing layers and the M7 reservation
-------------------------------------

Signals use M1 to M7. Every third M7 track over the whole block is reserved for the top's host-to-radio buses, which
run north-south across the block, and carries a routing blockage. M7 has a pitch of 64 nm, so over the block's
width 937 of 2,811 tracks are reserved (R3). The abstract LEF leaves them open and puts no pin on them. The block's own wide streams run west to east on the horizontal layers, so
they do not compete with the buses. M8 and M9 carry only supply.

Test
----

Every flop except the synchronizer stages is a mux-D scan flop. There are eight chains on ``clk`` and one on
``tsf_clk``, on ``scan_in[8:0]`` and ``scan_out[8:0]``. The chains are first stitched by location after global
placement, and once the clock tree is built they are ordered again by clock leaf: the flops of one leaf buffer follow
each other, and a chain steps to the nearest branch next. A hop between two leaves sees their skew as hold time, so
this order keeps hold buffers off most scan hops.
With about 9,000 core flops, each ``clk`` chain holds about 1,100 flops and takes 11 us to load at 100 MHz. The
``tsf_clk`` chain holds the TSF count, its Gray code and the reset state, 44 flops, since the top bits of the count
and its Gray code are equal and synthesis keeps one flop for both. Synchronizer stages are
not scan flops, so no chain can end on one. The kit's scan flop has only an inverted output, so the data alternates
polarity along a chain.

Clock gates are ``ICGx1`` cells behind the clock-gate wrapper, with their test enable on ``scan_en`` so that every
gated flop shifts. Wide register banks that load on an enable, such as the queue and rebalancer entries, are gated.

Two modes are signed off. In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift``, both are 1, both clocks
run at 100 MHz and the resets are held released.

Clock tree
----------

Each clock gets a tree of LVT buffers (BUFx4, BUFx8 and BUFx12f, with a BUFx12f at the root), built after the
chains are first stitched. Sinks are clustered 20 at a time within 40 um. We estimate clock wires as M5 wires and route
them on M4 to M6, below the reserved M7 tracks, at default width and spacing.

The 40 clock gates of the queue and rebalancer entries are sinks of the top tree, and each gated branch gets a
small tree of its own below its gate. The tree builder balances the gated branches against the free registers with
delay buffers ahead of the register tree.

The macros are clocked at the registers' depth. The tree builder would put them on a tree of their own with a
different latency, so their clock pins leave the clock net before the tree is built. Afterwards each macro gets a
buffer beside its clock pins, fed from the net that feeds the nearest leaf buffer. Its clock then arrives with the
registers around it, and its clock pins (two on each register file) do not load a leaf. The buffer's size (BUFx4
to BUFx16f) is the one that brings the macro's arrival nearest the registers' mean at SS and FF, because the
register files' read clocks otherwise arrive last and set the skew.

==================================  ============  =============================================================
Target                              Limit         Checked by
==================================  ============  =============================================================
clock-pin slew at TT                60 ps         sign-off (clocks)
registers on port paths             within 30 ps  sign-off (clocks), at every corner
                                    of the mean
skew at register and macro pins     60 ps         own script (checks/clock_tree.tcl), every corner and mode
==================================  ============  =============================================================

The 60 ps skew target is our own. It keeps the hold buffers of the scan chains and the macro inputs near the
counts that the plan allows for.

After the tree, the SDC is read again with the tree marked as built, which propagates the clocks and moves the port
budgets to the mean clock arrival. Setup is then repaired at SS and hold at SS and FF. The scan-in pins are timed
for hold in the functional mode too, because the kit's scan flop puts no condition on their checks, so most chain
hops are repaired there. A second hold pass then holds ``scan_en`` and ``test_mode`` at 1, as in shift mode, for
whatever only that mode shows.

Threshold voltages
------------------

LVT is the default. RVT may be used anywhere, and SLVT is limited to 25% of the cells. Synthesis maps to LVT and
RVT with LVT named first, so the flops and clock buffers are LVT. SLVT is left to timing repair, which keeps it
within the limit, and the budgets above need it nowhere.

Spare cells
-----------

Once the masks are made, a change can only rewire cells that are already there, so the base carries groups of
spare cells over its standard-cell area. A change cuts a spare's inputs from their tie, wires them and its output
into the logic, and leaves the base layers as they are.

Kinds
~~~~~

The kinds follow the cells that a change to this design uses. The hysteresis change is the measured example: on
D1's base (run H4) its ECO added the 146 cells below, 22 further gates of its patch matching base gates that it
reused (R6 added 147).

=================  ============================  ==========================
Kind               Cells the change added        Spare of that kind
=================  ============================  ==========================
full adder         63 ``FAx1``                   ``FAx1``
AND-OR             24 ``AO22x1``, 8 ``AO21x1``   ``AO22x1``
OR-AND-invert      8 ``OAI22x1``                 ``OAI22x1``
simple gates       10 inverters, 6 NAND2,        ``INVx1``, ``NAND2x1``,
                   2 NOR2, 9 AND3, 2 AND4,       ``NOR2x1``
                   3 AND5, 1 OR3, 2 OR4
flop               8 ``SDFHx1``                  ``SDFHx1`` (scan flop)
=================  ============================  ==========================

An ``AO21`` is an ``AO22`` with one input at 1, which a spare inverter with its input tied low supplies, and the
wider AND and OR gates are built from NAND, NOR and inverters. Every spare gate is LVT, the default flavour,
because a metal change cannot swap a flavour. The scan flop is the kit's only flop with a scan input, so a spare
flop sits in a chain like any other.

Count
~~~~~

Each group holds one gate of each of the six kinds, ``FAx1``, ``AO22x1``, ``OAI22x1``, ``INVx1``, ``NAND2x1`` and
``NOR2x1``, and one ``TIELOx1`` whose output ties every input of the group's gates. Every eighth group also holds
an ``SDFHx1``. With 120 groups (the spacing below sets that number) the base holds 120 gates of each kind, 15
flops and 120 tie cells.

============================  ==================  ===================
Kind                          Spares              The change needs
============================  ==================  ===================
full adders                   120                 63
AND-OR                        120                 32
OR-AND-invert                 120                 8
simple gates                  360                 35 (75 as inverters,
                                                  NAND2 and NOR2)
flops                         15                  8
============================  ==================  ===================

So a change of the hysteresis change's size and mix fits in the spares with room to spare in every kind. The
spares take 855 cells and 94.7 um² (720 gates of 84.0 um², 15 flops of 5.5 um² and 120 ties of 5.2 um²), about
1% of the cells and of the cell area. They are no part of the function, and the size figures below give them
apart.

Spacing
~~~~~~~

A spare gate far from the logic that it joins adds wire on both sides. The slowest kind is the full adder, whose
sum output at SS takes 57.6 ps into 1 fF and 21.9 ps more for each further fF (LVT, 40 ps input slew, from the
kit's Liberty). The register that drives the spare sees the wire to it, about 6.3 ps per fF at a ``DFFHQNx1``
output. At 0.173 fF per um of wire, the flow's estimate, a spare at a distance d (Manhattan) from a register and
its load adds

    57.6 + (21.9 + 6.3) x 0.173 d + (wire RC of 2d) = 57.6 + 4.9 d + 0.011 d² ps.

The registers of the loop and of the cost lanes have the least room. On the routed base of run D1 (commit 83d7c12,
before the spare cells) the worst setup slack at SS of any path that they launch was 142.8 ps (the loop's
``base[21]`` register) and 155.8 ps (a cost lane's ``prediction[17]`` register). Held to 140 ps, the sum allows d up
to 16.4 um, so every point of the standard-cell area must lie within 16 um of a group's cells. Any other kind is
at least twice as fast on that wire, and paths elsewhere have more slack.

The groups start on a grid of 12 by 10 points over the core, 14.5 um by 13.4 um apart, which puts every point of
the core within about 14 um of a grid point. A point that falls in a macro, its 2 um halo or a hard blockage moves
to the nearest free point, and each group's cells stand side by side from there. The placer's own legalization
settles them, and they stay there through every later step.

Placement and holding
~~~~~~~~~~~~~~~~~~~~~

The groups are placed after global placement and before timing repair. Spare gates, tie cells and their nets are
marked ``dont_touch``, so no repair resizes, buffers or removes them, and every spare cell is locked after the
first legalization, so no later placement step moves it. A spare flop takes its data from its group's tie and its
clock from the clock port, so the tree builder puts it on a leaf like any other register. It joins a scan chain when
the chains are stitched. A spare flop is not marked ``dont_touch``, because the tree builder stops on a
``dont_touch`` sink. A change that needs a flop therefore touches neither the tree nor the chains' order.

The project's layout check (``make check_spares``) holds the groups to this section: the count of each kind, every
gate input on its own group's tie, no gate output on a net, the flops' data, clock and scan connections, no spare
in a macro's halo, every spare locked, and the largest distance from a point of the standard-cell area to a spare
cell, at most 16 um on a 1 um grid. ``make check_demo_spares`` connects one spare's output and unties another's
input, and the check must fail on exactly those two.

The hysteresis revision leaves the spare cells alone. It adds its own cells, as an ECO on the routed base, and its
``[frozen]`` table needs no entry for a spare.

Hysteresis revision
-------------------

With hysteresis, an MSDU stays on its client's last-used link unless another allowed link is predicted to deliver
it earlier by a margin. The margin is an 8-bit value in 32 ns units in ``HYST_MARGIN`` at address 0x0104, reset to
0. The base decodes that address as reserved, reads 0 from it and ignores writes to it. The exact rules are in the
interface document, section "Hysteresis revision".

We chose the rule so that the margin only shifts the ranking. Every allowed link other than the held link ranks as
if the margin were added to its prediction, and the loop then takes the smallest value, the lowest link on a tie,
as the base does. A margin of 0 therefore changes nothing, and at margin 0 the two revisions agree cycle for cycle.
The held link is the client's last-used link unless the client has none yet or that link is degraded. A degraded
link holds nothing because the rebalancer is emptying it. A held link that the admitted mask leaves out adds the
same margin to every allowed link, which leaves the base choice. For example, take client 4 last on link 1, with
predictions of 1000 units on link 0 and 1040 on link 1. At a margin of 50, link 0 ranks at 1050 and the MSDU stays
on link 1. At a margin of 40 the two tie and link 0, the lower link, takes it.

The change sits inside the loop's compare. Each pairwise compare i < j gains a fifth operand, plus the margin when
link i is held and minus the margin when link j is held, in a third carry-save level behind the kept sum and carry
nets. Minus the margin is its complement, with the +1 in the free low bit of the new carry vector. The level is
made of kit cells named in the patched RTL, one ``FAx1`` a bit for all 21 bits of the three compares and one
``AO22x1`` a bit for the margin gating, so that it stays one cell a bit through synthesis and the ECO copies it as
written. The full adders' outputs are inverted, so the level holds the difference minus one and each sign module
then gives the pair's lower flag directly, which removes the base's three inverters. The held flags come from
registers (the last-used link is read at S4 and forwarded from the loop's previous choice, and the degraded flags
are registers). The new level was budgeted at 94 ps in LVT or 75 ps in SLVT, and the base loop keeps 150 ps at SS
for it. The first trial of the ECO on the base's tree database missed that budget: each held flag drives 44 gating
cells, and the path from ``s5_last_used`` through that flag and a full adder read −103.6 ps of loop slack at SS on
placement estimates. Each compare past the first now gets its own copy of a held flag's gate, and cells on the
failing paths are sized, first on placement estimates and then, after the route, on extracted wires by the base's
timing ECO stage; no cell is added for timing. Routed, the loop read about 100 ps worse than its placement estimate
(−93.7 ps at SS in trial H3a on R4's database), and the sizing on extracted wires brought setup to +3.9 ps there
(runs/h3_hysteresis_trials.rst). On R6's base (release 1.0) the revision's loop keeps 34.5 ps at SS after that
sizing (setup −58.0 ps after the route; R5: 22.4 and −51.8 ps). The 150 ps that the base keeps is therefore used up by the change, and the revision keeps only a
positive loop slack.

The ECO is a script on the routed base. SRAM placement, pins and the clock tree stay frozen. It adds at most 150
cells and moves at most 2% of the instances. New flops join existing clock leaves and scan chains. The ECO places
the new level between each compare's kept sum and carry nets and its carry tree, so the base netlist's carry trees
must read those nets alone, and since the second freeze each sign is a kept module fed only by them. On R6's
base the ECO adds 147 cells and removes 3 (the base's sign inverters); on R5's it added 145.

Synthesis of the patched RTL by the base flow maps the whole design again, so the counts of units that the
patch does not touch move by up to 120 cells with the order in which the design is read. ``make hyst_cells``
compares the two syntheses by module.

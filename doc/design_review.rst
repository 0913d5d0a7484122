Design review of the traffic steering engine
============================================

Each finding below was shown with a concrete failing case against the specification and the interface document
(*Interface of the traffic steering engine*). DR-1 to DR-10 come from the review of the first plan, SR-1 to SR-6
from the second review of the plan, SP-1 to SP-9 from working cases through the specification as written, MC-1
and MC-2 from the model checks and the reference model, LR-1 to LR-5 from the first routed run (R1, see
*Runs of tse*), BR-1 and BR-2 from the bench runs, BR-3 to BR-6 from directed tests at the ports, and CR-1 to CR-6
from the review of their repairs. Bench runs are named by their ``test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 14 40 8 26 12

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1 Backlog charged with the delay term
     - Completions drain only airtime. Under steady traffic each MSDU left its delay term in the backlog, every
       backlog reached the 18-bit clamp within about a millisecond, and the loop then chose by cost alone.
     - high
     - S4 registers a charge A (airtime) and a prediction C (charge plus delay). The loop compares base + C and
       writes back base + A − D.
     - bench run test=sustained
   * - DR-2 One stalled stream stops the host
     - A MAC holding its stream not ready filled its queue. Admission counted every record against every queue and
       stopped the host for all three links.
     - medium
     - A link above the high-water mark leaves a descriptor's mask while another allowed link remains, and the
       record counts only against its reduced mask.
     - bench run test=stall
   * - DR-3 Moved load missing from the destination
     - Moved MSDUs were drained from the destination by its completions but never charged to it. Its backlog fell
       short by the whole moved load, and new MSDUs were sent to it predicted milliseconds early.
     - high
     - The drain is signed. A moved completion shifts its charge from the source to the destination, and the MSDU
       counts as in flight on the destination.
     - bench run test=rebalance
   * - DR-4 Unbounded wait for a move
     - A move bound for a link that takes an assignment every cycle never found a free queue entry.
     - medium
     - Each move travels in a slot of its own, and host packets leave one entry of every queue for moves.
     - bench run test=rebalance
   * - DR-5 Stale masks in range records
     - Range records kept the mask from when the range opened. After a table write narrowed a TID's mask, a pass
       moved ranges onto a link that the mapping now forbade.
     - high
     - A move-out reads the client's current mask at T. Range records hold no masks.
     - bench run test=narrow
   * - DR-6 Moves onto degraded links, moved ranges lost
     - An idle degraded link had the least backlog and drew every move. Moved ranges had no record on their new
       link, so they could never be moved again.
     - medium
     - The destination must not be degraded, or the range stays. The move-in opens a range with a new tag on the
       destination and carries its own stamp.
     - bench run test=rebalance
   * - DR-7 TSF reset tears the count
     - A TSF reset cleared the count at once, so many Gray bits changed together and the core could sample a torn
       value. Samples of MSDUs stamped before the reset were folded as short delays.
     - medium
     - The reset state crosses on its own synchronizer, the count clears one ``tsf_clk`` cycle later, and a fence
       per link skips samples of MSDUs stamped before the reset ended.
     - bench runs test=tsf, test=resets
   * - DR-8 Unequal column density
     - Equal-width columns put the rebalancer and range column at about 83% before scan and repair (98% at 40
       entries), the update column at 65% and the west column at 14%.
     - high
     - Columns are divided by cell area at near-equal density, the rebalancer column is sized for 40 entries, and
       the columns are redrawn from the first synthesis.
     - density map and global-route congestion of the first placement, recorded in runs/
   * - DR-9 Too little loop slack for hysteresis
     - 40 ps were kept, but one carry-save level costs 65 to 100 ps at SS, and a margin gated by a last-used read
       inside the loop cycle adds 30 to 150 ps more.
     - medium
     - The base loop closes with at least 150 ps at SS. The last-used link is read at S4 with a forward from the
       loop's choice.
     - the project's loop-slack script (``make loop_slack``): 155.0 ps at placement (P3), 176.4 ps on the routed
       database of R1 and 159.6 ps on that of R2, with extracted parasitics
   * - DR-10 Compare nets lost in synthesis
     - The patch fits in 150 cells only if the compare's sum and carry vectors survive as named nets. A flat,
       remapped compare needs about 330 cells.
     - medium
     - The three compares form a module that synthesis keeps, and the patch is counted against its nets. A trace
       of the first frozen netlist found the names kept but not the cut: each sign's cone reached past the sum and
       carry nets to the operands (313, 159 and 368 cells), so an added carry-save level would have meant three new
       carry trees. Each sign is now a kept module of its own (``tse_loop_sign``), fed only by those nets.
     - the kept ``tse_loop_compare`` and ``tse_loop_sign`` modules in the base netlist, and the ECO's cell count in
       its sign-off run
   * - SR-1 One-phase move
     - Range 100 to 131 on link 0, of which MAC 0 has sent 100 to 110 when the move record reaches link 1. MAC 1
       sends 100 to 110 a second time, and it can complete 100 before MAC 0 reports it moved, so link 1's in-flight
       count goes below zero and its backlog drains before it is charged.
     - high
     - Two-phase move. The move-out goes to the source, which completes its unsent MSDUs as moved and sends a
       move-end, and only then does the move-in go to the destination. Host packets leave one queue entry for
       moves.
     - bench run test=rebalance
   * - SR-2 Range tags wrap
     - 32 clients interleaved on one link open a range for every MSDU. With 256 tags the 257th range reuses tag 0
       while range 0 is in flight, overwrites its record, and "older than" no longer orders the live tags, so a
       completion retires live ranges.
     - medium
     - Tags 0 to 254 are used in turn and at most 255 are live. While all are live, a new range gets tag 255 and is
       not tracked.
     - bench run test=tags
   * - SR-3 Stamp held the delay term
     - A MAC adds a steady 200 us (6,250 units) beyond the airtime. With the delay average x in the stamp, samples
       are 6,250 − x, so x settles at 3,125, predictions stay 100 us early, and the link degrades only at twice
       the threshold.
     - medium
     - The stamp is now + base + A, so the delay average measures the whole error of the prediction.
     - bench run test=workload (link delay averages against the MAC models' own latency)
   * - SR-4 Admission before the mask
     - ``asg0_ready`` is held low and descriptors allowed only on link 0 fill queue 0. The next descriptor's client
       allows links 1 and 2, but its mask was only known at S2, after admission, so admission counted it against
       queue 0 and refused it while queues 1 and 2 were empty. Every packet behind it waited, including a table
       write that would take link 0 out of the masks.
     - medium
     - A table stage T reads the client table one cycle before admission, which reserves only in the queues the
       mask allows. The latency becomes 8 cycles, the required maximum.
     - bench run test=stall
   * - SR-5 Move-in beside the open range
     - Link 1's open range (tag 10, client 2) stayed open while the moved range got tag 11. Later MSDUs of client 2
       extended tag 10, so a completion of a moved MSDU retired tag 10 while its MSDUs were still queued. The slot
       could also need two range writes.
     - medium
     - A move-in closes the destination's open range and becomes its open range. Tags follow record order, and a
       slot writes at most one range record.
     - bench run test=rebalance
   * - SR-6 Core reset with records outstanding
     - After a core reset alone the MACs kept completing MSDUs assigned before it. Link 0's in-flight count
       wrapped from 0 to 65535, its backlog was never cleared again, and stale tags retired new ranges.
     - high
     - Each MAC discards its outstanding records while ``rst_n`` is asserted, and IN_FLIGHT saturates at 0.
     - bench run test=resets
   * - SP-1 High-water mark trips with every stream ready
     - One descriptor a cycle, mask {0, 1, 2}, link 2 cheapest, every stream ready. At the start of each cycle
       link 2's output register holds one record and five slots in S2 to S6 allow link 2, so 1 + 5 = 6 reaches
       ``HIGH_WATER`` (6) and link 2 leaves the mask. Every seventh MSDU goes to link 1 although nothing is
       stalled.
     - medium
     - ``HIGH_WATER`` resets to 8, so a link leaves the mask only when it could not admit the descriptor.
     - bench run test=sustained (no mask reduced while every stream is ready)
   * - SP-2 A waiting move stops the host
     - ``asg0_ready`` is held low while link 0 is degraded. Queue 0 holds eight records and the pass's first
       move-out takes the ninth entry. The second move-out waits in S1, no slot enters T, and ``host_tready`` stays
       low for every link until ``asg0_ready`` rises. A move-in to a stalled destination does the same.
     - medium
     - A move slot enters T only when its queue can take it, and host packets go ahead meanwhile.
     - bench run test=stall (a pass on the stalled link)
   * - SP-3 Move-in buffers can deadlock
     - Links 0 and 1 move ranges to each other. Link 0's request buffer holds four move-ins for link 1 and link
       1's holds four for link 0. Both queues are full, and each MAC holds its assignment stream until its
       completion is taken. Neither ``cplk_ready`` rises and no move-in can be admitted.
     - medium
     - A link has at most four unanswered move-outs (answered when the move-in takes T, or by a move-end with
       nothing moved), so its four-entry buffer never fills and ``cplk_ready`` no longer depends on it. A MAC also
       takes records whether or not its completions are taken. The buffers were later replaced by the
       rebalancer's entries (BR-1).
     - bench run test=rebalance (MAC models that hold ``asgk_ready`` while a completion waits)
   * - SP-4 TSF fence set one cycle late
     - The core first sees the TSF reset state clear in cycle f. A completion taken in cycle f − 1 has t + 1 = f,
       finds the state clear and the fence not yet set, and folds now − stamp against a stamp from the old count.
       The sample can reach ±2^17 units, which moves the delay average by up to 8,192 units at weight 4 and can
       mark the link degraded.
     - medium
     - The fence is loaded from IN_FLIGHT in every cycle while the state is seen set, so it already holds in
       cycle f.
     - bench run test=tsf (a completion in each cycle around the release)
   * - SP-5 Compare one bit too narrow
     - A jammed link with B = A = 262,143 and delay 131,071 has P = 655,357, and an idle link with delay −131,072
       has P = −131,072. The difference of 786,429 wraps negative in a 20-bit carry tree, so the jammed link is
       chosen.
     - low
     - The compare is 21 bits. The ECO's new row is 21 full adders a compare, and the patch is about 133 cells.
     - bench runs test=random (operands at their clamps), test=trace
   * - SP-6 Airtime field too narrow
     - The 12-bit airtime holds at most 4,095 units (131 us). A 1500-byte MSDU at 86 Mbps (HE-MCS 7, 20 MHz, one
       stream, a common 2.4 GHz rate) takes 140 us, so its airtime cannot be reported, and every rate below about
       92 Mbps looks like 92 Mbps to the statistics.
     - medium
     - The airtime field takes the reserved bit and is 13 bits (262 us), and a MAC reports longer airtime as 8191.
       A 1500-byte MSDU is then reported exactly down to about 46 Mbps, and slower rates saturate.
     - bench run test=workload (link 0 below 92 Mbps)
   * - SP-7 Stamp window of 4.19 ms
     - Lateness is read modulo 2^18 as a signed value, so it is exact only within ±2^17 units (4.19 ms). An MSDU
       completed 5 ms after its stamp, as after an off-channel scan, gives a sample of −3.39 ms, and the link looks
       early.
     - low
     - None. The assignment record has no spare bit. The limit is stated, and the backlog, which is not drained
       while the link holds its MSDUs, still steers new MSDUs away.
     - bench run test=stall (one hold longer than 4.19 ms, 3.8 million cycles)
   * - SP-8 Move-in stamp is early for most moved MSDUs
     - 32 MSDUs with a charge of 300 units each move to idle link 2. The move-in is stamped now + 9,600, the finish
       of the last one, so they complete 9,300 to 0 units early. At weight 4 the destination's delay averages fall
       to about −4,300 units (−137 us) and are still −2,700 after the last one, which draws more MSDUs of that
       client to link 2.
     - low
     - Not fixed in this revision and listed as open. The midpoint stamp needs the sum of the moved charges in the
       move-in request, which is a change to the range and move-in formats. The bias fades with the weight once
       the moved MSDUs have completed.
     - bench run test=rebalance compares the destination's averages with the reference model only; no run
       bounds the bias
   * - SP-9 Mask or state changes between move-out and move-in
     - Client 3, TID 5 may use links 0 and 1. A pass moves a range from link 0 toward link 1, and a table write
       then allows TID 5 only on link 0 while the move-out still waits in queue 0. The move-in later sends the
       moved MSDUs to link 1, which the mapping now forbids. A destination that degrades in between is used too.
     - low
     - None. The moved completions have already charged link 1 and counted its in-flight MSDUs, just as queued
       assignments keep their link after a table write. The specification states that a move-in follows the
       choice made at its move-out.
     - bench run test=narrow (write between move-out and move-in)
   * - MC-1 Retirement frees a moved range early
     - Found by the range-pipeline model. Tag 0's range is loaded and its move-out reaches S6 while its MSDU is
       unsent, and tag 1's MSDU is already queued ahead of the move-out. The MAC completes tag 1 first, which retired
       tag 0. Tag 0 could be allocated again while its moved completion was still to come, and that late
       completion then retired every newer live range.
     - high
     - Retirement stops at the oldest live tag of a written move-out whose move-end has not been taken.
     - ``make model`` (range_pipeline), bench run test=rebalance
   * - MC-2 Move-in buffer overflow
     - Found while bringing the reference model up to date. A move-out counted as unanswered only until its
       move-end, so with the destination's stream stalled the move-ends of one pass kept filling the source's
       four-entry move-in buffer, which reached six requests with ``cplk_ready`` high.
     - medium
     - A move-out stays unanswered until its move-in takes T, so at most four requests wait per link. Since BR-1
       each request waits in its move-out's entry.
     - bench run test=rebalance (link 0's MAC stopped, pass waits at four unanswered move-outs)
   * - LR-1 IR drop at the macros
     - Sign-off of R1 measured 5.7% on VDD at the client table and 4.9% at a register file, against 3%. One or two
       M5 straps of the core's pitch crossed each macro's M4 pins, M8 straps were 21.6 um apart, and the 6 um
       client table was crossed by no M8 strap of one net.
     - high
     - Each macro has its own M5 straps 2.304 um apart with stacks to M8, and M8 straps are 6.912 um apart, so a
       strap of each net crosses every macro.
     - sign-off check ir
   * - LR-2 Tall M6 pads in the supply stacks
     - The kit's deck allows M6 at most 0.64 um across its direction. Stacks from M5 to M8 had M6 pads as tall as
       the 1.6 um M8 strap, and sign-off of R1 found 95 of them (M6.W.2).
     - medium
     - Stacks are six cuts tall.
     - sign-off check drc
   * - LR-3 Hold at input ports after extraction
     - The flow repaired hold on estimated parasitics, which read more wire capacitance than extraction. Sign-off
       of R1 found 28 endpoints at FF missing hold by up to 9.2 ps, from ``host_tdata[10]`` to its ingress
       register and alike.
     - medium
     - Global-route repair gives the registers that data inputs reach 15 ps of extra hold uncertainty. A repair
       stage on the extracted routed database was tried first and dropped, because its incremental routing
       reran the router over the whole block.
     - sign-off check slack, hold in both modes at TT and FF
   * - LR-4 Scan output unknown after reset
     - A chain that ended on a flop with no reset left its ``scan_out`` unknown in functional mode after reset.
     - low
     - Each chain ends on a flop that reset sets.
     - ``make reset_x`` on the final netlist
   * - LR-5 Last scan chain timed against the core clock
     - The functional SDC timed every ``scan_in`` against ``clk``, so the path from ``scan_in[8]`` to the first flop
       of the ``tsf_clk`` chain showed a false 965 ps setup miss at the clock tree stage.
     - low
     - ``scan_in[8]`` and ``scan_out[8]`` are timed against ``tsf_clk`` in both modes.
     - sign-off checks slack and constrained
   * - BR-1 A pass moves only four ranges
     - Bench run test=rebalance, link 0 with eleven closed ranges of six MSDUs queued at its MAC. The pass held back
       while four move-outs of the link were unanswered, and an in-order MAC answers a move-out only after
       completing every record ahead of it. The fifth move-out therefore reached the MAC after it had sent the
       later ranges, and only the first four found unsent MSDUs (22 MSDUs moved). Completions cannot wait, so the
       limit also sized the four-entry move-in buffers.
     - medium
     - Every move-out of a pass can be unanswered at once. A move-out's rebalancer entry stays until its move-in
       takes T: the move-end writes the moved sequence numbers and destination into it, and its tag stops
       retirement, which replaces the move-in buffers and the blocked-tag lists of range tracking. A new pass
       starts only when the last pass is fully answered. The change removes 270 of 1,522 flops and 925 of 9,631
       cells from the rebalancer and the three range units (Yosys generic synthesis of the RTL, before and after).
     - bench run test=rebalance (a pass on link 0 moves 64 MSDUs, 22 before); the directed run of 16 loaded
       ranges with a prompt MAC (test=moveout_pass) is not yet in the bench
   * - BR-2 Backlog creeps to the clamp while its link keeps up
     - Bench run test=random seed 2: backlogs climbed while their links kept up (worst polled 112,258 units),
       because a delivered or failed completion drained its reported airtime and not the charge that it had
       added. The difference stayed in the backlog while the link had MSDUs in flight. The loss factor in eff
       made every charge loss / 256 larger than the airtime, and an average apb lagged a drop of the real airtime
       per byte. Over that run links 1 and 2 were charged 180,403 and 209,738 units more than their reported
       airtime, of which the loss factor made 19,100 and 127,266 (the reference model's sums). With a fixed
       overhead per MSDU, which the testbench's MACs lack, the average of airtime / bytes over a mix of lengths
       also overcharges (64 and 1500 bytes at 30 units of overhead are charged 772 units for 451 of airtime).
     - high
     - Every delivered, failed or moved completion drains its charge, min(2^18 − 1, (bytes · eff) >> 10) with eff
       of its word before its own update, from the multiplier that moved charges already used. The airtime feeds
       only the apb sample, and the delay average still takes in the whole prediction error. The backlog then stays
       near the sum of the in-flight charges, off by what eff moved while they were in flight (BR-3 then found that
       drift and replaced this drain). Worst polled backlogs fell from 112,258 to 40,740 in test=random seed 2 and
       from 223,534 to 75,467 in seed 1. The drain stays at cycle t + 13.
     - worst polled backlog of bench runs test=random seed 2 (112,258 to 40,740) and test=sustained (23,082 to
       14,823); the directed run (test=creep) is not yet in the bench
   * - BR-3 Backlogs drift from the charges of the MSDUs in flight
     - A completion drained bytes times its word's eff as the word stood at the completion, which differs from the
       charge that priced the MSDU whenever the word changed in between, and a moved MSDU was added to its
       destination at the source's eff and drained there at the destination's. With one client sending bursts of
       forty 64-byte and forty 1500-byte MSDUs, the backlog grew by about 23,000 units every ten bursts with
       IN_FLIGHT near 9. Moving 63 MSDUs of 1500 bytes from a link at eff 2033 to one at eff 128 left 178,455 units
       on the destination with 309 units in flight, so new MSDUs went to a link that was really queued.
     - high
     - Each link counts its bytes in flight Y, and every eight cycles a divider forms the drain rate R = B · 1024 /
       Y. A completion drains (bytes · R) >> 10, its bytes' share of the backlog, and a moved MSDU is charged on
       its destination at that link's R. Any difference between charges and drains is then spread over the bytes
       in flight and decays as they turn over.
     - bench run test=creep,backlog_bursts,backlog_moves,backlog_moves_back (a backlog within 5/4 of the charges in
       flight plus 64 units at every burst end, no growth from burst 19 to 60, the client-9 descriptor on link 2, no
       zero backlog with MSDUs in flight) and the bench-wide backlog bound
   * - BR-4 Streams open at the edge after rst_n falls
     - rst_n falling 50 to 1050 ps after an edge, with traffic on every port: at the next edge host_tready, every
       cplk_ready and every asgk_valid were still high, because their registers see the synchronous core reset only
       at that edge, so a descriptor, a completion and a record on each link transferred into a reset.
     - medium
     - The three kinds of output are gated by rst_n itself. The gate path is bounded to one period after rst_n's
       input delay less the output budget, and the host and the MACs share rst_n.
     - bench run test=resets,reset_edges (rst_n falling 50 to 1050 ps after an edge) and the bench-wide assertion at
       every edge at which rst_n is low
   * - BR-5 Retirement passes an unanswered move-out after a wrapped pass
     - With all 255 tags live and the open range untracked, a pass from a live load mark walked past the newest
       tag into the oldest. The retirement stop took the first blocking entry in entry order, so a completion
       retired tags 5 to 7 while tag 5's move-out was unanswered, and tag 5 was allocated again.
     - high
     - Loading stops before the next free tag when it reaches that tag from the tag before, so a pass never wraps.
       An entry whose range retired after its read blocks nothing, so the blocking entries are in allocation
       order and the first of them is the oldest.
     - bench run test=moveout_pass,wrapped_pass,mark_wrap,... (wrapped_pass: nothing retires and LIVE_RANGES stays
       255; mark_wrap: a pass from a mark in a full window stops before the next free tag)
   * - BR-6 A stale load mark skips ranges that no pass loaded
     - The mark was a bare tag. After its tag retired and was allocated again to a new range, the next pass started
       there and skipped every older live range, all of them unloaded (pass 2 wrote 2 move-outs instead of 16).
     - high
     - The mark has three states. It is held when its tag is live as it is set and let go when that tag retires,
       it is ahead when it is the next free tag (the pass then loads nothing until the tag is allocated), and no
       mark is kept when retirement overtook the walk.
     - bench run test=moveout_pass,...,stale_mark,stale_mark_small,retire_stop (pass 2 writes 16 move-outs for tags 3
       to 18; an ahead mark loads nothing)
   * - CR-1 Drain rate sampled one MSDU short
     - B counts an assignment at S5 and Y at S6. With one 1500-byte MSDU every 32 cycles and the sample phase on
       the S6 cycle, every sample paired a B with the new charge with a Y without its bytes, and B stayed one
       charge short, 0 for 11 cycles in every 32 with an MSDU in flight.
     - high
     - The sample takes Y plus the length that joins it in the same cycle.
     - the backlog tests of BR-3
   * - CR-2 Moved charges carried at the source's price
     - 63 moved MSDUs priced at the source's 2 units a byte put about 185,000 units on a destination where they cost
       0.125 a byte. The move-in's stamp then lay beyond the ±2^17 lateness range, its lateness read as about
       +92,000, and the destination degraded at the reset DELAY_THRESHOLD.
     - high
     - A moved MSDU is charged on its destination at the destination's drain rate. The rate is the destination's
       average, so a moved client whose airtime differs from it is priced off by the difference while its MSDUs
       are in flight (specification, "Statistics and drains").
     - the backlog tests of BR-3
   * - CR-3 Drain rate of an idle link
     - With a rate of 0 from an idle sample, the first completions after a link started drained nothing (B up to
       2,250 above the 6,000 units in flight with a one-cycle MAC), or drained twice their share from the first
       busy sample, and B rang for about 250 cycles.
     - medium
     - A sample with nothing in flight keeps the last rate, and the rate is 256 (the reset eff) after reset.
       Transients with MACs faster than about ten cycles remain and are stated in the specification.
     - the backlog tests of BR-3
   * - CR-4 Reset gate behind the synchronizer
     - Gating the stream outputs with the synchronizer's output made the fall a path through an asynchronous set
       arc, which the timer does not trace, so the constraint for it matched no path; the plain one-period rule
       also cannot be met for a fall just before an edge.
     - high
     - Gate with rst_n itself and bound that path (one period after rst_n's input delay, less the output budget).
       The documents state when the partners see the outputs fall.
     - constraints, section "Resets"; the reset tests of BR-4
   * - CR-5 Load mark set on a retired tag
     - A pass overtaken by retirement stopped at a tag that had already retired. A mark held there is never let go,
       since its tag never goes from live to not live, and when the tag came back the next pass skipped 26 ranges.
     - high
     - No mark is kept when the stop tag is neither live nor the next free tag (BR-6).
     - the mark tests of BR-6
   * - CR-6 Ranges loaded twice
     - A mark at the next free tag is not live, so the next pass started at the oldest tag and loaded the last
       pass's ranges again, spending the pass on ranges with nothing to move.
     - medium
     - An ahead mark loads nothing until its tag is allocated (BR-6).
     - the mark tests of BR-6

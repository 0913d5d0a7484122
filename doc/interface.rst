Interface of the traffic steering engine
========================================

The engine ``tse`` has one host stream on its west edge, a completion stream and an assignment stream for each of
its three links on its east edge, two clocks with their resets, and scan ports. Link 0 is the 2.4 GHz radio, link 1
the 5 GHz radio and link 2 the 6 GHz radio. This document fixes everything that can be seen at the ports: the
packet and record formats, the configuration registers, the timing of every effect that a later transfer can
observe, and the outcome wherever two requests meet on one address or resource. A model written from it must
match the RTL cycle for cycle.

Cycle numbers count rising edges of ``clk``. "Cycle *n*" is the clock period that ends with edge *n*, and a
transfer "in cycle *n*" has valid and ready high during that period, so it completes at edge *n*. A register
"loaded at the end of cycle *n*" shows its new value during cycle *n* + 1.

Ports
-----

=====================  =====  =====  ===============================================================
Port                   Dir    Width  Function
=====================  =====  =====  ===============================================================
``clk``                in     1      core clock, 900 MHz, the only frequency specified
``rst_n``              in     1      core reset, active low, asserted asynchronously
``tsf_clk``            in     1      TSF reference, 100 MHz, asynchronous to ``clk``
``tsf_rst_n``          in     1      TSF reset, active low, asserted asynchronously
``host_tvalid``        in     1      host stream valid
``host_tready``        out    1      host stream ready
``host_tdata``         in     128    host packet
``cplk_valid``         in     1      completion stream of link k (k = 0, 1, 2) valid
``cplk_ready``         out    1      completion stream of link k ready
``cplk_data``          in     64     completion record of link k
``asgk_valid``         out    1      assignment stream of link k valid
``asgk_ready``         in     1      assignment stream of link k ready
``asgk_data``          out    96     assignment stream record of link k
``scan_en``            in     1      scan shift enable, 0 in functional mode
``test_mode``          in     1      test mode, 0 in functional mode
``scan_in``            in     9      scan chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``tsf_clk``
``scan_out``           out    9      scan chain outputs
=====================  =====  =====  ===============================================================

Every stream is a valid/ready handshake. A source keeps valid and data stable until the transfer. Except in a
core reset, which lowers ``asgk_valid`` at once, the engine never lowers ``asgk_valid`` or changes ``asgk_data``
before the transfer. Its ready outputs depend on no input in the same cycle except ``rst_n``, which lowers them at
once (``host_tready`` and ``cplk_ready`` come from registers, gated by ``rst_n``).

In the RTL ``scan_out`` is driven low and ``scan_in`` is unread. The chains are stitched during layout.

Host packets
------------

Bits 127:126 of ``host_tdata`` are the opcode. Fields not listed are ignored.

======  ==========================
Opcode  Packet
======  ==========================
00      descriptor
01      configuration write
10      configuration read
11      reserved; taken and discarded with no other effect
======  ==========================

Descriptor:

=========  ===========  =========================================================
Bits       Field        Meaning
=========  ===========  =========================================================
31:0       ``handle``   host buffer handle, passed through to the assignment
45:32      ``length``   MSDU length in bytes
57:46      ``seq``      sequence number
61:58      ``tid``      traffic identifier, 0 to 15
66:62      ``client``   client index, 0 to 31
=========  ===========  =========================================================

The MSDUs of one client and TID that are in flight must carry distinct sequence numbers. A move-in names its
MSDUs by client, TID and sequence range only, so only then can the destination MAC tell them apart.

Configuration write and read:

=========  ===========  =========================================================
Bits       Field        Meaning
=========  ===========  =========================================================
63:0       ``data``     write data (ignored in a read)
79:64      ``address``  register or table address
=========  ===========  =========================================================

The access category of a TID follows IEEE 802.1D on ``tid[2:0]``: TIDs 1 and 2 are background (AC 0), 0 and 3 best
effort (AC 1), 4 and 5 video (AC 2), 6 and 7 voice (AC 3). ``tid[3]`` does not change the access category.

Assignment stream records
-------------------------

Bits 95:94 of ``asgk_data`` give the record type. Bits not listed are 0.

====  ===============  =====================================================
Type  Record           Stream
====  ===============  =====================================================
00    assignment       the chosen link
01    move-out         the source link of a moved range
10    move-in          the destination link of a moved range
11    read response    link 0 only
====  ===============  =====================================================

Assignment:

=========  ===========  ===============================================================
Bits       Field        Meaning
=========  ===========  ===============================================================
31:0       ``handle``   from the descriptor
45:32      ``length``   from the descriptor
57:46      ``seq``      from the descriptor
61:58      ``tid``      from the descriptor
66:62      ``client``   from the descriptor
74:67      ``tag``      range tag on this link (255: untracked range)
92:75      ``stamp``    predicted delivery time, 32 ns units, modulo 2^18
93         ``changed``  1 when this link differs from the client's last-used link
=========  ===========  ===============================================================

Move-out (asks the source MAC to give up the range's unsent MSDUs):

=========  ===========  ===============================================================
Bits       Field        Meaning
=========  ===========  ===============================================================
11:0       ``first``    first sequence number of the range
23:12      ``last``     last sequence number of the range
25:24      ``dest``     destination link
61:58      ``tid``      TID of the range
66:62      ``client``   client of the range
74:67      ``tag``      the range's tag on this (source) link
=========  ===========  ===============================================================

Move-in (gives the destination MAC the MSDUs that the source gave up):

=========  ===========  ===============================================================
Bits       Field        Meaning
=========  ===========  ===============================================================
11:0       ``first``    first moved sequence number
23:12      ``last``     last moved sequence number
25:24      ``source``   source link
61:58      ``tid``      TID
66:62      ``client``   client
74:67      ``tag``      the moved range's new tag on this link (255: untracked)
92:75      ``stamp``    predicted delivery time for the moved MSDUs
=========  ===========  ===============================================================

Read response:

=========  ===========  ===============================================================
Bits       Field        Meaning
=========  ===========  ===============================================================
63:0       ``data``     read data
79:64      ``address``  the address that was read
=========  ===========  ===============================================================

Completion records
------------------

Bits 63:62 of ``cplk_data`` are the status.

=========  ============  ==============================================================
Bits       Field         Meaning
=========  ============  ==============================================================
17:0       ``stamp``     echoed stamp of the MSDU's assignment or move-in record
25:18      ``tag``       echoed range tag
29:26      ``tid``       echoed TID
34:30      ``client``    echoed client
48:35      ``bytes``     MSDU length in bytes, as in its record
61:49      ``airtime``   airtime used, 32 ns units, saturating at 8191
63:62      ``status``    00 delivered, 01 failed, 10 moved, 11 move-end
=========  ============  ==============================================================

A moved completion has no airtime. It carries the destination link in bits 50:49. A move-end completion answers
a move-out record: bits 11:0 hold the first moved sequence number, ``bytes`` holds the number of MSDUs moved (0
when none was), bits 50:49 the destination, and ``tag``, ``tid`` and ``client`` echo the move-out record.

Obligations of a lower MAC
~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine relies on these rules, and the testbench's MAC models keep them.

- Every MSDU of an assignment or move-in record gets exactly one completion: delivered, failed or moved.
  A move-out record gets exactly one move-end completion. A read response gets none.
- Completions come in the order of the link's records, with one exception. The MSDUs that a move-out gives up
  are completed as moved at the place of the move-out record, followed by its move-end.
- A move-out names its range by tag, client, TID and sequence range. The range's MSDUs are those whose records
  carry the move-out's tag, client and TID and a sequence number in its span (``first`` to ``last``, modulo 4096).
  The MAC gives up the range's MSDUs that it has not started to send, which are always the last ones of the range
  in sequence order. The MSDUs it gives up are completed as moved in sequence order.
- While ``rst_n`` is asserted, each MAC discards every outstanding record and never completes it.
- A delivered, failed or moved completion reports the MSDU's length from its record in ``bytes``, even when
  fewer bytes were sent, because the drain and the count of bytes in flight are computed from it.
- A MAC takes records on its assignment stream whether or not its completions are being taken, so that
  ``asgk_ready`` never waits on ``cplk_ready``. Airtime above 8191 units is reported as 8191.
- A moved completion names a destination other than its own link and other than 3. The engine's response to one
  that breaks this rule is not specified.

Configuration registers
-----------------------

A register write takes effect at the end of the cycle in which the write is admitted (stage S1). A read returns
the register's value during the read's S2 cycle. Unlisted addresses read as 0 and ignore writes. Read-only
registers ignore writes.

============================  ======  ==================  ==============================================
Address                       Access  Reset               Contents
============================  ======  ==================  ==============================================
0x0000 to 0x003F              RW      0x0FFFFFF           client table, see below
0x0100 ``DELAY_THRESHOLD``    RW      3125                [17:0] link delay average above which a link degrades
0x0101 ``LOSS_THRESHOLD``     RW      64                  [7:0] link loss average above which a link degrades
0x0102 ``AVG_WEIGHTS``        RW      0x444               [3:0] delay, [7:4] airtime per byte, [11:8] loss
0x0103 ``HIGH_WATER``         RW      8                   [3:0] queue high-water mark
0x0104 ``HYST_MARGIN``        RW      0                   [7:0] hysteresis margin, 32 ns units (hysteresis revision;
                                                          reserved in the base, which reads 0 and ignores writes)
0x0105 ``REBALANCE_CTRL``     RW      0x1001              [0] enable, [13:8] moves per pass (limit)
0x0200 + k ``BACKLOG``        RO      0                   [17:0] backlog B[k] of link k
0x0204 + k ``IN_FLIGHT``      RO      0                   [15:0] MSDUs in flight on link k
0x0208 ``LINK_STATE``         RO      0                   [2:0] degraded, [5:3] pass pending, [7:6] link of the latest pass (0 after reset), [8] pass active
0x020C + k ``LINK_DELAY``     RO      0                   link k's delay average, sign-extended to 64 bits
0x0210 + k ``LINK_LOSS``      RO      0                   [7:0] link k's loss average
0x0214 + k ``LIVE_RANGES``    RO      0                   [8:0] range tags in use on link k
0x0218 ``DROPPED``            RO      0                   [15:0] descriptors dropped for an empty mask, wraps
0x1000 to 0x117F              RO      see below           statistics word, address 0x1000 + 128·k + 4·client + AC
============================  ======  ==================  ==============================================

The reset value of the moves-per-pass limit is ``REBALANCE_ENTRIES`` (16 in this revision). A larger written limit
acts as ``REBALANCE_ENTRIES`` and reads back as written.

Client table
~~~~~~~~~~~~

Word 2·client + h holds the TID-to-link masks of TIDs 8·h to 8·h + 7, three bits a TID: bits 3·i + 2 to 3·i hold
the mask of TID 8·h + i, and bit k of a mask allows link k. Bits 27:24 are stored and read back, with no other
effect. Bits 63:28 of a write are ignored.

Statistics word
~~~~~~~~~~~~~~~

Each link keeps a 64-bit word for each client and access category.

=========  ===========  ==========================================================================
Bits       Field        Meaning
=========  ===========  ==========================================================================
17:0       ``delay``    delay average, signed, 32 ns units
33:18      ``apb``      airtime per byte average, unsigned, 32 ns units with 10 fraction bits
41:34      ``loss``     loss average, unsigned fraction with 8 fraction bits
57:42      ``eff``      effective airtime per byte, min(65535, (apb · (256 + loss)) >> 8)
63:58      —            0
=========  ===========  ==========================================================================

After reset every word holds delay 0, apb 256, loss 0 and eff 256.

Operation
---------

Pipeline
~~~~~~~~

Host packets enter a two-entry ingress buffer. ``host_tready`` is high when the engine is out of reset and
initialized and the buffer holds fewer than two packets at the start of the cycle. Every cycle, one slot can enter the
pipeline at the table stage T. The slot is taken, in this order of priority, by a move-in request, a bubble
requested by the rebalancer, a move-out of the rebalancer, or the oldest host packet in the buffer. No slot enters
T while S1 holds a slot that is not admitted. A move-in or move-out takes T only when occupancy + pending of its
link (see Admission) is below 8 at the start of the cycle, so that it is always admitted at S1 in the next cycle.

=====  ===============================================================================================
Stage  Work
=====  ===============================================================================================
T      client-table access (read for descriptors, move-outs and table reads, write for table writes)
S1     mask selected; admission; copy-A statistics reads issued in the cycle of admission
S2     statistics words captured; read data captured
S3     cost multiply, first half
S4     cost multiply, second half; charge A[k] and prediction C[k] registered; last-used link read
S5     link-choice loop
S6     record built, range tracking updated, record written to its queue
S7     output register drives ``asgk_data``
=====  ===============================================================================================

A descriptor taken in cycle 0 with an empty pipeline and idle queues enters T in cycle 1, S1 in cycle 2 (where it
is admitted), and its assignment is valid on its stream in cycle 8. A slot spends exactly one cycle in each stage
from S2 to S6. Bubbles, move-ins and configuration writes without a table access pass T with no access.

Admission
~~~~~~~~~

Each link k has an output queue of capacity 9: the output register and eight entries behind it. occupancy[k]
counts the records in queue k, output register included. pending[k] counts the slots in S2 to S6 whose admitted
mask includes k. Both are taken at the start of the cycle. A link is above high water when occupancy[k] + pending[k]
is at least ``HIGH_WATER``.

- Descriptor: its mask is the table mask of its TID. Links above high water are removed from it while at least one
  allowed link would remain; if every allowed link is above high water the mask is kept whole. The descriptor is
  admitted when occupancy[k] + pending[k] < 8 for every k in that reduced mask. An empty mask is admitted at once,
  produces no record, and counts in ``DROPPED`` at S6.
- Configuration read: mask {0}, admitted on the same rule.
- Configuration write and reserved opcode: admitted at once, mask empty.
- Move-out: mask {source}, admitted when occupancy + pending < 9. Move-in: mask {destination}, same rule.
- Bubble: admitted at once, mask empty.

Host packets thus always leave one entry of every queue for a move. The admitted mask of a slot counts in pending
until the slot leaves S6.

Output queues
~~~~~~~~~~~~~

At S6 a slot writes at most one record, into one queue. Records leave each queue in the order in which they were
written. A record written at the end of cycle *n* goes straight into the output register when the queue is
otherwise empty and the output register is empty or transfers in cycle *n*; it is then valid in cycle *n* + 1.
Otherwise it joins the queue, and the output register reloads from the head of the queue at the end of every
cycle in which it is empty or transfers.

Link-choice loop
~~~~~~~~~~~~~~~~

The loop keeps an 18-bit backlog B[k] for each link, in 32 ns units. For a descriptor, each link's stage S4 registers

- the charge A[k] = min(2^18 − 1, (length · eff[k]) >> 10), and
- the prediction C[k] = A[k] + delay[k], a signed value,

where eff and delay are fields of the statistics word of link k for the descriptor's client and access category,
read from copy A in the admission cycle.

In every cycle, whatever slot is in S5, the loop takes base[k] = 0 when IN_FLIGHT[k] is 0 at the start of the
cycle, and base[k] = B[k] otherwise. For a descriptor with a non-empty mask it computes P[k] = base[k] + C[k] for
each allowed link and chooses the link j with the smallest P (signed), the lowest link on a tie. At the end of the cycle

- B[k] = clamp(base[k] + A[k] − D[k]) for the chosen link and clamp(base[k] − D[k]) for the others, where clamp
  limits to 0 and 2^18 − 1 and D[k], the signed drain of the cycle, is the charge of link k's delivered, failed or
  moved completion whose drain acts in this cycle less the destination charges of the other links' moved
  completions whose destination is k and whose drain acts in this cycle (see "Completions, statistics and drains");
- IN_FLIGHT[j] counts the new MSDU (together with any change from completions in the same cycle);
- the client's last-used link becomes j.

The assignment is stamped with now + base[j] + A[j] modulo 2^18, using ``now`` of the S5 cycle. The stamp
leaves out the delay term, so that the delay average measures the whole error of the prediction.

For a move-out in S5 the loop chooses the destination: among the links allowed by the client's current mask (read
at T), not degraded and not the source, the one with the smallest base[k], the lowest on a tie. When there is none,
no record is written and the range stays. For a move-in in S5 the stamp is now + base[d]. Neither charges a backlog.

The ``changed`` bit of an assignment compares j with the client's last-used link as it stands after every earlier
slot's S5 (the loop forwards the choice of the slot just ahead). After reset no client has a last-used link, so the
first assignment of each client has ``changed`` set. Moves do not change the last-used link.

Hysteresis revision
~~~~~~~~~~~~~~~~~~~

The hysteresis revision changes only how the loop chooses among the allowed links of a descriptor. Everything
else, including the write-back, the stamp, the ``changed`` bit and the last-used link, follows the chosen link j as
above. ``HYST_MARGIN`` is written and read like every register, and its read response returns on link 0.

The held link H of a descriptor in S5 is the client's last-used link as the ``changed`` bit sees it, provided the
client has one and that link is not degraded in the S5 cycle. Otherwise there is no held link. The loop ranks
each allowed link k by Q[k] = P[k] + ``HYST_MARGIN`` when a held link exists and k is not H, and by Q[k] = P[k]
otherwise, and it chooses the smallest Q, the lowest link on a tie. This gives the following rules.

- A link below H in number takes the MSDU when its P is smaller than P[H] by at least the margin. A link above H
  takes it only when its P is smaller by more than the margin.
- A client with no last-used link since reset, or whose last-used link is degraded, is served as in the base.
- When H is outside the descriptor's admitted mask (after the high-water reduction), every allowed link ranks at
  P + margin, so the choice is the base's.
- At a margin of 0, Q equals P on every link, so the choice is the base's in every case. With ``HYST_MARGIN`` at 0
  the two revisions give the same outputs cycle for cycle, reads of 0x0104 included.
- Move-outs and move-ins do not use the margin.

For example, client 4 last used link 1, and P[0] = 1000 and P[1] = 1040 units. At a margin of 50, Q[0] = 1050 and
the MSDU stays on link 1. At 40 the two tie and link 0 takes it, and at 30 link 0 takes it as well. Had the client
last used link 0 with the predictions the other way round, link 1 would take the MSDU at 30 but not at 40.

A descriptor uses the margin as it stands during its S5 cycle. A write admitted at S1 in cycle n loads the register
at the end of cycle n, so the slots in S2 to S4 during cycle n, which were admitted in cycles n − 3 to n − 1,
already use the new margin, and a slot admitted in cycle n − 4 or earlier uses the old one.

Completions, statistics and drains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cplk_ready`` is high when the engine is out of reset and initialized. A completion taken on link k in cycle t has
these effects.

- Cycle t + 1: the tag retires ranges (see Range tracking), and the delay sample is formed as the lateness
  ``now − stamp`` modulo 2^18, read as a signed 18-bit value, with ``now`` of cycle t + 1. A move-end updates
  its move-out's entry in the rebalancer at the end of cycle t + 1.
- End of cycle t + 10: link k's own delay and loss averages are updated. ``LINK_STATE`` degraded bits follow at the
  end of cycle t + 11.
- End of cycle t + 11: the statistics word of (client, access category) on link k is written to copies A and B. A
  copy-A lookup issued in cycle t + 11 reads the old word, one issued in cycle t + 12 or later reads the new one.
  Successive completions of one word on one link each see all earlier ones.
- Cycle t + 13: the completion's drain acts in the loop, and IN_FLIGHT and the bytes in flight Y change.

Each average moves by new = old + ((sample − old) >>> w), with the arithmetic shift rounding toward minus
infinity and w the field's weight from ``AVG_WEIGHTS`` as it stands in cycle t + 9, for the word and for the link
averages alike.

=============  ============================================================  ============================
Status         Samples folded into the word and the link averages            Changes in cycle t + 13
=============  ============================================================  ============================
delivered      delay (unless fenced), apb = min(65535, (airtime << 10) /      D[k] += charge,
               bytes) when bytes > 0, loss 0                                  IN_FLIGHT[k] − 1,
                                                                             Y[k] − bytes
failed         loss 255                                                      D[k] += charge,
                                                                             IN_FLIGHT[k] − 1,
                                                                             Y[k] − bytes
moved          none                                                          D[k] += charge,
                                                                             D[dest] −= charge at dest,
                                                                             IN_FLIGHT[k] − 1,
                                                                             IN_FLIGHT[dest] + 1,
                                                                             Y[k] − bytes,
                                                                             Y[dest] + bytes
move-end       none                                                          none
=============  ============================================================  ============================

The charge of a delivered, failed or moved completion of link k is min(2^18 − 1, (bytes · R[k]) >> 10), with the
link's drain rate R[k] (below) as it stands during cycle t + 9. A moved completion's charge at its destination d is
min(2^18 − 1, (bytes · R[d]) >> 10), with R[d] as it stands during the same cycle, so a moved MSDU is priced on
its destination at that link's own rate. The statistics word's eff prices each descriptor at S4 and enters no
drain. eff is recomputed from apb and loss whenever they change. The reported airtime feeds only
the apb sample and never the drain. The link delay and loss averages use the same weights and samples as the words.
Division rounds toward zero. IN_FLIGHT takes the net change of its cycle, saturated at 0 and at 65535.

Each link counts its bytes in flight in Y[k], 30 bits, 0 after reset. At the end of every cycle Y[k] is loaded
with clamp(Ybase[k] + L[k] + M[k] − O[k]), where clamp limits to 0 and 2^30 − 1 and

- Ybase[k] is 0 when IN_FLIGHT[k] is 0 during the cycle and Y[k] otherwise, as base[k] is for B[k],
- L[k] is the ``length`` of the descriptor in S6 in the cycle when its chosen link is k, and 0 otherwise,
- O[k] is the ``bytes`` of link k's delivered, failed or moved completion whose drain acts in the cycle (its cycle
  t + 13), and 0 otherwise,
- M[k] is the sum of the ``bytes`` of the other links' moved completions whose destination is k and whose drain
  acts in the cycle, and 0 otherwise.

Y thus counts an assignment at the end of its S6 cycle, one cycle after IN_FLIGHT does.

Each link also keeps a drain rate R[k], 16 bits, unsigned, in 32 ns units a byte with 10 fraction bits like apb and
eff, and 256 after reset (the reset eff). A phase count runs modulo 8. The core reset clears it, so it is 0 in the
first cycle after the reset, and it advances by one at the end of every cycle. Initialization takes 128 cycles, so
the phase is also 0 in the first cycle in which ``host_tready`` is high after a reset. In every cycle whose phase is
0, B[k] and Y[k] + L[k] as they stand during that cycle are sampled, so that the sample counts the assignment that
B[k] took at S5 and Y[k] takes at the end of S6. At the end of the next cycle whose phase is 0, eight cycles later,
R[k] is loaded from that sample with min(65535, floor(B · 1024 / (Y + L))), or keeps its value when the sampled
Y + L is 0. A sample taken during reset has Y + L = 0. R[k] during cycles n + 9 to n + 16 therefore comes from the
sample of cycle n. A completion thus drains about its bytes' share of the backlog, B[k] · bytes / Y[k].

Link k is degraded while its delay average, a signed value, exceeds ``DELAY_THRESHOLD``, taken as unsigned (so a
negative average never degrades a link), or its loss average exceeds
``LOSS_THRESHOLD``. The degraded bits are a register, loaded at the end of every cycle from the averages and
thresholds as they stand during that cycle. The move-out's destination choice at S5 uses the bits as they stand
during the S5 cycle.

Time
~~~~

The TSF domain holds a 22-bit count of ``tsf_clk`` cycles (10 ns) and its Gray code, both registers, loaded at
the same edge so that they always agree. The core samples the Gray code at each edge of ``clk`` through a two-flop
synchronizer, converts it to binary in the next register and forms ``now`` = (count · 5) >> 4 modulo 2^18 in a
fourth, so ``now`` during cycle *n* reflects the Gray code as it stood at edge *n* − 4. ``now`` counts in 32 ns
units.

Twenty-two bits are the fewest that ``now`` needs. The count wraps after 2^22 ticks, which is exactly 5 · 2^18
units of ``now``, so ``now`` passes from 2^18 − 1 (count 2^22 − 1) to 0 (count 0) as it does at any other carry,
and the Gray code still changes in one bit. A narrower count would make ``now`` jump at its wrap.

Range tracking
~~~~~~~~~~~~~~

A range is a run of consecutive sequence numbers of one client and TID on one link, of at most 2048 MSDUs. Each
link holds its open range in flops and keeps closed ranges in its 256-word range memory at the address of their
tag. Tags 0 to 254 are used in turn; tag 255 marks an untracked range, which is never stored, moved or retired.
A range's tag is allocated when it opens. LIVE_RANGES counts allocated tags that have not retired. When it is 255,
a new range gets tag 255.

At S6 an assignment to link j extends j's open range when the client and TID match, ``seq`` is the range's last
sequence number plus one (modulo 4096) and the range holds fewer than 2048 MSDUs. Otherwise the open range closes
(its record is written to memory unless its tag is 255) and a new range opens with the MSDU. A move-in closes the
destination's open range in the same way, and the moved MSDUs become the destination's open range with a newly
allocated tag. Each slot thus writes at most one range record.

A range record holds bits 4:0 client, 8:5 TID, 20:9 first sequence number and 31:21 the number of MSDUs minus one.

A delivered, failed or moved completion whose tag is live and newer than the oldest live tag retires older tags at
the end of its cycle t + 1. It retires every tag older than its own, except that it never retires the tag of a
range whose move-out has been written at S6 and whose move-end has not yet been taken, nor any tag after that one.
The block holds from the cycle after the move-out's S6 cycle to the end of cycle t + 1 of its move-end. Of the
blocked ranges, the one whose tag comes first in allocation order, counted from the oldest live tag, stops
retirement. A range that retires at any time from the cycle in which the pass reads it to the start of the cycle
after its move-out's S6 cycle has nothing left to move and is not blocked, even if its tag is allocated again to a
newer range before the move-out is written or before the move-end. Other tags (255, tags no longer
live, and every move-end) retire nothing. "Newer" and "older" count positions in the allocation order from the
oldest live tag. The newest range retires only when a newer one completes, so LIVE_RANGES stays at 1 or more once a
link has been used.

Rebalancer
~~~~~~~~~~

A pass for link k becomes pending at the end of the first cycle in which ``LINK_STATE`` shows k degraded after a
cycle in which it did not. Passes run one at a time while ``REBALANCE_CTRL`` bit 0 is set. At the end of a cycle in
which no pass is active, a pass is pending and every move-out of the earlier passes was answered by the start of
the cycle, the lowest pending link's pass becomes active and its pending bit clears. A new degraded edge in the
cycle in which the link's pass becomes active sets its pending bit again.

A pass on link s first loads ranges into its flop entries. A link's load mark is the first tag after the last one
that a pass of the link loaded. It is held until that tag retires, and a pass starts there only while it is held.
Exactly, when a pass stops loading after at least one read, the mark is set to the tag at which it stopped. If that
tag is the link's next free tag, the mark is ahead, since every live range has then been loaded, and it is held from
the cycle after a range is allocated the tag. If the tag is live, the mark is held. Otherwise retirement overtook
the walk, no live range has been loaded, and no mark is kept. A held mark is let go at the end of the first cycle in
which its tag is not live though it was live in the cycle before. No mark is kept after reset. The start tag is
chosen from the tags live during the pass's first load cycle, the cycle after it becomes active, and again in each
load cycle until a read is granted. The pass starts at the load mark when the mark is held and its tag is live in
that cycle, loads nothing when the mark is ahead, and otherwise starts at the oldest live tag.

The pass takes tags in order from there and stops before the open range's tag, at the first tag that is not live,
before the link's next free tag when the walk reaches it from the tag before (which is the oldest live tag when all
255 are live, so a pass never walks past the newest tag into the oldest), or when it holds as many entries as the
moves-per-pass limit. In each cycle of this phase it reads the next tag's record unless S6 writes a range record
into that memory in the same cycle, and the record loads an entry at the end of the next cycle. A refused read is
made again in the next cycle, at the same tag once a read has been granted, so a refused first read only delays the
pass. Every fourth refused read in a row requests one bubble slot, which reaches S6 with no write, and restarts the
count of refusals. A request made while a requested bubble still waits for T is absorbed, and one made in the cycle
in which the waiting bubble takes T stands. The count also restarts when a read is granted. A pass that loads no
entry ends at the end of the cycle in which loading stops.

In the cycle after the last entry loads (or at once when none loaded), the pass requests a move-out slot for the
first entry. It requests one slot a cycle, for each entry in order, whenever no slot of higher priority takes T,
and ends at the end of the cycle in which its last move-out enters T. Every move-out of a pass can therefore be
unanswered at once. A move-out is answered at the end of the cycle in which its move-in enters T, at the end of
cycle t + 1 of a move-end that reports no moved MSDU, or at the end of its S6 cycle when it found no destination.
Clearing the enable bit lets an active pass finish. Passes still become pending while it is clear, and none becomes
active until it is set again.

A move-out whose destination exists is written to the source's queue. The source MAC then completes the range's
unsent MSDUs as moved and sends the move-end. Move-ends of the pass's link answer its written move-outs in entry
order. A move-end that reports at least one moved MSDU turns its entry into a move-in request for the
destination, with the moved sequence numbers (first to first + count − 1). The entry holds the request until the
move-in enters T, so every unanswered move-out has room for its answer and ``cplk_ready`` never waits for it.
Move-in slots are served before any other slot, in entry order. A move-end that reports no moved MSDU has bits
11:0 free and makes no request.

Because the destination's record is sent only after the source has finished with the whole range, the
destination never completes a moved MSDU before the source has reported it moved, so its in-flight count and
backlog already hold it.

Resets and initialization
-------------------------

Each clock has its own reset, asserted asynchronously and released through a two-stage reset synchronizer. In test
mode the synchronized resets follow ``rst_n`` and ``tsf_rst_n`` directly.

``rst_n`` must be held low for at least 4 ``clk`` cycles while ``clk`` runs. ``host_tready``, every ``cplk_ready``
and every ``asgk_valid`` are gated by ``rst_n`` itself, so they are low at every edge at which ``rst_n`` is low,
from the first. The gate is combinational. At the partners, a fall of ``rst_n`` within its input delay after an edge
(integration notes, port timing) is seen by the edge after next, and a fall at any other time within two ``clk``
periods. The host and the MACs are reset by the same ``rst_n`` and discard a transfer made while it is low. Reset
empties the ingress buffer, the pipeline, the queues, range tracking and the rebalancer with its entries, and
returns every register to its reset value. After release the core writes the reset word into all 128 addresses of
the six statistics memories and the reset value into all 64 client-table words, which takes 128 cycles, and the
three kinds of port stay closed until then. ``host_tready`` and ``cplk_ready`` rise at the 130th rising edge of
``clk`` at which ``rst_n`` is high (the 128th in test mode). A core reset alone leaves the TSF count running.

``tsf_rst_n`` must be held low for at least 2 ``tsf_clk`` cycles while ``tsf_clk`` runs. The TSF domain's reset
state is a register set while its synchronized reset is asserted. The count is cleared one ``tsf_clk`` cycle after
the state is set and counts again from the edge after the state clears. The state crosses to the core through a
synchronizer of its own (two flops, so the core sees in cycle *n* the state at edge *n* − 2). A completion whose
cycle t + 1 finds the seen state set folds no delay sample. At the end of every cycle in which the seen state is
set, the fence of each link is loaded with the value that IN_FLIGHT[k] takes at the end of that cycle. In other
cycles each delivered, failed or moved completion counts the fence down by one (a fence at 0 stays at 0) at the end
of its cycle t + 1, and one whose cycle t + 1 finds the fence above zero folds no delay sample. A TSF reset alone
stops no port.

Where requests meet
-------------------

===============================================  ==========================================================================
Case                                             Outcome
===============================================  ==========================================================================
copy-A lookup and update write, one address,     the lookup reads the old word
one cycle
back-to-back updates of one address              each update sees the result of every earlier one (forwarded)
configuration write against in-flight            packets take the table in order at T: slots ahead of the write use the old
descriptors of the same client                   mask, slots behind it the new one
client table port                                one access a cycle, by the slot at T, so lookups, moves and
                                                 configuration accesses never meet
range-memory write against rebalancer read       the write wins; the read waits, with a bubble after four refusals
assignments, moves and read responses on one     in the order in which their slots left S6
stream
completions and moves of one range               source completions, then moved completions and move-end at the move-out's
                                                 place, then the move-in on the destination
pass pending while move-outs of an earlier pass  it becomes active only after every one of them is answered
are unanswered
last-used link read and written in one cycle     the read forwards the write of the slot ahead
completions of three links in one cycle          each link's drains and counts add in the same loop cycle
two links moving MSDUs to one destination in     both charges and both byte counts are added to the destination in that
one cycle                                        cycle
register write and register read                 in packet order
===============================================  ==========================================================================

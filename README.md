# tse: multi-link traffic steering engine

`tse` is the traffic steering engine of a tri-band Wi-Fi 7 access point SoC. For every MSDU bound for a multi-link
client it predicts the delivery time on each link that the TID-to-link mapping allows (2.4, 5 and 6 GHz), assigns
the MSDU to the earliest one and charges that link's backlog in the same cycle, at one MSDU a cycle. Completions
from the three lower MACs keep per-link statistics, and a rebalancer moves in-flight sequence ranges off a link
that degrades. The block is Verilog RTL, implemented flat in ASAP7 at 900 MHz with ten SRAM macros by the
project's own Tcl flow. Two revisions are delivered: the base, and the hysteresis revision, in which an MSDU leaves
its client's last-used link only for a link that is predicted to deliver it earlier by a programmable margin. The
hysteresis revision is an ECO script on the base's routed database.

<img src="runs/layout.png" alt="Routed tse" width="420">

*Routed layout of the base in run R12, commit cf33506, signal metals M2 (blue) to M7 (cyan), the 120 spare groups
outlined in white; the fake SRAMs have no layout and show as gaps (runs/r12_signoff.rst).*

## Status

**Both revisions of commit cf33506 are signed off, by run R12.** One `make signoff SIGNOFF_FLAGS=--record
RUN_NAME=R12` in a fresh clone of cf33506 with an empty build folder and an empty home folder built the base from
RTL to GDS and the hysteresis revision as an ECO on the base's routed database, ran the sign-off command on each at
the locked limits, every own check on each and the trace comparison, and ended without an error; nothing in it was
run by hand (record in runs/r12_signoff.rst, 2 h 22 min at eight threads):

- Base: **SIGNOFF PASS** for `tse` (28 passed, the lock included; frozen, antenna, rebuilt, levels, faults and
  record have nothing to judge in a run that writes the record), every own check passing, among them the clock
  skew (48.3 ps at SS against 60 ps) and the floorplan utilization (56.4% against 57.0%).
- Hysteresis revision: **SIGNOFF PASS** for `tse_hyst` (29 passed, the lock, the frozen base and the cell budget
  included), every own check passing (clock skew 48.7 ps at SS, floorplan utilization 56.4%), and the trace
  comparison of both revisions passing (runs/trace_comparison.rst).

`signoff/pending` is empty. The commits after cf33506 change only this README, runs/, `signoff/pending` and a
comment in `eco/eco.mk`. No release run (`--release`) was made of cf33506: release 1.1 stays declared at commit
9b809f9 (run R8, runs/r8_release.rst), and the rebalancer of that release holds the faults that the RTL at
cf33506 repairs (section "RTL freeze"). What stays open is listed under "Open items".

### Release 1.1

Release 1.1, commit 9b809f9, carried these changes since release 1.0 (commit a618ff5, run R6, runs/r6_release.rst):

- RTL repairs of four faults found at the ports (design review BR-3 to BR-6), with the changes that the review of
  those repairs asked for (CR-1 to CR-6):
  - A completion drains its bytes' share of its link's backlog, at a drain rate that a divider per link forms every
    eight cycles from the backlog and the bytes in flight, and a moved MSDU is charged on its destination at that
    link's rate, so a backlog stays within the charges of its MSDUs in flight (specification, "Statistics and
    drains"). The dividers and counts add about 13,000 synthesized cells and take the fixed outline's utilization
    at floorplan to 56.2% (50.0% in release 1.0).
  - `host_tready`, every `cplk_ready` and every `asgk_valid` are gated by `rst_n` itself, so none is high at an
    edge at which `rst_n` is low. The gate paths are timed over two periods.
  - A rebalance pass stops before the link's next free tag, so it never walks past the newest range into the
    oldest, and the load mark is held only while its tag is live (or ahead of every allocated tag), so no pass
    skips a range that no pass loaded.
- Builds repeat. Run D1 (runs/d1_repeatable_build.rst) built one commit in two folders and compared every stage by
  the digest that `make digests` writes. Three causes were found and fixed where they arose: the floorplan sorted
  the timer's port handles, whose text holds an address, so the east pins came out in another order in every run;
  OpenROAD's `optimize_mirroring` takes nets in the order of a hash table keyed by address, and the flow now
  mirrors by the same rule in its own fixed order; Yosys wrote two aliases of the kept compare in either order
  (about one run in three), and synthesis now sorts each module's assigns. A second clean build of 9b809f9 (`make rebuild` in
  another fresh clone, eight threads) had every base stage equal to R8's through GDS (13 of 13 digests) and the
  revision's synthesis, patch script and ECO route equal too, the route after the same DRT-1231 stop and rerun;
  its last stages (the revision's timing ECO, final database, netlist and GDS) were not compared, since that build
  was stopped before they ended (runs/r8_release.rst).
- The base carries 855 spare cells in 120 groups (specification, section "Spare cells"), checked by
  `make check_spares`, with a planted fault in `make check_demo_spares`.
- The hysteresis ECO's new flops take their scan enable from a branch of the scan-enable network (run H4,
  runs/h4_scan_enable_branch.rst), the ECO stage buffers a port's net that misses a limit or stops naming it, lists
  every resized cell of both its branches, gives a hold buffer the near-margin sinks of its net along, and meets a
  DRT-1231 stop by running again from the routed database with that net routed from the start. The revision's
  script follows a port's net through all of its input buffers.
- The hand-off SDCs are written by the timer from the final layout for each mode and corner and source nothing;
  `make check_handoff_sdc` times every port from the views alone and from `constraints/` and requires them to agree
  within 0.5 ps (0.00 ps in R8), and `make check_demo_handoff_sdc` must fail on a changed budget.

## Targets and results

Every figure comes from run R12: `make signoff SIGNOFF_FLAGS=--record RUN_NAME=R12` at commit cf33506, which built
both revisions and ran the sign-off command and every own check on each (record in runs/r12_signoff.rst). The
sign-off command's main figures are in `runs/signoff.csv`; the own checks' figures are from their output in the
same run.

| Target | Specification | Base: R12, cf33506 | Hysteresis revision: R12, cf33506 |
|---|---|---|---|
| Throughput | at least 1000 MSDU per 1000 cycles | 1000 (`FIGURE msdu_per_kcycle`) | 1000 |
| Bench runs against the reference model | all pass, every output cycle for cycle | 12 of 12 on the RTL and on both netlists (gatesim 24 of 24) | 12 of 12 on the RTL and on both netlists (gatesim 24 of 24); test=trace compared with the base model at every compared cycle |
| Uncontended latency | at most 8 cycles | bench assertion on every uncontended descriptor, passing | as base, bench assertion passing |
| Mutants | 85% of 30 and 70% of 20 caught | 30 of 30 and 19 of 20 (the survivor a reset mutant explained at the bench's resets test) | 30 of 30 and 19 of 20 (the same reset mutant) |
| Coverage | 90% of lines and branches | 99.2% and 98.5% | 99.2% and 98.8% |
| Sustained run over 5 ms (own target) | passes against the model, backlogs bounded | 4,500,000 cycles, 1,345,744 descriptors, worst backlog 13,308 units | 4,500,000 cycles, 1,345,744 descriptors, worst backlog 13,308 units |
| Core clock at SS, func | 1.111 ns, OCV and uncertainty | WNS +17.5 ps (worst of both modes and all corners) | WNS +4.4 ps |
| Hold at SS, TT, FF, both modes | no violation | met, worst +3.6 ps at FF (SS +10.2 ps, TT +9.9 ps) | met, worst +3.4 ps at FF (SS +10.6 ps, TT +9.9 ps) |
| Loop setup slack at SS (DR-9) | at least 150 ps in the base, kept for the hysteresis change | 163.3 ps | above 0 required: 27.6 ps (`make hyst_loop_slack`); setup at SS −52.1 ps before the ECO stage's sizing |
| Static IR drop | at most 3% per rail | 1.56% per rail | 1.56% per rail |
| DRC, LVS, routing | clean | 0 DRC violations beyond a stock block's, LVS 7 of 7, 0 router markers | 0 DRC violations beyond a stock block's, LVS 7 of 7, 0 router markers |
| Slew, capacitance | Liberty's and the SDC's limits | met at every corner | met at every corner |
| Clock-pin slew | at most 60 ps | 57.3 ps | 57.6 ps |
| Clock skew, every corner and mode | 60 ps (own target) | 48.3 ps at SS, 40.6 at TT, 36.8 at FF; port skew 28.1 ps (sign-off) | 48.7 ps at SS, 40.6 at TT, 36.9 at FF; port skew 28.0 ps (sign-off) |
| Outline | fixed at the first freeze, die at most 25,160 um² | 179.874 x 139.860 um, 25,157.2 um², 1.298:1 | frozen with the base's outline, pins and clock tree |
| ECO size | at most 150 cells added, at most 2% of instances moved | - | 146 added (at most 150), 2 moved (at most 1,475); frozen ports, pins, pin order, outline and clock tree pass |
| Placed cells | about 50,000 (statement's estimate) | 86,245 | 86,388 |
| Utilization at floorplan | starting figure of the fixed outline, at most 57.0% (flow setting) | 56.4% | 56.4% with its cells on the base's floorplan |
| Pins, layers, M7 reservation | plan's edges, M1 to M7, one M7 track in three | pass, 0 wires on the 937 reserved tracks | frozen pins and outline pass; 0 wires on the reserved tracks |
| Abstract LEF | reserved M7 tracks open | 0 obstructions or pins on a reserved track | 0 obstructions or pins on a reserved track |
| SLVT share | at most 25% | 1.11% | 1.14% |
| Scan | 8 chains on clk, 1 on tsf_clk, shift through each | pass, 9 chains of 9,145 flops | pass, 9 chains of 9,153 flops (the 8 margin flops joined) |
| Control outputs after reset | never unknown | pass (Icarus, 400 cycles) | pass (Icarus, 400 cycles) |
| Power on the workload | none stated | 73.7 mW | 73.8 mW |

Both columns are from R12 at cf33506: the sign-off command's reports (`build/signoff/tse` and
`build/signoff/tse_hyst`, main figures in `runs/signoff.csv`) and the own checks that `make signoff` ran in the
same step; runs/r12_signoff.rst gives the stages. Placed cells are the Vt check's standard cells (taps, fill and
decap left out). Paths through the SRAMs rest on typical-only timing views, so those figures are estimates.

The statement's 50,000 placed cells was an estimate made before synthesis. The specification's section
"Outline and utilization" gives the measured counts by unit and by kind, and why the statistics units and the loop
came out larger than planned. Neither function nor padding was changed to move the count.

## Open items

- The rebalancer holds its blocking rule (an entry whose range retired at any time after the pass read it blocks no
  retirement) as one count of the retired first entries with one window test on the first entry still live, not as
  a test in every entry. That the count gives the per-entry rule exactly is argued from the order of reads and
  retirement (the entries are read in allocation order and retirement goes in that order) and checked by the bench
  against the reference model, which keeps the per-entry form, cycle for cycle; it is not proved.
- The clock skew at SS is 48.3 ps in the base and 48.7 ps in the revision against the own limit of 60 ps; the
  latest sink is a statistics memory's write clock (`steer.link[0].stats.copy_b.memory/wclk`). The tree builder
  can leave a register clock pin on a trunk net of the tree, ahead of every other sink; the base's ECO stage gives
  each such pin a buffer of its own (one in R12), and the revision's ECO stage, whose clock tree is frozen, buffers
  none.
- The clock-pin slew at TT is 57.3 ps in the base and 57.6 ps in the revision against the 60 ps limit, at
  `steer.loop.lane[1].drain_q[9]_reg/CLK` (R9: 44.6 and 51.6 ps). It passes with 2.4 ps to spare; its cause
  was not looked into.
- No ECO script or patch became unneeded with the layout of R12: the hysteresis script and its three patches run
  on it in `make signoff` (its RTL patch unchanged since release 1.1, its model and bench patches written again on
  the repaired files).
- A fall of `rst_n` reaches the partners by the edge after next when it comes within its input delay, and within
  two periods otherwise, since the port budgets leave no room for the next edge. A transfer in that time is made
  into a reset, and the host and the MACs, which share `rst_n`, must discard it (integration notes, "Clocks and
  resets"). The bench's assertion that the outputs are low at every edge at which `rst_n` is low holds in zero-delay
  simulation.
- A moved MSDU is charged at its destination's average rate, so a moved client whose airtime there differs from that
  average is priced off by the difference while its MSDUs are in flight (CR-2). With MACs faster than about ten
  cycles, the drain rate's 13 to 20 cycles of age make the backlog ring for a few turnovers after a change of traffic
  (CR-3). The backlog bound is the bench's measurement on its workloads, not a proof.

- A clean rebuild of release 1.0 can stop in the hysteresis revision's ECO stage. Its placement differs from R6's
  (R6's build does not repeat, see above), and on one such base the eight new margin flops, whose scan enable the
  revision's script took from the `scan_en` port's own net, took that net to 322 to 324 ps against the 320 ps limit
  at SS. The ECO stage's slew repair takes the driver of every net over a limit to be a cell, found none on a port's
  net, and stopped with a Tcl error (`STA-2204`, `flow/eco.tcl` line 316) before the revision reached sign-off. In
  R6 that net stayed under its limit. Both scripts are mended on main, but release 1.0 stays as it was built.
- The revision's loop keeps 27.6 ps at SS: the change uses the 150 ps that the base keeps, and the ECO stage's
  sizing on extracted wires (22 cells given a faster Vt or size in R12) is needed to close it (setup −52.1 ps at SS
  after the route, on the statistics units' fence registers and the loop). The revision's setup margin at SS is
  4.4 ps after that sizing.
- Release 1.0's ECO report listed under "Cells resized" only the hold branch's changes; in R6's revision it listed
  none of the 15 cells that its log shows resized (RSZ-0051). On main the report lists both branches (H4).
- Routing ECOs stop on DRT-1231 on pins that the change does not touch: in R6 on `queue1.entry[3].data[14]_reg/D`,
  in H4 on `steer.link[2].stats.w_word[56]_reg/SI`, in S1's base ECO on a scan-enable pin, and in four attempts of
  the revision on S1's base on four scan-flop pins across the block. Pin access reports no pin without an access
  point, and the router stops in a later pass. Both ECO scripts then run again from the routed database with the
  net routed from the start, up to eight times. The revision's script routed every scan-enable branch again, a
  workaround from R5; it now routes only the branches that its new flops join, and on D1's base it then routed
  clean at the first attempt (runs/h4_scan_enable_branch.rst). In R8 the revision stopped three times: its script
  on `steer.link[0].stats.e_failed_reg/SE`, and its ECO stage on `hyst_128/B` and then on
  `config_registers.cfg_hyst_margin[3]_reg/SI`; the reruns routed each clean. In R9 and R12 neither revision stopped. The
  cause inside the router has not been found.
- Release 1.0's placement was not repeatable (R4, R5 and R6 differ from one netlist); the causes are fixed (D1).
  Release 1.1's second build matched R8 through the base's GDS and the revision's ECO route; the revision's timing
  ECO, final database and GDS of a second build have not been compared.
- The ECO stage reads hold from a session with three corners. In R5 it read 3.4 ps above sign-off at SS; in R6 it
  read within 0.2 ps of sign-off at every corner; in R8 it read +3.2 ps at FF (sign-off +3.2) and +4.8 ps at SS
  (sign-off +7.3); in R9 +3.5 ps at FF and +4.4 ps at SS (sign-off +3.5 and +4.3); in R12 +3.6 ps at FF and
  +10.3 ps at SS (sign-off +3.6 and +10.2). It repairs to a 3 ps margin in
  the base.
- SP-8 (move-in stamp bias) stays open as listed in the design review. The bench bounds it: a moved MSDU's sample
  is never below minus the sum of the move-in's charges.
- After the RTL repairs the draw held one new survivor, `range0.stop_tag[2]` inverted in the range unit's
  retirement stop compare; bench test retire_stop (a stop four tags after the oldest live tag) now catches it.
  CI's runs of main then caught 29 of 30 and 19 of 20, the reset mutants below surviving; R8, R9 and R12 caught 30 of
  30 and 19 of 20 in both revisions, `w_writer`'s reset surviving.
- The sign-off command draws other mutants in other runs. A CI run of main drew one more survivor,
  `rebalancer.empty_each[0]` stuck at 0 (`rtl/tse_rebalancer.v`, line 155 at 55e34b8), beside `rst_n_core` below, and still
  caught 29 of 30 and 19 of 20. The flag tells a rebalance pass that its link holds no live range, and no pass can
  start so: a link's window keeps at least one live range once the link has been used (interface document,
  "Range tracking"), and only a core reset empties it, which also clears the rebalancer. A bench test of a pass
  with nothing to load (only the open range live) was written and passed on the RTL, and left this mutant alive,
  so it was not added.
- The two surviving mutants weaken resets: the init address counter running on after initialization, and
  `w_writer` and `w_moved` in the statistics unit without their core reset. The bench's resets test explains why
  no port can show them under the interface's reset rules. A model check of the statistics unit's flags and
  control outputs supports that for the second, and its data words are argued, not proved.
- The rtl check's proof leaves compare points to 20,000 random cycles, the charge multipliers' first among them
  (a note of the command): in R12 48 of 29,174 in the base and 48 of 29,198 in the revision.
- The macros have typical timing views only, so paths through them are estimates at SS and FF.
- The bench's range replica retires tags in the cycle in which a completion is taken, one cycle before the engine,
  and treats a move-out as blocking from the cycle in which it leaves the assignment stream until its move-end,
  also when its range has retired since and its tag was not allocated again. Its own checks (tags allocated in
  turn, none allocated with 255 live, no move-out of the open range) are approximate in those cycles; the directed
  tests read LIVE_RANGES at the ports, and every run compares the engine with the reference model cycle for
  cycle.

## RTL freeze

The RTL is frozen at commit fc21fa9, the second freeze, and the hysteresis revision is the patch
`eco/hysteresis_rtl.patch` on it. The first freeze (96915dc) was reopened for one batch of changes, each with its
reason and its bench test:

- Completions drain their charge, not their reported airtime (design review BR-2). The drain and the charge
  differed by the loss factor and by a lagging or ratio-biased airtime-per-byte average, so a busy link's backlog
  climbed to the clamp. That drain was replaced later (see below).
- Every move-out of a rebalance pass can be unanswered at once, and each rebalancer entry holds its move-end until
  its move-in leaves (BR-1). With four unanswered move-outs and in-order MACs, only the first four move-outs of a
  pass found unsent MSDUs. Bench run test=rebalance now moves 64 MSDUs in a pass on link 0, where it moved 22, and
  test=moveout_pass moves 16 loaded ranges off a degraded link in one pass.
- The TSF count, its Gray code and its crossing keep only the 22 bits that `now` uses.
- Each carry tree and sign of the loop's compares is a kept module of its own (DR-10). The sum and carry nets had
  kept their names but were not a cut, so the hysteresis ECO could not put its carry-save level between them. The
  outputs are the same cycle for cycle, as the bench's trace run (test=trace) shows against the reference model.

The freeze was reopened once more for the repairs of BR-3 to BR-6 and CR-1 to CR-6 alone (share drain, reset gate,
rebalancer walk and load mark), each with its directed bench test, and the hysteresis revision's RTL, model and
bench patches were carried onto the mended files. Bench run test=creep and the backlog tests joined to it hold every
backlog within 5/4 of the charges of its MSDUs in flight plus 64 units, measured as the bench prices them.

The freeze was reopened a third time for three repairs of the rebalancer alone, each with a directed bench test
that fails on the RTL before it (records in runs/r9_signoff.rst and runs/r10_signoff.rst):

- An entry whose range retires at any time after the pass reads it blocks no retirement, even when its tag is
  allocated again before its move-out is written, so the first blocking entry is the oldest blocked range (test
  reused_tag: LIVE_RANGES stays 255 with a move-out unanswered). The RTL holds this as one count of the retired
  first entries (see "Open items").
- The walk's stop at the link's next free tag waits for the first granted read, so in a full window a refused
  first read only delays the pass (test refused_start: eight move-outs).
- Each load cycle up to the first granted read chooses the start tag again from the window as it stands, so a
  refused first read only delays the pass also when its start tag retires at the end of the refused cycle (test
  retired_start: move-outs of tags 1 to 8).

The interface document states these rules ("Range tracking", "Rebalancer"), and the reference model and the
range-pipeline model follow them. The hysteresis revision's RTL patch applies unchanged, and its model and bench
patches were written again on the repaired files.

From here an RTL change needs a reason from a report, a review or a failing test.

## Test command

    make ci

`.ci/run` checks the tools and calls it. `make ci` runs `signoff run signoff/tse.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement with its own checks, `signoff run --early`
on the placed database and the floorplan check, in about 20 minutes.

Other targets: `make signoff` (both revisions: the base's flow to GDS, then its sign-off command run and own checks
beside the hysteresis ECO on the base's routed database with its own sign-off, own checks and the trace comparison;
4 h 13 min on 8 threads from an empty build in R6, 2 h 30 min in R7, 3 h 46 min in R8 with three DRT-1231 reruns
in the revision, 2 h 30 min in R9 and 2 h 22 min in R12 with none), `make signoff_base` (the base alone), `make
final` (flow to GDS), `make eco` (the routed-database ECO stage, run by `make final`), `make own_checks`, `make
views` (hand-off views), `make sustained_long` (4.5 million cycles of the sustained workload against the model,
about three minutes with its build), `make cell_report` (placed cells by kind), `make model` (Murphi model checks of
the move protocol and the range pipeline; both pass), and the hysteresis revision's targets in eco/eco.mk
(`signoff_hyst` chains them, `trace_comparison` writes runs/trace_comparison.rst; see eco/README.md). `make digests`
and `make hyst_digests` write each stage's content digest of the base and of the revision (`make signoff` ends with
both), and `make digests_compare DIGESTS_OTHER=<other checkout>` compares them with another build's and fails at the
first stage that differs. Each own check has a target that plants a fault and asserts that the check fails:
`check_demo_vt`, `check_demo_m7`, `check_demo_lef_m7`, `check_demo_clock`, `check_demo_spares`,
`check_demo_handoff_sdc`, `scan_shift_broken`, `reset_x_cut`, `sustained_long_planted`, `hyst_macros_broken`;
`loop_slack` fails with `LOOP_MIN_SLACK=400`.

## Tools

The project needs the machine's `signoff` command (the sign-off: only SIGNOFF PASS is signed off), OpenROAD,
Yosys, Verilator, Icarus Verilog (own scan and reset checks), KLayout's Python module (GDS and picture), and
rumur for `make model`. The ASAP7 kit and macros are used as installed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | RTL, one module per file; rtl/lib wrappers of SRAMs, clock gates and synchronizers; rtl/models macro simulation models |
| model/ | reference model (tse_model.sv) and the Murphi models of the move protocol |
| tb/ | self-checking testbench (twelve runs), the long sustained run and models of the kit cells that the RTL instantiates |
| constraints/ | SDC for the modes func and shift |
| flow/ | Tcl flow, one script per stage, and the floorplan and loop-slack checks |
| checks/ | own checks: scan shift, four-state reset, Vt mix, M7 reservation in the layout and the LEF, clock skew, spare cells, hand-off SDC |
| eco/ | the hysteresis revision: RTL, model and bench patches, the ECO script, its checks and the trace comparison |
| signoff/ | sign-off configurations of both revisions, locked limits, pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout picture, trace comparison |

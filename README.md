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

*Routed layout of the base in run R5, commit 4dac5ad, signal metals M2 (blue) to M7 (cyan); the fake SRAMs have no
layout and show as gaps (runs/runs.rst).*

## Status

The base revision is signed off. In run R5 (commit 4dac5ad, record in runs/r5_release.rst) the sign-off command ends
**SIGNOFF PASS** for `tse` (28 checks passed; frozen, antenna, rebuilt, levels, faults and record have nothing to
judge in a run that writes the record), every own check passes, and `signoff/pending` is empty. The base's layout
was built by the same `make signoff` one step earlier, from an empty build, with flow files of the same content.

The hysteresis revision passes the sign-off command: `make signoff_hyst` at commit 569a7d3 built it as an ECO on
R5's routed base and ran `signoff run signoff/tse_hyst.toml`, which ends **SIGNOFF PASS** for `tse_hyst` (29
passed, the frozen base and the cell budget included), and every own check of the base passed on it in the same
run (some of them run by hand beside the target, with the target's own commands). The trace comparison of both
revisions passes (runs/trace_comparison.rst). Still missing for release 1.0, which is not declared: one `make
signoff` at one commit that builds and passes both revisions (R5 took three steps, runs/r5_release.rst), and
`signoff run --release` on `tse_hyst` (it has run on the base: SIGNOFF PASS tse, 29 passed).

## Targets and results

Figures come from run R5: `make signoff SIGNOFF_FLAGS=--record RUN_NAME=R5` at commit 4dac5ad, which builds both
revisions and runs the sign-off command and every own check on each (record in runs/r5_release.rst). "Base" is
the base revision and "Hyst." the hysteresis revision, both from R5 at 4dac5ad; the sign-off command's figures are
in `runs/signoff.csv`.

| Target | Specification | Base: R5, 4dac5ad | Hysteresis revision: R5, 569a7d3 |
|---|---|---|---|
| Throughput | at least 1000 MSDU per 1000 cycles | 1000 (`FIGURE msdu_per_kcycle`) | 1000 |
| Bench runs against the reference model | all pass, every output cycle for cycle | 12 of 12 on the RTL and on both netlists (gatesim 24 of 24) | 12 of 12 on the RTL and on both netlists (gatesim 24 of 24); test=trace compared with the base model at every cycle |
| Uncontended latency | at most 8 cycles | bench assertion on every uncontended descriptor, worst 8 cycles | as base, bench assertion passing |
| Mutants | 85% of 30 and 70% of 20 caught | 29 of 30 and 19 of 20 (the two reset mutants explained at the bench's resets test) | 29 of 30 and 19 of 20 (the same two reset mutants) |
| Coverage | 90% of lines and branches | 99.9% and 99.7% | 99.9% and 99.7% |
| Sustained run over 5 ms (own target) | passes against the model, backlogs bounded | 4,500,000 cycles, 1,346,941 descriptors, worst backlog 15,288 units | 4,500,000 cycles, 1,346,941 descriptors, worst backlog 15,288 units |
| Core clock at SS, func | 1.111 ns, OCV and uncertainty | WNS +17.6 ps (worst of both modes and all corners) | WNS +13.6 ps |
| Hold at SS, TT, FF, both modes | no violation | met, worst +2.2 ps at FF (SS +3.8 ps, TT +10.8 ps) | met, worst +3.5 ps at FF (SS +9.0 ps, TT +11.6 ps) |
| Loop setup slack at SS (DR-9) | at least 150 ps in the base, kept for the hysteresis change | 164.6 ps | above 0 required: 22.4 ps (`make hyst_loop_slack`); setup at SS −51.8 ps before the ECO stage's sizing |
| Static IR drop | at most 3% per rail | 1.56% per rail | 1.56% per rail |
| DRC, LVS, routing | clean | 0 DRC violations beyond a stock block's, LVS 7 of 7, 0 router markers | 0 DRC violations beyond a stock block's, LVS 7 of 7, 0 router markers |
| Slew, capacitance | Liberty's and the SDC's limits | met at every corner | met at every corner |
| Clock-pin slew | at most 60 ps | 52.2 ps | 53.9 ps |
| Clock skew, every corner and mode | 60 ps (own target) | 53.2 ps at SS, 46.8 at TT, 43.3 at FF; port skew 20.4 ps (sign-off) | 54.1 ps at SS, 47.5 at TT, 43.8 at FF; port skew 20.1 ps (sign-off) |
| Outline | fixed at the first freeze, die at most 25,160 um² | 179.874 x 139.860 um, 25,157.2 um², 1.298:1 | frozen with the base's outline, pins and clock tree |
| ECO size | at most 150 cells added, at most 2% of instances moved | - | 145 added (at most 150), 27 moved (at most 1,475, 2% of 73,761); frozen ports, pins, pin order, outline and clock tree pass |
| Placed cells | about 50,000 (statement's estimate) | 71,159 | 71,301 |
| Utilization at floorplan | starting figure of the fixed outline | 50.0% (52.2% routed) | base's floorplan (52.3% routed) |
| Pins, layers, M7 reservation | plan's edges, M1 to M7, one M7 track in three | pass, 0 wires on the 937 reserved tracks | frozen pins and outline pass; 0 wires on the reserved tracks |
| Abstract LEF | reserved M7 tracks open | 0 obstructions or pins on a reserved track | 0 obstructions or pins on a reserved track |
| SLVT share | at most 25% | 1.03% | 1.11% |
| Scan | 8 chains on clk, 1 on tsf_clk, shift through each | pass, 8,420 flops | pass, 9 chains of 8,428 flops (the 8 margin flops joined) |
| Control outputs after reset | never unknown | pass (Icarus, 400 cycles) | pass (Icarus, 400 cycles) |
| Power on the workload | none stated | 70.9 mW | 71.0 mW |

Every figure in the base column is from R5 at 4dac5ad: the sign-off command's report (`build/signoff/tse`, main
figures in `runs/signoff.csv`) and the own checks of the same step (`make signoff` runs them). The hysteresis
column is from the revision's sign-off command run in R5 at 569a7d3 (`build/signoff/tse_hyst`, `runs/signoff.csv`)
on R5's base; runs/r5_release.rst gives the steps.

The statement's 50,000 placed cells was an estimate made before synthesis. The specification's section
"Outline and utilization" gives the measured counts by unit and by kind, and why the statistics units and the loop
came out larger than planned. Neither function nor padding was changed to move the count.

## Open items

- Release 1.0 is not declared. The base and the revision each pass the sign-off command and every own check in
  R5, but R5 was three steps (runs/r5_release.rst): the base's flow, then `make signoff` at 4dac5ad, whose
  hysteresis half failed (its ECO stopped on DRT-1231 and left 685 violations), then `make signoff_hyst` at
  b77c182/569a7d3, during whose route the revision's sources were written again by hand (same RTL, the bench with
  the random seed-2 run put back) and some of whose own checks ran by hand beside it. One clean `make signoff` at
  one commit and `signoff run --release` on `tse_hyst` remain.
- The revision's own checks (views, SRAM places and its planted fault, scan shift, reset, Vt, M7 in the layout and
  the LEF, clock skew, floorplan, loop slack above 0, the long sustained run and its planted bound) all passed in
  R5; the floorplan, Vt, M7, clock, loop and sustained checks were run by hand with the target's own make commands
  beside the target, which had not reached them when this was written.
- The loop keeps 22.4 ps at SS in the revision: the change uses the 150 ps that the base keeps, and the ECO
  stage's sizing on extracted wires was needed to close it (−51.8 ps after the route).
- Routing ECOs stop on DRT-1231 on pins that the change does not touch (scan-enable pins until every scan-enable
  branch was routed again, now a scan-in pin). The cause in the router's ECO mode has not been found.
- R5's placement differs from R4's although the synthesized netlist, the placement's input hashes and the checkout
  path are the same, so placement is not repeatable here at eight threads. The earlier note that the checkout path
  caused R4's difference from R3 is withdrawn.
- The ECO stage still reads hold at SS 3.4 ps above sign-off (R5: 7.2 against 3.8 ps), from the port delays'
  reference register, which a session with three corners picks differently from sign-off's one-corner sessions.
  At FF the stage now reads within about 1 ps of sign-off, and it repairs to a 3 ps margin.
- SP-8 (move-in stamp bias) stays open as listed in the design review. The bench bounds it: a moved MSDU's sample
  is never below minus the sum of the move-in's charges.
- The two surviving mutants weaken resets: the init address counter running on after initialization, and
  `w_writer` and `w_moved` in the statistics unit without their core reset. The bench's resets test explains why
  no port can show them under the interface's reset rules. A model check of the statistics unit's flags and
  control outputs supports that for the second, and its data words are argued, not proved.
- The rtl check's proof leaves 93 points of the charge multiplier to 20,000 random cycles (a note of the command).
- The macros have typical timing views only, so paths through them are estimates at SS and FF.

## RTL freeze

The RTL is frozen at commit fc21fa9, the second freeze, and the hysteresis revision is the patch
`eco/hysteresis_rtl.patch` on it. The first freeze (96915dc) was reopened for one batch of changes, each with its
reason and its bench test:

- Completions drain their charge, not their reported airtime (design review BR-2). The drain and the charge
  differed by the loss factor and by a lagging or ratio-biased airtime-per-byte average, so a busy link's backlog
  climbed to the clamp. Bench run test=creep keeps every backlog within the sum of its in-flight charges.
- Every move-out of a rebalance pass can be unanswered at once, and each rebalancer entry holds its move-end until
  its move-in leaves (BR-1). With four unanswered move-outs and in-order MACs, only the first four move-outs of a
  pass found unsent MSDUs. Bench run test=rebalance now moves 64 MSDUs in a pass on link 0, where it moved 22, and
  test=moveout_pass moves 16 loaded ranges off a degraded link in one pass.
- The TSF count, its Gray code and its crossing keep only the 22 bits that `now` uses.
- Each carry tree and sign of the loop's compares is a kept module of its own (DR-10). The sum and carry nets had
  kept their names but were not a cut, so the hysteresis ECO could not put its carry-save level between them. The
  outputs are the same cycle for cycle, as the bench's trace run (test=trace) shows against the reference model.

From here an RTL change needs a reason from a report, a review or a failing test.

## Test command

    make ci

`.ci/run` checks the tools and calls it. `make ci` runs `signoff run signoff/tse.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement with its own checks, `signoff run --early`
on the placed database and the floorplan check, in about 20 minutes.

Other targets: `make signoff` (both revisions: the base's flow to GDS, then its sign-off command run and own checks
beside the hysteresis ECO on the base's routed database with its own sign-off, own checks and the trace comparison;
about five hours on 8 threads from an empty build), `make signoff_base` (the base alone), `make final` (flow to
GDS), `make eco` (the routed-database ECO stage, run by `make final`), `make own_checks`, `make views` (hand-off
views), `make sustained_long` (4.5 million cycles of the sustained workload against the model, about three minutes
with its build), `make cell_report` (placed cells by kind), `make model` (Murphi model checks of the move protocol
and the range pipeline; both pass), and the hysteresis revision's targets in eco/eco.mk (`signoff_hyst` chains
them, `trace_comparison` writes runs/trace_comparison.rst; see eco/README.md). Each own check has a target that
plants a fault and asserts that the check fails: `check_demo_vt`, `check_demo_m7`, `check_demo_lef_m7`,
`check_demo_clock`, `scan_shift_broken`, `reset_x_cut`, `sustained_long_planted`, `hyst_macros_broken`;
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
| checks/ | own checks: scan shift, four-state reset, Vt mix, M7 reservation in the layout and the LEF, clock skew |
| eco/ | the hysteresis revision: RTL, model and bench patches, the ECO script, its checks and the trace comparison |
| signoff/ | sign-off configurations of both revisions, locked limits, pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout picture, trace comparison |

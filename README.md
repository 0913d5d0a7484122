# tse: multi-link traffic steering engine

`tse` is the traffic steering engine of a tri-band Wi-Fi 7 access point SoC. For every MSDU bound for a multi-link
client it predicts the delivery time on each link that the TID-to-link mapping allows (2.4, 5 and 6 GHz), assigns
the MSDU to the earliest one and charges that link's backlog in the same cycle, at one MSDU a cycle. Completions
from the three lower MACs keep per-link statistics, and a rebalancer moves in-flight sequence ranges off a link
that degrades. The block is Verilog RTL, implemented flat in ASAP7 at 900 MHz with ten SRAM macros by the
project's own Tcl flow.

![Routed tse](runs/layout.png)

*Routed layout of run R3, commit fc21fa9, signal metals M2 (blue) to M7 (cyan); the fake SRAMs have no layout and show as gaps (runs/runs.rst).*

## Status

The base revision runs from RTL to a routed GDS with `make signoff`: the flow with its routed-database ECO stage,
the sign-off command in both modes at SS, TT and FF, and the project's own checks. Run R3 builds the RTL of the
second freeze (commit fc21fa9) in an empty build folder. The sign-off command ends **SIGNOFF PASS** for
`tse` on R3's database (28 checks passed; frozen, antenna, rebuilt, levels, faults and record have nothing to judge
here), and every own check passes on it. The base is still not fully closed: `sustained_run` stands in
`signoff/pending`, because no run of the sustained workload over 5 ms has passed yet, and the bench tests written
for this freeze have not landed (see Open items). `make final` ran at commit fc21fa9 in an empty build folder; the
command (with `--record`) and `make own_checks` then ran on that database at commit 4304287, which changes only
the bench's rebalance test, documents and configuration, not the RTL, flow or constraints.

The hysteresis revision is in progress (see Open items): its patches, ECO script and sign-off configuration are
in eco/ and `signoff/tse_hyst.toml`, and it is not signed off.

## Targets and results

Figures of R3 come from `make final` at commit fc21fa9 in an empty build folder, the sign-off command on its
database (report under `build/signoff/tse`, figures in `runs/signoff.csv`) and `make own_checks`.

| Target | Specification | Result | Run | Commit |
|---|---|---|---|---|
| Throughput | at least 1000 MSDU per 1000 cycles | 1000 (`FIGURE msdu_per_kcycle`) | R3 sign-off (bench) | 4304287 |
| Bench runs against the reference model | all pass, every output cycle for cycle | 12 of 12 pass, RTL and both netlists (gatesim 24 of 24) | R3 sign-off | 4304287 |
| Mutants | 85% of 30 and 70% of 20 caught | 29 of 30 and 19 of 20 (two survivors listed below) | R3 sign-off | 4304287 |
| Coverage | 90% of lines and branches | 99.9% and 99.7% | R3 sign-off | 4304287 |
| Sustained run over 5 ms (own target) | passes against the model, backlogs bounded | **not run; `sustained_run` pending** | none | none |
| Core clock at SS, func | 1.111 ns, OCV and uncertainty | WNS +18.1 ps (worst of both modes and all corners) | R3 sign-off | fc21fa9 |
| Hold at SS, TT, FF, both modes | no violation | met, worst +0.9 ps at SS (TT +2.5 ps, FF +1.1 ps) | R3 sign-off | fc21fa9 |
| Loop setup slack at SS (DR-9) | at least 150 ps | 175.1 ps | R3 `make loop_slack` | fc21fa9 |
| Static IR drop | at most 3% per rail | 1.56% per rail | R3 sign-off | fc21fa9 |
| DRC, LVS, routing | clean | 0 DRC violations beyond a stock block's, LVS 7 of 7, 0 router markers | R3 sign-off | fc21fa9 |
| Slew, capacitance | Liberty's and the SDC's limits | met at every corner | R3 sign-off | fc21fa9 |
| Clock-pin slew at TT | at most 60 ps | 51.6 ps | R3 sign-off | fc21fa9 |
| Clock skew, every corner and mode | 60 ps (own target) | 41.6 ps at SS, 35.4 at TT, 31.5 at FF; port skew 15.2 ps (sign-off) | R3 `make check_clock` | fc21fa9 |
| Outline | fixed at the first freeze, die at most 25,160 um² | 179.874 x 139.860 um, 25,157.2 um², 1.298:1 | R3 sign-off (goal) and `make check_floorplan` | fc21fa9 |
| Placed cells | about 50,000 (statement's estimate) | 71,331 | R3 | fc21fa9 |
| Utilization at floorplan | starting figure of the fixed outline | 50.0% (52.3% routed) | R3 | fc21fa9 |
| Pins, layers, M7 reservation | plan's edges, M1 to M7, one M7 track in three | pass, 0 wires on reserved tracks | R3 `make check_floorplan check_m7` | fc21fa9 |
| SLVT share | at most 25% | 1.13% | R3 `make check_vt` | fc21fa9 |
| Scan | 8 chains on clk, 1 on tsf_clk, shift through each | pass, 8,420 flops | R3 `make scan_shift` | fc21fa9 |
| Control outputs after reset | never unknown | pass (Icarus, 400 cycles) | R3 `make reset_x` | fc21fa9 |
| Power on the workload | none stated | 71.0 mW | R3 sign-off | fc21fa9 |

The statement's 50,000 placed cells was an estimate made before synthesis. The specification's section
"Outline and utilization" gives the measured counts by unit and by kind, and why the statistics units and the loop
came out larger than planned. Neither function nor padding was changed to move the count.

## Open items

- The base revision is not signed off while `sustained_run` stands in `signoff/pending`: no run of the sustained
  workload over 5 ms against the reference model has passed yet. A make target for it was written twice and not
  landed. One build with the kit's own sequential-cell models (for the clock-gate cell) failed at cycle 139 on
  `host_tready`, where the bench under the sign-off command passes, and the other was never run.
- Bench tests asked for with this freeze are written but not landed, because they have not yet run against the
  frozen RTL: a directed run for the backlog creep (test=creep), a pass of 16 loaded ranges on a degraded link with
  a MAC that gives up unsent MSDUs at once (test=moveout_pass), an assertion that every uncontended descriptor
  reaches its stream within eight cycles of its host transfer (shown to fail with a planted nine-cycle delay), and
  a bound on the move-in stamp bias of design-review finding SP-8 (a moved MSDU's sample is never below minus the
  sum of the move-in's charges). Against the RTL of the first freeze the first two fail as they should. The creep
  run's bound (the sum of in-flight charges) is also broken by test=sustained there, through the start-up excess
  of the airtime-per-byte averages, so whether the new drain rule keeps within it is still to be seen.
- The fixes of the freeze are shown so far by figures, not by those tests: with the new drain rule the worst
  polled backlog of test=random seed 2 fell from 112,258 to 40,740 units and of test=sustained from 23,082 to
  14,823, and a pass on link 0 of test=rebalance moves 64 MSDUs instead of 22.
- SP-8 (move-in stamp bias) stays open as listed in the design review.
- The routed-database ECO stage reads the worst hold at SS and TT about 10 ps higher than sign-off (R3: 11.8 ps
  against 0.9 ps at SS), and agrees at FF within 1.3 ps. The cause has not been traced.
- The ECO stage's router still spends about ten minutes on pin access and two passes over the whole block for a
  change of one or two nets (R3: 654 s for two nets).
- Hysteresis revision: the patches, the ECO script, `signoff/tse_hyst.toml` and the SRAM place check are in eco/
  and signoff/, but the revision is not signed off. Its first trials (runs/h1_hysteresis_trial.rst) added 145 cells
  and moved none, passed the frozen and equivalence checks and the scan shift on the tree database, and routed
  clean, but the loop misses at SS by 103.6 ps on placement estimates (a held flag drives 44 gating cells ahead of
  the new adders), and the script stops in its report section after routing. `make views` has not been run for
  either revision, and whether the abstract LEF leaves the reserved M7 tracks open is unchecked.
- Two mutants survive and want better tests: `init.init_active` stuck at 1 as the condition in `rtl/tse_init.v`
  line 15, and `steer.link[0].stats.rst_n_core` stuck at 1 in `rtl/tse_stats.v` line 369.
- The rtl check's proof leaves 93 points of the charge multiplier to 20,000 random cycles (a note of the command).
- The macros have typical timing views only, so paths through them are estimates at SS and FF.

## RTL freeze

The RTL is frozen at commit fc21fa9, the second freeze. The first (96915dc) was reopened for one batch of changes,
each with its reason and its bench test:

- Completions drain their charge, not their reported airtime (design review BR-2). The drain and the charge
  differed by the loss factor and by a lagging or ratio-biased airtime-per-byte average, so a busy link's backlog
  climbed to the clamp. Its directed bench run is not landed yet (see Open items).
- Every move-out of a rebalance pass can be unanswered at once, and each rebalancer entry holds its move-end until
  its move-in leaves (BR-1). With four unanswered move-outs and in-order MACs, only the first four move-outs of a
  pass found unsent MSDUs. Bench run test=rebalance now moves 64 MSDUs in a pass on link 0, where it moved 22.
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

Other targets: `make eco` (the routed-database ECO stage, run by `make final`), `make cell_report` (placed cells by
kind), the `hyst_*` targets of eco/eco.mk (hysteresis revision, in progress), `make signoff` (the flow to GDS, `signoff run` in both modes and the own checks, about two and a half
hours on 8 threads), `make final` (flow to GDS), `make own_checks`, `make views` (hand-off views), `make model`
(Murphi model checks of the move protocol and the range pipeline; both pass). Each own check has a target that
plants a fault and asserts that the check fails: `check_demo_vt`, `check_demo_m7`, `check_demo_clock`,
`scan_shift_broken`, `reset_x_cut`; `loop_slack` fails with `LOOP_MIN_SLACK=400`.

## Tools

The project needs the machine's `signoff` command (the sign-off: only SIGNOFF PASS is signed off), OpenROAD,
Yosys, Verilator, Icarus Verilog (own scan and reset checks), KLayout's Python module (GDS and picture), and
rumur for `make model`. The ASAP7 kit and macros are used as installed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | RTL, one module per file; rtl/lib wrappers of SRAMs, clock gates and synchronizers; rtl/models macro simulation models |
| model/ | reference model (tse_model.sv) and the Murphi models of the move protocol |
| tb/ | self-checking testbench, twelve runs |
| constraints/ | SDC for the modes func and shift |
| flow/ | Tcl flow, one script per stage, and the floorplan and loop-slack checks |
| checks/ | own checks: scan shift, four-state reset, Vt mix, M7 reservation, clock skew |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout picture |

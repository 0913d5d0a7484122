# tse: multi-link traffic steering engine

`tse` is the traffic steering engine of a tri-band Wi-Fi 7 access point SoC. For every MSDU bound for a multi-link
client it predicts the delivery time on each link that the TID-to-link mapping allows (2.4, 5 and 6 GHz), assigns
the MSDU to the earliest one and charges that link's backlog in the same cycle, at one MSDU a cycle. Completions
from the three lower MACs keep per-link statistics, and a rebalancer moves in-flight sequence ranges off a link
that degrades. The block is Verilog RTL, implemented flat in ASAP7 at 900 MHz with ten SRAM macros by the
project's own Tcl flow.

![Placed tse](runs/place.png)

*Placed cell density of run P3, commit b86067d (runs/runs.rst).*

## Status

This revision is not signed off. The RTL, the reference model and the testbench are complete and agree cycle for
cycle on every bench run; the flow runs to placement. Clock tree, routing, GDS, the sign-off runs in both modes
and the hysteresis ECO are not done yet.

## Targets and results

| Target | Specification | Result | Run | Commit |
|---|---|---|---|---|
| Throughput | at least 1000 MSDU per 1000 cycles | 1000 (`FIGURE msdu_per_kcycle`) | bench test=workload under signoff | 96915dc |
| Bench runs against the reference model | all pass, every output cycle for cycle | 12 of 12 pass | signoff --only lock,design,bench | 96915dc |
| Mutants | 26 of 30 and 14 of 20 caught | pass, 6 survivors listed below | signoff --only mutants | 96915dc |
| Core clock at SS | 1.111 ns with OCV and uncertainty | WNS +1.2 ps at placement, ideal clocks (estimate) | P3 | b86067d |
| Hold at FF | no violation | +19.3 ps at placement, ideal clocks (estimate) | P3 | b86067d |
| Loop setup slack at SS (DR-9) | at least 150 ps | 155.0 ps at placement (estimate) | P3 | b86067d |
| Placed cells | about 50,000 | **73,315, over** | P3 | b86067d |
| Utilization at floorplan | 52% | 52.0% | P3 | b86067d |
| Outline | about 1.3:1, long side east-west | 1.298 | P3 | b86067d |
| Pins, layers, M7 reservation | plan's edges, M1 to M7, one M7 track in three | pass (flow/check_floorplan.tcl) | P3 | b86067d |
| SLVT share | at most 25% | 0.2% | P3 | b86067d |
| Global-route overflow | none | 0 | P3 | b86067d |
| Static IR drop | at most 3% per rail | not run | — | — |
| Sign-off in func and shift | SIGNOFF PASS | not run | — | — |

Placement figures are from run P3, made by `make flow` at commit b86067d (runs/p3_loop_margin.rst).

## Open items

- Loop slack meets DR-9 at placement by 5 ps only; clock tree and routed parasitics are still to come.
- The block is about 47% over the planned cell count, mostly in the statistics units.
- The sustained bench run covers 0.70 ms of traffic, not several milliseconds, within the 40 s bench budget.
- Six mutants survive and need better tests: the test-mode arm of the TSF reset synchronizer, the
  initialization address counter, one bit of a moved-charge multiplier, the reset of one statistics pipeline
  flag, bit 14 of a fence counter and bit 25 of the TSF count.
- Weaknesses seen in bench runs, not yet fixed: with at most four unanswered move-outs and in-order MACs, only
  the first four move-outs of a pass find unsent MSDUs; a backlog can creep up when a MAC's real airtime per byte
  is below the charge's (reached the clamp in test=random seed 2, cause not confirmed); the move-in stamp biases
  the destination's delay average (design review SP-8).
- Clock tree, scan stitching, routing, GDS, IR drop, coverage, gate-level simulation and the sign-off runs are
  not done.

## Test command

    make ci

`.ci/run` installs what the checks need and calls it. `make ci` runs `signoff run signoff/tse.toml --only
lock,design,bench`, the flow through global placement with its own checks, `signoff run --early` on the placed
database and the floorplan check. Other targets: `make flow` (synthesis to placement), `make loop_slack`,
`make model` (Murphi model checks of the move protocol and the range pipeline, outside CI; both pass).

## Tools

The project needs the machine's `signoff` command (the sign-off: only SIGNOFF PASS is signed off), OpenROAD,
Yosys, Verilator, and rumur for `make model`. The ASAP7 kit and macros are used as installed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | RTL, one module per file; rtl/lib wrappers of SRAMs, clock gates and synchronizers; rtl/models macro simulation models |
| model/ | reference model (tse_model.sv) and the Murphi models of the move protocol |
| tb/ | self-checking testbench, twelve runs |
| constraints/ | SDC for the modes func and shift |
| flow/ | Tcl flow, one script per stage, and the project's checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records, layout picture |

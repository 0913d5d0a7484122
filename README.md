# tse: multi-link traffic steering engine

`tse` is the traffic steering engine of a tri-band Wi-Fi 7 access point SoC. For every MSDU bound for a multi-link
client it predicts the delivery time on each link that the TID-to-link mapping allows (2.4, 5 and 6 GHz), assigns
the MSDU to the earliest one and charges that link's backlog in the same cycle, at one MSDU a cycle. Completions
from the three lower MACs keep per-link statistics, and a rebalancer moves in-flight sequence ranges off a link
that degrades. The block is Verilog RTL, implemented flat in ASAP7 at 900 MHz with ten SRAM macros by the
project's own Tcl flow.

![Routed tse](runs/layout.png)

*Routed layout of run R2, commit cda3a54, signal metals M2 (blue) to M7 (cyan); the fake SRAMs have no layout and show as gaps (runs/runs.rst).*

## Status

The base revision runs from RTL to a routed GDS with `make signoff`, which also runs the sign-off command in both
modes and the project's own checks. It is not signed off: run R2 at commit cda3a54 ends SIGNOFF FAIL with 26 checks passed and two failed (slack and electrical), with every
failing item in `signoff/pending`. The RTL is frozen at commit 96915dc (see below). The hysteresis ECO is not
started.

## Targets and results

Figures of R2 come from `make final` at commit cda3a54 in a clean build, `signoff run signoff/tse.toml` on its
database (report under `build/signoff/tse`, figures in `runs/signoff.csv`) and `make own_checks`.

| Target | Specification | Result | Run | Commit |
|---|---|---|---|---|
| Throughput | at least 1000 MSDU per 1000 cycles | 1000 (`FIGURE msdu_per_kcycle`) | R2 sign-off (bench) | cda3a54 |
| Bench runs against the reference model | all pass, every output cycle for cycle | 12 of 12 pass, RTL and both netlists (gatesim) | R2 sign-off | cda3a54 |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20 | R2 sign-off | cda3a54 |
| Coverage | 90% of lines and branches | 99.9% and 99.7% | R2 sign-off | cda3a54 |
| Core clock at SS, func | 1.111 ns, OCV and uncertainty | WNS +18.6 ps (worst of both modes and all corners) | R2 sign-off | cda3a54 |
| Hold at SS, TT, FF, both modes | no violation | **one scan hop misses at FF by 0.7 ps**, elsewhere met (TT +5.5 ps, SS +7.8 ps) | R2 sign-off | cda3a54 |
| Loop setup slack at SS (DR-9) | at least 150 ps | 159.6 ps | R2 `make loop_slack` | cda3a54 |
| Static IR drop | at most 3% per rail | 1.56% (VDD), 1.56% (VSS), at the client table | R2 sign-off | cda3a54 |
| DRC, LVS, routing | clean | 0 DRC violations beyond a stock block's, LVS 7 of 7, 0 router markers | R2 sign-off | cda3a54 |
| Clock-pin slew at TT | at most 60 ps | 54.4 ps | R2 sign-off | cda3a54 |
| Clock skew, every corner and mode | 60 ps (own target) | 59.6 ps at SS, 48.3 at TT, 42.3 at FF; port skew 17.7 ps (sign-off) | R2 `make check_clock` | cda3a54 |
| Placed cells | about 50,000 | **78,196, over** | R2 | cda3a54 |
| Utilization at floorplan | 52% | 52.0% | R2 | cda3a54 |
| Outline | about 1.3:1, long side east-west | 1.298 | R2 | cda3a54 |
| Pins, layers, M7 reservation | plan's edges, M1 to M7, one M7 track in three | pass, 0 wires on reserved tracks | R2 `make check_floorplan check_m7` | cda3a54 |
| SLVT share | at most 25% | 1.45% | R2 `make check_vt` | cda3a54 |
| Scan | 8 chains on clk, 1 on tsf_clk, shift through each | pass, 9,037 flops | R2 `make scan_shift` | cda3a54 |
| Control outputs after reset | never unknown | pass (Icarus, 400 cycles) | R2 `make reset_x` | cda3a54 |

## Open items

- Sign-off of R2 fails two checks, both listed in `signoff/pending`: hold at FF on one scan hop inside the loop
  (`steer.loop.base[37]_reg` to `steer.loop.base[47]_reg/SI`, −0.7 ps, in func and shift) and slew at SS on one
  net (`_056495_/Y` 353.6 ps and its load 358 ps, against 320 ps). Both want a small ECO on the routed database,
  which the flow does not have yet. The full command has not been run again with these rows in place; a run of
  its slack and electrical checks with them is in runs/r2_release.rst.
- The clock skew of 59.6 ps at SS is within the project's own 60 ps target by 0.4 ps.
- The block is about 56% over the planned cell count (78,196 placed cells against about 50,000), mostly in the
  statistics units and the loop. R2's repair added 5,656 hold buffers (927 at placement, 4,299 after the clock
  tree, most of them on scan hops, and 430 at global route).
- The sustained bench run covers 0.70 ms of traffic, not several milliseconds, within the 40 s bench budget.
- Weaknesses seen in bench runs, not yet fixed: with at most four unanswered move-outs and in-order MACs, only
  the first four move-outs of a pass find unsent MSDUs; a backlog can creep up when a MAC's real airtime per byte
  is below the charge's (reached the clamp in test=random seed 2, cause not confirmed); the move-in stamp biases
  the destination's delay average (design review SP-8). TSF count bits 31:22, their Gray code and their
  synchronizer flops reach no port.
- A repair stage on the routed database was tried and dropped (its incremental routing reran the router over the
  whole block), so the last violations are not yet fixed by ECO.
- The abstract LEF of `make views` has not been checked for open reserved M7 tracks, and `make views` has not
  been run on R2.

## RTL freeze

The RTL is frozen at commit 96915dc, the last commit that changed `rtl/` or `design.json`. Runs R1 and R2 called
for no RTL change: their misses were in the power grid, the flow and the sign-off configuration. From here an RTL
change needs a reason from a report, a review or a failing test, and a restructured link-choice loop must keep
every output identical cycle for cycle to this RTL, shown by the bench's trace run (test=trace).

## Test command

    make ci

`.ci/run` checks the tools and calls it. `make ci` runs `signoff run signoff/tse.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement with its own checks, `signoff run --early`
on the placed database and the floorplan check, in about 20 minutes.

Other targets: `make signoff` (the flow to GDS, `signoff run` in both modes and the own checks, about two and a half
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

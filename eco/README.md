# Hysteresis revision

The hysteresis revision is the base design with three patches, which make applies to a copy under `build/hyst`.
The base's own `rtl/`, `model/`, `tb/` and `design.json` stay as they are, so the flow keeps rebuilding the base.
The rules of the revision are in the interface document, section "Hysteresis revision", and the design of the change
in the specification, section of the same name.

| Patch | Contents |
|---|---|
| `hysteresis_rtl.patch` | `HYST_MARGIN` in the configuration registers and its wiring to the loop, the held flags in `tse_loop`, and the third carry-save level in `tse_loop_compare`, between the kept sum and carry nets and the kept `tse_loop_sign` instances |
| `hysteresis_model.patch` | the margin register and the ranking rule in the reference model |
| `hysteresis_bench.patch` | the margin in the bench's shadow registers, the base model beside the patched one, the run `test=hysteresis` and the bench lists in `design.json` |

| Target (`eco/eco.mk`) | Does |
|---|---|
| `hyst_sources` | copies the base sources to `build/hyst/src`, applies the patches with `patch -p1 --fuzz=0` (a reject fails), writes the base model there as `tse_base_model` and writes `build/hyst/design.json` with its paths into the copy |
| `hyst_bench` | runs `signoff` with a copy of `signoff/tse.toml` that points at that design, `--only design,bench` |
| `hyst_synth` | synthesizes the patched RTL with the base flow into `build/hyst/flow` |
| `hyst_cells` | prints synthesized cells by unit, base against patched |
| `hyst_patch` | writes the functional patch, `build/hyst/flow/hysteresis_patch.tcl`, from the base's and the patched netlist |
| `hyst_route` | applies it to the base's routed database (`HYST_START`, `build/flow/6_eco.odb` by default) and writes `build/hyst/flow/6_route.odb` |
| `hyst_eco`, `hyst_final` | the base's timing ECO, fill, netlist and GDS on the revision's database |
| `hyst_loop_slack`, `hyst_scan`, `hyst_macros` | loop slack at SS through a SPEF, scan shift through the revision's chains, every SRAM in its base place and orientation (`hyst_macros_broken` shows that check failing on a shifted macro) |
| `hyst_signoff` | `signoff run signoff/tse_hyst.toml`, every check unless `HYST_SIGNOFF_ONLY` names some (a trial in another `HYST_BUILD` names its own configuration in `HYST_TOML`) |
| `hyst_views` | the hand-off views of the revision, by the base's rules, in `build/hyst/flow/views` |
| `hyst_own_checks` | every own check of the base on the revision, the loop slack held above 0 ps, and the long sustained run on the patched sources |
| `signoff_hyst` | the chain from `hyst_synth` to `hyst_final`, then `hyst_signoff`, `hyst_own_checks` and `trace_comparison`; `make signoff` runs it beside the base's sign-off |
| `trace_comparison` | `runs/trace_comparison.rst` from both configurations' runs of `test=trace` (RTL, synthesized and final netlists): one stimulus, every run passing, every run of the revision compared with the base model at every cycle (`eco/trace_comparison.py`; fails on a missing or failing run) |

## Bench

Sign-off allows twelve bench runs, so the revision's run `+test=random,hysteresis +seed=2 +margin_zero=random`
takes the base's `test=random seed=2` first, at margin 0 and on the same stimulus (133,148 cycles, 20,071 host
packets), and then `test=hysteresis`. With `test=hysteresis` in place of the random run, mutant 29 of the
sign-off command's draw (`range0.stop_tag[2]` inverted in `tse_range.v`), which the base catches in that random run,
survived in a trial of the revision. `test=hysteresis` checks the margin boundaries (just below, at and just above the prediction difference, on both sides of
the held link), a client with no last-used link, a held link that a table write or the high-water reduction takes
out of the mask, a degraded held link, and a margin written in mid-traffic, where the descriptor three slots ahead
of the write must use the new margin and the one four slots ahead the old one. It ends with random traffic at margin
0 and then under margins written at random. Random configuration writes in the other runs also write the margin.

`tse_base_model` is the base's `model/tse_model.sv` under another module name. In every run the engine is compared
with it, cycle for cycle on every output, for as long as no non-zero margin has been written since the last core
reset. The hysteresis run fails if its margin-0 traffic was not compared. Each run's summary gives the cycles
compared with the base model and those compared with the patched model alone.

`+margin_zero=TESTS` holds the margin at 0 in the tests named (a comma-separated list), so that every compared
cycle of them is compared with the base model too. `test=trace` runs with `+margin_zero=trace`: the revision is
then compared with the base model at every compared cycle of the base's own trace (the same stimulus: 272,792
cycles, 8,406 host packets and 8,173 descriptors in either bench). In a test so named, a write of a non-zero
margin fails the run, and so does a compared cycle that the base model did not see or a test with none;
`+test=hysteresis +margin_zero=hysteresis` was run once to see it fail (`BENCH FAIL cycle 142: margin 255 written
in test hysteresis under +margin_zero`). Without the plusarg the random configuration writes of `test=trace` also
write the margin, and the base model is then compared only up to the first non-zero write (16,627 of 272,790
cycles). The counts in each test's summary are the test's own.

Each new check was seen to fail once, on a copy of the patched sources with one fault put in (RTL alone, or RTL and
model alike so that only the bench's own expectation can catch it):

| Fault | Run | Result |
|---|---|---|
| minus the margin without its +1 (RTL) | hysteresis | `port asg0_valid dut=0x0 model=0x1` at the probe at margin 50 |
| the same in RTL and model | hysteresis | `held link 1, link 0 earlier by 50, margin 50 went to link 1, expected link 0` |
| a degraded held link keeps its margin, RTL and model | hysteresis | `held link 1 degraded, margin 255 went to link 1, expected link 0` |
| no last-used link taken as link 0 (RTL) | hysteresis | `port asg0_valid dut=0x1 model=0x0` at the first MSDU of a client |
| the held link counted as allowed (RTL) | hysteresis | `port asg1_valid dut=0x0 model=0x1` when the table takes the held link away |
| the margin one cycle late (RTL) | hysteresis | `port asg0_valid dut=0x1 model=0x0` at the write in mid-traffic |
| the margin one higher, RTL and model | hysteresis, workload | `... margin 50 went to link 1, expected link 0`; `port asg0_valid, base model dut=0x1 model=0x0` |
| `HYST_MARGIN` reads 0, RTL and model | hysteresis, registers | `register 0x0104 reads 0x0, expected 0xff` (and `0x33`) |
| random non-zero margins in the margin-0 traffic (bench) | hysteresis | `the margin-0 traffic was not compared with the base model` |

With no fault, both runs pass on the same harness. The faults were built with Verilator at `-O0` outside the
sign-off command, on the sources that `make hyst_sources` writes.

## Rebasing

The patches are `git diff` output against the base. When the base moves, apply them to a checkout of the new base
(`git apply --3way` helps where context moved), run `make hyst_bench`, and write them again with `git diff`. The
RTL patch touches only the ports and instances of `tse`, `tse_steer`, `tse_loop` and `tse_config` and the sign
logic of `tse_loop_compare`.

## The compare's new level

Each sign module adds the sum and carry that it is given, so the new level has to leave a sum and a carry vector.
The level is a row of kit full adders (`FAx1`), one a bit and 21 a compare, instantiated in the RTL. The two
compressor levels above it map to 2.3 cells a bit (290 `XOR2` and `MAJx2` cells for 126 bit levels in the base
netlist), so the row as plain RTL would take about 145 cells, nearly all of the ECO's budget of 150. The full adder gives its sum and carry inverted, and the kept sign modules leave no room
for inverters to fold into, so the signs take them as they are. With the constant low carry bit left out unless the
margin is subtracted, the row holds the difference minus one, and its complement, which the inverted row adds up
to, is negative exactly when the difference is not. Each sign output is then the pair's lower flag, and the base's
three inverters after the signs go. The eight low bits of the margin operand are kit AND-OR gates (`AO22x1`),
because synthesis spends two cells a bit on them.

## ECO

`eco/hysteresis_patch.py` reads both netlists. It takes the cones that feed the signs' inputs back to the kept
nets, the compare's new ports back to registers, and the new registers' next state, and matches every register
by name. Three parts are not copied as synthesized:

- The read-back is a small block of its own, mapped by Yosys: a read of `0x0104` at S3 reads 0 in the base, so each
  of the eight payload bits at S3 gains an OR term. Synthesis keeps the read source one-hot in the two flops
  `s2_source[0]` and `s2_source[2]`, and a register read is the state with neither set.
- The margin register's write and reset take one `OAI22` a bit on the flops' own output polarity, in place of the
  three cells a bit that synthesis gives.
- Buffers and inverter pairs of the patched netlist are left out, and a copied gate that the base already has on
  the same nets is not added (`eco/hysteresis.tcl`).

`eco/hysteresis.tcl` then adds the cells beside their fan-in, gives each new flop the clock leaf nearest to it
among those that buffers alone feed from `clk`, and puts it into that leaf's chain in front of the leaf's flop
nearest to it. Its scan enable comes from the nearest branch of the scan-enable network, a net that a buffer of
the network drives, whose worst slew at SS with the new pin stays within 240 ps on placement estimates; the port's
own net has no driving cell and once went over its limit with the eight flops on it. The scan order file is
rewritten with it. A held flag feeds two compares, 22 pins in each, so each
compare past the first gets a copy of the flag's gate. Timing repair then sizes cells on the paths that fail on
placement estimates, by 20 ps of margin, and adds none; flops keep their cells. Every other cell is locked during
legalization, with three sites of space around the new and resized cells, the cut nets and the touched cells' nets
are rerouted, and the stage reports cells added, removed, resized and moved.

The router's ECO mode can stop with DRT-1231 on a pin that the change does not touch. The script then writes that
pin's net to a file and fails, and `hyst_route` runs it again from the base's database with those nets routed from
the start, at most eight times. Only the scan-enable branches that the new flops join are routed again: routing
every branch again, a workaround from the trials of runs/h2_hysteresis_trials.rst, made the router stop on untouched
scan-flop pins all over the block (runs/h4_scan_enable_branch.rst).


# Pamba-FBC

Pamba-FBC is the lossless frame-buffer compressor on the write path of a
display controller. It takes 8x4 tiles of 24-bit RGB pixels from a 96-bit
AXI4-Stream input, four pixels a beat, codes each tile as a copy of an earlier
tile in its tile row, a Golomb-Rice residual code or a raw escape, and writes
the rows and a row table through a 128-bit AXI4 write master. It is one flat
sky130hd block with eleven SRAM macros and six coding lanes, whose
synthesized netlist has 75,871 cells, 300 of them clock gates. It
runs in three modes on one layout and one clock tree: `mode_a` (core on
`sys_clk`, 108 MHz), `mode_b` (core on `vid_clk`, 74.25 MHz) and `shift`
(`scan_clk`, 25 MHz).

![Routed layout of release 1.1, 2970 x 2285 um](doc/images/layout.png)

## Release 1.1

Release 1.1 is the commit that adds these documents, whose message begins
"Release 1.1". The previous release is 1.0.1 (commit e41f351, run 010). The
release commit differs from the built commit 3b6cceb only in `doc/`, `runs/`
and this README, which hold the records and documents of the release.

A clean checkout of the built commit with an empty build folder ran
`make signoff SIGNOFF_ARGS=--record` in an empty environment. It built the
block from the RTL, built the hand-off views, ran the whole sign-off, which
ended **SIGNOFF PASS (30 checks passed, the lock among them)**, and ran the project's own checks beside and after it,
which closed with `signoff: 21 passed, 0 failed` and `signoff: 4 passed, 0 failed`. It ran to its end in
55 minutes and exited with status 0. The same checkout then ran
`signoff run signoff/pamba_fbc.toml --release`, which ended
**SIGNOFF PASS** (31 checks passed, the 17 recorded figures among them) and exited with status 0 after 37 minutes. The runs are recorded as run 011 in `runs/`, the third
attempt at it, and `doc/release_notes.rst` states the release for the
integrator.

The second attempt, at commit c68118d, ended SIGNOFF OPEN with the
sign-off's `rtl` check open under a `tool:` row, and its release run failed
on that check. Since then the arrays that the gates clock are declared as
packed vectors, which the `rtl` check reads, and the gate enables take
one-hot register copies of their decodes, so that every enable is 2 levels
deep or less (run 014).

Release 1.1 adds the following to release 1.0.1.

* Clock gates on the core's registers. The sign-off measured 432.1 mW on the
  workload in mode A at tt for 1.0.1 (240 mA at 1.8 V, run 010), and the
  registers drew about 176 mW of it, 93% at their clock pins (run 008). Every
  group of 16 or more registers with a common enable now hangs on a latch
  gate, `sky130_fd_sc_hd__sdlclkp_4` in the wrapper `rtl/fbc_clock_gate.sv`
  (`GATE` the enable, `SCE` `scan_en`, `CLK` `core_clk`). The 300 gates clock
  23,407 of the 31,825 registers, and the workload power in mode A at tt is
  312.7 mW against a goal of 330 mW.
* Gate enables of at most two levels of logic. Where an enable needs the
  decode of a beat index or a write pointer, a register holds that decode,
  written with the value it decodes, and `make check-invariants` proves each
  such copy equal to what it stands for.
* A clock tree whose every leaf is a clock gate. Each RTL gate is copied once
  for every cluster of at most 8 of its registers within 150 um, placed at the
  cluster's middle in place of the leaf buffer, so the tree gains no stage.
  Plain registers and the SRAM clock pins hang on the same cell with its
  enable tied high, because its rise lags its fall at ss and so takes back the
  lag of the root driver. The tree holds 7,498 gates on 340 taps, and its
  balance reads both edges.
* Setup and hold of the clock gates' enables on the routed layout, a step of
  `make signoff` in every mode at ss and ff.
* `sys_clk` on input `A` of the clock root's NAND3, the best of the variants
  timed on the 1.0.1 layout (run 012). On the release layout `B` gave a
  longer shortest phase at ss, but its own layout failed the timed switch run
  (run 014).
* Rows of the project's own in `signoff/pending` that hold a measured figure
  and excuse that figure alone, with figure steps for the switch pulse, the
  steady `core_clk` phases at the combiner's output and at the registers per
  corner, the model arcs and the clock gates' enable depth.
* `rst_n` timed in `shift` as a `scan_clk` input with recovery and removal,
  and the asynchronous inputs' fragment timed with the pin's driver and
  applied in a timing session by the model check.
* Port budgets that count from the sign-off's mean clock arrival over every
  register at each corner, in the constraints, the documents and the timed
  bench, with hand-off constraints that stop with an error when no corner is
  named.
* The power and SRAM-corner reports as steps of `make signoff`, and the
  testbench files and test cases in the sign-off's lock.

## Status

Release 1.1 is not signed off. The sign-off command passed, SIGNOFF PASS
in the whole run and SIGNOFF PASS in the release run, and every step of
the project's own passed, but seven figures of the project's own stand open
under their rows. They are `switch-pulse-slow` at 4.5974 ns and
`switch-pulse-fast` at 4.6236 ns, `clock-root-phase-slow`, `-typical` and
`-fast` at 4.5956, 4.6251 and 4.6233 ns, each against the rule of 4.6295 ns
or more, `clock-sink-phase-slow` at 4.5317 ns against the 1.0.1 figure of
4.5363 ns, and `model-arc-excess` at 1.064 ps over the model check's
tolerance, where the rule allows none.

The items below were closed in run 011 and the CI run of the built commit.
They are every check of the sign-off command, the clock check (9 of 9
sessions within the insertion and skew limits), the clock gates' enable
depth (2 levels), the hand-off views and their checks but the model arcs
below, the zero-delay switch, scan and four-state simulations of the routed
netlist, every rule of the timed switch runs but the half period, the clock
gate check, the timing of the clock gates' enables (6 of 6 sessions), the
power and SRAM-corner reports, the induction proofs of the enable copies
(7 of 7), and the bad inputs of every check that CI and `make signoff` run.

The equivalence of the routed netlist with the RTL gave no difference at any
of its 1740 compare points, with the tree's 5,639 gate copies folded into the
300 RTL gates and its 1,559 tied-high leaves made wires (`make equiv-layout`
in the CI run of the built commit). The sign-off's own `rtl` check compared
the routed netlist with the RTL and passed.

The open items are given below, each a row of `signoff/pending` with the
figure of the release layout.

| Row | Figure | Rule |
|---|---|---|
| `switch-pulse-slow`, `switch-pulse-fast` | 4.5974 / 4.6236 ns | 4.6295 ns or more |
| `clock-root-phase-slow`, `-typical`, `-fast` | 4.5956 / 4.6251 / 4.6233 ns | 4.6295 ns or more |
| `clock-sink-phase-slow` | 4.5317 ns | 4.5363 ns or more (the 1.0.1 layout) |
| `model-arc-excess` | 1.064 ps over the tolerance | max(20 ps, 2%) on every arc |

The steady `core_clk` phases reach half a `sys_clk` period only when a 50%
source passes the clock root and tree with no duty distortion at all, and no
choice of kit cells for the combiner gave that at every corner (runs 012 and
014). At ss the tree takes 64 ps more off the root's low phase, so the
shortest register phase falls 4.6 ps under that of the 1.0.1 layout, which
the layout of run 011's second attempt met with 4.5491 ns. The typical and
fast register phases meet theirs. In `shift` at ss 30 input setup arcs of
the timing models differ from flat timing by up to 1.064 ps more than the
20 ps tolerance.

CI (`make ci`) of the built commit, run from a clean checkout in an empty
environment, passed all 23 steps in 19 minutes (1132 s,
while the release run of the same commit used the machine).

## Targets and results

The targets of the specification and the measured results are listed below.
Sign-off figures come from the whole sign-off run of release 1.1 (run 011,
`build/signoff/full` of its clean checkout), and the project's own figures,
the power by group among them, from `make signoff` in the same checkout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, mode A (108 MHz), ss | >= 0 ns with 0.28 ns uncertainty | +0.508 ns | sign-off, run 011 |
| Setup, mode B (74.25 MHz), ss | >= 0 ns with 0.40 ns | +2.480 ns | sign-off, run 011 |
| Setup, shift (25 MHz), ss | >= 0 ns with 1.0 ns | +6.288 ns | sign-off, run 011 |
| Hold, every mode, ff and ss | >= 0 ns with 50 ps | +0.074 ns (ff), +0.348 ns (ss) | sign-off, run 011 |
| Insertion delay, `sys_clk` in mode A, ss, late derate | <= 4.0 ns | 3.845 ns (min 3.472, mean 3.655) | `make check-clock`, run 011 |
| Insertion delay, `vid_clk` in mode B, ss, late derate | <= 4.0 ns | 3.897 ns (min 3.523, mean 3.707) | `make check-clock`, run 011 |
| Skew within `core_clk`, mode A, ss / tt / ff | <= 0.6 ns | 0.373 / 0.242 / 0.176 ns | `make check-clock`, run 011 |
| Insertion delay, `scan_clk` in shift, ss | reported only | 3.842 ns (min 3.469, mean 3.652) | `make check-clock`, run 011 |
| Port register skew, modes A and B / shift, ss | <= 0.5 / 1.2 ns | 0.140 / 0.181 ns | sign-off, run 011 |
| Clock-pin slew at tt | <= 150 ps | 142.1 ps | sign-off, run 011 |
| Static IR drop per rail | <= 3% | 0.72% (13.0 mV) on VPWR, 0.71% (12.7 mV) on VGND | sign-off, run 011 |
| Power, workload, mode A, tt | goal <= 330 mW | 312.7 mW (432.1 mW in 1.0.1) | sign-off, run 011 |
| Power and supply current, mode A / mode B, tt | reported | 312.7 / 242.5 mW (173.7 / 134.7 mA at 1.8 V), mode B 25.4% under 1.0.1 | `make report-power`, run 011 |
| Power and supply current, mode A / mode B, ff | reported | 363.9 / 282.5 mW (186.6 / 144.9 mA at 1.95 V), mode B 24.9% under 1.0.1 | `make report-power`, run 011 |
| Throughput, workload | >= 4.0 pixels a cycle | 4.0 | bench, run 011 |
| Die area, 1.3:1 | <= 6,786,450 um2 (the frozen outline) | 6,786,450 um2 (2970 x 2285 um) | sign-off, run 011 |
| Starting utilization | 55% within one point, on the netlist the outline was frozen on | 54.82% (gated netlist 51.43%) | `make check-floorplan`, CI of the built commit |
| Synthesized cells | <= 152,000 | 75,871 | sign-off, run 011 |
| Clock gates | groups of 16 or more with a common enable | 300 gates, 23,407 of 31,825 registers | `make check-gate-enables`, CI of the built commit |
| Clock gate enable depth | <= 2 levels | 2 levels (0 of 300 gates deeper) | `make gate-enable-depth`, CI of the built commit |
| Registers behind the gate enables | equal to the decodes they stand for | 7 of 7 induction proofs | `make check-invariants`, CI of the built commit |
| Clock gate enables, setup at ss and hold at ff, every mode | >= 0 ns | +2.866 ns setup (mode A), +0.232 ns hold | `make check-gate-timing`, run 011 |
| DRC and LVS | clean | 0 markers, LVS clean | sign-off, run 011 |
| `core_clk` phases in the switch simulation, no delays | >= 4.6295 ns | 4.6295 ns over 12 switches | `make sim-layout`, run 011 |
| `core_clk` phases of the timed switch runs, ss / ff | >= 4.6295 ns | **open**, 4.5974 / 4.6236 ns | `make switch-pulse-slow`, `make switch-pulse-fast`, run 011 |
| `core_clk` phases at the clock root's output, ss / tt / ff | >= 4.6295 ns | **open**, 4.5956 / 4.6251 / 4.6233 ns | `make clock-root-phase`, run 011 |
| `core_clk` phases at the register clock pins, ss / tt / ff | >= 4.5363 / 4.5501 / 4.5708 ns (1.0.1) | 4.5317 (**open**) / 4.5862 / 4.6037 ns | `make clock-sink-phase`, run 011 |
| Switch phases with the layout's delays, ss and ff | >= the source's steady phase | 12 switches, no phase short | `make switch-sim-slow`, `make switch-sim-fast`, run 011 |
| Coverage, lines and branches | >= 90% | 99.8% (1155 of 1157), 98.8% (424 of 429) | sign-off, run 011 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off, run 011 |
| Timing models against flat timing, every arc | max(20 ps, 2%) | +21.8 ps worst, **open** in `shift` at ss (1.064 ps over) | `make check-models`, run 011 |
| Written constraints against sign-off, every port | 2 ps | within 1.1 ps on every port, excepted endpoints equal | `make check-constraints`, run 011 |
| SRAM paths with the cells' ratio (1.584 ss, 0.693 ff) | analysis | +1.875 ns setup, +0.165 ns hold, least | `make report-sram-corners`, run 011 |

## Mutant survivors

The sign-off mutant check draws 30 mutants over all modules and 20 in control
logic. On the release RTL the bench catches 29 of 30 (the bar is 26) and 19 of
20 (the bar is 14), and the two survivors below change no output. One mutant
of the draw (`row_entry` held at 1 in the commit unit) was set aside by the
check's rule and redrawn. The specification's verification section gives
the reason for each survivor.

| Mutant | Change | Why it survives |
|---|---|---|
| 14 | In `fbc_hash`, bit 7 of the fold inverted where it is rotated by 19 | Every tag is its true value XOR 0x008, stored and compared alike, and the bucket is the same |
| 104 | In the commit unit, `first_pending` not reset | After reset no word is emitted before the first chunk of a frame's first tile, whose mark replaces the kept value |

The same two changes survived on the RTL of the second attempt at the
release (commit c68118d), where each was compared with the unchanged RTL
at every port in 12 bench runs with equal traces. That comparison was not
repeated on the release RTL, in which `fbc_hash` and `fbc_commit` are
unchanged. The reasons hold with `scan_en` at 0.

## Limitations

* The kit has only a typical view of the SRAM macros. Sign-off reads it at ss
  and ff with the specification's 10% derate, so every figure that touches an
  SRAM (its paths, the timing models' arcs through it, its power and the IR
  drop) is an estimate. The SRAM-corner report scales the macro by the
  standard cells' own ratio (1.584 at ss, 0.693 at ff), and no view of the
  macro at those corners confirms the ratio.
* Power rests on the testbench's workload in mode A. Mode B was not simulated,
  and its figure assumes the same work in every `core_clk` cycle, with each
  clock pin's measured activity scaled per cycle. The SRAMs' share at ff is
  their typical figure scaled by (1.95/1.8)^2. Glitch power and the slow
  corner are not counted, and the drop was not analysed at the fast corner's
  current.
* The steady `core_clk` phases with the layout's delays fall short of half a
  `sys_clk` period wherever a row above stands open. At the register clock
  pins they are held only to the figures of the 1.0.1 layout, which lie up to
  93 ps under half a period, and at ss this layout misses that figure by
  4.6 ps (open, above).
* At ss, 30 input setup arcs of the `shift` models miss the model
  check's tolerance by up to 1.064 ps (open, above).
* The timed switch bench expects the old gate to close 2.5 cycles after
  `hold_sel` falls. That holds only while `clk_sel` reaches its synchronizer
  clear of the setup window. On the layout with `sys_clk` on the NAND3's
  input `B` it did not, the synchronizer took the change one edge later, and
  the run failed on that rule although the switch itself behaved correctly
  (run 014). Another layout could meet the same case.
* The equivalence check's first bad input, a NAND2 in a lane coder, ends with
  no answer rather than a refutation, and only fails the proof. The second,
  next to an output register, is refuted.
* The induction proofs of the enable copies take each unit alone with free
  inputs. The distributor's proof models the clock gate as a latch and an
  AND, not with the kit's cell model.
* The timed switch runs take the SRAM read arc from the typical view with the
  10% derate.
* The constraints check compares the excepted endpoints per kind of exception
  at ss, where the sign-off writes its exception audit, and a port whose
  paths are never the worst to any endpoint has no sign-off figure and is
  held to the original constraints only.
* The release run's DRC notes that metal density was not checked. The flow
  inserts no metal fill (the kit's fill rules draw on mask layers), so density
  is left to the chip's fill.
* The two mutant survivors rest on reasoning, and on port traces taken on the
  RTL of the second attempt.
* CI's own list of open tools does not name Yosys, which the invariant proofs
  call. Without it the proofs fail, and so does CI.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
reference model's self-test, checks the committed test cases against their
generator, runs the sign-off command's lock, design, bench, coverage and
mutant checks, proves the registers behind the gate enables equal to the
decodes they stand for, synthesizes, checks the clock gates of the
synthesized netlist and their enable depth, takes the full-size layout
through detailed routing to the final views and extracts its parasitics, and
runs the early sign-off on the placed design, the floorplan check, the flow
gate and the equivalence of the routed netlist with the RTL. Each of those
checks runs once more on its bad inputs, on which it must fail, and so does
the reader of the rows in `signoff/pending`. The run closes with a line
`N passed, N failed`, and took 19 minutes on the build machine (CI of the
built commit).

`make signoff` runs the rest: it builds the hand-off views, starts the whole
sign-off in the background, and meanwhile runs the model, abstract and clock
checks, the zero-delay and timed switch runs, the scan shift and four-state
simulations of the routed netlist, the figure steps of the clock and the
switch runs, the SRAM-corner report and every bad input of those. The
constraints check and its bad inputs follow the sign-off's report, and the
power report takes the sign-off's activity. Every step either passes or
fails, each closing line reads `N passed, N failed`, and `make signoff` exits
with a failure if any step or the sign-off failed.

A figure step judges one measured figure against a bound, given in the
following table.

| Step | Figure | Rule |
|---|---|---|
| `switch-pulse-slow`, `switch-pulse-fast` | shortest `core_clk` phase of the timed switch run at ss or ff | 4.6295 ns or more (half a `sys_clk` period) |
| `clock-root-phase` | shorter steady phase from `sys_clk` at the combiner's output, at ss, tt and ff | 4.6295 ns or more |
| `clock-sink-phase` | shortest steady phase from `sys_clk` at a register clock pin, at ss, tt and ff | 4.5363, 4.5501 and 4.5708 ns or more (the 1.0.1 layout, run 010) |
| `gate-enable-depth` | deepest clock gate enable of the synthesized netlist, in levels of logic | 2 levels or fewer (the design plan) |
| `model-arc-excess` | largest excess of a timing model arc over the model check's tolerance | 0 ps |

The clock steps read the mode A sessions of the last clock check, one figure
per corner (key `clock-root-phase-slow` and so on), and the depth step reads
the log of the clock gate check and the excess step that of the model check.
A figure that meets its rule passes, and the
step asks for the removal of a row that still stands for it. A figure that
misses its rule passes as open only where `signoff/pending` has a row for the
key and the figure is no worse than the row's. A figure worse than its row, a
missing row or a figure that cannot be read fails the step. Rows of the
project's own hold a key without a colon, the figure in the step's unit (ns
or levels) and the reason, for example

    switch-pulse-fast        4.6127  high phase of core_clk from sys_clk ...

Every such row must read. Keys with a colon belong to the sign-off command.

| Command | Result |
|---|---|
| `make synth` | netlist in `build/synth/` |
| `make flow-final` | floorplan to final DEF, GDS, netlist and router SPEF in `build/flow/` |
| `make flow-parasitics` | SPEF of the final layout at each corner, extracted as the sign-off does |
| `make handoff` | GDS, LEF, nine Liberty models, the asynchronous inputs' constraints, netlists, SPEF and SDC in `build/handoff/` |
| `make signoff` | the views, the whole sign-off run and every check of the project that CI leaves out |
| `make check-clock` | insertion delay, skew and steady `core_clk` phases in three modes at three corners, the clock gates' pins apart |
| `make check-gate-timing` | setup and hold of the clock gates' enables on the routed layout in three modes at the slow and fast corners |
| `make check-gate-enables` | test pin, clock and enable depth of every clock gate of the synthesized netlist |
| `make check-invariants` | induction proofs that the registers behind the gate enables equal the decodes they stand for |
| `make report-clock-root` | steady `core_clk` phases at the combiner's output for each NAND3 input and cell size |
| `make sim-layout` | switch, scan and four-state simulations of the routed netlist |
| `make switch-sim-slow`, `make switch-sim-fast` | switch simulation with the layout's delays |
| `make switch-pulse-slow`, `make clock-sink-phase`, ... | one figure step, after the run that prints its figure |
| `make report-sram-corners`, `make report-power` | SRAM paths with the cells' corner ratio, power by group per mode at tt and ff |
| `make bench` | bench, coverage and mutants through the sign-off command |

Every result is rebuilt from the committed files, and `build/` is never
committed. The project needs the installed sign-off command `signoff`, whose
verdict SIGNOFF PASS alone counts as signed off, and the team's synthesis,
place-and-route, simulation and equivalence tools, which only `tools/` names
(see `tools/README.rst` for their versions and the step each runs). Open tools
on the build machine do the rest: Verilator, OpenROAD and OpenSTA, KLayout and
Python 3. The invariant proofs run in Yosys.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `pamba_fbc` |
| `tb/` | self-checking top-level testbench and SRAM simulation models |
| `model/` | Python reference model, decoder and case generator |
| `tests/` | generated cases, switch, scan and four-state simulations, bad inputs of the checks |
| `constraints/` | SDC of `mode_a`, `mode_b`, `shift` and the layout flow |
| `flow/` | layout stages in OpenROAD Tcl and their settings |
| `checks/` | floorplan, clock, abstract, model, constraints, SRAM and power checks, invariant proofs, flow gate |
| `handoff/` | abstract, timing models and constraints of the release |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, release notes, design review |
| `runs/` | run table and records |
| `tools/` | the team's tool steps |

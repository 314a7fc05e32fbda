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

![Routed layout of release 1.1.1, 2970 x 2285 um](doc/images/layout.png)

## Release 1.1.1

Release 1.1.1 is the commit that adds these documents, whose message begins
"Release 1.1.1". The previous release is 1.1 (commit 1ba289f, built 3b6cceb,
run 011). The release commit differs from the built commit 144ffdc in
`doc/`, `runs/` and this README, which hold the records and documents of the
release, in commit 21b968b, which leaves the folder of release 1.1 figures
out of CI's case check and changes nothing else, and in commit 35141f1,
which adds a row to `tools/README.rst`.

A clean checkout of the built commit with an empty build folder ran
`make signoff SIGNOFF_ARGS=--record` in an empty environment. It built the
block from the RTL, built the hand-off views, ran the whole sign-off, which
ended **SIGNOFF PASS (30 checks passed, the lock among them)**, and ran the project's own checks beside and after
it, which closed with `signoff: 19 passed, 0 failed` and `signoff: 4 passed, 0 failed`. It ran to its end in 68
minutes and exited with status 0. The same checkout then ran
`signoff run signoff/pamba_fbc.toml --release`, which ended
**SIGNOFF PASS** (31 checks passed, the 17 recorded figures among
them) and exited with status 0 after 43 minutes. The runs are recorded as run 016 in `runs/`, the clock
work behind the release as run 015, and `doc/release_notes.rst` states the
release for the integrator.

Release 1.1.1 changes the layout and its checks, not the RTL.

* The tree's root driver stands in a site abutting the combiner, kept by a
  hard blockage from the floorplan on and filled by the tree step before
  any legalization, and each input stage of the combiner stands beside its
  gate. In release 1.1 the driver was legalized 91 um away, and the
  combiner's low phase at ss was 4.5956 ns. It is now 4.6239 ns.
* The clock stages were measured by the change each makes in the duty of
  `core_clk` on the extracted network at ss, tt and ff. The small clock gate
  leaves that lag by more than 10 ps at tt become the next size up in an ECO
  stage, and the sweep of the combiner's input stage kept `clkinv_2` on `A`.
  This is the third attempt at the half-period rule at the root (run 015).
* Every steady phase, at the combiner's output and at the registers, is held
  to half a `sys_clk` period, and every row holds the figures of the
  release layout, none of them worse than the gated layout of run 013.
* The timed switch bench accepts the old gate closing 2.5 or 3.5 cycles
  after `hold_sel` falls, and fails any other closing.
* The core reset synchronizer's reset pins are timed in `shift` against
  `scan_clk`, behind delay cells that an ECO stage adds to meet removal.
* The timing models now match flat timing on every arc, with no row.
* The own re-timing of the clock gate enables is gone, since the sign-off
  times them; the release run quotes its worst enable paths.

## Status

Release 1.1.1 is not signed off. The sign-off command passed, SIGNOFF PASS
in the whole run and SIGNOFF PASS in the release run, and every step of
the project's own passed, but seven figures of the
project's own stand open under their rows, each at the figure of the
release layout and each no worse than its bar, the figure of the layout of
run 013. Their rule is 4.6295 ns or more, half a `sys_clk` period.

| Row | Figure | Bar | Cause |
|---|---|---|---|
| `switch-pulse-slow`, `switch-pulse-fast` | 4.6242 / 4.6243 ns | 4.6049 / 4.6240 ns | the combiner's phases below, in the timed runs at ss and ff |
| `clock-root-phase-slow`, `-fast` | 4.6239 / 4.6241 ns | 4.6036 / 4.6236 ns | the NAND3's falling edge lags at ss and its rising edge at ff; no input stage or input was as good at all three corners |
| `clock-sink-phase-slow`, `-typical`, `-fast` | 4.5597 / 4.5924 / 4.5998 ns | 4.5491 / 4.5908 / 4.5970 ns | the leaf gates and balancing cells spread the root's phase by -84 to +37 ps over the corners, and no kit cell pairs them |

The combiner's output meets the rule at tt (4.6295 ns), so
`clock-root-phase-typical` has no row. The steady phases reach half a
`sys_clk` period only when a 50% source passes the clock root and the tree
with no duty distortion at all (run 015).

The items below were closed in run 016 and the CI run of commit 21b968b.
They are every check of the sign-off command, the clock check (9 of 9
sessions within the insertion and skew limits), the clock gates' enable
depth (2 levels), the hand-off views and every one of their checks, the model
arcs among them, the zero-delay switch, scan and four-state simulations of
the routed netlist, every rule of the timed switch runs but the half period,
the clock gate check, the power and SRAM-corner reports, the induction proofs
of the enable copies (7 of 7), the steady phase at the combiner's output at
tt, and the bad inputs of every check that CI and `make signoff` run. The
equivalence of the routed netlist with the RTL gave no difference at any of
its 1740 compare points (`make equiv-layout`), and the sign-off's own `rtl`
check compared the routed netlist with the RTL and passed.

The clock gates clock every group of 16 or more registers with a common
enable except the ingress skid and head registers and `m_axi_wdata`, whose
enables run 6 to 8 levels of logic deep, above the plan's 2 levels, and
groups with a reset or FIFO entries under 16 bits wide.

CI (`make ci`) of the built commit 144ffdc, from a clean checkout in an
empty environment, passed 23 of 24 steps in 22 minutes and failed
`cases-check` on the folder of release 1.1 figures, which the case
generator does not make. Commit 21b968b leaves that folder out of the
comparison and changes nothing else, and CI of a clean checkout of it
passed 24 of 24 steps in 22 minutes (1312 s), both while the release run
used the machine.

## Targets and results

The targets of the specification and the measured results are listed below.
Sign-off figures come from the whole sign-off run of release 1.1.1 (run 016,
`build/signoff/full` of its clean checkout), and the project's own figures,
the power by group among them, from `make signoff` in the same checkout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, mode A (108 MHz), ss | >= 0 ns with 0.28 ns uncertainty | +0.844 ns | sign-off, run 016 |
| Setup, mode B (74.25 MHz), ss | >= 0 ns with 0.40 ns | +2.502 ns | sign-off, run 016 |
| Setup, shift (25 MHz), ss | >= 0 ns with 1.0 ns | +6.353 ns | sign-off, run 016 |
| Hold, every mode, ff and ss | >= 0 ns with 50 ps | +0.084 ns (ff), +0.380 ns (ss) | sign-off, run 016 |
| Clock gate enables, setup and hold, every mode and corner | >= 0 ns | +2.502 ns setup (`sys_clk` gate, mode B, ss), +2.573 ns among the core gates (mode A, ss), +0.203 ns hold (ff) | sign-off timing reports, run 016 |
| Core reset synchronizer in shift, removal and recovery | >= 0 ns | +0.325 ns removal (ff), +20.882 ns recovery (ss) | sign-off timing reports, run 016 |
| Insertion delay, `sys_clk` in mode A, ss, late derate | <= 4.0 ns | 3.762 ns (min 3.375, mean 3.558) | `make check-clock`, run 016 |
| Insertion delay, `vid_clk` in mode B, ss, late derate | <= 4.0 ns | 3.799 ns (min 3.412, mean 3.595) | `make check-clock`, run 016 |
| Skew within `core_clk`, mode A, ss / tt / ff | <= 0.6 ns | 0.387 / 0.246 / 0.183 ns | `make check-clock`, run 016 |
| Insertion delay, `scan_clk` in shift, ss | reported only | 3.779 ns (min 3.392, mean 3.575) | `make check-clock`, run 016 |
| Port register skew, modes A and B / shift, ss | <= 0.5 / 1.2 ns | 0.155 / 0.195 ns | sign-off, run 016 |
| Clock-pin slew at tt | <= 150 ps | 148.5 ps | sign-off, run 016 |
| Static IR drop per rail | <= 3% | 0.72% (12.9 mV) on VPWR and on VGND | sign-off, run 016 |
| Power, workload, mode A, tt | goal <= 330 mW | 311.3 mW (312.7 mW in 1.1) | sign-off, run 016 |
| Power and supply current, mode A / mode B, tt | reported | 311.3 / 241.6 mW (172.9 / 134.2 mA at 1.8 V) | `make report-power`, run 016 |
| Power and supply current, mode A / mode B, ff | reported | 362.4 / 281.5 mW (185.8 / 144.3 mA at 1.95 V) | `make report-power`, run 016 |
| Throughput, workload | >= 4.0 pixels a cycle | 4.0 | bench, run 016 |
| Die area, 1.3:1 | <= 6,786,450 um2 (the frozen outline) | 6,786,450 um2 (2970 x 2285 um) | sign-off, run 016 |
| Starting utilization | 55% within one point, on the netlist the outline was frozen on | 54.82% (gated netlist 51.43%) | `make check-floorplan`, CI of commit 21b968b |
| Synthesized cells | <= 152,000 | 75,871 | sign-off, run 016 |
| Clock gates | groups of 16 or more with a common enable, but those listed under Status | 300 gates, 23,407 of 31,825 registers | `make check-gate-enables`, CI of commit 21b968b |
| Clock gate enable depth | <= 2 levels | 2 levels (0 of 300 gates deeper) | `make gate-enable-depth`, CI of commit 21b968b |
| Registers behind the gate enables | equal to the decodes they stand for | 7 of 7 induction proofs | `make check-invariants`, CI of commit 21b968b |
| DRC and LVS | clean | 0 markers, LVS clean | sign-off, run 016 |
| `core_clk` phases in the switch simulation, no delays | >= 4.6295 ns | 4.6295 ns over 12 switches | `make sim-layout`, run 016 |
| `core_clk` phases of the timed switch runs, ss / ff | >= 4.6295 ns | **open**, 4.6242 / 4.6243 ns | `make switch-pulse-slow`, `make switch-pulse-fast`, run 016 |
| `core_clk` phases at the clock root's output, ss / tt / ff | >= 4.6295 ns | 4.6239 (**open**) / 4.6295 / 4.6241 (**open**) ns | `make clock-root-phase`, run 016 |
| `core_clk` phases at the register clock pins, ss / tt / ff | >= 4.6295 ns | **open**, 4.5597 / 4.5924 / 4.5998 ns | `make clock-sink-phase`, run 016 |
| Switch phases with the layout's delays, ss and ff | >= the source's steady phase | 12 switches, no phase short, every gate closed 2.5 cycles after `hold_sel` | `make switch-sim-slow`, `make switch-sim-fast`, run 016 |
| Coverage, lines and branches | >= 90% | 99.8% (1155 of 1157), 98.8% (424 of 429) | sign-off, run 016 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off, run 016 |
| Timing models against flat timing, every arc | max(20 ps, 2%) | within it, +10.6 ps worst (shift, ss) | `make check-models`, run 016 |
| Written constraints against sign-off, every port | 2 ps | within 1.3 ps on every port, excepted endpoints equal | `make check-constraints`, run 016 |
| SRAM paths with the cells' ratio (1.575 ss, 0.693 ff) | analysis | +1.774 ns setup, +0.155 ns hold, least | `make report-sram-corners`, run 016 |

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
  standard cells' own ratio (1.575 at ss, 0.693 at ff), and no view of the
  macro at those corners confirms the ratio.
* Power rests on the testbench's workload in mode A. Mode B was not simulated,
  and its figure assumes the same work in every `core_clk` cycle, with each
  clock pin's measured activity scaled per cycle. The SRAMs' share at ff is
  their typical figure scaled by (1.95/1.8)^2. Glitch power and the slow
  corner are not counted, and the drop was not analysed at the fast corner's
  current.
* The steady `core_clk` phases with the layout's delays fall short of half a
  `sys_clk` period wherever a row above stands open, by up to 5.6 ps at the
  combiner's output and 70 ps at a register.
* The timed switch runs at ss and ff gave 4.6242 and 4.6243 ns, 0.3 ps over
  the bar of 4.6240 ns at ff. A figure of the simulator is quantized to
  0.1 ps per delay, and the layout before the input stages moved gave
  4.6239 ns there (run 015).
* On the sys_clk-on-`B` layout at ss the first switch from each source was
  aimed for a gate closing at 2.5 cycles and closed at 3.5, so the close edge
  pair it aimed at was reached only at 0.379 ns. The bench aims each later
  switch from the closing it saw.
* The leaf ECO and the combiner's input placement were judged on the release
  layout alone. The leaf threshold of 10 ps at tt was taken from one layout's
  measured edges, and the register phase at tt keeps 1.6 ps over its bar.
* The timing models take the slews at the clock combiner's output from its
  three input arcs by an assigned transition in the hand-off session. A
  second cell with held inputs on a clock path would need the same, and the
  model check would show it.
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
  RTL of the second attempt at release 1.1.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
reference model's self-test, checks the committed test cases against their
generator, runs the sign-off command's lock, design, bench, coverage and
mutant checks, proves the registers behind the gate enables equal to the
decodes they stand for, synthesizes, checks the clock gates of the
synthesized netlist and their enable depth, takes the full-size layout
through detailed routing to the final views and extracts its parasitics, and
runs the early sign-off on the placed design, the floorplan check, the flow
gate and the equivalence of the routed netlist with the RTL. The layout's ECO
stage measures the small clock gate leaves on the routed layout's own
extraction at tt, makes those that lag larger, and puts delay cells ahead of
the core reset synchronizer. Each of those
checks runs once more on its bad inputs, on which it must fail, and so does
the reader of the rows in `signoff/pending`. The run closes with a line
`N passed, N failed`, and took 22 minutes on the build machine (CI of
commit 21b968b, beside the release run).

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
| `clock-sink-phase` | shortest steady phase from `sys_clk` at a register clock pin, at ss, tt and ff | 4.6295 ns or more |
| `gate-enable-depth` | deepest clock gate enable of the synthesized netlist, in levels of logic | 2 levels or fewer (the design plan) |
| `model-arc-excess` | largest excess of a timing model arc over the model check's tolerance | 0 ps |

The clock steps read the mode A sessions of the last clock check, one figure
per corner (key `clock-root-phase-slow` and so on), and the depth step reads
the log of the clock gate check and the excess step that of the model check.
A figure that meets its rule passes, and the
step asks for the removal of a row that still stands for it. A figure that
misses its rule passes as open only where `signoff/pending` has a row for the
key and the figure is no worse than the row's. A figure worse than its row, a
missing row or a figure that cannot be read fails the step. A row holds the
best figure that one built layout has reached, never the latest, and is
never lowered to let a step pass; `make test-figure-bars` feeds the release
1.1 figures to the slow-corner steps, which must fail them. Rows of the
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
| `make check-gate-enables` | test pin, clock and enable depth of every clock gate of the synthesized netlist |
| `make check-invariants` | induction proofs that the registers behind the gate enables equal the decodes they stand for |
| `make report-clock-root` | `core_clk` phases at the combiner's output and the registers, and the insertion delay in mode B, for each NAND3 input and input stage |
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

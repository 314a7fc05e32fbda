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

![Routed layout of release 1.2.1, 2970 x 2285 um](doc/images/layout.png)

## Release 1.2.1

Release 1.2.1 is ECO 1 of release 1.2 made again on the same base, release
1.1.1, with the same logic. At most 6 bursts are outstanding (8 in 1.1.1),
and a write response taken while no burst is open (`m_axi_awvalid` low and
every issued burst answered, the issue cycle included) is discarded and sets
`stat_error` two cycles after it is taken (Pamba-FBC Interface, section
4.3). The RTL, constraints and flow of 1.1.1 are frozen, and `make` still
builds that release as the base. `eco/` holds the RTL and testbench patches,
which `make` applies to a copy, and the scripts that add five cells to a
copy of the base's final database and route only the twelve nets whose pins
changed, on met1 to met3, with every other wire held (Pamba-FBC
Specification, section 16). The ECO is signed off with
`signoff/pamba_fbc_eco1.toml`, whose `[frozen]` table holds it to the base's
ports, pins, outline, clock tree, placement and the layers above met3.

The revision takes `m_axi_bvalid` and `m_axi_bready` from their port nets
through buffers of its own, so that their arcs stay within 10 ps of 1.1.1,
where release 1.2 moved them by up to 0.74 ns, and puts the OR of the stray
into `error_pulse` in the place of that register's hold buffer. Every kind
of stray is now the first after a reset of its own in the `switch` run and
must set `stat_error` exactly at the stated latency, `latency100` must reach
six outstanding bursts, and the ECO's layout is gated in CI. The previous
release is 1.2 (commit d87a3cd, built e333036, run 017), whose views are no
longer kept; commit e333036 builds them.

![ECO 1 cells and their twelve nets at the east edge, 180 x 370 um](doc/images/eco1_gates.png)

The figures of this README come from run 018, made from the built commit
5612f6c. The release commit, whose message begins "Release 1.2.1", differs
from it in `doc/`, `runs/` and this README only.

A clean checkout of 5612f6c with an empty build folder ran
`make signoff SIGNOFF_ARGS=--record` in an empty environment. It built the
base, applied the ECO, and signed off both configurations, each with the
project's own checks beside and after it. It ended **SIGNOFF PASS** for
`pamba_fbc` (30 checks) and for `pamba_fbc-eco1` (31 checks, frozen and
goals among them), closed its own checks with `signoff: 15 passed, 0
failed, 4 open`, `eco: 15 passed, 0 failed, 4 open`, `eco: 7 passed, 2
failed, 0 open`, `signoff: 4 passed, 0 failed, 0 open` and `eco: 4 passed,
0 failed, 0 open`, and exited with status 2 after 127 minutes, since two of
the ECO's own steps failed (see Status). The release runs of both
configurations then followed (see Status).

The ECO added 5 cells and removed, resized and moved none, and routed 12
nets again, within the goals committed before its first session (17, 0, 0,
0 and 12). No diode and no generated via were needed. Every clock figure of
the ECO's layout is within 0.01 ps of the base's (92 figures compared). The
worst setup path in mode A at ss is the base's own, +0.844 ns, and the worst
signal slew of the ECO's nets at ss is 0.633 ns, under the base's 0.675 ns.

## Status

Release 1.2.1 is **not signed off**. Both configurations passed the sign-off
command in the record run and in the release runs, but two of the ECO's own
steps failed and eight figures of the project's own stand open under their
rows.

| Item | Best figure | Cause |
|---|---|---|
| `make eco-arc-compare`, `m_axi_bresp` setup and hold arcs | +196.20 / -177.39 ps at ss, +105.53 / -95.89 ps at tt, +39.14 / -33.78 ps at ff, against 50 ps | the stray must be ORed into the only path from `m_axi_bresp` to `error_pulse`; the A21O in the hold buffer's place falls about 0.1 ns slower than the buffer at ss, and merging the OR into the response-error gate changes 15 nets against the goal of 12 |
| `make test-eco-equiv-bypass` | undecided after 192 s, not refuted | the ECO's netlist with the issue-limit gate bypassed differs only with six bursts outstanding, and the proof finds no run that reaches it |
| `switch-pulse-slow`, `switch-pulse-fast` | 4.6242 / 4.6243 ns (0.1 ps resolution), bars 4.6049 / 4.6240 ns | the combiner's phases below, in the timed runs at ss and ff |
| `clock-root-phase-slow`, `-typical`, `-fast` | 4.62388 / 4.62945 / 4.62408 ns, bars 4.6036 / 4.6265 / 4.6236 ns | the NAND3's falling edge lags at ss and its rising edge at ff; at tt the phase is 0.05 ps short |
| `clock-sink-phase-slow`, `-typical`, `-fast` | 4.55966 / 4.59239 / 4.59976 ns, bars 4.5491 / 4.5908 / 4.5970 ns | the leaf gates and balancing cells spread the root's phase by -84.4 to +37.4 ps over the corners, and no kit cell pairs them |

The rule of the clock figures is 4.6295 ns or more, half a `sys_clk` period,
and each row is held to its bar, the figure of the layout of run 013, in
`checks/figure_bars.tsv`. The ECO keeps every clock cell and wire of 1.1.1,
so they are the figures of 1.1.1, the best built layout that met every bar.
The fixes that the reviews of 1.1.1 and 1.2 ask of the leaves, the clock-pin
slew and the reset removal change the base layout, which ECO 1 keeps
frozen, and wait for the next base release.

The same checkout then ran `signoff run --release` on each configuration.
`pamba_fbc-eco1` ended **SIGNOFF PASS** (32 checks, its 17 recorded figures,
the frozen check and its goals among them) and exited with status 0 after
45 minutes, and `pamba_fbc` ended **SIGNOFF PASS** (31 checks, the 17
recorded figures among them) and exited with status 0 after 50 minutes.

CI (`make ci`) of the built commit 5612f6c, from a clean checkout in an
empty environment on an otherwise idle machine, after the release runs,
passed 34 of 34 steps in 1480 s (25 minutes). It now also runs the flow gate
on the ECO's layout, the splice and marker-reader cases and the port-arc
comparison's bad inputs.

Every other item was closed in run 018 on both layouts: every check of the
sign-off command, the clock check, the hand-off views and every one of their
checks, the zero-delay switch, scan and four-state simulations of the routed
netlist, every rule of the timed switch runs but the half period, the power
and SRAM-corner reports, the constraints check, the ECO's equivalence (1740
compare points, the base's netlist refuted against it), the patched bench on
the base RTL and on the wrong stray condition, the clock figures against the
base's, the port-arc comparison's bad inputs, and the bad inputs of every
check that CI and `make signoff` run.

The clock gates clock every group of 16 or more registers with a common
enable except the ingress skid and head registers and `m_axi_wdata`, whose
enables run 6 to 8 levels of logic deep, above the plan's 2 levels, and
groups with a reset or FIFO entries under 16 bits wide.

## Targets and results

The targets of the specification and the measured results are listed below.
They are the figures of the ECO's layout, the hand-off of release 1.2.1, from
run 018: sign-off figures from its whole run of `pamba_fbc-eco1`
(`build/signoff/eco1` of the clean checkout of 5612f6c) and the project's
own from `make signoff` in the same checkout. Where the base's figure
differs, it is given beside it. Figures that CI measures on the base's
synthesized netlist name the CI run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, mode A (108 MHz), ss | >= 0 ns with 0.28 ns uncertainty | +0.844 ns (release 1.2 +0.799 ns) | sign-off, run 018 |
| Setup, mode B (74.25 MHz), ss | >= 0 ns with 0.40 ns | +2.502 ns | sign-off, run 018 |
| Setup, shift (25 MHz), ss | >= 0 ns with 1.0 ns | +6.353 ns | sign-off, run 018 |
| Hold, every mode, ff and ss | >= 0 ns with 50 ps | +0.084 ns (ff), +0.380 ns (ss) | sign-off, run 018 |
| Clock gate enables, setup and hold, every mode and corner | >= 0 ns | met on both layouts; +2.502 ns setup at the `sys_clk` gate (mode B, ss) in run 018; +2.573 ns among the core gates (mode A, ss) and +0.203 ns hold (ff) on the base in run 016 | sign-off, runs 016 and 017 |
| Core reset synchronizer in shift, removal and recovery | >= 0 ns | met on both layouts; +0.325 ns removal (ff) and +20.882 ns recovery (ss) on the base in run 016 | sign-off, runs 016 and 017 |
| Insertion delay, `sys_clk` in mode A, ss, late derate | <= 4.0 ns | 3.762 ns (min 3.375, mean 3.558) | `make check-clock`, run 018 |
| Insertion delay, `vid_clk` in mode B, ss, late derate | <= 4.0 ns | 3.799 ns (min 3.412, mean 3.595) | `make check-clock`, run 018 |
| Skew within `core_clk`, mode A, ss / tt / ff | <= 0.6 ns | 0.387 / 0.246 / 0.183 ns | `make check-clock`, run 018 |
| Insertion delay, `scan_clk` in shift, ss | reported only | 3.779 ns (min 3.392, mean 3.575) | `make check-clock`, run 018 |
| Port register skew, modes A and B / shift, ss | <= 0.5 / 1.2 ns | 0.155 / 0.195 ns | sign-off, run 018 |
| Clock-pin slew at tt | <= 150 ps | 148.5 ps | sign-off, run 018 |
| Static IR drop per rail | <= 3% | 0.72% (12.9 mV) on VPWR and on VGND | sign-off, run 018 |
| Power, workload, mode A, tt | goal <= 330 mW | 311.3 mW | sign-off, run 018 |
| Power and supply current, mode A / mode B, tt | reported | 311.3 / 241.6 mW (172.9 / 134.2 mA at 1.8 V) | `make report-power`, run 018 |
| Power and supply current, mode A / mode B, ff | reported | 362.4 / 281.5 mW (185.8 / 144.3 mA at 1.95 V) | `make report-power`, run 018 |
| Throughput, workload | >= 4.0 pixels a cycle | 4.0, with 6 bursts at most | bench, run 018 |
| Die area, 1.3:1 | <= 6,786,450 um2 (the frozen outline) | 6,786,450 um2 (2970 x 2285 um) | sign-off, run 018 |
| Starting utilization | 55% within one point, on the netlist the outline was frozen on | 54.82% (gated netlist 51.43%) | `make check-floorplan`, CI of commit 5612f6c |
| Synthesized cells | <= 152,000 | 76,034 for the ECO's copy (base 75,871) | sign-off, run 018 |
| Clock gates | groups of 16 or more with a common enable, but those listed under Status | 300 gates, 23,407 of 31,825 registers | `make check-gate-enables`, CI of commit 5612f6c |
| Clock gate enable depth | <= 2 levels | 2 levels (0 of 300 gates deeper) | `make gate-enable-depth`, CI of commit 5612f6c |
| Registers behind the gate enables | equal to the decodes they stand for | 7 of 7 induction proofs | `make check-invariants`, CI of commit 5612f6c |
| DRC and LVS | clean | 0 markers, LVS clean | sign-off, run 018 |
| `core_clk` phases in the switch simulation, no delays | >= 4.6295 ns | 4.6295 ns over 12 switches | `make sim`, run 018 |
| `core_clk` phases of the timed switch runs, ss / ff | >= 4.6295 ns | **open**, 4.6242 / 4.6243 ns | `make switch-pulse-slow`, `make switch-pulse-fast`, run 018 |
| `core_clk` phases at the clock root's output, ss / tt / ff | >= 4.6295 ns | **open**, 4.62388 / 4.62945 / 4.62408 ns | `make clock-root-phase`, run 018 |
| `core_clk` phases at the register clock pins, ss / tt / ff | >= 4.6295 ns | **open**, 4.55966 / 4.59239 / 4.59976 ns | `make clock-sink-phase`, run 018 |
| Switch phases with the layout's delays, ss and ff | >= the source's steady phase | 12 switches, no phase short, every gate closed 2.5 cycles after `hold_sel` | `make switch-sim-slow`, `make switch-sim-fast`, run 018 |
| Coverage, lines and branches | >= 90% | 99.8% (1155 of 1157), 98.8% (424 of 429) on the copy | sign-off, run 018 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 on the copy | sign-off, run 018 |
| Port arcs of the models against release 1.1.1, every mode and corner | 50 ps | **unmet** on `m_axi_bresp`, +196.20 ps (setup, ss); every other arc within 19.2 ps | `make eco-arc-compare`, run 018 |
| Timing models against flat timing, every arc | max(20 ps, 2%) | within it, +10.6 ps worst (shift, ss) | `make check-models`, run 018 |
| Written constraints against sign-off, every port | 2 ps | within 1.5 ps on every port, excepted endpoints equal | `make check-constraints`, run 018 |
| SRAM paths with the cells' ratio (1.575 ss, 0.693 ff) | analysis | +1.774 ns setup, +0.155 ns hold, least | `make report-sram-corners`, run 018 |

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
* The leaf ECO was judged on the layout of commit 19d662a, not on the
  release layout alone. There it made 148 of 806 `sdlclkp_2` leaves larger
  and took the shortest register phase at tt from 4.5864 to 4.5964 ns, and
  put 0.083 ns on the latest register and took the skew at ss from 0.347 to
  0.430 ns (run 015). On the release layout it made 88 of 635 larger, and
  that layout was not timed without it. The combiner's input placement was
  judged on the release layout alone. The leaf threshold of 10 ps at tt was
  taken from one layout's measured edges, and the register phase at tt keeps
  1.6 ps over its bar.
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
  RTL of the second attempt at release 1.1. The mutant draw of run 018 on the
  ECO's copy kept the same two survivors.
* The `m_axi_bresp` arcs of the ECO's models move by more than 50 ps at ss
  and tt (see Status). The revision was bound by goals committed before its
  first session, with no cell removed and twelve nets, and the four forms of
  the error path tried in its layout sessions are recorded in run 018.
* The ECO's error register keeps its old hold buffer as a load on its D net
  with the buffer's output open, since the patch removes no cell.
* The routing session's diode repair and the splice's via and diode
  branches were not exercised on the layout, since no antenna fault and no
  generated via arose. The splice and the marker reader are held to small
  cases only. The routing step counts 34,581 markers between held nets apart,
  which come from their wiring drawn as special shapes in the scratch
  session; the real rule check is that of the final stage.
* The goals of 1.2.1 were committed (b012f90) after the interface commit and
  before the first layout session; the comment above them was later worded
  for the built cells (an A21O where it first named an OR ahead of the hold
  buffer, the port net of `m_axi_bready` where it named the register's net),
  and no bound was changed.
* The issue-cycle stray is placed by the memory model two cycles after
  `drain_req` falls, a figure taken from the RTL's mode control; the run
  fails if the stray lands in another kind of cycle.
* The figure rows hold the base's figures, which the ECO's layout repeats to
  0.01 ps. The root's phase at tt is 0.05 ps short of the rule and has a row.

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
the reader of the rows in `signoff/pending`, with a figure at its rule and
no row among its bad inputs. It then runs the ECO's lock, design and bench
checks on the patched copy, builds the ECO on the base's layout and holds it
to the flow gate, runs the splice's and the marker reader's cases, proves
the ECO's routed netlist equal to the copy's RTL and refutes the base's
netlist against it, runs the patched bench on the base RTL and on the wrong
stray condition, which must fail, and on the patched RTL, where that step
must fail, and runs the port-arc comparison's bad inputs. The run closes
with a line `N passed, N failed, N open`. It took 25
minutes on the build machine (CI of commit 5612f6c, on an otherwise idle
machine).

`make signoff` runs the rest for the base and then for the ECO: it builds
both layouts and their hand-off views, starts each configuration's whole
sign-off in the background, and meanwhile runs on that layout the model,
abstract and clock checks, the zero-delay and timed switch runs, the scan
shift and four-state simulations of the routed netlist, the figure steps of
the clock and the switch runs, the SRAM-corner report and every bad input of
those. On the ECO it also runs the ECO's own steps: the equivalence of its
routed netlist with both bad inputs (`make test-eco-equiv-bypass` is the
second), the patched bench on the base RTL, the comparison of its clock
figures with the base's (`make eco-clock-delta`, 1 ps at most) and of its
port arcs with release 1.1.1 (`make eco-arc-compare`, 50 ps at most), each
with its bad input. The constraints check and its bad inputs follow each
sign-off's report, and the power report takes its activity. A step passes,
stays open (it passed only because a row excused its figure) or fails, each
closing line reads `N passed, N failed, N open`, and `make signoff` exits
with a failure if any step or either sign-off failed.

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
The clock check prints phases at 0.01 ps, and the simulator's pulses are
read at 0.1 ps. A figure that clears its rule by at least its resolution
passes, and the step asks for the removal of a row that still stands for
it. A figure that misses its rule, or meets it within its resolution,
passes as open only where `signoff/pending` has a row for the key and the
figure is no worse than the row's. A figure worse than its row, a missing
row, a row under its bar (the run 013 figure, held in `checks/figure_bars.tsv`)
or a figure that cannot be read fails the step. A row holds the figure of
the best built layout that met every bar, and is never lowered to let a step
pass. `make test-figure-bars` feeds the release 1.1 figures to the
slow-corner steps and `make test-figure-floors` figures 0.1 ps under each
row and rows under their bars, and every one of them must fail. Rows of the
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
| `make eco-source`, `make eco-synth` | the patched copy of `rtl/` and `tb/` in `build/eco/src`, and its netlist |
| `make eco-layout` | ECO 1 on a copy of the base's final database, its final views and parasitics in `build/eco/flow` |
| `make eco-handoff` | the views of release 1.2.1 in `build/eco/handoff` |
| `make eco-flow-gate`, `make eco-arc-compare` | the flow gate on the ECO's layout, its port arcs against release 1.1.1 |
| `make eco-bench` | the ECO configuration's lock, design and bench checks |
| `make eco-equiv-layout`, `make test-eco-equiv-bypass`, `make eco-bench-base`, `make eco-clock-delta` | the ECO's own steps |
| `make eco-image` | picture of the ECO's cells and nets |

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
| `handoff/` | abstract, timing models and constraints of release 1.2.1 in `release_1.2.1/` and of release 1.1.1 in `release_1.1.1/`; those of release 1.2 are built by commit e333036 |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, release notes, design review |
| `runs/` | run table and records |
| `tools/` | the team's tool steps |

# Pamba-FBC

Pamba-FBC is the lossless frame-buffer compressor on the write path of a
display controller. It takes 8x4 tiles of 24-bit RGB pixels from a 96-bit
AXI4-Stream input, four pixels a beat, codes each tile as a copy of an earlier
tile in its tile row, a Golomb-Rice residual code or a raw escape, and writes
the rows and a row table through a 128-bit AXI4 write master. It is one flat
sky130hd block with eleven SRAM macros and six coding lanes, whose
synthesized netlist has 75,962 cells, 300 of them clock gates. It
runs in three modes on one layout and one clock tree: `mode_a` (core on
`sys_clk`, 108 MHz), `mode_b` (core on `vid_clk`, 74.25 MHz) and `shift`
(`scan_clk`, 25 MHz).

![Routed layout of release 1.4, 2970 x 2285 um](doc/images/layout.png)

## Release 1.4

Release 1.4 repairs the clock switch to a source that has been stopped since
reset. In release 1.3, with `drain_req` and `stat_drained` at 1, a source
started in the cycle of a change of `clk_sel` or one cycle before could see
its first `hold_sel` only after the core had lowered it, so its side of the
clock root followed `clk_sel` while the core followed `target_sel`, and a
change withdrawn 1 to 3 cycles later hung the switch with every port closed.
The mode control now raises a start-up level, `started`, 8 cycles into its
first hold and holds it until reset. Each side of the root synchronizes it
beside `target_sel` and follows `target_sel` once it sees it, however late
its source starts. `started` rises while `hold_sel` is high and 7 cycles
before a switch can lower it, and its cut hold check says so.

The layout is release 1.3's with an ECO. The flow builds release 1.3 from
its own sources (`flow/base.patch` on copies of `rtl/` and `constraints/`),
which gives its netlist and its routed stages byte for byte, and the last
script of the ECO stage, `flow/eco/start_level.tcl`, adds five cells and
makes the routed database the design of `rtl/`, proved equivalent to it.
The clock tree, the root's gates and combiner and the source clock port nets
keep their cells and wires, and the touched nets beside them keep theirs
and only gain branches, so the clock figures are those of release 1.3. A new layout of the repaired RTL was built and
dropped: its root phases fell under the rows and its skew at ss rose
(run 020).

The scripts, patches, make steps and sign-off configuration of ECO 1, which
built release 1.2.1 on the routed release 1.1.1, stay in `eco/` and
`tools/eco.mk`, outside the build and CI. They run at commit 5612f6c. The
previous release is 1.3 (commit 994c286, built dd9bbb5, run 019), whose
views stay in `handoff/release_1.3/`.

The figures of this README come from run 020, made from the built commit
779b514. The release commit, whose message begins "Release 1.4", differs
from it in `doc/`, `runs/` and this README only, and the commits after the
release commit change documents and comments only.

A clean checkout of 779b514 with an empty build folder ran `make signoff
SIGNOFF_ARGS=--record` in an empty environment. It rebuilt release 1.3's
layout and the ECO on it, built the views, signed the layout off with the
project's own checks beside and after the run, and exited with status 0
after 3432 s (57 minutes). It ended **SIGNOFF PASS** for `pamba_fbc` (30
checks), and the own checks closed with `signoff: 17 passed, 0 failed, 4
open` beside the run and `signoff: 4 passed, 0 failed, 0 open` after it. The
four open steps are the figure steps whose rows hold the eight clock
figures. The record run wrote the new figures into `runs/signoff.csv`.

The same checkout then ran `signoff run signoff/pamba_fbc.toml --release`,
which ended **SIGNOFF PASS** (31 checks, the 17 recorded figures among them)
and exited with status 0 after 2526 s (42 minutes).

The bench's `switch` run ends with the 36 withdrawals of Interface 6.3 and
18 switches with drain to a source stopped from before `rst_n` rises,
started in the cycle of the change or one or two cycles before and
withdrawn 1 to 3 cycles after it; each ends with the ports open on the clock
that `clk_sel` names and a frame checked word by word. On release 1.3's RTL
six of the 18 hang. The netlist switch runs, without delays and with the
layout's delays at ss and ff, take 18 switches, the last two to a `vid_clk`
started at the change, with every phase and handshake check; a netlist whose
`started` synchronizers take `hold_sel` hangs.

CI (`make ci`) of the built commit 779b514, from a clean checkout in an
empty environment, passed 24 of 24 steps in 1281 s (21 minutes), beside the
record run.

## Status

Release 1.4 is **not signed off**. The sign-off command passed in the record
run and in the release run, and every step of `make signoff` passed, but
eight clock figures of the project's own stand open under their rows.

| Item | Best figure | Cause |
|---|---|---|
| `switch-pulse-slow`, `switch-pulse-fast` | 4.6245 / 4.6245 ns (0.1 ps resolution), bars 4.6049 / 4.6240 ns | the combiner's phases below, in the timed runs at ss and ff |
| `clock-root-phase-slow`, `-typical`, `-fast` | 4.62421 / 4.62950 / 4.62423 ns, bars 4.6036 / 4.6265 / 4.6236 ns | the NAND3's falling edge lags at ss and its rising edge at ff; at tt the phase meets the rule only within the check's 0.01 ps resolution |
| `clock-sink-phase-slow`, `-typical`, `-fast` | 4.56312 / 4.59285 / 4.60294 ns, bars 4.5491 / 4.5908 / 4.5970 ns | the leaf gates and balancing cells spread the root's phase by -84.4 to +37.4 ps over the corners, and no kit cell pairs them |

The rule of the clock figures is 4.6295 ns or more, half a `sys_clk` period,
and each row is held to its bar, the figure of the layout of run 013, in
`checks/figure_bars.tsv`. The rows hold the figures of release 1.3's layout,
and release 1.4, which keeps that layout, meets each of them exactly (run
020). The fixes that the reviews of 1.1.1 and 1.2 ask of the leaves, the
clock-pin slew and the reset removal change the base layout and were not
part of this release (Pamba-FBC Design Review, M3, M4, M6, M8 and Q8).

The clock gates clock every group of 16 or more registers with a common
enable except the ingress skid and head registers and `m_axi_wdata`, whose
enables run 6 to 8 levels of logic deep, above the plan's 2 levels, and
groups with a reset or FIFO entries under 16 bits wide.

## Targets and results

The targets of the specification and the measured results are listed below.
They are the figures of the layout of release 1.4 from run 020: sign-off
figures from its whole run (`build/signoff/full` of the clean checkout of
779b514) and the project's own from `make signoff` in the same checkout.
Release 1.3's figure is given beside each figure that moved and each clock
figure, which the release may not make worse. Figures that CI measures on
the synthesized netlist name the CI run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, mode A (108 MHz), ss | >= 0 ns with 0.28 ns uncertainty | +0.700 ns | sign-off, run 020 |
| Setup, mode B (74.25 MHz), ss | >= 0 ns with 0.40 ns | +2.518 ns (1.3 +2.531 ns) | sign-off, run 020 |
| Setup, shift (25 MHz), ss | >= 0 ns with 1.0 ns | +5.779 ns (1.3 +5.782 ns) | sign-off, run 020 |
| Hold, every mode, ff and ss | >= 0 ns with 50 ps | +0.093 ns (ff), +0.412 ns (ss) | sign-off, run 020 |
| Insertion delay, `sys_clk` in mode A, ss, late derate | <= 4.0 ns | 3.745 ns (3.74457; min 3.389, mean 3.558; 1.3 3.74455 ns) | `make check-clock`, run 020 |
| Insertion delay, `vid_clk` in mode B, ss, late derate | <= 4.0 ns | 3.783 ns (3.78274; min 3.427, mean 3.596; 1.3 3.78265 ns) | `make check-clock`, run 020 |
| Skew within `core_clk`, mode A, ss / tt / ff | <= 0.6 ns | 0.355 / 0.236 / 0.172 ns (0.35536 at ss; 1.3 0.35535, equal at tt and ff) | `make check-clock`, run 020 |
| Port register skew, modes A and B / shift, ss | <= 0.5 / 1.2 ns | 0.148 / 0.178 ns | sign-off, run 020 |
| Clock-pin slew at tt | <= 150 ps | 132.9 ps | sign-off, run 020 |
| Static IR drop per rail | <= 3% | 0.73% (13.2 mV) on VPWR and on VGND | sign-off, run 020 |
| Power, workload, mode A, tt | goal <= 330 mW | 314.3 mW (314.291; 1.3 314.274 mW) | sign-off, run 020 |
| Power and supply current, mode A / mode B, tt and ff | reported | 314.3 / 243.6 mW (174.6 / 135.4 mA at 1.8 V) at tt, 365.8 / 283.8 mW (187.6 / 145.5 mA at 1.95 V) at ff | `make report-power`, run 020 |
| Throughput, workload | >= 4.0 pixels a cycle | 4.0, with 6 bursts at most | bench, run 020 |
| Die area, 1.3:1 | <= 6,786,450 um2 (the frozen outline) | 6,786,450 um2 (2970 x 2285 um) | sign-off, run 020 |
| Starting utilization | 55% within one point, on the netlist the outline was frozen on | 54.82% (gated netlist of the base 51.39%) | `make check-floorplan`, CI of commit 779b514 |
| Synthesized cells | <= 152,000 | 75,962 for `rtl/`; the layout is release 1.3's netlist (75,694) with the ECO's five cells | sign-off, runs 019 and 020 |
| Clock gates | groups of 16 or more with a common enable, but those listed under Status | 300 gates, 23,407 of 31,838 registers | `make check-gate-enables`, CI of commit 779b514 |
| Clock gate enable depth | <= 2 levels | 2 levels (0 of 300 gates deeper) | `make gate-enable-depth`, CI of commit 779b514 |
| Registers behind the gate enables | equal to the decodes they stand for | 7 of 7 induction proofs | `make check-invariants`, CI of commit 779b514 |
| DRC and LVS | clean | 0 markers, LVS clean | sign-off, run 020 |
| Shortest `rst_n` pulse that the reset tree passes, ss | reported (Interface asks 1 ns) | 0.84 ns | `make report-reset-pulse`, run 020 |
| `core_clk` phases in the switch simulation, no delays | >= 4.6295 ns | 4.6295 ns over 18 switches, three after withdrawn changes and three back, the last two to a `vid_clk` started at the change | `make sim`, run 020 |
| `core_clk` phases of the timed switch runs, ss / ff | >= 4.6295 ns | **open**, 4.6245 / 4.6245 ns (1.3 the same) | `make switch-pulse-slow`, `make switch-pulse-fast`, run 020 |
| `core_clk` phases at the clock root's output, ss / tt / ff | >= 4.6295 ns | **open**, 4.62421 / 4.62950 / 4.62423 ns (1.3 the same) | `make clock-root-phase`, run 020 |
| `core_clk` phases at the register clock pins, ss / tt / ff | >= 4.6295 ns | **open**, 4.56312 / 4.59285 / 4.60294 ns (1.3 the same) | `make clock-sink-phase`, run 020 |
| Switch phases with the layout's delays, ss and ff | >= the source's steady phase | 18 switches, no phase short | `make switch-sim-slow`, `make switch-sim-fast`, run 020 |
| Coverage, lines and branches | >= 90% | 99.8% (1169 of 1171), 98.9% (433 of 438) | sign-off, run 020 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off, run 020 |
| Timing models against flat timing, every arc | max(20 ps, 2%) | within it, +9.8 ps worst (shift, ss) | `make check-models`, run 020 |
| Written constraints against sign-off, every port | 2 ps | within 1.8 ps on every port (1.3 1.7 ps), excepted endpoints equal | `make check-constraints`, run 020 |
| SRAM paths with the cells' corner ratio | analysis | +2.331 ns setup, +0.171 ns hold, least (ratio 1.653 ss, 0.681 ff) | `make report-sram-corners`, run 020 |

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

The same two changes survived on the RTL of the second attempt at
release 1.1 (commit c68118d), where each was compared with the unchanged RTL
at every port in 12 bench runs with equal traces. That comparison was not
repeated on the release RTL, in which `fbc_hash` and `fbc_commit` are
unchanged. The reasons hold with `scan_en` at 0.

## Limitations

* The kit has only a typical view of the SRAM macros. Sign-off reads it at ss
  and ff with the specification's 10% derate, so every figure that touches an
  SRAM (its paths, the timing models' arcs through it, its power and the IR
  drop) is an estimate. The SRAM-corner report scales the macro by the
  standard cells' own ratio (1.653 at ss, 0.681 at ff), and no view of the
  macro at those corners confirms the ratio.
* Power rests on the testbench's workload in mode A. Mode B was not simulated,
  and its figure assumes the same work in every `core_clk` cycle, with each
  clock pin's measured activity scaled per cycle. The SRAMs' share at ff is
  their typical figure scaled by (1.95/1.8)^2. Glitch power and the slow
  corner are not counted, and the drop was not analysed at the fast corner's
  current.
* The steady `core_clk` phases with the layout's delays fall short of half a
  `sys_clk` period wherever a row above stands open, by up to 5.3 ps at the
  combiner's output and 66.4 ps at a register. The root's phases move by a
  few tenths of a picosecond with the load of the `sys_clk` port net and of
  the combiner's output net and with the wires beside them, which the
  placement and routing of nearby cells set (runs 019 and 020). Release 1.4
  keeps release 1.3's layout, whose figures the rows hold; an ECO that
  routed the root's register clock branch again moved a wire 0.22 um nearer
  the combiner's output and lost 0.22 ps at ss (run 020).
* A figure of the timed switch runs is quantized to 0.1 ps per delay.
* On the sys_clk-on-`B` layout at ss the first switch from each source was
  aimed for a gate closing at 2.5 cycles and closed at 3.5, so the close edge
  pair it aimed at was reached only at 0.379 ns. The bench aims each later
  switch from the closing it saw.
* The leaf ECO was judged on the layout of commit 19d662a, not on the
  release layout alone. There it made 148 of 806 `sdlclkp_2` leaves larger
  and took the shortest register phase at tt from 4.5864 to 4.5964 ns, and
  put 0.083 ns on the latest register and took the skew at ss from 0.347 to
  0.430 ns (run 015). On the layout of release 1.3 it made 184 of 963
  larger, and that layout was not timed without it. The combiner's input
  placement was judged on the release 1.1.1 layout alone. The leaf threshold
  of 10 ps at tt was taken from one layout's measured edges, and the register
  phase at tt keeps 2.0 ps over its bar.
* The timing models take the slews at the clock combiner's output from its
  three input arcs by an assigned transition in the hand-off session. A
  second cell with held inputs on a clock path would need the same, and the
  model check would show it.
* The equivalence check's first bad input, the first NAND2 of the routed
  netlist, only has to fail the proof, whether it is refuted or the search
  ends with no answer; in the CI of 779b514 it was refuted after 213 s, at
  an SRAM data input in frame 402. The second, next to an output register,
  must be refuted, and was.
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
* The issue-cycle stray is placed by the memory model two cycles after
  `drain_req` falls, a figure taken from the RTL's mode control; the run
  fails if the stray lands in another kind of cycle.
* The `withdraw` run is not one of the sign-off's twelve runs, which allow no
  more; its 36 withdrawals run in the sign-off at the end of `switch`.
* No simulation drives an asynchronous `clk_sel` change within a setup time
  of an edge, where Interface 6.3 lets it count for the next cycle; the
  bench changes `clk_sel` between edges.
* The netlist switch runs take two withdrawals after the core's decision and
  one before it, from chosen sources, not every withdrawal cycle, and one
  switch to `vid_clk` started in the cycle of the change; the RTL bench
  takes 1 to 9 cycles from both sources, and starts a stopped source in the
  cycle of the change and one and two cycles before it, from both sources.
  No run stops a source during a switch, which Integration Notes 3.1 does
  not allow.
* Each side's OR of release 1.3, which set its start-up register, stays in
  the layout with its output open. The ECO keeps it so that its input nets,
  which pass the combiner, keep their wires.
* That release 1.4's layout differs from release 1.3's only in the ECO's
  cells and nets rests on a comparison of the final DEFs net by net (run
  020). The sign-off's frozen check is not configured for it.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
reference model's self-test, checks the committed test cases against their
generator, runs the sign-off command's lock, design, bench, coverage and
mutant checks, proves the registers behind the gate enables equal to the
decodes they stand for, synthesizes, checks the clock gates of the
synthesized netlist and their enable depth, takes the full-size layout
through detailed routing to the final views and extracts its parasitics, and
runs the early sign-off on the ECO stage's database, the floorplan check, the
flow gate and the equivalence of the routed netlist with the RTL. The layout
starts from release 1.3's sources, synthesized alike, and its stages up to
the ECO stage run under their constraints. The ECO stage measures the small
clock gate leaves on the routed layout's own extraction at tt, makes those
that lag larger, puts delay cells ahead of the core reset synchronizer and
adds the start-up level of `rtl/`, and the final stage takes the
constraints of `rtl/`. Each of those checks runs once more on its bad
inputs, on which it must fail, and so does the reader of the rows in
`signoff/pending`, with a figure at its rule and no row among its bad
inputs. The run closes with a line `N passed, N failed, N open`. It took
21 minutes on the build machine (CI of commit 779b514).

`make signoff` runs the rest: it builds the layout and its hand-off views,
starts the whole sign-off in the background, and meanwhile runs on the
layout the model, abstract and clock checks, the zero-delay and timed switch
runs, the scan shift and four-state simulations of the routed netlist, the
figure steps of the clock and the switch runs, the SRAM-corner and
reset-pulse reports and every bad input of those. The constraints check and
its bad inputs follow the sign-off's report, and the power report takes its
activity. A step passes, stays open (it passed only because a row excused
its figure) or fails, each closing line reads `N passed, N failed, N open`,
and `make signoff` exits with a failure if any step or the sign-off failed.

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
| `make base-synth` | release 1.3's sources in `build/base/src/` and their netlist, the base of the layout, in `build/base/synth/` |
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
| `make report-reset-pulse` | shortest `rst_n` low pulse that the reset tree passes at ss |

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
| `flow/` | layout stages in OpenROAD Tcl and their settings, the ECO scripts of the ECO stage, and `base.patch`, which gives release 1.3's sources for the base of the layout |
| `checks/` | floorplan, clock, abstract, model, constraints, SRAM and power checks, invariant proofs, flow gate |
| `handoff/` | abstract, timing models and constraints of release 1.4 in `release_1.4/` and of release 1.3 in `release_1.3/`; commit 5612f6c builds those of 1.2.1 and 1.1.1 |
| `eco/` | ECO 1 of release 1.2.1, outside the build; it runs at commit 5612f6c |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, release notes, design review |
| `runs/` | run table and records |
| `tools/` | the team's tool steps |

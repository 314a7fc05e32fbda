# Pamba-FBC

Pamba-FBC is the lossless frame-buffer compressor on the write path of a
display controller. It takes 8x4 tiles of 24-bit RGB pixels from a 96-bit
AXI4-Stream input, four pixels a beat, codes each tile as a copy of an earlier
tile in its tile row, a Golomb-Rice residual code or a raw escape, and writes
the rows and a row table through a 128-bit AXI4 write master. It is one flat
sky130hd block of about 76,000 cells with eleven SRAM macros, six coding lanes,
and three modes on one layout and one clock tree: `mode_a` (core on `sys_clk`,
108 MHz), `mode_b` (core on `vid_clk`, 74.25 MHz) and `shift` (`scan_clk`,
25 MHz).

![Routed layout, 2970 x 2285 um](doc/images/layout.png)

## Main after release 1.0.1

Main holds the work of release 1.1, core clock gating, which is not signed
off yet; release 1.0.1 below is the last signed-off release. At commit
3adb497 the RTL gates 23,399 of its 31,800 registers behind 300 clock gates,
and every leaf of the clock tree is a clock gate (run 013). The figures of
that layout below come from runs of the project's own checks on it, before
the release run of the same commit, which is under way.

* Clock check: 9 of 9 sessions pass, insertion 3.862 ns (mode A) and
  3.911 ns (mode B) at ss with the late derate, skew 0.389 ns at ss.
* Shortest steady `core_clk` phase at a register 4.5491, 4.5908 and
  4.5970 ns at ss, tt and ff, at or above 1.0.1's figures.
* Sign-off slack and electrical checks (`--only slack,electrical`): pass,
  setup 0.266 ns, hold 0.082 ns. Clock gate enables: setup 1.722 ns, hold
  0.266 ns (`make check-gate-timing`).
* Sign-off power check (`--only power`): 225.7 mW on the workload in mode A
  at tt, against the goal of 330 mW (432.1 mW in 1.0.1).
* Equivalence of the routed netlist with the RTL, with the tree's gate
  copies folded: equivalent (`make equiv-layout`).
* Open, each a row of `signoff/pending` with its figure: the steady phases
  at the clock root's output (4.6036, 4.6265 and 4.6236 ns at ss, tt and ff)
  and of the timed switch runs (4.6049 and 4.6240 ns at ss and ff) against
  4.6295 ns, the clock gates' enable depth (5 levels against 2), and the
  largest excess of a timing model's arc over its tolerance (1.0 ps).

## Release 1.0.1

Release 1.0.1 is commit e41f351. A clean checkout of that commit with an empty
build folder ran `make signoff SIGNOFF_ARGS=--record` in an empty environment.
It built the block from the RTL, built the hand-off views, ran the whole
sign-off, which ended **SIGNOFF PASS** (30 checks passed, none failed), and ran the project's own
checks beside it: every check and bad input passed except the two timed switch runs, which
failed only on the half-period rule and are open (below), and the constraints
check then matched every port of every mode within 0.8 ps. The same checkout then ran `signoff run
signoff/pamba_fbc.toml --release`, which ended **SIGNOFF PASS** with the
release bars (31 checks passed, the 17 recorded figures among them, none failed, 82 minutes). Both runs are recorded as run 010 in
`runs/010_release_signoff.rst`, and `doc/release_notes.rst` states the release
for the integrator. Commits after e41f351 change only `runs/`, `doc/` and this
file.

Release 1.0 (commit 9e78205) lacked the following, which 1.0.1 adds:

* Its clock root's OR3 gave `core_clk` from `sys_clk` a 4.108 ns low phase at
  ss, and the timed switch run at ss failed at 9e78205. The handshake
  assertion behind the three hold false paths inside one clock came two
  commits after it. 1.0.1 has a NAND3 combiner, and `make signoff` runs the
  timed switch runs and the assertion.
* Its timing models gave `clk_sel` and `rst_n` arcs that include the clock
  latency, up to 3.2 ns optimistic, and its model check left them out. The
  1.0.1 models have no arc there, and `handoff/pamba_fbc.async_inputs.sdc`
  gives the chip the bound. The check compares every arc.
* Its written constraints carried no reasons, named a reference register that
  sign-off does not use, and were compared only by each mode's worst slack.
  1.0.1 writes the reason beside every exception and the reference register
  of each corner, and compares every port and the excepted endpoints.
* Its power was given at the typical corner only. 1.0.1 adds the fast corner.

Two items of the release are open, each with a row in `signoff/pending`. With
the layout's delays the steady `core_clk` phases fall short of half a
`sys_clk` period (4.6295 ns): 4.6290 ns at the clock root's output at ss and
4.6127 ns at ff, and down to 4.5363 ns at the register clock pins. The timed
switch runs of 1.0.1 failed on it (`make switch-sim-slow`, `make switch-sim-fast`),
and its `make signoff` counted them as open.

## Status

The block is signed off on the layout of release 1.0.1. Closed: every check of
the sign-off command, the clock check (9 of 9 sessions within the insertion
and skew limits), the hand-off views and their checks, the zero-delay switch,
scan and four-state simulations of the routed netlist, equivalence of the
routed netlist with the RTL, and the bad inputs of every check that CI and
`make signoff` run. The power and SRAM-corner reports (runs 008 and 007) are
analyses outside both, and their bad inputs were not run on this build. Open: the two `core_clk` phase shortfalls above. Not done: clock gates
below the clock root (the next release, whose target is the workload's
power).

CI (`make ci`) of commit e41f351, run from a clean checkout in an empty
environment, passed all 14 steps in 24 minutes (1437 s, while the release run of the same commit used the machine).

## Targets and results

The targets of the specification and the measured results are listed below.
Sign-off figures come from the whole sign-off run of release 1.0.1 (run 010,
`build/signoff/full` of its clean checkout), and the project's own figures
from `make signoff` in the same checkout. Power per group and at ff comes from
`make report-power` on the same layout (run 008).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, mode A (108 MHz), ss | >= 0 ns with 0.28 ns uncertainty | +0.626 ns (reset recovery into `u_axi_writer`) | sign-off, run 010 |
| Setup, mode B (74.25 MHz), ss | >= 0 ns with 0.40 ns | +2.509 ns | sign-off, run 010 |
| Setup, shift (25 MHz), ss | >= 0 ns with 1.0 ns | +1.465 ns (the `rst_n` bound) | sign-off, run 010 |
| Hold, every mode, ss and ff | >= 0 ns with 50 ps | +0.097 ns (ff), +0.471 ns (ss) | sign-off, run 010 |
| Insertion delay, `sys_clk` in mode A, ss, late derate | <= 4.0 ns | 3.664 ns (min 3.380, mean 3.547) | `make check-clock`, run 010 |
| Insertion delay, `vid_clk` in mode B, ss, late derate | <= 4.0 ns | 3.658 ns (min 3.374, mean 3.541) | `make check-clock`, run 010 |
| Skew within `core_clk`, every mode, ss / tt / ff | <= 0.6 ns | 0.283 / 0.189 / 0.141 ns | `make check-clock`, run 010 |
| Insertion delay, `scan_clk` in shift, ss | reported only | 3.563 ns (min 3.279, mean 3.446) | `make check-clock`, run 010 |
| Port register skew, modes A and B / shift, ss | <= 0.5 / 1.2 ns | 0.143 / 0.158 ns | sign-off, run 010 |
| Clock-pin slew at tt | <= 150 ps | 107.2 ps | sign-off, run 010 |
| Static IR drop per rail | <= 3% | 1.06% (19.0 mV) on VPWR, 1.04% (18.7 mV) on VGND | sign-off, run 010 |
| Power, workload, mode A | reported | 432.1 mW | sign-off, run 010 |
| Power and supply current, mode A / mode B, tt | reported | 432.2 / 325.1 mW (240.1 / 180.6 mA at 1.8 V) | `make report-power`, run 008 on the run 010 build |
| Power and supply current, mode A / mode B, ff | reported | 499.3 / 376.1 mW (256.0 / 192.9 mA at 1.95 V) | `make report-power`, run 008 on the run 010 build |
| Throughput, workload | >= 4.0 pixels a cycle | 4.0000 | bench, run 010 |
| Die area, 1.3:1 | <= 6,786,450 um2 (the frozen outline) | 6,786,450 um2 (2970 x 2285 um) | sign-off, run 010 |
| Starting utilization | 55% within one point | 54.81% | `make check-floorplan`, CI of e41f351 |
| Synthesized cells | <= 152,000 | 76,195 | sign-off, run 010 |
| DRC and LVS | clean | 0 markers, LVS clean | sign-off, run 010 |
| `core_clk` phases in the switch simulation, no delays | >= 4.6295 ns | 4.6295 ns over 12 switches | `make sim-layout`, run 010 |
| `core_clk` phases with the layout's delays, at the clock root's output, ss / ff | >= 4.6295 ns | **miss**: 4.6290 / 4.6127 ns (0.5 / 16.8 ps under) | `make switch-sim-slow`, `make switch-sim-fast`, run 010 |
| `core_clk` phases at the register clock pins, ss / tt / ff | >= 4.6295 ns | **miss**: 4.5363 / 4.5501 / 4.5708 ns | `make check-clock`, run 010 |
| Switch phases with the layout's delays, ss and ff | >= the source's steady phase | 12 switches, no phase short | `make switch-sim-slow`, `make switch-sim-fast`, run 010 |
| Coverage, lines and branches | >= 90% | 99.8% (1149 of 1151), 98.9% (449 of 454) | sign-off, run 010 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off, run 010 |
| Timing models against flat timing, every arc | max(20 ps, 2%) | +18.5 ps worst (mode A, ss), no arc on `clk_sel` and `rst_n` | `make check-models`, run 010 |
| Written constraints against sign-off, every port | 2 ps | within 0.8 ps on every port (668 to 671 a mode), excepted endpoints equal | `make check-constraints`, run 010 |
| SRAM paths with the cells' ratio (1.653 ss, 0.681 ff) | analysis | +1.471 ns least, on the 1.0 layout (not repeated) | `make report-sram-corners`, run 007 |

## Mutant survivors

The sign-off mutant check draws 30 mutants over all modules and 20 in control
logic, and the bench catches all but the two below. Neither changes an output
under any input, and the specification's verification section gives the proof
of each.

| Mutant | Change | Why it survives |
|---|---|---|
| 13 | In `fbc_hash`, bit 7 of the fold inverted where it is rotated by 19 | Every tag is XORed with one constant, so every comparison gives the same result |
| 104 | In `fbc_commit`, `first_pending` not reset | It is read only ORed with a frame's first-chunk mark, which is 1 in the first cycle that can read it after reset |

The lost resets of `rows_in_flight` and `frame_written` survived earlier and are
now caught by the `reset` run, which resets the block at 16 points in mid-frame
and replays a 32-row case exactly, and which freezes a finished frame in test
mode.

## Limitations

* The kit has only a typical view of the SRAM macros. Sign-off reads it at ss
  and ff with the specification's 10% derate, so every figure that touches an
  SRAM (its paths, the timing models' arcs through it, its power and the IR
  drop) is an estimate. With the macro scaled by the standard cells' own
  ratio (1.653 at ss, 0.681 at ff) the least SRAM-path slack was +1.471 ns
  on the 1.0 layout (run 007), which was not repeated on this one, and no
  view of the macro at those corners confirms the ratio.
* Power rests on the testbench's workload in mode A. Mode B was not simulated,
  and its figure assumes the same work in every `core_clk` cycle. The SRAMs'
  share at ff is their typical figure scaled by (1.95/1.8)^2. Glitch power and
  the slow corner are not counted, and the drop was not analysed at the fast
  corner's current.
* The registers draw about 176 mW of the 430 mW, 93% of it at their clock
  pins, and the block has no clock gates below the clock root. Gates on the
  existing enables could recover about 116 mW in mode A (an estimate, run
  008). That is the next release.
* The steady `core_clk` phases with the layout's delays fall short of half a
  `sys_clk` period by up to 18 ps at the root's output and 93 ps at the
  registers (open, above). The combiner's rising delay at ss is 0.733 ns,
  about 30 ps more than the OR3's, and the insertion delay fell from 3.684 to
  3.664 ns with the new layout.
* In `shift`, `rst_n` acts on the core registers directly, and the chip's path
  to the pin has only 1.13 ns at ss (the fragment's bound).
* The timed switch runs take the SRAM read arc from the typical view with the
  10% derate. Their stream and memory models follow `vid_clk` with the mode A
  figure of the port registers' mean arrival, since mode B was not measured.
* The constraints check compares the excepted endpoints per kind of exception
  at ss, where the sign-off writes its exception audit, and a port whose
  paths are never the worst to any endpoint has no sign-off figure and is
  held to the original constraints only.
* The release run's DRC notes that metal density was not checked. The flow
  inserts no metal fill (the kit's fill rules draw on mask layers), so density
  is left to the chip's fill.
* The two mutant survivors (13 and 104) are proved unable to change an output
  and have no test that kills them.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
reference model's self-test, checks the committed test cases against their
generator, runs the sign-off command's lock, design, bench, coverage and
mutant checks, synthesizes, takes the full-size layout through detailed
routing to the final views and extracts its parasitics, and runs the early
sign-off on the placed design, the floorplan check, the flow gate and the
equivalence of the routed netlist with the RTL. Each of those checks runs once
more on its bad inputs, on which it must fail, and so does the reader of the
rows in `signoff/pending`. The run closes with a line `N passed, N failed`,
and took 24 minutes (1437 s, while the release run of the same commit used the machine) on the build machine.

`make signoff` runs the rest: it builds the hand-off views, starts the whole
sign-off in the background, and meanwhile runs the model, abstract and clock
checks, the zero-delay and timed switch runs, the scan shift and four-state
simulations of the routed netlist, the SRAM-corner report and every bad input
of those. The constraints check and its bad inputs follow the sign-off's
report, and the power report takes the sign-off's activity. Every step either
passes or fails, and each closing line reads `N passed, N failed`.

A figure step judges one measured figure against a lower bound, given in the
following table.

| Step | Figure | Rule |
|---|---|---|
| `switch-pulse-slow`, `switch-pulse-fast` | shortest `core_clk` phase of the timed switch run at ss or ff | 4.6295 ns or more (half a `sys_clk` period) |
| `clock-root-phase` | shorter steady phase from `sys_clk` at the combiner's output, at ss, tt and ff | 4.6295 ns or more |
| `clock-sink-phase` | shortest steady phase from `sys_clk` at a register clock pin, at ss, tt and ff | 4.5363, 4.5501 and 4.5708 ns or more (the 1.0.1 layout, run 010) |

The clock steps read the mode A sessions of the last clock check, one figure
per corner (key `clock-root-phase-slow` and so on). A figure that meets its
rule passes, and the step asks for the removal of a row that still stands for
it. A figure that misses its rule passes as open only where `signoff/pending`
has a row for the key and the figure is no worse than the row's. A figure
worse than its row, a missing row or a figure that cannot be read fails the
step. Rows of the project's own hold a key without a colon, the figure in ns
and the reason, for example

    switch-pulse-fast        4.6127  high phase of core_clk from sys_clk ...

Every such row must read. Keys with a colon belong to the sign-off command.

| Command | Result |
|---|---|
| `make synth` | netlist in `build/synth/` |
| `make flow-final` | floorplan to final DEF, GDS, netlist and router SPEF in `build/flow/` |
| `make flow-parasitics` | SPEF of the final layout at each corner, extracted as the sign-off does |
| `make handoff` | GDS, LEF, nine Liberty models, the asynchronous inputs' constraints, netlists, SPEF and SDC in `build/handoff/` |
| `make signoff` | the views, the whole sign-off run and every check of the project that CI leaves out |
| `make check-clock` | insertion delay, skew and steady `core_clk` phases in three modes at three corners |
| `make check-gate-timing` | setup and hold of the clock gates' enables on the routed layout in three modes at the slow and fast corners |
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
Python 3.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `pamba_fbc` |
| `tb/` | self-checking top-level testbench and SRAM simulation models |
| `model/` | Python reference model, decoder and case generator |
| `tests/` | generated cases, switch, scan and four-state simulations, bad inputs of the checks |
| `constraints/` | SDC of `mode_a`, `mode_b`, `shift` and the layout flow |
| `flow/` | layout stages in OpenROAD Tcl and their settings |
| `checks/` | floorplan, clock, abstract, model, constraints, SRAM and power checks, flow gate |
| `handoff/` | abstract, timing models and constraints of the release |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, release notes, design review |
| `runs/` | run table and records |
| `tools/` | the team's tool steps |

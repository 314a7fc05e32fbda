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

## Release 1.0

Release 1.0 is commit 9e78205. A clean checkout of that commit with an empty
build folder ran `make signoff SIGNOFF_ARGS=--record`, which built the block
from the RTL, built and checked the hand-off views, ended the whole sign-off
run with **SIGNOFF PASS** (30 checks passed, none failed) and passed the
constraints check, the clock check and the simulations of the routed netlist.
The same checkout then ran `signoff run signoff/pamba_fbc.toml --release`,
which ended **SIGNOFF PASS** with the release bars (31 checks passed, the
recorded figures among them, none failed, 94 minutes). Both runs are recorded in
`runs/009_release_signoff.rst`, and the figures of `runs/signoff.csv` did not
change. The figures against every target are in the table below, and
`doc/release_notes.rst` states the release for the integrator.

The views delivered are the GDS, the LEF abstract, nine Liberty timing models
(`mode_a`, `mode_b` and `shift` at the slow, typical and fast corners), the
routed netlist with and without supply pins, SPEF at each corner and the SDC of
each mode. `make handoff` builds them all, and the abstract, the models and
the constraints of the release are committed under `handoff/`, where the
sign-off compares them with the ones just built. `doc/integration.rst` gives
what the chip needs, each figure with its run.

No item is pending, so the project has no `signoff/pending`. The limitations
are listed below, and the commits after 9e78205 are described under Status.

## Status

The block is signed off on the layout that HEAD builds. The final DEF of the
flow is the same file as that of run 006, byte for byte. The whole sign-off run
009 of a clean checkout ended SIGNOFF PASS and was recorded in
`runs/signoff.csv`, and the project's own checks passed on the same layout:

* insertion delay and skew in `mode_a`, `mode_b` and `shift` at ss, tt and ff
  (`make check-clock`, 9 of 9)
* the switch, scan shift and four-state simulations of the routed netlist
  (`make sim-layout`), and the switch simulation with the layout's delays at
  ss and ff (`make switch-sim-slow`, `make switch-sim-fast`)
* equivalence of the routed netlist with the RTL, with the reference's
  unknowns free rather than don't-care (`make equiv-layout`, in CI of the same
  layout)
* the nine timing models against flat timing, the abstract against the final
  DEF and the written constraints against the sign-off report
  (`make check-models`, `make check-abstract`, `make check-constraints`)
* the floorplan check against the specification's figures
  (`make check-floorplan`)

No item is pending. Every check written here has a failing input
that it is seen to reject, run in CI or named beside it.

The analyses below were run on the same layout and are not checks with a
limit. Run 007 timed every SRAM path with the macro scaled by the standard
cells' measured ratio between corners, and every path kept positive slack.
Run 008 broke the workload power into groups in both modes.

Commits after the release change no RTL and no view. They add the handshake
assertion and the timed-run fix of the switch bench, the two analyses, an
export of the kit paths for an empty environment, comments in the constraints
and the grid settings, and the documents. CI of commit 507c712, run from a
clean checkout with an empty environment, passed all 20 steps, and its flow
gave the same final DEF byte for byte and the same committed views. CI of
commit 21abf09, which differs from this one only in this paragraph, passed all
20 steps in 60 minutes in the same way.

## Targets and results

The targets of the specification and the measured results are listed below.
Sign-off figures come from run 009, the whole sign-off run of the release at
commit 9e78205 (`build/signoff/full` of its clean checkout). The clock
figures, the simulations and the model and constraints checks come from
`make signoff` in the same checkout. The timed switch runs were made at commit
9a92884, and the analyses at 9e78205 (run 007) and b7e862b (run 008), each
on a build whose final DEF is the same file.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, mode A (108 MHz), ss | >= 0 ns with 0.28 ns uncertainty | +0.695 ns | sign-off, run 009 |
| Setup, mode B (74.25 MHz), ss | >= 0 ns with 0.40 ns | +2.531 ns | sign-off, run 009 |
| Setup, shift (25 MHz), ss | >= 0 ns with 1.0 ns | +6.455 ns | sign-off, run 009 |
| Hold, every mode, ss and ff | >= 0 ns with 50 ps | +0.109 ns (ff), +0.536 ns (ss) | sign-off, run 009 |
| Insertion delay, `sys_clk` in mode A, ss, late derate | <= 4.0 ns | 3.684 ns (min 3.359, mean 3.501) | `make check-clock` |
| Insertion delay, `vid_clk` in mode B, ss, late derate | <= 4.0 ns | 3.678 ns (min 3.353, mean 3.495) | `make check-clock` |
| Skew within `core_clk`, every mode, ss / tt / ff | <= 0.6 ns | 0.325 / 0.251 / 0.169 ns | `make check-clock` |
| Insertion delay, `scan_clk` in shift, ss | reported only | 3.622 ns (min 3.297, mean 3.439) | `make check-clock` |
| Port register skew, modes A and B / shift, ss | <= 0.5 / 1.2 ns | 0.130 / 0.174 ns | sign-off, run 009 |
| Clock-pin slew at tt | <= 150 ps | 103.5 ps | sign-off, run 009 |
| Static IR drop per rail | <= 3% | 1.05% (18.9 mV) on VPWR, 1.04% (18.7 mV) on VGND | sign-off, run 009 |
| Power, workload, mode A / mode B | reported | 432.0 / 325.0 mW (240.0 / 180.6 mA at 1.8 V) | sign-off, run 009 (mode A); `make report-power`, run 008 |
| Throughput, workload | >= 4.0 pixels a cycle | 4.0000 | bench, run 009 |
| Die area, 1.3:1 | <= 6,786,450 um2 (the frozen outline) | 6,786,450 um2 (2970 x 2285 um) | sign-off, run 009 |
| Starting utilization | 55% within one point | 54.81% | `make check-floorplan` |
| Synthesized cells | <= 152,000 | 76,044 | sign-off, run 009 |
| DRC and LVS | clean | 0 markers, LVS clean | sign-off, run 009 |
| `core_clk` phases in the switch simulation, no delays | >= 4.6295 ns | 4.6295 ns over 12 switches | `make sim-layout` |
| Switch phases with the layout's delays, ss and ff | >= the source's steady phase | 12 switches, no phase short (margin +0.000 ns) at ss and ff | `make switch-sim-slow`, `make switch-sim-fast` at 9a92884 |
| Coverage, lines and branches | >= 90% | 99.8% (1149 of 1151), 98.9% (449 of 454) | sign-off, run 009 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off, run 009 |
| Timing models against flat timing | max(20 ps, 2%) | +12.2 ps worst (mode A, ss) | `make check-models` |
| Written constraints against sign-off slack | 2 ps | 0.0 ps in every mode | `make check-constraints` |
| SRAM paths with the cells' ratio (1.653 ss, 0.681 ff) | analysis | +1.471 ns least (setup out of an SRAM, mode A, ss) | `make report-sram-corners`, run 007 |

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
  ratio (1.653 at ss, 0.681 at ff) the least SRAM-path slack is +1.471 ns
  (run 007), but no view of the macro at those corners confirms the ratio.
* Power rests on the testbench's workload in mode A. Mode B was not simulated,
  and its figure assumes the same work in every `core_clk` cycle. Glitch power
  and the slow and fast corners are not counted.
* The registers draw 176 mW of the 432 mW, 93% of it at their clock pins, and
  the block has no clock gates below the clock root. Gates on the existing
  enables could recover about 116 mW in mode A (an estimate, run 008). That
  is later work.
* The OR gate of the clock root rises faster than it falls, so at ss the
  steady `core_clk` from `sys_clk` has a 55.6% duty cycle at its output (a
  4.108 ns low phase). Sign-off's pulse-width checks pass with it.
* The timing models give `clk_sel` and `rst_n` setup and recovery arcs that
  include the block's clock latency, up to 3.2 ns optimistic against the
  block's one-period bound. The integration notes ask the chip to cut them.
* The SRAM read delay of the timed switch runs is the typical arc with the 10%
  derate, and the bench delays its stream and memory models by the clock
  latency at one SRAM clock pin rather than the mean of every register.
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
routing to the final views and extracts its parasitics, runs the early
sign-off on the placed design, the floorplan check and the flow gate, the clock
check, builds and checks the hand-off views, proves the routed netlist equal
to the RTL, and runs the switch, scan shift and four-state simulations. Each
check runs once more on a bad input, on which it must fail. The run closes
with a line `N passed, N failed`. It takes about an hour on the build
machine, most of it in the flow, the clock check and the hand-off views.

| Command | Result |
|---|---|
| `make synth` | netlist in `build/synth/` |
| `make flow-final` | floorplan to final DEF, GDS, netlist and router SPEF in `build/flow/` |
| `make flow-parasitics` | SPEF of the final layout at each corner, extracted as the sign-off does |
| `make handoff` | GDS, LEF, nine Liberty models, netlists, SPEF and SDC in `build/handoff/`, with their checks |
| `make signoff` | the views, the whole sign-off run, the constraints and clock checks and the simulations |
| `make check-clock` | insertion delay and skew in three modes at three corners |
| `make sim-layout` | switch, scan and four-state simulations of the routed netlist |
| `make switch-sim-slow`, `make switch-sim-fast` | switch simulation with the layout's delays |
| `make report-sram-corners`, `make report-power` | SRAM paths with the cells' corner ratio, power by group per mode |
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

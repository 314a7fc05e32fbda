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

## Status

The block is signed off. The whole sign-off run of the layout built from
commit 493a51c (RTL frozen at 959e179) ended **SIGNOFF PASS**: 29 checks passed
and none failed, in all three modes at the slow, typical and fast corners
(run record `runs/006_signoff_pass.rst`). The project's own checks passed on the
same layout: insertion delay and skew (`make check-clock`), the switch, scan
shift and four-state simulations of the routed netlist (`make sim-layout`) and
the equivalence of the routed netlist with the RTL (`make equiv-layout`).
`signoff/pending` lists nothing.

Open, and written down rather than checked: skew in `shift` is not measured by
the clock script (the tree below the clock root is shared by all modes), and
figures that touch the SRAMs rest on their typical-only views and are
estimates, power among them. The measured power (432 mW) is about three times
the plan's estimate of 128 mW; the static drop stays at 1.05%.

## Targets and results

The targets of the specification and the measured results are listed below.
Sign-off figures come from run 006 (`build/signoff/full2`), the clock figures
from `make check-clock` on the same layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, mode A (108 MHz), ss | >= 0 ns with 0.28 ns uncertainty | +0.695 ns | sign-off, run 006 |
| Setup, mode B (74.25 MHz), ss | >= 0 ns with 0.40 ns | +2.531 ns | sign-off, run 006 |
| Setup, shift (25 MHz), ss | >= 0 ns with 1.0 ns | +2.311 ns | sign-off, run 006 |
| Hold, every mode, ss and ff | >= 0 ns with 50 ps | +0.109 ns (ff), +0.415 ns (ss) | sign-off, run 006 |
| Insertion delay, `sys_clk` in mode A, ss, late derate | <= 4.0 ns | 3.672 ns | `make check-clock` |
| Insertion delay, `vid_clk` in mode B, ss, late derate | <= 4.0 ns | 3.664 ns | `make check-clock` |
| Skew within `core_clk`, modes A and B | <= 0.6 ns | 0.329 ns (ss), 0.159 ns (ff) | `make check-clock` |
| Static IR drop per rail | <= 3% | 1.05% (18.9 mV) | sign-off, run 006 |
| Clock-pin slew at tt | <= 150 ps | 103.5 ps | sign-off, run 006 |
| Throughput, workload | >= 4.0 pixels a cycle | 4.0000 | bench, run 006 |
| Die area, 1.3:1 | <= 7 mm2 | 6.79 mm2 (2970 x 2285 um) | sign-off, run 006 |
| Starting utilization | 55% | 54.8% | floorplan check |
| Synthesized cells | <= 170,000 | 76,044 | sign-off, run 006 |
| DRC and LVS | clean | 0 markers, LVS clean | sign-off, run 006 |
| Core_clk pulses in the switch simulation | >= 4.6295 ns | 4.6295 ns over 8 switches | `make sim-layout` |
| Coverage, lines and branches | >= 90% | 99.8%, 98.9% | sign-off, run 006 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | sign-off, run 006 |

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
reference model's self-test, checks the committed test cases against their
generator, runs the sign-off command's lock, design, bench, coverage and
mutant checks, synthesizes, takes the full-size layout through detailed
routing to the final views, runs the early sign-off on the placed design, the
floorplan check and the flow gate (each with its failing input), proves the
last netlist of the flow equal to the RTL, and runs the switch, scan shift and
four-state simulations with their failing inputs. It closes with a line
`N passed, N failed`.

| Command | Result |
|---|---|
| `make synth` | netlist in `build/synth/` |
| `make flow-final` | floorplan to final DEF, GDS, netlist and SPEF in `build/flow/` |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/handoff/` |
| `make signoff` | the whole sign-off run, then the clock check and the own simulations |
| `make bench` | bench, coverage and mutants through the sign-off command |

Every result is rebuilt from the committed files; `build/` is never committed.
The project needs the installed sign-off command `signoff`, whose verdict
SIGNOFF PASS alone counts as signed off, and the team's synthesis,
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
| `tests/` | generated cases, switch, scan and four-state simulations |
| `constraints/` | SDC of `mode_a`, `mode_b`, `shift` and the layout flow |
| `flow/` | layout stages in OpenROAD Tcl and their settings |
| `checks/` | floorplan check, flow gate, clock latency, pictures |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
| `tools/` | the team's tool steps |

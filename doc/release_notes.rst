.. ----------------------------------------------------------------------------
.. release_notes.rst : Pamba-FBC release notes
.. ----------------------------------------------------------------------------

==========================
Pamba-FBC Release Notes
==========================

1 Release 1.1.1
===============

Release 1.1.1 of Pamba-FBC is the commit of the repository that adds these
notes. It differs from the built commit 144ffdc in ``doc/``, ``runs/`` and
``README.md``, which hold the records and documents of the release, in
commit 21b968b, which changes only CI's case check (section 1.2), and in
commit 35141f1, which adds a row to ``tools/README.rst``. A clean
checkout of the built commit, built from an empty folder with
``make signoff SIGNOFF_ARGS=--record``, gave the routed block and its views,
ran the whole sign-off, which ended SIGNOFF PASS (30 checks passed, the lock among them), and ran the project's
own checks beside and after it, which closed with ``signoff: 19 passed, 0 failed`` and ``signoff: 4 passed, 0
failed``.
``make signoff`` ran to its end and exited with status 0. The
same checkout then ran the release run (``signoff run signoff/pamba_fbc.toml
--release``), which ended SIGNOFF PASS (31 checks,
with the 17 recorded figures) and exited with status 0. Both runs are recorded as run
016, and the clock work behind the release as run 015.

Release 1.1.1 is not signed off, because seven figures of the project's own
are open, each under its row (section 1.2). Every one of them is no worse
than the layout of run 013, which was the bar of this release, and the
steady phase at the combiner's output meets half a ``sys_clk`` period at tt.
Release 1.1 remains the previous release.

1.1 Changes from release 1.1
----------------------------

Release 1.1.1 differs from release 1.1 (commit 1ba289f, built 3b6cceb) in the
items below. The function, the ports, the SRAMs, the gated groups and the
outline are unchanged, and so are the RTL, the testbench and the case data.

* The tree's root driver stands in a site abutting the combiner, which the
  floorplan keeps by a hard blockage and the tree step fills before any
  legalization. Each input stage of the combiner stands beside its gate, and
  the combiner beside the ``sys_clk`` stage. The driver had been legalized
  91 um away, which slowed the combiner's falling edge at ss.
* The small clock gate leaves whose rising output lags at tt by more than
  10 ps become ``sdlclkp_4`` in an ECO stage on the routed database, measured
  on the layout's own extraction (88 of 635).
* The steady ``core_clk`` phases at the registers are held to half a
  ``sys_clk`` period, as at the combiner's output, and every row holds the
  figures of the release layout, no worse than those of run 013. The release
  1.1 figures must fail the slow-corner steps (``make test-figure-bars``).
* The timed switch bench accepts the old gate closing 2.5 or 3.5 cycles of
  the old source after ``hold_sel`` falls, the later when ``hold_sel`` reaches
  its synchronizer after the first falling edge, and fails any other.
* The core reset synchronizer's reset pins are timed in ``shift`` against
  ``scan_clk``, each behind two delay cells that an ECO stage adds to meet
  removal. The ``sys_clk`` and ``vid_clk`` synchronizers keep their disabled
  reset arcs in ``shift``, since ``test_mode`` closes their gates.
* The timing models take the slews at the clock combiner's output from all
  three of its input arcs, as flat timing does, and every arc is within the
  model check's tolerance.
* The own timing of the clock gates' enables is removed, since the
  sign-off's slack check times them in every mode and corner.
* ``tb/models/fbc_kit_cells.sv``, which the notes of release 1.1 gave as
  removed, is removed, and CI checks for Yosys, which the induction proofs
  need.
* The tree is judged at global route against a trial bar of 3.80 ns, and
  ``make report-clock-root`` sweeps the combiner's input stage with the
  phases at the registers and the insertion delay in mode B.

1.2 Open items
--------------

Each open item is a row of ``signoff/pending``, which holds the figure of the
release layout (runs 015 and 016). Its step stays open while the measured
figure is no worse than the row's and fails when it is worse, and the run
behind the figure fails on every other rule. The bar is the figure of the
layout of run 013. The rows are given below, each against the rule of
4.6295 ns or more.

=============================  ==========  ==========
Row                            Figure      Bar
=============================  ==========  ==========
``switch-pulse-slow``          4.6242 ns   4.6049 ns
``switch-pulse-fast``          4.6243 ns   4.6240 ns
``clock-root-phase-slow``      4.6239 ns   4.6036 ns
``clock-root-phase-fast``      4.6241 ns   4.6236 ns
``clock-sink-phase-slow``      4.5597 ns   4.5491 ns
``clock-sink-phase-typical``   4.5924 ns   4.5908 ns
``clock-sink-phase-fast``      4.5998 ns   4.5970 ns
=============================  ==========  ==========

The steady phases reach half a ``sys_clk`` period only when a 50% source
passes the clock root and the tree with no duty distortion. At the root the
NAND3's falling edge lags at ss and its rising edge at ff, and no input stage
or combiner input was as good as ``clkinv_2`` on ``A`` at all three corners
(run 015). At the registers the leaf gates add -84 to +37 ps over the
corners, which no kit cell pairs.

CI of the built commit failed one step of 24, ``cases-check``, on the folder
of release 1.1 figures that the figure steps' bad input reads, since the
case generator does not make it. Commit 21b968b leaves that folder out of the
comparison; CI of a clean checkout of it passed 24 of 24 steps in 1312 s.

2 Release 1.1
=============

Release 1.1 of Pamba-FBC is the commit of the repository that adds these notes. It
differs from the built commit 3b6cceb only in ``doc/``, ``runs/`` and
``README.md``, which hold the records and documents of the release. A clean
checkout of the built commit, built from an empty folder with
``make signoff SIGNOFF_ARGS=--record``, gave the routed block and its views,
ran the whole sign-off, which ended SIGNOFF PASS (30 checks passed, the lock
among them), and ran the project's own checks beside and after it, which
closed with ``signoff: 21 passed, 0 failed`` and ``signoff: 4 passed, 0
failed``. ``make signoff`` ran to its end and exited with status 0. The same
checkout then ran the release run (``signoff run signoff/pamba_fbc.toml
--release``), which ended SIGNOFF PASS (31 checks, with the 17 recorded
figures) and exited with status 0. Both runs are recorded as run 011.

Release 1.1 is not signed off, because seven figures of the project's own
are open, each under its row. They are ``switch-pulse-slow`` at 4.5974 ns
and ``switch-pulse-fast`` at 4.6236 ns, ``clock-root-phase-slow``,
``-typical`` and ``-fast`` at 4.5956, 4.6251 and 4.6233 ns, each against the
rule of 4.6295 ns or more, ``clock-sink-phase-slow`` at 4.5317 ns against
the 1.0.1 figure of 4.5363 ns, and ``model-arc-excess`` at 1.064 ps over the
model check's tolerance, where the rule allows none. Every check of the
sign-off command passed.

Release 1.1 gates the core's register groups, 300 latch clock gates for
23,407 of the 31,825 registers. On the workload in mode A at the typical
corner the block draws 312.7 mW, against 432.2 mW for release
1.0.1 and a goal of 330 mW.

2.1 Changes from release 1.0.1
------------------------------

Release 1.1 differs from release 1.0.1 (commit e41f351) in the items below.
The ports and their protocols are unchanged, and the locked testbench passes
unchanged on the gated RTL.

* Every group of 16 or more core registers with a common enable is clocked
  through a latch clock gate (``sky130_fd_sc_hd__sdlclkp_4``), whose ``GATE``
  pin takes the enable and ``SCE`` takes ``scan_en``. The 300 gates clock
  23,407 of the 31,825 registers. Where an enable needs the decode of a beat
  index or a write pointer, a register holds that decode, and
  ``make check-invariants`` proves it equal to what it stands for, so no
  enable is deeper than two levels of logic. Groups under 16, groups with a reset, the
  ingress skid and head registers and ``m_axi_wdata`` keep their enable
  flip-flops.
* Every leaf of the clock tree is a clock gate. Each RTL gate is copied once
  for every cluster of at most 8 of its registers within 150 um, which stands
  where the cluster's leaf buffer would, so the tree gains no stage. The plain
  registers and the SRAM clock pins hang on the same cell with its enable tied
  high, since its rise lags its fall at ss and so takes back the lag of the
  root driver. The tree holds 7,498 gates on 340 taps, and its balance reads
  both edges.
* ``make check-gate-timing`` times the gates' enables on the routed layout,
  setup at ss and hold at ff in every mode, as a step of ``make signoff``.
* ``sys_clk`` takes input ``A`` of the clock root's NAND3 in place of ``C``,
  the best of 12 variants timed on the 1.0.1 layout (run 012). On the
  release layout ``B`` gave a longer shortest phase at ss, but its own layout
  failed the timed switch run (run 014).
* A row of the project's own in ``signoff/pending`` now holds a measured
  figure and excuses that figure alone. The timed switch runs fail on every
  other rule, and figure steps judge the shortest switch pulse, the steady
  phases at the combiner's output and at the registers per corner, the
  model arcs and the clock gates' enable depth.
* ``make check-gate-enables`` holds every gate's test pin, clock and count in
  the synthesized netlist, and ``make gate-enable-depth`` its deepest enable.
* ``make report-power`` gives power and supply current by group, with the
  clock gates apart and the figures of 1.0.1 beside. It and
  ``make report-sram-corners`` are steps of ``make signoff``.
* The floorplan check holds the frozen outline and applies the 55% rule to
  the netlist that the outline was frozen on, with the gated netlist's
  utilization beside it.
* In ``shift``, ``rst_n`` is timed as a ``scan_clk`` input at 40% of the
  period with recovery and removal checks. The asynchronous inputs' fragment
  bounds it in modes A and B only, is timed with the pin's driver and
  transition, and is applied in a timing session by the model check.
* The port budgets count from the sign-off's mean clock arrival over every
  register. The timed switch runs delay their models by that figure at each
  corner, ``vid_clk`` by mode B's own, and the hand-off constraints stop with
  an error when no corner is named.
* The testbench files and the test cases stand in the sign-off's lock, and the
  unused kit-cell models of the testbench are removed.
* The arrays that the clock gates clock are declared as packed vectors, so
  the sign-off's ``rtl`` check reads the RTL.
* The equivalence check of the routed netlist has a second bad input, a gate
  next to an output register, which it must refute.

2.2 Open items
--------------

Each open item is a row of ``signoff/pending``. A row of the project's own
holds the figure of the release layout (run 011). Its step stays open while
the measured figure is no worse than the row's and fails when it is worse,
and the run behind the figure fails on every other rule. The rows are given
below.

.. list-table::
   :header-rows: 1
   :widths: 24 14 18 44

   * - Row
     - Figure
     - Rule
     - Item
   * - ``switch-pulse-slow``
     - 4.5974 ns
     - 4.6295 ns or more
     - Shortest ``core_clk`` phase of the timed switch run with the layout's
       ss delays
   * - ``switch-pulse-fast``
     - 4.6236 ns
     - 4.6295 ns or more
     - The same with the ff delays
   * - ``clock-root-phase-slow``
     - 4.5956 ns
     - 4.6295 ns or more
     - Shorter steady ``core_clk`` phase from ``sys_clk`` at the combiner's
       output at ss
   * - ``clock-root-phase-typical``
     - 4.6251 ns
     - 4.6295 ns or more
     - The same at tt
   * - ``clock-root-phase-fast``
     - 4.6233 ns
     - 4.6295 ns or more
     - The same at ff
   * - ``clock-sink-phase-slow``
     - 4.5317 ns
     - 4.5363 ns or more
     - Shortest steady ``core_clk`` phase from ``sys_clk`` at a register at
       ss, against the figure of the 1.0.1 layout
   * - ``model-arc-excess``
     - 1.064 ps
     - 0 ps over max(20 ps, 2%)
     - 30 input setup arcs of the ``shift`` models at ss differ from
       flat timing by more than the model check's tolerance.

The steady phases reach half a ``sys_clk`` period only when a 50% source
passes the clock root and the tree with no duty distortion. On the release
layout ``sys_clk`` on input ``B`` gave a shortest phase of 4.6081 ns over the
corners against 4.5956 ns on ``A``. The RTL with ``sys_clk`` on ``B`` gave
a layout whose timed switch run at ss failed the bench's gate-closing rule,
where ``clk_sel`` met its synchronizer inside the setup window, for a gain
of 10 ps at the root and 3 ps at the registers, so the root stays on ``A``
(run 014). At ss the tree takes 64 ps more off the root's low phase, and
the shortest register phase falls 4.6 ps under the 1.0.1 figure.

The equivalence of the routed netlist with the RTL gave no difference at any
of its 1740 compare points, with the tree's 5,639 gate copies folded into the
300 RTL gates and its 1,559 tied-high leaves made wires (``make
equiv-layout`` in the CI run of the built commit). The sign-off's ``rtl``
check compares the routed netlist with the RTL, and its ``equiv`` check
the routed netlist with the synthesized one.

3 Release 1.0.1
===============

Release 1.0.1 of Pamba-FBC is commit e41f351 of the repository. A clean
checkout of that commit, built from an empty folder with ``make signoff``,
gave the routed block and its views, passed the whole sign-off run (SIGNOFF
PASS, 30 checks) and ran the project's own checks beside it. It then
passed the release run (``signoff run signoff/pamba_fbc.toml --release``,
SIGNOFF PASS, 31 checks with the 17 recorded figures). Both runs are recorded as run 010.

Two items are open in ``signoff/pending``. With the layout's delays the
steady ``core_clk`` phases from ``sys_clk`` fall short of half a ``sys_clk``
period (4.6295 ns) by 0.5 ps at the clock root's output at ss and by 16.8 ps
at ff, and by up to 93 ps at the register clock pins. The timed switch runs
fail on this rule and pass every other check. Two of the project's own checks
therefore failed, and by the rule of release 1.1 the block was not signed off
on this release.

3.1 Changes from release 1.0
----------------------------

Release 1.0 (commit 9e78205) lacked the items below. The timed switch run at
ss failed at that commit, and the handshake assertion behind the three hold
false paths inside one clock came after it, so neither was part of its
release run.

* The clock root's combiner is now three inverters into a NAND3 in place of
  an OR3. With the layout's delays the OR3 gave ``core_clk`` from ``sys_clk``
  a 5.151 ns high and a 4.108 ns low phase at ss. The new combiner gives
  4.6300 and 4.6290 ns. This is the only change of the RTL.
* The timing models carry no arc on ``clk_sel`` and ``rst_n``. In 1.0 these
  arcs included the block's clock latency, up to 3.2 ns optimistic against
  the block's one-period bound. The bound now reaches the chip as
  ``pamba_fbc.async_inputs.sdc`` (Pamba-FBC Integration Notes, section 4.3).
* The constraints of each mode carry the reason beside every exception, and
  name the reference register of the port budgets at each corner, selected by
  ``pamba_fbc_corner``. The 1.0 files named one register for every corner,
  which left every port's hold slack at ff 7 ps off the sign-off's.
* Power and supply current are given at the fast corner beside the typical
  figures.
* ``make signoff`` now runs the timed switch runs at ss and ff, with the
  handshake assertion, and every bad input of the project's own checks that
  CI leaves out.

4 Views
=======

The release delivers the views below. The abstract, the nine timing models,
the three constraint files and the asynchronous inputs' constraints are kept
under ``handoff/`` in the repository, and ``make handoff`` builds every view
again from the committed files.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Files
   * - Layout
     - ``pamba_fbc.gds``
   * - Abstract
     - ``pamba_fbc.lef``
   * - Timing models
     - ``pamba_fbc_mode_a_slow.lib`` to ``pamba_fbc_shift_fast.lib``, one for
       each of ``mode_a``, ``mode_b`` and ``shift`` at the slow, typical and
       fast corners
   * - Netlists
     - ``pamba_fbc.v`` and ``pamba_fbc.pwr.v`` (with supply pins)
   * - Parasitics
     - ``pamba_fbc.slow.spef``, ``pamba_fbc.typical.spef``,
       ``pamba_fbc.fast.spef``
   * - Constraints
     - ``pamba_fbc.mode_a.sdc``, ``pamba_fbc.mode_b.sdc``,
       ``pamba_fbc.shift.sdc``, and ``pamba_fbc.async_inputs.sdc`` for the
       chip, which bounds ``clk_sel`` in every mode and ``rst_n`` in modes A
       and B

Each view was checked against the routed layout as Pamba-FBC Integration
Notes, section 2, describes.

5 Main figures
==============

The figures of run 016 are given below beside those of release 1.1 (run
011). Sign-off figures are the sign-off report's own, and the power by group
comes from ``make report-power`` on the same build.

.. list-table::
   :header-rows: 1
   :widths: 31 19 22 28

   * - Figure
     - Limit
     - Release 1.1 (run 011)
     - Release 1.1.1 (run 016)
   * - Setup slack at ss, mode A / B / shift
     - 0 ns or more
     - +0.508 / +2.480 / +6.288 ns
     - +0.844 / +2.502 / +6.353 ns
   * - Hold slack at ff / ss, every mode
     - 0 ns or more
     - +0.074 / +0.348 ns
     - +0.084 / +0.380 ns
   * - Clock gate enables, setup at ss / hold at ff
     - 0 ns or more
     - +2.866 (mode A) / +0.232 ns
     - +2.502 (mode B, ``sys_clk`` gate), +2.573 (mode A, core gates) / +0.203 ns
   * - Clock latency at ss, mode A, min / mean / max
     - 4.0 ns or less
     - 3.472 / 3.655 / 3.845 ns
     - 3.375 / 3.558 / 3.762 ns
   * - Clock latency at ss, mode B, min / mean / max
     - 4.0 ns or less
     - 3.523 / 3.707 / 3.897 ns
     - 3.412 / 3.595 / 3.799 ns
   * - Skew within ``core_clk``, ss / tt / ff
     - 0.6 ns or less
     - 0.373 / 0.242 / 0.176 ns
     - 0.387 / 0.246 / 0.183 ns
   * - Clock-pin slew at tt
     - 150 ps or less
     - 142.1 ps
     - 148.5 ps
   * - Shorter ``core_clk`` phase at the root's output, ss / tt / ff
     - 4.6295 ns or more
     - 4.5956 / 4.6251 / 4.6233 ns
     - 4.6239 (open) / 4.6295 / 4.6241 ns (open)
   * - Shortest ``core_clk`` phase at a register, ss / tt / ff
     - 4.6295 ns or more (1.1: the 1.0.1 figure)
     - 4.5317 / 4.5862 / 4.6037 ns
     - 4.5597 / 4.5924 / 4.5998 ns (open)
   * - Shortest ``core_clk`` phase of the timed switch runs, ss / ff
     - 4.6295 ns or more
     - 4.5974 / 4.6236 ns
     - 4.6242 / 4.6243 ns (open)
   * - Timing models, largest excess over the tolerance
     - 0 ps
     - 1.064 ps (open)
     - 0 ps
   * - Power, mode A, tt, sign-off
     - 330 mW or less (goal)
     - 312.7 mW
     - 311.3 mW
   * - Power, mode A / mode B, tt (workload)
     - reported
     - 312.7 / 242.5 mW
     - 311.3 / 241.6 mW
   * - Supply current, mode A / mode B, tt
     - reported
     - 173.7 / 134.7 mA
     - 172.9 / 134.2 mA
   * - Power and current, mode A / mode B, ff
     - reported
     - 363.9 / 282.5 mW, 186.6 / 144.9 mA
     - 362.4 / 281.5 mW, 185.8 / 144.3 mA
   * - Static drop, VPWR / VGND
     - 3% or less
     - 0.72% / 0.71% (13.0 / 12.7 mV)
     - 0.72% / 0.72% (12.9 / 12.9 mV)
   * - Clock gates in the tree
     - reported
     - 7,498 on 340 taps
     - 7,373 on 347 taps
   * - Synthesized cells
     - 152,000 or fewer
     - 75,871
     - 75,871
   * - Cell area, sign-off, and final utilization
     - reported
     - 1,551,244 um2, 60.8%
     - 1,531,043 um2, 60.5%
   * - Coverage, lines / branches
     - 90% or more
     - 99.8% / 98.8%
     - 99.8% / 98.8%
   * - Mutants caught, all / control
     - 26 of 30 / 14 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - DRC, LVS
     - clean
     - 0 markers, LVS clean
     - 0 markers, LVS clean

The mutant figures of release 1.1.1 are those of the release RTL, which is that of release 1.1. The two
survivors and the reason neither can change an output are given in Pamba-FBC
Specification, section 15.1.

6 Integration
=============

The chip must balance its clock tree against the measured latency of Pamba-FBC
Integration Notes, section 5, and not against the 4.0 ns cap or the latencies
of earlier releases. It must treat ``clk_sel`` as asynchronous in every mode and
``rst_n`` in modes A and B, and source ``pamba_fbc.async_inputs.sdc`` with the
block's instance, mode and corner. In ``shift`` it times ``rst_n`` as a
``scan_clk`` input against the block's 40% budget. It must set
``pamba_fbc_corner`` before it reads the block's constraints, which stop with
an error otherwise. Its supply grid must reach the feed points on the west and
east edges for the current of section 6 of those notes, 185.8 mA in mode A at
the fast corner. Section 8 of those notes lists what changed for the chip from
release 1.1.

7 Open items and limitations
============================

The rows of section 1.2 are open. The limitations below apply.

* The SRAM macros have a typical view only, so every figure that touches an
  SRAM at ss or ff is an estimate.
* Power comes from the workload in mode A, and the mode B figure assumes the
  same work in every cycle. The SRAMs' share at ff is scaled from their
  typical figure, and the drop was not analysed at the fast corner's current.
* The two mutant survivors rest on the reasons of Pamba-FBC Specification,
  section 15.1, and on equal port traces in 12 bench runs on the RTL of the
  second attempt at release 1.1, which were not repeated on the release RTL.
* The leaf ECO's threshold of 10 ps at tt and the placement of the
  combiner's input stages were judged on the release layout alone, and the
  register phase at tt keeps 1.6 ps over its bar.
* Metal density was not checked, and the block has no metal fill.

.. ----------------------------------------------------------------------------
.. 016_release_signoff.rst : whole sign-off and release run of 1.1.1
.. ----------------------------------------------------------------------------

===============================================
Run 016: whole sign-off and release run, 1.1.1
===============================================

Commit 144ffdc was checked out into an empty folder beside the project's
own, with an empty build folder, and ``make signoff SIGNOFF_ARGS=--record``
was run there in an empty environment. It synthesized the RTL, took the
flow from the floorplan through the ECO stage to the final views, extracted
the parasitics at each corner and built the hand-off views, then ran the
whole sign-off with ``--record`` in the background, the project's own checks
beside it one at a time, and the constraints checks and the power report
after it. It ran to its end in 68 minutes and exited with status 0. Its closing lines were:

.. code-block:: text

   signoff: 19 passed, 0 failed
   SIGNOFF PASS pamba_fbc: 30 passed; not applicable: frozen, levels, faults, record
   signoff: 4 passed, 0 failed
   make signoff exit status 0 after 4058 s

The same checkout then ran ``signoff run signoff/pamba_fbc.toml --release``,
which ended as follows.

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 5 s
   PASS  lock         3 of 3 items passed, 6 s
   PASS  rtl          6 of 6 items passed, 453 s
   PASS  drc          3 of 3 items passed, 2596 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pamba_fbc: 31 passed; not applicable: frozen, levels, faults
   signoff --release exit status 0 after 2608 s

CI of the same commit, from a clean checkout in an empty environment beside
the sign-off run, passed 23 of 24 steps in 1369 s. It failed
``cases-check``, which compared the case generator's output with
``tests/cases`` and found the folder of release 1.1 figures that
``make test-figure-bars`` reads. Commit 21b968b leaves that folder out of
the comparison and changes nothing else; CI of a clean checkout of it passed
24 of 24 steps in 1312 s.

Sign-off
========

The main lines of the whole sign-off's report are below.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      14 of 14 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        72 of 72 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       15 of 15 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2604 s
   figures: synth_cells=75871 power_mw=311.28 period_ns=9.259 setup_slack_ns=0.84371 hold_slack_ns=0.084019
   SIGNOFF PASS pamba_fbc: 30 passed; not applicable: frozen, levels, faults, record

The mutant check caught 29 of 30 mutants over all modules and 19 of 20 in
control logic, and the survivors are 14 (the hash fold) and 104
(``first_pending`` not reset), as in release 1.1. Coverage is 99.8% of lines
(1155 of 1157) and 98.8% of branches (424 of 429). The static drop is
12.9 mV (0.72%) on each rail, the port register skew 0.155 ns in modes A
and B and 0.195 ns in ``shift`` at ss, and the worst clock-pin slew at tt
148.5 ps, at ``g_lane[5].u_lane.slot_length[1][3]``, 1.5 ps under the
150 ps limit and 6.4 ps over release 1.1's. That register's leaf also gives
the shortest phase at ss. The exceptions check lists the disable of the
``sys_clk`` and ``vid_clk`` reset synchronizers' arcs in ``shift`` with its
reason.

Own checks
==========

Every own step of ``make signoff`` passed: the 19 steps beside the sign-off
and the 4 after it. Seven figures stand open under their rows, each at the
figure of this layout, none worse than its row and none under its bar:

=============================  ===========  ===========  ================
Row                            Figure       Bar          Step
=============================  ===========  ===========  ================
``switch-pulse-slow``          4.6242 ns    4.6049 ns    timed run, ss
``switch-pulse-fast``          4.6243 ns    4.6240 ns    timed run, ff
``clock-root-phase-slow``      4.6239 ns    4.6036 ns    clock check, ss
``clock-root-phase-fast``      4.6241 ns    4.6236 ns    clock check, ff
``clock-sink-phase-slow``      4.5597 ns    4.5491 ns    clock check, ss
``clock-sink-phase-typical``   4.5924 ns    4.5908 ns    clock check, tt
``clock-sink-phase-fast``      4.5998 ns    4.5970 ns    clock check, ff
=============================  ===========  ===========  ================

The combiner's output at tt gave 4.6295 ns, which meets the rule, and the
model check's largest excess is 0 ps, so neither has a row. The timed switch
runs passed every other rule, 12 switches with every switch phase within the
steady ones and every timing violation at a synchronizer input, and every
gate closed 2.5 cycles after ``hold_sel`` fell. Their models were delayed by
the mean clock arrival over every register (3.3797 ns for ``sys_clk`` and
3.4150 ns for ``vid_clk`` at ss, 1.3160 and 1.3323 ns at ff). The constraints check matched every port of the three modes within 1.3 ps,
with the excepted endpoints equal. The model check found every arc of the
nine models within its tolerance, the largest difference +10.6 ps in
``shift`` at ss. The SRAM-corner report, with the cells' ratio of 1.575 at
ss and 0.693 at ff, left +1.774 ns of setup and +0.155 ns of hold on the SRAM
paths.

Phases
======

The steady ``core_clk`` phases from ``sys_clk`` in mode A, at the
combiner's output (high / low) and the shortest at a register clock pin, are
given below (``make check-clock`` in this run).

======  ====================  ==================
Corner  Root, high / low      Register
======  ====================  ==================
ss      4.6351 / 4.6239 ns    4.5597 ns (high)
tt      4.6295 / 4.6295 ns    4.5924 ns (high)
ff      4.6241 / 4.6349 ns    4.5998 ns (high)
======  ====================  ==================

Worst paths
===========

The worst setup path of each mode at ss and the worst hold, clock gate
enable and core reset synchronizer paths, from the sign-off's own timing
reports of this run:

=============================  =======  ====================================================  ====================================================
Check                          Slack    Start                                                 End
=============================  =======  ====================================================  ====================================================
Setup, mode A, ss              0.844    ``u_axi_writer.frame_written``                        ``u_ingress.frames_in_flight[9]``
Setup, mode B, ss              2.502    ``u_clock_root.sys_enable``                           ``u_clock_root.u_gate_sys`` (enable)
Setup, shift, ss               6.353    ``u_clock_root.u_sys_select.q``                       ``u_clock_root.sys_enable``
Hold, every mode, ff           0.084    ``scan_in[8]`` (mode B)                               ``u_mode_control.stat_drained``
Gate enable setup, ss          2.502    ``u_clock_root.sys_enable`` (mode B)                  ``u_clock_root.u_gate_sys/GATE``
Core gate enable setup, ss     2.573    ``u_distributor.lane_load[0]`` (mode A)               ``g_lane[0]...g_beat[0].u_gate.u_cell_copy_8/GATE``
Gate enable hold, ff           0.203    ``g_lane[3].u_lane.u_packer.place_valid``             ``g_lane[3]...u_place_gate.u_cell_copy_7/GATE``
Reset removal, shift, ff       0.325    ``rst_n``                                             ``u_core_reset.u_sync.stage1/RESET_B``
Reset recovery, shift, ss      20.882   ``rst_n``                                             ``u_core_reset.u_sync.q/RESET_B``
=============================  =======  ====================================================  ====================================================

Mode B's core paths have 4.2 ns more period than mode A's, so its worst
setup path is the clock root's ``sys_clk`` gate enable. The worst enable of a
core gate is in mode A at ss, and the worst hold in mode A at ff is
+0.086 ns, on the same scan input. The core reset synchronizer's reset pins
were timed in ``shift`` for the first time, each behind its two delay cells;
without them removal missed by 0.89 ns at ss on the release 1.1 layout.

Before and after
================

The table compares this run with run 011 (release 1.1). Power is the
workload's from ``make report-power``, with the SRAMs' ``macro_mw``
allowance of 88 mW in every total.

==================================  ====================  ====================
Figure                              Run 011 (1.1)         Run 016 (1.1.1)
==================================  ====================  ====================
Power, mode A, tt                   312.65 mW             311.28 mW
  clock tree and clock root         42.31 mW              41.74 mW
  clock gates                       44.06 mW              43.78 mW
  registers                         54.82 mW              54.79 mW
  other logic                       30.50 mW              30.00 mW
  SRAMs (views and allowance)       140.97 mW             140.97 mW
Power, mode B, tt                   242.51 mW             241.57 mW
Supply current, mode A / B, tt      173.7 / 134.7 mA      172.9 / 134.2 mA
Power, mode A / B, ff               363.87 / 282.50 mW    362.35 / 281.45 mW
Supply current, mode A / B, ff      186.6 / 144.9 mA      185.8 / 144.3 mA
Insertion, mode A / B, ss           3.845 / 3.897 ns      3.762 / 3.799 ns
Skew, ss / tt / ff                  0.373 / 0.242 /       0.387 / 0.246 /
                                    0.176 ns              0.183 ns
Clock-pin slew, tt                  142.1 ps              148.5 ps
Root phase (shorter), ss/tt/ff      4.5956 / 4.6251 /     4.6239 / 4.6295 /
                                    4.6233 ns             4.6241 ns
Register phase, ss/tt/ff            4.5317 / 4.5862 /     4.5597 / 4.5924 /
                                    4.6037 ns             4.5998 ns
Timed switch runs, ss / ff          4.5974 / 4.6236 ns    4.6242 / 4.6243 ns
Setup slack, sign-off               0.508 ns              0.844 ns
Hold slack, sign-off                0.074 ns              0.084 ns
Synthesized cells                   75,871                75,871
Placed cells, sign-off              112,570               112,764
Cell area, sign-off                 1,551,244 um2         1,531,043 um2
Utilization, start / final          51.4% / 60.8%         51.4% / 60.5%
==================================  ====================  ====================

Not checked here
================

The power rests on the workload in mode A; mode B was not simulated. The
drop was not analysed at the fast corner's current. Metal density was not
checked. The mutant survivors' port-trace comparison was not repeated on
this release, whose RTL equals that of release 1.1.

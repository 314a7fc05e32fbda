.. ----------------------------------------------------------------------------
.. 011_release_signoff.rst : whole sign-off and release run of 1.1
.. ----------------------------------------------------------------------------

=============================================
Run 011: whole sign-off and release run, 1.1
=============================================

Commit 3b6cceb was checked out into an empty folder beside the project's
own, with an empty build folder, and ``make signoff SIGNOFF_ARGS=--record``
was run there in an empty environment. It synthesized the RTL, took the
flow from the floorplan to the final views, extracted the parasitics at
each corner and built the hand-off views, then ran the whole sign-off with
``--record`` in the background, the project's own checks beside it one at a
time, and the constraints checks and the power report after it. It ran to
its end in 55 minutes and exited with status 0. Its closing lines were:

.. code-block:: text

   signoff: 21 passed, 0 failed
   SIGNOFF PASS pamba_fbc: 30 passed; not applicable: frozen, levels, faults, record
   signoff: 4 passed, 0 failed
   make signoff exit status 0 after 3329 s

The same checkout then ran ``signoff run signoff/pamba_fbc.toml --release``,
which ended as follows.

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 3 s
   PASS  lock         3 of 3 items passed, 3 s
   PASS  rtl          6 of 6 items passed, 390 s
   PASS  drc          3 of 3 items passed, 2177 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pamba_fbc: 31 passed; not applicable: frozen, levels, faults
   signoff --release exit status 0 after 2191 s

CI of the same commit, from a clean checkout in an empty environment beside
the sign-off run, passed 23 of 23 steps in 1132 s.

This is the third attempt at run 011. The first, at commit 3adb497, ran in
a folder outside the project's parent, so the sign-off found no lock to
compare. The second, at commit c68118d, ended SIGNOFF OPEN with the
sign-off's ``rtl`` check open under a ``tool:`` row, because the check could
not read the arrays that the clock gates clock, and its release run ended
SIGNOFF FAIL on that check after 1844 s. Run 014 gives the changes since
then: the arrays declared as packed vectors, one-hot register copies behind
the deep gate enables with their induction proofs, a second bad input of
the routed netlist's equivalence, and a trial of the clock root's input.
The built commit adds the hand-off views of the new layout and the rows of
its open figures.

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
   PASS  clocks       15 of 15 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2141 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: synth_cells=75871 power_mw=312.65 period_ns=9.259 setup_slack_ns=0.50764 hold_slack_ns=0.073951
   SIGNOFF PASS pamba_fbc: 30 passed; not applicable: frozen, levels, faults, record

The mutant check caught 29 of 30 mutants over all modules and 19 of 20 in
control logic. The survivors are 14 (the hash fold) and 104
(``first_pending`` not reset), and one mutant of the draw was set aside by
the check's rule and redrawn. Coverage is 99.8% of lines (1155 of 1157)
and 98.8% of branches (424 of 429). The static drop is 13.0 mV (0.72%) on
``VPWR`` and 12.7 mV (0.71%) on ``VGND``, the worst clock-pin slew at tt
142.1 ps, and the port register skew 0.140 ns in modes A and B and
0.181 ns in ``shift`` at ss.

Own checks
==========

Every own step of ``make signoff`` passed: the 21 steps beside the sign-off
and the 4 after it. Seven figures stand open under their rows, each at the
figure of this layout and none worse than its row:

=============================  ===========  ==================  ================
Row                            Figure       Rule                Step
=============================  ===========  ==================  ================
``switch-pulse-slow``          4.5974 ns    4.6295 ns or more   timed run, ss
``switch-pulse-fast``          4.6236 ns    4.6295 ns or more   timed run, ff
``clock-root-phase-slow``      4.5956 ns    4.6295 ns or more   clock check, ss
``clock-root-phase-typical``   4.6251 ns    4.6295 ns or more   clock check, tt
``clock-root-phase-fast``      4.6233 ns    4.6295 ns or more   clock check, ff
``clock-sink-phase-slow``      4.5317 ns    4.5363 ns or more   clock check, ss
``model-arc-excess``           1.064 ps     0 ps                model check
=============================  ===========  ==================  ================

The register phases at tt and ff, 4.5862 and 4.6037 ns, meet the 1.0.1
figures. The deepest clock gate enable is 2 levels, so
``gate-enable-depth`` passes without a row. The timed switch runs passed
every other rule, 12 switches with every switch phase within the steady
ones and every timing violation at a synchronizer input, with their models
delayed by the mean clock arrival over every register (3.4705 ns for
``sys_clk`` and 3.5196 ns for ``vid_clk`` at ss, 1.3461 and 1.3667 ns at
ff). The constraints check matched every port of the three modes within
2.0 ps, and ``rst_n`` in ``shift`` keeps +15.16 ns of recovery and +0.34 ns
of removal slack. The SRAM-corner report, with the cells' ratio of 1.584
at ss and 0.693 at ff, left +1.875 ns of setup and +0.165 ns of hold on the
SRAM paths.

Worst paths
===========

The worst setup path of each mode at ss and the worst hold and clock gate
enable paths at ff, from the sign-off's timing reports and
``make check-gate-timing``:

=========================  =======  ====================================================  ====================================================
Check                      Slack    Start                                                 End
=========================  =======  ====================================================  ====================================================
Setup, mode A, ss          0.508    ``u_axi_writer.frame_written``                        ``u_ingress.frames_in_flight[9]``
Setup, mode B, ss          2.480    ``u_clock_root.sys_enable``                           ``u_clock_root.u_gate_sys`` (enable)
Setup, shift, ss           6.288    ``u_clock_root.u_sys_select.q``                       ``u_clock_root.sys_enable``
Hold, every mode, ff       0.074    ``scan_in[7]`` (mode B)                               ``g_lane[3].u_lane.u_coder.history[83]``
Gate enable setup, ss      2.866    ``u_verify.arrival_buffer`` (mode A)                  ``u_verify.g_buffer[1].g_beat[7].u_gate.u_cell_copy_23/GATE``
Gate enable hold, ff       0.232    ``g_lane[3].u_lane.u_packer.place_valid``             ``g_lane[3].u_lane.u_packer.u_place_gate.u_cell_copy_12/GATE``
=========================  =======  ====================================================  ====================================================

Mode B's core paths have 4.2 ns more period than mode A's, so its worst
setup path lies in the clock root. The worst hold in mode A at ff is
+0.075 ns, between two registers of lane 3's coder.

Before and after
================

The table compares this run with run 010 (release 1.0.1). Power is the
workload's from ``make report-power``, with the SRAMs' ``macro_mw``
allowance of 88 mW in every total.

==================================  ====================  ====================
Figure                              Run 010 (1.0.1)       Run 011 (1.1)
==================================  ====================  ====================
Power, mode A, tt                   432.15 mW             312.65 mW
  clock tree and clock root         81.44 mW              42.31 mW
  clock gates                       0.00 mW               44.06 mW
  registers                         175.88 mW             54.82 mW
  other logic                       33.85 mW              30.50 mW
  SRAMs (views and allowance)       140.97 mW             140.97 mW
Power, mode B, tt                   325.13 mW             242.51 mW
Supply current, mode A / B, tt      240.1 / 180.6 mA      173.7 / 134.7 mA
Power, mode A / B, ff               499.26 / 376.12 mW    363.87 / 282.50 mW
Supply current, mode A / B, ff      256.0 / 192.9 mA      186.6 / 144.9 mA
Insertion, mode A / B, ss           3.664 / 3.658 ns      3.845 / 3.897 ns
Skew, ss / tt / ff                  0.283 ns at ss        0.373 / 0.242 / 0.176 ns
Root phase (shorter), ss/tt/ff      4.6290 / 4.6175 /     4.5956 / 4.6251 /
                                    4.6118 ns             4.6233 ns
Register phase, ss/tt/ff            4.5363 / 4.5501 /     4.5317 / 4.5862 /
                                    4.5708 ns             4.6037 ns
Setup slack, sign-off               0.626 ns              0.508 ns
Hold slack, sign-off                0.097 ns              0.074 ns
Synthesized cells                   76,195                75,871
Cell area, sign-off                 1,664,430 um2         1,551,244 um2
Utilization, start / final          54.8% / 62.5%         51.4% / 60.8%
==================================  ====================  ====================

The report of this run takes a clock pin's measured activity in mode B,
scaled per ``core_clk`` cycle like the data pins, so the mode B figures
come from run 011 itself. The second attempt's report gave every pin on a
clock the rate of the clock's port and printed 347.4 mW for mode B.

Not checked here
================

The power rests on the workload in mode A; mode B was not simulated. The
drop was not analysed at the fast corner's current. Metal density was not
checked.

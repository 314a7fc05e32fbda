.. ----------------------------------------------------------------------------
.. 011_release_signoff.rst : whole sign-off and release run of 1.1
.. ----------------------------------------------------------------------------

=============================================
Run 011: whole sign-off and release run, 1.1
=============================================

Commit c68118d was checked out into an empty folder beside the project's
own, with an empty build folder, and ``make signoff SIGNOFF_ARGS=--record``
was run there in an empty environment. It synthesized the gated RTL, took
the flow from the floorplan to the final views, extracted the parasitics at
each corner and built the hand-off views, then ran the whole sign-off with
``--record`` in the background, the project's own checks beside it one at a
time, and the constraints checks and the power report after it. It ran to
its end in 57 minutes and exited with status
2, since the sign-off did not end SIGNOFF PASS. Its closing lines were:

.. code-block:: text

   signoff: 21 passed, 0 failed
   signoff: the sign-off run did not pass
   signoff: 4 passed, 0 failed
   make signoff exit status 2 after 3419 s

The same checkout then ran ``signoff run signoff/pamba_fbc.toml --release``,
which had not ended when this record was written; it gives no verdict here,
and with the ``rtl`` row open the release bars cannot pass.
CI of the same commit, from a clean checkout in an empty environment beside
the release run, passed 21 of 21 steps in 893 s.

A first attempt at commit 3adb497 ran in a folder outside the project's
parent, so the sign-off found no lock to compare (N/A). Its sign-off failed
one check, ``rtl``, and passed the other 28. The ``rtl`` check reads the RTL
with read_slang and maps its memories, and the arrays whose rows write on
the clock gates' own clocks stay ``$mem_v2`` cells, which it finds in no
Liberty file; its fallback reader stops at SystemVerilog syntax
(``rtl/fbc_fifo.sv`` line 39). Commit c68118d adds that check's row to
``signoff/pending``, with a reason that starts with ``tool:``, and nothing
else. The proof of ``make equiv-layout`` stands in for it: the routed
netlist, with the tree's 5,620 gate copies and 1,562 tied-high leaves folded
back, is equivalent to the RTL (1,740 compare points, 24 s), and the
sign-off's own ``equiv`` check compares the routed netlist with the
synthesized one. The layout of both attempts is the same, byte for byte
(``7_final.def``), and so are every figure below that does not name the
attempt.

Sign-off
========

The main lines of the whole sign-off's report are below.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 4 s
   PASS  rebuilt      14 of 14 items passed, 5 s
   PASS  bench        17 of 17 items passed, 20 s
   PASS  mutants      2 of 2 items passed, 77 s
   OPEN  rtl          0 of 1 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 227 s
   PASS  slack        72 of 72 items passed, 645 s
   PASS  power        5 of 5 items passed, 762 s
   PASS  clocks       15 of 15 items passed, 979 s
   PASS  lvs          11 of 11 items passed, 1216 s
   PASS  drc          3 of 3 items passed, 2204 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: synth_cells=76111 power_mw=313.66 period_ns=9.259 setup_slack_ns=0.26594 hold_slack_ns=0.081683
   SIGNOFF OPEN pamba_fbc (not signed off): 29 passed; open: rtl; not applicable: frozen, levels, faults, record

The release run had printed no verdict when this record was written.

Own checks
==========

Every own step of ``make signoff`` passed: the 21 steps beside the sign-off
and the 4 after it. Seven own figures stand open under their rows, each at
the figure of this layout and none worse than its row:

=============================  ===========  ==================  ================
Row                            Figure       Rule                Step
=============================  ===========  ==================  ================
``switch-pulse-slow``          4.6049 ns    4.6295 ns or more   timed run, ss
``switch-pulse-fast``          4.6240 ns    4.6295 ns or more   timed run, ff
``clock-root-phase-slow``      4.6036 ns    4.6295 ns or more   clock check, ss
``clock-root-phase-typical``   4.6265 ns    4.6295 ns or more   clock check, tt
``clock-root-phase-fast``      4.6236 ns    4.6295 ns or more   clock check, ff
``gate-enable-depth``          5 levels     2 levels or fewer   gate check
``model-arc-excess``           0.934 ps     0 ps                model check
=============================  ===========  ==================  ================

The shortest steady ``core_clk`` phase at a register met the 1.0.1 figure
at every corner, so ``clock-sink-phase`` has no row. The timed switch runs
passed every other rule, 12 switches with every switch phase within the
steady ones, with their models delayed by the mean clock arrival over every
register (3.492 ns for ``sys_clk`` and 3.536 ns for ``vid_clk`` at ss). The
constraints check matched every port of the three modes within 2.0 ps.

Worst paths
===========

The worst setup path of each mode at ss and the worst hold and clock gate
enable paths at ff, from the sign-off's timing reports and
``make check-gate-timing``:

=========================  =======  ====================================================  ====================================================
Check                      Slack    Start                                                 End
=========================  =======  ====================================================  ====================================================
Setup, mode A, ss          0.266    ``g_lane[3].u_lane.pixel_value[17]``                  ``g_lane[3].u_lane.u_coder.gradient[23]``
Setup, mode B, ss          2.442    ``u_clock_root.sys_enable``                           ``u_clock_root.u_gate_sys`` (enable)
Setup, shift, ss           6.459    ``u_clock_root.u_sys_select.q``                       ``u_clock_root.sys_enable``
Hold, every mode, ff       0.082    ``g_lane[3].u_lane.code_buffer[1][681]``              ``g_lane[3].u_lane.tile_store[0][198]``
Gate enable setup, ss      1.722    ``u_distributor.lane_beat_index[1]`` (mode A)         ``...g_tile_slot[0].g_beat[5].u_gate.u_cell_copy_23/GATE``
Gate enable hold, ff       0.266    ``g_lane[3].u_lane.u_packer.tail_select[11]``         ``...g_code_slot[0].g_word[11].u_gate.u_cell_copy_6/GATE``
=========================  =======  ====================================================  ====================================================

Mode B's core paths have 4.2 ns more period than mode A's, so its worst
setup path lies in the clock root.

Before and after
================

The table compares this run with run 010 (release 1.0.1). Power is the
workload's in mode A at tt from ``make report-power``, with the SRAMs'
``macro_mw`` allowance of 88 mW in both totals.

==================================  ====================  ====================
Figure                              Run 010 (1.0.1)       Run 011 (1.1)
==================================  ====================  ====================
Power, mode A, tt                   432.15 mW             313.66 mW
  clock tree                        81.44 mW              43.43 mW
  clock gates                       0.00 mW               43.99 mW
  registers                         175.88 mW             54.64 mW
  other logic                       33.85 mW              30.62 mW
  SRAMs (views and allowance)       140.97 mW             140.97 mW
Power, mode B, tt (see below)       325.13 mW             347.39 mW
Supply current, mode A, tt          240.1 mA              174.3 mA
Insertion, mode A / B, ss           3.664 / 3.658 ns      3.862 / 3.911 ns
Skew, ss / tt / ff                  0.283 ns at ss        0.389 / 0.247 / 0.185 ns
Root phase (shorter), ss/tt/ff      4.6290 / 4.6175 /     4.6036 / 4.6265 /
                                    4.6118 ns             4.6236 ns
Register phase, ss/tt/ff            4.5363 / 4.5501 /     4.5491 / 4.5908 /
                                    4.5708 ns             4.5970 ns
Setup slack, sign-off               0.626 ns              0.266 ns
Hold slack, sign-off                0.097 ns              0.082 ns
Synthesized cells                   76,195                76,111
Cell area, sign-off                 1,664,430 um2         1,536,480 um2
Utilization, start / final          54.8% / 62.5%         51.4% / 60.6%
==================================  ====================  ====================

In mode B the report gave 22.3 mW more than 1.0.1, with 70.2 mW in the
gates and 95.9 mW at the register clock pins, against 44.0 and 46.2 mW in
mode A at a higher clock rate. The cause is the report's rule for mode B,
which gave every pin on a clock the rate of the clock's port, so the clock
pins behind the gates were taken as always running. The commit after the
release keeps the measured activity of such pins, scaled to the mode's
cycle like the data pins. The corrected report on this layout with the same
workload activity, a run outside run 011, gives mode B 243.20 mW at tt
(135.1 mA, 25.2% under 1.0.1) and 283.23 mW at ff (145.2 mA), with mode A
unchanged.

Not checked here
================

The sign-off's ``rtl`` check stands open under its ``tool:`` row. The lock
of the first attempt was not compared; that of this run was.

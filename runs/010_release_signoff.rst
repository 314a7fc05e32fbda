.. ----------------------------------------------------------------------------
.. 010_release_signoff.rst : whole sign-off and release run of 1.0.1
.. ----------------------------------------------------------------------------

===============================================
Run 010: whole sign-off and release run, 1.0.1
===============================================

Commit e41f351 was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_ARGS=--record`` was run there in an empty
environment. It synthesized the RTL, took the flow from the floorplan to the
final views, extracted the parasitics at each corner and built the hand-off
views. It then started the whole sign-off with ``--record`` in the background
and ran the project's own checks beside it one at a time, and the constraints
check against the sign-off's report at the end. It took 116 minutes. Its steps closed with the lines
``signoff: 9 passed, 0 failed, 2 open`` (the checks beside the sign-off),
``SIGNOFF PASS`` and ``signoff: 3 passed, 0 failed, 0 open`` (the checks after
it). Its exit status was not kept, because the script around it was stopped
once the sign-off's report was written, so that the release run could start
while the constraints checks ran. The same
clone then ran ``signoff run signoff/pamba_fbc.toml --release``.

The clock root's combiner is the only change of the RTL since release 1.0
(run 009): three ``clkinv_2`` into a ``nand3_4`` in place of the ``or3_4``.
Its four cells now stand next to the clock gates, so placement and the tree
differ from run 009 throughout.

Sign-off
========

The whole sign-off run ended SIGNOFF PASS. It took 86 minutes with the project's own checks
running beside it, and the DRC deck was the last check to end, 84 minutes
in. 30 checks passed and none failed. With ``--record`` it wrote its 15 main figures to
``runs/signoff.csv``, which changed from run 009 where the layout did (setup
slack 0.695 to 0.626 ns, hold slack 0.109 to 0.097 ns, synthesized cells
76,044 to 76,195, cell area, wire length and power). The main lines of the
report are below.

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 10 s
   PASS  bench        17 of 17 items passed, 34 s
   PASS  mutants      2 of 2 items passed, 518 s
   PASS  equiv        6 of 6 items passed, 554 s
   PASS  gatesim      24 of 24 items passed, 908 s
   PASS  crossings    10 of 10 items passed, 1012 s
   PASS  electrical   28 of 28 items passed, 1465 s
   PASS  power        5 of 5 items passed, 1502 s
   PASS  slack        72 of 72 items passed, 1567 s
   PASS  ir           2 of 2 items passed, 1935 s
   PASS  exceptions   3 of 3 items passed, 2141 s
   PASS  clocks       15 of 15 items passed, 2144 s
   PASS  routing      6 of 6 items passed, 2549 s
   PASS  lvs          11 of 11 items passed, 2988 s
   PASS  drc          3 of 3 items passed, 5025 s
   figures: synth_cells=76195 die_area_um2=6.7864e+06 power_mw=432.15 period_ns=9.259 setup_slack_ns=0.62562 hold_slack_ns=0.09653
   SIGNOFF PASS pamba_fbc: 30 passed; not applicable: frozen, levels, faults, record

The release run started once the sign-off's report was written, beside the
constraints checks, and took 82 minutes. It ended SIGNOFF PASS with the
release bars, 31 checks passed and none failed. Its record check compared 17
figures with the ``runs/signoff.csv`` that the first run had just written and
found each within its bound. The two own rows of ``signoff/pending`` name no
check of the sign-off, and the release run did not count them. The DRC deck
noted that density was not checked.

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 11 s
   PASS  slack        72 of 72 items passed, 1503 s
   PASS  ir           2 of 2 items passed, 1803 s
   PASS  clocks       15 of 15 items passed, 2008 s
   PASS  lvs          11 of 11 items passed, 2971 s
   PASS  drc          3 of 3 items passed, 4896 s
           note: density was not checked
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pamba_fbc: 31 passed; not applicable: frozen, levels, faults

Own checks
==========

The project's own checks of the same build gave the results below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-models``
     - 9 of 9 models pass, every arc of every pin compared (688 a model, 694
       in ``shift``, six of them against the asynchronous inputs' fragment),
       worst +18.5 ps (mode A, ss, ``scan_out[2]``)
   * - ``make test-model-check``, ``make test-model-check-async``
     - both bad models rejected; the model with the 1.0 arcs fails on the six
       arcs of ``clk_sel`` and ``rst_n`` alone (3.08 ns optimistic on
       ``clk_sel`` at ss)
   * - ``make check-abstract``, ``make test-abstract-check``
     - pass; five bad abstracts rejected
   * - ``make check-clock``, ``make test-clock-check``
     - 9 of 9 sessions pass, insertion at ss 3.664 ns (mode A) and 3.658 ns
       (mode B), skew 0.283 ns at ss in every mode; the bad layout rejected
   * - ``make sim-layout``
     - switch run 12 switches with 8 of 8 close edge pairs, shortest pulse
       4.6295 ns, 45 handshake changes with a shortest hold of 21 cycles; scan
       shift 16 chains of 1985 or 1986 registers; four-state runs of the RTL
       and netlist with every control output known
   * - ``make switch-sim-slow``, ``make switch-sim-fast``
     - open: shortest ``core_clk`` phase 4.6290 ns (ss) and 4.6127 ns (ff)
       against 4.6295 ns; every other check of the runs passes, with the models
       delayed by the port registers' mean arrival (3.3448 ns at ss,
       1.3179 ns at ff, 441 registers)
   * - ``make sim-bad``
     - every bad input of the simulations fails as required, the OR3 root of
       1.0 among them (495 ps under the half period at ss)
   * - ``make check-constraints``
     - 3 of 3 modes: every port within 0.8 ps of the sign-off (668 to 671
       ports a mode), each mode's worst slack within 0.3 ps, the endpoints of
       each kind of exception equal to the sign-off's audit (16, 16 and 3049)
   * - ``make test-constraints-check``, ``make test-constraints-check-exception``
     - both rejected: the written SDC of mode A without its derates, and without
       the hold false path from ``clk_sel`` and ``rst_n``

Clock root duty
===============

Cause. The Liberty arcs of the root's cells at their real loads give the
cause of the 1.0 shortfall. At ss the ``or3_4`` took 0.34 ns from a rising
input to a rising output and 0.88 ns from a falling input to a falling
output, with the root inverter (``clkinv_16``, 0.04 pF) as its load, since its
NOR stage pulls up through three PMOS devices in series. The latch gates
(``dlclkp_4``) rise and fall in 0.30 ns each, and the root inverter in 0.34
and 0.32 ns.

Fix. Inverters into a NAND3 form the same OR, with the series devices in the
pull-down, where the NMOS devices are strong. ``clkinv_1``, ``clkinvlp_2`` and
``clkinvlp_4`` in place of the ``clkinv_2`` were timed on the routed layout
and gave a larger difference at every corner. No cell choice balances all
three corners, since the PMOS and NMOS devices scale differently between
them.

The steady phases of ``core_clk`` from ``sys_clk`` in mode A, from the clock
check's late arrivals of both edges, are given below. The 1.0 figures come
from the same check run on the run 009 layout with the OR3 named as the
combiner.

=======  ===============================  ===============================  ============================
Corner   Root output, 1.0 (high / low)    Root output, 1.0.1 (high / low)  Shortest at a sink, 1.0 / 1.0.1
=======  ===============================  ===============================  ============================
ss       5.1769 / 4.0821 ns               4.6300 / 4.6290 ns               4.0587 / 4.5363 ns
tt       4.9154 / 4.3436 ns               4.6175 / 4.6415 ns               4.3106 / 4.5501 ns
ff       4.7936 / 4.4654 ns               4.6118 / 4.6472 ns               4.4395 / 4.5708 ns
=======  ===============================  ===============================  ============================

The timed switch runs measure the phases at the root's output with the
layout's delays and no derate. They give a ``sys_clk`` low phase of
4.6290 ns at ss (0.5 ps under 4.6295 ns) and a high phase of 4.6127 ns at ff
(16.8 ps under). Both runs pass every other check: 12 switches, 8 of 8 close
edge pairs, every frame and write correct, the steady-phase rule, 45
handshake changes with a shortest hold of 21 cycles. The shortfall is open in
``signoff/pending``. The remaining difference at the registers comes from the
tree's buffers, which the combiner does not reach.

Figures
=======

The figures of run 010 against run 009 are given below. Sign-off figures are
the report's own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009 (1.0)
     - Run 010 (1.0.1)
   * - Setup slack at ss, mode A / B / shift (report)
     - +0.695 / +2.531 / +2.311 ns
     - +0.626 / +2.509 / +1.465 ns
   * - Hold slack at ff / ss, every mode (report)
     - +0.109 / +0.415 ns
     - +0.097 / +0.471 ns
   * - Insertion delay at ss, mode A / B
     - 3.684 / 3.678 ns
     - 3.664 / 3.658 ns
   * - Skew within ``core_clk`` at ss / tt / ff
     - 0.325 / 0.251 / 0.169 ns
     - 0.283 / 0.189 / 0.141 ns
   * - Steady ``core_clk`` phase at the root's output, ss (shortest)
     - 4.0821 ns
     - 4.6290 ns
   * - Shortest ``core_clk`` phase at a register, ss
     - 4.0587 ns
     - 4.5363 ns
   * - Port register skew at ss, modes A and B / shift
     - 0.130 / 0.174 ns
     - 0.143 / 0.158 ns
   * - Static drop, VPWR
     - 1.05% (18.9 mV)
     - 1.06% (19.0 mV)
   * - Power, mode A workload
     - 432.0 mW
     - 432.1 mW
   * - Synthesized cells
     - 76,044
     - 76,195
   * - Timing models checked
     - 9 of 9, ``clk_sel`` and ``rst_n`` arcs left out
     - 9 of 9, every arc
   * - Written constraints against the sign-off
     - each mode's worst slack
     - every port, within 0.8 ps

Worst paths
===========

The worst setup path of each mode at ss and the worst hold path at ff, from
the sign-off's reports, are shortened below to their end points and totals.

.. code-block:: text

   --- mode_a, ss_100C_1v60, worst setup
   Startpoint: u_core_reset.u_sync.q$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_axi_writer.frame_written$_DFF_PP0_
             (recovery check against rising-edge clock sys_clk)
   Path Group: asynchronous
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                          12.0059   data arrival time
                                 9.2590    9.2590   clock sys_clk (rise edge)
                                -0.2800   12.0841   clock uncertainty
                                 0.1238   12.2079   clock reconvergence pessimism
                                 0.4237   12.6316   library recovery time
                                          12.6316   data required time
                                         -12.0059   data arrival time
                                           0.6256   slack (MET)
   --- mode_a, ff_n40C_1v95, worst hold
   Startpoint: scan_in[3] (input port clocked by sys_clk)
   Endpoint: u_verify.g_slice[4].u_slice.held[1][48]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                           1.4618   data arrival time
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                 0.0500    1.4345   clock uncertainty
                                 0.0000    1.4345   clock reconvergence pessimism
                                -0.0693    1.3653   library hold time
                                           1.3653   data required time
                                          -1.4618   data arrival time
                                           0.0965   slack (MET)
   --- mode_b, ss_100C_1v60, worst setup
   Startpoint: u_clock_root.sys_enable$_DFFE_NN0P_
               (falling edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_clock_root.u_gate_sys
             (rising clock gating-check end-point clocked by sys_clk)
   Path Group: sys_clk
                                 4.6295    4.6295   clock sys_clk (fall edge)
                                           6.1014   data arrival time
                                 9.2590    9.2590   clock sys_clk (rise edge)
                                -0.4000    8.9150   clock uncertainty
                                 0.0000    8.9150   clock reconvergence pessimism
                                -0.3049    8.6102   library setup time
                                           8.6102   data required time
                                          -6.1014   data arrival time
                                           2.5088   slack (MET)
   --- mode_b, ff_n40C_1v95, worst hold
   Startpoint: scan_in[3] (input port clocked by vid_clk)
   Endpoint: u_verify.g_slice[4].u_slice.held[1][48]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by vid_clk)
   Path Group: vid_clk
                                 0.0000    0.0000   clock vid_clk (rise edge)
                                           1.4581   data arrival time
                                 0.0000    0.0000   clock vid_clk (rise edge)
                                 0.0500    1.4304   clock uncertainty
                                 0.0000    1.4304   clock reconvergence pessimism
                                -0.0693    1.3611   library hold time
                                           1.3611   data required time
                                          -1.4581   data arrival time
                                           0.0969   slack (MET)
   --- shift, ss_100C_1v60, worst setup
   Startpoint: rst_n (input port)
   Endpoint: u_axi_writer.frame_written$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by scan_clk)
   Path Group: path delay
                                           8.2173   data arrival time
                                 0.4237    9.6827   library recovery time
                                           9.6827   data required time
                                          -8.2173   data arrival time
                                           1.4653   slack (MET)
   --- shift, ff_n40C_1v95, worst hold
   Startpoint: scan_in[3] (input port clocked by scan_clk)
   Endpoint: u_verify.g_slice[4].u_slice.held[1][48]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by scan_clk)
   Path Group: scan_clk
                                 0.0000    0.0000   clock scan_clk (rise edge)
                                           1.4255   data arrival time
                                 0.0000    0.0000   clock scan_clk (rise edge)
                                 0.0500    1.3941   clock uncertainty
                                 0.0000    1.3941   clock reconvergence pessimism
                                -0.0693    1.3248   library hold time
                                           1.3248   data required time
                                          -1.4255   data arrival time
                                           0.1007   slack (MET)

Not checked
===========

The SRAM paths, power and IR drop rest on the macros' typical view, and the
sign-off marks them as estimates. Run 007 (SRAM paths at the cells' corner
ratio) was not repeated on this layout. No fault was planted for the
sign-off's own fault check, and metal density was not checked.

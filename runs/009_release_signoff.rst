.. ----------------------------------------------------------------------------
.. 009_release_signoff.rst : whole sign-off and release run of 1.0
.. ----------------------------------------------------------------------------

=============================================
Run 009: whole sign-off and release run, 1.0
=============================================

Commit 9e78205 was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_ARGS=--record`` was run there. It synthesized the
frozen RTL, took the flow from the floorplan to the final views, extracted the
parasitics at each corner, built the hand-off views and checked the nine
timing models and the abstract, ran the whole sign-off with ``--record``, and
then the constraints check against its report, the clock check and the
switch, scan and four-state simulations of the routed netlist. It took 134
minutes on a machine shared with other runs. The same clone then ran
``signoff run signoff/pamba_fbc.toml --release``.

The flow of the clean folder took under 6 minutes, and its final DEF is the
same file as that of run 006. The whole sign-off run took 95 minutes, 85 of
them in the DRC deck, and ended SIGNOFF PASS with 30 checks passed and none
failed. Its figures equal the committed ones, so ``runs/signoff.csv`` did not
change. The main lines of the report are below.

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 7 s
   PASS  bench        17 of 17 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 384 s
   PASS  crossings    10 of 10 items passed, 435 s
   PASS  mutants      2 of 2 items passed, 449 s
   PASS  gatesim      24 of 24 items passed, 615 s
   PASS  electrical   28 of 28 items passed, 1065 s
   PASS  power        5 of 5 items passed, 1105 s
   PASS  slack        72 of 72 items passed, 1173 s
   PASS  ir           2 of 2 items passed, 1491 s
   PASS  clocks       15 of 15 items passed, 1804 s
   PASS  routing      6 of 6 items passed, 2267 s
   PASS  lvs          11 of 11 items passed, 2741 s
   PASS  drc          3 of 3 items passed, 5138 s
   figures: synth_cells=76044 die_area_um2=6.7864e+06 power_mw=431.97 period_ns=9.259 setup_slack_ns=0.69485 hold_slack_ns=0.10884
   SIGNOFF PASS pamba_fbc: 30 passed; not applicable: frozen, levels, faults, record

The release run took 94 minutes and ended SIGNOFF PASS with the release bars,
31 checks passed and none failed. Its record check compared 17 figures with
``runs/signoff.csv`` and found each within its bound. The DRC deck noted that
density was not checked.

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 14 s
   PASS  slack        72 of 72 items passed, 1740 s
   PASS  ir           2 of 2 items passed, 2097 s
   PASS  lvs          11 of 11 items passed, 3375 s
   PASS  drc          3 of 3 items passed, 5578 s
           note: density was not checked
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pamba_fbc: 31 passed; not applicable: frozen, levels, faults

The project's own checks of the same build gave the results below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-models``
     - 9 of 9 models within max(20 ps, 2%), worst +12.2 ps (mode A, ss,
       ``scan_out[0]``)
   * - ``make check-abstract``
     - 15 items pass
   * - ``make check-constraints``
     - 3 of 3 modes read back with no warning, setup and hold +0.0 ps from the
       sign-off's slack
   * - ``make check-clock``
     - 9 of 9 sessions pass, insertion at ss 3.684 ns (mode A) and 3.678 ns
       (mode B), skew 0.325 ns at ss in every mode
   * - ``make sim-layout``
     - switch run 12 switches with 8 of 8 close edge pairs, shortest pulse
       4.6295 ns; scan shift 16 chains of 1985 or 1986 registers; four-state
       runs of the RTL and netlist with every control output known

Figures
=======

The figures of run 009 against run 006 are given below. The layout is the
same, and the clock check now reads the parasitics that the sign-off extracts,
in place of the router's, which gave about 10% more wire capacitance.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 009
   * - Setup slack at ss, mode A / B / shift
     - +0.695 / +2.531 / not split
     - +0.695 / +2.531 / +6.455 ns
   * - Hold slack at ff, every mode
     - +0.109 ns
     - +0.109 ns
   * - Insertion delay at ss, mode A / B
     - 3.672 / 3.664 ns
     - 3.684 / 3.678 ns
   * - Skew within ``core_clk`` at ss / tt / ff
     - 0.329 ns at ss, modes A and B only
     - 0.325 / 0.251 / 0.169 ns, every mode
   * - Static drop, VPWR
     - 1.05% (18.9 mV)
     - 1.05% (18.9 mV)
   * - Power, mode A workload
     - 432 mW
     - 432.0 mW
   * - Timing models checked
     - none
     - 9 of 9

Worst paths
===========

The worst setup path of each mode at ss and the worst hold path at ff, from
the sign-off's reports, are shortened below to their end points and totals.
Mode B and shift have the same worst hold path as mode A.

.. code-block:: text

   --- mode_a, ss_100C_1v60, worst setup
   Startpoint: u_staging.head[1]$_DFFE_PP0P_
               (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_staging.record_available[1][8]$_DFFE_PP0P_
             (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                          10.9884   data arrival time
                                 9.2590    9.2590   clock sys_clk (rise edge)
                                -0.2800   12.0580   clock uncertainty
                                 0.2721   12.3300   clock reconvergence pessimism
                                -0.6468   11.6833   library setup time
                                          11.6833   data required time
                                         -10.9884   data arrival time
                                           0.6949   slack (MET)
   --- mode_a, ff_n40C_1v95, worst hold
   Startpoint: g_lane[2].u_lane.u_coder.stage_valid[0]$_DFF_PP0_
               (rising edge-triggered flip-flop clocked by sys_clk)
   Endpoint: g_lane[2].u_lane.u_coder.stage_valid[1]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                           1.3692   data arrival time
                                 0.0000    0.0000   clock sys_clk (rise edge)
                                 0.0500    1.4087   clock uncertainty
                                -0.0940    1.3147   clock reconvergence pessimism
                                -0.0544    1.2603   library hold time
                                           1.2603   data required time
                                          -1.3692   data arrival time
                                           0.1088   slack (MET)
   --- mode_b, ss_100C_1v60, worst setup
   Startpoint: u_clock_root.sys_enable$_DFFE_NN0P_
               (falling edge-triggered flip-flop clocked by sys_clk)
   Endpoint: u_clock_root.u_gate_sys
             (rising clock gating-check end-point clocked by sys_clk)
   Path Group: sys_clk
                                 4.6295    4.6295   clock sys_clk (fall edge)
                                           6.0968   data arrival time
                                 9.2590    9.2590   clock sys_clk (rise edge)
                                -0.4000    8.9137   clock uncertainty
                                 0.0000    8.9137   clock reconvergence pessimism
                                -0.2860    8.6277   library setup time
                                           8.6277   data required time
                                          -6.0968   data arrival time
                                           2.5309   slack (MET)
   --- shift, ss_100C_1v60, worst setup
   Startpoint: u_clock_root.u_sys_select.q$_DFF_NN1_
               (rising edge-triggered flip-flop clocked by sys_clk')
   Endpoint: u_clock_root.sys_enable$_DFFE_NN0P_
             (falling edge-triggered flip-flop clocked by sys_clk)
   Path Group: sys_clk
                                 4.6295    4.6295   clock sys_clk' (rise edge)
                                           6.3689   data arrival time
                                13.8885   13.8885   clock sys_clk (fall edge)
                                -1.0000   13.1818   clock uncertainty
                                 0.0307   13.2125   clock reconvergence pessimism
                                -0.3890   12.8235   library setup time
                                          12.8235   data required time
                                          -6.3689   data arrival time
                                           6.4546   slack (MET)

In mode B and in shift the worst setup paths lie in the clock root, whose
``sys_clk`` side stays timed in every mode. The one-period bound on the
asynchronous inputs is judged apart from these, and its worst path, from
``rst_n`` in shift, keeps +2.311 ns.

Not checked
===========

The SRAM paths, power and IR drop rest on the macros' typical view, and the
sign-off marks them as estimates. Runs 007 and 008 analyse both on this
layout. No fault was planted for the sign-off's own fault check, which had
nothing to judge, and metal density was not checked.

.. ----------------------------------------------------------------------------
.. 018_eco1_revision.rst : record of run 018, release 1.2.1
.. ----------------------------------------------------------------------------

==============================================================
Run 018: ECO 1 revised, whole sign-off and release runs, 1.2.1
==============================================================

Commit 5612f6c was checked out into an empty folder beside the project's
own, with an empty build folder and an empty environment (only ``PATH`` and
an empty ``HOME``). ``make signoff SIGNOFF_ARGS=--record`` built the base,
applied ECO 1 to a copy of its final database, and signed off both
configurations, each with the project's own checks beside it. It exited
with status 2 after 7616 s, since two of the ECO's own steps failed. Its
closing lines were:

.. code-block:: text

   signoff: 15 passed, 0 failed, 4 open
   SIGNOFF PASS pamba_fbc: 30 passed; not applicable: frozen, levels, faults, record
   eco: 15 passed, 0 failed, 4 open
   eco: test-eco-equiv-bypass FAILED after 199 s
   eco: eco-arc-compare FAILED after 4 s
   eco: 7 passed, 2 failed, 0 open
   SIGNOFF PASS pamba_fbc-eco1: 31 passed; not applicable: levels, faults, record
   signoff: 4 passed, 0 failed, 0 open
   eco: 4 passed, 0 failed, 0 open

The four open steps of each layout are the figure steps whose rows excuse
the eight clock figures of release 1.1.1. The base rebuilt with the figures
of run 016; its ``[[rebuilt]]`` check compared its views with
``handoff/release_1.1.1/`` and passed. The same checkout then ran ``signoff
run --release`` on each configuration (section 6). The record run updated
three figures of ``pamba_fbc-eco1`` in ``runs/signoff.csv`` (setup slack
0.799472 to 0.843708 ns, cell area and wire length by less than 0.01%).

1 ECO
=====

The patch added five cells and routed again the twelve nets whose pins
changed.

.. code-block:: text

   flow: eco_issue_limit (sky130_fd_sc_hd__a21boi_1) at 2832.680 1074.400 um
   flow: eco_bvalid_tap (sky130_fd_sc_hd__dlygate4sd3_1) at 2936.640 1330.080 um
   flow: eco_bready_tap (sky130_fd_sc_hd__buf_2) at 2960.560 1340.960 um
   flow: eco_stray_detect (sky130_fd_sc_hd__and2b_1) at 2932.500 1327.360 um
   flow: eco_stray_error (sky130_fd_sc_hd__a21o_1) at 2894.320 1253.920 um
   flow: 12 nets to route, 7 fillers removed
   flow: ECO nets: 12 routed, 0 antenna faults, 0 diodes
   flow: router markers: 0 on ECO nets or cells, 34581 between held nets alone
   splice: wiring of 12 nets written into build/eco/flow/eco_spliced.def, 0 vias carried, 0 diodes added, 0 fillers removed

No diode was placed and no generated via had to be carried. The 34,581
markers between held nets alone (34,225 off grid, 339 spacing, 17 width)
come from their wiring drawn as special shapes in the scratch session; the
final stage's rule check of the spliced layout has none, and the flow gate on
the ECO's layout passed. The frozen check and the goals, committed before
the first session of the revised patch (commit b012f90), gave the figures
below.

==================  =====  ============
Figure              Goal   Run 018
==================  =====  ============
``cells_added``     17     5
``cells_removed``   0      0
``cells_resized``   0      0
``cells_moved``     0      0
``nets_rerouted``   12     12
==================  =====  ============

The frozen check passed 10 of 10 items. Every clock figure of the ECO's
layout was within 1 ps of the base's (``make eco-clock-delta``: 92 figures,
2 moved at all, each mean arrival by +0.01 ps).

The routing step was seen to stop on a clock net: with
``clock_leaf_1027_out`` left unheld in a copy of the scratch DEF, it ended
"clock net clock_leaf_1027_out is among the nets to route". The marker
reader and the splice are held to their cases in CI (``make
test-eco-route-markers``, ``make test-eco-splice``).

1.1 Sessions that decided the patch
-----------------------------------

The layout sessions of the revision tried four forms of the error path
before this one, each judged by the port-arc comparison on its views.

=================================================  =========================
Error path                                         ``m_axi_bresp`` setup, ss
=================================================  =========================
OR2 ahead of the hold buffer                       +574 ps
NAND4B in the buffer's place, 52 um away           +704 ps
NAND3B in the buffer's place, beside the register  +319 ps
A21O in the buffer's place, beside the register    +196 ps (built)
=================================================  =========================

In the first session the ``m_axi_bready`` tap was a buffer on the
register's own net, which the router took up to met3 with two vias; the
clock-to-output grew by 78 ps at ss, so the tap moved to the port net, where
it is within 10 ps. The first session of the ``m_axi_bready`` port tap also
stopped on a router access error, since a wiring shape shut in the buffer's
input, and the shape cost then rose from 8 to 30 um. The cause of release
1.2's moves, read from its layout: the detector's ``m_axi_bready`` wire added
50 fF to the register (clock-to-output 0.656 to 1.148 ns at the register at
ss), and the ``m_axi_bvalid`` tap doubled the input buffer's load (0.003 to
0.006 pF, +48 ps) while the detector gave a short path into ``error_pulse``,
which raised the port's hold value by 0.215 ns at ss.

2 Sign-off of the ECO
=====================

The worst setup path of each mode at ss and the worst hold path are below,
from the timing reports of the ECO's whole sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Release 1.2 (run 017)
     - Release 1.2.1
     - Path of 1.2.1
   * - Setup, mode A, ss
     - +0.844 ns
     - +0.799 ns
     - +0.844 ns
     - ``u_axi_writer.frame_written`` to ``u_ingress.frames_in_flight[9]``
   * - Setup, mode B, ss
     - +2.502 ns
     - +2.502 ns
     - +2.502 ns
     - ``u_clock_root.sys_enable`` to the ``sys_clk`` gate
   * - Setup, shift, ss
     - +6.353 ns
     - +6.353 ns
     - +6.353 ns
     - ``u_clock_root.u_sys_select.q`` to ``u_clock_root.sys_enable``
   * - Hold, ff
     - +0.084 ns
     - +0.084 ns
     - +0.084 ns (mode B)
     - ``scan_in[8]`` to ``u_mode_control.stat_drained``

The worst signal slew of the ECO's nets at ss is 0.633 ns, on
``outstanding[1]``, under the base's worst of 0.675 ns. Power in mode A at
tt is 311.284 mW and the drop 12.9 mV (0.72%) on each rail, as on the base.
The mutant check on the copy passed and coverage stayed at 99.8% of lines.

3 Port arcs
===========

``make eco-arc-compare`` compared the 6144 arcs of the nine models with
release 1.1.1 and failed, on the ``m_axi_bresp`` arcs alone.

.. code-block:: text

   pamba_fbc_mode_a_slow.lib     m_axi_bresp[0]  sys_clk  setup_rising  fall_constraint  +196.20  over 50 ps
   pamba_fbc_mode_a_slow.lib     m_axi_bresp[0]  sys_clk  hold_rising   fall_constraint  -177.39  over 50 ps
   pamba_fbc_mode_a_typical.lib  m_axi_bresp[0]  sys_clk  setup_rising  fall_constraint  +105.53  over 50 ps
   pamba_fbc_mode_a_typical.lib  m_axi_bresp[0]  sys_clk  hold_rising   fall_constraint   -95.89  over 50 ps
   pamba_fbc_mode_a_fast.lib     m_axi_bresp[0]  sys_clk  setup_rising  fall_constraint   +39.14
   pamba_fbc_mode_a_fast.lib     m_axi_bresp[0]  sys_clk  hold_rising   fall_constraint   -33.78
   pamba_fbc_mode_a_slow.lib     m_axi_wdata[55] sys_clk  rising_edge   cell_rise         +10.77
   pamba_fbc_mode_a_typical.lib  sys_clk         sys_clk  minimum_period fall_constraint  +19.16
   arc_compare: 9 files, 6144 arcs, worst 196.20 ps at pamba_fbc_mode_a_slow.lib m_axi_bresp[0] sys_clk setup_rising fall_constraint, 45 over 10 ps, 24 over 50 ps: FAIL

Each line stands for all three modes, and for both bits of ``m_axi_bresp``
within 0.03 ps. The ``m_axi_bvalid`` and ``m_axi_bready`` arcs moved by less
than 10 ps. On the views of release 1.2, before they were removed, the
comparison failed with worst 740.43 ps (``m_axi_bready`` clock to output at
slow), 75 arcs over 10 ps and 66 over 50 ps.

The bound cannot be met on ``m_axi_bresp`` within the goals. Its only path
into the block ends at ``error_pulse``, and the stray must be ORed there.
The A21O replaces the hold buffer's delay, but its B1 input falls about
0.1 ns slower than the buffer at ss, and ``o21a`` ahead of it now drives the
A21O's pin as before, so the path's falling edge is 0.18 ns later. Merging
the OR into the response-error gate would change 15 nets against the goal of
12, set before the first session, and the goals are not raised.

4 Testbench
===========

The ``switch`` run of the ECO's sign-off bench (Verilator, 17 of 17 items)
gave its six strays, each the first after a reset of its own
(``build/signoff/eco1/bench/run.test=switch.log``).

.. code-block:: text

   stray: kind switch-drained, OKAY taken in DRAINED at cycle 164, stat_error 0 at cycle 164, 0 at 165, 1 at 166
   stray: kind in-reset, OKAY taken in RUN at cycle 1929, stat_error 0 at cycle 1929, 0 at 1930, 1 at 1931
   stray: kind after-reset, OKAY taken in RUN at cycle 2606, stat_error 0 at cycle 2606, 0 at 2607, 1 at 2608
   stray: kind run, OKAY taken in RUN at cycle 3332, stat_error 0 at cycle 3332, 0 at 3333, 1 at 3334
   stray: kind slverr, SLVERR taken in RUN at cycle 4017, stat_error 0 at cycle 4017, 0 at 4018, 1 at 4019
   stray: kind issue-cycle, OKAY taken in RUN at cycle 4904, stat_error 0 at cycle 4904, 0 at 4905, 1 at 4906

The peaks of outstanding bursts per run in the same sign-off were:
``workload`` 3, ``noise`` 6, ``back_to_back`` 4, ``dict_off`` 3,
``malformed`` 2, ``reset`` 6, ``switch`` 4, ``latency100`` 6,
``odd_frames`` 2, ``wide`` 3, ``config_twice`` 3 and ``verify_order`` 2.
``latency100`` asserts a peak of exactly 6; on the base RTL it reaches 8.
In the other simulator, during the bench's development, ``odd_frames`` and
``wide`` gave 3 and 2.

``make eco-bench-base`` in run 018 saw every expected failure on the base
RTL and on the wrong stray condition, and nothing else:

.. code-block:: text

   ERROR at 1914.556 ns, stray: kind switch-drained: stat_error 0 at cycle 194, two cycles after the stray, 1 expected
   ERROR at 23167.060 ns, stray: kind in-reset: stat_error 0 at cycle 1978, two cycles after the stray, 1 expected
   ERROR at 32284.896 ns, stray: kind after-reset: stat_error 0 at cycle 2655, two cycles after the stray, 1 expected
   ERROR at 42022.260 ns, stray: kind run: stat_error 0 at cycle 3378, two cycles after the stray, 1 expected
   ERROR at 51409.456 ns, stray: kind slverr: stat_error 0 at cycle 4075, two cycles after the stray, 1 expected
   ERROR at 63409.444 ns, stray: kind issue-cycle: stat_error 0 at cycle 4966, two cycles after the stray, 1 expected
   eco-bench-base: +test=switch failed as expected
   ERROR at 39253.140 ns, memory: peak of 8 bursts outstanding, 6 expected
   eco-bench-base: +test=latency100 failed as expected
   ERROR at 63409.444 ns, stray: kind issue-cycle: stat_error 0 at cycle 4966, two cycles after the stray, 1 expected
   eco-bench-mutant: +test=switch on the mutant failed as expected

The mutant is the patched RTL with ``!issue`` added to the stray condition
(``tests/cases/eco_stray_no_issue_cycle.patch``).

5 Equivalence
=============

The ECO's routed netlist was proved equal to the copy's RTL at 1740 compare
points, and the base's routed netlist was refuted, first at ``stat_error``.
The second bad input, the ECO's netlist with ``eco_issue_limit`` removed and
its loads on the old next value, was not refuted:

.. code-block:: text

   FAIL equivalence: the changed netlist was not refuted: INCONCLUSIVE (exit 2) after 192 s, no proof and no difference was found: no relation between the registers was found

The proof names ``candidate_valid`` as the suspect, but finds no run that
reaches six outstanding bursts. A trial with the strict mode also ended
undecided. The step stays failing and listed.

6 Release runs
==============

The release runs followed in the same checkout, the ECO's first.

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed
   PASS  frozen       10 of 10 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS pamba_fbc-eco1: 32 passed; not applicable: levels, faults

``signoff run signoff/pamba_fbc_eco1.toml --release`` exited with status 0
after 2668 s. ``signoff run signoff/pamba_fbc.toml --release`` then ended SIGNOFF PASS
(31 checks, record 17 of 17 items) and exited with status 0 after 2995 s.

7 Before and after
==================

The main figures of release 1.2 (run 017) and release 1.2.1 (run 018) are
given below.

=======================================  =============  ==================
Figure                                   Run 017 (1.2)  Run 018 (1.2.1)
=======================================  =============  ==================
Cells added / removed / resized / moved  3 / 0 / 0 / 0  5 / 0 / 0 / 0
Nets routed again                        10             12
Setup, mode A, ss                        +0.799 ns      +0.844 ns
Hold, ff                                 +0.084 ns      +0.084 ns
Worst port-arc move against 1.1.1        740.43 ps      196.20 ps
Arcs over 50 ps                          66             24
``m_axi_bready`` clock to output, ss     +740 ps        under 10 ps
``m_axi_bvalid`` hold value, ss          +215 ps        under 10 ps
Worst signal slew of the ECO's nets, ss  0.688 ns       0.633 ns
Stray kinds shown to set ``stat_error``  1              6
Peak bursts in ``latency100``            not checked    6
Clock figures within 1 ps of the base    92 of 92       92 of 92
Own steps of the ECO                     6 passed       7 passed, 2 failed
=======================================  =============  ==================

8 Not checked or unmet
======================

* The ``m_axi_bresp`` arcs move by up to 196 ps at ss and 106 ps at tt,
  over the 50 ps bound (section 3).
* The bypassed issue-limit netlist is not refuted (section 5).
* The diode branch of the routing step and the via branch of the splice were
  not exercised on the layout; no fault and no generated via arose. The
  splice's branches are held to small cases.
* The marker reader counts 34,581 markers between held nets apart, and the
  real rule check is that of the final stage.

9 CI
====

CI (``.ci/run``) of commit 5612f6c from a clean checkout in an empty
environment, started after the release runs with nothing else running,
closed with ``ci: 34 passed, 0 failed, 0 open`` and exited with status 0
after 1480 s. The ECO's layout took 155 s, its flow gate 58 s and the
equivalence's bad input 104 s.

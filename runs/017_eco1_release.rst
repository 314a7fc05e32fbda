.. ----------------------------------------------------------------------------
.. 017_eco1_release.rst : ECO 1 and the release runs of 1.2
.. ----------------------------------------------------------------------------

====================================================
Run 017: ECO 1, whole sign-off and release runs, 1.2
====================================================

Commit e333036 was checked out into an empty folder beside the project's
own, with an empty build folder, and ``make signoff SIGNOFF_ARGS=--record``
was run there in an empty environment. It built the base from the RTL to its
final views, applied ECO 1 to a copy of the base's final database, built the
views of both layouts, and signed off the base and then the ECO, each with
its own checks beside it and its constraints check and power report after
it. It ran to its end in 134 minutes (8040 s) and exited with status 0. Its
closing lines were:

.. code-block:: text

   signoff: 15 passed, 0 failed, 4 open
   SIGNOFF PASS pamba_fbc: 30 passed; not applicable: frozen, levels, faults, record
   eco: 15 passed, 0 failed, 4 open
   eco: 6 passed, 0 failed, 0 open
   SIGNOFF PASS pamba_fbc-eco1: 31 passed; not applicable: levels, faults, record
   signoff: 4 passed, 0 failed, 0 open
   eco: 4 passed, 0 failed, 0 open

The four open steps of each layout are the figure steps whose rows excuse
their figures (``clock-sink-phase``, ``clock-root-phase``,
``switch-pulse-slow`` and ``switch-pulse-fast``). The own checks ran on both
layouts in this run.

The same checkout then ran ``signoff run --release`` on each configuration,
and both ended SIGNOFF PASS (section 6).

1 ECO
=====

The patch added three gates in filler sites and routed again the ten nets
whose pins changed, on met1 to met3, with every other net held as special
wiring (``eco/patch.tcl``, ``eco/route.tcl``). The gates stand as listed
below, with the number of fillers whose run each took.

.. code-block:: text

   eco_issue_limit  sky130_fd_sc_hd__a21boi_1      2832.680   1074.400 MX  in place of 2
   eco_stray_detect sky130_fd_sc_hd__and3b_1       2945.840   1324.640 MX  in place of 3
   eco_stray_error  sky130_fd_sc_hd__or2_1         2905.360   1256.640 R0  in place of 2
   flow: ECO nets: 10 routed, 0 antenna faults

The ten nets are the two D-pin nets of ``candidate_valid`` and
``error_pulse`` before and after their gates, ``outstanding[2]`` and
``outstanding[1]``, the output of the response FIFO's gate that gives
``(count != 0) && bready`` (``_013146_``), the ``m_axi_bvalid`` input
buffer's net (``net6``), the ``m_axi_bready`` register's own net
(``net171``) and the stray net between the two new gates. After the splice
the base's final stage placed no filler (every gate filled its run exactly),
and its router check found 0 violations and its antenna check 0.

The frozen check and the ECO's goals gave the figures below. The check does
not count fillers as cells, so the seven fillers under the gates are not
among the removed cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Run 017
   * - ``cells_added``
     - at most 5
     - 3
   * - ``cells_removed``
     - at most 15
     - 0
   * - ``cells_resized``
     - at most 0
     - 0
   * - ``cells_moved``
     - at most 0
     - 0
   * - ``nets_rerouted``
     - at most 10
     - 10

``[frozen]`` passed 10 of 10 items: ports, pins, pin order, outline, clock
tree, placement and the layers ``via3``, ``met4``, ``via4`` and ``met5``.

Two earlier layouts of the ECO decided the script. On the first, the
stray detector took ``m_axi_bready`` from the buffered copy that feeds the
FIFO's gate, and the frozen check failed on that net's via3 and met4, which
its new route on met1 to met3 had dropped::

   fail layer/via3: 1 changes: net5768 (M3M4_PR gone from 2882.82 1186.94)

The patch now takes the register's own net, which stays on met1, and stops
on any changed net that is wired above met3. On the second, the gates stood
at the centre of all their pins and away from any wiring, and the detector
stood 85 um from the ``m_axi_bvalid`` input buffer. That ``clkbuf_1`` then
drove 22.8 fF, and the path from ``m_axi_bvalid`` to ``idle`` fell to
+0.436 ns in mode A at ss. Each gate now stands by the cells of its slowest
input, with each met1 or li1 shape over a site counted as 8 um, and that
path is +0.799 ns.

2 Sign-off of the ECO
=====================

The main lines of the ECO's whole sign-off are below.

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  frozen       10 of 10 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        72 of 72 items passed
   PASS  electrical   28 of 28 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2627 s
   PASS  goals        8 of 8 items passed
   figures: synth_cells=76034 power_mw=311.28 period_ns=9.259 setup_slack_ns=0.79947 hold_slack_ns=0.084003
   SIGNOFF PASS pamba_fbc-eco1: 31 passed; not applicable: levels, faults, record

The copy's synthesized netlist has 76,034 cells against the base's 75,871,
since it was synthesized anew. The mutant check on the copy caught 29 of 30
mutants over all modules and 19 of 20 in control logic, and coverage is
99.8% of lines (1155 of 1157) and 98.8% of branches (424 of 429), as on the
base. The drop is 12.9 mV (0.72%) on each rail, as on the base, and the power
311.284 mW against the base's 311.282 mW.

The worst setup path of each mode at ss and the worst hold path are below.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO
     - ECO path
   * - Setup, mode A, ss
     - +0.844 ns
     - +0.799 ns
     - ``m_axi_bvalid`` to ``u_axi_writer.idle``
   * - Setup, mode B, ss
     - +2.502 ns
     - +2.502 ns
     - ``u_clock_root.sys_enable`` to the ``sys_clk`` gate
   * - Setup, shift, ss
     - +6.353 ns
     - +6.353 ns
     - ``u_clock_root.u_sys_select.q`` to ``u_clock_root.sys_enable``
   * - Hold, every mode, ff
     - +0.084 ns
     - +0.084 ns
     - ``scan_in[8]`` to ``u_mode_control.stat_drained``

On the base, the worst setup path in mode A is ``u_axi_writer.frame_written``
to ``u_ingress.frames_in_flight[9]`` (+0.844 ns). On the ECO the
``m_axi_bvalid`` path comes first, since its input buffer now also drives
the stray detector about 9 um away. The path through the issue-limit gate,
``u_staging.head[1]`` to ``candidate_valid``, was +0.790 ns on the second
layout above and is not among the worst now. The worst signal slew at ss is
now the detector's ``C`` input, 0.688 ns against 0.75 ns, on the
``m_axi_bready`` register's net, which runs about 250 um from the register
to the detector. It was 0.675 ns at an SRAM input on the base.

3 Own checks on the ECO's layout
================================

Every own check of the base ran on the ECO's layout, views and bench copy,
and passed or stayed open under its row. The timing models agree with flat
timing within the tolerance at every corner (worst +10.5 ps at
``scan_out[11]`` at ss). Against release 1.1.1 the models' arcs from
``m_axi_bvalid`` moved, since its buffer drives one more gate: the first
setup value of the mode A model at ss went from 2.034 to 2.249 ns.

``make eco-equiv-layout`` proved the ECO's routed netlist equal to the
copy's RTL (1740 compare points, exit 0), and ``make test-eco-equiv-layout``
refuted the base's routed netlist against it, with the first difference at
``stat_error``.

``make eco-clock-delta`` compared 92 clock figures of the ECO's clock check
and timed switch runs with the base's. None moved by more than 0.01 ps. The
three that moved at all are mean arrivals::

   eco-clock-delta: moved: mode_a typical mean arrival +0.01 ps
   eco-clock-delta: moved: mode_b slow mean arrival +0.01 ps
   eco-clock-delta: moved: shift fast mean arrival +0.01 ps
   eco-clock-delta: pass, 92 figures within 1 ps of the base, 3 moved at all

The clock figures against their rows are listed below, for both layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Row
     - Bar
     - Base and ECO
   * - Root phase, ss / tt / ff
     - 4.62388 / 4.62945 / 4.62408 ns
     - 4.6036 / 4.6265 / 4.6236 ns
     - 4.62388 / 4.62945 / 4.62408 ns
   * - Register phase, ss / tt / ff
     - 4.55966 / 4.59239 / 4.59976 ns
     - 4.5491 / 4.5908 / 4.5970 ns
     - 4.55966 / 4.59239 / 4.59976 ns
   * - Timed switch pulse, ss / ff
     - 4.6242 / 4.6243 ns
     - 4.6049 / 4.6240 ns
     - 4.6242 / 4.6243 ns
   * - Insertion, mode A / B, ss
     - limit 4.0 ns
     -
     - 3.76229 / 3.79939 ns
   * - Skew, mode A, ss / tt / ff
     - limit 0.6 ns
     -
     - 0.38713 / 0.24587 / 0.18348 ns

The phases are read at 0.01 ps and the pulses at the simulator's 0.1 ps.
The tt root phase, 4.62945 ns, is 0.05 ps under the rule, so it now has a
row; the clock check of run 016 printed it as 4.6295 ns.

4 Testbench
===========

The switch run of the ECO's bench took its strays as follows.

.. code-block:: text

   stray 1: OKAY taken in RUN at cycle 226, no issue
   stray 2: SLVERR taken in DRAIN at cycle 229, no issue
   stray 3: OKAY taken in DRAINED at cycle 233, no issue
   stray 4: SLVERR taken in RUN at cycle 250, no issue
   stray 5: OKAY taken in DRAIN at cycle 294, no issue
   stray 6: SLVERR taken in DRAINED at cycle 296, no issue
   stray 7: OKAY taken in RUN at cycle 314, no issue
   stray 8: OKAY taken in RUN at cycle 315, issue cycle
   stray train: 2 strays, 1 in an issue cycle
   stray 9: SLVERR taken in DRAINED at cycle 664, no issue, offered 24 cycles earlier with bready low

The workload run gave 4.0000 pixels a cycle with the limit of six bursts.
On the base RTL, ``make eco-bench-base`` saw both changed behaviours fail.
``switch`` failed on the ``stat_error`` check, and ``latency100``, the only
run of the twelve that opens seven or more bursts on the base, on the limit::

   ERROR at 2722.636 ns, monitor: stat_error still low 8 cycles after a stray response
   ERROR at 24015.544 ns, end: switch: stat_error 0, expected 1
   BENCH FAIL
   eco-bench-base: +test=switch failed as expected
   ERROR at 1055.640 ns, memory: 7 bursts outstanding, at most 6 allowed
   ERROR at 1111.200 ns, memory: 8 bursts outstanding, at most 6 allowed
   ...
   BENCH FAIL after 8 errors
   eco-bench-base: +test=latency100 failed as expected

``make test-eco-bench-base`` runs the same step on the patched RTL, where
both runs pass, and the step fails as it must.

5 Before and after
==================

The main figures of run 016 (release 1.1.1) and of the ECO's layout in run
017 (release 1.2) are given below. The base in run 017 gave the figures of
run 016 exactly, and its views equal the committed views of 1.1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016
     - Run 017, ECO
   * - Setup, mode A / B / shift, ss
     - +0.844 / +2.502 / +6.353 ns
     - +0.799 / +2.502 / +6.353 ns
   * - Hold, ff
     - +0.084 ns
     - +0.084 ns
   * - Synthesized cells
     - 75,871
     - 76,034 (the copy)
   * - Cell area
     - 1,531,040 um2
     - 1,531,070 um2
   * - Wire length
     - 6,138,560 um
     - 6,139,250 um
   * - Power, mode A, tt
     - 311.282 mW
     - 311.284 mW
   * - IR drop
     - 0.72%
     - 0.72%
   * - Clock-pin slew, tt
     - 148.5 ps
     - 148.5 ps
   * - Worst signal slew, ss
     - 0.675 ns (SRAM input)
     - 0.688 ns (``eco_stray_detect/C``)
   * - Port register skew, modes A and B / shift, ss
     - 0.155 / 0.195 ns
     - 0.155 / 0.195 ns
   * - Router DRC, antenna
     - 0, 0
     - 0, 0

6 Release runs
==============

The release runs of both configurations followed in the same checkout and
ended as follows.

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 4 s
   PASS  lock         3 of 3 items passed, 4 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pamba_fbc: 31 passed; not applicable: frozen, levels, faults
   signoff --release exit status 0 after 2829 s

   PASS  rebuilt      14 of 14 items passed, 7 s
   PASS  lock         2 of 2 items passed, 7 s
   PASS  frozen       10 of 10 items passed, 629 s
   PASS  drc          3 of 3 items passed, 3097 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pamba_fbc-eco1: 32 passed; not applicable: levels, faults
   signoff --release exit status 0 after 3115 s

CI of the built commit, from a clean checkout in an empty environment while
the record run used the machine, passed 30 of 30 steps in 1755 s.

7 Not checked
=============

* The patched bench was not run with random starts beyond the sign-off's
  gate simulation, and the strays in reset are not exercised.
* The routing session has no antenna repair. The ten nets had no antenna
  fault, and a fault would stop the step instead of adding a diode.
* The issue-cycle stray is found by a train of strays, not forced; the run
  fails if none lands in an issue cycle.
* The SRAM figures stay estimates on the typical view, as in run 016.

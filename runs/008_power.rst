.. ----------------------------------------------------------------------------
.. 008_power.rst : workload power by group in modes A and B
.. ----------------------------------------------------------------------------

===================================
Run 008: power by group, modes A, B
===================================

The sign-off gives one figure for the block's power, 432 mW in run 006, with
sign-off's own split into macro, clock, sequential and combinational power.
This run breaks the figure into the SRAMs, the clock tree, the registers and
the other logic in mode A and mode B, gives the supply current at 1.8 V and
estimates what clock gates at the registers could recover. The gates
themselves are later work.

Activity
========

The activity is that of sign-off. ``signoff run signoff/pamba_fbc.toml --only
power --out build/signoff/power`` simulated the final netlist with the
``workload`` test (seed 1, ``+period_ns=9.259``) for 6310 workload cycles,
58.5 us in all, with sys_clk at 9.26 ns (6319 edges), vid_clk at 13.468 ns
and scan_clk at 40 ns. It counted the toggles and the time high of every pin
and wrote them to ``build/signoff/power/activity/activity.tcl``. The
simulation has no cell delays, so glitches are not counted. The check alone
took 502 s, the whole command 8 min 24 s, and it gave the same total as run
006.

.. code-block:: text

   PASS  power        5 of 5 items passed, 502 s
   figures: power_mw=431.97
   annotated: 100 % (at least 95), of 445872 pins
   total: 432 mW on the run test=workload, mode mode_a, corner tt_025C_1v80

The workload runs the core on sys_clk, which is mode A. Mode B was given the
same work in every core_clk cycle at the slower clock, because the core's
logic is the same whichever source drives it and the bench has no mode B
workload. Every pin keeps its measured duty, and its toggle rate is scaled by
9.259 / 13.468 = 0.6875. A pin that carries a clock in mode B takes the rate
and duty measured at that clock's port, which gives the core tree the rate of
vid_clk and leaves the sys_clk branch up to its closed gate at the rate of
sys_clk. A pin that the mode B constraints hold constant, such as the output
of the closed sys_clk gate, is set still. Of 446,019 pins, 370,958 were
scaled, 37,049 took a clock's rate and 38,012 were held constant.

Method
======

``make report-power`` runs one OpenROAD session a mode, both at once with four
threads each. A session reads the routed DEF, the typical cell Liberty
(``tt_025C_1v80``, the corner of sign-off's power check), the SRAM typical
views, the mode's constraints with propagated clocks, the parasitics
``7_final.typical.spef`` and the activity. ``report_power`` then gives the
groups. Macro is taken as the SRAMs, Clock as the clock tree (buffers,
inverters and gates of the clock nets), Sequential as the registers and
Combinational as the other logic. The limits' ``macro_mw`` of 8 mW a macro,
which sign-off adds to every SRAM, is added to the SRAM group. The sessions
took about 6.5 min each side by side, and the whole target 6 min 42 s.

Two changes were needed to keep the measured activity. The SRAM views give
the read data ``falling_edge`` arcs, and with them a first session left 1,750
pins without activity, the 704 read-data pins among them, and came to 0.9 mW
less. The sessions read copies of the views with these arcs made
combinational, as sign-off does, and stop the clocks at the SRAM outputs.
After that every pin carried the workload's activity but 26 clock pins in the
clock root, which the timer gives their clock's own rate. ``report_power``
still follows the combinational arcs when it finds the clock network, and put
342 buffers and inverters on the read data into the clock group. Each session
counts the cells whose output is on that network but has no clock arrival, and
the table moves their power (0.78 mW in mode A) to the other logic.

A session fails when a file is missing, when fewer than 99% of the pins carry
the workload's activity, or when it does not reach its last line. The table
script fails on a missing group, a group sum that differs from the total, a
missing register or an unread line. ``make test-power`` runs the report
without an activity file and sees it fail.

Results
=======

The measured power in both modes is given in the following table, in mW at the
typical corner.

.. list-table::
   :header-rows: 1

   * - Group
     - Mode A
     - Mode B
   * - core_clk
     - sys_clk, 9.259 ns
     - vid_clk, 13.468 ns
   * - SRAMs, by their views
     - 52.97
     - 36.54
   * - SRAMs, macro_mw (11 x 8 mW)
     - 88.00
     - 88.00
   * - Clock tree
     - 81.62
     - 56.25
   * - Registers
     - 175.77
     - 121.11
   * - Registers, clock pins only
     - 162.85
     - 112.23
   * - Other logic
     - 33.61
     - 23.10
   * - Total
     - 431.96
     - 325.01
   * - Internal / switching / leakage
     - 268.46 / 75.37 / 0.138
     - 184.98 / 51.89 / 0.138
   * - Supply current at 1.80 V
     - 240.0 mA
     - 180.6 mA

The registers are the largest consumer in both modes, and 93% of their power
is drawn at their clock pins. In mode B the SRAMs with the flat 8 mW allowance
come to 124.5 mW, slightly above the registers, but only because the allowance
is not scaled with the clock. Of the 31,800 registers, 23,730 are enable flops
(``sedfxtp``), which hold their value through the data-enable mux, so they are
clocked on every edge.

Mode A agrees with sign-off within 0.01 mW in every figure: the total
(431.96 against 431.97 mW), internal, switching and leakage power, and each
group. Before the 342 read-data cells were moved, the clock tree was 0.78 mW
(1.0%) above sign-off's 81.62 mW and the other logic as much (2.3%) below its
33.61 mW.

Clock gating estimate
=====================

The register clock-pin power was found by a second pass that holds the data
pins of every register still, so that what is left of its internal power is
drawn at its clock pin. These are estimates. They leave out the cost of the
gates, and the clock tree leaves that a gate would also stop are not counted.

.. list-table::
   :header-rows: 1

   * - Estimate, mW
     - Mode A
     - Mode B
   * - Registers whose output changes in fewer than 5% of cycles
     - 25,213
     - 25,213
   * - Their clock-pin power
     - 131.89
     - 90.89
   * - Saved if each is gated in every cycle it does not change
     - 130.91
     - 90.22
   * - Enable flops, mean data-enable duty
     - 23,730, 0.078
     - 23,730, 0.078
   * - Their clock-pin power
     - 125.93
     - 86.77
   * - Saved if gated whenever the data enable is low
     - 116.06
     - 79.97

Gates driven by the existing data enables could thus recover about 116 mW in
mode A and 80 mW in mode B, a quarter of the block's power. The first figure
is an upper bound, because a register whose value does not change still needs
an enable that says so.

Command
=======

The run was made at commit b7e862b on the layout that the flow of commit
90f7de7 built from a clean folder. No RTL, constraint or layout script changed
between the two, the final DEF is the same file as that of run 006, and the
sign-off's power check gave the same total.

.. code-block:: text

   signoff run signoff/pamba_fbc.toml --only power --out build/signoff/power
   make report-power
   make test-power

The closing lines of the report are below.

.. code-block:: text

   mode_a: total 432.0 mW, 240.0 mA at 1.80 V, largest measured group registers 175.8 mW, SRAMs with macro_mw 141.0 mW
   mode_b: total 325.0 mW, 180.6 mA at 1.80 V, largest measured group registers 121.1 mW, SRAMs with macro_mw 124.5 mW
   power: 2 modes, all figures present
   test-power: pass, a missing activity file fails the report

Not checked
===========

Mode B was not simulated. Its figures rest on the assumption of equal work in
every core_clk cycle, and the enables of the clock root's gates keep their
mode A values. The SRAM figures rest on typical-only views and a flat
allowance. Glitch power, the slow and fast corners and the shift mode were not
measured. The specification's power section was not updated in this run.

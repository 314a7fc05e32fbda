.. ----------------------------------------------------------------------------
.. 008_power.rst : workload power by group per mode and corner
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

The run was first made on the release 1.0 layout at the typical corner. It was
repeated on the 1.0.1 release layout, whose clock root differs in four cells
with the rest of the RTL unchanged, at the typical corner and at the fast
corner (ff, 1.95 V, -40 C), which the chip's power grid must also carry. The
1.0.1 figures come from the release build (run 010, commit e41f351). They
replace those of an earlier build of the new clock root, whose cells were
placed differently, so that its placement and tree differed.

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

For the 1.0.1 layout the activity is that of the power check in the whole
sign-off run of the release build (``make signoff`` in a clean checkout of
commit e41f351, run 010), made from its own netlist with the same test, seed
and periods (6319 sys_clk edges, 4344 of vid_clk, 1462 of scan_clk). The gate
simulation ran for 20 s. The check passed 1502 s into the sign-off run, a time
that counts from the start of the run and not of the check. It annotated every
one of 446,066 pins (``PINS 446066`` and an empty list of unannotated pins).

.. code-block:: text

   PASS  power        5 of 5 items passed, 1502 s
           note: activity comes from a run without cell delays, so glitch power is left out

The log of the whole run gives no power figure. The check's own table of
instances sums to 344.15 mW (268.44 mW internal, 75.57 mW switching,
0.138 mW leakage), or 432.15 mW with the 88 mW of ``macro_mw``.

The workload runs the core on sys_clk, which is mode A. Mode B was given the
same work in every core_clk cycle at the slower clock, because the core's
logic is the same whichever source drives it and the bench has no mode B
workload. Every pin keeps its measured duty, and its toggle rate is scaled by
9.259 / 13.468 = 0.6875. A pin that carries a clock in mode B takes the rate
and duty measured at that clock's port, which gives the core tree the rate of
vid_clk and leaves the sys_clk branch up to its closed gate at the rate of
sys_clk. A pin that the mode B constraints hold constant, such as the output
of the closed sys_clk gate, is set still. Of 446,019 pins of the 1.0 layout,
370,958 were scaled, 37,049 took a clock's rate and 38,012 were held constant.
Of 446,223 pins of the 1.0.1 layout, 371,251 were scaled, 36,885 took a clock's
rate and 38,087 were held constant.

Method
======

``make report-power`` runs one OpenROAD session for each mode and corner, the
two modes of a corner at once with four threads each and the corners one after
the other. A session reads the routed DEF, the corner's cell Liberty
(``tt_025C_1v80`` at the typical corner, that of sign-off's power check, and
``ff_n40C_1v95`` at the fast corner), the SRAM typical views, the mode's
constraints with propagated clocks, the corner's parasitics
(``7_final.typical.spef`` or ``7_final.fast.spef``) and the activity.
``report_power`` then gives the groups. Macro is taken as the SRAMs, Clock as
the clock tree (buffers, inverters and gates of the clock nets), Sequential as
the registers and Combinational as the other logic. The limits' ``macro_mw`` of 8 mW a macro,
which sign-off adds to every SRAM, is added to the SRAM group. On the 1.0
layout the two typical sessions took about 6.5 min side by side and the target
6 min 42 s. On the 1.0.1 layout the typical pair took about 5.5 min and the
fast pair about 4.5 min, by the times of their output files. The memory of
these sessions was not recorded.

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

The target looks for the DEF, the activity and the parasitics of both corners
before it starts a session. A session fails when a file is missing, when fewer
than 99% of the pins carry the workload's activity, or when it does not reach
its last line. The table script fails unless both corners are given, and on a
session log without its corner's libraries, a missing group, a group sum that
differs from the total, a missing register or an unread line. ``make
test-power`` runs the report without an activity file, and ``make
test-power-fast`` with the typical parasitics alone, and sees each fail.

Results at the typical corner
=============================

The measured power in both modes is given in the following table, in mW at the
typical corner, on the release 1.0 layout and again on the 1.0.1 layout.

.. list-table::
   :header-rows: 1

   * - Group
     - Mode A, 1.0
     - Mode A, 1.0.1
     - Mode B, 1.0
     - Mode B, 1.0.1
   * - core_clk
     - sys_clk, 9.259 ns
     - sys_clk, 9.259 ns
     - vid_clk, 13.468 ns
     - vid_clk, 13.468 ns
   * - SRAMs, by their views
     - 52.97
     - 52.97
     - 36.54
     - 36.54
   * - SRAMs, macro_mw (11 x 8 mW)
     - 88.00
     - 88.00
     - 88.00
     - 88.00
   * - Clock tree
     - 81.62
     - 81.44
     - 56.25
     - 56.13
   * - Registers
     - 175.77
     - 175.88
     - 121.11
     - 121.19
   * - Registers, clock pins only
     - 162.85
     - 162.85
     - 112.23
     - 112.23
   * - Other logic
     - 33.61
     - 33.85
     - 23.10
     - 23.28
   * - Total
     - 431.96
     - 432.15
     - 325.01
     - 325.13
   * - Internal / switching / leakage
     - 268.46 / 75.37 / 0.138
     - 268.44 / 75.57 / 0.138
     - 184.98 / 51.89 / 0.138
     - 184.97 / 52.03 / 0.138
   * - Supply current at 1.80 V
     - 240.0 mA
     - 240.1 mA
     - 180.6 mA
     - 180.6 mA

The typical figures of the 1.0.1 layout replace those of 1.0 in the
documents, although they differ little. In mode A the clock tree draws
0.18 mW less, the other logic 0.24 mW more and the registers 0.11 mW more,
and the SRAMs are unchanged. The total rises by 0.19 mW (0.04%) in mode A and
0.12 mW in mode B.

The registers are the largest consumer in both modes, and 93% of their power
is drawn at their clock pins. In mode B the SRAMs with the flat 8 mW allowance
come to 124.5 mW, slightly above the registers, but only because the allowance
is not scaled with the clock. Of the 31,800 registers, 23,730 are enable flops
(``sedfxtp``), which hold their value through the data-enable mux, so they are
clocked on every edge.

Mode A agrees with sign-off within 0.01 mW on both layouts. On 1.0 this holds
for the total (431.96 against 431.97 mW), internal, switching and leakage
power, and each group. On 1.0.1 it holds for the total (432.15 against the
432.15 mW of the check's instance table), internal, switching and leakage
power. The groups were not compared there, because the whole sign-off run
does not print them. Before the 342 read-data cells were moved, the clock
tree of the 1.0 layout was 0.78 mW (1.0%) above sign-off's 81.62 mW and the
other logic as much (2.3%) below its 33.61 mW. On the 1.0.1 layout 335 cells
(0.82 mW in mode A, 0.56 mW in mode B) were moved.

Results at the fast corner
==========================

The fast sessions read ``sky130_fd_sc_hd__ff_n40C_1v95`` and
``7_final.fast.spef`` of the 1.0.1 layout with the same activity, constraints
and method as the typical ones. The supply current is the power over 1.95 V.

The kit has a typical view only of the two SRAM macros, so the fast sessions
read that view, and their SRAM figure is the one at 1.8 V (52.97 mW in mode A,
as in the typical session). The tables scale its internal and switching power
and the 8 mW allowance by (1.95 / 1.8)^2 = 1.1736 and keep its leakage (0.14
mW) as read. The SRAM share at ff is therefore an estimate, not a measurement,
and it rests on the same typical view as the typical figures.

.. list-table::
   :header-rows: 1

   * - Group, fast corner, 1.0.1 layout
     - Mode A
     - Mode B
   * - SRAMs, by their views, scaled
     - 62.14
     - 42.86
   * - SRAMs, macro_mw scaled (11 x 9.39 mW)
     - 103.28
     - 103.28
   * - Clock tree
     - 93.54
     - 64.46
   * - Registers
     - 203.25
     - 140.04
   * - Registers, clock pins only
     - 188.12
     - 129.64
   * - Other logic
     - 37.07
     - 25.48
   * - Total
     - 499.26
     - 376.12
   * - Supply current at 1.95 V
     - 256.0 mA
     - 192.9 mA

At ff the standard cells draw 14.7% more than at the typical corner in mode A
(333.8 against 291.2 mW), a little under the 17.4% of the square of the
voltage ratio, and the total rises by 15.5%. The current rises less, by 6.6%
from 240.1 to 256.0 mA in mode A, because the power is divided by the higher
supply. Mode B at ff carries the same scaled activity as at the typical corner.

Clock gating estimate
=====================

The register clock-pin power was found by a second pass that holds the data
pins of every register still, so that what is left of its internal power is
drawn at its clock pin. These are estimates. They leave out the cost of the
gates, and the clock tree leaves that a gate would also stop are not counted.
The table gives the typical corner on the 1.0.1 layout, and the 1.0 layout gave
the same figures.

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
an enable that says so. At the fast corner the enable flops draw 145.34 mW in
mode A and 100.15 mW in mode B at their clock pins, and the same gates would
recover 133.96 mW and 92.30 mW of it.

Command
=======

The first run was made at commit b7e862b on the layout that the flow of
commit 90f7de7 built from a clean folder. No RTL, constraint or layout script
changed between the two, the final DEF is the same file as that of run 006,
and the sign-off's power check gave the same total.

.. code-block:: text

   signoff run signoff/pamba_fbc.toml --only power --out build/signoff/power
   make report-power
   make test-power

The closing lines of that report are below.

.. code-block:: text

   mode_a: total 432.0 mW, 240.0 mA at 1.80 V, largest measured group registers 175.8 mW, SRAMs with macro_mw 141.0 mW
   mode_b: total 325.0 mW, 180.6 mA at 1.80 V, largest measured group registers 121.1 mW, SRAMs with macro_mw 124.5 mW
   power: 2 modes, all figures present
   test-power: pass, a missing activity file fails the report

When the report was first run at two corners, it was also run in mode A alone
on a copy of the 1.0 layout with its own activity. Its typical figures came
out as before (431.96 mW, 240.0 mA), and the fast corner gave 499.04 mW and
255.9 mA.

The 1.0.1 figures were made on the release build, a clean checkout of commit
e41f351 whose ``make signoff`` built the layout and ran the whole sign-off
with the power check (run 010). The report read that build's routed DEF
(sha256 ``ab4350e5...``), its typical and fast SPEF files and its SRAM views,
with the activity of the whole sign-off run.

.. code-block:: text

   make signoff
   make report-power POWER_ACTIVITY=/work/rel11/build/signoff/full/activity/activity.tcl \
       POWER_OUT=/var/cache/pamba/power10/out

The closing lines of that report are below.

.. code-block:: text

   mode_a typical: total 432.2 mW, 240.1 mA at 1.80 V, largest measured group registers 175.9 mW, SRAMs with macro_mw 141.0 mW
   mode_b typical: total 325.1 mW, 180.6 mA at 1.80 V, largest measured group registers 121.2 mW, SRAMs with macro_mw 124.5 mW
   mode_a fast: total 499.3 mW, 256.0 mA at 1.95 V, largest measured group registers 203.2 mW, SRAMs with macro_mw 165.4 mW
   mode_b fast: total 376.1 mW, 192.9 mA at 1.95 V, largest measured group registers 140.0 mW, SRAMs with macro_mw 146.1 mW
   power: 2 corners, 2 modes, all figures present

``make test-power`` and ``make test-power-fast`` were not run again on the
release build. They last passed on the earlier build of 1.0.1, each with the
report failing on its missing file.

Not checked
===========

Mode B was not simulated. Its figures rest on the assumption of equal work in
every core_clk cycle, and the enables of the clock root's gates keep their
mode A values. The SRAM figures rest on typical-only views and a flat
allowance, and at the fast corner on a scaling by the square of the supply, so
they are estimates. Glitch power, the slow corner and the shift mode were not
measured. This record does not give the static IR drop of the 1.0.1 layout,
and the drop was not analysed at the fast corner's current. The whole sign-off
run of the release build was still running when its power check was read, so
only that check's result is quoted here. The fast corner was not compared with a sign-off
figure, because the sign-off's power check runs at the typical corner only.

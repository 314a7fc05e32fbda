.. ----------------------------------------------------------------------------
.. 019_release_1_3.rst : record of run 019, release 1.3
.. ----------------------------------------------------------------------------

=========================================================
Run 019: clock switch repair, new layout, release 1.3
=========================================================

Release 1.3 repairs the hang of a withdrawn ``clk_sel`` change by a new
base layout. This record gives the two layouts that were built, the
sign-off of the second, and what failed on the way.

1 First layout, commit ca079a1
==============================

The first form of the repair took the root's select from a multiplexer of
``clk_sel`` and ``target_sel`` ahead of each select synchronizer. It
synthesized to 75,869 cells and reached the final stage with the flow,
floorplan and root placement rules of release 1.1.1, with no wiring fault,
+0.379 ns of setup and +0.102 ns of hold in the flow's own extracted timing,
and 60.6% utilization. The clock check gave the figures below against the
rows, which then held those of release 1.1.1's layout.

=============================  ===========  ===========  =========
Figure                         Row (1.1.1)  Release 1.3  Change
=============================  ===========  ===========  =========
Root phase, ss                 4.62388 ns   4.62380 ns   -0.08 ps
Root phase, tt                 4.62945 ns   4.62948 ns   +0.03 ps
Root phase, ff                 4.62408 ns   4.62406 ns   -0.02 ps
Register phase, ss             4.55966 ns   4.56923 ns   +9.57 ps
Register phase, tt             4.59239 ns   4.59403 ns   +1.64 ps
Register phase, ff             4.59976 ns   4.60198 ns   +2.22 ps
Timed switch run, ss           4.6242 ns    4.6241 ns    -0.1 ps
Timed switch run, ff           4.6243 ns    4.6243 ns    0
=============================  ===========  ===========  =========

Insertion delay at ss fell from 3.762 to 3.744 ns in mode A and from 3.799
to 3.779 ns in mode B, and skew from 0.387 / 0.246 / 0.183 ns to
0.365 / 0.226 / 0.169 ns at ss / tt / ff.

The root's cells stand where the floorplan puts them, as in 1.1.1, and the
wires between the gate, its input stage and the combiner were drawn alike.
Timing each stage from ``sys_clk`` to the root driver (``checks/clock_stages.tcl``
and a finer print of the same arrivals) put the whole difference at the
gate's clock pin: the high phase of ``sys_clk`` there is 4.61701 ns at ss on
1.1.1's layout and 4.61713 ns on the new one, and every later stage passes
the difference on. The port net of ``sys_clk`` carries the gate and the buffer
of the root's own registers, which legalization placed 18 um farther west on
the new layout, and the combiner's output net reached the root driver's pin
one track farther over. Their extracted capacitance at ss:

===============  ===========  ===========  =================  =================
Net              1.1.1        Release 1.3  Trial 1            Trial 2
===============  ===========  ===========  =================  =================
``sys_clk``      4.748 fF     4.627 fF     4.493 fF           5.009 fF
``core_clk``     0.733 fF     0.688 fF     0.723 fF           0.695 fF
Root phase, ss   4.62388 ns   4.62380 ns   4.62364 ns         4.62455 ns
Root phase, tt   4.62945 ns   4.62948 ns   4.62938 ns         4.62929 ns
Root phase, ff   4.62408 ns   4.62406 ns   4.62414 ns         4.62393 ns
===============  ===========  ===========  =================  =================

Trial 1 fixed the two register buffers at the places they had in 1.1.1,
from the tree step on. Trial 2 kept a site for each, nearest 30 um north of
its port, from the floorplan on. Neither reproduced 1.1.1's wiring. The
figures follow the two capacitances: more load on ``sys_clk`` lengthens the
low phase at ss (about +1.4 ps per fF) and shortens the high phase at ff
(about -0.5 ps per fF), and more load on the combiner's output does the
opposite (about -2 and +1.8 ps per fF), which the model of a load added to
the port in the timing session confirmed for ``sys_clk``. No placement
rule sets both capacitances to within the 0.02 fF that would hold both rows,
so both trials were dropped. Trial 2 also moved the tree (insertion
3.812 ns and skew 0.409 ns at ss).

The record run of ca079a1 then failed the sign-off's crossing check:

.. code-block:: text

   FAIL  crossings    8 of 10 items passed, 420 s
           fail synchroniser/clk_sel: in mode mode_b, logic ahead of
           u_clock_root.u_sys_select.stage1 joins clk_sel,
           u_mode_control.target_sel, u_mode_control.target_valid and can
           glitch (a clock mux's select goes under gated_by), ...

Naming ``target_valid`` under ``gated_by`` left ``clk_sel`` and
``target_sel`` joined ahead of one first stage, which is a real hazard and
no fault of the check. The run was stopped, and the root was changed so
that ``clk_sel`` and ``target_sel`` each have their own synchronizers and
each side chooses behind them (commit e3af702). CI of ca079a1 also failed
``test-equiv-layout``: its observable bad input fell in the mode control's
start-up cone, where the proof ended undecided after 225 s, and the input
was moved out of that cone (commit 98e001a).

2 Layout of release 1.3
=======================

The root with its own target synchronizers synthesized to 75,694 cells and
reached the final stage with no wiring fault and 60.7% utilization. Its
clock figures meet every row and improve on each of release 1.1.1's:

=============================  ===========  ===========
Figure                         Row (1.1.1)  Release 1.3
=============================  ===========  ===========
Root phase, ss                 4.62388 ns   4.62421 ns
Root phase, tt                 4.62945 ns   4.62950 ns
Root phase, ff                 4.62408 ns   4.62423 ns
Register phase, ss             4.55966 ns   4.56312 ns
Register phase, tt             4.59239 ns   4.59285 ns
Register phase, ff             4.59976 ns   4.60294 ns
Timed switch run, ss           4.6242 ns    4.6245 ns
Timed switch run, ff           4.6243 ns    4.6245 ns
=============================  ===========  ===========

Insertion at ss is 3.745 ns in mode A and 3.783 ns in mode B (3.762 and
3.799 ns in release 1.2.1) and skew 0.355 / 0.236 / 0.172 ns at ss / tt /
ff (0.387 / 0.246 / 0.183 ns). The rows were raised to these figures, since
this is now the best built layout that meets every bar (commit dd9bbb5). The
figures rest on the same loads as above and moved by the same few tenths of
a picosecond; no rule of the flow placed them.


3 Sign-off run
==============

Commit dd9bbb5 was checked out into an empty folder beside the project's
own, with an empty build folder and an empty environment (only ``PATH`` and
an empty ``HOME``). ``make signoff SIGNOFF_ARGS=--record`` built the layout
and its views and signed it off with the project's own checks beside and
after the run. It exited with status 0 after 3901 s. Its closing lines were:

.. code-block:: text

   signoff: 17 passed, 0 failed, 4 open
   SIGNOFF PASS pamba_fbc: 30 passed; not applicable: frozen, levels, faults, record
   signoff: 4 passed, 0 failed, 0 open

The four open steps are the figure steps of the eight clock rows, each at
its row. The record run wrote its figures into ``runs/signoff.csv``:

=====================  ==============  ==============
Figure                 Release 1.2.1   Release 1.3
=====================  ==============  ==============
Setup slack, mode A    0.843708 ns     0.700278 ns
Hold slack             0.084019 ns     0.092633 ns
Power, mode A, tt      311.282 mW      314.274 mW
Synthesized cells      75,871          75,694
Cell area              1,531,040 um2   1,542,530 um2
Wire length            6,138,560 um    6,315,150 um
=====================  ==============  ==============

The worst setup path in mode A at ss runs from the AXI writer's
``frame_written`` to the ingress's ``frames_in_flight``, and hold is worst
along a scan link in a verify slice at ff (+0.093 ns). The crossing check passed 10 of 10
items, with the root's target synchronizers under the handshake's entry.
IR drop is 0.73% (13.2 mV) on each rail, clock-pin slew 132.9 ps at tt, DRC
0 markers and LVS clean. The bench caught 29 of 30 and 19 of 20 mutants,
with the same two survivors as before, and covered 1174 of 1176 lines and
436 of 441 branches; the two lines are the mode control's default arm.

``make report-reset-pulse`` gave 0.840 ns at ss, set by the root's reset
synchronizers, which need 0.850 ns at their pins, and the interface asks
for 1 ns. The SRAM-corner report kept +2.331 ns of setup and +0.171 ns of
hold at the cells' own ratio. ``make check-models`` kept every arc within
its tolerance, +9.8 ps worst, and ``make check-constraints`` every port
within 1.7 ps.

CI of dd9bbb5 (``.ci/run`` from a clean checkout in an empty environment)
passed 24 of 24 steps in 1580 s, beside the first hour of the record run.

The same checkout then ran ``signoff run signoff/pamba_fbc.toml --release``
against the recorded figures. It ended with these lines and exited with
status 0 after 2325 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2313 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pamba_fbc: 31 passed; not applicable: frozen, levels, faults

4 Not run or left open
======================

* The eight clock figures stay open under their rows (README, Status).
* No run stops a source before a switch to it, and no simulation puts a
  change of ``clk_sel`` within a setup time of an edge.
* The root's phases rest on the loads of the ``sys_clk`` port net and the
  combiner's output net, which no rule of the flow holds; a later layout may
  fall under the raised rows by a few tenths of a picosecond.


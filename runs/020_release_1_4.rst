.. ----------------------------------------------------------------------------
.. 020_release_1_4.rst : record of run 020, release 1.4
.. ----------------------------------------------------------------------------

=================================================================
Run 020: start-up level of the clock root, ECO, release 1.4
=================================================================

Release 1.4 repairs a hang of release 1.3 in a switch with drain to a
source stopped since reset. This record gives the failing case, the layout
that was built from the repaired RTL and dropped, the two forms of the ECO on
release 1.3's routed database, and the sign-off of the second.

1 Failing case
==============

In mode A with ``vid_clk`` stopped from before ``rst_n`` rises, the block in
DRAINED with ``stat_drained`` at 1, ``vid_clk`` started in the cycle of a
change of ``clk_sel`` or one cycle before, and the change withdrawn 1 to 3
cycles later: ``stat_clock_sel`` stayed 0 and every port closed. The bench's
new switches to a stopped source (``+test=late_start``, 18 cases) on the
RTL of release 1.3 ended:

.. code-block:: text

   ERROR at 19649.720 ns, late start: vid_clk stopped through start-up, started at c, withdrawn at c + 1: stat_clock_sel still 0 2000 cycles after the switch began at the end of c + 2
   late start: 18 scenarios, 6 failed
   BENCH FAIL with 6 errors

The six are ``vid_clk`` started at c and at c - 1, each withdrawn at c + 1,
c + 2 and c + 3; started at c - 2, and from ``vid_clk`` with ``sys_clk``
stopped, every case passed. The netlist switch run's new switches 17 and 18
on the synthesized netlist of release 1.3 hung the same way:

.. code-block:: text

   ERROR at 39304.455 ns, sequence: stat_clock_sel did not become 1 within 200 cycles of a change withdrawn after 1

Each side of the clock root marked the end of start-up at the first
``hold_sel`` it saw. The ``vid_clk`` side left its reset synchronizer at the
second falling edge of its source and first sampled ``hold_sel`` at the
third, after the core had lowered it at the end of c + 2 for the switch. It
then chose by its own synchronized ``clk_sel``, which the withdrawal had
returned to 0, while the core waited for ``vid_clk`` as ``target_sel`` gave.

The repair (commit f9d583d): the mode control raises ``started`` 8 cycles
into its first hold of ``hold_sel`` and holds it until reset; each side
synchronizes it beside ``target_sel`` and follows ``target_sel`` once it sees
it. ``started`` rises while ``hold_sel`` is high and 7 cycles before a switch
can lower it, so a side that runs sees it while its enable holds; raised
with ``hold_sel`` at the end of start-up it could reach a running side
before the new ``target_sel``. With the repaired RTL the 18 cases and the
netlist run's 18 switches passed, and the netlist with the ``started``
synchronizers rewired to ``hold_sel`` (``make switch-sim-started-bad``) hung
at its first late withdrawal.

2 Layout of the repaired RTL, dropped
=====================================

The repaired RTL synthesized to 75,973 cells, against 75,705 for release
1.3's sources with the same script (synthesis's own counts), and reached the final stage with the
flow of release 1.3: no wiring fault, +0.536 ns of setup and +0.079 ns of
hold in the flow's own extracted timing, 60.4% utilization. Every wire and
most cell places moved, and the clock check gave:

=============================  ===========  ===========
Figure                         Row (1.3)    New layout
=============================  ===========  ===========
Root phase, ss                 4.62421 ns   4.62413 ns
Root phase, tt                 4.62950 ns   4.62942 ns
Root phase, ff                 4.62423 ns   4.62420 ns
Register phase, ss             4.56312 ns   4.56381 ns
Register phase, tt             4.59285 ns   4.59313 ns
Register phase, ff             4.60294 ns   4.60434 ns
Skew at ss                     0.355 ns     0.365 ns
=============================  ===========  ===========

The root's three phases fell under their rows and the skew at ss rose. At
tt the row is the half period itself, met only because the layout of release
1.3 has equal phases there to 0.01 ps, which no new layout can aim at. The
``sys_clk`` port net had 0.08 fF less capacitance and the combiner's output
net 0.05 fF less (slow extraction). The layout was not taken.

3 ECO on release 1.3's routed database
=====================================

The flow now builds release 1.3 from its own sources: ``flow/base.patch``
applied to copies of ``rtl/`` and ``constraints/`` gave a netlist equal to
release 1.3's byte for byte, and the DEFs of stages 1 to 5 equal those of
release 1.3's build byte for byte. The ECO stage's new
last script, ``flow/eco/start_level.tcl``, adds five cells: the mode
control's ``started`` (``sdfrtp_1``, on the scan chain after ``hold_sel``),
its decode of ``hold_count`` = 7 (``and4b_1``) and hold OR (``or2_1``), and a
first stage (``dfrtn_1``) ahead of each side's start-up register, which is
renamed its second stage. The register names are those that synthesis of
the RTL gives.

First form
----------

The first form removed each side's OR and routed every net that it touched
again: 21 nets, of which 15 existing ones changed, and no other net of the
DEF. The clock check then gave the root's low phase at ss 4.62399 ns and at
tt 4.62945 ns against rows of 4.62421 and 4.62950 ns, and put 0.2 ps on
the insertion at ss in mode A and 1.9 ps in mode B. The wires of the root's
register clock branch and of the ``vid_clk`` side's start-up level now ran
0.46 um from the ``core_clk`` net between the combiner and the root driver,
against 0.68 um before, and the slow extraction gave that net 0.723 fF
against 0.633 fF and the ``sys_clk`` port net 4.411 fF against 4.452 fF.

Second form
-----------

Each side's OR stays, its output open, so that its input nets, which pass
the combiner, keep their pins. The nets that only gain a pin (the two
register clock branches, the two root reset nets, the mode control's leaf,
reset, scan enable and ``hold_count`` nets) keep their wires and the router
adds the new branches; six nets are routed from scratch. The final DEF then
differs from release 1.3's in the 13 nets that gained or lost a pin, the
five new nets, the two renamed start-up levels (with their wires unchanged)
and the two removed OR outputs, and in the places of the five new cells and
the fillers around them; no other cell moved in legalization. The clock
check:

=============================  ===========  ===========
Figure                         Row (1.3)    Release 1.4
=============================  ===========  ===========
Root phase, ss                 4.62421 ns   4.62421 ns
Root phase, tt                 4.62950 ns   4.62950 ns
Root phase, ff                 4.62423 ns   4.62423 ns
Register phase, ss             4.56312 ns   4.56312 ns
Register phase, tt             4.59285 ns   4.59285 ns
Register phase, ff             4.60294 ns   4.60294 ns
Timed switch run, ss           4.6245 ns    4.6245 ns
Timed switch run, ff           4.6245 ns    4.6245 ns
=============================  ===========  ===========

Insertion at ss is 3.74457 ns in mode A and 3.78274 ns in mode B (release
1.3: 3.74455 and 3.78265 ns), and skew 0.35536 / 0.23596 / 0.17165 ns at
ss / tt / ff (0.35535 / 0.23596 / 0.17165 ns): equal at the README's three
decimals, and up to 0.09 ps longer in the fifth. The routed netlist is
equivalent to the RTL (``make equiv-layout``, 1740 compare points), the
structure check passes with the two open ORs, and the sign-off's slack
check gives +0.700 ns of setup in mode A, +2.518 ns in mode B (2.531 ns in
release 1.3) and +5.779 ns in shift (5.782 ns), and +0.093 ns of hold.

4 Sign-off run
==============

The first record run, of commit 6712f11, was stopped after its sign-off
reported ``size``, ``equiv`` and ``gatesim`` as errors: ``files.synth: there
is no file build/synth/pamba_fbc.v``, and ``sim-bad`` failed on the same
file. The layout now starts from the base's netlist, so a clean checkout's
``make signoff`` no longer synthesized ``rtl/`` as a side effect; CI, which
synthesizes in a step of its own, had passed 24 of 24 steps on that commit in
1376 s. ``make signoff`` now builds the synthesized netlist first (commit
779b514).

Commit 779b514 was checked out into an empty folder beside the project's
own, with an empty build folder and an empty environment (only ``PATH`` and
an empty ``HOME``). ``make signoff SIGNOFF_ARGS=--record`` rebuilt release
1.3's layout and the ECO on it, built the views and signed the layout off
with the project's own checks beside and after the run. Its final DEF
equals the one of the working build byte for byte. It exited with status 0
after 3432 s. Its closing lines were:

.. code-block:: text

   signoff: 17 passed, 0 failed, 4 open
   SIGNOFF PASS pamba_fbc: 30 passed; not applicable: frozen, levels, faults, record
   signoff: 4 passed, 0 failed, 0 open

The four open steps are the figure steps of the eight clock rows, each at
its row. The record run wrote its figures into ``runs/signoff.csv``:

=====================  ==============  ==============
Figure                 Release 1.3     Release 1.4
=====================  ==============  ==============
Setup slack, mode A    0.700278 ns     0.700282 ns
Hold slack             0.092633 ns     0.092634 ns
Power, mode A, tt      314.274 mW      314.291 mW
Synthesized cells      75,694          75,962
Cell area              1,542,530 um2   1,542,630 um2
Wire length            6,315,150 um    6,315,450 um
Exceptions             19              21
=====================  ==============  ==============

The synthesized cells are those of ``rtl/``'s own netlist, against which the
sign-off proves the layout; the layout holds release 1.3's netlist and the
ECO's five cells. The worst setup path in mode B at ss runs from
``sys_enable`` to the ``sys_clk`` gate (+2.518 ns, +2.531 ns in release
1.3), whose register clock branch gained the new first stage's pin. The
crossing check passed 10 of 10 items with ``started`` under the handshake's
entry, the structure check passed with the two open ORs, and the
equivalence of the final netlist with the synthesized one passed. IR drop is
0.73% (13.2 mV) on each rail, clock-pin slew 132.9 ps at tt, DRC 0 markers
and LVS clean. The bench caught 29 of 30 and 19 of 20 mutants, with the
survivors 14 (the hash fold) and 104 (``first_pending``), and covered 1169
of 1171 lines and 433 of 438 branches; the two lines are the mode control's
default arm. ``make check-models`` kept every arc within its tolerance,
+9.8 ps worst, ``make check-constraints`` every port within 1.8 ps, the
SRAM-corner report +2.331 ns of setup and +0.171 ns of hold, and ``make
report-reset-pulse`` gave 0.840 ns at ss. The timed switch runs took all 18
switches with every check and a shortest phase of 4.6245 ns at ss and ff.

CI of 779b514 (``.ci/run`` from a clean checkout in an empty environment)
passed 24 of 24 steps in 1281 s, beside the record run. Its ``make
test-equiv-layout`` refuted the first bad input after 213 s, where the CI of
release 1.3 ended it with no answer.

The same checkout then ran ``signoff run signoff/pamba_fbc.toml --release``
against the recorded figures. It ended with these lines and exited with
status 0 after 2526 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2513 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pamba_fbc: 31 passed; not applicable: frozen, levels, faults

The pictures of the layout (``doc/images/layout.png``) and of the ECO's and
the root's clock nets near the clock pins (``doc/images/eco_root.png``,
90 x 75 um) are of this layout.

5 Not run or left open
======================

* The eight clock figures stay open under their rows (README, Status).
* No simulation puts a change of ``clk_sel`` within a setup time of an edge.
* The bench takes the stopped source's start in the cycle of the change and
  one and two cycles before; the netlist run takes one start, at the change.
* The root's phases rest on the loads and the neighbours of the ``sys_clk``
  port net and the combiner's output net, which no rule of the flow holds;
  any later layout or ECO that routes a net beside them may move them by a
  few tenths of a picosecond.
* Each side's OR of release 1.3 stays in the layout with its output open.

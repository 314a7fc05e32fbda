.. ----------------------------------------------------------------------------
.. release_notes.rst : Pamba-FBC release notes
.. ----------------------------------------------------------------------------

==========================
Pamba-FBC Release Notes
==========================

1 Release 1.4
=============

Release 1.4 repairs a hang of release 1.3 in a switch with drain to a source
that had been stopped since reset, when the change of ``clk_sel`` was
withdrawn a few cycles after it. The repair is an ECO on the routed layout of
release 1.3, which the flow builds again from release 1.3's sources, so the
clock tree, the clock root's gates and combiner and their wires are those of
release 1.3, and the touched nets beside them only gain branches. Release 1.3 (section 2) is the previous release.

1.1 Changes from release 1.3
----------------------------

The ports, the pins, the outline, the clocks, the modes, the port budgets and
the memory-port rules are unchanged. The changes are listed below.

* The mode control raises ``started`` 8 cycles into its first hold of
  ``hold_sel`` and holds it until reset. Each side of the clock root
  synchronizes it beside ``target_sel`` and follows ``target_sel`` once it
  sees it, in place of the first ``hold_sel`` it saw. A side whose source
  starts late then follows the core's target however late it starts, and a
  change withdrawn after the core has begun a switch gives the switch and the
  switch back of Pamba-FBC Interface, section 6.3, also to a source that was
  stopped until the change (Specification, section 8.1).
* ``started`` reaches its synchronizers with the bound and cut hold check of
  the handshake, with its own reason, and joins the handshake's crossing
  entry.
* The testbench's ``switch`` run ends with 18 switches with drain to a
  source stopped from before ``rst_n`` rises, started in the cycle of the
  change or one or two cycles before it, each withdrawn 1 to 3 cycles after
  the change; ``+test=late_start`` runs them alone. The netlist switch run
  takes 18 switches, the last two to ``vid_clk`` started at the change, and
  its handshake check watches ``started``.
* The flow lays out release 1.3 from its own sources (``flow/base.patch``)
  and its ECO stage's last script, ``flow/eco/start_level.tcl``, adds five
  cells: ``started`` on the scan chain after ``hold_sel``, its decode and
  hold OR, and a first stage ahead of each side's start-up register, which
  becomes the second stage. Each side's OR of release 1.3 stays with its
  output open. The scan chains hold 31,804 registers.
* The views of release 1.4 are kept in ``handoff/release_1.4/``, and those
  of release 1.3 in ``handoff/release_1.3/``. Those of release 1.2.1 are no
  longer kept; commit 5612f6c builds them.

1.2 Layout
----------

The flow rebuilds release 1.3's netlist and routed stages byte for byte from
its own sources, and the ECO stage adds the five cells. Nets that only gain
a pin keep their wires and the router adds the branches, so the root's
phases 4.62421 / 4.62950 / 4.62423 ns, the registers' 4.56312 / 4.59285 /
4.60294 ns at ss / tt / ff and the timed switch runs' 4.6245 ns at ss and ff
equal release 1.3's, and the insertion at ss, 3.745 / 3.783 ns in modes A
and B, and the skew, 0.355 / 0.236 / 0.172 ns, are equal at that precision
(up to 0.09 ps longer in the fifth decimal). The routed netlist is proved
equal to the RTL. Setup at ss is +0.700 / +2.518 / +5.779 ns in modes A, B
and ``shift`` (+0.700 / +2.531 / +5.782 ns in release 1.3), and hold
+0.093 ns at ff. A new layout of the repaired RTL fell under the root's rows
(4.62413 ns at ss, 4.62942 ns at tt) and raised the skew at ss to 0.365 ns,
and a first form of the ECO that routed every touched net again lost 0.22 ps
at ss; run 020 records both.

1.3 Sign-off run
----------------

Release 1.4 is the commit whose message begins "Release 1.4". Its figures
come from run 020, made from the built commit 779b514, from which the
release commit differs in ``doc/``, ``runs/`` and ``README.md`` only.

A clean checkout of 779b514 with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record`` in an empty environment. It ended SIGNOFF PASS for
``pamba_fbc`` (30 checks), the own checks closed with ``signoff: 17 passed,
0 failed, 4 open`` and ``signoff: 4 passed, 0 failed, 0 open``, and the run
exited with status 0 after 3432 s. The four open steps are the figure steps
of the eight clock rows. The same checkout then ran ``signoff run
signoff/pamba_fbc.toml --release``, which ended SIGNOFF PASS (31 checks,
with the 17 recorded figures) and exited with status 0 after 2526 s. CI of
779b514 passed 24 of 24 steps in 1281 s.

1.4 Open items
--------------

Release 1.4 is not signed off. The eight clock figures stay open under their
rows, each equal to its row: the timed switch runs at 4.6245 ns at ss and
ff, the root's phases at 4.62421 / 4.62950 / 4.62423 ns and the registers'
at 4.56312 / 4.59285 / 4.60294 ns, against half a ``sys_clk`` period
(4.6295 ns). The fixes of the leaves, the clock-pin slew and the reset
removal that the reviews of releases 1.1.1 and 1.2 ask for change the base
layout and were not part of this release.

2 Release 1.3
=============

Release 1.3 repairs the clock switch of release 1.2.1, which hung when a
change of ``clk_sel`` was withdrawn after the core had begun the switch. The
repair changes the RTL of the clock root and mode control, so the block is
laid out again from release 1.2.1's RTL with ECO 1's logic in it and the
flow, floorplan and constraints of release 1.1.1. Release 1.2.1 (section 3)
is the previous release.

2.1 Changes from release 1.2.1
------------------------------

The ports, the memory-port rules of release 1.2.1 and the start-up timing
are unchanged. The changes are listed below.

* Each side of the clock root synchronizes the core's committed
  ``target_sel`` beside ``clk_sel``, and follows ``clk_sel`` through
  start-up and ``target_sel`` from the first ``hold_sel`` it sees. The core
  and the root act on one decision, so a switch once begun completes, and a
  withdrawn change then gives a switch back (Pamba-FBC Interface, section
  6.3, and Specification, section 8.1).
* The core begins a switch only once ``hold_sel`` has been high for 16
  cycles, so every level of the root's handshake holds for 16 cycles, as the
  reasons of the constraints' cut hold checks say. A switch can therefore
  begin no earlier than 16 cycles after start-up or the last switch.
* ``target_sel`` reaches its synchronizers with the same bound and cut hold
  check as ``hold_sel``, and joins the handshake's crossing entry.
* The issue limit of 6 bursts and the stray rule stand in
  ``fbc_axi_writer``, and the stray runs in the testbench. ECO 1's patches,
  scripts, make steps and configuration stay in ``eco/`` and
  ``tools/eco.mk`` outside the build and CI, and run at commit 5612f6c.
* The testbench adds the ``withdraw`` run, also run at the end of
  ``switch``, and the netlist switch run takes 16 switches, two of them after
  withdrawn changes and two switches back.
* ``make report-reset-pulse`` gives the shortest ``rst_n`` pulse that the
  reset tree passes at ss, and Interface 7 asks for 1 ns.
* The documents correct or complete twelve points found when release 1.2.1
  was read at its ports: the lag of ``m_axi_bready`` behind ``stat_drained``,
  the start-up edge by the source's phase, the asynchronous inputs' delays,
  ``stat_clock_sel`` in test mode, ``tuser`` on a configuration beat,
  ``stat_idle`` after a beat that starts no tile, the latencies of
  ``stat_error`` and ``stat_frame_done``, the stopped source outside a
  switch, the shortest ``rst_n`` pulse, the first W beat and row-table writes
  of two frames to one address.
* The views of release 1.3 are kept in ``handoff/release_1.3/``. Those of
  releases 1.2.1 and 1.1.1 are no longer kept; commit 5612f6c builds them.

2.2 Layout
----------

The repaired RTL is laid out with the flow, floorplan and constraints of
release 1.1.1. Its clock figures meet every row that held release 1.1.1's
figures, and each improves on them: the root's phases 4.62421 / 4.62950 /
4.62423 ns and the registers' 4.56312 / 4.59285 / 4.60294 ns at ss / tt /
ff, and 4.6245 ns in the timed switch runs at ss and ff. The rows now hold
these figures. Insertion at ss is 3.745 / 3.783 ns in modes A and B and skew
0.355 / 0.236 / 0.172 ns, each under release 1.2.1's. The first form of the
repair, with a multiplexer ahead of the select synchronizers, fell under
three rows by up to 0.1 ps and failed the sign-off's crossing check; run 019
records it.

2.3 Sign-off run
----------------

Release 1.3 is the commit whose message begins "Release 1.3". Its figures
come from run 019, made from the built commit dd9bbb5, from which the
release commit differs in ``doc/``, ``runs/`` and ``README.md`` only.

A clean checkout of dd9bbb5 with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record`` in an empty environment. It ended SIGNOFF PASS for
``pamba_fbc`` (30 checks), the own checks closed with ``signoff: 17 passed,
0 failed, 4 open`` and ``signoff: 4 passed, 0 failed, 0 open``, and the run
exited with status 0 after 3901 s. The four open steps are the figure steps
of the eight clock rows. The same checkout then ran ``signoff run signoff/pamba_fbc.toml
--release``, which ended SIGNOFF PASS (31 checks, with the 17 recorded
figures) and exited with status 0 after 2325 s. CI of dd9bbb5 passed 24 of 24 steps in
1580 s.

2.4 Open items
--------------

Release 1.3 is not signed off. The eight clock figures stay open under their
rows: the timed switch runs at 4.6245 ns at ss and ff, the root's phases at
4.62421 / 4.62950 / 4.62423 ns and the registers' at 4.56312 / 4.59285 /
4.60294 ns, against half a ``sys_clk`` period (4.6295 ns). The fixes of the
leaves, the clock-pin slew and the reset removal that the reviews of
releases 1.1.1 and 1.2 ask for were not part of this release.

3 Release 1.2.1
===============

Release 1.2.1 is ECO 1 of release 1.2 made again on the same base, release
1.1.1, with the same logic. The revision keeps the port timing of release
1.1.1 that the integrator budgeted on, checks every kind of stray response,
and gates the ECO's layout in CI. The RTL, the flow and the constraints of
release 1.1.1 are unchanged and frozen, and ``make`` still builds that
release as the base. Release 1.2 (section 4) is the previous release.

3.1 Changes from release 1.2
----------------------------

The logic, the ports, registers, clock gates, scan cells and SRAMs, the
pins, the outline and the clocks are those of release 1.2. The changes are
listed below.

* The stray detector takes ``m_axi_bvalid`` and ``m_axi_bready`` from their
  port nets through a buffer of its own each, beside the input and the
  output buffer. In release 1.2 it took ``m_axi_bready`` from the
  register's own net, whose 250 um of new wire added 0.74 ns at ss to the
  clock-to-output, and ``m_axi_bvalid`` from the input buffer's output.
* The OR of the stray into ``error_pulse`` takes the place of that
  register's hold buffer instead of following it. The buffer stays as a
  load on the D net with its output open, since the patch removes no cell.
* ``make eco-arc-compare`` compares every port arc of the ECO's timing
  models with release 1.1.1's and fails on a move over 50 ps. Every arc is
  within it but those of ``m_axi_bresp`` (section 3.4).
* Pamba-FBC Interface, section 4.3, gives ``stat_error`` two cycles after a
  stray is taken and the rules of strays around reset. The ``switch`` run
  opens six parts with a reset each, and the first stray of each part is of
  its own kind, each held to that latency. ``latency100`` must reach exactly
  six outstanding bursts.
* The routing step of the ECO stops on a clock net among its nets, on any
  router marker of its own nets or cells and on an antenna fault that one
  diode does not mend, and the splice carries generated vias and diodes or
  stops. CI runs the flow gate on the ECO's layout.
* The goals were set from the revised patch and committed before its first
  session: at most 17 cells added (five cells and a diode on each routed
  net), none removed, resized or moved, and 12 nets routed again.
* The figure steps read their bars from ``checks/figure_bars.tsv``, and a
  figure at its rule with no row must fail.
* The views of release 1.2.1 are no longer kept; commit 5612f6c builds
  them and holds them in ``handoff/release_1.2.1/``. Those of release 1.2
  are built by commit e333036.

The ECO is recorded in run 018, and its scripts run at commit 5612f6c.

3.2 ECO revision
----------------

``eco/patch.tcl`` adds five cells to a copy of the base's final database,
each in a filler run beside the cells of its critical side, with every start
cell locked. An ``a21boi_1`` at the D pin of ``candidate_valid`` holds the
issue limit, as in release 1.2. A ``dlygate4sd3_1`` beside the input buffer
takes ``m_axi_bvalid`` from the port net, so that the stray's path is not the
shortest from the port, and a ``buf_2`` beside the output buffer takes
``m_axi_bready`` from the port net. An ``and2b_1`` beside the response FIFO's
gate gives ``m_axi_bvalid`` with no FIFO entry answered, and an ``a21o_1``
beside ``error_pulse`` ORs it, with ``m_axi_bready``, into the old next value
in the place of the hold buffer. Twelve nets change pins and are routed
again on met1 to met3 while every other wire is held.

3.3 Sign-off run
----------------

Release 1.2.1 is the commit whose message begins "Release 1.2.1". Its
figures come from run 018, made from the built commit 5612f6c, from which
the release commit differs in ``doc/``, ``runs/`` and ``README.md`` only.

A clean checkout of 5612f6c with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record`` in an empty environment. It ended SIGNOFF PASS for
``pamba_fbc`` (30 checks) and for ``pamba_fbc-eco1`` (31 checks, ``frozen``
and ``goals`` among them). The own checks closed with ``signoff: 15 passed,
0 failed, 4 open`` and ``eco: 15 passed, 0 failed, 4 open`` on the two
layouts, ``eco: 7 passed, 2 failed, 0 open`` for the ECO's own steps, and
``4 passed, 0 failed, 0 open`` after each sign-off, and the run exited with
status 2 after 7616 s. The two failed steps are those of section 3.4.

The ECO added 5 cells, removed, resized and moved none, and routed 12 nets
again, with no diode and no generated via; the goals allow 17, 0, 0, 0 and
12. Every clock figure of the ECO's layout was within 0.01 ps of the base's.
The worst setup slack at ss is +0.844 / +2.502 / +6.353 ns in modes A, B and
``shift``, the base's, and the worst hold slack +0.084 ns at ff. Every port
arc of the ECO's models is within 10 ps of release 1.1.1 but the
``m_axi_bresp`` arcs and three others under 20 ps (Pamba-FBC Integration
Notes, section 8.3). The ``switch`` run took its six strays, each the first
after a reset and each setting ``stat_error`` two cycles after it was taken,
and ``latency100`` reached a peak of 6 outstanding bursts. ``make
eco-bench-base`` saw every stray kind's check and the six-burst limit fail
on the base RTL, and the issue-cycle stray's check fail on the wrong stray
condition.

The same checkout then ran the release runs. ``signoff run
signoff/pamba_fbc_eco1.toml --release`` ended SIGNOFF PASS (32 checks, with
its 17 recorded figures, ``frozen`` and its goals) and exited with status 0
after 2668 s. ``signoff run signoff/pamba_fbc.toml --release`` then ended SIGNOFF
PASS (31 checks, with the 17 recorded figures) and exited with status 0
after 2995 s.

3.4 Open items
--------------

Release 1.2.1 is not signed off. Two of the ECO's own steps fail.

* The ``m_axi_bresp`` setup and hold arcs move by +196.20 / -177.39 ps at
  ss, +105.53 / -95.89 ps at tt and +39.14 / -33.78 ps at ff against release
  1.1.1, over the 50 ps of ``make eco-arc-compare``. The stray must be ORed
  into the only path from ``m_axi_bresp`` to ``error_pulse``, and no single
  cell that ORs two signals falls as fast as the hold buffer it replaces;
  merging the OR into the response-error gate would change 15 nets against
  the goal of 12 set before the first session (run 018).
* The ECO's netlist with its issue-limit gate bypassed is not refuted by the
  equivalence (``make test-eco-equiv-bypass``), which ends undecided: the two
  differ only with six bursts outstanding, and the proof finds no run that
  reaches that state.

The eight clock figures of release 1.2 (section 4.5) stay open under their
rows, since ECO 1 keeps the clock tree and its wiring.


4 Release 1.2
=============

Release 1.2 of Pamba-FBC is release 1.1.1 with ECO 1, which changes two rules
of the memory write port on the routed database of release 1.1.1. The RTL,
the flow and the constraints of release 1.1.1 are unchanged and frozen, and
``make`` still builds that release as the base of the ECO. Release 1.1.1
(section 4) is the previous release.

4.1 Changes from release 1.1.1
------------------------------

The ports, registers, clock gates, scan cells and SRAMs are those of release
1.1.1, and so are the pins, the outline and the clocks. The changes are listed
below.

* At most 6 bursts are outstanding, data and row-table writes together, in
  place of 8. The response FIFO keeps its 8 entries.
* A stray write response, taken while ``m_axi_awvalid`` is low and every
  issued burst has had its response, is discarded and sets ``stat_error``. It
  changes no count and completes no frame. A response in the issue cycle of a
  burst, with every earlier burst answered, is a stray, and the burst gets
  its own response later. Release 1.1.1
  discarded a stray without a flag, and the outcome was not specified. A
  stray offered in SWITCH or in reset waits until ``m_axi_bready`` rises.
* The views of release 1.2 are built from the ECO's layout. Commit e333036
  holds them in ``handoff/release_1.2/`` and those of release 1.1.1 in
  ``handoff/release_1.1.1/``. The new gates lie on the paths from
  ``m_axi_bvalid`` and ``m_axi_bresp``, so the timing arcs of those pins
  differ between the two sets.
* Each figure step holds the bar of its row as a floor, so a row under its
  bar fails, and the bad inputs lie 0.1 ps under each row. The clock check
  prints its phases at 0.01 ps or finer, and a pass within a figure's
  resolution is counted as open. Every closing line of ``make ci`` and
  ``make signoff`` counts its open steps.
* The documents now say that the trial bar of the clock tree at global route
  is logged and is not a stop, and that the placement estimate was not
  calibrated. The flow is frozen for ECO 1, so the stop waits for the next
  base release.

The port rules are given in Pamba-FBC Interface, section 4.3. The ECO is
recorded in run 017, and commit e333036 runs its scripts.

4.2 ECO method
--------------

``eco/rtl.patch`` and ``eco/tb.patch`` apply to a copy of ``rtl/`` and
``tb/`` in ``build/eco/src`` (``make eco-source``), and ``make eco-synth``
synthesizes the copy with the base's script and settings. ``eco/patch.tcl``
adds three gates to a copy of the base's final database, each in a run of
filler sites beside the cells of its slowest input, with every start cell
locked.
An ``a21boi_1`` at the D pin of ``candidate_valid`` also holds it low while
``outstanding[2]`` and ``outstanding[1]`` are both set. An ``and3b_1``
detects ``m_axi_bvalid`` and ``m_axi_bready`` with the response FIFO empty,
and an ``or2_1`` at the D pin of ``error_pulse`` adds that stray to the
error pulse.

The ten nets whose pins changed are routed again on met1 to met3, in a
session in which every other net is special wiring and which checks their
antennas (``eco/hold_nets.py``, ``eco/route.tcl``). ``eco/splice.py`` puts
their wiring into the patched DEF, ``eco/load.tcl`` makes it the database of
the base's own final stage, with its fill and checks, and the base's
extraction runs at every corner. ``make eco-equiv-layout`` proves the ECO's
routed netlist equal to the patched RTL.

4.3 Sign-off configuration
--------------------------

The ECO is signed off with ``signoff/pamba_fbc_eco1.toml`` (name
``pamba_fbc-eco1``). It includes the locked limits unchanged and keeps the
base's modes, corners, crossings and exceptions. Its ``[frozen]`` table starts
from the base's final DEF, keeps the ports, pins, pin order, outline, clock
tree and placement and the layers ``via3``, ``met4``, ``via4`` and ``met5``.
The frozen check does not count fillers as cells, so the fillers under the
new gates need no ``except`` entry. Its goals, set from the patch before its
first run, are at most 5 cells added, 15 removed, none resized or moved and
10 nets routed again. The clock figures
of the ECO's layout are held within 1 ps of the base's
(``make eco-clock-delta``).

The ECO's ``[[rebuilt]]`` entries compare the views that ``make
eco-handoff`` builds in ``build/eco/handoff`` with ``handoff/release_1.2/``,
and the base's compare its views with ``handoff/release_1.1.1/``. ``make
signoff`` builds the base, applies the ECO and signs off both configurations
one after the other, each with its own checks beside it.

The testbench keeps its twelve runs. The strays are offered in the
``switch`` run, which checks ``stat_error`` low before the first and high
within 8 cycles after it, and the memory model fails a run with more than 6
bursts open. ``make eco-bench-base`` runs the patched testbench on the base
RTL and passes only when ``switch`` fails on the ``stat_error`` check and
``latency100`` on the six-burst limit.

4.4 Sign-off run
----------------

Release 1.2 is the commit whose message begins "Release 1.2". Its figures
come from run 017, made from the built commit e333036, from which the
release commit differs in ``doc/``, ``runs/`` and ``README.md`` only.

A clean checkout of e333036 with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record`` in an empty environment. It built the base, applied
the ECO, and signed off both configurations, each with the project's own
checks beside and after it, and exited with status 0 after 134 minutes.
The sign-off ended SIGNOFF PASS for ``pamba_fbc`` (30 checks) and for
``pamba_fbc-eco1`` (31 checks, ``frozen`` among them). The own checks closed
with ``signoff: 15 passed, 0 failed, 4 open`` and ``eco: 15 passed, 0
failed, 4 open`` on the two layouts, ``eco: 6 passed, 0 failed, 0 open`` for
the ECO's own steps, and ``4 passed, 0 failed, 0 open`` after each sign-off.
The open steps are the figure steps of section 4.5.

The ECO added 3 cells, removed, resized and moved none, and routed 10 nets
again, and the ``[frozen]`` check passed 10 of 10 items. Every clock figure
of the ECO's layout was within 0.01 ps of the base's, over 92 figures
(``make eco-clock-delta``). The ECO's routed netlist was proved equal to the
patched RTL at 1740 compare points, and the base's routed netlist was
refuted against it. The ``switch`` run took 9 strays, one of them in an
issue cycle and one held in SWITCH and taken in DRAINED. ``make
eco-bench-base`` failed ``switch`` on "stat_error still low 8 cycles after a
stray response" and ``latency100``, the only run that opens seven or more
bursts on the base, on "7 bursts outstanding, at most 6 allowed". The
workload run gave 4.0 pixels a cycle with the limit of six bursts.

The worst setup slack at ss is +0.799 / +2.502 / +6.353 ns in modes A, B and
``shift`` (the base's +0.844 / +2.502 / +6.353 ns) and the worst hold slack
+0.084 ns at ff. The worst path in mode A runs from ``m_axi_bvalid`` to
``u_axi_writer.idle``, since the input buffer of ``m_axi_bvalid`` also drives
the stray detector, and the first setup value of that pin in the mode A
model at ss rose from 2.034 to 2.249 ns. The timing models agree with flat
timing within the tolerance (worst +10.6 ps, ``shift`` at ss). Power in mode
A at tt is 311.3 mW and the drop 0.72%, as on the base. The worst signal
slew at ss is now the stray detector's input from the ``m_axi_bready``
register, 0.688 ns against 0.75 ns.

The same checkout then ran the release runs. ``signoff run
signoff/pamba_fbc.toml --release`` ended SIGNOFF PASS (31 checks, with the
17 recorded figures) and exited with status 0 after 2829 s, and ``signoff
run signoff/pamba_fbc_eco1.toml --release`` ended SIGNOFF PASS (32 checks,
with its 17 recorded figures, ``frozen`` and its goals) and exited with
status 0 after 3115 s.

4.5 Open items
--------------

Release 1.2 is not signed off. The clock figures that release 1.1.1 left
open (section 5.2) stay open in release 1.2, each under its row of
``signoff/pending``, since ECO 1 keeps the clock tree and its wiring. At the
finer resolution the root's phase at tt, 4.62945 ns, is 0.05 ps short of
4.6295 ns and has a row too, so eight figures are open: the timed switch
pulses 4.6242 / 4.6243 ns (ss / ff), the root's phases 4.62388 / 4.62945 /
4.62408 ns and the register phases 4.55966 / 4.59239 / 4.59976 ns (ss / tt
/ ff). Each row holds the figure of the release 1.1.1
layout, the best built layout that met every bar. The layout of commit
19d662a was better at five of the seven figures, but its timed switch run at
ff missed the bar by 0.1 ps, and its figures are listed beside the rows. The
findings of the review of release 1.1.1 that change the base layout (the
leaf ECO's choice at one corner, the clock-pin slew at tt and the hand-sized
removal fix) wait for the next base release (Pamba-FBC Design Review,
findings M3, M4 and M6).

5 Release 1.1.1
===============

Release 1.1.1 of Pamba-FBC is commit 7dfb74b of the repository. It differs
from the built commit 144ffdc in ``doc/``, ``runs/`` and ``README.md``, which
hold the records and documents of the release, in
commit 21b968b, which changes only CI's case check (section 5.2), and in
commit 35141f1, which adds a row to ``tools/README.rst``. A clean
checkout of the built commit, built from an empty folder with
``make signoff SIGNOFF_ARGS=--record``, gave the routed block and its views,
ran the whole sign-off, which ended SIGNOFF PASS (30 checks passed, the lock among them), and ran the project's
own checks beside and after it, which closed with ``signoff: 19 passed, 0 failed`` and ``signoff: 4 passed, 0
failed``.
``make signoff`` ran to its end and exited with status 0. The
same checkout then ran the release run (``signoff run signoff/pamba_fbc.toml
--release``), which ended SIGNOFF PASS (31 checks,
with the 17 recorded figures) and exited with status 0. Both runs are recorded as run
016, and the clock work behind the release as run 015.

Release 1.1.1 is not signed off, because seven figures of the project's own
are open, each under its row (section 5.2). Every one of them is no worse
than the layout of run 013, which was the bar of this release, and the
steady phase at the combiner's output meets half a ``sys_clk`` period at tt.
Release 1.1 remained the previous release.

5.1 Changes from release 1.1
----------------------------

Release 1.1.1 differs from release 1.1 (commit 1ba289f, built 3b6cceb) in the
items below. The function, the ports, the SRAMs, the gated groups and the
outline are unchanged, and so are the RTL, the testbench and the case data.

* The tree's root driver stands in a site abutting the combiner, which the
  floorplan keeps by a hard blockage and the tree step fills before any
  legalization. Each input stage of the combiner stands beside its gate, and
  the combiner beside the ``sys_clk`` stage. The driver had been legalized
  91 um away, which slowed the combiner's falling edge at ss.
* The small clock gate leaves whose rising output lags at tt by more than
  10 ps become ``sdlclkp_4`` in an ECO stage on the routed database, measured
  on the layout's own extraction (88 of 635).
* The steady ``core_clk`` phases at the registers are held to half a
  ``sys_clk`` period, as at the combiner's output, and every row holds the
  figures of the release layout, no worse than those of run 013. The release
  1.1 figures must fail the slow-corner steps (``make test-figure-bars``).
* The timed switch bench accepts the old gate closing 2.5 or 3.5 cycles of
  the old source after ``hold_sel`` falls, the later when ``hold_sel`` reaches
  its synchronizer after the first falling edge, and fails any other.
* The core reset synchronizer's reset pins are timed in ``shift`` against
  ``scan_clk``, each behind two delay cells that an ECO stage adds to meet
  removal. The ``sys_clk`` and ``vid_clk`` synchronizers keep their disabled
  reset arcs in ``shift``, since ``test_mode`` closes their gates.
* The timing models take the slews at the clock combiner's output from all
  three of its input arcs, as flat timing does, and every arc is within the
  model check's tolerance.
* The own timing of the clock gates' enables is removed, since the
  sign-off's slack check times them in every mode and corner.
* ``tb/models/fbc_kit_cells.sv``, which the notes of release 1.1 gave as
  removed, is removed, and CI checks for Yosys, which the induction proofs
  need.
* The flow logs the tree's latest register clock pin at global route
  against a trial bar of 3.80 ns. The line is logged and is not a stop, and
  the placement estimate was not calibrated (section 6.1).
  ``make report-clock-root`` sweeps the combiner's input stage with the
  phases at the registers and the insertion delay in mode B.

5.2 Open items
--------------

Each open item is a row of ``signoff/pending``, which holds the figure of the
release layout (runs 015 and 016). Its step stays open while the measured
figure is no worse than the row's and fails when it is worse, and the run
behind the figure fails on every other rule. The bar is the figure of the
layout of run 013. The rows are given below, each against the rule of
4.6295 ns or more.

=============================  ==========  ==========
Row                            Figure      Bar
=============================  ==========  ==========
``switch-pulse-slow``          4.6242 ns   4.6049 ns
``switch-pulse-fast``          4.6243 ns   4.6240 ns
``clock-root-phase-slow``      4.6239 ns   4.6036 ns
``clock-root-phase-fast``      4.6241 ns   4.6236 ns
``clock-sink-phase-slow``      4.5597 ns   4.5491 ns
``clock-sink-phase-typical``   4.5924 ns   4.5908 ns
``clock-sink-phase-fast``      4.5998 ns   4.5970 ns
=============================  ==========  ==========

The steady phases reach half a ``sys_clk`` period only when a 50% source
passes the clock root and the tree with no duty distortion. At the root the
NAND3's falling edge lags at ss and its rising edge at ff, and no input stage
or combiner input was as good as ``clkinv_2`` on ``A`` at all three corners
(run 015). At the registers the leaf gates add -84 to +37 ps over the
corners, which no kit cell pairs.

CI of the built commit failed one step of 24, ``cases-check``, on the folder
of release 1.1 figures that the figure steps' bad input reads, since the
case generator does not make it. Commit 21b968b leaves that folder out of the
comparison; CI of a clean checkout of it passed 24 of 24 steps in 1312 s.

6 Release 1.1
=============

Release 1.1 of Pamba-FBC is commit 1ba289f of the repository. It
differs from the built commit 3b6cceb only in ``doc/``, ``runs/`` and
``README.md``, which hold the records and documents of the release. A clean
checkout of the built commit, built from an empty folder with
``make signoff SIGNOFF_ARGS=--record``, gave the routed block and its views,
ran the whole sign-off, which ended SIGNOFF PASS (30 checks passed, the lock
among them), and ran the project's own checks beside and after it, which
closed with ``signoff: 21 passed, 0 failed`` and ``signoff: 4 passed, 0
failed``. ``make signoff`` ran to its end and exited with status 0. The same
checkout then ran the release run (``signoff run signoff/pamba_fbc.toml
--release``), which ended SIGNOFF PASS (31 checks, with the 17 recorded
figures) and exited with status 0. Both runs are recorded as run 011.

Release 1.1 is not signed off, because seven figures of the project's own
are open, each under its row. They are ``switch-pulse-slow`` at 4.5974 ns
and ``switch-pulse-fast`` at 4.6236 ns, ``clock-root-phase-slow``,
``-typical`` and ``-fast`` at 4.5956, 4.6251 and 4.6233 ns, each against the
rule of 4.6295 ns or more, ``clock-sink-phase-slow`` at 4.5317 ns against
the 1.0.1 figure of 4.5363 ns, and ``model-arc-excess`` at 1.064 ps over the
model check's tolerance, where the rule allows none. Every check of the
sign-off command passed.

Release 1.1 gates the core's register groups, 300 latch clock gates for
23,407 of the 31,825 registers. On the workload in mode A at the typical
corner the block draws 312.7 mW, against 432.2 mW for release
1.0.1 and a goal of 330 mW.

6.1 Changes from release 1.0.1
------------------------------

Release 1.1 differs from release 1.0.1 (commit e41f351) in the items below.
The ports and their protocols are unchanged, and the locked testbench passes
unchanged on the gated RTL.

* Every group of 16 or more core registers with a common enable is clocked
  through a latch clock gate (``sky130_fd_sc_hd__sdlclkp_4``), whose ``GATE``
  pin takes the enable and ``SCE`` takes ``scan_en``. The 300 gates clock
  23,407 of the 31,825 registers. Where an enable needs the decode of a beat
  index or a write pointer, a register holds that decode, and
  ``make check-invariants`` proves it equal to what it stands for, so no
  enable is deeper than two levels of logic. Groups under 16, groups with a reset, the
  ingress skid and head registers and ``m_axi_wdata`` keep their enable
  flip-flops.
* Every leaf of the clock tree is a clock gate. Each RTL gate is copied once
  for every cluster of at most 8 of its registers within 150 um, which stands
  where the cluster's leaf buffer would, so the tree gains no stage. The plain
  registers and the SRAM clock pins hang on the same cell with its enable tied
  high, since its rise lags its fall at ss and so takes back the lag of the
  root driver. The tree holds 7,498 gates on 340 taps, and its balance reads
  both edges.
* ``make check-gate-timing`` times the gates' enables on the routed layout,
  setup at ss and hold at ff in every mode, as a step of ``make signoff``.
* ``sys_clk`` takes input ``A`` of the clock root's NAND3 in place of ``C``,
  the best of 12 variants timed on the 1.0.1 layout (run 012). On the
  release layout ``B`` gave a longer shortest phase at ss, but its own layout
  failed the timed switch run (run 014).
* A row of the project's own in ``signoff/pending`` now holds a measured
  figure and excuses that figure alone. The timed switch runs fail on every
  other rule, and figure steps judge the shortest switch pulse, the steady
  phases at the combiner's output and at the registers per corner, the
  model arcs and the clock gates' enable depth.
* ``make check-gate-enables`` holds every gate's test pin, clock and count in
  the synthesized netlist, and ``make gate-enable-depth`` its deepest enable.
* ``make report-power`` gives power and supply current by group, with the
  clock gates apart and the figures of 1.0.1 beside. It and
  ``make report-sram-corners`` are steps of ``make signoff``.
* The floorplan check holds the frozen outline and applies the 55% rule to
  the netlist that the outline was frozen on, with the gated netlist's
  utilization beside it.
* In ``shift``, ``rst_n`` is timed as a ``scan_clk`` input at 40% of the
  period with recovery and removal checks. The asynchronous inputs' fragment
  bounds it in modes A and B only, is timed with the pin's driver and
  transition, and is applied in a timing session by the model check.
* The port budgets count from the sign-off's mean clock arrival over every
  register. The timed switch runs delay their models by that figure at each
  corner, ``vid_clk`` by mode B's own, and the hand-off constraints stop with
  an error when no corner is named.
* The testbench files and the test cases stand in the sign-off's lock, and the
  unused kit-cell models of the testbench are removed.
* The arrays that the clock gates clock are declared as packed vectors, so
  the sign-off's ``rtl`` check reads the RTL.
* The equivalence check of the routed netlist has a second bad input, a gate
  next to an output register, which it must refute.

6.2 Open items
--------------

Each open item is a row of ``signoff/pending``. A row of the project's own
holds the figure of the release layout (run 011). Its step stays open while
the measured figure is no worse than the row's and fails when it is worse,
and the run behind the figure fails on every other rule. The rows are given
below.

.. list-table::
   :header-rows: 1
   :widths: 24 14 18 44

   * - Row
     - Figure
     - Rule
     - Item
   * - ``switch-pulse-slow``
     - 4.5974 ns
     - 4.6295 ns or more
     - Shortest ``core_clk`` phase of the timed switch run with the layout's
       ss delays
   * - ``switch-pulse-fast``
     - 4.6236 ns
     - 4.6295 ns or more
     - The same with the ff delays
   * - ``clock-root-phase-slow``
     - 4.5956 ns
     - 4.6295 ns or more
     - Shorter steady ``core_clk`` phase from ``sys_clk`` at the combiner's
       output at ss
   * - ``clock-root-phase-typical``
     - 4.6251 ns
     - 4.6295 ns or more
     - The same at tt
   * - ``clock-root-phase-fast``
     - 4.6233 ns
     - 4.6295 ns or more
     - The same at ff
   * - ``clock-sink-phase-slow``
     - 4.5317 ns
     - 4.5363 ns or more
     - Shortest steady ``core_clk`` phase from ``sys_clk`` at a register at
       ss, against the figure of the 1.0.1 layout
   * - ``model-arc-excess``
     - 1.064 ps
     - 0 ps over max(20 ps, 2%)
     - 30 input setup arcs of the ``shift`` models at ss differ from
       flat timing by more than the model check's tolerance.

The steady phases reach half a ``sys_clk`` period only when a 50% source
passes the clock root and the tree with no duty distortion. On the release
layout ``sys_clk`` on input ``B`` gave a shortest phase of 4.6081 ns over the
corners against 4.5956 ns on ``A``. The RTL with ``sys_clk`` on ``B`` gave
a layout whose timed switch run at ss failed the bench's gate-closing rule,
where ``clk_sel`` met its synchronizer inside the setup window, for a gain
of 10 ps at the root and 3 ps at the registers, so the root stays on ``A``
(run 014). At ss the tree takes 64 ps more off the root's low phase, and
the shortest register phase falls 4.6 ps under the 1.0.1 figure.

The equivalence of the routed netlist with the RTL gave no difference at any
of its 1740 compare points, with the tree's 5,639 gate copies folded into the
300 RTL gates and its 1,559 tied-high leaves made wires (``make
equiv-layout`` in the CI run of the built commit). The sign-off's ``rtl``
check compares the routed netlist with the RTL, and its ``equiv`` check
the routed netlist with the synthesized one.

7 Release 1.0.1
===============

Release 1.0.1 of Pamba-FBC is commit e41f351 of the repository. A clean
checkout of that commit, built from an empty folder with ``make signoff``,
gave the routed block and its views, passed the whole sign-off run (SIGNOFF
PASS, 30 checks) and ran the project's own checks beside it. It then
passed the release run (``signoff run signoff/pamba_fbc.toml --release``,
SIGNOFF PASS, 31 checks with the 17 recorded figures). Both runs are recorded as run 010.

Two items are open in ``signoff/pending``. With the layout's delays the
steady ``core_clk`` phases from ``sys_clk`` fall short of half a ``sys_clk``
period (4.6295 ns) by 0.5 ps at the clock root's output at ss and by 16.8 ps
at ff, and by up to 93 ps at the register clock pins. The timed switch runs
fail on this rule and pass every other check. Two of the project's own checks
therefore failed, and by the rule of release 1.1 the block was not signed off
on this release.

7.1 Changes from release 1.0
----------------------------

Release 1.0 (commit 9e78205) lacked the items below. The timed switch run at
ss failed at that commit, and the handshake assertion behind the three hold
false paths inside one clock came after it, so neither was part of its
release run.

* The clock root's combiner is now three inverters into a NAND3 in place of
  an OR3. With the layout's delays the OR3 gave ``core_clk`` from ``sys_clk``
  a 5.151 ns high and a 4.108 ns low phase at ss. The new combiner gives
  4.6300 and 4.6290 ns. This is the only change of the RTL.
* The timing models carry no arc on ``clk_sel`` and ``rst_n``. In 1.0 these
  arcs included the block's clock latency, up to 3.2 ns optimistic against
  the block's one-period bound. The bound now reaches the chip as
  ``pamba_fbc.async_inputs.sdc`` (Pamba-FBC Integration Notes, section 4.3).
* The constraints of each mode carry the reason beside every exception, and
  name the reference register of the port budgets at each corner, selected by
  ``pamba_fbc_corner``. The 1.0 files named one register for every corner,
  which left every port's hold slack at ff 7 ps off the sign-off's.
* Power and supply current are given at the fast corner beside the typical
  figures.
* ``make signoff`` now runs the timed switch runs at ss and ff, with the
  handshake assertion, and every bad input of the project's own checks that
  CI leaves out.

8 Views
=======

The release delivers the views below. The abstract, the nine timing models,
the three constraint files and the asynchronous inputs' constraints of
release 1.4 are kept in ``handoff/release_1.4/`` in the repository, and
those of release 1.3 in ``handoff/release_1.3/``. ``make handoff`` builds
every view of release 1.4 again from the committed files. Commit 5612f6c
builds the views of releases 1.2.1 and 1.1.1, and commit e333036 those of
release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Files
   * - Layout
     - ``pamba_fbc.gds``
   * - Abstract
     - ``pamba_fbc.lef``
   * - Timing models
     - ``pamba_fbc_mode_a_slow.lib`` to ``pamba_fbc_shift_fast.lib``, one for
       each of ``mode_a``, ``mode_b`` and ``shift`` at the slow, typical and
       fast corners
   * - Netlists
     - ``pamba_fbc.v`` and ``pamba_fbc.pwr.v`` (with supply pins)
   * - Parasitics
     - ``pamba_fbc.slow.spef``, ``pamba_fbc.typical.spef``,
       ``pamba_fbc.fast.spef``
   * - Constraints
     - ``pamba_fbc.mode_a.sdc``, ``pamba_fbc.mode_b.sdc``,
       ``pamba_fbc.shift.sdc``, and ``pamba_fbc.async_inputs.sdc`` for the
       chip, which bounds ``clk_sel`` in every mode and ``rst_n`` in modes A
       and B

Each view is checked against its own routed layout as Pamba-FBC Integration
Notes, section 2, describes.

9 Main figures
==============

The figures of release 1.4 (run 020) are given below beside those of
release 1.3 (run 019), whose layout release 1.4 keeps with the ECO of
section 1. Sign-off figures are the sign-off report's own, and the power by group
comes from ``make report-power`` on the same build.

.. list-table::
   :header-rows: 1
   :widths: 31 19 22 28

   * - Figure
     - Limit
     - Release 1.3 (run 019)
     - Release 1.4 (run 020)
   * - Setup slack at ss, mode A / B / shift
     - 0 ns or more
     - +0.700 / +2.531 / +5.782 ns
     - +0.700 / +2.518 / +5.779 ns
   * - Hold slack at ff / ss, every mode
     - 0 ns or more
     - +0.093 / +0.412 ns
     - +0.093 / +0.412 ns
   * - Clock gate enables, setup at ss / hold at ff
     - 0 ns or more
     - +2.531 (mode B, ``sys_clk`` gate); met at ff in every mode
     - +2.518 (mode B, ``sys_clk`` gate); met at ff in every mode
   * - Clock latency at ss, mode A, min / mean / max
     - 4.0 ns or less
     - 3.389 / 3.558 / 3.745 ns
     - 3.389 / 3.558 / 3.745 ns
   * - Clock latency at ss, mode B, min / mean / max
     - 4.0 ns or less
     - 3.427 / 3.596 / 3.783 ns
     - 3.427 / 3.596 / 3.783 ns
   * - Skew within ``core_clk``, ss / tt / ff
     - 0.6 ns or less
     - 0.355 / 0.236 / 0.172 ns
     - 0.355 / 0.236 / 0.172 ns
   * - Clock-pin slew at tt
     - 150 ps or less
     - 132.9 ps
     - 132.9 ps
   * - Shorter ``core_clk`` phase at the root's output, ss / tt / ff
     - 4.6295 ns or more
     - 4.62421 / 4.62950 / 4.62423 ns (open)
     - 4.62421 / 4.62950 / 4.62423 ns (open)
   * - Shortest ``core_clk`` phase at a register, ss / tt / ff
     - 4.6295 ns or more (1.1: the 1.0.1 figure)
     - 4.56312 / 4.59285 / 4.60294 ns (open)
     - 4.56312 / 4.59285 / 4.60294 ns (open)
   * - Shortest ``core_clk`` phase of the timed switch runs, ss / ff
     - 4.6295 ns or more
     - 4.6245 / 4.6245 ns (open)
     - 4.6245 / 4.6245 ns (open)
   * - Timing models, largest excess over the tolerance
     - 0 ps
     - 0 ps
     - 0 ps
   * - Power, mode A, tt, sign-off
     - 330 mW or less (goal)
     - 314.3 mW
     - 314.3 mW
   * - Power, mode A / mode B, tt (workload)
     - reported
     - 314.3 / 243.6 mW
     - 314.3 / 243.6 mW
   * - Supply current, mode A / mode B, tt
     - reported
     - 174.6 / 135.4 mA
     - 174.6 / 135.4 mA
   * - Power and current, mode A / mode B, ff
     - reported
     - 365.7 / 283.8 mW, 187.6 / 145.5 mA
     - 365.8 / 283.8 mW, 187.6 / 145.5 mA
   * - Static drop, VPWR / VGND
     - 3% or less
     - 0.73% / 0.73% (13.2 / 13.2 mV)
     - 0.73% / 0.73% (13.2 / 13.2 mV)
   * - Clock gates in the tree
     - reported
     - 7,613 on 355 taps
     - 7,613 on 355 taps
   * - Synthesized cells
     - 152,000 or fewer
     - 75,694
     - 75,962 (the layout: release 1.3's netlist, 75,694, and the ECO's five)
   * - Cell area, sign-off, and final utilization
     - reported
     - 1,542,534 um2, 60.7%
     - 1,542,632 um2, 60.7%
   * - Coverage, lines / branches
     - 90% or more
     - 99.8% / 98.9%
     - 99.8% / 98.9%
   * - Mutants caught, all / control
     - 26 of 30 / 14 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - DRC, LVS
     - clean
     - 0 markers, LVS clean
     - 0 markers, LVS clean

The two mutant survivors and the reason neither can change an output are given in Pamba-FBC
Specification, section 15.1.

10 Integration
==============

The chip must balance its clock tree against the measured latency of Pamba-FBC
Integration Notes, section 5, and not against the 4.0 ns cap or the latencies
of earlier releases. It must treat ``clk_sel`` as asynchronous in every mode and
``rst_n`` in modes A and B, and source ``pamba_fbc.async_inputs.sdc`` with the
block's instance, mode and corner. In ``shift`` it times ``rst_n`` as a
``scan_clk`` input against the block's 40% budget. It must set
``pamba_fbc_corner`` before it reads the block's constraints, which stop with
an error otherwise. Its supply grid must reach the feed points on the west and
east edges for the current of section 6 of those notes. It must take the
views of release 1.4 from ``handoff/release_1.4/`` together, since their
models and constraints carry the paths of ``started`` with its bound and cut
hold check and their ``pamba_fbc.async_inputs.sdc`` the internal delays of
``rst_n`` and ``clk_sel`` of release 1.4 (sections 2, 4.3 and 8.1 of those
notes). It must allow for at most 6 outstanding write bursts, read
``stat_error`` as also flagging a stray write response, keep ``rst_n`` low
for at least 1 ns, and keep both sources running from a change of ``clk_sel``
until ``stat_clock_sel`` equals it. Section 8 of those notes lists what
changed for the chip in releases 1.4, 1.3, 1.2.1, 1.2 and 1.1.1.

11 Open items and limitations
=============================

The items of section 1.4 are open. The limitations below apply.

* The SRAM macros have a typical view only, so every figure that touches an
  SRAM at ss or ff is an estimate.
* Power comes from the workload in mode A, and the mode B figure assumes the
  same work in every cycle. The SRAMs' share at ff is scaled from their
  typical figure, and the drop was not analysed at the fast corner's current.
* The two mutant survivors rest on the reasons of Pamba-FBC Specification,
  section 15.1, and on equal port traces in 12 bench runs on the RTL of the
  second attempt at release 1.1, which were not repeated on the release RTL.
* The leaf ECO was judged on the layout of commit 19d662a, where it made
  148 of 806 ``sdlclkp_2`` leaves larger and took the shortest register
  phase at tt from 4.5864 to 4.5964 ns, but put 0.083 ns on the latest
  register and took the skew at ss from 0.347 to 0.430 ns (run 015). On the
  layout of release 1.3, which release 1.4 keeps, it made 184 of 963
  larger, and that layout was not timed without it. The placement of the
  combiner's input stages was judged on the release 1.1.1 layout alone,
  and the register phase at tt keeps 2.0 ps over its bar.
* The root's steady phases move by a few tenths of a picosecond with the
  loads of the ``sys_clk`` port net and the combiner's output net, which the
  placement of nearby cells sets (runs 019 and 020). The rows hold the
  figures of release 1.3's layout, which release 1.4 keeps, and no rule of
  the flow holds those loads.
* No run stops a source during a switch, the netlist switch run starts a
  stopped source only in the cycle of the change, and no simulation puts a
  change of ``clk_sel`` within a setup time of an edge.
* The trial bar of the clock tree at global route is logged and is not a
  stop, and the placement estimate was not calibrated. The clock latency
  check holds the insertion limit on the extracted layout.
* Metal density was not checked, and the block has no metal fill.

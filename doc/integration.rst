.. ----------------------------------------------------------------------------
.. integration.rst : Pamba-FBC notes for chip integration
.. ----------------------------------------------------------------------------

==============================
Pamba-FBC Integration Notes
==============================

1 Block
=======

Pamba-FBC (``pamba_fbc``) is delivered as one flat hard block in sky130hd,
2970 x 2285 um, with eleven SRAM macros inside it. It runs from one of two
asynchronous source clocks, selected inside the block, and from a tester clock
in scan shift. Its function, ports and protocols are specified in Pamba-FBC
Specification and Pamba-FBC Interface, and these notes give only what the
chip needs at the boundary.

These notes are of release 1.4, whose clock root follows the core's
committed target once the core has left start-up, however late a stopped
source starts, so that a withdrawn change of ``clk_sel`` cannot hang a
switch. Its layout is release 1.3's routed layout with an ECO of five cells:
the clock tree, the clock root's gates and combiner and the pins are those
of release 1.3, and the arcs of the views move only by what the ECO's cells
and wires give (section 8.1).

Every measured figure below names the run that made it. Run 020 signed off
the layout of release 1.4. Figures named by run 019 are of release 1.3's
layout before the ECO, and figures named by an earlier run are of an
earlier layout and are given as such. Section 8 gives what changed for the
chip in releases 1.4, 1.3, 1.2.1, 1.2 and 1.1.1.

2 Deliverables
==============

The hand-off of release 1.4 is ``handoff/release_1.4/``, which holds the
abstract, the nine timing models and the constraints built from the routed
layout. ``make handoff`` builds every view below from that layout into
``build/handoff/``, the GDS, netlists and parasitics included, and the
sign-off compares the abstract, models and constraints with the committed
ones. The views of release 1.3 stay in ``handoff/release_1.3/``. The two
sets must not be mixed: the abstract is the same, but the models and
constraints of release 1.4 carry the start-up level's paths and exceptions.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - View
     - Content
     - Check
   * - GDS
     - Routed block with the standard-cell and SRAM layouts merged in
     - DRC and LVS of the sign-off run
   * - LEF (``pamba_fbc.lef``)
     - Abstract with the outline, the signal pins, the supply pins on met5
       and obstructions on li1 to met5 over the core
     - ``make check-abstract``: size, pin names, directions, shapes, edges and
       layers equal to the final DEF, met1 to met4 covered over the core,
       supply pins at every feed point, read back and placed without an error
       or warning, an access point on every signal pin. Five bad abstracts
       must fail it (``make test-abstract-check``).
   * - Liberty, nine models (``pamba_fbc_MODE_CORNER.lib``)
     - Timing model of each mode at the slow (ss, 1.60 V, 100 C), typical
       (tt, 1.80 V, 25 C) and fast (ff, 1.95 V, -40 C) corners, each written
       in a session of its own from that corner's parasitics
     - ``make check-models``: every arc of every pin against flat timing of
       the routed netlist with the same parasitics and constraints, and no arc
       on ``clk_sel``, nor on ``rst_n`` in modes A and B. ``make
       model-arc-excess`` holds the largest excess of an arc over the
       tolerance to zero. A slow model written with the
       fast parasitics must fail the excess step (``make test-model-check``),
       and a model with the 1.0 arcs on those pins must fail the check
       (``make test-model-check-async``).
   * - Netlist
     - Verilog of the routed block, with and without supply pins
     - Equivalence with the RTL (``make equiv-layout``), with the tree's
       gate copies folded into the 300 RTL gates and its tied-high leaves
       made wires (1740 compare points, 5,725 gate copies and 1,588 leaves, CI of commit dd9bbb5).
   * - SPEF
     - Parasitics of the routed block at each corner, extracted with the
       kit's maximum RC rules for the slow corner, nominal for the typical and
       minimum for the fast
     - Equal to the sign-off's own extraction
   * - SDC (``pamba_fbc.MODE.sdc``)
     - Constraints of ``mode_a``, ``mode_b`` and ``shift``, with the reason
       beside every exception. The port budgets refer to one register at each
       corner, which the file selects by ``pamba_fbc_corner``. A file read
       without ``pamba_fbc_corner``, or with an unknown corner, stops with an
       error (``make test-handoff-corner``).
     - ``make check-constraints``: each read back onto the routed netlist
       with no warning. Every port's worst setup (ss) and hold (ff) slack,
       each mode's worst slack and the endpoints that each kind of exception
       reaches equal the sign-off's within 2 ps. A file with one exception
       dropped must fail it (``make test-constraints-check-exception``).
   * - SDC (``pamba_fbc.async_inputs.sdc``)
     - Chip-level bound of ``clk_sel``, and of ``rst_n`` in modes A and B
       (section 4.3)
     - ``make check-models`` reads it with each model in a timing session, as
       a chip would. It must read without a warning on an object, leave no
       endpoint unconstrained, end each bound at the model pin and match the
       internal delays of flat timing.

The model check compares input setup and hold, clock to output and the clock
latency that each model carries, within 20 ps or 2% of the flat figure,
whichever is larger, and the internal delays of the asynchronous inputs'
fragment. It lists the path ends of ``clk_sel`` and ``rst_n`` in each mode
with the fragment applied. The results on the release 1.4 layout are given
below (run 020).

======  ====  ====================  ===========================
Mode    Arcs  Worst difference, ss  Worst difference, tt and ff
======  ====  ====================  ===========================
mode_a  688   +9.7 ps               +6.2 ps (tt), +3.3 ps (ff)
mode_b  688   +9.7 ps               +6.2 ps (tt), +3.2 ps (ff)
shift   693   +9.8 ps               +6.2 ps (tt), +3.3 ps (ff)
======  ====  ====================  ===========================

Every arc of the nine models is within the tolerance of 20 ps. The models
take the slews at the clock combiner's output from all three of its input
arcs, as flat timing does, where the models of release 1.1 took them from
the open input alone and came 21.8 ps early in ``shift`` at ss.

3 Clocks and reset
==================

3.1 Clocks
----------

The block takes the clocks below at its south edge. ``core_clk``, the clock of
every register and SRAM outside the clock root, is a glitch-free selection of
one of them, made inside the block. Each clock's setup uncertainty is given for
its own mode. In another mode a clock takes the larger of its own and that
mode's uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 44

   * - Port
     - Frequency
     - Period
     - Setup uncertainty
     - Use
   * - ``sys_clk``
     - 108 MHz
     - 9.259 ns
     - 0.28 ns
     - Core clock in mode A (``clk_sel`` = 0)
   * - ``vid_clk``
     - 74.25 MHz
     - 13.468 ns
     - 0.40 ns
     - Core clock in mode B (``clk_sel`` = 1), asynchronous to ``sys_clk``
   * - ``scan_clk``
     - 25 MHz
     - 40.0 ns
     - 1.0 ns
     - Core clock in scan shift (``test_mode`` = 1)

Hold uncertainty is 50 ps in every mode. The clocks must meet these
conditions at the boundary:

* The source that ``clk_sel`` names must run when ``rst_n`` rises.
* ``clk_sel`` must be stable from the assertion of ``rst_n`` until the ports
  open, which is at the 25th rising edge of the selected source after
  ``rst_n`` rises if ``rst_n`` rises while the source is low, and the 24th if
  it rises while the source is high (one edge later if ``rst_n`` rises within
  a setup time of a falling edge of the source). The block then runs on the
  clock that ``clk_sel`` names, and no edge of the other source reaches the
  core.
* Both ``sys_clk`` and ``vid_clk`` must run during a switch, from the change
  of ``clk_sel`` until ``stat_clock_sel`` equals it. Outside a switch the
  other source may stop.
* ``sys_clk`` and ``vid_clk`` may run in scan test. They never clock the core
  while ``test_mode`` is 1.
* The source clocks should have a 50% duty cycle. The root driver abuts the
  combiner, every leaf of the clock tree is a clock gate, and the balance
  reads both edges. The steady phases of ``core_clk`` from ``sys_clk`` at
  the combiner's output and the shortest phase at a register clock pin are
  given below (``make check-clock`` on the layout of release 1.4, run 020,
  read at 0.01 ps, equal to release 1.3's of run 019), with the shortest at
  a register of release 1.2.1 beside them (run 018).

======  =========================  ======================  ===============================
Corner  Root output, high / low    Shortest at a register  Shortest at a register, 1.2.1
======  =========================  ======================  ===============================
ss      4.63479 / 4.62421 ns       4.56312 ns              4.55966 ns
tt      4.62950 / 4.62950 ns       4.59285 ns              4.59239 ns
ff      4.62423 / 4.63477 ns       4.60294 ns              4.59976 ns
======  =========================  ======================  ===============================

Without delays, the shortest ``core_clk`` pulse in 18 switches, three of
them after withdrawn changes and three switches back, the last two to a
``vid_clk`` started at the change, is 4.6295 ns against half a
``sys_clk`` period (4.6295 ns), including switches where an edge of one
source falls within 0.5 ns of an edge of the other. With the layout's
delays, the switch runs hold every switch phase to the steady phase of its
source, and their shortest ``core_clk`` phase is 4.6245 ns at ss and at ff
(run 020).
A phase under 4.6295 ns at the combiner's output, at a register or in a timed
switch run is an open item of the release, given with its figure in
Pamba-FBC Release Notes, section 1.4.

3.2 Reset
---------

``rst_n`` is active low and asserts asynchronously. It is released through a
two-stage synchronizer in each of the three domains of the block. In test mode
the core's synchronizer is bypassed, and in scan shift ``rst_n`` is a
``scan_clk`` input (section 4.3). It is also the reset of the memory link, so
the memory side of the AXI4 port must be reset by the same ``rst_n``. While
``rst_n`` is low, ``s_axis_tready``,
``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` are 0 and a burst in
progress is abandoned. The block has no reset of one clock domain alone. After
reset the block discards pixel beats until a configuration packet and a start
of frame have been taken.

3.3 Mode switch
---------------

The display subsystem switches all its blocks together, and must use the
following sequence with ``drain_req``, which is synchronous to the current
core clock source:

1. Assert ``drain_req``.
2. Wait for ``stat_drained`` = 1. The block then accepts no beat, has completed
   every burst it had begun and collected every response, and offers nothing
   on the memory port.
3. Change ``clk_sel`` and move the neighbouring blocks to the new clock, with
   both sources running. ``stat_drained`` is 0 while the block switches.
4. Wait until ``stat_clock_sel`` equals ``clk_sel`` and ``stat_drained`` is 1
   again.
5. Release ``drain_req``. The block opens its ports on the new clock.

``drain_req`` must be held through steps 3 and 4. A change of ``clk_sel``
without ``drain_req`` is also carried out, but then the neighbours cannot see
when the ports are idle. A change that is withdrawn before ``stat_clock_sel``
equals it gives either a drain without a switch or a switch and a switch
back, as Pamba-FBC Interface, section 6.3 gives.

4 Ports
=======

4.1 Pins
--------

Every signal port is listed below with its edge, layer, span and clock. Inputs
are given 40% and outputs 50% of the core clock period of the mode (section
4.2). Signals inside the block route on met1 to met4.

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 7 20 14 22

   * - Port
     - Width
     - Dir.
     - Edge
     - Span (um), met3 east and west, met2 south
     - Clock
     - Budget
   * - ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``
     - 1, 2, 1
     - in
     - West
     - y = 1210.1 to 1224.3
     - core
     - Input, 40%
   * - ``s_axis_tdata``
     - 96
     - in
     - West
     - y = 1229.1 to 1685.4
     - core
     - Input, 40%
   * - ``s_axis_tready``
     - 1
     - out
     - West
     - y = 1690.1
     - core
     - Output, 50%
   * - ``m_axi_awaddr``, ``m_axi_awlen``, ``m_axi_awsize``, ``m_axi_awburst``, ``m_axi_awvalid``
     - 32, 8, 3, 2, 1
     - out
     - East
     - y = 942.8 to 1036.7
     - core
     - Output, 50% (``m_axi_awburst`` is constant 2'b01)
   * - ``m_axi_awready``
     - 1
     - in
     - East
     - y = 948.9
     - core
     - Input, 40%
   * - ``m_axi_wdata``, ``m_axi_wstrb``, ``m_axi_wlast``, ``m_axi_wvalid``
     - 128, 16, 1, 1
     - out
     - East
     - y = 1038.7 to 1335.2
     - core
     - Output, 50%
   * - ``m_axi_wready``
     - 1
     - in
     - East
     - y = 1042.8
     - core
     - Input, 40%
   * - ``m_axi_bvalid``, ``m_axi_bresp``
     - 1, 2
     - in
     - East
     - y = 1339.3 to 1343.3
     - core
     - Input, 40%
   * - ``m_axi_bready``
     - 1
     - out
     - East
     - y = 1337.2
     - core
     - Output, 50%
   * - ``scan_in``
     - 16
     - in
     - South
     - x = 1233.0 to 1302.5
     - ``scan_clk``
     - Input, 40% in shift
   * - ``stat_clock_sel``, ``stat_drained``, ``stat_error``, ``stat_frame_done``, ``stat_idle``
     - 5
     - out
     - South
     - x = 1307.1 to 1326.0
     - core
     - Output, 50%
   * - ``clk_sel``, ``rst_n``
     - 1, 1
     - in
     - South
     - x = 1330.5, 1335.2
     - asynchronous, ``rst_n`` on ``scan_clk`` in shift
     - Section 4.3, ``rst_n`` input 40% in shift
   * - ``test_mode``
     - 1
     - in
     - South
     - x = 1339.8
     - static
     - None
   * - ``sys_clk``, ``vid_clk``, ``scan_clk``
     - 3
     - in
     - South
     - x = 1344.3, 1349.0, 1353.5
     - clock
     - Section 3.1
   * - ``drain_req``
     - 1
     - in
     - South
     - x = 1358.2
     - core
     - Input, 40%
   * - ``scan_en``
     - 1
     - in
     - South
     - x = 1362.8
     - ``scan_clk``
     - Input, 40% in shift, 0 in operation
   * - ``scan_out``
     - 16
     - out
     - South
     - x = 1367.3 to 1436.8
     - ``scan_clk``
     - Output, 50% in shift

"Core" means the clock that drives ``core_clk`` in the mode: ``sys_clk`` in
mode A, ``vid_clk`` in mode B and ``scan_clk`` in shift.

4.2 Timing budgets
------------------

Each budget is referred to the mean clock arrival over every register of the
mode's core clock, as the sign-off measures it. A register's arrival is that of
its active edge at its clock pin, midway between the early and the late
arrival with the 5% derates, and the clock gates and SRAM macros are left
out. The block's constraints name the register nearest that mean at each
corner as the reference of their input and output delays. The budgets of each
mode are given below. Minimum delays are 0 ns, inputs are driven by a
``sky130_fd_sc_hd__buf_4`` and outputs carry 10 fF.

=============  ============  =========  ======================  =======================
Mode           Core clock    Period     Input delay (40%)       Output delay (50%)
=============  ============  =========  ======================  =======================
``mode_a``     ``sys_clk``   9.259 ns   3.704 ns                4.630 ns
``mode_b``     ``vid_clk``   13.468 ns  5.387 ns                6.734 ns
``shift``      ``scan_clk``  40.0 ns    16.0 ns                 20.0 ns
=============  ============  =========  ======================  =======================

The mean arrival of each mode and corner on the routed layout of release 1.4
is given below (sign-off, run 020).
The timing models carry the block's clock latency, so a chip that times the
block with them counts its own budget of a port from the same figure. Release
1.0.1 documented the mean at its 441 port registers instead, 3.345 ns in mode
A at ss, while its constraints and the sign-off already counted from the mean
over every register.

==========  ============  ==========  ==========  ==========
Mode        Clock         ss          tt          ff
==========  ============  ==========  ==========  ==========
``mode_a``  ``sys_clk``   3.380 ns    1.920 ns    1.317 ns
``mode_b``  ``vid_clk``   3.416 ns    1.943 ns    1.334 ns
``shift``   ``scan_clk``  3.395 ns    1.932 ns    1.328 ns
==========  ============  ==========  ==========  ==========

Every output comes straight from a register, and no ready signal depends
combinationally on a valid. The worst slack of the routed block of release
1.4, from the sign-off report of run 020, and the worst slack at an input
and an output port against these budgets, from the constraints check of the
same run, are given below.

======  =========  ===============  ================  =========
Mode    Setup, ss  Input setup, ss  Output setup, ss  Hold, ff
======  =========  ===============  ================  =========
mode_a  +0.700 ns  +0.975 ns        +1.449 ns         +0.093 ns
mode_b  +2.518 ns  +3.377 ns        +3.433 ns         +0.093 ns
shift   +5.779 ns  +8.653 ns        +16.099 ns        +0.093 ns
======  =========  ===============  ================  =========

The worst input setup in modes A and B is at ``m_axi_wready``, and in
``shift`` at ``clk_sel``, whose bound there is the one-period bound of
section 4.3. The paths behind the worst slacks are named in the records of
runs 019 and 020. In ``shift`` the input setup includes ``rst_n``, which is a
``scan_clk`` input there (section 4.3). In release 1.0.1 the worst setup slack of ``shift`` was
the one-period bound of ``rst_n``, which ``shift`` no longer has.

4.3 Asynchronous inputs
-----------------------

``clk_sel`` is asynchronous in every mode, and ``rst_n`` in modes A and B.
Inside the block each is taken by a two-stage synchronizer, and its paths are
bounded to one ``sys_clk`` period (9.259 ns) from the port, clock latency not
counted. The timing models carry no arc on a pin where it is bounded, since a
clocked arc would count the block's clock latency into that bound. The bound
reaches the chip as constraints instead: ``pamba_fbc.async_inputs.sdc`` of the
hand-off gives, for each bounded pin, mode and corner, the block's internal delay from
the pin to its farthest synchronizer and the
``set_max_delay -ignore_clock_latency`` that the chip's own path to the pin
must meet, which is one ``sys_clk`` period less that delay. The internal delay
is timed with the pin driven by a ``sky130_fd_sc_hd__buf_4``, as the block's
constraints drive it, so the first cells see a real transition. The chip sets
``pamba_fbc_instance``, ``pamba_fbc_mode`` and ``pamba_fbc_corner`` before it
sources the file, which stops with an error where one of them is missing or
unknown. OpenSTA warns that the model pin is no valid endpoint, since the model
has no arc there, and still ends the bound at the pin. The internal delays of
the fragment handed off with release 1.4 are given below. ``clk_sel`` ends at
the ``vid_clk`` side's select synchronizer, and ``rst_n`` at the core reset
synchronizer, behind its two delay cells.

========================  ==========  ==========  ==========
Pin and modes             ss          tt          ff
========================  ==========  ==========  ==========
``clk_sel``, every mode   0.2467 ns   0.1354 ns   0.0894 ns
``rst_n``, modes A and B  2.4094 ns   1.3817 ns   0.9144 ns
========================  ==========  ==========  ==========

In test mode ``rst_n`` acts on the core flops directly. In ``shift`` it is
therefore a ``scan_clk`` input with the input budget of section 4.2, the
models of ``shift`` carry its recovery and removal arcs against ``scan_clk``,
and the fragment sets nothing on it. Its release reaches the three reset
synchronizers asynchronously in ``shift`` too, and test mode bypasses the
core's, so the recovery and removal arcs of the ``sys_clk`` and ``vid_clk``
synchronizers, whose gates ``test_mode`` closes, are disabled in that mode
only. The core's synchronizer runs on ``scan_clk`` in ``shift`` and its reset
pins are timed, each behind two delay cells that meet removal. On
the routed layout of run 020 ``rst_n`` keeps +15.74 ns of
recovery slack at the core flops at ss and +0.40 ns of removal slack at ff,
at the core synchronizer (``make check-constraints``). ``test_mode`` is static and has no arc. ``scan_en`` and ``scan_clk`` have
no arc in the models of modes A and B, where case analysis holds them.

5 Clock latency
===============

The tree of each neighbouring block is balanced against the latency below,
not against the 4.0 ns cap. The clock latency check measured the late arrival
at every register and SRAM clock pin with the 5% late derate, each mode and
corner on its own extracted parasitics (run 020). The check reports the clock
pins of the clock gates apart from the registers. The cap binds in modes A and
B, and skew within ``core_clk`` is limited to 0.6 ns in every mode.

======  ======  ========  ========  ========  ========
Mode    Corner  Minimum   Mean      Maximum   Skew
======  ======  ========  ========  ========  ========
mode_a  ss      3.389 ns  3.558 ns  3.745 ns  0.355 ns
mode_a  tt      1.893 ns  2.022 ns  2.129 ns  0.236 ns
mode_a  ff      1.288 ns  1.387 ns  1.460 ns  0.172 ns
mode_b  ss      3.427 ns  3.596 ns  3.783 ns  0.355 ns
mode_b  tt      1.918 ns  2.047 ns  2.154 ns  0.236 ns
mode_b  ff      1.306 ns  1.405 ns  1.478 ns  0.172 ns
shift   ss      3.403 ns  3.572 ns  3.759 ns  0.355 ns
shift   tt      1.905 ns  2.034 ns  2.141 ns  0.236 ns
shift   ff      1.299 ns  1.398 ns  1.470 ns  0.172 ns
======  ======  ========  ========  ========  ========

The latencies of release 1.1 were 3.472, 3.655 and 3.845 ns (minimum, mean
and maximum) in mode A at ss, and the tree of each neighbouring block must be
balanced again against the figures above. The port budgets count from the
mean arrival of section 4.2, which takes the early and the late arrival with
their derates and so lies below the late means of this table. The timing
models carry the clock latency of their port registers, so a chip that times
with them sees the same figures.

6 Supply and power
==================

6.1 Supply pins
---------------

The block has one supply, ``VPWR`` and ``VGND`` at 1.8 V, which also feeds the
SRAMs. The supply pins are on met5, at both ends of every met5 strap on the
west and east edges: 82 feed points of ``VPWR`` and 84 of ``VGND``. The straps
are 3.20 um wide at a pitch of 54.40 um, offset 27.20 um. The chip grid must
reach these pins on both edges, and no supply pin stands on the north or south
edge.

6.2 Power and drop
------------------

The power of the block on the testbench's workload is given below for the
release 1.4 layout at the typical and fast corners, from ``make report-power``
on the release build (run 020), with the totals of release 1.0.1 (run 008)
beneath. The activity is that of the release sign-off's power check, a
gate-level simulation of the workload test in mode A at 108 MHz on the
release netlist. Mode B was not simulated. It carries the same work in every
``core_clk`` cycle at 74.25 MHz, scaled from the mode A workload, and a
clock pin keeps its measured activity per ``core_clk`` cycle like the data
pins, so the clock pins behind the gates are not taken as always running.
Each SRAM
adds the 8 mW that the specification allows for it in IR analysis to what its
typical view gives.

The kit has a typical view only of the SRAMs. At the fast corner their share
is the typical view's figure at 1.8 V with its dynamic power and the 8 mW
allowance scaled by (1.95 / 1.8)^2, so it is an estimate.

The following table gives the power by group in mW and the supply current.
The clock tree group holds the trunk, the delay cells of the balance and the
clock root, and the clock gates group every gate of the tree, the copies of
the 300 core gates and the leaves with their enable tied high.

===============================  =========  =========  =========  =========
Group                            Mode A tt  Mode B tt  Mode A ff  Mode B ff
===============================  =========  =========  =========  =========
Supply                           1.80 V     1.80 V     1.95 V     1.95 V
SRAMs, views and 8 mW allowance  141.0      124.5      165.4      146.0
Clock tree and clock root        43.7       30.0       49.8       34.2
Clock gates                      44.6       30.7       54.3       37.3
Registers                        54.9       37.7       63.4       43.6
Other logic                      30.2       20.7       32.9       22.7
Total                            314.3      243.6      365.8      283.8
Supply current                   174.6 mA   135.4 mA   187.6 mA   145.5 mA
Total, release 1.0.1             432.2      325.1      499.3      376.1
Supply current, release 1.0.1    240.1 mA   180.6 mA   256.0 mA   192.9 mA
===============================  =========  =========  =========  =========

The typical corner is ``tt_025C_1v80`` with ``7_final.typical.spef``, and the
fast corner ``ff_n40C_1v95`` (-40 C) with ``7_final.fast.spef``. The chip grid
must be sized for 187.6 mA, mode A at the fast corner, through
the feed points of section 6.1.

Static IR drop on each rail is limited to 3% of 1.8 V, which is 54 mV. The
block is flat, so it owns the whole of that share, from its feed points to its
cells and macros. At the mode A typical power of the release 1.4 layout
(314.3 mW), run 020 measured 13.2 mV (0.73%) on ``VPWR`` and on ``VGND``. Release 1.0.1 gave 19.0 mV on ``VPWR`` at 432.1 mW. The drop was not
analysed at the fast corner's current. The drop of the chip grid up to the
feed points adds to it and must be budgeted at the chip level.

7 Test
======

Scan test uses the ports below. In operation ``test_mode`` and ``scan_en`` must
be 0, and ``scan_in`` is ignored.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Use in test
   * - ``test_mode``
     - Held at 1 for the whole test. It gates ``scan_clk`` onto the core,
       closes the other two sources, holds every SRAM chip select inactive and
       lets ``rst_n`` act on the core flops directly.
   * - ``scan_en``
     - Shift enable of the mux-scan flops and test enable of every core clock
       gate, timed at 40% of the ``scan_clk`` period
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - One input and one output of each of the 16 chains
   * - ``scan_clk``
     - 25 MHz shift clock

The chains are stitched by location after placement, and their order is
written with the final views. The 16 chains hold 31,804
registers, 1987 to 1989 each, and the scan shift simulation of the routed
netlist passes all of them (run 020). Every core clock gate is open while
``scan_en`` is 1, so a shift clocks every register on the chains, and in
capture each gate follows its own enable. The registers of the clock root and both stages of every synchronizer
into the core are off the chains, and the SRAMs are not reached by scan. In
test mode the ports open with the 18th rising edge of ``scan_clk`` after
``rst_n`` rises. ``test_mode`` is static during a test. It may rise in
operation while ``scan_clk`` is low, and the core then stops with no short
pulse.

8 Changes
=========

8.1 Release 1.4
---------------

Release 1.4 keeps the ports, pins, their sides, spans and layers, the
outline, the supply feed points, the clocks, the modes, the port budgets,
the memory-port rules and the layout of release 1.3, with an ECO of five
cells near the clock root and the mode control. For the chip:

* A change of ``clk_sel`` withdrawn after the core has begun a switch gives
  the switch and the switch back of Pamba-FBC Interface, section 6.3, also
  when the new source was stopped until the change. Release 1.3 could hang
  there until ``rst_n`` when that source started in the cycle of the change
  or one cycle before, with ``drain_req`` and ``stat_drained`` at 1.
* The conditions on the sources of section 3.1 are unchanged: both must run
  from a change of ``clk_sel`` until ``stat_clock_sel`` equals it, also
  through a switch back, and outside a switch the other source may stop.
* The abstract of ``handoff/release_1.4/`` equals release 1.3's. The
  models and constraints carry the paths of ``started`` and its bound and
  cut hold check, and the chip takes them and
  ``pamba_fbc.async_inputs.sdc`` of release 1.4 together. The internal delay
  of ``rst_n`` at ss grows from 2.4086 to 2.4094 ns and that of ``clk_sel``
  from 0.2466 to 0.2467 ns (section 4.3).
* The clock latency of section 5, the port budgets of section 4.2 and the
  clock figures of section 3.1 equal release 1.3's at the precision given
  there; the latest register at ss is 0.02 ps later in mode A and 0.09 ps in
  mode B (run 020).
* Power in mode A at the typical corner is 314.3 mW and the largest current,
  mode A's at the fast corner, 187.6 mA, as in release 1.3.

8.2 Release 1.3
---------------

Release 1.3 keeps the ports, pins, their sides, spans and layers, the
outline, the supply feed points, the clocks, the modes, the port budgets and
the memory-port rules of release 1.2.1. The layout is new, so every arc of
the views of ``handoff/release_1.3/`` differs from release 1.2.1's, and they
replace release 1.2.1's together. For the chip:

* A change of ``clk_sel`` withdrawn before ``stat_clock_sel`` has followed it
  gives a drain without a switch or a switch and a switch back, as Pamba-FBC
  Interface, section 6.3, gives by cycles at the ports. Release 1.2.1 could
  hang in a switch there until ``rst_n``.
* A switch begins no earlier than 16 cycles after the end of start-up or of
  the last switch. In the sequence of Interface 6.1, a change of ``clk_sel``
  made as soon as ``stat_drained`` rises after a switch waits 12
  cycles more before its switch begins.
* Both sources must run from a change of ``clk_sel`` until
  ``stat_clock_sel`` equals it, also through a switch back.
* ``rst_n`` must stay low for at least 1 ns (Interface, section 7).
* The internal delays of the asynchronous inputs, which
  ``pamba_fbc.async_inputs.sdc`` of release 1.3 carries, are 2.4086 ns for
  ``rst_n`` and 0.2466 ns for ``clk_sel`` at ss; section 4.3 gives those of
  release 1.4.
* The clock latency of section 5 moves by up to 0.02 ns, and every figure of
  section 3.1 is at least that of release 1.2.1.
* Power in mode A at the typical corner is 314.3 mW, against 311.3 mW, and
  the largest current, mode A's at the fast corner, is 187.6 mA, against
  185.8 mA.

8.3 Release 1.2.1
-----------------

Release 1.2.1 keeps the logic of release 1.2 and the pins, their sides, spans
and layers, the outline, the supply feed points, the clocks, the modes and
the port budgets of release 1.1.1. ECO 1 now takes ``m_axi_bvalid`` and
``m_axi_bready`` from their port nets through buffers of its own, and
``make eco-arc-compare`` at commit 5612f6c compares every arc of the
models of release 1.2.1 with those of release 1.1.1 (run 018). Every arc
is within 50 ps but the setup and hold arcs of ``m_axi_bresp``, whose only
path into the block now passes the OR of the stray response (run 018). The arcs that move by more than 10 ps are given
below, in ps; each figure holds for ``mode_a``, ``mode_b`` and ``shift``
alike, and for both bits of ``m_axi_bresp`` within 0.03 ps.

=====================  ===============  ===============  ========  ========  ========
Pin                    Arc              Table            ss        tt        ff
=====================  ===============  ===============  ========  ========  ========
``m_axi_bresp[1:0]``   setup, rising    fall_constraint  +196.20   +105.53   +39.14
``m_axi_bresp[1:0]``   hold, rising     fall_constraint  -177.39   -95.89    -33.78
``m_axi_wdata[55]``    clock to output  cell_rise        +10.77    under 10  under 10
clock pin              minimum period   fall_constraint  under 10  +19.16    under 10
=====================  ===============  ===============  ========  ========  ========

A chip that budgeted ``m_axi_bresp`` on release 1.1.1 must allow for the
larger setup value at ss and tt. The hold values fall, which leaves more
hold margin. The ``m_axi_bvalid`` and ``m_axi_bready`` arcs are within
10 ps of release 1.1.1, where release 1.2 moved them by up to 0.215 and
0.74 ns. The models, the abstract and the constraints of release 1.2.1
(no longer kept, built by commit 5612f6c) replace those of release 1.2
together.

8.4 Release 1.2
---------------

Release 1.2 keeps the pins, their sides, spans and layers, the outline, the
supply feed points, the clocks, the modes and the port budgets of release
1.1.1. What changes for the chip is listed below.

* At most 6 write bursts are outstanding in place of 8 (Pamba-FBC Interface,
  section 4.3). At a response latency of 100 cycles the port still carries
  about 0.83 beats a cycle, above the 0.76 of raw tiles (Pamba-FBC
  Specification, section 13.3).
* A stray write response, one taken while ``m_axi_awvalid`` is low and every
  issued burst has had its response, sets ``stat_error``. Release 1.1.1
  discarded it without a flag. A memory side that keeps to AXI4 sends no
  stray, so a raised ``stat_error`` can now also mean one that does not.
* ECO 1 puts a gate on the paths from ``m_axi_bvalid`` and ``m_axi_bresp``
  into the AXI writer's registers. The setup and hold arcs of those pins in
  the timing models of release 1.2 therefore differ from those of release
  1.1.1, and the models, the abstract and the constraints of
  ``handoff/release_1.2/`` (no longer kept, built by commit e333036) had to
  replace those of release 1.1.1 together.
* The clock tree and its wiring are those of release 1.1.1. ``make signoff``
  holds every clock figure of the ECO's layout within 1 ps of the base's, so
  the neighbouring trees are balanced against the latencies of section 5 as
  before.

8.5 Release 1.1.1
-----------------

The ports, their protocols, the outline, the pin sides and spans and the
supply feed points were those of release 1.1, and the RTL was unchanged. What
changed for the chip is listed below. The changes of release 1.1 from 1.0.1
are given in Pamba-FBC Release Notes, section 6.1.

* The clock tree is built again, with the root driver beside the combiner
  and a part of the small leaf gates made larger. The latency in mode A at
  ss falls from 3.845 to 3.762 ns at the latest register, and the
  neighbouring trees must be balanced against the latencies of section 5.
* The steady ``core_clk`` phases are nearer half a ``sys_clk`` period at every
  corner (section 3.1). At tt the combiner's output is 0.05 ps short of it
  (4.62945 ns), which release 1.1.1 printed as 4.6295 ns and counted as met.
* Power in mode A at the typical corner is 311.3 mW, against 312.7 mW, and
  the largest current is mode A's at the fast corner, 185.8 mA.
* In ``shift`` the core's reset synchronizer is timed against ``scan_clk``
  behind delay cells, so the models of ``shift`` carry the same ``rst_n``
  arcs with new figures (section 4.3).
* The timing models now take the slews of the clock combiner as flat timing
  does, and every arc is within 20 ps of it. The models, the constraints and
  the asynchronous inputs' fragment are written again from the new layout
  and must all be replaced together.

9 Limitations
=============

The limitations below apply to every view and figure of the release.

* The kit has only a typical view of the two SRAM macros. The slow and fast
  corners read it with a 10% derate, so every path into or out of an SRAM, in
  the block and in its models, is an estimate at those corners. Timed again
  with the macro scaled by the standard cells' own ratio between corners
  (1.653 at ss, 0.681 at ff), the SRAM paths of the release 1.4 layout keep a
  least setup margin of +2.331 ns and a least hold margin of
  +0.171 ns (run 020), an analysis beside the sign-off.
* Power rests on the workload of the testbench in mode A and on the typical
  SRAM view. The mode B figure carries the same activity per ``core_clk``
  cycle at the lower frequency, and the SRAMs' share at ff is scaled from
  their typical figure. Glitch power and the slow corner are not counted.
* With the layout's delays the steady ``core_clk`` phases fall short of
  half a ``sys_clk`` period (section 3.1), by up to 5.3 ps at the clock
  root's output and up to 66.4 ps at a register. Each shortfall is an open item
  of the release with its figure.
* In ``shift`` the reset synchronizers of the ``sys_clk`` and ``vid_clk``
  halves of the clock root take ``rst_n`` with no bound and no recovery or
  removal check (section 4.3), since ``test_mode`` closes their gates.
* Metal density was not checked, and the block has no metal fill.

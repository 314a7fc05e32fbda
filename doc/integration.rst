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

Every measured figure below names the run that made it. The sign-off figures
come from the whole sign-off run of release 1.0 (run 009 in the project's run
records), the clock figures from the clock latency check and the power figures
from the workload power report, each on the same routed layout.

2 Deliverables
==============

``make handoff`` builds the views below from the routed database into
``build/handoff/``, and ``make signoff`` builds and checks them before the
sign-off run. The abstract, the timing models and the constraints of the
release are also kept under ``handoff/``, and the sign-off compares them with
the ones just built.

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
     - ``make check-models``: every arc against flat timing of the routed
       netlist with the same parasitics and constraints. A slow model written
       with the fast parasitics must fail it (``make test-model-check``).
   * - Netlist
     - Verilog of the routed block, with and without supply pins
     - Proved equal to the RTL (``make equiv-layout``)
   * - SPEF
     - Parasitics of the routed block at each corner, extracted with the
       kit's maximum RC rules for the slow corner, nominal for the typical and
       minimum for the fast
     - Equal to the sign-off's own extraction
   * - SDC (``pamba_fbc.MODE.sdc``)
     - Constraints of ``mode_a``, ``mode_b`` and ``shift``
     - ``make check-constraints``: each read back onto the routed netlist
       with no warning, and within 2 ps of the sign-off's worst setup and hold
       slack of its mode

The model check compares input setup and hold, clock to output and the clock
latency that each model carries, within 20 ps or 2% of the flat figure,
whichever is larger. The results on the release layout are given below.

========  ===========  =====================  =====================================
Mode      Arcs         Worst difference, ss   Worst difference, tt and ff
========  ===========  =====================  =====================================
mode_a    682          +12.2 ps               +6.8 ps (tt), +3.7 ps (ff)
mode_b    682          +11.8 ps               +6.7 ps (tt), +3.7 ps (ff)
shift     688          +12.0 ps               +6.8 ps (tt), +3.8 ps (ff)
========  ===========  =====================  =====================================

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
  ``rst_n`` rises (one edge later if ``rst_n`` rises within a setup time of a
  falling edge of the source). The block then runs on the clock that
  ``clk_sel`` names, and no edge of the other source reaches the core.
* Both ``sys_clk`` and ``vid_clk`` must run during a switch, from the change
  of ``clk_sel`` until ``stat_clock_sel`` equals it.
* ``sys_clk`` and ``vid_clk`` may run in scan test. They never clock the core
  while ``test_mode`` is 1.
* The source clocks should have a 50% duty cycle. The OR gate of the clock
  root rises faster than it falls, and at ss it stretches the high phase of
  ``core_clk`` by 1.04 ns at its output (55.6% duty from ``sys_clk``), as the
  timed switch simulation measured.

Without delays, no ``core_clk`` pulse is shorter than half a ``sys_clk``
period (4.6295 ns) in twelve switches, including switches where an edge of
one source falls within 0.5 ns of an edge of the other. With the layout's
delays, no switch phase is shorter than the steady phase of its source.

3.2 Reset
---------

``rst_n`` is active low and asserts asynchronously. It is released through a
two-stage synchronizer in each of the three domains of the block. It is also
the reset of the memory link, so the memory side of the AXI4 port must be reset
by the same ``rst_n``. While ``rst_n`` is low, ``s_axis_tready``,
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
when the ports are idle (Pamba-FBC Interface, section 6.3).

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
     - asynchronous
     - Section 4.3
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

Each budget is referred to the mean clock arrival at the block's port
registers. The budgets of each mode are given below. Minimum delays are 0 ns,
inputs are driven by a ``sky130_fd_sc_hd__buf_4`` and outputs carry 10 fF.

=============  ============  =========  ======================  =======================
Mode           Core clock    Period     Input delay (40%)       Output delay (50%)
=============  ============  =========  ======================  =======================
``mode_a``     ``sys_clk``   9.259 ns   3.704 ns                4.630 ns
``mode_b``     ``vid_clk``   13.468 ns  5.387 ns                6.734 ns
``shift``      ``scan_clk``  40.0 ns    16.0 ns                 20.0 ns
=============  ============  =========  ======================  =======================

Every output comes straight from a register, and no ready signal depends
combinationally on a valid. The worst slack of the routed block against these
budgets, from run 009, is given below.

========  ===========================  ===========================  ======================
Mode      Setup, ss (internal)         Output setup, ss             Hold, ff
========  ===========================  ===========================  ======================
mode_a    +0.695 ns                    +1.390 ns                    +0.109 ns
mode_b    +2.531 ns                    +3.375 ns                    +0.109 ns
shift     +6.455 ns                    +16.041 ns                   +0.109 ns
========  ===========================  ===========================  ======================

4.3 Asynchronous inputs
-----------------------

``clk_sel`` and ``rst_n`` are asynchronous. Inside the block each is taken by
a two-stage synchronizer, and its paths are bounded to one ``sys_clk`` period
(9.259 ns) from the port, clock latency not counted. The timing models give
these two ports setup and recovery arcs that include the block's clock latency,
which makes them up to 3.2 ns optimistic against that bound. The chip must
treat both as asynchronous and cut their arcs at the top, with the same
bound on the wire from its own source to the pin. ``test_mode`` is static and
has no arc. ``scan_en`` and ``scan_clk`` have no arc in the models of modes A
and B, where case analysis holds them.

5 Clock latency
===============

The tree of each neighbouring block is balanced against the latency below,
not against the 4.0 ns cap. The clock latency check measured the late arrival
at every register and SRAM clock pin with the 5% late derate, each mode and
corner on its own extracted parasitics. The cap binds in modes A and B, and
skew within ``core_clk`` is limited to 0.6 ns in every mode.

========  ========  =========  =========  =========  =========
Mode      Corner    Minimum    Mean       Maximum    Skew
========  ========  =========  =========  =========  =========
mode_a    ss        3.359 ns   3.501 ns   3.684 ns   0.325 ns
mode_a    tt        1.874 ns   1.995 ns   2.125 ns   0.251 ns
mode_a    ff        1.277 ns   1.366 ns   1.446 ns   0.169 ns
mode_b    ss        3.353 ns   3.495 ns   3.678 ns   0.325 ns
mode_b    tt        1.872 ns   1.993 ns   2.123 ns   0.251 ns
mode_b    ff        1.276 ns   1.366 ns   1.445 ns   0.169 ns
shift     ss        3.297 ns   3.439 ns   3.622 ns   0.325 ns
shift     tt        1.841 ns   1.962 ns   2.092 ns   0.251 ns
shift     ff        1.256 ns   1.345 ns   1.425 ns   0.169 ns
========  ========  =========  =========  =========  =========

The port registers alone arrive at a mean of 3.333 ns in mode A and 3.328 ns
in mode B at ss, with 0.130 ns of skew among them (run 009). The timing models
carry the clock latency of their port registers, so a chip that times with
them sees the same figures.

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
1.0.1 layout at the typical and fast corners, from run 008 (``make
report-power``). The activity is that of the sign-off's power check, a
gate-level simulation of the workload test in mode A (6310 cycles at
108 MHz) on the 1.0.1 netlist. Mode B was not simulated. It carries the same
work in every ``core_clk`` cycle at 74.25 MHz, scaled from the mode A
workload. Each SRAM adds the 8 mW that the specification allows for it in IR
analysis to what its typical view gives.

The kit has a typical view only of the SRAMs. At the fast corner their share
is the typical view's figure at 1.8 V with its dynamic power and the 8 mW
allowance scaled by (1.95 / 1.8)^2, so it is an estimate.

The following table gives the power by group in mW and the supply current.

==================================  =========  =========  =========  =========
Group                               Mode A tt  Mode B tt  Mode A ff  Mode B ff
==================================  =========  =========  =========  =========
Supply                              1.80 V     1.80 V     1.95 V     1.95 V
SRAMs, views and 8 mW allowance     141.0      124.6      165.4      146.1
Clock tree                          80.1       55.2       92.0       63.4
Registers                           175.9      121.2      203.2      140.0
Other logic                         32.9       22.6       36.1       24.8
Total                               429.8      323.5      496.8      374.4
Supply current                      238.8 mA   179.7 mA   254.8 mA   192.0 mA
==================================  =========  =========  =========  =========

The typical corner is ``tt_025C_1v80`` with ``7_final.typical.spef``, and the
fast corner ``ff_n40C_1v95`` (-40 C) with ``7_final.fast.spef``. The registers
draw the most, 93% of it at their clock pins. The chip grid must be sized for
254.8 mA, mode A at the fast corner, through the feed points of section 6.1.

Static IR drop on each rail is limited to 3% of 1.8 V, which is 54 mV. The
block is flat, so it owns the whole of that share, from its feed points to its
cells and macros. At the mode A typical power of the release 1.0 layout
(432.0 mW), run 009 measured 18.9 mV (1.05%) on ``VPWR`` and 18.7 mV (1.04%)
on ``VGND``, both near the clock taps at the middle of the block. The drop was
not analysed at the fast corner's current. The drop of the chip grid up to the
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
     - Shift enable of the mux-scan flops, timed at 40% of the ``scan_clk``
       period
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - One input and one output of each of the 16 chains
   * - ``scan_clk``
     - 25 MHz shift clock

The chains are stitched by location after placement, and their order is
written with the final views. The 16 chains hold 31,774 registers, 1985 or
1986 each, and the scan shift simulation of the routed netlist passes all of
them. The registers of the clock root and both stages of every synchronizer
into the core are off the chains, and the SRAMs are not reached by scan. In
test mode the ports open with the 18th rising edge of ``scan_clk`` after
``rst_n`` rises. ``test_mode`` is static during a test. It may rise in
operation while ``scan_clk`` is low, and the core then stops with no short
pulse.

8 Limitations
=============

The limitations below apply to every view and figure of the release.

* The kit has only a typical view of the two SRAM macros. The slow and fast
  corners read it with a 10% derate, so every path into or out of an SRAM, in
  the block and in its models, is an estimate at those corners. Timed again
  with the macro scaled by the standard cells' own ratio between corners
  (1.653 at ss, 0.681 at ff), every SRAM path keeps positive slack, the least
  +1.471 ns (run 007).
* Power rests on the workload of the testbench in mode A and on the typical
  SRAM view. The mode B figure carries the same activity per ``core_clk``
  cycle at the lower frequency.
* The timing models give ``clk_sel`` and ``rst_n`` arcs that include internal
  clock latency (section 4.3).

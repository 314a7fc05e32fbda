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
come from the whole sign-off run of release 1.0.1 (run 010 in the project's
run records), the clock figures from the clock latency check and the power
figures from the workload power report, each on the same routed layout.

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
     - ``make check-models``: every arc of every pin against flat timing of
       the routed netlist with the same parasitics and constraints, and no arc
       on ``clk_sel``, nor on ``rst_n`` in modes A and B. ``make
       model-arc-excess`` holds the largest excess of an arc over the
       tolerance to its row of open figures. A slow model written with the
       fast parasitics must fail the excess step (``make test-model-check``),
       and a model with the 1.0 arcs on those pins must fail the check
       (``make test-model-check-async``).
   * - Netlist
     - Verilog of the routed block, with and without supply pins
     - Proved equal to the RTL (``make equiv-layout``)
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
with the fragment applied. The results on the release layout are given below.

========  ===========  =====================  =====================================
Mode      Arcs         Worst difference, ss   Worst difference, tt and ff
========  ===========  =====================  =====================================
mode_a    688          +18.5 ps               +12.7 ps (tt), +8.4 ps (ff)
mode_b    688          +15.0 ps               +10.3 ps (tt), +6.6 ps (ff)
shift     694          -18.7 ps               -13.0 ps (tt), -9.1 ps (ff)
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
* The source clocks should have a 50% duty cycle. The clock root's combiner
  rises and falls in about equal times. The steady phases of ``core_clk``
  from ``sys_clk`` at its output and the shortest phase at a register clock
  pin are given below (``make check-clock``, run 010).

=======  ========================  =========================
Corner   Root output, high / low   Shortest at a register
=======  ========================  =========================
ss       4.6300 / 4.6290 ns        4.5363 ns
tt       4.6175 / 4.6415 ns        4.5501 ns
ff       4.6118 / 4.6472 ns        4.5708 ns
=======  ========================  =========================

Without delays, no ``core_clk`` pulse is shorter than half a ``sys_clk``
period (4.6295 ns) in twelve switches, including switches where an edge of
one source falls within 0.5 ns of an edge of the other. With the layout's
delays, no switch phase is shorter than the steady phase of its source, but
the steady phases themselves fall short of 4.6295 ns at the root's output by
0.5 ps at ss and 16.8 ps at ff, and by up to 93 ps at the registers. These
shortfalls are open items of the release.

3.2 Reset
---------

``rst_n`` is active low and asserts asynchronously. It is released through a
two-stage synchronizer in each of the three domains of the block. In test mode
the core's synchronizer is bypassed, and in scan shift ``rst_n`` is a
``scan_clk`` input (section 4.3). It is also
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
mode's core clock, as the sign-off measures it. Each register counts with the
arrival of its active edge at its clock pin, midway between the early and the
late arrival with the 5% derates, and the clock gates and SRAM macros are left
out. The block's constraints name the register nearest that mean at each corner as the
reference of their input and output delays. The budgets of each mode are given
below. Minimum delays are 0 ns, inputs are driven by a
``sky130_fd_sc_hd__buf_4`` and outputs carry 10 fF.

=============  ============  =========  ======================  =======================
Mode           Core clock    Period     Input delay (40%)       Output delay (50%)
=============  ============  =========  ======================  =======================
``mode_a``     ``sys_clk``   9.259 ns   3.704 ns                4.630 ns
``mode_b``     ``vid_clk``   13.468 ns  5.387 ns                6.734 ns
``shift``      ``scan_clk``  40.0 ns    16.0 ns                 20.0 ns
=============  ============  =========  ======================  =======================

The mean arrival of each mode and corner on the routed layout is given below.

==========  ============  ==========  ==========  ==========
Mode        Clock         ss          tt          ff
==========  ============  ==========  ==========  ==========
``mode_a``  ``sys_clk``   3.492 ns    1.977 ns    1.352 ns
``mode_b``  ``vid_clk``   3.536 ns    2.005 ns    1.371 ns
``shift``   ``scan_clk``  3.488 ns    1.981 ns    1.357 ns
==========  ============  ==========  ==========  ==========

Every output comes straight from a register, and no ready signal depends
combinationally on a valid. The worst slack of the routed block, from the
sign-off report of run 010, and the worst slack at an input and an output port
against these budgets, from the constraints check of the same run, are given
below.

========  ==================  ==================  ==================  ==============
Mode      Setup, ss           Input setup, ss     Output setup, ss    Hold, ff
========  ==================  ==================  ==================  ==============
mode_a    +0.626 ns           +0.922 ns           +1.353 ns           +0.097 ns
mode_b    +2.509 ns           +3.328 ns           +3.338 ns           +0.097 ns
shift     see run 011         see run 011         +16.005 ns          +0.101 ns
========  ==================  ==================  ==================  ==============

The worst setup slack of mode A is a reset recovery path inside the block, and
of mode B a clock gate's enable in the clock root. In run 010 the worst setup
slack of ``shift`` was the one-period bound of ``rst_n``, which ``shift`` no
longer has (section 4.3). The worst hold slack is at ``scan_in[3]`` in every
mode.

4.3 Asynchronous inputs
-----------------------

``clk_sel`` is asynchronous in every mode, and ``rst_n`` in modes A and B.
Inside the block each is taken by a two-stage synchronizer, and its paths are
bounded to one ``sys_clk`` period (9.259 ns) from the port, clock latency not
counted. The timing models carry no arc on a pin where it is bounded, since a
clocked arc would count the block's clock latency into that bound. The bound
reaches the chip as constraints instead: ``handoff/pamba_fbc.async_inputs.sdc``
gives, for each bounded pin, mode and corner, the block's internal delay from
the pin to its farthest synchronizer and the
``set_max_delay -ignore_clock_latency`` that the chip's own path to the pin
must meet, which is one ``sys_clk`` period less that delay. The internal delay
is timed with the pin driven by a ``sky130_fd_sc_hd__buf_4``, as the block's
constraints drive it, so the first cells see a real transition. The chip sets
``pamba_fbc_instance``, ``pamba_fbc_mode`` and ``pamba_fbc_corner`` before it
sources the file, which stops with an error where one of them is missing or
unknown. OpenSTA warns that the model pin is no valid endpoint, since the model
has no arc there, and still ends the bound at the pin. The internal delays of
the routed layout are given below.

========================  ==========  ==========  ==========
Pin and modes             ss          tt          ff
========================  ==========  ==========  ==========
``clk_sel``, every mode   0.4299 ns   0.2306 ns   0.1514 ns
``rst_n``, modes A and B  0.7223 ns   0.3890 ns   0.2515 ns
========================  ==========  ==========  ==========

In test mode ``rst_n`` acts on the core flops directly. In ``shift`` it is
therefore a ``scan_clk`` input with the input budget of section 4.2, the
models of ``shift`` carry its recovery and removal arcs against ``scan_clk``,
and the fragment sets nothing on it. Its release reaches the three reset
synchronizers asynchronously in ``shift`` too, and test mode bypasses the
core's, so their recovery and removal arcs are disabled in that mode only. On
the routed layout of run 011 ``rst_n`` keeps +15.70 ns of recovery and
+1.52 ns of removal slack at the core flops at ss, and +20.37 and +0.50 ns at
ff. ``test_mode`` is static and has no arc.
``scan_en`` and ``scan_clk`` have no arc in the models of modes A and B,
where case analysis holds them.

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
mode_a    ss        3.380 ns   3.547 ns   3.664 ns   0.283 ns
mode_a    tt        1.916 ns   2.036 ns   2.105 ns   0.189 ns
mode_a    ff        1.308 ns   1.401 ns   1.450 ns   0.141 ns
mode_b    ss        3.374 ns   3.541 ns   3.658 ns   0.283 ns
mode_b    tt        1.911 ns   2.031 ns   2.100 ns   0.189 ns
mode_b    ff        1.304 ns   1.397 ns   1.446 ns   0.141 ns
shift     ss        3.279 ns   3.446 ns   3.563 ns   0.283 ns
shift     tt        1.858 ns   1.978 ns   2.047 ns   0.189 ns
shift     ff        1.268 ns   1.361 ns   1.409 ns   0.141 ns
========  ========  =========  =========  =========  =========

The port budgets count from the mean arrival of section 4.2, which takes the
early and late arrivals with their derates and so lies below the late means of
this table. The timing models carry the clock latency of their port registers,
so a chip that times with them sees the same figures.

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

The power of the block on the testbench's workload is given below for the 1.0.1
layout at the typical and fast corners, from run 008 (``make report-power``) on
the release build (run 010, commit e41f351). The activity is that of the
release sign-off's power check, a gate-level simulation of the workload test in
mode A (6310 cycles at 108 MHz) on the 1.0.1 netlist. Mode B was not simulated.
It carries the same work in every ``core_clk`` cycle at 74.25 MHz, scaled from
the mode A workload. Each SRAM adds the 8 mW that the specification allows for
it in IR analysis to what its typical view gives.

The kit has a typical view only of the SRAMs. At the fast corner their share
is the typical view's figure at 1.8 V with its dynamic power and the 8 mW
allowance scaled by (1.95 / 1.8)^2, so it is an estimate.

The following table gives the power by group in mW and the supply current.

==================================  =========  =========  =========  =========
Group                               Mode A tt  Mode B tt  Mode A ff  Mode B ff
==================================  =========  =========  =========  =========
Supply                              1.80 V     1.80 V     1.95 V     1.95 V
SRAMs, views and 8 mW allowance     141.0      124.5      165.4      146.1
Clock tree                          81.4       56.1       93.5       64.5
Registers                           175.9      121.2      203.2      140.0
Other logic                         33.9       23.3       37.1       25.5
Total                               432.2      325.1      499.3      376.1
Supply current                      240.1 mA   180.6 mA   256.0 mA   192.9 mA
==================================  =========  =========  =========  =========

The typical corner is ``tt_025C_1v80`` with ``7_final.typical.spef``, and the
fast corner ``ff_n40C_1v95`` (-40 C) with ``7_final.fast.spef``. The registers
draw the most, 93% of it at their clock pins. The chip grid must be sized for
256.0 mA, mode A at the fast corner, through the feed points of section 6.1.

Static IR drop on each rail is limited to 3% of 1.8 V, which is 54 mV. The
block is flat, so it owns the whole of that share, from its feed points to its
cells and macros. At the mode A typical power of the release 1.0.1 layout
(432.1 mW), run 010 measured 19.0 mV (1.06%) on ``VPWR`` and 18.7 mV (1.04%)
on ``VGND``, both near the clock tree at the middle of the block. The drop was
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
  (1.653 at ss, 0.681 at ff), every SRAM path of the release 1.0 layout kept
  positive slack, the least +1.471 ns (run 007). That analysis was not
  repeated on the 1.0.1 layout.
* Power rests on the workload of the testbench in mode A and on the typical
  SRAM view. The mode B figure carries the same activity per ``core_clk``
  cycle at the lower frequency, and the SRAMs' share at ff is scaled from
  their typical figure.
* With the layout's delays the steady ``core_clk`` phases fall short of half a
  ``sys_clk`` period, by up to 18 ps at the clock root's output and 93 ps at
  the registers (section 3.1). These are open items of the release.
* In ``shift`` the three reset synchronizers take ``rst_n`` with no bound and
  no recovery or removal check (section 4.3). The core flops' checks against
  ``scan_clk`` hold the same net.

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

2 Deliverables
==============

``make handoff`` builds the views below into ``build/handoff/`` from the routed
database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - Routed block with the standard-cell and SRAM layouts merged in
   * - LEF
     - Abstract with the outline, the signal pins and the supply pins
   * - Liberty
     - Timing model of the block at the slow (ss, 1.60 V, 100 C), typical
       (tt, 1.80 V, 25 C) and fast (ff, 1.95 V, -40 C) corners
   * - Netlist
     - Verilog of the routed block, with and without supply pins
   * - SPEF
     - Parasitics of the routed block at each corner, extracted with the
       kit's maximum RC rules for the slow corner, nominal for the typical
       and minimum for the fast
   * - SDC
     - Constraints of each mode, ``mode_a``, ``mode_b`` and ``shift``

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

No ``core_clk`` pulse is shorter than half a ``sys_clk`` period (4.6295 ns),
which the netlist switch simulation checks on every switch.

3.2 Reset
---------

``rst_n`` is active low and asserts asynchronously. It is released through a
two-stage synchronizer in each of the three domains of the block. It is also
the reset of the memory link, so the memory side of the AXI4 port must be reset
by the same ``rst_n``. While ``rst_n`` is low, ``s_axis_tready``,
``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` are 0 and a burst in
progress is abandoned. The block has no reset of one clock domain alone.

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

4.1 Timing budgets
------------------

Each input is given 40% and each output 50% of the core clock period of the
mode, referred to the mean clock arrival at the block's port registers. The
budgets of each mode are given below. Minimum delays are 0 ns, inputs are
driven by a ``sky130_fd_sc_hd__buf_4`` and outputs carry 10 fF.

=============  ============  =========  ======================  =======================
Mode           Core clock    Period     Input delay (40%)       Output delay (50%)
=============  ============  =========  ======================  =======================
``mode_a``     ``sys_clk``   9.259 ns   3.704 ns                4.630 ns
``mode_b``     ``vid_clk``   13.468 ns  5.387 ns                6.734 ns
``shift``      ``scan_clk``  40.0 ns    16.0 ns                 20.0 ns
=============  ============  =========  ======================  =======================

The budgets hold for ``s_axis_*``, ``m_axi_*``, ``stat_*``, ``drain_req``,
``scan_in`` and ``scan_out``, and for ``scan_en`` in ``shift``. Every output
comes straight from a register, and no ready signal depends combinationally on
a valid. ``clk_sel`` and ``rst_n`` are asynchronous, and their paths inside
the block are bounded to one ``sys_clk`` period (9.259 ns). ``test_mode`` is
static.

4.2 Pins
--------

Pins are placed by side and by interface, as given below.

=========  ====================  =======  =====  ==============================
Edge       Span                  Layer    Pins   Ports
=========  ====================  =======  =====  ==============================
West       y = 1210 to 1690 um   met3     101    ``s_axis_*``
East       y = 943 to 1343 um    met3     198    ``m_axi_*``
South      x = 1233 to 1437 um   met2     45     Clocks, control, test, status
=========  ====================  =======  =====  ==============================

The south group holds ``sys_clk``, ``vid_clk``, ``scan_clk``, ``clk_sel``,
``drain_req``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
``scan_out`` and ``stat_*``. Signals inside the block route on met1 to met4.

5 Supply
========

The block has one supply, ``VPWR`` and ``VGND`` at 1.8 V, which also feeds the
SRAMs. The supply pins are on met5, one at each end of every met5 strap on the
west and east edges. The straps are 3.20 um wide at a pitch of 54.40 um,
offset 27.20 um. The chip grid must reach these pins on both edges, and no
supply pin stands on the north or south edge.

Static IR drop on each rail is limited to 3% of 1.8 V, which is 54 mV. The
block is flat, so it owns the whole of that share, from its feed points to its
cells and macros. The drop of the chip grid up to the feed points adds to it
and must be budgeted at the chip level.

6 Clock insertion delay
=======================

The insertion delay from the clock ports to every register and SRAM clock pin
is limited to 4.0 ns in modes A and B, judged at the slow corner with the 5%
late derate. The trees of the neighbouring blocks are built to match that
figure, so the chip must treat 4.0 ns as the block's latency. Skew within
``core_clk`` is limited to 0.6 ns in each mode. ``checks/clock_latency.tcl``
measures both on each routed layout in modes A and B at both corners.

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
written with the final views. The registers of the clock root and both stages
of every synchronizer into the core are off the chains, and the SRAMs are not
reached by scan. In test mode the ports open with the 18th rising edge of
``scan_clk`` after ``rst_n`` rises.

8 Basis of the figures
======================

The figures in these notes rest on the sources below. Limits are targets of
the specification, not results.

.. list-table::
   :header-rows: 1
   :widths: 36 28 36

   * - Figure
     - Value
     - Basis
   * - Standard cells and their area
     - 75,919 cells, 1,212,992 um\ :sup:`2`
     - Measured, trial synthesis at the slow corner
   * - Macro area
     - 2,473,142 um\ :sup:`2`
     - Macro views
   * - Outline
     - 2970 x 2285 um
     - Derived from the measured areas at 55% starting utilization
       (Pamba-FBC Specification, section 12.1)
   * - Throughput
     - 4.0 pixels a cycle
     - Measured, workload run of the testbench (4.0000)
   * - Power, about 128 mW (71 mA)
     - 88 mW for the SRAMs, about 40 mW for the logic
     - Estimate. The SRAM figure is the 8 mW a macro set for IR analysis, the
       logic figure the plan's.
   * - SRAM read data at 108 MHz
     - 5.2 to 5.7 ns after the rising edge
     - Estimate from the typical-only SRAM views
   * - Timing through the SRAMs, in the Liberty models too
     - Derated 10% either way
     - Typical-only SRAM views, so every such figure is an estimate
   * - Port budgets, insertion delay, skew, IR drop
     - Sections 4.1, 5 and 6
     - Limits
   * - Slack, insertion delay, skew and IR drop of the routed block
     - Not given here
     - Measured on each routed layout and kept in the run records
       (``runs/``)

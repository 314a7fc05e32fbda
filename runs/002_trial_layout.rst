.. ----------------------------------------------------------------------------
.. 002_trial_layout.rst : five-lane trial netlist through routing
.. ----------------------------------------------------------------------------

================================
Run 002: trial layout, five lanes
================================

The five-lane trial netlist (66,100 cells after synthesis) was taken through
every stage of the layout flow on the plan's outline of 2830 x 2180 um, to
bring the flow up and to confirm the clock budget before the RTL was frozen.
Figures come from the stage logs and ``checks/clock_latency.tcl`` on the flow's
own extraction with nominal RC.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Starting utilization
     - 57.6%
   * - Placed utilization
     - 64.1%
   * - Setup after placement, mode A, ss
     - WNS -0.482 ns, TNS -3.58 ns
   * - Insertion delay, mode A, ss
     - 3.81 ns (limit 4.0 ns)
   * - Skew within core_clk, mode A, ss
     - 0.50 ns (limit 0.6 ns)
   * - Router and antenna violations
     - 0 and 0

The stock clock tree builder gave six to eight binary levels and over 5 ns of
insertion delay on this outline. The flow therefore builds its own trunk, an
H-tree of clkbuf_16 on met3 and met4 at double width and spacing from the clock
root at the south pins, and sizes its own leaf buffers. That brought the trial
tree to 3.81 ns. The margin is thin and was not yet measured with the max-RC
extraction that sign-off uses.

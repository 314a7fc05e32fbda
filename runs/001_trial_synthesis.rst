.. ----------------------------------------------------------------------------
.. 001_trial_synthesis.rst : lane count from the first full synthesis
.. ----------------------------------------------------------------------------

=====================================
Run 001: trial synthesis, lane count
=====================================

The first full synthesis of the RTL of commit 37d0994 was run at the slow
corner (ss, 1.60 V, 100 C) with the mode A constraints, once with ``LANES`` = 5
and once with ``LANES`` = 6 (``make synth-lanes LANES=N``). The specification
sets ``LANES`` to 5 or 6, whichever comes nearer the planned 85,000 cells.

The counts from ``build/synth/lanes_N/reports/cells.txt`` are listed below.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Logic cells
     - Flip-flops
     - Cell area (um2)
     - Macro area (um2)
   * - 5
     - 65,944
     - 65,444
     - 27,425
     - 1,048,299
     - 2,473,142
   * - 6
     - 75,919
     - 75,386
     - 31,793
     - 1,212,992
     - 2,473,142

Each lane adds about 10,000 cells, of which 4,321 are flip-flops (two tile
stores and two code buffers). Six lanes come nearer 85,000 cells, so ``LANES``
was set to 6 (commit 4952bea). All twelve bench runs passed with six lanes.

The cell area is 35% above the plan's estimate of 0.9 mm2, because the lanes
are flip-flop bound. The outline therefore grows with the netlist (run 003).

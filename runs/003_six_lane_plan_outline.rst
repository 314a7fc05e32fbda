.. ----------------------------------------------------------------------------
.. 003_six_lane_plan_outline.rst : six lanes on the plan's outline
.. ----------------------------------------------------------------------------

=========================================
Run 003: six lanes on the plan's outline
=========================================

The six-lane netlist of commit 31979c0 (76,221 cells) was taken through every
stage on the plan's outline of 2830 x 2180 um. It routed with no router or
antenna violation and met setup and hold in every mode at both corners on the
flow's nominal-RC extraction, but the floorplan check failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Starting utilization
     - 60.3% (target 55%)
   * - Placed and routed utilization
     - 67.9% and 68.5%
   * - Setup after placement, mode A, ss
     - WNS -1.123 ns, TNS -9.615 ns (target -0.46 ns)
   * - Setup after routing, mode A, ss
     - +0.242 ns
   * - Hold after routing, mode A, ss and ff
     - +0.305 ns and +0.101 ns
   * - Insertion delay and skew, mode A, ss
     - 3.86 ns and 0.47 ns
   * - Placement congestion
     - overflow 0.0996, worst above staging 0 and at the south pin gap

Cause. The plan sized the outline for 0.9 mm2 of cells; six lanes take
1.21 mm2. At 1.3:1 and 55% starting utilization the outline becomes about
2970 x 2285 um (6.79 mm2), still within the 7 mm2 limit. The routed
utilization of 68.5% is also at the limit past which flat sky130hd blocks stop
routing clean.

Fix. The outline was enlarged to that size and the macro placement re-derived
for it (run 004).

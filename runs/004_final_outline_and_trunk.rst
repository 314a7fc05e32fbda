.. ----------------------------------------------------------------------------
.. 004_final_outline_and_trunk.rst : outline, placement density and clock trunk
.. ----------------------------------------------------------------------------

===============================================
Run 004: final outline, density and clock trunk
===============================================

The six-lane netlist was taken through the flow on the outline that 55%
starting utilization gives at 1.3:1, 2970 x 2285 um (6.79 mm2). The macro
placement was re-derived for it: dictionary rows north and south with 100 um
channels, the hash table on the west edge with 223 um below it, the staging
column at x = 2090 with 122 um channels and a 197 um strip for the AXI writer,
the south pins between dictionaries 4 and 5. The ECO stage now runs on the
routed database, ahead of the final views.

The decisive layouts are listed below. Timing is mode A at ss; placement
figures are the placement estimate, final figures the extraction with the max
RC rules at ss and the min RC rules at ff.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Placement WNS (ns)
     - Final setup / hold (ns)
     - Insertion / skew (ns)
     - Utilization start / final
   * - 1
     - new outline
     - -0.830
     - not routed
     - not built
     - 54.8% / -
   * - 1b
     - detailed improvement pass left out
     - -0.161
     - +0.511 / +0.107
     - 4.205 / 0.528
     - 54.8% / -
   * - 3
     - trunk of clkinv_16 with clkbuf_16 taps
     - -0.212
     - +0.347 / +0.108
     - 3.685 / 0.530
     - 54.8% / 62.5%
   * - 6
     - placement density 0.68
     - -0.202
     - +0.492 / +0.113
     - 3.654 / 0.337
     - 54.8% / 62.3%

Causes and fixes.

* The wire-length improvement pass after legalization moved the broadcast
  trees of the lane read ports and cost 0.67 ns (-0.160 ns after
  legalization, -0.830 ns after the pass). It was left out.
* The clkbuf_16 trunk took 0.48 to 0.69 ns a stage on its loads and gave
  4.205 ns of insertion delay against the 4.0 ns limit. An inverting trunk of
  clkinv_16 (root and three branch levels, 0.28 to 0.55 ns a stage) with
  clkbuf_16 taps gave 3.43 ns in the estimate and 3.685 ns extracted.
* At a placement density of 0.50 the lanes spread into the macro channels and
  the AXI writer's strip (5,378 global-route edges over the adjusted capacity,
  WNS -1.591 ns). Densities of 0.64 to 0.75 gave 102 to 221 such edges and
  -0.06 to -0.20 ns; 0.68 was kept.

The remaining placement miss of -0.202 ns (within the 5% target of -0.46 ns)
is one path, ``u_axi_writer.frame_written`` to the ingress's frame count, a
ripple of full adders across 1,100 um. It closes after the tree.
Every layout routed with no router violation, no open and no antenna fault.

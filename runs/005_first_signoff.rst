.. ----------------------------------------------------------------------------
.. 005_first_signoff.rst : first whole sign-off run of the routed block
.. ----------------------------------------------------------------------------

================================
Run 005: first whole sign-off run
================================

The RTL of commit 9d7065d was synthesized and taken through the flow as it
stood between layouts 3 and 6 of run 004 (a copy of its outputs in a folder of
its own), and the whole sign-off command was run on it in every mode and
corner (``signoff run signoff/pamba_fbc.toml -D layout=...``). It took 45
minutes and ended SIGNOFF FAIL: 25 checks passed and five failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Lines of the report
   * - slack
     - pass, 72 of 72
     - setup +0.267 ns (mode A, ss), hold +0.086 ns (ff)
   * - drc, routing, antenna
     - pass
     - 0 DRC markers, no open or short
   * - ir, power
     - pass
     - 15.1 mV (0.84%) at 413 mW
   * - equiv, rtl, crossings, structure
     - pass
     - compared with scan_en = 0
   * - gatesim
     - fail, 23 of 24
     - final/test=reset: scan_out 2f3e in the test-mode phase
   * - lvs
     - fail, 8 of 9
     - gds/macros: 2 macros differ from their own GDS files
   * - clocks
     - fail, 11 of 15
     - slew 1002 ps at tt (limit 150); port_skew/shift 1.608 ns (limit 1.2)
   * - electrical
     - fail, 19 of 28
     - slew 1.628 ns at u_commit.push_data[74] clock pin (limit 0.75)
   * - record
     - error
     - runs/signoff.csv has no row

Diagnosis and fixes.

* gatesim. The bench's test-mode phase required scan_out to be 0. On the
  layout netlist scan_out carries the last flop of each stitched chain, so
  that check belongs to the scan shift simulation. It was taken out of the
  bench (commit of "Leave scan_out out of the bench's test-mode checks").
* lvs. The SRAM LEFs name no FOREIGN cell, so the GDS merge drew both SRAMs
  from their LEF pins instead of the kit's layout (0 instances against 6,085
  and 7,357). The merge now takes every macro's layout from the GDS files.
* clocks and electrical. The copied layout held a leaf branch of the tree with
  1.0 ns of slew at tt on almost every register. The flow's layout 6 measured
  184.6 ps of clock slew at tt in a run of the slack and clock checks alone,
  with a mean arrival of 3.32 ns at ss. The slew limit of 150 ps is still
  missed there (open item).
* The measured power of 413 mW (141 mW of it the SRAMs' own, from Liberty and
  the 8 mW a macro of the specification) is about three times the plan's
  estimate of 128 mW; the static drop stays at 0.84%.

.. ----------------------------------------------------------------------------
.. 006_signoff_pass.rst : whole sign-off run of the final layout
.. ----------------------------------------------------------------------------

==============================
Run 006: whole sign-off, PASS
==============================

The frozen RTL (commit 959e179) was synthesized and taken through the flow of
commit 493a51c: layout 8 of the closure work, with the inverting trunk, leaf
sizing held to a slew limit after every balancing round, clkbuf_8 source
buffers and buffered ports. A copy of its final DEF and GDS was signed off as a
whole (``signoff run signoff/pamba_fbc.toml -D layout=... --record``). The run
took 49 minutes and ended SIGNOFF PASS, with 29 checks passed and none failed.
The figures were recorded in ``runs/signoff.csv``.

The main lines of the report are below.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        72 of 72 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       15 of 15 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS pamba_fbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures against run 005 are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 006
   * - Setup slack, mode A, ss
     - +0.267 ns
     - +0.695 ns
   * - Hold slack, worst (ff)
     - +0.086 ns
     - +0.109 ns
   * - Clock-pin slew at tt
     - 1002 ps
     - 103.5 ps
   * - Mean clock arrival, mode A, ss
     - 5.88 ns
     - 3.33 ns
   * - Port skew, shift
     - 1.608 ns
     - 0.174 ns
   * - Static drop
     - 0.84%
     - 1.05% (18.9 mV)
   * - Power
     - 413 mW
     - 432 mW
   * - Failed checks
     - 5
     - 0

On the same layout ``make check-clock`` measured 3.672 ns of insertion delay
from ``sys_clk`` in mode A and 3.664 ns from ``vid_clk`` in mode B at ss with
the late derate and max RC, and 0.329 ns of skew within ``core_clk``. The
switch simulation of the routed netlist passed 8 switches with a shortest
``core_clk`` phase of 4.6295 ns, the scan shift simulation passed all 16
chains, the four-state simulation found no unknown control output, and the
routed netlist was proved equal to the RTL. A rerun of the flow from a clean
folder gave the same final DEF byte for byte.

Not checked: skew in ``shift`` (the clock script measures modes A and B), and
the SRAM paths and power, which rest on typical-only views and are estimates.

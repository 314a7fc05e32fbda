.. ----------------------------------------------------------------------------
.. 012_clock_root_pins.rst : clock root combiner input and cell sizes
.. ----------------------------------------------------------------------------

==================================================
Run 012: clock root combiner input and cell sizes
==================================================

The clock root of 1.0.1 combines the three gated clocks as ``clkinv_2``
inverters into a ``nand3_4`` (``u_clock_root.u_clock_nand``), with ``sys_clk``
on input ``C``. Its comment and the specification said that ``C`` is the
input nearest the output. In the kit's transistor netlist of ``nand3_2`` and
``nand3_4`` the NMOS device of ``C`` is next to ground and that of ``A`` next
to the output. This run timed every input and two sizes of each cell on the
routed 1.0.1 layout to choose the input and sizes that give ``core_clk`` from
``sys_clk`` the longest shorter phase.

Cause
=====

When the input of ``C`` falls while ``A`` and ``B`` are high, the NAND's output
must also charge the inner nodes of the stack through the pull-up, so it rises
late against its fall. The rise of ``core_clk`` follows the rise of
``sys_clk``, so the high phase is shortened. With ``sys_clk`` on ``C`` the high
phase at the combiner's output was 4.6175 ns at tt and 4.6118 ns at ff (run 010),
12.0 and 17.7 ps under half a ``sys_clk`` period (4.6295 ns).

Method
======

``make report-clock-root`` runs ``checks/clock_root_sweep.tcl`` once a corner
(ss, tt and ff side by side, 3.5 minutes for a session alone). Each session reads the
routed DEF of 1.0.1, the corner's cell Liberty, the typical SRAM views, the
mode A constraints and the corner's extracted SPEF, as the clock check does.
It then times 12 variants in turn: ``sys_clk`` on ``A``, ``B`` or ``C``, the
NAND as ``nand3_2`` or ``nand3_4``, and all three inverters as ``clkinv_2`` or
``clkinv_4``. The inverters were kept the same size, since only the
``sys_clk`` inverter is on the timed path.

A variant swaps the cell masters in place, and for another input it exchanges
the ``sys_clk`` net with the net found on that input (``scan_clk``'s on ``A``,
``vid_clk``'s on ``B``). Every net keeps its own extracted network. The three
input nets are read again from the corner's SPEF with the NAND's pin names
exchanged, because a pin that changes nets has no node in the loaded network.
The script fails if a cell is missing, a root net has no parasitics, or
``core_clk`` has no ``sys_clk`` arrival of either edge. It also fails unless
the variant as built, timed again after the rewiring, equals the phases read
at the start. The phases are those of the clock check: the late arrivals of
both edges at the NAND's output, with the constraints' derates and a 50% source,
folded into one period. The as-built figures equal those of run 010 at each
corner.

The extracted wires of a moved net still end where its old pin was. Pins
``A`` and ``C`` of ``nand3_4`` are 3.8 um apart, a few tenths of a fF of
met1 on nets of 0.5 to 1.2 fF. This moves both edges of the input by a
similar amount, so the phases should change by well under a picosecond. That
estimate was not checked, and a new layout will route these nets afresh.

``make test-clock-root`` asks for a ``nand3_3``, which the kit lacks, and the
report fails as required:

.. code-block:: text

   FAIL: fast: sys_clk on C, nand3_3, clkinv_2: no such cell or the swap was refused
   FAIL: fast: sys_clk on C, nand3_3, clkinv_4: no such cell or the swap was refused
   test-clock-root: pass, an untimed variant fails the report

Results
=======

The steady phases of ``core_clk`` at the combiner's output are given below in
ns, high / low, with the shortest phase of each variant over the three corners
(``build/clock/root_sweep/table.txt``).

===  =======  ========  =================  =================  =================  ========
Pin  NAND     Inverter  ss                 tt                 ff                 Shortest
===  =======  ========  =================  =================  =================  ========
A    nand3_2  clkinv_2  4.7063 / 4.5527    4.6333 / 4.6257    4.6146 / 4.6444    4.5527
A    nand3_2  clkinv_4  4.7044 / 4.5546    4.6303 / 4.6287    4.6130 / 4.6460    4.5546
A    nand3_4  clkinv_2  4.6336 / 4.6254    4.6277 / 4.6313    4.6229 / 4.6361    4.6229
A    nand3_4  clkinv_4  4.6402 / 4.6188    4.6272 / 4.6318    4.6219 / 4.6371    4.6188
B    nand3_2  clkinv_2  4.7132 / 4.5458    4.6308 / 4.6282    4.6110 / 4.6480    4.5458
B    nand3_2  clkinv_4  4.7112 / 4.5478    4.6275 / 4.6315    4.6091 / 4.6499    4.5478
B    nand3_4  clkinv_2  4.6256 / 4.6334    4.6162 / 4.6428    4.6127 / 4.6463    4.6127
B    nand3_4  clkinv_4  4.6300 / 4.6290    4.6155 / 4.6435    4.6120 / 4.6470    4.6120
C    nand3_2  clkinv_2  4.7406 / 4.5184    4.6453 / 4.6137    4.6194 / 4.6396    4.5184
C    nand3_2  clkinv_4  4.7376 / 4.5214    4.6419 / 4.6171    4.6176 / 4.6414    4.5214
C    nand3_4  clkinv_2  4.6300 / 4.6290    4.6175 / 4.6415    4.6118 / 4.6472    4.6118
C    nand3_4  clkinv_4  4.6333 / 4.6257    4.6163 / 4.6427    4.6112 / 4.6478    4.6112
===  =======  ========  =================  =================  =================  ========

The last row but one is the layout as built. With a ``nand3_2`` the low phase
at ss is 75 to 111 ps under the half period, whatever the input. With the
``nand3_4``, ``clkinv_4`` moves the phases by 7 ps at most and shortens the
worst corner's phase for every input.

Choice
======

``sys_clk`` on ``A`` with the ``nand3_4`` and three ``clkinv_2`` has the
longest shorter phase, 4.6229 ns at ff against 4.6118 ns as built. Only the
pin changes in ``rtl/fbc_clock_root.sv``: ``sys_clk``'s inverter now drives
``A`` and ``scan_clk``'s drives ``C``. ``vid_clk`` stays on ``B``. Each corner
fares as follows with this choice.

=======  ================  ==============  ==========================
Corner   High / low (ns)   Shorter (ns)    Against 4.6295 ns
=======  ================  ==============  ==========================
ss       4.6336 / 4.6254   4.6254 (low)    4.1 ps short (0.5 as built)
tt       4.6277 / 4.6313   4.6277 (high)   1.8 ps short (12.0 as built)
ff       4.6229 / 4.6361   4.6229 (high)   6.6 ps short (17.7 as built)
=======  ================  ==============  ==========================

The high and low phases add up to one period, so both reach half a period
only when a 50% source passes the root with no duty distortion at all. No
variant does that at every corner. With the chosen one, every corner falls
short, tt included. The requirement therefore stays open.

Not checked
===========

* No layout was made with the new pin. Its placement and routing will differ,
  and the phases will move with them.
* Only the combiner's output was timed. The register clock pins, the tree's
  buffers, mode B and ``shift`` (where ``scan_clk`` is now on ``C``) were not.
* The timed switch runs, the simulations and the equivalence check were not
  run on the changed RTL. The NAND is symmetric in its inputs, so its
  function is unchanged.
* The wire error of the moved pins was estimated, not measured.

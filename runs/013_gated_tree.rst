.. ----------------------------------------------------------------------------
.. 013_gated_tree.rst : trial and final clock tree with the gates at the leaves
.. ----------------------------------------------------------------------------

==================================================
Run 013: clock tree with the gates at the leaves
==================================================

The gated RTL has 300 clock gates in front of 23,399 of its 31,800 registers.
This run built the tree that carries them: each RTL gate is copied once for
every cluster of its registers and placed at the cluster's middle, in place
of the leaf buffer, so that no stage is added. The trunk is that of 1.0.1,
a ``clkinv_16`` root driver beside the combiner and three H-tree levels of
``clkinv_16``, four inversions in all. Every figure below is of the flow at
commit 6b71f4e (``make flow-parasitics``, then ``make check-clock`` and
``make report-clock-root``), unless a variant is named.

Cluster size
============

A ``sdlclkp_4`` at 8 registers and their wire, about 30 fF, leaves in 177 ps
at ss and 106 ps at tt, inside the flow's 0.18 ns leaf limit and the
specification's 150 ps. Clusters therefore hold at most 8 registers of one
gate within 150 um (half width plus half height), and a gate still over the
leaf limit in the first estimate is split in two (2,664 in the first round
and 183 in the second). A span of 80 um gave 5,984 gates of 3.9 registers
on average and taps crowded with them; 150 um gave 3,518 before the split.

Duty
====

The placement estimate showed the falling edge at the leaves 15 to 128 ps
after the rising one at ss, where the low phase of 1.0.1 (4.5363 ns) allows
about 89 ps. Of that lag, 60 ps arose in the root driver, whose large input
slows the combiner's falling edge, and 20 ps more in the first branch level.
The kit's clock buffers add 0 to 40 ps at light load, while ``sdlclkp_4``
takes off 5 to 65 ps at ss between 20 and 40 fF. With every leaf a gate,
the plain clusters with their enable tied high, the lag at ss came to -3 to
+81 ps, and to -7 to +50 ps at tt and -6 to +38 ps at ff. A ``clkinv_8`` root
driver took 50 ps off the lag at ss as well, but made the tree 0.21 ns
later, and ``clkbuf_8`` taps widened the spread. Balancing reads both edges.

Trial tree
==========

The trial tree's estimate, at the register clock pins after balancing, is
the first figure below; the bar before routing is 3.70 ns. Each variant was
then routed and extracted, and the last two columns give the latest
register in modes A and B at ss with the late derate.

=====================================  ==========  ===========  ===========
Variant                                Estimate    A, ss        B, ss
=====================================  ==========  ===========  ===========
gate leaves, taps of 20                3.641 ns    3.981 ns     4.027 ns
taps of 20, branch nets of 12 taps     3.772 ns    3.940 ns     3.983 ns
taps of 28, branch nets of 12 taps     3.763 ns    3.872 ns     3.928 ns
taps of 28 (as built)                  3.658 ns    3.862 ns     3.911 ns
taps of 36                             3.676 ns    3.859 ns     3.914 ns
taps of 44                             3.788 ns    3.965 ns     4.008 ns
=====================================  ==========  ===========  ===========

The first layout came out 0.34 ns later than its estimate. The taps'
inputs arrived 57 to 270 ps late, the most at the nodes that carry 25 to 34
taps. Their branch nets run on met3 with a jog to met4 at every power strap,
and extract at 0.71 ohm/um against the estimate's 0.16 ohm/um (the tap nets
at 1.39 ohm/um), so the taps' load arrives through several times the
resistance. Fewer and larger taps (28 leaves each) took 0.12 ns off, and
extra branch inverters for the crowded nodes loaded the level above them.

.. code-block:: text

   flow: clock tree estimate: leaf outputs 3.320 to 3.658 ns, 31804 register clock pins 3.320 to 3.658 ns
   mode_a slow: arrival min 3.473 mean 3.668 max 3.862 ns, insertion 3.862 <= 4.0 ns pass, skew 0.389 <= 0.6 ns pass
   mode_b slow: arrival min 3.522 mean 3.717 max 3.911 ns, insertion 3.911 <= 4.0 ns pass, skew 0.389 <= 0.6 ns pass
   check-clock: pass, 9 of 9 sessions

Phases before and after
=======================

The shortest steady ``core_clk`` phases from ``sys_clk`` in mode A, before
(1.0.1, runs 010 and 012) and after (this layout), are given below in ns.

=====================  ==========  ==========  ==========
Place                  ss          tt          ff
=====================  ==========  ==========  ==========
Root output, 1.0.1     4.6254      4.6277      4.6229
Root output, gated     4.6036      4.6265      4.6236
Register, 1.0.1        4.5363      4.5501      4.5708
Register, gated        4.5491      4.5908      4.5970
=====================  ==========  ==========  ==========

Every register meets the 1.0.1 figure at all three corners. The combiner,
the same cells with ``sys_clk`` on ``A``, gives a low phase 22 ps shorter at
ss than on the 1.0.1 layout; its load is the same root driver, placed 91 um
from it by the legalizer, and the cause was not found. Timed on this layout,
``sys_clk`` on ``B`` would give the longest shorter phase over the corners
(4.6122 ns at ff, against 4.6036 ns at ss on ``A``). The root stays as run
012 chose it, since the RTL of this release changes only by its gates, and
the three root rows hold this layout's figures.

Not checked here
================

The gate enables, the sign-off's slack and electrical checks and the
simulations of this layout are recorded with the release run.

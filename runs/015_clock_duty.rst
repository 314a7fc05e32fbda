.. ----------------------------------------------------------------------------
.. 015_clock_duty.rst : root driver site, stages by measured edges
.. ----------------------------------------------------------------------------

===================================================================
Run 015: clock duty, the third attempt at the half-period rule
===================================================================

This run is the third attempt at the half-period rule at the clock root,
after the NAND3 combiner of release 1.0.1 and the pin and size sweep of
release 1.1. Release 1.1 (run 011) gave the shortest steady ``core_clk``
phase from ``sys_clk`` as 4.5956 ns at the combiner's output and 4.5317 ns
at the registers at ss, against 4.6036 and 4.5491 ns on the gated layout of
run 013. Figures are of ``make check-clock``, ``make report-clock-root``
and ``checks/clock_stages.tcl`` on the layouts named, in mode A with the
late derate, unless a run is named. The final layout of this run is that of
commit 144ffdc, which the release run 016 built again from a clean checkout
with the same figures.

Cause
=====

The root driver was created by the tree step and legalized 91 um from the
combiner, so the combiner's falling edge, through three NMOS devices in
series, drove the driver's input over that wire. ``checks/root_driver_move.tcl``
moved the driver of the release 1.1 layout to the row above the combiner,
legalized the two root registers it displaced and routed the eight nets
whose pins moved again, and the final stage and extraction followed. The
low phase at the combiner's output at ss rose by 29 ps, which confirms the
cause.

============================  ==============  ==============  ==============
Combiner output, ns           ss              tt              ff
============================  ==============  ==============  ==============
Release 1.1 (run 011)         4.5956          4.6251          4.6233
Same, driver moved back       4.6250          4.6285          4.6237
============================  ==============  ==============  ==============

The moved driver also took the registers to 4.5642 / 4.5815 / 4.5858 ns
and put the latest register in mode B at 4.049 ns, since its output wire
now ran the 91 um to the trunk unplanned.

Root driver site
================

The floorplan now keeps a ``clkinv_16`` site abutting the combiner with a
hard blockage, placed with the other root cells before any legalization.
The tree step creates the driver in that site, removes the blockage and
builds the trunk from the driver's output. On the first layout built this
way (commit 19d662a) the combiner's output reached 4.6250 / 4.6285 / 4.6236
ns at ss / tt / ff, but the timed switch run at ff gave 4.6239 ns, 0.1 ps
under the bar of 4.6240 ns.

The ``sys_clk`` gate's output then crossed 11 um to its inverter, which
stood nearest the clock pins among the other root cells. Timing that net and
the inverter's output with their wire capacitance removed took the
combiner's high phase up by 0.6 to 0.7 ps at ff and 1.6 to 1.8 ps at tt, and
the low phase down by 3 to 4 ps at ss, where it has 20 ps over its bar. The
floorplan therefore places each input stage at the free site nearest its
gate and the combiner nearest the stage on its ``A`` input, with the driver
above the combiner. The root's cells are otherwise unchanged: ``sys_clk`` on
``A`` through ``clkinv_2``, a ``nand3_4`` combiner and a ``clkinv_16``
driver.

Stages by their measured edges
==============================

Each stage was measured by the change it makes in the high phase of
``core_clk`` between its input and its output, with both edges' late
arrivals on the extracted network and the inversions undone. A stage
shrinks the duty error where its output's phase is nearer half a period
than its input's. The table below gives every stage behind the combiner of
the final layout, by kind and cell, in ps (mean, then least and most).

=============  ====================  =====  ===================  ===================  ===================
Kind           Cell                  Count  ss                   tt                   ff
=============  ====================  =====  ===================  ===================  ===================
Source gate    ``dlclkp_4``          1      -23.6                +8.2                 +8.6
Input stage    ``clkinv_2``          1      -30.0                -6.8                 -0.0
Combiner       ``nand3_4``           1      +59.2                -1.4                 -14.0
Root driver    ``clkinv_16``         1      +8.1                 +5.1                 +5.6
Branch         ``clkinv_16``         75     +0.9 (-17.7, +21.8)  -8.8 (-27.6, +42.5)  -13.5 (-36.7, +49.0)
Tap            ``clkbuf_16``         310    -6.3 (-29.1, +31.9)  -3.9 (-21.7, +23.5)  +0.3 (-15.0, +20.2)
Tap            ``clkbuf_8``          8      +10.5 (-4.0, +18.2)  +9.2 (-0.2, +15.7)   +8.1 (+2.0, +14.4)
Tap            ``clkbuf_4``          29     +3.8 (-23.2, +19.9)  +6.4 (-16.3, +19.7)  +6.7 (-12.1, +17.9)
Balancing      ``clkbuf_2``          2295   -23.7 (-35.2, +2.7)  -6.7 (-13.4, +2.4)   +0.8 (-2.9, +4.4)
Balancing      ``clkdlybuf4s15_1``   337    -18.1 (-28.5, +0.4)  -5.9 (-8.7, +1.4)    +0.4 (-2.4, +2.7)
Leaf gate      ``sdlclkp_2``         547    -17.3 (-43.2, +5.9)  -1.9 (-9.9, +10.0)   +4.1 (-4.6, +15.5)
Leaf gate      ``sdlclkp_4``         6826   -26.6 (-84.4, -3.8)  +12.8 (-14.8, +30.6) +18.0 (+1.1, +37.4)
=============  ====================  =====  ===================  ===================  ===================

The branch inverters alternate in sign from level to level, since each
level's falling output carries the other edge of ``core_clk``, and two equal
cells at about equal loads still leave up to 49 ps, because each sees a
different input slew. The ``clkbuf_16`` taps shrink the error on the whole
at every corner, and stay. ``clkbuf_8`` and ``clkbuf_4`` serve only 35
sparse regions and stay with them. The kit's delay cell and ``clkbuf_2``
take about the same from the high phase (6 ps apart at ss on the mean), so
the balancing cells stay as they are, chosen by delay.

The source gate (``dlclkp_4``) and the leaf gates (``sdlclkp``) cannot be
paired with another cell. Their residual is the source gate's -23.6 / +8.2 /
+8.6 ps and the leaf gates' spread above, from -84.4 to +37.4 ps over the
corners. No leaf load balances a leaf gate at all three corners: ``sdlclkp_4``
takes the high phase down at ss and up at tt and ff at every load.

The one stage that the measure changed is the small leaf gate. A
``sdlclkp_2`` whose rising output lags by more than 10 ps at tt gives its
registers the shortest high phase at tt, and ``sdlclkp_4`` at that load
lags the other way. The ECO stage therefore lists, on the routed layout's
own extraction at tt, every ``sdlclkp_2`` that lags by more than 10 ps,
and makes them ``sdlclkp_4`` with every other cell locked: 148 of 806 on the
layout of commit 19d662a, where the shortest register phase at tt rose from
4.5864 to 4.5964 ns, and 88 of 635 on the final layout.

Root sweep
==========

``make report-clock-root`` on the final layout timed each input stage in
each NAND3 input, at its natural load, in place on the extracted network.
The two figures of each corner are the shorter phase at the combiner's
output and the shortest at the registers, in ns, and the last column is the
latest register in mode B at ss with the late derate, which rejects a
variant over 4.0 ns.

====  ===========  =================  =================  =================  ========  ===========================
Pin   Stage        ss                 tt                 ff                 B, ss     Verdict
====  ===========  =================  =================  =================  ========  ===========================
A     ``clkinv_2`` 4.6239 / 4.5597    4.6295 / 4.5924    4.6241 / 4.5998    3.799     as built
A     ``clkinv_4`` 4.6170 / 4.5664    4.6286 / 4.5913    4.6230 / 4.5986    3.790     worse at some corner
A     ``nand3_2``  4.5954 / 4.5201    4.6277 / 4.5942    4.6265 / 4.6012    3.893     worse at some corner
A     ``nand3_4``  4.6202 / 4.5448    4.6259 / 4.5927    4.6291 / 4.6040    3.858     worse at some corner
B     ``clkinv_2`` 4.6275 / 4.5520    4.6183 / 4.5812    4.6142 / 4.5899    3.767     worse at some corner
B     ``clkinv_4`` 4.6268 / 4.5566    4.6171 / 4.5798    4.6133 / 4.5889    3.757     worse at some corner
B     ``nand3_2``  4.5882 / 4.5128    4.6187 / 4.5817    4.6212 / 4.5974    3.862     worse at some corner
B     ``nand3_4``  4.6121 / 4.5368    4.6205 / 4.5834    4.6185 / 4.5944    3.825     worse at some corner
C     ``clkinv_2`` 4.6273 / 4.5563    4.6196 / 4.5824    4.6133 / 4.5891    3.799     worse at some corner
C     ``clkinv_4`` 4.6236 / 4.5598    4.6178 / 4.5805    4.6125 / 4.5881    3.790     worse at some corner
C     ``nand3_2``  4.5917 / 4.5164    4.6190 / 4.5820    4.6193 / 4.5958    3.893     worse at some corner
C     ``nand3_4``  4.6155 / 4.5403    4.6207 / 4.5837    4.6164 / 4.5926    3.858     worse at some corner
====  ===========  =================  =================  =================  ========  ===========================

No variant is at least as good as ``clkinv_2`` on ``A`` at all three
corners, so the root stays. ``sys_clk`` on ``B`` was timed like every other
variant; the timed switch bench now accepts its later gate closing. The
same sweep on the layouts of commit 19d662a, before and after the leaf ECO,
gave the same verdicts.

Phases before and after
=======================

The shortest steady ``core_clk`` phases from ``sys_clk`` in mode A, in ns,
at the combiner's output and at the register clock pins, are given below.

===========================================  =======  =======  =======
Place and layout                             ss       tt       ff
===========================================  =======  =======  =======
Root, gated layout (run 013)                 4.6036   4.6265   4.6236
Root, release 1.1 (run 011)                  4.5956   4.6251   4.6233
Root, driver site (commit 19d662a)           4.6250   4.6285   4.6236
Root, final layout                           4.6239   4.6295   4.6241
Registers, gated layout (run 013)            4.5491   4.5908   4.5970
Registers, release 1.1 (run 011)             4.5317   4.5862   4.6037
Registers, driver site, before the leaf ECO  4.5628   4.5864   4.5978
Registers, driver site                       4.5604   4.5964   4.6009
Registers, final layout                      4.5597   4.5924   4.5998
Timed switch run, run 013                    4.6049            4.6240
Timed switch run, driver site                4.6254            4.6239
Timed switch run, final layout               4.6242            4.6243
===========================================  =======  =======  =======

Every phase of the final layout is no shorter than the bar of run 013, and
the root meets 4.6295 ns at tt. The layout of commit 19d662a had the longer
phases at ss but missed the bar of the timed run at ff, so the rows hold the
figures of the final layout, the best that one configuration has reached.
The root still misses 4.6295 ns by 5.6 ps at ss and 5.4 ps at ff. At ss the combiner's falling edge still
lags, and at ff its rising edge does, through the three series devices that
no input stage balances at all three corners. The registers miss it by 30 to
70 ps, the spread of the leaf gates and balancing cells above.

Estimate against extraction
===========================

The trial tree is now judged on global-route parasitics. The route stage
logs the latest register clock pin of that estimate against a trial bar of
3.80 ns, which leaves the worst gap seen below (0.10 ns) and the leaf ECO's
0.09 ns under the 4.0 ns insertion limit.

=================================  ==========  ==========  ===============  ===============
Tree                               Placement   Global      Extracted, A ss  Extracted, B ss
                                               route
=================================  ==========  ==========  ===============  ===============
Release 1.1 (run 011)              3.683 ns    not logged  3.845 ns         3.897 ns
Driver site, before the leaf ECO   3.604 ns    3.700 ns    3.763 ns         3.800 ns
Driver site                        3.604 ns    3.700 ns    3.846 ns         3.883 ns
Final layout                       3.597 ns    3.697 ns    3.762 ns         3.799 ns
=================================  ==========  ==========  ===============  ===============

On the layout of commit 19d662a the leaf ECO took the latest register 0.083
ns later and the skew at ss from 0.347 to 0.430 ns, since a ``sdlclkp_4``
loads its tap more than the ``sdlclkp_2`` it replaces. The final layout,
whose ECO made 88 leaves larger, was not timed before its ECO; after it the
skew is 0.387 / 0.246 / 0.183 ns at ss / tt / ff against the 0.6 ns limit.

The flow's 0.18 ns leaf slew limit at ss stands in for the sign-off's
150 ps at tt. The same leaf leaves in 177 ps at ss and 106 ps at tt (run
013), so 0.18 ns at ss is about 108 ps at tt in the estimate, and the rest
is kept for the extracted wire: the tap nets extract at several times the
estimate's resistance, and release 1.1 ended at 142.1 ps at tt against the
150 ps limit. A looser limit would give fewer gates and less clock power,
but it was not tried, so the limit stands.

Not checked here
================

The sign-off's slack and electrical checks passed on the final layout
(``make signoff-slack``: 72 of 72 and 28 of 28 items, setup +0.844 ns, hold
+0.084 ns), with the core reset synchronizer timed in ``shift`` behind its
delay cells. The hand-off views and the whole sign-off are recorded with
the release run 016. The placement change of the input stages was judged on
the final layout alone, and no other arrangement of the root cells was
built.

.. ----------------------------------------------------------------------------
.. README.rst : table of layout and sign-off runs
.. ----------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record in this folder. The table gives
the stage each reached and its main figures: setup WNS and TNS in mode A at ss,
the worst hold slack, global-route overflow, router DRC markers and the
utilization of the core (cells and macros). The overflow is the figure of
the run's log where the record or this table kept it, and "not recorded"
where neither did.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Utilization
   * - 001
     - 5 and 6 lanes
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
   * - 002
     - 5 lanes
     - routed
     - -0.482 (placed)
     - -3.58 (placed)
     - -
     - not recorded
     - 0
     - 57.6% / 64.1%
   * - 003
     - 6 lanes, plan outline
     - routed
     - +0.242
     - 0
     - +0.101
     - not recorded (placement 0.0996)
     - 0
     - 60.3% / 68.5%
   * - 004 layout 6
     - 6 lanes, final outline
     - routed
     - +0.492
     - 0
     - +0.113
     - 0
     - 0
     - 54.8% / 62.3%
   * - 005
     - 6 lanes, final outline
     - sign-off
     - +0.267
     - 0
     - +0.086
     - 0
     - 0
     - 54.8% / 62.6%
   * - 006
     - 6 lanes, frozen RTL
     - sign-off, PASS
     - +0.695
     - 0
     - +0.109
     - 0
     - 0
     - 54.8% / 62.4%
   * - 009
     - 6 lanes, frozen RTL, clean checkout
     - sign-off and release, PASS
     - +0.695
     - 0
     - +0.109
     - 0
     - 0
     - 54.8% / 62.4%
   * - 010
     - 6 lanes, NAND3 clock root, clean checkout
     - sign-off and release, PASS
     - +0.626
     - 0
     - +0.097
     - 0
     - 0
     - 54.8% / 62.5%
   * - 013
     - 6 lanes, clock gates, gated tree
     - routed, clock check
     - +0.266
     - 0
     - +0.082
     - 0 (497 tracks over the adjusted capacity)
     - 0
     - 51.4% / 60.6%
   * - 011
     - 6 lanes, one-hot gate enables, clean checkout
     - sign-off and release, PASS
     - +0.508
     - 0
     - +0.074
     - not recorded
     - 0
     - 51.4% / 60.8%
   * - 015
     - 6 lanes, root driver site, leaf ECO, reset ECO
       (``flow/eco/reset_removal.tcl``)
     - routed, clock check, slack
     - +0.844
     - 0
     - +0.084
     - not recorded
     - 0
     - 51.4% / 60.5%
   * - 016
     - 6 lanes, root driver site, leaf and reset ECO, clean checkout
     - sign-off and release, PASS
     - +0.844
     - 0
     - +0.084
     - not recorded; 0 in run 017's rebuild of the same layout
     - 0
     - 51.4% / 60.5%
   * - 017 base
     - release 1.1.1 rebuilt, clean checkout
     - sign-off and release, PASS
     - +0.844
     - 0
     - +0.084
     - 0 (309 tracks over the adjusted capacity, all with free tracks)
     - 0
     - 51.4% / 60.5%
   * - 017 ECO
     - ECO 1 on the base's final database, 3 gates, 10 nets
     - sign-off and release, PASS
     - +0.799
     - 0
     - +0.084
     - the base's; the ten nets routed alone
     - 0
     - 51.4% / 60.5%
   * - 018 base
     - release 1.1.1 rebuilt, clean checkout
     - sign-off and release, PASS
     - +0.844
     - 0
     - +0.084
     - the layout of run 017, not read again
     - 0
     - 51.4% / 60.5%
   * - 018 ECO
     - ECO 1 revised on the base's final database, 5 cells, 12 nets
     - sign-off and release, PASS; 2 own steps failed
     - +0.844
     - 0
     - +0.084
     - the base's; the twelve nets routed alone
     - 0
     - 51.4% / 60.5%
   * - 019 first
     - repaired RTL with a multiplexer ahead of the select synchronizers
     - sign-off record run stopped at the crossing failure
     - +0.411
     - 0
     - +0.076
     - not recorded
     - 0
     - 51.4% / 60.6%
   * - 019
     - release 1.3, target synchronizers, clean checkout
     - sign-off and release, PASS
     - +0.700
     - 0
     - +0.093
     - not recorded
     - 0
     - 51.4% / 60.7%
   * - 020 layout
     - repaired RTL with the start-up level, laid out again
     - routed, dropped at the clock check
     - +0.536 (flow)
     - 0
     - +0.079 (flow)
     - not recorded
     - not run
     - 60.4% (flow)
   * - 020 ECO first
     - release 1.3's layout, ECO with every touched net routed again
     - routed, dropped at the clock check
     - +0.658 (flow)
     - 0
     - +0.106 (flow)
     - the base's; 21 nets routed again
     - not run
     - 60.7% (flow)
   * - 020
     - release 1.4, release 1.3's layout with the start-up level ECO, clean checkout
     - sign-off and release, PASS
     - +0.700
     - 0
     - +0.093
     - the base's; 6 nets routed, 11 extended
     - 0
     - 51.4% / 60.7%

Runs 007 and 008 are analyses and reached no new stage: SRAM paths with the
macro scaled by the standard cells' corner ratio, on the layout of run 009,
and power by group in modes A and B at the typical and fast corners, on the
layouts of runs 009 and 010.

Run 012 is an analysis too. It timed the clock root's combiner on the routed
layout of 1.0.1 with ``sys_clk`` on each NAND3 input and two sizes of the NAND
and its inverters. The RTL then moved ``sys_clk`` to input ``A``, which on that
layout leaves the shortest ``core_clk`` phase at the combiner's output 6.6 ps
under half a period (ff), against 17.7 ps as built.

Run 011 is the release run of 1.1. Its first two attempts, at commits
3adb497 and c68118d, had the layout of run 013 and did not pass, and its
third is at commit 3b6cceb. Run 014 covers the RTL changes between the
second and the third attempt, and a trial of the clock root's input on the
new layout. Its trial layout, with ``sys_clk`` on input ``B``, failed the
timed switch run and was not taken.

Run 015 is the third attempt at the half-period rule at the clock root: the
cause of release 1.1's loss at ss confirmed on its layout, the root driver
in a site kept beside the combiner, every clock stage measured by its two
edges, the combiner's input stage swept, and the small leaf gates that lag
made larger. Its final layout, with the delay cells that the reset ECO
(``flow/eco/reset_removal.tcl``) puts ahead of the core reset synchronizer,
is the one that run 016, the release run of 1.1.1 at commit 144ffdc, built
again from a clean checkout.

Run 017 is the release run of 1.2 at commit e333036. It rebuilt the base,
which gave the figures and views of run 016 exactly, applied ECO 1 to a copy
of its final database, and signed off both configurations.

Run 018 is the release run of 1.2.1 at commit 5612f6c. It rebuilt the base
again, applied the revised ECO 1, which takes the port nets of
``m_axi_bvalid`` and ``m_axi_bready`` through buffers of its own and puts
the error OR in the hold buffer's place, and signed off both configurations.
The port-arc comparison failed on ``m_axi_bresp`` and the bypassed
issue-limit case of the equivalence ended undecided.

Run 019 is the release run of 1.3 at commit dd9bbb5. The first layout of
the clock switch repair fell under three clock rows by up to 0.1 ps and
failed the sign-off's crossing check; the second, with the core's target
synchronized on its own in each side of the clock root, met every row and
was signed off.

Run 020 is the release run of 1.4 at commit 779b514. A layout of the
repaired RTL fell under the clock root's rows and was dropped; the release
is release 1.3's routed layout, rebuilt from its own sources, with the
start-up level added in the ECO stage. The first form of that ECO routed
every touched net again and moved a wire beside the combiner's output; the
second keeps the wires of the nets that only gain a pin and meets every
row.

.. ----------------------------------------------------------------------------
.. release_notes.rst : Pamba-FBC release notes
.. ----------------------------------------------------------------------------

==========================
Pamba-FBC Release Notes
==========================

1 Release 1.0.1
===============

Release 1.0.1 of Pamba-FBC is commit e41f351 of the repository. A clean
checkout of that commit, built from an empty folder with ``make signoff``,
gave the routed block and its views, passed the whole sign-off run (SIGNOFF
PASS, 30 checks) and ran the project's own checks beside it. It then
passed the release run (``signoff run signoff/pamba_fbc.toml --release``,
SIGNOFF PASS, 31 checks with the 17 recorded figures). Both runs are recorded as run 010.

Two items are open in ``signoff/pending``. With the layout's delays the
steady ``core_clk`` phases from ``sys_clk`` fall short of half a ``sys_clk``
period (4.6295 ns) by 0.5 ps at the clock root's output at ss and by 16.8 ps
at ff, and by up to 93 ps at the register clock pins. The timed switch runs
fail on this rule and pass every other check.

1.1 Changes from release 1.0
----------------------------

Release 1.0 (commit 9e78205) lacked the items below. The timed switch run at
ss failed at that commit, and the handshake assertion behind the three hold
false paths inside one clock came after it, so neither was part of its
release run.

* The clock root's combiner is now three inverters into a NAND3 in place of
  an OR3. With the layout's delays the OR3 gave ``core_clk`` from ``sys_clk``
  a 5.151 ns high and a 4.108 ns low phase at ss. The new combiner gives
  4.6300 and 4.6290 ns. This is the only change of the RTL.
* The timing models carry no arc on ``clk_sel`` and ``rst_n``. In 1.0 these
  arcs included the block's clock latency, up to 3.2 ns optimistic against
  the block's one-period bound. The bound now reaches the chip as
  ``pamba_fbc.async_inputs.sdc`` (Pamba-FBC Integration Notes, section 4.3).
* The constraints of each mode carry the reason beside every exception, and
  name the reference register of the port budgets at each corner, selected by
  ``pamba_fbc_corner``. The 1.0 files named one register for every corner,
  which left every port's hold slack at ff 7 ps off the sign-off's.
* Power and supply current are given at the fast corner beside the typical
  figures.
* ``make signoff`` now runs the timed switch runs at ss and ff, with the
  handshake assertion, and every bad input of the project's own checks that
  CI leaves out.

2 Views
=======

The release delivers the views below. The abstract, the nine timing models,
the three constraint files and the asynchronous inputs' constraints are kept
under ``handoff/`` in the repository, and ``make handoff`` builds every view
again from the committed files.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Files
   * - Layout
     - ``pamba_fbc.gds``
   * - Abstract
     - ``pamba_fbc.lef``
   * - Timing models
     - ``pamba_fbc_mode_a_slow.lib`` to ``pamba_fbc_shift_fast.lib``, one for
       each of ``mode_a``, ``mode_b`` and ``shift`` at the slow, typical and
       fast corners
   * - Netlists
     - ``pamba_fbc.v`` and ``pamba_fbc.pwr.v`` (with supply pins)
   * - Parasitics
     - ``pamba_fbc.slow.spef``, ``pamba_fbc.typical.spef``,
       ``pamba_fbc.fast.spef``
   * - Constraints
     - ``pamba_fbc.mode_a.sdc``, ``pamba_fbc.mode_b.sdc``,
       ``pamba_fbc.shift.sdc``, and ``pamba_fbc.async_inputs.sdc`` for the
       chip

Each view was checked against the routed layout as Pamba-FBC Integration
Notes, section 2, describes.

3 Main figures
==============

The figures of run 010 are given below beside those of release 1.0 (run 009).
Sign-off figures are the sign-off report's own.

=============================================  =====================  ===============================  ===============================
Figure                                         Limit                  Release 1.0 (run 009)            Release 1.0.1 (run 010)
=============================================  =====================  ===============================  ===============================
Setup slack at ss, mode A / B / shift          0 ns or more           +0.695 / +2.531 / +2.311 ns      +0.626 / +2.509 / +1.465 ns
Hold slack at ff / ss, every mode              0 ns or more           +0.109 / +0.415 ns               +0.097 / +0.471 ns
Clock latency at ss, mode A, min / mean / max  4.0 ns or less         3.359 / 3.501 / 3.684 ns         3.380 / 3.547 / 3.664 ns
Clock latency at ss, mode B, min / mean / max  4.0 ns or less         3.353 / 3.495 / 3.678 ns         3.374 / 3.541 / 3.658 ns
Skew within core_clk at ss, every mode         0.6 ns or less         0.325 ns                         0.283 ns
core_clk phase at the root's output, ss / ff   4.6295 ns or more      4.0821 / 4.4654 ns               4.6290 / 4.6127 ns (open)
core_clk phase at a register, ss               4.6295 ns or more      4.0587 ns                        4.5363 ns (open)
Power, mode A / mode B, tt (workload)          reported               432.0 / 325.0 mW                 432.2 / 325.1 mW
Supply current, mode A / mode B, tt            reported               240.0 / 180.6 mA                 240.1 / 180.6 mA
Power and current, mode A / mode B, ff         reported               not given                        499.3 / 376.1 mW, 256.0 / 192.9 mA
Static drop, VPWR / VGND                       3% or less             1.05% / 1.04% (18.9 / 18.7 mV)   1.06% / 1.04% (19.0 / 18.7 mV)
Area                                           frozen outline         2970 x 2285 um                   2970 x 2285 um
Synthesized cells                              152,000 or fewer       76,044                           76,195
DRC, LVS                                       clean                  clean                            clean
=============================================  =====================  ===============================  ===============================

The release 1.0 root-output phases at ff and the register phase come from the
1.0.1 clock check run on the run 009 layout. The setup slack of ``shift`` at
ss is set by the one-period bound of ``rst_n`` in both releases. Release 1.0's
documents gave +6.455 ns there, the worst register path, and +0.536 ns for
hold at ss, neither of which is the sign-off report's own figure.

4 Integration
=============

The chip must balance its clock tree against the measured latency of
Pamba-FBC Integration Notes, section 5, and not against the 4.0 ns cap. It must
treat ``clk_sel`` and ``rst_n`` as asynchronous and source
``pamba_fbc.async_inputs.sdc`` with the block's instance, mode and corner, and
it must set ``pamba_fbc_corner`` before it reads the block's constraints. Its
supply grid must reach the feed points on the west and east edges for the
current of section 6 of those notes, 256.0 mA at the fast corner.

5 Open items and limitations
============================

The two ``core_clk`` phase shortfalls of section 1 are open. The limitations
below apply.

* The SRAM macros have a typical view only, so every figure that touches an
  SRAM at ss or ff is an estimate.
* Power comes from the workload in mode A, and the mode B figure assumes the
  same work in every cycle. The SRAMs' share at ff is scaled from their
  typical figure. The registers' clock pins draw most of the power, and the
  block has no clock gates below its clock root.
* In ``shift`` the chip's path to ``rst_n`` has only 1.13 ns at ss.
* Metal density was not checked, and the block has no metal fill.

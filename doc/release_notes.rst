.. ----------------------------------------------------------------------------
.. release_notes.rst : Pamba-FBC release notes
.. ----------------------------------------------------------------------------

==========================
Pamba-FBC Release Notes
==========================

1 Release 1.0
=============

Release 1.0 of Pamba-FBC is commit 9e78205 of the repository. A clean
checkout of that commit, built from an empty folder with ``make signoff``,
gave the routed block and its views, passed the whole sign-off run (SIGNOFF
PASS, 30 checks) and the project's own checks, and then passed the release run
(``signoff run signoff/pamba_fbc.toml --release``). Both runs are recorded as
run 009. Later commits change no RTL and no view, and the flow of a later
commit gives the same final layout byte for byte.

2 Views
=======

The release delivers the views below. The abstract, the nine timing models and
the three constraint files are kept under ``handoff/`` in the repository, and
``make handoff`` builds every view again from the committed files.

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
       ``pamba_fbc.shift.sdc``

Each view was checked against the routed layout as Pamba-FBC Integration
Notes, section 2, describes.

3 Main figures
==============

The figures of the release run and the project's checks on the same layout
are given below.

=============================================  =====================  ==================
Figure                                         Limit                  Release 1.0
=============================================  =====================  ==================
Setup slack at ss, mode A / B / shift          0 ns or more           +0.695 / +2.531 / +6.455 ns
Hold slack at ff, every mode                   0 ns or more           +0.109 ns
Clock latency at ss, mode A, min / mean / max  4.0 ns or less         3.359 / 3.501 / 3.684 ns
Clock latency at ss, mode B, min / mean / max  4.0 ns or less         3.353 / 3.495 / 3.678 ns
Skew within core_clk at ss, every mode         0.6 ns or less         0.325 ns
Power, mode A / mode B (typical, workload)     reported               432.0 / 325.0 mW
Supply current, mode A / mode B                reported               240.0 / 180.6 mA
Static drop, VPWR / VGND                       3% or less             1.05% / 1.04% (18.9 / 18.7 mV)
Area                                           frozen outline         2970 x 2285 um
Synthesized cells                              152,000 or fewer       76,044
DRC, LVS                                       clean                  clean
=============================================  =====================  ==================


4 Integration
=============

The chip must balance its clock tree against the measured latency of
Pamba-FBC Integration Notes, section 5, and not against the 4.0 ns cap. It must
treat ``clk_sel`` and ``rst_n`` as asynchronous and cut the arcs that the timing
models give them. Its supply grid must reach the feed points on the west and
east edges for the power of section 6 of those notes.

5 Open items and limitations
============================

No item is open in ``signoff/pending``. The limitations below apply.

* The SRAM macros have a typical view only, so every figure that touches an
  SRAM at ss or ff is an estimate. With the macro scaled by the standard
  cells' own ratio between corners, every SRAM path keeps at least +1.471 ns.
* Power comes from the workload in mode A, and the mode B figure assumes the
  same work in every cycle. The registers' clock pins draw most of it, and the
  block has no clock gates below its clock root.
* The timing models' arcs on ``clk_sel`` and ``rst_n`` include the block's
  clock latency and must be cut at the chip.
* Metal density was not checked, and the block has no metal fill.
* At ss the clock root stretches the high phase of ``core_clk`` to a 55.6%
  duty cycle, which the sign-off's pulse-width checks accept.

.. ----------------------------------------------------------------------------
.. 007_sram_corners.rst : SRAM path slack with corner-scaled macro views
.. ----------------------------------------------------------------------------

================================================
Run 007: SRAM paths at the slow and fast corners
================================================

The kit gives the two SRAM macros (``sky130_sram_1kbyte_1rw1r_32x256_8`` and
``sky130_sram_2kbyte_1rw1r_32x512_8``) a typical view only, TT 1p8V 25C.
Sign-off reads that view at ss and ff with the locked derate of 0.90 early and
1.10 late on the macro delays. This run measured how far the standard cells of
the kit move between corners and timed every path into and out of the eleven
SRAMs with the macro view scaled by that ratio instead. It is a sensitivity
study only, and the locked 10% derate remains the sign-off basis.

The ratio was read from the kit's Liberty of ``sky130_fd_sc_hd``
(``ss_100C_1v60`` and ``ff_n40C_1v95`` against ``tt_025C_1v80``) for 19 cells
like those on the SRAM paths: four flop types by their clock-to-Q arcs, and
buffers, inverters, ``nand2``, ``nor2``, ``mux2`` and ``xnor2`` by every input
arc. Each arc was taken at the fourth slew and load point of the typical table
(0.1225 ns input slew). The mean is 1.653 at ss (1.430 to 1.981 by cell) and
0.681 at ff (0.634 to 0.728). The ss sessions also counted the standard cells
on the worst setup path through each SRAM pin. 91% of them are of a listed
master, and the ratio weighted by those counts is 1.584 at ss and 0.693 at ff,
so the plain mean is the more severe figure at ss.

Every session read the routed DEF, the corner's SPEF and cell Liberty and one
mode's constraints, and timed the SRAM paths three times: with the locked
derate as sign-off has it, with the ratio on the macro delays and on their
setup and hold checks, and with the ratio and the standard cells' 0.95/1.05
on the macro delays. Setup was taken at ss and hold at ff. The six sessions
(``make report-sram-corners``, three modes at two corners, two at a time with
four threads each) took 341 s together. The run was made at commit 9e78205
on the layout that the flow of commit 90f7de7 built from a clean folder. No
RTL, constraint or layout script changed between the two, and the final DEF is
the same file as that of run 006.
The whole-design slack of these sessions (setup +0.695 ns at ss in mode A,
hold +0.109 ns at ff) equals that of run 006.

The closing lines of the report are below.

.. code-block:: text

   Cells on the worst setup path of each SRAM pin, all modes: 9176, 91% of them of a master in the ratio list
     ratio weighted by these cells: slow 1.584, fast 0.693
   mode_a: worst SRAM-path slack, ns
     check                      locked 10%          ratio  ratio, 5% OCV
     setup slow, out                 1.768          1.510          1.471
     hold fast, into                 0.220          0.202          0.202
     worst setup slow, ratio with OCV: u_staging.g_bank[2].u_sram.u_macro/dout1[9] -> u_staging.read_data[73]$_DFF_P_/D
     worst hold fast, ratio with OCV: u_staging.write_pointer[8]$_DFFE_PP0P_/Q -> u_staging.g_bank[1].u_sram.u_macro/addr0[8]
   no SRAM path is short under any of the derates
   sram corners: 3 modes, 2 corners, 3 derates, all figures present

Results
=======

The worst slack of each path class in mode A is given in the following table,
in ns.

.. list-table::
   :header-rows: 1

   * - Mode A (sys_clk, 9.259 ns)
     - Locked 10%
     - Ratio
     - Ratio and 5% OCV
   * - Macro derate at ss / ff
     - 1.10 / 0.90
     - 1.653 / 0.681
     - 1.735 / 0.647
   * - Setup at ss, into an SRAM
     - +3.549
     - +3.481
     - +3.481
   * - Setup at ss, out of an SRAM
     - +1.768
     - +1.510
     - +1.471
   * - Hold at ff, into an SRAM
     - +0.220
     - +0.202
     - +0.202
   * - Hold at ff, out of an SRAM
     - +4.968
     - +4.890
     - +4.878

Mode B gives the figures below, in ns.

.. list-table::
   :header-rows: 1

   * - Mode B (vid_clk, 13.468 ns)
     - Locked 10%
     - Ratio
     - Ratio and 5% OCV
   * - Macro derate at ss / ff
     - 1.10 / 0.90
     - 1.653 / 0.681
     - 1.735 / 0.647
   * - Setup at ss, into an SRAM
     - +7.638
     - +7.570
     - +7.570
   * - Setup at ss, out of an SRAM
     - +3.784
     - +3.526
     - +3.487
   * - Hold at ff, into an SRAM
     - +0.220
     - +0.202
     - +0.202
   * - Hold at ff, out of an SRAM
     - +7.061
     - +6.983
     - +6.971

The shift mode gives the figures below, in ns.

.. list-table::
   :header-rows: 1

   * - Shift (scan_clk, 40 ns)
     - Locked 10%
     - Ratio
     - Ratio and 5% OCV
   * - Macro derate at ss / ff
     - 1.10 / 0.90
     - 1.653 / 0.681
     - 1.735 / 0.647
   * - Setup at ss, into an SRAM
     - +33.570
     - +33.502
     - +33.502
   * - Setup at ss, out of an SRAM
     - +16.497
     - +16.239
     - +16.200
   * - Hold at ff, into an SRAM
     - +0.220
     - +0.202
     - +0.202
   * - Hold at ff, out of an SRAM
     - +20.311
     - +20.233
     - +20.221

No SRAM path has negative slack in any mode, so the block needs no change for
these corners. The closest class is setup out of an SRAM in mode A, where the
read data leaves on the falling clock edge (the view's ``dout`` arcs are
``falling_edge``) and has half a period. Its worst path loses 297 ps against
the locked derate and keeps +1.471 ns. The macro's clock-to-output delay there
is 0.468 ns at typical, and it would have to reach about 4.9 times that before
this path fails. Paths into an SRAM change only by the macro's setup and hold
checks. At ff the view's hold check of -0.056 ns becomes -0.038 ns, which
costs 18 ps. Even a hold check of zero would leave +0.164 ns, and this class
fails only if the macro's true hold time at ff were above +0.164 ns.

Not checked
===========

The ratio is that of standard cells. The macro's bitcells, sense amplifiers and
control logic may move by a different factor, and no slow or fast view of the
macros was available to show it. A ratio keeps the typical view's shape and the
sign of its checks, so a hold time that turns positive at ff cannot appear.
Hold at ss and setup at ff were not timed, nor were the macros' minimum pulse
width and minimum period arcs.

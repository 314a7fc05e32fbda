.. ----------------------------------------------------------------------------
.. 014_enables_and_root_pin.rst : one-hot enables and the clock root input
.. ----------------------------------------------------------------------------

===========================================================
Run 014: one-hot gate enables and the clock root's input
===========================================================

The second attempt at release 1.1 (run 011, commit c68118d) ended with the
sign-off's ``rtl`` check open and its release run failing on it, and with
113 of the 300 clock gate enables deeper than the plan's two levels. This
run covers the RTL changes that followed, the layout they gave, and a
trial of the clock root's combiner input on that layout. Figures are of
``make ci``, ``make signoff`` and ``make report-clock-root`` in a working
copy at the commits named, unless a run is named.

Packed arrays
=============

The sign-off's ``rtl`` check mapped each array whose rows write on the
gates' own clocks to a memory with one write clock per row, which it could
not turn into flip-flops. Commit 1eaee04 declares those arrays as packed
vectors: the lanes' tile stores and code buffers, the verify tile tags,
FIFO fields and held rows, and the gated entries of ``fbc_fifo``. Only the
declarations change. ``signoff run --only rtl`` then passed against the
routed netlist of run 011's second attempt, which was built from the RTL
before the change, and the row ``pamba_fbc:rtl`` was removed. Synthesis of
the packed RTL mapped 108 enables into 3 to 6 levels of logic.

One-hot enables
===============

Each deep enable was a valid ANDed with the decode of a beat index or a
write pointer. Commit 13a1ca8 adds registers that hold those decodes,
written with the value they decode: the one-hot beat ``lane_beat_hot`` in
the distributor, a one-hot write pointer in the verify FIFO and in each
gated ``fbc_fifo``, and ``beat_first`` beside ``beat_index`` in the
ingress. The AXI writer issues on ``axi_hold`` low alone, since mode
control lowers it only in its run state, where ``port_open`` is high.
Commit 35217c5 proves each of these equalities by induction, unit by unit
with free inputs (``make check-invariants``, 7 proofs), and breaks each in
an RTL copy, on which every proof fails (``make test-invariants``).

=================================  ==================  ==================
Figure                             Packed arrays       One-hot enables
=================================  ==================  ==================
Synthesized cells                  75,909              75,882
Registers, gated of all            23,399 of 31,800    23,407 of 31,825
Deepest enable                     6 levels            2 levels
Gates deeper than 2 levels         108 of 300          0 of 300
=================================  ==================  ==================

The locked bench, coverage and mutant checks passed on the new RTL, with
29 of 30 and 19 of 20 mutants caught. The layout of commit d9c4fd4 passed
the flow gate with no router DRC marker, and the flow's extracted timing
gave +0.355 ns setup and +0.101 ns hold. The clock gates' enables gained
1.1 ns of setup slack in mode A at ss (+2.866 ns against +1.722 ns in run
011).

The equivalence check's bad input changes the first NAND2 of the routed
netlist in file order. On this layout that gate feeds the coder state of
lane 5, whose change reaches a port only many cycles later, and the search
ended with no answer (INCONCLUSIVE, exit 2) after 196 s. That fails the
proof but refutes nothing. Commit d9c4fd4 keeps that case, which must now
end without a pass, and adds the first NAND2 within three levels of an
output register, which the proof refuted (NOT-EQUIVALENT, exit 1) after
109 s with the first difference at ``m_axi_bready``.

Clock root input
================

``make report-clock-root`` timed the routed layout of commit d9c4fd4 with
``sys_clk`` on each input of the combiner and each size of the NAND3 and
its inverters. The table gives the steady ``core_clk`` phases from
``sys_clk`` at the combiner's output in ns. The layout was built with
``sys_clk`` on ``A``, ``nand3_4`` and ``clkinv_2``.

=====  =======  ========  =================  =================  =================  ========
Pin    NAND3    Inverter  ss high / low      tt high / low      ff high / low      Shortest
=====  =======  ========  =================  =================  =================  ========
A      nand3_2  clkinv_2  4.7637 / 4.4953    4.6434 / 4.6156    4.6142 / 4.6448    4.4953
A      nand3_2  clkinv_4  4.7610 / 4.4980    4.6404 / 4.6186    4.6125 / 4.6465    4.4980
A      nand3_4  clkinv_2  4.6634 / 4.5956    4.6339 / 4.6251    4.6233 / 4.6357    4.5956
A      nand3_4  clkinv_4  4.6689 / 4.5901    4.6330 / 4.6260    4.6222 / 4.6368    4.5901
B      nand3_2  clkinv_2  4.7691 / 4.4899    4.6396 / 4.6194    4.6096 / 4.6494    4.4899
B      nand3_2  clkinv_4  4.7662 / 4.4928    4.6361 / 4.6229    4.6077 / 4.6513    4.4928
B      nand3_4  clkinv_2  4.6509 / 4.6081    4.6197 / 4.6393    4.6114 / 4.6476    4.6081
B      nand3_4  clkinv_4  4.6540 / 4.6050    4.6186 / 4.6404    4.6105 / 4.6485    4.6050
C      nand3_2  clkinv_2  4.8029 / 4.4561    4.6583 / 4.6007    4.6207 / 4.6383    4.4561
C      nand3_2  clkinv_4  4.7991 / 4.4599    4.6544 / 4.6046    4.6187 / 4.6403    4.4599
C      nand3_4  clkinv_2  4.6560 / 4.6030    4.6221 / 4.6369    4.6112 / 4.6478    4.6030
C      nand3_4  clkinv_4  4.6580 / 4.6010    4.6203 / 4.6387    4.6102 / 4.6488    4.6010
=====  =======  ========  =================  =================  =================  ========

``sys_clk`` on ``B`` with the same cells gave the longest shorter phase over
the corners, 12.5 ps more than ``A`` at ss, though ``A`` is better at tt and
ff. The RTL with ``sys_clk`` on ``B`` and ``vid_clk`` on ``A`` was then
synthesized (75,938 cells) and laid out by the same flow, and its own
layout timed as follows.

==============================  ====================  ====================
Figure                          ``A`` (as built)      ``B`` (trial)
==============================  ====================  ====================
Root phase, ss / tt / ff        4.5956 / 4.6251 /     4.6057 / 4.6198 /
(shorter, ns)                   4.6233                4.6110
Register phase, ss / tt / ff    4.5317 / 4.5862 /     4.5349 / 4.5902 /
(shortest, ns)                  4.6037                4.5927
Insertion, mode A, ss           3.845 ns              3.895 ns
Skew, ss                        0.373 ns              0.401 ns
Timed switch run, ss            pass, 4.5974 ns       FAIL, 8 errors
Timed switch run, ff            pass, 4.6236 ns       pass, 4.6119 ns
==============================  ====================  ====================

The timed switch run of the trial layout at ss failed on the four switches
from ``sys_clk``. In each, ``clk_sel`` reached the first stage of its
``sys_clk``-side synchronizer inside the stage's setup window (four setup
violations of 33.9 ps, at the synchronizer's input, which the timing-check
rule allows). The synchronizer took the new value one falling edge later,
so the old gate closed 3.5 cycles after ``hold_sel`` fell where the bench
expects 2.5, and each switch then missed its placement against the other
source's edges. Frames, writes, phases and the handshake assertion passed.
The figure gained at ss is 10 ps at the root and 3 ps at the registers,
which would not close either row, while ``A`` passes every rule of the
timed runs. The root therefore stays with ``sys_clk`` on ``A``, and the
rows of ``signoff/pending`` give the figures of the layout as built.

The bench's expectation of 2.5 cycles holds only while ``clk_sel`` stays
clear of the synchronizer's setup window, which depends on the layout's
input delay. That is a weakness of the timed switch bench, not of the
switch, whose handshake takes either edge.

Not checked here
================

The trial layout with ``sys_clk`` on ``B`` had no sign-off run, no
hand-off views and no power report. Its timed switch run was not repeated
with ``clk_sel`` moved clear of the synchronizer's window.

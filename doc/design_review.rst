.. ----------------------------------------------------------------------------
.. design_review.rst : findings on the Pamba-FBC plan and first pass
.. ----------------------------------------------------------------------------

========================
Pamba-FBC Design Review
========================

The architecture plan was read against the requirements case by case before
design work, by working concrete cases through it, and the revised plan, with
its port and mode-switch rules, was read again in the same way. Findings R1 to
R15 and S1 to S6 were fixed, and N1 to N3 were not taken. The first full pass
(sign-off run 006) was then read against the requirements in the same way,
which gave findings F1 to F8. Release 1.0 was then read as a chip integrator
reads a hand-off, which gave findings G1 to G8 for release 1.0.1. Testbench runs are named by their
``+test=NAME`` argument, and the project's own scripts by their folder or
file. The fix column gives the design as built.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R1
     - Each verify slice held one tile and the dictionary was written on
       arrival. A tile's second candidate was compared with the next tile, and
       a tile could copy a slot that the decoder did not yet hold.
     - High
     - Two tiles held in each slice, each tile written into its slot within
       its own verify window from the held copy, slot valid bits sampled with
       the slot number and cleared at the first tile of a row
     - ``verify_order``, with tile pairs that differ only in one dictionary
       macro's share of a row
   * - R2
     - A packet between frames moved the base address while the last tiles of
       the previous frame were still in the pipeline, so they were written at
       the new frame's base.
     - High
     - Two configuration banks and a bank tag on every tile, read by every
       unit downstream
     - ``back_to_back``, ``config_twice``
   * - R3
     - Rows started at content-dependent bit offsets, so scan-out could not
       find a row, and the packer was never flushed, so ``stat_idle`` never
       rose.
     - High
     - Each row padded to 128 bits, a short last burst, and a row table at a
       second base address
     - Model decoder row restart (model self-test), the row-table check of
       every testbench run, ``stat_idle`` at the end of every run
   * - R4
     - With ``m_axi_wready`` low for 8 us during noise, staging filled after
       about 675 cycles and the lanes overwrote results not yet taken.
     - High
     - Ready/valid from each lane to the commit unit, two halves per lane, a
       staging room check of 10 words per tile, a verify FIFO of
       ``2 * LANES + 2`` and ``s_axis_tready`` low when the next lane is full
     - ``noise`` (four stalls of 2,100 cycles, and lanes holding a result in
       one half while coding the other)
   * - R5
     - The throughput figure counted reset release cycles and configuration
       beats, so 10,000 beats gave 3.9992 against 4.0.
     - High
     - 4 x accepted tile beats over the cycles in which a tile beat was
       offered, from the first accepted tile beat to the last
     - ``workload``, ``FIGURE pixels_per_cycle``
   * - R6
     - A reset in mid-burst dropped the valids while the memory side still
       expected beats, and late responses were counted against new bursts.
     - High
     - ``rst_n`` resets both ends of the memory link, the burst is abandoned,
       ``m_axi_bready`` is low in reset
     - ``reset`` (reset in mid-burst, beats offered in the first cycle after
       release)
   * - R7
     - While ``core_clk`` stopped for a switch, ``s_axis_tready`` stayed high
       and a source on the new clock completed beats that the block never
       sampled.
     - High
     - ``clk_sel`` is a request. The core stops input, completes bursts,
       collects responses, switches and waits 16 cycles of the new source.
     - ``switch``, and ``tests/switch`` (eight switches under traffic on the
       synthesized netlist)
   * - R8
     - ``scan_en`` held by case analysis in every mode was timed in none.
     - High
     - In ``shift``, ``scan_en`` is timed as an input at 40% of the
       ``scan_clk`` period
     - Early sign-off of mode ``shift``
   * - R9
     - A gate and two mux cells, the derate, gated leaves and a far sink
       3.8 mm away gave 4.2 ns of insertion delay against 4.0 ns.
     - High
     - A clock root of two cell levels, clock pins toward the die centre, no
       registers in the far corners, a 3.5 ns budget (3.7 ns derated) and a
       trial tree before RTL freeze
     - ``checks/clock_latency.tcl`` on the trial tree and on every routed
       layout
   * - R10
     - The second tile after reset read an undefined bucket, and the unknown
       slot reached ``m_axi_awvalid`` in four-state simulation.
     - Medium
     - 256 bucket valid bits in flip-flops, cleared by reset
     - ``tests/xprop`` (four-state simulation of the RTL and the netlist)
   * - R11
     - With a lane count per frame, the frame after a 1024x768 frame (24,576
       tiles) sent its first tile to the lane that had just taken the last one.
     - Medium
     - A round-robin pointer that runs across rows and frames and is cleared
       only by reset
     - ``odd_frames`` (frames of 35 tiles, which do not line up with six
       lanes)
   * - R12
     - Coding state carried across a lane's tiles made the output depend on
       ``LANES`` and prevented a row restart.
     - Medium
     - Every lane restarts its sums, parameters and edge rules at each tile
     - Every testbench run against the model, which has no lanes
   * - R13
     - Macro pins lie on four faces, and the hash table's port 0 faced an
       82 um channel that also held verify slice 3.
     - Medium
     - A channel on every face, an 80 um west margin and the hash table at
       y = 700.7 um, 223.5 um above dictionary 3
     - ``checks/floorplan_check.py`` and the placement congestion map
   * - R14
     - In ``shift``, paths on ``sys_clk`` were held to 0.28 ns of uncertainty
       and not 1.0 ns.
     - Medium
     - One limit per clock and mode, taking the larger of the clock's own and
       the mode's uncertainty
     - Early sign-off in every mode
   * - R15
     - With a response latency of 100 cycles, one outstanding burst gave about
       0.16 beats a cycle against the 0.76 that noise frames need.
     - Low
     - Up to 8 outstanding bursts
     - ``latency100`` (the ``noise`` cases with every response 100 cycles
       late)
   * - N1
     - The ceiling of 170,000 cells was called twice the block's size.
     - Not taken
     - The ceiling bounds the synthesized netlist, and synthesis settings alone
       move the count by half. The planned size stays 85,000. The
       specification's ceiling is now 152,000, twice the 76,044 cells that six
       lanes gave.
     - None
   * - N2
     - Insertion delay and skew were asked for as locked goals.
     - Not taken
     - The sign-off figures count registers only and omit the SRAM clock pins
       that the targets include. The project's script measures both in every
       mode and corner, and a miss is listed as pending with its figure.
     - ``checks/clock_latency.tcl``
   * - N3
     - A sixth lane was called logic added for size, and six lanes were also
       asked for to gain slack.
     - Not taken
     - Five and six lanes both code tiles and are within the accepted range.
       ``LANES`` is 5 or 6, whichever is nearer 85,000 cells. The trial
       synthesis gave 65,944 cells with five lanes and 75,919 with six, so
       ``LANES`` is 6.
     - Trial synthesis (``runs/``)
   * - S1
     - A tile could match its own slot, which it writes within the window in
       which its candidates are read.
     - High
     - Own-slot rejection, so a copy reaches back at most 63 tiles
     - ``wide``
   * - S2
     - During a switch the block and its neighbours could run on different
       clocks while transfers were still offered.
     - High
     - ``drain_req`` and ``stat_drained`` handshake, with the ports idle
       between the drain and the switch
     - ``switch``, ``odd_frames`` (drains at random points), ``tests/switch``
   * - S3
     - Two configuration packets within one frame left no free bank and held
       the input for good.
     - High
     - A packet overwrites the pending bank
     - ``config_twice``
   * - S4
     - A bank was freed while a later frame that used it was still in flight.
     - High
     - A count per bank of frames in flight
     - ``config_twice``
   * - S5
     - A reset in mode B restarted the core on an undefined clock.
     - High
     - The clock root follows ``clk_sel`` directly during and after reset
       until start-up ends, and neither gate opens before ``clk_sel`` has
       been sampled on its side
     - ``switch`` (reset with ``clk_sel`` = 1), ``reset`` (test-mode phase),
       the exact start-up check of every run
   * - S6
     - Tile beats after reset and before any configuration were coded with no
       geometry.
     - Medium
     - Beats are discarded until a start of frame that follows a configuration
     - ``reset``
   * - F1
     - The timing models were all written from the mode A constraints, so the
       ``vid_clk`` arcs of mode B and every scan port arc were missing.
     - High
     - Nine models, one for each mode at each corner, each written in a
       session of its own from that corner's parasitics and from constraints
       without a driving cell
     - ``make check-models`` (model against flat timing of the routed netlist,
       9 of 9 within tolerance), ``make test-model-check`` (a slow model with
       the fast parasitics fails)
   * - F2
     - The hand-off views were built in neither CI nor the sign-off target,
       and no run had checked them.
     - High
     - ``make handoff`` runs in ``make signoff`` and in CI with its checks,
       and the committed abstract, models and constraints are compared with
       the built ones under ``[[rebuilt]]``
     - ``make check-models``, ``make check-abstract`` with five planted faults,
       ``make check-constraints`` against the sign-off report
   * - F3
     - The integration notes gave 128 mW where the sign-off runs measured 413
       and 432 mW.
     - High
     - Power by group in modes A and B from the workload's activity, with the
       supply current, in the specification, the grid settings and the
       integration notes
     - ``make report-power``, sign-off power report
   * - F4
     - The integration notes gave the 4.0 ns cap as the block's clock latency.
     - Medium
     - Minimum, mean and maximum arrival in each mode and corner are published
       from the clock check
     - ``make check-clock``
   * - F5
     - Skew in ``shift`` and the typical corner were not measured.
     - Medium
     - The clock check measures all three modes at all three corners, each on
       its own parasitics
     - ``make check-clock``, ``make test-clock-check`` (a delay cell on one
       leaf fails)
   * - F6
     - The slow and fast corners read the typical SRAM view with a 10% derate,
       well under the standard cells' own ratio between corners.
     - Medium
     - The SRAM paths are timed again with the SRAM scaled by the cells'
       measured ratio, as an analysis. The locked derate stays the sign-off
       basis, and the typical-only view is listed as a limitation.
     - ``make report-sram-corners``
   * - F7
     - The floorplan check read its targets from the flow's own settings, its
       chain inversion item could not fail, and ``bufinv`` counted as a
       buffer.
     - Medium
     - The check holds the specification's own figures, the chain rule counts
       inverters with ``bufinv`` among them, and an inversion must be recorded
     - ``make check-floorplan``, ``make test-floorplan-check`` (pixel pins on
       the east edge, a moved pin, an extra inverter in a chain link)
   * - F8
     - Mutant survivors were not named, and equivalence took the reference's
       unknowns as don't-care.
     - Medium
     - Each survivor is named with its cause, the lost resets of
       ``rows_in_flight`` and ``frame_written`` are killed by the reset replay,
       and the proof takes the unknowns as free
     - ``make equiv-layout``, ``make test-equiv-layout``, ``reset``
   * - G1
     - With the layout's delays at ss the OR3 of the clock root gave
       ``core_clk`` from ``sys_clk`` a 5.151 ns high and a 4.108 ns low phase,
       0.52 ns under half a ``sys_clk`` period, and the timed switch runs were
       held to the steady phase instead.
     - High
     - The combiner is three ``clkinv_2`` into a ``nand3_4``, whose Liberty
       arcs rise and fall in about equal times. The clock check prints the
       steady phases at the root's output and the shortest phase at any sink
       in every mode and corner, and the timed runs are held to 4.6295 ns as
       well. What remains under 4.6295 ns is listed in ``signoff/pending``.
     - ``make check-clock``, ``make switch-sim-slow``,
       ``make switch-sim-fast``, run 010
   * - G2
     - The release commit of 1.0 failed the timed switch run at ss, and the
       handshake assertion came after it.
     - High
     - Release 1.0.1 is one clean run of ``make signoff`` and the release run
       at one commit. Only records and documents follow it.
     - run 010
   * - G3
     - The timing models gave ``clk_sel`` and ``rst_n`` arcs that include the
       clock latency, up to 3.2 ns optimistic against the block's bound, and
       the model check left those arcs out.
     - High
     - The models carry no arc on those pins, and a constraints fragment under
       ``handoff/`` gives the chip the bound with the block's internal delay
       at each corner. The model check compares every arc of every pin.
     - ``make check-models``, ``make test-model-check-async`` (models with
       the 1.0 arcs fail)
   * - G4
     - The written constraints carried no reasons, and their check compared
       only each mode's worst slack.
     - Medium
     - A reason stands beside every exception of the written constraints. The
       check compares each port's worst setup and hold slack and the count of
       excepted endpoints with the sign-off report.
     - ``make check-constraints``,
       ``make test-constraints-check-exception`` (one exception dropped)
   * - G5
     - The block has no clock gates below the root, and the registers draw
       176 of 432 mW, 93% of it at their clock pins.
     - Medium
     - Not in 1.0.1. The gates at the leaves are the next release, with the
       workload's power as its target.
     - none yet
   * - G6
     - The supply figures were given at the typical corner only.
     - Medium
     - Power and supply current per mode at ff beside the typical figures,
       from the same workload activity, with the measured drop as the
       block's own share.
     - ``make report-power``, run 008
   * - G7
     - The handshake assertion behind the hold false paths inside one clock
       was not part of the sign-off target.
     - Medium
     - It runs in the zero-delay and the timed switch runs of the routed
       netlist, all part of ``make signoff``, and the constraints name them.
     - ``make sim-layout``, ``make switch-sim-slow``,
       ``make switch-sim-fast``, ``make sim-bad``
   * - G8
     - The timed bench delayed its stream and memory models by the latency at
       one SRAM clock pin, not the mean arrival at the port registers that the
       budgets use.
     - Low
     - The bench takes the mean clock arrival at the port registers at each
       corner from the timing tool.
     - ``make switch-sim-slow``, ``make switch-sim-fast``

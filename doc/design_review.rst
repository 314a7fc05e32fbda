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
reads a hand-off, which gave findings G1 to G8 for release 1.0.1. The plan
of clock gates for release 1.1 was read in the same way before the RTL
changed, which gave findings H1 to H5, and release 1.0.1 was read again as an
integrator reads it, which gave findings J1 to J7. J7 is the case of J1 in
the timed switch runs and is counted with it. Release 1.1 was read in the
same way, which gave findings K1 to K7 for release 1.1.1, and the plan of
the clock duty work for that release gave L1 to L5. Release 1.1.1 was read
in the same way, which gave findings M1 to M8. M1, M2, M5 and M7 are fixed in
release 1.2, and M3, M4 and M6 change the base layout, which ECO 1 keeps
frozen, so they stay open for the next base release. The plan of ECO 1 for
release 1.2 gave P1 to P5. Release 1.2 was read again as an integrator
reads a hand-off, which gave Q1 to Q8 for release 1.2.1. Q8 joins M3, M4, M6
and M8 for a later base release. A change of ``clk_sel`` withdrawn during a
switch hung release 1.2.1, and the plan of its repair, which lays the block
out again as release 1.3, gave W1 to W5. A switch with drain to a source
stopped since reset, withdrawn a cycle after the change, hung release 1.3,
and the plan of its repair, an ECO on the routed layout of release 1.3
released as 1.4, gave X1 to X3. Neither release makes another change, so
M3, M4, M6, M8 and Q8 stay open. Testbench
runs are named by their ``+test=NAME`` argument, and the project's own
scripts by their folder or file. The fix column gives the design as built, or the planned fix where a
finding is open.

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
     - Up to 8 outstanding bursts, 6 from release 1.2, which still carry
       about 0.83 beats a cycle at that latency (Pamba-FBC Specification,
       section 13.3)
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
       well, by the pulse steps of J1. What remains under 4.6295 ns is listed
       in ``signoff/pending``.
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
     - Release 1.1 gates every group of 16 or more registers with a common
       enable, 300 gates for 23,407 of 31,825 registers (Pamba-FBC
       Specification, section 11.5), with a goal of 330 mW in mode A at tt.
     - ``make report-power``, run 011 (312.7 mW)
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
     - The bench takes the budgets' reference arrival at each corner from the
       timing tool, as J6 gives it.
     - ``make switch-sim-slow``, ``make switch-sim-fast``
   * - H1
     - A latch gate driving its whole group, up to 240 registers of a lane,
       would exceed the clock slew limits, 150 ps at tt in the sign-off and
       the flow's 0.18 ns for a leaf at ss. A gate ahead of the leaf buffers
       would add a stage to an insertion delay that had 0.34 ns left under
       4.0 ns at ss (run 010).
     - High
     - Each RTL gate is copied in the tree once for every cluster of at most
       8 of its registers within 150 um, placed at the cluster's middle in
       place of the leaf buffer, so the tree gains no stage. A copy still
       over 0.18 ns at ss in the first estimate is split in two.
     - ``make check-clock``, the sign-off's clock-pin slew at tt, run 011
       (3.845 ns in mode A at ss, 142.1 ps at
       tt)
   * - H2
     - The gates take the enable muxes out of about 23,400 registers, and the cell
       area at synthesis falls from 1,215,877 to 986,784 um\ :sup:`2`. In the
       frozen outline the gated netlist falls below the floorplan check's
       55% starting utilization within one point.
     - Medium
     - The outline stays frozen at 2970 x 2285 um. The check applies the 55%
       rule to the netlist that the outline was frozen on (54.82%) and prints
       the given netlist's utilization beside it.
     - ``make check-floorplan``, ``make test-floorplan-check`` (a moved
       outline among the bad inputs), CI of the built commit
       (51.43% for the gated netlist of the release)
   * - H3
     - The plan drove the gates' test pins from ``test_mode``, which holds
       every gate open through capture as well as shift, so no scan pattern
       would reach the 300 enables.
     - High
     - The test pin of every core gate is ``scan_en``, so the gates are open
       while the chains shift and follow their enables in capture.
       ``test_mode`` reaches no core gate.
     - ``make check-gate-enables``, ``make test-gate-enables`` (a test pin on
       ``test_mode``), the scan shift and four-state simulations of the gated
       routed netlist in ``make sim-layout``, run 011
   * - H4
     - The plan asked for a trial tree with the gates before the layout but
       set it no bar, so a trial with no margin under the 4.0 ns cap would
       have let the layout go ahead.
     - Medium
     - The trial tree must reach 3.70 ns or less at ss in the placement
       estimate, the plan's budget with the late derate (Pamba-FBC
       Specification, section 13.1).
     - The trial tree's record, run 013 (3.658 ns in the estimate, 3.862 ns
       extracted in mode A at ss)
   * - H5
     - The plan's fallbacks for a gate over the slew limit or a tree over its
       bar changed the count of stages, a stage added after a gate or a trunk
       level less. With an inverting trunk an odd count clocks the registers
       on the falling edge of the source.
     - High
     - A gate over the limit is split in two, and no stage follows a
       gate. The root driver stands beside the clock root, and with
       the three H-tree levels of ``clkinv_16`` the trunk inverts an even
       number of times. The flow stops on an odd count of inversions.
     - The flow's clock tree stage in ``make flow-final``,
       ``make check-clock``, ``make sim-layout``, run 011
   * - J1
     - A row of the project's own in ``signoff/pending`` excused every
       failure of the step that it named, so the step could not fail while
       the row stood.
     - High
     - An own row holds a key without a colon, the measured figure and the
       reason. A figure step judges one figure. It passes when the figure
       meets its rule, stays open when it misses by no more than its row, and
       fails when it is worse than the row, has no row or cannot be read. The
       runs that print the figures fail on every other rule.
     - ``make check-figure-rows``, ``make test-figure-rows``,
       ``make test-clock-sink-phase``, ``make test-gate-enables``, run 011
   * - J2
     - Release 1.0.1 was called signed off while two of the project's own
       checks failed. The release named the built commit although its
       documents came later, and the exit status of ``make signoff`` was not
       kept, because the script around it was stopped (run 010).
     - High
     - The README and the release notes say that the block is not signed off
       unless the sign-off and every own check passed. The release is the
       commit of its documents, which differs from the built commit only in
       ``doc/``, ``runs/`` and the README. ``make signoff`` runs to its end,
       and the run record keeps its exit status.
     - Run 011 (exit status 0, with seven own figures open under their
       rows, so not signed off)
   * - J3
     - ``sys_clk`` took the NAND3's input ``C``, which the specification
       called the input nearest the output. The device of ``C`` is next to
       ground, so the output rose late after a falling ``sys_clk``, and the
       high phase of ``core_clk`` was 12.0 ps short at tt and 17.7 ps at ff
       (run 010). The typical corner had no row.
     - Medium
     - ``sys_clk`` is on input ``A`` with the ``nand3_4`` and ``clkinv_2``,
       the best of 12 variants timed at ss, tt and ff on the 1.0.1 layout.
       ``clock-root-phase`` judges the combiner's output at each corner, tt
       included, against a row of its own.
     - ``make report-clock-root``, ``make test-clock-root``, runs 012 and
       014 (on the release layout ``B`` was best by 12.5 ps at ss, but its
       own layout failed the timed switch run),
       ``make clock-root-phase``, run 011 (4.5956,
       4.6251 and 4.6233 ns)
   * - J4
     - The clock check printed the shortest ``core_clk`` phase at a register
       clock pin, 4.5363 ns at ss in run 010, but no rule held it, so a later
       tree could shorten it unseen.
     - Medium
     - ``clock-sink-phase`` holds that phase at each corner to the figures of
       the 1.0.1 layout, 4.5363, 4.5501 and 4.5708 ns at ss, tt and ff.
       Every leaf is a clock gate, whose rise lags its fall at ss and takes
       back the root driver's lag, and the balance counts both edges of every
       leaf.
     - ``make clock-sink-phase``, ``make test-clock-sink-phase`` (a delayed
       register), run 011 (4.5317 ns at ss, open under its row, 4.5862 and
       4.6037 ns at tt and ff)
   * - J5
     - In ``shift`` ``rst_n`` drives the core registers directly, yet it was
       bounded as an asynchronous input to one ``sys_clk`` period. That left
       the chip's path 1.129 ns at ss and checked no recovery or removal
       against ``scan_clk``. The fragment's internal delays were timed with
       no driver on the pin, and the model check compared its figures without
       reading it in a timing session.
     - Medium
     - In ``shift`` ``rst_n`` is a ``scan_clk`` input at 40% of the period,
       and the core registers check its recovery and removal. The one-period
       bound and its reasons stay for modes A and B. The fragment follows,
       timed with the pin's driver and transition, and the model check
       applies it with each model in a timing session.
     - Sign-off of ``shift``, ``make check-models``,
       ``make check-constraints``, run 011 (recovery +15.16 ns
       at ss, removal +0.34 ns at ff)
   * - J6
     - The specification and the timed bench took the port budgets from the
       mean clock arrival at the 441 port registers, while the sign-off and
       the written constraints count from the mean over every register. The
       timed bench delayed the models of ``vid_clk`` by the mode A figure,
       and the hand-off constraints took the slow corner when none was named.
     - Medium
     - The budgets count from the sign-off's mean clock arrival over every
       register at each corner. The timed bench delays its models by that
       reference per corner, ``vid_clk`` in mode B by mode B's own figure.
       Hand-off constraints with no corner named stop with an error.
     - ``make check-constraints``, ``make test-handoff-corner``,
       ``make switch-sim-slow``, ``make switch-sim-fast``, run 011
   * - J7
     - The timed switch runs of 1.0.1 failed on the half-period rule and were
       counted open as whole runs, so a wrong write, a short switch phase or a
       failed handshake assertion in them would not have failed
       ``make signoff``.
     - High
     - Counted as J1. The timed runs fail on every rule but the half period,
       and ``switch-pulse-slow`` and ``switch-pulse-fast`` judge their
       shortest pulse against 4.6295 ns and its row.
     - ``make switch-sim-slow``, ``make switch-sim-fast``,
       ``make switch-pulse-slow``, ``make switch-pulse-fast``,
       ``make sim-bad``, run 011
   * - K1
     - The rows of the open clock figures were rewritten to each new
       layout's figure, so a step that fails only when its figure is worse
       than its row judged nothing, and the register figure at ss fell 4.6 ps
       under that of release 1.0.1 with a new row.
     - High
     - Each row holds the best figures that one built layout has reached,
       never the latest, and a figure under its row fails its step. The
       bars of release 1.1.1 are those of the gated layout of run 013. The
       register clock pins are held to half a ``sys_clk`` period, as the
       root is.
     - ``make test-figure-bars`` (the release 1.1 figures fail the slow
       corner steps), ``make clock-root-phase``, ``make clock-sink-phase``,
       ``make switch-pulse-slow``, ``make switch-pulse-fast``, run 016
   * - K2
     - The combiner's low phase at ss was 8 ps shorter than on the gated
       layout before it, without a known cause. The root driver was created
       by the tree step and legalized 91 um from the combiner.
     - High
     - The cause was confirmed on the release 1.1 layout: with the driver
       moved back beside the combiner and its nets routed and extracted
       again, the low phase at ss rose from 4.5956 to 4.6250 ns. The
       floorplan keeps a site abutting the combiner with a hard blockage,
       and the tree step fills it before any legalization.
     - ``checks/root_driver_move.tcl`` on the release 1.1 layout,
       ``make check-clock``, run 015
   * - K3
     - The trial tree's placement estimate came 0.11 to 0.39 ns under the
       extracted tree, so a tree that passed its 3.70 ns bar could break
       the 4.0 ns insertion limit, and the basis of the 0.18 ns leaf limit
       was not given.
     - Medium
     - The flow logs the trial tree's latest register clock pin at global
       route against a trial bar of 3.80 ns. That estimate came 0.06 to
       0.10 ns under extraction, and the bar leaves that gap and the leaf
       ECO's 0.09 ns under the limit. The bar is logged and is not a stop,
       and the placement estimate was not calibrated (M5). The leaf limit at
       ss stands for the sign-off's 150 ps at tt with room for the extracted
       wire, and was not changed.
     - Route stage log, ``make check-clock``, runs 015 and 016
   * - K4
     - The timed switch bench fixed the old gate's closing at 2.5 cycles
       after ``hold_sel`` fell, and a correct switch that closed one edge
       later failed it.
     - Medium
     - The old gate closes 2.5 cycles of the old source after ``hold_sel``
       falls, or 3.5 when ``hold_sel`` reaches its synchronizer after the
       first falling edge's setup window. The bench accepts either, aims
       each switch from the closing it saw, and fails any other.
     - ``make switch-sim-slow``, ``make switch-sim-fast`` on the release
       1.1 layout and on ``sys_clk`` on ``B``, ``make sim-bad`` with
       ``switch-sim-hold-bad`` (a closing at 4.5 cycles), run 016
   * - K5
     - The project re-timed the clock gate enables, which the sign-off's
       slack check already times in every mode and corner.
     - Medium
     - The own gate timing steps are removed. The release run quotes the
       worst enable paths from the sign-off's own reports.
     - Sign-off ``slack``, run 016
   * - K6
     - The release notes claimed a removed file that was still present, the
       README called every group of 16 or more registers gated although
       three are not, and CI's tool list left out Yosys.
     - Medium
     - The file is removed, the README names the ungated groups and why,
       and CI checks for Yosys before it starts.
     - ``make ci``, ``make check-gate-enables``
   * - K7
     - Timing of the reset pins was disabled on all three reset
       synchronizers in ``shift``, though the core one runs on
       ``scan_clk``, against which ``rst_n`` is timed.
     - Low
     - The disable stays on the ``sys_clk`` and ``vid_clk`` synchronizers,
       whose gates ``test_mode`` closes. The core synchronizer's reset pins
       are timed in ``shift``, where they missed removal by 0.89 ns at ss,
       since ``rst_n`` may change at the ``scan_clk`` edge. Two delay cells
       ahead of each reset pin, added by an ECO stage, meet it.
     - Sign-off ``slack`` in ``shift``, run 016
   * - L1
     - Two equal cells do not cancel their rise and fall difference, since
       each sees a different input slew.
     - High
     - Each stage is measured by the change in the high phase from its
       input to its output on the extracted network at ss, tt and ff, and
       the result is judged at the registers. The small leaf gates that lag
       by more than 10 ps at tt become the next size up.
     - ``checks/clock_stages.tcl``, ``make check-clock``, run 015
   * - L2
     - A NAND3 input stage and the driver's place would each correct the
       root at ss, and both together would overshoot.
     - High
     - The driver's site was fixed first and the input stage swept on that
       layout. No variant was as good as ``clkinv_2`` on ``A`` at all three
       corners.
     - ``make report-clock-root``, run 015
   * - L3
     - An input stage loaded like the combiner, or a smaller root driver,
       would push the tree over the insertion limit.
     - High
     - The driver stays ``clkinv_16`` and each input stage has its natural
       load. The sweep rejects a variant over 4.0 ns in mode B at ss.
     - ``make report-clock-root``, ``make check-clock``, run 015
   * - L4
     - The root driver could not be placed by the floorplan, since the
       tree step created it.
     - High
     - A site is kept for it by a hard blockage abutting the combiner, and
       the tree step fills it before any legalization. The cause was
       confirmed with the nets routed and extracted again.
     - Floorplan and tree stage logs, ``checks/root_driver_move.tcl``,
       run 015
   * - L5
     - The bars of the plan came from cells swapped in place on an older
       layout, which no built layout had reached.
     - Medium
     - The bars are those of the built layout of run 013, at the root and
       at the registers, and the rows hold the figures of the release
       layout, which is no worse at any of them.
     - ``make clock-root-phase``, ``make clock-sink-phase``, run 016
   * - M1
     - Every row held the release layout's figure, while the layout of
       commit 19d662a, with the same root cells, was better at five of the
       seven figures and missed only the bar of the timed switch run at ff,
       by 0.1 ps. The bars stood only in the rows' text, a figure step
       compared its figure with its row alone, and the bad input lay 8 to
       28 ps under the rows, so a row lowered by a few ps, even under its
       bar, passed every test.
     - High
     - Each figure step holds its bar as a floor, and a row under its bar
       fails the step and the row check. The rows say that they hold the
       best built layout that met every bar, and the better figures of
       commit 19d662a are listed beside them with the bar that it missed.
     - The bad inputs of the figure steps, 0.1 ps under each row at every
       corner and a row under its bar (``make test-figure-bars``, ``make
       test-figure-floors``), run 017
   * - M2
     - The phases were printed and judged at 0.1 ps. The root's phases at
       tt, 4.6295 / 4.6295 ns, sum to the period, so the shorter one lies
       anywhere from 4.62945 to 4.6295 ns, and its row was removed on a
       rounded figure. The ff pulse keeps 0.3 ps, about the gap between the
       simulator's and the timer's phases.
     - Medium
     - The clock check prints its phases at 0.01 ps or finer, each step
       gives the resolution of its figure, and a pass within that
       resolution counts as not shown, so the step stays open with its row.
     - ``make clock-root-phase`` at tt, run 017
   * - M3
     - The leaf ECO is chosen at tt alone. It swaps every ``sdlclkp_2``
       that shortens the high phase by more than 10 ps at tt, while
       ``sdlclkp_4`` takes more high phase off at ss than ``sdlclkp_2``
       (-26.6 against -17.3 ps on the mean, run 015). On the layout of
       commit 19d662a the ECO cost 2.4 ps of register phase at ss and put
       0.083 ns on insertion in mode B (3.800 to 3.883 ns) and on the skew
       (0.347 to 0.430 ns), and the release layout was not timed without
       it.
     - High
     - Open for the next base release, since ECO 1 keeps the base layout
       frozen. A leaf is to be swapped only where the shortest register
       phase over ss, tt and ff rises, and the layout is to be recorded with
       and without the ECO.
     - Open for the next base release
   * - M4
     - The clock-pin slew at tt is 148.5 ps against the sign-off's 150 ps,
       at the leaf of ``g_lane[5].u_lane.slot_length[1][3]``, which also
       gives the shortest phase at ss. The basis of the leaf limit, about
       108 ps at tt and the extracted wire, no longer holds, and leaves are
       split on the placement estimate alone.
     - Medium
     - Open for the next base release. Leaf slew is to be judged on
       global-route or routed extraction, leaves above about 140 ps at tt
       split or made larger, and the worst slew of every layout given in its
       record. ECO 1 keeps every clock wire.
     - Open for the next base release. The sign-off's electrical check on
       the ECO's layout, run 017.
   * - M5
     - The trial bar was logged and not judged. The route stage prints
       "within" or "over" and goes on, no check reads the line, the
       estimate was not calibrated, and the specification, the release notes
       and row K3 said that the tree was judged. Mode B keeps 0.201 ns under
       the 4.0 ns limit as built, and ``make check-clock`` fails anything
       over it, so the database was safe but the flow was not.
     - Medium
     - The documents say that the bar is logged and is not a stop, and that
       the calibration was not done. The flow is frozen for ECO 1, so the
       stop comes with the next base release.
     - None until the next base release
   * - M6
     - The core reset synchronizer's removal fix is sized by hand. Two
       ``clkdlybuf4s50_1`` cells a pin are fixed in the settings rather than
       taken from the slack, and the flow's own constraints cut the hold of
       ``rst_n``, so no stage before the ECO stage sees the check. The cause
       and the cell are right (removal +0.325 ns at ff, run 016).
     - Low
     - Open for the next base release. Removal is to be timed in the flow's
       constraints so that repair inserts the delay, or the chain sized
       from the measured slack.
     - Open for the next base release
   * - M7
     - Records disagreed. The rows gave leaf spreads of -66 to +6, -13 to
       +24 and -6 to +30 ps, where the stage table of run 015 gives -84.4 to
       +5.9, -14.8 to +30.6 and -4.6 to +37.4 ps. The README and the release
       notes said that the leaf ECO was judged on the release layout alone,
       while run 015 judged
       it on the layout of commit 19d662a. The run table's row for run 015
       left out the reset ECO, and no overflow was given for runs 015 and
       016. The Makefile still named the enable timing that K5 removed. The
       clock root's RTL comment (``rtl/fbc_clock_root.sv``) quotes the
       figures of run 012, which no built layout reached. ``make signoff``
       closed with "19 passed, 0 failed" while seven figures were open.
     - Medium
     - The rows take the stage table's spreads, the README and the release
       notes name the layout on which the leaf ECO was judged, the run
       table names the reset ECO (``flow/eco/reset_removal.tcl``) and says
       where no overflow was recorded, the Makefile no longer names the
       removed step, and every closing line counts its open steps. The RTL
       comment stays, since the RTL is frozen for ECO 1.
     - None
   * - M8
     - The register phases miss half a period by 70 ps at ss, twelve times
       the root's 5.6 ps. The miss sits in the leaf gates, whose heaviest
       clusters also carry the slew of M4, and the root partly cancels the
       leaves at ss.
     - Note
     - The next base release starts at the leaves, with leaf sizing over the
       three corners and the heaviest clusters split, and gives their gate
       count and power.
     - Note
   * - P1
     - The plan defined the stray response at the wrong cycle. The response
       FIFO takes a burst's entry at the end of its issue cycle, so in the
       first cycle with ``m_axi_awvalid`` high the FIFO is not empty. A
       response offered there was taken as that burst's response, freed its
       bank early where the burst ended a frame and let the writer look
       idle in DRAIN with the write still open, and the burst's real
       response was then flagged as the stray. A stray held back in SWITCH
       is taken in DRAINED, not in RUN.
     - High
     - A stray is a response taken while the FIFO is empty at the start of
       its cycle, which at the ports is ``m_axi_awvalid`` low with every
       issued burst answered, the issue cycle included. A response between
       a burst's issue and its address and last W handshakes breaks AXI4
       and stays unspecified. The testbench offers strays only in cycles of
       the first kind.
     - The ``switch`` run of the ECO's testbench, in which the issue-cycle
       stray, forced by the memory model, and the stray offered in SWITCH
       and taken in DRAINED are each the first stray after a reset of their
       own and must set ``stat_error`` two cycles after they are taken. The
       run fails on a copy of the patched RTL whose stray condition leaves
       out the issue cycle (``make eco-bench-base``)
   * - P2
     - The plan added a thirteenth bench run. The bench already had twelve,
       the most that the sign-off allows, and another bench counts at no
       release, so a new run would fail the design check of the ECO's configuration in CI and at
       sign-off.
     - High
     - The strays go into the ``switch`` run, which checks ``stat_error``
       low before each stray that is the first after a reset and high
       exactly at the latency of the interface, section 4.3.
     - The design and bench checks of the ECO's configuration (``make
       eco-bench``), run 017
   * - P3
     - Not every new check could fail on the base. The base RTL already
       discards a stray response without changing a count or a frame, so
       the count and completion checks pass on it.
     - Medium
     - Only the changed behaviour must fail on the base, the ``stat_error``
       check of ``switch`` and the six-burst limit in ``latency100``, which
       opens seven or more bursts on the base. The count checks are
       regression checks.
     - ``make eco-bench-base``, and ``make test-eco-bench-base`` on the
       patched RTL, run 017
   * - P4
     - An antenna repair after the splice would route the held wires again.
       The base flow's antenna step ends with a detailed route of the whole
       design, which moves neighbours and clock trunks on met3 and met4, so
       the frozen layers, the ``nets_rerouted`` goal and the clock figures
       would all fail, and a diode is a cell that ``cells_added`` must
       allow. Coupling in the sign-off's extraction moves the clock figures
       slightly even with every wire held.
     - Medium
     - The ECO's nets are routed on met1 to met3 and checked for antennas
       in the session that holds every other wire, and only the final
       stage's fill and checks and the extraction run after the splice. The
       clock tree is judged by the ``[frozen]`` items, and its figures are
       held within 1 ps of the base's and against the rows.
     - The ``[frozen]`` check of the ECO's sign-off, ``make check-clock``
       and ``make eco-clock-delta`` on the ECO's layout, run 017
   * - P5
     - The plan kept one hand-off folder for two configurations. The ECO's
       views would
       overwrite the base's in ``build/handoff``, and the new gate on
       the ``m_axi_bresp`` path moves its arcs in every timing model beyond
       the ``[[rebuilt]]`` tolerance, so the two configurations could not
       both pass against one committed set.
     - Medium-high
     - At commit e333036, which builds release 1.2, the ECO writes its
       views in ``build/eco/handoff`` and compares them with the committed
       views of release 1.2 in ``handoff/release_1.2/``, which are its
       hand-off, and the base's ``[[rebuilt]]`` entries point at the views
       of release 1.1.1 in ``handoff/release_1.1.1/``.
     - The ``rebuilt`` check of both configurations, run 017
   * - Q1
     - An output arc moved without notice. The stray detector took
       ``m_axi_bready`` from the register's own net, which then ran about
       250 um and carried 50 fF, so the clock-to-output grew by 0.74 ns at
       ss, and the net had the new worst signal slew (0.688 ns). The
       ``m_axi_bvalid`` tap loaded its input buffer, and the new short path
       to ``error_pulse`` raised the port's hold value by 0.215 ns at ss.
     - High
     - The detector takes each port net through a buffer of its own, a
       delay cell beside the ``m_axi_bvalid`` input buffer and a buffer
       beside the ``m_axi_bready`` output buffer. ``make eco-arc-compare``
       compares every port arc of the ECO's models with release 1.1.1's and
       fails on a move over 50 ps. The ``m_axi_bresp`` arcs stay over it,
       since the stray must be ORed into their only path (run 018).
     - ``make eco-arc-compare`` and ``make test-eco-arc-compare``, run 018;
       on the views of release 1.2 the comparison fails at 740.43 ps
   * - Q2
     - Only the first stray was checked. ``stat_error`` holds until reset,
       and the switch run had no reset between its nine strays, so the
       issue-cycle stray, the stray held in SWITCH and every SLVERR stray
       were never shown to set it, and no stray was offered in reset. The
       interface gave no latency.
     - High
     - Interface section 4.3 gives a latency of two cycles and the rules
       around reset. The switch run has six parts, each opened by a reset,
       whose first stray is of one kind, the issue-cycle stray forced by
       the memory model, and each must give ``stat_error`` exactly at the
       latency.
     - The ``switch`` run, ``make eco-bench-base`` (each kind fails on the
       base RTL, the issue-cycle stray on the wrong stray condition), run
       018
   * - Q3
     - The six-burst limit was checked as a ceiling only, and the
       equivalence's bad input differed first at ``stat_error``.
     - Medium
     - Every run prints its peak of outstanding bursts, and ``latency100``
       must reach exactly six. The ECO's netlist with its issue-limit gate
       bypassed is a second bad input of the equivalence. The proof ends
       undecided on it, since the two differ only with six bursts
       outstanding, so that step fails and stays listed.
     - ``latency100``, ``make test-eco-equiv-bypass`` (fails, undecided),
       run 018
   * - Q4
     - The ECO's layout was built in CI and never gated. The routing step
       wrote its marker report and never read it, the splice carried no
       generated vias, and the routing session could not add a diode.
     - Medium
     - CI runs the flow gate on the ECO's layout. The routing step stops on
       any marker that names an ECO net or cell, mends an antenna fault with
       a diode once, and the splice carries generated vias and diodes or
       stops.
     - ``make eco-flow-gate``, ``make test-eco-splice``, ``make
       test-eco-route-markers``, CI
   * - Q5
     - The goals were not set as written, and the clock nets' wires on met1
       to met3 were held only by the ``nets_rerouted`` count.
     - Medium
     - The goals of 1.2.1 were committed on their own before its first
       session, with ``cells_removed`` 0. The routing step stops if a clock
       net is among the nets it routes, and run 018 records what held the
       clock wires.
     - The frozen and goal checks of the ECO's sign-off, run 018
   * - Q6
     - The interface change of release 1.2 landed after the release runs,
       and the review table listed N1 to N3 twice.
     - Medium
     - The interface change of 1.2.1 landed in its own commit ahead of the
       patches, and the plan-14 rows are P1 to P5.
     - None
   * - Q7
     - A figure step branch had no bad input, and the bars sat in the
       figure script.
     - Low to medium
     - A figure at its rule with no row must fail, and the bars are in
       ``checks/figure_bars.tsv``, which the specification's table of run
       013 figures cites.
     - ``make test-figure-rows``, CI
   * - Q8
     - None of the eight clock rows can move while the tree is frozen.
     - Note
     - The next base release starts at the leaves, as M3, M4 and M8 give.
     - Note
   * - W1
     - A change of ``clk_sel`` withdrawn after the core had decided to switch
       (5 cycles after the change on an idle block, or a cycle after the last
       response of a drain) left both clock root halves on the old select
       with ``hold_sel`` low. The old gate stayed open, the new one closed,
       and the core waited in SWITCH until ``rst_n``.
     - High
     - From the end of start-up the root's select synchronizers take the
       core's committed ``target_sel``, so a switch once begun completes, and
       the withdrawn change then gives a switch back.
     - ``withdraw`` and ``switch``, the netlist switch run with two withdrawn
       changes, ``make switch-sim-withdraw-bad`` (the root on ``clk_sel``
       hangs), run 019
   * - W2
     - With the switch back in place, ``hold_sel`` would rise at the end of
       one switch and fall a cycle later for the next, and after start-up it
       could fall 5 cycles after rising. The cut hold checks into the root's
       synchronizers rest on each level holding 16 cycles.
     - Medium
     - The core begins a switch only once ``hold_sel`` has been high for 16
       cycles. The constraints' reasons name the hold count.
     - The netlist switch run's handshake check, shortest hold 16 cycles,
       ``make switch-sim-handshake-bad`` (17 asked, fails)
   * - W3
     - The repair's first form (commit 90cce8b) took the root's select from a
       multiplexer of ``clk_sel`` and ``target_sel`` ahead of each select
       synchronizer. Two asynchronous
       signals then joined ahead of one first stage, and a change of the
       multiplexer's select could glitch into it. The sign-off's crossing
       check failed it on the first layout.
     - Medium
     - ``clk_sel`` and ``target_sel`` have two-stage synchronizers of their
       own on each side, and each side chooses between them behind the
       synchronizers, on its own clock, once it sees the core's ``started``
       (X1).
     - The sign-off's crossing check, the netlist switch runs, run 019
   * - W4
     - Interface 6.3 stated the outcome of a withdrawal by the end of the
       drain, which a neighbour cannot see without ``drain_req``.
     - Medium
     - Interface 6.3 gives the outcome by cycles at the ports: the change, the
       cycle of the last outstanding response, and the last change of
       ``stat_clock_sel``.
     - ``withdraw``, which computes the outcome from the ports
   * - W5
     - A new layout moves every wire, and the eight clock rows hold the
       figures of release 1.1.1's layout to 0.01 ps.
     - Medium
     - The flow and the root's placement rules are unchanged, and the new
       layout's figures are held to the rows. The first layout fell under
       three rows by up to 0.1 ps; the layout of release 1.3 meets all eight,
       and the rows were raised to its figures. No rule of the flow holds the
       loads that move the root's phases.
     - ``make clock-root-phase``, ``make clock-sink-phase``, the pulse
       steps, run 019
   * - X1
     - A side of the clock root marked the end of start-up at the first
       ``hold_sel`` it saw. With ``drain_req`` and ``stat_drained`` at 1, a
       source stopped since reset and started in the cycle of a change of
       ``clk_sel`` or one before left its reset synchronizer after the core
       had lowered ``hold_sel``. The side then followed ``clk_sel`` while the
       core followed ``target_sel``, and a change withdrawn 1 to 3 cycles
       later hung the switch with every port closed.
     - High
     - The mode control raises ``started`` 8 cycles into its first hold and
       holds it until reset. Each side synchronizes it beside ``target_sel``
       and follows ``target_sel`` once it sees it, however late its source
       starts.
     - ``switch`` and ``late_start`` (18 cases, six hang on release 1.3),
       switches 17 and 18 of the netlist switch run, ``make
       switch-sim-started-bad`` (synchronizers on ``hold_sel`` hang), run 020
   * - X2
     - Raised together with ``hold_sel`` at the end of start-up, ``started``
       could reach a running side before the new ``target_sel`` while the
       side still saw ``hold_sel`` low, and close the gate of the running
       source.
     - Medium
     - ``started`` rises 8 cycles after ``hold_sel`` and 7 before a switch
       can lower it, so a side that runs sees it while its enable holds. The
       reason of its cut hold check says so.
     - The netlist switch run's handshake check (``started`` changes once
       after each reset, every level holds 16 cycles), the sign-off's
       crossing check
   * - X3
     - Laid out again, the repaired RTL fell under the root's rows at ss and
       tt (4.62413 and 4.62942 ns) and took the skew at ss from 0.355 to
       0.365 ns. A first ECO that routed each touched net again moved the
       root's register clock branch 0.46 um from ``core_clk``, and the low
       phase at ss fell to 4.62399 ns.
     - Medium
     - Release 1.4 is release 1.3's routed layout with a scripted ECO in the
       flow's ECO stage: five cells, nets that only gain a pin keep their
       wires, and each side's OR stays with its output open. The port nets,
       gates, combiner and tree above the leaves keep cells and wires.
     - ``make clock-root-phase``, ``make clock-sink-phase``, the pulse
       steps, ``make equiv-layout``, run 020

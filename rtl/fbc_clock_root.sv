// ----------------------------------------------------------------------------
// fbc_clock_root.sv : glitch-free selection of the core clock
// ----------------------------------------------------------------------------

module fbc_clock_root (
  input  logic sys_clk,
  input  logic vid_clk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic clk_sel,
  input  logic hold_sel,
  input  logic target_sel,
  input  logic core_started,
  output logic core_clk,
  output logic sys_enable,
  output logic vid_enable
);

  // Each side takes clk_sel until it sees core_started, since the core has no
  // clock before start-up ends, and the core's committed target_sel from then
  // on. core_started rises while hold_sel is high and stays high until reset,
  // so a side whose clock starts late takes the target from its first sampled
  // cycles. The core and the root then act on one decision however clk_sel
  // moves, and a switch once begun always completes. The choice is made
  // behind the synchronizers, on the side's own clock.

  // ==========================================================================
  // sys_clk side
  // ==========================================================================

  logic sys_rst_n;
  logic sys_select;
  logic sys_target;
  logic sys_started;
  logic sys_hold;
  logic sys_other;

  fbc_reset_sync #(.FALLING(1'b1)) u_sys_reset (
    .clk        (sys_clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .sync_rst_n (sys_rst_n)
  );

  // Leaves reset asking for vid_clk, so the sys_clk gate stays closed until
  // clk_sel has really been sampled
  fbc_sync2 #(
    .FALLING     (1'b1),
    .RESET_VALUE (1'b1)
  ) u_sys_select (
    .clk   (sys_clk),
    .rst_n (sys_rst_n),
    .d     (clk_sel),
    .q     (sys_select)
  );

  fbc_sync2 #(
    .FALLING     (1'b1),
    .RESET_VALUE (1'b1)
  ) u_sys_target (
    .clk   (sys_clk),
    .rst_n (sys_rst_n),
    .d     (target_sel),
    .q     (sys_target)
  );

  fbc_sync2 #(.FALLING(1'b1)) u_sys_hold (
    .clk   (sys_clk),
    .rst_n (sys_rst_n),
    .d     (hold_sel),
    .q     (sys_hold)
  );

  fbc_sync2 #(.FALLING(1'b1)) u_sys_other (
    .clk   (sys_clk),
    .rst_n (sys_rst_n),
    .d     (vid_enable),
    .q     (sys_other)
  );

  fbc_sync2 #(.FALLING(1'b1)) u_sys_started (
    .clk   (sys_clk),
    .rst_n (sys_rst_n),
    .d     (core_started),
    .q     (sys_started)
  );

  // Opens only once the vid_clk gate is seen closed
  always_ff @(negedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      sys_enable <= 1'b0;
    end else if (!sys_hold) begin
      sys_enable <= !(sys_started ? sys_target : sys_select) && !sys_other;
    end
  end

  // ==========================================================================
  // vid_clk side
  // ==========================================================================

  logic vid_rst_n;
  logic vid_select;
  logic vid_target;
  logic vid_started;
  logic vid_hold;
  logic vid_other;

  fbc_reset_sync #(.FALLING(1'b1)) u_vid_reset (
    .clk        (vid_clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .sync_rst_n (vid_rst_n)
  );

  fbc_sync2 #(.FALLING(1'b1)) u_vid_select (
    .clk   (vid_clk),
    .rst_n (vid_rst_n),
    .d     (clk_sel),
    .q     (vid_select)
  );

  fbc_sync2 #(.FALLING(1'b1)) u_vid_target (
    .clk   (vid_clk),
    .rst_n (vid_rst_n),
    .d     (target_sel),
    .q     (vid_target)
  );

  fbc_sync2 #(.FALLING(1'b1)) u_vid_hold (
    .clk   (vid_clk),
    .rst_n (vid_rst_n),
    .d     (hold_sel),
    .q     (vid_hold)
  );

  fbc_sync2 #(.FALLING(1'b1)) u_vid_other (
    .clk   (vid_clk),
    .rst_n (vid_rst_n),
    .d     (sys_enable),
    .q     (vid_other)
  );

  fbc_sync2 #(.FALLING(1'b1)) u_vid_started (
    .clk   (vid_clk),
    .rst_n (vid_rst_n),
    .d     (core_started),
    .q     (vid_started)
  );

  // Opens only once the sys_clk gate is seen closed
  always_ff @(negedge vid_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      vid_enable <= 1'b0;
    end else if (!vid_hold) begin
      vid_enable <= (vid_started ? vid_target : vid_select) && !vid_other;
    end
  end

  // ==========================================================================
  // Gates and combiner
  // ==========================================================================

  logic sys_gate_enable;
  logic vid_gate_enable;
  logic sys_gated;
  logic vid_gated;
  logic scan_gated;

  assign sys_gate_enable = sys_enable && !test_mode;
  assign vid_gate_enable = vid_enable && !test_mode;

  // The latch inside each gate holds its enable while the clock is high, so
  // an enable that changes on the falling edge never cuts a pulse short.
  sky130_fd_sc_hd__dlclkp_4 u_gate_sys (
    .CLK  (sys_clk),
    .GATE (sys_gate_enable),
    .GCLK (sys_gated)
  );

  sky130_fd_sc_hd__dlclkp_4 u_gate_vid (
    .CLK  (vid_clk),
    .GATE (vid_gate_enable),
    .GCLK (vid_gated)
  );

  sky130_fd_sc_hd__dlclkp_4 u_gate_scan (
    .CLK  (scan_clk),
    .GATE (test_mode),
    .GCLK (scan_gated)
  );

  // The combiner is an OR of the three gated clocks, built as inverters into
  // a NAND3. The NAND's pull-downs stand in series, where the NMOS devices
  // are strong, so its output rises and falls in about equal times; an OR3
  // cell pulls up through three PMOS devices in series and its output falls
  // about 0.55 ns later than it rises at the slow corner, which shortened
  // the low phase of core_clk from sys_clk by that much.
  //
  // sys_clk takes input A, whose NMOS device is next to the output (C is
  // next to ground). When C falls, the output must also charge the inner
  // nodes of the stack, so it rises late and shortens the high phase of
  // core_clk. With sys_clk on A the shorter phase is 4.6254, 4.6277 and
  // 4.6229 ns at ss, tt and ff (run 012), still up to 6.6 ps under half a
  // period.
  logic sys_gated_n;
  logic vid_gated_n;
  logic scan_gated_n;

  sky130_fd_sc_hd__clkinv_2 u_clock_inv_sys (
    .A (sys_gated),
    .Y (sys_gated_n)
  );

  sky130_fd_sc_hd__clkinv_2 u_clock_inv_vid (
    .A (vid_gated),
    .Y (vid_gated_n)
  );

  sky130_fd_sc_hd__clkinv_2 u_clock_inv_scan (
    .A (scan_gated),
    .Y (scan_gated_n)
  );

  sky130_fd_sc_hd__nand3_4 u_clock_nand (
    .A (sys_gated_n),
    .B (vid_gated_n),
    .C (scan_gated_n),
    .Y (core_clk)
  );

endmodule

// ----------------------------------------------------------------------------
// fbc_mode_control.sv : start-up and clock switch sequencing
// ----------------------------------------------------------------------------

module fbc_mode_control (
  input  logic clk,
  input  logic rst_n,
  input  logic clk_sel,
  input  logic drain_req,
  input  logic sys_enable,
  input  logic vid_enable,
  input  logic axi_idle,
  output logic hold_sel,
  output logic target_sel,
  output logic started,
  output logic input_open,
  output logic axi_open,
  output logic axi_hold,
  output logic stat_clock_sel,
  output logic stat_drained
);

  localparam int SETTLE_CYCLES = 16;

  typedef enum logic [2:0] {
    STATE_STARTUP,
    STATE_RUN,
    STATE_DRAIN,
    STATE_DRAINED,
    STATE_SWITCH_WAIT,
    STATE_SWITCH_SETTLE
  } state_t;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic select_sync;
  logic sys_enable_sync;
  logic vid_enable_sync;

  fbc_sync2 u_select_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clk_sel),
    .q     (select_sync)
  );

  fbc_sync2 u_sys_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sys_enable),
    .q     (sys_enable_sync)
  );

  fbc_sync2 u_vid_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (vid_enable),
    .q     (vid_enable_sync)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  state_t     state;
  logic [4:0] settle_count;
  logic [3:0] hold_count;
  logic       hold_settled;
  logic       target_running;
  logic       select_changed;

  assign target_running = target_sel ? (vid_enable_sync && !sys_enable_sync)
                                     : (sys_enable_sync && !vid_enable_sync);
  assign select_changed = select_sync != stat_clock_sel;
  assign hold_settled   = hold_count == 4'(SETTLE_CYCLES - 1);

  // Every handshake level into the clock root holds for 16 cycles at least,
  // so a switch begins only once hold_sel has been high that long
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (!hold_sel) begin
      hold_count <= '0;
    end else if (!hold_settled) begin
      hold_count <= hold_count + 4'd1;
    end
  end

  // Raised halfway through the first hold, so that the clock root's sides
  // see it only while hold_sel is high, and held until reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (hold_count == 4'(SETTLE_CYCLES / 2 - 1)) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STATE_STARTUP;
      settle_count   <= '0;
      target_sel     <= 1'b0;
      hold_sel       <= 1'b0;
      stat_clock_sel <= 1'b0;
    end else begin
      case (state)
        STATE_STARTUP: begin
          settle_count <= settle_count + 5'd1;
          if (settle_count == 5'(SETTLE_CYCLES - 1)) begin
            stat_clock_sel <= vid_enable_sync;
            target_sel     <= vid_enable_sync;
            hold_sel       <= 1'b1;
            state          <= STATE_RUN;
          end
        end

        STATE_RUN: begin
          if (drain_req || select_changed) begin
            settle_count <= '0;
            state        <= STATE_DRAIN;
          end
        end

        // A burst granted in the last open cycle shows in axi_idle one cycle late
        STATE_DRAIN: begin
          if (settle_count < 5'd2) begin
            settle_count <= settle_count + 5'd1;
          end else if (axi_idle) begin
            state <= STATE_DRAINED;
          end
        end

        // The clock root follows target_sel, so a switch once begun always
        // completes. A clk_sel withdrawn after that shows as select_changed
        // again and gives a second switch back.
        STATE_DRAINED: begin
          if (select_changed) begin
            if (hold_settled) begin
              target_sel   <= select_sync;
              hold_sel     <= 1'b0;
              settle_count <= '0;
              state        <= STATE_SWITCH_WAIT;
            end
          end else if (!drain_req) begin
            state <= STATE_RUN;
          end
        end

        // The old source stops this clock for a while; the new one restarts it
        STATE_SWITCH_WAIT: begin
          if (target_running) begin
            state <= STATE_SWITCH_SETTLE;
          end
        end

        STATE_SWITCH_SETTLE: begin
          settle_count <= settle_count + 5'd1;
          if (settle_count == 5'(SETTLE_CYCLES - 1)) begin
            stat_clock_sel <= target_sel;
            hold_sel       <= 1'b1;
            state          <= STATE_DRAINED;
          end
        end

        default: begin
          state <= STATE_STARTUP;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Port control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_open   <= 1'b0;
      axi_open     <= 1'b0;
      axi_hold     <= 1'b1;
      stat_drained <= 1'b0;
    end else begin
      input_open   <= state == STATE_RUN && !drain_req && !select_changed;
      axi_open     <= state == STATE_RUN || state == STATE_DRAIN || state == STATE_DRAINED;
      axi_hold     <= state != STATE_RUN || drain_req || select_changed;
      stat_drained <= state == STATE_DRAINED && drain_req && !select_changed;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// pamba_fbc.sv : lossless frame-buffer compressor, top level
// ----------------------------------------------------------------------------

module pamba_fbc
  import fbc_pkg::*;
#(
  parameter int LANES = 6
) (
  // Clocks, reset and mode
  input  logic          sys_clk,
  input  logic          vid_clk,
  input  logic          scan_clk,
  input  logic          rst_n,
  input  logic          clk_sel,
  input  logic          drain_req,

  // Test
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // Pixel input
  input  logic [95:0]   s_axis_tdata,
  input  logic [1:0]    s_axis_tuser,
  input  logic          s_axis_tlast,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,

  // Memory write port
  output logic [31:0]   m_axi_awaddr,
  output logic [7:0]    m_axi_awlen,
  output logic [2:0]    m_axi_awsize,
  output logic [1:0]    m_axi_awburst,
  output logic          m_axi_awvalid,
  input  logic          m_axi_awready,
  output logic [127:0]  m_axi_wdata,
  output logic [15:0]   m_axi_wstrb,
  output logic          m_axi_wlast,
  output logic          m_axi_wvalid,
  input  logic          m_axi_wready,
  input  logic [1:0]    m_axi_bresp,
  input  logic          m_axi_bvalid,
  output logic          m_axi_bready,

  // Status
  output logic          stat_idle,
  output logic          stat_frame_done,
  output logic          stat_clock_sel,
  output logic          stat_drained,
  output logic          stat_error
);

  // ==========================================================================
  // Clock root, reset and mode control
  // ==========================================================================

  // Kept by name: the layout and the switch simulation find the tree's root by it
  (* keep *) logic core_clk;
  logic core_rst_n;
  logic hold_sel;
  logic target_sel;
  logic core_started;
  logic sys_enable;
  logic vid_enable;
  logic input_open;
  logic axi_open;
  logic axi_hold;
  logic axi_idle;

  fbc_clock_root u_clock_root (
    .sys_clk      (sys_clk),
    .vid_clk      (vid_clk),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clk_sel      (clk_sel),
    .hold_sel     (hold_sel),
    .target_sel   (target_sel),
    .core_started (core_started),
    .core_clk     (core_clk),
    .sys_enable   (sys_enable),
    .vid_enable   (vid_enable)
  );

  fbc_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  fbc_mode_control u_mode_control (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .clk_sel        (clk_sel),
    .drain_req      (drain_req),
    .sys_enable     (sys_enable),
    .vid_enable     (vid_enable),
    .axi_idle       (axi_idle),
    .hold_sel       (hold_sel),
    .target_sel     (target_sel),
    .started        (core_started),
    .input_open     (input_open),
    .axi_open       (axi_open),
    .axi_hold       (axi_hold),
    .stat_clock_sel (stat_clock_sel),
    .stat_drained   (stat_drained)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Ingress and distributor
  // ==========================================================================

  logic             beat_valid;
  logic [95:0]      beat_data;
  logic [2:0]       beat_index;
  logic             beat_first;
  tile_tag_t        beat_tag;
  logic             beat_ready;
  logic [1:0][11:0] cfg_width;
  logic [1:0][11:0] cfg_height;
  logic [1:0]       cfg_dict_en;
  logic [1:0][31:0] cfg_data_base;
  logic [1:0][31:0] cfg_table_base;
  logic             frame_written;
  logic             frame_written_bank;
  logic             ingress_error;
  logic             ingress_busy;

  fbc_ingress u_ingress (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .port_open          (input_open),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_index         (beat_index),
    .beat_first         (beat_first),
    .beat_tag           (beat_tag),
    .beat_ready         (beat_ready),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_dict_en        (cfg_dict_en),
    .cfg_data_base      (cfg_data_base),
    .cfg_table_base     (cfg_table_base),
    .frame_written      (frame_written),
    .frame_written_bank (frame_written_bank),
    .error_pulse        (ingress_error),
    .busy               (ingress_busy)
  );

  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] lane_load;
  logic [95:0]      lane_beat_data;
  logic [2:0]       lane_beat_index;
  logic [7:0]       lane_beat_hot;
  tile_tag_t        lane_beat_tag;
  logic             hv_ready;
  logic             hv_beat_valid;

  fbc_distributor #(
    .LANES (LANES)
  ) u_distributor (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_index      (beat_index),
    .beat_first      (beat_first),
    .beat_tag        (beat_tag),
    .beat_ready      (beat_ready),
    .lane_free       (lane_free),
    .lane_load       (lane_load),
    .lane_beat_data  (lane_beat_data),
    .lane_beat_index (lane_beat_index),
    .lane_beat_hot   (lane_beat_hot),
    .lane_beat_tag   (lane_beat_tag),
    .hv_ready        (hv_ready),
    .hv_beat_valid   (hv_beat_valid)
  );

  // ==========================================================================
  // Hash and verify
  // ==========================================================================

  logic        lookup_valid;
  logic [8:0]  lookup_tag;
  logic [15:0] lookup_way0;
  logic [15:0] lookup_way1;
  logic        vr_valid;
  logic        vr_match;
  logic [5:0]  vr_slot;
  tile_tag_t   vr_tag;
  logic        vr_take;

  fbc_hash u_hash (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .hv_beat_valid (hv_beat_valid),
    .hv_beat_data  (lane_beat_data),
    .hv_beat_index (lane_beat_index),
    .hv_beat_tag   (lane_beat_tag),
    .lookup_valid  (lookup_valid),
    .lookup_tag    (lookup_tag),
    .lookup_way0   (lookup_way0),
    .lookup_way1   (lookup_way1)
  );

  fbc_verify #(
    .LANES (LANES)
  ) u_verify (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .hv_beat_valid (hv_beat_valid),
    .hv_beat_data  (lane_beat_data),
    .hv_beat_index (lane_beat_index),
    .hv_beat_hot   (lane_beat_hot),
    .hv_beat_tag   (lane_beat_tag),
    .hv_ready      (hv_ready),
    .lookup_valid  (lookup_valid),
    .lookup_tag    (lookup_tag),
    .lookup_way0   (lookup_way0),
    .lookup_way1   (lookup_way1),
    .vr_valid      (vr_valid),
    .vr_match      (vr_match),
    .vr_slot       (vr_slot),
    .vr_tag        (vr_tag),
    .vr_take       (vr_take)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0]        result_valid;
  logic [LANES-1:0]        result_take;
  logic [LANES-1:0][10:0]  result_length;
  tile_tag_t [LANES-1:0]   result_tag;
  logic                    read_raw;
  logic [2:0]              read_index;
  logic [LANES-1:0][127:0] read_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fbc_lane u_lane (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .load          (lane_load[lane]),
      .beat_data     (lane_beat_data),
      .beat_index    (lane_beat_index),
      .beat_hot      (lane_beat_hot),
      .beat_tag      (lane_beat_tag),
      .free          (lane_free[lane]),
      .result_valid  (result_valid[lane]),
      .result_take   (result_take[lane]),
      .result_length (result_length[lane]),
      .result_tag    (result_tag[lane]),
      .read_raw      (read_raw),
      .read_index    (read_index),
      .read_data     (read_data[lane])
    );
  end

  // ==========================================================================
  // Commit, staging and AXI writer
  // ==========================================================================

  logic [9:0]   staging_room;
  logic [2:0]   staging_frame_room;
  logic         push;
  logic [127:0] push_data;
  logic         push_first;
  logic         push_last;
  logic         push_bank;
  logic [31:0]  push_base;
  logic [2:0]   row_room;
  logic         row_valid;
  logic         row_bank;
  logic [11:0]  row_index;
  logic [31:0]  row_address;
  logic         row_last;
  logic         commit_idle;

  fbc_commit #(
    .LANES        (LANES),
    .READ_LATENCY (1)
  ) u_commit (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .vr_valid           (vr_valid),
    .vr_match           (vr_match),
    .vr_slot            (vr_slot),
    .vr_tag             (vr_tag),
    .vr_take            (vr_take),
    .result_valid       (result_valid),
    .result_take        (result_take),
    .result_length      (result_length),
    .result_tag         (result_tag),
    .read_raw           (read_raw),
    .read_index         (read_index),
    .read_data          (read_data),
    .cfg_dict_en        (cfg_dict_en),
    .cfg_data_base      (cfg_data_base),
    .staging_room       (staging_room),
    .staging_frame_room (staging_frame_room),
    .push               (push),
    .push_data          (push_data),
    .push_first         (push_first),
    .push_last          (push_last),
    .push_bank          (push_bank),
    .push_base          (push_base),
    .row_room           (row_room),
    .row_valid          (row_valid),
    .row_bank           (row_bank),
    .row_index          (row_index),
    .row_address        (row_address),
    .row_last           (row_last),
    .idle               (commit_idle)
  );

  logic         frame_valid;
  logic         frame_bank;
  logic [31:0]  frame_base;
  logic [9:0]   frame_available;
  logic         frame_closed;
  logic         claim;
  logic [3:0]   claim_last_index;
  logic         claim_final;
  logic         read_request;
  logic         read_valid;
  logic [127:0] staging_data;
  logic         staging_empty;

  fbc_staging u_staging (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .push            (push),
    .push_data       (push_data),
    .push_first      (push_first),
    .push_last       (push_last),
    .push_bank       (push_bank),
    .push_base       (push_base),
    .room            (staging_room),
    .frame_room      (staging_frame_room),
    .frame_valid     (frame_valid),
    .frame_bank      (frame_bank),
    .frame_base      (frame_base),
    .frame_available (frame_available),
    .frame_closed    (frame_closed),
    .claim           (claim),
    .claim_last_index (claim_last_index),
    .claim_final      (claim_final),
    .read_request    (read_request),
    .read_valid      (read_valid),
    .read_data       (staging_data),
    .empty           (staging_empty)
  );

  logic writer_idle;
  logic writer_error;

  fbc_axi_writer u_axi_writer (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .m_axi_awaddr       (m_axi_awaddr),
    .m_axi_awlen        (m_axi_awlen),
    .m_axi_awsize       (m_axi_awsize),
    .m_axi_awburst      (m_axi_awburst),
    .m_axi_awvalid      (m_axi_awvalid),
    .m_axi_awready      (m_axi_awready),
    .m_axi_wdata        (m_axi_wdata),
    .m_axi_wstrb        (m_axi_wstrb),
    .m_axi_wlast        (m_axi_wlast),
    .m_axi_wvalid       (m_axi_wvalid),
    .m_axi_wready       (m_axi_wready),
    .m_axi_bresp        (m_axi_bresp),
    .m_axi_bvalid       (m_axi_bvalid),
    .m_axi_bready       (m_axi_bready),
    .port_open          (axi_open),
    .axi_hold           (axi_hold),
    .axi_idle           (axi_idle),
    .cfg_table_base     (cfg_table_base),
    .row_valid          (row_valid),
    .row_bank           (row_bank),
    .row_index          (row_index),
    .row_address        (row_address),
    .row_last           (row_last),
    .row_room           (row_room),
    .frame_valid        (frame_valid),
    .frame_bank         (frame_bank),
    .frame_base         (frame_base),
    .frame_available    (frame_available),
    .frame_closed       (frame_closed),
    .claim              (claim),
    .claim_last_index   (claim_last_index),
    .claim_final        (claim_final),
    .read_request       (read_request),
    .read_valid         (read_valid),
    .read_data          (staging_data),
    .commit_idle        (commit_idle),
    .staging_empty      (staging_empty),
    .idle               (writer_idle),
    .frame_written      (frame_written),
    .frame_written_bank (frame_written_bank),
    .error_pulse        (writer_error)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  // Tiles between the distributor's last beat and the commit unit's take
  logic [4:0] tiles_in_flight;
  logic       tile_started;

  assign tile_started = hv_beat_valid && lane_beat_index == 3'd7;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tiles_in_flight <= '0;
    end else if (tile_started && !vr_take) begin
      tiles_in_flight <= tiles_in_flight + 5'd1;
    end else if (vr_take && !tile_started) begin
      tiles_in_flight <= tiles_in_flight - 5'd1;
    end
  end

  // Frames between their first tile in the distributor and their last
  // write response; a frame waiting for its next tile is not idle
  logic [5:0] frames_open;
  logic       frame_started;

  assign frame_started = hv_beat_valid && lane_beat_index == 3'd0 && lane_beat_tag.first_col && lane_beat_tag.row == 12'd0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frames_open <= '0;
    end else if (frame_started && !frame_written) begin
      frames_open <= frames_open + 6'd1;
    end else if (frame_written && !frame_started) begin
      frames_open <= frames_open - 6'd1;
    end
  end

  // The writer's idle flag is registered and lags a take of the commit unit
  // by one cycle, so idle must hold for two cycles before it is shown
  logic idle_now;
  logic idle_held;

  assign idle_now = writer_idle && tiles_in_flight == '0 && frames_open == '0 && !ingress_busy && !beat_valid && !hv_beat_valid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      idle_held       <= 1'b1;
      stat_idle       <= 1'b1;
      stat_frame_done <= 1'b0;
      stat_error      <= 1'b0;
    end else begin
      idle_held       <= idle_now;
      stat_idle       <= idle_now && idle_held;
      stat_frame_done <= frame_written;
      stat_error      <= stat_error || ingress_error || writer_error;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// harness.sv : invariants behind the clock gates' enables
// ----------------------------------------------------------------------------

// Each harness leaves the unit's inputs free and asserts, out of reset, that
// a register which feeds a clock gate's enable in place of a decode equals
// that decode. The proof is by induction over every reachable and
// unreachable state, so a pointer's range is asserted beside its copy.

// ----------------------------------------------------------------------------
// Gated FIFO entries
// ----------------------------------------------------------------------------

module invariants_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]              head;
  logic                          empty;
  logic                          full;
  logic [$clog2(DEPTH+1)-1:0]    count;

  fbc_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_unit (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head      (head),
    .empty     (empty),
    .full      (full),
    .count     (count)
  );

  always_comb begin
    if (rst_n) begin
      assert (u_unit.write_pointer <= POINTER_BITS'(DEPTH - 1));
      assert (u_unit.g_gated.write_hot == DEPTH'(1) << u_unit.write_pointer);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Verify FIFO entries
// ----------------------------------------------------------------------------

module invariants_verify
  import fbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        hv_beat_valid,
  input  logic [95:0] hv_beat_data,
  input  logic [2:0]  hv_beat_index,
  input  logic [7:0]  hv_beat_hot,
  input  tile_tag_t   hv_beat_tag,
  input  logic        lookup_valid,
  input  logic [8:0]  lookup_tag,
  input  logic [15:0] lookup_way0,
  input  logic [15:0] lookup_way1,
  input  logic        vr_take
);

  logic        hv_ready;
  logic        vr_valid;
  logic        vr_match;
  logic [5:0]  vr_slot;
  tile_tag_t   vr_tag;

  fbc_verify #(
    .LANES (6)
  ) u_unit (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .hv_beat_valid (hv_beat_valid),
    .hv_beat_data  (hv_beat_data),
    .hv_beat_index (hv_beat_index),
    .hv_beat_hot   (hv_beat_hot),
    .hv_beat_tag   (hv_beat_tag),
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

  localparam int DEPTH        = 14;
  localparam int POINTER_BITS = 4;

  always_comb begin
    if (rst_n) begin
      assert (u_unit.write_pointer <= POINTER_BITS'(DEPTH - 1));
      assert (u_unit.write_hot == DEPTH'(1) << u_unit.write_pointer);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Beat decode of the distributor
// ----------------------------------------------------------------------------

module invariants_distributor
  import fbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic [95:0] beat_data,
  input  logic [2:0]  beat_index,
  input  logic        beat_first,
  input  tile_tag_t   beat_tag,
  input  logic [5:0]  lane_free,
  input  logic        hv_ready
);

  logic        beat_ready;
  logic [5:0]  lane_load;
  logic [95:0] lane_beat_data;
  logic [2:0]  lane_beat_index;
  logic [7:0]  lane_beat_hot;
  tile_tag_t   lane_beat_tag;
  logic        hv_beat_valid;

  fbc_distributor #(
    .LANES (6)
  ) u_unit (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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

  // The lanes and the verify unit read the decode only with a load or a beat
  always_comb begin
    if (rst_n && (lane_load != '0 || hv_beat_valid)) begin
      assert (lane_beat_hot == 8'(1) << lane_beat_index);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// First beat flag of the ingress
// ----------------------------------------------------------------------------

module invariants_ingress
  import fbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_open,
  input  logic [95:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  input  logic        beat_ready,
  input  logic        frame_written,
  input  logic        frame_written_bank
);

  logic             s_axis_tready;
  logic             beat_valid;
  logic [95:0]      beat_data;
  logic [2:0]       beat_index;
  logic             beat_first;
  tile_tag_t        beat_tag;
  logic [1:0][11:0] cfg_width;
  logic [1:0][11:0] cfg_height;
  logic [1:0]       cfg_dict_en;
  logic [1:0][31:0] cfg_data_base;
  logic [1:0][31:0] cfg_table_base;
  logic             error_pulse;
  logic             busy;

  fbc_ingress u_unit (
    .clk                (clk),
    .rst_n              (rst_n),
    .port_open          (port_open),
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
    .error_pulse        (error_pulse),
    .busy               (busy)
  );

  always_comb begin
    if (rst_n) begin
      assert (beat_first == (beat_index == 3'd0));
    end
  end

endmodule

// ----------------------------------------------------------------------------
// AXI hold and port open of the mode control
// ----------------------------------------------------------------------------

module invariants_mode (
  input  logic clk,
  input  logic rst_n,
  input  logic clk_sel,
  input  logic drain_req,
  input  logic sys_enable,
  input  logic vid_enable,
  input  logic axi_idle
);

  logic hold_sel;
  logic input_open;
  logic axi_open;
  logic axi_hold;
  logic stat_clock_sel;
  logic stat_drained;

  fbc_mode_control u_unit (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_sel        (clk_sel),
    .drain_req      (drain_req),
    .sys_enable     (sys_enable),
    .vid_enable     (vid_enable),
    .axi_idle       (axi_idle),
    .hold_sel       (hold_sel),
    .input_open     (input_open),
    .axi_open       (axi_open),
    .axi_hold       (axi_hold),
    .stat_clock_sel (stat_clock_sel),
    .stat_drained   (stat_drained)
  );

  // The AXI writer issues on !axi_hold alone
  always_comb begin
    if (rst_n) begin
      assert (axi_hold || axi_open);
    end
  end

endmodule

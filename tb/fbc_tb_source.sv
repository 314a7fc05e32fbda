// ----------------------------------------------------------------------------
// fbc_tb_source.sv : pixel stream source of the testbench
// ----------------------------------------------------------------------------

// The source acts on the falling edge of the subsystem clock (model_clk rises
// there). A handshake at the rising edge in between is judged from the
// outputs sampled at the previous tick and the values driven then.

module fbc_tb_source
  import fbc_tb_pkg::*;
(
  input  logic        model_clk,
  input  logic        model_sel,
  input  logic        rst_n,

  input  int          gap_percent,
  input  logic        hold,

  output logic [95:0] s_axis_tdata,
  output logic [1:0]  s_axis_tuser,
  output logic        s_axis_tlast,
  output logic        s_axis_tvalid,
  input  logic        s_axis_tready,

  output int          accepted,
  output logic [98:0] taken_beat,
  output logic        done,
  output logic [2:0]  tile_position,
  output int          tile_accepted,
  output int          tile_offered
);

  // ---------------------------------------------------------------------------
  // Stream file
  // ---------------------------------------------------------------------------

  logic [99:0] beats [MAX_BEATS];
  int          count = 0;

  task automatic load(input string path, input int beat_count);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      report_error("source", $sformatf("missing stream file %s", path));
      return;
    end
    $fclose(handle);

    if (beat_count > MAX_BEATS) begin
      report_error("source", $sformatf("%s holds %0d beats, the bench takes %0d", path, beat_count, MAX_BEATS));
      return;
    end

    if (beat_count > 0)
      $readmemh(path, beats, 0, beat_count - 1);
    count = beat_count;
  endtask

  // No beats, so s_axis_tvalid stays low from the next reset on
  task automatic clear();
    count = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Stream state
  // ---------------------------------------------------------------------------

  int   index;
  logic tready_seen;
  logic sel_seen;
  logic counting;
  int   offered_since_first;
  logic reset_seen = 1'b0;

  always @(posedge model_clk) begin
    logic taken;
    logic resync;
    logic choose;
    logic at_boundary;

    resync   = (model_sel != sel_seen);
    sel_seen = model_sel;

    if (!rst_n) begin
      // Beat 0 waits at the port through reset.
      reset_seen          = 1'b1;
      index               = 0;
      counting            = 1'b0;
      offered_since_first = 0;
      accepted      <= 0;
      tile_accepted <= 0;
      tile_offered  <= 0;
      tile_position <= 3'd0;
      done          <= (count == 0);
      if (count > 0) begin
        s_axis_tvalid <= 1'b1;
        {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= beats[0][98:0];
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end else if (reset_seen) begin
      taken = s_axis_tvalid && tready_seen && !resync;

      // Throughput counts
      if (taken && !s_axis_tuser[1] && !counting) begin
        counting            = 1'b1;
        offered_since_first = 0;
      end
      if (counting && s_axis_tvalid && !s_axis_tuser[1] && !resync)
        offered_since_first++;
      if (taken && !s_axis_tuser[1]) begin
        tile_accepted <= tile_accepted + 1;
        tile_offered  <= offered_since_first;
      end

      // Next beat
      if (taken) begin
        index++;
        accepted      <= index;
        taken_beat    <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
        done          <= (index >= count);
        tile_position <= (s_axis_tlast || s_axis_tuser[1]) ? 3'd0 : tile_position + 3'd1;
      end

      // A hold stops the stream before the next tile, never inside one
      at_boundary = taken ? (s_axis_tlast || s_axis_tuser[1]) : (tile_position == 3'd0);
      choose      = !s_axis_tvalid || taken;
      if (choose) begin
        if (index < count && !(hold && at_boundary) && !(gap_percent > 0 && $urandom_range(99) < gap_percent)) begin
          s_axis_tvalid <= 1'b1;
          {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= beats[index][98:0];
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end

    tready_seen = (s_axis_tready === 1'b1);
  end

endmodule

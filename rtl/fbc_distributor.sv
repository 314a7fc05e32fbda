// ----------------------------------------------------------------------------
// fbc_distributor.sv : round-robin tile broadcast to lanes and verify
// ----------------------------------------------------------------------------

module fbc_distributor
  import fbc_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Beat stream from the ingress
  input  logic             beat_valid,
  input  logic [95:0]      beat_data,
  input  logic [2:0]       beat_index,
  input  logic             beat_first,
  input  tile_tag_t        beat_tag,
  output logic             beat_ready,

  // Lanes
  input  logic [LANES-1:0] lane_free,
  output logic [LANES-1:0] lane_load,
  output logic [95:0]      lane_beat_data,
  output logic [2:0]       lane_beat_index,
  output logic [7:0]       lane_beat_hot,
  output tile_tag_t        lane_beat_tag,

  // Hash and verify, which share the lane beat bus
  input  logic             hv_ready,
  output logic             hv_beat_valid
);

  localparam int POINTER_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic [POINTER_BITS-1:0] lane_pointer;

  // Padded so that pointer codes beyond the last lane read as busy
  logic [2**POINTER_BITS-1:0] free_padded;

  assign free_padded = (2**POINTER_BITS)'(lane_free);
  logic [POINTER_BITS-1:0] lane_pointer_next;
  logic                    start_allowed;
  logic                    accept;

  // The start condition is registered from the pointer of the next tile, so
  // beat_ready does not carry the long wires from the lanes. It cannot be
  // stale in the unsafe direction, because only a tile started here takes
  // room from a lane or the verify path, and the next start is at least
  // eight cycles later.
  // beat_first is the ingress register that equals beat_index == 0, so the
  // beat gate's enable is one level of logic from registers
  assign beat_ready = ~beat_first | start_allowed;
  assign accept     = beat_valid & beat_ready;

  always_comb begin
    lane_pointer_next = lane_pointer;
    if (accept & (beat_index == 3'd7)) begin
      if (lane_pointer == POINTER_BITS'(LANES - 1)) begin
        lane_pointer_next = '0;
      end else begin
        lane_pointer_next = lane_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_pointer  <= '0;
      start_allowed <= 1'b0;
      lane_load     <= '0;
      hv_beat_valid <= 1'b0;
    end else begin
      lane_pointer  <= lane_pointer_next;
      start_allowed <= free_padded[lane_pointer_next] & hv_ready;
      hv_beat_valid <= accept;
      for (int i = 0; i < LANES; i++) begin
        lane_load[i] <= accept & (lane_pointer == POINTER_BITS'(i));
      end
    end
  end

  // Broadcast beat
  // The beat registers hang on one gate. lane_beat_hot is the one-hot decode
  // of lane_beat_index, written with it, so the clock gates of the lanes' tile
  // stores and of the verify held rows take their beat as one register bit.
  logic beat_clk;

  fbc_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    lane_beat_data  <= beat_data;
    lane_beat_index <= beat_index;
    lane_beat_hot   <= 8'b1 << beat_index;
    lane_beat_tag   <= beat_tag;
  end

endmodule

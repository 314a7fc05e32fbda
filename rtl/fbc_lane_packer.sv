// ----------------------------------------------------------------------------
// fbc_lane_packer.sv : packs pixel codes into 64-bit code words
// ----------------------------------------------------------------------------

module fbc_lane_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Pixel codes
  input  logic        code_valid,
  input  logic        code_slot,
  input  logic        code_first,
  input  logic        code_last,
  input  logic [59:0] code_bits,
  input  logic [5:0]  code_length,

  // Code buffer write, one select bit per word (12 * slot + word)
  output logic [23:0] write_select,
  output logic [63:0] write_data,

  // Tile finished
  output logic        done,
  output logic        done_slot,
  output logic [10:0] done_length
);

  // --------------------------------------------------------------------------
  // Stage 1 : bit position and shift
  // --------------------------------------------------------------------------

  logic [10:0]  position;
  logic         crossing;
  logic [122:0] shifted;

  assign crossing = 7'(position[5:0]) + 7'(code_length) >= 7'd64;
  assign shifted  = 123'(code_bits) << position[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position    <= '0;
      done_length <= '0;
    end else if (code_valid) begin
      position <= code_last ? 11'd0 : position + 11'(code_length);
      if (code_last)
        done_length <= position + 11'(code_length);
    end
  end

  logic         place_valid;
  logic         place_slot;
  logic         place_first;
  logic         place_last;
  logic         place_cross;
  logic [4:0]   place_word;
  logic [23:0]  place_select;
  logic [63:0]  place_low;
  logic [58:0]  place_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_valid  <= 1'b0;
      place_slot   <= 1'b0;
      place_first  <= 1'b0;
      place_last   <= 1'b0;
      place_cross  <= 1'b0;
      place_word   <= '0;
      place_select <= '0;
    end else begin
      place_valid <= code_valid;
      place_slot  <= code_slot;
      place_first <= code_first;
      place_last  <= code_last;
      place_cross <= crossing;
      place_word  <= position[10:6];

      // A code writes its word when it completes it or ends the tile
      for (int s = 0; s < 2; s++)
        for (int w = 0; w < 12; w++)
          place_select[12*s + w] <= code_valid && (crossing || code_last)
                                  && code_slot == 1'(s) && position[10:6] == 5'(w);
    end
  end

  always_ff @(posedge clk) begin
    place_low  <= shifted[63:0];
    place_high <= shifted[122:64];
  end

  // --------------------------------------------------------------------------
  // Stage 2 : accumulate and write
  // --------------------------------------------------------------------------

  // A last code that crosses a word boundary leaves its upper part in the
  // accumulator, written one cycle later as the tail. The first code of the
  // next tile never crosses a boundary and never writes, so the port is free.
  logic [63:0] accumulator;
  logic [63:0] merged;
  logic        tail;
  logic        tail_slot;
  logic [23:0] tail_select;

  assign merged = (place_first ? 64'd0 : accumulator) | place_low;

  logic place_clk;

  fbc_clock_gate u_place_gate (
    .clk       (clk),
    .enable    (place_valid),
    .scan_en   (scan_en),
    .gated_clk (place_clk)
  );

  always_ff @(posedge place_clk) begin
    accumulator <= place_cross ? 64'(place_high) : merged;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail        <= 1'b0;
      tail_slot   <= 1'b0;
      tail_select <= '0;
    end else begin
      tail      <= place_valid && place_last && place_cross;
      tail_slot <= place_slot;

      for (int s = 0; s < 2; s++)
        for (int w = 0; w < 12; w++)
          tail_select[12*s + w] <= place_valid && place_last && place_cross
                                 && place_slot == 1'(s) && place_word + 5'd1 == 5'(w);
    end
  end

  // Words 12 and up lie past bit 767 and have no select bit
  assign write_select = place_select | tail_select;
  assign write_data   = tail ? accumulator : merged;
  assign done         = tail || (place_valid && place_last && !place_cross);
  assign done_slot    = tail ? tail_slot : place_slot;

endmodule

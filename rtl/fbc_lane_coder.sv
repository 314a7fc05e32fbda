// ----------------------------------------------------------------------------
// fbc_lane_coder.sv : pixel prediction and Golomb-Rice pixel codes
// ----------------------------------------------------------------------------

module fbc_lane_coder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Pixels in raster order
  input  logic        pixel_valid,
  input  logic        pixel_slot,
  input  logic [4:0]  pixel_index,
  input  logic [23:0] pixel_value,

  // Pixel codes, component 0 in the low bits
  output logic        code_valid,
  output logic        code_slot,
  output logic        code_first,
  output logic        code_last,
  output logic [59:0] code_bits,
  output logic [5:0]  code_length
);

  // --------------------------------------------------------------------------
  // Stage control
  // --------------------------------------------------------------------------

  localparam int STAGES = 7;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_slot;
  logic [STAGES-1:0] stage_first;
  logic [STAGES-1:0] stage_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_slot  <= '0;
      stage_first <= '0;
      stage_last  <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], pixel_valid};
      stage_slot  <= {stage_slot[STAGES-2:0],  pixel_slot};
      stage_first <= {stage_first[STAGES-2:0], pixel_index == 5'd0};
      stage_last  <= {stage_last[STAGES-2:0],  pixel_index == 5'd31};
    end
  end

  assign code_valid = stage_valid[STAGES-1];
  assign code_slot  = stage_slot[STAGES-1];
  assign code_first = stage_first[STAGES-1];
  assign code_last  = stage_last[STAGES-1];

  // --------------------------------------------------------------------------
  // Stage 1 : prediction
  // --------------------------------------------------------------------------

  // history[0] is the left pixel, history[7] the one above, history[8] the one
  // above-left. The gradient left + above - corner is formed one pixel ahead,
  // so the prediction stage holds only compares and a select.
  logic [8:0][23:0] history;
  logic [23:0]      gradient;

  logic pixel_clk;

  fbc_clock_gate u_pixel_gate (
    .clk       (clk),
    .enable    (pixel_valid),
    .scan_en   (scan_en),
    .gated_clk (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    history <= {history[7:0], pixel_value};
    for (int c = 0; c < 3; c++)
      gradient[8*c +: 8] <= pixel_value[8*c +: 8] + history[6][8*c +: 8] - history[7][8*c +: 8];
  end

  function automatic logic [7:0] median_edge(input logic [7:0] left,
                                             input logic [7:0] above,
                                             input logic [7:0] corner,
                                             input logic [7:0] slope);
    logic left_below;
    logic over_both;
    logic under_both;

    left_below = left < above;
    over_both  = (corner >= left) && (corner >= above);
    under_both = (corner <= left) && (corner <= above);

    if (over_both)
      return left_below ? left : above;
    else if (under_both)
      return left_below ? above : left;
    else
      return slope;
  endfunction

  logic        first_row;
  logic        first_column;
  logic [23:0] prediction;

  assign first_row    = pixel_index[4:3] == 2'd0;
  assign first_column = pixel_index[2:0] == 3'd0;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      if (first_row && first_column)
        prediction[8*c +: 8] = 8'd0;
      else if (first_row)
        prediction[8*c +: 8] = history[0][8*c +: 8];
      else if (first_column)
        prediction[8*c +: 8] = history[7][8*c +: 8];
      else
        prediction[8*c +: 8] = median_edge(history[0][8*c +: 8],
                                           history[7][8*c +: 8],
                                           history[8][8*c +: 8],
                                           gradient[8*c +: 8]);
    end
  end

  logic [23:0] predict_value;
  logic [23:0] predict_pixel;
  logic [4:0]  predict_index;

  always_ff @(posedge clk) begin
    predict_value <= pixel_value;
    predict_pixel <= prediction;
    predict_index <= pixel_index;
  end

  // --------------------------------------------------------------------------
  // Stage 2 : residual mapping
  // --------------------------------------------------------------------------

  // 2s for s >= 0 and -2s - 1 below is the residual doubled, inverted when
  // negative.
  logic [23:0] mapped;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [7:0] residual;

      residual         = predict_value[8*c +: 8] - predict_pixel[8*c +: 8];
      mapped[8*c +: 8] = {residual[6:0], 1'b0} ^ {8{residual[7]}};
    end
  end

  logic [23:0] map_value;
  logic [4:0]  map_index;

  always_ff @(posedge clk) begin
    map_value <= mapped;
    map_index <= predict_index;
  end

  // --------------------------------------------------------------------------
  // Stage 3 : running sum and Rice parameter
  // --------------------------------------------------------------------------

  // sum_less holds A - 1, which turns (N << k) >= A into (sum_less >> k) <= p.
  // The compare then needs neither N nor a shifted copy of it.
  logic [2:0][12:0] sum_less;
  logic [8:0]       parameter_k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++)
        sum_less[c] <= 13'd3;
    end else if (stage_valid[1]) begin
      for (int c = 0; c < 3; c++)
        sum_less[c] <= stage_last[1] ? 13'd3 : sum_less[c] + 13'(map_value[8*c +: 8]);
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [12:0] scaled;
      logic [6:0]  fits;

      for (int k = 0; k < 7; k++) begin
        scaled  = sum_less[c] >> k;
        fits[k] = scaled <= 13'(map_index);
      end

      parameter_k[3*c +: 3] = 3'd7;
      for (int k = 6; k >= 0; k--)
        if (fits[k])
          parameter_k[3*c +: 3] = 3'(k);
    end
  end

  logic [23:0] sum_value;
  logic [8:0]  sum_k;

  always_ff @(posedge clk) begin
    sum_value <= map_value;
    sum_k     <= parameter_k;
  end

  // --------------------------------------------------------------------------
  // Stage 4 : quotient and remainder
  // --------------------------------------------------------------------------

  logic [2:0]       split_escape;
  logic [2:0][3:0]  split_quotient;
  logic [2:0][6:0]  split_remainder;
  logic [2:0][2:0]  split_k;
  logic [2:0][7:0]  split_value;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      logic [7:0] quotient;
      logic [7:0] mask;

      quotient = sum_value[8*c +: 8] >> sum_k[3*c +: 3];
      mask     = ~(8'hFF << sum_k[3*c +: 3]);

      split_escape[c]    <= quotient >= 8'd12;
      split_quotient[c]  <= quotient[3:0];
      split_remainder[c] <= 7'(sum_value[8*c +: 8] & mask);
      split_k[c]         <= sum_k[3*c +: 3];
      split_value[c]     <= sum_value[8*c +: 8];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5 : component codes
  // --------------------------------------------------------------------------

  logic [2:0][19:0] part_bits;
  logic [2:0][4:0]  part_length;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (split_escape[c]) begin
        part_bits[c]   <= {split_value[c], 12'hFFF};
        part_length[c] <= 5'd20;
      end else begin
        part_bits[c]   <= ~(20'hFFFFF << split_quotient[c])
                        | (20'(split_remainder[c]) << (split_quotient[c] + 4'd1));
        part_length[c] <= 5'(split_quotient[c]) + 5'd1 + 5'(split_k[c]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 6 : join components 0 and 1
  // --------------------------------------------------------------------------

  logic [39:0] pair_bits;
  logic [5:0]  pair_length;
  logic [19:0] pair_last_bits;
  logic [4:0]  pair_last_length;

  always_ff @(posedge clk) begin
    pair_bits        <= 40'(part_bits[0]) | (40'(part_bits[1]) << part_length[0]);
    pair_length      <= 6'(part_length[0]) + 6'(part_length[1]);
    pair_last_bits   <= part_bits[2];
    pair_last_length <= part_length[2];
  end

  // --------------------------------------------------------------------------
  // Stage 7 : join component 2
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    code_bits   <= 60'(pair_bits) | (60'(pair_last_bits) << pair_length);
    code_length <= pair_length + 6'(pair_last_length);
  end

endmodule

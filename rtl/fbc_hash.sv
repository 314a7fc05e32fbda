// ----------------------------------------------------------------------------
// fbc_hash.sv : tile fold and two-way bucket table
// ----------------------------------------------------------------------------

module fbc_hash
  import fbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // Tile beats
  input  logic        hv_beat_valid,
  input  logic [95:0] hv_beat_data,
  input  logic [2:0]  hv_beat_index,
  input  tile_tag_t   hv_beat_tag,

  // Bucket contents, three cycles after beat 7
  output logic        lookup_valid,
  output logic [8:0]  lookup_tag,
  output logic [15:0] lookup_way0,
  output logic [15:0] lookup_way1
);

  // --------------------------------------------------------------------------
  // Fold
  // --------------------------------------------------------------------------

  // Word i of the tile is rotated left by 7i. Within beat b the three words
  // get 21b + {0, 7, 14}, so each beat is folded with fixed rotations and
  // the running value is rotated right by 21 (left by 11) per beat. After
  // beat 7 a left rotation by 147 mod 32 = 19 restores the exact sum.
  logic [31:0] beat_fold;
  logic [31:0] fold;
  logic [31:0] fold_final;
  logic [31:0] mixed;

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  assign beat_fold = hv_beat_data[31:0]
                   ^ rotate_left(hv_beat_data[63:32], 7)
                   ^ rotate_left(hv_beat_data[95:64], 14);

  logic fold_clk;

  fbc_clock_gate u_fold_gate (
    .clk       (clk),
    .enable    (hv_beat_valid),
    .scan_en   (scan_en),
    .gated_clk (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    if (hv_beat_index == 3'd0) begin
      fold <= beat_fold;
    end else begin
      fold <= rotate_left(fold, 11) ^ beat_fold;
    end
  end

  assign fold_final = rotate_left(fold, 19);
  assign mixed      = fold_final ^ (fold_final >> 15);

  // --------------------------------------------------------------------------
  // Lookup pipeline
  // --------------------------------------------------------------------------

  logic         tile_done;
  logic         read_step;
  logic         check_step;
  logic [5:0]   own_slot;
  logic [7:0]   bucket;
  logic [8:0]   tag;
  logic [31:0]  read_data;
  logic [31:0]  bucket_word;
  logic         bucket_seen;
  logic [255:0] bucket_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_done  <= 1'b0;
      read_step  <= 1'b0;
      check_step <= 1'b0;
    end else begin
      tile_done  <= hv_beat_valid & (hv_beat_index == 3'd7);
      read_step  <= tile_done;
      check_step <= read_step;
    end
  end

  always_ff @(posedge clk) begin
    if (hv_beat_valid & (hv_beat_index == 3'd7)) begin
      own_slot <= hv_beat_tag.column[5:0];
    end
  end

  logic bucket_clk;

  fbc_clock_gate u_bucket_gate (
    .clk       (clk),
    .enable    (tile_done),
    .scan_en   (scan_en),
    .gated_clk (bucket_clk)
  );

  always_ff @(posedge bucket_clk) begin
    bucket <= mixed[7:0];
    tag    <= mixed[16:8];
  end

  // Read data go straight to a register
  always_ff @(posedge clk) begin
    bucket_word <= read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bucket_seen <= 1'b0;
    end else if (read_step) begin
      bucket_seen <= bucket_valid[bucket];
    end
  end

  // A bucket never written reads as zero
  assign lookup_valid = check_step;
  assign lookup_tag   = tag;
  assign lookup_way0  = bucket_seen ? bucket_word[15:0]  : 16'd0;
  assign lookup_way1  = bucket_seen ? bucket_word[31:16] : 16'd0;

  // --------------------------------------------------------------------------
  // Bucket update
  // --------------------------------------------------------------------------

  // The update is written three cycles after the read. The next tile reads
  // at least eight cycles after this one, so it always sees the new word and
  // no bypass is needed.
  logic        update_en;
  logic [7:0]  update_addr;
  logic [31:0] update_data;
  logic        same_tag;

  assign same_tag = lookup_way0[15] & (lookup_way0[14:6] == tag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_en    <= 1'b0;
      bucket_valid <= '0;
    end else begin
      update_en <= check_step;
      if (check_step) begin
        bucket_valid[bucket] <= 1'b1;
      end
    end
  end

  logic update_clk;

  fbc_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (check_step),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_addr <= bucket;
    update_data <= {same_tag ? lookup_way1 : lookup_way0, 1'b1, tag, own_slot};
  end

  // --------------------------------------------------------------------------
  // Hash table
  // --------------------------------------------------------------------------

  fbc_sram_256x32 u_sram (
    .clk        (clk),
    .test_mode  (test_mode),
    .write_en   (update_en),
    .write_addr (update_addr),
    .write_data (update_data),
    .read_en    (tile_done),
    .read_addr  (mixed[7:0]),
    .read_data  (read_data)
  );

endmodule

// ----------------------------------------------------------------------------
// fbc_verify.sv : candidate check, dictionary update and verify FIFO
// ----------------------------------------------------------------------------

module fbc_verify
  import fbc_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // Tile beats
  input  logic        hv_beat_valid,
  input  logic [95:0] hv_beat_data,
  input  logic [2:0]  hv_beat_index,
  input  logic [7:0]  hv_beat_hot,
  input  tile_tag_t   hv_beat_tag,
  output logic        hv_ready,

  // Bucket contents from the hash unit
  input  logic        lookup_valid,
  input  logic [8:0]  lookup_tag,
  input  logic [15:0] lookup_way0,
  input  logic [15:0] lookup_way1,

  // Verify records
  output logic        vr_valid,
  output logic        vr_match,
  output logic [5:0]  vr_slot,
  output tile_tag_t   vr_tag,
  input  logic        vr_take
);

  localparam int DEPTH        = 2 * LANES + 2;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  // Tile schedule, in cycles after lookup_valid (L)
  //   L          candidate check, slot valid update
  //   L+1..L+8   dictionary reads A0 B0 A1 B1 A2 B2 A3 B3
  //   L+2..L+9   held row selected into the compare register
  //   L+3..L+10  row compares
  //   L+3+2y     row y written into the own slot
  //   L+11       record pushed
  // All accesses of a tile to row y fall in cycles L+1+2y to L+3+2y, and
  // tiles are at least eight cycles apart. The previous tile's write of a
  // row is therefore done before this tile reads it, and this tile's write
  // follows the previous tile's reads, with no bypass.

  // --------------------------------------------------------------------------
  // Tile tags
  // --------------------------------------------------------------------------

  logic      arrival_buffer;
  logic      lookup_buffer;
  tile_tag_t [1:0] tile_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_buffer <= 1'b0;
      lookup_buffer  <= 1'b0;
    end else begin
      if (hv_beat_valid & (hv_beat_index == 3'd7)) begin
        arrival_buffer <= ~arrival_buffer;
      end
      if (lookup_valid) begin
        lookup_buffer <= ~lookup_buffer;
      end
    end
  end

  // Held rows, one gate per buffer and beat, shared by the three slices that
  // load the beat. Beat 7 also carries the tile tag.
  logic [1:0][3:0][1:0] held_clk;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar beat = 0; beat < 8; beat++) begin : g_beat
      fbc_clock_gate u_gate (
        .clk       (clk),
        .enable    (hv_beat_valid && hv_beat_hot[beat] && arrival_buffer == 1'(b)),
        .scan_en   (scan_en),
        .gated_clk (held_clk[b][beat / 2][beat % 2])
      );
    end

    always_ff @(posedge held_clk[b][3][1]) begin
      tile_tag[b] <= hv_beat_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Candidate check
  // --------------------------------------------------------------------------

  logic [63:0] slot_valid;
  logic [5:0]  own_slot;
  logic        row_start;
  logic        eligible_a;
  logic        eligible_b;
  logic [1:0]  candidate_eligible [2];
  logic [5:0]  candidate_slot     [2][2];

  tile_tag_t   lookup_tile_tag;

  assign lookup_tile_tag = tile_tag[lookup_buffer];
  assign own_slot        = lookup_tile_tag.column[5:0];
  assign row_start       = lookup_tile_tag.first_col;

  // Slot valid bits are cleared for the first tile of a row before its check
  assign eligible_a = lookup_way0[15]
                    & (lookup_way0[14:6] == lookup_tag)
                    & slot_valid[lookup_way0[5:0]]
                    & ~row_start
                    & (lookup_way0[5:0] != own_slot);

  assign eligible_b = lookup_way1[15]
                    & (lookup_way1[14:6] == lookup_tag)
                    & slot_valid[lookup_way1[5:0]]
                    & ~row_start
                    & (lookup_way1[5:0] != own_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid            <= '0;
      candidate_eligible[0] <= '0;
      candidate_eligible[1] <= '0;
    end else if (lookup_valid) begin
      if (row_start) begin
        slot_valid <= 64'd1 << own_slot;
      end else begin
        slot_valid <= slot_valid | (64'd1 << own_slot);
      end
      candidate_eligible[lookup_buffer] <= {eligible_b, eligible_a};
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      candidate_slot[lookup_buffer][0] <= lookup_way0[5:0];
      candidate_slot[lookup_buffer][1] <= lookup_way1[5:0];
    end
  end

  // --------------------------------------------------------------------------
  // Read sequence
  // --------------------------------------------------------------------------

  logic       sequence_active;
  logic [2:0] sequence_step;
  logic       sequence_buffer;

  logic       step_valid;
  logic [2:0] step;
  logic       step_buffer;
  logic       step_eligible;
  logic [5:0] step_slot;

  // Step k reads candidate k[0] row k[2:1]. An ineligible candidate is not
  // read.
  always_comb begin
    step_valid = lookup_valid | sequence_active;
    if (lookup_valid) begin
      step          = 3'd0;
      step_buffer   = lookup_buffer;
      step_eligible = eligible_a;
      step_slot     = lookup_way0[5:0];
    end else begin
      step          = sequence_step;
      step_buffer   = sequence_buffer;
      step_eligible = candidate_eligible[sequence_buffer][sequence_step[0]];
      step_slot     = candidate_slot[sequence_buffer][sequence_step[0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      sequence_step   <= 3'd0;
    end else if (lookup_valid) begin
      sequence_active <= 1'b1;
      sequence_step   <= 3'd1;
    end else if (sequence_active) begin
      sequence_active <= (sequence_step != 3'd7);
      sequence_step   <= sequence_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      sequence_buffer <= lookup_buffer;
    end
  end

  // --------------------------------------------------------------------------
  // Macro commands and compare pipeline
  // --------------------------------------------------------------------------

  logic       read_en;
  logic [7:0] read_addr;
  logic       write_en;
  logic [7:0] write_addr;
  tile_tag_t  select_tile_tag;
  logic       read_valid;
  logic       read_candidate;
  logic [1:0] read_row;
  logic       read_buffer;
  logic       read_last;
  logic       select_valid;
  logic       select_candidate;
  logic [1:0] select_row;
  logic       select_buffer;
  logic       select_last;
  logic       compare_en;
  logic       compare_candidate;
  logic       compare_restart;
  logic       compare_buffer;
  logic       compare_last;
  logic       combine_valid;
  logic       combine_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en       <= 1'b0;
      write_en      <= 1'b0;
      read_valid    <= 1'b0;
      read_last     <= 1'b0;
      select_valid  <= 1'b0;
      select_last   <= 1'b0;
      compare_en    <= 1'b0;
      compare_last  <= 1'b0;
      combine_valid <= 1'b0;
    end else begin
      read_en       <= step_valid & step_eligible;
      write_en      <= select_valid & ~select_candidate;
      read_valid    <= step_valid;
      read_last     <= step_valid & (step == 3'd7);
      select_valid  <= read_valid;
      select_last   <= read_last;
      compare_en    <= select_valid;
      compare_last  <= select_last;
      combine_valid <= compare_last;
    end
  end

  // The own slot is written from the compare register during the A compare
  assign select_tile_tag = tile_tag[select_buffer];

  always_ff @(posedge clk) begin
    read_addr         <= {step_slot, step[2:1]};
    write_addr        <= {select_tile_tag.column[5:0], select_row};
    read_candidate    <= step[0];
    read_row          <= step[2:1];
    read_buffer       <= step_buffer;
    select_candidate  <= read_candidate;
    select_row        <= read_row;
    select_buffer     <= read_buffer;
    compare_candidate <= select_candidate;
    compare_restart   <= (select_row == 2'd0);
    compare_buffer    <= select_buffer;
    combine_buffer    <= compare_buffer;
  end

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  logic [5:0] slice_match_a;
  logic [5:0] slice_match_b;

  // Macro m holds row bits 32m+31:32m. Row y is beats 2y (bits 95:0) and
  // 2y+1 (bits 191:96), so slices 0..2 load even beats and 3..5 odd beats.
  genvar m;

  for (m = 0; m < 6; m++) begin : g_slice
    logic [1:0][3:0] load_clk;

    for (genvar b = 0; b < 2; b++) begin : g_buffer
      for (genvar row = 0; row < 4; row++) begin : g_row
        assign load_clk[b][row] = held_clk[b][row][m >= 3];
      end
    end

    fbc_verify_slice u_slice (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_mode         (test_mode),
      .load_clk          (load_clk),
      .load_data         (hv_beat_data[32*(m%3) +: 32]),
      .write_en          (write_en),
      .write_addr        (write_addr),
      .read_en           (read_en),
      .read_addr         (read_addr),
      .select_buffer     (select_buffer),
      .select_row        (select_row),
      .compare_en        (compare_en),
      .compare_candidate (compare_candidate),
      .compare_restart   (compare_restart),
      .match_a           (slice_match_a[m]),
      .match_b           (slice_match_b[m])
    );
  end

  // --------------------------------------------------------------------------
  // Record
  // --------------------------------------------------------------------------

  logic       found_a;
  logic       found_b;
  logic       record_match;
  logic [5:0] record_slot;

  assign found_a      = candidate_eligible[combine_buffer][0] & (&slice_match_a);
  assign found_b      = candidate_eligible[combine_buffer][1] & (&slice_match_b);
  assign record_match = found_a | found_b;
  assign record_slot  = found_a ? candidate_slot[combine_buffer][0]
                      : found_b ? candidate_slot[combine_buffer][1]
                      : 6'd0;

  // --------------------------------------------------------------------------
  // Verify FIFO
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0]        fifo_match;
  logic [DEPTH-1:0][5:0]   fifo_slot;
  tile_tag_t [DEPTH-1:0]   fifo_tag;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [DEPTH-1:0]        write_hot;      // one-hot copy of write_pointer, for the entries' gates
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    read_in_range;
  logic [COUNT_BITS-1:0]   fifo_count;
  logic [COUNT_BITS-1:0]   reserved;
  logic [COUNT_BITS-1:0]   reserved_next;
  logic                    fifo_pop;
  logic                    tile_start;

  assign fifo_pop   = vr_take & vr_valid;
  assign tile_start = hv_beat_valid & (hv_beat_index == 3'd0);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    fbc_clock_gate u_gate (
      .clk       (clk),
      .enable    (combine_valid && write_hot[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo_match[entry] <= record_match;
      fifo_slot[entry]  <= record_slot;
      fifo_tag[entry]   <= tile_tag[combine_buffer];
    end
  end

  // A place is reserved when a tile's first beat arrives and released when
  // its record is taken, so an accepted tile always finds room.
  assign reserved_next = reserved + COUNT_BITS'(tile_start) - COUNT_BITS'(fifo_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_hot     <= DEPTH'(1);
      read_pointer  <= '0;
      fifo_count    <= '0;
      reserved      <= '0;
      hv_ready      <= 1'b0;
    end else begin
      if (combine_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        write_hot     <= DEPTH'({write_hot, write_hot[DEPTH-1]});
      end
      if (fifo_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + COUNT_BITS'(combine_valid) - COUNT_BITS'(fifo_pop);
      reserved   <= reserved_next;
      hv_ready   <= (reserved_next < COUNT_BITS'(DEPTH));
    end
  end

  assign vr_valid = (fifo_count != '0);
  // Pointer codes beyond the last entry never occur; they read as zero
  assign read_in_range = read_pointer < POINTER_BITS'(DEPTH);
  assign vr_match      = read_in_range ? fifo_match[read_pointer] : 1'b0;
  assign vr_slot       = read_in_range ? fifo_slot[read_pointer] : '0;
  assign vr_tag        = read_in_range ? fifo_tag[read_pointer] : '0;

endmodule

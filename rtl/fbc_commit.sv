// ----------------------------------------------------------------------------
// fbc_commit.sv : tile form choice and row stream packer
// ----------------------------------------------------------------------------

module fbc_commit
  import fbc_pkg::*;
#(
  parameter int LANES        = 5,
  // Lane read_data latency after read_raw and read_index (0 or 1)
  parameter int READ_LATENCY = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Verify records, one per tile in tile order
  input  logic                    vr_valid,
  input  logic                    vr_match,
  input  logic [5:0]              vr_slot,
  input  tile_tag_t               vr_tag,
  output logic                    vr_take,

  // Lane results, with read_raw and read_index shared by every lane
  input  logic [LANES-1:0]        result_valid,
  output logic [LANES-1:0]        result_take,
  input  logic [LANES-1:0][10:0]  result_length,
  input  tile_tag_t [LANES-1:0]   result_tag,
  output logic                    read_raw,
  output logic [2:0]              read_index,
  input  logic [LANES-1:0][127:0] read_data,

  // Bank configuration
  input  logic [1:0]              cfg_dict_en,
  input  logic [1:0][31:0]        cfg_data_base,

  // Staging write port
  input  logic [9:0]              staging_room,
  input  logic [2:0]              staging_frame_room,
  output logic                    push,
  output logic [127:0]            push_data,
  output logic                    push_first,
  output logic                    push_last,
  output logic                    push_bank,
  output logic [31:0]             push_base,

  // Row-table requests, row_last marks the last row of a frame
  input  logic [2:0]              row_room,
  output logic                    row_valid,
  output logic                    row_bank,
  output logic [11:0]             row_index,
  output logic [31:0]             row_address,
  output logic                    row_last,

  output logic                    idle
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // A tile is cut into chunks of up to 128 bits. Chunk k holds tile bits
  // 128k to 128k+127, the header being tile bits 7:0, so the payload enters
  // every chunk shifted by eight bits.
  typedef struct packed {
    logic                 valid;
    logic [LANE_BITS-1:0] lane;
    logic                 use_word;
    logic                 use_header;
    logic                 use_previous;
    logic [7:0]           header;
    logic [6:0]           fill;
    logic                 emit;
    logic                 first;
    logic                 last;
    logic                 bank;
  } chunk_op_t;

  // --------------------------------------------------------------------------
  // Tile and chunk state
  // --------------------------------------------------------------------------

  logic                 tile_active;
  logic [LANE_BITS-1:0] tile_lane;
  logic                 tile_raw;
  logic [7:0]           tile_header;
  logic [9:0]           tile_last_bit;
  logic [2:0]           tile_words;
  logic                 tile_bank;
  logic [11:0]          tile_row;
  logic                 tile_row_start;
  logic                 tile_row_end;
  logic                 tile_frame_start;
  logic                 tile_frame_end;
  logic                 tile_last_row;
  logic [2:0]           chunk_index;

  logic [6:0]           fill;
  logic                 flush_pending;
  logic                 first_pending;
  logic [27:0]          word_address;
  logic                 word_pending;
  logic [3:0]           words_in_flight;
  logic [2:0]           frames_in_flight;
  logic [1:0]           rows_in_flight;

  logic                 chunk_first;
  logic                 chunk_last;
  logic [6:0]           last_end;
  logic                 last_full;
  logic                 row_close;
  logic                 spill;
  logic                 op_valid;
  logic                 op_emit;
  logic                 fill_reset;
  logic                 need_flush;
  logic                 frame_entry;
  logic                 row_entry;
  logic                 frame_first;
  logic                 slot_free;
  logic                 room_ok;
  logic                 row_ok;
  logic                 frame_ok;
  logic [9:0]           room_left;
  logic [2:0]           frames_left;
  logic [1:0]           rows_left;
  logic [31:0]          tile_data_base;
  logic [27:0]          word_current;
  logic [27:0]          word_origin;
  chunk_op_t            issue_op;

  // --------------------------------------------------------------------------
  // Queued tile: verify record and lane result taken together
  // --------------------------------------------------------------------------

  logic [LANE_BITS-1:0] lane_pointer;

  // Lane inputs padded to every pointer code; codes beyond the last lane
  // never occur and read as zero
  localparam int LANE_CODES = 2**LANE_BITS;

  logic      [LANE_CODES-1:0]        valid_padded;
  logic      [LANE_CODES-1:0][10:0]  length_padded;
  tile_tag_t [LANE_CODES-1:0]        tag_padded;
  logic      [LANE_CODES-1:0][127:0] data_padded;

  assign valid_padded  = LANE_CODES'(result_valid);
  assign length_padded = (LANE_CODES * 11)'(result_length);
  assign tag_padded    = (LANE_CODES * $bits(tile_tag_t))'(result_tag);
  assign data_padded   = (LANE_CODES * 128)'(read_data);

  logic                 queued_valid;
  logic [LANE_BITS-1:0] queued_lane;
  logic                 queued_raw;
  logic [7:0]           queued_header;
  logic [9:0]           queued_last_bit;
  logic [2:0]           queued_words;
  logic                 queued_bank;
  logic [11:0]          queued_row;
  logic                 queued_row_start;
  logic                 queued_row_end;
  logic                 queued_frame_start;
  logic                 queued_frame_end;
  logic                 queued_last_row;

  logic [10:0]          offered_length;
  logic                 offered_copy;
  logic                 offered_short;
  logic [7:0]           offered_header;
  logic [9:0]           offered_last_bit;
  logic [2:0]           offered_words;
  logic [9:0]           length_last_bit;
  logic [2:0]           length_words;

  logic                 start;
  logic                 take_now;
  logic                 queue_load;

  assign offered_length    = length_padded[lane_pointer];
  assign offered_copy      = vr_match && cfg_dict_en[vr_tag.bank];
  assign offered_short     = offered_length < 11'd768;
  assign length_last_bit   = offered_length[9:0] + 10'd7;
  assign length_words      = offered_length[9:7] + {2'd0, offered_length[6:0] != 7'd0};

  // Form, header and size
  always_comb begin
    if (offered_copy) begin
      offered_header   = {vr_slot, FORM_COPY};
      offered_last_bit = 10'd7;
      offered_words    = 3'd0;
    end else if (offered_short) begin
      offered_header   = {6'd0, FORM_RESIDUAL};
      offered_last_bit = length_last_bit;
      offered_words    = length_words;
    end else begin
      offered_header   = {6'd0, FORM_RAW};
      offered_last_bit = 10'd775;
      offered_words    = 3'd6;
    end
  end

  // The queue is loaded only when empty, which keeps vr_take off the start
  // decision. It also means that the lane being released is never the one
  // offered in the same cycle, because the pointer is then one tile ahead.
  assign queue_load = !queued_valid && vr_valid && valid_padded[lane_pointer];
  assign vr_take    = queue_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_pointer       <= '0;
      queued_valid       <= 1'b0;
      queued_lane        <= '0;
      queued_raw         <= 1'b0;
      queued_header      <= '0;
      queued_last_bit    <= '0;
      queued_words       <= '0;
      queued_bank        <= 1'b0;
      queued_row         <= '0;
      queued_row_start   <= 1'b0;
      queued_row_end     <= 1'b0;
      queued_frame_start <= 1'b0;
      queued_frame_end   <= 1'b0;
      queued_last_row    <= 1'b0;
    end else begin
      if (queue_load) begin
        lane_pointer <= (lane_pointer == LANE_BITS'(LANES - 1)) ? '0 : lane_pointer + 1'b1;
      end

      if (queue_load) begin
        queued_valid <= 1'b1;
      end else if (start) begin
        queued_valid <= 1'b0;
      end

      if (queue_load) begin
        queued_lane        <= lane_pointer;
        queued_raw         <= !offered_copy && !offered_short;
        queued_header      <= offered_header;
        queued_last_bit    <= offered_last_bit;
        queued_words       <= offered_words;
        queued_bank        <= vr_tag.bank;
        queued_row         <= vr_tag.row;
        queued_row_start   <= vr_tag.first_col;
        queued_row_end     <= vr_tag.last_col;
        queued_frame_start <= vr_tag.first_col && vr_tag.row == 12'd0;
        queued_frame_end   <= vr_tag.last_col && vr_tag.last_row;
        queued_last_row    <= vr_tag.last_row;
      end
    end
  end

  // Tile order check
  always_ff @(posedge clk) begin
    if (rst_n && queue_load) begin
      assert (tag_padded[lane_pointer] == vr_tag)
        else $error("fbc_commit: lane %0d result does not belong to the verify record", lane_pointer);
    end
  end

  // --------------------------------------------------------------------------
  // Chunk schedule: one chunk per cycle, fill and staging room tracked ahead
  // --------------------------------------------------------------------------

  // Only a tile's last chunk can be shorter than 128 bits, so the fill moves
  // at the last chunk only. That chunk ends at fill + last_bit + 1, which
  // reaches 128 when fill >= 127 - last_bit and passes it when
  // fill > 127 - last_bit. Comparing keeps the adder off the start decision.
  assign chunk_last  = chunk_index == tile_last_bit[9:7];
  assign last_end    = fill + tile_last_bit[6:0] + 7'd1;
  assign last_full   = fill >= ~tile_last_bit[6:0];
  assign spill       = fill > ~tile_last_bit[6:0];
  assign row_close   = tile_active && chunk_last && tile_row_end;

  // A row closes with a padded word. When its last chunk spills into a
  // second word, that word is written by an extra flush cycle.
  assign op_valid    = tile_active || flush_pending;
  assign op_emit     = flush_pending || (tile_active && (!chunk_last || last_full || tile_row_end));
  assign fill_reset  = flush_pending || (row_close && !spill);
  assign need_flush  = row_close && spill;
  assign take_now    = tile_active && chunk_last;
  assign slot_free   = !tile_active || (chunk_last && !need_flush);

  // Room for a whole tile (eight words) beside every word still in the pipe,
  // plus the word that the current chunk may emit in this cycle. The check
  // is registered, and free room falls by one word per cycle at most, so it
  // is made against ten words.
  assign room_left   = staging_room - {6'd0, words_in_flight};
  assign row_ok      = !queued_row_start || row_room > {1'd0, rows_in_flight};
  assign frame_ok    = !queued_frame_start || staging_frame_room > frames_in_flight;
  assign start       = slot_free && queued_valid && room_ok && row_ok && frame_ok;
  assign frames_left = frames_in_flight - {2'd0, push && push_first};
  assign rows_left   = rows_in_flight - {1'd0, row_valid};

  // A tile's frame and row starts are counted in its first chunk, one cycle
  // after its start. No start can fall in that cycle, because the queue only
  // refills once empty, so the counts are always up to date for a start.
  assign row_entry   = chunk_first && tile_row_start;

  // Word address of the next word to emit. The word emitted in a cycle is
  // added in the next one, which keeps the adder off the fill arithmetic.
  // The frame's data base is loaded in the first chunk of its first tile.
  assign frame_entry    = chunk_first && tile_frame_start;
  assign frame_first    = first_pending || frame_entry;
  assign tile_data_base = cfg_data_base[tile_bank];
  assign word_current   = word_address + {27'd0, word_pending};
  assign word_origin    = frame_entry ? tile_data_base[31:4] : word_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_active      <= 1'b0;
      tile_lane        <= '0;
      tile_raw         <= 1'b0;
      tile_header      <= '0;
      tile_last_bit    <= '0;
      tile_words       <= '0;
      tile_bank        <= 1'b0;
      tile_row         <= '0;
      tile_row_start   <= 1'b0;
      tile_row_end     <= 1'b0;
      tile_frame_start <= 1'b0;
      tile_frame_end   <= 1'b0;
      tile_last_row    <= 1'b0;
      chunk_index      <= '0;
      chunk_first      <= 1'b0;
      fill             <= '0;
      flush_pending    <= 1'b0;
      first_pending    <= 1'b0;
      word_address     <= '0;
      word_pending     <= 1'b0;
      words_in_flight  <= '0;
      frames_in_flight <= '0;
      rows_in_flight   <= '0;
      room_ok          <= 1'b0;
    end else begin
      // Tile and chunk counters
      chunk_first <= start;

      if (tile_active && !chunk_last) begin
        chunk_index <= chunk_index + 1'b1;
      end else begin
        tile_active <= start;
        chunk_index <= '0;
      end

      if (start) begin
        tile_lane        <= queued_lane;
        tile_raw         <= queued_raw;
        tile_header      <= queued_header;
        tile_last_bit    <= queued_last_bit;
        tile_words       <= queued_words;
        tile_bank        <= queued_bank;
        tile_row         <= queued_row;
        tile_row_start   <= queued_row_start;
        tile_row_end     <= queued_row_end;
        tile_frame_start <= queued_frame_start;
        tile_frame_end   <= queued_frame_end;
        tile_last_row    <= queued_last_row;
      end

      flush_pending <= need_flush;

      // Stream position
      if (fill_reset) begin
        fill <= 7'd0;
      end else if (take_now) begin
        fill <= last_end;
      end

      first_pending <= frame_first && !op_emit;
      word_address  <= word_origin;
      word_pending  <= op_emit;

      // Reservations
      room_ok          <= room_left >= 10'd10;
      words_in_flight  <= words_in_flight + {3'd0, op_emit} - {3'd0, push};
      frames_in_flight <= frame_entry ? frames_left + 3'd1 : frames_left;
      rows_in_flight   <= row_entry ? rows_left + 2'd1 : rows_left;
    end
  end

  assign read_raw    = tile_raw;
  assign read_index  = chunk_index;
  assign result_take = take_now ? LANES'(1) << tile_lane : '0;

  always_comb begin
    issue_op.valid        = op_valid;
    issue_op.lane         = tile_lane;
    issue_op.use_word     = tile_active && chunk_index < tile_words;
    issue_op.use_header   = tile_active && chunk_index == 3'd0;
    issue_op.use_previous = tile_active && chunk_index != 3'd0 && chunk_index <= tile_words;
    issue_op.header       = tile_header;
    issue_op.fill         = fill;
    issue_op.emit         = op_emit;
    issue_op.first        = op_emit && frame_first;
    issue_op.last         = op_emit && fill_reset && tile_frame_end;
    issue_op.bank         = tile_bank;
  end

  // --------------------------------------------------------------------------
  // Row-table requests
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid   <= 1'b0;
      row_bank    <= 1'b0;
      row_index   <= '0;
      row_address <= '0;
      row_last    <= 1'b0;
    end else begin
      row_valid <= row_entry;

      if (row_entry) begin
        row_bank    <= tile_bank;
        row_index   <= tile_row;
        row_address <= {word_origin, 4'd0};
        row_last    <= tile_last_row;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Chunk assembly from the lane word
  // --------------------------------------------------------------------------

  chunk_op_t    read_op;
  logic [127:0] lane_word;
  logic [7:0]   previous_top;
  logic [7:0]   chunk_low;
  logic [127:0] chunk;

  if (READ_LATENCY == 0) begin : g_read_direct
    assign read_op = issue_op;
  end else begin : g_read_registered
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_op <= '0;
      end else begin
        read_op <= issue_op;
      end
    end
  end

  assign lane_word = data_padded[read_op.lane];

  always_comb begin
    if (read_op.use_header) begin
      chunk_low = read_op.header;
    end else if (read_op.use_previous) begin
      chunk_low = previous_top;
    end else begin
      chunk_low = 8'h00;
    end
  end

  assign chunk = {read_op.use_word ? lane_word[119:0] : 120'd0, chunk_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_top <= '0;
    end else if (read_op.valid) begin
      previous_top <= read_op.use_word ? lane_word[127:120] : 8'h00;
    end
  end

  // --------------------------------------------------------------------------
  // Rotate stage
  // --------------------------------------------------------------------------

  logic         rotate_valid;
  logic [127:0] rotate_data;
  logic [6:0]   rotate_fill;
  logic         rotate_emit;
  logic         rotate_first;
  logic         rotate_last;
  logic         rotate_bank;
  logic [127:0] rotate_step [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_valid <= 1'b0;
      rotate_fill  <= '0;
      rotate_emit  <= 1'b0;
      rotate_first <= 1'b0;
      rotate_last  <= 1'b0;
      rotate_bank  <= 1'b0;
    end else begin
      rotate_valid <= read_op.valid;
      rotate_fill  <= read_op.fill;
      rotate_emit  <= read_op.emit;
      rotate_first <= read_op.first;
      rotate_last  <= read_op.last;
      rotate_bank  <= read_op.bank;
    end
  end

  always_ff @(posedge clk) begin
    rotate_data <= chunk;
  end

  // Rotate left by the fill in three four-way levels and one two-way level
  function automatic logic [127:0] rotate_by(input logic [127:0] value, input int amount);
    return (value << amount) | (value >> (128 - amount));
  endfunction

  always_comb begin
    case (rotate_fill[1:0])
      2'd0:    rotate_step[0] = rotate_data;
      2'd1:    rotate_step[0] = rotate_by(rotate_data, 1);
      2'd2:    rotate_step[0] = rotate_by(rotate_data, 2);
      default: rotate_step[0] = rotate_by(rotate_data, 3);
    endcase

    case (rotate_fill[3:2])
      2'd0:    rotate_step[1] = rotate_step[0];
      2'd1:    rotate_step[1] = rotate_by(rotate_step[0], 4);
      2'd2:    rotate_step[1] = rotate_by(rotate_step[0], 8);
      default: rotate_step[1] = rotate_by(rotate_step[0], 12);
    endcase

    case (rotate_fill[5:4])
      2'd0:    rotate_step[2] = rotate_step[1];
      2'd1:    rotate_step[2] = rotate_by(rotate_step[1], 16);
      2'd2:    rotate_step[2] = rotate_by(rotate_step[1], 32);
      default: rotate_step[2] = rotate_by(rotate_step[1], 48);
    endcase

    rotate_step[3] = rotate_fill[6] ? rotate_by(rotate_step[2], 64) : rotate_step[2];
  end

  // --------------------------------------------------------------------------
  // Merge stage and staging push
  // --------------------------------------------------------------------------

  logic         merge_valid;
  logic [127:0] merge_data;
  logic [6:0]   merge_fill;
  logic         merge_emit;
  logic         merge_first;
  logic         merge_last;
  logic         merge_bank;
  logic [127:0] accumulator;
  logic [127:0] chunk_mask;
  logic [127:0] merged_word;
  logic [31:0]  merge_data_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_fill  <= '0;
      merge_emit  <= 1'b0;
      merge_first <= 1'b0;
      merge_last  <= 1'b0;
      merge_bank  <= 1'b0;
    end else begin
      merge_valid <= rotate_valid;
      merge_fill  <= rotate_fill;
      merge_emit  <= rotate_emit;
      merge_first <= rotate_first;
      merge_last  <= rotate_last;
      merge_bank  <= rotate_bank;
    end
  end

  always_ff @(posedge clk) begin
    merge_data <= rotate_step[3];
  end

  // Accumulator bits below the fill are pending stream bits, the rest is
  // stale and always masked, so the accumulator needs no reset or clear.
  assign merge_data_base = cfg_data_base[merge_bank];
  assign chunk_mask      = {128{1'b1}} << merge_fill;
  assign merged_word     = (merge_data & chunk_mask) | (accumulator & ~chunk_mask);

  logic merge_clk;
  logic push_clk;

  fbc_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (merge_valid),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  fbc_clock_gate u_push_gate (
    .clk       (clk),
    .enable    (merge_valid && merge_emit),
    .scan_en   (scan_en),
    .gated_clk (push_clk)
  );

  always_ff @(posedge merge_clk) begin
    accumulator <= merge_emit ? merge_data : merged_word;
  end

  always_ff @(posedge push_clk) begin
    push_data <= merged_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push       <= 1'b0;
      push_first <= 1'b0;
      push_last  <= 1'b0;
      push_bank  <= 1'b0;
      push_base  <= '0;
    end else begin
      push       <= merge_valid && merge_emit;
      push_first <= merge_valid && merge_emit && merge_first;
      push_last  <= merge_valid && merge_emit && merge_last;
      push_bank  <= merge_bank;

      if (merge_valid && merge_emit && merge_first) begin
        push_base <= {merge_data_base[31:4], 4'd0};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign idle = !queued_valid && !tile_active && !flush_pending && !read_op.valid
             && !rotate_valid && !merge_valid && !push && !row_valid && fill == 7'd0;

endmodule

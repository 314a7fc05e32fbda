// ----------------------------------------------------------------------------
// fbc_ingress.sv : input framing, tile tags and configuration banks
// ----------------------------------------------------------------------------

module fbc_ingress
  import fbc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_open,

  // Pixel stream
  input  logic [95:0]      s_axis_tdata,
  input  logic [1:0]       s_axis_tuser,
  input  logic             s_axis_tlast,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,

  // Beat stream
  output logic             beat_valid,
  output logic [95:0]      beat_data,
  output logic [2:0]       beat_index,
  output logic             beat_first,
  output tile_tag_t        beat_tag,
  input  logic             beat_ready,

  // Bank configuration
  output logic [1:0][11:0] cfg_width,
  output logic [1:0][11:0] cfg_height,
  output logic [1:0]       cfg_dict_en,
  output logic [1:0][31:0] cfg_data_base,
  output logic [1:0][31:0] cfg_table_base,
  input  logic             frame_written,
  input  logic             frame_written_bank,

  // Status
  output logic             error_pulse,
  output logic             busy
);

  // Frames of one bank in flight are bounded by the staging depth and the
  // pipeline, which stays far below this counter's range.
  localparam int FRAME_COUNT_BITS = 10;

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------

  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic [95:0] head_data;
  logic [1:0]  head_user;
  logic        head_last;
  logic        head_size_zero;
  logic [95:0] skid_data;
  logic [1:0]  skid_user;
  logic        skid_last;
  logic        skid_size_zero;
  logic        input_size_zero;
  logic        head_valid;
  logic        push;
  logic        pop;

  assign push       = s_axis_tvalid & s_axis_tready;
  assign head_valid = (buffer_count != 2'd0);

  assign buffer_count_next = buffer_count + {1'b0, push} - {1'b0, pop};

  // A zero width or height is flagged on entry to keep it off the pop path
  assign input_size_zero = (s_axis_tdata[11:0] == 12'd0) | (s_axis_tdata[23:12] == 12'd0);

  always_ff @(posedge clk) begin
    if (push & ((buffer_count == 2'd0) | ((buffer_count == 2'd1) & pop))) begin
      head_data      <= s_axis_tdata;
      head_user      <= s_axis_tuser;
      head_last      <= s_axis_tlast;
      head_size_zero <= input_size_zero;
    end else if (pop & (buffer_count == 2'd2)) begin
      head_data      <= skid_data;
      head_user      <= skid_user;
      head_last      <= skid_last;
      head_size_zero <= skid_size_zero;
    end

    // s_axis_tready is low whenever the buffer is full, so a push never
    // meets two held beats.
    if (push & (buffer_count == 2'd1) & ~pop) begin
      skid_data      <= s_axis_tdata;
      skid_user      <= s_axis_tuser;
      skid_last      <= s_axis_tlast;
      skid_size_zero <= input_size_zero;
    end
  end

  // --------------------------------------------------------------------------
  // Frame and tile state
  // --------------------------------------------------------------------------

  logic        in_frame;
  logic        discarding;
  logic        filling;
  logic [2:0]  beat_count;
  tile_tag_t   tile_tag;
  logic [11:0] columns_left;
  logic [11:0] rows_left;
  logic [11:0] last_column;

  logic        in_frame_next;
  logic        discarding_next;
  logic        filling_next;
  logic [2:0]  beat_count_next;

  // Bank state
  logic                             active_valid;
  logic                             active_bank;
  logic                             pending_valid;
  logic                             pending_bank;
  logic [1:0][FRAME_COUNT_BITS-1:0] frames_in_flight;
  logic [1:0]                       no_frame_in_flight;
  logic [1:0]                       bank_free;
  logic                             config_bank;
  logic                             start_bank;

  // Decisions of this cycle
  logic                             out_room;
  logic                             emit;
  logic                             emit_fill;
  logic                             starting;
  logic                             take_config;
  logic                             tile_end;
  logic                             error_now;
  tile_tag_t                        start_tag;

  assign out_room = ~beat_valid | beat_ready;

  // Bank choice
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_free[b] = ~(active_valid  & (active_bank  == 1'(b)))
                   & ~(pending_valid & (pending_bank == 1'(b)))
                   & no_frame_in_flight[b];
    end
  end

  assign config_bank    = pending_valid ? pending_bank : ~bank_free[0];
  assign start_bank     = pending_valid ? pending_bank : active_bank;

  // First tile of a frame
  always_comb begin
    start_tag           = '0;
    start_tag.bank      = start_bank;
    start_tag.first_col = 1'b1;
    start_tag.last_col  = (cfg_width[start_bank]  == 12'd1);
    start_tag.last_row  = (cfg_height[start_bank] == 12'd1);
  end

  // --------------------------------------------------------------------------
  // Beat handling
  // --------------------------------------------------------------------------

  always_comb begin
    pop             = 1'b0;
    emit            = 1'b0;
    emit_fill       = 1'b0;
    starting        = 1'b0;
    take_config     = 1'b0;
    tile_end        = 1'b0;
    error_now       = 1'b0;
    in_frame_next   = in_frame;
    discarding_next = discarding;
    filling_next    = filling;
    beat_count_next = beat_count;

    if (filling) begin
      // Zero beats after a short tile
      if (out_room) begin
        emit            = 1'b1;
        emit_fill       = 1'b1;
        beat_count_next = beat_count + 3'd1;
        if (beat_count == 3'd7) begin
          filling_next = 1'b0;
          tile_end     = 1'b1;
        end
      end
    end else if (head_valid) begin
      if (discarding) begin
        // Tail of an overlong tile
        pop = 1'b1;
        if (head_last) begin
          discarding_next = 1'b0;
        end
      end else if ((beat_count == 3'd0) & head_user[1]) begin
        // Configuration beat
        if (head_size_zero) begin
          pop       = 1'b1;
          error_now = 1'b1;
        end else if (pending_valid | bank_free[0] | bank_free[1]) begin
          pop         = 1'b1;
          take_config = 1'b1;
          error_now   = ~head_last;
        end
      end else if (~in_frame & ~(head_user[0] & (pending_valid | active_valid))) begin
        // Data while waiting for a frame
        pop       = 1'b1;
        error_now = 1'b1;
      end else if (out_room) begin
        // Tile beat
        pop       = 1'b1;
        emit      = 1'b1;
        starting  = ~in_frame;
        error_now = (in_frame & head_user[0]) | ((beat_count != 3'd0) & head_user[1]);
        if (beat_count == 3'd7) begin
          beat_count_next = 3'd0;
          tile_end        = 1'b1;
          if (~head_last) begin
            discarding_next = 1'b1;
            error_now       = 1'b1;
          end
        end else begin
          beat_count_next = beat_count + 3'd1;
          if (head_last) begin
            filling_next = 1'b1;
            error_now    = 1'b1;
          end
        end
      end
    end

    if (starting) begin
      in_frame_next = 1'b1;
    end else if (tile_end & tile_tag.last_col & tile_tag.last_row) begin
      in_frame_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count  <= 2'd0;
      s_axis_tready <= 1'b0;
      in_frame      <= 1'b0;
      discarding    <= 1'b0;
      filling       <= 1'b0;
      beat_count    <= 3'd0;
      error_pulse   <= 1'b0;
    end else begin
      buffer_count  <= buffer_count_next;
      // s_axis_tready comes straight from this register, so it falls on the
      // edge after port_open falls and a beat offered before then is taken.
      s_axis_tready <= port_open & (buffer_count_next != 2'd2) & ~filling_next;
      in_frame      <= in_frame_next;
      discarding    <= discarding_next;
      filling       <= filling_next;
      beat_count    <= beat_count_next;
      error_pulse   <= error_now;
    end
  end

  // --------------------------------------------------------------------------
  // Tile position
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_tag     <= '0;
      columns_left <= 12'd0;
      rows_left    <= 12'd0;
      last_column  <= 12'd0;
    end else if (starting) begin
      tile_tag     <= start_tag;
      columns_left <= cfg_width[start_bank]  - 12'd1;
      rows_left    <= cfg_height[start_bank] - 12'd1;
      last_column  <= cfg_width[start_bank]  - 12'd1;
    end else if (tile_end) begin
      if (tile_tag.last_col) begin
        tile_tag.column    <= 12'd0;
        tile_tag.row       <= tile_tag.row + 12'd1;
        tile_tag.first_col <= 1'b1;
        tile_tag.last_col  <= (last_column == 12'd0);
        tile_tag.last_row  <= (rows_left == 12'd1);
        columns_left       <= last_column;
        rows_left          <= rows_left - 12'd1;
      end else begin
        tile_tag.column    <= tile_tag.column + 12'd1;
        tile_tag.first_col <= 1'b0;
        tile_tag.last_col  <= (columns_left == 12'd1);
        columns_left       <= columns_left - 12'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_index <= 3'd0;
      beat_first <= 1'b1;
    end else begin
      beat_valid <= emit | (beat_valid & ~beat_ready);
      if (emit) begin
        beat_index <= beat_count;
        beat_first <= beat_count == 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      beat_data <= emit_fill ? '0 : head_data;
      beat_tag  <= starting ? start_tag : tile_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration banks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid  <= 1'b0;
      active_bank   <= 1'b0;
      pending_valid <= 1'b0;
      pending_bank  <= 1'b0;
    end else if (starting) begin
      active_valid  <= 1'b1;
      active_bank   <= start_bank;
      pending_valid <= 1'b0;
    end else if (take_config) begin
      pending_valid <= 1'b1;
      pending_bank  <= config_bank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_width      <= '0;
      cfg_height     <= '0;
      cfg_dict_en    <= '0;
      cfg_data_base  <= '0;
      cfg_table_base <= '0;
    end else if (take_config) begin
      cfg_width[config_bank]      <= head_data[11:0];
      cfg_height[config_bank]     <= head_data[23:12];
      cfg_dict_en[config_bank]    <= head_data[24];
      cfg_data_base[config_bank]  <= {head_data[63:36], 4'd0};
      cfg_table_base[config_bank] <= {head_data[95:66], 2'd0};
    end
  end

  // Frames in flight per bank
  logic [1:0] frame_started;
  logic [1:0] frame_done;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      frame_started[b] = starting      & (start_bank         == 1'(b));
      frame_done[b]    = frame_written & (frame_written_bank == 1'(b));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_in_flight   <= '0;
      no_frame_in_flight <= 2'b11;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (frame_started[b] & ~frame_done[b]) begin
          frames_in_flight[b]   <= frames_in_flight[b] + 1'b1;
          no_frame_in_flight[b] <= 1'b0;
        end else if (frame_done[b] & ~frame_started[b]) begin
          frames_in_flight[b]   <= frames_in_flight[b] - 1'b1;
          no_frame_in_flight[b] <= (frames_in_flight[b] == FRAME_COUNT_BITS'(1));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign busy = head_valid | (beat_count != 3'd0) | filling | beat_valid;

endmodule

// ----------------------------------------------------------------------------
// fbc_lane.sv : one coding lane of the compressor
// ----------------------------------------------------------------------------

module fbc_lane
  import fbc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Tile load
  input  logic         load,
  input  logic [95:0]  beat_data,
  input  logic [2:0]   beat_index,
  input  logic [7:0]   beat_hot,
  input  tile_tag_t    beat_tag,
  output logic         free,

  // Result
  output logic         result_valid,
  input  logic         result_take,
  output logic [10:0]  result_length,
  output tile_tag_t    result_tag,

  // Result read port, registered: read_data holds the word that read_raw and
  // read_index selected in the previous cycle, from the result offered then
  input  logic         read_raw,
  input  logic [2:0]   read_index,
  output logic [127:0] read_data
);

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------

  // Slots are filled, coded and handed over in the same alternating order,
  // so one pointer per activity is enough. The result outputs are registers
  // loaded with the state of the slot offered in the next cycle.
  logic [1:0]  filled;
  logic [1:0]  waiting;
  logic [1:0]  finished;
  logic [1:0]  filled_next;
  logic [1:0]  finished_next;
  logic        fill_slot;
  logic        fill_slot_next;
  logic        load_slot;
  logic        loading;
  logic [2:0]  beats_loaded;
  logic        issue_slot;
  logic [4:0]  issue_pixel;
  logic        read_slot;
  logic        read_slot_next;

  logic        first_beat;
  logic        issue;
  logic        take;
  logic        done;
  logic        done_slot;
  logic [10:0] done_length;

  assign first_beat = load && beat_index == 3'd0;
  assign take       = result_take && result_valid;

  // Next slot state
  always_comb begin
    filled_next    = filled;
    finished_next  = finished;
    fill_slot_next = fill_slot;
    read_slot_next = read_slot;

    if (first_beat) begin
      filled_next[fill_slot] = 1'b1;
      fill_slot_next         = ~fill_slot;
    end

    if (done)
      finished_next[done_slot] = 1'b1;

    if (take) begin
      filled_next[read_slot]   = 1'b0;
      finished_next[read_slot] = 1'b0;
      read_slot_next           = ~read_slot;
    end
  end

  // Slot flags and offered result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled       <= '0;
      finished     <= '0;
      fill_slot    <= 1'b0;
      read_slot    <= 1'b0;
      free         <= 1'b1;
      result_valid <= 1'b0;
    end else begin
      filled       <= filled_next;
      finished     <= finished_next;
      fill_slot    <= fill_slot_next;
      read_slot    <= read_slot_next;
      free         <= !filled_next[fill_slot_next];
      result_valid <= finished_next[read_slot_next];
    end
  end

  // Loader and coder pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting      <= '0;
      load_slot    <= 1'b0;
      loading      <= 1'b0;
      beats_loaded <= '0;
      issue_slot   <= 1'b0;
      issue_pixel  <= '0;
    end else begin
      if (first_beat) begin
        waiting[fill_slot] <= 1'b1;
        load_slot          <= fill_slot;
      end

      if (load) begin
        loading      <= beat_index != 3'd7;
        beats_loaded <= beat_index + 3'd1;
      end

      if (issue) begin
        issue_pixel <= issue_pixel + 5'd1;
        if (issue_pixel == 5'd31) begin
          waiting[issue_slot] <= 1'b0;
          issue_slot          <= ~issue_slot;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tile stores
  // --------------------------------------------------------------------------

  logic [1:0][767:0] tile_store;
  tile_tag_t    slot_tag [2];

  // One gate per slot and beat. Beat 0 goes to the fill slot and later beats
  // to the load slot, so each enable is a single AND of registers: the load,
  // the beat's bit of beat_hot (the one-hot decode of beat_index) and the slot.
  for (genvar s = 0; s < 2; s++) begin : g_tile_slot
    for (genvar b = 0; b < 8; b++) begin : g_beat
      logic beat_clk;

      fbc_clock_gate u_gate (
        .clk       (clk),
        .enable    (load && beat_hot[b] && (b == 0 ? fill_slot : load_slot) == 1'(s)),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        tile_store[s][96*b +: 96] <= beat_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (first_beat && fill_slot == 1'(s))
        slot_tag[s] <= beat_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      result_tag <= '0;
    else if (first_beat && fill_slot == read_slot_next)
      result_tag <= beat_tag;
    else
      result_tag <= slot_tag[read_slot_next];
  end

  // --------------------------------------------------------------------------
  // Pixel issue
  // --------------------------------------------------------------------------

  // The coder may run right behind the loader, pixel p needs beat p/4 only.
  // The fetch uses a one-hot ring over both slots' 64 pixels rather than the
  // binary pointer, which would fan out to every tile store bit.
  logic        beat_present;
  logic [63:0] fetch_ring;
  logic [23:0] fetched;

  assign beat_present = !(loading && load_slot == issue_slot) || issue_pixel[4:2] < beats_loaded;
  assign issue        = waiting[issue_slot] && beat_present;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fetch_ring <= 64'd1;
    else if (issue)
      fetch_ring <= {fetch_ring[62:0], fetch_ring[63]};
  end

  always_comb begin
    fetched = '0;
    for (int i = 0; i < 64; i++)
      fetched |= {24{fetch_ring[i]}} & tile_store[i / 32][24*(i % 32) +: 24];
  end

  logic        pixel_valid;
  logic        pixel_slot;
  logic [4:0]  pixel_index;
  logic [23:0] pixel_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_slot  <= 1'b0;
      pixel_index <= '0;
    end else begin
      pixel_valid <= issue;
      pixel_slot  <= issue_slot;
      pixel_index <= issue_pixel;
    end
  end

  always_ff @(posedge clk) begin
    pixel_value <= fetched;
  end

  // --------------------------------------------------------------------------
  // Coder and packer
  // --------------------------------------------------------------------------

  logic        code_valid;
  logic        code_slot;
  logic        code_first;
  logic        code_last;
  logic [59:0] code_bits;
  logic [5:0]  code_length;

  fbc_lane_coder u_coder (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .pixel_valid (pixel_valid),
    .pixel_slot  (pixel_slot),
    .pixel_index (pixel_index),
    .pixel_value (pixel_value),
    .code_valid  (code_valid),
    .code_slot   (code_slot),
    .code_first  (code_first),
    .code_last   (code_last),
    .code_bits   (code_bits),
    .code_length (code_length)
  );

  logic [23:0] write_select;
  logic [63:0] write_data;

  fbc_lane_packer u_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .code_valid   (code_valid),
    .code_slot    (code_slot),
    .code_first   (code_first),
    .code_last    (code_last),
    .code_bits    (code_bits),
    .code_length  (code_length),
    .write_select (write_select),
    .write_data   (write_data),
    .done         (done),
    .done_slot    (done_slot),
    .done_length  (done_length)
  );

  // --------------------------------------------------------------------------
  // Code buffers
  // --------------------------------------------------------------------------

  logic [1:0][11:0][63:0] code_buffer;
  logic [10:0]       slot_length [2];

  for (genvar s = 0; s < 2; s++) begin : g_code_slot
    for (genvar w = 0; w < 12; w++) begin : g_word
      logic word_clk;

      fbc_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_select[12*s + w]),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk) begin
        code_buffer[s][w] <= write_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_length[0] <= '0;
      slot_length[1] <= '0;
    end else if (done) begin
      slot_length[done_slot] <= done_length;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      result_length <= '0;
    else if (done && done_slot == read_slot_next)
      result_length <= done_length;
    else
      result_length <= slot_length[read_slot_next];
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------

  // Code words past the tile's length are never written for this tile, so
  // they are masked here instead of cleared.
  logic [767:0]       raw_tile;
  logic [11:0][63:0]  code_tile;
  logic [127:0]       raw_word;
  logic [127:0]       code_word;
  logic [1:0]         code_keep;

  assign raw_tile  = tile_store[read_slot];
  assign code_tile = code_buffer[read_slot];

  always_comb begin
    raw_word  = '0;
    code_word = '0;
    for (int i = 0; i < 6; i++) begin
      if (read_index == 3'(i)) begin
        raw_word  = raw_tile[128*i +: 128];
        code_word = {code_tile[2*i+1], code_tile[2*i]};
      end
    end

    for (int h = 0; h < 2; h++)
      code_keep[h] = 11'({read_index, h[0], 6'd0}) < result_length;
  end

  always_ff @(posedge clk) begin
    if (read_raw)
      read_data <= raw_word;
    else
      read_data <= {{64{code_keep[1]}} & code_word[127:64], {64{code_keep[0]}} & code_word[63:0]};
  end

endmodule

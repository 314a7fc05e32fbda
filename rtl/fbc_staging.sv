// ----------------------------------------------------------------------------
// fbc_staging.sv : output word buffer with frame records
// ----------------------------------------------------------------------------

module fbc_staging #(
  parameter int FRAME_RECORDS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Write port from the commit unit
  input  logic         push,
  input  logic [127:0] push_data,
  input  logic         push_first,
  input  logic         push_last,
  input  logic         push_bank,
  input  logic [31:0]  push_base,
  output logic [9:0]   room,
  output logic [2:0]   frame_room,

  // Oldest frame not yet fully claimed by the AXI writer, claim_final set
  // when a claim takes the frame's last word
  output logic         frame_valid,
  output logic         frame_bank,
  output logic [31:0]  frame_base,
  output logic [9:0]   frame_available,
  output logic         frame_closed,
  input  logic         claim,
  input  logic [3:0]   claim_last_index,
  input  logic         claim_final,

  // Read port, read_valid two cycles after read_request
  input  logic         read_request,
  output logic         read_valid,
  output logic [127:0] read_data,

  output logic         empty
);

  localparam int DEPTH       = 512;
  localparam int RECORD_BITS = (FRAME_RECORDS > 1) ? $clog2(FRAME_RECORDS) : 1;

  // --------------------------------------------------------------------------
  // Word storage
  // --------------------------------------------------------------------------

  logic [8:0]   write_pointer;
  logic [8:0]   read_pointer;
  logic         read_pending;
  logic [127:0] bank_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      room          <= 10'(DEPTH);
      read_pending  <= 1'b0;
      read_valid    <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (read_request) begin
        read_pointer <= read_pointer + 1'b1;
      end

      if (push && !read_request) begin
        room <= room - 10'd1;
      end else if (read_request && !push) begin
        room <= room + 10'd1;
      end

      read_pending <= read_request;
      read_valid   <= read_pending;
    end
  end

  // A full buffer takes no push and an empty one gets no read request, so
  // the two ports never meet on one address in a cycle.
  for (genvar m = 0; m < 4; m++) begin : g_bank
    fbc_sram_512x32 u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .write_en   (push),
      .write_addr (write_pointer),
      .write_data (push_data[32*m +: 32]),
      .read_en    (read_request),
      .read_addr  (read_pointer),
      .read_data  (bank_read_data[32*m +: 32])
    );
  end

  // Macro outputs settle late in the cycle, so they go straight into flops
  always_ff @(posedge clk) begin
    read_data <= bank_read_data;
  end

  // --------------------------------------------------------------------------
  // Frame records
  // --------------------------------------------------------------------------

  logic                   record_bank      [FRAME_RECORDS];
  logic [27:0]            record_base      [FRAME_RECORDS];
  logic [9:0]             record_available [FRAME_RECORDS];
  logic                   record_closed    [FRAME_RECORDS];

  logic [RECORD_BITS-1:0] head;
  logic [RECORD_BITS-1:0] filling;
  logic [RECORD_BITS-1:0] allocate;
  logic [2:0]             record_count;
  logic                   release_head;

  function automatic logic [RECORD_BITS-1:0] next_record(input logic [RECORD_BITS-1:0] index);
    if (index == RECORD_BITS'(FRAME_RECORDS - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  assign allocate     = next_record(filling);
  assign release_head = claim && claim_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head         <= '0;
      filling      <= RECORD_BITS'(FRAME_RECORDS - 1);
      record_count <= '0;
    end else begin
      if (push && push_first) begin
        filling <= allocate;
      end

      if (release_head) begin
        head <= next_record(head);
      end

      record_count <= record_count + {2'd0, push && push_first} - {2'd0, release_head};
    end
  end

  // Every word pushed is counted in its frame's record until it is claimed.
  // A claim takes claim_last_index + 1 words, so adding the complement of
  // claim_last_index subtracts the whole claim in one adder.
  for (genvar i = 0; i < FRAME_RECORDS; i++) begin : g_record
    logic       grow;
    logic       shrink;
    logic [9:0] plus_one;
    logic [9:0] less;
    logic [9:0] less_plus_one;

    assign grow          = push && !push_first && filling == RECORD_BITS'(i);
    assign shrink        = claim && head == RECORD_BITS'(i);
    assign plus_one      = record_available[i] + 10'd1;
    assign less          = record_available[i] + {6'h3F, ~claim_last_index};
    assign less_plus_one = record_available[i] - {6'd0, claim_last_index};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        record_bank[i]      <= 1'b0;
        record_base[i]      <= '0;
        record_available[i] <= '0;
        record_closed[i]    <= 1'b0;
      end else if (push && push_first && allocate == RECORD_BITS'(i)) begin
        record_bank[i]      <= push_bank;
        record_base[i]      <= push_base[31:4];
        record_available[i] <= 10'd1;
        record_closed[i]    <= push_last;
      end else begin
        if (shrink) begin
          record_available[i] <= grow ? less_plus_one : less;
        end else if (grow) begin
          record_available[i] <= plus_one;
        end

        if (grow && push_last) begin
          record_closed[i] <= 1'b1;
        end
      end
    end
  end

  assign frame_valid     = record_count != 3'd0;
  assign frame_bank      = record_bank[head];
  assign frame_base      = {record_base[head], 4'd0};
  assign frame_available = record_available[head];
  assign frame_closed    = record_closed[head];
  assign frame_room      = 3'(FRAME_RECORDS) - record_count;

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign empty = room == 10'(DEPTH) && !read_pending && !read_valid;

endmodule

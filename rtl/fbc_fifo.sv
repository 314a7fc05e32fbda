// ----------------------------------------------------------------------------
// fbc_fifo.sv : small first-in first-out buffer in flip-flops
// ----------------------------------------------------------------------------

module fbc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Write side, never pushed when full
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,

  // Read side, never popped when empty
  input  logic                         pop,
  output logic [WIDTH-1:0]             head,

  // Occupancy
  output logic                         empty,
  output logic                         full,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end

      if (pop) begin
        read_pointer <= advance(read_pointer);
      end

      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign empty = count == '0;
  assign full  = count == ($clog2(DEPTH+1))'(DEPTH);

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  // Entries of 16 bits or more are gated one by one
  if (WIDTH >= 16) begin : g_gated
    // One-hot copy of the write pointer, advanced with it, so each entry's
    // gate takes the push and one register bit
    logic [DEPTH-1:0] write_hot;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_hot <= DEPTH'(1);
      end else if (push) begin
        write_hot <= DEPTH'({write_hot, write_hot[DEPTH-1]});
      end
    end

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic entry_clk;

      fbc_clock_gate u_gate (
        .clk       (clk),
        .enable    (push && write_hot[entry]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        storage[entry] <= push_data;
      end
    end
  end else begin : g_enabled
    always_ff @(posedge clk) begin
      if (push) begin
        storage[write_pointer] <= push_data;
      end
    end
  end

  assign head = storage[read_pointer];

endmodule

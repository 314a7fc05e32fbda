// ----------------------------------------------------------------------------
// fbc_verify_slice.sv : one dictionary macro with its compare
// ----------------------------------------------------------------------------

module fbc_verify_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Arriving tile, one gated clock per buffer and row
  input  logic [1:0][3:0] load_clk,
  input  logic [31:0]     load_data,

  // Dictionary write of the row held for compare
  input  logic        write_en,
  input  logic [7:0]  write_addr,

  // Dictionary read
  input  logic        read_en,
  input  logic [7:0]  read_addr,

  // Held row for the next compare
  input  logic        select_buffer,
  input  logic [1:0]  select_row,

  // Compare of the row read two cycles earlier
  input  logic        compare_en,
  input  logic        compare_candidate,
  input  logic        compare_restart,
  output logic        match_a,
  output logic        match_b
);

  // --------------------------------------------------------------------------
  // Held tiles
  // --------------------------------------------------------------------------

  // Two tiles of four rows: the one being received and the one in verify
  logic [1:0][3:0][31:0] held;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar row = 0; row < 4; row++) begin : g_row
      always_ff @(posedge load_clk[b][row]) begin
        held[b][row] <= load_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Dictionary macro
  // --------------------------------------------------------------------------

  logic [31:0] read_data;
  logic [31:0] read_row;
  logic [31:0] expect_row;

  // The row under compare is also the row written into the own slot, so the
  // write data come straight from its register.
  fbc_sram_256x32 u_sram (
    .clk        (clk),
    .test_mode  (test_mode),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (expect_row),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data)
  );

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  logic        row_equal;

  // Read data go straight to a register, and the held row is selected one
  // cycle ahead, so the compare cycle holds only the equality and the
  // accumulation.
  always_ff @(posedge clk) begin
    read_row   <= read_data;
    expect_row <= held[select_buffer][select_row];
  end

  assign row_equal = (read_row == expect_row);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_a <= 1'b0;
      match_b <= 1'b0;
    end else if (compare_en) begin
      if (compare_candidate) begin
        match_b <= (compare_restart | match_b) & row_equal;
      end else begin
        match_a <= (compare_restart | match_a) & row_equal;
      end
    end
  end

endmodule

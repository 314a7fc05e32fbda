// ----------------------------------------------------------------------------
// fbc_sram_256x32.sv : 256 x 32 dual-port SRAM wrapper
// ----------------------------------------------------------------------------

module fbc_sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,

  // Write port
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,

  // Read port, data valid in the cycle after the read
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  // Chip selects are held inactive in test mode so that scan shift never
  // writes or reads the array.
  logic write_select_n;
  logic read_select_n;

  assign write_select_n = ~write_en | test_mode;
  assign read_select_n  = ~read_en  | test_mode;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

endmodule

// ----------------------------------------------------------------------------
// fbc_reset_sync.sv : reset release synchronizer with test bypass
// ----------------------------------------------------------------------------

module fbc_reset_sync #(
  parameter bit FALLING = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic released;

  fbc_sync2 #(
    .FALLING     (FALLING),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // Scan test drives the flops' resets straight from the port
  assign sync_rst_n = test_mode ? rst_n : released;

endmodule

// ----------------------------------------------------------------------------
// cells.sv : kit cell models for the invariant proofs
// ----------------------------------------------------------------------------

// The clock gate is modelled as a latch on the low phase and an AND, so the
// proofs see the gated registers load in the cycles that the enable opens.
// The SRAM macro is a black box whose outputs are free.

module sky130_fd_sc_hd__sdlclkp_4 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  always @* begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

(* blackbox *)
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);
endmodule

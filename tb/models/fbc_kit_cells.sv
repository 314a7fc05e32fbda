// ----------------------------------------------------------------------------
// fbc_kit_cells.sv : simulation models of kit cells used in the RTL
// ----------------------------------------------------------------------------

// Local simulation only; sign-off builds its own models from Liberty.
module sky130_fd_sc_hd__dlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  output wire GCLK
);

  reg enable_latched;

  always @(CLK or GATE) begin
    if (!CLK) begin
      enable_latched = GATE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module sky130_fd_sc_hd__or3_4 (
  input  wire A,
  input  wire B,
  input  wire C,
  output wire X
);

  assign X = A | B | C;

endmodule

// ----------------------------------------------------------------------------
// fbc_clock_gate.sv : latch clock gate for register groups
// ----------------------------------------------------------------------------

// The kit cell is instantiated rather than described, because a latch written
// in the RTL gives the gated registers wrong values in a two-state simulator.
// This is the only place that names it.
module fbc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule

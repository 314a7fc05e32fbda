// ----------------------------------------------------------------------------
// sky130_sram_2kbyte_1rw1r_32x512_8.sv : behavioural model of the kit's dual-port SRAM
// ----------------------------------------------------------------------------

// Inputs are sampled on the rising edge; writes and reads happen at the falling
// edge and read data settle 3 ns later, as in the kit's own model. Data outputs
// go unknown 1 ns after each rising edge, so a read taken in the wrong cycle fails.
// Timed runs give the read delay of the Liberty's falling-edge clk->dout arc
// with +sram_32x512_read_ns (or SRAM_READ_NS for both models).
`timescale 1ns/1ps

`ifndef SRAM_READ_NS
`define SRAM_READ_NS 3.0
`endif

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  realtime read_delay = `SRAM_READ_NS;

  initial begin
    real value;

    if ($value$plusargs("sram_32x512_read_ns=%f", value))
      read_delay = value;
  end

  logic [31:0] memory [0:511];

  logic        csb0_held;
  logic        web0_held;
  logic [3:0]  wmask0_held;
  logic [8:0]  addr0_held;
  logic [31:0] din0_held;
  logic        csb1_held;
  logic [8:0]  addr1_held;

  // Port 0 sample
  always @(posedge clk0) begin
    csb0_held   <= csb0;
    web0_held   <= web0;
    wmask0_held <= wmask0;
    addr0_held  <= addr0;
    din0_held   <= din0;
    #1 dout0 = 'x;
  end

  // Port 0 write and read
  always @(negedge clk0) begin
    if (!csb0_held && !web0_held) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (wmask0_held[lane]) begin
          memory[addr0_held][8*lane +: 8] = din0_held[8*lane +: 8];
        end
      end
    end
    if (!csb0_held && web0_held) begin
      dout0 <= #(read_delay) memory[addr0_held];
    end
  end

  // Port 1 sample
  always @(posedge clk1) begin
    csb1_held  <= csb1;
    addr1_held <= addr1;
    #1 dout1 = 'x;
  end

  // Port 1 read
  always @(negedge clk1) begin
    if (!csb1_held) begin
      dout1 <= #(read_delay) memory[addr1_held];
    end
  end

endmodule

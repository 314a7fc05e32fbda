// ----------------------------------------------------------------------------
// scan_tb.sv : shift through every scan chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam realtime SCAN_HALF = 20.0;
  localparam realtime SYS_HALF  = 4.6295;
  localparam realtime VID_HALF  = 6.734;

  logic scan_clk = 1'b0;
  logic sys_clk  = 1'b0;
  logic vid_clk  = 1'b0;

  // Functional clocks keep running, test_mode keeps them out of the core
  initial forever #(SCAN_HALF) scan_clk = ~scan_clk;
  initial forever #(SYS_HALF) sys_clk = ~sys_clk;
  initial begin
    #(2.9);
    forever #(VID_HALF) vid_clk = ~vid_clk;
  end

  // ==========================================================================
  // Netlist
  // ==========================================================================

  localparam int CHAINS = 16;

  logic              rst_n     = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en   = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;

  logic         s_axis_tready;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_bready;
  logic         stat_idle;
  logic         stat_frame_done;
  logic         stat_clock_sel;
  logic         stat_drained;
  logic         stat_error;

  pamba_fbc dut (
    .sys_clk         (sys_clk),
    .vid_clk         (vid_clk),
    .scan_clk        (scan_clk),
    .rst_n           (rst_n),
    .clk_sel         (1'b0),
    .drain_req       (1'b0),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .s_axis_tdata    (96'd0),
    .s_axis_tuser    (2'd0),
    .s_axis_tlast    (1'b0),
    .s_axis_tvalid   (1'b0),
    .s_axis_tready   (s_axis_tready),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (1'b0),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (1'b0),
    .m_axi_bresp     (2'd0),
    .m_axi_bvalid    (1'b0),
    .m_axi_bready    (m_axi_bready),
    .stat_idle       (stat_idle),
    .stat_frame_done (stat_frame_done),
    .stat_clock_sel  (stat_clock_sel),
    .stat_drained    (stat_drained),
    .stat_error      (stat_error)
  );

  // ==========================================================================
  // Chain table
  // ==========================================================================

  logic [39:0] table_lines [CHAINS];
  int          length      [CHAINS];
  logic        parity      [CHAINS];
  int          longest;
  string       table_path = "build/sim/scan/chains.hex";
  int          errors     = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.1f ns: %s", $realtime, text);
  endtask

  task automatic load_table();
    int handle;

    void'($value$plusargs("chains=%s", table_path));
    handle = $fopen(table_path, "r");
    if (handle == 0) begin
      fail($sformatf("missing chain table %s", table_path));
      return;
    end
    $fclose(handle);

    for (int chain = 0; chain < CHAINS; chain++)
      table_lines[chain] = 'x;
    $readmemh(table_path, table_lines);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_lines[chain])) begin
        fail($sformatf("chain %0d missing from %s", chain, table_path));
        length[chain] = 1;
        parity[chain] = 1'b0;
      end else begin
        length[chain] = int'(table_lines[chain][39:8]);
        parity[chain] = table_lines[chain][0];
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Zeros fill every chain, a single one walks through it, and after a short
  // gap a random block as long as the longest chain follows, then zeros again.
  localparam int GAP = 64;

  logic [CHAINS-1:0] pattern [];
  int                walk_at;
  int                random_at;
  int                shifts = 0;

  // Own generator, so that every simulator gives the same pattern
  task automatic build_patterns(input int seed);
    logic [31:0] state;

    walk_at   = longest + 8;
    random_at = walk_at + 1 + GAP;
    shifts    = random_at + longest + longest + 8;
    pattern   = new[shifts];
    state     = 32'h9E3779B9 ^ 32'(seed);
    for (int index = 0; index < shifts; index++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      if (index == walk_at)
        pattern[index] = '1;
      else if (index >= random_at && index < random_at + longest)
        pattern[index] = state[CHAINS-1:0];
      else
        pattern[index] = '0;
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // scan_out is taken and scan_in driven at each falling edge of scan_clk:
  // the value seen before rising edge j left scan_in before edge j - length.
  // The level of scan_out after the zeros gives the chain's inversion, which
  // is checked against the table and then used for the comparison.
  int   measured   [CHAINS];
  int   mismatches [CHAINS];
  int   compared   [CHAINS];
  logic inverted   [CHAINS];
  int   seed       = 1;

  initial begin
    load_table();
    void'($value$plusargs("seed=%d", seed));
    if (errors == 0) begin
      build_patterns(seed);
      $display("%0d chains, longest %0d, %0d shift cycles at %0.1f MHz, seed %0d",
               CHAINS, longest, shifts, 500.0 / SCAN_HALF, seed);

      // Reset pulse in test mode, then shift only
      repeat (4) @(negedge scan_clk);
      rst_n = 1'b1;
      repeat (2) @(negedge scan_clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        measured[chain]   = -1;
        mismatches[chain] = 0;
        compared[chain]   = 0;
        inverted[chain]   = 1'bx;
      end

      for (int cycle = 0; cycle < shifts; cycle++) begin
        @(negedge scan_clk);
        for (int chain = 0; chain < CHAINS; chain++) begin
          logic expected;

          if (cycle == walk_at) begin
            inverted[chain] = scan_out[chain];
            if ($isunknown(scan_out[chain])) begin
              fail($sformatf("chain %0d: scan_out is %b after %0d zeros", chain, scan_out[chain], walk_at));
              inverted[chain] = parity[chain];
            end else if (scan_out[chain] !== parity[chain])
              fail($sformatf("chain %0d: scan_out is %s scan_in, the table says %s", chain,
                             scan_out[chain] ? "the inverse of" : "equal to",
                             parity[chain] ? "inverted" : "not inverted"));
          end
          if (cycle > walk_at && measured[chain] < 0 && scan_out[chain] === ~inverted[chain])
            measured[chain] = cycle - walk_at;
          if (cycle >= walk_at) begin
            expected = pattern[cycle - length[chain]][chain] ^ inverted[chain];
            compared[chain]++;
            if (scan_out[chain] !== expected) begin
              mismatches[chain]++;
              if (mismatches[chain] <= 2)
                fail($sformatf("chain %0d, shift %0d: scan_out %b, expected %b",
                               chain, cycle, scan_out[chain], expected));
            end
          end
        end
        scan_in = pattern[cycle];
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %2d: length %0d in the table, walking one out after %0d shifts, inverted %b (table %b), %0d of %0d bits matched",
                 chain, length[chain], measured[chain], inverted[chain], parity[chain],
                 compared[chain] - mismatches[chain], compared[chain]);
        if (measured[chain] != length[chain])
          fail($sformatf("chain %0d: walking one out after %0d shifts, the table gives %0d",
                         chain, measured[chain], length[chain]));
        if (mismatches[chain] > 0)
          fail($sformatf("chain %0d: %0d of %0d bits wrong", chain, mismatches[chain], compared[chain]));
      end
    end
    $finish;
  end

  // Bound on simulated time, twice the planned shift
  initial begin
    wait (shifts > 0);
    #(4.0 * SCAN_HALF * (shifts + 100));
    fail("the shift did not end in time");
    $finish;
  end

  final begin
    int registers;

    registers = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      registers += length[chain];
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d registers, every chain %0d to %0d long as listed",
               CHAINS, registers, min_length(), longest);
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
      $error("scan run failed");
    end
  end

  function automatic int min_length();
    int shortest;

    shortest = length[0];
    for (int chain = 1; chain < CHAINS; chain++)
      if (length[chain] < shortest)
        shortest = length[chain];
    return shortest;
  endfunction

endmodule

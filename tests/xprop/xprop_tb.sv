// ----------------------------------------------------------------------------
// xprop_tb.sv : control outputs known from reset through one frame
// ----------------------------------------------------------------------------

`timescale 1ns/100fs

module xprop_tb;

  import fbc_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam realtime SYS_HALF  = 4.6295;
  localparam realtime VID_HALF  = 6.734;
  localparam realtime SCAN_HALF = 20.0;

  logic sys_clk  = 1'b0;
  logic vid_clk  = 1'b0;
  logic scan_clk = 1'b0;

  initial forever #(SYS_HALF) sys_clk = ~sys_clk;
  initial begin
    #(3.1173);
    forever #(VID_HALF) vid_clk = ~vid_clk;
  end
  initial forever #(SCAN_HALF) scan_clk = ~scan_clk;

  // The models act on the falling edge of sys_clk, the source in use
  wire model_clk = ~sys_clk;

  // ==========================================================================
  // Block
  // ==========================================================================

  // rst_n starts high, so that the block starts from an unknown state
  logic         rst_n = 1'b1;

  logic [95:0]  s_axis_tdata;
  logic [1:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;

  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;

  logic         stat_idle;
  logic         stat_frame_done;
  logic         stat_clock_sel;
  logic         stat_drained;
  logic         stat_error;
  logic [15:0]  scan_out;

  pamba_fbc dut (
    .sys_clk         (sys_clk),
    .vid_clk         (vid_clk),
    .scan_clk        (scan_clk),
    .rst_n           (rst_n),
    .clk_sel         (1'b0),
    .drain_req       (1'b0),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .stat_idle       (stat_idle),
    .stat_frame_done (stat_frame_done),
    .stat_clock_sel  (stat_clock_sel),
    .stat_drained    (stat_drained),
    .stat_error      (stat_error)
  );

  // ==========================================================================
  // Stream source and memory
  // ==========================================================================

  int   source_accepted;
  logic source_done;
  logic [2:0] source_tile_position;
  int   source_tile_accepted;
  int   source_tile_offered;

  int   memory_data_count;
  int   memory_table_count;
  int   memory_outstanding;
  int   memory_handshakes;
  int   memory_unpaired_beats;
  logic memory_data_mid_burst;
  logic memory_error_offered;
  logic memory_error_sent;

  fbc_tb_source u_source (
    .model_clk     (model_clk),
    .model_sel     (1'b0),
    .rst_n         (rst_n),
    .gap_percent   (10),
    .hold          (1'b0),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .accepted      (source_accepted),
    .taken_beat    (),
    .done          (source_done),
    .tile_position (source_tile_position),
    .tile_accepted (source_tile_accepted),
    .tile_offered  (source_tile_offered)
  );

  fbc_tb_memory u_memory (
    .model_clk              (model_clk),
    .model_sel              (1'b0),
    .rst_n                  (rst_n),
    .aw_stall_percent       (10),
    .w_stall_percent        (10),
    .long_stalls            (0),
    .long_stall_cycles      (0),
    .long_stall_first       (0),
    .long_stall_every       (0),
    .b_latency_min          (2),
    .b_latency_max          (12),
    .error_response_at      (-1),
    .m_axi_awaddr           (m_axi_awaddr),
    .m_axi_awlen            (m_axi_awlen),
    .m_axi_awsize           (m_axi_awsize),
    .m_axi_awburst          (m_axi_awburst),
    .m_axi_awvalid          (m_axi_awvalid),
    .m_axi_awready          (m_axi_awready),
    .m_axi_wdata            (m_axi_wdata),
    .m_axi_wstrb            (m_axi_wstrb),
    .m_axi_wlast            (m_axi_wlast),
    .m_axi_wvalid           (m_axi_wvalid),
    .m_axi_wready           (m_axi_wready),
    .m_axi_bresp            (m_axi_bresp),
    .m_axi_bvalid           (m_axi_bvalid),
    .m_axi_bready           (m_axi_bready),
    .data_count             (memory_data_count),
    .table_count            (memory_table_count),
    .outstanding            (memory_outstanding),
    .handshakes             (memory_handshakes),
    .unpaired_beats         (memory_unpaired_beats),
    .data_mid_burst         (memory_data_mid_burst),
    .error_response_offered (memory_error_offered),
    .error_response_sent    (memory_error_sent)
  );

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  // Checked at both edges of both sources once rst_n has been low for two
  // sys_clk cycles. Address and data may be unknown while their valid is low.
  logic checking       = 1'b0;
  int   checks         = 0;
  int   unknown_checks = 0;
  int   unknown_shown  = 0;

  function automatic string control_text();
    return $sformatf("tready %b awvalid %b wvalid %b bready %b wlast %b idle %b frame_done %b clock_sel %b drained %b error %b",
                     s_axis_tready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_wlast, stat_idle,
                     stat_frame_done, stat_clock_sel, stat_drained, stat_error);
  endfunction

  task automatic check_known(input string where);
    logic control_unknown;
    logic address_unknown;
    logic data_unknown;

    control_unknown = $isunknown({s_axis_tready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_wlast,
                                  stat_idle, stat_frame_done, stat_clock_sel, stat_drained, stat_error});
    address_unknown = m_axi_awvalid === 1'b1
                      && $isunknown({m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst});
    data_unknown    = m_axi_wvalid === 1'b1 && $isunknown({m_axi_wdata, m_axi_wstrb});
    checks++;
    if (control_unknown || address_unknown || data_unknown) begin
      unknown_checks++;
      if (unknown_shown < 6) begin
        unknown_shown++;
        report_error("xprop", $sformatf("%s, rst_n %b: %s%s%s", where, rst_n, control_text(),
                                        address_unknown ? ", write address unknown while valid" : "",
                                        data_unknown ? ", write data unknown while valid" : ""));
      end
    end
  endtask

  always @(sys_clk)
    if (checking)
      check_known("sys_clk edge");

  always @(vid_clk)
    if (checking)
      check_known("vid_clk edge");

  // ==========================================================================
  // Case
  // ==========================================================================

  string        case_folder = "tests/cases";
  string        case_name   = "verify_order";
  logic [127:0] case_info [1];
  int           case_beats;
  int           case_data;
  int           case_table;
  int           case_frames;
  int           frames_done = 0;
  int           opened_at   = -1;
  int           cycles      = 0;

  always @(posedge model_clk) begin
    cycles++;
    if (checking && rst_n === 1'b1 && stat_frame_done === 1'b1)
      frames_done++;
  end

  task automatic load_case();
    string path;
    int    handle;

    path   = {case_folder, "/", case_name, ".info.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      report_error("case", $sformatf("missing case file %s", path));
      return;
    end
    $fclose(handle);
    $readmemh(path, case_info);
    case_beats  = case_info[0][127:96];
    case_data   = case_info[0][95:64];
    case_table  = case_info[0][63:32];
    case_frames = case_info[0][31:16];
    u_source.load({case_folder, "/", case_name, ".stream.hex"}, case_beats);
    u_memory.load(case_name, {case_folder, "/", case_name, ".data.hex"}, case_data,
                  {case_folder, "/", case_name, ".table.hex"}, case_table);
    $display("case %s: %0d beats, %0d data writes, %0d table writes, %0d frames",
             case_name, case_beats, case_data, case_table, case_frames);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    errors = 0;
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("case=%s", case_name));
    load_case();

    // Unknown state with both clocks running, then the reset pulse
    repeat (6) @(posedge model_clk);
    #(1.0);
    rst_n = 1'b0;
    repeat (2) @(posedge sys_clk);
    checking = 1'b1;
    repeat (10) @(posedge model_clk);
    #(1.0);
    rst_n = 1'b1;

    // Start-up, then the frame
    for (int waited = 0; s_axis_tready !== 1'b1; waited++) begin
      @(posedge model_clk);
      if (waited > 200) begin
        report_error("start-up", "s_axis_tready did not rise");
        $finish;
      end
    end
    opened_at = cycles;

    for (int waited = 0; frames_done < case_frames || memory_outstanding != 0; waited++) begin
      @(posedge model_clk);
      if (waited > 20000) begin
        report_error("frame", $sformatf("%0d of %0d frames done after %0d cycles", frames_done, case_frames, waited));
        $finish;
      end
    end
    repeat (20) @(posedge model_clk);

    if (memory_data_count != case_data || memory_table_count != case_table)
      report_error("end", $sformatf("%0d data and %0d table writes, expected %0d and %0d",
                                    memory_data_count, memory_table_count, case_data, case_table));
    $finish;
  end

  initial begin
    #(500000.0);
    report_error("watchdog", "no end after 500 us");
    $finish;
  end

  final begin
    $display("checks %0d at clock edges, %0d with an unknown output, ports open after %0d cycles, frames %0d of %0d, data writes %0d of %0d",
             checks, unknown_checks, opened_at, frames_done, case_frames, memory_data_count, case_data);
    if (errors == 0 && checks > 0 && frames_done == case_frames) begin
      $display("XPROP PASS: control outputs known at %0d clock edges from reset through %0d frame", checks, frames_done);
    end else begin
      $display("XPROP FAIL: %0d errors, %0d edges with an unknown output", errors, unknown_checks);
      $error("xprop run failed");
    end
  end

endmodule

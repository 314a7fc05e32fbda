// ----------------------------------------------------------------------------
// switch_tb.sv : netlist run of clock switches under traffic
// ----------------------------------------------------------------------------

`timescale 1ns/100fs

// Output pin of the clock root's OR gate, which is core_clk in every netlist
`ifndef CORE_CLK_NET
`define CORE_CLK_NET dut.\u_clock_root.u_clock_or .X
`endif

module switch_tb;

  import fbc_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam realtime SYS_HALF    = 4.6295;
  localparam realtime VID_HALF    = 6.734;
  localparam realtime SCAN_HALF   = 20.0;
  localparam realtime PULSE_LIMIT = SYS_HALF;

  // Differences of real times carry rounding far below the 100 fs step
  localparam realtime ROUNDING    = 0.00001;

  // The vid_clk offset is not a multiple of any step of the bench, so the
  // phase between the sources differs at every switch.
  realtime vid_offset = 3.1173;

  logic sys_clk  = 1'b0;
  logic vid_clk  = 1'b0;
  logic scan_clk = 1'b0;

  initial forever #(SYS_HALF) sys_clk = ~sys_clk;

  initial begin
    real offset_ns;

    if ($value$plusargs("vid_offset_ns=%f", offset_ns))
      vid_offset = offset_ns;
    #(vid_offset);
    forever #(VID_HALF) vid_clk = ~vid_clk;
  end

  initial forever #(SCAN_HALF) scan_clk = ~scan_clk;

  // The models act on the falling edge of the source they follow. model_sel
  // changes only while both sources have the same level, so that the move
  // never makes an extra edge.
  logic model_sel = 1'b0;
  wire  model_clk = model_sel ? ~vid_clk : ~sys_clk;

  // ==========================================================================
  // Netlist
  // ==========================================================================

  logic         rst_n     = 1'b0;
  logic         clk_sel   = 1'b0;
  logic         drain_req = 1'b0;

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
    .clk_sel         (clk_sel),
    .drain_req       (drain_req),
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
    .model_sel     (model_sel),
    .rst_n         (rst_n),
    .gap_percent   (25),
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

  // Slow responses keep several bursts outstanding when a drain begins
  fbc_tb_memory u_memory (
    .model_clk              (model_clk),
    .model_sel              (model_sel),
    .rst_n                  (rst_n),
    .aw_stall_percent       (20),
    .w_stall_percent        (20),
    .long_stalls            (0),
    .long_stall_cycles      (0),
    .long_stall_first       (0),
    .long_stall_every       (0),
    .b_latency_min          (6),
    .b_latency_max          (40),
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
  // core_clk pulse monitor
  // ==========================================================================

  wire core_clk = `CORE_CLK_NET;

  logic    started       = 1'b0;
  logic    edge_known    = 1'b0;
  realtime last_edge     = 0.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low  = 1.0e9;
  int      short_pulses  = 0;
  int      core_rises    = 0;

  always @(core_clk) begin
    realtime width;

    if (core_clk === 1'b0 || core_clk === 1'b1) begin
      if (edge_known) begin
        width = $realtime - last_edge;
        if (core_clk === 1'b0 && width < shortest_high)
          shortest_high = width;
        if (core_clk === 1'b1 && width < shortest_low)
          shortest_low = width;
        if (width < PULSE_LIMIT - ROUNDING) begin
          short_pulses++;
          report_error("core_clk", $sformatf("%s phase of %0.4f ns ends at %0.4f ns, the limit is %0.4f ns",
                                             core_clk ? "low" : "high", width, $realtime, PULSE_LIMIT));
        end
      end
      if (core_clk === 1'b1)
        core_rises++;
      edge_known = 1'b1;
      last_edge  = $realtime;
    end else begin
      edge_known = 1'b0;
      if (started)
        report_error("core_clk", $sformatf("core_clk is %b at %0.4f ns", core_clk, $realtime));
    end
  end

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  // The window opens when stat_drained rises and closes when the sequence
  // lowers drain_req. Every output here comes from a register that stays
  // closed for cycles on both sides of each window edge, so sampling at the
  // clock edge itself is free of races.
  logic drain_window      = 1'b0;
  int   window_handshakes = 0;
  int   frames_started    = 0;

  always @(posedge stat_drained)
    if (drain_req === 1'b1)
      drain_window = 1'b1;

  always @(posedge core_clk) begin
    logic [3:0] fired;

    fired = {s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1,
             m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1,
             m_axi_wvalid  === 1'b1 && m_axi_wready  === 1'b1,
             m_axi_bvalid  === 1'b1 && m_axi_bready  === 1'b1};
    if (drain_window && fired != 4'b0000) begin
      window_handshakes++;
      report_error("drain", $sformatf("handshake while drained (stream, aw, w, b = %b)", fired));
    end
    if (fired[3] && s_axis_tuser === 2'b01)
      frames_started++;
  end

  int   frames_done   = 0;
  logic unknown_shown = 1'b0;

  always @(posedge model_clk) begin
    if (rst_n === 1'b1 && started) begin
      if (stat_frame_done === 1'b1)
        frames_done++;
      if (!unknown_shown && $isunknown({s_axis_tready, m_axi_awvalid, m_axi_wvalid, m_axi_bready,
                                        stat_idle, stat_frame_done, stat_clock_sel, stat_drained,
                                        stat_error})) begin
        unknown_shown = 1'b1;
        report_error("monitor", "a control output is unknown after start-up");
      end
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  string        case_folder = "tests/cases";
  string        case_name   = "switch";
  logic [127:0] case_info [1];
  int           case_beats;
  int           case_data;
  int           case_table;
  int           case_frames;
  logic         case_error;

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
    case_error  = case_info[0][0];

    u_source.load({case_folder, "/", case_name, ".stream.hex"}, case_beats);
    u_memory.load(case_name, {case_folder, "/", case_name, ".data.hex"}, case_data,
                  {case_folder, "/", case_name, ".table.hex"}, case_table);
    $display("case %s: %0d beats, %0d data writes, %0d table writes, %0d frames",
             case_name, case_beats, case_data, case_table, case_frames);
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  localparam int WAIT_LIMIT = 6000;

  task automatic tick();
    @(posedge model_clk);
  endtask

  task automatic stop_run(input string text);
    report_error("sequence", text);
    $display("state: beats %0d/%0d, data %0d/%0d, table %0d/%0d, frames %0d/%0d, outstanding %0d",
             source_accepted, case_beats, memory_data_count, case_data, memory_table_count, case_table,
             frames_done, case_frames, memory_outstanding);
    $display("state: tready %b awvalid %b wvalid %b bready %b idle %b clock_sel %b drained %b error %b",
             s_axis_tready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, stat_idle, stat_clock_sel,
             stat_drained, stat_error);
    $fatal(1, "run stopped");
  endtask

  task automatic wait_drained(input logic level, input string text);
    int waited;

    waited = 0;
    while (stat_drained !== level) begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT)
        stop_run(text);
    end
  endtask

  task automatic wait_clock_sel(input logic target);
    int waited;

    waited = 0;
    while (stat_clock_sel !== target) begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT)
        stop_run($sformatf("stat_clock_sel did not become %b", target));
    end
  endtask

  // Follows stat_clock_sel between ticks, not only at them
  int ticks = 0;

  always @(posedge model_clk)
    ticks++;

  task automatic follow_clock_sel(input logic target);
    int start;

    start = ticks;
    while (stat_clock_sel !== target) begin
      @(stat_clock_sel or posedge model_clk);
      if (ticks - start > WAIT_LIMIT)
        stop_run($sformatf("stat_clock_sel did not become %b", target));
    end
  endtask

  // Models follow the new source from the next instant both sources agree
  task automatic move_models(input logic target);
    wait (sys_clk === vid_clk);
    model_sel = target;
  endtask

  // ==========================================================================
  // Switches
  // ==========================================================================

  localparam int SWITCH_MAX = 16;

  int   switch_count     = 0;
  int   drained_switches = 0;
  int   select_switches  = 0;
  int   mid_tile         = 0;
  int   mid_frame        = 0;
  int   with_outstanding = 0;
  int   writes_before    [SWITCH_MAX];
  int   writes_after_end [SWITCH_MAX];
  logic expected_sel     = 1'b0;

  task automatic note_switch(input logic target, input logic drained, input string point);
    logic inside_tile;
    logic inside_frame;

    inside_tile  = source_tile_position != 3'd0;
    inside_frame = frames_started > frames_done;
    mid_tile         += int'(inside_tile);
    mid_frame        += int'(inside_frame);
    with_outstanding += int'(memory_outstanding > 0);
    writes_before[switch_count] = memory_data_count;
    $display("switch %0d to %s %s at %0.3f ns, %s: beat %0d, tile beat %0d, frames started %0d done %0d, %0d bursts outstanding, %0d data writes checked",
             switch_count + 1, target ? "vid_clk" : "sys_clk", drained ? "with drain_req" : "by clk_sel alone",
             $realtime, point, source_accepted, source_tile_position, frames_started, frames_done,
             memory_outstanding, memory_data_count);
  endtask

  task automatic switch_drained(input logic target, input string point);
    note_switch(target, 1'b1, point);
    drain_req = 1'b1;
    wait_drained(1'b1, "stat_drained did not rise");

    tick();
    clk_sel = target;
    move_models(target);
    wait_clock_sel(target);
    expected_sel = target;

    // The block is back in its drained state on the new clock
    wait_drained(1'b1, "stat_drained did not return after the switch");
    repeat (3) tick();
    drain_req    = 1'b0;
    drain_window = 1'b0;
    wait_drained(1'b0, "stat_drained did not fall with drain_req");

    writes_after_end[switch_count] = memory_data_count;
    switch_count++;
    drained_switches++;
  endtask

  // The block drains by itself. The models move once stat_clock_sel shows the
  // new clock, at least two cycles before the ports reopen.
  task automatic switch_by_select(input logic target, input string point);
    note_switch(target, 1'b0, point);
    clk_sel = target;
    follow_clock_sel(target);
    move_models(target);
    expected_sel = target;

    writes_after_end[switch_count] = memory_data_count;
    switch_count++;
    select_switches++;
  endtask

  // ==========================================================================
  // Switch points
  // ==========================================================================

  localparam int POINT_LIMIT = 500;

  task automatic wait_beats(input int percent);
    int waited;

    waited = 0;
    while (source_accepted < case_beats * percent / 100 && !source_done) begin
      tick();
      waited++;
      if (waited > 20 * WAIT_LIMIT)
        stop_run($sformatf("the stream stopped before %0d%%", percent));
    end
  endtask

  // A switch waits for a new checked write since the previous one
  task automatic wait_new_write();
    int waited;
    int previous;

    previous = (switch_count == 0) ? 0 : writes_after_end[switch_count - 1];
    waited = 0;
    while (memory_data_count <= previous) begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT)
        stop_run("no data write between two switches");
    end
  endtask

  task automatic wait_tile_beat(input int low, input int high);
    for (int waited = 0; waited < POINT_LIMIT; waited++) begin
      if (source_tile_position >= low && source_tile_position <= high)
        return;
      tick();
    end
  endtask

  task automatic wait_outstanding(input int bursts);
    for (int waited = 0; waited < POINT_LIMIT; waited++) begin
      if (memory_outstanding >= bursts)
        return;
      tick();
    end
  endtask

  task automatic wait_mid_burst();
    for (int waited = 0; waited < POINT_LIMIT; waited++) begin
      if (memory_data_mid_burst && m_axi_wvalid === 1'b1)
        return;
      tick();
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  realtime time_limit = 400000.0;

  initial begin
    real limit_us;

    if ($value$plusargs("time_limit_us=%f", limit_us))
      time_limit = limit_us * 1000.0;
    #(time_limit);
    report_error("watchdog", $sformatf("no end after %0.0f ns", time_limit));
    $fatal(1, "time limit");
  end

  initial begin
    errors = 0;
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("case=%s", case_name));
    load_case();
    $display("vid_clk offset %0.4f ns", vid_offset);

    // Reset with both sources running
    repeat (12) tick();
    #(1.0);
    rst_n = 1'b1;

    // Start-up
    for (int waited = 0; s_axis_tready !== 1'b1; waited++) begin
      tick();
      if (waited > 200)
        stop_run("the ports did not open after reset");
    end
    started = 1'b1;
    if (stat_clock_sel !== 1'b0)
      report_error("start-up", "stat_clock_sel is not 0 after start-up on sys_clk");

    // Seven switches on request and one by clk_sel alone
    wait_beats(10);
    wait_new_write();
    wait_tile_beat(3, 6);
    switch_drained(1'b1, "mid-tile");

    wait_beats(22);
    wait_new_write();
    wait_outstanding(2);
    switch_drained(1'b0, "bursts outstanding");

    wait_beats(34);
    wait_new_write();
    wait_tile_beat(0, 0);
    switch_drained(1'b1, "tile boundary");

    wait_beats(46);
    wait_new_write();
    wait_mid_burst();
    switch_by_select(1'b0, "W beats in progress");

    wait_beats(58);
    wait_new_write();
    wait_tile_beat(1, 1);
    switch_drained(1'b1, "after the first beat of a tile");

    wait_beats(70);
    wait_new_write();
    wait_outstanding(3);
    switch_drained(1'b0, "bursts outstanding");

    wait_beats(82);
    wait_new_write();
    wait_tile_beat(6, 7);
    switch_drained(1'b1, "late in a tile");

    wait_beats(100);
    wait_new_write();
    wait_outstanding(1);
    switch_drained(1'b0, "stream sent, last frame in flight");

    // End of the case
    for (int waited = 0;
         !(source_done && memory_data_count >= case_data && memory_table_count >= case_table
           && frames_done >= case_frames && memory_outstanding == 0);
         waited++) begin
      tick();
      if (waited > 20 * WAIT_LIMIT)
        stop_run("the case did not finish");
    end
    repeat (40) tick();

    // Final checks
    if (memory_data_count != case_data || memory_table_count != case_table)
      report_error("end", $sformatf("%0d data and %0d table writes, expected %0d and %0d",
                                    memory_data_count, memory_table_count, case_data, case_table));
    if (frames_done != case_frames)
      report_error("end", $sformatf("%0d stat_frame_done pulses, expected %0d", frames_done, case_frames));
    if (memory_outstanding != 0 || memory_unpaired_beats != 0)
      report_error("end", $sformatf("%0d bursts outstanding, %0d W beats without address",
                                    memory_outstanding, memory_unpaired_beats));
    if (stat_error !== case_error)
      report_error("end", $sformatf("stat_error %b, expected %b", stat_error, case_error));
    if (stat_idle !== 1'b1)
      report_error("end", "stat_idle is low at the end");
    if (stat_clock_sel !== expected_sel)
      report_error("end", $sformatf("stat_clock_sel %b, expected %b", stat_clock_sel, expected_sel));

    // Coverage of the switch points
    if (switch_count < 6 || select_switches < 1)
      report_error("coverage", $sformatf("%0d switches, %0d without drain_req", switch_count, select_switches));
    if (mid_tile < 1 || mid_frame < 1 || with_outstanding < 1)
      report_error("coverage", $sformatf("switches mid-tile %0d, mid-frame %0d, with bursts outstanding %0d",
                                         mid_tile, mid_frame, with_outstanding));
    for (int index = 0; index < switch_count; index++) begin
      if (writes_before[index] < 1)
        report_error("coverage", $sformatf("no checked write before switch %0d", index + 1));
    end
    if (switch_count > 0 && memory_data_count <= writes_after_end[switch_count - 1])
      report_error("coverage", "no checked write after the last switch");
    if (core_rises < 1000)
      report_error("coverage", $sformatf("only %0d core_clk cycles seen", core_rises));

    if (errors > 0)
      $fatal(1, "%0d errors", errors);
    $finish;
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  final begin
    realtime shortest;

    shortest = (shortest_high < shortest_low) ? shortest_high : shortest_low;
    $display("switches %0d (%0d with drain_req, %0d by clk_sel), mid-tile %0d, mid-frame %0d, with bursts outstanding %0d",
             switch_count, drained_switches, select_switches, mid_tile, mid_frame, with_outstanding);
    $display("frames %0d of %0d, data writes %0d of %0d, table writes %0d of %0d, core_clk cycles %0d",
             frames_done, case_frames, memory_data_count, case_data, memory_table_count, case_table, core_rises);
    $display("shortest core_clk high %0.4f ns, low %0.4f ns, limit %0.4f ns, short pulses %0d, handshakes while drained %0d",
             shortest_high, shortest_low, PULSE_LIMIT, short_pulses, window_handshakes);
    if (errors == 0 && switch_count >= 6) begin
      $display("SWITCH PASS: %0d switches, %0d frames, shortest pulse %0.4f ns", switch_count, frames_done, shortest);
    end else begin
      $display("SWITCH FAIL: %0d errors, %0d switches, %0d frames, shortest pulse %0.4f ns",
               errors, switch_count, frames_done, shortest);
      $error("switch run failed");
    end
  end

endmodule

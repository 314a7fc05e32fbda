// ----------------------------------------------------------------------------
// pamba_fbc_tb.sv : self-checking testbench of the compressor
// ----------------------------------------------------------------------------

module pamba_fbc_tb;

  import fbc_tb_pkg::*;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real  sys_period  = 9.259;
  real  vid_period  = 13.468;
  real  scan_period = 40.0;

  logic sys_clk  = 1'b0;
  logic vid_clk  = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", sys_period))
      sys_period = 9.259;
    forever #(sys_period / 2.0) sys_clk = ~sys_clk;
  end

  // Offset so that the edges of the two sources rarely meet
  initial begin
    #(2.1);
    forever #(vid_period / 2.0) vid_clk = ~vid_clk;
  end

  // scan_clk runs free except in the test-mode checks, which stop it low
  // and then let single pulses through
  logic scan_stopped = 1'b0;
  int   scan_pulses  = 0;

  initial forever begin
    #(scan_period / 2.0);
    if (scan_clk) begin
      scan_clk = 1'b0;
    end else if (!scan_stopped) begin
      scan_clk = 1'b1;
    end else if (scan_pulses > 0) begin
      scan_clk = 1'b1;
      scan_pulses--;
    end
  end

  // Subsystem clock. The models act where it rises, on the falling edge of the
  // selected source. model_sel changes only at such an edge, when both the old
  // value and the new one can only fall or stay, so no extra tick appears.
  logic model_sel = 1'b0;
  wire  model_clk = model_sel ? ~vid_clk : ~sys_clk;

  // ===========================================================================
  // Block under test
  // ===========================================================================

  logic         rst_n     = 1'b1;
  logic         clk_sel   = 1'b0;
  logic         drain_req = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;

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
    .test_mode       (test_mode),
    .scan_en         (scan_en),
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

  // ===========================================================================
  // Subsystem models
  // ===========================================================================

  int   gap_percent       = 0;
  logic source_hold       = 1'b0;
  int   aw_stall_percent  = 0;
  int   w_stall_percent   = 0;
  int   long_stalls       = 0;
  int   long_stall_cycles = 0;
  int   long_stall_first  = 0;
  int   long_stall_every  = 0;
  int   b_latency_min     = 0;
  int   b_latency_max     = 0;
  int   error_response_at = -1;

  int   source_accepted;
  logic [98:0] source_taken_beat;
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
    .gap_percent   (gap_percent),
    .hold          (source_hold),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .accepted      (source_accepted),
    .taken_beat    (source_taken_beat),
    .done          (source_done),
    .tile_position (source_tile_position),
    .tile_accepted (source_tile_accepted),
    .tile_offered  (source_tile_offered)
  );

  fbc_tb_memory u_memory (
    .model_clk              (model_clk),
    .model_sel              (model_sel),
    .rst_n                  (rst_n),
    .aw_stall_percent       (aw_stall_percent),
    .w_stall_percent        (w_stall_percent),
    .long_stalls            (long_stalls),
    .long_stall_cycles      (long_stall_cycles),
    .long_stall_first       (long_stall_first),
    .long_stall_every       (long_stall_every),
    .b_latency_min          (b_latency_min),
    .b_latency_max          (b_latency_max),
    .error_response_at      (error_response_at),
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

  // ===========================================================================
  // Case files
  // ===========================================================================

  string       case_folder = "tests/cases";
  string       case_name   = "none";
  int          case_beats  = 0;
  int          case_data   = 0;
  int          case_table  = 0;
  int          case_frames = 0;
  logic        case_error  = 1'b0;
  logic [127:0] case_info [1];
  int          frame_pulses = 0;
  int          frame_base   = 0;

  task automatic load_case(input string name);
    string path;
    int    handle;

    path   = {case_folder, "/", name, ".info.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("missing case file %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(handle);
    $readmemh(path, case_info);

    case_name   = name;
    case_beats  = case_info[0][127:96];
    case_data   = case_info[0][95:64];
    case_table  = case_info[0][63:32];
    case_frames = case_info[0][31:16];
    case_error  = case_info[0][0];
    frame_base  = frame_pulses;

    u_source.load({case_folder, "/", name, ".stream.hex"}, case_beats);
    u_memory.load(name, {case_folder, "/", name, ".data.hex"}, case_data,
                  {case_folder, "/", name, ".table.hex"}, case_table);
    if (errors > 0) begin
      $display("BENCH FAIL");
      $finish;
    end
    $display("case %s: %0d beats, %0d data writes, %0d table writes, %0d frames, stat_error %0d",
             name, case_beats, case_data, case_table, case_frames, case_error);
  endtask

  // ===========================================================================
  // Input framing
  // ===========================================================================

  // The framing rules of Pamba-FBC Interface, sections 3.2 to 3.4, applied to
  // the beats in the order they are taken. A configuration beat that waits
  // for a free bank delays the beats behind it but does not reorder them, so
  // the banks need not be followed, only the pending and active frame sizes.
  // follow_closed marks that the last beat taken ended a frame.
  logic follow_in_frame;
  logic follow_discarding;
  logic follow_pending;
  logic follow_active;
  logic follow_closed;
  int   follow_position;
  int   follow_tiles_left;
  int   follow_pending_tiles;
  int   follow_active_tiles;
  int   frames_started;
  int   frames_written;

  task automatic follow_reset();
    follow_in_frame      = 1'b0;
    follow_discarding    = 1'b0;
    follow_pending       = 1'b0;
    follow_active        = 1'b0;
    follow_closed        = 1'b0;
    follow_position      = 0;
    follow_tiles_left    = 0;
    follow_pending_tiles = 0;
    follow_active_tiles  = 0;
    frames_started       = 0;
    frames_written       = 0;
  endtask

  task automatic follow_beat(input logic [98:0] beat);
    logic [1:0]  user;
    logic        last;
    logic [11:0] width;
    logic [11:0] height;

    user          = beat[98:97];
    last          = beat[96];
    width         = beat[11:0];
    height        = beat[23:12];
    follow_closed = 1'b0;

    // Tail of an overlong tile
    if (follow_discarding) begin
      if (last)
        follow_discarding = 1'b0;
      return;
    end

    // Configuration packet, ignored with a zero size
    if (follow_position == 0 && user[1]) begin
      if (width != 12'd0 && height != 12'd0) begin
        follow_pending       = 1'b1;
        follow_pending_tiles = int'(width) * int'(height);
      end
      return;
    end

    // Data while waiting for a frame
    if (!follow_in_frame && !(user[0] && (follow_pending || follow_active)))
      return;

    // Start of frame
    if (!follow_in_frame) begin
      if (follow_pending) begin
        follow_active       = 1'b1;
        follow_active_tiles = follow_pending_tiles;
        follow_pending      = 1'b0;
      end
      follow_in_frame   = 1'b1;
      follow_tiles_left = follow_active_tiles;
      frames_started++;
    end

    // Tile end, short or overlong
    if (follow_position == 7 || last) begin
      follow_discarding = (follow_position == 7 && !last);
      follow_position   = 0;
      follow_tiles_left--;
      if (follow_tiles_left == 0) begin
        follow_in_frame = 1'b0;
        follow_closed   = 1'b1;
      end
    end else begin
      follow_position++;
    end
  endtask

  // ===========================================================================
  // Port monitor
  // ===========================================================================

  localparam int STALL_LIMIT = 6000;

  // Cycles from the last stat_frame_done pulse to the rise of stat_idle.
  // The block takes the frame's last response at one edge and registers both
  // the pulse and its own idle state at the next, and it shows stat_idle only
  // after its idle state has held for two cycles, because the writer's idle
  // flag lags a take of the commit unit by one. stat_idle therefore rises two
  // cycles after the pulse. Pamba-FBC Interface, section 5, would allow it
  // with the pulse, so the limit is the later of the two.
  localparam int IDLE_RISE_LIMIT = 2;

  // Start-up length in rising edges of the selected source, from a release
  // of rst_n in the source's low phase to the edge at which s_axis_tready
  // and m_axi_bready rise. core_clk starts with the sixth edge, after the
  // clock root's reset synchronizer, its select synchronizer and its enable
  // register have taken five falling edges, and the ports open with its 20th
  // rising edge: two for the core reset synchronizer, 16 start-up cycles and
  // two for the registered port enables. A release within a setup time of a
  // falling edge could add one source cycle. The bench releases rst_n 1 ns
  // after one, so it cannot. The same count holds for vid_clk with
  // clk_sel = 1, since neither gate opens before clk_sel has been sampled.
  localparam int OPEN_EDGE_SYS = 25;
  localparam int OPEN_EDGE_VID_FIRST = 25;
  localparam int OPEN_EDGE_VID_LAST  = 25;

  int   ticks          = 0;
  int   tick_limit     = 100000;
  int   reset_ticks    = 0;
  int   release_ticks  = 0;
  int   run_start_tick = 0;
  int   first_run_tick = -1;
  logic reset_acted    = 1'b0;
  logic ports_opened   = 1'b0;
  logic release_sel    = 1'b0;
  logic startup_drain  = 1'b0;
  logic clock_expected = 1'b0;
  logic switching      = 1'b0;
  logic drain_window   = 1'b0;
  logic error_seen     = 1'b0;
  logic error_reported = 1'b0;
  logic idle_seen      = 1'b0;
  logic drained_seen   = 1'b0;
  int   drain_low      = 0;
  int   error_wait     = 0;
  int   progress       = 0;
  int   progress_tick  = 0;
  int   idle_accepted  = 0;
  int   idle_deadline  = -1;

  function automatic int frames_done();
    return frame_pulses - frame_base;
  endfunction

  task automatic show_state();
    $display("state: %s, beats %0d/%0d, data writes %0d/%0d, table writes %0d/%0d, frames %0d/%0d, outstanding %0d",
             case_name, source_accepted, case_beats, memory_data_count, case_data, memory_table_count, case_table,
             frames_done(), case_frames, memory_outstanding);
    $display("state: tready %b awvalid %b wvalid %b bready %b idle %b error %b clock_sel %b drained %b",
             s_axis_tready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, stat_idle, stat_error, stat_clock_sel,
             stat_drained);
  endtask

  always @(posedge model_clk) begin
    logic closed;
    logic beat_taken;

    ticks++;
    closed = (s_axis_tready === 1'b0) && (m_axi_awvalid === 1'b0) && (m_axi_wvalid === 1'b0);

    // Watchdog
    if (ticks > tick_limit) begin
      report_error("watchdog", $sformatf("%s did not finish within %0d cycles", case_name, tick_limit));
      show_state();
      $display("BENCH FAIL");
      $finish;
    end
    if (source_accepted + memory_handshakes + frame_pulses != progress || rst_n !== 1'b1) begin
      progress      = source_accepted + memory_handshakes + frame_pulses;
      progress_tick = ticks;
    end else if (ticks - progress_tick > STALL_LIMIT) begin
      report_error("watchdog", $sformatf("%s made no progress for %0d cycles", case_name, STALL_LIMIT));
      show_state();
      $display("BENCH FAIL");
      $finish;
    end

    if (rst_n !== 1'b1) begin
      // Ports closed in reset, from the first cycle once a reset has acted
      if (reset_acted || reset_ticks >= 1) begin
        if (s_axis_tready !== 1'b0 || m_axi_bready !== 1'b0 || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0)
          report_error("reset", $sformatf("tready %b bready %b awvalid %b wvalid %b while rst_n is low",
                                          s_axis_tready, m_axi_bready, m_axi_awvalid, m_axi_wvalid));
      end
      reset_ticks++;
      if (reset_ticks >= 2)
        reset_acted = 1'b1;
      release_sel    = clk_sel;
      startup_drain  = 1'b0;
      release_ticks  = 0;
      ports_opened   = 1'b0;
      error_seen     = 1'b0;
      error_reported = 1'b0;
      error_wait     = 0;
      idle_seen      = 1'b0;
      drained_seen   = 1'b0;
      idle_accepted  = 0;
      idle_deadline  = -1;
      follow_reset();
    end else if (reset_acted && !test_mode) begin
      reset_ticks = 0;
      release_ticks++;

      // Control outputs known
      if ($isunknown({s_axis_tready, m_axi_awvalid, m_axi_wvalid, m_axi_bready,
                      stat_idle, stat_frame_done, stat_clock_sel, stat_drained, stat_error}))
        report_error("monitor", $sformatf("unknown control output: tready %b awvalid %b wvalid %b bready %b idle %b frame_done %b clock_sel %b drained %b error %b",
                                          s_axis_tready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, stat_idle,
                                          stat_frame_done, stat_clock_sel, stat_drained, stat_error));

      // Start-up, to the exact edge. s_axis_tready opens with m_axi_bready
      // unless drain_req has kept the input closed.
      startup_drain = startup_drain || (drain_req === 1'b1);
      if (!ports_opened && (s_axis_tready === 1'b1 || m_axi_bready === 1'b1 || m_axi_awvalid === 1'b1 || m_axi_wvalid === 1'b1)) begin
        ports_opened = 1'b1;
        if (release_sel ? (release_ticks < OPEN_EDGE_VID_FIRST || release_ticks > OPEN_EDGE_VID_LAST)
                        : release_ticks != OPEN_EDGE_SYS)
          report_error("start-up", $sformatf("ports opened at rising edge %0d of %s after rst_n rose, expected %0d%s",
                                             release_ticks, release_sel ? "vid_clk" : "sys_clk",
                                             release_sel ? OPEN_EDGE_VID_FIRST : OPEN_EDGE_SYS,
                                             release_sel ? $sformatf(" to %0d", OPEN_EDGE_VID_LAST) : ""));
        if ((s_axis_tready !== 1'b1 && !startup_drain) || m_axi_bready !== 1'b1 || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0)
          report_error("start-up", $sformatf("tready %b bready %b awvalid %b wvalid %b at the opening edge",
                                             s_axis_tready, m_axi_bready, m_axi_awvalid, m_axi_wvalid));
        if (stat_clock_sel !== clock_expected)
          report_error("start-up", $sformatf("stat_clock_sel %b after start-up, expected %b", stat_clock_sel, clock_expected));
      end
      if (ports_opened && !switching && stat_clock_sel !== clock_expected)
        report_error("monitor", $sformatf("stat_clock_sel %b, expected %b", stat_clock_sel, clock_expected));

      // Frames
      if (stat_frame_done === 1'b1) begin
        frame_pulses++;
        if (frames_done() > case_frames)
          report_error("monitor", $sformatf("%s: stat_frame_done pulse %0d, %0d frames expected", case_name,
                                            frames_done(), case_frames));
      end

      // Error flag
      if (error_seen && stat_error !== 1'b1)
        report_error("monitor", "stat_error fell without a reset");
      if (stat_error === 1'b1) begin
        error_seen = 1'b1;
        if (!case_error && !memory_error_offered && !error_reported) begin
          error_reported = 1'b1;
          report_error("monitor", $sformatf("%s: stat_error set, the case has no error", case_name));
        end
      end
      if (memory_error_sent && !error_seen) begin
        error_wait++;
        if (error_wait == 8)
          report_error("monitor", "stat_error still low 8 cycles after an error response");
      end

      // Drain
      if (drained_seen && memory_outstanding > 0)
        report_error("drain", $sformatf("stat_drained with %0d bursts outstanding", memory_outstanding));
      if ((stat_drained === 1'b1 || drain_window) && !closed)
        report_error("drain", $sformatf("port open while drained: tready %b awvalid %b wvalid %b",
                                        s_axis_tready, m_axi_awvalid, m_axi_wvalid));
      if (drain_low >= 2 && stat_drained === 1'b1)
        report_error("drain", "stat_drained high with drain_req low");
      drained_seen = (stat_drained === 1'b1);
      drain_low    = drain_req ? 0 : drain_low + 1;

      // Idle
      if (idle_seen && memory_outstanding > 0)
        report_error("idle", $sformatf("stat_idle high with %0d bursts outstanding", memory_outstanding));
      if (stat_idle === 1'b1 && (m_axi_awvalid === 1'b1 || m_axi_wvalid === 1'b1))
        report_error("idle", "stat_idle high while a write is offered");
      idle_seen = (stat_idle === 1'b1);

      // Busy window. stat_idle is a register, so it may still be 1 at the
      // edge that takes a beat, and must be 0 from the next edge on. The
      // ingress holds every beat it takes for at least that cycle. A beat of
      // a frame keeps stat_idle at 0 up to the stat_frame_done pulse of the
      // last frame started, and stat_idle may rise together with that pulse,
      // which is registered from the same response. A discarded beat or a
      // configuration beat is judged in its first cycle only, because the
      // ports do not show when the block lets it go.
      beat_taken = (source_accepted != idle_accepted);
      if (beat_taken) begin
        idle_accepted = source_accepted;
        idle_deadline = -1;
        follow_beat(source_taken_beat);
      end
      if (stat_frame_done === 1'b1) begin
        frames_written++;
        if (frames_written == frames_started && follow_closed)
          idle_deadline = ticks + IDLE_RISE_LIMIT;
      end
      if (stat_idle === 1'b1 && beat_taken)
        report_error("idle", $sformatf("%s: stat_idle high in the cycle after beat %0d was taken", case_name,
                                       source_accepted - 1));
      else if (stat_idle === 1'b1 && frames_started > frames_written)
        report_error("idle", $sformatf("%s: stat_idle high with %0d frames started and %0d written", case_name,
                                       frames_started, frames_written));

      // Rise after the last frame, when no beat has been taken since its
      // last tile and none is offered, and the clock does not switch
      if (s_axis_tvalid === 1'b1 || switching)
        idle_deadline = -1;
      if (stat_idle === 1'b1)
        idle_deadline = -1;
      else if (idle_deadline >= 0 && ticks >= idle_deadline) begin
        report_error("idle", $sformatf("%s: stat_idle still low %0d cycles after the last stat_frame_done", case_name,
                                       IDLE_RISE_LIMIT));
        idle_deadline = -1;
      end
    end
  end

  // ===========================================================================
  // Sequences
  // ===========================================================================

  task automatic tick();
    @(posedge model_clk);
  endtask

  task automatic wait_ticks(input int count);
    repeat (count) @(posedge model_clk);
  endtask

  // Assert rst_n between edges, hold it, release it
  task automatic reset_block(input int hold);
    tick();
    #(1.0);
    rst_n = 1'b0;
    wait_ticks(hold);
  endtask

  task automatic release_block();
    tick();
    #(1.0);
    rst_n          = 1'b1;
    run_start_tick = ticks;
    if (first_run_tick < 0)
      first_run_tick = ticks;
  endtask

  // Completion of the loaded case and the checks at its end
  task automatic finish_case(input logic error_expected);
    while (!(source_done && memory_data_count >= case_data && memory_table_count >= case_table
             && frames_done() >= case_frames && memory_outstanding == 0))
      tick();
    wait_ticks(64);

    if (memory_data_count != case_data)
      report_error("end", $sformatf("%s: %0d data writes, expected %0d", case_name, memory_data_count, case_data));
    if (memory_table_count != case_table)
      report_error("end", $sformatf("%s: %0d table writes, expected %0d", case_name, memory_table_count, case_table));
    if (frames_done() != case_frames)
      report_error("end", $sformatf("%s: %0d stat_frame_done pulses, expected %0d", case_name, frames_done(), case_frames));
    if (frames_started != case_frames)
      report_error("end", $sformatf("%s: %0d frames started at the input, expected %0d", case_name, frames_started,
                                    case_frames));
    if (memory_outstanding != 0 || memory_unpaired_beats != 0)
      report_error("end", $sformatf("%s: %0d bursts outstanding, %0d W beats without address", case_name,
                                    memory_outstanding, memory_unpaired_beats));
    if (stat_error !== error_expected)
      report_error("end", $sformatf("%s: stat_error %b, expected %b", case_name, stat_error, error_expected));
    if (stat_idle !== 1'b1)
      report_error("end", $sformatf("%s: stat_idle %b at the end", case_name, stat_idle));
    $display("case %s done after %0d cycles", case_name, ticks - run_start_tick);
  endtask

  // Mode switch on request: drain, switch, wait for the new clock, reopen
  task automatic switch_drained(input logic target, input string where);
    int waited;

    $display("switch to %s clock with drain_req, %s, beat %0d, %0d bursts outstanding",
             target ? "vid" : "sys", where, source_accepted, memory_outstanding);
    drain_req <= 1'b1;
    waited = 0;
    do begin
      tick();
      waited++;
      if (waited > 5000) begin
        report_error("switch", "stat_drained did not rise");
        show_state();
        $display("BENCH FAIL");
        $finish;
      end
    end while (stat_drained !== 1'b1);
    drain_window <= 1'b1;
    switching    <= 1'b1;

    wait_ticks(3);
    clk_sel   <= target;
    model_sel <= target;

    waited = 0;
    do begin
      tick();
      waited++;
      if (waited > 2000) begin
        report_error("switch", "stat_clock_sel did not follow clk_sel");
        show_state();
        $display("BENCH FAIL");
        $finish;
      end
    end while (stat_clock_sel !== target);
    clock_expected <= target;
    switching      <= 1'b0;

    wait_ticks(2);
    drain_req    <= 1'b0;
    drain_window <= 1'b0;
  endtask

  // Drain and reopen without a switch
  task automatic drain_only(input string where);
    int waited;

    if (where != "")
      $display("drain without a switch, %s, beat %0d, %0d bursts outstanding", where, source_accepted, memory_outstanding);
    drain_req <= 1'b1;
    waited = 0;
    do begin
      tick();
      waited++;
      if (waited > 5000) begin
        report_error("switch", "stat_drained did not rise");
        show_state();
        $display("BENCH FAIL");
        $finish;
      end
    end while (stat_drained !== 1'b1);
    drain_window <= 1'b1;
    wait_ticks(1 + $urandom_range(15));
    drain_req    <= 1'b0;
    drain_window <= 1'b0;
  endtask

  // Mode switch by clk_sel alone: the block drains on its own. The models move
  // once stat_clock_sel shows the new clock; the block reopens its ports at
  // least one cycle after that, so the move loses no transfer.
  task automatic switch_by_select(input logic target, input string where);
    int waited;

    $display("switch to %s clock without drain_req, %s, beat %0d, %0d bursts outstanding",
             target ? "vid" : "sys", where, source_accepted, memory_outstanding);
    switching <= 1'b1;
    clk_sel   <= target;
    waited = 0;
    do begin
      tick();
      waited++;
      if (waited > 5000) begin
        report_error("switch", "stat_clock_sel did not follow clk_sel");
        show_state();
        $display("BENCH FAIL");
        $finish;
      end
    end while (stat_clock_sel !== target);
    model_sel      <= target;
    clock_expected <= target;
    tick();
    switching <= 1'b0;
  endtask

  // Stream position
  task automatic wait_beats(input int beats);
    while (source_accepted < beats && !source_done)
      tick();
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  string test_name;

  task automatic set_memory(input int aw_stall, input int w_stall, input int latency_min, input int latency_max);
    aw_stall_percent = aw_stall;
    w_stall_percent  = w_stall;
    b_latency_min    = latency_min;
    b_latency_max    = latency_max;
  endtask

  task automatic set_limit(input int extra);
    tick_limit = ticks + 4000 + 4 * case_beats + 8 * (case_data + case_table) + extra;
  endtask

  // One case from reset to its end
  task automatic run_single(input string name, input int extra);
    load_case(name);
    set_limit(extra);
    release_block();
    finish_case(case_error || error_response_at >= 0);
  endtask

  function automatic logic case_exists(input string name);
    int handle;

    handle = $fopen({case_folder, "/", name, ".info.hex"}, "r");
    if (handle != 0)
      $fclose(handle);
    return handle != 0;
  endfunction

  // A case split into phases NAME.p0, NAME.p1 and so on runs them in order,
  // with a reset before each phase after the first.
  task automatic run_phases(input string name, input int extra);
    int    phase;
    string phase_name;

    if (case_exists(name)) begin
      run_single(name, extra);
      return;
    end
    phase = 0;
    phase_name = $sformatf("%s.p%0d", name, phase);
    if (!case_exists(phase_name)) begin
      $display("missing case %s in %s", name, case_folder);
      $display("BENCH FAIL");
      $finish;
    end
    while (case_exists(phase_name)) begin
      if (phase > 0)
        reset_block(8);
      run_single(phase_name, extra);
      phase++;
      phase_name = $sformatf("%s.p%0d", name, phase);
    end
  endtask

  // Drains at random points while a case runs
  logic storm_active = 1'b0;
  int   storm_drains = 0;

  task automatic drain_storm();
    int pause;

    while (storm_active) begin
      pause = 5 + $urandom_range(30);
      while (pause > 0 && storm_active) begin
        tick();
        pause--;
      end
      if (storm_active && rst_n === 1'b1) begin
        drain_only("");
        storm_drains++;
      end
    end
  endtask

  task automatic run_with_drains(input string name);
    storm_active = 1'b1;
    fork
      begin
        run_phases(name, 20000);
        storm_active = 1'b0;
      end
      drain_storm();
    join
    $display("%0d drains under traffic", storm_drains);
  endtask

  task automatic run_workload();
    real figure;

    set_memory(0, 0, 2, 2);
    run_phases("workload", 0);
    figure = (source_tile_offered > 0) ? 4.0 * source_tile_accepted / source_tile_offered : 0.0;
    $display("tile beats accepted %0d, cycles with a tile beat offered %0d", source_tile_accepted, source_tile_offered);
    $display("FIGURE pixels_per_cycle %0.4f", figure);
    if (figure < 4.0)
      report_error("workload", $sformatf("pixels per cycle %0.4f, the goal is at least 4.0", figure));
  endtask

  task automatic run_noise();
    set_memory(10, 5, 0, 8);
    long_stalls       = 4;
    long_stall_cycles = 2100;
    long_stall_first  = 16;
    long_stall_every  = 160;
    run_single("noise.p0", 4 * 2100);

    // Residual tiles arrive faster than the memory takes their words, so the
    // commit unit waits on staging and a lane codes one half while its other
    // half holds a result, besides the long stalls
    reset_block(8);
    set_memory(10, 60, 0, 8);
    run_single("noise.p1", 4 * 2100 + 4000);
  endtask

  // The stream stops at a tile boundary in mid-frame, for long enough that
  // the block writes what it can of the tiles taken so far. The open frame
  // alone must then keep stat_idle low.
  localparam int PAUSE_TICKS = 400;

  task automatic run_dict_off();
    error_response_at = 3;
    set_memory(10, 10, 0, 10);
    load_case("dict_off");
    set_limit(PAUSE_TICKS);
    release_block();

    wait_beats(case_beats / 2);
    source_hold = 1'b1;
    while (s_axis_tvalid !== 1'b0)
      tick();
    $display("stream paused after beat %0d for %0d cycles, frame %0d open: %b", source_accepted, PAUSE_TICKS,
             frames_started, follow_in_frame);
    wait_ticks(PAUSE_TICKS);
    source_hold = 1'b0;

    finish_case(case_error || error_response_at >= 0);
  endtask

  task automatic run_reset();
    int waited;

    // Phase 0, cut in the middle of a data burst
    set_memory(20, 40, 0, 12);
    load_case("reset.p0");
    set_limit(0);
    release_block();
    waited = 0;
    do begin
      tick();
      #(0.5);
      waited++;
      if (waited > 20000) begin
        report_error("reset", "no data burst in progress to cut");
        $display("BENCH FAIL");
        $finish;
      end
    end while (!(memory_data_mid_burst && memory_data_count >= 64 && m_axi_wvalid === 1'b1));
    $display("reset in the burst after data write %0d, %0d bursts outstanding", memory_data_count, memory_outstanding);
    rst_n = 1'b0;

    // Phase 1 waits at the ports through reset
    load_case("reset.p1");
    wait_ticks(12);
    set_limit(0);
    release_block();
    finish_case(case_error);

    run_test_mode();

    // Phase 2 in operation again, on sys_clk
    reset_block(4);
    test_mode    = 1'b0;
    scan_stopped = 1'b0;
    clk_sel      = 1'b0;
    load_case("reset.p2");
    wait_ticks(8);
    set_limit(0);
    release_block();
    finish_case(case_error);
  endtask

  // Every output at its reset value except scan_out, which is left out here
  // and in run_test_mode. It belongs to the inserted scan chains and carries
  // the last flop of each chain on the layout netlist, so it is checked by the
  // scan shift simulation in tests/scan instead.
  task automatic check_quiet(input string where);
    if ({s_axis_tready, m_axi_awvalid, m_axi_wvalid, m_axi_bready} !== 4'b0000
        || {stat_idle, stat_frame_done, stat_clock_sel, stat_drained, stat_error} !== 5'b10000)
      report_error("test mode", $sformatf("%s: tready %b awvalid %b wvalid %b bready %b idle %b frame_done %b clock_sel %b drained %b error %b",
                                          where, s_axis_tready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, stat_idle,
                                          stat_frame_done, stat_clock_sel, stat_drained, stat_error));
  endtask

  // In test mode only scan_clk may run the core. With scan_clk stopped the
  // block keeps its reset state for microseconds after rst_n rises, on
  // either clk_sel value, while sys_clk and vid_clk run. With single
  // scan_clk pulses rst_n acts on the core directly, so the ports open at
  // the 18th rising edge, two before they would in operation. No source
  // beat is offered, so nothing else may move: the valids stay low, and
  // stat_idle, stat_frame_done, stat_drained and stat_error keep their
  // reset values. stat_clock_sel is loaded from the vid_clk enable at the
  // end of start-up, which follows clk_sel in test mode too.
  localparam int OPEN_EDGE_SCAN = 18;
  localparam int QUIET_TICKS    = 320;

  task automatic run_test_mode();
    logic open;

    reset_block(4);
    u_source.clear();
    scan_stopped = 1'b1;
    wait (scan_clk === 1'b0);
    test_mode = 1'b1;
    scan_en   = 1'b0;

    for (int select = 0; select < 2; select++) begin
      clk_sel = 1'(select);
      wait_ticks(8);
      tick();
      #(1.0);
      rst_n = 1'b1;
      $display("test mode, scan_clk stopped, clk_sel %0d", select);
      for (int waited = 0; waited < QUIET_TICKS; waited++) begin
        tick();
        check_quiet($sformatf("clk_sel %0d, scan_clk stopped, %0d cycles after rst_n rose", select, waited + 1));
      end
      reset_block(4);
    end

    $display("test mode, single scan_clk pulses, clk_sel %0d", clk_sel);
    tick();
    #(1.0);
    rst_n = 1'b1;
    for (int pulse = 1; pulse <= OPEN_EDGE_SCAN + 6; pulse++) begin
      scan_pulses = 1;
      @(posedge scan_clk);
      #(5.0);
      open = (pulse >= OPEN_EDGE_SCAN);
      if (s_axis_tready !== open || m_axi_bready !== open || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0
          || {stat_idle, stat_frame_done, stat_drained, stat_error} !== 4'b1000)
        report_error("test mode", $sformatf("scan_clk edge %0d: tready %b bready %b awvalid %b wvalid %b idle %b frame_done %b drained %b error %b, ports expected %s",
                                            pulse, s_axis_tready, m_axi_bready, m_axi_awvalid, m_axi_wvalid, stat_idle,
                                            stat_frame_done, stat_drained, stat_error, open ? "open" : "closed"));
      @(negedge scan_clk);
    end
    if (stat_clock_sel !== clk_sel)
      report_error("test mode", $sformatf("stat_clock_sel %b after start-up, clk_sel %b", stat_clock_sel, clk_sel));
  endtask

  // Switches and drains at points spread over the stream, each one at the
  // first cycle where its stream or memory condition holds
  task automatic run_switch();
    gap_percent = 10;
    set_memory(15, 15, 4, 40);
    load_case("switch");
    set_limit(30000);
    release_block();

    wait_beats(case_beats * 10 / 100);
    while (source_tile_position < 2 && !source_done)
      tick();
    switch_drained(1'b1, "mid-tile");

    for (int point = 14; point <= 26; point += 4) begin
      wait_beats(case_beats * point / 100);
      drain_only("vid clock");
    end

    wait_beats(case_beats * 28 / 100);
    for (int waited = 0; waited < 300 && memory_outstanding < 2; waited++)
      tick();
    switch_drained(1'b0, "bursts outstanding");

    for (int point = 32; point <= 48; point += 4) begin
      wait_beats(case_beats * point / 100);
      while (source_tile_position < 4 && !source_done)
        tick();
      drain_only("mid-tile");
    end

    wait_beats(case_beats * 52 / 100);
    for (int waited = 0; waited < 300 && !(memory_data_mid_burst || memory_outstanding > 0); waited++)
      tick();
    switch_by_select(1'b1, "bursts in progress");

    wait_beats(case_beats * 66 / 100);
    while (source_tile_position != 0 && !source_done)
      tick();
    switch_drained(1'b0, "tile boundary");

    for (int point = 70; point <= 76; point += 3) begin
      wait_beats(case_beats * point / 100);
      drain_only("sys clock");
    end

    wait_beats(case_beats * 80 / 100);
    while (source_tile_position < 5 && !source_done)
      tick();
    switch_drained(1'b1, "mid-tile");

    for (int point = 84; point <= 96; point += 4) begin
      wait_beats(case_beats * point / 100);
      drain_only("vid clock");
    end

    finish_case(case_error);

    // Reset on vid_clk, clk_sel held through it
    $display("reset with clk_sel = 1");
    reset_block(12);
    load_case(case_exists("verify_order") ? "verify_order" : "verify_order.p0");
    set_memory(0, 0, 0, 6);
    gap_percent = 0;
    set_limit(0);
    release_block();
    finish_case(case_error);
  endtask

  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("cases=%s", case_folder));

    // Power-on reset
    rst_n = 1'b1;
    #(1.0);
    rst_n = 1'b0;
    wait_ticks(8);

    case (test_name)
      "workload"     : run_workload();
      "noise"        : run_noise();
      "back_to_back" : begin gap_percent = 30; set_memory(30, 30, 0, 30); run_phases("back_to_back", 0); end
      "dict_off"     : run_dict_off();
      "malformed"    : begin gap_percent = 20; set_memory(0, 20, 0, 10); run_phases("malformed", 0); end
      "reset"        : run_reset();
      "switch"       : run_switch();
      "latency100"   : begin set_memory(0, 0, 100, 100); run_phases("noise", 20000); end
      "odd_frames"   : begin gap_percent = 10; set_memory(10, 10, 0, 4); run_with_drains("odd_frames"); end
      "wide"         : begin set_memory(0, 10, 0, 4); run_phases("wide", 0); end
      "config_twice" : begin gap_percent = 20; set_memory(20, 20, 0, 20); run_phases("config_twice", 0); end
      "verify_order" : begin set_memory(0, 0, 0, 0); run_phases("verify_order", 0); end
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    $display("FIGURE cycles %0d", ticks - first_run_tick);
    if (errors > 0)
      $display("BENCH FAIL with %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule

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

  // sys_clk and vid_clk run free except in the late-start part, which holds
  // one of them low from before rst_n rises. A stopped source stays low at
  // its next rising slot and restarts with a whole high phase at the moment
  // its run flag rises, so the bench picks the new phase.
  logic sys_run    = 1'b1;
  logic vid_run    = 1'b1;
  logic sys_halted = 1'b0;
  logic vid_halted = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", sys_period))
      sys_period = 9.259;
    forever begin
      #(sys_period / 2.0);
      if (sys_clk) begin
        sys_clk = 1'b0;
      end else if (sys_run) begin
        sys_clk = 1'b1;
      end else begin
        sys_halted = 1'b1;
        wait (sys_run);
        sys_halted = 1'b0;
        sys_clk    = 1'b1;
      end
    end
  end

  // Offset so that the edges of the two sources rarely meet
  initial begin
    #(2.1);
    forever begin
      #(vid_period / 2.0);
      if (vid_clk) begin
        vid_clk = 1'b0;
      end else if (vid_run) begin
        vid_clk = 1'b1;
      end else begin
        vid_halted = 1'b1;
        wait (vid_run);
        vid_halted = 1'b0;
        vid_clk    = 1'b1;
      end
    end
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
    int    errors_before;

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

    // Only a fault of the files stops the run here
    errors_before = errors;
    u_source.load({case_folder, "/", name, ".stream.hex"}, case_beats);
    u_memory.load(name, {case_folder, "/", name, ".data.hex"}, case_data,
                  {case_folder, "/", name, ".table.hex"}, case_table);
    if (errors > errors_before) begin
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

  // Stray responses. The port samples of the previous tick hold the values
  // that the block saw at the edge of a handshake.
  logic  awvalid_before     = 1'b0;
  logic  bready_before      = 1'b0;
  logic  drain_req_before   = 1'b0;
  logic  sel_before         = 1'b0;
  int    strays_seen        = 0;
  int    strays_since_reset = 0;
  int    stray_wait         = 0;
  int    stray_waited       = 0;
  string stray_state        = "none";

  // The first stray after each reset is of a planned kind and sets
  // stat_error at the second core edge after the one that takes it. Its
  // cycle is the one ended by that edge.
  string      stray_plan     = "";
  string      stray_kind     = "";
  logic       stray_pending  = 1'b0;
  logic       offer_in_reset = 1'b0;
  logic       offer_switch   = 1'b0;
  int         offer_tick     = 0;
  int         open_tick      = -1;
  int         stray_cycle    = -1;
  logic [1:0] stray_code     = 2'b00;
  logic       stray_checked  = 1'b0;
  logic       stray_failed   = 1'b0;
  logic       error_before   = 1'b0;
  logic       error_at_stray = 1'b0;
  logic       error_after    = 1'b0;

  // Port activity from the release of rst_n, one word a cycle, for the
  // reset replay
  logic        trace_on = 1'b0;
  logic [63:0] trace [$];
  logic [63:0] trace_reference [$];

  function automatic logic [63:0] port_word();
    return {(m_axi_awvalid === 1'b1) ? m_axi_awaddr : 32'd0, m_axi_awlen[3:0], m_axi_awsize,
            m_axi_awvalid, m_axi_wvalid, m_axi_wlast, m_axi_bready, s_axis_tready,
            stat_idle, stat_frame_done, stat_error, stat_drained, stat_clock_sel, 15'd0};
  endfunction

  function automatic string port_text(input logic [63:0] word);
    return $sformatf("awvalid %b awaddr %h awlen %0d wvalid %b wlast %b bready %b tready %b idle %b frame_done %b error %b",
                     word[24], word[63:32], word[31:28], word[23], word[22], word[21], word[20], word[19],
                     word[18], word[17]);
  endfunction

  function automatic int frames_done();
    return frame_pulses - frame_base;
  endfunction

  // Mode control state in the cycle of a handshake seen at this tick. The
  // block takes drain_req at that edge and registers stat_drained from the
  // same state, so stat_drained shows DRAINED now. drain_req falls only in
  // DRAINED, which leaves that state one cycle later.
  function automatic string handshake_state();
    if (stat_drained === 1'b1 || (drain_req_before && drained_seen))
      return "DRAINED";
    if (drain_req_before)
      return "DRAIN";
    return "RUN";
  endfunction

  function automatic string response_name(input logic [1:0] response);
    case (response)
      2'b00:   return "OKAY";
      2'b01:   return "EXOKAY";
      2'b10:   return "SLVERR";
      default: return "DECERR";
    endcase
  endfunction

  // Kind of a stray from where it was offered and taken
  function automatic string stray_kind_of(input logic issue, input string state, input logic [1:0] response,
                                          input int taken);
    if (offer_in_reset)
      return (taken == open_tick) ? "in-reset" : "in-reset, taken late";
    if (offer_tick < open_tick)
      return (taken == open_tick) ? "after-reset" : "after-reset, taken late";
    if (offer_switch)
      return (state == "DRAINED") ? "switch-drained" : {"switch, taken in ", state};
    if (issue)
      return (state == "RUN" && response == 2'b00) ? "issue-cycle" : {"issue-cycle in ", state, " ", response_name(response)};
    if (state != "RUN")
      return {"taken in ", state};
    return (response == 2'b00) ? "run" : (response == 2'b10) ? "slverr" : response_name(response);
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
    logic stray_taken;
    logic issue_cycle;
    string stray_text;

    ticks++;
    closed = (s_axis_tready === 1'b0) && (m_axi_awvalid === 1'b0) && (m_axi_wvalid === 1'b0);

    // Stray offers, in reset too
    if (m_axi_bvalid === 1'b1 && u_memory.stray_offered === 1'b1) begin
      if (!stray_pending) begin
        stray_pending  = 1'b1;
        offer_in_reset = (rst_n !== 1'b1);
        offer_switch   = switching && (m_axi_bready !== 1'b1);
        offer_tick     = ticks;
      end
    end else begin
      stray_pending = 1'b0;
    end

    if (trace_on && rst_n === 1'b1)
      trace.push_back(port_word());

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

      strays_since_reset = 0;
      stray_kind         = "";
      stray_checked      = 1'b0;
      stray_failed       = 1'b0;
      open_tick          = -1;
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
        open_tick    = ticks;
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

      // Stray responses. A stray taken in the cycle at whose end awvalid
      // rises shares that cycle with the issue of a burst.
      stray_taken = (m_axi_bvalid === 1'b1) && bready_before && u_memory.stray_offered && (model_sel === sel_before);
      if (stray_taken) begin
        issue_cycle = !awvalid_before && (m_axi_awvalid === 1'b1);
        strays_seen++;
        strays_since_reset++;
        stray_state  = handshake_state();
        stray_waited = stray_wait;
        stray_text   = $sformatf("stray %0d: %s taken in %s at cycle %0d", strays_seen, response_name(m_axi_bresp),
                                 stray_state, ticks - 1);
        if (issue_cycle)
          stray_text = {stray_text, ", issue cycle"};
        else
          stray_text = {stray_text, ", no issue"};
        if (stray_wait > 0)
          stray_text = {stray_text, $sformatf(", offered %0d cycles earlier with bready low", stray_wait)};
        $display("%s", stray_text);

        // First stray since the reset, stat_error low in its cycle and the next
        if (strays_since_reset == 1) begin
          stray_cycle    = ticks - 1;
          stray_code     = m_axi_bresp;
          stray_kind     = stray_kind_of(issue_cycle, stray_state, m_axi_bresp, stray_cycle);
          error_at_stray = error_before;
          error_after    = stat_error;
          if (stray_plan != "" && stray_kind != stray_plan)
            report_error("stray", $sformatf("kind %s planned, the first stray after the reset is of kind %s", stray_plan,
                                            stray_kind));
          if (error_at_stray !== 1'b0) begin
            stray_failed = 1'b1;
            report_error("stray", $sformatf("kind %s: stat_error %b at cycle %0d, the cycle of the stray, 0 expected",
                                            stray_kind, error_at_stray, stray_cycle));
          end
          if (error_after !== 1'b0) begin
            stray_failed = 1'b1;
            report_error("stray", $sformatf("kind %s: stat_error %b at cycle %0d, one cycle after the stray, 0 expected",
                                            stray_kind, error_after, stray_cycle + 1));
          end
        end
        stray_pending = 1'b0;
        stray_wait    = 0;
      end else if (m_axi_bvalid === 1'b1 && u_memory.stray_offered) begin
        stray_wait++;
      end

      // First stray since the reset, stat_error high two cycles on
      if (strays_since_reset > 0 && !stray_checked && ticks == stray_cycle + 2) begin
        stray_checked = 1'b1;
        $display("stray: kind %s, %s taken in %s at cycle %0d, stat_error %b at cycle %0d, %b at %0d, %b at %0d",
                 stray_kind, response_name(stray_code), stray_state, stray_cycle, error_at_stray, stray_cycle,
                 error_after, stray_cycle + 1, stat_error, stray_cycle + 2);
        if (stat_error !== 1'b1) begin
          stray_failed = 1'b1;
          report_error("stray", $sformatf("kind %s: stat_error %b at cycle %0d, two cycles after the stray, 1 expected",
                                          stray_kind, stat_error, stray_cycle + 2));
        end
      end

      // Error flag
      if (error_seen && stat_error !== 1'b1)
        report_error("monitor", "stat_error fell without a reset");
      if (stat_error === 1'b1) begin
        error_seen = 1'b1;
        if (!case_error && !memory_error_offered && strays_since_reset == 0 && !error_reported) begin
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

    // Samples for the next tick
    awvalid_before   = (m_axi_awvalid === 1'b1);
    bready_before    = (m_axi_bready === 1'b1);
    drain_req_before = (drain_req === 1'b1);
    sel_before       = model_sel;
    error_before     = stat_error;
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
  task automatic finish_case(input logic case_flag);
    logic error_expected;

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
    // A stray sets the flag as an error response does
    error_expected = case_flag || strays_since_reset > 0;
    if (stat_error !== error_expected && !stray_failed)
      report_error("end", $sformatf("%s: stat_error %b, expected %b", case_name, stat_error, error_expected));
    if (stat_idle !== 1'b1)
      report_error("end", $sformatf("%s: stat_idle %b at the end", case_name, stat_idle));
    $display("case %s done after %0d cycles", case_name, ticks - run_start_tick);
  endtask

  // Mode switch on request: drain, switch, wait for the new clock, reopen.
  // With stray set, a stray is offered once bready has fallen in SWITCH and
  // must wait for bready to rise in DRAINED.
  task automatic switch_drained(input logic target, input string where, input logic stray = 1'b0);
    int waited;
    int seen;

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

    if (stray) begin
      waited = 0;
      while (m_axi_bready !== 1'b0) begin
        tick();
        waited++;
        if (waited > 2000) begin
          report_error("stray", "m_axi_bready did not fall in the switch");
          show_state();
          $display("BENCH FAIL");
          $finish;
        end
      end
      seen = strays_seen;
      u_memory.offer_strays(1, 2'b00);
    end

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

    if (stray) begin
      wait_stray(seen);
      if (stray_waited == 0 || stray_state != "DRAINED")
        report_error("stray", $sformatf("stray %0d offered in the switch was taken in %s after %0d cycles, a wait for bready in DRAINED expected",
                                        strays_seen, stray_state, stray_waited));
    end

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

    run_replay();
    freeze_written_frame();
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

  // A reset leaves nothing of what went before it, so the replay case must
  // give the same port activity, cycle for cycle, after a reset at any point
  // as after a reset of the idle block. The cuts fall on REPLAY_POINTS
  // consecutive cycles from beat REPLAY_BEAT on, where a row of one tile
  // starts every eight cycles, so each phase of a row's way to the writer is
  // cut twice. A W stall of 300 cycles then fills the writer's row requests,
  // and a row count kept from before the reset would stop the commit unit
  // one row early.
  localparam int REPLAY_POINTS = 16;
  localparam int REPLAY_BEAT   = 64;

  task automatic replay_start();
    set_memory(0, 0, 4, 4);
    long_stalls       = 1;
    long_stall_cycles = 300;
    long_stall_first  = 48;
    long_stall_every  = 0;
    load_case("replay");
    set_limit(300);
    release_block();
  endtask

  task automatic replay_recorded();
    trace.delete();
    trace_on = 1'b1;
    replay_start();
    finish_case(case_error);
    trace_on = 1'b0;
  endtask

  task automatic compare_trace(input string where);
    int length;

    if (trace_reference.size() == 0) begin
      report_error("replay", "no clean run recorded");
      return;
    end
    length = (trace.size() < trace_reference.size()) ? trace.size() : trace_reference.size();
    for (int index = 0; index < length; index++) begin
      if (trace[index] !== trace_reference[index]) begin
        report_error("replay", $sformatf("%s: cycle %0d after rst_n rose differs from the clean run", where, index + 1));
        $display("  seen:     %s", port_text(trace[index]));
        $display("  expected: %s", port_text(trace_reference[index]));
        return;
      end
    end
    if (trace.size() != trace_reference.size())
      report_error("replay", $sformatf("%s: %0d cycles from rst_n to the end, the clean run took %0d", where,
                                       trace.size(), trace_reference.size()));
  endtask

  task automatic run_replay();
    reset_block(4);
    replay_recorded();
    trace_reference = trace;

    for (int point = 1; point <= REPLAY_POINTS; point++) begin
      reset_block(4);
      replay_start();
      wait_beats(REPLAY_BEAT);
      wait_ticks(point - 1);
      reset_block(4);
      replay_recorded();
      compare_trace($sformatf("reset %0d cycles after beat %0d", point, REPLAY_BEAT));
    end
    $display("replay: %0d resets in mid-frame, each followed by the %0d cycles of the clean run", REPLAY_POINTS,
             trace_reference.size());
  endtask

  // The last response of the replay frame is taken at a rising edge of
  // sys_clk, and test_mode rises in the high phase that follows, with
  // scan_clk stopped low. The core stops with the frame written and its
  // stat_frame_done pulse not yet registered. The test-mode checks then
  // reset the core with no clock edge, and the pulse must not appear.
  task automatic freeze_written_frame();
    reset_block(4);
    scan_stopped = 1'b1;
    replay_start();
    do begin
      @(negedge sys_clk);
      #(1.0);
    end while (!(m_axi_bvalid === 1'b1 && m_axi_bready === 1'b1 && memory_outstanding == 1
                 && memory_data_count == case_data && memory_table_count == case_table));
    if (scan_clk !== 1'b0)
      report_error("test mode", "scan_clk did not stop before the frozen frame");
    @(posedge sys_clk);
    #(1.0);
    test_mode = 1'b1;
    if (frames_done() != 0 || stat_frame_done !== 1'b0)
      report_error("test mode", "stat_frame_done pulsed before the core stopped");
    $display("test mode raised after the last response of %s", case_name);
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
  // end of start-up, which follows clk_sel in test mode too. The core enters
  // these checks stopped by freeze_written_frame, and its first reset has no
  // clock edge, so the frame written just before must not pulse
  // stat_frame_done.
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

  // Stray responses
  localparam int STRAY_WAIT = 3000;

  task automatic wait_stray(input int seen);
    int waited;

    waited = 0;
    while (strays_seen == seen) begin
      tick();
      waited++;
      if (waited > STRAY_WAIT) begin
        report_error("stray", $sformatf("stray %0d not taken within %0d cycles", seen + 1, STRAY_WAIT));
        show_state();
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic take_stray(input logic [1:0] response, input string state);
    int seen;

    seen = strays_seen;
    u_memory.offer_strays(1, response);
    wait_stray(seen);
    if (stray_state != state)
      report_error("stray", $sformatf("stray %0d taken in %s, %s expected", strays_seen, stray_state, state));
  endtask

  // Each part of the switch run opens with a stray of its own kind, the
  // first after its reset
  task automatic close_stray_plan();
    if (stray_plan != "" && !stray_checked)
      report_error("stray", $sformatf("kind %s planned, no stray taken and checked since the reset", stray_plan));
    stray_plan = "";
  endtask

  // The stream stops at a tile boundary until the block has issued every
  // burst that it can, so that the stray cannot meet an issue
  localparam int PAUSE_BEFORE_STRAY = 300;

  task automatic quiet_stray(input logic [1:0] response);
    source_hold = 1'b1;
    while (s_axis_tvalid !== 1'b0)
      tick();
    wait_ticks(PAUSE_BEFORE_STRAY);
    $display("stream paused after beat %0d, %0d bursts outstanding", source_accepted, memory_outstanding);
    take_stray(response, "RUN");
    source_hold = 1'b0;
  endtask

  // A drain after the last beat holds the last frame's writes, which the
  // lanes finish while the block stays in DRAINED. The block leaves DRAINED
  // at the core edge that samples drain_req low and lowers its write hold at
  // the next, so the first held burst is issued in the second cycle after
  // the one in which drain_req falls. The memory times a stray into that
  // cycle.
  localparam int ISSUE_AFTER_DRAIN = 2;
  localparam int DRAINED_TICKS     = 200;

  task automatic issue_cycle_stray();
    int waited;
    int seen;

    wait_beats(case_beats);
    $display("drain after the last beat, beat %0d, %0d bursts outstanding", source_accepted, memory_outstanding);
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
    wait_ticks(DRAINED_TICKS);

    // The memory's process for this tick must have run
    #(0.5);
    seen = strays_seen;
    u_memory.time_stray(ISSUE_AFTER_DRAIN, 2'b00);
    drain_req    = 1'b0;
    drain_window = 1'b0;
    wait_stray(seen);
  endtask

  task automatic drain_with_strays(input logic [1:0] drain_response, input logic [1:0] drained_response);
    int waited;

    $display("drain with strays, beat %0d, %0d bursts outstanding", source_accepted, memory_outstanding);
    drain_req <= 1'b1;
    tick();
    take_stray(drain_response, "DRAIN");
    waited = 0;
    while (stat_drained !== 1'b1) begin
      tick();
      waited++;
      if (waited > 5000) begin
        report_error("switch", "stat_drained did not rise");
        show_state();
        $display("BENCH FAIL");
        $finish;
      end
    end
    drain_window <= 1'b1;
    take_stray(drained_response, "DRAINED");
    wait_ticks(1 + $urandom_range(15));
    drain_req    <= 1'b0;
    drain_window <= 1'b0;

    // DRAINED lasts to the edge that takes drain_req low
    tick();
  endtask

  // ===========================================================================
  // Withdrawn clock changes
  // ===========================================================================

  // Registers from the mode control state to a port. Start-up opens the
  // ports with the 20th core edge, after two edges of the reset
  // synchronizer, 16 counted cycles and these two.
  localparam int ENABLE_STAGES = 2;

  localparam int SWITCH_HOLD     = 16;
  localparam int WITHDRAW_FRAMES = 54;
  localparam int WITHDRAW_WAIT   = 2000;
  localparam int WITHDRAW_SETTLE = 32;
  localparam int WITHDRAW_QUIET  = 20;
  localparam int WATCH_AFTER     = 24;
  localparam int TILE_BEATS      = 8;

  // First cycle, counted from the change, in which the memory offers the
  // held responses. Two responses then end the drain at c + 6 on sys_clk and
  // c + 7 on vid_clk, so the withdrawals fall on both sides of it.
  localparam int HELD_OFFER_SYS = 5;
  localparam int HELD_OFFER_VID = 6;

  // Last tick with m_axi_bready low or a new stat_clock_sel. It is no
  // earlier than s, because bready is low through start-up and every switch.
  int   select_tick = 0;
  logic select_seen = 1'b0;

  always @(posedge model_clk) begin
    if (m_axi_bready !== 1'b1 || stat_clock_sel !== select_seen)
      select_tick = ticks;
    select_seen = stat_clock_sel;
  end

  // Port events while a change is watched. The clock root adds no delay in
  // the functional model, so an output registered at a core edge changes at
  // exactly a rising edge of the source.
  logic watch_on      = 1'b0;
  real  select_times  [$];
  logic select_values [$];
  real  bready_rises  [$];
  real  bready_falls  [$];
  real  tready_rise   = -1.0;
  real  tready_gap    [2];
  real  source_edge   [2] = '{-100.0, -100.0};
  real  source_period [2] = '{1.0, 1.0};

  always @(posedge sys_clk) begin
    source_period[0] = $realtime - source_edge[0];
    source_edge[0]   = $realtime;
  end

  always @(posedge vid_clk) begin
    source_period[1] = $realtime - source_edge[1];
    source_edge[1]   = $realtime;
  end

  always @(stat_clock_sel) begin
    if (watch_on) begin
      select_times.push_back($realtime);
      select_values.push_back(stat_clock_sel);
    end
  end

  always @(m_axi_bready) begin
    if (watch_on) begin
      if (m_axi_bready === 1'b1)
        bready_rises.push_back($realtime);
      else
        bready_falls.push_back($realtime);
    end
  end

  always @(posedge s_axis_tready) begin
    if (watch_on && tready_rise < 0.0) begin
      tready_rise   = $realtime;
      tready_gap[0] = $realtime - source_edge[0];
      tready_gap[1] = $realtime - source_edge[1];
    end
  end

  function automatic int cycles_between(input real from, input real to, input logic select);
    return int'((to - from) / source_period[select]);
  endfunction

  task automatic withdraw_stuck(input string text);
    report_error("withdraw", text);
    show_state();
    $display("BENCH FAIL");
    $finish;
  endtask

  // Frame counts
  int withdraw_sent  = 0;
  int withdraw_data  = 0;
  int withdraw_table = 0;

  // One frame of one tile, with the source held before and after it
  task automatic send_frame();
    int start;
    int waited;

    start       = source_accepted;
    source_hold = 1'b0;
    waited      = 0;
    while (source_accepted == start) begin
      tick();
      waited++;
      if (waited > WITHDRAW_WAIT)
        withdraw_stuck($sformatf("frame %0d: no beat taken within %0d cycles", withdraw_sent + 1, WITHDRAW_WAIT));
    end
    source_hold = 1'b1;
    while (source_accepted < start + TILE_BEATS) begin
      tick();
      waited++;
      if (waited > WITHDRAW_WAIT)
        withdraw_stuck($sformatf("frame %0d: %0d of %0d beats taken within %0d cycles", withdraw_sent + 1,
                                 source_accepted - start, TILE_BEATS, WITHDRAW_WAIT));
    end
    withdraw_sent++;
  endtask

  task automatic wait_frame_writes();
    int waited;

    waited = 0;
    while (memory_data_count < withdraw_sent * withdraw_data || memory_table_count < withdraw_sent * withdraw_table) begin
      tick();
      waited++;
      if (waited > WITHDRAW_WAIT)
        withdraw_stuck($sformatf("frame %0d: writes not made within %0d cycles", withdraw_sent, WITHDRAW_WAIT));
    end
  endtask

  // Every write of the frames sent so far made, answered and matched
  task automatic wait_frame_done();
    int waited;

    waited = 0;
    while (frames_done() < withdraw_sent || memory_outstanding != 0) begin
      tick();
      waited++;
      if (waited > WITHDRAW_WAIT)
        withdraw_stuck($sformatf("frame %0d: not written within %0d cycles", withdraw_sent, WITHDRAW_WAIT));
    end
    if (frames_done() != withdraw_sent || memory_data_count != withdraw_sent * withdraw_data
        || memory_table_count != withdraw_sent * withdraw_table)
      report_error("withdraw", $sformatf("after frame %0d: %0d stat_frame_done pulses, %0d data and %0d table writes",
                                         withdraw_sent, frames_done(), memory_data_count, memory_table_count));
  endtask

  // Port events of a switch and a switch back, as watched
  task automatic check_switch_back(input string unit, input string label, input logic new_sel, input logic old_sel);
    int count;

    if (select_times.size() != 2 || select_values[0] !== new_sel || select_values[1] !== old_sel) begin
      report_error(unit, $sformatf("%s: switch and switch back expected, stat_clock_sel changed %0d times", label,
                                   select_times.size()));
    end else if (bready_rises.size() != 2 || bready_falls.size() != 2) begin
      report_error(unit, $sformatf("%s: m_axi_bready rose %0d and fell %0d times, twice each expected", label,
                                   bready_rises.size(), bready_falls.size()));
    end else begin
      // After a switch the block is in DRAINED from s on and switches back
      // at the end of s + 15, so bready is high from s + ENABLE_STAGES and
      // low from s + 16 + ENABLE_STAGES, and high again after the switch back
      count = cycles_between(select_times[0], bready_rises[0], new_sel);
      if (count != ENABLE_STAGES)
        report_error(unit, $sformatf("%s: m_axi_bready rose %0d cycles after the switch, %0d expected", label,
                                     count, ENABLE_STAGES));
      count = cycles_between(select_times[0], bready_falls[1], new_sel);
      if (count != SWITCH_HOLD + ENABLE_STAGES)
        report_error(unit, $sformatf("%s: m_axi_bready fell %0d cycles after the switch, %0d expected for a switch back at the end of s + %0d",
                                     label, count, SWITCH_HOLD + ENABLE_STAGES, SWITCH_HOLD - 1));
      count = cycles_between(select_times[1], bready_rises[1], old_sel);
      if (count != ENABLE_STAGES)
        report_error(unit, $sformatf("%s: m_axi_bready rose %0d cycles after the switch back, %0d expected", label,
                                     count, ENABLE_STAGES));
    end
  endtask

  // A change of clk_sel in cycle c, withdrawn in cycle c + delay. With held
  // set, a frame's responses are held from its writes until the drain.
  // Cycles below count from c.
  task automatic withdraw_change(input logic held, input int delay);
    logic  old_sel;
    logic  new_sel;
    logic  switch_expected;
    string source_name;
    string kind;
    string label;
    string last_text;
    string outcome;
    int    waited;
    int    cycle;
    int    offer;
    int    open_bursts;
    int    last_taken;
    int    s;
    int    e;
    int    f;

    // A ?: between strings of unequal length comes out padded in one
    // simulator, so these are chosen by if
    old_sel     = clk_sel;
    new_sel     = !old_sel;
    source_name = old_sel ? "vid_clk" : "sys_clk";
    if (held)
      kind = "responses held";
    else
      kind = "idle";
    label = $sformatf("%s, %s, withdrawn at c + %0d", source_name, kind, delay);

    // Idle and long after the last switch
    waited = 0;
    while (!(stat_idle === 1'b1 && memory_outstanding == 0 && s_axis_tvalid === 1'b0 && s_axis_tready === 1'b1
             && ticks - select_tick >= WITHDRAW_SETTLE)) begin
      tick();
      waited++;
      if (waited > WITHDRAW_WAIT)
        withdraw_stuck($sformatf("%s: block not idle within %0d cycles", label, WITHDRAW_WAIT));
    end

    // Held frame
    offer = -1;
    if (held) begin
      u_memory.hold_responses();
      send_frame();
      wait_frame_writes();
      wait_ticks(WITHDRAW_QUIET);
      offer = old_sel ? HELD_OFFER_VID : HELD_OFFER_SYS;
    end
    open_bursts = memory_outstanding;
    if (held && open_bursts == 0)
      report_error("withdraw", $sformatf("%s: no burst outstanding at the change", label));

    select_times.delete();
    select_values.delete();
    bready_rises.delete();
    bready_falls.delete();
    tready_rise = -1.0;
    watch_on    = 1'b1;
    switching   = 1'b1;

    // Each pass samples the ports after the models have acted on this tick,
    // so a response seen with m_axi_bready high is taken at the coming edge.
    #(0.5);
    s               = select_tick - ticks;
    cycle           = 0;
    last_taken      = -1;
    e               = -1;
    f               = -1;
    switch_expected = 1'b0;
    forever begin
      clk_sel = (cycle < delay) ? new_sel : old_sel;
      if (held && cycle == offer - 1)
        u_memory.release_responses();

      if (m_axi_bvalid === 1'b1 && m_axi_bready === 1'b1) begin
        open_bursts--;
        last_taken = cycle;
      end
      if (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0)
        report_error("withdraw", $sformatf("%s: write offered in cycle c + %0d", label, cycle));
      if (cycle >= 4 && (e < 0 || cycle < f + 3 + ENABLE_STAGES) && s_axis_tready !== 1'b0)
        report_error("withdraw", $sformatf("%s: s_axis_tready %b in cycle c + %0d", label, s_axis_tready, cycle));
      if (stat_drained !== 1'b0)
        report_error("withdraw", $sformatf("%s: stat_drained %b in cycle c + %0d", label, stat_drained, cycle));

      // e, f and the outcome. The settling wait puts s + 13 before c + 4.
      if (e < 0 && cycle >= 4 && open_bursts <= 0) begin
        e = cycle;
        f = (s + 13 > e) ? s + 13 : e;
        switch_expected = (f < delay);
        if (last_taken < 0)
          last_text = "none";
        else
          last_text = $sformatf("at c + %0d", last_taken);
        if (switch_expected)
          outcome = "a switch and a switch back";
        else
          outcome = "a drain without a switch";
        $display("withdraw: %s, e = c + %0d, f = c + %0d, last response %s, %s expected", label, e, f, last_text,
                 outcome);
      end

      // m_axi_bready is high in RUN, DRAIN and DRAINED and follows the state
      // through the enable registers, so a switch begun at the end of f + 2
      // lowers it from f + 3 + ENABLE_STAGES on
      if (e >= 0 && cycle == f + 3 + ENABLE_STAGES) begin
        if (switch_expected && m_axi_bready !== 1'b0)
          report_error("withdraw", $sformatf("%s: m_axi_bready %b in cycle c + %0d, the switch begun at the end of c + %0d closes it",
                                             label, m_axi_bready, cycle, f + 2));
        break;
      end
      if (m_axi_bready !== 1'b1)
        report_error("withdraw", $sformatf("%s: m_axi_bready %b in cycle c + %0d, before a switch could begin",
                                           label, m_axi_bready, cycle));
      if (cycle > WITHDRAW_WAIT)
        withdraw_stuck($sformatf("%s: bursts still outstanding %0d cycles after the change", label, cycle));

      tick();
      #(0.5);
      cycle++;
    end

    // Switch and switch back, the models following stat_clock_sel
    if (switch_expected) begin
      tick();
      waited = 0;
      while (stat_clock_sel !== new_sel && s_axis_tready !== 1'b1) begin
        tick();
        waited++;
        if (waited > WITHDRAW_WAIT)
          withdraw_stuck($sformatf("%s: stat_clock_sel still %b %0d cycles after the switch began at the end of c + %0d",
                                   label, stat_clock_sel, WITHDRAW_WAIT, f + 2));
      end
      if (stat_clock_sel === new_sel) begin
        model_sel      <= new_sel;
        clock_expected <= new_sel;
        waited = 0;
        while (stat_clock_sel !== old_sel) begin
          tick();
          waited++;
          if (waited > WITHDRAW_WAIT)
            withdraw_stuck($sformatf("%s: no switch back to %b within %0d cycles of the switch", label, old_sel,
                                     WITHDRAW_WAIT));
        end
        model_sel      <= old_sel;
        clock_expected <= old_sel;
      end
    end

    // Ports open again
    waited = 0;
    while (s_axis_tready !== 1'b1) begin
      tick();
      waited++;
      if (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || stat_drained !== 1'b0)
        report_error("withdraw", $sformatf("%s: awvalid %b wvalid %b stat_drained %b before the ports reopened", label,
                                           m_axi_awvalid, m_axi_wvalid, stat_drained));
      if (waited > WITHDRAW_WAIT)
        withdraw_stuck($sformatf("%s: s_axis_tready still low %0d cycles after the drain", label, WITHDRAW_WAIT));
    end
    wait_ticks(WATCH_AFTER);
    watch_on  = 1'b0;
    switching = 1'b0;

    // Outcome
    if (!switch_expected) begin
      if (select_times.size() != 0 || bready_falls.size() != 0)
        report_error("withdraw", $sformatf("%s: drain without a switch expected, stat_clock_sel changed %0d times and m_axi_bready fell %0d times",
                                           label, select_times.size(), bready_falls.size()));
    end else begin
      check_switch_back("withdraw", label, new_sel, old_sel);
    end
    if (stat_clock_sel !== old_sel || clk_sel !== old_sel)
      report_error("withdraw", $sformatf("%s: stat_clock_sel %b, clk_sel %b at the end", label, stat_clock_sel, clk_sel));
    if (tready_rise < 0.0 || tready_gap[old_sel] > 0.5)
      report_error("withdraw", $sformatf("%s: s_axis_tready rose %0.3f ns after a rising edge of %s, at one expected",
                                         label, tready_gap[old_sel], source_name));
    $display("withdraw: %s, stat_clock_sel changed %0d times, ports open on %s", label, select_times.size(),
             source_name);

    // The held frame, then a new one
    if (held)
      wait_frame_done();
    send_frame();
    wait_frame_done();
  endtask

  task automatic run_withdraw();
    gap_percent = 0;
    set_memory(0, 0, 0, 0);
    load_case("withdraw");
    if (case_frames != WITHDRAW_FRAMES || case_data % case_frames != 0 || case_table % case_frames != 0) begin
      report_error("withdraw", $sformatf("case withdraw has %0d frames, %0d data and %0d table writes, %0d frames of equal writes expected",
                                         case_frames, case_data, case_table, WITHDRAW_FRAMES));
      $display("BENCH FAIL");
      $finish;
    end
    withdraw_data  = case_data / case_frames;
    withdraw_table = case_table / case_frames;
    set_limit(WITHDRAW_FRAMES * 600);
    source_hold = 1'b1;
    release_block();

    // Both sources, the one that runs first
    for (int part = 0; part < 2; part++) begin
      if (part == 1)
        switch_by_select(!clk_sel, "idle block");
      for (int delay = 1; delay <= 9; delay++)
        withdraw_change(1'b0, delay);
      for (int delay = 1; delay <= 9; delay++)
        withdraw_change(1'b1, delay);
    end

    source_hold = 1'b0;
    finish_case(case_error);
  endtask

  // ===========================================================================
  // Switches to a source stopped through start-up
  // ===========================================================================

  // The new source starts LATE_START_AHEAD before the pass of its cycle, so
  // that in cycle c it already runs when clk_sel changes
  localparam real LATE_START_AHEAD = 0.25;
  localparam int  LATE_LEADS       = 3;
  localparam int  LATE_DELAYS      = 3;

  int late_scenarios = 0;
  int late_failed    = 0;

  task automatic start_source(input logic select);
    if (select)
      vid_run = 1'b1;
    else
      sys_run = 1'b1;
  endtask

  // Returns with the source held low
  task automatic stop_source(input logic select);
    if (select) begin
      vid_run = 1'b0;
      wait (vid_halted === 1'b1);
    end else begin
      sys_run = 1'b0;
      wait (sys_halted === 1'b1);
    end
  endtask

  // A hang ends the scenario with one error, and the next one starts from
  // its own reset
  task automatic late_stuck(input string text);
    report_error("late start", text);
    show_state();
  endtask

  // Reset with clk_sel at old_sel and the other source stopped low before
  // rst_n rises, then start-up and one checked frame
  task automatic late_reset(input logic old_sel);
    tick();
    #(1.0);
    clk_sel   = old_sel;
    rst_n     = 1'b0;
    drain_req = 1'b0;
    start_source(1'b0);
    start_source(1'b1);
    drain_window = 1'b0;
    watch_on     = 1'b0;
    switching    = 1'b0;

    // Models on the start-up source, moved at a tick
    wait_ticks(2);
    model_sel      <= old_sel;
    clock_expected <= old_sel;
    wait_ticks(2);
    stop_source(!old_sel);
    wait_ticks(4);

    load_case("withdraw");
    withdraw_data  = case_data / case_frames;
    withdraw_table = case_table / case_frames;
    withdraw_sent  = 0;
    set_limit(0);
    source_hold = 1'b1;
    release_block();

    send_frame();
    wait_frame_done();
  endtask

  // With drain_req at 1 and stat_drained at 1, clk_sel changes in cycle c
  // and returns in cycle c + delay. The new source starts in cycle c - lead.
  // Interface 6.3 gives e = f = c here, so a switch begins at the end of
  // c + 2, completes, and is followed by a switch back.
  task automatic late_change(input logic old_sel, input int lead, input int delay);
    logic  new_sel;
    string new_name;
    string old_name;
    string start_text;
    string label;
    int    errors_before;
    int    waited;
    int    s;

    new_sel  = !old_sel;
    new_name = new_sel ? "vid_clk" : "sys_clk";
    old_name = old_sel ? "vid_clk" : "sys_clk";
    if (lead == 0)
      start_text = "at c";
    else
      start_text = $sformatf("at c - %0d", lead);
    label = $sformatf("%s stopped through start-up, started %s, withdrawn at c + %0d", new_name, start_text, delay);
    errors_before = errors;
    late_scenarios++;

    late_reset(old_sel);

    // Drained, long after the last switch
    drain_req <= 1'b1;
    waited = 0;
    while (!(stat_drained === 1'b1 && ticks - select_tick >= WITHDRAW_SETTLE)) begin
      tick();
      waited++;
      if (waited > WITHDRAW_WAIT) begin
        late_stuck($sformatf("%s: stat_drained %b after %0d cycles of drain_req", label, stat_drained, WITHDRAW_WAIT));
        late_failed++;
        return;
      end
    end
    drain_window <= 1'b1;
    s = select_tick - ticks;
    if (s + 13 >= 0)
      report_error("late start", $sformatf("%s: s = c - %0d, the change comes before s + 13", label, -s));

    select_times.delete();
    select_values.delete();
    bready_rises.delete();
    bready_falls.delete();
    tready_rise = -1.0;
    watch_on    = 1'b1;
    switching   = 1'b1;

    // One pass a cycle, from the start of the new source to the cycle in
    // which the switch has closed m_axi_bready
    #(0.5 - LATE_START_AHEAD);
    for (int cycle = -lead; cycle <= 3 + ENABLE_STAGES; cycle++) begin
      if (cycle == -lead)
        start_source(new_sel);
      #(LATE_START_AHEAD);
      if (cycle >= 0)
        clk_sel = (cycle < delay) ? new_sel : old_sel;

      if (cycle <= 0 && stat_drained !== 1'b1)
        report_error("late start", $sformatf("%s: stat_drained %b in cycle c + %0d, 1 expected up to the change", label,
                                             stat_drained, cycle));
      if (cycle >= 3 && stat_drained !== 1'b0)
        report_error("late start", $sformatf("%s: stat_drained %b in cycle c + %0d, 0 expected from c + 3", label,
                                             stat_drained, cycle));
      if (cycle < 3 + ENABLE_STAGES && m_axi_bready !== 1'b1)
        report_error("late start", $sformatf("%s: m_axi_bready %b in cycle c + %0d, before the switch could close it",
                                             label, m_axi_bready, cycle));
      if (cycle == 3 + ENABLE_STAGES && m_axi_bready !== 1'b0)
        report_error("late start", $sformatf("%s: m_axi_bready %b in cycle c + %0d, the switch begun at the end of c + 2 closes it",
                                             label, m_axi_bready, cycle));

      tick();
      #(0.5 - LATE_START_AHEAD);
    end

    // Switch and switch back, the models following stat_clock_sel
    waited = 0;
    while (stat_clock_sel !== new_sel) begin
      tick();
      waited++;
      if (waited > WITHDRAW_WAIT) begin
        late_stuck($sformatf("%s: stat_clock_sel still %b %0d cycles after the switch began at the end of c + 2", label,
                             stat_clock_sel, WITHDRAW_WAIT));
        late_failed++;
        return;
      end
    end
    model_sel      <= new_sel;
    clock_expected <= new_sel;
    waited = 0;
    while (stat_clock_sel !== old_sel) begin
      tick();
      waited++;
      if (waited > WITHDRAW_WAIT) begin
        late_stuck($sformatf("%s: no switch back to %s within %0d cycles of the switch", label, old_name, WITHDRAW_WAIT));
        late_failed++;
        return;
      end
    end
    model_sel      <= old_sel;
    clock_expected <= old_sel;

    // Drained again, then open on the old source
    waited = 0;
    while (stat_drained !== 1'b1) begin
      tick();
      waited++;
      if (waited > WITHDRAW_WAIT) begin
        late_stuck($sformatf("%s: stat_drained still 0 %0d cycles after the switch back", label, WITHDRAW_WAIT));
        late_failed++;
        return;
      end
    end
    wait_ticks(2);
    drain_req    <= 1'b0;
    drain_window <= 1'b0;
    waited = 0;
    while (s_axis_tready !== 1'b1) begin
      tick();
      waited++;
      if (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0)
        report_error("late start", $sformatf("%s: awvalid %b wvalid %b before the ports reopened", label, m_axi_awvalid,
                                             m_axi_wvalid));
      if (waited > WITHDRAW_WAIT) begin
        late_stuck($sformatf("%s: s_axis_tready still low %0d cycles after drain_req fell", label, WITHDRAW_WAIT));
        late_failed++;
        return;
      end
    end
    wait_ticks(WATCH_AFTER);
    watch_on  = 1'b0;
    switching = 1'b0;

    // Outcome
    check_switch_back("late start", label, new_sel, old_sel);
    if (stat_clock_sel !== clk_sel || clk_sel !== old_sel)
      report_error("late start", $sformatf("%s: stat_clock_sel %b, clk_sel %b at the end, %b expected", label,
                                           stat_clock_sel, clk_sel, old_sel));
    if (tready_rise < 0.0 || tready_gap[old_sel] > 0.5)
      report_error("late start", $sformatf("%s: s_axis_tready rose %0.3f ns after a rising edge of %s, at one expected",
                                           label, tready_gap[old_sel], old_name));

    send_frame();
    wait_frame_done();
    if (errors > errors_before)
      late_failed++;
    $display("late start: %s, stat_clock_sel changed %0d times, frame %0d checked on %s", label, select_times.size(),
             withdraw_sent, old_name);
  endtask

  task automatic run_late_start();
    gap_percent = 0;
    set_memory(0, 0, 0, 0);
    late_scenarios = 0;
    late_failed    = 0;

    // sys_clk at start-up with vid_clk stopped, then the reverse
    for (int old_sel = 0; old_sel < 2; old_sel++)
      for (int lead = 0; lead < LATE_LEADS; lead++)
        for (int delay = 1; delay <= LATE_DELAYS; delay++)
          late_change(1'(old_sel), lead, delay);

    start_source(1'b0);
    start_source(1'b1);
    $display("late start: %0d scenarios, %0d failed", late_scenarios, late_failed);
  endtask

  // Switches and drains at points spread over the stream, each one at the
  // first cycle where its stream or memory condition holds
  task automatic run_switch();
    gap_percent = 10;
    set_memory(15, 15, 4, 40);
    load_case("switch");
    set_limit(30000);
    release_block();

    // The first stray waits for bready through the first switch
    stray_plan = "switch-drained";
    wait_beats(case_beats * 10 / 100);
    while (source_tile_position < 2 && !source_done)
      tick();
    switch_drained(1'b1, "mid-tile", 1'b1);

    // Strays of both codes in RUN, DRAIN and DRAINED
    wait_beats(case_beats * 12 / 100);
    take_stray(2'b00, "RUN");
    drain_with_strays(2'b10, 2'b00);
    take_stray(2'b10, "RUN");
    drain_with_strays(2'b00, 2'b10);

    for (int point = 14; point <= 26; point += 4) begin
      wait_beats(case_beats * point / 100);
      drain_only("vid clock");
    end

    wait_beats(case_beats * 28 / 100);
    for (int waited = 0; waited < 300 && memory_outstanding < 2; waited++)
      tick();
    switch_drained(1'b0, "bursts outstanding", 1'b1);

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
    close_stray_plan();

    // Reset on vid_clk, clk_sel held through it, with a stray on
    // m_axi_bvalid from inside the reset
    $display("reset with clk_sel = 1, stray offered in reset");
    reset_block(4);
    stray_plan = "in-reset";
    u_memory.offer_stray_in_reset(2'b00);
    wait_ticks(8);
    load_case(case_exists("verify_order") ? "verify_order" : "verify_order.p0");
    set_memory(0, 0, 0, 6);
    gap_percent = 0;
    set_limit(0);
    release_block();
    finish_case(case_error);
    close_stray_plan();

    // A stray offered after the release waits for the ports to open
    $display("reset, stray offered before the ports open");
    reset_block(8);
    stray_plan = "after-reset";
    load_case("reset.p2");
    set_memory(10, 10, 0, 8);
    gap_percent = 10;
    set_limit(0);
    release_block();
    wait_ticks(4);
    u_memory.offer_strays(1, 2'b00);
    finish_case(case_error);
    close_stray_plan();

    // Strays in RUN with the stream paused, OKAY and SLVERR
    $display("reset, OKAY stray in RUN");
    reset_block(8);
    stray_plan = "run";
    load_case("replay");
    set_limit(PAUSE_BEFORE_STRAY);
    release_block();
    wait_beats(case_beats / 2);
    quiet_stray(2'b00);
    finish_case(case_error);
    close_stray_plan();

    $display("reset, SLVERR stray in RUN");
    reset_block(8);
    stray_plan = "slverr";
    load_case("malformed.p7");
    set_limit(PAUSE_BEFORE_STRAY);
    release_block();
    wait_beats(case_beats / 2);
    quiet_stray(2'b10);
    finish_case(case_error);
    close_stray_plan();

    // A stray in the cycle that issues the first burst after a drain
    $display("reset, stray in an issue cycle");
    reset_block(8);
    stray_plan = "issue-cycle";
    load_case("dict_off");
    set_limit(DRAINED_TICKS);
    release_block();
    issue_cycle_stray();
    finish_case(case_error);
    close_stray_plan();

    // Withdrawn changes of clk_sel, from vid_clk first
    $display("reset, withdrawn clock changes");
    reset_block(8);
    run_withdraw();

    // Switches to a source stopped through start-up, each from a reset
    $display("reset, switches to a source stopped through start-up");
    run_late_start();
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
      "latency100"   : begin set_memory(0, 0, 100, 100); run_phases("noise", 20000); u_memory.check_peak(); end
      "odd_frames"   : begin gap_percent = 10; set_memory(10, 10, 0, 4); run_with_drains("odd_frames"); end
      "wide"         : begin set_memory(0, 10, 0, 4); run_phases("wide", 0); end
      "config_twice" : begin gap_percent = 20; set_memory(20, 20, 0, 20); run_phases("config_twice", 0); end
      "verify_order" : begin set_memory(0, 0, 0, 0); run_phases("verify_order", 0); end
      "withdraw"     : run_withdraw();
      "late_start"   : run_late_start();
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    $display("memory: peak %0d bursts outstanding", u_memory.peak_bursts);
    $display("FIGURE cycles %0d", ticks - first_run_tick);
    if (errors > 0)
      $display("BENCH FAIL with %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule

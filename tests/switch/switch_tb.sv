// ----------------------------------------------------------------------------
// switch_tb.sv : netlist run of clock switches under traffic
// ----------------------------------------------------------------------------

`timescale 1ns/100fs

// Output pin of the clock root's combiner, which is core_clk in every netlist.
// CORE_CLK_OR3 selects the single OR3 combiner of earlier layouts.
`ifndef CORE_CLK_NET
`ifdef CORE_CLK_OR3
`define CORE_CLK_NET dut.\u_clock_root.u_clock_or .X
`else
`define CORE_CLK_NET dut.\u_clock_root.u_clock_nand .Y
`endif
`endif

// Handshake levels
`ifndef HOLD_SEL_NET
`define HOLD_SEL_NET dut.\u_mode_control.hold_sel 
`endif
`ifndef SYS_ENABLE_NET
`define SYS_ENABLE_NET dut.\u_clock_root.sys_enable 
`endif
`ifndef VID_ENABLE_NET
`define VID_ENABLE_NET dut.\u_clock_root.vid_enable 
`endif
`ifndef TARGET_SEL_NET
`define TARGET_SEL_NET dut.\u_mode_control.target_sel 
`endif
`ifndef STARTED_NET
`define STARTED_NET dut.\u_mode_control.started 
`endif

module switch_tb;

  import fbc_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam realtime SYS_HALF    = 4.6295;
  localparam realtime SCAN_HALF   = 20.0;

  // Half a sys_clk period, the shortest core_clk phase that the specification
  // allows in a run without delays
  localparam realtime PULSE_LIMIT = 4.6295;

  // Differences of real times carry rounding far below the 100 fs step
  localparam realtime ROUNDING    = 0.00001;

  // vid_clk runs 0.07% slow of 74.25 MHz. Sixteen sys_clk periods then last
  // 0.105 ns less than eleven vid_clk periods, so the offsets between the two
  // sources' edges move through every value in steps of about 0.1 ns within
  // 1.3 us, and each switch can be placed on the edge pair it is meant to test.
  realtime vid_half   = 6.7386;
  realtime vid_offset = 3.1173;

  logic sys_clk  = 1'b0;
  logic vid_clk  = 1'b0;
  logic scan_clk = 1'b0;

  // vid_clk stops low and restarts on the edges of its free-running wave,
  // so that the edge arithmetic below holds across a stop
  logic vid_wave    = 1'b0;
  logic vid_running = 1'b1;

  initial forever #(SYS_HALF) sys_clk = ~sys_clk;

  initial begin
    real value;

    if ($value$plusargs("vid_offset_ns=%f", value))
      vid_offset = value;
    if ($value$plusargs("vid_half_ns=%f", value))
      vid_half = value;
    #(vid_offset);
    forever begin
      #(vid_half);
      vid_wave = ~vid_wave;
      vid_clk  = vid_wave && vid_running;
    end
  end

  initial forever #(SCAN_HALF) scan_clk = ~scan_clk;

  // The models act on the falling edge of the source they follow. model_sel
  // changes only while both sources have the same level, so that the move
  // never makes an extra edge.
  logic model_sel = 1'b0;
  wire  model_clk = model_sel ? ~vid_clk : ~sys_clk;

  // The port budgets count from the mean clock arrival over every register
  // of the core clock, as sign-off measures it, so in a timed run the stream
  // and memory models follow each source delayed by the mean of the mode
  // that runs on it, which the timing tool measures at the run's corner
  // (+sys_clk_latency_ns in mode A, +vid_clk_latency_ns in mode B). The
  // bench's own ticks stay on the sources, where the switches are aimed.
  realtime sys_latency = 0.0;
  realtime vid_latency = 0.0;
  logic    models_late = 1'b0;
  logic    late_sys;
  logic    late_vid;
  logic    late_sel    = 1'b0;

  always @(sys_clk) late_sys <= #(sys_latency) ~sys_clk;
  always @(vid_clk) late_vid <= #(vid_latency) ~vid_clk;

  // The delayed models move once the source they leave has played out its
  // delay, at the next instant both delayed sources agree
  always @(model_sel) begin
    #(model_sel ? sys_latency : vid_latency);
    wait (late_sys === late_vid);
    late_sel = model_sel;
  end

  wire late_clk   = late_sel ? late_vid : late_sys;
  wire models_clk = models_late ? late_clk : model_clk;
  wire models_sel = models_late ? late_sel : model_sel;

  // Source 0 is sys_clk and source 1 is vid_clk. Each source rises first half
  // a period after it starts, and falls half a period after each rise.
  function automatic realtime clock_period(input logic source);
    return source ? 2.0 * vid_half : 2.0 * SYS_HALF;
  endfunction

  function automatic realtime edge_origin(input logic source, input logic falling);
    realtime origin;

    origin = source ? vid_offset + vid_half : SYS_HALF;
    return falling ? origin + clock_period(source) / 2.0 : origin;
  endfunction

  function automatic realtime nearest_edge(input logic source, input logic falling, input realtime when);
    realtime origin;
    realtime period;

    origin = edge_origin(source, falling);
    period = clock_period(source);
    return origin + $floor((when - origin) / period + 0.5) * period;
  endfunction

  function automatic realtime latest_edge(input logic source, input logic falling, input realtime when);
    realtime origin;
    realtime period;

    origin = edge_origin(source, falling);
    period = clock_period(source);
    return origin + $floor((when - origin) / period + ROUNDING) * period;
  endfunction

  function automatic string source_name(input logic source);
    return source ? "vid_clk" : "sys_clk";
  endfunction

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

  logic stream_hold = 1'b0;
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
    .model_clk     (models_clk),
    .model_sel     (models_sel),
    .rst_n         (rst_n),
    .gap_percent   (25),
    .hold          (stream_hold),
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
    .model_clk              (models_clk),
    .model_sel              (models_sel),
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
  // core_clk phase monitor
  // ==========================================================================

  wire core_clk = `CORE_CLK_NET;

  // Only the first short phases are reported one by one
  localparam int SHORT_REPORTS = 3;

  // With the layout's delays (+timed) the clock root's combiner rises and
  // falls at different speeds, so a phase at its output differs from the
  // source's half period. A timed run therefore only measures the shortest
  // phase against PULSE_LIMIT and prints it, and a step of its own judges
  // that figure. It holds each switch phase to the steady phase of its
  // own source at the same point, less the tolerance. The 10 ps default lies
  // far above the 0.1 ps rounding of the annotated delays and far below any
  // pulse that a gate could cut.
  logic    timed           = 1'b0;
  realtime phase_tolerance = ROUNDING;

  // Model clock latency
  // The delay starts just after a rise of sys_clk, in a low phase of the
  // models' clock, where the delayed clock is low too, so that no edge is
  // lost or repeated. The vid_clk line is not followed until a switch.
  initial begin
    real sys_value;
    real vid_value;

    wait (timed === 1'b1 && rst_n === 1'b1);
    if (!$value$plusargs("sys_clk_latency_ns=%f", sys_value) ||
        !$value$plusargs("vid_clk_latency_ns=%f", vid_value)) begin
      report_error("models", "no clock latency for the models in a timed run (+sys_clk_latency_ns, +vid_clk_latency_ns)");
    end else if (model_sel !== 1'b0 || sys_value < 0.0 || sys_value + 0.01 >= SYS_HALF ||
                 vid_value < 0.0 || vid_value + 0.01 >= vid_half) begin
      report_error("models", $sformatf("clock latency %0.4f ns on sys_clk and %0.4f ns on vid_clk at %0.4f ns, 0 to %0.4f and %0.4f ns expected",
                                       sys_value, vid_value, $realtime, SYS_HALF - 0.01, vid_half - 0.01));
    end else begin
      @(posedge sys_clk);
      #(sys_value + 0.01);
      sys_latency = sys_value;
      vid_latency = vid_value;
      models_late = 1'b1;
      $display("models: clock latency %0.4f ns on sys_clk and %0.4f ns on vid_clk, models delayed from %0.4f ns",
               sys_value, vid_value, $realtime);
    end
  end

  logic    started       = 1'b0;
  logic    edge_known    = 1'b0;
  realtime last_edge     = 0.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low  = 1.0e9;
  int      short_pulses  = 0;
  int      core_rises    = 0;

  // Shortest and longest phases outside the switches, by source
  realtime steady_high      [2] = '{1.0e9, 1.0e9};
  realtime steady_low       [2] = '{1.0e9, 1.0e9};
  realtime steady_high_most [2] = '{0.0, 0.0};
  realtime steady_low_most  [2] = '{0.0, 0.0};
  logic    running_sel          = 1'b0;

  // Phases and stops of core_clk within the switch in progress. Phases before
  // the stop belong to the old source, those after it to the new one.
  logic    in_switch     = 1'b0;
  logic    window_source = 1'b0;
  logic    window_target = 1'b0;
  realtime window_high   [2];
  realtime window_low    [2];
  int      window_stops  = 0;
  realtime stop_fall     = 0.0;
  realtime stop_rise     = 0.0;
  realtime drained_fall  = -1.0;
  realtime hold_fall     = -1.0;

  // Set through a drain without a switch, in which core_clk must not stop
  logic    watch_kept    = 1'b0;

  function automatic realtime stop_limit();
    return 1.5 * ((clock_period(1'b0) > clock_period(1'b1)) ? clock_period(1'b0) : clock_period(1'b1));
  endfunction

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
          if (short_pulses <= SHORT_REPORTS && !timed)
            report_error("core_clk", $sformatf("%s phase of %0.4f ns ends at %0.4f ns, the limit is %0.4f ns",
                                               core_clk ? "low" : "high", width, $realtime, PULSE_LIMIT));
        end

        if (watch_kept && core_clk === 1'b1 && width > stop_limit())
          report_error("withdraw", $sformatf("core_clk stopped for %0.4f ns in a drain without a switch", width));
        if (in_switch) begin
          if (core_clk === 1'b1 && width > stop_limit()) begin
            window_stops++;
            stop_fall     = last_edge;
            stop_rise     = $realtime;
            window_source = window_target;
          end else if (core_clk === 1'b0 && width < window_high[window_source]) begin
            window_high[window_source] = width;
          end else if (core_clk === 1'b1 && width < window_low[window_source]) begin
            window_low[window_source] = width;
          end
        end else if (started) begin
          if (core_clk === 1'b0 && width < steady_high[running_sel])
            steady_high[running_sel] = width;
          if (core_clk === 1'b0 && width > steady_high_most[running_sel])
            steady_high_most[running_sel] = width;
          if (core_clk === 1'b1 && width < steady_low[running_sel])
            steady_low[running_sel] = width;
          if (core_clk === 1'b1 && width > steady_low_most[running_sel])
            steady_low_most[running_sel] = width;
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
  // Handshake levels under cut hold checks
  // ==========================================================================

  // The constraints cut the hold checks from hold_sel, target_sel,
  // sys_enable, vid_enable and started into the first stages of their
  // synchronizers, some of which run on the same clock. That holds only while
  // each level, once changed, stays for at least HANDSHAKE_HOLD core_clk
  // cycles. Changes are followed from the first tick after each release of
  // reset, so that those of start-up count too, while a probe moved to rst_n
  // shows no change. The bench disarms the check before it asserts rst_n,
  // because core_clk stops in reset while the levels take their reset values.
  localparam int HANDSHAKE_HOLD   = 16;
  localparam int HANDSHAKE_LEVELS = 5;
  localparam int STARTED_LEVEL    = 4;

  // A space must follow each escaped name
  wire [HANDSHAKE_LEVELS-1:0] handshake_level = {`STARTED_NET , `TARGET_SEL_NET , `VID_ENABLE_NET ,
                                                 `SYS_ENABLE_NET , `HOLD_SEL_NET };

  int   handshake_hold       = HANDSHAKE_HOLD;
  int   handshake_changes    = 0;
  int   handshake_checked    = 0;
  int   handshake_shortest   = 1 << 30;
  int   handshake_releases   = 0;
  logic [HANDSHAKE_LEVELS-1:0] handshake_seen = 'x;
  int   handshake_last       [HANDSHAKE_LEVELS];
  int   handshake_count      [HANDSHAKE_LEVELS] = '{default: 0};
  int   handshake_since_reset [HANDSHAKE_LEVELS];
  logic handshake_armed      = 1'b0;

  always @(posedge model_clk)
    if (rst_n === 1'b1 && !handshake_armed) begin
      handshake_armed <= 1'b1;
      handshake_releases++;
    end

  function automatic string handshake_name(input int index);
    case (index)
      0:       return "hold_sel";
      1:       return "sys_enable";
      2:       return "vid_enable";
      3:       return "target_sel";
      default: return "started";
    endcase
  endfunction

  always @(handshake_level or handshake_armed) begin
    for (int index = 0; index < HANDSHAKE_LEVELS; index++) begin
      if (!handshake_armed) begin
        handshake_seen[index]        = handshake_level[index];
        handshake_last[index]        = -1;
        handshake_since_reset[index] = 0;
      end else if (handshake_level[index] !== handshake_seen[index]) begin
        if (handshake_level[index] !== 1'b0 && handshake_level[index] !== 1'b1)
          report_error("handshake", $sformatf("%s is %b", handshake_name(index), handshake_level[index]));
        if (handshake_last[index] >= 0) begin
          handshake_checked++;
          if (core_rises - handshake_last[index] < handshake_shortest)
            handshake_shortest = core_rises - handshake_last[index];
          if (core_rises - handshake_last[index] < handshake_hold)
            report_error("handshake", $sformatf("%s changed %0d core_clk cycles after its last change, %0d required",
                                                handshake_name(index), core_rises - handshake_last[index],
                                                handshake_hold));
        end
        handshake_changes++;
        handshake_count[index]++;
        handshake_since_reset[index]++;
        if (index == STARTED_LEVEL && handshake_since_reset[index] > 1)
          report_error("handshake", $sformatf("started changed %0d times after the release of reset, once allowed",
                                              handshake_since_reset[index]));
        handshake_seen[index] = handshake_level[index];
        handshake_last[index] = core_rises;
      end
    end
  end

  // stat_drained falls on the core_clk edge that lowers hold_sel
  always @(negedge stat_drained)
    if (in_switch && stat_drained === 1'b0 && drained_fall < 0.0)
      drained_fall = $realtime;

  // hold_sel falls on a core_clk edge from a rising edge of the old source.
  // The handshake probes can be moved for a bad input, this one stays.
  wire hold_sel = dut.\u_mode_control.hold_sel ;

  // Cycles that hold_sel was high before its last fall
  int hold_rise_cycle  = -1;
  int hold_high_cycles = -1;

  always @(hold_sel) begin
    if (hold_sel === 1'b1)
      hold_rise_cycle = core_rises;
    if (hold_sel === 1'b0 && hold_rise_cycle >= 0)
      hold_high_cycles = core_rises - hold_rise_cycle;
    if (in_switch && hold_sel === 1'b0 && hold_fall < 0.0)
      hold_fall = $realtime;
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

  // Two frames of eight tiles without a fault, for the switch from a stopped
  // source
  string        stopped_case = "malformed.p7";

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

  task automatic follow_clock_sel(input logic target, input int limit, input string bound);
    int start;

    start = ticks;
    while (stat_clock_sel !== target) begin
      @(stat_clock_sel or posedge model_clk);
      if (ticks - start > limit)
        stop_run($sformatf("stat_clock_sel did not become %b%s", target, bound));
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

  localparam int SWITCH_COUNT = 18;
  localparam int SWITCH_MAX   = 20;

  // Cycles of the old source after a clk_sel change on its falling edge, with
  // the block drained, until the core lowers hold_sel after its two
  // synchronizer stages and the state register
  localparam real HOLD_CYCLES = 2.5;

  // The same for a change by clk_sel alone with nothing outstanding: the two
  // stages, the RUN cycle that sees the change, three cycles of DRAIN and the
  // DRAINED cycle that samples clk_sel again
  localparam real SELECT_HOLD_CYCLES = 6.5;

  // A change by clk_sel alone with nothing outstanding is decided on its value
  // in the fourth cycle after the change. Withdrawn by then it gives a drain
  // without a switch, withdrawn later a switch and a switch back. The switch
  // back begins once hold_sel has been high for BACK_CYCLES.
  localparam int DECISION_CYCLES = 4;
  localparam int BACK_CYCLES     = 16;

  // Bound on each wait for stat_clock_sel after a withdrawn change, in ticks.
  // A switch with its 16 settling cycles takes some 45.
  localparam int WITHDRAW_LIMIT = 200;

  // Cycles of the old source from the rising edge that lowers hold_sel to the
  // falling edge that closes the old gate: two falling-edge stages and the
  // enable register. hold_sel leaves a core_clk register, so it reaches the
  // first stage late by the core's insertion delay. Where that passes the
  // first falling edge, the gate closes one edge later.
  localparam real GATE_CYCLES      = 2.5;
  localparam real GATE_CYCLES_LATE = 3.5;

  // The new side samples the old gate's enable on its falling edges after the
  // closing edge, and hold_sel after the rising edge that launched it.
  typedef enum int {EDGE_CLOSE, EDGE_HOLD, EDGE_NONE} edge_kind_t;

  // Switches with drain_req, by clk_sel alone, of a withdrawn change of
  // clk_sel, the switch back that follows such a change, and a switch with
  // drain_req to a source that starts with the change
  typedef enum int {KIND_DRAIN, KIND_SELECT, KIND_WITHDRAWN, KIND_BACK, KIND_STOPPED} switch_kind_t;

  localparam realtime CLOSE_LIMIT = 0.5;
  localparam int      AIM_TICKS   = 160;

  int         switch_count     = 0;
  int         drained_switches = 0;
  int         select_switches  = 0;
  int         withdrawn_from   [2] = '{0, 0};
  int         back_switches    = 0;
  int         kept_drains      = 0;
  int         mid_tile         = 0;
  int         mid_frame        = 0;
  int         with_outstanding = 0;
  int         writes_before    [SWITCH_MAX];
  int         writes_after_end [SWITCH_MAX];
  logic       expected_sel     = 1'b0;

  logic       switch_target    [SWITCH_MAX];
  switch_kind_t switch_kind    [SWITCH_MAX];
  edge_kind_t aim_edge         [SWITCH_MAX];
  realtime    aim_offset       [SWITCH_MAX];
  realtime    switch_high      [SWITCH_MAX][2];
  realtime    switch_low       [SWITCH_MAX][2];
  realtime    switch_stop      [SWITCH_MAX];
  realtime    close_offsets    [SWITCH_MAX];
  realtime    hold_offsets     [SWITCH_MAX];
  realtime    open_offsets     [SWITCH_MAX];
  realtime    switch_start     [SWITCH_MAX];

  // Gate closing after hold_sel, in cycles of the old source: as each switch
  // was aimed, as it came (0 where it was not measured), and as the next
  // switch from each source is aimed. The first switch from a source has
  // seen no closing and assumes the earlier edge.
  real        gate_assumed     [SWITCH_MAX];
  real        gate_cycles      [SWITCH_MAX];
  real        gate_expected    [2] = '{GATE_CYCLES, GATE_CYCLES};

  // Close edge pairs seen, by new source, edge pair and whether the old edge came first
  int         close_pairs      [2][2][2] = '{default: 0};
  realtime    closest_pair     [2][2][2] = '{default: 1.0e9};

  function automatic realtime magnitude(input realtime value);
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic string signed_ns(input realtime value);
    return $sformatf("%s%0.4f ns", (value < -ROUNDING) ? "-" : "+", magnitude(value));
  endfunction

  function automatic string phase_ns(input realtime value);
    return (value < 1.0e9) ? $sformatf("%0.4f ns", value) : "none";
  endfunction

  function automatic string phase_text(input logic source, input realtime high, input realtime low);
    return $sformatf("%s high %s low %s", source_name(source), phase_ns(high), phase_ns(low));
  endfunction

  function automatic string pair_name(input logic target, input edge_kind_t edge_kind, input logic old_first);
    string old_edge;
    string new_edge;

    old_edge = {source_name(!target), (edge_kind == EDGE_HOLD) ? " rise" : " fall"};
    new_edge = {source_name(target), " fall"};
    return $sformatf("%s to %s, %s: %s just before %s", source_name(!target), source_name(target),
                     (edge_kind == EDGE_HOLD) ? "hold_sel" : "gate closing",
                     old_first ? old_edge : new_edge, old_first ? new_edge : old_edge);
  endfunction

  // Waits on the old source until a clk_sel change puts the aimed edge pair
  // nearest the wanted offset, with its sign and within CLOSE_LIMIT if any
  // tick can, and returns the offset that the change should give.
  task automatic aim_switch(input logic target, input edge_kind_t edge_kind, input realtime wanted,
                            output realtime predicted);
    realtime period;
    realtime start;
    realtime edge_time;
    realtime offset;
    realtime error;
    realtime best_error;
    int      best_wait;
    logic    fits;
    logic    best_fits;

    period = clock_period(!target);
    start  = $realtime;
    if (magnitude(start - latest_edge(!target, 1'b1, start)) > ROUNDING)
      report_error("aim", $sformatf("%0.4f ns is no falling edge of %s", start, source_name(!target)));

    best_error = 1.0e9;
    best_fits  = 1'b0;
    best_wait  = 0;
    predicted  = 0.0;
    for (int waited = 0; waited < AIM_TICKS; waited++) begin
      edge_time = start + period * (waited + HOLD_CYCLES + ((edge_kind == EDGE_CLOSE) ? gate_expected[!target] : 0.0));
      offset    = nearest_edge(target, 1'b1, edge_time) - edge_time;
      error     = magnitude(offset - wanted);
      fits      = (offset > ROUNDING) == (wanted > 0.0) && magnitude(offset) > ROUNDING
                  && magnitude(offset) <= CLOSE_LIMIT;
      if ((fits && !best_fits) || (fits == best_fits && error < best_error)) begin
        best_error = error;
        best_fits  = fits;
        best_wait  = waited;
        predicted  = offset;
      end
    end
    repeat (best_wait) tick();
  endtask

  task automatic open_window();
    window_high   = '{1.0e9, 1.0e9};
    window_low    = '{1.0e9, 1.0e9};
    window_target = switch_target[switch_count];
    window_source = !window_target;
    window_stops  = 0;
    drained_fall = -1.0;
    hold_fall    = -1.0;
    in_switch    = 1'b1;
  endtask

  // Edges at the same instant have no order and count for neither side
  task automatic note_pair(input logic target, input edge_kind_t edge_kind, input realtime offset);
    if (magnitude(offset) > ROUNDING && magnitude(offset) <= CLOSE_LIMIT + ROUNDING) begin
      close_pairs[target][edge_kind][offset > 0.0]++;
      if (magnitude(offset) < closest_pair[target][edge_kind][offset > 0.0])
        closest_pair[target][edge_kind][offset > 0.0] = magnitude(offset);
    end
  endtask

  // The edges of the switch follow from where core_clk stopped and restarted
  task automatic close_window(input int index);
    logic    target;
    logic    old_source;
    realtime close_edge;
    realtime hold_edge;
    realtime open_edge;
    realtime period;
    realtime close_offset;
    realtime hold_offset;
    realtime open_offset;
    realtime aimed;
    real     hold_cycles;
    string   aim_text;

    in_switch          = 1'b0;
    running_sel        = switch_target[index];
    switch_high[index] = window_high;
    switch_low[index]  = window_low;
    switch_stop[index] = -1.0;
    target             = switch_target[index];
    old_source         = !target;

    if (window_stops != 1) begin
      report_error("switch", $sformatf("core_clk stopped %0d times in switch %0d, once expected",
                                       window_stops, index + 1));
      return;
    end

    period     = clock_period(old_source);
    close_edge = latest_edge(old_source, 1'b1, stop_fall);
    open_edge  = latest_edge(target, 1'b0, stop_rise) - clock_period(target) / 2.0;

    // Gate closing, counted from the old source's rise that lowered hold_sel
    if (hold_fall < 0.0) begin
      report_error("switch", $sformatf("hold_sel did not fall in switch %0d", index + 1));
      hold_edge = close_edge - GATE_CYCLES * period;
    end else begin
      hold_edge = latest_edge(old_source, 1'b0, hold_fall);
      if (magnitude(close_edge - hold_edge - GATE_CYCLES * period) <= ROUNDING)
        gate_cycles[index] = GATE_CYCLES;
      else if (magnitude(close_edge - hold_edge - GATE_CYCLES_LATE * period) <= ROUNDING)
        gate_cycles[index] = GATE_CYCLES_LATE;
      else
        report_error("switch", $sformatf("switch %0d: the old gate closed %0.2f cycles after hold_sel fell, %0.1f or %0.1f expected",
                                         index + 1, (close_edge - hold_edge) / period, GATE_CYCLES, GATE_CYCLES_LATE));
      if (gate_cycles[index] > 0.0)
        gate_expected[old_source] = gate_cycles[index];
    end

    if (switch_kind[index] inside {KIND_DRAIN, KIND_STOPPED}) begin
      if (drained_fall < 0.0)
        report_error("switch", $sformatf("stat_drained did not fall in switch %0d", index + 1));
      else if (hold_fall >= 0.0 && magnitude(latest_edge(old_source, 1'b0, drained_fall) - hold_edge) > ROUNDING)
        report_error("switch", $sformatf("switch %0d: stat_drained fell after the %s rise at %0.4f ns, hold_sel after the one at %0.4f ns",
                                         index + 1, source_name(old_source), latest_edge(old_source, 1'b0, drained_fall),
                                         hold_edge));
    end

    // Start of the switch after the clk_sel change, or after the end of the
    // switch that a switch back follows
    if (switch_kind[index] != KIND_SELECT && switch_kind[index] != KIND_BACK) begin
      hold_cycles = (switch_kind[index] == KIND_WITHDRAWN) ? SELECT_HOLD_CYCLES : HOLD_CYCLES;
      if (hold_fall >= 0.0 && magnitude(hold_edge - switch_start[index] - hold_cycles * period) > ROUNDING)
        report_error("switch", $sformatf("switch %0d: hold_sel fell %0.2f cycles after clk_sel changed, %0.1f expected",
                                         index + 1, (hold_edge - switch_start[index]) / period, hold_cycles));
    end
    if (switch_kind[index] == KIND_BACK && hold_fall >= 0.0 && hold_high_cycles != BACK_CYCLES)
      report_error("switch", $sformatf("switch %0d: hold_sel fell %0d core_clk cycles after the switch before it ended, %0d expected",
                                       index + 1, hold_high_cycles, BACK_CYCLES));

    close_offset = nearest_edge(target, 1'b1, close_edge) - close_edge;
    hold_offset  = nearest_edge(target, 1'b1, hold_edge) - hold_edge;
    open_offset  = nearest_edge(old_source, 1'b1, open_edge) - open_edge;
    note_pair(target, EDGE_CLOSE, close_offset);
    note_pair(target, EDGE_HOLD, hold_offset);
    switch_stop[index]   = stop_rise - stop_fall;
    close_offsets[index] = close_offset;
    hold_offsets[index]  = hold_offset;
    open_offsets[index]  = open_offset;

    // A switch placed at the gate closing can only be held to its place when
    // the gate closed as the aim assumed
    aim_text = "";
    if (aim_edge[index] != EDGE_NONE) begin
      aimed    = (aim_edge[index] == EDGE_CLOSE) ? close_offset : hold_offset;
      aim_text = $sformatf(", placed for %s at %s", signed_ns(aim_offset[index]),
                           (aim_edge[index] == EDGE_CLOSE) ? "the gate closing" : "hold_sel");
      if (aim_edge[index] == EDGE_CLOSE && gate_cycles[index] != gate_assumed[index])
        aim_text = $sformatf("%s %0.1f cycles after hold_sel, came at %s", aim_text, gate_assumed[index],
                             signed_ns(aimed));
      else if (magnitude(aimed - aim_offset[index]) > ROUNDING)
        report_error("switch", $sformatf("switch %0d was placed for %s at %s and came at %s",
                                         index + 1, signed_ns(aim_offset[index]),
                                         (aim_edge[index] == EDGE_CLOSE) ? "the gate closing" : "hold_sel",
                                         signed_ns(aimed)));
    end

    if (hold_fall >= 0.0 && switch_kind[index] == KIND_BACK)
      $display("switch %0d start: hold_sel fell %0d core_clk cycles after switch %0d ended", index + 1,
               hold_high_cycles, index);
    else if (hold_fall >= 0.0 && switch_start[index] >= 0.0)
      $display("switch %0d start: hold_sel fell %0.1f cycles of %s after clk_sel changed", index + 1,
               (hold_edge - switch_start[index]) / period, source_name(old_source));
    if (gate_cycles[index] > 0.0)
      $display("switch %0d gate: the %s gate closed %0.1f cycles after hold_sel fell", index + 1,
               source_name(old_source), gate_cycles[index]);
    $display("switch %0d phase: %s fall %0.4f ns closes its gate, nearest %s fall %s; hold_sel from %s rise %0.4f ns, nearest %s fall %s; %s fall %0.4f ns opens its gate, nearest %s fall %s",
             index + 1, source_name(old_source), close_edge, source_name(target), signed_ns(close_offset),
             source_name(old_source), hold_edge, source_name(target), signed_ns(hold_offset),
             source_name(target), open_edge, source_name(old_source), signed_ns(open_offset));
    $display("switch %0d core_clk: stopped %0.4f ns (fall %s, rise %s after the source edges), shortest phases %s, %s%s",
             index + 1, stop_rise - stop_fall, signed_ns(stop_fall - close_edge),
             signed_ns(stop_rise - open_edge - clock_period(target) / 2.0),
             phase_text(old_source, window_high[old_source], window_low[old_source]),
             phase_text(target, window_high[target], window_low[target]), aim_text);
  endtask

  function automatic string kind_text(input switch_kind_t kind);
    case (kind)
      KIND_DRAIN:     return "with drain_req";
      KIND_SELECT:    return "by clk_sel alone";
      KIND_WITHDRAWN: return "by a withdrawn change of clk_sel";
      KIND_STOPPED:   return "stopped since reset, by a withdrawn change of clk_sel with drain_req";
      default:        return "back";
    endcase
  endfunction

  function automatic string kind_label(input switch_kind_t kind);
    case (kind)
      KIND_DRAIN:     return "drain_req";
      KIND_SELECT:    return "clk_sel";
      KIND_WITHDRAWN: return "withdrawn";
      KIND_STOPPED:   return "stopped";
      default:        return "back";
    endcase
  endfunction

  task automatic note_switch(input logic target, input switch_kind_t kind, input string point);
    logic inside_tile;
    logic inside_frame;

    inside_tile  = source_tile_position != 3'd0;
    inside_frame = frames_started > frames_done;
    mid_tile         += int'(inside_tile);
    mid_frame        += int'(inside_frame);
    with_outstanding += int'(memory_outstanding > 0);
    writes_before[switch_count] = memory_data_count;
    switch_target[switch_count] = target;
    switch_kind[switch_count]   = kind;
    aim_edge[switch_count]      = EDGE_NONE;
    switch_start[switch_count]  = -1.0;
    gate_assumed[switch_count]  = gate_expected[!target];
    gate_cycles[switch_count]   = 0.0;
    $display("switch %0d to %s %s at %0.3f ns, %s: beat %0d, tile beat %0d, frames started %0d done %0d, %0d bursts outstanding, %0d data writes checked",
             switch_count + 1, source_name(target), kind_text(kind),
             $realtime, point, source_accepted, source_tile_position, frames_started, frames_done,
             memory_outstanding, memory_data_count);
  endtask

  task automatic switch_drained(input logic target, input string point, input edge_kind_t edge_kind,
                                input realtime wanted);
    realtime predicted;

    note_switch(target, KIND_DRAIN, point);
    drain_req = 1'b1;
    wait_drained(1'b1, "stat_drained did not rise");

    tick();
    aim_switch(target, edge_kind, wanted, predicted);
    aim_edge[switch_count]     = edge_kind;
    aim_offset[switch_count]   = predicted;
    switch_start[switch_count] = $realtime;
    open_window();
    clk_sel = target;
    move_models(target);
    wait_clock_sel(target);
    close_window(switch_count);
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

  // The block drains by itself, so the edges of this switch are not chosen.
  // The models move once stat_clock_sel shows the new clock, at least two
  // cycles before the ports reopen.
  task automatic switch_by_select(input logic target, input string point);
    note_switch(target, KIND_SELECT, point);
    open_window();
    clk_sel = target;
    follow_clock_sel(target, WAIT_LIMIT, "");
    close_window(switch_count);
    move_models(target);
    expected_sel = target;

    writes_after_end[switch_count] = memory_data_count;
    switch_count++;
    select_switches++;
  endtask

  // Stream held at a tile boundary until no burst has been outstanding or
  // offered for QUIET_TICKS ticks
  localparam int QUIET_TICKS = 32;

  task automatic hold_stream();
    int quiet;

    stream_hold = 1'b1;
    quiet       = 0;
    for (int waited = 0; quiet < QUIET_TICKS; waited++) begin
      tick();
      if (memory_outstanding == 0 && m_axi_awvalid === 1'b0 && m_axi_wvalid === 1'b0 && s_axis_tvalid === 1'b0)
        quiet++;
      else
        quiet = 0;
      if (waited > WAIT_LIMIT)
        stop_run("the ports did not go quiet with the stream held");
    end
  endtask

  // A change of clk_sel by itself, withdrawn after more than DECISION_CYCLES
  // cycles of the old source with nothing outstanding. The block switches,
  // and then switches back with its ports closed. Both switches take the
  // checks of any other switch.
  task automatic switch_withdrawn(input logic target, input string point, input int cycles);
    logic old_sel;
    string bound;

    old_sel = !target;
    bound   = $sformatf(" within %0d cycles of a change withdrawn after %0d", WITHDRAW_LIMIT, cycles);
    hold_stream();
    note_switch(target, KIND_WITHDRAWN, $sformatf("%s, withdrawn after %0d cycles", point, cycles));
    switch_start[switch_count] = $realtime;
    open_window();
    clk_sel = target;

    // A burst issued up to the decision would move it later
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      tick();
      if (memory_outstanding != 0 || m_axi_awvalid !== 1'b0)
        report_error("withdraw", $sformatf("a burst is outstanding or offered %0d cycles after the change of clk_sel, none expected",
                                           cycle));
    end
    clk_sel = old_sel;

    follow_clock_sel(target, WITHDRAW_LIMIT, bound);
    close_window(switch_count);
    expected_sel = target;
    writes_after_end[switch_count] = memory_data_count;
    switch_count++;
    withdrawn_from[old_sel]++;

    // Switch back
    note_switch(old_sel, KIND_BACK, "clk_sel withdrawn");
    open_window();
    move_models(target);
    follow_clock_sel(old_sel, WITHDRAW_LIMIT, bound);
    close_window(switch_count);
    move_models(old_sel);
    expected_sel = old_sel;
    writes_after_end[switch_count] = memory_data_count;
    switch_count++;
    back_switches++;
    stream_hold = 1'b0;
  endtask

  // While a drain without a switch is watched, hold_sel and stat_clock_sel
  // must keep their levels
  always @(stat_clock_sel or hold_sel) begin
    if (watch_kept && (stat_clock_sel !== expected_sel || hold_sel !== 1'b1)) begin
      report_error("withdraw", $sformatf("stat_clock_sel %b and hold_sel %b in a drain without a switch, %b and 1 expected",
                                         stat_clock_sel, hold_sel, expected_sel));
      watch_kept = 1'b0;
    end
  end

  // Consecutive ticks with the input closed that show the drain
  localparam int DRAIN_CLOSED = 4;

  // A change of clk_sel by itself, withdrawn after at most DECISION_CYCLES
  // cycles. The block drains, keeps its clock and reopens its input.
  task automatic drain_withdrawn(input logic target, input string point, input int cycles);
    int closed;
    int longest;
    int waited;

    $display("drain %0d toward %s by clk_sel alone at %0.3f ns, %s, withdrawn after %0d cycles: beat %0d, tile beat %0d, %0d bursts outstanding, %0d data writes checked",
             kept_drains + 1, source_name(target), $realtime, point, cycles, source_accepted, source_tile_position,
             memory_outstanding, memory_data_count);
    watch_kept = 1'b1;
    clk_sel    = target;
    closed     = 0;
    longest    = 0;
    for (waited = 1; waited <= cycles || longest < DRAIN_CLOSED || s_axis_tready !== 1'b1; waited++) begin
      tick();
      if (waited == cycles)
        clk_sel = !target;
      closed  = (s_axis_tready === 1'b0) ? closed + 1 : 0;
      longest = (closed > longest) ? closed : longest;
      if (waited > WAIT_LIMIT)
        stop_run("the input did not reopen after a withdrawn change of clk_sel");
    end
    repeat (2 * BACK_CYCLES) tick();
    if (watch_kept)
      $display("drain %0d: input closed for %0d cycles, reopened %0d cycles after the change, stat_clock_sel kept at %b",
               kept_drains + 1, longest, waited - 1, stat_clock_sel);
    watch_kept = 1'b0;
    kept_drains++;
  endtask

  // A change of clk_sel to vid_clk with the block drained, vid_clk stopped
  // since before the release of reset and started with the change, its
  // first rise in the same sys_clk cycle. The core commits the change before
  // the withdrawal reaches it, so the block switches to vid_clk and back.
  // The vid_clk side of the clock root leaves its reset only after hold_sel
  // has fallen, and must still follow the core's committed target.
  task automatic switch_from_stop(input string point, input int cycles);
    realtime rise;
    string   bound;
    int      waited;

    bound = $sformatf(" within %0d cycles of a change withdrawn after %0d", WITHDRAW_LIMIT, cycles);
    drain_req = 1'b1;
    wait_drained(1'b1, "stat_drained did not rise");

    // The first rise of vid_clk must come before the next rise of sys_clk
    tick();
    rise   = latest_edge(1'b1, 1'b0, $realtime) + clock_period(1'b1) - $realtime;
    waited = 0;
    while (rise <= ROUNDING || rise >= SYS_HALF - ROUNDING) begin
      tick();
      rise = latest_edge(1'b1, 1'b0, $realtime) + clock_period(1'b1) - $realtime;
      waited++;
      if (waited > AIM_TICKS)
        stop_run("no sys_clk fall with a vid_clk rise in the half period after it");
    end

    note_switch(1'b1, KIND_STOPPED, $sformatf("%s, vid_clk rises %0.4f ns after the change, withdrawn after %0d cycles",
                                             point, rise, cycles));
    switch_start[switch_count] = $realtime;
    open_window();
    clk_sel     = 1'b1;
    vid_running = 1'b1;
    repeat (cycles) tick();
    clk_sel = 1'b0;

    follow_clock_sel(1'b1, WITHDRAW_LIMIT, bound);
    close_window(switch_count);
    expected_sel = 1'b1;
    writes_after_end[switch_count] = memory_data_count;
    switch_count++;
    withdrawn_from[0]++;

    // Switch back
    note_switch(1'b0, KIND_BACK, "clk_sel withdrawn");
    open_window();
    move_models(1'b1);
    follow_clock_sel(1'b0, WITHDRAW_LIMIT, bound);
    close_window(switch_count);
    move_models(1'b0);
    expected_sel = 1'b0;
    writes_after_end[switch_count] = memory_data_count;
    switch_count++;
    back_switches++;

    wait_drained(1'b1, "stat_drained did not return after the switch back");
    repeat (3) tick();
    drain_req    = 1'b0;
    drain_window = 1'b0;
    wait_drained(1'b0, "stat_drained did not fall with drain_req");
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

  task automatic wait_frames(input int frames);
    int waited;

    waited = 0;
    while (frames_done < frames) begin
      tick();
      waited++;
      if (waited > 20 * WAIT_LIMIT)
        stop_run($sformatf("%0d of %0d frames written", frames_done, frames));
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
  // Reset and case end
  // ==========================================================================

  // Totals of the cases before the current one
  int earlier_frames      = 0;
  int earlier_case_frames = 0;
  int earlier_data        = 0;
  int earlier_case_data   = 0;
  int earlier_table       = 0;
  int earlier_case_table  = 0;

  // rst_n rises 1 ns after a falling edge of sys_clk, and the ports open on
  // sys_clk
  task automatic release_reset();
    repeat (12) tick();
    #(1.0);
    rst_n = 1'b1;

    for (int waited = 0; s_axis_tready !== 1'b1; waited++) begin
      tick();
      if (waited > 200)
        stop_run("the ports did not open after reset");
    end
    started = 1'b1;
    if (stat_clock_sel !== 1'b0)
      report_error("start-up", "stat_clock_sel is not 0 after start-up on sys_clk");
  endtask

  task automatic finish_case();
    for (int waited = 0;
         !(source_done && memory_data_count >= case_data && memory_table_count >= case_table
           && frames_done >= case_frames && memory_outstanding == 0);
         waited++) begin
      tick();
      if (waited > 20 * WAIT_LIMIT)
        stop_run("the case did not finish");
    end
    repeat (40) tick();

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
    if (stat_clock_sel !== expected_sel || stat_clock_sel !== clk_sel)
      report_error("end", $sformatf("stat_clock_sel %b, expected %b, clk_sel %b", stat_clock_sel, expected_sel, clk_sel));
    $display("case %s ends at %0.3f ns: %0d frames, %0d data writes, %0d table writes checked", case_name,
             $realtime, frames_done, memory_data_count, memory_table_count);
  endtask

  // vid_clk stops low before rst_n falls. The handshake check is disarmed
  // first and rearms at the first tick after the release.
  task automatic reset_with_vid_stopped(input string name);
    vid_running = 1'b0;
    wait (vid_clk === 1'b0);
    tick();
    #(1.0);
    started         = 1'b0;
    handshake_armed = 1'b0;
    rst_n           = 1'b0;

    earlier_frames      += frames_done;
    earlier_case_frames += case_frames;
    earlier_data        += memory_data_count;
    earlier_case_data   += case_data;
    earlier_table       += memory_table_count;
    earlier_case_table  += case_table;
    frames_done    = 0;
    frames_started = 0;
    case_name      = name;
    load_case();

    release_reset();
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
    real tolerance;

    errors = 0;
    timed  = $test$plusargs("timed");
    if (timed)
      phase_tolerance = 0.010;
    if ($value$plusargs("phase_tolerance_ns=%f", tolerance))
      phase_tolerance = tolerance;
    $display("phase rule: %s %0.4f ns, no switch phase shorter than its source's steady phase less %0.4f ns",
             timed ? "shortest phase measured against" : "no phase shorter than", PULSE_LIMIT, phase_tolerance);
    void'($value$plusargs("handshake_hold=%d", handshake_hold));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("case=%s", case_name));
    load_case();
    #0;
    $display("sys_clk period %0.4f ns, vid_clk period %0.4f ns from %0.4f ns", clock_period(1'b0),
             clock_period(1'b1), vid_offset);

    // Reset with both sources running
    release_reset();

    // Eleven switches on request, each placed on a close edge pair, and one
    // by clk_sel alone. Every pair is taken with each source first in both
    // directions, at the gate closing also 0.05 ns and 0.4 ns apart. Between
    // them come two withdrawn changes of clk_sel that each give a switch and
    // a switch back, one from each source, withdrawn in the first cycle after
    // the decision and after the switch has begun. A third change, withdrawn
    // in the last cycle before the decision, gives a drain without a switch.
    wait_beats(8);
    wait_new_write();
    wait_tile_beat(3, 6);
    switch_drained(1'b1, "mid-tile", EDGE_CLOSE, 0.05);

    wait_beats(16);
    wait_new_write();
    wait_outstanding(2);
    switch_drained(1'b0, "bursts outstanding", EDGE_CLOSE, 0.05);

    wait_beats(20);
    wait_new_write();
    switch_withdrawn(1'b1, "stream held at a tile boundary", DECISION_CYCLES + 1);

    wait_beats(24);
    wait_new_write();
    wait_tile_beat(0, 0);
    switch_drained(1'b1, "tile boundary", EDGE_CLOSE, -0.05);

    wait_beats(32);
    wait_new_write();
    wait_mid_burst();
    switch_by_select(1'b0, "W beats in progress");

    wait_beats(36);
    wait_new_write();
    wait_outstanding(2);
    drain_withdrawn(1'b1, "bursts outstanding", DECISION_CYCLES);

    wait_beats(40);
    wait_new_write();
    wait_tile_beat(1, 1);
    switch_drained(1'b1, "after the first beat of a tile", EDGE_HOLD, 0.25);

    wait_beats(44);
    wait_new_write();
    switch_withdrawn(1'b0, "stream held at a tile boundary", 8);

    wait_beats(48);
    wait_new_write();
    wait_outstanding(3);
    switch_drained(1'b0, "bursts outstanding", EDGE_CLOSE, -0.05);

    wait_beats(56);
    wait_new_write();
    wait_tile_beat(6, 7);
    switch_drained(1'b1, "late in a tile", EDGE_HOLD, -0.25);

    wait_beats(64);
    wait_new_write();
    wait_tile_beat(3, 6);
    switch_drained(1'b0, "mid-tile", EDGE_HOLD, 0.25);

    wait_beats(72);
    wait_new_write();
    wait_outstanding(2);
    switch_drained(1'b1, "bursts outstanding", EDGE_CLOSE, 0.4);

    wait_beats(80);
    wait_new_write();
    wait_tile_beat(0, 0);
    switch_drained(1'b0, "tile boundary", EDGE_HOLD, -0.25);

    wait_beats(88);
    wait_new_write();
    wait_mid_burst();
    switch_drained(1'b1, "W beats in progress", EDGE_CLOSE, -0.4);

    wait_beats(100);
    wait_new_write();
    wait_outstanding(1);
    switch_drained(1'b0, "stream sent, last frame in flight", EDGE_CLOSE, 0.4);
    finish_case();

    // A reset of its own with vid_clk stopped, a frame on sys_clk, then a
    // change to vid_clk with the block drained. vid_clk starts with the
    // change, which is withdrawn a cycle later.
    reset_with_vid_stopped(stopped_case);
    wait_frames(1);
    switch_from_stop("after the first frame", 1);
    finish_case();

    // Final checks
    if (short_pulses > SHORT_REPORTS && !timed)
      report_error("core_clk", $sformatf("%0d phases shorter than %0.4f ns in all, the shortest %0.4f ns",
                                         short_pulses, PULSE_LIMIT,
                                         (shortest_high < shortest_low) ? shortest_high : shortest_low));

    // Coverage of the switch points
    if (switch_count != SWITCH_COUNT || select_switches < 1)
      report_error("coverage", $sformatf("%0d switches, %0d without drain_req, %0d expected",
                                         switch_count, select_switches, SWITCH_COUNT));
    if (withdrawn_from[0] < 1 || withdrawn_from[1] < 1 || back_switches != withdrawn_from[0] + withdrawn_from[1]
        || kept_drains < 1)
      report_error("coverage", $sformatf("switches of a withdrawn change from sys_clk %0d, from vid_clk %0d, back %0d, drains without a switch %0d",
                                         withdrawn_from[0], withdrawn_from[1], back_switches, kept_drains));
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

    // Coverage of the close edge pairs
    for (int target = 0; target < 2; target++) begin
      for (int edge_kind = EDGE_CLOSE; edge_kind <= EDGE_HOLD; edge_kind++) begin
        for (int old_first = 1; old_first >= 0; old_first--) begin
          if (close_pairs[target][edge_kind][old_first] == 0)
            report_error("coverage", $sformatf("no switch %s by %0.1f ns or less",
                                               pair_name(target, edge_kind_t'(edge_kind), old_first), CLOSE_LIMIT));
        end
      end
    end

    if (errors > 0)
      $fatal(1, "%0d errors", errors);
    $finish;
  end

  // ==========================================================================
  // Switch phases against the steady phases
  // ==========================================================================

  // Counted apart from errors, because the checks run in the final block,
  // after a stopped run too
  int phase_faults = 0;

  function automatic void check_phase(input string label, input logic source, input logic high,
                                      input realtime width);
    realtime steady;

    steady = high ? steady_high[source] : steady_low[source];
    if (width >= 1.0e9)
      return;
    if (steady >= 1.0e9) begin
      phase_faults++;
      $display("ERROR, core_clk: %s has a %s %s phase of %0.4f ns, and %s never ran steady",
               label, source_name(source), high ? "high" : "low", width, source_name(source));
    end else if (width < steady - phase_tolerance) begin
      phase_faults++;
      $display("ERROR, core_clk: %s has a %s %s phase of %0.4f ns, %0.4f ns shorter than the steady %0.4f ns (tolerance %0.4f ns)",
               label, source_name(source), high ? "high" : "low", width, steady - width, steady, phase_tolerance);
    end
  endfunction

  // Smallest difference between a switch phase and its source's steady phase
  function automatic realtime phase_margin(input realtime highs [2], input realtime lows [2]);
    realtime margin;

    margin = 1.0e9;
    for (int source = 0; source < 2; source++) begin
      if (highs[source] < 1.0e9 && steady_high[source] < 1.0e9 && highs[source] - steady_high[source] < margin)
        margin = highs[source] - steady_high[source];
      if (lows[source] < 1.0e9 && steady_low[source] < 1.0e9 && lows[source] - steady_low[source] < margin)
        margin = lows[source] - steady_low[source];
    end
    return margin;
  endfunction

  // ==========================================================================
  // Result
  // ==========================================================================

  final begin
    realtime shortest;
    realtime spread;
    realtime fewest_high [2];
    realtime fewest_low  [2];
    int      pairs_seen;
    int      steady_faults;
    string   pulse_text;
    string   steady_text;
    string   closings;
    string   levels_text;
    int      handshake_least [HANDSHAKE_LEVELS];

    shortest   = (shortest_high < shortest_low) ? shortest_high : shortest_low;
    pairs_seen = 0;

    // Steady phases must agree, or a glitch outside the switches would lower the reference
    for (int source = 0; source < 2; source++) begin
      spread = steady_high_most[source] - steady_high[source];
      if (steady_low_most[source] - steady_low[source] > spread)
        spread = steady_low_most[source] - steady_low[source];
      if (steady_high[source] < 1.0e9 && steady_low[source] < 1.0e9 && spread > phase_tolerance) begin
        phase_faults++;
        $display("ERROR, core_clk: steady %s phases vary by %0.4f ns, high %0.4f to %0.4f ns, low %0.4f to %0.4f ns",
                 source_name(source), spread, steady_high[source], steady_high_most[source],
                 steady_low[source], steady_low_most[source]);
      end
    end

    fewest_high = '{1.0e9, 1.0e9};
    fewest_low  = '{1.0e9, 1.0e9};
    for (int index = 0; index < switch_count; index++) begin
      for (int source = 0; source < 2; source++) begin
        check_phase($sformatf("switch %0d", index + 1), source, 1'b1, switch_high[index][source]);
        check_phase($sformatf("switch %0d", index + 1), source, 1'b0, switch_low[index][source]);
        if (switch_high[index][source] < fewest_high[source])
          fewest_high[source] = switch_high[index][source];
        if (switch_low[index][source] < fewest_low[source])
          fewest_low[source] = switch_low[index][source];
      end
    end
    if (in_switch) begin
      for (int source = 0; source < 2; source++) begin
        check_phase($sformatf("switch %0d, unfinished,", switch_count + 1), source, 1'b1, window_high[source]);
        check_phase($sformatf("switch %0d, unfinished,", switch_count + 1), source, 1'b0, window_low[source]);
      end
    end
    steady_faults = phase_faults;

    $display("switches %0d (%0d with drain_req, %0d by clk_sel, %0d of withdrawn changes, %0d back), drains without a switch %0d, mid-tile %0d, mid-frame %0d, with bursts outstanding %0d",
             switch_count, drained_switches, select_switches, withdrawn_from[0] + withdrawn_from[1], back_switches,
             kept_drains, mid_tile, mid_frame, with_outstanding);
    $display("frames %0d of %0d, data writes %0d of %0d, table writes %0d of %0d, core_clk cycles %0d",
             earlier_frames + frames_done, earlier_case_frames + case_frames, earlier_data + memory_data_count,
             earlier_case_data + case_data, earlier_table + memory_table_count, earlier_case_table + case_table,
             core_rises);
    $display("cycles of the old source from the hold_sel rise to the closing fall");
    $display("offsets of the other source's nearest falling edge from the closing fall, the hold_sel rise and the opening fall");
    $display("shortest phases of the old and the new source in each switch, and the least margin to their steady phases");
    $display("switch  kind       from     closes  gate closing   hold_sel       gate opening   stopped     old high   old low    new high   new low    margin");
    for (int index = 0; index < switch_count; index++) begin
      if (switch_stop[index] < 0.0)
        $display("%6d  %-9s  %s  no single stop of core_clk", index + 1, kind_label(switch_kind[index]),
                 source_name(!switch_target[index]));
      else
        $display("%6d  %-9s  %s  %-6s  %-13s  %-13s  %-13s  %7.3f ns  %-9s  %-9s  %-9s  %-9s  %s", index + 1,
                 kind_label(switch_kind[index]), source_name(!switch_target[index]),
                 (gate_cycles[index] > 0.0) ? $sformatf("%0.1f", gate_cycles[index]) : "-",
                 signed_ns(close_offsets[index]), signed_ns(hold_offsets[index]),
                 signed_ns(open_offsets[index]), switch_stop[index],
                 phase_ns(switch_high[index][!switch_target[index]]), phase_ns(switch_low[index][!switch_target[index]]),
                 phase_ns(switch_high[index][switch_target[index]]), phase_ns(switch_low[index][switch_target[index]]),
                 signed_ns(phase_margin(switch_high[index], switch_low[index])));
    end
    for (int source = 0; source < 2; source++) begin
      closings = "";
      for (int index = 0; index < switch_count; index++) begin
        if (switch_target[index] != source && gate_cycles[index] > 0.0)
          closings = {closings, $sformatf(" %0.1f", gate_cycles[index])};
      end
      $display("gate closing after hold_sel, switches from %s:%s cycles", source_name(source),
               (closings == "") ? " no" : closings);
    end
    for (int target = 0; target < 2; target++) begin
      for (int edge_kind = EDGE_CLOSE; edge_kind <= EDGE_HOLD; edge_kind++) begin
        for (int old_first = 1; old_first >= 0; old_first--) begin
          pairs_seen += int'(close_pairs[target][edge_kind][old_first] > 0);
          if (close_pairs[target][edge_kind][old_first] > 0)
            $display("close edges, %s: %0d switches, closest %0.4f ns", pair_name(target, edge_kind_t'(edge_kind), old_first),
                     close_pairs[target][edge_kind][old_first], closest_pair[target][edge_kind][old_first]);
          else
            $display("close edges, %s: no switch", pair_name(target, edge_kind_t'(edge_kind), old_first));
        end
      end
    end
    // Duty-cycle distortion is the high phase less the low phase
    for (int source = 0; source < 2; source++) begin
      if (steady_high[source] < 1.0e9 && steady_low[source] < 1.0e9)
        $display("steady %s at core_clk: high %0.4f ns, low %0.4f ns, duty cycle %0.2f%%, distortion %s",
                 source_name(source), steady_high[source], steady_low[source],
                 100.0 * steady_high[source] / (steady_high[source] + steady_low[source]),
                 signed_ns(steady_high[source] - steady_low[source]));
      else
        $display("steady %s at core_clk: none seen", source_name(source));
    end
    // The first change of each level has no hold before it
    if (handshake_checked > 0)
      $display("handshake: %0d changes checked, shortest hold %0d core_clk cycles, %0d required",
               handshake_checked, handshake_shortest, handshake_hold);
    else
      $display("handshake: 0 changes checked, %0d required", handshake_hold);
    if (handshake_checked < 2 * SWITCH_COUNT) begin
      phase_faults++;
      $display("ERROR, handshake: %0d of %0d changes of the handshake levels checked, at least %0d expected",
               handshake_checked, handshake_changes, 2 * SWITCH_COUNT);
    end

    // Changes of each level from the releases of reset. hold_sel falls and
    // rises in each switch, and started rises once after each release.
    handshake_least = '{2 * SWITCH_COUNT, SWITCH_COUNT, SWITCH_COUNT, SWITCH_COUNT, handshake_releases};
    levels_text     = "";
    for (int index = 0; index < HANDSHAKE_LEVELS; index++)
      levels_text = {levels_text, $sformatf("%s %s %0d", (index == 0) ? "" : ",", handshake_name(index),
                                            handshake_count[index])};
    $display("handshake changes:%s", levels_text);
    for (int index = 0; index < HANDSHAKE_LEVELS; index++) begin
      if (handshake_count[index] < handshake_least[index]) begin
        phase_faults++;
        $display("ERROR, handshake: %s changed %0d times, at least %0d expected", handshake_name(index),
                 handshake_count[index], handshake_least[index]);
      end
    end
    for (int source = 0; source < 2; source++)
      $display("shortest switch phases of %s: high %s, low %s", source_name(source), phase_ns(fewest_high[source]),
               phase_ns(fewest_low[source]));

    // Rules at the combiner's output
    pulse_text = $sformatf("pulse rule: shortest core_clk high %s, low %s against %0.4f ns, ",
                           phase_ns(shortest_high), phase_ns(shortest_low), PULSE_LIMIT);
    if (shortest_high >= 1.0e9 || shortest_low >= 1.0e9) begin
      phase_faults++;
      $display("%sno whole phase seen: FAIL", pulse_text);
    end else if (shortest < PULSE_LIMIT - ROUNDING && timed) begin
      $display("%s%0d phases under it, the shortest %0.1f ps under: not judged in a timed run", pulse_text,
               short_pulses, 1000.0 * (PULSE_LIMIT - shortest));
    end else if (shortest < PULSE_LIMIT - ROUNDING) begin
      phase_faults++;
      $display("%s%0d phases under it, the shortest %0.1f ps under: FAIL", pulse_text, short_pulses,
               1000.0 * (PULSE_LIMIT - shortest));
    end else
      $display("%spass", pulse_text);
    steady_text = "steady-phase rule:";
    for (int source = 0; source < 2; source++)
      steady_text = {steady_text, $sformatf(" %s high %s of steady %s, low %s of steady %s;", source_name(source),
                                            phase_ns(fewest_high[source]), phase_ns(steady_high[source]),
                                            phase_ns(fewest_low[source]), phase_ns(steady_low[source]))};
    $display("%s tolerance %0.2f ps, %0d faults: %s", steady_text, 1000.0 * phase_tolerance, steady_faults,
             (steady_faults == 0) ? "pass" : "FAIL");
    $display("handshakes while drained %0d", window_handshakes);
    if (errors == 0 && phase_faults == 0 && switch_count == SWITCH_COUNT) begin
      $display("SWITCH PASS: %0d switches, %0d of them back from withdrawn changes, drains without a switch %0d, %0d of 8 close edge pairs, %0d frames, shortest pulse %0.4f ns%s",
               switch_count, back_switches, kept_drains, pairs_seen, earlier_frames + frames_done, shortest,
               timed ? ", switch phases within the steady ones" : "");
    end else begin
      $display("SWITCH FAIL: %0d errors, %0d phase faults, %0d switches, %0d of 8 close edge pairs, %0d frames, shortest pulse %0.4f ns",
               errors, phase_faults, switch_count, pairs_seen, earlier_frames + frames_done, shortest);
      $error("switch run failed");
    end
  end

endmodule

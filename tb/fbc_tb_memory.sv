// ----------------------------------------------------------------------------
// fbc_tb_memory.sv : AXI4 write memory and write checker
// ----------------------------------------------------------------------------

// The memory acts on the falling edge of the subsystem clock, as the source
// does. W beats may arrive ahead of their address, so beats and addresses
// wait in two queues and are paired in order.

module fbc_tb_memory
  import fbc_tb_pkg::*;
(
  input  logic         model_clk,
  input  logic         model_sel,
  input  logic         rst_n,

  // Stall and response settings
  input  int           aw_stall_percent,
  input  int           w_stall_percent,
  input  int           long_stalls,
  input  int           long_stall_cycles,
  input  int           long_stall_first,
  input  int           long_stall_every,
  input  int           b_latency_min,
  input  int           b_latency_max,
  input  int           error_response_at,

  // Write port of the block
  input  logic [31:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic [2:0]   m_axi_awsize,
  input  logic [1:0]   m_axi_awburst,
  input  logic         m_axi_awvalid,
  output logic         m_axi_awready,
  input  logic [127:0] m_axi_wdata,
  input  logic [15:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,
  input  logic         m_axi_wvalid,
  output logic         m_axi_wready,
  output logic [1:0]   m_axi_bresp,
  output logic         m_axi_bvalid,
  input  logic         m_axi_bready,

  // Progress
  output int           data_count,
  output int           table_count,
  output int           outstanding,
  output int           handshakes,
  output int           unpaired_beats,
  output logic         data_mid_burst,
  output logic         error_response_offered,
  output logic         error_response_sent
);

  localparam int MAX_OUTSTANDING = 6;

  // ---------------------------------------------------------------------------
  // Expected writes
  // ---------------------------------------------------------------------------

  logic [159:0] expected_data  [MAX_DATA];
  logic [63:0]  expected_table [MAX_TABLE];
  int           expected_data_count  = 0;
  int           expected_table_count = 0;
  string        case_name = "none";

  int data_seen;
  int table_seen;

  task automatic load(input string name, input string data_path, input int data_writes,
                      input string table_path, input int table_writes);
    int handle;

    handle = $fopen(data_path, "r");
    if (handle == 0)
      report_error("memory", $sformatf("missing data file %s", data_path));
    else
      $fclose(handle);
    handle = $fopen(table_path, "r");
    if (handle == 0)
      report_error("memory", $sformatf("missing table file %s", table_path));
    else
      $fclose(handle);

    if (data_writes > MAX_DATA || table_writes > MAX_TABLE) begin
      report_error("memory", $sformatf("%s has %0d data and %0d table writes, the bench takes %0d and %0d",
                                       name, data_writes, table_writes, MAX_DATA, MAX_TABLE));
      return;
    end

    if (data_writes > 0)
      $readmemh(data_path, expected_data, 0, data_writes - 1);
    if (table_writes > 0)
      $readmemh(table_path, expected_table, 0, table_writes - 1);
    expected_data_count  = data_writes;
    expected_table_count = table_writes;
    case_name            = name;
    data_seen            = 0;
    table_seen           = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Write checks
  // ---------------------------------------------------------------------------

  task automatic check_data(input logic [31:0] address, input logic [127:0] data, input logic [15:0] strobe);
    logic [159:0] expected;

    if (data_seen >= expected_data_count) begin
      report_error("memory", $sformatf("%s: data write %0d to %h is one too many (%0d expected)",
                                       case_name, data_seen, address, expected_data_count));
    end else begin
      expected = expected_data[data_seen];
      if (address !== expected[159:128] || data !== expected[127:0])
        report_error("memory", $sformatf("%s: data write %0d expected %h %h, seen %h %h",
                                         case_name, data_seen, expected[159:128], expected[127:0], address, data));
    end
    if (strobe !== 16'hFFFF)
      report_error("memory", $sformatf("%s: data write %0d to %h has wstrb %h", case_name, data_seen, address, strobe));
    data_seen++;
  endtask

  task automatic check_table(input logic [31:0] address, input logic [127:0] data, input logic [15:0] strobe);
    logic [63:0]  expected;
    logic [1:0]   lane;
    logic [15:0]  expected_strobe;

    lane            = address[3:2];
    expected_strobe = 16'h000F << (4 * lane);
    if (strobe !== expected_strobe)
      report_error("memory", $sformatf("%s: table write %0d to %h has wstrb %h, expected %h",
                                       case_name, table_seen, address, strobe, expected_strobe));

    if (table_seen >= expected_table_count) begin
      report_error("memory", $sformatf("%s: table write %0d to %h is one too many (%0d expected)",
                                       case_name, table_seen, address, expected_table_count));
    end else begin
      expected = expected_table[table_seen];
      if (address !== expected[63:32] || data[32 * lane +: 32] !== expected[31:0])
        report_error("memory", $sformatf("%s: table write %0d expected %h %h, seen %h %h",
                                         case_name, table_seen, expected[63:32], expected[31:0],
                                         address, data[32 * lane +: 32]));
    end
    table_seen++;
  endtask

  // ---------------------------------------------------------------------------
  // Queues
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] address;
    logic [7:0]  length;
    logic [2:0]  size;
  } burst_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  strobe;
    logic         last;
  } beat_t;

  typedef struct packed {
    logic [63:0] due;
    logic [1:0]  response;
  } response_t;

  burst_t    burst_queue    [$];
  beat_t     beat_queue     [$];
  response_t response_queue [$];
  int        beat_in_burst;

  // ---------------------------------------------------------------------------
  // Stray responses
  // ---------------------------------------------------------------------------

  // A stray is a response that answers no burst. The bench asks for them
  // with offer_strays, and each one goes out only in a cycle in which
  // awvalid is low and every burst has had its response. It may still be
  // taken in the cycle that issues the next burst. stray_offered marks
  // that m_axi_bvalid carries a stray.
  int         strays_wanted  = 0;
  logic [1:0] stray_response = 2'b00;
  logic       stray_offered  = 1'b0;

  task automatic offer_strays(input int count, input logic [1:0] response);
    strays_wanted  += count;
    stray_response  = response;
  endtask

  task automatic withdraw_strays();
    strays_wanted = 0;
  endtask

  // Held responses wait in the queue until the bench releases them. A
  // release made after this tick's process has run offers the first one at
  // the next tick.
  logic responses_held = 1'b0;

  task automatic hold_responses();
    responses_held = 1'b1;
  endtask

  task automatic release_responses();
    responses_held = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Port samples of the previous tick
  // ---------------------------------------------------------------------------

  logic         sel_seen;
  logic         awvalid_seen;
  logic [31:0]  awaddr_seen;
  logic [7:0]   awlen_seen;
  logic [2:0]   awsize_seen;
  logic [1:0]   awburst_seen;
  logic         wvalid_seen;
  logic [127:0] wdata_seen;
  logic [15:0]  wstrb_seen;
  logic         wlast_seen;
  logic         bready_seen;

  // ---------------------------------------------------------------------------
  // Memory state
  // ---------------------------------------------------------------------------

  logic [63:0] cycle;
  int          bursts_accepted;
  int          bursts_completed;
  int          beats_accepted;
  int          beats_since_last;
  int          long_left;
  int          long_remaining;
  int          long_next;
  int          long_number;
  int          open_bursts;
  logic [15:0] last_strobe;
  logic        reset_seen = 1'b0;

  // Most bursts open at once over the whole run, resets included
  int          peak_bursts = 0;

  // A run that keeps every slot busy must reach the limit itself
  task automatic check_peak();
    if (peak_bursts != MAX_OUTSTANDING)
      report_error("memory", $sformatf("peak of %0d bursts outstanding, %0d expected", peak_bursts, MAX_OUTSTANDING));
  endtask

  // A timed stray goes out at the tick DELAY ticks after the current one,
  // so that the block takes it at the core edge that follows that tick.
  // The caller must act after the memory's own process for this tick has
  // run, or the count starts one tick late.
  logic [63:0] stray_due      = '1;
  logic [1:0]  timed_response = 2'b00;

  task automatic time_stray(input int delay, input logic [1:0] response);
    stray_due      = cycle + 64'(delay);
    timed_response = response;
  endtask

  // A stray asked for in reset is driven from the next tick in reset and
  // stays on m_axi_bvalid until the block takes it
  logic reset_stray = 1'b0;

  task automatic offer_stray_in_reset(input logic [1:0] response);
    reset_stray    = 1'b1;
    stray_response = response;
  endtask

  // The link is reset by rst_n at both ends, so the memory forgets every
  // burst in progress when rst_n falls.
  always @(posedge model_clk or negedge rst_n) begin
    logic resync;
    logic aw_fire;
    logic w_fire;
    logic b_fire;
    int unsigned burst_end;
    burst_t    burst;
    beat_t     beat;
    response_t response;
    logic [31:0] address;
    int latency;
    logic timed;

    resync   = (model_sel != sel_seen);
    sel_seen = model_sel;

    if (!rst_n) begin
      reset_seen = 1'b1;
      burst_queue.delete();
      beat_queue.delete();
      response_queue.delete();
      beat_in_burst    = 0;
      cycle            = 0;
      bursts_accepted  = 0;
      bursts_completed = 0;
      beats_accepted   = 0;
      beats_since_last = 0;
      long_left        = long_stalls;
      long_remaining   = 0;
      long_next        = long_stall_first;
      long_number      = 0;
      open_bursts      = 0;
      last_strobe      = 16'h0000;
      m_axi_awready       <= 1'b1;
      m_axi_wready        <= 1'b1;
      m_axi_bvalid        <= reset_stray;
      m_axi_bresp         <= reset_stray ? stray_response : 2'b00;
      stray_offered       <= reset_stray;
      stray_due            = '1;
      outstanding            <= 0;
      handshakes             <= 0;
      unpaired_beats         <= 0;
      data_mid_burst         <= 1'b0;
      error_response_offered <= 1'b0;
      error_response_sent    <= 1'b0;
    end else if (reset_seen) begin
      cycle++;
      reset_stray = 1'b0;

      aw_fire = awvalid_seen && m_axi_awready && !resync;
      w_fire  = wvalid_seen && m_axi_wready && !resync;
      b_fire  = m_axi_bvalid && bready_seen && !resync;

      // Valid stability
      if (awvalid_seen && !aw_fire && !resync) begin
        if (m_axi_awvalid !== 1'b1)
          report_error("memory", "m_axi_awvalid fell before m_axi_awready");
        else if ({m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst} !== {awaddr_seen, awlen_seen, awsize_seen, awburst_seen})
          report_error("memory", "write address changed while m_axi_awvalid waited");
      end
      if (wvalid_seen && !w_fire && !resync) begin
        if (m_axi_wvalid !== 1'b1)
          report_error("memory", "m_axi_wvalid fell before m_axi_wready");
        else if ({m_axi_wdata, m_axi_wstrb, m_axi_wlast} !== {wdata_seen, wstrb_seen, wlast_seen})
          report_error("memory", "write data changed while m_axi_wvalid waited");
      end

      // Write responses, a stray leaves the queue alone
      if (b_fire && !stray_offered) begin
        if (m_axi_bresp != 2'b00)
          error_response_sent <= 1'b1;
        void'(response_queue.pop_front());
        open_bursts--;
      end

      // Write addresses
      if (aw_fire) begin
        if ($isunknown({awaddr_seen, awlen_seen, awsize_seen, awburst_seen}))
          report_error("memory", $sformatf("write address %h, awlen %h, awsize %h, awburst %h is unknown",
                                           awaddr_seen, awlen_seen, awsize_seen, awburst_seen));
        burst_end = 32'(awaddr_seen[11:0]) + ((32'(awlen_seen) + 32'd1) << awsize_seen);
        if (awburst_seen !== 2'b01)
          report_error("memory", $sformatf("burst at %h has awburst %b", awaddr_seen, awburst_seen));
        if (awlen_seen > 8'd15)
          report_error("memory", $sformatf("burst at %h has awlen %0d", awaddr_seen, awlen_seen));
        if (awsize_seen == 3'd4) begin
          if (awaddr_seen[3:0] != 4'd0)
            report_error("memory", $sformatf("data burst at %h is not aligned to 16 bytes", awaddr_seen));
        end else if (awsize_seen == 3'd2) begin
          if (awlen_seen != 8'd0)
            report_error("memory", $sformatf("table write at %h has awlen %0d", awaddr_seen, awlen_seen));
          if (awaddr_seen[1:0] != 2'd0)
            report_error("memory", $sformatf("table write at %h is not aligned to 4 bytes", awaddr_seen));
        end else begin
          report_error("memory", $sformatf("burst at %h has awsize %0d", awaddr_seen, awsize_seen));
        end
        if (burst_end > 32'd4096)
          report_error("memory", $sformatf("burst at %h of %0d beats crosses a 4 KB boundary", awaddr_seen, awlen_seen + 1));
        burst         = '0;
        burst.address = awaddr_seen;
        burst.length  = awlen_seen;
        burst.size    = awsize_seen;
        burst_queue.push_back(burst);
        bursts_accepted++;
        open_bursts++;
        if (open_bursts > peak_bursts) begin
          peak_bursts = open_bursts;
          if (open_bursts > MAX_OUTSTANDING)
            report_error("memory", $sformatf("%0d bursts outstanding, at most %0d allowed", open_bursts, MAX_OUTSTANDING));
        end
      end

      // Write data
      if (w_fire) begin
        beat        = '0;
        beat.data   = wdata_seen;
        beat.strobe = wstrb_seen;
        beat.last   = wlast_seen;
        beat_queue.push_back(beat);
        beats_accepted++;
        beats_since_last = (wlast_seen !== 1'b0) ? 0 : beats_since_last + 1;
        last_strobe      = wstrb_seen;
      end

      // Pairing of beats with their bursts
      while (burst_queue.size() > 0 && beat_queue.size() > 0) begin
        burst   = burst_queue[0];
        beat    = beat_queue.pop_front();
        address = burst.address + (32'(beat_in_burst) << burst.size);
        if (beat.last !== (beat_in_burst == int'(burst.length)))
          report_error("memory", $sformatf("beat %0d of the burst at %h of %0d beats has wlast %b",
                                           beat_in_burst, burst.address, burst.length + 1, beat.last));
        if (burst.size == 3'd4)
          check_data(address, beat.data, beat.strobe);
        else if (burst.size == 3'd2)
          check_table(address, beat.data, beat.strobe);
        if (beat_in_burst == int'(burst.length)) begin
          void'(burst_queue.pop_front());
          beat_in_burst = 0;
          latency = b_latency_min + ((b_latency_max > b_latency_min) ? $urandom_range(b_latency_max - b_latency_min) : 0);
          response          = '0;
          response.due      = cycle + 64'(latency);
          response.response = (bursts_completed == error_response_at) ? 2'b10 : 2'b00;
          response_queue.push_back(response);
          bursts_completed++;
        end else begin
          beat_in_burst++;
        end
      end

      // Timed stray, only into an empty response channel
      timed = 1'b0;
      if (cycle == stray_due) begin
        stray_due = '1;
        if ((m_axi_bvalid && !b_fire) || response_queue.size() > 0 || open_bursts > 0 || m_axi_awvalid !== 1'b0 || resync)
          report_error("memory", $sformatf("timed stray at cycle %0d not sent, a response or burst is open", cycle));
        else
          timed = 1'b1;
      end

      // Response channel. A stray that waits for bready must not meet a new
      // burst, since a response ahead of its address and last beat breaks
      // AXI4. The block issues none while bready is low.
      if (!m_axi_bvalid || b_fire) begin
        if (timed) begin
          m_axi_bvalid  <= 1'b1;
          m_axi_bresp   <= timed_response;
          stray_offered <= 1'b1;
        end else if (!responses_held && response_queue.size() > 0 && response_queue[0].due <= cycle) begin
          m_axi_bvalid  <= 1'b1;
          m_axi_bresp   <= response_queue[0].response;
          stray_offered <= 1'b0;
          if (response_queue[0].response != 2'b00)
            error_response_offered <= 1'b1;
        end else if (strays_wanted > 0 && open_bursts == 0 && m_axi_awvalid === 1'b0 && !resync) begin
          m_axi_bvalid  <= 1'b1;
          m_axi_bresp   <= stray_response;
          stray_offered <= 1'b1;
          strays_wanted--;
        end else begin
          m_axi_bvalid  <= 1'b0;
          stray_offered <= 1'b0;
        end
      end else if (stray_offered && (open_bursts > 0 || m_axi_awvalid !== 1'b0)) begin
        report_error("memory", "stray response still offered after a burst was issued");
      end

      // Ready pattern
      if (long_remaining > 0) begin
        long_remaining--;
      end else if (long_left > 0 && beats_accepted >= long_next) begin
        long_left--;
        long_number++;
        long_remaining = long_stall_cycles;
        long_next      = beats_accepted + long_stall_every;
      end
      m_axi_wready  <= (long_remaining == 0) && !($urandom_range(99) < w_stall_percent);
      m_axi_awready <= !(long_remaining > 0 && long_number[0] == 1'b0) && !($urandom_range(99) < aw_stall_percent);

      outstanding    <= open_bursts;
      data_count     <= data_seen;
      table_count    <= table_seen;
      handshakes     <= handshakes + int'(aw_fire) + int'(w_fire) + int'(b_fire);
      unpaired_beats <= beat_queue.size();
      data_mid_burst <= (beats_since_last >= 2 && last_strobe == 16'hFFFF);
    end

    // Samples for the next tick
    awvalid_seen = (m_axi_awvalid === 1'b1);
    awaddr_seen  = m_axi_awaddr;
    awlen_seen   = m_axi_awlen;
    awsize_seen  = m_axi_awsize;
    awburst_seen = m_axi_awburst;
    wvalid_seen  = (m_axi_wvalid === 1'b1);
    wdata_seen   = m_axi_wdata;
    wstrb_seen   = m_axi_wstrb;
    wlast_seen   = m_axi_wlast;
    bready_seen  = (m_axi_bready === 1'b1);
  end

endmodule

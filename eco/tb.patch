--- a/tb/fbc_tb_memory.sv
+++ b/tb/fbc_tb_memory.sv
@@ -51,7 +51,7 @@
   output logic         error_response_sent
 );
 
-  localparam int MAX_OUTSTANDING = 8;
+  localparam int MAX_OUTSTANDING = 6;
 
   // ---------------------------------------------------------------------------
   // Expected writes
@@ -170,6 +170,28 @@
   int        beat_in_burst;
 
   // ---------------------------------------------------------------------------
+  // Stray responses
+  // ---------------------------------------------------------------------------
+
+  // A stray is a response that answers no burst. The bench asks for them
+  // with offer_strays, and each one goes out only in a cycle in which
+  // awvalid is low and every burst has had its response. It may still be
+  // taken in the cycle that issues the next burst. stray_offered marks
+  // that m_axi_bvalid carries a stray.
+  int         strays_wanted  = 0;
+  logic [1:0] stray_response = 2'b00;
+  logic       stray_offered  = 1'b0;
+
+  task automatic offer_strays(input int count, input logic [1:0] response);
+    strays_wanted  += count;
+    stray_response  = response;
+  endtask
+
+  task automatic withdraw_strays();
+    strays_wanted = 0;
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Port samples of the previous tick
   // ---------------------------------------------------------------------------
 
@@ -202,6 +224,36 @@
   logic [15:0] last_strobe;
   logic        reset_seen = 1'b0;
 
+  // Most bursts open at once over the whole run, resets included
+  int          peak_bursts = 0;
+
+  // A run that keeps every slot busy must reach the limit itself
+  task automatic check_peak();
+    if (peak_bursts != MAX_OUTSTANDING)
+      report_error("memory", $sformatf("peak of %0d bursts outstanding, %0d expected", peak_bursts, MAX_OUTSTANDING));
+  endtask
+
+  // A timed stray goes out at the tick DELAY ticks after the current one,
+  // so that the block takes it at the core edge that follows that tick.
+  // The caller must act after the memory's own process for this tick has
+  // run, or the count starts one tick late.
+  logic [63:0] stray_due      = '1;
+  logic [1:0]  timed_response = 2'b00;
+
+  task automatic time_stray(input int delay, input logic [1:0] response);
+    stray_due      = cycle + 64'(delay);
+    timed_response = response;
+  endtask
+
+  // A stray asked for in reset is driven from the next tick in reset and
+  // stays on m_axi_bvalid until the block takes it
+  logic reset_stray = 1'b0;
+
+  task automatic offer_stray_in_reset(input logic [1:0] response);
+    reset_stray    = 1'b1;
+    stray_response = response;
+  endtask
+
   // The link is reset by rst_n at both ends, so the memory forgets every
   // burst in progress when rst_n falls.
   always @(posedge model_clk or negedge rst_n) begin
@@ -215,6 +267,7 @@
     response_t response;
     logic [31:0] address;
     int latency;
+    logic timed;
 
     resync   = (model_sel != sel_seen);
     sel_seen = model_sel;
@@ -238,8 +291,10 @@
       last_strobe      = 16'h0000;
       m_axi_awready       <= 1'b1;
       m_axi_wready        <= 1'b1;
-      m_axi_bvalid        <= 1'b0;
-      m_axi_bresp         <= 2'b00;
+      m_axi_bvalid        <= reset_stray;
+      m_axi_bresp         <= reset_stray ? stray_response : 2'b00;
+      stray_offered       <= reset_stray;
+      stray_due            = '1;
       outstanding            <= 0;
       handshakes             <= 0;
       unpaired_beats         <= 0;
@@ -248,6 +303,7 @@
       error_response_sent    <= 1'b0;
     end else if (reset_seen) begin
       cycle++;
+      reset_stray = 1'b0;
 
       aw_fire = awvalid_seen && m_axi_awready && !resync;
       w_fire  = wvalid_seen && m_axi_wready && !resync;
@@ -267,8 +323,8 @@
           report_error("memory", "write data changed while m_axi_wvalid waited");
       end
 
-      // Write responses
-      if (b_fire) begin
+      // Write responses, a stray leaves the queue alone
+      if (b_fire && !stray_offered) begin
         if (m_axi_bresp != 2'b00)
           error_response_sent <= 1'b1;
         void'(response_queue.pop_front());
@@ -305,8 +361,11 @@
         burst_queue.push_back(burst);
         bursts_accepted++;
         open_bursts++;
-        if (open_bursts > MAX_OUTSTANDING)
-          report_error("memory", $sformatf("%0d bursts outstanding", open_bursts));
+        if (open_bursts > peak_bursts) begin
+          peak_bursts = open_bursts;
+          if (open_bursts > MAX_OUTSTANDING)
+            report_error("memory", $sformatf("%0d bursts outstanding, at most %0d allowed", open_bursts, MAX_OUTSTANDING));
+        end
       end
 
       // Write data
@@ -347,16 +406,41 @@
         end
       end
 
-      // Response channel
+      // Timed stray, only into an empty response channel
+      timed = 1'b0;
+      if (cycle == stray_due) begin
+        stray_due = '1;
+        if ((m_axi_bvalid && !b_fire) || response_queue.size() > 0 || open_bursts > 0 || m_axi_awvalid !== 1'b0 || resync)
+          report_error("memory", $sformatf("timed stray at cycle %0d not sent, a response or burst is open", cycle));
+        else
+          timed = 1'b1;
+      end
+
+      // Response channel. A stray that waits for bready must not meet a new
+      // burst, since a response ahead of its address and last beat breaks
+      // AXI4. The block issues none while bready is low.
       if (!m_axi_bvalid || b_fire) begin
-        if (response_queue.size() > 0 && response_queue[0].due <= cycle) begin
-          m_axi_bvalid <= 1'b1;
-          m_axi_bresp  <= response_queue[0].response;
+        if (timed) begin
+          m_axi_bvalid  <= 1'b1;
+          m_axi_bresp   <= timed_response;
+          stray_offered <= 1'b1;
+        end else if (response_queue.size() > 0 && response_queue[0].due <= cycle) begin
+          m_axi_bvalid  <= 1'b1;
+          m_axi_bresp   <= response_queue[0].response;
+          stray_offered <= 1'b0;
           if (response_queue[0].response != 2'b00)
             error_response_offered <= 1'b1;
+        end else if (strays_wanted > 0 && open_bursts == 0 && m_axi_awvalid === 1'b0 && !resync) begin
+          m_axi_bvalid  <= 1'b1;
+          m_axi_bresp   <= stray_response;
+          stray_offered <= 1'b1;
+          strays_wanted--;
         end else begin
-          m_axi_bvalid <= 1'b0;
+          m_axi_bvalid  <= 1'b0;
+          stray_offered <= 1'b0;
         end
+      end else if (stray_offered && (open_bursts > 0 || m_axi_awvalid !== 1'b0)) begin
+        report_error("memory", "stray response still offered after a burst was issued");
       end
 
       // Ready pattern
--- a/tb/pamba_fbc_tb.sv
+++ b/tb/pamba_fbc_tb.sv
@@ -234,6 +234,7 @@
   task automatic load_case(input string name);
     string path;
     int    handle;
+    int    errors_before;
 
     path   = {case_folder, "/", name, ".info.hex"};
     handle = $fopen(path, "r");
@@ -253,10 +254,12 @@
     case_error  = case_info[0][0];
     frame_base  = frame_pulses;
 
+    // Only a fault of the files stops the run here
+    errors_before = errors;
     u_source.load({case_folder, "/", name, ".stream.hex"}, case_beats);
     u_memory.load(name, {case_folder, "/", name, ".data.hex"}, case_data,
                   {case_folder, "/", name, ".table.hex"}, case_table);
-    if (errors > 0) begin
+    if (errors > errors_before) begin
       $display("BENCH FAIL");
       $finish;
     end
@@ -410,6 +413,36 @@
   int   idle_accepted  = 0;
   int   idle_deadline  = -1;
 
+  // Stray responses. The port samples of the previous tick hold the values
+  // that the block saw at the edge of a handshake.
+  logic  awvalid_before     = 1'b0;
+  logic  bready_before      = 1'b0;
+  logic  drain_req_before   = 1'b0;
+  logic  sel_before         = 1'b0;
+  int    strays_seen        = 0;
+  int    strays_since_reset = 0;
+  int    stray_wait         = 0;
+  int    stray_waited       = 0;
+  string stray_state        = "none";
+
+  // The first stray after each reset is of a planned kind and sets
+  // stat_error at the second core edge after the one that takes it. Its
+  // cycle is the one ended by that edge.
+  string      stray_plan     = "";
+  string      stray_kind     = "";
+  logic       stray_pending  = 1'b0;
+  logic       offer_in_reset = 1'b0;
+  logic       offer_switch   = 1'b0;
+  int         offer_tick     = 0;
+  int         open_tick      = -1;
+  int         stray_cycle    = -1;
+  logic [1:0] stray_code     = 2'b00;
+  logic       stray_checked  = 1'b0;
+  logic       stray_failed   = 1'b0;
+  logic       error_before   = 1'b0;
+  logic       error_at_stray = 1'b0;
+  logic       error_after    = 1'b0;
+
   // Port activity from the release of rst_n, one word a cycle, for the
   // reset replay
   logic        trace_on = 1'b0;
@@ -432,6 +465,43 @@
     return frame_pulses - frame_base;
   endfunction
 
+  // Mode control state in the cycle of a handshake seen at this tick. The
+  // block takes drain_req at that edge and registers stat_drained from the
+  // same state, so stat_drained shows DRAINED now. drain_req falls only in
+  // DRAINED, which leaves that state one cycle later.
+  function automatic string handshake_state();
+    if (stat_drained === 1'b1 || (drain_req_before && drained_seen))
+      return "DRAINED";
+    if (drain_req_before)
+      return "DRAIN";
+    return "RUN";
+  endfunction
+
+  function automatic string response_name(input logic [1:0] response);
+    case (response)
+      2'b00:   return "OKAY";
+      2'b01:   return "EXOKAY";
+      2'b10:   return "SLVERR";
+      default: return "DECERR";
+    endcase
+  endfunction
+
+  // Kind of a stray from where it was offered and taken
+  function automatic string stray_kind_of(input logic issue, input string state, input logic [1:0] response,
+                                          input int taken);
+    if (offer_in_reset)
+      return (taken == open_tick) ? "in-reset" : "in-reset, taken late";
+    if (offer_tick < open_tick)
+      return (taken == open_tick) ? "after-reset" : "after-reset, taken late";
+    if (offer_switch)
+      return (state == "DRAINED") ? "switch-drained" : {"switch, taken in ", state};
+    if (issue)
+      return (state == "RUN" && response == 2'b00) ? "issue-cycle" : {"issue-cycle in ", state, " ", response_name(response)};
+    if (state != "RUN")
+      return {"taken in ", state};
+    return (response == 2'b00) ? "run" : (response == 2'b10) ? "slverr" : response_name(response);
+  endfunction
+
   task automatic show_state();
     $display("state: %s, beats %0d/%0d, data writes %0d/%0d, table writes %0d/%0d, frames %0d/%0d, outstanding %0d",
              case_name, source_accepted, case_beats, memory_data_count, case_data, memory_table_count, case_table,
@@ -444,10 +514,25 @@
   always @(posedge model_clk) begin
     logic closed;
     logic beat_taken;
+    logic stray_taken;
+    logic issue_cycle;
+    string stray_text;
 
     ticks++;
     closed = (s_axis_tready === 1'b0) && (m_axi_awvalid === 1'b0) && (m_axi_wvalid === 1'b0);
 
+    // Stray offers, in reset too
+    if (m_axi_bvalid === 1'b1 && u_memory.stray_offered === 1'b1) begin
+      if (!stray_pending) begin
+        stray_pending  = 1'b1;
+        offer_in_reset = (rst_n !== 1'b1);
+        offer_switch   = switching && (m_axi_bready !== 1'b1);
+        offer_tick     = ticks;
+      end
+    end else begin
+      stray_pending = 1'b0;
+    end
+
     if (trace_on && rst_n === 1'b1)
       trace.push_back(port_word());
 
@@ -489,6 +574,12 @@
       drained_seen   = 1'b0;
       idle_accepted  = 0;
       idle_deadline  = -1;
+
+      strays_since_reset = 0;
+      stray_kind         = "";
+      stray_checked      = 1'b0;
+      stray_failed       = 1'b0;
+      open_tick          = -1;
       follow_reset();
     end else if (reset_acted && !test_mode) begin
       reset_ticks = 0;
@@ -506,6 +597,7 @@
       startup_drain = startup_drain || (drain_req === 1'b1);
       if (!ports_opened && (s_axis_tready === 1'b1 || m_axi_bready === 1'b1 || m_axi_awvalid === 1'b1 || m_axi_wvalid === 1'b1)) begin
         ports_opened = 1'b1;
+        open_tick    = ticks;
         if (release_sel ? (release_ticks < OPEN_EDGE_VID_FIRST || release_ticks > OPEN_EDGE_VID_LAST)
                         : release_ticks != OPEN_EDGE_SYS)
           report_error("start-up", $sformatf("ports opened at rising edge %0d of %s after rst_n rose, expected %0d%s",
@@ -529,12 +621,71 @@
                                             frames_done(), case_frames));
       end
 
+      // Stray responses. A stray taken in the cycle at whose end awvalid
+      // rises shares that cycle with the issue of a burst.
+      stray_taken = (m_axi_bvalid === 1'b1) && bready_before && u_memory.stray_offered && (model_sel === sel_before);
+      if (stray_taken) begin
+        issue_cycle = !awvalid_before && (m_axi_awvalid === 1'b1);
+        strays_seen++;
+        strays_since_reset++;
+        stray_state  = handshake_state();
+        stray_waited = stray_wait;
+        stray_text   = $sformatf("stray %0d: %s taken in %s at cycle %0d", strays_seen, response_name(m_axi_bresp),
+                                 stray_state, ticks - 1);
+        if (issue_cycle)
+          stray_text = {stray_text, ", issue cycle"};
+        else
+          stray_text = {stray_text, ", no issue"};
+        if (stray_wait > 0)
+          stray_text = {stray_text, $sformatf(", offered %0d cycles earlier with bready low", stray_wait)};
+        $display("%s", stray_text);
+
+        // First stray since the reset, stat_error low in its cycle and the next
+        if (strays_since_reset == 1) begin
+          stray_cycle    = ticks - 1;
+          stray_code     = m_axi_bresp;
+          stray_kind     = stray_kind_of(issue_cycle, stray_state, m_axi_bresp, stray_cycle);
+          error_at_stray = error_before;
+          error_after    = stat_error;
+          if (stray_plan != "" && stray_kind != stray_plan)
+            report_error("stray", $sformatf("kind %s planned, the first stray after the reset is of kind %s", stray_plan,
+                                            stray_kind));
+          if (error_at_stray !== 1'b0) begin
+            stray_failed = 1'b1;
+            report_error("stray", $sformatf("kind %s: stat_error %b at cycle %0d, the cycle of the stray, 0 expected",
+                                            stray_kind, error_at_stray, stray_cycle));
+          end
+          if (error_after !== 1'b0) begin
+            stray_failed = 1'b1;
+            report_error("stray", $sformatf("kind %s: stat_error %b at cycle %0d, one cycle after the stray, 0 expected",
+                                            stray_kind, error_after, stray_cycle + 1));
+          end
+        end
+        stray_pending = 1'b0;
+        stray_wait    = 0;
+      end else if (m_axi_bvalid === 1'b1 && u_memory.stray_offered) begin
+        stray_wait++;
+      end
+
+      // First stray since the reset, stat_error high two cycles on
+      if (strays_since_reset > 0 && !stray_checked && ticks == stray_cycle + 2) begin
+        stray_checked = 1'b1;
+        $display("stray: kind %s, %s taken in %s at cycle %0d, stat_error %b at cycle %0d, %b at %0d, %b at %0d",
+                 stray_kind, response_name(stray_code), stray_state, stray_cycle, error_at_stray, stray_cycle,
+                 error_after, stray_cycle + 1, stat_error, stray_cycle + 2);
+        if (stat_error !== 1'b1) begin
+          stray_failed = 1'b1;
+          report_error("stray", $sformatf("kind %s: stat_error %b at cycle %0d, two cycles after the stray, 1 expected",
+                                          stray_kind, stat_error, stray_cycle + 2));
+        end
+      end
+
       // Error flag
       if (error_seen && stat_error !== 1'b1)
         report_error("monitor", "stat_error fell without a reset");
       if (stat_error === 1'b1) begin
         error_seen = 1'b1;
-        if (!case_error && !memory_error_offered && !error_reported) begin
+        if (!case_error && !memory_error_offered && strays_since_reset == 0 && !error_reported) begin
           error_reported = 1'b1;
           report_error("monitor", $sformatf("%s: stat_error set, the case has no error", case_name));
         end
@@ -601,6 +752,13 @@
         idle_deadline = -1;
       end
     end
+
+    // Samples for the next tick
+    awvalid_before   = (m_axi_awvalid === 1'b1);
+    bready_before    = (m_axi_bready === 1'b1);
+    drain_req_before = (drain_req === 1'b1);
+    sel_before       = model_sel;
+    error_before     = stat_error;
   end
 
   // ===========================================================================
@@ -633,7 +791,9 @@
   endtask
 
   // Completion of the loaded case and the checks at its end
-  task automatic finish_case(input logic error_expected);
+  task automatic finish_case(input logic case_flag);
+    logic error_expected;
+
     while (!(source_done && memory_data_count >= case_data && memory_table_count >= case_table
              && frames_done() >= case_frames && memory_outstanding == 0))
       tick();
@@ -651,16 +811,21 @@
     if (memory_outstanding != 0 || memory_unpaired_beats != 0)
       report_error("end", $sformatf("%s: %0d bursts outstanding, %0d W beats without address", case_name,
                                     memory_outstanding, memory_unpaired_beats));
-    if (stat_error !== error_expected)
+    // A stray sets the flag as an error response does
+    error_expected = case_flag || strays_since_reset > 0;
+    if (stat_error !== error_expected && !stray_failed)
       report_error("end", $sformatf("%s: stat_error %b, expected %b", case_name, stat_error, error_expected));
     if (stat_idle !== 1'b1)
       report_error("end", $sformatf("%s: stat_idle %b at the end", case_name, stat_idle));
     $display("case %s done after %0d cycles", case_name, ticks - run_start_tick);
   endtask
 
-  // Mode switch on request: drain, switch, wait for the new clock, reopen
-  task automatic switch_drained(input logic target, input string where);
+  // Mode switch on request: drain, switch, wait for the new clock, reopen.
+  // With stray set, a stray is offered once bready has fallen in SWITCH and
+  // must wait for bready to rise in DRAINED.
+  task automatic switch_drained(input logic target, input string where, input logic stray = 1'b0);
     int waited;
+    int seen;
 
     $display("switch to %s clock with drain_req, %s, beat %0d, %0d bursts outstanding",
              target ? "vid" : "sys", where, source_accepted, memory_outstanding);
@@ -683,6 +848,22 @@
     clk_sel   <= target;
     model_sel <= target;
 
+    if (stray) begin
+      waited = 0;
+      while (m_axi_bready !== 1'b0) begin
+        tick();
+        waited++;
+        if (waited > 2000) begin
+          report_error("stray", "m_axi_bready did not fall in the switch");
+          show_state();
+          $display("BENCH FAIL");
+          $finish;
+        end
+      end
+      seen = strays_seen;
+      u_memory.offer_strays(1, 2'b00);
+    end
+
     waited = 0;
     do begin
       tick();
@@ -697,6 +878,13 @@
     clock_expected <= target;
     switching      <= 1'b0;
 
+    if (stray) begin
+      wait_stray(seen);
+      if (stray_waited == 0 || stray_state != "DRAINED")
+        report_error("stray", $sformatf("stray %0d offered in the switch was taken in %s after %0d cycles, a wait for bready in DRAINED expected",
+                                        strays_seen, stray_state, stray_waited));
+    end
+
     wait_ticks(2);
     drain_req    <= 1'b0;
     drain_window <= 1'b0;
@@ -1112,6 +1300,124 @@
       report_error("test mode", $sformatf("stat_clock_sel %b after start-up, clk_sel %b", stat_clock_sel, clk_sel));
   endtask
 
+  // Stray responses
+  localparam int STRAY_WAIT = 3000;
+
+  task automatic wait_stray(input int seen);
+    int waited;
+
+    waited = 0;
+    while (strays_seen == seen) begin
+      tick();
+      waited++;
+      if (waited > STRAY_WAIT) begin
+        report_error("stray", $sformatf("stray %0d not taken within %0d cycles", seen + 1, STRAY_WAIT));
+        show_state();
+        $display("BENCH FAIL");
+        $finish;
+      end
+    end
+  endtask
+
+  task automatic take_stray(input logic [1:0] response, input string state);
+    int seen;
+
+    seen = strays_seen;
+    u_memory.offer_strays(1, response);
+    wait_stray(seen);
+    if (stray_state != state)
+      report_error("stray", $sformatf("stray %0d taken in %s, %s expected", strays_seen, stray_state, state));
+  endtask
+
+  // Each part of the switch run opens with a stray of its own kind, the
+  // first after its reset
+  task automatic close_stray_plan();
+    if (stray_plan != "" && !stray_checked)
+      report_error("stray", $sformatf("kind %s planned, no stray taken and checked since the reset", stray_plan));
+    stray_plan = "";
+  endtask
+
+  // The stream stops at a tile boundary until the block has issued every
+  // burst that it can, so that the stray cannot meet an issue
+  localparam int PAUSE_BEFORE_STRAY = 300;
+
+  task automatic quiet_stray(input logic [1:0] response);
+    source_hold = 1'b1;
+    while (s_axis_tvalid !== 1'b0)
+      tick();
+    wait_ticks(PAUSE_BEFORE_STRAY);
+    $display("stream paused after beat %0d, %0d bursts outstanding", source_accepted, memory_outstanding);
+    take_stray(response, "RUN");
+    source_hold = 1'b0;
+  endtask
+
+  // A drain after the last beat holds the last frame's writes, which the
+  // lanes finish while the block stays in DRAINED. The block leaves DRAINED
+  // at the core edge that samples drain_req low and lowers its write hold at
+  // the next, so the first held burst is issued in the second cycle after
+  // the one in which drain_req falls. The memory times a stray into that
+  // cycle.
+  localparam int ISSUE_AFTER_DRAIN = 2;
+  localparam int DRAINED_TICKS     = 200;
+
+  task automatic issue_cycle_stray();
+    int waited;
+    int seen;
+
+    wait_beats(case_beats);
+    $display("drain after the last beat, beat %0d, %0d bursts outstanding", source_accepted, memory_outstanding);
+    drain_req <= 1'b1;
+    waited = 0;
+    do begin
+      tick();
+      waited++;
+      if (waited > 5000) begin
+        report_error("switch", "stat_drained did not rise");
+        show_state();
+        $display("BENCH FAIL");
+        $finish;
+      end
+    end while (stat_drained !== 1'b1);
+    drain_window <= 1'b1;
+    wait_ticks(DRAINED_TICKS);
+
+    // The memory's process for this tick must have run
+    #(0.5);
+    seen = strays_seen;
+    u_memory.time_stray(ISSUE_AFTER_DRAIN, 2'b00);
+    drain_req    = 1'b0;
+    drain_window = 1'b0;
+    wait_stray(seen);
+  endtask
+
+  task automatic drain_with_strays(input logic [1:0] drain_response, input logic [1:0] drained_response);
+    int waited;
+
+    $display("drain with strays, beat %0d, %0d bursts outstanding", source_accepted, memory_outstanding);
+    drain_req <= 1'b1;
+    tick();
+    take_stray(drain_response, "DRAIN");
+    waited = 0;
+    while (stat_drained !== 1'b1) begin
+      tick();
+      waited++;
+      if (waited > 5000) begin
+        report_error("switch", "stat_drained did not rise");
+        show_state();
+        $display("BENCH FAIL");
+        $finish;
+      end
+    end
+    drain_window <= 1'b1;
+    take_stray(drained_response, "DRAINED");
+    wait_ticks(1 + $urandom_range(15));
+    drain_req    <= 1'b0;
+    drain_window <= 1'b0;
+
+    // DRAINED lasts to the edge that takes drain_req low
+    tick();
+  endtask
+
   // Switches and drains at points spread over the stream, each one at the
   // first cycle where its stream or memory condition holds
   task automatic run_switch();
@@ -1121,10 +1427,19 @@
     set_limit(30000);
     release_block();
 
+    // The first stray waits for bready through the first switch
+    stray_plan = "switch-drained";
     wait_beats(case_beats * 10 / 100);
     while (source_tile_position < 2 && !source_done)
       tick();
-    switch_drained(1'b1, "mid-tile");
+    switch_drained(1'b1, "mid-tile", 1'b1);
+
+    // Strays of both codes in RUN, DRAIN and DRAINED
+    wait_beats(case_beats * 12 / 100);
+    take_stray(2'b00, "RUN");
+    drain_with_strays(2'b10, 2'b00);
+    take_stray(2'b10, "RUN");
+    drain_with_strays(2'b00, 2'b10);
 
     for (int point = 14; point <= 26; point += 4) begin
       wait_beats(case_beats * point / 100);
@@ -1134,7 +1449,7 @@
     wait_beats(case_beats * 28 / 100);
     for (int waited = 0; waited < 300 && memory_outstanding < 2; waited++)
       tick();
-    switch_drained(1'b0, "bursts outstanding");
+    switch_drained(1'b0, "bursts outstanding", 1'b1);
 
     for (int point = 32; point <= 48; point += 4) begin
       wait_beats(case_beats * point / 100);
@@ -1169,16 +1484,70 @@
     end
 
     finish_case(case_error);
+    close_stray_plan();
 
-    // Reset on vid_clk, clk_sel held through it
-    $display("reset with clk_sel = 1");
-    reset_block(12);
+    // Reset on vid_clk, clk_sel held through it, with a stray on
+    // m_axi_bvalid from inside the reset
+    $display("reset with clk_sel = 1, stray offered in reset");
+    reset_block(4);
+    stray_plan = "in-reset";
+    u_memory.offer_stray_in_reset(2'b00);
+    wait_ticks(8);
     load_case(case_exists("verify_order") ? "verify_order" : "verify_order.p0");
     set_memory(0, 0, 0, 6);
     gap_percent = 0;
     set_limit(0);
     release_block();
     finish_case(case_error);
+    close_stray_plan();
+
+    // A stray offered after the release waits for the ports to open
+    $display("reset, stray offered before the ports open");
+    reset_block(8);
+    stray_plan = "after-reset";
+    load_case("reset.p2");
+    set_memory(10, 10, 0, 8);
+    gap_percent = 10;
+    set_limit(0);
+    release_block();
+    wait_ticks(4);
+    u_memory.offer_strays(1, 2'b00);
+    finish_case(case_error);
+    close_stray_plan();
+
+    // Strays in RUN with the stream paused, OKAY and SLVERR
+    $display("reset, OKAY stray in RUN");
+    reset_block(8);
+    stray_plan = "run";
+    load_case("replay");
+    set_limit(PAUSE_BEFORE_STRAY);
+    release_block();
+    wait_beats(case_beats / 2);
+    quiet_stray(2'b00);
+    finish_case(case_error);
+    close_stray_plan();
+
+    $display("reset, SLVERR stray in RUN");
+    reset_block(8);
+    stray_plan = "slverr";
+    load_case("malformed.p7");
+    set_limit(PAUSE_BEFORE_STRAY);
+    release_block();
+    wait_beats(case_beats / 2);
+    quiet_stray(2'b10);
+    finish_case(case_error);
+    close_stray_plan();
+
+    // A stray in the cycle that issues the first burst after a drain
+    $display("reset, stray in an issue cycle");
+    reset_block(8);
+    stray_plan = "issue-cycle";
+    load_case("dict_off");
+    set_limit(DRAINED_TICKS);
+    release_block();
+    issue_cycle_stray();
+    finish_case(case_error);
+    close_stray_plan();
   endtask
 
   initial begin
@@ -1204,7 +1573,7 @@
       "malformed"    : begin gap_percent = 20; set_memory(0, 20, 0, 10); run_phases("malformed", 0); end
       "reset"        : run_reset();
       "switch"       : run_switch();
-      "latency100"   : begin set_memory(0, 0, 100, 100); run_phases("noise", 20000); end
+      "latency100"   : begin set_memory(0, 0, 100, 100); run_phases("noise", 20000); u_memory.check_peak(); end
       "odd_frames"   : begin gap_percent = 10; set_memory(10, 10, 0, 4); run_with_drains("odd_frames"); end
       "wide"         : begin set_memory(0, 10, 0, 4); run_phases("wide", 0); end
       "config_twice" : begin gap_percent = 20; set_memory(20, 20, 0, 20); run_phases("config_twice", 0); end
@@ -1216,6 +1585,7 @@
       end
     endcase
 
+    $display("memory: peak %0d bursts outstanding", u_memory.peak_bursts);
     $display("FIGURE cycles %0d", ticks - first_run_tick);
     if (errors > 0)
       $display("BENCH FAIL with %0d errors", errors);

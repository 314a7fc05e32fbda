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
 
@@ -240,6 +262,7 @@
       m_axi_wready        <= 1'b1;
       m_axi_bvalid        <= 1'b0;
       m_axi_bresp         <= 2'b00;
+      stray_offered       <= 1'b0;
       outstanding            <= 0;
       handshakes             <= 0;
       unpaired_beats         <= 0;
@@ -267,8 +290,8 @@
           report_error("memory", "write data changed while m_axi_wvalid waited");
       end
 
-      // Write responses
-      if (b_fire) begin
+      // Write responses, a stray leaves the queue alone
+      if (b_fire && !stray_offered) begin
         if (m_axi_bresp != 2'b00)
           error_response_sent <= 1'b1;
         void'(response_queue.pop_front());
@@ -306,7 +329,7 @@
         bursts_accepted++;
         open_bursts++;
         if (open_bursts > MAX_OUTSTANDING)
-          report_error("memory", $sformatf("%0d bursts outstanding", open_bursts));
+          report_error("memory", $sformatf("%0d bursts outstanding, at most %0d allowed", open_bursts, MAX_OUTSTANDING));
       end
 
       // Write data
@@ -347,16 +370,27 @@
         end
       end
 
-      // Response channel
+      // Response channel. A stray that waits for bready must not meet a new
+      // burst, since a response ahead of its address and last beat breaks
+      // AXI4. The block issues none while bready is low.
       if (!m_axi_bvalid || b_fire) begin
         if (response_queue.size() > 0 && response_queue[0].due <= cycle) begin
-          m_axi_bvalid <= 1'b1;
-          m_axi_bresp  <= response_queue[0].response;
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
@@ -410,6 +410,20 @@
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
+  int    issue_strays       = 0;
+  int    stray_error_wait   = 0;
+  int    stray_wait         = 0;
+  int    stray_waited       = 0;
+  string stray_state        = "none";
+
   // Port activity from the release of rst_n, one word a cycle, for the
   // reset replay
   logic        trace_on = 1'b0;
@@ -432,6 +446,27 @@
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
   task automatic show_state();
     $display("state: %s, beats %0d/%0d, data writes %0d/%0d, table writes %0d/%0d, frames %0d/%0d, outstanding %0d",
              case_name, source_accepted, case_beats, memory_data_count, case_data, memory_table_count, case_table,
@@ -444,6 +479,9 @@
   always @(posedge model_clk) begin
     logic closed;
     logic beat_taken;
+    logic stray_taken;
+    logic issue_cycle;
+    string stray_text;
 
     ticks++;
     closed = (s_axis_tready === 1'b0) && (m_axi_awvalid === 1'b0) && (m_axi_wvalid === 1'b0);
@@ -489,6 +527,9 @@
       drained_seen   = 1'b0;
       idle_accepted  = 0;
       idle_deadline  = -1;
+
+      strays_since_reset = 0;
+      stray_error_wait   = 0;
       follow_reset();
     end else if (reset_acted && !test_mode) begin
       reset_ticks = 0;
@@ -529,12 +570,39 @@
                                             frames_done(), case_frames));
       end
 
+      // Stray responses. A stray taken in the cycle at whose end awvalid
+      // rises shares that cycle with the issue of a burst.
+      stray_taken = (m_axi_bvalid === 1'b1) && bready_before && u_memory.stray_offered && (model_sel === sel_before);
+      if (stray_taken) begin
+        issue_cycle = !awvalid_before && (m_axi_awvalid === 1'b1);
+        if (strays_since_reset == 0 && stat_error !== 1'b0)
+          report_error("stray", $sformatf("stat_error %b before the first stray response", stat_error));
+        strays_seen++;
+        strays_since_reset++;
+        if (issue_cycle)
+          issue_strays++;
+        stray_state  = handshake_state();
+        stray_waited = stray_wait;
+        stray_text   = $sformatf("stray %0d: %s taken in %s at cycle %0d", strays_seen, response_name(m_axi_bresp),
+                                 stray_state, ticks);
+        if (issue_cycle)
+          stray_text = {stray_text, ", issue cycle"};
+        else
+          stray_text = {stray_text, ", no issue"};
+        if (stray_wait > 0)
+          stray_text = {stray_text, $sformatf(", offered %0d cycles earlier with bready low", stray_wait)};
+        $display("%s", stray_text);
+        stray_wait = 0;
+      end else if (m_axi_bvalid === 1'b1 && u_memory.stray_offered) begin
+        stray_wait++;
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
@@ -544,6 +612,11 @@
         if (error_wait == 8)
           report_error("monitor", "stat_error still low 8 cycles after an error response");
       end
+      if (strays_since_reset > 0 && !error_seen) begin
+        stray_error_wait++;
+        if (stray_error_wait == 8)
+          report_error("monitor", "stat_error still low 8 cycles after a stray response");
+      end
 
       // Drain
       if (drained_seen && memory_outstanding > 0)
@@ -601,6 +674,12 @@
         idle_deadline = -1;
       end
     end
+
+    // Samples for the next tick
+    awvalid_before   = (m_axi_awvalid === 1'b1);
+    bready_before    = (m_axi_bready === 1'b1);
+    drain_req_before = (drain_req === 1'b1);
+    sel_before       = model_sel;
   end
 
   // ===========================================================================
@@ -658,9 +737,12 @@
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
@@ -683,6 +765,22 @@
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
+      u_memory.offer_strays(1, 2'b10);
+    end
+
     waited = 0;
     do begin
       tick();
@@ -697,6 +795,13 @@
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
@@ -1112,6 +1217,79 @@
       report_error("test mode", $sformatf("stat_clock_sel %b after start-up, clk_sel %b", stat_clock_sel, clk_sel));
   endtask
 
+  // Stray responses
+  localparam int STRAY_WAIT   = 3000;
+  localparam int TRAIN_LENGTH = 64;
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
+  // A stray in each cycle that allows one, until one shares its cycle with
+  // the issue of a burst
+  task automatic stray_train(input logic [1:0] response);
+    int first;
+    int issued;
+
+    first  = strays_seen;
+    issued = issue_strays;
+    u_memory.offer_strays(TRAIN_LENGTH, response);
+    while (issue_strays == issued && strays_seen < first + TRAIN_LENGTH)
+      wait_stray(strays_seen);
+    u_memory.withdraw_strays();
+    $display("stray train: %0d strays, %0d in an issue cycle", strays_seen - first, issue_strays - issued);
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
@@ -1126,6 +1304,15 @@
       tick();
     switch_drained(1'b1, "mid-tile");
 
+    // Strays of both codes in RUN, DRAIN and DRAINED, then a train that
+    // runs into an issue cycle
+    wait_beats(case_beats * 12 / 100);
+    take_stray(2'b00, "RUN");
+    drain_with_strays(2'b10, 2'b00);
+    take_stray(2'b10, "RUN");
+    drain_with_strays(2'b00, 2'b10);
+    stray_train(2'b00);
+
     for (int point = 14; point <= 26; point += 4) begin
       wait_beats(case_beats * point / 100);
       drain_only("vid clock");
@@ -1134,7 +1321,7 @@
     wait_beats(case_beats * 28 / 100);
     for (int waited = 0; waited < 300 && memory_outstanding < 2; waited++)
       tick();
-    switch_drained(1'b0, "bursts outstanding");
+    switch_drained(1'b0, "bursts outstanding", 1'b1);
 
     for (int point = 32; point <= 48; point += 4) begin
       wait_beats(case_beats * point / 100);
@@ -1168,7 +1355,9 @@
       drain_only("vid clock");
     end
 
-    finish_case(case_error);
+    if (issue_strays == 0)
+      report_error("stray", "no stray response was taken in an issue cycle");
+    finish_case(case_error || strays_since_reset > 0);
 
     // Reset on vid_clk, clk_sel held through it
     $display("reset with clk_sel = 1");

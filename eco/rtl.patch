--- a/rtl/fbc_axi_writer.sv
+++ b/rtl/fbc_axi_writer.sv
@@ -70,6 +70,7 @@
 );
 
   localparam int MAX_OUTSTANDING = 8;
+  localparam int ISSUE_LIMIT     = 6;
   localparam int WRITE_COMMANDS  = 4;
   localparam int PREFETCH_WORDS  = 4;
   localparam int LEAD_LIMIT      = 7;
@@ -155,7 +156,7 @@
                     && (data_fits || frame_closed)
                     && (!data_closing || frame_lead != 4'(LEAD_LIMIT));
   assign table_ready = !row_empty && (!head_last || frame_lead != -4'(LEAD_LIMIT));
-  assign slots_ok    = outstanding < 4'(MAX_OUTSTANDING) && !write_command_full;
+  assign slots_ok    = outstanding < 4'(ISSUE_LIMIT) && !write_command_full;
 
   // Row-table entry address in 4-byte units. Rows reach the writer in
   // order, so each entry follows the previous one except at a frame's row 0.
@@ -422,6 +423,7 @@
   logic [1:0] response_head;
   logic       response_empty;
   logic       response_fire;
+  logic       response_stray;
   logic [3:0] outstanding_next;
   logic       quiet_if_response;
   logic       quiet_if_none;
@@ -445,6 +447,11 @@
   assign response_fire    = m_axi_bvalid && m_axi_bready && !response_empty;
   assign outstanding_next = outstanding + {3'd0, issue} - {3'd0, response_fire};
 
+  // A response taken while the FIFO is empty matches no burst, including
+  // one taken in an issue cycle, since the FIFO takes its entry at the end
+  // of that cycle. It is reported as an error and changes no count.
+  assign response_stray   = m_axi_bvalid && m_axi_bready && response_empty;
+
   // Idle after this cycle, with and without a response in it
   assign quiet_if_response = !issue && outstanding == 4'd1;
   assign quiet_if_none     = !issue && outstanding == 4'd0;
@@ -462,7 +469,7 @@
       m_axi_bready  <= port_open;
       outstanding   <= outstanding_next;
       frame_written <= response_fire && response_head[1];
-      error_pulse   <= response_fire && m_axi_bresp != 2'b00;
+      error_pulse   <= (response_fire && m_axi_bresp != 2'b00) || response_stray;
       axi_idle      <= response_fire ? quiet_if_response : quiet_if_none;
       idle          <= (response_fire ? quiet_if_response : quiet_if_none)
                        && row_empty && commit_idle && staging_empty;

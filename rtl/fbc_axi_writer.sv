// ----------------------------------------------------------------------------
// fbc_axi_writer.sv : AXI4 write master for data and row table
// ----------------------------------------------------------------------------

module fbc_axi_writer #(
  parameter int ROW_REQUESTS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // AXI4 write address
  output logic [31:0]      m_axi_awaddr,
  output logic [7:0]       m_axi_awlen,
  output logic [2:0]       m_axi_awsize,
  output logic [1:0]       m_axi_awburst,
  output logic             m_axi_awvalid,
  input  logic             m_axi_awready,

  // AXI4 write data
  output logic [127:0]     m_axi_wdata,
  output logic [15:0]      m_axi_wstrb,
  output logic             m_axi_wlast,
  output logic             m_axi_wvalid,
  input  logic             m_axi_wready,

  // AXI4 write response
  input  logic [1:0]       m_axi_bresp,
  input  logic             m_axi_bvalid,
  output logic             m_axi_bready,

  // Mode control
  input  logic             port_open,
  input  logic             axi_hold,
  output logic             axi_idle,

  // Bank configuration
  input  logic [1:0][31:0] cfg_table_base,

  // Row-table requests, row_last marks the last row of a frame
  input  logic             row_valid,
  input  logic             row_bank,
  input  logic [11:0]      row_index,
  input  logic [31:0]      row_address,
  input  logic             row_last,
  output logic [2:0]       row_room,

  // Staging frame records, claim registered
  input  logic             frame_valid,
  input  logic             frame_bank,
  input  logic [31:0]      frame_base,
  input  logic [9:0]       frame_available,
  input  logic             frame_closed,
  output logic             claim,
  output logic [3:0]       claim_last_index,
  output logic             claim_final,

  // Staging words, read_valid two cycles after read_request
  output logic             read_request,
  input  logic             read_valid,
  input  logic [127:0]     read_data,

  // Status
  input  logic             commit_idle,
  input  logic             staging_empty,
  output logic             idle,
  output logic             frame_written,
  output logic             frame_written_bank,
  output logic             error_pulse
);

  localparam int MAX_OUTSTANDING = 8;
  localparam int ISSUE_LIMIT     = 6;
  localparam int WRITE_COMMANDS  = 4;
  localparam int PREFETCH_WORDS  = 4;
  localparam int LEAD_LIMIT      = 7;

  assign m_axi_awburst = 2'b01;

  // --------------------------------------------------------------------------
  // Row-table requests
  // --------------------------------------------------------------------------

  logic [30:0] row_head;
  logic        row_empty;
  logic [$clog2(ROW_REQUESTS+1)-1:0] row_count;
  logic        row_pop;

  logic        head_bank;
  logic        head_first;
  logic [27:0] head_entry;
  logic        head_last;

  fbc_fifo #(
    .WIDTH (31),
    .DEPTH (ROW_REQUESTS)
  ) u_row_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (row_valid),
    .push_data ({row_bank, row_index == 12'd0, row_address[31:4], row_last}),
    .pop       (row_pop),
    .head      (row_head),
    .empty     (row_empty),
    .full      (),
    .count     (row_count)
  );

  assign {head_bank, head_first, head_entry, head_last} = row_head;
  assign row_room = 3'(ROW_REQUESTS) - 3'(row_count);

  // --------------------------------------------------------------------------
  // Burst choice, registered one cycle ahead of the address channel
  // --------------------------------------------------------------------------

  // Data and row-table writes of one frame are issued independently. The
  // lead counts frames whose data are all issued minus frames whose row
  // table is, so the stream that finishes a frame last marks the write whose
  // response completes it.
  logic              data_loaded;
  logic [27:0]       data_address;
  logic signed [3:0] frame_lead;
  logic [3:0]        outstanding;
  logic              write_command_full;

  logic [4:0]        max_length;
  logic              data_fits;
  logic              data_closing;
  logic [4:0]        data_length;
  logic              data_ready;
  logic              table_ready;
  logic              slots_ok;
  logic [31:0]       table_base;
  logic [29:0]       table_word;
  logic [29:0]       table_next;

  logic              candidate_valid;
  logic              candidate_table;
  logic [4:0]        candidate_length;
  logic [3:0]        candidate_last_beat;
  logic              candidate_closing;
  logic              candidate_complete;
  logic              candidate_bank;
  logic [31:0]       candidate_address;
  logic              issue;
  logic              data_issue;

  // Words left before the next 4 KB boundary, when fewer than 16
  assign max_length     = (data_address[7:4] == 4'hF) ? 5'd16 - {1'b0, data_address[3:0]} : 5'd16;
  assign data_fits      = frame_available >= {5'd0, max_length};
  assign data_closing   = frame_closed && frame_available <= {5'd0, max_length};
  assign data_length    = data_closing ? frame_available[4:0] : max_length;

  assign data_ready  = frame_valid && data_loaded && !claim && frame_available != 10'd0
                    && (data_fits || frame_closed)
                    && (!data_closing || frame_lead != 4'(LEAD_LIMIT));
  assign table_ready = !row_empty && (!head_last || frame_lead != -4'(LEAD_LIMIT));
  assign slots_ok    = outstanding < 4'(ISSUE_LIMIT) && !write_command_full;

  // Row-table entry address in 4-byte units. Rows reach the writer in
  // order, so each entry follows the previous one except at a frame's row 0.
  assign table_base  = cfg_table_base[head_bank];
  assign table_word  = head_first ? table_base[31:2] : table_next;

  // Choices made in this cycle see every earlier burst, because a burst
  // keeps awvalid high for at least the cycle after it is issued. The claim
  // reaches staging one cycle after the burst is issued, and the frame record
  // is not used for a choice until it has been updated.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid     <= 1'b0;
      candidate_table     <= 1'b0;
      candidate_length    <= '0;
      candidate_last_beat <= '0;
      candidate_closing   <= 1'b0;
      candidate_complete  <= 1'b0;
      candidate_bank      <= 1'b0;
      candidate_address   <= '0;
    end else begin
      candidate_valid <= (table_ready || data_ready) && slots_ok;
      candidate_table <= table_ready;

      if (table_ready) begin
        candidate_address   <= {table_word, 2'd0};
        candidate_length    <= 5'd1;
        candidate_last_beat <= 4'd0;
        candidate_closing   <= 1'b0;
        candidate_complete  <= head_last && frame_lead > 4'sd0;
        candidate_bank      <= head_bank;
      end else begin
        candidate_address   <= {data_address, 4'd0};
        candidate_length    <= data_length;
        candidate_last_beat <= 4'(data_length - 5'd1);
        candidate_closing   <= data_closing;
        candidate_complete  <= data_closing && frame_lead < 4'sd0;
        candidate_bank      <= frame_bank;
      end
    end
  end

  // Mode control lowers axi_hold only in its run state, in which port_open
  // is high, so !axi_hold implies port_open and the issue is one AND of three
  // registers (the command FIFO's gates take it with one more bit)
  assign issue       = candidate_valid && !m_axi_awvalid && !axi_hold;
  assign row_pop     = issue && candidate_table;
  assign data_issue  = issue && !candidate_table;

  // --------------------------------------------------------------------------
  // Address channel
  // --------------------------------------------------------------------------

  // A burst ends at a 4 KB boundary at the latest, so a carry out of the
  // word offset within the page only ever adds one to the page number.
  logic [8:0]  address_low_sum;
  logic        boundary_reached;
  logic [19:0] address_page_next;

  assign address_low_sum   = {1'b0, data_address[7:0]} + {4'd0, candidate_length};
  assign boundary_reached  = address_low_sum[8];
  assign address_page_next = data_address[27:8] + 20'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_awvalid    <= 1'b0;
      m_axi_awaddr     <= '0;
      m_axi_awlen      <= '0;
      m_axi_awsize     <= '0;
      data_loaded      <= 1'b0;
      data_address     <= '0;
      claim            <= 1'b0;
      claim_last_index <= '0;
      claim_final      <= 1'b0;
      table_next       <= '0;
      frame_lead       <= '0;
    end else begin
      if (issue) begin
        m_axi_awvalid <= 1'b1;
      end else if (m_axi_awready) begin
        m_axi_awvalid <= 1'b0;
      end

      if (issue) begin
        m_axi_awaddr <= candidate_address;
        m_axi_awlen  <= {4'd0, candidate_last_beat};
        m_axi_awsize <= candidate_table ? 3'd2 : 3'd4;
      end

      // Data address of the oldest frame in staging
      if (data_issue) begin
        data_address <= {boundary_reached ? address_page_next : data_address[27:8], address_low_sum[7:0]};
      end else if (!data_loaded && frame_valid && !claim) begin
        data_address <= frame_base[31:4];
      end

      if (row_pop) begin
        table_next <= candidate_address[31:2] + 30'd1;
      end

      if (data_issue && candidate_closing) begin
        data_loaded <= 1'b0;
      end else if (frame_valid && !claim) begin
        data_loaded <= 1'b1;
      end

      frame_lead <= frame_lead + 4'(data_issue && candidate_closing) - 4'(row_pop && head_last);

      claim       <= data_issue;
      claim_final <= data_issue && candidate_closing;

      if (data_issue) begin
        claim_last_index <= candidate_last_beat;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write-data commands in address order
  // --------------------------------------------------------------------------

  logic [34:0] command_head;
  logic        command_empty;
  logic        command_pop;
  logic        command_table;
  logic [3:0]  command_last_beat;
  logic [27:0] command_entry;
  logic [1:0]  command_lane;

  fbc_fifo #(
    .WIDTH (35),
    .DEPTH (WRITE_COMMANDS)
  ) u_command_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (issue),
    .push_data ({candidate_table, candidate_last_beat, head_entry, candidate_address[3:2]}),
    .pop       (command_pop),
    .head      (command_head),
    .empty     (command_empty),
    .full      (write_command_full),
    .count     ()
  );

  assign {command_table, command_last_beat, command_entry, command_lane} = command_head;

  // --------------------------------------------------------------------------
  // Word prefetch from staging
  // --------------------------------------------------------------------------

  // Words are requested only for bursts already issued, counted from the
  // registered claim, and only while the prefetch buffer has room for every
  // word on its way.
  logic [7:0]   words_owed;
  logic [2:0]   credit;
  logic [127:0] prefetch_head;
  logic         prefetch_empty;
  logic         send_data;
  logic         send_table;

  logic [7:0]   owed_left;
  logic [7:0]   owed_claimed;
  logic [7:0]   owed_claimed_read;
  logic [2:0]   credit_left;
  logic [2:0]   credit_returned;

  assign read_request = words_owed != 8'd0 && credit != 3'd0;
  assign owed_left         = words_owed - {7'd0, read_request};
  assign owed_claimed      = words_owed + {4'd0, claim_last_index} + 8'd1;
  assign owed_claimed_read = words_owed + {4'd0, claim_last_index};

  assign credit_left     = credit - {2'd0, read_request};
  assign credit_returned = credit_left + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_owed <= '0;
      credit     <= 3'(PREFETCH_WORDS);
    end else begin
      if (claim) begin
        words_owed <= read_request ? owed_claimed_read : owed_claimed;
      end else begin
        words_owed <= owed_left;
      end
      credit     <= send_data ? credit_returned : credit_left;
    end
  end

  fbc_fifo #(
    .WIDTH (128),
    .DEPTH (PREFETCH_WORDS)
  ) u_prefetch_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (read_valid),
    .push_data (read_data),
    .pop       (send_data),
    .head      (prefetch_head),
    .empty     (prefetch_empty),
    .full      (),
    .count     ()
  );

  // --------------------------------------------------------------------------
  // Data channel
  // --------------------------------------------------------------------------

  // The next beat is prepared from registers, so wready only enables the
  // output flops and the buffer pops.
  logic         beat_free;
  logic         beat_last;
  logic [3:0]   beat_index;
  logic         beat_available;
  logic         send;
  logic [127:0] next_wdata;
  logic [15:0]  next_wstrb;

  assign beat_free      = !m_axi_wvalid || m_axi_wready;
  assign beat_last      = beat_index == command_last_beat;
  assign beat_available = port_open && !command_empty && (command_table || !prefetch_empty);
  assign send           = beat_free && beat_available;
  assign send_table     = send && command_table;
  assign send_data      = send && !command_table;
  assign command_pop    = send_table || (send_data && beat_last);

  // The row-table entry is copied to all four byte-lane groups
  assign next_wdata = command_table ? {4{command_entry, 4'd0}} : prefetch_head;
  assign next_wstrb = command_table ? 16'h000F << {command_lane, 2'd0} : 16'hFFFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_wvalid <= 1'b0;
      m_axi_wstrb  <= '0;
      m_axi_wlast  <= 1'b0;
      beat_index   <= '0;
    end else begin
      if (beat_free) begin
        m_axi_wvalid <= beat_available;
      end

      if (send) begin
        m_axi_wstrb <= next_wstrb;
        m_axi_wlast <= command_table || beat_last;
      end

      if (send_data) begin
        beat_index <= beat_last ? 4'd0 : beat_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      m_axi_wdata <= next_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------

  logic [1:0] response_head;
  logic       response_empty;
  logic       response_fire;
  logic       response_stray;
  logic [3:0] outstanding_next;
  logic       quiet_if_response;
  logic       quiet_if_none;

  fbc_fifo #(
    .WIDTH (2),
    .DEPTH (MAX_OUTSTANDING)
  ) u_response_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (issue),
    .push_data ({candidate_complete, candidate_bank}),
    .pop       (response_fire),
    .head      (response_head),
    .empty     (response_empty),
    .full      (),
    .count     ()
  );

  assign response_fire    = m_axi_bvalid && m_axi_bready && !response_empty;
  assign outstanding_next = outstanding + {3'd0, issue} - {3'd0, response_fire};

  // A response taken while the FIFO is empty matches no burst, including
  // one taken in an issue cycle, since the FIFO takes its entry at the end
  // of that cycle. It is reported as an error and changes no count.
  assign response_stray   = m_axi_bvalid && m_axi_bready && response_empty;

  // Idle after this cycle, with and without a response in it
  assign quiet_if_response = !issue && outstanding == 4'd1;
  assign quiet_if_none     = !issue && outstanding == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_bready       <= 1'b0;
      outstanding        <= '0;
      frame_written      <= 1'b0;
      frame_written_bank <= 1'b0;
      error_pulse        <= 1'b0;
      axi_idle           <= 1'b1;
      idle               <= 1'b1;
    end else begin
      m_axi_bready  <= port_open;
      outstanding   <= outstanding_next;
      frame_written <= response_fire && response_head[1];
      error_pulse   <= (response_fire && m_axi_bresp != 2'b00) || response_stray;
      axi_idle      <= response_fire ? quiet_if_response : quiet_if_none;
      idle          <= (response_fire ? quiet_if_response : quiet_if_none)
                       && row_empty && commit_idle && staging_empty;

      if (response_fire) begin
        frame_written_bank <= response_head[0];
      end
    end
  end

endmodule

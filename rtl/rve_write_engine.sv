// Receive write engine
// We write each put into its own RX staging chunk at one line per cycle and look its message up in parallel, so
// the look-up latency never holds the stream. Chunks then move through the chunk table strictly in arrival order:
// filled and looked up, written to the host in one or two AXI bursts, answered by the in-order write responses,
// acknowledged to the peer and freed, with the message's completion after its last chunk. When the host link falls,
// every issued chunk still short of responses is given up and acknowledged with an error. A reset notice put from the
// peer is followed by one abort entry for every message number, which ends each message that has taken a chunk.
module rve_write_engine (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         cfg_rx_enable,
  input  logic         host_link_up,

  // receive put stream
  input  logic         net_rx_valid,
  output logic         net_rx_ready,
  input  logic [255:0] net_rx_data,
  // Header bits 63:42 are zero by format and are not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  net_rx_hdr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         net_rx_sop,
  input  logic         net_rx_eop,

  // acknowledgments to the peer
  output logic         net_rx_ack_valid,
  input  logic         net_rx_ack_ready,
  output logic [31:0]  net_rx_ack_data,

  // message look-up
  output logic         lookup_valid,
  input  logic         lookup_ready,
  output logic [7:0]   lookup_msg,
  input  logic         lookup_resp_valid,
  input  logic         lookup_resp_hit,
  // Buffers are 32-byte aligned and an overrun of the posted length is not checked.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  lookup_resp_addr,
  input  logic [23:0]  lookup_resp_length,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  lookup_resp_tag,
  output logic         rx_retire_valid,
  output logic [7:0]   rx_retire_msg,

  // AXI write requests
  output logic         aw_valid,
  input  logic         aw_ready,
  output logic [63:0]  aw_addr,
  output logic [7:0]   aw_len,
  output logic         w_valid,
  input  logic         w_ready,
  output logic [255:0] w_data,
  output logic         w_last,
  output logic [5:0]   w_bytes,
  input  logic         b_valid,
  output logic         b_ready,
  // Only bit 1 (SLVERR or DECERR) matters.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   b_resp,
  /* verilator lint_on UNUSEDSIGNAL */

  // receive completions
  output logic         rxc_valid,
  input  logic         rxc_ready,
  output logic [63:0]  rxc_data,

  // status
  output logic         rx_quiet,
  output logic         engine_idle,
  output logic         stat_write_error,
  output logic         stat_rx_invalid
);

  // Ring pointers over the chunk table, one wrap bit each. From newest to oldest:
  // alloc, request, reply, answered, filled, select, issued, response, done.
  logic [5:0] alloc_ptr;
  logic [5:0] request_ptr;
  logic [5:0] reply_ptr;
  logic [5:0] answered_ptr;
  logic       sum_valid;
  logic [5:0] filled_ptr;
  logic [5:0] select_ptr;
  logic [5:0] issued_ptr;
  logic [5:0] response_ptr;
  logic [5:0] done_ptr;

  // chunk table ports
  logic [7:0]  request_msg;
  logic [15:0] chunk_index;
  logic [58:0] lookup_line;
  logic [58:0] issue_line;
  logic [8:0]  issue_bytes;
  logic        issue_hit;
  logic        response_hit;
  logic        response_two_bursts;
  logic        response_finish;
  logic        response_error;
  logic [7:0]  done_msg;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] done_chunk;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]  done_slot;
  logic        done_gen;
  logic        done_last;
  logic [9:0]  done_bytes;
  logic [15:0] done_tag;
  logic        done_hit;
  logic        done_abort;
  logic        done_error;

  // port register
  logic         intake_ready;
  logic         port_valid;
  logic [255:0] port_data;
  logic [41:0]  port_hdr;
  logic         port_sop;
  logic         port_eop;
  logic         port_take;
  logic         port_clk;

  // The pin handshake is masked by the domain reset, so that it is low from the first edge in reset.
  assign net_rx_ready = intake_ready && !core_reset;
  assign port_take = net_rx_valid && net_rx_ready;

  rve_clock_gate u_port_gate (
    .clk         (core_clk),
    .enable      (port_take),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= net_rx_data;
    port_hdr <= net_rx_hdr[41:0];
    port_sop <= net_rx_sop;
    port_eop <= net_rx_eop;
  end

  // intake
  logic       intake_open;
  logic [3:0] intake_beat;
  logic       port_stray;
  logic [3:0] port_beat;
  logic       port_bank;
  logic [4:0] port_entry;
  logic       table_full;
  logic [1:0] hold_free;
  logic       port_to_hold;
  logic       port_advance;
  logic       chunk_alloc;
  logic       port_valid_next;
  logic       intake_open_next;
  logic [3:0] intake_beat_next;
  logic       port_notice;
  logic       notice_start;
  logic       notice_walking;
  logic       notice_walking_next;
  logic [7:0] notice_msg;
  logic       walk_alloc;
  logic       walk_done;
  logic       put_cut;

  // A beat outside any put is dropped, and lines past the sixteenth wrap inside their own chunk.
  assign port_stray = !port_sop && !intake_open;
  assign port_beat = port_sop ? 4'd0 : intake_beat;
  assign port_bank = port_beat[0];
  assign port_entry = port_sop ? alloc_ptr[4:0] : alloc_ptr[4:0] - 5'd1;
  assign table_full = alloc_ptr == {~done_ptr[5], done_ptr[4:0]};
  assign port_to_hold = port_valid && !port_stray && hold_free[port_bank] && !(port_sop && table_full)
                     && !notice_walking;
  assign port_advance = port_to_hold || (port_valid && port_stray);
  assign chunk_alloc = port_to_hold && port_sop;

  // A new sop before eop means the sender was reset inside its put. The open entry stays in the ring, marked dropped,
  // and passes every stage without a write, an acknowledgment or a completion. No write of a put is issued before
  // its last line, so nothing of the cut put reaches the host.
  assign put_cut = chunk_alloc && intake_open;

  assign port_valid_next = port_take || (port_valid && !port_advance);
  assign intake_open_next = port_to_hold ? !port_eop : intake_open;
  assign intake_beat_next = port_to_hold ? port_beat + 4'd1 : intake_beat;

  // notice walk
  // The notice itself takes the entry of message 0, and the walk then allocates message 1 to 255 while intake
  // waits, so every message meets its notice entry after all of its earlier chunks.
  assign port_notice = port_hdr[41:32] == 10'd0 && !port_hdr[31];
  assign notice_start = chunk_alloc && port_notice;
  assign walk_alloc = notice_walking && !table_full;
  assign walk_done = walk_alloc && notice_msg == 8'd255;
  assign notice_walking_next = notice_start || (notice_walking && !walk_done);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      port_valid <= 1'b0;
      intake_open <= 1'b0;
      intake_beat <= 4'd0;
      alloc_ptr <= 6'd0;
      notice_walking <= 1'b0;
      notice_msg <= 8'd1;
    end else begin
      port_valid <= port_valid_next;
      intake_open <= intake_open_next;
      intake_beat <= intake_beat_next;
      alloc_ptr <= alloc_ptr + 6'(chunk_alloc || walk_alloc);
      notice_walking <= notice_walking_next;
      notice_msg <= notice_start ? 8'd1 : notice_msg + 8'(walk_alloc);
    end
  end

  // holding buffer, one line per bank
  logic [1:0]        hold_valid;
  logic [1:0]        hold_valid_next;
  logic [1:0][7:0]   hold_address;
  logic [1:0][255:0] hold_data;
  logic [1:0]        hold_written;

  for (genvar bank = 0; bank < 2; bank++) begin : g_hold
    logic         load;
    logic         line_clk;
    logic [7:0]   address;
    logic [255:0] data;

    assign load = port_to_hold && port_bank == 1'(bank);
    assign hold_free[bank] = !hold_valid[bank] || hold_written[bank];
    assign hold_valid_next[bank] = load || (hold_valid[bank] && !hold_written[bank]);

    rve_clock_gate u_line_gate (
      .clk         (core_clk),
      .enable      (load),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      data <= port_data;
      address <= {port_entry, port_beat[3:1]};
    end

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        hold_valid[bank] <= 1'b0;
      end else begin
        hold_valid[bank] <= hold_valid_next[bank];
      end
    end

    assign hold_address[bank] = address;
    assign hold_data[bank] = data;
  end

  // staging
  logic         read_go;
  logic [4:0]   read_entry;
  logic [3:0]   read_beat;
  logic [255:0] staging_read_data;

  rve_rx_staging u_staging (
    .core_clk      (core_clk),
    .read_enable   (read_go),
    .read_bank     (read_beat[0]),
    .read_address  ({read_entry, read_beat[3:1]}),
    .read_data     (staging_read_data),
    .write_request (hold_valid),
    .write_address (hold_address),
    .write_data    (hold_data),
    .write_grant   (hold_written)
  );

  // chunk fill
  logic fill_go;

  assign fill_go = filled_ptr != alloc_ptr
                && !(intake_open && filled_ptr + 6'd1 == alloc_ptr)
                && !(hold_valid[0] && hold_address[0][7:3] == filled_ptr[4:0])
                && !(hold_valid[1] && hold_address[1][7:3] == filled_ptr[4:0]);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      filled_ptr <= 6'd0;
    end else begin
      filled_ptr <= filled_ptr + 6'(fill_go);
    end
  end

  // look-up requests
  logic request_go;
  logic request_clk;

  assign request_go = request_ptr != alloc_ptr && (!lookup_valid || lookup_ready);

  rve_clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (request_go),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    lookup_msg <= request_msg;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lookup_valid <= 1'b0;
      request_ptr <= 6'd0;
    end else begin
      lookup_valid <= request_go || (lookup_valid && !lookup_ready);
      request_ptr <= request_ptr + 6'(request_go);
    end
  end

  // look-up replies
  // The reply is registered on arrival because the message table is at the far west of the block. The chunk
  // address add is left to the next cycle.
  logic        reply_valid;
  logic        reply_hit;
  logic [58:0] reply_line;
  logic [15:0] reply_tag;
  logic [15:0] reply_chunk;
  logic        reply_clk;

  rve_clock_gate u_reply_gate (
    .clk         (core_clk),
    .enable      (lookup_resp_valid),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_hit <= lookup_resp_hit;
    reply_line <= lookup_resp_addr[63:5];
    reply_tag <= lookup_resp_tag;
    reply_chunk <= chunk_index;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reply_valid <= 1'b0;
      sum_valid <= 1'b0;
      reply_ptr <= 6'd0;
      answered_ptr <= 6'd0;
    end else begin
      reply_valid <= lookup_resp_valid;
      sum_valid <= reply_valid;
      reply_ptr <= reply_ptr + 6'(lookup_resp_valid);
      answered_ptr <= answered_ptr + 6'(sum_valid);
    end
  end

  // chunk address, in two cycles
  // The 59-bit add missed the core period by 270 ps at placement, so the low 20 bits are added first and the
  // carry goes into the upper 39 bits on the next cycle.
  logic [20:0] sum_low;
  logic [38:0] sum_high;
  logic        sum_hit;
  logic [15:0] sum_tag;
  logic        sum_clk;

  rve_clock_gate u_sum_gate (
    .clk         (core_clk),
    .enable      (reply_valid),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_low <= {1'b0, reply_line[19:0]} + {1'b0, reply_chunk, 4'd0};
    sum_high <= reply_line[58:20];
    sum_hit <= reply_hit;
    sum_tag <= reply_tag;
  end

  assign lookup_line = {sum_high + {38'd0, sum_low[20]}, sum_low[19:0]};

  // chunk selection
  logic        select_ready;
  logic        select_load;
  logic        select_clk;
  logic [3:0]  select_last_beat;
  logic        select_page_carry;
  logic [3:0]  select_second_len;
  logic        chunk_issue;
  logic        sel_valid;
  logic [4:0]  sel_entry;
  logic        sel_hit;
  logic [58:0] sel_line;
  logic [3:0]  sel_last_beat;
  logic [5:0]  sel_final_bytes;
  logic        sel_split;
  logic [3:0]  sel_second_len;

  assign select_ready = select_ptr != answered_ptr && select_ptr != filled_ptr;
  assign select_load = select_ready && (!sel_valid || chunk_issue);
  // A 512-byte chunk reads back as bytes 0, so bit 9 is not needed.
  assign select_last_beat = issue_bytes[8:5] - 4'(issue_bytes[4:0] == 5'd0);

  // A burst crosses its 4 KB page when the line offset in the page plus the last beat passes 127.
  assign {select_page_carry, select_second_len} = {1'b0, issue_line[3:0]} + {1'b0, select_last_beat};

  rve_clock_gate u_select_gate (
    .clk         (core_clk),
    .enable      (select_load),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    sel_entry <= select_ptr[4:0];
    sel_hit <= issue_hit;
    sel_line <= issue_line;
    sel_last_beat <= select_last_beat;
    sel_final_bytes <= {issue_bytes[4:0] == 5'd0, issue_bytes[4:0]};
    sel_split <= &issue_line[6:4] && select_page_carry;
    sel_second_len <= select_second_len;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sel_valid <= 1'b0;
      select_ptr <= 6'd0;
    end else begin
      sel_valid <= select_load || (sel_valid && !chunk_issue);
      select_ptr <= select_ptr + 6'(select_load);
    end
  end

  // issue
  logic flushing;
  logic read_active;
  logic read_finish;
  logic [3:0] read_last_beat;
  logic reader_free;
  logic burst_start;

  assign reader_free = !read_active || read_finish;
  assign chunk_issue = sel_valid && host_link_up && !flushing && (!sel_hit || (!aw_valid && reader_free));
  assign burst_start = chunk_issue && sel_hit;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      issued_ptr <= 6'd0;
    end else begin
      issued_ptr <= issued_ptr + 6'(chunk_issue);
    end
  end

  // write addresses
  logic        aw_take;
  logic        aw_load;
  logic        aw_clk;
  logic        aw_second;
  logic [3:0]  aw_second_len;
  logic [58:0] aw_line;
  logic [3:0]  aw_beats_less;

  assign aw_take = aw_valid && aw_ready;
  assign aw_load = burst_start || (aw_take && aw_second);

  rve_clock_gate u_aw_gate (
    .clk         (core_clk),
    .enable      (aw_load),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  // The second burst of a split chunk starts on the next page.
  always_ff @(posedge aw_clk) begin
    if (burst_start) begin
      aw_line <= sel_line;
      aw_beats_less <= sel_split ? ~sel_line[3:0] : sel_last_beat;
    end else begin
      aw_line <= {aw_line[58:7] + 52'd1, 7'd0};
      aw_beats_less <= aw_second_len;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || !host_link_up) begin
      aw_valid <= 1'b0;
      aw_second <= 1'b0;
    end else if (burst_start) begin
      aw_valid <= 1'b1;
      aw_second <= sel_split;
    end else if (aw_take) begin
      aw_valid <= aw_second;
      aw_second <= 1'b0;
    end
  end

  assign aw_addr = {aw_line, 5'd0};
  assign aw_len = {4'd0, aw_beats_less};

  // staging reads
  logic       issue_clk;
  logic       read_split;
  logic [3:0] read_split_beat;
  logic [5:0] read_final_bytes;
  logic       fetch_valid;
  logic       fetch_last;
  logic [5:0] fetch_bytes;
  logic [1:0] w_used;
  logic       w_pop;
  logic       skid_valid;

  rve_clock_gate u_issue_gate (
    .clk         (core_clk),
    .enable      (burst_start),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    read_entry <= sel_entry;
    read_last_beat <= sel_last_beat;
    read_split <= sel_split;
    read_split_beat <= ~sel_line[3:0];
    read_final_bytes <= sel_final_bytes;
    aw_second_len <= sel_second_len;
  end

  // A read is issued only if its line will find room in the output register or the skid register.
  assign w_pop = w_valid && w_ready;
  assign w_used = 2'(w_valid) + 2'(skid_valid) + 2'(fetch_valid);
  assign read_go = read_active && host_link_up && (w_used < 2'd2 || (w_used == 2'd2 && w_pop));
  assign read_finish = read_go && read_beat == read_last_beat;

  always_ff @(posedge core_clk) begin
    if (core_reset || !host_link_up) begin
      read_active <= 1'b0;
    end else if (burst_start) begin
      read_active <= 1'b1;
    end else if (read_finish) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (burst_start) begin
      read_beat <= 4'd0;
    end else if (read_go) begin
      read_beat <= read_beat + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    fetch_last <= read_beat == read_last_beat || (read_split && read_beat == read_split_beat);
    fetch_bytes <= read_beat == read_last_beat ? read_final_bytes : 6'd32;
  end

  // write data output and skid
  logic [255:0] skid_data;
  logic         skid_last;
  logic [5:0]   skid_bytes;
  logic         skid_load;
  logic         skid_clk;
  logic         w_free;
  logic         w_load;
  logic         w_clk;

  assign w_free = !w_valid || w_pop;
  assign w_load = w_free && (skid_valid || fetch_valid);
  assign skid_load = fetch_valid && (skid_valid || !w_free);

  rve_clock_gate u_w_gate (
    .clk         (core_clk),
    .enable      (w_load),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data <= skid_valid ? skid_data : staging_read_data;
    w_last <= skid_valid ? skid_last : fetch_last;
    w_bytes <= skid_valid ? skid_bytes : fetch_bytes;
  end

  rve_clock_gate u_skid_gate (
    .clk         (core_clk),
    .enable      (skid_load),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= staging_read_data;
    skid_last <= fetch_last;
    skid_bytes <= fetch_bytes;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || !host_link_up) begin
      fetch_valid <= 1'b0;
      w_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      fetch_valid <= read_go;
      w_valid <= w_free ? (skid_valid || fetch_valid) : 1'b1;
      skid_valid <= w_free ? (skid_valid && fetch_valid) : (skid_valid || fetch_valid);
    end
  end

  // write responses
  logic [1:0] b_count;
  logic [1:0] b_error;
  logic [1:0] b_count_popped;
  logic       b_push;
  logic       response_pending;
  logic       response_pop;
  logic       response_lost;
  logic       response_skip;
  logic       response_half;
  logic       response_half_error;
  logic       response_first_half;
  logic [5:0] response_ptr_next;

  assign b_ready = host_link_up && b_count != 2'd2;
  assign b_push = b_valid && b_ready;

  // After the host link falls, an issued chunk with no response left in the queue has lost its writes.
  assign response_pending = response_ptr != issued_ptr;
  assign response_pop = response_pending && response_hit && b_count != 2'd0;
  assign response_lost = response_pending && response_hit && b_count == 2'd0 && flushing;
  assign response_skip = response_pending && !response_hit;
  assign response_first_half = response_pop && response_two_bursts && !response_half;
  assign response_finish = response_skip || response_lost || (response_pop && !response_first_half);
  assign response_error = response_skip || response_lost || b_error[0] || response_half_error;
  assign response_ptr_next = response_ptr + 6'(response_finish);
  assign b_count_popped = b_count - 2'(response_pop);

  always_ff @(posedge core_clk) begin
    if (response_pop) begin
      b_error[0] <= b_error[1];
    end
    if (b_push) begin
      b_error[b_count_popped[0]] <= b_resp[1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      b_count <= 2'd0;
      response_ptr <= 6'd0;
      response_half <= 1'b0;
      response_half_error <= 1'b0;
      flushing <= 1'b0;
    end else begin
      b_count <= b_count_popped + 2'(b_push);
      response_ptr <= response_ptr_next;
      if (response_first_half) begin
        response_half <= 1'b1;
        response_half_error <= b_error[0];
      end else if (response_finish) begin
        response_half <= 1'b0;
        response_half_error <= 1'b0;
      end
      flushing <= (flushing || !host_link_up) && response_ptr_next != issued_ptr;
    end
  end

  // acknowledgment and completion
  logic        done_pending;
  logic        done_completes;
  logic        done_go;
  logic        ack_stage_valid;
  logic        ack_port_valid;
  logic [17:0] ack_stage_data;
  logic [17:0] ack_port_data;
  logic        ack_move;
  logic        ack_stage_clk;
  logic        ack_port_clk;
  logic        completion_valid;
  logic        completion_load;
  logic        completion_move;
  logic        completion_clk;
  logic        completion_error;
  logic        completion_aborted;
  logic        completion_failed;
  logic [7:0]  completion_msg;
  logic [15:0] completion_tag;
  logic [23:0] completion_bytes;
  logic        rxc_clk;
  logic [255:0] message_error;
  logic [255:0] message_started;
  logic        done_may_complete;

  // The ack stage sits by the chunk table and the port register by the pins, so the peer's ready stops at the pins.
  // A notice entry (abort without last) ends its message only when the message has taken a chunk. The stall
  // below does not wait for that look-up, to keep the 256-way select off the pointer path.
  assign done_pending = done_ptr != response_ptr;
  assign done_may_complete = (done_last || done_abort) && done_hit;
  assign done_completes = done_hit && (done_last || (done_abort && message_started[done_msg]));
  assign done_go = done_pending
                && (!ack_stage_valid || !ack_port_valid)
                && (!done_may_complete || !completion_valid || !rxc_valid);
  assign ack_move = ack_stage_valid && (!ack_port_valid || net_rx_ack_ready);
  assign completion_load = done_go && done_completes;
  assign completion_move = completion_valid && (!rxc_valid || rxc_ready);

  rve_clock_gate u_ack_stage_gate (
    .clk         (core_clk),
    .enable      (done_go && !done_abort),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (ack_stage_clk)
  );

  // The first acknowledgment after a core reset is the reset notice (bytes 0), so the peer frees the slots of
  // every put that this reset lost. The gate runs during reset, which loads it.
  always_ff @(posedge ack_stage_clk) begin
    if (core_reset) begin
      ack_stage_data <= 18'h00080;
    end else begin
      ack_stage_data <= {done_bytes, done_error, done_gen, done_slot};
    end
  end

  rve_clock_gate u_ack_port_gate (
    .clk         (core_clk),
    .enable      (ack_move),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (ack_port_clk)
  );

  always_ff @(posedge ack_port_clk) begin
    ack_port_data <= ack_stage_data;
  end

  assign net_rx_ack_valid = ack_port_valid && !core_reset;
  assign net_rx_ack_data = {14'd0, ack_port_data};

  rve_clock_gate u_completion_gate (
    .clk         (core_clk),
    .enable      (completion_load),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (completion_clk)
  );

  always_ff @(posedge completion_clk) begin
    completion_error <= done_error && !done_abort;
    completion_aborted <= done_abort;
    completion_msg <= done_msg;
    completion_tag <= done_tag;
    completion_bytes <= {done_chunk[14:0], 9'd0} + {14'd0, done_bytes};
  end

  rve_clock_gate u_rxc_gate (
    .clk         (core_clk),
    .enable      (completion_move),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (rxc_clk)
  );

  // A message reports a host bus error if any of its chunks failed, not only its last one. A message that
  // its sender aborted reports a peer error (status 3) unless a chunk also failed here.
  assign completion_failed = completion_error || message_error[completion_msg];

  always_ff @(posedge rxc_clk) begin
    rxc_data <= {8'd0, (completion_failed || completion_aborted) ? 24'd0 : completion_bytes, completion_tag, 5'd0,
                 completion_aborted && !completion_failed, completion_failed || completion_aborted, 1'b1,
                 completion_msg};
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      done_ptr <= 6'd0;
      ack_stage_valid <= 1'b1;
      ack_port_valid <= 1'b0;
      completion_valid <= 1'b0;
      rxc_valid <= 1'b0;
      rx_retire_valid <= 1'b0;
      stat_rx_invalid <= 1'b0;
      stat_write_error <= 1'b0;
    end else begin
      done_ptr <= done_ptr + 6'(done_go);
      ack_stage_valid <= (done_go && !done_abort) || (ack_stage_valid && !ack_move);
      ack_port_valid <= ack_move || (ack_port_valid && !net_rx_ack_ready);
      completion_valid <= completion_load || (completion_valid && !completion_move);
      rxc_valid <= completion_move || (rxc_valid && !rxc_ready);
      rx_retire_valid <= completion_move;
      stat_rx_invalid <= done_go && !done_hit && !done_abort;
      stat_write_error <= response_pop && b_error[0];
    end
  end

  assign rx_retire_msg = rxc_data[7:0];

  // message error flags
  for (genvar msg = 0; msg < 256; msg++) begin : g_message_error
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        message_error[msg] <= 1'b0;
      end else if (done_go && done_hit && done_error && !done_abort && done_msg == 8'(msg)) begin
        message_error[msg] <= 1'b1;
      end else if (completion_move && completion_msg == 8'(msg)) begin
        message_error[msg] <= 1'b0;
      end
    end
  end

  // A message is started from its first chunk through the chunk table until its completion is loaded.
  for (genvar msg = 0; msg < 256; msg++) begin : g_message_started
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        message_started[msg] <= 1'b0;
      end else if (completion_load && done_msg == 8'(msg)) begin
        message_started[msg] <= 1'b0;
      end else if (done_go && done_hit && !done_abort && done_msg == 8'(msg)) begin
        message_started[msg] <= 1'b1;
      end
    end
  end

  // chunk table
  rve_rx_chunk_table u_table (
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .intake_write         (chunk_alloc || walk_alloc),
    .intake_entry         (alloc_ptr[4:0]),
    .intake_msg           (notice_walking ? notice_msg : port_hdr[7:0]),
    .intake_chunk         (port_hdr[23:8]),
    .intake_slot          (port_hdr[29:24]),
    .intake_gen           (port_hdr[30]),
    .intake_last          (port_hdr[31] && !notice_walking),
    .intake_bytes         (port_hdr[41:32]),
    .intake_abort         (port_hdr[41:32] == 10'd0 || notice_walking),
    .cut_write            (put_cut),
    .cut_entry            (alloc_ptr[4:0] - 5'd1),
    .lookup_write         (sum_valid),
    .lookup_entry         (answered_ptr[4:0]),
    .lookup_line          (lookup_line),
    .lookup_tag           (sum_tag),
    .lookup_hit           (sum_hit),
    .issue_write          (chunk_issue),
    .issue_write_entry    (sel_entry),
    .issue_two_bursts     (sel_split),
    .response_write       (response_finish),
    .response_write_entry (response_ptr[4:0]),
    .response_error       (response_error),
    .request_entry        (request_ptr[4:0]),
    .request_msg          (request_msg),
    .chunk_entry          (reply_ptr[4:0]),
    .chunk_index          (chunk_index),
    .issue_entry          (select_ptr[4:0]),
    .issue_line           (issue_line),
    .issue_bytes          (issue_bytes),
    .issue_hit            (issue_hit),
    .response_entry       (response_ptr[4:0]),
    .response_hit         (response_hit),
    .response_two_bursts  (response_two_bursts),
    .done_entry           (done_ptr[4:0]),
    .done_msg             (done_msg),
    .done_chunk           (done_chunk),
    .done_slot            (done_slot),
    .done_gen             (done_gen),
    .done_last            (done_last),
    .done_bytes           (done_bytes),
    .done_tag             (done_tag),
    .done_hit             (done_hit),
    .done_abort           (done_abort),
    .done_error           (done_error)
  );

  // intake ready
  // Ready is registered at the pin, so it is raised only when a line landing next cycle is sure to move on.
  logic       next_sop;
  logic       next_bank;
  logic [5:0] alloc_ptr_next;
  logic [5:0] done_ptr_next;
  logic       table_full_next;
  logic       room_next;
  logic       read_bank_next;
  logic       read_idle_next;
  logic [1:0] hold_free_next;
  logic       stream_open;
  logic       stream_open_next;

  // A cleared rx_enable lowers ready only between puts, so the put in hand is taken to its last beat.
  assign stream_open_next = port_take ? (net_rx_sop || stream_open) && !net_rx_eop : stream_open;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stream_open <= 1'b0;
    end else begin
      stream_open <= stream_open_next;
    end
  end

  assign next_sop = port_take ? net_rx_sop : port_sop;
  assign next_bank = !next_sop && intake_beat_next[0];
  assign alloc_ptr_next = alloc_ptr + 6'(chunk_alloc || walk_alloc);
  assign done_ptr_next = done_ptr + 6'(done_go);
  assign table_full_next = alloc_ptr_next == {~done_ptr_next[5], done_ptr_next[4:0]};
  assign room_next = !port_valid_next
                  || (hold_free_next[next_bank] && !(next_sop && table_full_next) && !notice_walking_next);

  // A held line is also written next cycle when the staging reader will be on the other bank, because the
  // reader alternates banks. Counting only empty lines here dropped ready for a cycle whenever the intake and
  // the reader ran in step on one bank.
  assign read_bank_next = !burst_start && (read_beat[0] ^ read_go);
  assign read_idle_next = !burst_start && (!read_active || read_finish);

  for (genvar bank = 0; bank < 2; bank++) begin : g_hold_free
    assign hold_free_next[bank] = !hold_valid_next[bank] || read_idle_next || read_bank_next != 1'(bank);
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      intake_ready <= 1'b0;
    end else begin
      intake_ready <= (cfg_rx_enable || stream_open_next) && host_link_up && room_next;
    end
  end

  // quiet and idle
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rx_quiet <= 1'b0;
      engine_idle <= 1'b0;
    end else begin
      rx_quiet <= !host_link_up && !flushing && !aw_valid && !read_active && !fetch_valid && !w_valid && !skid_valid
                  && response_ptr == issued_ptr;
      engine_idle <= alloc_ptr == done_ptr && !port_valid && !notice_walking && !ack_stage_valid && !ack_port_valid
                     && !completion_valid && !rxc_valid;
    end
  end

endmodule

// Transmit window, chunk scheduler, AR formation and transmit completions
//
// The window holds up to WINDOW active transmit messages in flops. Each cycle a
// round-robin pick names an entry with chunks left, and in the next cycle that
// entry's chunk takes a free slot and staging chunk and lands in the chunk
// register, which opens the slot in the chunk-state engine and then feeds one
// or two AR requests to the crossing. Entries count their chunks in flight, and
// a message is completed on txc_* once its last chunk is closed.
module rve_read_engine #(
  parameter int WINDOW = 16
) (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         cfg_tx_enable,
  input  logic         host_link_up,

  input  logic         start_valid,
  output logic         start_ready,
  input  logic [7:0]   start_msg,
  input  logic [15:0]  start_tag,
  input  logic [7:0]   start_peer_msg,
  input  logic [23:0]  start_length,
  input  logic [63:0]  start_addr,
  input  logic         start_queue_empty,

  input  logic         refuse_valid,
  output logic         refuse_ready,
  input  logic [7:0]   refuse_msg,
  input  logic         refuse_dir,
  input  logic [15:0]  refuse_tag,

  output logic         tx_retire_valid,
  output logic [7:0]   tx_retire_msg,

  input  logic         issue_allowed,
  input  logic         next_slot_valid,
  input  logic [5:0]   next_slot,
  input  logic         next_slot_gen,
  input  logic         next_stage_valid,
  input  logic [4:0]   next_stage,
  output logic         take,
  output logic         issue_idle,

  output logic         open_valid,
  input  logic         open_ready,
  output logic [5:0]   open_slot,
  output logic         open_gen,
  output logic [4:0]   open_stage,
  output logic [4:0]   open_entry,
  output logic         open_split,

  input  logic         close_valid,
  input  logic [4:0]   close_entry,
  input  logic [1:0]   close_status,

  output logic         alloc_valid,
  output logic [5:0]   alloc_slot,
  output logic         alloc_gen,
  output logic [4:0]   alloc_stage,
  output logic [4:0]   alloc_entry,
  output logic [7:0]   alloc_peer_msg,
  output logic [15:0]  alloc_chunk,
  output logic [9:0]   alloc_bytes,
  output logic         alloc_last,
  output logic [4:0]   alloc_offset,

  output logic         ar_valid,
  input  logic         ar_ready,
  output logic [5:0]   ar_id,
  output logic [63:0]  ar_addr,
  output logic [7:0]   ar_len,

  output logic         txc_valid,
  input  logic         txc_ready,
  output logic [63:0]  txc_data,

  output logic         tx_idle
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_HOST_ERROR = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;
  localparam logic [1:0] STATUS_PEER_ERROR = 2'd3;

  // window entries
  logic        failed_q [WINDOW];
  logic        peer_error_q [WINDOW];
  logic [7:0]  msg_q [WINDOW];
  logic [15:0] tag_q [WINDOW];
  logic [7:0]  peer_msg_q [WINDOW];
  logic [23:0] length_q [WINDOW];
  logic [63:0] address_q [WINDOW];
  logic [23:0] remaining_q [WINDOW];

  logic [WINDOW-1:0] active;
  logic [WINDOW-1:0] eligible;
  logic [WINDOW-1:0] done;
  logic [WINDOW-1:0] held;

  logic        start_ready_q;
  logic [4:0]  start_entry_q;
  logic [4:0]  free_entry;
  logic        start_load;

  logic              pick_valid_q;
  logic [4:0]        pick_entry_q;
  logic [4:0]        last_pick_q;
  logic [WINDOW-1:0] candidates;
  logic [WINDOW-1:0] upper_candidates;
  logic [4:0]        round_robin_entry;
  logic              stay_candidate;
  logic              pick_eligible;
  logic              pick_free;
  logic              taking;

  logic [63:0] pick_address;
  logic [23:0] pick_remaining;
  logic [23:0] pick_length;
  logic [7:0]  pick_peer_msg;
  logic        last_chunk;
  logic [9:0]  chunk_bytes;
  logic [14:0] chunk_index;
  logic [9:0]  span_end;
  logic [12:0] page_end;
  logic        split;
  logic [4:0]  first_len;
  logic [3:0]  second_len;
  logic [63:0] next_address;
  logic [23:0] next_remaining;

  logic        chunk_valid_q;
  logic        chunk_open_q;
  logic        chunk_second_q;
  logic        chunk_clk;
  logic [5:0]  chunk_slot_q;
  logic        chunk_gen_q;
  logic [4:0]  chunk_stage_q;
  logic [4:0]  chunk_entry_q;
  logic [7:0]  chunk_peer_msg_q;
  logic [14:0] chunk_index_q;
  logic [9:0]  chunk_bytes_q;
  logic        chunk_last_q;
  logic [4:0]  chunk_offset_q;
  logic [58:0] chunk_first_line_q;
  logic [4:0]  chunk_first_len_q;
  logic [51:0] chunk_second_page_q;
  logic [3:0]  chunk_second_len_q;
  logic        chunk_split_q;
  logic        open_accept;
  logic        ar_move;
  logic        chunk_done;
  logic        alloc_valid_q;

  logic        ar_valid_q;
  logic        ar_clk;
  logic [5:0]  ar_id_q;
  logic [58:0] ar_line_q;
  logic [4:0]  ar_len_q;

  logic [4:0]  done_entry;
  logic        done_any;
  logic [7:0]  done_msg;
  logic [15:0] done_tag;
  logic [23:0] done_length;
  logic        done_failed;
  logic        done_peer_error;
  logic        serve_refusal;
  logic        retire_load;
  logic        txc_load;
  logic        refusal_turn_q;
  logic        txc_valid_q;
  logic        txc_clk;
  logic [7:0]  txc_msg_q;
  logic        txc_dir_q;
  logic [1:0]  txc_status_q;
  logic [15:0] txc_tag_q;
  logic [23:0] txc_bytes_q;
  logic        tx_idle_q;

  function automatic logic [4:0] first_entry(input logic [WINDOW-1:0] vector);
    logic [4:0] index;
    index = '0;
    for (int entry = WINDOW - 1; entry >= 0; entry--) begin
      if (vector[entry]) begin
        index = 5'(entry);
      end
    end
    return index;
  endfunction

  // window
  for (genvar entry = 0; entry < WINDOW; entry++) begin : g_entry
    logic        load;
    logic        issue;
    logic        close;
    logic        retire;
    logic        static_clk;
    logic        position_clk;
    logic        control_clk;
    logic        entry_active_q;
    logic        entry_failed_q;
    logic        entry_peer_error_q;
    logic [6:0]  entry_outstanding_q;
    logic [7:0]  entry_msg_q;
    logic [15:0] entry_tag_q;
    logic [7:0]  entry_peer_msg_q;
    logic [23:0] entry_length_q;
    logic [63:0] entry_address_q;
    logic [23:0] entry_remaining_q;

    assign load = start_load & (start_entry_q == 5'(entry));
    assign issue = taking & (pick_entry_q == 5'(entry));
    assign close = close_valid & (close_entry == 5'(entry));
    assign retire = retire_load & (done_entry == 5'(entry));

    rve_clock_gate u_static_gate (
      .clk         (core_clk),
      .enable      (load),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (static_clk)
    );

    rve_clock_gate u_position_gate (
      .clk         (core_clk),
      .enable      (load | issue),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    rve_clock_gate u_control_gate (
      .clk         (core_clk),
      .enable      (load | issue | close | retire),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (control_clk)
    );

    always_ff @(posedge static_clk) begin
      entry_msg_q      <= start_msg;
      entry_tag_q      <= start_tag;
      entry_peer_msg_q <= start_peer_msg;
      entry_length_q   <= start_length;
    end

    always_ff @(posedge position_clk) begin
      if (load) begin
        entry_address_q   <= start_addr;
        entry_remaining_q <= start_length;
      end else begin
        entry_address_q   <= next_address;
        entry_remaining_q <= next_remaining;
      end
    end

    always_ff @(posedge control_clk) begin
      if (core_reset) begin
        entry_active_q <= 1'b0;
      end else if (load) begin
        entry_active_q <= 1'b1;
      end else if (retire) begin
        entry_active_q <= 1'b0;
      end
    end

    always_ff @(posedge control_clk) begin
      if (load) begin
        entry_outstanding_q <= '0;
        entry_failed_q      <= 1'b0;
        entry_peer_error_q  <= 1'b0;
      end else begin
        if (issue & ~close) begin
          entry_outstanding_q <= entry_outstanding_q + 7'd1;
        end else if (close & ~issue) begin
          entry_outstanding_q <= entry_outstanding_q - 7'd1;
        end
        if (close & (close_status == STATUS_HOST_ERROR)) begin
          entry_failed_q <= 1'b1;
        end
        if (close & (close_status == STATUS_PEER_ERROR)) begin
          entry_peer_error_q <= 1'b1;
        end
      end
    end

    assign failed_q[entry] = entry_failed_q;
    assign peer_error_q[entry] = entry_peer_error_q;
    assign msg_q[entry] = entry_msg_q;
    assign tag_q[entry] = entry_tag_q;
    assign peer_msg_q[entry] = entry_peer_msg_q;
    assign length_q[entry] = entry_length_q;
    assign address_q[entry] = entry_address_q;
    assign remaining_q[entry] = entry_remaining_q;

    assign active[entry] = entry_active_q;
    assign eligible[entry] = entry_active_q & ~entry_failed_q & (entry_remaining_q != 24'd0);
    assign done[entry] = entry_active_q & (entry_outstanding_q == 7'd0)
                         & (entry_failed_q | (entry_remaining_q == 24'd0));
    assign held[entry] = pick_valid_q & (pick_entry_q == 5'(entry));
  end

  // free entry for the next start
  // After a load, start_ready stays low for one cycle so that the free entry
  // is always found from settled flops.
  assign free_entry = first_entry(~active);
  assign start_load = start_valid & start_ready_q;
  assign start_ready = start_ready_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      start_ready_q <= 1'b0;
    end else begin
      start_ready_q <= ~(&active) & ~start_load;
    end
  end

  always_ff @(posedge core_clk) begin
    start_entry_q <= free_entry;
  end

  // round-robin pick
  // The pick stays on one message until its reads are all issued. Every
  // message that is part issued parks its highest ready chunk until the next
  // one lands, so turning per chunk would park a staging chunk for each
  // window entry and halve the rate for long messages.
  assign candidates = eligible;

  always_comb begin
    stay_candidate = 1'b0;
    for (int entry = 0; entry < WINDOW; entry++) begin
      upper_candidates[entry] = candidates[entry] & (5'(entry) > last_pick_q);
      if (5'(entry) == last_pick_q) begin
        stay_candidate = candidates[entry];
      end
    end
    if (stay_candidate) begin
      round_robin_entry = last_pick_q;
    end else if (|upper_candidates) begin
      round_robin_entry = first_entry(upper_candidates);
    end else begin
      round_robin_entry = first_entry(candidates);
    end
  end

  assign pick_eligible = |(eligible & held);
  assign taking = pick_valid_q & pick_eligible & next_slot_valid & next_stage_valid & ~chunk_valid_q
                  & cfg_tx_enable & host_link_up & issue_allowed;
  assign pick_free = ~pick_valid_q | taking | ~pick_eligible;
  assign take = taking;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pick_valid_q <= 1'b0;
      last_pick_q  <= '0;
    end else if (pick_free) begin
      pick_valid_q <= |candidates;
      if (|candidates) begin
        last_pick_q <= round_robin_entry;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (pick_free) begin
      pick_entry_q <= round_robin_entry;
    end
  end

  // chunk of the picked entry
  always_comb begin
    pick_address   = '0;
    pick_remaining = '0;
    pick_length    = '0;
    pick_peer_msg  = '0;
    for (int entry = 0; entry < WINDOW; entry++) begin
      if (pick_entry_q == 5'(entry)) begin
        pick_address   = address_q[entry];
        pick_remaining = remaining_q[entry];
        pick_length    = length_q[entry];
        pick_peer_msg  = peer_msg_q[entry];
      end
    end
  end

  assign last_chunk = pick_remaining <= 24'd512;
  assign chunk_bytes = last_chunk ? pick_remaining[9:0] : 10'd512;

  // The remaining count is the length less a multiple of 512, so the chunk
  // index is the difference of the two counts in 512-byte units.
  assign chunk_index = pick_length[23:9] - pick_remaining[23:9];

  // burst split at a 4 KB page
  assign span_end = {5'd0, pick_address[4:0]} + chunk_bytes - 10'd1;
  assign page_end = {1'b0, pick_address[11:0]} + {3'd0, chunk_bytes} - 13'd1;
  assign split = page_end[12];
  assign first_len = split ? {1'b0, ~pick_address[8:5]} : span_end[9:5];
  assign second_len = page_end[8:5];

  // A split chunk ends in the next page, so the address of the next chunk
  // also gives the page of the second burst.
  assign next_address = {pick_address[63:9] + 55'd1, pick_address[8:0]};
  assign next_remaining = last_chunk ? 24'd0 : pick_remaining - 24'd512;

  // chunk register
  rve_clock_gate u_chunk_gate (
    .clk         (core_clk),
    .enable      (taking),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk_slot_q        <= next_slot;
    chunk_gen_q         <= next_slot_gen;
    chunk_stage_q       <= next_stage;
    chunk_entry_q       <= pick_entry_q;
    chunk_peer_msg_q    <= pick_peer_msg;
    chunk_index_q       <= chunk_index;
    chunk_bytes_q       <= chunk_bytes;
    chunk_last_q        <= last_chunk;
    chunk_offset_q      <= pick_address[4:0];
    chunk_first_line_q  <= pick_address[63:5];
    chunk_first_len_q   <= first_len;
    chunk_second_page_q <= next_address[63:12];
    chunk_second_len_q  <= second_len;
    chunk_split_q       <= split;
  end

  // The first AR leaves only with or after the slot's open event, so that no
  // fill can reach the chunk-state engine ahead of it.
  assign open_accept = chunk_open_q & open_ready;
  assign ar_move = chunk_valid_q & (~chunk_open_q | open_ready) & ~ar_valid_q;
  assign chunk_done = ar_move & (~chunk_split_q | chunk_second_q);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      chunk_valid_q  <= 1'b0;
      chunk_open_q   <= 1'b0;
      chunk_second_q <= 1'b0;
      alloc_valid_q  <= 1'b0;
    end else begin
      alloc_valid_q <= open_accept;
      if (taking) begin
        chunk_valid_q  <= 1'b1;
        chunk_open_q   <= 1'b1;
        chunk_second_q <= 1'b0;
      end else begin
        if (open_accept) begin
          chunk_open_q <= 1'b0;
        end
        if (chunk_done) begin
          chunk_valid_q <= 1'b0;
        end else if (ar_move) begin
          chunk_second_q <= 1'b1;
        end
      end
    end
  end

  assign issue_idle = ~chunk_valid_q;

  assign open_valid = chunk_open_q;
  assign open_slot = chunk_slot_q;
  assign open_gen = chunk_gen_q;
  assign open_stage = chunk_stage_q;
  assign open_entry = chunk_entry_q;
  assign open_split = chunk_split_q;

  assign alloc_valid = alloc_valid_q;
  assign alloc_slot = chunk_slot_q;
  assign alloc_gen = chunk_gen_q;
  assign alloc_stage = chunk_stage_q;
  assign alloc_entry = chunk_entry_q;
  assign alloc_peer_msg = chunk_peer_msg_q;
  assign alloc_chunk = {1'b0, chunk_index_q};
  assign alloc_bytes = chunk_bytes_q;
  assign alloc_last = chunk_last_q;
  assign alloc_offset = chunk_offset_q;

  // AR register
  // A request is withdrawn in the cycle the host link falls and dropped on the
  // next edge. Its slot is still filling, so the abort walk frees it.
  rve_clock_gate u_ar_gate (
    .clk         (core_clk),
    .enable      (ar_move),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_id_q <= chunk_slot_q;
    if (chunk_second_q) begin
      ar_line_q <= {chunk_second_page_q, 7'd0};
      ar_len_q  <= {1'b0, chunk_second_len_q};
    end else begin
      ar_line_q <= chunk_first_line_q;
      ar_len_q  <= chunk_first_len_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ar_valid_q <= 1'b0;
    end else begin
      ar_valid_q <= host_link_up & (ar_move | (ar_valid_q & ~ar_ready));
    end
  end

  assign ar_valid = ar_valid_q & host_link_up;
  assign ar_id = ar_id_q;
  assign ar_addr = {ar_line_q, 5'd0};
  assign ar_len = {3'd0, ar_len_q};

  // completions
  assign done_any = |done;
  assign done_entry = first_entry(done);

  always_comb begin
    done_msg        = '0;
    done_tag        = '0;
    done_length     = '0;
    done_failed     = 1'b0;
    done_peer_error = 1'b0;
    for (int entry = 0; entry < WINDOW; entry++) begin
      if (done_entry == 5'(entry)) begin
        done_msg        = msg_q[entry];
        done_tag        = tag_q[entry];
        done_length     = length_q[entry];
        done_failed     = failed_q[entry];
        done_peer_error = peer_error_q[entry];
      end
    end
  end

  // Refusals and message completions take turns when both wait. The register
  // is loaded only when empty, which costs a cycle per completion but keeps
  // txc_ready off the doorbell path.
  assign serve_refusal = refuse_valid & (~done_any | refusal_turn_q);
  assign refuse_ready = ~txc_valid_q & serve_refusal;
  assign retire_load = ~txc_valid_q & done_any & ~serve_refusal;
  assign txc_load = refuse_ready | retire_load;

  rve_clock_gate u_txc_gate (
    .clk         (core_clk),
    .enable      (txc_load),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (txc_clk)
  );

  always_ff @(posedge txc_clk) begin
    if (serve_refusal) begin
      txc_msg_q    <= refuse_msg;
      txc_dir_q    <= refuse_dir;
      txc_status_q <= STATUS_REFUSED;
      txc_tag_q    <= refuse_tag;
      txc_bytes_q  <= '0;
    end else begin
      txc_msg_q <= done_msg;
      txc_dir_q <= 1'b0;
      txc_tag_q <= done_tag;
      if (done_failed) begin
        txc_status_q <= STATUS_HOST_ERROR;
        txc_bytes_q  <= '0;
      end else if (done_peer_error) begin
        txc_status_q <= STATUS_PEER_ERROR;
        txc_bytes_q  <= '0;
      end else begin
        txc_status_q <= STATUS_OK;
        txc_bytes_q  <= done_length;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      txc_valid_q       <= 1'b0;
      refusal_turn_q    <= 1'b0;
      tx_idle_q         <= 1'b0;
    end else begin
      tx_idle_q         <= ~(|active) & start_queue_empty;
      if (txc_load) begin
        txc_valid_q    <= 1'b1;
        refusal_turn_q <= retire_load;
      end else if (txc_ready) begin
        txc_valid_q <= 1'b0;
      end
    end
  end

  assign txc_valid = txc_valid_q;
  assign txc_data = {8'd0, txc_bytes_q, txc_tag_q, 5'd0, txc_status_q, txc_dir_q, txc_msg_q};
  // The valid bit clears on the edge that loads the completion, so it is clear
  // before the completion can reach the port.
  assign tx_retire_valid = retire_load;
  assign tx_retire_msg = done_msg;
  assign tx_idle = tx_idle_q;

endmodule

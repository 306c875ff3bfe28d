// The put builder sends ready chunks from TX staging as puts on the net_tx_ stream, one line per cycle. Each
// window entry keeps a list of its message's slots in allocation order, and the builder picks round robin among
// messages whose head chunk may go, which needs the head and the chunk after it ready unless the head is last.
// Staging is read two cycles ahead of the output register, and a three-beat skid takes the beats still in flight
// when net_tx_ready falls. The read issue looks only at registered occupancy, so the late net_tx_ready reaches
// just the output register, the skid and the sent pulse. An abort empties the message's list and marks its other
// slots, which are then discarded as they become ready, and queues a one-beat abort put that tells the receiver.
module rve_put_builder #(
  parameter int WINDOW = 16
) (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // slot events
  input  logic         alloc_valid,
  input  logic [5:0]   alloc_slot,
  input  logic         alloc_gen,
  input  logic [4:0]   alloc_entry,
  input  logic [7:0]   alloc_peer_msg,
  input  logic [15:0]  alloc_chunk,
  input  logic         alloc_last,
  input  logic         ready_valid,
  input  logic [5:0]   ready_slot,
  input  logic         abort_valid,
  input  logic [5:0]   abort_slot,
  output logic         sent_valid,
  output logic [5:0]   sent_slot,
  output logic         discard_valid,
  output logic [5:0]   discard_slot,
  output logic         abort_put_owed,
  output logic         put_open,

  // staging
  output logic         stage_read_enable,
  output logic [8:0]   stage_read_line,
  input  logic [255:0] stage_read_data,
  output logic [5:0]   slot_info_slot,
  input  logic [4:0]   slot_info_stage,
  input  logic [9:0]   slot_info_bytes,

  // put stream
  output logic         net_tx_valid,
  input  logic         net_tx_ready,
  output logic [255:0] net_tx_data,
  output logic [63:0]  net_tx_hdr,
  output logic         net_tx_sop,
  output logic         net_tx_eop
);

  localparam int EntryBits = $clog2(WINDOW);
  localparam int SkidDepth = 3;
  localparam int AbortDepth = WINDOW + 1;
  localparam int AbortBits = $clog2(AbortDepth + 1);

  // slot records
  logic [63:0] slot_ready;
  logic [63:0] slot_member;
  logic [63:0] slot_doomed;
  logic [63:0] slot_gen;
  logic [63:0] slot_last;
  logic [4:0]  slot_entry [64];
  logic [5:0]  slot_next  [64];

  logic [WINDOW-1:0] entry_nonempty;
  logic [WINDOW-1:0] entry_aborted_next;
  logic [5:0]        entry_tail [WINDOW];
  logic              append_valid;
  logic [5:0]        append_tail;
  logic              alloc_doomed;
  logic [4:0]        abort_entry;

  logic                 apply_valid;
  logic [EntryBits-1:0] apply_entry;
  logic [5:0]           apply_head;
  logic                 discard_take;
  logic [5:0]           discard_pick;

  assign append_valid = alloc_valid && entry_nonempty[alloc_entry[EntryBits-1:0]];
  assign append_tail  = entry_tail[alloc_entry[EntryBits-1:0]];
  assign alloc_doomed = entry_aborted_next[alloc_entry[EntryBits-1:0]];
  assign abort_entry  = slot_entry[abort_slot];

  // A slot stays a member of its message until it is picked for a put, discarded or aborted. The chunk-state
  // engine frees an aborted slot at once and may reuse it, so the list of an aborted message is dropped instead
  // of walked.
  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < 64; slot++) begin
      if (core_reset) begin
        slot_ready[slot]  <= 1'b0;
        slot_member[slot] <= 1'b0;
        slot_doomed[slot] <= 1'b0;
      end else if (alloc_valid && alloc_slot == 6'(slot)) begin
        slot_ready[slot]  <= 1'b0;
        slot_member[slot] <= 1'b1;
        slot_doomed[slot] <= alloc_doomed;
      end else begin
        slot_ready[slot] <= slot_ready[slot] || (ready_valid && ready_slot == 6'(slot));
        if ((apply_valid && apply_head == 6'(slot)) || (discard_take && discard_pick == 6'(slot))
            || (abort_valid && abort_slot == 6'(slot))) begin
          slot_member[slot] <= 1'b0;
          slot_doomed[slot] <= 1'b0;
        end else if (abort_valid && slot_member[slot] && slot_entry[slot] == abort_entry) begin
          slot_doomed[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < 64; slot++) begin
      if (alloc_valid && alloc_slot == 6'(slot)) begin
        slot_gen[slot]   <= alloc_gen;
        slot_last[slot]  <= alloc_last;
        slot_entry[slot] <= alloc_entry;
      end
      if (append_valid && append_tail == 6'(slot)) begin
        slot_next[slot] <= alloc_slot;
      end
    end
  end

  // pop of the picked entry
  logic [5:0]        entry_head   [WINDOW];
  logic [5:0]        entry_second [WINDOW];
  logic [7:0]        entry_peer   [WINDOW];
  logic [15:0]       entry_chunk  [WINDOW];
  logic [WINDOW-1:0] entry_head_last;
  logic [WINDOW-1:0] entry_aborted;

  logic [5:0] apply_second;
  logic [5:0] second_next;
  logic       second_next_ready;
  logic       second_last;
  logic       second_is_tail;

  assign apply_head        = entry_head[apply_entry];
  assign apply_second      = entry_second[apply_entry];
  assign second_next       = slot_next[apply_second];
  assign second_next_ready = slot_ready[second_next] || (ready_valid && ready_slot == second_next);
  assign second_last       = slot_last[apply_second];
  assign second_is_tail    = apply_second == entry_tail[apply_entry];

  // entry lists and eligibility
  logic [WINDOW-1:0] want_send;
  logic              send_room;

  for (genvar entry = 0; entry < WINDOW; entry++) begin : g_entry
    logic        popping;
    logic        allocating;
    logic        restart;
    logic        abort_hit;
    logic        appending;
    logic        nonempty;
    logic        has_second;
    logic        head_ready;
    logic        head_last;
    logic        second_ready;
    logic        aborted;
    logic        aborted_next;
    logic [5:0]  head;
    logic [5:0]  second;
    logic [5:0]  tail;
    logic [7:0]  peer;
    logic [15:0] chunk;
    logic        record_clk;

    logic        next_nonempty;
    logic        next_has_second;
    logic        next_head_ready;
    logic        next_head_last;
    logic        next_second_ready;
    logic [5:0]  next_head;
    logic [5:0]  next_second;

    assign popping      = apply_valid && apply_entry == EntryBits'(entry);
    assign allocating   = alloc_valid && alloc_entry == 5'(entry);
    assign restart      = allocating && alloc_chunk == 16'd0;
    assign abort_hit    = abort_valid && abort_entry == 5'(entry);
    assign aborted_next = !restart && (aborted || abort_hit);
    assign appending    = allocating && !aborted_next;

    always_comb begin
      next_nonempty     = nonempty;
      next_has_second   = has_second;
      next_head         = head;
      next_second       = second;
      next_head_ready   = head_ready || (nonempty && ready_valid && ready_slot == head);
      next_head_last    = head_last;
      next_second_ready = second_ready || (has_second && ready_valid && ready_slot == second);

      if (aborted_next) begin
        next_nonempty   = 1'b0;
        next_has_second = 1'b0;
      end else if (popping && has_second) begin
        next_head       = second;
        next_head_ready = second_ready || (ready_valid && ready_slot == second);
        next_head_last  = second_last;
        if (!second_is_tail) begin
          next_second       = second_next;
          next_second_ready = second_next_ready;
        end else begin
          next_has_second   = appending;
          next_second       = alloc_slot;
          next_second_ready = 1'b0;
        end
      end else if (popping || (appending && !nonempty)) begin
        next_nonempty   = appending;
        next_head       = alloc_slot;
        next_head_ready = 1'b0;
        next_head_last  = alloc_last;
      end else if (appending && !has_second) begin
        next_has_second   = 1'b1;
        next_second       = alloc_slot;
        next_second_ready = 1'b0;
      end
    end

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        nonempty     <= 1'b0;
        has_second   <= 1'b0;
        head_ready   <= 1'b0;
        second_ready <= 1'b0;
        aborted      <= 1'b0;
      end else begin
        nonempty     <= next_nonempty;
        has_second   <= next_has_second;
        head_ready   <= next_head_ready;
        second_ready <= next_second_ready;
        aborted      <= aborted_next;
      end
    end

    always_ff @(posedge core_clk) begin
      head      <= next_head;
      second    <= next_second;
      head_last <= next_head_last;
      if (allocating) begin
        tail <= alloc_slot;
      end
    end

    rve_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (allocating || popping),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      if (allocating) begin
        peer <= alloc_peer_msg;
      end
      if (allocating && !nonempty) begin
        chunk <= alloc_chunk;
      end else if (popping) begin
        chunk <= chunk + 16'd1;
      end
    end

    assign want_send[entry] = nonempty && !aborted && head_ready && !popping && send_room
                           && (head_last || (has_second && second_ready));

    assign entry_nonempty[entry]     = nonempty;
    assign entry_aborted_next[entry] = aborted_next;
    assign entry_head_last[entry]    = head_last;
    assign entry_aborted[entry]      = aborted;
    assign entry_head[entry]         = head;
    assign entry_second[entry]       = second;
    assign entry_tail[entry]         = tail;
    assign entry_peer[entry]         = peer;
    assign entry_chunk[entry]        = chunk;
  end

  // round robin pick
  logic [WINDOW-1:0]    above_pointer;
  logic [WINDOW-1:0]    masked;
  logic [WINDOW-1:0]    grant;
  logic [EntryBits-1:0] grant_index;
  logic [EntryBits-1:0] round_pointer;

  assign above_pointer[0] = 1'b0;

  for (genvar entry = 1; entry < WINDOW; entry++) begin : g_above
    assign above_pointer[entry] = EntryBits'(entry) > round_pointer;
  end

  assign masked = want_send & above_pointer;
  assign grant  = masked != '0 ? masked & (~masked + 1'b1) : want_send & (~want_send + 1'b1);

  always_comb begin
    grant_index = '0;
    for (int entry = 0; entry < WINDOW; entry++) begin
      if (grant[entry]) begin
        grant_index = grant_index | EntryBits'(entry);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      apply_valid   <= 1'b0;
      round_pointer <= '0;
    end else begin
      apply_valid <= want_send != '0;
      if (want_send != '0) begin
        round_pointer <= grant_index;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    apply_entry <= grant_index;
  end

  // next put
  logic                 next_put_abort;
  logic                 next_put_clk;
  logic                 next_put_valid;
  logic [41:0]          next_put_header;
  logic [8:0]           next_put_line;
  logic [4:0]           next_put_beats;
  logic [EntryBits-1:0] next_put_entry;
  logic                 next_put_killed;
  logic                 next_put_take;
  logic                 next_put_drop;
  logic                 next_put_aged;

  // abort puts owed
  // The first abort of a message queues a header-only put for its peer message, sent ahead of any other put
  // once the put in hand has been started. Transmit completions wait while one is queued, so at most one
  // window entry is reused meanwhile and WINDOW + 1 places are enough.
  logic [7:0]           abort_queue [AbortDepth];
  logic [AbortBits-1:0] abort_count;
  logic [AbortBits-1:0] abort_head;
  logic [AbortBits-1:0] abort_tail;
  logic                 abort_push;
  logic                 abort_waiting;
  logic                 abort_load;
  logic                 notice_owed;
  logic                 header_waiting;
  logic                 queue_load;

  assign abort_push     = abort_valid && !entry_aborted[abort_entry[EntryBits-1:0]];
  assign abort_waiting  = abort_count != '0;
  assign header_waiting = abort_waiting || notice_owed;
  assign abort_load     = header_waiting && !next_put_valid && !apply_valid;
  assign queue_load     = abort_load && !notice_owed;
  assign abort_put_owed = abort_waiting;

  // reset notice put
  // The first put after a core reset is a header-only notice with last clear, so that the peer ends every receive
  // message that this engine had started to feed. It takes the abort put's path and goes ahead of the queue.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      notice_owed <= 1'b1;
    end else if (abort_load) begin
      notice_owed <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (abort_push) begin
      abort_queue[abort_tail] <= entry_peer[abort_entry[EntryBits-1:0]];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      abort_count <= '0;
      abort_head  <= '0;
      abort_tail  <= '0;
    end else begin
      abort_count <= abort_count + AbortBits'(abort_push) - AbortBits'(queue_load);
      if (abort_push) begin
        abort_tail <= (abort_tail == AbortBits'(AbortDepth - 1)) ? '0 : abort_tail + 1'b1;
      end
      if (queue_load) begin
        abort_head <= (abort_head == AbortBits'(AbortDepth - 1)) ? '0 : abort_head + 1'b1;
      end
    end
  end

  assign slot_info_slot = apply_head;

  rve_clock_gate u_next_put_gate (
    .clk         (core_clk),
    .enable      (apply_valid || abort_load),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (next_put_clk)
  );

  // An abort put is one beat with bytes 0 and last set, and a notice is all zero. The beat reads staging line 0,
  // whose data is undefined on the stream like any byte past a put's length.
  always_ff @(posedge next_put_clk) begin
    if (notice_owed) begin
      next_put_header <= '0;
      next_put_line   <= '0;
      next_put_beats  <= 5'd1;
      next_put_entry  <= '0;
      next_put_abort  <= 1'b1;
    end else if (abort_load) begin
      next_put_header <= {10'd0, 1'b1, 1'b0, 6'd0, 16'd0, abort_queue[abort_head]};
      next_put_line   <= '0;
      next_put_beats  <= 5'd1;
      next_put_entry  <= '0;
      next_put_abort  <= 1'b1;
    end else begin
      next_put_header <= {slot_info_bytes, entry_head_last[apply_entry], slot_gen[apply_head], apply_head,
                          entry_chunk[apply_entry], entry_peer[apply_entry]};
      next_put_line   <= {slot_info_stage, 4'd0};
      next_put_beats  <= 5'((slot_info_bytes + 10'd31) >> 5);
      next_put_entry  <= apply_entry;
      next_put_abort  <= 1'b0;
    end
  end

  // A put picked before its message was aborted has not started yet, so it is discarded like the rest.
  logic       discard_hold_valid;
  logic [5:0] discard_hold_slot;
  logic [63:0] discard_candidates;
  logic [63:0] discard_lowest;

  assign next_put_killed    = entry_aborted[next_put_entry] && !next_put_abort;
  assign next_put_drop      = next_put_valid && next_put_killed && !discard_hold_valid;
  assign send_room          = !next_put_valid && !apply_valid && !header_waiting;
  assign discard_candidates = slot_doomed & slot_ready;
  assign discard_lowest     = discard_candidates & (~discard_candidates + 64'd1);
  assign discard_take       = discard_candidates != '0 && !discard_hold_valid && !next_put_drop;

  always_comb begin
    discard_pick = '0;
    for (int slot = 0; slot < 64; slot++) begin
      if (discard_lowest[slot]) begin
        discard_pick = discard_pick | 6'(slot);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      next_put_valid <= 1'b0;
    end else begin
      next_put_valid <= apply_valid || abort_load || (next_put_valid && !next_put_take && !next_put_drop);
    end
  end

  // read issue
  logic         issue;
  logic         issue_active;
  logic         issue_first;
  logic [8:0]   issue_line;
  logic [4:0]   issue_left;
  logic [41:0]  issue_header;
  logic         issue_clk;
  logic         issue_last_beat;
  logic [2:0]   occupancy;
  logic         departs;

  logic                 out_valid;
  logic [299:0]         out_beat;
  logic [SkidDepth-1:0] skid_valid;
  logic                 read_valid;
  logic                 arrive_valid;

  assign departs   = out_valid && net_tx_ready;
  assign occupancy = 3'(out_valid) + 3'($countones(skid_valid)) + 3'(read_valid) + 3'(arrive_valid);

  // Every beat read now lands two cycles later. A read is issued only while at most three beats are held or in
  // flight, so the output register and the skid have a place for it even if net_tx_ready stays low from here
  // on. The decision does not wait for this cycle's departure, which keeps the late ready off the issue path.
  assign issue           = issue_active && occupancy <= 3'd3;
  assign issue_last_beat = issue_left == 5'd1;
  assign next_put_take   = next_put_valid && !next_put_killed
                        && ((!issue_active && (next_put_aged || next_put_header[31])) || (issue && issue_last_beat));

  // A put that starts on an idle stream and is not its message's last waits one more cycle. The fill of the chunk
  // after next posts a cycle late when the aligner's last line waits for the reader's bank, and the extra cycle
  // keeps that from becoming a bubble in the middle of the message.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      next_put_aged <= 1'b0;
    end else begin
      next_put_aged <= next_put_valid && !next_put_take && !next_put_drop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      issue_active <= 1'b0;
    end else if (next_put_take) begin
      issue_active <= 1'b1;
    end else if (issue && issue_last_beat) begin
      issue_active <= 1'b0;
    end
  end

  rve_clock_gate u_issue_gate (
    .clk         (core_clk),
    .enable      (next_put_take || issue),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  // The gate opens during reset, so the beat count is cleared there to keep eop known
  always_ff @(posedge issue_clk) begin
    if (core_reset) begin
      issue_left  <= 5'd0;
      issue_first <= 1'b0;
    end else if (next_put_take) begin
      issue_line   <= next_put_line;
      issue_left   <= next_put_beats;
      issue_first  <= 1'b1;
      issue_header <= next_put_header;
    end else begin
      issue_line  <= issue_line + 9'd1;
      issue_left  <= issue_left - 5'd1;
      issue_first <= 1'b0;
    end
  end

  // staging read, data one cycle later
  logic        read_clk;
  logic        read_sop;
  logic        read_eop;
  logic [41:0] read_header;
  logic        arrive_clk;
  logic        arrive_sop;
  logic        arrive_eop;
  logic [41:0] arrive_header;
  logic [299:0] arrive_beat;

  rve_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (issue),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    stage_read_line <= issue_line;
    read_sop        <= issue_first;
    read_eop        <= issue_last_beat;
    read_header     <= issue_header;
  end

  rve_clock_gate u_arrive_gate (
    .clk         (core_clk),
    .enable      (read_valid),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (arrive_clk)
  );

  always_ff @(posedge arrive_clk) begin
    arrive_sop    <= read_sop;
    arrive_eop    <= read_eop;
    arrive_header <= read_header;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_valid   <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      read_valid   <= issue;
      arrive_valid <= read_valid;
    end
  end

  assign stage_read_enable = read_valid;
  assign arrive_beat       = {arrive_eop, arrive_sop, arrive_header, stage_read_data};

  // skid and output register
  logic [SkidDepth-1:0][299:0] skid_beat;
  logic [SkidDepth-1:0]        skid_above;
  logic [SkidDepth-1:0]        skid_below;
  logic [SkidDepth-1:0]        skid_load;
  logic [SkidDepth-1:0]        skid_load_taken;
  logic [SkidDepth-1:0]        skid_load_held;
  logic                        out_load;
  logic                        out_take;
  logic                        out_clk;

  assign out_load   = !out_valid || net_tx_ready;
  assign out_take   = out_load && (skid_valid[0] || arrive_valid);
  assign skid_above = {1'b0, skid_valid[SkidDepth-1:1]};
  assign skid_below = {skid_valid[SkidDepth-2:0], 1'b1};

  // The skid fills from entry 0 up. When the output register takes entry 0 the rest moves down one place and an
  // arriving beat joins behind them. When the register holds, an arriving beat goes to the first free entry. Both
  // outcomes are formed from registers, and out_load only selects one, to keep the late ready shallow.
  always_comb begin
    for (int index = 0; index < SkidDepth; index++) begin
      skid_load_taken[index] = skid_valid[0] && (skid_above[index] || (skid_valid[index] && arrive_valid));
      skid_load_held[index]  = arrive_valid && !skid_valid[index] && skid_below[index];
    end
  end

  assign skid_load = out_load ? skid_load_taken : skid_load_held;

  rve_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (out_take),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_beat <= skid_valid[0] ? skid_beat[0] : arrive_beat;
  end

  for (genvar index = 0; index < SkidDepth; index++) begin : g_skid
    logic skid_clk;

    rve_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (skid_load[index]),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    if (index < SkidDepth - 1) begin : g_inner
      always_ff @(posedge skid_clk) begin
        skid_beat[index] <= skid_above[index] ? skid_beat[index+1] : arrive_beat;
      end
    end else begin : g_top
      always_ff @(posedge skid_clk) begin
        skid_beat[index] <= arrive_beat;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      out_valid  <= 1'b0;
      skid_valid <= '0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid[0] || arrive_valid;
      end
      skid_valid <= out_load ? skid_load_taken : skid_valid | skid_load_held;
    end
  end

  // Masked by the reset itself, so no put beat can complete at the first edge of a core reset
  assign net_tx_valid = out_valid & ~core_reset;
  assign net_tx_data  = out_beat[255:0];
  assign net_tx_hdr   = {22'd0, out_beat[297:256]};
  assign net_tx_sop   = out_beat[298];
  assign net_tx_eop   = out_beat[299];

  // sent and discard events, never in one cycle
  // An abort put holds no slot and posts no sent event.
  logic sent_fire;
  logic discard_fire;
  logic out_abort;

  assign out_abort    = out_beat[297:288] == 10'd0;
  assign sent_fire    = departs && net_tx_eop && !out_abort;
  assign discard_fire = discard_hold_valid && !sent_fire;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      discard_hold_valid <= 1'b0;
    end else if (discard_take || next_put_drop) begin
      discard_hold_valid <= 1'b1;
    end else if (discard_fire) begin
      discard_hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (next_put_drop) begin
      discard_hold_slot <= next_put_header[29:24];
    end else if (discard_take) begin
      discard_hold_slot <= discard_pick;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sent_valid    <= 1'b0;
      discard_valid <= 1'b0;
    end else begin
      sent_valid    <= sent_fire;
      discard_valid <= discard_fire;
    end
  end

  // A put is open on the stream from its first beat to its last.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      put_open <= 1'b0;
    end else if (departs) begin
      put_open <= !net_tx_eop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (sent_fire) begin
      sent_slot <= out_beat[285:280];
    end
    if (discard_fire) begin
      discard_slot <= discard_hold_slot;
    end
  end

endmodule

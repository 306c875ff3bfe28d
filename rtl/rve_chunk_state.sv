// Chunk-slot state engine
//
// The state, generation, credit and owner of the 64 transmit chunk slots live
// in one 64x64 register file. Open, fill, sent, discard, abort and
// acknowledgment events pass one per cycle through a fixed-priority arbiter, a
// register file read, a one-cycle update with a bypass against the slot
// written last, and a write on the next edge. Busy slots, free staging chunks
// and the generation of each slot's last sent put are kept in flops beside it,
// so the read engine can allocate without waiting for the register file, and
// a live bit per slot says whether its word belongs to the current chunk.
module rve_chunk_state (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        host_link_up,

  output logic        issue_allowed,
  output logic        next_slot_valid,
  output logic [5:0]  next_slot,
  output logic        next_slot_gen,
  output logic        next_stage_valid,
  output logic [4:0]  next_stage,
  input  logic        take,
  input  logic        issue_idle,

  input  logic        open_valid,
  output logic        open_ready,
  input  logic [5:0]  open_slot,
  input  logic        open_gen,
  input  logic [4:0]  open_stage,
  input  logic [4:0]  open_entry,
  input  logic        open_split,

  output logic        close_valid,
  output logic [4:0]  close_entry,
  output logic [1:0]  close_status,

  input  logic        fill_valid,
  input  logic [5:0]  fill_slot,
  input  logic [9:0]  fill_bytes,
  input  logic        fill_error,
  input  logic        sent_valid,
  input  logic [5:0]  sent_slot,
  input  logic        discard_valid,
  input  logic [5:0]  discard_slot,
  output logic        ready_valid,
  output logic [5:0]  ready_slot,
  output logic        abort_valid,
  output logic [5:0]  abort_slot,

  input  logic        net_tx_ack_valid,
  output logic        net_tx_ack_ready,
  input  logic [31:0] net_tx_ack_data,
  input  logic        put_open,

  input  logic        tx_b_quiet,
  output logic        tx_quiet,
  output logic        stat_ack_dropped,
  output logic        stat_read_error
);

  localparam int SEND_QUEUE_DEPTH = 32;
  localparam int ACK_QUEUE_DEPTH = 4;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_HOST_ERROR = 2'd1;
  localparam logic [1:0] STATUS_PEER_ERROR = 2'd3;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_FILLING,
    SLOT_READY,
    SLOT_SENT
  } slot_state_t;

  typedef enum logic [2:0] {
    EVENT_OPEN,
    EVENT_FILL,
    EVENT_SENT,
    EVENT_DISCARD,
    EVENT_ABORT,
    EVENT_ACK,
    EVENT_NOTICE
  } event_kind_t;

  typedef enum logic [1:0] {
    NOTICE_IDLE,
    NOTICE_WAIT,
    NOTICE_WALK
  } notice_state_t;

  typedef enum logic [1:0] {
    LINK_UP,
    LINK_DRAIN,
    LINK_WALK,
    LINK_QUIET
  } link_state_t;

  typedef struct packed {
    logic [4:0]  stage;
    logic [4:0]  entry;
    logic        peer_error;
    logic        read_error;
    logic [1:0]  bursts;
    logic [15:0] credit;
    logic        gen;
    slot_state_t state;
  } slot_word_t;

  localparam int WORD_BITS = $bits(slot_word_t);

  typedef struct packed {
    logic [9:0] bytes;
    logic       error;
    logic       gen;
    logic [5:0] slot;
  } ack_t;

  // slot and staging flops
  logic [63:0] busy_q;
  logic [63:0] live_q;
  logic [63:0] slot_opened;
  logic [63:0] sent_gen_q;
  logic [31:0] stage_free_q;
  logic [63:0] slot_taken;
  logic [31:0] stage_taken;
  logic [63:0] slot_search;
  logic [31:0] stage_search;
  logic [63:0] slot_released;
  logic [31:0] stage_released;
  logic [63:0] gen_flip;
  logic [5:0]  slot_found;
  logic [4:0]  stage_found;
  logic        next_slot_valid_q;
  logic [5:0]  next_slot_q;
  logic        next_stage_valid_q;
  logic [4:0]  next_stage_q;

  // event sources
  logic        fill_pending_q;
  logic        fill_clk;
  logic [5:0]  fill_slot_q;
  logic [9:0]  fill_bytes_q;
  logic        fill_error_q;

  logic [6:0]  send_queue_q [SEND_QUEUE_DEPTH];
  logic [4:0]  send_head_q;
  logic [4:0]  send_tail_q;
  logic [5:0]  send_count_q;
  logic        send_push;
  logic [6:0]  send_head;

  logic        ack_capture;
  logic        ack_ready_q;
  logic        ack_port_valid_q;
  logic        ack_port_clk;
  ack_t        ack_port_q;
  logic        ack_transit_valid_q;
  logic        ack_transit_clk;
  ack_t        ack_transit_q;
  ack_t        ack_queue_q [ACK_QUEUE_DEPTH];
  logic [1:0]  ack_head_q;
  logic [1:0]  ack_tail_q;
  logic [2:0]  ack_count_q;
  logic [2:0]  ack_count_next;
  logic        ack_pop;
  ack_t        ack_head;
  logic        notice_head;
  notice_state_t notice_q;
  logic [5:0]  notice_slot_q;
  logic        notice_done;

  link_state_t link_q;
  logic [5:0]  walk_slot_q;

  // arbiter
  logic        grant_fill;
  logic        grant_send;
  logic        grant_open;
  logic        grant_walk;
  logic        grant_ack;
  logic        grant_notice;
  logic        grant_any;
  event_kind_t grant_kind;
  logic [5:0]  grant_slot;
  logic [9:0]  grant_bytes;
  logic        grant_error;
  logic        grant_gen;

  // event register
  logic        ev_valid_q;
  logic        ev_clk;
  event_kind_t ev_kind_q;
  logic [5:0]  ev_slot_q;
  logic [9:0]  ev_bytes_q;
  logic        ev_error_q;
  logic        ev_gen_q;
  logic [4:0]  ev_entry_q;
  logic [4:0]  ev_stage_q;
  logic        ev_split_q;

  // update
  logic [63:0] regfile_read_data;
  logic        last_write_q;
  logic [5:0]  last_slot_q;
  logic        last_word_clk;
  slot_word_t  last_word_q;
  logic        bypass_hit;
  slot_word_t  current;
  slot_word_t  word;
  logic        slot_live;
  logic [15:0] credit_landed;
  logic [16:0] credit_difference;
  logic [15:0] credit_acked;
  logic        write;
  logic        release_slot;
  logic        release_stage;
  logic        make_ready;
  logic        make_abort;
  logic        closing;
  logic [1:0]  closing_status;
  logic        ack_dropped;
  logic        read_failed;

  // outputs to the read engine and put builder
  logic        ready_valid_q;
  logic        abort_valid_q;
  logic [5:0]  event_slot_q;
  logic        close_valid_q;
  logic [4:0]  close_entry_q;
  logic [1:0]  close_status_q;
  logic        stat_ack_dropped_q;
  logic        stat_read_error_q;
  logic        tx_quiet_q;

  // free slot and staging chunk
  // The search masks the slot and chunk taken this cycle, so a new one is
  // offered in every cycle. A slot freed now is offered a cycle later.
  assign slot_taken = take ? (64'd1 << next_slot_q) : 64'd0;
  assign stage_taken = take ? (32'd1 << next_stage_q) : 32'd0;
  assign slot_search = ~busy_q & ~slot_taken;
  assign stage_search = stage_free_q & ~stage_taken;

  always_comb begin
    slot_found = '0;
    for (int slot = 63; slot >= 0; slot--) begin
      if (slot_search[slot]) begin
        slot_found = 6'(slot);
      end
    end
    stage_found = '0;
    for (int stage = 31; stage >= 0; stage--) begin
      if (stage_search[stage]) begin
        stage_found = 5'(stage);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      busy_q             <= '0;
      stage_free_q       <= '1;
      next_slot_valid_q  <= 1'b0;
      next_stage_valid_q <= 1'b0;
    end else begin
      busy_q             <= (busy_q | slot_taken) & ~slot_released;
      stage_free_q       <= (stage_free_q & ~stage_taken) | stage_released;
      next_slot_valid_q  <= |slot_search;
      next_stage_valid_q <= |stage_search;
    end
  end

  // The generation flips with the sent pulse itself, never at allocation, so a
  // new chunk always differs from the last put the peer may acknowledge, even
  // after an abort, a discard or a core reset. For that reason these flops have
  // no reset, and they do not wait for the event queue.
  assign gen_flip = sent_valid ? (64'd1 << sent_slot) : 64'd0;

  always_ff @(posedge core_clk) begin
    next_slot_q  <= slot_found;
    next_stage_q <= stage_found;
    sent_gen_q   <= sent_gen_q ^ gen_flip;
  end

  assign next_slot_valid = next_slot_valid_q;
  assign next_slot = next_slot_q;
  assign next_slot_gen = ~sent_gen_q[next_slot_q];
  assign next_stage_valid = next_stage_valid_q;
  assign next_stage = next_stage_q;

  // fill register
  rve_clock_gate u_fill_gate (
    .clk         (core_clk),
    .enable      (fill_valid),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_slot_q  <= fill_slot;
    fill_bytes_q <= fill_bytes;
    fill_error_q <= fill_error;
  end

  // sent and discard queue
  // Each waiting entry still holds one of the 32 staging chunks, because the
  // chunk is freed only when the entry is served, so 32 entries never overflow.
  assign send_push = sent_valid | discard_valid;
  assign send_head = send_queue_q[send_head_q];

  always_ff @(posedge core_clk) begin
    for (int index = 0; index < SEND_QUEUE_DEPTH; index++) begin
      if (send_push & (send_tail_q == 5'(index))) begin
        send_queue_q[index] <= discard_valid ? {1'b1, discard_slot} : {1'b0, sent_slot};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      fill_pending_q <= 1'b0;
      send_head_q    <= '0;
      send_tail_q    <= '0;
      send_count_q   <= '0;
    end else begin
      fill_pending_q <= fill_valid;
      if (send_push) begin
        send_tail_q <= send_tail_q + 5'd1;
      end
      if (grant_send) begin
        send_head_q <= send_head_q + 5'd1;
      end
      send_count_q <= send_count_q + 6'(send_push) - 6'(grant_send);
    end
  end

  // acknowledgment port
  // The port register sits at the pins and a second register carries the
  // acknowledgment to this engine. Ready counts both, so the queue never
  // overflows.
  assign ack_capture = net_tx_ack_valid & ack_ready_q;
  // Masked by the reset itself, so no acknowledgment is taken at the first edge of a core reset
  assign net_tx_ack_ready = ack_ready_q & ~core_reset;

  rve_clock_gate u_ack_port_gate (
    .clk         (core_clk),
    .enable      (ack_capture),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (ack_port_clk)
  );

  always_ff @(posedge ack_port_clk) begin
    ack_port_q <= net_tx_ack_data[17:0];
  end

  rve_clock_gate u_ack_transit_gate (
    .clk         (core_clk),
    .enable      (ack_port_valid_q),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (ack_transit_clk)
  );

  always_ff @(posedge ack_transit_clk) begin
    ack_transit_q <= ack_port_q;
  end

  for (genvar index = 0; index < ACK_QUEUE_DEPTH; index++) begin : g_ack_queue
    logic entry_clk;

    rve_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (ack_transit_valid_q & (ack_tail_q == 2'(index))),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    ack_t entry_ack_q;

    always_ff @(posedge entry_clk) begin
      entry_ack_q <= ack_transit_q;
    end

    assign ack_queue_q[index] = entry_ack_q;
  end

  assign ack_head = ack_queue_q[ack_head_q];
  assign ack_pop = grant_ack | notice_done;
  assign ack_count_next = ack_count_q + 3'(ack_transit_valid_q) - 3'(ack_pop);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ack_ready_q         <= 1'b0;
      ack_port_valid_q    <= 1'b0;
      ack_transit_valid_q <= 1'b0;
      ack_head_q          <= '0;
      ack_tail_q          <= '0;
      ack_count_q         <= '0;
    end else begin
      ack_port_valid_q    <= ack_capture;
      ack_transit_valid_q <= ack_port_valid_q;
      ack_count_q         <= ack_count_next;
      ack_ready_q         <= (4'(ack_count_next) + 4'(ack_capture) + 4'(ack_port_valid_q)) < 4'(ACK_QUEUE_DEPTH);
      if (ack_transit_valid_q) begin
        ack_tail_q <= ack_tail_q + 2'd1;
      end
      if (ack_pop) begin
        ack_head_q <= ack_head_q + 2'd1;
      end
    end
  end

  // Fixed priority: fill, sent or discard, open, walk, acknowledgment. A fill
  // is served in the cycle after its pulse, so one register holds it. An open
  // waits, and its AR with it, which keeps every fill behind its slot's open.
  assign grant_fill = fill_pending_q;
  assign grant_send = ~grant_fill & (send_count_q != 6'd0);
  assign grant_open = ~grant_fill & ~grant_send & open_valid;
  assign grant_walk = ~grant_fill & ~grant_send & ~open_valid & (link_q == LINK_WALK);
  assign grant_ack = ~grant_fill & ~grant_send & ~open_valid & (link_q != LINK_WALK) & (ack_count_q != 3'd0)
                     & ~notice_head;
  assign grant_notice = ~grant_fill & ~grant_send & ~open_valid & (link_q != LINK_WALK) & (notice_q == NOTICE_WALK);
  assign grant_any = grant_fill | grant_send | grant_open | grant_walk | grant_ack | grant_notice;
  assign open_ready = grant_open;

  always_comb begin
    grant_kind  = EVENT_ACK;
    grant_slot  = ack_head.slot;
    grant_bytes = ack_head.bytes;
    grant_error = ack_head.error;
    grant_gen   = ack_head.gen;
    if (grant_fill) begin
      grant_kind  = EVENT_FILL;
      grant_slot  = fill_slot_q;
      grant_bytes = fill_bytes_q;
      grant_error = fill_error_q;
    end else if (grant_send) begin
      if (send_head[6]) begin
        grant_kind = EVENT_DISCARD;
      end else begin
        grant_kind = EVENT_SENT;
      end
      grant_slot = send_head[5:0];
    end else if (grant_open) begin
      grant_kind = EVENT_OPEN;
      grant_slot = open_slot;
      grant_gen  = open_gen;
    end else if (grant_walk) begin
      grant_kind = EVENT_ABORT;
      grant_slot = walk_slot_q;
    end else if (grant_notice) begin
      grant_kind = EVENT_NOTICE;
      grant_slot = notice_slot_q;
    end
  end

  // reset notice from the peer
  // An acknowledgment of 0 bytes tells that the peer's core was reset and lost every put it had not
  // acknowledged. We wait for the end of a put that is open on the stream, since the peer may have lost its
  // first beats, and then walk all 64 slots and free each one in state sent. The sent pulse of that put is
  // queued ahead of the walk, so its slot is freed too. Acknowledgments behind the notice wait for the walk.
  assign notice_head = (ack_count_q != 3'd0) & (ack_head.bytes == 10'd0);
  assign notice_done = grant_notice & (notice_slot_q == 6'd63);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      notice_q      <= NOTICE_IDLE;
      notice_slot_q <= '0;
    end else begin
      case (notice_q)
        NOTICE_IDLE: begin
          notice_slot_q <= '0;
          if (notice_head && put_open) begin
            notice_q <= NOTICE_WAIT;
          end else if (notice_head) begin
            notice_q <= NOTICE_WALK;
          end
        end
        NOTICE_WAIT: begin
          if (sent_valid) begin
            notice_q <= NOTICE_WALK;
          end
        end
        NOTICE_WALK: begin
          if (grant_notice) begin
            notice_slot_q <= notice_slot_q + 6'd1;
            if (notice_done) begin
              notice_q <= NOTICE_IDLE;
            end
          end
        end
        default: begin
          notice_q <= NOTICE_IDLE;
        end
      endcase
    end
  end

  // event register
  rve_clock_gate u_event_gate (
    .clk         (core_clk),
    .enable      (grant_any),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (ev_clk)
  );

  always_ff @(posedge ev_clk) begin
    ev_kind_q  <= grant_kind;
    ev_slot_q  <= grant_slot;
    ev_bytes_q <= grant_bytes;
    ev_error_q <= grant_error;
    ev_gen_q   <= grant_gen;
    ev_entry_q <= open_entry;
    ev_stage_q <= open_stage;
    ev_split_q <= open_split;
  end

  // slot register file
  rve_regfile_64x64 u_slots (
    .clk           (core_clk),
    .write_enable  (write),
    .write_address (ev_slot_q),
    .write_data    ({{(64 - WORD_BITS){1'b0}}, word}),
    .read_enable   (grant_any),
    .read_address  (grant_slot),
    .read_data     (regfile_read_data)
  );

  // update
  // The slot written on this edge is read stale on the same edge, so the
  // copy of the last word written replaces it.
  assign bypass_hit = last_write_q & (last_slot_q == ev_slot_q);
  assign current = bypass_hit ? last_word_q : slot_word_t'(regfile_read_data[WORD_BITS-1:0]);
  assign slot_live = live_q[ev_slot_q];
  assign credit_landed = current.credit + {6'd0, ev_bytes_q};
  assign credit_difference = {1'b0, current.credit} - {7'd0, ev_bytes_q};
  assign credit_acked = credit_difference[16] ? 16'd0 : credit_difference[15:0];

  always_comb begin
    word           = current;
    write          = 1'b0;
    release_slot   = 1'b0;
    release_stage  = 1'b0;
    make_ready     = 1'b0;
    make_abort     = 1'b0;
    closing        = 1'b0;
    closing_status = STATUS_OK;
    ack_dropped    = 1'b0;
    read_failed    = 1'b0;

    if (ev_valid_q) begin
      case (ev_kind_q)
        EVENT_OPEN: begin
          write           = 1'b1;
          word.state      = SLOT_FILLING;
          word.gen        = ev_gen_q;
          word.credit     = '0;
          word.bursts     = ev_split_q ? 2'd2 : 2'd1;
          word.read_error = 1'b0;
          word.peer_error = 1'b0;
          word.entry      = ev_entry_q;
          word.stage      = ev_stage_q;
        end

        // A read error aborts the slot only after its last burst, because a
        // burst still in flight would land in a staging chunk that is free.
        EVENT_FILL: begin
          if (slot_live & (current.state == SLOT_FILLING) & (current.bursts != 2'd0)) begin
            write           = 1'b1;
            word.credit     = credit_landed;
            word.bursts     = current.bursts - 2'd1;
            word.read_error = current.read_error | ev_error_q;
            if (current.bursts == 2'd1) begin
              if (word.read_error) begin
                word.state     = SLOT_FREE;
                release_slot   = 1'b1;
                release_stage  = 1'b1;
                make_abort     = 1'b1;
                closing        = 1'b1;
                closing_status = STATUS_HOST_ERROR;
                read_failed    = 1'b1;
              end else begin
                word.state = SLOT_READY;
                make_ready = 1'b1;
              end
            end
          end
        end

        // The acknowledgment may have come first, in which case the credit
        // is already zero and the slot is freed here.
        EVENT_SENT: begin
          if (slot_live & (current.state == SLOT_READY)) begin
            write         = 1'b1;
            release_stage = 1'b1;
            if (current.credit == 16'd0) begin
              word.state     = SLOT_FREE;
              release_slot   = 1'b1;
              closing        = 1'b1;
              closing_status = current.peer_error ? STATUS_PEER_ERROR : STATUS_OK;
            end else begin
              word.state = SLOT_SENT;
            end
          end
        end

        EVENT_DISCARD: begin
          if (slot_live & (current.state == SLOT_READY)) begin
            write          = 1'b1;
            word.state     = SLOT_FREE;
            release_slot   = 1'b1;
            release_stage  = 1'b1;
            closing        = 1'b1;
            closing_status = STATUS_HOST_ERROR;
          end
        end

        EVENT_ABORT: begin
          if (slot_live & (current.state == SLOT_FILLING)) begin
            write          = 1'b1;
            word.state     = SLOT_FREE;
            release_slot   = 1'b1;
            release_stage  = 1'b1;
            make_abort     = 1'b1;
            closing        = 1'b1;
            closing_status = STATUS_HOST_ERROR;
          end
        end

        EVENT_ACK: begin
          // Only a sent slot takes an acknowledgment. The sent event always reaches this
          // pipeline first, because it is queued a cycle after the last beat and acks wait
          // behind every queued sent event.
          if (slot_live & (current.gen == ev_gen_q) & (current.state == SLOT_SENT)) begin
            write           = 1'b1;
            word.credit     = credit_acked;
            word.peer_error = current.peer_error | ev_error_q;
            if ((current.state == SLOT_SENT) & (credit_acked == 16'd0)) begin
              word.state     = SLOT_FREE;
              release_slot   = 1'b1;
              closing        = 1'b1;
              closing_status = word.peer_error ? STATUS_PEER_ERROR : STATUS_OK;
            end
          end else begin
            ack_dropped = 1'b1;
          end
        end

        EVENT_NOTICE: begin
          if (slot_live & (current.state == SLOT_SENT)) begin
            write           = 1'b1;
            word.state      = SLOT_FREE;
            word.peer_error = 1'b1;
            release_slot    = 1'b1;
            closing         = 1'b1;
            closing_status  = STATUS_PEER_ERROR;
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign slot_released = release_slot ? (64'd1 << ev_slot_q) : 64'd0;
  assign stage_released = release_stage ? (32'd1 << current.stage) : 32'd0;

  // live slots
  // A slot is live from the write of its open event until it is freed. The
  // register file keeps its words over a core reset and holds anything at
  // power-up, and a slot is busy a cycle or more before its open event writes
  // it, so the update trusts a word only when its slot is live.
  assign slot_opened = (ev_valid_q & (ev_kind_q == EVENT_OPEN)) ? (64'd1 << ev_slot_q) : 64'd0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      live_q <= '0;
    end else begin
      live_q <= (live_q | slot_opened) & ~slot_released;
    end
  end

  rve_clock_gate u_last_word_gate (
    .clk         (core_clk),
    .enable      (write),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (last_word_clk)
  );

  always_ff @(posedge last_word_clk) begin
    last_slot_q <= ev_slot_q;
    last_word_q <= word;
  end

  // pulses out
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ev_valid_q         <= 1'b0;
      last_write_q       <= 1'b0;
      ready_valid_q      <= 1'b0;
      abort_valid_q      <= 1'b0;
      close_valid_q      <= 1'b0;
      stat_ack_dropped_q <= 1'b0;
      stat_read_error_q  <= 1'b0;
    end else begin
      ev_valid_q         <= grant_any;
      last_write_q       <= write;
      ready_valid_q      <= make_ready;
      abort_valid_q      <= make_abort;
      close_valid_q      <= closing;
      stat_ack_dropped_q <= ack_dropped;
      stat_read_error_q  <= read_failed;
    end
  end

  always_ff @(posedge core_clk) begin
    event_slot_q   <= ev_slot_q;
    close_entry_q  <= current.entry;
    close_status_q <= closing_status;
  end

  assign ready_valid = ready_valid_q;
  assign ready_slot = event_slot_q;
  assign abort_valid = abort_valid_q;
  assign abort_slot = event_slot_q;
  assign close_valid = close_valid_q;
  assign close_entry = close_entry_q;
  assign close_status = close_status_q;
  assign stat_ack_dropped = stat_ack_dropped_q;
  assign stat_read_error = stat_read_error_q;

  // host link loss
  // The walk starts once no chunk is being issued and the aligner has no beat
  // left, so no fill can follow it. Acknowledgments wait during the walk.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      link_q      <= LINK_UP;
      walk_slot_q <= '0;
      tx_quiet_q  <= 1'b0;
    end else begin
      tx_quiet_q <= (link_q == LINK_QUIET) & tx_b_quiet & ~ev_valid_q;
      case (link_q)
        LINK_UP: begin
          if (~host_link_up) begin
            link_q <= LINK_DRAIN;
          end
        end
        LINK_DRAIN: begin
          if (issue_idle & tx_b_quiet) begin
            link_q      <= LINK_WALK;
            walk_slot_q <= '0;
          end
        end
        LINK_WALK: begin
          if (grant_walk) begin
            walk_slot_q <= walk_slot_q + 6'd1;
            if (walk_slot_q == 6'd63) begin
              link_q <= LINK_QUIET;
            end
          end
        end
        LINK_QUIET: begin
          if (host_link_up) begin
            link_q <= LINK_UP;
          end
        end
        default: begin
          link_q <= LINK_UP;
        end
      endcase
    end
  end

  assign issue_allowed = link_q == LINK_UP;
  assign tx_quiet = tx_quiet_q;

endmodule

`timescale 1ns/1ps

// Network peer on the put and acknowledgment streams
module rve_net_peer (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         net_tx_valid,
  output logic         net_tx_ready,
  input  logic [255:0] net_tx_data,
  input  logic [63:0]  net_tx_hdr,
  input  logic         net_tx_sop,
  input  logic         net_tx_eop,

  output logic         net_rx_valid,
  input  logic         net_rx_ready,
  output logic [255:0] net_rx_data,
  output logic [63:0]  net_rx_hdr,
  output logic         net_rx_sop,
  output logic         net_rx_eop,

  output logic         net_tx_ack_valid,
  input  logic         net_tx_ack_ready,
  output logic [31:0]  net_tx_ack_data,

  input  logic         net_rx_ack_valid,
  output logic         net_rx_ack_ready,
  input  logic [31:0]  net_rx_ack_data
);

  import rve_ref_model_pkg::*;
  import rve_scoreboard_pkg::*;

  typedef struct {
    ack_t   ack;
    longint due;
  } pending_ack_t;

  longint cycle = 0;

  // transmit put assembly
  bit           in_put = 0;
  put_header_t  put_header = '0;
  logic [255:0] put_data[$];
  longint       put_first_cycle = 0;
  int           put_epoch = 0;

  // put bubbles over one run of messages
  bit     run_armed = 0;
  bit     run_active = 0;
  longint run_beats_left = 0;
  longint run_first_cycle = 0;
  longint run_last_cycle = 0;
  int     run_bubbles = 0;
  longint run_first_bubble = -1;

  // drain start of one message
  message_record watched = null;
  longint watched_read_edge = -1;

  // acknowledgments to the engine
  pending_ack_t acks[$];
  bit     ack_presented = 0;
  int     ack_presented_index = 0;
  bit     ack_taken = 0;
  int     acks_faulty = 0;
  bit     hold_acks = 0;
  bit     hold_next_duplicate = 0;
  pending_ack_t held_duplicates[$];

  // the peer's own core reset: its acknowledgments are lost and a reset notice follows
  bit     notice_pending = 0;
  bit     ready_hold_after_eop = 0;
  int     ready_hold_cycles = 0;
  int     ready_hold_left = 0;

  // net_tx_ready held low after the first beat of a put on one slot, or of the next put
  bit     stall_next_put = 0;
  int     stall_slot = -1;
  int     stall_cycles = 0;
  int     stall_left = 0;
  bit     stall_seen = 0;

  // receive puts
  rx_put_job    rx_current = null;
  int           rx_beat = 0;
  bit           rx_taken = 0;
  bit           rx_presented = 0;
  message_record rx_snapshot = null;
  int           rx_sop_epoch = 0;
  realtime      rx_sop_time = 0;
  int           rx_put_beats = 0;
  int           rx_beats_sent = 0;

  // receive acknowledgments
  bit          rx_ack_pending = 0;
  logic [31:0] rx_ack_held = '0;
  int          rx_ack_epoch = 0;

  longint      rx_last_eop_cycle = -10;
  bit          rx_odd_put_end = 0;

  // net_rx_ready must stay high while this is set
  bit          expect_rx_ready = 0;
  int          rx_ready_low_cycles = 0;

  initial begin
    net_tx_ready = 0;
    net_rx_valid = 0;
    net_rx_data = '0;
    net_rx_hdr = '0;
    net_rx_sop = 0;
    net_rx_eop = 0;
    net_tx_ack_valid = 0;
    net_tx_ack_data = '0;
    net_rx_ack_ready = 0;
  end

  function automatic void arm_run(longint beats);
    run_armed = 1;
    run_active = 0;
    run_beats_left = beats;
    run_bubbles = 0;
    run_first_bubble = -1;
  endfunction

  function automatic void watch(message_record message);
    watched = message;
    watched_read_edge = -1;
  endfunction

  function automatic void flush_acks();
    foreach (acks[i]) begin
      acks[i].due = cycle;
    end
  endfunction

  // Released duplicates go ahead of every queued acknowledgment, of their slot too.
  function automatic int release_duplicates();
    int count;
    count = held_duplicates.size();
    while (held_duplicates.size() > 0) begin
      pending_ack_t item;
      item = held_duplicates.pop_back();
      item.due = cycle;
      acks.push_front(item);
      acks_faulty++;
    end
    if (ack_presented) begin
      ack_presented_index += count;
    end
    return count;
  endfunction

  function automatic int pending_acks();
    return acks.size();
  endfunction

  // The peer's core is reset. Acknowledgments it still owed are lost, except one already on the port, and
  // the notice goes next. After it, no new put is taken until the engine has freed its slots.
  function automatic void core_reset(int hold_cycles);
    pending_ack_t kept[$];
    pending_ack_t notice;
    rve_scoreboard_pkg::rx_put_job notice_put;
    if (ack_presented) begin
      kept.push_back(acks[ack_presented_index]);
      ack_presented_index = 0;
    end
    acks = kept;
    held_duplicates.delete();
    notice.ack = rve_scoreboard_pkg::board.model.reset_notice();
    notice.due = cycle;
    acks.push_back(notice);
    notice_pending = 1;
    hold_acks = 0;
    ready_hold_cycles = hold_cycles;

    // the peer engine's notice put, ahead of its other puts
    notice_put = new();
    notice_put.beats.push_back('0);
    notice_put.not_before = $realtime;
    rve_scoreboard_pkg::rx_jobs.push_back(notice_put);
  endfunction

  function automatic bit rx_idle();
    return rx_current == null && rve_scoreboard_pkg::rx_jobs.size() == 0;
  endfunction

  function automatic void schedule_acks(put_header_t header);
    rve_settings settings;
    ack_t ack;
    pending_ack_t item;
    longint delay;
    settings = rve_scoreboard_pkg::board.settings;
    ack = '0;
    ack.slot = header.slot;
    ack.gen = header.gen;
    ack.bytes = header.bytes;
    ack.error = (int'(header.msg) == settings.error_ack_peer_msg && int'(header.chunk) == settings.error_ack_chunk);
    delay = $urandom_range(settings.ack_delay_max, settings.ack_delay_min);
    if ($urandom_range(99, 0) < settings.ack_late_percent) begin
      delay = settings.ack_late_delay + $urandom_range(200, 0);
    end
    if (delay < 1) begin
      delay = 1;
    end

    // A stale generation goes ahead of the true acknowledgment, so the slot is still sent when it arrives.
    if ($urandom_range(99, 0) < settings.ack_stale_percent) begin
      item.ack = ack;
      item.ack.gen = ~ack.gen;
      item.ack.error = 0;
      item.due = cycle + 1;
      acks.push_back(item);
      acks_faulty++;
    end
    item.ack = ack;
    item.due = cycle + delay;
    acks.push_back(item);

    // A held duplicate waits until the test releases it.
    if (hold_next_duplicate) begin
      item.ack = ack;
      item.due = cycle;
      held_duplicates.push_back(item);
      hold_next_duplicate = 0;
    end

    // A duplicate follows the original before the slot can be used twice more.
    if ($urandom_range(99, 0) < settings.ack_duplicate_percent) begin
      item.ack = ack;
      item.due = cycle + delay + $urandom_range(6, 1);
      acks.push_back(item);
      acks_faulty++;
    end
  endfunction

  // Sample
  always @(posedge core_clk) begin
    cycle++;

    // drain start, at the first core edge after the first read beat
    if (watched != null && watched_read_edge < 0 && watched.first_read_time >= 0 &&
        $realtime > watched.first_read_time) begin
      watched_read_edge = cycle;
    end

    // transmit puts
    // A core reset may withdraw the valid of a put as soon as its pin falls.
    if (in_put && !net_tx_valid && core_rst_n && put_epoch == rve_scoreboard_pkg::board.core_reset_epoch) begin
      rve_scoreboard_pkg::board.error("net_tx_valid fell inside a put");
      in_put = 0;
    end
    if (run_active && run_beats_left > 0 && net_tx_ready && !net_tx_valid) begin
      run_bubbles++;
      if (run_first_bubble < 0) begin
        run_first_bubble = cycle;
      end
    end
    if (net_tx_valid && net_tx_ready) begin
      if (net_tx_sop) begin
        if (in_put) begin
          if (put_epoch == rve_scoreboard_pkg::board.core_reset_epoch) begin
            rve_scoreboard_pkg::board.error("net_tx_sop inside a put");
          end
        end
        in_put = 1;
        put_header = put_header_t'(net_tx_hdr);
        put_data.delete();
        put_first_cycle = cycle;
        put_epoch = rve_scoreboard_pkg::board.core_reset_epoch;
        if ((int'(put_header.slot) == stall_slot || stall_next_put) && !net_tx_eop) begin
          stall_next_put = 0;
          stall_left = stall_cycles;
          stall_slot = -1;
          stall_seen = 1;
        end
      end else if (!in_put) begin
        rve_scoreboard_pkg::board.error("put beat without net_tx_sop");
      end
      if (in_put) begin
        put_data.push_back(net_tx_data);
        if (put_data.size() > 16) begin
          rve_scoreboard_pkg::board.error("put longer than 16 beats");
          in_put = 0;
        end
      end
      if (run_armed && !run_active) begin
        run_active = 1;
        run_first_cycle = cycle;
      end
      if (run_active && run_beats_left > 0) begin
        run_beats_left--;
        run_last_cycle = cycle;
      end
      if (in_put && net_tx_eop) begin
        if (rve_scoreboard_pkg::board.put_received(put_header, put_data, put_first_cycle, cycle)) begin
          schedule_acks(put_header);
        end
        in_put = 0;
        if (ready_hold_after_eop) begin
          ready_hold_after_eop = 0;
          ready_hold_left = ready_hold_cycles;
        end
      end
    end

    // acknowledgments taken
    ack_taken = net_tx_ack_valid && net_tx_ack_ready;
    if (ack_taken) begin
      rve_scoreboard_pkg::board.tx_ack_transferred(ack_t'(net_tx_ack_data), in_put);
      if (rve_scoreboard_pkg::board.model.is_reset_notice(ack_t'(net_tx_ack_data))) begin
        notice_pending = 0;
        if (in_put) begin
          ready_hold_after_eop = 1;
        end else begin
          ready_hold_left = ready_hold_cycles;
        end
      end
    end

    // receive puts
    rx_taken = net_rx_valid && net_rx_ready;
    if (rx_taken) begin
      if (net_rx_sop) begin
        rx_snapshot = rve_scoreboard_pkg::board.rx_lookup(int'(rx_current.header.msg));
        rx_sop_epoch = rve_scoreboard_pkg::board.core_reset_epoch;
        rx_sop_time = $realtime;
        rx_put_beats = 0;
      end
      rx_put_beats++;
      rx_beats_sent++;
      if (net_rx_eop) begin
        rx_last_eop_cycle = cycle;
        rx_odd_put_end = (rx_put_beats % 2) == 1;

        // A put whose first beat went before a core reset is dropped without an acknowledgment.
        if (rx_sop_epoch == rve_scoreboard_pkg::board.core_reset_epoch) begin
          rve_scoreboard_pkg::board.rx_put_transferred(rx_current.header, rx_current.beats, rx_snapshot);
          if (rve_scoreboard_pkg::board.host_reset_seen &&
              rve_scoreboard_pkg::board.host_reset_time > rx_sop_time - 200.0) begin
            rve_scoreboard_pkg::board.mark_rx_put_affected();
          end
        end
      end
    end
    if (expect_rx_ready && net_rx_valid && !net_rx_ready && !(rx_odd_put_end && cycle == rx_last_eop_cycle + 1)) begin
      rx_ready_low_cycles++;
      if (rx_ready_low_cycles <= 3) begin
        rve_scoreboard_pkg::board.error("net_rx_ready low while the host takes writes at full rate");
      end
      rve_scoreboard_pkg::board.note($sformatf("net_rx_ready low at beat %0d of a put", rx_beat));
    end

    // receive acknowledgments
    if (rx_ack_pending && (!net_rx_ack_valid || net_rx_ack_data != rx_ack_held) && core_rst_n &&
        rve_scoreboard_pkg::board.core_reset_epoch == rx_ack_epoch) begin
      rve_scoreboard_pkg::board.error("net_rx_ack withdrawn or changed before ready");
    end
    if (net_rx_ack_valid && net_rx_ack_ready) begin
      rve_scoreboard_pkg::board.rx_ack_transferred(ack_t'(net_rx_ack_data));
    end
    rx_ack_pending = net_rx_ack_valid && !net_rx_ack_ready;
    rx_ack_held = net_rx_ack_data;
    rx_ack_epoch = rve_scoreboard_pkg::board.core_reset_epoch;
  end

  // Drive
  always @(negedge core_clk) begin
    rve_settings settings;
    settings = rve_scoreboard_pkg::board.settings;

    // put stream ready pattern
    case (settings.tx_ready_mode)
      READY_PORT_RATE: net_tx_ready = ((cycle % 6) != 5);
      READY_RANDOM: net_tx_ready = ($urandom_range(99, 0) < settings.tx_ready_percent);
      default: net_tx_ready = 1;
    endcase
    if (stall_left > 0) begin
      net_tx_ready = 0;
      stall_left--;
    end else if (ready_hold_left > 0) begin
      net_tx_ready = 0;
      ready_hold_left--;
    end

    // acknowledgments, out of order between slots and in order within one
    if (ack_taken) begin
      acks.delete(ack_presented_index);
      ack_presented = 0;
      net_tx_ack_valid = 0;
      ack_taken = 0;
    end
    if (!ack_presented && (!hold_acks || notice_pending) && $urandom_range(99, 0) >= settings.ack_valid_gap_percent) begin
      int eligible[$];
      bit slot_seen[64];
      eligible.delete();
      foreach (slot_seen[s]) begin
        slot_seen[s] = 0;
      end
      foreach (acks[i]) begin
        if (!slot_seen[acks[i].ack.slot]) begin
          slot_seen[acks[i].ack.slot] = 1;
          if (acks[i].due <= cycle) begin
            eligible.push_back(i);
          end
        end
      end
      if (eligible.size() > 0) begin
        ack_presented_index = eligible[$urandom_range(eligible.size() - 1, 0)];
        ack_presented = 1;
        net_tx_ack_valid = 1;
        net_tx_ack_data = acks[ack_presented_index].ack;
      end
    end

    // receive put beats, with gaps inside a put
    if (rx_taken) begin
      rx_presented = 0;
      net_rx_valid = 0;
      rx_beat++;
      if (rx_beat == rx_current.beats.size()) begin
        rx_current = null;
      end
      rx_taken = 0;
    end
    if (rx_current == null && rve_scoreboard_pkg::rx_jobs.size() > 0 &&
        rve_scoreboard_pkg::rx_jobs[0].not_before <= $realtime) begin
      rx_current = rve_scoreboard_pkg::rx_jobs.pop_front();
      rx_beat = 0;
    end
    if (rx_current != null && !rx_presented && $urandom_range(99, 0) < settings.rx_valid_percent) begin
      rx_presented = 1;
      net_rx_valid = 1;
      net_rx_data = rx_current.beats[rx_beat];
      net_rx_sop = (rx_beat == 0);
      net_rx_eop = (rx_beat == rx_current.beats.size() - 1);
      net_rx_hdr = (rx_beat == 0) ? 64'(rx_current.header) : 64'($urandom);
    end

    net_rx_ack_ready = ($urandom_range(99, 0) < settings.rx_ack_ready_percent);
  end

endmodule

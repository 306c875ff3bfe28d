// Repair cases (core)

  // AXI bursts owed at the pins
  // Reads count from the AR handshake to RLAST and writes from AW to B, so a case can tell what the host still
  // owes when the link comes up. W beats belong to the AW bursts in the order they were presented.
  int      pin_reads_open[64];
  int      pin_reads_total = 0;
  int      pin_writes_open = 0;
  int      pin_aw_presented = 0;
  bit      pin_aw_shown = 0;
  int      pin_w_bursts_done = 0;
  int      pin_w_beat = 0;
  int      pin_strobed_after_reset[$];
  longint  pin_aw_address[$];
  realtime case_reset_time = -1.0;
  bit      pins_counted = 0;
  bit      slot_owner_check = 0;
  bit      rready_check = 0;
  string   case_label = "";

  function automatic void clear_pin_counts();
    foreach (pin_reads_open[id]) begin
      pin_reads_open[id] = 0;
    end
    pin_reads_total = 0;
    pin_writes_open = 0;
    pin_aw_presented = 0;
    pin_aw_shown = 0;
    pin_w_bursts_done = 0;
    pin_w_beat = 0;
    pin_strobed_after_reset.delete();
    pin_aw_address.delete();
    case_reset_time = -1.0;
  endfunction

  // True once the host side must have seen the core reset of this case
  function automatic bit after_case_reset();
    return case_reset_time >= 0 && board.core_reset_time >= case_reset_time &&
           $realtime > board.core_reset_time + RESET_NOTICE_NS;
  endfunction

  always @(posedge host_clk) begin
    if (!host_rst_n) begin
      clear_pin_counts();
    end else if (pins_counted) begin
      if (axi_rvalid === 1 && axi_rready === 1 && axi_rlast === 1) begin
        pin_reads_open[axi_rid]--;
        pin_reads_total--;
      end
      // The cases use no page-split chunk, whose two bursts share an ARID.
      if (axi_arvalid === 1 && axi_arready === 1) begin
        if (slot_owner_check && pin_reads_open[axi_arid] > 0) begin
          board.error($sformatf("%s: AR on ARID %0d while a read of slot %0d is outstanding, but a slot has the reads of at most one chunk outstanding (interface document, Host AXI)",
                                case_label, axi_arid, axi_arid));
        end
        pin_reads_open[axi_arid]++;
        pin_reads_total++;
      end

      // read data owed during a core reset
      if (rready_check && after_case_reset() && pin_reads_total > 0 && axi_rready !== 1) begin
        board.error($sformatf("%s: axi_rready low in a core reset with %0d read bursts outstanding, which must be taken and dropped (interface document, Core reset)",
                              case_label, pin_reads_total));
        rready_check = 0;
      end

      if (axi_awvalid === 1 && !pin_aw_shown) begin
        pin_aw_presented++;
        pin_aw_address.push_back(axi_awaddr);
        pin_strobed_after_reset.push_back(0);
        pin_aw_shown = 1;
      end
      if (axi_awvalid === 1 && axi_awready === 1) begin
        pin_aw_shown = 0;
        pin_writes_open++;
      end
      if (axi_wvalid === 1 && axi_wready === 1) begin
        if (after_case_reset() && axi_wstrb != 0 && pin_w_bursts_done < pin_strobed_after_reset.size()) begin
          pin_strobed_after_reset[pin_w_bursts_done]++;
        end
        pin_w_beat++;
        if (axi_wlast === 1) begin
          pin_w_bursts_done++;
          pin_w_beat = 0;
        end
      end
      if (axi_bvalid === 1 && axi_bready === 1) begin
        pin_writes_open--;
      end
    end
  end

  // Transmit puts of one message against its source
  descriptor_t  watched_desc;
  bit           put_watch = 0;
  string        put_rule = "";
  bit           watch_in_put = 0;
  put_header_t  watch_header;
  logic [255:0] watch_beats[$];

  function automatic void check_watched_put();
    logic [255:0] expected[$];
    int bytes;
    bytes = board.model.chunk_bytes(int'(watched_desc.length), int'(watch_header.chunk));
    board.model.put_beats(watched_desc, int'(watch_header.chunk), expected);
    for (int i = 0; i < bytes && i / 32 < watch_beats.size(); i++) begin
      logic [7:0] got;
      logic [7:0] want;
      got = watch_beats[i / 32][8 * (i % 32) +: 8];
      want = expected[i / 32][8 * (i % 32) +: 8];
      if (got !== want) begin
        board.error($sformatf("%s: put of chunk %0d on slot %0d carries 0x%02h at byte %0d where the source has 0x%02h, %s",
                              case_label, watch_header.chunk, watch_header.slot, got, i, want, put_rule));
        return;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    if (net_tx_valid === 1 && net_tx_ready === 1) begin
      if (net_tx_sop === 1) begin
        watch_header = put_header_t'(net_tx_hdr);
        watch_beats.delete();
        watch_in_put = 1;
      end
      if (watch_in_put) begin
        watch_beats.push_back(net_tx_data);
      end
      if (watch_in_put && net_tx_eop === 1) begin
        watch_in_put = 0;
        if (put_watch && watch_header.bytes != 0 && watch_header.msg == watched_desc.peer_msg) begin
          check_watched_put();
        end
      end
    end
  end

  // Settings that these cases change
  rve_settings saved_settings;
  int          saved_gap_percent;

  function automatic void copy_settings(rve_settings from, rve_settings to);
    to.read_latency_ns = from.read_latency_ns;
    to.write_latency_ns = from.write_latency_ns;
    to.read_jitter_ns = from.read_jitter_ns;
    to.axi_ready_percent = from.axi_ready_percent;
    to.r_gap_percent = from.r_gap_percent;
    to.r_reorder = from.r_reorder;
    to.b_gap_percent = from.b_gap_percent;
    to.tx_ready_mode = from.tx_ready_mode;
    to.tx_ready_percent = from.tx_ready_percent;
    to.ack_delay_min = from.ack_delay_min;
    to.ack_delay_max = from.ack_delay_max;
    to.ack_late_percent = from.ack_late_percent;
    to.ack_duplicate_percent = from.ack_duplicate_percent;
    to.ack_stale_percent = from.ack_stale_percent;
    to.ack_valid_gap_percent = from.ack_valid_gap_percent;
    to.rx_valid_percent = from.rx_valid_percent;
    to.rx_ack_ready_percent = from.rx_ack_ready_percent;
    to.cq_ready_percent = from.cq_ready_percent;
    to.cq_ready_period = from.cq_ready_period;
  endfunction

  // Quiet engine, every port at full rate
  task automatic begin_case(string label);
    wait_quiet(20000.0);
    case_label = label;
    saved_settings = new();
    copy_settings(board.settings, saved_settings);
    saved_gap_percent = u_software.gap_percent;
    u_software.gap_percent = 0;
    board.settings.read_jitter_ns = 0;
    board.settings.axi_ready_percent = 100;
    board.settings.r_gap_percent = 0;
    board.settings.r_reorder = 0;
    board.settings.b_gap_percent = 0;
    board.settings.tx_ready_mode = READY_ALWAYS;
    board.settings.ack_late_percent = 0;
    board.settings.ack_duplicate_percent = 0;
    board.settings.ack_stale_percent = 0;
    board.settings.ack_valid_gap_percent = 0;
    board.settings.rx_valid_percent = 100;
    board.settings.rx_ack_ready_percent = 100;
    board.settings.cq_ready_percent = 100;
    board.settings.cq_ready_period = 0;
    clear_pin_counts();
    pins_counted = 1;
  endtask

  task automatic end_case();
    wait_quiet(10000.0);
    slot_owner_check = 0;
    rready_check = 0;
    put_watch = 0;
    u_peer.hold_acks = 0;
    copy_settings(saved_settings, board.settings);
    u_software.gap_percent = saved_gap_percent;
    pins_counted = 0;
    clear_pin_counts();
  endtask

  // Core reset pin low for four core cycles, from 0.2 ns after a falling edge
  // Returns the core edge, by the peer's count, from which the core logic runs again (the fifth after the pin rises).
  task automatic pulse_core_reset(output longint runs_edge);
    assert_core_reset();
    case_reset_time = $realtime;
    release_core_reset(4);
    repeat (5) @(posedge core_clk);
    #0.05;
    runs_edge = u_peer.cycle;
  endtask

  // Stop at the core edge before the one whose distance past a host_clk edge is phase ns, so that a doorbell
  // posted now is transferred at that edge. The host side samples the crossings on host_clk, and this phase
  // decides which host edge first sees a request and which first sees the core reset.
  task automatic wait_core_phase(real phase);
    real next_phase;
    for (int i = 0; i < 40; i++) begin
      @(posedge core_clk);
      next_phase = $realtime - host_edge_ns + core_period_ns;
      next_phase = next_phase - $floor(next_phase / HOST_PERIOD_NS) * HOST_PERIOD_NS;
      if (next_phase >= phase && next_phase < phase + 0.07) begin
        return;
      end
    end
  endtask

  // db_ready rises with the host link after a core reset
  task automatic wait_link_up(real limit_ns, output bit up);
    realtime start;
    start = $realtime;
    while (db_ready !== 1 && $realtime < start + limit_ns) begin
      @(posedge core_clk);
    end
    up = (db_ready === 1);
    if (!up) begin
      board.error($sformatf("%s: db_ready still low %0.0f ns after the core reset", case_label, limit_ns));
    end
  endtask

  // Core edge, by the peer's count, at which the acknowledgment port next transfers
  task automatic wait_ack_transfer(real limit_ns, output longint transfer_edge);
    realtime start;
    bit hit;
    start = $realtime;
    transfer_edge = -1;
    while (transfer_edge < 0 && $realtime < start + limit_ns) begin
      @(posedge core_clk);
      hit = (net_tx_ack_valid === 1 && net_tx_ack_ready === 1);
      #0.05;
      if (hit) begin
        transfer_edge = u_peer.cycle;
      end
    end
  endtask

  // A read presented just after a core reset is matched to the forgotten message and marks its slot reading.
  // Once all its data is in, the bench frees the slot for the new life.
  function automatic void release_forgotten_slots();
    for (int s = 0; s < 64; s++) begin
      if (board.slot_message[s] != null && board.slot_message[s].forgotten && board.slot_chunk[s] != null &&
          board.slot_chunk[s].beats_returned >= board.slot_chunk[s].beats_expected) begin
        board.slot_state[s] = SLOT_FREE;
        board.slot_chunk[s] = null;
        board.slot_message[s] = null;
      end
    end
  endfunction

  function automatic void check_completed_ok(doorbell_item item, string what);
    if (item.record == null || !item.record.completed) begin
      board.error($sformatf("%s: %s did not complete", case_label, what));
    end else if (item.record.completion_status != STATUS_OK) begin
      board.error($sformatf("%s: %s completed with status %0d, 0 expected", case_label, what,
                            item.record.completion_status));
    end
  endfunction

  // A held acknowledgment of a put from before a core reset
  task automatic stale_ack_once(int offset);
    doorbell_item first;
    doorbell_item after;
    longint runs_edge;
    longint delivered_edge;
    realtime start;
    logic [31:0] dropped;
    bit up;
    clear_pin_counts();

    // one put on slot 0, its acknowledgment held by the peer
    board.settings.read_latency_ns = 100.0;
    board.settings.ack_delay_min = 1;
    board.settings.ack_delay_max = 1;
    u_peer.hold_acks = 1;
    first = post_tx(tx_region(next_msg) + 64'h0000_0000_0000_0240, 320);
    start = $realtime;
    while ((first.record == null || first.record.last_put_cycle < 0) && $realtime < start + 3000.0) begin
      @(posedge core_clk);
    end
    if (first.record == null || first.record.last_put_cycle < 0 || first.record.chunk_list[0].slot != 0) begin
      board.error("bench: stale_ack: no put on slot 0 whose acknowledgment could be held");
      u_peer.hold_acks = 0;
      return;
    end

    // core reset right after the put's last beat, and a doorbell waiting for db_ready
    // The new life's reads take 400 ns, so ACK_DROPPED can be read before any of its puts is acknowledged.
    pulse_core_reset(runs_edge);
    board.settings.read_latency_ns = 400.0;
    after = post_tx(tx_region(next_msg) + 64'h0000_0000_0000_0400, 3000);
    watched_desc = after.desc;
    put_watch = 1;
    slot_owner_check = 1;

    // the held acknowledgment, transferred offset cycles after the core logic runs again
    repeat (offset - 1) @(posedge core_clk);
    #0.05;
    u_peer.flush_acks();
    u_peer.hold_acks = 0;
    wait_ack_transfer(200.0, delivered_edge);
    $display("%s: acknowledgment of slot 0 delivered %0d core cycles after the core logic runs again",
             case_label, delivered_edge - runs_edge);
    repeat (8) @(posedge core_clk);
    u_ring.read(REG_ACK_DROPPED, dropped);
    if (after.record != null && after.record.next_put == 0 && dropped != 1) begin
      board.error($sformatf("%s: ACK_DROPPED reads %0d after an acknowledgment from before the core reset, 1 expected, because such an acknowledgment finds every slot free and is dropped and counted (interface document, Core reset)",
                            case_label, dropped));
    end

    wait_link_up(4000.0, up);
    #300;
    board.core_reset_released();
    wait_item(after, 5000.0);
    if (board.ack_dropped_count != 1) begin
      board.error($sformatf("bench: stale_ack: %0d acknowledgments judged dropped, 1 expected", board.ack_dropped_count));
    end
    u_ring.read(REG_ACK_DROPPED, dropped);
    if (dropped != 32'(board.ack_dropped_count)) begin
      board.error($sformatf("%s: ACK_DROPPED reads %0d, %0d expected, because an acknowledgment from before a core reset finds every slot free and is dropped and counted (interface document, Core reset)",
                            case_label, dropped, board.ack_dropped_count));
    end
    check_completed_ok(after, "the message after the core reset");
    put_watch = 0;
    slot_owner_check = 0;
    wait_quiet(5000.0);
  endtask

  // After a core reset the new life takes its first slot once the slot walk that follows the fall of the link
  // is over, about 64 cycles after the core logic runs again. The held acknowledgment arrives around then.
  task automatic case_stale_ack();
    int offsets[$] = '{56, 59, 62, 63, 64, 65, 68, 71};
    begin_case("stale_ack");
    put_rule = "so the slot was freed while its chunk was still being read (interface document, Acknowledgments from the peer)";
    foreach (offsets[i]) begin
      stale_ack_once(offsets[i]);
    end
    end_case();
  endtask

  // A transmit message posted at once after a core reset, and the peer's reset notice transferred offset cycles
  // after the core logic runs again
  task automatic notice_after_reset(int offset, longint runs_edge);
    doorbell_item after;
    longint delivered_edge;
    bit up;
    after = post_tx(tx_region(next_msg) + 64'h0000_0000_0000_0C00, 3000);
    watched_desc = after.desc;
    put_watch = 1;
    slot_owner_check = 1;

    // the peer's core reset, whose notice the peer sends at once
    repeat (offset - 1) @(posedge core_clk);
    #0.05;
    u_peer.core_reset(100);
    wait_ack_transfer(200.0, delivered_edge);
    $display("%s: the peer's reset notice delivered %0d core cycles after the core logic runs again", case_label,
             delivered_edge - runs_edge);

    wait_link_up(4000.0, up);
    #300;
    board.core_reset_released();
    wait_item(after, 5000.0);
    if (after.record != null && after.record.lost_at_peer) begin
      board.error("bench: stale_notice: a put of the new life was open when the notice arrived");
    end
    check_completed_ok(after, "the message after the core reset");
    put_watch = 0;
    slot_owner_check = 0;
    wait_quiet(5000.0);
  endtask

  // The peer's reset notice shortly after a core reset, with slots left in state sent by the life before
  task automatic stale_notice_once(int offset);
    doorbell_item first;
    longint runs_edge;
    realtime start;
    clear_pin_counts();

    // four puts on slots 0 to 3, unacknowledged
    board.settings.read_latency_ns = 100.0;
    board.settings.ack_delay_min = 1;
    board.settings.ack_delay_max = 1;
    u_peer.hold_acks = 1;
    first = post_tx(tx_region(next_msg) + 64'h0000_0000_0000_0800, 2048);
    start = $realtime;
    while ((first.record == null || first.record.next_put < 4) && $realtime < start + 3000.0) begin
      @(posedge core_clk);
    end
    if (first.record == null || first.record.next_put < 4) begin
      board.error("bench: stale_notice: the four puts before the core reset were not sent");
    end

    pulse_core_reset(runs_edge);
    notice_after_reset(offset, runs_edge);
  endtask

  // The peer's reset notice shortly after a core reset, with every slot of the new message holding a word of the
  // life before in state sent (eight puts, unacknowledged) or ready (eight chunks read, the put stream held). The
  // chunk-state register file is not reset, so this is the state that power-up with such words leaves.
  task automatic stale_notice_words_once(bit ready, int offset);
    doorbell_item first;
    longint runs_edge;
    realtime start;
    bit done;
    clear_pin_counts();
    case_label = ready ? "stale_notice with ready words" : "stale_notice with sent words";
    board.settings.read_latency_ns = 100.0;
    board.settings.ack_delay_min = 1;
    board.settings.ack_delay_max = 1;
    u_peer.hold_acks = 1;
    if (ready) begin
      board.settings.tx_ready_mode = READY_RANDOM;
      board.settings.tx_ready_percent = 0;
    end
    first = post_tx(tx_region(next_msg) + 64'h0000_0000_0000_0400, 4096);

    // slots 0 to 7 sent, or ready with their read data landed
    start = $realtime;
    done = 0;
    while (!done && $realtime < start + 3000.0) begin
      @(posedge core_clk);
      if (first.record != null && !ready) begin
        done = first.record.next_put >= 8;
      end else if (first.record != null) begin
        done = 1;
        foreach (first.record.chunk_list[k]) begin
          done &= first.record.chunk_list[k].beats_returned >= first.record.chunk_list[k].beats_expected;
        end
      end
    end
    if (!done) begin
      board.error($sformatf("bench: %s: the eight chunks before the core reset were not %s", case_label,
                            ready ? "read" : "sent"));
    end
    repeat (40) @(posedge core_clk);

    pulse_core_reset(runs_edge);
    board.settings.tx_ready_mode = READY_ALWAYS;
    notice_after_reset(offset, runs_edge);
    case_label = "stale_notice";
  endtask

  // The notice walk starts around the cycle in which the new life takes its first slots.
  task automatic case_stale_notice();
    int offsets[$] = '{40, 50, 60, 62, 63, 64, 70, 80, 90, 100};
    int sent_offsets[$] = '{40, 50, 60, 61, 62, 63, 64, 65, 70, 80, 90, 100};
    int ready_offsets[$] = '{40, 60, 62, 63, 64, 80, 100};
    begin_case("stale_notice");
    put_rule = "so the peer's reset notice freed a slot of the new life (interface document, Reset notice)";
    foreach (offsets[i]) begin
      stale_notice_once(offsets[i]);
    end
    foreach (sent_offsets[i]) begin
      stale_notice_words_once(0, sent_offsets[i]);
    end
    foreach (ready_offsets[i]) begin
      stale_notice_words_once(1, ready_offsets[i]);
    end
    end_case();
  endtask

  // Core reset while the first read of a doorbell may be in the AR crossing
  task automatic crossing_read_once(int delay, real phase);
    doorbell_item old;
    doorbell_item after;
    longint runs_edge;
    realtime start;
    bit up;
    clear_pin_counts();

    board.settings.read_latency_ns = 1500.0;
    board.settings.ack_delay_min = 8;
    board.settings.ack_delay_max = 40;
    wait_core_phase(phase);
    old = post_tx(tx_region(next_msg) + 64'h0000_0000_0000_0E00, 512);
    start = $realtime;
    while (!(db_valid === 1 && db_ready === 1) && $realtime < start + 2000.0) begin
      @(posedge core_clk);
    end
    repeat (delay) @(posedge core_clk);
    slot_owner_check = 1;
    rready_check = 1;
    fork
      pulse_core_reset(runs_edge);
      begin
        // The read from before the reset is answered 1.5 us after its AR, every later one within 10 ns.
        wait (core_rst_n === 0);
        repeat (3) @(posedge core_clk);
        start = $realtime;
        while (old.record != null && old.record.chunk_list[0].bursts_issued == 0 && db_ready !== 1 &&
               $realtime < start + 5000.0) begin
          @(posedge host_clk);
          #0.1;
        end
        board.settings.read_latency_ns = 5.0;
      end
    join
    after = post_tx(tx_region(next_msg) + 64'h0000_0000_0000_0200, 512);
    watched_desc = after.desc;
    put_watch = 1;

    wait_link_up(5000.0, up);
    rready_check = 0;
    $display("%s: reset %0d core cycles after the doorbell at host_clk phase %0.2f ns, old read %0s, link up with %0d read bursts outstanding",
             case_label, delay, phase,
             (old.record != null && old.record.chunk_list[0].bursts_issued > 0) ? "issued" : "not issued",
             pin_reads_total);
    if (up && pin_reads_total != 0) begin
      board.error($sformatf("%s: db_ready rose after a core reset with %0d read bursts outstanding at the host, but the host link comes up only after outstanding read data is taken and dropped (interface document, Core reset)",
                            case_label, pin_reads_total));

      // The host returns the old data on the new chunk's ARID ahead of the new read, and the new read's beats
      // would overwrite the staging chunk before its put leaves. They are held back 1.6 us, so old data that
      // lands in the new chunk goes out in its put.
      board.settings.slow_read_addr.push_back(after.desc.addr & ~64'h1F);
      board.settings.slow_read_extra_ns = 1600.0;
    end
    release_forgotten_slots();
    #300;
    board.core_reset_released();
    wait_item(after, 5000.0);
    check_completed_ok(after, "the message after the core reset");
    put_watch = 0;
    slot_owner_check = 0;
    wait_quiet(5000.0);
    board.settings.slow_read_addr.delete();
    board.settings.slow_read_extra_ns = 0;
  endtask

  // The first read enters the AR crossing at the last core edge before the logic is in reset when the pin falls
  // four cycles after the doorbell. One cycle earlier the read is never issued.
  task automatic case_crossing_read();
    int  delays[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 4};
    real phases[$] = '{0.25, 0.25, 0.25, 0.25, 0.25, 0.25, 0.25, 0.25, 0.75};
    begin_case("crossing_read");
    put_rule = "so read data from before the core reset landed in the new chunk (interface document, Core reset)";
    foreach (delays[i]) begin
      crossing_read_once(delays[i], phases[i]);
    end
    end_case();
  endtask

  // Core reset while the write of a receive put may be in the AW crossing
  task automatic crossing_write_once(int chunks, int delay, real phase);
    doorbell_item old;
    doorbell_item after;
    longint runs_edge;
    realtime start;
    int old_bursts;
    bit up;
    bit found;
    clear_pin_counts();

    board.settings.write_latency_ns = 100.0;
    wait_core_phase(phase);
    old = post_rx(rx_region(next_msg), 512 * chunks);

    // the first beat of the message's first put
    start = $realtime;
    found = 0;
    while (!found && $realtime < start + 3000.0) begin
      @(posedge core_clk);
      found = net_rx_valid === 1 && net_rx_ready === 1 && net_rx_sop === 1 && net_rx_hdr[7:0] == old.desc.msg;
    end
    if (!found) begin
      board.error("bench: crossing_write: no put to cut");
    end
    repeat (delay) @(posedge core_clk);
    pulse_core_reset(runs_edge);
    after = post_rx(rx_region(next_msg), 1024);

    // every presented burst is finished and answered before the link comes up
    wait_link_up(5000.0, up);
    old_bursts = pin_aw_presented;
    $display("%s: %0d-chunk message, reset %0d cycles after its first put began, link up after %0d of %0d bursts with %0d responses owed",
             case_label, chunks, delay, pin_w_bursts_done, pin_aw_presented, pin_writes_open);
    if (up && pin_w_bursts_done != pin_aw_presented) begin
      board.error($sformatf("%s: host link up after a core reset with %0d of 16 beats of the burst at 0x%016h sent, but the remaining beats of a presented AW go out with WSTRB zero first (interface document, Core reset)",
                            case_label, pin_w_beat,
                            (pin_w_bursts_done < pin_aw_address.size()) ? pin_aw_address[pin_w_bursts_done] : 0));
    end
    if (up && pin_writes_open != 0) begin
      board.error($sformatf("%s: host link up after a core reset with %0d write responses outstanding, which must be taken and dropped first (interface document, Core reset)",
                            case_label, pin_writes_open));
    end
    #300;
    board.core_reset_released();
    wait_item(after, 5000.0);
    check_completed_ok(after, "the receive message after the core reset");

    // Bursts from before the link came up keep at most two strobed beats after the reset, the ones held at the
    // port, and the new buffer holds exactly its own puts.
    for (int b = 0; b < old_bursts && b < pin_strobed_after_reset.size(); b++) begin
      if (pin_strobed_after_reset[b] > 2) begin
        board.error($sformatf("%s: the burst at 0x%016h presented before the link came up has %0d beats with WSTRB set after the core reset, at most 2 allowed (interface document, Core reset)",
                              case_label, pin_aw_address[b], pin_strobed_after_reset[b]));
      end
    end
    foreach (after.puts[k]) begin
      foreach (after.puts[k].beats[j]) begin
        longint unsigned line;
        line = ((after.desc.addr & ~64'h1F) + 512 * longint'(after.puts[k].header.chunk) + 32 * longint'(j)) >> 5;
        if (board.model.memory.read_line(line) !== after.puts[k].beats[j]) begin
          board.error($sformatf("%s: line %0d of chunk %0d of the receive message after the core reset holds other data, so a later burst did not carry only its own data (interface document, Core reset)",
                                case_label, j, after.puts[k].header.chunk));
          break;
        end
      end
    end
    wait_quiet(5000.0);
  endtask

  // The first chunk's AW enters the crossing at the last core edge before the logic is in reset when the pin
  // falls 19 cycles after the first beat of its put. Puts of the cut message that follow the reset find it not
  // valid and set ERRORS bit 3, which is cleared at the end.
  task automatic case_crossing_write();
    int  chunks[$] = '{1, 2, 3, 1, 2, 3, 1, 2, 3, 1};
    int  delays[$] = '{0, 8, 16, 18, 19, 19, 20, 32, 40, 47};
    real phases[$] = '{0.25, 0.75, 0.25, 0.25, 0.25, 0.75, 0.75, 0.25, 0.75, 0.25};
    begin_case("crossing_write");
    foreach (delays[i]) begin
      crossing_write_once(chunks[i], delays[i], phases[i]);
    end
    ring_clear_errors(4'b1000);
    end_case();
  endtask

  // One 64 KB message whose page-crossing chunks start 32 bytes before a page, measured as in the workload run
  task automatic case_split_bubble();
    doorbell_item drain;
    longint cycles;
    longint start_cycles;
    begin_case("split_bubble");
    board.settings.read_latency_ns = 400.0;
    board.settings.ack_delay_min = 500;
    board.settings.ack_delay_max = 500;
    drain = post_tx(tx_region(next_msg) + 64'h0000_0000_0000_01E0, 65536);
    wait_transferred(drain, 4000.0);
    u_peer.watch(drain.record);
    wait_item(drain, 20000.0);
    if (drain.record == null || drain.record.first_put_cycle < 0 || u_peer.watched_read_edge < 0) begin
      board.error("split_bubble: no puts to measure");
    end else begin
      cycles = drain.record.last_put_cycle - drain.record.first_put_cycle + 1;
      start_cycles = drain.record.first_put_cycle - u_peer.watched_read_edge;
      $display("split_bubble: drain %0d cycles, start %0d cycles", cycles, start_cycles);
      if (cycles > 2048) begin
        board.error($sformatf("split_bubble: 64 KB from a source at 0x1E0 modulo 512 drained in %0d core cycles, but drain_cycles is at most 2048 for a 32-byte-aligned source (interface document, Rates and latency)",
                              cycles));
      end
    end
    u_peer.watch(null);
    end_case();
  endtask

// Repair cases (ring_rx)

  // Ring reset of this node alone, with a frame for another node whose header is at ring edge 2 to 7 after release
  // A header at the 5th edge may be lost or forwarded, but never leave as a broken frame.
  task automatic case_ring_straddle();
    for (int edge_index = 2; edge_index <= 7; edge_index++) begin
      ring_frame_t straddling;
      ring_frame_t forwarded;
      ring_frame_t later;
      logic [31:0] words[$];
      logic [31:0] value;
      bit watching;
      bit intact;
      bit ok;

      straddling.header = u_ring.header_of(1, 'h0120, 5);
      straddling.data = 32'h2D39_B529;
      forwarded.header = u_ring.header_of(1, 'h0120, 4);
      forwarded.data = straddling.data;
      repeat (4) @(posedge ring_clk);

      // four ring cycles of reset, the frame, and every word that leaves meanwhile
      watching = 1;
      fork
        begin
          @(negedge ring_clk);
          #0.3;
          ring_rst_n = 0;
          repeat (4) @(posedge ring_clk);
          @(negedge ring_clk);
          #0.3;
          ring_rst_n = 1;
          repeat (edge_index - 1) @(posedge ring_clk);
          @(negedge ring_clk);
          u_ring.send_frame_now(straddling.header, straddling.data);
          repeat (8) @(posedge ring_clk);
          watching = 0;
        end
        while (watching) begin
          @(posedge ring_clk);
          if (ring_out_valid === 1) begin
            words.push_back(ring_out_data);
          end
        end
      join

      intact = words.size() == 2 && words[0] == forwarded.header && words[1] == forwarded.data;
      if (edge_index <= 4 && words.size() != 0) begin
        board.error($sformatf("ring_straddle: frame with its header at ring edge %0d after ring_rst_n rose left %0d word(s) on ring_out, the first 0x%08h; a frame that arrives in a ring reset or is cut by it must be lost",
                              edge_index, words.size(), words[0]));
      end else if (edge_index == 5 && words.size() != 0 && !intact) begin
        board.error($sformatf("ring_straddle: frame with its header at ring edge 5 after ring_rst_n rose left %0d word(s) on ring_out, the first 0x%08h; it must be lost or forwarded whole",
                              words.size(), words[0]));
      end else if (edge_index >= 6 && !intact) begin
        board.error($sformatf("ring_straddle: frame with its header at ring edge %0d after ring_rst_n rose was not forwarded as 0x%08h 0x%08h (%0d words left); frames from the sixth edge on are handled normally",
                              edge_index, forwarded.header, forwarded.data, words.size()));
      end
      #0.01;
      u_ring.frames_out.delete();

      // a frame for another node, then a read of this node
      later.header = u_ring.header_of(0, 'h0200 + 4 * edge_index, 2);
      later.data = 32'h5A00_0000 | 32'(edge_index);
      u_ring.forwards_expected.push_back(later);
      u_ring.send_frame(u_ring.header_of(0, 'h0200 + 4 * edge_index, 3), later.data);
      u_ring.send_frame(u_ring.header_of(0, REG_ID, 0), 32'h0);
      u_ring.transfers++;
      u_ring.wait_response(u_ring.header_of(0, REG_ID, 0), value, ok, 34);
      if (!ok) begin
        board.error($sformatf("ring_straddle: no response to a read of ID sent after the frame at ring edge %0d; later frames must be handled normally",
                              edge_index));
      end else if (value != 32'h5256_0100) begin
        board.error($sformatf("ring_straddle: ID reads 0x%08h after the frame at ring edge %0d", value, edge_index));
      end
      repeat (6) @(posedge ring_clk);
      #0.01;
      while (u_ring.frames_out.size() > 0) begin
        u_ring.check_other_frame(u_ring.frames_out.pop_front());
      end
      if (u_ring.forwards_expected.size() != 0) begin
        board.error($sformatf("ring_straddle: frame 0x%08h 0x%08h for another node, sent after the frame at ring edge %0d, was not forwarded intact",
                              later.header, later.data, edge_index));
      end
      u_ring.forwards_expected.delete();
    end
  endtask

  // Ring writes whose data word is on ring_in 0.1 to 5.8 ns before a core reset of four cycles
  task automatic case_ring_write_reset();
    real delays[$] = '{0.1, 1.0, 1.9, 2.9, 3.8, 4.8, 5.8, 0.1, 1.5, 2.9, 4.4, 5.8};
    foreach (delays[i]) begin
      int address;
      string name;
      logic [31:0] value;
      logic [31:0] answer;
      logic [31:0] attr_read;
      logic [31:0] control_read;
      bit data_seen;
      realtime start;

      address = (i < 7) ? REG_AXI_ATTR : REG_CONTROL;
      name = (i < 7) ? "AXI_ATTR" : "CONTROL";
      value = (i < 7) ? 32'h0000_1234 : 32'h0000_0001;

      // the write, and the core reset timed from its data word
      fork
        u_ring.access(1, address, value, answer, 200, 0);
        begin
          data_seen = 0;
          while (!data_seen) begin
            @(posedge ring_clk);
            data_seen = ring_in_valid === 1 && ring_in_data === value;
          end
          #(delays[i]);
          core_rst_n = 0;
          #(4.0 * core_period_ns + 0.05);
          core_rst_n = 1;
        end
      join

      // the link comes back, then both registers hold their reset values
      start = $realtime;
      while (db_ready !== 1 && $realtime < start + 5000.0) begin
        @(posedge core_clk);
      end
      if (db_ready !== 1) begin
        board.error("ring_write_reset: host link not up 5 us after a core reset of four cycles");
      end
      board.core_reset_released();
      u_ring.read(REG_AXI_ATTR, attr_read);
      u_ring.read(REG_CONTROL, control_read);
      $display("ring_write_reset: %s write of 0x%08h, core reset %0.1f ns after its data word: AXI_ATTR 0x%08h, CONTROL 0x%08h",
               name, value, delays[i], attr_read, control_read);
      if (attr_read != 32'h0000_0303 || control_read != 32'h0000_0003) begin
        board.error($sformatf("ring_write_reset: %s write of 0x%08h with its data word on ring_in %0.1f ns before core_rst_n fell left AXI_ATTR 0x%08h and CONTROL 0x%08h, expected the reset values 0x00000303 and 0x00000003; a ring write pending at a core reset is answered but not performed",
                              name, value, delays[i], attr_read, control_read));
        u_ring.write(REG_AXI_ATTR, 32'h0000_0303);
        u_ring.write(REG_CONTROL, 32'h0000_0003);
      end
    end

    // an ordinary write afterwards is performed
    ring_write_axi_attr(32'h0000_1234);
    u_ring.expect_read(REG_AXI_ATTR, 32'h0000_1234);
    ring_write_axi_attr(32'h0000_0303);
    wait_quiet(5000.0);
  endtask

  // rx_enable cleared while 16-beat receive puts are taken at one beat per cycle
  task automatic case_rx_disable_put();
    for (int round = 0; round < 3; round++) begin
      doorbell_item item;
      realtime start;
      realtime answered;
      bit enabling;
      logic [31:0] status;
      bit watching;
      bit open;
      bit open_at_enable;
      int put_beats;
      int inside_low;
      int first_low_beat;
      int late_sops;
      int held_cycles;
      int beats_before;

      item = post_rx(rx_region(next_msg), 16384);
      answered = -1.0;
      enabling = 0;
      watching = 1;
      open = 0;
      open_at_enable = 0;
      put_beats = 0;
      inside_low = 0;
      first_low_beat = -1;
      late_sops = 0;
      held_cycles = 0;
      fork
        begin
          wait_transferred(item, 2000.0);
          beats_before = u_peer.rx_beats_sent;
          start = $realtime;
          while (u_peer.rx_beats_sent < beats_before + 40 + 23 * round && $realtime < start + 2000.0) begin
            @(posedge core_clk);
          end
          ring_write_control(32'h0000_0001);
          answered = $realtime;

          // receive idle once the put in hand is written and acknowledged
          repeat (500) @(posedge core_clk);
          u_ring.read(REG_STATUS, status);
          if (status[0] !== 1 || status[2] !== 1) begin
            board.error($sformatf("rx_disable_put: STATUS reads 0x%08h while rx_enable is clear and no put is taken; host link up (bit 0) and receive idle (bit 2) must be 1",
                                  status));
          end
          repeat (400) @(posedge core_clk);
          open_at_enable = open;
          enabling = 1;
          ring_write_control(32'h0000_0003);
          watching = 0;
        end
        while (watching) begin
          @(posedge core_clk);
          if (net_rx_valid === 1 && net_rx_ready !== 1) begin
            if (open) begin
              inside_low++;
              if (first_low_beat < 0) begin
                first_low_beat = put_beats + 1;
              end
            end else if (answered > 0 && !enabling && net_rx_sop === 1) begin
              held_cycles++;
            end
          end
          if (net_rx_valid === 1 && net_rx_ready === 1) begin
            if (net_rx_sop === 1) begin
              late_sops += (answered > 0 && !enabling);
              open = 1;
              put_beats = 0;
            end
            put_beats++;
            if (net_rx_eop === 1) begin
              open = 0;
            end
          end
        end
      join

      if (inside_low > 0) begin
        board.error($sformatf("rx_disable_put: net_rx_ready low for %0d cycles inside a put, first at beat %0d of 16, after CONTROL was written with 1; the put in hand must be taken to its last beat",
                              inside_low, first_low_beat));
      end
      if (open_at_enable) begin
        board.error("rx_disable_put: the put in hand when rx_enable was cleared had not reached its last beat when CONTROL was written with 3");
      end
      if (late_sops > 0) begin
        board.error($sformatf("rx_disable_put: %0d puts started after the response of the CONTROL write that cleared rx_enable; net_rx_ready must be low from the next net_rx_sop until the bit is set again",
                              late_sops));
      end
      if (held_cycles < 700) begin
        board.error($sformatf("rx_disable_put: the next put waited at net_rx_sop for only %0d cycles while rx_enable was clear",
                              held_cycles));
      end
      $display("rx_disable_put: round %0d, next put held %0d cycles at its first beat, %0d cycles low inside a put",
               round, held_cycles, inside_low);

      // the rest of the message once the bit is set again
      wait_item(item, 5000.0);
      if (item.record == null || item.record.completion_status != STATUS_OK) begin
        board.error("rx_disable_put: receive message did not complete with status 0 after CONTROL was written with 3");
      end
    end
    wait_quiet(5000.0);
  endtask

  // Receive put cut after k beats by the sender's notice put, as at the sender's core reset
  // A cut put does not start its message, so after a cut chunk 0 the notice leaves the message waiting, and the
  // sender's next life feeds it again from chunk 0.
  task automatic case_rx_cut_put();
    int cut_beats[$] = '{1, 6, 15, 9};
    int cut_chunks[$] = '{0, 0, 0, 1};
    foreach (cut_beats[variant]) begin
      doorbell_item item;
      rx_put_job cut;
      rx_put_job notice;
      longint unsigned cut_address;
      realtime start;
      int beats;
      int chunk;
      int written;
      int acknowledged;
      bit watching;
      bit cut_done;
      string outcome;

      beats = cut_beats[variant];
      chunk = cut_chunks[variant];
      item = post_rx(rx_region(next_msg), 1536);
      cut = item.puts[chunk];
      while (item.puts.size() > chunk + 1) begin
        void'(item.puts.pop_back());
      end
      notice = new();
      notice.beats.push_back({8{32'hC0DE_0000 | 32'(variant)}});
      item.puts.push_back(notice);
      cut_address = (item.desc.addr & ~64'h1F) + 64'(512 * chunk);
      wait_transferred(item, 2000.0);
      if (item.record == null) begin
        board.error("rx_cut_put: receive doorbell refused");
        continue;
      end

      // cut the put, then watch AW and net_rx_ack until the notice walk is over
      written = 0;
      acknowledged = 0;
      watching = 1;
      cut_done = 0;
      fork
        begin
          start = $realtime;
          while (!cut_done && $realtime < start + 3000.0) begin
            @(posedge core_clk);
            #0.1;
            if (u_peer.rx_current == cut && u_peer.rx_presented && u_peer.rx_beat == beats - 1) begin
              while (cut.beats.size() > beats) begin
                void'(cut.beats.pop_back());
              end
              cut_done = 1;
            end
          end
          if (!cut_done) begin
            board.error("bench: rx_cut_put: the put to cut was never presented");
          end
          while (!u_peer.rx_idle() && $realtime < start + 5000.0) begin
            @(posedge core_clk);
          end
          repeat (700) @(posedge core_clk);
          watching = 0;
        end
        while (watching) begin
          @(posedge host_clk);
          if (axi_awvalid === 1 && axi_awready === 1 && axi_awaddr >= cut_address && axi_awaddr < cut_address + 512)
          begin
            written++;
            board.error($sformatf("rx_cut_put: put of chunk %0d cut after %0d of 16 beats by a new net_rx_sop was written to host memory (AW at 0x%016h, %0d beats); a cut put must be dropped",
                                  chunk, beats, axi_awaddr, int'(axi_awlen) + 1));
          end
        end
        while (watching) begin
          ack_t ack;
          @(posedge core_clk);
          ack = ack_t'(net_rx_ack_data);
          if (net_rx_ack_valid === 1 && net_rx_ack_ready === 1 && ack.bytes != 0 && ack.slot == cut.header.slot &&
              ack.gen == cut.header.gen) begin
            acknowledged++;
            board.error($sformatf("rx_cut_put: put of chunk %0d cut after %0d of 16 beats by a new net_rx_sop was acknowledged (0x%08h); a cut put must not be acknowledged",
                                  chunk, beats, net_rx_ack_data));
          end
        end
      join

      // ended by the notice, or left waiting for the sender's next life
      if (item.record.completed && chunk == 0) begin
        outcome = "ended by the notice";
        board.error($sformatf("rx_cut_put: receive message with chunk 0 cut after %0d beats was ended by the notice put; a cut put does not start its message, which must be left waiting",
                              beats));
      end else if (item.record.completed) begin
        outcome = "ended by the notice";
        if (item.record.completion_status != STATUS_PEER_ERROR) begin
          board.error($sformatf("rx_cut_put: receive message with chunk %0d cut after %0d beats was ended by the notice put with status %0d, expected 3",
                                chunk, beats, item.record.completion_status));
        end
      end else if (chunk > 0) begin
        outcome = "not ended";
        board.error($sformatf("rx_cut_put: receive message with chunk 0 written and chunk %0d cut after %0d beats was not ended by the notice put",
                              chunk, beats));
      end else begin
        outcome = "left waiting, fed again";
        for (int k = 0; k < 3; k++) begin
          rx_put_job job;
          job = make_rx_put(int'(item.desc.msg), k, 512, k == 2);
          job.not_before = $realtime;
          rx_jobs.push_back(job);
        end
        wait_item(item, 3000.0);
        if (item.record.completion_status != STATUS_OK) begin
          board.error($sformatf("rx_cut_put: receive message left waiting by the notice put after a cut chunk 0 did not complete with status 0 when fed again (status %0d)",
                                item.record.completion_status));
        end
      end
      $display("rx_cut_put: chunk %0d cut after %0d beats, %0d writes and %0d acknowledgments of it, message %s",
               chunk, beats, written, acknowledged, outcome);
    end
    wait_quiet(5000.0);
  endtask

  // Notice put over started receive messages spread across the message numbers
  // The notice walk passes all 256 numbers, and each started message, whatever its number, must end with status 3.
  task automatic case_notice_ends_started();
    int numbers[$] = '{0, 1, 33, 90, 128, 165, 222, 255};
    doorbell_item items[$];
    rx_put_job notice;
    realtime start;

    foreach (numbers[i]) begin
      doorbell_item item;
      if (items_by_msg[numbers[i]] != null && !items_by_msg[numbers[i]].finished()) begin
        board.error($sformatf("bench: notice_ends_started: message %0d is still in use", numbers[i]));
        return;
      end
      item = post_rx(rx_region(numbers[i]), 1536, numbers[i]);
      while (item.puts.size() > 1) begin
        void'(item.puts.pop_back());
      end
      items.push_back(item);
    end

    // every message has taken its chunk 0, then the notice
    start = $realtime;
    while (!(doorbells.size() == 0 && u_software.idle() && rx_jobs.size() == 0 && u_peer.rx_idle() &&
             board.rx_puts.size() == 0) && $realtime < start + 5000.0) begin
      @(posedge core_clk);
    end
    notice = new();
    notice.beats.push_back({8{32'hC0DE_0100}});
    notice.not_before = $realtime;
    rx_jobs.push_back(notice);
    wait_quiet(5000.0);

    foreach (items[i]) begin
      if (items[i].record == null || !items[i].record.completed ||
          items[i].record.completion_status != STATUS_PEER_ERROR) begin
        board.error($sformatf("notice_ends_started: started receive message %0d was not ended with status 3 by the notice put (interface document, Reset notice put)",
                              numbers[i]));
      end
    end
  endtask

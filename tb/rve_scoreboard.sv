`timescale 1ns/1ps

// Scoreboard and run settings shared by the bus-functional models of the testbench
package rve_scoreboard_pkg;

  import rve_ref_model_pkg::*;

  localparam int SLOT_FREE = 0;
  localparam int SLOT_READING = 1;
  localparam int SLOT_SENT = 2;
  localparam int SLOT_UNKNOWN = 3;

  // The host side must stop issuing within this time of a core reset (a synchronizer and a port register).
  localparam real RESET_NOTICE_NS = 8.0;

  // A host reset reaches the core domain's link some cycles after its pin falls
  localparam real HOST_NOTICE_NS = 16.0;

  localparam int ACK_DELIVER = 0;
  localparam int ACK_DROP = 1;

  localparam int READY_ALWAYS = 0;
  localparam int READY_PORT_RATE = 1;
  localparam int READY_RANDOM = 2;

  typedef struct {
    logic [31:0] header;
    logic [31:0] data;
  } ring_frame_t;

  // Knobs that the models read every cycle
  class rve_settings;
    // host memory
    real read_latency_ns;
    real write_latency_ns;
    int  read_jitter_ns;
    int  axi_ready_percent;
    int  r_gap_percent;
    bit  r_reorder;
    bit  r_interleave_once;
    int  b_gap_percent;
    longint unsigned read_error_addr[$];
    longint unsigned slow_read_addr[$];
    real slow_read_extra_ns;
    longint unsigned read_after_other_addr[$];
    longint unsigned write_error_addr[$];

    // transmit side of the peer
    int  tx_ready_mode;
    int  tx_ready_percent;
    int  ack_delay_min;
    int  ack_delay_max;
    int  ack_late_percent;
    int  ack_late_delay;
    int  ack_duplicate_percent;
    int  ack_stale_percent;
    int  ack_valid_gap_percent;
    int  error_ack_peer_msg;
    int  error_ack_chunk;

    // receive side of the peer
    int  rx_valid_percent;
    int  rx_ack_ready_percent;

    // software side
    int  cq_ready_percent;
    int  cq_ready_period;

    function new();
      read_latency_ns = 400.0;
      write_latency_ns = 100.0;
      read_jitter_ns = 0;
      axi_ready_percent = 100;
      r_gap_percent = 0;
      r_reorder = 1;
      r_interleave_once = 0;
      slow_read_extra_ns = 0;
      b_gap_percent = 0;
      tx_ready_mode = READY_ALWAYS;
      tx_ready_percent = 100;
      ack_delay_min = 8;
      ack_delay_max = 200;
      ack_late_percent = 0;
      ack_late_delay = 1200;
      ack_duplicate_percent = 0;
      ack_stale_percent = 0;
      ack_valid_gap_percent = 0;
      error_ack_peer_msg = -1;
      error_ack_chunk = -1;
      rx_valid_percent = 100;
      rx_ack_ready_percent = 100;
      cq_ready_percent = 100;
      cq_ready_period = 0;
    endfunction
  endclass

  class tx_chunk_record;
    int index;
    int bytes;
    burst_t bursts[$];
    int bursts_issued;
    int slot;
    int beats_expected;
    int beats_returned;
    realtime last_beat_time;
    bit read_error;
    bit put_seen;
    bit put_gen;
    bit acked;

    function new(int chunk_index, int chunk_bytes);
      index = chunk_index;
      bytes = chunk_bytes;
      bursts_issued = 0;
      slot = -1;
      beats_expected = 0;
      beats_returned = 0;
      last_beat_time = 0;
      read_error = 0;
      put_seen = 0;
      put_gen = 0;
      acked = 0;
    endfunction
  endclass

  typedef class rx_put_record;

  class message_record;
    descriptor_t desc;
    bit receive;
    int chunks;
    bit active;
    bit forgotten;
    realtime doorbell_time;
    realtime forgotten_time;

    // transmit
    tx_chunk_record chunk_list[$];
    int next_read_chunk;
    int next_read_burst;
    int next_put;
    int failed_chunk;
    bit must_fail;
    bit may_fail;
    realtime stop_reads_time;
    bit peer_error;
    realtime first_read_time;
    longint first_put_cycle;
    longint last_put_cycle;
    bit latency_probe;
    bit abort_put_seen;
    bit lost_at_peer;

    // receive
    int rx_puts;
    bit rx_last_seen;
    int rx_total_bytes;
    int rx_error_acks;
    rx_put_record rx_put_list[$];
    bit rx_aborted;

    // completion
    bit completed;
    int completion_status;
    bit undefined;

    function new();
      desc = '0;
      receive = 0;
      chunks = 0;
      active = 0;
      forgotten = 0;
      doorbell_time = 0;
      forgotten_time = 0;
      next_read_chunk = 0;
      next_read_burst = 0;
      next_put = 0;
      failed_chunk = -1;
      must_fail = 0;
      may_fail = 0;
      stop_reads_time = 0;
      peer_error = 0;
      first_read_time = -1;
      first_put_cycle = -1;
      last_put_cycle = -1;
      latency_probe = 0;
      abort_put_seen = 0;
      lost_at_peer = 0;
      rx_puts = 0;
      rx_aborted = 0;
      rx_last_seen = 0;
      rx_total_bytes = 0;
      rx_error_acks = 0;
      completed = 0;
      completion_status = -1;
      undefined = 0;
    endfunction
  endclass

  class rx_burst_record;
    write_burst_t burst;
    rx_put_record owner;
    bit received;
    bit responded;
    int response;
    realtime response_time;

    function new();
      owner = null;
      received = 0;
      responded = 0;
      response = 0;
      response_time = 0;
    endfunction
  endclass

  class rx_put_record;
    put_header_t header;
    message_record message;
    rx_burst_record bursts[$];
    bit forgotten;
    bit host_reset_affected;

    function new();
      header = '0;
      message = null;
      forgotten = 0;
      host_reset_affected = 0;
    endfunction

    function automatic bit writes_done();
      foreach (bursts[i]) begin
        if (!bursts[i].responded) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function automatic bit writes_ok();
      foreach (bursts[i]) begin
        if (!bursts[i].responded || bursts[i].response != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

  class rve_scoreboard;
    rve_ref_model model;
    rve_settings settings;

    int error_count;
    int core_reset_epoch;
    realtime core_reset_time;
    realtime host_reset_time;
    bit host_reset_seen;
    bit core_reset_seen;

    // registers as the bench expects them
    bit tx_enable;
    logic [31:0] axi_attr;
    int tx_done_count;
    int rx_done_count;
    int ack_dropped_count;
    logic [3:0] errors_must;
    logic [3:0] errors_may;

    // message state
    message_record valid_messages[int];
    message_record tx_by_peer[int];
    message_record tx_active[$];
    message_record all_messages[$];
    completion_t refusals[$];

    // transmit chunk slots
    int slot_state[64];
    tx_chunk_record slot_chunk[64];
    message_record slot_message[64];
    bit slot_gen_known[64];
    bit slot_last_gen[64];
    int outstanding_chunk_reads;
    int most_outstanding_reads;

    // receive puts in arrival order, and their bursts by address
    rx_put_record rx_puts[$];
    rx_burst_record write_expect[longint unsigned][$];
    rx_burst_record write_handles[int];
    int write_handle_next;

    // reset notices
    // The peer frees its slots for unacknowledged puts only with the notice that follows a core reset here.
    bit notice_expected;
    int notices_taken;
    int puts_held_at_reset;
    // the peer's own core reset, seen by the engine as a notice on net_tx_ack
    bit lose_next_put;
    int puts_lost_at_peer;
    int abort_puts_seen;
    // The receiver ends the messages that this engine had started to feed only with the notice put.
    bit notice_put_expected;
    int notice_puts_seen;
    int rx_ended_by_notice;

    // figures
    realtime latency_limit_ns;
    int latency_checks;
    real latency_worst_ns;

    // counters for the report
    int puts_checked;
    int tx_acks_delivered;
    int rx_acks_checked;
    int completions_checked;
    int write_bursts_checked;
    int read_bursts_checked;

    function new();
      model = new();
      settings = new();
      error_count = 0;
      core_reset_time = -1;
      host_reset_time = -1;
      host_reset_seen = 0;
      core_reset_seen = 0;
      verbose = 0;
      tx_disable_time = 0;
      tx_enable_allowance = 200.0;
      write_handle_next = 0;
      latency_limit_ns = 0;
      latency_checks = 0;
      latency_worst_ns = 0;
      puts_checked = 0;
      tx_acks_delivered = 0;
      rx_acks_checked = 0;
      completions_checked = 0;
      write_bursts_checked = 0;
      read_bursts_checked = 0;
      most_outstanding_reads = 0;
      notice_expected = 0;
      notices_taken = 0;
      puts_held_at_reset = 0;
      lose_next_put = 0;
      puts_lost_at_peer = 0;
      abort_puts_seen = 0;
      notice_put_expected = 0;
      notice_puts_seen = 0;
      rx_ended_by_notice = 0;
      reset_core_state();
      for (int s = 0; s < 64; s++) begin
        slot_gen_known[s] = 0;
        slot_last_gen[s] = 0;
      end
    endfunction

    // Until the start-up reset has reached the logic, the ports carry the
    // flops' power-up state, which the interface leaves undefined.
    bit ports_defined = 0;
    int errors_before_reset = 0;

    function automatic void error(string text);
      if (!ports_defined) begin
        errors_before_reset++;
        $display("NOTE %0.3f ns: before the start-up reset took effect: %s", $realtime, text);
        return;
      end
      error_count++;
      if (error_count <= 40) begin
        $display("ERROR %0.3f ns: %s", $realtime, text);
      end else if (error_count == 41) begin
        $display("ERROR further errors not printed");
      end
    endfunction

    bit verbose;

    function automatic void note(string text);
      if (verbose) begin
        $display("%0.3f ns: %s", $realtime, text);
      end
    endfunction

    function automatic string describe(message_record message);
      return $sformatf("%s msg %0d tag 0x%04h", message.receive ? "rx" : "tx", message.desc.msg, message.desc.tag);
    endfunction

    // State that a core reset returns to its reset value
    function automatic void reset_core_state();
      tx_enable = 1;
      axi_attr = 32'h0000_0303;
      tx_done_count = 0;
      rx_done_count = 0;
      ack_dropped_count = 0;
      errors_must = '0;
      errors_may = '0;
      outstanding_chunk_reads = 0;
      for (int s = 0; s < 64; s++) begin
        slot_state[s] = SLOT_FREE;
        slot_chunk[s] = null;
        slot_message[s] = null;
      end
    endfunction

    // Doorbells
    function automatic bit refused(descriptor_t desc);
      return desc.length == 0 || valid_messages.exists(int'(desc.msg)) || (desc.dir == 0 && !tx_enable);
    endfunction

    function automatic message_record doorbell_transferred(descriptor_t desc, realtime now, bit probe);
      message_record message;
      burst_t bursts[$];
      note($sformatf("doorbell msg %0d dir %0d length %0d addr 0x%016h", desc.msg, desc.dir, desc.length, desc.addr));
      if (refused(desc)) begin
        refusals.push_back(model.completion(desc, STATUS_REFUSED, 0));
        return null;
      end
      message = new();
      message.desc = desc;
      message.receive = desc.dir;
      message.chunks = model.chunk_count(int'(desc.length));
      message.active = 1;
      message.doorbell_time = now;
      message.latency_probe = probe;
      valid_messages[int'(desc.msg)] = message;
      all_messages.push_back(message);
      if (!desc.dir) begin
        if (tx_by_peer.exists(int'(desc.peer_msg))) begin
          error($sformatf("bench: peer_msg %0d used twice", desc.peer_msg));
        end
        tx_by_peer[int'(desc.peer_msg)] = message;
        tx_active.push_back(message);
        if (host_reset_seen && now < host_reset_time + HOST_NOTICE_NS) begin
          message.may_fail = 1;
        end
        for (int k = 0; k < message.chunks; k++) begin
          tx_chunk_record chunk;
          chunk = new(k, model.chunk_bytes(int'(desc.length), k));
          bursts.delete();
          model.read_bursts(desc, k, bursts);
          chunk.bursts = bursts;
          foreach (bursts[b]) begin
            chunk.beats_expected += bursts[b].beats;
          end
          message.chunk_list.push_back(chunk);
        end
      end
      return message;
    endfunction

    // Reads
    function automatic void read_request(int id, longint unsigned addr, int len, int cache, int prot,
                                         realtime now, realtime valid_rise);
      message_record message;
      tx_chunk_record chunk;
      burst_t expected;
      read_bursts_checked++;
      note($sformatf("AR id %0d addr 0x%016h len %0d", id, addr, len));
      if (cache != int'(axi_attr[3:0]) || prot != int'(axi_attr[6:4])) begin
        error($sformatf("AR cache %0d prot %0d, AXI_ATTR gives %0d %0d", cache, prot, axi_attr[3:0], axi_attr[6:4]));
      end
      message = null;
      foreach (tx_active[i]) begin
        message_record candidate;
        candidate = tx_active[i];
        if (candidate.next_read_chunk < candidate.chunks) begin
          expected = candidate.chunk_list[candidate.next_read_chunk].bursts[candidate.next_read_burst];
          if (expected.addr == addr && expected.beats == len + 1) begin
            message = candidate;
            break;
          end
        end
      end
      if (message == null) begin
        error($sformatf("AR id %0d addr 0x%016h len %0d matches no expected read", id, addr, len));
        return;
      end
      chunk = message.chunk_list[message.next_read_chunk];

      // reads after the message was stopped
      if (message.forgotten && valid_rise > message.forgotten_time + RESET_NOTICE_NS) begin
        error($sformatf("AR for %s after a core reset forgot it", describe(message)));
      end
      if (message.failed_chunk >= 0 && now > message.stop_reads_time) begin
        error($sformatf("AR for chunk %0d of %s after its read error", chunk.index, describe(message)));
      end
      if (message.must_fail && host_reset_seen && now > host_reset_time) begin
        error($sformatf("AR for chunk %0d of %s, aborted by the host reset", chunk.index, describe(message)));
      end
      if (!message.receive && !message.forgotten && !tx_enable_at(now)) begin
        error($sformatf("AR for %s while tx_enable is clear", describe(message)));
      end

      if (message.next_read_burst == 0) begin
        if (slot_state[id] == SLOT_SENT || slot_state[id] == SLOT_READING && !discarded(id)) begin
          error($sformatf("AR on slot %0d, which still holds chunk %0d", id,
                          slot_chunk[id] == null ? -1 : slot_chunk[id].index));
        end
        slot_state[id] = SLOT_READING;
        slot_chunk[id] = chunk;
        slot_message[id] = message;
        chunk.slot = id;
        outstanding_chunk_reads++;
        if (outstanding_chunk_reads > most_outstanding_reads) begin
          most_outstanding_reads = outstanding_chunk_reads;
        end
        if (outstanding_chunk_reads > 32) begin
          error($sformatf("%0d chunks have reads outstanding", outstanding_chunk_reads));
        end
        if (message.next_read_chunk == 0 && message.latency_probe) begin
          check_doorbell_latency(message, valid_rise);
        end
      end else if (chunk.slot != id) begin
        error($sformatf("second burst of chunk %0d of %s on ARID %0d, first on %0d", chunk.index, describe(message),
                        id, chunk.slot));
      end
      chunk.bursts_issued++;
      message.next_read_burst++;
      if (message.next_read_burst == chunk.bursts.size()) begin
        message.next_read_burst = 0;
        message.next_read_chunk++;
      end
    endfunction

    // A slot whose chunk belongs to a failed message may be freed without a put
    function automatic bit discarded(int id);
      message_record owner;
      owner = slot_message[id];
      if (owner == null || slot_chunk[id] == null) begin
        return 0;
      end
      if (slot_chunk[id].beats_returned < slot_chunk[id].beats_expected && !host_reset_seen) begin
        return 0;
      end
      return (owner.must_fail || owner.may_fail || owner.failed_chunk >= 0 || owner.undefined) &&
             !slot_chunk[id].put_seen;
    endfunction

    // tx_enable history, so a read formed before a CONTROL write is not blamed
    realtime tx_disable_time;
    realtime tx_enable_allowance;
    function automatic bit tx_enable_at(realtime now);
      if (tx_enable) begin
        return 1;
      end
      return now < tx_disable_time + tx_enable_allowance;
    endfunction

    function automatic void check_doorbell_latency(message_record message, realtime valid_rise);
      real latency;
      latency = valid_rise - message.doorbell_time;
      latency_checks++;
      if (latency > latency_worst_ns) begin
        latency_worst_ns = latency;
      end
      $display("doorbell to ARVALID %0.3f ns for %s (limit %0.3f ns)", latency, describe(message), latency_limit_ns);
      if (latency > latency_limit_ns) begin
        error($sformatf("doorbell to ARVALID %0.3f ns for %s, limit %0.3f ns", latency, describe(message),
                        latency_limit_ns));
      end
    endfunction

    // One R beat as the host presented it and the engine took it
    function automatic void read_beat(int id, int resp, realtime now);
      tx_chunk_record chunk;
      message_record message;
      chunk = slot_chunk[id];
      message = slot_message[id];
      if (chunk == null || message == null) begin
        return;
      end
      if (message.first_read_time < 0) begin
        message.first_read_time = now;
      end
      chunk.beats_returned++;
      chunk.last_beat_time = now;
      if (chunk.beats_returned == chunk.beats_expected) begin
        note($sformatf("read data of chunk %0d of %s complete on ARID %0d", chunk.index, describe(message), id));
      end
      if (resp != 0 && !chunk.read_error) begin
        chunk.read_error = 1;
        errors_must[0] = 1;
        if (!message.forgotten) begin
          message.must_fail = 1;
          if (message.failed_chunk < 0 || chunk.index < message.failed_chunk) begin
            message.failed_chunk = chunk.index;
            message.stop_reads_time = now + 60.0;
          end
        end
      end
      if (chunk.beats_returned == chunk.beats_expected) begin
        outstanding_chunk_reads--;
        if (chunk.read_error && slot_state[id] == SLOT_READING) begin
          slot_state[id] = SLOT_UNKNOWN;
        end
      end
    endfunction

    // Transmit puts
    // Returns 1 when the peer is to acknowledge the put
    function automatic bit put_received(put_header_t header, logic [255:0] beats[$], longint first_cycle,
                                        longint last_cycle);
      message_record message;
      tx_chunk_record chunk;
      put_header_t expected;
      logic [255:0] expected_beats[$];
      int bytes;
      bit lost;
      puts_checked++;
      note($sformatf("put msg %0d chunk %0d slot %0d gen %0d bytes %0d last %0d", header.msg, header.chunk,
                     header.slot, header.gen, header.bytes, header.last));
      if (model.is_reset_notice_put(header)) begin
        notice_put_received(header, beats.size());
        return 0;
      end
      if (notice_put_expected) begin
        error($sformatf("put msg %0d chunk %0d ahead of the reset notice put", header.msg, header.chunk));
        notice_put_expected = 0;
      end
      if (model.is_abort_put(header)) begin
        abort_put_received(header, beats.size());
        return 0;
      end
      lost = lose_next_put;
      lose_next_put = 0;
      if (!tx_by_peer.exists(int'(header.msg))) begin
        error($sformatf("put for peer msg %0d chunk %0d, no transmit message active", header.msg, header.chunk));
        return 0;
      end
      message = tx_by_peer[int'(header.msg)];
      if (message.abort_put_seen) begin
        error($sformatf("put chunk %0d for %s after its abort put", header.chunk, describe(message)));
        return 0;
      end
      if (message.next_put >= message.chunks) begin
        error($sformatf("put chunk %0d for %s after all its chunks", header.chunk, describe(message)));
        return 0;
      end
      chunk = message.chunk_list[message.next_put];
      if (message.undefined) begin
        accept_put(message, chunk, header, first_cycle, last_cycle);
        return 1;
      end
      expected = model.put_header(message.desc, message.next_put);
      if (header.chunk != expected.chunk) begin
        error($sformatf("put chunk %0d for %s, expected chunk %0d", header.chunk, describe(message), expected.chunk));
        return 1;
      end
      if (header.last != expected.last || header.bytes != expected.bytes || header.zero != 0) begin
        error($sformatf("put header 0x%016h for chunk %0d of %s: last %0d bytes %0d expected", header, chunk.index,
                        describe(message), expected.last, expected.bytes));
      end
      bytes = int'(expected.bytes);
      if (beats.size() != model.beat_count(bytes)) begin
        error($sformatf("put for chunk %0d of %s has %0d beats, expected %0d", chunk.index, describe(message),
                        beats.size(), model.beat_count(bytes)));
      end
      model.put_beats(message.desc, chunk.index, expected_beats);
      foreach (expected_beats[j]) begin
        logic [255:0] mask;
        mask = '0;
        for (int i = 0; i < 32; i++) begin
          if (32 * j + i < bytes) begin
            mask[8*i +: 8] = 8'hFF;
          end
        end
        if (j < beats.size() && ((beats[j] ^ expected_beats[j]) & mask) != 0) begin
          error($sformatf("put data of chunk %0d of %s wrong in beat %0d", chunk.index, describe(message), j));
          $display("  got      %h", beats[j]);
          $display("  expected %h", expected_beats[j] & mask);
          break;
        end
      end
      if (chunk.slot < 0 || chunk.beats_returned < chunk.beats_expected) begin
        error($sformatf("put for chunk %0d of %s before all its read data returned", chunk.index, describe(message)));
      end
      if (chunk.read_error) begin
        error($sformatf("put for chunk %0d of %s, whose read failed", chunk.index, describe(message)));
      end
      if (message.failed_chunk >= 0 && chunk.index > message.failed_chunk) begin
        error($sformatf("put for chunk %0d of %s after failed chunk %0d", chunk.index, describe(message),
                        message.failed_chunk));
      end
      if (int'(header.slot) != chunk.slot) begin
        error($sformatf("put for chunk %0d of %s names slot %0d, read on ARID %0d", chunk.index, describe(message),
                        header.slot, chunk.slot));
      end else begin
        // Consecutive puts of a slot alternate, however many aborted uses lie between, so that a duplicate of
        // the older one is still dropped.
        if (slot_gen_known[chunk.slot] && header.gen == slot_last_gen[chunk.slot]) begin
          error($sformatf("put on slot %0d has gen %0d, as did the put before it", chunk.slot, header.gen));
        end
      end
      accept_put(message, chunk, header, first_cycle, last_cycle);

      // The put was open at the port when the peer's reset notice came, so the peer lost its first beats.
      if (lost) begin
        note($sformatf("put for chunk %0d of %s lost at the peer", chunk.index, describe(message)));
        free_for_notice(int'(header.slot));
        return 0;
      end
      return 1;
    endfunction

    // The first put after every core reset, power-up included, is the all-zero notice put.
    function automatic void notice_put_received(put_header_t header, int beats);
      notice_puts_seen++;
      note("reset notice put");
      if (header != '0 || beats != 1) begin
        error($sformatf("reset notice put header 0x%016h with %0d beats", header, beats));
      end
      if (!notice_put_expected) begin
        error("reset notice put without a core reset");
      end
      notice_put_expected = 0;
    endfunction

    // A header-only put of 0 bytes ends a message that failed here, after its last put. Its completion may
    // already have left, because the abort put can wait at a stalled port.
    function automatic void abort_put_received(put_header_t header, int beats);
      message_record message;
      abort_puts_seen++;
      if (header != model.abort_put_header(header.msg) || beats != 1) begin
        error($sformatf("abort put header 0x%016h with %0d beats", header, beats));
      end
      message = null;
      if (tx_by_peer.exists(int'(header.msg))) begin
        message = tx_by_peer[int'(header.msg)];
      end else begin
        foreach (all_messages[i]) begin
          if (!all_messages[i].receive && all_messages[i].completed && !all_messages[i].abort_put_seen &&
              all_messages[i].completion_status == STATUS_HOST_ERROR && all_messages[i].desc.peer_msg == header.msg)
          begin
            message = all_messages[i];
          end
        end
      end
      if (message == null) begin
        error($sformatf("abort put for peer msg %0d, no failed transmit message", header.msg));
        return;
      end
      if (message.abort_put_seen) begin
        error($sformatf("second abort put for %s", describe(message)));
      end
      if (!message.undefined && !message.must_fail && !message.may_fail && message.failed_chunk < 0) begin
        error($sformatf("abort put for %s, which did not fail", describe(message)));
      end
      message.abort_put_seen = 1;
    endfunction

    // The reset notice frees every sent slot, and the put open at the port when the notice came.
    function automatic void free_for_notice(int slot);
      tx_chunk_record chunk;
      message_record message;
      chunk = slot_chunk[slot];
      message = slot_message[slot];
      chunk.acked = 1;
      message.peer_error = 1;
      message.lost_at_peer = 1;
      puts_lost_at_peer++;
      slot_state[slot] = SLOT_FREE;
      slot_chunk[slot] = null;
      slot_message[slot] = null;
    endfunction

    function automatic void tx_notice_transferred(bit put_open);
      note($sformatf("reset notice taken, put open %0d", put_open));
      for (int s = 0; s < 64; s++) begin
        if (slot_state[s] == SLOT_SENT) begin
          free_for_notice(s);
        end
      end
      lose_next_put = put_open;
    endfunction

    function automatic void accept_put(message_record message, tx_chunk_record chunk, put_header_t header,
                                       longint first_cycle, longint last_cycle);
      slot_gen_known[int'(header.slot)] = 1;
      slot_last_gen[int'(header.slot)] = header.gen;
      slot_state[int'(header.slot)] = SLOT_SENT;
      slot_chunk[int'(header.slot)] = chunk;
      slot_message[int'(header.slot)] = message;
      chunk.put_seen = 1;
      chunk.put_gen = header.gen;
      message.next_put++;
      if (message.first_put_cycle < 0) begin
        message.first_put_cycle = first_cycle;
      end
      message.last_put_cycle = last_cycle;
    endfunction

    // A read burst interrupted by another ID leaves both messages undefined
    function automatic void rid_changed(int first_id, int second_id);
      errors_must[2] = 1;
      errors_may[0] = 1;
      if (slot_message[first_id] != null) begin
        slot_message[first_id].undefined = 1;
      end
      if (slot_message[second_id] != null) begin
        slot_message[second_id].undefined = 1;
      end
    endfunction

    // Transmit acknowledgments
    // Acknowledgments are taken only for a sent put of the same generation
    function automatic int tx_ack_outcome(int slot, bit gen);
      if (slot_state[slot] == SLOT_SENT && slot_chunk[slot].put_gen == gen) begin
        return ACK_DELIVER;
      end
      return ACK_DROP;
    endfunction

    function automatic void tx_ack_transferred(ack_t ack, bit put_open);
      int outcome;
      tx_chunk_record chunk;
      message_record message;
      if (model.is_reset_notice(ack)) begin
        tx_notice_transferred(put_open);
        return;
      end
      outcome = tx_ack_outcome(int'(ack.slot), ack.gen);
      note($sformatf("transmit ack slot %0d gen %0d bytes %0d error %0d outcome %0d", ack.slot, ack.gen, ack.bytes,
                     ack.error, outcome));
      if (outcome == ACK_DROP) begin
        ack_dropped_count++;
        return;
      end
      chunk = slot_chunk[int'(ack.slot)];
      message = slot_message[int'(ack.slot)];
      chunk.acked = 1;
      if (ack.error) begin
        message.peer_error = 1;
      end
      slot_state[int'(ack.slot)] = SLOT_FREE;
      slot_chunk[int'(ack.slot)] = null;
      slot_message[int'(ack.slot)] = null;
      tx_acks_delivered++;
    endfunction

    // Receive puts, with the message found valid or not at the first beat
    function automatic message_record rx_lookup(int msg);
      if (valid_messages.exists(msg) && valid_messages[msg].receive) begin
        return valid_messages[msg];
      end
      return null;
    endfunction

    function automatic void rx_put_transferred(put_header_t header, logic [255:0] beats[$], message_record message);
      rx_put_record put;
      write_burst_t bursts[$];
      put = new();
      put.header = header;
      put.message = message;
      if (message != null) begin
        if (!message.active) begin
          message = null;
        end
      end

      // A notice put is not acknowledged. It ends every valid receive message that has taken a put and not yet
      // its last, and leaves the others waiting.
      if (model.is_reset_notice_put(header)) begin
        foreach (valid_messages[m]) begin
          if (valid_messages[m].receive && valid_messages[m].active && valid_messages[m].rx_puts > 0 &&
              !valid_messages[m].rx_last_seen) begin
            valid_messages[m].rx_aborted = 1;
            valid_messages[m].rx_last_seen = 1;
            rx_ended_by_notice++;
          end
        end
        return;
      end

      // An abort put is not acknowledged. It ends a valid message, and is dropped otherwise.
      if (model.is_abort_put(header)) begin
        if (message != null) begin
          message.rx_aborted = 1;
          message.rx_last_seen = 1;
        end
        return;
      end
      if (message == null) begin
        put.message = null;
        errors_must[3] = 1;
      end else begin
        model.write_bursts(message.desc, header, beats, bursts);
        foreach (bursts[b]) begin
          rx_burst_record record;
          record = new();
          record.burst = bursts[b];
          record.owner = put;
          put.bursts.push_back(record);
          write_expect[bursts[b].addr].push_back(record);
        end
        message.rx_puts++;
        message.rx_put_list.push_back(put);
        if (header.last) begin
          message.rx_last_seen = 1;
          message.rx_total_bytes = 512 * int'(header.chunk) + int'(header.bytes);
        end
      end
      rx_puts.push_back(put);
    endfunction

    // Writes, reported by the host memory once AW and every W beat are in
    function automatic int write_burst_received(longint unsigned addr, int beats, logic [255:0] data[$],
                                                logic [31:0] strobe[$], realtime valid_rise);
      rx_burst_record record;
      bit zeroed;
      bit forgotten;
      int handle;
      write_bursts_checked++;
      note($sformatf("write 0x%016h beats %0d", addr, beats));
      record = null;
      if (write_expect.exists(addr)) begin
        int found;
        found = -1;
        for (int i = 0; i < write_expect[addr].size(); i++) begin
          if (found < 0 && !write_expect[addr][i].received && write_expect[addr][i].burst.beats == beats) begin
            found = i;
          end
        end
        if (found >= 0) begin
          record = write_expect[addr][found];
          write_expect[addr].delete(found);
        end
      end
      if (record == null) begin
        error($sformatf("write of %0d beats at 0x%016h matches no expected write", beats, addr));
        return -1;
      end
      record.received = 1;
      forgotten = 0;
      if (record.owner != null) begin
        forgotten = record.owner.forgotten;
      end
      if (forgotten && valid_rise > core_reset_time + RESET_NOTICE_NS) begin
        error($sformatf("AW at 0x%016h presented after the core reset that forgot its put", addr));
      end
      zeroed = 0;
      for (int j = 0; j < beats; j++) begin
        if (strobe[j] == 0 && forgotten) begin
          zeroed = 1;
        end else if (zeroed) begin
          error($sformatf("write at 0x%016h: beat %0d has strobes after a zeroed beat", addr, j));
        end else if (strobe[j] != record.burst.strobe[j]) begin
          error($sformatf("write at 0x%016h beat %0d: WSTRB 0x%08h, expected 0x%08h", addr, j, strobe[j],
                          record.burst.strobe[j]));
        end else begin
          for (int i = 0; i < 32; i++) begin
            if (strobe[j][i] && data[j][8*i +: 8] != record.burst.data[j][8*i +: 8]) begin
              error($sformatf("write at 0x%016h beat %0d byte %0d: 0x%02h, expected 0x%02h", addr, j, i,
                              data[j][8*i +: 8], record.burst.data[j][8*i +: 8]));
              break;
            end
          end
        end
      end
      handle = write_handle_next++;
      write_handles[handle] = record;
      return handle;
    endfunction

    function automatic void write_response_delivered(int handle, int resp, realtime now);
      rx_burst_record record;
      if (!write_handles.exists(handle)) begin
        return;
      end
      record = write_handles[handle];
      write_handles.delete(handle);
      record.responded = 1;
      record.response = resp;
      record.response_time = now;
      if (resp != 0) begin
        errors_must[1] = 1;
      end
    endfunction

    // Receive acknowledgments leave in put order
    function automatic void rx_ack_transferred(ack_t ack);
      rx_put_record put;
      bit must_error;
      bit may_error;
      rx_acks_checked++;
      note($sformatf("receive ack 0x%08h", ack));
      if (model.is_reset_notice(ack)) begin
        if (ack != model.reset_notice()) begin
          error($sformatf("reset notice 0x%08h, expected 0x%08h", ack, model.reset_notice()));
        end
        if (!notice_expected) begin
          error("reset notice without a core reset");
        end
        notice_expected = 0;
        notices_taken++;
        return;
      end
      if (notice_expected) begin
        error($sformatf("receive acknowledgment 0x%08h ahead of the reset notice", ack));
      end
      if (rx_puts.size() == 0) begin
        error($sformatf("receive acknowledgment 0x%08h with no put outstanding", ack));
        return;
      end
      put = rx_puts.pop_front();
      if (ack.slot != put.header.slot || ack.gen != put.header.gen || ack.bytes != put.header.bytes || ack.zero != 0)
      begin
        error($sformatf("receive acknowledgment 0x%08h for put msg %0d chunk %0d slot %0d gen %0d bytes %0d", ack,
                        put.header.msg, put.header.chunk, put.header.slot, put.header.gen, put.header.bytes));
        return;
      end
      must_error = 0;
      may_error = 0;
      if (put.message == null) begin
        must_error = 1;
      end else if (put.writes_done() && !put.writes_ok()) begin
        must_error = 1;
      end else if (put.host_reset_affected) begin
        may_error = 1;
      end
      if (must_error && !ack.error) begin
        error($sformatf("receive acknowledgment without error for msg %0d chunk %0d, which failed", put.header.msg,
                        put.header.chunk));
      end
      if (!must_error && !may_error && ack.error) begin
        error($sformatf("receive acknowledgment with error for msg %0d chunk %0d, which was written",
                        put.header.msg, put.header.chunk));
      end
      if (!ack.error && !put.writes_ok()) begin
        error($sformatf("receive acknowledgment for msg %0d chunk %0d before its write responses", put.header.msg,
                        put.header.chunk));
      end
      if (ack.error && put.message != null && !put.host_reset_affected && !put.writes_done()) begin
        error($sformatf("error acknowledgment for msg %0d chunk %0d before its write responses", put.header.msg,
                        put.header.chunk));
      end
      if (put.message != null) begin
        if (ack.error) begin
          put.message.rx_error_acks++;
        end else begin
        end
      end
    endfunction

    // Completions
    function automatic void completion_transferred(completion_t entry);
      message_record message;
      completions_checked++;
      note($sformatf("completion msg %0d dir %0d status %0d bytes %0d", entry.msg, entry.dir, entry.status, entry.bytes));
      if (entry.dir) begin
        rx_done_count++;
      end else begin
        tx_done_count++;
      end
      if (entry.zero_high != 0 || entry.zero_low != 0) begin
        error($sformatf("completion 0x%016h has zero fields set", entry));
      end
      if (entry.status == 2'(STATUS_REFUSED)) begin
        foreach (refusals[i]) begin
          if (refusals[i] == entry) begin
            refusals.delete(i);
            return;
          end
        end
        error($sformatf("refusal 0x%016h that no doorbell asked for", entry));
        return;
      end
      if (!valid_messages.exists(int'(entry.msg)) || valid_messages[int'(entry.msg)].receive != entry.dir ||
          valid_messages[int'(entry.msg)].desc.tag != entry.tag) begin
        error($sformatf("completion 0x%016h (%s msg %0d tag 0x%04h status %0d) for no valid message", entry,
                        entry.dir ? "rx" : "tx", entry.msg, entry.tag, entry.status));
        return;
      end
      message = valid_messages[int'(entry.msg)];
      if (message.receive) begin
        check_rx_completion(message, entry);
      end else if (!message.undefined) begin
        check_tx_completion(message, entry);
      end
      message.completed = 1;
      message.completion_status = int'(entry.status);
      message.active = 0;
      valid_messages.delete(int'(entry.msg));
      if (!message.receive) begin
        tx_by_peer.delete(int'(message.desc.peer_msg));
        foreach (tx_active[i]) begin
          if (tx_active[i] == message) begin
            tx_active.delete(i);
            break;
          end
        end
      end
    endfunction

    function automatic void check_tx_completion(message_record message, completion_t entry);
      int status;
      bit all_sent;
      status = int'(entry.status);
      all_sent = 1;
      foreach (message.chunk_list[k]) begin
        if (message.chunk_list[k].put_seen && !message.chunk_list[k].acked) begin
          error($sformatf("completion of %s before the acknowledgment of chunk %0d", describe(message), k));
          return;
        end
        if (!message.chunk_list[k].put_seen) begin
          all_sent = 0;
        end
      end
      if (status == STATUS_OK) begin
        if (message.must_fail || message.peer_error || !all_sent) begin
          error($sformatf("completion of %s with status 0: must_fail %0d peer_error %0d all sent %0d",
                          describe(message), message.must_fail, message.peer_error, all_sent));
        end
      end else if (status == STATUS_HOST_ERROR) begin
        if (!message.must_fail && !message.may_fail) begin
          error($sformatf("completion of %s with status 1 without a host bus error", describe(message)));
        end
      end else if (status == STATUS_PEER_ERROR) begin
        if (message.must_fail || !message.peer_error || !all_sent) begin
          error($sformatf("completion of %s with status 3: must_fail %0d peer_error %0d all sent %0d",
                          describe(message), message.must_fail, message.peer_error, all_sent));
        end
      end
      if (entry != model.completion(message.desc, status, int'(message.desc.length))) begin
        error($sformatf("completion 0x%016h of %s, expected 0x%016h", entry, describe(message),
                        model.completion(message.desc, status, int'(message.desc.length))));
      end
    endfunction

    function automatic void check_rx_completion(message_record message, completion_t entry);
      int status;
      bit all_written;
      status = int'(entry.status);
      if (!message.rx_last_seen) begin
        error($sformatf("completion of %s before its last put", describe(message)));
        return;
      end
      all_written = 1;
      foreach (message.rx_put_list[i]) begin
        if (!message.rx_put_list[i].writes_ok()) begin
          all_written = 0;
        end
      end
      if (status == STATUS_OK && !all_written) begin
        error($sformatf("completion of %s with status 0 before all its writes returned OKAY", describe(message)));
      end
      if (message.rx_aborted) begin
        foreach (message.rx_put_list[i]) begin
          if (!message.rx_put_list[i].writes_done() && !message.rx_put_list[i].host_reset_affected) begin
            error($sformatf("completion of aborted %s before the writes of chunk %0d", describe(message),
                            message.rx_put_list[i].header.chunk));
          end
        end
        if (status != (all_written ? STATUS_PEER_ERROR : STATUS_HOST_ERROR) &&
            !(status == STATUS_HOST_ERROR && message.rx_error_acks > 0)) begin
          error($sformatf("completion of aborted %s with status %0d", describe(message), status));
        end
      end else if (status != STATUS_OK && status != STATUS_HOST_ERROR) begin
        error($sformatf("completion of %s with status %0d", describe(message), status));
      end
      if (entry != model.completion(message.desc, status, message.rx_total_bytes)) begin
        error($sformatf("completion 0x%016h of %s, expected 0x%016h", entry, describe(message),
                        model.completion(message.desc, status, message.rx_total_bytes)));
      end
    endfunction

    // Resets, called once the last core edge at which a port can still transfer has been sampled
    function automatic void core_reset_asserted(realtime now);
      core_reset_seen = 1;
      core_reset_time = now;
      core_reset_epoch++;
      foreach (valid_messages[m]) begin
        valid_messages[m].forgotten = 1;
        valid_messages[m].forgotten_time = now;
        valid_messages[m].active = 0;
      end
      valid_messages.delete();
      tx_by_peer.delete();
      refusals.delete();
      foreach (rx_puts[i]) begin
        rx_puts[i].forgotten = 1;
      end
      puts_held_at_reset += rx_puts.size();
      notice_expected = 1;
      notice_put_expected = 1;
      rx_puts.delete();
      reset_core_state();
      for (int s = 0; s < 64; s++) begin
        slot_gen_known[s] = 0;
      end
    endfunction

    function automatic void core_reset_released();
      // forgotten messages stay matchable for the reads already presented, then leave
      for (int i = tx_active.size() - 1; i >= 0; i--) begin
        if (tx_active[i].forgotten) begin
          tx_active.delete(i);
        end
      end
    endfunction

    function automatic void host_reset_asserted(realtime now);
      host_reset_seen = 1;
      host_reset_time = now;
      foreach (tx_active[i]) begin
        message_record message;
        message = tx_active[i];
        foreach (message.chunk_list[k]) begin
          tx_chunk_record chunk;
          chunk = message.chunk_list[k];
          if (chunk.bursts_issued > 0 && !chunk.read_error) begin
            if (chunk.bursts_issued < chunk.bursts.size() || chunk.beats_returned < chunk.beats_expected) begin
              message.must_fail = 1;
            end else if (!chunk.put_seen && chunk.last_beat_time > now - 200.0) begin
              message.may_fail = 1;
            end
          end
        end
        if (message.next_read_burst != 0) begin
          message.must_fail = 1;
        end

        // A chunk can be allocated some cycles before its read shows at the pins.
        if (message.next_read_chunk < message.chunks) begin
          message.may_fail = 1;
        end
      end
      for (int s = 0; s < 64; s++) begin
        if (slot_state[s] == SLOT_READING) begin
          slot_state[s] = SLOT_UNKNOWN;
        end
      end
      outstanding_chunk_reads = 0;
      foreach (rx_puts[i]) begin
        foreach (rx_puts[i].bursts[b]) begin
          if (!rx_puts[i].bursts[b].responded || rx_puts[i].bursts[b].response_time > now - 100.0) begin
            rx_puts[i].host_reset_affected = 1;
          end
        end
      end
      write_handles.delete();
    endfunction

    // Puts that began while the host link was down or coming up again
    function automatic void mark_rx_put_affected();
      if (rx_puts.size() > 0) begin
        rx_puts[rx_puts.size() - 1].host_reset_affected = 1;
      end
    endfunction

    // End of run
    function automatic int outstanding_messages();
      int count;
      count = 0;
      foreach (valid_messages[m]) begin
        if (!valid_messages[m].undefined) begin
          count++;
        end
      end
      return count;
    endfunction

    function automatic bit undefined_messages_valid();
      return outstanding_messages() != valid_messages.size();
    endfunction

    function automatic void final_check();
      foreach (valid_messages[m]) begin
        if (valid_messages[m].undefined) begin
          continue;
        end
        error($sformatf("%s never completed (next put %0d of %0d, next read chunk %0d)", describe(valid_messages[m]),
                        valid_messages[m].next_put, valid_messages[m].chunks, valid_messages[m].next_read_chunk));
      end
      foreach (refusals[i]) begin
        error($sformatf("refusal 0x%016h never arrived", refusals[i]));
      end
      foreach (rx_puts[i]) begin
        error($sformatf("put msg %0d chunk %0d never acknowledged", rx_puts[i].header.msg, rx_puts[i].header.chunk));
      end
      if (notice_expected) begin
        error($sformatf("no reset notice after the last core reset, so the peer's slots stay held (%0d puts unacknowledged at core resets)",
                        puts_held_at_reset));
      end
      if (notice_put_expected) begin
        error("no reset notice put after the last core reset, so the peer's receive messages stay open");
      end
      foreach (write_expect[addr]) begin
        foreach (write_expect[addr][i]) begin
          if (!write_expect[addr][i].received && !core_reset_seen && !host_reset_seen) begin
            error($sformatf("write at 0x%016h never issued", addr));
          end
        end
      end
      foreach (all_messages[i]) begin
        message_record message;
        message = all_messages[i];
        if (!message.receive && message.completed && message.completion_status == STATUS_HOST_ERROR &&
            !message.abort_put_seen && !message.undefined) begin
          error($sformatf("%s ended with status 1 and no abort put reached the peer", describe(message)));
        end
        if (message.receive && message.completed && !message.rx_aborted) begin
          if ((message.completion_status == STATUS_HOST_ERROR) != (message.rx_error_acks > 0)) begin
            error($sformatf("%s completed with status %0d after %0d error acknowledgments", describe(message),
                            message.completion_status, message.rx_error_acks));
          end
        end
      end
    endfunction
  endclass

  // Stimulus waiting for the drivers
  class rx_put_job;
    put_header_t header;
    logic [255:0] beats[$];
    realtime not_before;

    function new();
      header = '0;
      not_before = 0;
    endfunction
  endclass

  class doorbell_item;
    descriptor_t desc;
    bit probe;
    rx_put_job puts[$];
    message_record record;
    bit transferred;
    realtime transfer_time;

    function new(descriptor_t descriptor);
      desc = descriptor;
      probe = 0;
      record = null;
      transferred = 0;
      transfer_time = 0;
    endfunction

    function automatic bit finished();
      return transferred && (record == null || record.completed || record.forgotten);
    endfunction
  endclass

  rve_scoreboard board;
  doorbell_item doorbells[$];
  rx_put_job rx_jobs[$];

endpackage

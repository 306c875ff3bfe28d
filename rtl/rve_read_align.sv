// The aligner takes R beats from the read FIFO and writes them into TX staging one 256-bit line per cycle, so
// that byte 0 of each chunk lands at byte 0 of the chunk's first line. The first beat of a burst looks up its
// slot's staging chunk, source offset, byte count and progress, and every beat is rotated by the offset and
// merged with the residue of the beat before. Lines go to staging through a two-line holding buffer that writes
// whichever bank the put builder leaves free, and a fill event is posted once a burst's lines are all written.
module rve_read_align (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         host_link_up,

  // read data
  input  logic         r_valid,
  output logic         r_ready,
  input  logic [5:0]   r_id,
  input  logic [255:0] r_data,
  input  logic [1:0]   r_resp,
  input  logic         r_last,

  // slot events
  input  logic         alloc_valid,
  input  logic [5:0]   alloc_slot,
  input  logic [4:0]   alloc_stage,
  input  logic [9:0]   alloc_bytes,
  input  logic [4:0]   alloc_offset,
  input  logic         abort_valid,
  input  logic [5:0]   abort_slot,
  output logic         fill_valid,
  output logic [5:0]   fill_slot,
  output logic [9:0]   fill_bytes,
  output logic         fill_error,
  output logic         stat_rid_change,
  output logic         tx_b_quiet,

  // put builder
  input  logic         stage_read_enable,
  input  logic [8:0]   stage_read_line,
  output logic [255:0] stage_read_data,
  input  logic [5:0]   slot_info_slot,
  output logic [4:0]   slot_info_stage,
  output logic [9:0]   slot_info_bytes
);

  // slot table
  logic [4:0]  table_stage    [64];
  logic [4:0]  table_offset   [64];
  logic [9:0]  table_bytes    [64];
  logic [4:0]  table_progress [64];
  logic [63:0] table_live;

  logic        progress_write;
  logic [5:0]  progress_slot;
  logic [4:0]  progress_value;

  for (genvar slot = 0; slot < 64; slot++) begin : g_slot
    logic       allocated;
    logic       entry_clk;
    logic [4:0] stage;
    logic [4:0] offset;
    logic [9:0] bytes;
    logic [4:0] progress;
    logic       live;

    assign allocated = alloc_valid && alloc_slot == 6'(slot);

    rve_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (allocated),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stage  <= alloc_stage;
      offset <= alloc_offset;
      bytes  <= alloc_bytes;
    end

    always_ff @(posedge core_clk) begin
      if (allocated) begin
        progress <= '0;
      end else if (progress_write && progress_slot == 6'(slot)) begin
        progress <= progress_value;
      end
    end

    // An aborted slot may still have a page-split burst on its way. Its beats are dropped because its staging
    // chunk may already belong to another slot.
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        live <= 1'b0;
      end else if (allocated) begin
        live <= 1'b1;
      end else if (abort_valid && abort_slot == 6'(slot)) begin
        live <= 1'b0;
      end
    end

    assign table_stage[slot]    = stage;
    assign table_offset[slot]   = offset;
    assign table_bytes[slot]    = bytes;
    assign table_progress[slot] = progress;
    assign table_live[slot]     = live;
  end

  assign slot_info_stage = table_stage[slot_info_slot];
  assign slot_info_bytes = table_bytes[slot_info_slot];

  // input register
  logic         advance;
  logic         accept;
  logic         expect_first;
  logic         s1_clk;
  logic         s1_valid;
  logic [255:0] s1_data;
  logic [5:0]   s1_id;
  logic         s1_error;
  logic         s1_last;
  logic         s1_first;

  assign r_ready = advance && !core_reset;
  assign accept = r_valid && r_ready;

  rve_clock_gate u_s1_gate (
    .clk         (core_clk),
    .enable      (accept),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_data  <= r_data;
    s1_id    <= r_id;
    s1_error <= r_resp != 2'b00;
    s1_last  <= r_last;
    s1_first <= expect_first;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= r_valid;
    end
  end

  // A host reset can cut a burst before RLAST, so the next beat after the link drops starts a new burst.
  always_ff @(posedge core_clk) begin
    if (core_reset || !host_link_up) begin
      expect_first <= 1'b1;
    end else if (accept) begin
      expect_first <= r_last;
    end
  end

  // burst look-up
  logic         s2_clk;
  logic         s2_valid;
  logic [255:0] s2_data;
  logic [5:0]   s2_slot;
  logic [4:0]   s2_stage;
  logic [4:0]   s2_offset;
  logic [9:0]   s2_bytes;
  logic [4:0]   s2_start;
  logic [4:0]   s2_beat;
  logic         s2_first_burst;
  logic         s2_last_burst;
  logic         s2_first_chunk;
  logic         s2_last_chunk;
  logic         s2_flush;
  logic         s2_drop;
  logic         s2_error;

  logic         s1_move;
  logic [5:0]   beat_slot;
  logic [4:0]   beat_stage;
  logic [4:0]   beat_offset;
  logic [9:0]   beat_bytes;
  logic [4:0]   beat_start;
  logic [4:0]   beat_index;
  logic [9:0]   bytes_less_one;
  logic [4:0]   end_line;
  logic         rid_changed;

  assign s1_move        = advance && s1_valid;
  assign beat_slot      = s1_first ? s1_id : s2_slot;
  assign beat_stage     = s1_first ? table_stage[s1_id] : s2_stage;
  assign beat_offset    = s1_first ? table_offset[s1_id] : s2_offset;
  assign beat_bytes     = s1_first ? table_bytes[s1_id] : s2_bytes;
  assign beat_start     = s1_first ? table_progress[s1_id] : s2_start;
  assign beat_index     = s1_first ? table_progress[s1_id] : s2_beat + 5'd1;
  assign bytes_less_one = beat_bytes - 10'd1;
  assign end_line       = 5'((bytes_less_one + {5'd0, beat_offset}) >> 5);
  assign rid_changed    = !s1_first && s1_id != s2_slot;

  assign progress_write = s1_move && s1_last;
  assign progress_slot  = beat_slot;
  assign progress_value = beat_index + 5'd1;

  rve_clock_gate u_s2_gate (
    .clk         (core_clk),
    .enable      (s1_move),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  // A chunk needs a closing line from its last beat alone when its last byte sits in that beat's upper part
  // (the chunk's last byte and the beat's last source byte in the same line). This holds for every chunk of an aligned source.
  always_ff @(posedge s2_clk) begin
    s2_data        <= s1_data;
    s2_slot        <= beat_slot;
    s2_stage       <= beat_stage;
    s2_offset      <= beat_offset;
    s2_bytes       <= beat_bytes;
    s2_start       <= beat_start;
    s2_beat        <= beat_index;
    s2_first_burst <= s1_first;
    s2_last_burst  <= s1_last;
    s2_first_chunk <= beat_index == 5'd0;
    s2_last_chunk  <= beat_index == end_line;
    s2_flush       <= end_line == bytes_less_one[9:5];
    s2_drop        <= s1_first ? !table_live[s1_id] : s2_drop;
    s2_error       <= (s2_error && !s1_first) || s1_error || rid_changed;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stat_rid_change <= 1'b0;
    end else begin
      stat_rid_change <= s1_move && rid_changed;
    end
  end

  // byte rotation
  logic [5:0][255:0] rotate_stage;
  logic [255:0]      rotated;

  assign rotate_stage[0] = s2_data;

  for (genvar level = 0; level < 5; level++) begin : g_rotate
    localparam int Shift = 8 << level;

    assign rotate_stage[level + 1] = s2_offset[level] ? {rotate_stage[level][Shift - 1:0], rotate_stage[level][255:Shift]} : rotate_stage[level];
  end

  assign rotated = rotate_stage[5];

  // residue merge
  logic         residue_clk;
  logic         residue_valid;
  logic         residue_partial;
  logic [255:0] residue_data;
  logic [5:0]   residue_slot;
  logic [4:0]   residue_stage;
  logic [3:0]   residue_line;
  logic         residue_fill_valid;
  logic [9:0]   residue_fill_bytes;
  logic         residue_fill_error;

  logic [31:0]  keep_residue;
  logic [255:0] merged;

  assign keep_residue = 32'hFFFF_FFFF >> s2_offset;

  for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_merge
    assign merged[8*byte_index +: 8] = keep_residue[byte_index] ? residue_data[8*byte_index +: 8] : rotated[8*byte_index +: 8];
  end

  // fill of the beat's burst
  logic [9:0] covered_before;
  logic [9:0] covered_after;
  logic [9:0] beat_fill_bytes;
  logic       beat_fill_error;
  logic       fill_now;
  logic       fill_later;

  assign covered_before  = s2_start == 5'd0 ? 10'd0 : {s2_start, 5'd0} - {5'd0, s2_offset};
  assign covered_after   = s2_last_chunk ? s2_bytes : {s2_beat + 5'd1, 5'd0} - {5'd0, s2_offset};
  assign beat_fill_bytes = covered_after - covered_before;
  assign beat_fill_error = s2_error || s2_drop;
  assign fill_later      = s2_last_burst && s2_last_chunk && s2_flush && !s2_drop;
  assign fill_now        = s2_last_burst && !fill_later;

  // holding buffer and fill wait state
  logic [1:0]        hold_full;
  logic [1:0][255:0] hold_data;
  logic [1:0][7:0]   hold_address;
  logic [1:0]        hold_load;
  logic [1:0]        hold_full_next;
  logic [1:0]        reader_bank;
  logic [1:0]        written;
  logic              emit_free;

  logic [1:0]        fill_wait_valid;
  logic [1:0][1:0]   fill_wait_mask;
  logic [1:0][5:0]   fill_wait_slot;
  logic [1:0][9:0]   fill_wait_bytes;
  logic [1:0]        fill_wait_error;
  logic              fill_post;
  logic              fill_room_one;
  logic              fill_room_two;

  assign reader_bank[0] = stage_read_enable && !stage_read_line[0];
  assign reader_bank[1] = stage_read_enable && stage_read_line[0];
  assign written        = hold_full & ~reader_bank;
  assign emit_free      = !hold_full[residue_line[0]] || written[residue_line[0]];
  assign fill_post      = fill_wait_valid[0] && (fill_wait_mask[0] & ~written) == 2'b00;
  assign fill_room_one  = !fill_wait_valid[1];
  assign fill_room_two  = !fill_wait_valid[0];

  // merge control
  logic       refill_capture;
  logic       refill_bank;
  logic [3:0] refill_line;
  logic       continues;
  logic       needs_refill;
  logic       residue_fill;
  logic       emit;
  logic       emit_merged;
  logic       consume;
  logic       flush_only;
  logic       refill_read;
  logic       residue_fill_enter;
  logic       beat_fill_enter;

  // The continuation check also names the line, so a stale residue of an aborted and reused slot never merges.
  assign continues = s2_valid && !s2_drop && !s2_first_chunk && residue_valid && residue_partial
                  && residue_slot == s2_slot && {1'b0, residue_line} == s2_beat - 5'd1;

  // A page-split chunk whose second burst did not follow its first at once left its partial line in staging.
  assign needs_refill = s2_valid && !s2_drop && s2_first_burst && !s2_first_chunk && s2_offset != 5'd0 && !continues;

  assign residue_fill  = residue_valid && residue_fill_valid;
  assign refill_line   = 4'(s2_beat - 5'd1);
  assign refill_bank   = refill_line[0];

  // The residue can hold a chunk's closing line while the beat behind it ends a burst too, as a one-beat burst at
  // a page split does. Both fills then enter the two-entry fill wait in one cycle, the residue's first, so the read
  // data never waits for the older fill to post. Room in the fill wait counts held entries only and ignores a post in
  // the same cycle, to keep the post logic off the path to r_ready.
  always_comb begin
    emit               = 1'b0;
    emit_merged        = 1'b0;
    consume            = 1'b0;
    flush_only         = 1'b0;
    refill_read        = 1'b0;
    residue_fill_enter = 1'b0;
    beat_fill_enter    = 1'b0;

    if (refill_capture) begin
      consume = 1'b0;
    end else if (s2_valid && s2_drop) begin
      consume         = !s2_last_burst || fill_room_one;
      beat_fill_enter = consume && s2_last_burst;
    end else if (continues) begin
      consume         = emit_free && (!fill_now || fill_room_one);
      emit            = consume;
      emit_merged     = 1'b1;
      beat_fill_enter = consume && fill_now;
    end else if (s2_valid && !needs_refill) begin
      consume            = (!residue_valid || emit_free) && (!(fill_now || residue_fill) || fill_room_one)
                        && (!(fill_now && residue_fill) || fill_room_two);
      emit               = consume && residue_valid;
      residue_fill_enter = consume && residue_fill;
      beat_fill_enter    = consume && fill_now;
    end else if (residue_valid && (s2_valid || !residue_partial)) begin
      flush_only         = emit_free && (!residue_fill_valid || fill_room_one);
      emit               = flush_only;
      residue_fill_enter = flush_only && residue_fill_valid;
    end else if (needs_refill) begin
      refill_read = hold_full == 2'b00 && !reader_bank[refill_bank];
    end
  end

  assign advance = !s2_valid || consume;

  // residue register
  logic residue_load;
  logic capture_bank;

  logic [1:0][255:0] staging_read_data;

  assign residue_load = refill_capture || (consume && !s2_drop);

  rve_clock_gate u_residue_gate (
    .clk         (core_clk),
    .enable      (residue_load),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (residue_clk)
  );

  always_ff @(posedge residue_clk) begin
    residue_data       <= refill_capture ? staging_read_data[capture_bank] : rotated;
    residue_slot       <= s2_slot;
    residue_stage      <= s2_stage;
    residue_line       <= refill_capture ? refill_line : s2_beat[3:0];
    residue_partial    <= refill_capture || (s2_offset != 5'd0 && !s2_last_chunk);
    residue_fill_bytes <= beat_fill_bytes;
    residue_fill_error <= beat_fill_error;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      residue_valid      <= 1'b0;
      residue_fill_valid <= 1'b0;
    end else if (refill_capture) begin
      residue_valid      <= 1'b1;
      residue_fill_valid <= 1'b0;
    end else if (consume && !s2_drop) begin
      residue_valid      <= !(s2_last_chunk && !s2_flush);
      residue_fill_valid <= fill_later;
    end else if (flush_only) begin
      residue_valid      <= 1'b0;
      residue_fill_valid <= 1'b0;
    end
  end

  // The partial line is read back only once the holding buffer is empty, so staging already holds it.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      refill_capture <= 1'b0;
    end else begin
      refill_capture <= refill_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (refill_read) begin
      capture_bank <= refill_bank;
    end
  end

  // holding buffer
  for (genvar bank = 0; bank < 2; bank++) begin : g_hold
    logic         hold_clk;
    logic [255:0] data;
    logic [7:0]   address;

    assign hold_load[bank]      = emit && residue_line[0] == 1'(bank);
    assign hold_full_next[bank] = hold_load[bank] || (hold_full[bank] && !written[bank]);

    rve_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (hold_load[bank]),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      data    <= emit_merged ? merged : residue_data;
      address <= {residue_stage, residue_line[3:1]};
    end

    assign hold_data[bank]    = data;
    assign hold_address[bank] = address;

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        hold_full[bank] <= 1'b0;
      end else begin
        hold_full[bank] <= hold_full_next[bank];
      end
    end
  end

  // fill wait, head posts first
  logic       fill_enter_any;
  logic       fill_enter_both;
  logic [1:0] fill_kept;
  logic       head_load;
  logic       tail_load;
  logic       head_clk;
  logic       tail_clk;

  assign fill_enter_any  = residue_fill_enter || beat_fill_enter;
  assign fill_enter_both = residue_fill_enter && beat_fill_enter;
  assign fill_kept       = fill_post ? {1'b0, fill_wait_valid[1]} : fill_wait_valid;
  assign head_load       = (fill_post && fill_wait_valid[1]) || (!fill_kept[0] && fill_enter_any);
  assign tail_load       = (fill_kept[0] && fill_enter_any) || fill_enter_both;

  rve_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (fill_kept[0]) begin
      fill_wait_slot[0]  <= fill_wait_slot[1];
      fill_wait_bytes[0] <= fill_wait_bytes[1];
      fill_wait_error[0] <= fill_wait_error[1];
    end else if (residue_fill_enter) begin
      fill_wait_slot[0]  <= residue_slot;
      fill_wait_bytes[0] <= residue_fill_bytes;
      fill_wait_error[0] <= residue_fill_error;
    end else begin
      fill_wait_slot[0]  <= s2_slot;
      fill_wait_bytes[0] <= beat_fill_bytes;
      fill_wait_error[0] <= beat_fill_error;
    end
  end

  rve_clock_gate u_tail_gate (
    .clk         (core_clk),
    .enable      (tail_load),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    if (beat_fill_enter) begin
      fill_wait_slot[1]  <= s2_slot;
      fill_wait_bytes[1] <= beat_fill_bytes;
      fill_wait_error[1] <= beat_fill_error;
    end else begin
      fill_wait_slot[1]  <= residue_slot;
      fill_wait_bytes[1] <= residue_fill_bytes;
      fill_wait_error[1] <= residue_fill_error;
    end
  end

  // A new entry waits for every held line, its own and older ones alike.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      fill_wait_valid <= 2'b00;
      fill_wait_mask  <= '0;
    end else begin
      fill_wait_valid[0] <= fill_kept[0] || fill_enter_any;
      fill_wait_valid[1] <= fill_kept[1] || tail_load;
      fill_wait_mask[1]  <= fill_kept[1] ? fill_wait_mask[1] & ~written : hold_full_next;
      if (fill_kept[0]) begin
        fill_wait_mask[0] <= (fill_post ? fill_wait_mask[1] : fill_wait_mask[0]) & ~written;
      end else begin
        fill_wait_mask[0] <= hold_full_next;
      end
    end
  end

  // fill events
  logic fill_out_clk;

  rve_clock_gate u_fill_out_gate (
    .clk         (core_clk),
    .enable      (fill_post),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (fill_out_clk)
  );

  always_ff @(posedge fill_out_clk) begin
    fill_slot  <= fill_wait_slot[0];
    fill_bytes <= fill_wait_bytes[0];
    fill_error <= fill_wait_error[0];
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_post;
    end
  end

  // staging ports, reader first
  logic [1:0]      staging_enable;
  logic [1:0][7:0] staging_address;
  logic [7:0]      refill_address;
  logic            read_bank_q;

  assign refill_address = {s2_stage, refill_line[3:1]};

  for (genvar bank = 0; bank < 2; bank++) begin : g_port
    assign staging_enable[bank]  = reader_bank[bank] || written[bank] || (refill_read && refill_bank == 1'(bank));
    assign staging_address[bank] = reader_bank[bank] ? stage_read_line[8:1] : (refill_read ? refill_address : hold_address[bank]);
  end

  rve_tx_staging u_staging (
    .core_clk   (core_clk),
    .enable     (staging_enable),
    .write      (written),
    .address    (staging_address),
    .write_data (hold_data),
    .read_data  (staging_read_data)
  );

  always_ff @(posedge core_clk) begin
    if (stage_read_enable) begin
      read_bank_q <= stage_read_line[0];
    end
  end

  assign stage_read_data = staging_read_data[read_bank_q];

  // quiet after host reset
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tx_b_quiet <= 1'b0;
    end else begin
      tx_b_quiet <= !host_link_up && !s1_valid && !s2_valid && hold_full == 2'b00 && fill_wait_valid == 2'b00
                 && !refill_capture && !(residue_valid && !residue_partial);
    end
  end

endmodule

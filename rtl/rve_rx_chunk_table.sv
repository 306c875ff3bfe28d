// RX chunk table, 32 entries in flops, one per staging chunk
module rve_rx_chunk_table (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // header fields at allocation
  input  logic        intake_write,
  input  logic [4:0]  intake_entry,
  input  logic [7:0]  intake_msg,
  input  logic [15:0] intake_chunk,
  input  logic [5:0]  intake_slot,
  input  logic        intake_gen,
  input  logic        intake_last,
  input  logic [9:0]  intake_bytes,
  input  logic        intake_abort,

  // put cut by a new sop
  input  logic        cut_write,
  input  logic [4:0]  cut_entry,

  // look-up result
  input  logic        lookup_write,
  input  logic [4:0]  lookup_entry,
  input  logic [58:0] lookup_line,
  input  logic [15:0] lookup_tag,
  input  logic        lookup_hit,

  // burst count at issue
  input  logic        issue_write,
  input  logic [4:0]  issue_write_entry,
  input  logic        issue_two_bursts,

  // write outcome
  input  logic        response_write,
  input  logic [4:0]  response_write_entry,
  input  logic        response_error,

  // read ports
  input  logic [4:0]  request_entry,
  output logic [7:0]  request_msg,

  input  logic [4:0]  chunk_entry,
  output logic [15:0] chunk_index,

  input  logic [4:0]  issue_entry,
  output logic [58:0] issue_line,
  output logic [8:0]  issue_bytes,
  output logic        issue_hit,

  input  logic [4:0]  response_entry,
  output logic        response_hit,
  output logic        response_two_bursts,

  input  logic [4:0]  done_entry,
  output logic [7:0]  done_msg,
  output logic [15:0] done_chunk,
  output logic [5:0]  done_slot,
  output logic        done_gen,
  output logic        done_last,
  output logic [9:0]  done_bytes,
  output logic [15:0] done_tag,
  output logic        done_hit,
  output logic        done_abort,
  output logic        done_error
);

  logic [7:0]  msg_all        [32];
  logic [15:0] chunk_all      [32];
  logic [5:0]  slot_all       [32];
  logic        gen_all        [32];
  logic        last_all       [32];
  logic [9:0]  bytes_all      [32];
  logic [58:0] line_all       [32];
  logic [15:0] tag_all        [32];
  logic        hit_all        [32];
  logic        two_bursts_all [32];
  logic        error_all      [32];
  logic        abort_all      [32];

  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    logic        intake_clk;
    logic        lookup_clk;
    logic [7:0]  msg;
    logic [15:0] chunk;
    logic [5:0]  slot;
    logic        gen;
    logic        last;
    logic [9:0]  bytes;
    logic [58:0] line;
    logic [15:0] tag;
    logic        hit;
    logic        two_bursts;
    logic        error;
    logic        abort;
    logic        dropped;

    // header fields
    rve_clock_gate u_intake_gate (
      .clk         (core_clk),
      .enable      (intake_write && intake_entry == 5'(entry)),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (intake_clk)
    );

    always_ff @(posedge intake_clk) begin
      msg <= intake_msg;
      chunk <= intake_chunk;
      slot <= intake_slot;
      gen <= intake_gen;
      last <= intake_last;
      bytes <= intake_bytes;
      abort <= intake_abort;
    end

    // look-up fields
    rve_clock_gate u_lookup_gate (
      .clk         (core_clk),
      .enable      (lookup_write && lookup_entry == 5'(entry)),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (lookup_clk)
    );

    always_ff @(posedge lookup_clk) begin
      line <= lookup_line;
      tag <= lookup_tag;
      hit <= lookup_hit;
    end

    // issue and response flags
    always_ff @(posedge core_clk) begin
      if (issue_write && issue_write_entry == 5'(entry)) begin
        two_bursts <= issue_two_bursts;
      end
      if (response_write && response_write_entry == 5'(entry)) begin
        error <= response_error;
      end
    end

    // A dropped entry misses its message and counts as an abort, so nothing is written, acknowledged or counted.
    always_ff @(posedge core_clk) begin
      if (intake_write && intake_entry == 5'(entry)) begin
        dropped <= 1'b0;
      end else if (cut_write && cut_entry == 5'(entry)) begin
        dropped <= 1'b1;
      end
    end

    assign msg_all[entry] = msg;
    assign chunk_all[entry] = chunk;
    assign slot_all[entry] = slot;
    assign gen_all[entry] = gen;
    assign last_all[entry] = last;
    assign bytes_all[entry] = bytes;
    assign line_all[entry] = line;
    assign tag_all[entry] = tag;
    assign hit_all[entry] = hit && !dropped;
    assign two_bursts_all[entry] = two_bursts;
    assign error_all[entry] = error;
    assign abort_all[entry] = abort || dropped;
  end

  // read ports
  assign request_msg = msg_all[request_entry];

  assign chunk_index = chunk_all[chunk_entry];

  assign issue_line = line_all[issue_entry];
  assign issue_bytes = bytes_all[issue_entry][8:0];
  // An abort put finds its message like any put but has nothing to write.
  assign issue_hit = hit_all[issue_entry] && !abort_all[issue_entry];

  assign response_hit = hit_all[response_entry] && !abort_all[response_entry];
  assign response_two_bursts = two_bursts_all[response_entry];

  assign done_msg = msg_all[done_entry];
  assign done_chunk = chunk_all[done_entry];
  assign done_slot = slot_all[done_entry];
  assign done_gen = gen_all[done_entry];
  assign done_last = last_all[done_entry];
  assign done_bytes = bytes_all[done_entry];
  assign done_tag = tag_all[done_entry];
  assign done_hit = hit_all[done_entry];
  assign done_abort = abort_all[done_entry];
  assign done_error = error_all[done_entry];

endmodule

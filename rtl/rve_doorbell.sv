// Doorbell intake, message table and valid vector
//
// A descriptor is held for one cycle while its message is checked against the
// valid vector, and in the next it is either refused with a status 2 completion
// or written to the message table and marked valid. A transmit start goes
// straight from the descriptor register to the read engine when the window has
// room and nothing is queued, so the table stays off the doorbell-to-AR path.
// Otherwise only the message number is queued, and the descriptor is read back
// from the table when the window frees an entry.
module rve_doorbell (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         host_link_up,
  input  logic         cfg_tx_enable,

  input  logic         db_valid,
  output logic         db_ready,
  input  logic [127:0] db_desc,

  output logic         start_valid,
  input  logic         start_ready,
  output logic [7:0]   start_msg,
  output logic [15:0]  start_tag,
  output logic [7:0]   start_peer_msg,
  output logic [23:0]  start_length,
  output logic [63:0]  start_addr,
  output logic         start_queue_empty,

  output logic         refuse_valid,
  input  logic         refuse_ready,
  output logic [7:0]   refuse_msg,
  output logic         refuse_dir,
  output logic [15:0]  refuse_tag,

  input  logic         tx_retire_valid,
  input  logic [7:0]   tx_retire_msg,

  input  logic         lookup_valid,
  output logic         lookup_ready,
  input  logic [7:0]   lookup_msg,
  output logic         lookup_resp_valid,
  output logic         lookup_resp_hit,
  output logic [63:0]  lookup_resp_addr,
  output logic [23:0]  lookup_resp_length,
  output logic [15:0]  lookup_resp_tag,

  input  logic         rx_retire_valid,
  input  logic [7:0]   rx_retire_msg
);

  localparam int QUEUE_DEPTH = 16;

  typedef enum logic [1:0] {
    HOLD_EMPTY,
    HOLD_CHECK,
    HOLD_ACT
  } hold_state_t;

  hold_state_t hold_q;
  hold_state_t hold_next;
  logic        db_ready_q;
  logic        refuse_q;
  logic        capture;
  logic        acting;
  logic        consume;
  logic        refuse_check;

  logic        desc_clk;
  logic [7:0]  desc_msg_q;
  logic        desc_dir_q;
  logic [15:0] desc_tag_q;
  logic [7:0]  desc_peer_msg_q;
  logic [23:0] desc_length_q;
  logic [63:0] desc_addr_q;

  logic [255:0] valid_q;
  logic [255:0] valid_set;
  logic [255:0] valid_tx_clear;
  logic [255:0] valid_rx_clear;

  logic [7:0]  queue_msg_q [QUEUE_DEPTH];
  logic [3:0]  queue_head_q;
  logic [3:0]  queue_tail_q;
  logic [4:0]  queue_count_q;
  logic        queue_empty;
  logic        queue_full;
  logic        queue_push;
  logic        queue_pop;

  logic         bypass_ok;
  logic         bypass_start;
  logic         write_request;
  logic         window_request;
  logic         lookup_take;
  logic         table_enable;
  logic [7:0]   table_address;
  logic [127:0] table_write_data;
  logic [127:0] table_read_data;

  logic        read_window_q;
  logic        read_lookup_q;
  logic [7:0]  read_msg_q;
  logic        start_table_q;
  logic        lookup_resp_valid_q;
  logic        lookup_hit_q;
  logic        table_data_clk;
  logic [7:0]  table_msg_q;
  logic [15:0] table_tag_q;
  logic [7:0]  table_peer_msg_q;
  logic [23:0] table_length_q;
  logic [63:0] table_addr_q;

  // descriptor register
  assign capture = db_valid & db_ready_q;
  // Masked by the reset itself, so no doorbell is taken at the first edge of a core reset
  assign db_ready = db_ready_q & ~core_reset;

  rve_clock_gate u_desc_gate (
    .clk         (core_clk),
    .enable      (capture),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_msg_q      <= db_desc[7:0];
    desc_dir_q      <= db_desc[8];
    desc_tag_q      <= db_desc[31:16];
    desc_peer_msg_q <= db_desc[39:32];
    desc_length_q   <= db_desc[63:40];
    desc_addr_q     <= db_desc[127:64];
  end

  // check, then act
  assign refuse_check = valid_q[desc_msg_q] | (desc_length_q == 24'd0) | (~desc_dir_q & ~cfg_tx_enable);
  assign acting = hold_q == HOLD_ACT;

  assign queue_empty = queue_count_q == 5'd0;
  assign queue_full = queue_count_q == 5'(QUEUE_DEPTH);
  assign bypass_ok = queue_empty & start_ready;

  assign write_request = acting & ~refuse_q & (desc_dir_q | bypass_ok | ~queue_full);
  assign refuse_valid = acting & refuse_q;
  assign consume = write_request | (refuse_valid & refuse_ready);
  assign bypass_start = write_request & ~desc_dir_q & bypass_ok;
  assign queue_push = write_request & ~desc_dir_q & ~bypass_ok;

  assign refuse_msg = desc_msg_q;
  assign refuse_dir = desc_dir_q;
  assign refuse_tag = desc_tag_q;

  always_comb begin
    hold_next = hold_q;
    case (hold_q)
      HOLD_EMPTY: if (capture) hold_next = HOLD_CHECK;
      HOLD_CHECK: hold_next = HOLD_ACT;
      HOLD_ACT:   if (consume) hold_next = HOLD_EMPTY;
      default:    hold_next = HOLD_EMPTY;
    endcase
  end

  // The port takes at most one doorbell in three cycles, so db_ready can come
  // from a flop without a second descriptor register.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      hold_q     <= HOLD_EMPTY;
      refuse_q   <= 1'b0;
      db_ready_q <= 1'b0;
    end else begin
      hold_q     <= hold_next;
      db_ready_q <= host_link_up & (hold_next == HOLD_EMPTY);
      if (hold_q == HOLD_CHECK) begin
        refuse_q <= refuse_check;
      end
    end
  end

  // valid vector
  assign valid_set = write_request ? (256'd1 << desc_msg_q) : 256'd0;
  assign valid_tx_clear = tx_retire_valid ? (256'd1 << tx_retire_msg) : 256'd0;
  assign valid_rx_clear = rx_retire_valid ? (256'd1 << rx_retire_msg) : 256'd0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~valid_tx_clear & ~valid_rx_clear) | valid_set;
    end
  end

  // start queue
  assign queue_pop = start_table_q;
  assign start_queue_empty = queue_empty;

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    logic queue_clk;

    rve_clock_gate u_queue_gate (
      .clk         (core_clk),
      .enable      (queue_push & (queue_tail_q == 4'(index))),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    logic [7:0] entry_msg_q;

    always_ff @(posedge queue_clk) begin
      entry_msg_q <= desc_msg_q;
    end

    assign queue_msg_q[index] = entry_msg_q;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
      queue_count_q <= '0;
    end else begin
      if (queue_push) begin
        queue_tail_q <= queue_tail_q + 4'd1;
      end
      if (queue_pop) begin
        queue_head_q <= queue_head_q + 4'd1;
      end
      queue_count_q <= queue_count_q + 5'(queue_push) - 5'(queue_pop);
    end
  end

  // Table port priority is doorbell write, window load, look-up. A doorbell
  // write takes at most one cycle in three and a window load one in four, so
  // a look-up waits at most two cycles.
  assign window_request = ~queue_empty & start_ready & ~read_window_q & ~start_table_q & ~write_request;
  assign lookup_ready = ~write_request & ~window_request;
  assign lookup_take = lookup_valid & lookup_ready;

  assign table_enable = write_request | window_request | lookup_take;
  assign table_write_data = {desc_addr_q, desc_length_q, desc_peer_msg_q, desc_tag_q, 7'd0, desc_dir_q, desc_msg_q};

  always_comb begin
    if (write_request) begin
      table_address = desc_msg_q;
    end else if (window_request) begin
      table_address = queue_msg_q[queue_head_q];
    end else begin
      table_address = lookup_msg;
    end
  end

  rve_sram_256x128 u_table (
    .clk        (core_clk),
    .enable     (table_enable),
    .write      (write_request),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  // table read returns
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_window_q       <= 1'b0;
      read_lookup_q       <= 1'b0;
      start_table_q       <= 1'b0;
      lookup_resp_valid_q <= 1'b0;
    end else begin
      read_window_q       <= window_request;
      read_lookup_q       <= lookup_take;
      start_table_q       <= read_window_q;
      lookup_resp_valid_q <= read_lookup_q;
    end
  end

  always_ff @(posedge core_clk) begin
    read_msg_q   <= lookup_msg;
    lookup_hit_q <= valid_q[read_msg_q] & table_read_data[8];
  end

  rve_clock_gate u_table_data_gate (
    .clk         (core_clk),
    .enable      (read_window_q | read_lookup_q),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (table_data_clk)
  );

  always_ff @(posedge table_data_clk) begin
    table_msg_q      <= table_read_data[7:0];
    table_tag_q      <= table_read_data[31:16];
    table_peer_msg_q <= table_read_data[39:32];
    table_length_q   <= table_read_data[63:40];
    table_addr_q     <= table_read_data[127:64];
  end

  assign lookup_resp_valid = lookup_resp_valid_q;
  assign lookup_resp_hit = lookup_hit_q;
  assign lookup_resp_addr = table_addr_q;
  assign lookup_resp_length = table_length_q;
  assign lookup_resp_tag = table_tag_q;

  // starts to the read engine
  // A table start is raised only while start_ready has stayed high since its
  // read was granted, because no other start can load the window meanwhile.
  assign start_valid = bypass_start | start_table_q;
  assign start_msg = start_table_q ? table_msg_q : desc_msg_q;
  assign start_tag = start_table_q ? table_tag_q : desc_tag_q;
  assign start_peer_msg = start_table_q ? table_peer_msg_q : desc_peer_msg_q;
  assign start_length = start_table_q ? table_length_q : desc_length_q;
  assign start_addr = start_table_q ? table_addr_q : desc_addr_q;

endmodule

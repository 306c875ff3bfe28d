// Configuration and status registers in core_clk, reached from the ring node by a toggle handshake.
// A change of the synchronized request toggle copies the held request into core_clk registers,
// and the next cycle performs the access, loads the response word and flips the response toggle.
// While the ring's reset status is up the request toggle is ignored. A core reset, and a short
// window after it, reload the response toggle from the request toggle, so a request pending at
// the reset is answered but not performed, and neither reset makes an edge that replays a write.
module rve_config (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // handshake with the ring node
  input  logic        request_toggle,
  input  logic        request_write_held,
  input  logic [15:0] request_address_held,
  input  logic [31:0] request_data_held,
  input  logic        ring_reset_status,
  output logic        response_toggle,
  output logic [31:0] response_data_held,

  // status
  input  logic        host_link_up,
  input  logic        tx_idle,
  input  logic        rx_idle,
  input  logic        stat_ack_dropped,
  input  logic        stat_read_error,
  input  logic        stat_rid_change,
  input  logic        stat_write_error,
  input  logic        stat_rx_invalid,
  input  logic        stat_tx_done,
  input  logic        stat_rx_done,

  // configuration
  output logic        cfg_tx_enable,
  output logic        cfg_rx_enable,
  output logic [3:0]  cfg_arcache,
  output logic [2:0]  cfg_arprot,
  output logic [3:0]  cfg_awcache,
  output logic [2:0]  cfg_awprot
);

  localparam logic [15:0] ADDRESS_ID          = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL     = 16'h0004;
  localparam logic [15:0] ADDRESS_AXI_ATTR    = 16'h0008;
  localparam logic [15:0] ADDRESS_STATUS      = 16'h000C;
  localparam logic [15:0] ADDRESS_ACK_DROPPED = 16'h0010;
  localparam logic [15:0] ADDRESS_ERRORS      = 16'h0014;
  localparam logic [15:0] ADDRESS_TX_DONE     = 16'h0018;
  localparam logic [15:0] ADDRESS_RX_DONE     = 16'h001C;

  localparam logic [3:0]  RELOAD_CYCLES       = 4'd9;

  logic        request_toggle_sync;
  logic        ring_reset_status_sync;
  logic [3:0]  reload_count;
  logic        reload;
  logic        accept;
  logic        execute;
  logic        request_write;
  logic [15:0] request_address;
  logic [15:0] register_address;
  logic [31:0] request_data;
  logic [31:0] read_value;

  logic [1:0]  control;
  logic [13:0] axi_attr;
  logic [15:0] ack_dropped;
  logic [3:0]  errors;
  logic [31:0] tx_done;
  logic [31:0] rx_done;

  logic        write_control;
  logic        write_axi_attr;
  logic        write_errors;
  logic [3:0]  errors_clear;
  logic [3:0]  errors_set;

  logic        stat_ack_dropped_q;
  logic        stat_read_error_q;
  logic        stat_rid_change_q;
  logic        stat_write_error_q;
  logic        stat_rx_invalid_q;
  logic        stat_tx_done_q;
  logic        stat_rx_done_q;

  logic        request_clk;
  logic        response_clk;
  logic        axi_attr_clk;
  logic        ack_dropped_clk;
  logic        tx_done_clk;
  logic        rx_done_clk;

  // toggle handshake
  rve_sync u_sync_request_toggle (
    .clk      (core_clk),
    .async_in (request_toggle),
    .sync_out (request_toggle_sync)
  );

  rve_sync u_sync_ring_reset_status (
    .clk      (core_clk),
    .async_in (ring_reset_status),
    .sync_out (ring_reset_status_sync)
  );

  // reload window
  // The node toggles a request 10 ns after its data word, so one taken just before the reset pin
  // fell can reach us 14 ns after the pin, later than the end of a four-cycle reset. We reload for
  // 9 more cycles, which covers it with 1.8 ns to spare at the 5 ns ring_clk. A frame that starts
  // after the pin rises reaches us 2 ns after the window at the earliest and is performed.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reload_count <= RELOAD_CYCLES;
    end else if (reload_count != 4'd0) begin
      reload_count <= reload_count - 4'd1;
    end
  end

  assign reload = core_reset || reload_count != 4'd0;

  assign accept = !reload && !ring_reset_status_sync && !execute
               && request_toggle_sync != response_toggle;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      execute <= 1'b0;
    end else begin
      execute <= accept;
    end
  end

  // While reloading, the response toggle follows the request toggle. While the ring is also in
  // reset it is held at 0 instead, because the ring node then follows ours and two sides
  // following each other could swap values forever.
  always_ff @(posedge core_clk) begin
    if (reload) begin
      response_toggle <= ring_reset_status_sync ? 1'b0 : request_toggle_sync;
    end else if (execute) begin
      response_toggle <= !response_toggle;
    end
  end

  // request capture
  rve_clock_gate u_gate_request (
    .clk         (core_clk),
    .enable      (accept),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (accept) begin
      request_write <= request_write_held;
      request_address <= request_address_held;
      request_data <= request_data_held;
    end
  end

  // Address bits 1:0 are ignored.
  assign register_address = {request_address[15:2], 2'b00};

  // write strobes
  assign write_control = execute && request_write && register_address == ADDRESS_CONTROL;
  assign write_axi_attr = execute && request_write && register_address == ADDRESS_AXI_ATTR;
  assign write_errors = execute && request_write && register_address == ADDRESS_ERRORS;

  // read mux
  always_comb begin
    case (register_address)
      ADDRESS_ID:          read_value = 32'h5256_0100;
      ADDRESS_CONTROL:     read_value = {30'd0, control};
      ADDRESS_AXI_ATTR:    read_value = {17'd0, axi_attr[13:7], 1'b0, axi_attr[6:0]};
      ADDRESS_STATUS:      read_value = {29'd0, rx_idle, tx_idle, host_link_up};
      ADDRESS_ACK_DROPPED: read_value = {16'd0, ack_dropped};
      ADDRESS_ERRORS:      read_value = {28'd0, errors};
      ADDRESS_TX_DONE:     read_value = tx_done;
      ADDRESS_RX_DONE:     read_value = rx_done;
      default:             read_value = 32'd0;
    endcase
  end

  // response word
  rve_clock_gate u_gate_response (
    .clk         (core_clk),
    .enable      (execute),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (execute) begin
      response_data_held <= request_write ? request_data : read_value;
    end
  end

  // CONTROL
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      control <= 2'b11;
    end else if (write_control) begin
      control <= request_data[1:0];
    end
  end

  assign cfg_tx_enable = control[0];
  assign cfg_rx_enable = control[1];

  // AXI_ATTR
  rve_clock_gate u_gate_axi_attr (
    .clk         (core_clk),
    .enable      (write_axi_attr),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (axi_attr_clk)
  );

  always_ff @(posedge axi_attr_clk) begin
    if (core_reset) begin
      axi_attr <= {3'd0, 4'd3, 3'd0, 4'd3};
    end else if (write_axi_attr) begin
      axi_attr <= {request_data[14:12], request_data[11:8], request_data[6:4], request_data[3:0]};
    end
  end

  assign cfg_arcache = axi_attr[3:0];
  assign cfg_arprot = axi_attr[6:4];
  assign cfg_awcache = axi_attr[10:7];
  assign cfg_awprot = axi_attr[13:11];

  // status pulses
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stat_ack_dropped_q <= 1'b0;
      stat_read_error_q <= 1'b0;
      stat_rid_change_q <= 1'b0;
      stat_write_error_q <= 1'b0;
      stat_rx_invalid_q <= 1'b0;
      stat_tx_done_q <= 1'b0;
      stat_rx_done_q <= 1'b0;
    end else begin
      stat_ack_dropped_q <= stat_ack_dropped;
      stat_read_error_q <= stat_read_error;
      stat_rid_change_q <= stat_rid_change;
      stat_write_error_q <= stat_write_error;
      stat_rx_invalid_q <= stat_rx_invalid;
      stat_tx_done_q <= stat_tx_done;
      stat_rx_done_q <= stat_rx_done;
    end
  end

  // ERRORS
  // A bit set by hardware in the cycle of a clearing write stays set.
  assign errors_set = {stat_rx_invalid_q, stat_rid_change_q, stat_write_error_q, stat_read_error_q};
  assign errors_clear = write_errors ? request_data[3:0] : 4'd0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~errors_clear) | errors_set;
    end
  end

  // ACK_DROPPED
  rve_clock_gate u_gate_ack_dropped (
    .clk         (core_clk),
    .enable      (stat_ack_dropped_q),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (ack_dropped_clk)
  );

  always_ff @(posedge ack_dropped_clk) begin
    if (core_reset) begin
      ack_dropped <= '0;
    end else if (stat_ack_dropped_q && ack_dropped != 16'hFFFF) begin
      ack_dropped <= ack_dropped + 16'd1;
    end
  end

  // TX_DONE and RX_DONE
  rve_clock_gate u_gate_tx_done (
    .clk         (core_clk),
    .enable      (stat_tx_done_q),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (tx_done_clk)
  );

  always_ff @(posedge tx_done_clk) begin
    if (core_reset) begin
      tx_done <= '0;
    end else if (stat_tx_done_q) begin
      tx_done <= tx_done + 32'd1;
    end
  end

  rve_clock_gate u_gate_rx_done (
    .clk         (core_clk),
    .enable      (stat_rx_done_q),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (rx_done_clk)
  );

  always_ff @(posedge rx_done_clk) begin
    if (core_reset) begin
      rx_done <= '0;
    end else if (stat_rx_done_q) begin
      rx_done <= rx_done + 32'd1;
    end
  end

endmodule

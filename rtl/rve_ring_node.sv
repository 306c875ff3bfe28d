// Register ring node in ring_clk.
// Words enter through the port registers and are forwarded through a two-word queue, with
// the hop count of a request header lowered by one. A request with hop 0 is taken off the ring,
// held, and passed to the configuration registers by a toggle handshake. Its response frame
// goes out between frames once the handshake returns, while arriving words wait in the queue.
module rve_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // handshake with the configuration registers
  output logic        request_toggle,
  output logic        request_write_held,
  output logic [15:0] request_address_held,
  output logic [31:0] request_data_held,
  output logic        reset_status,
  input  logic        response_toggle,
  input  logic [31:0] response_data_held
);

  logic        in_present;
  logic        in_valid;
  logic [31:0] in_data;
  logic        expect_data;
  logic        in_header;
  logic        in_request;
  logic        consume_header;
  logic        consume_data;
  logic        capture_header;
  logic        capture_data;
  logic        capturing;
  logic        forward_push;
  logic [32:0] forward_word;

  logic [32:0] queue_word [2];
  logic [1:0]  queue_count;
  logic        queue_head;
  logic        queue_tail;
  logic [32:0] queue_head_word;

  logic        response_toggle_sync;
  logic [1:0]  settle_count;
  logic        track;
  logic        busy;
  logic        sent;
  logic        response_ready;
  logic        start_response;
  logic        emit_data;
  logic        out_is_header;

  logic        header_clk;
  logic        data_clk;

  // input port
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
    in_data <= ring_in_data;
  end

  // frame phase
  // A word that follows a header is its data word, and an idle cycle ends any frame. The phase
  // is followed on the raw valid and keeps running through a reset, which can end between the
  // two words of a frame, so these flops have no reset. They are known after one idle cycle.
  always_ff @(posedge ring_clk) begin
    in_present <= ring_in_valid;
    expect_data <= in_present && !expect_data;
  end

  // frame parse
  assign in_header = in_valid && !expect_data;
  assign in_request = !in_data[30];
  assign consume_header = in_header && in_request && in_data[29:24] == 6'd0;
  assign capture_header = consume_header && !busy;
  assign capture_data = in_valid && expect_data && capturing;

  // A data word is dropped when its header was consumed or came while the node was in reset.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      consume_data <= 1'b1;
      capturing <= 1'b0;
    end else begin
      consume_data <= !in_valid || consume_header;
      capturing <= capture_header;
    end
  end

  // forwarding
  // The ring master keeps one request per node outstanding, so a second one is dropped.
  assign forward_push = in_valid && !(in_header ? consume_header : consume_data);

  always_comb begin
    forward_word = {in_header, in_data};
    if (in_header && in_request) begin
      forward_word[29:24] = in_data[29:24] - 6'd1;
    end
  end

  // forwarding queue
  // Two words are enough, because our response is sent only when the queue is empty and takes two cycles.
  for (genvar entry = 0; entry < 2; entry++) begin : g_queue
    logic        load;
    logic        gated_clk;
    logic [32:0] word;

    assign load = forward_push && queue_tail == 1'(entry);

    rve_clock_gate u_clock_gate (
      .clk         (ring_clk),
      .enable      (load),
      .reset       (ring_reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (load) begin
        word <= forward_word;
      end
    end

    assign queue_word[entry] = word;
  end

  assign queue_head_word = queue_word[queue_head];

  // held request
  rve_clock_gate u_gate_header (
    .clk         (ring_clk),
    .enable      (capture_header),
    .reset       (ring_reset),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (capture_header) begin
      request_write_held <= in_data[31];
      request_address_held <= in_data[15:0];
    end
  end

  rve_clock_gate u_gate_data (
    .clk         (ring_clk),
    .enable      (capture_data),
    .reset       (ring_reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (capture_data) begin
      request_data_held <= in_data;
    end
  end

  // reset status
  // The status stays up three cycles past the reset. Our toggle follows the far one during
  // the reset and two of those cycles, and stops before the status falls, so the core never
  // takes the reload for a request.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      settle_count <= 2'd3;
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
    end
    reset_status <= ring_reset || settle_count != 2'd0;
  end

  assign track = reset_status && (ring_reset || settle_count[1]);

  // toggle handshake
  rve_sync u_sync_response_toggle (
    .clk      (ring_clk),
    .async_in (response_toggle),
    .sync_out (response_toggle_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (track) begin
      request_toggle <= response_toggle_sync;
    end else if (busy && !sent) begin
      request_toggle <= !request_toggle;
    end
  end

  assign response_ready = busy && sent && !emit_data && response_toggle_sync == request_toggle;
  assign start_response = response_ready && queue_count == 2'd0 && !(ring_out_valid && out_is_header);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      busy <= 1'b0;
      sent <= 1'b0;
    end else begin
      if (capture_data) begin
        busy <= 1'b1;
      end else if (emit_data) begin
        busy <= 1'b0;
      end
      if (busy && !sent && !track) begin
        sent <= 1'b1;
      end else if (emit_data) begin
        sent <= 1'b0;
      end
    end
  end

  // output port
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      out_is_header <= 1'b0;
      emit_data <= 1'b0;
      queue_count <= '0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
    end else begin
      if (forward_push) begin
        queue_tail <= !queue_tail;
      end
      emit_data <= start_response;
      if (start_response) begin
        ring_out_valid <= 1'b1;
        out_is_header <= 1'b1;
        ring_out_data <= {request_write_held, 1'b1, 6'd0, 8'd0, request_address_held};
        queue_count <= queue_count + {1'b0, forward_push};
      end else if (emit_data) begin
        ring_out_valid <= 1'b1;
        out_is_header <= 1'b0;
        ring_out_data <= response_data_held;
        queue_count <= queue_count + {1'b0, forward_push};
      end else if (queue_count != 2'd0) begin
        ring_out_valid <= 1'b1;
        out_is_header <= queue_head_word[32];
        ring_out_data <= queue_head_word[31:0];
        queue_head <= !queue_head;
        queue_count <= queue_count + {1'b0, forward_push} - 2'd1;
      end else begin
        ring_out_valid <= 1'b0;
        out_is_header <= 1'b0;
        queue_count <= queue_count + {1'b0, forward_push};
      end
    end
  end

endmodule

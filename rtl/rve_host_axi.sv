// Here we keep the AXI port registers and the five crossings between host_clk and core_clk:
// requests in 8-entry flop FIFOs, R and W beats in the register-file FIFOs and write responses
// in a 4-entry flop FIFO. Each domain runs a phase machine (RUN, STOP, CLEAR, WAIT), and a reset
// puts its own side in STOP with every crossing pointer frozen. The other side then stops using the
// crossings and follows into STOP (the host after draining the AXI bus, the core once tx_quiet and
// rx_quiet are high), and both clear their halves before they return to RUN together.
module rve_host_axi (
  input  logic         core_clk,
  input  logic         host_clk,
  input  logic         core_reset,
  input  logic         host_reset,
  input  logic         scan_en,

  // host AXI read address
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [5:0]   axi_arid,
  output logic [63:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,

  // host AXI read data
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [5:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // host AXI write address
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [63:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,

  // host AXI write data
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,

  // host AXI write response
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,

  // read requests and data, core side
  input  logic         ar_valid,
  output logic         ar_ready,
  input  logic [5:0]   ar_id,
  input  logic [63:0]  ar_addr,
  input  logic [7:0]   ar_len,
  output logic         r_valid,
  input  logic         r_ready,
  output logic [5:0]   r_id,
  output logic [255:0] r_data,
  output logic [1:0]   r_resp,
  output logic         r_last,

  // write requests, data and responses, core side
  input  logic         aw_valid,
  output logic         aw_ready,
  input  logic [63:0]  aw_addr,
  input  logic [7:0]   aw_len,
  input  logic         w_valid,
  output logic         w_ready,
  input  logic [255:0] w_data,
  /* verilator lint_off UNUSEDSIGNAL */
  // WLAST is taken from AWLEN, which also gives the burst ends for the drain after a core reset.
  input  logic         w_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]   w_bytes,
  output logic         b_valid,
  input  logic         b_ready,
  output logic [1:0]   b_resp,

  // configuration and link state
  input  logic [3:0]   cfg_arcache,
  input  logic [2:0]   cfg_arprot,
  input  logic [3:0]   cfg_awcache,
  input  logic [2:0]   cfg_awprot,
  input  logic         tx_quiet,
  input  logic         rx_quiet,
  output logic         host_link_up
);

  localparam logic [1:0] RUN = 2'b00;
  localparam int AR_WIDTH = 85;
  localparam int AW_WIDTH = 79;

  logic [1:0]          host_phase;
  logic [1:0]          core_phase;
  logic                host_reset_status;
  logic                core_reset_status;
  logic                host_clear;
  logic                core_clear;
  logic                host_active;
  logic                core_active;
  logic                host_open;
  logic                core_open;
  logic                host_idle;
  logic                core_quiet;
  logic                draining;

  logic [3:0]          ar_level;
  logic                ar_fifo_valid;
  logic                ar_load;
  logic [AR_WIDTH-1:0] ar_fifo_data;
  logic [7:0]          reads_outstanding;

  logic [3:0]          aw_level;
  logic                aw_fifo_valid;
  logic                aw_load;
  logic [AW_WIDTH-1:0] aw_fifo_data;
  logic [7:0]          writes_outstanding;

  logic                r_port_valid;
  logic [5:0]          r_port_id;
  logic [255:0]        r_port_data;
  logic [1:0]          r_port_resp;
  logic                r_port_last;
  logic [5:0]          r_level;
  logic [6:0]          r_level_pending;

  logic [7:0]          burst_length [4];
  logic [2:0]          burst_count;
  logic [1:0]          burst_head;
  logic [1:0]          burst_tail;
  logic [7:0]          beat_count;
  logic                w_fifo_available;
  logic                w_fifo_read_enable;
  logic [255:0]        w_fifo_data;
  logic [5:0]          w_fifo_bytes;
  logic                w_pop;
  logic [1:0]          w_held_after;
  logic                w_source;
  logic                w_issue;
  logic                w_issue_last;
  logic                w_in_flight;
  logic                w_in_flight_last;
  logic                w_in_flight_zero;
  logic [31:0]         w_incoming_strobe;
  logic                w_port_free;
  logic                w_port_load;
  logic                w_skid_load;
  logic                w_skid_valid;
  logic [255:0]        w_skid_data;
  logic [31:0]         w_skid_strobe;
  logic                w_skid_last;

  logic                b_port_valid;
  logic [1:0]          b_port_resp;
  logic [2:0]          b_level;
  logic [3:0]          b_level_pending;
  logic                b_fifo_valid;
  logic [1:0]          b_fifo_data;
  logic                b_out_valid;
  logic                b_pop;
  logic                b_take;

  logic                ar_port_clk;
  logic                aw_port_clk;
  logic                w_port_clk;
  logic                w_skid_clk;

  // link control
  rve_link_control u_host_link (
    .clk              (host_clk),
    .reset            (host_reset),
    .quiet            (host_idle),
    .far_phase        (core_phase),
    .far_reset_status (core_reset_status),
    .phase            (host_phase),
    .reset_status     (host_reset_status),
    .clear            (host_clear),
    .active           (host_active),
    .open             (host_open)
  );

  rve_link_control u_core_link (
    .clk              (core_clk),
    .reset            (core_reset),
    .quiet            (core_quiet),
    .far_phase        (host_phase),
    .far_reset_status (host_reset_status),
    .phase            (core_phase),
    .reset_status     (core_reset_status),
    .clear            (core_clear),
    .active           (core_active),
    .open             (core_open)
  );

  assign core_quiet = tx_quiet && rx_quiet;
  assign host_link_up = core_active;

  // The host drains the bus while it runs and the core does not.
  assign draining = host_phase == RUN && !host_open && !host_reset;

  // AR crossing
  assign ar_ready = core_open && ar_level != 4'd8;

  rve_flop_fifo_async #(.WIDTH(AR_WIDTH), .ADDRESS_WIDTH(3)) u_ar_fifo (
    .write_clk   (core_clk),
    .write_reset (core_reset),
    .write_clear (core_clear),
    .scan_en     (scan_en),
    .write_valid (ar_valid && ar_ready),
    .write_data  ({ar_id, ar_addr, ar_len, cfg_arcache, cfg_arprot}),
    .write_level (ar_level),
    .read_clk    (host_clk),
    .read_clear  (host_clear),
    .read_valid  (ar_fifo_valid),
    .read_ready  (ar_load),
    .read_data   (ar_fifo_data)
  );

  // AR port
  assign ar_load = host_open && ar_fifo_valid && (!axi_arvalid || axi_arready) && !reads_outstanding[7];

  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      axi_arvalid <= 1'b0;
    end else if (!axi_arvalid || axi_arready) begin
      axi_arvalid <= ar_load;
    end
  end

  rve_clock_gate u_gate_ar_port (
    .clk         (host_clk),
    .enable      (ar_load),
    .reset       (host_reset),
    .test_enable (scan_en),
    .gated_clk   (ar_port_clk)
  );

  always_ff @(posedge ar_port_clk) begin
    if (ar_load) begin
      {axi_arid, axi_araddr, axi_arlen, axi_arcache, axi_arprot} <= ar_fifo_data;
    end
  end

  // outstanding reads
  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      reads_outstanding <= '0;
    end else begin
      reads_outstanding <= reads_outstanding
                         + {7'd0, axi_arvalid && axi_arready}
                         - {7'd0, r_port_valid && r_port_last};
    end
  end

  // R port
  assign r_level_pending = {1'b0, r_level} + {6'd0, r_port_valid} + {6'd0, axi_rready};

  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      r_port_valid <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      r_port_valid <= axi_rvalid && axi_rready;
      axi_rready <= host_active ? (r_level_pending <= 7'd31) : draining;
    end
  end

  always_ff @(posedge host_clk) begin
    r_port_id <= axi_rid;
    r_port_data <= axi_rdata;
    r_port_resp <= axi_rresp;
    r_port_last <= axi_rlast;
  end

  // R crossing
  rve_read_fifo u_read_fifo (
    .host_clk     (host_clk),
    .host_clear   (host_clear),
    .write_enable (r_port_valid && host_active),
    .write_id     (r_port_id),
    .write_data   (r_port_data),
    .write_resp   (r_port_resp),
    .write_last   (r_port_last),
    .write_level  (r_level),
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .core_clear   (core_clear),
    .core_active  (core_open),
    .scan_en      (scan_en),
    .r_valid      (r_valid),
    .r_ready      (r_ready),
    .r_id         (r_id),
    .r_data       (r_data),
    .r_resp       (r_resp),
    .r_last       (r_last)
  );

  // AW crossing
  assign aw_ready = core_open && aw_level != 4'd8;

  rve_flop_fifo_async #(.WIDTH(AW_WIDTH), .ADDRESS_WIDTH(3)) u_aw_fifo (
    .write_clk   (core_clk),
    .write_reset (core_reset),
    .write_clear (core_clear),
    .scan_en     (scan_en),
    .write_valid (aw_valid && aw_ready),
    .write_data  ({aw_addr, aw_len, cfg_awcache, cfg_awprot}),
    .write_level (aw_level),
    .read_clk    (host_clk),
    .read_clear  (host_clear),
    .read_valid  (aw_fifo_valid),
    .read_ready  (aw_load),
    .read_data   (aw_fifo_data)
  );

  // AW port
  assign aw_load = host_open && aw_fifo_valid && (!axi_awvalid || axi_awready)
                && !writes_outstanding[7] && burst_count != 3'd4;

  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      axi_awvalid <= 1'b0;
    end else if (!axi_awvalid || axi_awready) begin
      axi_awvalid <= aw_load;
    end
  end

  rve_clock_gate u_gate_aw_port (
    .clk         (host_clk),
    .enable      (aw_load),
    .reset       (host_reset),
    .test_enable (scan_en),
    .gated_clk   (aw_port_clk)
  );

  always_ff @(posedge aw_port_clk) begin
    if (aw_load) begin
      {axi_awaddr, axi_awlen, axi_awcache, axi_awprot} <= aw_fifo_data;
    end
  end

  // outstanding writes
  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      writes_outstanding <= '0;
    end else begin
      writes_outstanding <= writes_outstanding
                          + {7'd0, axi_awvalid && axi_awready}
                          - {7'd0, b_port_valid};
    end
  end

  // burst lengths
  // Every AW taken from the crossing leaves its length here, and its W beats are read only
  // after that. The drain after a core reset uses the same lengths to end each burst.
  for (genvar entry = 0; entry < 4; entry++) begin : g_burst
    logic       load;
    logic       gated_clk;
    logic [7:0] length;

    assign load = aw_load && burst_tail == 2'(entry);

    rve_clock_gate u_clock_gate (
      .clk         (host_clk),
      .enable      (load),
      .reset       (host_reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (load) begin
        length <= aw_fifo_data[14:7];
      end
    end

    assign burst_length[entry] = length;
  end

  assign w_issue_last = beat_count == burst_length[burst_head];

  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      burst_count <= '0;
      burst_head <= '0;
      burst_tail <= '0;
      beat_count <= '0;
    end else begin
      burst_count <= burst_count + {2'd0, aw_load} - {2'd0, w_issue && w_issue_last};
      if (aw_load) begin
        burst_tail <= burst_tail + 2'd1;
      end
      if (w_issue) begin
        if (w_issue_last) begin
          burst_head <= burst_head + 2'd1;
          beat_count <= '0;
        end else begin
          beat_count <= beat_count + 8'd1;
        end
      end
    end
  end

  // W crossing
  rve_write_fifo u_write_fifo (
    .core_clk       (core_clk),
    .core_clear     (core_clear),
    .core_active    (core_open),
    .w_valid        (w_valid),
    .w_ready        (w_ready),
    .w_data         (w_data),
    .w_bytes        (w_bytes),
    .host_clk       (host_clk),
    .host_clear     (host_clear),
    .read_available (w_fifo_available),
    .read_enable    (w_fifo_read_enable),
    .read_data      (w_fifo_data),
    .read_bytes     (w_fifo_bytes)
  );

  // W beat issue
  // The port register and the skid register hold two beats. A register-file read is issued
  // only when both beats in hand and the one in flight leave room, so WVALID never drops.
  // While draining, a beat is made up without a read and goes out with zero strobes.
  assign w_pop = axi_wvalid && axi_wready;
  assign w_held_after = {1'b0, axi_wvalid} + {1'b0, w_skid_valid} + {1'b0, w_in_flight} - {1'b0, w_pop};
  assign w_source = host_open ? w_fifo_available : draining;
  assign w_issue = burst_count != 3'd0 && w_held_after <= 2'd1 && w_source;
  assign w_fifo_read_enable = w_issue && host_open;

  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      w_in_flight <= 1'b0;
    end else begin
      w_in_flight <= w_issue;
    end
    w_in_flight_last <= w_issue_last;
    w_in_flight_zero <= !host_open;
  end

  // strobes from the byte count
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      w_incoming_strobe[i] = !w_in_flight_zero && 6'(i) < w_fifo_bytes;
    end
  end

  // W port and skid
  assign w_port_free = !axi_wvalid || w_pop;
  assign w_port_load = w_port_free && (w_skid_valid || w_in_flight);
  assign w_skid_load = w_in_flight && (!w_port_free || w_skid_valid);

  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      axi_wvalid <= 1'b0;
      w_skid_valid <= 1'b0;
    end else begin
      if (w_port_free) begin
        axi_wvalid <= w_skid_valid || w_in_flight;
      end
      if (w_skid_load) begin
        w_skid_valid <= 1'b1;
      end else if (w_port_free) begin
        w_skid_valid <= 1'b0;
      end
    end
  end

  rve_clock_gate u_gate_w_port (
    .clk         (host_clk),
    .enable      (w_port_load),
    .reset       (host_reset),
    .test_enable (scan_en),
    .gated_clk   (w_port_clk)
  );

  always_ff @(posedge w_port_clk) begin
    if (w_port_load) begin
      if (w_skid_valid) begin
        axi_wdata <= w_skid_data;
        axi_wstrb <= w_skid_strobe;
        axi_wlast <= w_skid_last;
      end else begin
        axi_wdata <= w_fifo_data;
        axi_wstrb <= w_incoming_strobe;
        axi_wlast <= w_in_flight_last;
      end
    end
  end

  rve_clock_gate u_gate_w_skid (
    .clk         (host_clk),
    .enable      (w_skid_load),
    .reset       (host_reset),
    .test_enable (scan_en),
    .gated_clk   (w_skid_clk)
  );

  always_ff @(posedge w_skid_clk) begin
    if (w_skid_load) begin
      w_skid_data <= w_fifo_data;
      w_skid_strobe <= w_incoming_strobe;
      w_skid_last <= w_in_flight_last;
    end
  end

  // B port
  assign b_level_pending = {1'b0, b_level} + {3'd0, b_port_valid} + {3'd0, axi_bready};

  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      b_port_valid <= 1'b0;
      axi_bready <= 1'b0;
    end else begin
      b_port_valid <= axi_bvalid && axi_bready;
      axi_bready <= host_active ? (b_level_pending <= 4'd3) : draining;
    end
    b_port_resp <= axi_bresp;
  end

  // B crossing
  rve_flop_fifo_async #(.WIDTH(2), .ADDRESS_WIDTH(2)) u_b_fifo (
    .write_clk   (host_clk),
    .write_reset (host_reset),
    .write_clear (host_clear),
    .scan_en     (scan_en),
    .write_valid (b_port_valid && host_active),
    .write_data  (b_port_resp),
    .write_level (b_level),
    .read_clk    (core_clk),
    .read_clear  (core_clear),
    .read_valid  (b_fifo_valid),
    .read_ready  (b_take),
    .read_data   (b_fifo_data)
  );

  // B output register
  assign b_valid = core_open && b_out_valid;
  assign b_pop = b_valid && b_ready;
  assign b_take = core_open && b_fifo_valid && (!b_out_valid || b_pop);

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      b_out_valid <= 1'b0;
    end else if (!b_out_valid || b_pop) begin
      b_out_valid <= b_take;
    end
    if (b_take) begin
      b_resp <= b_fifo_data;
    end
  end

  // host idle
  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      host_idle <= 1'b0;
    end else begin
      host_idle <= !axi_arvalid && !axi_awvalid && !axi_wvalid && !w_skid_valid && !w_in_flight
                && burst_count == 3'd0 && reads_outstanding == 8'd0 && writes_outstanding == 8'd0
                && !r_port_valid && !b_port_valid;
    end
  end

endmodule

// Top with two control outputs left unknown after reset, for the four-state reset check's self-test
module tailwind_rve #(
  parameter int WINDOW = 16
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         host_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         host_rst_n,
  input  logic         ring_rst_n,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // doorbells
  input  logic         db_valid,
  output logic         db_ready,
  input  logic [127:0] db_desc,

  // completions
  output logic         cq_valid,
  input  logic         cq_ready,
  output logic [63:0]  cq_data,

  // register ring
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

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

  // transmit put stream
  output logic         net_tx_valid,
  input  logic         net_tx_ready,
  output logic [255:0] net_tx_data,
  output logic [63:0]  net_tx_hdr,
  output logic         net_tx_sop,
  output logic         net_tx_eop,

  // receive put stream
  input  logic         net_rx_valid,
  output logic         net_rx_ready,
  input  logic [255:0] net_rx_data,
  input  logic [63:0]  net_rx_hdr,
  input  logic         net_rx_sop,
  input  logic         net_rx_eop,

  // acknowledgments of transmitted chunks, from the peer
  input  logic         net_tx_ack_valid,
  output logic         net_tx_ack_ready,
  input  logic [31:0]  net_tx_ack_data,

  // acknowledgments of received chunks, to the peer
  output logic         net_rx_ack_valid,
  input  logic         net_rx_ack_ready,
  output logic [31:0]  net_rx_ack_data
);

  logic core_reset;
  logic host_reset;
  logic ring_reset;

  rve_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .reset_n_in(core_rst_n),
    .reset_out (core_reset)
  );

  rve_reset_sync u_host_reset_sync (
    .clk       (host_clk),
    .reset_n_in(host_rst_n),
    .reset_out (host_reset)
  );

  rve_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .reset_n_in(ring_rst_n),
    .reset_out (ring_reset)
  );

  // cleared by reset
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cq_valid <= 1'b0;
    end else begin
      cq_valid <= db_valid;
    end
  end

  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      axi_arvalid <= 1'b0;
    end else begin
      axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  // faults: no reset on db_ready, and sop left floating
  always_ff @(posedge core_clk) begin
    db_ready <= ~db_ready;
  end

  assign net_tx_sop = 1'bz;

  assign scan_out = '0;
  assign cq_data = '0;
  assign ring_out_data = '0;
  assign axi_arid = '0;
  assign axi_araddr = '0;
  assign axi_arlen = '0;
  assign axi_arcache = '0;
  assign axi_arprot = '0;
  assign axi_rready = 1'b1;
  assign axi_awvalid = 1'b0;
  assign axi_awaddr = '0;
  assign axi_awlen = '0;
  assign axi_awcache = '0;
  assign axi_awprot = '0;
  assign axi_wvalid = 1'b0;
  assign axi_wdata = '0;
  assign axi_wstrb = '0;
  assign axi_wlast = 1'b0;
  assign axi_bready = 1'b1;
  assign net_tx_valid = 1'b0;
  assign net_tx_data = '0;
  assign net_tx_hdr = '0;
  assign net_tx_eop = 1'b0;
  assign net_rx_ready = 1'b1;
  assign net_tx_ack_ready = 1'b1;
  assign net_rx_ack_valid = 1'b0;
  assign net_rx_ack_data = '0;

endmodule

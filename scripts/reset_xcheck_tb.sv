// Four-state reset check of tailwind_rve: control outputs must be known once reset has acted
`timescale 1ps/1ps

module reset_xcheck_tb;

  // Outputs are judged from this edge of their own clock after the first reset, which leaves
  // room for the reset synchronizer and for a status bit that comes through a synchronizer
  // from another domain.
  localparam int SETTLE_EDGES = 8;

  localparam int CONTROL_COUNT = 30;
  localparam int CORE = 0;
  localparam int HOST = 1;
  localparam int RING = 2;

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         db_valid = 1'b0;
  logic         db_ready;
  logic [127:0] db_desc = '0;
  logic         cq_valid;
  logic         cq_ready = 1'b1;
  logic [63:0]  cq_data;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         axi_arvalid;
  logic         axi_arready = 1'b1;
  logic [5:0]   axi_arid;
  logic [63:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [5:0]   axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         axi_awvalid;
  logic         axi_awready = 1'b1;
  logic [63:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready = 1'b1;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [1:0]   axi_bresp = '0;
  logic         net_tx_valid;
  logic         net_tx_ready = 1'b1;
  logic [255:0] net_tx_data;
  logic [63:0]  net_tx_hdr;
  logic         net_tx_sop;
  logic         net_tx_eop;
  logic         net_rx_valid = 1'b0;
  logic         net_rx_ready;
  logic [255:0] net_rx_data = '0;
  logic [63:0]  net_rx_hdr = '0;
  logic         net_rx_sop = 1'b0;
  logic         net_rx_eop = 1'b0;
  logic         net_tx_ack_valid = 1'b0;
  logic         net_tx_ack_ready;
  logic [31:0]  net_tx_ack_data = '0;
  logic         net_rx_ack_valid;
  logic         net_rx_ack_ready = 1'b1;
  logic [31:0]  net_rx_ack_data;

  tailwind_rve dut (.*);

  // clocks, with phases that keep their edges apart
  always #533 core_clk = ~core_clk;

  initial begin
    #170;
    forever #500 host_clk = ~host_clk;
  end

  initial begin
    #310;
    forever #2500 ring_clk = ~ring_clk;
  end

  // control outputs and their domains
  logic [CONTROL_COUNT-1:0] controls;
  string control_names [CONTROL_COUNT];
  int control_domain [CONTROL_COUNT];

  assign controls = {scan_out,
                     ring_out_valid,
                     axi_bready, axi_wvalid, axi_awvalid, axi_rready, axi_arvalid,
                     net_rx_ack_valid, net_tx_ack_ready, net_rx_ready, net_tx_eop, net_tx_sop, net_tx_valid,
                     cq_valid, db_ready};

  initial begin
    control_names[0] = "db_ready";
    control_names[1] = "cq_valid";
    control_names[2] = "net_tx_valid";
    control_names[3] = "net_tx_sop";
    control_names[4] = "net_tx_eop";
    control_names[5] = "net_rx_ready";
    control_names[6] = "net_tx_ack_ready";
    control_names[7] = "net_rx_ack_valid";
    control_names[8] = "axi_arvalid";
    control_names[9] = "axi_rready";
    control_names[10] = "axi_awvalid";
    control_names[11] = "axi_wvalid";
    control_names[12] = "axi_bready";
    control_names[13] = "ring_out_valid";
    for (int i = 0; i < 16; i++) begin
      control_names[14 + i] = $sformatf("scan_out[%0d]", i);
    end
    for (int i = 0; i < CONTROL_COUNT; i++) begin
      control_domain[i] = (i >= 8 && i <= 12) ? HOST : (i == 13) ? RING : CORE;
    end
  end

  // edge counts since time zero
  int core_edges = 0;
  int host_edges = 0;
  int ring_edges = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge host_clk) host_edges++;
  always @(posedge ring_clk) ring_edges++;

  // sampling and reporting
  int samples [3] = '{0, 0, 0};
  int unknown_samples = 0;
  int unknown_count [CONTROL_COUNT];
  int unknown_outputs = 0;

  task automatic judge(input int domain, input int edges);
    if (edges < SETTLE_EDGES) begin
      return;
    end
    samples[domain]++;
    for (int i = 0; i < CONTROL_COUNT; i++) begin
      if (control_domain[i] == domain && $isunknown(controls[i])) begin
        unknown_samples++;
        if (unknown_count[i] == 0) begin
          unknown_outputs++;
          $display("UNKNOWN %s is %b at %0t ps, cycle %0d of its clock", control_names[i], controls[i], $time, edges);
        end
        unknown_count[i]++;
      end
    end
  endtask

  // Sampling at the falling edge sees the values that the next rising edge will pass on.
  always @(negedge core_clk) judge(CORE, core_edges);
  always @(negedge host_clk) judge(HOST, host_edges);
  always @(negedge ring_clk) judge(RING, ring_edges);

  // reset sequence
  initial begin
    for (int i = 0; i < CONTROL_COUNT; i++) begin
      unknown_count[i] = 0;
    end

    // all domains together, released in turn
    #50000;
    core_rst_n = 1'b1;
    #1300;
    host_rst_n = 1'b1;
    #1600;
    ring_rst_n = 1'b1;

    // each domain alone
    #100000;
    core_rst_n = 1'b0;
    #8500;
    core_rst_n = 1'b1;
    #100000;
    host_rst_n = 1'b0;
    #8000;
    host_rst_n = 1'b1;
    #100000;
    ring_rst_n = 1'b0;
    #20000;
    ring_rst_n = 1'b1;
    #150000;

    for (int i = 0; i < CONTROL_COUNT; i++) begin
      if (unknown_count[i] != 0) begin
        $display("UNKNOWN %s in %0d samples", control_names[i], unknown_count[i]);
      end
    end
    $display("SUMMARY outputs %0d", CONTROL_COUNT);
    $display("SUMMARY core_samples %0d", samples[CORE]);
    $display("SUMMARY host_samples %0d", samples[HOST]);
    $display("SUMMARY ring_samples %0d", samples[RING]);
    $display("SUMMARY unknown_outputs %0d", unknown_outputs);
    $display("SUMMARY unknown_samples %0d", unknown_samples);
    $display("SUMMARY end");
    $finish;
  end

endmodule

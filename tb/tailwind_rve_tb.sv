`timescale 1ns/1ps

// Top-level testbench of tailwind_rve
module tailwind_rve_tb;

  import rve_ref_model_pkg::*;
  import rve_scoreboard_pkg::*;

  localparam real HOST_PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 5.0;

  localparam int REG_ID = 'h00;
  localparam int REG_CONTROL = 'h04;
  localparam int REG_AXI_ATTR = 'h08;
  localparam int REG_STATUS = 'h0C;
  localparam int REG_ACK_DROPPED = 'h10;
  localparam int REG_ERRORS = 'h14;
  localparam int REG_TX_DONE = 'h18;
  localparam int REG_RX_DONE = 'h1C;

  // Clocks and resets
  real core_period_ns = 1.066666;
  logic core_clk = 0;
  logic host_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 1;
  logic host_rst_n = 1;
  logic ring_rst_n = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #0.31;
    forever begin
      #(core_period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #0.137;
    forever begin
      #(HOST_PERIOD_NS / 2.0) host_clk = ~host_clk;
    end
  end

  initial begin
    #1.713;
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end
  end

  // Design
  logic         db_valid;
  logic         db_ready;
  logic [127:0] db_desc;
  logic         cq_valid;
  logic         cq_ready;
  logic [63:0]  cq_data;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [5:0]   axi_arid;
  logic [63:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [5:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [63:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         net_tx_valid;
  logic         net_tx_ready;
  logic [255:0] net_tx_data;
  logic [63:0]  net_tx_hdr;
  logic         net_tx_sop;
  logic         net_tx_eop;
  logic         net_rx_valid;
  logic         net_rx_ready;
  logic [255:0] net_rx_data;
  logic [63:0]  net_rx_hdr;
  logic         net_rx_sop;
  logic         net_rx_eop;
  logic         net_tx_ack_valid;
  logic         net_tx_ack_ready;
  logic [31:0]  net_tx_ack_data;
  logic         net_rx_ack_valid;
  logic         net_rx_ack_ready;
  logic [31:0]  net_rx_ack_data;
  logic [15:0]  scan_out;

  tailwind_rve dut (
    .core_clk         (core_clk),
    .host_clk         (host_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .host_rst_n       (host_rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out),
    .db_valid         (db_valid),
    .db_ready         (db_ready),
    .db_desc          (db_desc),
    .cq_valid         (cq_valid),
    .cq_ready         (cq_ready),
    .cq_data          (cq_data),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arcache      (axi_arcache),
    .axi_arprot       (axi_arprot),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awcache      (axi_awcache),
    .axi_awprot       (axi_awprot),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .net_tx_valid     (net_tx_valid),
    .net_tx_ready     (net_tx_ready),
    .net_tx_data      (net_tx_data),
    .net_tx_hdr       (net_tx_hdr),
    .net_tx_sop       (net_tx_sop),
    .net_tx_eop       (net_tx_eop),
    .net_rx_valid     (net_rx_valid),
    .net_rx_ready     (net_rx_ready),
    .net_rx_data      (net_rx_data),
    .net_rx_hdr       (net_rx_hdr),
    .net_rx_sop       (net_rx_sop),
    .net_rx_eop       (net_rx_eop),
    .net_tx_ack_valid (net_tx_ack_valid),
    .net_tx_ack_ready (net_tx_ack_ready),
    .net_tx_ack_data  (net_tx_ack_data),
    .net_rx_ack_valid (net_rx_ack_valid),
    .net_rx_ack_ready (net_rx_ack_ready),
    .net_rx_ack_data  (net_rx_ack_data)
  );

  // Bus-functional models
  rve_host_memory u_host (
    .host_clk    (host_clk),
    .host_rst_n  (host_rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp)
  );

  rve_axi_checker u_axi_checker (
    .host_clk    (host_clk),
    .host_rst_n  (host_rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rlast   (axi_rlast),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready)
  );

  rve_net_peer u_peer (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .net_tx_valid     (net_tx_valid),
    .net_tx_ready     (net_tx_ready),
    .net_tx_data      (net_tx_data),
    .net_tx_hdr       (net_tx_hdr),
    .net_tx_sop       (net_tx_sop),
    .net_tx_eop       (net_tx_eop),
    .net_rx_valid     (net_rx_valid),
    .net_rx_ready     (net_rx_ready),
    .net_rx_data      (net_rx_data),
    .net_rx_hdr       (net_rx_hdr),
    .net_rx_sop       (net_rx_sop),
    .net_rx_eop       (net_rx_eop),
    .net_tx_ack_valid (net_tx_ack_valid),
    .net_tx_ack_ready (net_tx_ack_ready),
    .net_tx_ack_data  (net_tx_ack_data),
    .net_rx_ack_valid (net_rx_ack_valid),
    .net_rx_ack_ready (net_rx_ack_ready),
    .net_rx_ack_data  (net_rx_ack_data)
  );

  rve_doorbell_driver u_software (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .db_valid   (db_valid),
    .db_ready   (db_ready),
    .db_desc    (db_desc),
    .cq_valid   (cq_valid),
    .cq_ready   (cq_ready),
    .cq_data    (cq_data)
  );

  rve_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Scoreboard
  initial begin
    board = new();
  end

  // Ports in reset offer and take nothing
  // The internal reset rises after the second clock edge at which the pin is low, and every port handshake is
  // masked by it from there.
  int     core_edges_low = 0;
  int     host_edges_low = 0;
  int     ring_edges_low = 0;
  longint core_edges_with_host_low = 0;

  always @(posedge core_clk) begin
    if (core_edges_low >= 2 &&
        (db_ready !== 0 || cq_valid !== 0 || net_tx_valid !== 0 || net_rx_ready !== 0 || net_tx_ack_ready !== 0 ||
         net_rx_ack_valid !== 0)) begin
      board.error($sformatf("core port active in core reset: db_ready %b cq_valid %b net_tx_valid %b net_rx_ready %b net_tx_ack_ready %b net_rx_ack_valid %b",
                            db_ready, cq_valid, net_tx_valid, net_rx_ready, net_tx_ack_ready, net_rx_ack_valid));
    end
    if (core_edges_low == 1 && !core_rst_n) begin
      #0.02;
      board.core_reset_asserted($realtime);
    end
    core_edges_low = core_rst_n ? 0 : core_edges_low + 1;
    core_edges_with_host_low = host_rst_n ? 0 : core_edges_with_host_low + 1;
    if (core_edges_with_host_low > 8 && (db_ready !== 0 || net_rx_ready !== 0)) begin
      board.error($sformatf("db_ready %b net_rx_ready %b while the host domain is in reset", db_ready, net_rx_ready));
    end
  end

  always @(posedge host_clk) begin
    if (host_edges_low >= 2 &&
        (axi_arvalid !== 0 || axi_awvalid !== 0 || axi_wvalid !== 0 || axi_rready !== 0 || axi_bready !== 0)) begin
      board.error($sformatf("AXI port active in host reset: arvalid %b awvalid %b wvalid %b rready %b bready %b",
                            axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready));
    end
    host_edges_low = host_rst_n ? 0 : host_edges_low + 1;
  end

  always @(posedge ring_clk) begin
    if (ring_edges_low >= 2 && ring_out_valid !== 0) begin
      board.error("ring_out_valid high in ring reset");
    end
    ring_edges_low = ring_rst_n ? 0 : ring_edges_low + 1;
  end

  // Handshake outputs move only at a rising edge of their own clock, resets included
  realtime core_edge_ns = -1.0;
  realtime host_edge_ns = -1.0;
  realtime ring_edge_ns = -1.0;

  always @(posedge core_clk) core_edge_ns = $realtime;
  always @(posedge host_clk) host_edge_ns = $realtime;
  always @(posedge ring_clk) ring_edge_ns = $realtime;

  always @(db_ready or cq_valid or net_tx_valid or net_rx_ready or net_tx_ack_ready or net_rx_ack_valid) begin
    if ($realtime > 0 && $realtime != core_edge_ns) begin
      board.error($sformatf("core port handshake changed %0.3f ns after a core_clk edge: db_ready %b cq_valid %b net_tx_valid %b net_rx_ready %b net_tx_ack_ready %b net_rx_ack_valid %b",
                            $realtime - core_edge_ns, db_ready, cq_valid, net_tx_valid, net_rx_ready, net_tx_ack_ready,
                            net_rx_ack_valid));
    end
  end

  always @(axi_arvalid or axi_awvalid or axi_wvalid or axi_rready or axi_bready) begin
    if ($realtime > 0 && $realtime != host_edge_ns) begin
      board.error($sformatf("AXI handshake changed %0.3f ns after a host_clk edge", $realtime - host_edge_ns));
    end
  end

  always @(ring_out_valid) begin
    if ($realtime > 0 && $realtime != ring_edge_ns) begin
      board.error($sformatf("ring_out_valid changed %0.3f ns after a ring_clk edge", $realtime - ring_edge_ns));
    end
  end

  // Receive stall after a notice put
  // The engine takes at most one beat after a notice put while it walks all 256 message numbers. A put offered at
  // once has its first beat taken and then sees net_rx_ready low for the rest of the walk, which is measured.
  localparam int NOTICE_STALL_CYCLES = 256;
  int notice_stalls[$];
  int notice_age = -1;
  int notice_beats = 0;
  int notice_low = 0;
  bit notice_followed = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      notice_age = -1;
    end else if (notice_age >= 0) begin
      notice_age++;
      notice_followed = notice_followed || (notice_age == 1 && net_rx_valid === 1);
      if (net_rx_valid === 1 && net_rx_ready === 1) begin
        notice_beats++;
      end else if (net_rx_ready === 0 && notice_beats == 1) begin
        notice_low++;
      end
      if (notice_beats == 2) begin
        if (notice_age <= NOTICE_STALL_CYCLES) begin
          board.error($sformatf("second beat after a notice put taken %0d cycles after it, more than %0d expected",
                                notice_age, NOTICE_STALL_CYCLES));
        end
        if (notice_followed) begin
          notice_stalls.push_back(notice_low);
          if (notice_low < NOTICE_STALL_CYCLES) begin
            board.error($sformatf("net_rx_ready low for %0d cycles after a notice put, at least %0d expected",
                                  notice_low, NOTICE_STALL_CYCLES));
          end
        end
        notice_age = -1;
      end
    end
    if (net_rx_valid === 1 && net_rx_ready === 1 && net_rx_sop === 1 && net_rx_hdr === '0) begin
      notice_age = 0;
      notice_beats = 0;
      notice_low = 0;
      notice_followed = 0;
    end
  end

  // Run settings
  string test_name = "workload";
  int    seed = 1;
  int    parity = 0;
  real   watchdog_ns = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("parity=%d", parity));
    void'($urandom(seed));
    wait (board != null);
    board.verbose = $test$plusargs("verbose");
  end

  // Watchdog
  initial begin
    wait (watchdog_ns > 0);
    #(watchdog_ns);
    board.error($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // Message numbers and host addresses
  doorbell_item items_by_msg[256];
  int next_msg = 0;
  int peer_slot = 0;
  bit peer_gen[64];

  function automatic int allocate_msg();
    for (int i = 0; i < 256; i++) begin
      int m;
      m = (next_msg + i) % 256;
      if (items_by_msg[m] == null || items_by_msg[m].finished()) begin
        next_msg = (m + 1) % 256;
        return m;
      end
    end
    board.error("bench: no free message number");
    return 0;
  endfunction

  function automatic longint unsigned tx_region(int msg);
    return 64'h4000_0000_0000_0000 + (longint'(msg) << 36) + (longint'($urandom_range(255, 0)) << 24);
  endfunction

  function automatic longint unsigned rx_region(int msg);
    return 64'h9000_0000_0000_0000 + (longint'(msg) << 36) + (longint'($urandom_range(255, 0)) << 24);
  endfunction

  function automatic doorbell_item post_tx(longint unsigned addr, int length, bit probe = 0, int msg = -1);
    descriptor_t desc;
    doorbell_item item;
    desc = '0;
    desc.msg = 8'((msg < 0) ? allocate_msg() : msg);
    desc.dir = 0;
    desc.reserved = 7'($urandom);
    desc.tag = 16'($urandom);
    desc.peer_msg = desc.msg;
    desc.length = 24'(length);
    desc.addr = addr;
    item = new(desc);
    item.probe = probe;
    items_by_msg[int'(desc.msg)] = item;
    doorbells.push_back(item);
    return item;
  endfunction

  function automatic rx_put_job make_rx_put(int msg, int chunk, int bytes, bit last);
    rx_put_job job;
    job = new();
    job.header.msg = 8'(msg);
    job.header.chunk = 16'(chunk);
    job.header.slot = 6'(peer_slot);
    job.header.gen = peer_gen[peer_slot];
    job.header.last = last;
    job.header.bytes = 10'(bytes);
    peer_gen[peer_slot] = ~peer_gen[peer_slot];
    peer_slot = (peer_slot + 1) % 64;
    for (int j = 0; j < (bytes + 31) / 32; j++) begin
      logic [255:0] beat;
      for (int w = 0; w < 8; w++) begin
        beat[32*w +: 32] = $urandom;
      end
      job.beats.push_back(beat);
    end
    return job;
  endfunction

  // A receive buffer, and the peer's puts for it once the doorbell is in
  function automatic doorbell_item post_rx(longint unsigned addr, int length, int msg = -1);
    descriptor_t desc;
    doorbell_item item;
    int chunks;
    desc = '0;
    desc.msg = 8'((msg < 0) ? allocate_msg() : msg);
    desc.dir = 1;
    desc.reserved = 7'($urandom);
    desc.tag = 16'($urandom);
    desc.peer_msg = 8'($urandom);
    desc.length = 24'(length);
    desc.addr = addr | 64'($urandom_range(31, 0));
    item = new(desc);
    chunks = (length + 511) / 512;
    for (int k = 0; k < chunks; k++) begin
      int bytes;
      bytes = (length - 512 * k > 512) ? 512 : length - 512 * k;
      item.puts.push_back(make_rx_put(int'(desc.msg), k, bytes, k == chunks - 1));
    end
    items_by_msg[int'(desc.msg)] = item;
    doorbells.push_back(item);
    return item;
  endfunction

  // A put that no valid message is waiting for
  task automatic send_stray_put(int msg, int bytes);
    rx_put_job job;
    job = make_rx_put(msg, 0, bytes, 1);
    job.not_before = $realtime;
    rx_jobs.push_back(job);
  endtask

  // Waiting
  function automatic bit quiet();
    return doorbells.size() == 0 && u_software.idle() && rx_jobs.size() == 0 && u_peer.rx_idle() &&
           board.outstanding_messages() == 0 && board.rx_puts.size() == 0 && board.refusals.size() == 0 &&
           u_peer.pending_acks() == 0 && u_host.idle();
  endfunction

  task automatic wait_quiet(real limit_ns);
    realtime start;
    start = $realtime;
    while (!quiet() && $realtime < start + limit_ns) begin
      #50;
    end
    if (!quiet()) begin
      board.error($sformatf("traffic not finished after %0.0f ns: %0d messages valid, %0d receive puts unacknowledged, %0d doorbells queued, %0d acknowledgments pending",
                            limit_ns, board.outstanding_messages(), board.rx_puts.size(), doorbells.size(),
                            u_peer.pending_acks()));
    end
    repeat (20) @(posedge core_clk);
  endtask

  task automatic wait_item(doorbell_item item, real limit_ns);
    realtime start;
    start = $realtime;
    while (!item.finished() && $realtime < start + limit_ns) begin
      #20;
    end
    if (!item.finished()) begin
      board.error($sformatf("msg %0d not finished after %0.0f ns", item.desc.msg, limit_ns));
    end
  endtask

  task automatic wait_transferred(doorbell_item item, real limit_ns);
    realtime start;
    start = $realtime;
    while (!item.transferred && $realtime < start + limit_ns) begin
      @(posedge core_clk);
    end
    if (!item.transferred) begin
      board.error($sformatf("doorbell for msg %0d not taken after %0.0f ns", item.desc.msg, limit_ns));
    end
  endtask

  // Resets
  task automatic start_up();
    board.latency_limit_ns = 8.0 * core_period_ns + 4.0 * HOST_PERIOD_NS;
    u_software.core_period_ns = core_period_ns;
    // The resets fall after time zero, so the asynchronous set and clear of the synchronizers see an edge.
    #0.05;
    core_rst_n = 0;
    host_rst_n = 0;
    ring_rst_n = 0;
    fork
      repeat (3) @(posedge core_clk);
      repeat (3) @(posedge host_clk);
      repeat (3) @(posedge ring_clk);
    join
    #0.1;
    board.ports_defined = 1;
    #85;
    ring_rst_n = 1;
    #7.3;
    host_rst_n = 1;
    #3.1;
    core_rst_n = 1;
    #200;
  endtask

  task automatic assert_core_reset();
    @(negedge core_clk);
    #0.2;
    core_rst_n = 0;
  endtask

  task automatic release_core_reset(int cycles);
    repeat (cycles) @(negedge core_clk);
    #0.2;
    core_rst_n = 1;
  endtask

  task automatic assert_host_reset();
    @(negedge host_clk);
    #0.2;
    host_rst_n = 0;
    board.host_reset_asserted($realtime);
  endtask

  // db_ready falls with the host link, some cycles after the host reset pin
  task automatic wait_link_down(real limit_ns);
    realtime start;
    start = $realtime;
    while (db_ready !== 0 && $realtime < start + limit_ns) begin
      @(posedge core_clk);
    end
    if (db_ready !== 0) begin
      board.error($sformatf("db_ready still high %0.0f ns after the host reset pin fell", limit_ns));
    end
  endtask

  task automatic release_host_reset(int cycles);
    repeat (cycles) @(negedge host_clk);
    #0.2;
    host_rst_n = 1;
  endtask

  // Registers
  task automatic check_registers();
    logic [31:0] value;
    u_ring.expect_read(REG_ID, 32'h5256_0100);
    u_ring.expect_read(REG_STATUS, 32'h0000_0007, board.undefined_messages_valid() ? 32'h0000_0005 : 32'h0000_0007);
    u_ring.expect_read(REG_TX_DONE, 32'(board.tx_done_count));
    u_ring.expect_read(REG_RX_DONE, 32'(board.rx_done_count));
    u_ring.expect_read(REG_ACK_DROPPED, (board.ack_dropped_count > 'hFFFF) ? 32'hFFFF : 32'(board.ack_dropped_count));
    u_ring.read(REG_ERRORS, value);
    if ((value & 32'(board.errors_must)) != 32'(board.errors_must) ||
        (value & ~32'(board.errors_must | board.errors_may)) != 0) begin
      board.error($sformatf("ERRORS reads 0x%08h, expected bits 0x%01h (may also have 0x%01h)", value,
                            board.errors_must, board.errors_may));
    end
  endtask

  task automatic finish_run();
    wait_quiet(40000.0);
    check_registers();
    u_ring.drain(40);
    board.final_check();
    $display("run %s: %0d puts, %0d transmit acknowledgments, %0d receive acknowledgments, %0d completions, %0d read and %0d write bursts, at most %0d chunk reads outstanding, %0d doorbell latency checks (worst %0.3f ns)",
             test_name, board.puts_checked, board.tx_acks_delivered, board.rx_acks_checked, board.completions_checked,
             board.read_bursts_checked, board.write_bursts_checked, board.most_outstanding_reads, board.latency_checks,
             board.latency_worst_ns);
    if (board.error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", board.error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Shared steps of the runs
  function automatic doorbell_item post_duplicate(doorbell_item original, bit receive = 0);
    descriptor_t desc;
    doorbell_item item;
    desc = original.desc;
    desc.dir = receive;
    desc.tag = 16'($urandom);
    item = new(desc);
    doorbells.push_back(item);
    return item;
  endfunction

  // Reads are allowed from the write on when enabling, and stop only after the response when disabling.
  task automatic ring_write_control(logic [31:0] value);
    if (value[0]) begin
      board.tx_enable = 1;
    end
    u_ring.write(REG_CONTROL, value);
    if (board.tx_enable && !value[0]) begin
      board.tx_disable_time = $realtime;
    end
    board.tx_enable = value[0];
  endtask

  task automatic ring_write_axi_attr(logic [31:0] value);
    u_ring.write(REG_AXI_ATTR, value);
    board.axi_attr = value & 32'h0000_7F7F;
  endtask

  task automatic ring_clear_errors(logic [3:0] bits);
    u_ring.write(REG_ERRORS, 32'(bits));
    board.errors_must &= ~bits;
    board.errors_may &= ~bits;
  endtask

  task automatic post_mixed(int count, int largest);
    for (int i = 0; i < count; i++) begin
      int length;
      length = $urandom_range(largest, 1);
      if ($urandom_range(2, 0) == 0) begin
        void'(post_rx(rx_region(next_msg), length));
      end else begin
        void'(post_tx(tx_region(next_msg) + 64'($urandom_range(4095, 0)), length));
      end
    end
  endtask

  // A 64 KB message from an aligned source with the put stream always ready
  task automatic measure_drain(string label, bit print_figures, bit probe, bit check_rx_ready = 0);
    doorbell_item drain;
    longint cycles;
    longint start_cycles;
    board.settings.read_latency_ns = 400.0;
    board.settings.read_jitter_ns = 0;
    board.settings.r_reorder = 0;
    board.settings.tx_ready_mode = READY_ALWAYS;
    board.settings.ack_delay_min = 20;
    board.settings.ack_delay_max = 500;
    drain = post_tx(tx_region(next_msg) + 64'h0000_0000_0040_0000, 65536, probe);
    wait_transferred(drain, 4000.0);
    u_peer.watch(drain.record);
    u_peer.expect_rx_ready = check_rx_ready;
    for (int i = 0; i < 4; i++) begin
      void'(post_rx(rx_region(next_msg), 16384));
    end
    wait_item(drain, 20000.0);
    if (drain.record == null || drain.record.first_put_cycle < 0 || u_peer.watched_read_edge < 0) begin
      board.error($sformatf("%s: no puts to measure", label));
      return;
    end
    cycles = drain.record.last_put_cycle - drain.record.first_put_cycle + 1;
    start_cycles = drain.record.first_put_cycle - u_peer.watched_read_edge;
    if (print_figures) begin
      $display("FIGURE drain_cycles %0d", cycles);
      $display("FIGURE drain_start_cycles %0d", start_cycles);
    end else begin
      $display("%s: drain %0d cycles, start %0d cycles", label, cycles, start_cycles);
    end
    if (cycles > 2048) begin
      board.error($sformatf("%s: 64 KB drained in %0d core cycles, limit 2048", label, cycles));
    end
    u_peer.watch(null);
  endtask

  // Sustained workload
  task automatic run_workload();
    int messages;
    int receive_messages;
    messages = 48;
    receive_messages = 16;
    void'($value$plusargs("messages=%d", messages));
    board.settings.write_latency_ns = 200.0;

    // drain of one aligned 64 KB message with receive traffic
    measure_drain("workload", 1, 1, 1);
    wait_quiet(20000.0);

    // unaligned 16 KB messages at port rate with receive traffic
    board.settings.read_latency_ns = 500.0;
    board.settings.r_reorder = 0;
    board.settings.tx_ready_mode = READY_PORT_RATE;
    board.settings.ack_delay_min = 20;
    board.settings.ack_delay_max = 600;
    board.settings.rx_valid_percent = 84;
    u_peer.arm_run(longint'(messages) * 512);
    for (int i = 0; i < messages; i++) begin
      void'(post_tx(tx_region(next_msg) + 64'($urandom_range(31, 1)) + 64'(32 * $urandom_range(127, 0)), 16384));
      if (i < receive_messages) begin
        void'(post_rx(rx_region(next_msg), 16384));
      end
    end
    wait_quiet(60000.0);
    u_peer.expect_rx_ready = 0;
    if (u_peer.rx_ready_low_cycles > 0) begin
      $display("net_rx_ready was low in %0d cycles with a receive beat waiting", u_peer.rx_ready_low_cycles);
    end
    $display("port rate: %0d put beats from cycle %0d to %0d, %0d bubbles", longint'(messages) * 512,
             u_peer.run_first_cycle, u_peer.run_last_cycle, u_peer.run_bubbles);
    if (u_peer.run_beats_left != 0) begin
      board.error($sformatf("port rate: %0d put beats missing", u_peer.run_beats_left));
    end
    if (u_peer.run_bubbles != 0) begin
      board.error($sformatf("port rate: %0d put bubbles, the first at cycle %0d", u_peer.run_bubbles,
                            u_peer.run_first_bubble));
    end
    wait_quiet(20000.0);

    measure_interleaved_rate();
  endtask

  // Enough 16 KB messages to fill any window, put stream always ready, host latency just under 500 ns
  // The put rate from the first beat to the last must reach the port's 25 GB/s.
  task automatic measure_interleaved_rate();
    int messages;
    int length;
    longint beats;
    longint cycles;
    real gbytes_per_s;
    messages = 24;
    length = 16384;
    beats = longint'(messages) * length / 32;
    board.settings.read_latency_ns = 490.0;
    board.settings.read_jitter_ns = 0;
    board.settings.r_reorder = 0;
    board.settings.tx_ready_mode = READY_ALWAYS;
    board.settings.ack_delay_min = 20;
    board.settings.ack_delay_max = 500;
    u_peer.arm_run(beats);
    for (int i = 0; i < messages; i++) begin
      void'(post_tx(tx_region(next_msg) + 64'($urandom_range(31, 1)) + 64'(32 * $urandom_range(127, 0)), length));
    end
    wait_quiet(60000.0);
    if (u_peer.run_beats_left != 0) begin
      board.error($sformatf("interleaved rate: %0d put beats missing", u_peer.run_beats_left));
      return;
    end
    cycles = u_peer.run_last_cycle - u_peer.run_first_cycle + 1;
    gbytes_per_s = 32.0 * real'(beats) / (real'(cycles) * core_period_ns);
    $display("interleaved rate: %0d messages of %0d bytes, %0d put beats in %0d cycles, %0.2f GB/s",
             messages, length, beats, cycles, gbytes_per_s);
    if (gbytes_per_s < 25.0) begin
      board.error($sformatf("interleaved rate: %0.2f GB/s at the put port, below the 25 GB/s line rate",
                            gbytes_per_s));
    end
  endtask

  // Unaligned sources and buffers around 4 KB pages
  task automatic run_page_cross();
    int source_offsets[$] = '{4095, 4080, 4065, 4064, 4063, 3616, 3596, 3584, 0, 7, 3583, 4000};
    int source_lengths[$] = '{1, 31, 33, 512, 513, 1000, 4097, 8191, 4096, 5000, 2, 600};
    int buffer_offsets[$] = '{4064, 4032, 3616, 3584, 3552, 0, 3072, 4000};
    int buffer_lengths[$] = '{1, 33, 511, 512, 513, 1500, 4096, 5000};
    board.settings.read_latency_ns = 150.0;
    board.settings.write_latency_ns = 60.0;
    board.settings.tx_ready_mode = READY_RANDOM;
    board.settings.tx_ready_percent = 80;
    void'(post_tx(tx_region(next_msg) + 64'h0000_0000_0003_0000 + 64'(source_offsets[0]), source_lengths[0], 1));
    repeat (60) @(posedge core_clk);
    for (int i = 1; i < source_offsets.size(); i++) begin
      void'(post_tx(tx_region(next_msg) + 64'h0000_0000_0005_0000 + 64'(source_offsets[i]), source_lengths[i]));
      if (i < buffer_offsets.size()) begin
        void'(post_rx(rx_region(next_msg) + 64'h0000_0000_0007_0000 + 64'(buffer_offsets[i]), buffer_lengths[i]));
      end
    end
    void'(post_rx(rx_region(next_msg) + 64'(buffer_offsets[0]), buffer_lengths[0]));
    wait_quiet(30000.0);

    // random lengths and alignments
    for (int i = 0; i < 16; i++) begin
      void'(post_tx(tx_region(next_msg) + 64'(4096 - $urandom_range(600, 1)), $urandom_range(3000, 1)));
      void'(post_rx(rx_region(next_msg) + 64'(4096 - 32 * $urandom_range(20, 1)), $urandom_range(3000, 1)));
    end

    case_split_with_burst_between();
  endtask

  // Random back-pressure on every port
  task automatic run_backpressure();
    board.settings.tx_ready_mode = READY_RANDOM;
    board.settings.tx_ready_percent = 55;
    board.settings.cq_ready_percent = 40;
    board.settings.rx_ack_ready_percent = 50;
    board.settings.axi_ready_percent = 60;
    board.settings.r_gap_percent = 25;
    board.settings.b_gap_percent = 30;
    board.settings.rx_valid_percent = 65;
    board.settings.ack_valid_gap_percent = 30;
    board.settings.read_latency_ns = 60.0;
    board.settings.read_jitter_ns = 500;
    board.settings.write_latency_ns = 40.0;
    board.settings.ack_delay_min = 1;
    board.settings.ack_delay_max = 300;
    u_software.gap_percent = 50;
    post_mixed(30, 12000);
    wait_quiet(60000.0);

    // the same with ports that stall for long stretches
    board.settings.tx_ready_percent = 15;
    board.settings.cq_ready_percent = 10;
    board.settings.rx_ack_ready_percent = 10;
    board.settings.axi_ready_percent = 20;
    post_mixed(10, 3000);
  endtask

  // Late, duplicated, out-of-order and stale acknowledgments
  task automatic run_ack_order();
    board.settings.read_latency_ns = 200.0;
    board.settings.ack_delay_min = 1;
    board.settings.ack_delay_max = 1;
    void'(post_tx(tx_region(next_msg) + 64'h0000_0000_0000_0100, 4096, 1));
    wait_quiet(10000.0);

    board.settings.ack_delay_min = 1;
    board.settings.ack_delay_max = 500;
    board.settings.ack_late_percent = 10;
    board.settings.ack_late_delay = 1500;
    board.settings.ack_duplicate_percent = 25;
    board.settings.ack_stale_percent = 25;
    for (int i = 0; i < 16; i++) begin
      void'(post_tx(tx_region(next_msg) + 64'($urandom_range(4095, 0)), $urandom_range(8192, 512)));
    end
    for (int i = 0; i < 3; i++) begin
      void'(post_rx(rx_region(next_msg), $urandom_range(4096, 1)));
    end

    // chunk numbers above 255 in both directions
    void'(post_tx(tx_region(next_msg) + 64'h0000_0000_0100_0007, 163840 + 77));
    void'(post_rx(rx_region(next_msg) + 64'h0000_0000_0100_0000, 139264 + 5));
    wait_quiet(60000.0);
    $display("ack_order: %0d faulty acknowledgments sent, %0d counted as dropped", u_peer.acks_faulty,
             board.ack_dropped_count);
    if (board.ack_dropped_count != u_peer.acks_faulty) begin
      board.error($sformatf("%0d faulty acknowledgments sent, the bench expects %0d dropped", u_peer.acks_faulty,
                            board.ack_dropped_count));
    end
  endtask

  // Error responses, refusals and stray puts
  task automatic run_errors();
    doorbell_item read_failed;
    doorbell_item write_failed;
    doorbell_item busy;
    doorbell_item peer_failed;
    doorbell_item refused;
    longint unsigned source;
    longint unsigned buffer;
    board.settings.read_latency_ns = 150.0;
    board.settings.write_latency_ns = 80.0;

    // read error on chunk 3 of an 8 KB message, with a bystander
    source = tx_region(next_msg) + 64'h0000_0000_0001_0000;
    board.settings.read_error_addr.push_back(source + 3 * 512);
    read_failed = post_tx(source, 8192, 1);
    void'(post_tx(tx_region(next_msg) + 64'h0000_0000_0001_0011, 8192));

    // write error on chunk 2 of a 4 KB receive message
    buffer = rx_region(next_msg) + 64'h0000_0000_0002_0000;
    board.settings.write_error_addr.push_back(buffer + 2 * 512);
    write_failed = post_rx(buffer, 4096);

    // peer error on chunk 1
    peer_failed = post_tx(tx_region(next_msg) + 64'h0000_0000_0000_0040, 3000);
    board.settings.error_ack_peer_msg = int'(peer_failed.desc.peer_msg);
    board.settings.error_ack_chunk = 1;
    wait_quiet(20000.0);
    if (read_failed.record == null || read_failed.record.completion_status != STATUS_HOST_ERROR) begin
      board.error("message with a read error did not end with status 1");
    end
    if (write_failed.record == null || write_failed.record.completion_status != STATUS_HOST_ERROR) begin
      board.error("message with a write error did not end with status 1");
    end
    if (peer_failed.record == null || peer_failed.record.completion_status != STATUS_PEER_ERROR) begin
      board.error("message with a peer error did not end with status 3");
    end
    board.settings.error_ack_peer_msg = -1;

    // refusals for zero length, a valid message, the same message twice in a row and tx_enable clear
    void'(post_tx(tx_region(next_msg), 0));
    void'(post_rx(rx_region(next_msg), 0));
    board.settings.read_latency_ns = 2000.0;
    busy = post_tx(tx_region(next_msg), 2048);
    void'(post_duplicate(busy));
    void'(post_duplicate(busy, 1));
    wait_transferred(busy, 2000.0);
    repeat (20) @(posedge core_clk);
    void'(post_duplicate(busy));
    ring_write_control(32'h0000_0002);
    refused = post_tx(tx_region(next_msg), 100);
    void'(post_rx(rx_region(next_msg), 100));
    wait_transferred(refused, 2000.0);
    ring_write_control(32'h0000_0003);
    board.settings.read_latency_ns = 150.0;
    wait_quiet(20000.0);

    // puts for a message never posted and for one already completed
    send_stray_put(200, 100);
    send_stray_put(int'(write_failed.desc.msg), 512);
    wait_quiet(5000.0);

    // ERRORS is write-one-to-clear, bit by bit
    u_ring.expect_read(REG_ERRORS, 32'h0000_000B);
    ring_clear_errors(4'b0001);
    u_ring.expect_read(REG_ERRORS, 32'h0000_000A);
    ring_clear_errors(4'b1111);
    u_ring.expect_read(REG_ERRORS, 32'h0000_0000);
    board.settings.read_error_addr.delete();
    board.settings.write_error_addr.delete();

    // a second read error on the last chunk, with its first chunks already sent
    source = tx_region(next_msg) + 64'h0000_0000_0000_0008;
    board.settings.read_error_addr.push_back(source + 5 * 512);
    void'(post_tx(source, 6 * 512));
    wait_quiet(10000.0);
    board.settings.read_error_addr.delete();

    // abort while the put of an earlier chunk is held at the port
    // Acknowledgments are held, so chunk k of the message takes slot k. The put on slot 60 stalls after its
    // first beat, and chunk 62 fails during the stall, later than chunk 61 lands. The put must still finish.
    begin
      doorbell_item long_failed;
      realtime start;
      source = tx_region(next_msg) + 64'h0000_0000_0020_0000;
      board.settings.read_error_addr.push_back(source + 62 * 512);
      board.settings.slow_read_addr.push_back(source + 62 * 512);
      board.settings.slow_read_extra_ns = 800.0;
      u_peer.hold_acks = 1;
      u_peer.stall_seen = 0;
      u_peer.stall_cycles = 1500;
      u_peer.stall_slot = 60;
      long_failed = post_tx(source, 63 * 512);
      start = $realtime;
      while (!u_peer.stall_seen && $realtime < start + 20000.0) begin
        @(posedge core_clk);
      end
      if (!u_peer.stall_seen) begin
        board.error("bench: no put on slot 60 to hold");
      end
      while (u_peer.stall_left > 0) begin
        @(posedge core_clk);
      end
      repeat (50) @(posedge core_clk);
      u_peer.stall_slot = -1;
      u_peer.hold_acks = 0;
      wait_quiet(20000.0);
      if (long_failed.record == null || long_failed.record.completion_status != STATUS_HOST_ERROR) begin
        board.error("message aborted behind a held put did not end with status 1");
      end
      board.settings.read_error_addr.delete();
      board.settings.slow_read_addr.delete();
      board.settings.slow_read_extra_ns = 0;
    end

    // transmit completion while refused doorbells stream in
    // Refusals share the transmit completion path, and the completion must not wait for the end of the stream.
    // cq_ready is high one cycle in six, so a refusal is always waiting when the path frees.
    begin
      doorbell_item sent;
      doorbell_item stream[$];
      realtime start;
      board.settings.ack_delay_min = 1;
      board.settings.ack_delay_max = 1;
      u_peer.hold_acks = 1;
      sent = post_tx(tx_region(next_msg) + 64'h0000_0000_0000_0080, 512);
      start = $realtime;
      while ((sent.record == null || sent.record.last_put_cycle < 0) && $realtime < start + 5000.0) begin
        @(posedge core_clk);
      end
      board.settings.cq_ready_period = 6;
      for (int i = 0; i < 40; i++) begin
        stream.push_back(post_tx(tx_region(next_msg), 0));
      end
      wait_transferred(stream[3], 2000.0);
      u_peer.hold_acks = 0;
      wait_item(sent, 5000.0);
      board.settings.cq_ready_period = 0;
      if (stream[stream.size() - 1].finished()) begin
        board.error($sformatf("transmit completion of msg %0d held behind %0d refused doorbells", sent.desc.msg,
                              stream.size()));
      end
      wait_quiet(10000.0);
      board.settings.ack_delay_min = 8;
      board.settings.ack_delay_max = 200;
    end

    // write responses that queue while dropped puts are skipped, one of them an error
    // A full chunk is followed by dropped puts and three one-beat chunks, so the three write responses come
    // back to back while the engine steps over the dropped puts.
    for (int variant = 0; variant < 6; variant++) begin
      int dropped;
      int failing;
      doorbell_item first;
      doorbell_item one_beat[3];
      longint unsigned one_beat_buffer[3];
      rx_put_job jobs[$];
      first = post_rx(rx_region(next_msg), 512);
      jobs.push_back(first.puts[0]);
      first.puts.delete();
      for (int i = 0; i < 3; i++) begin
        one_beat_buffer[i] = rx_region(next_msg);
        one_beat[i] = post_rx(one_beat_buffer[i], 32);
        one_beat[i].puts.delete();
      end
      dropped = 3 + variant / 2;
      failing = 1 + variant % 2;
      board.settings.write_error_addr.push_back(one_beat_buffer[failing]);
      wait_transferred(one_beat[2], 2000.0);
      repeat (12) @(posedge core_clk);
      for (int i = 0; i < dropped; i++) begin
        jobs.push_back(make_rx_put(allocate_msg(), 0, 32, 1));
      end
      for (int i = 0; i < 3; i++) begin
        jobs.push_back(make_rx_put(int'(one_beat[i].desc.msg), 0, 32, 1));
      end
      foreach (jobs[i]) begin
        jobs[i].not_before = $realtime;
        rx_jobs.push_back(jobs[i]);
      end
      wait_quiet(10000.0);
      for (int i = 0; i < 3; i++) begin
        if (one_beat[i].record == null || one_beat[i].record.completion_status != (i == failing ? STATUS_HOST_ERROR : STATUS_OK)) begin
          board.error($sformatf("one-beat receive message %0d behind %0d dropped puts ended with the wrong status", i,
                                dropped));
        end
      end
      board.settings.write_error_addr.delete();
    end
    ring_clear_errors(4'b1010);

    // a change of RID inside a burst, after which the two messages involved are undefined
    board.settings.read_latency_ns = 300.0;
    board.settings.r_interleave_once = 1;
    void'(post_tx(tx_region(next_msg) + 64'h0000_0000_0000_0100, 512));
    void'(post_tx(tx_region(next_msg) + 64'h0000_0000_0000_0300, 512));
    wait_quiet(10000.0);
    if (board.settings.r_interleave_once) begin
      board.error("bench: no two read bursts met for the RID change");
    end
    u_ring.expect_read(REG_ERRORS, 32'h0000_0004, 32'h0000_0006);
    ring_clear_errors(4'b0100);
    board.errors_may[0] = 1;
    u_ring.expect_read(REG_ERRORS, 32'h0000_0000, 32'h0000_0006);

    // normal traffic afterwards
    board.settings.read_latency_ns = 150.0;
    post_mixed(6, 3000);

    case_split_error_slot_reused();
  endtask

  // Register ring
  task automatic run_ring();
    logic [31:0] value;
    doorbell_item held;
    doorbell_item refused;
    doorbell_item waiting;
    int beats_before;

    // reset values, unused addresses, read-only registers
    u_ring.expect_read(REG_ID, 32'h5256_0100);
    u_ring.expect_read(REG_CONTROL, 32'h0000_0003);
    u_ring.expect_read(REG_AXI_ATTR, 32'h0000_0303);
    u_ring.expect_read(REG_STATUS, 32'h0000_0007, board.undefined_messages_valid() ? 32'h0000_0005 : 32'h0000_0007);
    u_ring.expect_read(REG_ACK_DROPPED, 32'h0000_0000);
    u_ring.expect_read(REG_ERRORS, 32'h0000_0000);
    u_ring.expect_read(REG_TX_DONE, 32'h0000_0000);
    u_ring.expect_read(REG_RX_DONE, 32'h0000_0000);
    u_ring.expect_read('h20, 32'h0000_0000);
    u_ring.expect_read('hFFFC, 32'h0000_0000);
    u_ring.expect_read('h0003, 32'h5256_0100);
    u_ring.write(REG_ID, 32'h1234_5678);
    u_ring.write(REG_STATUS, 32'h0);
    u_ring.write(REG_TX_DONE, 32'hFFFF_FFFF);
    u_ring.write('h40, 32'hFFFF_FFFF);
    u_ring.expect_read(REG_ID, 32'h5256_0100);
    u_ring.expect_read(REG_TX_DONE, 32'h0000_0000);
    u_ring.expect_read('h40, 32'h0000_0000);
    u_ring.write(REG_CONTROL, 32'hFFFF_FFFF);
    u_ring.expect_read(REG_CONTROL, 32'h0000_0003);
    ring_write_axi_attr(32'hFFFF_FFFF);
    u_ring.expect_read(REG_AXI_ATTR, 32'h0000_7F7F);

    // attributes reach AR and AW
    ring_write_axi_attr(32'h0000_6B5D);
    u_ring.expect_read(REG_AXI_ATTR, 32'h0000_6B5D);
    void'(post_tx(tx_region(next_msg) + 64'h21, 3000, 1));
    void'(post_rx(rx_region(next_msg), 3000));
    wait_quiet(10000.0);
    ring_write_axi_attr(32'h0000_1A24);
    void'(post_tx(tx_region(next_msg) + 64'h5, 1500));
    void'(post_rx(rx_region(next_msg), 1500));
    wait_quiet(10000.0);

    // reads stop and transmit doorbells are refused while tx_enable is clear
    board.settings.read_latency_ns = 300.0;
    held = post_tx(tx_region(next_msg), 24576);
    wait_transferred(held, 2000.0);
    repeat (100) @(posedge core_clk);
    ring_write_control(32'h0000_0002);
    refused = post_tx(tx_region(next_msg), 512);
    wait_transferred(refused, 2000.0);
    #2000;
    u_ring.expect_read(REG_STATUS, 32'h0000_0005);
    if (held.finished()) begin
      board.error("message completed while tx_enable was clear");
    end
    ring_write_control(32'h0000_0003);
    wait_quiet(20000.0);

    // receive puts wait at the next put boundary while rx_enable is clear
    ring_write_control(32'h0000_0001);
    beats_before = u_peer.rx_beats_sent;
    waiting = post_rx(rx_region(next_msg), 4096);
    #2500;
    if (u_peer.rx_beats_sent != beats_before) begin
      board.error("receive put beats taken while rx_enable was clear");
    end
    u_ring.expect_read(REG_STATUS, 32'h0000_0003, 32'h0000_0003);
    ring_write_control(32'h0000_0003);
    wait_quiet(10000.0);

    // forwarded frames keep every bit but the hop count
    begin
      logic [31:0] header;
      ring_frame_t frame;
      header = u_ring.header_of(1, REG_CONTROL, 3);
      frame.header = u_ring.header_of(1, REG_CONTROL, 2);
      frame.data = 32'h0000_0000;
      u_ring.forwards_expected.push_back(frame);
      u_ring.send_frame(header, 32'h0000_0000);
      header = u_ring.header_of(1, REG_CONTROL, 1);
      frame.header = u_ring.header_of(1, REG_CONTROL, 0);
      u_ring.forwards_expected.push_back(frame);
      u_ring.send_frame(header, 32'h0000_0000);
      header = u_ring.header_of(0, REG_ERRORS, 5) | 32'h4000_0000;
      frame.header = header;
      frame.data = 32'hCAFE_F00D;
      u_ring.forwards_expected.push_back(frame);
      u_ring.send_frame(header, 32'hCAFE_F00D);
      u_ring.drain(60);
      u_ring.expect_read(REG_CONTROL, 32'h0000_0003);
    end

    // frames that arrive while the node sends its own response
    // The gap after the request steps one cycle at a time, so one of the frames reaches the node in the cycle
    // in which its response header leaves and has to wait in the forwarding queue.
    for (int gap = 2; gap < 40; gap++) begin
      logic [31:0] header;
      logic [31:0] data;
      ring_frame_t frame;
      bit ok;
      header = u_ring.header_of(0, REG_ID, 0);
      if (gap % 2 == 0) begin
        frame.header = u_ring.header_of(gap % 4 == 0, 'h100 + 4 * gap, 2);
      end else begin
        frame.header = u_ring.header_of(1, 'h200 + 4 * gap, 0) | 32'h4000_0000;
      end
      frame.data = 32'hA5C3_0000 | 32'(gap);
      u_ring.send_frame(header, 32'h0);
      u_ring.transfers++;
      repeat (gap) @(negedge ring_clk);
      u_ring.send_frame_now(frame.header, frame.data);
      if (gap % 2 == 0) begin
        frame.header = u_ring.header_of(gap % 4 == 0, 'h100 + 4 * gap, 1);
      end
      u_ring.forwards_expected.push_back(frame);
      u_ring.wait_response(header, data, ok, 40);
      if (!ok) begin
        board.error($sformatf("ring: no response to a read of ID with a frame %0d cycles behind it", gap));
      end else if (data != 32'h5256_0100) begin
        board.error($sformatf("ring: ID reads 0x%08h with a frame %0d cycles behind the request", data, gap));
      end
      u_ring.drain(12);
    end

    // ERRORS set by hardware, cleared by a write
    send_stray_put(77, 64);
    wait_quiet(5000.0);
    u_ring.expect_read(REG_ERRORS, 32'h0000_0008);
    ring_clear_errors(4'b0111);
    u_ring.expect_read(REG_ERRORS, 32'h0000_0008);
    ring_clear_errors(4'b1000);
    u_ring.expect_read(REG_ERRORS, 32'h0000_0000);
    ring_write_axi_attr(32'h0000_0303);
  endtask

  // Host reset alone in mid-traffic, twice, then a drain at full rate
  task automatic host_reset_once(real delay_ns, int length);
    doorbell_item during_tx;
    doorbell_item during_rx;
    for (int i = 0; i < 6; i++) begin
      void'(post_tx(tx_region(next_msg) + 64'($urandom_range(4095, 0)), length));
    end
    for (int i = 0; i < 4; i++) begin
      void'(post_rx(rx_region(next_msg), length));
    end
    #(delay_ns);
    assert_host_reset();
    during_tx = post_tx(tx_region(next_msg) + 64'h3, 5000);
    during_rx = post_rx(rx_region(next_msg), 5000);
    u_ring.expect_read(REG_STATUS, 32'h0000_0000, 32'h0000_0001);
    u_ring.expect_read(REG_AXI_ATTR, board.axi_attr);
    release_host_reset(30);
    wait_quiet(40000.0);
    if (during_tx.record == null || during_tx.record.completion_status != STATUS_OK) begin
      board.error("transmit doorbell held over the host reset did not complete with status 0");
    end
    if (during_rx.record == null || during_rx.record.completion_status != STATUS_OK) begin
      board.error("receive doorbell held over the host reset did not complete with status 0");
    end
  endtask

  task automatic run_host_reset();
    board.settings.read_latency_ns = 300.0;
    board.settings.write_latency_ns = 150.0;
    board.settings.ack_delay_min = 20;
    board.settings.ack_delay_max = 300;
    ring_write_axi_attr(32'h0000_2C4A);
    void'(post_tx(tx_region(next_msg) + 64'h0000_0000_0000_0A00, 700, 1));
    wait_quiet(5000.0);
    host_reset_once(2000.0, 16384);
    host_reset_once(1300.0, 12000);
    u_ring.expect_read(REG_AXI_ATTR, 32'h0000_2C4A);
    measure_drain("after two host resets", 0, 0);
  endtask

  // Core reset alone in mid-traffic
  task automatic run_core_reset(int wanted_parity);
    doorbell_item before_tx[$];
    doorbell_item after_tx;
    after_tx = null;
    board.settings.read_latency_ns = 300.0;
    board.settings.write_latency_ns = 150.0;
    board.settings.ack_delay_min = 20;
    board.settings.ack_delay_max = 400;

    // ring transfers of the wanted parity, the last a write that must not be replayed
    u_ring.write(REG_CONTROL, 32'h0000_0003);
    if ((u_ring.transfers + 1) % 2 != wanted_parity) begin
      u_ring.expect_read(REG_ID, 32'h5256_0100);
    end
    ring_write_axi_attr(32'h0000_4A5B);
    $display("core reset after %0d ring transfers", u_ring.transfers);

    // traffic, with acknowledgments held back so that some arrive after the reset
    for (int i = 0; i < 6; i++) begin
      before_tx.push_back(post_tx(tx_region(next_msg) + 64'($urandom_range(4095, 0)), 8192));
    end
    for (int i = 0; i < 4; i++) begin
      void'(post_rx(rx_region(next_msg), 8192));
    end
    #1500;
    u_peer.hold_acks = 1;
    #500;
    assert_core_reset();

    // accesses presented during the reset and held into the first cycle after it
    // Late acknowledgments go first, before any slot can be taken again, so each of them must be dropped.
    u_peer.flush_acks();
    u_peer.hold_acks = 0;
    fork
      begin
        // The new doorbell waits for the late acknowledgments, so that no slot is taken while one is pending.
        while (u_peer.pending_acks() > 0) begin
          @(posedge core_clk);
        end
        after_tx = post_tx(tx_region(next_msg) + 64'h11, 4000, 0, int'(before_tx[0].desc.msg));
      end
      begin
        // A ring write that reaches the core in reset is answered and not performed.
        logic [31:0] value;
        u_ring.access(1, REG_AXI_ATTR, 32'h0000_1111, value, 200, 0);
      end
      release_core_reset(60);
    join
    wait (after_tx != null);
    #300;
    board.core_reset_released();
    wait_quiet(40000.0);
    if (after_tx.record == null || after_tx.record.completion_status != STATUS_OK) begin
      board.error("doorbell held over the core reset did not complete with status 0");
    end
    u_ring.expect_read(REG_AXI_ATTR, 32'h0000_0303);
    u_ring.expect_read(REG_CONTROL, 32'h0000_0003);

    // core reset while the host still owes read data and write responses
    // The host side drains what it owes before the crossings are cleared, so the link, and with it db_ready,
    // comes back only after the host memory has nothing outstanding.
    begin
      realtime start;
      board.settings.read_latency_ns = 1500.0;
      board.settings.write_latency_ns = 1500.0;
      for (int i = 0; i < 3; i++) begin
        void'(post_tx(tx_region(next_msg) + 64'($urandom_range(4095, 0)), 4096));
      end
      for (int i = 0; i < 2; i++) begin
        void'(post_rx(rx_region(next_msg), 2048));
      end
      #1000;
      if (u_host.idle()) begin
        board.error("bench: nothing outstanding at the host for the second core reset");
      end
      assert_core_reset();
      release_core_reset(60);
      repeat (2) @(posedge core_clk);
      start = $realtime;
      while (db_ready !== 1 && $realtime < start + 10000.0) begin
        @(posedge core_clk);
      end
      if (db_ready !== 1) begin
        board.error("db_ready low 10 us after the second core reset");
      end else if (!u_host.idle()) begin
        board.error("host link up after a core reset while the host still owed read data or write responses");
      end
      #300;
      board.core_reset_released();
      board.settings.read_latency_ns = 300.0;
      board.settings.write_latency_ns = 150.0;
      wait_quiet(40000.0);
    end

    // normal traffic afterwards
    post_mixed(8, 6000);
  endtask

  // Ring reset alone with traffic running
  task automatic run_ring_reset(int wanted_parity);
    logic [31:0] value;
    bit ok;
    longint unsigned source;
    board.settings.read_latency_ns = 200.0;
    board.settings.write_latency_ns = 100.0;
    ring_write_axi_attr(32'h0000_1E6C);
    ring_write_control(32'h0000_0003);
    if ((u_ring.transfers + 1) % 2 != wanted_parity) begin
      u_ring.expect_read(REG_ID, 32'h5256_0100);
    end
    u_ring.write(REG_ERRORS, 32'h0000_0001);
    $display("ring reset after %0d ring transfers", u_ring.transfers);

    // traffic across the reset, with a read error and a stray put inside it
    source = tx_region(next_msg) + 64'h0000_0000_0000_0020;
    board.settings.read_error_addr.push_back(source);
    void'(post_tx(source, 1024));
    send_stray_put(201, 32);
    @(negedge ring_clk);
    #0.3;
    ring_rst_n = 0;
    for (int i = 0; i < 4; i++) begin
      void'(post_tx(tx_region(next_msg) + 64'($urandom_range(4095, 0)), 8192));
      void'(post_rx(rx_region(next_msg), 6000));
    end

    // a frame inside the reset is lost
    repeat (10) @(posedge ring_clk);
    u_ring.send_frame(u_ring.header_of(1, REG_CONTROL, 0), 32'h0000_0000);
    repeat (110) @(posedge ring_clk);
    @(negedge ring_clk);
    #0.3;
    ring_rst_n = 1;

    // the first frame the node must take, with its header at the sixth rising edge after release
    repeat (5) @(posedge ring_clk);
    @(negedge ring_clk);
    u_ring.send_frame_now(u_ring.header_of(0, REG_ERRORS, 0), 32'h0);
    u_ring.transfers++;
    u_ring.wait_response(u_ring.header_of(0, REG_ERRORS, 0), value, ok, 34);
    if (!ok) begin
      board.error("no response to the first read after the ring reset");
    end else if (value != 32'h0000_0009) begin
      board.error($sformatf("ERRORS after the ring reset reads 0x%08h, expected 0x00000009", value));
    end
    u_ring.expect_read(REG_AXI_ATTR, 32'h0000_1E6C);
    u_ring.expect_read(REG_CONTROL, 32'h0000_0003);
    u_ring.drain(40);
    wait_quiet(20000.0);
    board.settings.read_error_addr.delete();

    // a frame cut after its header is lost, and the next access works
    @(negedge ring_clk);
    u_ring.start_frame(u_ring.header_of(0, REG_ID, 0));
    @(negedge ring_clk);
    #0.3;
    ring_rst_n = 0;
    u_ring.stop_frame();
    repeat (8) @(posedge ring_clk);
    @(negedge ring_clk);
    #0.3;
    ring_rst_n = 1;
    repeat (6) @(posedge ring_clk);
    u_ring.expect_read(REG_ID, 32'h5256_0100);

    ring_reset_during_writes(32);
    ring_write_axi_attr(32'h0000_0303);
  endtask

  // Peer resets and aborted messages
  // The engine as sender and as receiver, with the peer played by the testbench: a core reset at the receiver
  // must free every slot of the puts it lost, and a message that the sender aborts must end at the receiver.

  // A header-only put that ends a message at the receiver
  function automatic rx_put_job make_abort_put(int msg);
    rx_put_job job;
    job = new();
    job.header = board.model.abort_put_header(8'(msg));
    job.beats.push_back({8{32'(msg)}});
    return job;
  endfunction

  // The peer's core is reset with puts of the engine unacknowledged, one of them open at the port
  task automatic peer_loss_sender_side();
    doorbell_item held[$];
    doorbell_item after;
    realtime start;
    int lost_before;
    int puts_before;
    board.settings.read_latency_ns = 200.0;
    board.settings.ack_delay_min = 20;
    board.settings.ack_delay_max = 200;
    u_peer.hold_acks = 1;
    for (int i = 0; i < 4; i++) begin
      held.push_back(post_tx(tx_region(next_msg) + 64'($urandom_range(4095, 0)), 8192));
    end
    start = $realtime;
    puts_before = board.puts_checked;
    while (board.puts_checked < puts_before + 24 && $realtime < start + 20000.0) begin
      @(posedge core_clk);
    end
    u_peer.stall_seen = 0;
    u_peer.stall_cycles = 200;
    u_peer.stall_next_put = 1;
    while (!u_peer.stall_seen && $realtime < start + 20000.0) begin
      @(posedge core_clk);
    end
    if (!u_peer.stall_seen) begin
      board.error("bench: no put to hold open at the peer's reset");
    end
    repeat (20) @(posedge core_clk);
    lost_before = board.puts_lost_at_peer;
    u_peer.core_reset(300);
    wait_quiet(40000.0);
    $display("peer reset: %0d puts lost at the peer", board.puts_lost_at_peer - lost_before);
    if (board.puts_lost_at_peer - lost_before < 20) begin
      board.error("bench: fewer than 20 unacknowledged puts at the peer's reset");
    end
    foreach (held[i]) begin
      if (held[i].record != null && held[i].record.lost_at_peer &&
          held[i].record.completion_status != STATUS_PEER_ERROR) begin
        board.error($sformatf("msg %0d lost puts at the peer's reset and did not end with status 3",
                              held[i].desc.msg));
      end
    end

    // every slot is free again: a 64 KB message takes each of them twice
    after = post_tx(tx_region(next_msg) + 64'h0000_0000_0000_0020, 65536);
    wait_item(after, 30000.0);
    if (after.record == null || after.record.completion_status != STATUS_OK) begin
      board.error("64 KB message after the peer's reset did not complete with status 0");
    end

    // a second reset of the peer with no put open
    held.delete();
    u_peer.hold_acks = 1;
    for (int i = 0; i < 2; i++) begin
      held.push_back(post_tx(tx_region(next_msg) + 64'($urandom_range(4095, 0)), 4096));
    end
    start = $realtime;
    while (!(held[0].record != null && held[0].record.next_put == 8 && held[1].record != null &&
             held[1].record.next_put == 8) && $realtime < start + 10000.0) begin
      @(posedge core_clk);
    end
    repeat (10) @(posedge core_clk);
    lost_before = board.puts_lost_at_peer;
    u_peer.core_reset(300);
    wait_quiet(20000.0);
    if (board.puts_lost_at_peer - lost_before != 16) begin
      board.error($sformatf("bench: %0d puts lost at the second reset of the peer, 16 expected",
                            board.puts_lost_at_peer - lost_before));
    end
    foreach (held[i]) begin
      if (held[i].record == null || held[i].record.completion_status != STATUS_PEER_ERROR) begin
        board.error($sformatf("msg %0d did not end with status 3 after the second reset of the peer",
                              held[i].desc.msg));
      end
    end
  endtask

  // The engine's core is reset while the peer's puts wait for their write responses
  task automatic peer_loss_receiver_side();
    realtime start;
    int held_before;
    board.settings.write_latency_ns = 2500.0;
    for (int i = 0; i < 3; i++) begin
      void'(post_rx(rx_region(next_msg), 4096));
    end
    start = $realtime;
    while (board.rx_puts.size() < 12 && $realtime < start + 20000.0) begin
      @(posedge core_clk);
    end
    held_before = board.puts_held_at_reset;
    assert_core_reset();
    release_core_reset(60);
    if (board.puts_held_at_reset - held_before < 12) begin
      board.error("bench: fewer than 12 receive puts unacknowledged at the core reset");
    end
    start = $realtime;
    while (board.notice_expected && $realtime < start + 2000.0) begin
      @(posedge core_clk);
    end
    if (board.notice_expected) begin
      board.error("no reset notice on net_rx_ack within 2 us of the core reset");
    end
    while (db_ready !== 1 && $realtime < start + 10000.0) begin
      @(posedge core_clk);
    end
    #300;
    board.core_reset_released();
    board.settings.write_latency_ns = 150.0;
    wait_quiet(40000.0);
    post_mixed(6, 3000);
    wait_quiet(20000.0);
  endtask

  // The engine aborts messages after some of their puts were sent: a read error, then a host reset
  task automatic peer_loss_sender_abort();
    doorbell_item failed;
    doorbell_item bystander;
    doorbell_item long_ones[$];
    doorbell_item short_ones[$];
    longint unsigned source;
    int aborted;
    board.settings.read_latency_ns = 150.0;
    board.settings.ack_delay_min = 8;
    board.settings.ack_delay_max = 60;

    // read error on chunk 30 of 48, returned late so that earlier chunks are sent first
    source = tx_region(next_msg) + 64'h0000_0000_0000_0100;
    board.settings.read_error_addr.push_back(source + 30 * 512);
    board.settings.slow_read_addr.push_back(source + 30 * 512);
    board.settings.slow_read_extra_ns = 1500.0;
    failed = post_tx(source, 48 * 512);
    bystander = post_tx(tx_region(next_msg) + 64'h0000_0000_0000_0013, 6000);
    wait_quiet(20000.0);
    board.settings.read_error_addr.delete();
    board.settings.slow_read_addr.delete();
    board.settings.slow_read_extra_ns = 0;
    if (failed.record == null || failed.record.completion_status != STATUS_HOST_ERROR) begin
      board.error("message with a read error on chunk 30 did not end with status 1");
    end else begin
      if (failed.record.next_put == 0) begin
        board.error("bench: no put of the failed message was sent before its abort");
      end
      if (!failed.record.abort_put_seen) begin
        board.error("message with a read error on chunk 30 sent no abort put");
      end
    end
    if (bystander.record == null || bystander.record.abort_put_seen) begin
      board.error("abort put for a message that did not fail");
    end

    // more aborts at once than the window holds, behind a put stream that stalls
    board.settings.tx_ready_mode = READY_RANDOM;
    board.settings.tx_ready_percent = 20;
    for (int i = 0; i < 12; i++) begin
      source = tx_region(next_msg) + 64'h0000_0000_0000_0200;
      board.settings.read_error_addr.push_back(source + 512);
      short_ones.push_back(post_tx(source, 1024));
    end
    wait_quiet(20000.0);
    board.settings.read_error_addr.delete();
    board.settings.tx_ready_mode = READY_ALWAYS;
    foreach (short_ones[i]) begin
      if (short_ones[i].record == null || short_ones[i].record.completion_status != STATUS_HOST_ERROR ||
          !short_ones[i].record.abort_put_seen) begin
        board.error($sformatf("msg %0d with a read error on chunk 1 did not end with status 1 and an abort put",
                              short_ones[i].desc.msg));
      end
    end

    // host reset with long messages part sent
    board.settings.read_latency_ns = 300.0;
    for (int i = 0; i < 4; i++) begin
      long_ones.push_back(post_tx(tx_region(next_msg) + 64'($urandom_range(4095, 0)), 32768));
    end
    #3000;
    assert_host_reset();
    release_host_reset(30);
    wait_quiet(40000.0);
    aborted = 0;
    foreach (long_ones[i]) begin
      if (long_ones[i].record != null && long_ones[i].record.completion_status == STATUS_HOST_ERROR) begin
        aborted++;
        if (!long_ones[i].record.abort_put_seen) begin
          board.error($sformatf("msg %0d aborted by the host reset sent no abort put", long_ones[i].desc.msg));
        end
      end
    end
    if (aborted == 0) begin
      board.error("bench: the host reset aborted no message");
    end
    ring_clear_errors(4'b0001);
  endtask

  // The peer aborts messages that the engine receives
  task automatic peer_loss_receiver_abort();
    doorbell_item partial;
    doorbell_item failing;
    doorbell_item again;
    doorbell_item empty;
    rx_put_job abort_put;
    longint unsigned buffer;
    board.settings.write_latency_ns = 100.0;

    // six chunks of sixteen, then the abort put
    partial = post_rx(rx_region(next_msg), 8192);
    while (partial.puts.size() > 6) begin
      void'(partial.puts.pop_back());
    end
    partial.puts.push_back(make_abort_put(int'(partial.desc.msg)));

    // a write error on chunk 1 before the abort put gives status 1
    buffer = rx_region(next_msg);
    board.settings.write_error_addr.push_back(buffer + 512);
    failing = post_rx(buffer, 2048);
    while (failing.puts.size() > 3) begin
      void'(failing.puts.pop_back());
    end
    failing.puts.push_back(make_abort_put(int'(failing.desc.msg)));

    // an abort put as the only put of a message
    empty = post_rx(rx_region(next_msg), 4096);
    empty.puts.delete();
    empty.puts.push_back(make_abort_put(int'(empty.desc.msg)));
    wait_quiet(20000.0);
    board.settings.write_error_addr.delete();
    if (partial.record == null || partial.record.completion_status != STATUS_PEER_ERROR) begin
      board.error("receive message ended by an abort put did not complete with status 3");
    end
    if (failing.record == null || failing.record.completion_status != STATUS_HOST_ERROR) begin
      board.error("aborted receive message with a failed write did not complete with status 1");
    end
    if (empty.record == null || empty.record.completion_status != STATUS_PEER_ERROR) begin
      board.error("receive message with only an abort put did not complete with status 3");
    end

    // the message table entry is free again, and an abort put for no valid message is dropped silently
    again = post_rx(rx_region(next_msg), 1000, int'(partial.desc.msg));
    abort_put = make_abort_put(203);
    abort_put.not_before = $realtime;
    rx_jobs.push_back(abort_put);
    wait_quiet(10000.0);
    if (again.record == null || again.record.completion_status != STATUS_OK) begin
      board.error("receive doorbell for the aborted message number did not complete with status 0");
    end
    ring_clear_errors(4'b0010);
  endtask

  // The peer's core is reset while the engine holds part of its messages. The peer's notice put must end every
  // receive message that has taken a put, free its table entry, and leave a posted message with no put waiting.
  task automatic peer_loss_sender_reset();
    doorbell_item waiting;
    doorbell_item partial;
    doorbell_item failing;
    doorbell_item again;
    rx_put_job held[$];
    rx_put_job notice;
    longint unsigned buffer;
    realtime start;
    int ended_before;
    board.settings.write_latency_ns = 100.0;

    // posted first and fed only after the notice
    waiting = post_rx(rx_region(next_msg), 4096);
    held = waiting.puts;
    waiting.puts.delete();

    // five chunks of sixteen, and three of four with a failed write on chunk 1, then the peer's reset
    partial = post_rx(rx_region(next_msg), 8192);
    while (partial.puts.size() > 5) begin
      void'(partial.puts.pop_back());
    end
    buffer = rx_region(next_msg);
    board.settings.write_error_addr.push_back(buffer + 512);
    failing = post_rx(buffer, 2048);
    while (failing.puts.size() > 3) begin
      void'(failing.puts.pop_back());
    end
    notice = new();
    notice.beats.push_back({8{32'hA5A5_5A5A}});
    failing.puts.push_back(notice);
    ended_before = board.rx_ended_by_notice;

    start = $realtime;
    while (!(partial.record != null && partial.record.completed && failing.record != null &&
             failing.record.completed) && $realtime < start + 20000.0) begin
      @(posedge core_clk);
    end
    board.settings.write_error_addr.delete();
    if (board.rx_ended_by_notice - ended_before != 2) begin
      board.error($sformatf("bench: the notice put found %0d started receive messages, 2 expected",
                            board.rx_ended_by_notice - ended_before));
    end
    if (partial.record == null || partial.record.completion_status != STATUS_PEER_ERROR) begin
      board.error("receive message fed in part before the peer's reset was not ended with status 3 by its notice put");
    end
    if (failing.record == null || failing.record.completion_status != STATUS_HOST_ERROR) begin
      board.error("receive message with a failed write was not ended with status 1 by the notice put");
    end
    if (waiting.record == null || waiting.record.completed) begin
      board.error("receive message with no put was ended by the notice put");
    end

    // the waiting message is fed from chunk 0, and the ended message's number takes a new doorbell
    foreach (held[i]) begin
      held[i].not_before = $realtime;
      rx_jobs.push_back(held[i]);
    end
    again = post_rx(rx_region(next_msg), 1000, int'(partial.desc.msg));
    wait_quiet(20000.0);
    if (waiting.record == null || waiting.record.completion_status != STATUS_OK) begin
      board.error("receive message posted before the notice put did not complete with status 0");
    end
    if (again.record == null || again.record.completion_status != STATUS_OK) begin
      board.error("receive doorbell for a number ended by the notice put did not complete with status 0");
    end
    ring_clear_errors(4'b0010);
  endtask

  // Notice puts over every message number. Each round feeds chunk 0 of half of 256 receive messages, a half in
  // which numbers one bit apart differ, and leaves the other half posted only. The next round swaps the halves, so
  // every number meets a notice once started and once waiting, and the waiting ones are posted again on numbers
  // that the last notice ended. The waiting half's puts follow the notice put at once, which keeps the port
  // offered through the walk.
  task automatic peer_loss_notice_sweep();
    for (int round = 0; round < 2; round++) begin
      doorbell_item items[256];
      rx_put_job held[$];
      rx_put_job notice;
      realtime start;
      int ended_before;
      int stalls_before;
      board.settings.write_latency_ns = 100.0;

      // half started, half waiting
      for (int m = 0; m < 256; m++) begin
        items[m] = post_rx(rx_region(m), 1024, m);
        if (($countones(m) + round) % 2 == 1) begin
          void'(items[m].puts.pop_back());
        end else begin
          foreach (items[m].puts[k]) begin
            held.push_back(items[m].puts[k]);
          end
          items[m].puts.delete();
        end
      end
      start = $realtime;
      while (!(items[255].transferred && doorbells.size() == 0) && $realtime < start + 5000.0) begin
        @(posedge core_clk);
      end

      // the peer's notice put behind every chunk 0, then the waiting half
      ended_before = board.rx_ended_by_notice;
      stalls_before = notice_stalls.size();
      notice = new();
      notice.beats.push_back({8{32'h5A5A_A5A5}});
      // the second round lets the chunk table drain first, so the walk runs at one number a cycle
      if (round == 1) begin
        start = $realtime;
        while ((board.rx_puts.size() > 0 || rx_jobs.size() > 0 || !u_peer.rx_idle()) && $realtime < start + 20000.0) begin
          @(posedge core_clk);
        end
      end
      notice.not_before = $realtime;
      rx_jobs.push_back(notice);
      foreach (held[i]) begin
        held[i].not_before = $realtime;
        rx_jobs.push_back(held[i]);
      end
      wait_quiet(40000.0);

      for (int m = 0; m < 256; m++) begin
        if (($countones(m) + round) % 2 == 1) begin
          if (items[m].record == null || items[m].record.completion_status != STATUS_PEER_ERROR) begin
            board.error($sformatf("notice sweep %0d: started receive msg %0d was not ended with status 3", round, m));
          end
        end else if (items[m].record == null || items[m].record.completion_status != STATUS_OK) begin
          board.error($sformatf("notice sweep %0d: receive msg %0d left waiting did not complete with status 0", round,
                                m));
        end
      end
      if (board.rx_ended_by_notice - ended_before != 128) begin
        board.error($sformatf("bench: notice sweep %0d: the notice put found %0d started receive messages, 128 expected",
                              round, board.rx_ended_by_notice - ended_before));
      end
      if (notice_stalls.size() != stalls_before + 1) begin
        board.error($sformatf("bench: notice sweep %0d: %0d receive stalls measured, 1 expected", round,
                              notice_stalls.size() - stalls_before));
      end else begin
        $display("notice sweep %0d: 128 receive messages ended, 128 fed after the notice, net_rx_ready low for %0d cycles",
                 round, notice_stalls[$]);
      end
    end
  endtask

  task automatic run_peer_loss();
    peer_loss_sender_reset();
    peer_loss_notice_sweep();
    peer_loss_receiver_abort();
    peer_loss_sender_abort();
    peer_loss_sender_side();
    peer_loss_receiver_side();
  endtask

  // Ring resets at random phases of ring_clk while a configuration word crosses to the core
  // AXI_ATTR must then read as the old word or the new one, never a mix, and the new one if the write was answered.
  task automatic ring_reset_during_writes(int count);
    int loaded = 0;
    for (int i = 0; i < count; i++) begin
      logic [31:0] old_word;
      logic [31:0] new_word;
      logic [31:0] header;
      logic [31:0] value;
      bit answered;
      old_word = board.axi_attr;
      new_word = ~old_word & 32'h0000_7F7F;
      header = u_ring.header_of(1, REG_AXI_ATTR, 0);

      // The pin falls from a little before the frame to a little after the core takes the word, and its edges
      // stay 50 ps or more away from a rising ring_clk edge.
      fork
        u_ring.send_frame(header, new_word);
        begin
          @(posedge ring_clk);
          repeat ($urandom_range(10, 0)) @(posedge ring_clk);
          #(0.05 + 0.001 * real'($urandom_range(4900, 0)));
          ring_rst_n = 0;
        end
      join
      u_ring.transfers++;
      repeat ($urandom_range(8, 4)) @(posedge ring_clk);
      #(0.05 + 0.001 * real'($urandom_range(4900, 0)));
      ring_rst_n = 1;
      repeat (10) @(posedge ring_clk);

      // a response may have left before the reset, and nothing else may
      #0.01;
      answered = 0;
      while (u_ring.frames_out.size() > 0) begin
        ring_frame_t frame;
        frame = u_ring.frames_out.pop_front();
        if (frame.header == (header | 32'h4000_0000) && frame.data == new_word) begin
          answered = 1;
        end else begin
          board.error($sformatf("ring reset %0d: unexpected frame 0x%08h 0x%08h", i, frame.header, frame.data));
        end
      end

      u_ring.read(REG_AXI_ATTR, value);
      if (value != old_word && value != new_word) begin
        board.error($sformatf("ring reset %0d: AXI_ATTR reads 0x%08h, neither the old 0x%08h nor the new 0x%08h", i,
                              value, old_word, new_word));
      end else if (answered && value != new_word) begin
        board.error($sformatf("ring reset %0d: the write of 0x%08h was answered but AXI_ATTR reads 0x%08h", i, new_word,
                              value));
      end
      loaded += (value == new_word);
      board.axi_attr = value;
      u_ring.expect_read(REG_CONTROL, 32'h0000_0003);
    end
    $display("ring resets during writes: %0d, the new word loaded in %0d", count, loaded);
    if (loaded == 0 || loaded == count) begin
      board.error("bench: ring resets during writes did not meet the handshake on both sides of the load");
    end
  endtask

  `include "rve_model_cases.svh"
  `include "rve_read_cases.svh"
  `include "rve_directed_cases.svh"

  // Run dispatcher
  //
  // Design review findings and where this bench covers them:
  //   R1 staging bank rule        workload, port-rate phase (unaligned 16 KB sources, no put bubble)
  //   R2 drain_cycles and start   workload, drain phase (drain_cycles at most 2,048, drain_start_cycles)
  //   R3 unaligned boundary beat  workload (aligned drain figure, unaligned port-rate phase), page_cross
  //   R4 crossing pointers        host_reset, core_reset (no wrong completion or acknowledgment)
  //   R5 toggle replay            core_reset and ring_reset at parity 0 and 1 (access right after release)
  //   R6 aborted chunks           host_reset (two resets, then a 64 KB drain at full rate), errors (read error)
  //   R7 acknowledgment identity  ack_order (late, duplicated, stale), core_reset (late acknowledgments)
  //   R8 staging rows             floorplan only, no bench run
  //   R9 size estimate            synthesis only, no bench run
  //   R10 page split of writes    page_cross
  //   R17 stale descriptors       core_reset (receive put for a message posted before the reset)
  //   S1 split chunk interleaved  page_cross (another slot's burst between the two bursts of a split chunk)
  //   S3 split chunk read error   errors (first burst fails, slot wanted again at once)
  //   R18 peer core reset         peer_loss (reset notice in both directions)
  //   R19 aborted message at peer peer_loss (abort put in both directions)
  initial begin
    wait (board != null);
    case (test_name)
      "workload":    watchdog_ns = 120000;
      "host_reset":  watchdog_ns = 100000;
      default:       watchdog_ns = 80000;
    endcase
    start_up();
    case (test_name)
      "workload":     run_workload();
      "page_cross":   run_page_cross();
      "backpressure": run_backpressure();
      "ack_order":    run_ack_order();
      "errors":       run_errors();
      "ring":         run_ring();
      "host_reset":   run_host_reset();
      "core_reset":   run_core_reset(parity);
      "ring_reset": begin
        // Without +parity the run covers both toggle parities, one reset after the other.
        if ($test$plusargs("parity")) begin
          run_ring_reset(parity);
        end else begin
          run_ring_reset(0);
          wait_quiet(20000.0);
          run_ring_reset(1);
        end
      end
      "model_cases":  run_model_cases();
      "peer_loss":    run_peer_loss();
      default: begin : directed
        bit known;
        run_directed_case(test_name, known);
        if (!known) begin
          board.error($sformatf("unknown run %s", test_name));
        end
      end
    endcase
    finish_run();
  end

endmodule

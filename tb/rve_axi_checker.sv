`timescale 1ns/1ps

// AXI4 protocol checks on the engine's host port
module rve_axi_checker (
  input logic         host_clk,
  input logic         host_rst_n,

  input logic         axi_arvalid,
  input logic         axi_arready,
  input logic [5:0]   axi_arid,
  input logic [63:0]  axi_araddr,
  input logic [7:0]   axi_arlen,
  input logic [3:0]   axi_arcache,
  input logic [2:0]   axi_arprot,

  input logic         axi_rvalid,
  input logic         axi_rready,
  input logic         axi_rlast,

  input logic         axi_awvalid,
  input logic         axi_awready,
  input logic [63:0]  axi_awaddr,
  input logic [7:0]   axi_awlen,
  input logic [3:0]   axi_awcache,
  input logic [2:0]   axi_awprot,

  input logic         axi_wvalid,
  input logic         axi_wready,
  input logic [255:0] axi_wdata,
  input logic [31:0]  axi_wstrb,
  input logic         axi_wlast,

  input logic         axi_bvalid,
  input logic         axi_bready
);

  import rve_scoreboard_pkg::*;

  bit           ar_pending = 0;
  logic [84:0]  ar_held = '0;
  bit           aw_pending = 0;
  logic [78:0]  aw_held = '0;
  bit           w_pending = 0;
  logic [288:0] w_held = '0;

  // AW bursts presented, in order, for WLAST and for W ahead of AW
  int aw_presented_beats[$];
  int aw_presented_count = 0;
  int w_burst_index = 0;
  int w_beat = 0;
  int writes_outstanding = 0;
  bit aw_shown = 0;

  function automatic void fail(string text);
    rve_scoreboard_pkg::board.error($sformatf("AXI: %s", text));
  endfunction

  function automatic bit crosses_page(logic [63:0] addr, logic [7:0] len);
    logic [63:0] last_byte;
    last_byte = addr + 64'(len) * 32 + 31;
    return addr[63:12] != last_byte[63:12];
  endfunction

  always @(posedge host_clk) begin
    if (!host_rst_n) begin
      ar_pending = 0;
      aw_pending = 0;
      w_pending = 0;
      aw_presented_beats.delete();
      aw_presented_count = 0;
      w_burst_index = 0;
      w_beat = 0;
      writes_outstanding = 0;
      aw_shown = 0;
    end else begin
      // read address
      if ($isunknown({axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready})) begin
        fail("valid or ready unknown");
      end
      if (ar_pending && (!axi_arvalid || {axi_arid, axi_araddr, axi_arlen, axi_arcache, axi_arprot} != ar_held)) begin
        fail("AR withdrawn or changed before ARREADY");
      end
      if (axi_arvalid) begin
        if (axi_araddr[4:0] != 0) begin
          fail($sformatf("ARADDR 0x%016h not 32-byte aligned", axi_araddr));
        end
        if (axi_arlen > 16) begin
          fail($sformatf("ARLEN %0d above 16", axi_arlen));
        end
        if (crosses_page(axi_araddr, axi_arlen)) begin
          fail($sformatf("read at 0x%016h len %0d crosses a 4 KB page", axi_araddr, axi_arlen));
        end
      end
      ar_pending = axi_arvalid && !axi_arready;
      ar_held = {axi_arid, axi_araddr, axi_arlen, axi_arcache, axi_arprot};

      // write address
      if (aw_pending && (!axi_awvalid || {axi_awaddr, axi_awlen, axi_awcache, axi_awprot} != aw_held)) begin
        fail("AW withdrawn or changed before AWREADY");
      end
      if (axi_awvalid) begin
        if (axi_awaddr[4:0] != 0) begin
          fail($sformatf("AWADDR 0x%016h not 32-byte aligned", axi_awaddr));
        end
        if (axi_awlen > 15) begin
          fail($sformatf("AWLEN %0d above 15", axi_awlen));
        end
        if (crosses_page(axi_awaddr, axi_awlen)) begin
          fail($sformatf("write at 0x%016h len %0d crosses a 4 KB page", axi_awaddr, axi_awlen));
        end
        if (!aw_shown) begin
          aw_presented_beats.push_back(int'(axi_awlen) + 1);
          aw_presented_count++;
          aw_shown = 1;
        end
      end
      if (axi_awvalid && axi_awready) begin
        aw_shown = 0;
        writes_outstanding++;
        if (writes_outstanding > 64) begin
          fail($sformatf("%0d write bursts outstanding", writes_outstanding));
        end
      end
      aw_pending = axi_awvalid && !axi_awready;
      aw_held = {axi_awaddr, axi_awlen, axi_awcache, axi_awprot};

      // write data
      if (w_pending && (!axi_wvalid || {axi_wdata, axi_wstrb, axi_wlast} != w_held)) begin
        fail("W withdrawn or changed before WREADY");
      end
      if (axi_wvalid && w_burst_index >= aw_presented_count) begin
        fail("W beat presented before the AW of its burst");
      end
      if (axi_wvalid && axi_wready) begin
        int beats;
        beats = (w_burst_index < aw_presented_count) ? aw_presented_beats[w_burst_index] : 0;
        if (axi_wlast != (w_beat == beats - 1)) begin
          fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst", axi_wlast, w_beat, beats));
        end
        if (!axi_wlast && axi_wstrb != '1 && axi_wstrb != '0) begin
          fail($sformatf("partial WSTRB 0x%08h before the last beat of a burst", axi_wstrb));
        end
        if (axi_wlast && ((axi_wstrb + 32'd1) & axi_wstrb) != 0) begin
          fail($sformatf("WSTRB 0x%08h on a last beat is not a run of low bytes", axi_wstrb));
        end
        w_beat++;
        if (axi_wlast || w_beat >= beats) begin
          w_beat = 0;
          w_burst_index++;
        end
      end
      w_pending = axi_wvalid && !axi_wready;
      w_held = {axi_wdata, axi_wstrb, axi_wlast};

      if (axi_bvalid && axi_bready) begin
        writes_outstanding--;
      end
    end
  end

endmodule

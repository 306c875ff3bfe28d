// Stitched two-chain netlist for the scan shift simulation. Chain 0 runs through three core_clk
// flops, a hold buffer, a lockup latch and two flops behind a clock gate; chain 1 has an inverter.
module scan_small (core_clk, host_clk, ring_clk, scan_en, scan_in, scan_out, data_in, data_out);
  input core_clk;
  input host_clk;
  input ring_clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  output data_out;

  wire c0_qn;
  wire c1_qn;
  wire c1_held;
  wire c2_qn;
  wire lockup_q;
  wire host_gated_clk;
  wire h0_qn;
  wire h1_qn;
  wire r0_qn;
  wire r0_inverted;
  wire r1_qn;

  // chain 0, core_clk
  SDFHx1_ASAP7_75t_R c0 (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(c0_qn));
  SDFHx1_ASAP7_75t_R c1 (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(c0_qn), .QN(c1_qn));
  HB1xp67_ASAP7_75t_R hold1 (.A(c1_qn), .Y(c1_held));
  SDFHx1_ASAP7_75t_R c2 (.CLK(core_clk), .D(c1_qn), .SE(scan_en), .SI(c1_held), .QN(c2_qn));
  DLLx1_ASAP7_75t_R lockup0 (.CLK(core_clk), .D(c2_qn), .Q(lockup_q));

  // chain 0, gated host_clk
  ICGx1_ASAP7_75t_R host_gate (.CLK(host_clk), .ENA(data_in), .SE(scan_en), .GCLK(host_gated_clk));
  SDFHx1_ASAP7_75t_R h0 (.CLK(host_gated_clk), .D(c2_qn), .SE(scan_en), .SI(lockup_q), .QN(h0_qn));
  SDFHx1_ASAP7_75t_R h1 (.CLK(host_gated_clk), .D(data_in), .SE(scan_en), .SI(h0_qn), .QN(h1_qn));
  BUFx2_ASAP7_75t_R scan_out0_buffer (.A(h1_qn), .Y(scan_out[0]));

  // chain 1, ring_clk
  SDFHx1_ASAP7_75t_R r0 (.CLK(ring_clk), .D(h1_qn), .SE(scan_en), .SI(scan_in[1]), .QN(r0_qn));
  INVx1_ASAP7_75t_R r0_inverter (.A(r0_qn), .Y(r0_inverted));
  SDFHx1_ASAP7_75t_R r1 (.CLK(ring_clk), .D(r0_qn), .SE(scan_en), .SI(r0_inverted), .QN(r1_qn));
  SDFHx1_ASAP7_75t_R r2 (.CLK(ring_clk), .D(r0_inverted), .SE(scan_en), .SI(r1_qn), .QN(scan_out[1]));

  assign data_out = r1_qn;
endmodule

// Small mapped netlist for the layout checks' self-tests. Long clock branches, sixteen hold
// buffers, mostly SLVT cells and, once floorplanned, a nearly empty core make every check fail.
module checks_small (
  input  core_clk,
  input  host_clk,
  input  ring_clk,
  input  core_in,
  input  host_in,
  input  ring_in,
  output core_out,
  output host_out,
  output ring_out
);

  // core_clk branch of 24 buffers
  wire [24:0] core_branch;
  assign core_branch[0] = core_clk;
  BUFx2_ASAP7_75t_SL core_branch_buffer_0 (.A(core_branch[0]), .Y(core_branch[1]));
  BUFx2_ASAP7_75t_SL core_branch_buffer_1 (.A(core_branch[1]), .Y(core_branch[2]));
  BUFx2_ASAP7_75t_SL core_branch_buffer_2 (.A(core_branch[2]), .Y(core_branch[3]));
  BUFx2_ASAP7_75t_SL core_branch_buffer_3 (.A(core_branch[3]), .Y(core_branch[4]));
  BUFx2_ASAP7_75t_SL core_branch_buffer_4 (.A(core_branch[4]), .Y(core_branch[5]));
  BUFx2_ASAP7_75t_SL core_branch_buffer_5 (.A(core_branch[5]), .Y(core_branch[6]));
  BUFx2_ASAP7_75t_SL core_branch_buffer_6 (.A(core_branch[6]), .Y(core_branch[7]));
  BUFx2_ASAP7_75t_SL core_branch_buffer_7 (.A(core_branch[7]), .Y(core_branch[8]));
  BUFx2_ASAP7_75t_SL core_branch_buffer_8 (.A(core_branch[8]), .Y(core_branch[9]));
  BUFx2_ASAP7_75t_SL core_branch_buffer_9 (.A(core_branch[9]), .Y(core_branch[10]));
  BUFx2_ASAP7_75t_SL core_branch_buffer_10 (.A(core_branch[10]), .Y(core_branch[11]));
  BUFx2_ASAP7_75t_SL core_branch_buffer_11 (.A(core_branch[11]), .Y(core_branch[12]));
  BUFx2_ASAP7_75t_SL core_branch_buffer_12 (.A(core_branch[12]), .Y(core_branch[13]));
  BUFx2_ASAP7_75t_SL core_branch_buffer_13 (.A(core_branch[13]), .Y(core_branch[14]));
  BUFx2_ASAP7_75t_SL core_branch_buffer_14 (.A(core_branch[14]), .Y(core_branch[15]));
  BUFx2_ASAP7_75t_SL core_branch_buffer_15 (.A(core_branch[15]), .Y(core_branch[16]));
  BUFx2_ASAP7_75t_SL core_branch_buffer_16 (.A(core_branch[16]), .Y(core_branch[17]));
  BUFx2_ASAP7_75t_SL core_branch_buffer_17 (.A(core_branch[17]), .Y(core_branch[18]));
  BUFx2_ASAP7_75t_SL core_branch_buffer_18 (.A(core_branch[18]), .Y(core_branch[19]));
  BUFx2_ASAP7_75t_SL core_branch_buffer_19 (.A(core_branch[19]), .Y(core_branch[20]));
  BUFx2_ASAP7_75t_SL core_branch_buffer_20 (.A(core_branch[20]), .Y(core_branch[21]));
  BUFx2_ASAP7_75t_SL core_branch_buffer_21 (.A(core_branch[21]), .Y(core_branch[22]));
  BUFx2_ASAP7_75t_SL core_branch_buffer_22 (.A(core_branch[22]), .Y(core_branch[23]));
  BUFx2_ASAP7_75t_SL core_branch_buffer_23 (.A(core_branch[23]), .Y(core_branch[24]));

  // host_clk branch of 12 buffers
  wire [12:0] host_branch;
  assign host_branch[0] = host_clk;
  BUFx2_ASAP7_75t_SL host_branch_buffer_0 (.A(host_branch[0]), .Y(host_branch[1]));
  BUFx2_ASAP7_75t_SL host_branch_buffer_1 (.A(host_branch[1]), .Y(host_branch[2]));
  BUFx2_ASAP7_75t_SL host_branch_buffer_2 (.A(host_branch[2]), .Y(host_branch[3]));
  BUFx2_ASAP7_75t_SL host_branch_buffer_3 (.A(host_branch[3]), .Y(host_branch[4]));
  BUFx2_ASAP7_75t_SL host_branch_buffer_4 (.A(host_branch[4]), .Y(host_branch[5]));
  BUFx2_ASAP7_75t_SL host_branch_buffer_5 (.A(host_branch[5]), .Y(host_branch[6]));
  BUFx2_ASAP7_75t_SL host_branch_buffer_6 (.A(host_branch[6]), .Y(host_branch[7]));
  BUFx2_ASAP7_75t_SL host_branch_buffer_7 (.A(host_branch[7]), .Y(host_branch[8]));
  BUFx2_ASAP7_75t_SL host_branch_buffer_8 (.A(host_branch[8]), .Y(host_branch[9]));
  BUFx2_ASAP7_75t_SL host_branch_buffer_9 (.A(host_branch[9]), .Y(host_branch[10]));
  BUFx2_ASAP7_75t_SL host_branch_buffer_10 (.A(host_branch[10]), .Y(host_branch[11]));
  BUFx2_ASAP7_75t_SL host_branch_buffer_11 (.A(host_branch[11]), .Y(host_branch[12]));

  // ring_clk branch of 4 buffers
  wire [4:0] ring_branch;
  assign ring_branch[0] = ring_clk;
  BUFx2_ASAP7_75t_SL ring_branch_buffer_0 (.A(ring_branch[0]), .Y(ring_branch[1]));
  BUFx2_ASAP7_75t_SL ring_branch_buffer_1 (.A(ring_branch[1]), .Y(ring_branch[2]));
  BUFx2_ASAP7_75t_SL ring_branch_buffer_2 (.A(ring_branch[2]), .Y(ring_branch[3]));
  BUFx2_ASAP7_75t_SL ring_branch_buffer_3 (.A(ring_branch[3]), .Y(ring_branch[4]));

  // core_clk registers with hold buffers between them
  wire core_first_q;
  wire [16:0] core_held;
  DFFHQNx1_ASAP7_75t_R core_first (.CLK(core_clk), .D(core_in), .QN(core_first_q));
  assign core_held[0] = core_first_q;
  HB1xp67_ASAP7_75t_R hold1 (.A(core_held[0]), .Y(core_held[1]));
  HB1xp67_ASAP7_75t_R hold2 (.A(core_held[1]), .Y(core_held[2]));
  HB1xp67_ASAP7_75t_R hold3 (.A(core_held[2]), .Y(core_held[3]));
  HB1xp67_ASAP7_75t_R hold4 (.A(core_held[3]), .Y(core_held[4]));
  HB1xp67_ASAP7_75t_R hold5 (.A(core_held[4]), .Y(core_held[5]));
  HB1xp67_ASAP7_75t_R hold6 (.A(core_held[5]), .Y(core_held[6]));
  HB1xp67_ASAP7_75t_R hold7 (.A(core_held[6]), .Y(core_held[7]));
  HB1xp67_ASAP7_75t_R hold8 (.A(core_held[7]), .Y(core_held[8]));
  HB1xp67_ASAP7_75t_R hold9 (.A(core_held[8]), .Y(core_held[9]));
  HB1xp67_ASAP7_75t_R hold10 (.A(core_held[9]), .Y(core_held[10]));
  HB1xp67_ASAP7_75t_R hold11 (.A(core_held[10]), .Y(core_held[11]));
  HB1xp67_ASAP7_75t_R hold12 (.A(core_held[11]), .Y(core_held[12]));
  HB1xp67_ASAP7_75t_R hold13 (.A(core_held[12]), .Y(core_held[13]));
  HB1xp67_ASAP7_75t_R hold14 (.A(core_held[13]), .Y(core_held[14]));
  HB1xp67_ASAP7_75t_R hold15 (.A(core_held[14]), .Y(core_held[15]));
  HB1xp67_ASAP7_75t_R hold16 (.A(core_held[15]), .Y(core_held[16]));
  DFFHQNx1_ASAP7_75t_R core_last (.CLK(core_branch[24]), .D(core_held[16]), .QN(core_out));

  // host_clk registers
  wire host_first_q;
  wire host_middle;
  DFFHQNx1_ASAP7_75t_R host_first (.CLK(host_clk), .D(host_in), .QN(host_first_q));
  BUFx2_ASAP7_75t_SL host_data_buffer (.A(host_first_q), .Y(host_middle));
  DFFHQNx1_ASAP7_75t_R host_last (.CLK(host_branch[12]), .D(host_middle), .QN(host_out));

  // ring_clk registers
  wire ring_first_q;
  wire ring_middle;
  DFFHQNx1_ASAP7_75t_R ring_first (.CLK(ring_clk), .D(ring_in), .QN(ring_first_q));
  BUFx2_ASAP7_75t_SL ring_data_buffer (.A(ring_first_q), .Y(ring_middle));
  DFFHQNx1_ASAP7_75t_R ring_last (.CLK(ring_branch[4]), .D(ring_middle), .QN(ring_out));

  // two-clock register file, written on host_clk and read on core_clk
  fakeregfile_32x46 u_regfile (
    .wclk      (host_clk),
    .wen_in    (host_first_q),
    .waddr_in  ({host_first_q, host_first_q, host_first_q, host_first_q, host_first_q}),
    .wdata_in  ({host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q}),
    .wmask_in  ({host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q}),
    .rclk      (core_branch[24]),
    .ren_in    (core_first_q),
    .raddr_in  ({core_first_q, core_first_q, core_first_q, core_first_q, core_first_q}),
    .rdata_out ()
  );

endmodule

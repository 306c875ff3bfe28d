// Small mapped netlist whose register-file read clock arrives late behind a buffer chain
module checks_macro_skew (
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

  // read clock branch of 16 buffers
  wire [16:0] read_branch;
  assign read_branch[0] = core_clk;
  BUFx2_ASAP7_75t_SL read_branch_buffer_0 (.A(read_branch[0]), .Y(read_branch[1]));
  BUFx2_ASAP7_75t_SL read_branch_buffer_1 (.A(read_branch[1]), .Y(read_branch[2]));
  BUFx2_ASAP7_75t_SL read_branch_buffer_2 (.A(read_branch[2]), .Y(read_branch[3]));
  BUFx2_ASAP7_75t_SL read_branch_buffer_3 (.A(read_branch[3]), .Y(read_branch[4]));
  BUFx2_ASAP7_75t_SL read_branch_buffer_4 (.A(read_branch[4]), .Y(read_branch[5]));
  BUFx2_ASAP7_75t_SL read_branch_buffer_5 (.A(read_branch[5]), .Y(read_branch[6]));
  BUFx2_ASAP7_75t_SL read_branch_buffer_6 (.A(read_branch[6]), .Y(read_branch[7]));
  BUFx2_ASAP7_75t_SL read_branch_buffer_7 (.A(read_branch[7]), .Y(read_branch[8]));
  BUFx2_ASAP7_75t_SL read_branch_buffer_8 (.A(read_branch[8]), .Y(read_branch[9]));
  BUFx2_ASAP7_75t_SL read_branch_buffer_9 (.A(read_branch[9]), .Y(read_branch[10]));
  BUFx2_ASAP7_75t_SL read_branch_buffer_10 (.A(read_branch[10]), .Y(read_branch[11]));
  BUFx2_ASAP7_75t_SL read_branch_buffer_11 (.A(read_branch[11]), .Y(read_branch[12]));
  BUFx2_ASAP7_75t_SL read_branch_buffer_12 (.A(read_branch[12]), .Y(read_branch[13]));
  BUFx2_ASAP7_75t_SL read_branch_buffer_13 (.A(read_branch[13]), .Y(read_branch[14]));
  BUFx2_ASAP7_75t_SL read_branch_buffer_14 (.A(read_branch[14]), .Y(read_branch[15]));
  BUFx2_ASAP7_75t_SL read_branch_buffer_15 (.A(read_branch[15]), .Y(read_branch[16]));

  // core_clk registers
  wire core_first_q;
  wire core_middle;
  DFFHQNx1_ASAP7_75t_R core_first (.CLK(core_clk), .D(core_in), .QN(core_first_q));
  BUFx2_ASAP7_75t_SL core_data_buffer (.A(core_first_q), .Y(core_middle));
  DFFHQNx1_ASAP7_75t_R core_last (.CLK(core_clk), .D(core_middle), .QN(core_out));

  // host_clk registers
  wire host_first_q;
  wire host_middle;
  DFFHQNx1_ASAP7_75t_R host_first (.CLK(host_clk), .D(host_in), .QN(host_first_q));
  BUFx2_ASAP7_75t_SL host_data_buffer (.A(host_first_q), .Y(host_middle));
  DFFHQNx1_ASAP7_75t_R host_last (.CLK(host_clk), .D(host_middle), .QN(host_out));

  // ring_clk registers
  wire ring_first_q;
  wire ring_middle;
  DFFHQNx1_ASAP7_75t_R ring_first (.CLK(ring_clk), .D(ring_in), .QN(ring_first_q));
  BUFx2_ASAP7_75t_SL ring_data_buffer (.A(ring_first_q), .Y(ring_middle));
  DFFHQNx1_ASAP7_75t_R ring_last (.CLK(ring_clk), .D(ring_middle), .QN(ring_out));

  // two-clock register file, written on host_clk and read on core_clk
  fakeregfile_32x46 u_regfile (
    .wclk      (host_clk),
    .wen_in    (host_first_q),
    .waddr_in  ({host_first_q, host_first_q, host_first_q, host_first_q, host_first_q}),
    .wdata_in  ({host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q}),
    .wmask_in  ({host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q, host_first_q}),
    .rclk      (read_branch[16]),
    .ren_in    (core_first_q),
    .raddr_in  ({core_first_q, core_first_q, core_first_q, core_first_q, core_first_q}),
    .rdata_out ()
  );

endmodule

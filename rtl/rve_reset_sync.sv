// Reset synchronizer: asserts at once, releases on the second edge
module rve_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic stage1_n;

  // These two flops keep their asynchronous clear and stay out of the scan chains.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (reset_n_in),
    .QN     (stage1_n)
  );
  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_n),
    .RESETN (reset_n_in),
    .SETN   (1'b1),
    .QN     (reset_out)
  );

endmodule

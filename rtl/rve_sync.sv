// Two-flop level synchronizer
module rve_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1_n;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    DFFHQNx1_ASAP7_75t_L u_stage1 (
      .CLK (clk),
      .D   (async_in[bit_index]),
      .QN  (stage1_n[bit_index])
    );
    DFFHQNx1_ASAP7_75t_L u_stage2 (
      .CLK (clk),
      .D   (stage1_n[bit_index]),
      .QN  (sync_out[bit_index])
    );
  end

endmodule

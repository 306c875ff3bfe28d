// TX staging buffer, two banks of two macros side by side
module rve_tx_staging (
  input  logic              core_clk,
  input  logic [1:0]        enable,
  input  logic [1:0]        write,
  input  logic [1:0][7:0]   address,
  input  logic [1:0][255:0] write_data,
  output logic [1:0][255:0] read_data
);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      rve_sram_256x128 u_sram (
        .clk        (core_clk),
        .enable     (enable[bank]),
        .write      (write[bank]),
        .address    (address[bank]),
        .write_data (write_data[bank][128*half +: 128]),
        .read_data  (read_data[bank][128*half +: 128])
      );
    end
  end

endmodule

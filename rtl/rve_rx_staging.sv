// RX staging buffer, two banks of two macros, reader first on each bank
module rve_rx_staging (
  input  logic                core_clk,

  // reader
  input  logic                read_enable,
  input  logic                read_bank,
  input  logic [7:0]          read_address,
  output logic [255:0]        read_data,

  // writer, one held line per bank
  input  logic [1:0]          write_request,
  input  logic [1:0][7:0]     write_address,
  input  logic [1:0][255:0]   write_data,
  output logic [1:0]          write_grant
);

  logic [1:0][255:0] bank_read_data;
  logic              read_bank_q;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       bank_read;
    logic       bank_enable;
    logic [7:0] bank_address;

    assign bank_read = read_enable && read_bank == 1'(bank);
    assign write_grant[bank] = write_request[bank] && !bank_read;
    assign bank_enable = bank_read || write_request[bank];
    assign bank_address = bank_read ? read_address : write_address[bank];

    for (genvar half = 0; half < 2; half++) begin : g_half
      rve_sram_256x128 u_sram (
        .clk        (core_clk),
        .enable     (bank_enable),
        .write      (!bank_read),
        .address    (bank_address),
        .write_data (write_data[bank][128*half +: 128]),
        .read_data  (bank_read_data[bank][128*half +: 128])
      );
    end
  end

  // read data arrives one cycle later
  always_ff @(posedge core_clk) begin
    if (read_enable) begin
      read_bank_q <= read_bank;
    end
  end

  assign read_data = bank_read_data[read_bank_q];

endmodule

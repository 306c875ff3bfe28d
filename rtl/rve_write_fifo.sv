// W beats from core_clk to host_clk through six 32x46 register files
module rve_write_fifo (
  input  logic         core_clk,
  input  logic         core_clear,
  input  logic         core_active,
  input  logic         w_valid,
  output logic         w_ready,
  input  logic [255:0] w_data,
  input  logic [5:0]   w_bytes,

  input  logic         host_clk,
  input  logic         host_clear,
  output logic         read_available,
  input  logic         read_enable,
  output logic [255:0] read_data,
  output logic [5:0]   read_bytes
);

  logic [5:0]   write_pointer;
  logic [5:0]   write_pointer_gray;
  logic [5:0]   write_pointer_next;
  logic [5:0]   write_pointer_sync;
  logic [5:0]   read_pointer;
  logic [5:0]   read_pointer_gray;
  logic [5:0]   read_pointer_next;
  logic [5:0]   read_pointer_sync;
  logic [275:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [275:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         full;
  logic         push;

  // core side
  rve_sync #(.WIDTH(6)) u_sync_read_pointer (
    .clk      (core_clk),
    .async_in (read_pointer_gray),
    .sync_out (read_pointer_sync)
  );

  assign full = write_pointer_gray == {~read_pointer_sync[5:4], read_pointer_sync[3:0]};
  assign w_ready = core_active && !full;
  assign push = w_valid && w_ready;
  assign write_word = {14'd0, w_bytes, w_data};
  assign write_pointer_next = write_pointer + 6'd1;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // register files
  for (genvar slice = 0; slice < 6; slice++) begin : g_slice
    rve_regfile_32x46 u_regfile (
      .write_clk     (core_clk),
      .write_enable  (push),
      .write_address (write_pointer[4:0]),
      .write_data    (write_word[46*slice +: 46]),
      .read_clk      (host_clk),
      .read_enable   (read_enable),
      .read_address  (read_pointer[4:0]),
      .read_data     (read_word[46*slice +: 46])
    );
  end

  // host side
  rve_sync #(.WIDTH(6)) u_sync_write_pointer (
    .clk      (host_clk),
    .async_in (write_pointer_gray),
    .sync_out (write_pointer_sync)
  );

  assign read_available = read_pointer_gray != write_pointer_sync;
  assign read_pointer_next = read_pointer + 6'd1;

  always_ff @(posedge host_clk) begin
    if (host_clear) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  assign read_data = read_word[255:0];
  assign read_bytes = read_word[261:256];

endmodule

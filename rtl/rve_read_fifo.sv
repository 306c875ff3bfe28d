// R beats from host_clk to core_clk through six 32x46 register files.
// The host side writes one beat a cycle from the R port register and reports its fill level,
// which the port uses to decide RREADY. The core side reads a register file entry once the
// synchronized write pointer shows it, and lands the beat in a two-entry buffer one cycle later.
// A read is issued only when the buffer will have room for it, so r_valid can stay high every cycle.
module rve_read_fifo (
  input  logic         host_clk,
  input  logic         host_clear,
  input  logic         write_enable,
  input  logic [5:0]   write_id,
  input  logic [255:0] write_data,
  input  logic [1:0]   write_resp,
  input  logic         write_last,
  output logic [5:0]   write_level,

  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         core_clear,
  input  logic         core_active,
  input  logic         scan_en,
  output logic         r_valid,
  input  logic         r_ready,
  output logic [5:0]   r_id,
  output logic [255:0] r_data,
  output logic [1:0]   r_resp,
  output logic         r_last
);

  localparam int BEAT_WIDTH = 265;

  logic [5:0]              write_pointer;
  logic [5:0]              write_pointer_gray;
  logic [5:0]              write_pointer_next;
  logic [5:0]              write_pointer_sync;
  logic [5:0]              read_pointer;
  logic [5:0]              read_pointer_gray;
  logic [5:0]              read_pointer_next;
  logic [5:0]              read_pointer_sync;
  logic [5:0]              read_pointer_sync_binary;
  logic [275:0]            write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [275:0]            read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    not_empty;
  logic                    read_issue;
  logic                    read_in_flight;
  logic [1:0]              buffer_count;
  logic [1:0]              buffer_count_after;
  logic                    buffer_write_index;
  logic                    buffer_read_index;
  logic [BEAT_WIDTH-1:0]   buffer_beat [2];
  logic [BEAT_WIDTH-1:0]   head_beat;
  logic                    pop;

  // host side
  assign write_word = {11'd0, write_last, write_resp, write_id, write_data};
  assign write_pointer_next = write_pointer + 6'd1;

  always_ff @(posedge host_clk) begin
    if (host_clear) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  rve_sync #(.WIDTH(6)) u_sync_read_pointer (
    .clk      (host_clk),
    .async_in (read_pointer_gray),
    .sync_out (read_pointer_sync)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      read_pointer_sync_binary[i] = ^(read_pointer_sync >> i);
    end
  end

  assign write_level = write_pointer - read_pointer_sync_binary;

  // register files
  for (genvar slice = 0; slice < 6; slice++) begin : g_slice
    rve_regfile_32x46 u_regfile (
      .write_clk     (host_clk),
      .write_enable  (write_enable),
      .write_address (write_pointer[4:0]),
      .write_data    (write_word[46*slice +: 46]),
      .read_clk      (core_clk),
      .read_enable   (read_issue),
      .read_address  (read_pointer[4:0]),
      .read_data     (read_word[46*slice +: 46])
    );
  end

  // core side
  rve_sync #(.WIDTH(6)) u_sync_write_pointer (
    .clk      (core_clk),
    .async_in (write_pointer_gray),
    .sync_out (write_pointer_sync)
  );

  assign not_empty = read_pointer_gray != write_pointer_sync;
  assign r_valid = core_active && buffer_count != 2'd0;
  assign pop = r_valid && r_ready;
  assign buffer_count_after = buffer_count + {1'b0, read_in_flight} - {1'b0, pop};
  assign read_issue = core_active && not_empty && buffer_count_after != 2'd2;
  assign read_pointer_next = read_pointer + 6'd1;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
      read_in_flight <= 1'b0;
      buffer_count <= '0;
      buffer_write_index <= 1'b0;
      buffer_read_index <= 1'b0;
    end else begin
      if (read_issue) begin
        read_pointer <= read_pointer_next;
        read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      read_in_flight <= read_issue;
      buffer_count <= buffer_count_after;
      if (read_in_flight) begin
        buffer_write_index <= !buffer_write_index;
      end
      if (pop) begin
        buffer_read_index <= !buffer_read_index;
      end
    end
  end

  // landing buffer
  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    logic                  load;
    logic                  gated_clk;
    logic [BEAT_WIDTH-1:0] beat;

    assign load = read_in_flight && buffer_write_index == 1'(entry);

    rve_clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (load),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (load) begin
        beat <= read_word[BEAT_WIDTH-1:0];
      end
    end

    assign buffer_beat[entry] = beat;
  end

  assign head_beat = buffer_beat[buffer_read_index];
  assign r_data = head_beat[255:0];
  assign r_id = head_beat[261:256];
  assign r_resp = head_beat[263:262];
  assign r_last = head_beat[264];

endmodule

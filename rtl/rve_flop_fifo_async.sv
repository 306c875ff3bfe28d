// Two-clock FIFO of held flop entries with Gray pointers
module rve_flop_fifo_async #(
  parameter int WIDTH = 8,
  parameter int ADDRESS_WIDTH = 3
) (
  input  logic                   write_clk,
  input  logic                   write_reset,
  input  logic                   write_clear,
  input  logic                   scan_en,
  input  logic                   write_valid,
  input  logic [WIDTH-1:0]       write_data,
  output logic [ADDRESS_WIDTH:0] write_level,

  input  logic                   read_clk,
  input  logic                   read_clear,
  output logic                   read_valid,
  input  logic                   read_ready,
  output logic [WIDTH-1:0]       read_data
);

  localparam int DEPTH = 1 << ADDRESS_WIDTH;

  logic [ADDRESS_WIDTH:0] write_pointer;
  logic [ADDRESS_WIDTH:0] write_pointer_gray;
  logic [ADDRESS_WIDTH:0] write_pointer_next;
  logic [ADDRESS_WIDTH:0] read_pointer;
  logic [ADDRESS_WIDTH:0] read_pointer_gray;
  logic [ADDRESS_WIDTH:0] read_pointer_next;
  logic [ADDRESS_WIDTH:0] read_pointer_sync;
  logic [ADDRESS_WIDTH:0] read_pointer_sync_binary;
  logic [ADDRESS_WIDTH:0] write_pointer_sync;
  logic [WIDTH-1:0]       entry_word [DEPTH];
  logic                   push;
  logic                   pop;

  // write side
  assign push = write_valid;
  assign write_pointer_next = write_pointer + (ADDRESS_WIDTH + 1)'(1);

  // Pointers are cleared only by the joint clear, so a reset of one domain leaves them frozen.
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  rve_sync #(.WIDTH(ADDRESS_WIDTH + 1)) u_sync_read_pointer (
    .clk      (write_clk),
    .async_in (read_pointer_gray),
    .sync_out (read_pointer_sync)
  );

  always_comb begin
    for (int i = 0; i <= ADDRESS_WIDTH; i++) begin
      read_pointer_sync_binary[i] = ^(read_pointer_sync >> i);
    end
  end

  assign write_level = write_pointer - read_pointer_sync_binary;

  // held entries
  if (WIDTH >= 8) begin : g_entry_gates
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic             load;
      logic             gated_clk;
      logic [WIDTH-1:0] entry_held;

      assign load = push && write_pointer[ADDRESS_WIDTH-1:0] == ADDRESS_WIDTH'(entry);

      rve_clock_gate u_clock_gate (
        .clk         (write_clk),
        .enable      (load),
        .reset       (write_reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (load) begin
          entry_held <= write_data;
        end
      end

      assign entry_word[entry] = entry_held;
    end
  end else begin : g_shared_gate
    // Narrow entries share one gate, which opens for any push.
    logic gated_clk;

    rve_clock_gate u_clock_gate (
      .clk         (write_clk),
      .enable      (push),
      .reset       (write_reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic [WIDTH-1:0] entry_held;

      always_ff @(posedge gated_clk) begin
        if (push && write_pointer[ADDRESS_WIDTH-1:0] == ADDRESS_WIDTH'(entry)) begin
          entry_held <= write_data;
        end
      end

      assign entry_word[entry] = entry_held;
    end
  end

  // read side
  rve_sync #(.WIDTH(ADDRESS_WIDTH + 1)) u_sync_write_pointer (
    .clk      (read_clk),
    .async_in (write_pointer_gray),
    .sync_out (write_pointer_sync)
  );

  assign read_valid = read_pointer_gray != write_pointer_sync;
  assign pop = read_valid && read_ready;
  assign read_pointer_next = read_pointer + (ADDRESS_WIDTH + 1)'(1);
  assign read_data = entry_word[read_pointer[ADDRESS_WIDTH-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule

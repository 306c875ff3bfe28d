`timescale 1ns/1ps

// Register ring master and the rest of the ring beyond this node
module rve_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  import rve_ref_model_pkg::*;
  import rve_scoreboard_pkg::*;

  longint cycle = 0;
  longint last_frame_end = -10;
  int     transfers = 0;

  // frames leaving the node
  bit          out_in_frame = 0;
  logic [31:0] out_header = '0;
  ring_frame_t frames_out[$];
  ring_frame_t forwards_expected[$];

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
  end

  function automatic void fail(string text);
    rve_scoreboard_pkg::board.error($sformatf("ring: %s", text));
  endfunction

  always @(posedge ring_clk) begin
    cycle++;
    if (!ring_rst_n) begin
      out_in_frame = 0;
    end else if (ring_out_valid) begin
      if (!out_in_frame) begin
        out_header = ring_out_data;
        out_in_frame = 1;
      end else begin
        ring_frame_t frame;
        frame.header = out_header;
        frame.data = ring_out_data;
        frames_out.push_back(frame);
        out_in_frame = 0;
      end
    end else if (out_in_frame) begin
      fail($sformatf("frame with header 0x%08h cut after its header", out_header));
      out_in_frame = 0;
    end
  end

  // Send one frame on two consecutive cycles, after at least two idle ones
  task automatic send_frame(logic [31:0] header, logic [31:0] data);
    while (cycle < last_frame_end + 3) begin
      @(posedge ring_clk);
    end
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = header;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = '0;
    last_frame_end = cycle;
  endtask

  // Frame timed by the caller, starting at a falling edge
  task automatic send_frame_now(logic [31:0] header, logic [31:0] data);
    ring_in_valid = 1;
    ring_in_data = header;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = '0;
    last_frame_end = cycle;
  endtask

  function automatic void start_frame(logic [31:0] header);
    ring_in_valid = 1;
    ring_in_data = header;
  endfunction

  function automatic void stop_frame();
    ring_in_valid = 0;
    ring_in_data = '0;
    last_frame_end = cycle;
  endfunction

  // Wait for the response, while any other frame must be an expected forward
  task automatic wait_response(logic [31:0] header, output logic [31:0] data, output bit ok, input int limit);
    longint start;
    ring_header_t expected;
    ring_header_t got;
    start = cycle;
    ok = 0;
    data = '0;
    expected = ring_header_t'(header);
    expected.response = 1;
    expected.hop = 0;
    while (!ok && cycle < start + limit) begin
      @(posedge ring_clk);
      #0.01;
      while (frames_out.size() > 0) begin
        ring_frame_t frame;
        frame = frames_out.pop_front();
        got = ring_header_t'(frame.header);
        if (!ok && got.response && got.hop == 0 && got.write == expected.write &&
            got.address[15:2] == expected.address[15:2]) begin
          if (got.zero != 0) begin
            fail($sformatf("response header 0x%08h has zero bits set", frame.header));
          end
          data = frame.data;
          ok = 1;
        end else begin
          check_other_frame(frame);
        end
      end
    end
  endtask

  function automatic void check_other_frame(ring_frame_t frame);
    foreach (forwards_expected[i]) begin
      if (forwards_expected[i].header == frame.header && forwards_expected[i].data == frame.data) begin
        forwards_expected.delete(i);
        return;
      end
    end
    fail($sformatf("unexpected frame 0x%08h 0x%08h", frame.header, frame.data));
  endfunction

  // Check that nothing arrived that was not asked for
  task automatic drain(int cycles);
    repeat (cycles) begin
      @(posedge ring_clk);
    end
    #0.01;
    while (frames_out.size() > 0) begin
      check_other_frame(frames_out.pop_front());
    end
    foreach (forwards_expected[i]) begin
      fail($sformatf("frame 0x%08h 0x%08h was not forwarded", forwards_expected[i].header, forwards_expected[i].data));
    end
    forwards_expected.delete();
  endtask

  function automatic logic [31:0] header_of(bit write, int address, int hop);
    ring_header_t header;
    header = '0;
    header.write = write;
    header.hop = 6'(hop);
    header.address = 16'(address);
    return header;
  endfunction

  // One access to this node, checked for a response within the limit
  task automatic access(bit write, int address, logic [31:0] value, output logic [31:0] data, input int limit = 32,
                        input bit check_echo = 1);
    logic [31:0] header;
    bit ok;
    header = header_of(write, address, 0);
    send_frame(header, value);
    transfers++;
    wait_response(header, data, ok, limit + 2);
    if (!ok) begin
      fail($sformatf("no response to %s of 0x%02h within %0d cycles", write ? "write" : "read", address, limit));
    end else if (write && check_echo && data != value) begin
      fail($sformatf("write of 0x%08h to 0x%02h answered with 0x%08h", value, address, data));
    end
    last_frame_end = cycle > last_frame_end ? cycle : last_frame_end;
  endtask

  task automatic write(int address, logic [31:0] value);
    logic [31:0] data;
    access(1, address, value, data);
  endtask

  task automatic read(int address, output logic [31:0] data, input int limit = 32);
    access(0, address, 32'hDEAD_0000 | 32'(address), data, limit);
  endtask

  task automatic expect_read(int address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
    end
  endtask

endmodule

`timescale 1ns/1ps

// Reference model of the engine at transaction level
package rve_ref_model_pkg;

  localparam longint unsigned LINE_BYTES = 32;
  localparam int unsigned CHUNK_BYTES = 512;
  localparam longint unsigned PAGE_BYTES = 4096;

  localparam int STATUS_OK = 0;
  localparam int STATUS_HOST_ERROR = 1;
  localparam int STATUS_REFUSED = 2;
  localparam int STATUS_PEER_ERROR = 3;

  // Formats, most significant field first
  typedef struct packed {
    logic [63:0] addr;
    logic [23:0] length;
    logic [7:0]  peer_msg;
    logic [15:0] tag;
    logic [6:0]  reserved;
    logic        dir;
    logic [7:0]  msg;
  } descriptor_t;

  typedef struct packed {
    logic [21:0] zero;
    logic [9:0]  bytes;
    logic        last;
    logic        gen;
    logic [5:0]  slot;
    logic [15:0] chunk;
    logic [7:0]  msg;
  } put_header_t;

  typedef struct packed {
    logic [13:0] zero;
    logic [9:0]  bytes;
    logic        error;
    logic        gen;
    logic [5:0]  slot;
  } ack_t;

  typedef struct packed {
    logic [7:0]  zero_high;
    logic [23:0] bytes;
    logic [15:0] tag;
    logic [4:0]  zero_low;
    logic [1:0]  status;
    logic        dir;
    logic [7:0]  msg;
  } completion_t;

  typedef struct packed {
    logic        write;
    logic        response;
    logic [5:0]  hop;
    logic [7:0]  zero;
    logic [15:0] address;
  } ring_header_t;

  typedef struct {
    longint unsigned addr;
    int              beats;
  } burst_t;

  typedef struct {
    longint unsigned addr;
    int              beats;
    logic [255:0]    data[$];
    logic [31:0]     strobe[$];
  } write_burst_t;

  // Sparse host memory
  // Lines never written read as a hash of their address, so a source needs no preload.
  class rve_host_image;
    logic [255:0] lines[longint unsigned];

    function new();
    endfunction

    function automatic logic [31:0] hash_word(longint unsigned word_index);
      logic [63:0] value;
      value = word_index * 64'h9E37_79B9_7F4A_7C15;
      value = value ^ (value >> 29);
      value = value * 64'hBF58_476D_1CE4_E5B9;
      value = value ^ (value >> 32);
      return value[31:0];
    endfunction

    function automatic logic [255:0] pattern(longint unsigned line);
      logic [255:0] data;
      for (int word = 0; word < 8; word++) begin
        data[32*word +: 32] = hash_word(line * 8 + longint'(word));
      end
      return data;
    endfunction

    function automatic logic [255:0] read_line(longint unsigned line);
      if (lines.exists(line)) begin
        return lines[line];
      end
      return pattern(line);
    endfunction

    function automatic void write_line(longint unsigned line, logic [255:0] data, logic [31:0] strobe);
      logic [255:0] merged;
      merged = read_line(line);
      for (int i = 0; i < 32; i++) begin
        if (strobe[i]) begin
          merged[8*i +: 8] = data[8*i +: 8];
        end
      end
      lines[line] = merged;
    endfunction

    function automatic logic [7:0] read_byte(longint unsigned addr);
      logic [255:0] data;
      data = read_line(addr >> 5);
      return data[8*int'(addr & 31) +: 8];
    endfunction
  endclass

  class rve_ref_model;
    rve_host_image memory;

    function new();
      memory = new();
    endfunction

    // Message shape
    function automatic int chunk_count(int length);
      return (length + CHUNK_BYTES - 1) / CHUNK_BYTES;
    endfunction

    function automatic int chunk_bytes(int length, int chunk);
      int remaining;
      remaining = length - chunk * CHUNK_BYTES;
      return (remaining > CHUNK_BYTES) ? CHUNK_BYTES : remaining;
    endfunction

    function automatic int beat_count(int bytes);
      return (bytes + 31) / 32;
    endfunction

    // Split [start, start + 32 * beats) at 4 KB pages
    function automatic void split_at_pages(longint unsigned start, int beats, ref burst_t bursts[$]);
      longint unsigned stop;
      longint unsigned page_end;
      longint unsigned burst_end;
      burst_t burst;
      stop = start + longint'(beats) * LINE_BYTES;
      while (start < stop) begin
        page_end = (start | (PAGE_BYTES - 1)) + 1;
        burst_end = (stop < page_end) ? stop : page_end;
        burst.addr = start;
        burst.beats = int'((burst_end - start) / LINE_BYTES);
        bursts.push_back(burst);
        start = burst_end;
      end
    endfunction

    // Transmit chunk reads, the lines that hold the chunk's source bytes
    function automatic void read_bursts(descriptor_t desc, int chunk, ref burst_t bursts[$]);
      longint unsigned source;
      longint unsigned first_line;
      longint unsigned end_line;
      int bytes;
      bytes = chunk_bytes(int'(desc.length), chunk);
      source = desc.addr + longint'(chunk) * CHUNK_BYTES;
      first_line = source & ~longint'(LINE_BYTES - 1);
      end_line = (source + longint'(bytes) + LINE_BYTES - 1) & ~longint'(LINE_BYTES - 1);
      split_at_pages(first_line, int'((end_line - first_line) / LINE_BYTES), bursts);
    endfunction

    function automatic put_header_t put_header(descriptor_t desc, int chunk);
      put_header_t header;
      header = '0;
      header.msg = desc.peer_msg;
      header.chunk = 16'(chunk);
      header.last = (chunk == chunk_count(int'(desc.length)) - 1);
      header.bytes = 10'(chunk_bytes(int'(desc.length), chunk));
      return header;
    endfunction

    // Transmit put data, realigned to the chunk start
    function automatic void put_beats(descriptor_t desc, int chunk, ref logic [255:0] beats[$]);
      longint unsigned source;
      int bytes;
      logic [255:0] beat;
      bytes = chunk_bytes(int'(desc.length), chunk);
      source = desc.addr + longint'(chunk) * CHUNK_BYTES;
      for (int j = 0; j < beat_count(bytes); j++) begin
        beat = '0;
        for (int i = 0; i < 32; i++) begin
          if (32 * j + i < bytes) begin
            beat[8*i +: 8] = memory.read_byte(source + longint'(32 * j + i));
          end
        end
        beats.push_back(beat);
      end
    endfunction

    function automatic logic [31:0] valid_byte_mask(int bytes_in_beat);
      if (bytes_in_beat >= 32) begin
        return '1;
      end
      return (32'd1 << bytes_in_beat) - 32'd1;
    endfunction

    // Receive chunk writes with their strobes and data
    function automatic void write_bursts(descriptor_t desc, put_header_t header, logic [255:0] beats[$],
                                         ref write_burst_t bursts[$]);
      burst_t pieces[$];
      write_burst_t burst;
      longint unsigned base;
      int beats_total;
      int beat_index;
      int bytes;
      bytes = int'(header.bytes);
      base = (desc.addr & ~longint'(LINE_BYTES - 1)) + longint'(header.chunk) * CHUNK_BYTES;
      beats_total = beat_count(bytes);
      split_at_pages(base, beats_total, pieces);
      beat_index = 0;
      foreach (pieces[p]) begin
        burst.addr = pieces[p].addr;
        burst.beats = pieces[p].beats;
        burst.data.delete();
        burst.strobe.delete();
        for (int j = 0; j < pieces[p].beats; j++) begin
          burst.data.push_back(beats[beat_index]);
          if (header.last && beat_index == beats_total - 1) begin
            burst.strobe.push_back(valid_byte_mask(bytes - 32 * (beats_total - 1)));
          end else begin
            burst.strobe.push_back('1);
          end
          beat_index++;
        end
        bursts.push_back(burst);
      end
    endfunction

    // A header-only put of 0 bytes tells the receiver that the message was aborted.
    function automatic put_header_t abort_put_header(logic [7:0] peer_msg);
      put_header_t header;
      header = '0;
      header.msg = peer_msg;
      header.last = 1;
      return header;
    endfunction

    function automatic bit is_abort_put(put_header_t header);
      return header.bytes == 0 && header.last;
    endfunction

    // A header-only put of 0 bytes with last clear tells the receiver that the sender's core was reset.
    function automatic bit is_reset_notice_put(put_header_t header);
      return header.bytes == 0 && !header.last;
    endfunction

    // An acknowledgment of 0 bytes tells the sender that the receiver's core was reset.
    function automatic ack_t reset_notice();
      ack_t notice;
      notice = '0;
      notice.error = 1;
      return notice;
    endfunction

    function automatic bit is_reset_notice(ack_t ack);
      return ack.bytes == 0;
    endfunction

    function automatic completion_t completion(descriptor_t desc, int status, int bytes);
      completion_t entry;
      entry = '0;
      entry.msg = desc.msg;
      entry.dir = desc.dir;
      entry.status = 2'(status);
      entry.tag = desc.tag;
      entry.bytes = (status == STATUS_OK) ? 24'(bytes) : 24'd0;
      return entry;
    endfunction
  endclass

endpackage

`timescale 1ns/1ps

// Doorbell source and completion sink on the software side of the engine
module rve_doorbell_driver (
  input  logic         core_clk,
  input  logic         core_rst_n,

  output logic         db_valid,
  input  logic         db_ready,
  output logic [127:0] db_desc,

  input  logic         cq_valid,
  output logic         cq_ready,
  input  logic [63:0]  cq_data
);

  import rve_ref_model_pkg::*;
  import rve_scoreboard_pkg::*;

  localparam real CORE_PERIOD_DEFAULT_NS = 1.066666;

  doorbell_item current = null;
  bit           taken = 0;
  int           gap_percent = 0;
  real          core_period_ns = CORE_PERIOD_DEFAULT_NS;

  bit          cq_pending = 0;
  logic [63:0] cq_held = '0;
  int          cq_epoch = 0;
  longint      cq_cycle = 0;

  initial begin
    db_valid = 0;
    db_desc = '0;
    cq_ready = 0;
  end

  function automatic bit idle();
    return current == null && rve_scoreboard_pkg::doorbells.size() == 0;
  endfunction

  // Sample
  always @(posedge core_clk) begin
    taken = db_valid && db_ready;
    if (taken) begin
      current.transferred = 1;
      current.transfer_time = $realtime;
      current.record = rve_scoreboard_pkg::board.doorbell_transferred(descriptor_t'(db_desc), $realtime,
                                                                       current.probe);
      foreach (current.puts[i]) begin
        current.puts[i].not_before = $realtime + 8.5 * core_period_ns;
        rve_scoreboard_pkg::rx_jobs.push_back(current.puts[i]);
      end
    end

    // completions
    if (cq_pending && (!cq_valid || cq_data != cq_held) && core_rst_n &&
        cq_epoch == rve_scoreboard_pkg::board.core_reset_epoch) begin
      rve_scoreboard_pkg::board.error("completion withdrawn or changed before cq_ready");
    end
    if (cq_valid && cq_ready) begin
      rve_scoreboard_pkg::board.completion_transferred(completion_t'(cq_data));
    end
    cq_pending = cq_valid && !cq_ready;
    cq_held = cq_data;
    cq_epoch = rve_scoreboard_pkg::board.core_reset_epoch;
  end

  // Drive
  always @(negedge core_clk) begin
    if (taken) begin
      current = null;
      db_valid = 0;
      taken = 0;
    end
    if (current == null && rve_scoreboard_pkg::doorbells.size() > 0 && $urandom_range(99, 0) >= gap_percent) begin
      current = rve_scoreboard_pkg::doorbells.pop_front();
      db_valid = 1;
      db_desc = current.desc;
    end
    cq_cycle++;
    if (rve_scoreboard_pkg::board.settings.cq_ready_period > 0) begin
      cq_ready = (cq_cycle % rve_scoreboard_pkg::board.settings.cq_ready_period) == 0;
    end else begin
      cq_ready = ($urandom_range(99, 0) < rve_scoreboard_pkg::board.settings.cq_ready_percent);
    end
  end

endmodule

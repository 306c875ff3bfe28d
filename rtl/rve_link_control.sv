// One domain's half of the joint stop, clear and release of the host crossings
module rve_link_control (
  input  logic       clk,
  input  logic       reset,
  input  logic       quiet,
  input  logic [1:0] far_phase,
  input  logic       far_reset_status,
  output logic [1:0] phase,
  output logic       reset_status,
  output logic       clear,
  output logic       active,
  output logic       open
);

  // Phases step through a Gray sequence, so the far side never samples a false phase.
  localparam logic [1:0] RUN   = 2'b00;
  localparam logic [1:0] STOP  = 2'b01;
  localparam logic [1:0] CLEAR = 2'b11;
  localparam logic [1:0] WAIT  = 2'b10;

  logic [1:0] far_phase_sync;
  logic       far_reset_status_sync;
  logic       reset_status_delayed;
  logic       active_delayed;
  logic [1:0] phase_next;

  rve_sync #(.WIDTH(2)) u_sync_far_phase (
    .clk      (clk),
    .async_in (far_phase),
    .sync_out (far_phase_sync)
  );

  rve_sync u_sync_far_reset_status (
    .clk      (clk),
    .async_in (far_reset_status),
    .sync_out (far_reset_status_sync)
  );

  // reset status
  always_ff @(posedge clk) begin
    reset_status <= reset;
    reset_status_delayed <= reset_status;
  end

  // next phase
  always_comb begin
    phase_next = phase;
    if (reset) begin
      // A reset in WAIT steps through RUN to reach STOP one bit at a time. It waits two
      // cycles first, so the far side sees the reset status before it can see RUN.
      if (phase == WAIT) begin
        phase_next = reset_status_delayed ? RUN : WAIT;
      end else begin
        phase_next = STOP;
      end
    end else begin
      case (phase)
        RUN: begin
          // Quiet is read only after two cycles without loads, because it may come from a register that
          // does not yet show a load made in the cycle before.
          if (far_phase_sync == STOP && quiet && !active && !active_delayed) begin
            phase_next = STOP;
          end
        end
        STOP: begin
          if (far_phase_sync == STOP || far_phase_sync == CLEAR) begin
            phase_next = CLEAR;
          end
        end
        CLEAR: begin
          if (far_phase_sync == CLEAR || far_phase_sync == WAIT) begin
            phase_next = WAIT;
          end
        end
        default: begin
          if (far_phase_sync != CLEAR) begin
            phase_next = RUN;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    phase <= phase_next;
    active <= !reset && phase_next == RUN && far_phase_sync == RUN && !far_reset_status_sync;
    active_delayed <= active;
  end

  // Loads from the crossings stop in the first cycle of this side's reset, or once the far side is seen
  // leaving RUN, a cycle before active falls.
  assign open = active && far_phase_sync == RUN && !far_reset_status_sync && !reset;

  // CLEAR and WAIT hold this domain's halves cleared
  assign clear = phase[1];

endmodule

// Step schedule: step counter, forced decisions and idle controls of the trellis.
module mlse_tile_schedule #(
  parameter int STATE_BITS = 3
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       sample_first_q,   // sample 0 in the sample register
  input  logic       sample_half_q,
  output logic       forced_q,
  output logic       forced_bit_q,
  output logic       clear_q,
  output logic       hold_tail_q,
  output logic       decision_run_q,   // the decisions of a step are in the decision register
  output logic [8:0] decision_step_q,
  output logic       decision_half_q
);

  localparam logic [63:0] GUARD = mlse_pkg::GUARD;
  localparam int FIRST_FREE = STATE_BITS;
  localparam int LAST_FREE = 447 + STATE_BITS;

  // BRANCH-METRIC STAGE
  logic metric_first_q;
  logic metric_half_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      metric_first_q <= 1'b0;
    else
      metric_first_q <= sample_first_q;
  end

  always_ff @(posedge clk)
    metric_half_q <= sample_half_q;

  // ADD-COMPARE-SELECT STAGE
  logic       acs_run_q;
  logic [8:0] acs_step_q;
  logic       acs_half_q;
  logic       next_run;
  logic [8:0] next_step;
  logic [5:0] guard_index;

  // Idle cycles act as step 511, a forced step on the guard. The tails are held at their value
  // before step 511 whenever no step follows, also after step 511 itself when the next block
  // starts one cycle late, so that the cycle before step 0 always sees the same tails.
  assign next_run = metric_first_q | (acs_run_q & (acs_step_q != 9'd511));
  assign next_step = metric_first_q ? 9'd0 : (next_run ? acs_step_q + 9'd1 : 9'd511);
  assign guard_index = next_step[5:0] - 6'(STATE_BITS);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acs_run_q <= 1'b0;
      forced_q <= 1'b1;
      clear_q <= 1'b1;
      hold_tail_q <= 1'b1;
    end else begin
      acs_run_q <= next_run;
      forced_q <= (next_step < 9'(FIRST_FREE)) | (next_step > 9'(LAST_FREE));
      clear_q <= !next_run;
      hold_tail_q <= !sample_first_q & !(next_run & (next_step != 9'd511));
    end
  end

  always_ff @(posedge clk) begin
    acs_step_q <= next_step;
    forced_bit_q <= GUARD[guard_index];
    if (metric_first_q)
      acs_half_q <= metric_half_q;
  end

  // DECISION STAGE
  always_ff @(posedge clk) begin
    if (!reset_n)
      decision_run_q <= 1'b0;
    else
      decision_run_q <= acs_run_q;
  end

  always_ff @(posedge clk) begin
    decision_step_q <= acs_step_q;
    decision_half_q <= acs_half_q;
  end

endmodule

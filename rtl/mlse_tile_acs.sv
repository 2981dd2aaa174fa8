// Add-compare-select: path metrics, survivor tails and decisions of one trellis step per cycle.
module mlse_tile_acs #(
  parameter int STATES = 8,
  parameter int STATE_BITS = 3
) (
  input  logic                              clk,
  input  logic [STATES-1:0][1:0][1:0][12:0] metric_q,    // [state][its decision][new bit]
  input  logic                              forced_q,
  input  logic                              forced_bit_q,
  input  logic                              clear_q,
  input  logic                              hold_tail_q,
  output logic [STATES-1:0][5-STATE_BITS:0] tail_q,
  output logic [STATES-1:0]                 decision_q
);

  localparam int TAIL_BITS = 6 - STATE_BITS;
  localparam logic [63:0] GUARD = mlse_pkg::GUARD;
  // Tail one step before step 0, so that a forced step from it gives the guard's start tail.
  localparam logic [TAIL_BITS-1:0] TAIL_IDLE = GUARD[62-STATE_BITS -: TAIL_BITS];

  logic [STATES-1:0][15:0] path_metric_q;

  for (genvar state = 0; state < STATES; state++) begin : g_state
    localparam int NEW_BIT = state >> (STATE_BITS - 1);
    localparam int PRED_0 = (state % (STATES / 2)) << 1;
    localparam int PRED_1 = PRED_0 | 1;

    // METRIC SELECT
    logic [12:0] branch_0;
    logic [12:0] branch_1;

    assign branch_0 = decision_q[PRED_0] ? metric_q[PRED_0][1][NEW_BIT] : metric_q[PRED_0][0][NEW_BIT];
    assign branch_1 = decision_q[PRED_1] ? metric_q[PRED_1][1][NEW_BIT] : metric_q[PRED_1][0][NEW_BIT];

    // ADD AND COMPARE
    logic [15:0] candidate_0;
    logic [15:0] candidate_1;
    logic [15:0] difference;
    logic        pick;

    assign candidate_0 = path_metric_q[PRED_0] + {3'b000, branch_0};
    assign candidate_1 = path_metric_q[PRED_1] + {3'b000, branch_1};
    assign difference = candidate_1 - candidate_0;
    assign pick = forced_q ? forced_bit_q : difference[15];

    // SELECT
    always_ff @(posedge clk) begin
      if (clear_q)
        path_metric_q[state] <= 16'd0;
      else
        path_metric_q[state] <= pick ? candidate_1 : candidate_0;

      if (hold_tail_q)
        tail_q[state] <= TAIL_IDLE;
      else
        tail_q[state] <= {pick, pick ? tail_q[PRED_1][TAIL_BITS-1:1] : tail_q[PRED_0][TAIL_BITS-1:1]};

      decision_q[state] <= pick;
    end
  end

endmodule

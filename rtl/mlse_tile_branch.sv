// Look-ahead branch metrics: next step's metrics for both candidate tails of every state.
module mlse_tile_branch #(
  parameter int STATES = 8,
  parameter int STATE_BITS = 3
) (
  input  logic                                   clk,
  input  logic [STATES-1:0][1:0][21:0]           diff_q,      // [state][new bit]
  input  logic [STATES-1:0][5-STATE_BITS:0]      tail_q,
  input  logic [(1<<(5-STATE_BITS))-1:0][19:0]   t2,
  output logic [STATES-1:0][1:0][1:0][12:0]      metric_q     // [state][its decision][new bit]
);

  localparam int TAIL_BITS = 6 - STATE_BITS;
  localparam int T2_ENTRIES = 1 << (TAIL_BITS - 1);

  // T2 VALUE OF EACH PREDECESSOR
  // The candidate tail of a state is its predecessor's tail shifted down with the decision
  // on top, and that decision is the predecessor's low bit, so each predecessor picks one entry.
  logic [STATES-1:0][19:0] entry;

  for (genvar state = 0; state < STATES; state++) begin : g_entry
    logic [TAIL_BITS-2:0] index;

    assign index = tail_q[state][TAIL_BITS-1:1];

    if (state % 2 == 1) begin : g_plus_entry
      assign entry[state] = t2[index];
    end else begin : g_minus_entry
      assign entry[state] = t2[(TAIL_BITS-1)'(T2_ENTRIES - 1) - index];
    end
  end

  // UNITS
  for (genvar state = 0; state < STATES; state++) begin : g_state
    for (genvar decision = 0; decision < 2; decision++) begin : g_decision
      localparam int PREDECESSOR = ((state % (STATES / 2)) << 1) | decision;

      for (genvar bit_value = 0; bit_value < 2; bit_value++) begin : g_bit
        logic [12:0] metric;

        mlse_tile_bmu #(
          .SUBTRACT (decision == 1)
        ) u_bmu (
          .diff   (diff_q[state][bit_value]),
          .entry  (entry[PREDECESSOR]),
          .metric (metric)
        );

        always_ff @(posedge clk)
          metric_q[state][decision][bit_value] <= metric;
      end
    end
  end

endmodule

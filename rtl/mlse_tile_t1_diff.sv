// Shared stage: the sample minus every signed T1 value, one step ahead of the branch metrics.
module mlse_tile_t1_diff #(
  parameter int STATES = 8
) (
  input  logic                          clk,
  input  logic [15:0]                   sample,
  input  logic [STATES-1:0][19:0]       t1,
  output logic [STATES-1:0][1:0][21:0]  diff_q       // [state][new bit], Q in 21:11 and I in 10:0
);

  logic signed [10:0] sample_re;
  logic signed [10:0] sample_im;

  assign sample_re = 11'(signed'(sample[7:0]));
  assign sample_im = 11'(signed'(sample[15:8]));

  for (genvar state = 0; state < STATES; state++) begin : g_state
    for (genvar bit_value = 0; bit_value < 2; bit_value++) begin : g_bit
      // For a new bit of 0 the expected value is minus the entry of the complemented state.
      localparam int ENTRY = (bit_value == 1) ? state : STATES - 1 - state;

      logic signed [10:0] entry_re;
      logic signed [10:0] entry_im;
      logic signed [10:0] diff_re;
      logic signed [10:0] diff_im;

      assign entry_re = 11'(signed'(t1[ENTRY][9:0]));
      assign entry_im = 11'(signed'(t1[ENTRY][19:10]));

      if (bit_value == 1) begin : g_minus
        assign diff_re = sample_re - entry_re;
        assign diff_im = sample_im - entry_im;
      end else begin : g_plus
        assign diff_re = sample_re + entry_re;
        assign diff_im = sample_im + entry_im;
      end

      always_ff @(posedge clk)
        diff_q[state][bit_value] <= {diff_im, diff_re};
    end
  end

endmodule

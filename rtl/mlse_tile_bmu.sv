// Branch-metric unit: saturated squared Euclidean distance of one branch.
module mlse_tile_bmu #(
  parameter bit SUBTRACT = 1'b1
) (
  input  logic [21:0] diff,        // sample minus c1, Q in 21:11 and I in 10:0
  input  logic [19:0] entry,       // T2 entry, Q in 19:10 and I in 9:0
  output logic [12:0] metric
);

  // ERROR COMPONENTS
  logic signed [11:0] error_re;
  logic signed [11:0] error_im;
  logic signed [11:0] diff_re;
  logic signed [11:0] diff_im;
  logic signed [11:0] entry_re;
  logic signed [11:0] entry_im;

  assign diff_re = 12'(signed'(diff[10:0]));
  assign diff_im = 12'(signed'(diff[21:11]));
  assign entry_re = 12'(signed'(entry[9:0]));
  assign entry_im = 12'(signed'(entry[19:10]));

  if (SUBTRACT) begin : g_minus
    assign error_re = diff_re - entry_re;
    assign error_im = diff_im - entry_im;
  end else begin : g_plus
    assign error_re = diff_re + entry_re;
    assign error_im = diff_im + entry_im;
  end

  // SATURATION
  logic signed [6:0] clip_re;
  logic signed [6:0] clip_im;

  always_comb begin
    if (error_re > 12'sd63)
      clip_re = 7'sd63;
    else if (error_re < -12'sd63)
      clip_re = -7'sd63;
    else
      clip_re = error_re[6:0];

    if (error_im > 12'sd63)
      clip_im = 7'sd63;
    else if (error_im < -12'sd63)
      clip_im = -7'sd63;
    else
      clip_im = error_im[6:0];
  end

  // SQUARES
  logic [11:0] square_re;
  logic [11:0] square_im;

  assign square_re = 12'(clip_re * clip_re);
  assign square_im = 12'(clip_im * clip_im);
  assign metric = 13'(square_re) + 13'(square_im);

endmodule

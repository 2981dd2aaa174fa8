// Core side of the status snapshot handshake.
module mlse_status_snapshot (
  input  logic        clk,
  input  logic        reset,            // core in reset
  input  logic        scan_en,
  input  logic        snap_req,         // synchronized
  output logic        snap_ack,
  input  logic [15:0] epoch,
  input  logic [15:0] blocks_short,
  input  logic [15:0] beats_stray,
  input  logic [15:0] blocks_dropped,
  output logic [63:0] snapshot
);

  // HANDSHAKE
  logic capture;

  assign capture = ~reset & snap_req & ~snap_ack;

  always_ff @(posedge clk) begin
    if (reset) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_req;
    end
  end

  // SNAPSHOT REGISTER
  // No reset, so the register side can never copy a value that a core reset is clearing.
  logic snapshot_clk;

  mlse_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {blocks_dropped, beats_stray, blocks_short, epoch};
  end

endmodule

// Core reset pipeline from the synchronized rst_n to the tiles, sequencer and framer.
module mlse_core_reset
  import mlse_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n_sync,
  output logic [TILES-1:0] tile_rst_n,       // stage RESET_STAGES-1, last stage is in the slice
  output logic             sequencer_run,    // stage RESET_STAGES-1, last stage is in the sequencer
  output logic             framer_run,       // stage RESET_STAGES+1, released after every tile
  output logic             core_in_reset
);

  // SHARED CHAIN
  logic [RESET_STAGES+1:1] run_stage;

  always_ff @(posedge clk) begin
    run_stage <= {run_stage[RESET_STAGES:1], rst_n_sync};
  end

  assign sequencer_run = run_stage[RESET_STAGES-1];
  assign framer_run = run_stage[RESET_STAGES+1];

  // PER-TILE BRANCH
  // Every tile gets its own copy from stage 2 on so the stages can spread along the rows.
  for (genvar t = 0; t < TILES; t++) begin : g_branch
    logic [RESET_STAGES-1:2] branch_stage;

    always_ff @(posedge clk) begin
      branch_stage[2] <= run_stage[1];
      for (int k = 3; k < RESET_STAGES; k++) begin
        branch_stage[k] <= branch_stage[k-1];
      end
    end

    assign tile_rst_n[t] = branch_stage[RESET_STAGES-1];
  end

  // CORE IN RESET LEVEL
  // High from the synchronized reset until the framer runs, and the source of a crossing.
  always_ff @(posedge clk) begin
    core_in_reset <= ~(rst_n_sync & framer_run);
  end

endmodule

// Top-level registers placed beside one equalizer tile.
module mlse_tile_slice (
  input  logic         clk,

  // RESET
  input  logic         reset_n_in,
  output logic         tile_rst_n,

  // SAMPLES FROM THE FRAMER
  input  logic         frame_valid,
  input  logic         frame_start,
  input  logic         frame_abort,
  input  logic [127:0] frame_data,
  output logic         smp_valid,
  output logic         smp_start,
  output logic         smp_abort,
  output logic [127:0] smp_data,

  // TABLE BUS
  input  logic         table_valid,
  input  logic [3:0]   table_index,
  input  logic [19:0]  table_data,
  output logic         tbl_valid,
  output logic [3:0]   tbl_index,
  output logic [19:0]  tbl_data,
  input  logic         tbl_pending,
  output logic         pending_out,

  // DECISIONS
  input  logic         grant_in,
  output logic         dec_grant,
  input  logic         dec_ready,
  output logic         ready_out,
  input  logic         dec_valid,
  input  logic [15:0]  dec_data,
  input  logic [16:0]  chain_in,         // valid in bit 16
  output logic [16:0]  chain_out
);

  // LAST RESET STAGE
  always_ff @(posedge clk) begin
    tile_rst_n <= reset_n_in;
  end

  // DISTRIBUTION
  always_ff @(posedge clk) begin
    smp_valid <= frame_valid;
    smp_start <= frame_start;
    smp_abort <= frame_abort;
    smp_data <= frame_data;
    tbl_valid <= table_valid;
    tbl_index <= table_index;
    tbl_data <= table_data;
    dec_grant <= grant_in;
  end

  // RETURN LEVELS
  always_ff @(posedge clk) begin
    pending_out <= tbl_pending;
    ready_out <= dec_ready;
  end

  // DECISION OR STAGE
  // A tile drives zero data while its dec_valid is low, so the words are ORed ungated.
  always_ff @(posedge clk) begin
    chain_out <= chain_in | {dec_valid, dec_data};
  end

endmodule

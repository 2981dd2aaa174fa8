// Table store: next-table copy loaded from the broadcast bus and the working table.
module mlse_tile_tables (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              tbl_valid,
  input  logic [3:0]        tbl_index,
  input  logic [19:0]       tbl_data,
  input  logic              feed_first,
  input  logic              table_free,
  output logic              tbl_pending,
  output logic [11:0][19:0] table_q
);

  // INPUT REGISTERS
  logic        tbl_valid_q;
  logic [3:0]  tbl_index_q;
  logic [19:0] tbl_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      tbl_valid_q <= 1'b0;
    else
      tbl_valid_q <= tbl_valid;
  end

  always_ff @(posedge clk) begin
    tbl_index_q <= tbl_index;
    tbl_data_q <= tbl_data;
  end

  // NEXT TABLE
  logic [11:0][19:0] next_table;

  for (genvar entry = 0; entry < 12; entry++) begin : g_next
    logic        entry_clk;
    logic [19:0] entry_q;

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      (tbl_valid_q && tbl_index_q == 4'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_q <= tbl_data_q;

    assign next_table[entry] = entry_q;
  end

  // MOVE TO WORKING TABLE
  logic pending_q;
  logic move;
  logic table_clk;

  assign move = pending_q & (feed_first | table_free);

  always_ff @(posedge clk) begin
    if (!reset_n)
      pending_q <= 1'b0;
    else if (tbl_valid_q && tbl_index_q == 4'd11)
      pending_q <= 1'b1;
    else if (move)
      pending_q <= 1'b0;
  end

  assign tbl_pending = pending_q;

  mlse_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk)
    table_q <= next_table;

endmodule

// Equalizer tile: a block-parallel Viterbi equalizer taking one trellis step per cycle.
module mlse_tile #(
  parameter int STATES = mlse_pkg::STATES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   smp_valid,
  input  logic                   smp_start,
  input  logic                   smp_abort,
  input  logic [127:0]           smp_data,
  input  logic                   tbl_valid,
  input  logic [3:0]             tbl_index,
  input  logic [19:0]            tbl_data,
  output logic                   tbl_pending,
  output logic                   sbuf_ce,
  output logic                   sbuf_we,
  output logic [5:0]             sbuf_addr,
  output logic [255:0]           sbuf_wdata,
  input  logic [255:0]           sbuf_rdata,
  output logic                   surv_ce,
  output logic                   surv_we,
  output logic [7:0]             surv_addr,
  output logic [31:0]            surv_wdata,
  input  logic [31:0]            surv_rdata,
  output logic                   dec_ready,
  input  logic                   dec_grant,
  output logic                   dec_valid,
  output logic [15:0]            dec_data,
  input  logic                   scan_en,
  input  logic [mlse_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [mlse_pkg::SCAN_CHAINS-1:0] scan_out
);

  localparam int STATE_BITS = (STATES == 8) ? 3 : 2;
  localparam int TAIL_BITS = 6 - STATE_BITS;
  localparam int T2_ENTRIES = 1 << (TAIL_BITS - 1);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESET REGISTER
  logic reset_n_q;

  always_ff @(posedge clk)
    reset_n_q <= rst_n;

  // SAMPLE FEED
  logic        feed_first;
  logic        table_free;
  logic [15:0] sample_q;
  logic        sample_first_q;
  logic        sample_half_q;

  mlse_tile_feed u_feed (
    .clk            (clk),
    .reset_n        (reset_n_q),
    .scan_en        (scan_en),
    .smp_valid      (smp_valid),
    .smp_start      (smp_start),
    .smp_abort      (smp_abort),
    .smp_data       (smp_data),
    .sbuf_ce        (sbuf_ce),
    .sbuf_we        (sbuf_we),
    .sbuf_addr      (sbuf_addr),
    .sbuf_wdata     (sbuf_wdata),
    .sbuf_rdata     (sbuf_rdata),
    .feed_first     (feed_first),
    .table_free     (table_free),
    .sample_q       (sample_q),
    .sample_first_q (sample_first_q),
    .sample_half_q  (sample_half_q)
  );

  // TABLES
  logic [11:0][19:0]           table_q;
  logic [STATES-1:0][19:0]     t1;
  logic [T2_ENTRIES-1:0][19:0] t2;

  mlse_tile_tables u_tables (
    .clk         (clk),
    .reset_n     (reset_n_q),
    .scan_en     (scan_en),
    .tbl_valid   (tbl_valid),
    .tbl_index   (tbl_index),
    .tbl_data    (tbl_data),
    .feed_first  (feed_first),
    .table_free  (table_free),
    .tbl_pending (tbl_pending),
    .table_q     (table_q)
  );

  assign t1 = table_q[STATES-1:0];
  assign t2 = table_q[11:STATES];

  // SAMPLE MINUS T1
  logic [STATES-1:0][1:0][21:0] diff_q;

  mlse_tile_t1_diff #(
    .STATES (STATES)
  ) u_t1_diff (
    .clk    (clk),
    .sample (sample_q),
    .t1     (t1),
    .diff_q (diff_q)
  );

  // SCHEDULE
  logic       forced_q;
  logic       forced_bit_q;
  logic       clear_q;
  logic       hold_tail_q;
  logic       decision_run_q;
  logic [8:0] decision_step_q;
  logic       decision_half_q;

  mlse_tile_schedule #(
    .STATE_BITS (STATE_BITS)
  ) u_schedule (
    .clk             (clk),
    .reset_n         (reset_n_q),
    .sample_first_q  (sample_first_q),
    .sample_half_q   (sample_half_q),
    .forced_q        (forced_q),
    .forced_bit_q    (forced_bit_q),
    .clear_q         (clear_q),
    .hold_tail_q     (hold_tail_q),
    .decision_run_q  (decision_run_q),
    .decision_step_q (decision_step_q),
    .decision_half_q (decision_half_q)
  );

  // BRANCH METRICS
  logic [STATES-1:0][1:0][1:0][12:0] metric_q;
  logic [STATES-1:0][TAIL_BITS-1:0]   tail_q;
  logic [STATES-1:0]                  decision_q;

  mlse_tile_branch #(
    .STATES     (STATES),
    .STATE_BITS (STATE_BITS)
  ) u_branch (
    .clk      (clk),
    .diff_q   (diff_q),
    .tail_q   (tail_q),
    .t2       (t2),
    .metric_q (metric_q)
  );

  // ADD-COMPARE-SELECT
  mlse_tile_acs #(
    .STATES     (STATES),
    .STATE_BITS (STATE_BITS)
  ) u_acs (
    .clk          (clk),
    .metric_q     (metric_q),
    .forced_q     (forced_q),
    .forced_bit_q (forced_bit_q),
    .clear_q      (clear_q),
    .hold_tail_q  (hold_tail_q),
    .tail_q       (tail_q),
    .decision_q   (decision_q)
  );

  // SURVIVOR RAM PORT
  logic        trace_start;
  logic        trace_half;
  logic        output_read_req;
  logic [7:0]  output_read_addr;
  logic        output_read_parity;
  logic        output_read_grant;
  logic        trace_write_req;
  logic [7:0]  trace_write_addr;
  logic [31:0] trace_write_data;
  logic        trace_write_grant;
  logic        trace_read_req;
  logic [7:0]  trace_read_addr;
  logic        trace_read_grant;
  logic [31:0] read_data_q;
  logic        output_data_valid;
  logic        output_data_parity;
  logic        trace_data_valid;
  logic        trace_busy;
  logic        output_priming;

  mlse_tile_survivor #(
    .STATES     (STATES),
    .STATE_BITS (STATE_BITS)
  ) u_survivor (
    .clk                (clk),
    .reset_n            (reset_n_q),
    .scan_en            (scan_en),
    .decision_q         (decision_q),
    .decision_run_q     (decision_run_q),
    .decision_step_q    (decision_step_q),
    .decision_half_q    (decision_half_q),
    .surv_ce            (surv_ce),
    .surv_we            (surv_we),
    .surv_addr          (surv_addr),
    .surv_wdata         (surv_wdata),
    .surv_rdata         (surv_rdata),
    .trace_start        (trace_start),
    .trace_half         (trace_half),
    .trace_window       (trace_busy | output_priming),
    .output_read_req    (output_read_req),
    .output_read_addr   (output_read_addr),
    .output_read_parity (output_read_parity),
    .output_read_grant  (output_read_grant),
    .trace_write_req    (trace_write_req),
    .trace_write_addr   (trace_write_addr),
    .trace_write_data   (trace_write_data),
    .trace_write_grant  (trace_write_grant),
    .trace_read_req     (trace_read_req),
    .trace_read_addr    (trace_read_addr),
    .trace_read_grant   (trace_read_grant),
    .read_data_q        (read_data_q),
    .output_data_valid  (output_data_valid),
    .output_data_parity (output_data_parity),
    .trace_data_valid   (trace_data_valid)
  );

  // TRACEBACK
  logic block_done;

  mlse_tile_traceback #(
    .STATES     (STATES),
    .STATE_BITS (STATE_BITS)
  ) u_traceback (
    .clk         (clk),
    .reset_n     (reset_n_q),
    .trace_start (trace_start),
    .trace_half  (trace_half),
    .read_req    (trace_read_req),
    .read_addr   (trace_read_addr),
    .read_grant  (trace_read_grant),
    .data_valid  (trace_data_valid),
    .read_data_q (read_data_q),
    .write_req   (trace_write_req),
    .write_addr  (trace_write_addr),
    .write_data  (trace_write_data),
    .write_grant (trace_write_grant),
    .block_done  (block_done),
    .busy        (trace_busy)
  );

  // DECISION OUTPUT
  mlse_tile_output #(
    .STATE_BITS (STATE_BITS)
  ) u_output (
    .clk         (clk),
    .reset_n     (reset_n_q),
    .scan_en     (scan_en),
    .block_done  (block_done),
    .priming     (output_priming),
    .dec_grant   (dec_grant),
    .dec_ready   (dec_ready),
    .dec_valid   (dec_valid),
    .dec_data    (dec_data),
    .read_req    (output_read_req),
    .read_addr   (output_read_addr),
    .read_parity (output_read_parity),
    .read_grant  (output_read_grant),
    .data_valid  (output_data_valid),
    .data_parity (output_data_parity),
    .read_data_q (read_data_q)
  );

endmodule

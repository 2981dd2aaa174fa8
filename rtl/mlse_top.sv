// Turriff-MLSE top level: 16 equalizer tiles with their RAMs, framer, table builder, sequencer and register port.
module mlse_top
  import mlse_pkg::*;
(
  // CORE CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // SAMPLES
  input  logic         smp_valid,
  input  logic         smp_start,
  input  logic [255:0] smp_data,

  // DECISIONS
  output logic         dec_valid,
  output logic         dec_start,
  output logic [15:0]  dec_data,

  // REGISTER PORT
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         reg_ack,
  output logic [15:0]  reg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int COLUMNS = TILES / 2;

  // RESETS
  logic             rst_n_sync;
  logic             reg_run;
  logic [TILES-1:0] reset_stage;
  logic             sequencer_run;
  logic             framer_run;
  logic             core_in_reset;

  mlse_sync u_sync_rst_n (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_n_sync)
  );

  mlse_sync u_sync_reg_rst_n (
    .clk      (reg_clk),
    .async_in (reg_rst_n),
    .sync_out (reg_run)
  );

  mlse_core_reset u_core_reset (
    .clk           (clk),
    .rst_n_sync    (rst_n_sync),
    .tile_rst_n    (reset_stage),
    .sequencer_run (sequencer_run),
    .framer_run    (framer_run),
    .core_in_reset (core_in_reset)
  );

  // CROSSINGS
  logic              commit_req;
  logic              commit_ack;
  logic              snap_req;
  logic              snap_ack;
  logic              tables_valid;
  logic              commit_req_core;
  logic              snap_req_core;
  logic              commit_ack_reg;
  logic              snap_ack_reg;
  logic              core_in_reset_reg;
  logic              tables_valid_reg;
  logic [13:0][15:0] holding_taps;
  logic [63:0]       snapshot;

  mlse_sync #(.WIDTH(2)) u_sync_to_core (
    .clk      (clk),
    .async_in ({snap_req, commit_req}),
    .sync_out ({snap_req_core, commit_req_core})
  );

  mlse_sync #(.WIDTH(4)) u_sync_to_reg (
    .clk      (reg_clk),
    .async_in ({tables_valid, core_in_reset, snap_ack, commit_ack}),
    .sync_out ({tables_valid_reg, core_in_reset_reg, snap_ack_reg, commit_ack_reg})
  );

  // REGISTER PORT
  mlse_reg_port u_reg_port (
    .reg_clk       (reg_clk),
    .run           (reg_run),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .holding_taps  (holding_taps),
    .commit_req    (commit_req),
    .commit_ack    (commit_ack_reg),
    .core_in_reset (core_in_reset_reg),
    .tables_valid  (tables_valid_reg),
    .snap_req      (snap_req),
    .snap_ack      (snap_ack_reg),
    .snapshot      (snapshot)
  );

  // INPUT FRAMER
  logic [7:0]   pair_valid;
  logic [7:0]   pair_start;
  logic [7:0]   pair_abort;
  logic [255:0] beat_data;
  logic         push;
  logic [2:0]   push_pair;
  logic [15:0]  blocks_short;
  logic [15:0]  beats_stray;
  logic [15:0]  blocks_dropped;

  mlse_framer u_framer (
    .clk            (clk),
    .run            (framer_run),
    .smp_valid      (smp_valid),
    .smp_start      (smp_start),
    .smp_data       (smp_data),
    .tables_valid   (tables_valid),
    .pair_valid     (pair_valid),
    .pair_start     (pair_start),
    .pair_abort     (pair_abort),
    .beat_data      (beat_data),
    .push           (push),
    .push_pair      (push_pair),
    .blocks_short   (blocks_short),
    .beats_stray    (beats_stray),
    .blocks_dropped (blocks_dropped)
  );

  // TABLE BUILDER
  logic             table_valid;
  logic [3:0]       table_index;
  logic [1:0][19:0] table_data;
  logic [TILES-1:0] pending;
  logic [15:0]      epoch;

  mlse_table_builder u_table_builder (
    .clk          (clk),
    .reset        (core_in_reset),
    .scan_en      (scan_en),
    .commit_req   (commit_req_core),
    .commit_ack   (commit_ack),
    .holding_taps (holding_taps),
    .tbl_valid    (table_valid),
    .tbl_index    (table_index),
    .tbl_data     (table_data),
    .tbl_pending  (pending),
    .tables_valid (tables_valid),
    .epoch        (epoch)
  );

  // STATUS SNAPSHOT
  mlse_status_snapshot u_status_snapshot (
    .clk            (clk),
    .reset          (core_in_reset),
    .scan_en        (scan_en),
    .snap_req       (snap_req_core),
    .snap_ack       (snap_ack),
    .epoch          (epoch),
    .blocks_short   (blocks_short),
    .beats_stray    (beats_stray),
    .blocks_dropped (blocks_dropped),
    .snapshot       (snapshot)
  );

  // OUTPUT SEQUENCER
  logic [TILES-1:0]          ready;
  logic [TILES-1:0]          grant;
  logic [TILES-1:0][16:0]    chain;
  logic [COLUMNS-1:0][16:0]  column_chain;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    assign column_chain[c] = chain[2*c] | chain[2*c+1];
  end

  mlse_sequencer u_sequencer (
    .clk        (clk),
    .rst_n      (rst_n),
    .run_in     (sequencer_run),
    .push       (push),
    .push_pair  (push_pair),
    .ready      (ready),
    .grant      (grant),
    .chain      (column_chain[COLUMNS-1]),
    .dec_valid  (dec_valid),
    .dec_start  (dec_start),
    .dec_data   (dec_data)
  );

  // TILE WIRING
  logic [TILES-1:0]          tile_rst_n;
  logic [TILES-1:0]          tile_smp_valid;
  logic [TILES-1:0]          tile_smp_start;
  logic [TILES-1:0]          tile_smp_abort;
  logic [TILES-1:0][127:0]   tile_smp_data;
  logic [TILES-1:0]          tile_tbl_valid;
  logic [TILES-1:0][3:0]     tile_tbl_index;
  logic [TILES-1:0][19:0]    tile_tbl_data;
  logic [TILES-1:0]          tile_tbl_pending;
  logic [TILES-1:0]          tile_dec_grant;
  logic [TILES-1:0]          tile_dec_ready;
  logic [TILES-1:0]          tile_dec_valid;
  logic [TILES-1:0][15:0]    tile_dec_data;
  logic [TILES-1:0]          sbuf_ce;
  logic [TILES-1:0]          sbuf_we;
  logic [TILES-1:0][5:0]     sbuf_addr;
  logic [TILES-1:0][255:0]   sbuf_wdata;
  logic [TILES-1:0][255:0]   sbuf_rdata;
  logic [TILES-1:0]          surv_ce;
  logic [TILES-1:0]          surv_we;
  logic [TILES-1:0][7:0]     surv_addr;
  logic [TILES-1:0][31:0]    surv_wdata;
  logic [TILES-1:0][31:0]    surv_rdata;

  // SCAN
  // Chains 0 to 7 run through the tiles in order. Chain 8 is stitched in the
  // register domain after placement.
  logic [TILES:0][SCAN_CHAINS-1:0] scan_chain;

  logic scan_in_unused;

  assign scan_chain[0] = scan_in[SCAN_CHAINS-1:0];
  assign scan_out = {1'b0, scan_chain[TILES]};
  assign scan_in_unused = scan_in[8];

  // TILE 0
  mlse_tile_slice u_slice_0 (
    .clk         (clk),
    .reset_n_in  (reset_stage[0]),
    .tile_rst_n  (tile_rst_n[0]),
    .frame_valid (pair_valid[0]),
    .frame_start (pair_start[0]),
    .frame_abort (pair_abort[0]),
    .frame_data  (beat_data[127:0]),
    .smp_valid   (tile_smp_valid[0]),
    .smp_start   (tile_smp_start[0]),
    .smp_abort   (tile_smp_abort[0]),
    .smp_data    (tile_smp_data[0]),
    .table_valid (table_valid),
    .table_index (table_index),
    .table_data  (table_data[0]),
    .tbl_valid   (tile_tbl_valid[0]),
    .tbl_index   (tile_tbl_index[0]),
    .tbl_data    (tile_tbl_data[0]),
    .tbl_pending (tile_tbl_pending[0]),
    .pending_out (pending[0]),
    .grant_in    (grant[0]),
    .dec_grant   (tile_dec_grant[0]),
    .dec_ready   (tile_dec_ready[0]),
    .ready_out   (ready[0]),
    .dec_valid   (tile_dec_valid[0]),
    .dec_data    (tile_dec_data[0]),
    .chain_in    (17'd0),
    .chain_out   (chain[0])
  );

  mlse_tile u_tile_0 (
    .clk         (clk),
    .rst_n       (tile_rst_n[0]),
    .smp_valid   (tile_smp_valid[0]),
    .smp_start   (tile_smp_start[0]),
    .smp_abort   (tile_smp_abort[0]),
    .smp_data    (tile_smp_data[0]),
    .tbl_valid   (tile_tbl_valid[0]),
    .tbl_index   (tile_tbl_index[0]),
    .tbl_data    (tile_tbl_data[0]),
    .tbl_pending (tile_tbl_pending[0]),
    .sbuf_ce     (sbuf_ce[0]),
    .sbuf_we     (sbuf_we[0]),
    .sbuf_addr   (sbuf_addr[0]),
    .sbuf_wdata  (sbuf_wdata[0]),
    .sbuf_rdata  (sbuf_rdata[0]),
    .surv_ce     (surv_ce[0]),
    .surv_we     (surv_we[0]),
    .surv_addr   (surv_addr[0]),
    .surv_wdata  (surv_wdata[0]),
    .surv_rdata  (surv_rdata[0]),
    .dec_ready   (tile_dec_ready[0]),
    .dec_grant   (tile_dec_grant[0]),
    .dec_valid   (tile_dec_valid[0]),
    .dec_data    (tile_dec_data[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[0]),
    .scan_out    (scan_chain[1])
  );

  mlse_sample_ram u_sample_ram_0 (
    .clk   (clk),
    .ce    (sbuf_ce[0]),
    .we    (sbuf_we[0]),
    .addr  (sbuf_addr[0]),
    .wdata (sbuf_wdata[0]),
    .rdata (sbuf_rdata[0])
  );

  mlse_survivor_ram u_survivor_ram_0 (
    .clk   (clk),
    .ce    (surv_ce[0]),
    .we    (surv_we[0]),
    .addr  (surv_addr[0]),
    .wdata (surv_wdata[0]),
    .rdata (surv_rdata[0])
  );

  // TILE 1
  mlse_tile_slice u_slice_1 (
    .clk         (clk),
    .reset_n_in  (reset_stage[1]),
    .tile_rst_n  (tile_rst_n[1]),
    .frame_valid (pair_valid[0]),
    .frame_start (pair_start[0]),
    .frame_abort (pair_abort[0]),
    .frame_data  (beat_data[255:128]),
    .smp_valid   (tile_smp_valid[1]),
    .smp_start   (tile_smp_start[1]),
    .smp_abort   (tile_smp_abort[1]),
    .smp_data    (tile_smp_data[1]),
    .table_valid (table_valid),
    .table_index (table_index),
    .table_data  (table_data[1]),
    .tbl_valid   (tile_tbl_valid[1]),
    .tbl_index   (tile_tbl_index[1]),
    .tbl_data    (tile_tbl_data[1]),
    .tbl_pending (tile_tbl_pending[1]),
    .pending_out (pending[1]),
    .grant_in    (grant[1]),
    .dec_grant   (tile_dec_grant[1]),
    .dec_ready   (tile_dec_ready[1]),
    .ready_out   (ready[1]),
    .dec_valid   (tile_dec_valid[1]),
    .dec_data    (tile_dec_data[1]),
    .chain_in    (17'd0),
    .chain_out   (chain[1])
  );

  mlse_tile u_tile_1 (
    .clk         (clk),
    .rst_n       (tile_rst_n[1]),
    .smp_valid   (tile_smp_valid[1]),
    .smp_start   (tile_smp_start[1]),
    .smp_abort   (tile_smp_abort[1]),
    .smp_data    (tile_smp_data[1]),
    .tbl_valid   (tile_tbl_valid[1]),
    .tbl_index   (tile_tbl_index[1]),
    .tbl_data    (tile_tbl_data[1]),
    .tbl_pending (tile_tbl_pending[1]),
    .sbuf_ce     (sbuf_ce[1]),
    .sbuf_we     (sbuf_we[1]),
    .sbuf_addr   (sbuf_addr[1]),
    .sbuf_wdata  (sbuf_wdata[1]),
    .sbuf_rdata  (sbuf_rdata[1]),
    .surv_ce     (surv_ce[1]),
    .surv_we     (surv_we[1]),
    .surv_addr   (surv_addr[1]),
    .surv_wdata  (surv_wdata[1]),
    .surv_rdata  (surv_rdata[1]),
    .dec_ready   (tile_dec_ready[1]),
    .dec_grant   (tile_dec_grant[1]),
    .dec_valid   (tile_dec_valid[1]),
    .dec_data    (tile_dec_data[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[1]),
    .scan_out    (scan_chain[2])
  );

  mlse_sample_ram u_sample_ram_1 (
    .clk   (clk),
    .ce    (sbuf_ce[1]),
    .we    (sbuf_we[1]),
    .addr  (sbuf_addr[1]),
    .wdata (sbuf_wdata[1]),
    .rdata (sbuf_rdata[1])
  );

  mlse_survivor_ram u_survivor_ram_1 (
    .clk   (clk),
    .ce    (surv_ce[1]),
    .we    (surv_we[1]),
    .addr  (surv_addr[1]),
    .wdata (surv_wdata[1]),
    .rdata (surv_rdata[1])
  );

  // TILE 2
  mlse_tile_slice u_slice_2 (
    .clk         (clk),
    .reset_n_in  (reset_stage[2]),
    .tile_rst_n  (tile_rst_n[2]),
    .frame_valid (pair_valid[1]),
    .frame_start (pair_start[1]),
    .frame_abort (pair_abort[1]),
    .frame_data  (beat_data[127:0]),
    .smp_valid   (tile_smp_valid[2]),
    .smp_start   (tile_smp_start[2]),
    .smp_abort   (tile_smp_abort[2]),
    .smp_data    (tile_smp_data[2]),
    .table_valid (table_valid),
    .table_index (table_index),
    .table_data  (table_data[0]),
    .tbl_valid   (tile_tbl_valid[2]),
    .tbl_index   (tile_tbl_index[2]),
    .tbl_data    (tile_tbl_data[2]),
    .tbl_pending (tile_tbl_pending[2]),
    .pending_out (pending[2]),
    .grant_in    (grant[2]),
    .dec_grant   (tile_dec_grant[2]),
    .dec_ready   (tile_dec_ready[2]),
    .ready_out   (ready[2]),
    .dec_valid   (tile_dec_valid[2]),
    .dec_data    (tile_dec_data[2]),
    .chain_in    (column_chain[0]),
    .chain_out   (chain[2])
  );

  mlse_tile u_tile_2 (
    .clk         (clk),
    .rst_n       (tile_rst_n[2]),
    .smp_valid   (tile_smp_valid[2]),
    .smp_start   (tile_smp_start[2]),
    .smp_abort   (tile_smp_abort[2]),
    .smp_data    (tile_smp_data[2]),
    .tbl_valid   (tile_tbl_valid[2]),
    .tbl_index   (tile_tbl_index[2]),
    .tbl_data    (tile_tbl_data[2]),
    .tbl_pending (tile_tbl_pending[2]),
    .sbuf_ce     (sbuf_ce[2]),
    .sbuf_we     (sbuf_we[2]),
    .sbuf_addr   (sbuf_addr[2]),
    .sbuf_wdata  (sbuf_wdata[2]),
    .sbuf_rdata  (sbuf_rdata[2]),
    .surv_ce     (surv_ce[2]),
    .surv_we     (surv_we[2]),
    .surv_addr   (surv_addr[2]),
    .surv_wdata  (surv_wdata[2]),
    .surv_rdata  (surv_rdata[2]),
    .dec_ready   (tile_dec_ready[2]),
    .dec_grant   (tile_dec_grant[2]),
    .dec_valid   (tile_dec_valid[2]),
    .dec_data    (tile_dec_data[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[2]),
    .scan_out    (scan_chain[3])
  );

  mlse_sample_ram u_sample_ram_2 (
    .clk   (clk),
    .ce    (sbuf_ce[2]),
    .we    (sbuf_we[2]),
    .addr  (sbuf_addr[2]),
    .wdata (sbuf_wdata[2]),
    .rdata (sbuf_rdata[2])
  );

  mlse_survivor_ram u_survivor_ram_2 (
    .clk   (clk),
    .ce    (surv_ce[2]),
    .we    (surv_we[2]),
    .addr  (surv_addr[2]),
    .wdata (surv_wdata[2]),
    .rdata (surv_rdata[2])
  );

  // TILE 3
  mlse_tile_slice u_slice_3 (
    .clk         (clk),
    .reset_n_in  (reset_stage[3]),
    .tile_rst_n  (tile_rst_n[3]),
    .frame_valid (pair_valid[1]),
    .frame_start (pair_start[1]),
    .frame_abort (pair_abort[1]),
    .frame_data  (beat_data[255:128]),
    .smp_valid   (tile_smp_valid[3]),
    .smp_start   (tile_smp_start[3]),
    .smp_abort   (tile_smp_abort[3]),
    .smp_data    (tile_smp_data[3]),
    .table_valid (table_valid),
    .table_index (table_index),
    .table_data  (table_data[1]),
    .tbl_valid   (tile_tbl_valid[3]),
    .tbl_index   (tile_tbl_index[3]),
    .tbl_data    (tile_tbl_data[3]),
    .tbl_pending (tile_tbl_pending[3]),
    .pending_out (pending[3]),
    .grant_in    (grant[3]),
    .dec_grant   (tile_dec_grant[3]),
    .dec_ready   (tile_dec_ready[3]),
    .ready_out   (ready[3]),
    .dec_valid   (tile_dec_valid[3]),
    .dec_data    (tile_dec_data[3]),
    .chain_in    (17'd0),
    .chain_out   (chain[3])
  );

  mlse_tile u_tile_3 (
    .clk         (clk),
    .rst_n       (tile_rst_n[3]),
    .smp_valid   (tile_smp_valid[3]),
    .smp_start   (tile_smp_start[3]),
    .smp_abort   (tile_smp_abort[3]),
    .smp_data    (tile_smp_data[3]),
    .tbl_valid   (tile_tbl_valid[3]),
    .tbl_index   (tile_tbl_index[3]),
    .tbl_data    (tile_tbl_data[3]),
    .tbl_pending (tile_tbl_pending[3]),
    .sbuf_ce     (sbuf_ce[3]),
    .sbuf_we     (sbuf_we[3]),
    .sbuf_addr   (sbuf_addr[3]),
    .sbuf_wdata  (sbuf_wdata[3]),
    .sbuf_rdata  (sbuf_rdata[3]),
    .surv_ce     (surv_ce[3]),
    .surv_we     (surv_we[3]),
    .surv_addr   (surv_addr[3]),
    .surv_wdata  (surv_wdata[3]),
    .surv_rdata  (surv_rdata[3]),
    .dec_ready   (tile_dec_ready[3]),
    .dec_grant   (tile_dec_grant[3]),
    .dec_valid   (tile_dec_valid[3]),
    .dec_data    (tile_dec_data[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[3]),
    .scan_out    (scan_chain[4])
  );

  mlse_sample_ram u_sample_ram_3 (
    .clk   (clk),
    .ce    (sbuf_ce[3]),
    .we    (sbuf_we[3]),
    .addr  (sbuf_addr[3]),
    .wdata (sbuf_wdata[3]),
    .rdata (sbuf_rdata[3])
  );

  mlse_survivor_ram u_survivor_ram_3 (
    .clk   (clk),
    .ce    (surv_ce[3]),
    .we    (surv_we[3]),
    .addr  (surv_addr[3]),
    .wdata (surv_wdata[3]),
    .rdata (surv_rdata[3])
  );

  // TILE 4
  mlse_tile_slice u_slice_4 (
    .clk         (clk),
    .reset_n_in  (reset_stage[4]),
    .tile_rst_n  (tile_rst_n[4]),
    .frame_valid (pair_valid[2]),
    .frame_start (pair_start[2]),
    .frame_abort (pair_abort[2]),
    .frame_data  (beat_data[127:0]),
    .smp_valid   (tile_smp_valid[4]),
    .smp_start   (tile_smp_start[4]),
    .smp_abort   (tile_smp_abort[4]),
    .smp_data    (tile_smp_data[4]),
    .table_valid (table_valid),
    .table_index (table_index),
    .table_data  (table_data[0]),
    .tbl_valid   (tile_tbl_valid[4]),
    .tbl_index   (tile_tbl_index[4]),
    .tbl_data    (tile_tbl_data[4]),
    .tbl_pending (tile_tbl_pending[4]),
    .pending_out (pending[4]),
    .grant_in    (grant[4]),
    .dec_grant   (tile_dec_grant[4]),
    .dec_ready   (tile_dec_ready[4]),
    .ready_out   (ready[4]),
    .dec_valid   (tile_dec_valid[4]),
    .dec_data    (tile_dec_data[4]),
    .chain_in    (column_chain[1]),
    .chain_out   (chain[4])
  );

  mlse_tile u_tile_4 (
    .clk         (clk),
    .rst_n       (tile_rst_n[4]),
    .smp_valid   (tile_smp_valid[4]),
    .smp_start   (tile_smp_start[4]),
    .smp_abort   (tile_smp_abort[4]),
    .smp_data    (tile_smp_data[4]),
    .tbl_valid   (tile_tbl_valid[4]),
    .tbl_index   (tile_tbl_index[4]),
    .tbl_data    (tile_tbl_data[4]),
    .tbl_pending (tile_tbl_pending[4]),
    .sbuf_ce     (sbuf_ce[4]),
    .sbuf_we     (sbuf_we[4]),
    .sbuf_addr   (sbuf_addr[4]),
    .sbuf_wdata  (sbuf_wdata[4]),
    .sbuf_rdata  (sbuf_rdata[4]),
    .surv_ce     (surv_ce[4]),
    .surv_we     (surv_we[4]),
    .surv_addr   (surv_addr[4]),
    .surv_wdata  (surv_wdata[4]),
    .surv_rdata  (surv_rdata[4]),
    .dec_ready   (tile_dec_ready[4]),
    .dec_grant   (tile_dec_grant[4]),
    .dec_valid   (tile_dec_valid[4]),
    .dec_data    (tile_dec_data[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[4]),
    .scan_out    (scan_chain[5])
  );

  mlse_sample_ram u_sample_ram_4 (
    .clk   (clk),
    .ce    (sbuf_ce[4]),
    .we    (sbuf_we[4]),
    .addr  (sbuf_addr[4]),
    .wdata (sbuf_wdata[4]),
    .rdata (sbuf_rdata[4])
  );

  mlse_survivor_ram u_survivor_ram_4 (
    .clk   (clk),
    .ce    (surv_ce[4]),
    .we    (surv_we[4]),
    .addr  (surv_addr[4]),
    .wdata (surv_wdata[4]),
    .rdata (surv_rdata[4])
  );

  // TILE 5
  mlse_tile_slice u_slice_5 (
    .clk         (clk),
    .reset_n_in  (reset_stage[5]),
    .tile_rst_n  (tile_rst_n[5]),
    .frame_valid (pair_valid[2]),
    .frame_start (pair_start[2]),
    .frame_abort (pair_abort[2]),
    .frame_data  (beat_data[255:128]),
    .smp_valid   (tile_smp_valid[5]),
    .smp_start   (tile_smp_start[5]),
    .smp_abort   (tile_smp_abort[5]),
    .smp_data    (tile_smp_data[5]),
    .table_valid (table_valid),
    .table_index (table_index),
    .table_data  (table_data[1]),
    .tbl_valid   (tile_tbl_valid[5]),
    .tbl_index   (tile_tbl_index[5]),
    .tbl_data    (tile_tbl_data[5]),
    .tbl_pending (tile_tbl_pending[5]),
    .pending_out (pending[5]),
    .grant_in    (grant[5]),
    .dec_grant   (tile_dec_grant[5]),
    .dec_ready   (tile_dec_ready[5]),
    .ready_out   (ready[5]),
    .dec_valid   (tile_dec_valid[5]),
    .dec_data    (tile_dec_data[5]),
    .chain_in    (17'd0),
    .chain_out   (chain[5])
  );

  mlse_tile u_tile_5 (
    .clk         (clk),
    .rst_n       (tile_rst_n[5]),
    .smp_valid   (tile_smp_valid[5]),
    .smp_start   (tile_smp_start[5]),
    .smp_abort   (tile_smp_abort[5]),
    .smp_data    (tile_smp_data[5]),
    .tbl_valid   (tile_tbl_valid[5]),
    .tbl_index   (tile_tbl_index[5]),
    .tbl_data    (tile_tbl_data[5]),
    .tbl_pending (tile_tbl_pending[5]),
    .sbuf_ce     (sbuf_ce[5]),
    .sbuf_we     (sbuf_we[5]),
    .sbuf_addr   (sbuf_addr[5]),
    .sbuf_wdata  (sbuf_wdata[5]),
    .sbuf_rdata  (sbuf_rdata[5]),
    .surv_ce     (surv_ce[5]),
    .surv_we     (surv_we[5]),
    .surv_addr   (surv_addr[5]),
    .surv_wdata  (surv_wdata[5]),
    .surv_rdata  (surv_rdata[5]),
    .dec_ready   (tile_dec_ready[5]),
    .dec_grant   (tile_dec_grant[5]),
    .dec_valid   (tile_dec_valid[5]),
    .dec_data    (tile_dec_data[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[5]),
    .scan_out    (scan_chain[6])
  );

  mlse_sample_ram u_sample_ram_5 (
    .clk   (clk),
    .ce    (sbuf_ce[5]),
    .we    (sbuf_we[5]),
    .addr  (sbuf_addr[5]),
    .wdata (sbuf_wdata[5]),
    .rdata (sbuf_rdata[5])
  );

  mlse_survivor_ram u_survivor_ram_5 (
    .clk   (clk),
    .ce    (surv_ce[5]),
    .we    (surv_we[5]),
    .addr  (surv_addr[5]),
    .wdata (surv_wdata[5]),
    .rdata (surv_rdata[5])
  );

  // TILE 6
  mlse_tile_slice u_slice_6 (
    .clk         (clk),
    .reset_n_in  (reset_stage[6]),
    .tile_rst_n  (tile_rst_n[6]),
    .frame_valid (pair_valid[3]),
    .frame_start (pair_start[3]),
    .frame_abort (pair_abort[3]),
    .frame_data  (beat_data[127:0]),
    .smp_valid   (tile_smp_valid[6]),
    .smp_start   (tile_smp_start[6]),
    .smp_abort   (tile_smp_abort[6]),
    .smp_data    (tile_smp_data[6]),
    .table_valid (table_valid),
    .table_index (table_index),
    .table_data  (table_data[0]),
    .tbl_valid   (tile_tbl_valid[6]),
    .tbl_index   (tile_tbl_index[6]),
    .tbl_data    (tile_tbl_data[6]),
    .tbl_pending (tile_tbl_pending[6]),
    .pending_out (pending[6]),
    .grant_in    (grant[6]),
    .dec_grant   (tile_dec_grant[6]),
    .dec_ready   (tile_dec_ready[6]),
    .ready_out   (ready[6]),
    .dec_valid   (tile_dec_valid[6]),
    .dec_data    (tile_dec_data[6]),
    .chain_in    (column_chain[2]),
    .chain_out   (chain[6])
  );

  mlse_tile u_tile_6 (
    .clk         (clk),
    .rst_n       (tile_rst_n[6]),
    .smp_valid   (tile_smp_valid[6]),
    .smp_start   (tile_smp_start[6]),
    .smp_abort   (tile_smp_abort[6]),
    .smp_data    (tile_smp_data[6]),
    .tbl_valid   (tile_tbl_valid[6]),
    .tbl_index   (tile_tbl_index[6]),
    .tbl_data    (tile_tbl_data[6]),
    .tbl_pending (tile_tbl_pending[6]),
    .sbuf_ce     (sbuf_ce[6]),
    .sbuf_we     (sbuf_we[6]),
    .sbuf_addr   (sbuf_addr[6]),
    .sbuf_wdata  (sbuf_wdata[6]),
    .sbuf_rdata  (sbuf_rdata[6]),
    .surv_ce     (surv_ce[6]),
    .surv_we     (surv_we[6]),
    .surv_addr   (surv_addr[6]),
    .surv_wdata  (surv_wdata[6]),
    .surv_rdata  (surv_rdata[6]),
    .dec_ready   (tile_dec_ready[6]),
    .dec_grant   (tile_dec_grant[6]),
    .dec_valid   (tile_dec_valid[6]),
    .dec_data    (tile_dec_data[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[6]),
    .scan_out    (scan_chain[7])
  );

  mlse_sample_ram u_sample_ram_6 (
    .clk   (clk),
    .ce    (sbuf_ce[6]),
    .we    (sbuf_we[6]),
    .addr  (sbuf_addr[6]),
    .wdata (sbuf_wdata[6]),
    .rdata (sbuf_rdata[6])
  );

  mlse_survivor_ram u_survivor_ram_6 (
    .clk   (clk),
    .ce    (surv_ce[6]),
    .we    (surv_we[6]),
    .addr  (surv_addr[6]),
    .wdata (surv_wdata[6]),
    .rdata (surv_rdata[6])
  );

  // TILE 7
  mlse_tile_slice u_slice_7 (
    .clk         (clk),
    .reset_n_in  (reset_stage[7]),
    .tile_rst_n  (tile_rst_n[7]),
    .frame_valid (pair_valid[3]),
    .frame_start (pair_start[3]),
    .frame_abort (pair_abort[3]),
    .frame_data  (beat_data[255:128]),
    .smp_valid   (tile_smp_valid[7]),
    .smp_start   (tile_smp_start[7]),
    .smp_abort   (tile_smp_abort[7]),
    .smp_data    (tile_smp_data[7]),
    .table_valid (table_valid),
    .table_index (table_index),
    .table_data  (table_data[1]),
    .tbl_valid   (tile_tbl_valid[7]),
    .tbl_index   (tile_tbl_index[7]),
    .tbl_data    (tile_tbl_data[7]),
    .tbl_pending (tile_tbl_pending[7]),
    .pending_out (pending[7]),
    .grant_in    (grant[7]),
    .dec_grant   (tile_dec_grant[7]),
    .dec_ready   (tile_dec_ready[7]),
    .ready_out   (ready[7]),
    .dec_valid   (tile_dec_valid[7]),
    .dec_data    (tile_dec_data[7]),
    .chain_in    (17'd0),
    .chain_out   (chain[7])
  );

  mlse_tile u_tile_7 (
    .clk         (clk),
    .rst_n       (tile_rst_n[7]),
    .smp_valid   (tile_smp_valid[7]),
    .smp_start   (tile_smp_start[7]),
    .smp_abort   (tile_smp_abort[7]),
    .smp_data    (tile_smp_data[7]),
    .tbl_valid   (tile_tbl_valid[7]),
    .tbl_index   (tile_tbl_index[7]),
    .tbl_data    (tile_tbl_data[7]),
    .tbl_pending (tile_tbl_pending[7]),
    .sbuf_ce     (sbuf_ce[7]),
    .sbuf_we     (sbuf_we[7]),
    .sbuf_addr   (sbuf_addr[7]),
    .sbuf_wdata  (sbuf_wdata[7]),
    .sbuf_rdata  (sbuf_rdata[7]),
    .surv_ce     (surv_ce[7]),
    .surv_we     (surv_we[7]),
    .surv_addr   (surv_addr[7]),
    .surv_wdata  (surv_wdata[7]),
    .surv_rdata  (surv_rdata[7]),
    .dec_ready   (tile_dec_ready[7]),
    .dec_grant   (tile_dec_grant[7]),
    .dec_valid   (tile_dec_valid[7]),
    .dec_data    (tile_dec_data[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[7]),
    .scan_out    (scan_chain[8])
  );

  mlse_sample_ram u_sample_ram_7 (
    .clk   (clk),
    .ce    (sbuf_ce[7]),
    .we    (sbuf_we[7]),
    .addr  (sbuf_addr[7]),
    .wdata (sbuf_wdata[7]),
    .rdata (sbuf_rdata[7])
  );

  mlse_survivor_ram u_survivor_ram_7 (
    .clk   (clk),
    .ce    (surv_ce[7]),
    .we    (surv_we[7]),
    .addr  (surv_addr[7]),
    .wdata (surv_wdata[7]),
    .rdata (surv_rdata[7])
  );

  // TILE 8
  mlse_tile_slice u_slice_8 (
    .clk         (clk),
    .reset_n_in  (reset_stage[8]),
    .tile_rst_n  (tile_rst_n[8]),
    .frame_valid (pair_valid[4]),
    .frame_start (pair_start[4]),
    .frame_abort (pair_abort[4]),
    .frame_data  (beat_data[127:0]),
    .smp_valid   (tile_smp_valid[8]),
    .smp_start   (tile_smp_start[8]),
    .smp_abort   (tile_smp_abort[8]),
    .smp_data    (tile_smp_data[8]),
    .table_valid (table_valid),
    .table_index (table_index),
    .table_data  (table_data[0]),
    .tbl_valid   (tile_tbl_valid[8]),
    .tbl_index   (tile_tbl_index[8]),
    .tbl_data    (tile_tbl_data[8]),
    .tbl_pending (tile_tbl_pending[8]),
    .pending_out (pending[8]),
    .grant_in    (grant[8]),
    .dec_grant   (tile_dec_grant[8]),
    .dec_ready   (tile_dec_ready[8]),
    .ready_out   (ready[8]),
    .dec_valid   (tile_dec_valid[8]),
    .dec_data    (tile_dec_data[8]),
    .chain_in    (column_chain[3]),
    .chain_out   (chain[8])
  );

  mlse_tile u_tile_8 (
    .clk         (clk),
    .rst_n       (tile_rst_n[8]),
    .smp_valid   (tile_smp_valid[8]),
    .smp_start   (tile_smp_start[8]),
    .smp_abort   (tile_smp_abort[8]),
    .smp_data    (tile_smp_data[8]),
    .tbl_valid   (tile_tbl_valid[8]),
    .tbl_index   (tile_tbl_index[8]),
    .tbl_data    (tile_tbl_data[8]),
    .tbl_pending (tile_tbl_pending[8]),
    .sbuf_ce     (sbuf_ce[8]),
    .sbuf_we     (sbuf_we[8]),
    .sbuf_addr   (sbuf_addr[8]),
    .sbuf_wdata  (sbuf_wdata[8]),
    .sbuf_rdata  (sbuf_rdata[8]),
    .surv_ce     (surv_ce[8]),
    .surv_we     (surv_we[8]),
    .surv_addr   (surv_addr[8]),
    .surv_wdata  (surv_wdata[8]),
    .surv_rdata  (surv_rdata[8]),
    .dec_ready   (tile_dec_ready[8]),
    .dec_grant   (tile_dec_grant[8]),
    .dec_valid   (tile_dec_valid[8]),
    .dec_data    (tile_dec_data[8]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[8]),
    .scan_out    (scan_chain[9])
  );

  mlse_sample_ram u_sample_ram_8 (
    .clk   (clk),
    .ce    (sbuf_ce[8]),
    .we    (sbuf_we[8]),
    .addr  (sbuf_addr[8]),
    .wdata (sbuf_wdata[8]),
    .rdata (sbuf_rdata[8])
  );

  mlse_survivor_ram u_survivor_ram_8 (
    .clk   (clk),
    .ce    (surv_ce[8]),
    .we    (surv_we[8]),
    .addr  (surv_addr[8]),
    .wdata (surv_wdata[8]),
    .rdata (surv_rdata[8])
  );

  // TILE 9
  mlse_tile_slice u_slice_9 (
    .clk         (clk),
    .reset_n_in  (reset_stage[9]),
    .tile_rst_n  (tile_rst_n[9]),
    .frame_valid (pair_valid[4]),
    .frame_start (pair_start[4]),
    .frame_abort (pair_abort[4]),
    .frame_data  (beat_data[255:128]),
    .smp_valid   (tile_smp_valid[9]),
    .smp_start   (tile_smp_start[9]),
    .smp_abort   (tile_smp_abort[9]),
    .smp_data    (tile_smp_data[9]),
    .table_valid (table_valid),
    .table_index (table_index),
    .table_data  (table_data[1]),
    .tbl_valid   (tile_tbl_valid[9]),
    .tbl_index   (tile_tbl_index[9]),
    .tbl_data    (tile_tbl_data[9]),
    .tbl_pending (tile_tbl_pending[9]),
    .pending_out (pending[9]),
    .grant_in    (grant[9]),
    .dec_grant   (tile_dec_grant[9]),
    .dec_ready   (tile_dec_ready[9]),
    .ready_out   (ready[9]),
    .dec_valid   (tile_dec_valid[9]),
    .dec_data    (tile_dec_data[9]),
    .chain_in    (17'd0),
    .chain_out   (chain[9])
  );

  mlse_tile u_tile_9 (
    .clk         (clk),
    .rst_n       (tile_rst_n[9]),
    .smp_valid   (tile_smp_valid[9]),
    .smp_start   (tile_smp_start[9]),
    .smp_abort   (tile_smp_abort[9]),
    .smp_data    (tile_smp_data[9]),
    .tbl_valid   (tile_tbl_valid[9]),
    .tbl_index   (tile_tbl_index[9]),
    .tbl_data    (tile_tbl_data[9]),
    .tbl_pending (tile_tbl_pending[9]),
    .sbuf_ce     (sbuf_ce[9]),
    .sbuf_we     (sbuf_we[9]),
    .sbuf_addr   (sbuf_addr[9]),
    .sbuf_wdata  (sbuf_wdata[9]),
    .sbuf_rdata  (sbuf_rdata[9]),
    .surv_ce     (surv_ce[9]),
    .surv_we     (surv_we[9]),
    .surv_addr   (surv_addr[9]),
    .surv_wdata  (surv_wdata[9]),
    .surv_rdata  (surv_rdata[9]),
    .dec_ready   (tile_dec_ready[9]),
    .dec_grant   (tile_dec_grant[9]),
    .dec_valid   (tile_dec_valid[9]),
    .dec_data    (tile_dec_data[9]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[9]),
    .scan_out    (scan_chain[10])
  );

  mlse_sample_ram u_sample_ram_9 (
    .clk   (clk),
    .ce    (sbuf_ce[9]),
    .we    (sbuf_we[9]),
    .addr  (sbuf_addr[9]),
    .wdata (sbuf_wdata[9]),
    .rdata (sbuf_rdata[9])
  );

  mlse_survivor_ram u_survivor_ram_9 (
    .clk   (clk),
    .ce    (surv_ce[9]),
    .we    (surv_we[9]),
    .addr  (surv_addr[9]),
    .wdata (surv_wdata[9]),
    .rdata (surv_rdata[9])
  );

  // TILE 10
  mlse_tile_slice u_slice_10 (
    .clk         (clk),
    .reset_n_in  (reset_stage[10]),
    .tile_rst_n  (tile_rst_n[10]),
    .frame_valid (pair_valid[5]),
    .frame_start (pair_start[5]),
    .frame_abort (pair_abort[5]),
    .frame_data  (beat_data[127:0]),
    .smp_valid   (tile_smp_valid[10]),
    .smp_start   (tile_smp_start[10]),
    .smp_abort   (tile_smp_abort[10]),
    .smp_data    (tile_smp_data[10]),
    .table_valid (table_valid),
    .table_index (table_index),
    .table_data  (table_data[0]),
    .tbl_valid   (tile_tbl_valid[10]),
    .tbl_index   (tile_tbl_index[10]),
    .tbl_data    (tile_tbl_data[10]),
    .tbl_pending (tile_tbl_pending[10]),
    .pending_out (pending[10]),
    .grant_in    (grant[10]),
    .dec_grant   (tile_dec_grant[10]),
    .dec_ready   (tile_dec_ready[10]),
    .ready_out   (ready[10]),
    .dec_valid   (tile_dec_valid[10]),
    .dec_data    (tile_dec_data[10]),
    .chain_in    (column_chain[4]),
    .chain_out   (chain[10])
  );

  mlse_tile u_tile_10 (
    .clk         (clk),
    .rst_n       (tile_rst_n[10]),
    .smp_valid   (tile_smp_valid[10]),
    .smp_start   (tile_smp_start[10]),
    .smp_abort   (tile_smp_abort[10]),
    .smp_data    (tile_smp_data[10]),
    .tbl_valid   (tile_tbl_valid[10]),
    .tbl_index   (tile_tbl_index[10]),
    .tbl_data    (tile_tbl_data[10]),
    .tbl_pending (tile_tbl_pending[10]),
    .sbuf_ce     (sbuf_ce[10]),
    .sbuf_we     (sbuf_we[10]),
    .sbuf_addr   (sbuf_addr[10]),
    .sbuf_wdata  (sbuf_wdata[10]),
    .sbuf_rdata  (sbuf_rdata[10]),
    .surv_ce     (surv_ce[10]),
    .surv_we     (surv_we[10]),
    .surv_addr   (surv_addr[10]),
    .surv_wdata  (surv_wdata[10]),
    .surv_rdata  (surv_rdata[10]),
    .dec_ready   (tile_dec_ready[10]),
    .dec_grant   (tile_dec_grant[10]),
    .dec_valid   (tile_dec_valid[10]),
    .dec_data    (tile_dec_data[10]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[10]),
    .scan_out    (scan_chain[11])
  );

  mlse_sample_ram u_sample_ram_10 (
    .clk   (clk),
    .ce    (sbuf_ce[10]),
    .we    (sbuf_we[10]),
    .addr  (sbuf_addr[10]),
    .wdata (sbuf_wdata[10]),
    .rdata (sbuf_rdata[10])
  );

  mlse_survivor_ram u_survivor_ram_10 (
    .clk   (clk),
    .ce    (surv_ce[10]),
    .we    (surv_we[10]),
    .addr  (surv_addr[10]),
    .wdata (surv_wdata[10]),
    .rdata (surv_rdata[10])
  );

  // TILE 11
  mlse_tile_slice u_slice_11 (
    .clk         (clk),
    .reset_n_in  (reset_stage[11]),
    .tile_rst_n  (tile_rst_n[11]),
    .frame_valid (pair_valid[5]),
    .frame_start (pair_start[5]),
    .frame_abort (pair_abort[5]),
    .frame_data  (beat_data[255:128]),
    .smp_valid   (tile_smp_valid[11]),
    .smp_start   (tile_smp_start[11]),
    .smp_abort   (tile_smp_abort[11]),
    .smp_data    (tile_smp_data[11]),
    .table_valid (table_valid),
    .table_index (table_index),
    .table_data  (table_data[1]),
    .tbl_valid   (tile_tbl_valid[11]),
    .tbl_index   (tile_tbl_index[11]),
    .tbl_data    (tile_tbl_data[11]),
    .tbl_pending (tile_tbl_pending[11]),
    .pending_out (pending[11]),
    .grant_in    (grant[11]),
    .dec_grant   (tile_dec_grant[11]),
    .dec_ready   (tile_dec_ready[11]),
    .ready_out   (ready[11]),
    .dec_valid   (tile_dec_valid[11]),
    .dec_data    (tile_dec_data[11]),
    .chain_in    (17'd0),
    .chain_out   (chain[11])
  );

  mlse_tile u_tile_11 (
    .clk         (clk),
    .rst_n       (tile_rst_n[11]),
    .smp_valid   (tile_smp_valid[11]),
    .smp_start   (tile_smp_start[11]),
    .smp_abort   (tile_smp_abort[11]),
    .smp_data    (tile_smp_data[11]),
    .tbl_valid   (tile_tbl_valid[11]),
    .tbl_index   (tile_tbl_index[11]),
    .tbl_data    (tile_tbl_data[11]),
    .tbl_pending (tile_tbl_pending[11]),
    .sbuf_ce     (sbuf_ce[11]),
    .sbuf_we     (sbuf_we[11]),
    .sbuf_addr   (sbuf_addr[11]),
    .sbuf_wdata  (sbuf_wdata[11]),
    .sbuf_rdata  (sbuf_rdata[11]),
    .surv_ce     (surv_ce[11]),
    .surv_we     (surv_we[11]),
    .surv_addr   (surv_addr[11]),
    .surv_wdata  (surv_wdata[11]),
    .surv_rdata  (surv_rdata[11]),
    .dec_ready   (tile_dec_ready[11]),
    .dec_grant   (tile_dec_grant[11]),
    .dec_valid   (tile_dec_valid[11]),
    .dec_data    (tile_dec_data[11]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[11]),
    .scan_out    (scan_chain[12])
  );

  mlse_sample_ram u_sample_ram_11 (
    .clk   (clk),
    .ce    (sbuf_ce[11]),
    .we    (sbuf_we[11]),
    .addr  (sbuf_addr[11]),
    .wdata (sbuf_wdata[11]),
    .rdata (sbuf_rdata[11])
  );

  mlse_survivor_ram u_survivor_ram_11 (
    .clk   (clk),
    .ce    (surv_ce[11]),
    .we    (surv_we[11]),
    .addr  (surv_addr[11]),
    .wdata (surv_wdata[11]),
    .rdata (surv_rdata[11])
  );

  // TILE 12
  mlse_tile_slice u_slice_12 (
    .clk         (clk),
    .reset_n_in  (reset_stage[12]),
    .tile_rst_n  (tile_rst_n[12]),
    .frame_valid (pair_valid[6]),
    .frame_start (pair_start[6]),
    .frame_abort (pair_abort[6]),
    .frame_data  (beat_data[127:0]),
    .smp_valid   (tile_smp_valid[12]),
    .smp_start   (tile_smp_start[12]),
    .smp_abort   (tile_smp_abort[12]),
    .smp_data    (tile_smp_data[12]),
    .table_valid (table_valid),
    .table_index (table_index),
    .table_data  (table_data[0]),
    .tbl_valid   (tile_tbl_valid[12]),
    .tbl_index   (tile_tbl_index[12]),
    .tbl_data    (tile_tbl_data[12]),
    .tbl_pending (tile_tbl_pending[12]),
    .pending_out (pending[12]),
    .grant_in    (grant[12]),
    .dec_grant   (tile_dec_grant[12]),
    .dec_ready   (tile_dec_ready[12]),
    .ready_out   (ready[12]),
    .dec_valid   (tile_dec_valid[12]),
    .dec_data    (tile_dec_data[12]),
    .chain_in    (column_chain[5]),
    .chain_out   (chain[12])
  );

  mlse_tile u_tile_12 (
    .clk         (clk),
    .rst_n       (tile_rst_n[12]),
    .smp_valid   (tile_smp_valid[12]),
    .smp_start   (tile_smp_start[12]),
    .smp_abort   (tile_smp_abort[12]),
    .smp_data    (tile_smp_data[12]),
    .tbl_valid   (tile_tbl_valid[12]),
    .tbl_index   (tile_tbl_index[12]),
    .tbl_data    (tile_tbl_data[12]),
    .tbl_pending (tile_tbl_pending[12]),
    .sbuf_ce     (sbuf_ce[12]),
    .sbuf_we     (sbuf_we[12]),
    .sbuf_addr   (sbuf_addr[12]),
    .sbuf_wdata  (sbuf_wdata[12]),
    .sbuf_rdata  (sbuf_rdata[12]),
    .surv_ce     (surv_ce[12]),
    .surv_we     (surv_we[12]),
    .surv_addr   (surv_addr[12]),
    .surv_wdata  (surv_wdata[12]),
    .surv_rdata  (surv_rdata[12]),
    .dec_ready   (tile_dec_ready[12]),
    .dec_grant   (tile_dec_grant[12]),
    .dec_valid   (tile_dec_valid[12]),
    .dec_data    (tile_dec_data[12]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[12]),
    .scan_out    (scan_chain[13])
  );

  mlse_sample_ram u_sample_ram_12 (
    .clk   (clk),
    .ce    (sbuf_ce[12]),
    .we    (sbuf_we[12]),
    .addr  (sbuf_addr[12]),
    .wdata (sbuf_wdata[12]),
    .rdata (sbuf_rdata[12])
  );

  mlse_survivor_ram u_survivor_ram_12 (
    .clk   (clk),
    .ce    (surv_ce[12]),
    .we    (surv_we[12]),
    .addr  (surv_addr[12]),
    .wdata (surv_wdata[12]),
    .rdata (surv_rdata[12])
  );

  // TILE 13
  mlse_tile_slice u_slice_13 (
    .clk         (clk),
    .reset_n_in  (reset_stage[13]),
    .tile_rst_n  (tile_rst_n[13]),
    .frame_valid (pair_valid[6]),
    .frame_start (pair_start[6]),
    .frame_abort (pair_abort[6]),
    .frame_data  (beat_data[255:128]),
    .smp_valid   (tile_smp_valid[13]),
    .smp_start   (tile_smp_start[13]),
    .smp_abort   (tile_smp_abort[13]),
    .smp_data    (tile_smp_data[13]),
    .table_valid (table_valid),
    .table_index (table_index),
    .table_data  (table_data[1]),
    .tbl_valid   (tile_tbl_valid[13]),
    .tbl_index   (tile_tbl_index[13]),
    .tbl_data    (tile_tbl_data[13]),
    .tbl_pending (tile_tbl_pending[13]),
    .pending_out (pending[13]),
    .grant_in    (grant[13]),
    .dec_grant   (tile_dec_grant[13]),
    .dec_ready   (tile_dec_ready[13]),
    .ready_out   (ready[13]),
    .dec_valid   (tile_dec_valid[13]),
    .dec_data    (tile_dec_data[13]),
    .chain_in    (17'd0),
    .chain_out   (chain[13])
  );

  mlse_tile u_tile_13 (
    .clk         (clk),
    .rst_n       (tile_rst_n[13]),
    .smp_valid   (tile_smp_valid[13]),
    .smp_start   (tile_smp_start[13]),
    .smp_abort   (tile_smp_abort[13]),
    .smp_data    (tile_smp_data[13]),
    .tbl_valid   (tile_tbl_valid[13]),
    .tbl_index   (tile_tbl_index[13]),
    .tbl_data    (tile_tbl_data[13]),
    .tbl_pending (tile_tbl_pending[13]),
    .sbuf_ce     (sbuf_ce[13]),
    .sbuf_we     (sbuf_we[13]),
    .sbuf_addr   (sbuf_addr[13]),
    .sbuf_wdata  (sbuf_wdata[13]),
    .sbuf_rdata  (sbuf_rdata[13]),
    .surv_ce     (surv_ce[13]),
    .surv_we     (surv_we[13]),
    .surv_addr   (surv_addr[13]),
    .surv_wdata  (surv_wdata[13]),
    .surv_rdata  (surv_rdata[13]),
    .dec_ready   (tile_dec_ready[13]),
    .dec_grant   (tile_dec_grant[13]),
    .dec_valid   (tile_dec_valid[13]),
    .dec_data    (tile_dec_data[13]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[13]),
    .scan_out    (scan_chain[14])
  );

  mlse_sample_ram u_sample_ram_13 (
    .clk   (clk),
    .ce    (sbuf_ce[13]),
    .we    (sbuf_we[13]),
    .addr  (sbuf_addr[13]),
    .wdata (sbuf_wdata[13]),
    .rdata (sbuf_rdata[13])
  );

  mlse_survivor_ram u_survivor_ram_13 (
    .clk   (clk),
    .ce    (surv_ce[13]),
    .we    (surv_we[13]),
    .addr  (surv_addr[13]),
    .wdata (surv_wdata[13]),
    .rdata (surv_rdata[13])
  );

  // TILE 14
  mlse_tile_slice u_slice_14 (
    .clk         (clk),
    .reset_n_in  (reset_stage[14]),
    .tile_rst_n  (tile_rst_n[14]),
    .frame_valid (pair_valid[7]),
    .frame_start (pair_start[7]),
    .frame_abort (pair_abort[7]),
    .frame_data  (beat_data[127:0]),
    .smp_valid   (tile_smp_valid[14]),
    .smp_start   (tile_smp_start[14]),
    .smp_abort   (tile_smp_abort[14]),
    .smp_data    (tile_smp_data[14]),
    .table_valid (table_valid),
    .table_index (table_index),
    .table_data  (table_data[0]),
    .tbl_valid   (tile_tbl_valid[14]),
    .tbl_index   (tile_tbl_index[14]),
    .tbl_data    (tile_tbl_data[14]),
    .tbl_pending (tile_tbl_pending[14]),
    .pending_out (pending[14]),
    .grant_in    (grant[14]),
    .dec_grant   (tile_dec_grant[14]),
    .dec_ready   (tile_dec_ready[14]),
    .ready_out   (ready[14]),
    .dec_valid   (tile_dec_valid[14]),
    .dec_data    (tile_dec_data[14]),
    .chain_in    (column_chain[6]),
    .chain_out   (chain[14])
  );

  mlse_tile u_tile_14 (
    .clk         (clk),
    .rst_n       (tile_rst_n[14]),
    .smp_valid   (tile_smp_valid[14]),
    .smp_start   (tile_smp_start[14]),
    .smp_abort   (tile_smp_abort[14]),
    .smp_data    (tile_smp_data[14]),
    .tbl_valid   (tile_tbl_valid[14]),
    .tbl_index   (tile_tbl_index[14]),
    .tbl_data    (tile_tbl_data[14]),
    .tbl_pending (tile_tbl_pending[14]),
    .sbuf_ce     (sbuf_ce[14]),
    .sbuf_we     (sbuf_we[14]),
    .sbuf_addr   (sbuf_addr[14]),
    .sbuf_wdata  (sbuf_wdata[14]),
    .sbuf_rdata  (sbuf_rdata[14]),
    .surv_ce     (surv_ce[14]),
    .surv_we     (surv_we[14]),
    .surv_addr   (surv_addr[14]),
    .surv_wdata  (surv_wdata[14]),
    .surv_rdata  (surv_rdata[14]),
    .dec_ready   (tile_dec_ready[14]),
    .dec_grant   (tile_dec_grant[14]),
    .dec_valid   (tile_dec_valid[14]),
    .dec_data    (tile_dec_data[14]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[14]),
    .scan_out    (scan_chain[15])
  );

  mlse_sample_ram u_sample_ram_14 (
    .clk   (clk),
    .ce    (sbuf_ce[14]),
    .we    (sbuf_we[14]),
    .addr  (sbuf_addr[14]),
    .wdata (sbuf_wdata[14]),
    .rdata (sbuf_rdata[14])
  );

  mlse_survivor_ram u_survivor_ram_14 (
    .clk   (clk),
    .ce    (surv_ce[14]),
    .we    (surv_we[14]),
    .addr  (surv_addr[14]),
    .wdata (surv_wdata[14]),
    .rdata (surv_rdata[14])
  );

  // TILE 15
  mlse_tile_slice u_slice_15 (
    .clk         (clk),
    .reset_n_in  (reset_stage[15]),
    .tile_rst_n  (tile_rst_n[15]),
    .frame_valid (pair_valid[7]),
    .frame_start (pair_start[7]),
    .frame_abort (pair_abort[7]),
    .frame_data  (beat_data[255:128]),
    .smp_valid   (tile_smp_valid[15]),
    .smp_start   (tile_smp_start[15]),
    .smp_abort   (tile_smp_abort[15]),
    .smp_data    (tile_smp_data[15]),
    .table_valid (table_valid),
    .table_index (table_index),
    .table_data  (table_data[1]),
    .tbl_valid   (tile_tbl_valid[15]),
    .tbl_index   (tile_tbl_index[15]),
    .tbl_data    (tile_tbl_data[15]),
    .tbl_pending (tile_tbl_pending[15]),
    .pending_out (pending[15]),
    .grant_in    (grant[15]),
    .dec_grant   (tile_dec_grant[15]),
    .dec_ready   (tile_dec_ready[15]),
    .ready_out   (ready[15]),
    .dec_valid   (tile_dec_valid[15]),
    .dec_data    (tile_dec_data[15]),
    .chain_in    (17'd0),
    .chain_out   (chain[15])
  );

  mlse_tile u_tile_15 (
    .clk         (clk),
    .rst_n       (tile_rst_n[15]),
    .smp_valid   (tile_smp_valid[15]),
    .smp_start   (tile_smp_start[15]),
    .smp_abort   (tile_smp_abort[15]),
    .smp_data    (tile_smp_data[15]),
    .tbl_valid   (tile_tbl_valid[15]),
    .tbl_index   (tile_tbl_index[15]),
    .tbl_data    (tile_tbl_data[15]),
    .tbl_pending (tile_tbl_pending[15]),
    .sbuf_ce     (sbuf_ce[15]),
    .sbuf_we     (sbuf_we[15]),
    .sbuf_addr   (sbuf_addr[15]),
    .sbuf_wdata  (sbuf_wdata[15]),
    .sbuf_rdata  (sbuf_rdata[15]),
    .surv_ce     (surv_ce[15]),
    .surv_we     (surv_we[15]),
    .surv_addr   (surv_addr[15]),
    .surv_wdata  (surv_wdata[15]),
    .surv_rdata  (surv_rdata[15]),
    .dec_ready   (tile_dec_ready[15]),
    .dec_grant   (tile_dec_grant[15]),
    .dec_valid   (tile_dec_valid[15]),
    .dec_data    (tile_dec_data[15]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[15]),
    .scan_out    (scan_chain[16])
  );

  mlse_sample_ram u_sample_ram_15 (
    .clk   (clk),
    .ce    (sbuf_ce[15]),
    .we    (sbuf_we[15]),
    .addr  (sbuf_addr[15]),
    .wdata (sbuf_wdata[15]),
    .rdata (sbuf_rdata[15])
  );

  mlse_survivor_ram u_survivor_ram_15 (
    .clk   (clk),
    .ce    (surv_ce[15]),
    .we    (surv_we[15]),
    .addr  (surv_addr[15]),
    .wdata (surv_wdata[15]),
    .rdata (surv_rdata[15])
  );

endmodule

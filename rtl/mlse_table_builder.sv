// Table builder: captures the committed taps and loads T1 and T2 into every tile.
module mlse_table_builder
  import mlse_pkg::*;
(
  input  logic                clk,
  input  logic                reset,            // core in reset
  input  logic                scan_en,

  // COMMIT HANDSHAKE
  input  logic                commit_req,       // synchronized
  output logic                commit_ack,
  input  logic [13:0][15:0]   holding_taps,     // register domain, stable while the handshake runs

  // TABLE BUS
  output logic                tbl_valid,
  output logic [3:0]          tbl_index,
  output logic [1:0][19:0]    tbl_data,         // one entry per stream
  input  logic [TILES-1:0]    tbl_pending,

  output logic                tables_valid,
  output logic [15:0]         epoch
);

  localparam int M = $clog2(STATES);
  localparam int L = 6 - M;
  localparam int T1_SIZE = STATES;
  localparam int ENTRIES = 12;

  // Cycles from the last entry leaving the index counter to its tbl_pending back at
  // the builder, with margin for the tile's own write and move.
  localparam int SETTLE = 16;

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    SEND,
    SETTLE_WAIT,
    CHECK,
    DONE
  } state_t;

  state_t     state;
  logic [3:0] index;
  logic [4:0] settle_count;
  logic       pending_any;

  // The pending levels cross the die from the slices and are captured before they are combined.
  logic [TILES-1:0] pending_q;

  always_ff @(posedge clk) begin
    pending_q <= tbl_pending;
    pending_any <= |pending_q;
  end

  // HANDSHAKE AND SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      commit_ack <= 1'b0;
      index <= 4'd0;
      settle_count <= 5'd0;
      tables_valid <= 1'b0;
      epoch <= 16'd0;
    end else begin
      case (state)
        IDLE: begin
          if (commit_req) begin
            commit_ack <= 1'b1;
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          index <= 4'd0;
          state <= SEND;
        end
        SEND: begin
          index <= index + 4'd1;
          if (index == 4'(ENTRIES - 1)) begin
            settle_count <= 5'(SETTLE - 1);
            state <= SETTLE_WAIT;
          end
        end
        SETTLE_WAIT: begin
          settle_count <= settle_count - 5'd1;
          if (settle_count == 5'd0) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (!pending_any) begin
            tables_valid <= 1'b1;
            epoch <= epoch + 16'd1;
            state <= DONE;
          end
        end
        DONE: begin
          if (!commit_req) begin
            commit_ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // TAP CAPTURE
  // The holding copy crosses from the register domain here, one cycle after the
  // synchronized request is seen, while the register side keeps it stable.
  logic              capture_clk;
  logic [13:0][15:0] taps;

  mlse_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (state == CAPTURE),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    taps <= holding_taps;
  end

  // ENTRY ARITHMETIC
  // Operand k of a T1 entry is tap k, and of a T2 entry tap M+1+k. Operand 0 is
  // always positive, and the others take the sign of the entry's index bits.
  logic       in_t1;
  logic [3:0] entry;

  assign in_t1 = index < 4'(T1_SIZE);
  assign entry = in_t1 ? index : index - 4'(T1_SIZE);

  logic [1:0][1:0][3:0][9:0] terms;

  for (genvar s = 0; s < 2; s++) begin : g_stream
    for (genvar c = 0; c < 2; c++) begin : g_part
      for (genvar k = 0; k < 4; k++) begin : g_term
        logic [7:0] t1_tap;
        logic [7:0] t2_tap;
        logic       t1_used;
        logic       t2_used;
        logic       t1_negative;
        logic       t2_negative;
        logic [7:0] tap;
        logic [9:0] wide;

        if (k <= M) begin : g_t1
          assign t1_tap = taps[7*s+k][8*c +: 8];
          assign t1_used = 1'b1;
          if (k == 0) begin : g_first
            assign t1_negative = 1'b0;
          end else begin : g_rest
            assign t1_negative = ~entry[M-k];
          end
        end else begin : g_t1_none
          assign t1_tap = 8'd0;
          assign t1_used = 1'b0;
          assign t1_negative = 1'b0;
        end

        if (k < L) begin : g_t2
          assign t2_tap = taps[7*s+M+1+k][8*c +: 8];
          assign t2_used = 1'b1;
          if (k == 0) begin : g_first
            assign t2_negative = 1'b0;
          end else begin : g_rest
            assign t2_negative = ~entry[L-1-k];
          end
        end else begin : g_t2_none
          assign t2_tap = 8'd0;
          assign t2_used = 1'b0;
          assign t2_negative = 1'b0;
        end

        assign tap = in_t1 ? t1_tap : t2_tap;
        assign wide = (in_t1 ? t1_used : t2_used) ? {{2{tap[7]}}, tap} : 10'd0;
        assign terms[s][c][k] = (in_t1 ? t1_negative : t2_negative) ? 10'd0 - wide : wide;
      end
    end
  end

  // TERM REGISTER
  logic                      term_valid;
  logic [3:0]                term_index;
  logic [1:0][1:0][3:0][9:0] terms_q;

  always_ff @(posedge clk) begin
    if (reset || state != SEND) begin
      term_valid <= 1'b0;
      term_index <= 4'd0;
      terms_q <= '0;
    end else begin
      term_valid <= 1'b1;
      term_index <= index;
      terms_q <= terms;
    end
  end

  // BUS REGISTER
  logic [1:0][1:0][9:0] sums;

  for (genvar s = 0; s < 2; s++) begin : g_sum
    for (genvar c = 0; c < 2; c++) begin : g_part
      assign sums[s][c] = terms_q[s][c][0] + terms_q[s][c][1] + terms_q[s][c][2] + terms_q[s][c][3];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tbl_valid <= 1'b0;
      tbl_index <= 4'd0;
      tbl_data <= '0;
    end else begin
      tbl_valid <= term_valid;
      tbl_index <= term_index;
      tbl_data[0] <= {sums[0][1], sums[0][0]};
      tbl_data[1] <= {sums[1][1], sums[1][0]};
    end
  end

endmodule

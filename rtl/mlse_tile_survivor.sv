// Survivor RAM port: forward-pass writer, port arbiter and read-data capture.
module mlse_tile_survivor #(
  parameter int STATES = 8,
  parameter int STATE_BITS = 3
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic [STATES-1:0] decision_q,
  input  logic              decision_run_q,
  input  logic [8:0]        decision_step_q,
  input  logic              decision_half_q,
  output logic              surv_ce,
  output logic              surv_we,
  output logic [7:0]        surv_addr,
  output logic [31:0]       surv_wdata,
  input  logic [31:0]       surv_rdata,
  output logic              trace_start,        // last word of a forward pass is written
  output logic              trace_half,
  input  logic              trace_window,       // a traceback or the priming of its block runs
  input  logic              output_read_req,
  input  logic [7:0]        output_read_addr,
  input  logic              output_read_parity,
  output logic              output_read_grant,
  input  logic              trace_write_req,
  input  logic [7:0]        trace_write_addr,
  input  logic [31:0]       trace_write_data,
  output logic              trace_write_grant,
  input  logic              trace_read_req,
  input  logic [7:0]        trace_read_addr,
  output logic              trace_read_grant,
  output logic [31:0]       read_data_q,
  output logic              output_data_valid,
  output logic              output_data_parity,
  output logic              trace_data_valid
);

  localparam int STEP_SHIFT = 5 - STATE_BITS;            // log2 of the steps in a word
  localparam int WORD_BITS = 4 + STATE_BITS;             // log2 of the words in a block half

  // FORWARD WORD
  logic [31-STATES:0]   forward_shift_q;
  logic [31:0]          forward_word;
  logic                 forward_fresh;
  logic [WORD_BITS-1:0] forward_index;

  assign forward_word = {decision_q, forward_shift_q};
  assign forward_fresh = decision_run_q & (&decision_step_q[STEP_SHIFT-1:0]);
  assign forward_index = decision_step_q[8:STEP_SHIFT];

  always_ff @(posedge clk)
    forward_shift_q <= forward_word[31:STATES];

  // SLOT FRAME
  // From the last forward write of a block until that block is primed for output, every
  // 32 / STATES-th cycle is kept for forward writes, where a back-to-back pass writes. A later
  // pass holds its words until that slot, so the traceback timing never depends on it.
  logic [STEP_SHIFT-1:0] slot_q;
  logic                  reserved;
  logic                  forward_req;
  logic                  forward_grant;
  logic                  slot_free;
  logic                  hold_valid_q;

  assign reserved = trace_window & (slot_q == '0);
  assign forward_req = forward_fresh | hold_valid_q;
  assign forward_grant = forward_req & (!trace_window | reserved);
  assign slot_free = !forward_grant & !reserved;

  always_ff @(posedge clk) begin
    if (trace_start)
      slot_q <= STEP_SHIFT'(1);
    else
      slot_q <= slot_q + 1'b1;
  end

  // HELD FORWARD WORD
  logic                 hold_last_q;
  logic [7:0]           hold_addr_q;
  logic [31:0]          hold_word_q;
  logic [7:0]           forward_addr;
  logic [31:0]          forward_data;
  logic                 forward_last;

  always_ff @(posedge clk) begin
    if (!reset_n)
      hold_valid_q <= 1'b0;
    else if (forward_fresh && !forward_grant)
      hold_valid_q <= 1'b1;
    else if (forward_grant)
      hold_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (forward_fresh && !forward_grant) begin
      hold_last_q <= decision_step_q == 9'd511;
      hold_addr_q <= 8'({decision_half_q, forward_index});
      hold_word_q <= forward_word;
    end
  end

  assign forward_addr = hold_valid_q ? hold_addr_q : 8'({decision_half_q, forward_index});
  assign forward_data = hold_valid_q ? hold_word_q : forward_word;
  assign forward_last = hold_valid_q ? hold_last_q : decision_step_q == 9'd511;
  assign trace_start = forward_grant & forward_last;
  assign trace_half = forward_addr[WORD_BITS];

  // PORT ARBITER
  assign output_read_grant = output_read_req & slot_free;
  assign trace_write_grant = trace_write_req & slot_free & !output_read_req;
  assign trace_read_grant = trace_read_req & slot_free & !output_read_req & !trace_write_req;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      surv_ce <= 1'b0;
      surv_we <= 1'b0;
    end else begin
      surv_ce <= forward_grant | output_read_grant | trace_write_grant | trace_read_grant;
      surv_we <= forward_grant | trace_write_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_grant)
      surv_addr <= forward_addr;
    else if (output_read_grant)
      surv_addr <= output_read_addr;
    else if (trace_write_grant)
      surv_addr <= trace_write_addr;
    else
      surv_addr <= trace_read_addr;

    surv_wdata <= forward_grant ? forward_data : trace_write_data;
  end

  // READ PIPELINE
  logic output_sent_q;
  logic trace_sent_q;
  logic output_back_q;
  logic trace_back_q;
  logic parity_sent_q;
  logic parity_back_q;
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_sent_q <= 1'b0;
      trace_sent_q <= 1'b0;
      output_back_q <= 1'b0;
      trace_back_q <= 1'b0;
      output_data_valid <= 1'b0;
      trace_data_valid <= 1'b0;
    end else begin
      output_sent_q <= output_read_grant;
      trace_sent_q <= trace_read_grant;
      output_back_q <= output_sent_q;
      trace_back_q <= trace_sent_q;
      output_data_valid <= output_back_q;
      trace_data_valid <= trace_back_q;
    end
  end

  always_ff @(posedge clk) begin
    parity_sent_q <= output_read_parity;
    parity_back_q <= parity_sent_q;
    output_data_parity <= parity_back_q;
  end

  mlse_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (output_back_q | trace_back_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk)
    read_data_q <= surv_rdata;

  // CHECKS
  // A random start state can show reset_n high before any reset, so a check applies only once
  // reset_n has been low at an earlier edge. Both are read as sampled values, because the
  // simulators differ in when they read a disable condition. Synthesis drops the flag.
  bit reset_seen;

  initial
    reset_seen = 1'b0;

  always @(posedge clk)
    if (!reset_n)
      reset_seen <= 1'b1;

  one_word_held: assert property (
    @(posedge clk)
    (reset_seen && reset_n && forward_fresh) |-> !hold_valid_q
  );

endmodule

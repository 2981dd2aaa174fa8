// Traceback: follows the finished half from the guard's end state and writes the output words.
module mlse_tile_traceback #(
  parameter int STATES = 8,
  parameter int STATE_BITS = 3
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        trace_start,
  input  logic        trace_half,
  output logic        read_req,
  output logic [7:0]  read_addr,
  input  logic        read_grant,
  input  logic        data_valid,
  input  logic [31:0] read_data_q,
  output logic        write_req,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data,
  input  logic        write_grant,
  output logic        block_done,
  output logic        busy              // from the start until the last output word is written
);

  localparam int STEPS = 32 / STATES;                    // steps in a survivor word
  localparam int WORD_BITS = 4 + STATE_BITS;
  localparam int HALF_WORDS = 1 << WORD_BITS;
  localparam int CHAIN_BITS = 32 + STATE_BITS;           // output word and the steps below it
  localparam int KEEP_BITS = CHAIN_BITS - STEPS;
  localparam logic [63:0] GUARD = mlse_pkg::GUARD;
  localparam logic [STATE_BITS-1:0] END_STATE = GUARD[63 -: STATE_BITS];

  // READ SIDE
  logic                 read_active_q;
  logic [WORD_BITS-1:0] read_word_q;
  logic                 half_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      read_active_q <= 1'b0;
    else if (trace_start)
      read_active_q <= 1'b1;
    else if (read_grant && read_word_q == '0)
      read_active_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (trace_start) begin
      read_word_q <= WORD_BITS'(HALF_WORDS - 1);
      half_q <= trace_half;
    end else if (read_grant) begin
      read_word_q <= read_word_q - 1'b1;
    end
  end

  assign read_req = read_active_q;
  assign read_addr = 8'({half_q, read_word_q});

  // DECISION CHAIN
  logic [STATE_BITS-1:0] state_q;
  logic [WORD_BITS-1:0]  process_word_q;
  logic [KEEP_BITS-1:0]  chain_q;
  logic [STATE_BITS-1:0] state_next;
  logic [STEPS-1:0]      decisions;
  logic [CHAIN_BITS-1:0] chain_next;

  always_comb begin
    state_next = state_q;
    for (int step = STEPS - 1; step >= 0; step--) begin
      decisions[step] = read_data_q[STATES * step + int'(state_next)];
      state_next = {state_next[STATE_BITS-2:0], decisions[step]};
    end
  end

  assign chain_next = {chain_q, decisions};

  always_ff @(posedge clk) begin
    if (trace_start) begin
      state_q <= END_STATE;
      process_word_q <= WORD_BITS'(HALF_WORDS - 1);
    end else if (data_valid) begin
      state_q <= state_next;
      process_word_q <= process_word_q - 1'b1;
    end
    if (data_valid)
      chain_q <= chain_next[KEEP_BITS-1:0];
  end

  // OUTPUT WORDS
  // Output word i is complete once word STATES * i is followed, 32 data symbols from step
  // 32 * i + STATE_BITS up, and goes to word HALF_WORDS - 14 + i of the half.
  logic                 word_ready;
  logic [3:0]           word_index;
  logic                 write_pending_q;
  logic [3:0]           write_index_q;
  logic [31:0]          write_data_q;

  assign word_index = 4'(process_word_q >> STATE_BITS);
  assign word_ready = data_valid
                    && process_word_q[STATE_BITS-1:0] == '0
                    && (process_word_q >> STATE_BITS) <= WORD_BITS'(13);

  always_ff @(posedge clk) begin
    if (!reset_n)
      write_pending_q <= 1'b0;
    else if (word_ready)
      write_pending_q <= 1'b1;
    else if (write_grant)
      write_pending_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (word_ready) begin
      write_index_q <= word_index;
      write_data_q <= chain_next[STATE_BITS +: 32];
    end
  end

  assign write_req = write_pending_q;
  assign write_addr = 8'({half_q, WORD_BITS'(HALF_WORDS - 14) + WORD_BITS'(write_index_q)});
  assign write_data = write_data_q;
  assign block_done = write_grant & (write_index_q == 4'd0);

  always_ff @(posedge clk) begin
    if (!reset_n)
      busy <= 1'b0;
    else if (trace_start)
      busy <= 1'b1;
    else if (block_done)
      busy <= 1'b0;
  end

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

  one_block_at_a_time: assert property (
    @(posedge clk)
    (reset_seen && reset_n && trace_start) |-> !busy
  );

  write_before_next_word: assert property (
    @(posedge clk)
    (reset_seen && reset_n && word_ready) |-> !write_pending_q
  );

endmodule

// Decision output: reads the finished output words and sends 28 beats after a grant.
module mlse_tile_output #(
  parameter int STATE_BITS = 3
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        block_done,
  output logic        priming,          // a finished block waits for its first two words
  input  logic        dec_grant,
  output logic        dec_ready,
  output logic        dec_valid,
  output logic [15:0] dec_data,
  output logic        read_req,
  output logic [7:0]  read_addr,
  output logic        read_parity,
  input  logic        read_grant,
  input  logic        data_valid,
  input  logic        data_parity,
  input  logic [31:0] read_data_q
);

  localparam int WORD_BITS = 4 + STATE_BITS;
  localparam int HALF_WORDS = 1 << WORD_BITS;
  localparam int LATENCY = mlse_pkg::DEC_LATENCY;
  // Cycles counted from the one after the grant register is set. Words 0 and 1 are read
  // before the grant, and word j is read so that it arrives just after word j - 2 has left.
  localparam int FIRST_BEAT = LATENCY - 2;
  localparam int LAST_BEAT = FIRST_BEAT + 27;

  typedef enum logic [1:0] {
    IDLE,
    PRIME,
    READY,
    SEND
  } phase_t;

  // INPUT REGISTER
  logic grant_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      grant_q <= 1'b0;
    else
      grant_q <= dec_grant;
  end

  // BLOCKS WAITING FOR OUTPUT
  logic [1:0] done_count_q;
  logic       take_block;

  always_ff @(posedge clk) begin
    if (!reset_n)
      done_count_q <= 2'd0;
    else
      done_count_q <= done_count_q + {1'b0, block_done} - {1'b0, take_block};
  end

  // PHASE
  phase_t     phase_q;
  phase_t     phase_next;
  logic [5:0] cycle_q;
  logic       half_q;
  logic [3:0] read_word_q;
  logic       last_beat;

  assign take_block = (phase_q == IDLE) & (done_count_q != 2'd0);
  assign priming = (done_count_q != 2'd0) | (phase_q == PRIME);
  assign last_beat = (phase_q == SEND) & (cycle_q == 6'(LAST_BEAT));

  always_comb begin
    phase_next = phase_q;
    case (phase_q)
      IDLE:
        if (take_block)
          phase_next = PRIME;
      PRIME:
        if (data_valid && data_parity)
          phase_next = READY;
      READY:
        if (grant_q)
          phase_next = SEND;
      SEND:
        if (last_beat)
          phase_next = IDLE;
      default:
        phase_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_q <= IDLE;
      half_q <= 1'b0;
      dec_ready <= 1'b0;
    end else begin
      phase_q <= phase_next;
      if (last_beat)
        half_q <= !half_q;
      dec_ready <= phase_next == READY;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q == READY)
      cycle_q <= 6'd1;
    else
      cycle_q <= cycle_q + 6'd1;
  end

  // WORD READS
  logic [5:0] read_time;

  assign read_time = 6'(LATENCY - 7) + {1'b0, read_word_q, 1'b0};
  assign read_req = ((phase_q == PRIME) & (read_word_q < 4'd2))
                  | ((phase_q == SEND) & (read_word_q <= 4'd13) & (cycle_q >= read_time));
  assign read_addr = 8'({half_q, WORD_BITS'(HALF_WORDS - 14) + WORD_BITS'(read_word_q)});
  assign read_parity = read_word_q[0];

  always_ff @(posedge clk) begin
    if (take_block)
      read_word_q <= 4'd0;
    else if (read_grant)
      read_word_q <= read_word_q + 4'd1;
  end

  // WORD BUFFERS
  logic [1:0][31:0] word;

  for (genvar parity = 0; parity < 2; parity++) begin : g_word
    logic        word_clk;
    logic [31:0] word_q;

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_valid && data_parity == parity[0]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk)
      word_q <= read_data_q;

    assign word[parity] = word_q;
  end

  // BEATS
  logic       beat_on;
  logic [1:0] beat;

  assign beat = 2'(cycle_q - 6'(FIRST_BEAT));
  assign beat_on = (phase_q == SEND) & (cycle_q >= 6'(FIRST_BEAT)) & (cycle_q <= 6'(LAST_BEAT));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dec_valid <= 1'b0;
      dec_data <= 16'd0;
    end else begin
      dec_valid <= beat_on;
      if (!beat_on)
        dec_data <= 16'd0;
      else if (beat[0])
        dec_data <= word[beat[1]][31:16];
      else
        dec_data <= word[beat[1]][15:0];
    end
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

  read_on_time: assert property (
    @(posedge clk)
    (reset_seen && reset_n && phase_q == SEND && read_req) |-> cycle_q <= read_time + 6'd1
  );

endmodule

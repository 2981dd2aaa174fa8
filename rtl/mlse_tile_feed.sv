// Sample feed: writes received blocks to the sample RAM and presents one sample per cycle.
module mlse_tile_feed (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         smp_valid,
  input  logic         smp_start,
  input  logic         smp_abort,
  input  logic [127:0] smp_data,
  output logic         sbuf_ce,
  output logic         sbuf_we,
  output logic [5:0]   sbuf_addr,
  output logic [255:0] sbuf_wdata,
  input  logic [255:0] sbuf_rdata,
  output logic         feed_first,       // sample 0 of a block enters the pipeline at this edge
  output logic         table_free,       // no forward pass runs and no complete block waits
  output logic [15:0]  sample_q,
  output logic         sample_first_q,
  output logic         sample_half_q
);

  // INPUT REGISTERS
  logic         smp_valid_q;
  logic         smp_start_q;
  logic         smp_abort_q;
  logic [127:0] smp_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      smp_valid_q <= 1'b0;
      smp_start_q <= 1'b0;
      smp_abort_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      smp_start_q <= smp_start;
      smp_abort_q <= smp_abort;
    end
  end

  always_ff @(posedge clk)
    smp_data_q <= smp_data;

  // BLOCK RECEPTION
  logic       recv_open_q;
  logic [5:0] recv_beat_q;
  logic       recv_half_q;
  logic       beat_take;
  logic [5:0] beat_index;
  logic       block_done;

  // An abort closes the open block first, so a start in the same cycle opens a new one.
  assign beat_take = smp_valid_q & (smp_start_q | (recv_open_q & !smp_abort_q));
  assign beat_index = smp_start_q ? 6'd0 : recv_beat_q;
  assign block_done = beat_take & (beat_index == 6'd63);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      recv_open_q <= 1'b0;
      recv_half_q <= 1'b0;
    end else begin
      if (beat_take)
        recv_open_q <= !block_done;
      else if (smp_abort_q)
        recv_open_q <= 1'b0;
      if (block_done)
        recv_half_q <= !recv_half_q;
    end
  end

  always_ff @(posedge clk)
    if (beat_take)
      recv_beat_q <= beat_index + 6'd1;

  // WRITE WORD
  logic         low_load;
  logic         write_req;
  logic         low_clk;
  logic         high_clk;
  logic [127:0] write_low_q;
  logic [127:0] write_high_q;

  assign low_load = beat_take & !beat_index[0];
  assign write_req = beat_take & beat_index[0];

  mlse_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_load),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  mlse_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (write_req),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk)
    write_low_q <= smp_data_q;

  always_ff @(posedge high_clk)
    write_high_q <= smp_data_q;

  assign sbuf_wdata = {write_high_q, write_low_q};

  // READ POINTER
  logic [1:0] complete_q;                // complete halves whose reads have not begun
  logic       read_active_q;
  logic [4:0] read_word_q;
  logic       read_half_q;
  logic       read_begin;
  logic       read_req;
  logic       read_grant;
  logic [4:0] read_word;
  logic       read_sent_q;               // read at the RAM this cycle
  logic       read_back_q;               // read data at the RAM pins this cycle
  logic       read_sent_half_q;
  logic       read_back_half_q;
  logic       prefetch_full_q;
  logic       prefetch_half_q;
  logic       feed_load;

  assign read_begin = !read_active_q & complete_q[read_half_q];
  assign read_req = (read_active_q | read_begin) & !prefetch_full_q & !read_sent_q & !read_back_q;
  assign read_grant = read_req & !write_req;
  assign read_word = read_active_q ? read_word_q : 5'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      complete_q <= 2'b00;
      read_active_q <= 1'b0;
      read_half_q <= 1'b0;
      read_sent_q <= 1'b0;
      read_back_q <= 1'b0;
      prefetch_full_q <= 1'b0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (block_done && recv_half_q == half[0])
          complete_q[half] <= 1'b1;
        else if (read_begin && read_grant && read_half_q == half[0])
          complete_q[half] <= 1'b0;
      end
      if (read_grant) begin
        read_active_q <= read_word != 5'd31;
        if (read_word == 5'd31)
          read_half_q <= !read_half_q;
      end
      read_sent_q <= read_grant;
      read_back_q <= read_sent_q;
      if (read_back_q)
        prefetch_full_q <= 1'b1;
      else if (feed_load)
        prefetch_full_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant)
      read_word_q <= read_word + 5'd1;
    read_sent_half_q <= read_half_q;
    read_back_half_q <= read_sent_half_q;
    if (read_back_q)
      prefetch_half_q <= read_back_half_q;
  end

  // SAMPLE RAM PORT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sbuf_ce <= 1'b0;
      sbuf_we <= 1'b0;
    end else begin
      sbuf_ce <= write_req | read_req;
      sbuf_we <= write_req;
    end
  end

  always_ff @(posedge clk)
    sbuf_addr <= write_req ? {recv_half_q, beat_index[5:1]} : {read_half_q, read_word};

  // PREFETCH AND CURRENT WORD
  logic         prefetch_clk;
  logic         word_clk;
  logic [255:0] prefetch_q;
  logic [255:0] word_q;

  mlse_clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (read_back_q),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  mlse_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (feed_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge prefetch_clk)
    prefetch_q <= sbuf_rdata;

  always_ff @(posedge word_clk)
    word_q <= prefetch_q;

  // FEED COUNTER
  logic       feed_active_q;
  logic [8:0] feed_step_q;
  logic       feed_half_q;
  logic       feed_end;
  logic       feed_start;

  // Word 0 of the next block in the prefetch register starts it, also straight after step 511.
  assign feed_end = !feed_active_q | (feed_step_q == 9'd511);
  assign feed_start = feed_end & prefetch_full_q;
  assign feed_load = feed_start | (!feed_end & (feed_step_q[3:0] == 4'd15));
  assign feed_first = feed_active_q & (feed_step_q == 9'd0);

  always_ff @(posedge clk) begin
    if (!reset_n)
      feed_active_q <= 1'b0;
    else if (feed_end)
      feed_active_q <= prefetch_full_q;
  end

  always_ff @(posedge clk) begin
    if (feed_start) begin
      feed_step_q <= 9'd0;
      feed_half_q <= prefetch_half_q;
    end else begin
      feed_step_q <= feed_step_q + 9'd1;
    end
  end

  // SAMPLE REGISTER
  always_ff @(posedge clk) begin
    sample_q <= word_q[16*feed_step_q[3:0] +: 16];
    sample_half_q <= feed_half_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      sample_first_q <= 1'b0;
    else
      sample_first_q <= feed_first;
  end

  // WAITING BLOCKS
  logic [1:0] waiting_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      waiting_q <= 2'd0;
    else
      waiting_q <= waiting_q + {1'b0, block_done} - {1'b0, feed_first};
  end

  assign table_free = !feed_active_q & (waiting_q == 2'd0);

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

  prefetch_in_time: assert property (
    @(posedge clk)
    (reset_seen && reset_n && feed_active_q && feed_step_q[3:0] == 4'd15 && feed_step_q != 9'd511)
      |-> prefetch_full_q
  );

endmodule

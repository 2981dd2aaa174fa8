// Output sequencer: order queue, grants in block order and the east output register.
module mlse_sequencer
  import mlse_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,            // asynchronous core reset pin
  input  logic             run_in,           // one stage before the tiles' release

  // ORDER QUEUE
  input  logic             push,
  input  logic [2:0]       push_pair,

  // TILES
  input  logic [TILES-1:0] ready,
  output logic [TILES-1:0] grant,
  input  logic [16:0]      chain,            // valid in bit 16

  // DECISION PORT
  output logic             dec_valid,
  output logic             dec_start,
  output logic [15:0]      dec_data
);

  localparam int BEATS = 28;
  localparam int COLUMNS = TILES / 2;

  // Cycles from a grant decision to the block's first beat at the port for column 0:
  // the grant register, the slice register, the tile's own latency, one OR stage per
  // column from the tile's own to the last, and the output register.
  localparam int ARRIVAL_BASE = 2 + DEC_LATENCY + COLUMNS + 1;

  // LOCAL RESET
  // The last reset stage is taken here, so that the reset crosses the die
  // between two registers and releases the sequencer with the tiles.
  logic run;

  always_ff @(posedge clk) begin
    run <= run_in;
  end

  // PUSH REGISTER
  // The framer's push crosses the die and is captured before it touches the queue.
  logic       push_q;
  logic [2:0] push_pair_q;

  always_ff @(posedge clk) begin
    if (!run) begin
      push_q <= 1'b0;
    end else begin
      push_q <= push;
    end
    push_pair_q <= push_pair;
  end

  // ORDER QUEUE
  logic [15:0][2:0] queue;
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [4:0]       queue_count;
  logic             pop;

  always_ff @(posedge clk) begin
    if (push_q) begin
      queue[write_pointer] <= push_pair_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      queue_count <= 5'd0;
    end else begin
      if (push_q) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      queue_count <= queue_count + 5'(push_q) - 5'(pop);
    end
  end

  // READY CAPTURE
  logic [TILES-1:0] ready_seen;

  always_ff @(posedge clk) begin
    ready_seen <= ready;
  end

  // GRANT SCHEDULE
  // A grant waits until its first beat lands right after the last beat already
  // scheduled. The spacing counter holds that last beat's cycle relative to now.
  // A tile in column c is also granted no earlier than c cycles after its ready is
  // seen, so every column has the same latency from ready to the port.
  logic       target_valid;
  logic [3:0] target_tile;
  logic [2:0] target_column;
  logic [2:0] ready_age;
  logic [5:0] spacing;
  logic [5:0] arrival;
  logic       fire;

  assign target_column = target_tile[3:1];
  assign arrival = 6'(ARRIVAL_BASE) - {3'd0, target_column};
  assign fire = target_valid & ready_seen[target_tile] & (ready_age >= target_column) & (spacing < arrival);
  assign pop = (queue_count != 5'd0) & (~target_valid | (fire & target_tile[0]));

  always_ff @(posedge clk) begin
    if (!run) begin
      target_valid <= 1'b0;
      target_tile <= 4'd0;
      ready_age <= 3'd0;
      spacing <= 6'd0;
      grant <= '0;
    end else begin
      if (pop) begin
        target_valid <= 1'b1;
        target_tile <= {queue[read_pointer], 1'b0};
      end else if (fire && !target_tile[0]) begin
        target_tile[0] <= 1'b1;
      end else if (fire) begin
        target_valid <= 1'b0;
      end

      if (fire || !target_valid || !ready_seen[target_tile]) begin
        ready_age <= 3'd0;
      end else if (ready_age != 3'd7) begin
        ready_age <= ready_age + 3'd1;
      end

      if (fire) begin
        spacing <= arrival + 6'(BEATS - 2);
      end else if (spacing != 6'd0) begin
        spacing <= spacing - 6'd1;
      end

      for (int t = 0; t < TILES; t++) begin
        grant[t] <= fire & (target_tile == 4'(t));
      end
    end
  end

  // OUTPUT REGISTER
  logic        out_valid;
  logic        out_start;
  logic [15:0] out_data;
  logic [4:0]  beat_count;

  always_ff @(posedge clk) begin
    if (!run) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_data <= 16'd0;
      beat_count <= 5'd0;
    end else begin
      out_valid <= chain[16];
      out_start <= chain[16] & (beat_count == 5'd0);
      out_data <= chain[15:0];
      if (chain[16]) begin
        beat_count <= (beat_count == 5'(BEATS - 1)) ? 5'd0 : beat_count + 5'd1;
      end
    end
  end

  // PORT GATE
  // rst_n has a synchronizer of its own beside the port, so that dec_valid
  // falls two edges after rst_n without a wire from the west edge. Its release
  // may differ by a cycle from the core's, which is harmless because the output
  // register stays clear for far longer.
  logic out_enable;

  mlse_sync u_sync_rst_n (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (out_enable)
  );

  assign dec_valid = out_valid & out_enable;
  assign dec_start = out_start & out_enable;
  assign dec_data = out_data & {16{out_enable}};

endmodule

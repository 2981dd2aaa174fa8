// Input framer: beat counting, rotation over the tile pairs and input error counters.
module mlse_framer (
  input  logic         clk,
  input  logic         run,              // low holds the framer in reset

  // SAMPLE PORT
  input  logic         smp_valid,
  input  logic         smp_start,
  input  logic [255:0] smp_data,

  input  logic         tables_valid,

  // TO THE SLICES
  output logic [7:0]   pair_valid,
  output logic [7:0]   pair_start,
  output logic [7:0]   pair_abort,
  output logic [255:0] beat_data,

  // ORDER QUEUE
  output logic         push,
  output logic [2:0]   push_pair,

  // COUNTERS
  output logic [15:0]  blocks_short,
  output logic [15:0]  beats_stray,
  output logic [15:0]  blocks_dropped
);

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    beat_data <= smp_data;
  end

  // BEAT DECODE
  // The beat is decoded from the port in the cycle it arrives, so that every
  // control to the slices leaves a register here and crosses the die alone.
  logic       block_open;
  logic       block_accepted;
  logic [5:0] beat_count;
  logic [2:0] pair;

  logic beat;
  logic start_block;
  logic next_beat;
  logic stray_beat;
  logic close_block;
  logic cut_short;
  logic drop_block;
  logic pass_beat;
  logic open_block;

  assign beat = run & smp_valid;
  assign start_block = beat & smp_start;
  assign next_beat = beat & ~smp_start & block_open;
  assign stray_beat = beat & ~smp_start & ~block_open;
  assign close_block = next_beat & (beat_count == 6'd63);
  assign cut_short = start_block & block_open & block_accepted;
  assign drop_block = start_block & ~tables_valid;
  assign pass_beat = start_block ? tables_valid : (next_beat & block_accepted);
  assign open_block = start_block & tables_valid;

  // BLOCK STATE
  always_ff @(posedge clk) begin
    if (!run) begin
      block_open <= 1'b0;
      block_accepted <= 1'b0;
      beat_count <= 6'd0;
      pair <= 3'd0;
    end else if (start_block) begin
      block_open <= 1'b1;
      block_accepted <= tables_valid;
      beat_count <= 6'd1;
    end else if (next_beat) begin
      beat_count <= beat_count + 6'd1;
      if (close_block) begin
        block_open <= 1'b0;
        if (block_accepted) begin
          pair <= pair + 3'd1;
        end
      end
    end
  end

  // TILE CONTROLS
  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      pair_valid[r] <= pass_beat & (pair == 3'(r));
      pair_start[r] <= open_block & (pair == 3'(r));
      pair_abort[r] <= cut_short & (pair == 3'(r));
    end
  end

  // ORDER QUEUE PUSH
  always_ff @(posedge clk) begin
    if (!run) begin
      push <= 1'b0;
      push_pair <= 3'd0;
    end else begin
      push <= close_block & block_accepted;
      push_pair <= pair;
    end
  end

  // COUNTER EVENTS
  logic short_event;
  logic stray_event;
  logic drop_event;

  always_ff @(posedge clk) begin
    if (!run) begin
      short_event <= 1'b0;
      stray_event <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      short_event <= cut_short;
      stray_event <= stray_beat;
      drop_event <= drop_block;
    end
  end

  // SATURATING COUNTERS
  always_ff @(posedge clk) begin
    if (!run) begin
      blocks_short <= 16'd0;
      beats_stray <= 16'd0;
      blocks_dropped <= 16'd0;
    end else begin
      if (short_event && blocks_short != 16'hFFFF) begin
        blocks_short <= blocks_short + 16'd1;
      end
      if (stray_event && beats_stray != 16'hFFFF) begin
        beats_stray <= beats_stray + 16'd1;
      end
      if (drop_event && blocks_dropped != 16'hFFFF) begin
        blocks_dropped <= blocks_dropped + 16'd1;
      end
    end
  end

endmodule

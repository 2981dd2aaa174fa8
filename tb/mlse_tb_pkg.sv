// Reference decoder, channel and traffic objects of the top-level testbench.
package mlse_tb_pkg;

  import mlse_pkg::STATES;

  // TRELLIS CONSTANTS
  localparam logic [63:0] GUARD_SYMBOLS = 64'h4748_47B7_B8B7_47B7;
  localparam int M = (STATES == 8) ? 3 : 2;
  localparam int L = 6 - M;
  localparam int BLOCK_BEATS = 64;
  localparam int DATA_SYMBOLS = 448;
  localparam int DEC_BEATS = 28;

  function automatic int saturate(int value, int limit);
    if (value > limit)
      return limit;
    if (value < -limit)
      return -limit;
    return value;
  endfunction

  function automatic int clip8(int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  function automatic int symbol(bit b);
    return b ? 1 : -1;
  endfunction

  // TAP SETS
  class mlse_tap_set;
    int tap_i[2][7];
    int tap_q[2][7];
    string name;

    function new(string set_name = "");
      name = set_name;
      for (int s = 0; s < 2; s++)
        for (int i = 0; i < 7; i++) begin
          tap_i[s][i] = 0;
          tap_q[s][i] = 0;
        end
    endfunction

    // Register 0..13 is stream (index / 7), tap (index % 7).
    function logic [15:0] register_value(int index);
      int s = index / 7;
      int i = index % 7;
      register_value[7:0] = tap_i[s][i][7:0];
      register_value[15:8] = tap_q[s][i][7:0];
    endfunction

    function void set_register(int index, logic [15:0] value);
      int s = index / 7;
      int i = index % 7;
      tap_i[s][i] = int'($signed(value[7:0]));
      tap_q[s][i] = int'($signed(value[15:8]));
    endfunction

    // Main tap large, post-cursors smaller
    function void randomize_channel(int main_low, int main_high, int post_limit);
      for (int s = 0; s < 2; s++)
        for (int i = 0; i < 7; i++) begin
          int limit = (i == 0) ? main_high : post_limit;
          tap_i[s][i] = int'($urandom_range(2 * limit, 0)) - limit;
          tap_q[s][i] = int'($urandom_range(2 * limit, 0)) - limit;
          if (i == 0 && tap_i[s][0] < main_low && tap_i[s][0] > -main_low)
            tap_i[s][0] = ($urandom_range(1, 0) == 1) ? main_low : -main_low;
        end
    endfunction
  endclass

  // BLOCK PAIRS
  class mlse_block_pair;
    logic [255:0] beat[BLOCK_BEATS];
    bit [DATA_SYMBOLS-1:0] sent[2];
    int number;

    function new();
      number = -1;
      for (int n = 0; n < BLOCK_BEATS; n++)
        beat[n] = '0;
      sent[0] = '0;
      sent[1] = '0;
    endfunction

    function int sample_i(int stream, int k);
      return int'($signed(beat[k / 8][128 * stream + 16 * (k % 8) +: 8]));
    endfunction

    function int sample_q(int stream, int k);
      return int'($signed(beat[k / 8][128 * stream + 16 * (k % 8) + 8 +: 8]));
    endfunction

    // Symbol k of the block, with the previous guard before k = 0
    function bit symbol_bit(int stream, int k);
      if (k < 0)
        return GUARD_SYMBOLS[64 + k];
      if (k < DATA_SYMBOLS)
        return sent[stream][k];
      return GUARD_SYMBOLS[k - DATA_SYMBOLS];
    endfunction

    // Random data through the channel, noise uniform in +/-noise per part
    function void make(mlse_tap_set channel, int noise);
      for (int s = 0; s < 2; s++)
        for (int k = 0; k < DATA_SYMBOLS; k++)
          sent[s][k] = 1'($urandom_range(1, 0));
      for (int k = 0; k < 512; k++)
        for (int s = 0; s < 2; s++) begin
          int sum_i = 0;
          int sum_q = 0;
          for (int i = 0; i < 7; i++) begin
            sum_i += symbol(symbol_bit(s, k - i)) * channel.tap_i[s][i];
            sum_q += symbol(symbol_bit(s, k - i)) * channel.tap_q[s][i];
          end
          if (noise > 0) begin
            sum_i += int'($urandom_range(2 * noise, 0)) - noise;
            sum_q += int'($urandom_range(2 * noise, 0)) - noise;
          end
          beat[k / 8][128 * s + 16 * (k % 8) +: 8] = 8'(clip8(sum_i));
          beat[k / 8][128 * s + 16 * (k % 8) + 8 +: 8] = 8'(clip8(sum_q));
        end
    endfunction
  endclass

  // REFERENCE DECODER
  function automatic int guard_bit(int index);
    return int'(GUARD_SYMBOLS[index]);
  endfunction

  // TABLES AS THE TABLE BUILDER SENDS THEM
  // Entries 0 to STATES - 1 are T1, the rest T2, in the order of the broadcast.
  localparam int TABLE_ENTRIES = 12;

  class mlse_tables;
    int entry_i[TABLE_ENTRIES];
    int entry_q[TABLE_ENTRIES];

    function void build(mlse_tap_set set, int stream);
      for (int j = 0; j < STATES; j++) begin
        entry_i[j] = set.tap_i[stream][0];
        entry_q[j] = set.tap_q[stream][0];
        for (int i = 1; i <= M; i++) begin
          entry_i[j] += symbol(1'((j >> (M - i)) & 1)) * set.tap_i[stream][i];
          entry_q[j] += symbol(1'((j >> (M - i)) & 1)) * set.tap_q[stream][i];
        end
      end
      for (int j = 0; j < (1 << (L - 1)); j++) begin
        entry_i[STATES + j] = set.tap_i[stream][M + 1];
        entry_q[STATES + j] = set.tap_q[stream][M + 1];
        for (int i = 2; i <= L; i++) begin
          entry_i[STATES + j] += symbol(1'((j >> (L - i)) & 1)) * set.tap_i[stream][M + i];
          entry_q[STATES + j] += symbol(1'((j >> (L - i)) & 1)) * set.tap_q[stream][M + i];
        end
      end
    endfunction

    // The first count entries of next over the rest of this set, a load cut short
    function mlse_tables mixed(mlse_tables next, int count);
      mixed = new();
      for (int j = 0; j < TABLE_ENTRIES; j++) begin
        mixed.entry_i[j] = (j < count) ? next.entry_i[j] : entry_i[j];
        mixed.entry_q[j] = (j < count) ? next.entry_q[j] : entry_q[j];
      end
    endfunction
  endclass

  function automatic bit [DATA_SYMBOLS-1:0] decode_tables(mlse_tables tables, int stream,
                                                           mlse_block_pair pair);
    int t1_i[8];
    int t1_q[8];
    int t2_i[8];
    int t2_q[8];
    int metric[8];
    int metric_next[8];
    int tail[8];
    int tail_next[8];
    bit [7:0] decision[512];
    bit [DATA_SYMBOLS-1:0] result;
    int state_mask = STATES - 1;
    int tail_mask = (1 << (L - 1)) - 1;
    int start_tail = 0;
    int state = 0;

    for (int j = 0; j < STATES; j++) begin
      t1_i[j] = tables.entry_i[j];
      t1_q[j] = tables.entry_q[j];
    end
    for (int j = 0; j < (1 << (L - 1)); j++) begin
      t2_i[j] = tables.entry_i[STATES + j];
      t2_q[j] = tables.entry_q[STATES + j];
    end

    // Start from the guard's end
    for (int i = 1; i <= L; i++)
      start_tail |= guard_bit(64 - M - i) << (L - i);
    for (int j = 0; j < STATES; j++) begin
      metric[j] = 0;
      tail[j] = start_tail;
    end

    // Forward pass
    for (int k = 0; k < 512; k++) begin
      int y_i = pair.sample_i(stream, k);
      int y_q = pair.sample_q(stream, k);
      int forced = -1;
      if (k < M)
        forced = guard_bit(64 + k - M);
      else if (k >= DATA_SYMBOLS + M)
        forced = guard_bit(k - M - DATA_SYMBOLS);
      for (int next = 0; next < STATES; next++) begin
        int b = next >> (M - 1);
        int candidate[2];
        int d;
        int previous;
        for (int dd = 0; dd < 2; dd++) begin
          int p = ((next & ((1 << (M - 1)) - 1)) << 1) | dd;
          int t = tail[p];
          int c1_i;
          int c1_q;
          int c2_i;
          int c2_q;
          int e_i;
          int e_q;
          if (b == 1) begin
            c1_i = t1_i[p];
            c1_q = t1_q[p];
          end else begin
            c1_i = -t1_i[~p & state_mask];
            c1_q = -t1_q[~p & state_mask];
          end
          if (((t >> (L - 1)) & 1) == 1) begin
            c2_i = t2_i[t & tail_mask];
            c2_q = t2_q[t & tail_mask];
          end else begin
            c2_i = -t2_i[~t & tail_mask];
            c2_q = -t2_q[~t & tail_mask];
          end
          e_i = saturate(y_i - c1_i - c2_i, 63);
          e_q = saturate(y_q - c1_q - c2_q, 63);
          candidate[dd] = (metric[p] + e_i * e_i + e_q * e_q) & 16'hFFFF;
        end
        if (forced >= 0)
          d = forced;
        else
          d = (((candidate[1] - candidate[0]) & 16'hFFFF) >> 15) & 1;
        previous = ((next & ((1 << (M - 1)) - 1)) << 1) | d;
        metric_next[next] = candidate[d];
        tail_next[next] = (d << (L - 1)) | (tail[previous] >> 1);
        decision[k][next] = 1'(d);
      end
      for (int j = 0; j < STATES; j++) begin
        metric[j] = metric_next[j];
        tail[j] = tail_next[j];
      end
    end

    // Traceback from the guard's end state
    for (int i = 1; i <= M; i++)
      state |= guard_bit(64 - i) << (M - i);
    result = '0;
    for (int k = 511; k >= M; k--) begin
      int d = int'(decision[k][state]);
      if (k - M < DATA_SYMBOLS)
        result[k - M] = 1'(d);
      state = ((state & ((1 << (M - 1)) - 1)) << 1) | d;
    end
    return result;
  endfunction

  function automatic bit [DATA_SYMBOLS-1:0] reference_decode(mlse_tap_set set, int stream,
                                                              mlse_block_pair pair);
    mlse_tables tables = new();
    tables.build(set, stream);
    return decode_tables(tables, stream, pair);
  endfunction

  // EXPECTED BLOCKS
  class mlse_expected_block;
    mlse_block_pair pair;
    int stream;
    int number;                  // accepted pair number
    mlse_tap_set candidates[$];  // table sets the block may use
    bit [DATA_SYMBOLS-1:0] decoded[$];

    function new(mlse_block_pair block_pair, int block_stream, int pair_number);
      pair = block_pair;
      stream = block_stream;
      number = pair_number;
    endfunction

    function void decode_candidates();
      if (decoded.size() == candidates.size())
        return;
      decoded.delete();
      foreach (candidates[c])
        decoded.push_back(reference_decode(candidates[c], stream, pair));
    endfunction
  endclass

endpackage

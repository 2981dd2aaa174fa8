// Environment of the top-level testbench: traffic, models, monitors and tests.
package mlse_tb_env_pkg;

  import mlse_tb_pkg::*;

  // REGISTER MAP
  localparam logic [7:0] ADDR_COMMIT = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h11;
  localparam logic [7:0] ADDR_EPOCH = 8'h12;
  localparam logic [7:0] ADDR_BLOCKS_SHORT = 8'h13;
  localparam logic [7:0] ADDR_BEATS_STRAY = 8'h14;
  localparam logic [7:0] ADDR_BLOCKS_DROPPED = 8'h15;

  localparam int SHORT = 0;
  localparam int STRAY = 1;
  localparam int DROPPED = 2;

  localparam realtime RESET_LENGTH = 100ns;
  localparam realtime SNAPSHOT_AGE = 200ns;
  localparam realtime REG_PERIOD = 10ns;
  localparam realtime SNAPSHOT_MIN_AGE = 2 * REG_PERIOD;
  localparam int FIRST_ACCEPTED_EDGE = 8;
  localparam int FIRST_REQUEST_EDGE = 3;
  localparam int TILE_PAIRS = 8;

  class mlse_tb_env;

    virtual mlse_tb_if vif;
    realtime clk_period;

    // BENCH STATE
    int errors;
    string test_name;
    longint cycle;                 // rising clk edges so far
    int core_edge;                 // edges since rst_n went high, 0 in reset
    int edges_after_fall;          // edges since rst_n last fell

    function string cycle_text();
      return $sformatf("cycle %0d", cycle);
    endfunction

    task fail(string message);
      errors++;
      $error("%s (%s, %0t)", message, cycle_text(), $realtime);
    endtask

    task note(string message);
      $display("[%0t] %s", $realtime, message);
    endtask

    // TABLE STATE SEEN FROM OUTSIDE
    typedef enum int {TABLES_INVALID, TABLES_UNKNOWN, TABLES_VALID} tables_t;
    tables_t tables_state;
    mlse_tap_set candidates[$];    // sets that a block closing now may use
    mlse_tap_set latest_commit;    // latest commit since the register-port reset, or null

    mlse_tap_set known_sets[$];    // every committed set, for diagnosis
    mlse_tap_set zero_set;

    function void collapse_candidates(mlse_tap_set set);
      candidates.delete();
      candidates.push_back(set);
    endfunction

    function void add_candidate(mlse_tap_set set);
      foreach (candidates[c])
        if (candidates[c] == set)
          return;
      candidates.push_back(set);
    endfunction

    // COUNTER MODEL
    int counter_value[3];
    realtime counter_time[$];      // every change of a model counter, in order
    int counter_which[$];
    int counter_history[$];

    function void counter_set(int which, int value);
      counter_value[which] = value;
      counter_time.push_back($realtime);
      counter_which.push_back(which);
      counter_history.push_back(value);
    endfunction

    function void counter_event(int which);
      if (counter_value[which] < 16'hFFFF)
        counter_set(which, counter_value[which] + 1);
    endfunction

    function int counter_at(int which, realtime moment);
      for (int n = counter_time.size() - 1; n >= 0; n--)
        if (counter_which[n] == which && counter_time[n] <= moment)
          return counter_history[n];
      return 0;
    endfunction

    // FRAMER MODEL
    typedef enum int {OPEN_NONE, OPEN_ACCEPTED, OPEN_DISCARDED} open_t;
    open_t open_kind;
    int open_beats;
    mlse_block_pair open_pair;
    longint open_start_cycle;
    int pairs_accepted;
    mlse_expected_block expected[$];
    longint start_cycle_of[int];   // accepted pair number -> edge of its start beat

    function void model_reset();
      open_kind = OPEN_NONE;
      open_beats = 0;
      for (int which = 0; which < 3; which++)
        if (counter_value[which] != 0)
          counter_set(which, 0);
    endfunction

    function void model_close();
      mlse_expected_block block;
      open_pair.number = pairs_accepted;
      start_cycle_of[pairs_accepted] = open_start_cycle;
      for (int s = 0; s < 2; s++) begin
        block = new(open_pair, s, pairs_accepted);
        foreach (candidates[c])
          block.candidates.push_back(candidates[c]);
        expected.push_back(block);
      end
      pairs_accepted++;
    endfunction

    task model_edge();
      cycle++;
      if (edges_after_fall < 1000000)
        edges_after_fall++;
      if (vif.rst_n !== 1'b1) begin
        core_edge = 0;
        model_reset();
        return;
      end
      core_edge++;
      if (vif.smp_valid !== 1'b1 || core_edge < FIRST_ACCEPTED_EDGE)
        return;
      if (vif.smp_start === 1'b1) begin
        if (open_kind == OPEN_ACCEPTED)
          counter_event(SHORT);
        if (tables_state == TABLES_VALID) begin
          open_kind = OPEN_ACCEPTED;
          open_pair = new();
          open_start_cycle = cycle;
        end else begin
          if (tables_state == TABLES_UNKNOWN)
            fail("bench: a block starts while the table state is unknown");
          open_kind = OPEN_DISCARDED;
          counter_event(DROPPED);
        end
        open_beats = 0;
      end
      if (open_kind == OPEN_NONE) begin
        counter_event(STRAY);
        return;
      end
      if (open_kind == OPEN_ACCEPTED)
        open_pair.beat[open_beats] = vif.smp_data;
      open_beats++;
      if (open_beats == BLOCK_BEATS) begin
        if (open_kind == OPEN_ACCEPTED)
          model_close();
        open_kind = OPEN_NONE;
      end
    endtask


    function void core_reset_fell();
      edges_after_fall = 0;
      expected.delete();
      tables_state = TABLES_INVALID;
      candidates.delete();
    endfunction

    // DECISION MONITOR
    bit monitor_on;
    int received_beats;
    bit [DATA_SYMBOLS-1:0] received;
    mlse_expected_block current;
    longint dec_start_of[int];     // 2 * pair number + stream -> edge of dec_start
    int blocks_checked;

    function string block_text(mlse_expected_block block);
      return $sformatf("pair %0d stream %0d", block.number, block.stream);
    endfunction

    task check_block(mlse_expected_block block, bit [DATA_SYMBOLS-1:0] bits);
      int match_count = 0;
      block.decode_candidates();
      foreach (block.decoded[c])
        if (block.decoded[c] == bits)
          match_count++;
      blocks_checked++;
      if (match_count > 0)
        return;

      // Diagnosis
      for (int m = 0; m < DEC_BEATS; m++)
        if (block.decoded[0][16 * m +: 16] != bits[16 * m +: 16]) begin
          fail($sformatf("%s: beat %0d is %h, expected %h with table set %s (%0d sets allowed)",
                         block_text(block), m, bits[16 * m +: 16], block.decoded[0][16 * m +: 16],
                         block.candidates[0].name, block.candidates.size()));
          break;
        end
      foreach (known_sets[k])
        if (reference_decode(known_sets[k], block.stream, block.pair) == bits)
          fail($sformatf("%s matches table set %s", block_text(block), known_sets[k].name));
      foreach (expected[n]) begin
        expected[n].decode_candidates();
        foreach (expected[n].decoded[c])
          if (expected[n].decoded[c] == bits)
            fail($sformatf("%s came out in place of %s", block_text(expected[n]),
                           block_text(block)));
      end
    endtask

    task monitor_edge();
      if (!monitor_on)
        return;

      // Decisions may still leave at the first edge after rst_n falls
      if (edges_after_fall < 2) begin
        received_beats = 0;
        current = null;
        return;
      end

      if (vif.dec_valid !== 1'b1) begin
        if (vif.dec_valid !== 1'b0)
          fail("dec_valid is unknown");
        if (vif.dec_start !== 1'b0 || vif.dec_data !== 16'h0000)
          fail($sformatf("dec_start %b dec_data %h while dec_valid is low", vif.dec_start, vif.dec_data));
        if (received_beats != 0) begin
          fail($sformatf("%s: dec_valid low after %0d beats", block_text(current), received_beats));
          received_beats = 0;
        end
        return;
      end

      if (vif.dec_start === 1'b1) begin
        if (received_beats != 0)
          fail($sformatf("%s: dec_start after %0d beats", block_text(current), received_beats));
        received_beats = 0;
        if (expected.size() == 0) begin
          fail("decisions leave with no accepted block outstanding");
          current = null;
          return;
        end
        current = expected.pop_front();
        dec_start_of[2 * current.number + current.stream] = cycle;
      end else if (received_beats == 0) begin
        fail("dec_valid without dec_start outside a block");
        return;
      end

      if (current == null)
        return;
      received[16 * received_beats +: 16] = vif.dec_data;
      received_beats++;
      if (received_beats == DEC_BEATS) begin
        check_block(current, received);
        received_beats = 0;
      end
    endtask


    // SAMPLE PORT DRIVER
    bit traffic_on;                // generator drives the sample port
    int gap_percent;
    int short_percent;
    int stray_percent;
    int pairs_to_send;             // stop after this many started pairs, -1 for no limit
    bit send_when_invalid;         // also start blocks that the framer must discard
    int pairs_started;
    mlse_tap_set channel;
    int noise;
    mlse_block_pair source[$];     // pairs to send in turn, else random through the channel
    int source_next;
    mlse_block_pair generator_pair;
    int generator_beat;
    int generator_length;
    int generator_stray;

    function logic [255:0] random_beat();
      logic [255:0] value;
      for (int w = 0; w < 8; w++)
        value[32 * w +: 32] = $urandom;
      return value;
    endfunction

    task drive_idle();
      vif.smp_valid = 1'b0;
      vif.smp_start = 1'($urandom_range(1, 0));
      vif.smp_data = random_beat();
    endtask

    task drive_beat(bit start, logic [255:0] data);
      vif.smp_valid = 1'b1;
      vif.smp_start = start;
      vif.smp_data = data;
    endtask

    function mlse_block_pair next_pair();
      mlse_block_pair pair;
      if (source.size() > 0) begin
        pair = source[source_next];
        source_next = (source_next + 1) % source.size();
      end else begin
        pair = new();
        pair.make(channel, noise);
      end
      return pair;
    endfunction

    function bit chance(int percent);
      return int'($urandom_range(99, 0)) < percent;
    endfunction

    task generator_step();
      if (!traffic_on) begin
        generator_pair = null;
        generator_stray = 0;
        return;
      end
      if (generator_pair == null) begin
        if (generator_stray > 0) begin
          drive_beat(1'b0, random_beat());
          generator_stray--;
          return;
        end
        if (!(tables_state == TABLES_VALID || (tables_state == TABLES_INVALID && send_when_invalid))
            || pairs_started == pairs_to_send || chance(gap_percent)) begin
          drive_idle();
          return;
        end
        generator_pair = next_pair();
        generator_beat = 0;
        generator_length = chance(short_percent) ? int'($urandom_range(BLOCK_BEATS - 1, 1)) : BLOCK_BEATS;
        pairs_started++;
      end else if (chance(gap_percent)) begin
        drive_idle();
        return;
      end
      drive_beat(generator_beat == 0, generator_pair.beat[generator_beat]);
      generator_beat++;
      if (generator_beat == generator_length) begin
        generator_pair = null;
        if (generator_length == BLOCK_BEATS && chance(stray_percent))
          generator_stray = int'($urandom_range(3, 1));
      end
    endtask


    task set_traffic(bit on, int gaps = 0, int shorts = 0, int strays = 0, int limit = -1);
      pairs_to_send = limit;
      gap_percent = gaps;
      short_percent = shorts;
      stray_percent = strays;
      traffic_on = on;
      if (!on)
        drive_idle();
    endtask

    task stop_traffic_between_blocks();
      pairs_to_send = pairs_started;
      while (generator_pair != null || generator_stray > 0)
        @(negedge vif.clk);
      @(negedge vif.clk);
      set_traffic(1'b0);
    endtask

    // REGISTER PORT MASTER
    bit reg_busy;
    realtime reg_last_end;
    realtime reg_last_edge;
    int reg_edges_after_fall;      // reg_clk edges since reg_rst_n last fell
    realtime reg_ack_time;

    function void reg_edge();
      reg_last_edge = $realtime;
      if (reg_edges_after_fall < 1000000)
        reg_edges_after_fall++;
    endfunction

    task reg_monitor();
      if (reg_edges_after_fall < 3)
        return;
      if (vif.reg_ack === 1'b1 && !reg_busy)
        fail("reg_ack without a request");
      if (vif.reg_ack !== 1'b1 && vif.reg_rdata !== 16'h0000)
        fail($sformatf("reg_rdata %h while reg_ack is low", vif.reg_rdata));
    endtask

    task reg_idle();
      vif.reg_req = 1'b0;
      vif.reg_we = 1'($urandom_range(1, 0));
      vif.reg_addr = 8'($urandom);
      vif.reg_wdata = 16'($urandom);
    endtask

    // A transfer that follows another one directly keeps reg_req high across the ignored edge
    task reg_transfer(bit write, logic [7:0] address, logic [15:0] data,
                                output logic [15:0] read_data);
      if (reg_last_end != $realtime || vif.reg_clk !== 1'b0)
        @(negedge vif.reg_clk);
      reg_busy = 1'b1;
      vif.reg_req = 1'b1;
      vif.reg_we = write;
      vif.reg_addr = address;
      vif.reg_wdata = write ? data : 16'($urandom);
      @(negedge vif.reg_clk);
      if (vif.reg_ack !== 1'b0)
        fail($sformatf("reg_ack %b in the cycle that takes the request to %h", vif.reg_ack, address));
      @(negedge vif.reg_clk);
      read_data = vif.reg_rdata;
      reg_ack_time = reg_last_edge;
      if (vif.reg_ack !== 1'b1)
        fail($sformatf("no reg_ack one cycle after the request to %h", address));
      else if (write && vif.reg_rdata !== 16'h0000)
        fail($sformatf("reg_rdata %h with the acknowledge of a write", vif.reg_rdata));
      @(negedge vif.reg_clk);
      if (vif.reg_ack !== 1'b0)
        fail($sformatf("reg_ack high for more than one cycle at %h", address));
      reg_idle();
      reg_busy = 1'b0;
      reg_last_end = $realtime;
    endtask

    task reg_write(logic [7:0] address, logic [15:0] data);
      logic [15:0] ignored;
      reg_transfer(1'b1, address, data, ignored);
    endtask

    task reg_read(logic [7:0] address, output logic [15:0] data);
      reg_transfer(1'b0, address, 16'h0000, data);
    endtask

    task reg_expect(logic [7:0] address, logic [15:0] value, string what);
      logic [15:0] data;
      reg_read(address, data);
      if (data !== value)
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
    endtask

    function logic [7:0] tap_address(int index);
      return (index < 7) ? 8'(index) : 8'(8 + index - 7);
    endfunction

    task write_taps(mlse_tap_set set);
      for (int index = 0; index < 14; index++)
        reg_write(tap_address(index), set.register_value(index));
    endtask

    task expect_taps(mlse_tap_set set, string what);
      for (int index = 0; index < 14; index++)
        reg_expect(tap_address(index), set.register_value(index), what);
    endtask

    task commit(mlse_tap_set set);
      known_sets.push_back(set);
      latest_commit = set;
      if (tables_state == TABLES_VALID)
        add_candidate(set);
      else
        tables_state = TABLES_UNKNOWN;
      reg_write(ADDR_COMMIT, 16'h0001);
    endtask

    task wait_rebuild(string what, output realtime took);
      logic [15:0] status;
      realtime begin_time = $realtime;
      for (int poll = 0; poll < 400; poll++) begin
        reg_read(ADDR_STATUS, status);
        if (status[0] == 1'b0 && status[2] == 1'b1) begin
          took = reg_ack_time - begin_time;
          tables_state = TABLES_VALID;
          collapse_candidates(latest_commit);
          return;
        end
      end
      fail($sformatf("%s: STATUS still %h after 12 us", what, status));
      took = 0;
    endtask

    task read_status(output logic [15:0] status);
      reg_read(ADDR_STATUS, status);
      if (status[15:3] !== 13'h0000)
        fail($sformatf("STATUS %h has bits set above bit 2", status));
    endtask

    task expect_epoch(int value, string what);
      #(SNAPSHOT_AGE + 20ns);
      reg_expect(ADDR_EPOCH, 16'(value), what);
    endtask

    task check_counter(int which, string what, output logic [15:0] data);
      int high;
      int low;
      reg_read(ADDR_BLOCKS_SHORT + 8'(which), data);
      high = counter_at(which, reg_ack_time - SNAPSHOT_MIN_AGE);
      low = counter_at(which, reg_ack_time - SNAPSHOT_AGE - 16 * clk_period);
      if (int'(data) < low || int'(data) > high)
        fail($sformatf("%s: register %h reads %0d, expected %0d to %0d", what,
                       ADDR_BLOCKS_SHORT + 8'(which), data, low, high));
    endtask

    task check_counters(string what);
      logic [15:0] data;
      for (int which = 0; which < 3; which++)
        check_counter(which, what, data);
    endtask

    task expect_counters(string what);
      #(SNAPSHOT_AGE + 20ns);
      check_counters(what);
    endtask

    // RESETS
    task wait_clk_cycles(int count);
      repeat (count) @(negedge vif.clk);
    endtask

    task wait_ns(realtime delay);
      #(delay);
    endtask

    function realtime away_from_clk_edges(realtime moment);
      real phase = (moment / (clk_period / 2.0)) - $floor(moment / (clk_period / 2.0));
      if (phase < 0.15 || phase > 0.85)
        return moment + 0.3 * clk_period;
      return moment;
    endfunction

    task core_reset_now();
      vif.rst_n = 1'b0;
      set_traffic(1'b0);
    endtask

    task core_reset_fall();
      realtime fall = away_from_clk_edges($realtime + clk_period * real'($urandom_range(1000, 0)) / 1000.0);
      #(fall - $realtime);
      core_reset_now();
    endtask

    // Release before edge 1, beats up to and past the first accepted edge
    task core_reset_release(int start_edge);
      @(negedge vif.clk);
      vif.rst_n = 1'b1;
      if (start_edge > 0) begin
        for (int edge_number = 1; edge_number < start_edge + BLOCK_BEATS; edge_number++) begin
          if (edge_number < start_edge)
            drive_beat(1'b0, random_beat());
          else
            drive_beat(edge_number == start_edge, random_beat());
          @(negedge vif.clk);
        end
      end
      drive_idle();

      // The core restores the latest commit at a time that the bench cannot know
      if (latest_commit != null)
        tables_state = TABLES_UNKNOWN;
    endtask

    task reg_reset_now();
      vif.reg_rst_n = 1'b0;
      latest_commit = null;
    endtask

    task reg_reset_fall();
      @(posedge vif.reg_clk);
      #(REG_PERIOD * (0.1 + 0.3 * real'($urandom_range(1000, 0)) / 1000.0));
      reg_reset_now();
    endtask

    // Reset at an offset from the edge at which reg_ack rises
    task commit_then_reset(mlse_tap_set set, bit core, int offset);
      fork
        commit(set);
        begin
          @(posedge vif.reg_ack);
          if (core) begin
            realtime fall = away_from_clk_edges($realtime + (offset + 0.5) * clk_period);
            #(fall - $realtime);
            core_reset_now();
          end else begin
            repeat (offset)
              @(posedge vif.reg_clk);
            #(REG_PERIOD * (0.1 + 0.3 * real'($urandom_range(1000, 0)) / 1000.0));
            reg_reset_now();
          end
        end
      join
    endtask

    // Release with a read held high
    task reg_reset_release_with_read(logic [7:0] address, output logic [15:0] data);
      @(negedge vif.reg_clk);
      reg_busy = 1'b1;
      vif.reg_req = 1'b1;
      vif.reg_we = 1'b0;
      vif.reg_addr = address;
      @(negedge vif.reg_clk);
      vif.reg_rst_n = 1'b1;
      for (int edge_number = 1; edge_number <= FIRST_REQUEST_EDGE + 2; edge_number++) begin
        @(negedge vif.reg_clk);
        if (edge_number == FIRST_REQUEST_EDGE + 1) begin
          data = vif.reg_rdata;
          reg_ack_time = reg_last_edge;
          if (vif.reg_ack !== 1'b1)
            fail($sformatf("register-port reset: no reg_ack after edge %0d with a held request",
                           edge_number));
        end else if (vif.reg_ack !== 1'b0)
          fail($sformatf("register-port reset: reg_ack %b after edge %0d", vif.reg_ack, edge_number));
      end
      reg_idle();
      reg_busy = 1'b0;
      reg_last_end = $realtime;
    endtask

    realtime startup_transfer;     // commit to acknowledge with idle tiles

    task start_up(mlse_tap_set set);
      wait_ns(RESET_LENGTH);
      @(negedge vif.reg_clk);
      vif.reg_rst_n = 1'b1;
      @(negedge vif.clk);
      vif.rst_n = 1'b1;
      monitor_on = 1'b1;
      wait_ns(50ns);
      write_taps(set);
      commit(set);
      wait_rebuild("first commit", startup_transfer);
      note($sformatf("first rebuild acknowledged %0.1f ns after the commit", startup_transfer / 1ns));
    endtask

    task drain(string what, int limit_cycles = 3000);
      int waited = 0;
      while ((expected.size() > 0 || received_beats > 0 || open_kind == OPEN_ACCEPTED)
             && waited < limit_cycles) begin
        @(negedge vif.clk);
        waited++;
      end
      if (expected.size() > 0)
        fail($sformatf("%s: %0d blocks missing at the output, first %s", what, expected.size(),
                       block_text(expected[0])));
    endtask

    // CASE FILES
    string case_root;

    function int count_lines(string path);
      int file;
      int count = 0;
      string line;
      file = $fopen(path, "r");
      if (file == 0)
        return -1;
      while ($fgets(line, file) > 0)
        if (line.len() > 1 && line.substr(0, 1) != "//")
          count++;
      $fclose(file);
      return count;
    endfunction

    function int info_value(string path, string key);
      int file;
      string line;
      string name;
      int value;
      file = $fopen(path, "r");
      if (file == 0)
        return -1;
      while ($fgets(line, file) > 0)
        if ($sscanf(line, "%s %d", name, value) == 2 && name == key) begin
          $fclose(file);
          return value;
        end
      $fclose(file);
      return -1;
    endfunction

    logic [15:0] case_taps[14];
    logic [255:0] case_samples[64 * 64];
    logic [15:0] case_decisions[64 * 2 * DEC_BEATS];

    task load_case(string name, string taps_file, string decisions_file,
                             output mlse_tap_set set, ref mlse_block_pair pairs[$]);
      string folder = {case_root, "/", name};
      int blocks = info_value({folder, "/info.txt"}, "blocks");
      int states = info_value({folder, "/info.txt"}, "states");
      int wrong = 0;
      set = new(name);
      pairs.delete();
      if (blocks <= 0 || blocks % 2 != 0 || blocks > 128) begin
        fail($sformatf("case %s: no usable info.txt in %s", name, folder));
        return;
      end
      if (states != mlse_pkg::STATES) begin
        fail($sformatf("case %s is for %0d states, the design has %0d", name, states, mlse_pkg::STATES));
        return;
      end
      if (count_lines({folder, "/", taps_file}) != 14
          || count_lines({folder, "/samples.hex"}) != 32 * blocks
          || count_lines({folder, "/", decisions_file}) != DEC_BEATS * blocks) begin
        fail($sformatf("case %s: files missing or of the wrong length", name));
        return;
      end
      $readmemh({folder, "/", taps_file}, case_taps);
      $readmemh({folder, "/samples.hex"}, case_samples);
      $readmemh({folder, "/", decisions_file}, case_decisions);
      for (int index = 0; index < 14; index++)
        set.set_register(index, case_taps[index]);
      for (int p = 0; p < blocks / 2; p++) begin
        mlse_block_pair pair = new();
        for (int n = 0; n < BLOCK_BEATS; n++)
          pair.beat[n] = case_samples[BLOCK_BEATS * p + n];
        for (int s = 0; s < 2; s++) begin
          bit [DATA_SYMBOLS-1:0] bits = reference_decode(set, s, pair);
          for (int m = 0; m < DEC_BEATS; m++)
            if (bits[16 * m +: 16] != case_decisions[DEC_BEATS * (2 * p + s) + m])
              wrong++;
        end
        pairs.push_back(pair);
      end
      if (wrong > 0)
        fail($sformatf("case %s: the reference decoder differs from %s in %0d beats", name,
                       decisions_file, wrong));
      else
        note($sformatf("case %s: %0d pairs, reference decoder agrees with %s", name, blocks / 2,
                       decisions_file));
    endtask

    task send_pairs(mlse_block_pair pairs[$], int gaps = 0);
      source.delete();
      foreach (pairs[p])
        source.push_back(pairs[p]);
      source_next = 0;
      pairs_started = 0;
      set_traffic(1'b1, gaps, 0, 0, pairs.size());
      while (pairs_started < pairs_to_send || generator_pair != null)
        @(negedge vif.clk);
      @(negedge vif.clk);
      set_traffic(1'b0);
      source.delete();
    endtask

    // TESTS
    function mlse_tap_set random_set(string name);
      mlse_tap_set set = new(name);
      set.randomize_channel(40, 90, 24);
      return set;
    endfunction

    function mlse_tap_set flipped_set(mlse_tap_set set, string name);
      mlse_tap_set flipped = new(name);
      for (int index = 0; index < 14; index++)
        flipped.set_register(index, set.register_value(index));
      for (int s = 0; s < 2; s++) begin
        flipped.tap_i[s][0] = (set.tap_i[s][0] == -128) ? 127 : -set.tap_i[s][0];
        flipped.tap_q[s][0] = (set.tap_q[s][0] == -128) ? 127 : -set.tap_q[s][0];
      end
      return flipped;
    endfunction

    function mlse_tap_set main_taps_only(mlse_tap_set set, string name);
      mlse_tap_set main = new(name);
      main.set_register(0, set.register_value(0));
      main.set_register(7, set.register_value(7));
      return main;
    endfunction

    task send_one_pair();
      pairs_started = 0;
      set_traffic(1'b1, 0, 0, 0, 1);
      while (pairs_started < 1 || generator_pair != null)
        @(negedge vif.clk);
      @(negedge vif.clk);
      set_traffic(1'b0);
    endtask

    task write_main_taps(mlse_tap_set set);
      reg_write(tap_address(0), set.register_value(0));
      reg_write(tap_address(7), set.register_value(7));
    endtask

    task wait_blocks_checked(int count, string what, int limit_cycles = 4000);
      int target = blocks_checked + count;
      int waited = 0;
      while (blocks_checked < target && waited < limit_cycles) begin
        @(negedge vif.clk);
        waited++;
      end
      if (blocks_checked < target)
        fail($sformatf("%s: only %0d of %0d blocks decoded in %0d cycles", what,
                       count - (target - blocks_checked), count, limit_cycles));
    endtask

    // SUSTAINED WORKLOAD
    task test_workload();
      int periods = 24;
      int pairs = periods + 8;
      longint latency[2][64];
      longint first;
      longint last;
      real figure;
      mlse_tap_set set = random_set("workload");
      channel = set;
      noise = 8;
      start_up(set);

      // One more round of tiles follows the measured periods, so that the figure covers only
      // blocks that share their tile with a following block. The latency rule holds for all.
      pairs_started = 0;
      set_traffic(1'b1, 0, 0, 0, pairs);
      while (pairs_started < pairs || generator_pair != null)
        @(negedge vif.clk);
      @(negedge vif.clk);
      set_traffic(1'b0);
      drain("workload");

      for (int p = 0; p < pairs; p++) begin
        if (!start_cycle_of.exists(p) || !dec_start_of.exists(2 * p) || !dec_start_of.exists(2 * p + 1)) begin
          fail($sformatf("workload: pair %0d has no start or no decisions", p));
          return;
        end
        if (p > 0 && start_cycle_of[p] - start_cycle_of[p - 1] != BLOCK_BEATS)
          fail($sformatf("workload: bench sent pair %0d %0d cycles after the previous one", p,
                         start_cycle_of[p] - start_cycle_of[p - 1]));
        for (int s = 0; s < 2; s++)
          latency[s][p] = dec_start_of[2 * p + s] - start_cycle_of[p];
      end

      first = dec_start_of[0];
      last = dec_start_of[2 * (periods - 1)];
      figure = 1024.0 * (periods - 1) / real'(last - first);
      $display("FIGURE symbols_per_cycle %0.6f", figure);
      note($sformatf("latency from smp_start to dec_start: stream 0 %0d, stream 1 %0d cycles",
                     latency[0][0], latency[1][0]));

      for (int s = 0; s < 2; s++) begin
        string text = "";
        for (int p = 0; p < pairs; p++)
          text = {text, $sformatf(" %0d", latency[s][p])};
        note($sformatf("stream %0d latencies:%s", s, text));
      end

      // Interface specification, Decision output: the same latency for every block of a stream
      for (int s = 0; s < 2; s++)
        for (int p = 1; p < pairs; p++)
          if (latency[s][p] != latency[s][0])
            fail($sformatf("workload: stream %0d latency %0d cycles at pair %0d, %0d at pair 0%s",
                           s, latency[s][p], p, latency[s][0], (p >= periods) ? " (last round)" : ""));
    endtask

    // RANDOM TRAFFIC
    task test_traffic();
      int phase_gaps[4] = '{0, 15, 40, 5};
      mlse_tap_set set = random_set("traffic");
      channel = set;
      noise = 12;
      start_up(set);

      for (int phase = 0; phase < 4; phase++) begin
        set_traffic(1'b1, phase_gaps[phase], (phase == 0) ? 0 : 12, (phase == 0) ? 0 : 20);
        for (int read = 0; read < 3; read++) begin
          wait_ns(300ns + 1ns * $urandom_range(400, 0));
          check_counters($sformatf("traffic phase %0d", phase));
        end
      end
      stop_traffic_between_blocks();

      // Consecutive starts, start without valid, stray beat
      @(negedge vif.clk);
      for (int n = 0; n < 4; n++) begin
        drive_beat(1'b1, random_beat());
        @(negedge vif.clk);
      end
      for (int n = 1; n < BLOCK_BEATS; n++) begin
        drive_beat(1'b0, random_beat());
        @(negedge vif.clk);
      end
      vif.smp_valid = 1'b0;
      vif.smp_start = 1'b1;
      @(negedge vif.clk);
      drive_beat(1'b0, random_beat());
      @(negedge vif.clk);
      drive_idle();

      drain("traffic", 4000);
      expect_counters("after traffic");
      if (counter_value[SHORT] == 0 || counter_value[STRAY] == 0)
        fail("traffic: the run made no truncated block or no stray beat");
      note($sformatf("traffic: BLOCKS_SHORT %0d, BEATS_STRAY %0d", counter_value[SHORT],
                     counter_value[STRAY]));
    endtask

    // CASES FROM THE REFERENCE MODEL
    task test_cases();
      string names[4] = '{"random", "maxtaps", "zerotaps", "noisy"};
      mlse_tap_set set;
      mlse_block_pair pairs[$];
      realtime took;
      for (int n = 0; n < 4; n++) begin
        load_case(names[n], "taps.hex", "decisions.hex", set, pairs);
        if (pairs.size() == 0)
          return;
        if (n == 0)
          start_up(set);
        else begin
          write_taps(set);
          commit(set);
          wait_rebuild({"case ", names[n]}, took);
        end
        send_pairs(pairs);
      end
      drain("cases");
      send_shifted_pairs(pairs);
    endtask

    // PAIRS OFF THE SLOT FRAME
    // A one-cycle gap before every pair for tiles 0 and 1 starts its forward pass one cycle later
    // against the previous pass in those tiles than at full rate, so it meets the survivor port's
    // slot frame at another phase. The pairs run on until tiles 0 and 1 have taken two of them.
    localparam int SHIFTED_ROUNDS = 2;

    task send_shifted_pairs(mlse_block_pair pairs[$]);
      int first = pairs_accepted;
      int count = (TILE_PAIRS - first % TILE_PAIRS) % TILE_PAIRS + (SHIFTED_ROUNDS - 1) * TILE_PAIRS + 1;
      longint reference[2];
      longint latency;

      @(negedge vif.clk);
      for (int n = 0; n < count; n++) begin
        if ((first + n) % TILE_PAIRS == 0) begin
          drive_idle();
          @(negedge vif.clk);
        end
        send_pair_now(pairs[n % pairs.size()]);
      end
      drain("pairs off the slot frame");

      // Specification, Survivor RAM port schedule: ready 719 cycles after the last beat
      for (int s = 0; s < 2; s++)
        reference[s] = dec_start_of.exists(s) ? dec_start_of[s] - start_cycle_of[0] : -1;
      for (int p = 0; p < pairs_accepted; p++)
        for (int s = 0; s < 2; s++) begin
          if (!dec_start_of.exists(2 * p + s)) begin
            fail($sformatf("pair %0d stream %0d has no decisions", p, s));
            continue;
          end
          latency = dec_start_of[2 * p + s] - start_cycle_of[p];
          if (latency != reference[s])
            fail($sformatf("pair %0d stream %0d for tile %0d leaves %0d cycles after its start, pair 0 after %0d%s",
                           p, s, 2 * (p % TILE_PAIRS) + s, latency, reference[s],
                           (p >= first) ? " (off the slot frame)" : ""));
        end
      note($sformatf("%0d pairs off the slot frame, latency %0d and %0d cycles", count, reference[0],
                     reference[1]));
    endtask

    // TABLE CHANGES BETWEEN BACK-TO-BACK BLOCKS
    task test_tapchange();
      mlse_tap_set sets[3];
      mlse_block_pair pairs[$];
      mlse_block_pair pairs_b[$];
      realtime took;
      load_case("tapchange", "taps.hex", "decisions.hex", sets[0], pairs);
      load_case("tapchange", "taps_b.hex", "decisions_b.hex", sets[1], pairs_b);
      if (pairs.size() == 0 || pairs_b.size() == 0)
        return;
      sets[0].name = "tapchange A";
      sets[1].name = "tapchange B";
      sets[2] = random_set("random");
      start_up(sets[0]);

      foreach (pairs[p])
        source.push_back(pairs[p]);
      source_next = 0;
      set_traffic(1'b1);
      for (int change = 1; change <= 12; change++) begin
        mlse_tap_set next = sets[change % 3];
        int target = int'($urandom_range(BLOCK_BEATS - 1, 40));
        gap_percent = (change % 4 == 3) ? 30 : 0;
        write_taps(next);

        // The COMMIT write is acknowledged about 25 cycles after it starts, near the next block start
        while (generator_beat != target)
          @(negedge vif.clk);
        commit(next);
        wait_rebuild($sformatf("table change %0d", change), took);
        wait_ns(1ns * $urandom_range(300, 0));
      end
      stop_traffic_between_blocks();
      source.delete();
      drain("tapchange");
      test_loads_at_block_starts(sets[2]);
    endtask

    // TABLE LOADS AT BLOCK STARTS
    // Called at a falling clk edge, so the first beat is taken at the next rising edge
    task send_pair_now(mlse_block_pair pair);
      for (int n = 0; n < BLOCK_BEATS; n++) begin
        drive_beat(n == 0, pair.beat[n]);
        @(negedge vif.clk);
      end
      drive_idle();
    endtask

    // COMMIT write offset cycles after the first beat
    task commit_after_first_beat(mlse_tap_set set, mlse_block_pair pair, int offset);
      realtime write_edge;
      realtime first_edge;
      realtime beat_edge;
      int reg_waits = 1;
      real measured;

      // A transfer that starts after falling reg_clk edge k - 1 raises reg_req at edge k and
      // writes at the second rising edge after it.
      @(negedge vif.reg_clk);
      while ((reg_waits + 1.5) * REG_PERIOD - offset * clk_period < 2 * clk_period)
        reg_waits++;
      write_edge = $realtime + (reg_waits + 1.5) * REG_PERIOD;
      first_edge = write_edge - offset * clk_period;
      fork
        begin
          @(negedge vif.clk);
          while ($realtime + clk_period < first_edge)
            @(negedge vif.clk);
          beat_edge = $realtime + clk_period / 2.0;
          send_pair_now(pair);
        end
        begin
          repeat (reg_waits - 1)
            @(negedge vif.reg_clk);
          commit(set);
        end
      join

      measured = (reg_ack_time - beat_edge) / clk_period;
      if (measured < offset - 1.0 || measured > offset + 1.0)
        fail($sformatf("bench: COMMIT written %0.1f cycles after the first beat, %0d intended",
                       measured, offset));
    endtask

    // A pair is used only if every load cut short between the two sets, in either direction,
    // decodes differently from both whole sets in both streams.
    function bit tells_partial_loads(mlse_tap_set sets[2], mlse_block_pair pair);
      for (int s = 0; s < 2; s++) begin
        mlse_tables tables[2];
        bit [DATA_SYMBOLS-1:0] whole[2];
        for (int n = 0; n < 2; n++) begin
          tables[n] = new();
          tables[n].build(sets[n], s);
          whole[n] = decode_tables(tables[n], s, pair);
        end
        if (whole[0] == whole[1])
          return 1'b0;
        for (int n = 0; n < 2; n++)
          for (int count = 1; count < TABLE_ENTRIES; count++) begin
            bit [DATA_SYMBOLS-1:0] bits = decode_tables(tables[n].mixed(tables[1 - n], count), s, pair);
            if (bits == whole[0] || bits == whole[1])
              return 1'b0;
          end
      end
      return 1'b1;
    endfunction

    // Offsets of the COMMIT write after the first beat at the default clk period. The load then
    // reaches the tiles while the pair's first sample enters them, so that a set would be taken
    // before entry 11 is written.
    localparam int LOAD_FIRST_OFFSET = 42;
    localparam int LOAD_STEP = 5;
    localparam int LOAD_OFFSETS = 3;

    task test_loads_at_block_starts(mlse_tap_set base);
      mlse_tap_set sets[2];
      mlse_block_pair pairs[$];
      int changed[4] = '{0, M + 1, 7, 8 + M};   // taps 0 and M + 1 of both streams
      realtime took;

      // Two sets that differ in every entry, T1 through tap 0 and T2 through tap M + 1
      sets[0] = new("load X");
      sets[1] = new("load Y");
      for (int index = 0; index < 14; index++) begin
        sets[0].set_register(index, base.register_value(index));
        sets[1].set_register(index, base.register_value(index));
      end
      for (int s = 0; s < 2; s++) begin
        sets[1].tap_i[s][0] = (base.tap_i[s][0] > 0) ? base.tap_i[s][0] - 70 : base.tap_i[s][0] + 70;
        sets[1].tap_q[s][0] = -base.tap_q[s][0] / 2;
        sets[1].tap_i[s][M + 1] = (base.tap_i[s][M + 1] > 0) ? base.tap_i[s][M + 1] - 30 : base.tap_i[s][M + 1] + 30;
        sets[1].tap_q[s][M + 1] = (base.tap_q[s][M + 1] > 0) ? base.tap_q[s][M + 1] - 30 : base.tap_q[s][M + 1] + 30;
      end

      for (int attempt = 0; attempt < 40 && pairs.size() < 4; attempt++) begin
        mlse_block_pair pair = new();
        pair.make(sets[attempt % 2], 24);
        if (tells_partial_loads(sets, pair))
          pairs.push_back(pair);
      end
      if (pairs.size() == 0) begin
        fail("bench: no pair tells a partial load from both table sets");
        return;
      end
      note($sformatf("loads at block starts: %0d pairs, COMMIT %0d to %0d cycles after the first beat",
                     pairs.size(), LOAD_FIRST_OFFSET, LOAD_FIRST_OFFSET + LOAD_STEP * (LOAD_OFFSETS - 1)));

      // Each offset in every tile pair, one lone pair a rebuild
      write_taps(sets[0]);
      commit(sets[0]);
      wait_rebuild("load X", took);
      for (int round = 0; round < 8 * LOAD_OFFSETS; round++) begin
        mlse_tap_set next = sets[(round + 1) % 2];
        int offset = LOAD_FIRST_OFFSET + LOAD_STEP * (round / 8);
        foreach (changed[c])
          reg_write(tap_address(changed[c]), next.register_value(changed[c]));
        commit_after_first_beat(next, pairs[round % pairs.size()], offset);
        wait_rebuild($sformatf("load %0d cycles after a first beat", offset), took);
      end
      drain("loads at block starts");
    endtask

    // REGISTER PORT
    task test_registers();
      logic [15:0] data;
      logic [15:0] values[14];
      logic [15:0] patterns[3] = '{16'hFFFF, 16'h0000, 16'hA55A};
      mlse_tap_set sets[5];
      mlse_block_pair pairs[$];
      mlse_block_pair pair;
      realtime took;
      int epoch;

      // Reset values
      wait_ns(RESET_LENGTH);
      @(negedge vif.reg_clk);
      vif.reg_rst_n = 1'b1;
      @(negedge vif.clk);
      vif.rst_n = 1'b1;
      monitor_on = 1'b1;
      wait_ns(300ns);
      for (int address = 0; address <= ADDR_BLOCKS_DROPPED; address++)
        reg_expect(8'(address), 16'h0000, "value after both resets");

      // Tap register bits
      for (int p = 0; p < 3; p++) begin
        for (int index = 0; index < 14; index++)
          reg_write(tap_address(index), patterns[p] ^ 16'(index * 16'h1111));
        for (int index = 0; index < 14; index++)
          reg_expect(tap_address(index), patterns[p] ^ 16'(index * 16'h1111), "tap register");
      end
      for (int index = 0; index < 14; index++) begin
        values[index] = 16'($urandom);
        reg_write(tap_address(index), values[index]);
      end

      // Unlisted and read-only addresses
      for (int address = 0; address < 256; address++)
        if (address == 8'h07 || address == 8'h0F || address >= 8'h11)
          reg_write(8'(address), 16'hFFFF);
      for (int address = 0; address < 256; address++)
        if (address == 8'h07 || address == 8'h0F || address >= 8'h10)
          reg_expect(8'(address), 16'h0000, "unlisted or read-only address after a write");
      for (int index = 0; index < 14; index++)
        reg_expect(tap_address(index), values[index], "tap register after writes elsewhere");

      // COMMIT without bit 0
      reg_write(ADDR_COMMIT, 16'hFFFE);
      wait_ns(600ns);
      reg_expect(ADDR_STATUS, 16'h0000, "STATUS after COMMIT with bit 0 clear");
      reg_expect(ADDR_EPOCH, 16'h0000, "EPOCH after COMMIT with bit 0 clear");

      // Tap writes during the first rebuild
      sets[0] = random_set("first");
      write_taps(sets[0]);
      commit(sets[0]);
      read_status(data);
      if (data[0] !== 1'b1)
        fail($sformatf("STATUS %h right after a commit, bit 0 should be high", data));
      sets[1] = random_set("written during the rebuild");
      write_taps(sets[1]);
      wait_rebuild("first commit", took);
      expect_epoch(1, "EPOCH after the first rebuild");
      expect_taps(sets[1], "tap registers after a write during the rebuild");
      reg_expect(ADDR_COMMIT, 16'h0000, "COMMIT reads 0");

      // Tables of the first commit
      channel = sets[0];
      pair = new();
      pair.make(channel, 10);
      pairs.push_back(pair);
      send_pairs(pairs);
      wait_blocks_checked(2, "tables of the first commit");

      // Commits in quick succession under full-rate traffic. A rebuild then waits for a block start
      // in every tile, at least 7 block periods, so the second commit waits and the third replaces it.
      sets[2] = random_set("second");
      write_taps(sets[2]);
      set_traffic(1'b1);
      wait_clk_cycles(300);
      commit(sets[2]);
      sets[4] = flipped_set(sets[2], "fourth");
      sets[3] = flipped_set(sets[2], "third");
      sets[3].set_register(7, sets[2].register_value(7));
      reg_write(tap_address(0), sets[3].register_value(0));
      commit(sets[3]);
      reg_write(tap_address(7), sets[4].register_value(7));
      commit(sets[4]);
      write_taps(sets[1]);
      wait_rebuild("commits in quick succession", took);
      expect_epoch(3, "EPOCH after three commits of which the newest replaced the waiting one");
      wait_clk_cycles(200);
      stop_traffic_between_blocks();
      drain("commits in quick succession");

      // Back-to-back requests
      for (int index = 0; index < 14; index++)
        reg_write(tap_address(index), 16'(index * 16'h0101));
      for (int index = 0; index < 14; index++)
        reg_expect(tap_address(index), 16'(index * 16'h0101), "tap register after back-to-back writes");

      drain("registers");
      check_counters("registers");
      check_snapshot_age();
    endtask

    // SNAPSHOT AGE
    // A stray beat in every cycle makes BEATS_STRAY count clk edges, so each read dates its
    // snapshot. Reads 50 ns apart step through every reg_clk cycle of the 60 ns snapshot handshake.
    localparam int AGE_READS = 12;

    function realtime counter_reached(int which, int value);
      for (int n = counter_time.size() - 1; n >= 0; n--)
        if (counter_which[n] == which && counter_history[n] <= value)
          return counter_time[n];
      return 0;
    endfunction

    task check_snapshot_age();
      logic [15:0] data;
      logic [15:0] first;
      realtime age;
      realtime youngest = 1s;
      realtime oldest = 0;
      bit streaming = 1'b1;

      fork
        begin
          @(negedge vif.clk);
          while (streaming) begin
            drive_beat(1'b0, random_beat());
            @(negedge vif.clk);
          end
          drive_idle();
        end
        begin
          wait_ns(SNAPSHOT_AGE + 50ns);
          for (int read = 0; read < AGE_READS; read++) begin
            @(negedge vif.reg_clk);
            check_counter(STRAY, "snapshot age", data);
            age = reg_ack_time - counter_reached(STRAY, int'(data));
            youngest = (age < youngest) ? age : youngest;
            oldest = (age > oldest) ? age : oldest;
            if (read == 0)
              first = data;
          end
          streaming = 1'b0;
          if (data == first)
            fail("bench: BEATS_STRAY did not move while the stray beats ran");
        end
      join
      note($sformatf("snapshot age at reg_ack: %0d reads, %0.1f to %0.1f ns by the counter model",
                     AGE_READS, youngest / 1ns, oldest / 1ns));
    endtask

    // CORE RESET ALONE
    // The reset at the end of a traceback falls TRACE_LEAD - round cycles before the ninth pair
    // would leave. At the default clk period the middle round cuts the traceback between its
    // last two survivor words.
    localparam int TRACE_LEAD = 37;
    localparam int TRACE_ROUNDS = 11;

    task test_reset_core();
      logic [15:0] status;
      logic [15:0] data;
      realtime took;
      realtime transfer;
      realtime fall;
      mlse_tap_set sets[2];
      int steps;
      int step_cycles;
      int counts_before[3];
      logic [15:0] epoch_before;

      sets[0] = random_set("reset A");
      sets[1] = flipped_set(sets[0], "reset B");
      channel = sets[0];
      noise = 10;
      start_up(sets[0]);
      write_taps(sets[1]);
      commit(sets[1]);
      wait_rebuild("commit before resets", transfer);
      set_traffic(1'b1, 10, 5, 10);

      // Mid-traffic resets, start beat at edge 8 or 7
      for (int round = 0; round < 4; round++) begin
        bit long_reset = (round == 1);
        int start_edge = (round % 2 == 0) ? FIRST_ACCEPTED_EDGE : FIRST_ACCEPTED_EDGE - 1;
        wait_clk_cycles(300 + int'($urandom_range(600, 0)));
        reg_read(ADDR_EPOCH, epoch_before);
        core_reset_fall();
        fall = $realtime;
        for (int which = 0; which < 3; which++)
          counts_before[which] = counter_at(which, fall);

        if (long_reset) begin
          // Status from before the reset
          wait_ns(RESET_LENGTH);
          read_status(status);
          if (status[1] !== 1'b1 || status[2] !== 1'b0)
            fail($sformatf("STATUS %h while the core is in reset", status));
          reg_expect(ADDR_EPOCH, epoch_before, "EPOCH while the core is in reset");
          for (int which = 0; which < 3; which++) begin
            reg_read(ADDR_BLOCKS_SHORT + 8'(which), data);
            if (int'(data) > counts_before[which]
                || int'(data) < counter_at(which, fall - SNAPSHOT_AGE - 16 * clk_period))
              fail($sformatf("counter %h reads %0d in reset, %0d before the reset",
                             ADDR_BLOCKS_SHORT + 8'(which), data, counts_before[which]));
          end
          wait_ns(100ns);
        end else
          wait_ns(fall + RESET_LENGTH - $realtime);

        // First accepted beat, and a read in the first register cycle after the release
        fork
          core_reset_release(start_edge);
          begin
            @(posedge vif.rst_n);
            read_status(status);
            if (status[2] !== 1'b0)
              fail($sformatf("STATUS %h in the first cycle after a core reset", status));
          end
        join
        wait_rebuild($sformatf("core reset %0d", round), took);
        #(SNAPSHOT_AGE + 20ns);
        reg_read(ADDR_EPOCH, data);
        if (data != 16'h0001 && data != 16'h0002)
          fail($sformatf("EPOCH %0d after the core restored its tables", data));
        check_counters($sformatf("after core reset %0d", round));
        if (start_edge == FIRST_ACCEPTED_EDGE && counter_value[DROPPED] != 1)
          fail("bench: the start at the first accepted edge was not counted as dropped");
        expect_taps(sets[1], "tap registers after a core reset");
        set_traffic(1'b1, 10, 5, 10);
        wait_blocks_checked(2, $sformatf("after core reset %0d", round));
      end

      // Core reset in each cycle of a commit transfer
      stop_traffic_between_blocks();
      drain("before the commit offsets");
      step_cycles = 3;
      steps = int'($ceil((transfer + 40ns) / clk_period / step_cycles));
      note($sformatf("idle commit transfer %0.1f ns, core reset offsets 0 to %0d cycles in steps of %0d",
                     transfer / 1ns, steps * step_cycles, step_cycles));
      for (int step = 0; step <= steps + 2; step++) begin
        mlse_tap_set next = sets[step % 2];
        int offset = step * step_cycles;
        write_main_taps(next);

        // The last two commits meet busy tiles, so their transfers wait for block starts
        if (step > steps) begin
          set_traffic(1'b1);
          wait_clk_cycles(200);
          offset = int'($urandom_range(450, 0));
        end
        commit_then_reset(next, 1'b1, offset);
        wait_ns(RESET_LENGTH);
        core_reset_release(0);
        wait_rebuild($sformatf("core reset %0d cycles into a commit", offset), took);
        send_one_pair();
        wait_blocks_checked(2, $sformatf("core reset %0d cycles into a commit", offset));
        reg_read(ADDR_EPOCH, data);
        if (data != 16'h0001 && data != 16'h0002)
          fail($sformatf("EPOCH %0d after a core reset %0d cycles into a commit", data, offset));
      end

      // Core reset at the end of a traceback. The ninth pair after a reset reaches tiles 0 and 1
      // again, and its first pair shows whatever the previous reset left in those tiles.
      drain("before the traceback offsets");
      core_reset_fall();
      wait_ns(RESET_LENGTH);
      core_reset_release(0);
      wait_rebuild("core reset before the traceback offsets", took);
      for (int round = 0; round < TRACE_ROUNDS; round++) begin
        int checked = blocks_checked;
        int first_pair = pairs_accepted;
        int waited = 0;
        longint latency;
        longint fall_cycle;
        pairs_started = 0;
        set_traffic(1'b1, 0, 0, 0, 9);
        while (!dec_start_of.exists(2 * first_pair) && waited < 2000) begin
          @(negedge vif.clk);
          waited++;
        end
        if (pairs_accepted < first_pair + 9 || !dec_start_of.exists(2 * first_pair)) begin
          fail($sformatf("traceback offset %0d: nine pairs not accepted or pair %0d not out", round,
                         first_pair));
          break;
        end
        latency = dec_start_of[2 * first_pair] - start_cycle_of[first_pair];
        fall_cycle = start_cycle_of[first_pair + 8] + latency - TRACE_LEAD + round;
        while (cycle < fall_cycle)
          @(negedge vif.clk);
        if (blocks_checked < checked + 2)
          fail($sformatf("traceback offset %0d: pair %0d not decoded %0d cycles after its start",
                         round, first_pair, cycle - start_cycle_of[first_pair]));
        core_reset_now();
        wait_ns(RESET_LENGTH);
        core_reset_release(0);
        wait_rebuild($sformatf("core reset at traceback offset %0d", round), took);
      end

      // Uncommitted tap writes before a core reset. Its first pair also checks the last
      // traceback offset.
      write_taps(sets[0]);
      core_reset_fall();
      wait_ns(RESET_LENGTH);
      core_reset_release(0);
      wait_rebuild("core reset after uncommitted tap writes", took);
      expect_taps(sets[0], "tap registers after a core reset");
      set_traffic(1'b1, 5);
      wait_blocks_checked(4, "core reset after uncommitted tap writes");
      stop_traffic_between_blocks();
      drain("reset_core");
    endtask

    // REGISTER-PORT RESET ALONE
    task test_reset_reg();
      logic [15:0] status;
      logic [15:0] data;
      realtime took;
      realtime transfer;
      mlse_tap_set sets[2];
      mlse_tap_set main_sets[2];
      mlse_tap_set zero = new("cleared");
      mlse_tap_set active;
      int epoch = 1;
      int cycles;

      sets[0] = random_set("register reset A");
      sets[1] = random_set("register reset B");
      channel = sets[0];
      noise = 10;
      start_up(sets[0]);
      transfer = startup_transfer;
      active = sets[0];
      set_traffic(1'b1, 10, 5, 10);

      // Mid-traffic resets
      for (int round = 0; round < 3; round++) begin
        logic [7:0] address = (round == 0) ? ADDR_EPOCH : (round == 1) ? ADDR_STATUS : 8'h00;
        wait_ns(200ns + 1ns * $urandom_range(400, 0));
        reg_reset_fall();
        wait_ns(RESET_LENGTH);
        reg_reset_release_with_read(address, data);
        if (address == ADDR_EPOCH && data !== 16'(epoch))
          fail($sformatf("EPOCH %h at the first request after a register-port reset", data));
        if (address == ADDR_STATUS && data !== 16'h0004)
          fail($sformatf("STATUS %h at the first request after a register-port reset", data));
        if (address == 8'h00 && data !== 16'h0000)
          fail($sformatf("TAP_S0_0 %h at the first request after a register-port reset", data));
        expect_taps(zero, "tap registers after a register-port reset");
        check_counters("after a register-port reset");
      end
      expect_epoch(epoch, "EPOCH after register-port resets");

      // Register-port reset in each cycle of a commit transfer
      write_taps(sets[1]);
      commit(sets[1]);
      wait_rebuild("commit before the offsets", took);
      active = sets[1];
      epoch++;
      stop_traffic_between_blocks();
      drain("before the commit offsets");
      cycles = int'($ceil(transfer / REG_PERIOD)) + 3;
      note($sformatf("idle commit transfer %0.1f ns, register-port reset offsets 0 to %0d cycles",
                     transfer / 1ns, cycles));
      main_sets[0] = main_taps_only(sets[0], "main taps A");
      main_sets[1] = flipped_set(main_sets[0], "main taps B");
      for (int step = 0; step <= cycles + 2; step++) begin
        mlse_tap_set next = (active == main_sets[0]) ? main_sets[1] : main_sets[0];
        int offset = step;
        realtime settle = transfer + 300ns;

        // Every register-port reset clears the taps, so two writes make the next set
        if (step == 0)
          write_taps(next);
        else
          write_main_taps(next);

        // The last two rounds meet busy tiles, whose rebuild waits for block starts. A second
        // commit then waits behind it, and the reset must clear that one alone.
        if (step > cycles) begin
          set_traffic(1'b1);
          wait_clk_cycles(200);
          commit(next);
          write_main_taps(active);
          offset = int'($urandom_range(20, 0));
          settle = 1us;
          commit_then_reset(active, 1'b0, offset);
        end else
          commit_then_reset(next, 1'b0, offset);
        wait_ns(RESET_LENGTH);
        reg_reset_release_with_read(ADDR_STATUS, status);
        wait_ns(settle);
        read_status(status);
        if (status !== 16'h0004)
          fail($sformatf("STATUS %h after a register-port reset %0d cycles into a commit", status,
                         offset));
        #(SNAPSHOT_AGE + 20ns);
        reg_read(ADDR_EPOCH, data);
        if (step > cycles && int'(data) != epoch + 1)
          fail($sformatf("EPOCH %0d after a register-port reset with a commit waiting, expected %0d",
                         data, epoch + 1));
        if (int'(data) == epoch + 1) begin
          epoch++;
          active = next;
        end else if (int'(data) != epoch)
          fail($sformatf("EPOCH %0d after a register-port reset %0d cycles into a commit, expected %0d or %0d",
                         data, offset, epoch, epoch + 1));
        collapse_candidates(active);
        note($sformatf("register-port reset %0d cycles into a commit: tables %s", offset, active.name));
        if (step > cycles)
          stop_traffic_between_blocks();
        send_one_pair();
      end
      wait_blocks_checked(0, "register-port reset offsets");
      drain("register-port reset offsets");

      // Core reset after a register-port reset
      stop_traffic_between_blocks();
      reg_reset_fall();
      wait_ns(RESET_LENGTH);
      vif.reg_rst_n = 1'b1;
      wait_ns(50ns);
      core_reset_fall();
      wait_ns(RESET_LENGTH);
      core_reset_release(FIRST_ACCEPTED_EDGE);
      send_when_invalid = 1'b1;
      set_traffic(1'b1, 10);
      for (int poll = 0; poll < 10; poll++) begin
        wait_ns(150ns);
        read_status(status);
        if (status[2] !== 1'b0 || status[0] !== 1'b0)
          fail($sformatf("STATUS %h after a core reset that follows a register-port reset", status));
      end
      stop_traffic_between_blocks();
      send_when_invalid = 1'b0;
      if (counter_value[DROPPED] < 2)
        fail("bench: too few blocks were sent while the tables were invalid");
      expect_counters("blocks while the tables are invalid");
      expect_epoch(0, "EPOCH after a core reset that follows a register-port reset");
      write_taps(sets[0]);
      commit(sets[0]);
      wait_rebuild("commit after both resets", took);
      expect_epoch(1, "EPOCH after the commit");
      set_traffic(1'b1, 10);
      wait_blocks_checked(4, "after the commit");
      stop_traffic_between_blocks();
      drain("reset_reg");
    endtask

    // BOTH RESETS
    task test_reset_both();
      logic [15:0] status;
      logic [15:0] data;
      realtime took;
      realtime fall;
      mlse_tap_set zero = new("cleared");
      mlse_tap_set set;

      set = random_set("both resets 0");
      channel = set;
      noise = 10;
      start_up(set);
      set_traffic(1'b1, 10, 5, 10);

      for (int round = 0; round < 3; round++) begin
        wait_clk_cycles(400 + int'($urandom_range(500, 0)));

        // Both at once
        @(posedge vif.reg_clk);
        fall = away_from_clk_edges($realtime + 2.5ns + 1ps * $urandom_range(5000, 0));
        #(fall - $realtime);
        vif.rst_n = 1'b0;
        vif.reg_rst_n = 1'b0;
        latest_commit = null;
        set_traffic(1'b0);
        wait_ns(RESET_LENGTH);

        // Release together, register port first, or core first
        if (round == 1) begin
          reg_reset_release_with_read(8'h00, data);
          if (data !== 16'h0000)
            fail($sformatf("TAP_S0_0 %h at the first request after both resets", data));
          wait_ns(50ns);
          read_status(status);
          if (status[1] !== 1'b1 || status[2] !== 1'b0)
            fail($sformatf("STATUS %h with only the core in reset", status));
          wait_ns(50ns);
          core_reset_release(FIRST_ACCEPTED_EDGE - 1);
        end else if (round == 2) begin
          core_reset_release(FIRST_ACCEPTED_EDGE);
          wait_ns(100ns);
          reg_reset_release_with_read(ADDR_STATUS, status);
          if (status[2] !== 1'b0)
            fail($sformatf("STATUS %h in the first request after both resets", status));
        end else
          fork
            core_reset_release(FIRST_ACCEPTED_EDGE);
            reg_reset_release_with_read(ADDR_EPOCH, data);
          join

        // Dropped blocks until a commit
        send_when_invalid = 1'b1;
        set_traffic(1'b1, 10, 5, 10);
        for (int poll = 0; poll < 8; poll++) begin
          wait_ns(150ns);
          read_status(status);
          if (status[2] !== 1'b0 || status[0] !== 1'b0)
            fail($sformatf("STATUS %h after both resets, before a commit", status));
        end
        stop_traffic_between_blocks();
        send_when_invalid = 1'b0;
        expect_counters($sformatf("after both resets %0d", round));
        reg_expect(ADDR_EPOCH, 16'h0000, "EPOCH after both resets");
        expect_taps(zero, "tap registers after both resets");

        set = random_set($sformatf("both resets %0d", round + 1));
        write_taps(set);
        commit(set);
        wait_rebuild($sformatf("commit after both resets %0d", round), took);
        expect_epoch(1, "EPOCH after the first commit after both resets");
        set_traffic(1'b1, 10, 5, 10);
        wait_blocks_checked(2, $sformatf("after both resets %0d", round));
      end
      stop_traffic_between_blocks();
      drain("reset_both");
    endtask

    // STATUS AFTER A CORE RESET
    // Reads that follow each other directly are taken every third reg_clk edge. The releases step
    // through that read period, 0.88 clk periods apart at the default period.
    localparam int STATUS_ROUNDS = 30;
    localparam int SNAPSHOT_WORDS = 4;
    localparam realtime READ_PERIOD = 3 * REG_PERIOD;
    localparam realtime LEVEL_LAG = 30ns;
    localparam realtime EDGE_MARGIN = 60ps;

    realtime status_fall_time;     // -1 until rst_n falls in the current round
    realtime status_release_time;  // -1 until rst_n rises again
    realtime status_first_take;    // edge that took the first read of the round
    realtime rise_low;             // bit 1 rose after the last read of it low and by the first read high
    realtime rise_high;
    realtime fall_low;             // bit 1 fell after the last read of it high and by the first read low
    realtime fall_high;

    function string snapshot_name(int which);
      case (which)
        0: return "EPOCH";
        1: return "BLOCKS_SHORT";
        2: return "BEATS_STRAY";
        default: return "BLOCKS_DROPPED";
      endcase
    endfunction

    function bit core_held(realtime moment);
      return status_fall_time >= 0 && moment > status_fall_time
             && (status_release_time < 0 || moment < status_release_time);
    endfunction

    // Moves a reset edge off both clocks' edges, later for a positive step and earlier for a negative one
    function realtime clear_of_edges(realtime moment, realtime step);
      realtime half_clk = clk_period / 2.0;
      realtime half_reg = REG_PERIOD / 2.0;
      repeat (8) begin
        realtime from_clk = moment - half_clk * $floor(moment / half_clk);
        realtime from_reg = (moment - reg_last_edge)
                            - half_reg * $floor((moment - reg_last_edge) / half_reg);
        if (from_clk >= EDGE_MARGIN && from_clk <= half_clk - EDGE_MARGIN
            && from_reg >= EDGE_MARGIN && from_reg <= half_reg - EDGE_MARGIN)
          break;
        moment += step;
      end
      return moment;
    endfunction

    // Called at a falling clk edge
    task send_beats(int count, bit start);
      for (int n = 0; n < count; n++) begin
        drive_beat(start && n == 0, random_beat());
        @(negedge vif.clk);
      end
      drive_idle();
    endtask

    task status_reset_pulse(realtime length, realtime offset);
      realtime release_time;
      realtime fall;
      while (status_first_take < 0)
        @(posedge vif.reg_clk);
      release_time = status_first_take + offset;
      while (release_time - length < $realtime + 20ns)
        release_time += READ_PERIOD;
      release_time = clear_of_edges(release_time, 2 * EDGE_MARGIN);
      fall = clear_of_edges(release_time - length, -2 * EDGE_MARGIN);
      #(fall - $realtime);
      status_fall_time = $realtime;
      core_reset_now();
      #(release_time - $realtime);
      vif.rst_n = 1'b1;
      status_release_time = $realtime;
      if (latest_commit != null)
        tables_state = TABLES_UNKNOWN;
    endtask

    task status_poll(int round, bit restore, logic [15:0] previous[SNAPSHOT_WORDS]);
      logic [15:0] status;
      logic [15:0] data;
      realtime take;
      realtime low_seen;
      realtime last_low = -1;
      realtime last_high = -1;
      bit risen = 1'b0;

      // STATUS back to back through the reset
      forever begin
        read_status(status);
        take = reg_ack_time - REG_PERIOD;
        if (status_first_take < 0)
          status_first_take = take;
        if (status[1] === 1'b1) begin
          if (!risen && status_fall_time >= 0) begin
            risen = 1'b1;
            rise_high = (take - status_fall_time < rise_high) ? take - status_fall_time : rise_high;
            rise_low = (last_low - status_fall_time > rise_low) ? last_low - status_fall_time : rise_low;
          end
          last_high = take;
        end else
          last_low = take;
        if (core_held(take) && core_held(reg_ack_time) && take > status_fall_time + LEVEL_LAG
            && status[1] !== 1'b1)
          fail($sformatf("core reset %0d: STATUS %h %0.1f ns into the reset, bit 1 should be high",
                         round, status, (take - status_fall_time) / 1ns));
        if (status_release_time >= 0 && reg_ack_time > status_release_time) begin
          if (status[1] === 1'b0)
            break;
          if (take > status_release_time + SNAPSHOT_AGE + 16 * clk_period) begin
            fail($sformatf("core reset %0d: STATUS %h %0.1f ns after the release, bit 1 should be low",
                           round, status, (take - status_release_time) / 1ns));
            return;
          end
        end
      end
      low_seen = reg_ack_time;
      fall_high = (take - status_release_time < fall_high) ? take - status_release_time : fall_high;
      fall_low = (last_high - status_release_time > fall_low) ? last_high - status_release_time : fall_low;

      // EPOCH and the counters at once, starting with a different one each round
      for (int n = 0; n < SNAPSHOT_WORDS; n++) begin
        int which = (round + n) % SNAPSHOT_WORDS;
        bit allowed;
        reg_read(ADDR_EPOCH + 8'(which), data);
        if (which == 0)
          allowed = restore ? (data <= 16'd2) : (data == 16'd0);
        else
          allowed = (data == 16'd0);
        if (!allowed)
          fail($sformatf("core reset %0d: %s reads %0d %0.0f ns after STATUS showed bit 1 low, %0d before the reset",
                         round, snapshot_name(which), data, (reg_ack_time - low_seen) / 1ns,
                         previous[which]));
      end
      read_status(status);
      if (status[1] !== 1'b0)
        fail($sformatf("core reset %0d: STATUS %h after bit 1 read low", round, status));
    endtask

    task test_status_reset();
      mlse_tap_set set = main_taps_only(random_set("status"), "status main taps");
      logic [15:0] previous[SNAPSHOT_WORDS];
      realtime took;
      realtime settled;
      bit restored = 1'b0;         // the last core reset kept a commit to restore

      rise_low = 0;
      rise_high = 1s;
      fall_low = 0;
      fall_high = 1s;

      // Both resets end with no commit, so the first blocks are dropped
      wait_ns(RESET_LENGTH);
      @(negedge vif.reg_clk);
      vif.reg_rst_n = 1'b1;
      @(negedge vif.clk);
      vif.rst_n = 1'b1;
      monitor_on = 1'b1;
      wait_ns(50ns);

      for (int round = 0; round < STATUS_ROUNDS; round++) begin
        bit restore = (round % 3 == 2);
        realtime length = (round % 10 == 5) ? 1us : RESET_LENGTH;
        realtime offset = READ_PERIOD * round / STATUS_ROUNDS;
        int rebuilds = restore ? 3 : 1;
        int epoch;

        // Dropped blocks while the tables are invalid, else the restore
        if (restored)
          wait_rebuild($sformatf("restore after core reset %0d", round - 1), took);
        else begin
          @(negedge vif.clk);
          send_beats(10, 1'b1);
          send_beats(BLOCK_BEATS, 1'b1);
          write_main_taps(set);
        end

        // Rebuilds, stray beats and short blocks. The last block stays open into the reset. A restore
        // may count two rebuilds, so EPOCH must pass 2 before a reset that restores.
        for (int n = 0; n < rebuilds; n++) begin
          commit(set);
          wait_rebuild($sformatf("commit %0d before core reset %0d", n, round), took);
        end
        @(negedge vif.clk);
        send_beats(1 + round % 3, 1'b0);
        for (int n = 0; n < 3; n++)
          send_beats(5, 1'b1);
        settled = $realtime;

        // A register-port reset forgets the commit, so the tables stay invalid after the core reset
        if (!restore) begin
          reg_reset_fall();
          wait_ns(RESET_LENGTH);
          @(negedge vif.reg_clk);
          vif.reg_rst_n = 1'b1;
        end

        // Values before the reset, unchanged for longer than a snapshot's age
        wait_ns(settled + SNAPSHOT_AGE + 20ns - $realtime);
        reg_read(ADDR_EPOCH, previous[0]);
        epoch = int'(previous[0]);
        if (restored ? (epoch < rebuilds + 1 || epoch > rebuilds + 2) : (epoch != rebuilds))
          fail($sformatf("EPOCH %0d before core reset %0d, expected %0d%s", epoch, round,
                         restored ? rebuilds + 1 : rebuilds, restored ? " or one more" : ""));
        check_counters($sformatf("before core reset %0d", round));
        for (int which = 1; which < SNAPSHOT_WORDS; which++)
          previous[which] = 16'(counter_value[which - 1]);
        if (counter_value[SHORT] == 0 || counter_value[STRAY] == 0
            || (!restored && counter_value[DROPPED] == 0))
          fail($sformatf("bench: a counter is 0 before core reset %0d", round));

        // The reset, with STATUS read back to back throughout
        status_fall_time = -1;
        status_release_time = -1;
        status_first_take = -1;
        fork
          status_poll(round, restore, previous);
          status_reset_pulse(length, offset);
        join
        restored = restore;
      end
      if (restored)
        wait_rebuild("last restore", took);
      note($sformatf("%0d core resets: bit 1 rose %0.1f to %0.1f ns after rst_n fell and fell %0.1f to %0.1f ns after it rose",
                     STATUS_ROUNDS, (rise_low < rise_high ? rise_low : rise_high) / 1ns,
                     (rise_low < rise_high ? rise_high : rise_low) / 1ns,
                     (fall_low < fall_high ? fall_low : fall_high) / 1ns,
                     (fall_low < fall_high ? fall_high : fall_low) / 1ns));
    endtask

    function new(virtual mlse_tb_if bench_if, realtime period);
      vif = bench_if;
      clk_period = period;
      errors = 0;
      cycle = 0;
      core_edge = 0;
      edges_after_fall = 0;
      tables_state = TABLES_INVALID;
      latest_commit = null;
      monitor_on = 1'b0;
      received_beats = 0;
      current = null;
      blocks_checked = 0;
      pairs_accepted = 0;
      traffic_on = 1'b0;
      pairs_to_send = -1;
      send_when_invalid = 1'b0;
      pairs_started = 0;
      generator_pair = null;
      generator_stray = 0;
      source_next = 0;
      noise = 6;
      reg_busy = 1'b0;
      reg_last_end = -1;
      reg_last_edge = 0;
      reg_edges_after_fall = 0;
      for (int which = 0; which < 3; which++)
        counter_set(which, 0);
      open_kind = OPEN_NONE;
      open_beats = 0;
      zero_set = new("all taps zero");
      known_sets.push_back(zero_set);
    endfunction

    task run(string name, int seed);
      test_name = name;
      if (!$value$plusargs("cases=%s", case_root))
        case_root = (mlse_pkg::STATES == 8) ? "tests/cases" : "tests/cases/states4";
      note($sformatf("test %s, seed %0d, clk %0.3f ns, %0d states", test_name, seed,
                     clk_period / 1ns, mlse_pkg::STATES));

      case (test_name)
        "workload": test_workload();
        "traffic": test_traffic();
        "tapchange": test_tapchange();
        "cases": test_cases();
        "registers": test_registers();
        "reset_core": test_reset_core();
        "reset_reg": test_reset_reg();
        "reset_both": test_reset_both();
        "status_reset": test_status_reset();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      note($sformatf("%0d blocks checked, %0d pairs accepted", blocks_checked, pairs_accepted));
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d checks failed", errors);
    endtask

  endclass

endpackage

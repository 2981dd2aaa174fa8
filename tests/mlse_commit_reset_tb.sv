// Register-port reset in a commit transfer: an additional testbench of mlse_top.
//
// Written from the interface specification ("Register port", "Table updates",
// "Status" and "Resets") and driven through the ports alone. The sample port
// stays idle, so no block is ever accepted and the tiles are idle throughout.
//
// A register-port reset clears the waiting commit and ends the register side
// of any handshake, and a rebuild in flight completes from the holding copy
// ("Resets"). STATUS bit 0 falls within 0.7 us of the COMMIT write when no
// rebuild was in flight before it ("Table updates"). So a register-port reset
// that falls at any point of a commit transfer and is held until 0.7 us after
// the COMMIT write leaves neither a waiting commit nor a rebuild in flight,
// and the read held across its release (taken at edge 3) must return STATUS
// 0x0004: bit 0 low, bit 1 low (the core is out of reset), bit 2 high (the
// reset does not disturb the core's tables) and bit 3 low (no block in
// flight). Each round then commits again, and that commit must complete
// within 0.7 us, so a handshake left hanging by the reset also fails.
//
// The reset falls 0 to 11 register cycles after the edge at which the COMMIT
// write's reg_ack rises. The run fails unless the first commit after
// start-up is seen complete within 11 cycles of that edge, so that the sweep
// reaches past the end of a transfer.
//
// The run ends with BENCH PASS as its last line only when no check failed.
// +period_ns sets the clk period (1.136 ns by default).
module mlse_commit_reset_tb;

  localparam realtime REG_PERIOD = 10ns;
  localparam realtime RESET_LENGTH = 100ns;       // minimum length of either reset
  localparam realtime REBUILD_LIMIT = 700ns;      // STATUS bit 0 low this long after a COMMIT write
  localparam int FIRST_REQUEST_EDGE = 3;          // request held across the release is taken here
  localparam int OFFSETS = 12;                    // register cycles from the COMMIT acknowledge

  localparam logic [7:0] ADDR_COMMIT = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h11;

  logic          clk;
  logic          rst_n;
  logic          smp_valid;
  logic          smp_start;
  logic [255:0]  smp_data;
  logic          dec_valid;
  logic          dec_start;
  logic [15:0]   dec_data;
  logic          reg_clk;
  logic          reg_rst_n;
  logic          reg_req;
  logic          reg_we;
  logic [7:0]    reg_addr;
  logic [15:0]   reg_wdata;
  logic          reg_ack;
  logic [15:0]   reg_rdata;
  logic          scan_en;
  logic [8:0]    scan_in;
  logic [8:0]    scan_out;

  mlse_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_start (smp_start),
    .smp_data  (smp_data),
    .dec_valid (dec_valid),
    .dec_start (dec_start),
    .dec_data  (dec_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  real clk_period_ns;
  int errors;
  int resets_checked;
  realtime reg_last_edge;
  realtime reg_ack_time;          // edge at which reg_ack rose for the last transfer
  realtime commit_ack_time;       // the same for the last COMMIT write

  // CLOCKS
  initial begin
    clk_period_ns = 1.136;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever #(clk_period_ns * 1ns / 2.0) clk = ~clk;
  end

  // The register clock starts at an odd phase so that its edges drift against clk.
  initial begin
    reg_clk = 1'b0;
    #3.217ns;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge reg_clk)
    reg_last_edge = $realtime;

  // WATCHDOG
  initial begin
    #100us;
    $display("BENCH FAIL: watchdog at %0t", $realtime);
    $fatal(1, "watchdog");
  end

  task automatic fail(string message);
    errors++;
    $error("%s (%0t)", message, $realtime);
  endtask

  // REGISTER PORT
  // Inputs change on the falling edge of reg_clk, and the acknowledge is seen
  // at the falling edge after the one that takes the request.
  task automatic reg_transfer(bit write, logic [7:0] address, logic [15:0] data,
                              output logic [15:0] read_data);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 16'h0000;
    @(negedge reg_clk);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack %b in the cycle that takes the request to %h", reg_ack, address));
    @(negedge reg_clk);
    read_data = reg_rdata;
    reg_ack_time = reg_last_edge;
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack one cycle after the request to %h", address));
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic reg_write(logic [7:0] address, logic [15:0] data);
    logic [15:0] ignored;
    reg_transfer(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [15:0] data);
    reg_transfer(1'b0, address, 16'h0000, data);
  endtask

  // A COMMIT write whose acknowledge edge is kept
  task automatic commit();
    reg_write(ADDR_COMMIT, 16'h0001);
    commit_ack_time = reg_ack_time;
  endtask

  // Polls STATUS until bit 0 is low and bit 2 high, which must happen within
  // the rebuild limit of the last COMMIT write.
  task automatic expect_commit_done(string what);
    logic [15:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(ADDR_STATUS, status);
      if (status[0] === 1'b0 && status[2] === 1'b1) begin
        if (reg_ack_time - commit_ack_time > REBUILD_LIMIT)
          fail($sformatf("%s: STATUS bit 0 fell %0.1f ns after the COMMIT write", what,
                         (reg_ack_time - commit_ack_time) / 1ns));
        return;
      end
    end
    fail($sformatf("%s: STATUS still %h after 100 reads", what, status));
  endtask

  // Release with a read of STATUS held high across it. Counting the first
  // rising edge with reg_rst_n high as edge 1, the request is taken at edge 3
  // and acknowledged at edge 4.
  task automatic release_with_status_read(output logic [15:0] status);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_STATUS;
    reg_wdata = 16'h0000;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    status = 16'hxxxx;
    for (int edge_number = 1; edge_number <= FIRST_REQUEST_EDGE + 1; edge_number++) begin
      @(negedge reg_clk);
      if (edge_number == FIRST_REQUEST_EDGE + 1) begin
        status = reg_rdata;
        reg_ack_time = reg_last_edge;
        if (reg_ack !== 1'b1)
          fail("no reg_ack for the request held across the release");
      end else if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack %b after edge %0d of the release", reg_ack, edge_number));
    end
    reg_req = 1'b0;
  endtask

  // RUN
  initial begin
    logic [15:0] status;

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_start = 1'b0;
    smp_data = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    resets_checked = 0;

    // Both resets for the minimum length, the register port released first
    #(RESET_LENGTH);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    #50ns;

    // Taps for the first commit
    for (int index = 0; index < 7; index++) begin
      reg_write(8'(index), 16'h0040 >> index);
      reg_write(8'(8 + index), 16'h0400 >> index);
    end
    commit();
    expect_commit_done("first commit");
    $display("[%0t] clk period %0.3f ns; first commit seen complete %0.1f ns after its acknowledge",
             $realtime, clk_period_ns, (reg_ack_time - commit_ack_time) / 1ns);
    if (reg_ack_time - commit_ack_time > (OFFSETS - 1) * REG_PERIOD)
      fail("the first commit outlasts the sweep of reset offsets");

    for (int offset = 0; offset < OFFSETS; offset++) begin
      fork
        commit();
        begin
          @(posedge reg_ack);
          repeat (offset)
            @(posedge reg_clk);
          #(REG_PERIOD * (0.1 + 0.03 * offset));
          reg_rst_n = 1'b0;
        end
      join
      #(RESET_LENGTH);
      if ($realtime < commit_ack_time + REBUILD_LIMIT)
        #(commit_ack_time + REBUILD_LIMIT - $realtime);
      release_with_status_read(status);
      if (status !== 16'h0004)
        fail($sformatf("STATUS %h at the first read after a register-port reset %0d cycles into a commit, %0.1f ns after the COMMIT write; expected 0004",
                       status, offset, (reg_ack_time - commit_ack_time) / 1ns));
      resets_checked++;

      // The handshake must be free for the next commit
      #50ns;
      commit();
      expect_commit_done($sformatf("commit after the register-port reset at offset %0d", offset));
    end

    $display("[%0t] %0d register-port resets in commit transfers checked", $realtime, resets_checked);
    if (errors == 0 && resets_checked == OFFSETS)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

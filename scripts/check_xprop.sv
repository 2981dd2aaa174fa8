`timescale 1ns/1ps

// Half the core clock period in ns, the release's unless the file list sets it
`ifndef XPROP_CLK_HALF
`define XPROP_CLK_HALF 0.568
`endif

// Four-state reset test of one tile, with its two RAMs beside it.
module xprop_tile_tb;

  localparam real CLK_HALF = `XPROP_CLK_HALF;
  localparam int RESET_CYCLES = $rtoi($ceil(50.0 / CLK_HALF));  // 100 ns of clk
  localparam int DECISION_BEATS = 28;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         smp_valid;
  logic         smp_start;
  logic         smp_abort;
  logic [127:0] smp_data;
  logic         tbl_valid;
  logic [3:0]   tbl_index;
  logic [19:0]  tbl_data;
  logic         tbl_pending;
  logic         sbuf_ce;
  logic         sbuf_we;
  logic [5:0]   sbuf_addr;
  logic [255:0] sbuf_wdata;
  logic [255:0] sbuf_rdata;
  logic         surv_ce;
  logic         surv_we;
  logic [7:0]   surv_addr;
  logic [31:0]  surv_wdata;
  logic [31:0]  surv_rdata;
  logic         dec_ready;
  logic         dec_grant;
  logic         dec_valid;
  logic [15:0]  dec_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  mlse_tile dut (.*);

  fakeram7_64x256 u_sample_ram (
    .clk(clk), .ce_in(sbuf_ce), .we_in(sbuf_we), .addr_in(sbuf_addr), .wd_in(sbuf_wdata), .rd_out(sbuf_rdata));
  fakeram7_256x32 u_survivor_ram (
    .clk(clk), .ce_in(surv_ce), .we_in(surv_we), .addr_in(surv_addr), .wd_in(surv_wdata), .rd_out(surv_rdata));

  always #(CLK_HALF) clk = ~clk;
  initial $display("xprop clock: %0.3f ns", 2.0 * CLK_HALF);

  // CHECKS
  // Outputs are sampled between edges, where the zero-delay netlist has settled.
  bit checking;
  int cycles;
  int unknown_control;
  int unknown_data;
  int beats;

  task automatic control(input string name, input logic value);
    if ($isunknown(value)) begin
      if (unknown_control < 10) $display("xprop: %s unknown at %0t", name, $time);
      unknown_control++;
    end
  endtask

  task automatic data(input string name, input logic valid, input logic [255:0] value);
    if (valid === 1'b1 && $isunknown(value)) begin
      if (unknown_data < 10) $display("xprop: %s unknown while valid at %0t", name, $time);
      unknown_data++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      control("dec_valid", dec_valid);
      control("tbl_pending", tbl_pending);
      control("dec_ready", dec_ready);
      control("sbuf_ce", sbuf_ce);
      control("sbuf_we", sbuf_we);
      control("surv_ce", surv_ce);
      control("surv_we", surv_we);
      data("dec_data", dec_valid, 256'(dec_data));
      data("sbuf_addr", sbuf_ce, 256'(sbuf_addr));
      data("sbuf_wdata", sbuf_ce & sbuf_we, sbuf_wdata);
      data("surv_addr", surv_ce, 256'(surv_addr));
      data("surv_wdata", surv_ce & surv_we, 256'(surv_wdata));
      if (dec_valid === 1'b1) beats++;
    end
  end

  // TRAFFIC
  initial begin
    rst_n = 1'b0;
    {smp_valid, smp_start, smp_abort, tbl_valid, dec_grant, scan_en} = '0;
    smp_data = '0;
    tbl_index = '0;
    tbl_data = '0;
    scan_in = '0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (8) @(negedge clk);

    // One table set, entries 0 to 11
    for (int entry = 0; entry < 12; entry++) begin
      tbl_valid = 1'b1;
      tbl_index = 4'(entry);
      tbl_data = {10'(entry * 7 - 40), 10'(100 - entry * 13)};
      @(negedge clk);
    end
    tbl_valid = 1'b0;
    repeat (8) @(negedge clk);

    // One block of 64 beats
    for (int beat = 0; beat < 64; beat++) begin
      smp_valid = 1'b1;
      smp_start = beat == 0;
      for (int word = 0; word < 4; word++) smp_data[32 * word +: 32] = $urandom;
      @(negedge clk);
    end
    {smp_valid, smp_start} = '0;

    // Grant once the block is ready, then collect its beats
    for (int wait_cycles = 0; wait_cycles < 2000 && dec_ready !== 1'b1; wait_cycles++) @(negedge clk);
    dec_grant = dec_ready === 1'b1;
    @(negedge clk);
    dec_grant = 1'b0;
    repeat (DECISION_BEATS + 40) @(negedge clk);
    $display("xprop summary: %0d cycles, %0d unknown control samples, %0d unknown data samples, %0d of %0d decision beats",
             cycles, unknown_control, unknown_data, beats, DECISION_BEATS);
    $display("xprop bench done");
    $finish;
  end

  initial begin
    #20us;
    $display("xprop: time-out");
    $finish;
  end

endmodule


// Four-state reset test of the top, with every tile and RAM.
module xprop_top_tb;

  localparam real CLK_HALF = `XPROP_CLK_HALF;
  localparam real REG_HALF = 5.0;
  localparam real RESET_NS = 100.0;
  localparam int DECISION_BEATS = 28;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         smp_valid;
  logic         smp_start;
  logic [255:0] smp_data;
  logic         dec_valid;
  logic         dec_start;
  logic [15:0]  dec_data;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [15:0]  reg_wdata;
  logic         reg_ack;
  logic [15:0]  reg_rdata;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  mlse_top dut (.*);

  always #(CLK_HALF) clk = ~clk;
  initial $display("xprop clock: %0.3f ns", 2.0 * CLK_HALF);
  always #(REG_HALF) reg_clk = ~reg_clk;

  // CHECKS
  bit checking;
  int cycles;
  int register_cycles;
  int unknown_control;
  int unknown_data;
  int beats;
  int acks;
  int timeouts;

  task automatic control(input string name, input logic [15:0] value);
    if ($isunknown(value)) begin
      if (unknown_control < 10) $display("xprop: %s unknown at %0t", name, $time);
      unknown_control++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      control("dec_valid", 16'(dec_valid));
      control("dec_start", 16'(dec_start));
      if (dec_valid === 1'b1 && $isunknown(dec_data)) begin
        if (unknown_data < 10) $display("xprop: dec_data unknown while valid at %0t", $time);
        unknown_data++;
      end
      if (dec_valid === 1'b1) beats++;
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      register_cycles++;
      control("reg_ack", 16'(reg_ack));
      control("reg_rdata", reg_rdata);
      if (reg_ack === 1'b1) acks++;
    end
  end

  // REGISTER PORT
  task automatic access(input bit write, input logic [7:0] address, input logic [15:0] value,
                        output logic [15:0] read_value);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = value;
    read_value = 'x;
    for (int wait_cycles = 0; wait_cycles < 20; wait_cycles++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        read_value = reg_rdata;
        break;
      end
    end
    if ($isunknown(read_value)) timeouts++;
    reg_req = 1'b0;
  endtask

  // TRAFFIC
  logic [15:0] status;

  initial begin
    {rst_n, reg_rst_n} = '0;
    {smp_valid, smp_start, reg_req, reg_we, scan_en} = '0;
    smp_data = '0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_in = '0;
    #(RESET_NS);
    {rst_n, reg_rst_n} = '1;
    checking = 1'b1;

    // Main taps of both streams, then a commit
    access(1'b1, 8'h00, 16'h0040, status);
    access(1'b1, 8'h01, 16'h08f0, status);
    access(1'b1, 8'h08, 16'hf03c, status);
    access(1'b1, 8'h09, 16'h0010, status);
    access(1'b1, 8'h10, 16'h0001, status);
    status = 16'h0001;
    for (int poll = 0; poll < 100 && status[2:0] !== 3'b100; poll++) access(1'b0, 8'h11, 16'h0000, status);
    if (status[2:0] !== 3'b100) timeouts++;

    // One block pair of 64 beats
    @(negedge clk);
    for (int beat = 0; beat < 64; beat++) begin
      smp_valid = 1'b1;
      smp_start = beat == 0;
      for (int word = 0; word < 8; word++) smp_data[32 * word +: 32] = $urandom;
      @(negedge clk);
    end
    {smp_valid, smp_start} = '0;

    // Both blocks leave, then a counter is read
    for (int wait_cycles = 0; wait_cycles < 4000 && beats < 2 * DECISION_BEATS; wait_cycles++) @(negedge clk);
    access(1'b0, 8'h12, 16'h0000, status);
    repeat (4) @(negedge reg_clk);
    $display("xprop summary: %0d core cycles, %0d register cycles, %0d unknown control samples, %0d unknown data samples, %0d of %0d decision beats, %0d acks, %0d time-outs",
             cycles, register_cycles, unknown_control, unknown_data, beats, 2 * DECISION_BEATS, acks, timeouts);
    $display("xprop bench done");
    $finish;
  end

  initial begin
    #40us;
    $display("xprop: time-out");
    $finish;
  end

endmodule

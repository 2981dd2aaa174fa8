// Self-checking top-level testbench of the equalizer.
module mlse_tb;

  import mlse_tb_env_pkg::*;

  localparam realtime REG_PERIOD = 10ns;

  mlse_tb_if bench_if ();

  mlse_top dut (
    .clk       (bench_if.clk),
    .rst_n     (bench_if.rst_n),
    .smp_valid (bench_if.smp_valid),
    .smp_start (bench_if.smp_start),
    .smp_data  (bench_if.smp_data),
    .dec_valid (bench_if.dec_valid),
    .dec_start (bench_if.dec_start),
    .dec_data  (bench_if.dec_data),
    .reg_clk   (bench_if.reg_clk),
    .reg_rst_n (bench_if.reg_rst_n),
    .reg_req   (bench_if.reg_req),
    .reg_we    (bench_if.reg_we),
    .reg_addr  (bench_if.reg_addr),
    .reg_wdata (bench_if.reg_wdata),
    .reg_ack   (bench_if.reg_ack),
    .reg_rdata (bench_if.reg_rdata),
    .scan_en   (bench_if.scan_en),
    .scan_in   (bench_if.scan_in),
    .scan_out  (bench_if.scan_out)
  );

  mlse_tb_env env;
  real clk_period_ns;
  realtime clk_period;
  string test_name;
  int seed;

  // CLOCKS
  initial begin
    clk_period_ns = 1.136;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_period = clk_period_ns * 1ns;
    bench_if.clk = 1'b0;
    forever #(clk_period / 2.0) bench_if.clk = ~bench_if.clk;
  end

  // The register clock starts at an odd phase so that its edges drift against clk.
  initial begin
    bench_if.reg_clk = 1'b0;
    #3.217ns;
    forever #(REG_PERIOD / 2.0) bench_if.reg_clk = ~bench_if.reg_clk;
  end

  // MODELS AND MONITORS
  always @(posedge bench_if.clk)
    if (env != null)
      env.model_edge();

  always @(negedge bench_if.clk)
    if (env != null) begin
      env.monitor_edge();
      env.generator_step();
    end

  always @(negedge bench_if.rst_n)
    if (env != null)
      env.core_reset_fell();

  always @(posedge bench_if.reg_clk)
    if (env != null)
      env.reg_edge();

  always @(negedge bench_if.reg_rst_n)
    if (env != null)
      env.reg_edges_after_fall = 0;

  always @(negedge bench_if.reg_clk)
    if (env != null)
      env.reg_monitor();

  // WATCHDOG
  initial begin
    #400us;
    $display("BENCH FAIL: watchdog at %0t in test %s", $realtime, test_name);
    $fatal(1, "watchdog");
  end

  // RUN
  initial begin
    bench_if.rst_n = 1'b0;
    bench_if.reg_rst_n = 1'b0;
    bench_if.scan_en = 1'b0;
    bench_if.scan_in = '0;
    bench_if.smp_valid = 1'b0;
    bench_if.smp_start = 1'b0;
    bench_if.smp_data = '0;
    bench_if.reg_req = 1'b0;
    bench_if.reg_we = 1'b0;
    bench_if.reg_addr = '0;
    bench_if.reg_wdata = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #1ps;
    env = new(bench_if, clk_period);
    env.run(test_name, seed);
    $finish;
  end

endmodule

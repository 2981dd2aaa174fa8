// Signals between the testbench and the design.
interface mlse_tb_if;

  logic clk;
  logic rst_n;
  logic smp_valid;
  logic smp_start;
  logic [255:0] smp_data;
  logic dec_valid;
  logic dec_start;
  logic [15:0] dec_data;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [15:0] reg_wdata;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

endinterface

// Register port on reg_clk: transfers, tap registers, commit and status.
module mlse_reg_port (
  input  logic              reg_clk,
  input  logic              run,              // synchronized reg_rst_n
  input  logic              scan_en,

  // PORT
  input  logic              reg_req,
  input  logic              reg_we,
  input  logic [7:0]        reg_addr,
  input  logic [15:0]       reg_wdata,
  output logic              reg_ack,
  output logic [15:0]       reg_rdata,

  // COMMIT HANDSHAKE
  output logic [13:0][15:0] holding_taps,
  output logic              commit_req,
  input  logic              commit_ack,       // synchronized
  input  logic              core_in_reset,    // synchronized
  input  logic              tables_valid,     // synchronized

  // STATUS SNAPSHOT
  output logic              snap_req,
  input  logic              snap_ack,         // synchronized
  input  logic [63:0]       snapshot
);

  localparam logic [7:0] ADDR_COMMIT = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h11;
  localparam logic [7:0] ADDR_EPOCH = 8'h12;
  localparam logic [7:0] ADDR_BLOCKS_SHORT = 8'h13;
  localparam logic [7:0] ADDR_BEATS_STRAY = 8'h14;
  localparam logic [7:0] ADDR_BLOCKS_DROPPED = 8'h15;

  // TRANSFER
  // A request is taken at an idle edge, acknowledged at the next, and ignored at
  // the edge after that, where the master sees the acknowledge.
  logic taken;
  logic write;

  always_ff @(posedge reg_clk) begin
    if (!run) begin
      taken <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      taken <= reg_req & ~taken & ~reg_ack;
      reg_ack <= taken;
    end
  end

  assign write = taken & reg_we;

  // TAP REGISTERS
  // Index s*7+i holds tap i of stream s, at address 8*s+i.
  logic [13:0][15:0] taps;

  for (genvar n = 0; n < 14; n++) begin : g_tap
    localparam logic [7:0] ADDRESS = 8'(8 * (n / 7) + n % 7);

    logic        tap_clk;
    logic [15:0] value;

    mlse_clock_gate u_tap_gate (
      .clk         (reg_clk),
      .enable      (~run | (write & (reg_addr == ADDRESS))),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      value <= run ? reg_wdata : 16'd0;
    end

    assign taps[n] = value;
  end

  // STAGING COPY
  logic commit_write;
  logic staging_clk;
  logic [13:0][15:0] staging;

  assign commit_write = write & (reg_addr == ADDR_COMMIT) & reg_wdata[0];

  mlse_clock_gate u_staging_gate (
    .clk         (reg_clk),
    .enable      (commit_write),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= taps;
  end

  // COMMIT HANDSHAKE
  // The acknowledge is taken as low only after two low samples. The core raises
  // tables_valid no later than it drops the acknowledge, and the extra sample lets
  // that level through its own synchronizer first.
  logic commit_ack_held;
  logic tables_valid_held;
  logic idle;
  logic load;
  logic repeat_commit;
  logic waiting;
  logic committed;

  always_ff @(posedge reg_clk) begin
    if (!run) begin
      commit_ack_held <= 1'b0;
      tables_valid_held <= 1'b0;
    end else begin
      commit_ack_held <= commit_ack;
      tables_valid_held <= tables_valid;
    end
  end

  assign idle = ~commit_req & ~commit_ack & ~commit_ack_held;
  assign load = waiting & idle & ~core_in_reset;
  assign repeat_commit = committed & ~waiting & idle & ~core_in_reset & ~tables_valid & ~tables_valid_held;

  always_ff @(posedge reg_clk) begin
    if (!run) begin
      waiting <= 1'b0;
      committed <= 1'b0;
      commit_req <= 1'b0;
    end else begin
      if (commit_write) begin
        waiting <= 1'b1;
        committed <= 1'b1;
      end else if (load) begin
        waiting <= 1'b0;
      end else if (repeat_commit) begin
        waiting <= 1'b1;
      end

      if (core_in_reset || commit_ack) begin
        commit_req <= 1'b0;
      end else if (load) begin
        commit_req <= 1'b1;
      end
    end
  end

  // HOLDING COPY
  // No reset, so a register-port reset cannot disturb a rebuild that reads it.
  logic holding_clk;

  mlse_clock_gate u_holding_gate (
    .clk         (reg_clk),
    .enable      (run & load),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding_taps <= staging;
  end

  // STATUS SNAPSHOT
  // The request follows the inverted acknowledge, which is the whole four-phase
  // register side. It keeps running through a register-port reset so that reads
  // right after one still see a recent snapshot. The copy is cleared only while
  // both resets hold, which is when the core's own counters are zero anyway.
  logic copy;
  logic clear_copy;
  logic copy_clk;
  logic [63:0] status_copy;

  always_ff @(posedge reg_clk) begin
    snap_req <= ~snap_ack;
  end

  assign copy = snap_req & snap_ack;
  assign clear_copy = ~run & core_in_reset;

  mlse_clock_gate u_copy_gate (
    .clk         (reg_clk),
    .enable      (copy | clear_copy),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    status_copy <= clear_copy ? 64'd0 : snapshot;
  end

  // READ DATA
  logic [15:0] status;
  logic [15:0] read_value;

  assign status = {13'd0, tables_valid, core_in_reset, waiting | commit_req | commit_ack | commit_ack_held};

  always_comb begin
    read_value = 16'd0;
    for (int n = 0; n < 14; n++) begin
      if (reg_addr == 8'(8 * (n / 7) + n % 7)) begin
        read_value = taps[n];
      end
    end
    case (reg_addr)
      ADDR_STATUS: read_value = status;
      ADDR_EPOCH: read_value = status_copy[15:0];
      ADDR_BLOCKS_SHORT: read_value = status_copy[31:16];
      ADDR_BEATS_STRAY: read_value = status_copy[47:32];
      ADDR_BLOCKS_DROPPED: read_value = status_copy[63:48];
      default: ;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!run || !taken || reg_we) begin
      reg_rdata <= 16'd0;
    end else begin
      reg_rdata <= read_value;
    end
  end

endmodule

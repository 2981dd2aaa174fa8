--- a/rtl/mlse_reg_port.sv
+++ b/rtl/mlse_reg_port.sv
@@ -12,6 +12,9 @@
   output logic              reg_ack,
   output logic [15:0]       reg_rdata,
 
+  // DECISION POLARITY
+  output logic              dec_invert,
+
   // COMMIT HANDSHAKE
   output logic [13:0][15:0] holding_taps,
   output logic              commit_req,
@@ -31,6 +34,7 @@
   localparam logic [7:0] ADDR_BLOCKS_SHORT = 8'h13;
   localparam logic [7:0] ADDR_BEATS_STRAY = 8'h14;
   localparam logic [7:0] ADDR_BLOCKS_DROPPED = 8'h15;
+  localparam logic [7:0] ADDR_DEC_CONTROL = 8'h16;
 
   // TRANSFER
   // A request is taken at an idle edge, acknowledged at the next, and ignored at
@@ -74,6 +78,15 @@
     assign taps[n] = value;
   end
 
+  // DECISION POLARITY
+  always_ff @(posedge reg_clk) begin
+    if (!run) begin
+      dec_invert <= 1'b0;
+    end else if (write && reg_addr == ADDR_DEC_CONTROL) begin
+      dec_invert <= reg_wdata[0];
+    end
+  end
+
   // STAGING COPY
   logic commit_write;
   logic staging_clk;
@@ -203,6 +216,7 @@
       ADDR_BLOCKS_SHORT: read_value = status_copy[31:16];
       ADDR_BEATS_STRAY: read_value = status_copy[47:32];
       ADDR_BLOCKS_DROPPED: read_value = status_copy[63:48];
+      ADDR_DEC_CONTROL: read_value = {15'd0, dec_invert};
       default: ;
     endcase
   end
--- a/rtl/mlse_sequencer.sv
+++ b/rtl/mlse_sequencer.sv
@@ -14,6 +14,7 @@
   input  logic [TILES-1:0] ready,
   output logic [TILES-1:0] grant,
   input  logic [16:0]      chain,            // valid in bit 16
+  input  logic             invert,           // synchronized DEC_CONTROL.INVERT
 
   // DECISION PORT
   output logic             dec_valid,
@@ -141,6 +142,28 @@
     end
   end
 
+  // POLARITY
+  // The synchronized level crosses the die in one cycle into invert_east. A
+  // block takes it at its first beat and holds it to its last, so that no
+  // block leaves with two polarities.
+  logic invert_east;
+  logic invert_block;
+  logic first_beat;
+  logic invert_beat;
+
+  always_ff @(posedge clk) begin
+    invert_east <= invert;
+  end
+
+  assign first_beat = chain[16] & (beat_count == 5'd0);
+  assign invert_beat = first_beat ? invert_east : invert_block;
+
+  always_ff @(posedge clk) begin
+    if (first_beat) begin
+      invert_block <= invert_east;
+    end
+  end
+
   // OUTPUT REGISTER
   logic        out_valid;
   logic        out_start;
@@ -155,8 +178,8 @@
       beat_count <= 5'd0;
     end else begin
       out_valid <= chain[16];
-      out_start <= chain[16] & (beat_count == 5'd0);
-      out_data <= chain[15:0];
+      out_start <= first_beat;
+      out_data <= chain[15:0] ^ {16{chain[16] & invert_beat}};
       if (chain[16]) begin
         beat_count <= (beat_count == 5'(BEATS - 1)) ? 5'd0 : beat_count + 5'd1;
       end
--- a/rtl/mlse_top.sv
+++ b/rtl/mlse_top.sv
@@ -71,6 +71,8 @@
   logic              tables_valid;
   logic              commit_req_core;
   logic              snap_req_core;
+  logic              dec_invert;
+  logic              dec_invert_core;
   logic              commit_ack_reg;
   logic              snap_ack_reg;
   logic              core_in_reset_reg;
@@ -78,10 +80,10 @@
   logic [13:0][15:0] holding_taps;
   logic [63:0]       snapshot;
 
-  mlse_sync #(.WIDTH(2)) u_sync_to_core (
+  mlse_sync #(.WIDTH(3)) u_sync_to_core (
     .clk      (clk),
-    .async_in ({snap_req, commit_req}),
-    .sync_out ({snap_req_core, commit_req_core})
+    .async_in ({dec_invert, snap_req, commit_req}),
+    .sync_out ({dec_invert_core, snap_req_core, commit_req_core})
   );
 
   mlse_sync #(.WIDTH(4)) u_sync_to_reg (
@@ -101,6 +103,7 @@
     .reg_wdata     (reg_wdata),
     .reg_ack       (reg_ack),
     .reg_rdata     (reg_rdata),
+    .dec_invert    (dec_invert),
     .holding_taps  (holding_taps),
     .commit_req    (commit_req),
     .commit_ack    (commit_ack_reg),
@@ -195,6 +198,7 @@
     .ready      (ready),
     .grant      (grant),
     .chain      (column_chain[COLUMNS-1]),
+    .invert     (dec_invert_core),
     .dec_valid  (dec_valid),
     .dec_start  (dec_start),
     .dec_data   (dec_data)

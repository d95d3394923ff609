diff --git a/rtl/top/phy_feeder.sv b/rtl/top/phy_feeder.sv
index dda3746..d5faf34 100644
--- a/rtl/top/phy_feeder.sv
+++ b/rtl/top/phy_feeder.sv
@@ -23,14 +23,15 @@ module phy_feeder
   output logic        lock,
   output logic        lock_lost,
   output logic        stripe_done,
-  output logic        busy
+  output logic        busy,
+  output logic [4:0]  bands_ready,
+  output logic        underrun
 );
 
   localparam logic [8:0] LAST_BASE = 9'(BAND_SLOTS * ROW_WORDS - ROW_WORDS);
 
   logic              ready_seen;
   logic              lock_before;
-  logic [4:0]        bands_ready;
   logic [4:0]        slot;
   logic [1:0]        row;
   logic [4:0]        word;
@@ -40,6 +41,7 @@ module phy_feeder
   logic [BAND_SLOTS-1:0] stripe_last;
   logic [1:0]        word_sent;
   logic [1:0]        stripe_last_word;
+  logic              in_flight;
 
   // stop request registered next to the PHY
   always_ff @(posedge clk or negedge rst_n) begin
@@ -125,6 +127,18 @@ module phy_feeder
   assign stripe_done = stripe_last_word[1];
   assign busy = (bands_ready != 5'd0) || (word_sent != 2'd0);
 
+  // stripe in flight from the read after its first word to its last read
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      in_flight <= 1'b0;
+    end else if (read_enable) begin
+      in_flight <= !(band_last_word && stripe_last[slot]);
+    end
+  end
+
+  // ready and locked in mid-stripe with no band to read
+  assign underrun = in_flight && (bands_ready == 5'd0) && ready_seen && lock;
+
   // PHY data and valid change only at a clock edge, so these flops have no reset.
   // valid is loaded low from word_sent, which the synchronized reset clears.
   always_ff @(posedge clk) begin
diff --git a/rtl/top/rasterizer.sv b/rtl/top/rasterizer.sv
index 85f3034..4f7d83a 100644
--- a/rtl/top/rasterizer.sv
+++ b/rtl/top/rasterizer.sv
@@ -40,7 +40,7 @@ module rasterizer
 
   logic         mask_write;
   logic         status_clear;
-  logic [7:0]   packet_bits;
+  logic [13:0]  packet_bits;
   logic         late;
   logic         config_dropped;
   logic         bad_packet;
@@ -81,6 +81,8 @@ module rasterizer
   logic         lock_lost;
   logic         stripe_done;
   logic         feeder_busy;
+  logic [4:0]   bands_ready;
+  logic         underrun;
   logic [7:0]   events;
 
   always_comb begin
@@ -283,7 +285,9 @@ module rasterizer
     .lock(lock),
     .lock_lost(lock_lost),
     .stripe_done(stripe_done),
-    .busy(feeder_busy)
+    .busy(feeder_busy),
+    .bands_ready(bands_ready),
+    .underrun(underrun)
   );
 
   serdes_phy u_phy (
@@ -302,6 +306,8 @@ module rasterizer
     .events(events),
     .lock(lock),
     .busy(stripe_open || band_open || !drained || bands_pending || table_busy || feeder_busy),
+    .bands_waiting(bands_ready),
+    .underrun_event(underrun),
     .mask_write(mask_write),
     .status_clear(status_clear),
     .packet_bits(packet_bits),
diff --git a/rtl/top/status_block.sv b/rtl/top/status_block.sv
index 436c6e5..7acfff7 100644
--- a/rtl/top/status_block.sv
+++ b/rtl/top/status_block.sv
@@ -5,10 +5,12 @@ module status_block (
   input  logic [7:0]  events,
   input  logic        lock,
   input  logic        busy,
+  input  logic [4:0]  bands_waiting,
+  input  logic        underrun_event,
 
   input  logic        mask_write,
   input  logic        status_clear,
-  input  logic [7:0]  packet_bits,
+  input  logic [13:0] packet_bits,
 
   output logic [15:0] status,
   output logic        irq
@@ -18,9 +20,17 @@ module status_block (
   logic [7:0] mask;
   logic [7:0] cleared;
   logic       busy_seen;
+  logic [4:0] waiting;
+  logic       underrun;
+  logic       underrun_cleared;
+  logic [4:0] unused_packet_bits;
 
   // a new event wins over a clear in the same cycle
-  assign cleared = status_clear ? (sticky & ~packet_bits) : sticky;
+  assign cleared = status_clear ? (sticky & ~packet_bits[7:0]) : sticky;
+  assign underrun_cleared = status_clear ? (underrun && !packet_bits[13]) : underrun;
+
+  // bits 12:8 are live and have nothing to clear
+  assign unused_packet_bits = packet_bits[12:8];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -31,13 +41,24 @@ module status_block (
     end else begin
       sticky <= cleared | events;
       if (mask_write) begin
-        mask <= packet_bits;
+        mask <= packet_bits[7:0];
       end
       busy_seen <= busy;
       irq <= |(sticky & mask);
     end
   end
 
-  assign status = {busy_seen, lock, 6'd0, sticky};
+  // band count and underrun
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      waiting <= '0;
+      underrun <= 1'b0;
+    end else begin
+      waiting <= bands_waiting;
+      underrun <= underrun_cleared || underrun_event;
+    end
+  end
+
+  assign status = {busy_seen, lock, underrun, waiting, sticky};
 
 endmodule
diff --git a/rtl/top/stream_ingest.sv b/rtl/top/stream_ingest.sv
index 3700abf..5a66711 100644
--- a/rtl/top/stream_ingest.sv
+++ b/rtl/top/stream_ingest.sv
@@ -22,7 +22,7 @@ module stream_ingest
 
   output logic        mask_write,
   output logic        status_clear,
-  output logic [7:0]  packet_bits,
+  output logic [13:0] packet_bits,
   output logic        late,
   output logic        config_dropped,
   output logic        bad_packet,
@@ -171,7 +171,7 @@ module stream_ingest
     end
   end
 
-  assign packet_bits = head[7:0];
+  assign packet_bits = head[13:0];
   assign config_valid = forward;
   assign stripe_start = forward && config_ready && (kind == PACKET_STRIPE_START);
   assign stripe_band_count = (head[15:0] == 16'd0) ? 16'd1 : head[15:0];

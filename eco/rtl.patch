diff -ruN a/rtl/dpc_axi_read.sv b/rtl/dpc_axi_read.sv
--- a/rtl/dpc_axi_read.sv	2026-12-21 16:04:55.352404564 +0000
+++ b/rtl/dpc_axi_read.sv	2026-12-21 16:04:55.357045800 +0000
@@ -28,6 +28,7 @@
   output logic [PLANES:0]       req_ready,
   output logic [PLANES:0]       rsp_valid,
   input  logic [PLANES:0]       rsp_ready,
+  input  logic [PLANES-1:0][2:0] rsp_outstanding,
   output logic [255:0]          rsp_data,
   output logic                  rsp_last,
   output logic                  rsp_error,
@@ -124,10 +125,11 @@
   logic         rready_q;
   logic         rready_seen;
   logic         beat;
+  logic [3:0]   capture_tag;
 
   always_ff @(posedge clk) begin
     capture_valid <= axi_rvalid;
-    capture_id <= axi_rid;
+    capture_id <= capture_tag;
     capture_data <= axi_rdata;
     capture_error <= axi_rresp[1];
     capture_last <= axi_rlast;
@@ -160,6 +162,44 @@
   logic         load_entry0;
   logic         load_entry1;
 
+  // stray beats
+  // A beat is live when its requester counts more bursts outstanding than it has bursts still
+  // waiting for the address handshake or closed by a live beat already in the block. Any other
+  // beat is captured with STRAY_ID, which no requester takes, so it leaves at once and nothing
+  // behind the capture register changes.
+  logic [PLANES:0] room;
+  logic [PLANES:0] rid_match;
+
+  for (genvar r = 0; r <= PLANES; r++) begin : g_room
+    localparam logic [3:0] ID = (r == PLANES) ? RING_ID : 4'(r);
+    localparam logic       ANY_BEAT = r == PLANES;
+
+    // the ring reader waits for one beat while its rsp_ready is high
+    logic [2:0] outstanding;
+
+    logic       unissued;
+    logic       capture_closes;
+    logic       entry0_closes;
+    logic       entry1_closes;
+    logic [2:0] closed;
+
+    // the ring reader takes one beat a read and ignores rlast
+    assign unissued = arvalid_q & (arid_q == ID);
+    assign capture_closes = beat & (capture_id == ID) & (capture_last | ANY_BEAT);
+    assign entry0_closes = entry_valid[0] & (entry0_id == ID) & (entry0_last | ANY_BEAT);
+    assign entry1_closes = entry_valid[1] & (entry1_id == ID) & (entry1_last | ANY_BEAT);
+    assign closed = 3'(unissued) + 3'(capture_closes) + 3'(entry0_closes) + 3'(entry1_closes);
+    if (r == PLANES) begin : g_ring
+      assign outstanding = {2'b00, rsp_ready[r]};
+    end else begin : g_fetch
+      assign outstanding = rsp_outstanding[r];
+    end
+    assign room[r] = outstanding > closed;
+    assign rid_match[r] = axi_rid == ID;
+  end
+
+  assign capture_tag = (|(rid_match & room)) ? axi_rid : STRAY_ID;
+
   // head
   assign head_valid = entry_valid[0] | beat;
   assign head_id = entry_valid[0] ? entry0_id : capture_id;
@@ -227,7 +267,7 @@
       axi_error <= 1'b0;
     end else begin
       rready_q <= ~(head_valid & ~pop);
-      axi_error <= beat & capture_error;
+      axi_error <= beat & (capture_error | (capture_id == STRAY_ID));
     end
   end
 
diff -ruN a/rtl/dpc_pkg.sv b/rtl/dpc_pkg.sv
--- a/rtl/dpc_pkg.sv	2026-12-21 16:04:55.353392948 +0000
+++ b/rtl/dpc_pkg.sv	2026-12-21 16:04:55.357706049 +0000
@@ -13,6 +13,7 @@
 
   // fixed ids
   localparam logic [3:0] RING_ID = 4'd8;
+  localparam logic [3:0] STRAY_ID = 4'd15;
 
   // ring opcodes
   localparam logic [7:0] OP_NOP = 8'h00;
diff -ruN a/rtl/dpc_plane_fetch.sv b/rtl/dpc_plane_fetch.sv
--- a/rtl/dpc_plane_fetch.sv	2026-12-21 16:04:55.353450316 +0000
+++ b/rtl/dpc_plane_fetch.sv	2026-12-21 16:04:55.357752065 +0000
@@ -19,6 +19,7 @@
   input  logic         req_ready,
   input  logic         rsp_valid,
   output logic         rsp_ready,
+  output logic [2:0]   rsp_outstanding,
   input  logic [255:0] rsp_data,
   input  logic         rsp_last,
 
@@ -246,6 +247,7 @@
   assign stale = discard != 8'd0;
   assign stored = returned & ~stale;
   assign pending_next = pending + 8'(accept) - 8'(returned & rsp_last);
+  assign rsp_outstanding = (|pending[7:3]) ? 3'd7 : pending[2:0];
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/multihull_dpc.sv b/rtl/multihull_dpc.sv
--- a/rtl/multihull_dpc.sv	2026-12-21 16:04:55.354155007 +0000
+++ b/rtl/multihull_dpc.sv	2026-12-21 16:04:55.358206988 +0000
@@ -98,6 +98,7 @@
   logic [PLANES:0]         req_ready;
   logic [PLANES:0]         rsp_valid;
   logic [PLANES:0]         rsp_ready;
+  logic [PLANES-1:0][2:0]  rsp_outstanding;
   logic [255:0]            rsp_data;
   logic                    rsp_last;
   logic                    rsp_error;
@@ -129,6 +130,7 @@
     .req_ready   (req_ready),
     .rsp_valid   (rsp_valid),
     .rsp_ready   (rsp_ready),
+    .rsp_outstanding (rsp_outstanding),
     .rsp_data    (rsp_data),
     .rsp_last    (rsp_last),
     .rsp_error   (rsp_error),
@@ -336,6 +338,7 @@
       .req_ready        (req_ready[p]),
       .rsp_valid        (rsp_valid[p]),
       .rsp_ready        (rsp_ready[p]),
+      .rsp_outstanding  (rsp_outstanding[p]),
       .rsp_data         (rsp_data),
       .rsp_last         (rsp_last),
       .pair_ok          (pair_ok[p]),

diff --git a/rtl/top/scdma_bridge_fabric.v b/rtl/top/scdma_bridge_fabric.v
--- a/rtl/top/scdma_bridge_fabric.v
+++ b/rtl/top/scdma_bridge_fabric.v
@@ -1,6 +1,7 @@
 module scdma_bridge_fabric (
   input             hclk,
   input             rst_n,
+  input             hresetn,
   input             hsel,
   input      [15:0] haddr,
   input             htrans_active,
@@ -40,7 +41,9 @@
   wire global_address = (haddr[15:5] == 11'd0) & (haddr[4:2] <= 3'd4);
   wire channel_address = (haddr[15:11] == 5'b00010);
   wire legal = (hsize == 3'b010) & (haddr[1:0] == 2'b00) & (global_address | channel_address);
-  wire transfer = hsel & htrans_active & hready;
+  // The pin stops the bridge taking a transfer or raising a request at once, because the
+  // flops see the reset only two hclk edges later and the master drives other data by then.
+  wire transfer = hresetn & hsel & htrans_active & hready;
 
   // hold-off after the fabric reset, covering the longest core access and both synchronizers
   reg [5:0] holdoff;
@@ -57,7 +60,7 @@
   reg waiting;
   reg error_first;
 
-  wire raise = rst_n & ~transfer & waiting & ~bridge_request & ~ack_seen & core_ready_seen & holdoff_done;
+  wire raise = hresetn & ~transfer & waiting & ~bridge_request & ~ack_seen & core_ready_seen & holdoff_done;
 
   always @(posedge hclk) begin
     if (!rst_n) begin
diff --git a/rtl/top/scdma_top.v b/rtl/top/scdma_top.v
--- a/rtl/top/scdma_top.v
+++ b/rtl/top/scdma_top.v
@@ -67,6 +67,7 @@
   scdma_bridge_fabric u_bridge_fabric (
     .hclk           (hclk),
     .rst_n          (fabric_reset_n),
+    .hresetn        (hresetn),
     .hsel           (hsel),
     .haddr          (haddr),
     .htrans_active  (htrans[1]),

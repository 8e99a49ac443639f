diff --git a/rtl/top/scdma_bridge_fabric.v b/rtl/top/scdma_bridge_fabric.v
--- a/rtl/top/scdma_bridge_fabric.v
+++ b/rtl/top/scdma_bridge_fabric.v
@@ -40,7 +40,9 @@
   wire global_address = (haddr[15:5] == 11'd0) & (haddr[4:2] <= 3'd4);
   wire channel_address = (haddr[15:11] == 5'b00010);
   wire legal = (hsize == 3'b010) & (haddr[1:0] == 2'b00) & (global_address | channel_address);
-  wire transfer = hsel & htrans_active & hready;
+  // rst_n is the hresetn pin itself, which falls asynchronously: a transfer is refused at once,
+  // and every edge while the pin is low resets the flops
+  wire transfer = rst_n & hsel & htrans_active & hready;
 
   // hold-off after the fabric reset, covering the longest core access and both synchronizers
   reg [5:0] holdoff;
diff --git a/rtl/top/scdma_top.v b/rtl/top/scdma_top.v
--- a/rtl/top/scdma_top.v
+++ b/rtl/top/scdma_top.v
@@ -39,7 +39,6 @@
   // every top unit and partition registers the core reset once more, which keeps each
   // reset net local to its part of the band
   wire core_reset_n;
-  wire fabric_reset_n;
 
   reset_sync u_core_reset_sync (
     .clk         (clk),
@@ -47,12 +46,6 @@
     .rst_n       (core_reset_n)
   );
 
-  reset_sync_release u_fabric_reset_sync (
-    .clk         (hclk),
-    .async_rst_n (hresetn),
-    .rst_n       (fabric_reset_n)
-  );
-
   // register bridge, east end
   wire        bridge_request;
   wire        bridge_global;
@@ -66,7 +59,7 @@
 
   scdma_bridge_fabric u_bridge_fabric (
     .hclk           (hclk),
-    .rst_n          (fabric_reset_n),
+    .rst_n          (hresetn),
     .hsel           (hsel),
     .haddr          (haddr),
     .htrans_active  (htrans[1]),
@@ -88,7 +81,7 @@
   );
 
   // the bus expects hreadyout high throughout a reset, which reaches the bridge's
-  // flops only through the synchronizer
+  // flops only at the next hclk edge
   assign hreadyout = fabric_hreadyout | ~hresetn;
 
   wire [7:0]  channel_enable;
diff --git a/rtl/lib/reset_sync_release.v b/rtl/lib/reset_sync_release.v
deleted file mode 100644
--- a/rtl/lib/reset_sync_release.v
+++ /dev/null
@@ -1,19 +0,0 @@
-module reset_sync_release (
-  input  clk,
-  input  async_rst_n,
-  output rst_n
-);
-
-  reg stage1;
-  reg stage2;
-
-  always @(posedge clk) begin
-    stage1 <= async_rst_n;
-    stage2 <= stage1;
-  end
-
-  // assertion waits for the synchronizer; release follows the pin, which the
-  // bus protocol deasserts on a clock edge, so the first transfer is not lost
-  assign rst_n = stage2 | async_rst_n;
-
-endmodule

diff --git a/rtl/chan/chan_writer.v b/rtl/chan/chan_writer.v
index 18a82f6..c59ae23 100644
--- a/rtl/chan/chan_writer.v
+++ b/rtl/chan/chan_writer.v
@@ -24,10 +24,11 @@ module chan_writer (
   output        queue_drop,
   output        short_drop,
   output        settings_drop,
-  output reg    writing,
+  output        frame_written,
   output reg    frame_seen
 );
 
+  reg        writing;
   reg [6:0]  chip_index;
   reg [3:0]  interval;
   reg [1:0]  slot_macro;
@@ -83,6 +84,10 @@ module chan_writer (
   wire settings_bad = frame_start ? !settings_ok : settings_pending;
 
   assign short_drop = frame_start && writing && chips_seen;
+
+  // STATUS bit 0: a frame is being written from its first stored chip until
+  // its last chip is stored or it is dropped
+  assign frame_written = writing && chips_seen;
   assign settings_drop = settings_bad && chip_valid;
 
   assign word_push = chip_later && chip_index[1:0] == 2'd3;
diff --git a/rtl/chan/scdma_chan.v b/rtl/chan/scdma_chan.v
index 83a1ee3..519b753 100644
--- a/rtl/chan/scdma_chan.v
+++ b/rtl/chan/scdma_chan.v
@@ -66,7 +66,7 @@ module scdma_chan #(
   wire [6:0]  config_codes;
   wire [2:0]  config_modulation;
   wire [7:0]  config_gain;
-  wire        writing;
+  wire        frame_written;
   wire        frame_seen;
   wire [2:0]  queue_count;
   wire [2:0]  queue_waiting;
@@ -95,7 +95,7 @@ module scdma_chan #(
     .config_codes      (config_codes),
     .config_modulation (config_modulation),
     .config_gain       (config_gain),
-    .writing           (writing),
+    .writing           (frame_written),
     .despreading       (pass_busy || hold_full),
     .frames_waiting    (queue_waiting),
     .decoder_busy      (decoder_busy),
@@ -146,7 +146,7 @@ module scdma_chan #(
     .queue_drop        (queue_drop),
     .short_drop        (short_drop),
     .settings_drop     (settings_drop),
-    .writing           (writing),
+    .frame_written     (frame_written),
     .frame_seen        (frame_seen)
   );
 
diff --git a/tb/scdma_tb.sv b/tb/scdma_tb.sv
index 062859d..7ba8d50 100644
--- a/tb/scdma_tb.sv
+++ b/tb/scdma_tb.sv
@@ -2459,8 +2459,8 @@ module scdma_tb;
              load_first_taken, load_last_waited);
   endtask
 
-  // STATUS bit 0 after a frame_start with no chip yet: the interface does not say whether such a frame is being
-  // written, so either value passes, but with the same settings it must be the same after every way of getting there
+  // STATUS bit 0 is set by a frame's first stored chip alone, so a frame_start never sets it, whatever the
+  // settings and whether or not the channel is enabled
   task automatic check_status_written(input int channel, input int expected, input string when);
     logic [31:0] value;
     read_register(channel_address(channel, STATUS), value);
@@ -2468,10 +2468,53 @@ module scdma_tb;
       report_error($sformatf("channel %0d STATUS 0x%08h %s, expected bit 0 at %0d", channel, value, when, expected));
   endtask
 
-  task automatic test_status_start;
+  // one STATUS read of channel 3 against the first frame_start after a core reset, with the frame's first chip
+  // beside the strobe or one cycle after it. Strobe and chip reach the partition's pins through the same depth, and
+  // bit 6 shows whether the read came after the strobe there, which places the read against the chip.
+  task automatic status_read_trial(input int gap, input int delay, inout int preceding, inout int chip_cycle);
     logic [31:0] value;
-    int idle;
-    int idle_out_of_range;
+    pulse_core_reset(16);
+    settle_core();
+    write_register(channel_address(3, FRAME_CONFIG), 32'h000C_0200);
+    write_register(CHANNEL_ENABLE_ADDRESS, 32'h0000_0008);
+    write_register(FRAME_LOAD_ADDRESS, 32'h0000_0400);
+    wait_cycles(WRITE_MARGIN);
+
+    // hclk's period is 2.5 clk cycles, so starting every trial on a fifth cycle gives the bridge the same latency
+    // and each step of the delay moves the events by exactly one cycle against the read
+    while (cycle % 5 != 0)
+      @(negedge clk);
+    fork
+      read_register(channel_address(3, STATUS), value);
+      begin
+        wait_cycles(delay);
+        if (gap == 0) begin
+          drive_stray_chips(3, 1, 1'b1);
+        end else begin
+          drive_strobe();
+          drive_stray_chips(3, 1);
+        end
+      end
+    join
+    wait_cycles(10);
+
+    if (value[6] === 1'b1) begin
+      preceding++;
+      if (value[0] !== 1'b0)
+        report_error($sformatf("channel 3 STATUS 0x%08h from a read before the first frame_start, expected bit 0 at 0", value));
+    end else if (gap == 0 && value[0] !== 1'b1) begin
+      report_error($sformatf("channel 3 STATUS 0x%08h from a read after the first frame_start and its chip, expected bit 0 at 1",
+                             value));
+    end else if (gap == 1 && value[0] === 1'b0) begin
+      chip_cycle++;
+    end
+  endtask
+
+  task automatic test_status_start;
+    int errors_before;
+    int preceding;
+    int chip_cycle;
+    int trials;
     pulse_core_reset(16);
     settle_core();
     wait_cycles(20);
@@ -2482,23 +2525,20 @@ module scdma_tb;
     write_register(FRAME_LOAD_ADDRESS, 32'h0000_0400);
     strobe_after_write(WRITE_MARGIN);
     wait_cycles(20);
-    read_register(channel_address(3, STATUS), value);
-    idle = int'(value[0]);
-    $display("STATUS bit 0 after a frame_start with no chip yet: %0d", idle);
-    check_status_written(3, idle, "after the first frame_start");
-    check_status_written(4, idle, "after the first frame_start, with the channel disabled");
+    check_status_written(3, 0, "after the first frame_start");
+    check_status_written(4, 0, "after the first frame_start, with the channel disabled");
 
     drive_strobe();
     wait_cycles(20);
-    check_status_written(3, idle, "after a frame_start that ended a frame with no chip");
+    check_status_written(3, 0, "after a frame_start that ended a frame with no chip");
     drive_stray_chips(3, 1);
     wait_cycles(20);
     check_status_written(3, 1, "after a frame's first chip");
-    check_status_written(4, idle, "while another channel's frame is written");
+    check_status_written(4, 0, "while another channel's frame is written");
     drive_stray_chips(3, 99);
     drive_strobe();
     wait_cycles(20);
-    check_status_written(3, idle, "after a frame_start that dropped a short frame");
+    check_status_written(3, 0, "after a frame_start that dropped a short frame");
 
     // a whole frame, whose packets are only counted here
     capture_channel = 3;
@@ -2508,28 +2548,50 @@ module scdma_tb;
     check_status_written(3, 0, "after a frame's last chip");
     drive_strobe();
     wait_cycles(20);
-    check_status_written(3, idle, "after a frame_start that followed a whole frame");
+    check_status_written(3, 0, "after a frame_start that followed a whole frame");
     wait_cycles(3000);
     if (capture_count != 8)
       report_error($sformatf("channel 3 sent %0d words for its whole frame, expected 8", capture_count));
     capture_channel = -1;
     capture_count = 0;
 
-    // settings out of range are only found at the first chip, so the bit before it is again left open
+    // settings out of range, found at the first chip
     write_register(channel_address(3, FRAME_CONFIG), 32'd0);
+    write_register(channel_address(4, FRAME_CONFIG), 32'd0);
     strobe_after_write(WRITE_MARGIN);
     wait_cycles(20);
-    read_register(channel_address(3, STATUS), value);
-    idle_out_of_range = int'(value[0]);
-    $display("STATUS bit 0 after a frame_start with no chip yet and settings out of range: %0d", idle_out_of_range);
+    check_status_written(3, 0, "after a frame_start with settings out of range");
+    check_status_written(4, 0, "after a frame_start with settings out of range, with the channel disabled");
     drive_stray_chips(3, 1);
     wait_cycles(20);
     check_status_written(3, 0, "after a settings drop at the first chip");
     drive_strobe();
     wait_cycles(20);
-    check_status_written(3, idle_out_of_range, "after a frame_start that followed a settings drop");
+    check_status_written(3, 0, "after a frame_start that followed a settings drop");
     check_channel_counts(3, 1, -1, 32'd0, 32'h0001_0001);
     check_channel_counts(4, 0, -1, 32'd0, 32'd0);
+
+    // reads swept from after the first frame_start to before it. With the chip beside the strobe, bit 0 must read
+    // as the opposite of bit 6 in every trial. With the chip one cycle later, the read in the chip's own cycle
+    // comes after the strobe and must still give 0.
+    errors_before = errors;
+    for (int gap = 0; gap < 2; gap++) begin
+      preceding = 0;
+      chip_cycle = 0;
+      trials = 0;
+      while (trials < 48 && preceding == 0) begin
+        status_read_trial(gap, trials, preceding, chip_cycle);
+        trials++;
+      end
+      if (preceding == 0)
+        report_error($sformatf("no STATUS read of channel 3 came before the first frame_start in %0d trials", trials));
+      else if (gap == 1 && chip_cycle == 0)
+        report_error($sformatf("no STATUS read of channel 3 between the first frame_start and its chip a cycle later gave bit 0 at 0, in %0d trials",
+                               trials));
+    end
+    if (errors == errors_before)
+      $display("STATUS bit 0 around a frame's first chip: 0 from a read in its cycle at the partition's pins, 1 from one in the next");
+    drive_strobe();
     write_register(CHANNEL_ENABLE_ADDRESS, 32'd0);
   endtask
 
@@ -2601,11 +2663,28 @@ module scdma_tb;
     drive_stray_chips(1, 16 * 128, 1'b1);
     write_register(channel_address(1, FRAME_CONFIG), 32'h000C_0041);
     wait_cycles(WRITE_MARGIN);
-    repeat (4)
+    repeat (3)
       drive_stray_chips(1, 2 * 128, 1'b1);
+
+    // a frame of K = 4 in slots 22 and 23 finds slot 0 held at its third interval and is dropped there
+    write_register(channel_address(1, FRAME_CONFIG), 32'h000C_0043);
+    wait_cycles(WRITE_MARGIN);
+    drive_stray_chips(1, 200, 1'b1);
+    wait_cycles(20);
+    check_status_written(1, 1, "before a ring drop");
+    drive_stray_chips(1, 57);
+    wait_cycles(20);
+    check_status_written(1, 0, "after a ring drop in mid-frame");
+    check_register(channel_address(1, DROPS_RING), 32'h0000_0001, ALL_BITS, "DROPS_RING after a ring drop in mid-frame");
+    write_register(channel_address(1, FRAME_CONFIG), 32'h000C_0041);
+    wait_cycles(WRITE_MARGIN);
+    drive_stray_chips(1, 2 * 128, 1'b1);
     wait_cycles(20);
     check_register(channel_address(1, STATUS), 32'h0000_0012, 32'h0000_001F, "STATUS with four frames waiting");
-    drive_one_chip_frames(1, 65534);
+    drive_stray_chips(1, 1, 1'b1);
+    wait_cycles(20);
+    check_status_written(1, 0, "after a ring drop at the first chip");
+    drive_one_chip_frames(1, 65532);
     wait_cycles(20);
     check_register(channel_address(1, DROPS_RING), 32'h0000_FFFE, ALL_BITS, "DROPS_RING one short of saturation");
     drive_one_chip_frames(1, 5);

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
index 8f69abb..5b30939 100644
--- a/tb/scdma_tb.sv
+++ b/tb/scdma_tb.sv
@@ -2650,8 +2650,8 @@ module scdma_tb;
              load_first_taken, load_last_waited);
   endtask
 
-  // STATUS bit 0 after a frame_start with no chip yet: the interface does not say whether such a frame is being
-  // written, so either value passes, but with the same settings it must be the same after every way of getting there
+  // STATUS bit 0 is set by a frame's first stored chip alone, so a frame_start never sets it, whatever the
+  // settings and whether or not the channel is enabled
   task automatic check_status_written(input int channel, input int expected, input string when);
     logic [31:0] value;
     read_register(channel_address(channel, STATUS), value);
@@ -2659,10 +2659,78 @@ module scdma_tb;
       report_error($sformatf("channel %0d STATUS 0x%08h %s, expected bit 0 at %0d", channel, value, when, expected));
   endtask
 
+  // one STATUS read of channel 3 against the first frame_start after a core reset, with the frame's first chip
+  // beside the strobe or one cycle after it. Strobe and chip reach the partition's pins through the same depth, and
+  // bit 6 shows whether the read came after the strobe there, which places the read against the chip.
+  task automatic status_read_trial(input int gap, input int delay, output logic [31:0] value);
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
+  endtask
+
+  // delay from the start of a trial at which a strobe or chip reaches the partition's pins in the read's own cycle,
+  // found by the sweep of the first frame_start
+  int same_cycle_delay = -1;
+
+  // one STATUS read of channel 3 with a strobe, a chip or both driven so that they reach the partition's pins in the
+  // read's own cycle (after = 0) or in the one before it (after = 1). The trial starts like the sweep's, so the read
+  // has the same latency.
+  task automatic status_edge_trial(input bit strobe, input bit chip, input int after, input int expected,
+                                   input string event_name);
+    logic [31:0] value;
+    string when;
+    while (cycle % 5 != 0)
+      @(negedge clk);
+    fork
+      read_register(channel_address(3, STATUS), value);
+      begin
+        wait_cycles(same_cycle_delay - after);
+        if (chip) begin
+          drive_stray_chips(3, 1, strobe);
+        end else begin
+          frame_strobe = 1'b1;
+          @(negedge clk);
+          frame_strobe = 1'b0;
+        end
+      end
+    join
+    wait_cycles(10);
+
+    if (after == 0)
+      when = {"in the cycle of ", event_name};
+    else
+      when = {"in the cycle after ", event_name};
+    if (value[6] !== 1'b0 || value[0] !== 1'(expected))
+      report_error($sformatf("channel 3 STATUS 0x%08h from a read %s, expected bit 0 at %0d", value, when, expected));
+  endtask
+
   task automatic test_status_start;
     logic [31:0] value;
-    int idle;
-    int idle_out_of_range;
+    logic written [48];
+    int errors_before;
+    bit preceding;
+    int trials;
     pulse_core_reset(16);
     settle_core();
     wait_cycles(20);
@@ -2673,23 +2741,20 @@ module scdma_tb;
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
@@ -2699,28 +2764,148 @@ module scdma_tb;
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
+    // as the opposite of bit 6 in every trial. With the chip one cycle later, the strobe is driven one cycle later
+    // too, so the sweep ends one trial earlier, and after the strobe only the read in the chip's own cycle gives 0.
+    errors_before = errors;
+    for (int gap = 0; gap < 2; gap++) begin
+      trials = 0;
+      preceding = 0;
+      while (trials < 48 && !preceding) begin
+        status_read_trial(gap, trials, value);
+        written[trials] = value[0];
+        preceding = value[6] === 1'b1;
+        if (preceding && value[0] !== 1'b0)
+          report_error($sformatf("channel 3 STATUS 0x%08h from a read before the first frame_start, expected bit 0 at 0", value));
+        else if (gap == 0 && !preceding && value[0] !== 1'b1)
+          report_error($sformatf("channel 3 STATUS 0x%08h from a read after the first frame_start and its chip, expected bit 0 at 1",
+                                 value));
+        trials++;
+      end
+
+      if (!preceding) begin
+        report_error($sformatf("no STATUS read of channel 3 came before the first frame_start in %0d trials", trials));
+      end else if (gap == 0) begin
+        same_cycle_delay = trials - 1;
+      end else if (trials != same_cycle_delay) begin
+        report_error($sformatf("the first STATUS read of channel 3 before a frame_start driven a cycle later came at delay %0d, expected %0d",
+                               trials - 1, same_cycle_delay - 1));
+      end else if (trials < 3) begin
+        report_error($sformatf("the first STATUS read of channel 3 before a frame_start came at delay %0d, too early to read after the chip",
+                               trials - 1));
+      end else begin
+        if (written[trials - 2] !== 1'b0)
+          report_error("STATUS bit 0 of channel 3 read 1 in the cycle of the frame's first chip, a cycle after its frame_start");
+        for (int trial = 0; trial < trials - 2; trial++)
+          if (written[trial] !== 1'b1)
+            report_error($sformatf("STATUS bit 0 of channel 3 read 0 at delay %0d, after the frame's first chip", trial));
+      end
+    end
+    if (errors == errors_before)
+      $display("STATUS bit 0 around a frame's first chip: 0 from a read in its cycle at the partition's pins, 1 from one in the next");
+
+    // clearing edges, read against the offset that the sweep found, with the link blocked
+    if (same_cycle_delay < 1) begin
+      report_error("no read offset from the sweep, so the clearing edges of STATUS bit 0 were not read");
+    end else begin
+      errors_before = errors;
+      pulse_core_reset(16);
+      settle_core();
+      ready_percent = 0;
+      write_register(channel_address(3, FRAME_CONFIG), 32'h000C_004F);
+      write_register(CHANNEL_ENABLE_ADDRESS, 32'h0000_0008);
+      write_register(FRAME_LOAD_ADDRESS, 32'h0000_0400);
+      wait_cycles(WRITE_MARGIN);
+
+      // the rising edge again, now without a core reset before the read, to show that the offset still holds
+      drive_strobe();
+      status_edge_trial(1'b1, 1'b1, 0, 0, "a frame's first stored chip");
+      drive_stray_chips(3, 99);
+      drive_strobe();
+      status_edge_trial(1'b1, 1'b1, 1, 1, "a frame's first stored chip");
+
+      // that chip begins frame A (K = 16), which stalls in despread behind the blocked link, so the frames after it
+      // keep their slots and fill the queue
+      drive_stray_chips(3, 16 * 128 - 1);
+
+      // two frames of K = 2 in slots 16 to 19, each with a pause after its first interval
+      write_register(channel_address(3, FRAME_CONFIG), 32'h000C_0041);
+      wait_cycles(WRITE_MARGIN);
+      for (int after = 0; after < 2; after++) begin
+        drive_stray_chips(3, 128, 1'b1);
+        wait_cycles(20);
+        check_status_written(3, 1, "after exactly 128 chips of a frame of K = 2");
+        drive_stray_chips(3, 127);
+        status_edge_trial(1'b0, 1'b1, after, 1 - after, "a frame's last chip");
+      end
+
+      // short drops by a frame_start alone, then by a frame_start with a chip, which is stored as chip 0
+      write_register(channel_address(3, FRAME_CONFIG), 32'h000C_0040);
+      wait_cycles(WRITE_MARGIN);
+      drive_strobe();
+      for (int after = 0; after < 2; after++) begin
+        drive_stray_chips(3, 99);
+        status_edge_trial(1'b1, 1'b0, after, 1 - after, "a frame_start that dropped a short frame");
+      end
+      for (int after = 0; after < 2; after++) begin
+        drive_stray_chips(3, 99);
+        status_edge_trial(1'b1, 1'b1, after, 1, "a frame_start with a chip that dropped a short frame");
+      end
+      wait_cycles(20);
+      check_status_written(3, 1, "after a frame_start with a chip that dropped a short frame");
+      check_register(channel_address(3, DROPS_FRAME), 32'h0000_0005, ALL_BITS, "DROPS_FRAME after five short drops");
+
+      // two frames of K = 1 in slots 20 and 21 fill the queue, and the next two are dropped at their last chip
+      drive_stray_chips(3, 127);
+      drive_stray_chips(3, 128, 1'b1);
+      wait_cycles(20);
+      check_register(channel_address(3, STATUS), 32'h0000_0012, 32'h0000_005F, "STATUS with four frames waiting");
+      for (int after = 0; after < 2; after++) begin
+        drive_stray_chips(3, 127, 1'b1);
+        status_edge_trial(1'b0, 1'b1, after, 1 - after, "a last chip that the full queue dropped");
+      end
+      wait_cycles(20);
+      check_status_written(3, 0, "after a queue drop");
+      check_register(channel_address(3, DROPS_RING), 32'h0002_0000, ALL_BITS, "DROPS_RING after two queue drops");
+
+      // two slots are left, so frames of K = 4 are dropped at the first chip of their third interval
+      write_register(channel_address(3, FRAME_CONFIG), 32'h000C_0043);
+      wait_cycles(WRITE_MARGIN);
+      for (int after = 0; after < 2; after++) begin
+        drive_stray_chips(3, 2 * 128, 1'b1);
+        status_edge_trial(1'b0, 1'b1, after, 1 - after, "a ring drop in mid-frame");
+      end
+      check_register(channel_address(3, DROPS_RING), 32'h0002_0002, ALL_BITS, "DROPS_RING after two ring drops in mid-frame");
+      pulse_core_reset(16);
+      ready_percent = 100;
+      settle_core();
+      if (errors == errors_before)
+        $display("STATUS bit 0 at a last chip, a queue drop, a ring drop and a short drop: 1 from a read in the event's cycle, 0 from one in the next, and 1 in both with a chip beside the short drop");
+    end
+    drive_strobe();
     write_register(CHANNEL_ENABLE_ADDRESS, 32'd0);
   endtask
 
@@ -2792,11 +2977,28 @@ module scdma_tb;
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

diff --git a/model/scdma_model.py b/model/scdma_model.py
index f1942aa..6253daa 100644
--- a/model/scdma_model.py
+++ b/model/scdma_model.py
@@ -431,6 +431,35 @@ def status_frame_written(cycles):
     return bits
 
 
+# STATUS bit 7
+
+class DropCycle(NamedTuple):
+    drop: bool = False
+    status_read: bool = False
+    core_reset: bool = False
+
+
+def status_drop_seen(cycles):
+    bits = {}
+    seen = False
+    for cycle, pins in enumerate(cycles):
+        # the read data register is held at zero while rst_n is low, and a drop
+        # caused in a reset cycle is lost
+        if pins.core_reset:
+            if pins.status_read:
+                bits[cycle] = 0
+            seen = False
+            continue
+
+        # a drop in the read's own cycle is left for the next read
+        if pins.status_read:
+            bits[cycle] = int(seen)
+            seen = False
+        if pins.drop:
+            seen = True
+    return bits
+
+
 # top
 
 def packet_beats(channel, packet):
diff --git a/rtl/chan/chan_regs.v b/rtl/chan/chan_regs.v
index 9495818..a92ad2e 100644
--- a/rtl/chan/chan_regs.v
+++ b/rtl/chan/chan_regs.v
@@ -47,6 +47,7 @@ module chan_regs #(
   reg [31:0] frames_done;
   reg [15:0] last_frame;
   reg [31:0] read_value;
+  reg        drop_seen;
 
   // frame settings
   always @(posedge clk) begin
@@ -82,6 +83,19 @@ module chan_regs #(
     end
   end
 
+  // STATUS bit 7: a drop of any kind since the last STATUS read. A drop in the
+  // cycle of the read sets it again, so that the next read shows it, and a
+  // saturated counter does not hide it.
+  wire status_read = reg_read && reg_addr == STATUS;
+  wire any_drop = ring_drop || queue_drop || short_drop || settings_drop;
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      drop_seen <= 1'b0;
+    else
+      drop_seen <= any_drop || (drop_seen && !status_read);
+  end
+
   // frames sent by the decoder
   always @(posedge clk) begin
     if (!rst_n) begin
@@ -97,7 +111,7 @@ module chan_regs #(
   always @(*) begin
     case (reg_addr)
       FRAME_CONFIG:   read_value = {8'd0, config_gain, 1'b0, config_modulation, 1'b0, config_codes, config_intervals};
-      STATUS:         read_value = {25'd0, !frame_seen, decoder_busy, frames_waiting, despreading, writing};
+      STATUS:         read_value = {24'd0, drop_seen, !frame_seen, decoder_busy, frames_waiting, despreading, writing};
       DROPS_RING:     read_value = {queue_drops, ring_drops};
       DROPS_FRAME:    read_value = {settings_drops, short_drops};
       DESPREAD_CYCLE: read_value = despread_cycles;
diff --git a/rtl/include/scdma_defs.vh b/rtl/include/scdma_defs.vh
index 7e69dab..1611698 100644
--- a/rtl/include/scdma_defs.vh
+++ b/rtl/include/scdma_defs.vh
@@ -1,3 +1,3 @@
 `define SCDMA_LANES 12
 `define SCDMA_CHANNELS 8
-`define SCDMA_IDENTITY 32'h5CD7_0100
+`define SCDMA_IDENTITY 32'h5CD7_0104
diff --git a/tests/model/test_status_drops.py b/tests/model/test_status_drops.py
new file mode 100644
index 0000000..6fe9a5e
--- /dev/null
+++ b/tests/model/test_status_drops.py
@@ -0,0 +1,112 @@
+import random
+
+import pytest
+
+import scdma_model as model
+
+DROP = 10
+NEXT_READ = DROP + 5
+
+
+def pins(length, drops=(), reads=(), resets=()):
+    return [model.DropCycle(drop=cycle in drops, status_read=cycle in reads, core_reset=cycle in resets)
+            for cycle in range(length)]
+
+
+def shown(length, drops=(), reads=(), resets=()):
+    return model.status_drop_seen(pins(length, drops, reads, resets))
+
+
+def drops_per_read(drops, reads, resets):
+    counts = {read: 0 for read in reads}
+    for drop in drops:
+        if drop in resets:
+            continue
+        later = [read for read in sorted(reads) if read > drop]
+        if not later:
+            continue
+        read = later[0]
+        if any(drop < reset <= read for reset in resets):
+            continue
+        counts[read] += 1
+    return counts
+
+
+@pytest.mark.parametrize("offset, read_bit, next_bit", [
+    (-2, 0, 1),
+    (-1, 0, 1),
+    (0, 0, 1),
+    (1, 1, 0),
+    (2, 1, 0),
+])
+def test_one_drop_near_a_read(offset, read_bit, next_bit):
+    read = DROP + offset
+    assert shown(20, drops={DROP}, reads={read, NEXT_READ}) == {read: read_bit, NEXT_READ: next_bit}
+
+
+def test_several_drops_are_shown_by_one_read():
+    assert shown(20, drops={2, 3, 4, 7}, reads={9, 12}) == {9: 1, 12: 0}
+
+
+def test_drops_and_reads_in_every_cycle():
+    reads = shown(20, drops=set(range(20)), reads=set(range(20)))
+    assert reads == {cycle: int(cycle > 0) for cycle in range(20)}
+
+
+def test_read_of_nothing():
+    assert shown(40, reads={0, 1, 5, 6, 39}) == {0: 0, 1: 0, 5: 0, 6: 0, 39: 0}
+
+
+def test_drop_after_the_last_read_waits():
+    assert shown(20, drops={12}, reads={4, 12}) == {4: 0, 12: 0}
+
+
+def test_reads_only_where_asked():
+    cycles = [model.DropCycle(drop=True), model.DropCycle(), model.DropCycle(status_read=True)]
+    assert model.status_drop_seen(cycles) == {2: 1}
+
+
+def test_reset_clears_the_bit():
+    assert shown(20, drops={3}, reads={9}, resets={6}) == {9: 0}
+
+
+def test_drop_in_a_reset_cycle_is_lost():
+    assert shown(20, drops={6}, reads={9}, resets={6}) == {9: 0}
+
+
+def test_drop_in_the_first_cycle_after_reset():
+    assert shown(20, drops={7}, reads={7, 8, 9}, resets={6}) == {7: 0, 8: 1, 9: 0}
+
+
+def test_read_in_the_first_cycle_after_reset():
+    assert shown(20, drops={2, 5}, reads={7}, resets={4, 5, 6}) == {7: 0}
+
+
+def test_read_during_reset_gives_zero():
+    assert shown(20, drops={3}, reads={6, 9}, resets={5, 6, 7}) == {6: 0, 9: 0}
+
+
+def test_read_before_reset_shows_earlier_drops():
+    assert shown(20, drops={3}, reads={5}, resets={6}) == {5: 1}
+
+
+@pytest.mark.parametrize("seed", range(8))
+def test_each_drop_shown_by_exactly_one_read(seed):
+    generator = random.Random(seed)
+    length = 2000
+    drops = {cycle for cycle in range(length) if generator.random() < 0.05}
+    reads = {cycle for cycle in range(length) if generator.random() < 0.02}
+    counts = drops_per_read(drops, reads, set())
+    assert sum(counts.values()) == len([drop for drop in drops if drop < max(reads)])
+    assert shown(length, drops, reads) == {read: int(count > 0) for read, count in counts.items()}
+
+
+@pytest.mark.parametrize("seed", range(8))
+def test_random_drops_reads_and_resets(seed):
+    generator = random.Random(100 + seed)
+    length = 2000
+    drops = {cycle for cycle in range(length) if generator.random() < 0.05}
+    reads = {cycle for cycle in range(length) if generator.random() < 0.05}
+    resets = {cycle for cycle in range(length) if generator.random() < 0.01}
+    counts = drops_per_read(drops, reads, resets)
+    assert shown(length, drops, reads, resets) == {read: int(count > 0) for read, count in counts.items()}

diff --git a/design.json b/design.json
index b7e29b0..5ed56cb 100644
--- a/design.json
+++ b/design.json
@@ -9,6 +9,7 @@
     "rtl/lce_tracker.sv",
     "rtl/lce_ring_node.sv",
     "rtl/lce_regs.sv",
+    "rtl/lce_line_count.sv",
     "rtl/lce_bist.sv",
     "rtl/lce_ingress.sv",
     "rtl/lce_egress.sv",
diff --git a/rtl/lce.sv b/rtl/lce.sv
index db2433e..91c2de0 100644
--- a/rtl/lce.sv
+++ b/rtl/lce.sv
@@ -81,6 +81,8 @@ module lce #(
   logic         reg_write;
   logic [15:0]  reg_write_data;
   logic [15:0]  reg_read_data;
+  logic [15:0]  raw_lines;
+  logic [15:0]  poisoned_lines;
 
   // Unit idle flags
   logic         wr_ingress_idle;
@@ -641,7 +643,23 @@ module lce #(
     .bist_busy(bist_busy),
     .bist_done(bist_done),
     .bist_fail(bist_fail),
-    .bist_fail_mask(bist_fail_mask)
+    .bist_fail_mask(bist_fail_mask),
+    .raw_lines(raw_lines),
+    .poisoned_lines(poisoned_lines)
+  );
+
+  // Lines counted at the ports for RAW_LINES and POISONED_LINES
+  lce_line_count u_line_count (
+    .clk(mclk),
+    .rst(mrst),
+    .mw_valid(mw_valid),
+    .mw_ready(mw_ready),
+    .mw_beats(mw_beats),
+    .hr_valid(hr_valid),
+    .hr_ready(hr_ready),
+    .hr_poison(hr_poison),
+    .raw_lines(raw_lines),
+    .poisoned_lines(poisoned_lines)
   );
 
 endmodule
diff --git a/rtl/lce_line_count.sv b/rtl/lce_line_count.sv
new file mode 100644
index 0000000..7706f21
--- /dev/null
+++ b/rtl/lce_line_count.sv
@@ -0,0 +1,69 @@
+// Line counters at the ports
+
+module lce_line_count (
+  input  logic        clk,
+  input  logic        rst,
+
+  // Memory write stream, as it leaves the lane
+  input  logic        mw_valid,
+  input  logic        mw_ready,
+  input  logic [1:0]  mw_beats,
+
+  // Host read stream, as it leaves the lane
+  input  logic        hr_valid,
+  input  logic        hr_ready,
+  input  logic        hr_poison,
+
+  // Counts since the last reset, modulo 2^16
+  output logic [15:0] raw_lines,
+  output logic [15:0] poisoned_lines
+);
+
+  logic [1:0] mw_beat;
+  logic [1:0] hr_beat;
+  logic       raw_line_taken;
+  logic       poisoned_line_taken;
+
+  // Count beats from the last reset, as the far side does, and mark the last beat of each line
+  // A line on hr_ always has four beats, so its beat count wraps at each line.
+  // The marks are registered, so that the ports' readies see only a short path.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      mw_beat <= '0;
+      hr_beat <= '0;
+      raw_line_taken <= 1'b0;
+      poisoned_line_taken <= 1'b0;
+    end else begin
+      raw_line_taken <= 1'b0;
+      poisoned_line_taken <= 1'b0;
+      if (mw_valid && mw_ready) begin
+        if (mw_beat == mw_beats) begin
+          mw_beat <= '0;
+          raw_line_taken <= mw_beats == 2'd3;
+        end else begin
+          mw_beat <= mw_beat + 2'd1;
+        end
+      end
+      if (hr_valid && hr_ready) begin
+        hr_beat <= hr_beat + 2'd1;
+        poisoned_line_taken <= hr_beat == 2'd3 && hr_poison;
+      end
+    end
+  end
+
+  // Count the lines, wrapping past 65,535
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      raw_lines <= '0;
+      poisoned_lines <= '0;
+    end else begin
+      if (raw_line_taken) begin
+        raw_lines <= raw_lines + 16'd1;
+      end
+      if (poisoned_line_taken) begin
+        poisoned_lines <= poisoned_lines + 16'd1;
+      end
+    end
+  end
+
+endmodule
diff --git a/rtl/lce_regs.sv b/rtl/lce_regs.sv
index 4edd0b6..e6a7953 100644
--- a/rtl/lce_regs.sv
+++ b/rtl/lce_regs.sv
@@ -19,13 +19,24 @@ module lce_regs (
   input  logic        bist_busy,
   input  logic        bist_done,
   input  logic        bist_fail,
-  input  logic [7:0]  bist_fail_mask
+  input  logic [7:0]  bist_fail_mask,
+  input  logic [15:0] raw_lines,
+  input  logic [15:0] poisoned_lines
 );
 
   localparam logic [7:0] ADDRESS_CTRL = 8'h00;
   localparam logic [7:0] ADDRESS_BIST = 8'h01;
+  localparam logic [7:0] ADDRESS_RAW_LINES = 8'h02;
+  localparam logic [7:0] ADDRESS_POISONED_LINES = 8'h03;
   localparam logic [1:0] LIMIT_DEFAULT = 2'd2;
 
+  // mclk cycles that the loop waits after mrst before it takes a snapshot or raises the request.
+  // mrst drops the request at once, and rclk has stopped capturing once its synchronizer
+  // shows the request low: at most three rclk edges later, then one more for the acknowledge
+  // to fall. 40 cycles at 900 MHz are 44 ns, five and a half 8 ns rclk periods; the
+  // acknowledge's own synchronizer is then waited for by the loop as before.
+  localparam int RESTART_WAIT = 40;
+
   // Ring clock registers
   logic [1:0] ctrl_limit;
   logic       bist_pending;
@@ -39,6 +50,8 @@ module lce_regs (
   logic       status_done;
   logic       status_fail;
   logic [7:0] status_mask;
+  logic [15:0] status_raw_lines;
+  logic [15:0] status_poisoned_lines;
   logic       req_sync;
   logic       capture;
   logic       busy_read;
@@ -51,6 +64,11 @@ module lce_regs (
   logic       snapshot_done;
   logic       snapshot_fail;
   logic [7:0] snapshot_mask;
+  logic [15:0] snapshot_raw_lines;
+  logic [15:0] snapshot_poisoned_lines;
+  logic [5:0] restart_count;
+  logic       restart_done;
+  logic       copy_idle;
 
   // Bring the request to the ring clock
   lce_sync #(.WIDTH(1)) u_req_sync (
@@ -68,6 +86,8 @@ module lce_regs (
     case (reg_address)
       ADDRESS_CTRL: reg_read_data = {14'd0, ctrl_limit};
       ADDRESS_BIST: reg_read_data = {status_mask, 5'd0, status_fail, status_done, busy_read};
+      ADDRESS_RAW_LINES: reg_read_data = status_raw_lines;
+      ADDRESS_POISONED_LINES: reg_read_data = status_poisoned_lines;
       default: reg_read_data = 16'd0;
     endcase
   end
@@ -84,6 +104,8 @@ module lce_regs (
       status_done <= 1'b0;
       status_fail <= 1'b0;
       status_mask <= '0;
+      status_raw_lines <= '0;
+      status_poisoned_lines <= '0;
     end else begin
       if (reg_write && reg_address == ADDRESS_CTRL) begin
         ctrl_limit <= reg_write_data[1:0];
@@ -100,12 +122,14 @@ module lce_regs (
         end
       end
 
-      // Skip the first status after reset, since it was taken before the lane cleared it
+      // Skip the first status and counts after reset, since they were taken before the reset ended
       if (capture && !fresh) begin
         status_busy <= snapshot_busy;
         status_done <= snapshot_done;
         status_fail <= snapshot_fail;
         status_mask <= snapshot_mask;
+        status_raw_lines <= snapshot_raw_lines;
+        status_poisoned_lines <= snapshot_poisoned_lines;
       end
     end
   end
@@ -127,6 +151,23 @@ module lce_regs (
     .sync_out(ack_sync)
   );
 
+  // Wait after mrst until rclk can no longer capture
+  // mrst may be shorter than one rclk period, so rclk can still see an earlier request high
+  // after the reset has ended. Until the wait is over, the request stays low and the snapshot
+  // unchanged.
+  always_ff @(posedge mclk) begin
+    if (mrst) begin
+      restart_count <= '0;
+      restart_done <= 1'b0;
+    end else if (!restart_done) begin
+      restart_count <= restart_count + 6'd1;
+      restart_done <= restart_count == 6'(RESTART_WAIT - 1);
+    end
+  end
+
+  // Start a round only with the request and its acknowledge both low
+  assign copy_idle = restart_done && !req && !ack_sync;
+
   // Request a copy, take it on acknowledge, and repeat
   // Reset leaves the request low, which is the state that waits for the acknowledge to fall
   always_ff @(posedge mclk) begin
@@ -139,7 +180,7 @@ module lce_regs (
     end else begin
       bist_start <= 1'b0;
       bist_status_clear <= 1'b0;
-      if (!req && !ack_sync) begin
+      if (copy_idle) begin
         req <= 1'b1;
       end
       if (req && ack_sync) begin
@@ -152,14 +193,17 @@ module lce_regs (
     end
   end
 
-  // Take the status as the request rises and hold it while high
-  // It has no reset, so that a lane reset never changes it while the ring clock may be taking it
+  // Take the status and counts as the request rises and hold them while high
+  // They have no reset, so that a lane reset never changes them while the ring clock may be
+  // taking them; after mrst they stay unchanged until the wait is over.
   always_ff @(posedge mclk) begin
-    if (!mrst && !req && !ack_sync) begin
+    if (!mrst && copy_idle) begin
       snapshot_busy <= bist_busy;
       snapshot_done <= bist_done;
       snapshot_fail <= bist_fail;
       snapshot_mask <= bist_fail_mask;
+      snapshot_raw_lines <= raw_lines;
+      snapshot_poisoned_lines <= poisoned_lines;
     end
   end
 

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
index 4edd0b6..2fd5d57 100644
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
@@ -152,14 +193,25 @@ module lce_regs (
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
+    end
+  end
+
+  // Check that the snapshot never loads while rclk can still capture it
+  // After rrst the first capture is skipped, so until then a request left in the synchronizer does no harm.
+  always_ff @(posedge mclk) begin
+    if (!mrst && copy_idle) begin
+      assert (fresh || !(req_sync || u_req_sync.first_stage));
     end
   end
 
diff --git a/tb/lce_model_pkg.sv b/tb/lce_model_pkg.sv
index bc3949e..a3638b3 100644
--- a/tb/lce_model_pkg.sv
+++ b/tb/lce_model_pkg.sv
@@ -385,4 +385,86 @@ package lce_model_pkg;
     end
   endfunction
 
+  // Line counters as the ring reads them
+  // The lane copies its counters to the ring clock once a round of the request loop, so a read can return any value
+  // that a counter held within a window of time. Each value is therefore kept with the time from which the counter
+  // held it, and values older than the window are dropped.
+  class line_counts;
+    realtime change_times[$];
+    logic [15:0] raw_values[$];
+    logic [15:0] poisoned_values[$];
+    logic [15:0] raw;
+    logic [15:0] poisoned;
+
+    function new();
+      raw = '0;
+      poisoned = '0;
+      keep(0.0);
+    endfunction
+
+    // Note the values from a time on, in time order
+    function void keep(input realtime from);
+      int position;
+
+      position = change_times.size();
+      while (position > 0 && change_times[position-1] > from) begin
+        position--;
+      end
+      change_times.insert(position, from);
+      raw_values.insert(position, raw);
+      poisoned_values.insert(position, poisoned);
+    endfunction
+
+    // Count a line at its last beat, modulo 2^16
+    function void count(input realtime from, input logic raw_line, input logic poisoned_line);
+      if (raw_line) begin
+        raw = raw + 16'd1;
+      end
+      if (poisoned_line) begin
+        poisoned = poisoned + 16'd1;
+      end
+      if (raw_line || poisoned_line) begin
+        keep(from);
+      end
+    endfunction
+
+    // Clear both counters, as mclk reset does
+    function void clear(input realtime from);
+      raw = '0;
+      poisoned = '0;
+      keep(from);
+    endfunction
+
+    // Drop values that ended before a time
+    function void forget(input realtime cut);
+      while (change_times.size() > 1 && change_times[1] <= cut) begin
+        void'(change_times.pop_front());
+        void'(raw_values.pop_front());
+        void'(poisoned_values.pop_front());
+      end
+    endfunction
+
+    // Latest time up to high at which a counter held a value in [low, high), or -1 if it never did
+    function realtime held(input logic poisoned_counter, input logic [15:0] value, input realtime low,
+                           input realtime high);
+      realtime ending;
+      int position;
+
+      ending = high;
+      for (position = change_times.size() - 1; position >= 0; position--) begin
+        if (change_times[position] < ending && ending > low
+            && (poisoned_counter ? poisoned_values[position] : raw_values[position]) == value) begin
+          return (ending < high) ? ending : high;
+        end
+        if (change_times[position] < ending) begin
+          ending = change_times[position];
+        end
+        if (ending <= low) begin
+          break;
+        end
+      end
+      return -1.0;
+    endfunction
+  endclass
+
 endpackage
diff --git a/tb/lce_tb.sv b/tb/lce_tb.sv
index 9df8060..8d3dbe2 100644
--- a/tb/lce_tb.sv
+++ b/tb/lce_tb.sv
@@ -8,6 +8,8 @@ module lce_tb;
   // Register addresses
   localparam logic [7:0] ADDRESS_CTRL = 8'h00;
   localparam logic [7:0] ADDRESS_BIST = 8'h01;
+  localparam logic [7:0] ADDRESS_RAW_LINES = 8'h02;
+  localparam logic [7:0] ADDRESS_POISONED_LINES = 8'h03;
   localparam logic [7:0] ADDRESS_UNKNOWN = 8'h5a;
 
   // Spec figures
@@ -18,6 +20,17 @@ module lce_tb;
   localparam int RESET_SETTLE_CYCLES = 4;
   localparam int MARCH_MIN_CYCLES = 6 * 128;
   localparam int REQUEST_WAIT_RCLK = 60;
+  localparam real RCLK_PERIOD = 8.0;
+
+  // A counter read returns the count at an mclk edge no more than COUNT_LAG_RCLK rclk cycles before the read's header.
+  // After a reset of either domain alone, the copies recover within the rclk cycles below.
+  localparam int COUNT_LAG_RCLK = 8;
+  localparam int COUNT_MRESET_RCLK = 11;
+  localparam int COUNT_RRESET_RCLK = 10;
+  localparam int COUNT_WRAP = 65536;
+
+  // mclk cycles that the lane waits after mrst before it asks for a copy of the registers
+  localparam int RESTART_WAIT_CYCLES = 40;
 
   // Entries that a line of bad indexes reads, one from each group of a raw line
   localparam int STALE_INDEXES [4] = '{15, 11, 7, 3};
@@ -144,6 +157,20 @@ module lce_tb;
   int cycle;
   int rcycle;
 
+  // Line counters as the lane should hold them, and what their reads showed
+  line_counts counts = new();
+  logic counts_cleared;
+  realtime mrst_fall_time;
+  realtime mrst_rise_time;
+  realtime rrst_fall_time;
+  realtime rrst_rise_time;
+  realtime ring_header_time;
+  int count_reads;
+  real count_lag_worst;
+  real count_lag_best;
+  realtime read_times[$];
+  logic [15:0] read_values[$];
+
   // Stream knobs
   int hw_gap_percent;
   int mr_gap_percent;
@@ -190,6 +217,8 @@ module lce_tb;
   int hw_pause_beat;
   int mr_pause_tag;
   int mr_pause_beat;
+  int mw_pause_tag;
+  int hr_pause_tag;
   int first_beat_cycles[$];
 
   // Beat of the line that an mclk reset cut
@@ -686,6 +715,7 @@ module lce_tb;
         if (mw_beat == int'(mw_line_beats)) begin
           mw_lines_seen++;
           checks++;
+          counts.count($realtime + 1.5 * period_ns, mw_line_beats == 2'd3, 1'b0);
           if (mw_expected.size() == 0) begin
             fail($sformatf("mw_ line tag %h not expected", mw_line_tag));
           end else begin
@@ -712,7 +742,8 @@ module lce_tb;
         end
       end
 
-      mw_ready <= (cycle >= stall_until) && ($urandom_range(0, 99) < mw_ready_percent);
+      mw_ready <= (cycle >= stall_until) && !(mw_pause_tag >= 0 && mw_line_tag == 16'(mw_pause_tag) && mw_beat == 3)
+                  && ($urandom_range(0, 99) < mw_ready_percent);
     end
   end
 
@@ -763,6 +794,7 @@ module lce_tb;
         if (hr_beat == 3) begin
           hr_lines_seen++;
           checks++;
+          counts.count($realtime + 1.5 * period_ns, 1'b0, hr_poison_collect[3]);
           if (hr_expected.size() == 0) begin
             fail($sformatf("hr_ line tag %h not expected", hr_line_tag));
           end else begin
@@ -798,7 +830,8 @@ module lce_tb;
         end
       end
 
-      hr_ready <= (cycle >= stall_until) && ($urandom_range(0, 99) < hr_ready_percent);
+      hr_ready <= (cycle >= stall_until) && !(hr_pause_tag >= 0 && hr_line_tag == 16'(hr_pause_tag) && hr_beat == 3)
+                  && ($urandom_range(0, 99) < hr_ready_percent);
     end
   end
 
@@ -843,6 +876,39 @@ module lce_tb;
     end
   end
 
+  // Clear the line counts as the lane does
+  // A line counts from the second mclk edge after its last beat, the first edge at which the copy can take it. A
+  // reset clears the counts from the second edge after the first one that sees mrst_n low, once the reset has passed
+  // its synchronizer. The model's values change half a cycle before those edges.
+  always @(posedge mclk) begin
+    if (mrst_n === 1'b0) begin
+      if (!counts_cleared) begin
+        counts.clear($realtime + 1.5 * period_ns);
+        counts_cleared = 1'b1;
+      end
+    end else begin
+      counts_cleared = 1'b0;
+    end
+    counts.forget($realtime - 20000.0);
+  end
+
+  // Reset times for the copies' recovery
+  always @(negedge mrst_n) begin
+    mrst_fall_time = $realtime;
+  end
+
+  always @(posedge mrst_n) begin
+    mrst_rise_time = $realtime;
+  end
+
+  always @(negedge rrst_n) begin
+    rrst_fall_time = $realtime;
+  end
+
+  always @(posedge rrst_n) begin
+    rrst_rise_time = $realtime;
+  end
+
   // Outputs while valid is low
   // Sampled on the falling edge, half a cycle after the outputs change. The rule starts when mrst_n is seen high,
   // which the reset synchronizer holds off the lane's logic for two more edges.
@@ -919,6 +985,7 @@ module lce_tb;
     ring_word_cycles.delete();
     @(negedge rclk);
     start = rcycle;
+    ring_header_time = $realtime + RCLK_PERIOD / 2.0;
     for (index = 0; index < count; index++) begin
       ring_in_valid = 1'b1;
       ring_in = words_in[index];
@@ -973,6 +1040,49 @@ module lce_tb;
     end
   endtask
 
+  // Check a counter read against the model
+  // A read returns the counter's value at an mclk edge from COUNT_LAG_RCLK rclk cycles before the edge that samples
+  // its header to the edge that samples its data word. Until the first new copy after mrst_n alone, it can still
+  // return the copy from before the reset, and until the second capture after rrst_n alone it can read 0.
+  task automatic check_count(input logic [7:0] address, input logic [15:0] value, input realtime header_time);
+    realtime data_time;
+    realtime low;
+    realtime latest;
+    logic mclk_recovering;
+    logic ring_recovering;
+    real lag;
+    string name;
+
+    name = (address == ADDRESS_RAW_LINES) ? "RAW_LINES" : "POISONED_LINES";
+    data_time = header_time + RCLK_PERIOD;
+    low = header_time - COUNT_LAG_RCLK * RCLK_PERIOD;
+    mclk_recovering = mrst_fall_time < data_time
+                      && (mrst_rise_time < mrst_fall_time
+                          || data_time < mrst_rise_time + COUNT_MRESET_RCLK * RCLK_PERIOD);
+    ring_recovering = rrst_fall_time < data_time
+                      && (rrst_rise_time < rrst_fall_time
+                          || data_time < rrst_rise_time + COUNT_RRESET_RCLK * RCLK_PERIOD);
+    if (mclk_recovering && mrst_fall_time - COUNT_LAG_RCLK * RCLK_PERIOD < low) begin
+      low = mrst_fall_time - COUNT_LAG_RCLK * RCLK_PERIOD;
+    end
+
+    latest = counts.held(address == ADDRESS_POISONED_LINES, value, low, data_time);
+    checks++;
+    count_reads++;
+    if (latest < 0.0 && !(ring_recovering && value == 16'd0)) begin
+      fail($sformatf("%s reads %0d, a value the model did not hold from %0.3f ns to %0.3f ns (now %0d)", name,
+                     value, low, data_time, (address == ADDRESS_RAW_LINES) ? counts.raw : counts.poisoned));
+    end else if (!mclk_recovering && !ring_recovering) begin
+      lag = (header_time - latest) / RCLK_PERIOD;
+      if (lag > count_lag_worst) begin
+        count_lag_worst = lag;
+      end
+      if (lag < count_lag_best) begin
+        count_lag_best = lag;
+      end
+    end
+  endtask
+
   task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
     logic [15:0] header_out;
 
@@ -980,6 +1090,71 @@ module lce_tb;
     if (header_out != {2'b01, 6'd0, address}) begin
       fail($sformatf("ring read %h: header %h", address, header_out));
     end
+    if (address == ADDRESS_RAW_LINES || address == ADDRESS_POISONED_LINES) begin
+      check_count(address, value, ring_header_time);
+    end
+  endtask
+
+  // Read line counters in frames back to back, with idle cycles between frames and more after the first
+  // Each header is driven half an rclk cycle before the edge that samples it.
+  task automatic read_counts(input logic [7:0] addresses[$], input int gap, input int first_gap);
+    realtime header_times[$];
+    logic [15:0] header_expected;
+    int frame;
+    int index;
+
+    ring_words.delete();
+    ring_word_cycles.delete();
+    read_times.delete();
+    read_values.delete();
+    for (frame = 0; frame < addresses.size(); frame++) begin
+      @(negedge rclk);
+      ring_in_valid = 1'b1;
+      ring_in = {2'b00, 6'd0, addresses[frame]};
+      header_times.push_back($realtime + RCLK_PERIOD / 2.0);
+      @(negedge rclk);
+      ring_in = 16'hdead;
+      for (index = 0; index < gap + ((frame == 0) ? first_gap : 0); index++) begin
+        @(negedge rclk);
+        ring_in_valid = 1'b0;
+        ring_in = 16'($urandom);
+      end
+    end
+    @(negedge rclk);
+    ring_in_valid = 1'b0;
+    ring_in = 16'($urandom);
+    repeat (4) @(posedge rclk);
+
+    // Check each answer
+    if (ring_words.size() != 2 * addresses.size()) begin
+      fail($sformatf("%0d counter reads gave %0d words", addresses.size(), ring_words.size()));
+      return;
+    end
+    for (frame = 0; frame < addresses.size(); frame++) begin
+      header_expected = {2'b01, 6'd0, addresses[frame]};
+      if (ring_words[2*frame] != header_expected) begin
+        fail($sformatf("counter read %h: header %h", addresses[frame], ring_words[2*frame]));
+      end
+      check_count(addresses[frame], ring_words[2*frame+1], header_times[frame]);
+      read_times.push_back(header_times[frame] + RCLK_PERIOD);
+      read_values.push_back(ring_words[2*frame+1]);
+    end
+  endtask
+
+  // Read both counters after the lane has been idle, when they must hold the model's counts
+  task automatic expect_counts(input string label);
+    logic [15:0] raw;
+    logic [15:0] poisoned;
+
+    repeat (2 * COUNT_LAG_RCLK) @(posedge rclk);
+    ring_read(ADDRESS_RAW_LINES, raw);
+    ring_read(ADDRESS_POISONED_LINES, poisoned);
+    checks++;
+    if (raw != counts.raw || poisoned != counts.poisoned) begin
+      fail($sformatf("%s: RAW_LINES %0d, POISONED_LINES %0d, expected %0d and %0d", label, raw, poisoned, counts.raw,
+                     counts.poisoned));
+    end
+    $display("%s: RAW_LINES %0d, POISONED_LINES %0d", label, raw, poisoned);
   endtask
 
   task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string label);
@@ -1688,7 +1863,7 @@ module lce_tb;
     end
     expect_register(ADDRESS_CTRL, 16'h0003, "CTRL after done frames");
 
-    // Unknown address
+    // Unknown address, then a write to 0x02, an unknown address until RAW_LINES took it as read-only
     ring_frame(1'b0, 1'b0, 0, ADDRESS_UNKNOWN, 16'h9999, header_out, data_out);
     if (header_out != {2'b01, 6'd0, ADDRESS_UNKNOWN} || data_out != 16'h0000) begin
       fail($sformatf("unknown read left as %h %h", header_out, data_out));
@@ -2044,9 +2219,556 @@ module lce_tb;
     drain(8000);
   endtask
 
+  // Name a test inside a run
+  task automatic begin_test(input string name);
+    $display("test %s", name);
+  endtask
+
+  // Memory line of three beats with a decode error, an index not yet pushed in group 0 or a reserved prefix in group 3
+  // An error in group 3 poisons the last beat alone, so only the last beat tells the counter.
+  task automatic memory_damaged(input logic late);
+    logic [543:0] stream;
+    int offset;
+    int position;
+
+    stream = '0;
+    offset = 0;
+    if (!late) begin
+      put_code(stream, offset, int'(lce_pkg::CODE_FULL), 0, 0);
+    end
+    for (position = late ? 0 : 1; position < 11 - int'(late); position++) begin
+      put_code(stream, offset, int'(lce_pkg::CODE_XXXX), 0, $urandom);
+    end
+    while (position < 15) begin
+      put_code(stream, offset, int'(lce_pkg::CODE_ZERO), 0, 0);
+      position++;
+    end
+    put_code(stream, offset, late ? CODE_RESERVED : int'(lce_pkg::CODE_ZERO), 0, 0);
+    memory_stored(SHAPE_GIVEN, stream[511:0], 2);
+  endtask
+
+  // Keep both directions busy with lines that the counters take and lines that they pass over
+  task automatic feed_counted(input int count);
+    int index;
+
+    for (index = 0; index < count; index++) begin
+      case (index % 4)
+        0: host(SHAPE_RAW, 3);
+        1: host(SHAPE_BARELY, 3);
+        2: host(SHAPE_SMALL, index % 3);
+        default: host(SHAPE_POOL, 3);
+      endcase
+      case (index % 3)
+        0: memory_damaged(index % 2 == 0);
+        1: memory(SHAPE_POOL, 0, -1, 0);
+        default: memory_stored(SHAPE_RAW, '0, 3);
+      endcase
+    end
+  endtask
+
+  // Read both counters, in either order and with gaps of 0 to 2 cycles, until every queued line has left
+  task automatic read_during_traffic(input int limit_cycles);
+    logic [7:0] addresses[$];
+    int start;
+    int round;
+
+    start = cycle;
+    round = 0;
+    while ((requests.size() > 0 || hw_pending.size() > 0 || mr_pending.size() > 0 || mw_expected.size() > 0
+            || hr_expected.size() > 0)
+           && cycle - start < limit_cycles) begin
+      addresses.delete();
+      if (round % 4 == 3) begin
+        addresses.push_back((round % 8 == 3) ? ADDRESS_RAW_LINES : ADDRESS_POISONED_LINES);
+      end else if (round % 2 == 0) begin
+        addresses.push_back(ADDRESS_RAW_LINES);
+        addresses.push_back(ADDRESS_POISONED_LINES);
+      end else begin
+        addresses.push_back(ADDRESS_POISONED_LINES);
+        addresses.push_back(ADDRESS_RAW_LINES);
+      end
+      read_counts(addresses, round % 3, 0);
+      round++;
+    end
+    drain(limit_cycles);
+  endtask
+
+  // Both counters at the peak rate, every host line raw and every read line poisoned, both directions at full rate
+  task automatic run_counts_peak();
+    int count;
+    real write_figure;
+    real read_figure;
+
+    begin_test("counts_peak");
+    mw_starts.delete();
+    hr_starts.delete();
+    for (count = 0; count < 256; count++) begin
+      host(SHAPE_RAW, 3);
+      memory_damaged(count % 2 == 1);
+    end
+    read_during_traffic(20000);
+    write_figure = interval(mw_starts, 16);
+    read_figure = interval(hr_starts, 16);
+    $display("counted lines at %0.3f write and %0.3f read cycles per line", write_figure, read_figure);
+    expect_counts("counts after the peak");
+  endtask
+
+  // Every line raw at packed_limit 3, whatever its length and shape
+  task automatic run_counts_limit3();
+    logic [15:0] raw_before;
+    int count;
+
+    begin_test("counts_limit3");
+    set_limit(3);
+    raw_before = counts.raw;
+    for (count = 0; count < 64; count++) begin
+      case (count % 4)
+        0: host(SHAPE_SMALL, (count / 4) % 4);
+        1: host(SHAPE_POOL, (count / 4 + 1) % 4);
+        2: host(SHAPE_BARELY, 3);
+        default: host(SHAPE_RAW, 3);
+      endcase
+      if (count % 4 == 0) begin
+        memory(SHAPE_POOL, 0, -1, 0);
+      end
+    end
+    read_during_traffic(8000);
+    checks++;
+    if (16'(counts.raw - raw_before) != 16'd64) begin
+      fail($sformatf("%0d of 64 lines raw at packed_limit 3", 16'(counts.raw - raw_before)));
+    end
+    expect_counts("counts at packed_limit 3");
+    set_limit(2);
+  endtask
+
+  // Packed and raw lines mixed, at each limit below 3
+  task automatic run_counts_mix();
+    logic [15:0] raw_before;
+    int limit;
+    int count;
+
+    begin_test("counts_mix");
+    for (limit = 0; limit < 3; limit++) begin
+      set_limit(limit);
+      raw_before = counts.raw;
+      for (count = 0; count < 48; count++) begin
+        case (count % 6)
+          0: host(SHAPE_RAW, 3);
+          1: host(SHAPE_SMALL, count % 3);
+          2: host(SHAPE_BARELY, 3);
+          3: host(SHAPE_POOL, 3);
+          4: host_directed(count % 14, 3);
+          default: host(SHAPE_HAZARD, (count / 6) % 4);
+        endcase
+        memory((count % 2 == 0) ? SHAPE_BARELY : SHAPE_POOL, 0, -1, 0);
+      end
+      read_during_traffic(8000);
+      $display("packed_limit %0d: %0d of 48 host lines raw", limit, 16'(counts.raw - raw_before));
+      expect_counts($sformatf("counts at packed_limit %0d", limit));
+    end
+  endtask
+
+  // Both counters past 65,535
+  // The bench drives only the ports, so no counter can start near the wrap: each counter is taken past it by 65,536
+  // lines or more, raw lines written and one-beat poisoned lines read at full rate, about 262,000 mclk cycles.
+  task automatic run_counts_wrap();
+    logic [543:0] stream;
+    logic [7:0] addresses[$];
+    logic [15:0] raw_start;
+    logic [15:0] poisoned_start;
+    int offset;
+    int total;
+    int sent;
+
+    begin_test("counts_wrap");
+    raw_start = counts.raw;
+    poisoned_start = counts.poisoned;
+    total = COUNT_WRAP + 64;
+    stream = '0;
+    offset = 0;
+    put_code(stream, offset, CODE_RESERVED, 0, 0);
+    addresses.push_back(ADDRESS_RAW_LINES);
+    addresses.push_back(ADDRESS_POISONED_LINES);
+
+    // Keep a few lines queued and read both counters throughout
+    sent = 0;
+    while (sent < total) begin
+      while (sent < total && hw_pending.size() + requests.size() / 2 < 32) begin
+        host(SHAPE_RAW, 3);
+        memory_stored(SHAPE_GIVEN, stream[511:0], 0);
+        sent++;
+        if (sent % 16384 == 0) begin
+          $display("wrap: %0d lines queued, RAW_LINES %0d, POISONED_LINES %0d in the model", sent, counts.raw,
+                   counts.poisoned);
+        end
+      end
+      read_counts(addresses, 0, 0);
+    end
+    read_during_traffic(20000);
+
+    checks++;
+    if (counts.raw != 16'(raw_start + total) || counts.poisoned != 16'(poisoned_start + total)) begin
+      fail($sformatf("wrap: model counted %0d raw and %0d poisoned lines of %0d", 16'(counts.raw - raw_start),
+                     16'(counts.poisoned - poisoned_start), total));
+    end
+    $display("wrap: %0d lines each, RAW_LINES from %0d to %0d, POISONED_LINES from %0d to %0d", total, raw_start,
+             counts.raw, poisoned_start, counts.poisoned);
+    expect_counts("counts after the wrap");
+  endtask
+
+  // Each kind of malformed line alone, then damaged lines during reads
+  task automatic run_counts_poisoned();
+    logic [543:0] stream;
+    logic [15:0] poisoned_before;
+    int offset;
+    int kind;
+    int count;
+    int expected;
+
+    begin_test("counts_poisoned");
+    for (kind = 0; kind < 10; kind++) begin
+      poisoned_before = counts.poisoned;
+      expected = (kind < 8) ? 1 : 0;
+      stream = '0;
+      offset = 0;
+      case (kind)
+        // Reserved prefix in group 0 and in group 3
+        0: begin
+          put_code(stream, offset, CODE_RESERVED, 0, 0);
+          memory_stored(SHAPE_GIVEN, stream[511:0], 0);
+        end
+        1: begin
+          for (count = 0; count < 12; count++) begin
+            put_code(stream, offset, int'(lce_pkg::CODE_ZERO), 0, 0);
+          end
+          put_code(stream, offset, CODE_RESERVED, 0, 0);
+          memory_stored(SHAPE_GIVEN, stream[511:0], 0);
+        end
+
+        // Index not yet pushed in group 0 and in group 3
+        2: begin
+          put_code(stream, offset, int'(lce_pkg::CODE_FULL), 0, 0);
+          memory_stored(SHAPE_GIVEN, stream[511:0], 0);
+        end
+        3: begin
+          put_code(stream, offset, int'(lce_pkg::CODE_XXXX), 0, 32'h89abcdef);
+          put_code(stream, offset, int'(lce_pkg::CODE_MMMX), 0, 32'h42);
+          put_code(stream, offset, int'(lce_pkg::CODE_MMXX), 1, 32'h4242);
+          for (count = 3; count < 15; count++) begin
+            put_code(stream, offset, int'(lce_pkg::CODE_FULL), count % 3, 0);
+          end
+          put_code(stream, offset, int'(lce_pkg::CODE_MMXX), 3, 32'h2424);
+          memory_stored(SHAPE_GIVEN, stream[511:0], 1);
+        end
+
+        // Codes past the stated beats in group 0 and in group 3
+        4: memory(SHAPE_DIRECTED, 12, 0, 0);
+        5: begin
+          for (count = 0; count < 3; count++) begin
+            put_code(stream, offset, int'(lce_pkg::CODE_XXXX), 0, 32'h0e000000 * (count + 1) + 32'h00123456);
+          end
+          for (count = 3; count < 15; count++) begin
+            put_code(stream, offset, int'(lce_pkg::CODE_ZERO), 0, 0);
+          end
+          put_code(stream, offset, int'(lce_pkg::CODE_ZZZX), 0, 32'ha5);
+          memory_stored(SHAPE_GIVEN, stream[511:0], 0);
+        end
+
+        // Three-beat lines poisoned from the first beat and on the last beat alone
+        6: memory_damaged(1'b0);
+        7: memory_damaged(1'b1);
+
+        // Clean lines, compressed and raw
+        8: memory(SHAPE_BARELY, 0, -1, 0);
+        default: memory_stored(SHAPE_RAW, '0, 3);
+      endcase
+      drain(3000);
+      checks++;
+      if (int'(16'(counts.poisoned - poisoned_before)) != expected) begin
+        fail($sformatf("malformed line %0d counted %0d times, expected %0d", kind,
+                       16'(counts.poisoned - poisoned_before), expected));
+      end
+      expect_counts($sformatf("counts after malformed line %0d", kind));
+    end
+
+    // Damaged lines among clean ones
+    for (count = 0; count < 48; count++) begin
+      memory((count % 2 == 0) ? SHAPE_HAZARD : SHAPE_POOL, 0, (count % 5 == 4) ? 0 : -1, 1 + count % 3);
+      if (count % 3 == 0) begin
+        memory_damaged(count % 2 == 0);
+      end
+      if (count % 4 == 0) begin
+        host(SHAPE_RAW, 3);
+      end
+    end
+    read_during_traffic(8000);
+    expect_counts("counts after damaged lines");
+  endtask
+
+  // Reads while both directions stall at random
+  task automatic run_counts_traffic();
+    begin_test("counts_traffic");
+    hw_gap_percent = 20;
+    mr_gap_percent = 20;
+    hr_ready_percent = 70;
+    mw_ready_percent = 60;
+    feed_counted(120);
+    read_during_traffic(30000);
+    hw_gap_percent = 0;
+    mr_gap_percent = 0;
+    hr_ready_percent = 100;
+    mw_ready_percent = 100;
+    expect_counts("counts after reads during traffic");
+  endtask
+
+  // Lines held before their last beat are not counted yet
+  // Short lines come first, so that a counter that lost its place in the line would count at another beat.
+  task automatic run_counts_stall();
+    logic [7:0] addresses[$];
+    int offset;
+    int count;
+    int wait_start;
+
+    begin_test("counts_stall");
+    addresses.push_back(ADDRESS_RAW_LINES);
+    addresses.push_back(ADDRESS_POISONED_LINES);
+    for (offset = 0; offset < 4; offset++) begin
+      for (count = 0; count < offset; count++) begin
+        host_directed(0, 3);
+      end
+      host(SHAPE_RAW, 3);
+      memory_damaged(offset % 2 == 1);
+      while (requests.size() > 0) begin
+        @(posedge mclk);
+      end
+      mw_pause_tag = hw_tag_next - 1;
+      hr_pause_tag = mr_tag_next - 1;
+
+      // Wait until both lines are held at their last beat, then read while they stay there
+      wait_start = cycle;
+      while (!(mw_line_tag == 16'(mw_pause_tag) && mw_beat == 3 && hr_line_tag == 16'(hr_pause_tag) && hr_beat == 3)
+             && cycle - wait_start < 2000) begin
+        @(posedge mclk);
+      end
+      checks++;
+      if (cycle - wait_start >= 2000) begin
+        fail($sformatf("lines %h and %h not held at their last beat", 16'(mw_pause_tag), 16'(hr_pause_tag)));
+      end
+      repeat (4) read_counts(addresses, 0, 0);
+      $display("raw line %h and poisoned line %h held at their last beat, after %0d short lines", 16'(mw_pause_tag),
+               16'(hr_pause_tag), offset);
+      mw_pause_tag = -1;
+      hr_pause_tag = -1;
+      drain(2000);
+      expect_counts($sformatf("counts after held lines, %0d short lines first", offset));
+    end
+  endtask
+
+  // Wait until both counters have counted and held a value other than 0 for longer than the lag
+  task automatic wait_counted();
+    int wait_start;
+
+    wait_start = cycle;
+    while ((counts.raw < 16'd2 || counts.poisoned < 16'd2) && cycle - wait_start < 4000) begin
+      @(posedge mclk);
+    end
+    if (cycle - wait_start >= 4000) begin
+      fail("no raw or poisoned lines counted");
+    end
+    repeat (2 * COUNT_LAG_RCLK) @(posedge rclk);
+  endtask
+
+  // mrst_n alone during traffic and at random points of the copy loop, with reads from the first rclk edge after
+  // the release
+  task automatic run_counts_mreset();
+    logic [7:0] addresses[$];
+    realtime release_time;
+    real since;
+    real old_until;
+    real new_from;
+    real new_worst;
+    int low_cycles;
+    int pulse;
+    int index;
+
+    begin_test("counts_mreset");
+    for (index = 0; index < 12; index++) begin
+      addresses.push_back((index % 2 == 0) ? ADDRESS_RAW_LINES : ADDRESS_POISONED_LINES);
+    end
+    new_worst = 0.0;
+    for (pulse = 0; pulse < 12; pulse++) begin
+      feed_counted(60);
+      wait_counted();
+      repeat ($urandom_range(0, 5)) @(posedge rclk);
+      repeat ($urandom_range(1, 8)) @(posedge mclk);
+
+      // Four mclk cycles, often shorter than an rclk cycle, or long
+      low_cycles = (pulse % 4 == 3) ? $urandom_range(20, 80) : 4;
+      #0.2;
+      mrst_n = 1'b0;
+      repeat (low_cycles) @(posedge mclk);
+      fork
+        read_counts(addresses, 0, pulse % 2);
+        begin
+          @(negedge rclk);
+          #1.0;
+          mrst_n = 1'b1;
+          release_time = $realtime;
+        end
+      join
+
+      // The copy from before the reset, then the new copy of counters at 0, then counts since the reset
+      old_until = -1.0;
+      new_from = -1.0;
+      for (index = 0; index < read_values.size(); index++) begin
+        since = (read_times[index] - release_time) / RCLK_PERIOD;
+        if (new_from < 0.0 && read_values[index] != 16'd0) begin
+          old_until = since;
+        end else if (new_from < 0.0) begin
+          new_from = since;
+        end else if (counts.held(index % 2 == 1, read_values[index], release_time, read_times[index]) < 0.0) begin
+          fail($sformatf("mclk reset %0d: old copy read %0.1f rclk cycles after the release, after the new one",
+                         pulse, since));
+        end
+      end
+      checks++;
+      if (read_values.size() == 0 || read_values[0] == 16'd0) begin
+        fail($sformatf("mclk reset %0d: first read after the release did not return the old copy", pulse));
+      end
+      if (new_from < 0.0) begin
+        fail($sformatf("mclk reset %0d: no new copy within %0d reads", pulse, read_values.size()));
+      end else if (new_from > new_worst) begin
+        new_worst = new_from;
+      end
+      $display("mclk reset %0d, %0.3f ns low: old copy read until %0.1f, new copy from %0.1f rclk cycles on", pulse,
+               release_time - mrst_fall_time, old_until, new_from);
+
+      // Readies wait for the restart and a whole round of the copy
+      wait_ready(2000);
+      checks++;
+      if (ready_rise_cycles < RESTART_WAIT_CYCLES + COPY_MIN_CYCLES) begin
+        fail($sformatf("mclk reset %0d: readies rose %0d cycles after the release, before the restart wait and a copy",
+                       pulse, ready_rise_cycles));
+      end
+    end
+    drain(8000);
+    $display("after mrst_n alone the new copy was read at most %0.1f rclk cycles after the release", new_worst);
+    expect_counts("counts after mclk resets");
+  endtask
+
+  // rrst_n alone during traffic and at random points of the copy loop, short and for a long time, with reads from the
+  // first rclk edge at which the node answers
+  task automatic run_counts_rreset();
+    logic [7:0] addresses[$];
+    realtime release_time;
+    real since;
+    real zero_until;
+    real copy_from;
+    real copy_worst;
+    int low_cycles;
+    int pulse;
+    int index;
+
+    begin_test("counts_rreset");
+    for (index = 0; index < 12; index++) begin
+      addresses.push_back((index % 2 == 0) ? ADDRESS_RAW_LINES : ADDRESS_POISONED_LINES);
+    end
+    copy_worst = 0.0;
+    for (pulse = 0; pulse < 12; pulse++) begin
+      low_cycles = (pulse % 4 >= 2) ? $urandom_range(80, 120) : 3;
+      feed_counted((pulse % 4 >= 2) ? 200 : 60);
+      wait_counted();
+      repeat ($urandom_range(0, 5)) @(posedge rclk);
+      repeat ($urandom_range(0, 6)) @(posedge mclk);
+
+      // Low for the shortest time allowed or long, and released at any point of the rclk cycle
+      // Counts go on during the reset, so a copy taken before it would be stale.
+      #0.3;
+      rrst_n = 1'b0;
+      #(low_cycles * RCLK_PERIOD + 0.5 + $urandom_range(0, 7));
+      rrst_n = 1'b1;
+      release_time = $realtime;
+
+      // First read at the first edge at which the node answers, the edge after the one that sees the release
+      @(posedge rclk);
+      read_counts(addresses, 0, pulse % 2);
+
+      // 0 until the second capture, then the counts
+      zero_until = -1.0;
+      copy_from = -1.0;
+      for (index = 0; index < read_values.size(); index++) begin
+        since = (read_times[index] - release_time) / RCLK_PERIOD;
+        if (read_values[index] == 16'd0) begin
+          zero_until = since;
+          if (copy_from >= 0.0) begin
+            fail($sformatf("ring reset %0d: 0 read %0.1f rclk cycles after the release, after the counts", pulse,
+                           since));
+          end
+        end else if (copy_from < 0.0) begin
+          copy_from = since;
+        end
+      end
+      checks++;
+      if (read_values.size() == 0 || read_values[0] != 16'd0) begin
+        fail($sformatf("ring reset %0d: the first read after the release did not return 0", pulse));
+      end
+      if (copy_from < 0.0) begin
+        fail($sformatf("ring reset %0d: no copy within %0d reads", pulse, read_values.size()));
+      end else if (copy_from > copy_worst) begin
+        copy_worst = copy_from;
+      end
+      $display("ring reset %0d, %0.3f ns low: 0 read until %0.1f, counts from %0.1f rclk cycles on", pulse,
+               release_time - rrst_fall_time, zero_until, copy_from);
+      drain(8000);
+    end
+    $display("after rrst_n alone the counts were read at most %0.1f rclk cycles after the release", copy_worst);
+    expect_counts("counts after ring resets");
+  endtask
+
+  // Writes to both counters change nothing
+  task automatic run_counts_write();
+    logic [15:0] values[4];
+    logic [7:0] addresses[$];
+    int round;
+
+    begin_test("counts_write");
+    feed_counted(24);
+    drain(4000);
+    values[0] = 16'h0000;
+    values[1] = 16'hffff;
+    values[2] = ~counts.raw;
+    values[3] = counts.poisoned + 16'd1;
+    for (round = 0; round < 4; round++) begin
+      ring_write(ADDRESS_RAW_LINES, values[round]);
+      ring_write(ADDRESS_POISONED_LINES, values[3 - round]);
+      expect_counts($sformatf("counts after writes of %h and %h", values[round], values[3 - round]));
+      expect_register(ADDRESS_CTRL, 16'h0002, "CTRL after counter writes");
+      expect_register(ADDRESS_BIST, 16'h0000, "BIST after counter writes");
+    end
+
+    // Writes between reads during traffic
+    feed_counted(48);
+    addresses.push_back(ADDRESS_RAW_LINES);
+    addresses.push_back(ADDRESS_POISONED_LINES);
+    for (round = 0; round < 12; round++) begin
+      ring_write((round % 2 == 0) ? ADDRESS_RAW_LINES : ADDRESS_POISONED_LINES, 16'($urandom));
+      read_counts(addresses, 0, 0);
+    end
+    drain(8000);
+    expect_counts("counts after writes during traffic");
+    expect_register(ADDRESS_CTRL, 16'h0002, "CTRL after counter writes");
+  endtask
+
   // Watchdog
+  // The raw run takes both counters past their wrap, which needs about 330 us at 800 MHz.
   initial begin
-    #400000;
+    string name;
+
+    if ($value$plusargs("test=%s", name) && name == "raw") begin
+      #1000000;
+    end else begin
+      #400000;
+    end
     $display("ERROR watchdog at %0.3f ns, mclk cycle %0d", $realtime, cycle);
     $display("BENCH FAIL");
     $finish;
@@ -2086,6 +2808,8 @@ module lce_tb;
     hw_pause_beat = -1;
     mr_pause_tag = -1;
     mr_pause_beat = -1;
+    mw_pause_tag = -1;
+    hr_pause_tag = -1;
     hw_in_reset = 1'b1;
     mr_in_reset = 1'b1;
     hw_reset_beat = -1;
@@ -2096,6 +2820,14 @@ module lce_tb;
     hw_ready_low_longest = 0;
     dictionary = '0;
     dictionary_known = '0;
+    counts_cleared = 1'b0;
+    mrst_fall_time = -1.0e9;
+    mrst_rise_time = -1.0e9;
+    rrst_fall_time = -1.0e9;
+    rrst_rise_time = -1.0e9;
+    count_reads = 0;
+    count_lag_worst = -1.0e9;
+    count_lag_best = 1.0e9;
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
@@ -2107,18 +2839,45 @@ module lce_tb;
     power_up();
 
     case (test_name)
-      "workload": run_workload();
-      "raw": run_raw();
+      "workload": begin
+        run_workload();
+
+        // Power is taken over the sustained workload alone, as before the counters' test joined this run
+        $display("FIGURE workload_end_ns %0.3f", $realtime);
+        run_counts_peak();
+      end
+      "raw": begin
+        run_raw();
+        run_counts_limit3();
+        run_counts_mix();
+        run_counts_wrap();
+      end
       "latency": run_latency();
       "codes": run_codes();
-      "errors": run_errors();
-      "mreset": run_mreset();
-      "rreset": run_rreset();
-      "ring": run_ring();
+      "errors": begin
+        run_errors();
+        run_counts_poisoned();
+      end
+      "mreset": begin
+        run_mreset();
+        run_counts_mreset();
+      end
+      "rreset": begin
+        run_rreset();
+        run_counts_rreset();
+      end
+      "ring": begin
+        run_ring();
+        run_counts_write();
+      end
       "bist_traffic": run_bist_traffic();
       "march": run_march();
       "march_fault": run_march_fault();
-      "backpressure": run_backpressure();
+      "backpressure": begin
+        run_backpressure();
+        run_counts_traffic();
+        run_counts_stall();
+      end
       default: fail({"unknown test ", test_name});
     endcase
 
@@ -2127,6 +2886,11 @@ module lce_tb;
     if (mw_expected.size() != 0 || hr_expected.size() != 0) begin
       fail("lines still expected at the end");
     end
+    expect_counts("counts at the end");
+    if (count_lag_worst >= count_lag_best) begin
+      $display("counter reads %0d, values held from %0.2f to %0.2f rclk cycles before the header", count_reads,
+               count_lag_worst, count_lag_best);
+    end
     $display("host lines %0d (%0d cut by reset), memory lines %0d (%0d cut by reset)", hw_lines_taken, hw_aborted,
              mr_lines_taken, mr_aborted);
     $display("write lines checked %0d, read lines checked %0d, checks %0d", mw_lines_seen, hr_lines_seen, checks);

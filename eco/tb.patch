--- a/tb/ncm_tb.sv
+++ b/tb/ncm_tb.sv
@@ -10,6 +10,7 @@
   localparam int GAIN_INIT = 32;
   localparam logic [31:0] MEAS_SETTINGS = 32'h0020_0404;
   localparam logic [31:0] MEAS_FOUR_WINDOWS = 32'h0020_0C04;
+  localparam logic [31:0] MEAS_NO_SETTLE = 32'h0020_0400;
   localparam int SEGMENT = 4096;
   localparam int LATENCY_LIMIT = 12;
   localparam int LATENCY_FLOOR = 9;
@@ -25,6 +26,7 @@
   localparam int BCCH_EDGE = 53;
   localparam int BCCH_TSC = 5;
   localparam int BCCH_OFFSET = 100;
+  localparam int LOW_TONE = 3;
 
   // Register map
   localparam logic [11:0] CTRL = 12'h000;
@@ -662,6 +664,9 @@
   logic [9:0] radio_arfcn;
   int         radio_k;
   int         rf_slot;
+  int         rf_guard = 0;
+  int         rf_edges_released = 0;
+  int         poison_offered = 0;
   longint     stamp [512];
   int         settle_samples;
   int         window_samples;
@@ -721,8 +726,16 @@
     forever begin
       @(posedge rf_clk);
       rf_slot = rf_slot + 1;
+      if (rf_guard == 2) begin
+        rf_edges_released = rf_edges_released + 1;
+      end
       #(rf_delay);
-      if (rf_slot >= rf_spacing) begin
+      if (rf_guard == 2 && rf_edges_released >= 3) begin
+        rf_guard = 0;
+      end
+      if (rf_guard != 0) begin
+        drive_guard();
+      end else if (rf_slot >= rf_spacing) begin
         logic [23:0] sample;
         rf_slot = 0;
         sample = radio_sample(radio_profile, radio_gain, radio_k);
@@ -741,6 +754,21 @@
     end
   end
 
+  // Offer full-scale samples until core_rst_n rises, then none until the fourth rf_clk edge after it
+  // The FIFO drops the samples taken at the first two edges after the release, or one edge more or fewer where the
+  // release meets a synchronizer's setup window, so edges 2 and 3 are left empty to keep the model's count exact.
+  task automatic drive_guard();
+    if (rf_guard == 1 && rf_slot >= rf_spacing) begin
+      rf_slot = 0;
+      rf_i = 12'h800;
+      rf_q = 12'h800;
+      rf_valid = 1'b1;
+      poison_offered = poison_offered + 1;
+    end else begin
+      rf_valid = 1'b0;
+    end
+  endtask
+
   // A dwell with one gain word and no second one after a full window is a capture
   task automatic watch_capture();
     if (dwell_open && dwell_windows == 1 && !dwell_capture && !dwell_gap_fell && radio_k == settle_samples + window_samples + 3) begin
@@ -1827,13 +1855,111 @@
     $display("progress: %0d core-side reads during minimum resets", traffic_reads);
   endtask
 
+  // Minimum-length core resets with rf_clk running, stopping and restarting about the release
+  // Samples offered before the release are full scale on I and Q (-2048), so one that a window takes after the
+  // release moves its gain word away from the model's. The dwells measure from their first sample (no settle).
+  task automatic sweep_rf_phases();
+    real   offsets [9];
+    real   phase;
+    real   release_at;
+    int    stop_at;
+    int    target;
+    string rf_case;
+    offsets = '{-130.0, 1.0 - 3.0 * core_period, 1.0 - 2.0 * core_period, 1.0 - core_period, -0.5, 0.5,
+                core_period, 2.0 * rf_period, 1000.0};
+    ahb_write(MEAS_CFG, MEAS_NO_SETTLE);
+    ahb_write(AGC_CFG, AGC_RESET);
+    ahb_write(BA_ENTRY, 32'(arfcn_of(LOW_TONE)));
+    ahb_write(BA_COUNT, 32'd1);
+    ahb_write(CTRL, 32'h1);
+
+    for (int n = 0; n < 11; n++) begin
+      // Poison the rest of a window
+      stop_at = draw_range(2, 16);
+      wait (dwell_open && radio_k > stop_at);
+      rf_guard = 1;
+      repeat (5 * rf_spacing) @(posedge rf_clk);
+
+      // Stop rf_clk once the FIFO has drained, or while its last word still crosses
+      if (n >= 2) begin
+        rf_asleep = 1'b1;
+        @(negedge rf_clk);
+        #(draw_range(0, 150));
+      end
+
+      // Hold core_rst_n for 12 core_clk cycles and place the restart of rf_clk
+      phase = draw_range(1, 12) + 0.3;
+      @(posedge core_clk);
+      #(phase);
+      core_rst_n = 1'b0;
+      reset_epoch = reset_epoch + 1;
+      core_reset_model();
+      release_at = $realtime + 12.0 * core_period;
+      fork
+        begin
+          repeat (12) @(posedge core_clk);
+          #(phase);
+          core_rst_n = 1'b1;
+          rf_edges_released = 0;
+          rf_guard = 2;
+        end
+        begin
+          if (n == 1) begin
+            #1.0;
+            rf_asleep = 1'b1;
+            #(release_at + 300.0 - rf_period / 2.0 - $realtime);
+            rf_asleep = 1'b0;
+          end else if (n >= 2) begin
+            #(release_at + offsets[n - 2] - rf_period / 2.0 - $realtime);
+            rf_asleep = 1'b0;
+          end
+        end
+      join
+      if (n == 0) begin
+        rf_case = "running";
+      end else if (n == 1) begin
+        rf_case = "stopping in the reset, first edge 300.0 ns after the release";
+      end else if (offsets[n - 2] < 0.0) begin
+        rf_case = $sformatf("stopped, first edge %.1f ns before the release", -offsets[n - 2]);
+      end else begin
+        rf_case = $sformatf("stopped, first edge %.1f ns after the release", offsets[n - 2]);
+      end
+      $display("progress: 12-cycle core reset, rf_clk %s", rf_case);
+
+      // Check the next dwell against the model
+      target = dwells_completed + 1;
+      wait_until("a dwell after the reset", 2.0e5, dwells_completed, target);
+    end
+    target = reports_seen + 1;
+    wait_until("a report after the resets", 2.0e5, reports_seen, target);
+    check_tables(1);
+    $display("progress: %0d poison samples offered before the releases", poison_offered);
+  endtask
+
   // core_rst_n while the radio sleeps with rf_clk stopped, in a dwell or a capture
-  // A run with +wake_after_reset releases the reset before rf_clk restarts, which the specification rules out, and
-  // must fail here.
+  // With +wake_after_reset the reset is released before rf_clk restarts, after a sweep of minimum-length resets about
+  // the restart. Release 1.1 fails that run, since its FIFO kept the old write pointer.
   task automatic test_reset_rf_stopped();
     int target;
     int stop_at;
     string traffic;
+    if (wake_late) begin
+      sweep_rf_phases();
+
+      // Start the long rounds from both resets
+      core_rst_n = 1'b0;
+      hresetn = 1'b0;
+      reset_epoch = reset_epoch + 1;
+      core_reset_model();
+      ahb_reset_model();
+      #200;
+      @(posedge hclk);
+      #(release_delay);
+      hresetn = 1'b1;
+      #100;
+      core_rst_n = 1'b1;
+      wait_cycles(4);
+    end
     configure();
     ahb_write(BA_ENTRY, 32'(arfcn_of(DEROTATION)));
     ahb_write(BA_COUNT, 32'd1);

--- a/rtl/ncm_rxlev_fifo.sv
+++ b/rtl/ncm_rxlev_fifo.sv
@@ -84,15 +84,27 @@
     end
   end
 
-  // Clear what the core reads at an rf_clk edge, so that a word is never torn
+  // Clear the Gray write pointer with the write counter when the rf_clk reset synchronizer asserts, so that a core
+  // reset empties the FIFO on both sides while rf_clk is stopped; the core side is itself being cleared then, and
+  // its own clear ends only after the pointer has settled through its synchronizer. Hold it with the counter until
+  // the synchronizer releases, and clear it again at an rf_clk edge with the words.
+  always_ff @(posedge rf_clk or negedge rf_rst_n) begin
+    if (!rf_rst_n) begin
+      write_gray <= 3'd0;
+    end else if (!rf_clr_n) begin
+      write_gray <= 3'd0;
+    end else if (push) begin
+      write_gray <= write_bin_next ^ (write_bin_next >> 1);
+    end
+  end
+
+  // The words are read only where the write pointer shows them written since the clear, so that a word is never torn
   always_ff @(posedge rf_clk) begin
     if (!rf_clr_n) begin
-      write_gray <= 3'd0;
       for (int k = 0; k < 4; k++) begin
         storage[k] <= 24'd0;
       end
     end else if (push) begin
-      write_gray              <= write_bin_next ^ (write_bin_next >> 1);
       storage[write_bin[1:0]] <= {rf_q, rf_i};
     end
   end

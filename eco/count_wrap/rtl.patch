--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -104,6 +104,7 @@
   logic        strip_error_flag;
   logic        strip_error_seen;
   logic [15:0] sweep_count;
+  logic        count_wrap;
   logic        bist_busy_seen;
   logic        bist_done;
   logic [23:0] bist_fail_held;
@@ -217,6 +218,19 @@
     end
   end
 
+  // a wrap in the cycle of a clearing write leaves the flag set
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count_wrap <= 1'b0;
+    end else if (run_rise) begin
+      count_wrap <= 1'b0;
+    end else if (sweep_done && sweep_count == 16'hffff) begin
+      count_wrap <= 1'b1;
+    end else if (execute_write && write_address == STATUS && write_data[9]) begin
+      count_wrap <= 1'b0;
+    end
+  end
+
   // bist
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -271,7 +285,7 @@
     register_data = '0;
     case (read_address)
       CTRL: register_data[0] = run;
-      STATUS: register_data = {23'd0, strip_error_flag, 3'd0, bist_pass, bist_done, bist_status, link_ready, sweep_active};
+      STATUS: register_data = {22'd0, count_wrap, strip_error_flag, 3'd0, bist_pass, bist_done, bist_status, link_ready, sweep_active};
       SWEEP_COUNT: register_data[15:0] = sweep_count;
       LINE_START: register_data[14:0] = line_start;
       MESH_INDEX: register_data[11:0] = mesh_index;

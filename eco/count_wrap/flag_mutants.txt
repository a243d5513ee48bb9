# mutants of COUNT_WRAP in the patched rtl/reg_file.sv
# a name, then the lines to find (-) and the lines put in their place (+)

clear_wins_over_wrap
-    end else if (sweep_done && sweep_count == 16'hffff) begin
-      count_wrap <= 1'b1;
-    end else if (execute_write && write_address == STATUS && write_data[9]) begin
-      count_wrap <= 1'b0;
+    end else if (execute_write && write_address == STATUS && write_data[9]) begin
+      count_wrap <= 1'b0;
+    end else if (sweep_done && sweep_count == 16'hffff) begin
+      count_wrap <= 1'b1;

set_at_fffe
-    end else if (sweep_done && sweep_count == 16'hffff) begin
+    end else if (sweep_done && sweep_count == 16'hfffe) begin

set_without_sweep_done
-    end else if (sweep_done && sweep_count == 16'hffff) begin
+    end else if (sweep_count == 16'hffff) begin

no_clear_at_run_rise
-    end else if (run_rise) begin
-      count_wrap <= 1'b0;

clear_at_ctrl_write
-    end else if (run_rise) begin
-      count_wrap <= 1'b0;
+    end else if (execute_write && write_address == CTRL && write_strobe[0]) begin
+      count_wrap <= 1'b0;

clear_on_bit_8
-    end else if (execute_write && write_address == STATUS && write_data[9]) begin
+    end else if (execute_write && write_address == STATUS && write_data[8]) begin

clear_on_write_of_0
-    end else if (execute_write && write_address == STATUS && write_data[9]) begin
+    end else if (execute_write && write_address == STATUS && !write_data[9]) begin

clear_on_any_address
-    end else if (execute_write && write_address == STATUS && write_data[9]) begin
+    end else if (execute_write && write_data[9]) begin

read_on_bit_10
-      STATUS: register_data = {22'd0, count_wrap, strip_error_flag, 3'd0, bist_pass, bist_done, bist_status, link_ready, sweep_active};
+      STATUS: register_data = {21'd0, count_wrap, 1'b0, strip_error_flag, 3'd0, bist_pass, bist_done, bist_status, link_ready, sweep_active};

read_stuck_at_0
-      STATUS: register_data = {22'd0, count_wrap, strip_error_flag, 3'd0, bist_pass, bist_done, bist_status, link_ready, sweep_active};
+      STATUS: register_data = {22'd0, 1'b0, strip_error_flag, 3'd0, bist_pass, bist_done, bist_status, link_ready, sweep_active};

reset_to_1
-    if (!rst_n) begin
-      count_wrap <= 1'b0;
+    if (!rst_n) begin
+      count_wrap <= 1'b1;

never_set
-      count_wrap <= 1'b1;
+      count_wrap <= 1'b0;

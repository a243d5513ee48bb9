# mutants of the beam trim in the patched RTL
# a name, then for each change "@ file", the lines to find (-) and the lines put in their place (+)

field_strobe_reversed
@ rtl/reg_file.sv
-      .enable      (write_trim && write_strobe[k]),
+      .enable      (write_trim && write_strobe[3 - k]),

field_strobe_ignored
@ rtl/reg_file.sv
-      .enable      (write_trim && write_strobe[k]),
+      .enable      (write_trim),

field_test_enable_high
@ rtl/reg_file.sv
-      .test_enable (test_mode),
-      .gated_clk   (byte_clk[k])
+      .test_enable (1'b1),
+      .gated_clk   (byte_clk[k])

field_write_address_off_by_one
@ rtl/reg_file.sv
-  localparam logic [9:0] BEAM_TRIM = 10'h00e;
-
-  logic       write_trim;
+  localparam logic [9:0] BEAM_TRIM = 10'h00f;
+
+  logic       write_trim;

field_write_beside_mesh_access
@ rtl/reg_file.sv
-  assign write_trim = write_valid && !mesh_request && !mesh_ack && write_address == BEAM_TRIM;
+  assign write_trim = write_valid && write_address == BEAM_TRIM;

field_reset_to_one
@ rtl/reg_file.sv
-        trim[8 * k +: 8] <= '0;
+        trim[8 * k +: 8] <= 8'h01;

read_address_off_by_one
@ rtl/reg_file.sv
-  localparam logic [9:0] BEAM_TRIM = 10'h00e;
-
-  logic read_trim;
+  localparam logic [9:0] BEAM_TRIM = 10'h00d;
+
+  logic read_trim;

read_bit_0_lost
@ rtl/reg_file.sv
-  assign data_out = data_in | (read_trim ? trim : 32'd0);
+  assign data_out = data_in | (read_trim ? {trim[31:1], 1'b0} : 32'd0);

copy_every_cycle
@ rtl/mesh_interp.sv
-    end else if (start) begin
-      trim <= trim_in;
+    end else begin
+      trim <= trim_in;

copy_reset_by_register_reset
@ rtl/spot_engine.sv
-      .trim          (beam_trim[4 * b +: 4]),
+      .trim          (beam_trim[4 * b +: 4]),
+      .trim_rst_n    (reg_rst_n),
@ rtl/beam.sv
-  input  logic        start,
-  input  logic [3:0]  trim,
+  input  logic        start,
+  input  logic [3:0]  trim,
+  input  logic        trim_rst_n,
@ rtl/beam.sv
-    .trim           (trim),
+    .trim           (trim),
+    .trim_rst_n     (trim_rst_n),
@ rtl/mesh_interp.sv
-  input  logic        start,
-  input  logic [3:0]  trim,
+  input  logic        start,
+  input  logic [3:0]  trim,
+  input  logic        trim_rst_n,
@ rtl/mesh_interp.sv
-    .rst_n   (rst_n),
-    .start   (start),
-    .trim_in (trim),
+    .rst_n   (rst_n && trim_rst_n),
+    .start   (start),
+    .trim_in (trim),

word_unsigned_trim
@ rtl/mesh_interp.sv
-  assign up = low[4] && !trim[3];
-  assign down = !low[4] && trim[3];
-
-  for (genvar k = 0; k < 3; k++) begin : gen_bit
+  assign up = low[4];
+  assign down = 1'b0;
+
+  for (genvar k = 0; k < 3; k++) begin : gen_bit

load_unsigned_trim
@ rtl/mesh_interp.sv
-  assign up = low[4] && !trim[3];
-  assign down = !low[4] && trim[3];
-  assign sum[3:0] = low[3:0];
+  assign up = low[4];
+  assign down = 1'b0;
+  assign sum[3:0] = low[3:0];

word_carry_swapped
@ rtl/mesh_interp.sv
-    assign word[k] = column[10 + k] ^ (up && &column[9 + k:4]) ^ (down && !(|column[9 + k:4]));
+    assign word[k] = column[10 + k] ^ (down && &column[9 + k:4]) ^ (up && !(|column[9 + k:4]));

load_borrow_lost_at_bit_4
@ rtl/mesh_interp.sv
-  assign sum[4] = column[4] ^ (up || down);
+  assign sum[4] = column[4] ^ up;

load_carry_swapped
@ rtl/mesh_interp.sv
-    assign sum[k] = column[k] ^ (up && &column[k - 1:4]) ^ (down && !(|column[k - 1:4]));
+    assign sum[k] = column[k] ^ (down && &column[k - 1:4]) ^ (up && !(|column[k - 1:4]));

word_from_old_column
@ rtl/mesh_interp.sv
-    .column (column_new[16:4]),
+    .column (column_old[16:4]),

first_word_untrimmed
@ rtl/mesh_interp.sv
-  assign first_word = word_trimmed;
+  assign first_word = column_new[16:14];

accumulator_untrimmed
@ rtl/mesh_interp.sv
-      accumulator <= {load_trimmed, 8'd0};
+      accumulator <= {column_old[14:0], 8'd0};

load_low_bits_lost
@ rtl/mesh_interp.sv
-  assign load_trimmed[3:0] = column_old[3:0];
+  assign load_trimmed[3:0] = 4'd0;

beam_drops_trim
@ rtl/beam.sv
-    .trim           (trim),
+    .trim           (4'd0),

trim_into_wrong_beam
@ rtl/spot_engine.sv
-      .trim          (beam_trim[4 * b +: 4]),
+      .trim          (beam_trim[4 * (b ^ 1) +: 4]),

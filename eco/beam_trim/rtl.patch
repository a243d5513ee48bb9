diff -ru a/rtl/beam.sv b/rtl/beam.sv
--- a/rtl/beam.sv	2026-12-23 21:20:02.004048723 +0000
+++ b/rtl/beam.sv	2026-12-23 21:20:11.644220782 +0000
@@ -6,6 +6,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        start,
+  input  logic [3:0]  trim,
   input  logic [14:0] line,
   input  logic        half,
   output logic        busy,
@@ -57,6 +58,7 @@
     .clk            (clk),
     .rst_n          (rst_n),
     .start          (start),
+    .trim           (trim),
     .line           (line),
     .cycle          (cycle),
     .mesh_req       (mesh_req),
diff -ru a/rtl/mesh_interp.sv b/rtl/mesh_interp.sv
--- a/rtl/mesh_interp.sv	2026-12-23 21:20:02.003896247 +0000
+++ b/rtl/mesh_interp.sv	2026-12-23 22:29:51.899580092 +0000
@@ -4,6 +4,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        start,
+  input  logic [3:0]  trim,
   input  logic [14:0] line,
   input  logic [11:0] cycle,
   output logic        mesh_req,
@@ -46,6 +47,9 @@
   logic signed [25:0] product;
   logic signed [25:0] column_sum;
   logic [16:0]        column_value;
+  logic [3:0]         trim_copy;
+  logic [2:0]         word_trimmed;
+  logic [14:0]        load_trimmed;
 
   logic [16:0] column_new;
   logic [16:0] column_old;
@@ -137,6 +141,15 @@
   assign column_sum = scaled_base + product;
   assign column_value = 17'(column_sum >>> 8);
 
+  // beam trim, taken at the sweep start
+  beam_trim_copy u_trim_copy (
+    .clk     (clk),
+    .rst_n   (rst_n),
+    .start   (start),
+    .trim_in (trim),
+    .trim    (trim_copy)
+  );
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       column_new <= '0;
@@ -149,7 +162,16 @@
 
   // first window word from column 0
   assign prime = cycle == 12'(FIRST_COLUMN);
-  assign first_word = column_new[16:14];
+  // The trim moves every column of the line by the same amount, so the
+  // slopes keep their value and only the first word and the accumulator's
+  // start take it, as 16 t in 1/256 pixel.
+  beam_trim_word u_trim_word (
+    .column (column_new[16:4]),
+    .trim   (trim_copy),
+    .word   (word_trimmed)
+  );
+
+  assign first_word = word_trimmed;
 
   // cell step
   // The step is the slope plus 65536, the advance per pixel in 1/65536 pixel.
@@ -177,7 +199,7 @@
       accumulator <= '0;
     end else if (cycle == 12'(LOAD)) begin
       accumulate <= 1'b1;
-      accumulator <= {column_old[14:0], 8'd0};
+      accumulator <= {load_trimmed, 8'd0};
     end else if (accumulate) begin
       if (cycle == 12'(LAST)) begin
         accumulate <= 1'b0;
@@ -186,6 +208,14 @@
     end
   end
 
+  beam_trim_load u_trim_load (
+    .column (column_old[14:4]),
+    .trim   (trim_copy),
+    .sum    (load_trimmed[14:4])
+  );
+
+  assign load_trimmed[3:0] = column_old[3:0];
+
   assign offset1 = accumulator + {6'd0, step};
   assign offset2 = accumulator + {5'd0, step, 1'b0};
   assign offset3 = accumulator + {4'd0, step_triple};
@@ -210,4 +240,78 @@
     end
   end
 
+  // the trim's paths through the adders take two cycles in the constraints
+  trim_settled: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (prime || cycle == 12'(LOAD)) |-> !$past(start));
+
+endmodule
+
+// The trim's logic stands in modules of its own, kept through synthesis, so
+// that release 2.1's netlist takes it as a patch by difference.
+(* keep_hierarchy *)
+module beam_trim_copy (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic       start,
+  input  logic [3:0] trim_in,
+  output logic [3:0] trim
+);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      trim <= '0;
+    end else if (start) begin
+      trim <= trim_in;
+    end
+  end
+
+endmodule
+
+// A column lies within the node range of +-128 pixels (16 bits signed in
+// 1/256 pixel), so bits 16 to 4 with the trim added never wrap. The sum
+// comes late in the cycle behind a register, so the bits above the trim
+// take the low bits' carry by selection, not by a ripple: they count up by
+// one, down by one or stay.
+(* keep_hierarchy *)
+module beam_trim_word (
+  input  logic [12:0] column,
+  input  logic [3:0]  trim,
+  output logic [2:0]  word
+);
+
+  logic [4:0] low;
+  logic       up;
+  logic       down;
+
+  assign low = {1'b0, column[3:0]} + {1'b0, trim};
+  assign up = low[4] && !trim[3];
+  assign down = !low[4] && trim[3];
+
+  for (genvar k = 0; k < 3; k++) begin : gen_bit
+    assign word[k] = column[10 + k] ^ (up && &column[9 + k:4]) ^ (down && !(|column[9 + k:4]));
+  end
+
+endmodule
+
+// the accumulator keeps the position modulo 128 pixels
+(* keep_hierarchy *)
+module beam_trim_load (
+  input  logic [10:0] column,
+  input  logic [3:0]  trim,
+  output logic [10:0] sum
+);
+
+  logic [4:0] low;
+  logic       up;
+  logic       down;
+
+  assign low = {1'b0, column[3:0]} + {1'b0, trim};
+  assign up = low[4] && !trim[3];
+  assign down = !low[4] && trim[3];
+  assign sum[3:0] = low[3:0];
+  assign sum[4] = column[4] ^ (up || down);
+
+  for (genvar k = 5; k < 11; k++) begin : gen_bit
+    assign sum[k] = column[k] ^ (up && &column[k - 1:4]) ^ (down && !(|column[k - 1:4]));
+  end
+
 endmodule
diff -ru a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv	2026-12-23 21:20:02.003687677 +0000
+++ b/rtl/reg_file.sv	2026-12-23 21:20:15.238068546 +0000
@@ -1,6 +1,8 @@
 module reg_file (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
+  output logic [31:0] beam_trim,
 
   input  logic        s_axi_awvalid,
   output logic        s_axi_awready,
@@ -127,6 +129,7 @@
   logic        run_rise;
   logic        bist_go;
   logic [31:0] register_data;
+  logic [31:0] base_data;
 
   // one access at a time, a ready write ahead of a ready read
   assign execute_write = write_valid && !mesh_request && !mesh_ack;
@@ -296,7 +299,32 @@
     endcase
   end
 
-  assign read_data = mesh_finish ? {16'd0, mesh_rdata} : register_data;
+  assign base_data = mesh_finish ? {16'd0, mesh_rdata} : register_data;
+
+  // beam trim
+  beam_trim_field u_beam_trim (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .test_mode     (test_mode),
+    .write_valid   (write_valid),
+    .mesh_request  (mesh_request),
+    .mesh_ack      (mesh_ack),
+    .write_address (write_address),
+    .write_strobe  (write_strobe),
+    .write_data    (write_data),
+    .trim          (beam_trim)
+  );
+
+  beam_trim_read u_beam_trim_read (
+    .read_valid   (read_valid),
+    .write_valid  (write_valid),
+    .mesh_request (mesh_request),
+    .mesh_ack     (mesh_ack),
+    .read_address (read_address),
+    .trim         (beam_trim),
+    .data_in      (base_data),
+    .data_out     (read_data)
+  );
 
   // core reset handshake
   always_ff @(posedge clk or negedge rst_n) begin
@@ -308,3 +336,67 @@
   end
 
 endmodule
+
+// BEAM_TRIM, one clock gate a byte
+(* keep_hierarchy *)
+module beam_trim_field (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        test_mode,
+  input  logic        write_valid,
+  input  logic        mesh_request,
+  input  logic        mesh_ack,
+  input  logic [9:0]  write_address,
+  input  logic [3:0]  write_strobe,
+  input  logic [31:0] write_data,
+  output logic [31:0] trim
+);
+
+  localparam logic [9:0] BEAM_TRIM = 10'h00e;
+
+  logic       write_trim;
+  logic [3:0] byte_clk;
+
+  assign write_trim = write_valid && !mesh_request && !mesh_ack && write_address == BEAM_TRIM;
+
+  for (genvar k = 0; k < 4; k++) begin : gen_byte
+    clock_gate u_clock_gate (
+      .clk         (clk),
+      .enable      (write_trim && write_strobe[k]),
+      .test_enable (test_mode),
+      .gated_clk   (byte_clk[k])
+    );
+
+    always_ff @(posedge byte_clk[k] or negedge rst_n) begin
+      if (!rst_n) begin
+        trim[8 * k +: 8] <= '0;
+      end else begin
+        trim[8 * k +: 8] <= write_data[8 * k +: 8];
+      end
+    end
+  end
+
+endmodule
+
+// The read of BEAM_TRIM, one input a bit. Unused addresses read 0, so the
+// field is ORed into the read data.
+(* keep_hierarchy *)
+module beam_trim_read (
+  input  logic        read_valid,
+  input  logic        write_valid,
+  input  logic        mesh_request,
+  input  logic        mesh_ack,
+  input  logic [9:0]  read_address,
+  input  logic [31:0] trim,
+  input  logic [31:0] data_in,
+  output logic [31:0] data_out
+);
+
+  localparam logic [9:0] BEAM_TRIM = 10'h00e;
+
+  logic read_trim;
+
+  assign read_trim = read_valid && !write_valid && !mesh_request && !mesh_ack && read_address == BEAM_TRIM;
+  assign data_out = data_in | (read_trim ? trim : 32'd0);
+
+endmodule
diff -ru a/rtl/spot_engine.sv b/rtl/spot_engine.sv
--- a/rtl/spot_engine.sv	2026-12-23 21:20:02.004188895 +0000
+++ b/rtl/spot_engine.sv	2026-12-23 21:20:11.643562220 +0000
@@ -91,6 +91,7 @@
   // sweeps and beams
   logic                        bist_active;
   logic [BEAMS-1:0]            beam_start;
+  logic [31:0]                 beam_trim;
   logic [14:0]                 beam_line;
   logic                        beam_half;
   logic [BEAMS-1:0]            beam_busy;
@@ -224,6 +225,8 @@
   reg_file u_reg_file (
     .clk           (reg_clk),
     .rst_n         (reg_rst_n),
+    .test_mode     (test_mode),
+    .beam_trim     (beam_trim),
     .s_axi_awvalid (s_axi_awvalid),
     .s_axi_awready (s_axi_awready),
     .s_axi_awaddr  (s_axi_awaddr),
@@ -343,6 +346,7 @@
       .clk           (beam_clk[b]),
       .rst_n         (core_rst_n),
       .start         (beam_start[b]),
+      .trim          (beam_trim[4 * b +: 4]),
       .line          (beam_line),
       .half          (beam_half),
       .busy          (beam_busy[b]),

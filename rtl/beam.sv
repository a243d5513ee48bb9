module beam
  import spot_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [14:0] line,
  input  logic        half,
  output logic        busy,
  output logic        mesh_req,
  output logic [6:0]  mesh_row,
  output logic [5:0]  mesh_col,
  input  logic        mesh_valid,
  input  logic [15:0] mesh_node0,
  input  logic [15:0] mesh_node1,
  output logic        strip_rd,
  output logic [7:0]  strip_addr,
  input  logic [63:0] strip_rdata,
  input  logic [15:0] res_in,
  output logic [15:0] res_out,
  output logic        res_out_valid,
  output logic [19:0] pix,
  output logic        pix_valid
);

  localparam int DONE = PIX_LAT + GROUPS - 1;

  logic [11:0] cycle;
  logic        prime;
  logic [2:0]  first_word;
  logic        position_valid;
  logic [27:0] position;
  logic [31:0] fraction;
  logic [3:0]  bits;

  // line sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      cycle <= '0;
    end else if (start) begin
      busy <= 1'b1;
      cycle <= 12'd1;
    end else if (busy) begin
      if (cycle == 12'(DONE)) begin
        busy <= 1'b0;
        cycle <= '0;
      end else begin
        cycle <= cycle + 12'd1;
      end
    end
  end

  mesh_interp u_mesh_interp (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .line           (line),
    .cycle          (cycle),
    .mesh_req       (mesh_req),
    .mesh_row       (mesh_row),
    .mesh_col       (mesh_col),
    .mesh_valid     (mesh_valid),
    .mesh_node0     (mesh_node0),
    .mesh_node1     (mesh_node1),
    .prime          (prime),
    .first_word     (first_word),
    .position_valid (position_valid),
    .position       (position),
    .fraction       (fraction)
  );

  bit_window u_bit_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .half           (half),
    .prime          (prime),
    .first_word     (first_word),
    .position_valid (position_valid),
    .position       (position),
    .strip_rd       (strip_rd),
    .strip_addr     (strip_addr),
    .strip_rdata    (strip_rdata),
    .bits           (bits)
  );

  dither u_dither (
    .clk            (clk),
    .rst_n          (rst_n),
    .position_valid (position_valid),
    .fraction       (fraction),
    .res_in         (res_in),
    .bits           (bits),
    .res_out        (res_out),
    .res_out_valid  (res_out_valid),
    .pix            (pix),
    .pix_valid      (pix_valid)
  );

  // package latencies against the pipeline
  index_range: assert property (@(posedge clk) INDEX >= 0 && INDEX < 8);
  start_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) start |-> !busy);
  loop_timing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) res_out_valid == (busy && cycle >= 12'(LOOP_LAT) && cycle < 12'(LOOP_LAT + GROUPS)));
  pixel_timing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pix_valid == (busy && cycle >= 12'(PIX_LAT) && cycle < 12'(PIX_LAT + GROUPS)));

endmodule

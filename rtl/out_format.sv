module out_format #(
  parameter int BEAMS = 8
) (
  input  logic [BEAMS-1:0]       clk,
  input  logic                   rst_n,

  input  logic [BEAMS-1:0][19:0] lane_pix,
  input  logic [BEAMS-1:0]       lane_valid,

  output logic [159:0]           pix_data,
  output logic [7:0]             pix_valid,
  output logic                   pix_sweep_start
);

  for (genvar b = 0; b < BEAMS; b++) begin : gen_lane
    logic [19:0] data_q;
    logic        valid_q;

    always_ff @(posedge clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
        valid_q <= 1'b0;
      end else begin
        data_q <= lane_valid[b] ? lane_pix[b] : '0;
        valid_q <= lane_valid[b];
      end
    end

    assign pix_data[20 * b +: 20] = data_q;
    assign pix_valid[b] = valid_q;
  end

  for (genvar b = BEAMS; b < 8; b++) begin : gen_missing_lane
    assign pix_data[20 * b +: 20] = '0;
    assign pix_valid[b] = 1'b0;
  end

  // lane 0 is idle for at least a cycle between sweeps
  always_ff @(posedge clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      pix_sweep_start <= 1'b0;
    end else begin
      pix_sweep_start <= lane_valid[0] && !pix_valid[0];
    end
  end

endmodule

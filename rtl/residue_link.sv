module residue_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] res_out,
  input  logic        res_out_valid,
  output logic [15:0] res_in
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_in <= '0;
    end else begin
      res_in <= res_out_valid ? res_out : '0;
    end
  end

endmodule

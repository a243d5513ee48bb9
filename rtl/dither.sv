module dither (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        position_valid,
  input  logic [31:0] fraction,
  input  logic [15:0] res_in,
  input  logic [3:0]  bits,
  output logic [15:0] res_out,
  output logic        res_out_valid,
  output logic [19:0] pix,
  output logic        pix_valid
);

  logic [15:0] above;

  logic signed [3:0] up [4];
  logic signed [4:0] lower [4];
  logic [9:0] base [4];
  logic [4:0] high [4];
  logic [4:0] high_next [4];
  logic [4:0] low [4][8];
  logic       saturate [4][8];

  logic       precompute_valid;
  logic [3:0] residue_choice [4][8];
  logic [7:0] carry_choice [4];
  logic [3:0] code_low [4];
  logic [3:0] code_high [4];

  logic [2:0] right_part;
  logic [2:0] select;
  logic [3:0] next_residue [4];
  logic [3:0] next_code [4];

  logic        loop_valid;
  logic [15:0] residue;
  logic [15:0] code;
  logic [3:0]  pixel_bit;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above <= '0;
    end else begin
      above <= res_in;
    end
  end

  // precompute
  // With u = v + 8 = base + j for eh(e_left) = j - 4, u stays in 0 to 270,
  // so only the upper clamp of the code is built and the residue is u[3:0] - 8
  // unless u reaches 256.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      up[k] = above[4*k+:4];
      lower[k] = 5'(up[k]) - 5'(up[k] >>> 1);
      base[k] = {2'd0, fraction[8*k+:8]} + 10'(lower[k]) + 10'd4;
      high[k] = base[k][8:4];
      high_next[k] = high[k] + 5'd1;
      for (int j = 0; j < 8; j++) begin
        low[k][j] = {1'b0, base[k][3:0]} + 5'(j);
        saturate[k][j] = low[k][j][4] ? high_next[k][4] : high[k][4];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      precompute_valid <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        carry_choice[k] <= '0;
        code_low[k] <= '0;
        code_high[k] <= '0;
        for (int j = 0; j < 8; j++) begin
          residue_choice[k][j] <= '0;
        end
      end
    end else begin
      precompute_valid <= position_valid;
      if (position_valid) begin
        for (int k = 0; k < 4; k++) begin
          code_low[k] <= high[k][4] ? 4'd15 : high[k][3:0];
          code_high[k] <= high_next[k][4] ? 4'd15 : high_next[k][3:0];
          for (int j = 0; j < 8; j++) begin
            carry_choice[k][j] <= low[k][j][4];
            residue_choice[k][j] <= saturate[k][j] ? 4'd7 : {~low[k][j][3], low[k][j][2:0]};
          end
        end
      end
    end
  end

  // residue chain across the group
  always_comb begin
    right_part = residue[15:13];
    for (int k = 0; k < 4; k++) begin
      select = {~right_part[2], right_part[1:0]};
      next_residue[k] = residue_choice[k][select];
      next_code[k] = carry_choice[k][select] ? code_high[k] : code_low[k];
      right_part = next_residue[k][3:1];
    end
  end

  // loop register, cleared between lines so that pixel 0 sees no residue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_valid <= 1'b0;
      residue <= '0;
      code <= '0;
      pixel_bit <= '0;
    end else begin
      loop_valid <= precompute_valid;
      for (int k = 0; k < 4; k++) begin
        residue[4*k+:4] <= precompute_valid ? next_residue[k] : 4'd0;
        code[4*k+:4] <= precompute_valid ? next_code[k] : 4'd0;
        pixel_bit[k] <= precompute_valid && bits[k];
      end
    end
  end

  assign res_out = residue;
  assign res_out_valid = loop_valid;
  assign pix_valid = loop_valid;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pix[5*k+:5] = {pixel_bit[k], code[4*k+:4]};
    end
  end

endmodule

module clock_div2 (
  input  logic clk,
  input  logic rst_n,
  output logic div_clk
);

  logic released_q;
  logic clear;

  // released_q falls only through rst_n, after rst_n itself, so clear cannot pulse at assertion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released_q <= 1'b0;
    end else begin
      released_q <= 1'b1;
    end
  end

  assign clear = rst_n & ~released_q;

  // no reset here, because reg_clk must run through the register reset; the clear
  // at the first edge after release sets the phase and stretches one low phase at most
  always_ff @(posedge clk) begin
    if (clear) begin
      div_clk <= 1'b0;
    end else begin
      div_clk <= ~div_clk;
    end
  end

endmodule

`timescale 1ns / 1ps

// A mesh read holds the single-port macro's output for two core cycles, so
// the macro must see no access one core cycle after a read edge. In BIST the
// macro takes one access every second cycle. The check is bound to every
// instance of the kit macro and times the edges against the core period.
module mesh_macro_check (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_REN,
  input logic A_BIST_CLK,
  input logic A_BIST_EN,
  input logic A_BIST_MEN
);

  realtime read_at = -1.0e9;
  realtime bist_at = -1.0e9;

  always @(posedge A_CLK)
    if (A_BIST_EN === 1'b0) begin
      if (A_MEN === 1'b1 && $realtime - read_at < 1.5 * spot_engine_tb.core_period)
        $error("mesh macro %m accessed %0.3f ns after a read edge", $realtime - read_at);
      if (A_MEN === 1'b1 && A_REN === 1'b1)
        read_at = $realtime;
    end

  always @(posedge A_BIST_CLK)
    if (A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1) begin
      if ($realtime - bist_at < 1.5 * spot_engine_tb.core_period)
        $error("mesh macro %m takes BIST accesses %0.3f ns apart", $realtime - bist_at);
      bist_at = $realtime;
    end

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist mesh_macro_check mesh_read_check (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .A_REN(A_REN),
  .A_BIST_CLK(A_BIST_CLK),
  .A_BIST_EN(A_BIST_EN),
  .A_BIST_MEN(A_BIST_MEN)
);

module core_reset_ctrl (
  input  logic clk,
  input  logic rst_core_n,
  input  logic test_mode,

  input  logic quiet,
  input  logic link_held,
  output logic stop,
  output logic core_rst_n
);

  logic request_n;
  logic reset_q_n;
  logic held_seen;

  // these flops carry the core through its own reset, so none of them has one;
  // at power-up the asserted pins bring them to a known state within a few cycles
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (request_n)
  );

  // the strip side's held level gets its own synchronizer here, because the one in
  // sweep_seq is reset by the core reset that this register makes
  sync_2ff u_held_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (link_held),
    .q     (held_seen)
  );

  always_ff @(posedge clk) begin
    stop <= !request_n;
    reset_q_n <= request_n || (reset_q_n && !(stop && quiet && held_seen));
  end

  // scan shift passes through the reset register, so test mode takes the pin
  assign core_rst_n = test_mode ? rst_core_n : reset_q_n;

endmodule

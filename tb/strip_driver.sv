`timescale 1ns / 1ps

// Beats change and strip_ready is sampled at the falling edge of strip_clk,
// so a beat counts as taken when valid and ready were both high then.
module strip_driver (
  input  logic        strip_clk,
  input  logic        rst_strip_n,
  output logic        strip_valid,
  input  logic        strip_ready,
  output logic [63:0] strip_data,
  output logic [2:0]  strip_beam,
  output logic        strip_last
);

  typedef struct packed {
    logic [63:0] data;
    logic [2:0]  beam;
    logic        last;
  } beat_t;

  beat_t beats[$];

  int gap_percent = 0;
  int taken = 0;
  int lines_begun[8];
  int beats_in_line[8];
  logic line_open[8];
  logic will_take = 1'b0;
  logic ready_allowed = 1'b1;
  int errors = 0;

  initial begin
    strip_valid = 1'b0;
    strip_data = '0;
    strip_beam = '0;
    strip_last = 1'b0;
    clear_counts();
  end

  task automatic clear_counts();
    for (int b = 0; b < 8; b++) begin
      lines_begun[b] = 0;
      beats_in_line[b] = 0;
      line_open[b] = 1'b0;
    end
  endtask

  task automatic push(input logic [63:0] data, input logic [2:0] beam, input logic last);
    beat_t beat;
    beat.data = data;
    beat.beam = beam;
    beat.last = last;
    beats.push_back(beat);
  endtask

  // the rasterizer restarts its stream at a line boundary
  task automatic restart();
    beats.delete();
    will_take = 1'b0;
    strip_valid = 1'b0;
    clear_counts();
  endtask

  function automatic int pending();
    return beats.size();
  endfunction

  always @(negedge strip_clk) begin
    if (will_take) begin
      beat_t beat;
      beat = beats.pop_front();
      taken++;
      if (!line_open[beat.beam]) begin
        lines_begun[beat.beam]++;
        line_open[beat.beam] = 1'b1;
        beats_in_line[beat.beam] = 0;
      end
      beats_in_line[beat.beam]++;
      if (beat.last)
        line_open[beat.beam] = 1'b0;
      strip_valid = 1'b0;
    end

    if (strip_ready === 1'b1 && !ready_allowed) begin
      errors++;
      $display("BENCH FAIL strip at %0t: strip_ready high where it must be low", $realtime);
    end
    if (rst_strip_n === 1'b0 && strip_ready !== 1'b0) begin
      errors++;
      $display("BENCH FAIL strip at %0t: strip_ready %b during strip reset", $realtime, strip_ready);
    end

    if (!strip_valid && beats.size() != 0 && $urandom_range(99) >= gap_percent) begin
      strip_valid = 1'b1;
      strip_data = beats[0].data;
      strip_beam = beats[0].beam;
      strip_last = beats[0].last;
    end
    if (!strip_valid) begin
      strip_data = '0;
      strip_beam = '0;
      strip_last = 1'b0;
    end
    will_take = strip_valid && strip_ready === 1'b1;
  end

endmodule

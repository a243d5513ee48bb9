module strip_fill #(
  parameter int BEAMS = 8
) (
  input  logic                  clk,
  input  logic                  gated_clk,
  input  logic                  rst_n,
  output logic                  clock_enable,

  input  logic                  strip_valid,
  output logic                  strip_ready,
  input  logic [63:0]           strip_data,
  input  logic [2:0]            strip_beam,
  input  logic                  strip_last,

  output logic [BEAMS-1:0]      write,
  output logic [7:0]            write_addr,
  output logic [63:0]           write_data,

  output logic [BEAMS-1:0][1:0] full,
  input  logic [1:0]            free,
  input  logic                  link_hold,
  output logic                  link_held,
  output logic                  error_request,
  input  logic                  error_ack
);

  localparam logic [6:0] LAST_BEAT = 7'd127;

  logic       hold_seen;
  logic [1:0] free_seen;
  logic       ack_seen;

  logic       stopped;
  logic       write_end;
  logic [3:0] newest;
  logic [3:0] target;

  logic [BEAMS-1:0][6:0] beat;
  logic [BEAMS-1:0][3:0] count;
  logic [BEAMS-1:0]      overrun;
  logic [BEAMS-1:0]      discard;
  logic [BEAMS-1:0]      half;

  logic                  take;
  logic                  stop_now;
  logic                  resume_now;
  logic [BEAMS-1:0]      selected;
  logic [BEAMS-1:0]      first;
  logic [BEAMS-1:0]      drop;
  logic [BEAMS-1:0]      ends;
  logic [BEAMS-1:0]      error;
  logic [BEAMS-1:0]      space;
  logic [BEAMS-1:0]      newest_hit;
  logic [BEAMS-1:0]      line_done;
  logic [7:0]            take_addr;

  // synchronizers on the free-running root
  sync_2ff #(.RESET_VALUE(1'b1)) u_hold_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_hold),
    .q     (hold_seen)
  );

  for (genvar h = 0; h < 2; h++) begin : gen_free_sync
    sync_2ff u_free_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (free[h]),
      .q     (free_seen[h])
    );
  end

  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (error_ack),
    .q     (ack_seen)
  );

  // root gate enable; a taken beat keeps the gate open for its write, because ready follows valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_enable <= 1'b0;
    end else begin
      clock_enable <= strip_valid || (hold_seen != stopped) || (stopped && !link_held) || (error_request && ack_seen);
    end
  end

  // beat decode
  assign take = strip_valid && strip_ready;
  assign stop_now = !stopped && hold_seen;
  assign resume_now = stopped && link_held && !hold_seen;

  always_comb begin
    take_addr = '0;
    for (int b = 0; b < BEAMS; b++) begin
      if (strip_beam == 3'(b)) begin
        take_addr = {half[b], beat[b]};
      end
    end
  end

  for (genvar b = 0; b < BEAMS; b++) begin : gen_beam
    assign selected[b] = take && strip_beam == 3'(b);
    assign first[b] = beat[b] == '0 && !overrun[b];
    assign drop[b] = overrun[b] || (discard[b] && !(first[b] && count[b] == target));
    assign ends[b] = !overrun[b] && (strip_last || beat[b] == LAST_BEAT);
    assign error[b] = !overrun[b] && (strip_last != (beat[b] == LAST_BEAT));
    assign space[b] = discard[b] || full[b][half[b]] == free_seen[half[b]];
    assign newest_hit[b] = selected[b] && first[b] && count[b] == newest;
    assign line_done[b] = selected[b] && !drop[b] && ends[b];

    // line position and line count
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        beat[b] <= '0;
        count[b] <= '0;
        overrun[b] <= 1'b0;
      end else if (selected[b]) begin
        if (overrun[b]) begin
          if (strip_last) begin
            overrun[b] <= 1'b0;
          end
        end else begin
          if (ends[b]) begin
            beat[b] <= '0;
          end else begin
            beat[b] <= beat[b] + 7'd1;
          end
          if (beat[b] == LAST_BEAT && !strip_last) begin
            overrun[b] <= 1'b1;
          end
          if (first[b]) begin
            count[b] <= count[b] + 4'd1;
          end
        end
      end
    end

    // line rule and write half
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        discard[b] <= 1'b0;
        half[b] <= 1'b0;
      end else if (resume_now) begin
        discard[b] <= !(first[b] && count[b] == newest);
        half[b] <= 1'b0;
      end else begin
        if (selected[b] && !drop[b]) begin
          discard[b] <= 1'b0;
        end
        if (line_done[b]) begin
          half[b] <= !half[b];
        end
      end
    end

    // full toggles flip at the write of the line's last beat
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        full[b] <= '0;
      end else if (stopped) begin
        full[b] <= '0;
      end else if (write[b] && write_end) begin
        full[b][write_addr[7]] <= !full[b][write_addr[7]];
      end
    end
  end

  // newest line count over the beams, and the resume target
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest <= '0;
      target <= '0;
    end else begin
      if (|newest_hit) begin
        newest <= newest + 4'd1;
      end
      if (resume_now) begin
        target <= newest;
      end
    end
  end

  // write stage, data loads unconditionally and only the strobes qualify it
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= '0;
      write_end <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
    end else begin
      write <= stop_now ? '0 : selected & ~drop;
      write_end <= |line_done;
      write_addr <= take_addr;
      write_data <= strip_data;
    end
  end

  // a cycle after a line end is skipped, because the beam's write half has just changed
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_ready <= 1'b0;
    end else begin
      strip_ready <= strip_valid && !stopped && !hold_seen && (&space) && !(|line_done);
    end
  end

  // link handshake, stopped with link_held high out of reset
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped <= 1'b1;
      link_held <= 1'b1;
    end else if (stop_now) begin
      stopped <= 1'b1;
    end else if (stopped && !link_held) begin
      link_held <= 1'b1;
    end else if (resume_now) begin
      stopped <= 1'b0;
      link_held <= 1'b0;
    end
  end

  // stream errors, four-phase with the core side
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_request <= 1'b0;
    end else if (ack_seen) begin
      error_request <= 1'b0;
    end else if (|(selected & error)) begin
      error_request <= 1'b1;
    end
  end

endmodule

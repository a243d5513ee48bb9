module sweep_seq #(
  parameter int BEAMS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  run,
  input  logic [14:0]           line_start,
  input  logic                  bist_active,
  input  logic                  reset_request,

  output logic [BEAMS-1:0]      start,
  output logic [14:0]           line,
  output logic                  half,
  input  logic [BEAMS-1:0]      busy,
  output logic [BEAMS-1:0]      clock_enable,
  output logic                  residue_zero,

  input  logic [BEAMS-1:0][1:0] full,
  output logic [1:0]            free,
  output logic                  link_hold,
  input  logic                  link_held,
  output logic                  link_stopped,
  input  logic                  error_request,
  output logic                  strip_error,

  output logic                  sweep_active,
  output logic                  sweep_done,
  output logic                  link_ready
);

  localparam int LAST = BEAMS - 1;
  localparam logic [14:0] LAST_STEP = 15'(9 - BEAMS);

  logic                  held_seen;
  logic [BEAMS-1:0][1:0] full_seen;

  logic                  run_seen;
  logic                  restart;
  logic                  zero_pending;
  logic                  staggering;
  logic [4:0]            stagger_count;
  logic [BEAMS-1:0]      armed;
  logic                  last_busy;
  logic                  bist_seen;
  logic                  done_first;
  logic                  done_second;

  logic                  want_hold;
  logic                  running;
  logic                  resync;
  logic                  run_rise;
  logic                  all_full;
  logic                  launch;
  logic                  last_done;

  // link synchronizers
  sync_2ff u_held_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_held),
    .q     (held_seen)
  );

  for (genvar b = 0; b < BEAMS; b++) begin : gen_full_sync
    for (genvar h = 0; h < 2; h++) begin : gen_half
      sync_2ff u_full_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (full[b][h]),
        .q     (full_seen[b][h])
      );
    end
  end

  sync_2ff u_error_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (error_request),
    .q     (strip_error)
  );

  assign want_hold = reset_request || bist_active;
  assign running = staggering || (|busy);
  assign resync = link_hold && held_seen && !want_hold && !running;
  assign link_stopped = link_hold && held_seen;

  // link service
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_hold <= 1'b1;
      link_ready <= 1'b0;
    end else if (link_hold) begin
      if (resync) begin
        link_hold <= 1'b0;
      end
    end else if (want_hold || (link_ready && held_seen)) begin
      link_hold <= 1'b1;
      link_ready <= 1'b0;
    end else if (!held_seen) begin
      link_ready <= 1'b1;
    end
  end

  // free toggles and the next half; a sweep's last beam drains before the next sweep's last beam starts
  assign last_done = last_busy && !busy[LAST];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free <= '0;
      half <= 1'b0;
      last_busy <= 1'b0;
    end else begin
      last_busy <= busy[LAST];
      if (resync) begin
        free <= '0;
        half <= 1'b0;
      end else begin
        if (last_done) begin
          free[!half] <= !free[!half];
        end
        if (start[LAST]) begin
          half <= !half;
        end
      end
    end
  end

  // sweep launch
  assign run_rise = run && !run_seen;

  always_comb begin
    all_full = 1'b1;
    for (int b = 0; b < BEAMS; b++) begin
      if (full_seen[b][half] == free[half]) begin
        all_full = 1'b0;
      end
    end
  end

  assign launch = run && run_seen && link_ready && !want_hold && !staggering && !busy[0] && all_full;

  // a core reset clears run_seen, so its release counts as a rise of RUN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_seen <= 1'b0;
      bist_seen <= 1'b0;
      restart <= 1'b0;
      zero_pending <= 1'b0;
      residue_zero <= 1'b1;
    end else begin
      run_seen <= run;
      bist_seen <= bist_active;
      if (run_rise) begin
        restart <= 1'b1;
      end else if (launch) begin
        restart <= 1'b0;
      end
      if (run_rise || (bist_seen && !bist_active)) begin
        zero_pending <= 1'b1;
      end else if (launch) begin
        zero_pending <= 1'b0;
      end
      if (launch) begin
        residue_zero <= zero_pending;
      end
    end
  end

  // stagger, beam b starts 4 b cycles after beam 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staggering <= 1'b0;
      stagger_count <= '0;
    end else if (launch) begin
      staggering <= 1'b1;
      stagger_count <= '0;
    end else if (staggering) begin
      stagger_count <= stagger_count + 5'd1;
      if (start[LAST]) begin
        staggering <= 1'b0;
      end
    end
  end

  for (genvar b = 0; b < BEAMS; b++) begin : gen_start
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        start[b] <= 1'b0;
      end else begin
        start[b] <= staggering && stagger_count == 5'(4 * b + 2);
      end
    end
  end

  // line of the next beam to start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else if (launch && restart) begin
      line <= line_start;
    end else if (start[LAST]) begin
      line <= line + LAST_STEP;
    end else if (|start) begin
      line <= line + 15'd1;
    end
  end

  // beam clock gates open 2 cycles before the start pulse and close after busy falls
  for (genvar b = 0; b < BEAMS; b++) begin : gen_enable
    if (b == 0) begin : gen_first
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          armed[b] <= 1'b0;
        end else if (launch) begin
          armed[b] <= 1'b1;
        end else if (start[b]) begin
          armed[b] <= 1'b0;
        end
      end
    end else begin : gen_next
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          armed[b] <= 1'b0;
        end else if (start[b - 1]) begin
          armed[b] <= 1'b1;
        end else if (start[b]) begin
          armed[b] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        clock_enable[b] <= 1'b0;
      end else begin
        clock_enable[b] <= bist_active || armed[b] || start[b] || busy[b];
      end
    end
  end

  // status; sweep_done lasts two core cycles so that one register edge sees it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      done_first <= 1'b0;
      done_second <= 1'b0;
    end else begin
      sweep_active <= running;
      done_first <= last_done;
      done_second <= done_first;
    end
  end

  assign sweep_done = done_first || done_second;

endmodule

`timescale 1ns / 1ps

// Lane timing follows pix_sweep_start: lane b must carry group 0 exactly 4 b
// cycles after it and then 2,047 more groups on consecutive cycles. Each
// sweep takes the next entry of the plan, the index of an expected sweep in
// the case file, or -1 for a sweep whose data is not checked.
module pixel_monitor (
  input logic         core_clk,
  input logic [159:0] pix_data,
  input logic [7:0]   pix_valid,
  input logic         pix_sweep_start
);

  localparam int GROUPS = 2048;
  localparam int CASE_WORDS = 3 * 8 * GROUPS;

  logic [19:0] expected[0:CASE_WORDS-1];

  int plan[$];
  int cycle = 0;
  int errors = 0;
  int mismatches = 0;
  int checked = 0;
  int sweeps_started = 0;
  int lane_sweeps[8];
  int lane_first[8];
  int group[8];
  int sweep_id[8];
  int start_at[8][$];
  int start_id[8][$];
  int max_sweep_cycles = 0;
  logic abandon = 1'b0;
  logic enabled = 1'b0;

  initial
    for (int b = 0; b < 8; b++) begin
      group[b] = -1;
      lane_sweeps[b] = 0;
    end

  task automatic load(input string path);
    $readmemh(path, expected);
  endtask

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL pixel at %0t, cycle %0d: %s", $realtime, cycle, text);
  endtask

  // a core reset abandons the sweeps in flight
  task automatic drop_pending();
    for (int b = 0; b < 8; b++) begin
      start_at[b].delete();
      start_id[b].delete();
    end
  endtask

  function automatic int completed(input int lane);
    return lane_sweeps[lane];
  endfunction

  task automatic finish_lane(input int b);
    int length;
    length = cycle - lane_first[b] + 1;
    if (length > max_sweep_cycles)
      max_sweep_cycles = length;
    lane_sweeps[b]++;
    group[b] = -1;
  endtask

  always @(negedge core_clk) begin
    if (enabled) begin
      cycle++;
      if (pix_sweep_start === 1'b1) begin
        int id;
        if (group[0] >= 0 && group[0] < GROUPS - 1)
          fail($sformatf("pix_sweep_start while lane 0 is at group %0d", group[0]));
        id = -1;
        if (plan.size() != 0)
          id = plan.pop_front();
        else
          fail("sweep started that the run did not plan");
        sweeps_started++;
        for (int b = 0; b < 8; b++) begin
          start_at[b].push_back(cycle + 4 * b);
          start_id[b].push_back(id);
        end
      end else if (pix_sweep_start !== 1'b0) begin
        fail($sformatf("pix_sweep_start is %b", pix_sweep_start));
      end

      for (int b = 0; b < 8; b++) begin
        logic valid;
        logic [19:0] lane;
        valid = pix_valid[b];
        lane = pix_data[20*b +: 20];
        if (pix_valid[b] !== 1'b0 && pix_valid[b] !== 1'b1)
          fail($sformatf("pix_valid[%0d] is %b", b, pix_valid[b]));
        if (valid !== 1'b1 && lane !== 20'h0)
          fail($sformatf("lane %0d carries 0x%05h without valid", b, lane));

        if (group[b] >= 0 && group[b] < GROUPS - 1) begin
          if (valid === 1'b1) begin
            group[b]++;
            check_group(b, lane);
            if (group[b] == GROUPS - 1)
              finish_lane(b);
          end else if (abandon) begin
            group[b] = -1;
          end else begin
            fail($sformatf("lane %0d stopped after %0d groups", b, group[b] + 1));
            group[b] = -1;
          end
        end else if (start_at[b].size() != 0 && start_at[b][0] == cycle) begin
          void'(start_at[b].pop_front());
          sweep_id[b] = start_id[b].pop_front();
          if (valid === 1'b1) begin
            group[b] = 0;
            lane_first[b] = cycle;
            check_group(b, lane);
          end else if (!abandon) begin
            fail($sformatf("lane %0d does not start %0d cycles after pix_sweep_start", b, 4 * b));
          end
        end else if (valid === 1'b1) begin
          fail($sformatf("lane %0d valid outside a sweep", b));
        end
      end
    end
  end

  task automatic check_group(input int b, input logic [19:0] lane);
    logic [19:0] want;
    if (sweep_id[b] >= 0) begin
      want = expected[(sweep_id[b] * 8 + b) * GROUPS + group[b]];
      checked++;
      if (lane !== want) begin
        mismatches++;
        fail($sformatf("lane %0d expected sweep %0d group %0d: expected 0x%05h, seen 0x%05h",
                       b, sweep_id[b], group[b], want, lane));
      end
    end
  endtask

  // sweep starts of the run, for the sweep period that the throughput goal judges
  realtime start_times[$];

  always @(negedge core_clk)
    if (enabled && pix_sweep_start === 1'b1)
      start_times.push_back($realtime);

  // longest time between two sweep starts, in core cycles of the given period
  function automatic int longest_sweep_period(input real period_ns);
    int longest = 0;
    for (int k = 1; k < start_times.size(); k++) begin
      int cycles;
      cycles = $rtoi((start_times[k] - start_times[k - 1]) / period_ns + 0.5);
      if (cycles > longest)
        longest = cycles;
    end
    return longest;
  endfunction

endmodule

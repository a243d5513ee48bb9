--- a/tb/spot_engine_tb.sv
+++ b/tb/spot_engine_tb.sv
@@ -1,5 +1,13 @@
 `timescale 1ns / 1ps
 
+`ifndef BENCH_CASES
+`define BENCH_CASES "tests/cases"
+`endif
+// release 2.1's cases, whose mixed sweeps the trim_zero run prints at trims 0
+`ifndef BENCH_REFERENCE_CASES
+`define BENCH_REFERENCE_CASES `BENCH_CASES
+`endif
+
 module spot_engine_tb;
 
   localparam int SCAN_CHAINS = 16;
@@ -15,6 +23,11 @@
   localparam logic [11:0] BIST_FAIL = 12'h020;
   localparam logic [11:0] BIST_CYCLES = 12'h024;
   localparam logic [11:0] ID = 12'h030;
+  localparam logic [11:0] BEAM_TRIM = 12'h038;
+
+  // a beam's start pulse is high PIX_LAT cycles before its lane carries group 0, and the copy of
+  // BEAM_TRIM loads at the edge that ends the pulse
+  localparam int PIX_LAT = 18;
 
   localparam logic [31:0] SWEEP_ACTIVE = 32'h001;
   localparam logic [31:0] LINK_READY = 32'h002;
@@ -178,10 +191,10 @@
   task automatic load_case(input string name);
     for (int i = 0; i < MESH_NODES; i++)
       mesh_nodes[i] = 17'h10000;
-    $readmemh({"tests/cases/", name, "_mesh.hex"}, mesh_nodes);
-    $readmemh({"tests/cases/", name, "_bitmap.hex"}, bitmaps);
-    $readmemh({"tests/cases/", name, "_setup.hex"}, setup);
-    monitor.load({"tests/cases/", name, "_expected.hex"});
+    $readmemh({`BENCH_CASES, "/", name, "_mesh.hex"}, mesh_nodes);
+    $readmemh({`BENCH_CASES, "/", name, "_bitmap.hex"}, bitmaps);
+    $readmemh({`BENCH_CASES, "/", name, "_setup.hex"}, setup);
+    monitor.load({`BENCH_CASES, "/", name, "_expected.hex"});
     line_start = int'(setup[0]);
     bitmap_sweeps = int'(setup[1]);
   endtask
@@ -476,6 +489,7 @@
     rst_reg_n = 1'b1;
     rst_strip_n = 1'b1;
     reg_release_cycle = core_cycle;
+    monitor.core_period = core_period;
     monitor.enabled = 1'b1;
     repeat (12) @(negedge core_clk);
     clock_checks = 1'b1;
@@ -1407,6 +1421,572 @@
     master.expect_read(STATUS, COUNT_WRAP, FLAGS | SWEEP_ACTIVE);
   endtask
 
+  // beam trim: BEAM_TRIM as the register port sets it, each value with the core edge at which the
+  // write's BVALID rose or a register reset began. Edges are counted by the falling core edge that
+  // follows them, so a start sampled at edge S sees every value set at an edge below S.
+  logic [31:0] table_trims[0:63];
+  logic [31:0] bound_writes[0:15];
+  logic [31:0] trim_register = '0;
+  int trim_edges[$];
+  logic [31:0] trim_values[$];
+  int last_response_edge = -1;
+  int sweep_start_edges[$];
+  logic [11:0] taken_address = '0;
+  logic [31:0] taken_data = '0;
+  logic [3:0] taken_strobes = '0;
+  logic response_seen = 1'b0;
+  logic reg_reset_seen = 1'b0;
+  int relations[int];
+
+  function automatic int core_edge();
+    return $rtoi($realtime / core_period + 0.5);
+  endfunction
+
+  task automatic load_trims(input string name);
+    foreach (table_trims[i])
+      table_trims[i] = '0;
+    $readmemh({`BENCH_CASES, "/", name, "_trims.hex"}, table_trims);
+  endtask
+
+  // handshakes are sampled before the register edge that takes them
+  always @(negedge core_clk) begin
+    if (reg_clk_out === 1'b0) begin
+      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1)
+        taken_address = s_axi_awaddr;
+      if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
+        taken_data = s_axi_wdata;
+        taken_strobes = s_axi_wstrb;
+      end
+    end
+    if (s_axi_bvalid === 1'b1 && !response_seen) begin
+      last_response_edge = core_edge();
+      if (taken_address[11:2] == BEAM_TRIM[11:2]) begin
+        for (int k = 0; k < 4; k++)
+          if (taken_strobes[k])
+            trim_register[8*k +: 8] = taken_data[8*k +: 8];
+        trim_edges.push_back(last_response_edge);
+        trim_values.push_back(trim_register);
+      end
+    end
+    response_seen = s_axi_bvalid === 1'b1;
+    if (rst_reg_n === 1'b0 && !reg_reset_seen) begin
+      trim_register = '0;
+      trim_edges.push_back(core_edge());
+      trim_values.push_back('0);
+    end
+    reg_reset_seen = rst_reg_n === 1'b0;
+    if (pix_sweep_start === 1'b1 && monitor.enabled)
+      sweep_start_edges.push_back(core_edge());
+  end
+
+  function automatic logic [31:0] trims_at(input int start);
+    logic [31:0] value = '0;
+    foreach (trim_edges[i])
+      if (trim_edges[i] < start)
+        value = trim_values[i];
+    return value;
+  endfunction
+
+  function automatic logic signed [3:0] trim_of(input logic [31:0] word, input int beam);
+    return word[4*beam +: 4];
+  endfunction
+
+  // Every lane that matched a table must have taken the trim that BEAM_TRIM held at its start, and
+  // the lanes of a sweep must share a table. For each write near a start the distance from BVALID
+  // to the start of a beam whose trim it changed is counted in relations.
+  task automatic check_trims();
+    int shared[int];
+    while (monitor.lane_records.size() != 0) begin
+      int sweep;
+      int lane;
+      int start;
+      int matched;
+      int tables[2];
+      logic signed [3:0] held;
+      sweep = monitor.lane_records[0].sweep;
+      lane = monitor.lane_records[0].lane;
+      start = monitor.lane_records[0].start_edge - PIX_LAT;
+      tables = '{monitor.lane_records[0].primary, monitor.lane_records[0].alternative};
+      matched = monitor.lane_records[0].matched;
+      void'(monitor.lane_records.pop_front());
+      if (tables[0] < 0 || matched < 0)
+        continue;
+      held = trim_of(trims_at(start), lane);
+      for (int i = 1; i < trim_edges.size(); i++) begin
+        int distance;
+        distance = start - trim_edges[i];
+        if (trim_of(trim_values[i], lane) != trim_of(trim_values[i - 1], lane) && distance >= -3 && distance <= 3) begin
+          if (matched > 0)
+            relations[distance] = relations.exists(distance) ? relations[distance] + 1 : 1;
+          $display("%s: lane %0d of sweep %0d started %0d core cycles after the BVALID of a write from trim %0d to %0d, %s",
+                   test, lane, sweep, distance, trim_of(trim_values[i - 1], lane), trim_of(trim_values[i], lane),
+                   matched == 0 ? "and matched no table" : matched == 3 ? "and matched both tables"
+                   : $sformatf("and printed at %0d", trim_of(table_trims[tables[matched - 1]], lane)));
+        end
+      end
+      if (matched == 0)
+        continue;
+      for (int i = 0; i < 2; i++)
+        if (matched[i] && trim_of(table_trims[tables[i]], lane) != held)
+          fail({$sformatf("lane %0d of sweep %0d printed at trim %0d (table %0d), ", lane, sweep,
+                          trim_of(table_trims[tables[i]], lane), tables[i]),
+                $sformatf("where BEAM_TRIM held %0d when its start was sampled at %0.1f ns", held,
+                          (real'(start) - 0.5) * core_period)});
+      shared[sweep] = shared.exists(sweep) ? shared[sweep] & matched : matched;
+    end
+    foreach (shared[sweep])
+      if (shared[sweep] == 0)
+        fail($sformatf("the lanes of sweep %0d match no table together", sweep));
+  endtask
+
+  task automatic write_trim_bytes(input logic [31:0] value);
+    for (int k = 0; k < 4; k++)
+      master.write(BEAM_TRIM, value, 4'b0001 << k);
+    master.expect_read(BEAM_TRIM, value);
+  endtask
+
+  // trim runs
+  task automatic run_trim_registers();
+    master.expect_read(BEAM_TRIM, 0);
+
+    // every bit reads back as written
+    master.write(BEAM_TRIM, 32'hffff_ffff);
+    master.expect_read(BEAM_TRIM, 32'hffff_ffff);
+    for (int i = 0; i < 32; i++) begin
+      master.write(BEAM_TRIM, 32'h1 << i);
+      master.expect_read(BEAM_TRIM, 32'h1 << i);
+      master.write(BEAM_TRIM, ~(32'h1 << i));
+      master.expect_read(BEAM_TRIM, ~(32'h1 << i));
+    end
+
+    // byte strobes
+    master.write(BEAM_TRIM, 32'h0);
+    master.write(BEAM_TRIM, 32'h8f71_e2a6, 4'b0001);
+    master.expect_read(BEAM_TRIM, 32'h0000_00a6);
+    master.write(BEAM_TRIM, 32'h8f71_e2a6, 4'b0010);
+    master.expect_read(BEAM_TRIM, 32'h0000_e2a6);
+    master.write(BEAM_TRIM, 32'h8f71_e2a6, 4'b0100);
+    master.expect_read(BEAM_TRIM, 32'h0071_e2a6);
+    master.write(BEAM_TRIM, 32'h8f71_e2a6, 4'b1000);
+    master.expect_read(BEAM_TRIM, 32'h8f71_e2a6);
+    master.write(BEAM_TRIM, 32'h1234_5678, 4'b1010);
+    master.expect_read(BEAM_TRIM, 32'h1271_56a6);
+    master.write(BEAM_TRIM, 32'hffff_ffff, 4'b0000);
+    master.expect_read(BEAM_TRIM, 32'h1271_56a6);
+
+    // low address bits ignored, neighbours and other registers apart
+    master.write(BEAM_TRIM | 12'h3, 32'h0bad_f00d);
+    master.expect_read(BEAM_TRIM | 12'h1, 32'h0bad_f00d);
+    master.write(LINE_START, 32'h0000_1357);
+    master.write(MESH_INDEX, 32'h0000_0246);
+    master.write(12'h034, 32'hffff_ffff);
+    master.write(12'h03c, 32'hffff_ffff);
+    master.expect_read(BEAM_TRIM, 32'h0bad_f00d);
+    master.expect_read(12'h034, 0);
+    master.expect_read(12'h03c, 0);
+    master.write(BEAM_TRIM, 32'h7777_7777);
+    master.expect_read(LINE_START, 32'h1357);
+    master.expect_read(MESH_INDEX, 32'h246);
+    master.expect_read(CTRL, 0);
+    master.expect_read(STATUS, LINK_READY);
+
+    // address and data in either order, write before read in the same cycle
+    master.write(BEAM_TRIM, 32'h2468_ace0, 4'hf, -3);
+    master.expect_read(BEAM_TRIM, 32'h2468_ace0);
+    master.write(BEAM_TRIM, 32'h9bdf_1357, 4'hf, 3);
+    master.expect_read(BEAM_TRIM, 32'h9bdf_1357);
+    fork
+      master.write(BEAM_TRIM, 32'h8000_0007);
+      master.expect_read(BEAM_TRIM, 32'h8000_0007);
+    join
+
+    // kept with RUN set and no strip data
+    master.write(CTRL, 32'h1);
+    master.expect_read(BEAM_TRIM, 32'h8000_0007);
+    master.write(CTRL, 32'h0);
+    master.expect_read(BEAM_TRIM, 32'h8000_0007);
+  endtask
+
+  task automatic run_trim_lines();
+    load_case("trim_lines");
+    load_trims("trim_lines");
+    write_mesh();
+    for (int k = 0; k < 5; k++)
+      queue_sweep(k, INTERLEAVED);
+    monitor.plan = '{0, 1, 2, 3};
+    master.write(BEAM_TRIM, table_trims[0]);
+    master.expect_read(BEAM_TRIM, table_trims[0]);
+    start_printing();
+
+    // each sweep's trims written once every beam has taken the last ones
+    for (int k = 1; k < 4; k++) begin
+      wait_until_started(k, 300);
+      master.write(BEAM_TRIM, table_trims[k]);
+      master.expect_read(BEAM_TRIM, table_trims[k]);
+    end
+    stop_after_running_sweep(4);
+    master.expect_read(SWEEP_COUNT, 4);
+    check_trims();
+  endtask
+
+  // trim_bound learns these from its first sweeps
+  int write_latency = 0;
+  int run_latency = 0;
+  int strip_gap = 0;
+  int register_parity = 0;
+
+  function automatic int register_edge_at_or_before(input int edge_index);
+    return (edge_index - register_parity) % 2 == 0 ? edge_index : edge_index - 1;
+  endfunction
+
+  // the write's call follows a tick, so that BVALID rises write_latency edges later
+  task automatic write_trim_byte_at(input int at, input int index, input logic [7:0] value);
+    int call;
+    call = at - write_latency;
+    @(master.tick);
+    while (core_edge() < call)
+      @(master.tick);
+    if (core_edge() != call)
+      fail($sformatf("BEAM_TRIM byte %0d aimed at core edge %0d, too late to call at %0d", index, at, call));
+    master.write(BEAM_TRIM, 32'(value) << (8 * index), 4'b0001 << index);
+    if (last_response_edge != at)
+      fail($sformatf("BEAM_TRIM byte %0d answered at core edge %0d, aimed at %0d", index, last_response_edge, at));
+  endtask
+
+  // every beam's line of the next sweep is in its half, so that a rising RUN starts the sweep
+  task automatic wait_lines_in(input int lines);
+    for (int b = 0; b < 8; b++) begin
+      int limit = 40000;
+      while ((stream.lines_begun[b] < lines || stream.lines_begun[b] == lines && stream.line_open[b]) && limit > 0) begin
+        @(negedge core_clk);
+        limit--;
+      end
+      if (limit == 0)
+        fail($sformatf("beam %0d did not complete %0d lines", b, lines));
+    end
+    master.wait_cycles(20);
+  endtask
+
+  // RUN falls once every beam of the sweep has started
+  task automatic end_episode(input int printed);
+    wait_until_started(printed, 40);
+    master.write(CTRL, 32'h0);
+    wait_completed(printed);
+    wait_lines_in(printed + 1);
+  endtask
+
+  // the tables that a lane of a sweep matched, once the lane has ended
+  task automatic wait_lane_matched(input int sweep, input int lane, output int matched);
+    int limit = 4000;
+    matched = -2;
+    while (matched == -2 && limit > 0) begin
+      foreach (monitor.lane_records[i])
+        if (monitor.lane_records[i].sweep == sweep && monitor.lane_records[i].lane == lane)
+          matched = monitor.lane_records[i].matched;
+      if (matched == -2)
+        @(negedge core_clk);
+      limit--;
+    end
+    if (matched == -2)
+      fail($sformatf("lane %0d of sweep %0d did not end", lane, sweep));
+  endtask
+
+  // Each episode prints sweep A from a rising RUN and sweep B when the stream has filled its halves.
+  // A's start follows RUN's BVALID by a fixed delay, so its write is placed exactly next to the aimed
+  // beam's start. B's start is predicted from A's to a core cycle, and its write aims 0 to 1 or 2 to 3
+  // cycles before the aimed beam's start in turn. A's aimed lane ends before B starts, so B is checked
+  // against the pair of tables that follows the outcome of A.
+  task automatic run_trim_bound();
+    localparam int AIM_BEFORE = 0;
+    int run_at;
+    int first;
+    int start;
+    int at;
+    int printed;
+    int base;
+    int matched;
+    logic [31:0] plan_word;
+    load_case("trim_bound");
+    load_trims("trim_bound");
+    $readmemh({`BENCH_CASES, "/trim_bound_writes.hex"}, bound_writes);
+    write_mesh();
+    for (int k = 0; k < 20; k++)
+      queue_sweep(k, INTERLEAVED);
+
+    @(master.tick);
+    first = core_edge();
+    master.write(BEAM_TRIM, table_trims[0]);
+    write_latency = last_response_edge - first;
+    register_parity = last_response_edge % 2;
+    master.expect_read(BEAM_TRIM, table_trims[0]);
+    master.write(LINE_START, line_start);
+    wait_lines_in(1);
+
+    monitor.plan = '{0, 1};
+    master.write(CTRL, 32'h1);
+    run_at = last_response_edge;
+    wait_until_started(2);
+    run_latency = sweep_start_edges[0] - PIX_LAT - run_at;
+    strip_gap = sweep_start_edges[1] - sweep_start_edges[0];
+    $display("trim_bound: BVALID %0d core cycles after the call, sweep A's start %0d after RUN's BVALID, B %0d after A",
+             write_latency, run_latency, strip_gap);
+    end_episode(2);
+
+    for (int e = 0; e < 8; e++) begin
+      printed = monitor.sweeps_started;
+      base = 2 + 6 * e;
+      monitor.plan.push_back(base);
+      monitor.alternatives.push_back(base + 1);
+      plan_word = bound_writes[2 * e];
+      master.write(CTRL, 32'h1);
+      run_at = last_response_edge;
+      start = run_at + run_latency + 4 * int'(plan_word[23:16]);
+      at = plan_word[31:24] == AIM_BEFORE ? register_edge_at_or_before(start - 1)
+                                          : register_edge_at_or_before(start + 1);
+      write_trim_byte_at(at, plan_word[15:8], plan_word[7:0]);
+      wait_until_started(printed + 1);
+      if (sweep_start_edges[printed] - PIX_LAT - run_at != run_latency)
+        fail($sformatf("sweep %0d started %0d core cycles after RUN's BVALID, not %0d", printed,
+                       sweep_start_edges[printed] - PIX_LAT - run_at, run_latency));
+
+      wait_lane_matched(printed, bound_writes[2 * e][23:16], matched);
+      monitor.plan.push_back(matched == 2 ? base + 4 : base + 2);
+      monitor.alternatives.push_back(matched == 2 ? base + 5 : base + 3);
+      plan_word = bound_writes[2 * e + 1];
+      start = sweep_start_edges[printed] + strip_gap - PIX_LAT + 4 * int'(plan_word[23:16]) - 2 * (e % 2);
+      write_trim_byte_at(register_edge_at_or_before(start), plan_word[15:8], plan_word[7:0]);
+      wait_until_started(printed + 2);
+      strip_gap = sweep_start_edges[printed + 1] - sweep_start_edges[printed];
+      end_episode(printed + 2);
+    end
+    check_trims();
+
+    // the bound met at the edge of BVALID and at the edges next to it
+    for (int d = -3; d <= 3; d++)
+      if (relations.exists(d))
+        $display("trim_bound: %0d checked lanes started %0d core cycles after the BVALID of a write that changed their trim",
+                 relations[d], d);
+      else if (d >= -1 && d <= 2)
+        fail($sformatf("no checked lane started %0d core cycles after the BVALID of a write that changed its trim", d));
+  endtask
+
+  task automatic run_trim_reset_reg();
+    int edges;
+    int release_cycle;
+    load_case("trim_reset_reg");
+    load_trims("trim_reset_reg");
+    write_mesh();
+    for (int k = 0; k < 5; k++)
+      queue_sweep(k, INTERLEAVED);
+    monitor.plan = '{0, 1};
+    master.write(BEAM_TRIM, table_trims[0]);
+    master.expect_read(BEAM_TRIM, table_trims[0]);
+    start_printing();
+    wait_until_started(2, 500);
+
+    // register reset alone for 6 register cycles while sweep 1 prints
+    master.wait_cycles(1);
+    rst_reg_n = 1'b0;
+    master.abandon();
+    edges = reg_edges;
+    master.wait_cycles(1);
+    ports_closed = 1'b1;
+    master.wait_cycles(5);
+    ports_closed = 1'b0;
+    rst_reg_n = 1'b1;
+    reg_release_cycle = core_cycle;
+    release_cycle = master.cycle;
+    if (reg_edges - edges < 5)
+      fail($sformatf("reg_clk_out rose %0d times in 6 register cycles of register reset", reg_edges - edges));
+
+    // read issued in the first register cycle after the release
+    master.expect_read(BEAM_TRIM, 0);
+    if (master.read_accepted - release_cycle > 6)
+      fail($sformatf("read accepted %0d register cycles after the register reset ended",
+                     master.read_accepted - release_cycle));
+    master.expect_read(CTRL, 0);
+
+    // sweep 1 ends with its copies, then RUN again at trims 0 and a write that the next sweep takes
+    wait_completed(2);
+    repeat (100) @(negedge core_clk);
+    monitor.plan = '{2, 3};
+    start_printing();
+    wait_until_started(3, 300);
+    master.write(BEAM_TRIM, table_trims[3]);
+    master.expect_read(BEAM_TRIM, table_trims[3]);
+    stop_after_running_sweep(4);
+    check_trims();
+  endtask
+
+  task automatic run_trim_reset_core();
+    int ahead;
+    int release_cycle;
+    load_case("trim_reset_core");
+    load_trims("trim_reset_core");
+    write_mesh();
+    stream.gap_percent = 10;
+    for (int k = 0; k < 5; k++)
+      queue_sweep(k, SPLIT);
+    monitor.plan = '{0, 1};
+    master.write(BEAM_TRIM, table_trims[0]);
+    master.expect_read(BEAM_TRIM, table_trims[0]);
+    start_printing();
+
+    // mid-sweep, with beams 0 to 3 in their lines of stream sweep 2 and beams 4 to 7 not yet
+    wait_until_started(2);
+    while (!(stream.lines_begun[0] == 3 && stream.beats_in_line[0] >= 20))
+      @(negedge core_clk);
+    if (stream.lines_begun[4] != 2 || monitor.group[7] < 0)
+      fail($sformatf("core reset at lane 0 group %0d, lane 7 group %0d, with %0d lines begun on beam 4",
+                     monitor.group[0], monitor.group[7], stream.lines_begun[4]));
+
+    // a BEAM_TRIM write accepted just before the reset completes and is kept
+    master.write_request(BEAM_TRIM, table_trims[2], 4'hf, 0);
+    rst_core_n = 1'b0;
+    monitor.abandon = 1'b1;
+    watch_core_reset();
+    master.write_response(BEAM_TRIM);
+    master.wait_cycles(3);
+    ports_closed = 1'b1;
+    repeat (10) @(negedge strip_clk);
+    stream.ready_allowed = 1'b0;
+
+    // a read issued during the reset waits for its end
+    fork
+      master.expect_read(BEAM_TRIM, table_trims[2]);
+      begin
+        master.wait_cycles(30);
+        if (pix_valid !== 8'h0)
+          fail($sformatf("lanes still valid during core reset: %b", pix_valid));
+        ports_closed = 1'b0;
+        rst_core_n = 1'b1;
+        release_cycle = master.cycle;
+        stream.ready_allowed = 1'b1;
+      end
+    join
+    if (master.read_accepted - release_cycle > 4)
+      fail($sformatf("read accepted %0d register cycles after the core reset ended", master.read_accepted - release_cycle));
+    ahead = lines_ahead();
+    if (ahead != 3)
+      fail($sformatf("the stream had begun %0d lines on some beam, where the run needs 3", ahead));
+    monitor.drop_pending();
+    monitor.abandon = 1'b0;
+    master.expect_read(CTRL, 32'h1);
+    master.expect_read(LINE_START, line_start);
+
+    // beams resume on stream sweep 3 with the written trims
+    monitor.plan = '{2, 3};
+    stop_after_running_sweep(4, 3);
+    master.expect_read(BEAM_TRIM, table_trims[2]);
+    check_trims();
+  endtask
+
+  task automatic run_trim_zero();
+    load_case("trim_zero");
+    load_trims("trim_zero");
+    write_mesh();
+    for (int k = 0; k < 7; k++)
+      queue_sweep(k, INTERLEAVED);
+    monitor.plan = '{0, 1, 2};
+    write_trim_bytes(table_trims[0]);
+    start_printing();
+    stop_after_running_sweep(3);
+    check_trims();
+
+    // every byte back to 0 alone, then the sweeps of release 2.1's mixed case
+    for (int k = 0; k < 4; k++) begin
+      master.write(BEAM_TRIM, 32'h0, 4'b0001 << k);
+      master.expect_read(BEAM_TRIM, table_trims[0] & ~(32'hffff_ffff >> (24 - 8 * k)));
+    end
+    monitor.load({`BENCH_REFERENCE_CASES, "/mixed_expected.hex"});
+    foreach (table_trims[i])
+      table_trims[i] = '0;
+    monitor.plan = '{0, 1, 2};
+    master.write(CTRL, 32'h1);
+    stop_after_running_sweep(6);
+    master.expect_read(SWEEP_COUNT, 3);
+    check_trims();
+  endtask
+
+  task automatic run_peak_trim();
+    load_case("peak_trim");
+    load_trims("peak_trim");
+    write_mesh();
+    for (int k = 0; k < 4; k++)
+      queue_sweep(k, INTERLEAVED);
+    monitor.plan = '{0, 1, 2};
+    fork
+      watch_peak_window();
+    join_none
+    write_trim_bytes(table_trims[0]);
+    start_printing();
+
+    // the trims of sweeps 1 and 2, written once every beam has taken sweep 0's
+    wait_until_started(1, 200);
+    master.write(BEAM_TRIM, table_trims[1]);
+    master.expect_read(BEAM_TRIM, table_trims[1]);
+    wait_until_started(2, 1000);
+    master.expect_read(STATUS, SWEEP_ACTIVE, SWEEP_ACTIVE);
+    stop_after_running_sweep(3);
+    master.expect_read(SWEEP_COUNT, 3);
+    master.expect_read(STATUS, 0, SWEEP_ACTIVE | STRIP_ERROR);
+    report_peak_window();
+    $display("FIGURE sweep_cycles %0d", monitor.max_sweep_cycles);
+    check_trims();
+  endtask
+
+  // The combined run. Each trim run after the peak workload starts from power-up again, with the
+  // bench's own counts of sweeps, lanes, lines and writes cleared, since every run counts from 0.
+  int earlier_sweeps = 0;
+
+  task automatic power_up_again();
+    monitor.enabled = 1'b0;
+    clock_checks = 1'b0;
+    rst_core_n = 1'b0;
+    rst_reg_n = 1'b0;
+    rst_strip_n = 1'b0;
+    master.abandon();
+    ports_closed = 1'b0;
+    earlier_sweeps += monitor.sweeps_started;
+    monitor.clear();
+    stream.restart();
+    stream.gap_percent = 0;
+    stream_offset = 0;
+    trim_edges.delete();
+    trim_values.delete();
+    sweep_start_edges.delete();
+    relations.delete();
+    repeat (4) @(negedge core_clk);
+    stream.ready_allowed = 1'b1;
+    power_up();
+  endtask
+
+  function automatic int errors_so_far();
+    return errors + master.errors + stream.errors + monitor.errors;
+  endfunction
+
+  task automatic run_workload_trim();
+    string parts[] = '{"peak_trim", "trim_registers", "trim_lines", "trim_bound", "trim_reset_reg", "trim_reset_core",
+                       "trim_zero"};
+    foreach (parts[i]) begin
+      int counted;
+      if (i > 0)
+        power_up_again();
+      counted = errors_so_far();
+      $display("%s: %s begins at %0t", test, parts[i], $realtime);
+      case (parts[i])
+        "peak_trim": run_peak_trim();
+        "trim_registers": run_trim_registers();
+        "trim_lines": run_trim_lines();
+        "trim_bound": run_trim_bound();
+        "trim_reset_reg": run_trim_reset_reg();
+        "trim_reset_core": run_trim_reset_core();
+        "trim_zero": run_trim_zero();
+      endcase
+      $display("%s: %s ends with %0d errors", test, parts[i], errors_so_far() - counted);
+    end
+  endtask
+
   // watchdog
   initial begin
     #1ms;
@@ -1432,11 +2012,18 @@
       "idle": run_idle();
       "registers": run_registers();
       "count_wrap": run_count_wrap();
+      "trim_registers": run_trim_registers();
+      "trim_lines": run_trim_lines();
+      "trim_bound": run_trim_bound();
+      "trim_reset_reg": run_trim_reset_reg();
+      "trim_reset_core": run_trim_reset_core();
+      "trim_zero": run_trim_zero();
+      "workload_trim": run_workload_trim();
       default: fail("unknown test");
     endcase
     errors += master.errors + stream.errors + monitor.errors;
     $display("%s: %0d core cycles, %0d sweeps, %0d groups checked, %0d mismatched", test, core_cycle,
-             monitor.sweeps_started, monitor.checked, monitor.mismatches);
+             earlier_sweeps + monitor.sweeps_started, monitor.checked, monitor.mismatches);
     if (errors == 0)
       $display("BENCH PASS");
     else
--- a/tb/pixel_monitor.sv
+++ b/tb/pixel_monitor.sv
@@ -3,7 +3,9 @@
 // Lane timing follows pix_sweep_start: lane b must carry group 0 exactly 4 b
 // cycles after it and then 2,047 more groups on consecutive cycles. Each
 // sweep takes the next entry of the plan, the index of an expected sweep in
-// the case file, or -1 for a sweep whose data is not checked.
+// the case file, or -1 for a sweep whose data is not checked. A sweep may also
+// take an entry of alternatives: its lanes then pass if they match either
+// table, and the bench judges from the lane records which one was right.
 module pixel_monitor (
   input logic         core_clk,
   input logic [159:0] pix_data,
@@ -12,11 +14,25 @@
 );
 
   localparam int GROUPS = 2048;
-  localparam int CASE_WORDS = 3 * 8 * GROUPS;
+  localparam int CASE_SWEEPS = 64;
+  localparam int CASE_WORDS = CASE_SWEEPS * 8 * GROUPS;
+
+  // matched: bit 0 the plan's table, bit 1 the alternative, -1 abandoned
+  typedef struct packed {
+    int sweep;
+    int lane;
+    int start_edge;
+    int primary;
+    int alternative;
+    int matched;
+  } lane_record_t;
 
   logic [19:0] expected[0:CASE_WORDS-1];
 
   int plan[$];
+  int alternatives[$];
+  lane_record_t lane_records[$];
+  real core_period = 1.0;
   int cycle = 0;
   int errors = 0;
   int mismatches = 0;
@@ -26,8 +42,15 @@
   int lane_first[8];
   int group[8];
   int sweep_id[8];
+  int alternative_id[8];
+  int lane_sweep[8];
+  int lane_start_edge[8];
+  int primary_errors[8];
+  int alternative_errors[8];
   int start_at[8][$];
   int start_id[8][$];
+  int start_alternative[8][$];
+  int start_sweep[8][$];
   int max_sweep_cycles = 0;
   logic abandon = 1'b0;
   logic enabled = 1'b0;
@@ -53,20 +76,55 @@
     for (int b = 0; b < 8; b++) begin
       start_at[b].delete();
       start_id[b].delete();
+      start_alternative[b].delete();
+      start_sweep[b].delete();
+    end
+  endtask
+
+  // another run in the same simulation counts its sweeps and lanes from 0
+  task automatic clear();
+    drop_pending();
+    plan.delete();
+    alternatives.delete();
+    lane_records.delete();
+    sweeps_started = 0;
+    abandon = 1'b0;
+    for (int b = 0; b < 8; b++) begin
+      group[b] = -1;
+      lane_sweeps[b] = 0;
     end
   endtask
 
+  task automatic record_lane(input int b, input int matched);
+    lane_record_t record;
+    record.sweep = lane_sweep[b];
+    record.lane = b;
+    record.start_edge = lane_start_edge[b];
+    record.primary = sweep_id[b];
+    record.alternative = alternative_id[b];
+    record.matched = matched;
+    lane_records.push_back(record);
+  endtask
+
   function automatic int completed(input int lane);
     return lane_sweeps[lane];
   endfunction
 
   task automatic finish_lane(input int b);
     int length;
+    int matched;
     length = cycle - lane_first[b] + 1;
     if (length > max_sweep_cycles)
       max_sweep_cycles = length;
     lane_sweeps[b]++;
     group[b] = -1;
+    matched = (primary_errors[b] == 0 ? 1 : 0) | (alternative_id[b] >= 0 && alternative_errors[b] == 0 ? 2 : 0);
+    if (sweep_id[b] >= 0 && alternative_id[b] >= 0 && matched == 0) begin
+      mismatches += primary_errors[b] < alternative_errors[b] ? primary_errors[b] : alternative_errors[b];
+      fail($sformatf("lane %0d matches neither expected sweep %0d (%0d groups differ) nor %0d (%0d groups differ)",
+                     b, sweep_id[b], primary_errors[b], alternative_id[b], alternative_errors[b]));
+    end
+    record_lane(b, matched);
   endtask
 
   always @(negedge core_clk) begin
@@ -74,6 +132,7 @@
       cycle++;
       if (pix_sweep_start === 1'b1) begin
         int id;
+        int alternative;
         if (group[0] >= 0 && group[0] < GROUPS - 1)
           fail($sformatf("pix_sweep_start while lane 0 is at group %0d", group[0]));
         id = -1;
@@ -81,11 +140,14 @@
           id = plan.pop_front();
         else
           fail("sweep started that the run did not plan");
-        sweeps_started++;
+        alternative = alternatives.size() != 0 ? alternatives.pop_front() : -1;
         for (int b = 0; b < 8; b++) begin
           start_at[b].push_back(cycle + 4 * b);
           start_id[b].push_back(id);
+          start_alternative[b].push_back(alternative);
+          start_sweep[b].push_back(sweeps_started);
         end
+        sweeps_started++;
       end else if (pix_sweep_start !== 1'b0) begin
         fail($sformatf("pix_sweep_start is %b", pix_sweep_start));
       end
@@ -108,6 +170,7 @@
               finish_lane(b);
           end else if (abandon) begin
             group[b] = -1;
+            record_lane(b, -1);
           end else begin
             fail($sformatf("lane %0d stopped after %0d groups", b, group[b] + 1));
             group[b] = -1;
@@ -115,6 +178,11 @@
         end else if (start_at[b].size() != 0 && start_at[b][0] == cycle) begin
           void'(start_at[b].pop_front());
           sweep_id[b] = start_id[b].pop_front();
+          alternative_id[b] = start_alternative[b].pop_front();
+          lane_sweep[b] = start_sweep[b].pop_front();
+          lane_start_edge[b] = $rtoi($realtime / core_period + 0.5);
+          primary_errors[b] = 0;
+          alternative_errors[b] = 0;
           if (valid === 1'b1) begin
             group[b] = 0;
             lane_first[b] = cycle;
@@ -135,10 +203,15 @@
       want = expected[(sweep_id[b] * 8 + b) * GROUPS + group[b]];
       checked++;
       if (lane !== want) begin
-        mismatches++;
-        fail($sformatf("lane %0d expected sweep %0d group %0d: expected 0x%05h, seen 0x%05h",
-                       b, sweep_id[b], group[b], want, lane));
+        primary_errors[b]++;
+        if (alternative_id[b] < 0) begin
+          mismatches++;
+          fail($sformatf("lane %0d expected sweep %0d group %0d: expected 0x%05h, seen 0x%05h",
+                         b, sweep_id[b], group[b], want, lane));
+        end
       end
+      if (alternative_id[b] >= 0 && lane !== expected[(alternative_id[b] * 8 + b) * GROUPS + group[b]])
+        alternative_errors[b]++;
     end
   endtask
 
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -53,7 +53,7 @@
 
 # steepest mesh and bitmaps that toggle on every pixel, with lines that
 # cross the mesh clamp and then wrap to line 0
-def peak_case():
+def peak_inputs():
     mesh = [0] * model.MESH_NODES
     for row in (0, 1, 122, 123):
         for c in range(model.MESH_COLUMNS):
@@ -63,31 +63,276 @@
             mesh[row * model.MESH_COLUMNS + c] = 0x7FFF if c % 2 == 0 else 0x8000
     toggle = [[0x5555555555555555 if b % 2 == 0 else 0xAAAAAAAAAAAAAAAA] * model.BEATS
               for b in range(model.BEAMS)]
-    stream = [toggle]
+    return mesh, [toggle]
+
+
+def peak_case():
+    mesh, stream = peak_inputs()
     make_case("peak", mesh, 32752, stream, 3)
 
 
-# random mesh and three stream sweeps of random bitmaps, repeated in order
-def mixed_case():
-    generator = random.Random(23)
+def random_mesh(generator):
     mesh = [0] * model.MESH_NODES
     for row in range(model.MESH_ROWS):
         node = generator.randrange(-20000, 20000)
         for c in range(model.MESH_COLUMNS):
             node = max(-32768, min(32767, node + generator.randrange(-30000, 30000)))
             mesh[row * model.MESH_COLUMNS + c] = node & 0xFFFF
-    stream = [[[generator.getrandbits(64) for _ in range(model.BEATS)] for _ in range(model.BEAMS)]
-              for _ in range(3)]
+    return mesh
+
+
+def random_stream(generator, sweeps=3):
+    return [[[generator.getrandbits(64) for _ in range(model.BEATS)] for _ in range(model.BEAMS)]
+            for _ in range(sweeps)]
+
+
+# random mesh and three stream sweeps of random bitmaps, repeated in order
+def mixed_inputs():
+    generator = random.Random(23)
+    mesh = random_mesh(generator)
+    stream = random_stream(generator)
     # beam 3's line in stream sweep 2 ends early at beat 96, and the half then
     # still holds the tail of stream sweep 0, so both carry the same tail
     stream[2][3][96:] = stream[0][3][96:]
+    return mesh, stream
+
+
+def mixed_case():
+    mesh, stream = mixed_inputs()
     make_case("mixed", mesh, 31470, stream, 3)
 
 
+# Trim cases. Each holds expected sweeps (tables) in the order that the run
+# plans them, with the copies of BEAM_TRIM that every beam takes in each, and
+# printed sweep j carries stream sweep j.
+class TrimCase:
+    def __init__(self, mesh, line_start, stream):
+        self.engine = model.Engine(mesh, line_start)
+        self.stream = stream
+        self.printed = 0
+        self.tables = []
+        self.words = []
+        self.sweeps = 0
+
+    def bitmaps(self):
+        return self.stream[self.printed % len(self.stream)]
+
+    def sweep(self, copies=None):
+        self.sweeps = max(self.sweeps, self.engine.sweep + 1)
+        lanes = self.engine.run_sweep(self.bitmaps(), copies)
+        self.tables.append(lanes)
+        self.words.append(model.word_of(self.engine.copies))
+        self.printed += 1
+
+    # another outcome of a sweep starts from the state before it
+    def state(self):
+        return self.engine.sweep, self.engine.stored, self.printed
+
+    def restore(self, state):
+        self.engine.sweep, self.engine.stored, self.printed = state
+
+    def write(self, name, writes=()):
+        engine = self.engine
+        expected = [group for lanes in self.tables for lane in lanes for group in lane]
+        write_mesh(CASES / f"{name}_mesh.hex", engine.mesh, rows_used(engine.line_start, self.sweeps))
+        write_words(CASES / f"{name}_bitmap.hex", [beat for sweep in self.stream for line in sweep for beat in line], 16)
+        write_words(CASES / f"{name}_expected.hex", expected, 5)
+        write_words(CASES / f"{name}_setup.hex", [engine.line_start, len(self.stream), len(self.tables)], 4)
+        write_words(CASES / f"{name}_trims.hex", self.words, 8)
+        if writes:
+            write_words(CASES / f"{name}_writes.hex", writes, 8)
+        print(f"{name}: LINE_START {engine.line_start}, {len(self.stream)} bitmap sweeps, {len(self.tables)} expected "
+              f"sweeps, trims {' '.join(f'{word:08x}' for word in self.words)}")
+
+
+TRIMS = (-8, -1, 1, 7)
+
+
+def line_ends(mesh, line, trim):
+    columns = model.column_values(mesh, line)
+    first = model.position(columns, 0) >> 8, model.position(columns, 0, trim) >> 8
+    last = model.position(columns, model.LINE_PIXELS - 1) >> 8, model.position(columns, model.LINE_PIXELS - 1, trim) >> 8
+    return first, last
+
+
+# Every beam at each of TRIMS over four sweeps, neighbours always apart. The
+# nodes of column 0 put pixel 0 between 0 and 15/256 pixel and those of columns
+# 31 and 32 put pixel 8,191 between 240/256 and 255/256 past its place, so every
+# negative trim moves the first pixel before the line and every positive one
+# the last pixel past it. Bits 0 and 8,191 of every line are set, so each move
+# shows as a 0 bit.
+def trim_lines_case():
+    generator = random.Random(29)
+    line_start = 18 * 256 + 52
+    mesh = [0] * model.MESH_NODES
+    for row in (18, 19):
+        node = generator.randrange(-20000, 20000)
+        for c in range(model.MESH_COLUMNS):
+            node = max(-32768, min(32767, node + generator.randrange(-30000, 30000)))
+            if c == 0:
+                node = generator.randrange(2, 14)
+            elif c >= 31:
+                node = generator.randrange(242, 254)
+            mesh[row * model.MESH_COLUMNS + c] = node & 0xFFFF
+    stream = random_stream(generator)
+    for sweep in stream:
+        for line in sweep:
+            line[0] |= 1
+            line[-1] |= 1 << 63
+    case = TrimCase(mesh, line_start, stream)
+    for k in range(4):
+        case.sweep([TRIMS[(b + k) % 4] for b in range(model.BEAMS)])
+        for b in range(model.BEAMS):
+            trim = TRIMS[(b + k) % 4]
+            (first, first_trimmed), (last, last_trimmed) = line_ends(mesh, line_start + 8 * k + b, trim)
+            moved_out = first >= 0 > first_trimmed if trim < 0 else last < model.LINE_PIXELS <= last_trimmed
+            if not moved_out:
+                raise SystemExit(f"trim_lines: beam {b} at trim {trim} in sweep {k} moves no pixel out of its line")
+    case.write("trim_lines")
+
+
+def other_byte(generator, word, byte):
+    """A value for one byte of BEAM_TRIM that changes both of its trims."""
+    old = word >> (8 * byte) & 0xFF
+    while True:
+        new = generator.randrange(256)
+        if new & 15 != old & 15 and new >> 4 != old >> 4:
+            return new
+
+
+# Writes of one byte each that land next to the start of a beam. Each episode
+# starts printing with a rising RUN, which starts sweep A at a fixed delay, so
+# its write is placed one or two core cycles before or after the aimed beam's
+# start. The second sweep B starts when the stream has filled its halves, so
+# its start is predicted only to a core cycle. Each sweep has a table for
+# either outcome at the aimed beam (first the planned one for A, the old
+# value for B), and B has its pair after each outcome of A; the run tells
+# from the lanes which one each beam took. Byte 0's beams start too soon
+# after RUN for a write placed before them, so byte 0 is aimed at its start
+# and written as the second sweep's byte.
+AIM_BEFORE = 0
+AIM_AT = 1
+AIM_PREDICTED = 2
+BOUND_PLAN = ((2, AIM_BEFORE, 4), (1, AIM_BEFORE, 2), (2, AIM_AT, 4), (3, AIM_AT, 6),
+              (0, AIM_AT, 1), (1, AIM_AT, 3), (2, AIM_BEFORE, 5), (3, AIM_BEFORE, 7))
+
+
+def outcomes(old, new, beam, aim=AIM_AT):
+    """The copies with the aimed beam old and new. A partner beam that starts 4 cycles after it is new."""
+    olds = model.trims_of(old)
+    news = model.trims_of(new)
+    if beam ^ 1 > beam:
+        olds[beam ^ 1] = news[beam ^ 1]
+    news = list(olds)
+    news[beam] = model.trims_of(new)[beam]
+    return (news, olds) if aim == AIM_BEFORE else (olds, news)
+
+
+def trim_bound_case():
+    generator = random.Random(31)
+    mesh = random_mesh(generator)
+    stream = random_stream(generator)
+    case = TrimCase(mesh, 12345, stream)
+    trims = model.word_of([generator.randrange(-8, 8) for _ in range(model.BEAMS)])
+    case.engine.write_trim(trims)
+    writes = []
+    case.sweep()
+    case.sweep()
+    for byte, aim, beam in BOUND_PLAN:
+        case.engine.restart()
+        value = other_byte(generator, trims, byte)
+        written = model.merge_bytes(trims, value << (8 * byte), 1 << byte)
+        writes.append(aim << 24 | beam << 16 | byte << 8 | value)
+        byte_b = (byte + 2) % 4
+        beam_b = 2 * byte_b + 1
+        value_b = other_byte(generator, written, byte_b)
+        written_b = model.merge_bytes(written, value_b << (8 * byte_b), 1 << byte_b)
+        writes.append(AIM_PREDICTED << 24 | beam_b << 16 | byte_b << 8 | value_b)
+
+        before = case.state()
+        after = []
+        for copies in outcomes(trims, written, beam, aim):
+            case.restore(before)
+            case.sweep(copies)
+            after.append(case.state())
+        for state in after:
+            for copies in outcomes(written, written_b, beam_b):
+                case.restore(state)
+                case.sweep(copies)
+        for table, lane in ((-6, beam), (-4, beam_b), (-2, beam_b)):
+            if case.tables[table][lane] == case.tables[table + 1][lane]:
+                raise SystemExit(f"trim_bound: beam {lane} prints the same line at both outcomes")
+        trims = written_b
+    case.write("trim_bound", writes)
+
+
+def random_trims(generator):
+    return model.word_of([generator.choice([t for t in range(-8, 8) if t != 0]) for _ in range(model.BEAMS)])
+
+
+# a register reset in sweep 1 at beam 0's trim of 5, a rising RUN at trims 0,
+# then a write that the next sweep takes
+def trim_reset_reg_case():
+    generator = random.Random(37)
+    case = TrimCase(random_mesh(generator), 9000, random_stream(generator))
+    case.engine.write_trim(random_trims(generator) & ~0xF | 5)
+    case.sweep()
+    case.sweep()
+    case.engine.register_reset()
+    case.engine.restart()
+    case.sweep()
+    case.engine.write_trim(random_trims(generator))
+    case.sweep()
+    case.write("trim_reset_reg")
+
+
+# a core reset in sweep 1 after a write, with beams resuming on stream sweep 3
+def trim_reset_core_case():
+    generator = random.Random(43)
+    case = TrimCase(random_mesh(generator), 20000, random_stream(generator))
+    case.engine.write_trim(random_trims(generator))
+    case.sweep()
+    case.sweep()
+    case.engine.write_trim(random_trims(generator))
+    case.engine.core_reset()
+    case.printed += 1
+    case.sweep()
+    case.sweep()
+    case.write("trim_reset_core")
+
+
+# the mixed case at trims of every beam; the run then prints it at trims 0
+def trim_zero_case():
+    mesh, stream = mixed_inputs()
+    case = TrimCase(mesh, 31470, stream)
+    case.engine.write_trim(random_trims(random.Random(47)))
+    for _ in range(3):
+        case.sweep()
+    case.write("trim_zero")
+
+
+# the peak case at a mix of trims, the extremes among them, new in sweep 1
+def peak_trim_case():
+    mesh, stream = peak_inputs()
+    case = TrimCase(mesh, 32752, stream)
+    case.engine.write_trim(model.word_of([5, -8, 7, -1, 1, -3, 2, -6]))
+    case.sweep()
+    case.engine.write_trim(model.word_of([-8, 7, -1, 1, 3, -5, 6, 0]))
+    case.sweep()
+    case.sweep()
+    case.write("peak_trim")
+
+
 def main():
     CASES.mkdir(exist_ok=True)
     peak_case()
     mixed_case()
+    trim_lines_case()
+    trim_bound_case()
+    trim_reset_reg_case()
+    trim_reset_core_case()
+    trim_zero_case()
+    peak_trim_case()
 
 
 if __name__ == "__main__":

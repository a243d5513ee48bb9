--- a/tb/spot_engine_tb.sv
+++ b/tb/spot_engine_tb.sv
@@ -22,6 +22,7 @@
   localparam logic [31:0] BIST_DONE = 32'h008;
   localparam logic [31:0] BIST_PASS = 32'h010;
   localparam logic [31:0] STRIP_ERROR = 32'h100;
+  localparam logic [31:0] COUNT_WRAP = 32'h200;
 
   localparam int SEQUENTIAL = 0;
   localparam int INTERLEAVED = 1;
@@ -231,6 +232,161 @@
     if (strip_ready === 1'b1 && $realtime >= ready_watch_from && ready_rose_at > $realtime)
       ready_rose_at = $realtime;
 
+  // sweep count flops
+  wire [15:0] count_flops;
+  logic [15:0] count_load;
+  logic count_loading = 1'b0;
+
+`ifdef NETLIST
+  assign count_flops = {
+    dut.\u_reg_file.sweep_count[15]$_DFFE_PP0P_ .Q,
+    dut.\u_reg_file.sweep_count[14]$_DFFE_PP0P_ .Q,
+    dut.\u_reg_file.sweep_count[13]$_DFFE_PP0P_ .Q,
+    dut.\u_reg_file.sweep_count[12]$_DFFE_PP0P_ .Q,
+    dut.\u_reg_file.sweep_count[11]$_DFFE_PP0P_ .Q,
+    dut.\u_reg_file.sweep_count[10]$_DFFE_PP0P_ .Q,
+    dut.\u_reg_file.sweep_count[9]$_DFFE_PP0P_ .Q,
+    dut.\u_reg_file.sweep_count[8]$_DFFE_PP0P_ .Q,
+    dut.\u_reg_file.sweep_count[7]$_DFFE_PP0P_ .Q,
+    dut.\u_reg_file.sweep_count[6]$_DFFE_PP0P_ .Q,
+    dut.\u_reg_file.sweep_count[5]$_DFFE_PP0P_ .Q,
+    dut.\u_reg_file.sweep_count[4]$_DFFE_PP0P_ .Q,
+    dut.\u_reg_file.sweep_count[3]$_DFFE_PP0P_ .Q,
+    dut.\u_reg_file.sweep_count[2]$_DFFE_PP0P_ .Q,
+    dut.\u_reg_file.sweep_count[1]$_DFFE_PP0P_ .Q,
+    dut.\u_reg_file.sweep_count[0]$_DFFE_PP0P_ .Q
+  };
+
+  task automatic force_count();
+    force dut.\u_reg_file.sweep_count[0]$_DFFE_PP0P_ .D = count_load[0];
+    force dut.\u_reg_file.sweep_count[1]$_DFFE_PP0P_ .D = count_load[1];
+    force dut.\u_reg_file.sweep_count[2]$_DFFE_PP0P_ .D = count_load[2];
+    force dut.\u_reg_file.sweep_count[3]$_DFFE_PP0P_ .D = count_load[3];
+    force dut.\u_reg_file.sweep_count[4]$_DFFE_PP0P_ .D = count_load[4];
+    force dut.\u_reg_file.sweep_count[5]$_DFFE_PP0P_ .D = count_load[5];
+    force dut.\u_reg_file.sweep_count[6]$_DFFE_PP0P_ .D = count_load[6];
+    force dut.\u_reg_file.sweep_count[7]$_DFFE_PP0P_ .D = count_load[7];
+    force dut.\u_reg_file.sweep_count[8]$_DFFE_PP0P_ .D = count_load[8];
+    force dut.\u_reg_file.sweep_count[9]$_DFFE_PP0P_ .D = count_load[9];
+    force dut.\u_reg_file.sweep_count[10]$_DFFE_PP0P_ .D = count_load[10];
+    force dut.\u_reg_file.sweep_count[11]$_DFFE_PP0P_ .D = count_load[11];
+    force dut.\u_reg_file.sweep_count[12]$_DFFE_PP0P_ .D = count_load[12];
+    force dut.\u_reg_file.sweep_count[13]$_DFFE_PP0P_ .D = count_load[13];
+    force dut.\u_reg_file.sweep_count[14]$_DFFE_PP0P_ .D = count_load[14];
+    force dut.\u_reg_file.sweep_count[15]$_DFFE_PP0P_ .D = count_load[15];
+  endtask
+
+  task automatic release_count();
+    release dut.\u_reg_file.sweep_count[0]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.sweep_count[1]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.sweep_count[2]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.sweep_count[3]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.sweep_count[4]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.sweep_count[5]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.sweep_count[6]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.sweep_count[7]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.sweep_count[8]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.sweep_count[9]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.sweep_count[10]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.sweep_count[11]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.sweep_count[12]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.sweep_count[13]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.sweep_count[14]$_DFFE_PP0P_ .D;
+    release dut.\u_reg_file.sweep_count[15]$_DFFE_PP0P_ .D;
+  endtask
+`elsif SWEEP_COUNT_PRELOAD
+  assign count_flops = dut.u_reg_file.sweep_count;
+
+  task automatic force_count();
+    force dut.u_reg_file.sweep_count = count_load;
+  endtask
+
+  task automatic release_count();
+    release dut.u_reg_file.sweep_count;
+  endtask
+`else
+  // Sign-off's bench stays outside the design, so the preload and this run
+  // live in the extra bench that defines SWEEP_COUNT_PRELOAD.
+  assign count_flops = '0;
+
+  task automatic force_count();
+    fail("count_wrap preloads SWEEP_COUNT, which needs SWEEP_COUNT_PRELOAD or NETLIST");
+  endtask
+
+  task automatic release_count();
+  endtask
+`endif
+
+  // count from completed sweeps
+  logic [15:0] count_base = '0;
+  int count_base_sweeps = 0;
+
+  function automatic logic [15:0] expected_count();
+    return count_base + 16'(monitor.completed(7) - count_base_sweeps);
+  endfunction
+
+  task automatic set_count_base(input logic [15:0] value);
+    count_base = value;
+    count_base_sweeps = monitor.completed(7);
+  endtask
+
+  // the count is loaded through the flops' inputs, forced for one register edge; the RTL register is
+  // forced itself and keeps the value at the release, as the flops do
+  task automatic load_count(input logic [15:0] value);
+    count_load = value;
+    count_loading = 1'b1;
+    set_count_base(value);
+    @(master.tick);
+    force_count();
+    @(master.tick);
+    release_count();
+    @(master.tick);
+    count_loading = 1'b0;
+  endtask
+
+  // the register cycle of each count change is taken from the flops. The delay from a sweep's start
+  // to its increment is kept for each level of reg_clk_out at the start, because sweep_done lasts two
+  // core cycles and that phase decides which register edge sees it. Sweeps start every 2,048 core
+  // cycles, so a sweep ends after the next one has started: an increment within 2,047 core cycles of
+  // the latest start belongs to the sweep before it.
+  event sweep_started;
+  realtime sweep_start_time = 0.0;
+  logic sweep_start_phase = 1'b0;
+  realtime previous_start_time = 0.0;
+  logic previous_start_phase = 1'b0;
+  realtime change_delay[2] = '{0.0, 0.0};
+  logic [15:0] count_seen;
+  int count_change_tick = -1;
+
+  always @(negedge core_clk)
+    if (pix_sweep_start === 1'b1) begin
+      previous_start_time = sweep_start_time;
+      previous_start_phase = sweep_start_phase;
+      sweep_start_time = $realtime;
+      sweep_start_phase = reg_clk_out === 1'b1;
+      ->sweep_started;
+    end
+
+  always @(master.tick) begin
+    if (count_flops !== count_seen) begin
+      count_change_tick = master.cycle;
+      if (count_flops === count_seen + 16'd1 && !count_loading) begin
+        if ($realtime - sweep_start_time > 2047.0 * core_period)
+          change_delay[sweep_start_phase] = $realtime - sweep_start_time;
+        else
+          change_delay[previous_start_phase] = $realtime - previous_start_time;
+      end
+    end
+    count_seen = count_flops;
+  end
+
+  // the sweep before the latest has sent its last lane's last group, and its end has been counted
+  task automatic wait_previous_counted();
+    while ($realtime < previous_start_time + (4.0 * 7 + 2047.0 + 16.0) * core_period)
+      @(master.tick);
+    @(master.tick);
+  endtask
+
   // stream building
   function automatic logic [63:0] beat_of(input int sweep, input int beam, input int beat);
     int source;
@@ -626,6 +782,37 @@
     repeat (300) @(negedge core_clk);
   endtask
 
+  // a second run keeps the first one's results until it completes, and a core reset that
+  // cuts it short leaves them with BIST_DONE clear. The first STATUS read goes out with the
+  // BIST_GO write, so it is carried out in the register cycle after it.
+  task automatic check_bist_cut_short(input logic [31:0] cycles);
+    master.expect_read(STATUS, BIST_DONE | BIST_PASS, BIST_BUSY | BIST_DONE | BIST_PASS);
+    fork
+      master.write(CTRL, 32'h2);
+      master.expect_read(STATUS, BIST_BUSY, BIST_BUSY | BIST_DONE | BIST_PASS);
+    join
+    master.wait_cycles(300);
+    master.expect_read(STATUS, BIST_BUSY, BIST_BUSY | BIST_DONE | BIST_PASS);
+    master.expect_read(BIST_CYCLES, cycles);
+    master.expect_read(BIST_FAIL, 0);
+
+    rst_core_n = 1'b0;
+    master.wait_cycles(5);
+    ports_closed = 1'b1;
+    fork
+      master.expect_read(BIST_CYCLES, cycles);
+      begin
+        master.wait_cycles(30);
+        ports_closed = 1'b0;
+        rst_core_n = 1'b1;
+      end
+    join
+    master.expect_read(STATUS, 0, BIST_BUSY | BIST_DONE | BIST_PASS);
+    master.expect_read(BIST_FAIL, 0);
+    master.expect_read(BIST_CYCLES, cycles);
+    master.expect_read(CTRL, 0);
+  endtask
+
   task automatic run_bist();
     logic [31:0] data;
     realtime go_at;
@@ -634,6 +821,7 @@
     logic [15:0] first_pair[] = '{16'hffff, 16'ha5a5};
     logic [15:0] last_pair[] = '{16'h5a5a, 16'hffff};
     logic [15:0] zeros[] = '{16'h0, 16'h0};
+    logic [31:0] cycles;
     load_case("mixed");
 
     // data in the first and last word of each mesh SRAM
@@ -673,6 +861,7 @@
       fail($sformatf("STATUS after BIST is 0x%08h, expected BIST_DONE and BIST_PASS", data));
     master.expect_read(BIST_FAIL, 0);
     master.read(BIST_CYCLES, data);
+    cycles = data;
     $display("FIGURE bist_cycles %0d", data);
     if (data == 0 || data >= 50000)
       fail($sformatf("BIST_CYCLES %0d", data));
@@ -702,6 +891,7 @@
     monitor.plan = '{0};
     start_printing();
     stop_after_running_sweep(1);
+    check_bist_cut_short(cycles);
   endtask
 
   task automatic run_mesh_write();
@@ -752,11 +942,36 @@
     master.expect_read(MESH_INDEX, 40 * 33);
     master.expect_read(MESH_DATA, values[0]);
 
+    // writes that arrive while a mesh read is in flight wait for it
+    master.write(MESH_INDEX, 40 * 33 + 8);
+    fork
+      master.expect_read(MESH_DATA, values[8]);
+      begin
+        master.wait_cycles(1);
+        master.write(MESH_INDEX, 40 * 33 + 20);
+      end
+    join
+    master.expect_read(MESH_INDEX, 40 * 33 + 20);
+    values[21] = ~values[21];
+    fork
+      master.expect_read(MESH_DATA, values[20]);
+      begin
+        master.wait_cycles(1);
+        master.write(MESH_DATA, values[21]);
+      end
+    join
+    master.expect_read(MESH_INDEX, 40 * 33 + 22);
+
+    // RUN falls in sweep 2, and BIST_GO while the sweep runs is ignored
     wait_until_started(2);
     master.write(CTRL, 32'h0);
+    master.write(CTRL, 32'h2);
+    master.expect_read(STATUS, SWEEP_ACTIVE, SWEEP_ACTIVE | BIST_BUSY | BIST_DONE);
     check_mesh(40 * 33, 66, values);
     wait_completed(2);
     repeat (100) @(negedge core_clk);
+    master.expect_read(STATUS, 0, SWEEP_ACTIVE | BIST_BUSY | BIST_DONE | BIST_PASS);
+    check_mesh(40 * 33, 4, values);
   endtask
 
   task automatic run_strip_errors();
@@ -793,6 +1008,32 @@
     master.expect_read(STATUS, 0, STRIP_ERROR);
   endtask
 
+  // with RUN 0 after sweeps only a rising edge of RUN clears the count. The MESH_INDEX write
+  // follows a CTRL write and sends its data first, with bit 0 set before its address is taken.
+  task automatic check_count_kept(input logic [15:0] count);
+    logic [11:0] addresses[] = '{CTRL, STATUS, LINE_START, MESH_INDEX, BIST_FAIL, BIST_CYCLES, ID, 12'h018,
+                                 12'h01c, 12'h028, 12'h02c, 12'h034, 12'h038, 12'h03c, 12'h408, 12'h808};
+    logic [31:0] expected[] = '{32'h0, LINK_READY, 32'(line_start), 32'h0a5, 32'h0, 32'h0, 32'h5350_4f54, 32'h0,
+                                32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
+    master.expect_read(CTRL, 0);
+    master.write(MESH_INDEX, 32'h0a5, 4'hf, 3);
+    master.expect_read(SWEEP_COUNT, count);
+    master.write(LINE_START, 32'(line_start) | 32'h1);
+    master.write(LINE_START, line_start);
+    master.expect_read(SWEEP_COUNT, count);
+
+    // no other address reads the count
+    foreach (addresses[i])
+      master.expect_read(addresses[i], expected[i]);
+    master.expect_read(SWEEP_COUNT | 12'h3, count);
+
+    // a second rise of RUN clears it, with no strip data to start a sweep
+    master.write(CTRL, 32'h1);
+    master.expect_read(SWEEP_COUNT, 0);
+    master.write(CTRL, 32'h0);
+    master.expect_read(SWEEP_COUNT, 0);
+  endtask
+
   task automatic run_late_line();
     load_case("mixed");
     write_mesh();
@@ -823,6 +1064,7 @@
     queue_line(1, 7);
     stop_after_running_sweep(2);
     master.expect_read(SWEEP_COUNT, 2);
+    check_count_kept(2);
   endtask
 
   task automatic run_idle();
@@ -963,6 +1205,228 @@
     master.expect_read(BIST_CYCLES, 0);
   endtask
 
+  // count wrap
+  task automatic wait_register_cycle(input int cycle);
+    if (master.cycle > cycle)
+      fail($sformatf("register cycle %0d already passed, now %0d", cycle, master.cycle));
+    while (master.cycle < cycle)
+      @(master.tick);
+  endtask
+
+  // sweeps completed and counted
+  task automatic wait_sweeps(input int count);
+    wait_completed(monitor.completed(7) + count);
+    master.wait_cycles(8);
+  endtask
+
+  // takes the sweep that has started and is far from its end, or else waits for the next one, until
+  // it starts in a phase of known delay, and gives the register cycle in which its end changes the
+  // count. The sweep before it has ended and been counted by then. With wrap set, that sweep starts
+  // from 0xFFFF, loaded unless the count is there already. A sweep of unknown phase gets 0xFFFE
+  // instead, so that it ends short of the wrap and its delay is learnt.
+  task automatic next_count_edge(input logic wrap, output int at);
+    realtime change_time;
+    at = -1;
+    for (int tries = 0; tries < 3; tries++) begin
+      if (tries > 0 || sweep_start_time == 0.0 || $realtime - sweep_start_time > 1900.0 * core_period)
+        @(sweep_started);
+      wait_previous_counted();
+      if (change_delay[sweep_start_phase] == 0.0) begin
+        if (wrap)
+          load_count(16'hfffe);
+        continue;
+      end
+      change_time = sweep_start_time + change_delay[sweep_start_phase];
+      if (wrap && expected_count() != 16'hffff)
+        load_count(16'hffff);
+      else
+        @(master.tick);
+      at = master.cycle + $rtoi((change_time - $realtime) / (2.0 * core_period) + 0.5);
+      return;
+    end
+    fail("no sweep started in a phase of known delay");
+  endtask
+
+  task automatic check_count_edge(input int at);
+    while (master.cycle <= at)
+      @(master.tick);
+    if (count_change_tick != at)
+      fail($sformatf("the count changed in register cycle %0d, where %0d was predicted", count_change_tick, at));
+  endtask
+
+  // a read returns the registers as they stand in the register cycle whose edge took its address
+  task automatic read_at(input int at, input logic [11:0] address, input logic [31:0] expected,
+                         input logic [31:0] mask = 32'hffff_ffff);
+    wait_register_cycle(at - 2);
+    master.expect_read(address, expected, mask);
+    if (master.read_accepted != at)
+      fail($sformatf("read of 0x%03h taken in register cycle %0d, planned for %0d", address, master.read_accepted,
+                     at));
+  endtask
+
+  task automatic run_count_wrap();
+    localparam logic [31:0] FLAGS = COUNT_WRAP | STRIP_ERROR;
+    int wrap;
+    int at;
+    int executed;
+    int release_cycle;
+    logic [15:0] counted;
+    load_case("mixed");
+    write_mesh();
+
+    // long line sets STRIP_ERROR
+    queue_sweep(0, INTERLEAVED);
+    for (int b = 0; b < 8; b++)
+      queue_line(1, b, BEATS, b == 5 ? 5 : 0);
+    for (int k = 2; k < 24; k++)
+      queue_sweep(k, INTERLEAVED);
+    monitor.plan = '{0, 1, 2};
+    for (int k = 3; k < 24; k++)
+      monitor.plan.push_back(-1);
+    start_printing();
+    master.expect_read(SWEEP_COUNT, 0);
+    master.expect_read(STATUS, 0, COUNT_WRAP);
+    wait_until_started(2, 200);
+    master.expect_read(SWEEP_COUNT, 1);
+
+    // count near the wrap
+    load_count(16'hfffd);
+    master.expect_read(SWEEP_COUNT, 16'hfffd);
+    master.expect_read(STATUS, 0, COUNT_WRAP);
+    wait_until_started(3, 200);
+    master.expect_read(SWEEP_COUNT, 16'hfffe);
+    master.expect_read(STATUS, STRIP_ERROR, FLAGS);
+
+    // flag set at the wrap
+    next_count_edge(1'b1, wrap);
+    read_at(wrap - 5, SWEEP_COUNT, 16'hffff);
+    read_at(wrap - 1, STATUS, STRIP_ERROR, FLAGS);
+    read_at(wrap + 3, SWEEP_COUNT, 0);
+    read_at(wrap + 7, STATUS, FLAGS, FLAGS);
+    check_count_edge(wrap);
+
+    // flag held, count edges
+    next_count_edge(1'b0, at);
+    counted = expected_count();
+    read_at(at - 1, SWEEP_COUNT, counted);
+    read_at(at + 3, STATUS, FLAGS, FLAGS);
+    check_count_edge(at);
+    next_count_edge(1'b0, at);
+    read_at(at - 4, STATUS, FLAGS, FLAGS);
+    read_at(at, SWEEP_COUNT, counted + 16'd2);
+    check_count_edge(at);
+
+    // writes of 0, of 1 to another register, then of 1
+    master.write(STATUS, 0);
+    master.expect_read(STATUS, FLAGS, FLAGS);
+    master.write(SWEEP_COUNT, COUNT_WRAP);
+    master.expect_read(STATUS, FLAGS, FLAGS);
+    master.write(STATUS, COUNT_WRAP);
+    master.expect_read(STATUS, STRIP_ERROR, FLAGS);
+    master.expect_read(SWEEP_COUNT, expected_count());
+
+    // clearing write meeting the wrap, carried out in the edge that raises BVALID
+    next_count_edge(1'b1, wrap);
+    master.expect_read(STATUS, STRIP_ERROR, FLAGS);
+    wait_register_cycle(wrap - 3);
+    master.write(STATUS, COUNT_WRAP);
+    executed = master.cycle - 1;
+    check_count_edge(wrap);
+    if (executed != count_change_tick)
+      fail($sformatf("the clearing write took effect in register cycle %0d and the count wrapped in %0d", executed,
+                     count_change_tick));
+    master.expect_read(STATUS, FLAGS, FLAGS);
+    master.expect_read(SWEEP_COUNT, 0);
+
+    // STRIP_ERROR cleared alone
+    master.write(STATUS, STRIP_ERROR);
+    master.expect_read(STATUS, COUNT_WRAP, FLAGS);
+
+    // RUN fall and rise
+    wait_until_started(monitor.sweeps_started + 1, 200);
+    master.write(CTRL, 32'h0);
+    wait_sweeps(1);
+    master.expect_read(STATUS, COUNT_WRAP, FLAGS | SWEEP_ACTIVE);
+    master.expect_read(SWEEP_COUNT, expected_count());
+    master.write(CTRL, 32'h1);
+    set_count_base(0);
+    master.expect_read(STATUS, 0, FLAGS);
+    master.expect_read(SWEEP_COUNT, 0);
+
+    // register reset after a wrap
+    next_count_edge(1'b1, wrap);
+    read_at(wrap - 4, SWEEP_COUNT, 16'hffff);
+    read_at(wrap, STATUS, COUNT_WRAP, FLAGS);
+    read_at(wrap + 4, SWEEP_COUNT, 0);
+    check_count_edge(wrap);
+    wait_until_started(monitor.sweeps_started + 1, 200);
+    master.wait_cycles(1);
+    rst_reg_n = 1'b0;
+    master.abandon();
+    master.wait_cycles(1);
+    ports_closed = 1'b1;
+    master.wait_cycles(5);
+    ports_closed = 1'b0;
+    rst_reg_n = 1'b1;
+    reg_release_cycle = core_cycle;
+    release_cycle = master.cycle;
+    set_count_base(0);
+
+    // first access after the release
+    master.expect_read(STATUS, 0, FLAGS);
+    if (master.read_accepted - release_cycle > 6)
+      fail($sformatf("read accepted %0d register cycles after the register reset ended",
+                     master.read_accepted - release_cycle));
+    master.expect_read(SWEEP_COUNT, 0);
+    master.expect_read(CTRL, 0);
+    wait_sweeps(1);
+    master.expect_read(SWEEP_COUNT, expected_count());
+    master.expect_read(STATUS, 0, COUNT_WRAP);
+
+    // core reset alone mid-sweep
+    master.write(CTRL, 32'h1);
+    set_count_base(0);
+    next_count_edge(1'b1, wrap);
+    check_count_edge(wrap);
+    master.expect_read(STATUS, COUNT_WRAP, FLAGS);
+    wait_until_started(monitor.sweeps_started + 1, 200);
+    @(negedge strip_clk iff strip_ready === 1'b1);
+    rst_core_n = 1'b0;
+    monitor.abandon = 1'b1;
+    watch_core_reset();
+    master.wait_cycles(5);
+    ports_closed = 1'b1;
+    fork
+      master.expect_read(STATUS, COUNT_WRAP, FLAGS);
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
+      fail($sformatf("read accepted %0d register cycles after the core reset ended",
+                     master.read_accepted - release_cycle));
+    monitor.drop_pending();
+    monitor.abandon = 1'b0;
+    master.expect_read(SWEEP_COUNT, expected_count());
+    master.expect_read(CTRL, 32'h1);
+
+    // counting on from the kept value
+    wait_sweeps(1);
+    master.expect_read(SWEEP_COUNT, expected_count());
+    master.expect_read(STATUS, COUNT_WRAP, FLAGS);
+    wait_until_started(monitor.sweeps_started + 1, 200);
+    master.write(CTRL, 32'h0);
+    wait_sweeps(1);
+    master.expect_read(SWEEP_COUNT, expected_count());
+    master.expect_read(STATUS, COUNT_WRAP, FLAGS | SWEEP_ACTIVE);
+  endtask
+
   // watchdog
   initial begin
     #1ms;
@@ -987,6 +1451,7 @@
       "late_line": run_late_line();
       "idle": run_idle();
       "registers": run_registers();
+      "count_wrap": run_count_wrap();
       default: fail("unknown test");
     endcase
     errors += master.errors + stream.errors + monitor.errors;

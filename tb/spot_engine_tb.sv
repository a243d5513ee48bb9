`timescale 1ns / 1ps

module spot_engine_tb;

  localparam int SCAN_CHAINS = 16;
  localparam int BEATS = 128;
  localparam int MESH_NODES = 4092;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] SWEEP_COUNT = 12'h008;
  localparam logic [11:0] LINE_START = 12'h00c;
  localparam logic [11:0] MESH_INDEX = 12'h010;
  localparam logic [11:0] MESH_DATA = 12'h014;
  localparam logic [11:0] BIST_FAIL = 12'h020;
  localparam logic [11:0] BIST_CYCLES = 12'h024;
  localparam logic [11:0] ID = 12'h030;

  localparam logic [31:0] SWEEP_ACTIVE = 32'h001;
  localparam logic [31:0] LINK_READY = 32'h002;
  localparam logic [31:0] BIST_BUSY = 32'h004;
  localparam logic [31:0] BIST_DONE = 32'h008;
  localparam logic [31:0] BIST_PASS = 32'h010;
  localparam logic [31:0] STRIP_ERROR = 32'h100;

  localparam int SEQUENTIAL = 0;
  localparam int INTERLEAVED = 1;
  localparam int SPLIT = 2;

  logic core_clk = 1'b0;
  logic strip_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic rst_strip_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;
  wire reg_clk_out;

  wire strip_valid;
  wire strip_ready;
  wire [63:0] strip_data;
  wire [2:0] strip_beam;
  wire strip_last;

  wire [159:0] pix_data;
  wire [7:0] pix_valid;
  wire pix_sweep_start;

  wire s_axi_awvalid;
  wire s_axi_awready;
  wire [11:0] s_axi_awaddr;
  wire s_axi_wvalid;
  wire s_axi_wready;
  wire [31:0] s_axi_wdata;
  wire [3:0] s_axi_wstrb;
  wire s_axi_bvalid;
  wire s_axi_bready;
  wire [1:0] s_axi_bresp;
  wire s_axi_arvalid;
  wire s_axi_arready;
  wire [11:0] s_axi_araddr;
  wire s_axi_rvalid;
  wire s_axi_rready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  spot_engine dut (
    .core_clk(core_clk),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .reg_clk_out(reg_clk_out),
    .strip_clk(strip_clk),
    .rst_strip_n(rst_strip_n),
    .strip_valid(strip_valid),
    .strip_ready(strip_ready),
    .strip_data(strip_data),
    .strip_beam(strip_beam),
    .strip_last(strip_last),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_sweep_start(pix_sweep_start),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  axi_lite_master master (
    .core_clk(core_clk),
    .reg_clk(reg_clk_out),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .awaddr(s_axi_awaddr),
    .wvalid(s_axi_wvalid),
    .wready(s_axi_wready),
    .wdata(s_axi_wdata),
    .wstrb(s_axi_wstrb),
    .bvalid(s_axi_bvalid),
    .bready(s_axi_bready),
    .bresp(s_axi_bresp),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .araddr(s_axi_araddr),
    .rvalid(s_axi_rvalid),
    .rready(s_axi_rready),
    .rdata(s_axi_rdata),
    .rresp(s_axi_rresp)
  );

  strip_driver stream (
    .strip_clk(strip_clk),
    .rst_strip_n(rst_strip_n),
    .strip_valid(strip_valid),
    .strip_ready(strip_ready),
    .strip_data(strip_data),
    .strip_beam(strip_beam),
    .strip_last(strip_last)
  );

  pixel_monitor monitor (
    .core_clk(core_clk),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_sweep_start(pix_sweep_start)
  );

  // clocks
  real core_period = 7.692;
  real strip_period = 10.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #(strip_period / 2.0) strip_clk = ~strip_clk;
  end

  // case data
  logic [16:0] mesh_nodes[0:MESH_NODES-1];
  logic [63:0] bitmaps[0:3*8*BEATS-1];
  logic [15:0] setup[0:2];
  int line_start;
  int bitmap_sweeps;
  int stream_offset = 0;

  int errors = 0;
  int core_cycle = 0;
  string test;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %s at %0t: %s", test, $realtime, text);
  endtask

  task automatic load_case(input string name);
    for (int i = 0; i < MESH_NODES; i++)
      mesh_nodes[i] = 17'h10000;
    $readmemh({"tests/cases/", name, "_mesh.hex"}, mesh_nodes);
    $readmemh({"tests/cases/", name, "_bitmap.hex"}, bitmaps);
    $readmemh({"tests/cases/", name, "_setup.hex"}, setup);
    monitor.load({"tests/cases/", name, "_expected.hex"});
    line_start = int'(setup[0]);
    bitmap_sweeps = int'(setup[1]);
  endtask

  // register checks
  always @(negedge core_clk)
    core_cycle++;

  // reg_clk_out runs at half the core clock, and only the low phase at the
  // release of the register reset may last two core cycles
  logic clock_checks = 1'b0;
  logic last_reg_level = 1'b0;
  int phase_length = 0;
  int reg_release_cycle = -1000;
  int reg_edges = 0;

  always @(negedge core_clk) begin
    if (reg_clk_out === last_reg_level) begin
      phase_length++;
      if (clock_checks && phase_length > 2)
        fail($sformatf("reg_clk_out stays %b for %0d core cycles", last_reg_level, phase_length));
    end else begin
      if (clock_checks && phase_length != 1 &&
          !(last_reg_level === 1'b0 && phase_length == 2 && core_cycle - reg_release_cycle <= 8))
        fail($sformatf("reg_clk_out phase of %0d core cycles at level %b", phase_length, last_reg_level));
      if (reg_clk_out === 1'b1)
        reg_edges++;
      phase_length = 1;
      last_reg_level = reg_clk_out;
    end
    if (clock_checks && reg_clk_out !== 1'b0 && reg_clk_out !== 1'b1)
      fail($sformatf("reg_clk_out is %b", reg_clk_out));
  end

  // ports closed during a reset
  logic ports_closed = 1'b0;

  always @(master.tick)
    if (ports_closed && (master.s_awready !== 1'b0 || master.s_wready !== 1'b0 || master.s_arready !== 1'b0))
      fail($sformatf("register port ready during reset (AWREADY %b WREADY %b ARREADY %b)",
                     master.s_awready, master.s_wready, master.s_arready));

  // first rise of strip_ready after a given time
  realtime ready_watch_from = 1.0e12;
  realtime ready_rose_at = 1.0e12;

  always @(negedge strip_clk)
    if (strip_ready === 1'b1 && $realtime >= ready_watch_from && ready_rose_at > $realtime)
      ready_rose_at = $realtime;

  // stream building
  function automatic logic [63:0] beat_of(input int sweep, input int beam, input int beat);
    int source;
    source = (sweep + stream_offset) % bitmap_sweeps;
    return bitmaps[(source * 8 + beam) * BEATS + beat];
  endfunction

  task automatic queue_line(input int sweep, input int beam, input int length = BEATS, input int extra = 0);
    for (int i = 0; i < length; i++)
      stream.push(beat_of(sweep, beam, i), 3'(beam), extra == 0 && i == length - 1);
    for (int i = 0; i < extra; i++)
      stream.push({2{32'hdead_0000 | 32'(i)}}, 3'(beam), i == extra - 1);
  endtask

  task automatic queue_sweep(input int sweep, input int order);
    if (order == SEQUENTIAL) begin
      for (int b = 0; b < 8; b++)
        queue_line(sweep, b);
    end else if (order == INTERLEAVED) begin
      for (int i = 0; i < BEATS; i++)
        for (int b = 0; b < 8; b++)
          stream.push(beat_of(sweep, b, i), 3'(b), i == BEATS - 1);
    end else begin
      // beams 4 to 7 begin their lines half a line after beams 0 to 3
      for (int i = 0; i < BEATS + BEATS / 2; i++)
        for (int b = 0; b < 8; b++) begin
          int beat;
          beat = b < 4 ? i : i - BEATS / 2;
          if (beat >= 0 && beat < BEATS)
            stream.push(beat_of(sweep, b, beat), 3'(b), beat == BEATS - 1);
        end
    end
  endtask

  // register helpers
  task automatic write_mesh();
    int next = -1;
    for (int i = 0; i < MESH_NODES; i++)
      if (!mesh_nodes[i][16]) begin
        if (i != next)
          master.write(MESH_INDEX, i);
        master.write(MESH_DATA, {16'h0, mesh_nodes[i][15:0]});
        next = i + 1;
      end
  endtask

  task automatic check_mesh(input int first, input int count, input logic [15:0] values[]);
    logic [31:0] data;
    master.write(MESH_INDEX, first);
    for (int i = 0; i < count; i++) begin
      master.read(MESH_DATA, data);
      if (data !== {16'h0, values[i]})
        fail($sformatf("mesh node %0d reads 0x%08h, expected 0x%04h", (first + i) % MESH_NODES, data, values[i]));
    end
  endtask

  task automatic start_printing();
    master.write(LINE_START, line_start);
    master.write(CTRL, 32'h1);
  endtask

  task automatic wait_until_started(input int sweeps, input int group = 0);
    int limit = 40000;
    while ((monitor.sweeps_started < sweeps || (monitor.sweeps_started == sweeps && monitor.group[0] < group))
           && limit > 0) begin
      @(negedge core_clk);
      limit--;
    end
    if (limit == 0)
      fail($sformatf("sweep %0d group %0d not reached", sweeps, group));
  endtask

  task automatic wait_completed(input int sweeps);
    int limit = 40000;
    while (monitor.completed(7) < sweeps && limit > 0) begin
      @(negedge core_clk);
      limit--;
    end
    if (limit == 0)
      fail($sformatf("lane 7 did not complete %0d sweeps", sweeps));
  endtask

  task automatic stop_after_running_sweep(input int sweeps, input int completed = sweeps);
    wait_until_started(sweeps);
    master.write(CTRL, 32'h0);
    wait_completed(completed);
    repeat (100) @(negedge core_clk);
  endtask

  function automatic int lines_ahead();
    int most = 0;
    for (int b = 0; b < 8; b++)
      if (stream.lines_begun[b] > most)
        most = stream.lines_begun[b];
    return most;
  endfunction

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_strip_n = 1'b0;
    repeat (12) @(negedge core_clk);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_strip_n = 1'b1;
    reg_release_cycle = core_cycle;
    monitor.enabled = 1'b1;
    repeat (12) @(negedge core_clk);
    clock_checks = 1'b1;

  endtask

  // the internal core reset silences every lane at once, and strip_ready must be low by then
  task automatic watch_core_reset();
    fork
      begin
        wait (pix_valid === 8'h0);
        if (strip_ready !== 1'b0)
          fail("strip_ready high when the core reset silenced the lanes");
        stream.ready_allowed = 1'b0;
      end
    join_none
  endtask

  // peak window, where all eight lanes print while the strip fills the next sweep at full rate
  localparam int SWEEP_BEATS = 8 * BEATS;
  localparam int LONGEST_BEAT_GAP = 3;
  localparam int SHORTEST_WINDOW = 1000;

  logic lanes_full = 1'b0;
  logic in_window = 1'b0;
  realtime window_from = 0.0;
  realtime window_to = 0.0;
  realtime first_short_cycle = 0.0;
  int window_cycles = 0;
  int window_full_cycles = 0;
  int window_beats = 0;
  int window_longest_gap = 0;

  always @(negedge core_clk) begin
    lanes_full = pix_valid === 8'hff;
    if (in_window) begin
      window_cycles++;
      if (lanes_full)
        window_full_cycles++;
      else if (window_cycles - window_full_cycles == 1)
        first_short_cycle = $realtime;
    end
  end

  // The window opens in the second sweep, the first in which beam 0 takes residues
  // from a line above, at the first beat taken with all lanes full. It closes when one
  // of the lines then open is complete, since the strip side next waits for a half that
  // the running sweep still prints. At a rising strip edge the count holds exactly the
  // beats taken at earlier rising edges.
  function automatic logic line_ended(input int begun[8]);
    for (int b = 0; b < 8; b++)
      if (stream.lines_begun[b] != begun[b] || !stream.line_open[b])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic watch_peak_window();
    int counted;
    int begun[8];
    int gap = 0;
    counted = stream.taken;
    forever begin
      @(posedge strip_clk);
      if (lanes_full && monitor.sweeps_started >= 2 && stream.taken != counted)
        break;
      counted = stream.taken;
    end
    window_from = $realtime;
    in_window = 1'b1;

    counted = stream.taken;
    begun = stream.lines_begun;
    while (!line_ended(begun)) begin
      @(posedge strip_clk);
      gap = stream.taken == counted ? gap + 1 : 0;
      if (gap > window_longest_gap)
        window_longest_gap = gap;
      window_beats += stream.taken - counted;
      counted = stream.taken;
    end
    window_to = $realtime;
    in_window = 1'b0;
  endtask

  task automatic report_peak_window();
    if (in_window) begin
      fail("the peak window is still open at the end of the run");
      return;
    end
    if (window_to == 0.0) begin
      fail("the strip took no beat while all eight lanes printed");
      return;
    end
    $display("FIGURE workload_from_ns %0d", longint'($ceil(window_from)));
    $display("FIGURE workload_to_ns %0d", longint'($floor(window_to)));
    $display("FIGURE workload_core_cycles %0d", window_cycles);
    $display("FIGURE workload_full_lane_cycles %0d", window_full_cycles);
    $display("FIGURE workload_strip_beats %0d", window_beats);
    $display("FIGURE workload_longest_beat_gap %0d", window_longest_gap);
    if (window_full_cycles != window_cycles)
      fail($sformatf("%0d of %0d core cycles of the peak window lack a lane, the first at %0.1f ns",
                     window_cycles - window_full_cycles, window_cycles, first_short_cycle));
    if (window_longest_gap > LONGEST_BEAT_GAP)
      fail($sformatf("the strip took no beat for %0d strip cycles in the peak window", window_longest_gap));
    if (window_cycles < SHORTEST_WINDOW)
      fail($sformatf("peak window of %0d core cycles, at least %0d needed", window_cycles, SHORTEST_WINDOW));
  endtask

  // runs
  task automatic run_workload();
    load_case("peak");
    write_mesh();
    for (int k = 0; k < 4; k++)
      queue_sweep(k, INTERLEAVED);
    monitor.plan = '{0, 1, 2};
    fork
      watch_peak_window();
    join_none
    start_printing();
    wait_until_started(2, 1000);
    master.expect_read(STATUS, SWEEP_ACTIVE, SWEEP_ACTIVE);
    stop_after_running_sweep(3);
    master.expect_read(SWEEP_COUNT, 3);
    master.expect_read(STATUS, 0, SWEEP_ACTIVE | STRIP_ERROR);
    report_peak_window();
    $display("FIGURE sweep_cycles %0d", monitor.longest_sweep_period(core_period));
  endtask

  task automatic run_reset_core();
    int spare;
    int ahead;
    int release_cycle;
    load_case("mixed");
    write_mesh();
    stream.gap_percent = 10;
    for (int k = 0; k < 5; k++)
      queue_sweep(k, SPLIT);
    monitor.plan = '{0, 1};
    spare = 40 * 33 + 5;
    master.write(MESH_INDEX, spare);
    start_printing();

    // mid-sweep, with beams 0 to 3 in their lines of stream sweep 2 and beams 4 to 7 not yet
    wait_until_started(2);
    while (!(stream.lines_begun[0] == 3 && stream.beats_in_line[0] >= 20))
      @(negedge core_clk);
    if (stream.lines_begun[4] != 2 || monitor.group[7] < 0)
      fail($sformatf("core reset at lane 0 group %0d, lane 7 group %0d, with %0d lines begun on beam 4",
                     monitor.group[0], monitor.group[7], stream.lines_begun[4]));

    // a mesh write accepted just before the reset must complete
    master.write_request(MESH_DATA, 32'h0000_5a5a, 4'hf, 0);
    rst_core_n = 1'b0;
    monitor.abandon = 1'b1;
    watch_core_reset();
    master.write_response(MESH_DATA);
    master.wait_cycles(3);
    ports_closed = 1'b1;
    repeat (10) @(negedge strip_clk);
    stream.ready_allowed = 1'b0;

    // a read issued during the reset waits for its end
    fork
      master.expect_read(MESH_INDEX, spare + 1);
      begin
        master.wait_cycles(30);
        if (pix_valid !== 8'h0)
          fail($sformatf("lanes still valid during core reset: %b", pix_valid));
        ports_closed = 1'b0;
        rst_core_n = 1'b1;
        release_cycle = master.cycle;
        stream.ready_allowed = 1'b1;
      end
    join
    if (master.read_accepted - release_cycle > 4)
      fail($sformatf("read accepted %0d register cycles after the core reset ended", master.read_accepted - release_cycle));
    ahead = lines_ahead();
    if (ahead != 3)
      fail($sformatf("the stream had begun %0d lines on some beam, where the run needs 3", ahead));
    monitor.drop_pending();
    monitor.abandon = 1'b0;

    // registers kept, and the write reached the mesh
    master.expect_read(CTRL, 32'h1);
    master.expect_read(LINE_START, line_start);
    master.write(MESH_INDEX, spare);
    master.expect_read(MESH_DATA, 32'h0000_5a5a);

    // beams resume on stream sweep 3, which carries the bitmaps of sweep 0
    monitor.plan = '{0, 1};
    stop_after_running_sweep(4, 3);
  endtask

  task automatic run_reset_core_quiet();
    int ahead;
    load_case("mixed");
    write_mesh();
    stream_offset = 1;
    for (int k = 0; k < 4; k++)
      queue_sweep(k, INTERLEAVED);
    monitor.plan = '{-1};
    start_printing();

    // core reset with the register port idle and beats of stream sweep 1 being taken
    wait_until_started(1, 200);
    @(negedge strip_clk iff strip_ready === 1'b1);
    rst_core_n = 1'b0;
    monitor.abandon = 1'b1;
    watch_core_reset();
    master.wait_cycles(30);
    if (pix_valid !== 8'h0)
      fail($sformatf("lanes still valid during core reset: %b", pix_valid));
    rst_core_n = 1'b1;
    stream.ready_allowed = 1'b1;
    ahead = lines_ahead();
    if (ahead != 2)
      fail($sformatf("the stream had begun %0d lines on some beam, where the run needs 2", ahead));
    monitor.drop_pending();
    monitor.abandon = 1'b0;

    // beams resume on stream sweep 2, which carries the bitmaps of sweep 0
    monitor.plan = '{0};
    stop_after_running_sweep(2, 1);
  endtask

  task automatic run_reset_strip();
    load_case("mixed");
    write_mesh();
    for (int k = 0; k < 3; k++)
      queue_sweep(k, INTERLEAVED);
    monitor.plan = '{0, 1, 2};
    start_printing();

    wait_until_started(2, 800);
    if (stream.pending() == 0)
      fail("stream sweep 2 was complete before the strip reset");
    #3.7;
    rst_strip_n = 1'b0;
    stream.restart();
    repeat (8) @(negedge strip_clk);
    rst_strip_n = 1'b1;

    // the rasterizer starts again with the sweep that the core prints next
    queue_sweep(2, INTERLEAVED);
    stop_after_running_sweep(3);
    master.expect_read(STATUS, LINK_READY, LINK_READY | STRIP_ERROR | SWEEP_ACTIVE);
  endtask

  task automatic run_reset_reg();
    int edges;
    int release_cycle;
    load_case("mixed");
    write_mesh();
    for (int k = 0; k < 3; k++)
      queue_sweep(k, INTERLEAVED);
    monitor.plan = '{0};
    start_printing();
    master.write(MESH_INDEX, 12'h123);
    wait_until_started(1, 500);

    // register reset alone for 6 register cycles
    master.wait_cycles(1);
    rst_reg_n = 1'b0;
    master.abandon();
    edges = reg_edges;
    master.wait_cycles(1);
    ports_closed = 1'b1;
    master.wait_cycles(5);
    ports_closed = 1'b0;
    rst_reg_n = 1'b1;
    reg_release_cycle = core_cycle;
    release_cycle = master.cycle;
    if (reg_edges - edges < 5)
      fail($sformatf("reg_clk_out rose %0d times in 6 register cycles of register reset", reg_edges - edges));

    // read issued in the first register cycle after the release
    master.expect_read(CTRL, 32'h0);
    if (master.read_accepted - release_cycle > 6)
      fail($sformatf("read accepted %0d register cycles after the register reset ended",
                     master.read_accepted - release_cycle));
    master.expect_read(LINE_START, 0);
    master.expect_read(MESH_INDEX, 0);
    master.expect_read(STATUS, 0, STRIP_ERROR | BIST_DONE | BIST_PASS | BIST_BUSY);

    // the running sweep completes and no other starts
    wait_completed(1);
    repeat (300) @(negedge core_clk);
  endtask

  task automatic run_bist();
    logic [31:0] data;
    realtime go_at;
    int polls;
    int ahead;
    logic [15:0] first_pair[] = '{16'hffff, 16'ha5a5};
    logic [15:0] last_pair[] = '{16'h5a5a, 16'hffff};
    logic [15:0] zeros[] = '{16'h0, 16'h0};
    load_case("mixed");

    // data in the first and last word of each mesh SRAM
    for (int s = 0; s < 4; s++) begin
      master.write(MESH_INDEX, s * 33);
      master.write(MESH_DATA, 32'h0000_ffff);
      master.write(MESH_DATA, 32'h0000_a5a5);
      master.write(MESH_INDEX, (120 + s) * 33 + 31);
      master.write(MESH_DATA, 32'h0000_5a5a);
      master.write(MESH_DATA, 32'h0000_ffff);
      check_mesh(s * 33, 2, first_pair);
      check_mesh((120 + s) * 33 + 31, 2, last_pair);
    end

    stream_offset = 1;
    stream.gap_percent = 20;
    for (int k = 0; k < 4; k++)
      queue_sweep(k, SPLIT);

    // stream active, beams 0 to 3 in their lines of stream sweep 1 and beams 4 to 7 not yet
    while (!(stream.lines_begun[0] == 2 && stream.beats_in_line[0] >= 20))
      @(negedge core_clk);
    if (stream.lines_begun[4] != 1)
      fail($sformatf("BIST started with %0d lines begun on beam 4", stream.lines_begun[4]));
    master.write(CTRL, 32'h2);
    go_at = $realtime;
    ready_watch_from = go_at + 12 * strip_period;
    master.expect_read(STATUS, BIST_BUSY, BIST_BUSY | BIST_DONE);

    polls = 0;
    do begin
      master.wait_cycles(200);
      master.read(STATUS, data);
      polls++;
    end while (!data[3] && polls < 200);
    if (data[4:2] !== 3'b110)
      fail($sformatf("STATUS after BIST is 0x%08h, expected BIST_DONE and BIST_PASS", data));
    master.expect_read(BIST_FAIL, 0);
    master.read(BIST_CYCLES, data);
    $display("FIGURE bist_cycles %0d", data);
    if (data == 0 || data >= 50000)
      fail($sformatf("BIST_CYCLES %0d", data));

    // March C- makes 10 accesses per word, so each strip group takes 2,560 cycles and the last
    // group, at one mesh access every second cycle, at least 10,239
    if (data < 2 * 2560 + 10239)
      fail($sformatf("BIST_CYCLES %0d is below the 15,359 cycles of the March accesses", data));

    // the BIST run cannot have ended before BIST_CYCLES core cycles after BIST_GO
    if (ready_rose_at < go_at + real'(data) * core_period)
      fail($sformatf("strip_ready high at %0.1f ns, %0.1f ns after BIST_GO, during a BIST run of %0d cycles",
                     ready_rose_at, ready_rose_at - go_at, data));
    master.expect_read(CTRL, 0);

    // the stream resumes on stream sweep 2, which carries the bitmaps of sweep 0
    ahead = lines_ahead();
    if (ahead != 2)
      fail($sformatf("the stream had begun %0d lines on some beam, where the run needs 2", ahead));

    // the run leaves the mesh at 0
    for (int s = 0; s < 4; s++) begin
      check_mesh(s * 33, 2, zeros);
      check_mesh((120 + s) * 33 + 31, 2, zeros);
    end
    write_mesh();
    monitor.plan = '{0};
    start_printing();
    stop_after_running_sweep(1);
  endtask

  task automatic run_mesh_write();
    logic [15:0] values[];
    logic [15:0] used[];
    load_case("mixed");
    write_mesh();
    for (int k = 0; k < 3; k++)
      queue_sweep(k, INTERLEAVED);
    monitor.plan = '{0, 1};
    start_printing();
    wait_until_started(1, 100);

    // nodes that no line of the case uses, written and read back
    values = new[66];
    for (int i = 0; i < 66; i++)
      values[i] = 16'($urandom);
    master.write(MESH_INDEX, 40 * 33);
    for (int i = 0; i < 66; i++)
      master.write(MESH_DATA, {16'hffff, values[i]});
    check_mesh(40 * 33, 66, values);

    // nodes in use, written with their own values
    used = new[66];
    for (int i = 0; i < 66; i++)
      used[i] = mesh_nodes[122 * 33 + i][15:0];
    master.write(MESH_INDEX, 122 * 33);
    for (int i = 0; i < 66; i++)
      master.write(MESH_DATA, used[i]);
    master.expect_read(MESH_INDEX, 0);
    check_mesh(122 * 33, 66, used);

    // index wrap from 4091 to 0
    master.write(MESH_INDEX, 4090);
    master.write(MESH_DATA, used[64]);
    master.write(MESH_DATA, used[65]);
    master.write(MESH_DATA, 32'h0000_1234);
    master.expect_read(MESH_INDEX, 1);
    master.write(MESH_INDEX, 4091);
    master.expect_read(MESH_DATA, used[65]);
    master.expect_read(MESH_DATA, 32'h0000_1234);
    master.expect_read(MESH_INDEX, 1);

    // a low strobe clear stores nothing and does not advance
    master.write(MESH_INDEX, 40 * 33);
    master.write(MESH_DATA, 32'h0000_9999, 4'b1110);
    master.write(MESH_DATA, 32'h0000_9999, 4'b1101);
    master.expect_read(MESH_INDEX, 40 * 33);
    master.expect_read(MESH_DATA, values[0]);

    wait_until_started(2);
    master.write(CTRL, 32'h0);
    check_mesh(40 * 33, 66, values);
    wait_completed(2);
    repeat (100) @(negedge core_clk);
  endtask

  task automatic run_strip_errors();
    load_case("mixed");
    write_mesh();
    queue_sweep(0, SEQUENTIAL);
    for (int b = 0; b < 8; b++)
      queue_line(1, b, BEATS, b == 5 ? 5 : 0);
    for (int b = 0; b < 8; b++)
      queue_line(2, b, b == 3 ? 96 : BEATS);
    queue_sweep(3, SEQUENTIAL);
    monitor.plan = '{0, 1, 2};
    start_printing();

    // long line on beam 5: 128 beats without strip_last, then 5 more
    while (stream.taken < 2 * 8 * BEATS + 5)
      @(negedge core_clk);
    master.expect_read(STATUS, STRIP_ERROR, STRIP_ERROR);
    master.write(STATUS, 32'h0);
    master.expect_read(STATUS, STRIP_ERROR, STRIP_ERROR);
    master.write(STATUS, STRIP_ERROR);
    master.expect_read(STATUS, 0, STRIP_ERROR);

    // short line on beam 3: strip_last on beat 96
    while (!(stream.lines_begun[3] == 3 && !stream.line_open[3]))
      @(negedge core_clk);
    master.wait_cycles(4);
    master.expect_read(STATUS, STRIP_ERROR, STRIP_ERROR);
    master.write(STATUS, STRIP_ERROR);
    master.expect_read(STATUS, 0, STRIP_ERROR);

    stop_after_running_sweep(3);
    master.expect_read(SWEEP_COUNT, 3);
    master.expect_read(STATUS, 0, STRIP_ERROR);
  endtask

  task automatic run_late_line();
    load_case("mixed");
    write_mesh();
    queue_sweep(0, SEQUENTIAL);
    for (int b = 0; b < 7; b++)
      queue_line(1, b);
    monitor.plan = '{0};
    start_printing();

    // beam 7's line for sweep 1 (half 1) follows well after those of the other beams
    wait_completed(1);
    for (int b = 0; b < 7; b++) begin
      int limit = 40000;
      while ((stream.lines_begun[b] != 2 || stream.line_open[b]) && limit > 0) begin
        @(negedge core_clk);
        limit--;
      end
      if (limit == 0)
        fail($sformatf("beam %0d did not deliver its line for sweep 1", b));
    end
    repeat (500) @(negedge core_clk);
    if (stream.lines_begun[7] != 1)
      fail($sformatf("beam 7 had begun %0d lines, where the run needs 1", stream.lines_begun[7]));
    master.expect_read(STATUS, 0, SWEEP_ACTIVE);

    // sweep 1 may start only once the line is complete
    monitor.plan.push_back(1);
    queue_line(1, 7);
    stop_after_running_sweep(2);
    master.expect_read(SWEEP_COUNT, 2);
  endtask

  task automatic run_idle();
    realtime from_ns;
    master.write(CTRL, 32'h1);
    from_ns = $realtime;
    repeat (150) begin
      master.expect_read(STATUS, LINK_READY, SWEEP_ACTIVE | LINK_READY | STRIP_ERROR);
      master.expect_read(SWEEP_COUNT, 0);
    end
    $display("FIGURE idle_from_ns %0d", longint'(from_ns));
    $display("FIGURE idle_to_ns %0d", longint'($realtime));
    if (monitor.sweeps_started != 0)
      fail("a sweep started without strip data");
  endtask

  task automatic run_registers();
    logic [11:0] unmapped[] = '{12'h018, 12'h01c, 12'h028, 12'h02c, 12'h034, 12'h100, 12'h800, 12'hffc};

    // reset values
    master.expect_read(CTRL, 0);
    master.expect_read(STATUS, 0, ~LINK_READY);
    master.expect_read(SWEEP_COUNT, 0);
    master.expect_read(LINE_START, 0);
    master.expect_read(MESH_INDEX, 0);
    master.expect_read(BIST_FAIL, 0);
    master.expect_read(BIST_CYCLES, 0);
    master.expect_read(ID, 32'h5350_4f54);
    master.expect_read(STATUS, LINK_READY);

    // unmapped addresses read 0 and ignore writes
    foreach (unmapped[i]) begin
      master.write(unmapped[i], 32'hffff_ffff);
      master.expect_read(unmapped[i], 0);
    end
    master.expect_read(CTRL, 0);
    master.expect_read(LINE_START, 0);
    master.expect_read(MESH_INDEX, 0);

    // field widths, low address bits ignored
    master.write(LINE_START, 32'hffff_ffff);
    master.expect_read(LINE_START, 32'h7fff);
    master.write(LINE_START | 12'h3, 32'h0000_1234);
    master.expect_read(LINE_START | 12'h2, 32'h1234);
    master.write(MESH_INDEX, 32'hffff_f123);
    master.expect_read(MESH_INDEX, 32'h123);
    master.write(CTRL, 32'hffff_fffc);
    master.expect_read(CTRL, 0);

    // read-only registers
    master.write(SWEEP_COUNT, 32'hffff_ffff);
    master.write(BIST_FAIL, 32'hffff_ffff);
    master.write(BIST_CYCLES, 32'hffff_ffff);
    master.write(ID, 0);
    master.write(STATUS, 32'hffff_ffff);
    master.expect_read(SWEEP_COUNT, 0);
    master.expect_read(BIST_FAIL, 0);
    master.expect_read(BIST_CYCLES, 0);
    master.expect_read(ID, 32'h5350_4f54);
    master.expect_read(STATUS, LINK_READY);

    // byte strobes
    master.write(LINE_START, 32'h0000_0000);
    master.write(LINE_START, 32'h0000_5678, 4'b0001);
    master.expect_read(LINE_START, 32'h0078);
    master.write(LINE_START, 32'h0000_1234, 4'b0010);
    master.expect_read(LINE_START, 32'h1278);
    master.write(MESH_INDEX, 32'h0000_0fff, 4'b0010);
    master.expect_read(MESH_INDEX, 32'h0f23);
    master.write(MESH_INDEX, 32'h0000_0f45, 4'b1110);
    master.expect_read(MESH_INDEX, 32'h0f23);
    master.write(CTRL, 32'h0000_0001, 4'b1110);
    master.expect_read(CTRL, 0);

    // address and data in either order
    master.write(LINE_START, 32'h0000_2222, 4'hf, -3);
    master.expect_read(LINE_START, 32'h2222);
    master.write(LINE_START, 32'h0000_3333, 4'hf, 3);
    master.expect_read(LINE_START, 32'h3333);

    // mesh nodes in every SRAM and both halves of a word, with no sweep running
    for (int r = 0; r < 8; r++) begin
      master.write(MESH_INDEX, r * 33 + 5);
      master.write(MESH_DATA, 32'h0000_1000 + r);
      master.write(MESH_DATA, 32'h0000_2000 + r);
    end
    master.expect_read(MESH_INDEX, 7 * 33 + 7);
    for (int r = 0; r < 8; r++) begin
      master.write(MESH_INDEX, r * 33 + 5);
      master.expect_read(MESH_DATA, 32'h0000_1000 + r);
      master.expect_read(MESH_DATA, 32'h0000_2000 + r);
    end

    // walking patterns in both half-words of every mesh SRAM, the other half holding the complement.
    // Columns 10 and 11 of rows 8 to 11 share one word in SRAMs 0 to 3, column 10 in the low half.
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 34; k++) begin
        logic [15:0] pattern;
        if (k < 2)
          pattern = k == 0 ? 16'hffff : 16'h0000;
        else if (k < 18)
          pattern = 16'h1 << (k - 2);
        else
          pattern = ~(16'h1 << (k - 18));
        master.write(MESH_INDEX, (8 + s) * 33 + 10);
        master.write(MESH_DATA, {16'h0, pattern});
        master.write(MESH_DATA, {16'h0, ~pattern});
        master.write(MESH_INDEX, (8 + s) * 33 + 10);
        master.expect_read(MESH_DATA, {16'h0, pattern});
        master.expect_read(MESH_DATA, {16'h0, ~pattern});
      end

    // write before read in the same cycle
    master.write(MESH_INDEX, 100);
    master.write(MESH_DATA, 32'h0000_1111);
    master.write(MESH_DATA, 32'h0000_2222);
    master.write(MESH_INDEX, 100);
    fork
      master.write(MESH_DATA, 32'h0000_beef);
      master.expect_read(MESH_DATA, 32'h0000_2222);
    join
    master.expect_read(MESH_INDEX, 102);
    master.write(MESH_INDEX, 100);
    master.expect_read(MESH_DATA, 32'h0000_beef);
    fork
      master.write(LINE_START, 32'h0000_4444);
      master.expect_read(LINE_START, 32'h4444);
    join

    // RUN with no strip data starts nothing, and BIST_GO with RUN 1 is ignored
    master.write(CTRL, 32'h1);
    master.expect_read(CTRL, 32'h1);
    master.write(CTRL, 32'h3);
    master.expect_read(CTRL, 32'h1);
    master.expect_read(STATUS, LINK_READY, ~32'h0);
    master.write(CTRL, 32'h0);
    master.expect_read(CTRL, 0);
    master.expect_read(BIST_CYCLES, 0);
  endtask

  // watchdog
  initial begin
    #1ms;
    $display("BENCH FAIL %s: watchdog at %0t", test, $realtime);
    $finish;
  end

  initial begin
    $timeformat(-9, 1, " ns", 10);
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    power_up();
    case (test)
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_core_quiet": run_reset_core_quiet();
      "reset_strip": run_reset_strip();
      "reset_reg": run_reset_reg();
      "bist": run_bist();
      "mesh_write": run_mesh_write();
      "strip_errors": run_strip_errors();
      "late_line": run_late_line();
      "idle": run_idle();
      "registers": run_registers();
      default: fail("unknown test");
    endcase
    errors += master.errors + stream.errors + monitor.errors;
    $display("%s: %0d core cycles, %0d sweeps, %0d groups checked, %0d mismatched", test, core_cycle,
             monitor.sweeps_started, monitor.checked, monitor.mismatches);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test, errors);
    $finish;
  end

endmodule

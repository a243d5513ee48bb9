`timescale 1ns / 1ps

`ifndef BENCH_BEAMS
`define BENCH_BEAMS 8
`endif
`ifndef RULES_TOP
`define RULES_TOP spot_engine
`endif

module rules_tb;

  localparam int BEAMS = `BENCH_BEAMS;
  localparam int LAST = BEAMS - 1;
  localparam int SCAN_CHAINS = BEAMS == 8 ? 16 : 8;
  localparam int BEATS = 128;
  localparam int GROUPS = 2048;
  localparam int SWEEP_CYCLES = 2048;
  localparam int DATA_SETS = 3;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] LINE_START = 12'h00c;
  localparam logic [11:0] MESH_INDEX = 12'h010;
  localparam logic [11:0] MESH_DATA = 12'h014;

  localparam int ROUND_ROBIN = 0;
  localparam int WHOLE_LINES = 1;
  localparam int LINE_AHEAD = 2;

  // rows 0 and 1 hold offset 0 and rows 4 and 5 three whole pixels, so lines
  // 0 to 255 and 1,024 to 1,279 print with codes 0 and a known shift
  localparam logic [15:0] NEAR_NODE = 16'h0000;
  localparam logic [15:0] FAR_NODE = 16'h0300;
  localparam int FAR_SHIFT = 3;

  // a macro input or a register output that the core samples must not change
  // this close before a sampling edge
  localparam real PIN_WINDOW = 1.0;
  localparam real RESET_LEAD = 0.3;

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
  wire [$clog2(BEAMS)-1:0] strip_beam;
  wire strip_last;

  wire [20*BEAMS-1:0] pix_data;
  wire [BEAMS-1:0] pix_valid;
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

  `RULES_TOP dut (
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

  int errors = 0;
  int core_cycle = 0;
  string test;
  string first_failure = "";

  task automatic fail(input string text);
    errors++;
    if (first_failure == "")
      first_failure = text;
    if (errors <= 20)
      $display("BENCH FAIL %s at %0t: %s", test, $realtime, text);
  endtask

  // after a strip reset, sweep k may start only once every beam's line k has been sent again
  logic resume_checks = 1'b0;
  int resume_sweep;
  int reset_cycle;

  task automatic check_resumed(input int sweep);
    if (sweep >= resume_sweep)
      for (int b = 0; b < BEAMS; b++)
        if (lines_taken(b) < sweep - resume_sweep + 1) begin
          fail($sformatf("sweep %0d started %0d core cycles after the strip reset, before beam %0d's line for it was sent again",
                         sweep, core_cycle - reset_cycle, b));
          break;
        end
  endtask

  // sweep starts at the port, by core cycle, and lane 0 against the lines at a shift of the far rows
  int starts[$];
  int far_group = -1;
  int far_groups = 0;
  int far_matches = 0;

  always @(negedge core_clk) begin
    core_cycle++;
    if (pix_sweep_start === 1'b1) begin
      starts.push_back(core_cycle);
      far_group = 0;
      if (resume_checks)
        check_resumed(starts.size() - 1);
    end
    if (far_group >= 0 && pix_valid[0] === 1'b1) begin
      far_groups++;
      if (pix_data[19:0] === group_of(starts.size() - 1, 0, far_group, FAR_SHIFT))
        far_matches++;
      far_group = far_group == GROUPS - 1 ? -1 : far_group + 1;
    end
  end

  // stream and expected lanes
  function automatic logic [63:0] beat_of(input int sweep, input int beam, input int beat);
    logic [63:0] word;
    word = 64'(((sweep % DATA_SETS) * 8 + beam) * BEATS + beat + 1) * 64'h9e37_79b9_7f4a_7c15;
    word = word ^ (word >> 29);
    word = word * 64'hbf58_476d_1ce4_e5b9;
    return word ^ (word >> 32);
  endfunction

  function automatic logic [19:0] group_of(input int sweep, input int beam, input int group, input int shift);
    logic [19:0] lane;
    logic [63:0] word;
    lane = '0;
    for (int k = 0; k < 4; k++) begin
      int source;
      source = 4 * group + k + shift;
      if (source >= 0 && source < 64 * BEATS) begin
        word = beat_of(sweep, beam, source / 64);
        lane[5 * k + 4] = word[source % 64];
      end
    end
    return lane;
  endfunction

  // table entry s holds the lines of data set s at offset 0
  task automatic load_expected();
    for (int s = 0; s < DATA_SETS; s++)
      for (int b = 0; b < BEAMS; b++)
        for (int g = 0; g < GROUPS; g++)
          monitor.expected[(s * BEAMS + b) * GROUPS + g] = group_of(s, b, g, 0);
  endtask

  task automatic plan_sweeps(input int first, input int count);
    for (int k = first; k < first + count; k++)
      monitor.plan.push_back(k % DATA_SETS);
  endtask

  task automatic queue_line(input int sweep, input int beam);
    for (int i = 0; i < BEATS; i++)
      stream.push(beat_of(sweep, beam, i), 3'(beam), i == BEATS - 1);
  endtask

  task automatic queue_sweep(input int sweep, input int order);
    if (order == WHOLE_LINES) begin
      for (int b = 0; b < BEAMS; b++)
        queue_line(sweep, b);
    end else begin
      for (int i = 0; i < BEATS; i++)
        for (int b = 0; b < BEAMS; b++)
          stream.push(beat_of(sweep, b, i), 3'(b), i == BEATS - 1);
    end
  endtask

  // beam 0's line of sweep k + 1 interleaved beat by beat with sweep k's lines of the other beams
  task automatic queue_line_ahead(input int sweeps);
    queue_line(0, 0);
    for (int k = 0; k < sweeps; k++)
      for (int i = 0; i < BEATS; i++) begin
        stream.push(beat_of(k + 1, 0, i), 3'(0), i == BEATS - 1);
        for (int b = 1; b < BEAMS; b++)
          stream.push(beat_of(k, b, i), 3'(b), i == BEATS - 1);
      end
  endtask

  function automatic int lines_taken(input int beam);
    return stream.lines_begun[beam] - (stream.line_open[beam] ? 1 : 0);
  endfunction

  function automatic int fewest_lines();
    int fewest;
    fewest = lines_taken(0);
    for (int b = 1; b < BEAMS; b++)
      if (lines_taken(b) < fewest)
        fewest = lines_taken(b);
    return fewest;
  endfunction

  // registers and resets
  task automatic write_mesh();
    master.write(MESH_INDEX, 0);
    repeat (66)
      master.write(MESH_DATA, {16'h0, NEAR_NODE});
    master.write(MESH_INDEX, 4 * 33);
    repeat (66)
      master.write(MESH_DATA, {16'h0, FAR_NODE});
  endtask

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_strip_n = 1'b0;
    repeat (12) @(negedge core_clk);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_strip_n = 1'b1;
    monitor.enabled = 1'b1;
    repeat (12) @(negedge core_clk);
  endtask

  task automatic wait_started(input int count, input int limit, output logic reached);
    while (starts.size() < count && limit > 0) begin
      @(negedge core_clk);
      limit--;
    end
    reached = starts.size() >= count;
  endtask

  task automatic wait_completed(input int sweeps, input int limit = 4 * SWEEP_CYCLES);
    while (monitor.completed(LAST) < sweeps && limit > 0) begin
      @(negedge core_clk);
      limit--;
    end
    if (limit == 0)
      fail($sformatf("lane %0d did not complete %0d sweeps", LAST, sweeps));
  endtask

  // the strip SRAMs' write pins against strip edges that pass the root gate
  logic strip_pin_checks = 1'b0;
  logic strip_gate_open = 1'b0;
  wire [BEAMS-1:0] half_one_writes;

  // The gate's latch is open in the low phase, so an edge passes when the enable was
  // high at the falling edge. A reset that clears the enable late in the low phase
  // does not stop that edge in silicon, although it does in a zero-delay simulation.
  always @(negedge dut.strip_root_clk)
    strip_gate_open = dut.u_strip_gate.enable === 1'b1;

  // a flop that loads at the edge itself may overwrite the last change, so the one before is kept
  for (genvar b = 0; b < BEAMS; b++) begin : gen_strip_pins
    realtime changed_at = -1.0e9;
    realtime before_at = -1.0e9;

    assign half_one_writes[b] = dut.gen_beam[b].u_strip_even.u_macro.A_MEN === 1'b1 &&
                                dut.gen_beam[b].u_strip_even.u_macro.A_ADDR[7] === 1'b1;

    always @(dut.gen_beam[b].u_strip_even.u_macro.A_MEN or dut.gen_beam[b].u_strip_even.u_macro.A_WEN or
             dut.gen_beam[b].u_strip_even.u_macro.A_ADDR or dut.gen_beam[b].u_strip_even.u_macro.A_DIN or
             dut.gen_beam[b].u_strip_odd.u_macro.A_MEN or dut.gen_beam[b].u_strip_odd.u_macro.A_WEN or
             dut.gen_beam[b].u_strip_odd.u_macro.A_ADDR or dut.gen_beam[b].u_strip_odd.u_macro.A_DIN)
      if ($realtime != changed_at) begin
        before_at = changed_at;
        changed_at = $realtime;
      end

    always @(posedge dut.strip_root_clk)
      if (strip_pin_checks && strip_gate_open) begin
        realtime lead;
        lead = $realtime - (changed_at < $realtime ? changed_at : before_at);
        if (lead < PIN_WINDOW)
          fail($sformatf("port A inputs of beam %0d's strip SRAMs changed %0.3f ns before a strip clock edge that reaches them",
                         b, lead));
      end
  end

  // register outputs against the core edges that sample them
  logic register_checks = 1'b0;
  logic mesh_gate_open = 1'b0;
  realtime mesh_port_at[2] = '{-1.0e9, -1.0e9};
  realtime run_at[2] = '{-1.0e9, -1.0e9};

  always @(dut.mesh_request or dut.mesh_write or dut.mesh_row or dut.mesh_column or dut.mesh_wdata)
    if ($realtime != mesh_port_at[0])
      mesh_port_at = '{$realtime, mesh_port_at[0]};

  always @(dut.run)
    if ($realtime != run_at[0])
      run_at = '{$realtime, run_at[0]};

  function automatic real lead_of(input realtime changes[2]);
    return $realtime - (changes[0] < $realtime ? changes[0] : changes[1]);
  endfunction

  always @(negedge core_clk)
    mesh_gate_open = dut.u_mesh_gate.enable === 1'b1;

  always @(posedge core_clk)
    if (register_checks) begin
      if (mesh_gate_open && lead_of(mesh_port_at) < PIN_WINDOW)
        fail($sformatf("the mesh port request changed %0.3f ns before a mesh clock edge", lead_of(mesh_port_at)));
      if (lead_of(run_at) < PIN_WINDOW)
        fail($sformatf("run changed %0.3f ns before a core clock edge", lead_of(run_at)));
    end

  // sweep starts 2,048 cycles apart for streams at full rate, and a one-line lead taken
  task automatic print_starts(input string name, input int first);
    string line;
    line = "";
    for (int k = first + 1; k < starts.size(); k++)
      line = {line, $sformatf(" %0d", starts[k] - starts[k - 1])};
    $display("%s: %0d sweeps, starts apart by%s core cycles", name, starts.size() - first, line);
  endtask

  task automatic run_period(input string name, input int order, input int sweeps);
    int first;
    int done;
    logic reached;
    stream.restart();
    power_up();
    monitor.drop_pending();
    monitor.abandon = 1'b0;
    first = starts.size();
    done = monitor.completed(LAST);
    plan_sweeps(0, sweeps);
    master.write(CTRL, 32'h1);
    if (order == LINE_AHEAD) begin
      queue_line_ahead(sweeps);
    end else begin
      for (int k = 0; k < sweeps; k++)
        queue_sweep(k, order);
    end

    for (int k = 1; k <= sweeps; k++) begin
      wait_started(first + k, 3 * SWEEP_CYCLES, reached);
      if (!reached) begin
        fail($sformatf("%s: no sweep %0d in %0d cycles, strip_ready %b with %0d beats waiting", name, k - 1,
                       3 * SWEEP_CYCLES, strip_ready, stream.pending()));
        break;
      end
      if (k > 1 && order != LINE_AHEAD && starts[first + k - 1] - starts[first + k - 2] != SWEEP_CYCLES)
        fail($sformatf("%s: sweep %0d starts %0d core cycles after sweep %0d", name, k - 1,
                       starts[first + k - 1] - starts[first + k - 2], k - 2));
    end
    print_starts(name, first);

    if (reached)
      wait_completed(done + sweeps);
    monitor.abandon = 1'b1;
    monitor.plan.delete();
    repeat (10) @(negedge core_clk);
  endtask

  task automatic run_sweep_period();
    power_up();
    write_mesh();
    load_expected();
    run_period("round robin", ROUND_ROBIN, 5);
    run_period("whole lines", WHOLE_LINES, 5);
    run_period("beam 0 a line ahead", LINE_AHEAD, 3);
  endtask

  // a strip reset alone where the next half of beams 0 to 2 is full and of the others not
  task automatic run_strip_reset();
    int limit = 8 * SWEEP_CYCLES;
    power_up();
    write_mesh();
    load_expected();
    plan_sweeps(0, 4);
    master.write(CTRL, 32'h1);
    for (int k = 0; k < 4; k++)
      queue_sweep(k, WHOLE_LINES);

    while (!(stream.lines_begun[3] == 3 && stream.beats_in_line[3] >= 40) && limit > 0) begin
      @(negedge core_clk);
      limit--;
    end
    if (limit == 0)
      fail("beam 3 never reached beat 40 of its third line");
    resume_sweep = fewest_lines();
    $display("strip reset with %0d sweeps started, lines taken %0d to %0d, the stream restarts at sweep %0d",
             starts.size(), fewest_lines(), stream.lines_begun[0], resume_sweep);

    #3.7;
    rst_strip_n = 1'b0;
    reset_cycle = core_cycle;
    stream.restart();
    resume_checks = 1'b1;
    repeat (4) @(negedge strip_clk);
    rst_strip_n = 1'b1;

    for (int k = resume_sweep; k < 4; k++)
      queue_sweep(k, WHOLE_LINES);
    wait_completed(4, 12 * SWEEP_CYCLES);
    repeat (100) @(negedge core_clk);
    if (starts.size() != 4)
      fail($sformatf("%0d sweeps started, where the stream carried 4", starts.size()));
    print_starts("strip reset", 0);
  endtask

  // a strip reset asserted just before a strip edge while a beam writes half 1
  task automatic run_strip_reset_edge();
    int limit = 4 * SWEEP_CYCLES;
    power_up();
    write_mesh();
    load_expected();
    plan_sweeps(0, 1);
    master.write(CTRL, 32'h1);
    for (int k = 0; k < 3; k++)
      queue_sweep(k, ROUND_ROBIN);
    strip_pin_checks = 1'b1;

    do begin
      @(negedge strip_clk);
      limit--;
    end while (!(starts.size() >= 1 && half_one_writes != 0) && limit > 0);
    if (limit == 0)
      fail("no strip write to half 1 during sweep 0");
    $display("strip reset %0.1f ns before a strip edge, with beams %b writing half 1 while sweep 0 prints",
             RESET_LEAD, half_one_writes);
    #(strip_period / 2.0 - RESET_LEAD);
    rst_strip_n = 1'b0;
    stream.restart();
    repeat (4) @(negedge strip_clk);
    rst_strip_n = 1'b1;
    master.write(CTRL, 32'h0);

    wait_completed(1);
    repeat (100) @(negedge core_clk);
  endtask

  // a register reset asserted just before the core edge that issues a waiting mesh write
  task automatic run_reg_reset_edge();
    int limit = 4 * SWEEP_CYCLES;
    int started;
    power_up();
    write_mesh();
    load_expected();
    plan_sweeps(0, 1);
    master.write(MESH_INDEX, 40 * 33 + 5);
    master.write(CTRL, 32'h1);
    for (int k = 0; k < 2; k++)
      queue_sweep(k, ROUND_ROBIN);
    register_checks = 1'b1;

    while (dut.beam_start[0] !== 1'b1 && limit > 0) begin
      @(negedge core_clk);
      limit--;
    end
    started = core_cycle;
    master.write_request(MESH_DATA, 32'h0000_1234, 4'hf, 0);
    limit = 200;
    while (dut.u_mesh_store.port_go !== 1'b1 && limit > 0) begin
      @(negedge core_clk);
      limit--;
    end
    if (limit == 0)
      fail("the mesh write was never issued");
    $display("register reset %0d core cycles after beam 0's start, with the mesh write issued at the next edge",
             core_cycle - started);
    #(core_period / 2.0 - RESET_LEAD);
    rst_reg_n = 1'b0;
    master.abandon();
    repeat (12) @(negedge core_clk);
    rst_reg_n = 1'b1;

    wait_completed(1);
    repeat (100) @(negedge core_clk);
  endtask

  // LINE_START as it was at the rise of RUN and at the release of the core reset
  localparam int LINE_A = 100;
  localparam int LINE_B = 1100;

  task automatic run_line_start();
    int mismatched;
    int released;
    power_up();
    write_mesh();
    load_expected();

    // RUN rises with the buffers empty, and LINE_START changes before the stream arrives
    master.write(LINE_START, LINE_A);
    master.write(CTRL, 32'h1);
    master.write(LINE_START, LINE_B);
    plan_sweeps(0, 2);
    for (int k = 0; k < 2; k++)
      queue_sweep(k, ROUND_ROBIN);
    wait_completed(2);
    if (monitor.mismatches != 0)
      fail($sformatf("after the rise of RUN, %0d groups differ from lines %0d + %0d n + b", monitor.mismatches,
                     LINE_A, BEAMS));
    mismatched = monitor.mismatches;

    // a write issued during a core reset waits and is accepted after its release
    master.write(LINE_START, LINE_A);
    repeat (100) @(negedge core_clk);
    rst_core_n = 1'b0;
    master.wait_cycles(4);
    fork
      master.write(LINE_START, LINE_B);
      begin
        master.wait_cycles(30);
        rst_core_n = 1'b1;
        released = master.cycle;
      end
    join
    if (master.write_accepted <= released)
      fail("the LINE_START write was accepted during the core reset");
    plan_sweeps(2, 2);
    for (int k = 2; k < 4; k++)
      queue_sweep(k, ROUND_ROBIN);
    wait_completed(4);
    $display("lane 0 printed %0d of %0d groups as lines from %0d would be", far_matches, far_groups, LINE_B);
    if (monitor.mismatches != mismatched)
      fail($sformatf("after the release of the core reset, %0d groups differ from lines %0d + %0d n + b",
                     monitor.mismatches - mismatched, LINE_A, BEAMS));
  endtask

  // STATUS from BIST_GO to the end of the run, read back to back at each phase of the reads
  localparam int READ_PHASES = 4;

  task automatic run_bist_status();
    logic [31:0] data;
    int reads;
    int last_read;
    int widest;
    power_up();
    widest = 0;
    for (int phase = 0; phase < READ_PHASES; phase++) begin
      int go;
      master.write(CTRL, 32'h2);
      go = master.cycle;
      master.wait_cycles(phase);
      reads = 0;
      last_read = -1;
      forever begin
        master.read(STATUS, data);
        reads++;
        if (last_read >= 0 && master.read_accepted - last_read > widest)
          widest = master.read_accepted - last_read;
        last_read = master.read_accepted;
        if (data[4:2] == 3'b001 && master.cycle - go < 50000)
          continue;
        if (data[4:2] != 3'b110)
          fail($sformatf("STATUS reads 0x%08h %0d register cycles after BIST_GO, where BIST_BUSY is 1 until BIST_DONE rises",
                         data, master.read_accepted - go));
        break;
      end
      $display("phase %0d: %0d reads, last 0x%08h at %0d register cycles after BIST_GO", phase, reads, data,
               master.read_accepted - go);
    end
    $display("reads at most %0d register cycles apart", widest);
    if (widest > READ_PHASES)
      fail($sformatf("reads %0d register cycles apart, so %0d phases leave cycles unread", widest, READ_PHASES));
  endtask

  // watchdog
  initial begin
    #5ms;
    fail("watchdog");
    $display("BENCH FAIL %s: %0d errors, first: %s", test, errors, first_failure);
    $finish;
  end

  initial begin
    $timeformat(-9, 1, " ns", 10);
    if (!$value$plusargs("test=%s", test))
      test = "sweep_period";
    case (test)
      "sweep_period": run_sweep_period();
      "strip_reset": run_strip_reset();
      "strip_reset_edge": run_strip_reset_edge();
      "reg_reset_edge": run_reg_reset_edge();
      "line_start": run_line_start();
      "bist_status": run_bist_status();
      default: fail("unknown test");
    endcase
    errors += master.errors + stream.errors + monitor.errors;
    if (first_failure == "" && monitor.errors != 0)
      first_failure = $sformatf("%0d pixel monitor errors", monitor.errors);
    $display("%s: %0d core cycles, %0d sweeps, %0d groups checked, %0d mismatched", test, core_cycle, starts.size(),
             monitor.checked, monitor.mismatches);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors, first: %s", test, errors, first_failure);
    $finish;
  end

endmodule

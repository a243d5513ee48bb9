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

  // a slip lengthens one strip phase, which moves every later strip edge against core_clk
  real strip_slip = 0.0;

  initial begin
    #3.3;
    forever begin
      real phase_length;
      phase_length = strip_period / 2.0 + strip_slip;
      strip_slip = 0.0;
      #(phase_length);
      strip_clk = ~strip_clk;
    end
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

  // core reset entry against mesh accesses waiting at a sweep start
  localparam int MESH_WRITE = 0;
  localparam int MESH_READ = 1;
  localparam int MESH_BOTH = 2;
  localparam int FIRST_OFFSET = -10;
  localparam int LAST_OFFSET = 50;
  localparam int OFFSETS = LAST_OFFSET - FIRST_OFFSET + 1;
  localparam int COVER_FIRST = -8;
  localparam int COVER_LAST = 48;
  localparam int PHASE_BINS = 8;
  localparam int ENTRY_LIMIT = 2000;
  localparam int ENTRY_HOLD = 16;
  localparam int LAGS[13] = '{-6, -5, -4, -3, -2, -1, 0, 1, 2, 4, 8, 16, 32};

  int entry_bound = 64;
  string access_names[3] = '{"write", "read", "write and read"};

  // acceptance is taken at the reg_clk edge and dated at the core falling edge after it, like the flops it sets
  realtime write_address_at = -1.0e9;
  realtime write_data_at = -1.0e9;
  realtime read_taken_at = -1.0e9;
  realtime beam_start_at = -1.0e9;
  realtime mesh_request_at = -1.0e9;
  int slot_wait = 0;

  always @(posedge reg_clk_out) begin
    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1)
      write_address_at = $realtime + core_period / 2.0;
    if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1)
      write_data_at = $realtime + core_period / 2.0;
    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1)
      read_taken_at = $realtime + core_period / 2.0;
  end

  // the port's wait for a mesh slot, from its request to the edge that issues it
  always @(negedge core_clk) begin
    if (dut.beam_start[0] === 1'b1)
      beam_start_at = $realtime;
    if (dut.mesh_request === 1'b1 && mesh_request_at < 0.0)
      mesh_request_at = $realtime;
    if (dut.mesh_request !== 1'b1)
      mesh_request_at = -1.0e9;
    if (dut.u_mesh_store.port_go === 1'b1 && mesh_request_at >= 0.0 &&
        cycles_between(mesh_request_at, $realtime) + 1 > slot_wait)
      slot_wait = cycles_between(mesh_request_at, $realtime) + 1;
  end

  function automatic string side_of(input int offset);
    if (offset < 0)
      return "before";
    return "after";
  endfunction

  function automatic string stream_state(input int running);
    if (running)
      return "running";
    return "idle";
  endfunction

  function automatic int cycles_between(input realtime from, input realtime to);
    return int'((to - from) / core_period);
  endfunction

  function automatic real core_phase(input realtime at);
    real since;
    since = at - core_period / 2.0;
    return since - core_period * $floor(since / core_period);
  endfunction

  // the next strip rising edge is placed at the middle of phase bin `bin` of the core cycle
  task automatic place_strip_phase(input int bin, output real phase);
    real target;
    real slip;
    @(posedge strip_clk);
    target = (bin + 0.5) * core_period / PHASE_BINS;
    slip = target - core_phase($realtime + strip_period);
    if (slip < 0.0)
      slip += core_period;
    strip_slip = slip;
    @(posedge strip_clk);
    phase = core_phase($realtime);
  endtask

  // every beam's line for half 0 except the last beat of the last beam, so that beat starts the sweep
  task automatic queue_all_but_last();
    for (int i = 0; i < BEATS; i++)
      for (int b = 0; b < BEAMS; b++)
        if (!(b == LAST && i == BEATS - 1))
          stream.push(beat_of(0, b, i), 3'(b), i == BEATS - 1);
  endtask

  task automatic mesh_access(input int kind);
    logic [31:0] data;
    case (kind)
      MESH_WRITE: master.write(MESH_DATA, {16'h0, NEAR_NODE});
      MESH_READ: master.read(MESH_DATA, data);
      MESH_BOTH:
        fork
          master.write(MESH_DATA, {16'h0, NEAR_NODE});
          master.read(MESH_DATA, data);
        join
    endcase
  endtask

  int entry_longest = -1;
  string entry_worst = "";
  int entry_cases = 0;
  int entry_counted = 0;
  int entry_late = 0;
  int entry_no_start = 0;
  int entry_stuck = 0;
  int entry_over = 0;
  int lead_estimate[PHASE_BINS];
  int longest_at[3][2][OFFSETS];
  int longest_of[3][2];
  bit pair_reached[3][2][OFFSETS][$size(LAGS)];

  task automatic entry_case(input int kind, input int running, input int offset, input int lag, input int bin,
                            output logic missed);
    int limit = 40 * SWEEP_CYCLES;
    int lead;
    int ahead;
    int access_ticks;
    int release_wait;
    int reset_wait;
    int entry;
    int started;
    int accepted_offset;
    int reset_offset;
    real phase;
    realtime released_at;
    realtime fall_at;
    realtime accepted_at;
    realtime start_before;
    string text;
    string started_note = "";

    missed = 1'b0;
    master.write(MESH_INDEX, 0);
    queue_all_but_last();
    while (stream.pending() != 0 && limit > 0) begin
      @(negedge core_clk);
      limit--;
    end
    if (limit == 0) begin
      fail($sformatf("the stream stalled with %0d beats waiting", stream.pending()));
      return;
    end
    place_strip_phase(bin, phase);

    // ticks are two core cycles apart and a request issued at a tick is taken 4 cycles later
    lead = lead_estimate[bin];
    ahead = offset + lead - 4;
    access_ticks = ahead > 0 ? (ahead + 1) / 2 : 0;
    if (-lag - 4 > 2 * access_ticks)
      access_ticks = (-lag - 3) / 2;
    release_wait = 2 * access_ticks - ahead;
    reset_wait = lag + 2 * access_ticks + 4;
    start_before = beam_start_at;
    slot_wait = 0;
    entry = 0;

    master.wait_cycles(1);
    fork
      begin
        repeat (release_wait) @(negedge core_clk);
        released_at = $realtime;
        stream.push(beat_of(0, LAST, BEATS - 1), 3'(LAST), 1'b1);
        if (running)
          queue_sweep(1, ROUND_ROBIN);
      end
      begin
        master.wait_cycles(access_ticks);
        mesh_access(kind);
      end
      // The pin falls at a falling core edge and the rising edges are counted up to the one that asserts
      // the reset. That count in cycles also covers a fall just after a rising edge.
      begin
        repeat (reset_wait) @(negedge core_clk);
        rst_core_n = 1'b0;
        fall_at = $realtime;
        while (dut.u_core_reset_ctrl.core_rst_n !== 1'b0 && entry < ENTRY_LIMIT) begin
          @(negedge core_clk);
          entry++;
        end
        repeat (ENTRY_HOLD) @(negedge core_clk);
        rst_core_n = 1'b1;
      end
    join

    entry_cases++;
    case (kind)
      MESH_WRITE: accepted_at = write_address_at > write_data_at ? write_address_at : write_data_at;
      MESH_READ: accepted_at = read_taken_at;
      default: begin
        accepted_at = write_address_at > write_data_at ? write_address_at : write_data_at;
        if (read_taken_at > accepted_at)
          accepted_at = read_taken_at;
      end
    endcase
    started = beam_start_at > released_at && beam_start_at != start_before;
    if (started)
      lead_estimate[bin] = cycles_between(released_at, beam_start_at);
    accepted_offset = started ? cycles_between(beam_start_at, accepted_at) : offset;
    if (!started)
      started_note = " (no sweep started)";
    reset_offset = cycles_between(accepted_at, fall_at);
    text = $sformatf("MESH_DATA %s taken %0d cycles %s beam 0's start%s, rst_core_n falling %0d cycles %s the acceptance, stream %s, strip edges %0.2f ns after core edges, slot wait %0d cycles",
                     access_names[kind], accepted_offset < 0 ? -accepted_offset : accepted_offset,
                     side_of(accepted_offset), started_note,
                     reset_offset < 0 ? -reset_offset : reset_offset, side_of(reset_offset), stream_state(running), phase,
                     slot_wait);

    if (entry >= ENTRY_LIMIT) begin
      entry_stuck++;
      fail($sformatf("no core reset entry within %0d cycles: %s", ENTRY_LIMIT, text));
    end else if (entry > entry_bound) begin
      entry_over++;
      fail($sformatf("core reset entry took %0d cycles, over the bound of %0d: %s", entry, entry_bound, text));
    end
    if (entry > entry_longest) begin
      entry_longest = entry;
      entry_worst = text;
    end

    // an access still waiting for READY when the reset entered is taken after it
    if (accepted_at > fall_at + entry * core_period) begin
      entry_late++;
    end else if (!started) begin
      entry_no_start++;
    end else begin
      missed = accepted_offset != offset;
      entry_counted++;
      if (accepted_offset >= FIRST_OFFSET && accepted_offset <= LAST_OFFSET &&
          entry > longest_at[kind][running][accepted_offset - FIRST_OFFSET])
        longest_at[kind][running][accepted_offset - FIRST_OFFSET] = entry;
      if (entry > longest_of[kind][running])
        longest_of[kind][running] = entry;
      foreach (LAGS[l])
        if (LAGS[l] == reset_offset && accepted_offset >= FIRST_OFFSET && accepted_offset <= LAST_OFFSET)
          pair_reached[kind][running][accepted_offset - FIRST_OFFSET][l] = 1'b1;
    end
  endtask

  task automatic run_core_entry();
    int bin = 0;
    void'($value$plusargs("entry_bound=%d", entry_bound));
    watchdog_limit = 2000ms;
    for (int b = 0; b < PHASE_BINS; b++)
      lead_estimate[b] = 12;
    for (int k = 0; k < 3; k++)
      for (int s = 0; s < 2; s++) begin
        longest_of[k][s] = -1;
        for (int d = 0; d < OFFSETS; d++)
          longest_at[k][s][d] = -1;
      end

    power_up();
    monitor.enabled = 1'b0;
    write_mesh();
    master.write(CTRL, 32'h1);

    for (int kind = 0; kind < 3; kind++)
      for (int running = 0; running < 2; running++)
        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
          foreach (LAGS[l]) begin
            logic missed;

            // the start can land a cycle off the estimate, so a missed offset is tried again
            for (int attempt = 0; attempt < 4; attempt++) begin
              entry_case(kind, running, offset, LAGS[l], bin, missed);
              if (!missed)
                break;
            end
            bin = (bin + 1) % PHASE_BINS;
          end

    $display("core_entry: %0d cases, %0d with the access taken before the entry and a sweep started, %0d with no sweep started, %0d with the access taken after the reset",
             entry_cases, entry_counted, entry_no_start, entry_late);
    for (int kind = 0; kind < 3; kind++)
      for (int running = 0; running < 2; running++) begin
        string line;
        int pairs;
        line = "";
        pairs = 0;
        for (int d = COVER_FIRST; d <= COVER_LAST; d++) begin
          foreach (LAGS[l])
            pairs += pair_reached[kind][running][d - FIRST_OFFSET][l];
          line = {line, $sformatf(" %0d", longest_at[kind][running][d - FIRST_OFFSET])};
          if (longest_at[kind][running][d - FIRST_OFFSET] < 0)
            fail($sformatf("no MESH_DATA %s with the stream %s was taken %0d cycles from a sweep start", access_names[kind],
                           stream_state(running), d));
        end
        $display("MESH_DATA %s, stream %s: longest entry %0d cycles, %0d of %0d pairs of acceptance offset and pin lag reached; by acceptance offset %0d to %0d:%s",
                 access_names[kind], stream_state(running), longest_of[kind][running], pairs,
                 (COVER_LAST - COVER_FIRST + 1) * $size(LAGS), COVER_FIRST, COVER_LAST, line);
      end
    $display("FIGURE core_entry_cycles %0d", entry_longest);
    $display("longest entry: %s", entry_worst);
    if (entry_stuck != 0 || entry_over != 0)
      $display("%0d entries over %0d cycles, %0d never entered", entry_over, entry_bound, entry_stuck);
  endtask

  // register reset with a response pending or an access answering at the fall
  localparam int PENDING_WRITE = 0;
  localparam int PENDING_READ = 1;
  localparam int OPEN_ACCESS = 2;
  localparam int LAST_FALL = 8;
  localparam int REG_HOLDS[4] = '{4, 6, 11, 20};
  localparam real CHECK_LAG = 0.1;

  string response_names[3] = '{"write response pending", "read response pending",
                               "write and read answering with BREADY and RREADY high"};

  logic response_checks = 1'b0;
  realtime reg_fall_at;
  string bvalid_note;
  string rvalid_note;

  function automatic string since_fall();
    string state;
    state = "with rst_reg_n low";
    if (rst_reg_n !== 1'b0)
      state = "after the release, with no access issued";
    return $sformatf("%0.2f core cycles after rst_reg_n fell, %s", ($realtime - reg_fall_at) / core_period, state);
  endfunction

  function automatic string seen_or_low(input string note);
    if (note == "")
      return "low";
    return "seen";
  endfunction

  // A response must not show while the pin is low, nor after the release until
  // a new access is issued, since the master has no access outstanding then.
  task automatic check_responses();
    if (s_axi_bvalid !== 1'b0 && bvalid_note == "")
      bvalid_note = $sformatf("BVALID %b %s", s_axi_bvalid, since_fall());
    if (s_axi_rvalid !== 1'b0 && rvalid_note == "")
      rvalid_note = $sformatf("RVALID %b %s", s_axi_rvalid, since_fall());
  endtask

  always @(posedge core_clk or negedge core_clk)
    if (response_checks)
      check_responses();

  task automatic read_request(input logic [11:0] address);
    int waited = 0;
    master.wait_cycles(1);
    master.araddr = address;
    master.arvalid = 1'b1;
    do begin
      master.wait_cycles(1);
      waited++;
    end while (master.s_arready !== 1'b1 && waited < master.timeout_cycles);
    master.arvalid = 1'b0;
    if (master.s_arready !== 1'b1)
      fail($sformatf("ARREADY not seen for read of 0x%03h", address));
  endtask

  task automatic issue_access(input int kind, input logic [31:0] value);
    case (kind)
      PENDING_WRITE: master.write_request(LINE_START, value, 4'hf, 0);
      PENDING_READ: read_request(LINE_START);
      OPEN_ACCESS: begin
        master.bready = 1'b1;
        master.rready = 1'b1;
        fork
          master.write_request(LINE_START, value, 4'hf, 0);
          read_request(LINE_START);
        join
      end
    endcase
  endtask

  // returns at the register edge at which the last handshake of the access is taken
  task automatic wait_accepted(input int kind);
    logic address_taken = 1'b0;
    logic data_taken = 1'b0;
    logic read_taken = 1'b0;
    int limit = 100;
    do begin
      @(posedge reg_clk_out);
      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1)
        address_taken = 1'b1;
      if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1)
        data_taken = 1'b1;
      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1)
        read_taken = 1'b1;
      limit--;
    end while (!((kind == PENDING_READ || address_taken && data_taken) && (kind == PENDING_WRITE || read_taken)) &&
               limit > 0);
    if (limit == 0)
      fail($sformatf("%s: the access was not accepted", response_names[kind]));
  endtask

  task automatic response_delays();
    int write_delay = -1;
    int read_delay = -1;
    fork
      issue_access(OPEN_ACCESS, 32'h0);
      begin
        wait_accepted(OPEN_ACCESS);
        for (int c = 1; c <= 40 && (write_delay < 0 || read_delay < 0); c++) begin
          @(posedge core_clk);
          if (s_axi_bvalid === 1'b1 && write_delay < 0)
            write_delay = c;
          if (s_axi_rvalid === 1'b1 && read_delay < 0)
            read_delay = c;
        end
      end
    join
    master.wait_cycles(4);
    master.abandon();
    $display("without a reset, BVALID is seen %0d and RVALID %0d core edges after the acceptance", write_delay, read_delay);
  endtask

  task automatic response_case(input int kind, input int fall, input int hold, input real phase, input int number);
    logic [31:0] value;
    logic [31:0] data;
    string text;
    value = 32'((number * 397 + 11) % 32768);
    bvalid_note = "";
    rvalid_note = "";

    fork
      issue_access(kind, value ^ 32'h5555);
      begin
        wait_accepted(kind);
        #((fall + phase) * core_period);
        rst_reg_n = 1'b0;
        reg_fall_at = $realtime;
        master.abandon();
        response_checks = 1'b1;
        #(CHECK_LAG);
        check_responses();
        #(2 * hold * core_period - CHECK_LAG);
        rst_reg_n = 1'b1;
      end
    join
    master.wait_cycles(4);
    response_checks = 1'b0;

    text = $sformatf("%s, rst_reg_n falling %0.2f core cycles after the acceptance, low for %0d register cycles",
                     response_names[kind], fall + phase, hold);
    if (bvalid_note != "")
      fail($sformatf("%s: %s", text, bvalid_note));
    if (rvalid_note != "")
      fail($sformatf("%s: %s", text, rvalid_note));

    // the port again
    master.write(LINE_START, value);
    master.read(LINE_START, data);
    if (data[14:0] !== value[14:0])
      fail($sformatf("%s: LINE_START reads 0x%04h after the release, written 0x%04h", text, data[14:0], value[14:0]));
    $display("%s: BVALID %s, RVALID %s", text, seen_or_low(bvalid_note), seen_or_low(rvalid_note));
  endtask

  task automatic run_reg_reset_response();
    int number = 0;
    power_up();
    response_delays();
    for (int kind = 0; kind < 3; kind++)
      for (int fall = 0; fall <= LAST_FALL; fall++)
        foreach (REG_HOLDS[h]) begin
          response_case(kind, fall, REG_HOLDS[h], number % 2 == 0 ? 0.25 : 0.75, number);
          number++;
        end
    $display("reg_reset_response: %0d cases", number);
  endtask

  // strip reset just after the edge at which strip_ready rose for a one-beat line
  localparam int HELD_EDGES = 3;
  localparam int STRIP_HOLDS[4] = '{6, 9, 13, 20};
  localparam int BEAT_ROUNDS = 2;
  localparam real STRIP_RESET_LAG = 0.3;

  // link in service and STRIP_ERROR clear
  task automatic clear_strip_error(output logic ready);
    logic [31:0] data;
    int reads = 0;
    do begin
      master.read(STATUS, data);
      reads++;
    end while (data[1] !== 1'b1 && reads < 200);
    master.write(STATUS, 32'h100);
    master.read(STATUS, data);
    ready = data[1] === 1'b1 && data[8] === 1'b0;
    if (!ready)
      fail($sformatf("STATUS reads 0x%08h after clearing STRIP_ERROR, where LINK_READY is 1 and STRIP_ERROR 0", data));
  endtask

  task automatic beat_case(input int edges, input int hold, input int bin);
    logic [31:0] data;
    logic ready;
    real phase;
    realtime edge_at;
    int taken;
    int limit = 20;
    string text;

    clear_strip_error(ready);
    if (!ready)
      return;
    place_strip_phase(bin, phase);
    if (strip_ready !== 1'b0)
      fail("strip_ready is high before a beat is offered");
    taken = stream.taken;
    stream.push(beat_of(0, 0, 0), 3'(0), 1'b1);

    do begin
      @(posedge strip_clk);
      edge_at = $realtime;
      #(STRIP_RESET_LAG);
      limit--;
    end while (strip_ready !== 1'b1 && limit > 0);
    if (limit == 0) begin
      fail("strip_ready did not rise for the offered beat");
      stream.restart();
      return;
    end

    rst_strip_n = 1'b0;
    fork
      begin
        repeat (edges) @(posedge strip_clk);
        #(strip_period / 4.0);
        stream.restart();
      end
      begin
        #(hold * core_period);
        rst_strip_n = 1'b1;
      end
    join

    text = $sformatf("beat kept through strip edge %0d after the fall, rst_strip_n low for %0d core cycles, strip_ready rising %0.2f ns after a rising core edge",
                     edges, hold, core_phase(edge_at));
    if (stream.taken != taken)
      fail($sformatf("%s: the beat was taken at the port", text));

    repeat (400) @(negedge core_clk);
    master.read(STATUS, data);
    if (data[8] !== 1'b0)
      fail($sformatf("%s: STATUS reads 0x%08h with STRIP_ERROR set, for a beat that was never taken", text, data));
    else if (data !== 32'h002)
      fail($sformatf("%s: STATUS reads 0x%08h, where 0x00000002 (LINK_READY alone) is expected", text, data));
    $display("%s: STATUS 0x%08h", text, data);
  endtask

  task automatic run_strip_reset_beat();
    int bin = 0;
    int cases = 0;
    power_up();
    for (int round = 0; round < BEAT_ROUNDS; round++)
      for (int edges = 1; edges <= HELD_EDGES; edges++)
        foreach (STRIP_HOLDS[h]) begin
          beat_case(edges, STRIP_HOLDS[h], bin);
          bin = (bin + 1) % PHASE_BINS;
          cases++;
        end
    $display("strip_reset_beat: %0d cases", cases);
  endtask

  // strip error clear against two short lines
  localparam int FIRST_GAP = 4;
  localparam int LAST_GAP = 7;
  localparam int GAP_ATTEMPTS = 4;
  localparam int TAKE_LIMIT = 20;
  localparam int CLEAR_TICKS = 12;
  localparam int LAST_DELAY = 48;
  localparam int SETTLE_CYCLES = 120;
  localparam int LEAD_SPAN = 12;

  localparam int SWEPT = 0;
  localparam int CLEAR_FIRST = 1;
  localparam int LINES_FIRST = 2;

  int core_edges = 0;
  int strip_edges = 0;
  logic offer_taken = 1'b0;
  int takes = 0;
  realtime took_at;
  int took_strip_edge;
  int took_core_edge;
  realtime bvalid_at = -1.0e9;
  int bvalid_edge;

  always @(posedge core_clk)
    core_edges++;

  // The pins are sampled a quarter period after the falling strip edge, so
  // the driver's changes at that edge and the port's at the rising one are
  // both clear of the sample.
  always @(negedge strip_clk) begin
    #(strip_period / 4.0);
    offer_taken = strip_valid === 1'b1 && strip_ready === 1'b1;
  end

  always @(posedge strip_clk) begin
    strip_edges++;
    if (offer_taken) begin
      takes++;
      took_at = $realtime;
      took_strip_edge = strip_edges;
      took_core_edge = core_edges;
      offer_taken = 1'b0;
    end
  end

  always @(posedge s_axi_bvalid) begin
    bvalid_at = $realtime;
    bvalid_edge = core_edges;
  end

  int pairs_used = BEAMS;
  int gap_wait[LAST_GAP + 1];
  bit gap_wait_hit[LAST_GAP + 1];
  realtime line_at[2];
  int line_strip_edge[2];
  int line_core_edge[2];

  int gap_cases[LAST_GAP + 1];
  int gap_between[LAST_GAP + 1];
  int gap_after[LAST_GAP + 1];
  int gap_wrong[LAST_GAP + 1];
  string gap_example[LAST_GAP + 1];
  int gap_example_lead[LAST_GAP + 1];
  int lead_cases[LAST_GAP + 1][LEAD_SPAN];
  int lead_wrong[LAST_GAP + 1][LEAD_SPAN];
  int other_gaps = 0;
  int control_cases = 0;

  // a beam holds two lines while RUN is 0, so each pair is used twice between power-ups
  task automatic pick_beams(output int first, output int second);
    int base;
    if (pairs_used >= BEAMS) begin
      stream.restart();
      power_up();
      pairs_used = 0;
    end
    base = 2 * (pairs_used % (BEAMS / 2));
    first = pairs_used < BEAMS / 2 ? base : base + 1;
    second = pairs_used < BEAMS / 2 ? base + 1 : base;
    pairs_used++;
  endtask

  task automatic send_line(input int beam, input int index, output logic sent);
    int count = takes;
    int limit = TAKE_LIMIT;
    stream.push(beat_of(0, beam, 0), 3'(beam), 1'b1);
    do begin
      @(negedge strip_clk);
      limit--;
    end while (takes == count && limit > 0);
    sent = takes != count;
    if (!sent) begin
      fail($sformatf("the one-beat line of beam %0d was not taken within %0d strip cycles", beam, TAKE_LIMIT));
      return;
    end
    line_at[index] = took_at;
    line_strip_edge[index] = took_strip_edge;
    line_core_edge[index] = took_core_edge;
  endtask

  task automatic send_lines(input int first, input int second, input int edges, output logic sent);
    send_line(first, 0, sent);
    if (!sent)
      return;
    repeat (edges) @(posedge strip_clk);
    send_line(second, 1, sent);
  endtask

  task automatic clear_case(input int mode, input int edges, input int delay, input int bin, output int measured);
    logic [31:0] data;
    logic ready;
    logic sent;
    logic after;
    logic between;
    int lead;
    int first;
    int second;
    real phase;
    string text;

    measured = -1;
    pick_beams(first, second);
    clear_strip_error(ready);
    if (!ready) begin
      pairs_used = BEAMS;
      return;
    end
    place_strip_phase(bin, phase);
    master.wait_cycles(1);
    bvalid_at = -1.0e9;

    // The master issues on register edges only, so the lines are moved
    // against the clear to step one core cycle at a time.
    case (mode)
      SWEPT:
        fork
          begin
            master.wait_cycles(CLEAR_TICKS);
            master.write(STATUS, 32'h100);
          end
          begin
            repeat (delay) @(negedge core_clk);
            send_lines(first, second, edges, sent);
          end
        join
      CLEAR_FIRST: begin
        master.write(STATUS, 32'h100);
        repeat (delay) @(negedge core_clk);
        send_lines(first, second, edges, sent);
      end
      LINES_FIRST: begin
        send_lines(first, second, edges, sent);
        repeat (SETTLE_CYCLES) @(negedge core_clk);
        master.write(STATUS, 32'h100);
      end
    endcase
    if (!sent) begin
      pairs_used = BEAMS;
      return;
    end
    if (bvalid_at < 0.0) begin
      fail("no BVALID seen for the write of 0x100 to STATUS");
      return;
    end

    repeat (SETTLE_CYCLES) @(negedge core_clk);
    master.read(STATUS, data);
    measured = line_strip_edge[1] - line_strip_edge[0];
    after = line_at[1] > bvalid_at;
    between = line_at[0] < bvalid_at && after;
    lead = int'($floor((line_at[1] - bvalid_at) / core_period));
    text = $sformatf("beam %0d taken at core edge %0d, BVALID at core edge %0d, beam %0d taken at core edge %0d (%0d strip cycles after the first), strip edges %0.2f ns after core edges: STATUS 0x%08h",
                     first, line_core_edge[0], bvalid_edge, second, line_core_edge[1], measured, phase, data);

    if (mode == LINES_FIRST) begin
      control_cases++;
      if (data[8] !== 1'b0)
        fail($sformatf("clear %0d core cycles after both lines, %s, where STRIP_ERROR is 0", SETTLE_CYCLES, text));
      return;
    end
    if (mode == CLEAR_FIRST) begin
      control_cases++;
      if (!(line_at[0] > bvalid_at))
        fail($sformatf("clear ahead of both lines, %s, but the first line came before BVALID", text));
    end
    if (after && data[8] !== 1'b1)
      fail($sformatf("%s, where STRIP_ERROR is 1 for the line taken after the clear", text));
    if (mode != SWEPT)
      return;

    if (measured < FIRST_GAP || measured > LAST_GAP) begin
      other_gaps++;
      return;
    end
    gap_cases[measured]++;
    if (after)
      gap_after[measured]++;
    if (between)
      gap_between[measured]++;
    if (between && lead < LEAD_SPAN) begin
      lead_cases[measured][lead]++;
      if (data[8] !== 1'b1)
        lead_wrong[measured][lead]++;
    end
    if (after && data[8] !== 1'b1) begin
      gap_wrong[measured]++;
      if (gap_example[measured] == "" || lead > gap_example_lead[measured]) begin
        gap_example[measured] = text;
        gap_example_lead[measured] = lead;
      end
    end
  endtask

  // The second line is offered a learned number of strip edges after the
  // first is taken. The port sometimes takes a cycle longer to raise
  // strip_ready, so an offset that has reached the gap before is tried again
  // when it misses by one.
  task automatic gap_case(input int mode, input int gap, input int delay, input int bin);
    int measured;
    int edges = gap_wait[gap];
    for (int attempt = 0; attempt < GAP_ATTEMPTS; attempt++) begin
      clear_case(mode, edges, delay, bin, measured);
      if (measured < 0)
        return;
      if (measured == gap) begin
        gap_wait[gap] = edges;
        gap_wait_hit[gap] = 1'b1;
        return;
      end
      if (!(gap_wait_hit[gap] && edges == gap_wait[gap] && (measured == gap + 1 || measured == gap - 1)))
        edges += gap - measured;
      if (edges < 1)
        edges = 1;
    end
    gap_wait_hit[gap] = 1'b0;
  endtask

  task automatic run_strip_error_clear();
    int cases = 0;
    int between = 0;
    watchdog_limit = 100ms;
    for (int gap = FIRST_GAP; gap <= LAST_GAP; gap++)
      gap_wait[gap] = gap - 3;

    for (int gap = FIRST_GAP; gap <= LAST_GAP; gap++) begin
      for (int bin = 0; bin < PHASE_BINS; bin += 3) begin
        gap_case(CLEAR_FIRST, gap, 20, bin);
        gap_case(LINES_FIRST, gap, 0, bin);
      end
      for (int delay = 0; delay <= LAST_DELAY; delay++)
        for (int bin = 0; bin < PHASE_BINS; bin++)
          gap_case(SWEPT, gap, delay, bin);
    end

    for (int gap = FIRST_GAP; gap <= LAST_GAP; gap++) begin
      string line;
      string wrong;
      line = "";
      wrong = "";
      for (int lead = 0; lead < LEAD_SPAN; lead++) begin
        line = {line, $sformatf(" %0d", lead_cases[gap][lead])};
        wrong = {wrong, $sformatf(" %0d", lead_wrong[gap][lead])};
      end
      $display("gap %0d strip cycles: %0d cases, %0d with BVALID between the lines, %0d with the second line after BVALID, %0d of them reading STRIP_ERROR 0",
               gap, gap_cases[gap], gap_between[gap], gap_after[gap], gap_wrong[gap]);
      $display("gap %0d strip cycles, BVALID 0 to %0d whole core cycles before the second line: cases%s, reading STRIP_ERROR 0%s",
               gap, LEAD_SPAN - 1, line, wrong);
      if (gap_example[gap] != "")
        $display("gap %0d strip cycles, the case reading STRIP_ERROR 0 with BVALID furthest ahead of the second line: %s",
                 gap, gap_example[gap]);
      cases += gap_cases[gap];
      between += gap_between[gap];
      if (gap_between[gap] == 0)
        fail($sformatf("no case at a gap of %0d strip cycles had BVALID between the lines", gap));
    end
    $display("strip_error_clear: %0d swept cases at gaps of %0d to %0d strip cycles, %0d with BVALID between the lines, %0d control cases, %0d at other gaps",
             cases, FIRST_GAP, LAST_GAP, between, control_cases, other_gaps);
  endtask

  // watchdog
  realtime watchdog_limit = 5ms;

  initial begin
    do
      #1ms;
    while ($realtime < watchdog_limit);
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
      "core_entry": run_core_entry();
      "reg_reset_response": run_reg_reset_response();
      "strip_reset_beat": run_strip_reset_beat();
      "strip_error_clear": run_strip_error_clear();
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

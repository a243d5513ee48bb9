`timescale 1ns / 1ps

module four_state_tb;

  localparam int SCAN_CHAINS = 16;
  localparam int CONTROLS = 9;
  localparam int POWER_UP_CYCLES = 16;
  localparam int RESET_ACTED = 8;
  localparam int REG_CLOCK_KNOWN = 4;
  localparam int REG_RESET_CYCLES = 32;
  localparam logic [11:0] ID = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h53504f54;

  logic core_clk = 1'b0;
  logic strip_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic rst_strip_n = 1'b0;
  wire reg_clk_out;

  wire strip_ready;
  wire [159:0] pix_data;
  wire [7:0] pix_valid;
  wire pix_sweep_start;
  wire [SCAN_CHAINS-1:0] scan_out;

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
    .strip_clk(strip_clk),
    .rst_strip_n(rst_strip_n),
    .strip_valid(1'b0),
    .strip_ready(strip_ready),
    .strip_data(64'h0),
    .strip_beam(3'h0),
    .strip_last(1'b0),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_sweep_start(pix_sweep_start),
    .core_clk(core_clk),
    .reg_clk_out(reg_clk_out),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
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

  // control outputs, sampled at every falling core edge
  wire [CONTROLS-1:0] controls = {reg_clk_out, s_axi_rvalid, s_axi_bvalid, s_axi_arready, s_axi_wready,
                                  s_axi_awready, pix_sweep_start, ^pix_valid, strip_ready};
  string names[CONTROLS] = '{"strip_ready", "pix_valid", "pix_sweep_start", "s_axi_awready", "s_axi_wready",
                             "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid", "reg_clk_out"};

  int core_cycle = 0;
  int errors = 0;
  int release_cycle = -1;
  int reg_clock_from = 1 << 30;
  int last_unknown[CONTROLS];
  int unknown_samples[CONTROLS];

  initial
    for (int i = 0; i < CONTROLS; i++) begin
      last_unknown[i] = -1;
      unknown_samples[i] = 0;
    end

  // Outputs are judged from the end of the shortest power-up reset that the
  // specification allows. The register clock divider has no reset and is
  // cleared at the release, so reg_clk_out is judged from shortly after it.
  function automatic int check_from(input int index);
    return index == CONTROLS - 1 ? reg_clock_from : RESET_ACTED;
  endfunction

  always @(negedge core_clk) begin
    core_cycle++;
    for (int i = 0; i < CONTROLS; i++)
      if ($isunknown(controls[i])) begin
        last_unknown[i] = core_cycle;
        if (core_cycle >= check_from(i)) begin
          if (unknown_samples[i] == 0)
            $display("BENCH FAIL %s is %b in core cycle %0d (checked from cycle %0d)", names[i], controls[i],
                     core_cycle, check_from(i));
          unknown_samples[i]++;
          errors++;
        end
      end
  end

  // reg_clk_out edges
  int reg_edges = 0;

  logic reg_level = 1'bx;

  always @(reg_clk_out) begin
    if (!$isunknown(reg_clk_out) && !$isunknown(reg_level) && reg_clk_out != reg_level)
      reg_edges++;
    reg_level = reg_clk_out;
  end

  task automatic wait_core(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  initial begin
    logic [31:0] data;
    int edges_before;

    // power-up: the three resets asserted together with both clocks running
    wait_core(POWER_UP_CYCLES);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_strip_n = 1'b1;
    release_cycle = core_cycle;
    reg_clock_from = release_cycle + REG_CLOCK_KNOWN;
    $display("resets released after core cycle %0d, outputs checked from core cycle %0d, reg_clk_out from %0d",
             release_cycle, RESET_ACTED, reg_clock_from);

    wait_core(64);
    master.read(ID, data);
    if (data !== ID_VALUE) begin
      $display("BENCH FAIL ID reads 0x%08h after power-up", data);
      errors++;
    end

    // register reset alone: reg_clk_out must keep running
    wait_core(16);
    rst_reg_n = 1'b0;
    edges_before = reg_edges;
    wait_core(REG_RESET_CYCLES);
    $display("reg_clk_out: %0d edges in %0d core cycles of register reset", reg_edges - edges_before,
             REG_RESET_CYCLES);
    if (reg_edges - edges_before < REG_RESET_CYCLES - 2) begin
      $display("BENCH FAIL reg_clk_out made %0d edges in %0d core cycles of register reset",
               reg_edges - edges_before, REG_RESET_CYCLES);
      errors++;
    end
    rst_reg_n = 1'b1;
    wait_core(64);
    master.read(ID, data);
    if (data !== ID_VALUE) begin
      $display("BENCH FAIL ID reads 0x%08h after the register reset", data);
      errors++;
    end
    wait_core(16);

    for (int i = 0; i < CONTROLS; i++)
      $display("%s: last unknown in core cycle %0d, %0d unknown samples checked", names[i], last_unknown[i],
               unknown_samples[i]);
    errors += master.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    wait_core(20000);
    $display("BENCH FAIL watchdog at core cycle %0d", core_cycle);
    $finish;
  end

endmodule

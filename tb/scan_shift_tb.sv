`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int SCAN_CHAINS = 16;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int EXTRA_BITS = 64;

  logic core_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  wire strip_ready;
  wire [159:0] pix_data;
  wire [7:0] pix_valid;
  wire pix_sweep_start;
  wire reg_clk_out;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  // the reset pins stay high, since test mode passes them straight to the flops
  spot_engine dut (
    .strip_clk(1'b0),
    .rst_strip_n(1'b1),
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
    .rst_core_n(1'b1),
    .rst_reg_n(1'b1),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(12'h0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'h0),
    .s_axi_wstrb(4'h0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(12'h0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(SHIFT_PERIOD / 2.0) core_clk = ~core_clk;

  // chain lengths traced from the netlist
  logic [31:0] lengths[0:SCAN_CHAINS-1];
  int longest = 0;
  int pattern_bits;

  // one pseudo-random pattern per chain
  function automatic logic pattern(input int chain, input int index);
    logic [31:0] state;
    state = 32'h9e3779b9 * (chain + 1) ^ 32'h85ebca6b * (index + 1);
    state ^= state >> 15;
    state *= 32'h2c1b3c6d;
    state ^= state >> 12;
    return state[7];
  endfunction

  int errors = 0;
  int mismatches[SCAN_CHAINS];
  int checked[SCAN_CHAINS];

  initial begin
    string path;
    int index;
    if (!$value$plusargs("lengths=%s", path)) begin
      $display("BENCH FAIL no +lengths file");
      $finish;
    end
    for (int chain = 0; chain < SCAN_CHAINS; chain++)
      lengths[chain] = 'x;
    $readmemh(path, lengths);
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if ($isunknown(lengths[chain]) || lengths[chain] == 0) begin
        $display("BENCH FAIL no length for chain %0d in %s", chain, path);
        $finish;
      end
      if (lengths[chain] > longest)
        longest = lengths[chain];
      mismatches[chain] = 0;
      checked[chain] = 0;
    end
    pattern_bits = longest + EXTRA_BITS;
    $display("shifting %0d bits at %0.1f ns, longest chain %0d", pattern_bits, SHIFT_PERIOD, longest);

    // sample each output, then drive the next bit, at the falling edge
    for (int cycle = 0; cycle < pattern_bits + longest; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        index = cycle - int'(lengths[chain]);
        if (index >= 0 && index < pattern_bits) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern(chain, index)) begin
            if (mismatches[chain] == 0)
              $display("BENCH FAIL chain %0d: bit %0d of the pattern is %b at scan_out in cycle %0d, expected %b",
                       chain, index, scan_out[chain], cycle, pattern(chain, index));
            mismatches[chain]++;
          end
        end
      end
      for (int chain = 0; chain < SCAN_CHAINS; chain++)
        scan_in[chain] = cycle < pattern_bits ? pattern(chain, cycle) : 1'b0;
    end

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("chain %2d: length %0d, %0d bits checked, %0d mismatched", chain, lengths[chain],
               checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] != pattern_bits)
        errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d chains", errors);
    $finish;
  end

endmodule

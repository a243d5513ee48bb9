`timescale 1ns / 1ps

module bist_tb;

  localparam int SCAN_CHAINS = 16;
  localparam int SRAMS = 24;
  localparam int CYCLE_LIMIT = 50000;
  localparam int FAULT_BIT = 13;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] BIST_FAIL = 12'h020;
  localparam logic [11:0] BIST_CYCLES = 12'h024;

  localparam int BIST_BUSY = 2;
  localparam int BIST_DONE = 3;
  localparam int BIST_PASS = 4;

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

  int core_cycle = 0;
  int errors = 0;

  always @(negedge core_clk)
    core_cycle++;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %s", text);
  endtask

  // A stuck-at-0 bit on the read data of one macro, on both ports of a
  // two-port one, stands for a faulty SRAM.
  task automatic stick(input int sram);
    case (sram)
      0: begin
        force dut.\gen_beam[0].u_strip_even.u_macro .A_DOUT[FAULT_BIT] = 1'b0;
        force dut.\gen_beam[0].u_strip_even.u_macro .B_DOUT[FAULT_BIT] = 1'b0;
      end
      1: begin
        force dut.\gen_beam[0].u_strip_odd.u_macro .A_DOUT[FAULT_BIT] = 1'b0;
        force dut.\gen_beam[0].u_strip_odd.u_macro .B_DOUT[FAULT_BIT] = 1'b0;
      end
      2: begin
        force dut.\gen_beam[1].u_strip_even.u_macro .A_DOUT[FAULT_BIT] = 1'b0;
        force dut.\gen_beam[1].u_strip_even.u_macro .B_DOUT[FAULT_BIT] = 1'b0;
      end
      3: begin
        force dut.\gen_beam[1].u_strip_odd.u_macro .A_DOUT[FAULT_BIT] = 1'b0;
        force dut.\gen_beam[1].u_strip_odd.u_macro .B_DOUT[FAULT_BIT] = 1'b0;
      end
      4: begin
        force dut.\gen_beam[2].u_strip_even.u_macro .A_DOUT[FAULT_BIT] = 1'b0;
        force dut.\gen_beam[2].u_strip_even.u_macro .B_DOUT[FAULT_BIT] = 1'b0;
      end
      5: begin
        force dut.\gen_beam[2].u_strip_odd.u_macro .A_DOUT[FAULT_BIT] = 1'b0;
        force dut.\gen_beam[2].u_strip_odd.u_macro .B_DOUT[FAULT_BIT] = 1'b0;
      end
      6: begin
        force dut.\gen_beam[3].u_strip_even.u_macro .A_DOUT[FAULT_BIT] = 1'b0;
        force dut.\gen_beam[3].u_strip_even.u_macro .B_DOUT[FAULT_BIT] = 1'b0;
      end
      7: begin
        force dut.\gen_beam[3].u_strip_odd.u_macro .A_DOUT[FAULT_BIT] = 1'b0;
        force dut.\gen_beam[3].u_strip_odd.u_macro .B_DOUT[FAULT_BIT] = 1'b0;
      end
      8: begin
        force dut.\gen_beam[4].u_strip_even.u_macro .A_DOUT[FAULT_BIT] = 1'b0;
        force dut.\gen_beam[4].u_strip_even.u_macro .B_DOUT[FAULT_BIT] = 1'b0;
      end
      9: begin
        force dut.\gen_beam[4].u_strip_odd.u_macro .A_DOUT[FAULT_BIT] = 1'b0;
        force dut.\gen_beam[4].u_strip_odd.u_macro .B_DOUT[FAULT_BIT] = 1'b0;
      end
      10: begin
        force dut.\gen_beam[5].u_strip_even.u_macro .A_DOUT[FAULT_BIT] = 1'b0;
        force dut.\gen_beam[5].u_strip_even.u_macro .B_DOUT[FAULT_BIT] = 1'b0;
      end
      11: begin
        force dut.\gen_beam[5].u_strip_odd.u_macro .A_DOUT[FAULT_BIT] = 1'b0;
        force dut.\gen_beam[5].u_strip_odd.u_macro .B_DOUT[FAULT_BIT] = 1'b0;
      end
      12: begin
        force dut.\gen_beam[6].u_strip_even.u_macro .A_DOUT[FAULT_BIT] = 1'b0;
        force dut.\gen_beam[6].u_strip_even.u_macro .B_DOUT[FAULT_BIT] = 1'b0;
      end
      13: begin
        force dut.\gen_beam[6].u_strip_odd.u_macro .A_DOUT[FAULT_BIT] = 1'b0;
        force dut.\gen_beam[6].u_strip_odd.u_macro .B_DOUT[FAULT_BIT] = 1'b0;
      end
      14: begin
        force dut.\gen_beam[7].u_strip_even.u_macro .A_DOUT[FAULT_BIT] = 1'b0;
        force dut.\gen_beam[7].u_strip_even.u_macro .B_DOUT[FAULT_BIT] = 1'b0;
      end
      15: begin
        force dut.\gen_beam[7].u_strip_odd.u_macro .A_DOUT[FAULT_BIT] = 1'b0;
        force dut.\gen_beam[7].u_strip_odd.u_macro .B_DOUT[FAULT_BIT] = 1'b0;
      end
      16: begin
        force dut.\u_residue_store.gen_sram[0].u_sram.u_macro .A_DOUT[FAULT_BIT] = 1'b0;
        force dut.\u_residue_store.gen_sram[0].u_sram.u_macro .B_DOUT[FAULT_BIT] = 1'b0;
      end
      17: begin
        force dut.\u_residue_store.gen_sram[1].u_sram.u_macro .A_DOUT[FAULT_BIT] = 1'b0;
        force dut.\u_residue_store.gen_sram[1].u_sram.u_macro .B_DOUT[FAULT_BIT] = 1'b0;
      end
      18: begin
        force dut.\u_residue_store.gen_sram[2].u_sram.u_macro .A_DOUT[FAULT_BIT] = 1'b0;
        force dut.\u_residue_store.gen_sram[2].u_sram.u_macro .B_DOUT[FAULT_BIT] = 1'b0;
      end
      19: begin
        force dut.\u_residue_store.gen_sram[3].u_sram.u_macro .A_DOUT[FAULT_BIT] = 1'b0;
        force dut.\u_residue_store.gen_sram[3].u_sram.u_macro .B_DOUT[FAULT_BIT] = 1'b0;
      end
      20: force dut.\u_mesh_store.gen_sram[0].u_sram.u_macro .A_DOUT[FAULT_BIT] = 1'b0;
      21: force dut.\u_mesh_store.gen_sram[1].u_sram.u_macro .A_DOUT[FAULT_BIT] = 1'b0;
      22: force dut.\u_mesh_store.gen_sram[2].u_sram.u_macro .A_DOUT[FAULT_BIT] = 1'b0;
      23: force dut.\u_mesh_store.gen_sram[3].u_sram.u_macro .A_DOUT[FAULT_BIT] = 1'b0;
      default: fail($sformatf("no SRAM %0d to make faulty", sram));
    endcase
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] failed;
    logic [31:0] cycles;
    int fault;
    int go_cycle;
    int done_cycle;

    // power-up with the three resets asserted and both clocks running
    repeat (16) @(negedge core_clk);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_strip_n = 1'b1;
    repeat (100) @(negedge core_clk);

    fault = -1;
    if ($value$plusargs("fault=%d", fault)) begin
      $display("SRAM %0d made faulty: bit %0d of its read data stuck at 0", fault, FAULT_BIT);
      stick(fault);
    end

    master.write(CTRL, 32'h2);
    go_cycle = core_cycle;
    do begin
      master.wait_cycles(100);
      master.read(STATUS, status);
    end while (status[BIST_DONE] !== 1'b1 && core_cycle - go_cycle < CYCLE_LIMIT);
    done_cycle = core_cycle;
    master.read(BIST_FAIL, failed);
    master.read(BIST_CYCLES, cycles);
    $display("STATUS 0x%08h, BIST_FAIL 0x%06h, BIST_CYCLES %0d, done seen %0d core cycles after BIST_GO", status,
             failed, cycles, done_cycle - go_cycle);

    if (status[BIST_DONE] !== 1'b1)
      fail($sformatf("BIST_DONE not set within %0d core cycles", CYCLE_LIMIT));
    if (status[BIST_BUSY] !== 1'b0)
      fail("BIST_BUSY still set");
    if (status[BIST_PASS] !== 1'b1)
      fail("BIST_PASS not set");
    if (failed !== 32'h0) begin
      fail($sformatf("BIST_FAIL 0x%08h", failed));
      for (int sram = 0; sram < SRAMS; sram++)
        if (failed[sram] !== 1'b0)
          $display("SRAM %0d failed", sram);
    end
    if ($isunknown(cycles) || cycles == 0 || cycles >= CYCLE_LIMIT)
      fail($sformatf("BIST_CYCLES %0d", cycles));

    errors += master.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    repeat (CYCLE_LIMIT + 10000) @(negedge core_clk);
    $display("BENCH FAIL watchdog at core cycle %0d", core_cycle);
    $finish;
  end

endmodule

`timescale 1ns / 1ps

// The master samples the slave at the falling core edge before each rising
// edge of reg_clk_out and drives at the falling core edge after it. This keeps
// it clear of races with the design's derived clocks, and it follows a
// stretched low phase of reg_clk_out. Every access first waits for tick, since
// a caller woken at the same falling edge could otherwise take that edge's
// samples as the answer to what it drives.
module axi_lite_master (
  input  logic        core_clk,
  input  logic        reg_clk,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  event tick;
  int cycle = 0;
  int errors = 0;
  int timeout_cycles = 4000;

  logic seen_low = 1'b0;
  logic s_awready;
  logic s_wready;
  logic s_bvalid;
  logic [1:0] s_bresp;
  logic s_arready;
  logic s_rvalid;
  logic [31:0] s_rdata;
  logic [1:0] s_rresp;

  int write_accepted;
  int read_accepted;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
  end

  // sampling
  always @(negedge core_clk) begin
    if (reg_clk === 1'b0) begin
      seen_low = 1'b1;
      s_awready = awready;
      s_wready = wready;
      s_bvalid = bvalid;
      s_bresp = bresp;
      s_arready = arready;
      s_rvalid = rvalid;
      s_rdata = rdata;
      s_rresp = rresp;
    end else if (reg_clk === 1'b1 && seen_low) begin
      seen_low = 1'b0;
      cycle++;
      ->tick;
    end
  end

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL axi at %0t: %s", $realtime, text);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(tick);
  endtask

  // address and data phases; w_lead > 0 sends W that many cycles before AW
  task automatic write_request(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                               input int w_lead);
    int waited;
    fork
      begin
        @(tick);
        if (w_lead > 0)
          repeat (w_lead) @(tick);
        awaddr = address;
        awvalid = 1'b1;
        waited = 0;
        do begin
          @(tick);
          waited++;
        end while (s_awready !== 1'b1 && waited < timeout_cycles);
        if (s_awready !== 1'b1)
          fail($sformatf("AWREADY not seen for write of 0x%03h", address));
        awvalid = 1'b0;
        write_accepted = cycle;
      end
      begin
        int waited_w = 0;
        @(tick);
        if (w_lead < 0)
          repeat (-w_lead) @(tick);
        wdata = data;
        wstrb = strobes;
        wvalid = 1'b1;
        do begin
          @(tick);
          waited_w++;
        end while (s_wready !== 1'b1 && waited_w < timeout_cycles);
        if (s_wready !== 1'b1)
          fail($sformatf("WREADY not seen for write of 0x%03h", address));
        wvalid = 1'b0;
      end
    join
  endtask

  task automatic write_response(input logic [11:0] address);
    int waited = 0;
    bready = 1'b1;
    do begin
      @(tick);
      waited++;
    end while (s_bvalid !== 1'b1 && waited < timeout_cycles);
    bready = 1'b0;
    if (s_bvalid !== 1'b1)
      fail($sformatf("BVALID not seen for write of 0x%03h", address));
    else if (s_bresp !== 2'b00)
      fail($sformatf("BRESP %b for write of 0x%03h", s_bresp, address));
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hf,
                       input int w_lead = 0);
    write_request(address, data, strobes, w_lead);
    write_response(address);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    @(tick);
    araddr = address;
    arvalid = 1'b1;
    do begin
      @(tick);
      waited++;
    end while (s_arready !== 1'b1 && waited < timeout_cycles);
    arvalid = 1'b0;
    read_accepted = cycle;
    if (s_arready !== 1'b1)
      fail($sformatf("ARREADY not seen for read of 0x%03h", address));
    rready = 1'b1;
    waited = 0;
    do begin
      @(tick);
      waited++;
    end while (s_rvalid !== 1'b1 && waited < timeout_cycles);
    rready = 1'b0;
    data = s_rdata;
    if (s_rvalid !== 1'b1)
      fail($sformatf("RVALID not seen for read of 0x%03h", address));
    else if (s_rresp !== 2'b00)
      fail($sformatf("RRESP %b for read of 0x%03h", s_rresp, address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
  endtask

  // the master's own reset: valids low
  task automatic abandon();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
  endtask

endmodule

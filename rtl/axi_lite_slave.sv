module axi_lite_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        stop,

  output logic        stopped,
  output logic        write_valid,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_done,
  output logic        read_valid,
  output logic [9:0]  read_address,
  input  logic        read_done,
  input  logic [31:0] read_data
);

  logic open;
  logic address_held;
  logic data_held;
  logic aw_take;
  logic w_take;
  logic ar_take;

  // ready stays low until the first edge after reset and while the core is stopped.
  // stop comes from the core clock, so it is registered here on reg_clk to keep the
  // ready outputs free of core-clock paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else begin
      open <= !stop;
    end
  end

  assign stopped = !open;

  assign s_axi_awready = open && !address_held && !s_axi_bvalid;
  assign s_axi_wready = open && !data_held && !s_axi_bvalid;
  assign s_axi_arready = open && !read_valid && !s_axi_rvalid;
  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;

  // write channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      write_address <= '0;
    end else if (aw_take) begin
      address_held <= 1'b1;
      write_address <= s_axi_awaddr[11:2];
    end else if (write_done) begin
      address_held <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_held <= 1'b0;
      write_data <= '0;
      write_strobe <= '0;
    end else if (w_take) begin
      data_held <= 1'b1;
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end else if (write_done) begin
      data_held <= 1'b0;
    end
  end

  assign write_valid = address_held && data_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
    end else if (write_done) begin
      s_axi_bvalid <= 1'b1;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // read channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_address <= '0;
    end else if (ar_take) begin
      read_valid <= 1'b1;
      read_address <= s_axi_araddr[11:2];
    end else if (read_done) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
    end else if (read_done) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rdata <= read_data;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

endmodule

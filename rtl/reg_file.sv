module reg_file (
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

  output logic        run,
  output logic [14:0] line_start,
  input  logic        sweep_active,
  input  logic        sweep_done,
  input  logic        link_ready,
  input  logic        strip_error,

  output logic        bist_start,
  input  logic        bist_busy,
  input  logic [23:0] bist_fail,
  input  logic [15:0] bist_cycles,

  output logic        mesh_request,
  output logic        mesh_write,
  output logic [6:0]  mesh_row,
  output logic [5:0]  mesh_column,
  output logic [15:0] mesh_wdata,
  input  logic        mesh_ack,
  input  logic [15:0] mesh_rdata,

  input  logic        core_stop,
  output logic        core_quiet
);

  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] SWEEP_COUNT = 10'h002;
  localparam logic [9:0] LINE_START = 10'h003;
  localparam logic [9:0] MESH_INDEX = 10'h004;
  localparam logic [9:0] MESH_DATA = 10'h005;
  localparam logic [9:0] BIST_FAIL = 10'h008;
  localparam logic [9:0] BIST_CYCLES = 10'h009;
  localparam logic [9:0] ID = 10'h00c;
  localparam logic [31:0] ID_VALUE = 32'h5350_4f54;
  localparam logic [11:0] LAST_NODE = 12'd4091;

  logic        port_stopped;
  logic        write_valid;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_done;
  logic        read_valid;
  logic [9:0]  read_address;
  logic        read_done;
  logic [31:0] read_data;

  axi_lite_slave u_axi_lite_slave (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .stop          (core_stop),
    .stopped       (port_stopped),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_done    (write_done),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .read_done     (read_done),
    .read_data     (read_data)
  );

  logic [11:0] mesh_index;
  logic        strip_error_flag;
  logic        strip_error_seen;
  logic [15:0] sweep_count;
  logic        bist_busy_seen;
  logic        bist_done;
  logic [23:0] bist_fail_held;
  logic [15:0] bist_cycles_held;
  logic        bist_status;
  logic        bist_pass;

  logic        execute_write;
  logic        execute_read;
  logic        mesh_finish;
  logic        index_in_range;
  logic [11:0] next_index;
  logic [21:0] row_product;
  logic [6:0]  index_row;
  logic [5:0]  index_column;
  logic        full_low_strobes;
  logic        write_mesh;
  logic        read_mesh;
  logic        advance_index;
  logic        run_rise;
  logic        bist_go;
  logic [31:0] register_data;

  // one access at a time, a ready write ahead of a ready read
  assign execute_write = write_valid && !mesh_request && !mesh_ack;
  assign execute_read = read_valid && !write_valid && !mesh_request && !mesh_ack;
  assign mesh_finish = mesh_request && mesh_ack;

  // node index to row and column, floor(i / 33) = (i * 993) >> 15 for i below 4096
  assign row_product = {10'd0, mesh_index} * 22'd993;
  assign index_row = row_product[21:15];
  assign index_column = mesh_index[5:0] - 6'(index_row * 7'd33);
  assign index_in_range = mesh_index <= LAST_NODE;
  assign next_index = (mesh_index == LAST_NODE) ? 12'd0 : mesh_index + 12'd1;

  assign full_low_strobes = write_strobe[0] && write_strobe[1];
  assign write_mesh = execute_write && write_address == MESH_DATA && full_low_strobes && index_in_range;
  assign read_mesh = execute_read && read_address == MESH_DATA && index_in_range;

  // an index outside the mesh skips the SRAM but still advances
  assign advance_index = mesh_finish || (execute_write && write_address == MESH_DATA && full_low_strobes && !index_in_range) || (execute_read && read_address == MESH_DATA && !index_in_range);

  assign write_done = (execute_write && !write_mesh) || (mesh_finish && mesh_write);
  assign read_done = (execute_read && !read_mesh) || (mesh_finish && !mesh_write);

  assign bist_status = bist_start || bist_busy;
  assign bist_pass = bist_done && bist_fail_held == '0;
  assign run_rise = execute_write && write_address == CTRL && write_strobe[0] && write_data[0] && !run;
  assign bist_go = execute_write && write_address == CTRL && write_strobe[0] && write_data[1] && !write_data[0] && !sweep_active && !bist_status;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (execute_write && write_address == CTRL && write_strobe[0]) begin
      run <= write_data[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start <= '0;
    end else if (execute_write && write_address == LINE_START) begin
      if (write_strobe[0]) begin
        line_start[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        line_start[14:8] <= write_data[14:8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mesh_index <= '0;
    end else if (advance_index) begin
      mesh_index <= next_index;
    end else if (execute_write && write_address == MESH_INDEX) begin
      if (write_strobe[0]) begin
        mesh_index[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        mesh_index[11:8] <= write_data[11:8];
      end
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_error_seen <= 1'b0;
      strip_error_flag <= 1'b0;
    end else begin
      strip_error_seen <= strip_error;
      if (strip_error && !strip_error_seen) begin
        strip_error_flag <= 1'b1;
      end else if (execute_write && write_address == STATUS && write_data[8]) begin
        strip_error_flag <= 1'b0;
      end
    end
  end

  // sweep_done is two core cycles long, so it is seen at exactly one register edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= '0;
    end else if (run_rise) begin
      sweep_count <= '0;
    end else if (sweep_done) begin
      sweep_count <= sweep_count + 16'd1;
    end
  end

  // bist
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else if (bist_go) begin
      bist_start <= 1'b1;
    end else if (bist_busy) begin
      bist_start <= 1'b0;
    end
  end

  // a run cut short by a core reset leaves the last results and DONE clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_busy_seen <= 1'b0;
      bist_done <= 1'b0;
      bist_fail_held <= '0;
      bist_cycles_held <= '0;
    end else begin
      bist_busy_seen <= bist_busy;
      if (bist_go) begin
        bist_done <= 1'b0;
      end else if (bist_busy_seen && !bist_busy && !core_stop) begin
        bist_done <= 1'b1;
        bist_fail_held <= bist_fail;
        bist_cycles_held <= bist_cycles;
      end
    end
  end

  // mesh access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mesh_request <= 1'b0;
      mesh_write <= 1'b0;
      mesh_row <= '0;
      mesh_column <= '0;
      mesh_wdata <= '0;
    end else if (write_mesh || read_mesh) begin
      mesh_request <= 1'b1;
      mesh_write <= write_mesh;
      mesh_row <= index_row;
      mesh_column <= index_column;
      mesh_wdata <= write_data[15:0];
    end else if (mesh_finish) begin
      mesh_request <= 1'b0;
    end
  end

  // read data
  always_comb begin
    register_data = '0;
    case (read_address)
      CTRL: register_data[0] = run;
      STATUS: register_data = {23'd0, strip_error_flag, 3'd0, bist_pass, bist_done, bist_status, link_ready, sweep_active};
      SWEEP_COUNT: register_data[15:0] = sweep_count;
      LINE_START: register_data[14:0] = line_start;
      MESH_INDEX: register_data[11:0] = mesh_index;
      BIST_FAIL: register_data[23:0] = bist_fail_held;
      BIST_CYCLES: register_data[15:0] = bist_cycles_held;
      ID: register_data = ID_VALUE;
      default: register_data = '0;
    endcase
  end

  assign read_data = mesh_finish ? {16'd0, mesh_rdata} : register_data;

  // core reset handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_quiet <= 1'b1;
    end else begin
      core_quiet <= port_stopped && !write_valid && !read_valid && !mesh_request && !mesh_ack && !bist_start;
    end
  end

endmodule

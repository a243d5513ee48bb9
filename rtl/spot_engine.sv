module spot_engine #(
  parameter int BEAMS = 8,
  parameter int SCAN_CHAINS = 16
) (
  input  logic                   strip_clk,
  input  logic                   rst_strip_n,
  input  logic                   strip_valid,
  output logic                   strip_ready,
  input  logic [63:0]            strip_data,
  input  logic [2:0]             strip_beam,
  input  logic                   strip_last,

  output logic [159:0]           pix_data,
  output logic [7:0]             pix_valid,
  output logic                   pix_sweep_start,

  input  logic                   core_clk,
  output logic                   reg_clk_out,
  input  logic                   rst_core_n,
  input  logic                   rst_reg_n,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [11:0]            s_axi_araddr,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // clocks and resets
  logic reg_divided_clk;
  logic reg_clk;
  logic strip_root_clk;
  logic strip_gated_clk;
  logic mesh_clk;
  logic residue_clk;
  logic mbist_clk;
  logic reg_reset_core_n;
  logic reg_rst_n;
  logic strip_rst_n;
  logic core_rst_n;

  // register port
  logic        run;
  logic [14:0] line_start;
  logic        sweep_active;
  logic        sweep_done;
  logic        link_ready;
  logic        strip_error;
  logic        bist_start;
  logic        bist_busy;
  logic [23:0] bist_fail;
  logic [15:0] bist_cycles;
  logic        mesh_request;
  logic        mesh_write;
  logic [6:0]  mesh_row;
  logic [5:0]  mesh_column;
  logic [15:0] mesh_wdata;
  logic        mesh_ack;
  logic [15:0] mesh_rdata;
  logic        core_stop;
  logic        core_quiet;

  // buffer link
  logic [BEAMS-1:0][1:0] full;
  logic [1:0]            free;
  logic                  link_hold;
  logic                  link_held;
  logic                  link_stopped;
  logic                  error_request;
  logic                  strip_clock_enable;
  logic [BEAMS-1:0]      strip_write;
  logic [7:0]            strip_write_addr;
  logic [63:0]           strip_write_data;

  // sweeps and beams
  logic                        bist_active;
  logic [BEAMS-1:0]            beam_start;
  logic [14:0]                 beam_line;
  logic                        beam_half;
  logic [BEAMS-1:0]            beam_busy;
  logic [BEAMS-1:0]            beam_clock_enable;
  logic [BEAMS-1:0]            beam_clk;
  logic                        residue_zero;
  logic [7:0]                  mesh_req;
  logic [7:0][6:0]             mesh_req_row;
  logic [7:0][5:0]             mesh_req_col;
  logic [7:0]                  mesh_valid;
  logic [15:0]                 mesh_node0;
  logic [15:0]                 mesh_node1;
  logic                        mesh_busy;
  logic                        residue_busy;
  logic [15:0]                 residue_in;
  logic [BEAMS-1:0][15:0]      res_in;
  logic [BEAMS-1:0][15:0]      res_out;
  logic [BEAMS-1:0]            res_out_valid;
  logic [BEAMS-1:0][19:0]      lane_pix;
  logic [BEAMS-1:0]            lane_valid;

  // bist
  logic [7:0]                  bist_strip_enable;
  logic                        bist_residue_enable;
  logic                        bist_mesh_enable;
  logic [8:0]                  bist_addr;
  logic [31:0]                 bist_din;
  logic                        bist_a_men;
  logic                        bist_a_wen;
  logic                        bist_a_ren;
  logic                        bist_b_men;
  logic                        bist_b_wen;
  logic                        bist_b_ren;
  logic                        bist_mesh_men;
  logic                        bist_mesh_wen;
  logic                        bist_mesh_ren;
  logic [15:0][31:0]           bist_strip_dout;
  logic [3:0][31:0]            bist_residue_dout_a;
  logic [3:0][31:0]            bist_residue_dout_b;
  logic [3:0][31:0]            bist_mesh_dout;

  // chains are joined by the flow
  assign scan_out = '0;

  // register clock and register reset
  reset_sync u_reg_reset_core_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_reset_core_n)
  );

  clock_div2 u_reg_clock_div (
    .clk     (core_clk),
    .rst_n   (reg_reset_core_n),
    .div_clk (reg_divided_clk)
  );

  clock_mux u_reg_clock_mux (
    .func_clk  (reg_divided_clk),
    .test_clk  (core_clk),
    .test_mode (test_mode),
    .root_clk  (reg_clk)
  );

  assign reg_clk_out = reg_clk;

  reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_reset_core_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // strip clock and strip reset
  clock_mux u_strip_clock_mux (
    .func_clk  (strip_clk),
    .test_clk  (core_clk),
    .test_mode (test_mode),
    .root_clk  (strip_root_clk)
  );

  reset_sync u_strip_reset_sync (
    .clk       (strip_root_clk),
    .rst_in_n  (rst_strip_n),
    .test_mode (test_mode),
    .rst_out_n (strip_rst_n)
  );

  clock_gate u_strip_gate (
    .clk         (strip_root_clk),
    .enable      (strip_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (strip_gated_clk)
  );

  // core reset
  core_reset_ctrl u_core_reset_ctrl (
    .clk          (core_clk),
    .rst_core_n   (rst_core_n),
    .test_mode    (test_mode),
    .quiet        (core_quiet),
    .link_held    (link_held),
    .stop         (core_stop),
    .core_rst_n   (core_rst_n)
  );

  // shared unit clock gates
  clock_gate u_mesh_gate (
    .clk         (core_clk),
    .enable      (mesh_busy || (|beam_clock_enable) || bist_busy),
    .test_enable (test_mode),
    .gated_clk   (mesh_clk)
  );

  clock_gate u_residue_gate (
    .clk         (core_clk),
    .enable      (residue_busy || (|beam_clock_enable) || bist_busy),
    .test_enable (test_mode),
    .gated_clk   (residue_clk)
  );

  clock_gate u_mbist_gate (
    .clk         (core_clk),
    .enable      (bist_active),
    .test_enable (test_mode),
    .gated_clk   (mbist_clk)
  );

  // register file
  reg_file u_reg_file (
    .clk           (reg_clk),
    .rst_n         (reg_rst_n),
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
    .run           (run),
    .line_start    (line_start),
    .sweep_active  (sweep_active),
    .sweep_done    (sweep_done),
    .link_ready    (link_ready),
    .strip_error   (strip_error),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_fail     (bist_fail),
    .bist_cycles   (bist_cycles),
    .mesh_request  (mesh_request),
    .mesh_write    (mesh_write),
    .mesh_row      (mesh_row),
    .mesh_column   (mesh_column),
    .mesh_wdata    (mesh_wdata),
    .mesh_ack      (mesh_ack),
    .mesh_rdata    (mesh_rdata),
    .core_stop     (core_stop),
    .core_quiet    (core_quiet)
  );

  // strip side of the buffer link
  strip_fill #(
    .BEAMS (BEAMS)
  ) u_strip_fill (
    .clk           (strip_root_clk),
    .gated_clk     (strip_gated_clk),
    .rst_n         (strip_rst_n),
    .clock_enable  (strip_clock_enable),
    .strip_valid   (strip_valid),
    .strip_ready   (strip_ready),
    .strip_data    (strip_data),
    .strip_beam    (strip_beam),
    .strip_last    (strip_last),
    .write         (strip_write),
    .write_addr    (strip_write_addr),
    .write_data    (strip_write_data),
    .full          (full),
    .free          (free),
    .link_hold     (link_hold),
    .link_held     (link_held),
    .error_request (error_request),
    .error_ack     (strip_error)
  );

  // sweeps
  assign bist_active = bist_start || bist_busy;

  sweep_seq #(
    .BEAMS (BEAMS)
  ) u_sweep_seq (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .run           (run),
    .line_start    (line_start),
    .bist_active   (bist_active),
    .reset_request (core_stop),
    .start         (beam_start),
    .line          (beam_line),
    .half          (beam_half),
    .busy          (beam_busy),
    .clock_enable  (beam_clock_enable),
    .residue_zero  (residue_zero),
    .full          (full),
    .free          (free),
    .link_hold     (link_hold),
    .link_held     (link_held),
    .link_stopped  (link_stopped),
    .error_request (error_request),
    .strip_error   (strip_error),
    .sweep_active  (sweep_active),
    .sweep_done    (sweep_done),
    .link_ready    (link_ready)
  );

  // beams
  for (genvar b = BEAMS; b < 8; b++) begin : gen_missing_beam
    assign mesh_req[b] = 1'b0;
    assign mesh_req_row[b] = '0;
    assign mesh_req_col[b] = '0;
    assign bist_strip_dout[2 * b] = '0;
    assign bist_strip_dout[2 * b + 1] = '0;
  end

  for (genvar b = 0; b < BEAMS; b++) begin : gen_beam
    logic [63:0] strip_rdata;
    logic        strip_rd;
    logic [7:0]  strip_addr;

    clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (beam_clock_enable[b]),
      .test_enable (test_mode),
      .gated_clk   (beam_clk[b])
    );

    beam #(
      .INDEX (b)
    ) u_beam (
      .clk           (beam_clk[b]),
      .rst_n         (core_rst_n),
      .start         (beam_start[b]),
      .line          (beam_line),
      .half          (beam_half),
      .busy          (beam_busy[b]),
      .mesh_req      (mesh_req[b]),
      .mesh_row      (mesh_req_row[b]),
      .mesh_col      (mesh_req_col[b]),
      .mesh_valid    (mesh_valid[b]),
      .mesh_node0    (mesh_node0),
      .mesh_node1    (mesh_node1),
      .strip_rd      (strip_rd),
      .strip_addr    (strip_addr),
      .strip_rdata   (strip_rdata),
      .res_in        (res_in[b]),
      .res_out       (res_out[b]),
      .res_out_valid (res_out_valid[b]),
      .pix           (lane_pix[b]),
      .pix_valid     (lane_valid[b])
    );

    sram_2p_256x32 u_strip_even (
      .rst_n       (core_rst_n),
      .a_clk       (strip_gated_clk),
      .a_men       (strip_write[b]),
      .a_wen       (strip_write[b]),
      .a_ren       (1'b0),
      .a_addr      (strip_write_addr),
      .a_din       (strip_write_data[31:0]),
      .a_bm        ('1),
      .a_dout      (),
      .b_clk       (beam_clk[b]),
      .b_men       (strip_rd),
      .b_ren       (strip_rd),
      .b_addr      (strip_addr),
      .b_dout      (strip_rdata[31:0]),
      .a_bist_clk  (mbist_clk),
      .a_bist_en   (bist_strip_enable[b]),
      .a_bist_men  (bist_a_men),
      .a_bist_wen  (bist_a_wen),
      .a_bist_ren  (bist_a_ren),
      .a_bist_addr (bist_addr[7:0]),
      .a_bist_din  (bist_din),
      .a_bist_bm   ('1),
      .b_bist_clk  (mbist_clk),
      .b_bist_en   (bist_strip_enable[b]),
      .b_bist_men  (bist_b_men),
      .b_bist_wen  (bist_b_wen),
      .b_bist_ren  (bist_b_ren),
      .b_bist_addr (bist_addr[7:0]),
      .b_bist_din  (bist_din),
      .b_bist_bm   ('1)
    );

    sram_2p_256x32 u_strip_odd (
      .rst_n       (core_rst_n),
      .a_clk       (strip_gated_clk),
      .a_men       (strip_write[b]),
      .a_wen       (strip_write[b]),
      .a_ren       (1'b0),
      .a_addr      (strip_write_addr),
      .a_din       (strip_write_data[63:32]),
      .a_bm        ('1),
      .a_dout      (),
      .b_clk       (beam_clk[b]),
      .b_men       (strip_rd),
      .b_ren       (strip_rd),
      .b_addr      (strip_addr),
      .b_dout      (strip_rdata[63:32]),
      .a_bist_clk  (mbist_clk),
      .a_bist_en   (bist_strip_enable[b]),
      .a_bist_men  (bist_a_men),
      .a_bist_wen  (bist_a_wen),
      .a_bist_ren  (bist_a_ren),
      .a_bist_addr (bist_addr[7:0]),
      .a_bist_din  (bist_din),
      .a_bist_bm   ('1),
      .b_bist_clk  (mbist_clk),
      .b_bist_en   (bist_strip_enable[b]),
      .b_bist_men  (bist_b_men),
      .b_bist_wen  (bist_b_wen),
      .b_bist_ren  (bist_b_ren),
      .b_bist_addr (bist_addr[7:0]),
      .b_bist_din  (bist_din),
      .b_bist_bm   ('1)
    );

    assign bist_strip_dout[2 * b] = strip_rdata[31:0];
    assign bist_strip_dout[2 * b + 1] = strip_rdata[63:32];

    // beam 0 takes beam 7's residues of the last sweep from the residue store
    if (b == 0) begin : gen_first
      assign res_in[b] = residue_in;
    end else begin : gen_link
      residue_link u_link (
        .clk           (beam_clk[b]),
        .rst_n         (core_rst_n),
        .res_out       (res_out[b - 1]),
        .res_out_valid (res_out_valid[b - 1]),
        .res_in        (res_in[b])
      );
    end
  end

  // mesh and residues
  mesh_store u_mesh_store (
    .clk          (mesh_clk),
    .rst_n        (core_rst_n),
    .beam_request (mesh_req),
    .beam_row     (mesh_req_row),
    .beam_column  (mesh_req_col),
    .beam_valid   (mesh_valid),
    .node0        (mesh_node0),
    .node1        (mesh_node1),
    .port_request (mesh_request),
    .port_write   (mesh_write),
    .port_row     (mesh_row),
    .port_column  (mesh_column),
    .port_wdata   (mesh_wdata),
    .port_ack     (mesh_ack),
    .port_rdata   (mesh_rdata),
    .busy         (mesh_busy),
    .bist_enable  (bist_mesh_enable),
    .bist_men     (bist_mesh_men),
    .bist_wen     (bist_mesh_wen),
    .bist_ren     (bist_mesh_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_dout    (bist_mesh_dout)
  );

  residue_store u_residue_store (
    .clk           (residue_clk),
    .rst_n         (core_rst_n),
    .start         (beam_start[0]),
    .first         (residue_zero),
    .res_in        (residue_in),
    .res_out       (res_out[BEAMS - 1]),
    .res_out_valid (res_out_valid[BEAMS - 1]),
    .busy          (residue_busy),
    .bist_enable   (bist_residue_enable),
    .bist_a_men    (bist_a_men),
    .bist_a_wen    (bist_a_wen),
    .bist_a_ren    (bist_a_ren),
    .bist_b_men    (bist_b_men),
    .bist_b_wen    (bist_b_wen),
    .bist_b_ren    (bist_b_ren),
    .bist_addr     (bist_addr[7:0]),
    .bist_din      (bist_din),
    .bist_dout_a   (bist_residue_dout_a),
    .bist_dout_b   (bist_residue_dout_b)
  );

  // memory test
  mbist #(
    .BEAMS (BEAMS)
  ) u_mbist (
    .clk            (mbist_clk),
    .rst_n          (core_rst_n),
    .start          (bist_start),
    .link_held      (link_stopped),
    .sweep_active   (sweep_active),
    .busy           (bist_busy),
    .fail           (bist_fail),
    .cycles         (bist_cycles),
    .strip_enable   (bist_strip_enable),
    .residue_enable (bist_residue_enable),
    .mesh_enable    (bist_mesh_enable),
    .addr           (bist_addr),
    .din            (bist_din),
    .a_men          (bist_a_men),
    .a_wen          (bist_a_wen),
    .a_ren          (bist_a_ren),
    .b_men          (bist_b_men),
    .b_wen          (bist_b_wen),
    .b_ren          (bist_b_ren),
    .mesh_men       (bist_mesh_men),
    .mesh_wen       (bist_mesh_wen),
    .mesh_ren       (bist_mesh_ren),
    .strip_dout     (bist_strip_dout),
    .residue_dout_a (bist_residue_dout_a),
    .residue_dout_b (bist_residue_dout_b),
    .mesh_dout      (bist_mesh_dout)
  );

  // lanes
  out_format #(
    .BEAMS (BEAMS)
  ) u_out_format (
    .clk             (beam_clk),
    .rst_n           (core_rst_n),
    .lane_pix        (lane_pix),
    .lane_valid      (lane_valid),
    .pix_data        (pix_data),
    .pix_valid       (pix_valid),
    .pix_sweep_start (pix_sweep_start)
  );

endmodule

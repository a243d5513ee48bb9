module mesh_store (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       beam_request,
  input  logic [7:0][6:0]  beam_row,
  input  logic [7:0][5:0]  beam_column,
  output logic [7:0]       beam_valid,
  output logic [15:0]      node0,
  output logic [15:0]      node1,

  input  logic             port_request,
  input  logic             port_write,
  input  logic [6:0]       port_row,
  input  logic [5:0]       port_column,
  input  logic [15:0]      port_wdata,
  output logic             port_ack,
  output logic [15:0]      port_rdata,

  output logic             busy,

  input  logic             bist_enable,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [8:0]       bist_addr,
  input  logic [31:0]      bist_din,
  output logic [3:0][31:0] bist_dout
);

  typedef struct packed {
    logic       valid;
    logic [2:0] beam;
    logic [1:0] sram;
    logic       half0;
    logic       half1;
  } beam_read_t;

  logic [2:0]       request_beam;
  logic [6:0]       request_row;
  logic [5:0]       request_column;

  logic             lookahead_valid;
  logic [2:0]       lookahead_beam;
  logic [6:0]       lookahead_row;
  logic [5:0]       lookahead_column;
  logic [3:0]       lookahead_mask;
  logic [1:0]       lookahead_sram0;
  logic [1:0]       lookahead_sram1;
  logic [9:0]       lookahead_node0;
  logic [9:0]       lookahead_node1;

  logic [3:0]       men;
  logic [3:0]       wen;
  logic [3:0]       ren;
  logic [3:0][8:0]  addr;
  logic [15:0]      din;
  logic             din_high;
  logic [1:0][3:0]  read_history;
  logic [3:0]       capture;
  logic [3:0]       read_edge;
  logic [3:0]       read_middle;
  logic [3:0][31:0] dout;

  beam_read_t [3:0] beam_read;

  logic [1:0]       port_sram;
  logic [9:0]       port_node;
  logic             port_issued;
  logic             port_go;
  logic [3:0]       port_stage;
  logic             port_stage_write;

  // incoming request, one beam at a time
  always_comb begin
    request_beam = '0;
    request_row = '0;
    request_column = '0;
    for (int b = 0; b < 8; b++) begin
      if (beam_request[b]) begin
        request_beam = request_beam | 3'(b);
        request_row = request_row | beam_row[b];
        request_column = request_column | beam_column[b];
      end
    end
  end

  // lookahead, two cycles before the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookahead_valid <= 1'b0;
      lookahead_beam <= '0;
      lookahead_row <= '0;
      lookahead_column <= '0;
    end else begin
      lookahead_valid <= |beam_request;
      lookahead_beam <= request_beam;
      lookahead_row <= request_row;
      lookahead_column <= request_column;
    end
  end

  // row r in SRAM r mod 4, node (r >> 2) * 33 + c
  assign lookahead_sram0 = lookahead_row[1:0];
  assign lookahead_sram1 = lookahead_row[1:0] + 2'd1;
  assign lookahead_mask = lookahead_valid ? (4'd1 << lookahead_sram0) | (4'd1 << lookahead_sram1) : 4'd0;
  assign lookahead_node0 = {lookahead_row[6:2], 5'd0} + 10'(lookahead_row[6:2]) + 10'(lookahead_column);
  assign lookahead_node1 = lookahead_node0 + ((lookahead_row[1:0] == 2'd3) ? 10'd33 : 10'd0);

  // register port, slotted where no beam read can be delayed and no middle edge is hit
  // the incoming request is not decoded, which costs no slot because beam requests are two cycles apart
  assign port_sram = port_row[1:0];
  assign port_node = {port_row[6:2], 5'd0} + 10'(port_row[6:2]) + 10'(port_column);
  assign port_go = port_request && !port_ack && !port_issued && !men[port_sram] && !lookahead_mask[port_sram] && !(|beam_request);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_issued <= 1'b0;
      port_stage <= '0;
      port_stage_write <= 1'b0;
    end else begin
      port_stage <= {port_stage[2:0], port_go};
      if (port_go) begin
        port_issued <= 1'b1;
        port_stage_write <= port_write;
      end else if (!port_request) begin
        port_issued <= 1'b0;
      end
    end
  end

  // a write is acknowledged at its SRAM edge, a read once the capture has been selected
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ack <= 1'b0;
      port_rdata <= '0;
    end else if (!port_request) begin
      port_ack <= 1'b0;
    end else if (port_stage[0] && port_stage_write) begin
      port_ack <= 1'b1;
    end else if (port_stage[3] && !port_stage_write) begin
      port_ack <= 1'b1;
      port_rdata <= port_node[0] ? dout[port_sram][31:16] : dout[port_sram][15:0];
    end
  end

  // macro inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men <= '0;
      wen <= '0;
      ren <= '0;
      addr <= '0;
      din <= '0;
      din_high <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        men[s] <= 1'b0;
        wen[s] <= 1'b0;
        ren[s] <= 1'b0;
        if (lookahead_valid && 2'(s) == lookahead_sram0) begin
          men[s] <= 1'b1;
          ren[s] <= 1'b1;
          addr[s] <= lookahead_node0[9:1];
        end else if (lookahead_valid && 2'(s) == lookahead_sram1) begin
          men[s] <= 1'b1;
          ren[s] <= 1'b1;
          addr[s] <= lookahead_node1[9:1];
        end else if (port_go && 2'(s) == port_sram) begin
          men[s] <= 1'b1;
          wen[s] <= port_write;
          ren[s] <= !port_write;
          addr[s] <= port_node[9:1];
        end
      end
      if (port_go) begin
        din <= port_wdata;
        din_high <= port_node[0];
      end
    end
  end

  // capture at the second edge after each read edge, function or bist
  assign read_edge = bist_enable ? {4{bist_men && bist_ren}} : men & ren;
  assign read_middle = bist_enable ? {4{bist_men && (bist_wen || bist_ren)}} : men & (wen | ren);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_read <= '0;
      read_history <= '0;
    end else begin
      beam_read[0].valid <= lookahead_valid;
      beam_read[0].beam <= lookahead_beam;
      beam_read[0].sram <= lookahead_sram0;
      beam_read[0].half0 <= lookahead_node0[0];
      beam_read[0].half1 <= lookahead_node1[0];
      beam_read[3:1] <= beam_read[2:0];
      read_history <= {read_history[0], read_edge};
    end
  end

  assign capture = read_history[1];

  for (genvar s = 0; s < 4; s++) begin : gen_sram
    sram_1p_512x32 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .men       (men[s]),
      .wen       (wen[s]),
      .ren       (ren[s]),
      .addr      (addr[s]),
      .din       ({din, din}),
      .bm        (din_high ? 32'hffff_0000 : 32'h0000_ffff),
      .capture   (capture[s]),
      .dout      (dout[s]),
      .bist_clk  (clk),
      .bist_en   (bist_enable),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .bist_bm   ('1)
    );
  end

  assign bist_dout = dout;

  // beam answer, MESH_LAT cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_valid <= '0;
      node0 <= '0;
      node1 <= '0;
    end else begin
      beam_valid <= beam_read[3].valid ? 8'(1) << beam_read[3].beam : 8'd0;
      if (beam_read[3].valid) begin
        node0 <= beam_read[3].half0 ? dout[beam_read[3].sram][31:16] : dout[beam_read[3].sram][15:0];
        node1 <= beam_read[3].half1 ? dout[beam_read[3].sram + 2'd1][31:16] : dout[beam_read[3].sram + 2'd1][15:0];
      end
    end
  end

  assign busy = lookahead_valid || (|men) || (|read_history) || beam_read[0].valid || beam_read[1].valid || beam_read[2].valid || beam_read[3].valid || (|beam_valid) || port_request || port_ack || port_issued || (|port_stage);

  // timing checks of the two-cycle read
  for (genvar s = 0; s < 4; s++) begin : gen_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read_edge[s] |=> !read_middle[s]);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) capture[s] |-> !$past(read_middle[s]));
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(beam_request));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (|beam_request) |=> !(|beam_request));

endmodule

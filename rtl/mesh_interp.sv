module mesh_interp
  import spot_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [14:0] line,
  input  logic [11:0] cycle,
  output logic        mesh_req,
  output logic [6:0]  mesh_row,
  output logic [5:0]  mesh_col,
  input  logic        mesh_valid,
  input  logic [15:0] mesh_node0,
  input  logic [15:0] mesh_node1,
  output logic        prime,
  output logic [2:0]  first_word,
  output logic        position_valid,
  output logic [27:0] position,
  output logic [31:0] fraction
);

  // schedule in cycles after start
  // LOAD comes one cycle later than the second column allows, so that both
  // priming reads of the bit window have landed before group 0.
  localparam int FIRST_REQUEST = 2;
  localparam int SECOND_REQUEST = 4;
  localparam int REQUEST_PHASE = 40;
  localparam int FIRST_COLUMN = FIRST_REQUEST + MESH_LAT + 3;
  localparam int LOAD = FIRST_COLUMN + 3;
  localparam int LAST = LOAD + GROUPS;

  logic [6:0] row;
  logic [7:0] fy;
  logic [5:0] column_count;
  logic       start_request;
  logic       cell_request;

  logic        node_valid;
  logic [15:0] node0;
  logic [15:0] node1;

  logic               difference_valid;
  logic signed [16:0] difference;
  logic signed [15:0] base;
  logic signed [25:0] scaled_base;
  logic signed [25:0] product;
  logic signed [25:0] column_sum;
  logic [16:0]        column_value;

  logic [16:0] column_new;
  logic [16:0] column_old;
  logic [16:0] slope;
  logic        boundary;

  logic [16:0] step;
  logic        accumulate;
  logic [22:0] accumulator;
  logic [22:0] offset1;
  logic [22:0] offset2;
  logic [22:0] offset3;
  logic [14:0] point0;
  logic [14:0] point1;
  logic [14:0] point2;
  logic [14:0] point3;

  // mesh row and row fraction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
      fy <= '0;
    end else if (start) begin
      if (line[14:8] > 7'd122) begin
        row <= 7'd122;
        fy <= 8'd255;
      end else begin
        row <= line[14:8];
        fy <= line[7:0];
      end
    end
  end

  // column requests
  assign start_request = (cycle == 12'(FIRST_REQUEST - 1)) || (cycle == 12'(SECOND_REQUEST - 1));
  assign cell_request = (cycle[5:0] == 6'(REQUEST_PHASE - 1)) && (column_count >= 6'd2) && (column_count < 6'(MESH_COLUMNS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mesh_req <= 1'b0;
      column_count <= '0;
    end else begin
      mesh_req <= start_request || cell_request;
      if (start) begin
        column_count <= '0;
      end else if (mesh_req) begin
        column_count <= column_count + 6'd1;
      end
    end
  end

  assign mesh_row = mesh_req ? row : '0;
  assign mesh_col = mesh_req ? column_count : '0;

  // node capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
      node0 <= '0;
      node1 <= '0;
    end else begin
      node_valid <= mesh_valid;
      if (mesh_valid) begin
        node0 <= mesh_node0;
        node1 <= mesh_node1;
      end
    end
  end

  // row difference
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      difference <= '0;
      base <= '0;
    end else begin
      difference_valid <= node_valid;
      if (node_valid) begin
        difference <= {node1[15], node1} - {node0[15], node0};
        base <= node0;
      end
    end
  end

  // column value
  assign scaled_base = {{2{base[15]}}, base, 8'd0};
  assign product = $signed({1'b0, fy}) * difference;
  assign column_sum = scaled_base + product;
  assign column_value = 17'(column_sum >>> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_new <= '0;
      column_old <= '0;
    end else if (difference_valid) begin
      column_new <= column_value;
      column_old <= column_new;
    end
  end

  // first window word from column 0
  assign prime = cycle == 12'(FIRST_COLUMN);
  assign first_word = column_new[16:14];

  // cell step
  // The step is the slope plus 65536, the advance per pixel in 1/65536 pixel.
  // It lies in 1 to 131071, so inverting bit 16 of the slope adds 65536.
  assign slope = column_new - column_old;
  assign boundary = (cycle[5:0] == 6'(LOAD % 64)) && (cycle < 12'(LAST));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (boundary) begin
      step <= {~slope[16], slope[15:0]};
    end
  end

  // position accumulator
  // Only 65536 x + D modulo 2^23 is kept, which gives the position modulo
  // 128 pixels and its fraction. The bit window counts whole words itself.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate <= 1'b0;
      accumulator <= '0;
    end else if (cycle == 12'(LOAD)) begin
      accumulate <= 1'b1;
      accumulator <= {column_old[14:0], 8'd0};
    end else if (accumulate) begin
      if (cycle == 12'(LAST)) begin
        accumulate <= 1'b0;
      end
      accumulator <= accumulator + {4'd0, step, 2'd0};
    end
  end

  assign offset1 = accumulator + {6'd0, step};
  assign offset2 = accumulator + {5'd0, step, 1'b0};
  assign offset3 = accumulator + {6'd0, step} + {5'd0, step, 1'b0};

  // positions of the four pixels
  assign point0 = 15'(accumulator >> 8);
  assign point1 = 15'(offset1 >> 8);
  assign point2 = 15'(offset2 >> 8);
  assign point3 = 15'(offset3 >> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
      position <= '0;
      fraction <= '0;
    end else begin
      position_valid <= accumulate;
      if (accumulate) begin
        position <= {point3[14:8], point2[14:8], point1[14:8], point0[14:8]};
        fraction <= {point3[7:0], point2[7:0], point1[7:0], point0[7:0]};
      end
    end
  end

endmodule

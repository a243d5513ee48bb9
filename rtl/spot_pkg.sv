package spot_pkg;

  localparam int LINE_PIXELS = 8192;
  localparam int GROUPS = 2048;
  localparam int MESH_COLUMNS = 33;
  localparam int MESH_ROWS = 124;

  // mesh_valid is high MESH_LAT cycles after the cycle in which mesh_req is high
  localparam int MESH_LAT = 6;

  // the loop register holds group g in cycle LOOP_LAT + g after the start cycle
  localparam int LOOP_LAT = 18;

  // pix carries group g in cycle PIX_LAT + g after the start cycle
  localparam int PIX_LAT = 18;

endpackage

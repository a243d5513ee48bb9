module mbist #(
  parameter int BEAMS = 8
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic              link_held,
  input  logic              sweep_active,
  output logic              busy,
  output logic [23:0]       fail,
  output logic [15:0]       cycles,

  output logic [7:0]        strip_enable,
  output logic              residue_enable,
  output logic              mesh_enable,
  output logic [8:0]        addr,
  output logic [31:0]       din,
  output logic              a_men,
  output logic              a_wen,
  output logic              a_ren,
  output logic              b_men,
  output logic              b_wen,
  output logic              b_ren,
  output logic              mesh_men,
  output logic              mesh_wen,
  output logic              mesh_ren,

  input  logic [15:0][31:0] strip_dout,
  input  logic [3:0][31:0]  residue_dout_a,
  input  logic [3:0][31:0]  residue_dout_b,
  input  logic [3:0][31:0]  mesh_dout
);

  typedef enum logic [2:0] {
    IDLE,
    LINK,
    OPEN,
    MARCH,
    CLOSE
  } state_t;

  localparam logic [7:0] BEAM_MASK = 8'((1 << BEAMS) - 1);
  localparam logic [1:0] LAST_GROUP = 2'd2;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t     state;
  logic [1:0] group;
  logic [2:0] element;
  logic       step;
  logic [8:0] address;
  logic       gap;
  logic [2:0] pause;
  logic       data;

  logic       combined;
  logic       descending;
  logic       two_ops;
  logic       operate;
  logic       write;
  logic       element_end;
  logic [8:0] top_address;
  logic       residue_here;

  logic [1:0] check_b;
  logic [1:0] check_a;
  logic [2:0] check_mesh;
  logic [2:0] expected;

  // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
  assign combined = group == LAST_GROUP;
  assign descending = element >= 3'd3;
  assign two_ops = element != 3'd0 && element != LAST_ELEMENT;
  assign top_address = combined ? 9'd511 : 9'd255;
  assign operate = state == MARCH && !(combined && gap);
  assign write = element == 3'd0 || step;
  assign element_end = (!two_ops || step) && address == (descending ? 9'd0 : top_address);
  assign residue_here = !address[8];

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      cycles <= '0;
      group <= '0;
      element <= '0;
      step <= 1'b0;
      address <= '0;
      gap <= 1'b0;
      pause <= '0;
    end else begin
      if (busy) begin
        cycles <= cycles + 16'd1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= LINK;
            busy <= 1'b1;
            cycles <= '0;
            group <= '0;
          end
        end

        // wait long enough for the hold to reach the strip side before trusting link_held
        LINK: begin
          pause <= '0;
          if (|cycles[15:5] && link_held && !sweep_active) begin
            state <= OPEN;
          end
        end

        OPEN: begin
          pause <= pause + 3'd1;
          element <= '0;
          step <= 1'b0;
          address <= '0;
          gap <= 1'b0;
          if (pause == 3'd3) begin
            state <= MARCH;
          end
        end

        MARCH: begin
          pause <= '0;
          if (combined) begin
            gap <= !gap;
          end
          if (operate) begin
            if (two_ops && !step) begin
              step <= 1'b1;
            end else begin
              step <= 1'b0;
              if (element_end) begin
                element <= element + 3'd1;
                address <= (element >= 3'd2) ? top_address : 9'd0;
                if (element == LAST_ELEMENT) begin
                  state <= CLOSE;
                end
              end else if (descending) begin
                address <= address - 9'd1;
              end else begin
                address <= address + 9'd1;
              end
            end
          end
        end

        CLOSE: begin
          pause <= pause + 3'd1;
          if (pause == 3'd5) begin
            pause <= '0;
            if (combined) begin
              state <= IDLE;
              busy <= 1'b0;
            end else begin
              state <= OPEN;
              group <= group + 2'd1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // bist enables change with two quiet cycles on either side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_enable <= '0;
      residue_enable <= 1'b0;
      mesh_enable <= 1'b0;
    end else if (state == OPEN && pause == 3'd1) begin
      strip_enable <= (group == 2'd0) ? BEAM_MASK & 8'h0f : (group == 2'd1) ? BEAM_MASK & 8'hf0 : 8'h00;
      residue_enable <= combined;
      mesh_enable <= combined;
    end else if (state == CLOSE && pause == 3'd3) begin
      strip_enable <= '0;
      residue_enable <= 1'b0;
      mesh_enable <= 1'b0;
    end
  end

  // strip: w0 on port A, later writes and reads on port B
  // residue: writes on port A, reads on B going up and on A going down
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr <= '0;
      data <= 1'b0;
      a_men <= 1'b0;
      a_wen <= 1'b0;
      a_ren <= 1'b0;
      b_men <= 1'b0;
      b_wen <= 1'b0;
      b_ren <= 1'b0;
      mesh_men <= 1'b0;
      mesh_wen <= 1'b0;
      mesh_ren <= 1'b0;
    end else begin
      addr <= address;
      data <= write ? element[0] : !element[0];
      a_wen <= write;
      a_ren <= !write;
      b_wen <= write;
      b_ren <= !write;
      mesh_wen <= write;
      mesh_ren <= !write;
      if (combined) begin
        a_men <= operate && residue_here && (write || descending);
        b_men <= operate && residue_here && !write && !descending;
        mesh_men <= operate;
      end else begin
        a_men <= operate && element == 3'd0;
        b_men <= operate && element != 3'd0;
        mesh_men <= 1'b0;
      end
    end
  end

  assign din = {32{data}};

  // compare two cycles after a two-port read and three after a mesh read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_b <= '0;
      check_a <= '0;
      check_mesh <= '0;
      expected <= '0;
    end else begin
      check_b <= {check_b[0], b_men && b_ren};
      check_a <= {check_a[0], a_men && a_ren && residue_enable};
      check_mesh <= {check_mesh[1:0], mesh_men && mesh_ren};
      expected <= {expected[1:0], data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (state == IDLE && start) begin
      fail <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (check_b[1] && strip_enable[i / 2] && strip_dout[i] != {32{expected[1]}}) begin
          fail[i] <= 1'b1;
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (residue_enable && check_b[1] && residue_dout_b[i] != {32{expected[1]}}) begin
          fail[16 + i] <= 1'b1;
        end
        if (check_a[1] && residue_dout_a[i] != {32{expected[1]}}) begin
          fail[16 + i] <= 1'b1;
        end
        if (check_mesh[2] && mesh_dout[i] != {32{expected[2]}}) begin
          fail[20 + i] <= 1'b1;
        end
      end
    end
  end

endmodule

module residue_store
  import spot_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic             first,
  output logic [15:0]      res_in,

  input  logic [15:0]      res_out,
  input  logic             res_out_valid,

  output logic             busy,

  input  logic             bist_enable,
  input  logic             bist_a_men,
  input  logic             bist_a_wen,
  input  logic             bist_a_ren,
  input  logic             bist_b_men,
  input  logic             bist_b_wen,
  input  logic             bist_b_ren,
  input  logic [7:0]       bist_addr,
  input  logic [31:0]      bist_din,
  output logic [3:0][31:0] bist_dout_a,
  output logic [3:0][31:0] bist_dout_b
);

  // word w = g >> 1 is read at position 2 w and group g leaves the output register at position g + 3,
  // where position 0 is cycle LOOP_LAT - 6 after start
  localparam int LEAD = LOOP_LAT - 6;
  localparam int LAST_POSITION = 2049;

  logic signed [12:0] position;
  logic signed [12:0] next_position;
  logic               running;
  logic               next_running;
  logic               zero;
  logic               next_zero;
  logic               read_next;
  logic               select;

  logic [10:0]        write_group;
  logic [15:0]        write_low;
  logic [15:0]        write_high;
  logic [3:0]         a_men;
  logic [7:0]         a_addr;
  logic [3:0]         b_men;
  logic [7:0]         b_addr;
  logic [3:0][31:0]   b_dout;
  logic [1:0]         select_sram;

  // write side, beam 7's groups paired into words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_group <= '0;
      write_low <= '0;
      write_high <= '0;
      a_men <= '0;
      a_addr <= '0;
    end else begin
      a_men <= '0;
      if (res_out_valid) begin
        write_group <= write_group + 11'd1;
        if (!write_group[0]) begin
          write_low <= res_out;
        end else begin
          write_high <= res_out;
          a_men[write_group[2:1]] <= 1'b1;
          a_addr <= write_group[10:3];
        end
      end else begin
        write_group <= '0;
      end
    end
  end

  // read side, one word every second cycle for beam 0
  assign next_position = start ? 13'(1 - LEAD) : position + 13'sd1;
  assign next_running = start || (running && position != 13'(LAST_POSITION));
  assign next_zero = start ? first : zero;
  assign read_next = next_running && !next_zero && next_position >= 0 && next_position < 13'sd2048 && !next_position[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      running <= 1'b0;
      zero <= 1'b1;
      b_men <= '0;
      b_addr <= '0;
    end else begin
      position <= next_position;
      running <= next_running;
      zero <= next_zero;
      b_men <= '0;
      if (read_next) begin
        b_men[next_position[2:1]] <= 1'b1;
        b_addr <= next_position[10:3];
      end
    end
  end

  assign select = running && !zero && position >= 13'sd2 && position <= 13'(LAST_POSITION);
  assign select_sram = position[2:1] - 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_in <= '0;
    end else if (select) begin
      res_in <= position[0] ? b_dout[select_sram][31:16] : b_dout[select_sram][15:0];
    end else begin
      res_in <= '0;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : gen_sram
    sram_2p_256x32 #(
      .CAPTURE_A (1'b1)
    ) u_sram (
      .rst_n       (rst_n),
      .a_clk       (clk),
      .a_men       (a_men[s]),
      .a_wen       (a_men[s]),
      .a_ren       (1'b0),
      .a_addr      (a_addr),
      .a_din       ({write_high, write_low}),
      .a_bm        ('1),
      .a_dout      (bist_dout_a[s]),
      .b_clk       (clk),
      .b_men       (b_men[s]),
      .b_ren       (b_men[s]),
      .b_addr      (b_addr),
      .b_dout      (b_dout[s]),
      .a_bist_clk  (clk),
      .a_bist_en   (bist_enable),
      .a_bist_men  (bist_a_men),
      .a_bist_wen  (bist_a_wen),
      .a_bist_ren  (bist_a_ren),
      .a_bist_addr (bist_addr),
      .a_bist_din  (bist_din),
      .a_bist_bm   ('1),
      .b_bist_clk  (clk),
      .b_bist_en   (bist_enable),
      .b_bist_men  (bist_b_men),
      .b_bist_wen  (bist_b_wen),
      .b_bist_ren  (bist_b_ren),
      .b_bist_addr (bist_addr),
      .b_bist_din  (bist_din),
      .b_bist_bm   ('1)
    );
  end

  assign bist_dout_b = b_dout;

  assign busy = running || res_out_valid || (|a_men);

  // the first word is read in cycle LOOP_LAT - 6, which must come after the start cycle
  assert property (@(posedge clk) LEAD >= 1);

endmodule

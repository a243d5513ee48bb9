module bit_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        half,
  input  logic        prime,
  input  logic [2:0]  first_word,
  input  logic        position_valid,
  input  logic [27:0] position,
  output logic        strip_rd,
  output logic [7:0]  strip_addr,
  input  logic [63:0] strip_rdata,
  output logic [3:0]  bits
);

  logic         line_half;
  logic [127:0] window;
  logic         parity;
  logic         priming;
  logic [8:0]   fetch_word;
  logic [8:0]   issue_word;
  logic         issue;
  logic         in_line;
  logic         advance;
  logic [1:0]   read_pending;
  logic [1:0]   read_parity;

  // fetch schedule
  assign advance = position_valid && (position[6] != parity);
  assign issue = prime || priming || advance;
  assign issue_word = prime ? {{6{first_word[2]}}, first_word} : fetch_word;
  assign in_line = issue_word[8:7] == 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_half <= 1'b0;
      parity <= 1'b0;
      priming <= 1'b0;
      fetch_word <= '0;
    end else begin
      if (start) begin
        line_half <= half;
      end
      priming <= prime;
      if (prime) begin
        parity <= first_word[0];
      end else if (advance) begin
        parity <= ~parity;
      end
      if (issue) begin
        fetch_word <= issue_word + 9'd1;
      end
    end
  end

  // reads, data two cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_rd <= 1'b0;
      strip_addr <= '0;
      read_pending <= '0;
      read_parity <= '0;
    end else begin
      strip_rd <= issue && in_line;
      if (issue && in_line) begin
        strip_addr <= {line_half, issue_word[6:0]};
      end
      read_pending <= {read_pending[0], strip_rd};
      read_parity <= {read_parity[0], strip_addr[0]};
    end
  end

  // window slots
  // Word w of the line sits in slot w[0], so the position modulo 128 indexes
  // the window directly. Words outside 0 to 127 are cleared instead of read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      if (issue && !in_line) begin
        if (issue_word[0]) begin
          window[127:64] <= '0;
        end else begin
          window[63:0] <= '0;
        end
      end
      if (read_pending[1]) begin
        if (read_parity[1]) begin
          window[127:64] <= strip_rdata;
        end else begin
          window[63:0] <= strip_rdata;
        end
      end
    end
  end

  // bit select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        bits[k] <= window[position[7*k+:7]];
      end
    end
  end

  // a word lasts at least 7 groups, so no read is in flight when the next word starts
  no_overlap: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) advance |-> !(strip_rd || read_pending[0] || read_pending[1]));

endmodule

module sfa_chest_smooth (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [16:0] in_i,
  input  logic [16:0] in_q,
  input  logic        in_last,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [16:0] out_i,
  output logic [16:0] out_q,
  output logic        out_last
);

  logic        have;
  logic        flush;
  logic [16:0] prev_i;
  logic [16:0] prev_q;
  logic [16:0] cur_i;
  logic [16:0] cur_q;
  logic        out_free;
  logic        take;
  logic        emit;
  logic [16:0] next_i;
  logic [16:0] next_q;
  logic [19:0] sum_i;
  logic [19:0] sum_q;

  assign out_free = !out_valid || out_ready;
  assign in_ready = out_free && !flush;
  assign take = in_valid && in_ready;
  assign emit = (take && have) || (flush && out_free);

  // h(M) = h(M-1) on the flush step after the last input
  assign next_i = flush ? cur_i : in_i;
  assign next_q = flush ? cur_q : in_q;

  // g(n) = rnd(h(n-1) + 2 h(n) + h(n+1), 2)
  assign sum_i = {{3{prev_i[16]}}, prev_i} + {{2{cur_i[16]}}, cur_i, 1'b0} + {{3{next_i[16]}}, next_i} + 20'd2;
  assign sum_q = {{3{prev_q[16]}}, prev_q} + {{2{cur_q[16]}}, cur_q, 1'b0} + {{3{next_q[16]}}, next_q} + 20'd2;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      have <= 1'b0;
      flush <= 1'b0;
    end else if (take) begin
      have <= 1'b1;
      flush <= in_last;
    end else if (flush && out_free) begin
      have <= 1'b0;
      flush <= 1'b0;
    end
  end

  // h(-1) = h(0): the first input fills both taps
  always_ff @(posedge clk) begin
    if (take) begin
      prev_i <= have ? cur_i : in_i;
      prev_q <= have ? cur_q : in_q;
      cur_i <= in_i;
      cur_q <= in_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_valid <= 1'b0;
    end else if (emit) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      out_i <= 17'(sum_i >> 2);
      out_q <= 17'(sum_q >> 2);
      out_last <= flush;
    end
  end

endmodule

module sfa_chest_divider (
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
  output logic [46:0] out_f,
  output logic [16:0] out_i,
  output logic [16:0] out_q,
  output logic        out_last
);

  localparam logic [4:0] STEP_TRIPLE = 5'd0;
  localparam logic [4:0] STEP_FIRST = 5'd1;
  localparam logic [4:0] STEP_FINISH = 5'd25;

  // squaring stage
  logic        square_busy;
  logic        square_done;
  logic [4:0]  square_step;
  logic [16:0] square_i;
  logic [16:0] square_q;
  logic        square_last;
  logic [16:0] magnitude_i;
  logic [16:0] magnitude_q;
  logic [16:0] bits_i;
  logic [16:0] bits_q;
  logic [17:0] square_acc;
  logic [16:0] square_low;
  logic [18:0] square_sum;

  // dividing stage
  logic        busy;
  logic [4:0]  step;
  logic [16:0] g_i;
  logic [16:0] g_q;
  logic        g_last;
  logic [31:0] divisor;
  logic [33:0] divisor_triple;
  logic [31:0] remainder;
  logic [46:0] quotient;
  logic [33:0] partial;
  // a kept difference is below d, so its bits 33:32 are always zero
  // verilator lint_off UNUSEDSIGNAL
  logic [34:0] minus_one;
  logic [34:0] minus_two;
  logic [34:0] minus_three;
  // verilator lint_on UNUSEDSIGNAL
  logic        hand_over;

  // d = g_i^2 + g_q^2 by shift and add over the bits of both magnitudes, one bit a cycle
  assign in_ready = !square_busy && !square_done;
  assign square_sum = {1'b0, square_acc} + {2'd0, bits_i[0] ? magnitude_i : 17'd0}
                    + {2'd0, bits_q[0] ? magnitude_q : 17'd0};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      square_busy <= 1'b0;
      square_done <= 1'b0;
      square_step <= '0;
    end else if (in_valid && in_ready) begin
      square_busy <= 1'b1;
      square_step <= '0;
    end else if (square_busy) begin
      square_step <= square_step + 5'd1;
      if (square_step == 5'd16) begin
        square_busy <= 1'b0;
        square_done <= 1'b1;
      end
    end else if (hand_over) begin
      square_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      square_i <= in_i;
      square_q <= in_q;
      square_last <= in_last;
      magnitude_i <= in_i[16] ? 17'd0 - in_i : in_i;
      magnitude_q <= in_q[16] ? 17'd0 - in_q : in_q;
      bits_i <= in_i[16] ? 17'd0 - in_i : in_i;
      bits_q <= in_q[16] ? 17'd0 - in_q : in_q;
      square_acc <= '0;
    end else if (square_busy) begin
      bits_i <= bits_i >> 1;
      bits_q <= bits_q >> 1;
      square_acc <= square_sum[18:1];
      square_low <= {square_sum[0], square_low[16:1]};
    end
  end

  assign hand_over = square_done && !busy;

  always_ff @(posedge clk) begin
    if (hand_over) begin
      g_i <= square_i;
      g_q <= square_q;
      g_last <= square_last;
      divisor <= {square_acc[14:0], square_low};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      busy <= 1'b0;
      step <= '0;
    end else if (hand_over) begin
      busy <= 1'b1;
      step <= STEP_TRIPLE;
    end else if (busy && step != STEP_FINISH) begin
      step <= step + 5'd1;
    end else if (busy && (!out_valid || out_ready)) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && step == STEP_TRIPLE) begin
      divisor_triple <= {2'd0, divisor} + {1'b0, divisor, 1'b0};
    end
  end

  // radix-4 restoring division of 2^46, whose only set bit enters on the first step
  assign partial = {remainder, (step == STEP_FIRST) ? 2'b01 : 2'b00};
  assign minus_one = {1'b0, partial} - {3'd0, divisor};
  assign minus_two = {1'b0, partial} - {2'd0, divisor, 1'b0};
  assign minus_three = {1'b0, partial} - {1'b0, divisor_triple};

  always_ff @(posedge clk) begin
    if (busy && step == STEP_TRIPLE) begin
      remainder <= '0;
      quotient <= '0;
    end else if (busy && step >= STEP_FIRST && step != STEP_FINISH) begin
      if (!minus_three[34]) begin
        remainder <= minus_three[31:0];
        quotient <= {quotient[44:0], 2'd3};
      end else if (!minus_two[34]) begin
        remainder <= minus_two[31:0];
        quotient <= {quotient[44:0], 2'd2};
      end else if (!minus_one[34]) begin
        remainder <= minus_one[31:0];
        quotient <= {quotient[44:0], 2'd1};
      end else begin
        remainder <= partial[31:0];
        quotient <= {quotient[44:0], 2'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_valid <= 1'b0;
    end else if (busy && step == STEP_FINISH && (!out_valid || out_ready)) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // f = 0 when d = 0
  always_ff @(posedge clk) begin
    if (busy && step == STEP_FINISH && (!out_valid || out_ready)) begin
      out_f <= (divisor == 32'd0) ? 47'd0 : quotient;
      out_i <= g_i;
      out_q <= g_q;
      out_last <= g_last;
    end
  end

endmodule

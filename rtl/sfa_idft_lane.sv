module sfa_idft_lane (
  input  logic                clk,
  input  logic [2:0]          in_radix,
  input  logic [4:0][15:0]    in_i,
  input  logic [4:0][15:0]    in_q,
  input  logic                tw_take,
  input  logic                tw_identity,
  input  logic [3:0][16:0]    tw_cosine,
  input  logic [3:0][17:0]    tw_sine_less_cosine,
  input  logic [3:0][17:0]    tw_cosine_plus_sine,
  output logic [4:0][15:0]    out_i,
  output logic [4:0][15:0]    out_q
);

  // butterfly constants rint(16384 cos) and rint(16384 sin) for radices 3 and 5,
  // regrouped exactly: 9159 = (C1 - C2) / 2, -4096 = (C1 + C2) / 2,
  // 5952 = S1 - S2, 9630 = S2, 25212 = S1 + S2
  localparam logic signed [15:0] R3_SIN = 16'sd14189;
  localparam logic signed [15:0] R5_HALF_DIFF = 16'sd9159;
  localparam logic signed [15:0] R5_SIN_DIFF = 16'sd5952;
  localparam logic signed [15:0] R5_SIN_TWO = 16'sd9630;
  localparam logic signed [15:0] R5_SIN_SUM = 16'sd25212;

  // index 0 is the I component and 1 the Q component

  // input
  logic [2:0]         radix_1;
  logic signed [15:0] x [2][5];

  always_ff @(posedge clk) begin
    radix_1 <= in_radix;
    for (int m = 0; m < 5; m++) begin
      x[0][m] <= signed'(in_i[m]);
      x[1][m] <= signed'(in_q[m]);
    end
  end

  // sums and differences of the inputs
  logic [2:0]         radix_2;
  logic signed [15:0] x0_2 [2];
  logic signed [17:0] sum_a [2];
  logic signed [17:0] diff_a [2];
  logic signed [17:0] diff_b [2];
  logic signed [17:0] sum_b [2];
  logic signed [17:0] diff_c [2];

  always_ff @(posedge clk) begin
    radix_2 <= radix_1;
    for (int c = 0; c < 2; c++) begin
      x0_2[c] <= x[c][0];
      case (radix_1)
        3'd5: begin
          sum_a[c] <= 18'(x[c][1]) + 18'(x[c][2]) + 18'(x[c][3]) + 18'(x[c][4]);
          diff_a[c] <= 18'(x[c][1]) - 18'(x[c][2]) - 18'(x[c][3]) + 18'(x[c][4]);
          sum_b[c] <= 18'(x[c][1]) + 18'(x[c][2]) - 18'(x[c][3]) - 18'(x[c][4]);
          diff_b[c] <= 18'(x[c][1]) - 18'(x[c][4]);
          diff_c[c] <= 18'(x[c][2]) - 18'(x[c][3]);
        end
        3'd3: begin
          sum_a[c] <= 18'(x[c][1]) + 18'(x[c][2]);
          diff_a[c] <= 18'sd0;
          sum_b[c] <= 18'(x[c][1]) - 18'(x[c][2]);
          diff_b[c] <= 18'sd0;
          diff_c[c] <= 18'sd0;
        end
        3'd4: begin
          sum_a[c] <= 18'(x[c][0]) + 18'(x[c][2]);
          diff_a[c] <= 18'(x[c][0]) - 18'(x[c][2]);
          sum_b[c] <= 18'(x[c][1]) + 18'(x[c][3]);
          diff_b[c] <= 18'(x[c][1]) - 18'(x[c][3]);
          diff_c[c] <= 18'sd0;
        end
        default: begin
          sum_a[c] <= 18'(x[c][0]) + 18'(x[c][1]);
          diff_a[c] <= 18'(x[c][0]) - 18'(x[c][1]);
          sum_b[c] <= 18'sd0;
          diff_b[c] <= 18'sd0;
          diff_c[c] <= 18'sd0;
        end
      endcase
    end
  end

  // constant products; radix 2 and 4 need none and keep their sums
  logic [2:0]         radix_3;
  logic signed [34:0] base_3 [2];
  logic signed [34:0] zero_3 [2];
  logic signed [34:0] half_diff_3 [2];
  logic signed [34:0] sin_diff_3 [2];
  logic signed [34:0] sin_two_3 [2];
  logic signed [34:0] sin_three_3 [2];
  logic signed [34:0] sin_sum_3 [2];
  logic signed [17:0] sum_a_3 [2];
  logic signed [17:0] diff_a_3 [2];
  logic signed [17:0] sum_b_3 [2];
  logic signed [17:0] diff_b_3 [2];

  // rounding constant of the 16-bit shift that follows
  localparam logic signed [34:0] HALF = 35'sd32768;

  always_ff @(posedge clk) begin
    radix_3 <= radix_2;
    for (int c = 0; c < 2; c++) begin
      sum_a_3[c] <= sum_a[c];
      diff_a_3[c] <= diff_a[c];
      sum_b_3[c] <= sum_b[c];
      diff_b_3[c] <= diff_b[c];
      zero_3[c] <= (35'(x0_2[c]) + 35'(sum_a[c])) * 35'sd16384 + HALF;
      if (radix_2 == 3'd3) begin
        base_3[c] <= 35'(x0_2[c]) * 35'sd16384 - 35'(sum_a[c]) * 35'sd8192 + HALF;
      end else begin
        base_3[c] <= 35'(x0_2[c]) * 35'sd16384 - 35'(sum_a[c]) * 35'sd4096 + HALF;
      end
      sin_three_3[c] <= 35'(sum_b[c]) * 35'(R3_SIN);
      sin_two_3[c] <= 35'(sum_b[c]) * 35'(R5_SIN_TWO);
      half_diff_3[c] <= 35'(diff_a[c]) * 35'(R5_HALF_DIFF);
      sin_diff_3[c] <= 35'(diff_b[c]) * 35'(R5_SIN_DIFF);
      sin_sum_3[c] <= 35'(diff_c[c]) * 35'(R5_SIN_SUM);
    end
  end

  // butterfly outputs before rounding, scaled by 65536
  logic signed [34:0] wide [2][5];

  always_ff @(posedge clk) begin
    logic signed [34:0] term_u [2];
    logic signed [34:0] term_v [2];
    logic signed [34:0] term_w [2];
    logic signed [34:0] term_z [2];
    for (int c = 0; c < 2; c++) begin
      term_u[c] = base_3[c] + half_diff_3[c];
      term_v[c] = base_3[c] - half_diff_3[c];
      term_w[c] = sin_diff_3[c] + sin_two_3[c];
      term_z[c] = sin_two_3[c] - sin_sum_3[c];
    end
    case (radix_3)
      3'd5: begin
        wide[0][0] <= zero_3[0];
        wide[1][0] <= zero_3[1];
        wide[0][1] <= term_u[0] - term_w[1];
        wide[1][1] <= term_u[1] + term_w[0];
        wide[0][4] <= term_u[0] + term_w[1];
        wide[1][4] <= term_u[1] - term_w[0];
        wide[0][2] <= term_v[0] - term_z[1];
        wide[1][2] <= term_v[1] + term_z[0];
        wide[0][3] <= term_v[0] + term_z[1];
        wide[1][3] <= term_v[1] - term_z[0];
      end
      3'd3: begin
        wide[0][0] <= zero_3[0];
        wide[1][0] <= zero_3[1];
        wide[0][1] <= base_3[0] - sin_three_3[1];
        wide[1][1] <= base_3[1] + sin_three_3[0];
        wide[0][2] <= base_3[0] + sin_three_3[1];
        wide[1][2] <= base_3[1] - sin_three_3[0];
        wide[0][3] <= 35'sd0;
        wide[1][3] <= 35'sd0;
        wide[0][4] <= 35'sd0;
        wide[1][4] <= 35'sd0;
      end
      3'd4: begin
        wide[0][0] <= (35'(sum_a_3[0]) + 35'(sum_b_3[0])) * 35'sd16384 + HALF;
        wide[1][0] <= (35'(sum_a_3[1]) + 35'(sum_b_3[1])) * 35'sd16384 + HALF;
        wide[0][1] <= (35'(diff_a_3[0]) - 35'(diff_b_3[1])) * 35'sd16384 + HALF;
        wide[1][1] <= (35'(diff_a_3[1]) + 35'(diff_b_3[0])) * 35'sd16384 + HALF;
        wide[0][2] <= (35'(sum_a_3[0]) - 35'(sum_b_3[0])) * 35'sd16384 + HALF;
        wide[1][2] <= (35'(sum_a_3[1]) - 35'(sum_b_3[1])) * 35'sd16384 + HALF;
        wide[0][3] <= (35'(diff_a_3[0]) + 35'(diff_b_3[1])) * 35'sd16384 + HALF;
        wide[1][3] <= (35'(diff_a_3[1]) - 35'(diff_b_3[0])) * 35'sd16384 + HALF;
        wide[0][4] <= 35'sd0;
        wide[1][4] <= 35'sd0;
      end
      default: begin
        wide[0][0] <= 35'(sum_a_3[0]) * 35'sd32768 + HALF;
        wide[1][0] <= 35'(sum_a_3[1]) * 35'sd32768 + HALF;
        wide[0][1] <= 35'(diff_a_3[0]) * 35'sd32768 + HALF;
        wide[1][1] <= 35'(diff_a_3[1]) * 35'sd32768 + HALF;
        for (int q = 2; q < 5; q++) begin
          wide[0][q] <= 35'sd0;
          wide[1][q] <= 35'sd0;
        end
      end
    endcase
  end

  // round, saturate, and form the sum of both components for the twiddle product
  function automatic logic signed [15:0] saturate(logic signed [34:0] value, int shift);
    logic signed [34:0] shifted;
    shifted = value >>> shift;
    if (shifted > 35'sd32767) begin
      return 16'sd32767;
    end
    if (shifted < -35'sd32768) begin
      return -16'sd32768;
    end
    return shifted[15:0];
  endfunction

  logic signed [15:0] y [2][5];
  logic signed [16:0] y_sum [5];

  always_ff @(posedge clk) begin
    logic signed [15:0] rounded [2];
    for (int q = 0; q < 5; q++) begin
      for (int c = 0; c < 2; c++) begin
        rounded[c] = saturate(wide[c][q], 16);
        y[c][q] <= rounded[c];
      end
      y_sum[q] <= 17'(rounded[0]) + 17'(rounded[1]);
    end
  end

  // own copy of the twiddle set, next to the multipliers
  logic [3:0][16:0] cosine;
  logic [3:0][17:0] sine_less_cosine;
  logic [3:0][17:0] cosine_plus_sine;

  always_ff @(posedge clk) begin
    if (tw_take) begin
      for (int q = 0; q < 4; q++) begin
        if (tw_identity) begin
          cosine[q] <= 17'sd16384;
          sine_less_cosine[q] <= -18'sd16384;
          cosine_plus_sine[q] <= 18'sd16384;
        end else begin
          cosine[q] <= tw_cosine[q];
          sine_less_cosine[q] <= tw_sine_less_cosine[q];
          cosine_plus_sine[q] <= tw_cosine_plus_sine[q];
        end
      end
    end
  end

  // twiddle product with three multiplications:
  // k1 = c (a + b), k2 = a (d - c), k3 = b (c + d), I = k1 - k3, Q = k1 + k2,
  // each split at bit 9 of the twiddle term so that a stage holds half a multiplier
  logic signed [25:0] k1_low [4];
  logic signed [25:0] k1_high [4];
  logic signed [25:0] k2_low [4];
  logic signed [25:0] k2_high [4];
  logic signed [25:0] k3_low [4];
  logic signed [25:0] k3_high [4];
  logic signed [15:0] y0_m1 [2];

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      k1_low[q] <= 26'(y_sum[q+1]) * 26'(signed'({1'b0, cosine[q][8:0]}));
      k1_high[q] <= 26'(y_sum[q+1]) * 26'(signed'(cosine[q][16:9]));
      k2_low[q] <= 26'(y[0][q+1]) * 26'(signed'({1'b0, sine_less_cosine[q][8:0]}));
      k2_high[q] <= 26'(y[0][q+1]) * 26'(signed'(sine_less_cosine[q][17:9]));
      k3_low[q] <= 26'(y[1][q+1]) * 26'(signed'({1'b0, cosine_plus_sine[q][8:0]}));
      k3_high[q] <= 26'(y[1][q+1]) * 26'(signed'(cosine_plus_sine[q][17:9]));
    end
    y0_m1[0] <= y[0][0];
    y0_m1[1] <= y[1][0];
  end

  localparam logic signed [36:0] TWIDDLE_HALF = 37'sd8192;

  logic signed [36:0] product_i [4];
  logic signed [36:0] product_q [4];
  logic signed [15:0] y0_m2 [2];

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      product_i[q] <= 37'(k1_low[q]) + (37'(k1_high[q]) <<< 9)
                    - 37'(k3_low[q]) - (37'(k3_high[q]) <<< 9) + TWIDDLE_HALF;
      product_q[q] <= 37'(k1_low[q]) + (37'(k1_high[q]) <<< 9)
                    + 37'(k2_low[q]) + (37'(k2_high[q]) <<< 9) + TWIDDLE_HALF;
    end
    y0_m2 <= y0_m1;
  end

  function automatic logic signed [15:0] saturate_product(logic signed [36:0] value);
    logic signed [36:0] shifted;
    shifted = value >>> 14;
    if (shifted > 37'sd32767) begin
      return 16'sd32767;
    end
    if (shifted < -37'sd32768) begin
      return -16'sd32768;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk) begin
    out_i[0] <= y0_m2[0];
    out_q[0] <= y0_m2[1];
    for (int q = 0; q < 4; q++) begin
      out_i[q+1] <= saturate_product(product_i[q]);
      out_q[q+1] <= saturate_product(product_q[q]);
    end
  end

endmodule

module sfa_chest_correlate (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [16:0]  in_i,
  input  logic [16:0]  in_q,
  input  logic         in_last,
  output logic         mem_ce,
  output logic [7:0]   mem_addr,
  input  logic [127:0] mem_rdata,
  output logic         done,
  output logic [47:0]  corr_i,
  output logic [47:0]  corr_q
);

  localparam logic [4:0] STEP_LOAD = 5'd1;
  localparam logic [4:0] STEP_MULTIPLY = 5'd2;
  localparam logic [4:0] STEP_SHIFT_I = 5'd14;
  localparam logic [4:0] STEP_SHIFT_Q = 5'd15;
  localparam logic [4:0] STEP_ROUND_Q = 5'd16;
  localparam logic [4:0] STEP_HIGH_I = 5'd17;
  localparam logic [4:0] STEP_FINISH = 5'd18;

  logic        busy;
  logic [4:0]  step;
  logic [2:0]  position;
  logic [2:0]  item_position;
  logic [7:0]  word;
  logic        item_last;
  logic [16:0] g_i;
  logic [16:0] g_q;
  logic [11:0] coef_i;
  logic [11:0] coef_q;
  logic [5:0]  shift;
  logic [5:0]  stored_exp;
  logic [7:0][23:0] coefficients;
  logic [3:0]  bit_index;
  logic        sign_step;
  logic [18:0] acc_i;
  logic [18:0] acc_q;
  logic [11:0] low_i;
  logic [11:0] low_q;
  logic [16:0] take_gi_i;
  logic [16:0] take_gq_i;
  logic [16:0] take_gi_q;
  logic [16:0] take_gq_q;
  logic [19:0] sum_i;
  logic [19:0] sum_q;
  logic [33:0] shifted;
  logic [32:0] term;
  logic [32:0] term_i;
  logic [32:0] term_q;
  logic [32:0] low_sum_i;
  logic [32:0] low_sum_q;
  logic        carry_i;
  logic        carry_q;
  logic [31:0] total_low_i;
  logic [31:0] total_low_q;
  logic [15:0] total_high_i;
  logic [15:0] total_high_q;

  assign in_ready = !busy;

  // one estimate word serves five subcarriers, read as the first of them arrives
  assign mem_ce = in_valid && in_ready && position == 3'd0;
  assign mem_addr = word;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      position <= '0;
      word <= '0;
    end else if (in_valid && in_ready) begin
      if (position == 3'd4) begin
        position <= '0;
        word <= word + 8'd1;
      end else begin
        position <= position + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      busy <= 1'b0;
      step <= '0;
    end else if (in_valid && in_ready) begin
      busy <= 1'b1;
      step <= STEP_LOAD;
    end else if (busy && step == STEP_FINISH) begin
      busy <= 1'b0;
    end else if (busy) begin
      step <= step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      done <= 1'b0;
    end else begin
      done <= busy && step == STEP_FINISH && item_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      g_i <= in_i;
      g_q <= in_q;
      item_last <= in_last;
      item_position <= position;
    end
  end

  // five coefficients a word, padded to eight for the 3-bit position
  assign coefficients = {64'd0, mem_rdata};

  // shf(v, 34 - t) = rnd(4 v, 36 - t), because t never exceeds 36
  assign stored_exp = mem_rdata[125:120];

  always_ff @(posedge clk) begin
    if (busy && step == STEP_LOAD) begin
      coef_i <= coefficients[item_position][11:0];
      coef_q <= coefficients[item_position][23:12];
      shift <= (stored_exp > 6'd36) ? 6'd0 : 6'd36 - stored_exp;
    end else if (busy && step >= STEP_MULTIPLY && step < STEP_SHIFT_I) begin
      coef_i <= coef_i >> 1;
      coef_q <= coef_q >> 1;
    end
  end

  // g1 c0 by shift and add over the coefficient bits, whose top bit weighs -2^11
  assign bit_index = 4'(step - STEP_MULTIPLY);
  assign sign_step = (bit_index == 4'd11);
  assign take_gi_i = coef_i[0] ? g_i : 17'd0;
  assign take_gq_i = coef_q[0] ? g_q : 17'd0;
  assign take_gi_q = coef_q[0] ? g_i : 17'd0;
  assign take_gq_q = coef_i[0] ? g_q : 17'd0;

  always_comb begin
    if (sign_step) begin
      sum_i = {acc_i[18], acc_i} - 20'($signed(take_gi_i)) + 20'($signed(take_gq_i));
      sum_q = {acc_q[18], acc_q} - 20'($signed(take_gi_q)) - 20'($signed(take_gq_q));
    end else begin
      sum_i = {acc_i[18], acc_i} + 20'($signed(take_gi_i)) - 20'($signed(take_gq_i));
      sum_q = {acc_q[18], acc_q} + 20'($signed(take_gi_q)) + 20'($signed(take_gq_q));
    end
  end

  always_ff @(posedge clk) begin
    if (busy && step == STEP_LOAD) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (busy && step >= STEP_MULTIPLY && step < STEP_SHIFT_I) begin
      acc_i <= sum_i[19:1];
      acc_q <= sum_q[19:1];
      low_i <= {sum_i[0], low_i[11:1]};
      low_q <= {sum_q[0], low_q[11:1]};
    end
  end

  // one shifter for both products: rnd(4 v, s) = ((8 v) >> s + 1) >> 1
  always_ff @(posedge clk) begin
    if (step == STEP_SHIFT_I) begin
      shifted <= $signed({acc_i, low_i, 3'd0}) >>> shift;
    end else if (step == STEP_SHIFT_Q) begin
      shifted <= $signed({acc_q, low_q, 3'd0}) >>> shift;
    end
  end

  assign term = 33'($signed(shifted + 34'd1) >>> 1);

  always_ff @(posedge clk) begin
    if (step == STEP_SHIFT_Q) begin
      term_i <= term;
    end
    if (step == STEP_ROUND_Q) begin
      term_q <= term;
    end
  end

  // 48-bit sums, the upper 16 bits one cycle behind the lower 32
  assign low_sum_i = {1'b0, total_low_i} + {1'b0, term_i[31:0]};
  assign low_sum_q = {1'b0, total_low_q} + {1'b0, term_q[31:0]};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      total_low_i <= '0;
      total_low_q <= '0;
      total_high_i <= '0;
      total_high_q <= '0;
      carry_i <= 1'b0;
      carry_q <= 1'b0;
    end else if (busy) begin
      if (step == STEP_ROUND_Q) begin
        total_low_i <= low_sum_i[31:0];
        carry_i <= low_sum_i[32];
      end
      if (step == STEP_HIGH_I) begin
        total_high_i <= total_high_i + {16{term_i[32]}} + {15'd0, carry_i};
        total_low_q <= low_sum_q[31:0];
        carry_q <= low_sum_q[32];
      end
      if (step == STEP_FINISH) begin
        total_high_q <= total_high_q + {16{term_q[32]}} + {15'd0, carry_q};
      end
    end
  end

  assign corr_i = {total_high_i, total_low_i};
  assign corr_q = {total_high_q, total_low_q};

endmodule

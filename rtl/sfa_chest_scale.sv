module sfa_chest_scale (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [46:0] in_f,
  input  logic [16:0] in_i,
  input  logic [16:0] in_q,
  input  logic        in_last,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [13:0] out_mant_i,
  output logic [5:0]  out_exp_i,
  output logic [13:0] out_mant_q,
  output logic [5:0]  out_exp_q,
  output logic        out_last
);

  localparam logic [4:0] STEP_LOW = 5'd17;
  localparam logic [4:0] STEP_HIGH = 5'd18;
  localparam logic [4:0] STEP_NORMALIZE_I = 5'd19;
  localparam logic [4:0] STEP_NORMALIZE_Q = 5'd25;
  localparam logic [4:0] STEP_FINISH = 5'd31;

  logic        busy;
  logic [4:0]  step;
  logic        last;
  logic [46:0] factor;

  // a_i = g_i f and a_q = -g_q f, formed as magnitude times f with the sign applied at the end;
  // work holds the carry-save sum in bits 65:18 and the product's low bits in 17:1, then 2a
  logic        negative_i;
  logic        negative_q;
  logic [16:0] multiplier_i;
  logic [16:0] multiplier_q;
  logic [65:0] work_i;
  logic [65:0] work_q;
  logic [47:0] carry_i;
  logic [47:0] carry_q;
  logic [1:0]  resolve_carry_i;
  logic [1:0]  resolve_carry_q;
  logic [47:0] addend_i;
  logic [47:0] addend_q;
  logic [47:0] sum_i;
  logic [47:0] sum_q;
  logic [47:0] majority_i;
  logic [47:0] majority_q;
  logic [25:0] resolve_low_i;
  logic [25:0] resolve_low_q;

  // normalizer, shared by the two components
  logic        normalize;
  logic        normalize_q;
  logic [2:0]  normalize_step;
  logic [48:0] candidate;
  logic [5:0]  shift;
  logic [48:0] probe;
  logic        fits;
  logic [5:0]  exp_i;
  logic [5:0]  exp_q;

  assign in_ready = !busy;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      busy <= 1'b0;
      step <= '0;
    end else if (in_valid && in_ready) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy && step != STEP_FINISH) begin
      step <= step + 5'd1;
    end else if (busy && (!out_valid || out_ready)) begin
      busy <= 1'b0;
    end
  end

  // carry-save shift-and-add, one multiplier bit a cycle, low product bits leaving at the bottom
  assign addend_i = multiplier_i[0] ? {1'b0, factor} : 48'd0;
  assign addend_q = multiplier_q[0] ? {1'b0, factor} : 48'd0;
  assign sum_i = work_i[65:18] ^ carry_i ^ addend_i;
  assign sum_q = work_q[65:18] ^ carry_q ^ addend_q;
  assign majority_i = (work_i[65:18] & carry_i) | (work_i[65:18] & addend_i) | (carry_i & addend_i);
  assign majority_q = (work_q[65:18] & carry_q) | (work_q[65:18] & addend_q) | (carry_q & addend_q);

  // resolve save + carry in two halves; a negative result is ~save + ~carry + 1 + (low == 0),
  // whose lower half can carry two into the upper
  assign resolve_low_i = {2'b0, work_i[41:18] ^ {24{negative_i}}} + {2'b0, carry_i[23:0] ^ {24{negative_i}}}
                       + {24'd0, negative_i && work_i[17:1] == 17'd0, negative_i && work_i[17:1] != 17'd0};
  assign resolve_low_q = {2'b0, work_q[41:18] ^ {24{negative_q}}} + {2'b0, carry_q[23:0] ^ {24{negative_q}}}
                       + {24'd0, negative_q && work_q[17:1] == 17'd0, negative_q && work_q[17:1] != 17'd0};

  // normalize 2a: least t with rnd(a, t) in [-2048, 2047], keeping floor(a / 2^(t-1)), by a binary search on t;
  // |a| <= 2^46 / |g| <= 2^46 because d >= g^2, so 2a fits in bits 48:0
  assign normalize = busy && step >= STEP_NORMALIZE_I && step < STEP_FINISH;
  assign normalize_q = (step >= STEP_NORMALIZE_Q);
  assign normalize_step = normalize_q ? 3'(step - STEP_NORMALIZE_Q) : 3'(step - STEP_NORMALIZE_I);
  assign candidate = normalize_q ? work_q[48:0] : work_i[48:0];
  assign shift = 6'd32 >> normalize_step;
  assign probe = $signed(candidate) >>> (shift - 6'd1);
  assign fits = $signed(probe) >= -49'sd4097 && $signed(probe) <= 49'sd4094;

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      factor <= in_f;
      last <= in_last;
      negative_i <= in_i[16];
      negative_q <= !in_q[16] && (in_q != 17'd0);
      multiplier_i <= in_i[16] ? 17'd0 - in_i : in_i;
      multiplier_q <= in_q[16] ? 17'd0 - in_q : in_q;
      work_i <= '0;
      work_q <= '0;
      carry_i <= '0;
      carry_q <= '0;
      exp_i <= '0;
      exp_q <= '0;
    end else if (busy && step < STEP_LOW) begin
      multiplier_i <= multiplier_i >> 1;
      multiplier_q <= multiplier_q >> 1;
      work_i <= {1'b0, sum_i[47:1], sum_i[0], work_i[17:2], 1'b0};
      work_q <= {1'b0, sum_q[47:1], sum_q[0], work_q[17:2], 1'b0};
      carry_i <= majority_i;
      carry_q <= majority_q;
    end else if (busy && step == STEP_LOW) begin
      work_i[41:18] <= resolve_low_i[23:0];
      work_q[41:18] <= resolve_low_q[23:0];
      resolve_carry_i <= resolve_low_i[25:24];
      resolve_carry_q <= resolve_low_q[25:24];
    end else if (busy && step == STEP_HIGH) begin
      work_i[65:42] <= (work_i[65:42] ^ {24{negative_i}}) + (carry_i[47:24] ^ {24{negative_i}})
                     + {22'd0, resolve_carry_i};
      work_q[65:42] <= (work_q[65:42] ^ {24{negative_q}}) + (carry_q[47:24] ^ {24{negative_q}})
                     + {22'd0, resolve_carry_q};
      work_i[17:1] <= negative_i ? 17'd0 - work_i[17:1] : work_i[17:1];
      work_q[17:1] <= negative_q ? 17'd0 - work_q[17:1] : work_q[17:1];
    end else if (normalize && !fits) begin
      if (normalize_q) begin
        work_q[48:0] <= $signed(work_q[48:0]) >>> shift;
        exp_q <= exp_q + shift;
      end else begin
        work_i[48:0] <= $signed(work_i[48:0]) >>> shift;
        exp_i <= exp_i + shift;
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

  always_ff @(posedge clk) begin
    if (busy && step == STEP_FINISH && (!out_valid || out_ready)) begin
      out_mant_i <= work_i[13:0];
      out_mant_q <= work_q[13:0];
      out_exp_i <= exp_i;
      out_exp_q <= exp_q;
      out_last <= last;
    end
  end

endmodule

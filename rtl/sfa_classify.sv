module sfa_classify
  import sfa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        y_valid,
  input  logic [15:0] y_i,
  input  logic [15:0] y_q,
  // data passes carry their size in size_index, held from start
  // verilator lint_off UNUSEDSIGNAL
  input  logic [10:0] y_index,
  input  logic        y_last,
  input  logic [15:0] y_tag,
  input  logic [5:0]  y_size,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        start,
  input  logic [5:0]  size_index,
  input  logic        finish,
  output logic        done,
  output logic [1:0]  mod,
  output logic [7:0]  evm
);

  localparam logic [1:0] KIND_DATA = 2'b10;

  // The error energy of order Q is
  //   E = 2^18 S_dd - 1024 DELTA S_cd + DELTA^2 S_cc
  // with S_dd the sum of D^2, S_cd the sum of c D and S_cc the sum of c^2
  // over both axes, where c = 2 i - K + 1 is the decided level. The sign of
  // c is the sign of D, so c D = (1 + 2 n) |D| with n the thresholds beyond
  // the zero crossing on the side of D, and
  //   S_cd = S_abs + 2 S_nd, S_cc = 2 N + 8 S_nt
  // with S_abs the sum of |D|, S_nd the sum of n |D| and S_nt the sum of
  // n (n + 1) / 2. QPSK has n = 0. The samples feed these sums; the products
  // are formed after finish.
  //
  // Order Q fits when E < T = c m DELTA^2 with c = 6 FIT_SIXTEENTHS. A fit
  // pass takes c m out of the 2 N = 288 m of S_cc, which gives E - T, and
  // keeps its sign. A last pass with 288 m gives E of the decided order.

  localparam int FIT_SIXTEENTHS [4] = '{8, 15, 13, 12};

  // allocation constants; the tables keep DELTA of order Q below 2^(19 - Q)
  logic [18:0] amplitude;
  logic [18:0] spacing [4];
  logic [6:0]  blocks;

  always_ff @(posedge clk) begin
    if (start) begin
      amplitude <= SIZE_W[size_index];
      blocks <= SIZE_BLOCKS[size_index];
    end
  end

  for (genvar order = 0; order < 4; order++) begin : g_spacing
    logic [18-order:0] value;

    always_ff @(posedge clk) begin
      if (start) begin
        value <= (19 - order)'(SIZE_DELTA[size_index][order]);
      end
    end

    assign spacing[order] = 19'(value);
  end

  // slicer thresholds e DELTA (e = 2, 4, .. K - 2) of 16-, 64- and 256-QAM;
  // with m = D for D >= 0 and m = -D - 1 below, D lies beyond +e DELTA or
  // -e DELTA when m >= floor(e DELTA / 512), plus one for D >= 0 when
  // 512 does not divide e DELTA
  localparam int THRESHOLDS = 11;
  localparam int THRESHOLD_ORDER [THRESHOLDS] = '{1, 2, 2, 2, 3, 3, 3, 3, 3, 3, 3};
  localparam int THRESHOLD_MULTIPLE [THRESHOLDS] = '{2, 2, 4, 6, 2, 4, 6, 8, 10, 12, 14};

  logic [9:0] threshold_floor [THRESHOLDS];
  logic       threshold_inexact [THRESHOLDS];

  // the tables keep 14 DELTA below 2^19, so the floor has ten bits
  always_comb begin
    for (int index = 0; index < THRESHOLDS; index++) begin
      logic [18:0] multiple;
      multiple = 19'(THRESHOLD_MULTIPLE[index]) * spacing[THRESHOLD_ORDER[index]];
      threshold_floor[index] = multiple[18:9];
      threshold_inexact[index] = multiple[8:0] != '0;
    end
  end

  // input register, data passes only
  logic               in_valid;
  logic signed [15:0] in_sample [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= y_valid && y_tag[15:14] == KIND_DATA;
    end
  end

  always_ff @(posedge clk) begin
    if (y_valid) begin
      in_sample[0] <= y_i;
      in_sample[1] <= y_q;
    end
  end

  // thresholds passed; byte products of the squares
  logic                  compare_valid;
  logic                  compare_sign [2];
  logic [14:0]           compare_magnitude [2];
  logic [THRESHOLDS-1:0] compare_beyond [2];
  logic [14:0]           product_high [2];
  logic signed [16:0]    product_cross [2];
  logic [15:0]           product_low [2];
  logic [14:0]           magnitude [2];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      magnitude[axis] = in_sample[axis][15] ? ~in_sample[axis][14:0] : in_sample[axis][14:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int axis = 0; axis < 2; axis++) begin
        compare_sign[axis] <= in_sample[axis][15];
        compare_magnitude[axis] <= magnitude[axis];
        for (int index = 0; index < THRESHOLDS; index++) begin
          if (threshold_inexact[index] && !in_sample[axis][15]) begin
            compare_beyond[axis][index] <= magnitude[axis] > 15'(threshold_floor[index]);
          end else begin
            compare_beyond[axis][index] <= magnitude[axis] >= 15'(threshold_floor[index]);
          end
        end
        product_high[axis] <= 15'(16'($signed(in_sample[axis][15:8])) * 16'($signed(in_sample[axis][15:8])));
        product_cross[axis] <= $signed(in_sample[axis][15:8]) * $signed({1'b0, in_sample[axis][7:0]});
        product_low[axis] <= in_sample[axis][7:0] * in_sample[axis][7:0];
      end
    end
  end

  // |D| and D_I^2 + D_Q^2, then the per-sample terms and their sums
  logic        count_valid;
  logic [15:0] count_absolute [2];
  logic [31:0] count_energy;
  logic        term_valid;
  logic [16:0] term_absolute;
  logic [31:0] term_energy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      count_valid <= compare_valid;
      term_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      for (int axis = 0; axis < 2; axis++) begin
        count_absolute[axis] <= 16'(compare_magnitude[axis]) + 16'(compare_sign[axis]);
      end
      count_energy <= 32'({product_high[0], 16'd0}) + (32'(product_cross[0]) << 9) + 32'(product_low[0])
                      + 32'({product_high[1], 16'd0}) + (32'(product_cross[1]) << 9) + 32'(product_low[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid) begin
      term_absolute <= 17'(count_absolute[0]) + 17'(count_absolute[1]);
      term_energy <= count_energy;
    end
  end

  logic [44:0] sum_energy;
  logic [29:0] sum_absolute;
  logic [32:0] sum_product [4];
  logic [19:0] sum_square [4];

  sfa_classify_accumulator #(
    .WIDTH       (45),
    .INPUT_WIDTH (32),
    .LOW_WIDTH   (24)
  ) u_sum_energy (
    .clk   (clk),
    .clear (start),
    .add   (term_valid),
    .value (term_energy),
    .total (sum_energy)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      sum_absolute <= '0;
    end else if (term_valid) begin
      sum_absolute <= sum_absolute + 30'(term_absolute);
    end
  end

  // QPSK has no thresholds beyond the zero crossing
  assign sum_product[0] = '0;
  assign sum_square[0] = '0;

  // order o has 2^o - 1 thresholds beyond zero, so n has o bits, the two
  // products n |D| fit 16 + o bits and the two n (n + 1) / 2 fit 2 o bits
  for (genvar order = 1; order < 4; order++) begin : g_order
    localparam int FIRST = (1 << order) - 1 - order;
    localparam int COUNT = (1 << order) - 1;
    localparam int PRODUCT_WIDTH = 16 + order;
    localparam int SQUARE_WIDTH = 2 * order;

    logic [order-1:0]         count [2];
    logic [PRODUCT_WIDTH-1:0] term_product;
    logic [SQUARE_WIDTH-1:0]  term_square;
    logic [PRODUCT_WIDTH+13:0] product_total;

    function automatic logic [SQUARE_WIDTH-1:0] triangle(logic [order-1:0] value);
      logic [SQUARE_WIDTH:0] pronic;
      pronic = (SQUARE_WIDTH + 1)'(value) * ((SQUARE_WIDTH + 1)'(value) + (SQUARE_WIDTH + 1)'(1));
      return SQUARE_WIDTH'(pronic >> 1);
    endfunction

    always_ff @(posedge clk) begin
      if (compare_valid) begin
        for (int axis = 0; axis < 2; axis++) begin
          count[axis] <= order'($countones(compare_beyond[axis][FIRST +: COUNT]));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (count_valid) begin
        term_product <= PRODUCT_WIDTH'(count[0]) * PRODUCT_WIDTH'(count_absolute[0])
                        + PRODUCT_WIDTH'(count[1]) * PRODUCT_WIDTH'(count_absolute[1]);
        term_square <= triangle(count[0]) + triangle(count[1]);
      end
    end

    sfa_classify_accumulator #(
      .WIDTH       (PRODUCT_WIDTH + 14),
      .INPUT_WIDTH (PRODUCT_WIDTH),
      .LOW_WIDTH   (PRODUCT_WIDTH - 2)
    ) u_sum_product (
      .clk   (clk),
      .clear (start),
      .add   (term_valid),
      .value (term_product),
      .total (product_total)
    );

    assign sum_product[order] = 33'(product_total);

    always_ff @(posedge clk) begin
      if (start) begin
        sum_square[order] <= '0;
      end else if (term_valid) begin
        sum_square[order] <= sum_square[order] + 20'(term_square);
      end
    end
  end

  // after finish: multiply-accumulate in carry-save form, one multiplier bit
  // a cycle, and a 64-bit adder split over two cycles; every result is
  // taken modulo 2^64, which holds E and E - T exactly because both lie
  // between -2^44 and 2^63
  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_PRODUCT,
    PHASE_DIVISOR,
    PHASE_WAIT,
    PHASE_DRAIN,
    PHASE_SPREAD,
    PHASE_ERROR,
    PHASE_LIMIT,
    PHASE_DIVIDE,
    PHASE_DONE
  } phase_t;

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_MULTIPLY,
    STEP_ADD_LOW,
    STEP_ADD_HIGH
  } step_t;

  phase_t      phase;
  phase_t      next_phase;
  step_t       step;
  step_t       next_step;
  logic        finish_pending;
  logic [1:0]  order;
  logic [1:0]  next_order;
  logic [1:0]  decided_order;
  logic [2:0]  fit;
  logic        measure;
  logic [2:0]  next_pass;
  logic [14:0] level_sum;
  logic [4:0]  mac_count;
  logic [1:0]  drain_count;
  logic [2:0]  divide_count;
  logic [63:0] mac_sum;
  logic [63:0] mac_carry;
  logic [63:0] mac_operand;
  logic [18:0] mac_multiplier;
  logic [63:0] partial;
  logic [62:0] majority;
  logic        carry_in;
  logic [47:0] divisor;
  logic [63:0] error;
  logic [7:0]  quotient;
  logic        saturated;
  logic [63:0] adder_a;
  logic [63:0] adder_b;
  logic        adder_in;
  logic [31:0] adder_low;
  logic        adder_low_carry;
  logic [32:0] low_total;
  logic [32:0] high_total;
  logic [63:0] result;
  logic        result_carry;
  logic        pipeline_busy;

  assign partial = mac_multiplier[0] ? mac_operand : '0;
  assign majority = (mac_sum[62:0] & mac_carry[62:0]) | (mac_sum[62:0] & partial[62:0]) | (mac_carry[62:0] & partial[62:0]);

  // V starts from the two complemented sums, so the two missing ones enter
  // through the free low carry bit of the first two steps
  assign carry_in = phase == PHASE_SPREAD && mac_count < 5'd2;
  assign pipeline_busy = in_valid || compare_valid || count_valid || term_valid;

  // adder operands by phase
  always_comb begin
    case (phase)
      PHASE_LIMIT: begin
        adder_a = error;
        adder_b = ~{16'd0, divisor};
        adder_in = 1'b1;
      end
      PHASE_DIVIDE: begin
        adder_a = {error[62:0], 1'b0};
        adder_b = ~{16'd0, divisor};
        adder_in = 1'b1;
      end
      default: begin
        adder_a = mac_sum;
        adder_b = mac_carry;
        adder_in = 1'b0;
      end
    endcase
  end

  assign low_total = {1'b0, adder_a[31:0]} + {1'b0, adder_b[31:0]} + 33'(adder_in);
  assign high_total = {1'b0, adder_a[63:32]} + {1'b0, adder_b[63:32]} + 33'(adder_low_carry);
  assign result = {high_total[31:0], adder_low};
  assign result_carry = high_total[32];

  // sequence events
  logic add_finished;
  logic begin_divisor;
  logic end_divisor;
  logic begin_first_spread;
  logic begin_error;
  logic end_error;
  logic end_fit;
  logic begin_measure;
  logic next_spread;
  logic limit_check;
  logic limit_overflow;
  logic end_limit;
  logic end_divide_step;

  assign add_finished = step == STEP_ADD_HIGH;
  assign begin_divisor = phase == PHASE_PRODUCT && add_finished;
  assign end_divisor = phase == PHASE_DIVISOR && add_finished;
  assign begin_first_spread = phase == PHASE_DRAIN && drain_count == 2'd2;
  assign begin_error = phase == PHASE_SPREAD && add_finished;
  assign end_error = phase == PHASE_ERROR && add_finished;
  assign end_fit = end_error && !measure;
  assign begin_measure = end_fit && order == 2'd3;
  assign next_spread = begin_first_spread || end_fit;
  assign limit_check = phase == PHASE_LIMIT && step == STEP_IDLE;
  assign limit_overflow = error[63:48] != '0;
  assign end_limit = phase == PHASE_LIMIT && add_finished;
  assign end_divide_step = phase == PHASE_DIVIDE && add_finished;

  // QPSK when it fits, else the highest fitting order; the sign of the
  // 256-QAM pass is still in the adder
  always_comb begin
    if (fit[0]) begin
      decided_order = 2'd0;
    end else if (result[63]) begin
      decided_order = 2'd3;
    end else if (fit[2]) begin
      decided_order = 2'd2;
    end else if (fit[1]) begin
      decided_order = 2'd1;
    end else begin
      decided_order = 2'd0;
    end
  end

  always_comb begin
    if (begin_first_spread) begin
      next_order = 2'd0;
    end else if (begin_measure) begin
      next_order = decided_order;
    end else begin
      next_order = order + 2'd1;
    end
  end

  // level sum of the next pass, 288 m less c m in the four fit passes
  assign next_pass = begin_first_spread ? 3'd0 : 3'(order) + 3'd1;

  always_comb begin
    level_sum = 15'(blocks) * 15'd288;
    for (int index = 0; index < 4; index++) begin
      if (next_pass == 3'(index)) begin
        level_sum = 15'(blocks) * 15'(288 - 6 * FIT_SIXTEENTHS[index]);
      end
    end
  end

  always_comb begin
    next_phase = phase;
    case (phase)
      PHASE_PRODUCT: begin
        if (add_finished) begin
          next_phase = PHASE_DIVISOR;
        end
      end
      PHASE_DIVISOR: begin
        if (add_finished) begin
          next_phase = PHASE_WAIT;
        end
      end
      PHASE_WAIT: begin
        if (finish_pending) begin
          next_phase = PHASE_DRAIN;
        end
      end
      PHASE_DRAIN: begin
        if (begin_first_spread) begin
          next_phase = PHASE_SPREAD;
        end
      end
      PHASE_SPREAD: begin
        if (add_finished) begin
          next_phase = PHASE_ERROR;
        end
      end
      PHASE_ERROR: begin
        if (add_finished) begin
          next_phase = measure ? PHASE_LIMIT : PHASE_SPREAD;
        end
      end
      PHASE_LIMIT: begin
        if (limit_check && limit_overflow) begin
          next_phase = PHASE_DONE;
        end else if (add_finished) begin
          next_phase = result_carry ? PHASE_DONE : PHASE_DIVIDE;
        end
      end
      PHASE_DIVIDE: begin
        if (add_finished && divide_count == 3'd7) begin
          next_phase = PHASE_DONE;
        end
      end
      PHASE_DONE: begin
        next_phase = PHASE_IDLE;
      end
      default: begin
      end
    endcase
    if (start) begin
      next_phase = PHASE_PRODUCT;
    end
  end

  always_comb begin
    next_step = step;
    case (step)
      STEP_MULTIPLY: begin
        if (mac_count == 5'd18) begin
          next_step = STEP_ADD_LOW;
        end
      end
      STEP_ADD_LOW: begin
        next_step = STEP_ADD_HIGH;
      end
      STEP_ADD_HIGH: begin
        if (begin_divisor || begin_error || next_spread) begin
          next_step = STEP_MULTIPLY;
        end else if ((end_limit && !result_carry) || (end_divide_step && divide_count != 3'd7)) begin
          next_step = STEP_ADD_LOW;
        end else begin
          next_step = STEP_IDLE;
        end
      end
      default: begin
        if (begin_first_spread) begin
          next_step = STEP_MULTIPLY;
        end else if (limit_check && !limit_overflow) begin
          next_step = STEP_ADD_LOW;
        end
      end
    endcase
    if (start) begin
      next_step = STEP_MULTIPLY;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      step <= STEP_IDLE;
      finish_pending <= 1'b0;
      done <= 1'b0;
      mod <= '0;
      evm <= '0;
    end else begin
      phase <= next_phase;
      step <= next_step;
      finish_pending <= !start && (finish_pending || finish);
      done <= phase == PHASE_DONE;
      if (phase == PHASE_DONE) begin
        mod <= order;
        evm <= saturated ? 8'd255 : quotient;
      end
    end
  end

  // datapath; on start the divisor N W^2 is formed as W (W N)
  always_ff @(posedge clk) begin
    if (start) begin
      mac_sum <= '0;
      mac_carry <= '0;
      mac_operand <= 64'({SIZE_M[size_index], 3'b000}) + 64'({SIZE_M[size_index], 2'b00});
      mac_multiplier <= SIZE_W[size_index];
    end else if (begin_divisor) begin
      mac_sum <= '0;
      mac_carry <= '0;
      mac_operand <= result;
      mac_multiplier <= amplitude;
    end else if (next_spread) begin
      mac_sum <= ~(64'(sum_absolute) << 10);
      mac_carry <= ~(64'(sum_product[next_order]) << 11);
      mac_operand <= 64'({sum_square[next_order], 3'b000}) + 64'(level_sum);
      mac_multiplier <= spacing[next_order];
    end else if (begin_error) begin
      mac_sum <= 64'({sum_energy, 18'd0});
      mac_carry <= '0;
      mac_operand <= result;
      mac_multiplier <= spacing[order];
    end else if (step == STEP_MULTIPLY) begin
      mac_sum <= mac_sum ^ mac_carry ^ partial;
      mac_carry <= {majority, carry_in};
      mac_operand <= mac_operand << 1;
      mac_multiplier <= mac_multiplier >> 1;
    end

    if (next_step == STEP_MULTIPLY && step != STEP_MULTIPLY) begin
      mac_count <= '0;
    end else if (step == STEP_MULTIPLY) begin
      mac_count <= mac_count + 5'd1;
    end

    if (phase != PHASE_DRAIN || pipeline_busy) begin
      drain_count <= '0;
    end else if (drain_count != 2'd2) begin
      drain_count <= drain_count + 2'd1;
    end

    if (next_spread) begin
      order <= next_order;
    end

    if (begin_first_spread) begin
      measure <= 1'b0;
    end else if (begin_measure) begin
      measure <= 1'b1;
    end

    if (end_fit && order != 2'd3) begin
      fit[order] <= result[63];
    end

    if (step == STEP_ADD_LOW) begin
      adder_low <= low_total[31:0];
      adder_low_carry <= low_total[32];
    end

    if (end_divisor) begin
      divisor <= result[47:0];
    end

    if (end_error) begin
      error <= result;
    end else if (limit_check) begin
      error <= {error[59:0], 4'd0};
    end else if (end_divide_step) begin
      error <= result_carry ? result : {error[62:0], 1'b0};
    end

    if (limit_check) begin
      quotient <= '0;
      divide_count <= '0;
      saturated <= limit_overflow;
    end else if (end_limit) begin
      saturated <= result_carry;
    end else if (end_divide_step) begin
      quotient <= {quotient[6:0], result_carry};
      divide_count <= divide_count + 3'd1;
    end
  end

endmodule

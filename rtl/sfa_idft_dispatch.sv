module sfa_idft_dispatch #(
  parameter int LANES = 2,
  // A group is written back at the edge 14 cycles after it is dispatched.  A
  // stage registers its first read address 3 cycles after dispatch, so it follows
  // the last group of the stage before by 11 cycles.  The drain registers its
  // first read 4 cycles after done, which comes 10 cycles after the last group.
  parameter int STAGE_GAP = 11,
  parameter int DONE_GAP = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        start_slot,
  input  logic [5:0]  start_size,
  output logic        done,
  output logic        set_valid,
  output logic        set_identity,
  output logic [7:0]  set_exponent,
  output logic [1:0]  set_table,
  output logic [2:0]  set_words,
  output logic        group_valid,
  output logic [2:0]  group_lanes,
  output logic        group_first_stage,
  output logic [2:0]  group_radix,
  output logic [6:0]  group_row,
  output logic [2:0]  group_bank,
  output logic [6:0]  group_row_step,
  output logic        group_half,
  output logic        active
);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN,
    GAP
  } state_t;

  state_t state;
  logic        slot;
  logic [5:0]  size_held;
  logic [3:0]  stage;
  logic [3:0]  gap;
  logic        last_stage;

  logic [3:0]  e1;
  logic [2:0]  e2;
  logic [1:0]  e3;
  logic [35:0] radices;
  // the size table serves load, transform and drain, and each uses part of it
  // verilator lint_off UNUSEDSIGNAL
  logic [10:0] total;
  logic [35:0] steps;
  // verilator lint_on UNUSEDSIGNAL

  sfa_idft_size u_size (
    .size    (size_held),
    .e1      (e1),
    .e2      (e2),
    .e3      (e3),
    .total   (total),
    .radices (radices),
    .steps   (steps)
  );

  function automatic logic [7:0] power_of_three(logic [2:0] exponent);
    case (exponent)
      3'd0: return 8'd1;
      3'd1: return 8'd3;
      3'd2: return 8'd9;
      3'd3: return 8'd27;
      default: return 8'd81;
    endcase
  endfunction

  // stage parameters
  logic [2:0]  n1_stages;
  logic [3:0]  stage_count;
  logic [2:0]  factor_stage;
  logic [2:0]  setup_radix;
  logic        setup_first_stage;
  logic [3:0]  setup_digit;
  logic [11:0] setup_twiddle_mask;
  logic [11:0] setup_group_mask;
  logic [7:0]  setup_step;
  logic [6:0]  setup_row_step;
  logic [1:0]  setup_table;

  assign n1_stages = 3'((e1 + 4'd1) >> 1);
  assign stage_count = 4'(n1_stages) + 4'(e2) + 4'(e3);

  always_comb begin
    logic [11:0] fixed;
    logic [11:0] lane;
    logic [6:0]  n2_third;

    factor_stage = 3'd0;
    setup_radix = 3'd4;
    setup_first_stage = 1'b0;
    setup_digit = 4'd1;
    setup_twiddle_mask = 12'd0;
    setup_step = 8'd1;
    setup_row_step = 7'd0;
    setup_table = 2'd0;
    n2_third = 7'(power_of_three(e2 - 3'd1));

    if (stage < 4'(n1_stages)) begin
      factor_stage = stage[2:0];
      setup_first_stage = (factor_stage == 3'd0);
      setup_radix = ((factor_stage == n1_stages - 3'd1) && e1[0]) ? 3'd2 : 3'd4;
      setup_digit = 4'd1 + 4'(factor_stage);
      for (int k = 2; k <= 4; k++) begin
        setup_twiddle_mask[k] = (k > 1 + int'(factor_stage));
      end
      setup_step = 8'd1 << (4'(2 * factor_stage) + 4'd8 - e1);
      case (factor_stage)
        3'd1: setup_row_step = 7'd1;
        3'd2: setup_row_step = 7'd4;
        3'd3: setup_row_step = 7'd16;
        default: setup_row_step = 7'd0;
      endcase
    end else if (stage < 4'(n1_stages) + 4'(e2)) begin
      factor_stage = 3'(stage - 4'(n1_stages));
      setup_radix = 3'd3;
      setup_digit = 4'd5 + 4'(factor_stage);
      for (int k = 6; k <= 9; k++) begin
        setup_twiddle_mask[k] = (k > 5 + int'(factor_stage));
      end
      setup_step = power_of_three(factor_stage + 3'd5 - e2);
      setup_row_step = (factor_stage == 3'd0) ? 7'd0 : 7'(power_of_three(factor_stage - 3'd1) << (e1 - 4'd2));
      setup_table = 2'd1;
    end else begin
      factor_stage = 3'(stage - 4'(n1_stages) - 4'(e2));
      setup_radix = 3'd5;
      setup_digit = 4'd10 + 4'(factor_stage);
      setup_twiddle_mask[11] = (factor_stage == 3'd0);
      setup_step = (factor_stage + 3'd2 - 3'(e3) == 3'd0) ? 8'd1 : 8'd5;
      setup_row_step = (factor_stage == 3'd0) ? 7'(n2_third << (e1 - 4'd2)) : 7'((7'd5 * n2_third) << (e1 - 4'd2));
      setup_table = 2'd2;
    end

    fixed = setup_first_stage ? 12'b0000_0000_0011 : (12'd1 << setup_digit);
    lane = 12'd0;
    if (LANES > 1) begin
      lane = setup_first_stage ? 12'b0000_0010_0000 : 12'b0000_0000_0001;
    end
    setup_group_mask = ~(fixed | lane | setup_twiddle_mask);
  end

  // stage registers
  logic [2:0]  radix;
  logic        first_stage;
  logic [11:0] twiddle_mask;
  logic [11:0] group_mask;
  logic [7:0]  step;
  logic [6:0]  row_step;
  logic [1:0]  table_kind;

  // butterfly counter
  logic [35:0] digits;
  logic [1:0]  lane_base;
  logic [7:0]  exponent;
  logic        new_set;
  logic [2:0]  set_age;

  logic        identity;
  logic        stall;
  logic        fire;
  logic [35:0] digits_next;
  logic [1:0]  lane_base_next;
  logic        lane_wrap;
  logic        group_wrap;
  logic        twiddle_wrap;
  logic [2:0]  lanes;

  assign identity = (exponent == 8'd0);
  assign stall = new_set && !identity && (set_age < radix - 3'd1);
  assign fire = (state == RUN) && !stall;

  always_comb begin
    logic carry;
    logic at_max;

    at_max = 1'b0;
    digits_next = digits;
    lane_base_next = lane_base;
    lane_wrap = 1'b1;
    if (LANES == 2 && first_stage) begin
      lane_wrap = (lane_base != 2'd0);
      lane_base_next = lane_wrap ? 2'd0 : 2'd2;
      digits_next[17:15] = {1'b0, lane_base_next};
    end

    carry = lane_wrap;
    for (int k = 0; k < 12; k++) begin
      if (group_mask[k]) begin
        at_max = (digits[3*k +: 3] == radices[3*k +: 3] - 3'd1);
        if (carry) begin
          digits_next[3*k +: 3] = at_max ? 3'd0 : digits[3*k +: 3] + 3'd1;
        end
        carry = carry && at_max;
      end
    end
    group_wrap = carry;

    for (int k = 11; k >= 0; k--) begin
      if (twiddle_mask[k]) begin
        at_max = (digits[3*k +: 3] == radices[3*k +: 3] - 3'd1);
        if (carry) begin
          digits_next[3*k +: 3] = at_max ? 3'd0 : digits[3*k +: 3] + 3'd1;
        end
        carry = carry && at_max;
      end
    end
    twiddle_wrap = carry;
  end

  always_comb begin
    if (LANES == 1) begin
      lanes = 3'b001;
    end else if (!first_stage) begin
      lanes = 3'b011;
    end else if (LANES == 2) begin
      lanes = (lane_base == 2'd0) ? 3'b011 : 3'b001;
    end else begin
      lanes = 3'b111;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      slot <= 1'b0;
      size_held <= 6'd0;
      stage <= 4'd0;
      gap <= 4'd0;
      last_stage <= 1'b0;
      done <= 1'b0;
      radix <= 3'd4;
      first_stage <= 1'b0;
      twiddle_mask <= 12'd0;
      group_mask <= 12'd0;
      step <= 8'd0;
      row_step <= 7'd0;
      table_kind <= 2'd0;
      digits <= '0;
      lane_base <= 2'd0;
      exponent <= 8'd0;
      new_set <= 1'b0;
      set_age <= 3'd7;
    end else begin
      done <= 1'b0;

      if (fire && new_set && !identity) begin
        set_age <= 3'd1;
      end else if (set_age != 3'd7) begin
        set_age <= set_age + 3'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            slot <= start_slot;
            size_held <= start_size;
            stage <= 4'd0;
            state <= SETUP;
          end
        end

        SETUP: begin
          radix <= setup_radix;
          first_stage <= setup_first_stage;
          twiddle_mask <= setup_twiddle_mask;
          group_mask <= setup_group_mask;
          step <= setup_step;
          row_step <= setup_row_step;
          table_kind <= setup_table;
          digits <= '0;
          lane_base <= 2'd0;
          exponent <= 8'd0;
          new_set <= 1'b1;
          last_stage <= (stage == stage_count - 4'd1);
          state <= RUN;
        end

        RUN: begin
          if (fire) begin
            digits <= digits_next;
            lane_base <= lane_base_next;
            new_set <= lane_wrap && group_wrap;
            if (lane_wrap && group_wrap) begin
              exponent <= exponent + step;
            end
            if (lane_wrap && group_wrap && twiddle_wrap) begin
              state <= GAP;
              gap <= last_stage ? 4'(DONE_GAP - 2) : 4'(STAGE_GAP - 3);
            end
          end
        end

        GAP: begin
          gap <= gap - 4'd1;
          if (gap == 4'd0) begin
            if (last_stage) begin
              done <= 1'b1;
              state <= IDLE;
            end else begin
              stage <= stage + 4'd1;
              state <= SETUP;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // age 1: butterfly group and twiddle set
  logic        fired;
  logic [35:0] fired_digits;
  logic [2:0]  fired_lanes;
  logic        fired_first_stage;
  logic [2:0]  fired_radix;
  logic [6:0]  fired_row_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fired <= 1'b0;
      set_valid <= 1'b0;
    end else begin
      fired <= fire;
      set_valid <= fire && new_set;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      fired_digits <= digits;
      fired_lanes <= lanes;
      fired_first_stage <= first_stage;
      fired_radix <= radix;
      fired_row_step <= row_step;
      set_identity <= identity;
      set_exponent <= exponent;
      set_table <= table_kind;
      set_words <= radix - 3'd1;
    end
  end

  // age 2: base address of the group
  logic [2:0] bank;
  logic [6:0] row;
  logic       half;

  sfa_idft_address u_address (
    .digits (fired_digits),
    .e1     (e1),
    .e2     (e2),
    .slot   (slot),
    .bank   (bank),
    .row    (row),
    .half   (half)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= fired;
    end
  end

  always_ff @(posedge clk) begin
    if (fired) begin
      group_lanes <= fired_lanes;
      group_first_stage <= fired_first_stage;
      group_radix <= fired_radix;
      group_row <= row;
      group_bank <= bank;
      group_row_step <= fired_row_step;
      group_half <= half;
    end
  end

  assign active = (state != IDLE);

endmodule

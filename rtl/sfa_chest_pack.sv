module sfa_chest_pack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [13:0]  in_mant_i,
  input  logic [5:0]   in_exp_i,
  input  logic [13:0]  in_mant_q,
  input  logic [5:0]   in_exp_q,
  input  logic         in_last,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [127:0] mem_wdata,
  output logic         done
);

  typedef enum logic [2:0] {
    COLLECT,
    ALIGN,
    SHIFT,
    ROUND,
    WRITE
  } phase_t;

  phase_t      phase;
  logic [2:0]  position;
  logic [1:0]  shift_step;
  logic        last_group;
  logic [5:0]  group_exp;
  logic [7:0]  address;
  logic [13:0] mant_i [5];
  logic [13:0] mant_q [5];
  logic [5:0]  exp_i [5];
  logic [5:0]  exp_q [5];
  logic [3:0]  shift_i [5];
  logic [3:0]  shift_q [5];
  logic [5:0]  entry_max;
  logic [3:0]  shift_bit;

  assign in_ready = (phase == COLLECT);
  assign entry_max = (in_exp_i > in_exp_q) ? in_exp_i : in_exp_q;
  assign shift_bit = 4'd1 << (2'd3 - shift_step);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      phase <= COLLECT;
      position <= '0;
      group_exp <= '0;
      address <= '0;
      last_group <= 1'b0;
      shift_step <= '0;
    end else begin
      case (phase)
        COLLECT: begin
          if (in_valid) begin
            if (entry_max > group_exp) begin
              group_exp <= entry_max;
            end
            if (position == 3'd4 || in_last) begin
              phase <= ALIGN;
              last_group <= in_last;
            end else begin
              position <= position + 3'd1;
            end
          end
        end
        ALIGN: begin
          phase <= SHIFT;
          shift_step <= '0;
        end
        SHIFT: begin
          shift_step <= shift_step + 2'd1;
          if (shift_step == 2'd3) begin
            phase <= ROUND;
          end
        end
        ROUND: begin
          phase <= WRITE;
        end
        default: begin
          phase <= COLLECT;
          position <= '0;
          group_exp <= '0;
          address <= address + 8'd1;
        end
      endcase
    end
  end

  // mantissas at the group exponent: shift each by its distance, at most 15, then round
  always_ff @(posedge clk) begin
    for (int e = 0; e < 5; e++) begin
      if (!rst_n || clear || phase == WRITE) begin
        mant_i[e] <= '0;
        mant_q[e] <= '0;
        exp_i[e] <= '0;
        exp_q[e] <= '0;
      end else if (phase == COLLECT && in_valid && position == 3'(e)) begin
        mant_i[e] <= in_mant_i;
        mant_q[e] <= in_mant_q;
        exp_i[e] <= in_exp_i;
        exp_q[e] <= in_exp_q;
      end else if (phase == SHIFT) begin
        if ((shift_i[e] & shift_bit) != 4'd0) begin
          mant_i[e] <= $signed(mant_i[e]) >>> shift_bit;
        end
        if ((shift_q[e] & shift_bit) != 4'd0) begin
          mant_q[e] <= $signed(mant_q[e]) >>> shift_bit;
        end
      end else if (phase == ROUND) begin
        mant_i[e] <= 14'($signed(mant_i[e] + 14'd1) >>> 1);
        mant_q[e] <= 14'($signed(mant_q[e] + 14'd1) >>> 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == ALIGN) begin
      for (int e = 0; e < 5; e++) begin
        shift_i[e] <= (group_exp - exp_i[e] > 6'd15) ? 4'd15 : 4'(group_exp - exp_i[e]);
        shift_q[e] <= (group_exp - exp_q[e] > 6'd15) ? 4'd15 : 4'(group_exp - exp_q[e]);
      end
    end
  end

  // the word goes to the memory straight from the mantissa registers
  assign mem_we = (phase == WRITE);
  assign mem_addr = address;

  always_comb begin
    mem_wdata = '0;
    mem_wdata[125:120] = group_exp;
    for (int e = 0; e < 5; e++) begin
      mem_wdata[24*e +: 12] = mant_i[e][11:0];
      mem_wdata[24*e + 12 +: 12] = mant_q[e][11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= (phase == WRITE) && last_group;
    end
  end

endmodule

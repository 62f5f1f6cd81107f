module sfa_chest_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [47:0] in_i,
  input  logic [47:0] in_q,
  output logic        done,
  output logic [9:0]  angle
);

  import sfa_pkg::*;

  typedef enum logic [3:0] {
    IDLE,
    NORMALIZE,
    TRUNCATE,
    SHIFT_X,
    SHIFT_Y,
    ROTATE_LOW,
    ROTATE_HIGH,
    FINISH
  } phase_t;

  phase_t      phase;
  logic [5:0]  count;
  logic        zero;
  logic        left_half;
  logic [48:0] wide_x;
  logic [48:0] wide_y;
  logic [39:0] x;
  logic [39:0] y;
  logic [39:0] x_shifted;
  logic [39:0] y_shifted;
  logic [39:0] shifter;
  logic [39:0] truncated_x;
  logic        clockwise;
  logic        x_carry;
  logic        y_carry;
  logic        z_carry;
  logic [20:0] x_low;
  logic [20:0] y_low;
  logic [20:0] z_low;
  logic [39:0] step_angle;
  logic [39:0] truncated_y;
  logic [39:0] z;
  logic [5:0]  left;
  logic        fits;
  logic [8:0]  index;

  // shift left by 32, 16, 8, 4, 2, 1 while both components stay within 2^46; inputs may reach 2^47,
  // so that 40 bits after dropping 10 hold the CORDIC gain
  always_comb begin
    case (count[2:0])
      3'd0: fits = (wide_x[48:14] == '0 || wide_x[48:14] == '1) && (wide_y[48:14] == '0 || wide_y[48:14] == '1);
      3'd1: fits = (wide_x[48:30] == '0 || wide_x[48:30] == '1) && (wide_y[48:30] == '0 || wide_y[48:30] == '1);
      3'd2: fits = (wide_x[48:38] == '0 || wide_x[48:38] == '1) && (wide_y[48:38] == '0 || wide_y[48:38] == '1);
      3'd3: fits = (wide_x[48:42] == '0 || wide_x[48:42] == '1) && (wide_y[48:42] == '0 || wide_y[48:42] == '1);
      3'd4: fits = (wide_x[48:44] == '0 || wide_x[48:44] == '1) && (wide_y[48:44] == '0 || wide_y[48:44] == '1);
      default: fits = (wide_x[48:45] == '0 || wide_x[48:45] == '1) && (wide_y[48:45] == '0 || wide_y[48:45] == '1);
    endcase
  end

  assign left = 6'd32 >> count[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      count <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= NORMALIZE;
            count <= '0;
          end
        end
        NORMALIZE: begin
          count <= count + 6'd1;
          if (count == 6'd5) begin
            phase <= TRUNCATE;
          end
        end
        TRUNCATE: begin
          phase <= SHIFT_X;
          count <= '0;
        end
        SHIFT_X: begin
          phase <= SHIFT_Y;
        end
        SHIFT_Y: begin
          phase <= ROTATE_LOW;
        end
        ROTATE_LOW: begin
          phase <= ROTATE_HIGH;
        end
        ROTATE_HIGH: begin
          count <= count + 6'd1;
          phase <= (count == 6'(CORDIC_STEPS - 1)) ? FINISH : SHIFT_X;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE && start) begin
      zero <= (in_i == '0) && (in_q == '0);
      left_half <= in_i[47];
      wide_x <= {in_i[47], in_i};
      wide_y <= {in_q[47], in_q};
      z <= in_i[47] ? 40'h80_0000_0000 : 40'd0;
    end else if (phase == NORMALIZE && fits) begin
      wide_x <= wide_x << left;
      wide_y <= wide_y << left;
    end else if (phase == ROTATE_LOW) begin
      z[19:0] <= z_low[19:0];
    end else if (phase == ROTATE_HIGH) begin
      z[39:20] <= z[39:20] + (step_angle[39:20] ^ {20{!clockwise}}) + {19'd0, z_carry};
    end
  end

  // the left half-plane turns by half a turn, so the vector starts within a quarter turn of the x axis;
  // negating after the truncation moves it by at most one unit in 2^35
  assign truncated_x = 40'($signed(wide_x) >>> 10);
  assign truncated_y = 40'($signed(wide_y) >>> 10);

  // vectoring: drive y to zero, z collects the angle
  always_ff @(posedge clk) begin
    if (phase == TRUNCATE) begin
      x <= left_half ? 40'd0 - truncated_x : truncated_x;
      y <= left_half ? 40'd0 - truncated_y : truncated_y;
    end else if (phase == ROTATE_LOW) begin
      x[19:0] <= x_low[19:0];
      y[19:0] <= y_low[19:0];
    end else if (phase == ROTATE_HIGH) begin
      x[39:20] <= x[39:20] + (y_shifted[39:20] ^ {20{!clockwise}}) + {19'd0, x_carry};
      y[39:20] <= y[39:20] + (x_shifted[39:20] ^ {20{clockwise}}) + {19'd0, y_carry};
    end
  end

  // clockwise while y >= 0: x += y >> i, y -= x >> i, z += atan(2^-i); each sum in two halves
  assign step_angle = CORDIC_ATAN[count];
  assign x_low = {1'b0, x[19:0]} + {1'b0, y_shifted[19:0] ^ {20{!clockwise}}} + {20'd0, !clockwise};
  assign y_low = {1'b0, y[19:0]} + {1'b0, x_shifted[19:0] ^ {20{clockwise}}} + {20'd0, clockwise};
  assign z_low = {1'b0, z[19:0]} + {1'b0, step_angle[19:0] ^ {20{!clockwise}}} + {20'd0, !clockwise};

  always_ff @(posedge clk) begin
    if (phase == SHIFT_X) begin
      clockwise <= !y[39];
    end
    if (phase == ROTATE_LOW) begin
      x_carry <= x_low[20];
      y_carry <= y_low[20];
      z_carry <= z_low[20];
    end
  end

  // one shifter serves both components
  assign shifter = $signed((phase == SHIFT_X) ? x : y) >>> count;

  always_ff @(posedge clk) begin
    if (phase == SHIFT_X) begin
      x_shifted <= shifter;
    end
    if (phase == SHIFT_Y) begin
      y_shifted <= shifter;
    end
  end

  // A = rint(1024 z) mod 1024 with z in turns, of which A_s needs only A mod 512
  assign index = 9'((z[38:29] + 10'd1) >> 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      angle <= '0;
      done <= 1'b0;
    end else begin
      done <= (phase == FINISH);
      if (phase == FINISH) begin
        angle <= zero ? 10'd0 : {1'b0, index + 9'd256} - 10'd256;
      end
    end
  end

endmodule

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

  typedef enum logic [2:0] {
    IDLE,
    NORMALIZE,
    TRUNCATE,
    SHIFT_X,
    SHIFT_Y,
    ROTATE,
    FINISH
  } phase_t;

  phase_t      phase;
  logic [5:0]  count;
  logic        zero;
  logic [48:0] wide_x;
  logic [48:0] wide_y;
  logic [39:0] x;
  logic [39:0] y;
  logic [39:0] x_shifted;
  logic [39:0] y_shifted;
  logic [39:0] shifter;
  logic [39:0] z;
  logic [5:0]  left;
  logic        fits;
  logic [8:0]  index;

  // shift left by 32, 16, 8, 4, 2, 1 while both components stay below 2^46; inputs may reach 2^47,
  // so that 40 bits after dropping 10 hold the CORDIC gain
  always_comb begin
    case (count[2:0])
      3'd0: fits = (wide_x[48:14] == '0) && (wide_y[48:14] == '0 || wide_y[48:14] == '1);
      3'd1: fits = (wide_x[48:30] == '0) && (wide_y[48:30] == '0 || wide_y[48:30] == '1);
      3'd2: fits = (wide_x[48:38] == '0) && (wide_y[48:38] == '0 || wide_y[48:38] == '1);
      3'd3: fits = (wide_x[48:42] == '0) && (wide_y[48:42] == '0 || wide_y[48:42] == '1);
      3'd4: fits = (wide_x[48:44] == '0) && (wide_y[48:44] == '0 || wide_y[48:44] == '1);
      default: fits = (wide_x[48:45] == '0) && (wide_y[48:45] == '0 || wide_y[48:45] == '1);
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
          phase <= ROTATE;
        end
        ROTATE: begin
          count <= count + 6'd1;
          phase <= (count == 6'(CORDIC_STEPS - 1)) ? FINISH : SHIFT_X;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // rotate the left half-plane by half a turn, so the vector starts within a quarter turn of the x axis
  always_ff @(posedge clk) begin
    if (phase == IDLE && start) begin
      zero <= (in_i == '0) && (in_q == '0);
      if (in_i[47]) begin
        wide_x <= 49'd0 - {in_i[47], in_i};
        wide_y <= 49'd0 - {in_q[47], in_q};
        z <= 40'h80_0000_0000;
      end else begin
        wide_x <= {in_i[47], in_i};
        wide_y <= {in_q[47], in_q};
        z <= '0;
      end
    end else if (phase == NORMALIZE && fits) begin
      wide_x <= wide_x << left;
      wide_y <= wide_y << left;
    end else if (phase == ROTATE) begin
      z <= y[39] ? z - CORDIC_ATAN[count] : z + CORDIC_ATAN[count];
    end
  end

  // vectoring: drive y to zero, z collects the angle
  always_ff @(posedge clk) begin
    if (phase == TRUNCATE) begin
      x <= 40'($signed(wide_x) >>> 10);
      y <= 40'($signed(wide_y) >>> 10);
    end else if (phase == ROTATE) begin
      if (y[39]) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
      end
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

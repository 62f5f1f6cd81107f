module sfa_classify_accumulator #(
  parameter int WIDTH = 45,
  parameter int INPUT_WIDTH = 32,
  parameter int LOW_WIDTH = 24
) (
  input  logic                   clk,
  input  logic                   clear,
  input  logic                   add,
  input  logic [INPUT_WIDTH-1:0] value,
  output logic [WIDTH-1:0]       total
);

  localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;
  localparam int SPILL_WIDTH = INPUT_WIDTH - LOW_WIDTH;

  // The carry out of the low half reaches the high half a cycle later, so
  // total is complete two cycles after the last add.
  logic [LOW_WIDTH-1:0]   low;
  logic                   low_carry;
  logic [HIGH_WIDTH-1:0]  high;
  logic [SPILL_WIDTH-1:0] spill;
  logic [LOW_WIDTH:0]     low_sum;

  assign low_sum = {1'b0, low} + {1'b0, add ? value[LOW_WIDTH-1:0] : LOW_WIDTH'(0)};

  always_ff @(posedge clk) begin
    if (clear) begin
      low <= '0;
      low_carry <= 1'b0;
      high <= '0;
      spill <= '0;
    end else begin
      low <= low_sum[LOW_WIDTH-1:0];
      low_carry <= low_sum[LOW_WIDTH];
      spill <= add ? value[INPUT_WIDTH-1:LOW_WIDTH] : '0;
      high <= high + HIGH_WIDTH'(spill) + HIGH_WIDTH'(low_carry);
    end
  end

  assign total = {high, low};

endmodule

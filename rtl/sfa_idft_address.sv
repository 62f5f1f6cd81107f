module sfa_idft_address (
  input  logic [35:0] digits,
  input  logic [3:0]  e1,
  input  logic [2:0]  e2,
  input  logic        slot,
  output logic [2:0]  bank,
  output logic [6:0]  row,
  output logic        half
);

  logic [2:0] digit [12];

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      digit[k] = digits[3*k +: 3];
    end
  end

  // row: the remaining digits of N1 packed in the low bits, then those of N2 and N3
  logic [5:0] rest_low;
  logic [6:0] rest_three;
  logic [4:0] rest_five;
  logic [6:0] five_scaled;
  logic [6:0] rest_high;
  logic [6:0]  high_shifted;
  logic [6:0] row_in_slot;

  assign rest_low = {digit[4][1:0], digit[3][1:0], digit[2][1:0]};
  assign rest_three = 7'(digit[6]) + 7'(3 * digit[7]) + 7'(9 * digit[8]) + 7'(27 * digit[9]);
  assign rest_five = 5'(digit[10]) + 5'(5 * digit[11]);

  always_comb begin
    case (e2)
      3'd1: five_scaled = 7'(rest_five);
      3'd2: five_scaled = 7'(3 * rest_five);
      3'd3: five_scaled = 7'(9 * rest_five);
      default: five_scaled = 7'(27 * rest_five);
    endcase
  end

  assign rest_high = rest_three + five_scaled;
  assign high_shifted = rest_high << (e1 - 4'd2);
  assign row_in_slot = high_shifted | {1'b0, rest_low};
  assign row = {row_in_slot[6] ^ slot, row_in_slot[5:0]};

  // bank: digit sum, with P' counted three times, modulo six
  logic [5:0] digit_sum;

  always_comb begin
    digit_sum = 6'(3 * digit[1]);
    for (int k = 2; k < 12; k++) begin
      digit_sum = digit_sum + 6'(digit[k]);
    end
  end

  assign bank = 3'(digit_sum % 6'd6);
  assign half = digit[0][0];

endmodule

module sfa_idft_drain (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              start_slot,
  input  logic [5:0]        start_size,
  input  logic [15:0]       start_tag,
  output logic              finished,
  output logic              read_valid,
  output logic [2:0]        read_bank,
  output logic [6:0]        read_row,
  input  logic              read_grant,
  input  logic [5:0][63:0]  read_words,
  output logic              y_valid,
  output logic [15:0]       y_i,
  output logic [15:0]       y_q,
  output logic [10:0]       y_index,
  output logic              y_last,
  output logic [15:0]       y_tag,
  output logic [5:0]        y_size,
  output logic              active
);

  logic        slot;
  logic [5:0]  size_held;
  logic [15:0] tag_held;
  logic        running;

  logic [3:0]  e1;
  logic [2:0]  e2;
  logic [10:0] total;
  logic [35:0] radices;
  // the size table serves load, transform and drain, and each uses part of it
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0]  e3;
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

  // output index k as the digits of k mod N1, k mod N2 and k mod N3, the first
  // digit least significant; those are the digits of the digit-reversed position
  logic [35:0] digits;
  logic [35:0] digits_next;
  logic [10:0] index;

  function automatic logic [3:0] digit_increment(logic [2:0] value, logic carry, logic [2:0] radix);
    if (!carry) begin
      return {1'b0, value};
    end
    if (value == radix - 3'd1) begin
      return 4'b1000;
    end
    return {1'b0, value + 3'd1};
  endfunction

  always_comb begin
    logic [3:0] result;
    logic       carry;
    logic [1:0] first;

    digits_next = digits;

    first = {digits[3], digits[0]} + 2'd1;
    digits_next[2:0] = {2'd0, first[0]};
    digits_next[5:3] = {2'd0, first[1]};
    carry = ({digits[3], digits[0]} == 2'd3);
    for (int k = 2; k <= 4; k++) begin
      result = digit_increment(digits[3*k +: 3], carry, radices[3*k +: 3]);
      digits_next[3*k +: 3] = result[2:0];
      carry = result[3];
    end

    carry = 1'b1;
    for (int k = 5; k <= 9; k++) begin
      result = digit_increment(digits[3*k +: 3], carry, radices[3*k +: 3]);
      digits_next[3*k +: 3] = result[2:0];
      carry = result[3];
    end

    carry = 1'b1;
    for (int k = 10; k <= 11; k++) begin
      result = digit_increment(digits[3*k +: 3], carry, radices[3*k +: 3]);
      digits_next[3*k +: 3] = result[2:0];
      carry = result[3];
    end
  end

  logic [2:0] bank;
  logic [6:0] row;
  logic       half;

  sfa_idft_address u_address (
    .digits (digits),
    .e1     (e1),
    .e2     (e2),
    .slot   (slot),
    .bank   (bank),
    .row    (row),
    .half   (half)
  );

  // read candidate: one entry, refilled from the counter when it is granted or empty
  logic        read_half;
  logic [10:0] read_index;
  logic        read_last;
  logic        fill;

  assign fill = running && (!read_valid || read_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot <= 1'b0;
      size_held <= 6'd0;
      tag_held <= 16'd0;
      digits <= '0;
      index <= 11'd0;
      read_valid <= 1'b0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      if (start) begin
        running <= 1'b1;
        slot <= start_slot;
        size_held <= start_size;
        tag_held <= start_tag;
        digits <= '0;
        index <= 11'd0;
      end else if (fill) begin
        digits <= digits_next;
        index <= index + 11'd1;
        if (index == total - 11'd1) begin
          running <= 1'b0;
        end
      end
      if (fill) begin
        read_valid <= 1'b1;
      end else if (read_grant) begin
        read_valid <= 1'b0;
      end
      if (read_grant && read_last) begin
        finished <= 1'b1;
      end
    end
  end

  logic [5:0]  read_size;
  logic [15:0] read_tag;

  always_ff @(posedge clk) begin
    if (fill) begin
      read_bank <= bank;
      read_row <= row;
      read_half <= half;
      read_index <= index;
      read_last <= (index == total - 11'd1);
      read_size <= size_held;
      read_tag <= tag_held;
    end
  end

  // the word arrives two cycles after the grant
  logic        granted [2];
  logic [2:0]  granted_bank [2];
  logic        granted_half [2];
  logic [10:0] granted_index [2];
  logic        granted_last [2];
  logic [5:0]  granted_size [2];
  logic [15:0] granted_tag [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted[0] <= 1'b0;
      granted[1] <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      granted[0] <= read_grant;
      granted[1] <= granted[0];
      y_valid <= granted[1];
    end
  end

  always_ff @(posedge clk) begin
    granted_bank[0] <= read_bank;
    granted_half[0] <= read_half;
    granted_index[0] <= read_index;
    granted_last[0] <= read_last;
    granted_size[0] <= read_size;
    granted_tag[0] <= read_tag;
    granted_bank[1] <= granted_bank[0];
    granted_half[1] <= granted_half[0];
    granted_index[1] <= granted_index[0];
    granted_last[1] <= granted_last[0];
    granted_size[1] <= granted_size[0];
    granted_tag[1] <= granted_tag[0];
  end

  logic [7:0][63:0] bank_words;
  logic [63:0]      word;
  logic [31:0]      point;

  // six banks, padded to eight for the 3-bit bank number
  assign bank_words = {128'd0, read_words};
  assign word = bank_words[granted_bank[1]];
  assign point = granted_half[1] ? word[63:32] : word[31:0];

  always_ff @(posedge clk) begin
    if (granted[1]) begin
      y_i <= point[15:0];
      y_q <= point[31:16];
      y_index <= granted_index[1];
      y_last <= granted_last[1];
      y_tag <= granted_tag[1];
      y_size <= granted_size[1];
    end
  end

  assign active = running || read_valid || granted[0] || granted[1];

endmodule

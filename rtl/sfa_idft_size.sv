module sfa_idft_size (
  input  logic [5:0]  size,
  output logic [3:0]  e1,
  output logic [2:0]  e2,
  output logic [1:0]  e3,
  output logic [10:0] total,
  output logic [35:0] radices,
  output logic [35:0] steps
);

  // digit slots, three bits each: 0 h, 1 P' (the first radix-4 digit of N1
  // is 2 P' + h), 2..4 further digits of N1, 5..9 digits of N2, 10..11 of N3

  function automatic int log_of(int value, int base);
    int count;
    count = 0;
    while (value > 1) begin
      value = value / base;
      count = count + 1;
    end
    return count;
  endfunction

  function automatic int inverse_of(int value, int modulus);
    int result;
    result = 0;
    for (int t = 0; t < modulus; t++) begin
      if ((value * t) % modulus == 1) begin
        result = t;
      end
    end
    return result;
  endfunction

  // natural position digits of the load step, most significant digit first
  function automatic logic [35:0] step_digits(logic [5:0] z);
    logic [35:0] digits;
    int m_total;
    int n1;
    int n2;
    int n3;
    int t;
    int weight;
    int radix;
    int slot;
    m_total = int'(sfa_pkg::SIZE_M[z]);
    n1 = int'(sfa_pkg::SIZE_N1[z]);
    n2 = int'(sfa_pkg::SIZE_N2[z]);
    n3 = int'(sfa_pkg::SIZE_N3[z]);
    digits = '0;

    t = inverse_of(m_total / n1, n1);
    weight = n1 / 4;
    digits[2:0] = 3'((t / weight) % 2);
    digits[5:3] = 3'((t / weight) / 2);
    slot = 2;
    while (weight > 1) begin
      radix = (weight == 2) ? 2 : 4;
      weight = weight / radix;
      digits[3*slot +: 3] = 3'((t / weight) % radix);
      slot = slot + 1;
    end

    t = inverse_of(m_total / n2, n2);
    weight = n2;
    slot = 5;
    while (weight > 1) begin
      weight = weight / 3;
      digits[3*slot +: 3] = 3'((t / weight) % 3);
      slot = slot + 1;
    end

    t = (n3 > 1) ? inverse_of(m_total / n3, n3) : 0;
    weight = n3;
    slot = 10;
    while (weight > 1) begin
      weight = weight / 5;
      digits[3*slot +: 3] = 3'((t / weight) % 5);
      slot = slot + 1;
    end
    return digits;
  endfunction

  function automatic logic [35:0] slot_radices(logic [5:0] z);
    logic [35:0] radix;
    int n1_log;
    int n2_log;
    int n3_log;
    n1_log = log_of(int'(sfa_pkg::SIZE_N1[z]), 2);
    n2_log = log_of(int'(sfa_pkg::SIZE_N2[z]), 3);
    n3_log = log_of(int'(sfa_pkg::SIZE_N3[z]), 5);
    for (int slot = 0; slot < 12; slot++) begin
      radix[3*slot +: 3] = 3'd1;
    end
    radix[2:0] = 3'd2;
    radix[5:3] = 3'd2;
    for (int s = 1; 2 * s < n1_log; s++) begin
      radix[3*(1+s) +: 3] = (2 * s + 1 == n1_log) ? 3'd2 : 3'd4;
    end
    for (int s = 0; s < n2_log; s++) begin
      radix[3*(5+s) +: 3] = 3'd3;
    end
    for (int s = 0; s < n3_log; s++) begin
      radix[3*(10+s) +: 3] = 3'd5;
    end
    return radix;
  endfunction

  typedef struct packed {
    logic [3:0]  e1;
    logic [2:0]  e2;
    logic [1:0]  e3;
    logic [10:0] total;
    logic [35:0] radices;
    logic [35:0] steps;
  } entry_t;

  function automatic entry_t make_entry(logic [5:0] z);
    entry_t entry;
    entry.e1 = 4'(log_of(int'(sfa_pkg::SIZE_N1[z]), 2));
    entry.e2 = 3'(log_of(int'(sfa_pkg::SIZE_N2[z]), 3));
    entry.e3 = 2'(log_of(int'(sfa_pkg::SIZE_N3[z]), 5));
    entry.total = sfa_pkg::SIZE_M[z];
    entry.radices = slot_radices(z);
    entry.steps = step_digits(z);
    return entry;
  endfunction

  // a row for every 6-bit size, those past the last size a copy of size 0
  typedef entry_t [sfa_pkg::SIZE_ROWS-1:0] size_table_t;

  function automatic size_table_t make_table();
    size_table_t entries;
    for (int z = 0; z < sfa_pkg::SIZE_ROWS; z++) begin
      entries[z] = make_entry(6'(z < sfa_pkg::NUM_SIZES ? z : 0));
    end
    return entries;
  endfunction

  localparam size_table_t SIZE_TABLE = make_table();

  entry_t entry;

  assign entry = SIZE_TABLE[size];

  assign e1 = entry.e1;
  assign e2 = entry.e2;
  assign e3 = entry.e3;
  assign total = entry.total;
  assign radices = entry.radices;
  assign steps = entry.steps;

endmodule

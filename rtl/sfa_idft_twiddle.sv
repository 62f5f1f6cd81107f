module sfa_idft_twiddle (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rst_n,
  input  logic               register_enable,
  input  logic               tw_we,
  input  logic [7:0]         tw_addr,
  input  logic [31:0]        tw_data,
  input  logic               set_valid,
  input  logic               set_identity,
  input  logic [7:0]         set_exponent,
  input  logic [1:0]         set_table,
  input  logic [2:0]         set_words,
  output logic               take,
  output logic               take_identity,
  output logic [3:0][16:0]   next_cosine,
  output logic [3:0][17:0]   next_sine_less_cosine,
  output logic [3:0][17:0]   next_cosine_plus_sine
);

  // table write port, registered next to the pins
  logic        write_q;
  logic [7:0]  write_addr_q;
  logic [31:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= tw_we;
    end
  end

  always_ff @(posedge clk) begin
    write_addr_q <= tw_addr;
    write_data_q <= tw_data;
  end

  // The set pipeline runs behind the dispatcher's gate enable. The write port
  // registers above and the table stay on the free clock.
  logic set_clk;

  sfa_clock_gate u_set_gate (
    .clk          (clk),
    .enable       (register_enable),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (set_clk)
  );

  // set events, ages 2 to 8 after dispatch
  typedef struct packed {
    logic       valid;
    logic       identity;
    logic [7:0] exponent;
    logic [1:0] kind;
    logic [2:0] words;
  } set_t;

  set_t age [2:8];
  set_t age_one;

  assign age_one = '{valid: set_valid, identity: set_identity, exponent: set_exponent,
                     kind: set_table, words: set_words};

  always_ff @(posedge set_clk) begin
    if (!rst_n) begin
      for (int a = 2; a <= 8; a++) begin
        age[a] <= '0;
      end
    end else begin
      age[2] <= age_one;
      for (int a = 3; a <= 8; a++) begin
        age[a] <= age[a-1];
      end
    end
  end

  // word q of a set is addressed at age 5 - words + q, so that the last word
  // lands in the next set one cycle before the set's first butterfly needs it
  logic       fetch;
  logic [2:0] fetch_word;
  logic [7:0] fetch_exponent;
  logic [1:0] fetch_kind;

  always_comb begin
    fetch = 1'b0;
    fetch_word = 3'd0;
    fetch_exponent = 8'd0;
    fetch_kind = 2'd0;
    for (int a = 2; a <= 5; a++) begin
      logic [3:0] word;
      word = 4'(a) + 4'(age[a].words) - 4'd5;
      if (age[a].valid && !age[a].identity && word >= 4'd1 && word <= 4'(age[a].words)) begin
        fetch = 1'b1;
        fetch_word = word[2:0];
        fetch_exponent = age[a].exponent;
        fetch_kind = age[a].kind;
      end
    end
  end

  logic [9:0] multiple;
  logic [7:0] word_addr;
  logic [1:0] quadrant;
  logic       conjugate;

  assign multiple = 10'(fetch_exponent) * 10'(fetch_word);

  always_comb begin
    quadrant = 2'd0;
    conjugate = 1'b0;
    case (fetch_kind)
      2'd0: begin
        word_addr = {2'd0, multiple[5:0]};
        quadrant = multiple[7:6];
      end
      2'd1: begin
        if (multiple <= 10'd121) begin
          word_addr = 8'(10'd65 + multiple);
        end else begin
          word_addr = 8'(10'd308 - multiple);
          conjugate = 1'b1;
        end
      end
      default: begin
        if (multiple <= 10'd12) begin
          word_addr = 8'(10'd187 + multiple);
        end else begin
          word_addr = 8'(10'd212 - multiple);
          conjugate = 1'b1;
        end
      end
    endcase
  end

  logic       read_q;
  logic [7:0] read_addr_q;
  logic [2:0] read_word_q;
  logic [1:0] read_quadrant_q;
  logic       read_conjugate_q;
  logic       data_q;
  logic [2:0] data_word_q;
  logic [1:0] data_quadrant_q;
  logic       data_conjugate_q;

  always_ff @(posedge set_clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      data_q <= 1'b0;
    end else begin
      read_q <= fetch;
      data_q <= read_q;
    end
  end

  always_ff @(posedge set_clk) begin
    read_addr_q <= word_addr;
    read_word_q <= fetch_word;
    read_quadrant_q <= quadrant;
    read_conjugate_q <= conjugate;
    data_word_q <= read_word_q;
    data_quadrant_q <= read_quadrant_q;
    data_conjugate_q <= read_conjugate_q;
  end

  logic [31:0] table_word;

  sfa_sram_256x32 u_table (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (write_q || read_q),
    .we    (write_q),
    .addr  (write_q ? write_addr_q : read_addr_q),
    .wdata (write_data_q),
    .rdata (table_word)
  );

  // quadrant and conjugate symmetry of the stored words
  logic signed [16:0] word_cos;
  logic signed [16:0] word_sin;
  logic signed [16:0] fetched_cos;
  logic signed [16:0] fetched_sin;

  assign word_cos = 17'(signed'(table_word[15:0]));
  assign word_sin = 17'(signed'(table_word[31:16]));

  always_comb begin
    case (data_quadrant_q)
      2'd0: begin
        fetched_cos = word_cos;
        fetched_sin = word_sin;
      end
      2'd1: begin
        fetched_cos = -word_sin;
        fetched_sin = word_cos;
      end
      2'd2: begin
        fetched_cos = -word_cos;
        fetched_sin = -word_sin;
      end
      default: begin
        fetched_cos = word_sin;
        fetched_sin = -word_cos;
      end
    endcase
    if (data_conjugate_q) begin
      fetched_sin = -word_sin;
    end
  end

  logic signed [16:0] next_cos [4];
  logic signed [16:0] next_sin [4];

  always_ff @(posedge set_clk) begin
    if (data_q) begin
      for (int q = 0; q < 4; q++) begin
        if (data_word_q == 3'(q + 1)) begin
          next_cos[q] <= fetched_cos;
          next_sin[q] <= fetched_sin;
        end
      end
    end
  end

  // the lanes take the set when its first butterfly reaches their multipliers
  assign take = age[8].valid;
  assign take_identity = age[8].identity;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      next_cosine[q] = next_cos[q];
      next_sine_less_cosine[q] = 18'(next_sin[q]) - 18'(next_cos[q]);
      next_cosine_plus_sine[q] = 18'(next_cos[q]) + 18'(next_sin[q]);
    end
  end

endmodule

`timescale 1ps / 1ps

module tb_classify;
  import sfa_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        y_valid;
  logic [15:0] y_i;
  logic [15:0] y_q;
  logic [10:0] y_index;
  logic        y_last;
  logic [15:0] y_tag;
  logic [5:0]  y_size;
  logic        start;
  logic [5:0]  size_index;
  logic        finish;
  logic        done;
  logic [1:0]  mod;
  logic [7:0]  evm;

  sfa_classify dut (.*);

  always #472 clk = ~clk;

  logic [63:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  task automatic idle_cycles(int count);
    repeat (count) begin
      @(posedge clk);
      y_valid <= 1'b0;
      y_i <= 16'(next_random());
      y_q <= 16'(next_random());
      y_tag <= 16'(next_random());
    end
  endtask

  task automatic send(logic [15:0] tag, int index, logic last, logic [15:0] i, logic [15:0] q, int gap_percent);
    if (random_below(100) < gap_percent) begin
      idle_cycles(1 + random_below(3));
    end
    @(posedge clk);
    y_valid <= 1'b1;
    y_tag <= tag;
    y_index <= 11'(index);
    y_last <= last;
    y_size <= size_index;
    y_i <= i;
    y_q <= q;
  endtask

  // pilot passes share the stream and must not reach the sums
  task automatic pilot_pass(int count);
    for (int k = 0; k < count; k++) begin
      send({2'b01, 1'b0, 6'(random_below(60)), 4'd0, 1'b0, 2'b00}, k, k == count - 1,
           16'(next_random()), 16'(next_random()), 0);
    end
  endtask

  int file;
  int fields;
  string word;
  int case_size;
  int expected_mod;
  int expected_evm;
  int sample_count;
  int width;
  int spacing [4];
  int value_i;
  int value_q;
  int subcarriers;
  int gap_percent;
  int cases = 0;
  int errors = 0;
  int wait_cycles;
  int longest_wait = 0;
  string path;

  initial begin
    if (!$value$plusargs("cases=%s", path)) begin
      path = "cases.txt";
    end
    random_state = 64'h2545_F491_4F6C_DD1D;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    rst_n = 1'b0;
    y_valid = 1'b0;
    y_i = '0;
    y_q = '0;
    y_index = '0;
    y_last = 1'b0;
    y_tag = '0;
    y_size = '0;
    start = 1'b0;
    size_index = '0;
    finish = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    forever begin
      fields = $fscanf(file, "%s %d %d %d %d %d %d %d %d %d", word, case_size, expected_mod, expected_evm,
                       sample_count, width, spacing[0], spacing[1], spacing[2], spacing[3]);
      if (fields != 10) begin
        $display("FAIL unreadable case file");
        errors++;
        break;
      end
      if (word == "end") begin
        break;
      end
      if (SIZE_W[case_size] != 19'(width) || SIZE_DELTA[case_size][0] != 19'(spacing[0]) ||
          SIZE_DELTA[case_size][1] != 19'(spacing[1]) || SIZE_DELTA[case_size][2] != 19'(spacing[2]) ||
          SIZE_DELTA[case_size][3] != 19'(spacing[3])) begin
        $display("MISMATCH table constants of size %0d differ from the package", case_size);
        errors++;
      end

      @(posedge clk);
      start <= 1'b1;
      size_index <= 6'(case_size);
      @(posedge clk);
      start <= 1'b0;
      gap_percent = random_below(2) == 0 ? 0 : random_below(30);
      subcarriers = sample_count / 12;
      for (int symbol = 0; symbol < 12; symbol++) begin
        if (random_below(4) == 0) begin
          pilot_pass(subcarriers);
        end
        for (int k = 0; k < subcarriers; k++) begin
          fields = $fscanf(file, "%d %d", value_i, value_q);
          send({2'b10, 1'b0, 6'd0, 4'(symbol), symbol == 11, 2'b00}, k, k == subcarriers - 1,
               16'(value_i), 16'(value_q), gap_percent);
        end
      end
      idle_cycles(random_below(3));
      @(posedge clk);
      y_valid <= 1'b0;
      finish <= 1'b1;
      @(posedge clk);
      finish <= 1'b0;
      wait_cycles = 0;
      while (!done) begin
        @(posedge clk);
        wait_cycles++;
        if (wait_cycles > 1000) begin
          $display("FAIL no done");
          $finish;
        end
      end
      if (wait_cycles > longest_wait) begin
        longest_wait = wait_cycles;
      end
      cases++;
      if (mod != 2'(expected_mod) || evm != 8'(expected_evm)) begin
        errors++;
        $display("MISMATCH case %0d (size %0d): mod %0d evm %0d, expected mod %0d evm %0d", cases, case_size,
                 mod, evm, expected_mod, expected_evm);
      end
      @(posedge clk);
      if (done) begin
        errors++;
        $display("MISMATCH done longer than one cycle");
      end
    end

    $display("finish to done: at most %0d cycles", longest_wait);
    if (errors == 0 && cases > 0) begin
      $display("PASS %0d cases", cases);
    end else begin
      $display("FAIL %0d errors in %0d cases", errors, cases);
    end
    $finish;
  end

endmodule

module tb_seqgen;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [5:0]  size_index = '0;
  logic [4:0]  u = '0;
  logic        v = 1'b0;
  logic        seq_valid;
  logic        seq_ready = 1'b0;
  logic [15:0] seq_i;
  logic [15:0] seq_q;
  logic        seq_last;
  logic        lk_req = 1'b0;
  logic [9:0]  lk_angle = '0;
  logic        lk_valid;
  logic [15:0] lk_i;
  logic [15:0] lk_q;

  sfa_seqgen dut (.*);

  always #1 clk = ~clk;

  int file;
  int count;
  int errors = 0;
  int points = 0;
  int expect_i [1200];
  int expect_q [1200];
  int size;
  int group;
  int number;
  int length;
  int ready_percent;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 10) begin
        $display("mismatch: %s", message);
      end
    end
  endtask

  task automatic run_case();
    int taken = 0;
    int waited = 0;
    @(negedge clk);
    start = 1'b1;
    size_index = 6'(size);
    u = 5'(group);
    v = number[0];
    @(negedge clk);
    start = 1'b0;
    while (taken < length) begin
      seq_ready = ($urandom_range(99) < ready_percent);
      @(posedge clk);
      if (seq_valid && seq_ready) begin
        check(int'($signed(seq_i)) == expect_i[taken] && int'($signed(seq_q)) == expect_q[taken],
              $sformatf("z %0d u %0d v %0d n %0d: got %0d %0d, expected %0d %0d", size, group,
                        number, taken, $signed(seq_i), $signed(seq_q), expect_i[taken],
                        expect_q[taken]));
        check(seq_last == (taken == length - 1), $sformatf("last flag at n %0d", taken));
        taken++;
        points++;
      end
      waited++;
      if (waited > 20 * length + 100) begin
        $fatal(1, "stream stalled at z %0d n %0d", size, taken);
      end
      @(negedge clk);
    end
    seq_ready = 1'b1;
    repeat (4) begin
      @(posedge clk);
      check(!seq_valid, "valid after the last point");
    end
    @(negedge clk);
    seq_ready = 1'b0;
  endtask

  task automatic run_lookups();
    int angle_i;
    int angle_q;
    for (int angle = 0; angle < 1024; angle++) begin
      void'($fscanf(file, "%d %d", angle_i, angle_q));
      @(negedge clk);
      lk_req = 1'b1;
      lk_angle = 10'(angle);
      @(negedge clk);
      lk_req = 1'b0;
      for (int wait_cycles = 1; wait_cycles <= 3; wait_cycles++) begin
        check(lk_valid == (wait_cycles == 3), $sformatf("lookup latency, angle %0d", angle));
        if (wait_cycles == 3) begin
          check(int'($signed(lk_i)) == angle_i && int'($signed(lk_q)) == angle_q,
                $sformatf("P(%0d): got %0d %0d, expected %0d %0d", angle, $signed(lk_i),
                          $signed(lk_q), angle_i, angle_q));
        end
        if (wait_cycles < 3) begin
          @(negedge clk);
        end
      end
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    void'($fscanf(file, "%d", count));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int c = 0; c < count; c++) begin
      if ($fscanf(file, "%d %d %d %d", size, group, number, length) != 4) begin
        $fatal(1, "vector file ends early at case %0d", c);
      end
      for (int n = 0; n < length; n++) begin
        void'($fscanf(file, "%d %d", expect_i[n], expect_q[n]));
      end
      ready_percent = (c % 3 == 0) ? 100 : 30 + 20 * (c % 3);
      run_case();
    end
    run_lookups();
    if (count == 0 || points == 0) begin
      $fatal(1, "no vectors were checked");
    end
    if (errors != 0) begin
      $fatal(1, "seqgen: %0d mismatches", errors);
    end
    $display("seqgen: %0d sequences, %0d points and 1024 lookups match", count, points);
    $finish;
  end

endmodule

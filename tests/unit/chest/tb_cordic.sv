module tb_cordic;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [47:0] in_i = '0;
  logic [47:0] in_q = '0;
  logic        done;
  logic [9:0]  angle;

  always #1 clk = ~clk;

  sfa_chest_cordic dut (.*);

  initial begin
    string path;
    int file;
    int count;
    longint value_i;
    longint value_q;
    int expected;
    int errors = 0;
    int latency = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    void'($fscanf(file, "%d", count));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int c = 0; c < count; c++) begin
      if ($fscanf(file, "%d %d %d", value_i, value_q, expected) != 3) begin
        $fatal(1, "vector file ends early at case %0d", c);
      end
      @(negedge clk);
      start = 1'b1;
      in_i = 48'(value_i);
      in_q = 48'(value_q);
      @(negedge clk);
      start = 1'b0;
      latency = 1;
      while (!done) begin
        @(negedge clk);
        latency++;
        if (latency > 200) begin
          $fatal(1, "no angle for case %0d", c);
        end
      end
      if (int'($signed(angle)) != expected) begin
        errors++;
        $display("C = %0d %0d: got %0d, expected %0d", value_i, value_q, $signed(angle), expected);
      end
    end
    if (count == 0) begin
      $fatal(1, "no vectors");
    end
    if (errors != 0) begin
      $fatal(1, "cordic: %0d mismatches", errors);
    end
    $display("cordic: %0d angles match, %0d cycles from start to done", count, latency);
    $finish;
  end

endmodule

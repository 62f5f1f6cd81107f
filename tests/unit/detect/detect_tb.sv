module detect_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [22:0]  det_threshold;
  logic [3:0]   pucch_blocks;
  logic         rd_en;
  logic [10:0]  rd_addr;
  logic [239:0] rd_data;
  logic         run_valid;
  logic [6:0]   run_start;
  logic [6:0]   run_len;
  logic [1:0]   run_class;
  logic         run_next = 1'b0;
  logic         done;

  sfa_alloc_detect dut (.*);

  always #1 clk = !clk;

  // buffer model: word three cycles after the read
  logic [239:0] words [1400];
  logic [239:0] read_pipe [2];
  int           read_count;

  always_ff @(posedge clk) begin
    read_pipe[0] <= rd_en ? words[rd_addr] : 240'd0;
    read_pipe[1] <= read_pipe[0];
    rd_data <= read_pipe[1];
    if (start) begin
      read_count <= 0;
    end else if (rd_en) begin
      read_count <= read_count + 1;
    end
    if (rd_en) begin
      if (!((rd_addr >= 11'd300 && rd_addr < 11'd400) || (rd_addr >= 11'd1000 && rd_addr < 11'd1100))) begin
        $error("read outside the reference symbols: %0d", rd_addr);
      end
    end
  end

  int expected [100][3];
  int expected_count;
  int errors = 0;

  task automatic load_case(string name);
    int fd;
    int threshold;
    int pucch;
    $readmemh({name, ".mem"}, words);
    fd = $fopen({name, ".exp"}, "r");
    if (fd == 0) begin
      $fatal(1, "no expected runs for %s", name);
    end
    void'($fscanf(fd, "%h %h %h", threshold, pucch, expected_count));
    for (int k = 0; k < expected_count; k++) begin
      void'($fscanf(fd, "%h %h %h", expected[k][0], expected[k][1], expected[k][2]));
    end
    $fclose(fd);
    det_threshold = 23'(threshold);
    pucch_blocks = 4'(pucch);
  endtask

  task automatic run_case(string name, int seed);
    int got;
    int cycles;
    void'($urandom(seed));
    load_case(name);
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    got = 0;
    cycles = 0;
    while (!done) begin
      @(posedge clk);
      cycles++;
      if (cycles > 20000) begin
        $error("%s: no end of scan", name);
        errors++;
        return;
      end
      if (run_valid && !run_next) begin
        if (got >= expected_count) begin
          $error("%s: extra run %0d+%0d", name, run_start, run_len);
          errors++;
        end else if (run_start != 7'(expected[got][0]) || run_len != 7'(expected[got][1])
                     || run_class != 2'(expected[got][2])) begin
          $error("%s: run %0d is %0d+%0d class %0d, expected %0d+%0d class %0d", name, got,
                 run_start, run_len, run_class, expected[got][0], expected[got][1], expected[got][2]);
          errors++;
        end
        got++;
        repeat ($urandom_range(0, 5)) @(posedge clk);
        run_next <= 1'b1;
        @(posedge clk);
        run_next <= 1'b0;
        if (run_valid && !done) begin
          @(posedge clk);
        end
      end
    end
    if (got != expected_count) begin
      $error("%s: %0d runs, expected %0d", name, got, expected_count);
      errors++;
    end
    if (read_count != 200) begin
      $error("%s: %0d reads", name, read_count);
      errors++;
    end
    $display("%s: %0d runs in %0d cycles", name, got, cycles);
  endtask

  initial begin
    string folder;
    string name;
    int    list;
    int    count = 0;
    if (!$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "+cases=FOLDER missing");
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    list = $fopen({folder, "/cases.txt"}, "r");
    if (list == 0) begin
      $fatal(1, "no case list in %s", folder);
    end
    while ($fscanf(list, "%s", name) == 1) begin
      run_case({folder, "/", name}, 1 + count);
      count++;
    end
    $fclose(list);
    if (count == 0) begin
      $fatal(1, "empty case list");
    end
    // a new start in the middle of a scan restarts it
    load_case({folder, "/random0"});
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    repeat (300) @(posedge clk);
    run_case({folder, "/random1"}, 11);
    if (errors == 0) begin
      $display("DETECT PASS");
    end else begin
      $display("DETECT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule

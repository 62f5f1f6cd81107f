module tb_chest;

  logic         clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [2:0]   cmd_op = '0;
  logic [6:0]   cmd_start_block = '0;
  logic [5:0]   cmd_size = '0;
  logic [4:0]   cmd_u = '0;
  logic         cmd_v = 1'b0;
  logic [3:0]   cmd_cs = '0;
  logic [3:0]   cmd_symbol = '0;
  logic [15:0]  cmd_tag = '0;
  logic [3:0]   pilot_shift = 4'd10;
  logic         done;
  logic         rd_en;
  logic [10:0]  rd_addr;
  logic [239:0] rd_data;
  logic         seq_start;
  logic [5:0]   seq_size;
  logic [4:0]   seq_u;
  logic         seq_v;
  logic         seq_valid;
  logic         seq_ready;
  logic [15:0]  seq_i;
  logic [15:0]  seq_q;
  logic         seq_last;
  logic         lk_req;
  logic [9:0]   lk_angle;
  logic         lk_valid;
  logic [15:0]  lk_i;
  logic [15:0]  lk_q;
  logic         x_valid;
  logic         x_ready = 1'b0;
  logic [15:0]  x_i;
  logic [15:0]  x_q;
  logic         x_last;
  logic [5:0]   x_size;
  logic [15:0]  x_tag;

  sfa_chest dut (.*);

  sfa_seqgen u_seqgen (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .start      (seq_start),
    .size_index (seq_size),
    .u          (seq_u),
    .v          (seq_v),
    .seq_valid  (seq_valid),
    .seq_ready  (seq_ready),
    .seq_i      (seq_i),
    .seq_q      (seq_q),
    .seq_last   (seq_last),
    .lk_req     (lk_req),
    .lk_angle   (lk_angle),
    .lk_valid   (lk_valid),
    .lk_i       (lk_i),
    .lk_q       (lk_q)
  );

  always #1 clk = ~clk;

  // subframe buffer: data three cycles after the read, zero otherwise
  logic [239:0] buffer [1400];
  logic [239:0] read_pipe [3];
  logic         read_valid [3];

  always_ff @(posedge clk) begin
    read_valid[0] <= rd_en;
    read_pipe[0] <= rd_en ? buffer[rd_addr] : '0;
    read_valid[1] <= read_valid[0];
    read_pipe[1] <= read_pipe[0];
    read_valid[2] <= read_valid[1];
    read_pipe[2] <= read_pipe[1];
  end

  assign rd_data = read_valid[2] ? read_pipe[2] : '0;

  typedef struct {
    int         i;
    int         q;
    logic       last;
    logic [15:0] tag;
    logic [5:0] size;
  } point_t;

  point_t expected [$];
  int     errors = 0;
  int     checked_points = 0;
  int     checked_words = 0;
  int     checked_angles = 0;
  int     accepted = 0;
  int     finished = 0;
  int     ready_percent = 100;
  longint cycle = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 12) begin
        $display("mismatch at cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // IDFT side: random backpressure, every accepted point compared in order
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && done) begin
      finished <= finished + 1;
    end
    if (rst_n && x_valid && x_ready) begin
      if (expected.size() == 0) begin
        check(1'b0, "point without an expected value");
      end else begin
        point_t want;
        want = expected.pop_front();
        check(int'($signed(x_i)) == want.i && int'($signed(x_q)) == want.q,
              $sformatf("tag %h: got %0d %0d, expected %0d %0d", want.tag, $signed(x_i),
                        $signed(x_q), want.i, want.q));
        check(x_last == want.last, $sformatf("last flag, tag %h", want.tag));
        check(x_tag == want.tag && x_size == want.size, $sformatf("tag or size, tag %h", want.tag));
        checked_points++;
      end
    end
  end

  always @(negedge clk) begin
    x_ready <= ($urandom_range(99) < ready_percent);
  end

  task automatic wait_idle();
    int guard = 0;
    while (finished != accepted || expected.size() != 0) begin
      @(posedge clk);
      guard++;
      if (guard > 200000) begin
        $fatal(1, "no done after %0d cycles (%0d of %0d commands finished)", guard, finished,
               accepted);
      end
    end
    @(negedge clk);
  endtask

  task automatic issue(input int op, input int block, input int size, input int u, input int v,
                       input int cs, input int symbol, input int tag, input int shift);
    int guard = 0;
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_op = 3'(op);
    cmd_start_block = 7'(block);
    cmd_size = 6'(size);
    cmd_u = 5'(u);
    cmd_v = v[0];
    cmd_cs = 4'(cs);
    cmd_symbol = 4'(symbol);
    cmd_tag = 16'(tag);
    pilot_shift = 4'(shift);
    do begin
      @(posedge clk);
      guard++;
      if (guard > 200000) begin
        $fatal(1, "command %0d never accepted", op);
      end
    end while (!cmd_ready);
    accepted++;
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  initial begin
    string path;
    string keyword;
    string name;
    int file;
    int count;
    int address;
    logic [239:0] word;
    logic [127:0] stored;
    int op;
    int block;
    int size;
    int u;
    int v;
    int cs;
    int symbol;
    int tag;
    int shift;
    int angle;
    longint corr_i;
    longint corr_q;
    int commands = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int a = 0; a < 1400; a++) begin
      buffer[a] = '0;
    end
    if ($fscanf(file, "%s %d", keyword, count) != 2 || keyword != "buffer") begin
      $fatal(1, "vector file does not start with the buffer");
    end
    for (int a = 0; a < count; a++) begin
      void'($fscanf(file, "%d %h", address, word));
      buffer[address] = word;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    forever begin
      if ($fscanf(file, "%s", name) != 1) begin
        $fatal(1, "vector file ends without its end line");
      end
      if (name == "end") begin
        break;
      end
      if ($fscanf(file, "%d %d %d %d %d %d %d %d %d", op, block, size, u, v, cs, symbol, tag,
                  shift) != 9) begin
        $fatal(1, "bad command line after %0d commands", commands);
      end
      commands++;
      ready_percent = (commands % 4 == 0) ? 100 : 55 + 10 * (commands % 4);
      if (name == "pilot" || name == "data") begin
        void'($fscanf(file, "%s %d", keyword, count));
        for (int n = 0; n < count; n++) begin
          point_t point;
          void'($fscanf(file, "%d %d", point.i, point.q));
          point.last = (n == count - 1);
          point.tag = 16'(tag);
          point.size = 6'(size);
          expected.push_back(point);
        end
        issue(op, block, size, u, v, cs, symbol, tag, shift);
      end else if (name == "est0" || name == "est1") begin
        issue(op, block, size, u, v, cs, symbol, tag, shift);
        wait_idle();
        void'($fscanf(file, "%s %d", keyword, count));
        for (int j = 0; j < count; j++) begin
          void'($fscanf(file, "%d %h", address, stored));
          check(dut.u_estimate.u_macro.memory[address] == stored,
                $sformatf("%s block %0d word %0d: got %h, expected %h", name, block, address,
                          dut.u_estimate.u_macro.memory[address], stored));
          checked_words++;
        end
      end else if (name == "corr") begin
        issue(op, block, size, u, v, cs, symbol, tag, shift);
        wait_idle();
        void'($fscanf(file, "%s %d %d %d", keyword, angle, corr_i, corr_q));
        check(dut.correlation_i == 48'(corr_i) && dut.correlation_q == 48'(corr_q),
              $sformatf("correlation block %0d: got %0d %0d, expected %0d %0d", block,
                        $signed(dut.correlation_i), $signed(dut.correlation_q), corr_i, corr_q));
        check(int'($signed(dut.angle_s)) == angle,
              $sformatf("angle block %0d: got %0d, expected %0d", block, $signed(dut.angle_s),
                        angle));
        checked_angles++;
      end else begin
        $fatal(1, "unknown command %s", name);
      end
    end
    wait_idle();
    if (commands == 0 || checked_points == 0 || checked_words == 0 || checked_angles == 0) begin
      $fatal(1, "vectors incomplete: %0d commands, %0d points, %0d words, %0d angles", commands,
             checked_points, checked_words, checked_angles);
    end
    if (errors != 0) begin
      $fatal(1, "chest: %0d mismatches", errors);
    end
    $display("chest: %0d commands, %0d points, %0d words and %0d angles match in %0d cycles",
             commands, checked_points, checked_words, checked_angles, cycle);
    $finish;
  end

endmodule

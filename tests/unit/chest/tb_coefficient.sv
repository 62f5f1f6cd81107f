module tb_coefficient;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         clear = 1'b0;
  logic         g_valid = 1'b0;
  logic         g_ready;
  logic [16:0]  g_i = '0;
  logic [16:0]  g_q = '0;
  logic         g_last = 1'b0;
  logic         divider_valid;
  logic         divider_ready;
  logic [46:0]  divider_f;
  logic [16:0]  divider_i;
  logic [16:0]  divider_q;
  logic         divider_last;
  logic         scale_valid;
  logic         scale_ready;
  logic [13:0]  scale_mant_i;
  logic [5:0]   scale_exp_i;
  logic [13:0]  scale_mant_q;
  logic [5:0]   scale_exp_q;
  logic         scale_last;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;
  logic         done;
  logic [127:0] written [256];

  always #1 clk = ~clk;

  sfa_chest_divider u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .in_valid  (g_valid),
    .in_ready  (g_ready),
    .in_i      (g_i),
    .in_q      (g_q),
    .in_last   (g_last),
    .out_valid (divider_valid),
    .out_ready (divider_ready),
    .out_f     (divider_f),
    .out_i     (divider_i),
    .out_q     (divider_q),
    .out_last  (divider_last)
  );

  sfa_chest_scale u_scale (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .in_valid   (divider_valid),
    .in_ready   (divider_ready),
    .in_f       (divider_f),
    .in_i       (divider_i),
    .in_q       (divider_q),
    .in_last    (divider_last),
    .out_valid  (scale_valid),
    .out_ready  (scale_ready),
    .out_mant_i (scale_mant_i),
    .out_exp_i  (scale_exp_i),
    .out_mant_q (scale_mant_q),
    .out_exp_q  (scale_exp_q),
    .out_last   (scale_last)
  );

  sfa_chest_pack u_pack (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .in_valid  (scale_valid),
    .in_ready  (scale_ready),
    .in_mant_i (scale_mant_i),
    .in_exp_i  (scale_exp_i),
    .in_mant_q (scale_mant_q),
    .in_exp_q  (scale_exp_q),
    .in_last   (scale_last),
    .mem_we    (mem_we),
    .mem_addr  (mem_addr),
    .mem_wdata (mem_wdata),
    .done      (done)
  );

  always_ff @(posedge clk) begin
    if (mem_we) begin
      written[mem_addr] <= mem_wdata;
    end
  end

  initial begin
    string path;
    string keyword;
    int file;
    int cases;
    int count;
    int address;
    int value_i [];
    int value_q [];
    logic [127:0] word;
    int errors = 0;
    int words = 0;
    int cycles = 0;
    int points = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    void'($fscanf(file, "%d", cases));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int c = 0; c < cases; c++) begin
      int guard = 0;
      if ($fscanf(file, "%s %d", keyword, count) != 2 || keyword != "g") begin
        $fatal(1, "bad case %0d", c);
      end
      value_i = new[count];
      value_q = new[count];
      for (int n = 0; n < count; n++) begin
        void'($fscanf(file, "%d %d", value_i[n], value_q[n]));
      end
      @(negedge clk);
      clear = 1'b1;
      @(negedge clk);
      clear = 1'b0;
      fork
        begin
          for (int n = 0; n < count; n++) begin
            g_valid = 1'b1;
            g_i = 17'(value_i[n]);
            g_q = 17'(value_q[n]);
            g_last = (n == count - 1);
            do begin
              @(posedge clk);
            end while (!g_ready);
            @(negedge clk);
            g_valid = 1'b0;
          end
        end
        begin
          do begin
            @(posedge clk);
            cycles++;
            guard++;
            if (guard > 100 * count + 1000) begin
              $fatal(1, "case %0d does not finish", c);
            end
          end while (!done);
        end
      join
      points += count;
      void'($fscanf(file, "%s %d", keyword, count));
      for (int j = 0; j < count; j++) begin
        void'($fscanf(file, "%d %h", address, word));
        words++;
        if (written[address] !== word) begin
          errors++;
          $display("case %0d word %0d: got %h, expected %h", c, address, written[address], word);
        end
      end
    end
    if (words == 0) begin
      $fatal(1, "no words were checked");
    end
    if (errors != 0) begin
      $fatal(1, "coefficient: %0d mismatches", errors);
    end
    $display("coefficient: %0d cases, %0d words match, %0d cycles for %0d subcarriers", cases,
             words, cycles, points);
    $finish;
  end

endmodule

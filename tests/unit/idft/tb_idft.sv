module tb_idft;

  parameter int LANES = 2;
  localparam int MAX_POINTS = 65536;
  localparam int MAX_PASSES = 1024;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        x_valid = 1'b0;
  logic        x_ready;
  logic [15:0] x_i = '0;
  logic [15:0] x_q = '0;
  logic        x_last = 1'b0;
  logic [5:0]  x_size = '0;
  logic [15:0] x_tag = '0;
  logic        y_valid;
  logic [15:0] y_i;
  logic [15:0] y_q;
  logic [10:0] y_index;
  logic        y_last;
  logic [15:0] y_tag;
  logic [5:0]  y_size;
  logic        tw_we = 1'b0;
  logic [7:0]  tw_addr = '0;
  logic [31:0] tw_data = '0;
  logic        busy;

  sfa_idft #(
    .LANES (LANES)
  ) dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .x_valid (x_valid),
    .x_ready (x_ready),
    .x_i     (x_i),
    .x_q     (x_q),
    .x_last  (x_last),
    .x_size  (x_size),
    .x_tag   (x_tag),
    .y_valid (y_valid),
    .y_i     (y_i),
    .y_q     (y_q),
    .y_index (y_index),
    .y_last  (y_last),
    .y_tag   (y_tag),
    .y_size  (y_size),
    .tw_we   (tw_we),
    .tw_addr (tw_addr),
    .tw_data (tw_data),
    .busy    (busy)
  );

  always #1 clk = !clk;

  logic [31:0] twiddle [256];
  logic [63:0] stimulus [MAX_POINTS];
  logic [79:0] expected [MAX_POINTS];
  int points;
  int passes;
  int gap;
  int spaced;
  int rate;
  int sent;
  int received;
  int errors;
  longint cycle;
  longint pass_first_in [MAX_PASSES];
  longint pass_last_in [MAX_PASSES];
  longint pass_first_out [MAX_PASSES];
  longint pass_last_out [MAX_PASSES];
  int pass_size [MAX_PASSES];
  int sent_passes;
  int received_passes;
  string folder;

  initial begin
    int file;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors folder");
    end
    if (!$value$plusargs("gap=%d", gap)) begin
      gap = 0;
    end
    if (!$value$plusargs("spaced=%d", spaced)) begin
      spaced = 0;
    end
    if (!$value$plusargs("rate=%d", rate)) begin
      rate = 0;
    end
    file = $fopen({folder, "/count.txt"}, "r");
    if (file == 0 || $fscanf(file, "%d %d", points, passes) != 2) begin
      $fatal(1, "cannot read %s/count.txt", folder);
    end
    $fclose(file);
    $readmemh({folder, "/twiddle.hex"}, twiddle);
    $readmemh({folder, "/input.hex"}, stimulus);
    $readmemh({folder, "/expect.hex"}, expected);
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Twiddle table, then the passes, driven at the falling edge, so that the
  // gated loader sees each input at the same rising edge as the ungated
  // registers. A beat is taken at a rising edge when x_ready was high before
  // it, as read at the falling edge before.
  logic ready_before;

  initial begin
    cycle = 0;
    sent = 0;
    sent_passes = 0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    for (int w = 0; w < 256; w++) begin
      tw_we <= 1'b1;
      tw_addr <= 8'(w);
      tw_data <= twiddle[w];
      @(negedge clk);
    end
    tw_we <= 1'b0;
    repeat (3) @(negedge clk);
    ready_before = x_ready;
    while (sent < points) begin
      if (x_valid && ready_before) begin
        if (x_last) begin
          pass_last_in[sent_passes] = cycle;
          sent_passes++;
          if (spaced != 0) begin
            x_valid <= 1'b0;
            repeat (2) @(negedge clk);
            while (busy) begin
              @(negedge clk);
            end
          end
        end
        sent++;
      end
      if (sent < points && (!x_valid || x_ready)) begin
        if (gap == 0 || $urandom_range(99) >= gap) begin
          x_valid <= 1'b1;
          {x_last, x_size, x_tag, x_q, x_i} <= stimulus[sent][54:0];
          if (sent == 0 || stimulus[sent-1][54]) begin
            pass_first_in[sent_passes] = cycle;
            pass_size[sent_passes] = int'(stimulus[sent][53:48]);
          end
        end else begin
          x_valid <= 1'b0;
        end
      end else if (sent >= points) begin
        x_valid <= 1'b0;
      end
      ready_before = x_ready;
      @(negedge clk);
    end
    x_valid <= 1'b0;
  end

  // outputs in order
  initial begin
    received = 0;
    errors = 0;
    received_passes = 0;
  end

  always_ff @(posedge clk) begin
    if (rst_n && y_valid) begin
      logic [79:0] want;
      logic [79:0] seen;
      want = expected[received];
      seen = {y_tag, 2'd0, y_size, 7'd0, y_last, 5'd0, y_index, y_q, y_i};
      if (seen != want) begin
        errors <= errors + 1;
        if (errors < 10) begin
          $display("mismatch at output %0d: got %020x want %020x", received, seen, want);
        end
      end
      if (y_index == 11'd0) begin
        pass_first_out[received_passes] <= cycle;
      end
      if (y_last) begin
        pass_last_out[received_passes] <= cycle;
        received_passes <= received_passes + 1;
      end
      received <= received + 1;
    end
  end

  initial begin
    longint limit;
    wait (points > 0);
    limit = 64'(points) * 64'd40 + 64'd10000;
    while (received < points && cycle < limit) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    for (int p = 0; p < received_passes; p++) begin
      if (spaced != 0) begin
        $display("ALONE size %0d load %0d wait %0d drain %0d", pass_size[p],
                 pass_last_in[p] - pass_first_in[p] + 1, pass_first_out[p] - pass_last_in[p],
                 pass_last_out[p] - pass_first_out[p] + 1);
      end
    end
    for (int p = 1; p < received_passes; p++) begin
      if (rate != 0 && pass_size[p] == pass_size[p-1]) begin
        $display("RATE size %0d pass %0d in %0d out %0d interval %0d", pass_size[p], p,
                 pass_first_in[p], pass_last_out[p], pass_last_out[p] - pass_last_out[p-1]);
      end
    end
    if (received != points || errors != 0 || busy) begin
      $display("FAIL lanes %0d: %0d of %0d outputs, %0d mismatches, busy %0d", LANES,
               received, points, errors, busy);
      $fatal(1, "idft unit test failed");
    end
    $display("PASS lanes %0d: %0d outputs of %0d passes in %0d cycles", LANES, received,
             passes, cycle);
    $finish;
  end

endmodule

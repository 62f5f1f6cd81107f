`timescale 1ps / 1ps

module tb_clock_gate;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic reset_active = 1'b0;
  logic test_enable = 1'b0;
  logic gclk;

  sfa_clock_gate dut (
    .clk          (clk),
    .enable       (enable),
    .reset_active (reset_active),
    .test_enable  (test_enable),
    .gclk         (gclk)
  );

  // reset synchronizer with its scan bypass
  logic rst_async_n = 1'b0;
  logic scan_mode = 1'b0;
  logic rst_sync_n;

  sfa_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_async_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (rst_sync_n)
  );

  always #472 clk = ~clk;

  int errors = 0;
  int gated_edges = 0;
  int expected_edges = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // a gated clock never rises or falls while the source clock is low
  always @(gclk) begin
    if (!clk && gclk) begin
      fail("gated clock high while clk low");
    end
  end

  always @(posedge gclk) begin
    gated_edges++;
  end

  // the enable seen at a rising edge is the one from before that edge
  always @(posedge clk) begin
    if (enable || reset_active || test_enable) begin
      expected_edges++;
    end
  end

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // enables change at random points of the clock, high phase included
    repeat (5000) begin
      #($urandom_range(1, 943));
      if ($time % 472 == 0) begin
        #1;
      end
      enable = ($urandom_range(3) == 0);
      reset_active = ($urandom_range(7) == 0);
      test_enable = ($urandom_range(15) == 0);
    end
    @(negedge clk);
    enable = 1'b0;
    reset_active = 1'b0;
    test_enable = 1'b0;
    repeat (3) @(negedge clk);
    if (gated_edges != expected_edges) begin
      fail($sformatf("%0d gated edges, expected %0d", gated_edges, expected_edges));
    end

    // assertion and release each take two edges; scan mode passes the port through
    rst_async_n = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    if (rst_sync_n !== 1'b0) begin
      fail("reset not asserted after two edges");
    end
    @(negedge clk);
    rst_async_n = 1'b1;
    @(posedge clk);
    #1;
    if (rst_sync_n !== 1'b0) begin
      fail("reset released after one edge");
    end
    @(posedge clk);
    #1;
    if (rst_sync_n !== 1'b1) begin
      fail("reset not released after two edges");
    end
    scan_mode = 1'b1;
    #1;
    rst_async_n = 1'b0;
    #1;
    if (rst_sync_n !== 1'b0) begin
      fail("scan mode does not bypass the synchronizer");
    end

    $display("gated edges %0d", gated_edges);
    if (errors == 0) begin
      $display("PASS tb_clock_gate");
    end else begin
      $display("FAIL tb_clock_gate: %0d errors", errors);
    end
    $finish;
  end

endmodule

`timescale 1ps / 1ps

module tb_report;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        rst_n = 1'b0;
  logic        rec_valid = 1'b0;
  logic        rec_ready;
  logic [63:0] rec_data = '0;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_ready = 1'b0;

  sfa_report dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .rpt_ready (rpt_ready)
  );

  always #472 clk = ~clk;

  logic [63:0] in_flight [$];
  int          errors = 0;
  int          pushed = 0;
  int          popped = 0;
  int          valid_chance = 2;
  int          ready_chance = 2;
  logic        held_valid = 1'b0;
  logic [63:0] held_data;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // scoreboard: every record leaves once, in order, and is held while stalled
  always @(posedge clk) begin
    if (rst_n) begin
      if (rec_ready !== (in_flight.size() < 8)) begin
        fail($sformatf("rec_ready %b with %0d records held", rec_ready, in_flight.size()));
      end
      if (held_valid && (!rpt_valid || rpt_data !== held_data)) begin
        fail("record changed or withdrawn while stalled");
      end
      if (rpt_valid && rpt_ready) begin
        popped++;
        if (in_flight.size() == 0) begin
          fail("record out of nothing");
        end else if (rpt_data !== in_flight[0]) begin
          fail($sformatf("record %h, expected %h", rpt_data, in_flight[0]));
          void'(in_flight.pop_front());
        end else begin
          void'(in_flight.pop_front());
        end
      end
      if (rec_valid && rec_ready) begin
        in_flight.push_back(rec_data);
        pushed++;
      end
    end
    held_valid <= rst_n && rpt_valid && !rpt_ready;
    held_data <= rpt_data;
  end

  // producer keeps its record until accepted
  always @(negedge clk) begin
    if (!rec_valid || rec_ready) begin
      rec_valid <= ($urandom_range(valid_chance - 1) == 0);
      rec_data <= {$urandom, $urandom};
    end
    rpt_ready <= ($urandom_range(ready_chance - 1) == 0);
  end

  task automatic run_phase(input int cycles, input int valid_odds, input int ready_odds);
    valid_chance = valid_odds;
    ready_chance = ready_odds;
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    run_phase(2000, 2, 2);
    run_phase(2000, 1, 1);
    run_phase(2000, 1, 8);
    run_phase(2000, 8, 1);

    // the FIFO holds exactly eight records while the output is stalled
    valid_chance = 1;
    ready_chance = 1000000;
    repeat (40) @(posedge clk);
    if (in_flight.size() != 8 || rec_ready) begin
      fail($sformatf("%0d records held when full", in_flight.size()));
    end
    run_phase(2000, 3, 3);

    // a reset in mid traffic empties the FIFO and drops rpt_valid at the next edge
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    if (rpt_valid !== 1'b0) begin
      fail("rpt_valid high after reset");
    end
    in_flight.delete();
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    run_phase(3000, 2, 2);

    $display("pushed %0d popped %0d", pushed, popped);
    if (errors == 0 && popped > 5000) begin
      $display("PASS tb_report");
    end else begin
      $display("FAIL tb_report: %0d errors", errors);
    end
    $finish;
  end

endmodule

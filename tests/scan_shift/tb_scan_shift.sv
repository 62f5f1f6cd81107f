`timescale 1ns / 1ps

module tb_scan_shift;

  localparam int CHAINS = 8;
  localparam int COMPARED = 128;

  logic       clock;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [31:0] apb_prdata;
  logic       apb_pready;
  logic       apb_pslverr;
  logic [63:0] rpt_data;
  logic       rpt_valid;

  int cycles;
  int seed;
  bit sent [CHAINS][];
  bit seen [CHAINS][];

  // both clocks run together at 10 ns in shift mode
  sfa dut (
    .clk               (clock),
    .rst_n             (1'b1),
    .re_valid          (1'b0),
    .re_i              (10'd0),
    .re_q              (10'd0),
    .re_symbol_start   (1'b0),
    .re_subframe_start (1'b0),
    .rpt_valid         (rpt_valid),
    .rpt_data          (rpt_data),
    .rpt_ready         (1'b0),
    .apb_pclk          (clock),
    .apb_presetn       (1'b1),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_paddr         (12'd0),
    .apb_pwdata        (32'd0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (1'b1),
    .scan_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  initial begin
    clock = 1'b0;
    forever #5 clock = ~clock;
  end

  // The delay of a chain is the smallest one at which every compared bit
  // leaves as it went in, or every one of them inverted.
  function automatic int chain_delay(int chain, output bit inverted);
    for (int delay = 1; delay + COMPARED <= cycles; delay++) begin
      bit flip;
      bit match;
      flip = seen[chain][delay] ^ sent[chain][0];
      match = 1'b1;
      for (int cycle = delay; cycle < cycles && match; cycle++) begin
        match = (seen[chain][cycle] == (sent[chain][cycle - delay] ^ flip));
      end
      if (match) begin
        inverted = flip;
        return delay;
      end
    end
    inverted = 1'b0;
    return 0;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end

    // scan_in changes on the falling edge, scan_out is read just before it
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = 1'($urandom());
        scan_in[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      bit inverted;
      int delay;
      delay = chain_delay(chain, inverted);
      if (delay == 0) begin
        $display("chain %0d no match", chain);
      end else begin
        $display("chain %0d length %0d inverted %0d", chain, delay, inverted);
      end
    end
    $finish;
  end

endmodule

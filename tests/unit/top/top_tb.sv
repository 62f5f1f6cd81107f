`timescale 1ps/1ps

module top_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        re_valid = 1'b0;
  logic [9:0]  re_i = '0;
  logic [9:0]  re_q = '0;
  logic        re_symbol_start = 1'b0;
  logic        re_subframe_start = 1'b0;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_ready = 1'b1;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  sfa #(.LANES(2)) dut (.*);

  always #471 clk = !clk;
  always #5000 apb_pclk = !apb_pclk;

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] value, output logic [31:0] data,
                            output logic error);
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= value;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    do @(posedge apb_pclk); while (!apb_pready);
    data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    logic error;
    apb_access(1'b1, address, value, data, error);
    if (error) begin
      $display("ERROR: write to %h rejected", address);
      errors++;
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
  endtask

  logic [21:0] beats [16800];
  logic [31:0] twiddle [256];
  logic [31:0] settings [4];
  logic [63:0] expected [4];

  initial begin
    string folder;
    logic [31:0] value;
    longint start_cycle;
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "+case=FOLDER missing");
    end
    $readmemh({folder, "/beats.hex"}, beats);
    $readmemh({folder, "/twiddle.hex"}, twiddle);
    $readmemh({folder, "/settings.hex"}, settings);
    $readmemh({folder, "/records.hex"}, expected);

    #50000;
    rst_n <= 1'b1;
    apb_presetn <= 1'b1;
    do apb_read(12'h014, value); while (value[0]);

    for (int w = 0; w < 256; w++) begin
      apb_write(12'h400 + 12'(4 * w), twiddle[w]);
    end
    apb_write(12'h008, settings[1]);
    apb_write(12'h00C, settings[2]);
    apb_write(12'h010, settings[3]);
    apb_write(12'h004, settings[0]);
    do apb_read(12'h014, value); while (value[2]);
    repeat (20) @(posedge clk);

    start_cycle = cycle;
    for (int c = 0; c < 16800; c++) begin
      @(posedge clk);
      re_valid <= 1'b1;
      re_subframe_start <= beats[c][21];
      re_symbol_start <= beats[c][20];
      re_q <= beats[c][19:10];
      re_i <= beats[c][9:0];
    end
    @(posedge clk);
    re_valid <= 1'b0;
    re_subframe_start <= 1'b0;
    re_symbol_start <= 1'b0;

    fork
      begin
        do @(posedge clk); while (!(rpt_valid && rpt_ready));
      end
      begin
        repeat (400000) @(posedge clk);
        $display("ERROR: no record");
        errors++;
      end
    join_any
    disable fork;

    $display("record %h after %0d cycles, model %h", rpt_data, cycle - start_cycle, expected[0]);
    if (rpt_data[13:0] != expected[0][13:0]) begin
      $display("ERROR: allocation differs from the placed user");
      errors++;
    end
    if (rpt_data != expected[0]) begin
      $display("ERROR: record differs from the model");
      errors++;
    end

    repeat (100) @(posedge clk);
    apb_read(12'h024, value);
    if (value != 32'd1) begin
      $display("ERROR: RECORD_COUNT %0d", value);
      errors++;
    end
    apb_read(12'h020, value);
    if (value != 32'd1) begin
      $display("ERROR: SUBFRAME_COUNT %0d", value);
      errors++;
    end
    apb_read(12'h028, value);
    $display("LAST_CYCLES %0d", value);

    if (errors == 0) begin
      $display("TOP PASS");
    end else begin
      $display("TOP FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule

`timescale 1ps / 1ps

module tb_sfa_activity;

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
  int          ready_percent = 100;
  int          seed = 1;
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

  sfa dut (.*);

  always #472 clk = ~clk;
  always #5000 apb_pclk = ~apb_pclk;

  import "DPI-C" function void activity_sample(input longint cycle, input bit [63:0] enables);
  import "DPI-C" function void activity_finish();

  // candidate enables, each for the rising edge that follows
  logic [63:0] enables;

`include "enables.svh"

  longint cycle = 0;
  int     records = 0;
  logic   core_in_reset = 1'b0;
  logic   core_out_of_reset = 1'b0;

  // an APB reset alone at the clk cycle given by +apb_reset=, eight pclk cycles long
  longint apb_reset_cycle;

  initial begin
    if ($value$plusargs("apb_reset=%d", apb_reset_cycle)) begin
      wait (cycle >= apb_reset_cycle);
      @(negedge apb_pclk);
      apb_presetn <= 1'b0;
      repeat (8) @(negedge apb_pclk);
      apb_presetn <= 1'b1;
    end
  end

  // the report port is held off at random when +ready= is below 100
  always @(posedge clk) begin
    if (ready_percent < 100) begin
      rpt_ready <= ($urandom % 100) < ready_percent;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!dut.core_rst_n) begin
      core_in_reset <= 1'b1;
    end
    if (core_in_reset && dut.core_rst_n) begin
      core_out_of_reset <= 1'b1;
    end
    if (rpt_valid && rpt_ready) begin
      records <= records + 1;
    end
  end

  // registers and enables are read between the edges, where both have settled
  always @(negedge clk) begin
    if (core_out_of_reset) begin
      activity_sample(cycle, enables);
    end
  end

  task automatic apb_transfer(logic write, logic [11:0] address, logic [31:0] value, output logic [31:0] data);
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= value;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    @(posedge apb_pclk);
    while (!apb_pready) begin
      @(posedge apb_pclk);
    end
    data = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  logic [21:0] beats [262144];
  logic [31:0] twiddle [256];
  logic [31:0] settings [4];
  int          beat_count;
  int          record_count;
  longint      cycle_limit;

  // counts the lines of a generated file that are not comments
  function automatic int data_lines(string path);
    int file;
    int count;
    string line;
    file = $fopen(path, "r");
    count = 0;
    if (file == 0) begin
      return -1;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//") begin
        count++;
      end
    end
    $fclose(file);
    return count;
  endfunction

  initial begin
    string folder;
    string line;
    int file;
    logic [31:0] status;

    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/workload";
    end
    void'($value$plusargs("ready=%d", ready_percent));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("limit=%d", cycle_limit)) begin
      cycle_limit = 3000000;
    end
    beat_count = data_lines({folder, "/beats.hex"});
    record_count = data_lines({folder, "/records.hex"});
    if (beat_count <= 0 || beat_count > 262144 || record_count <= 0) begin
      $display("FAIL cannot read the case in %s", folder);
      $finish;
    end
    $readmemh({folder, "/beats.hex"}, beats);
    $readmemh({folder, "/../twiddle.hex"}, twiddle);
    file = $fopen({folder, "/settings.txt"}, "r");
    void'($fgets(line, file));
    void'($fscanf(file, "%h %h %h %h", settings[0], settings[1], settings[2], settings[3]));
    $fclose(file);

    // resets, twiddle table and settings, then the beats back to back
    #50000;
    rst_n <= 1'b1;
    apb_presetn <= 1'b1;
    do begin
      apb_transfer(1'b0, 12'h014, 32'd0, status);
    end while (status[0]);
    for (int word = 0; word < 256; word++) begin
      apb_transfer(1'b1, 12'h400 + 12'(4 * word), twiddle[word], status);
    end
    apb_transfer(1'b1, 12'h008, settings[1], status);
    apb_transfer(1'b1, 12'h00C, settings[2], status);
    apb_transfer(1'b1, 12'h010, settings[3], status);
    apb_transfer(1'b1, 12'h004, settings[0], status);
    do begin
      apb_transfer(1'b0, 12'h014, 32'd0, status);
    end while (status[2]);

    for (int beat = 0; beat < beat_count; beat++) begin
      @(posedge clk);
      re_valid <= 1'b1;
      re_subframe_start <= beats[beat][21];
      re_symbol_start <= beats[beat][20];
      re_q <= beats[beat][19:10];
      re_i <= beats[beat][9:0];
    end
    @(posedge clk);
    re_valid <= 1'b0;
    re_subframe_start <= 1'b0;
    re_symbol_start <= 1'b0;

    while (records < record_count && cycle < cycle_limit) begin
      @(posedge clk);
    end
    repeat (16) @(posedge clk);
    activity_finish();
    $display("RECORDS %0d of %0d", records, record_count);
    $finish;
  end

endmodule

`timescale 1ps / 1ps

module tb_sfa_trace #(
  parameter int LANES = 2
);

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

  sfa #(.LANES(LANES)) dut (.*);

  always #472 clk = ~clk;
  always #5000 apb_pclk = ~apb_pclk;

  // metric bank writes and the report port, one line a cycle from the end of
  // the first core reset on; before it the registers hold power-up values
  int     trace_file;
  longint cycle = 0;
  int     records = 0;
  logic   core_in_reset = 1'b0;
  logic   core_out_of_reset = 1'b0;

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

  always @(posedge clk) begin
    if (core_out_of_reset) begin
      trace_line();
    end
  end

  task automatic trace_line();
    $fwrite(trace_file, "%0d %b%b%b%b", cycle, dut.u_metric.g_bank[3].u_bank.wen, dut.u_metric.g_bank[2].u_bank.wen,
            dut.u_metric.g_bank[1].u_bank.wen, dut.u_metric.g_bank[0].u_bank.wen);
    if (dut.u_metric.g_bank[0].u_bank.wen) begin
      $fwrite(trace_file, " 0:%h:%h:%h", dut.u_metric.g_bank[0].u_bank.waddr, dut.u_metric.g_bank[0].u_bank.wdata,
              dut.u_metric.g_bank[0].u_bank.wmask);
    end
    if (dut.u_metric.g_bank[1].u_bank.wen) begin
      $fwrite(trace_file, " 1:%h:%h:%h", dut.u_metric.g_bank[1].u_bank.waddr, dut.u_metric.g_bank[1].u_bank.wdata,
              dut.u_metric.g_bank[1].u_bank.wmask);
    end
    if (dut.u_metric.g_bank[2].u_bank.wen) begin
      $fwrite(trace_file, " 2:%h:%h:%h", dut.u_metric.g_bank[2].u_bank.waddr, dut.u_metric.g_bank[2].u_bank.wdata,
              dut.u_metric.g_bank[2].u_bank.wmask);
    end
    if (dut.u_metric.g_bank[3].u_bank.wen) begin
      $fwrite(trace_file, " 3:%h:%h:%h", dut.u_metric.g_bank[3].u_bank.waddr, dut.u_metric.g_bank[3].u_bank.wdata,
              dut.u_metric.g_bank[3].u_bank.wmask);
    end
    $fwrite(trace_file, " | %b %h\n", rpt_valid, rpt_valid ? rpt_data : 64'd0);
  endtask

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
    trace_file = $fopen("trace.txt", "w");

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
    $fclose(trace_file);
    $display("TRACE %0d cycles, %0d of %0d records", cycle, records, record_count);
    $finish;
  end

endmodule

`timescale 1ps/1ps

module budget_tb
  import sfa_pkg::*;
#(
  parameter int LANES = 1
);

  localparam int ELEMENTS = 16800;
  localparam int MAX_SUBFRAMES = 16;
  localparam int MAX_RECORDS = 256;
  localparam int PACE = 63;
  localparam longint FIRST_LIMIT = 980608;
  localparam int RECORD_WAIT = 16000000;

  // state encoding of sfa_control
  localparam logic [4:0] ST_SEARCH_SETUP = 5'd5;
  localparam logic [4:0] ST_PILOT = 5'd6;
  localparam logic [4:0] ST_PILOT_DRAIN = 5'd7;
  localparam logic [4:0] ST_SEARCH_WAIT = 5'd8;
  localparam logic [4:0] ST_MAIN_CHECK = 5'd9;
  localparam logic [4:0] ST_PREFIX_CHECK = 5'd11;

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

  always #471 clk = !clk;
  always #5000 apb_pclk = !apb_pclk;

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string text);
    $display("ERROR: %s", text);
    errors++;
  endtask

  // apb
  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] value, output logic [31:0] data);
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= value;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    do @(posedge apb_pclk); while (!apb_pready);
    data = apb_prdata;
    if (apb_pslverr) begin
      fail($sformatf("apb access to %h rejected", address));
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    apb_access(1'b1, address, value, data);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'd0, data);
  endtask

  // the status snapshot reaches the apb side within 14 pclk edges
  task automatic read_core(logic [11:0] address, output logic [31:0] data);
    repeat (20) @(posedge apb_pclk);
    apb_read(address, data);
  endtask

  // case files
  logic [21:0] beats [MAX_SUBFRAMES * ELEMENTS];
  logic [31:0] twiddle [256];
  logic [63:0] expected [MAX_RECORDS];
  int          sub_first [MAX_SUBFRAMES];
  int          sub_beats [MAX_SUBFRAMES];
  logic [31:0] sub_settings [MAX_SUBFRAMES][4];
  int          sub_count;
  int          expected_count;
  int          counts [4];
  int          expected_prefixes;

  function automatic string next_line(int fd);
    string line;
    while ($fgets(line, fd) != 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//") begin
        return line;
      end
    end
    return "";
  endfunction

  task automatic load(string folder);
    int fd;
    string line;
    string name;
    $readmemh({folder, "/beats.hex"}, beats);

    fd = $fopen({folder, "/records.hex"}, "r");
    if (fd == 0) begin
      $fatal(1, "no records.hex in %s", folder);
    end
    expected_count = 0;
    for (line = next_line(fd); line != ""; line = next_line(fd)) begin
      void'($sscanf(line, "%h", expected[expected_count]));
      expected_count++;
    end
    $fclose(fd);

    fd = $fopen({folder, "/subframes.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "no subframes.txt in %s", folder);
    end
    sub_count = 0;
    for (line = next_line(fd); line != ""; line = next_line(fd)) begin
      void'($sscanf(line, "%d %d", sub_first[sub_count], sub_beats[sub_count]));
      sub_count++;
    end
    $fclose(fd);

    fd = $fopen({folder, "/settings.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "no settings.txt in %s", folder);
    end
    for (int k = 0; k < sub_count; k++) begin
      line = next_line(fd);
      if (line == "") begin
        $fatal(1, "settings.txt has fewer lines than subframes.txt");
      end
      void'($sscanf(line, "%h %h %h %h", sub_settings[k][0], sub_settings[k][1], sub_settings[k][2],
                    sub_settings[k][3]));
    end
    $fclose(fd);

    // the model's prefix searches, from its notes
    fd = $fopen({folder, "/truth.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "no truth.txt in %s", folder);
    end
    expected_prefixes = 0;
    while ($fgets(line, fd) != 0) begin
      int searches;
      if ($sscanf(line, "prefix searches %d", searches) == 1) begin
        expected_prefixes += searches;
      end
    end
    $fclose(fd);

    fd = $fopen({folder, "/counts.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "no counts.txt in %s", folder);
    end
    for (int k = 0; k < 4; k++) begin
      line = next_line(fd);
      void'($sscanf(line, "%s %d", name, counts[k]));
    end
    $fclose(fd);
  endtask

  // records, in order
  int record_index = 0;
  int last_seen = 0;

  always @(posedge clk) begin
    if (rpt_valid && rpt_ready) begin
      if (record_index >= expected_count) begin
        fail($sformatf("extra record %h", rpt_data));
      end else if (rpt_data != expected[record_index]) begin
        fail($sformatf("record %0d is %h, expected %h", record_index, rpt_data, expected[record_index]));
      end
      if (rpt_data[60]) begin
        last_seen <= last_seen + 1;
      end
      record_index <= record_index + 1;
    end
  end

  // Every search is timed from its setup to the end of its last peak search,
  // the span that a prefix search is charged for.
  logic [4:0] state;
  logic       searching_prefix;
  logic [5:0] work_index;
  logic       joint_mode;
  logic       open = 1'b0;
  longint     search_cycles;
  int         search_index;
  logic       search_prefix;
  int         prefix_count = 0;
  int         over_cost = 0;

  assign state = dut.u_control.state;
  assign searching_prefix = dut.u_control.searching_prefix;
  assign work_index = dut.u_control.work_index;
  assign joint_mode = dut.u_control.joint_mode;

  always @(posedge clk) begin
    if (state == ST_SEARCH_SETUP) begin
      open <= 1'b1;
      search_cycles <= 1;
      search_index <= int'(work_index);
      search_prefix <= searching_prefix;
    end else if (state inside {ST_PILOT, ST_PILOT_DRAIN, ST_SEARCH_WAIT}) begin
      search_cycles <= search_cycles + 1;
    end else if (open && state inside {ST_MAIN_CHECK, ST_PREFIX_CHECK}) begin
      open <= 1'b0;
      $display("search %s joint %0d blocks %0d cycles %0d cost %0d", search_prefix ? "prefix" : "main",
               joint_mode, SIZE_BLOCKS[search_index], search_cycles, SEARCH_COST[search_index]);
      if (search_prefix) begin
        prefix_count <= prefix_count + 1;
        if (search_cycles > 1024 * longint'(SEARCH_COST[search_index])) begin
          over_cost <= over_cost + 1;
          fail($sformatf("prefix search of %0d blocks took %0d cycles, more than its cost of %0d units",
                         SIZE_BLOCKS[search_index], search_cycles, SEARCH_COST[search_index]));
        end
      end
    end
  end

  // beats
  task automatic drive(int sub, int gap);
    for (int c = 0; c < sub_beats[sub]; c++) begin
      logic [21:0] word;
      word = beats[sub_first[sub] + c];
      @(posedge clk);
      re_valid <= 1'b1;
      re_subframe_start <= word[21];
      re_symbol_start <= word[20];
      re_q <= word[19:10];
      re_i <= word[9:0];
      if (gap > 0) begin
        @(posedge clk);
        re_valid <= 1'b0;
        repeat (gap - 1) @(posedge clk);
      end
    end
    @(posedge clk);
    re_valid <= 1'b0;
    re_subframe_start <= 1'b0;
    re_symbol_start <= 1'b0;
  endtask

  task automatic wait_last(int count);
    int waited = 0;
    while (last_seen < count && waited < RECORD_WAIT) begin
      @(posedge clk);
      waited++;
    end
    if (last_seen < count) begin
      fail($sformatf("subframe %0d gave no last record", count - 1));
    end
  endtask

  task automatic settings(int sub);
    logic [31:0] value;
    apb_write(12'h008, sub_settings[sub][1]);
    apb_write(12'h00C, sub_settings[sub][2]);
    apb_write(12'h010, sub_settings[sub][3]);
    apb_write(12'h004, sub_settings[sub][0]);
    do apb_read(12'h014, value); while (value[2]);
  endtask

  initial begin
    string folder;
    logic [31:0] value;
    int paced;
    int names [4] = '{12'h018, 12'h01C, 12'h020, 12'h024};
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "+case=FOLDER missing");
    end
    if (!$value$plusargs("paced=%d", paced)) begin
      paced = 0;
    end
    load(folder);
    $readmemh({folder, "/../twiddle.hex"}, twiddle);
    $display("%s: %0d subframes, %0d records, %0d lanes", folder, sub_count, expected_count, LANES);

    #50000;
    rst_n <= 1'b1;
    apb_presetn <= 1'b1;
    do apb_read(12'h014, value); while (value[0]);
    for (int w = 0; w < 256; w++) begin
      apb_write(12'h400 + 12'(4 * w), twiddle[w]);
    end

    // with +paced=1 the first subframe is driven alone and the rest follow back
    // to back at one beat every 63 cycles, as from the front end
    for (int sub = 0; sub < sub_count; sub++) begin
      if (!paced || sub == 0) begin
        settings(sub);
        repeat (20) @(posedge clk);
        drive(sub, 0);
        wait_last(sub + 1);
        read_core(12'h028, value);
        $display("subframe %0d LAST_CYCLES %0d", sub, value);
        if (paced && longint'(value) > FIRST_LIMIT) begin
          fail($sformatf("LAST_CYCLES %0d of the first subframe is above %0d", value, FIRST_LIMIT));
        end
      end else begin
        if (sub_settings[sub] != sub_settings[sub - 1]) begin
          $fatal(1, "paced subframes must share their settings");
        end
        drive(sub, PACE);
      end
    end
    if (paced) begin
      wait_last(sub_count);
      read_core(12'h028, value);
      $display("subframe %0d LAST_CYCLES %0d", sub_count - 1, value);
    end

    repeat (1000) @(posedge clk);
    if (record_index != expected_count) begin
      fail($sformatf("%0d records, %0d expected", record_index, expected_count));
    end
    for (int k = 0; k < 4; k++) begin
      read_core(12'(names[k]), value);
      $display("register %03h reads %0d", names[k], value);
      if (value != 32'(counts[k])) begin
        fail($sformatf("register %03h reads %0d, counts.txt gives %0d", names[k], value, counts[k]));
      end
    end
    $display("%0d prefix searches, %0d above their cost", prefix_count, over_cost);
    if (prefix_count != expected_prefixes) begin
      fail($sformatf("%0d prefix searches, the model makes %0d", prefix_count, expected_prefixes));
    end

    if (errors == 0) begin
      $display("BUDGET PASS");
    end else begin
      $display("BUDGET FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule

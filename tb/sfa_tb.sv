module sfa_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ELEMENTS = 16800;
  localparam int MAX_BEATS = 1 << 18;
  localparam int MAX_SUBFRAMES = 64;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] DET_THRESHOLD_ADDRESS = 12'h008;
  localparam logic [11:0] SHARE_THRESHOLD_ADDRESS = 12'h00C;
  localparam logic [11:0] SPLIT_BUDGET_ADDRESS = 12'h010;
  localparam logic [11:0] STATUS_ADDRESS = 12'h014;
  localparam logic [11:0] OVERRUN_COUNT_ADDRESS = 12'h018;
  localparam logic [11:0] FRAME_ERROR_COUNT_ADDRESS = 12'h01C;
  localparam logic [11:0] SUBFRAME_COUNT_ADDRESS = 12'h020;
  localparam logic [11:0] RECORD_COUNT_ADDRESS = 12'h024;
  localparam logic [11:0] LAST_CYCLES_ADDRESS = 12'h028;
  localparam logic [11:0] TWIDDLE_ADDRESS = 12'h400;

  localparam logic [31:0] CTRL_MASK = 32'h000F_0F03;
  localparam logic [31:0] DET_THRESHOLD_MASK = 32'h007F_FFFF;
  localparam logic [31:0] SHARE_THRESHOLD_MASK = 32'h0000_00FF;
  localparam logic [31:0] SPLIT_BUDGET_MASK = 32'h0000_FFFF;
  localparam logic [31:0] CTRL_RESET = 32'h000A_0000;
  localparam logic [31:0] DET_THRESHOLD_RESET = 32'h0001_0000;
  localparam logic [31:0] SHARE_THRESHOLD_RESET = 32'h0000_00FD;
  localparam logic [31:0] SPLIT_BUDGET_RESET = 32'h0000_0100;

  localparam logic [31:0] CORE_RESET = 32'h1;
  localparam logic [31:0] CORE_IDLE = 32'h2;
  localparam logic [31:0] SYNC_PENDING = 32'h4;
  localparam logic [31:0] SATURATED = 32'h8;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCH = 2;
  localparam int READY_LOW = 3;

  localparam int TWIDDLE_WAIT_LIMIT = 20;
  localparam int SNAPSHOT_PCLK = 30;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic re_valid = 1'b0;
  logic [9:0] re_i = '0;
  logic [9:0] re_q = '0;
  logic re_symbol_start = 1'b0;
  logic re_subframe_start = 1'b0;
  logic rpt_valid;
  logic [63:0] rpt_data;
  logic rpt_ready = 1'b0;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  sfa dut (
    .clk(clk),
    .rst_n(rst_n),
    .re_valid(re_valid),
    .re_i(re_i),
    .re_q(re_q),
    .re_symbol_start(re_symbol_start),
    .re_subframe_start(re_subframe_start),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  string case_name = "";
  string case_root = "tests/cases";
  int seed = 1;
  real period_ns = 0.943;
  longint period_ps = 943;
  real watchdog_ms = 3.0;
  longint progress_limit = 1500000;
  string subframe_list = "";
  logic [31:0] random_state = 32'h2545_F491;
  longint cycle = 0;
  longint pclk_cycle = 0;
  sfa_tb_scoreboard board = new("");

  function automatic void fail(input string message);
    sfa_tb_log::fail(cycle, message);
  endfunction

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // Delays are built from constant steps, because a delay of unknown length puts the
  // simulator into zero-delay scheduling, which runs the design much slower.
  task automatic delay_ps(input longint amount);
    if (amount[0]) #1ps;
    if (amount[1]) #2ps;
    if (amount[2]) #4ps;
    if (amount[3]) #8ps;
    if (amount[4]) #16ps;
    if (amount[5]) #32ps;
    if (amount[6]) #64ps;
    if (amount[7]) #128ps;
    if (amount[8]) #256ps;
    if (amount[9]) #512ps;
    if (amount[10]) #1024ps;
    if (amount[11]) #2048ps;
    if (amount[12]) #4096ps;
    if (amount[13]) #8192ps;
    if (amount[14]) #16384ps;
    if (amount[15]) #32768ps;
    if (amount[16]) #65536ps;
    if (amount[17]) #131072ps;
    if (amount[18]) #262144ps;
    if (amount[19]) #524288ps;
    if (amount[20]) #1048576ps;
    if (amount[21]) #2097152ps;
    if (amount[22]) #4194304ps;
    if (amount[23]) #8388608ps;
    if (amount[24]) #16777216ps;
    if (amount[25]) #33554432ps;
    if (amount[26]) #67108864ps;
    if (amount[27]) #134217728ps;
    if (amount[28]) #268435456ps;
    if (amount[29]) #536870912ps;
    if (amount[30]) #1073741824ps;
    if (amount[31]) #2147483648ps;
    if (amount[32]) #4294967296ps;
    if (amount[33]) #8589934592ps;
    if (amount[34]) #17179869184ps;
    if (amount[35]) #34359738368ps;
    if (amount[36]) #68719476736ps;
    if (amount[37]) #137438953472ps;
    if (amount[38]) #274877906944ps;
    if (amount[39]) #549755813888ps;
  endtask

  // clocks with a seed-dependent phase between them
  initial begin
    longint low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    period_ps = longint'(period_ns * 1000.0);
    low_ps = period_ps / 2;
    delay_ps(longint'(seed * 37 % 100) * period_ps / 100);
    // the design's own period takes two plain delays, which simulate twice as fast as the steps
    if (period_ps == 943) begin
      forever begin
        #471ps;
        clk = 1'b1;
        #472ps;
        clk = 1'b0;
      end
    end
    forever begin
      delay_ps(low_ps);
      clk = 1'b1;
      delay_ps(period_ps - low_ps);
      clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    delay_ps(1000 + longint'(seed * 53 % 800) * 10);
    forever #5ns apb_pclk = !apb_pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge apb_pclk) pclk_cycle <= pclk_cycle + 1;

  // The bench drives the inputs at falling edges and reads what each rising edge
  // samples, which keeps it clear of races with the design's flops.
  logic sampled_pready = 1'b0;
  logic sampled_pslverr = 1'b0;
  logic [31:0] sampled_prdata = '0;
  logic sampled_presetn = 1'b0;

  // Only module processes write the ports.  The bench class asks them by request
  // counters, because the simulator does not pass a class method's write on to the
  // design's combinational logic.
  localparam int BEAT_SEND = 1;
  localparam int BEAT_FIRST = 2;
  localparam int BEAT_RANDOM = 3;
  localparam int BEAT_MARKERS = 4;
  localparam int BEAT_AFTER_READY = 5;

  int apb_requests = 0;
  int apb_completions = 0;
  logic request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  bit request_now = 0;
  bit apb_armed = 0;
  logic [31:0] apb_read_data = '0;
  logic apb_error = 1'b0;
  int apb_waits = 0;
  bit apb_aborted = 0;

  int beat_requests = 0;
  int beat_completions = 0;
  int beat_kind = 0;
  int beat_first = 0;
  int beat_count = 0;
  int beat_gap_percent = 0;
  bit beat_armed = 0;
  int beats_sent = 0;
  longint last_beat_cycle = 0;

  int reset_requests = 0;
  int reset_completions = 0;
  bit reset_assert = 0;
  bit reset_core = 0;
  bit reset_apb = 0;
  longint reset_offset_ps = 0;
  event resets_released;

  always @(posedge clk) board.sample(cycle, rst_n, rpt_valid, rpt_ready, rpt_data);

  always @(posedge apb_pclk) begin
    sampled_pready <= apb_pready;
    sampled_pslverr <= apb_pslverr;
    sampled_prdata <= apb_prdata;
    sampled_presetn <= apb_presetn;
  end

  class sfa_tb_env;
    // case data
    logic [23:0] beat_memory [MAX_BEATS];
    int beat_total = 0;
    int subframe_first [MAX_SUBFRAMES];
    int subframe_length [MAX_SUBFRAMES];
    int subframe_total = 0;
    logic [31:0] settings_memory [MAX_SUBFRAMES][4];
    int settings_total = 0;
    int expected_counts [4];
    logic [31:0] twiddle_memory [256];
    int twiddle_total = 0;

    // driver and run state
    int ready_mode = READY_ALWAYS;
    int ready_percent = 70;
    int ready_timer = 0;
    logic ready_level = 1'b1;
    int gap_percent = 0;
    bit driver_busy = 0;
    bit stop_case = 0;
    int next_group = 0;
    int predicted_overruns = 0;
    bit allow_overrun = 0;
    bit settings_mid_subframe = 0;
    logic [31:0] programmed [4];
    bit settings_valid = 0;
    int counter_base [4];

    // case files
    function bit data_line(input string line);
      if (line.len() < 2) return 0;
      return line.substr(0, 1) != "//";
    endfunction

    function int open_file(input string name);
      int fd;
      fd = $fopen(name, "r");
      if (fd == 0) fail($sformatf("cannot open %s", name));
      return fd;
    endfunction

    function void load_beats(input string name);
      int fd;
      for (int n = 0; n < MAX_BEATS; n++) beat_memory[n] = 24'hFFFFFF;
      fd = open_file(name);
      if (fd != 0) begin
        $fclose(fd);
        $readmemh(name, beat_memory);
      end
      beat_total = 0;
      while (beat_total < MAX_BEATS && beat_memory[beat_total] != 24'hFFFFFF) beat_total++;
    endfunction

    function void load_subframes(input string name);
      string line;
      int fd;
      int first;
      int length;
      subframe_total = 0;
      fd = open_file(name);
      if (fd == 0) return;
      while ($fgets(line, fd) != 0) begin
        if (!data_line(line)) continue;
        if ($sscanf(line, "%d %d", first, length) != 2) fail($sformatf("subframes.txt: unreadable line '%s'", line));
        else if (subframe_total < MAX_SUBFRAMES) begin
          subframe_first[subframe_total] = first;
          subframe_length[subframe_total] = length;
          if (first + length > beat_total)
            fail($sformatf("subframes.txt: subframe %0d runs past the %0d beats", subframe_total, beat_total));
          subframe_total++;
        end
      end
      $fclose(fd);
    endfunction

    function void load_settings(input string name);
      string line;
      int fd;
      logic [31:0] word [4];
      settings_total = 0;
      fd = open_file(name);
      if (fd == 0) return;
      while ($fgets(line, fd) != 0) begin
        if (!data_line(line)) continue;
        if ($sscanf(line, "%h %h %h %h", word[0], word[1], word[2], word[3]) != 4)
          fail($sformatf("settings.txt: unreadable line '%s'", line));
        else if (settings_total < MAX_SUBFRAMES) begin
          for (int n = 0; n < 4; n++) settings_memory[settings_total][n] = word[n];
          settings_total++;
        end
      end
      $fclose(fd);
      if (settings_total == 0) fail("settings.txt holds no settings");
      if (settings_total > 1 && settings_total != subframe_total) fail("settings.txt has neither one line nor one line a subframe");
    endfunction

    function void load_counts(input string name);
      string line;
      string label;
      int fd;
      int number;
      for (int n = 0; n < 4; n++) expected_counts[n] = -1;
      fd = open_file(name);
      if (fd == 0) return;
      while ($fgets(line, fd) != 0) begin
        if (!data_line(line)) continue;
        if ($sscanf(line, "%s %d", label, number) != 2) fail($sformatf("counts.txt: unreadable line '%s'", line));
        else if (label == "OVERRUN_COUNT") expected_counts[0] = number;
        else if (label == "FRAME_ERROR_COUNT") expected_counts[1] = number;
        else if (label == "SUBFRAME_COUNT") expected_counts[2] = number;
        else if (label == "RECORD_COUNT") expected_counts[3] = number;
        else fail($sformatf("counts.txt: unknown counter '%s'", label));
      end
      $fclose(fd);
      for (int n = 0; n < 4; n++) if (expected_counts[n] < 0) fail($sformatf("counts.txt: counter %0d missing", n));
    endfunction

    function void load_case();
      string directory;
      directory = {case_root, "/", case_name};
      load_beats({directory, "/beats.hex"});
      load_subframes({directory, "/subframes.txt"});
      load_settings({directory, "/settings.txt"});
      board.load({directory, "/records.hex"});
      load_counts({directory, "/counts.txt"});
      $display("case %s: %0d beats, %0d subframes, %0d settings lines, %0d records in %0d subframes",
               case_name, beat_total, subframe_total, settings_total, board.record_total, board.group_total);
      select_subframes();
    endfunction

    // A run may take some of the case's subframes (+subframes=9,12 or 11:12).  Each
    // must then be a plain one, and the expected counters follow from its records.
    bit selected [MAX_SUBFRAMES];
    int group_of [MAX_SUBFRAMES];
    bit partial = 0;
    int groups_expected = 0;
    int groups_sent = 0;

    function void select_subframes();
      string item;
      int first;
      int last;
      int records;
      int group;

      group = 0;
      for (int subframe = 0; subframe < subframe_total; subframe++) begin
        selected[subframe] = subframe_list == "";
        group_of[subframe] = group;
        if (subframe_complete(subframe)) group++;
      end
      groups_expected = board.group_total;
      partial = subframe_list != "";
      if (!partial) return;

      item = "";
      for (int n = 0; n <= subframe_list.len(); n++) begin
        if (n < subframe_list.len() && subframe_list[n] != ",") item = {item, subframe_list.substr(n, n)};
        else begin
          if ($sscanf(item, "%d:%d", first, last) != 2) begin
            first = item.atoi();
            last = first;
          end
          if (first < 0 || last >= subframe_total || first > last) fail($sformatf("+subframes: no subframes %s in the case", item));
          else for (int subframe = first; subframe <= last; subframe++) selected[subframe] = 1;
          item = "";
        end
      end

      records = 0;
      groups_expected = 0;
      for (int subframe = 0; subframe < subframe_total; subframe++) begin
        if (!selected[subframe]) continue;
        if (!subframe_complete(subframe) || subframe_length[subframe] != ELEMENTS)
          fail($sformatf("subframe %0d is not a plain one and cannot be run alone", subframe));
        else if (group_of[subframe] < board.group_total) begin
          records += board.group_length[group_of[subframe]];
          groups_expected++;
        end
      end
      expected_counts[0] = 0;
      expected_counts[1] = 0;
      expected_counts[2] = groups_expected;
      expected_counts[3] = records;
      $display("subframes %s of the case: %0d records", subframe_list, records);
    endfunction

    function void load_twiddles();
      int fd;
      for (int n = 0; n < 256; n++) twiddle_memory[n] = 32'hDEAD_BEEF;
      fd = open_file({case_root, "/twiddle.hex"});
      if (fd != 0) begin
        $fclose(fd);
        $readmemh({case_root, "/twiddle.hex"}, twiddle_memory);
      end
      twiddle_total = 0;
      while (twiddle_total < 256 && twiddle_memory[twiddle_total] != 32'hDEAD_BEEF) twiddle_total++;
      if (twiddle_total < 200) fail($sformatf("twiddle.hex holds %0d words, 200 are used", twiddle_total));
    endfunction

    function logic [31:0] settings_word(input int subframe, input int field);
      return settings_memory[settings_total > 1 ? subframe : 0][field];
    endfunction

    // a subframe is processed when it has every element and every marker in place
    function bit subframe_complete(input int subframe);
      int first;
      logic [23:0] beat;
      first = subframe_first[subframe];
      if (subframe_length[subframe] < ELEMENTS) return 0;
      if (!beat_memory[first][21]) return 0;
      for (int element = 1; element < ELEMENTS; element++) begin
        beat = beat_memory[first + element];
        if (beat[21]) return 0;
        if (beat[20] != (element % 1200 == 0)) return 0;
      end
      return 1;
    endfunction

    // APB transfers run in the module's APB process
    bit apb_claimed = 0;

    static function string kind(input logic write);
      if (write) return "write";
      return "read";
    endfunction

    // with now set, the setup phase starts in the first cycle after the next reset release
    task apb_access(input logic write, input logic [11:0] address, input logic [31:0] data, input bit now);
      while (apb_claimed && !now) @(negedge apb_pclk);
      apb_claimed = 1;
      request_write = write;
      request_address = address;
      request_data = data;
      request_now = now;
      apb_requests++;
      while (apb_completions != apb_requests) @(negedge apb_pclk);
      apb_claimed = 0;
    endtask

    task apb_write(input logic [11:0] address, input logic [31:0] data);
      apb_access(1'b1, address, data, 0);
      apb_check("write", address);
    endtask

    task apb_read(input logic [11:0] address, output logic [31:0] data);
      apb_access(1'b0, address, '0, 0);
      data = apb_read_data;
      apb_check("read", address);
    endtask

    // a register access completes without error or wait state
    function void apb_check(input string what, input logic [11:0] address);
      if (apb_aborted) fail($sformatf("APB %s at 0x%03h aborted", what, address));
      if (apb_error) fail($sformatf("APB %s at 0x%03h gave pslverr", what, address));
      if (apb_waits != 0) fail($sformatf("APB %s at 0x%03h took %0d wait states", what, address, apb_waits));
    endfunction

    task apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
      logic [31:0] data;
      apb_read(address, data);
      if ((data & mask) != (value & mask))
        fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, value, mask));
    endtask

    // core-side accesses during core reset complete at once with pslverr
    task apb_expect_rejected(input logic write, input logic [11:0] address, input logic [31:0] data, input string what);
      apb_access(write, address, data, 0);
      if (!apb_error) fail($sformatf("%s: %s at 0x%03h gave no pslverr", what, kind(write), address));
      if (apb_waits != 0) fail($sformatf("%s: %s at 0x%03h took %0d wait states", what, kind(write), address, apb_waits));
    endtask

    task apb_twiddle(input int index, input logic [31:0] data);
      apb_access(1'b1, TWIDDLE_ADDRESS + 12'(index * 4), data, 0);
      if (apb_aborted) fail($sformatf("twiddle write %0d aborted", index));
      if (apb_waits > TWIDDLE_WAIT_LIMIT) fail($sformatf("twiddle write %0d took %0d wait states", index, apb_waits));
    endtask

    task wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
      logic [31:0] data;
      int tries;
      tries = 0;
      forever begin
        apb_read(STATUS_ADDRESS, data);
        if ((data & mask) == value) break;
        tries++;
        if (tries > limit) begin
          fail($sformatf("%s: STATUS stays 0x%08h, expected 0x%08h under mask 0x%08h", what, data, value, mask));
          break;
        end
      end
    endtask

    // rpt_ready for the next clk cycle
    function logic next_ready();
      case (ready_mode)
        READY_RANDOM: return random_range(0, 99) < ready_percent;
        READY_STRETCH: begin
          if (ready_timer == 0) begin
            ready_level = !ready_level;
            ready_timer = ready_level ? random_range(50, 3000) : random_range(1000, 20000);
          end else ready_timer = ready_timer - 1;
          return ready_level;
        end
        READY_LOW: return 1'b0;
        default: return 1'b1;
      endcase
    endfunction

    // element beats run in the module's element process
    task beat_command(input int command, input int first, input int count, input int gaps);
      beat_kind = command;
      beat_first = first;
      beat_count = count;
      beat_gap_percent = gaps;
      beat_requests++;
      while (beat_completions != beat_requests) @(negedge clk);
    endtask

    task send_subframe(input int subframe, input int slot);
      beat_command(BEAT_SEND, subframe_first[subframe], subframe_length[subframe], gap_percent);
      board.last_progress = cycle;
      board.set_last_beat(slot, last_beat_cycle);
    endtask

    task wait_clk(input int count);
      repeat (count) @(negedge clk);
    endtask

    task wait_pclk(input int count);
      repeat (count) @(negedge apb_pclk);
    endtask

    task wait_pending(input int most, input string what);
      board.last_progress = cycle;
      while (board.pending_count() > most) begin
        @(negedge clk);
        if (stop_case && driver_busy) break;
        if (cycle - board.last_progress > progress_limit) begin
          fail($sformatf("test %s: no record for %0d cycles while waiting for %s (case subframe %0d, record %0d next)",
                         test_name, progress_limit, what, board.head_group(), board.head_used()));
          report_state();
          finish_run();
        end
      end
    endtask

    task report_state();
      int value [4];
      logic [31:0] status;
      logic [31:0] cycles;
      read_counters(value);
      apb_read(STATUS_ADDRESS, status);
      apb_read(LAST_CYCLES_ADDRESS, cycles);
      $display("state: STATUS 0x%08h, overrun %0d, frame error %0d, subframes %0d, records %0d, LAST_CYCLES %0d, rpt_valid %0d",
               status, value[0], value[1], value[2], value[3], cycles, rpt_valid);
    endtask

    task finish_run();
      if (sfa_tb_log::errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors in test %s", sfa_tb_log::errors, test_name);
      $finish;
    endtask

    // twiddle table and settings
    task load_twiddle_table();
      int slowest;
      slowest = 0;
      for (int n = 0; n < twiddle_total; n++) begin
        apb_twiddle(n, twiddle_memory[n]);
        if (apb_error) fail($sformatf("twiddle write %0d gave pslverr while disabled", n));
        if (apb_waits > slowest) slowest = apb_waits;
      end
      $display("twiddle table: %0d words, at most %0d wait states", twiddle_total, slowest);
    endtask

    task write_settings(input int subframe, input bit wait_for_core);
      programmed[0] = settings_word(subframe, 0) | 32'h1;
      programmed[1] = settings_word(subframe, 1);
      programmed[2] = settings_word(subframe, 2);
      programmed[3] = settings_word(subframe, 3);
      apb_write(DET_THRESHOLD_ADDRESS, programmed[1]);
      apb_write(SHARE_THRESHOLD_ADDRESS, programmed[2]);
      apb_write(SPLIT_BUDGET_ADDRESS, programmed[3]);
      apb_write(CTRL_ADDRESS, programmed[0]);
      settings_valid = 1;
      if (wait_for_core) wait_status(CORE_RESET | SYNC_PENDING, 0, 200, "settings not acknowledged");
    endtask

    function bit settings_differ(input int subframe);
      if (!settings_valid) return 1;
      if ((settings_word(subframe, 0) | 32'h1) != programmed[0]) return 1;
      for (int n = 1; n < 4; n++) if (settings_word(subframe, n) != programmed[n]) return 1;
      return 0;
    endfunction

    task disable_core();
      programmed[0] = programmed[0] & ~32'h1;
      apb_write(CTRL_ADDRESS, programmed[0]);
      wait_status(SYNC_PENDING, 0, 200, "disable not acknowledged");
    endtask

    // counters
    task read_counters(output int value [4]);
      logic [31:0] data;
      apb_read(OVERRUN_COUNT_ADDRESS, data);
      value[0] = int'(data[15:0]);
      apb_read(FRAME_ERROR_COUNT_ADDRESS, data);
      value[1] = int'(data[15:0]);
      apb_read(SUBFRAME_COUNT_ADDRESS, data);
      value[2] = int'(data[15:0]);
      apb_read(RECORD_COUNT_ADDRESS, data);
      value[3] = int'(data[15:0]);
    endtask

    function int saturate(input int value);
      return value > 65535 ? 65535 : value;
    endfunction

    function void check_reported(input int value [4], input string what);
      if (value[2] != saturate(board.processed_since_reset))
        fail($sformatf("%s: SUBFRAME_COUNT reads %0d, %0d subframes were reported", what, value[2], board.processed_since_reset));
      if (value[3] != saturate(board.records_since_reset))
        fail($sformatf("%s: RECORD_COUNT reads %0d, %0d records were accepted", what, value[3], board.records_since_reset));
    endfunction

    task check_counters(input string what);
      int value [4];
      string names [4];
      names[0] = "OVERRUN_COUNT";
      names[1] = "FRAME_ERROR_COUNT";
      names[2] = "SUBFRAME_COUNT";
      names[3] = "RECORD_COUNT";
      read_counters(value);
      for (int n = 0; n < 4; n++)
        if (value[n] != saturate(counter_base[n] + expected_counts[n]))
          fail($sformatf("%s: %s reads %0d, expected %0d", what, names[n], value[n], saturate(counter_base[n] + expected_counts[n])));
      check_reported(value, what);
      $display("%s: overrun %0d, frame error %0d, subframes %0d, records %0d", what, value[0], value[1], value[2], value[3]);
    endtask

    task set_counter_base();
      int value [4];
      read_counters(value);
      counter_base = value;
    endtask

    // LAST_CYCLES lies inside the span from the last beat to the LAST record
    task check_last_cycles();
      logic [31:0] data;
      apb_read(LAST_CYCLES_ADDRESS, data);
      if (data[20:0] == 0) fail("LAST_CYCLES reads 0 after processing");
      else if (longint'(data[20:0]) > board.last_subframe_cycles)
        fail($sformatf("LAST_CYCLES reads %0d, more than the %0d cycles from the last beat to the last record",
                       data[20:0], board.last_subframe_cycles));
    endtask

    task quiesce();
      wait_pending(0, "the last records");
      wait_clk(2000);
      board.prune();
      wait_pclk(SNAPSHOT_PCLK);
    endtask

    // case runs
    task send_case_subframe(input int subframe);
      int slot;
      slot = -1;
      if (partial) next_group = group_of[subframe];
      if (!subframe_complete(subframe)) slot = -1;
      else if (allow_overrun && board.pending_count() >= 2) predicted_overruns++;
      else if (next_group >= board.group_total)
        fail($sformatf("case subframe %0d is complete but records.hex has only %0d subframes", subframe, board.group_total));
      else begin
        slot = board.push(next_group);
        next_group++;
        groups_sent++;
      end
      board.enabled = 1;
      if (settings_mid_subframe && subframe > 0 && settings_differ(subframe)) begin
        fork
          send_subframe(subframe, slot);
          begin
            while (beats_sent < subframe_first[subframe] + subframe_length[subframe] / 2) @(negedge clk);
            write_settings(subframe, 0);
          end
        join
      end else send_subframe(subframe, slot);
    endtask

    task run_case();
      next_group = 0;
      groups_sent = 0;
      stop_case = 0;
      driver_busy = 1;
      for (int subframe = 0; subframe < subframe_total && !stop_case; subframe++) begin
        if (!selected[subframe]) continue;
        beats_sent = subframe_first[subframe];
        if (!settings_mid_subframe && settings_differ(subframe)) begin
          wait_pending(0, "the subframe before a settings change");
          if (stop_case) break;
          write_settings(subframe, 1);
        end
        if (!allow_overrun && board.pending_count() > 1) wait_pending(1, "a free buffer");
        if (stop_case) break;
        send_case_subframe(subframe);
      end
      driver_busy = 0;
    endtask

    task finish_case(input string what);
      quiesce();
      if (groups_sent != groups_expected)
        fail($sformatf("%s: %0d complete subframes were sent, %0d were expected", what, groups_sent, groups_expected));
      check_counters(what);
    endtask

    // resets run in the module's reset process
    task reset_command(input bit assert_them, input bit core, input bit apb_side, input longint offset_ps);
      reset_assert = assert_them;
      reset_core = core;
      reset_apb = apb_side;
      reset_offset_ps = offset_ps;
      reset_requests++;
      while (reset_completions != reset_requests) @(negedge clk);
    endtask

    // a point inside either half of the clk cycle, away from both edges
    function longint random_offset();
      return period_ps * (longint'(random_range(5, 45)) + 50 * longint'(random_range(0, 1))) / 100;
    endfunction

    task assert_resets(input bit core, input bit apb_side, input longint offset_ps);
      reset_command(1, core, apb_side, offset_ps);
      if (apb_side) board.mark_optional();
    endtask

    // a subframe start in the first clk cycle after release, which the core must ignore
    task beat_after_release();
      if (!driver_busy) beat_command(BEAT_FIRST, 0, 1, 0);
    endtask

    // an access in the first pclk cycle after release, then what each reset keeps
    task access_after_release(input bit core, input bit apb_side);
      if (apb_side) begin
        apb_access(1'b1, SHARE_THRESHOLD_ADDRESS, programmed[2], 1);
        if (apb_aborted) fail("first write after APB reset aborted");
        else if (apb_error) fail("first write after APB reset gave pslverr on an APB-side register");
        else apb_expect(SHARE_THRESHOLD_ADDRESS, SHARE_THRESHOLD_MASK, programmed[2], "first write after APB reset");
        apb_expect(CTRL_ADDRESS, CTRL_MASK, CTRL_RESET, "CTRL after APB reset");
        apb_expect(DET_THRESHOLD_ADDRESS, DET_THRESHOLD_MASK, DET_THRESHOLD_RESET, "DET_THRESHOLD after APB reset");
        apb_expect(SPLIT_BUDGET_ADDRESS, SPLIT_BUDGET_MASK, SPLIT_BUDGET_RESET, "SPLIT_BUDGET after APB reset");
        if (core) begin
          apb_access(1'b0, RECORD_COUNT_ADDRESS, '0, 0);
          if (!apb_error && apb_read_data[15:0] != 0)
            fail($sformatf("RECORD_COUNT reads %0d just after both resets", apb_read_data[15:0]));
        end
      end else begin
        apb_access(1'b0, RECORD_COUNT_ADDRESS, '0, 1);
        if (apb_aborted) fail("first read after core reset aborted");
        if (apb_waits != 0) fail($sformatf("first read after core reset took %0d wait states", apb_waits));
        if (!apb_error && apb_read_data[15:0] != 0) fail($sformatf("RECORD_COUNT reads %0d just after core reset", apb_read_data[15:0]));
        apb_expect(CTRL_ADDRESS, CTRL_MASK, programmed[0], "CTRL kept over core reset");
        apb_expect(DET_THRESHOLD_ADDRESS, DET_THRESHOLD_MASK, programmed[1], "DET_THRESHOLD kept over core reset");
        apb_expect(SHARE_THRESHOLD_ADDRESS, SHARE_THRESHOLD_MASK, programmed[2], "SHARE_THRESHOLD kept over core reset");
        apb_expect(SPLIT_BUDGET_ADDRESS, SPLIT_BUDGET_MASK, programmed[3], "SPLIT_BUDGET kept over core reset");
      end
    endtask

    // release, with an APB access and a beat armed for the first cycle after it
    task release_resets(input bit core, input bit apb_side);
      fork
        beat_after_release();
        access_after_release(core, apb_side);
        begin
          while (!apb_armed || !(beat_armed || driver_busy)) @(negedge clk);
          reset_command(0, core, apb_side, 0);
          if (core) board.flush();
        end
      join
    endtask

    task pulse_resets(input bit core, input bit apb_side, input real length_ns, input bit during_checks);
      assert_resets(core, apb_side, random_offset());
      fork
        begin
          if (during_checks && core && !apb_side) begin
            wait_pclk(4);
            core_reset_accesses();
          end
        end
        delay_ps(longint'(length_ns * 1000.0));
      join
      release_resets(core, apb_side);
    endtask

    // APB accesses while rst_n is low
    task core_reset_accesses();
      logic [31:0] data;
      apb_expect(STATUS_ADDRESS, CORE_RESET, CORE_RESET, "STATUS during core reset");
      apb_read(ID_ADDRESS, data);
      apb_expect_rejected(1'b0, OVERRUN_COUNT_ADDRESS, '0, "core reset");
      apb_expect_rejected(1'b0, FRAME_ERROR_COUNT_ADDRESS, '0, "core reset");
      apb_expect_rejected(1'b0, SUBFRAME_COUNT_ADDRESS, '0, "core reset");
      apb_expect_rejected(1'b0, RECORD_COUNT_ADDRESS, '0, "core reset");
      apb_expect_rejected(1'b0, LAST_CYCLES_ADDRESS, '0, "core reset");
      apb_expect_rejected(1'b1, TWIDDLE_ADDRESS + 12'h004, ~twiddle_memory[1], "core reset");
      apb_expect_rejected(1'b0, TWIDDLE_ADDRESS + 12'h008, '0, "core reset");
      apb_write(CTRL_ADDRESS, programmed[0]);
      apb_expect(CTRL_ADDRESS, CTRL_MASK, programmed[0], "CTRL written during core reset");
      apb_expect(STATUS_ADDRESS, CORE_RESET, CORE_RESET, "STATUS during core reset");
    endtask

    // after a reset: wait for the core, check the counters, restore the settings
    task recover(input bit core, input bit apb_side, input int kept [4]);
      int value [4];
      if (apb_side) begin
        wait_status(CORE_RESET, 0, 100, "core reset not released");
        wait_status(CORE_IDLE | SYNC_PENDING, CORE_IDLE, 20000, "core not idle after APB reset");
        while (driver_busy) @(negedge clk);
        wait_clk(200);
        board.prune();
        wait_pclk(SNAPSHOT_PCLK);
        read_counters(value);
        if (!core) begin
          for (int n = 0; n < 4; n++)
            if (value[n] < kept[n]) fail($sformatf("counter %0d fell from %0d to %0d over an APB reset", n, kept[n], value[n]));
          check_reported(value, "after APB reset");
        end
        write_settings(0, 1);
      end else begin
        wait_status(CORE_RESET | SYNC_PENDING, 0, 100, "settings not resent after core reset");
        while (driver_busy) @(negedge clk);
        wait_clk(200);
        wait_pclk(SNAPSHOT_PCLK);
        read_counters(value);
      end
      if (core) for (int n = 0; n < 4; n++) if (value[n] != 0) fail($sformatf("counter %0d reads %0d after core reset", n, value[n]));
      counter_base = value;
    endtask

    // start-up, from reset or from whatever state random inputs leave
    task start(input bit random_start);
      programmed[0] = CTRL_RESET;
      programmed[1] = DET_THRESHOLD_RESET;
      programmed[2] = SHARE_THRESHOLD_RESET;
      programmed[3] = SPLIT_BUDGET_RESET;
      if (random_start) begin
        ready_mode = READY_RANDOM;
        reset_command(0, 1, 1, 0);
        beat_command(BEAT_RANDOM, 0, random_range(20, 400), 0);
        reset_command(1, 1, 0, longint'(random_range(0, 5000)));
        reset_command(1, 0, 1, longint'(random_range(0, 20000)));
        #40ns;
        if (random_range(0, 1) == 1) begin
          reset_command(0, 0, 1, 0);
          reset_command(0, 1, 0, 0);
        end else begin
          reset_command(0, 1, 0, 0);
          reset_command(0, 0, 1, 0);
        end
      end else begin
        #100ns;
        reset_command(0, 0, 1, 0);
        reset_command(0, 1, 0, 0);
      end
      board.checks_on = 1;
      wait_pclk(2);
      wait_status(CORE_RESET | CORE_IDLE | SYNC_PENDING, CORE_IDLE, 200, "core not idle after reset");
      for (int n = 0; n < 4; n++) counter_base[n] = 0;
    endtask

    task check_reset_values();
      logic [31:0] data;
      apb_read(ID_ADDRESS, data);
      if (data[31:12] != 20'h5FA00 || data[7:0] != 8'h01 || data[11:8] < 1 || data[11:8] > 3)
        fail($sformatf("ID reads 0x%08h", data));
      else $display("ID 0x%08h, LANES %0d", data, data[11:8]);
      apb_expect(CTRL_ADDRESS, CTRL_MASK, CTRL_RESET, "CTRL reset value");
      apb_expect(DET_THRESHOLD_ADDRESS, DET_THRESHOLD_MASK, DET_THRESHOLD_RESET, "DET_THRESHOLD reset value");
      apb_expect(SHARE_THRESHOLD_ADDRESS, SHARE_THRESHOLD_MASK, SHARE_THRESHOLD_RESET, "SHARE_THRESHOLD reset value");
      apb_expect(SPLIT_BUDGET_ADDRESS, SPLIT_BUDGET_MASK, SPLIT_BUDGET_RESET, "SPLIT_BUDGET reset value");
      apb_expect(STATUS_ADDRESS, 32'hF, CORE_IDLE, "STATUS when idle after reset");
      apb_expect(OVERRUN_COUNT_ADDRESS, 32'hFFFF, 0, "OVERRUN_COUNT reset value");
      apb_expect(FRAME_ERROR_COUNT_ADDRESS, 32'hFFFF, 0, "FRAME_ERROR_COUNT reset value");
      apb_expect(SUBFRAME_COUNT_ADDRESS, 32'hFFFF, 0, "SUBFRAME_COUNT reset value");
      apb_expect(RECORD_COUNT_ADDRESS, 32'hFFFF, 0, "RECORD_COUNT reset value");
      apb_expect(LAST_CYCLES_ADDRESS, 32'h1F_FFFF, 0, "LAST_CYCLES reset value");
    endtask

    task prepare(input string default_case, input bit random_start);
      if (case_name == "") case_name = default_case;
      load_twiddles();
      load_case();
      if (sfa_tb_log::errors != 0) finish_run();
      start(random_start);
      load_twiddle_table();
      write_settings(0, 1);
    endtask

    // tests
    task test_plain(input string default_case, input int ready, input int gaps);
      prepare(default_case, 0);
      ready_mode = ready;
      gap_percent = gaps;
      run_case();
      finish_case(test_name);
      check_last_cycles();
      if (test_name == "workload") $display("FIGURE subframe_cycles %0d", board.slowest_subframe);
    endtask

    // The beats before the hold index go out with rpt_ready low and without pacing,
    // so that a subframe start finds both buffers busy.
    task test_backpressure();
      int hold;
      string line;
      int fd;
      prepare("backpressure", 0);
      hold = -1;
      fd = open_file({case_root, "/", case_name, "/ready_hold.txt"});
      if (fd != 0) begin
        while ($fgets(line, fd) != 0) if (data_line(line) && $sscanf(line, "%d", hold) != 1) fail("ready_hold.txt: unreadable line");
        $fclose(fd);
      end
      if (hold < 0) finish_run();

      ready_mode = READY_LOW;
      allow_overrun = 1;
      next_group = 0;
      groups_sent = 0;
      driver_busy = 1;
      for (int subframe = 0; subframe < subframe_total; subframe++) begin
        beats_sent = subframe_first[subframe];
        if (allow_overrun && subframe_first[subframe] >= hold) begin
          allow_overrun = 0;
          ready_mode = READY_STRETCH;
        end
        if (!allow_overrun && board.pending_count() > 1) wait_pending(1, "a free buffer");
        send_case_subframe(subframe);
      end
      driver_busy = 0;
      allow_overrun = 0;
      ready_mode = READY_STRETCH;
      if (predicted_overruns != expected_counts[0])
        fail($sformatf("%0d subframes met two busy buffers, counts.txt expects %0d overruns", predicted_overruns, expected_counts[0]));
      finish_case("backpressure");
    endtask

    task test_markers();
      prepare("markers", 0);
      ready_mode = READY_RANDOM;

      // beats with no subframe in progress are ignored
      driver_busy = 1;
      beat_command(BEAT_MARKERS, 0, 300, 0);
      driver_busy = 0;

      run_case();
      finish_case("markers");
    endtask

    task idle_reset_episode(input bit core, input bit apb_side, input bit during_checks);
      int kept [4];
      quiesce();
      read_counters(kept);
      wait_clk(random_range(10, 300));
      pulse_resets(core, apb_side, during_checks ? 400.0 : 40.0, during_checks);
      recover(core, apb_side, kept);
      if (!core)
        for (int n = 0; n < 4; n++)
          if (counter_base[n] != kept[n])
            fail($sformatf("counter %0d changed from %0d to %0d over an idle APB reset", n, kept[n], counter_base[n]));
    endtask

    task traffic_reset_episode(input bit core, input bit apb_side);
      int kept [4];
      int delay;
      read_counters(kept);
      delay = random_range(50, beat_total + 30000);
      ready_mode = READY_RANDOM;
      fork
        run_case();
        begin
          wait_clk(delay);
          $display("%s: reset in traffic at %0.1f ns, %0d beats sent", test_name, $realtime / 1ns, beats_sent);
          stop_case = 1;
          pulse_resets(core, apb_side, 40.0 + real'(random_range(0, 160)), 0);
        end
      join
      recover(core, apb_side, kept);
    endtask

    task stalled_reset_episode(input bit core, input bit apb_side);
      int kept [4];
      int held;
      read_counters(kept);
      ready_mode = READY_LOW;
      held = 0;
      fork
        run_case();
        begin
          while (held < 200) begin
            @(negedge clk);
            held = rpt_valid ? held + 1 : 0;
          end
          $display("%s: reset with a record waiting at %0.1f ns", test_name, $realtime / 1ns);
          stop_case = 1;
          pulse_resets(core, apb_side, 40.0, 0);
          ready_mode = READY_RANDOM;
        end
      join
      recover(core, apb_side, kept);
    endtask

    // resets in each pclk cycle of a twiddle write and of a settings transfer
    task transfer_sweep(input bit core, input bit apb_side);
      int index;
      longint fall_cycle;
      int rejected;
      int aborted;
      rejected = 0;
      aborted = 0;
      disable_core();
      for (int offset = 0; offset < 12; offset++) begin
        index = random_range(1, twiddle_total - 1);
        wait_clk(random_range(1, 20));
        fall_cycle = -1;
        fork
          apb_access(1'b1, TWIDDLE_ADDRESS + 12'(index * 4), twiddle_memory[index], 0);
          begin
            while (!apb_psel) @(negedge apb_pclk);
            wait_pclk(offset);
            assert_resets(core, apb_side, longint'(random_range(0, 9000)));
            fall_cycle = pclk_cycle;
          end
        join
        if (apb_error) rejected++;
        if (apb_aborted) aborted++;
        if (!apb_side && apb_aborted) fail($sformatf("twiddle write %0d aborted by a core reset", index));
        if (!apb_side && apb_waits > TWIDDLE_WAIT_LIMIT)
          fail($sformatf("twiddle write %0d took %0d wait states across a core reset", index, apb_waits));
        if (!apb_side && !apb_aborted && !apb_error && fall_cycle >= 0 && pclk_cycle - fall_cycle > 4)
          fail($sformatf("twiddle write %0d completed without pslverr %0d pclk cycles into a core reset", index,
                         pclk_cycle - fall_cycle));
        #40ns;
        release_resets(core, apb_side);
        recover(core, apb_side, counter_base);
        disable_core();
      end
      $display("%s: 12 twiddle writes met a reset, %0d completed with pslverr, %0d were cut short", test_name, rejected, aborted);
      for (int offset = 0; offset < 8; offset++) begin
        wait_clk(random_range(1, 20));
        fork
          begin
            apb_access(1'b1, DET_THRESHOLD_ADDRESS, programmed[1] ^ 32'h0000_0100, 0);
            apb_access(1'b1, DET_THRESHOLD_ADDRESS, programmed[1], 0);
          end
          begin
            while (!apb_psel) @(negedge apb_pclk);
            wait_pclk(offset + 2);
            assert_resets(core, apb_side, longint'(random_range(0, 9000)));
          end
        join
        #40ns;
        release_resets(core, apb_side);
        recover(core, apb_side, counter_base);
        disable_core();
      end
      write_settings(0, 1);
    endtask

    task test_reset(input bit core, input bit apb_side);
      prepare("small", core && apb_side);
      ready_mode = READY_RANDOM;

      // from idle at the minimum length, then a long core reset with APB accesses
      idle_reset_episode(core, apb_side, 0);
      if (core && !apb_side) idle_reset_episode(1, 0, 1);
      run_case();
      finish_case({test_name, " after an idle reset"});

      // in traffic at a random time
      traffic_reset_episode(core, apb_side);
      run_case();
      finish_case({test_name, " after a reset in traffic"});

      // while a record waits on rpt_ready
      stalled_reset_episode(core, apb_side);

      // across the crossings
      transfer_sweep(core, apb_side);
      run_case();
      finish_case({test_name, " after resets across transfers"});
    endtask

    task test_registers();
      logic [11:0] unused [8];

      apb_write(CTRL_ADDRESS, 32'hFFFF_FFFE);
      apb_expect(CTRL_ADDRESS, CTRL_MASK, 32'hFFFF_FFFE, "CTRL all ones");
      apb_write(CTRL_ADDRESS, 32'h0005_0A02);
      apb_expect(CTRL_ADDRESS, CTRL_MASK, 32'h0005_0A02, "CTRL with PILOT_SHIFT 5");
      apb_write(DET_THRESHOLD_ADDRESS, 32'hFFFF_FFFF);
      apb_expect(DET_THRESHOLD_ADDRESS, DET_THRESHOLD_MASK, 32'hFFFF_FFFF, "DET_THRESHOLD all ones");
      apb_write(SHARE_THRESHOLD_ADDRESS, 32'h5A5A_5A5A);
      apb_expect(SHARE_THRESHOLD_ADDRESS, SHARE_THRESHOLD_MASK, 32'h5A5A_5A5A, "SHARE_THRESHOLD pattern");
      apb_write(SPLIT_BUDGET_ADDRESS, 32'hA5A5_A5A5);
      apb_expect(SPLIT_BUDGET_ADDRESS, SPLIT_BUDGET_MASK, 32'hA5A5_A5A5, "SPLIT_BUDGET pattern");

      // address bits 1:0 are ignored
      apb_write(SHARE_THRESHOLD_ADDRESS | 12'h3, 32'h0000_0033);
      apb_expect(SHARE_THRESHOLD_ADDRESS, SHARE_THRESHOLD_MASK, 32'h0000_0033, "SHARE_THRESHOLD written at byte 3");
      apb_expect(SHARE_THRESHOLD_ADDRESS | 12'h1, SHARE_THRESHOLD_MASK, 32'h0000_0033, "SHARE_THRESHOLD read at byte 1");

      // unused addresses read zero and ignore writes
      unused[0] = 12'h02C;
      unused[1] = 12'h030;
      unused[2] = 12'h1FC;
      unused[3] = 12'h3FC;
      unused[4] = 12'h804;
      unused[5] = 12'h808;
      unused[6] = 12'hC0C;
      unused[7] = 12'hFFC;
      for (int n = 0; n < 8; n++) begin
        apb_access(1'b1, unused[n], 32'hFFFF_FFFF, 0);
        if (apb_waits != 0) fail($sformatf("write to unused 0x%03h took %0d wait states", unused[n], apb_waits));
        apb_access(1'b0, unused[n], '0, 0);
        if (apb_waits != 0) fail($sformatf("read of unused 0x%03h took %0d wait states", unused[n], apb_waits));
        if (apb_read_data != 0 && !apb_error) fail($sformatf("unused 0x%03h reads 0x%08h", unused[n], apb_read_data));
      end
      apb_expect(CTRL_ADDRESS, CTRL_MASK, 32'h0005_0A02, "CTRL after writes to unused addresses");
      apb_expect(DET_THRESHOLD_ADDRESS, DET_THRESHOLD_MASK, 32'hFFFF_FFFF, "DET_THRESHOLD after writes to unused addresses");
      apb_expect(SHARE_THRESHOLD_ADDRESS, SHARE_THRESHOLD_MASK, 32'h0000_0033, "SHARE_THRESHOLD after writes to unused addresses");
      apb_expect(SPLIT_BUDGET_ADDRESS, SPLIT_BUDGET_MASK, 32'hA5A5_A5A5, "SPLIT_BUDGET after writes to unused addresses");

      // read-only registers keep their values
      apb_access(1'b1, ID_ADDRESS, 32'h0, 0);
      apb_expect(ID_ADDRESS, 32'hFFFF_F0FF, 32'h5FA0_0001, "ID after a write");
      apb_access(1'b1, OVERRUN_COUNT_ADDRESS, 32'h1234, 0);
      apb_expect(OVERRUN_COUNT_ADDRESS, 32'hFFFF, 0, "OVERRUN_COUNT after a write");
      apb_access(1'b1, STATUS_ADDRESS, 32'hFFFF_FFFF, 0);
      apb_expect(STATUS_ADDRESS, 32'h9, 0, "STATUS after a write");
      apb_access(1'b0, TWIDDLE_ADDRESS + 12'h010, '0, 0);
      if (apb_read_data != 0 && !apb_error) fail($sformatf("TWIDDLE[4] reads 0x%08h", apb_read_data));
      if (apb_waits != 0) fail($sformatf("TWIDDLE[4] read took %0d wait states", apb_waits));

      // back to reset values before the table is loaded
      apb_write(CTRL_ADDRESS, CTRL_RESET);
      apb_write(DET_THRESHOLD_ADDRESS, DET_THRESHOLD_RESET);
      apb_write(SHARE_THRESHOLD_ADDRESS, SHARE_THRESHOLD_RESET);
      apb_write(SPLIT_BUDGET_ADDRESS, SPLIT_BUDGET_RESET);
      wait_status(SYNC_PENDING, 0, 200, "settings not acknowledged");
    endtask

    task reject_twiddle_write(input string when);
      int index;
      index = random_range(1, 199);
      apb_twiddle(index, ~twiddle_memory[index]);
      if (!apb_error) fail($sformatf("twiddle write %0d accepted %s", index, when));
    endtask

    task test_apb();
      if (case_name == "") case_name = "pucch";
      load_twiddles();
      load_case();
      if (sfa_tb_log::errors != 0) finish_run();
      start(0);
      check_reset_values();
      test_registers();
      load_twiddle_table();

      // a long core reset with accesses on both sides
      idle_reset_episode(1, 0, 1);

      // of two quick writes the later one reaches the core
      apb_write(DET_THRESHOLD_ADDRESS, 32'h007F_FFFF);
      apb_write(CTRL_ADDRESS, (settings_word(0, 0) | 32'h1) ^ 32'h0000_0002);
      write_settings(0, 1);
      wait_pclk(SNAPSHOT_PCLK);
      apb_expect(STATUS_ADDRESS, CORE_IDLE, 0, "CORE_IDLE while enabled");

      repeat (4) reject_twiddle_write("while enabled");

      // settings written in mid-subframe apply from the next subframe taken
      settings_mid_subframe = 1;
      ready_mode = READY_RANDOM;
      fork
        run_case();
        begin
          wait_clk(2000);
          while (driver_busy) begin
            reject_twiddle_write("while processing");
            wait_clk(random_range(1000, 8000));
          end
        end
      join
      settings_mid_subframe = 0;
      finish_case("apb");
      check_last_cycles();
      apb_expect(STATUS_ADDRESS, SATURATED, 0, "SATURATED after processing");

      // clearing ENABLE while filling drops the subframe
      set_counter_base();
      beats_sent = 0;
      driver_busy = 1;
      fork
        send_subframe(0, -1);
        begin
          while (beats_sent < subframe_length[0] / 2) @(negedge clk);
          programmed[0] = programmed[0] & ~32'h1;
          apb_write(CTRL_ADDRESS, programmed[0]);
        end
      join
      driver_busy = 0;
      wait_status(CORE_IDLE | SYNC_PENDING, CORE_IDLE, 2000, "core not idle after disable");
      apb_twiddle(3, twiddle_memory[3]);
      if (apb_error) fail("twiddle write rejected while disabled and idle");
      wait_clk(3000);
      wait_pclk(SNAPSHOT_PCLK);
      for (int n = 0; n < 4; n++) expected_counts[n] = 0;
      check_counters("apb after a disabled subframe");

      // the table and the settings still serve the whole case
      load_case();
      write_settings(0, 1);
      set_counter_base();
      run_case();
      finish_case("apb after re-enable");
      release_start_episode();
    endtask

    task wait_records(input int count, input string what);
      logic [31:0] data;
      int tries;
      tries = 0;
      forever begin
        apb_read(RECORD_COUNT_ADDRESS, data);
        if (int'(data[15:0]) >= counter_base[3] + count) break;
        tries++;
        if (tries > 2000) begin
          fail($sformatf("%s: RECORD_COUNT stays %0d, expected %0d", what, data[15:0], counter_base[3] + count));
          finish_run();
        end
        wait_clk(1000);
      end
    endtask

    // A subframe start in the cycle that frees buffer 0 must take that buffer
    // as filling, so that a disable frees it again.  Three subframes of three
    // records go to buffers 0, 1 and 0 with rpt_ready low, so the last record
    // of the third waits for a full FIFO.  It enters the FIFO in the second
    // cycle after rpt_ready rises, and the next start is driven to meet it.
    task release_start_episode();
      int group;
      group = group_of[1];
      write_settings(1, 1);
      set_counter_base();
      ready_mode = READY_LOW;
      driver_busy = 1;
      send_subframe(1, board.push(group));
      send_subframe(1, board.push(group));
      wait_records(6, "two subframes under a full FIFO");
      send_subframe(1, board.push(group));
      wait_records(8, "the FIFO filling up");
      wait_clk(5000);
      if (!rpt_valid) fail("no record waits at the port with rpt_ready low");

      beats_sent = subframe_first[1];
      fork
        beat_command(BEAT_AFTER_READY, subframe_first[1], subframe_length[1], 0);
        begin
          wait_clk(10);
          ready_mode = READY_ALWAYS;
          while (beats_sent < subframe_first[1] + subframe_length[1] / 2) @(negedge clk);
          programmed[0] = programmed[0] & ~32'h1;
          apb_write(CTRL_ADDRESS, programmed[0]);
        end
      join
      driver_busy = 0;
      wait_status(CORE_IDLE | SYNC_PENDING, CORE_IDLE, 2000, "core not idle after disable");
      quiesce();
      expected_counts = '{0, 0, 3, 9};
      check_counters("apb after a start at a buffer release");

      // both buffers must be free again for two subframes back to back
      write_settings(1, 1);
      driver_busy = 1;
      send_subframe(1, board.push(group));
      send_subframe(1, board.push(group));
      driver_busy = 0;
      quiesce();
      expected_counts = '{0, 0, 5, 15};
      check_counters("apb after the dropped subframe");
    endtask

    task run();
      int ready;
      int gaps;
      bit plain;
      plain = 1;
      ready = READY_RANDOM;
      gaps = 0;
      case (test_name)
        "workload": ready = READY_ALWAYS;
        "sizes": gaps = 2;
        "adjacent": ready = READY_STRETCH;
        "freq_offset": ready = READY_ALWAYS;
        "hopping": gaps = 1;
        "classify": ready = READY_ALWAYS;
        default: plain = 0;
      endcase
      if (plain) test_plain(test_name, ready, gaps);
      else if (test_name == "backpressure") test_backpressure();
      else if (test_name == "markers") test_markers();
      else if (test_name == "reset_core" || test_name == "reset_apb" || test_name == "reset_both")
        test_reset(test_name != "reset_apb", test_name != "reset_core");
      else if (test_name == "apb") test_apb();
      else fail($sformatf("unknown test %s", test_name));
      $display("test %s: %0d records checked, %0d mismatches", test_name, board.records_checked, board.mismatches);
      finish_run();
    endtask
  endclass

  sfa_tb_env env;


  // APB process, driving at falling pclk edges
  initial forever begin
    while (apb_requests == apb_completions) @(negedge apb_pclk);
    apb_read_data = '0;
    apb_error = 1'b0;
    apb_waits = 0;
    apb_aborted = 0;
    if (request_now) begin
      apb_armed = 1;
      @(resets_released);
      apb_armed = 0;
    end

    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = request_write;
    apb_paddr = request_address;
    apb_pwdata = request_write ? request_data : random32();
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    if (!apb_presetn) apb_aborted = 1;
    else apb_penable = 1'b1;

    while (!apb_aborted) begin
      @(negedge apb_pclk);
      if (!apb_presetn || !sampled_presetn) begin
        apb_aborted = 1;
        break;
      end
      if ($isunknown(sampled_pready)) fail($sformatf("apb_pready unknown at 0x%03h", request_address));
      if (sampled_pready) break;
      apb_waits++;
      if (apb_waits > 200) begin
        fail($sformatf("APB access at 0x%03h not completed after %0d wait states", request_address, apb_waits));
        break;
      end
    end

    if (!apb_aborted) begin
      apb_error = sampled_pslverr;
      apb_read_data = sampled_prdata;
      if ($isunknown(sampled_pslverr)) fail($sformatf("apb_pslverr unknown at 0x%03h", request_address));
      if (!request_write && !sampled_pslverr && $isunknown(sampled_prdata))
        fail($sformatf("apb_prdata unknown at 0x%03h", request_address));
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_completions++;
  end

  // Element process, driving at falling clk edges.  Between beats the inputs carry
  // noise, which the design must ignore.
  task automatic drive_idle();
    re_valid = 1'b0;
    re_i = 10'(random32());
    re_q = 10'(random32());
    re_symbol_start = random32() % 4 == 0;
    re_subframe_start = random32() % 8 == 0;
  endtask

  initial forever begin
    while (beat_requests == beat_completions) @(negedge clk);
    case (beat_kind)
      BEAT_SEND, BEAT_AFTER_READY: begin
        if (beat_kind == BEAT_AFTER_READY) begin
          @(posedge clk iff rpt_ready);
          @(negedge clk);
        end
        for (int n = 0; n < beat_count; n++) begin
          while (beat_gap_percent != 0 && random_range(0, 99) < beat_gap_percent) begin
            drive_idle();
            @(negedge clk);
          end
          re_valid = 1'b1;
          re_i = env.beat_memory[beat_first + n][9:0];
          re_q = env.beat_memory[beat_first + n][19:10];
          re_symbol_start = env.beat_memory[beat_first + n][20];
          re_subframe_start = env.beat_memory[beat_first + n][21];
          beats_sent++;
          last_beat_cycle = cycle;
          @(negedge clk);
        end
      end
      BEAT_FIRST: begin
        beat_armed = 1;
        @(resets_released);
        beat_armed = 0;
        re_valid = 1'b1;
        re_subframe_start = 1'b1;
        re_symbol_start = 1'b1;
        re_i = 10'(random32());
        re_q = 10'(random32());
        @(posedge clk);
        @(negedge clk);
      end
      BEAT_RANDOM: begin
        repeat (beat_count) begin
          re_valid = random32() % 2 == 0;
          re_i = 10'(random32());
          re_q = 10'(random32());
          re_symbol_start = random32() % 2 == 0;
          re_subframe_start = random32() % 2 == 0;
          @(negedge clk);
        end
      end
      BEAT_MARKERS: begin
        for (int n = 0; n < beat_count; n++) begin
          re_valid = 1'b1;
          re_i = 10'(random32());
          re_q = 10'(random32());
          re_symbol_start = n % 12 == 0;
          re_subframe_start = 1'b0;
          @(negedge clk);
        end
      end
      default: fail($sformatf("unknown element command %0d", beat_kind));
    endcase
    drive_idle();
    beat_completions++;
  end

  // reset process: a reset is asserted at a falling clk edge plus an offset, and released
  // between a rising edge and the next falling one
  initial forever begin
    while (reset_requests == reset_completions) @(negedge clk);
    if (reset_assert) begin
      delay_ps(reset_offset_ps);
      if (reset_apb) begin
        apb_presetn = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      if (reset_core) rst_n = 1'b0;
    end else begin
      if (reset_core && !reset_apb) begin
        @(posedge clk);
        delay_ps(period_ps * random_range(10, 40) / 100);
      end else begin
        @(posedge apb_pclk);
        delay_ps(longint'(random_range(500, 4000)));
      end
      if (reset_core) rst_n = 1'b1;
      if (reset_apb) apb_presetn = 1'b1;
      -> resets_released;
    end
    reset_completions++;
  end

  always @(negedge clk) rpt_ready = env == null ? 1'b1 : env.next_ready();

  initial begin
    void'($value$plusargs("watchdog_ms=%f", watchdog_ms));
    delay_ps(longint'(watchdog_ms * 1.0e9));
    fail($sformatf("watchdog: test %s still running after %0.1f ms", test_name, watchdog_ms));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("progress_cycles=%d", progress_limit));
    void'($value$plusargs("subframes=%s", subframe_list));
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    random_state = random_state ^ 32'(seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    board.test_name = test_name;
    env = new;
    env.run();
  end
endmodule

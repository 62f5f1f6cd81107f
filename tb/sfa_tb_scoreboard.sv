class sfa_tb_scoreboard;
  localparam int MAX_RECORDS = 4096;
  localparam int MAX_PENDING = 256;

  string test_name;
  longint cycle = 0;

  // expected records, grouped into subframes by LAST
  logic [63:0] record_memory [MAX_RECORDS];
  int record_total = 0;
  int group_first [MAX_RECORDS];
  int group_length [MAX_RECORDS];
  int group_total = 0;

  // subframes sent and not yet reported, oldest first
  int pending_group [MAX_PENDING];
  bit pending_optional [MAX_PENDING];
  int pending_used [MAX_PENDING];
  longint pending_last_beat [MAX_PENDING];
  int pending_head = 0;
  int pending_tail = 0;

  int processed_since_reset = 0;
  int records_since_reset = 0;
  int records_checked = 0;
  int mismatches = 0;
  longint last_progress = 0;
  longint slowest_subframe = 0;
  longint last_subframe_cycles = 0;
  bit enabled = 0;

  // protocol state
  bit stalled = 0;
  logic [63:0] stalled_data = '0;
  int core_reset_edges = 0;
  bit checks_on = 0;

  function new(string test_name);
    this.test_name = test_name;
  endfunction

  function void fail(input string message);
    sfa_tb_log::fail(cycle, message);
  endfunction

  function void load(input string name);
    int fd;
    int first;
    for (int n = 0; n < MAX_RECORDS; n++) record_memory[n] = '1;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", name));
      return;
    end
    $fclose(fd);
    $readmemh(name, record_memory);
    record_total = 0;
    while (record_total < MAX_RECORDS && record_memory[record_total] != '1) record_total++;
    group_total = 0;
    first = 0;
    for (int n = 0; n < record_total; n++) begin
      if (record_memory[n][60]) begin
        group_first[group_total] = first;
        group_length[group_total] = n - first + 1;
        group_total++;
        first = n + 1;
      end
    end
    if (first != record_total) fail("records.hex: the last record lacks LAST");
  endfunction

  static function string fields(input logic [63:0] record);
    return $sformatf({"START %0d NBLOCKS %0d U0 %0d V0 %0d CS0 %0d U1 %0d V1 %0d CS1 %0d MOD %0d EVM %0d SHARE %0d ",
                      "SINGLE %0d SLOT %0d UNCONFIRMED %0d JOINT %0d SUBFRAME %0d LAST %0d TOP %0d"},
                     record[6:0], record[13:7], record[18:14], record[19], record[23:20], record[28:24], record[29],
                     record[33:30], record[35:34], record[43:36], record[51:44], record[52], record[53], record[54],
                     record[55], record[59:56], record[60], record[63:61]);
  endfunction

  static function string differences(input logic [63:0] expected, input logic [63:0] got);
    string text;
    text = "";
    if (expected[6:0] != got[6:0]) text = {text, $sformatf(" START %0d/%0d", expected[6:0], got[6:0])};
    if (expected[13:7] != got[13:7]) text = {text, $sformatf(" NBLOCKS %0d/%0d", expected[13:7], got[13:7])};
    if (expected[18:14] != got[18:14]) text = {text, $sformatf(" U0 %0d/%0d", expected[18:14], got[18:14])};
    if (expected[19] != got[19]) text = {text, $sformatf(" V0 %0d/%0d", expected[19], got[19])};
    if (expected[23:20] != got[23:20]) text = {text, $sformatf(" CS0 %0d/%0d", expected[23:20], got[23:20])};
    if (expected[28:24] != got[28:24]) text = {text, $sformatf(" U1 %0d/%0d", expected[28:24], got[28:24])};
    if (expected[29] != got[29]) text = {text, $sformatf(" V1 %0d/%0d", expected[29], got[29])};
    if (expected[33:30] != got[33:30]) text = {text, $sformatf(" CS1 %0d/%0d", expected[33:30], got[33:30])};
    if (expected[35:34] != got[35:34]) text = {text, $sformatf(" MOD %0d/%0d", expected[35:34], got[35:34])};
    if (expected[43:36] != got[43:36]) text = {text, $sformatf(" EVM %0d/%0d", expected[43:36], got[43:36])};
    if (expected[51:44] != got[51:44]) text = {text, $sformatf(" SHARE %0d/%0d", expected[51:44], got[51:44])};
    if (expected[52] != got[52]) text = {text, $sformatf(" SINGLE %0d/%0d", expected[52], got[52])};
    if (expected[53] != got[53]) text = {text, $sformatf(" SLOT %0d/%0d", expected[53], got[53])};
    if (expected[54] != got[54]) text = {text, $sformatf(" UNCONFIRMED %0d/%0d", expected[54], got[54])};
    if (expected[55] != got[55]) text = {text, $sformatf(" JOINT %0d/%0d", expected[55], got[55])};
    if (expected[59:56] != got[59:56]) text = {text, $sformatf(" SUBFRAME %0d/%0d", expected[59:56], got[59:56])};
    if (expected[60] != got[60]) text = {text, $sformatf(" LAST %0d/%0d", expected[60], got[60])};
    if (expected[63:61] != got[63:61]) text = {text, $sformatf(" TOP %0d/%0d", expected[63:61], got[63:61])};
    return text;
  endfunction

  function int pending_count();
    return pending_tail - pending_head;
  endfunction

  function int head_group();
    return pending_count() > 0 ? pending_group[pending_head % MAX_PENDING] : -1;
  endfunction

  function int head_used();
    return pending_count() > 0 ? pending_used[pending_head % MAX_PENDING] : 0;
  endfunction

  function int push(input int group);
    int slot;
    slot = pending_tail % MAX_PENDING;
    pending_group[slot] = group;
    pending_optional[slot] = 0;
    pending_used[slot] = 0;
    pending_last_beat[slot] = -1;
    pending_tail++;
    enabled = 1;
    return slot;
  endfunction

  function void set_last_beat(input int slot, input longint beat_cycle);
    if (slot >= 0) pending_last_beat[slot] = beat_cycle;
  endfunction

  // The case numbers its subframes from zero.  The core's count runs on over an APB
  // reset and restarts at a core reset, so SUBFRAME is shifted by what was reported.
  function logic [63:0] expected_record(input int slot);
    logic [63:0] record;
    int group;
    group = pending_group[slot];
    record = record_memory[group_first[group] + pending_used[slot]];
    record[59:56] = 4'(int'(record[59:56]) + processed_since_reset - group);
    return record;
  endfunction

  function void take(input logic [63:0] got);
    int slot;
    logic [63:0] expected;

    records_since_reset++;
    last_progress = cycle;

    // a subframe marked optional may have been dropped whole
    while (pending_count() > 0) begin
      slot = pending_head % MAX_PENDING;
      if (!pending_optional[slot] || pending_used[slot] != 0) break;
      if (got == expected_record(slot)) break;
      pending_head++;
    end

    if (pending_count() == 0) begin
      mismatches++;
      fail($sformatf("test %s: unexpected record %0d: got 0x%016h (%s)", test_name, records_checked, got, fields(got)));
      records_checked++;
      return;
    end

    slot = pending_head % MAX_PENDING;
    if (pending_used[slot] >= group_length[pending_group[slot]]) begin
      mismatches++;
      fail($sformatf("test %s: record %0d: extra record in case subframe %0d: got 0x%016h (%s)",
                     test_name, records_checked, pending_group[slot], got, fields(got)));
    end else begin
      expected = expected_record(slot);
      if (got != expected) begin
        mismatches++;
        fail($sformatf("test %s: record %0d (case subframe %0d, record %0d): expected 0x%016h got 0x%016h, expected/got:%s",
                       test_name, records_checked, pending_group[slot], pending_used[slot], expected, got,
                       differences(expected, got)));
      end
    end
    records_checked++;
    pending_used[slot]++;

    if (got[60]) begin
      if (pending_used[slot] < group_length[pending_group[slot]])
        fail($sformatf("test %s: case subframe %0d ended after %0d of %0d records", test_name, pending_group[slot],
                       pending_used[slot], group_length[pending_group[slot]]));
      if (pending_last_beat[slot] >= 0) begin
        last_subframe_cycles = cycle - pending_last_beat[slot];
        if (last_subframe_cycles > slowest_subframe) slowest_subframe = last_subframe_cycles;
        $display("case subframe %0d: %0d records, the last %0d cycles after the last beat", pending_group[slot],
                 pending_used[slot], last_subframe_cycles);
      end
      processed_since_reset++;
      pending_head++;
    end
  endfunction

  function void flush();
    pending_head = pending_tail;
    processed_since_reset = 0;
    records_since_reset = 0;
  endfunction

  function void mark_optional();
    for (int n = pending_head; n < pending_tail; n++) pending_optional[n % MAX_PENDING] = 1;
  endfunction

  // drop optional subframes that never came
  function void prune();
    int slot;
    while (pending_count() > 0) begin
      slot = pending_head % MAX_PENDING;
      if (!pending_optional[slot]) break;
      if (pending_used[slot] != 0)
        fail($sformatf("test %s: case subframe %0d stopped after %0d records", test_name, pending_group[slot], pending_used[slot]));
      pending_head++;
    end
  endfunction

  // called at every clk edge with the values before it
  function void sample(input longint now, input logic rst_n, input logic rpt_valid, input logic rpt_ready, input logic [63:0] rpt_data);
    cycle = now;
    if (!rst_n) core_reset_edges++;
    else core_reset_edges = 0;

    if (checks_on) begin
      if ($isunknown(rpt_valid)) fail("rpt_valid is unknown");
      if (rpt_valid && $isunknown(rpt_data)) fail("rpt_data is unknown while rpt_valid is high");

      if (!rst_n && core_reset_edges > 3 && rpt_valid)
        fail("rpt_valid still high more than three clk cycles after rst_n fell");

      if (stalled && rst_n) begin
        if (!rpt_valid) fail("rpt_valid fell while rpt_ready was low");
        else if (rpt_data != stalled_data)
          fail($sformatf("rpt_data changed while stalled: 0x%016h to 0x%016h", stalled_data, rpt_data));
      end

      if (rpt_valid && rpt_ready) begin
        if (enabled) take(rpt_data);
        else fail($sformatf("record 0x%016h before any subframe was sent", rpt_data));
      end
    end

    stalled = rpt_valid && !rpt_ready && rst_n;
    stalled_data = rpt_data;
  endfunction
endclass

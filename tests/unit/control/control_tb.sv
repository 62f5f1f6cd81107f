module control_tb;
  import sfa_pkg::*;

  logic         clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_rst_n = 1'b1;
  logic         set_valid = 1'b0;
  logic [56:0]  set_data = '0;
  logic         tw_valid = 1'b0;
  logic [39:0]  tw_data = '0;
  logic         tw_accept;
  logic         tw_we;
  logic [7:0]   tw_addr;
  logic [31:0]  tw_wdata;
  logic [85:0]  status;
  logic         capture_enable;
  logic         full_valid = 1'b0;
  logic         full_index = 1'b0;
  logic         filling = 1'b0;
  logic [15:0]  overrun_count = 16'h1234;
  logic [15:0]  frame_error_count = 16'h0567;
  logic         take;
  logic         release_buffer;
  logic         proc_index;
  logic         det_start;
  logic [22:0]  det_threshold;
  logic [3:0]   pucch_blocks;
  logic         run_valid = 1'b0;
  logic [6:0]   run_start = '0;
  logic [6:0]   run_len = '0;
  logic [1:0]   run_class = '0;
  logic         run_next;
  logic         det_done = 1'b0;
  logic         det_active;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [2:0]   cmd_op;
  logic [6:0]   cmd_start_block;
  logic [5:0]   cmd_size;
  logic [4:0]   cmd_u;
  logic         cmd_v;
  logic [3:0]   cmd_cs;
  logic [3:0]   cmd_symbol;
  logic [15:0]  cmd_tag;
  logic [3:0]   pilot_shift;
  logic         cmd_done = 1'b0;
  logic         y_valid = 1'b0;
  logic         y_last = 1'b0;
  logic [15:0]  y_tag = '0;
  logic         idft_busy;
  logic         joint;
  logic         search_start;
  logic         search_two_v;
  logic         search_done = 1'b0;
  logic [4:0]   best_u = '0;
  logic         best_v = 1'b0;
  logic [3:0]   best_cs = '0;
  logic [7:0]   best_share = '0;
  logic         class_active;
  logic         class_start;
  logic         class_finish;
  logic [5:0]   class_size;
  logic         class_done = 1'b0;
  logic [1:0]   class_mod = '0;
  logic [7:0]   class_evm = '0;
  logic         rec_valid;
  logic         rec_ready = 1'b0;
  logic [63:0]  rec_data;

  sfa_control dut (.*);

  always #1 clk = !clk;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // scenario
  int          sub_count;
  logic [56:0] sub_settings [16];
  int          sub_users [16];
  int          sub_runs [16];
  int          users [16][16][10];
  int          runs [16][16][3];
  logic [63:0] expected_records [256];
  int          expected_count;

  task automatic load(string folder);
    int fd;
    string kind;
    int count;
    fd = $fopen({folder, "/scenario.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "no scenario in %s", folder);
    end
    sub_count = 0;
    while ($fscanf(fd, "%s", kind) == 1) begin
      if (kind == "S") begin
        void'($fscanf(fd, "%h %h %h", sub_settings[sub_count], sub_users[sub_count], sub_runs[sub_count]));
        for (int k = 0; k < sub_users[sub_count]; k++) begin
          void'($fscanf(fd, "%s", kind));
          for (int f = 0; f < 10; f++) begin
            void'($fscanf(fd, "%h", users[sub_count][k][f]));
          end
        end
        for (int k = 0; k < sub_runs[sub_count]; k++) begin
          void'($fscanf(fd, "%s %h %h %h", kind, runs[sub_count][k][0], runs[sub_count][k][1], runs[sub_count][k][2]));
        end
        sub_count++;
      end
    end
    $fclose(fd);
    fd = $fopen({folder, "/records.hex"}, "r");
    count = 0;
    while ($fscanf(fd, "%h", expected_records[count]) == 1) begin
      count++;
    end
    expected_count = count;
    $fclose(fd);
  endtask

  // detector model, frozen while its clock is off
  int taken = 0;
  int current = -1;
  int run_index;
  int run_delay;

  always @(posedge clk) begin
    if (take) begin
      current <= taken;
      taken <= taken + 1;
    end
    if (!det_active) begin
      if (det_start || run_next) begin
        fail("detector pulse while its clock is off");
      end
    end else if (det_start) begin
      run_index <= 0;
      run_delay <= 30;
      run_valid <= 1'b0;
      det_done <= 1'b0;
    end else if (current >= 0) begin
      if (run_valid && run_next) begin
        run_valid <= 1'b0;
        run_index <= run_index + 1;
        run_delay <= $urandom_range(0, 8);
      end else if (!run_valid && !det_done) begin
        if (run_delay > 0) begin
          run_delay <= run_delay - 1;
        end else if (run_index < sub_runs[current]) begin
          run_valid <= 1'b1;
          run_start <= 7'(runs[current][run_index][0]);
          run_len <= 7'(runs[current][run_index][1]);
          run_class <= 2'(runs[current][run_index][2]);
        end else begin
          det_done <= 1'b1;
        end
      end
    end
    if (run_next && !run_valid) begin
      fail("run_next without a run");
    end
  end

  // channel estimate model and command order
  int   chest_busy = 0;
  int   stream_left = 0;
  int   stream_wait = 0;
  int   stream_points = 0;
  logic x_valid = 1'b0;
  logic x_ready;
  logic x_last = 1'b0;
  logic [15:0] x_tag;
  int   search_block;
  int   search_blocks;
  int   search_slot;
  int   last_hypothesis = -1;
  int   last_slot;
  int   report_step = 0;
  int   passes_in_flight;
  logic [3:0] data_order [12] = '{4'd0, 4'd1, 4'd2, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd11, 4'd12, 4'd13};

  assign cmd_ready = chest_busy == 0 && stream_left == 0 && !x_valid;

  always @(posedge clk) begin
    cmd_done <= 1'b0;
    if (chest_busy > 0) begin
      chest_busy <= chest_busy - 1;
      if (chest_busy == 1) begin
        cmd_done <= 1'b1;
      end
    end
    if (x_valid && x_ready) begin
      x_valid <= 1'b0;
      if (x_last) begin
        cmd_done <= 1'b1;
      end
    end
    if (stream_wait > 0) begin
      stream_wait <= stream_wait - 1;
    end else if (stream_left > 0 && (!x_valid || x_ready)) begin
      x_valid <= 1'b1;
      x_last <= stream_left == 1;
      stream_left <= stream_left - 1;
    end
    if (cmd_valid && cmd_ready) begin
      if (cmd_op == 3'd0 || cmd_op == 3'd4) begin
        stream_left <= 12 * int'(SIZE_BLOCKS[cmd_size]);
        stream_wait <= 3;
        x_tag <= cmd_tag;
      end else begin
        chest_busy <= 20;
      end
      check_command();
    end
  end

  task automatic check_command();
    int h;
    int step;
    logic [15:0] tag;
    int two_v;
    two_v = cmd_size >= 6'd5;
    step = two_v ? 1 : 2;
    if (cmd_op == 3'd0) begin
      h = 2 * int'(cmd_u) + int'(cmd_v);
      if (report_step != 0) begin
        fail("pilot pass inside a report");
      end
      if (!(h == 0 || (h == last_hypothesis + step && last_slot == int'(cmd_tag[13])))) begin
        fail($sformatf("hypothesis %0d after %0d", h, last_hypothesis));
      end
      if (cmd_v && !two_v) begin
        fail("v = 1 below six blocks");
      end
      tag = {2'b01, cmd_tag[13], 6'(h), 4'd0, h == (two_v ? 59 : 58), 2'b00};
      if (cmd_tag != tag) begin
        fail($sformatf("pilot tag %h, expected %h", cmd_tag, tag));
      end
      if (cmd_symbol != (cmd_tag[13] ? 4'd10 : 4'd3)) begin
        fail("pilot symbol");
      end
      if (pilot_shift != 4'd10) begin
        fail("pilot shift");
      end
      last_hypothesis = h;
      last_slot = int'(cmd_tag[13]);
      search_block = int'(cmd_start_block);
      search_blocks = int'(SIZE_BLOCKS[cmd_size]);
      search_slot = int'(cmd_tag[13]);
    end else begin
      case (report_step)
        0: if (cmd_op != 3'd1 || cmd_symbol != 4'd3) fail("report does not begin with EST0");
        1: if (cmd_op != 3'd2) fail("CORR expected");
        8: if (cmd_op != 3'd3 || cmd_symbol != 4'd10) fail("EST1 expected");
        default: begin
          int d;
          d = report_step < 8 ? report_step - 2 : report_step - 3;
          tag = {2'b10, d >= 6, 6'd0, data_order[d], d == 11, 2'b00};
          if (cmd_op != 3'd4 || cmd_symbol != data_order[d] || cmd_tag != tag) begin
            fail($sformatf("data pass %0d: op %0d symbol %0d tag %h", d, cmd_op, cmd_symbol, cmd_tag));
          end
          if (!class_active) begin
            fail("data pass before the classifier was started");
          end
        end
      endcase
      report_step = report_step == 14 ? 0 : report_step + 1;
      last_hypothesis = -1;
    end
  endtask

  // idft model: passes leave in order after a latency, with no backpressure
  typedef struct {
    logic [15:0] tag;
    int          points;
    int          due;
  } pass_t;

  pass_t pass_queue [$];
  int    out_left = 0;
  logic [15:0] out_tag;
  int    loading = 0;

  assign x_ready = ($urandom_range(0, 9) != 0);
  assign idft_busy = pass_queue.size() != 0 || out_left != 0 || loading != 0;

  always @(posedge clk) begin
    pass_t p;
    if (x_valid && x_ready) begin
      loading <= x_last ? 0 : loading + 1;
      if (x_last) begin
        p.tag = x_tag;
        p.points = loading + 1;
        p.due = cycle + 40;
        pass_queue.push_back(p);
      end
    end
    y_valid <= 1'b0;
    y_last <= 1'b0;
    if (out_left > 0) begin
      y_valid <= 1'b1;
      y_last <= out_left == 1;
      y_tag <= out_tag;
      out_left <= out_left - 1;
    end else if (pass_queue.size() != 0 && pass_queue[0].due <= cycle) begin
      p = pass_queue.pop_front();
      out_tag <= p.tag;
      y_valid <= 1'b1;
      y_tag <= p.tag;
      y_last <= p.points == 1;
      out_left <= p.points - 1;
    end
  end

  // metric model
  int metric_wait = 0;

  task automatic answer(int b, int n, int slot, logic is_joint);
    for (int k = 0; k < sub_users[current]; k++) begin
      if (users[current][k][0] == b && users[current][k][1] == n && (users[current][k][2 + slot] != 0 || is_joint)) begin
        int f;
        f = is_joint || slot == 0 ? 4 : 7;
        best_u <= 5'(users[current][k][f]);
        best_v <= users[current][k][f + 1] != 0;
        best_cs <= 4'(users[current][k][f + 2]);
        best_share <= is_joint ? 8'd210 : slot == 0 ? 8'd200 : 8'd190;
        return;
      end
    end
    for (int k = 0; k < sub_users[current]; k++) begin
      if (users[current][k][0] == b) begin
        int f;
        f = slot == 0 ? 4 : 7;
        best_u <= 5'(users[current][k][f]);
        best_v <= users[current][k][f + 1] != 0;
        best_cs <= 4'(users[current][k][f + 2]);
        best_share <= 8'd100;
        return;
      end
    end
    best_u <= 5'(b % 30);
    best_v <= 1'b0;
    best_cs <= 4'(n % 12);
    best_share <= 8'd30;
  endtask

  always @(posedge clk) begin
    search_done <= 1'b0;
    if (search_start) begin
      if (passes_in_flight != 0 || stream_left != 0 || x_valid) begin
        fail("search started before the last pilot pass drained");
      end
      if (search_two_v != (search_blocks >= 6)) begin
        fail("search_two_v");
      end
      metric_wait <= 30;
    end
    if (metric_wait > 0) begin
      metric_wait <= metric_wait - 1;
      if (metric_wait == 1) begin
        search_done <= 1'b1;
        answer(search_block, search_blocks, search_slot, joint);
      end
    end
  end

  assign passes_in_flight = pass_queue.size() + (out_left != 0 ? 1 : 0);

  // classifier model, clocked only while class_active
  int class_passes = 0;
  int class_wait = 0;
  logic class_open = 1'b0;

  always @(posedge clk) begin
    class_done <= 1'b0;
    if ((class_start || class_finish || (y_valid && y_tag[15:14] == 2'b10)) && !class_active) begin
      fail("classifier input while its clock is off");
    end
    if (class_start) begin
      class_passes <= 0;
      class_open <= 1'b1;
      if (class_size != cmd_size) begin
        fail("classifier size");
      end
    end
    if (y_valid && y_last && y_tag[15:14] == 2'b10) begin
      if (!class_open) begin
        fail("data pass outside a record");
      end
      class_passes <= class_passes + 1;
    end
    if (class_finish) begin
      if (passes_in_flight != 0 || stream_left != 0 || x_valid) begin
        fail("classifier finished before the last data pass drained");
      end
      class_open <= 1'b0;
      class_wait <= 15;
    end
    if (class_wait > 0) begin
      class_wait <= class_wait - 1;
      if (class_wait == 1) begin
        class_done <= 1'b1;
        class_mod <= 2'(cmd_start_block % 4);
        class_evm <= 8'(16 * class_passes + int'(SIZE_BLOCKS[class_size]) % 16);
      end
    end
  end

  // report sink with backpressure
  int record_index = 0;
  logic [63:0] held_record;
  logic held = 1'b0;

  always @(posedge clk) begin
    rec_ready <= ($urandom_range(0, 3) != 0) && !(cycle % 5000 < 600);
    if (held && rec_valid && rec_data != held_record) begin
      fail("record changed while waiting");
    end
    held <= rec_valid && !rec_ready;
    held_record <= rec_data;
    if (rec_valid && rec_ready) begin
      if (record_index >= expected_count) begin
        fail($sformatf("extra record %h", rec_data));
      end else if (rec_data != expected_records[record_index]) begin
        fail($sformatf("record %0d is %h, expected %h", record_index, rec_data, expected_records[record_index]));
      end
      record_index <= record_index + 1;
    end
  end

  // buffer handshake
  int released = 0;

  always @(posedge clk) begin
    if (release_buffer) begin
      released <= released + 1;
      if (proc_index != 1'(released)) begin
        fail("released the wrong buffer");
      end
    end
    if (take && released != taken) begin
      fail("took a buffer while another was in processing");
    end
    if (tw_valid && tw_accept && (capture_enable || taken > released)) begin
      fail("twiddle write accepted while enabled or busy");
    end
  end

  // Settings, the apb reset and a full buffer change at the falling edge.
  // Changed at the rising edge, they would reach the ungated registers at once
  // and the gated settings registers a cycle late.
  task automatic send_settings(logic [56:0] value);
    @(posedge clk);
    @(negedge clk);
    set_data <= value;
    set_valid <= 1'b1;
    @(negedge clk);
    set_valid <= 1'b0;
  endtask

  int          tw_count = 0;
  logic [39:0] tw_seen;
  logic        accept_seen;

  always @(posedge clk) begin
    if (tw_we) begin
      tw_count <= tw_count + 1;
      tw_seen <= {tw_addr, tw_wdata};
    end
    if (tw_valid) begin
      accept_seen <= tw_accept;
    end
  end

  task automatic twiddle_write(logic [7:0] address, logic [31:0] value, logic expect_accept);
    int count_before;
    count_before = tw_count;
    @(posedge clk);
    tw_data <= {address, value};
    tw_valid <= 1'b1;
    @(posedge clk);
    tw_valid <= 1'b0;
    repeat (3) @(posedge clk);
    if (accept_seen != expect_accept) begin
      fail($sformatf("twiddle accept %0d, expected %0d", accept_seen, expect_accept));
    end
    if (tw_count != count_before + int'(expect_accept) || (expect_accept && tw_seen != {address, value})) begin
      fail("twiddle write pulse");
    end
  endtask

  initial begin
    string folder;
    if (!$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "+cases=FOLDER missing");
    end
    load(folder);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    if (capture_enable || status[85] != 1'b1) begin
      fail("reset state");
    end
    twiddle_write(8'd17, 32'hCAFE_0123, 1'b1);

    for (int k = 0; k < sub_count; k++) begin
      send_settings(sub_settings[k]);
      if (k == 0) begin
        repeat (3) @(posedge clk);
        twiddle_write(8'd18, 32'h1, 1'b0);
      end
      @(negedge clk);
      full_index <= 1'(k);
      full_valid <= 1'b1;
      do @(posedge clk); while (!take);
      full_valid <= 1'b0;
      if (det_threshold != 23'h10000) begin
        fail("detection threshold");
      end
      // settings for the next subframe arrive while this one is processed
    end

    fork
      begin
        wait (record_index == expected_count && released == sub_count);
      end
      begin
        repeat (2000000) @(posedge clk);
        fail("time-out");
      end
    join_any
    disable fork;

    repeat (10) @(posedge clk);
    if (status[63:48] != 16'(expected_count) || status[47:32] != 16'(sub_count)) begin
      fail($sformatf("counters: %0d records, %0d subframes", status[63:48], status[47:32]));
    end
    if (status[84:64] == 21'd0 || status[31:0] != {frame_error_count, overrun_count}) begin
      fail("status snapshot");
    end

    // an apb reset alone returns the core's settings to their reset values
    send_settings(57'h1);
    apb_rst_n <= 1'b0;
    @(negedge clk);
    apb_rst_n <= 1'b1;
    @(posedge clk);
    if (capture_enable) begin
      fail("enable survived the apb reset");
    end
    twiddle_write(8'd19, 32'h2, 1'b1);

    $display("%0d records in %0d cycles", record_index, cycle);
    if (errors == 0 && record_index == expected_count) begin
      $display("CONTROL PASS");
    end else begin
      $display("CONTROL FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule

`timescale 1ps / 1ps

module tb_metric_trace;
  import sfa_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        joint;
  logic        y_valid;
  logic [15:0] y_i;
  logic [15:0] y_q;
  logic [10:0] y_index;
  logic        y_last;
  logic [15:0] y_tag;
  logic [5:0]  y_size;
  logic        search_start;
  logic        search_two_v;
  logic        search_done;
  logic [4:0]  best_u;
  logic        best_v;
  logic [3:0]  best_cs;
  logic [7:0]  best_share;

  sfa_metric dut (.*);

  always #472 clk = ~clk;

  logic [63:0] random_state;
  int          gap_percent;
  int          value_mode;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  function automatic logic [15:0] sample_value();
    case (value_mode)
      0: return 16'(random_below(401) - 200);
      1: return 16'h8000;
      2: return 16'd0;
      default: return 16'(next_random());
    endcase
  endfunction

  // write port of every bank at the macro wrapper, and the unit's outputs;
  // a bank's address, data and mask are recorded only while it is written,
  // because the macro ignores them otherwise
  int     trace_file;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    $fwrite(trace_file, "%0d %b%b%b%b", cycle, dut.g_bank[3].u_bank.wen, dut.g_bank[2].u_bank.wen,
            dut.g_bank[1].u_bank.wen, dut.g_bank[0].u_bank.wen);
    if (dut.g_bank[0].u_bank.wen) begin
      $fwrite(trace_file, " 0:%h:%h:%h", dut.g_bank[0].u_bank.waddr, dut.g_bank[0].u_bank.wdata, dut.g_bank[0].u_bank.wmask);
    end
    if (dut.g_bank[1].u_bank.wen) begin
      $fwrite(trace_file, " 1:%h:%h:%h", dut.g_bank[1].u_bank.waddr, dut.g_bank[1].u_bank.wdata, dut.g_bank[1].u_bank.wmask);
    end
    if (dut.g_bank[2].u_bank.wen) begin
      $fwrite(trace_file, " 2:%h:%h:%h", dut.g_bank[2].u_bank.waddr, dut.g_bank[2].u_bank.wdata, dut.g_bank[2].u_bank.wmask);
    end
    if (dut.g_bank[3].u_bank.wen) begin
      $fwrite(trace_file, " 3:%h:%h:%h", dut.g_bank[3].u_bank.waddr, dut.g_bank[3].u_bank.wdata, dut.g_bank[3].u_bank.wmask);
    end
    $fwrite(trace_file, " | %b %h %b %h %h\n", search_done, best_u, best_v, best_cs, best_share);
  end

  task automatic idle_cycles(int count);
    repeat (count) begin
      @(posedge clk);
      y_valid <= 1'b0;
      y_i <= 16'(next_random());
      y_q <= 16'(next_random());
      y_tag <= 16'(next_random());
      y_last <= 1'(next_random());
    end
  endtask

  task automatic send(logic [15:0] tag, int size_index, int index, logic last);
    if (random_below(100) < gap_percent) begin
      idle_cycles(1 + random_below(4));
    end
    @(posedge clk);
    y_valid <= 1'b1;
    y_tag <= tag;
    y_size <= 6'(size_index);
    y_index <= 11'(index);
    y_last <= last;
    y_i <= sample_value();
    y_q <= sample_value();
  endtask

  task automatic pass(logic [1:0] kind, int size_index, int hypothesis, int slot);
    int count;
    logic [15:0] tag;
    count = 12 * int'(SIZE_BLOCKS[size_index]);
    tag = {kind, 1'(slot), 6'(hypothesis), 4'(random_below(14)), 1'b0, 2'b00};
    for (int k = 0; k < count; k++) begin
      send(tag, size_index, k, k == count - 1);
    end
  endtask

  task automatic search(bit two_v);
    idle_cycles(random_below(6));
    @(posedge clk);
    y_valid <= 1'b0;
    search_start <= 1'b1;
    search_two_v <= two_v;
    @(posedge clk);
    search_start <= 1'b0;
    search_two_v <= 1'(next_random());
    while (!search_done) begin
      @(posedge clk);
    end
  endtask

  task automatic slot_passes(int size_index, int slot);
    bit two_v;
    two_v = SIZE_BLOCKS[size_index] >= 7'd6;
    for (int hypothesis = 0; hypothesis < 60; hypothesis += two_v ? 1 : 2) begin
      if (random_below(16) == 0) begin
        value_mode = random_below(4);
      end
      pass(2'b01, size_index, hypothesis, slot);
      if (random_below(10) == 0) begin
        pass(2'b10, size_index, 0, slot);
      end
    end
  endtask

  int     seed;
  longint cycle_target;
  int     size_index;
  bit     joint_mode;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycle_target)) begin
      cycle_target = 200000;
    end
    trace_file = $fopen("trace.txt", "w");
    random_state = 64'hD1B5_4A32_D192_ED03 ^ 64'(seed);
    value_mode = 3;
    gap_percent = 0;
    rst_n = 1'b0;
    joint = 1'b0;
    y_valid = 1'b0;
    y_i = '0;
    y_q = '0;
    y_index = '0;
    y_last = 1'b0;
    y_tag = '0;
    y_size = '0;
    search_start = 1'b0;
    search_two_v = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // allocations of random size and mode until the cycle target is reached
    while (cycle < cycle_target) begin
      size_index = random_below(8) == 0 ? random_below(NUM_SIZES) : random_below(6);
      joint_mode = random_below(3) == 0;
      gap_percent = random_below(2) == 0 ? 0 : random_below(25);
      joint <= joint_mode;
      slot_passes(size_index, 0);
      if (!joint_mode) begin
        search(SIZE_BLOCKS[size_index] >= 7'd6);
      end
      slot_passes(size_index, 1);
      search(SIZE_BLOCKS[size_index] >= 7'd6);
    end
    idle_cycles(8);
    $fclose(trace_file);
    $display("TRACE %0d cycles", cycle);
    $finish;
  end

endmodule

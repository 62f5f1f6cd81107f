`timescale 1ps / 1ps

module tb_metric;
  import sfa_pkg::*;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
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

  // stimulus patterns
  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_ZERO = 1;
  localparam int PATTERN_CONSTANT = 2;
  localparam int PATTERN_SPARSE = 3;
  localparam int PATTERN_FULL_SCALE = 4;
  localparam int PATTERN_SMALL = 5;
  localparam int PATTERN_COUNT = 6;

  logic [31:0] model_metric [720];
  logic [63:0] random_state;
  int          errors = 0;
  int          searches = 0;
  int          longest_search [2] = '{0, 0};
  int          gap_percent = 0;
  int          sparse_position;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  function automatic logic [31:0] energy(logic [15:0] i, logic [15:0] q);
    logic signed [31:0] wide_i;
    logic signed [31:0] wide_q;
    wide_i = 32'(signed'(i));
    wide_q = 32'(signed'(q));
    return 32'(wide_i * wide_i) + 32'(wide_q * wide_q);
  endfunction

  // Inputs change at the falling edge, so that the gated stages see them at
  // the same rising edge as the ungated ones.
  task automatic idle_cycles(int count);
    repeat (count) begin
      @(negedge clk);
      y_valid <= 1'b0;
      y_i <= 16'(next_random());
      y_q <= 16'(next_random());
      y_tag <= 16'(next_random());
      y_last <= 1'(next_random());
    end
  endtask

  task automatic send(logic [15:0] tag, int size_index, int index, logic last, logic [15:0] i, logic [15:0] q);
    while (random_below(100) < gap_percent) begin
      idle_cycles(1 + random_below(3));
    end
    @(negedge clk);
    y_valid <= 1'b1;
    y_tag <= tag;
    y_size <= 6'(size_index);
    y_index <= 11'(index);
    y_last <= last;
    y_i <= i;
    y_q <= q;
  endtask

  function automatic logic [15:0] sample_value(int pattern, int index);
    case (pattern)
      PATTERN_ZERO: return 16'd0;
      PATTERN_CONSTANT: return 16'd1000;
      PATTERN_SPARSE: return index == sparse_position ? 16'(next_random()) : 16'd0;
      PATTERN_FULL_SCALE: return 16'h8000;
      PATTERN_SMALL: return 16'(random_below(201) - 100);
      default: return 16'(next_random());
    endcase
  endfunction

  // one pilot pass, with the model updated the way the specification states
  task automatic pilot_pass(int size_index, int hypothesis, int slot, int pattern);
    int blocks;
    int count;
    logic [15:0] tag;
    logic [15:0] i;
    logic [15:0] q;
    int window;
    int metric;
    logic first;
    blocks = int'(SIZE_BLOCKS[size_index]);
    count = 12 * blocks;
    sparse_position = random_below(count);
    tag = {2'b01, 1'(slot), 6'(hypothesis), 4'd0, 1'b0, 2'b00};
    for (int k = 0; k < count; k++) begin
      i = sample_value(pattern, k);
      q = sample_value(pattern, k);
      if (pattern == PATTERN_CONSTANT) begin
        q = -16'sd1000;
      end
      send(tag, size_index, k, k == count - 1, i, q);
      window = k / blocks;
      metric = 12 * hypothesis + window;
      first = k % blocks == 0 && !(joint && slot == 1);
      model_metric[metric] = (first ? 32'd0 : model_metric[metric]) + energy(i, q);
    end
  endtask

  // data passes share the stream and must leave the metrics alone
  task automatic data_pass(int size_index);
    int count;
    count = 12 * int'(SIZE_BLOCKS[size_index]);
    for (int k = 0; k < count; k++) begin
      send({2'b10, 1'b0, 6'd0, 4'(random_below(14)), 1'b0, 2'b00}, size_index, k, k == count - 1,
           16'(next_random()), 16'(next_random()));
    end
  endtask

  task automatic slot_passes(int size_index, int slot, int pattern);
    bit two_v;
    two_v = SIZE_BLOCKS[size_index] >= 7'd6;
    for (int hypothesis = 0; hypothesis < 60; hypothesis += two_v ? 1 : 2) begin
      pilot_pass(size_index, hypothesis, slot, pattern);
      if (random_below(8) == 0) begin
        data_pass(size_index);
      end
    end
  endtask

  task automatic search_and_check(bit two_v);
    int expected_h;
    int expected_w;
    logic [31:0] peak;
    logic [35:0] total;
    logic [43:0] scaled;
    logic [7:0] expected_share;
    int wait_cycles;

    peak = '0;
    expected_h = 0;
    expected_w = 0;
    for (int hypothesis = 0; hypothesis < 60; hypothesis += two_v ? 1 : 2) begin
      for (int window = 0; window < 12; window++) begin
        if ((hypothesis == 0 && window == 0) || model_metric[12 * hypothesis + window] > peak) begin
          peak = model_metric[12 * hypothesis + window];
          expected_h = hypothesis;
          expected_w = window;
        end
      end
    end
    total = '0;
    for (int window = 0; window < 12; window++) begin
      total = total + 36'(model_metric[12 * expected_h + window]);
    end
    scaled = 44'({peak, 8'd0});
    if (total == '0) begin
      expected_share = '0;
    end else if (scaled / 44'(total) > 44'd255) begin
      expected_share = 8'd255;
    end else begin
      expected_share = 8'(scaled / 44'(total));
    end

    idle_cycles(random_below(4));
    @(negedge clk);
    y_valid <= 1'b0;
    search_start <= 1'b1;
    search_two_v <= two_v;
    @(negedge clk);
    search_start <= 1'b0;
    search_two_v <= 1'(next_random());
    wait_cycles = 0;
    while (!search_done) begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 2000) begin
        $error("search did not finish");
        $finish;
      end
    end
    searches++;
    if (wait_cycles > longest_search[two_v]) begin
      longest_search[two_v] = wait_cycles;
    end
    if (best_u != 5'(expected_h / 2) || best_v != 1'(expected_h % 2) ||
        best_cs != 4'((12 - expected_w) % 12) || best_share != expected_share) begin
      errors++;
      $display("MISMATCH search %0d: got u %0d v %0d cs %0d share %0d, expected u %0d v %0d cs %0d share %0d",
               searches, best_u, best_v, best_cs, best_share, expected_h / 2, expected_h % 2,
               (12 - expected_w) % 12, expected_share);
    end
    @(posedge clk);
    if (search_done) begin
      errors++;
      $display("MISMATCH search_done longer than one cycle");
    end
  endtask

  // one allocation: both slots searched alone, or together in joint mode
  task automatic allocation(int size_index, bit joint_mode, int pattern);
    bit two_v;
    two_v = SIZE_BLOCKS[size_index] >= 7'd6;
    joint <= joint_mode;
    slot_passes(size_index, 0, pattern);
    if (!joint_mode) begin
      search_and_check(two_v);
    end
    slot_passes(size_index, 1, pattern);
    search_and_check(two_v);
  endtask

  int seed;
  int size_index;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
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

    // targeted cases
    allocation(0, 1'b0, PATTERN_RANDOM);
    allocation(0, 1'b1, PATTERN_RANDOM);
    allocation(5, 1'b0, PATTERN_ZERO);
    allocation(5, 1'b0, PATTERN_CONSTANT);
    allocation(1, 1'b0, PATTERN_SPARSE);
    allocation(9, 1'b1, PATTERN_FULL_SCALE);
    allocation(4, 1'b0, PATTERN_SMALL);

    // reset in the middle of a pass, then a clean allocation
    fork
      pilot_pass(8, 0, 0, PATTERN_RANDOM);
      begin
        repeat (40) @(posedge clk);
        rst_n <= 1'b0;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
      end
    join
    allocation(8, 1'b0, PATTERN_RANDOM);

    // random allocations, back to back and with gaps
    for (int round = 0; round < 24; round++) begin
      gap_percent = random_below(3) == 0 ? 0 : random_below(30);
      size_index = random_below(4) == 0 ? random_below(NUM_SIZES) : random_below(10);
      allocation(size_index, 1'(random_below(3) == 0), random_below(PATTERN_COUNT));
    end

    $display("search_start to search_done: at most %0d cycles (v = 0 only), %0d cycles (v = 0, 1)",
             longest_search[0] + 1, longest_search[1] + 1);
    if (errors == 0) begin
      $display("PASS %0d searches", searches);
    end else begin
      $display("FAIL %0d of %0d searches", errors, searches);
    end
    $finish;
  end

endmodule

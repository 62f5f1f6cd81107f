`timescale 1ps / 1ps

module tb_capture;

  localparam int ELEMENTS = 16800;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n = 1'b0;
  logic enable = 1'b0;
  logic re_valid = 1'b0;
  logic [9:0] re_i = '0;
  logic [9:0] re_q = '0;
  logic re_symbol_start = 1'b0;
  logic re_subframe_start = 1'b0;
  logic take = 1'b0;
  logic release_valid = 1'b0;
  logic release_index = 1'b0;

  logic [1:0]   buf_wr_en;
  logic [10:0]  buf_wr_addr;
  logic [239:0] buf_wr_data;
  logic         full_valid;
  logic         full_index;
  logic         filling;
  logic [15:0]  overrun_count;
  logic [15:0]  frame_error_count;

  sfa_capture dut (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst_n             (rst_n),
    .enable            (enable),
    .re_valid          (re_valid),
    .re_i              (re_i),
    .re_q              (re_q),
    .re_symbol_start   (re_symbol_start),
    .re_subframe_start (re_subframe_start),
    .buf_wr_en         (buf_wr_en),
    .buf_wr_addr       (buf_wr_addr),
    .buf_wr_data       (buf_wr_data),
    .full_valid        (full_valid),
    .full_index        (full_index),
    .take              (take),
    .release_valid     (release_valid),
    .release_index     (release_index),
    .filling           (filling),
    .overrun_count     (overrun_count),
    .frame_error_count (frame_error_count)
  );

  always #472 clk = ~clk;

  // reference model of the beat rules
  typedef enum int {FREE, FILLING, FULL, PROCESSING} buffer_t;
  typedef enum int {IDLE, IN_SUBFRAME, COMPLETE} mode_t;

  buffer_t      model_buffer [2];
  mode_t        model_mode;
  int           model_fill;
  int           model_element;
  int           model_full_order [$];
  logic [239:0] model_word;
  int           model_overruns;
  int           model_frame_errors;
  logic [251:0] expected_writes [$];

  logic       pin_valid;
  logic [9:0] pin_i;
  logic [9:0] pin_q;
  logic       pin_symbol;
  logic       pin_subframe;

  int errors = 0;
  int writes_seen = 0;
  int subframes_full = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  function automatic int saturate(input int value);
    return value > 65535 ? 65535 : value;
  endfunction

  task automatic model_reset();
    model_buffer[0] = FREE;
    model_buffer[1] = FREE;
    model_mode = IDLE;
    model_fill = 0;
    model_element = 0;
    model_full_order.delete();
    model_overruns = 0;
    model_frame_errors = 0;
    expected_writes.delete();
  endtask

  task automatic store_element();
    model_word = {pin_q, pin_i, model_word[239:20]};
    if (model_element % 12 == 11) begin
      expected_writes.push_back({1'(model_fill), 11'(model_element / 12), model_word});
    end
    model_element++;
  endtask

  task automatic model_step(input logic step_enable, input logic step_take, input logic step_release, input logic step_release_index);
    logic free [2];
    int   taken;

    for (int index = 0; index < 2; index++) begin
      free[index] = (model_buffer[index] == FREE) || (step_release && step_release_index == 1'(index));
    end
    taken = -1;
    if (step_take && model_full_order.size() > 0) begin
      taken = model_full_order.pop_front();
      model_buffer[taken] = PROCESSING;
    end
    if (step_release) begin
      model_buffer[step_release_index] = FREE;
    end

    if (!step_enable) begin
      model_mode = IDLE;
      for (int index = 0; index < 2; index++) begin
        if (model_buffer[index] != PROCESSING) begin
          model_buffer[index] = FREE;
        end
      end
      model_full_order.delete();
    end else if (pin_valid && pin_subframe) begin
      if (model_mode == IN_SUBFRAME) begin
        model_frame_errors++;
        model_element = 0;
        store_element();
      end else if (free[0] || free[1]) begin
        model_fill = free[0] ? 0 : 1;
        model_buffer[model_fill] = FILLING;
        model_mode = IN_SUBFRAME;
        model_element = 0;
        store_element();
      end else begin
        model_overruns++;
        model_mode = IDLE;
      end
    end else if (pin_valid) begin
      if (model_mode == IN_SUBFRAME) begin
        if (pin_symbol != (model_element % 1200 == 0)) begin
          model_frame_errors++;
          model_buffer[model_fill] = FREE;
          model_mode = IDLE;
        end else begin
          store_element();
          if (model_element == ELEMENTS) begin
            model_buffer[model_fill] = FULL;
            model_full_order.push_back(model_fill);
            model_mode = COMPLETE;
            subframes_full++;
          end
        end
      end else if (model_mode == COMPLETE) begin
        model_frame_errors++;
        model_mode = IDLE;
      end
    end
  endtask

  // compare after every edge, then advance the model by the same edge
  logic model_running = 1'b0;

  always @(posedge clk) begin
    if (model_running) begin
      if (full_valid !== (model_full_order.size() > 0)) begin
        fail($sformatf("full_valid %b", full_valid));
      end else if (full_valid && full_index !== 1'(model_full_order[0])) begin
        fail($sformatf("full_index %b, expected %0d", full_index, model_full_order[0]));
      end
      if (filling !== (model_mode == IN_SUBFRAME)) begin
        fail($sformatf("filling %b", filling));
      end
      if (overrun_count !== 16'(saturate(model_overruns))) begin
        fail($sformatf("overrun_count %0d, expected %0d", overrun_count, saturate(model_overruns)));
      end
      if (frame_error_count !== 16'(saturate(model_frame_errors))) begin
        fail($sformatf("frame_error_count %0d, expected %0d", frame_error_count, saturate(model_frame_errors)));
      end
      if (buf_wr_en != 2'b00) begin
        writes_seen++;
        if (buf_wr_en == 2'b11) begin
          fail("both buffers written");
        end else if (expected_writes.size() == 0) begin
          fail($sformatf("unexpected write to %0d", buf_wr_addr));
        end else if ({buf_wr_en[1], buf_wr_addr, buf_wr_data} !== expected_writes[0]) begin
          fail($sformatf("write %b %0d, expected %0d %0d", buf_wr_en, buf_wr_addr,
                         expected_writes[0][251], expected_writes[0][250:240]));
          void'(expected_writes.pop_front());
        end else begin
          void'(expected_writes.pop_front());
        end
      end
      if (expected_writes.size() > 1) begin
        fail("write missing");
        void'(expected_writes.pop_front());
      end
      model_step(enable, take, release_valid, release_index);
    end
    pin_valid <= re_valid;
    pin_i <= re_i;
    pin_q <= re_q;
    pin_symbol <= re_symbol_start;
    pin_subframe <= re_subframe_start;
  end

  // processing side: takes a full buffer at random and frees it some time later
  int  hold_cycles = 0;
  logic processing = 1'b0;
  logic processing_index;
  int  take_chance = 4;

  always @(negedge clk) begin
    take <= 1'b0;
    release_valid <= 1'b0;
    if (rst_n && model_running) begin
      if (processing) begin
        // a release in the very cycle that a start is decided must count as free
        if (hold_cycles == 0 || (pin_valid && pin_subframe && $urandom_range(1) == 0)) begin
          release_valid <= 1'b1;
          release_index <= processing_index;
          processing <= 1'b0;
        end else begin
          hold_cycles <= hold_cycles - 1;
        end
      end else if (full_valid && take_chance > 0 && $urandom_range(take_chance - 1) == 0) begin
        take <= 1'b1;
        processing <= 1'b1;
        processing_index <= full_index;
        hold_cycles <= $urandom_range(30000);
      end
    end
  end

  // element source
  task automatic beat(input logic symbol_start, input logic subframe_start);
    @(negedge clk);
    while ($urandom_range(7) == 0) begin
      re_valid = 1'b0;
      re_symbol_start = 1'($urandom_range(1));
      re_subframe_start = 1'($urandom_range(1));
      @(negedge clk);
    end
    re_valid = 1'b1;
    re_i = 10'($urandom);
    re_q = 10'($urandom);
    re_symbol_start = symbol_start;
    re_subframe_start = subframe_start;
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
      re_valid = 1'b0;
    end
  endtask

  // a subframe of the given number of elements; a nonzero misplace puts a symbol marker there
  task automatic subframe(input int length, input int misplace);
    for (int element = 0; element < length; element++) begin
      beat((element % 1200 == 0) != (element == misplace && misplace != 0), element == 0);
    end
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    model_reset();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    model_running = 1'b1;
    idle_cycles(3);

    // beats while disabled are ignored
    subframe(1300, 0);
    enable = 1'b1;

    // stray beats before any start
    for (int count = 0; count < 30; count++) begin
      beat(1'($urandom_range(1)), 1'b0);
    end

    // good subframes, then short, long and misaligned ones
    subframe(ELEMENTS, 0);
    subframe(ELEMENTS, 0);
    subframe(5000, 0);
    subframe(ELEMENTS, 0);
    subframe(40, 0);
    subframe(ELEMENTS, 2400);
    subframe(ELEMENTS, 7);
    subframe(ELEMENTS, 0);
    subframe(ELEMENTS + 5, 0);
    subframe(ELEMENTS, 0);

    // no takes: both buffers fill and the next starts overrun
    take_chance = 0;
    idle_cycles(32000);
    subframe(ELEMENTS, 0);
    subframe(ELEMENTS, 0);
    subframe(ELEMENTS, 0);
    subframe(3000, 0);
    take_chance = 2;
    idle_cycles(200);

    // disable while filling, with full buffers waiting
    take_chance = 0;
    subframe(ELEMENTS, 0);
    subframe(9000, 0);
    @(negedge clk);
    enable = 1'b0;
    subframe(500, 0);
    enable = 1'b1;
    subframe(700, 0);
    take_chance = 3;
    subframe(ELEMENTS, 0);
    idle_cycles(60);

    // random mix of subframes, faults and processing times
    for (int round = 0; round < 30; round++) begin
      int kind;
      take_chance = $urandom_range(1, 6);
      kind = $urandom_range(9);
      if (kind < 6) begin
        subframe(ELEMENTS, 0);
      end else if (kind == 6) begin
        subframe($urandom_range(1, ELEMENTS - 1), 0);
      end else if (kind == 7) begin
        subframe(ELEMENTS, $urandom_range(1, ELEMENTS - 1));
      end else if (kind == 8) begin
        subframe(ELEMENTS + $urandom_range(1, 3), 0);
      end else begin
        idle_cycles($urandom_range(20000));
      end
    end

    // counters saturate: restarts while filling and starts with no buffer free
    take_chance = 0;
    for (int count = 0; count < 65540; count++) begin
      @(negedge clk);
      re_valid = 1'b1;
      re_symbol_start = 1'b1;
      re_subframe_start = 1'b1;
    end
    while (!(model_buffer[0] == FULL && model_buffer[1] == FULL)) begin
      subframe(ELEMENTS, 0);
      idle_cycles(10000);
    end
    for (int count = 0; count < 65540; count++) begin
      @(negedge clk);
      re_valid = 1'b1;
      re_symbol_start = 1'b1;
      re_subframe_start = 1'b1;
    end
    idle_cycles(10);
    $display("full subframes %0d overruns %0d frame errors %0d", subframes_full, overrun_count, frame_error_count);
    if (subframes_full < 10 || overrun_count != 16'hffff || frame_error_count != 16'hffff) begin
      fail("stimulus did not reach every case");
    end

    // core reset clears everything
    @(negedge clk);
    rst_n = 1'b0;
    model_running = 1'b0;
    model_reset();
    processing = 1'b0;
    idle_cycles(3);
    rst_n = 1'b1;
    model_running = 1'b1;
    take_chance = 2;
    subframe(ELEMENTS, 0);
    idle_cycles(40000);

    $display("writes %0d", writes_seen);
    if (errors == 0) begin
      $display("PASS tb_capture");
    end else begin
      $display("FAIL tb_capture: %0d errors", errors);
    end
    $finish;
  end

endmodule

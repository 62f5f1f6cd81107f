`timescale 1ps / 1ps

module tb_cdc_handshake;

  localparam int WIDTH = 40;
  localparam int MIN_RESET_PS = 40000;

  int src_half_ps = 5000;
  int dst_half_ps = 472;
  int seed = 1;
  int rounds = 300;

  logic src_clk = 1'b0;
  logic dst_clk = 1'b0;
  logic src_raw_n = 1'b0;
  logic dst_raw_n = 1'b0;
  logic src_rst_n;
  logic dst_rst_n;

  logic             src_valid = 1'b0;
  logic             src_ready;
  logic [WIDTH-1:0] src_data = '0;
  logic             src_done;
  logic             src_resp;
  logic             dst_valid;
  logic [WIDTH-1:0] dst_data;
  logic             dst_resp = 1'b0;

  // side resets, built as in the top
  logic src_own_n;
  logic src_other_n;
  logic dst_own_n;
  logic dst_other_n;

  sfa_reset_sync u_src_own (.clk(src_clk), .rst_async_n(src_raw_n), .scan_mode(1'b0), .rst_sync_n(src_own_n));
  sfa_reset_sync u_src_other (.clk(src_clk), .rst_async_n(dst_raw_n), .scan_mode(1'b0), .rst_sync_n(src_other_n));
  sfa_reset_sync u_dst_own (.clk(dst_clk), .rst_async_n(dst_raw_n), .scan_mode(1'b0), .rst_sync_n(dst_own_n));
  sfa_reset_sync u_dst_other (.clk(dst_clk), .rst_async_n(src_raw_n), .scan_mode(1'b0), .rst_sync_n(dst_other_n));

  assign src_rst_n = src_own_n & src_other_n;
  assign dst_rst_n = dst_own_n & dst_other_n;

  sfa_cdc_handshake #(.WIDTH(WIDTH), .RWIDTH(1)) dut (
    .src_clk   (src_clk),
    .src_rst_n (src_rst_n),
    .src_valid (src_valid),
    .src_ready (src_ready),
    .src_data  (src_data),
    .src_done  (src_done),
    .src_resp  (src_resp),
    .dst_clk   (dst_clk),
    .dst_rst_n (dst_rst_n),
    .dst_valid (dst_valid),
    .dst_data  (dst_data),
    .dst_resp  (dst_resp)
  );

  always #(src_half_ps) src_clk = ~src_clk;
  always #(dst_half_ps) dst_clk = ~dst_clk;

  // scoreboard of the latest send
  logic [WIDTH-1:0] sent_word;
  logic             sent_any = 1'b0;
  logic             delivered = 1'b0;
  logic             delivered_resp;
  logic             done_seen = 1'b0;
  int               sends = 0;
  int               deliveries = 0;
  int               completions = 0;
  int               errors = 0;
  int               reset_episodes = 0;
  logic             sent_since_src_release = 1'b0;
  logic             reset_during_send = 1'b0;
  time              send_time = 0;
  int               limit_ps;

  // outputs are judged only after the first reset has acted
  task automatic fail(input string text);
    if ($time <= MIN_RESET_PS) begin
      return;
    end
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // source traffic and completions
  always @(posedge src_clk) begin
    if (src_valid && src_ready && src_rst_n) begin
      sent_word <= src_data;
      sent_any <= 1'b1;
      delivered <= 1'b0;
      sent_since_src_release <= 1'b1;
      reset_during_send <= 1'b0;
      send_time <= $time;
      sends <= sends + 1;
    end
    src_valid <= ($urandom_range(3) == 0);
    src_data <= {$urandom, $urandom} & {WIDTH{1'b1}};

    if (src_valid && src_ready && src_rst_n) begin
      done_seen <= 1'b0;
    end else if (src_done) begin
      completions <= completions + 1;
      if (!sent_any || !delivered || done_seen) begin
        fail("src_done without a delivered send");
      end else if (src_resp !== delivered_resp) begin
        fail($sformatf("src_resp %b, expected %b", src_resp, delivered_resp));
      end
      done_seen <= 1'b1;
    end
    if (!src_rst_n || !dst_rst_n) begin
      reset_during_send <= 1'b1;
    end
    if (sent_any && !done_seen && !reset_during_send && $time - send_time > limit_ps) begin
      fail("send not completed in time");
      done_seen <= 1'b1;
    end
  end

  // destination checks
  logic [WIDTH-1:0] dst_data_before;
  logic             dst_in_reset_before = 1'b1;

  always @(posedge dst_clk) begin
    dst_resp <= 1'($urandom_range(1));
    if (dst_valid) begin
      deliveries <= deliveries + 1;
      if (!sent_any || delivered) begin
        fail("dst_valid without a new send");
      end else if (dst_data !== sent_word) begin
        fail($sformatf("dst_data %h, expected %h", dst_data, sent_word));
      end
      delivered <= 1'b1;
      delivered_resp <= dst_resp;
    end
    if (!dst_in_reset_before && !dst_valid && dst_data !== dst_data_before) begin
      fail("dst_data changed between transfers");
    end
    dst_data_before <= dst_data;
    dst_in_reset_before <= !dst_rst_n;
  end

  // leftovers after each side leaves reset
  logic src_rst_before = 1'b0;
  logic dst_rst_before = 1'b0;

  always @(posedge src_clk) begin
    if (src_rst_n && !src_rst_before) begin
      sent_since_src_release <= 1'b0;
      if (dut.dst_ack || dut.ack_seen) begin
        fail("acknowledge left over at source release");
      end
    end
    src_rst_before <= src_rst_n;
  end

  always @(posedge dst_clk) begin
    if (dst_rst_n && !dst_rst_before) begin
      if (dut.request_seen || (dut.src_request && !sent_since_src_release)) begin
        fail("request left over at destination release");
      end
    end
    dst_rst_before <= dst_rst_n;
  end

  task automatic pulse_reset(input int which, input int offset_ps);
    int length_ps;
    length_ps = MIN_RESET_PS + $urandom_range(2) * $urandom_range(20000);
    reset_episodes++;
    case (which)
      0: begin
        src_raw_n = 1'b0;
        #(length_ps);
        src_raw_n = 1'b1;
      end
      1: begin
        dst_raw_n = 1'b0;
        #(length_ps);
        dst_raw_n = 1'b1;
      end
      default: begin
        src_raw_n = 1'b0;
        #(offset_ps);
        dst_raw_n = 1'b0;
        #(length_ps);
        src_raw_n = 1'b1;
        #($urandom_range(20000));
        dst_raw_n = 1'b1;
      end
    endcase
  endtask

  int step_ps;
  int transfer_ps;

  initial begin
    void'($value$plusargs("src_half_ps=%d", src_half_ps));
    void'($value$plusargs("dst_half_ps=%d", dst_half_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($urandom(seed));
    limit_ps = 24 * (src_half_ps > dst_half_ps ? src_half_ps : dst_half_ps);

    #(MIN_RESET_PS);
    src_raw_n = 1'b1;
    dst_raw_n = 1'b1;

    // reset asserted at every offset of a transfer, in steps of a fifth of the faster clock
    transfer_ps = 16 * (src_half_ps > dst_half_ps ? src_half_ps : dst_half_ps);
    step_ps = (src_half_ps < dst_half_ps ? src_half_ps : dst_half_ps) * 2 / 5;
    for (int offset = 0; offset < transfer_ps; offset += step_ps) begin
      wait (src_valid && src_ready && src_rst_n);
      @(posedge src_clk);
      #(offset);
      pulse_reset(offset % 3, $urandom_range(30000));
      #(transfer_ps);
    end

    // resets at random times in random traffic
    for (int round = 0; round < rounds; round++) begin
      #($urandom_range(200000));
      pulse_reset($urandom_range(2), $urandom_range(30000));
    end
    #(transfer_ps * 2);

    $display("sends %0d deliveries %0d completions %0d reset episodes %0d", sends, deliveries, completions, reset_episodes);
    if (completions < rounds) begin
      fail("too few completed transfers");
    end
    if (errors == 0) begin
      $display("PASS tb_cdc_handshake");
    end else begin
      $display("FAIL tb_cdc_handshake: %0d errors", errors);
    end
    $finish;
  end

endmodule

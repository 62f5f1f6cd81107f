`timescale 1ps / 1ps

module tb_apb;

  localparam int LANES = 3;

  logic pclk = 1'b0;
  logic clk = 1'b0;
  logic apb_presetn = 1'b0;
  logic rst_n = 1'b0;

  always #5000 pclk = ~pclk;
  always #472 clk = ~clk;

  // resets as the top builds them
  logic prst_n;
  logic core_copy_in_pclk_n;
  logic core_rst_n;
  logic apb_copy_in_clk_n;
  logic core_in_reset;
  logic pclk_side_n;
  logic clk_side_n;

  sfa_reset_sync u_prst (.clk(pclk), .rst_async_n(apb_presetn), .scan_mode(1'b0), .rst_sync_n(prst_n));
  sfa_reset_sync u_core_in_pclk (.clk(pclk), .rst_async_n(rst_n), .scan_mode(1'b0), .rst_sync_n(core_copy_in_pclk_n));
  sfa_reset_sync u_core (.clk(clk), .rst_async_n(rst_n), .scan_mode(1'b0), .rst_sync_n(core_rst_n));
  sfa_reset_sync u_apb_in_clk (.clk(clk), .rst_async_n(apb_presetn), .scan_mode(1'b0), .rst_sync_n(apb_copy_in_clk_n));

  assign core_in_reset = !core_copy_in_pclk_n;
  assign pclk_side_n = prst_n && core_copy_in_pclk_n;
  assign clk_side_n = core_rst_n && apb_copy_in_clk_n;

  // APB pins
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        set_valid;
  logic        set_ready;
  logic [56:0] set_data;
  logic        set_done;
  logic        tw_valid;
  logic        tw_ready;
  logic [39:0] tw_data;
  logic        tw_done;
  logic        tw_resp;
  logic        st_valid;
  logic [85:0] st_data;

  sfa_apb #(.LANES(LANES)) dut (
    .pclk          (pclk),
    .prst_n        (prst_n),
    .core_in_reset (core_in_reset),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .set_valid     (set_valid),
    .set_ready     (set_ready),
    .set_data      (set_data),
    .set_done      (set_done),
    .tw_valid      (tw_valid),
    .tw_ready      (tw_ready),
    .tw_data       (tw_data),
    .tw_done       (tw_done),
    .tw_resp       (tw_resp),
    .st_valid      (st_valid),
    .st_data       (st_data)
  );

  // core side of the three crossings
  logic        core_set_valid;
  logic [56:0] core_set_data;
  logic        core_tw_valid;
  logic [39:0] core_tw_data;
  logic        core_tw_accept;
  logic        core_st_ready;
  logic [85:0] core_status;

  sfa_cdc_handshake #(.WIDTH(57), .RWIDTH(1)) u_settings (
    .src_clk (pclk), .src_rst_n (pclk_side_n), .src_valid (set_valid), .src_ready (set_ready),
    .src_data (set_data), .src_done (set_done), .src_resp (),
    .dst_clk (clk), .dst_rst_n (clk_side_n), .dst_valid (core_set_valid), .dst_data (core_set_data),
    .dst_resp (1'b1)
  );

  sfa_cdc_handshake #(.WIDTH(40), .RWIDTH(1)) u_twiddle (
    .src_clk (pclk), .src_rst_n (pclk_side_n), .src_valid (tw_valid), .src_ready (tw_ready),
    .src_data (tw_data), .src_done (tw_done), .src_resp (tw_resp),
    .dst_clk (clk), .dst_rst_n (clk_side_n), .dst_valid (core_tw_valid), .dst_data (core_tw_data),
    .dst_resp (core_tw_accept)
  );

  sfa_cdc_handshake #(.WIDTH(86), .RWIDTH(1)) u_status (
    .src_clk (clk), .src_rst_n (clk_side_n), .src_valid (1'b1), .src_ready (core_st_ready),
    .src_data (core_status), .src_done (), .src_resp (),
    .dst_clk (pclk), .dst_rst_n (pclk_side_n), .dst_valid (st_valid), .dst_data (st_data),
    .dst_resp (1'b0)
  );

  // core model: settings copy, twiddle table, counters
  localparam logic [56:0] RESET_BUNDLE = {16'h0100, 8'hFD, 23'h01_0000, 4'd10, 4'd0, 1'b0, 1'b0};

  logic [56:0] core_settings;
  logic [31:0] table_word [256];
  logic        table_written [256];
  logic        core_busy = 1'b0;
  logic [15:0] core_counter [4];
  logic [20:0] core_last_cycles;

  assign core_tw_accept = !core_settings[0] && !core_busy;
  assign core_status = {core_tw_accept, core_last_cycles, core_counter[3], core_counter[2], core_counter[1], core_counter[0]};

  always @(posedge clk) begin
    if (!clk_side_n) begin
      core_settings <= RESET_BUNDLE;
    end else if (core_set_valid) begin
      core_settings <= core_set_data;
    end
    if (!core_rst_n) begin
      for (int index = 0; index < 4; index++) begin
        core_counter[index] <= 16'd0;
      end
      core_last_cycles <= 21'd0;
    end
    if (core_tw_valid && core_tw_accept) begin
      table_word[core_tw_data[39:32]] <= core_tw_data[31:0];
      table_written[core_tw_data[39:32]] <= 1'b1;
    end
  end

  int errors = 0;
  int allowed_waits = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // bus functional model; returns the wait states of the access phase
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output int waits);
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (!pready) begin
      waits++;
      if (waits > 100) begin
        fail("transfer hangs");
        break;
      end
      @(posedge pclk);
    end
    read_data = prdata;
    error = pslverr;
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic expected_error);
    logic [31:0] value;
    logic        error;
    int          waits;
    apb_access(1'b0, address, 32'd0, value, error, waits);
    if (value !== expected || error !== expected_error || waits > allowed_waits) begin
      fail($sformatf("read %h: %h err %b waits %0d, expected %h err %b", address, value, error, waits, expected, expected_error));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic expected_error);
    logic [31:0] value;
    logic        error;
    int          waits;
    apb_access(1'b1, address, data, value, error, waits);
    if (error !== expected_error || waits > (address >= 12'h400 && address < 12'h800 ? 20 : allowed_waits)) begin
      fail($sformatf("write %h: err %b waits %0d, expected err %b", address, error, waits, expected_error));
    end
  endtask

  // waits for SYNC_PENDING to clear, then compares the core's copy with the registers
  task automatic expect_core_settings(input logic [56:0] expected);
    logic [31:0] value;
    logic        error;
    int          waits;
    int          polls;
    polls = 0;
    do begin
      apb_access(1'b0, 12'h014, 32'd0, value, error, waits);
      polls++;
    end while (value[2] && polls < 20);
    if (value[2]) begin
      fail("SYNC_PENDING stays set");
    end
    if (core_settings !== expected) begin
      fail($sformatf("core settings %h, expected %h", core_settings, expected));
    end
  endtask

  function automatic logic [56:0] bundle(input logic [31:0] control, input logic [22:0] detect,
                                         input logic [7:0] share, input logic [15:0] budget);
    logic [3:0] shift;
    shift = control[19:16] < 4'd6 ? 4'd6 : control[19:16] > 4'd13 ? 4'd13 : control[19:16];
    return {budget, share, detect, shift, control[11:8], control[1], control[0]};
  endfunction

  task automatic reset_pulse(input logic core, input logic apb, input int length_ps);
    if (core) begin
      rst_n = 1'b0;
    end
    if (apb) begin
      apb_presetn = 1'b0;
    end
    #(length_ps);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
  endtask

  task automatic set_counters(input logic [15:0] base);
    @(posedge clk);
    for (int index = 0; index < 4; index++) begin
      core_counter[index] = base + 16'(index * 4369);
    end
    core_last_cycles = {5'h1a, base};
  endtask

  logic [31:0] value;
  logic        error;
  int          waits;
  logic [31:0] twiddle_value;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int index = 0; index < 256; index++) begin
      table_written[index] = 1'b0;
    end

    // both resets from a random start, at the minimum length
    #40000;
    rst_n = 1'b1;
    apb_presetn = 1'b1;

    // first access right after release waits for the APB side to leave reset
    allowed_waits = 3;
    expect_read(12'h000, 32'h5fa0_0001 | (LANES << 8), 1'b0);
    allowed_waits = 0;
    expect_read(12'h004, 32'h000a_0000, 1'b0);
    expect_read(12'h008, 32'h0001_0000, 1'b0);
    expect_read(12'h00c, 32'h0000_00FD, 1'b0);
    expect_read(12'h010, 32'h0000_0100, 1'b0);
    expect_core_settings(RESET_BUNDLE);
    expect_read(12'h014, 32'h0000_0002, 1'b0);

    // field widths, clamping and unused bits
    expect_write(12'h004, 32'hffff_ffff, 1'b0);
    expect_read(12'h004, 32'h000f_0f03, 1'b0);
    expect_core_settings(bundle(32'h000f_0f03, 23'h01_0000, 8'hFD, 16'h0100));
    expect_write(12'h004, 32'h0003_0502, 1'b0);
    expect_write(12'h008, 32'hffff_ffff, 1'b0);
    expect_write(12'h00c, 32'h1234_5678, 1'b0);
    expect_write(12'h010, 32'h8765_4321, 1'b0);
    expect_read(12'h004, 32'h0003_0502, 1'b0);
    expect_read(12'h008, 32'h007f_ffff, 1'b0);
    expect_read(12'h00c, 32'h0000_0078, 1'b0);
    expect_read(12'h010, 32'h0000_4321, 1'b0);
    expect_core_settings(bundle(32'h0003_0502, 23'h7f_ffff, 8'h78, 16'h4321));

    // unused addresses and read-only registers
    expect_write(12'h000, 32'hffff_ffff, 1'b0);
    expect_write(12'h014, 32'hffff_ffff, 1'b0);
    expect_write(12'h018, 32'hffff_ffff, 1'b0);
    expect_write(12'h02c, 32'hffff_ffff, 1'b0);
    expect_write(12'h3fc, 32'hffff_ffff, 1'b0);
    expect_write(12'h800, 32'hffff_ffff, 1'b0);
    expect_read(12'h02c, 32'd0, 1'b0);
    expect_read(12'h3fc, 32'd0, 1'b0);
    expect_read(12'h800, 32'd0, 1'b0);
    expect_read(12'hffc, 32'd0, 1'b0);
    expect_read(12'h000, 32'h5fa0_0001 | (LANES << 8), 1'b0);
    expect_read(12'h004, 32'h0003_0502, 1'b0);

    // counters from the snapshot
    set_counters(16'h1357);
    repeat (20) @(posedge pclk);
    expect_read(12'h018, 32'h0000_1357, 1'b0);
    expect_read(12'h01c, 32'h0000_1357 + 4369, 1'b0);
    expect_read(12'h020, 32'h0000_1357 + 2 * 4369, 1'b0);
    expect_read(12'h024, 32'h0000_1357 + 3 * 4369, 1'b0);
    expect_read(12'h028, 32'h001a_1357, 1'b0);

    // twiddle writes: accepted while disabled and idle, rejected while enabled
    for (int word = 0; word < 256; word += 37) begin
      twiddle_value = $urandom;
      expect_write(12'h400 + 12'(word * 4), twiddle_value, 1'b0);
      if (!table_written[word] || table_word[word] !== twiddle_value) begin
        fail($sformatf("twiddle word %0d not written", word));
      end
    end
    expect_read(12'h404, 32'd0, 1'b0);
    expect_write(12'h004, 32'h000a_0001, 1'b0);
    expect_core_settings(bundle(32'h000a_0001, 23'h7f_ffff, 8'h78, 16'h4321));
    table_written[5] = 1'b0;
    expect_write(12'h414, 32'hdead_beef, 1'b1);
    if (table_written[5]) begin
      fail("rejected twiddle write changed the table");
    end
    expect_read(12'h014, 32'h0000_0000, 1'b0);
    expect_write(12'h004, 32'h000a_0000, 1'b0);
    core_busy = 1'b1;
    expect_core_settings(bundle(32'h000a_0000, 23'h7f_ffff, 8'h78, 16'h4321));
    expect_write(12'h414, 32'hdead_beef, 1'b1);
    core_busy = 1'b0;

    // two writes before the first is acknowledged: the core ends with the later one
    expect_write(12'h00c, 32'h0000_0011, 1'b0);
    expect_write(12'h00c, 32'h0000_0022, 1'b0);
    expect_core_settings(bundle(32'h000a_0000, 23'h7f_ffff, 8'h22, 16'h4321));

    // core reset alone
    set_counters(16'h2468);
    repeat (20) @(posedge pclk);
    fork
      reset_pulse(1'b1, 1'b0, 300000);
      begin
        repeat (3) @(posedge pclk);
        expect_read(12'h014, 32'h0000_0001, 1'b0);
        expect_read(12'h018, 32'd0, 1'b1);
        expect_read(12'h028, 32'd0, 1'b1);
        expect_write(12'h400, 32'h1111_2222, 1'b1);
        expect_read(12'h400, 32'd0, 1'b1);
        expect_write(12'h010, 32'h0000_0777, 1'b0);
        expect_read(12'h010, 32'h0000_0777, 1'b0);
      end
    join
    if (table_word[0] === 32'h1111_2222) begin
      fail("twiddle write during core reset had an effect");
    end
    while (core_in_reset) begin
      @(posedge pclk);
    end
    expect_read(12'h004, 32'h000a_0000, 1'b0);
    expect_core_settings(bundle(32'h000a_0000, 23'h7f_ffff, 8'h22, 16'h0777));
    expect_read(12'h018, 32'd0, 1'b0);
    expect_read(12'h014, 32'h0000_0002, 1'b0);

    // core reset while a twiddle write waits for its acknowledge
    fork
      expect_write(12'h408, 32'h3333_4444, 1'b1);
      begin
        @(posedge pclk);
        #2;
        rst_n = 1'b0;
        #40000;
        rst_n = 1'b1;
      end
    join
    while (core_in_reset) begin
      @(posedge pclk);
    end
    expect_core_settings(bundle(32'h000a_0000, 23'h7f_ffff, 8'h22, 16'h0777));

    // APB reset alone: registers return to reset values, counters are kept
    set_counters(16'h0abc);
    repeat (20) @(posedge pclk);
    reset_pulse(1'b0, 1'b1, 40000);
    allowed_waits = 3;
    expect_read(12'h018, 32'h0000_0abc, 1'b0);
    allowed_waits = 0;
    expect_read(12'h010, 32'h0000_0100, 1'b0);
    expect_read(12'h00c, 32'h0000_00FD, 1'b0);
    expect_core_settings(RESET_BUNDLE);

    // both resets, with traffic
    expect_write(12'h004, 32'h000c_0301, 1'b0);
    allowed_waits = 10;
    fork
      reset_pulse(1'b1, 1'b1, 40000);
      expect_write(12'h008, 32'h0000_1234, 1'b0);
    join
    allowed_waits = 3;
    expect_read(12'h004, 32'h000a_0000, 1'b0);
    allowed_waits = 0;
    expect_read(12'h008, 32'h0001_0000, 1'b0);
    while (core_in_reset) begin
      @(posedge pclk);
    end
    expect_core_settings(RESET_BUNDLE);
    expect_read(12'h018, 32'd0, 1'b0);

    if (errors == 0) begin
      $display("PASS tb_apb");
    end else begin
      $display("FAIL tb_apb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50_000_000;
    $display("FAIL tb_apb: watchdog");
    $finish;
  end

endmodule

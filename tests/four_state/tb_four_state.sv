`timescale 1ns / 1ps

module tb_four_state;

  localparam real CORE_HALF_PERIOD = 0.4715;
  localparam real APB_HALF_PERIOD = 5.0;
  localparam real RESET_LENGTH = 40.0;
  localparam int SYNC_EDGES = 3;
  localparam int APB_CYCLES = 300;
  localparam int REPORT_LIMIT = 20;

  logic        clk;
  logic        rst_n;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        apb_pclk;
  logic        apb_presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  int unknown_count;
  int core_checked;
  int apb_checked;
  int reads_done;
  bit core_released;
  bit apb_released;
  bit read_response;

  // Element data, rpt_ready, the idle APB bus and scan_in stay unknown
  // throughout. re_valid and the markers stay low, since the core is
  // disabled after reset and a beat needs a defined valid.
  sfa dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .re_valid          (1'b0),
    .re_i              (10'bx),
    .re_q              (10'bx),
    .re_symbol_start   (1'b0),
    .re_subframe_start (1'b0),
    .rpt_valid         (rpt_valid),
    .rpt_data          (rpt_data),
    .rpt_ready         (1'bx),
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (8'bx),
    .scan_out          (scan_out)
  );

  // clocks, pclk at a random phase
  initial begin
    clk = 1'b0;
    forever #(CORE_HALF_PERIOD) clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #($urandom_range(9999) / 1000.0);
    forever #(APB_HALF_PERIOD) apb_pclk = ~apb_pclk;
  end

  function automatic void report_unknown(string name, string domain);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT) begin
      $display("FOUR-STATE unknown %s at %0.1f ns, %s side", name, $realtime, domain);
    end
  endfunction

  // Control outputs are checked at every edge once the synchronizers have
  // let go, and data outputs wherever their valid or ready is not low.
  // core outputs
  initial begin
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    repeat (SYNC_EDGES) @(posedge clk);
    core_released = 1'b1;
    forever begin
      @(posedge clk);
      #0.1;
      core_checked++;
      if ($isunknown(rpt_valid)) report_unknown("rpt_valid", "core");
      if (rpt_valid !== 1'b0 && $isunknown(rpt_data)) report_unknown("rpt_data", "core");
      if ($isunknown(scan_out)) report_unknown("scan_out", "core");
    end
  end

  // apb outputs
  initial begin
    wait (apb_presetn === 1'b0);
    wait (apb_presetn === 1'b1);
    repeat (SYNC_EDGES) @(posedge apb_pclk);
    apb_released = 1'b1;
    forever begin
      @(posedge apb_pclk);
      #0.1;
      apb_checked++;
      if ($isunknown(apb_pready)) report_unknown("apb_pready", "apb");
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", "apb");
      if (apb_pready !== 1'b0 && $isunknown(apb_prdata)) report_unknown("apb_prdata", "apb");
    end
  end

  task automatic apb_read(input logic [11:0] address);
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    for (int waited = 0; waited < 40; waited++) begin
      @(posedge apb_pclk);
      if (apb_pready !== 1'b0) break;
    end
    read_response = !$isunknown({apb_prdata, apb_pslverr});
    $display("FOUR-STATE read 0x%03h: prdata %h pslverr %b", address, apb_prdata, apb_pslverr);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'bx;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    reads_done++;
  endtask

  initial begin
    // The design's assertions stay off until the resets have reached every
    // register, because state before the first reset is unknown by design.
    $assertoff(0, dut);

    // power-up: state unknown, resets not yet asserted
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'bx;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    #25;

    // both resets for the minimum length
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(RESET_LENGTH);
    $asserton(0, dut);
    rst_n = 1'b1;
    apb_presetn = 1'b1;

    // ID, STATUS and a counter from the core's snapshot
    wait (apb_released);
    repeat (20) @(posedge apb_pclk);
    apb_read(12'h000);
    if (!read_response) report_unknown("read data of ID", "apb");
    apb_read(12'h014);
    if (!read_response) report_unknown("read data of STATUS", "apb");
    apb_read(12'h018);
    if (!read_response) report_unknown("read data of OVERRUN_COUNT", "apb");

    repeat (APB_CYCLES) @(posedge apb_pclk);
    $display("FOUR-STATE checked %0d clk cycles, %0d pclk cycles, %0d reads, %0d unknown",
             core_checked, apb_checked, reads_done, unknown_count);
    if (unknown_count != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule

`timescale 1ps / 1ps

module tb_memories;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #472 clk = ~clk;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // subframe buffer
  logic         select = 1'b0;
  logic         wr_en = 1'b0;
  logic [10:0]  wr_addr = '0;
  logic [239:0] wr_data = '0;
  logic         rd_en = 1'b0;
  logic [10:0]  rd_addr = '0;
  logic [239:0] rd_data;

  sfa_subframe_buffer u_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .select      (select),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .read_recent ()
  );

  // register file
  logic        rf_ren = 1'b0;
  logic [6:0]  rf_raddr = '0;
  logic [63:0] rf_rdata;
  logic        rf_wen = 1'b0;
  logic [6:0]  rf_waddr = '0;
  logic [63:0] rf_wdata = '0;
  logic [63:0] rf_wmask = '0;

  sfa_rf_128x64 u_rf (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (rf_ren),
    .raddr   (rf_raddr),
    .rdata   (rf_rdata),
    .wen     (rf_wen),
    .waddr   (rf_waddr),
    .wdata   (rf_wdata),
    .wmask   (rf_wmask)
  );

  // single-port memories
  logic         sp_ce = 1'b0;
  logic         sp_we = 1'b0;
  logic [7:0]   sp_addr = '0;
  logic [127:0] sp_wdata = '0;
  logic [127:0] wide_rdata;
  logic [31:0]  narrow_rdata;

  sfa_sram_256x128 u_wide (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sp_ce),
    .we      (sp_we),
    .addr    (sp_addr),
    .wdata   (sp_wdata),
    .rdata   (wide_rdata)
  );

  sfa_sram_256x32 u_narrow (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sp_ce),
    .we      (sp_we),
    .addr    (sp_addr),
    .wdata   (sp_wdata[31:0]),
    .rdata   (narrow_rdata)
  );

  logic [239:0] buffer_model [1400];
  logic [63:0]  rf_model [128];
  logic [127:0] sp_model [256];

  // buffer reads: data two cycles after rd_en, zero otherwise
  logic [239:0] buffer_expect [2];
  logic         buffer_expect_read [2];
  int           buffer_reads = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (buffer_expect_read[1] && rd_data !== buffer_expect[1]) begin
        fail($sformatf("buffer read %h", rd_data[31:0]));
      end else if (!buffer_expect_read[1] && rd_data !== '0) begin
        fail("buffer output not zero without a read");
      end
      if (buffer_expect_read[1]) begin
        buffer_reads++;
      end
    end
    buffer_expect[1] <= buffer_expect[0];
    buffer_expect_read[1] <= buffer_expect_read[0];
    buffer_expect_read[0] <= rst_n && rd_en && select;
    buffer_expect[0] <= buffer_model[rd_addr];
    if (wr_en) begin
      buffer_model[wr_addr] <= wr_data;
    end
  end

  // register file: a read returns the word before a write in the same cycle, and holds
  logic [63:0] rf_expect;
  int          rf_reads = 0;

  always @(posedge clk) begin
    if (rf_reads > 0) begin
      if (rf_rdata !== rf_expect) begin
        fail($sformatf("register file read %h, expected %h", rf_rdata, rf_expect));
      end
    end
    if (rf_ren) begin
      rf_expect <= rf_model[rf_raddr];
      rf_reads++;
    end
    if (rf_wen) begin
      rf_model[rf_waddr] <= (rf_model[rf_waddr] & ~rf_wmask) | (rf_wdata & rf_wmask);
    end
  end

  // single-port memories: a write replaces the word, rdata holds until the next read
  logic [127:0] sp_expect;
  int           sp_reads = 0;

  always @(posedge clk) begin
    if (sp_reads > 0) begin
      if (wide_rdata !== sp_expect || narrow_rdata !== sp_expect[31:0]) begin
        fail($sformatf("single-port read %h, expected %h", wide_rdata, sp_expect));
      end
    end
    if (sp_ce && !sp_we) begin
      sp_expect <= sp_model[sp_addr];
      sp_reads++;
    end
    if (sp_ce && sp_we) begin
      sp_model[sp_addr] <= sp_wdata;
    end
  end

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // fill every word of each memory once
    for (int address = 0; address < 1400; address++) begin
      @(negedge clk);
      wr_en = 1'b1;
      wr_addr = 11'(address);
      wr_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      rf_wen = (address < 128);
      rf_waddr = 7'(address);
      rf_wdata = {$urandom, $urandom};
      rf_wmask = '1;
      sp_ce = (address < 256);
      sp_we = 1'b1;
      sp_addr = 8'(address);
      sp_wdata = {$urandom, $urandom, $urandom, $urandom};
    end
    @(negedge clk);
    wr_en = 1'b0;
    rf_wen = 1'b0;
    sp_ce = 1'b0;
    sp_we = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;

    // random traffic
    repeat (20000) begin
      @(negedge clk);
      select = ($urandom_range(7) != 0);
      rd_en = ($urandom_range(1) == 0);
      rd_addr = 11'($urandom_range(1399));
      wr_en = ($urandom_range(3) == 0);
      wr_addr = 11'($urandom_range(1399));
      wr_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      if (select && rd_en && wr_en && wr_addr[10:8] == rd_addr[10:8]) begin
        wr_en = 1'b0;
      end
      rf_ren = ($urandom_range(1) == 0);
      rf_raddr = 7'($urandom_range(7));
      rf_wen = ($urandom_range(1) == 0);
      rf_waddr = 7'($urandom_range(7));
      rf_wdata = {$urandom, $urandom};
      rf_wmask = {$urandom, $urandom};
      sp_ce = ($urandom_range(1) == 0);
      sp_we = ($urandom_range(1) == 0);
      sp_addr = 8'($urandom_range(15));
      sp_wdata = {$urandom, $urandom, $urandom, $urandom};
    end

    $display("buffer reads %0d register file reads %0d", buffer_reads, rf_reads);
    if (errors == 0) begin
      $display("PASS tb_memories");
    end else begin
      $display("FAIL tb_memories: %0d errors", errors);
    end
    $finish;
  end

endmodule

module sfa_rf_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  // each port sees an edge only in the cycles in which it is accessed
  logic read_clk;
  logic write_clk;

  sfa_clock_gate #(
    .MACRO (1'b1)
  ) u_read_gate (
    .clk          (clk),
    .enable       (ren),
    .reset_active (1'b0),
    .test_enable  (scan_en),
    .gclk         (read_clk)
  );

  sfa_clock_gate #(
    .MACRO (1'b1)
  ) u_write_gate (
    .clk          (clk),
    .enable       (wen),
    .reset_active (1'b0),
    .test_enable  (scan_en),
    .gclk         (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule

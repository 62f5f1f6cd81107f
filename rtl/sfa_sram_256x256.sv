module sfa_sram_256x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // the macro sees an edge only in the cycles in which it is accessed
  logic macro_clk;

  sfa_clock_gate #(
    .MACRO (1'b1)
  ) u_clock_gate (
    .clk          (clk),
    .enable       (ce),
    .reset_active (1'b0),
    .test_enable  (scan_en),
    .gclk         (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

// Clock edges behind every gate over a run, counted from the first core reset
// on, when the design has left its power-up state.

module sfa_macro_port_monitor (
  input logic clk,
  input logic access,
  input logic port_clk
);

  longint accesses = 0;
  longint edges = 0;

  always @(posedge clk) begin
    if (tb_sfa_trace.core_in_reset && access) begin
      accesses <= accesses + 1;
    end
  end

  always @(posedge port_clk) begin
    if (tb_sfa_trace.core_in_reset) begin
      edges <= edges + 1;
    end
  end

  final begin
    $display("PORT %m %0d %0d", accesses, edges);
  end

endmodule

module sfa_gate_monitor (
  input logic clk,
  input logic gclk
);

  longint cycles = 0;
  longint edges = 0;

  always @(posedge clk) begin
    if (tb_sfa_trace.core_in_reset) begin
      cycles <= cycles + 1;
    end
  end

  always @(posedge gclk) begin
    if (tb_sfa_trace.core_in_reset) begin
      edges <= edges + 1;
    end
  end

  final begin
    $display("GATE %m %0d %0d", cycles, edges);
  end

endmodule

bind sfa_sram_256x256 sfa_macro_port_monitor u_port_monitor (.clk (clk), .access (ce), .port_clk (macro_clk));
bind sfa_sram_256x128 sfa_macro_port_monitor u_port_monitor (.clk (clk), .access (ce), .port_clk (macro_clk));
bind sfa_sram_256x32 sfa_macro_port_monitor u_port_monitor (.clk (clk), .access (ce), .port_clk (macro_clk));
bind sfa_rf_128x64 sfa_macro_port_monitor u_read_monitor (.clk (clk), .access (ren), .port_clk (read_clk));
bind sfa_rf_128x64 sfa_macro_port_monitor u_write_monitor (.clk (clk), .access (wen), .port_clk (write_clk));
bind sfa_clock_gate sfa_gate_monitor u_gate_monitor (.clk (clk), .gclk (gclk));

module sfa_clock_gate #(
  parameter bit MACRO = 1'b0
) (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,
  input  logic test_enable,
  output logic gclk
);

  // the gate stays open during reset so that registers behind it see the edges that reset them
  logic gate_enable;

  assign gate_enable = enable | reset_active;

  // A macro clock pin loads as much as 40 register clock pins, so its gate
  // takes the strongest cell, which drives it as fast as the buffer it
  // replaces.
  if (MACRO) begin : g_cell
    ICGx8DC_ASAP7_75t_SL u_icg (
      .CLK  (clk),
      .ENA  (gate_enable),
      .SE   (test_enable),
      .GCLK (gclk)
    );
  end else begin : g_cell
    ICGx4_ASAP7_75t_SL u_icg (
      .CLK  (clk),
      .ENA  (gate_enable),
      .SE   (test_enable),
      .GCLK (gclk)
    );
  end

endmodule

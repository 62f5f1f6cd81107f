module sfa_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  // plain flops sample both edges of the reset, so assertion also waits two clock edges
  logic stage;
  logic held;

  always_ff @(posedge clk) begin
    stage <= rst_async_n;
    held <= stage;
  end

  assign rst_sync_n = scan_mode ? rst_async_n : held;

endmodule

module sfa_subframe_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         select,

  input  logic         wr_en,
  input  logic [10:0]  wr_addr,
  input  logic [239:0] wr_data,

  input  logic         rd_en,
  input  logic [10:0]  rd_addr,
  output logic [239:0] rd_data,
  output logic         read_recent
);

  localparam int BANKS = 6;

  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_read_last;
  logic [255:0]     bank_rdata [BANKS];
  logic [255:0]     macro_wdata;

  // bits 255:240 of every word are written as zero
  assign macro_wdata = {16'd0, wr_data};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [7:0] row;

    assign bank_write[bank] = wr_en && (wr_addr[10:8] == 3'(bank));
    assign bank_read[bank] = rd_en && select && (rd_addr[10:8] == 3'(bank));
    assign row = bank_write[bank] ? wr_addr[7:0] : rd_addr[7:0];

    sfa_sram_256x256 u_bank (
      .clk   (clk),
      .scan_en (scan_en),
      .ce    (bank_write[bank] || bank_read[bank]),
      .we    (bank_write[bank]),
      .addr  (row),
      .wdata (macro_wdata),
      .rdata (bank_rdata[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read_last <= '0;
    end else begin
      bank_read_last <= bank_read;
    end
  end

  // The combine register changes only in the two cycles after a read of this
  // buffer, which a flag of its own marks a cycle ahead. The gate takes the
  // flag, not the combine's data.
  logic read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_recent <= 1'b0;
    end else begin
      read_recent <= (bank_read != '0) || (bank_read_last != '0);
    end
  end

  sfa_clock_gate u_read_gate (
    .clk          (clk),
    .enable       (read_recent),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (read_clk)
  );

  // combine register at the channel mouth: zero unless this buffer was read in the previous cycle
  always_ff @(posedge read_clk) begin
    logic [239:0] combined;
    combined = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      combined = combined | (bank_rdata[bank][239:0] & {240{bank_read_last[bank]}});
    end
    rd_data <= combined;
  end

endmodule

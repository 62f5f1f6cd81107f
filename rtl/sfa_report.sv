module sfa_report (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [63:0] rec_data,

  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready
);

  // seven stored records and the output register make the eight entries
  localparam int STORED = 7;

  logic [STORED-1:0][63:0] entry;
  logic [7:0][63:0]        entry_padded;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  stored_count;
  logic        push;
  logic        load_output;
  logic        from_storage;
  logic        bypass;

  // the fifo and output register change only while a record is offered, held or stored
  logic report_enable;
  logic report_clk;

  assign report_enable = rec_valid || rpt_valid || (stored_count != 3'd0);

  sfa_clock_gate u_report_gate (
    .clk          (clk),
    .enable       (report_enable),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (report_clk)
  );

  assign rec_ready = !(rpt_valid && stored_count == 3'(STORED));
  assign push = rec_valid && rec_ready;
  assign load_output = !rpt_valid || rpt_ready;
  assign from_storage = load_output && (stored_count != 3'd0);
  assign bypass = load_output && (stored_count == 3'd0) && push;

  always_ff @(posedge report_clk) begin
    if (push && !bypass) begin
      entry[write_pointer] <= rec_data;
    end
  end

  always_ff @(posedge report_clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      stored_count <= 3'd0;
    end else begin
      if (push && !bypass) begin
        write_pointer <= (write_pointer == 3'(STORED - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (from_storage) begin
        read_pointer <= (read_pointer == 3'(STORED - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      if ((push && !bypass) && !from_storage) begin
        stored_count <= stored_count + 3'd1;
      end else if (!(push && !bypass) && from_storage) begin
        stored_count <= stored_count - 3'd1;
      end
    end
  end

  // padded to eight entries for the 3-bit read pointer
  assign entry_padded = {64'd0, entry};

  // output register next to the pins
  always_ff @(posedge report_clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_data <= 64'd0;
    end else if (load_output) begin
      if (from_storage) begin
        rpt_valid <= 1'b1;
        rpt_data <= entry_padded[read_pointer];
      end else if (bypass) begin
        rpt_valid <= 1'b1;
        rpt_data <= rec_data;
      end else begin
        rpt_valid <= 1'b0;
      end
    end
  end

endmodule

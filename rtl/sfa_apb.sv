module sfa_apb #(
  parameter int LANES = 2
) (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        core_in_reset,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  // bits 1:0 of the byte address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        set_valid,
  input  logic        set_ready,
  output logic [56:0] set_data,
  input  logic        set_done,

  output logic        tw_valid,
  input  logic        tw_ready,
  output logic [39:0] tw_data,
  input  logic        tw_done,
  input  logic        tw_resp,

  input  logic        st_valid,
  input  logic [85:0] st_data
);

  localparam logic [31:0] ID_VALUE = 32'h5fa0_0001 | (32'(LANES) << 8);

  localparam logic [7:0] WORD_ID = 8'd0;
  localparam logic [7:0] WORD_CTRL = 8'd1;
  localparam logic [7:0] WORD_DET_THRESHOLD = 8'd2;
  localparam logic [7:0] WORD_SHARE_THRESHOLD = 8'd3;
  localparam logic [7:0] WORD_SPLIT_BUDGET = 8'd4;
  localparam logic [7:0] WORD_STATUS = 8'd5;
  localparam logic [7:0] WORD_OVERRUN = 8'd6;
  localparam logic [7:0] WORD_FRAME_ERROR = 8'd7;
  localparam logic [7:0] WORD_SUBFRAME = 8'd8;
  localparam logic [7:0] WORD_RECORD = 8'd9;
  localparam logic [7:0] WORD_LAST_CYCLES = 8'd10;

  typedef enum logic [1:0] {
    TWIDDLE_IDLE,
    TWIDDLE_SEND,
    TWIDDLE_WAIT
  } twiddle_state_t;

  // settings registers
  logic        enable;
  logic        joint;
  logic [3:0]  pucch_blocks;
  logic [3:0]  pilot_shift;
  logic [22:0] det_threshold;
  logic [7:0]  share_threshold;
  logic [15:0] split_budget;

  // address decode
  logic       serve;
  logic       register_window;
  logic       twiddle_window;
  logic [7:0] word;
  logic       core_side;
  logic       rejected;
  logic       twiddle_write;
  logic       settings_write;

  assign word = paddr[9:2];
  assign register_window = (paddr[11:10] == 2'b00);
  assign twiddle_window = (paddr[11:10] == 2'b01);
  assign core_side = twiddle_window || (register_window && word >= WORD_OVERRUN && word <= WORD_LAST_CYCLES);
  assign rejected = core_side && core_in_reset;
  assign twiddle_write = serve && pwrite && twiddle_window && !core_in_reset;

  logic        snapshot_valid;
  logic [85:0] snapshot;
  logic [31:0] read_value;
  logic        sync_pending;
  logic        settings_dirty;
  logic        settings_in_flight;

  assign snapshot = snapshot_valid ? st_data : 86'd0;
  assign sync_pending = !core_in_reset && (settings_dirty || settings_in_flight);

  always_comb begin
    read_value = 32'd0;
    if (register_window && !pwrite && !rejected) begin
      case (word)
        WORD_ID: read_value = ID_VALUE;
        WORD_CTRL: read_value = {12'd0, pilot_shift, 4'd0, pucch_blocks, 6'd0, joint, enable};
        WORD_DET_THRESHOLD: read_value = {9'd0, det_threshold};
        WORD_SHARE_THRESHOLD: read_value = {24'd0, share_threshold};
        WORD_SPLIT_BUDGET: read_value = {16'd0, split_budget};
        WORD_STATUS: read_value = {29'd0, sync_pending, snapshot[85], core_in_reset};
        WORD_OVERRUN: read_value = {16'd0, snapshot[15:0]};
        WORD_FRAME_ERROR: read_value = {16'd0, snapshot[31:16]};
        WORD_SUBFRAME: read_value = {16'd0, snapshot[47:32]};
        WORD_RECORD: read_value = {16'd0, snapshot[63:48]};
        WORD_LAST_CYCLES: read_value = {11'd0, snapshot[84:64]};
        default: read_value = 32'd0;
      endcase
    end
  end

  // a core reset clears the counters, so it also hides the snapshot until the next one arrives.
  // an APB reset keeps it, because the core keeps its counters.
  always_ff @(posedge pclk) begin
    if (core_in_reset) begin
      snapshot_valid <= 1'b0;
    end else if (st_valid) begin
      snapshot_valid <= 1'b1;
    end
  end

  // transfer response
  // a transfer is served in its setup phase, so it completes without wait states. pready
  // stays low while the APB side is in reset, and a transfer that began then is served in
  // its access phase once the reset has been released.
  twiddle_state_t twiddle_state;

  assign serve = psel && !pready && (twiddle_state == TWIDDLE_IDLE);

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      prdata <= 32'd0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      twiddle_state <= TWIDDLE_IDLE;
    end else if (twiddle_state != TWIDDLE_IDLE) begin
      if (core_in_reset) begin
        pready <= 1'b1;
        pslverr <= 1'b1;
        twiddle_state <= TWIDDLE_IDLE;
      end else if (twiddle_state == TWIDDLE_SEND) begin
        if (tw_ready) begin
          twiddle_state <= TWIDDLE_WAIT;
        end
      end else if (tw_done) begin
        pready <= 1'b1;
        pslverr <= !tw_resp;
        twiddle_state <= TWIDDLE_IDLE;
      end
    end else if (psel && penable && pready) begin
      pready <= 1'b0;
    end else if (serve) begin
      prdata <= read_value;
      pslverr <= rejected;
      if (twiddle_write) begin
        twiddle_state <= TWIDDLE_SEND;
      end else begin
        pready <= 1'b1;
      end
    end
  end

  assign tw_valid = (twiddle_state == TWIDDLE_SEND);

  always_ff @(posedge pclk) begin
    if (twiddle_write) begin
      tw_data <= {word, pwdata};
    end
  end

  // register writes complete in the access phase
  assign settings_write = psel && penable && pready && pwrite && register_window
                          && (word >= WORD_CTRL && word <= WORD_SPLIT_BUDGET);

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      enable <= 1'b0;
      joint <= 1'b0;
      pucch_blocks <= 4'd0;
      pilot_shift <= 4'd10;
      det_threshold <= 23'h01_0000;
      share_threshold <= 8'hFD;
      split_budget <= 16'h0100;
    end else if (settings_write) begin
      case (word)
        WORD_CTRL: begin
          enable <= pwdata[0];
          joint <= pwdata[1];
          pucch_blocks <= pwdata[11:8];
          pilot_shift <= pwdata[19:16];
        end
        WORD_DET_THRESHOLD: det_threshold <= pwdata[22:0];
        WORD_SHARE_THRESHOLD: share_threshold <= pwdata[7:0];
        WORD_SPLIT_BUDGET: split_budget <= pwdata[15:0];
        default: ;
      endcase
    end
  end

  // settings are sent after a reset of either side and after every settings write
  logic [3:0] pilot_shift_clamped;
  logic       core_in_reset_last;

  assign pilot_shift_clamped = (pilot_shift < 4'd6) ? 4'd6 : (pilot_shift > 4'd13) ? 4'd13 : pilot_shift;
  assign set_data = {split_budget, share_threshold, det_threshold, pilot_shift_clamped, pucch_blocks, joint, enable};
  assign set_valid = settings_dirty;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      settings_dirty <= 1'b1;
      settings_in_flight <= 1'b0;
      core_in_reset_last <= 1'b1;
    end else begin
      core_in_reset_last <= core_in_reset;
      if (settings_write || (core_in_reset_last && !core_in_reset)) begin
        settings_dirty <= 1'b1;
      end else if (set_valid && set_ready) begin
        settings_dirty <= 1'b0;
      end
      if (core_in_reset) begin
        settings_in_flight <= 1'b0;
      end else if (settings_dirty && set_ready) begin
        settings_in_flight <= 1'b1;
      end else if (set_done) begin
        settings_in_flight <= 1'b0;
      end
    end
  end

endmodule

module sfa #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        re_valid,
  input  logic [9:0]  re_i,
  input  logic [9:0]  re_q,
  input  logic        re_symbol_start,
  input  logic        re_subframe_start,

  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,

  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  // the chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  assign scan_out = 8'd0;

  // resets, each into its own domain and into the other one
  logic core_rst_n;
  logic apb_rst_core_n;
  logic apb_rst_n;
  logic core_rst_apb_n;
  logic core_side_rst_n;
  logic apb_side_rst_n;

  sfa_reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_rst_n)
  );

  sfa_reset_sync u_apb_reset_in_core (
    .clk         (clk),
    .rst_async_n (apb_presetn),
    .scan_mode   (scan_mode),
    .rst_sync_n  (apb_rst_core_n)
  );

  sfa_reset_sync u_apb_reset (
    .clk         (apb_pclk),
    .rst_async_n (apb_presetn),
    .scan_mode   (scan_mode),
    .rst_sync_n  (apb_rst_n)
  );

  sfa_reset_sync u_core_reset_in_apb (
    .clk         (apb_pclk),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_rst_apb_n)
  );

  // either reset clears both halves of every handshake
  assign core_side_rst_n = core_rst_n && apb_rst_core_n;
  assign apb_side_rst_n = apb_rst_n && core_rst_apb_n;

  // apb registers
  logic        set_valid;
  logic        set_ready;
  logic [56:0] set_data;
  logic        set_done;
  logic        tw_valid;
  logic        tw_ready;
  logic [39:0] tw_data;
  logic        tw_done;
  logic        tw_resp;
  logic        st_valid;
  logic [85:0] st_data;

  sfa_apb #(
    .LANES (LANES)
  ) u_apb (
    .pclk          (apb_pclk),
    .prst_n        (apb_rst_n),
    .core_in_reset (!core_rst_apb_n),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .set_valid     (set_valid),
    .set_ready     (set_ready),
    .set_data      (set_data),
    .set_done      (set_done),
    .tw_valid      (tw_valid),
    .tw_ready      (tw_ready),
    .tw_data       (tw_data),
    .tw_done       (tw_done),
    .tw_resp       (tw_resp),
    .st_valid      (st_valid),
    .st_data       (st_data)
  );

  // clock-domain crossings
  logic        core_set_valid;
  logic [56:0] core_set_data;
  logic        core_tw_valid;
  logic [39:0] core_tw_data;
  logic        core_tw_accept;
  logic [85:0] core_status;

  // settings and status carry no response
  // verilator lint_off UNUSEDSIGNAL
  logic        set_resp;
  logic        status_ready;
  logic        status_done;
  logic        status_resp;
  // verilator lint_on UNUSEDSIGNAL

  sfa_cdc_handshake #(
    .WIDTH  (57),
    .RWIDTH (1)
  ) u_settings_cdc (
    .src_clk   (apb_pclk),
    .src_rst_n (apb_side_rst_n),
    .src_valid (set_valid),
    .src_ready (set_ready),
    .src_data  (set_data),
    .src_done  (set_done),
    .src_resp  (set_resp),
    .dst_clk   (clk),
    .dst_rst_n (core_side_rst_n),
    .dst_valid (core_set_valid),
    .dst_data  (core_set_data),
    .dst_resp  (1'b0)
  );

  sfa_cdc_handshake #(
    .WIDTH  (40),
    .RWIDTH (1)
  ) u_twiddle_cdc (
    .src_clk   (apb_pclk),
    .src_rst_n (apb_side_rst_n),
    .src_valid (tw_valid),
    .src_ready (tw_ready),
    .src_data  (tw_data),
    .src_done  (tw_done),
    .src_resp  (tw_resp),
    .dst_clk   (clk),
    .dst_rst_n (core_side_rst_n),
    .dst_valid (core_tw_valid),
    .dst_data  (core_tw_data),
    .dst_resp  (core_tw_accept)
  );

  // the snapshot is sent again whenever the handshake is free
  sfa_cdc_handshake #(
    .WIDTH  (86),
    .RWIDTH (1)
  ) u_status_cdc (
    .src_clk   (clk),
    .src_rst_n (core_side_rst_n),
    .src_valid (1'b1),
    .src_ready (status_ready),
    .src_data  (core_status),
    .src_done  (status_done),
    .src_resp  (status_resp),
    .dst_clk   (apb_pclk),
    .dst_rst_n (apb_side_rst_n),
    .dst_valid (st_valid),
    .dst_data  (st_data),
    .dst_resp  (1'b0)
  );

  // capture and the two subframe buffers
  logic         capture_enable;
  logic [1:0]   buf_wr_en;
  logic [10:0]  buf_wr_addr;
  logic [239:0] buf_wr_data;
  logic         full_valid;
  logic         full_index;
  logic         take;
  logic         release_buffer;
  logic         filling;
  logic [15:0]  overrun_count;
  logic [15:0]  frame_error_count;
  logic         proc_index;

  sfa_capture u_capture (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst_n             (core_rst_n),
    .enable            (capture_enable),
    .re_valid          (re_valid),
    .re_i              (re_i),
    .re_q              (re_q),
    .re_symbol_start   (re_symbol_start),
    .re_subframe_start (re_subframe_start),
    .buf_wr_en         (buf_wr_en),
    .buf_wr_addr       (buf_wr_addr),
    .buf_wr_data       (buf_wr_data),
    .full_valid        (full_valid),
    .full_index        (full_index),
    .take              (take),
    .release_valid     (release_buffer),
    .release_index     (proc_index),
    .filling           (filling),
    .overrun_count     (overrun_count),
    .frame_error_count (frame_error_count)
  );

  // buffer read path of the detector and the channel estimate
  logic         det_rd_en;
  logic [10:0]  det_rd_addr;
  logic         chest_rd_en;
  logic [10:0]  chest_rd_addr;
  logic         rd_en;
  logic [10:0]  rd_addr;
  logic [239:0] buffer_rd_data [2];
  logic [1:0]   buffer_read_recent;
  logic [239:0] rd_data;

  // control runs one reader at a time, and an idle reader's address is not zero
  assign rd_en = det_rd_en || chest_rd_en;
  assign rd_addr = chest_rd_en ? chest_rd_addr : det_rd_addr;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    sfa_subframe_buffer u_buffer (
      .clk         (clk),
      .scan_en     (scan_en),
      .rst_n       (core_rst_n),
      .select      (proc_index == b[0]),
      .wr_en       (buf_wr_en[b]),
      .wr_addr     (buf_wr_addr),
      .wr_data     (buf_wr_data),
      .rd_en       (rd_en),
      .rd_addr     (rd_addr),
      .rd_data     (buffer_rd_data[b]),
      .read_recent (buffer_read_recent[b])
    );
  end

  // the read data follows the buffers' combine registers by one cycle
  logic read_data_recent;
  logic read_data_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_data_recent <= 1'b0;
    end else begin
      read_data_recent <= buffer_read_recent != '0;
    end
  end

  sfa_clock_gate u_read_data_gate (
    .clk          (clk),
    .enable       (read_data_recent),
    .reset_active (!core_rst_n),
    .test_enable  (scan_en),
    .gclk         (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    rd_data <= buffer_rd_data[0] | buffer_rd_data[1];
  end

  // allocation detector
  logic        det_start;
  logic [22:0] det_threshold;
  logic [3:0]  pucch_blocks;
  logic        run_valid;
  logic [6:0]  run_start;
  logic [6:0]  run_len;
  logic [1:0]  run_class;
  logic        run_next;
  logic        det_done;

  // the detector runs for about a thousand cycles a subframe
  logic det_active;
  logic detect_clk;

  sfa_clock_gate u_detect_gate (
    .clk          (clk),
    .enable       (det_active),
    .reset_active (!core_rst_n),
    .test_enable  (scan_en),
    .gclk         (detect_clk)
  );

  sfa_alloc_detect u_detect (
    .clk           (detect_clk),
    .rst_n         (core_rst_n),
    .start         (det_start),
    .det_threshold (det_threshold),
    .pucch_blocks  (pucch_blocks),
    .rd_en         (det_rd_en),
    .rd_addr       (det_rd_addr),
    .rd_data       (rd_data),
    .run_valid     (run_valid),
    .run_start     (run_start),
    .run_len       (run_len),
    .run_class     (run_class),
    .run_next      (run_next),
    .done          (det_done)
  );

  // job control
  logic        cmd_valid;
  logic        cmd_ready;
  logic [2:0]  cmd_op;
  logic [6:0]  cmd_start_block;
  logic [5:0]  cmd_size;
  logic [4:0]  cmd_u;
  logic        cmd_v;
  logic [3:0]  cmd_cs;
  logic [3:0]  cmd_symbol;
  logic [15:0] cmd_tag;
  logic [3:0]  pilot_shift;
  logic        cmd_done;
  logic        tw_we;
  logic [7:0]  tw_addr;
  logic [31:0] tw_wdata;
  logic        y_valid;
  logic [15:0] y_i;
  logic [15:0] y_q;
  logic [10:0] y_index;
  logic        y_last;
  logic [15:0] y_tag;
  logic [5:0]  y_size;
  logic        idft_busy;
  logic        joint;
  logic        search_start;
  logic        search_two_v;
  logic        search_done;
  logic [4:0]  best_u;
  logic        best_v;
  logic [3:0]  best_cs;
  logic [7:0]  best_share;
  logic        class_active;
  logic        class_start;
  logic        class_finish;
  logic [5:0]  class_size;
  logic        class_done;
  logic [1:0]  class_mod;
  logic [7:0]  class_evm;
  logic        rec_valid;
  logic        rec_ready;
  logic [63:0] rec_data;

  sfa_control u_control (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst_n             (core_rst_n),
    .apb_rst_n         (apb_rst_core_n),
    .set_valid         (core_set_valid),
    .set_data          (core_set_data),
    .tw_valid          (core_tw_valid),
    .tw_data           (core_tw_data),
    .tw_accept         (core_tw_accept),
    .tw_we             (tw_we),
    .tw_addr           (tw_addr),
    .tw_wdata          (tw_wdata),
    .status            (core_status),
    .capture_enable    (capture_enable),
    .full_valid        (full_valid),
    .full_index        (full_index),
    .filling           (filling),
    .overrun_count     (overrun_count),
    .frame_error_count (frame_error_count),
    .take              (take),
    .release_buffer    (release_buffer),
    .proc_index        (proc_index),
    .det_start         (det_start),
    .det_threshold     (det_threshold),
    .pucch_blocks      (pucch_blocks),
    .run_valid         (run_valid),
    .run_start         (run_start),
    .run_len           (run_len),
    .run_class         (run_class),
    .run_next          (run_next),
    .det_done          (det_done),
    .det_active        (det_active),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_op            (cmd_op),
    .cmd_start_block   (cmd_start_block),
    .cmd_size          (cmd_size),
    .cmd_u             (cmd_u),
    .cmd_v             (cmd_v),
    .cmd_cs            (cmd_cs),
    .cmd_symbol        (cmd_symbol),
    .cmd_tag           (cmd_tag),
    .pilot_shift       (pilot_shift),
    .cmd_done          (cmd_done),
    .y_valid           (y_valid),
    .y_last            (y_last),
    .y_tag             (y_tag),
    .idft_busy         (idft_busy),
    .joint             (joint),
    .search_start      (search_start),
    .search_two_v      (search_two_v),
    .search_done       (search_done),
    .best_u            (best_u),
    .best_v            (best_v),
    .best_cs           (best_cs),
    .best_share        (best_share),
    .class_active      (class_active),
    .class_start       (class_start),
    .class_finish      (class_finish),
    .class_size        (class_size),
    .class_done        (class_done),
    .class_mod         (class_mod),
    .class_evm         (class_evm),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_data          (rec_data)
  );

  // sequence generator and channel estimate
  logic        seq_start;
  logic [5:0]  seq_size;
  logic [4:0]  seq_u;
  logic        seq_v;
  logic        seq_valid;
  logic        seq_ready;
  logic [15:0] seq_i;
  logic [15:0] seq_q;
  logic        seq_last;
  logic        lk_req;
  logic [9:0]  lk_angle;
  logic        lk_valid;
  logic [15:0] lk_i;
  logic [15:0] lk_q;

  sfa_seqgen u_seqgen (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (core_rst_n),
    .start      (seq_start),
    .size_index (seq_size),
    .u          (seq_u),
    .v          (seq_v),
    .seq_valid  (seq_valid),
    .seq_ready  (seq_ready),
    .seq_i      (seq_i),
    .seq_q      (seq_q),
    .seq_last   (seq_last),
    .lk_req     (lk_req),
    .lk_angle   (lk_angle),
    .lk_valid   (lk_valid),
    .lk_i       (lk_i),
    .lk_q       (lk_q)
  );

  logic        x_valid;
  logic        x_ready;
  logic [15:0] x_i;
  logic [15:0] x_q;
  logic        x_last;
  logic [5:0]  x_size;
  logic [15:0] x_tag;

  sfa_chest u_chest (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_n           (core_rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_op          (cmd_op),
    .cmd_start_block (cmd_start_block),
    .cmd_size        (cmd_size),
    .cmd_u           (cmd_u),
    .cmd_v           (cmd_v),
    .cmd_cs          (cmd_cs),
    .cmd_symbol      (cmd_symbol),
    .cmd_tag         (cmd_tag),
    .pilot_shift     (pilot_shift),
    .done            (cmd_done),
    .rd_en           (chest_rd_en),
    .rd_addr         (chest_rd_addr),
    .rd_data         (rd_data),
    .seq_start       (seq_start),
    .seq_size        (seq_size),
    .seq_u           (seq_u),
    .seq_v           (seq_v),
    .seq_valid       (seq_valid),
    .seq_ready       (seq_ready),
    .seq_i           (seq_i),
    .seq_q           (seq_q),
    .seq_last        (seq_last),
    .lk_req          (lk_req),
    .lk_angle        (lk_angle),
    .lk_valid        (lk_valid),
    .lk_i            (lk_i),
    .lk_q            (lk_q),
    .x_valid         (x_valid),
    .x_ready         (x_ready),
    .x_i             (x_i),
    .x_q             (x_q),
    .x_last          (x_last),
    .x_size          (x_size),
    .x_tag           (x_tag)
  );

  sfa_idft #(
    .LANES (LANES)
  ) u_idft (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .x_valid (x_valid),
    .x_ready (x_ready),
    .x_i     (x_i),
    .x_q     (x_q),
    .x_last  (x_last),
    .x_size  (x_size),
    .x_tag   (x_tag),
    .y_valid (y_valid),
    .y_i     (y_i),
    .y_q     (y_q),
    .y_index (y_index),
    .y_last  (y_last),
    .y_tag   (y_tag),
    .y_size  (y_size),
    .tw_we   (tw_we),
    .tw_addr (tw_addr),
    .tw_data (tw_wdata),
    .busy    (idft_busy)
  );

  // metric and classifier
  sfa_metric u_metric (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_n        (core_rst_n),
    .joint        (joint),
    .y_valid      (y_valid),
    .y_i          (y_i),
    .y_q          (y_q),
    .y_index      (y_index),
    .y_tag        (y_tag),
    .y_last       (y_last),
    .y_size       (y_size),
    .search_start (search_start),
    .search_two_v (search_two_v),
    .search_done  (search_done),
    .best_u       (best_u),
    .best_v       (best_v),
    .best_cs      (best_cs),
    .best_share   (best_share)
  );

  logic classify_clk;

  sfa_clock_gate u_classify_gate (
    .clk          (clk),
    .enable       (class_active),
    .reset_active (!core_rst_n),
    .test_enable  (scan_en),
    .gclk         (classify_clk)
  );

  sfa_classify u_classify (
    .clk        (classify_clk),
    .rst_n      (core_rst_n),
    .y_valid    (y_valid),
    .y_i        (y_i),
    .y_q        (y_q),
    .y_index    (y_index),
    .y_last     (y_last),
    .y_tag      (y_tag),
    .y_size     (y_size),
    .start      (class_start),
    .finish     (class_finish),
    .size_index (class_size),
    .done       (class_done),
    .mod        (class_mod),
    .evm        (class_evm)
  );

  // report fifo and output registers
  sfa_report u_report (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst_n     (core_rst_n),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .rpt_ready (rpt_ready)
  );

endmodule

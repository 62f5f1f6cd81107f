module sfa_idft #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        x_valid,
  output logic        x_ready,
  input  logic [15:0] x_i,
  input  logic [15:0] x_q,
  input  logic        x_last,
  input  logic [5:0]  x_size,
  input  logic [15:0] x_tag,
  output logic        y_valid,
  output logic [15:0] y_i,
  output logic [15:0] y_q,
  output logic [10:0] y_index,
  output logic        y_last,
  output logic [15:0] y_tag,
  output logic [5:0]  y_size,
  input  logic        tw_we,
  input  logic [7:0]  tw_addr,
  input  logic [31:0] tw_data,
  output logic        busy
);

  // The banks hold two passes of up to 768 points, in rows 0 to 63 and 64 to 127.
  // A larger pass takes both halves, and its rows wrap past 127.
  typedef enum logic [2:0] {
    FREE,
    LOADING,
    LOADED,
    TRANSFORM,
    TRANSFORMED,
    DRAINING,
    HELD
  } slot_state_t;

  slot_state_t slot_state [2];
  logic [5:0]  slot_size [2];
  logic [15:0] slot_tag [2];
  logic        slot_large [2];
  logic        load_pointer;
  logic        transform_pointer;
  logic        drain_pointer;

  // load
  logic        pass_waiting;
  logic [5:0]  pass_size;
  logic [15:0] pass_tag;
  logic        claim;
  logic        load_write_valid;
  logic [2:0]  load_write_bank;
  logic [6:0]  load_write_row;
  logic        load_write_half;
  logic [31:0] load_write_data;
  logic        load_write_last;
  logic        load_write_grant;
  logic        load_active;

  // The loader moves while a point is offered or one of its own is in hand.
  // x_ready leaves reset low and rises at the first edge after it, so a low
  // x_ready opens the gate as well.
  logic load_clk;

  sfa_clock_gate u_load_gate (
    .clk          (clk),
    .enable       (x_valid || load_active || !x_ready),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (load_clk)
  );

  sfa_idft_load u_load (
    .clk          (load_clk),
    .rst_n        (rst_n),
    .x_valid      (x_valid),
    .x_ready      (x_ready),
    .x_i          (x_i),
    .x_q          (x_q),
    .x_last       (x_last),
    .x_size       (x_size),
    .x_tag        (x_tag),
    .pass_waiting (pass_waiting),
    .pass_size    (pass_size),
    .pass_tag     (pass_tag),
    .claim        (claim),
    .claim_slot   (load_pointer),
    .write_valid  (load_write_valid),
    .write_bank   (load_write_bank),
    .write_row    (load_write_row),
    .write_half   (load_write_half),
    .write_data   (load_write_data),
    .write_last   (load_write_last),
    .write_grant  (load_write_grant),
    .active       (load_active)
  );

  logic pass_large;

  assign pass_large = (pass_size > 6'd26);
  assign claim = pass_waiting && (slot_state[load_pointer] == FREE)
                 && (!pass_large || slot_state[!load_pointer] == FREE);

  // transform
  logic        transform_start;
  logic        transform_done;
  logic        set_valid;
  logic        set_identity;
  logic [7:0]  set_exponent;
  logic [1:0]  set_table;
  logic [2:0]  set_words;
  logic        request_valid;
  logic [2:0]  request_lanes;
  logic        request_first_stage;
  logic [2:0]  request_radix;
  logic [6:0]  request_row;
  logic [2:0]  request_bank;
  logic [6:0]  request_row_step;
  logic        request_half;
  logic        dispatch_active;

  assign transform_start = (slot_state[transform_pointer] == LOADED) && !dispatch_active;

  // A stage's last twiddle set leaves the set pipeline eight cycles after its
  // last group, within the gap of at least nine cycles that the dispatcher
  // spends before it goes idle, so its activity covers the twiddle unit too.
  logic transform_enable;
  logic dispatch_clk;

  assign transform_enable = transform_start || dispatch_active || request_valid || transform_done || set_valid;

  sfa_clock_gate u_dispatch_gate (
    .clk          (clk),
    .enable       (transform_enable),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (dispatch_clk)
  );

  sfa_idft_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk               (dispatch_clk),
    .rst_n             (rst_n),
    .start             (transform_start),
    .start_slot        (transform_pointer),
    .start_size        (slot_size[transform_pointer]),
    .done              (transform_done),
    .set_valid         (set_valid),
    .set_identity      (set_identity),
    .set_exponent      (set_exponent),
    .set_table         (set_table),
    .set_words         (set_words),
    .group_valid       (request_valid),
    .group_lanes       (request_lanes),
    .group_first_stage (request_first_stage),
    .group_radix       (request_radix),
    .group_row         (request_row),
    .group_bank        (request_bank),
    .group_row_step    (request_row_step),
    .group_half        (request_half),
    .active            (dispatch_active)
  );

  // drain
  logic        drain_start;
  logic        drain_finished;
  logic        drain_read_valid;
  logic [2:0]  drain_read_bank;
  logic [6:0]  drain_read_row;
  logic        drain_read_grant;
  logic        drain_active;
  logic [5:0][63:0] bank_rdata;

  assign drain_start = (slot_state[drain_pointer] == TRANSFORMED) && !drain_active;

  logic drain_clk;

  sfa_clock_gate u_drain_gate (
    .clk          (clk),
    .enable       (drain_start || drain_active || y_valid),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (drain_clk)
  );

  sfa_idft_drain u_drain (
    .clk        (drain_clk),
    .rst_n      (rst_n),
    .start      (drain_start),
    .start_slot (drain_pointer),
    .start_size (slot_size[drain_pointer]),
    .start_tag  (slot_tag[drain_pointer]),
    .finished   (drain_finished),
    .read_valid (drain_read_valid),
    .read_bank  (drain_read_bank),
    .read_row   (drain_read_row),
    .read_grant (drain_read_grant),
    .read_words (bank_rdata),
    .y_valid    (y_valid),
    .y_i        (y_i),
    .y_q        (y_q),
    .y_index    (y_index),
    .y_last     (y_last),
    .y_tag      (y_tag),
    .y_size     (y_size),
    .active     (drain_active)
  );

  // slot states
  logic load_finished;

  assign load_finished = load_write_grant && load_write_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        slot_state[s] <= FREE;
        slot_large[s] <= 1'b0;
      end
      load_pointer <= 1'b0;
      transform_pointer <= 1'b0;
      drain_pointer <= 1'b0;
    end else begin
      if (claim) begin
        slot_state[load_pointer] <= LOADING;
        slot_large[load_pointer] <= pass_large;
        if (pass_large) begin
          slot_state[!load_pointer] <= HELD;
        end
        load_pointer <= !load_pointer;
      end
      if (load_finished) begin
        for (int s = 0; s < 2; s++) begin
          if (slot_state[s] == LOADING) begin
            slot_state[s] <= LOADED;
          end
        end
      end
      if (transform_start) begin
        slot_state[transform_pointer] <= TRANSFORM;
        transform_pointer <= !transform_pointer;
      end
      if (transform_done) begin
        for (int s = 0; s < 2; s++) begin
          if (slot_state[s] == TRANSFORM) begin
            slot_state[s] <= TRANSFORMED;
          end
        end
      end
      if (drain_start) begin
        slot_state[drain_pointer] <= DRAINING;
        drain_pointer <= !drain_pointer;
      end
      if (drain_finished) begin
        for (int s = 0; s < 2; s++) begin
          if (slot_state[s] == DRAINING) begin
            slot_state[s] <= FREE;
            if (slot_large[s]) begin
              slot_state[1-s] <= FREE;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      slot_size[load_pointer] <= pass_size;
      slot_tag[load_pointer] <= pass_tag;
    end
  end

  // group descriptors by age, the cycles since dispatch, from the read request
  // (age 2) to the write back (age 12)
  typedef struct packed {
    logic       valid;
    logic [2:0] lanes;
    logic       first_stage;
    logic [2:0] radix;
    logic [6:0] row;
    logic [2:0] bank;
    logic [6:0] row_step;
    logic       half;
  } group_t;

  group_t group_age [3:12];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int a = 3; a <= 12; a++) begin
        group_age[a].valid <= 1'b0;
      end
    end else begin
      group_age[3].valid <= request_valid;
      for (int a = 4; a <= 12; a++) begin
        group_age[a].valid <= group_age[a-1].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    group_age[3].lanes <= request_lanes;
    group_age[3].first_stage <= request_first_stage;
    group_age[3].radix <= request_radix;
    group_age[3].row <= request_row;
    group_age[3].bank <= request_bank;
    group_age[3].row_step <= request_row_step;
    group_age[3].half <= request_half;
    for (int a = 4; a <= 12; a++) begin
      group_age[a].lanes <= group_age[a-1].lanes;
      group_age[a].first_stage <= group_age[a-1].first_stage;
      group_age[a].radix <= group_age[a-1].radix;
      group_age[a].row <= group_age[a-1].row;
      group_age[a].bank <= group_age[a-1].bank;
      group_age[a].row_step <= group_age[a-1].row_step;
      group_age[a].half <= group_age[a-1].half;
    end
  end

  // permutation between banks and lanes
  logic [5:0]                  request_use;
  logic [5:0][6:0]             request_rows;
  logic [LANES-1:0][4:0][15:0] lane_in_i;
  logic [LANES-1:0][4:0][15:0] lane_in_q;
  logic [LANES-1:0][4:0][15:0] lane_out_i;
  logic [LANES-1:0][4:0][15:0] lane_out_q;
  logic [5:0]                  write_use;
  logic [5:0][6:0]             write_rows;
  logic [5:0][63:0]            write_words;
  logic [5:0][1:0]             write_halves;

  sfa_idft_perm #(
    .LANES (LANES)
  ) u_perm (
    .request_valid       (request_valid),
    .request_lanes       (request_lanes),
    .request_first_stage (request_first_stage),
    .request_radix       (request_radix),
    .request_row         (request_row),
    .request_bank        (request_bank),
    .request_row_step    (request_row_step),
    .request_use         (request_use),
    .request_rows        (request_rows),
    .read_words          (bank_rdata),
    .read_first_stage    (group_age[4].first_stage),
    .read_bank           (group_age[4].bank),
    .read_half           (group_age[4].half),
    .lane_i              (lane_in_i),
    .lane_q              (lane_in_q),
    .result_i            (lane_out_i),
    .result_q            (lane_out_q),
    .write_valid         (group_age[12].valid),
    .write_lanes         (group_age[12].lanes),
    .write_first_stage   (group_age[12].first_stage),
    .write_radix         (group_age[12].radix),
    .write_row           (group_age[12].row),
    .write_bank          (group_age[12].bank),
    .write_row_step      (group_age[12].row_step),
    .write_half          (group_age[12].half),
    .write_use           (write_use),
    .write_rows          (write_rows),
    .write_words         (write_words),
    .write_halves        (write_halves)
  );

  // butterfly lanes behind one clock gate, open while a group is in them
  logic lane_enable;
  logic lane_clk;

  always_comb begin
    lane_enable = 1'b0;
    for (int a = 4; a <= 11; a++) begin
      lane_enable = lane_enable | group_age[a].valid;
    end
  end

  sfa_clock_gate u_lane_gate (
    .clk          (clk),
    .enable       (lane_enable),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (lane_clk)
  );

  logic             twiddle_take;
  logic             twiddle_identity;
  logic [3:0][16:0] twiddle_cosine;
  logic [3:0][17:0] twiddle_sine_less_cosine;
  logic [3:0][17:0] twiddle_cosine_plus_sine;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sfa_idft_lane u_lane (
      .clk                 (lane_clk),
      .in_radix            (group_age[4].radix),
      .in_i                (lane_in_i[l]),
      .in_q                (lane_in_q[l]),
      .tw_take             (twiddle_take),
      .tw_identity         (twiddle_identity),
      .tw_cosine           (twiddle_cosine),
      .tw_sine_less_cosine (twiddle_sine_less_cosine),
      .tw_cosine_plus_sine (twiddle_cosine_plus_sine),
      .out_i               (lane_out_i[l]),
      .out_q               (lane_out_q[l])
    );
  end

  sfa_idft_twiddle u_twiddle (
    .clk                   (clk),
    .scan_en               (scan_en),
    .rst_n                 (rst_n),
    .register_enable       (transform_enable),
    .tw_we                 (tw_we),
    .tw_addr               (tw_addr),
    .tw_data               (tw_data),
    .set_valid             (set_valid),
    .set_identity          (set_identity),
    .set_exponent          (set_exponent),
    .set_table             (set_table),
    .set_words             (set_words),
    .take                  (twiddle_take),
    .take_identity         (twiddle_identity),
    .next_cosine           (twiddle_cosine),
    .next_sine_less_cosine (twiddle_sine_less_cosine),
    .next_cosine_plus_sine (twiddle_cosine_plus_sine)
  );

  // bank ports: butterfly reads before the drain, butterfly writes before the load
  logic [5:0]       bank_ren;
  logic [5:0][6:0]  bank_raddr;
  logic [5:0]       bank_wen;
  logic [5:0][6:0]  bank_waddr;
  logic [5:0][63:0] bank_wdata;
  logic [5:0][1:0]  bank_whalves;
  logic [7:0]       read_taken;
  logic [7:0]       write_taken;

  // bank numbers are 3 bits wide, so the flags they select are padded to eight
  assign read_taken = {2'b00, request_use};
  assign write_taken = {2'b00, write_use};
  assign drain_read_grant = drain_read_valid && !read_taken[drain_read_bank];
  assign load_write_grant = load_write_valid && !write_taken[load_write_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ren <= 6'd0;
      bank_wen <= 6'd0;
    end else begin
      for (int k = 0; k < 6; k++) begin
        bank_ren[k] <= request_use[k] || (drain_read_grant && drain_read_bank == 3'(k));
        bank_wen[k] <= write_use[k] || (load_write_grant && load_write_bank == 3'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      bank_raddr[k] <= request_use[k] ? request_rows[k] : drain_read_row;
      if (write_use[k]) begin
        bank_waddr[k] <= write_rows[k];
        bank_wdata[k] <= write_words[k];
        bank_whalves[k] <= write_halves[k];
      end else begin
        bank_waddr[k] <= load_write_row;
        bank_wdata[k] <= {2{load_write_data}};
        bank_whalves[k] <= {load_write_half, !load_write_half};
      end
    end
  end

  // a read of a word that is written at the same edge returns the old word,
  // which the stage gaps rule out. The check waits for the first reset,
  // because the enables are unknown before it.
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      assert (reset_seen !== 1'b1 || !rst_n || !(bank_ren[k] && bank_wen[k] && bank_raddr[k] == bank_waddr[k]));
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_bank
    sfa_rf_128x64 u_bank (
      .clk   (clk),
      .scan_en (scan_en),
      .ren   (bank_ren[k]),
      .raddr (bank_raddr[k]),
      .rdata (bank_rdata[k]),
      .wen   (bank_wen[k]),
      .waddr (bank_waddr[k]),
      .wdata (bank_wdata[k]),
      .wmask ({{32{bank_whalves[k][1]}}, {32{bank_whalves[k][0]}}})
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= load_active || dispatch_active || drain_active
              || (slot_state[0] != FREE) || (slot_state[1] != FREE);
    end
  end

endmodule

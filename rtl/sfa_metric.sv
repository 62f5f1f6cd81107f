module sfa_metric
  import sfa_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        joint,
  input  logic        y_valid,
  input  logic [15:0] y_i,
  input  logic [15:0] y_q,
  // the window comes from counting samples, which arrive in natural order
  // verilator lint_off UNUSEDSIGNAL
  input  logic [10:0] y_index,
  input  logic [15:0] y_tag,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        y_last,
  input  logic [5:0]  y_size,
  input  logic        search_start,
  input  logic        search_two_v,
  output logic        search_done,
  output logic [4:0]  best_u,
  output logic        best_v,
  output logic [3:0]  best_cs,
  output logic [7:0]  best_share
);

  localparam logic [1:0] KIND_PILOT = 2'b01;

  // the energy stages and the peak search each behind a gate
  logic energy_clk;
  logic search_clk;

  // input register, pilot passes only
  logic               in_valid;
  logic               in_last;
  logic               in_slot;
  logic [5:0]         in_hypothesis;
  logic [5:0]         in_size;
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;

  always_ff @(posedge energy_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= y_valid && y_tag[15:14] == KIND_PILOT;
    end
  end

  always_ff @(posedge energy_clk) begin
    if (y_valid) begin
      in_last <= y_last;
      in_slot <= y_tag[13];
      in_hypothesis <= y_tag[12:7];
      in_size <= y_size;
      in_i <= y_i;
      in_q <= y_q;
    end
  end

  // energy, byte products of each square
  logic               product_valid;
  logic               product_last;
  logic               product_slot;
  logic [5:0]         product_hypothesis;
  logic [6:0]         product_window_end;
  logic [14:0]        product_high_i;
  logic signed [16:0] product_cross_i;
  logic [15:0]        product_low_i;
  logic [14:0]        product_high_q;
  logic signed [16:0] product_cross_q;
  logic [15:0]        product_low_q;

  always_ff @(posedge energy_clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
    end
  end

  always_ff @(posedge energy_clk) begin
    if (in_valid) begin
      product_last <= in_last;
      product_slot <= in_slot;
      product_hypothesis <= in_hypothesis;
      product_window_end <= SIZE_BLOCKS[in_size] - 7'd1;
      product_high_i <= 15'(16'($signed(in_i[15:8])) * 16'($signed(in_i[15:8])));
      product_cross_i <= $signed(in_i[15:8]) * $signed({1'b0, in_i[7:0]});
      product_low_i <= in_i[7:0] * in_i[7:0];
      product_high_q <= 15'(16'($signed(in_q[15:8])) * 16'($signed(in_q[15:8])));
      product_cross_q <= $signed(in_q[15:8]) * $signed({1'b0, in_q[7:0]});
      product_low_q <= in_q[7:0] * in_q[7:0];
    end
  end

  // energy; window counting
  logic        square_valid;
  logic        square_first;
  logic [5:0]  square_hypothesis;
  logic [3:0]  square_window;
  logic [31:0] square_energy;
  logic [6:0]  window_position;
  logic [3:0]  window_count;

  always_ff @(posedge energy_clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      window_position <= '0;
      window_count <= '0;
    end else begin
      square_valid <= product_valid;
      if (product_valid) begin
        if (product_last) begin
          window_position <= '0;
          window_count <= '0;
        end else if (window_position == product_window_end) begin
          window_position <= '0;
          window_count <= window_count + 4'd1;
        end else begin
          window_position <= window_position + 7'd1;
        end
      end
    end
  end

  // in joint mode slot 1 adds to the metrics that slot 0 left
  always_ff @(posedge energy_clk) begin
    if (product_valid) begin
      square_first <= window_position == '0 && !(joint && product_slot);
      square_hypothesis <= product_hypothesis;
      square_window <= window_count;
      square_energy <= 32'({product_high_i, 16'd0}) + (32'(product_cross_i) << 9) + 32'(product_low_i)
                       + 32'({product_high_q, 16'd0}) + (32'(product_cross_q) << 9) + 32'(product_low_q);
    end
  end

  // metric address: bank h mod 4, row 6 (h / 4) + w / 2, half w mod 2
  logic        read_valid;
  logic        read_first;
  logic [3:0]  read_bank;
  logic [6:0]  read_row;
  logic        read_half;
  logic [5:0]  read_hypothesis;
  logic [3:0]  read_window;
  logic [31:0] read_energy;

  always_ff @(posedge energy_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= square_valid;
    end
  end

  always_ff @(posedge energy_clk) begin
    if (square_valid) begin
      read_first <= square_first;
      read_bank <= 4'b0001 << square_hypothesis[1:0];
      read_row <= 7'({square_hypothesis[5:2], 2'b00}) + 7'({square_hypothesis[5:2], 1'b0}) + 7'(square_window[3:1]);
      read_half <= square_window[0];
      read_hypothesis <= square_hypothesis;
      read_window <= square_window;
      read_energy <= square_energy;
    end
  end

  // The gate of the energy stages opens on the drain's registered valid and
  // the stages' own valids, never on the sums of the metric loop, and the
  // update stage and forwarded sums stay on the free clock.
  sfa_clock_gate u_energy_gate (
    .clk          (clk),
    .enable       (y_valid || in_valid || product_valid || square_valid || read_valid),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (energy_clk)
  );

  // update stage; the forward match is decoded a cycle early from the
  // registered addresses, so the loop holds only an add and a select
  logic        update_valid;
  logic        update_first;
  logic        update_match;
  logic [3:0]  update_bank;
  logic [6:0]  update_row;
  logic [5:0]  update_hypothesis;
  logic [3:0]  update_window;
  logic [31:0] update_energy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_match <= 1'b0;
    end else begin
      update_valid <= read_valid;
      update_match <= read_valid && update_valid && read_hypothesis == update_hypothesis && read_window == update_window;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      update_first <= read_first;
      update_bank <= read_bank;
      update_row <= read_row;
      update_hypothesis <= read_hypothesis;
      update_window <= read_window;
      update_energy <= read_energy;
    end
  end

  // metric loop: the previous sum is forwarded because its write lands in
  // the same cycle as this read. Every bank adds its own word and keeps its
  // own forwarded sum next to its macro, so neither the bank select nor the
  // write-data spread sits between the macro output and the adder.
  logic [3:0]  bank_ren;
  logic [6:0]  bank_raddr;
  logic [63:0] bank_rdata [4];
  logic [31:0] bank_sum [4];
  logic [31:0] forward_sum [4];
  logic [31:0] forward_addend;
  logic [31:0] other_sum;
  logic        other_select;

  // a forwarded sample hits the bank that the previous one wrote
  always_comb begin
    forward_addend = '0;
    for (int bank = 0; bank < 4; bank++) begin
      forward_addend = forward_addend | (forward_sum[bank] & {32{update_bank[bank] && !update_first}});
    end
  end

  // the sum that does not come from the macro is ready early, so each bank
  // is left with a two-way select after its adder
  assign other_sum = forward_addend + update_energy;
  assign other_select = update_first || update_match;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        half_select;
    logic        half_mask;
    logic [31:0] stored_metric;
    logic [31:0] stored_sum;

    // copies of the half select and the write mask per bank keep their
    // fanout local
    always_ff @(posedge clk) begin
      if (read_valid) begin
        half_select <= read_half;
        half_mask <= read_half;
      end
    end

    assign stored_metric = half_select ? bank_rdata[bank][63:32] : bank_rdata[bank][31:0];
    assign stored_sum = stored_metric + update_energy;

    assign bank_sum[bank] = other_select ? other_sum : stored_sum;

    always_ff @(posedge clk) begin
      if (update_valid && update_bank[bank]) begin
        forward_sum[bank] <= bank_sum[bank];
      end
    end

    sfa_rf_128x64 u_bank (
      .clk   (clk),
      .scan_en (scan_en),
      .ren   (bank_ren[bank]),
      .raddr (bank_raddr),
      .rdata (bank_rdata[bank]),
      .wen   (update_valid && update_bank[bank]),
      .waddr (update_row),
      .wdata ({bank_sum[bank], bank_sum[bank]}),
      .wmask (half_mask ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}})
    );
  end

  // scan read data
  logic [3:0]  word_select;
  logic [63:0] stored_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_select <= '0;
    end else begin
      word_select <= bank_ren;
    end
  end

  always_comb begin
    stored_word = '0;
    for (int bank = 0; bank < 4; bank++) begin
      stored_word = stored_word | (bank_rdata[bank] & {64{word_select[bank]}});
    end
  end

  // peak search: the scan reads one word, two windows of one hypothesis, a cycle
  typedef enum logic [2:0] {
    SEARCH_IDLE,
    SEARCH_DRAIN,
    SEARCH_SCAN,
    SEARCH_FLUSH,
    SEARCH_DIVIDE,
    SEARCH_DONE
  } search_state_t;

  search_state_t search_state;
  logic          two_v;
  logic [5:0]    scan_hypothesis;
  logic [2:0]    scan_pair;
  logic          scan_read;
  logic          scan_last;
  logic [3:0]    scan_bank;
  logic [6:0]    scan_row;
  logic          accumulating;
  logic          total_ready;
  logic [3:0]    divide_step;

  sfa_clock_gate u_search_gate (
    .clk          (clk),
    .enable       (search_start || search_state != SEARCH_IDLE || search_done),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (search_clk)
  );

  assign accumulating = in_valid || product_valid || square_valid || read_valid || update_valid;
  assign scan_read = search_state == SEARCH_SCAN;
  assign scan_last = scan_pair == 3'd5 && scan_hypothesis == (two_v ? 6'd59 : 6'd58);
  assign scan_bank = 4'b0001 << scan_hypothesis[1:0];
  assign scan_row = 7'({scan_hypothesis[5:2], 2'b00}) + 7'({scan_hypothesis[5:2], 1'b0}) + 7'(scan_pair);

  assign bank_ren = (read_bank & {4{read_valid}}) | (scan_bank & {4{scan_read}});
  assign bank_raddr = scan_read ? scan_row : read_row;

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      search_state <= SEARCH_IDLE;
      two_v <= 1'b0;
      scan_hypothesis <= '0;
      scan_pair <= '0;
      divide_step <= '0;
    end else begin
      case (search_state)
        SEARCH_IDLE: begin
          if (search_start) begin
            search_state <= SEARCH_DRAIN;
            two_v <= search_two_v;
          end
        end
        SEARCH_DRAIN: begin
          scan_hypothesis <= '0;
          scan_pair <= '0;
          if (!accumulating) begin
            search_state <= SEARCH_SCAN;
          end
        end
        SEARCH_SCAN: begin
          if (scan_last) begin
            search_state <= SEARCH_FLUSH;
          end else if (scan_pair == 3'd5) begin
            scan_pair <= '0;
            scan_hypothesis <= scan_hypothesis + (two_v ? 6'd1 : 6'd2);
          end else begin
            scan_pair <= scan_pair + 3'd1;
          end
        end
        SEARCH_FLUSH: begin
          divide_step <= '0;
          if (total_ready) begin
            search_state <= SEARCH_DIVIDE;
          end
        end
        SEARCH_DIVIDE: begin
          divide_step <= divide_step + 4'd1;
          if (divide_step == 4'd8) begin
            search_state <= SEARCH_DONE;
          end
        end
        default: begin
          search_state <= SEARCH_IDLE;
        end
      endcase
    end
  end

  // scan, read in flight
  logic       fetch_valid;
  logic       fetch_begin;
  logic       fetch_end;
  logic       fetch_last;
  logic [5:0] fetch_hypothesis;
  logic [2:0] fetch_pair;

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= scan_read;
    end
  end

  always_ff @(posedge search_clk) begin
    if (scan_read) begin
      fetch_begin <= scan_hypothesis == '0 && scan_pair == '0;
      fetch_end <= scan_pair == 3'd5;
      fetch_last <= scan_last;
      fetch_hypothesis <= scan_hypothesis;
      fetch_pair <= scan_pair;
    end
  end

  // scan, word registered
  logic        pair_valid;
  logic        pair_begin;
  logic        pair_end;
  logic        pair_last;
  logic [5:0]  pair_hypothesis;
  logic [2:0]  pair_index;
  logic [31:0] pair_low;
  logic [31:0] pair_high;

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= fetch_valid;
    end
  end

  always_ff @(posedge search_clk) begin
    if (fetch_valid) begin
      pair_begin <= fetch_begin;
      pair_end <= fetch_end;
      pair_last <= fetch_last;
      pair_hypothesis <= fetch_hypothesis;
      pair_index <= fetch_pair;
      pair_low <= stored_word[31:0];
      pair_high <= stored_word[63:32];
    end
  end

  // scan, larger of the two windows (the lower one on a tie) and their sum
  logic        candidate_valid;
  logic        candidate_begin;
  logic        candidate_start;
  logic        candidate_end;
  logic        candidate_last;
  logic [5:0]  candidate_hypothesis;
  logic [3:0]  candidate_window;
  logic [31:0] candidate_metric;
  logic [32:0] candidate_sum;
  logic        pair_high_wins;

  assign pair_high_wins = pair_high > pair_low;

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= pair_valid;
    end
  end

  always_ff @(posedge search_clk) begin
    if (pair_valid) begin
      candidate_begin <= pair_begin;
      candidate_start <= pair_index == '0;
      candidate_end <= pair_end;
      candidate_last <= pair_last;
      candidate_hypothesis <= pair_hypothesis;
      candidate_window <= {pair_index, pair_high_wins};
      candidate_metric <= pair_high_wins ? pair_high : pair_low;
      candidate_sum <= 33'(pair_low) + 33'(pair_high);
    end
  end

  // scan, running maximum and the twelve-window sum of each hypothesis
  logic        candidate_better;
  logic [31:0] best_metric;
  logic [5:0]  best_hypothesis;
  logic [3:0]  best_window;
  logic        best_in_hypothesis;
  logic [35:0] hypothesis_sum;
  logic        hypothesis_complete;
  logic        scan_complete;
  logic [35:0] total;

  assign candidate_better = candidate_begin || candidate_metric > best_metric;

  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      hypothesis_complete <= 1'b0;
      scan_complete <= 1'b0;
      total_ready <= 1'b0;
    end else begin
      hypothesis_complete <= candidate_valid && candidate_end;
      scan_complete <= candidate_valid && candidate_last;
      total_ready <= scan_complete;
    end
  end

  always_ff @(posedge search_clk) begin
    if (candidate_valid) begin
      if (candidate_better) begin
        best_metric <= candidate_metric;
        best_hypothesis <= candidate_hypothesis;
        best_window <= candidate_window;
      end
      best_in_hypothesis <= candidate_better || (!candidate_start && best_in_hypothesis);
      hypothesis_sum <= (candidate_start ? 36'd0 : hypothesis_sum) + 36'(candidate_sum);
    end
  end

  always_ff @(posedge search_clk) begin
    if (hypothesis_complete && best_in_hypothesis) begin
      total <= hypothesis_sum;
    end
  end

  // share = floor(256 G / T) by restoring division, nine quotient bits
  logic [36:0] remainder;
  logic [8:0]  quotient;
  logic [37:0] trial;
  logic        trial_fits;

  assign trial = {1'b0, remainder} - {2'b00, total};
  assign trial_fits = !trial[37];

  always_ff @(posedge search_clk) begin
    if (search_state == SEARCH_FLUSH) begin
      remainder <= 37'(best_metric);
      quotient <= '0;
    end else if (search_state == SEARCH_DIVIDE) begin
      remainder <= (trial_fits ? trial[36:0] : remainder) << 1;
      quotient <= {quotient[7:0], trial_fits};
    end
  end

  // results
  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      search_done <= 1'b0;
      best_u <= '0;
      best_v <= 1'b0;
      best_cs <= '0;
      best_share <= '0;
    end else begin
      search_done <= search_state == SEARCH_DONE;
      if (search_state == SEARCH_DONE) begin
        best_u <= best_hypothesis[5:1];
        best_v <= best_hypothesis[0];
        best_cs <= best_window == '0 ? 4'd0 : 4'd12 - best_window;
        if (total == '0) begin
          best_share <= '0;
        end else if (quotient[8]) begin
          best_share <= 8'd255;
        end else begin
          best_share <= quotient[7:0];
        end
      end
    end
  end

endmodule

module sfa_chest (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [2:0]   cmd_op,
  input  logic [6:0]   cmd_start_block,
  input  logic [5:0]   cmd_size,
  input  logic [4:0]   cmd_u,
  input  logic         cmd_v,
  input  logic [3:0]   cmd_cs,
  input  logic [3:0]   cmd_symbol,
  input  logic [15:0]  cmd_tag,
  input  logic [3:0]   pilot_shift,
  output logic         done,
  output logic         rd_en,
  output logic [10:0]  rd_addr,
  input  logic [239:0] rd_data,
  output logic         seq_start,
  output logic [5:0]   seq_size,
  output logic [4:0]   seq_u,
  output logic         seq_v,
  input  logic         seq_valid,
  output logic         seq_ready,
  input  logic [15:0]  seq_i,
  input  logic [15:0]  seq_q,
  // the pass length is counted from the size table instead
  // verilator lint_off UNUSEDSIGNAL
  input  logic         seq_last,
  // verilator lint_on UNUSEDSIGNAL
  output logic         lk_req,
  output logic [9:0]   lk_angle,
  input  logic         lk_valid,
  input  logic [15:0]  lk_i,
  input  logic [15:0]  lk_q,
  output logic         x_valid,
  input  logic         x_ready,
  output logic [15:0]  x_i,
  output logic [15:0]  x_q,
  output logic         x_last,
  output logic [5:0]   x_size,
  output logic [15:0]  x_tag
);

  import sfa_pkg::*;

  localparam logic [2:0] OP_PILOT = 3'd0;
  localparam logic [2:0] OP_EST0 = 3'd1;
  localparam logic [2:0] OP_CORR = 3'd2;
  localparam logic [2:0] OP_EST1 = 3'd3;
  localparam logic [2:0] OP_DATA = 3'd4;

  localparam logic [1:0] ROT_IDENTITY = 2'd0;
  localparam logic [1:0] ROT_PHASOR = 2'd1;
  localparam logic [1:0] ROT_C12 = 2'd2;

  // command
  logic         cmd_fire;
  logic         streaming_op;
  logic         op_data;
  logic         op_est;
  logic         op_corr;
  logic [3:0]   shift_pilot;
  logic [3:0]   shift_cs;
  logic [10:0]  count_last;
  logic [1:0]   inflight;
  logic         pass_slot;
  logic [15:0]  slot_tag [2];
  logic [5:0]   slot_size [2];
  logic [15:0]  slot_rot_i [2];
  logic [15:0]  slot_rot_q [2];
  logic         front_active;
  logic         back_busy;
  logic         back_clear;
  logic         pass_done;
  logic         est_done;
  logic         corr_done;
  logic         accept_pass;
  logic         accept_back;
  logic [10:0]  symbol_base;

  // data rotation t_l = floor((2 A_s (l - p_s) + 7) / 14)
  logic [9:0]   angle_s;
  logic [3:0]   rotate_step;
  logic         phasor_ready;
  logic [3:0]   distance;
  logic [10:0]  rotate_product;
  logic [10:0]  rotate_z;
  logic [22:0]  rotate_high;
  logic [22:0]  rotate_low;
  logic [8:0]   rotate_seventh;

  // buffer fetch: one read a point, the element kept in a small queue
  logic [10:0]  fetch_addr;
  logic [10:0]  fetch_left;
  logic [3:0]   fetch_element;
  logic [3:0]   read_element [4];
  logic [2:0]   landing;
  logic [19:0]  queue [8];
  logic [2:0]   queue_write;
  logic [2:0]   queue_read;
  logic [3:0]   queue_count;
  logic         arrive;
  logic [3:0]   words_total;
  logic [15:0][19:0] rd_elements;

  // issue
  logic         advance;
  logic         issue;
  logic         operand_ok;
  logic [10:0]  n_count;
  logic [3:0]   c12_index;
  logic [4:0]   c12_next;
  logic [2:0]   position5;
  logic [7:0]   word5;
  logic         data_read;

  // front pipeline, one register set a stage
  logic         s1_valid;
  logic         s1_last;
  logic         s1_slot;
  logic         s1_data;
  logic [1:0]   s1_rot;
  logic [3:0]   s1_c12;
  logic [2:0]   s1_position;
  logic [9:0]   s1_y_i;
  logic [9:0]   s1_y_q;
  logic [15:0]  s1_r_i;
  logic [15:0]  s1_r_q;
  logic [5:0]   s1_shift;

  logic         s2_valid;
  logic         s2_last;
  logic         s2_slot;
  logic [1:0]   s2_rot;
  logic [3:0]   s2_c12;
  logic [9:0]   s2_y_i;
  logic [9:0]   s2_y_q;
  logic [15:0]  s2_o_i;
  logic [15:0]  s2_o_q;
  logic [5:0]   s2_shift;

  logic         s3_valid;
  logic         s3_last;
  logic         s3_slot;
  logic [1:0]   s3_rot;
  logic [3:0]   s3_c12;
  logic [5:0]   s3_shift;
  logic [17:0]  s3_ii_high;
  logic [17:0]  s3_ii_low;
  logic [17:0]  s3_qq_high;
  logic [17:0]  s3_qq_low;
  logic [17:0]  s3_iq_high;
  logic [17:0]  s3_iq_low;
  logic [17:0]  s3_qi_high;
  logic [17:0]  s3_qi_low;

  logic         s4_valid;
  logic         s4_last;
  logic         s4_slot;
  logic [1:0]   s4_rot;
  logic [3:0]   s4_c12;
  logic [5:0]   s4_shift;
  logic [26:0]  s4_v_i;
  logic [26:0]  s4_v_q;

  logic         s5_valid;
  logic         s5_last;
  logic         s5_slot;
  logic [1:0]   s5_rot;
  logic [3:0]   s5_c12;
  logic [33:0]  s5_w_i;
  logic [33:0]  s5_w_q;

  logic         s6_valid;
  logic         s6_last;
  logic         s6_slot;
  logic [15:0]  s6_x_i;
  logic [15:0]  s6_x_q;
  logic [15:0]  s6_c_i;
  logic [15:0]  s6_c_q;

  logic         s7_valid;
  logic         s7_last;
  logic         s7_slot;
  logic [21:0]  s7_part [4][3];

  logic         s8_valid;
  logic         s8_last;
  logic         s8_slot;
  logic [31:0]  s8_product [4];

  logic         s9_valid;
  logic         s9_last;
  logic         s9_slot;
  logic [17:0]  s9_r_i;
  logic [17:0]  s9_r_q;

  logic [32:0]  s5_round_i;
  logic [32:0]  s5_round_q;
  logic [15:0]  s5_sat_i;
  logic [15:0]  s5_sat_q;
  logic [15:0]  s6_factor [4];
  logic [15:0]  s6_rotation [4];
  logic [31:0]  s8_sum_i;
  logic [31:0]  s8_sum_q;
  logic [16:0]  s9_out_i;
  logic [16:0]  s9_out_q;
  logic [5:0]   stored_exp;

  // output register and skid
  logic         out_valid;
  logic         out_last;
  logic         out_slot;
  logic [16:0]  out_i;
  logic [16:0]  out_q;
  logic         skid_valid;
  logic         skid_last;
  logic         skid_slot;
  logic [16:0]  skid_i;
  logic [16:0]  skid_q;
  logic         down_ready;
  logic         back_mode;

  // back end
  logic         smooth_in_ready;
  logic         smooth_valid;
  logic         smooth_ready;
  logic [16:0]  smooth_i;
  logic [16:0]  smooth_q;
  logic         smooth_last;
  logic         divider_in_ready;
  logic         divider_valid;
  logic         divider_ready;
  logic [46:0]  divider_f;
  logic [16:0]  divider_i;
  logic [16:0]  divider_q;
  logic         divider_last;
  logic         scale_valid;
  logic         scale_ready;
  logic [13:0]  scale_mant_i;
  logic [5:0]   scale_exp_i;
  logic [13:0]  scale_mant_q;
  logic [5:0]   scale_exp_q;
  logic         scale_last;
  logic         pack_we;
  logic         pack_done;
  logic         cordic_done;
  logic [7:0]   pack_addr;
  logic [127:0] pack_wdata;
  logic         correlate_ready;
  logic         correlate_ce;
  logic [7:0]   correlate_addr;
  logic         correlate_done;
  logic [47:0]  correlation_i;
  logic [47:0]  correlation_q;
  logic [9:0]   cordic_angle;

  // estimate memory
  logic         mem_ce;
  logic [7:0]   mem_addr;
  logic [127:0] mem_rdata;
  logic [7:0][23:0] mem_coefficients;

  // clock gates
  logic front_enable;
  logic pipeline_enable;
  logic estimate_enable;
  logic correlate_enable;
  logic front_clk;
  logic pipeline_clk;
  logic estimate_clk;
  logic correlate_clk;

  assign front_enable = cmd_valid || front_active || s9_valid || out_valid || skid_valid;

  // stage 1 takes the sequence generator's output at every advance, so the
  // pipeline stays open until that output has settled as well
  assign pipeline_enable = !skid_valid && (cmd_valid || front_active || s1_valid || s2_valid || s3_valid
                           || s4_valid || s5_valid || s6_valid || s7_valid || s8_valid || s9_valid
                           || seq_valid || lk_valid);

  // the clear of an estimate command reaches the correlation's registers too
  assign estimate_enable = back_busy;
  assign correlate_enable = (back_busy && op_corr) || back_clear;

  sfa_clock_gate u_front_gate (
    .clk          (clk),
    .enable       (front_enable),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (front_clk)
  );

  sfa_clock_gate u_pipeline_gate (
    .clk          (clk),
    .enable       (pipeline_enable),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (pipeline_clk)
  );

  sfa_clock_gate u_estimate_gate (
    .clk          (clk),
    .enable       (estimate_enable),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (estimate_clk)
  );

  sfa_clock_gate u_correlate_gate (
    .clk          (clk),
    .enable       (correlate_enable),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (correlate_clk)
  );

  // commands

  assign streaming_op = (cmd_op == OP_PILOT) || (cmd_op == OP_DATA);
  assign cmd_ready = !front_active && !back_busy && rotate_step == '0
                   && (inflight == 2'd0 || (inflight == 2'd1 && streaming_op));
  assign cmd_fire = cmd_valid && cmd_ready;
  assign accept_pass = cmd_fire && streaming_op;
  assign accept_back = cmd_fire && !streaming_op;
  assign symbol_base = {1'b0, cmd_symbol, 6'd0} + {2'b0, cmd_symbol, 5'd0} + {5'd0, cmd_symbol, 2'd0}
                     + {4'd0, cmd_start_block};

  always_ff @(posedge front_clk) begin
    if (cmd_fire) begin
      op_data <= (cmd_op == OP_DATA);
      op_est <= (cmd_op == OP_EST0) || (cmd_op == OP_EST1);
      op_corr <= (cmd_op == OP_CORR);
      shift_pilot <= pilot_shift;
      shift_cs <= cmd_cs;
      count_last <= SIZE_M[cmd_size] - 11'd1;
      seq_size <= cmd_size;
      seq_u <= cmd_u;
      seq_v <= cmd_v;
      distance <= (cmd_symbol < 4'd7) ? cmd_symbol - 4'd3 : cmd_symbol - 4'd10;
    end
  end

  always_ff @(posedge front_clk) begin
    if (!rst_n) begin
      seq_start <= 1'b0;
      back_clear <= 1'b0;
    end else begin
      seq_start <= cmd_fire && (cmd_op != OP_DATA);
      back_clear <= accept_back;
    end
  end

  always_ff @(posedge front_clk) begin
    if (accept_pass) begin
      slot_tag[!pass_slot] <= cmd_tag;
      slot_size[!pass_slot] <= cmd_size;
    end
  end

  always_ff @(posedge front_clk) begin
    if (!rst_n) begin
      pass_slot <= 1'b0;
      inflight <= '0;
    end else begin
      if (accept_pass) begin
        pass_slot <= !pass_slot;
      end
      inflight <= inflight + {1'b0, accept_pass} - {1'b0, pass_done};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_busy <= 1'b0;
      back_mode <= 1'b0;
    end else begin
      if (accept_back) begin
        back_busy <= 1'b1;
        back_mode <= 1'b1;
      end else if (est_done || corr_done) begin
        back_busy <= 1'b0;
        back_mode <= 1'b0;
      end
    end
  end

  assign pass_done = out_valid && !back_mode && x_ready && out_last;
  assign est_done = back_busy && op_est && pack_done;
  assign corr_done = back_busy && op_corr && cordic_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= pass_done || est_done || corr_done;
    end
  end

  // data rotation: distance l - p_s, floor(z / 7) as (z * 2341) >> 14 for z below 5461
  always_ff @(posedge front_clk) begin
    if (!rst_n) begin
      rotate_step <= '0;
      phasor_ready <= 1'b0;
      lk_req <= 1'b0;
    end else begin
      lk_req <= (rotate_step == 4'd6);
      if (cmd_fire && cmd_op == OP_DATA) begin
        rotate_step <= 4'd1;
        phasor_ready <= 1'b0;
      end else if (rotate_step == 4'd8 && lk_valid) begin
        rotate_step <= '0;
        phasor_ready <= 1'b1;
      end else if (rotate_step != '0 && rotate_step != 4'd8) begin
        rotate_step <= rotate_step + 4'd1;
      end
    end
  end

  always_ff @(posedge front_clk) begin
    if (rotate_step == 4'd1) begin
      rotate_product <= 11'($signed(angle_s) * $signed(distance));
    end
    if (rotate_step == 4'd2) begin
      rotate_z <= rotate_product + 11'd773;
    end
    if (rotate_step == 4'd3) begin
      rotate_high <= {1'b0, rotate_z, 11'd0} + {4'd0, rotate_z, 8'd0};
      rotate_low <= {7'd0, rotate_z, 5'd0} + {10'd0, rotate_z, 2'd0} + {12'd0, rotate_z};
    end
    if (rotate_step == 4'd4) begin
      rotate_seventh <= 9'((rotate_high + rotate_low) >> 14);
    end
    if (rotate_step == 4'd5) begin
      lk_angle <= 10'd110 - {1'b0, rotate_seventh};
    end
  end

  always_ff @(posedge front_clk) begin
    if (rotate_step == 4'd8 && lk_valid) begin
      slot_rot_i[pass_slot] <= lk_i;
      slot_rot_q[pass_slot] <= lk_q;
    end
  end

  // buffer fetch: a read is issued only while the queue has room for everything on its way
  assign arrive = landing[2];
  assign words_total = queue_count + {3'd0, rd_en} + {3'd0, landing[0]} + {3'd0, landing[1]}
                     + {3'd0, landing[2]};

  always_ff @(posedge front_clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      landing <= '0;
      fetch_left <= '0;
    end else begin
      landing <= {landing[1:0], rd_en};
      if (cmd_fire) begin
        rd_en <= 1'b0;
        fetch_left <= SIZE_M[cmd_size];
      end else if (fetch_left != '0 && words_total < 4'd8) begin
        rd_en <= 1'b1;
        fetch_left <= fetch_left - 11'd1;
      end else begin
        rd_en <= 1'b0;
      end
    end
  end

  always_ff @(posedge front_clk) begin
    if (cmd_fire) begin
      fetch_addr <= symbol_base;
      fetch_element <= '0;
    end else if (fetch_left != '0 && words_total < 4'd8) begin
      rd_addr <= fetch_addr;
      read_element[0] <= fetch_element;
      if (fetch_element == 4'd11) begin
        fetch_element <= '0;
        fetch_addr <= fetch_addr + 11'd1;
      end else begin
        fetch_element <= fetch_element + 4'd1;
      end
    end
    read_element[1] <= read_element[0];
    read_element[2] <= read_element[1];
    read_element[3] <= read_element[2];
  end

  // twelve elements a word, padded to sixteen for the 4-bit element number
  assign rd_elements = {80'd0, rd_data};

  always_ff @(posedge front_clk) begin
    if (arrive) begin
      queue[queue_write] <= rd_elements[read_element[3]];
    end
  end

  always_ff @(posedge front_clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (arrive) begin
        queue_write <= queue_write + 3'd1;
      end
      if (issue) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + {3'd0, arrive} - {3'd0, issue};
    end
  end

  // issue one point a cycle
  assign operand_ok = op_data ? phasor_ready : seq_valid;
  assign issue = front_active && queue_count != '0 && operand_ok && advance;
  assign seq_ready = issue && !op_data;
  assign data_read = issue && op_data && position5 == 3'd0;
  assign c12_next = {1'b0, c12_index} - {1'b0, shift_cs};

  always_ff @(posedge front_clk) begin
    if (!rst_n) begin
      front_active <= 1'b0;
    end else if (cmd_fire) begin
      front_active <= 1'b1;
    end else if (issue && n_count == count_last) begin
      front_active <= 1'b0;
    end
  end

  always_ff @(posedge front_clk) begin
    if (cmd_fire) begin
      n_count <= '0;
      c12_index <= '0;
      position5 <= '0;
      word5 <= '0;
    end else if (issue) begin
      n_count <= n_count + 11'd1;
      c12_index <= c12_next[4] ? c12_next[3:0] + 4'd12 : c12_next[3:0];
      if (position5 == 3'd4) begin
        position5 <= '0;
        word5 <= word5 + 8'd1;
      end else begin
        position5 <= position5 + 3'd1;
      end
    end
  end

  // valid flags of the front pipeline, which moves only while the skid register is empty
  assign advance = !skid_valid;

  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
      s9_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
      s9_valid <= s8_valid;
    end
  end

  // stage 1: the element, the sequence value, the sideband
  always_ff @(posedge pipeline_clk) begin
    if (advance) begin
      s1_last <= (n_count == count_last);
      s1_slot <= pass_slot;
      s1_data <= op_data;
      s1_rot <= op_data ? ROT_PHASOR : (op_est || op_corr) ? ROT_C12 : ROT_IDENTITY;
      s1_c12 <= c12_index;
      s1_position <= position5;
      s1_y_i <= queue[queue_read][9:0];
      s1_y_q <= queue[queue_read][19:10];
      s1_r_i <= seq_i;
      s1_r_q <= seq_q;
      s1_shift <= (op_est || op_corr) ? 6'd16 : {2'd0, shift_pilot} + 6'd6;
    end
  end

  // five coefficients a word, padded to eight for the 3-bit position
  assign mem_coefficients = {64'd0, mem_rdata};

  // stage 2: the operand, conj(r) or the stored coefficient, and the rounding shift
  assign stored_exp = mem_rdata[125:120];

  always_ff @(posedge pipeline_clk) begin
    if (advance) begin
      s2_last <= s1_last;
      s2_slot <= s1_slot;
      s2_rot <= s1_rot;
      s2_c12 <= s1_c12;
      s2_y_i <= s1_y_i;
      s2_y_q <= s1_y_q;
      if (s1_data) begin
        s2_o_i <= 16'($signed(mem_coefficients[s1_position][11:0]));
        s2_o_q <= 16'($signed(mem_coefficients[s1_position][23:12]));
        s2_shift <= (stored_exp > 6'd36) ? 6'd0 : 6'd36 - stored_exp;
      end else begin
        s2_o_i <= s1_r_i;
        s2_o_q <= 16'd0 - s1_r_q;
        s2_shift <= s1_shift;
      end
    end
  end

  // stage 3: y o, the operand split at bit 8
  always_ff @(posedge pipeline_clk) begin
    if (advance) begin
      s3_last <= s2_last;
      s3_slot <= s2_slot;
      s3_rot <= s2_rot;
      s3_c12 <= s2_c12;
      s3_shift <= s2_shift;
      s3_ii_high <= 18'($signed(s2_y_i) * $signed(s2_o_i[15:8]));
      s3_ii_low <= 18'($signed(s2_y_i) * $signed({1'b0, s2_o_i[7:0]}));
      s3_qq_high <= 18'($signed(s2_y_q) * $signed(s2_o_q[15:8]));
      s3_qq_low <= 18'($signed(s2_y_q) * $signed({1'b0, s2_o_q[7:0]}));
      s3_iq_high <= 18'($signed(s2_y_i) * $signed(s2_o_q[15:8]));
      s3_iq_low <= 18'($signed(s2_y_i) * $signed({1'b0, s2_o_q[7:0]}));
      s3_qi_high <= 18'($signed(s2_y_q) * $signed(s2_o_i[15:8]));
      s3_qi_low <= 18'($signed(s2_y_q) * $signed({1'b0, s2_o_i[7:0]}));
    end
  end

  // stage 4: the complex sums
  always_ff @(posedge pipeline_clk) begin
    if (advance) begin
      s4_last <= s3_last;
      s4_slot <= s3_slot;
      s4_rot <= s3_rot;
      s4_c12 <= s3_c12;
      s4_shift <= s3_shift;
      s4_v_i <= {s3_ii_high[17], s3_ii_high, 8'd0} - {s3_qq_high[17], s3_qq_high, 8'd0}
              + 27'($signed(s3_ii_low)) - 27'($signed(s3_qq_low));
      s4_v_q <= {s3_iq_high[17], s3_iq_high, 8'd0} + {s3_qi_high[17], s3_qi_high, 8'd0}
              + 27'($signed(s3_iq_low)) + 27'($signed(s3_qi_low));
    end
  end

  // stage 5: rnd(v, s) as ((128 v) >> (s + 6) + 1) >> 1, and shf(v, 30 - t) as rnd(64 v, 36 - t)
  always_ff @(posedge pipeline_clk) begin
    if (advance) begin
      s5_last <= s4_last;
      s5_slot <= s4_slot;
      s5_rot <= s4_rot;
      s5_c12 <= s4_c12;
      s5_w_i <= $signed({s4_v_i, 7'd0}) >>> s4_shift;
      s5_w_q <= $signed({s4_v_q, 7'd0}) >>> s4_shift;
    end
  end

  // stage 6: round, saturate to 16 bits, pick the rotation
  assign s5_round_i = 33'($signed(s5_w_i + 34'd1) >>> 1);
  assign s5_round_q = 33'($signed(s5_w_q + 34'd1) >>> 1);

  always_comb begin
    if ($signed(s5_round_i) > 33'sd32767) begin
      s5_sat_i = 16'h7fff;
    end else if ($signed(s5_round_i) < -33'sd32768) begin
      s5_sat_i = 16'h8000;
    end else begin
      s5_sat_i = s5_round_i[15:0];
    end
    if ($signed(s5_round_q) > 33'sd32767) begin
      s5_sat_q = 16'h7fff;
    end else if ($signed(s5_round_q) < -33'sd32768) begin
      s5_sat_q = 16'h8000;
    end else begin
      s5_sat_q = s5_round_q[15:0];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (advance) begin
      s6_last <= s5_last;
      s6_slot <= s5_slot;
      s6_x_i <= s5_sat_i;
      s6_x_q <= s5_sat_q;
      case (s5_rot)
        ROT_PHASOR: begin
          s6_c_i <= slot_rot_i[s5_slot];
          s6_c_q <= slot_rot_q[s5_slot];
        end
        ROT_C12: begin
          s6_c_i <= C12_I[s5_c12];
          s6_c_q <= C12_Q[s5_c12];
        end
        default: begin
          s6_c_i <= 16'd16384;
          s6_c_q <= 16'd0;
        end
      endcase
    end
  end

  // stage 7: the four real products of x c, each rotation value cut at bits 10 and 5,
  // in the order ii, qq, iq, qi
  assign s6_factor[0] = s6_x_i;
  assign s6_factor[1] = s6_x_q;
  assign s6_factor[2] = s6_x_i;
  assign s6_factor[3] = s6_x_q;
  assign s6_rotation[0] = s6_c_i;
  assign s6_rotation[1] = s6_c_q;
  assign s6_rotation[2] = s6_c_q;
  assign s6_rotation[3] = s6_c_i;

  always_ff @(posedge pipeline_clk) begin
    if (advance) begin
      s7_last <= s6_last;
      s7_slot <= s6_slot;
      for (int p = 0; p < 4; p++) begin
        s7_part[p][0] <= 22'($signed(s6_factor[p]) * $signed(s6_rotation[p][15:10]));
        s7_part[p][1] <= 22'($signed(s6_factor[p]) * $signed({1'b0, s6_rotation[p][9:5]}));
        s7_part[p][2] <= 22'($signed(s6_factor[p]) * $signed({1'b0, s6_rotation[p][4:0]}));
      end
    end
  end

  // stage 8: the products
  always_ff @(posedge pipeline_clk) begin
    if (advance) begin
      s8_last <= s7_last;
      s8_slot <= s7_slot;
      for (int p = 0; p < 4; p++) begin
        s8_product[p] <= {s7_part[p][0], 10'd0} + 32'($signed({s7_part[p][1], 5'd0}))
                       + 32'($signed(s7_part[p][2]));
      end
    end
  end

  // stage 9: rnd(x c, 14)
  assign s8_sum_i = s8_product[0] - s8_product[1] + 32'd8192;
  assign s8_sum_q = s8_product[2] + s8_product[3] + 32'd8192;

  always_ff @(posedge pipeline_clk) begin
    if (advance) begin
      s9_last <= s8_last;
      s9_slot <= s8_slot;
      s9_r_i <= 18'($signed(s8_sum_i) >>> 14);
      s9_r_q <= 18'($signed(s8_sum_q) >>> 14);
    end
  end

  // passes to the IDFT saturate to 16 bits, the estimate keeps h(n) at 17 bits
  always_comb begin
    s9_out_i = s9_r_i[16:0];
    s9_out_q = s9_r_q[16:0];
    if (!back_mode) begin
      if ($signed(s9_r_i) > 18'sd32767) begin
        s9_out_i = 17'h07fff;
      end else if ($signed(s9_r_i) < -18'sd32768) begin
        s9_out_i = 17'h18000;
      end
      if ($signed(s9_r_q) > 18'sd32767) begin
        s9_out_q = 17'h07fff;
      end else if ($signed(s9_r_q) < -18'sd32768) begin
        s9_out_q = 17'h18000;
      end
    end
  end

  // output register with a skid register behind it, so that the pipeline stalls on a registered flag
  assign down_ready = back_mode ? smooth_in_ready : x_ready;

  always_ff @(posedge front_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (down_ready) begin
        skid_valid <= 1'b0;
      end
    end else if (s9_valid && out_valid && !down_ready) begin
      skid_valid <= 1'b1;
    end else if (s9_valid) begin
      out_valid <= 1'b1;
    end else if (down_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge front_clk) begin
    if (skid_valid) begin
      if (down_ready) begin
        out_last <= skid_last;
        out_slot <= skid_slot;
        out_i <= skid_i;
        out_q <= skid_q;
      end
    end else if (s9_valid && out_valid && !down_ready) begin
      skid_last <= s9_last;
      skid_slot <= s9_slot;
      skid_i <= s9_out_i;
      skid_q <= s9_out_q;
    end else if (s9_valid) begin
      out_last <= s9_last;
      out_slot <= s9_slot;
      out_i <= s9_out_i;
      out_q <= s9_out_q;
    end
  end

  assign x_valid = out_valid && !back_mode;
  assign x_i = out_i[15:0];
  assign x_q = out_q[15:0];
  assign x_last = out_last;
  assign x_size = slot_size[out_slot];
  assign x_tag = slot_tag[out_slot];

  // estimate: smoothing, coefficient, packing; correlation: smoothing, product sum, angle
  sfa_chest_smooth u_smooth (
    .clk       (estimate_clk),
    .rst_n     (rst_n),
    .clear     (back_clear),
    .in_valid  (out_valid && back_mode),
    .in_ready  (smooth_in_ready),
    .in_i      (out_i),
    .in_q      (out_q),
    .in_last   (out_last),
    .out_valid (smooth_valid),
    .out_ready (smooth_ready),
    .out_i     (smooth_i),
    .out_q     (smooth_q),
    .out_last  (smooth_last)
  );

  assign smooth_ready = op_est ? divider_in_ready : correlate_ready;

  sfa_chest_divider u_divider (
    .clk       (estimate_clk),
    .rst_n     (rst_n),
    .clear     (back_clear),
    .in_valid  (smooth_valid && op_est),
    .in_ready  (divider_in_ready),
    .in_i      (smooth_i),
    .in_q      (smooth_q),
    .in_last   (smooth_last),
    .out_valid (divider_valid),
    .out_ready (divider_ready),
    .out_f     (divider_f),
    .out_i     (divider_i),
    .out_q     (divider_q),
    .out_last  (divider_last)
  );

  sfa_chest_scale u_scale (
    .clk        (estimate_clk),
    .rst_n      (rst_n),
    .clear      (back_clear),
    .in_valid   (divider_valid),
    .in_ready   (divider_ready),
    .in_f       (divider_f),
    .in_i       (divider_i),
    .in_q       (divider_q),
    .in_last    (divider_last),
    .out_valid  (scale_valid),
    .out_ready  (scale_ready),
    .out_mant_i (scale_mant_i),
    .out_exp_i  (scale_exp_i),
    .out_mant_q (scale_mant_q),
    .out_exp_q  (scale_exp_q),
    .out_last   (scale_last)
  );

  sfa_chest_pack u_pack (
    .clk       (estimate_clk),
    .rst_n     (rst_n),
    .clear     (back_clear),
    .in_valid  (scale_valid),
    .in_ready  (scale_ready),
    .in_mant_i (scale_mant_i),
    .in_exp_i  (scale_exp_i),
    .in_mant_q (scale_mant_q),
    .in_exp_q  (scale_exp_q),
    .in_last   (scale_last),
    .mem_we    (pack_we),
    .mem_addr  (pack_addr),
    .mem_wdata (pack_wdata),
    .done      (pack_done)
  );

  sfa_chest_correlate u_correlate (
    .clk       (correlate_clk),
    .rst_n     (rst_n),
    .clear     (back_clear),
    .in_valid  (smooth_valid && op_corr),
    .in_ready  (correlate_ready),
    .in_i      (smooth_i),
    .in_q      (smooth_q),
    .in_last   (smooth_last),
    .mem_ce    (correlate_ce),
    .mem_addr  (correlate_addr),
    .mem_rdata (mem_rdata),
    .done      (correlate_done),
    .corr_i    (correlation_i),
    .corr_q    (correlation_q)
  );

  sfa_chest_cordic u_cordic (
    .clk    (correlate_clk),
    .rst_n  (rst_n),
    .start  (correlate_done && op_corr),
    .in_i   (correlation_i),
    .in_q   (correlation_q),
    .done   (cordic_done),
    .angle  (cordic_angle)
  );

  // A_s is kept from the correlation to the data passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      angle_s <= '0;
    end else if (corr_done) begin
      angle_s <= cordic_angle;
    end
  end

  // estimate memory: written by the packer, read by the data passes or the correlation
  assign mem_ce = pack_we || data_read || correlate_ce;
  assign mem_addr = pack_we ? pack_addr : op_corr ? correlate_addr : word5;

  sfa_sram_256x128 u_estimate (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (mem_ce),
    .we    (pack_we),
    .addr  (mem_addr),
    .wdata (pack_wdata),
    .rdata (mem_rdata)
  );

endmodule

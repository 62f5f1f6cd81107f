module sfa_seqgen (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        start,
  input  logic [5:0]  size_index,
  input  logic [4:0]  u,
  input  logic        v,
  output logic        seq_valid,
  input  logic        seq_ready,
  output logic [15:0] seq_i,
  output logic [15:0] seq_q,
  output logic        seq_last,
  input  logic        lk_req,
  input  logic [9:0]  lk_angle,
  output logic        lk_valid,
  output logic [15:0] lk_i,
  output logic [15:0] lk_q
);

  import sfa_pkg::*;

  // request registers
  logic [5:0]  cfg_size;
  logic [4:0]  cfg_u;
  logic        cfg_v;

  // setup, one stage a cycle
  logic [5:0]  setup;
  logic        begin_stream;
  logic        tabulated;
  logic [10:0] nzc;
  logic [17:0] ratio;
  logic [10:0] count_last;
  logic [5:0]  group_plus;
  logic [71:0] phi_row;
  logic [16:0] twice;
  logic [34:0] part_high;
  logic [34:0] part_low;
  logic [12:0] quotient;
  logic [10:0] root;

  // stream state
  logic        active;
  logic [10:0] n_count;
  logic [10:0] k_count;
  logic [10:0] p_mod;
  logic [10:0] step_mod;
  logic [71:0] phi_shift;

  // angle and phasor pipeline
  logic        advance;
  logic        issue;
  logic        t1_valid;
  logic        t1_last;
  logic [2:0]  t1_phi;
  logic [10:0] t1_p;
  logic [12:0] t1_high;
  logic [19:0] t1_low;
  logic        t2_valid;
  logic        t2_last;
  logic [2:0]  t2_phi;
  logic        t3_valid;
  logic        t3_last;
  logic        t3_lookup;
  logic [9:0]  t3_angle;
  logic        t4_valid;
  logic        t4_last;
  logic        t4_lookup;
  logic [1:0]  t4_turn;
  logic [14:0] t4_near;
  logic [14:0] t4_far;
  logic        t5_valid;
  logic        t5_last;
  logic        t5_lookup;
  logic [15:0] t5_i;
  logic [15:0] t5_q;

  logic [11:0] p_sum;
  logic [11:0] p_wrap;
  logic [11:0] step_sum;
  logic [11:0] step_wrap;
  logic [21:0] t2_sum;
  logic [7:0]  octant_index;
  logic        octant_swap;
  logic [14:0] octant_cos;
  logic [14:0] octant_sin;
  logic [15:0] near_signed;
  logic [15:0] far_signed;

  // clock gates: the setup registers load in the six cycles after a start, and
  // the stream registers while a phasor or its pipeline's settling values move
  logic setup_enable;
  logic stream_enable;
  logic setup_clk;
  logic stream_clk;

  assign setup_enable = start || (setup != '0);
  assign stream_enable = setup_enable || active || t1_valid || t2_valid || t3_valid || t4_valid || t5_valid
                         || lk_req;

  sfa_clock_gate u_setup_gate (
    .clk          (clk),
    .enable       (setup_enable),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (setup_clk)
  );

  sfa_clock_gate u_stream_gate (
    .clk          (clk),
    .enable       (stream_enable),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (stream_clk)
  );

  always_ff @(posedge setup_clk) begin
    if (start) begin
      cfg_size <= size_index;
      cfg_u <= u;
      cfg_v <= v;
    end
  end

  always_ff @(posedge setup_clk) begin
    if (!rst_n) begin
      setup <= '0;
    end else begin
      setup <= {setup[4:0], start};
    end
  end

  // size constants and the phi row of the group
  always_ff @(posedge setup_clk) begin
    if (setup[0]) begin
      tabulated <= (cfg_size < 6'd2);
      nzc <= SIZE_NZC[cfg_size];
      ratio <= SIZE_R[cfg_size];
      count_last <= SIZE_M[cfg_size] - 11'd1;
      group_plus <= {1'b0, cfg_u} + 6'd1;
      for (int n = 0; n < 24; n++) begin
        phi_row[3*n +: 3] <= PHI_24[cfg_u][n];
      end
      if (cfg_size == 6'd0) begin
        phi_row[71:36] <= '0;
        for (int n = 0; n < 12; n++) begin
          phi_row[3*n +: 3] <= PHI_12[cfg_u][n];
        end
      end
    end
  end

  // q = floor((X + 31) / 62) + v (1 - 2 (floor(X / 31) mod 2)) with X = 2 N_ZC (u + 1)
  // floor(X / 31) is (X * 135301) >> 22, exact for X below 2^17
  always_ff @(posedge setup_clk) begin
    if (setup[1]) begin
      twice <= {5'd0, nzc, 1'b0} * {11'd0, group_plus};
    end
    if (setup[2]) begin
      part_high <= ({18'd0, twice} << 17) + ({18'd0, twice} << 12);
      part_low <= ({18'd0, twice} << 7) + ({18'd0, twice} << 2) + {18'd0, twice};
    end
    if (setup[3]) begin
      quotient <= 13'((part_high + part_low) >> 22);
    end
    if (setup[4]) begin
      if (!cfg_v) begin
        root <= 11'((quotient + 13'd1) >> 1);
      end else if (quotient[0]) begin
        root <= 11'((quotient + 13'd1) >> 1) - 11'd1;
      end else begin
        root <= 11'((quotient + 13'd1) >> 1) + 11'd1;
      end
    end
  end

  // the tabulated sizes need no root, so their stream begins four cycles earlier
  assign begin_stream = tabulated ? setup[1] : setup[5];

  assign advance = !t5_valid || t5_lookup || seq_ready;
  assign issue = active && advance;

  // p(k+1) = p(k) + q (k+1) mod N_ZC, with the increment kept modulo N_ZC too
  assign p_sum = {1'b0, p_mod} + {1'b0, step_mod};
  assign p_wrap = p_sum - {1'b0, nzc};
  assign step_sum = {1'b0, step_mod} + {1'b0, root};
  assign step_wrap = step_sum - {1'b0, nzc};

  always_ff @(posedge stream_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b0;
    end else if (begin_stream) begin
      active <= 1'b1;
    end else if (issue && n_count == count_last) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge stream_clk) begin
    if (begin_stream) begin
      n_count <= '0;
      k_count <= '0;
      p_mod <= '0;
      step_mod <= root;
      phi_shift <= phi_row;
    end else if (issue) begin
      n_count <= n_count + 11'd1;
      phi_shift <= {3'd0, phi_shift[71:3]};
      if (k_count == nzc - 11'd1) begin
        k_count <= '0;
        p_mod <= '0;
        step_mod <= root;
      end else begin
        k_count <= k_count + 11'd1;
        p_mod <= p_wrap[11] ? p_sum[10:0] : p_wrap[10:0];
        step_mod <= step_wrap[11] ? step_sum[10:0] : step_wrap[10:0];
      end
    end
  end

  // valid flags
  always_ff @(posedge stream_clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      t3_valid <= 1'b0;
      t4_valid <= 1'b0;
      t5_valid <= 1'b0;
    end else begin
      if (advance) begin
        t1_valid <= issue;
        t2_valid <= t1_valid;
        t3_valid <= t2_valid || lk_req;
        t4_valid <= t3_valid;
        t5_valid <= t4_valid;
      end
    end
  end

  // p R modulo 2^22, which is all that bits 21:12 need, split over two stages
  always_ff @(posedge stream_clk) begin
    if (issue) begin
      t1_last <= (n_count == count_last);
      t1_phi <= phi_shift[2:0];
      t1_p <= p_mod;
    end
  end

  always_ff @(posedge stream_clk) begin
    if (advance) begin
      t1_high <= 13'({9'd0, t1_p} * {11'd0, ratio[17:9]});
      t1_low <= {9'd0, t1_p} * {11'd0, ratio[8:0]};
      t2_last <= t1_last;
      t2_phi <= t1_phi;
    end
  end

  // bits 21:12 of 2047 - p R are (1024 - ((p R + 2048) >> 12)) mod 1024
  assign t2_sum = ~{t1_high, 9'd0} + ~{2'd0, t1_low} + 22'd2049;

  always_ff @(posedge stream_clk) begin
    if (advance) begin
      t3_last <= t2_last;
      t3_lookup <= lk_req;
      if (lk_req) begin
        t3_angle <= lk_angle;
      end else if (tabulated) begin
        t3_angle <= {t2_phi, 7'd0};
      end else begin
        t3_angle <= 10'(t2_sum >> 12);
      end
    end
  end

  // octant tables: within a quarter turn, steps above 128 read 256 - step with cos and sin swapped
  assign octant_swap = t3_angle[7] && (t3_angle[6:0] != 7'd0);
  assign octant_index = octant_swap ? 8'd0 - t3_angle[7:0] : t3_angle[7:0];

  // the index reaches 128 at most, the one value with bit 7 set
  assign octant_cos = octant_index[7] ? PHASOR_EIGHTH : PHASOR_COS[octant_index[6:0]];
  assign octant_sin = octant_index[7] ? PHASOR_EIGHTH : PHASOR_SIN[octant_index[6:0]];

  always_ff @(posedge stream_clk) begin
    if (advance) begin
      t4_last <= t3_last;
      t4_lookup <= t3_lookup;
      t4_turn <= t3_angle[9:8];
      t4_near <= octant_swap ? octant_sin : octant_cos;
      t4_far <= octant_swap ? octant_cos : octant_sin;
    end
  end

  assign near_signed = {1'b0, t4_near};
  assign far_signed = {1'b0, t4_far};

  always_ff @(posedge stream_clk) begin
    if (advance) begin
      t5_last <= t4_last;
      t5_lookup <= t4_lookup;
      case (t4_turn)
        2'd0: begin
          t5_i <= near_signed;
          t5_q <= far_signed;
        end
        2'd1: begin
          t5_i <= -far_signed;
          t5_q <= near_signed;
        end
        2'd2: begin
          t5_i <= -near_signed;
          t5_q <= -far_signed;
        end
        default: begin
          t5_i <= far_signed;
          t5_q <= -near_signed;
        end
      endcase
    end
  end

  assign seq_valid = t5_valid && !t5_lookup;
  assign seq_i = t5_i;
  assign seq_q = t5_q;
  assign seq_last = t5_last;
  assign lk_valid = t5_valid && t5_lookup;
  assign lk_i = t5_i;
  assign lk_q = t5_q;

endmodule

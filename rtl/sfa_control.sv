module sfa_control
  import sfa_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         apb_rst_n,

  // settings and twiddle writes from pclk
  input  logic         set_valid,
  input  logic [56:0]  set_data,
  input  logic         tw_valid,
  input  logic [39:0]  tw_data,
  output logic         tw_accept,
  output logic         tw_we,
  output logic [7:0]   tw_addr,
  output logic [31:0]  tw_wdata,
  output logic [85:0]  status,

  // capture and buffers
  output logic         capture_enable,
  input  logic         full_valid,
  input  logic         full_index,
  input  logic         filling,
  input  logic [15:0]  overrun_count,
  input  logic [15:0]  frame_error_count,
  output logic         take,
  output logic         release_buffer,
  output logic         proc_index,

  // allocation detector
  output logic         det_start,
  output logic [22:0]  det_threshold,
  output logic [3:0]   pucch_blocks,
  input  logic         run_valid,
  input  logic [6:0]   run_start,
  input  logic [6:0]   run_len,
  input  logic [1:0]   run_class,
  output logic         run_next,
  input  logic         det_done,
  output logic         det_active,

  // channel estimate commands
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [2:0]   cmd_op,
  output logic [6:0]   cmd_start_block,
  output logic [5:0]   cmd_size,
  output logic [4:0]   cmd_u,
  output logic         cmd_v,
  output logic [3:0]   cmd_cs,
  output logic [3:0]   cmd_symbol,
  output logic [15:0]  cmd_tag,
  output logic [3:0]   pilot_shift,
  input  logic         cmd_done,

  // idft output stream and state
  input  logic         y_valid,
  input  logic         y_last,
  // only the kind, slot and last-pass bits of the tag are read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  y_tag,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         idft_busy,

  // metric
  output logic         joint,
  output logic         search_start,
  output logic         search_two_v,
  input  logic         search_done,
  input  logic [4:0]   best_u,
  input  logic         best_v,
  input  logic [3:0]   best_cs,
  input  logic [7:0]   best_share,

  // classifier
  output logic         class_active,
  output logic         class_start,
  output logic         class_finish,
  output logic [5:0]   class_size,
  input  logic         class_done,
  input  logic [1:0]   class_mod,
  input  logic [7:0]   class_evm,

  // report fifo
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [63:0]  rec_data
);

  localparam logic [2:0] OP_PILOT = 3'd0;
  localparam logic [2:0] OP_EST0 = 3'd1;
  localparam logic [2:0] OP_CORR = 3'd2;
  localparam logic [2:0] OP_EST1 = 3'd3;
  localparam logic [2:0] OP_DATA = 3'd4;
  localparam logic [1:0] CLASS_TWO_SLOT = 2'd0;
  localparam logic [1:0] CLASS_SLOT1 = 2'd2;
  localparam logic [5:0] LAST_SIZE = 6'(NUM_SIZES - 1);

  typedef enum logic [4:0] {
    ST_IDLE,
    ST_TAKE,
    ST_WAIT_RUN,
    ST_LOOP,
    ST_FIND,
    ST_SEARCH_SETUP,
    ST_PILOT,
    ST_PILOT_DRAIN,
    ST_SEARCH_WAIT,
    ST_MAIN_CHECK,
    ST_PREFIX,
    ST_PREFIX_CHECK,
    ST_EST0,
    ST_CORR,
    ST_DATA0,
    ST_EST1,
    ST_DATA1,
    ST_DATA_DRAIN,
    ST_CLASSIFY,
    ST_STORE,
    ST_PUSH,
    ST_FINISH
  } state_t;

  state_t state;
  logic   idle;
  logic   take_now;
  logic   final_push;
  logic   proc_active;

  // clock gates
  logic   settings_clk;
  logic   record_clk;
  logic   record_enable;

  // either reset clears the core's copy of the settings
  sfa_clock_gate u_settings_gate (
    .clk          (clk),
    .enable       (set_valid || (state == ST_IDLE && take_now)),
    .reset_active (!rst_n || !apb_rst_n),
    .test_enable  (scan_en),
    .gclk         (settings_clk)
  );

  // run, result and record registers load only in the short states between waits
  assign record_enable = !(state inside {ST_IDLE, ST_PILOT, ST_PILOT_DRAIN, ST_SEARCH_WAIT, ST_EST0, ST_CORR,
                                         ST_DATA0, ST_EST1, ST_DATA1, ST_DATA_DRAIN, ST_CLASSIFY})
                         || (state == ST_SEARCH_WAIT && search_done) || (state == ST_CLASSIFY && class_done);

  sfa_clock_gate u_record_gate (
    .clk          (clk),
    .enable       (record_enable),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (record_clk)
  );

  // core copy of the settings
  logic        enable;
  logic        set_joint;
  logic [3:0]  set_pucch;
  logic [3:0]  set_pilot_shift;
  logic [22:0] set_det_threshold;
  logic [7:0]  set_share_threshold;
  logic [15:0] set_split_budget;

  always_ff @(posedge settings_clk) begin
    if (!rst_n || !apb_rst_n) begin
      enable <= 1'b0;
      set_joint <= 1'b0;
      set_pucch <= 4'd0;
      set_pilot_shift <= 4'd10;
      set_det_threshold <= 23'h10000;
      set_share_threshold <= 8'hFD;
      set_split_budget <= 16'h0100;
    end else if (set_valid) begin
      enable <= set_data[0];
      set_joint <= set_data[1];
      set_pucch <= set_data[5:2];
      set_pilot_shift <= set_data[9:6];
      set_det_threshold <= set_data[32:10];
      set_share_threshold <= set_data[40:33];
      set_split_budget <= set_data[56:41];
    end
  end

  assign capture_enable = enable;

  // settings held for the subframe in processing
  logic        joint_mode;
  logic [7:0]  share_threshold;
  logic [15:0] split_budget;

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      joint_mode <= 1'b0;
      pucch_blocks <= 4'd0;
      pilot_shift <= 4'd10;
      det_threshold <= 23'h10000;
      share_threshold <= 8'hFD;
      split_budget <= 16'h0100;
    end else if (state == ST_IDLE && take_now) begin
      joint_mode <= set_joint;
      pucch_blocks <= set_pucch;
      pilot_shift <= set_pilot_shift;
      det_threshold <= set_det_threshold;
      share_threshold <= set_share_threshold;
      split_budget <= set_split_budget;
    end
  end

  // twiddle writes only while disabled and idle
  assign idle = !proc_active && !filling && !idft_busy;
  assign tw_accept = !enable && idle;
  assign tw_addr = tw_data[39:32];
  assign tw_wdata = tw_data[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tw_we <= 1'b0;
    end else begin
      tw_we <= tw_valid && tw_accept;
    end
  end

  // counters
  logic [15:0] subframe_count;
  logic [3:0]  subframe_number;
  logic [15:0] record_count;
  logic [20:0] cycle_count;
  logic [20:0] last_cycles;
  logic        record_pushed;
  logic        subframe_finished;

  assign record_pushed = rec_valid && rec_ready;
  assign subframe_finished = state == ST_PUSH && record_pushed && final_push;

  always_ff @(posedge record_clk) begin
    if (!rst_n) begin
      subframe_count <= 16'd0;
      subframe_number <= 4'd0;
      record_count <= 16'd0;
      last_cycles <= 21'd0;
    end else begin
      if (record_pushed && record_count != 16'hFFFF) begin
        record_count <= record_count + 16'd1;
      end
      if (subframe_finished) begin
        last_cycles <= cycle_count;
        subframe_number <= subframe_number + 4'd1;
        if (subframe_count != 16'hFFFF) begin
          subframe_count <= subframe_count + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 21'd0;
    end else begin
      if (state == ST_IDLE) begin
        cycle_count <= 21'd1;
      end else if (cycle_count != 21'h1FFFFF) begin
        cycle_count <= cycle_count + 21'd1;
      end
    end
  end

  assign status = {!enable && idle, last_cycles, record_count, subframe_count,
                   frame_error_count, overrun_count};

  // run, search and report registers
  logic       searching_prefix;
  logic [1:0] run_kind;
  logic [6:0] block;
  logic [6:0] region_end;
  logic [5:0] size_index;
  logic [5:0] prefix_index;
  logic [5:0] work_index;
  logic [6:0] work_blocks;
  logic       slot;
  logic [5:0] hypothesis;
  logic       two_v;
  logic [5:0] last_hypothesis;
  logic       joint_run;
  logic [3:0] chest_pending;
  logic       command_sent;
  logic [3:0] data_symbol;

  assign two_v = work_index >= 6'd5;
  assign last_hypothesis = two_v ? 6'd59 : 6'd58;
  assign joint_run = joint_mode && run_kind == CLASS_TWO_SLOT;
  assign work_blocks = SIZE_BLOCKS[work_index];
  assign joint = joint_run;
  assign search_two_v = two_v;
  assign cmd_start_block = block;
  assign cmd_size = work_index;
  assign class_size = work_index;

  // results per slot: the current search, and the full-length search of the run
  logic [4:0] found_u [2];
  logic       found_v [2];
  logic [3:0] found_cs [2];
  logic [7:0] found_share [2];
  logic [4:0] main_u [2];
  logic       main_v [2];
  logic [3:0] main_cs [2];
  logic [7:0] main_share [2];
  logic       report_main;
  logic       report_unconfirmed;
  logic [1:0] record_mod;
  logic [7:0] record_evm;

  logic [7:0] found_lower;
  logic [7:0] found_peak;
  logic       found_confirmed;

  assign found_lower = found_share[0] < found_share[1] ? found_share[0] : found_share[1];
  assign found_peak = run_kind == CLASS_TWO_SLOT ? found_lower
      : run_kind == CLASS_SLOT1 ? found_share[1] : found_share[0];
  assign found_confirmed = found_peak >= share_threshold;

  // split budget left in the subframe
  // A prefix search is charged its listed cost when it starts and starts only
  // if the cost fits, because a search under way cannot be cut short.
  logic [15:0] budget_left;
  logic [9:0]  prefix_cost;
  logic        prefix_fits;

  assign prefix_cost = SEARCH_COST[prefix_index];
  assign prefix_fits = {6'd0, prefix_cost} <= budget_left;

  always_ff @(posedge record_clk) begin
    if (!rst_n) begin
      budget_left <= 16'd0;
    end else if (state == ST_TAKE) begin
      budget_left <= split_budget;
    end else if (state == ST_PREFIX && prefix_fits) begin
      budget_left <= budget_left - {6'd0, prefix_cost};
    end
  end

  logic [4:0] report_u [2];
  logic       report_v [2];
  logic [3:0] report_cs [2];
  logic [7:0] report_share [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      report_u[s] = report_main ? main_u[s] : found_u[s];
      report_v[s] = report_main ? main_v[s] : found_v[s];
      report_cs[s] = report_main ? main_cs[s] : found_cs[s];
      report_share[s] = report_main ? main_share[s] : found_share[s];
    end
  end

  // record fields
  logic [7:0]  record_share;
  logic [63:0] new_record;
  logic        single_run;

  assign single_run = run_kind != CLASS_TWO_SLOT;

  always_comb begin
    if (run_kind == CLASS_TWO_SLOT) begin
      record_share = report_share[0] < report_share[1] ? report_share[0] : report_share[1];
    end else if (run_kind == CLASS_SLOT1) begin
      record_share = report_share[1];
    end else begin
      record_share = report_share[0];
    end
  end

  always_comb begin
    new_record = 64'd0;
    new_record[6:0] = block;
    new_record[13:7] = work_blocks;
    new_record[18:14] = report_u[0];
    new_record[19] = report_v[0];
    new_record[23:20] = report_cs[0];
    new_record[28:24] = report_u[1];
    new_record[29] = report_v[1];
    new_record[33:30] = report_cs[1];
    new_record[35:34] = single_run ? 2'd0 : record_mod;
    new_record[43:36] = single_run ? 8'd0 : record_evm;
    new_record[51:44] = record_share;
    new_record[52] = single_run;
    new_record[53] = run_kind == CLASS_SLOT1;
    new_record[54] = report_unconfirmed;
    new_record[55] = joint_run;
    new_record[59:56] = subframe_number;
  end

  // the record waits until the next one shows whether it is the last
  logic        pending_valid;
  logic [63:0] pending_record;

  // idft output events
  logic pilot_drained;
  logic data_drained;

  assign pilot_drained = y_valid && y_last && y_tag[15:14] == 2'b01 && y_tag[13] == slot && y_tag[2];
  assign data_drained = y_valid && y_last && y_tag[15:14] == 2'b10 && y_tag[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chest_pending <= 4'd0;
    end else begin
      chest_pending <= chest_pending + {3'd0, cmd_valid && cmd_ready} - {3'd0, cmd_done};
    end
  end

  assign take_now = enable && full_valid && !release_buffer;

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      take <= 1'b0;
      release_buffer <= 1'b0;
      proc_active <= 1'b0;
      proc_index <= 1'b0;
      det_start <= 1'b0;
      det_active <= 1'b0;
      run_next <= 1'b0;
      cmd_valid <= 1'b0;
      search_start <= 1'b0;
      class_active <= 1'b0;
      class_start <= 1'b0;
      class_finish <= 1'b0;
      rec_valid <= 1'b0;
      pending_valid <= 1'b0;
      final_push <= 1'b0;
      searching_prefix <= 1'b0;
      command_sent <= 1'b0;
    end else begin
      take <= 1'b0;
      release_buffer <= 1'b0;
      det_start <= 1'b0;
      run_next <= 1'b0;
      search_start <= 1'b0;

      // the detector is clocked from a start or a run_next until it offers a
      // run or ends its scan. Both flags may still show the old state in the
      // cycle of the pulse itself.
      if (!det_start && !run_next && (run_valid || det_done)) begin
        det_active <= 1'b0;
      end

      class_start <= 1'b0;
      class_finish <= 1'b0;

      case (state)
        ST_IDLE: begin
          if (take_now) begin
            take <= 1'b1;
            det_start <= 1'b1;
            det_active <= 1'b1;
            proc_active <= 1'b1;
            proc_index <= full_index;
            pending_valid <= 1'b0;
            final_push <= 1'b0;
            state <= ST_TAKE;
          end
        end

        ST_TAKE: begin
          state <= ST_WAIT_RUN;
        end

        ST_WAIT_RUN: begin
          if (run_valid) begin
            run_next <= 1'b1;
            det_active <= 1'b1;
            state <= ST_LOOP;
          end else if (det_done) begin
            state <= ST_FINISH;
          end
        end

        // the rest of the run, from the block after its last record
        ST_LOOP: begin
          state <= block != region_end ? ST_FIND : ST_WAIT_RUN;
        end

        ST_FIND: begin
          if (SIZE_BLOCKS[size_index] <= region_end - block) begin
            searching_prefix <= 1'b0;
            state <= ST_SEARCH_SETUP;
          end
        end

        // hypothesis search of one length
        ST_SEARCH_SETUP: begin
          slot <= run_kind == CLASS_SLOT1;
          hypothesis <= 6'd0;
          cmd_valid <= 1'b1;
          cmd_op <= OP_PILOT;
          cmd_u <= 5'd0;
          cmd_v <= 1'b0;
          cmd_cs <= 4'd0;
          cmd_symbol <= run_kind == CLASS_SLOT1 ? 4'd10 : 4'd3;
          cmd_tag <= {2'b01, run_kind == CLASS_SLOT1, 13'd0};
          state <= ST_PILOT;
        end

        ST_PILOT: begin
          if (cmd_ready) begin
            if (hypothesis != last_hypothesis) begin
              hypothesis <= hypothesis + (two_v ? 6'd1 : 6'd2);
              cmd_u <= 5'((hypothesis + (two_v ? 6'd1 : 6'd2)) >> 1);
              cmd_v <= two_v && !hypothesis[0];
              cmd_tag <= {2'b01, slot, 6'(hypothesis + (two_v ? 6'd1 : 6'd2)), 4'd0,
                          hypothesis + (two_v ? 6'd1 : 6'd2) == last_hypothesis, 2'b00};
            end else if (joint_run && !slot) begin
              // joint mode adds slot 1 onto slot 0's metrics, so its passes follow at once
              slot <= 1'b1;
              hypothesis <= 6'd0;
              cmd_u <= 5'd0;
              cmd_v <= 1'b0;
              cmd_symbol <= 4'd10;
              cmd_tag <= {2'b01, 1'b1, 13'd0};
            end else begin
              cmd_valid <= 1'b0;
              state <= ST_PILOT_DRAIN;
            end
          end
        end

        ST_PILOT_DRAIN: begin
          if (pilot_drained) begin
            search_start <= 1'b1;
            state <= ST_SEARCH_WAIT;
          end
        end

        ST_SEARCH_WAIT: begin
          if (search_done) begin
            if (run_kind == CLASS_TWO_SLOT && !joint_run && !slot) begin
              slot <= 1'b1;
              hypothesis <= 6'd0;
              cmd_valid <= 1'b1;
              cmd_u <= 5'd0;
              cmd_v <= 1'b0;
              cmd_symbol <= 4'd10;
              cmd_tag <= {2'b01, 1'b1, 13'd0};
              state <= ST_PILOT;
            end else begin
              state <= searching_prefix ? ST_PREFIX_CHECK : ST_MAIN_CHECK;
            end
          end
        end

        // confirmation and the split search
        ST_MAIN_CHECK: begin
          if (single_run) begin
            state <= ST_STORE;
          end else if (found_confirmed || size_index == 6'd0) begin
            state <= ST_EST0;
          end else begin
            state <= ST_PREFIX;
          end
        end

        ST_PREFIX: begin
          if (!prefix_fits) begin
            state <= ST_EST0;
          end else begin
            searching_prefix <= 1'b1;
            state <= ST_SEARCH_SETUP;
          end
        end

        ST_PREFIX_CHECK: begin
          if (found_confirmed) begin
            state <= ST_EST0;
          end else if (prefix_index == 6'd0) begin
            state <= ST_EST0;
          end else begin
            state <= ST_PREFIX;
          end
        end

        // estimate, correlation and the twelve data passes
        ST_EST0: begin
          if (!command_sent) begin
            if (chest_pending == 4'd0) begin
              command_sent <= 1'b1;
              cmd_valid <= 1'b1;
              cmd_op <= OP_EST0;
              cmd_u <= report_u[0];
              cmd_v <= report_v[0];
              cmd_cs <= report_cs[0];
              cmd_symbol <= 4'd3;
              cmd_tag <= 16'd0;
            end
          end else begin
            if (cmd_ready) begin
              cmd_valid <= 1'b0;
            end
            if (!cmd_valid && chest_pending == 4'd0) begin
              command_sent <= 1'b0;
              state <= ST_CORR;
            end
          end
        end

        ST_CORR: begin
          if (!command_sent) begin
            command_sent <= 1'b1;
            cmd_valid <= 1'b1;
            cmd_op <= OP_CORR;
            cmd_u <= report_u[1];
            cmd_v <= report_v[1];
            cmd_cs <= report_cs[1];
            cmd_symbol <= 4'd10;
          end else begin
            if (cmd_ready) begin
              cmd_valid <= 1'b0;
            end
            if (!cmd_valid && chest_pending == 4'd0) begin
              command_sent <= 1'b0;
              class_active <= 1'b1;
              class_start <= 1'b1;
              data_symbol <= 4'd0;
              cmd_valid <= 1'b1;
              cmd_op <= OP_DATA;
              cmd_symbol <= 4'd0;
              cmd_tag <= {2'b10, 1'b0, 6'd0, 4'd0, 1'b0, 2'b00};
              state <= ST_DATA0;
            end
          end
        end

        ST_DATA0: begin
          if (cmd_ready) begin
            if (data_symbol == 4'd6) begin
              cmd_valid <= 1'b0;
              state <= ST_EST1;
            end else begin
              data_symbol <= data_symbol == 4'd2 ? 4'd4 : data_symbol + 4'd1;
              cmd_symbol <= data_symbol == 4'd2 ? 4'd4 : data_symbol + 4'd1;
              cmd_tag <= {2'b10, 1'b0, 6'd0, data_symbol == 4'd2 ? 4'd4 : data_symbol + 4'd1, 1'b0, 2'b00};
            end
          end
        end

        ST_EST1: begin
          if (!command_sent) begin
            if (chest_pending == 4'd0) begin
              command_sent <= 1'b1;
              cmd_valid <= 1'b1;
              cmd_op <= OP_EST1;
              cmd_u <= report_u[1];
              cmd_v <= report_v[1];
              cmd_cs <= report_cs[1];
              cmd_symbol <= 4'd10;
              cmd_tag <= 16'd0;
            end
          end else begin
            if (cmd_ready) begin
              cmd_valid <= 1'b0;
            end
            if (!cmd_valid && chest_pending == 4'd0) begin
              command_sent <= 1'b0;
              data_symbol <= 4'd7;
              cmd_valid <= 1'b1;
              cmd_op <= OP_DATA;
              cmd_symbol <= 4'd7;
              cmd_tag <= {2'b10, 1'b1, 6'd0, 4'd7, 1'b0, 2'b00};
              state <= ST_DATA1;
            end
          end
        end

        ST_DATA1: begin
          if (cmd_ready) begin
            if (data_symbol == 4'd13) begin
              cmd_valid <= 1'b0;
              state <= ST_DATA_DRAIN;
            end else begin
              data_symbol <= data_symbol == 4'd9 ? 4'd11 : data_symbol + 4'd1;
              cmd_symbol <= data_symbol == 4'd9 ? 4'd11 : data_symbol + 4'd1;
              cmd_tag <= {2'b10, 1'b1, 6'd0, data_symbol == 4'd9 ? 4'd11 : data_symbol + 4'd1,
                          data_symbol == 4'd12, 2'b00};
            end
          end
        end

        ST_DATA_DRAIN: begin
          if (data_drained) begin
            class_finish <= 1'b1;
            state <= ST_CLASSIFY;
          end
        end

        ST_CLASSIFY: begin
          if (class_done) begin
            class_active <= 1'b0;
            state <= ST_STORE;
          end
        end

        // records
        ST_STORE: begin
          pending_valid <= 1'b1;
          if (pending_valid) begin
            rec_valid <= 1'b1;
            state <= ST_PUSH;
          end else begin
            state <= ST_LOOP;
          end
        end

        ST_FINISH: begin
          rec_valid <= 1'b1;
          pending_valid <= 1'b0;
          final_push <= 1'b1;
          state <= ST_PUSH;
        end

        ST_PUSH: begin
          if (rec_ready) begin
            rec_valid <= 1'b0;
            if (final_push) begin
              release_buffer <= 1'b1;
              proc_active <= 1'b0;
              state <= ST_IDLE;
            end else begin
              state <= ST_LOOP;
            end
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // run, result and record registers, in the states that load them
  always_ff @(posedge record_clk) begin
    if (rst_n) begin
      case (state)
        ST_WAIT_RUN: begin
          if (run_valid) begin
            run_kind <= run_class;
            block <= run_start;
            region_end <= run_start + run_len;
          end
        end

        ST_LOOP: begin
          size_index <= LAST_SIZE;
        end

        ST_FIND: begin
          if (SIZE_BLOCKS[size_index] <= region_end - block) begin
            work_index <= size_index;
          end else begin
            size_index <= size_index - 6'd1;
          end
        end

        ST_SEARCH_SETUP: begin
          for (int s = 0; s < 2; s++) begin
            found_u[s] <= 5'd0;
            found_v[s] <= 1'b0;
            found_cs[s] <= 4'd0;
            found_share[s] <= 8'd0;
          end
        end

        ST_SEARCH_WAIT: begin
          if (search_done) begin
            for (int s = 0; s < 2; s++) begin
              if (joint_run || slot == s[0]) begin
                found_u[s] <= best_u;
                found_v[s] <= best_v;
                found_cs[s] <= best_cs;
                found_share[s] <= best_share;
              end
            end
          end
        end

        ST_MAIN_CHECK: begin
          for (int s = 0; s < 2; s++) begin
            main_u[s] <= found_u[s];
            main_v[s] <= found_v[s];
            main_cs[s] <= found_cs[s];
            main_share[s] <= found_share[s];
          end
          report_main <= 1'b0;
          report_unconfirmed <= !found_confirmed;
          prefix_index <= size_index - 6'd1;
        end

        ST_PREFIX: begin
          if (!prefix_fits) begin
            work_index <= size_index;
            report_main <= 1'b1;
            report_unconfirmed <= 1'b1;
          end else begin
            work_index <= prefix_index;
          end
        end

        ST_PREFIX_CHECK: begin
          prefix_index <= prefix_index - 6'd1;
          if (found_confirmed) begin
            report_main <= 1'b0;
            report_unconfirmed <= 1'b0;
          end else if (prefix_index == 6'd0) begin
            work_index <= size_index;
            report_main <= 1'b1;
            report_unconfirmed <= 1'b1;
          end
        end

        ST_CLASSIFY: begin
          if (class_done) begin
            record_mod <= class_mod;
            record_evm <= class_evm;
          end
        end

        ST_STORE: begin
          block <= block + work_blocks;
          pending_record <= new_record;
          if (pending_valid) begin
            rec_data <= pending_record;
          end
        end

        ST_FINISH: begin
          rec_data <= pending_valid ? pending_record : {4'd0, subframe_number, 56'd0};
          rec_data[60] <= 1'b1;
        end

        default: begin
        end
      endcase
    end
  end

endmodule

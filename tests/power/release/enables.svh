  // enables proposed for the gates, written against the ungated RTL
  logic [1:0] read_recent;
  logic       read_recent_top;

  always @(posedge clk) begin
    read_recent[0] <= (dut.g_buffer[0].u_buffer.bank_read != '0) || (dut.g_buffer[0].u_buffer.bank_read_last != '0);
    read_recent[1] <= (dut.g_buffer[1].u_buffer.bank_read != '0) || (dut.g_buffer[1].u_buffer.bank_read_last != '0);
    read_recent_top <= read_recent[0] || read_recent[1];
  end

  logic core_reset;
  logic apb_reset;
  logic control_waiting;
  int   control_state;

  assign core_reset = !dut.core_rst_n;
  assign apb_reset = !dut.apb_rst_core_n;
  assign control_state = int'(dut.u_control.state);
  assign control_waiting = control_state inside {0, 7, 8, 9, 13, 14, 15, 16, 17, 18, 19};

  always_comb begin
    enables = '0;
    enables[0] = core_reset || dut.cmd_valid || dut.u_chest.front_active || dut.u_chest.s1_valid
                 || dut.u_chest.s2_valid || dut.u_chest.s3_valid || dut.u_chest.s4_valid || dut.u_chest.s5_valid
                 || dut.u_chest.s6_valid || dut.u_chest.s7_valid || dut.u_chest.s8_valid || dut.u_chest.s9_valid
                 || dut.u_chest.out_valid || dut.u_chest.skid_valid || dut.u_seqgen.t5_valid;
    enables[1] = core_reset || dut.u_chest.back_busy;
    enables[2] = core_reset || (dut.u_chest.back_busy && dut.u_chest.op_corr) || dut.u_chest.back_clear;
    enables[3] = core_reset || dut.rec_valid || dut.u_report.rpt_valid || dut.u_report.stored_count != '0;
    enables[4] = core_reset || apb_reset || dut.core_set_valid || (control_state == 0 && dut.u_control.take_now);
    enables[5] = core_reset || !control_waiting || (control_state == 9 && dut.search_done)
                 || (control_state == 19 && dut.class_done);
    enables[6] = core_reset || dut.seq_start || dut.u_seqgen.setup != '0;
    enables[7] = core_reset || dut.seq_start || dut.u_seqgen.setup != '0 || dut.u_seqgen.active
                 || dut.u_seqgen.t1_valid || dut.u_seqgen.t2_valid || dut.u_seqgen.t3_valid || dut.u_seqgen.t4_valid
                 || dut.u_seqgen.t5_valid || dut.lk_req;
    enables[8] = core_reset || dut.search_start || dut.u_metric.search_state != '0 || dut.search_done;
    enables[9] = core_reset || dut.y_valid || dut.u_metric.in_valid || dut.u_metric.product_valid
                 || dut.u_metric.square_valid || dut.u_metric.read_valid;
    enables[10] = core_reset || dut.x_valid || dut.u_idft.u_load.active;
    enables[11] = core_reset || dut.u_idft.drain_start || dut.u_idft.u_drain.active || dut.y_valid;
    enables[12] = core_reset || dut.u_idft.transform_start || dut.u_idft.u_dispatch.active || dut.u_idft.u_dispatch.fired
                  || dut.u_idft.u_dispatch.group_valid || dut.u_idft.u_dispatch.done || dut.u_idft.u_dispatch.set_valid
                  || dut.u_idft.u_dispatch.set_age != 3'd7 || dut.tw_we || dut.u_idft.u_twiddle.write_q
                  || dut.core_tw_valid;
    enables[13] = core_reset || dut.u_capture.beat_valid;
    enables[14] = core_reset || read_recent[0];
    enables[15] = core_reset || read_recent[1];
    enables[16] = core_reset || read_recent_top;
    enables[17] = core_reset || (!dut.u_chest.skid_valid && (dut.cmd_valid || dut.u_chest.front_active
                  || dut.u_chest.s1_valid || dut.u_chest.s2_valid || dut.u_chest.s3_valid || dut.u_chest.s4_valid
                  || dut.u_chest.s5_valid || dut.u_chest.s6_valid || dut.u_chest.s7_valid || dut.u_chest.s8_valid
                  || dut.u_chest.s9_valid || dut.u_seqgen.t5_valid));
    enables[18] = core_reset || dut.cmd_valid || dut.u_chest.front_active || dut.u_chest.s9_valid
                  || dut.u_chest.out_valid || dut.u_chest.skid_valid;
  end

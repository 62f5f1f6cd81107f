module sfa_capture (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         enable,

  input  logic         re_valid,
  input  logic [9:0]   re_i,
  input  logic [9:0]   re_q,
  input  logic         re_symbol_start,
  input  logic         re_subframe_start,

  output logic [1:0]   buf_wr_en,
  output logic [10:0]  buf_wr_addr,
  output logic [239:0] buf_wr_data,

  output logic         full_valid,
  output logic         full_index,
  input  logic         take,
  input  logic         release_valid,
  input  logic         release_index,
  output logic         filling,

  output logic [15:0]  overrun_count,
  output logic [15:0]  frame_error_count
);

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_FILLING,
    BUFFER_FULL,
    BUFFER_PROCESSING
  } buffer_state_t;

  typedef enum logic [1:0] {
    CAPTURE_IDLE,
    CAPTURE_FILLING,
    CAPTURE_COMPLETE
  } capture_mode_t;

  // pin registers, without reset so that nothing sits between port and flop
  logic       beat_valid;
  logic [9:0] beat_i;
  logic [9:0] beat_q;
  logic       beat_symbol_start;
  logic       beat_subframe_start;

  always_ff @(posedge clk) begin
    beat_valid <= re_valid;
    beat_i <= re_i;
    beat_q <= re_q;
    beat_symbol_start <= re_symbol_start;
    beat_subframe_start <= re_subframe_start;
  end

  // beat decode
  buffer_state_t buffer_state [2];
  capture_mode_t mode;
  logic          fill_index;
  logic [3:0]    position;
  logic [6:0]    block;
  logic [3:0]    symbol;
  logic [10:0]   word_address;
  logic          oldest_full;

  logic start_beat;
  logic element_beat;
  logic expected_symbol_start;
  logic misaligned;
  logic accepted;
  logic last_element;
  logic block_done;
  logic free_0;
  logic free_1;
  logic restart;
  logic take_0;
  logic take_1;
  logic start_0;
  logic start_1;
  logic overrun;

  assign start_beat = enable && beat_valid && beat_subframe_start;
  assign element_beat = enable && beat_valid && !beat_subframe_start;

  assign expected_symbol_start = (position == 4'd0) && (block == 7'd0);
  assign misaligned = element_beat && (mode == CAPTURE_FILLING) && (beat_symbol_start != expected_symbol_start);
  assign accepted = element_beat && (mode == CAPTURE_FILLING) && !misaligned;
  assign last_element = (symbol == 4'd13) && (block == 7'd99) && (position == 4'd11);
  assign block_done = accepted && (position == 4'd11);

  // a buffer released in this cycle already counts as free for a start
  assign free_0 = (buffer_state[0] == BUFFER_FREE) || (release_valid && !release_index);
  assign free_1 = (buffer_state[1] == BUFFER_FREE) || (release_valid && release_index);
  assign restart = start_beat && (mode == CAPTURE_FILLING);
  assign start_0 = start_beat && !restart && free_0;
  assign start_1 = start_beat && !restart && !free_0 && free_1;
  assign overrun = start_beat && !restart && !free_0 && !free_1;

  assign take_0 = take && full_valid && !full_index;
  assign take_1 = take && full_valid && full_index;

  // capture mode and element position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= CAPTURE_IDLE;
      fill_index <= 1'b0;
      position <= 4'd0;
      block <= 7'd0;
      symbol <= 4'd0;
      word_address <= 11'd0;
    end else if (!enable) begin
      mode <= CAPTURE_IDLE;
    end else if (start_beat) begin
      position <= 4'd1;
      block <= 7'd0;
      symbol <= 4'd0;
      word_address <= 11'd0;
      if (start_0) begin
        fill_index <= 1'b0;
      end else if (start_1) begin
        fill_index <= 1'b1;
      end
      if (overrun) begin
        mode <= CAPTURE_IDLE;
      end else begin
        mode <= CAPTURE_FILLING;
      end
    end else if (element_beat) begin
      if (misaligned || mode == CAPTURE_COMPLETE) begin
        mode <= CAPTURE_IDLE;
      end else if (accepted && last_element) begin
        mode <= CAPTURE_COMPLETE;
      end
      if (accepted) begin
        if (position == 4'd11) begin
          position <= 4'd0;
          word_address <= word_address + 11'd1;
          if (block == 7'd99) begin
            block <= 7'd0;
            symbol <= symbol + 4'd1;
          end else begin
            block <= block + 7'd1;
          end
        end else begin
          position <= position + 4'd1;
        end
      end
    end
  end

  // buffer states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
      oldest_full <= 1'b0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (index == 0 ? take_0 : take_1) begin
          buffer_state[index] <= BUFFER_PROCESSING;
        end else if (index == 0 ? start_0 : start_1) begin
          buffer_state[index] <= BUFFER_FILLING;
        end else if (release_valid && release_index == 1'(index)) begin
          buffer_state[index] <= BUFFER_FREE;
        end else if (!enable) begin
          if (buffer_state[index] != BUFFER_PROCESSING) begin
            buffer_state[index] <= BUFFER_FREE;
          end
        end else if (fill_index == 1'(index) && mode == CAPTURE_FILLING) begin
          if (misaligned) begin
            buffer_state[index] <= BUFFER_FREE;
          end else if (accepted && last_element) begin
            buffer_state[index] <= BUFFER_FULL;
          end
        end
      end
      if (accepted && last_element) begin
        oldest_full <= (buffer_state[!fill_index] == BUFFER_FULL) ? !fill_index : fill_index;
      end
    end
  end

  assign full_valid = (buffer_state[0] == BUFFER_FULL) || (buffer_state[1] == BUFFER_FULL);
  assign full_index = (buffer_state[0] == BUFFER_FULL && buffer_state[1] == BUFFER_FULL) ? oldest_full : (buffer_state[1] == BUFFER_FULL);
  assign filling = (mode == CAPTURE_FILLING);

  // word, address and error counters move only on a beat
  logic beat_clk;

  sfa_clock_gate u_beat_gate (
    .clk          (clk),
    .enable       (beat_valid),
    .reset_active (!rst_n),
    .test_enable  (scan_en),
    .gclk         (beat_clk)
  );

  // each element enters at the top, so after twelve the first one sits in bits 19:0
  always_ff @(posedge beat_clk) begin
    if (accepted || (start_beat && !overrun)) begin
      buf_wr_data <= {beat_q, beat_i, buf_wr_data[239:20]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_wr_en <= 2'b00;
    end else begin
      buf_wr_en[0] <= block_done && !fill_index;
      buf_wr_en[1] <= block_done && fill_index;
    end
  end

  always_ff @(posedge beat_clk) begin
    if (block_done) begin
      buf_wr_addr <= word_address;
    end
  end

  // error counters saturate at full scale
  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      overrun_count <= 16'd0;
      frame_error_count <= 16'd0;
    end else begin
      if (overrun && overrun_count != 16'hffff) begin
        overrun_count <= overrun_count + 16'd1;
      end
      if ((restart || misaligned || (element_beat && mode == CAPTURE_COMPLETE)) && frame_error_count != 16'hffff) begin
        frame_error_count <= frame_error_count + 16'd1;
      end
    end
  end

endmodule

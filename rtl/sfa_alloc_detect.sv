module sfa_alloc_detect
  import sfa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [22:0]  det_threshold,
  input  logic [3:0]   pucch_blocks,

  output logic         rd_en,
  output logic [10:0]  rd_addr,
  input  logic [239:0] rd_data,

  output logic         run_valid,
  output logic [6:0]   run_start,
  output logic [6:0]   run_len,
  output logic [1:0]   run_class,
  input  logic         run_next,
  output logic         done
);

  localparam logic [10:0] SLOT0_BASE = 11'd300;
  localparam logic [10:0] SLOT1_BASE = 11'd1000;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_FILL,
    WALK_SCAN,
    WALK_OFFER,
    WALK_DONE
  } walk_state_t;

  walk_state_t walk_state;

  // reads, one word every three cycles
  logic       reading;
  logic [1:0] read_phase;
  logic [6:0] read_block;
  logic       read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_phase <= 2'd0;
      read_block <= 7'd0;
      read_slot <= 1'b0;
      rd_en <= 1'b0;
    end else begin
      rd_en <= !start && reading && read_phase == 2'd0;
      if (start) begin
        reading <= 1'b1;
        read_phase <= 2'd0;
        read_block <= 7'd0;
        read_slot <= 1'b0;
      end else if (reading) begin
        read_phase <= read_phase == 2'd2 ? 2'd0 : read_phase + 2'd1;
        if (read_phase == 2'd2) begin
          read_slot <= !read_slot;
          if (read_slot) begin
            read_block <= read_block + 7'd1;
            if (read_block == 7'd99) begin
              reading <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reading && read_phase == 2'd0) begin
      rd_addr <= (read_slot ? SLOT1_BASE : SLOT0_BASE) + {4'd0, read_block};
    end
  end

  // returning words, split into three chunks of four elements
  logic [2:0]   read_delay;
  logic         word_arrives;
  logic [1:0]   chunk_phase;
  logic [159:0] word_rest;
  logic [79:0]  chunk;
  logic         chunk_valid;
  logic         chunk_last;

  assign word_arrives = read_delay[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delay <= 3'd0;
      chunk_phase <= 2'd0;
    end else begin
      read_delay <= start ? 3'd0 : {read_delay[1:0], rd_en};
      if (start) begin
        chunk_phase <= 2'd0;
      end else if (word_arrives) begin
        chunk_phase <= 2'd1;
      end else if (chunk_phase == 2'd1) begin
        chunk_phase <= 2'd2;
      end else begin
        chunk_phase <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_arrives) begin
      word_rest <= rd_data[239:80];
    end else begin
      word_rest[79:0] <= word_rest[159:80];
    end
  end

  assign chunk = word_arrives ? rd_data[79:0] : word_rest[79:0];
  assign chunk_valid = word_arrives || chunk_phase != 2'd0;
  assign chunk_last = chunk_phase == 2'd2;

  // squares of the eight components of a chunk
  logic [18:0] square [8];
  logic        square_valid;
  logic        square_first;
  logic        square_last;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      square[i] <= 19'($signed(chunk[10*i +: 10]) * $signed(chunk[10*i +: 10]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last <= 1'b0;
    end else begin
      square_valid <= chunk_valid && !start;
      square_first <= word_arrives;
      square_last <= chunk_last;
    end
  end

  // energies of the block's first and last elements, either side of a boundary
  logic [19:0] first_element;
  logic [19:0] last_element;

  always_ff @(posedge clk) begin
    if (square_valid && square_first) begin
      first_element <= 20'(square[0]) + 20'(square[1]);
    end
    if (square_valid && square_last) begin
      last_element <= 20'(square[6]) + 20'(square[7]);
    end
  end

  // twelve-element block energy
  logic [21:0] chunk_sum;
  logic [22:0] energy;
  logic        energy_valid;

  always_comb begin
    chunk_sum = '0;
    for (int i = 0; i < 8; i++) begin
      chunk_sum = chunk_sum + 22'(square[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid) begin
      energy <= (square_first ? 23'd0 : energy) + 23'(chunk_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
    end else begin
      energy_valid <= square_valid && square_last && !start;
    end
  end

  // on and level-step flags, slot 0 then slot 1 of each block
  logic        result_slot;
  logic [6:0]  result_block;
  logic [22:0] previous_energy [2];
  logic [19:0] previous_last [2];
  logic [19:0] edge_difference;
  logic [25:0] edge_scaled;
  logic [23:0] energy_pair;
  logic        in_band;
  logic        block_on;
  logic        ratio_step;
  logic        edge_step;
  logic        level_step;
  logic        slot0_on;
  logic        slot0_step;
  logic [99:0] on0_flags;
  logic [99:0] on1_flags;
  logic [99:0] step0_flags;
  logic [99:0] step1_flags;
  logic        flags_complete;

  assign in_band = result_block >= {3'd0, pucch_blocks} && result_block < 7'd100 - {3'd0, pucch_blocks};
  assign block_on = energy > det_threshold && in_band;
  assign ratio_step = {1'b0, energy} > {previous_energy[result_slot], 1'b0}
      || {1'b0, previous_energy[result_slot]} > {energy, 1'b0};

  // A pilot has constant modulus, so inside one allocation the elements either
  // side of a boundary differ only by the channel's slope. The jump is scaled
  // while the block's last chunk is summed, a cycle ahead of the energy.
  assign edge_difference = first_element > previous_last[result_slot]
      ? first_element - previous_last[result_slot] : previous_last[result_slot] - first_element;
  assign energy_pair = {1'b0, energy} + {1'b0, previous_energy[result_slot]};
  assign edge_step = edge_scaled > {2'b00, energy_pair};
  assign level_step = result_block != 7'd0 && ratio_step && edge_step;

  always_ff @(posedge clk) begin
    if (square_valid && square_last) begin
      edge_scaled <= {1'b0, edge_difference, 5'd0} + {2'b00, edge_difference, 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_slot <= 1'b0;
      result_block <= 7'd0;
      flags_complete <= 1'b0;
    end else if (start) begin
      result_slot <= 1'b0;
      result_block <= 7'd0;
      flags_complete <= 1'b0;
    end else begin
      flags_complete <= energy_valid && result_slot && result_block == 7'd99;
      if (energy_valid) begin
        result_slot <= !result_slot;
        if (result_slot) begin
          result_block <= result_block + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (energy_valid) begin
      previous_energy[result_slot] <= energy;
      previous_last[result_slot] <= last_element;
      if (!result_slot) begin
        slot0_on <= block_on;
        slot0_step <= level_step;
      end
    end
  end

  // flags enter at block 99 and leave at block 0, so filling and walking
  // shift the same way
  logic walk_advance;
  logic flags_shift_in;

  assign flags_shift_in = energy_valid && result_slot;

  always_ff @(posedge clk) begin
    if (flags_shift_in) begin
      on0_flags <= {slot0_on, on0_flags[99:1]};
      on1_flags <= {block_on, on1_flags[99:1]};
      step0_flags <= {slot0_step, step0_flags[99:1]};
      step1_flags <= {level_step, step1_flags[99:1]};
    end else if (walk_advance) begin
      on0_flags <= {1'b0, on0_flags[99:1]};
      on1_flags <= {1'b0, on1_flags[99:1]};
      step0_flags <= {1'b0, step0_flags[99:1]};
      step1_flags <= {1'b0, step1_flags[99:1]};
    end
  end

  // run walker
  logic [6:0] walk_block;
  logic       in_segment;
  logic [1:0] segment_class;
  logic [6:0] segment_start;
  logic [6:0] segment_length;
  logic [1:0] block_class;
  logic       segment_cut;

  // class as {on in slot 0, on in slot 1}
  assign block_class = {on0_flags[0], on1_flags[0]};
  assign segment_cut = block_class != segment_class
      || (segment_class[1] && step0_flags[0])
      || (segment_class[0] && step1_flags[0]);
  assign walk_advance = walk_state == WALK_SCAN && walk_block != 7'd100
      && (in_segment ? !segment_cut : 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      in_segment <= 1'b0;
      run_valid <= 1'b0;
    end else if (start) begin
      walk_state <= WALK_FILL;
      in_segment <= 1'b0;
      run_valid <= 1'b0;
    end else begin
      case (walk_state)
        WALK_FILL: begin
          walk_block <= 7'd0;
          if (flags_complete) begin
            walk_state <= WALK_SCAN;
          end
        end

        WALK_SCAN: begin
          if (in_segment) begin
            if (walk_block == 7'd100 || segment_cut) begin
              run_start <= segment_start;
              run_len <= segment_length;
              run_class <= segment_class == 2'b11 ? 2'd0 : segment_class == 2'b10 ? 2'd1 : 2'd2;
              run_valid <= 1'b1;
              walk_state <= WALK_OFFER;
            end else begin
              segment_length <= segment_length + 7'd1;
              walk_block <= walk_block + 7'd1;
            end
          end else if (walk_block == 7'd100) begin
            walk_state <= WALK_DONE;
          end else begin
            if (block_class != 2'b00) begin
              in_segment <= 1'b1;
              segment_class <= block_class;
              segment_start <= walk_block;
              segment_length <= 7'd1;
            end
            walk_block <= walk_block + 7'd1;
          end
        end

        WALK_OFFER: begin
          if (run_next) begin
            run_valid <= 1'b0;
            in_segment <= 1'b0;
            walk_state <= WALK_SCAN;
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign done = walk_state == WALK_DONE;

endmodule

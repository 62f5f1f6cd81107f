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

  // element energies of a chunk
  logic [19:0] element_energy [4];
  logic        element_valid;
  logic        element_first;
  logic        element_last;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      element_energy[i] <= 20'($signed(chunk[20*i +: 10]) * $signed(chunk[20*i +: 10]))
          + 20'($signed(chunk[20*i+10 +: 10]) * $signed(chunk[20*i+10 +: 10]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_valid <= 1'b0;
      element_first <= 1'b0;
      element_last <= 1'b0;
    end else begin
      element_valid <= chunk_valid && !start;
      element_first <= word_arrives;
      element_last <= chunk_last;
    end
  end

  // slot of the word in the element stage
  logic word_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      word_slot <= 1'b0;
    end else if (element_valid && element_last) begin
      word_slot <= !word_slot;
    end
  end

  // first element of the block, last element of the latest chunk
  logic [19:0] first_element;
  logic [19:0] last_element;

  always_ff @(posedge clk) begin
    if (element_valid && element_first) begin
      first_element <= element_energy[0];
    end
    if (element_valid) begin
      last_element <= element_energy[3];
    end
  end

  // twelve-element block energy
  logic [21:0] chunk_sum;
  logic [22:0] energy;
  logic        energy_valid;

  always_comb begin
    chunk_sum = '0;
    for (int i = 0; i < 4; i++) begin
      chunk_sum = chunk_sum + 22'(element_energy[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (element_valid) begin
      energy <= (element_first ? 23'd0 : energy) + 23'(chunk_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
    end else begin
      energy_valid <= element_valid && element_last && !start;
    end
  end

  // neighbour differences inside the block, own and with the previous block
  // of the same slot
  logic [19:0] neighbour_difference [4];
  logic [21:0] chunk_roughness;
  logic [22:0] roughness;
  logic [23:0] roughness_pair;
  logic [22:0] previous_roughness [2];

  always_comb begin
    neighbour_difference[0] = element_first ? 20'd0 : element_energy[0] > last_element
        ? element_energy[0] - last_element : last_element - element_energy[0];
    for (int i = 1; i < 4; i++) begin
      neighbour_difference[i] = element_energy[i] > element_energy[i-1]
          ? element_energy[i] - element_energy[i-1] : element_energy[i-1] - element_energy[i];
    end
    chunk_roughness = '0;
    for (int i = 0; i < 4; i++) begin
      chunk_roughness = chunk_roughness + 22'(neighbour_difference[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (element_valid) begin
      roughness <= (element_first ? 23'd0 : roughness) + 23'(chunk_roughness);
      roughness_pair <= (element_first ? {1'b0, previous_roughness[word_slot]} : roughness_pair)
          + 24'(chunk_roughness);
    end
  end

  // on and level-step flags, slot 0 then slot 1 of each block
  logic        result_slot;
  logic [6:0]  result_block;
  logic [22:0] previous_energy [2];
  logic [19:0] previous_last [2];
  logic [19:0] edge_difference;
  logic [25:0] edge_scaled;
  logic [25:0] jump_scaled;
  logic [23:0] energy_pair;
  logic [27:0] roughness_scaled;
  logic        in_band;
  logic        block_on;
  logic        ratio_step;
  logic        edge_step;
  logic        roughness_step;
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
  // side of a boundary differ only by the channel's slope and the noise. The
  // jump must clear half the mean element energy and five times the mean
  // neighbour difference of the two blocks. Both are scaled while the block's
  // last chunk is summed, a cycle ahead of the energy.
  assign edge_difference = first_element > previous_last[result_slot]
      ? first_element - previous_last[result_slot] : previous_last[result_slot] - first_element;
  assign energy_pair = {1'b0, energy} + {1'b0, previous_energy[result_slot]};
  assign edge_step = edge_scaled > {2'b00, energy_pair};

  // 66 j > 15 p is 22 j > 5 p times three, so each side takes one adder
  assign roughness_scaled = {roughness_pair, 4'd0} - {4'd0, roughness_pair};
  assign roughness_step = {2'b00, jump_scaled} > roughness_scaled;
  assign level_step = result_block != 7'd0 && ratio_step && edge_step && roughness_step;

  always_ff @(posedge clk) begin
    if (element_valid && element_last) begin
      edge_scaled <= {1'b0, edge_difference, 5'd0} + {2'b00, edge_difference, 4'd0};
      jump_scaled <= {edge_difference, 6'd0} + {5'd0, edge_difference, 1'b0};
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
      previous_roughness[result_slot] <= roughness;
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

module sfa_idft_perm #(
  parameter int LANES = 2
) (
  // read request of a butterfly group
  input  logic                          request_valid,
  input  logic [2:0]                    request_lanes,
  input  logic                          request_first_stage,
  input  logic [2:0]                    request_radix,
  input  logic [6:0]                    request_row,
  input  logic [2:0]                    request_bank,
  input  logic [6:0]                    request_row_step,
  output logic [5:0]                    request_use,
  output logic [5:0][6:0]               request_rows,
  // read data into the lanes
  input  logic [5:0][63:0]              read_words,
  input  logic                          read_first_stage,
  input  logic [2:0]                    read_bank,
  input  logic                          read_half,
  output logic [LANES-1:0][4:0][15:0]   lane_i,
  output logic [LANES-1:0][4:0][15:0]   lane_q,
  // lane results back to the banks
  input  logic [LANES-1:0][4:0][15:0]   result_i,
  input  logic [LANES-1:0][4:0][15:0]   result_q,
  input  logic                          write_valid,
  input  logic [2:0]                    write_lanes,
  input  logic                          write_first_stage,
  input  logic [2:0]                    write_radix,
  input  logic [6:0]                    write_row,
  input  logic [2:0]                    write_bank,
  input  logic [6:0]                    write_row_step,
  input  logic                          write_half,
  output logic [5:0]                    write_use,
  output logic [5:0][6:0]               write_rows,
  output logic [5:0][63:0]              write_words,
  output logic [5:0][1:0]               write_halves
);

  // Rotated word i is bank (base + i) mod 6.  Most stages put point m of every
  // lane in word m, lane l in half l.  The first radix-4 stage puts point m of
  // lane l in word l + 3 (m / 2), half m mod 2.

  function automatic logic [2:0] bank_of(logic [2:0] base, logic [2:0] offset);
    logic [3:0] sum;
    sum = 4'(base) + 4'(offset);
    return (sum >= 4'd6) ? 3'(sum - 4'd6) : sum[2:0];
  endfunction

  function automatic logic [6:0] row_of(logic [6:0] base, logic [6:0] step, logic [2:0] point);
    return base + 7'(point) * step;
  endfunction

  function automatic logic word_used(logic first_stage, logic [2:0] radix, logic [2:0] lanes, int word);
    if (first_stage) begin
      return lanes[word % 3];
    end
    return word < int'(radix);
  endfunction

  // read addresses
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      request_use[k] = 1'b0;
      request_rows[k] = request_row;
      for (int w = 0; w < 6; w++) begin
        if (bank_of(request_bank, 3'(w)) == 3'(k)) begin
          request_use[k] = request_valid && word_used(request_first_stage, request_radix, request_lanes, w);
          request_rows[k] = request_first_stage ? request_row : row_of(request_row, request_row_step, 3'(w));
        end
      end
    end
  end

  // read data, the six banks padded to eight for the 3-bit bank number
  logic [7:0][63:0] bank_words;
  logic [5:0][63:0] rotated;

  assign bank_words = {128'd0, read_words};

  always_comb begin
    for (int w = 0; w < 6; w++) begin
      rotated[w] = bank_words[bank_of(read_bank, 3'(w))];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < 5; m++) begin
        logic [31:0] point;
        if (read_first_stage) begin
          point = rotated[(l + 3 * (m / 2)) % 6][32 * (m % 2) +: 32];
        end else if (LANES == 1) begin
          point = read_half ? rotated[m][63:32] : rotated[m][31:0];
        end else begin
          point = rotated[m][32 * (l % 2) +: 32];
        end
        lane_i[l][m] = point[15:0];
        lane_q[l][m] = point[31:16];
      end
    end
  end

  // write data, built in rotated order and then turned back to banks
  logic [5:0][63:0] rotated_words;
  logic [5:0][1:0]  rotated_halves;
  logic [5:0]       rotated_use;

  always_comb begin
    for (int w = 0; w < 6; w++) begin
      rotated_words[w] = '0;
      rotated_halves[w] = 2'b00;
      rotated_use[w] = write_valid && word_used(write_first_stage, write_radix, write_lanes, w);
      if (write_first_stage) begin
        for (int h = 0; h < 2; h++) begin
          rotated_words[w][32 * h +: 32] = {result_q[w % 3 % LANES][2 * (w / 3) + h],
                                            result_i[w % 3 % LANES][2 * (w / 3) + h]};
        end
        rotated_halves[w] = 2'b11;
      end else if (w < 5) begin
        if (LANES == 1) begin
          rotated_words[w] = {2{result_q[0][w], result_i[0][w]}};
          rotated_halves[w] = write_half ? 2'b10 : 2'b01;
        end else begin
          for (int h = 0; h < 2; h++) begin
            rotated_words[w][32 * h +: 32] = {result_q[h % LANES][w], result_i[h % LANES][w]};
          end
          rotated_halves[w] = write_lanes[1:0];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      write_use[k] = 1'b0;
      write_rows[k] = write_row;
      write_words[k] = '0;
      write_halves[k] = 2'b00;
      for (int w = 0; w < 6; w++) begin
        if (bank_of(write_bank, 3'(w)) == 3'(k)) begin
          write_use[k] = rotated_use[w];
          write_rows[k] = write_first_stage ? write_row : row_of(write_row, write_row_step, 3'(w));
          write_words[k] = rotated_words[w];
          write_halves[k] = rotated_halves[w];
        end
      end
    end
  end

endmodule

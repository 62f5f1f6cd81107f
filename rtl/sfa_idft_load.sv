module sfa_idft_load (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        x_valid,
  output logic        x_ready,
  input  logic [15:0] x_i,
  input  logic [15:0] x_q,
  input  logic        x_last,
  input  logic [5:0]  x_size,
  input  logic [15:0] x_tag,
  output logic        pass_waiting,
  output logic [5:0]  pass_size,
  output logic [15:0] pass_tag,
  input  logic        claim,
  input  logic        claim_slot,
  output logic        write_valid,
  output logic [2:0]  write_bank,
  output logic [6:0]  write_row,
  output logic        write_half,
  output logic [31:0] write_data,
  output logic        write_last,
  input  logic        write_grant,
  output logic        active
);

  // input queue of two entries, so that x_ready comes straight from a register
  typedef struct packed {
    logic [15:0] i;
    logic [15:0] q;
    logic        last;
    logic [5:0]  size;
    logic [15:0] tag;
  } point_t;

  point_t queue [2];
  logic [1:0] queue_count;
  logic       queue_read;
  logic       push;
  logic       pop;
  point_t     head;

  assign push = x_valid && x_ready;
  assign head = queue[queue_read];

  logic [1:0] count_next;
  logic       write_pointer;

  assign count_next = queue_count + 2'(push) - 2'(pop);
  assign write_pointer = queue_read ^ queue_count[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_read <= 1'b0;
      x_ready <= 1'b0;
    end else begin
      queue_count <= count_next;
      if (pop) begin
        queue_read <= !queue_read;
      end
      x_ready <= (count_next < 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= '{i: x_i, q: x_q, last: x_last, size: x_size, tag: x_tag};
    end
  end

  // pass start
  logic loading;
  logic slot;

  assign pass_waiting = !loading && (queue_count != 2'd0);
  assign pass_size = head.size;
  assign pass_tag = head.tag;

  logic [3:0]  e1;
  logic [2:0]  e2;
  logic [35:0] radices;
  logic [35:0] steps;
  // the size table serves load, transform and drain, and each uses part of it
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0]  e3;
  logic [10:0] total;
  // verilator lint_on UNUSEDSIGNAL
  logic [5:0]  size_held;

  sfa_idft_size u_size (
    .size    (size_held),
    .e1      (e1),
    .e2      (e2),
    .e3      (e3),
    .total   (total),
    .radices (radices),
    .steps   (steps)
  );

  // natural position of point n, as digits, advanced by the step each point
  logic [35:0] position;
  logic [35:0] position_next;

  function automatic logic [3:0] digit_add(logic [2:0] a, logic [2:0] b, logic carry, logic [2:0] radix);
    logic [3:0] sum;
    sum = 4'(a) + 4'(b) + 4'(carry);
    if (sum >= 4'(radix)) begin
      return {1'b1, 3'(sum - 4'(radix))};
    end
    return {1'b0, sum[2:0]};
  endfunction

  always_comb begin
    logic [3:0] result;
    logic       carry;
    logic [1:0] first_sum;

    position_next = position;

    carry = 1'b0;
    for (int k = 4; k >= 2; k--) begin
      result = digit_add(position[3*k +: 3], steps[3*k +: 3], carry, radices[3*k +: 3]);
      position_next[3*k +: 3] = result[2:0];
      carry = result[3];
    end
    first_sum = {position[3], position[0]} + {steps[3], steps[0]} + 2'(carry);
    position_next[2:0] = {2'd0, first_sum[0]};
    position_next[5:3] = {2'd0, first_sum[1]};

    carry = 1'b0;
    for (int k = 9; k >= 5; k--) begin
      result = digit_add(position[3*k +: 3], steps[3*k +: 3], carry, radices[3*k +: 3]);
      position_next[3*k +: 3] = result[2:0];
      carry = result[3];
    end

    carry = 1'b0;
    for (int k = 11; k >= 10; k--) begin
      result = digit_add(position[3*k +: 3], steps[3*k +: 3], carry, radices[3*k +: 3]);
      position_next[3*k +: 3] = result[2:0];
      carry = result[3];
    end
  end

  logic [2:0] bank;
  logic [6:0] row;
  logic       half;

  sfa_idft_address u_address (
    .digits (position),
    .e1     (e1),
    .e2     (e2),
    .slot   (slot),
    .bank   (bank),
    .row    (row),
    .half   (half)
  );

  // write candidate
  assign pop = loading && (queue_count != 2'd0) && (!write_valid || write_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      slot <= 1'b0;
      size_held <= 6'd0;
      position <= '0;
      write_valid <= 1'b0;
    end else begin
      if (claim) begin
        loading <= 1'b1;
        slot <= claim_slot;
        size_held <= head.size;
        position <= '0;
      end else if (pop) begin
        position <= position_next;
        if (head.last) begin
          loading <= 1'b0;
        end
      end
      if (pop) begin
        write_valid <= 1'b1;
      end else if (write_grant) begin
        write_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      write_bank <= bank;
      write_row <= row;
      write_half <= half;
      write_data <= {head.q, head.i};
      write_last <= head.last;
    end
  end

  assign active = loading || write_valid || (queue_count != 2'd0);

endmodule

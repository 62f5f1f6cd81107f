module sfa_cdc_handshake #(
  parameter int WIDTH = 8,
  parameter int RWIDTH = 1
) (
  input  logic              src_clk,
  input  logic              src_rst_n,
  input  logic              src_valid,
  output logic              src_ready,
  input  logic [WIDTH-1:0]  src_data,
  output logic              src_done,
  output logic [RWIDTH-1:0] src_resp,

  input  logic              dst_clk,
  input  logic              dst_rst_n,
  output logic              dst_valid,
  output logic [WIDTH-1:0]  dst_data,
  input  logic [RWIDTH-1:0] dst_resp
);

  logic              src_request;
  logic [WIDTH-1:0]  src_payload;
  logic              ack_seen;
  logic              request_seen;
  logic              dst_ack;
  logic [RWIDTH-1:0] dst_response;
  logic              dst_capture;

  // source side
  assign src_ready = src_rst_n && !src_request && !ack_seen;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_request <= 1'b0;
      src_done <= 1'b0;
    end else begin
      src_done <= src_request && ack_seen;
      if (src_valid && src_ready) begin
        src_request <= 1'b1;
      end else if (ack_seen) begin
        src_request <= 1'b0;
      end
    end
  end

  // payload and response are held from request to acknowledge, so they cross without synchronizers
  always_ff @(posedge src_clk) begin
    if (src_valid && src_ready) begin
      src_payload <= src_data;
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_request && ack_seen) begin
      src_resp <= dst_response;
    end
  end

  sfa_sync u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (dst_ack),
    .q     (ack_seen)
  );

  // destination side
  sfa_sync u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_request),
    .q     (request_seen)
  );

  assign dst_capture = request_seen && !dst_ack && !dst_valid;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_valid <= 1'b0;
      dst_ack <= 1'b0;
    end else begin
      dst_valid <= dst_capture;
      if (dst_valid) begin
        dst_ack <= 1'b1;
      end else if (!request_seen) begin
        dst_ack <= 1'b0;
      end
    end
  end

  // no reset, so the last word stays readable across a reset of either side
  always_ff @(posedge dst_clk) begin
    if (dst_capture) begin
      dst_data <= src_payload;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_valid) begin
      dst_response <= dst_resp;
    end
  end

endmodule

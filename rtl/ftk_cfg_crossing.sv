// Held-data crossing with a four-phase request and acknowledge.
module ftk_cfg_crossing #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_load,     // send src_data when idle
  input  logic [WIDTH-1:0] src_data,
  output logic             src_take,     // src_data taken this cycle
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  // SOURCE SIDE
  logic             src_req;
  logic [WIDTH-1:0] src_hold;
  logic             src_ack_seen;
  logic             dst_ack;

  ftk_sync u_ack_sync (
    .clk(src_clk),
    .d(dst_ack),
    .q(src_ack_seen)
  );

  // A new word waits until the previous acknowledge is seen low, and never
  // loads in reset, so the held word stays put under a capture in flight.
  assign src_take = src_rst_n & src_load & ~src_req & ~src_ack_seen;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_req <= 1'b0;
    end else if (src_take) begin
      src_req <= 1'b1;
    end else if (src_ack_seen) begin
      src_req <= 1'b0;
    end
  end

  // The held word has no reset for the same reason.
  always_ff @(posedge src_clk) begin
    if (src_take) begin
      src_hold <= src_data;
    end
  end

  // DESTINATION SIDE
  logic dst_req_seen;
  logic dst_capture;

  ftk_sync u_req_sync (
    .clk(dst_clk),
    .d(src_req),
    .q(dst_req_seen)
  );

  assign dst_capture = dst_req_seen & ~dst_ack;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_ack <= 1'b0;
      dst_valid <= 1'b0;
      dst_data <= RESET_VALUE;
    end else begin
      dst_ack <= dst_req_seen;
      dst_valid <= dst_capture;
      if (dst_capture) begin
        dst_data <= src_hold;
      end
    end
  end

endmodule

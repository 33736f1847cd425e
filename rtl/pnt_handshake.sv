// Held-data four-phase request and acknowledge crossing between two clocks.
module pnt_handshake #(
  parameter int WIDTH = 1
) (
  input  logic             clk_src,
  input  logic             clk_src_sync,  // acknowledge synchronizer, ungated where src_busy wakes a root
  input  logic             rst_src_n,
  input  logic             send,          // taken only while src_busy is low
  input  logic             src_cancel,    // withdraws a request not yet acknowledged
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  input  logic             clk_dst,
  input  logic             clk_dst_sync,  // request synchronizer, ungated where dst_busy wakes a root
  input  logic             rst_dst_n,
  output logic             dst_request,   // level, with dst_data stable, until dst_ack
  output logic [WIDTH-1:0] dst_data,
  input  logic             dst_ack,
  output logic             dst_busy       // destination side needs clk_dst
);

  logic             request;
  logic             ack_seen;
  logic             request_seen;
  logic             ack;
  logic [WIDTH-1:0] hold_data;

  // SOURCE SIDE
  // The acknowledge synchronizer resets to 1, so a source that comes out of reset
  // first waits for an old acknowledge to clear before it raises a new request.
  pnt_sync2 #(.RESET_VALUE(1'b1)) u_sync_ack (
    .clk   (clk_src_sync),
    .rst_n (rst_src_n),
    .d     (ack),
    .q     (ack_seen)
  );

  always_ff @(posedge clk_src or negedge rst_src_n) begin
    if (!rst_src_n) begin
      request <= 1'b0;
    end else if (send & ~src_busy) begin
      request <= 1'b1;
    end else if (ack_seen | src_cancel) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk_src) begin
    if (send & ~src_busy) begin
      hold_data <= src_data;
    end
  end

  assign src_busy = request | ack_seen;

  // DESTINATION SIDE
  pnt_sync2 u_sync_request (
    .clk   (clk_dst_sync),
    .rst_n (rst_dst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge clk_dst or negedge rst_dst_n) begin
    if (!rst_dst_n) begin
      ack <= 1'b0;
    end else if (~request_seen) begin
      ack <= 1'b0;
    end else if (dst_ack) begin
      ack <= 1'b1;
    end
  end

  assign dst_request = request_seen & ~ack;
  assign dst_data    = hold_data;
  assign dst_busy    = request_seen ^ ack;

endmodule

// Fabric side of the configuration commit handshake.
module pnt_commit_fab (
  input  logic clk,               // ungated clk_fab, synchronizers
  input  logic clk_root,
  input  logic rst_n,
  input  logic fab_export,        // own reset export

  input  logic commit_write,
  input  logic restart_write,
  output logic pending,
  output logic restart,           // held with the request
  output logic done_event,

  output logic commit_req,
  input  logic commit_ack,        // from clk_sym
  input  logic cfg_request,       // from clk_sym, configuration wanted after a symbol reset
  output logic wake
);

  // SYNCHRONIZERS
  logic ack_sync;
  logic request_sync;

  pnt_sync2 u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_ack),
    .q     (ack_sync)
  );

  pnt_sync2 u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_request),
    .q     (request_sync)
  );

  // HANDSHAKE
  // A new request waits until the acknowledge of the previous one has
  // dropped. The same wait keeps a symbol-side configuration request from
  // starting a second commit while its own acknowledge is on the way back.
  logic launch;
  logic complete;
  logic self_start;

  assign complete   = commit_req & ack_sync;
  assign launch     = pending & ~commit_req & ~ack_sync & ~fab_export;
  assign self_start = request_sync & ~ack_sync;

  always_ff @(posedge clk_root or negedge rst_n) begin
    if (!rst_n) begin
      pending    <= 1'b0;
      restart    <= 1'b0;
      commit_req <= 1'b0;
      done_event <= 1'b0;
    end else begin
      done_event <= complete;
      if (complete) begin
        commit_req <= 1'b0;
        pending    <= 1'b0;
      end else if (launch) begin
        commit_req <= 1'b1;
      end else if (!pending && (commit_write || self_start)) begin
        pending <= 1'b1;
        restart <= (commit_write & restart_write) | self_start;
      end
    end
  end

  // WAKE
  assign wake = ack_sync | (request_sync & ~pending) | (pending & ~commit_req);

endmodule

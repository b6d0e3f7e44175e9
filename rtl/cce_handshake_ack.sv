// Destination side of a four-phase request handshake
module cce_handshake_ack (
  input  logic clk,
  input  logic req,
  output logic take,
  output logic ack
);

  logic req_sync;
  logic req_seen;

  cce_sync #(.WIDTH(1)) u_req_sync (
    .clk(clk),
    .d(req),
    .q(req_sync)
  );

  // The acknowledge only follows the synchronized request, so it needs no
  // reset: a reset on this side cannot replay a request already taken.
  always_ff @(posedge clk) begin
    req_seen <= req_sync;
  end

  assign take = req_sync && !req_seen;
  assign ack = req_seen;

endmodule

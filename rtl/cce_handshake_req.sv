// Source side of a four-phase request handshake to another clock
module cce_handshake_req (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic ack,
  output logic req,
  output logic idle,
  output logic taken
);

  logic ack_sync;

  cce_sync #(.WIDTH(1)) u_ack_sync (
    .clk(clk),
    .d(ack),
    .q(ack_sync)
  );

  // A new request waits for the previous acknowledge to fall, so a request
  // cut short by a reset on either side cannot leave the two ends out of step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (req && ack_sync) begin
      req <= 1'b0;
    end else if (start && idle) begin
      req <= 1'b1;
    end
  end

  assign idle = !req && !ack_sync;
  assign taken = req && ack_sync;

endmodule

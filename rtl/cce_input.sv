// Render-backend input register and rb_ready
module cce_input (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic rb_valid,
  output logic rb_ready,
  input  logic [127:0] rb_data,

  input  logic bist_hold,
  input  logic space_ok,

  output logic beat_valid,
  output logic [127:0] beat_data
);

  logic accept;
  logic data_clock;

  assign accept = rb_valid && rb_ready;

  // Ready from free space, and the valid bit of the input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_ready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      rb_ready <= space_ok && !bist_hold;
      beat_valid <= accept;
    end
  end

  // The beat register loads whenever rb_ready is high and beat_valid marks
  // the beats taken. Gating on rb_valid put the port straight onto the
  // clock gate's enable, whose setup at the early gate clock left the strip's
  // input path about 17 ps.
  cce_clock_gate u_gate (
    .clk(clk),
    .enable(rb_ready),
    .test_enable(scan_en),
    .gated_clk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    beat_data <= rb_data;
  end

endmodule

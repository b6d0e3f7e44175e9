// South-band register pipeline between the shared logic and one slice
module cce_bus_stage #(
  parameter int WIDTH = 1,
  parameter int STAGES = cce_pkg::BUS_STAGES
) (
  input  logic clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset on purpose: every source is held at its reset value for the
  // whole core reset, which is far longer than the pipeline, so the stages
  // are flushed before any block leaves reset.
  logic [WIDTH*STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage[WIDTH-1:0] <= d;
  end

  for (genvar index = 1; index < STAGES; index++) begin : g_stage
    always_ff @(posedge clk) begin
      stage[WIDTH*index +: WIDTH] <= stage[WIDTH*(index-1) +: WIDTH];
    end
  end

  assign q = stage[WIDTH*(STAGES-1) +: WIDTH];

endmodule

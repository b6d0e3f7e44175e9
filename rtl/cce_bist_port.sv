// BIST port: registers the March operations for the macro wrappers, holds the
// sticky fail bits and the drained flag, and starts a restart after reset and
// when BIST mode ends
module cce_bist_port (
  input  logic clk,
  input  logic rst_n,

  input  logic bist_mode,
  input  logic bist_clear,
  input  logic bist_cmd_valid,
  input  logic bist_cmd_write,
  input  logic [6:0] bist_cmd_addr,
  input  logic bist_cmd_data,
  input  logic [3:0] mismatch,
  input  logic slice_idle,

  output logic bist_select,
  output logic op_valid,
  output logic op_write,
  output logic [6:0] op_addr,
  output logic op_data,

  output logic [3:0] bist_fail,
  output logic bist_drained,
  output logic restart
);

  logic restart_pending;

  // The pending flag is set through reset, so the restart itself is the first
  // cycle after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_select <= 1'b0;
      restart_pending <= 1'b1;
      op_valid <= 1'b0;
      bist_fail <= 4'd0;
      bist_drained <= 1'b0;
    end else begin
      bist_select <= bist_mode;
      restart_pending <= bist_select && !bist_mode;
      op_valid <= bist_cmd_valid;
      bist_fail <= bist_clear ? 4'd0 : (bist_fail | mismatch);
      bist_drained <= slice_idle && !restart_pending;
    end
  end

  assign restart = restart_pending && rst_n;

  always_ff @(posedge clk) begin
    op_write <= bist_cmd_write;
    op_addr <= bist_cmd_addr;
    op_data <= bist_cmd_data;
  end

endmodule

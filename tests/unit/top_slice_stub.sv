// Behavioural stand-in for cce_slice, used by the top's smoke test only
module cce_slice (
  input  logic clk,
  input  logic rst_n,
  input  logic rb_valid,
  output logic rb_ready,
  input  logic [127:0] rb_data,
  output logic cs_valid,
  input  logic cs_ready,
  output logic cs_last,
  output logic cs_restart,
  output logic [127:0] cs_data,
  output logic sc_valid,
  output logic [7:0] sc_code,
  input  logic sc_credit,
  input  logic bist_hold,
  input  logic bist_mode,
  input  logic bist_clear,
  input  logic bist_cmd_valid,
  input  logic bist_cmd_write,
  input  logic [6:0] bist_cmd_addr,
  input  logic bist_cmd_data,
  output logic bist_drained,
  output logic [3:0] bist_fail,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  import cce_pkg::*;

  // Stuck-at-1 macro for fault tests, set by the testbench (-1: none)
  int stuck_macro = -1;

  logic [1:0] beat_count;
  logic [5:0] tile_number;
  logic [5:0] restart_number = 6'h0;
  logic [7:0] queue [8];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_fill;
  logic [2:0] credits;
  logic mode_seen;
  logic restart_due;
  logic take;
  logic push;
  logic send;
  logic [7:0] push_code;

  assign take = rb_valid && rb_ready;
  assign rb_ready = rst_n && !bist_hold && !bist_mode && !restart_due && (queue_fill < 4'd6) && !cs_valid;
  assign push = restart_due || (take && (beat_count == 2'd3));
  assign push_code = restart_due ? {KIND_RESTART, restart_number} : {KIND_RAW, tile_number};
  assign send = (queue_fill != 4'd0) && (credits != 3'd0);
  assign scan_out = 8'h0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
      tile_number <= 6'd0;
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_fill <= 4'd0;
      credits <= 3'(SC_CREDITS);
      sc_valid <= 1'b0;
      cs_valid <= 1'b0;
      mode_seen <= 1'b0;
      restart_due <= 1'b1;
      bist_drained <= 1'b0;
    end else begin
      mode_seen <= bist_mode;
      if (mode_seen && !bist_mode) begin
        restart_due <= 1'b1;
      end else if (restart_due) begin
        restart_due <= 1'b0;
        restart_number <= restart_number + 1'b1;
      end
      if (take) begin
        beat_count <= beat_count + 1'b1;
      end
      if (take && (beat_count == 2'd3)) begin
        tile_number <= tile_number + 1'b1;
        cs_valid <= 1'b1;
        cs_data <= rb_data;
      end else if (cs_valid && cs_ready) begin
        cs_valid <= 1'b0;
      end
      if (push) begin
        queue[queue_tail] <= push_code;
        queue_tail <= queue_tail + 1'b1;
      end
      sc_valid <= send;
      if (send) begin
        sc_code <= queue[queue_head];
        queue_head <= queue_head + 1'b1;
      end
      queue_fill <= queue_fill + 4'(push) - 4'(send);
      credits <= credits + 3'(sc_credit) - 3'(send);
      bist_drained <= (beat_count == 2'd0) && (queue_fill == 4'd0) && !cs_valid && !push;
    end
  end

  assign cs_last = 1'b1;
  assign cs_restart = 1'b0;

  // Macros: BIST writes whole words of one value, so one bit per address
  logic [127:0] stored [4];
  logic op_valid;
  logic op_write;
  logic [6:0] op_addr;
  logic op_data;
  logic read_valid;
  logic [3:0] read_wrong;

  always_ff @(posedge clk) begin
    op_valid <= bist_mode && bist_cmd_valid;
    op_write <= bist_cmd_write;
    op_addr <= bist_cmd_addr;
    op_data <= bist_cmd_data;
    read_valid <= op_valid && !op_write;
    for (int m = 0; m < 4; m++) begin
      if (op_valid && op_write && ((m >= 2) || (op_addr < 7'd64))) begin
        stored[m][op_addr] <= op_data;
      end
      read_wrong[m] <= ((m >= 2) || (op_addr < 7'd64)) && ((stored[m][op_addr] != op_data) || ((stuck_macro == m) && !op_data));
    end
    if (!rst_n || bist_clear) begin
      bist_fail <= 4'h0;
    end else if (read_valid) begin
      bist_fail <= bist_fail | read_wrong;
    end
  end

endmodule

// One staging register file with its BIST muxes and comparator
module cce_sram_staging (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic bist_select,

  input  logic read_enable,
  input  logic [6:0] read_addr,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [6:0] write_addr,
  input  logic [63:0] write_data,

  input  logic bist_valid,
  input  logic bist_write,
  input  logic [6:0] bist_addr,
  input  logic bist_data,
  output logic bist_mismatch
);

  logic macro_read;
  logic macro_write;
  logic [6:0] macro_read_addr;
  logic [6:0] macro_write_addr;
  logic [63:0] macro_write_data;
  logic macro_clock;
  logic check;
  logic expected;

  // BIST muxes. Both ports stay idle during scan shift, where their enables
  // would follow the random data in the chains.
  assign macro_read = !scan_en && (bist_select ? (bist_valid && !bist_write) : read_enable);
  assign macro_write = !scan_en && (bist_select ? (bist_valid && bist_write) : write_enable);
  assign macro_read_addr = bist_select ? bist_addr : read_addr;
  assign macro_write_addr = bist_select ? bist_addr : write_addr;
  assign macro_write_data = bist_select ? {64{bist_data}} : write_data;

  // One gate for both ports, open in any cycle with a read or a write. The
  // BIST model counts writes on rclk, so the two ports must never stop apart.
  // The test pin is tied low because the enables are off in scan shift.
  cce_clock_gate u_macro_gate (
    .clk(clk),
    .enable(macro_read || macro_write),
    .test_enable(1'b0),
    .gated_clk(macro_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk(macro_clock),
    .ren_in(macro_read),
    .raddr_in(macro_read_addr),
    .rdata_out(read_data),
    .wclk(macro_clock),
    .wen_in(macro_write),
    .waddr_in(macro_write_addr),
    .wdata_in(macro_write_data),
    .wmask_in({64{1'b1}})
  );

  // Comparator, expected value delayed by the read latency
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      bist_mismatch <= 1'b0;
    end else begin
      check <= bist_select && bist_valid && !bist_write;
      bist_mismatch <= check && (read_data != {64{expected}});
    end
  end

  always_ff @(posedge clk) begin
    expected <= bist_data;
  end

endmodule

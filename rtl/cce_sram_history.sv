// One history macro with its BIST muxes and comparator
module cce_sram_history (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic bist_select,

  input  logic enable,
  input  logic write,
  input  logic [5:0] addr,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,

  input  logic bist_valid,
  input  logic bist_write,
  input  logic [6:0] bist_addr,
  input  logic bist_data,
  output logic bist_mismatch
);

  logic bist_access;
  logic macro_enable;
  logic macro_write;
  logic [5:0] macro_addr;
  logic [255:0] macro_write_data;
  logic macro_clock;
  logic check;
  logic expected;

  // The history holds 64 words, so BIST addresses 64 to 127 leave it idle
  assign bist_access = bist_valid && !bist_addr[6];

  // BIST muxes. The macro stays idle during scan shift, where its enable
  // would follow the random data in the chains.
  assign macro_enable = !scan_en && (bist_select ? bist_access : enable);
  assign macro_write = bist_select ? bist_write : write;
  assign macro_addr = bist_select ? bist_addr[5:0] : addr;
  assign macro_write_data = bist_select ? {256{bist_data}} : write_data;

  // Clock only in cycles with an access. The test pin is tied low because
  // the enable is off in scan shift.
  cce_clock_gate u_macro_gate (
    .clk(clk),
    .enable(macro_enable),
    .test_enable(1'b0),
    .gated_clk(macro_clock)
  );

  fakeram7_64x256 u_macro (
    .clk(macro_clock),
    .ce_in(macro_enable),
    .we_in(macro_write),
    .addr_in(macro_addr),
    .wd_in(macro_write_data),
    .rd_out(read_data)
  );

  // Comparator, expected value delayed by the read latency
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      bist_mismatch <= 1'b0;
    end else begin
      check <= bist_select && bist_access && !bist_write;
      bist_mismatch <= check && (read_data != {256{expected}});
    end
  end

  always_ff @(posedge clk) begin
    expected <= bist_data;
  end

endmodule

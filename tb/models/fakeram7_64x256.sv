// Behavioural model of fakeram7_64x256, a 64x256 single-port SRAM
module fakeram7_64x256 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [5:0] addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];
  string instance_path;

  initial begin
    instance_path = $sformatf("%m");
  end

  // A write leaves rd_out as it was
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in) begin
      if (cce_sram_fault_pkg::path_matches(instance_path)) begin
        rd_out <= memory[addr_in] | (256'd1 << cce_sram_fault_pkg::stuck_bit);
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule

// History match: the key table holds the eight endpoints of every history
// entry in flops. A tile's key is compared with all entries at once in three
// stages: the absolute differences, the distance sums, and the argmin, which
// compares every pair of entries in parallel. Ties go to the most recently
// written entry, because each distance is extended by the entry's age.
module cce_history_match
  import cce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic restart,

  input  logic key_valid,
  input  logic [31:0] key_min,
  input  logic [31:0] key_max,

  output logic lookup_valid,
  output logic match_valid,
  output logic [ENTRY_BITS-1:0] match_index,
  output logic [ENTRY_BITS-1:0] write_entry
);

  localparam int N = HISTORY_ENTRIES;
  localparam int RANK_BITS = 11 + ENTRY_BITS;

  logic [63:0] key;
  logic [63:0] key_hold;
  logic [N-1:0][63:0] key_table;
  logic [N-1:0] entry_valid;
  logic [ENTRY_BITS-1:0] victim;
  logic [N-1:0][63:0] difference;
  logic [N-1:0][10:0] distance;
  logic [N-1:0][RANK_BITS-1:0] rank;
  logic [N-1:0] winner;
  logic [ENTRY_BITS-1:0] index_next;
  logic diff_valid;
  logic sum_valid;
  logic diff_clock;
  logic sum_clock;
  logic result_clock;

  assign key = {key_max, key_min};

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
      sum_valid <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      diff_valid <= key_valid;
      sum_valid <= diff_valid;
      lookup_valid <= sum_valid;
    end
  end

  // Absolute differences
  cce_clock_gate u_diff_gate (
    .clk(clk),
    .enable(key_valid),
    .test_enable(scan_en),
    .gated_clk(diff_clock)
  );

  for (genvar e = 0; e < N; e++) begin : g_diff
    for (genvar k = 0; k < 8; k++) begin : g_endpoint
      logic [7:0] a;
      logic [7:0] b;
      logic [7:0] entry_difference;

      assign a = key[8*k +: 8];
      assign b = key_table[e][8*k +: 8];

      always_ff @(posedge diff_clock) begin
        entry_difference <= (a >= b) ? (a - b) : (b - a);
      end

      assign difference[e][8*k +: 8] = entry_difference;
    end
  end

  always_ff @(posedge diff_clock) begin
    key_hold <= key;
  end

  // Distance sums
  cce_clock_gate u_sum_gate (
    .clk(clk),
    .enable(diff_valid),
    .test_enable(scan_en),
    .gated_clk(sum_clock)
  );

  for (genvar e = 0; e < N; e++) begin : g_sum
    logic [10:0] total;

    always_comb begin
      total = 11'd0;
      for (int k = 0; k < 8; k++) begin
        total += 11'(difference[e][8*k +: 8]);
      end
    end

    always_ff @(posedge sum_clock) begin
      distance[e] <= total;
    end
  end

  // Argmin over {distance, age}. The victim pointer and the valid bits only
  // change at the previous tile's table write, at least four cycles back, so
  // they are read here directly.
  for (genvar e = 0; e < N; e++) begin : g_rank
    logic [ENTRY_BITS:0] offset;
    logic [ENTRY_BITS-1:0] age;

    assign offset = (ENTRY_BITS+1)'(victim) + (ENTRY_BITS+1)'(N - 1 - e);
    assign age = (offset >= (ENTRY_BITS+1)'(N)) ? ENTRY_BITS'(offset - (ENTRY_BITS+1)'(N)) : ENTRY_BITS'(offset);
    assign rank[e] = {distance[e], age};
  end

  always_comb begin
    for (int e = 0; e < N; e++) begin
      winner[e] = entry_valid[e];
      for (int f = 0; f < N; f++) begin
        if (f < e) begin
          winner[e] &= !entry_valid[f] || (rank[e] < rank[f]);
        end else if (f > e) begin
          winner[e] &= !entry_valid[f] || !(rank[f] < rank[e]);
        end
      end
    end
  end

  always_comb begin
    index_next = '0;
    for (int e = 0; e < N; e++) begin
      index_next |= {ENTRY_BITS{winner[e]}} & ENTRY_BITS'(e);
    end
  end

  cce_clock_gate u_result_gate (
    .clk(clk),
    .enable(sum_valid),
    .test_enable(scan_en),
    .gated_clk(result_clock)
  );

  always_ff @(posedge result_clock) begin
    match_valid <= |entry_valid;
    match_index <= index_next;
    write_entry <= victim;
  end

  // Key table write after the argmin, so the next tile sees this one
  for (genvar e = 0; e < N; e++) begin : g_entry
    logic entry_clock;
    logic [63:0] entry;

    cce_clock_gate u_gate (
      .clk(clk),
      .enable(sum_valid && (victim == ENTRY_BITS'(e))),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= key_hold;
    end

    assign key_table[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      entry_valid <= '0;
      victim <= '0;
    end else if (sum_valid) begin
      entry_valid[victim] <= 1'b1;
      victim <= (victim == ENTRY_BITS'(N - 1)) ? '0 : victim + 1'b1;
    end
  end

endmodule

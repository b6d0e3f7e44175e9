// The delta encoder codes a tile against the history entry that the match chose: the entry
// index, a mask of the pixels that differ, and those pixels closed up in ascending order. The
// history word arrives late in cycle 10, so that cycle does the pixel compare alone. Cycle 11
// counts the equal pixels below every pixel, and cycle 12 moves each differing pixel down by
// that count through a compaction network, so the payload is registered at edge 13.
module cce_delta_enc (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [511:0] in_block,
  input  logic [511:0] in_tile,
  input  logic [3:0] in_index,
  input  logic in_match,
  output logic out_valid,
  output logic [511:0] out_payload,
  output logic [4:0] out_count,
  output logic out_allowed
);

  localparam int PIXELS = 16;
  localparam int STAGES = 4;
  localparam int HEADER_BITS = 20;

  // valid pipeline, bit k high in cycle k
  logic [13:11] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[12:11], in_valid};
    end
  end

  assign out_valid = valid[13];

  // clock gates, one for each register bank
  logic compare_clk;
  logic skip_clk;
  logic payload_clk;

  cce_clock_gate u_compare_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(compare_clk)
  );

  cce_clock_gate u_skip_gate (
    .clk(clk),
    .enable(valid[11]),
    .test_enable(scan_en),
    .gated_clk(skip_clk)
  );

  cce_clock_gate u_payload_gate (
    .clk(clk),
    .enable(valid[12]),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  // pixel compare
  logic [PIXELS-1:0] mask_next;

  for (genvar p = 0; p < PIXELS; p++) begin : g_compare
    assign mask_next[p] = in_tile[32*p +: 32] != in_block[32*p +: 32];
  end

  // compare, edge 11
  logic [511:0] tile;
  logic [PIXELS-1:0] mask;
  logic [3:0] index;
  logic match;

  always_ff @(posedge compare_clk) begin
    tile <= in_tile;
    mask <= mask_next;
    index <= in_index;
    match <= in_match;
  end

  // Equal pixels below each pixel, as a prefix sum whose span doubles at every level. A plain
  // running sum is a 16-deep adder chain and does not fit the cycle. Scope g_span[l] counts
  // the equal pixels among the 2**l pixels ending at each pixel.
  logic [PIXELS-1:0][3:0] skip_next;

  for (genvar l = 0; l <= 4; l++) begin : g_span
    logic [PIXELS-1:0][4:0] equal;

    for (genvar p = 0; p < PIXELS; p++) begin : g_pixel
      if (l == 0) begin : g_start
        assign equal[p] = {4'd0, !mask[p]};
      end else if (p >= 2**(l-1)) begin : g_add
        assign equal[p] = g_span[l-1].equal[p] + g_span[l-1].equal[p - 2**(l-1)];
      end else begin : g_pass
        assign equal[p] = g_span[l-1].equal[p];
      end
    end
  end

  assign skip_next[0] = 4'd0;

  for (genvar p = 1; p < PIXELS; p++) begin : g_skip
    assign skip_next[p] = g_span[4].equal[p-1][3:0];
  end

  // skips and count, edge 12
  logic [PIXELS-1:0][3:0] skip;
  logic [4:0] count;

  always_ff @(posedge skip_clk) begin
    skip <= skip_next;
    count <= 5'(PIXELS) - g_span[4].equal[PIXELS-1];
  end

  // A differing pixel moves down by its skip through a compaction network. Stage k moves it by
  // 2**k when bit k of its skip is set, lowest bit first, so no two differing pixels meet.
  // Before stage k pixel p sits at p minus the low k bits of its skip, so the move bit of each
  // slot comes straight from the skips of the 2**k pixels at and above it.
  logic [STAGES-1:0][PIXELS-1:0] move;
  logic [STAGES-1:0][PIXELS-1:0] keep;

  for (genvar k = 0; k < STAGES; k++) begin : g_move_stage
    for (genvar y = 0; y < PIXELS; y++) begin : g_move_slot
      logic [2**k-1:0] arrived;

      for (genvar d = 0; d < 2**k; d++) begin : g_source
        if (y + d < PIXELS) begin : g_pixel
          assign arrived[d] = mask[y+d] && (skip[y+d] & 4'(2**k - 1)) == 4'(d) && skip[y+d][k];
        end else begin : g_none
          assign arrived[d] = 1'b0;
        end
      end

      assign move[k][y] = |arrived;
    end
  end

  // The first stage also clears the equal pixels, so every slot that no differing pixel
  // reaches ends up zero.
  assign keep[0] = mask & ~move[0];

  for (genvar k = 1; k < STAGES; k++) begin : g_keep
    assign keep[k] = ~move[k];
  end

  // compaction, scope g_stage[k] holding the slots before stage k
  logic [511:0] packed_pixels;

  for (genvar k = 0; k <= STAGES; k++) begin : g_stage
    logic [PIXELS-1:0][31:0] slot;

    for (genvar y = 0; y < PIXELS; y++) begin : g_slot
      if (k == 0) begin : g_tile
        assign slot[y] = tile[32*y +: 32];
      end else if (y + 2**(k-1) < PIXELS) begin : g_pull
        assign slot[y] = (g_stage[k-1].slot[y] & {32{keep[k-1][y]}})
                       | (g_stage[k-1].slot[y + 2**(k-1)] & {32{move[k-1][y + 2**(k-1)]}});
      end else begin : g_top
        assign slot[y] = g_stage[k-1].slot[y] & {32{keep[k-1][y]}};
      end
    end
  end

  assign packed_pixels = g_stage[STAGES].slot;

  // payload, edge 13
  always_ff @(posedge payload_clk) begin
    out_payload <= {packed_pixels[511-HEADER_BITS:0], mask, index};
    out_count <= count;
    out_allowed <= match & ~&mask;
  end

endmodule

// The predictive encoder codes every pixel as its residual from the tile minimum, at the width
// that each channel needs, behind a 48-bit header of the minimums and widths. We find the widths
// in cycle 7 and, in cycle 8, the moves that close up the unused bits of a pixel. Cycle 9 forms
// the residuals and runs every pixel through those moves into one group. The groups wait in their
// register until cycle 12, where every payload bit picks its group bit by the one-hot width sum.
module cce_pred_enc (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [511:0] in_tile,
  input  logic [31:0] in_min,
  input  logic [31:0] in_max,
  output logic out_valid,
  output logic [511:0] out_payload,
  output logic [5:0] out_width_sum,
  output logic out_allowed
);

  localparam int PIXELS = 16;
  localparam int CHANNELS = 4;
  localparam int HEADER_BITS = 48;
  localparam int BODY_BITS = 512 - HEADER_BITS;
  localparam int STAGES = 5;
  localparam logic [5:0] LARGEST_ALLOWED = 6'd28;

  // valid pipeline, bit k high in cycle k
  logic [13:7] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[12:7], in_valid};
    end
  end

  assign out_valid = valid[13];

  // clock gates, one for each register bank
  logic capture_clk;
  logic width_clk;
  logic move_clk;
  logic group_clk;
  logic payload_clk;

  cce_clock_gate u_capture_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  cce_clock_gate u_width_gate (
    .clk(clk),
    .enable(valid[7]),
    .test_enable(scan_en),
    .gated_clk(width_clk)
  );

  cce_clock_gate u_move_gate (
    .clk(clk),
    .enable(valid[8]),
    .test_enable(scan_en),
    .gated_clk(move_clk)
  );

  cce_clock_gate u_group_gate (
    .clk(clk),
    .enable(valid[9]),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  cce_clock_gate u_payload_gate (
    .clk(clk),
    .enable(valid[12]),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  // capture, edge 7
  logic [511:0] tile;
  logic [31:0] minimum;
  logic [31:0] maximum;

  always_ff @(posedge capture_clk) begin
    tile <= in_tile;
    minimum <= in_min;
    maximum <= in_max;
  end

  // channel widths
  logic [15:0] widths_next;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_width
    logic [7:0] span;

    assign span = maximum[8*c +: 8] - minimum[8*c +: 8];

    always_comb begin
      widths_next[4*c +: 4] = 4'd0;
      for (int b = 0; b < 8; b++) begin
        if (span[b]) begin
          widths_next[4*c +: 4] = 4'(b + 1);
        end
      end
    end
  end

  // widths, edge 8
  logic [15:0] widths;

  always_ff @(posedge width_clk) begin
    widths <= widths_next;
  end

  // width sum and its one-hot form for the placement
  logic [5:0] width_sum;
  logic [32:1] width_select_next;

  assign width_sum = 6'(widths[3:0]) + 6'(widths[7:4]) + 6'(widths[11:8]) + 6'(widths[15:12]);

  for (genvar w = 1; w <= 32; w++) begin : g_select
    assign width_select_next[w] = width_sum == 6'(w);
  end

  // Field c of a pixel moves down by the bits that the channels below it leave unused.
  logic [CHANNELS-1:0][4:0] skip;

  assign skip[0] = 5'd0;
  assign skip[1] = 5'd8 - 5'(widths[3:0]);
  assign skip[2] = 5'd16 - 5'(widths[3:0]) - 5'(widths[7:4]);
  assign skip[3] = 5'd24 - 5'(widths[3:0]) - 5'(widths[7:4]) - 5'(widths[11:8]);

  // Group assembly is a compaction network on the 32 bits of a pixel: stage k moves a field
  // down by 2**k when bit k of its skip is set, lowest bit first, so no two used bits meet.
  // The moves depend on the widths alone, so one tag network works them out for all pixels,
  // a cycle ahead, because its move bits each drive 16 pixels. Scope g_tag[k] holds the tags
  // before stage k.
  logic [STAGES-1:0][31:0] move_next;

  for (genvar k = 0; k < STAGES; k++) begin : g_tag
    logic [31:0] used;
    logic [31:0][4:0] field_skip;

    for (genvar y = 0; y < 32; y++) begin : g_bit
      if (k == 0) begin : g_start
        assign used[y] = 4'(y % 8) < widths[4*(y/8) +: 4];
        assign field_skip[y] = skip[y/8];
      end else begin : g_step
        logic stays;
        logic arrives;

        assign stays = g_tag[k-1].used[y] & ~g_tag[k-1].field_skip[y][k-1];

        if (y + 2**(k-1) < 32) begin : g_pull
          assign arrives = g_tag[k-1].used[y + 2**(k-1)] & g_tag[k-1].field_skip[y + 2**(k-1)][k-1];
          assign field_skip[y] = ({5{stays}} & g_tag[k-1].field_skip[y])
                               | ({5{arrives}} & g_tag[k-1].field_skip[y + 2**(k-1)]);
        end else begin : g_top
          assign arrives = 1'b0;
          assign field_skip[y] = {5{stays}} & g_tag[k-1].field_skip[y];
        end

        assign used[y] = stays | arrives;
      end

      assign move_next[k][y] = used[y] & field_skip[y][k];
    end
  end

  // moves and header, edge 9
  logic [STAGES-1:0][31:0] move;
  logic [32:1] width_select;
  logic [5:0] width_sum_held;
  logic [47:0] header;

  always_ff @(posedge move_clk) begin
    move <= move_next;
    width_select <= width_select_next;
    width_sum_held <= width_sum;
    header <= {widths, minimum};
  end

  // Residual bits above a channel's width are zero, because every pixel lies between the
  // endpoints, and the network below counts on that to leave unused bits clear.
  logic [511:0] group_next;

  for (genvar p = 0; p < PIXELS; p++) begin : g_group
    for (genvar k = 0; k <= STAGES; k++) begin : g_stage
      logic [31:0] field_bits;

      if (k == 0) begin : g_residual
        for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
          assign field_bits[8*c +: 8] = tile[32*p + 8*c +: 8] - minimum[8*c +: 8];
        end
      end else begin : g_step
        for (genvar y = 0; y < 32; y++) begin : g_bit
          if (y + 2**(k-1) < 32) begin : g_pull
            assign field_bits[y] = (g_stage[k-1].field_bits[y] & ~move[k-1][y])
                               | (g_stage[k-1].field_bits[y + 2**(k-1)] & move[k-1][y + 2**(k-1)]);
          end else begin : g_top
            assign field_bits[y] = g_stage[k-1].field_bits[y] & ~move[k-1][y];
          end
        end
      end
    end

    assign group_next[32*p +: 32] = g_stage[STAGES].field_bits;
  end

  // groups, edge 10
  logic [511:0] groups;

  always_ff @(posedge group_clk) begin
    groups <= group_next;
  end

  // Placement: body bit t holds bit t mod W of group t / W, so each body bit is an AND-OR
  // over the width sums that reach it. Bits past 16W find no term and stay zero.
  logic [BODY_BITS-1:0] body;

  for (genvar t = 0; t < BODY_BITS; t++) begin : g_body
    logic [32:1] terms;

    for (genvar w = 1; w <= 32; w++) begin : g_term
      if (t / w < PIXELS) begin : g_reach
        assign terms[w] = width_select[w] & groups[32*(t/w) + t%w];
      end else begin : g_beyond
        assign terms[w] = 1'b0;
      end
    end

    assign body[t] = |terms;
  end

  // payload, edge 13
  always_ff @(posedge payload_clk) begin
    out_payload <= {body, header};
    out_width_sum <= width_sum_held;
    out_allowed <= (width_sum_held <= LARGEST_ALLOWED);
  end

endmodule

// Endpoint unit: folds each beat read from the staging buffer into the running
// per-channel minimum and maximum and assembles the 512-bit tile. The fold of a
// beat sits right behind the register-file outputs, so each channel compares
// all five candidates pairwise at once and selects the winner, instead of a
// chain of compare-and-select steps.
module cce_endpoint (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic beat_valid,
  input  logic [1:0] beat_index,
  input  logic [127:0] beat_data,

  output logic key_valid,
  output logic [511:0] tile,
  output logic [31:0] key_min,
  output logic [31:0] key_max
);

  logic first;
  logic key_clock;
  logic [31:0] min_next;
  logic [31:0] max_next;

  assign first = (beat_index == 2'd0);

  // Fold
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [7:0] value [4];
    logic [3:0][3:0] lower;
    logic [3:0] below_min;
    logic [3:0] below_max;
    logic [4:0] min_win;
    logic [4:0] max_win;
    logic [7:0] channel_min;
    logic [7:0] channel_max;

    for (genvar q = 0; q < 4; q++) begin : g_pixel
      assign value[q] = beat_data[32*q + 8*c +: 8];
      assign below_min[q] = first || (value[q] <= key_min[8*c +: 8]);
      assign below_max[q] = !first && (value[q] <= key_max[8*c +: 8]);
    end

    // lower[i][j] for i < j: pixel i is not above pixel j
    always_comb begin
      lower = '0;
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          lower[i][j] = (value[i] <= value[j]);
        end
      end
    end

    // Ties go to the lower index for the minimum and the higher for the
    // maximum, so exactly one candidate wins each
    always_comb begin
      for (int q = 0; q < 4; q++) begin
        min_win[q] = below_min[q];
        max_win[q] = !below_max[q];
        for (int j = 0; j < q; j++) begin
          min_win[q] &= !lower[j][q];
          max_win[q] &= lower[j][q];
        end
        for (int j = q + 1; j < 4; j++) begin
          min_win[q] &= lower[q][j];
          max_win[q] &= !lower[q][j];
        end
      end
      min_win[4] = !(|below_min);
      max_win[4] = &below_max;
    end

    always_comb begin
      channel_min = {8{min_win[4]}} & key_min[8*c +: 8];
      channel_max = {8{max_win[4]}} & key_max[8*c +: 8];
      for (int q = 0; q < 4; q++) begin
        channel_min |= {8{min_win[q]}} & value[q];
        channel_max |= {8{max_win[q]}} & value[q];
      end
    end

    assign min_next[8*c +: 8] = channel_min;
    assign max_next[8*c +: 8] = channel_max;
  end

  // Key registers
  cce_clock_gate u_key_gate (
    .clk(clk),
    .enable(beat_valid),
    .test_enable(scan_en),
    .gated_clk(key_clock)
  );

  always_ff @(posedge key_clock) begin
    key_min <= min_next;
    key_max <= max_next;
  end

  // Tile assembly, one bank per beat
  for (genvar b = 0; b < 4; b++) begin : g_beat
    logic beat_clock;
    logic [127:0] slot;

    cce_clock_gate u_gate (
      .clk(clk),
      .enable(beat_valid && (beat_index == 2'(b))),
      .test_enable(scan_en),
      .gated_clk(beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      slot <= beat_data;
    end

    assign tile[128*b +: 128] = slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= beat_valid && (beat_index == 2'd3);
    end
  end

endmodule

// Unit testbench of the delta and predictive encoders against the tile encoding
`timescale 1ns / 1ps

module enc_tb;

  localparam int PIXELS = 16;
  localparam int PRED_LATENCY = 7;
  localparam int DELTA_LATENCY = 3;
  localparam int SPACING = 4;
  localparam int CYCLE_LIMIT = 2_000_000;

  // channel widths {wA, wB, wG, wR} of the predictive corner tiles
  localparam int PRED_CORNERS = 18;

  function automatic logic [15:0] pred_corner(input int index);
    case (index)
      0: return 16'h0000;
      1: return 16'h8888;
      2: return 16'h4888;
      3: return 16'h5888;
      4: return 16'h8884;
      5: return 16'h8885;
      6: return 16'h7777;
      7: return 16'h8777;
      8: return 16'h6888;
      9: return 16'h7888;
      10: return 16'h8080;
      11: return 16'h0808;
      12: return 16'h0001;
      13: return 16'h1000;
      14: return 16'h0800;
      15: return 16'h8000;
      16: return 16'h8765;
      default: return 16'h1357;
    endcase
  endfunction

  // differing-pixel masks of the delta corner tiles
  localparam int DELTA_CORNERS = 12;

  function automatic logic [15:0] delta_corner(input int index);
    case (index)
      0: return 16'h0000;
      1: return 16'hFFFF;
      2: return 16'h7FFF;
      3: return 16'hFFFE;
      4: return 16'h0001;
      5: return 16'h8000;
      6: return 16'h5555;
      7: return 16'hAAAA;
      8: return 16'h00FF;
      9: return 16'hFF00;
      10: return 16'hFEFF;
      default: return 16'h0100;
    endcase
  endfunction

  typedef struct packed {
    logic [31:0] due;
    logic [511:0] payload;
    logic [31:0] size;
    logic allowed;
  } expected_output;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  int cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // predictive encoder
  logic pred_in_valid;
  logic [511:0] pred_in_tile;
  logic [31:0] pred_in_min;
  logic [31:0] pred_in_max;
  logic pred_out_valid;
  logic [511:0] pred_out_payload;
  logic [5:0] pred_out_width_sum;
  logic pred_out_allowed;

  cce_pred_enc u_pred (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(pred_in_valid),
    .in_tile(pred_in_tile),
    .in_min(pred_in_min),
    .in_max(pred_in_max),
    .out_valid(pred_out_valid),
    .out_payload(pred_out_payload),
    .out_width_sum(pred_out_width_sum),
    .out_allowed(pred_out_allowed)
  );

  // delta encoder
  logic delta_in_valid;
  logic [511:0] delta_in_block;
  logic [511:0] delta_in_tile;
  logic [3:0] delta_in_index;
  logic delta_in_match;
  logic delta_out_valid;
  logic [511:0] delta_out_payload;
  logic [4:0] delta_out_count;
  logic delta_out_allowed;

  cce_delta_enc u_delta (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(delta_in_valid),
    .in_block(delta_in_block),
    .in_tile(delta_in_tile),
    .in_index(delta_in_index),
    .in_match(delta_in_match),
    .out_valid(delta_out_valid),
    .out_payload(delta_out_payload),
    .out_count(delta_out_count),
    .out_allowed(delta_out_allowed)
  );

  // xorshift source, so a seed repeats on any simulator
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic [511:0] random_tile();
    logic [511:0] tile;
    for (int p = 0; p < PIXELS; p++) begin
      tile[32*p +: 32] = random32();
    end
    return tile;
  endfunction

  // reference encodings, written from the bit layout of each kind
  function automatic void tile_endpoints(input logic [511:0] tile, output logic [31:0] minimum, output logic [31:0] maximum);
    for (int c = 0; c < 4; c++) begin
      minimum[8*c +: 8] = 8'hFF;
      maximum[8*c +: 8] = 8'h00;
      for (int p = 0; p < PIXELS; p++) begin
        if (tile[32*p + 8*c +: 8] < minimum[8*c +: 8]) begin
          minimum[8*c +: 8] = tile[32*p + 8*c +: 8];
        end
        if (tile[32*p + 8*c +: 8] > maximum[8*c +: 8]) begin
          maximum[8*c +: 8] = tile[32*p + 8*c +: 8];
        end
      end
    end
  endfunction

  function automatic int bit_length(input int value);
    int length = 0;
    while ((value >> length) != 0) begin
      length++;
    end
    return length;
  endfunction

  function automatic expected_output pred_reference(input logic [511:0] tile);
    expected_output result;
    logic [31:0] minimum;
    logic [31:0] maximum;
    logic [7:0] residual;
    int widths [4];
    int position;
    tile_endpoints(tile, minimum, maximum);
    result.payload = '0;
    result.payload[31:0] = minimum;
    result.size = 0;
    for (int c = 0; c < 4; c++) begin
      widths[c] = bit_length(int'(maximum[8*c +: 8]) - int'(minimum[8*c +: 8]));
      result.payload[32 + 4*c +: 4] = 4'(widths[c]);
      result.size += widths[c];
    end
    position = 48;
    for (int p = 0; p < PIXELS; p++) begin
      for (int c = 0; c < 4; c++) begin
        residual = tile[32*p + 8*c +: 8] - minimum[8*c +: 8];
        for (int b = 0; b < widths[c]; b++) begin
          if (position < 512) begin
            result.payload[position] = residual[b];
          end
          position++;
        end
      end
    end
    result.allowed = position < 512;
    return result;
  endfunction

  function automatic expected_output delta_reference(input logic [511:0] tile, input logic [511:0] block, input logic [3:0] index, input logic match);
    expected_output result;
    int position;
    result.payload = '0;
    result.payload[3:0] = index;
    result.size = 0;
    position = 20;
    for (int p = 0; p < PIXELS; p++) begin
      if (tile[32*p +: 32] != block[32*p +: 32]) begin
        result.payload[4 + p] = 1'b1;
        result.size++;
        for (int b = 0; b < 32; b++) begin
          if (position < 512) begin
            result.payload[position] = tile[32*p + b];
          end
          position++;
        end
      end
    end
    result.allowed = match && position < 512;
    return result;
  endfunction

  // predictive stimulus
  function automatic logic [511:0] tile_with_widths(input logic [15:0] widths);
    logic [511:0] tile;
    int width;
    int span;
    int base;
    int low_pixel;
    int high_pixel;
    for (int c = 0; c < 4; c++) begin
      width = int'(widths[4*c +: 4]);
      span = width == 0 ? 0 : (1 << (width - 1)) + random_below(1 << (width - 1));
      base = random_below(256 - span);
      for (int p = 0; p < PIXELS; p++) begin
        tile[32*p + 8*c +: 8] = 8'(base + random_below(span + 1));
      end
      low_pixel = random_below(PIXELS);
      high_pixel = (low_pixel + 1 + random_below(PIXELS - 1)) % PIXELS;
      tile[32*low_pixel + 8*c +: 8] = 8'(base);
      tile[32*high_pixel + 8*c +: 8] = 8'(base + span);
    end
    return tile;
  endfunction

  function automatic logic [511:0] pred_tile(output int kind);
    logic [511:0] tile;
    logic [15:0] widths;
    logic [31:0] pixel;
    int choice;
    choice = random_below(100);
    if (choice < 15) begin
      kind = 0;
      tile = tile_with_widths(pred_corner(random_below(PRED_CORNERS)));
    end else if (choice < 20) begin
      kind = 1;
      pixel = random32();
      for (int p = 0; p < PIXELS; p++) begin
        tile[32*p +: 32] = pixel;
      end
    end else if (choice < 30) begin
      kind = 2;
      pixel = random32();
      for (int p = 0; p < PIXELS; p++) begin
        tile[32*p +: 32] = pixel;
      end
      tile[32*random_below(PIXELS) +: 32] = random_below(2) == 1 ? random32() : pixel ^ (32'd1 << random_below(32));
    end else if (choice < 45) begin
      kind = 3;
      tile = random_tile();
    end else begin
      kind = 4;
      for (int c = 0; c < 4; c++) begin
        widths[4*c +: 4] = 4'(random_below(9));
      end
      tile = tile_with_widths(widths);
    end
    return tile;
  endfunction

  // delta stimulus
  function automatic logic [15:0] mask_with_count(input int count);
    int order [PIXELS];
    int pick;
    int swap;
    logic [15:0] mask;
    for (int p = 0; p < PIXELS; p++) begin
      order[p] = p;
    end
    for (int p = PIXELS - 1; p > 0; p--) begin
      pick = random_below(p + 1);
      swap = order[p];
      order[p] = order[pick];
      order[pick] = swap;
    end
    mask = '0;
    for (int i = 0; i < count; i++) begin
      mask[order[i]] = 1'b1;
    end
    return mask;
  endfunction

  function automatic void delta_tile(output logic [511:0] tile, output logic [511:0] block, output int kind);
    logic [15:0] mask;
    logic [31:0] pixel;
    logic [31:0] flip;
    int choice;
    choice = random_below(100);
    block = random_tile();
    if (choice < 50) begin
      kind = 0;
      mask = mask_with_count(random_below(PIXELS + 1));
    end else if (choice < 65) begin
      kind = 1;
      mask = 16'(random32());
    end else if (choice < 85) begin
      kind = 2;
      mask = delta_corner(random_below(DELTA_CORNERS));
    end else if (choice < 95) begin
      kind = 3;
      pixel = random32();
      for (int p = 0; p < PIXELS; p++) begin
        block[32*p +: 32] = pixel;
      end
      mask = mask_with_count(random_below(PIXELS + 1));
    end else begin
      kind = 4;
      mask = 16'hFFFF;
    end
    tile = block;
    for (int p = 0; p < PIXELS; p++) begin
      if (mask[p]) begin
        flip = random_below(2) == 1 ? random32() : 32'd1 << random_below(32);
        if (flip == 32'd0) begin
          flip = 32'h8000_0000;
        end
        tile[32*p +: 32] = block[32*p +: 32] ^ flip;
      end
    end
    if (kind == 3 && mask == 16'h0000) begin
      tile = block;
    end
  endfunction

  // scoreboard
  expected_output pred_queue [$];
  expected_output delta_queue [$];
  expected_output pred_held;
  expected_output delta_held;
  logic pred_holding = 1'b0;
  logic delta_holding = 1'b0;
  int errors = 0;
  int pred_checked = 0;
  int delta_checked = 0;
  int hold_checks = 0;
  int pred_dropped = 0;
  int delta_dropped = 0;
  int resets = 0;
  int pred_kinds [5];
  int delta_kinds [5];
  int pred_width_seen [33];
  int delta_count_seen [17];

  function automatic void report_error(input string what, input logic [511:0] seen, input logic [511:0] wanted);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d %s", cycle, what);
      $display("  seen   %0128h", seen);
      $display("  wanted %0128h", wanted);
    end
  endfunction

  function automatic void check_pred();
    expected_output wanted;
    logic due;
    due = pred_queue.size() > 0 && pred_queue[0].due == cycle;
    if (pred_out_valid !== due) begin
      report_error($sformatf("pred out_valid %b, expected %b", pred_out_valid, due), '0, '0);
    end
    if (due) begin
      wanted = pred_queue.pop_front();
      pred_checked++;
      pred_width_seen[wanted.size]++;
      pred_held = wanted;
      pred_holding = 1'b1;
    end
    if (pred_holding) begin
      if (!due) begin
        hold_checks++;
      end
      if (pred_out_payload !== pred_held.payload) begin
        report_error(due ? "pred payload" : "pred payload not held", pred_out_payload, pred_held.payload);
      end
      if (pred_out_width_sum !== 6'(pred_held.size) || pred_out_allowed !== pred_held.allowed) begin
        report_error($sformatf("pred width sum %0d allowed %b, expected %0d %b", pred_out_width_sum, pred_out_allowed, pred_held.size, pred_held.allowed), '0, '0);
      end
    end
  endfunction

  function automatic void check_delta();
    expected_output wanted;
    logic due;
    due = delta_queue.size() > 0 && delta_queue[0].due == cycle;
    if (delta_out_valid !== due) begin
      report_error($sformatf("delta out_valid %b, expected %b", delta_out_valid, due), '0, '0);
    end
    if (due) begin
      wanted = delta_queue.pop_front();
      delta_checked++;
      delta_count_seen[wanted.size]++;
      delta_held = wanted;
      delta_holding = 1'b1;
    end
    if (delta_holding) begin
      if (!due) begin
        hold_checks++;
      end
      if (delta_out_payload !== delta_held.payload) begin
        report_error(due ? "delta payload" : "delta payload not held", delta_out_payload, delta_held.payload);
      end
      if (delta_out_count !== 5'(delta_held.size) || delta_out_allowed !== delta_held.allowed) begin
        report_error($sformatf("delta count %0d allowed %b, expected %0d %b", delta_out_count, delta_out_allowed, delta_held.size, delta_held.allowed), '0, '0);
      end
    end
  endfunction

  // Inputs carry noise in every cycle without a valid, as the slice gives no guarantee there.
  function automatic void drive_noise();
    pred_in_valid = 1'b0;
    pred_in_tile = random_tile();
    pred_in_min = random32();
    pred_in_max = random32();
    delta_in_valid = 1'b0;
    delta_in_block = random_tile();
    delta_in_tile = random_tile();
    delta_in_index = 4'(random32());
    delta_in_match = random32() % 2 == 1;
  endfunction

  int tiles;
  int seed;
  int pred_issued;
  int delta_issued;
  int pred_wait;
  int delta_wait;
  int reset_left;
  logic after_reset;

  initial begin
    expected_output wanted;
    logic [511:0] tile;
    logic [511:0] block;
    int kind;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("tiles=%d", tiles)) begin
      tiles = 20000;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    for (int i = 0; i < 8; i++) begin
      void'(random32());
    end

    drive_noise();
    rst_n = 1'b0;
    pred_issued = 0;
    delta_issued = 0;
    pred_wait = 0;
    delta_wait = 0;
    reset_left = 4;
    after_reset = 1'b0;

    while ((pred_issued < tiles || delta_issued < tiles || pred_queue.size() > 0 || delta_queue.size() > 0) && cycle < CYCLE_LIMIT) begin
      @(negedge clk);
      check_pred();
      check_delta();
      drive_noise();

      // core reset in mid-traffic, which drops every tile still in flight
      if (reset_left == 0 && cycle > 100 && random_below(1500) == 0) begin
        reset_left = 1 + random_below(3);
        resets++;
      end
      if (reset_left > 0) begin
        rst_n = 1'b0;
        reset_left--;
        after_reset = 1'b1;
        while (pred_queue.size() > 0 && pred_queue[pred_queue.size() - 1].due > cycle) begin
          void'(pred_queue.pop_back());
          pred_dropped++;
        end
        while (delta_queue.size() > 0 && delta_queue[delta_queue.size() - 1].due > cycle) begin
          void'(delta_queue.pop_back());
          delta_dropped++;
        end
        pred_holding = 1'b0;
        delta_holding = 1'b0;
        pred_wait = 0;
        delta_wait = 0;

        // a tile offered during the reset must vanish
        if (random_below(2) == 1) begin
          pred_in_valid = 1'b1;
          delta_in_valid = 1'b1;
        end
        continue;
      end
      rst_n = 1'b1;

      // Tiles come at least four cycles apart, and the first one in the first cycle after a reset.
      if (pred_wait > 0) begin
        pred_wait--;
      end
      if (delta_wait > 0) begin
        delta_wait--;
      end

      if (pred_issued < tiles && pred_wait == 0 && (after_reset || random_below(4) != 0)) begin
        tile = pred_tile(kind);
        pred_kinds[kind]++;
        pred_in_valid = 1'b1;
        pred_in_tile = tile;
        tile_endpoints(tile, pred_in_min, pred_in_max);
        wanted = pred_reference(tile);
        wanted.due = cycle + PRED_LATENCY;
        pred_queue.push_back(wanted);
        pred_issued++;
        pred_wait = SPACING + (random_below(4) == 0 ? random_below(6) : 0);
      end

      if (delta_issued < tiles && delta_wait == 0 && (after_reset || random_below(4) != 0)) begin
        delta_tile(tile, block, kind);
        delta_kinds[kind]++;
        delta_in_valid = 1'b1;
        delta_in_tile = tile;
        delta_in_block = block;
        delta_in_index = 4'(random32());
        delta_in_match = random_below(5) != 0;
        wanted = delta_reference(tile, block, delta_in_index, delta_in_match);
        wanted.due = cycle + DELTA_LATENCY;
        delta_queue.push_back(wanted);
        delta_issued++;
        delta_wait = SPACING + (random_below(4) == 0 ? random_below(6) : 0);
      end

      after_reset = 1'b0;
    end

    if (cycle >= CYCLE_LIMIT) begin
      report_error("cycle limit reached", '0, '0);
    end

    // every width sum and every count must have been seen
    for (int w = 0; w <= 32; w++) begin
      if (pred_width_seen[w] == 0) begin
        report_error($sformatf("no predictive tile with width sum %0d", w), '0, '0);
      end
    end
    for (int n = 0; n <= PIXELS; n++) begin
      if (delta_count_seen[n] == 0) begin
        report_error($sformatf("no delta tile with %0d differing pixels", n), '0, '0);
      end
    end

    $display("seed %0d, %0d cycles, %0d resets (%0d predictive and %0d delta tiles dropped)", seed, cycle, resets, pred_dropped, delta_dropped);
    $display("predictive: %0d tiles checked (corner %0d, all equal %0d, one differing %0d, random %0d, random widths %0d)", pred_checked, pred_kinds[0], pred_kinds[1], pred_kinds[2], pred_kinds[3], pred_kinds[4]);
    $display("predictive: width sum 0: %0d, 28: %0d, 29: %0d, 32: %0d tiles", pred_width_seen[0], pred_width_seen[28], pred_width_seen[29], pred_width_seen[32]);
    $display("delta: %0d tiles checked (random count %0d, random mask %0d, corner %0d, uniform entry %0d, all differ %0d)", delta_checked, delta_kinds[0], delta_kinds[1], delta_kinds[2], delta_kinds[3], delta_kinds[4]);
    $display("delta: 0 differing: %0d, 1: %0d, 15: %0d, 16: %0d tiles", delta_count_seen[0], delta_count_seen[1], delta_count_seen[15], delta_count_seen[16]);
    $display("hold checks %0d, errors %0d", hold_checks, errors);
    if (errors == 0) begin
      $display("ENC TB PASS");
      $finish;
    end else begin
      $display("ENC TB FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule

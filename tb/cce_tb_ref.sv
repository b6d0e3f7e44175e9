// Reference encoder and decoder of the compressed tile format
package cce_tb_ref;

  localparam int HISTORY_ENTRIES = 8;

  localparam int KIND_RAW = 0;
  localparam int KIND_DELTA = 1;
  localparam int KIND_PREDICTIVE = 2;
  localparam int KIND_RESTART = 3;

  typedef logic [511:0] tile_t;

  // Key layout: minimum of channel c in bits 8c+7:8c, maximum in bits 8c+39:8c+32
  function automatic logic [63:0] tile_key(tile_t tile);
    logic [63:0] key;
    logic [7:0] low;
    logic [7:0] high;
    logic [7:0] value;
    for (int ch = 0; ch < 4; ch++) begin
      low = 8'hff;
      high = 8'h00;
      for (int p = 0; p < 16; p++) begin
        value = tile[32*p + 8*ch +: 8];
        if (value < low) low = value;
        if (value > high) high = value;
      end
      key[8*ch +: 8] = low;
      key[32 + 8*ch +: 8] = high;
    end
    return key;
  endfunction

  function automatic int key_distance(logic [63:0] first, logic [63:0] second);
    int sum;
    int a;
    int b;
    sum = 0;
    for (int i = 0; i < 8; i++) begin
      a = int'(first[8*i +: 8]);
      b = int'(second[8*i +: 8]);
      sum += (a > b) ? a - b : b - a;
    end
    return sum;
  endfunction

  // Number of bits of the channel range
  function automatic int range_width(int range);
    int width;
    width = 0;
    while (range > 0) begin
      width++;
      range = range >> 1;
    end
    return width;
  endfunction

  function automatic int code_beats(logic [7:0] code);
    return (int'(code[5:0]) + 1 + 15) / 16;
  endfunction

  class history_model;
    tile_t entry_tile [HISTORY_ENTRIES];
    logic [63:0] entry_key [HISTORY_ENTRIES];
    bit entry_valid [HISTORY_ENTRIES];
    longint entry_stamp [HISTORY_ENTRIES];
    int victim;
    longint writes;

    function new();
      clear();
    endfunction

    function void clear();
      for (int e = 0; e < HISTORY_ENTRIES; e++) begin
        entry_tile[e] = '0;
        entry_key[e] = '0;
        entry_valid[e] = 1'b0;
        entry_stamp[e] = 0;
      end
      victim = 0;
      writes = 0;
    endfunction

    // Closest valid entry, ties to the most recently written one, -1 without a valid entry
    function int best_match(logic [63:0] key);
      int best;
      int best_distance;
      int distance;
      best = -1;
      best_distance = 0;
      for (int e = 0; e < HISTORY_ENTRIES; e++) begin
        if (entry_valid[e]) begin
          distance = key_distance(key, entry_key[e]);
          if (best < 0 || distance < best_distance ||
              (distance == best_distance && entry_stamp[e] > entry_stamp[best])) begin
            best = e;
            best_distance = distance;
          end
        end
      end
      return best;
    endfunction

    function void write(tile_t tile);
      writes++;
      entry_tile[victim] = tile;
      entry_key[victim] = tile_key(tile);
      entry_valid[victim] = 1'b1;
      entry_stamp[victim] = writes;
      victim = (victim + 1) % HISTORY_ENTRIES;
    endfunction
  endclass

  // Encoding that the slice must choose for this tile against this history
  function automatic void encode(history_model history, tile_t tile,
                                 output logic [7:0] code, output logic [511:0] payload,
                                 output int length);
    logic [63:0] key;
    logic [15:0] mask;
    int match;
    int differing;
    int widths [4];
    int width_sum;
    int delta_length;
    int predictive_length;
    bit delta_allowed;
    bit predictive_allowed;
    int position;
    int residual;

    key = tile_key(tile);
    match = history.best_match(key);

    // delta against the match
    mask = '0;
    differing = 0;
    if (match >= 0) begin
      for (int p = 0; p < 16; p++) begin
        if (tile[32*p +: 32] != history.entry_tile[match][32*p +: 32]) begin
          mask[p] = 1'b1;
          differing++;
        end
      end
    end
    delta_length = 20 + 32 * differing;
    delta_allowed = (match >= 0) && (delta_length < 512);

    // predictive from the tile minimum
    width_sum = 0;
    for (int ch = 0; ch < 4; ch++) begin
      widths[ch] = range_width(int'(key[32 + 8*ch +: 8]) - int'(key[8*ch +: 8]));
      width_sum += widths[ch];
    end
    predictive_length = 48 + 16 * width_sum;
    predictive_allowed = predictive_length < 512;

    payload = '0;
    if (delta_allowed && (!predictive_allowed || delta_length < predictive_length)) begin
      payload[3:0] = 4'(match);
      payload[19:4] = mask;
      position = 20;
      for (int p = 0; p < 16; p++) begin
        if (mask[p]) begin
          payload[position +: 32] = tile[32*p +: 32];
          position += 32;
        end
      end
      length = delta_length;
      code = {2'(KIND_DELTA), 6'(4 * differing + 2)};
    end else if (predictive_allowed) begin
      payload[31:0] = key[31:0];
      for (int ch = 0; ch < 4; ch++) begin
        payload[32 + 4*ch +: 4] = 4'(widths[ch]);
      end
      position = 48;
      for (int p = 0; p < 16; p++) begin
        for (int ch = 0; ch < 4; ch++) begin
          residual = int'(tile[32*p + 8*ch +: 8]) - int'(key[8*ch +: 8]);
          for (int i = 0; i < widths[ch]; i++) begin
            payload[position + i] = residual[i];
          end
          position += widths[ch];
        end
      end
      length = predictive_length;
      code = {2'(KIND_PREDICTIVE), 6'(2 * width_sum + 5)};
    end else begin
      payload = tile;
      length = 512;
      code = {2'(KIND_RAW), 6'd63};
    end
  endfunction

  // Rebuilds a tile from its size code and payload, as a receiver would
  function automatic bit decode(history_model history, logic [7:0] code, logic [511:0] payload,
                                output tile_t tile, output int length, output string reason);
    int kind;
    int field;
    int index;
    int differing;
    int widths [4];
    int width_sum;
    int position;
    int value;
    int residual;
    logic [15:0] mask;

    kind = int'(code[7:6]);
    field = int'(code[5:0]);
    tile = '0;
    length = 0;
    reason = "";

    case (kind)
      KIND_RAW: begin
        if (field != 63) begin
          reason = $sformatf("raw size code with field %0d, not 63", field);
          return 1'b0;
        end
        tile = payload;
        length = 512;
      end

      KIND_DELTA: begin
        index = int'(payload[3:0]);
        mask = payload[19:4];
        differing = $countones(mask);
        length = 20 + 32 * differing;
        if (field != 4 * differing + 2) begin
          reason = $sformatf("delta size code field %0d against %0d differing pixels", field, differing);
          return 1'b0;
        end
        if (index >= HISTORY_ENTRIES || !history.entry_valid[index]) begin
          reason = $sformatf("delta tile against entry %0d, which the receiver does not hold", index);
          return 1'b0;
        end
        position = 20;
        for (int p = 0; p < 16; p++) begin
          if (mask[p]) begin
            tile[32*p +: 32] = payload[position +: 32];
            position += 32;
          end else begin
            tile[32*p +: 32] = history.entry_tile[index][32*p +: 32];
          end
        end
      end

      KIND_PREDICTIVE: begin
        width_sum = 0;
        for (int ch = 0; ch < 4; ch++) begin
          widths[ch] = int'(payload[32 + 4*ch +: 4]);
          width_sum += widths[ch];
          if (widths[ch] > 8) begin
            reason = $sformatf("predictive width %0d in channel %0d", widths[ch], ch);
            return 1'b0;
          end
        end
        length = 48 + 16 * width_sum;
        if (field != 2 * width_sum + 5 || width_sum > 28) begin
          reason = $sformatf("predictive size code field %0d against width sum %0d", field, width_sum);
          return 1'b0;
        end
        position = 48;
        for (int p = 0; p < 16; p++) begin
          for (int ch = 0; ch < 4; ch++) begin
            residual = 0;
            for (int i = 0; i < widths[ch]; i++) begin
              residual = residual | (int'(payload[position + i]) << i);
            end
            position += widths[ch];
            value = int'(payload[8*ch +: 8]) + residual;
            if (value > 255) begin
              reason = $sformatf("predictive pixel %0d channel %0d overflows (%0d)", p, ch, value);
              return 1'b0;
            end
            tile[32*p + 8*ch +: 8] = 8'(value);
          end
        end
      end

      default: begin
        reason = "restart code paired with a tile";
        return 1'b0;
      end
    endcase
    return 1'b1;
  endfunction

  // Bench random source, independent of $urandom so that a run repeats from its seed
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h632BE59BD9B4E019;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 32'(limit));
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

endpackage

// Slice smoke test: latency, sustained rate, round trip through a decoder,
// restarts after reset and BIST, and a BIST fault
`timescale 1ns/1ps
module slice_tb;

  import cce_pkg::*;

  localparam int N = HISTORY_ENTRIES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rb_valid = 1'b0;
  logic rb_ready;
  logic [127:0] rb_data = '0;
  logic cs_valid;
  logic cs_ready = 1'b0;
  logic cs_last;
  logic cs_restart;
  logic [127:0] cs_data;
  logic sc_valid;
  logic [7:0] sc_code;
  logic sc_credit = 1'b0;
  logic bist_hold = 1'b0;
  logic bist_drained;
  logic bist_mode = 1'b0;
  logic bist_clear = 1'b0;
  logic bist_cmd_valid = 1'b0;
  logic bist_cmd_write = 1'b0;
  logic [6:0] bist_cmd_addr = '0;
  logic bist_cmd_data = 1'b0;
  logic [3:0] bist_fail;
  logic [7:0] scan_out;

  always #0.5 clk = !clk;

  cce_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .rb_valid(rb_valid),
    .rb_ready(rb_ready),
    .rb_data(rb_data),
    .cs_valid(cs_valid),
    .cs_ready(cs_ready),
    .cs_last(cs_last),
    .cs_restart(cs_restart),
    .cs_data(cs_data),
    .sc_valid(sc_valid),
    .sc_code(sc_code),
    .sc_credit(sc_credit),
    .bist_hold(bist_hold),
    .bist_drained(bist_drained),
    .bist_mode(bist_mode),
    .bist_clear(bist_clear),
    .bist_cmd_valid(bist_cmd_valid),
    .bist_cmd_write(bist_cmd_write),
    .bist_cmd_addr(bist_cmd_addr),
    .bist_cmd_data(bist_cmd_data),
    .bist_fail(bist_fail),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Tiles and their generator
  typedef logic [511:0] tile_t;

  tile_t send_queue[$];
  tile_t expect_queue[$];
  int accept_cycle[$];
  tile_t recent[$];
  int next_beat = 0;

  function automatic tile_t random_tile();
    tile_t tile;
    for (int w = 0; w < 16; w++) begin
      tile[32*w +: 32] = $urandom;
    end
    return tile;
  endfunction

  function automatic tile_t smooth_tile();
    tile_t tile;
    logic [7:0] base [4];
    int width [4];
    for (int c = 0; c < 4; c++) begin
      width[c] = $urandom_range(0, 5);
      base[c] = 8'($urandom_range(0, 255 - (1 << width[c])));
    end
    for (int p = 0; p < 16; p++) begin
      for (int c = 0; c < 4; c++) begin
        tile[32*p + 8*c +: 8] = base[c] + 8'($urandom_range(0, (1 << width[c]) - 1));
      end
    end
    return tile;
  endfunction

  // Redraws a few pixels inside the tile's own channel ranges, so the delta
  // and predictive lengths come close to each other
  function automatic tile_t redraw_tile(tile_t tile);
    logic [63:0] key;
    int pixel;
    key = key_of(tile);
    repeat ($urandom_range(1, 10)) begin
      pixel = $urandom_range(0, 15);
      for (int c = 0; c < 4; c++) begin
        tile[32*pixel + 8*c +: 8] = 8'($urandom_range(int'(key[8*c +: 8]), int'(key[32 + 8*c +: 8])));
      end
    end
    return tile;
  endfunction

  function automatic tile_t make_tile();
    tile_t tile;
    int choice;
    choice = $urandom_range(0, 99);
    if (recent.size() == 0 || choice < 25) begin
      tile = random_tile();
    end else if (choice < 45) begin
      tile = smooth_tile();
    end else if (choice < 55) begin
      tile = recent[$urandom_range(0, recent.size() - 1)];
    end else if (choice < 75) begin
      tile = redraw_tile(recent[$urandom_range(0, recent.size() - 1)]);
    end else begin
      tile = recent[$urandom_range(0, recent.size() - 1)];
      repeat ($urandom_range(1, 8)) begin
        tile[32*$urandom_range(0, 15) +: 32] = $urandom;
      end
    end
    recent.push_back(tile);
    if (recent.size() > N) begin
      void'(recent.pop_front());
    end
    return tile;
  endfunction

  // Reference model of the encoder choice, and the decoder's history
  tile_t history [N];
  bit history_valid [N];
  int victim = 0;

  function automatic logic [63:0] key_of(tile_t tile);
    logic [7:0] low;
    logic [7:0] high;
    logic [63:0] key;
    for (int c = 0; c < 4; c++) begin
      low = 8'hff;
      high = 8'h00;
      for (int p = 0; p < 16; p++) begin
        if (tile[32*p + 8*c +: 8] < low) low = tile[32*p + 8*c +: 8];
        if (tile[32*p + 8*c +: 8] > high) high = tile[32*p + 8*c +: 8];
      end
      key[8*c +: 8] = low;
      key[32 + 8*c +: 8] = high;
    end
    return key;
  endfunction

  function automatic int width_of(logic [7:0] range);
    int width = 0;
    for (int b = 0; b < 8; b++) begin
      if (range[b]) width = b + 1;
    end
    return width;
  endfunction

  function automatic logic [7:0] model_code(tile_t tile, output int index);
    logic [63:0] key;
    logic [63:0] entry_key;
    int best = -1;
    int best_distance = 0;
    int best_age = 0;
    int distance;
    int age;
    int differing;
    int total_width;
    int delta_bits;
    int pred_bits;
    bit delta_ok;
    bit pred_ok;
    key = key_of(tile);
    index = -1;
    for (int e = 0; e < N; e++) begin
      if (history_valid[e]) begin
        entry_key = key_of(history[e]);
        distance = 0;
        for (int k = 0; k < 8; k++) begin
          distance += (key[8*k +: 8] > entry_key[8*k +: 8]) ? int'(key[8*k +: 8] - entry_key[8*k +: 8])
                                                            : int'(entry_key[8*k +: 8] - key[8*k +: 8]);
        end
        age = (victim - 1 - e + 2 * N) % N;
        if (best < 0 || distance < best_distance || (distance == best_distance && age < best_age)) begin
          best = e;
          best_distance = distance;
          best_age = age;
        end
      end
    end
    differing = 0;
    if (best >= 0) begin
      for (int p = 0; p < 16; p++) begin
        if (tile[32*p +: 32] != history[best][32*p +: 32]) differing++;
      end
    end
    total_width = 0;
    for (int c = 0; c < 4; c++) begin
      total_width += width_of(key[32 + 8*c +: 8] - key[8*c +: 8]);
    end
    index = best;
    delta_bits = 20 + 32 * differing;
    pred_bits = 48 + 16 * total_width;
    delta_ok = (best >= 0) && (delta_bits < 512);
    pred_ok = pred_bits < 512;
    if (delta_ok && (!pred_ok || delta_bits < pred_bits)) begin
      return {KIND_DELTA, 6'((delta_bits + 7) / 8 - 1)};
    end else if (pred_ok) begin
      return {KIND_PRED, 6'((pred_bits + 7) / 8 - 1)};
    end
    return {KIND_RAW, 6'd63};
  endfunction

  function automatic tile_t decode(logic [7:0] code, logic [511:0] payload, output bit bad);
    tile_t tile;
    int position;
    int length;
    int total_width;
    int width [4];
    logic [15:0] mask;
    logic [3:0] index;
    int j;
    bad = 1'b0;
    tile = '0;
    case (code[7:6])
      KIND_RAW: begin
        tile = payload;
        length = 512;
      end
      KIND_DELTA: begin
        index = payload[3:0];
        mask = payload[19:4];
        if (index >= N || !history_valid[index]) bad = 1'b1;
        j = 0;
        for (int p = 0; p < 16; p++) begin
          if (mask[p]) begin
            tile[32*p +: 32] = payload[20 + 32*j +: 32];
            j++;
          end else begin
            tile[32*p +: 32] = history[index][32*p +: 32];
          end
        end
        length = 20 + 32 * j;
      end
      default: begin
        total_width = 0;
        for (int c = 0; c < 4; c++) begin
          width[c] = int'(payload[32 + 4*c +: 4]);
          total_width += width[c];
        end
        position = 48;
        for (int p = 0; p < 16; p++) begin
          for (int c = 0; c < 4; c++) begin
            logic [7:0] residual;
            residual = '0;
            for (int b = 0; b < width[c]; b++) begin
              residual[b] = payload[position];
              position++;
            end
            tile[32*p + 8*c +: 8] = payload[8*c +: 8] + residual;
          end
        end
        length = 48 + 16 * total_width;
      end
    endcase
    if (int'(code[5:0]) != (length + 7) / 8 - 1) bad = 1'b1;
    for (int b = length; b < 512; b++) begin
      if (payload[b] !== 1'b0) bad = 1'b1;
    end
    return tile;
  endfunction

  // Receiver side
  logic [7:0] code_queue[$];
  logic [129:0] beat_queue[$];
  int beat_cycle[$];
  bit expect_restart = 1'b1;
  int restart_number = -1;
  int restarts = 0;
  int decoded = 0;
  int kind_count [4] = '{0, 0, 0, 0};
  int latency_min = 1000;
  int latency_max = 0;
  bit measure_latency = 1'b0;

  task automatic receive();
    logic [7:0] code;
    logic [511:0] payload;
    logic [129:0] beat;
    int beats;
    bit bad;
    tile_t tile;
    tile_t expected;
    logic [7:0] model;
    int model_index;
    forever begin
      if (code_queue.size() == 0) break;
      code = code_queue[0];
      beats = (code[7:6] == KIND_RESTART) ? 1 : int'(code[5:4]) + 1;
      if (beat_queue.size() < beats) break;
      void'(code_queue.pop_front());
      if (code[7:6] == KIND_RESTART) begin
        beat = beat_queue.pop_front();
        void'(beat_cycle.pop_front());
        if (!expect_restart) fail("restart code not expected");
        if (beat[129:128] != 2'b11 || beat[127:0] != {122'd0, code[5:0]}) begin
          fail($sformatf("restart beat %h does not match code %h", beat, code));
        end
        if (restart_number >= 0 && int'(code[5:0]) != ((restart_number + 1) % 64)) begin
          fail($sformatf("restart number %0d after %0d", code[5:0], restart_number));
        end
        restart_number = int'(code[5:0]);
        expect_restart = 1'b0;
        restarts++;
        for (int e = 0; e < N; e++) history_valid[e] = 1'b0;
        victim = 0;
        continue;
      end
      if (expect_restart) fail("tile code before the restart code");
      payload = '0;
      for (int b = 0; b < beats; b++) begin
        beat = beat_queue.pop_front();
        if (b == 0 && measure_latency) begin
          int latency;
          latency = beat_cycle[0] - accept_cycle[0];
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
        end
        void'(beat_cycle.pop_front());
        if (beat[129] != 1'b0) fail("cs_restart on a tile beat");
        if (beat[128] != (b == beats - 1)) fail("cs_last misplaced");
        payload[128*b +: 128] = beat[127:0];
      end
      void'(accept_cycle.pop_front());
      if (expect_queue.size() == 0) begin
        fail("tile sent that was never accepted");
        continue;
      end
      expected = expect_queue.pop_front();
      model = model_code(expected, model_index);
      if (model != code) begin
        fail($sformatf("tile %0d code %h, model %h", decoded, code, model));
      end else if (code[7:6] == KIND_DELTA && int'(payload[3:0]) != model_index) begin
        fail($sformatf("tile %0d delta against entry %0d, model %0d", decoded, payload[3:0], model_index));
      end
      tile = decode(code, payload, bad);
      if (bad) fail($sformatf("tile %0d payload malformed, code %h", decoded, code));
      if (tile !== expected) fail($sformatf("tile %0d decoded wrongly, code %h", decoded, code));
      history[victim] = expected;
      history_valid[victim] = 1'b1;
      victim = (victim + 1) % N;
      kind_count[code[7:6]]++;
      decoded++;
    end
  endtask

  // Interface activity, sampled and driven at the falling edge
  int valid_percent = 100;
  int ready_percent = 100;
  int credit_delay_min = 10;
  int credit_delay_max = 10;
  int credit_due[$];
  int credit_waiting = 0;
  bit check_ready = 1'b0;
  bit seen_transfer = 1'b0;
  int ready_falls = 0;
  int accepted_beats = 0;
  bit rb_taken = 1'b0;

  // Inputs for the next edge are driven first. No slice output depends on an
  // input in the same cycle, so the transfers at that edge are known here.
  always @(negedge clk) begin
    if (!(rb_valid && !rb_taken)) begin
      rb_valid = rst_n && (send_queue.size() > 0) && ($urandom_range(1, 100) <= valid_percent);
    end
    if (send_queue.size() > 0) begin
      rb_data = send_queue[0][128*next_beat +: 128];
    end
    cs_ready = ($urandom_range(1, 100) <= ready_percent);

    // Coalescer credits, at most one per cycle
    while (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      credit_waiting++;
    end
    sc_credit = rst_n && (credit_waiting > 0);
    if (credit_waiting > 0) credit_waiting--;

    rb_taken = 1'b0;
    if (rst_n) begin
      if (check_ready && seen_transfer && !rb_ready) ready_falls++;
      if (rb_valid && rb_ready) begin
        rb_taken = 1'b1;
        seen_transfer = 1'b1;
        accepted_beats++;
        if (next_beat == 0) accept_cycle.push_back(cycle + 1);
        next_beat++;
        if (next_beat == 4) begin
          expect_queue.push_back(send_queue.pop_front());
          next_beat = 0;
        end
      end
      if (cs_valid && cs_ready) begin
        beat_queue.push_back({cs_restart, cs_last, cs_data});
        beat_cycle.push_back(cycle + 1);
      end
      if (sc_valid) begin
        code_queue.push_back(sc_code);
        credit_due.push_back(cycle + $urandom_range(credit_delay_min, credit_delay_max));
      end
      receive();
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_drained(int limit);
    int waited = 0;
    while (!(send_queue.size() == 0 && expect_queue.size() == 0 && next_beat == 0)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("traffic did not drain");
        return;
      end
    end
    wait_cycles(8);
  endtask

  task automatic send_tiles(int count);
    repeat (count) send_queue.push_back(make_tile());
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    rb_valid = 1'b0;
    wait_cycles(16);
    send_queue.delete();
    expect_queue.delete();
    accept_cycle.delete();
    code_queue.delete();
    beat_queue.delete();
    beat_cycle.delete();
    credit_due.delete();
    credit_waiting = 0;
    next_beat = 0;
    for (int e = 0; e < N; e++) history_valid[e] = 1'b0;
    victim = 0;
    expect_restart = 1'b1;
    rst_n = 1'b1;
  endtask

  // BIST operation on the command bus, then time for the sticky bits
  task automatic bist_op(bit write, int addr, bit data);
    bist_cmd_valid = 1'b1;
    bist_cmd_write = write;
    bist_cmd_addr = 7'(addr);
    bist_cmd_data = data;
    @(negedge clk);
    bist_cmd_valid = 1'b0;
    wait_cycles(6);
  endtask

  task automatic expect_fail(logic [3:0] expected, string step);
    if (bist_fail !== expected) fail($sformatf("%s: bist_fail %b, expected %b", step, bist_fail, expected));
  endtask

  initial begin
    int first_cycle;
    for (int e = 0; e < N; e++) history_valid[e] = 1'b0;
    fork
      begin
        #2ms;
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    // Restart after the first reset, then one tile on an empty slice
    core_reset();
    wait_cycles(30);
    if (restarts != 1) fail("no restart code and beat after reset");
    if (!bist_drained) fail("bist_drained low on an empty slice");
    measure_latency = 1'b1;
    send_tiles(1);
    wait_drained(200);
    $display("first tile latency %0d cycles", latency_max);
    if (latency_max != 16) fail("first-beat latency is not 16 cycles");

    // Sustained full rate with the outputs ready
    latency_min = 1000;
    latency_max = 0;
    check_ready = 1'b1;
    seen_transfer = 1'b0;
    accepted_beats = 0;
    send_tiles(2000);
    first_cycle = cycle;
    wait_drained(20000);
    check_ready = 1'b0;
    measure_latency = 1'b0;
    $display("sustained: %0d tiles decoded, %0d beats in %0d cycles, rb_ready fell %0d times, latency %0d to %0d",
             decoded, accepted_beats, cycle - first_cycle, ready_falls, latency_min, latency_max);
    $display("kinds so far: raw %0d, delta %0d, predictive %0d", kind_count[0], kind_count[1], kind_count[2]);
    if (ready_falls != 0) fail("rb_ready fell at full rate");
    if (latency_max != 16 || latency_min != 16) fail("latency not 16 cycles at full rate");

    // Random back-pressure on every port
    valid_percent = 70;
    ready_percent = 40;
    credit_delay_min = 4;
    credit_delay_max = 30;
    send_tiles(600);
    wait_drained(40000);
    $display("back-pressure: %0d tiles decoded", decoded);

    // Stream stopped until the staging buffer is full, then released
    valid_percent = 100;
    ready_percent = 0;
    accepted_beats = 0;
    send_tiles(60);
    wait_cycles(400);
    $display("stream stopped: %0d beats accepted, rb_ready %b", accepted_beats, rb_ready);
    if (rb_ready) fail("rb_ready high with the staging buffer full");
    if (accepted_beats < STAGING_BEATS) fail("staging buffer not filled");
    ready_percent = 100;
    wait_drained(20000);
    valid_percent = 70;
    ready_percent = 40;

    // Core reset in mid-traffic
    send_tiles(100);
    wait_cycles($urandom_range(40, 120));
    core_reset();
    wait_cycles(30);
    if (restarts != 2) fail("no restart after the mid-traffic reset");
    send_tiles(100);
    wait_drained(20000);
    $display("after reset: %0d tiles decoded", decoded);

    // BIST: hold, drain, write and read back, then a stuck bit per macro
    valid_percent = 100;
    ready_percent = 100;
    send_tiles(20);
    while (send_queue.size() != 0) @(negedge clk);
    bist_hold = 1'b1;
    @(negedge clk);
    if (rb_ready) fail("rb_ready high in the cycle after bist_hold");
    if (bist_drained) fail("bist_drained high with tiles in flight");
    wait_drained(2000);
    if (!bist_drained) fail("bist_drained low after drain");
    bist_mode = 1'b1;
    wait_cycles(4);
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    bist_op(1'b1, 5, 1'b0);
    bist_op(1'b0, 5, 1'b0);
    expect_fail(4'b0000, "clean read of zeros");
    bist_op(1'b1, 70, 1'b1);
    bist_op(1'b0, 70, 1'b1);
    expect_fail(4'b0000, "clean read of ones above the history");
    bist_op(1'b0, 5, 1'b1);
    expect_fail(4'b1111, "zeros read against ones");
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    wait_cycles(2);
    expect_fail(4'b0000, "after clear");
    cce_sram_fault_pkg::stuck_bit = 17;
    cce_sram_fault_pkg::stuck_path = "u_staging.u_ram_hi.u_macro";
    bist_op(1'b0, 5, 1'b0);
    expect_fail(4'b1000, "stuck bit in staging high");
    cce_sram_fault_pkg::stuck_bit = 200;
    cce_sram_fault_pkg::stuck_path = "u_history.u_ram_lo.u_macro";
    bist_op(1'b0, 5, 1'b0);
    expect_fail(4'b1001, "stuck bit in history low");
    bist_op(1'b0, 70, 1'b1);
    expect_fail(4'b1001, "history left alone above address 63");
    cce_sram_fault_pkg::stuck_path = "";
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    wait_cycles(4);
    bist_mode = 1'b0;
    expect_restart = 1'b1;
    wait_cycles(30);
    bist_hold = 1'b0;
    if (restarts != 3) fail("no restart after BIST");

    // Traffic after BIST decodes against a cleared history
    send_tiles(200);
    wait_drained(20000);
    $display("after BIST: %0d tiles decoded, restarts %0d, last restart number %0d", decoded, restarts, restart_number);
    $display("kinds: raw %0d, delta %0d, predictive %0d", kind_count[0], kind_count[1], kind_count[2]);
    if (kind_count[0] < 50 || kind_count[1] < 50 || kind_count[2] < 50) fail("a kind of tile was hardly seen");
    if (code_queue.size() != 0 || beat_queue.size() != 0) fail("codes or beats left unpaired");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

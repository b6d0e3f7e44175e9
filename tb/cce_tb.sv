// Top-level testbench of vyatka_cce
`timescale 1ns / 1ps

module cce_tb;
  import cce_tb_ref::*;

  localparam int SLICES = 8;
  localparam real HCLK_PERIOD = 2.5;
  localparam real TCK_PERIOD = 20.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CORE_RESET_REACH = 12;
  localparam int CORE_RELEASE_SAMPLES = 3;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam real TAP_RESET_NS = 20.0;
  localparam int WORKLOAD_TILES = 2000;
  localparam int EMPTY_LATENCY = 16;
  localparam int LATENCY_LIMIT = 20;
  localparam int BIST_CYCLE_LIMIT = 2000;
  localparam int BIST_HOLD_LIMIT = 32;
  localparam int BIST_BUSY_HCLK = 16;
  localparam int STAGING_NEARLY_FULL = 120;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_META_IDLE = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_BIST_FAIL = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'hCC010808;
  localparam logic [31:0] META_IDLE_RESET = 32'h0000_0040;
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_PASS = 2;
  localparam int STATUS_REFUSED = 3;
  localparam int STATUS_FLUSH_PENDING = 4;
  localparam int STATUS_CONFIG_PENDING = 5;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b1000;
  localparam logic [3:0] IR_MBIST_RUN = 4'b1001;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1CCE0001;

  // Driver modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;
  localparam int READY_TOGGLE = 3;
  localparam int CONTENT_RANDOM = 0;
  localparam int CONTENT_MIXED = 1;

  // How an input epoch ended
  localparam int EPOCH_OPEN = 0;
  localparam int EPOCH_RESET = 1;
  localparam int EPOCH_BIST = 2;

  // What the macro models must see while a BIST request holds the slices
  localparam int MARCH_OFF = 0;
  localparam int MARCH_FULL = 1;
  localparam int MARCH_NONE = 2;

  // Ports
  logic clk;
  logic hclk;
  logic tck;
  logic rst_n;
  logic hresetn;
  logic trst_n;
  logic scan_en;
  logic [67:0] scan_in;
  logic [67:0] scan_out;
  logic [7:0] rb_valid;
  logic [7:0] rb_ready;
  logic [1023:0] rb_data;
  logic [7:0] cs_valid;
  logic [7:0] cs_ready;
  logic [7:0] cs_last;
  logic [7:0] cs_restart;
  logic [1023:0] cs_data;
  logic meta_valid;
  logic meta_ready;
  logic [127:0] meta_data;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic tms;
  logic tdi;
  logic tdo;

  // Single AHB-Lite slave, so the bus HREADY is its own HREADYOUT
  assign hready = hreadyout;

  vyatka_cce dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rb_valid(rb_valid),
    .rb_ready(rb_ready),
    .rb_data(rb_data),
    .cs_valid(cs_valid),
    .cs_ready(cs_ready),
    .cs_last(cs_last),
    .cs_restart(cs_restart),
    .cs_data(cs_data),
    .meta_valid(meta_valid),
    .meta_ready(meta_ready),
    .meta_data(meta_data),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n)
  );

  // Run control
  real clk_period;
  string test_name;
  int seed;
  int errors;
  random_source random;
  bit tck_running;
  bit scan_noise;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL %s edge %0d (%0t): %s", test_name, core_edge, $realtime, message);
    end
    if (errors == 20) begin
      $display("BENCH FAIL %s: too many failures, stopping", test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("note %s edge %0d (%0t): %s", test_name, core_edge, $realtime, message);
  endfunction

  // Core-side state
  longint core_edge;
  bit monitor_on;
  int core_low_samples;
  int core_release_check;
  int core_high_samples;

  // Render-backend driver
  int cs_ready_mode [SLICES];
  int cs_ready_chance [SLICES];
  int meta_ready_mode;
  int meta_ready_chance;
  int tiles_to_send [SLICES];
  int content_mode [SLICES];
  tile_t tile_plan [SLICES][$];
  int gap_chance [SLICES];
  int beat_limit [SLICES];
  tile_t current_tile [SLICES];
  int current_beat [SLICES];
  bit tile_active [SLICES];
  bit offer_valid [SLICES];
  bit accepted [SLICES];
  tile_t recent_tiles [SLICES][$];
  bit ready_watch;
  longint input_held_samples;
  bit rb_ready_moved;
  logic [7:0] rb_ready_before;

  // Input side of the scoreboard
  typedef struct {
    int epoch;
    tile_t tile;
    longint start_edge;
    bit empty_slice;
  } expected_t;

  expected_t expected_queue [SLICES][$];
  int input_epoch;
  int epoch_end [int];
  tile_t input_tile [SLICES];
  int input_beats [SLICES];
  longint input_start_edge [SLICES];
  bit input_empty_slice [SLICES];
  tile_t last_complete_tile [SLICES];
  bit have_last_tile [SLICES];
  longint input_tiles_total [SLICES];
  longint accepted_beats_total;
  longint first_accept_edge;
  longint last_accept_edge;

  // Receiver side
  typedef struct {
    bit restart;
    int number;
    logic [511:0] payload;
    int beats;
    longint first_edge;
  } stream_item_t;

  typedef struct {
    bit restart;
    logic [7:0] code;
  } code_item_t;

  stream_item_t stream_queue [SLICES][$];
  code_item_t code_queue [SLICES][$];
  logic [511:0] partial_payload [SLICES];
  int partial_beats [SLICES];
  int cut_tile_beats [SLICES];
  longint partial_first_edge [SLICES];
  int output_epoch [SLICES];
  int last_restart_number [SLICES];
  bit expect_restart_beat [SLICES];
  bit expect_restart_code [SLICES];
  history_model history [SLICES];
  longint decoded_tiles [SLICES];
  longint epoch_decoded [SLICES];
  longint restarts_paired [SLICES];
  longint restart_beats_seen [SLICES];
  longint stream_tiles_total [SLICES];
  longint last_first_beat_edge [SLICES];
  longint meta_beats_seen [SLICES];
  longint last_meta_edge [SLICES];
  int last_meta_count [SLICES];
  int kind_count [4];
  int max_latency;
  int latency_overruns [SLICES];
  bit latency_limit_check;
  bit latency_exact_check;

  // Previous core sample
  logic [7:0] previous_cs_valid;
  logic [7:0] previous_cs_ready;
  logic [7:0] previous_cs_last;
  logic [7:0] previous_cs_restart;
  logic [1023:0] previous_cs_data;
  logic previous_meta_valid;
  logic previous_meta_ready;
  logic [127:0] previous_meta_data;
  logic [7:0] previous_rb_ready;
  bit previous_core_low;

  // BIST hold of the render-backend ports
  longint hold_events;
  longint hold_start_edge;
  longint hold_end_edge;
  bit hold_active;
  bit bist_epoch_pending;
  longint bist_request_edge;
  int march_expect;
  string march_what;

  // Tile content
  function automatic tile_t random_tile();
    tile_t tile;
    for (int p = 0; p < 16; p++) begin
      tile[32*p +: 32] = random.next();
    end
    return tile;
  endfunction

  function automatic tile_t constant_tile(logic [31:0] color);
    tile_t tile;
    for (int p = 0; p < 16; p++) begin
      tile[32*p +: 32] = color;
    end
    return tile;
  endfunction

  // Channel c takes values from a random base up to width bits above it
  function automatic tile_t narrow_tile(int width_red, int width_green, int width_blue, int width_alpha);
    tile_t tile;
    int widths [4];
    int base [4];
    int span;
    widths[0] = width_red;
    widths[1] = width_green;
    widths[2] = width_blue;
    widths[3] = width_alpha;
    for (int ch = 0; ch < 4; ch++) begin
      span = (1 << widths[ch]) - 1;
      base[ch] = random.below(256 - span);
    end
    for (int p = 0; p < 16; p++) begin
      for (int ch = 0; ch < 4; ch++) begin
        tile[32*p + 8*ch +: 8] = 8'(base[ch] + random.below(((1 << widths[ch]) - 1) + 1));
      end
    end
    return tile;
  endfunction

  // Forces each channel's range to exactly its width, so the width sum is known
  function automatic tile_t exact_width_tile(int width_red, int width_green, int width_blue, int width_alpha);
    tile_t tile;
    int widths [4];
    int range;
    int low;
    int first;
    int second;
    widths[0] = width_red;
    widths[1] = width_green;
    widths[2] = width_blue;
    widths[3] = width_alpha;
    tile = narrow_tile(0, 0, 0, 0);
    for (int ch = 0; ch < 4; ch++) begin
      if (widths[ch] == 0) begin
        continue;
      end
      range = (1 << (widths[ch] - 1)) + random.below(1 << (widths[ch] - 1));
      low = random.below(256 - range);
      for (int p = 0; p < 16; p++) begin
        tile[32*p + 8*ch +: 8] = 8'(low + random.below(range + 1));
      end
      first = random.below(8);
      second = 8 + random.below(8);
      tile[32*first + 8*ch +: 8] = 8'(low);
      tile[32*second + 8*ch +: 8] = 8'(low + range);
    end
    return tile;
  endfunction

  function automatic tile_t change_pixels(tile_t tile, int count);
    int order [16];
    int pick;
    int swap;
    logic [31:0] value;
    for (int p = 0; p < 16; p++) begin
      order[p] = p;
    end
    for (int p = 0; p < 16; p++) begin
      pick = p + random.below(16 - p);
      swap = order[p];
      order[p] = order[pick];
      order[pick] = swap;
    end
    for (int i = 0; i < count; i++) begin
      value = tile[32*order[i] +: 32] ^ (random.next() | 32'h1);
      tile[32*order[i] +: 32] = value;
    end
    return tile;
  endfunction

  // Swaps pixel pairs that differ, which keeps the key and changes the pixels
  function automatic tile_t permute_tile(tile_t tile, int swaps);
    int first;
    int second;
    logic [31:0] value;
    for (int i = 0; i < swaps; i++) begin
      for (int attempt = 0; attempt < 16; attempt++) begin
        first = random.below(16);
        second = random.below(16);
        if (tile[32*first +: 32] != tile[32*second +: 32]) begin
          break;
        end
      end
      value = tile[32*first +: 32];
      tile[32*first +: 32] = tile[32*second +: 32];
      tile[32*second +: 32] = value;
    end
    return tile;
  endfunction

  function automatic tile_t recent_tile(int s);
    if (recent_tiles[s].size() == 0) begin
      return random_tile();
    end
    return recent_tiles[s][random.below(recent_tiles[s].size())];
  endfunction

  function automatic tile_t mixed_tile(int s);
    int choice;
    choice = random.below(100);
    if (choice < 20) begin
      return random_tile();
    end else if (choice < 45) begin
      return narrow_tile(random.below(9), random.below(9), random.below(9), random.below(9));
    end else if (choice < 62) begin
      return recent_tile(s);
    end else if (choice < 80) begin
      return change_pixels(recent_tile(s), 1 + random.below(16));
    end else if (choice < 88) begin
      return permute_tile(recent_tile(s), 1 + random.below(3));
    end else begin
      return constant_tile(random.next());
    end
  endfunction

  function automatic tile_t next_tile(int s);
    tile_t tile;
    if (tile_plan[s].size() > 0) begin
      tile = tile_plan[s].pop_front();
    end else begin
      tiles_to_send[s]--;
      if (content_mode[s] == CONTENT_MIXED) begin
        tile = mixed_tile(s);
      end else begin
        tile = random_tile();
      end
    end
    recent_tiles[s].push_back(tile);
    if (recent_tiles[s].size() > 16) begin
      void'(recent_tiles[s].pop_front());
    end
    return tile;
  endfunction

  function automatic bit driver_idle();
    for (int s = 0; s < SLICES; s++) begin
      if (tile_active[s] || tile_plan[s].size() > 0 || tiles_to_send[s] > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Ready inputs of the stream and metadata ports
  function automatic void drive_ready();
    for (int s = 0; s < SLICES; s++) begin
      case (cs_ready_mode[s])
        READY_ALWAYS: cs_ready[s] = 1'b1;
        READY_RANDOM: cs_ready[s] = random.percent(cs_ready_chance[s]);
        READY_HELD: cs_ready[s] = 1'b0;
        default: cs_ready[s] = !cs_ready[s];
      endcase
    end
    case (meta_ready_mode)
      READY_ALWAYS: meta_ready = 1'b1;
      READY_RANDOM: meta_ready = random.percent(meta_ready_chance);
      READY_HELD: meta_ready = 1'b0;
      default: meta_ready = !meta_ready;
    endcase
    if (scan_noise) begin
      scan_in[31:0] = random.next();
      scan_in[63:32] = random.next();
      scan_in[67:64] = 4'(random.next());
    end else begin
      scan_in = '0;
    end
  endfunction

  // Beats are offered in order and held until taken
  function automatic void drive_render_backend();
    for (int s = 0; s < SLICES; s++) begin
      if (accepted[s]) begin
        accepted[s] = 1'b0;
        offer_valid[s] = 1'b0;
        current_beat[s]++;
        if (current_beat[s] == 4) begin
          current_beat[s] = 0;
          tile_active[s] = 1'b0;
        end
      end
      if (!offer_valid[s] && !random.percent(gap_chance[s])) begin
        if (!tile_active[s] && (tile_plan[s].size() > 0 || tiles_to_send[s] > 0)) begin
          current_tile[s] = next_tile(s);
          current_beat[s] = 0;
          tile_active[s] = 1'b1;
        end
        if (tile_active[s] && current_beat[s] < beat_limit[s]) begin
          offer_valid[s] = 1'b1;
        end
      end
      rb_valid[s] = offer_valid[s];
      rb_data[128*s +: 128] = current_tile[s][128*current_beat[s] +: 128];
    end
  endfunction

  // Input scoreboard
  function automatic void record_input_beat(int s, logic [127:0] data, longint at_edge);
    if (input_beats[s] == 0) begin
      input_start_edge[s] = at_edge;
      input_empty_slice[s] = input_tiles_total[s] == stream_tiles_total[s] && partial_beats[s] == 0;
    end
    input_tile[s][128*input_beats[s] +: 128] = data;
    input_beats[s]++;
    accepted_beats_total++;
    if (first_accept_edge < 0) begin
      first_accept_edge = at_edge;
    end
    last_accept_edge = at_edge;
    if (input_beats[s] == 4) begin
      expected_queue[s].push_back('{input_epoch, input_tile[s], input_start_edge[s], input_empty_slice[s]});
      last_complete_tile[s] = input_tile[s];
      have_last_tile[s] = 1'b1;
      input_beats[s] = 0;
      input_tiles_total[s]++;
    end
  endfunction

  function automatic void start_epoch(int how_ended);
    epoch_end[input_epoch] = how_ended;
    input_epoch++;
    epoch_end[input_epoch] = EPOCH_OPEN;
    for (int s = 0; s < SLICES; s++) begin
      input_beats[s] = 0;
      expect_restart_beat[s] = 1'b1;
      expect_restart_code[s] = 1'b1;
    end
  endfunction

  // Drops the expected tiles of epochs that the receiver has left behind
  function automatic void drop_old_expected(int s);
    while (expected_queue[s].size() > 0 && expected_queue[s][0].epoch < output_epoch[s]) begin
      if (epoch_end.exists(expected_queue[s][0].epoch) &&
          epoch_end[expected_queue[s][0].epoch] != EPOCH_RESET) begin
        fail($sformatf("slice %0d: tile of epoch %0d accepted and never sent, though no core reset ended that epoch",
                       s, expected_queue[s][0].epoch));
      end
      void'(expected_queue[s].pop_front());
    end
  endfunction

  function automatic void restart_paired(int s, int number, int dropped_codes, int dropped_tiles);
    int step;
    if (output_epoch[s] >= 0) begin
      step = (number - last_restart_number[s] + 64) % 64;
      if (step != 1) begin
        fail($sformatf("slice %0d: restart number %0d follows %0d", s, number, last_restart_number[s]));
      end
      if ((dropped_codes > 0 || dropped_tiles > 0) && epoch_end.exists(output_epoch[s]) &&
          epoch_end[output_epoch[s]] == EPOCH_BIST) begin
        fail($sformatf("slice %0d: %0d codes and %0d tiles unpaired at a BIST restart", s, dropped_codes, dropped_tiles));
      end
    end
    last_restart_number[s] = number;
    output_epoch[s]++;
    restarts_paired[s]++;
    epoch_decoded[s] = 0;
    history[s].clear();
    drop_old_expected(s);
  endfunction

  function automatic void pair_tile(int s, logic [7:0] code, stream_item_t item);
    expected_t expected;
    logic [7:0] reference_code;
    logic [511:0] reference_payload;
    int reference_length;
    tile_t decoded;
    int length;
    string reason;
    bit decoded_ok;
    int latency;
    logic [511:0] padding;

    if (output_epoch[s] < 0) begin
      fail($sformatf("slice %0d: tile with code %02h before the first restart", s, code));
      return;
    end
    drop_old_expected(s);
    if (expected_queue[s].size() == 0 || expected_queue[s][0].epoch != output_epoch[s]) begin
      fail($sformatf("slice %0d: tile with code %02h sent, but no tile of epoch %0d is outstanding",
                     s, code, output_epoch[s]));
      return;
    end
    expected = expected_queue[s].pop_front();

    encode(history[s], expected.tile, reference_code, reference_payload, reference_length);
    decoded_ok = decode(history[s], code, item.payload, decoded, length, reason);

    if (item.beats != code_beats(code)) begin
      fail($sformatf("slice %0d: code %02h needs %0d beats, the stream sent %0d", s, code, code_beats(code), item.beats));
    end
    if (!decoded_ok) begin
      fail($sformatf("slice %0d tile %0d: %s", s, decoded_tiles[s], reason));
    end else begin
      padding = item.payload;
      if (length < 512) begin
        padding = padding >> length;
      end else begin
        padding = '0;
      end
      if (padding != '0) begin
        fail($sformatf("slice %0d tile %0d: payload bits past %0d are not zero", s, decoded_tiles[s], length));
      end
      if (decoded != expected.tile) begin
        fail($sformatf("slice %0d tile %0d: decoded tile differs from the tile sent (code %02h)",
                       s, decoded_tiles[s], code));
      end
    end
    if (code != reference_code) begin
      fail($sformatf("slice %0d tile %0d: size code %02h, reference encoder gives %02h",
                     s, decoded_tiles[s], code, reference_code));
    end else if (item.payload != reference_payload) begin
      fail($sformatf("slice %0d tile %0d: payload differs from the reference encoder (code %02h)",
                     s, decoded_tiles[s], code));
    end
    history[s].write(expected.tile);
    kind_count[code[7:6]]++;

    latency = int'(item.first_edge - expected.start_edge);
    if (latency_limit_check) begin
      if (latency > max_latency) begin
        max_latency = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        if (latency_overruns[s] == 0) begin
          fail($sformatf("slice %0d tile %0d: beat 0 taken at edge %0d, first compressed beat at edge %0d, latency %0d cycles over the limit of %0d",
                         s, decoded_tiles[s], expected.start_edge, item.first_edge, latency, LATENCY_LIMIT));
        end
        latency_overruns[s]++;
      end
    end
    if (latency_exact_check && expected.empty_slice && latency != EMPTY_LATENCY) begin
      fail($sformatf("slice %0d tile %0d: latency %0d cycles into an empty slice, not %0d",
                     s, decoded_tiles[s], latency, EMPTY_LATENCY));
    end
    decoded_tiles[s]++;
    epoch_decoded[s]++;
  endfunction

  // Pairing rule of a receiver
  function automatic void try_pair(int s);
    int code_index;
    int stream_index;
    int dropped_codes;
    int dropped_tiles;
    bit found;
    code_item_t code_item;
    stream_item_t stream_item;
    forever begin
      found = 1'b0;
      code_index = 0;
      stream_index = 0;
      for (int ic = 0; ic < code_queue[s].size() && !found; ic++) begin
        if (code_queue[s][ic].restart) begin
          for (int it = 0; it < stream_queue[s].size(); it++) begin
            if (stream_queue[s][it].restart && stream_queue[s][it].number == int'(code_queue[s][ic].code[5:0])) begin
              found = 1'b1;
              code_index = ic;
              stream_index = it;
              break;
            end
          end
        end
      end
      if (found) begin
        dropped_codes = 0;
        dropped_tiles = 0;
        for (int i = 0; i < code_index; i++) begin
          code_item = code_queue[s].pop_front();
          if (!code_item.restart) dropped_codes++;
        end
        for (int i = 0; i < stream_index; i++) begin
          stream_item = stream_queue[s].pop_front();
          if (!stream_item.restart) dropped_tiles++;
        end
        code_item = code_queue[s].pop_front();
        void'(stream_queue[s].pop_front());
        restart_paired(s, int'(code_item.code[5:0]), dropped_codes, dropped_tiles);
        continue;
      end
      if (code_queue[s].size() > 0 && stream_queue[s].size() > 0 &&
          !code_queue[s][0].restart && !stream_queue[s][0].restart) begin
        code_item = code_queue[s].pop_front();
        stream_item = stream_queue[s].pop_front();
        pair_tile(s, code_item.code, stream_item);
        continue;
      end
      break;
    end
  endfunction

  function automatic void stream_beat(int s, logic [127:0] data, logic last, logic restart, longint at_edge);
    stream_item_t item;
    if (restart) begin
      if (!last) begin
        fail($sformatf("slice %0d: restart beat without cs_last", s));
      end
      if (data[127:6] != '0) begin
        fail($sformatf("slice %0d: restart beat with data %032h", s, data));
      end
      cut_tile_beats[s] = partial_beats[s];
      partial_beats[s] = 0;
      expect_restart_beat[s] = 1'b0;
      restart_beats_seen[s]++;
      item.restart = 1'b1;
      item.number = int'(data[5:0]);
      item.payload = '0;
      item.beats = 1;
      item.first_edge = at_edge;
      stream_queue[s].push_back(item);
    end else begin
      if (expect_restart_beat[s]) begin
        fail($sformatf("slice %0d: stream beat before the restart beat", s));
      end
      if (partial_beats[s] == 0) begin
        partial_first_edge[s] = at_edge;
        partial_payload[s] = '0;
      end
      if (partial_beats[s] == 4) begin
        fail($sformatf("slice %0d: tile of more than four beats", s));
        partial_beats[s] = 0;
      end
      partial_payload[s][128*partial_beats[s] +: 128] = data;
      partial_beats[s]++;
      if (last) begin
        item.restart = 1'b0;
        item.number = 0;
        item.payload = partial_payload[s];
        item.beats = partial_beats[s];
        item.first_edge = partial_first_edge[s];
        stream_queue[s].push_back(item);
        partial_beats[s] = 0;
        stream_tiles_total[s]++;
        last_first_beat_edge[s] = partial_first_edge[s];
      end
    end
    try_pair(s);
  endfunction

  function automatic void meta_beat(logic [127:0] data, longint at_edge);
    int count;
    int s;
    code_item_t item;
    count = int'(data[127:124]);
    s = int'(data[122:120]);
    if (data[123]) begin
      fail($sformatf("metadata beat with bit 123 set: %032h", data));
    end
    if (count < 1 || count > 15) begin
      fail($sformatf("metadata beat with count %0d: %032h", count, data));
      return;
    end
    if (count < 15 && (data[119:0] >> (8 * count)) != '0) begin
      fail($sformatf("metadata beat with codes past its count %0d: %032h", count, data));
    end
    for (int j = 0; j < count; j++) begin
      item.code = data[8*j +: 8];
      item.restart = item.code[7:6] == 2'(KIND_RESTART);
      if (item.restart) begin
        expect_restart_code[s] = 1'b0;
      end else if (expect_restart_code[s]) begin
        fail($sformatf("slice %0d: size code %02h before the restart code", s, item.code));
      end
      code_queue[s].push_back(item);
    end
    meta_beats_seen[s]++;
    last_meta_edge[s] = at_edge;
    last_meta_count[s] = count;
    try_pair(s);
  endfunction

  function automatic bit slice_settled(int s);
    return expected_queue[s].size() == 0 && stream_queue[s].size() == 0 && code_queue[s].size() == 0 &&
           partial_beats[s] == 0 && input_beats[s] == 0 && output_epoch[s] >= input_epoch;
  endfunction

  function automatic bit all_settled();
    for (int s = 0; s < SLICES; s++) begin
      if (!slice_settled(s)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Macro accesses from a BIST request until its hold ends
  function automatic void watch_march(int outcome, string what);
    march_expect = outcome;
    march_what = what;
    cce_sram_fault_pkg::march_start();
  endfunction

  function automatic void check_march();
    int complete;
    int partial;
    cce_sram_fault_pkg::march_watch = 1'b0;
    cce_sram_fault_pkg::march_summary(complete, partial);
    if (cce_sram_fault_pkg::march_errors > 0) begin
      fail($sformatf("%s: %0d macro accesses do not follow March C-, the first in %s", march_what,
                     cce_sram_fault_pkg::march_errors, cce_sram_fault_pkg::march_first_error));
    end
    if (march_expect == MARCH_FULL && (complete != 4 * SLICES || partial != 0)) begin
      fail($sformatf("%s: %0d macros saw a whole March C- and %0d only part of one, expected all %0d",
                     march_what, complete, partial, 4 * SLICES));
    end
    if (march_expect == MARCH_NONE && complete + partial != 0) begin
      fail($sformatf("%s: %0d macros accessed while the refused request held the slices", march_what, complete + partial));
    end
    march_expect = MARCH_OFF;
  endfunction

  // Core sample, shortly before the edge that it describes
  function automatic void sample_core();
    longint at_edge;
    bit core_low;
    bit held_by_reset;
    at_edge = core_edge + 1;
    core_low = !rst_n;
    if (core_low) begin
      core_low_samples++;
      core_high_samples = 0;
    end else begin
      if (core_low_samples >= CORE_RESET_CYCLES) begin
        core_release_check = CORE_RELEASE_SAMPLES;
      end
      core_low_samples = 0;
      core_high_samples++;
    end
    if (!monitor_on) begin
      if (core_low_samples >= CORE_RESET_CYCLES) begin
        monitor_on = 1'b1;
      end else begin
        previous_core_low = core_low;
        return;
      end
    end

    // ports of logic in reset
    held_by_reset = core_low_samples >= CORE_RESET_REACH || core_release_check > 0;
    if (held_by_reset && (rb_ready != 0 || cs_valid != 0 || meta_valid)) begin
      fail($sformatf("core in reset (rst_n low for %0d cycles) but rb_ready %02h cs_valid %02h meta_valid %0b",
                     core_low_samples, rb_ready, cs_valid, meta_valid));
    end
    if (core_release_check > 0) begin
      core_release_check--;
    end
    if (tap_scan_quiet() && scan_out != '0) begin
      fail($sformatf("scan_out %017h outside test mode", scan_out));
    end

    // render-backend transfers
    for (int s = 0; s < SLICES; s++) begin
      accepted[s] = rb_valid[s] && rb_ready[s];
      if (accepted[s]) begin
        record_input_beat(s, rb_data[128*s +: 128], at_edge);
      end
    end
    if (!core_low && core_high_samples > 40 && !hold_active && rb_ready != 8'hff) begin
      input_held_samples++;
    end
    if (ready_watch && first_accept_edge >= 0 && rb_ready != 8'hff) begin
      fail($sformatf("rb_ready %02h fell during the sustained workload", rb_ready));
    end

    // hold by BIST
    if (!core_low && core_high_samples > 40) begin
      if (!hold_active && rb_ready == 8'h00 && previous_rb_ready != 8'h00) begin
        hold_active = 1'b1;
        hold_events++;
        hold_start_edge = at_edge;
        if (bist_request_edge >= 0 && at_edge - 1 - bist_request_edge > BIST_HOLD_LIMIT + 1) begin
          fail($sformatf("rb_ready of every slice low %0d cycles after the BIST request, limit %0d",
                         at_edge - 1 - bist_request_edge, BIST_HOLD_LIMIT));
        end
        bist_request_edge = -1;
        if (bist_epoch_pending) begin
          bist_epoch_pending = 1'b0;
          start_epoch(EPOCH_BIST);
        end
      end
    end
    // The watch ends before the first beat after the hold can reach a macro
    if (hold_active && rb_ready != 8'h00) begin
      hold_active = 1'b0;
      hold_end_edge = at_edge;
      if (march_expect != MARCH_OFF) begin
        check_march();
      end
    end

    // compressed stream
    for (int s = 0; s < SLICES; s++) begin
      if (!core_low && !previous_core_low && previous_cs_valid[s] && !previous_cs_ready[s]) begin
        if (!cs_valid[s] || cs_data[128*s +: 128] != previous_cs_data[128*s +: 128] ||
            cs_last[s] != previous_cs_last[s] || cs_restart[s] != previous_cs_restart[s]) begin
          fail($sformatf("slice %0d: stream beat withdrawn or changed before transfer (cs_valid %0b, last %0b to %0b, restart %0b to %0b)",
                         s, cs_valid[s], previous_cs_last[s], cs_last[s], previous_cs_restart[s], cs_restart[s]));
        end
      end
      if (cs_valid[s] && cs_ready[s]) begin
        stream_beat(s, cs_data[128*s +: 128], cs_last[s], cs_restart[s], at_edge);
      end
    end

    // metadata
    if (!core_low && !previous_core_low && previous_meta_valid && !previous_meta_ready) begin
      if (!meta_valid || meta_data != previous_meta_data) begin
        fail("metadata beat withdrawn or changed before transfer");
      end
    end
    if (meta_valid && meta_ready) begin
      meta_beat(meta_data, at_edge);
    end

    previous_cs_valid = cs_valid;
    previous_cs_ready = cs_ready;
    previous_cs_last = cs_last;
    previous_cs_restart = cs_restart;
    previous_cs_data = cs_data;
    previous_meta_valid = meta_valid;
    previous_meta_ready = meta_ready;
    previous_meta_data = meta_data;
    previous_rb_ready = rb_ready;
    previous_core_low = core_low;
  endfunction

  // Core cycle: inputs well away from the edges, outputs sampled just before the next one
  always begin
    @(posedge clk);
    core_edge++;
    #(clk_period * 0.25);
    drive_ready();
    #(clk_period * 0.2);
    rb_ready_before = rb_ready;
    rb_ready_moved = 1'b0;
    drive_render_backend();
    #(clk_period * 0.2);
    if (monitor_on && !rb_ready_moved && rb_ready != rb_ready_before) begin
      fail($sformatf("rb_ready changed from %02h to %02h with rb_valid", rb_ready_before, rb_ready));
    end
    #(clk_period * 0.25);
    sample_core();
  end

  always @(rst_n) begin
    rb_ready_moved = 1'b1;
  end

  // Fabric side
  int fabric_low_samples;
  logic [31:0] meta_idle_written;

  always begin
    @(posedge hclk);
    #(HCLK_PERIOD * 0.9);
    if (!hresetn) begin
      fabric_low_samples++;
    end else begin
      fabric_low_samples = 0;
    end
    if (monitor_on) begin
      if (fabric_low_samples >= 2 && !hreadyout) begin
        fail("hreadyout low while hresetn is low");
      end
      if (hresp !== 1'b0) begin
        fail("hresp is not OKAY");
      end
    end
  end

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    int waits;
  } ahb_op_t;

  ahb_op_t ahb_queue [$];
  ahb_op_t ahb_result [$];
  bit ahb_busy;

  // Runs the queued transfers back to back, address phase of one in the data phase of the previous
  task automatic ahb_execute(bit aligned = 1'b0);
    ahb_op_t ops [$];
    int issue;
    int data_index;
    int total;
    bit ready;
    logic [31:0] read_value;
    int stall;
    ops = ahb_queue;
    ahb_queue.delete();
    total = ops.size();
    issue = 0;
    data_index = -1;
    stall = 0;
    ahb_busy = 1'b1;
    if (!aligned) begin
      @(posedge hclk);
      #(HCLK_PERIOD * 0.5);
    end
    forever begin
      if (issue < total) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = ops[issue].address;
        hwrite = ops[issue].write;
        hsize = ops[issue].size;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        haddr = 12'(random.next());
        hwrite = 1'(random.next());
        hsize = 3'd2;
      end
      if (data_index >= 0 && ops[data_index].write) begin
        hwdata = ops[data_index].wdata;
      end else begin
        hwdata = random.next();
      end
      #(HCLK_PERIOD * 0.4);
      ready = hreadyout;
      read_value = hrdata;
      if (ready) begin
        if (data_index >= 0) begin
          ops[data_index].rdata = read_value;
          data_index = -1;
        end
        if (issue < total) begin
          data_index = issue;
          issue++;
        end
        stall = 0;
      end else if (data_index >= 0) begin
        ops[data_index].waits++;
        stall++;
        if (stall > 4000) begin
          fail($sformatf("AHB transfer to %03h held for %0d hclk cycles", ops[data_index].address, stall));
          break;
        end
      end
      if (issue >= total && data_index < 0) begin
        break;
      end
      @(posedge hclk);
      #(HCLK_PERIOD * 0.5);
    end
    ahb_result = ops;
    ahb_busy = 1'b0;
  endtask

  function automatic void ahb_push(bit write, logic [11:0] address, logic [31:0] data, int size = 2);
    ahb_op_t op;
    op.write = write;
    op.address = address;
    op.size = 3'(size);
    op.wdata = data;
    op.rdata = '0;
    op.waits = 0;
    ahb_queue.push_back(op);
  endfunction

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, int size = 2);
    ahb_push(1'b1, address, data, size);
    ahb_execute();
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    ahb_push(1'b0, address, '0);
    ahb_execute();
    data = ahb_result[0].rdata;
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== value) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, value));
    end
  endtask

  // Write lanes of META_IDLE, whose bits 31:16 read as zero
  function automatic logic [31:0] meta_idle_after(logic [31:0] old_value, logic [11:0] address, logic [31:0] data, int size);
    logic [31:0] lanes;
    case (size)
      0: lanes = 32'hff << (8 * address[1:0]);
      1: lanes = 32'hffff << (16 * address[1]);
      default: lanes = 32'hffff_ffff;
    endcase
    return ((old_value & ~lanes) | (data & lanes)) & 32'h0000_ffff;
  endfunction

  task automatic wait_status_clear(int bit_index, int limit, string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      ahb_read(REG_STATUS, status);
      if (!status[bit_index]) break;
      polls++;
      if (polls > limit) begin
        fail($sformatf("%s: STATUS bit %0d still set after %0d reads", what, bit_index, polls));
        break;
      end
    end
  endtask

  task automatic set_meta_idle(logic [31:0] value);
    ahb_write(REG_META_IDLE, value);
    meta_idle_written = value & 32'h0000_ffff;
    wait_status_clear(STATUS_CONFIG_PENDING, 200, "META_IDLE update");
  endtask

  task automatic request_flush();
    ahb_write(REG_CTRL, 32'h1);
  endtask

  // TAP reference model, which follows every edge and checks tdo
  typedef enum int {
    TAP_RESET, TAP_IDLE,
    TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR, TAP_UPDATE_DR,
    TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state;
  logic [3:0] tap_instruction;
  logic [3:0] tap_ir_shift;
  logic [35:0] tap_dr_shift;
  int tap_dr_length;
  bit tap_dr_known;
  bit tdo_sampled;
  bit tdo_hold_known;
  bit tdo_hold_value;
  realtime scan_mode_clear_since;
  longint tap_bist_requests;
  longint tap_edges;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // Outside SCAN_MODE, with two TCK periods of margin around an update of the instruction
  function automatic bit tap_scan_quiet();
    return scan_mode_clear_since >= 0 && $realtime - scan_mode_clear_since > 2 * TCK_PERIOD;
  endfunction

  function automatic void tap_edge(bit mode, bit data_in);
    bit shifting;
    bit risky;
    tap_edges++;
    shifting = tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR;
    if (monitor_on) begin
      if (tap_state == TAP_SHIFT_IR && tdo_sampled != tap_ir_shift[0]) begin
        fail($sformatf("tdo %0b in Shift-IR, expected %0b", tdo_sampled, tap_ir_shift[0]));
      end
      if (tap_state == TAP_SHIFT_DR && tap_dr_known && tdo_sampled != tap_dr_shift[0]) begin
        fail($sformatf("tdo %0b in Shift-DR with instruction %04b, expected %0b",
                       tdo_sampled, tap_instruction, tap_dr_shift[0]));
      end
      if (!shifting && tdo_hold_known && tdo_sampled != tdo_hold_value) begin
        fail("tdo changed outside the Shift states");
      end
    end
    if (shifting) begin
      tdo_hold_value = tdo_sampled;
      tdo_hold_known = 1'b1;
    end

    case (tap_state)
      TAP_RESET: begin
        tap_instruction = IR_IDCODE;
      end
      TAP_CAPTURE_IR: begin
        tap_ir_shift = IR_CAPTURE;
      end
      TAP_SHIFT_IR: begin
        tap_ir_shift = {data_in, tap_ir_shift[3:1]};
      end
      TAP_UPDATE_IR: begin
        tap_instruction = tap_ir_shift;
      end
      TAP_CAPTURE_DR: begin
        case (tap_instruction)
          IR_IDCODE: begin
            tap_dr_shift = 36'(IDCODE_VALUE);
            tap_dr_length = 32;
            tap_dr_known = 1'b1;
          end
          IR_MBIST_STATUS: begin
            tap_dr_shift = '0;
            tap_dr_length = 36;
            tap_dr_known = 1'b0;
          end
          default: begin
            tap_dr_shift = '0;
            tap_dr_length = 1;
            tap_dr_known = 1'b1;
          end
        endcase
      end
      TAP_SHIFT_DR: begin
        tap_dr_shift = tap_dr_shift >> 1;
        tap_dr_shift[tap_dr_length - 1] = data_in;
      end
      default: begin
      end
    endcase
    tap_state = tap_next(tap_state, mode);

    // Update-IR acts on the falling edge in that state, half a TCK period on
    if (tap_state == TAP_UPDATE_IR && tap_ir_shift == IR_MBIST_RUN) begin
      tap_bist_requests++;
      bist_request_edge = core_edge + longint'(TCK_PERIOD / 2.0 / clk_period);
    end

    risky = tap_instruction == IR_SCAN_MODE ||
            (tap_ir_shift == IR_SCAN_MODE && (tap_state == TAP_SHIFT_IR || tap_state == TAP_EXIT1_IR ||
             tap_state == TAP_PAUSE_IR || tap_state == TAP_EXIT2_IR || tap_state == TAP_UPDATE_IR));
    if (risky) begin
      scan_mode_clear_since = -1;
    end else if (scan_mode_clear_since < 0) begin
      scan_mode_clear_since = $realtime;
    end
  endfunction

  always begin
    @(posedge tck);
    #(TCK_PERIOD * 0.9);
    tdo_sampled = tdo;
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state = TAP_RESET;
      tap_instruction = IR_IDCODE;
      tdo_hold_known = 1'b0;
      if (scan_mode_clear_since < 0) begin
        scan_mode_clear_since = $realtime;
      end
    end else begin
      tap_edge(tms, tdi);
    end
  end

  // One TCK cycle: tms and tdi for the coming rising edge, and the tdo that it sees
  task automatic tap_step(bit mode, bit data_in, output bit data_out);
    @(posedge tck);
    #(TCK_PERIOD * 0.5);
    tms = mode;
    tdi = data_in;
    #(TCK_PERIOD * 0.4);
    data_out = tdo;
  endtask

  task automatic tap_idle(int count);
    bit unused;
    for (int i = 0; i < count; i++) begin
      tap_step(1'b0, 1'(random.next()), unused);
    end
  endtask

  task automatic tap_reset_by_mode();
    bit unused;
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through Update-IR back to Run-Test/Idle
  task automatic tap_load(logic [3:0] instruction, output logic [3:0] captured);
    bit data_out;
    tap_step(1'b1, 1'b0, data_out);
    tap_step(1'b1, 1'b0, data_out);
    tap_step(1'b0, 1'b0, data_out);
    tap_step(1'b0, 1'b0, data_out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], data_out);
      captured[i] = data_out;
    end
    tap_step(1'b1, 1'b0, data_out);
    tap_step(1'b0, 1'b0, data_out);
  endtask

  task automatic tap_instruction_load(logic [3:0] instruction);
    logic [3:0] captured;
    tap_load(instruction, captured);
    if (captured != IR_CAPTURE) begin
      fail($sformatf("IR capture %04b, expected %04b", captured, IR_CAPTURE));
    end
  endtask

  // Data register scan, optionally through Pause-DR before bit pause_at
  task automatic tap_scan(int length, logic [63:0] data_in, output logic [63:0] data_out, input int pause_at = -1);
    bit bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1 || i == pause_at - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == pause_at - 1 && i != length - 1) begin
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
      end
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_read_idcode(string what);
    logic [63:0] data_out;
    logic [63:0] data_in;
    data_in = {random.next(), random.next()};
    tap_scan(40, data_in, data_out);
    if (data_out[31:0] != IDCODE_VALUE || data_out[39:32] != data_in[7:0]) begin
      fail($sformatf("%s: IDCODE scan gives %010h", what, data_out[39:0]));
    end
  endtask

  // Instruction in force once the edge ahead of the model has passed
  function automatic logic [3:0] tap_coming_instruction();
    return tap_state == TAP_UPDATE_IR ? tap_ir_shift : tap_instruction;
  endfunction

  task automatic tap_bist_status(output logic [35:0] status);
    logic [63:0] data_out;
    if (tap_coming_instruction() != IR_MBIST_STATUS) begin
      tap_instruction_load(IR_MBIST_STATUS);
    end
    tap_scan(36, {random.next(), random.next()}, data_out);
    status = data_out[35:0];
  endtask

  // Waits on a condition in clk cycles, failing at the limit
  `define WAIT_CLK(condition, limit, what) \
    begin \
      int waited; \
      waited = 0; \
      while (!(condition)) begin \
        @(posedge clk); \
        waited++; \
        if (waited > (limit)) begin \
          fail($sformatf("no %s within %0d clk cycles", what, limit)); \
          break; \
        end \
      end \
    end

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  function automatic void set_ready_all(int mode, int chance = 100);
    for (int s = 0; s < SLICES; s++) begin
      cs_ready_mode[s] = mode;
      cs_ready_chance[s] = chance;
    end
    meta_ready_mode = mode;
    meta_ready_chance = chance;
  endfunction

  function automatic void set_traffic(int tiles, int content, int gap);
    for (int s = 0; s < SLICES; s++) begin
      tiles_to_send[s] = tiles;
      content_mode[s] = content;
      gap_chance[s] = gap;
    end
  endfunction

  // Driver state at the end of a core reset
  function automatic void prepare_driver_after_reset(bit replay);
    for (int s = 0; s < SLICES; s++) begin
      accepted[s] = 1'b0;
      if (replay && have_last_tile[s]) begin
        current_tile[s] = last_complete_tile[s];
        current_beat[s] = 0;
        tile_active[s] = 1'b1;
        offer_valid[s] = 1'b1;
      end else if (tile_active[s]) begin
        current_beat[s] = 0;
      end
    end
  endfunction

  // Core reset of a given length, asserted and released at a phase of the clk period
  task automatic core_reset(int cycles, real phase = 0.25, bit replay = 1'b0);
    @(posedge clk);
    #(clk_period * phase);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(clk_period * phase);
    prepare_driver_after_reset(replay);
    rst_n = 1'b1;
    start_epoch(EPOCH_RESET);
  endtask

  // Fabric reset asserted at a phase of hclk and released just after a rising edge
  task automatic fabric_reset(int cycles, real phase = 0.1);
    @(posedge hclk);
    #(HCLK_PERIOD * phase);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(HCLK_PERIOD * 0.1);
    hresetn = 1'b1;
    meta_idle_written = META_IDLE_RESET;
  endtask

  task automatic tap_reset(real length_ns, bit stop_clock = 1'b0);
    if (stop_clock) begin
      tck_running = 1'b0;
      #(TCK_PERIOD);
    end
    trst_n = 1'b0;
    #(length_ns);
    trst_n = 1'b1;
    if (stop_clock) begin
      #(TCK_PERIOD * 0.3);
      tck_running = 1'b1;
    end
  endtask

  task automatic wait_driver_idle(int limit);
    `WAIT_CLK(driver_idle(), limit, "end of render-backend traffic")
  endtask

  // Every accepted tile decoded, every code and beat paired, flushing now and then
  task automatic drain(int limit = 20000);
    int waited;
    wait_driver_idle(limit);
    waited = 0;
    while (!all_settled()) begin
      if (waited % 150 == 149 && hresetn && !ahb_busy) begin
        request_flush();
      end else begin
        @(posedge clk);
      end
      waited++;
      if (waited > limit) begin
        fail("traffic did not drain");
        report_unsettled();
        break;
      end
    end
  endtask

  function automatic void report_unsettled();
    for (int s = 0; s < SLICES; s++) begin
      if (!slice_settled(s)) begin
        $display("  slice %0d: %0d tiles outstanding, %0d stream items and %0d codes unpaired, %0d beats of a partial tile, epoch %0d of %0d",
                 s, expected_queue[s].size(), stream_queue[s].size(), code_queue[s].size(), partial_beats[s],
                 output_epoch[s], input_epoch);
      end
    end
  endfunction

  function automatic bit receiver_idle();
    for (int s = 0; s < SLICES; s++) begin
      if (expected_queue[s].size() > 0 || stream_queue[s].size() > 0 || code_queue[s].size() > 0 ||
          partial_beats[s] != 0 || input_beats[s] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // After a change whose number of restarts the bench cannot know, take the receiver's count
  task automatic resync_epochs(int quiet_cycles = 200);
    int quiet;
    int waited;
    wait_driver_idle(20000);
    quiet = 0;
    waited = 0;
    while (quiet < quiet_cycles) begin
      @(posedge clk);
      quiet = (rb_ready == 8'hff) ? quiet + 1 : 0;
      waited++;
      if (waited > 6000) begin
        fail("render-backend ports still held");
        break;
      end
    end
    waited = 0;
    while (!receiver_idle()) begin
      if (waited % 200 == 0) begin
        request_flush();
      end else begin
        @(posedge clk);
      end
      waited++;
      if (waited > 4000) begin
        fail("receiver did not go idle");
        report_unsettled();
        break;
      end
    end
    for (int s = 1; s < SLICES; s++) begin
      if (output_epoch[s] != output_epoch[0]) begin
        fail($sformatf("slices restarted unequally: slice 0 at epoch %0d, slice %0d at %0d",
                       output_epoch[0], s, output_epoch[s]));
      end
    end
    epoch_end[input_epoch] = EPOCH_RESET;
    input_epoch = output_epoch[0];
    epoch_end[input_epoch] = EPOCH_OPEN;
    for (int s = 0; s < SLICES; s++) begin
      expect_restart_beat[s] = 1'b0;
      expect_restart_code[s] = 1'b0;
    end
  endtask

  task automatic wait_restarts(int limit = 3000);
    int waited;
    waited = 0;
    forever begin
      bit done;
      done = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        if (output_epoch[s] < input_epoch) done = 1'b0;
      end
      if (done) break;
      @(posedge clk);
      waited++;
      if (waited % 300 == 299 && hresetn && !ahb_busy) begin
        request_flush();
      end
      if (waited > limit) begin
        fail("restart not seen on every slice");
        report_unsettled();
        break;
      end
    end
  endtask

  // Cycles from a tile's first compressed beat to its metadata beat, with one code queued
  // Both outputs stay ready meanwhile, so the delay is a property of the coalescer alone
  task automatic meta_close_delay(int s, int limit, output int delay);
    longint seen;
    int saved_cs_modes [SLICES];
    int saved_meta_mode;
    saved_cs_modes = cs_ready_mode;
    saved_meta_mode = meta_ready_mode;
    drain();
    set_ready_all(READY_ALWAYS);
    clk_cycles(2);
    seen = meta_beats_seen[s];
    tile_plan[s].push_back(random_tile());
    `WAIT_CLK(meta_beats_seen[s] > seen, limit, "metadata beat closed by the idle timeout")
    delay = int'(last_meta_edge[s] - last_first_beat_edge[s]);
    if (last_meta_count[s] != 1) begin
      fail($sformatf("slice %0d: idle timeout closed a beat of %0d codes, expected 1", s, last_meta_count[s]));
    end
    drain();
    cs_ready_mode = saved_cs_modes;
    meta_ready_mode = saved_meta_mode;
  endtask

  int meta_offset;

  task automatic calibrate_meta_delay();
    int first;
    int second;
    drain();
    set_meta_idle(32'd40);
    meta_close_delay(0, 2000, first);
    set_meta_idle(32'd13);
    meta_close_delay(0, 2000, second);
    if (first - second != 27) begin
      fail($sformatf("idle timeout of 40 and 13 cycles closes after %0d and %0d cycles", first, second));
    end
    meta_offset = second - 13;
  endtask

  task automatic check_meta_idle_core(int s, int value, string what);
    int delay;
    meta_close_delay(s, value + 2000, delay);
    if (delay - meta_offset != value) begin
      fail($sformatf("%s: core side closes after %0d idle cycles, expected %0d", what, delay - meta_offset, value));
    end
  endtask

  // BIST through the register block, polled until the run or the refusal is over
  realtime bist_write_time;

  // Write of BIST_START, whose data phase ends at the edge after the return
  task automatic request_bist_regs();
    ahb_write(REG_CTRL, 32'h2);
    bist_write_time = $realtime + HCLK_PERIOD * 0.1;
    bist_request_edge = core_edge + 1;
  endtask

  task automatic bist_poll_regs(longint holds_before, output logic [31:0] status, input bit starts_run = 1'b0);
    bit seen_busy;
    int polls;
    realtime settled_after;
    seen_busy = 1'b0;
    polls = 0;
    settled_after = -1;
    forever begin
      if (hold_events > holds_before && !hold_active && settled_after < 0) begin
        settled_after = $realtime + 8 * HCLK_PERIOD;
      end
      ahb_read(REG_STATUS, status);
      if (status[STATUS_BUSY]) begin
        seen_busy = 1'b1;
      end else if (seen_busy || (settled_after >= 0 && $realtime > settled_after)) begin
        break;
      end
      if (starts_run && !seen_busy && $realtime > bist_write_time + (BIST_BUSY_HCLK + 1) * HCLK_PERIOD) begin
        fail($sformatf("BIST_BUSY not read as 1 within %0d hclk cycles of the BIST_START write", BIST_BUSY_HCLK));
        starts_run = 1'b0;
      end
      polls++;
      if (polls > 2000) begin
        fail($sformatf("BIST request not finished, STATUS %08h", status));
        break;
      end
    end
  endtask

  task automatic bist_poll_tap(output logic [35:0] status);
    int polls;
    polls = 0;
    forever begin
      tap_bist_status(status);
      if (!status[3] && (status[0] || status[2])) break;
      polls++;
      if (polls > 20) begin
        fail($sformatf("BIST through the TAP not finished, MBIST_STATUS %09h", status));
        break;
      end
    end
  endtask

  // Expected result of a run that was let start
  function automatic void check_bist_result(logic [31:0] status, logic [31:0] fail_map, logic [31:0] expected_map, string what);
    if (!status[STATUS_DONE] || status[STATUS_REFUSED] || status[STATUS_BUSY]) begin
      fail($sformatf("%s: STATUS %08h, expected a finished run", what, status));
    end
    if (status[STATUS_PASS] != (expected_map == 0)) begin
      fail($sformatf("%s: STATUS %08h, pass should be %0b", what, status, expected_map == 0));
    end
    if (fail_map != expected_map) begin
      fail($sformatf("%s: fail map %08h, expected %08h", what, fail_map, expected_map));
    end
  endfunction

  function automatic void check_bist_tap(logic [35:0] status, logic [31:0] expected_map, string what);
    if (!status[0] || status[2] || status[3] || status[1] != (expected_map == 0) || status[35:4] != expected_map) begin
      fail($sformatf("%s: MBIST_STATUS %09h, expected done, pass %0b and fail map %08h",
                     what, status, expected_map == 0, expected_map));
    end
  endfunction

  // Run that must start, since every slice is drained
  task automatic bist_run_regs(logic [31:0] expected_map, string what);
    logic [31:0] status;
    logic [31:0] fail_map;
    longint holds;
    drain();
    holds = hold_events;
    bist_epoch_pending = 1'b1;
    watch_march(MARCH_FULL, what);
    request_bist_regs();
    bist_poll_regs(holds, status, 1'b1);
    ahb_read(REG_BIST_FAIL, fail_map);
    check_bist_result(status, fail_map, expected_map, what);
    check_hold(holds, what);
  endtask

  function automatic void check_hold(longint holds_before, string what);
    if (hold_events != holds_before + 1) begin
      fail($sformatf("%s: %0d holds of rb_ready, expected one", what, hold_events - holds_before));
    end else if (!hold_active && hold_end_edge - hold_start_edge > BIST_CYCLE_LIMIT) begin
      fail($sformatf("%s: rb_ready held for %0d cycles, a run takes under %0d", what,
                     hold_end_edge - hold_start_edge, BIST_CYCLE_LIMIT));
    end
    if (bist_epoch_pending) begin
      fail($sformatf("%s: the BIST run never held the slices", what));
      bist_epoch_pending = 1'b0;
    end
  endfunction

  task automatic bist_run_tap(logic [31:0] expected_map, string what);
    logic [35:0] status;
    longint holds;
    drain();
    holds = hold_events;
    bist_epoch_pending = 1'b1;
    watch_march(MARCH_FULL, what);
    tap_instruction_load(IR_MBIST_RUN);
    bist_poll_tap(status);
    check_bist_tap(status, expected_map, what);
    `WAIT_CLK(!hold_active, 3000, "end of the BIST hold")
    check_hold(holds, what);
  endtask

  // Power-on reset of all three domains
  task automatic power_on_reset();
    #(TAP_RESET_NS * 1.5);
    trst_n = 1'b1;
    clk_cycles(2);
    @(posedge hclk);
    #(HCLK_PERIOD * 0.1);
    hresetn = 1'b1;
    clk_cycles(CORE_RESET_CYCLES + 8);
    #(clk_period * 0.25);
    rst_n = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      expect_restart_beat[s] = 1'b1;
      expect_restart_code[s] = 1'b1;
    end
    tap_idle(2);
  endtask

  task automatic setup();
    int name_hash;
    clk_period = 1.0;
    void'($value$plusargs("period_ns=%f", clk_period));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    name_hash = 0;
    for (int i = 0; i < test_name.len(); i++) begin
      name_hash = name_hash * 31 + int'(test_name[i]);
    end
    random = new(longint'(seed) * 1000003 + longint'(name_hash));
    errors = 0;

    clk = 1'b0;
    hclk = 1'b0;
    tck = 1'b0;
    tck_running = 1'b1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    scan_noise = 1'b0;
    rb_valid = '0;
    rb_data = '0;
    cs_ready = '0;
    meta_ready = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    tms = 1'b1;
    tdi = 1'b0;

    core_edge = 0;
    monitor_on = 1'b0;
    core_low_samples = 0;
    core_high_samples = 0;
    core_release_check = 0;
    meta_ready_mode = READY_ALWAYS;
    meta_ready_chance = 100;
    ready_watch = 1'b0;
    input_held_samples = 0;
    rb_ready_moved = 1'b0;
    rb_ready_before = '0;
    input_epoch = 0;
    epoch_end[0] = EPOCH_OPEN;
    accepted_beats_total = 0;
    first_accept_edge = -1;
    last_accept_edge = -1;
    max_latency = 0;
    latency_limit_check = 1'b0;
    latency_exact_check = 1'b0;
    previous_cs_valid = '0;
    previous_cs_ready = '0;
    previous_cs_last = '0;
    previous_cs_restart = '0;
    previous_cs_data = '0;
    previous_meta_valid = 1'b0;
    previous_meta_ready = 1'b0;
    previous_meta_data = '0;
    previous_rb_ready = '0;
    previous_core_low = 1'b1;
    hold_events = 0;
    hold_start_edge = 0;
    hold_end_edge = 0;
    hold_active = 1'b0;
    bist_epoch_pending = 1'b0;
    bist_request_edge = -1;
    march_expect = MARCH_OFF;
    march_what = "";
    fabric_low_samples = 0;
    meta_idle_written = META_IDLE_RESET;
    ahb_busy = 1'b0;
    meta_offset = 0;
    tap_state = TAP_RESET;
    tap_instruction = IR_IDCODE;
    tap_ir_shift = IR_CAPTURE;
    tap_dr_shift = '0;
    tap_dr_length = 1;
    tap_dr_known = 1'b0;
    tdo_sampled = 1'b0;
    tdo_hold_known = 1'b0;
    tdo_hold_value = 1'b0;
    scan_mode_clear_since = 0;
    tap_bist_requests = 0;
    tap_edges = 0;
    for (int k = 0; k < 4; k++) begin
      kind_count[k] = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      cs_ready_mode[s] = READY_ALWAYS;
      cs_ready_chance[s] = 100;
      tiles_to_send[s] = 0;
      content_mode[s] = CONTENT_RANDOM;
      tile_plan[s].delete();
      gap_chance[s] = 0;
      beat_limit[s] = 4;
      current_tile[s] = '0;
      current_beat[s] = 0;
      tile_active[s] = 1'b0;
      offer_valid[s] = 1'b0;
      accepted[s] = 1'b0;
      recent_tiles[s].delete();
      expected_queue[s].delete();
      input_tile[s] = '0;
      input_beats[s] = 0;
      input_start_edge[s] = 0;
      input_empty_slice[s] = 1'b0;
      last_complete_tile[s] = '0;
      have_last_tile[s] = 1'b0;
      input_tiles_total[s] = 0;
      stream_queue[s].delete();
      code_queue[s].delete();
      partial_payload[s] = '0;
      partial_beats[s] = 0;
      cut_tile_beats[s] = 0;
      partial_first_edge[s] = 0;
      output_epoch[s] = -1;
      last_restart_number[s] = 0;
      expect_restart_beat[s] = 1'b1;
      expect_restart_code[s] = 1'b1;
      history[s] = new();
      decoded_tiles[s] = 0;
      epoch_decoded[s] = 0;
      restarts_paired[s] = 0;
      restart_beats_seen[s] = 0;
      stream_tiles_total[s] = 0;
      last_first_beat_edge[s] = 0;
      meta_beats_seen[s] = 0;
      last_meta_edge[s] = 0;
      last_meta_count[s] = 0;
      latency_overruns[s] = 0;
    end
  endtask

  task automatic finish_run();
    longint total;
    drain();
    if (march_expect != MARCH_OFF) begin
      fail($sformatf("%s: the watched BIST request never released the slices", march_what));
    end
    if (cce_sram_fault_pkg::entry_errors > 0) begin
      fail($sformatf("%0d history macro accesses past word %0d, the first %s", cce_sram_fault_pkg::entry_errors,
                     cce_sram_fault_pkg::entry_limit - 1, cce_sram_fault_pkg::entry_first_error));
    end
    for (int s = 0; s < SLICES; s++) begin
      if (!slice_settled(s)) begin
        fail($sformatf("slice %0d not settled at the end of the run", s));
        report_unsettled();
      end
    end
    total = 0;
    for (int s = 0; s < SLICES; s++) begin
      total += decoded_tiles[s];
    end
    for (int s = 0; s < SLICES; s++) begin
      if (latency_overruns[s] > 0) begin
        $display("summary %s: slice %0d sent %0d tiles over the latency limit", test_name, s, latency_overruns[s]);
      end
    end
    $display("summary %s: %0d tiles decoded (raw %0d, delta %0d, predictive %0d), %0d restarts per slice, %0d clk edges",
             test_name, total, kind_count[KIND_RAW], kind_count[KIND_DELTA], kind_count[KIND_PREDICTIVE],
             restarts_paired[0], core_edge);
  endtask

  // Sustained workload: every slice at full rate, every tile raw
  task automatic test_workload();
    real bytes;
    real span_ns;
    cce_sram_fault_pkg::entry_limit = HISTORY_ENTRIES;
    set_ready_all(READY_ALWAYS);
    wait_restarts();
    drain();
    latency_limit_check = 1'b1;
    latency_exact_check = 1'b1;
    accepted_beats_total = 0;
    first_accept_edge = -1;
    ready_watch = 1'b1;
    set_traffic(WORKLOAD_TILES, CONTENT_RANDOM, 0);
    wait_driver_idle(WORKLOAD_TILES * 4 + 2000);
    clk_cycles(40);
    ready_watch = 1'b0;
    drain();
    bytes = real'(accepted_beats_total) * 16.0;
    span_ns = real'(last_accept_edge - first_accept_edge) * clk_period;
    if (accepted_beats_total != longint'(WORKLOAD_TILES) * 4 * SLICES) begin
      fail($sformatf("%0d beats accepted, expected %0d", accepted_beats_total, WORKLOAD_TILES * 4 * SLICES));
    end
    $display("FIGURE input_gb_per_s %.3f", bytes / span_ns);
    $display("FIGURE latency_cycles %0d", max_latency);
  endtask

  function automatic void send_tiles(int s, int count);
    for (int i = 0; i < count; i++) begin
      tile_plan[s].push_back(random_tile());
    end
  endfunction

  longint stream_mark [SLICES];

  function automatic void mark_stream();
    for (int s = 0; s < SLICES; s++) begin
      stream_mark[s] = stream_tiles_total[s];
    end
  endfunction

  // Every slice has sent this many tiles since the mark, and the driver is idle
  function automatic bit stream_since_mark(int count);
    if (!driver_idle()) return 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      if (stream_tiles_total[s] < stream_mark[s] + count) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit outputs_caught_up();
    for (int s = 0; s < SLICES; s++) begin
      if (tile_active[s] || tile_plan[s].size() > 0 || tiles_to_send[s] > 0 ||
          stream_tiles_total[s] != input_tiles_total[s]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Channel c spans exactly ranges[c] above a random low value
  function automatic tile_t range_tile(int range_red, int range_green, int range_blue, int range_alpha);
    tile_t tile;
    int ranges [4];
    int low;
    ranges[0] = range_red;
    ranges[1] = range_green;
    ranges[2] = range_blue;
    ranges[3] = range_alpha;
    for (int ch = 0; ch < 4; ch++) begin
      low = random.below(256 - ranges[ch]);
      for (int p = 0; p < 16; p++) begin
        tile[32*p + 8*ch +: 8] = 8'(low + random.below(ranges[ch] + 1));
      end
      tile[32*random.below(8) + 8*ch +: 8] = 8'(low);
      tile[32*(8 + random.below(8)) + 8*ch +: 8] = 8'(low + ranges[ch]);
    end
    return tile;
  endfunction

  // Pixel p channel c holds base c plus p mod 8, so every channel spans 0 to 7 above its base
  function automatic tile_t ramp_tile(logic [31:0] base);
    tile_t tile;
    for (int p = 0; p < 16; p++) begin
      for (int ch = 0; ch < 4; ch++) begin
        tile[32*p + 8*ch +: 8] = base[8*ch +: 8] + 8'(p % 8);
      end
    end
    return tile;
  endfunction

  function automatic tile_t set_channel(tile_t tile, int pixel, int ch, int value);
    tile[32*pixel + 8*ch +: 8] = 8'(value);
    return tile;
  endfunction

  tile_t scenario [$];

  function automatic void far_filler(int index);
    scenario.push_back(constant_tile({4{8'(index * 18)}}));
  endfunction

  function automatic void build_history_scenario();
    tile_t base;
    tile_t first;
    tile_t second;
    tile_t closer;
    logic [31:0] origin;
    scenario.delete();

    // repeated tile and the delta limit of 15 pixels
    base = random_tile();
    repeat (3) scenario.push_back(base);
    scenario.push_back(change_pixels(base, 1));
    scenario.push_back(change_pixels(base, 8));
    scenario.push_back(change_pixels(base, 15));
    scenario.push_back(change_pixels(base, 16));

    // constant tiles
    first = constant_tile(random.next());
    second = constant_tile(random.next());
    scenario.push_back(first);
    scenario.push_back(first);
    scenario.push_back(second);
    scenario.push_back(first);

    // equal keys, so the most recently written entry must win
    base = narrow_tile(4, 4, 4, 4);
    first = permute_tile(base, 2);
    second = permute_tile(base, 3);
    scenario.push_back(base);
    scenario.push_back(first);
    scenario.push_back(second);
    scenario.push_back(base);
    scenario.push_back(first);

    // equal non-zero distances, and a closer older entry against a newer one
    origin = {8'(random.below(200)), 8'(random.below(200)), 8'(random.below(200)), 8'(random.below(200))};
    base = ramp_tile(origin);
    first = set_channel(base, 0, 0, int'(origin[7:0]) + 9);
    second = set_channel(set_channel(base, 1, 1, int'(origin[15:8]) + 8), 2, 2, int'(origin[23:16]) + 8);
    closer = set_channel(base, 3, 3, int'(origin[31:24]) + 8);
    scenario.push_back(first);
    scenario.push_back(second);
    scenario.push_back(base);
    scenario.push_back(closer);
    scenario.push_back(first);
    scenario.push_back(base);

    // predictive widths at the limit of 28 and past it, and channel ranges at powers of two
    scenario.push_back(range_tile(255, 255, 255, 15));
    scenario.push_back(range_tile(255, 255, 255, 16));
    scenario.push_back(range_tile(0, 1, 2, 3));
    scenario.push_back(range_tile(127, 128, 63, 64));
    scenario.push_back(range_tile(4, 7, 8, 0));
    scenario.push_back(exact_width_tile(8, 8, 8, 4));
    scenario.push_back(exact_width_tile(8, 8, 8, 5));
    scenario.push_back(exact_width_tile(7, 7, 7, 7));

    // full wrap: entries far apart, then old ones again after eviction
    for (int i = 0; i < 14; i++) begin
      far_filler(i);
    end
    far_filler(0);
    far_filler(13);
    far_filler(2);
    far_filler(1);
    far_filler(12);

    // equal keys across the wrap: the newer entry has the lower index
    base = narrow_tile(3, 3, 3, 3);
    first = permute_tile(base, 2);
    while (scenario.size() % HISTORY_ENTRIES != HISTORY_ENTRIES - 1) begin
      far_filler(scenario.size() % 14);
    end
    scenario.push_back(base);
    scenario.push_back(first);
    scenario.push_back(base);

    // random mix
    for (int i = 0; i < 60; i++) begin
      scenario.push_back(mixed_tile(0));
      recent_tiles[0].push_back(scenario[scenario.size() - 1]);
      if (recent_tiles[0].size() > 16) begin
        void'(recent_tiles[0].pop_front());
      end
    end
  endfunction

  // History: each tile into an empty slice first, then the same sequences at full rate
  task automatic test_history();
    tile_t plans [SLICES][$];
    int steps;
    cce_sram_fault_pkg::entry_limit = HISTORY_ENTRIES;
    set_ready_all(READY_ALWAYS);
    wait_restarts();
    drain();
    latency_limit_check = 1'b1;
    latency_exact_check = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      build_history_scenario();
      plans[s] = scenario;
    end
    recent_tiles[0].delete();
    steps = plans[0].size();

    for (int step = 0; step < steps; step++) begin
      for (int s = 0; s < SLICES; s++) begin
        tile_plan[s].push_back(plans[s][step]);
      end
      `WAIT_CLK(outputs_caught_up(), 200, "compressed output of a single tile")
      clk_cycles(1 + random.below(3));
    end
    drain();

    for (int s = 0; s < SLICES; s++) begin
      for (int step = 0; step < steps; step++) begin
        tile_plan[s].push_back(plans[s][step]);
      end
    end
    drain();
    if (kind_count[KIND_DELTA] == 0 || kind_count[KIND_PREDICTIVE] == 0 || kind_count[KIND_RAW] == 0) begin
      fail("history sequences did not produce every kind of tile");
    end
  endtask

  // Back-pressure on both outputs, mixed content, random gaps
  task automatic test_backpressure();
    int phase;
    cce_sram_fault_pkg::entry_limit = HISTORY_ENTRIES;
    set_ready_all(READY_ALWAYS);
    wait_restarts();
    drain();
    scan_noise = 1'b1;
    set_meta_idle(32'(4 + random.below(40)));
    set_traffic(250, CONTENT_MIXED, 25);
    phase = 0;
    while (!driver_idle()) begin
      for (int s = 0; s < SLICES; s++) begin
        case (random.below(5))
          0: cs_ready_mode[s] = READY_ALWAYS;
          1: cs_ready_mode[s] = READY_HELD;
          2: cs_ready_mode[s] = READY_TOGGLE;
          default: begin
            cs_ready_mode[s] = READY_RANDOM;
            cs_ready_chance[s] = 10 + random.below(85);
          end
        endcase
        gap_chance[s] = random.below(60);
      end
      case (random.below(4))
        0: meta_ready_mode = READY_HELD;
        1: meta_ready_mode = READY_TOGGLE;
        2: meta_ready_mode = READY_ALWAYS;
        default: begin
          meta_ready_mode = READY_RANDOM;
          meta_ready_chance = 5 + random.below(90);
        end
      endcase
      clk_cycles(60 + random.below(200));
      case (random.below(4))
        0: request_flush();
        1: ahb_write(REG_META_IDLE, 32'(random.below(80)));
        default: begin
        end
      endcase
      phase++;
    end
    set_ready_all(READY_ALWAYS);
    note($sformatf("%0d back-pressure phases, rb_ready low in %0d cycles", phase, input_held_samples));
    if (input_held_samples == 0) begin
      fail("back-pressure never reached rb_ready");
    end
    drain();

    // a held stream fills the staging buffer before rb_ready falls
    begin
      int s;
      longint beats_before;
      longint beats_taken;
      s = random.below(SLICES);
      cs_ready_mode[s] = READY_HELD;
      beats_before = input_tiles_total[s] * 4;
      send_tiles(s, 60);
      clk_cycles(400);
      beats_taken = input_tiles_total[s] * 4 + input_beats[s] - beats_before;
      note($sformatf("slice %0d took %0d beats with its stream held", s, beats_taken));
      if (rb_ready[s] || beats_taken < STAGING_NEARLY_FULL) begin
        fail($sformatf("slice %0d took %0d beats with its stream held, rb_ready %0b; the staging buffer holds 128",
                       s, beats_taken, rb_ready[s]));
      end
      cs_ready_mode[s] = READY_ALWAYS;
    end
    drain();

    // Full rate with META_IDLE 1: a beat closes after every code, so the coalescer must write a
    // closed beat into its output buffer in every cycle that an entry is free
    set_meta_idle(32'h1);
    first_accept_edge = -1;
    ready_watch = 1'b1;
    set_traffic(WORKLOAD_TILES / 4, CONTENT_RANDOM, 0);
    wait_driver_idle(WORKLOAD_TILES + 2000);
    clk_cycles(40);
    ready_watch = 1'b0;
    drain();
  endtask

  // Register block
  task automatic test_ahb();
    logic [31:0] model;
    logic [31:0] data;
    logic [31:0] value;
    int size;
    logic [11:0] address;
    longint beats_before [SLICES];
    int counts [SLICES];

    set_ready_all(READY_ALWAYS);
    wait_restarts();
    drain();

    // identification and reset values
    ahb_read(REG_ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads %08h, expected %08h", data, ID_VALUE));
    end
    if (int'(data[7:0]) != HISTORY_ENTRIES) begin
      fail($sformatf("ID gives %0d history entries, the reference model has %0d", data[7:0], HISTORY_ENTRIES));
    end
    ahb_expect(REG_META_IDLE, META_IDLE_RESET, "META_IDLE after reset");
    ahb_expect(REG_STATUS, 32'h0, "STATUS after reset");
    ahb_expect(REG_BIST_FAIL, 32'h0, "BIST_FAIL after reset");
    ahb_expect(REG_CTRL, 32'h0, "CTRL");
    ahb_expect(12'h014, 32'h0, "unmapped 014");
    ahb_expect(12'h800, 32'h0, "unmapped 800");
    ahb_expect(12'hffc, 32'h0, "unmapped ffc");

    // byte lanes of META_IDLE
    model = META_IDLE_RESET;
    for (int i = 0; i < 24; i++) begin
      size = random.below(3);
      case (size)
        0: address = REG_META_IDLE + 12'(random.below(4));
        1: address = REG_META_IDLE + 12'(2 * random.below(2));
        default: address = REG_META_IDLE;
      endcase
      value = random.next();
      ahb_write(address, value, size);
      model = meta_idle_after(model, address, value, size);
      ahb_expect(REG_META_IDLE, model, $sformatf("META_IDLE after a size %0d write at %03h", size, address));
      wait_status_clear(STATUS_CONFIG_PENDING, 200, "META_IDLE update");
    end

    // read-only and unmapped addresses ignore writes
    ahb_write(REG_ID, random.next());
    ahb_write(REG_STATUS, 32'hffff_ffff);
    ahb_write(REG_BIST_FAIL, 32'hffff_ffff);
    ahb_write(12'h014, random.next());
    ahb_write(12'h020, random.next());
    ahb_expect(REG_ID, ID_VALUE, "ID after a write");
    ahb_expect(REG_STATUS, 32'h0, "STATUS after a write");
    ahb_expect(REG_BIST_FAIL, 32'h0, "BIST_FAIL after a write");
    ahb_expect(12'h014, 32'h0, "unmapped 014 after a write");
    ahb_expect(REG_META_IDLE, model, "META_IDLE after other writes");

    // back-to-back writes wait for the handshake, and the last value wins
    calibrate_meta_delay();
    ahb_push(1'b1, REG_META_IDLE, 32'h0000_0031);
    ahb_push(1'b1, REG_META_IDLE, 32'h0000_0052);
    ahb_push(1'b1, REG_META_IDLE, 32'hbeef_0017);
    ahb_push(1'b0, REG_META_IDLE, '0);
    ahb_push(1'b0, REG_STATUS, '0);
    ahb_execute();
    if (ahb_result[1].waits == 0 || ahb_result[2].waits == 0) begin
      fail($sformatf("back-to-back META_IDLE writes took %0d and %0d wait states, expected the handshake to hold them",
                     ahb_result[1].waits, ahb_result[2].waits));
    end
    if (ahb_result[3].rdata !== 32'h0000_0017) begin
      fail($sformatf("META_IDLE reads %08h after back-to-back writes, expected 00000017", ahb_result[3].rdata));
    end
    if (!ahb_result[4].rdata[STATUS_CONFIG_PENDING]) begin
      fail($sformatf("STATUS %08h right after a META_IDLE write, CONFIG_PENDING expected", ahb_result[4].rdata));
    end
    meta_idle_written = 32'h17;
    wait_status_clear(STATUS_CONFIG_PENDING, 200, "META_IDLE update");
    check_meta_idle_core(3, 32'h17, "after back-to-back writes");

    // idle timeout values
    set_meta_idle(32'd1);
    check_meta_idle_core(1, 1, "META_IDLE 1");
    set_meta_idle(32'd100);
    check_meta_idle_core(2, 100, "META_IDLE 100");
    set_meta_idle(32'd64);
    check_meta_idle_core(6, 64, "META_IDLE 64");

    // flush closes partly filled beats, and META_IDLE 0 never closes one
    set_meta_idle(32'd0);
    for (int s = 0; s < SLICES; s++) begin
      beats_before[s] = meta_beats_seen[s];
      counts[s] = (s == SLICES - 1) ? 20 : s + 1;
      send_tiles(s, counts[s]);
    end
    `WAIT_CLK(outputs_caught_up(), 2000, "stream output of the flush tiles")
    clk_cycles(400);
    for (int s = 0; s < SLICES; s++) begin
      if (meta_beats_seen[s] != beats_before[s] + (s == SLICES - 1 ? 1 : 0)) begin
        fail($sformatf("slice %0d: %0d metadata beats with META_IDLE 0 before a flush",
                       s, meta_beats_seen[s] - beats_before[s]));
      end
      beats_before[s] = meta_beats_seen[s];
    end
    ahb_push(1'b1, REG_CTRL, 32'h1);
    ahb_push(1'b0, REG_STATUS, '0);
    ahb_push(1'b1, REG_CTRL, 32'h1);
    ahb_execute();
    if (!ahb_result[1].rdata[STATUS_FLUSH_PENDING]) begin
      fail($sformatf("STATUS %08h right after a flush write, FLUSH_PENDING expected", ahb_result[1].rdata));
    end
    if (ahb_result[2].waits == 0) begin
      fail("second FLUSH write during the first one's handshake took no wait state");
    end
    ahb_push(1'b1, REG_CTRL, 32'h1);
    ahb_push(1'b1, REG_CTRL, 32'h0);
    ahb_execute();
    if (ahb_result[1].waits == 0) begin
      fail("CTRL write of zero during a flush handshake took no wait state");
    end
    wait_status_clear(STATUS_FLUSH_PENDING, 200, "flush");
    clk_cycles(100);
    for (int s = 0; s < SLICES; s++) begin
      if (meta_beats_seen[s] != beats_before[s] + 1) begin
        fail($sformatf("slice %0d: %0d metadata beats after a flush, expected 1", s, meta_beats_seen[s] - beats_before[s]));
      end else if (last_meta_count[s] != (s == SLICES - 1 ? 5 : counts[s])) begin
        fail($sformatf("slice %0d: flushed beat holds %0d codes", s, last_meta_count[s]));
      end
      beats_before[s] = meta_beats_seen[s];
    end
    request_flush();
    clk_cycles(200);
    for (int s = 0; s < SLICES; s++) begin
      if (meta_beats_seen[s] != beats_before[s]) begin
        fail($sformatf("slice %0d: flush with no code queued sent a beat", s));
      end
    end
    drain();

    // STATUS bits at rest and the idle timeout back at its reset value
    ahb_expect(REG_STATUS, 32'h0, "STATUS at rest");
    set_meta_idle(META_IDLE_RESET);
    check_meta_idle_core(4, 64, "META_IDLE back at 64");
  endtask

  // TAP
  task automatic test_tap();
    int length;
    logic [63:0] data_in;
    logic [63:0] data_out;
    logic [3:0] captured;
    bit bit_out;
    logic [35:0] status;

    set_ready_all(READY_RANDOM, 80);
    set_traffic(60, CONTENT_MIXED, 30);
    scan_noise = 1'b1;

    // IDCODE after Test-Logic-Reset, with and without an instruction load
    tap_reset_by_mode();
    tap_read_idcode("after Test-Logic-Reset");
    tap_instruction_load(IR_IDCODE);
    data_in = {random.next(), random.next()};
    tap_scan(48, data_in, data_out, 13);
    if (data_out[31:0] != IDCODE_VALUE || data_out[47:32] != data_in[15:0]) begin
      fail($sformatf("IDCODE scan through Pause-DR gives %012h", data_out[47:0]));
    end

    // BYPASS and every code without a data register of its own
    for (int code = 0; code < 16; code++) begin
      if (4'(code) == IR_IDCODE || 4'(code) == IR_MBIST_STATUS || 4'(code) == IR_MBIST_RUN) begin
        continue;
      end
      tap_instruction_load(4'(code));
      data_in = {random.next(), random.next()};
      length = 4'(code) == IR_BYPASS ? 33 : 9;
      tap_scan(length, data_in, data_out);
      if (data_out[0] != 1'b0 || (data_out >> 1) != (data_in & ((64'd1 << (length - 1)) - 1))) begin
        fail($sformatf("instruction %04b: %0d-bit scan gives %09h for %09h, expected a one-bit bypass",
                       code, length, data_out[32:0], data_in[32:0]));
      end
    end

    // instruction shifted through Pause-IR
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, IR_IDCODE[0], bit_out);
    captured[0] = bit_out;
    tap_step(1'b1, IR_IDCODE[1], bit_out);
    captured[1] = bit_out;
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, IR_IDCODE[2], bit_out);
    captured[2] = bit_out;
    tap_step(1'b1, IR_IDCODE[3], bit_out);
    captured[3] = bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    if (captured != IR_CAPTURE) begin
      fail($sformatf("IR capture %04b through Pause-IR", captured));
    end
    tap_read_idcode("after an instruction load through Pause-IR");

    // Test-Logic-Reset by TMS brings back IDCODE
    tap_instruction_load(IR_BYPASS);
    tap_reset_by_mode();
    tap_read_idcode("after TMS reset from BYPASS");

    // BIST status at rest
    tap_bist_status(status);
    if (status != '0) begin
      fail($sformatf("MBIST_STATUS %09h after reset, expected idle", status));
    end
    tap_instruction_load(IR_IDCODE);
    set_ready_all(READY_ALWAYS);
  endtask

  function automatic bit epochs_progressed(int tiles);
    for (int s = 0; s < SLICES; s++) begin
      if (output_epoch[s] < input_epoch || epoch_decoded[s] < tiles) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Cycles from asserting rst_n to rb_ready falling in slice 0
  task automatic measure_core_reset_delay(output int delay);
    delay = -1;
    `WAIT_CLK(rb_ready[0] && rb_ready[1], 500, "rb_ready before the reset")
    fork
      core_reset(CORE_RESET_CYCLES + 4, 0.25, 1'b1);
      begin
        @(negedge rst_n);
        for (int i = 0; i < CORE_RESET_CYCLES; i++) begin
          @(posedge clk);
          #(clk_period * 0.9);
          if (!rb_ready[0]) begin
            delay = i;
            break;
          end
        end
      end
    join
    if (delay < 0) begin
      fail("rb_ready of slice 0 did not fall within the minimum core reset");
      delay = 0;
    end
  endtask

  // Core reset alone, swept over a tile's output and then over a BIST run
  task automatic test_reset_core();
    int delay;
    int release_after;
    longint restarts_before;
    logic [31:0] status;
    logic [63:0] data_out;
    longint holds;

    set_ready_all(READY_RANDOM, 70);
    wait_restarts();
    drain();
    calibrate_meta_delay();
    set_meta_idle(32'd28);
    tap_instruction_load(IR_BYPASS);
    content_mode[0] = CONTENT_RANDOM;
    tiles_to_send[0] = 100000;
    for (int s = 1; s < SLICES; s++) begin
      content_mode[s] = CONTENT_MIXED;
      tiles_to_send[s] = 100000;
      gap_chance[s] = 20;
    end

    // first reset in mid-traffic also gives the reset delay
    clk_cycles(150);
    measure_core_reset_delay(delay);
    note($sformatf("rb_ready falls %0d cycles after rst_n", delay));
    `WAIT_CLK(epochs_progressed(2), 3000, "decoded tiles after the restart")

    // rst_n reaching the slice in each cycle of a raw tile's output, cs_ready toggling
    release_after = delay + 3;
    for (int offset = -1; offset <= 9; offset++) begin
      `WAIT_CLK(partial_beats[0] == 0, 400, "tile boundary on the stream of slice 0")
      cs_ready_mode[0] = READY_HELD;
      `WAIT_CLK(previous_cs_valid[0] && !previous_cs_restart[0] && partial_beats[0] == 0,
                400, "raw tile waiting at the stream output")
      fork
        begin
          clk_cycles(release_after);
          cs_ready_mode[0] = READY_TOGGLE;
        end
        begin
          clk_cycles(release_after + offset - delay - 1);
          core_reset(CORE_RESET_CYCLES, 0.25, 1'b1);
        end
      join
      cs_ready_mode[0] = READY_RANDOM;
      `WAIT_CLK(epochs_progressed(2), 3000, "decoded tiles after the restart")
      note($sformatf("reset %0d cycles into the held tile's release: %0d of its beats sent before the restart beat",
                     offset + 1, cut_tile_beats[0]));
    end

    // long reset at another phase
    core_reset(50, 0.7, 1'b1);
    `WAIT_CLK(epochs_progressed(2), 3000, "decoded tiles after the long reset")

    // register block, core-side META_IDLE and TAP are left as they were
    set_traffic(0, CONTENT_MIXED, 0);
    set_ready_all(READY_ALWAYS);
    drain();
    ahb_expect(REG_META_IDLE, 32'd28, "META_IDLE after core resets");
    check_meta_idle_core(2, 28, "core-side META_IDLE after core resets");
    tap_scan(9, 64'h1ff, data_out);
    if (data_out[8:0] != 9'h1fe) begin
      fail($sformatf("BYPASS scan after core resets gives %03h", data_out[8:0]));
    end

    // a BIST run in progress is abandoned and reads as idle
    restarts_before = restarts_paired[0];
    holds = hold_events;
    bist_epoch_pending = 1'b1;
    request_bist_regs();
    `WAIT_CLK(hold_events > holds, 300, "BIST hold")
    clk_cycles(300);
    core_reset(CORE_RESET_CYCLES, 0.4);
    hclk_cycles(20);
    ahb_read(REG_STATUS, status);
    if (status[3:0] != 4'b0000) begin
      fail($sformatf("STATUS %08h after a core reset during BIST, expected idle", status));
    end
    ahb_expect(REG_BIST_FAIL, 32'h0, "BIST_FAIL after a core reset during BIST");
    resync_epochs();
    if (restarts_paired[0] != restarts_before + 1) begin
      fail($sformatf("%0d restarts for a BIST run cut by a core reset, expected 1", restarts_paired[0] - restarts_before));
    end
    set_traffic(20, CONTENT_MIXED, 10);
  endtask

  // Fabric reset alone, in the middle of AHB traffic
  bit fabric_traffic_stop;

  task automatic fabric_traffic();
    while (!fabric_traffic_stop) begin
      case (random.below(6))
        0, 1: ahb_push(1'b1, REG_META_IDLE, 32'(5 + random.below(90)));
        2: ahb_push(1'b1, REG_CTRL, 32'h1);
        3: ahb_push(1'b0, REG_ID, '0);
        4: ahb_push(1'b0, REG_STATUS, '0);
        default: ahb_push(1'b0, REG_META_IDLE, '0);
      endcase
      if (random.percent(60)) begin
        ahb_push(1'b0, 12'(4 * random.below(5)), '0);
      end
      ahb_execute();
    end
  endtask

  // Fabric reset while transfers run, with the queued transfers in its first hclk cycle after
  task automatic fabric_reset_in_traffic(int cycles, int lead_cycles);
    ahb_op_t first_ops [$];
    first_ops = ahb_queue;
    ahb_queue.delete();
    fabric_traffic_stop = 1'b0;
    fork
      fabric_traffic();
      begin
        hclk_cycles(lead_cycles);
        @(posedge hclk);
        #(HCLK_PERIOD * 0.37);
        hresetn = 1'b0;
        fabric_traffic_stop = 1'b1;
        hclk_cycles(cycles - 1);
        @(posedge hclk);
        #(HCLK_PERIOD * 0.1);
        if (ahb_busy) begin
          fail("AHB traffic still running when hresetn rises");
        end
        hresetn = 1'b1;
        meta_idle_written = META_IDLE_RESET;
      end
    join
    #(HCLK_PERIOD * 0.4);
    ahb_queue = first_ops;
    ahb_execute(1'b1);
  endtask

  task automatic test_reset_fabric();
    longint restarts_before;
    logic [31:0] status;
    logic [63:0] data_out;

    set_ready_all(READY_ALWAYS);
    wait_restarts();
    drain();
    calibrate_meta_delay();
    bist_run_regs(32'h0, "BIST before the fabric resets");
    set_meta_idle(32'd25);
    tap_reset_by_mode();
    tap_instruction_load(IR_BYPASS);
    restarts_before = restarts_paired[0];
    set_ready_all(READY_RANDOM, 75);
    set_traffic(100000, CONTENT_MIXED, 20);
    scan_noise = 1'b1;

    // first transfer after the reset reads META_IDLE at its reset value
    ahb_push(1'b0, REG_META_IDLE, '0);
    ahb_push(1'b0, REG_STATUS, '0);
    ahb_push(1'b0, REG_ID, '0);
    fabric_reset_in_traffic(8, 10 + random.below(20));
    if (ahb_result[0].rdata !== META_IDLE_RESET) begin
      fail($sformatf("META_IDLE reads %08h in the first cycle after hresetn, expected %08h", ahb_result[0].rdata, META_IDLE_RESET));
    end
    if (!ahb_result[1].rdata[STATUS_CONFIG_PENDING]) begin
      fail($sformatf("STATUS %08h in the first cycles after hresetn, CONFIG_PENDING expected until META_IDLE arrives",
                     ahb_result[1].rdata));
    end
    if (ahb_result[2].rdata !== ID_VALUE) begin
      fail($sformatf("ID reads %08h after hresetn", ahb_result[2].rdata));
    end

    // BIST status and core traffic are left, and META_IDLE is sent to the core again
    wait_status_clear(STATUS_CONFIG_PENDING, 200, "META_IDLE sent after hresetn");
    ahb_read(REG_STATUS, status);
    if (status[3:0] != 4'b0110) begin
      fail($sformatf("STATUS %08h after hresetn, expected the earlier BIST pass", status));
    end
    ahb_expect(REG_BIST_FAIL, 32'h0, "BIST_FAIL after hresetn");
    set_traffic(0, CONTENT_MIXED, 0);
    set_ready_all(READY_ALWAYS);
    drain();
    check_meta_idle_core(1, 64, "core-side META_IDLE after hresetn");

    // a write and a read in the first cycle after the reset
    set_ready_all(READY_RANDOM, 75);
    set_traffic(100000, CONTENT_MIXED, 20);
    ahb_push(1'b1, REG_META_IDLE, 32'h0000_0033);
    ahb_push(1'b0, REG_META_IDLE, '0);
    fabric_reset_in_traffic(FABRIC_RESET_CYCLES + 2, 5 + random.below(20));
    meta_idle_written = 32'h33;
    if (ahb_result[1].rdata !== 32'h0000_0033) begin
      fail($sformatf("META_IDLE reads %08h after a write in the first cycle after hresetn", ahb_result[1].rdata));
    end
    wait_status_clear(STATUS_CONFIG_PENDING, 200, "META_IDLE written after hresetn");
    set_traffic(0, CONTENT_MIXED, 0);
    set_ready_all(READY_ALWAYS);
    drain();
    check_meta_idle_core(2, 32'h33, "core-side META_IDLE written after hresetn");

    // reset while a second META_IDLE write is held by the first one's handshake
    ahb_push(1'b1, REG_META_IDLE, 32'h0000_0021);
    ahb_push(1'b1, REG_META_IDLE, 32'h0000_0022);
    fork
      ahb_execute();
      begin
        hclk_cycles(3);
        #(HCLK_PERIOD * 0.6);
        hresetn = 1'b0;
        hclk_cycles(FABRIC_RESET_CYCLES + 1);
        #(HCLK_PERIOD * 0.1);
        hresetn = 1'b1;
        meta_idle_written = META_IDLE_RESET;
      end
    join
    ahb_expect(REG_META_IDLE, META_IDLE_RESET, "META_IDLE after hresetn during a held write");
    wait_status_clear(STATUS_CONFIG_PENDING, 200, "META_IDLE sent after hresetn");
    check_meta_idle_core(3, 64, "core-side META_IDLE after hresetn during a held write");

    if (restarts_paired[0] != restarts_before) begin
      fail($sformatf("%0d core restarts during fabric resets", restarts_paired[0] - restarts_before));
    end
    tap_scan(9, 64'h1ff, data_out);
    if (data_out[8:0] != 9'h1fe) begin
      fail($sformatf("BYPASS scan after fabric resets gives %03h", data_out[8:0]));
    end
    set_traffic(20, CONTENT_MIXED, 10);
  endtask

  // TAP reset alone
  task automatic test_reset_tap();
    logic [63:0] data_out;
    logic [63:0] data_in;
    bit bit_out;
    longint restarts_before;

    set_ready_all(READY_ALWAYS);
    wait_restarts();
    drain();
    calibrate_meta_delay();
    set_meta_idle(32'd30);
    restarts_before = restarts_paired[0];
    set_ready_all(READY_RANDOM, 80);
    set_traffic(100000, CONTENT_MIXED, 20);
    scan_noise = 1'b1;

    // reset in the middle of a data scan, then IDCODE without a load
    tap_reset_by_mode();
    tap_instruction_load(IR_BYPASS);
    fork
      tap_scan(40, {random.next(), random.next()}, data_out);
      begin
        #(TCK_PERIOD * (8 + random.below(20)) + 3.0);
        tap_reset(TAP_RESET_NS + 10.0);
      end
    join
    tap_reset(TAP_RESET_NS);
    tap_step(1'b0, 1'b0, bit_out);
    tap_read_idcode("after trst_n in the middle of a scan");

    // TMS activity while trst_n is low loads nothing
    tap_instruction_load(IR_SCAN_MODE);
    @(posedge tck);
    #(TCK_PERIOD * 0.2);
    trst_n = 1'b0;
    tap_load(IR_BYPASS, data_in[3:0]);
    tap_scan(8, 64'hff, data_out);
    @(posedge tck);
    #(TCK_PERIOD * 0.2);
    trst_n = 1'b1;
    tms = 1'b1;
    tap_idle(1);
    tap_read_idcode("after TMS activity during trst_n");

    // instruction load from the first tck edge after trst_n rises
    tap_instruction_load(IR_BYPASS);
    @(posedge tck);
    #(TCK_PERIOD * 0.1);
    tms = 1'b1;
    trst_n = 1'b0;
    #(TAP_RESET_NS);
    trst_n = 1'b1;
    #(TCK_PERIOD * 0.2);
    tms = 1'b0;
    tap_load(IR_BYPASS, data_in[3:0]);
    data_in = {random.next(), random.next()};
    tap_scan(9, data_in, data_out);
    if (data_out[0] != 1'b0 || data_out[8:1] != data_in[7:0]) begin
      fail($sformatf("instruction loaded from the first edge after trst_n: scan gives %03h, expected BYPASS", data_out[8:0]));
    end

    // reset with tck stopped
    tap_instruction_load(IR_BYPASS);
    tap_reset(TAP_RESET_NS, 1'b1);
    tap_step(1'b0, 1'b0, bit_out);
    tap_read_idcode("after trst_n with tck stopped");

    // core and register block are left
    set_traffic(0, CONTENT_MIXED, 0);
    set_ready_all(READY_ALWAYS);
    drain();
    ahb_expect(REG_META_IDLE, 32'd30, "META_IDLE after TAP resets");
    check_meta_idle_core(4, 30, "core-side META_IDLE after TAP resets");
    if (restarts_paired[0] != restarts_before) begin
      fail($sformatf("%0d core restarts during TAP resets", restarts_paired[0] - restarts_before));
    end
    set_traffic(20, CONTENT_MIXED, 10);
  endtask

  function automatic string macro_path(int s, int macro);
    case (macro)
      0: return $sformatf("g_slice[%0d].u_slice.u_history.u_ram_lo.u_macro", s);
      1: return $sformatf("g_slice[%0d].u_slice.u_history.u_ram_hi.u_macro", s);
      2: return $sformatf("g_slice[%0d].u_slice.u_staging.u_ram_lo.u_macro", s);
      default: return $sformatf("g_slice[%0d].u_slice.u_staging.u_ram_hi.u_macro", s);
    endcase
  endfunction

  // Tiles offered while BIST holds the slices, which must wait for the restart
  // The faults go when the hold ends, before a new tile reaches the macros
  task automatic offer_during_hold(longint holds);
    `WAIT_CLK(hold_events > holds, 400, "BIST hold")
    set_traffic(3, CONTENT_MIXED, 0);
    `WAIT_CLK(!hold_active, 3000, "end of the BIST hold")
    cce_sram_fault_pkg::clear_faults();
  endtask

  typedef struct {
    int slice;
    int macro;
    bit value;
    int address;
  } fault_t;

  function automatic string fault_text(fault_t fault, int bit_index);
    return $sformatf("read bit %0d stuck at %0b %s in macro %0d of slice %0d", bit_index, fault.value,
                     fault.address < 0 ? "at every address" : $sformatf("at address %0d", fault.address),
                     fault.macro, fault.slice);
  endfunction

  // Two read faults in one run, each in its own macro
  task automatic bist_fault_run(fault_t first, fault_t second);
    int first_bit;
    int second_bit;
    logic [31:0] expected_map;
    logic [31:0] status;
    logic [31:0] fail_map;
    longint holds;
    first_bit = random.below(first.macro < 2 ? 256 : 64);
    second_bit = random.below(second.macro < 2 ? 256 : 64);
    expected_map = (32'd1 << (4 * first.slice + first.macro)) | (32'd1 << (4 * second.slice + second.macro));
    drain();
    cce_sram_fault_pkg::stuck_path = macro_path(first.slice, first.macro);
    cce_sram_fault_pkg::stuck_bit = first_bit;
    cce_sram_fault_pkg::stuck_value = first.value;
    cce_sram_fault_pkg::stuck_address = first.address;
    cce_sram_fault_pkg::second_path = macro_path(second.slice, second.macro);
    cce_sram_fault_pkg::second_bit = second_bit;
    cce_sram_fault_pkg::second_value = second.value;
    cce_sram_fault_pkg::second_address = second.address;
    note($sformatf("%s, %s", fault_text(first, first_bit), fault_text(second, second_bit)));
    holds = hold_events;
    fork
      bist_run_tap(expected_map, "BIST with two read faults, through the TAP");
      offer_during_hold(holds);
    join
    cce_sram_fault_pkg::clear_faults();
    ahb_read(REG_STATUS, status);
    ahb_read(REG_BIST_FAIL, fail_map);
    check_bist_result(status, fail_map, expected_map, "BIST with two read faults, through the register block");
    set_ready_all(READY_RANDOM, 70);
    set_traffic(30, CONTENT_MIXED, 10);
    drain();
    set_ready_all(READY_ALWAYS);
  endtask

  function automatic int other_slice();
    return 1 + random.below(SLICES - 1);
  endfunction

  // BIST from the TAP, with and without faults
  // Slice 0 gets a fault in every macro over the runs, both stuck values on both macro kinds
  task automatic test_bist_tap();
    logic [31:0] status;
    logic [31:0] fail_map;
    logic [35:0] tap_status;
    set_ready_all(READY_RANDOM, 70);
    wait_restarts();
    set_traffic(30, CONTENT_MIXED, 10);
    drain();
    set_ready_all(READY_ALWAYS);
    tap_reset_by_mode();
    bist_run_tap(32'h0, "BIST through the TAP");
    ahb_read(REG_STATUS, status);
    ahb_read(REG_BIST_FAIL, fail_map);
    check_bist_result(status, fail_map, 32'h0, "BIST through the TAP, read through the register block");
    set_ready_all(READY_RANDOM, 70);
    set_traffic(30, CONTENT_MIXED, 10);
    drain();
    bist_fault_run('{0, 0, 1'b1, -1}, '{other_slice(), 3, 1'b0, random.below(128)});
    bist_fault_run('{0, 1, 1'b0, 63}, '{other_slice(), 2, 1'b1, -1});
    bist_fault_run('{0, 2, 1'b0, 127}, '{other_slice(), 1, 1'b1, 0});
    bist_fault_run('{0, 3, 1'b1, random.below(128)}, '{other_slice(), 0, 1'b0, -1});

    // a core reset clears the fail map of the last run
    set_traffic(20, CONTENT_MIXED, 10);
    core_reset(CORE_RESET_CYCLES, 0.3);
    wait_restarts();
    hclk_cycles(20);
    ahb_expect(REG_STATUS, 32'h0, "STATUS after a core reset that followed a failed run");
    ahb_expect(REG_BIST_FAIL, 32'h0, "BIST_FAIL after a core reset that followed a failed run");
    tap_bist_status(tap_status);
    if (tap_status != '0) begin
      fail($sformatf("MBIST_STATUS %09h after a core reset that followed a failed run, expected idle", tap_status));
    end
  endtask

  // BIST from the register block, and requests from both sides at once
  task automatic test_bist_regs();
    logic [35:0] tap_status;
    logic [31:0] status;
    logic [31:0] fail_map;
    longint holds;
    longint restarts_before;

    set_ready_all(READY_RANDOM, 70);
    wait_restarts();
    set_traffic(30, CONTENT_MIXED, 10);
    drain();
    set_ready_all(READY_ALWAYS);
    tap_reset_by_mode();
    bist_run_regs(32'h0, "BIST through the register block");
    tap_bist_status(tap_status);
    check_bist_tap(tap_status, 32'h0, "BIST through the register block, read through the TAP");
    set_ready_all(READY_RANDOM, 70);
    set_traffic(30, CONTENT_MIXED, 10);
    drain();
    set_ready_all(READY_ALWAYS);

    // a CTRL write right behind BIST_START waits for the request's handshake
    drain();
    restarts_before = restarts_paired[0];
    holds = hold_events;
    bist_epoch_pending = 1'b1;
    watch_march(MARCH_FULL, "BIST_START with a CTRL write behind it");
    ahb_push(1'b1, REG_CTRL, 32'h2);
    ahb_push(1'b1, REG_CTRL, 32'h0);
    ahb_execute();
    if (ahb_result[1].waits == 0) begin
      fail("CTRL write right behind a BIST_START write took no wait state");
    end
    bist_poll_regs(holds, status);
    ahb_read(REG_BIST_FAIL, fail_map);
    check_bist_result(status, fail_map, 32'h0, "BIST_START with a CTRL write behind it");
    `WAIT_CLK(!hold_active, 3000, "end of the BIST hold")
    check_hold(holds, "BIST_START with a CTRL write behind it");
    drain();
    if (restarts_paired[0] != restarts_before + 1) begin
      fail($sformatf("%0d restarts after BIST_START with a CTRL write behind it, expected one",
                     restarts_paired[0] - restarts_before));
    end

    // the same read fault in all 32 macros, so that every comparator must report
    cce_sram_fault_pkg::stuck_path = "u_macro";
    cce_sram_fault_pkg::stuck_bit = random.below(64);
    cce_sram_fault_pkg::stuck_value = 1'(random.next());
    cce_sram_fault_pkg::stuck_address = random.below(64);
    note($sformatf("read bit %0d stuck at %0b at address %0d in every macro", cce_sram_fault_pkg::stuck_bit,
                   cce_sram_fault_pkg::stuck_value, cce_sram_fault_pkg::stuck_address));
    holds = hold_events;
    fork
      bist_run_regs(32'hffff_ffff, "BIST with a read fault in every macro");
      offer_during_hold(holds);
    join
    tap_bist_status(tap_status);
    check_bist_tap(tap_status, 32'hffff_ffff, "BIST with a read fault in every macro, read through the TAP");
    set_ready_all(READY_RANDOM, 70);
    set_traffic(30, CONTENT_MIXED, 10);
    drain();
    set_ready_all(READY_ALWAYS);

    // both requests together, then one more while the run is in progress
    tap_instruction_load(IR_IDCODE);
    restarts_before = restarts_paired[0];
    holds = hold_events;
    bist_epoch_pending = 1'b1;
    watch_march(MARCH_FULL, "BIST requested from both sides");
    fork
      tap_instruction_load(IR_MBIST_RUN);
      begin
        #(TCK_PERIOD * 8.6);
        request_bist_regs();
      end
    join
    `WAIT_CLK(hold_events > holds, 400, "BIST hold")
    clk_cycles(200);
    ahb_write(REG_CTRL, 32'h2);
    bist_poll_regs(holds, status);
    ahb_read(REG_BIST_FAIL, fail_map);
    check_bist_result(status, fail_map, 32'h0, "BIST requested from both sides");
    tap_bist_status(tap_status);
    check_bist_tap(tap_status, 32'h0, "BIST requested from both sides, read through the TAP");
    `WAIT_CLK(!hold_active, 3000, "end of the BIST hold")
    clk_cycles(400);
    check_hold(holds, "BIST requested from both sides");
    drain();
    if (restarts_paired[0] != restarts_before + 1) begin
      fail($sformatf("%0d restarts after BIST requested from both sides, expected one", restarts_paired[0] - restarts_before));
    end
    set_ready_all(READY_RANDOM, 70);
    set_traffic(30, CONTENT_MIXED, 10);
  endtask

  // BIST refused while tiles are buffered or a tile is half received
  task automatic test_bist_refused();
    logic [31:0] status;
    logic [35:0] tap_status;
    longint holds;
    longint restarts_before;

    set_ready_all(READY_ALWAYS);
    wait_restarts();
    drain();
    restarts_before = restarts_paired[0];

    // tiles waiting at the stream output
    for (int s = 0; s < SLICES; s++) begin
      cs_ready_mode[s] = READY_HELD;
    end
    set_traffic(6, CONTENT_MIXED, 0);
    wait_driver_idle(2000);
    clk_cycles(60);
    holds = hold_events;
    watch_march(MARCH_NONE, "refused BIST with tiles buffered");
    request_bist_regs();
    bist_poll_regs(holds, status);
    if (status[5:0] != 6'b001000) begin
      fail($sformatf("STATUS %08h after BIST with tiles buffered, expected BIST_REFUSED alone", status));
    end
    check_hold(holds, "refused BIST with tiles buffered");
    tap_bist_status(tap_status);
    if (tap_status != 36'h4) begin
      fail($sformatf("MBIST_STATUS %09h after a refused run, expected the refused bit alone", tap_status));
    end
    `WAIT_CLK(rb_ready == 8'hff, 200, "rb_ready after the refusal")
    set_ready_all(READY_ALWAYS);
    drain();

    // half a tile received, the rest offered only once the hold has taken rb_ready
    for (int s = 0; s < SLICES; s++) begin
      beat_limit[s] = 2;
    end
    set_traffic(1, CONTENT_MIXED, 0);
    `WAIT_CLK(input_beats[0] == 2 && input_beats[SLICES - 1] == 2, 200, "beats 0 and 1")
    clk_cycles(5);
    holds = hold_events;
    watch_march(MARCH_NONE, "refused BIST with a tile half received");
    fork
      tap_instruction_load(IR_MBIST_RUN);
      begin
        `WAIT_CLK(hold_events > holds, 1000, "BIST hold of a half-received tile")
        for (int s = 0; s < SLICES; s++) begin
          beat_limit[s] = 4;
        end
      end
    join
    bist_poll_tap(tap_status);
    if (tap_status != 36'h4) begin
      fail($sformatf("MBIST_STATUS %09h with a tile half received, expected the refused bit alone", tap_status));
    end
    drain();
    if (restarts_paired[0] != restarts_before) begin
      fail($sformatf("%0d restarts from refused BIST requests", restarts_paired[0] - restarts_before));
    end

    // a drained strip then runs
    set_ready_all(READY_RANDOM, 70);
    set_traffic(20, CONTENT_MIXED, 10);
    drain();
    bist_run_regs(32'h0, "BIST after refusals");
    set_traffic(20, CONTENT_MIXED, 10);
  endtask

  // Random register and TAP activity, stopped in a random TAP state
  bit activity_stop;

  task automatic random_fabric_activity();
    logic [31:0] value;
    logic [31:0] data;
    while (!activity_stop) begin
      case (random.below(5))
        0, 1: begin
          value = 32'(1 + random.below(120));
          ahb_write(REG_META_IDLE, value);
          meta_idle_written = value;
        end
        2: request_flush();
        default: ahb_read(12'(4 * random.below(6)), data);
      endcase
      hclk_cycles(random.below(4));
    end
  endtask

  task automatic random_tap_activity();
    logic [63:0] data_out;
    bit bit_out;
    logic [3:0] codes [8];
    codes = '{IR_IDCODE, IR_BYPASS, IR_MBIST_STATUS, 4'b0000, 4'b0011, 4'b0110, 4'b1011, 4'b1101};
    while (!activity_stop) begin
      case (random.below(3))
        0: tap_instruction_load(codes[random.below(8)]);
        1: tap_scan(1 + random.below(40), {random.next(), random.next()}, data_out, random.below(30));
        default: tap_idle(random.below(5));
      endcase
    end
    // A walk with tdi high can only shift ones into the instruction register, so it loads no BIST or scan instruction
    repeat (random.below(12)) begin
      tap_step(1'(random.next()), 1'b1, bit_out);
    end
  endtask

  task automatic random_start_state();
    set_ready_all(READY_RANDOM, 40 + random.below(60));
    set_traffic(100000, CONTENT_MIXED, random.below(50));
    scan_noise = 1'b1;
    activity_stop = 1'b0;
    fork
      random_fabric_activity();
      random_tap_activity();
      begin
        clk_cycles(300 + random.below(500));
        activity_stop = 1'b1;
      end
    join
  endtask

  task automatic stop_traffic();
    set_traffic(0, CONTENT_MIXED, 0);
    set_ready_all(READY_ALWAYS);
    scan_noise = 1'b0;
  endtask

  // What every domain shows after resets at their minimum lengths
  task automatic check_recovery(bit core, bit fabric, bit tap, string what);
    logic [31:0] status;
    bit bit_out;
    stop_traffic();
    drain();
    if (fabric) begin
      ahb_expect(REG_META_IDLE, META_IDLE_RESET, {what, ": META_IDLE"});
    end else begin
      ahb_expect(REG_META_IDLE, meta_idle_written, {what, ": META_IDLE"});
    end
    wait_status_clear(STATUS_CONFIG_PENDING, 200, {what, ": META_IDLE handshake"});
    wait_status_clear(STATUS_FLUSH_PENDING, 200, {what, ": flush handshake"});
    if (core) begin
      ahb_read(REG_STATUS, status);
      if (status[3:0] != 4'b0000) begin
        fail($sformatf("%s: STATUS %08h, BIST status expected idle after rst_n", what, status));
      end
    end
    check_meta_idle_core(random.below(SLICES), int'(meta_idle_written), {what, ": core-side META_IDLE"});
    if (tap) begin
      tap_step(1'b0, 1'b0, bit_out);
    end else begin
      tap_reset_by_mode();
    end
    tap_read_idcode({what, ": TAP"});
  endtask

  task automatic measure_pending(logic [11:0] address, logic [31:0] value, int bit_index, output int cycles);
    ahb_push(1'b1, address, value);
    for (int i = 0; i < 24; i++) begin
      ahb_push(1'b0, REG_STATUS, '0);
    end
    ahb_execute();
    cycles = 24;
    for (int i = 1; i <= 24; i++) begin
      if (!ahb_result[i].rdata[bit_index]) begin
        cycles = i;
        break;
      end
    end
    if (cycles == 1) begin
      fail($sformatf("STATUS bit %0d not set right after the write to %03h", bit_index, address));
    end
  endtask

  // One tile per slice, its code left in the coalescer
  task automatic codes_in_coalescer(output longint beats [SLICES]);
    mark_stream();
    for (int s = 0; s < SLICES; s++) begin
      send_tiles(s, 1);
    end
    `WAIT_CLK(stream_since_mark(1), 500, "stream output of one tile per slice")
    clk_cycles(30);
    for (int s = 0; s < SLICES; s++) begin
      beats[s] = meta_beats_seen[s];
    end
  endtask

  task automatic check_flush_works(string what);
    longint beats [SLICES];
    set_meta_idle(32'd0);
    drain();
    codes_in_coalescer(beats);
    request_flush();
    wait_status_clear(STATUS_FLUSH_PENDING, 200, what);
    clk_cycles(60);
    for (int s = 0; s < SLICES; s++) begin
      if (meta_beats_seen[s] != beats[s] + 1) begin
        fail($sformatf("%s: slice %0d sent %0d metadata beats on a flush, expected 1", what, s, meta_beats_seen[s] - beats[s]));
      end
    end
    drain();
  endtask

  // A TAP request gets through when a buffered tile makes the controller refuse it
  task automatic check_tap_request_works(string what);
    logic [31:0] status;
    longint holds;
    cs_ready_mode[0] = READY_HELD;
    send_tiles(0, 1);
    `WAIT_CLK(driver_idle(), 200, "tile held at the output")
    clk_cycles(40);
    holds = hold_events;
    tap_instruction_load(IR_MBIST_RUN);
    `WAIT_CLK(hold_events > holds && !hold_active, 400, {what, ": hold of the refused request"})
    bist_poll_regs(holds, status);
    if (status[STATUS_BUSY] || !status[STATUS_REFUSED]) begin
      fail($sformatf("%s: STATUS %08h, expected a refused request", what, status));
    end
    cs_ready_mode[0] = READY_ALWAYS;
    drain();
  endtask

  // No BIST has been asked for in this run yet, so none may show
  task automatic check_no_bist(longint holds, string what);
    logic [31:0] status;
    ahb_read(REG_STATUS, status);
    if (status[3:0] != 4'b0000 || hold_events != holds) begin
      fail($sformatf("%s: STATUS %08h and %0d holds of rb_ready, though no BIST was requested",
                     what, status, hold_events - holds));
    end
  endtask

  task automatic test_reset_min();
    string what;
    int config_cycles;
    int flush_cycles;
    int value;
    longint beats [SLICES];
    longint restarts_before;
    logic [31:0] status_before;
    logic [31:0] status;
    int ran;
    bit bit_out;
    longint holds;

    set_ready_all(READY_ALWAYS);
    wait_restarts();
    drain();
    calibrate_meta_delay();
    tap_reset_by_mode();
    holds = hold_events;

    // each reset alone and all together, from a random start state
    for (int trial = 0; trial < 5; trial++) begin
      random_start_state();
      case (trial)
        0: begin
          what = "rst_n alone";
          core_reset(CORE_RESET_CYCLES, 0.05 + 0.01 * random.below(80), 1'(random.next()));
        end
        1: begin
          what = "hresetn alone";
          fabric_reset(FABRIC_RESET_CYCLES, 0.1);
        end
        2: begin
          what = "trst_n alone";
          tap_reset(TAP_RESET_NS);
        end
        3: begin
          what = "trst_n alone with tck stopped";
          tap_reset(TAP_RESET_NS, 1'b1);
        end
        default: begin
          what = "all three resets together";
          fork
            core_reset(CORE_RESET_CYCLES, 0.3, 1'b1);
            fabric_reset(FABRIC_RESET_CYCLES, 0.1);
            tap_reset(TAP_RESET_NS);
          join
        end
      endcase
      check_recovery(trial == 0 || trial == 4, trial == 1 || trial == 4, trial == 2 || trial == 3 || trial == 4, what);
      check_no_bist(holds, what);
    end

    // handshake lengths
    measure_pending(REG_META_IDLE, 32'd50, STATUS_CONFIG_PENDING, config_cycles);
    meta_idle_written = 32'd50;
    wait_status_clear(STATUS_CONFIG_PENDING, 200, "META_IDLE handshake");
    measure_pending(REG_CTRL, 32'h1, STATUS_FLUSH_PENDING, flush_cycles);
    wait_status_clear(STATUS_FLUSH_PENDING, 200, "flush handshake");
    note($sformatf("META_IDLE handshake %0d hclk cycles, flush handshake %0d", config_cycles, flush_cycles));

    // META_IDLE update cut by either reset in each cycle
    for (int offset = 0; offset <= config_cycles + 1; offset++) begin
      value = 10 + random.below(40);
      ahb_write(REG_META_IDLE, 32'(value));
      hclk_cycles(offset);
      fabric_reset(FABRIC_RESET_CYCLES, 0.1);
      what = $sformatf("META_IDLE update cut by hresetn %0d hclk cycles after its write", offset);
      ahb_expect(REG_META_IDLE, META_IDLE_RESET, what);
      wait_status_clear(STATUS_CONFIG_PENDING, 200, what);
      check_meta_idle_core(offset % SLICES, 64, what);
      check_no_bist(holds, what);
    end
    for (int offset = 0; offset <= (config_cycles * 5 + 1) / 2 + 2; offset++) begin
      value = 10 + random.below(40);
      ahb_write(REG_META_IDLE, 32'(value));
      meta_idle_written = 32'(value);
      clk_cycles(offset);
      core_reset(CORE_RESET_CYCLES, 0.05 + 0.01 * random.below(80));
      what = $sformatf("META_IDLE update cut by rst_n %0d clk cycles after its write", offset);
      wait_status_clear(STATUS_CONFIG_PENDING, 200, what);
      ahb_expect(REG_META_IDLE, 32'(value), what);
      drain();
      check_meta_idle_core(offset % SLICES, value, what);
      check_no_bist(holds, what);
    end

    // flush request cut by either reset in each cycle
    for (int offset = 0; offset <= flush_cycles + 1; offset++) begin
      set_meta_idle(32'd0);
      drain();
      codes_in_coalescer(beats);
      request_flush();
      hclk_cycles(offset);
      fabric_reset(FABRIC_RESET_CYCLES, 0.1);
      what = $sformatf("flush cut by hresetn %0d hclk cycles after its write", offset);
      check_flush_works(what);
      check_no_bist(holds, what);
    end
    for (int offset = 0; offset <= (flush_cycles * 5 + 1) / 2 + 2; offset++) begin
      set_meta_idle(32'd0);
      drain();
      codes_in_coalescer(beats);
      request_flush();
      clk_cycles(offset);
      core_reset(CORE_RESET_CYCLES, 0.05 + 0.01 * random.below(80));
      what = $sformatf("flush cut by rst_n %0d clk cycles after its write", offset);
      check_flush_works(what);
      check_no_bist(holds, what);
    end
    set_meta_idle(META_IDLE_RESET);

    // BIST request from the TAP cut by either reset in each cycle
    for (int trial = 0; trial < 18; trial++) begin
      bit by_tap;
      int offset;
      by_tap = trial < 7;
      offset = by_tap ? trial : trial - 7;
      drain();
      restarts_before = restart_beats_seen[0];
      ahb_read(REG_STATUS, status_before);
      fork
        tap_instruction_load(IR_MBIST_RUN);
        begin
          wait (tap_state == TAP_UPDATE_IR);
          if (by_tap) begin
            #(offset * TCK_PERIOD / 2.0 + 1.0);
            tap_reset(TAP_RESET_NS);
          end else begin
            #(TCK_PERIOD / 2.0);
            clk_cycles(offset);
            core_reset(CORE_RESET_CYCLES, 0.05 + 0.01 * random.below(80));
          end
          bist_request_edge = -1;
        end
      join
      what = by_tap ? $sformatf("BIST request cut by trst_n %0d half tck periods after Update-IR", offset)
                    : $sformatf("BIST request cut by rst_n %0d clk cycles after Update-IR", offset);
      if (by_tap) begin
        tap_step(1'b0, 1'b0, bit_out);
      end
      resync_epochs();
      drain();
      ran = int'(restart_beats_seen[0] - restarts_before) - (by_tap ? 0 : 1);
      ahb_read(REG_STATUS, status);
      if (ran < 0 || ran > 1) begin
        fail($sformatf("%s: %0d restarts", what, restart_beats_seen[0] - restarts_before));
      end else if (ran == 1 && status[3:0] != 4'b0110) begin
        fail($sformatf("%s: STATUS %08h after the run", what, status));
      end else if (ran == 0 && !by_tap && status[3:0] != 4'b0000) begin
        fail($sformatf("%s: STATUS %08h without a run", what, status));
      end else if (ran == 0 && by_tap && status[3:0] != status_before[3:0]) begin
        fail($sformatf("%s: STATUS %08h without a run, %08h before", what, status, status_before));
      end
      note($sformatf("%s: %s", what, ran == 1 ? "the run took place" : "no run"));
      check_tap_request_works(what);
    end
    set_traffic(20, CONTENT_MIXED, 10);
  endtask

  // Run
  real watchdog_ns;

  initial begin
    setup();
    case (test_name)
      "reset_min": watchdog_ns = 120000.0;
      "tap", "bist_tap", "bist_regs", "reset_tap", "workload": watchdog_ns = 40000.0;
      default: watchdog_ns = 20000.0;
    endcase
    fork
      forever #(clk_period / 2.0) clk = !clk;
      begin
        #0.3;
        forever #(HCLK_PERIOD / 2.0) hclk = !hclk;
      end
      begin
        #0.7;
        forever begin
          #(TCK_PERIOD / 2.0);
          tck = tck_running ? !tck : 1'b0;
        end
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run not finished after %.0f ns", watchdog_ns));
        $display("BENCH FAIL %s", test_name);
        $finish;
      end
    join_none

    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "history": test_history();
      "backpressure": test_backpressure();
      "ahb": test_ahb();
      "tap": test_tap();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_tap": test_reset_tap();
      "reset_min": test_reset_min();
      "bist_tap": test_bist_tap();
      "bist_regs": test_bist_regs();
      "bist_refused": test_bist_refused();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, errors);
    end
    $finish;
  end

endmodule

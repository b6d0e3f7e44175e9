// Scan shift through every chain of the strip's netlist
`timescale 1ns / 1ps

module scan_tb;
  localparam int CHAINS = 68;
  localparam int MAX_CYCLES = 8192;
  localparam real SCAN_ENABLE_CYCLE = 10.0;
  localparam real TCK_PERIOD = 20.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b1000;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  // Ports
  logic clk;
  logic tck;
  logic rst_n;
  logic hresetn;
  logic trst_n;
  logic scan_en;
  logic [67:0] scan_in;
  wire [67:0] scan_out;
  logic [7:0] rb_valid;
  wire [7:0] rb_ready;
  logic [1023:0] rb_data;
  wire [7:0] cs_valid;
  logic [7:0] cs_ready;
  wire [7:0] cs_last;
  wire [7:0] cs_restart;
  wire [1023:0] cs_data;
  wire meta_valid;
  logic meta_ready;
  wire [127:0] meta_data;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  logic tms;
  logic tdi;
  wire tdo;

  // The tester drives clk and hclk from one source in shift
  vyatka_cce dut (
    .clk(clk),
    .hclk(clk),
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
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n)
  );

  int errors;

  // Shift period, 10 ns unless a run asks for another
  real shift_period = 10.0;

  // The flow times scan_en at the shift cycle, so it must change only
  // between clk edges at least 10 ns apart
  realtime last_clk_edge = -1.0;
  logic last_scan_en;
  always @(posedge clk) begin
    if (last_clk_edge >= 0.0 && scan_en !== last_scan_en && $realtime - last_clk_edge < SCAN_ENABLE_CYCLE) begin
      $display("FAIL scan_en changed within a clk cycle of %0.1f ns, shorter than the %0.1f ns shift cycle",
               $realtime - last_clk_edge, SCAN_ENABLE_CYCLE);
      errors++;
    end
    last_clk_edge = $realtime;
    last_scan_en = scan_en;
  end

  // Expected chains
  int chain_length [CHAINS];
  bit chain_invert [CHAINS];
  bit chain_known [CHAINS];
  int longest;

  // Pattern in and response out, by chain and shift cycle
  bit sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int cycles;

  // TAP, one tck cycle: tms and tdi for the coming rising edge
  task automatic tap_step(bit mode, bit data_in, output bit data_out);
    #(TCK_PERIOD * 0.5);
    tck = 1'b0;
    tms = mode;
    tdi = data_in;
    #(TCK_PERIOD * 0.4);
    data_out = tdo;
    #(TCK_PERIOD * 0.1);
    tck = 1'b1;
  endtask

  task automatic tap_load(logic [3:0] instruction);
    bit data_out;
    logic [3:0] captured;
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
    if (captured !== IR_CAPTURE) begin
      $display("FAIL IR capture %b while loading %b, expected %b", captured, instruction, IR_CAPTURE);
      errors++;
    end
  endtask

  task automatic shift_clock(int count);
    repeat (count) begin
      #(shift_period * 0.5);
      clk = 1'b1;
      #(shift_period * 0.5);
      clk = 1'b0;
    end
  endtask

  task automatic read_expected();
    string path;
    int file;
    int chain;
    int length;
    int invert;
    if (!$value$plusargs("expected=%s", path)) begin
      $display("FAIL no +expected=<file> with the chain lengths");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", chain, length, invert) == 3) begin
      if (chain < 0 || chain >= CHAINS || length < 1) begin
        $display("FAIL bad line in %s: %0d %0d %0d", path, chain, length, invert);
        $finish;
      end
      chain_length[chain] = length;
      chain_invert[chain] = invert[0];
      chain_known[chain] = 1'b1;
      if (length > longest) begin
        longest = length;
      end
    end
    $fclose(file);
  endtask

  // xorshift32 per chain, so no two chains carry the same sequence
  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Smallest delay and polarity that explain a chain's whole response
  task automatic find_delay(int chain, output int delay, output int polarity);
    delay = -1;
    polarity = 0;
    for (int d = 1; d < cycles - 32 && delay < 0; d++) begin
      for (int p = 0; p < 2 && delay < 0; p++) begin
        bit match;
        match = 1'b1;
        for (int k = d; k < cycles && match; k++) begin
          if (seen[chain][k] !== (sent[chain][k - d] ^ p[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          delay = d;
          polarity = p;
        end
      end
    end
  endtask

  initial begin
    bit [31:0] state [CHAINS];
    int seed;
    int extra;
    int failed;
    bit data_out;

    clk = 1'b0;
    tck = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rb_valid = '0;
    rb_data = '0;
    cs_ready = '1;
    meta_ready = 1'b1;
    hsel = 1'b0;
    haddr = '0;
    htrans = '0;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    errors = 0;

    read_expected();
    for (int c = 0; c < CHAINS; c++) begin
      if (!chain_known[c]) begin
        $display("FAIL chain %0d has no expected length", c);
        errors++;
      end
    end
    extra = 256;
    void'($value$plusargs("extra=%d", extra));
    cycles = longest + extra;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL %0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("shift_period=%f", shift_period));
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9E3779B9 * (c + 1) ^ seed;
      if (state[c] == 0) begin
        state[c] = 1;
      end
    end

    // SCAN_MODE from a reset TAP, then tck stops
    #(TCK_PERIOD * 1.5);
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, data_out);
    tap_load(IR_SCAN_MODE);

    // Core and fabric resets with scan_en low, so the synchronizers are released
    shift_clock(2);
    rst_n = 1'b0;
    hresetn = 1'b0;
    shift_clock(CORE_RESET_CYCLES + FABRIC_RESET_CYCLES);
    #(shift_period * 0.25);
    rst_n = 1'b1;
    hresetn = 1'b1;
    shift_clock(8);

    // Shift: scan_in changes and scan_out is sampled in the low phase
    scan_en = 1'b1;
    shift_clock(1);
    for (int k = 0; k < cycles; k++) begin
      #(shift_period * 0.25);
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = next_state(state[c]);
        sent[c][k] = state[c][0];
        scan_in[c] = state[c][0];
      end
      #(shift_period * 0.2);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][k] = scan_out[c];
      end
      #(shift_period * 0.05);
      clk = 1'b1;
      #(shift_period * 0.5);
      clk = 1'b0;
    end

    // Compare from the first cycle in which the chain is full
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      int mismatches;
      int unknown;
      int delay;
      int polarity;
      logic value;
      if (!chain_known[c]) begin
        failed++;
        continue;
      end
      length = chain_length[c];
      mismatches = 0;
      unknown = 0;
      // Icarus misreads $isunknown of a two-dimensional array element, so each is copied first
      for (int k = length; k < cycles; k++) begin
        value = seen[c][k];
        if ($isunknown(value)) begin
          unknown++;
        end else if (value !== (sent[c][k - length] ^ chain_invert[c])) begin
          mismatches++;
        end
      end
      if (mismatches == 0 && unknown == 0) begin
        delay = length;
        polarity = chain_invert[c];
      end else begin
        find_delay(c, delay, polarity);
        failed++;
      end
      $display("CHAIN %0d length %0d invert %0d measured %0d polarity %0d compared %0d mismatches %0d unknown %0d %s",
               c, length, chain_invert[c], delay, polarity, cycles - length, mismatches, unknown,
               mismatches == 0 && unknown == 0 ? "PASS" : "FAIL");
    end

    // Leaving SCAN_MODE holds scan_out low
    tap_load(IR_IDCODE);
    shift_clock(2);
    #(shift_period * 0.45);
    if (scan_out !== '0) begin
      $display("FAIL scan_out %017h after SCAN_MODE was left, expected all low", scan_out);
      errors++;
    end

    $display("shifted %0d cycles through %0d chains, longest %0d", cycles, CHAINS, longest);
    if (failed == 0 && errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d chains, %0d other errors", failed, errors);
    end
    $finish;
  end

endmodule

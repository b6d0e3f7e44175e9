// Smoke test of the strip top: register port, TAP, BIST and metadata
`timescale 1ns/1ps

module top_tb;

  import cce_pkg::*;

  localparam int CHAINS = SLICE_CHAINS * SLICES + TOP_CHAINS;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;
  logic scan_en = 1'b0;

  logic [SLICES-1:0] rb_valid = '0;
  logic [SLICES-1:0] rb_ready;
  logic [128*SLICES-1:0] rb_data = '0;
  logic [SLICES-1:0] cs_valid;
  logic [SLICES-1:0] cs_ready = '1;
  logic [SLICES-1:0] cs_last;
  logic [SLICES-1:0] cs_restart;
  logic [128*SLICES-1:0] cs_data;
  logic meta_valid;
  logic meta_ready = 1'b1;
  logic [127:0] meta_data;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  assign hready = hreadyout;

  always #0.5 clk = !clk;
  always #1.25 hclk = !hclk;
  always #10 tck = !tck;

  vyatka_cce dut (.*);

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end else begin
      $display("ok   %s", message);
    end
  endtask

  initial begin
    #5ms;
    $display("FAIL watchdog");
    $fatal(1, "watchdog");
  end

  // Values as sampled by the design at each edge
  logic hready_q;
  logic [31:0] hrdata_q;
  logic [SLICES-1:0] rb_ready_q;

  always @(posedge hclk) begin
    hready_q <= hready;
    hrdata_q <= hrdata;
  end

  always @(posedge clk) begin
    rb_ready_q <= rb_ready;
  end

  task automatic tick_h();
    @(posedge hclk);
    #0.1;
  endtask

  task automatic tick_c(input int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  // AHB-Lite single transfers
  int wait_states;

  task automatic ahb_start(input bit write, input logic [11:0] address);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = 3'd2;
  endtask

  task automatic ahb_finish(input logic [31:0] write_data, output logic [31:0] read_data);
    do begin
      tick_h();
    end while (!hready_q);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write_data;
    wait_states = 0;
    tick_h();
    while (!hready_q) begin
      wait_states++;
      tick_h();
    end
    read_data = hrdata_q;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_start(1'b1, address);
    ahb_finish(data, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_start(1'b0, address);
    ahb_finish(32'h0, data);
  endtask

  // JTAG
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_move(input bit tms_value);
    bit unused;
    tap_step(tms_value, 1'b0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] instruction, output logic [3:0] captured);
    bit out;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], out);
      captured[i] = out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit out;
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Render-backend beats
  task automatic send_beats(input int slice, input int beats);
    for (int b = 0; b < beats; b++) begin
      rb_valid[slice] = 1'b1;
      rb_data[128*slice +: 128] = {$urandom, $urandom, $urandom, $urandom};
      do begin
        tick_c();
      end while (!rb_ready_q[slice]);
    end
    rb_valid[slice] = 1'b0;
  endtask

  // Metadata and stream monitors
  logic [127:0] beats [$];
  int tiles_out [SLICES];
  int codes_in [SLICES];

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      tiles_out[s] = 0;
      codes_in[s] = 0;
    end
  end

  always @(posedge clk) begin
    if (meta_valid && meta_ready) begin
      beats.push_back(meta_data);
    end
    for (int s = 0; s < SLICES; s++) begin
      if (cs_valid[s] && cs_ready[s] && cs_last[s] && !cs_restart[s]) begin
        tiles_out[s]++;
      end
    end
  end

  // Length of each BIST run in core cycles
  int run_cycles = 0;
  int longest_run = 0;

  // Cycles from the start of a run until every slice has dropped rb_ready
  int hold_cycles = -1;
  int slowest_hold = 0;

  always @(posedge clk) begin
    if (dut.u_mbist.busy && (hold_cycles >= 0) && (rb_ready != '0)) begin
      hold_cycles++;
      if (hold_cycles > slowest_hold) begin
        slowest_hold = hold_cycles;
      end
    end else if (!dut.u_mbist.busy) begin
      hold_cycles = 0;
    end else begin
      hold_cycles = -1;
    end
  end

  always @(posedge clk) begin
    if (dut.u_mbist.busy) begin
      run_cycles++;
    end else begin
      run_cycles = 0;
    end
    if (run_cycles > longest_run) begin
      longest_run = run_cycles;
    end
  end

  function automatic bit beat_well_formed(input logic [127:0] beat);
    int count;
    count = int'(beat[127:124]);
    if ((count == 0) || beat[123]) begin
      return 1'b0;
    end
    for (int j = count; j < 15; j++) begin
      if (beat[8*j +: 8] != 8'h0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Takes the next beat, waiting at most the given number of core cycles
  task automatic next_beat(input int cycles, output logic [127:0] beat, output bit found);
    int waited = 0;
    while ((beats.size() == 0) && (waited < cycles)) begin
      tick_c();
      waited++;
    end
    found = (beats.size() != 0);
    beat = found ? beats.pop_front() : '0;
    if (found) begin
      $display("     beat slice %0d count %0d after %0d cycles", beat[122:120], beat[127:124], waited);
    end
  endtask

  // BIST status through the register block
  task automatic reg_bist(output logic [31:0] status, output logic [31:0] fail_map);
    logic [31:0] value;
    int polls;
    ahb_write(12'h004, 32'h2);
    polls = 0;
    do begin
      ahb_read(12'h00C, value);
      polls++;
    end while (!value[0] && (polls < 100));
    do begin
      ahb_read(12'h00C, value);
      polls++;
    end while (value[0] && (polls < 2000));
    status = value;
    ahb_read(12'h010, fail_map);
  endtask

  // BIST status through the TAP
  task automatic tap_bist(output logic [35:0] status);
    logic [3:0] captured;
    logic [63:0] out;
    int polls;
    tap_ir(4'b1001, captured);
    tap_ir(4'b1010, captured);
    polls = 0;
    do begin
      tap_dr(36, 64'h0, out);
      polls++;
    end while ((out[3] || !(out[0] || out[2])) && (polls < 200));
    status = out[35:0];
  endtask

  logic [31:0] value;
  logic [31:0] fail_map;
  logic [35:0] tap_status;
  logic [63:0] dr_out;
  logic [3:0] ir_out;
  logic [127:0] beat;
  bit found;
  int tiles_before;
  int polls;

  initial begin
    // Register block: reset, then a read in the first cycle after it
    repeat (6) tick_h();
    check(hreadyout, "hreadyout high while hresetn is low");
    hresetn = 1'b1;
    ahb_start(1'b0, 12'h000);
    ahb_finish(32'h0, value);
    check(value == {24'hCC_0108, 8'(cce_pkg::HISTORY_ENTRIES)}, $sformatf("ID read in the first cycle after hresetn: %08h, %0d wait states", value, wait_states));

    // and a write in the first cycle after a second reset
    hresetn = 1'b0;
    repeat (4) tick_h();
    hresetn = 1'b1;
    ahb_start(1'b1, 12'h008);
    ahb_finish(32'h0000_0123, value);
    ahb_read(12'h008, value);
    check(value == 32'h0000_0123, $sformatf("META_IDLE written in the first cycle after hresetn reads %08h", value));
    ahb_write(12'h008, 32'h0000_0040);
    ahb_read(12'h008, value);
    check(value == 32'h0000_0040, $sformatf("META_IDLE write and read back %08h", value));
    ahb_write(12'h008, 32'hFFFF_0042);
    ahb_read(12'h008, value);
    check(value == 32'h0000_0042, $sformatf("META_IDLE upper half reads as zero, %08h", value));
    check(wait_states == 0, "no wait state on a read");
    ahb_write(12'h008, 32'h0000_0040);
    ahb_write(12'h008, 32'h0000_0040);
    check(wait_states > 0, $sformatf("second META_IDLE write held for %0d wait states", wait_states));
    ahb_read(12'h014, value);
    check(value == 32'h0, "unmapped address reads zero");

    // Core reset of 20 cycles
    tick_c(20);
    rst_n = 1'b1;

    // TAP: IR load from the first TCK edge after trst_n rises, whose TMS of
    // 0 moves Test-Logic-Reset to Run-Test/Idle
    @(negedge tck);
    tms = 1'b0;
    #5;
    trst_n = 1'b1;
    tap_ir(4'b1111, ir_out);
    check(ir_out == 4'b0101, $sformatf("IR captures %04b", ir_out));
    tap_dr(8, 64'hA5, dr_out);
    check(dr_out[7:0] == 8'h4A, $sformatf("BYPASS shifts out its captured 0, then the input one bit late: %02h", dr_out[7:0]));
    for (int i = 0; i < 5; i++) begin
      tap_move(1'b1);
    end
    tap_move(1'b0);
    tap_dr(32, 64'h0, dr_out);
    check(dr_out[31:0] == JTAG_IDCODE, $sformatf("IDCODE after Test-Logic-Reset: %08h", dr_out[31:0]));
    tap_ir(4'b0001, ir_out);
    tap_dr(32, 64'h0, dr_out);
    check(dr_out[31:0] == 32'h1CCE_0001, $sformatf("IDCODE instruction: %08h", dr_out[31:0]));

    // Restart codes after the core reset, each closed by the idle timeout
    for (int s = 0; s < SLICES; s++) begin
      next_beat(400, beat, found);
      check(found && beat_well_formed(beat) && (beat[127:124] == 4'd1) && (beat[7:6] == KIND_RESTART),
            $sformatf("restart beat %0d closed on idle: %032h", s, beat));
    end

    // Fifteen codes close a beat
    ahb_write(12'h008, 32'h0);
    tick_c(20);
    send_beats(2, 4 * 15);
    next_beat(300, beat, found);
    check(found && beat_well_formed(beat) && (beat[127:124] == 4'd15) && (beat[122:120] == 3'd2),
          $sformatf("beat closed on 15 codes: %032h", beat));

    // With the timeout off only a flush closes a beat
    send_beats(2, 4 * 3);
    next_beat(500, beat, found);
    check(!found, "no beat without timeout or flush");
    ahb_write(12'h004, 32'h1);
    next_beat(100, beat, found);
    check(found && beat_well_formed(beat) && (beat[127:124] == 4'd3) && (beat[122:120] == 3'd2),
          $sformatf("beat closed on flush: %032h", beat));

    // A second flush while the first is in its handshake is held
    ahb_write(12'h004, 32'h1);
    ahb_write(12'h004, 32'h1);
    check(wait_states > 0, $sformatf("second FLUSH write held for %0d wait states", wait_states));

    // Back-pressure keeps the beat on the port
    meta_ready = 1'b0;
    send_beats(4, 4);
    tick_c(60);
    ahb_write(12'h004, 32'h1);
    while (!meta_valid) begin
      tick_c();
    end
    beat = meta_data;
    tick_c(30);
    check(meta_valid && (meta_data == beat), "beat held stable while meta_ready is low");
    meta_ready = 1'b1;
    next_beat(10, beat, found);
    check(found && (beat[122:120] == 3'd4) && (beat[127:124] == 4'd1), $sformatf("held beat taken once: %032h", beat));
    next_beat(10, beat, found);
    check(!found, "no second copy of the held beat");

    // Timeout of 32 cycles
    ahb_write(12'h008, 32'h20);
    tick_c(20);
    send_beats(6, 4 * 2);
    next_beat(20, beat, found);
    check(!found, "no beat before the timeout");
    next_beat(100, beat, found);
    check(found && beat_well_formed(beat) && (beat[127:124] == 4'd2) && (beat[122:120] == 3'd6),
          $sformatf("beat closed on idle: %032h", beat));
    ahb_write(12'h008, 32'h40);
    tick_c(20);

    // BIST from the TAP
    tap_bist(tap_status);
    check(tap_status[0] && tap_status[1] && !tap_status[2] && !tap_status[3] && (tap_status[35:4] == 32'h0),
          $sformatf("TAP BIST: status %09h", tap_status));
    ahb_read(12'h00C, value);
    check(value[2:0] == 3'b110, $sformatf("STATUS after the TAP run: %08h", value));
    for (int s = 0; s < SLICES; s++) begin
      next_beat(400, beat, found);
      check(found && (beat[7:6] == KIND_RESTART), $sformatf("restart code after BIST, beat %0d", s));
    end

    // BIST from the register block
    reg_bist(value, fail_map);
    check(value[3:0] == 4'b0110 && fail_map == 32'h0, $sformatf("register BIST: STATUS %08h BIST_FAIL %08h", value, fail_map));
    tap_dr(36, 64'h0, dr_out);
    check(dr_out[3:0] == 4'b0011, $sformatf("TAP reads the register run: %09h", dr_out[35:0]));
    for (int s = 0; s < SLICES; s++) begin
      next_beat(400, beat, found);
    end

    // A partly received tile makes BIST refuse, and the tile survives
    tiles_before = tiles_out[3];
    send_beats(3, 2);
    tick_c(10);
    reg_bist(value, fail_map);
    check(value[3:0] == 4'b1000, $sformatf("BIST refused with a partial tile: STATUS %08h", value));
    send_beats(3, 2);
    tick_c(40);
    check(tiles_out[3] == tiles_before + 1, "the held tile is sent after the refusal");
    next_beat(400, beat, found);
    check(found && (beat[122:120] == 3'd3) && (beat[127:124] == 4'd1) && (beat[7:6] != KIND_RESTART),
          $sformatf("its size code follows: %032h", beat));

`ifdef SLICE_STUB
    // Stuck bit in macro 2 of slice 5
    dut.g_slice[5].u_slice.stuck_macro = 2;
    reg_bist(value, fail_map);
    check(value[3:0] == 4'b0010 && fail_map == 32'h0040_0000, $sformatf("stuck macro: STATUS %08h BIST_FAIL %08h", value, fail_map));
    dut.g_slice[5].u_slice.stuck_macro = -1;
`else
    // Stuck bit in macro 2 (staging, low half) of slice 5
    cce_sram_fault_pkg::stuck_path = "g_slice[5].u_slice.u_staging.u_ram_lo.u_macro";
    cce_sram_fault_pkg::stuck_bit = 17;
    reg_bist(value, fail_map);
    check(value[3:0] == 4'b0010 && fail_map == 32'h0040_0000, $sformatf("stuck macro: STATUS %08h BIST_FAIL %08h", value, fail_map));
    cce_sram_fault_pkg::stuck_path = "";
`endif
    tap_dr(36, 64'h0, dr_out);
    check(dr_out[35:0] == {32'h0040_0000, 4'b0001}, $sformatf("TAP fail map: %09h", dr_out[35:0]));
    for (int s = 0; s < SLICES; s++) begin
      next_beat(400, beat, found);
    end

    // A clean run clears the old fail map
    tap_bist(tap_status);
    check(tap_status == {32'h0, 4'b0011}, $sformatf("TAP BIST after the fault is removed: %09h", tap_status));

    for (int s = 0; s < SLICES; s++) begin
      next_beat(400, beat, found);
    end

    // Register-block reset in the middle of a META_IDLE handshake
    ahb_write(12'h008, 32'h30);
    hresetn = 1'b0;
    repeat (4) tick_h();
    hresetn = 1'b1;
    tick_h();
    ahb_read(12'h008, value);
    check(value == 32'h40, $sformatf("META_IDLE after hresetn: %08h", value));
    polls = 0;
    do begin
      ahb_read(12'h00C, value);
      polls++;
    end while (value[5] && (polls < 50));
    check(!value[5], $sformatf("reset value taken by the core side after %0d reads", polls));
    ahb_write(12'h008, 32'h18);
    ahb_read(12'h00C, value);
    check(value[5], "CONFIG_PENDING high right after a write");

    // Core reset during a run leaves the status idle, not done
    ahb_write(12'h004, 32'h2);
    repeat (200) tick_h();
    ahb_read(12'h00C, value);
    check(value[0], $sformatf("run in progress: STATUS %08h", value));
    rst_n = 1'b0;
    tick_c(16);
    rst_n = 1'b1;
    tick_c(10);
    ahb_read(12'h00C, value);
    check(value[3:0] == 4'b0000, $sformatf("STATUS after a core reset during BIST: %08h", value));
    for (int s = 0; s < SLICES; s++) begin
      next_beat(400, beat, found);
      check(found && (beat[7:6] == KIND_RESTART), $sformatf("restart code after the core reset, beat %0d", s));
    end
    tap_bist(tap_status);
    check(tap_status == {32'h0, 4'b0011}, $sformatf("TAP BIST after the core reset: %09h", tap_status));

    check(slowest_hold <= 10, $sformatf("rb_ready low in every slice %0d cycles after the request is taken", slowest_hold + 1));
    check((longest_run > 1280) && (longest_run < 2000), $sformatf("longest BIST run %0d core cycles", longest_run));

    if (errors == 0) begin
      $display("TOP SMOKE PASS");
    end else begin
      $display("TOP SMOKE FAIL: %0d checks", errors);
    end
    $finish;
  end

endmodule

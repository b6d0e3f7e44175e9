// Staging buffer: a 128-beat FIFO in two register files, low and high halves of
// a beat at one address. A tile starts to leave only when its worst case of four
// output-queue beats and one size code can be reserved, and the packer hands
// back the unused beats once the encoding is chosen and every beat and code as
// it leaves. The later beats of a started tile follow as soon as they are
// written, so a tile can be read out while its last beats are still arriving.
// A beat that finds the buffer empty and is scheduled at once skips the
// macros and takes two registers, with the macro path's cycles.
module cce_staging
  import cce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // from the input register, written at the next edge
  input  logic write_valid,
  input  logic [127:0] write_data,
  output logic space_ok,

  // reservations
  input  logic restart,
  input  logic [1:0] unused_beats,
  input  logic beat_sent,
  input  logic code_sent,

  // beats read, one cycle after the read was scheduled
  output logic read_valid,
  output logic [1:0] read_beat,
  output logic [127:0] read_data,
  output logic idle,

  // BIST
  input  logic bist_select,
  input  logic bist_valid,
  input  logic bist_write,
  input  logic [6:0] bist_addr,
  input  logic bist_data,
  output logic [1:0] bist_mismatch
);

  localparam int BEAT_CREDIT_BITS = $clog2(OUT_QUEUE_BEATS + 1);
  localparam int CODE_CREDIT_BITS = $clog2(CODE_QUEUE_CODES + 1);

  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] read_addr;
  logic [7:0] stored;
  logic read_enable;
  logic [1:0] read_enable_beat;
  logic [1:0] next_beat;
  logic [BEAT_CREDIT_BITS-1:0] beat_credits;
  logic [CODE_CREDIT_BITS-1:0] code_credits;

  logic available;
  logic reserve_ok;
  logic start;
  logic schedule;
  logic [8:0] occupancy;

  logic bypass;
  logic read_bypass;
  logic data_bypass;
  logic bypass_write_clock;
  logic bypass_read_clock;
  logic [127:0] bypass_write_data;
  logic [127:0] bypass_read_data;
  logic [127:0] macro_read_data;

  // Read scheduling
  assign available = (stored != 8'd0) || write_valid;
  assign reserve_ok = (beat_credits >= BEAT_CREDIT_BITS'(4)) && (code_credits != '0);
  assign start = (next_beat == 2'd0) && reserve_ok;
  assign schedule = available && (start || (next_beat != 2'd0));

  // rb_ready is a register and a beat may already be on its way, so four
  // entries are kept spare
  assign occupancy = 9'(stored) + 9'(write_valid) + 9'(read_enable);
  assign space_ok = occupancy <= 9'(STAGING_BEATS - 4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      stored <= 8'd0;
      read_enable <= 1'b0;
      next_beat <= 2'd0;
      read_valid <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (schedule) begin
        read_pointer <= read_pointer + 7'd1;
        next_beat <= next_beat + 2'd1;
      end
      stored <= stored + 8'(write_valid) - 8'(schedule);
      read_enable <= schedule;
      read_valid <= read_enable;
    end
  end

  // Address and beat index go with read_enable, so they need no reset
  always_ff @(posedge clk) begin
    if (schedule) begin
      read_addr <= read_pointer;
      read_enable_beat <= next_beat;
    end
    if (read_enable) begin
      read_beat <= read_enable_beat;
    end
  end

  // Bypass. With nothing stored, the beat scheduled in the cycle of its write
  // is that beat, so two registers can stand in for the write and the read one
  // cycle later, and the macros stay idle. read_data keeps the last beat read,
  // as the macros' outputs do.
  assign bypass = write_valid && schedule && (stored == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bypass <= 1'b0;
      data_bypass <= 1'b0;
    end else begin
      read_bypass <= bypass;
      if (read_enable) begin
        data_bypass <= read_bypass;
      end
    end
  end

  cce_clock_gate u_bypass_write_gate (
    .clk(clk),
    .enable(bypass),
    .test_enable(scan_en),
    .gated_clk(bypass_write_clock)
  );

  always_ff @(posedge bypass_write_clock) begin
    bypass_write_data <= write_data;
  end

  cce_clock_gate u_bypass_read_gate (
    .clk(clk),
    .enable(read_bypass),
    .test_enable(scan_en),
    .gated_clk(bypass_read_clock)
  );

  always_ff @(posedge bypass_read_clock) begin
    bypass_read_data <= bypass_write_data;
  end

  assign read_data = data_bypass ? bypass_read_data : macro_read_data;

  // Reservation counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_credits <= BEAT_CREDIT_BITS'(OUT_QUEUE_BEATS);
      code_credits <= CODE_CREDIT_BITS'(CODE_QUEUE_CODES);
    end else begin
      beat_credits <= beat_credits
                    - (schedule && start ? BEAT_CREDIT_BITS'(4) : '0)
                    - BEAT_CREDIT_BITS'(restart)
                    + BEAT_CREDIT_BITS'(unused_beats)
                    + BEAT_CREDIT_BITS'(beat_sent);
      code_credits <= code_credits
                    - CODE_CREDIT_BITS'(schedule && start)
                    - CODE_CREDIT_BITS'(restart)
                    + CODE_CREDIT_BITS'(code_sent);
    end
  end

  // Every tile that has started to leave holds its reservation until its last
  // beat and its code have left the slice, so with every credit back and no
  // beat waiting here the slice is empty, partial tiles included
  assign idle = !write_valid && (stored == 8'd0)
             && (beat_credits == BEAT_CREDIT_BITS'(OUT_QUEUE_BEATS))
             && (code_credits == CODE_CREDIT_BITS'(CODE_QUEUE_CODES));

  // Macros
  cce_sram_staging u_ram_lo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bist_select(bist_select),
    .read_enable(read_enable && !read_bypass),
    .read_addr(read_addr),
    .read_data(macro_read_data[63:0]),
    .write_enable(write_valid && !bypass),
    .write_addr(write_pointer),
    .write_data(write_data[63:0]),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_mismatch(bist_mismatch[0])
  );

  cce_sram_staging u_ram_hi (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bist_select(bist_select),
    .read_enable(read_enable && !read_bypass),
    .read_addr(read_addr),
    .read_data(macro_read_data[127:64]),
    .write_enable(write_valid && !bypass),
    .write_addr(write_pointer),
    .write_data(write_data[127:64]),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_mismatch(bist_mismatch[1])
  );

endmodule

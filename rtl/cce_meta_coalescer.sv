// Metadata coalescer. Each slice's size codes land in a small queue whose
// entries are the slice's credits, and are packed into that slice's beat one
// per cycle. A beat closes at 15 codes, after META_IDLE cycles without a new
// code, or on a flush, and then moves to the slice's send buffer, so that the
// slice goes on packing while it waits for its turn. Send buffers are served
// round-robin into an output buffer of two entries.
module cce_meta_coalescer (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [15:0] meta_idle,
  input  logic flush,

  input  logic [cce_pkg::SLICES-1:0] sc_valid,
  input  logic [8*cce_pkg::SLICES-1:0] sc_code,
  output logic [cce_pkg::SLICES-1:0] sc_credit,

  output logic meta_valid,
  input  logic meta_ready,
  output logic [127:0] meta_data
);

  import cce_pkg::*;

  localparam int CODES = 15;
  localparam int QUEUE_BITS = $clog2(SC_CREDITS);

  logic [SLICES-1:0] closed;
  logic [SLICES-1:0] held;
  logic [SLICES-1:0] held_next;
  logic [SLICES-1:0] grant;
  logic [4*SLICES-1:0] count;
  logic [4*SLICES-1:0] held_count;
  logic [8*CODES*SLICES-1:0] codes;
  logic [8*CODES*SLICES-1:0] held_codes;

  logic idle_enabled;

  assign idle_enabled = (meta_idle != 16'h0);

  for (genvar s = 0; s < SLICES; s++) begin : g_slice

    // Input queue
    logic push;
    logic pop;
    logic [QUEUE_BITS-1:0] write_pointer;
    logic [QUEUE_BITS-1:0] read_pointer;
    logic [QUEUE_BITS:0] fill;
    logic [8*SC_CREDITS-1:0] entries;
    logic [7:0] head;

    assign push = sc_valid[s];
    assign pop = (fill != '0) && !closed[s];
    assign head = entries[8*read_pointer +: 8];
    assign sc_credit[s] = pop;

    for (genvar e = 0; e < SC_CREDITS; e++) begin : g_entry
      logic entry_clock;

      cce_clock_gate u_gate (
        .clk(clk),
        .enable(push && (write_pointer == QUEUE_BITS'(e))),
        .test_enable(scan_en),
        .gated_clk(entry_clock)
      );

      logic [7:0] value;

      always_ff @(posedge entry_clock) begin
        value <= sc_code[8*s +: 8];
      end

      assign entries[8*e +: 8] = value;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        fill <= '0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 1'b1;
        end
        if (push && !pop) begin
          fill <= fill + 1'b1;
        end else if (pop && !push) begin
          fill <= fill - 1'b1;
        end
      end
    end

    // Idle timer, loaded on every code from the slice
    logic [15:0] idle_count;
    logic idle_clock;
    logic idle_expired;

    cce_clock_gate u_idle_gate (
      .clk(clk),
      .enable(push || (idle_count != 16'h0) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(idle_clock)
    );

    always_ff @(posedge idle_clock) begin
      if (!rst_n) begin
        idle_count <= 16'h0;
      end else if (push) begin
        idle_count <= meta_idle;
      end else begin
        idle_count <= idle_count - 1'b1;
      end
    end

    assign idle_expired = idle_enabled && (idle_count == 16'h0);

    // Beat assembly, one clock gate per code so that no byte needs a hold mux
    for (genvar j = 0; j < CODES; j++) begin : g_code
      logic code_clock;

      cce_clock_gate u_gate (
        .clk(clk),
        .enable(pop && (count[4*s +: 4] == 4'(j))),
        .test_enable(scan_en),
        .gated_clk(code_clock)
      );

      logic [7:0] value;

      always_ff @(posedge code_clock) begin
        value <= head;
      end

      assign codes[8*(CODES*s+j) +: 8] = value;
    end

    // A closed beat moves to the send buffer once that is free, or in the
    // cycle its old content is sent
    logic move;
    logic held_clock;

    assign move = closed[s] && (!held[s] || grant[s]);

    assign held_next[s] = move || (held[s] && !grant[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[s] <= 1'b0;
      end else begin
        held[s] <= held_next[s];
      end
    end

    cce_clock_gate u_held_gate (
      .clk(clk),
      .enable(move),
      .test_enable(scan_en),
      .gated_clk(held_clock)
    );

    always_ff @(posedge held_clock) begin
      held_count[4*s +: 4] <= count[4*s +: 4];
      held_codes[8*CODES*s +: 8*CODES] <= codes[8*CODES*s +: 8*CODES];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[4*s +: 4] <= 4'h0;
        closed[s] <= 1'b0;
      end else if (move) begin
        count[4*s +: 4] <= 4'h0;
        closed[s] <= 1'b0;
      end else begin
        if (pop) begin
          count[4*s +: 4] <= count[4*s +: 4] + 1'b1;
        end
        if (pop && (count[4*s +: 4] == 4'(CODES - 1))) begin
          closed[s] <= 1'b1;
        end else if ((count[4*s +: 4] != 4'h0) && (flush || idle_expired)) begin
          closed[s] <= 1'b1;
        end
      end
    end

  end

  // Round-robin choice among send buffers, starting at the slice after the
  // last one served. The choice is registered, so that the arbiter does not
  // sit in front of the wide output multiplexer. It is made from the send
  // buffers as they will stand after this cycle's grant and moves, so that a
  // beat can be loaded in every cycle.
  logic [2:0] next_slice;
  logic [2:0] start_slice;
  logic [SLICES-1:0] upper;
  logic [SLICES-1:0] candidates;
  logic [SLICES-1:0] pick;
  logic [1:0] output_count;
  logic load;
  logic [2:0] chosen_slice;

  assign start_slice = load ? chosen_slice + 1'b1 : next_slice;
  assign upper = held_next & ~((SLICES'(1) << start_slice) - 1'b1);
  assign candidates = (upper != '0) ? upper : held_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick <= '0;
    end else begin
      pick <= candidates & (~candidates + 1'b1);
    end
  end

  assign load = (output_count != 2'd2) && (pick != '0);
  assign grant = pick & {SLICES{load}};

  // Selected beat
  logic [3:0] chosen_count;
  logic [8*CODES-1:0] chosen_codes;
  logic [8*CODES-1:0] code_mask;
  logic [127:0] chosen_beat;

  always_comb begin
    chosen_count = 4'h0;
    chosen_slice = 3'h0;
    chosen_codes = '0;
    for (int s = 0; s < SLICES; s++) begin
      chosen_count = chosen_count | (held_count[4*s +: 4] & {4{pick[s]}});
      chosen_slice = chosen_slice | (3'(s) & {3{pick[s]}});
      chosen_codes = chosen_codes | (held_codes[8*CODES*s +: 8*CODES] & {(8*CODES){pick[s]}});
    end
  end

  // Codes past the count are left over from an earlier beat
  for (genvar j = 0; j < CODES; j++) begin : g_mask
    assign code_mask[8*j +: 8] = {8{chosen_count > 4'(j)}};
  end

  assign chosen_beat = {chosen_count, 1'b0, chosen_slice, chosen_codes & code_mask};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slice <= 3'h0;
    end else if (load) begin
      next_slice <= chosen_slice + 1'b1;
    end
  end

  // Output buffer of two entries. A beat is written at the write pointer
  // whenever an entry is free, and meta_data shows the entry at the read
  // pointer. meta_ready arrives late from the L2 side, so it moves only the
  // read pointer, the count and meta_valid, and reaches no clock gate and
  // no wide select.
  logic write_pointer;
  logic read_pointer;
  logic taken;
  logic [1:0] next_count;
  logic [255:0] entry_data;

  assign taken = meta_valid && meta_ready;
  assign next_count = output_count + {1'b0, load} - {1'b0, taken};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      meta_valid <= 1'b0;
    end else begin
      output_count <= next_count;
      meta_valid <= (next_count != 2'd0);
      if (load) begin
        write_pointer <= !write_pointer;
      end
      if (taken) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_output
    logic entry_clock;

    cce_clock_gate u_gate (
      .clk(clk),
      .enable(load && (write_pointer == 1'(e))),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data[128*e +: 128] <= chosen_beat;
    end
  end

  assign meta_data = entry_data[128*read_pointer +: 128];

endmodule

// Memory BIST controller. A request from the TAP or the register block holds
// every slice and, once all report drained, switches the macros to the BIST
// bus and runs March C- over addresses 0 to 127 with one operation per cycle.
// The fail map comes back through the same pipeline depth, so we only wait
// for the last compares before capturing it and switching back.
module cce_mbist_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic tap_req,
  output logic tap_ack,
  input  logic reg_req,
  output logic reg_ack,

  output logic bist_hold,
  output logic bist_mode,
  output logic bist_clear,
  output logic bist_cmd_valid,
  output logic bist_cmd_write,
  output logic [6:0] bist_cmd_addr,
  output logic bist_cmd_data,
  input  logic [cce_pkg::SLICES-1:0] bist_drained,
  input  logic [4*cce_pkg::SLICES-1:0] bist_fail,

  output logic busy,
  output logic done,
  output logic pass,
  output logic refused,
  output logic [4*cce_pkg::SLICES-1:0] fail_map
);

  import cce_pkg::*;

  // The hold wait covers the south-band round trip (about 12 cycles) with
  // margin. It and the settle wait are also kept longer than two TCK
  // periods, so that every status bit has changed and been synchronized on
  // the TAP side before BIST_BUSY moves, and a status read with BIST_BUSY
  // at 0 is never a mix of two runs.
  localparam logic [5:0] HOLD_CYCLES = 6'd48;
  localparam logic [5:0] SETTLE_CYCLES = 6'd48;
  localparam logic [5:0] SWITCH_CYCLES = 6'd16;
  localparam logic [5:0] DRAIN_CYCLES = 6'd24;

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE,
    SETTLE
  } state_t;

  // Requests
  logic tap_take;
  logic reg_take;

  cce_handshake_ack u_tap_ack (
    .clk(clk),
    .req(tap_req),
    .take(tap_take),
    .ack(tap_ack)
  );

  cce_handshake_ack u_reg_ack (
    .clk(clk),
    .req(reg_req),
    .take(reg_take),
    .ack(reg_ack)
  );

  // Sequencer state
  state_t state;
  logic [5:0] timer;
  logic [2:0] element;
  logic [6:0] address;
  logic second;
  logic all_drained;
  logic timer_done;
  logic element_down;
  logic element_pair;
  logic element_last;
  logic address_last;
  logic step_address;
  logic [6:0] next_start;

  assign all_drained = (bist_drained == {SLICES{1'b1}});
  assign timer_done = (timer == 6'h0);

  // March C- elements 0 to 5: up w0, up r0 w1, up r1 w0, down r0 w1,
  // down r1 w0, up r0
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign element_pair = (element != 3'd0) && (element != 3'd5);
  assign element_last = (element == 3'd5);
  assign address_last = element_down ? (address == 7'd0) : (address == 7'd127);
  assign step_address = !element_pair || second;
  assign next_start = ((element == 3'd2) || (element == 3'd3)) ? 7'd127 : 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      timer <= 6'h0;
      element <= 3'h0;
      address <= 7'h0;
      second <= 1'b0;
      busy <= 1'b0;
      bist_hold <= 1'b0;
      bist_mode <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      if (!timer_done) begin
        timer <= timer - 1'b1;
      end

      unique case (state)
        IDLE: begin
          if (tap_take || reg_take) begin
            state <= HOLD;
            busy <= 1'b1;
            bist_hold <= 1'b1;
            timer <= HOLD_CYCLES;
          end
        end

        HOLD: begin
          if (timer_done) begin
            if (all_drained) begin
              state <= ENTER;
              bist_mode <= 1'b1;
              bist_clear <= 1'b1;
              timer <= SWITCH_CYCLES;
            end else begin
              state <= SETTLE;
              bist_hold <= 1'b0;
              timer <= SETTLE_CYCLES;
            end
          end
        end

        ENTER: begin
          if (timer_done) begin
            state <= MARCH;
            element <= 3'h0;
            address <= 7'h0;
            second <= 1'b0;
          end
        end

        MARCH: begin
          second <= element_pair && !second;
          if (step_address) begin
            if (address_last) begin
              address <= next_start;
              element <= element + 1'b1;
              if (element_last) begin
                state <= DRAIN;
                timer <= DRAIN_CYCLES;
              end
            end else if (element_down) begin
              address <= address - 1'b1;
            end else begin
              address <= address + 1'b1;
            end
          end
        end

        DRAIN: begin
          if (timer_done) begin
            state <= LEAVE;
            bist_mode <= 1'b0;
            timer <= SWITCH_CYCLES;
          end
        end

        LEAVE: begin
          if (timer_done) begin
            state <= SETTLE;
            bist_hold <= 1'b0;
            timer <= SETTLE_CYCLES;
          end
        end

        SETTLE: begin
          if (timer_done) begin
            state <= IDLE;
            busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // Operation on the bus
  logic read_value;

  assign read_value = (element == 3'd2) || (element == 3'd4);

  assign bist_cmd_valid = (state == MARCH);
  assign bist_cmd_write = (element == 3'd0) || (element_pair && second);
  assign bist_cmd_addr = address;
  assign bist_cmd_data = second ? !read_value : read_value;

  // Status. The old result is cleared only after the hold wait, once
  // BIST_BUSY has reached both readers.
  logic check;
  logic capture;
  logic result_clock;

  assign check = (state == HOLD) && timer_done;
  assign capture = (state == DRAIN) && timer_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      pass <= 1'b0;
      refused <= 1'b0;
    end else if (check) begin
      done <= 1'b0;
      pass <= 1'b0;
      refused <= !all_drained;
    end else if (capture) begin
      done <= 1'b1;
      pass <= (bist_fail == '0);
    end
  end

  cce_clock_gate u_result_gate (
    .clk(clk),
    .enable(check || capture || !rst_n),
    .test_enable(scan_en),
    .gated_clk(result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (!rst_n) begin
      fail_map <= '0;
    end else if (capture) begin
      fail_map <= bist_fail;
    end else begin
      fail_map <= '0;
    end
  end

endmodule

// IEEE 1149.1 TAP with a 4-bit instruction register. IDCODE and MBIST_STATUS
// share one 36-bit shift register, and every other instruction shifts
// through its first bit as the bypass register. Update-IR with MBIST_RUN
// starts a request handshake to the core clock.
module cce_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  output logic test_mode,

  output logic bist_req,
  input  logic bist_ack,

  input  logic bist_busy,
  input  logic bist_done,
  input  logic bist_pass,
  input  logic bist_refused,
  input  logic [31:0] bist_fail_map
);

  import cce_pkg::*;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b1000;
  localparam logic [3:0] IR_MBIST_RUN = 4'b1001;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1010;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  // Controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  // Controller
  logic [3:0] state;
  logic [3:0] next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction register
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
      test_mode <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
      test_mode <= 1'b0;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
      test_mode <= (ir_shift == IR_SCAN_MODE);
    end
  end

  // Status from the core clock
  logic [35:0] status_sync;

  cce_sync #(.WIDTH(36)) u_status_sync (
    .clk(tck),
    .d({bist_fail_map, bist_busy, bist_refused, bist_pass, bist_done}),
    .q(status_sync)
  );

  // Data registers
  logic [35:0] dr_shift;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE: dr_shift <= {4'h0, JTAG_IDCODE};
        IR_MBIST_STATUS: dr_shift <= status_sync;
        default: dr_shift <= 36'h0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE: dr_shift[31:0] <= {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift <= {tdi, dr_shift[35:1]};
        default: dr_shift[0] <= tdi;
      endcase
    end
  end

  // TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end
  end

  // BIST request
  logic ack_sync;

  cce_sync #(.WIDTH(1)) u_ack_sync (
    .clk(tck),
    .d(bist_ack),
    .q(ack_sync)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_req <= 1'b0;
    end else if (bist_req && ack_sync) begin
      bist_req <= 1'b0;
    end else if ((state == UPDATE_IR) && (ir_shift == IR_MBIST_RUN) && !ack_sync) begin
      bist_req <= 1'b1;
    end
  end

endmodule

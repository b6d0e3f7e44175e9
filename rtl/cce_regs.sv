// Register block on the AHB-Lite port, with its crossings to the core clock.
// Writes of FLUSH, BIST_START and META_IDLE each start a four-phase handshake,
// and a write that would start one still in flight is held with hreadyout low.
// Status comes back through synchronizers. A transfer sampled while the block
// is still in reset is captured and served once the block is out of reset.
module cce_regs (
  input  logic clk,
  input  logic hclk,
  input  logic hresetn,
  input  logic rst_n,
  input  logic scan_en,

  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic [31:0] hrdata,
  output logic hreadyout,
  output logic hresp,

  output logic flush,
  output logic [15:0] meta_idle,

  output logic bist_req,
  input  logic bist_ack,

  input  logic bist_busy,
  input  logic bist_done,
  input  logic bist_pass,
  input  logic bist_refused,
  input  logic [31:0] bist_fail_map
);

  import cce_pkg::*;

  localparam int REG_ID = 0;
  localparam int REG_CTRL = 1;
  localparam int REG_META_IDLE = 2;
  localparam int REG_STATUS = 3;
  localparam int REG_BIST_FAIL = 4;
  localparam int REGS = 5;

  localparam logic [15:0] META_IDLE_RESET = 16'h0040;
  localparam logic [31:0] ID_VALUE = {ID_BLOCK, ID_REVISION, 8'(SLICES), 8'(HISTORY_ENTRIES)};

  // Address phase
  logic transfer;
  logic [3:0] strobe;
  logic [REGS-1:0] select;

  assign transfer = hsel && hready && htrans[1];

  always_comb begin
    case (hsize[1:0])
      2'd0: strobe = 4'b0001 << haddr[1:0];
      2'd1: strobe = haddr[1] ? 4'b1100 : 4'b0011;
      default: strobe = 4'b1111;
    endcase
  end

  for (genvar index = 0; index < REGS; index++) begin : g_select
    assign select[index] = (haddr[11:2] == 10'(index));
  end

  // Transfer sampled during reset
  logic held_valid;
  logic held_write;
  logic [1:0] held_strobe;
  logic [REGS-1:0] held_select;

  // This flop is cleared by hresetn itself, not by the synchronized reset,
  // because the synchronized reset is still low on the first edges after
  // hresetn rises, and AHB-Lite lets a master start a transfer on the first
  // of them. The release meets hclk, since AHB-Lite deasserts hresetn
  // synchronously.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      held_valid <= 1'b0;
    end else if (rst_n) begin
      held_valid <= 1'b0;
    end else if (transfer) begin
      held_valid <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer && !rst_n) begin
      held_write <= hwrite;
      held_strobe <= strobe[1:0];
      held_select <= select;
    end
  end

  // Data phase
  logic phase_valid;
  logic phase_write;
  logic [1:0] phase_strobe;
  logic [REGS-1:0] phase_select;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
    end else if (held_valid) begin
      phase_valid <= 1'b1;
    end else if (hready) begin
      phase_valid <= transfer;
    end
  end

  always_ff @(posedge hclk) begin
    if (held_valid) begin
      phase_write <= held_write;
      phase_strobe <= held_strobe;
      phase_select <= held_select;
    end else if (transfer) begin
      phase_write <= hwrite;
      phase_strobe <= strobe[1:0];
      phase_select <= select;
    end
  end

  // Writes and wait states
  logic write_phase;
  logic write_ctrl;
  logic write_flush;
  logic write_bist;
  logic write_idle;
  logic flush_idle;
  logic bist_idle;
  logic config_pending;
  logic stall;
  logic write_done;

  assign write_phase = phase_valid && phase_write;
  assign write_ctrl = write_phase && phase_select[REG_CTRL] && phase_strobe[0];
  assign write_flush = write_ctrl && hwdata[0];
  assign write_bist = write_ctrl && hwdata[1];
  assign write_idle = write_phase && phase_select[REG_META_IDLE] && (phase_strobe != 2'b00);

  // A CTRL write waits while either of its handshakes is in flight, whatever
  // bits it sets, because hwdata arrives too late in the data phase to reach
  // hreadyout within the port budgets.
  assign stall = (write_ctrl && !(flush_idle && bist_idle)) || (write_idle && config_pending);
  assign write_done = !stall;

  assign hreadyout = !held_valid && !(rst_n && stall);
  assign hresp = 1'b0;

  // META_IDLE
  logic [15:0] idle_value;
  logic idle_clock;
  logic idle_load;
  logic config_taken;

  assign idle_load = (write_idle && write_done) || !rst_n;

  cce_clock_gate u_idle_gate (
    .clk(hclk),
    .enable(idle_load),
    .test_enable(scan_en),
    .gated_clk(idle_clock)
  );

  always_ff @(posedge idle_clock) begin
    if (!rst_n) begin
      idle_value <= META_IDLE_RESET;
    end else begin
      if (phase_strobe[0]) begin
        idle_value[7:0] <= hwdata[7:0];
      end
      if (phase_strobe[1]) begin
        idle_value[15:8] <= hwdata[15:8];
      end
    end
  end

  // The reset value counts as written, so it is sent to the core side
  // without an access.
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      config_pending <= 1'b1;
    end else if (write_idle && write_done) begin
      config_pending <= 1'b1;
    end else if (config_taken) begin
      config_pending <= 1'b0;
    end
  end

  // Handshakes to the core clock
  logic config_req;
  logic config_ack;
  logic flush_req;
  logic flush_ack;

  cce_handshake_req u_config_req (
    .clk(hclk),
    .rst_n(rst_n),
    .start(config_pending),
    .ack(config_ack),
    .req(config_req),
    .idle(),
    .taken(config_taken)
  );

  cce_handshake_req u_flush_req (
    .clk(hclk),
    .rst_n(rst_n),
    .start(write_flush && write_done),
    .ack(flush_ack),
    .req(flush_req),
    .idle(flush_idle),
    .taken()
  );

  cce_handshake_req u_bist_req (
    .clk(hclk),
    .rst_n(rst_n),
    .start(write_bist && write_done),
    .ack(bist_ack),
    .req(bist_req),
    .idle(bist_idle),
    .taken()
  );

  // Core side
  logic config_take;
  logic core_idle_clock;

  cce_handshake_ack u_config_ack (
    .clk(clk),
    .req(config_req),
    .take(config_take),
    .ack(config_ack)
  );

  cce_handshake_ack u_flush_ack (
    .clk(clk),
    .req(flush_req),
    .take(flush),
    .ack(flush_ack)
  );

  cce_clock_gate u_core_idle_gate (
    .clk(clk),
    .enable(config_take),
    .test_enable(scan_en),
    .gated_clk(core_idle_clock)
  );

  // idle_value is held while config_req is high, so this copy sees it stable.
  // No reset, since a core reset keeps the programmed timeout.
  always_ff @(posedge core_idle_clock) begin
    meta_idle <= idle_value;
  end

  // Status from the core clock
  logic [35:0] status_sync;

  cce_sync #(.WIDTH(36)) u_status_sync (
    .clk(hclk),
    .d({bist_fail_map, bist_refused, bist_pass, bist_done, bist_busy}),
    .q(status_sync)
  );

  // Read data
  logic [31:0] read_value [REGS];
  logic [REGS-1:0] read_select;

  assign read_value[REG_ID] = ID_VALUE;
  assign read_value[REG_CTRL] = 32'h0;
  assign read_value[REG_META_IDLE] = {16'h0, idle_value};
  assign read_value[REG_STATUS] = {26'h0, config_pending, flush_req, status_sync[3:0]};
  assign read_value[REG_BIST_FAIL] = status_sync[35:4];

  assign read_select = phase_select & {REGS{phase_valid && !phase_write}};

  always_comb begin
    hrdata = 32'h0;
    for (int index = 0; index < REGS; index++) begin
      hrdata = hrdata | (read_value[index] & {32{read_select[index]}});
    end
  end

endmodule

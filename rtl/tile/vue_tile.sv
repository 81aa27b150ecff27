// Update tile: eight lane queues, an ordered bank grant and one read-modify-write lane per bank.
module vue_tile
  import vue_pkg::*;
#(
  parameter int unsigned BANKS = DEFAULT_BANKS
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [LANES-1:0] upd_valid,
  input  logic [LANES*INDEX_WIDTH-1:0] upd_index,
  input  logic [LANES*OPERAND_WIDTH-1:0] upd_operand,
  output logic [LANES-1:0] upd_credit,
  output logic upd_idle,
  input  logic [1:0] cfg_op,
  input  logic scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic scan_en,                             // read by the scan flops stitched after placement
  input  logic [3:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0] scan_out,
  output logic [BANKS-1:0] bank_rd_en,
  output logic [BANKS*ROW_WIDTH-1:0] bank_rd_addr,
  input  logic [BANKS*WORD_WIDTH-1:0] bank_rd_data,
  output logic [BANKS-1:0] bank_wr_en,
  output logic [BANKS*ROW_WIDTH-1:0] bank_wr_addr,
  output logic [BANKS*WORD_WIDTH-1:0] bank_wr_data,
  output logic [2*BANKS-1:0] bank_wr_mask
);

  // WEST EDGE RESET
  logic reset_n_q;
  logic reset;

  always_ff @(posedge core_clk) begin
    reset_n_q <= core_rst_n;
  end

  assign reset = !reset_n_q;

  // SCAN
  // Chains are stitched after placement, which replaces these ties.
  assign scan_out = '0;

  // LANE INPUT
  logic [LANES-1:0] entry_valid;
  entry_t [LANES-1:0] entry;
  logic input_busy;

  vue_lane_input #(.BANKS(BANKS)) u_lane_input (
    .clock(core_clk),
    .reset(reset),
    .scan_mode(scan_mode),
    .upd_valid(upd_valid),
    .upd_index(upd_index),
    .upd_operand(upd_operand),
    .entry_valid(entry_valid),
    .entry(entry),
    .busy(input_busy)
  );

  // LANE QUEUES
  logic [LANES-1:0] head_valid;
  entry_t [LANES-1:0] head;
  logic [LANES-1:0] pop;
  logic [LANES-1:0] queue_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    vue_lane_queue u_queue (
      .clock(core_clk),
      .reset(reset),
      .scan_mode(scan_mode),
      .write_valid(entry_valid[lane]),
      .write_entry(entry[lane]),
      .pop(pop[lane]),
      .head_valid(head_valid[lane]),
      .head(head[lane]),
      .busy(queue_busy[lane])
    );
  end

  // GRANT
  logic [BANKS-1:0] bank_grant;
  logic [BANKS-1:0][ROW_WIDTH-1:0] request_row;
  logic [BANKS-1:0] request_half;
  logic [BANKS-1:0][OPERAND_WIDTH-1:0] request_operand;

  vue_grant #(.BANKS(BANKS)) u_grant (
    .clock(core_clk),
    .reset(reset),
    .head_valid(head_valid),
    .head(head),
    .pop(pop),
    .bank_grant(bank_grant),
    .request_row(request_row),
    .request_half(request_half),
    .request_operand(request_operand)
  );

  // CREDIT RETURN
  always_ff @(posedge core_clk) begin
    if (reset)
      upd_credit <= '0;
    else
      upd_credit <= pop;
  end

  // BANK LANES
  logic [BANKS-1:0] bank_busy;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    vue_bank_lane u_bank_lane (
      .clock(core_clk),
      .reset(reset),
      .scan_mode(scan_mode),
      .op(cfg_op),
      .grant(bank_grant[bank]),
      .grant_row(request_row[bank]),
      .grant_half(request_half[bank]),
      .grant_operand(request_operand[bank]),
      .bank_rd_en(bank_rd_en[bank]),
      .bank_rd_addr(bank_rd_addr[bank*ROW_WIDTH +: ROW_WIDTH]),
      .bank_rd_data(bank_rd_data[bank*WORD_WIDTH +: WORD_WIDTH]),
      .bank_wr_en(bank_wr_en[bank]),
      .bank_wr_addr(bank_wr_addr[bank*ROW_WIDTH +: ROW_WIDTH]),
      .bank_wr_data(bank_wr_data[bank*WORD_WIDTH +: WORD_WIDTH]),
      .bank_wr_mask(bank_wr_mask[2*bank +: 2]),
      .busy(bank_busy[bank])
    );
  end

  // IDLE FLAG
  always_ff @(posedge core_clk) begin
    if (reset)
      upd_idle <= 1'b1;
    else
      upd_idle <= !(input_busy || |queue_busy || |bank_busy);
  end

endmodule

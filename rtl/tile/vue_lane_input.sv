// West-edge lane registers, bank mapping and per-bank arrival numbering.
module vue_lane_input
  import vue_pkg::*;
#(
  parameter int unsigned BANKS = DEFAULT_BANKS
) (
  input  logic clock,
  input  logic reset,
  input  logic scan_mode,
  input  logic [LANES-1:0] upd_valid,
  input  logic [LANES*INDEX_WIDTH-1:0] upd_index,
  input  logic [LANES*OPERAND_WIDTH-1:0] upd_operand,
  output logic [LANES-1:0] entry_valid,
  output entry_t [LANES-1:0] entry,
  output logic busy
);

  // LANE REGISTERS
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0][INDEX_WIDTH-1:0] lane_index;
  logic [LANES-1:0][OPERAND_WIDTH-1:0] lane_operand;

  always_ff @(posedge clock) begin
    if (reset)
      lane_valid <= '0;
    else
      lane_valid <= upd_valid;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clock;
    logic [INDEX_WIDTH-1:0] index_q;
    logic [OPERAND_WIDTH-1:0] operand_q;

    vue_clock_gate u_gate (
      .clock(clock),
      .enable(upd_valid[lane]),
      .test_enable(scan_mode),
      .gated_clock(lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      index_q <= upd_index[lane*INDEX_WIDTH +: INDEX_WIDTH];
      operand_q <= upd_operand[lane*OPERAND_WIDTH +: OPERAND_WIDTH];
    end

    assign lane_index[lane] = index_q;
    assign lane_operand[lane] = operand_q;
  end

  assign busy = |lane_valid;

  // BANK MAPPING
  localparam logic [INDEX_WIDTH-1:0] BANK_COUNT = INDEX_WIDTH'(BANKS);

  logic [LANES-1:0][BANK_WIDTH-1:0] lane_bank;
  logic [LANES-1:0] lane_half;
  logic [LANES-1:0][ROW_WIDTH-1:0] lane_row;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bank[lane] = BANK_WIDTH'(lane_index[lane] % BANK_COUNT);
      lane_half[lane] = 1'(lane_index[lane] / BANK_COUNT);
      lane_row[lane] = ROW_WIDTH'(lane_index[lane] / (2 * BANK_COUNT));
    end
  end

  // ARRIVAL ORDER
  // Lanes of one cycle take consecutive numbers of their bank, lane 0 first.
  logic [BANKS-1:0][ORDER_WIDTH-1:0] arrival_count;
  logic [BANKS-1:0][ORDER_WIDTH-1:0] arrival_total;
  logic [LANES-1:0][ORDER_WIDTH-1:0] lane_order;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_order[lane] = arrival_count[lane_bank[lane]];
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (lane_valid[earlier] && lane_bank[earlier] == lane_bank[lane])
          lane_order[lane] = lane_order[lane] + 1'b1;
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      arrival_total[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_valid[lane] && lane_bank[lane] == BANK_WIDTH'(bank))
          arrival_total[bank] = arrival_total[bank] + 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (reset)
        arrival_count[bank] <= '0;
      else
        arrival_count[bank] <= arrival_count[bank] + arrival_total[bank];
    end
  end

  // QUEUE ENTRIES
  assign entry_valid = lane_valid;

  // Each entry is written whole, in the field order of entry_t, because Icarus rejects a field
  // select behind a variable array index.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      entry[lane] = {lane_bank[lane], lane_half[lane], lane_row[lane], lane_order[lane], lane_operand[lane]};
    end
  end

endmodule

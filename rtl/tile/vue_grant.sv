// Bank grant loop: order check, hazard check, grant and hazard window update.
module vue_grant
  import vue_pkg::*;
#(
  parameter int unsigned BANKS = DEFAULT_BANKS
) (
  input  logic clock,
  input  logic reset,
  input  logic [LANES-1:0] head_valid,
  input  entry_t [LANES-1:0] head,
  output logic [LANES-1:0] pop,
  output logic [BANKS-1:0] bank_grant,
  output logic [BANKS-1:0][ROW_WIDTH-1:0] request_row,
  output logic [BANKS-1:0] request_half,
  output logic [BANKS-1:0][OPERAND_WIDTH-1:0] request_operand
);

  // NEXT ORDER NUMBERS
  logic [BANKS-1:0][ORDER_WIDTH-1:0] next_order;

  always_ff @(posedge clock) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (reset)
        next_order[bank] <= '0;
      else if (bank_grant[bank])
        next_order[bank] <= next_order[bank] + 1'b1;
    end
  end

  // BANK CANDIDATES
  // At most one head carries the next number of a bank. The array is unpacked over banks because
  // Icarus takes only one variable index into a packed array.
  logic [LANES-1:0] candidate [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        candidate[bank][lane] = head_valid[lane]
                              && head[lane].bank == BANK_WIDTH'(bank)
                              && head[lane].order == next_order[bank];
      end
    end
  end

  // HAZARD WINDOWS
  // The windows are kept as flat vectors with one slice a bank, because Icarus cannot index a
  // multi-dimensional packed array by a struct field.
  localparam int unsigned WINDOW_ROW_WIDTH = WINDOW_DEPTH * ROW_WIDTH;

  logic [BANKS*WINDOW_DEPTH-1:0] window_valid;
  logic [BANKS*WINDOW_ROW_WIDTH-1:0] window_row;
  logic [BANKS*WINDOW_DEPTH-1:0] window_half;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_window
    vue_hazard_window u_window (
      .clock(clock),
      .reset(reset),
      .grant(bank_grant[bank]),
      .grant_row(request_row[bank]),
      .grant_half(request_half[bank]),
      .entry_valid(window_valid[bank*WINDOW_DEPTH +: WINDOW_DEPTH]),
      .entry_row(window_row[bank*WINDOW_ROW_WIDTH +: WINDOW_ROW_WIDTH]),
      .entry_half(window_half[bank*WINDOW_DEPTH +: WINDOW_DEPTH])
    );
  end

  // HAZARD CHECK
  // Every head is compared with the window of its own bank, in parallel with the order
  // check, so the compare does not wait for the candidate select.
  logic [LANES-1:0] hazard;
  logic [BANK_WIDTH-1:0] lane_bank;
  logic [WINDOW_DEPTH-1:0] lane_window_valid;
  logic [WINDOW_DEPTH-1:0][ROW_WIDTH-1:0] lane_window_row;
  logic [WINDOW_DEPTH-1:0] lane_window_half;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bank = head[lane].bank;
      lane_window_valid = window_valid[lane_bank*WINDOW_DEPTH +: WINDOW_DEPTH];
      lane_window_row = window_row[lane_bank*WINDOW_ROW_WIDTH +: WINDOW_ROW_WIDTH];
      lane_window_half = window_half[lane_bank*WINDOW_DEPTH +: WINDOW_DEPTH];
      hazard[lane] = 1'b0;
      for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
        if (lane_window_valid[entry]
            && lane_window_row[entry] == head[lane].row
            && lane_window_half[entry] == head[lane].half)
          hazard[lane] = 1'b1;
      end
    end
  end

  // GRANT AND POP
  always_comb begin
    pop = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_grant[bank] = |(candidate[bank] & ~hazard);
      pop = pop | (candidate[bank] & ~hazard);
    end
  end

  // REQUEST SELECT
  // The request follows the candidate alone, and the grant decides whether it is taken.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      request_row[bank] = '0;
      request_half[bank] = 1'b0;
      request_operand[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        request_row[bank] = request_row[bank] | ({ROW_WIDTH{candidate[bank][lane]}} & head[lane].row);
        request_half[bank] = request_half[bank] | (candidate[bank][lane] & head[lane].half);
        request_operand[bank] = request_operand[bank] | ({OPERAND_WIDTH{candidate[bank][lane]}} & head[lane].operand);
      end
    end
  end

endmodule

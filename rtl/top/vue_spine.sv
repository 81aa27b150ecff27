// Distributor spine of one tile column pair, registered once per tile row.
module vue_spine
  import vue_pkg::*;
#(
  localparam int unsigned SIDES = 2,
  localparam int unsigned ROWS = 2,
  localparam int unsigned SPINE_TILES = SIDES * ROWS
) (
  input  logic clock,
  input  logic reset_n,
  input  logic [SPINE_TILES-1:0][LANES-1:0] send,
  input  logic [LANES*INDEX_WIDTH-1:0] lane_index,
  input  logic [LANES*OPERAND_WIDTH-1:0] lane_operand,
  output logic [SPINE_TILES-1:0][LANES-1:0] upd_valid,
  output logic [SPINE_TILES-1:0][LANES*INDEX_WIDTH-1:0] upd_index,
  output logic [SPINE_TILES-1:0][LANES*OPERAND_WIDTH-1:0] upd_operand,
  input  logic [SPINE_TILES-1:0][LANES-1:0] upd_credit,
  input  logic [SPINE_TILES-1:0] upd_idle,
  output logic [SPINE_TILES-1:0][LANES-1:0] credit_return,
  output logic [SPINE_TILES-1:0] idle_return
);

  // Tile position p on the spine is row p / SIDES (0 next to the north band) and side p % SIDES.

  // NEAR ROW STAGE
  logic [SPINE_TILES-1:0][LANES-1:0] near_valid_q;
  logic [LANES*INDEX_WIDTH-1:0] near_index_q;
  logic [LANES*OPERAND_WIDTH-1:0] near_operand_q;

  // FAR ROW STAGE
  logic [SIDES-1:0][LANES-1:0] far_valid_q;
  logic [LANES*INDEX_WIDTH-1:0] far_index_q;
  logic [LANES*OPERAND_WIDTH-1:0] far_operand_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      near_valid_q <= '0;
      far_valid_q <= '0;
    end else begin
      near_valid_q <= send;
      for (int side = 0; side < SIDES; side++)
        far_valid_q[side] <= near_valid_q[SIDES+side];
    end
  end

  always_ff @(posedge clock) begin
    near_index_q <= lane_index;
    near_operand_q <= lane_operand;
    far_index_q <= near_index_q;
    far_operand_q <= near_operand_q;
  end

  for (genvar side = 0; side < SIDES; side++) begin : g_side
    assign upd_valid[side] = near_valid_q[side];
    assign upd_index[side] = near_index_q;
    assign upd_operand[side] = near_operand_q;
    assign upd_valid[SIDES+side] = far_valid_q[side];
    assign upd_index[SIDES+side] = far_index_q;
    assign upd_operand[SIDES+side] = far_operand_q;
  end

  // RETURN REGISTERS
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      credit_return <= '0;
      idle_return <= '1;
    end else begin
      credit_return <= upd_credit;
      idle_return <= upd_idle;
    end
  end

endmodule

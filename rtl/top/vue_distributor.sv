// Whole-beat dispatch of edge lanes to the tile queues under per-queue credits.
module vue_distributor
  import vue_pkg::*;
#(
  localparam int unsigned TILE_BITS = $clog2(TILES),
  localparam int unsigned SPINES = 2,
  localparam int unsigned SPINE_TILES = TILES / SPINES
) (
  input  logic clock,
  input  logic reset_n,                 // credit counters and flush status
  input  logic [SPINES-1:0] spine_reset_n,  // one copy for each spine, same edge as reset_n
  input  logic head_valid,
  input  logic [LANES-1:0] head_lane_valid,
  input  logic [LANES*TILE_BITS-1:0] head_tile,
  input  logic [LANES*INDEX_WIDTH-1:0] head_index,
  input  logic [LANES*OPERAND_WIDTH-1:0] head_operand,
  input  logic head_last,
  output logic head_pop,
  output logic last_dispatched,
  output logic [TILES-1:0][LANES-1:0] upd_valid,
  output logic [TILES-1:0][LANES*INDEX_WIDTH-1:0] upd_index,
  output logic [TILES-1:0][LANES*OPERAND_WIDTH-1:0] upd_operand,
  input  logic [TILES-1:0][LANES-1:0] upd_credit,
  input  logic [TILES-1:0] upd_idle,
  output logic credits_full,
  output logic tiles_idle
);

  // Tile t hangs on spine t / SPINE_TILES at position t % SPINE_TILES.

  // CREDIT COUNTERS
  logic [TILES-1:0][LANES-1:0] credit_available;
  logic [TILES-1:0][LANES-1:0] credit_full;
  logic [TILES-1:0][LANES-1:0] credit_return;
  logic [TILES-1:0][LANES-1:0] send;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      vue_credit_counter u_counter (
        .clock(clock),
        .reset_n(reset_n),
        .spend(send[tile][lane]),
        .refund(credit_return[tile][lane]),
        .available(credit_available[tile][lane]),
        .full(credit_full[tile][lane])
      );
    end
  end

  // DISPATCH
  // A beat leaves only as a whole, so lane order within the beat survives in every tile.
  logic [LANES-1:0] lane_clear;
  logic dispatch;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_clear
    logic [TILES-1:0] lane_available;
    logic [TILE_BITS-1:0] lane_tile;

    assign lane_tile = head_tile[lane*TILE_BITS +: TILE_BITS];
    assign lane_clear[lane] = !head_lane_valid[lane] || lane_available[lane_tile];

    for (genvar tile = 0; tile < TILES; tile++) begin : g_send
      assign lane_available[tile] = credit_available[tile][lane];
      assign send[tile][lane] = dispatch && head_lane_valid[lane] && lane_tile == TILE_BITS'(tile);
    end
  end

  assign dispatch = head_valid && (&lane_clear);
  assign head_pop = dispatch;

  // SPINES
  logic [TILES-1:0] idle_return;

  for (genvar spine = 0; spine < SPINES; spine++) begin : g_spine
    localparam int unsigned FIRST = spine * SPINE_TILES;

    vue_spine u_spine (
      .clock(clock),
      .reset_n(spine_reset_n[spine]),
      .send(send[FIRST +: SPINE_TILES]),
      .lane_index(head_index),
      .lane_operand(head_operand),
      .upd_valid(upd_valid[FIRST +: SPINE_TILES]),
      .upd_index(upd_index[FIRST +: SPINE_TILES]),
      .upd_operand(upd_operand[FIRST +: SPINE_TILES]),
      .upd_credit(upd_credit[FIRST +: SPINE_TILES]),
      .upd_idle(upd_idle[FIRST +: SPINE_TILES]),
      .credit_return(credit_return[FIRST +: SPINE_TILES]),
      .idle_return(idle_return[FIRST +: SPINE_TILES])
    );
  end

  // FLUSH STATUS
  // Each spine's four idle flags are combined beside that spine, so that only one flag of each spine crosses the die.
  // With the eight flags in one reduction, synthesis mixed flags of both spines in one gate, and the path crossed the
  // die twice (setup -58.2 ps at SS, the sign-off report of the regions pass). The kept net holds the grouping.
  (* keep *) logic [SPINES-1:0] spine_idle;

  for (genvar spine = 0; spine < SPINES; spine++) begin : g_spine_idle
    assign spine_idle[spine] = &idle_return[spine * SPINE_TILES +: SPINE_TILES];
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      last_dispatched <= 1'b0;
      credits_full <= 1'b1;
      tiles_idle <= 1'b1;
    end else begin
      last_dispatched <= dispatch && head_last;
      credits_full <= &credit_full;
      tiles_idle <= &spine_idle;
    end
  end

endmodule

// Edge port skid buffer with the index check and the tile decode of every lane.
module vue_edge_in
  import vue_pkg::*;
#(
  parameter int unsigned BANKS = DEFAULT_BANKS,
  localparam int unsigned TILE_BITS = $clog2(TILES)
) (
  input  logic clock,
  input  logic reset_n,
  input  logic port_open,
  input  logic edge_valid,
  output logic edge_ready,
  input  logic [LANES*(VERTEX_WIDTH+OPERAND_WIDTH)-1:0] edge_data,
  input  logic [LANES-1:0] edge_keep,
  input  logic edge_last,
  output logic head_valid,
  output logic [LANES-1:0] head_lane_valid,
  output logic [LANES*TILE_BITS-1:0] head_tile,
  output logic [LANES*INDEX_WIDTH-1:0] head_index,
  output logic [LANES*OPERAND_WIDTH-1:0] head_operand,
  output logic head_last,
  input  logic head_pop,
  output logic [LANES-1:0] taken_in_range,
  output logic [LANES-1:0] taken_out_of_range
);

  localparam int unsigned LANE_WIDTH = VERTEX_WIDTH + OPERAND_WIDTH;
  localparam int unsigned INTERVAL = 2048 * BANKS;

  typedef struct packed {
    logic [LANES-1:0] lane_valid;
    logic [LANES*TILE_BITS-1:0] tile;
    logic [LANES*INDEX_WIDTH-1:0] index;
    logic [LANES*OPERAND_WIDTH-1:0] operand;
    logic last;
  } beat_t;

  // LANE DECODE
  // The lanes are decoded into flat vectors and the beat is assigned whole, because Icarus drives
  // only part of a struct field that is assigned lane by lane.
  beat_t incoming;
  logic [LANES-1:0] in_range;
  logic [LANES-1:0] lane_valid;
  logic [LANES*TILE_BITS-1:0] lane_tile;
  logic [LANES*INDEX_WIDTH-1:0] lane_index;
  logic [LANES*OPERAND_WIDTH-1:0] lane_operand;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [VERTEX_WIDTH-1:0] vertex;

    assign vertex = edge_data[lane*LANE_WIDTH+OPERAND_WIDTH +: VERTEX_WIDTH];
    assign in_range[lane] = 32'(vertex) < INTERVAL;
    assign lane_valid[lane] = edge_keep[lane] && in_range[lane];
    assign lane_tile[lane*TILE_BITS +: TILE_BITS] = TILE_BITS'(vertex % TILES);
    assign lane_index[lane*INDEX_WIDTH +: INDEX_WIDTH] = INDEX_WIDTH'(vertex / TILES);
    assign lane_operand[lane*OPERAND_WIDTH +: OPERAND_WIDTH] = edge_data[lane*LANE_WIDTH +: OPERAND_WIDTH];
  end

  assign incoming = {lane_valid, lane_tile, lane_index, lane_operand, edge_last};

  // SKID CONTROL
  logic ready_q;
  logic last_taken_q;
  logic head_valid_q;
  logic skid_valid_q;
  logic take;
  logic head_free;
  logic last_taken_next;
  logic skid_valid_next;

  assign take = edge_valid && ready_q;
  assign head_free = !head_valid_q || head_pop;
  assign last_taken_next = port_open && (last_taken_q || (take && edge_last));
  assign skid_valid_next = !head_free && (skid_valid_q || take);

  // edge_ready is only high while the skid register is empty, so a beat is never offered to a full buffer.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      last_taken_q <= 1'b0;
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q <= port_open && !last_taken_next && !skid_valid_next;
      last_taken_q <= last_taken_next;
      skid_valid_q <= skid_valid_next;
      if (head_free)
        head_valid_q <= skid_valid_q || take;
    end
  end

  // SKID DATA
  beat_t head_q;
  beat_t skid_q;

  always_ff @(posedge clock) begin
    if (!skid_valid_q)
      skid_q <= incoming;
    if (head_free)
      head_q <= skid_valid_q ? skid_q : incoming;
  end

  // The registered reset closes the port in the first cycle of the reset, before ready_q is cleared.
  assign edge_ready = ready_q && reset_n;
  assign head_valid = head_valid_q;
  assign head_lane_valid = head_q.lane_valid;
  assign head_tile = head_q.tile;
  assign head_index = head_q.index;
  assign head_operand = head_q.operand;
  assign head_last = head_q.last;

  // COUNTED LANES
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      taken_in_range <= '0;
      taken_out_of_range <= '0;
    end else begin
      taken_in_range <= take ? (edge_keep & in_range) : '0;
      taken_out_of_range <= take ? (edge_keep & ~in_range) : '0;
    end
  end

endmodule

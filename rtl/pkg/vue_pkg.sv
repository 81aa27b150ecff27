// Shared sizes, operation codes and phase codes of the vertex-update engine.
package vue_pkg;

  // The tile and the top each use only part of the package.
  // verilator lint_off UNUSEDPARAM

  // ENGINE SIZES
  localparam int unsigned LANES = 8;
  localparam int unsigned TILES = 8;
  localparam int unsigned DEFAULT_BANKS = 4;

  // UPDATE FIELDS
  localparam int unsigned VERTEX_WIDTH = 16;    // vertex index on the edge stream
  localparam int unsigned INDEX_WIDTH = 10;     // local index inside a tile
  localparam int unsigned OPERAND_WIDTH = 32;
  localparam int unsigned BANK_WIDTH = 2;       // up to four banks a tile
  localparam int unsigned ROW_WIDTH = 7;        // 128 rows of 64 bits a bank
  localparam int unsigned WORD_WIDTH = 64;
  localparam int unsigned ORDER_WIDTH = 6;      // bank sequence number, at most 64 updates in flight a tile

  // TILE QUEUES AND HAZARD WINDOW
  localparam int unsigned LANE_CREDITS = 8;
  localparam int unsigned QUEUE_DEPTH = 8;      // head register and seven stored entries
  localparam int unsigned WINDOW_DEPTH = 6;     // grant to write is seven edges, and a same-edge read sees the old word

  // QUEUE ENTRY
  typedef struct packed {
    logic [BANK_WIDTH-1:0] bank;
    logic half;
    logic [ROW_WIDTH-1:0] row;
    logic [ORDER_WIDTH-1:0] order;
    logic [OPERAND_WIDTH-1:0] operand;
  } entry_t;

  // OPERATIONS
  localparam logic [1:0] OP_INT_ADD = 2'd0;
  localparam logic [1:0] OP_INT_MIN = 2'd1;
  localparam logic [1:0] OP_INT_MAX = 2'd2;
  localparam logic [1:0] OP_FP32_ADD = 2'd3;

  localparam logic [31:0] FP32_CANONICAL_NAN = 32'h7FC0_0000;

  // ITERATION PHASES
  typedef enum logic [2:0] {
    PHASE_IDLE = 3'd0,
    PHASE_LOAD = 3'd1,
    PHASE_RUN = 3'd2,
    PHASE_FLUSH = 3'd3,
    PHASE_DRAIN = 3'd4
  } phase_e;

  // verilator lint_on UNUSEDPARAM

endpackage

// One bank SRAM, shared between its tile and the vertex port by phase.
module vue_bank_ram
  import vue_pkg::*;
(
  input  logic clock,
  input  logic vertex_owns,
  input  logic tile_rd_en,
  input  logic [ROW_WIDTH-1:0] tile_rd_addr,
  input  logic tile_wr_en,
  input  logic [ROW_WIDTH-1:0] tile_wr_addr,
  input  logic [WORD_WIDTH-1:0] tile_wr_data,
  input  logic [1:0] tile_wr_mask,
  input  logic vertex_rd_en,
  input  logic vertex_wr_en,
  input  logic [ROW_WIDTH-1:0] vertex_addr,
  input  logic [1:0] vertex_wr_mask,
  input  logic [OPERAND_WIDTH-1:0] vertex_wr_data,
  output logic [WORD_WIDTH-1:0] rd_data
);

  localparam int unsigned HALF_WIDTH = WORD_WIDTH / 2;

  // OWNER SELECT
  // A local copy of the owner flag keeps the select of the 82 port muxes next to the SRAM.
  logic vertex_owns_q;

  always_ff @(posedge clock) begin
    vertex_owns_q <= vertex_owns;
  end

  // PORT MUXES
  logic read_enable;
  logic [ROW_WIDTH-1:0] read_address;
  logic write_enable;
  logic [ROW_WIDTH-1:0] write_address;
  logic [WORD_WIDTH-1:0] write_data;
  logic [1:0] half_mask;
  logic [WORD_WIDTH-1:0] write_mask;

  assign read_enable = vertex_owns_q ? vertex_rd_en : tile_rd_en;
  assign read_address = vertex_owns_q ? vertex_addr : tile_rd_addr;
  assign write_enable = vertex_owns_q ? vertex_wr_en : tile_wr_en;
  assign write_address = vertex_owns_q ? vertex_addr : tile_wr_addr;
  assign write_data = vertex_owns_q ? {2{vertex_wr_data}} : tile_wr_data;
  assign half_mask = vertex_owns_q ? vertex_wr_mask : tile_wr_mask;
  assign write_mask = {{HALF_WIDTH{half_mask[1]}}, {HALF_WIDTH{half_mask[0]}}};

  // SRAM
  fakeregfile_128x64 u_sram (
    .rclk(clock),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(rd_data),
    .wclk(clock),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule

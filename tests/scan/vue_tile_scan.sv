`timescale 1ns/1ps

module vue_tile_scan;

  localparam int BANKS = 4;
  localparam int LANES = 8;
  localparam int CHAINS = 4;

  logic core_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [LANES-1:0] upd_credit;
  logic upd_idle;
  logic [BANKS-1:0] bank_rd_en;
  logic [BANKS*7-1:0] bank_rd_addr;
  logic [BANKS-1:0] bank_wr_en;
  logic [BANKS*7-1:0] bank_wr_addr;
  logic [BANKS*64-1:0] bank_wr_data;
  logic [2*BANKS-1:0] bank_wr_mask;

  vue_tile dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .upd_valid({LANES{1'b0}}),
    .upd_index({LANES*10{1'b0}}),
    .upd_operand({LANES*32{1'b0}}),
    .upd_credit(upd_credit),
    .upd_idle(upd_idle),
    .cfg_op(2'd0),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bank_rd_en(bank_rd_en),
    .bank_rd_addr(bank_rd_addr),
    .bank_rd_data({BANKS*64{1'b0}}),
    .bank_wr_en(bank_wr_en),
    .bank_wr_addr(bank_wr_addr),
    .bank_wr_data(bank_wr_data),
    .bank_wr_mask(bank_wr_mask)
  );

  scan_shift #(.CHAINS(CHAINS)) u_shift (
    .clock(core_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule

// Load and drain slice of one tile, registered beside its SRAM column.
module vue_vertex_slice
  import vue_pkg::*;
#(
  parameter int unsigned BANKS = DEFAULT_BANKS
) (
  input  logic clock,
  input  logic reset_n,
  input  logic request_valid,
  input  logic request_write,
  input  logic [BANK_WIDTH-1:0] request_bank,
  input  logic request_half,
  input  logic [ROW_WIDTH-1:0] request_row,
  input  logic [OPERAND_WIDTH-1:0] request_data,
  output logic [BANKS-1:0] ram_rd_en,
  output logic [BANKS-1:0] ram_wr_en,
  output logic [ROW_WIDTH-1:0] ram_addr,
  output logic [1:0] ram_wr_mask,
  output logic [OPERAND_WIDTH-1:0] ram_wr_data,
  input  logic [BANKS-1:0][WORD_WIDTH-1:0] ram_rd_data,
  output logic [OPERAND_WIDTH-1:0] return_data
);

  // STRIP REGISTER
  logic [BANKS-1:0] bank_select;
  logic [BANK_WIDTH-1:0] bank_q;
  logic half_q;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++)
      bank_select[bank] = request_valid && request_bank == BANK_WIDTH'(bank);
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ram_rd_en <= '0;
      ram_wr_en <= '0;
    end else begin
      ram_rd_en <= request_write ? '0 : bank_select;
      ram_wr_en <= request_write ? bank_select : '0;
    end
  end

  always_ff @(posedge clock) begin
    ram_addr <= request_row;
    ram_wr_mask <= {request_half, !request_half};
    ram_wr_data <= request_data;
    bank_q <= request_bank;
    half_q <= request_half;
  end

  // READ SELECT
  // The SRAM returns the word one cycle after the strip register, so the bank and half follow one stage behind.
  logic [BANK_WIDTH-1:0] select_bank_q;
  logic select_half_q;
  logic [WORD_WIDTH-1:0] selected_word;

  always_ff @(posedge clock) begin
    select_bank_q <= bank_q;
    select_half_q <= half_q;
  end

  assign selected_word = ram_rd_data[select_bank_q];

  always_ff @(posedge clock) begin
    return_data <= select_half_q ? selected_word[WORD_WIDTH-1:OPERAND_WIDTH] : selected_word[OPERAND_WIDTH-1:0];
  end

endmodule

// Read-modify-write pipeline of one bank, from request register to write register.
module vue_bank_lane
  import vue_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic scan_mode,
  input  logic [1:0] op,
  input  logic grant,
  input  logic [ROW_WIDTH-1:0] grant_row,
  input  logic grant_half,
  input  logic [OPERAND_WIDTH-1:0] grant_operand,
  output logic bank_rd_en,
  output logic [ROW_WIDTH-1:0] bank_rd_addr,
  input  logic [WORD_WIDTH-1:0] bank_rd_data,
  output logic bank_wr_en,
  output logic [ROW_WIDTH-1:0] bank_wr_addr,
  output logic [WORD_WIDTH-1:0] bank_wr_data,
  output logic [1:0] bank_wr_mask,
  output logic busy
);

  // STAGE VALIDS
  logic request_valid;
  logic access_valid;
  logic read_valid;
  logic alu_valid;
  logic alu_busy;

  always_ff @(posedge clock) begin
    if (reset) begin
      request_valid <= 1'b0;
      access_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      request_valid <= grant;
      access_valid <= request_valid;
      read_valid <= access_valid;
    end
  end

  // REQUEST REGISTER
  logic request_clock;
  logic [ROW_WIDTH-1:0] request_row;
  logic request_half;
  logic [OPERAND_WIDTH-1:0] request_operand;

  vue_clock_gate u_request_gate (.clock(clock), .enable(grant), .test_enable(scan_mode), .gated_clock(request_clock));

  always_ff @(posedge request_clock) begin
    request_row <= grant_row;
    request_half <= grant_half;
    request_operand <= grant_operand;
  end

  assign bank_rd_en = request_valid;
  assign bank_rd_addr = request_row;

  // ACCESS STAGE
  // Holds the update while the SRAM reads the row addressed in the cycle before.
  logic access_clock;
  logic [ROW_WIDTH-1:0] access_row;
  logic access_half;
  logic [OPERAND_WIDTH-1:0] access_operand;

  vue_clock_gate u_access_gate (.clock(clock), .enable(request_valid), .test_enable(scan_mode), .gated_clock(access_clock));

  always_ff @(posedge access_clock) begin
    access_row <= request_row;
    access_half <= request_half;
    access_operand <= request_operand;
  end

  // READ REGISTER
  logic read_clock;
  logic [ROW_WIDTH-1:0] read_row;
  logic read_half;
  logic [OPERAND_WIDTH-1:0] read_old;
  logic [OPERAND_WIDTH-1:0] read_operand;

  vue_clock_gate u_read_gate (.clock(clock), .enable(access_valid), .test_enable(scan_mode), .gated_clock(read_clock));

  always_ff @(posedge read_clock) begin
    read_row <= access_row;
    read_half <= access_half;
    read_old <= access_half ? bank_rd_data[WORD_WIDTH-1:OPERAND_WIDTH] : bank_rd_data[OPERAND_WIDTH-1:0];
    read_operand <= access_operand;
  end

  // ALU
  logic [OPERAND_WIDTH-1:0] alu_result;
  logic [ROW_WIDTH:0] alu_tag;

  vue_alu u_alu (
    .clock(clock),
    .reset(reset),
    .scan_mode(scan_mode),
    .op(op),
    .in_valid(read_valid),
    .old_value(read_old),
    .operand(read_operand),
    .in_tag({read_row, read_half}),
    .out_valid(alu_valid),
    .result(alu_result),
    .out_tag(alu_tag),
    .busy(alu_busy)
  );

  // WRITE REGISTER
  // The half that is not written carries zeros, as the bank port expects.
  logic write_clock;
  logic alu_half;

  assign alu_half = alu_tag[0];

  always_ff @(posedge clock) begin
    if (reset) begin
      bank_wr_en <= 1'b0;
      bank_wr_mask <= 2'b00;
    end else begin
      bank_wr_en <= alu_valid;
      bank_wr_mask <= {alu_valid && alu_half, alu_valid && !alu_half};
    end
  end

  vue_clock_gate u_write_gate (.clock(clock), .enable(alu_valid), .test_enable(scan_mode), .gated_clock(write_clock));

  always_ff @(posedge write_clock) begin
    bank_wr_addr <= alu_tag[ROW_WIDTH:1];
    bank_wr_data <= alu_half ? {alu_result, 32'd0} : {32'd0, alu_result};
  end

  assign busy = request_valid || access_valid || read_valid || alu_busy || bank_wr_en;

endmodule

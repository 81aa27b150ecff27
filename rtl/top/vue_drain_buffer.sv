// Drain beat buffer in front of vtx_out, sized to the read loop so that drain runs at one beat a cycle.
module vue_drain_buffer
  import vue_pkg::*;
#(
  parameter int unsigned DEPTH = 6,
  parameter int unsigned WIDTH = LANES * OPERAND_WIDTH,
  localparam int unsigned POINTER_WIDTH = $clog2(DEPTH),
  localparam int unsigned COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic clock,
  input  logic reset_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic pop
);

  localparam logic [POINTER_WIDTH-1:0] LAST_SLOT = POINTER_WIDTH'(DEPTH - 1);

  // POINTERS
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic valid_q;

  // The registered reset takes the beat off the port in the first cycle of the reset.
  assign out_valid = valid_q && reset_n;
  assign pop = out_valid && out_ready;
  assign count_next = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      valid_q <= 1'b0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == LAST_SLOT) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;
      count <= count_next;
      valid_q <= count_next != '0;
    end
  end

  // ENTRIES
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  always_ff @(posedge clock) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (push && write_pointer == POINTER_WIDTH'(slot))
        entry[slot] <= push_data;
    end
  end

  assign out_data = entry[read_pointer];

endmodule

// Drain beat buffer in front of the skid stage at vtx_out.
module vue_drain_buffer
  import vue_pkg::*;
#(
  parameter int unsigned DEPTH = 5,
  parameter int unsigned GROUPS = LANES,
  parameter int unsigned GROUP_WIDTH = OPERAND_WIDTH,
  localparam int unsigned WIDTH = GROUPS * GROUP_WIDTH,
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

  // HANDSHAKE
  logic load;
  logic fill;
  logic empty;
  logic [COUNT_WIDTH-1:0] count;

  assign pop = out_valid && out_ready;
  assign load = !out_valid || out_ready;
  assign empty = count == '0;
  assign fill = load && (push || !empty);

  // WRITE POINTER AND COUNT
  logic [POINTER_WIDTH-1:0] write_pointer;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == LAST_SLOT) ? '0 : write_pointer + 1'b1;
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(fill);
    end
  end

  // ENTRIES
  // Every pushed beat is written at write_pointer. When the entries are empty the output register takes it straight
  // from push_data in the same cycle, and read_pointer steps past the written entry.
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  always_ff @(posedge clock) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (push && write_pointer == POINTER_WIDTH'(slot))
        entry[slot] <= push_data;
    end
  end

  // OUTPUT VALID
  always_ff @(posedge clock) begin
    if (!reset_n)
      out_valid <= 1'b0;
    else if (load)
      out_valid <= push || !empty;
  end

  // READ POINTERS AND OUTPUT DATA
  // Each slice of the output has its own read pointer, kept apart in synthesis, so that no single flop selects all
  // the entry bits across the vertex strips.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [DEPTH-1:0][GROUP_WIDTH-1:0] slice_entry;
    logic [GROUP_WIDTH-1:0] slice_next;
    logic [GROUP_WIDTH-1:0] slice_data;

    (* keep *)
    always_ff @(posedge clock) begin
      if (!reset_n)
        read_pointer <= '0;
      else if (fill)
        read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;
    end

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
      assign slice_entry[slot] = entry[slot][group*GROUP_WIDTH +: GROUP_WIDTH];
    end

    assign slice_next = empty ? push_data[group*GROUP_WIDTH +: GROUP_WIDTH] : slice_entry[read_pointer];

    always_ff @(posedge clock) begin
      if (fill)
        slice_data <= slice_next;
    end

    assign out_data[group*GROUP_WIDTH +: GROUP_WIDTH] = slice_data;
  end

endmodule

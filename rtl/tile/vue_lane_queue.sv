// Lane queue of seven stored entries behind a head register.
module vue_lane_queue
  import vue_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic scan_mode,
  input  logic write_valid,
  input  entry_t write_entry,
  input  logic pop,
  output logic head_valid,
  output entry_t head,
  output logic busy
);

  localparam int unsigned STORE_DEPTH = QUEUE_DEPTH - 1;
  localparam int unsigned POINTER_WIDTH = $clog2(STORE_DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST_SLOT = POINTER_WIDTH'(STORE_DEPTH - 1);

  // POINTERS
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] stored_count;
  logic stored_any;
  logic head_load;

  assign stored_any = stored_count != '0;
  assign head_load = (!head_valid || pop) && stored_any;

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (write_valid)
        write_pointer <= (write_pointer == LAST_SLOT) ? '0 : write_pointer + 1'b1;
      if (head_load)
        read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;
      stored_count <= stored_count + POINTER_WIDTH'(write_valid) - POINTER_WIDTH'(head_load);
      head_valid <= (head_valid && !pop) || stored_any;
    end
  end

  // STORED ENTRIES
  entry_t [STORE_DEPTH-1:0] slot;

  for (genvar index = 0; index < STORE_DEPTH; index++) begin : g_slot
    logic slot_clock;
    entry_t slot_q;

    vue_clock_gate u_gate (
      .clock(clock),
      .enable(write_valid && write_pointer == POINTER_WIDTH'(index)),
      .test_enable(scan_mode),
      .gated_clock(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_q <= write_entry;
    end

    assign slot[index] = slot_q;
  end

  // HEAD REGISTER
  logic head_clock;

  vue_clock_gate u_head_gate (
    .clock(clock),
    .enable(head_load),
    .test_enable(scan_mode),
    .gated_clock(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= slot[read_pointer];
  end

  assign busy = head_valid || stored_any;

endmodule

// Iteration phase machine, flush detection and the count increments of the core.
module vue_control
  import vue_pkg::*;
#(
  parameter int unsigned SPINE_DEPTH = 2
) (
  input  logic clock,
  input  logic reset_n,
  input  logic start_request,
  input  logic [1:0] start_op,
  input  logic load_done,
  input  logic last_dispatched,
  input  logic credits_full,
  input  logic tiles_idle,
  input  logic drain_done,
  input  logic [LANES-1:0] taken_in_range,
  input  logic [LANES-1:0] taken_out_of_range,
  output phase_e phase,
  output logic edge_open,
  output logic vertex_owns,
  output logic [1:0] cfg_op,
  output logic event_done,
  output logic event_cmd_error,
  output logic event_index_error,
  output logic [3:0] update_increment,
  output logic [3:0] error_increment
);

  // FLUSH HOLD
  // FLUSH is entered two cycles after the dispatch of the last beat (registered pulse, then the
  // phase register), so holding SPINE_DEPTH cycles in FLUSH reads the credits and idle flags no
  // earlier than SPINE_DEPTH + 2 cycles after that dispatch.
  localparam int unsigned FLUSH_HOLD = SPINE_DEPTH;
  localparam int unsigned HOLD_WIDTH = $clog2(FLUSH_HOLD + 1);

  logic [HOLD_WIDTH-1:0] flush_age;
  logic flush_ready;

  assign flush_ready = flush_age == HOLD_WIDTH'(FLUSH_HOLD) && credits_full && tiles_idle;

  always_ff @(posedge clock) begin
    if (!reset_n || phase != PHASE_FLUSH)
      flush_age <= '0;
    else if (flush_age != HOLD_WIDTH'(FLUSH_HOLD))
      flush_age <= flush_age + 1'b1;
  end

  // PHASE MACHINE
  phase_e phase_next;

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE:
        if (start_request)
          phase_next = PHASE_LOAD;
      PHASE_LOAD:
        if (load_done)
          phase_next = PHASE_RUN;
      PHASE_RUN:
        if (last_dispatched)
          phase_next = PHASE_FLUSH;
      PHASE_FLUSH:
        if (flush_ready)
          phase_next = PHASE_DRAIN;
      PHASE_DRAIN:
        if (drain_done)
          phase_next = PHASE_IDLE;
      default:
        phase_next = PHASE_IDLE;
    endcase
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      phase <= PHASE_IDLE;
      vertex_owns <= 1'b0;
    end else begin
      phase <= phase_next;
      vertex_owns <= phase_next == PHASE_LOAD || phase_next == PHASE_DRAIN;
    end
  end

  assign edge_open = phase == PHASE_RUN;

  // OPERATION
  always_ff @(posedge clock) begin
    if (!reset_n)
      cfg_op <= OP_INT_ADD;
    else if (start_request && phase == PHASE_IDLE)
      cfg_op <= start_op;
  end

  // EVENTS AND INCREMENTS
  logic [3:0] in_range_count;
  logic [3:0] out_of_range_count;

  always_comb begin
    in_range_count = '0;
    out_of_range_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      in_range_count = in_range_count + 4'(taken_in_range[lane]);
      out_of_range_count = out_of_range_count + 4'(taken_out_of_range[lane]);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      event_done <= 1'b0;
      event_cmd_error <= 1'b0;
      event_index_error <= 1'b0;
      update_increment <= '0;
      error_increment <= '0;
    end else begin
      event_done <= drain_done && phase == PHASE_DRAIN;
      event_cmd_error <= start_request && phase != PHASE_IDLE;
      event_index_error <= |taken_out_of_range;
      update_increment <= in_range_count;
      error_increment <= out_of_range_count;
    end
  end

endmodule

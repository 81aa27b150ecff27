// Crossings between the core and fabric domains: START request and status snapshot.
module vue_cdc
  import vue_pkg::*;
(
  input  logic core_clock,
  input  logic core_reset_n,
  input  logic fabric_clock,
  input  logic fabric_reset_n,
  input  logic scan_mode,
  input  logic start_write,
  input  logic [1:0] start_op_write,
  output logic start_pending,
  output logic core_in_reset,
  output logic snapshot_valid,
  output phase_e snapshot_phase,
  output logic snapshot_done,
  output logic snapshot_after_start,
  output logic snapshot_cmd_error,
  output logic snapshot_index_error,
  output logic [31:0] snapshot_updates,
  output logic [31:0] snapshot_errors,
  output logic [31:0] snapshot_iterations,
  output logic start_request,
  output logic [1:0] start_op,
  input  phase_e phase,
  input  logic event_done,
  input  logic event_cmd_error,
  input  logic event_index_error,
  input  logic [3:0] update_increment,
  input  logic [3:0] error_increment
);

  // RESETS ACROSS DOMAINS
  // Each end of a handshake is cleared by its own reset and by the other domain's reset, so a
  // reset of one domain alone never leaves a toggle that looks like a new request.
  logic core_reset_in_fabric_n;
  logic fabric_reset_in_core_n;
  logic fabric_end_n;
  logic core_end_n;

  vue_reset_sync u_core_reset_to_fabric (
    .clock(fabric_clock),
    .reset_n_in(core_reset_n),
    .scan_mode(scan_mode),
    .reset_n_out(core_reset_in_fabric_n)
  );

  vue_reset_sync u_fabric_reset_to_core (
    .clock(core_clock),
    .reset_n_in(fabric_reset_n),
    .scan_mode(scan_mode),
    .reset_n_out(fabric_reset_in_core_n)
  );

  assign fabric_end_n = fabric_reset_n && core_reset_in_fabric_n;
  assign core_end_n = core_reset_n && fabric_reset_in_core_n;
  assign core_in_reset = !core_reset_in_fabric_n;

  // START REQUEST, FABRIC END
  // OP follows CTRL until a START is written, and is held with the toggle until the acknowledge returns, so the core
  // samples a stable value. Loading it without start_write keeps the reset pin, which gates the START, away from it.
  logic start_toggle;
  logic [1:0] start_op_held;
  logic start_ack_seen;

  always_ff @(posedge fabric_clock) begin
    if (!fabric_end_n) begin
      start_toggle <= 1'b0;
      start_op_held <= OP_INT_ADD;
    end else begin
      if (start_write)
        start_toggle <= !start_toggle;
      if (!start_pending)
        start_op_held <= start_op_write;
    end
  end

  assign start_pending = start_toggle != start_ack_seen;

  // START REQUEST, CORE END
  logic start_seen;
  logic start_ack_toggle;
  logic start_new;

  vue_sync u_start_sync (
    .clock(core_clock),
    .clear_n(core_end_n),
    .data_in(start_toggle),
    .data_out(start_seen)
  );

  assign start_new = start_seen != start_ack_toggle;

  always_ff @(posedge core_clock) begin
    if (!core_end_n) begin
      start_ack_toggle <= 1'b0;
      start_request <= 1'b0;
    end else begin
      start_ack_toggle <= start_seen;
      start_request <= start_new;
    end
  end

  always_ff @(posedge core_clock) begin
    if (start_new)
      start_op <= start_op_held;
  end

  vue_sync u_start_ack_sync (
    .clock(fabric_clock),
    .clear_n(fabric_end_n),
    .data_in(start_ack_toggle),
    .data_out(start_ack_seen)
  );

  // SNAPSHOT, CORE END
  // Increments gather in 32-bit accumulators between snapshots, so the fabric counts wrap exactly
  // however long a handshake takes.
  logic snapshot_toggle;
  logic snapshot_ack_seen;
  logic snapshot_ack_toggle;
  logic snapshot_load;
  logic [31:0] update_total;
  logic [31:0] error_total;
  logic [31:0] iteration_total;
  logic done_pending;
  logic cmd_error_pending;
  logic index_error_pending;
  phase_e held_phase;
  logic held_done;
  logic held_start_parity;
  logic held_cmd_error;
  logic held_index_error;
  logic [31:0] held_updates;
  logic [31:0] held_errors;
  logic [31:0] held_iterations;

  assign snapshot_load = snapshot_toggle == snapshot_ack_seen;

  // The events and increments of the current cycle go into the snapshot that samples the phase in the same cycle,
  // because the phase and its events are registered on the same edge. A host that reads IDLE then also reads DONE.
  logic [31:0] update_next;
  logic [31:0] error_next;
  logic [31:0] iteration_next;
  logic done_next;
  logic cmd_error_next;
  logic index_error_next;

  assign update_next = update_total + 32'(update_increment);
  assign error_next = error_total + 32'(error_increment);
  assign iteration_next = iteration_total + 32'(event_done);
  // A DONE recorded up to the cycle in which the core takes a START belongs to the iteration before it. It is dropped
  // there, and a snapshot sampled before that cycle carries the old acknowledge parity, so the fabric can tell it apart.
  assign done_next = (done_pending || event_done) && !start_new;
  assign cmd_error_next = cmd_error_pending || event_cmd_error;
  assign index_error_next = index_error_pending || event_index_error;

  always_ff @(posedge core_clock) begin
    if (!core_end_n) begin
      snapshot_toggle <= 1'b0;
      update_total <= '0;
      error_total <= '0;
      iteration_total <= '0;
      done_pending <= 1'b0;
      cmd_error_pending <= 1'b0;
      index_error_pending <= 1'b0;
      held_phase <= PHASE_IDLE;
      held_done <= 1'b0;
      held_start_parity <= 1'b0;
      held_cmd_error <= 1'b0;
      held_index_error <= 1'b0;
      held_updates <= '0;
      held_errors <= '0;
      held_iterations <= '0;
    end else if (snapshot_load) begin
      snapshot_toggle <= !snapshot_toggle;
      update_total <= '0;
      error_total <= '0;
      iteration_total <= '0;
      done_pending <= 1'b0;
      cmd_error_pending <= 1'b0;
      index_error_pending <= 1'b0;
      held_phase <= phase;
      held_done <= done_next;
      held_start_parity <= start_ack_toggle;
      held_cmd_error <= cmd_error_next;
      held_index_error <= index_error_next;
      held_updates <= update_next;
      held_errors <= error_next;
      held_iterations <= iteration_next;
    end else begin
      update_total <= update_next;
      error_total <= error_next;
      iteration_total <= iteration_next;
      done_pending <= done_next;
      cmd_error_pending <= cmd_error_next;
      index_error_pending <= index_error_next;
    end
  end

  vue_sync u_snapshot_ack_sync (
    .clock(core_clock),
    .clear_n(core_end_n),
    .data_in(snapshot_ack_toggle),
    .data_out(snapshot_ack_seen)
  );

  // SNAPSHOT, FABRIC END
  logic snapshot_seen;
  logic snapshot_new;
  logic snapshot_start_parity;

  vue_sync u_snapshot_sync (
    .clock(fabric_clock),
    .clear_n(fabric_end_n),
    .data_in(snapshot_toggle),
    .data_out(snapshot_seen)
  );

  assign snapshot_new = snapshot_seen != snapshot_ack_toggle;

  always_ff @(posedge fabric_clock) begin
    if (!fabric_end_n) begin
      snapshot_ack_toggle <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      snapshot_ack_toggle <= snapshot_seen;
      snapshot_valid <= snapshot_new;
    end
  end

  // The held registers of the core end are stable from the toggle until the acknowledge.
  always_ff @(posedge fabric_clock) begin
    if (snapshot_new) begin
      snapshot_phase <= held_phase;
      snapshot_done <= held_done;
      snapshot_start_parity <= held_start_parity;
      snapshot_cmd_error <= held_cmd_error;
      snapshot_index_error <= held_index_error;
      snapshot_updates <= held_updates;
      snapshot_errors <= held_errors;
      snapshot_iterations <= held_iterations;
    end
  end

  // The snapshot was sampled after the core took the latest START written here.
  assign snapshot_after_start = snapshot_start_parity == start_toggle;

endmodule

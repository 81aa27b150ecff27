// Load and drain sequencing of the vertex port.
module vue_vertex_port
  import vue_pkg::*;
#(
  parameter int unsigned BANKS = DEFAULT_BANKS
) (
  input  logic clock,
  input  logic reset_n,
  input  logic [TILES-1:0] slice_reset_n,  // one copy for each tile's slice, same edge as reset_n
  input  logic early_reset_n,           // synchronized reset, one cycle ahead of reset_n
  input  phase_e phase,
  input  logic vtx_in_valid,
  output logic vtx_in_ready,
  input  logic [LANES*OPERAND_WIDTH-1:0] vtx_in_data,
  output logic vtx_out_valid,
  input  logic vtx_out_ready,
  output logic [LANES*OPERAND_WIDTH-1:0] vtx_out_data,
  output logic load_done,
  output logic drain_done,
  output logic [TILES-1:0][BANKS-1:0] ram_rd_en,
  output logic [TILES-1:0][BANKS-1:0] ram_wr_en,
  output logic [TILES-1:0][ROW_WIDTH-1:0] ram_addr,
  output logic [TILES-1:0][1:0] ram_wr_mask,
  output logic [TILES-1:0][OPERAND_WIDTH-1:0] ram_wr_data,
  input  logic [TILES-1:0][BANKS-1:0][WORD_WIDTH-1:0] ram_rd_data
);

  localparam int unsigned BEATS = 256 * BANKS;
  localparam int unsigned BEAT_WIDTH = $clog2(BEATS + 1);
  localparam logic [BEAT_WIDTH-1:0] LAST_BEAT = BEAT_WIDTH'(BEATS - 1);
  localparam logic [BEAT_WIDTH-1:0] ALL_BEATS = BEAT_WIDTH'(BEATS);

  // A drain read holds its slot for six cycles from issue until it leaves the buffer for the skid stage: request
  // register, strip register, SRAM, return register, buffer output register, pop. Six slots keep one beat a cycle
  // going, and the buffer's output register is one of them, so the buffer has five entries behind it. The port and
  // skid registers lie past the pop and need no slot, because with vtx_out_ready held high the skid register stays
  // empty and the stage takes a beat from the buffer in every cycle.
  localparam int unsigned DRAIN_DEPTH = 6;
  localparam int unsigned RESERVE_WIDTH = $clog2(DRAIN_DEPTH + 1);

  // LOAD ACCEPT
  logic ready_q;
  logic take;
  logic [BEAT_WIDTH-1:0] load_count;
  logic [BEAT_WIDTH-1:0] load_count_next;

  assign take = vtx_in_valid && ready_q;
  assign load_count_next = load_count + BEAT_WIDTH'(take);

  always_ff @(posedge clock) begin
    if (!reset_n || phase != PHASE_LOAD) begin
      ready_q <= 1'b0;
      load_count <= '0;
    end else begin
      ready_q <= load_count_next != ALL_BEATS;
      load_count <= load_count_next;
    end
  end

  assign vtx_in_ready = ready_q && reset_n;

  // DRAIN ISSUE
  // Issue starts one cycle after DRAIN is entered, when every bank mux has passed to the vertex port.
  logic drain_active;
  logic issue;
  logic buffer_pop;
  logic [BEAT_WIDTH-1:0] issue_count;
  logic [BEAT_WIDTH-1:0] pop_count;
  logic [RESERVE_WIDTH-1:0] reserved;

  assign issue = drain_active && issue_count != ALL_BEATS && reserved != RESERVE_WIDTH'(DRAIN_DEPTH);

  always_ff @(posedge clock) begin
    if (!reset_n || phase != PHASE_DRAIN) begin
      drain_active <= 1'b0;
      issue_count <= '0;
      pop_count <= '0;
    end else begin
      drain_active <= 1'b1;
      issue_count <= issue_count + BEAT_WIDTH'(issue);
      pop_count <= pop_count + BEAT_WIDTH'(buffer_pop);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n)
      reserved <= '0;
    else
      reserved <= reserved + RESERVE_WIDTH'(issue) - RESERVE_WIDTH'(buffer_pop);
  end

  // REQUEST REGISTER
  logic request_valid;
  logic request_write;
  logic request_last;
  logic [BEAT_WIDTH-1:0] request_beat;
  logic [LANES*OPERAND_WIDTH-1:0] request_data;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_last <= 1'b0;
    end else begin
      request_valid <= take || issue;
      request_write <= take;
      request_last <= take && load_count == LAST_BEAT;
    end
  end

  always_ff @(posedge clock) begin
    request_beat <= take ? load_count : issue_count;
    request_data <= vtx_in_data;
  end

  // BEAT MAPPING
  logic [BANK_WIDTH-1:0] request_bank;
  logic request_half;
  logic [ROW_WIDTH-1:0] request_row;
  int unsigned beat_number;

  assign beat_number = 32'(request_beat);
  assign request_bank = BANK_WIDTH'(beat_number % BANKS);
  assign request_half = 1'((beat_number / BANKS) % 2);
  assign request_row = ROW_WIDTH'(beat_number / (2 * BANKS));

  // TILE SLICES
  logic [TILES-1:0][OPERAND_WIDTH-1:0] return_data;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_slice
    vue_vertex_slice #(
      .BANKS(BANKS)
    ) u_slice (
      .clock(clock),
      .reset_n(slice_reset_n[tile]),
      .request_valid(request_valid),
      .request_write(request_write),
      .request_bank(request_bank),
      .request_half(request_half),
      .request_row(request_row),
      .request_data(request_data[tile*OPERAND_WIDTH +: OPERAND_WIDTH]),
      .ram_rd_en(ram_rd_en[tile]),
      .ram_wr_en(ram_wr_en[tile]),
      .ram_addr(ram_addr[tile]),
      .ram_wr_mask(ram_wr_mask[tile]),
      .ram_wr_data(ram_wr_data[tile]),
      .ram_rd_data(ram_rd_data[tile]),
      .return_data(return_data[tile])
    );
  end

  // LOAD END
  // The last write is in the strip registers one cycle after the request register, and reaches
  // the SRAM at the end of that cycle, so load_done follows it by one more register.
  logic strip_last;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      strip_last <= 1'b0;
      load_done <= 1'b0;
    end else begin
      strip_last <= request_last;
      load_done <= strip_last;
    end
  end

  // READ RETURN
  logic [2:0] read_stage;

  always_ff @(posedge clock) begin
    if (!reset_n)
      read_stage <= '0;
    else
      read_stage <= {read_stage[1:0], request_valid && !request_write};
  end

  // DRAIN BUFFER AND SKID STAGE
  logic buffer_valid;
  logic buffer_ready;
  logic [LANES*OPERAND_WIDTH-1:0] buffer_data;

  vue_drain_buffer #(
    .DEPTH(DRAIN_DEPTH - 1)
  ) u_drain_buffer (
    .clock(clock),
    .reset_n(reset_n),
    .push(read_stage[2]),
    .push_data(return_data),
    .out_valid(buffer_valid),
    .out_ready(buffer_ready),
    .out_data(buffer_data),
    .pop(buffer_pop)
  );

  vue_drain_skid #(
    .WIDTH(LANES * OPERAND_WIDTH)
  ) u_drain_skid (
    .clock(clock),
    .early_reset_n(early_reset_n),
    .in_valid(buffer_valid),
    .in_ready(buffer_ready),
    .in_data(buffer_data),
    .out_valid(vtx_out_valid),
    .out_ready(vtx_out_ready),
    .out_data(vtx_out_data)
  );

  // DRAIN END
  // Every beat has left the buffer and the port register is empty, so the last beat was taken at the previous edge.
  // The early reset masks it, because it also empties the port register, a cycle before reset_n clears pop_count.
  assign drain_done = early_reset_n && pop_count == ALL_BEATS && !vtx_out_valid;

endmodule

// Vertex-update engine top: eight update tiles with their SRAMs, edge distribution, vertex port and registers.
module vue_top
  import vue_pkg::*;
(
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,
  input  logic edge_valid,
  output logic edge_ready,
  input  logic [383:0] edge_data,
  input  logic [7:0] edge_keep,
  input  logic edge_last,
  input  logic vtx_in_valid,
  output logic vtx_in_ready,
  input  logic [255:0] vtx_in_data,
  output logic vtx_out_valid,
  input  logic vtx_out_ready,
  output logic [255:0] vtx_out_data,
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] hburst,            // not used by the slave
  input  logic [3:0] hprot,             // not used by the slave
  input  logic hmastlock,               // not used by the slave
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic hready,
  input  logic [31:0] hwdata,
  output logic hreadyout,
  output logic hresp,
  output logic [31:0] hrdata,
  output logic irq,
  input  logic scan_mode,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] scan_in,          // chains 32 to 35 are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0] scan_out
);

  localparam int unsigned BANKS = DEFAULT_BANKS;
  localparam int unsigned TILE_BITS = $clog2(TILES);
  localparam int unsigned TILE_CHAINS = 4;
  localparam int unsigned SPINE_DEPTH = 2;

  // CORE RESET
  // The synchronized reset is registered once for each region of the top's own logic and once for each tile in g_tile,
  // and each tile registers it again at its west edge. All the copies take the same edge, so the top's logic leaves
  // reset in one cycle as before. One register for the whole top stood in the north band of the east spine and missed
  // setup by 227 ps at SS across the die on the routed top; each copy now drives only its own region: the control,
  // edge port, crossings and credit counters (core_reset_n), the vertex port's sequencing and drain buffer
  // (vertex_reset_n), each distributor spine (spine_reset_n) and each tile's vertex slice (g_tile slice_reset_n).
  // keep sits on the registers themselves, because synthesis merges identical flops even when their wire is kept.
  localparam int unsigned SPINES = 2;

  logic core_reset_sync_n;
  logic core_reset_n;
  logic vertex_reset_n;
  logic [SPINES-1:0] spine_reset_n;
  logic [TILES-1:0] slice_reset_n;

  vue_reset_sync u_core_reset_sync (
    .clock(core_clk),
    .reset_n_in(core_rst_n),
    .scan_mode(scan_mode),
    .reset_n_out(core_reset_sync_n)
  );

  (* keep *)
  always_ff @(posedge core_clk)
    core_reset_n <= core_reset_sync_n;

  (* keep *)
  always_ff @(posedge core_clk)
    vertex_reset_n <= core_reset_sync_n;

  for (genvar spine = 0; spine < SPINES; spine++) begin : g_spine_reset
    logic spine_reset_q;

    (* keep *)
    always_ff @(posedge core_clk)
      spine_reset_q <= core_reset_sync_n;

    assign spine_reset_n[spine] = spine_reset_q;
  end

  // FABRIC RESET
  logic fabric_reset_n;

  vue_reset_sync u_fabric_reset_sync (
    .clock(fabric_clk),
    .reset_n_in(fabric_rst_n),
    .scan_mode(scan_mode),
    .reset_n_out(fabric_reset_n)
  );

  // CONTROL
  phase_e phase;
  logic edge_open;
  logic vertex_owns;
  logic [1:0] cfg_op;
  logic start_request;
  logic [1:0] start_op;
  logic load_done;
  logic drain_done;
  logic last_dispatched;
  logic credits_full;
  logic tiles_idle;
  logic [LANES-1:0] taken_in_range;
  logic [LANES-1:0] taken_out_of_range;
  logic event_done;
  logic event_cmd_error;
  logic event_index_error;
  logic [3:0] update_increment;
  logic [3:0] error_increment;

  vue_control #(
    .SPINE_DEPTH(SPINE_DEPTH)
  ) u_control (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .start_request(start_request),
    .start_op(start_op),
    .load_done(load_done),
    .last_dispatched(last_dispatched),
    .credits_full(credits_full),
    .tiles_idle(tiles_idle),
    .drain_done(drain_done),
    .taken_in_range(taken_in_range),
    .taken_out_of_range(taken_out_of_range),
    .phase(phase),
    .edge_open(edge_open),
    .vertex_owns(vertex_owns),
    .cfg_op(cfg_op),
    .event_done(event_done),
    .event_cmd_error(event_cmd_error),
    .event_index_error(event_index_error),
    .update_increment(update_increment),
    .error_increment(error_increment)
  );

  // EDGE PORT
  logic head_valid;
  logic [LANES-1:0] head_lane_valid;
  logic [LANES*TILE_BITS-1:0] head_tile;
  logic [LANES*INDEX_WIDTH-1:0] head_index;
  logic [LANES*OPERAND_WIDTH-1:0] head_operand;
  logic head_last;
  logic head_pop;

  vue_edge_in #(
    .BANKS(BANKS)
  ) u_edge_in (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .port_open(edge_open),
    .edge_valid(edge_valid),
    .edge_ready(edge_ready),
    .edge_data(edge_data),
    .edge_keep(edge_keep),
    .edge_last(edge_last),
    .head_valid(head_valid),
    .head_lane_valid(head_lane_valid),
    .head_tile(head_tile),
    .head_index(head_index),
    .head_operand(head_operand),
    .head_last(head_last),
    .head_pop(head_pop),
    .taken_in_range(taken_in_range),
    .taken_out_of_range(taken_out_of_range)
  );

  // DISTRIBUTOR
  logic [TILES-1:0][LANES-1:0] upd_valid;
  logic [TILES-1:0][LANES*INDEX_WIDTH-1:0] upd_index;
  logic [TILES-1:0][LANES*OPERAND_WIDTH-1:0] upd_operand;
  logic [TILES-1:0][LANES-1:0] upd_credit;
  logic [TILES-1:0] upd_idle;

  vue_distributor u_distributor (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .spine_reset_n(spine_reset_n),
    .head_valid(head_valid),
    .head_lane_valid(head_lane_valid),
    .head_tile(head_tile),
    .head_index(head_index),
    .head_operand(head_operand),
    .head_last(head_last),
    .head_pop(head_pop),
    .last_dispatched(last_dispatched),
    .upd_valid(upd_valid),
    .upd_index(upd_index),
    .upd_operand(upd_operand),
    .upd_credit(upd_credit),
    .upd_idle(upd_idle),
    .credits_full(credits_full),
    .tiles_idle(tiles_idle)
  );

  // VERTEX PORT
  logic [TILES-1:0][BANKS-1:0] vertex_rd_en;
  logic [TILES-1:0][BANKS-1:0] vertex_wr_en;
  logic [TILES-1:0][ROW_WIDTH-1:0] vertex_addr;
  logic [TILES-1:0][1:0] vertex_wr_mask;
  logic [TILES-1:0][OPERAND_WIDTH-1:0] vertex_wr_data;
  logic [TILES-1:0][BANKS-1:0][WORD_WIDTH-1:0] ram_rd_data;

  vue_vertex_port #(
    .BANKS(BANKS)
  ) u_vertex_port (
    .clock(core_clk),
    .reset_n(vertex_reset_n),
    .slice_reset_n(slice_reset_n),
    .early_reset_n(core_reset_sync_n),
    .phase(phase),
    .vtx_in_valid(vtx_in_valid),
    .vtx_in_ready(vtx_in_ready),
    .vtx_in_data(vtx_in_data),
    .vtx_out_valid(vtx_out_valid),
    .vtx_out_ready(vtx_out_ready),
    .vtx_out_data(vtx_out_data),
    .load_done(load_done),
    .drain_done(drain_done),
    .ram_rd_en(vertex_rd_en),
    .ram_wr_en(vertex_wr_en),
    .ram_addr(vertex_addr),
    .ram_wr_mask(vertex_wr_mask),
    .ram_wr_data(vertex_wr_data),
    .ram_rd_data(ram_rd_data)
  );

  // TILES AND BANK SRAMS
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic tile_reset_n;
    logic [1:0] tile_cfg_op;
    logic [BANKS-1:0] bank_rd_en;
    logic [ROW_WIDTH*BANKS-1:0] bank_rd_addr;
    logic [WORD_WIDTH*BANKS-1:0] bank_rd_data;
    logic [BANKS-1:0] bank_wr_en;
    logic [ROW_WIDTH*BANKS-1:0] bank_wr_addr;
    logic [WORD_WIDTH*BANKS-1:0] bank_wr_data;
    logic [2*BANKS-1:0] bank_wr_mask;

    // Each tile gets a reset register of its own. keep sits on the register itself, because synthesis merges
    // identical flops even when their wire is kept.
    (* keep *)
    always_ff @(posedge core_clk)
      tile_reset_n <= core_reset_sync_n;

    // The tile's vertex slice stands by its SRAM column, so it takes a reset copy of its own.
    logic slice_reset_q;

    (* keep *)
    always_ff @(posedge core_clk)
      slice_reset_q <= core_reset_sync_n;

    assign slice_reset_n[tile] = slice_reset_q;

    // The operation is copied once for each tile, so that one register does not drive all eight across the die.
    // It changes only at START, while every tile is idle and a whole load phase ahead of the first update.
    (* keep *)
    always_ff @(posedge core_clk)
      tile_cfg_op <= cfg_op;

    vue_tile u_tile (
      .core_clk(core_clk),
      .core_rst_n(tile_reset_n),
      .upd_valid(upd_valid[tile]),
      .upd_index(upd_index[tile]),
      .upd_operand(upd_operand[tile]),
      .upd_credit(upd_credit[tile]),
      .upd_idle(upd_idle[tile]),
      .cfg_op(tile_cfg_op),
      .scan_mode(scan_mode),
      .scan_en(scan_en),
      .scan_in(scan_in[tile*TILE_CHAINS +: TILE_CHAINS]),
      .scan_out(scan_out[tile*TILE_CHAINS +: TILE_CHAINS]),
      .bank_rd_en(bank_rd_en),
      .bank_rd_addr(bank_rd_addr),
      .bank_rd_data(bank_rd_data),
      .bank_wr_en(bank_wr_en),
      .bank_wr_addr(bank_wr_addr),
      .bank_wr_data(bank_wr_data),
      .bank_wr_mask(bank_wr_mask)
    );

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      vue_bank_ram u_bank_ram (
        .clock(core_clk),
        .vertex_owns(vertex_owns),
        .tile_rd_en(bank_rd_en[bank]),
        .tile_rd_addr(bank_rd_addr[bank*ROW_WIDTH +: ROW_WIDTH]),
        .tile_wr_en(bank_wr_en[bank]),
        .tile_wr_addr(bank_wr_addr[bank*ROW_WIDTH +: ROW_WIDTH]),
        .tile_wr_data(bank_wr_data[bank*WORD_WIDTH +: WORD_WIDTH]),
        .tile_wr_mask(bank_wr_mask[bank*2 +: 2]),
        .vertex_rd_en(vertex_rd_en[tile][bank]),
        .vertex_wr_en(vertex_wr_en[tile][bank]),
        .vertex_addr(vertex_addr[tile]),
        .vertex_wr_mask(vertex_wr_mask[tile]),
        .vertex_wr_data(vertex_wr_data[tile]),
        .rd_data(ram_rd_data[tile][bank])
      );

      assign bank_rd_data[bank*WORD_WIDTH +: WORD_WIDTH] = ram_rd_data[tile][bank];
    end
  end

  // The top's own chains are stitched after placement, so their outputs are tied low here.
  assign scan_out[35:TILES*TILE_CHAINS] = '0;

  // CROSSINGS
  logic start_write;
  logic [1:0] ctrl_op;
  logic start_pending;
  logic core_in_reset;
  logic snapshot_valid;
  phase_e snapshot_phase;
  logic snapshot_done;
  logic snapshot_cmd_error;
  logic snapshot_index_error;
  logic snapshot_after_start;
  logic [31:0] snapshot_updates;
  logic [31:0] snapshot_errors;
  logic [31:0] snapshot_iterations;

  vue_cdc u_cdc (
    .core_clock(core_clk),
    .core_reset_n(core_reset_n),
    .fabric_clock(fabric_clk),
    .fabric_reset_n(fabric_reset_n),
    .scan_mode(scan_mode),
    .start_write(start_write),
    .start_op_write(ctrl_op),
    .start_pending(start_pending),
    .core_in_reset(core_in_reset),
    .snapshot_valid(snapshot_valid),
    .snapshot_phase(snapshot_phase),
    .snapshot_done(snapshot_done),
    .snapshot_after_start(snapshot_after_start),
    .snapshot_cmd_error(snapshot_cmd_error),
    .snapshot_index_error(snapshot_index_error),
    .snapshot_updates(snapshot_updates),
    .snapshot_errors(snapshot_errors),
    .snapshot_iterations(snapshot_iterations),
    .start_request(start_request),
    .start_op(start_op),
    .phase(phase),
    .event_done(event_done),
    .event_cmd_error(event_cmd_error),
    .event_index_error(event_index_error),
    .update_increment(update_increment),
    .error_increment(error_increment)
  );

  // REGISTERS
  vue_ahb_regs #(
    .BANKS(BANKS)
  ) u_ahb_regs (
    .clock(fabric_clk),
    .reset_n(fabric_reset_n),
    .reset_pin_n(fabric_rst_n),
    .scan_mode(scan_mode),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .start_write(start_write),
    .ctrl_op(ctrl_op),
    .start_pending(start_pending),
    .core_in_reset(core_in_reset),
    .snapshot_valid(snapshot_valid),
    .snapshot_phase(snapshot_phase),
    .snapshot_done(snapshot_done),
    .snapshot_after_start(snapshot_after_start),
    .snapshot_cmd_error(snapshot_cmd_error),
    .snapshot_index_error(snapshot_index_error),
    .snapshot_updates(snapshot_updates),
    .snapshot_errors(snapshot_errors),
    .snapshot_iterations(snapshot_iterations)
  );

endmodule

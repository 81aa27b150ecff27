module vue_top_tb;
  import vue_ref_pkg::*;

  // RUN LIMITS
  localparam int MAX_ERRORS = 20;
  localparam real SETTLE_NS = 0.001;      // read outputs just after the inputs of a falling edge are driven
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int RESET_REACH = 3;         // core edges from the first that samples a raw reset until the ports close

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CMD = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_UPDATES = 12'h010;
  localparam logic [11:0] ADDR_ERRORS = 12'h014;
  localparam logic [11:0] ADDR_ITERATIONS = 12'h018;
  localparam logic [31:0] ID_VALUE = {16'h5655, 8'd1, 8'(BANKS)};
  localparam logic [31:0] DONE = 32'h0000_0100;
  localparam logic [31:0] CMD_ERR = 32'h0000_0200;
  localparam logic [31:0] INDEX_ERR = 32'h0000_0400;
  localparam logic [31:0] CORE_RESET = 32'h0000_0800;
  localparam logic [31:0] FLAGS = 32'h0000_0F00;
  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_LOAD = 3'd1;
  localparam logic [2:0] PHASE_RUN = 3'd2;
  localparam logic [2:0] PHASE_FLUSH = 3'd3;
  localparam logic [2:0] PHASE_DRAIN = 3'd4;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // CLOCKS
  real core_period;
  real fabric_period = 2.5;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  longint core_cycle = 0;
  longint fabric_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The fabric clock starts off the core grid, so the two drift through every phase relation.
  initial begin
    void'($value$plusargs("fabric_period_ns=%f", fabric_period));
    #(0.37);
    forever begin
      #(fabric_period / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge fabric_clk)
    fabric_cycle <= fabric_cycle + 1;

  // times of the latest edges, whose counts are core_cycle and fabric_cycle between edges
  real core_edge_ns = 0.0;
  real fabric_edge_ns = 0.0;

  always @(posedge core_clk)
    core_edge_ns = $realtime;

  always @(posedge fabric_clk)
    fabric_edge_ns = $realtime;

  // Count of the first fabric edge after a time. A core edge that falls on a fabric edge counts as before it.
  // Call it between fabric edges, where fabric_cycle and fabric_edge_ns agree.
  function automatic longint fabric_edge_after(real at_ns);
    return fabric_cycle + longint'($floor((at_ns - fabric_edge_ns + 0.0005) / fabric_period)) + 1;
  endfunction

  function automatic real fabric_edge_time(longint count);
    return fabric_edge_ns + real'(count - fabric_cycle) * fabric_period;
  endfunction

  // CROSSING LAGS
  // PHASE and the counts show an event at the port 7 fabric plus 4 core cycles after it at most.
  function automatic real snapshot_lag_ns();
    return 7.0 * fabric_period + 4.0 * core_period;
  endfunction

  // Last fabric edge by which the registers show an event at the port at event_ns. A read that completes on any later
  // edge must show it.
  function automatic longint snapshot_deadline(real event_ns);
    return fabric_edge_after(event_ns + snapshot_lag_ns()) - 1;
  endfunction

  // Waits for an event to cross are counted in fabric cycles. They cover the lag rounded up, with three cycles to spare
  // for the read that follows, which is 12 at the rated clocks.
  function automatic int snapshot_wait();
    return int'($ceil(snapshot_lag_ns() / fabric_period)) + 3;
  endfunction

  // The fabric domain sees core_rst_n change 3 core plus 3 fabric cycles after it at most.
  function automatic real core_reset_seen_ns();
    return 3.0 * core_period + 3.0 * fabric_period;
  endfunction

  // PHASE leaves its reset value 6 fabric plus 3 core cycles after fabric_rst_n rises at most.
  function automatic real fabric_reset_phase_ns();
    return 6.0 * fabric_period + 3.0 * core_period;
  endfunction

  // DUT
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic edge_valid = 1'b0;
  wire edge_ready;
  logic [383:0] edge_data = '0;
  logic [7:0] edge_keep = '0;
  logic edge_last = 1'b0;
  logic vtx_in_valid = 1'b0;
  wire vtx_in_ready;
  logic [255:0] vtx_in_data = '0;
  wire vtx_out_valid;
  logic vtx_out_ready = 1'b0;
  wire [255:0] vtx_out_data;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = HTRANS_IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = 3'd0;
  logic [3:0] hprot = 4'd3;
  logic hmastlock = 1'b0;
  wire hready;
  logic [31:0] hwdata = '0;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  // The slave is alone on its bus, so it sees its own hreadyout.
  assign hready = hreadyout;

  vue_top dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .edge_valid(edge_valid),
    .edge_ready(edge_ready),
    .edge_data(edge_data),
    .edge_keep(edge_keep),
    .edge_last(edge_last),
    .vtx_in_valid(vtx_in_valid),
    .vtx_in_ready(vtx_in_ready),
    .vtx_in_data(vtx_in_data),
    .vtx_out_valid(vtx_out_valid),
    .vtx_out_ready(vtx_out_ready),
    .vtx_out_data(vtx_out_data),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hready(hready),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // FAILURES
  int errors = 0;
  string test_name;

  function automatic void fail(string what);
    errors++;
    $display("BENCH FAIL [%s] %0.3f ns, core cycle %0d, fabric cycle %0d: %s", test_name, $realtime, core_cycle,
             fabric_cycle, what);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void check32(string what, logic [31:0] expected, logic [31:0] actual);
    if (actual !== expected)
      fail($sformatf("%s: expected 0x%08h, got 0x%08h", what, expected, actual));
  endfunction

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic fabric_wait(input int cycles);
    repeat (cycles) @(negedge fabric_clk);
  endtask

  // REFERENCE INTERVAL
  logic [31:0] model [INTERVAL];
  logic [1:0] iteration_op = OP_INT_ADD;
  logic model_valid = 1'b0;              // false once a core reset has cut the iteration

  // ITERATION STATE
  logic iteration_open = 1'b0;           // a START was written and the drain has not ended
  logic start_done = 1'b0;               // the START write of this iteration has completed
  logic cutting = 1'b0;                  // a core reset is cutting the iteration, so port traffic is not judged
  logic checks_on = 1'b0;                // judge no port before the first reset has acted
  int load_taken = 0;
  int drain_taken = 0;
  logic last_taken = 1'b0;
  int iteration_updates = 0;             // in-range lanes taken in this iteration
  real start_done_ns = -1.0;             // fabric edge that completed the latest START write
  longint load_done_cycle = 0;           // core edge that took the last load beat
  real load_done_ns = 0.0;
  real drain_done_ns = 0.0;              // core edge that took the last drain beat
  longint drain_done_fabric = 0;
  logic edge_opened = 1'b0;              // edge_ready has risen in this iteration
  logic drain_offered = 1'b0;            // vtx_out_valid has risen in this iteration

  // EXPECTED COUNTS
  longint updates_taken = 0;             // in-range lanes taken since the counts were last settled
  longint errors_taken = 0;
  logic [31:0] expected_updates = 0;
  logic [31:0] expected_errors = 0;
  logic [31:0] expected_iterations = 0;

  // RESET WINDOWS
  longint core_reset_from = -1;          // core cycle of the first edge that saw core_rst_n low
  longint fabric_reset_from = -1;        // fabric cycle of the first edge that saw fabric_rst_n low

  // EDGE STREAM
  typedef struct {
    logic [383:0] data;
    logic [7:0] keep;
    logic last;
    int gap;
  } edge_beat_t;

  edge_beat_t edge_queue[$];
  logic edge_drop = 1'b0;                // forget the beat on the port and the queue
  logic edge_stray = 1'b0;               // offer a beat that must never be taken when nothing is queued
  int edge_gap_percent = 0;
  int edge_beats_taken = 0;
  longint edge_take_cycle[$];
  int edge_take_lanes[$];
  real edge_take_ns[$];

  function automatic logic [47:0] lane_of(logic [15:0] index, logic [31:0] operand);
    return {index, operand};
  endfunction

  function automatic void take_edge_beat(edge_beat_t beat);
    logic [15:0] index;
    logic [31:0] operand;
    int lanes;
    if (cutting)
      return;
    if (!iteration_open)
      fail("edge beat taken outside an iteration");
    else if (load_taken < BEATS)
      fail($sformatf("edge beat taken with only %0d load beats taken", load_taken));
    else if (last_taken)
      fail("edge beat taken after the edge_last beat");
    lanes = 0;
    for (int j = 0; j < LANES; j++) begin
      if (beat.keep[j]) begin
        index = beat.data[48*j+32 +: 16];
        operand = beat.data[48*j +: 32];
        if (ref_in_range(index)) begin
          model[index] = ref_apply(iteration_op, model[index], operand);
          updates_taken++;
          iteration_updates++;
          lanes++;
        end else begin
          errors_taken++;
        end
      end
    end
    edge_beats_taken++;
    edge_take_cycle.push_back(core_cycle + 1);
    edge_take_lanes.push_back(lanes);
    edge_take_ns.push_back($realtime + core_period / 2.0);
    if (beat.last) begin
      last_taken = 1'b1;
    end
  endfunction

  initial begin : edge_driver
    edge_beat_t current;
    logic holding;
    logic taken;
    logic ready_before;
    logic ready_last;
    int waited;
    holding = 1'b0;
    taken = 1'b0;
    ready_last = 1'b0;
    waited = 0;
    forever begin
      @(negedge core_clk);
      if (taken)
        holding = 1'b0;
      if (edge_drop) begin
        holding = 1'b0;
        edge_queue.delete();
        edge_drop = 1'b0;
      end
      if (!holding && edge_queue.size() > 0) begin
        if (waited < edge_queue[0].gap || ($urandom % 100) < edge_gap_percent) begin
          waited++;
        end else begin
          current = edge_queue.pop_front();
          holding = 1'b1;
          waited = 0;
        end
      end
      ready_before = edge_ready;
      if (holding) begin
        edge_valid = 1'b1;
        edge_data = current.data;
        edge_keep = current.keep;
        edge_last = current.last;
      end else if (edge_stray && (load_taken < BEATS || last_taken)) begin
        edge_valid = 1'b1;
        edge_data = {12{$urandom}};
        edge_keep = 8'hFF;
        edge_last = 1'b0;
      end else begin
        edge_valid = 1'b0;
        edge_data = {12{$urandom}};
        edge_keep = 8'($urandom);
        edge_last = 1'($urandom);
      end
      #(SETTLE_NS);
      if (edge_ready !== ready_before)
        fail("edge_ready followed the edge inputs between core_clk rising edges");
      taken = holding && edge_ready;
      if (taken)
        take_edge_beat(current);
      else if (edge_valid && edge_ready && checks_on && !cutting)
        fail("a stray edge beat was taken");
      if (edge_ready && core_reset_from >= 0 && core_cycle >= core_reset_from + RESET_REACH)
        fail("edge_ready high during a core reset");

      // first rise of the iteration, 4 core cycles after the last load beat is taken
      if (edge_ready && !ready_last && !edge_opened && checks_on && !cutting) begin
        edge_opened = 1'b1;
        if (load_taken < BEATS)
          fail($sformatf("edge_ready rose with %0d load beats taken", load_taken));
        else if (core_cycle != load_done_cycle + 4)
          fail($sformatf("edge_ready rose %0d core cycles after the last load beat was taken, not 4",
                         core_cycle - load_done_cycle));
      end
      ready_last = edge_ready;
    end
  end

  // LOAD PORT
  logic load_enable = 1'b0;
  logic load_stray = 1'b0;               // offer a beat beyond the last one, which must never be taken
  int load_gap_percent = 0;

  function automatic logic [255:0] load_beat(int beat);
    logic [255:0] data;
    for (int j = 0; j < 8; j++)
      data[32*j +: 32] = model[8*beat+j];
    return data;
  endfunction

  initial begin : load_driver
    logic holding;
    logic taken;
    logic ready_last;
    holding = 1'b0;
    taken = 1'b0;
    ready_last = 1'b0;
    forever begin
      @(negedge core_clk);
      if (taken) begin
        holding = 1'b0;
        load_taken++;
        if (load_taken == BEATS) begin
          load_done_cycle = core_cycle;
          load_done_ns = core_edge_ns;
        end
      end
      if (!load_enable)
        holding = 1'b0;
      if (load_enable && !holding && load_taken < BEATS && ($urandom % 100) >= load_gap_percent)
        holding = 1'b1;
      if (holding) begin
        vtx_in_valid = 1'b1;
        vtx_in_data = load_beat(load_taken);
      end else begin
        vtx_in_valid = load_stray && (load_taken >= BEATS || !start_done);
        vtx_in_data = {8{$urandom}};
      end
      #(SETTLE_NS);
      taken = holding && vtx_in_ready;
      if (taken && !start_done && !cutting)
        fail("load beat taken before the START write completed");
      if (!holding && vtx_in_valid && vtx_in_ready && checks_on && !cutting)
        fail($sformatf("a load beat beyond the %0d expected was taken", load_taken));
      if (vtx_in_ready && core_reset_from >= 0 && core_cycle >= core_reset_from + RESET_REACH)
        fail("vtx_in_ready high during a core reset");

      // LOAD is entered at most 4 core cycles after the START write completes, and vtx_in_ready rises a cycle later
      if (vtx_in_ready && !ready_last && checks_on && !cutting
          && core_edge_ns > start_done_ns + 5.0 * core_period + 0.001)
        fail($sformatf("vtx_in_ready rose %0.3f ns after the latest START write completed, over 5 core cycles",
                       core_edge_ns - start_done_ns));
      ready_last = vtx_in_ready;
    end
  end

  // DRAIN PORT
  int drain_gap_percent = 0;
  logic drain_hold = 1'b0;               // keep vtx_out_ready low

  initial begin : drain_monitor
    logic waiting;
    logic [255:0] held_data;
    logic taken;
    logic valid_before;
    logic [255:0] data_before;
    logic ready_steady;                  // vtx_out_ready high in every cycle since the edge_last beat
    longint first_taken_cycle;
    waiting = 1'b0;
    taken = 1'b0;
    held_data = '0;
    ready_steady = 1'b1;
    first_taken_cycle = 0;
    forever begin
      @(negedge core_clk);
      if (taken) begin
        if (drain_taken == 0)
          first_taken_cycle = core_cycle;
        drain_taken++;
        if (drain_taken == BEATS) begin
          drain_done_ns = core_edge_ns;
          drain_done_fabric = fabric_cycle;
          iteration_open = 1'b0;
          if (ready_steady && !cutting && core_cycle - first_taken_cycle != BEATS - 1)
            fail($sformatf("with vtx_out_ready held high the drain took %0d cycles for %0d beats",
                           core_cycle - first_taken_cycle + 1, BEATS));
        end
      end

      // outputs hold while ready moves
      valid_before = vtx_out_valid;
      data_before = vtx_out_data;
      vtx_out_ready = !drain_hold && ($urandom % 100) >= drain_gap_percent;
      if (!last_taken)
        ready_steady = 1'b1;
      else if (!vtx_out_ready)
        ready_steady = 1'b0;
      #(SETTLE_NS);
      if (vtx_out_valid !== valid_before || vtx_out_data !== data_before)
        fail("vtx_out_valid or vtx_out_data changed between core_clk rising edges");

      if (waiting && !cutting) begin
        if (!vtx_out_valid)
          fail($sformatf("vtx_out_valid fell before drain beat %0d was taken", drain_taken));
        else if (vtx_out_data !== held_data)
          fail($sformatf("vtx_out_data changed while drain beat %0d waited", drain_taken));
      end
      taken = vtx_out_valid && vtx_out_ready;
      if (vtx_out_valid && !(iteration_open && last_taken && drain_taken < BEATS) && checks_on && !cutting)
        fail("vtx_out_valid high outside the drain");
      if (vtx_out_valid && core_reset_from >= 0 && core_cycle >= core_reset_from + RESET_REACH)
        fail("vtx_out_valid high during a core reset");

      // With no update to write, the first drain beat is offered at most 12 cycles after the edge_last beat is taken.
      if (vtx_out_valid && !drain_offered && iteration_open && last_taken && checks_on && !cutting) begin
        drain_offered = 1'b1;
        if (iteration_updates == 0 && core_cycle > edge_take_cycle[$] + 12)
          fail($sformatf("with no updates, the first drain beat came %0d cycles after the edge_last beat",
                         core_cycle - edge_take_cycle[$]));
      end
      if (taken && model_valid && iteration_open && last_taken && !cutting)
        check_drain_beat(drain_taken);
      waiting = vtx_out_valid && !vtx_out_ready;
      held_data = vtx_out_data;
    end
  end

  function automatic void check_drain_beat(int beat);
    logic [31:0] actual;
    for (int j = 0; j < 8; j++) begin
      actual = vtx_out_data[32*j +: 32];
      if (actual !== model[8*beat+j])
        fail($sformatf("drain beat %0d, vertex %0d (op %0d): expected 0x%08h, got 0x%08h", beat, 8*beat+j,
                       iteration_op, model[8*beat+j], actual));
    end
  endfunction

  // AHB MASTER
  typedef struct {
    logic write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [1:0] trans;
    logic [31:0] wdata;
    longint issue_at;                    // first fabric cycle whose address phase may carry it
    int id;
  } ahb_request_t;

  typedef struct {
    logic [31:0] rdata;
    logic error;
    logic error_shape;                   // the ERROR came as a low-ready cycle followed by the completing one
    int waits;
    longint done_cycle;
  } ahb_result_t;

  ahb_request_t ahb_queue[$];
  ahb_result_t ahb_results[int];
  int ahb_next_id = 0;
  int ahb_completed = 0;
  logic ahb_poll = 1'b0;                 // fill idle cycles with STATUS reads

  // STATUS WATCH
  logic watch_phase = 1'b0;
  int watch_rank = 0;
  longint watch_start_done = -1;         // fabric cycle at which the START write completed
  int watch_samples = 0;
  int watch_idle_before_done = 0;        // reads of IDLE after the drain that came before DONE
  logic watch_clear_pending = 1'b0;      // a W1C of DONE is in flight, so DONE may read 0 after the end

  // DONE AFTER START
  logic done_follow = 1'b0;              // judge DONE and irq from the START of a trial on
  logic done_follow_new = 1'b0;          // the drain state belongs to the iteration that this START began
  longint done_seen_at = -1;             // first read of DONE after the new iteration's drain
  longint irq_seen_at = -1;
  string done_follow_what;

  function automatic logic new_drain_ended();
    return done_follow_new && drain_taken == BEATS;
  endfunction

  function automatic void follow_status(logic [31:0] value, longint at);
    if (!done_follow)
      return;
    if (value[9])
      fail({done_follow_what, ": STATUS.CMD_ERR set by a START written after the last drain beat"});
    if (watch_start_done < 0 || at <= watch_start_done)
      return;
    if (!new_drain_ended()) begin
      if (value[8])
        fail($sformatf("%s: STATUS.DONE reads 1 (PHASE %0d) %0d fabric cycles after the START write completed, before the new iteration's drain ended",
                       done_follow_what, value[2:0], at - watch_start_done));
    end else if (value[8] && done_seen_at < 0) begin
      done_seen_at = at;
    end
  endfunction

  // irq is a flop behind IRQ_EN and DONE, so it may still be high at the first edge after the START.
  always @(posedge fabric_clk) begin
    if (done_follow && watch_start_done >= 0 && fabric_cycle + 1 >= watch_start_done + 2) begin
      if (!new_drain_ended()) begin
        if (irq)
          fail($sformatf("%s: irq high %0d fabric cycles after the START write completed, before the new iteration's drain ended",
                         done_follow_what, fabric_cycle + 1 - watch_start_done));
      end else if (irq && irq_seen_at < 0) begin
        irq_seen_at = fabric_cycle + 1;
      end
    end
  end

  function automatic int rank_of(logic [2:0] phase, int previous);
    case (phase)
      PHASE_IDLE: return (previous == 0) ? 0 : 5;
      PHASE_LOAD: return 1;
      PHASE_RUN: return 2;
      PHASE_FLUSH: return 3;
      PHASE_DRAIN: return 4;
      default: return -1;
    endcase
  endfunction

  function automatic void watch_status(logic [31:0] value, longint at);
    int rank;
    if (!watch_phase)
      return;
    watch_samples++;
    rank = rank_of(value[2:0], watch_rank);
    if (rank < 0) begin
      fail($sformatf("STATUS.PHASE reads the unused code %0d", value[2:0]));
      return;
    end
    if (rank < watch_rank)
      fail($sformatf("STATUS.PHASE moved back to %0d from rank %0d", value[2:0], watch_rank));
    if (rank >= 1 && watch_start_done < 0)
      fail("STATUS.PHASE left IDLE before the START write completed");
    if (rank >= 2 && load_taken < BEATS)
      fail($sformatf("STATUS.PHASE reads RUN or later with %0d load beats taken", load_taken));
    if (rank >= 3 && !last_taken)
      fail("STATUS.PHASE reads FLUSH or later before the edge_last beat was taken");
    if (rank == 5 && drain_taken < BEATS)
      fail($sformatf("STATUS.PHASE reads IDLE again with %0d drain beats taken", drain_taken));
    // RUN is registered three core cycles after the last load beat, two after an event at the port would be.
    if (rank < 2 && load_taken == BEATS && at > snapshot_deadline(load_done_ns + 2.0 * core_period))
      fail($sformatf("STATUS.PHASE still reads %0d, read %0.3f ns after the last load beat", value[2:0],
                     fabric_edge_time(at) - load_done_ns));
    if (rank < 5 && drain_taken == BEATS && at > snapshot_deadline(drain_done_ns))
      fail($sformatf("STATUS.PHASE still reads %0d, read %0.3f ns after the last drain beat", value[2:0],
                     fabric_edge_time(at) - drain_done_ns));
    if (watch_start_done >= 0 && rank < 5 && value[8])
      fail("STATUS.DONE reads 1 after the START write and before the drain ended");
    if (rank == 5 && !value[8] && !watch_clear_pending) begin
      watch_idle_before_done++;
      if (at > snapshot_deadline(drain_done_ns))
        fail($sformatf("STATUS.DONE still clear, read %0.3f ns after the last drain beat",
                       fabric_edge_time(at) - drain_done_ns));
    end
    if (value[9])
      fail("STATUS.CMD_ERR set during a clean iteration");
    watch_rank = rank;
  endfunction

  initial begin : ahb_master
    logic address_busy;
    logic address_poll;
    ahb_request_t address_request;
    logic data_busy;
    logic data_poll;
    ahb_request_t data_request;
    int waits;
    logic error_wait;
    logic irq_before;
    ahb_result_t result;
    address_busy = 1'b0;
    address_poll = 1'b0;
    data_busy = 1'b0;
    data_poll = 1'b0;
    waits = 0;
    error_wait = 1'b0;
    forever begin
      @(negedge fabric_clk);

      // next address phase
      if (!address_busy) begin
        if (ahb_queue.size() > 0 && fabric_cycle >= ahb_queue[0].issue_at) begin
          address_request = ahb_queue.pop_front();
          address_busy = 1'b1;
          address_poll = 1'b0;
        end else if (ahb_poll) begin
          address_request.write = 1'b0;
          address_request.addr = ADDR_STATUS;
          address_request.size = 3'd2;
          address_request.trans = HTRANS_NONSEQ;
          address_request.wdata = '0;
          address_request.id = -1;
          address_busy = 1'b1;
          address_poll = 1'b1;
        end
      end

      // drive both phases
      irq_before = irq;
      if (address_busy) begin
        hsel = 1'b1;
        haddr = address_request.addr;
        htrans = address_request.trans;
        hwrite = address_request.write;
        hsize = address_request.size;
      end else begin
        hsel = 1'b0;
        haddr = 12'($urandom);
        htrans = HTRANS_IDLE;
        hwrite = 1'($urandom);
        hsize = 3'd2;
      end
      hburst = 3'($urandom);
      hprot = 4'($urandom);
      hmastlock = 1'b0;
      hwdata = (data_busy && data_request.write) ? data_request.wdata : $urandom;
      #(SETTLE_NS);
      if (irq !== irq_before)
        fail("irq followed the AHB inputs between fabric_clk rising edges");

      // data phase outcome
      if (data_busy && !hready) begin
        waits++;
        if (hresp)
          error_wait = 1'b1;
      end
      if (hready) begin
        if (data_busy) begin
          result.rdata = hrdata;
          result.error = hresp;
          result.error_shape = hresp && error_wait && waits == 1;
          result.waits = waits;
          result.done_cycle = fabric_cycle + 1;
          if (!data_request.write && data_request.addr == ADDR_STATUS && !hresp) begin
            watch_status(hrdata, fabric_cycle + 1);
            follow_status(hrdata, fabric_cycle + 1);
          end
          if (data_request.write && data_request.addr == ADDR_CMD && data_request.size == 3'd2 && data_request.wdata[0]
              && !hresp) begin
            start_done = 1'b1;
            start_done_ns = fabric_edge_ns + fabric_period;
            watch_start_done = fabric_cycle + 1;
          end
          if (!data_poll) begin
            ahb_results[data_request.id] = result;
            ahb_completed++;
          end
        end
        data_busy = address_busy && address_request.trans == HTRANS_NONSEQ;
        data_poll = address_poll;
        data_request = address_request;
        if (address_busy && address_request.trans != HTRANS_NONSEQ) begin
          result.rdata = '0;
          result.error = 1'b0;
          result.error_shape = 1'b0;
          result.waits = 0;
          result.done_cycle = fabric_cycle + 1;
          if (!address_poll) begin
            ahb_results[address_request.id] = result;
            ahb_completed++;
          end
        end
        address_busy = 1'b0;
        waits = 0;
        error_wait = 1'b0;
      end
    end
  end

  // The IDLE and BUSY requests complete at their address phase, which keeps completions in request order.
  function automatic int ahb_push(logic write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size = 3'd2,
                                  logic [1:0] trans = HTRANS_NONSEQ, longint issue_at = 0);
    ahb_request_t request;
    request.write = write;
    request.addr = addr;
    request.size = size;
    request.trans = trans;
    request.wdata = wdata;
    request.issue_at = issue_at;
    request.id = ahb_next_id;
    ahb_next_id++;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic ahb_wait(input int id, output ahb_result_t result);
    int spent;
    spent = 0;
    while (ahb_completed <= id && spent < 4000) begin
      @(negedge fabric_clk);
      spent++;
    end
    if (ahb_completed <= id) begin
      fail($sformatf("AHB transfer %0d did not complete", id));
      result.rdata = 'x;
      result.error = 1'b1;
      result.error_shape = 1'b0;
      result.waits = spent;
      result.done_cycle = fabric_cycle;
    end else begin
      result = ahb_results[id];
      ahb_results.delete(id);
    end
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] wdata);
    ahb_result_t result;
    ahb_wait(ahb_push(1'b1, addr, wdata), result);
    if (result.error)
      fail($sformatf("write of 0x%08h to 0x%03h got an ERROR response", wdata, addr));
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] rdata);
    ahb_result_t result;
    ahb_wait(ahb_push(1'b0, addr, '0), result);
    if (result.error)
      fail($sformatf("read of 0x%03h got an ERROR response", addr));
    if (result.waits != 0)
      fail($sformatf("read of 0x%03h took %0d wait states", addr, result.waits));
    rdata = result.rdata;
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ahb_read(addr, value);
    check32(what, expected, value);
  endtask

  task automatic read_status(output logic [31:0] value);
    ahb_read(ADDR_STATUS, value);
  endtask

  // The read's data phase follows the fabric edge given, so it returns STATUS as that edge left it.
  task automatic read_status_after(input longint fabric_edge, output logic [31:0] value, input string what);
    ahb_result_t result;
    ahb_wait(ahb_push(1'b0, ADDR_STATUS, '0, 3'd2, HTRANS_NONSEQ, fabric_edge - 1), result);
    if (result.error || result.done_cycle != fabric_edge + 1)
      fail($sformatf("%s: the timed STATUS read ended at fabric edge %0d, not %0d", what, result.done_cycle,
                     fabric_edge + 1));
    value = result.rdata;
  endtask

  // irq is registered from IRQ_EN and DONE, so it changes one fabric cycle after the write that changes them.
  task automatic write_expect_irq(input logic [11:0] addr, input logic [31:0] wdata, input logic expected,
                                  input string what);
    ahb_result_t result;
    ahb_wait(ahb_push(1'b1, addr, wdata), result);
    if (result.error)
      fail($sformatf("%s: the write got an ERROR response", what));
    if (fabric_cycle != result.done_cycle)
      fail($sformatf("%s: the bench looked at irq %0d fabric cycles late", what, fabric_cycle - result.done_cycle));
    #(SETTLE_NS);
    if (irq === expected)
      fail($sformatf("%s: irq already %b on the edge that completed the write", what, expected));
    fabric_wait(1);
    #(SETTLE_NS);
    if (irq !== expected)
      fail($sformatf("%s: irq not %b one fabric cycle after the write", what, expected));
  endtask

  task automatic wait_phase(input logic [2:0] phase, input int limit, input string what);
    logic [31:0] value;
    int spent;
    spent = 0;
    value = '1;
    while (spent < limit) begin
      read_status(value);
      if (value[2:0] == phase)
        break;
      spent++;
    end
    if (value[2:0] != phase)
      fail($sformatf("%s: STATUS.PHASE reads %0d, not %0d", what, value[2:0], phase));
  endtask

  // OPERANDS
  function automatic logic [31:0] random_float();
    logic [31:0] value;
    value = $urandom;
    value[30:23] = 8'(120 + $urandom % 16);
    return value;
  endfunction

  function automatic logic [31:0] special_float();
    case ($urandom % 14)
      0: return 32'h0000_0000;
      1: return 32'h8000_0000;
      2: return 32'h7F80_0000;
      3: return 32'hFF80_0000;
      4: return 32'h7FC0_0000;
      5: return 32'h7F80_0001;
      6: return 32'h0000_0001;
      7: return 32'h807F_FFFF;
      8: return 32'h0080_0000;
      9: return 32'h7F7F_FFFF;
      10: return 32'hFF7F_FFFF;
      11: return {1'($urandom), 8'd0, 23'($urandom)};
      12: return {1'($urandom), 8'd254, 23'($urandom)};
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [31:0] random_int();
    case ($urandom % 8)
      0: return 32'h8000_0000;
      1: return 32'h7FFF_FFFF;
      2: return 32'h0000_0000;
      3: return 32'hFFFF_FFFF;
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [31:0] random_value(logic [1:0] op, int special_percent);
    if (op == OP_FP32_ADD)
      return (($urandom % 100) < special_percent) ? special_float() : random_float();
    return random_int();
  endfunction

  // BEATS
  function automatic edge_beat_t empty_beat();
    edge_beat_t beat;
    beat.data = {12{$urandom}};
    beat.keep = '0;
    beat.last = 1'b0;
    beat.gap = 0;
    return beat;
  endfunction

  function automatic void set_lane(ref edge_beat_t beat, input int j, input logic [15:0] index, input logic [31:0] operand);
    beat.data[48*j +: 48] = lane_of(index, operand);
    beat.keep[j] = 1'b1;
  endfunction

  function automatic edge_beat_t spread_beat(logic [1:0] op, int special_percent);
    edge_beat_t beat;
    beat = empty_beat();
    for (int j = 0; j < LANES; j++)
      set_lane(beat, j, 16'($urandom % INTERVAL), random_value(op, special_percent));
    return beat;
  endfunction

  function automatic edge_beat_t sweep_beat(int k, logic [1:0] op);
    edge_beat_t beat;
    beat = empty_beat();
    for (int j = 0; j < LANES; j++)
      set_lane(beat, j, 16'((8 * k + j) % INTERVAL), random_value(op, 0));
    return beat;
  endfunction

  // Every lane goes to one tile, with two lanes a bank in a random pairing.
  int crowd_history[BANKS][$];

  function automatic edge_beat_t crowded_beat(int tile, logic [1:0] op);
    edge_beat_t beat;
    int banks[LANES];
    int swap;
    int other;
    int local_index;
    logic fresh;
    beat = empty_beat();
    for (int j = 0; j < LANES; j++)
      banks[j] = j / 2;
    for (int j = LANES - 1; j > 0; j--) begin
      other = $urandom % (j + 1);
      swap = banks[j];
      banks[j] = banks[other];
      banks[other] = swap;
    end
    for (int j = 0; j < LANES; j++) begin
      // no vertex again within the last 16 updates of its bank, well beyond the 6-cycle window
      do begin
        local_index = int'(ref_local_of(banks[j], $urandom % 2, $urandom % 128));
        fresh = 1'b1;
        for (int h = 0; h < crowd_history[banks[j]].size(); h++)
          if (crowd_history[banks[j]][h] == local_index)
            fresh = 1'b0;
      end while (!fresh);
      crowd_history[banks[j]].push_back(local_index);
      if (crowd_history[banks[j]].size() > 16)
        void'(crowd_history[banks[j]].pop_front());
      set_lane(beat, j, 16'(local_index * TILES + tile), random_value(op, 0));
    end
    return beat;
  endfunction

  function automatic edge_beat_t crowded_random_beat(int tile, logic [1:0] op);
    edge_beat_t beat;
    beat = empty_beat();
    for (int j = 0; j < LANES; j++)
      set_lane(beat, j, 16'(($urandom % TILE_VERTICES) * TILES + tile), random_value(op, 0));
    return beat;
  endfunction

  // Lanes drawn from a handful of vertices, so one beat and its neighbours repeat them.
  function automatic edge_beat_t hot_beat(logic [1:0] op, int special_percent);
    edge_beat_t beat;
    logic [15:0] hot[4];
    hot[0] = 16'd5;
    hot[1] = 16'd4093;
    hot[2] = 16'd8191;
    hot[3] = 16'd5 + 16'd64;
    beat = empty_beat();
    for (int j = 0; j < LANES; j++)
      if (($urandom % 4) != 0)
        set_lane(beat, j, hot[$urandom % 4], random_value(op, special_percent));
    return beat;
  endfunction

  function automatic logic [15:0] bad_index();
    logic [15:0] index;
    index = 16'($urandom);
    if (index[15:13] == 3'd0)
      index[13 + $urandom % 3] = 1'b1;
    return index;
  endfunction

  function automatic edge_beat_t mixed_beat(logic [1:0] op, int bad_percent);
    edge_beat_t beat;
    beat = empty_beat();
    for (int j = 0; j < LANES; j++) begin
      if (($urandom % 5) == 0)
        continue;
      if (($urandom % 100) < bad_percent)
        set_lane(beat, j, bad_index(), $urandom);
      else
        set_lane(beat, j, 16'($urandom % INTERVAL), random_value(op, 5));
    end
    return beat;
  endfunction

  // FP32 CASES
  logic [31:0] case_operand [INTERVAL];

  // The cases return the old value in the upper word and the operand in the lower.
  function automatic logic [63:0] fp32_nan_case(int kind);
    logic sign;
    logic [22:0] payload;
    sign = 1'($urandom);
    payload = 23'($urandom) | 23'd1;
    case (kind)
      0: return {{sign, 8'hFF, payload}, random_float()};
      1: return {random_float(), {sign, 8'hFF, payload}};
      2: return {32'h7FC0_0000, 32'hFFC0_0000};
      3: return {32'h7F80_0000, 32'hFF80_0000};
      4: return {32'hFF80_0000, 32'h7F80_0000};
      5: return {32'h7F80_0000, 32'h7F80_0000};
      6: return {32'hFF80_0000, 32'hFF80_0000};
      7: return {{sign, 8'hFF, payload}, {!sign, 8'hFF, 23'd0}};
      8: return {{sign, 8'hFF, 23'd0}, {sign, 8'hFF, payload}};
      9: return {{sign, 8'hFF, 23'd0}, random_float()};
      10: return {random_float(), {sign, 8'hFF, 23'd0}};
      11: return {{sign, 8'hFF, payload}, {!sign, 31'd0}};
      12: return {{sign, 8'd0, 23'($urandom)}, {sign, 8'hFF, payload}};
      13: return {{sign, 31'h7F7F_FFFF}, {sign, 31'h7F7F_FFFF}};
      14: return {{sign, 8'hFF, 23'd1}, {!sign, 8'hFF, 23'h40_0000}};
      default: return {{sign, 8'd254, 23'($urandom)}, {sign, 8'd254, 23'($urandom)}};
    endcase
  endfunction

  function automatic logic [63:0] fp32_subnormal_case(int kind);
    logic sign;
    logic [22:0] fraction;
    logic [31:0] value;
    sign = 1'($urandom);
    fraction = 23'($urandom);
    value = random_float();
    case (kind)
      0: return {{sign, 8'd0, fraction}, {sign, 8'd0, 23'($urandom)}};
      1: return {{sign, 8'd0, fraction}, {!sign, 8'd0, 23'($urandom)}};
      2: return {{sign, 8'd0, fraction}, {!sign, 8'd0, fraction}};
      3: return {32'h8000_0000, 32'h8000_0000};
      4: return {32'h0000_0000, 32'h8000_0000};
      5: return {{sign, 31'h0040_0000}, {sign, 31'h0040_0000}};
      6: return {{sign, 31'h007F_FFFF}, {sign, 31'h0000_0001}};
      7: return {{sign, 31'h0080_0000}, {!sign, 31'h0000_0001}};
      8: return {{sign, 8'(1 + $urandom % 3), fraction}, {!sign, 8'd0, 23'($urandom)}};
      9: return {value, value ^ 32'h8000_0000};
      10: return {value, {1'($urandom), 8'd0, 23'($urandom)}};
      11: return {{sign, 31'h7F7F_FFFF}, {sign, 31'h7300_0000}};
      12: return {{sign, 31'h7F7F_FFFF}, {sign, 31'h72FF_FFFF}};
      13: return {{sign, 8'd0, fraction}, {1'($urandom), 8'(1 + $urandom % 30), 23'($urandom)}};
      14: return {{sign, 31'd0}, value};
      default: return {value, 32'h8000_0000};
    endcase
  endfunction

  // Cases follow the slot, which repeats in every bank, to give each ALU the cancellation onto every exponent.
  function automatic void fp32_case(int slot, output logic [31:0] old, output logic [31:0] operand);
    logic sign;
    logic [7:0] exponent;
    logic [22:0] fraction;
    logic [31:0] swap;
    sign = 1'($urandom);
    fraction = 23'($urandom);
    if (slot < 32) begin
      // equal exponents one unit apart
      exponent = 8'(1 + slot);
      old = {sign, exponent, fraction | 23'd1};
      operand = {!sign, exponent, fraction & ~23'd1};
    end else if (slot < 64) begin
      // half a unit apart across one exponent step
      exponent = 8'(slot - 30);
      old = {sign, exponent, 23'd0};
      operand = {!sign, exponent - 8'd1, 23'h7F_FFFF};
    end else if (slot < 96) begin
      {old, operand} = fp32_nan_case(slot % 16);
    end else if (slot < 128) begin
      {old, operand} = fp32_subnormal_case(slot % 16);
    end else if (slot < 160) begin
      // equal exponents a random power of two apart
      exponent = 8'(1 + $urandom % 254);
      old = {sign, exponent, fraction};
      operand = {!sign, exponent, fraction ^ (23'd1 << ($urandom % 23))};
    end else begin
      old = special_float();
      operand = special_float();
    end
    if ($urandom % 2) begin
      swap = old;
      old = operand;
      operand = swap;
    end
  endfunction

  function automatic void fill_fp32_cases();
    int slot;
    for (int v = 0; v < INTERVAL; v++) begin
      slot = int'(ref_local(16'(v))) / BANKS;
      fp32_case(slot, model[v], case_operand[v]);
    end
  endfunction

  // The lanes rotate over the tiles from beat to beat.
  function automatic edge_beat_t fp32_case_beat(int k);
    edge_beat_t beat;
    int vertex;
    beat = empty_beat();
    for (int j = 0; j < LANES; j++) begin
      vertex = 8 * k + (j + k) % LANES;
      set_lane(beat, j, 16'(vertex), case_operand[vertex]);
    end
    return beat;
  endfunction

  // HAZARD BEATS
  // Per tile and bank: every lane to one vertex twice, then to the other half of its word twice, then
  // both alternating. The tiles take turns, so they all work at once.
  function automatic void queue_hazard_beats(logic [1:0] op);
    edge_beat_t beat;
    logic [15:0] pair [TILES][2];
    int row;
    int half;
    logic [31:0] operand;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int tile = 0; tile < TILES; tile++) begin
        // FP32 rows come from the slots of random cancellations, which stay finite, since a NaN or
        // infinity would hide a lost update.
        row = (op == OP_FP32_ADD) ? 64 + $urandom % 16 : $urandom % 128;
        half = $urandom % 2;
        pair[tile][0] = 16'(int'(ref_local_of(bank, half, row)) * TILES + tile);
        pair[tile][1] = 16'(int'(ref_local_of(bank, 1 - half, row)) * TILES + tile);
      end
      for (int step = 0; step < 5; step++) begin
        for (int tile = 0; tile < TILES; tile++) begin
          beat = empty_beat();
          for (int j = 0; j < LANES; j++) begin
            operand = (op == OP_FP32_ADD) ? random_float() : ($urandom | 32'd1);
            set_lane(beat, j, pair[tile][(step == 4) ? j % 2 : step / 2], operand);
          end
          queue_beat(beat);
        end
      end
    end
  endfunction

  // Every lane with every pattern of the index bits above the interval, pattern 0 being in range.
  function automatic void queue_range_beats();
    edge_beat_t beat;
    for (int pattern = 0; pattern < 8; pattern++) begin
      beat = empty_beat();
      for (int j = 0; j < LANES; j++)
        set_lane(beat, j, {3'(pattern), 13'($urandom)}, $urandom);
      queue_beat(beat);
    end
    beat = empty_beat();
    for (int j = 0; j < LANES; j++)
      set_lane(beat, j, (j % 2 == 0) ? 16'(INTERVAL - 1 - j) : 16'(INTERVAL + j), $urandom);
    queue_beat(beat);
  endfunction

  function automatic void queue_beat(edge_beat_t beat);
    edge_queue.push_back(beat);
  endfunction

  function automatic void queue_last(edge_beat_t beat, int gap = 0);
    beat.last = 1'b1;
    beat.gap = gap;
    edge_queue.push_back(beat);
  endfunction

  // ITERATIONS
  function automatic void fill_model(logic [1:0] op, int special_percent);
    for (int v = 0; v < INTERVAL; v++)
      model[v] = random_value(op, special_percent);
  endfunction

  function automatic void clear_iteration();
    start_done = 1'b0;
    load_taken = 0;
    drain_taken = 0;
    last_taken = 1'b0;
    iteration_updates = 0;
    edge_opened = 1'b0;
    drain_offered = 1'b0;
    edge_beats_taken = 0;
    edge_take_cycle.delete();
    edge_take_lanes.delete();
    edge_take_ns.delete();
    for (int b = 0; b < BANKS; b++)
      crowd_history[b].delete();
  endfunction

  logic irq_enable = 1'b0;

  // START is followed at once by a CTRL write of another op, which must not reach this iteration.
  task automatic start_iteration(input logic [1:0] op, input int special_percent = 0, input logic keep_model = 1'b0);
    int ctrl_id;
    int start_id;
    int after_id;
    ahb_result_t result;
    logic [1:0] other_op;
    if (!keep_model)
      fill_model(op, special_percent);
    clear_iteration();
    iteration_op = op;
    model_valid = 1'b1;
    iteration_open = 1'b1;
    other_op = op ^ 2'(1 + $urandom % 3);
    ctrl_id = ahb_push(1'b1, ADDR_CTRL, {23'd0, irq_enable, 6'd0, op});
    start_id = ahb_push(1'b1, ADDR_CMD, 32'd1);
    after_id = ahb_push(1'b1, ADDR_CTRL, {23'd0, irq_enable, 6'd0, other_op});
    ahb_wait(ctrl_id, result);
    if (result.error)
      fail("CTRL write before START got an ERROR response");
    ahb_wait(start_id, result);
    if (result.error)
      fail("START write got an ERROR response");
    ahb_wait(after_id, result);
    if (result.error)
      fail("CTRL write after START got an ERROR response");
    load_enable = 1'b1;
  endtask

  task automatic wait_load(input int limit = 20000);
    int spent;
    spent = 0;
    while (load_taken < BEATS && spent < limit) begin
      @(negedge core_clk);
      spent++;
    end
    if (load_taken < BEATS)
      fail($sformatf("load stalled after %0d beats", load_taken));
    load_enable = 1'b0;
  endtask

  task automatic wait_last(input int limit = 40000);
    int spent;
    spent = 0;
    while (!last_taken && spent < limit) begin
      @(negedge core_clk);
      spent++;
    end
    if (!last_taken)
      fail($sformatf("edge stream stalled after %0d beats, %0d still queued", edge_beats_taken, edge_queue.size()));
  endtask

  task automatic wait_drain(input int limit = 20000);
    int spent;
    spent = 0;
    while (drain_taken < BEATS && spent < limit) begin
      @(negedge core_clk);
      spent++;
    end
    if (drain_taken < BEATS)
      fail($sformatf("drain stalled after %0d beats", drain_taken));
  endtask

  // The counts are settled once DONE is seen, since they cross in the same snapshot or an earlier one.
  task automatic wait_done(input string what);
    logic [31:0] value;
    int spent;
    spent = 0;
    value = '0;
    while (spent < 4 * snapshot_wait()) begin
      read_status(value);
      if (value[8] && value[2:0] == PHASE_IDLE)
        break;
      spent++;
    end
    if (!(value[8] && value[2:0] == PHASE_IDLE))
      fail($sformatf("%s: no DONE in IDLE after the drain (STATUS 0x%08h)", what, value));
    expected_iterations++;
    expected_updates += 32'(updates_taken);
    expected_errors += 32'(errors_taken);
    updates_taken = 0;
    errors_taken = 0;
    check_counts(what);
  endtask

  task automatic check_counts(input string what);
    expect_register(ADDR_UPDATES, expected_updates, {what, ": UPDATES"});
    expect_register(ADDR_ERRORS, expected_errors, {what, ": ERRORS"});
    expect_register(ADDR_ITERATIONS, expected_iterations, {what, ": ITERATIONS"});
  endtask

  task automatic finish_iteration(input string what);
    wait_last();
    wait_drain();
    wait_done(what);
  endtask

  task automatic clear_flags();
    ahb_write(ADDR_STATUS, FLAGS);
  endtask

  // Counts that a reset may have cut are read once and taken as the new baseline, within their bounds.
  task automatic settle_counts(input string what, input logic [31:0] updates_low, input logic [31:0] errors_low,
                               input logic [31:0] iterations_expected);
    logic [31:0] value;
    ahb_read(ADDR_UPDATES, value);
    if (value < updates_low || value > expected_updates + 32'(updates_taken))
      fail($sformatf("%s: UPDATES reads %0d, outside %0d to %0d", what, value, updates_low,
                     expected_updates + 32'(updates_taken)));
    expected_updates = value;
    ahb_read(ADDR_ERRORS, value);
    if (value < errors_low || value > expected_errors + 32'(errors_taken))
      fail($sformatf("%s: ERRORS reads %0d, outside %0d to %0d", what, value, errors_low,
                     expected_errors + 32'(errors_taken)));
    expected_errors = value;
    ahb_read(ADDR_ITERATIONS, value);
    check32({what, ": ITERATIONS"}, iterations_expected, value);
    expected_iterations = value;
    updates_taken = 0;
    errors_taken = 0;
  endtask

  // RESETS
  real core_reset_edge_ns = 0.0;         // latest change of core_rst_n
  real fabric_reset_edge_ns = 0.0;       // latest change of fabric_rst_n

  task automatic pulse_core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_edge_ns = $realtime;
    core_reset_from = core_cycle + 1;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_reset_edge_ns = $realtime;
    core_reset_from = -1;
  endtask

  task automatic pulse_fabric_reset(input int cycles);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    fabric_reset_edge_ns = $realtime;
    fabric_reset_from = fabric_cycle + 1;
    repeat (cycles) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    fabric_reset_edge_ns = $realtime;
    fabric_reset_from = -1;
  endtask

  task automatic pulse_both_resets();
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      pulse_fabric_reset(FABRIC_RESET_CYCLES);
    join
  endtask

  // A core reset cuts the iteration: the bench forgets the ports' state and the reference interval.
  function automatic void abort_iteration();
    iteration_open = 1'b0;
    model_valid = 1'b0;
    load_enable = 1'b0;
    edge_drop = 1'b1;
    clear_iteration();
  endfunction

  task automatic cut_by_core_reset(input int cycles);
    abort_iteration();
    cutting = 1'b1;
    pulse_core_reset(cycles);
    @(negedge core_clk);
    clear_iteration();
    cutting = 1'b0;
  endtask

  task automatic cut_by_both_resets();
    abort_iteration();
    cutting = 1'b1;
    pulse_both_resets();
    @(negedge core_clk);
    clear_iteration();
    cutting = 1'b0;
  endtask

  // hreadyout during a fabric reset
  always @(negedge fabric_clk) begin
    #(SETTLE_NS);
    if (fabric_reset_from >= 0 && !hreadyout)
      fail("hreadyout low during a fabric reset");
  end

  // irq during a fabric reset
  // irq is sampled just after each rising edge, so the edge before the pin rises is judged too. One failure is
  // reported for each reset.
  string fabric_reset_what = "";         // names the reset in a failure
  longint irq_reset_reported = -1;

  always @(posedge fabric_clk) begin
    #(SETTLE_NS);
    if (fabric_reset_from >= 0 && fabric_cycle >= fabric_reset_from && irq !== 1'b0
        && irq_reset_reported != fabric_reset_from) begin
      irq_reset_reported = fabric_reset_from;
      fail($sformatf("irq %b at fabric edge %0d after fabric_rst_n fell%s", irq, fabric_cycle - fabric_reset_from + 1,
                     (fabric_reset_what == "") ? "" : {" (", fabric_reset_what, ")"}));
    end
  end

  // irq across a cut drain
  logic irq_quiet = 1'b0;                // irq must stay low

  always @(negedge fabric_clk) begin
    #(SETTLE_NS);
    if (irq_quiet && irq)
      fail("irq high after a core reset cut the drain");
  end

  // TESTS
  task automatic bring_up();
    pulse_both_resets();
    fabric_wait(snapshot_wait() + 8);
    checks_on = 1'b1;
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CTRL, 32'd0, "CTRL after reset");
    expect_register(ADDR_UPDATES, 32'd0, "UPDATES after reset");
    expect_register(ADDR_ERRORS, 32'd0, "ERRORS after reset");
    expect_register(ADDR_ITERATIONS, 32'd0, "ITERATIONS after reset");
    expect_register(ADDR_CMD, 32'd0, "CMD reads 0");
    clear_flags();
    expect_register(ADDR_STATUS, 32'd0, "STATUS after reset and clear");
    expected_updates = 0;
    expected_errors = 0;
    expected_iterations = 0;
    updates_taken = 0;
    errors_taken = 0;
  endtask

  // Updates per cycle between the beat at one eighth of the stream and the last full-rate beat.
  function automatic real sustained_rate(output real start_ns, output real end_ns);
    int first;
    int last;
    longint lanes;
    first = edge_take_cycle.size() / 8;
    last = edge_take_cycle.size() - 2;
    lanes = 0;
    for (int i = first + 1; i <= last; i++)
      lanes += edge_take_lanes[i];
    start_ns = edge_take_ns[first];
    end_ns = edge_take_ns[last];
    if (last <= first)
      return 0.0;
    return real'(lanes) / real'(edge_take_cycle[last] - edge_take_cycle[first]);
  endfunction

  task automatic test_spread();
    real rate_random;
    real rate_sweep;
    real start_ns;
    real end_ns;

    // random indices
    // One credit stall costs 0.18% of a 560-cycle window, so the random rate is measured over about 17,500 cycles.
    start_iteration(OP_INT_ADD);
    wait_load();
    for (int k = 0; k < 19999; k++)
      queue_beat(spread_beat(OP_INT_ADD, 0));
    queue_last(spread_beat(OP_INT_ADD, 0));
    wait_last(60000);
    rate_random = sustained_rate(start_ns, end_ns);
    finish_iteration("spread, random indices");

    // vertex-order sweep
    start_iteration(OP_FP32_ADD);
    wait_load();
    for (int k = 0; k < BEATS - 1; k++)
      queue_beat(sweep_beat(k, OP_FP32_ADD));
    queue_last(sweep_beat(BEATS - 1, OP_FP32_ADD));
    wait_last();
    rate_sweep = sustained_rate(start_ns, end_ns);
    finish_iteration("spread, vertex-order sweep");

    $display("FIGURE engine_random_updates_per_cycle %0.4f", rate_random);
    $display("FIGURE engine_sweep_updates_per_cycle %0.4f", rate_sweep);
    $display("FIGURE engine_updates_per_cycle %0.4f", (rate_random < rate_sweep) ? rate_random : rate_sweep);
  endtask

  task automatic test_workload();
    real rate;
    real start_ns;
    real end_ns;
    start_iteration(OP_FP32_ADD);
    wait_load();
    for (int k = 0; k < 1535; k++)
      queue_beat(crowded_beat(5, OP_FP32_ADD));
    queue_last(crowded_beat(5, OP_FP32_ADD));
    wait_last();
    rate = sustained_rate(start_ns, end_ns);
    finish_iteration("workload");
    $display("FIGURE crowded_updates_per_cycle %0.3f", rate);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
  endtask

  task automatic test_ops();
    real rate;
    real start_ns;
    real end_ns;
    for (int op = 0; op < 4; op++) begin
      if (op == OP_FP32_ADD) begin
        fill_fp32_cases();
        start_iteration(2'(op), 20, 1'b1);
      end else begin
        start_iteration(2'(op), 20);
      end
      wait_load();

      // one update of every vertex, with the FP32 case of its slot
      if (op == OP_FP32_ADD)
        for (int k = 0; k < BEATS; k++)
          queue_beat(fp32_case_beat(k));

      queue_hazard_beats(2'(op));

      // Specials go to spread lanes only: a NaN or infinity on a hot vertex would hide the order of its sums.
      for (int k = 0; k < 96; k++)
        queue_beat((k % 3 == 0) ? spread_beat(2'(op), 20) : hot_beat(2'(op), 0));

      // all lanes of one beat, then of back-to-back beats, to one vertex
      for (int k = 0; k < 4; k++) begin
        edge_beat_t beat;
        beat = empty_beat();
        for (int j = 0; j < LANES; j++)
          set_lane(beat, j, 16'd777, random_value(2'(op), 0));
        queue_beat(beat);
      end
      queue_last(hot_beat(2'(op), 0));
      finish_iteration($sformatf("ops, op %0d", op));
    end

    // crowded with random vertices, measured only
    start_iteration(OP_INT_MAX);
    wait_load();
    for (int k = 0; k < 255; k++)
      queue_beat(crowded_random_beat(2, OP_INT_MAX));
    queue_last(crowded_random_beat(2, OP_INT_MAX));
    wait_last();
    rate = sustained_rate(start_ns, end_ns);
    finish_iteration("ops, crowded random");
    $display("FIGURE crowded_random_updates_per_cycle %0.3f", rate);
  endtask

  task automatic test_flush();
    edge_beat_t beat;
    int lane;

    // one lane after a gap
    start_iteration(OP_INT_ADD);
    wait_load();
    for (int k = 0; k < 16; k++)
      queue_beat(spread_beat(OP_INT_ADD, 0));
    beat = empty_beat();
    lane = $urandom % LANES;
    set_lane(beat, lane, 16'(8 * ($urandom % TILE_VERTICES) + 7 - lane), $urandom);
    queue_last(beat, 30);
    finish_iteration("flush, one-lane edge_last beat");

    // eight lanes after a gap, alone in the stream
    start_iteration(OP_FP32_ADD);
    wait_load();
    queue_last(spread_beat(OP_FP32_ADD, 0), 30);
    finish_iteration("flush, eight-lane edge_last beat");

    // eight lanes to one vertex after a gap, so the last writes are serialized by the window
    start_iteration(OP_FP32_ADD);
    wait_load();
    for (int k = 0; k < 8; k++)
      queue_beat(spread_beat(OP_FP32_ADD, 0));
    beat = empty_beat();
    for (int j = 0; j < LANES; j++)
      set_lane(beat, j, 16'd8190, random_float());
    queue_last(beat, 30);
    finish_iteration("flush, eight lanes to one vertex");

    // empty edge_last beat, no updates at all
    start_iteration(OP_INT_MAX);
    wait_load();
    beat.data = '0;
    beat.keep = '0;
    queue_last(beat, 30);
    finish_iteration("flush, empty edge_last beat");
  endtask

  // STATUS is read every fabric cycle through whole iterations that start at different clock phases.
  task automatic test_status();
    longint irq_rise;
    longint lag;
    int clear_id;
    ahb_result_t result;
    irq_enable = 1'b1;
    lag = -1;
    for (int iteration = 0; iteration < 5; iteration++) begin
      fabric_wait(1 + $urandom % 9);
      watch_rank = 0;
      watch_start_done = -1;
      watch_clear_pending = 1'b0;
      watch_samples = 0;
      watch_idle_before_done = 0;
      watch_phase = 1'b1;
      ahb_poll = 1'b1;
      drain_gap_percent = 20 * (iteration % 3);
      start_iteration(2'(iteration % 4));
      wait_load();
      for (int k = 0; k < 24; k++)
        queue_beat(spread_beat(2'(iteration % 4), 0));
      queue_last(spread_beat(2'(iteration % 4), 0), (iteration % 2) * 30);
      wait_last();

      // hold the last drain beat, then aim a W1C of DONE at the cycle where the event is expected
      while (drain_taken < BEATS - 2)
        @(negedge core_clk);
      drain_hold = 1'b1;
      core_wait(20);
      if (drain_taken >= BEATS)
        fail("the drain hold missed the last beat");
      if (irq)
        fail("irq high before the drain ended");
      drain_hold = 1'b0;
      wait_drain();
      if (iteration > 0 && lag >= 0) begin
        watch_clear_pending = 1'b1;
        clear_id = ahb_push(1'b1, ADDR_STATUS, DONE, 3'd2, HTRANS_NONSEQ,
                            drain_done_fabric + lag - 2 + (iteration % 3) - 1);
      end
      irq_rise = -1;
      for (int spent = 0; spent < 3 * snapshot_wait() && irq_rise < 0; spent++) begin
        @(negedge fabric_clk);
        #(SETTLE_NS);
        if (irq)
          irq_rise = fabric_cycle;
      end
      if (iteration > 0 && lag >= 0) begin
        ahb_wait(clear_id, result);
        $display("status: iteration %0d, DONE cleared at fabric cycle %0d, irq first high at %0d", iteration,
                 result.done_cycle, irq_rise);
      end
      if (irq_rise < 0)
        fail("irq never rose after the drain ended, so DONE was lost or never set");
      else if (lag < 0)
        lag = irq_rise - drain_done_fabric;
      fabric_wait(snapshot_wait() + 4);
      ahb_poll = 1'b0;
      watch_phase = 1'b0;
      if (watch_rank != 5)
        fail($sformatf("STATUS.PHASE never returned to IDLE (rank %0d)", watch_rank));
      fabric_wait(2);
      if (watch_clear_pending) begin
        expected_iterations++;
        expected_updates += 32'(updates_taken);
        expected_errors += 32'(errors_taken);
        updates_taken = 0;
        errors_taken = 0;
        check_counts("status");
        clear_flags();
      end else begin
        wait_done("status");
      end
      $display("status: iteration %0d sampled STATUS %0d times, %0d of them IDLE before DONE", iteration,
               watch_samples, watch_idle_before_done);
    end
    drain_gap_percent = 0;

    // irq follows IRQ_EN, and a START clears DONE
    ahb_write(ADDR_CTRL, 32'h0000_0000);
    fabric_wait(3);
    if (irq)
      fail("irq high with IRQ_EN clear");
    irq_enable = 1'b0;
  endtask

  task automatic test_backpressure();
    logic [31:0] value;
    load_gap_percent = 40;
    drain_gap_percent = 50;
    edge_gap_percent = 30;
    load_stray = 1'b1;
    edge_stray = 1'b1;

    // START in LOAD, RUN and DRAIN is ignored and flagged
    start_iteration(OP_INT_ADD, 0);
    while (load_taken < BEATS / 2)
      @(negedge core_clk);
    ahb_write(ADDR_CMD, 32'd1);
    fabric_wait(snapshot_wait() + 8);
    read_status(value);
    if (!value[9])
      fail("CMD_ERR not set by a START in LOAD");
    ahb_write(ADDR_STATUS, CMD_ERR);
    wait_load();
    queue_range_beats();
    for (int k = 0; k < 200; k++)
      queue_beat(mixed_beat(OP_INT_ADD, 15));
    queue_last(mixed_beat(OP_INT_ADD, 15));
    core_wait(40);
    if (last_taken)
      fail("the stream ended before the START in RUN");
    ahb_write(ADDR_CMD, 32'd1);
    fabric_wait(snapshot_wait() + 8);
    read_status(value);
    if (!value[9])
      fail("CMD_ERR not set by a START in RUN");
    ahb_write(ADDR_STATUS, CMD_ERR);
    wait_last();
    while (drain_taken < BEATS / 2)
      @(negedge core_clk);
    ahb_write(ADDR_CMD, 32'd1);
    fabric_wait(snapshot_wait() + 8);
    read_status(value);
    if (!value[9])
      fail("CMD_ERR not set by a START in DRAIN");
    wait_drain();
    wait_done("backpressure");
    read_status(value);
    if (!value[10])
      fail("INDEX_ERR not set by dropped lanes");
    if (expected_errors == 0)
      fail("the stream dropped no lane");
    clear_flags();

    // stray beats held through a whole iteration
    start_iteration(OP_FP32_ADD, 10);
    wait_load();
    for (int k = 0; k < 100; k++)
      queue_beat(mixed_beat(OP_FP32_ADD, 5));
    queue_last(mixed_beat(OP_FP32_ADD, 5));
    finish_iteration("backpressure, stray beats");
    load_gap_percent = 0;
    drain_gap_percent = 0;
    edge_gap_percent = 0;
    load_stray = 1'b0;
    edge_stray = 1'b0;
  endtask

  task automatic short_iteration(input logic [1:0] op, input string what, input int beats = 8);
    start_iteration(op);
    wait_load();
    for (int k = 0; k < beats; k++)
      queue_beat(spread_beat(op, 0));
    queue_last(spread_beat(op, 0));
    finish_iteration(what);
  endtask

  // No START is decoded that nobody wrote, so the ports stay shut to beats on offer.
  task automatic watch_quiet(input int cycles, input string what);
    logic [31:0] value;
    iteration_open = 1'b0;
    load_stray = 1'b1;
    edge_stray = 1'b1;
    core_wait(cycles);
    load_stray = 1'b0;
    edge_stray = 1'b0;
    read_status(value);
    if (value[2:0] != PHASE_IDLE)
      fail($sformatf("%s: PHASE reads %0d with no START written", what, value[2:0]));
    if (value[9])
      fail($sformatf("%s: CMD_ERR set with no START written", what));
  endtask

  // Ready is offered at one falling edge per step, so the drain stops with the last beat waiting at the port.
  task automatic hold_last_drain_beat();
    int spent;
    while (drain_taken < BEATS - 8)
      @(negedge core_clk);
    @(posedge core_clk);
    drain_hold = 1'b1;
    core_wait(3);
    spent = 0;
    while (drain_taken < BEATS - 1 && spent < 64) begin
      @(posedge core_clk);
      drain_hold = 1'b0;
      @(posedge core_clk);
      drain_hold = 1'b1;
      core_wait(2);
      spent++;
    end
    core_wait(8);
    #(SETTLE_NS);
    if (drain_taken != BEATS - 1 || !vtx_out_valid)
      fail($sformatf("the last drain beat is not waiting at the port (%0d beats taken, vtx_out_valid %b)", drain_taken,
                     vtx_out_valid));
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    logic [31:0] updates_low;
    longint seen_edge;
    int start_id;
    ahb_result_t result;

    short_iteration(OP_INT_ADD, "reset_core, first iteration");

    // alone in IDLE after one iteration, with CORE_RESET read as soon as the fabric must have seen the reset
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      begin
        @(negedge core_rst_n);
        #(SETTLE_NS);
        seen_edge = fabric_edge_after(core_reset_edge_ns + core_reset_seen_ns()) - 1;
        read_status_after(seen_edge, value, "core reset in IDLE");
        if (!value[11])
          fail($sformatf("CORE_RESET clear at the fabric edge %0.3f ns after core_rst_n fell",
                         fabric_edge_time(seen_edge) - core_reset_edge_ns));
      end
    join
    fabric_wait(20);
    read_status(value);
    check32("STATUS 20 fabric cycles after a core reset in IDLE", DONE | CORE_RESET, value);
    check_counts("core reset in IDLE");
    watch_quiet(200, "core reset in IDLE");
    clear_flags();

    // START in the first fabric cycle after the reset ends, with both data ports offering through the reset
    fill_model(OP_INT_MIN, 0);
    clear_iteration();
    iteration_op = OP_INT_MIN;
    model_valid = 1'b1;
    ahb_write(ADDR_CTRL, {30'd0, OP_INT_MIN});
    queue_beat(spread_beat(OP_INT_MIN, 0));
    iteration_open = 1'b1;
    load_enable = 1'b1;
    pulse_core_reset(CORE_RESET_CYCLES);
    start_id = ahb_push(1'b1, ADDR_CMD, 32'd1);
    ahb_wait(start_id, result);
    if (result.error)
      fail("START after a core reset got an ERROR response");

    // The CMD write waits while the fabric sees the core reset, so it completes once the fabric has seen the end.
    if (fabric_edge_time(result.done_cycle) > core_reset_edge_ns + core_reset_seen_ns() + 0.001)
      fail($sformatf("START right after a core reset completed %0.3f ns after core_rst_n rose, over %0.3f ns",
                     fabric_edge_time(result.done_cycle) - core_reset_edge_ns, core_reset_seen_ns()));
    $display("reset_core: START right after a core reset waited %0d fabric cycles", result.waits);
    wait_load();
    for (int k = 0; k < 16; k++)
      queue_beat(spread_beat(OP_INT_MIN, 0));
    queue_last(spread_beat(OP_INT_MIN, 0));
    finish_iteration("START right after a core reset");
    clear_flags();

    // alone in RUN, in mid-traffic
    start_iteration(OP_INT_ADD);
    wait_load();
    for (int k = 0; k < 400; k++)
      queue_beat(spread_beat(OP_INT_ADD, 0));
    core_wait(100 + $urandom % 50);
    updates_low = expected_updates;
    cut_by_core_reset(CORE_RESET_CYCLES);
    fabric_wait(20);
    read_status(value);
    check32("STATUS 20 fabric cycles after a core reset in RUN", CORE_RESET, value);
    settle_counts("core reset in RUN", updates_low, expected_errors, expected_iterations);
    watch_quiet(200, "core reset in RUN");
    clear_flags();

    // alone in LOAD
    start_iteration(OP_INT_MAX);
    core_wait(300);
    cut_by_core_reset(CORE_RESET_CYCLES);
    fabric_wait(20);
    read_status(value);
    check32("STATUS 20 fabric cycles after a core reset in LOAD", CORE_RESET, value);
    clear_flags();

    // alone in DRAIN, long after every increment has crossed
    start_iteration(OP_INT_MAX);
    wait_load();
    for (int k = 0; k < 8; k++)
      queue_beat(spread_beat(OP_INT_MAX, 0));
    queue_last(spread_beat(OP_INT_MAX, 0));
    wait_last();
    while (drain_taken < 100)
      @(negedge core_clk);
    updates_low = expected_updates + 32'(updates_taken);
    cut_by_core_reset(CORE_RESET_CYCLES);
    fabric_wait(20);
    settle_counts("core reset in DRAIN", updates_low, expected_errors, expected_iterations);
    read_status(value);
    check32("STATUS 20 fabric cycles after a core reset in DRAIN", CORE_RESET, value);
    clear_flags();

    // alone in DRAIN, with the last beat held at the port through the whole reset
    irq_enable = 1'b1;
    start_iteration(OP_INT_ADD);
    wait_load();
    for (int k = 0; k < 8; k++)
      queue_beat(spread_beat(OP_INT_ADD, 0));
    queue_last(spread_beat(OP_INT_ADD, 0));
    wait_last();
    hold_last_drain_beat();
    fabric_wait(snapshot_wait() + 4);
    read_status(value);
    check32("STATUS with the last drain beat waiting", 32'(PHASE_DRAIN), value);
    if (irq)
      fail("irq high with the last drain beat waiting");
    updates_low = expected_updates + 32'(updates_taken);
    irq_quiet = 1'b1;
    cut_by_core_reset(CORE_RESET_CYCLES);
    fabric_wait(20);
    irq_quiet = 1'b0;
    drain_hold = 1'b0;
    read_status(value);
    check32("STATUS 20 fabric cycles after a core reset on the last drain beat", CORE_RESET, value);
    settle_counts("core reset on the last drain beat", updates_low, expected_errors, expected_iterations);
    clear_flags();

    // the next iteration ends with DONE and irq
    short_iteration(OP_FP32_ADD, "reset_core, last iteration", 32);
    fabric_wait(2);
    if (!irq)
      fail("irq low after the iteration that followed the cut drain");
    irq_enable = 1'b0;
    ahb_write(ADDR_CTRL, 32'd0);
    clear_flags();
  endtask

  task automatic test_reset_fabric();
    logic [31:0] value;
    longint taken_at_assert;
    longint taken_at_release;
    longint base;
    int write_id;
    ahb_result_t result;

    irq_enable = 1'b1;
    short_iteration(OP_INT_ADD, "reset_fabric, first iteration");
    fabric_wait(2);
    if (!irq)
      fail("irq low with DONE and IRQ_EN set");

    // alone in IDLE after one iteration
    pulse_fabric_reset(FABRIC_RESET_CYCLES);
    fabric_wait(20);
    read_status(value);
    check32("STATUS 20 fabric cycles after a fabric reset in IDLE", 32'd0, value);
    expected_updates = 0;
    expected_errors = 0;
    expected_iterations = 0;
    check_counts("fabric reset in IDLE");
    expect_register(ADDR_CTRL, 32'd0, "CTRL after a fabric reset");
    if (irq)
      fail("irq high after a fabric reset");
    watch_quiet(200, "fabric reset in IDLE");
    irq_enable = 1'b0;

    // alone in RUN, in mid-traffic: the iteration goes on
    start_iteration(OP_FP32_ADD);
    wait_load();
    for (int k = 0; k < 500; k++)
      queue_beat(spread_beat(OP_FP32_ADD, 0));
    queue_last(spread_beat(OP_FP32_ADD, 0));
    core_wait(100 + $urandom % 40);
    taken_at_assert = updates_taken;
    pulse_fabric_reset(FABRIC_RESET_CYCLES);
    core_wait(4 * (snapshot_wait() + 4));
    taken_at_release = updates_taken;
    if (last_taken)
      fail("the stream ended before the fabric reset was over");
    finish_after_fabric_reset(taken_at_assert, taken_at_release);

    // a write caught at the assertion, or just after it, ends OKAY at once and is discarded
    for (int offset = 0; offset < 3; offset++) begin
      ahb_write(ADDR_CTRL, 32'h0000_0001);
      @(negedge fabric_clk);
      base = fabric_cycle;
      write_id = ahb_push(1'b1, ADDR_CTRL, 32'h0000_0102, 3'd2, HTRANS_NONSEQ, base + 1 + offset);
      pulse_fabric_reset(FABRIC_RESET_CYCLES + 4);
      ahb_wait(write_id, result);
      if (result.error || result.waits != 0)
        fail($sformatf("write %0d cycles into a fabric reset: ERROR %0d after %0d wait states", offset, result.error,
                       result.waits));
      expected_updates = 0;
      expected_errors = 0;
      expected_iterations = 0;
      fabric_wait(4);
      expect_register(ADDR_CTRL, 32'd0, $sformatf("CTRL after a write %0d cycles into a fabric reset", offset));
    end

    irq_enable = 1'b1;
    short_iteration(OP_INT_MIN, "reset_fabric, last iteration");
    irq_enable = 1'b0;
    fabric_wait(2);
    if (!irq)
      fail("irq low after the last iteration with IRQ_EN set");
    write_expect_irq(ADDR_STATUS, DONE, 1'b0, "DONE cleared");
  endtask

  task automatic finish_after_fabric_reset(input longint taken_at_assert, input longint taken_at_release);
    logic [31:0] value;
    wait_last();
    wait_drain();
    wait_phase(PHASE_IDLE, 4 * snapshot_wait(), "after a fabric reset in RUN");
    read_status(value);
    if (!value[8])
      fail("DONE not set for the iteration that ran through a fabric reset");
    ahb_read(ADDR_UPDATES, value);
    if (value > updates_taken - taken_at_assert || value < updates_taken - taken_at_release)
      fail($sformatf("UPDATES after a fabric reset in RUN reads %0d, outside %0d to %0d", value,
                     updates_taken - taken_at_release, updates_taken - taken_at_assert));
    expected_updates = value;
    expect_register(ADDR_ERRORS, 32'd0, "ERRORS after a fabric reset in RUN");
    expected_errors = 0;
    expect_register(ADDR_ITERATIONS, 32'd1, "ITERATIONS after a fabric reset in RUN");
    expected_iterations = 1;
    updates_taken = 0;
    errors_taken = 0;
    clear_flags();
  endtask

  // A reset lands in each cycle of a START crossing and of an event crossing.
  task automatic test_reset_cross();
    // both at their minimum lengths in mid-traffic
    start_iteration(OP_INT_ADD);
    wait_load();
    for (int k = 0; k < 400; k++)
      queue_beat(spread_beat(OP_INT_ADD, 0));
    core_wait(120);
    cut_by_both_resets();
    fabric_wait(20);
    expected_updates = 0;
    expected_errors = 0;
    expected_iterations = 0;
    check_counts("both resets in RUN");
    expect_register(ADDR_CTRL, 32'd0, "CTRL after both resets");
    clear_flags();
    watch_quiet(200, "both resets in RUN");

    for (int offset = 0; offset < 14; offset++) begin
      cross_trial("core", 1'b0, offset);
      cross_trial("fabric", 1'b0, offset);
      cross_trial("both", 1'b0, offset);
      cross_trial("core", 1'b1, offset);
      cross_trial("fabric", 1'b1, offset);
      cross_trial("both", 1'b1, offset);
    end
    short_iteration(OP_FP32_ADD, "reset_cross, last iteration", 32);
  endtask

  // A START crossing, or a CMD_ERR event from a second START in LOAD, with a reset at one offset after it.
  task automatic cross_trial(input string which, input logic event_crossing, input int offset);
    logic [31:0] value;
    longint seen_edge;
    int start_id;
    ahb_result_t result;
    string what;
    what = $sformatf("%s reset %0d cycles after a %s", which, offset, event_crossing ? "START in LOAD" : "START");
    clear_iteration();
    model_valid = 1'b0;
    iteration_open = 1'b1;
    ahb_write(ADDR_CMD, 32'd1);
    if (event_crossing) begin
      wait_phase(PHASE_LOAD, 2 * snapshot_wait(), what);
      ahb_write(ADDR_CMD, 32'd1);
    end
    if (which == "fabric") begin
      fabric_wait(offset);
      pulse_fabric_reset(FABRIC_RESET_CYCLES);

      // PHASE shows LOAD again from the first snapshot after the reset
      if (event_crossing) begin
        seen_edge = fabric_edge_after(fabric_reset_edge_ns + fabric_reset_phase_ns()) - 1;
        read_status_after(seen_edge, value, what);
        if (value[2:0] != PHASE_LOAD)
          fail($sformatf("%s: PHASE reads %0d, not LOAD, at the fabric edge %0.3f ns after fabric_rst_n rose", what,
                         value[2:0], fabric_edge_time(seen_edge) - fabric_reset_edge_ns));
      end
    end else if (which == "core") begin
      // the snapshot takes about nine fabric cycles, so an event crossing is swept in steps of about one fabric cycle
      core_wait(event_crossing ? 2 * offset : offset);
      cut_by_core_reset(CORE_RESET_CYCLES);
    end else begin
      fabric_wait(offset);
      cut_by_both_resets();
    end
    fabric_wait(20);
    read_status(value);
    if (which == "fabric") begin
      if (event_crossing && value[2:0] != PHASE_LOAD)
        fail($sformatf("%s: PHASE reads %0d, not LOAD", what, value[2:0]));
      if (!event_crossing && value[2:0] != PHASE_IDLE && value[2:0] != PHASE_LOAD)
        fail($sformatf("%s: PHASE reads %0d", what, value[2:0]));
      if (value[11])
        fail($sformatf("%s: CORE_RESET set", what));
    end else begin
      if (value[2:0] != PHASE_IDLE)
        fail($sformatf("%s: PHASE reads %0d, not IDLE", what, value[2:0]));
      if (which == "core" && !value[11])
        fail($sformatf("%s: CORE_RESET not set", what));
    end
    // the CMD_ERR of the second START may have crossed before the reset, so only a later one counts
    clear_flags();
    if (value[2:0] == PHASE_IDLE)
      watch_quiet(40, what);
    else
      cut_by_core_reset(CORE_RESET_CYCLES);

    // the crossings still work: START is taken, and a START in LOAD flags CMD_ERR
    fabric_wait(20);
    clear_flags();
    iteration_open = 1'b1;
    ahb_write(ADDR_CMD, 32'd1);
    wait_phase(PHASE_LOAD, 2 * snapshot_wait(), {what, ", next START"});
    ahb_write(ADDR_CMD, 32'd1);
    fabric_wait(snapshot_wait() + 8);
    read_status(value);
    if (!value[9])
      fail($sformatf("%s: a later START in LOAD did not set CMD_ERR", what));
    cut_by_core_reset(CORE_RESET_CYCLES);
    fabric_wait(20);
    clear_flags();
    settle_counts(what, 32'd0, 32'd0, (which == "core") ? expected_iterations : 32'd0);
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] written;
    int id;
    int ids[$];
    longint base;
    ahb_result_t result;
    int ambiguous;

    // a CTRL write in each of the first four cycles after a fabric reset ends
    for (int delay = 0; delay < 4; delay++) begin
      written = {23'd0, 1'($urandom), 6'd0, 2'($urandom)} | 32'h0000_0001;
      @(negedge fabric_clk);
      base = fabric_cycle;
      id = ahb_push(1'b1, ADDR_CTRL, written | 32'hFFFF_FEFC, 3'd2, HTRANS_NONSEQ,
                    base + 1 + FABRIC_RESET_CYCLES + delay);
      pulse_fabric_reset(FABRIC_RESET_CYCLES);
      ahb_wait(id, result);
      if (result.error)
        fail($sformatf("CTRL write %0d cycles after a fabric reset got an ERROR response", delay));
      expect_register(ADDR_CTRL, written, $sformatf("CTRL written %0d cycles after a fabric reset", delay));
    end
    expect_register(ADDR_ID, ID_VALUE, "ID");

    // ERROR responses with no effect
    ahb_write(ADDR_CTRL, 32'h0000_0102);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ids.push_back(ahb_push(1'b1, ADDR_CTRL, 32'h0000_0001, 3'(size)));
      ids.push_back(ahb_push(1'b0, ADDR_STATUS, 32'd0, 3'(size)));
      ids.push_back(ahb_push(1'b1, ADDR_CMD, 32'h0000_0001, 3'(size)));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ids.push_back(ahb_push(1'b1, ADDR_CTRL + 12'(offset), 32'h0000_0001));
      ids.push_back(ahb_push(1'b1, ADDR_CMD + 12'(offset), 32'h0000_0001));
      ids.push_back(ahb_push(1'b0, ADDR_UPDATES + 12'(offset), 32'd0));
    end
    ids.push_back(ahb_push(1'b1, 12'h01C, 32'h0000_0001));
    ids.push_back(ahb_push(1'b0, 12'h020, 32'd0));
    ids.push_back(ahb_push(1'b1, 12'h104, 32'h0000_0001));
    ids.push_back(ahb_push(1'b0, 12'hFFC, 32'd0));
    ids.push_back(ahb_push(1'b1, 12'h808, 32'h0000_0001));
    foreach (ids[i]) begin
      ahb_wait(ids[i], result);
      if (!result.error)
        fail($sformatf("transfer %0d of the ERROR set completed OKAY", i));
      else if (!result.error_shape)
        fail($sformatf("transfer %0d of the ERROR set: not a two-cycle response (%0d waits)", i, result.waits));
    end
    ids.delete();
    expect_register(ADDR_CTRL, 32'h0000_0102, "CTRL after rejected writes");
    read_status(value);
    if (value[2:0] != PHASE_IDLE)
      fail("a rejected CMD write started an iteration");

    // IDLE and BUSY transfers, and writes to read-only registers
    ids.push_back(ahb_push(1'b1, ADDR_CTRL, 32'h0000_0003, 3'd2, HTRANS_IDLE));
    ids.push_back(ahb_push(1'b1, ADDR_CMD, 32'h0000_0001, 3'd2, HTRANS_BUSY));
    ids.push_back(ahb_push(1'b1, ADDR_CTRL, 32'h0000_0001, 3'd2, HTRANS_BUSY));
    foreach (ids[i]) begin
      ahb_wait(ids[i], result);
      if (result.error || result.waits != 0)
        fail("an IDLE or BUSY transfer did not get a zero-wait OKAY");
    end
    ids.delete();
    expect_register(ADDR_CTRL, 32'h0000_0102, "CTRL after IDLE and BUSY transfers");
    ahb_write(ADDR_ID, 32'h0);
    ahb_write(ADDR_UPDATES, 32'hFFFF_FFFF);
    ahb_write(ADDR_ERRORS, 32'hFFFF_FFFF);
    ahb_write(ADDR_ITERATIONS, 32'hFFFF_FFFF);
    ahb_write(ADDR_STATUS, 32'h0000_0004);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_STATUS, 32'd0, "STATUS after a write to PHASE");
    check_counts("after writes to the counts");
    expect_register(ADDR_CMD, 32'd0, "CMD reads 0");
    read_status(value);
    if (value[2:0] != PHASE_IDLE)
      fail("an IDLE or BUSY CMD transfer started an iteration");
    ahb_write(ADDR_CTRL, 32'd0);

    // DONE and irq
    irq_enable = 1'b1;
    short_iteration(OP_INT_ADD, "ahb, first iteration");
    fabric_wait(2);
    if (!irq)
      fail("irq low with DONE and IRQ_EN set");
    write_expect_irq(ADDR_CTRL, 32'd0, 1'b0, "IRQ_EN cleared with DONE set");
    write_expect_irq(ADDR_CTRL, 32'h0000_0100, 1'b1, "IRQ_EN set again with DONE set");

    // DONE cleared by START, seen by the read right behind it
    fill_model(OP_INT_ADD, 0);
    clear_iteration();
    iteration_op = OP_INT_ADD;
    model_valid = 1'b1;
    iteration_open = 1'b1;
    id = ahb_push(1'b1, ADDR_CMD, 32'd1);
    ids.push_back(ahb_push(1'b0, ADDR_STATUS, 32'd0));
    ahb_wait(id, result);
    ahb_wait(ids[0], result);
    ids.delete();
    if (result.rdata[8])
      fail("DONE still set in the read right after a START");
    fabric_wait(2);
    if (irq)
      fail("irq high after START cleared DONE");
    load_enable = 1'b1;
    wait_load();
    queue_last(spread_beat(OP_INT_ADD, 0));

    // back-to-back STARTs outside IDLE: the second waits for the acknowledge, and both are flagged
    id = ahb_push(1'b1, ADDR_CMD, 32'd1);
    ids.push_back(ahb_push(1'b1, ADDR_CMD, 32'd1));
    ahb_wait(id, result);
    ahb_wait(ids[0], result);
    ids.delete();
    $display("ahb: the second of two back-to-back STARTs waited %0d fabric cycles", result.waits);
    finish_iteration("ahb, second iteration");
    fabric_wait(snapshot_wait() + 4);
    read_status(value);
    if (!value[9])
      fail("CMD_ERR not set by two STARTs outside IDLE");
    irq_enable = 1'b0;
    ahb_write(ADDR_CTRL, 32'd0);
    clear_flags();

    // W1C of CMD_ERR around its event, at a sweep of offsets
    ambiguous = 0;
    for (int offset = 0; offset < 16; offset++)
      w1c_trial(offset, ambiguous);
    $display("ahb: %0d of 16 CMD_ERR clears met the event within the cycles that reads cannot resolve", ambiguous);
    short_iteration(OP_INT_MAX, "ahb, last iteration");
  endtask

  // A run of back-to-back STATUS reads with one W1C of CMD_ERR inside it, during LOAD.
  task automatic w1c_trial(input int offset, inout int ambiguous);
    int ids[$];
    int clear_at;
    logic seen_before;
    logic [31:0] value;
    ahb_result_t result;
    clear_iteration();
    model_valid = 1'b0;
    iteration_open = 1'b1;
    ahb_write(ADDR_CMD, 32'd1);
    wait_phase(PHASE_LOAD, 2 * snapshot_wait(), "W1C trial START");
    clear_at = 1 + offset;
    ids.push_back(ahb_push(1'b1, ADDR_CMD, 32'd1));
    for (int i = 1; i < 26; i++)
      ids.push_back(ahb_push(i == clear_at, ADDR_STATUS, CMD_ERR));
    seen_before = 1'b0;
    foreach (ids[i]) begin
      ahb_wait(ids[i], result);
      if (i >= 1 && i < clear_at && result.rdata[9])
        seen_before = 1'b1;
    end
    fabric_wait(snapshot_wait() + 4);
    read_status(value);
    if (seen_before && value[9])
      fail($sformatf("W1C trial %0d: CMD_ERR read 1, was cleared, and is set again with no new event", offset));
    if (!seen_before && !value[9])
      ambiguous++;
    cut_by_core_reset(CORE_RESET_CYCLES);
    fabric_wait(20);
    clear_flags();
  endtask

  // START and a CTRL write right behind it, with the START completing at 20 phases of the core clock
  task automatic test_start_op();
    edge_beat_t beat;
    logic [1:0] op;
    logic [1:0] other_op;
    int ids[$];
    int bin;
    real complete_ns;
    ahb_result_t result;
    for (int trial = 0; trial < 20; trial++) begin
      op = 2'($urandom);
      other_op = op ^ 2'(1 + $urandom % 3);
      fill_model(op, 10);
      clear_iteration();
      iteration_op = op;
      model_valid = 1'b1;
      iteration_open = 1'b1;

      // operands for vertices 0 to 7 that the two ops map to different values
      beat = empty_beat();
      for (int j = 0; j < LANES; j++) begin
        logic [31:0] operand;
        do begin
          model[j] = random_value(op, 10);
          operand = random_value(op, 10);
        end while (ref_apply(op, model[j], operand) == ref_apply(other_op, model[j], operand));
        set_lane(beat, j, 16'(j), operand);
      end

      // issued at the next falling edge, the CTRL write completes 1.5 periods later and the START one after it
      do begin
        @(negedge fabric_clk);
        complete_ns = $realtime + 3.5 * fabric_period;
        bin = int'($floor((complete_ns - $floor(complete_ns / core_period) * core_period) / core_period * 20.0));
      end while (bin != trial);
      ids.push_back(ahb_push(1'b1, ADDR_CTRL, {30'd0, op}, 3'd2, HTRANS_NONSEQ, fabric_cycle + 1));
      ids.push_back(ahb_push(1'b1, ADDR_CMD, 32'd1));
      ids.push_back(ahb_push(1'b1, ADDR_CTRL, {30'd0, other_op}));
      foreach (ids[i]) begin
        ahb_wait(ids[i], result);
        if (result.error)
          fail("START or CTRL write got an ERROR response");
      end
      ids.delete();
      load_enable = 1'b1;
      wait_load();
      queue_last(beat);
      wait_last();
      while (drain_taken < 1)
        @(negedge core_clk);
      cut_by_core_reset(CORE_RESET_CYCLES);
      fabric_wait(20);
      clear_flags();
      settle_counts($sformatf("START phase trial %0d", trial), expected_updates + 32'(updates_taken), expected_errors,
                    expected_iterations);
    end
  endtask

  // START in each of the first 12 fabric cycles after the last drain beat, with STATUS read in every free cycle
  task automatic test_done_start();
    irq_enable = 1'b1;
    ahb_poll = 1'b1;
    for (int offset = 0; offset < 12; offset++)
      done_start_trial(offset);
    ahb_poll = 1'b0;
    irq_enable = 1'b0;
    ahb_write(ADDR_CTRL, 32'd0);
    clear_flags();
  endtask

  // The START completes at fabric edge offset + 1 after the core edge that takes the last drain beat.
  task automatic done_start_trial(input int offset);
    logic [1:0] op;
    real last_ns;
    longint first_edge;
    int start_id;
    int spent;
    ahb_result_t result;
    string what;
    what = $sformatf("done_start, offset %0d", offset);

    // iteration before, drained with vtx_out_ready high
    start_iteration(2'(offset % 4));
    wait_load();
    for (int k = 0; k < 4; k++)
      queue_beat(spread_beat(2'(offset % 4), 0));
    queue_last(spread_beat(2'(offset % 4), 0));
    wait_last();
    op = 2'((offset + 1) % 4);
    ahb_write(ADDR_CTRL, {23'd0, 1'b1, 6'd0, op});

    // aim the START from the drain's remaining beats, one a core cycle
    spent = 0;
    while (drain_taken < BEATS - 32 && spent < 20000) begin
      @(negedge core_clk);
      #(SETTLE_NS);
      spent++;
    end
    if (drain_taken != BEATS - 32)
      fail($sformatf("%s: %0d drain beats taken where the START is aimed", what, drain_taken));
    last_ns = $realtime - SETTLE_NS - core_period / 2.0 + real'(BEATS - drain_taken) * core_period;
    first_edge = fabric_edge_after(last_ns);
    watch_start_done = -1;
    done_follow_new = 1'b0;
    done_seen_at = -1;
    irq_seen_at = -1;
    done_follow_what = what;
    done_follow = 1'b1;
    start_id = ahb_push(1'b1, ADDR_CMD, 32'd1, 3'd2, HTRANS_NONSEQ, first_edge + offset - 2);

    spent = 0;
    while (drain_taken < BEATS && spent < 100) begin
      @(negedge core_clk);
      #(SETTLE_NS);
      spent++;
    end
    last_ns = $realtime - SETTLE_NS - core_period / 2.0;
    if (drain_taken < BEATS)
      fail($sformatf("%s: the drain stalled after %0d beats", what, drain_taken));

    // the bench now follows the new iteration
    clear_iteration();
    fill_model(op, 0);
    iteration_op = op;
    model_valid = 1'b1;
    iteration_open = 1'b1;
    done_follow_new = 1'b1;
    ahb_wait(start_id, result);
    start_done = 1'b1;
    if (result.error || result.waits != 0)
      fail($sformatf("%s: START write got ERROR %0d after %0d wait states", what, result.error, result.waits));
    if (result.done_cycle != fabric_edge_after(last_ns) + offset)
      fail($sformatf("%s: the START completed at fabric edge %0d after the last drain beat, not %0d", what,
                     result.done_cycle - fabric_edge_after(last_ns) + 1, offset + 1));
    load_enable = 1'b1;
    wait_load();
    for (int k = 0; k < 4; k++)
      queue_beat(spread_beat(op, 0));
    queue_last(spread_beat(op, 0));
    wait_last();
    wait_drain();

    // DONE follows the new iteration's end, and irq follows DONE by one fabric cycle, since STATUS is read every cycle
    fabric_wait(snapshot_wait() + 4);
    if (done_seen_at < 0 || done_seen_at > snapshot_deadline(drain_done_ns) + 1)
      fail($sformatf("%s: no DONE read within %0.3f ns of the new iteration's last drain beat", what,
                     snapshot_lag_ns()));
    else if (irq_seen_at != done_seen_at + 1)
      fail($sformatf("%s: irq rose %0d fabric cycles after DONE was first read, not 1", what,
                     irq_seen_at - done_seen_at));
    done_follow = 1'b0;
    done_follow_new = 1'b0;
    $display("done_start: offset %0d, START completed %0.2f ns after the last drain beat; DONE read %0d and irq high %0d fabric cycles after the next drain",
             offset, real'(result.done_cycle - fabric_cycle) * fabric_period + fabric_edge_ns - last_ns,
             done_seen_at - drain_done_fabric, irq_seen_at - drain_done_fabric);
    expected_iterations++;
    wait_done(what);
  endtask

  // HREADYOUT IN FABRIC RESET
  logic hready_strict = 1'b0;            // from time 0, hreadyout high and hresp low at every edge that sees fabric_rst_n low
  logic fabric_powered_up = 1'b0;
  string cut_what = "";

  always @(posedge fabric_rst_n)
    fabric_powered_up = 1'b1;

  always @(posedge fabric_clk) begin
    string when;
    if (hready_strict && !fabric_rst_n) begin
      when = {" (", cut_what, ")"};
      if (!fabric_powered_up)
        when = " at power-up";
      if (hreadyout !== 1'b1)
        fail({"hreadyout low at a fabric edge with fabric_rst_n low", when});
      if (hresp !== 1'b0)
        fail({"hresp high at a fabric edge with fabric_rst_n low", when});
    end
  end

  typedef enum {
    CUT_READ,
    CUT_WRITE,
    CUT_START,
    CUT_ERROR_FIRST,
    CUT_ERROR_SECOND,
    CUT_HELD_START
  } cut_kind_e;

  function automatic string cut_name(cut_kind_e kind);
    case (kind)
      CUT_READ: return "read of CTRL";
      CUT_WRITE: return "write of CTRL";
      CUT_START: return "START";
      CUT_ERROR_FIRST: return "size-0 read in its first ERROR cycle";
      CUT_ERROR_SECOND: return "size-0 read in its second ERROR cycle";
      default: return "START held by a core reset";
    endcase
  endfunction

  task automatic test_reset_hready();
    real into_ns[3] = '{0.2, 0.7, 1.2};
    for (int i = 0; i < 3; i++) begin
      reset_cut_trial(CUT_READ, into_ns[i], 0);
      reset_cut_trial(CUT_WRITE, into_ns[i], 0);
      reset_cut_trial(CUT_START, into_ns[i], 0);
      reset_cut_trial(CUT_ERROR_FIRST, into_ns[i], 0);
      reset_cut_trial(CUT_ERROR_SECOND, into_ns[i], 0);
      reset_cut_trial(CUT_HELD_START, into_ns[i], 2 + 3 * i);
    end
    short_iteration(OP_INT_ADD, "reset_hready, last iteration");
    clear_flags();
  endtask

  // fabric_rst_n falls a set time into the data phase of one transfer, which then must complete OKAY and do nothing.
  task automatic reset_cut_trial(input cut_kind_e kind, input real into_ns, input int waits);
    logic [31:0] value;
    logic write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    longint issue;
    int id;
    ahb_result_t result;
    string what;
    what = $sformatf("%s, cut %0.1f ns into the cycle", cut_name(kind), into_ns);
    if (kind == CUT_HELD_START)
      what = $sformatf("%s, cut %0.1f ns into wait state %0d", cut_name(kind), into_ns, waits + 1);
    cut_what = what;

    write = kind inside {CUT_WRITE, CUT_START, CUT_HELD_START};
    addr = (kind inside {CUT_START, CUT_HELD_START}) ? ADDR_CMD : ADDR_CTRL;
    wdata = (kind == CUT_WRITE) ? 32'h0000_0103 : 32'd1;
    size = (kind inside {CUT_ERROR_FIRST, CUT_ERROR_SECOND}) ? 3'd0 : 3'd2;
    clear_iteration();
    model_valid = 1'b0;
    ahb_write(ADDR_CTRL, 32'h0000_0002);

    // a core reset long enough to hold the CMD write
    if (kind == CUT_HELD_START) begin
      fork
        pulse_core_reset(400);
      join_none
      fabric_wait(40);
    end

    @(negedge fabric_clk);
    issue = fabric_cycle + 1;
    id = ahb_push(write, addr, wdata, size, HTRANS_NONSEQ, issue);
    while (fabric_cycle < issue)
      @(negedge fabric_clk);
    @(posedge fabric_clk);
    if (!(hsel && htrans == HTRANS_NONSEQ && haddr == addr && hwrite == write && hsize == size))
      fail($sformatf("%s: the transfer was not on the bus", what));

    // wait states ahead of the cut
    repeat ((kind == CUT_ERROR_SECOND) ? 1 : waits) begin
      #(SETTLE_NS);
      if (hreadyout)
        fail($sformatf("%s: no wait state where one was expected", what));
      @(posedge fabric_clk);
    end

    #(into_ns);
    fabric_rst_n = 1'b0;
    fabric_reset_from = fabric_cycle + 1;
    repeat (FABRIC_RESET_CYCLES + 2)
      @(posedge fabric_clk);
    #(0.4);
    fabric_rst_n = 1'b1;
    fabric_reset_from = -1;

    ahb_wait(id, result);
    if (result.error)
      fail($sformatf("%s: ERROR response", what));
    if (kind == CUT_HELD_START)
      wait (core_rst_n);
    fabric_wait(8);

    // no effect
    expected_updates = 0;
    expected_errors = 0;
    expected_iterations = 0;
    expect_register(ADDR_CTRL, 32'd0, {what, ": CTRL"});
    check_counts(what);
    clear_flags();
    watch_quiet(200, what);
    read_status(value);
    if (value[2:0] != PHASE_IDLE)
      cut_by_core_reset(CORE_RESET_CYCLES);
    clear_flags();
  endtask

  // IRQ IN FABRIC RESET
  // fabric_rst_n falls now and is held low for exactly the minimum length. The trace holds irq after each fabric edge
  // of the reset, which the monitor above judges.
  task automatic hold_fabric_reset(input string what, output string trace);
    real release_ns;
    release_ns = $realtime + real'(FABRIC_RESET_CYCLES) * fabric_period;
    fabric_rst_n = 1'b0;
    fabric_reset_edge_ns = $realtime;
    fabric_reset_from = fabric_cycle + 1;
    fabric_reset_what = what;
    trace = "";
    repeat (FABRIC_RESET_CYCLES) begin
      @(posedge fabric_clk);
      #(SETTLE_NS);
      trace = $sformatf("%s%b", trace, irq);
    end
    #(release_ns - $realtime);
    fabric_rst_n = 1'b1;
    fabric_reset_edge_ns = $realtime;
    fabric_reset_from = -1;

    // irq stays low with the registers reset
    for (int cycle = 1; cycle <= 20; cycle++) begin
      @(posedge fabric_clk);
      #(SETTLE_NS);
      if (irq !== 1'b0) begin
        fail($sformatf("%s: irq %b at fabric edge %0d after fabric_rst_n rose", what, irq, cycle));
        break;
      end
    end
    fabric_reset_what = "";
  endtask

  // Nothing from before the reset survives it, neither a write nor an event nor a count.
  task automatic check_reset_values(input string what);
    expected_updates = 0;
    expected_errors = 0;
    expected_iterations = 0;
    updates_taken = 0;
    errors_taken = 0;
    expect_register(ADDR_CTRL, 32'd0, {what, ": CTRL after the reset"});
    expect_register(ADDR_STATUS, 32'd0, {what, ": STATUS after the reset"});
    check_counts({what, ", after the reset"});
    if (irq !== 1'b0)
      fail($sformatf("%s: irq %b after the reset", what, irq));
  endtask

  task automatic test_reset_irq();
    real into_ns[3] = '{0.2, 0.7, 1.2};
    for (int i = 0; i < 3; i++)
      irq_write_trial(into_ns[i]);
    for (int offset = 0; offset < 12; offset++)
      irq_drain_trial(offset, 0.5);

    // The cycle in which DONE reaches the register moves with the clock phases of each trial, from about 5 to 9 fabric
    // cycles after the last drain beat. Those cycles are swept twice more, so that a fall just before it is met.
    for (int offset = 4; offset < 10; offset++) begin
      irq_drain_trial(offset, 0.25);
      irq_drain_trial(offset, 0.75);
    end

    // irq follows DONE again once the pin is high
    irq_enable = 1'b1;
    short_iteration(OP_INT_ADD, "reset_irq, last iteration");
    fabric_wait(2);
    if (!irq)
      fail("irq low after the last iteration with IRQ_EN set");
    write_expect_irq(ADDR_STATUS, DONE, 1'b0, "reset_irq, DONE cleared");
    irq_enable = 1'b0;
    ahb_write(ADDR_CTRL, 32'd0);
    clear_flags();
  endtask

  // A CTRL write that sets IRQ_EN while DONE is set, cut by fabric_rst_n a set time into its data phase
  task automatic irq_write_trial(input real into_ns);
    logic [31:0] value;
    edge_beat_t beat;
    longint issue;
    longint first_edge;
    int id;
    ahb_result_t result;
    string trace;
    string what;
    what = $sformatf("CTRL write of IRQ_EN cut %0.1f ns into its data phase", into_ns);

    // DONE and INDEX_ERR set, IRQ_EN clear
    irq_enable = 1'b0;
    clear_flags();
    start_iteration(OP_INT_ADD);
    wait_load();
    for (int k = 0; k < 4; k++)
      queue_beat(spread_beat(OP_INT_ADD, 0));
    beat = spread_beat(OP_INT_ADD, 0);
    set_lane(beat, 0, bad_index(), $urandom);
    queue_last(beat);
    finish_iteration(what);
    read_status(value);
    check32({what, ": STATUS before the write"}, DONE | INDEX_ERR, value);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq %b before the write", what, irq));

    // address phase on one edge, the pin low a set time after it
    @(negedge fabric_clk);
    issue = fabric_cycle + 1;
    id = ahb_push(1'b1, ADDR_CTRL, 32'h0000_0102, 3'd2, HTRANS_NONSEQ, issue);
    while (fabric_cycle < issue)
      @(negedge fabric_clk);
    @(posedge fabric_clk);
    if (!(hsel && htrans == HTRANS_NONSEQ && haddr == ADDR_CTRL && hwrite && hsize == 3'd2))
      fail($sformatf("%s: the write was not on the bus", what));
    #(into_ns);
    first_edge = fabric_cycle + 1;
    cut_what = what;
    hold_fabric_reset(what, trace);

    // the data phase ended OKAY at the first edge of the reset, and did nothing
    ahb_wait(id, result);
    if (result.error || result.waits != 0 || result.done_cycle != first_edge)
      fail($sformatf("%s: the write ended with ERROR %0d after %0d wait states, %0d fabric edges after the pin fell",
                     what, result.error, result.waits, result.done_cycle - first_edge + 1));
    check_reset_values(what);
    $display("reset_irq: %s, irq %s at the fabric edges of the reset", what, trace);
  endtask

  // fabric_rst_n falls in one of the first 12 fabric cycles after the last drain beat, with IRQ_EN set. The pin falls
  // a fraction of the way from the beat to the next fabric edge, plus whole fabric cycles.
  task automatic irq_drain_trial(input int offset, input real fraction);
    logic [1:0] op;
    real last_ns;
    real fall_ns;
    longint first_edge;
    logic irq_before;
    int spent;
    string trace;
    string what;
    what = $sformatf("reset in fabric cycle %0d after the last drain beat, at %0.2f of the cycle", offset, fraction);

    // iteration with DONE cleared, drained with vtx_out_ready high
    op = 2'(offset % 4);
    irq_enable = 1'b1;
    clear_flags();
    start_iteration(op);
    wait_load();
    for (int k = 0; k < 4; k++)
      queue_beat(spread_beat(op, 0));
    queue_last(spread_beat(op, 0));
    wait_last();

    // aim the fall from the drain's remaining beats, one a core cycle
    spent = 0;
    while (drain_taken < BEATS - 32 && spent < 20000) begin
      @(negedge core_clk);
      #(SETTLE_NS);
      spent++;
    end
    if (drain_taken != BEATS - 32)
      fail($sformatf("%s: %0d drain beats taken where the reset is aimed", what, drain_taken));
    last_ns = $realtime - SETTLE_NS - core_period / 2.0 + real'(BEATS - drain_taken) * core_period;
    first_edge = fabric_edge_after(last_ns);
    fall_ns = last_ns + fraction * (fabric_edge_time(first_edge) - last_ns) + real'(offset) * fabric_period;
    first_edge += offset;
    #(fall_ns - $realtime);
    if (fabric_cycle + 1 != first_edge)
      fail($sformatf("%s: the pin fell before fabric edge %0d, not %0d", what, fabric_cycle + 1, first_edge));
    irq_before = irq;
    hold_fabric_reset(what, trace);
    if (drain_taken != BEATS || drain_done_ns > last_ns + 0.001 || drain_done_ns < last_ns - 0.001)
      fail($sformatf("%s: the last drain beat was taken at %0.3f ns, not at %0.3f ns", what, drain_done_ns, last_ns));
    check_reset_values(what);
    $display("reset_irq: %s, %0.2f ns after the beat, irq %b before the fall and %s at the fabric edges of the reset",
             what, fall_ns - last_ns, irq_before, trace);
  endtask

  // MAIN
  // Several tests can share a run after one bring-up (+test=done_start,reset_hready), which keeps the runs
  // within the sign-off limit of twelve.
  string tests[$];

  function automatic void split_tests(string list);
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > from)
          tests.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  initial begin
    real limit_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "spread";
    split_tests(test_name);
    foreach (tests[i])
      if (tests[i] == "reset_hready" || tests[i] == "reset_irq")
        hready_strict = 1'b1;
    limit_us = 200.0;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: the run did not end within %0.0f us", limit_us));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    bring_up();
    foreach (tests[i]) begin
      test_name = tests[i];
      case (test_name)
        "spread": test_spread();
        "workload": test_workload();
        "ops": test_ops();
        "flush": test_flush();
        "status": test_status();
        "backpressure": test_backpressure();
        "reset_core": test_reset_core();
        "reset_fabric": test_reset_fabric();
        "reset_cross": test_reset_cross();
        "ahb": test_ahb();
        "start_op": test_start_op();
        "done_start": test_done_start();
        "reset_hready": test_reset_hready();
        "reset_irq": test_reset_irq();
        default: fail({"unknown test ", test_name});
      endcase
    end

    fabric_wait(4);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

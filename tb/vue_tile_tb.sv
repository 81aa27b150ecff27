module vue_tile_tb;

  import vue_ref_pkg::*;

  localparam int ROWS = 128;
  localparam int CREDITS = 8;
  localparam int RESET_CYCLES = 16;
  localparam int WINDOW = 6;              // hazard window of a bank, in cycles
  localparam int RECENT = 2 * WINDOW;     // vertices kept apart in a balanced stream
  localparam int STALL_LIMIT = 200;       // cycles without a send or a write
  localparam int VECTOR_SLOTS = 4096;
  localparam logic [95:0] VECTOR_END = {64'd0, 32'hDEAD_BEEF};   // 0 + 0 never gives this
  localparam int LONG_GAP = 1 << 16;

  typedef struct packed {
    logic [LANES-1:0] valid;
    logic [LANES-1:0][LOCAL_WIDTH-1:0] index;
    logic [LANES-1:0][31:0] operand;
    logic [15:0] gap;                     // empty cycles before the beat
  } beat_t;

  typedef struct packed {
    logic [31:0] value;
    int serial;
    int arrival;
  } expect_t;

  typedef struct packed {
    logic [LOCAL_WIDTH-1:0] index;
    int serial;
    int arrival;
    int written;
  } write_record_t;

  // CLOCK AND RESET
  logic core_clk;
  logic core_rst_n;
  real period_ns;

  // DUT PORTS
  logic [LANES-1:0] upd_valid;
  logic [LANES*LOCAL_WIDTH-1:0] upd_index;
  logic [LANES*32-1:0] upd_operand;
  logic [LANES-1:0] upd_credit;
  logic upd_idle;
  logic [1:0] cfg_op;
  logic scan_mode;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic [BANKS-1:0] bank_rd_en;
  logic [BANKS*ROW_WIDTH-1:0] bank_rd_addr;
  logic [BANKS*64-1:0] bank_rd_data;
  logic [BANKS-1:0] bank_wr_en;
  logic [BANKS*ROW_WIDTH-1:0] bank_wr_addr;
  logic [BANKS*64-1:0] bank_wr_data;
  logic [BANKS*2-1:0] bank_wr_mask;

  vue_tile dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .upd_valid(upd_valid),
    .upd_index(upd_index),
    .upd_operand(upd_operand),
    .upd_credit(upd_credit),
    .upd_idle(upd_idle),
    .cfg_op(cfg_op),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bank_rd_en(bank_rd_en),
    .bank_rd_addr(bank_rd_addr),
    .bank_rd_data(bank_rd_data),
    .bank_wr_en(bank_wr_en),
    .bank_wr_addr(bank_wr_addr),
    .bank_wr_data(bank_wr_data),
    .bank_wr_mask(bank_wr_mask)
  );

  // BENCH STATE
  string test_name;
  int cycle;
  int error_count;
  int cycle_limit;
  logic [2:0] reset_seen;                 // core_rst_n low at this edge, one and two edges back
  int idle_check_from;
  int release_cycle;                      // first edge that samples core_rst_n high

  logic [63:0] memory [BANKS][ROWS];
  logic [31:0] shadow [TILE_VERTICES];
  expect_t pending [TILE_VERTICES][$];
  write_record_t write_log [$];
  int recent [BANKS][$];

  beat_t beats [$];
  int credits [LANES];
  int idle_count;
  int serial;
  int arrivals;
  int writes;
  int credits_back;
  int held_one_back;
  int held_two_back;
  int last_progress;
  int latency_min;
  int latency_max;

  int window_start;
  int window_end;
  int window_writes;
  realtime window_start_ns;
  realtime window_end_ns;

  logic [95:0] vectors [VECTOR_SLOTS];
  int vector_count;

  // REPORTING
  function automatic void fail(input string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= 10) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void fatal(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endfunction

  // SCOREBOARD
  function automatic void clear_scoreboard();
    foreach (pending[i])
      pending[i].delete();
    arrivals = 0;
    writes = 0;
    credits_back = 0;
    held_one_back = 0;
    held_two_back = 0;
    foreach (credits[j])
      credits[j] = CREDITS;
  endfunction

  function automatic int outstanding();
    return arrivals - writes;
  endfunction

  function automatic void check_write(input int bank);
    logic [1:0] mask;
    logic [ROW_WIDTH-1:0] row;
    logic [63:0] data;
    logic half;
    logic [31:0] value;
    logic [LOCAL_WIDTH-1:0] index;
    expect_t expected;
    int latency;

    mask = bank_wr_mask[2*bank +: 2];
    row = bank_wr_addr[ROW_WIDTH*bank +: ROW_WIDTH];
    data = bank_wr_data[64*bank +: 64];
    if (mask != 2'b01 && mask != 2'b10) begin
      fail($sformatf("bank %0d row %0d write mask %b is not one half", bank, row, mask));
      return;
    end
    half = mask[1];
    value = half ? data[63:32] : data[31:0];
    if ((half ? data[31:0] : data[63:32]) != 32'd0)
      fail($sformatf("bank %0d row %0d write data %h is not zero in the unwritten half", bank, row, data));

    index = ref_local_of(bank, int'(half), int'(row));
    if (pending[index].size() == 0) begin
      fail($sformatf("unexpected write of local %0d (bank %0d row %0d half %0d) value %h",
                     index, bank, row, half, value));
      return;
    end
    expected = pending[index].pop_front();
    if (value !== expected.value)
      fail($sformatf("local %0d update %0d (arrived cycle %0d) wrote %h, expected %h",
                     index, expected.serial, expected.arrival, value, expected.value));

    latency = cycle - 1 - expected.arrival;
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    write_log.push_back('{index: index, serial: expected.serial, arrival: expected.arrival, written: cycle - 1});
    writes++;
    last_progress = cycle;
    if (cycle - 1 >= window_start && cycle - 1 < window_end)
      window_writes++;
  endfunction

  function automatic void take_arrival(input int lane);
    logic [LOCAL_WIDTH-1:0] index;
    logic [31:0] operand;
    logic [31:0] value;

    index = upd_index[LOCAL_WIDTH*lane +: LOCAL_WIDTH];
    operand = upd_operand[32*lane +: 32];
    value = ref_apply(cfg_op, shadow[index], operand);
    shadow[index] = value;
    pending[index].push_back('{value: value, serial: serial, arrival: cycle});
    serial++;
    arrivals++;
  endfunction

  // SRAM MODEL
  // Reads are taken before the writes of the same edge, so a read of a row that is written
  // on that edge returns the old word. Without a read the data port carries noise.
  always @(posedge core_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_rd_en[b])
        bank_rd_data[64*b +: 64] <= memory[b][bank_rd_addr[ROW_WIDTH*b +: ROW_WIDTH]];
      else
        bank_rd_data[64*b +: 64] <= {$urandom, $urandom};
      if (bank_wr_en[b]) begin
        if (bank_wr_mask[2*b])
          memory[b][bank_wr_addr[ROW_WIDTH*b +: ROW_WIDTH]][31:0] = bank_wr_data[64*b +: 32];
        if (bank_wr_mask[2*b+1])
          memory[b][bank_wr_addr[ROW_WIDTH*b +: ROW_WIDTH]][63:32] = bank_wr_data[64*b+32 +: 32];
      end
    end
  end

  // MONITOR AND SENDER
  always @(posedge core_clk) begin
    int held;
    logic send;

    cycle++;
    reset_seen = {reset_seen[1:0], !core_rst_n};
    if (reset_seen[1:0] == 2'b10)
      release_cycle = cycle;

    // watchdogs
    if (cycle > cycle_limit)
      fatal($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
    if ((outstanding() > 0 || beats.size() > 0) && cycle - last_progress > STALL_LIMIT)
      fatal($sformatf("no progress for %0d cycles: %0d updates held, %0d beats waiting",
                      STALL_LIMIT, outstanding(), beats.size()));

    // outputs settle two edges into a reset, behind the west-edge reset register
    if (reset_seen[2] && (bank_wr_en != 0 || bank_rd_en != 0 || upd_credit != 0))
      fail($sformatf("bank_wr_en %b bank_rd_en %b upd_credit %b active in reset",
                     bank_wr_en, bank_rd_en, upd_credit));

    if (reset_seen[0]) begin
      clear_scoreboard();
      idle_count = LONG_GAP;
      idle_check_from = cycle + 3;
      last_progress = cycle;
      upd_valid <= '0;
    end else begin

      // writes, then this edge's arrivals in lane order
      for (int b = 0; b < BANKS; b++)
        if (bank_wr_en[b])
          check_write(b);
      for (int j = 0; j < LANES; j++)
        if (upd_valid[j]) begin
          if (credits[j] == 0)
            fail($sformatf("lane %0d sent without a credit", j));
          credits[j]--;
          take_arrival(j);
        end

      // credits
      for (int j = 0; j < LANES; j++)
        if (upd_credit[j]) begin
          credits[j]++;
          credits_back++;
          if (credits[j] > CREDITS)
            fail($sformatf("lane %0d credit returned with no update outstanding", j));
        end
      if (credits_back > arrivals)
        fail($sformatf("%0d credits returned for %0d updates", credits_back, arrivals));

      // upd_idle reflects the held updates of the cycle before last
      held = outstanding();
      if (cycle >= idle_check_from && upd_idle != (held_two_back == 0))
        fail($sformatf("upd_idle %b with %0d updates held two cycles earlier", upd_idle, held_two_back));
      held_two_back = held_one_back;
      held_one_back = held;

      // next beat, whole, once its gap has passed and every lane has a credit
      send = 1'b0;
      if (beats.size() > 0 && idle_count >= int'(beats[0].gap)) begin
        send = 1'b1;
        for (int j = 0; j < LANES; j++)
          if (beats[0].valid[j] && credits[j] == 0)
            send = 1'b0;
      end
      if (send) begin
        upd_valid <= beats[0].valid;
        upd_index <= beats[0].index;
        upd_operand <= beats[0].operand;
        void'(beats.pop_front());
        idle_count = 0;
        last_progress = cycle;
      end else begin
        upd_valid <= '0;
        if (idle_count < LONG_GAP)
          idle_count++;
      end
    end

    if (cycle == window_start)
      window_start_ns = $realtime;
    if (cycle == window_end)
      window_end_ns = $realtime;
  end

  // CLOCK
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // MEMORY ACCESS
  function automatic logic [31:0] random_fp32();
    return {1'($urandom), 8'($urandom_range(144, 110)), 23'($urandom)};
  endfunction

  function automatic logic [31:0] random_int();
    case ($urandom_range(7, 0))
      0: return 32'h0000_0000;
      1: return 32'hFFFF_FFFF;
      2: return 32'h7FFF_FFFF;
      3: return 32'h8000_0000;
      4: return 32'h0000_0001;
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [31:0] random_operand(input logic [1:0] op);
    return (op == OP_FP32_ADD) ? random_fp32() : random_int();
  endfunction

  function automatic void set_vertex(input int index, input logic [31:0] value);
    int bank;
    int row;

    bank = int'(ref_bank(LOCAL_WIDTH'(index)));
    row = int'(ref_row(LOCAL_WIDTH'(index)));
    if (ref_half(LOCAL_WIDTH'(index)))
      memory[bank][row][63:32] = value;
    else
      memory[bank][row][31:0] = value;
    shadow[index] = value;
  endfunction

  function automatic logic [31:0] get_vertex(input int index);
    logic [63:0] word;

    word = memory[ref_bank(LOCAL_WIDTH'(index))][ref_row(LOCAL_WIDTH'(index))];
    return ref_half(LOCAL_WIDTH'(index)) ? word[63:32] : word[31:0];
  endfunction

  function automatic void load_memory(input logic [1:0] op);
    for (int i = 0; i < TILE_VERTICES; i++)
      set_vertex(i, random_operand(op));
  endfunction

  function automatic void check_memory();
    int mismatches;

    mismatches = 0;
    for (int i = 0; i < TILE_VERTICES; i++)
      if (get_vertex(i) !== shadow[i]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("memory local %0d holds %h, expected %h", i, get_vertex(i), shadow[i]));
      end
    if (mismatches > 4)
      fail($sformatf("memory holds %0d wrong vertices", mismatches));
  endfunction

  // BEAT BUILDERS
  function automatic beat_t empty_beat(input int gap);
    beat_t beat;

    beat = '0;
    beat.gap = 16'(gap);
    return beat;
  endfunction

  function automatic void put_lane(inout beat_t beat, input int lane, input int index, input logic [31:0] operand);
    beat.valid[lane] = 1'b1;
    beat.index[lane] = LOCAL_WIDTH'(index);
    beat.operand[lane] = operand;
  endfunction

  function automatic int random_local();
    return $urandom_range(TILE_VERTICES - 1, 0);
  endfunction

  // A vertex of the bank that was not among its last RECENT picks.
  function automatic int fresh_local(input int bank);
    int index;
    logic repeated;

    do begin
      index = ref_local_of(bank, $urandom_range(1, 0), $urandom_range(ROWS - 1, 0));
      repeated = 1'b0;
      for (int i = 0; i < recent[bank].size(); i++)
        if (recent[bank][i] == index)
          repeated = 1'b1;
    end while (repeated);
    recent[bank].push_back(index);
    if (recent[bank].size() > RECENT)
      void'(recent[bank].pop_front());
    return index;
  endfunction

  // Two lanes a bank, lanes shuffled over the banks.
  function automatic beat_t balanced_beat(input logic [1:0] op);
    beat_t beat;
    int lane_bank [$];

    beat = empty_beat(0);
    for (int j = 0; j < LANES; j++)
      lane_bank.push_back(j % BANKS);
    lane_bank.shuffle();
    for (int j = 0; j < LANES; j++)
      put_lane(beat, j, fresh_local(lane_bank[j]), random_operand(op));
    return beat;
  endfunction

  function automatic beat_t random_beat(input logic [1:0] op, input int load_percent, input int gap);
    beat_t beat;

    beat = empty_beat(gap);
    for (int j = 0; j < LANES; j++)
      if ($urandom_range(99, 0) < load_percent)
        put_lane(beat, j, random_local(), random_operand(op));
    return beat;
  endfunction

  function automatic beat_t hot_beat(input logic [1:0] op, input int hot [$], input int load_percent, input int gap);
    beat_t beat;

    beat = empty_beat(gap);
    for (int j = 0; j < LANES; j++)
      if ($urandom_range(99, 0) < load_percent)
        put_lane(beat, j, hot[$urandom_range(hot.size() - 1, 0)], random_operand(op));
    return beat;
  endfunction

  // SEQUENCING
  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic wait_idle();
    int quiet;

    quiet = 0;
    while (quiet < 3) begin
      @(posedge core_clk);
      if (beats.size() == 0 && upd_valid == 0 && outstanding() == 0 && upd_idle)
        quiet++;
      else
        quiet = 0;
    end
    foreach (credits[j])
      if (credits[j] != CREDITS)
        fail($sformatf("lane %0d holds %0d credits when idle", j, credits[j]));
    if (credits_back != arrivals)
      fail($sformatf("%0d credits returned for %0d updates", credits_back, arrivals));
  endtask

  task automatic set_op(input logic [1:0] op);
    wait_idle();
    cfg_op <= op;
    @(posedge core_clk);
  endtask

  function automatic void open_window(input int start, input int length);
    window_start = start;
    window_end = start + length;
    window_writes = 0;
  endfunction

  function automatic real window_rate();
    return real'(window_writes) / real'(window_end - window_start);
  endfunction

  // RUNS
  task automatic run_latency();
    int index;

    for (int op = 0; op < 4; op++) begin
      set_op(2'(op));
      load_memory(2'(op));
      for (int bank = 0; bank < BANKS; bank++)
        for (int half = 0; half < 2; half++)
          for (int lane = 0; lane < LANES; lane++) begin
            beat_t beat;

            beat = empty_beat(0);
            index = ref_local_of(bank, half, $urandom_range(ROWS - 1, 0));
            put_lane(beat, lane, index, random_operand(2'(op)));
            beats.push_back(beat);
            wait_idle();
          end
      check_memory();
    end
    $display("isolated latency %0d to %0d cycles", latency_min, latency_max);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic run_workload();
    int start;

    set_op(OP_FP32_ADD);
    load_memory(OP_FP32_ADD);
    for (int k = 0; k < 2400; k++)
      beats.push_back(balanced_beat(OP_FP32_ADD));
    start = cycle;
    open_window(start + 200, 4000);
    wait_cycles(4300);
    if (beats.size() == 0)
      fail("the sender ran dry inside the measuring window");
    wait_idle();
    check_memory();
    $display("workload: %0d updates written, %0d in a window of %0d cycles",
             writes, window_writes, window_end - window_start);
    $display("FIGURE tile_updates_per_cycle %0.3f", window_rate());
    $display("FIGURE workload_start_ns %0.3f", window_start_ns);
    $display("FIGURE workload_end_ns %0.3f", window_end_ns);
  endtask

  task automatic run_random();
    int start;

    set_op(OP_FP32_ADD);
    load_memory(OP_FP32_ADD);
    for (int k = 0; k < 1600; k++)
      beats.push_back(random_beat(OP_FP32_ADD, 100, 0));
    start = cycle;
    open_window(start + 200, 3000);
    wait_cycles(3300);
    if (beats.size() == 0)
      fail("the sender ran dry inside the measuring window");
    wait_idle();
    check_memory();
    $display("FIGURE random_updates_per_cycle %0.3f", window_rate());
  endtask

  task automatic run_same_vertex();
    for (int pass = 0; pass < 2; pass++) begin
      logic [1:0] op;
      int hot [$];

      op = (pass == 0) ? OP_INT_ADD : OP_FP32_ADD;
      set_op(op);
      load_memory(op);

      // several lanes of one beat
      for (int count = 2; count <= LANES; count++)
        for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
          beat_t beat;
          int lanes [$];
          int target;

          beat = empty_beat($urandom_range(3, 0));
          for (int j = 0; j < LANES; j++)
            lanes.push_back(j);
          lanes.shuffle();
          target = random_local();
          for (int j = 0; j < LANES; j++)
            if (j < count)
              put_lane(beat, lanes[j], target, random_operand(op));
            else if ($urandom_range(1, 0) == 1)
              put_lane(beat, lanes[j], random_local(), random_operand(op));
          beats.push_back(beat);
        end
      wait_idle();

      // back-to-back beats, every lane on one vertex
      begin
        int target;

        target = random_local();
        for (int k = 0; k < 24; k++) begin
          beat_t beat;

          beat = empty_beat(0);
          for (int j = 0; j < LANES; j++)
            put_lane(beat, j, target, random_operand(op));
          beats.push_back(beat);
        end
      end
      wait_idle();

      // back-to-back beats, one hot vertex a bank
      hot.delete();
      for (int bank = 0; bank < BANKS; bank++)
        hot.push_back(ref_local_of(bank, $urandom_range(1, 0), $urandom_range(ROWS - 1, 0)));
      for (int k = 0; k < 60; k++)
        beats.push_back(hot_beat(op, hot, 100, 0));
      wait_idle();

      // both halves of one row
      hot.delete();
      begin
        int row;
        int bank;

        row = $urandom_range(ROWS - 1, 0);
        bank = $urandom_range(BANKS - 1, 0);
        hot.push_back(ref_local_of(bank, 0, row));
        hot.push_back(ref_local_of(bank, 1, row));
      end
      for (int k = 0; k < 40; k++)
        beats.push_back(hot_beat(op, hot, 75, 0));
      wait_idle();
      check_memory();
    end
  endtask

  task automatic run_vectors();
    int errors;

    for (int i = 0; i < VECTOR_SLOTS; i++)
      vectors[i] = VECTOR_END;
    $readmemh("tests/cases/fp32_add_vectors.hex", vectors);
    vector_count = 0;
    while (vector_count < VECTOR_SLOTS && vectors[vector_count] != VECTOR_END)
      vector_count++;
    if (vector_count < 2000)
      fail($sformatf("only %0d FP32 vectors read", vector_count));

    // reference model against the vectors
    errors = 0;
    for (int i = 0; i < vector_count; i++)
      if (ref_fp32_add(vectors[i][95:64], vectors[i][63:32]) !== vectors[i][31:0]) begin
        errors++;
        fail($sformatf("ref_fp32_add vector %0d: %h + %h gives %h, vector has %h", i, vectors[i][95:64],
                       vectors[i][63:32], ref_fp32_add(vectors[i][95:64], vectors[i][63:32]), vectors[i][31:0]));
      end
    $display("reference model checked on %0d FP32 vectors, %0d mismatches", vector_count, errors);

    // vectors through the tile, old value a and operand b
    set_op(OP_FP32_ADD);
    for (int first = 0; first < vector_count; first += TILE_VERTICES) begin
      int count;

      count = (vector_count - first < TILE_VERTICES) ? vector_count - first : TILE_VERTICES;
      load_memory(OP_FP32_ADD);
      for (int i = 0; i < count; i++)
        set_vertex(i, vectors[first + i][95:64]);
      for (int k = 0; k * LANES < count; k++) begin
        beat_t beat;

        beat = empty_beat(0);
        for (int j = 0; j < LANES; j++)
          if (k * LANES + j < count)
            put_lane(beat, j, k * LANES + j, vectors[first + k * LANES + j][63:32]);
        beats.push_back(beat);
      end
      wait_idle();
      check_memory();
      for (int i = 0; i < count; i++)
        if (get_vertex(i) !== vectors[first + i][31:0])
          fail($sformatf("tile FP32 vector %0d: %h + %h wrote %h, vector has %h", first + i,
                         vectors[first + i][95:64], vectors[first + i][63:32], get_vertex(i),
                         vectors[first + i][31:0]));
    end
  endtask

  task automatic run_ops();
    for (int op = 0; op < 3; op++) begin
      int hot [$];

      set_op(2'(op));
      load_memory(2'(op));
      hot.delete();
      for (int i = 0; i < 64; i++)
        hot.push_back(random_local());
      for (int k = 0; k < 250; k++)
        beats.push_back(hot_beat(2'(op), hot, 80, $urandom_range(1, 0)));
      for (int k = 0; k < 100; k++)
        beats.push_back(random_beat(2'(op), 100, 0));
      wait_idle();
      check_memory();
    end
    run_vectors();
  endtask

  task automatic run_reset();
    for (int round = 0; round < 4; round++) begin
      logic [1:0] op;
      beat_t first;
      int first_serial;
      int first_written;

      op = 2'(round);
      set_op(op);
      load_memory(op);
      for (int k = 0; k < 400; k++)
        beats.push_back(random_beat(op, 90, 0));
      wait_cycles($urandom_range(300, 20));

      // reset in mid-traffic, memory reloaded as a new iteration would
      @(posedge core_clk);
      core_rst_n <= 1'b0;
      wait_cycles(3);
      beats.delete();
      load_memory(op);
      first = random_beat(op, 100, 0);
      first_serial = serial;
      beats.push_back(first);
      for (int k = 0; k < 100; k++)
        beats.push_back(random_beat(op, 90, 0));
      wait_cycles(RESET_CYCLES - 3);
      core_rst_n <= 1'b1;

      // the first beat goes in the first cycle after the reset ends
      wait_idle();
      check_memory();
      first_written = 0;
      foreach (write_log[i])
        if (write_log[i].serial >= first_serial && write_log[i].serial < first_serial + LANES) begin
          first_written++;
          if (write_log[i].arrival != release_cycle + 1)
            fail($sformatf("update %0d after the reset arrived in cycle %0d, the reset ended in cycle %0d",
                           write_log[i].serial, write_log[i].arrival, release_cycle));
        end
      if (first_written != LANES)
        fail($sformatf("%0d of the %0d first updates after the reset were written", first_written, LANES));
      write_log.delete();
    end
  endtask

  task automatic hazard_case(input int bank, input int distance, input logic other_half, input int latency);
    beat_t first;
    beat_t second;
    int lane_a;
    int lane_b;
    int row;
    int half;
    int index_a;
    int index_b;
    write_record_t record_a;
    write_record_t record_b;
    int expected;

    row = $urandom_range(ROWS - 1, 0);
    half = $urandom_range(1, 0);
    index_a = ref_local_of(bank, half, row);
    index_b = other_half ? ref_local_of(bank, 1 - half, row) : index_a;
    lane_a = $urandom_range(LANES - 1, 0);
    do
      lane_b = $urandom_range(LANES - 1, 0);
    while (lane_b == lane_a);

    write_log.delete();
    first = empty_beat(0);
    put_lane(first, lane_a, index_a, $urandom | 32'd1);
    if (distance == 0) begin
      put_lane(first, lane_b, index_b, $urandom | 32'd1);
      beats.push_back(first);
    end else begin
      second = empty_beat(distance - 1);
      put_lane(second, lane_b, index_b, $urandom | 32'd1);
      beats.push_back(first);
      beats.push_back(second);
    end
    wait_idle();

    if (write_log.size() != 2) begin
      fail($sformatf("hazard case wrote %0d times", write_log.size()));
      return;
    end
    record_a = (write_log[0].serial < write_log[1].serial) ? write_log[0] : write_log[1];
    record_b = (write_log[0].serial < write_log[1].serial) ? write_log[1] : write_log[0];
    if (record_b.arrival - record_a.arrival != distance)
      fail($sformatf("hazard case sent at distance %0d, wanted %0d", record_b.arrival - record_a.arrival, distance));

    // Same vertex waits for the earlier write, the other half only for the bank port.
    expected = record_b.arrival + latency;
    if (other_half) begin
      if (record_a.written + 1 > expected)
        expected = record_a.written + 1;
    end else begin
      if (record_a.written + WINDOW + 1 > expected)
        expected = record_a.written + WINDOW + 1;
    end
    if (record_b.written != expected)
      fail($sformatf("bank %0d %s at distance %0d: second write at cycle %0d, expected %0d (first written %0d)",
                     bank, other_half ? "other half" : "same vertex", distance, record_b.written, expected,
                     record_a.written));
  endtask

  task automatic run_hazards();
    int latency;
    int hot [$];

    set_op(OP_INT_ADD);
    load_memory(OP_INT_ADD);

    // uncontended latency of this run
    begin
      beat_t beat;

      beat = empty_beat(0);
      put_lane(beat, 0, random_local(), random_int());
      write_log.delete();
      beats.push_back(beat);
      wait_idle();
      latency = write_log[0].written - write_log[0].arrival;
    end

    for (int bank = 0; bank < BANKS; bank++)
      for (int distance = 0; distance <= WINDOW + 2; distance++) begin
        hazard_case(bank, distance, 1'b0, latency);
        hazard_case(bank, distance, 1'b1, latency);
      end
    check_memory();

    // dense traffic on two rows of two banks
    hot.delete();
    for (int bank = 0; bank < 2; bank++)
      for (int row = 0; row < 2; row++)
        for (int half = 0; half < 2; half++)
          hot.push_back(ref_local_of(bank, half, row));
    for (int k = 0; k < 300; k++)
      beats.push_back(hot_beat(OP_INT_ADD, hot, 40, $urandom_range(2, 0)));
    wait_idle();
    set_op(OP_FP32_ADD);
    load_memory(OP_FP32_ADD);
    for (int k = 0; k < 150; k++)
      beats.push_back(hot_beat(OP_FP32_ADD, hot, 40, $urandom_range(2, 0)));
    wait_idle();
    check_memory();
  endtask

  task automatic run_credits();
    for (int phase = 0; phase < 4; phase++) begin
      logic [1:0] op;
      int hot [$];
      int target;

      op = 2'((phase + 1) % 4);
      set_op(op);
      load_memory(op);
      hot.delete();
      for (int i = 0; i < 24; i++)
        hot.push_back(random_local());
      for (int k = 0; k < 300; k++) begin
        int load;
        int gap;

        load = $urandom_range(100, 10);
        gap = ($urandom_range(3, 0) == 0) ? $urandom_range(6, 1) : 0;
        if ($urandom_range(1, 0) == 1)
          beats.push_back(hot_beat(op, hot, load, gap));
        else
          beats.push_back(random_beat(op, load, gap));
      end
      wait_idle();

      // one lane alone on one vertex, so its credits run out
      target = random_local();
      for (int k = 0; k < 40; k++) begin
        beat_t beat;

        beat = empty_beat(0);
        put_lane(beat, phase * 2 + 1, target, random_operand(op));
        beats.push_back(beat);
      end
      wait_idle();
      check_memory();
    end
  endtask

  // MAIN
  initial begin
    int seed;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "latency";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    cycle = 0;
    error_count = 0;
    cycle_limit = 20000;
    reset_seen = '0;
    idle_check_from = 0;
    release_cycle = 0;
    serial = 0;
    idle_count = 0;
    last_progress = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    window_start = -1;
    window_end = -1;
    window_writes = 0;
    window_start_ns = 0;
    window_end_ns = 0;
    beats.delete();
    write_log.delete();
    foreach (recent[b])
      recent[b].delete();
    clear_scoreboard();
    for (int b = 0; b < BANKS; b++)
      for (int r = 0; r < ROWS; r++)
        memory[b][r] = '0;
    foreach (shadow[i])
      shadow[i] = '0;

    core_rst_n = 1'b0;
    upd_valid = '0;
    upd_index = '0;
    upd_operand = '0;
    cfg_op = OP_INT_ADD;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    wait_cycles(RESET_CYCLES);
    core_rst_n <= 1'b1;
    wait_cycles(4);

    case (test_name)
      "latency": run_latency();
      "workload": run_workload();
      "random": run_random();
      "same_vertex": run_same_vertex();
      "ops": run_ops();
      "reset": run_reset();
      "hazards": run_hazards();
      "credits": run_credits();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();

    $display("run %s: %0d cycles, %0d updates, %0d errors", test_name, cycle, serial, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module vue_tile_xcheck;

  localparam int BANKS = 4;
  localparam int LANES = 8;
  localparam real CORE_PERIOD = 1.176;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 40;
  localparam int TRAFFIC_UPDATES = 160;
  localparam int CHECK_CYCLES = 600;
  localparam int WATCHDOG_CYCLES = 2000;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [LANES-1:0] upd_valid = '0;
  logic [LANES*10-1:0] upd_index = 'x;
  logic [LANES*32-1:0] upd_operand = 'x;
  logic [LANES-1:0] upd_credit;
  logic upd_idle;
  logic [1:0] cfg_op = 2'd0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 'x;                     // unused in function, so left unknown
  logic [3:0] scan_out;
  logic [BANKS-1:0] bank_rd_en;
  logic [BANKS*7-1:0] bank_rd_addr;
  logic [BANKS*64-1:0] bank_rd_data = 'x;
  logic [BANKS-1:0] bank_wr_en;
  logic [BANKS*7-1:0] bank_wr_addr;
  logic [BANKS*64-1:0] bank_wr_data;
  logic [2*BANKS-1:0] bank_wr_mask;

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

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // BANK SRAMS
  // Rows start unknown, as after a reset, and are filled before any update is sent.
  logic [63:0] memory [BANKS][128];
  logic memory_loaded = 1'b0;

  always @(posedge core_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_rd_en[bank] === 1'b1)
        bank_rd_data[64*bank +: 64] <= memory_loaded ? memory[bank][bank_rd_addr[7*bank +: 7]] : 'x;
      if (bank_wr_en[bank] === 1'b1 && memory_loaded) begin
        if (bank_wr_mask[2*bank])
          memory[bank][bank_wr_addr[7*bank +: 7]][31:0] <= bank_wr_data[64*bank +: 32];
        if (bank_wr_mask[2*bank+1])
          memory[bank][bank_wr_addr[7*bank +: 7]][63:32] <= bank_wr_data[64*bank+32 +: 32];
      end
    end
  end

  // UNKNOWN CHECKS
  int cycle = 0;
  int errors = 0;
  bit checking = 1'b0;

  task automatic report_unknown(input string name, input logic [255:0] value, input int width);
    errors++;
    if (errors <= 100)
      $display("XCHECK ERROR vue_tile cycle %0d: %s has X or Z (%0d bits, %h)", cycle, name, width, value[63:0]);
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      cycle++;
      if ($isunknown(upd_credit))
        report_unknown("upd_credit", upd_credit, LANES);
      if ($isunknown(upd_idle))
        report_unknown("upd_idle", upd_idle, 1);
      if ($isunknown(bank_rd_en))
        report_unknown("bank_rd_en", bank_rd_en, BANKS);
      if ($isunknown(bank_wr_en))
        report_unknown("bank_wr_en", bank_wr_en, BANKS);
      if ($isunknown(bank_wr_mask))
        report_unknown("bank_wr_mask", bank_wr_mask, 2 * BANKS);
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_rd_en[bank] === 1'b1 && $isunknown(bank_rd_addr[7*bank +: 7]))
          report_unknown($sformatf("bank_rd_addr[%0d] in a read", bank), bank_rd_addr[7*bank +: 7], 7);
        if (bank_wr_en[bank] === 1'b1 && $isunknown(bank_wr_addr[7*bank +: 7]))
          report_unknown($sformatf("bank_wr_addr[%0d] in a write", bank), bank_wr_addr[7*bank +: 7], 7);
        if (bank_wr_en[bank] === 1'b1 && $isunknown(bank_wr_data[64*bank +: 64]))
          report_unknown($sformatf("bank_wr_data[%0d] in a write", bank), bank_wr_data[64*bank +: 64], 64);
      end
    end
  end

  // CREDITS
  int credits [LANES];
  int sent = 0;
  int reads = 0;
  int writes = 0;

  always @(posedge core_clk) begin
    if (checking) begin
      for (int lane = 0; lane < LANES; lane++)
        if (upd_credit[lane] === 1'b1)
          credits[lane]++;
      for (int bank = 0; bank < BANKS; bank++) begin
        reads += (bank_rd_en[bank] === 1'b1);
        writes += (bank_wr_en[bank] === 1'b1);
      end
    end
  end

  // STIMULUS
  // Index and operand of an idle lane stay unknown, which the interface allows.
  initial begin
    int seed;
    seed = 7;
    for (int lane = 0; lane < LANES; lane++)
      credits[lane] = 8;

    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge core_clk);
    #0.1;
    for (int bank = 0; bank < BANKS; bank++)
      for (int row = 0; row < 128; row++)
        memory[bank][row] = {$urandom(seed), $urandom(seed)};
    memory_loaded = 1'b1;
    cfg_op = 2'd3;

    while (sent < TRAFFIC_UPDATES) begin
      @(negedge core_clk);
      upd_valid = '0;
      upd_index = 'x;
      upd_operand = 'x;
      for (int lane = 0; lane < LANES; lane++) begin
        if (sent < TRAFFIC_UPDATES && credits[lane] > 0 && $urandom(seed) % 4 != 0) begin
          upd_valid[lane] = 1'b1;
          upd_index[10*lane +: 10] = $urandom(seed);
          upd_operand[32*lane +: 32] = $urandom(seed);
          credits[lane]--;
          sent++;
        end
      end
    end
    @(negedge core_clk);
    upd_valid = '0;
    upd_index = 'x;
    upd_operand = 'x;

    while (cycle < CHECK_CYCLES)
      @(posedge core_clk);

    if (writes != TRAFFIC_UPDATES || upd_idle !== 1'b1) begin
      $display("XCHECK ERROR vue_tile: the traffic did not drain, so the data checks are incomplete");
      errors++;
    end
    $display("XCHECK vue_tile: %0d cycles checked after reset, %0d updates sent, %0d reads, %0d writes, upd_idle %b",
             cycle, sent, reads, writes, upd_idle);
    if (errors == 0)
      $display("XCHECK PASS vue_tile");
    else
      $display("XCHECK FAIL vue_tile: %0d errors", errors);
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    $display("XCHECK FAIL vue_tile: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

endmodule

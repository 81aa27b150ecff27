`timescale 1ns/1ps

module vue_top_xcheck;

  localparam real CORE_PERIOD = 1.176;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real FABRIC_OFFSET = 0.31;         // keeps the two clocks from sharing edges
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int BEATS = 1024;
  localparam int EDGE_BEATS = 24;
  localparam int WATCHDOG_CYCLES = 12000;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic edge_valid = 1'b0;
  logic edge_ready;
  logic [383:0] edge_data = 'x;
  logic [7:0] edge_keep = 'x;
  logic edge_last = 1'bx;
  logic vtx_in_valid = 1'b0;
  logic vtx_in_ready;
  logic [255:0] vtx_in_data = 'x;
  logic vtx_out_valid;
  logic vtx_out_ready = 1'b0;
  logic [255:0] vtx_out_data;
  logic hsel = 1'b0;
  logic [11:0] haddr = 'x;
  logic [1:0] htrans = 2'd0;
  logic hwrite = 1'bx;
  logic [2:0] hsize = 'x;
  logic [2:0] hburst = 'x;                      // not used by the slave
  logic [3:0] hprot = 'x;
  logic hmastlock = 1'bx;
  logic hready;
  logic [31:0] hwdata = 'x;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = 'x;
  logic [35:0] scan_out;

  // A single slave on the bus sees its own hreadyout as hready.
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

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(FABRIC_OFFSET);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // UNKNOWN CHECKS
  int core_cycle = 0;
  int fabric_cycle = 0;
  int errors = 0;
  bit checking = 1'b0;

  task automatic report_unknown(input string name, input int cycle, input logic [255:0] value);
    errors++;
    if (errors <= 100)
      $display("XCHECK ERROR vue_top cycle %0d: %s has X or Z (%h)", cycle, name, value);
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      core_cycle++;
      if ($isunknown(edge_ready))
        report_unknown("edge_ready", core_cycle, edge_ready);
      if ($isunknown(vtx_in_ready))
        report_unknown("vtx_in_ready", core_cycle, vtx_in_ready);
      if ($isunknown(vtx_out_valid))
        report_unknown("vtx_out_valid", core_cycle, vtx_out_valid);
      if (vtx_out_valid === 1'b1 && $isunknown(vtx_out_data))
        report_unknown("vtx_out_data in a drain beat", core_cycle, vtx_out_data);
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      fabric_cycle++;
      if ($isunknown(hreadyout))
        report_unknown("hreadyout", fabric_cycle, hreadyout);
      if ($isunknown(hresp))
        report_unknown("hresp", fabric_cycle, hresp);
      if ($isunknown(irq))
        report_unknown("irq", fabric_cycle, irq);
    end
  end

  // AHB MASTER
  // Transfers are single and non-pipelined, and the address and write data are unknown outside
  // their own phases.
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic response);
    @(negedge fabric_clk);
    while (hreadyout !== 1'b1)
      @(negedge fabric_clk);
    hsel = 1'b1;
    htrans = 2'd2;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;

    @(negedge fabric_clk);
    hsel = 1'b0;
    htrans = 2'd0;
    haddr = 'x;
    hwrite = 1'bx;
    hsize = 'x;
    hwdata = write ? data : 'x;
    while (hreadyout !== 1'b1)
      @(negedge fabric_clk);
    read_data = hrdata;
    response = hresp;
    if (!write && !hresp && $isunknown(hrdata))
      report_unknown($sformatf("hrdata on a read of 0x%03h", address), fabric_cycle, hrdata);

    @(negedge fabric_clk);
    hwdata = 'x;
  endtask

  task automatic read_registers();
    logic [31:0] value;
    logic response;
    for (int offset = 0; offset <= 'h18; offset += 4) begin
      ahb_transfer(1'b0, offset, 'x, value, response);
      $display("XCHECK vue_top read 0x%03h = %h, hresp %b", offset, value, response);
    end
    ahb_transfer(1'b0, 12'h100, 'x, value, response);
    if (response !== 1'b1) begin
      $display("XCHECK ERROR vue_top: unmapped read gave hresp %b", response);
      errors++;
    end
  endtask

  // STIMULUS
  int seed = 11;
  int loaded = 0;
  int drained = 0;
  int edge_sent = 0;

  initial begin
    logic [31:0] value;
    logic response;

    // Both resets from power-up, each at its minimum length.
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #0.1;
        core_rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
        #0.1;
        fabric_rst_n = 1'b1;
      end
    join
    checking = 1'b1;

    repeat (4) @(posedge fabric_clk);
    read_registers();

    ahb_transfer(1'b1, 12'h004, 32'h0000_0103, value, response);
    ahb_transfer(1'b1, 12'h008, 32'h0000_0001, value, response);

    // LOAD
    @(posedge core_clk);
    #0.1;
    vtx_in_valid = 1'b1;
    for (int word = 0; word < 8; word++)
      vtx_in_data[32*word +: 32] = $urandom(seed);
    while (loaded < BEATS) begin
      @(negedge core_clk);
      if (vtx_in_ready === 1'b1) begin
        @(posedge core_clk);
        #0.1;
        loaded++;
        for (int word = 0; word < 8; word++)
          vtx_in_data[32*word +: 32] = $urandom(seed);
      end
    end
    vtx_in_valid = 1'b0;
    vtx_in_data = 'x;

    // RUN
    while (edge_sent < EDGE_BEATS) begin
      edge_valid = 1'b1;
      edge_keep = $urandom(seed);
      edge_last = (edge_sent == EDGE_BEATS - 1);
      for (int lane = 0; lane < 8; lane++) begin
        edge_data[48*lane +: 32] = $urandom(seed);
        edge_data[48*lane+32 +: 16] = $urandom(seed) % 8192;
      end
      do
        @(negedge core_clk);
      while (edge_ready !== 1'b1);
      @(posedge core_clk);
      #0.1;
      edge_sent++;
    end
    edge_valid = 1'b0;
    edge_data = 'x;
    edge_keep = 'x;
    edge_last = 1'bx;

    // DRAIN
    while (drained < BEATS) begin
      @(negedge core_clk);
      if (vtx_out_valid === 1'b1 && vtx_out_ready)
        drained++;
      @(posedge core_clk);
      #0.1;
      vtx_out_ready = ($urandom(seed) % 4 != 0);
    end
    vtx_out_ready = 1'b0;

    repeat (40) @(posedge fabric_clk);
    read_registers();
    if (irq !== 1'b1) begin
      $display("XCHECK ERROR vue_top: irq %b after the drain", irq);
      errors++;
    end

    $display("XCHECK vue_top: %0d core and %0d fabric cycles checked after reset, %0d load, %0d edge and %0d drain beats",
             core_cycle, fabric_cycle, loaded, edge_sent, drained);
    if (errors == 0)
      $display("XCHECK PASS vue_top");
    else
      $display("XCHECK FAIL vue_top: %0d errors", errors);
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    $display("XCHECK FAIL vue_top: watchdog after %0d core cycles (%0d load, %0d edge, %0d drain beats)",
             WATCHDOG_CYCLES, loaded, edge_sent, drained);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module vue_top_scan;

  localparam int CHAINS = 36;

  logic shift_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic edge_ready;
  logic vtx_in_ready;
  logic vtx_out_valid;
  logic [255:0] vtx_out_data;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;

  // Both clocks shift from one 10 ns source, so the fabric chain and the core chains share edges.
  vue_top dut (
    .core_clk(shift_clk),
    .fabric_clk(shift_clk),
    .core_rst_n(1'b1),
    .fabric_rst_n(1'b1),
    .edge_valid(1'b0),
    .edge_ready(edge_ready),
    .edge_data(384'd0),
    .edge_keep(8'd0),
    .edge_last(1'b0),
    .vtx_in_valid(1'b0),
    .vtx_in_ready(vtx_in_ready),
    .vtx_in_data(256'd0),
    .vtx_out_valid(vtx_out_valid),
    .vtx_out_ready(1'b0),
    .vtx_out_data(vtx_out_data),
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd0),
    .hburst(3'd0),
    .hprot(4'd0),
    .hmastlock(1'b0),
    .hready(1'b1),
    .hwdata(32'd0),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift #(.CHAINS(CHAINS)) u_shift (
    .clock(shift_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule

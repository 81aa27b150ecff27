// AHB-Lite register slave of the engine on the fabric clock.
module vue_ahb_regs
  import vue_pkg::*;
#(
  parameter int unsigned BANKS = DEFAULT_BANKS
) (
  input  logic clock,
  input  logic reset_n,
  input  logic reset_pin_n,             // fabric_rst_n before its synchronizer
  input  logic scan_mode,
  input  logic hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] htrans,            // bit 0 tells SEQ from NONSEQ, which are treated alike
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic hready,
  input  logic [31:0] hwdata,           // only the defined fields are written
  /* verilator lint_on UNUSEDSIGNAL */
  output logic hreadyout,
  output logic hresp,
  output logic [31:0] hrdata,
  output logic irq,
  output logic start_write,
  output logic [1:0] ctrl_op,
  input  logic start_pending,
  input  logic core_in_reset,
  input  logic snapshot_valid,
  input  phase_e snapshot_phase,
  input  logic snapshot_done,
  input  logic snapshot_after_start,
  input  logic snapshot_cmd_error,
  input  logic snapshot_index_error,
  input  logic [31:0] snapshot_updates,
  input  logic [31:0] snapshot_errors,
  input  logic [31:0] snapshot_iterations
);

  // REGISTER MAP
  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CTRL = 3'd1;
  localparam logic [2:0] REG_CMD = 3'd2;
  localparam logic [2:0] REG_STATUS = 3'd3;
  localparam logic [2:0] REG_UPDATES = 3'd4;
  localparam logic [2:0] REG_ERRORS = 3'd5;
  localparam logic [2:0] REG_ITERATIONS = 3'd6;
  localparam logic [31:0] ID_VALUE = {16'h5655, 8'd1, 8'(BANKS)};

  // ADDRESS PHASE
  // These flops have no reset, so a transfer presented in the first cycles after the fabric reset
  // is kept. One caught at the assertion of a reset ages out of the capture history and is dropped.
  logic transfer;
  logic address_error;
  logic data_phase;
  logic data_write;
  logic data_error;
  logic [2:0] data_register;
  logic [3:0] capture_age;

  assign transfer = hsel && htrans[1] && hready;
  assign address_error = hsize != 3'd2 || haddr[1:0] != 2'd0 || haddr[11:2] > 10'(REG_ITERATIONS);

  always_ff @(posedge clock) begin
    if (transfer) begin
      data_write <= hwrite;
      data_error <= address_error;
      data_register <= haddr[4:2];
    end
  end

  always_ff @(posedge clock) begin
    data_phase <= transfer || (data_phase && !hreadyout);
    capture_age <= {capture_age[2:0], transfer};
  end

  // DATA PHASE RESPONSE
  // A CMD write waits whatever its data, because hwdata arrives too late in the cycle to drive hreadyout.
  // While the reset pin is low the slave answers OKAY at once, takes no START and holds irq low. This follows the pin
  // itself, since the synchronized reset comes two edges late, and scan mode holds it off as it holds the
  // synchronizers. Another write that completes then, or an event that arrives, is undone by the synchronized reset, so
  // only what reaches a port sees the pin: the START, which reaches the core, the response and irq.
  logic pin_reset;
  logic in_reset;
  logic discard;
  logic command_stall;
  logic error_second;
  logic access_done;
  logic write_done;

  assign pin_reset = !(reset_pin_n || scan_mode);
  assign in_reset = !reset_n;
  assign discard = in_reset && capture_age == '0;
  assign command_stall = data_write && data_register == REG_CMD && (start_pending || core_in_reset);

  always_comb begin
    if (pin_reset || !data_phase || error_second)
      hreadyout = 1'b1;
    else if (in_reset)
      hreadyout = discard;
    else
      hreadyout = !data_error && !command_stall;
  end

  assign hresp = !pin_reset && (error_second || (data_phase && data_error && !in_reset));

  always_ff @(posedge clock) begin
    error_second <= data_phase && data_error && !error_second && !in_reset && !pin_reset;
  end

  assign access_done = data_phase && !in_reset && !data_error && !command_stall;
  assign write_done = access_done && data_write;

  // CONTROL AND COMMAND
  logic irq_enable;
  logic status_write;
  logic done_clear;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ctrl_op <= OP_INT_ADD;
      irq_enable <= 1'b0;
    end else if (write_done && data_register == REG_CTRL) begin
      ctrl_op <= hwdata[1:0];
      irq_enable <= hwdata[8];
    end
  end

  assign start_write = write_done && data_register == REG_CMD && hwdata[0] && !pin_reset;
  assign status_write = write_done && data_register == REG_STATUS;
  assign done_clear = start_write || (status_write && hwdata[8]);

  // STATUS
  // An event that arrives with a write-one-to-clear sets the flag. A DONE sampled before the core took the latest START,
  // or arriving as that START completes, is of the iteration before it and is left out.
  phase_e phase;
  logic core_reset_seen;
  logic core_reset_start;
  logic flag_done;
  logic flag_cmd_error;
  logic flag_index_error;
  logic flag_core_reset;

  // CORE_RESET marks a core reset that begins while the fabric is out of reset. The seen flag
  // resets high, so a power-up reset of both domains leaves the flag clear.
  assign core_reset_start = core_in_reset && !core_reset_seen;

  always_ff @(posedge clock) begin
    if (!reset_n)
      core_reset_seen <= 1'b1;
    else
      core_reset_seen <= core_in_reset;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      phase <= PHASE_IDLE;
      flag_done <= 1'b0;
      flag_cmd_error <= 1'b0;
      flag_index_error <= 1'b0;
      flag_core_reset <= 1'b0;
    end else begin
      if (core_in_reset)
        phase <= PHASE_IDLE;
      else if (snapshot_valid)
        phase <= snapshot_phase;
      flag_done <= (snapshot_valid && snapshot_done && snapshot_after_start && !start_write) ||
                   (flag_done && !done_clear);
      flag_cmd_error <= (snapshot_valid && snapshot_cmd_error) || (flag_cmd_error && !(status_write && hwdata[9]));
      flag_index_error <= (snapshot_valid && snapshot_index_error) || (flag_index_error && !(status_write && hwdata[10]));
      flag_core_reset <= core_reset_start || (flag_core_reset && !(status_write && hwdata[11]));
    end
  end

  // COUNTS
  logic [31:0] updates;
  logic [31:0] errors;
  logic [31:0] iterations;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      updates <= '0;
      errors <= '0;
      iterations <= '0;
    end else if (snapshot_valid) begin
      updates <= updates + snapshot_updates;
      errors <= errors + snapshot_errors;
      iterations <= iterations + snapshot_iterations;
    end
  end

  // INTERRUPT
  // Low from the first edge after the reset pin falls, so neither a write that the pin cut nor an event that arrives
  // in the two edges before the synchronized reset can raise it.
  always_ff @(posedge clock) begin
    if (!reset_n)
      irq <= 1'b0;
    else
      irq <= irq_enable && flag_done && !pin_reset;
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (data_register)
      REG_ID:
        read_value = ID_VALUE;
      REG_CTRL:
        read_value = {23'd0, irq_enable, 6'd0, ctrl_op};
      REG_STATUS:
        read_value = {20'd0, flag_core_reset, flag_index_error, flag_cmd_error, flag_done, 5'd0, phase};
      REG_UPDATES:
        read_value = updates;
      REG_ERRORS:
        read_value = errors;
      REG_ITERATIONS:
        read_value = iterations;
      default:
        read_value = '0;
    endcase
  end

  assign hrdata = (data_phase && !data_write && !data_error) ? read_value : '0;

endmodule

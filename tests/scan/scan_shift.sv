`timescale 1ns/1ps

module scan_shift #(
  parameter int CHAINS = 4
) (
  output logic clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD = 10.0;
  localparam int MARGIN = 16;
  localparam int WALK = 64;                     // walking ones at the triangular offsets 0, 1, 3, 6, ...
  localparam int REPORT_LIMIT = 4;

  int length [CHAINS];
  int measured [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  logic stimulus [];
  int longest;
  int cycles;
  int failures;

  initial clock = 1'b0;
  always #(PERIOD / 2.0) clock = ~clock;

  function automatic logic walking_bit(input int offset);
    int step;
    int position;
    position = 0;
    step = 1;
    while (position < offset) begin
      position += step;
      step += 1;
    end
    return position == offset;
  endfunction

  initial begin
    int seed;
    int value;
    failures = 0;
    scan_in = 'x;

    // CHAIN LENGTHS
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value) || value < 1) begin
        $display("SCAN ERROR chain %0d has no traced length", c);
        failures += 1;
        value = 1;
      end
      length[c] = value;
      if (length[c] > longest) longest = length[c];
    end

    // STIMULUS
    // Walking ones lead the pattern and random bits follow, so every flop holds a known bit after its chain length.
    cycles = WALK + 2 * longest + MARGIN;
    stimulus = new[CHAINS * cycles];
    for (int c = 0; c < CHAINS; c++) begin
      seed = 1000 + 17 * c;
      for (int k = 0; k < cycles; k++) begin
        if (k < WALK)
          stimulus[c * cycles + k] = walking_bit(k);
        else
          stimulus[c * cycles + k] = $random(seed) & 1;
      end
      measured[c] = 0;
      mismatches[c] = 0;
      unknowns[c] = 0;
    end
    $display("SCAN SHIFT chains %0d longest %0d cycles %0d", CHAINS, longest, cycles);

    // SHIFT AND COMPARE
    // Input bit k is captured by rising edge k, so it leaves the last of L flops after edge k + L - 1.
    // The flops start unknown, and the first known bit at scan_out gives the measured length.
    for (int k = 0; k <= cycles; k++) begin
      @(negedge clock);
      if (k > 0) begin
        for (int c = 0; c < CHAINS; c++) begin
          int j;
          logic expected;
          j = k - 1;
          if (measured[c] == 0 && scan_out[c] !== 1'bx && scan_out[c] !== 1'bz)
            measured[c] = j + 1;
          if (j >= length[c] - 1) begin
            expected = stimulus[c * cycles + j - length[c] + 1] ^ logic'(length[c] % 2);
            if (scan_out[c] === 1'bx || scan_out[c] === 1'bz) begin
              unknowns[c] += 1;
              if (unknowns[c] <= REPORT_LIMIT)
                $display("SCAN ERROR chain %0d scan_out is %b after edge %0d", c, scan_out[c], j);
            end else if (scan_out[c] !== expected) begin
              mismatches[c] += 1;
              if (mismatches[c] <= REPORT_LIMIT)
                $display("SCAN ERROR chain %0d scan_out is %b after edge %0d, expected %b", c, scan_out[c], j, expected);
            end
          end
        end
      end
      if (k % 500 == 0)
        $display("SCAN PROGRESS edge %0d of %0d", k, cycles);
      if (k < cycles) begin
        for (int c = 0; c < CHAINS; c++)
          scan_in[c] = stimulus[c * cycles + k];
      end
    end

    // RESULTS
    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN CHAIN %0d traced %0d measured %0d inverted %0d mismatches %0d unknown %0d",
        c, length[c], measured[c], length[c] % 2, mismatches[c], unknowns[c]);
      if (measured[c] != length[c] || mismatches[c] != 0 || unknowns[c] != 0)
        failures += 1;
    end
    if (failures == 0)
      $display("SCAN TB PASS");
    else
      $display("SCAN TB FAIL %0d chains", failures);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * 50.0);
    wait (cycles > 0);
    #(PERIOD * (cycles + 100));
    $display("SCAN TB FAIL watchdog after %0d cycles", cycles);
    $finish;
  end

endmodule

package vue_ref_pkg;

  // SIZES
  parameter int BANKS = 4;
  parameter int TILES = 8;
  parameter int LANES = 8;
  parameter int INTERVAL = 2048 * BANKS;          // vertices per interval
  parameter int TILE_VERTICES = INTERVAL / TILES;
  parameter int LOCAL_WIDTH = $clog2(TILE_VERTICES);
  parameter int BANK_WIDTH = (BANKS > 1) ? $clog2(BANKS) : 1;
  parameter int ROW_WIDTH = 7;
  parameter int BEATS = 256 * BANKS;              // load and drain beats

  // OPERATIONS
  parameter logic [1:0] OP_INT_ADD = 2'd0;
  parameter logic [1:0] OP_INT_MIN = 2'd1;
  parameter logic [1:0] OP_INT_MAX = 2'd2;
  parameter logic [1:0] OP_FP32_ADD = 2'd3;

  parameter logic [31:0] FP32_QNAN = 32'h7FC0_0000;

  // Exact sums are held in units of the smallest subnormal (2^-149). The largest
  // significand (24 bits) shifted by the largest exponent step (253) needs 277 bits.
  parameter int EXACT_WIDTH = 280;

  // FP32 ADD
  function automatic logic [31:0] ref_fp32_add(input logic [31:0] a, input logic [31:0] b);
    logic sign_a;
    logic sign_b;
    logic [7:0] exp_a;
    logic [7:0] exp_b;
    logic [22:0] frac_a;
    logic [22:0] frac_b;
    logic [EXACT_WIDTH-1:0] mag_a;
    logic [EXACT_WIDTH-1:0] mag_b;
    logic [EXACT_WIDTH-1:0] mag_sum;
    logic [EXACT_WIDTH-1:0] rest;
    logic [EXACT_WIDTH-1:0] half_unit;
    logic [24:0] kept;
    logic sign_sum;
    int msb;
    int shift;
    int biased;

    sign_a = a[31];
    sign_b = b[31];
    exp_a = a[30:23];
    exp_b = b[30:23];
    frac_a = a[22:0];
    frac_b = b[22:0];

    // specials
    if ((exp_a == 8'hFF && frac_a != 0) || (exp_b == 8'hFF && frac_b != 0))
      return FP32_QNAN;
    if (exp_a == 8'hFF && exp_b == 8'hFF)
      return (sign_a == sign_b) ? a : FP32_QNAN;
    if (exp_a == 8'hFF)
      return a;
    if (exp_b == 8'hFF)
      return b;

    // exact magnitudes
    mag_a = '0;
    mag_b = '0;
    mag_a[23:0] = {(exp_a != 0), frac_a};
    mag_b[23:0] = {(exp_b != 0), frac_b};
    if (exp_a > 1)
      mag_a = mag_a << (exp_a - 1);
    if (exp_b > 1)
      mag_b = mag_b << (exp_b - 1);

    // exact signed sum
    if (sign_a == sign_b) begin
      mag_sum = mag_a + mag_b;
      sign_sum = sign_a;
    end else if (mag_a >= mag_b) begin
      mag_sum = mag_a - mag_b;
      sign_sum = sign_a;
    end else begin
      mag_sum = mag_b - mag_a;
      sign_sum = sign_b;
    end

    if (mag_sum == 0)
      return {sign_a & sign_b, 31'd0};

    // Below 2^24 units the sum is a subnormal or the smallest normal binade, and its
    // integer value is already the encoding of exponent and fraction.
    msb = 0;
    for (int i = 0; i < EXACT_WIDTH; i++)
      if (mag_sum[i])
        msb = i;
    if (msb <= 23)
      return {sign_sum, mag_sum[30:0]};

    // round to nearest even
    shift = msb - 23;
    kept = 25'(mag_sum >> shift);
    rest = mag_sum & ((EXACT_WIDTH'(1) << shift) - 1);
    half_unit = EXACT_WIDTH'(1) << (shift - 1);
    if (rest > half_unit || (rest == half_unit && kept[0]))
      kept = kept + 1;
    if (kept[24]) begin
      kept = kept >> 1;
      shift = shift + 1;
    end

    biased = shift + 1;
    if (biased >= 255)
      return {sign_sum, 8'hFF, 23'd0};
    return {sign_sum, 8'(biased), kept[22:0]};
  endfunction

  // OPERATION APPLY
  function automatic logic [31:0] ref_apply(input logic [1:0] op, input logic [31:0] old,
                                            input logic [31:0] operand);
    case (op)
      OP_INT_ADD: return old + operand;
      OP_INT_MIN: return ($signed(operand) < $signed(old)) ? operand : old;
      OP_INT_MAX: return ($signed(operand) > $signed(old)) ? operand : old;
      default: return ref_fp32_add(old, operand);
    endcase
  endfunction

  // VERTEX MAPPING
  function automatic logic ref_in_range(input logic [15:0] v);
    return int'(v) < INTERVAL;
  endfunction

  function automatic logic [2:0] ref_tile(input logic [15:0] v);
    return 3'(int'(v) % TILES);
  endfunction

  function automatic logic [LOCAL_WIDTH-1:0] ref_local(input logic [15:0] v);
    return LOCAL_WIDTH'(int'(v) / TILES);
  endfunction

  function automatic logic [BANK_WIDTH-1:0] ref_bank(input logic [LOCAL_WIDTH-1:0] l);
    return BANK_WIDTH'(int'(l) % BANKS);
  endfunction

  function automatic logic ref_half(input logic [LOCAL_WIDTH-1:0] l);
    return 1'((int'(l) / BANKS) % 2);
  endfunction

  function automatic logic [ROW_WIDTH-1:0] ref_row(input logic [LOCAL_WIDTH-1:0] l);
    return ROW_WIDTH'((int'(l) / BANKS) / 2);
  endfunction

  // inverse of ref_bank, ref_half and ref_row
  function automatic logic [LOCAL_WIDTH-1:0] ref_local_of(input int bank, input int half, input int row);
    return LOCAL_WIDTH'((row * 2 + half) * BANKS + bank);
  endfunction

endpackage

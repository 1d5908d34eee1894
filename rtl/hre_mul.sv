// FP32 to FP64 multiplier

module hre_mul
  import hre_pkg::*;
#(
  parameter int CONTROL_BITS = 1
) (
  input  logic                    clock,
  input  logic                    reset,
  input  logic [31:0]             a,
  input  logic [31:0]             b,
  input  logic [CONTROL_BITS-1:0] control_in,
  output logic [63:0]             product,
  output logic [CONTROL_BITS-1:0] control_out
);

  // Booth digits of a 24-bit unsigned multiplier
  localparam int DIGITS = 13;

  // Cycle 0: unpack, Booth encode, compress

  logic        a_denormal;
  logic        b_denormal;
  logic        a_zero;
  logic        b_zero;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;
  logic [7:0]  a_effective;
  logic [7:0]  b_effective;
  logic [4:0]  a_leading;
  logic [4:0]  b_leading;

  assign a_denormal = ~|a[30:23];
  assign b_denormal = ~|b[30:23];
  assign a_zero = a_denormal & ~|a[22:0];
  assign b_zero = b_denormal & ~|b[22:0];
  assign a_nan = (&a[30:23]) & |a[22:0];
  assign b_nan = (&b[30:23]) & |b[22:0];
  assign a_inf = (&a[30:23]) & ~|a[22:0];
  assign b_inf = (&b[30:23]) & ~|b[22:0];
  assign a_mantissa = {~a_denormal, a[22:0]};
  assign b_mantissa = {~b_denormal, b[22:0]};
  assign a_effective = {a[30:24], a[23] | a_denormal};
  assign b_effective = {b[30:24], b[23] | b_denormal};

  // Count leading zeros of subnormal mantissas
  always_comb begin
    a_leading = 5'd0;
    b_leading = 5'd0;
    for (int i = 0; i < 24; i++) begin
      if (a_mantissa[i]) begin
        a_leading = 5'(23 - i);
      end
      if (b_mantissa[i]) begin
        b_leading = 5'(23 - i);
      end
    end
  end

  // Recode b into radix-4 digits
  logic [25:0]       multiplier;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_negative;

  assign multiplier = {2'b00, b_mantissa};

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      logic low;
      low = (i == 0) ? 1'b0 : multiplier[2 * i - 1];
      digit_one[i] = multiplier[2 * i] ^ low;
      digit_two[i] = (multiplier[2 * i + 1] & ~multiplier[2 * i] & ~low) | (~multiplier[2 * i + 1] & multiplier[2 * i] & low);
      digit_negative[i] = multiplier[2 * i + 1] & ~(multiplier[2 * i] & low);
    end
  end

  // Select partial products. Rows are held modulo 2^48, which the
  // product never reaches, so signs extend to the top bit. Each negative
  // row is inverted here and its +1 goes into one shared correction row.
  logic [47:0] rows [DIGITS + 1];

  always_comb begin
    rows[DIGITS] = '0;
    for (int i = 0; i < DIGITS; i++) begin
      logic [47:0] magnitude;
      magnitude = digit_one[i] ? {24'd0, a_mantissa} : (digit_two[i] ? {23'd0, a_mantissa, 1'b0} : 48'd0);
      rows[i] = (magnitude ^ {48{digit_negative[i]}}) << (2 * i);
      rows[DIGITS][2 * i] = digit_negative[i];
    end
  end

  // Compress 14 rows to 4
  logic [47:0] level1 [10];
  logic [47:0] level2 [7];
  logic [47:0] level3 [5];
  logic [47:0] level4 [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      level1[2 * k] = rows[3 * k] ^ rows[3 * k + 1] ^ rows[3 * k + 2];
      level1[2 * k + 1] = ((rows[3 * k] & rows[3 * k + 1]) | (rows[3 * k] & rows[3 * k + 2]) | (rows[3 * k + 1] & rows[3 * k + 2])) << 1;
    end
    level1[8] = rows[12];
    level1[9] = rows[13];
    for (int k = 0; k < 3; k++) begin
      level2[2 * k] = level1[3 * k] ^ level1[3 * k + 1] ^ level1[3 * k + 2];
      level2[2 * k + 1] = ((level1[3 * k] & level1[3 * k + 1]) | (level1[3 * k] & level1[3 * k + 2]) | (level1[3 * k + 1] & level1[3 * k + 2])) << 1;
    end
    level2[6] = level1[9];
    for (int k = 0; k < 2; k++) begin
      level3[2 * k] = level2[3 * k] ^ level2[3 * k + 1] ^ level2[3 * k + 2];
      level3[2 * k + 1] = ((level2[3 * k] & level2[3 * k + 1]) | (level2[3 * k] & level2[3 * k + 2]) | (level2[3 * k + 1] & level2[3 * k + 2])) << 1;
    end
    level3[4] = level2[6];
    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
    level4[2] = level3[3];
    level4[3] = level3[4];
  end

  logic [47:0]             stage1_rows [4];
  logic                    stage1_sign;
  logic [8:0]              stage1_exponent_sum;
  logic [5:0]              stage1_shift;
  logic                    stage1_nan;
  logic                    stage1_inf;
  logic                    stage1_zero;
  logic [CONTROL_BITS-1:0] stage1_control;

  always_ff @(posedge clock) begin
    stage1_rows <= level4;
    stage1_sign <= a[31] ^ b[31];
    stage1_exponent_sum <= {1'b0, a_effective} + {1'b0, b_effective};
    stage1_shift <= {1'b0, a_leading} + {1'b0, b_leading};
    stage1_nan <= a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);
    stage1_inf <= a_inf | b_inf;
    stage1_zero <= a_zero | b_zero;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      stage1_control <= '0;
    end else begin
      stage1_control <= control_in;
    end
  end

  // Cycle 1: last compressor rows and exponent

  logic [47:0] level5 [3];
  logic [47:0] level6 [2];
  logic [10:0] exponent_base;

  always_comb begin
    level5[0] = stage1_rows[0] ^ stage1_rows[1] ^ stage1_rows[2];
    level5[1] = ((stage1_rows[0] & stage1_rows[1]) | (stage1_rows[0] & stage1_rows[2]) | (stage1_rows[1] & stage1_rows[2])) << 1;
    level5[2] = stage1_rows[3];
    level6[0] = level5[0] ^ level5[1] ^ level5[2];
    level6[1] = ((level5[0] & level5[1]) | (level5[0] & level5[2]) | (level5[1] & level5[2])) << 1;
  end

  // Rebias for FP64 with the leading one at product bit 47
  assign exponent_base = {2'b00, stage1_exponent_sum} + 11'd770 - {5'd0, stage1_shift};

  logic [47:0]             stage2_sum;
  logic [47:0]             stage2_carry;
  logic                    stage2_sign;
  logic [10:0]             stage2_exponent_high;
  logic [10:0]             stage2_exponent_low;
  logic [5:0]              stage2_shift;
  logic                    stage2_nan;
  logic                    stage2_inf;
  logic                    stage2_zero;
  logic [CONTROL_BITS-1:0] stage2_control;

  always_ff @(posedge clock) begin
    stage2_sum <= level6[0];
    stage2_carry <= level6[1];
    stage2_sign <= stage1_sign;
    stage2_exponent_high <= exponent_base;
    stage2_exponent_low <= exponent_base - 11'd1;
    stage2_shift <= stage1_shift;
    stage2_nan <= stage1_nan;
    stage2_inf <= stage1_inf;
    stage2_zero <= stage1_zero;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      stage2_control <= '0;
    end else begin
      stage2_control <= stage1_control;
    end
  end

  // Cycle 2: final add, normalise and pack

  logic [47:0] mantissa_product;
  logic [47:0] normalized;
  logic [63:0] result;

  assign mantissa_product = stage2_sum + stage2_carry;

  // Undo the subnormal leading zeros, exact because both factors had them as trailing zeros
  assign normalized = mantissa_product << stage2_shift;

  always_comb begin
    if (stage2_nan) begin
      result = FP64_QNAN;
    end else if (stage2_inf) begin
      result = {stage2_sign, 11'h7FF, 52'd0};
    end else if (stage2_zero) begin
      result = {stage2_sign, 63'd0};
    end else if (normalized[47]) begin
      result = {stage2_sign, stage2_exponent_high, normalized[46:0], 5'd0};
    end else begin
      result = {stage2_sign, stage2_exponent_low, normalized[45:0], 6'd0};
    end
  end

  always_ff @(posedge clock) begin
    product <= result;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      control_out <= '0;
    end else begin
      control_out <= stage2_control;
    end
  end

endmodule

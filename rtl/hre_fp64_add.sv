// FP64 adder

module hre_fp64_add
  import hre_pkg::*;
(
  input  logic        clock,
  input  logic        enable,
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic [63:0] sum
);

  // Cycle 0: classify, compare and swap

  logic [10:0] a_exponent;
  logic [10:0] b_exponent;
  logic        a_denormal;
  logic        b_denormal;
  logic        a_max_exponent;
  logic        b_max_exponent;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic [10:0] a_effective;
  logic [10:0] b_effective;
  logic [11:0] a_minus_b;
  logic [11:0] b_minus_a;
  logic [5:0]  a_minus_b_clamped;
  logic [5:0]  b_minus_a_clamped;
  logic        swap;

  assign a_exponent = a[62:52];
  assign b_exponent = b[62:52];
  assign a_denormal = ~|a_exponent;
  assign b_denormal = ~|b_exponent;
  assign a_max_exponent = &a_exponent;
  assign b_max_exponent = &b_exponent;
  assign a_nan = a_max_exponent & |a[51:0];
  assign b_nan = b_max_exponent & |b[51:0];
  assign a_inf = a_max_exponent & ~|a[51:0];
  assign b_inf = b_max_exponent & ~|b[51:0];

  // Treat a zero exponent field as 1 so subnormals align exactly
  assign a_effective = {a_exponent[10:1], a_exponent[0] | a_denormal};
  assign b_effective = {b_exponent[10:1], b_exponent[0] | b_denormal};

  // Form both exponent differences ahead of the swap
  assign a_minus_b = {1'b0, a_effective} - {1'b0, b_effective};
  assign b_minus_a = {1'b0, b_effective} - {1'b0, a_effective};
  assign a_minus_b_clamped = (|a_minus_b[11:6]) ? 6'd63 : a_minus_b[5:0];
  assign b_minus_a_clamped = (|b_minus_a[11:6]) ? 6'd63 : b_minus_a[5:0];

  // Order by magnitude so that a subtraction never goes negative
  assign swap = b[62:0] > a[62:0];

  logic        stage1_sign;
  logic        stage1_subtract;
  logic [10:0] stage1_exponent;
  logic [52:0] stage1_big;
  logic [52:0] stage1_small;
  logic [5:0]  stage1_shift;
  logic        stage1_nan;
  logic        stage1_inf;
  logic        stage1_inf_sign;

  always_ff @(posedge clock) begin
    if (enable) begin
      stage1_subtract <= a[63] ^ b[63];
      stage1_nan <= a_nan | b_nan | (a_inf & b_inf & (a[63] ^ b[63]));
      stage1_inf <= a_inf | b_inf;
      stage1_inf_sign <= a_inf ? a[63] : b[63];
      if (swap) begin
        stage1_sign <= b[63];
        stage1_exponent <= b_effective;
        stage1_big <= {~b_denormal, b[51:0]};
        stage1_small <= {~a_denormal, a[51:0]};
        stage1_shift <= b_minus_a_clamped;
      end else begin
        stage1_sign <= a[63];
        stage1_exponent <= a_effective;
        stage1_big <= {~a_denormal, a[51:0]};
        stage1_small <= {~b_denormal, b[51:0]};
        stage1_shift <= a_minus_b_clamped;
      end
    end
  end

  // Cycle 1: align and add

  // The frame is 57 bits: carry, 53 mantissa bits, guard, round, sticky
  logic [55:0] aligned;
  logic [52:0] shifted_out;
  logic        sticky;
  logic [56:0] big_frame;
  logic [56:0] small_frame;
  logic [56:0] raw_sum;
  logic [56:0] limit;

  assign aligned = {stage1_small, 3'b000} >> stage1_shift;

  // Collect the bits that fall below the frame
  always_comb begin
    for (int i = 0; i < 53; i++) begin
      shifted_out[i] = stage1_small[i] & (7'(i + 3) < {1'b0, stage1_shift});
    end
  end

  assign sticky = |shifted_out;
  assign big_frame = {1'b0, stage1_big, 3'b000};
  assign small_frame = {1'b0, aligned[55:1], aligned[0] | sticky};
  assign raw_sum = stage1_subtract ? big_frame - small_frame : big_frame + small_frame;

  // Mark the lowest exponent the normaliser may reach. A 1 at bit
  // 56 - exponent stops the leading-zero count there, which leaves a
  // subnormal result unnormalised instead of underflowing the exponent.
  always_comb begin
    for (int j = 0; j < 57; j++) begin
      limit[j] = stage1_exponent == 11'(56 - j);
    end
  end

  logic        stage2_sign;
  logic        stage2_subtract;
  logic [10:0] stage2_exponent;
  logic [56:0] stage2_sum;
  logic [56:0] stage2_limit;
  logic        stage2_nan;
  logic        stage2_inf;
  logic        stage2_inf_sign;

  always_ff @(posedge clock) begin
    if (enable) begin
      stage2_sign <= stage1_sign;
      stage2_subtract <= stage1_subtract;
      stage2_exponent <= stage1_exponent;
      stage2_sum <= raw_sum;
      stage2_limit <= limit;
      stage2_nan <= stage1_nan;
      stage2_inf <= stage1_inf;
      stage2_inf_sign <= stage1_inf_sign;
    end
  end

  // Cycle 2: count leading zeros and normalise

  logic [63:0] count_input;
  logic [7:0]  byte_zero;
  logic [2:0]  byte_count [8];
  logic [2:0]  lead_byte;
  logic [5:0]  leading_zeros;
  logic [56:0] normalized;
  logic [10:0] normalized_exponent;

  // Pad with a 1 below the frame so the count never exceeds 57
  assign count_input = {stage2_sum | stage2_limit, 7'b1000000};

  // Count within each byte
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      byte_zero[g] = ~|count_input[8 * g +: 8];
      byte_count[g] = 3'd7;
      for (int i = 0; i < 8; i++) begin
        if (count_input[8 * g + i]) begin
          byte_count[g] = 3'(7 - i);
        end
      end
    end
  end

  // Find the leading byte
  always_comb begin
    lead_byte = 3'd7;
    for (int g = 0; g < 8; g++) begin
      if (!byte_zero[g]) begin
        lead_byte = 3'(7 - g);
      end
    end
  end

  assign leading_zeros = {lead_byte, byte_count[3'd7 - lead_byte]};
  assign normalized = stage2_sum << leading_zeros;
  assign normalized_exponent = stage2_exponent + 11'd1 - {5'd0, leading_zeros};

  logic        stage3_sign;
  logic        stage3_zero;
  logic        stage3_zero_sign;
  logic [10:0] stage3_exponent;
  logic        stage3_hidden;
  logic [51:0] stage3_fraction;
  logic        stage3_guard;
  logic        stage3_sticky;
  logic        stage3_nan;
  logic        stage3_inf;
  logic        stage3_inf_sign;

  // An exact cancellation gives +0, a sum of two zeros keeps their sign
  always_ff @(posedge clock) begin
    if (enable) begin
      stage3_sign <= stage2_sign;
      stage3_zero <= ~|stage2_sum;
      stage3_zero_sign <= stage2_sign & ~stage2_subtract;
      stage3_exponent <= normalized_exponent;
      stage3_hidden <= normalized[56];
      stage3_fraction <= normalized[55:4];
      stage3_guard <= normalized[3];
      stage3_sticky <= |normalized[2:0];
      stage3_nan <= stage2_nan;
      stage3_inf <= stage2_inf;
      stage3_inf_sign <= stage2_inf_sign;
    end
  end

  // Cycle 3: round and pack

  logic        round_up;
  logic [10:0] packed_exponent;
  logic [62:0] rounded;
  logic        overflow;
  logic [63:0] result;

  assign round_up = stage3_guard & (stage3_sticky | stage3_fraction[0]);
  assign packed_exponent = stage3_hidden ? stage3_exponent : 11'd0;

  // Let the rounding carry run into the exponent field
  assign rounded = {packed_exponent, stage3_fraction} + {62'd0, round_up};
  assign overflow = stage3_hidden & (&stage3_exponent);

  always_comb begin
    if (stage3_nan) begin
      result = FP64_QNAN;
    end else if (stage3_inf) begin
      result = {stage3_inf_sign, 11'h7FF, 52'd0};
    end else if (stage3_zero) begin
      result = {stage3_zero_sign, 63'd0};
    end else if (overflow) begin
      result = {stage3_sign, 11'h7FF, 52'd0};
    end else begin
      result = {stage3_sign, rounded};
    end
  end

  always_ff @(posedge clock) begin
    if (enable) begin
      sum <= result;
    end
  end

endmodule

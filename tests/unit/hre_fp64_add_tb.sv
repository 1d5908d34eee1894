// FP64 adder testbench

module hre_fp64_add_tb;

  localparam logic [63:0] QUIET_NAN = 64'h7FF8_0000_0000_0000;
  localparam int RANDOM_CASES = 300000;
  localparam int LATENCY = 4;

  logic        clock = 1'b0;
  logic        enable = 1'b1;
  logic [63:0] a = '0;
  logic [63:0] b = '0;
  logic [63:0] sum;

  hre_fp64_add dut (
    .clock  (clock),
    .enable (enable),
    .a      (a),
    .b      (b),
    .sum    (sum)
  );

  always #0.625 clock = ~clock;

  // Operands worth a directed pass
  logic [63:0] special [22] = '{
    64'h0000_0000_0000_0000,
    64'h8000_0000_0000_0000,
    64'h7FF0_0000_0000_0000,
    64'hFFF0_0000_0000_0000,
    64'h7FF8_0000_0000_0000,
    64'hFFF8_0000_0000_0001,
    64'h7FF0_0000_0000_0001,
    64'h0000_0000_0000_0001,
    64'h8000_0000_0000_0001,
    64'h000F_FFFF_FFFF_FFFF,
    64'h800F_FFFF_FFFF_FFFF,
    64'h0010_0000_0000_0000,
    64'h8010_0000_0000_0000,
    64'h0010_0000_0000_0001,
    64'h7FEF_FFFF_FFFF_FFFF,
    64'hFFEF_FFFF_FFFF_FFFF,
    64'h7FE0_0000_0000_0000,
    64'h3FF0_0000_0000_0000,
    64'hBFF0_0000_0000_0000,
    64'h3CA0_0000_0000_0000,
    64'h3FF0_0000_0000_0001,
    64'hBCA0_0000_0000_0000
  };

  // Reference sum with the canonical NaN
  function automatic logic [63:0] reference_sum(input logic [63:0] x, input logic [63:0] y);
    logic [63:0] result;
    result = $realtobits($bitstoreal(x) + $bitstoreal(y));
    if (&result[62:52] && |result[51:0]) begin
      return QUIET_NAN;
    end
    return result;
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [63:0] with_exponent(input logic [63:0] x, input int exponent);
    int clamped;
    clamped = exponent < 0 ? 0 : (exponent > 2046 ? 2046 : exponent);
    return {x[63], 11'(clamped), x[51:0]};
  endfunction

  // Draw one operand pair from a mix of hard regions
  task automatic random_pair(output logic [63:0] x, output logic [63:0] y);
    int mode;
    int exponent;
    mode = $urandom_range(0, 10);
    x = random64();
    y = random64();
    exponent = $urandom_range(1, 2046);
    case (mode)
      0: begin
      end
      1: begin
        x = with_exponent(x, exponent);
        y = with_exponent(y, exponent + $urandom_range(0, 6) - 3);
      end
      2: begin
        x = with_exponent(x, exponent);
        y = with_exponent(y, exponent - $urandom_range(48, 66));
      end
      3: begin
        x = with_exponent(x, exponent);
        y = {y[63], 11'(exponent > 53 ? exponent - 53 : 0), 52'd0};
        if ($urandom_range(0, 1) == 1) begin
          y[52 - $urandom_range(1, 8)] = 1'b1;
        end
      end
      4: begin
        x = with_exponent(x, $urandom_range(0, 2));
        y = with_exponent(y, $urandom_range(0, 2));
      end
      5: begin
        x = with_exponent(x, $urandom_range(2043, 2046));
        y = with_exponent(y, $urandom_range(2040, 2046));
      end
      6: begin
        x = special[$urandom_range(0, 21)];
        if ($urandom_range(0, 1) == 1) begin
          y = special[$urandom_range(0, 21)];
        end
      end
      7: begin
        x = with_exponent(x, exponent);
        y = {~x[63], x[62:0] ^ 63'($urandom_range(0, 255))};
      end
      8: begin
        x = $realtobits(real'(int'($urandom_range(0, 2000)) - 1000));
        y = $realtobits(real'(int'($urandom_range(0, 2000)) - 1000));
      end
      9: begin
        x = with_exponent(x, exponent);
        y = with_exponent(y, exponent - $urandom_range(0, 64));
      end
      default: begin
        x = with_exponent(x, $urandom_range(0, 60));
        y = with_exponent(y, $urandom_range(0, 60));
      end
    endcase
    if ($urandom_range(0, 1) == 1) begin
      {x, y} = {y, x};
    end
  endtask

  // Expected results travel in a model of the pipeline
  logic [63:0] expected [LATENCY];
  logic [63:0] expected_a [LATENCY];
  logic [63:0] expected_b [LATENCY];
  logic        expected_valid [LATENCY];
  logic        drive_valid = 1'b0;
  int          checked = 0;
  int          errors = 0;
  int          subnormal_results = 0;
  int          zero_results = 0;
  int          inf_results = 0;
  int          nan_results = 0;
  int          rounding_ties = 0;

  initial begin
    for (int i = 0; i < LATENCY; i++) begin
      expected_valid[i] = 1'b0;
    end
  end

  always @(posedge clock) begin
    if (enable) begin
      for (int i = LATENCY - 1; i > 0; i--) begin
        expected[i] <= expected[i - 1];
        expected_a[i] <= expected_a[i - 1];
        expected_b[i] <= expected_b[i - 1];
        expected_valid[i] <= expected_valid[i - 1];
      end
      expected[0] <= reference_sum(a, b);
      expected_a[0] <= a;
      expected_b[0] <= b;
      expected_valid[0] <= drive_valid;
    end
  end

  // Compare every result that reaches the output
  task automatic check_output();
    if (expected_valid[LATENCY - 1]) begin
      checked++;
      count_class(expected[LATENCY - 1]);
      if (sum !== expected[LATENCY - 1]) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH a=%h b=%h sum=%h expected=%h", expected_a[LATENCY - 1], expected_b[LATENCY - 1], sum, expected[LATENCY - 1]);
        end
      end
    end
  endtask

  // Tally the kinds of result seen
  task automatic count_class(input logic [63:0] value);
    if (value[62:52] == 11'd0 && value[51:0] != 52'd0) begin
      subnormal_results++;
    end
    if (value[62:0] == 63'd0) begin
      zero_results++;
    end
    if (value[62:0] == 63'h7FF0_0000_0000_0000) begin
      inf_results++;
    end
    if (value == QUIET_NAN) begin
      nan_results++;
    end
  endtask

  // Count exact halfway cases reaching the rounder
  always @(posedge clock) begin
    if (enable && dut.stage3_guard && !dut.stage3_sticky) begin
      rounding_ties++;
    end
  end

  task automatic apply(input logic [63:0] x, input logic [63:0] y, input logic advance);
    @(negedge clock);
    check_output();
    a = x;
    b = y;
    enable = advance;
    drive_valid = 1'b1;
  endtask

  initial begin
    logic [63:0] x;
    logic [63:0] y;

    // Run every pair of special operands
    $display("fp64_add: directed pairs");
    for (int i = 0; i < 22; i++) begin
      for (int j = 0; j < 22; j++) begin
        apply(special[i], special[j], 1'b1);
      end
    end

    // Run random pairs, with stalls in the second half
    for (int n = 0; n < RANDOM_CASES; n++) begin
      random_pair(x, y);
      apply(x, y, n < RANDOM_CASES / 2 || $urandom_range(0, 7) != 0);
      while (!enable) begin
        apply(x, y, $urandom_range(0, 1) == 1);
      end
      if ((n + 1) % 50000 == 0) begin
        $display("fp64_add: %0d random pairs applied, %0d checked, %0d errors", n + 1, checked, errors);
      end
    end

    // Flush the pipeline
    @(negedge clock);
    check_output();
    drive_valid = 1'b0;
    enable = 1'b1;
    repeat (LATENCY + 1) begin
      @(negedge clock);
      check_output();
    end

    $display("fp64_add: results seen: %0d subnormal, %0d zero, %0d inf, %0d NaN, %0d ties", subnormal_results, zero_results, inf_results, nan_results, rounding_ties);
    $display("fp64_add: %0d results checked, %0d errors", checked, errors);
    if (errors != 0 || checked < 200000) begin
      $display("FAIL hre_fp64_add");
      $fatal(1);
    end
    $display("PASS hre_fp64_add");
    $finish;
  end

endmodule

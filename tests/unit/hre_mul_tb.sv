// FP32 multiplier testbench

module hre_mul_tb;

  localparam logic [63:0] QUIET_NAN = 64'h7FF8_0000_0000_0000;
  localparam int RANDOM_CASES = 250000;
  localparam int LATENCY = 3;
  localparam int CONTROL_BITS = 10;

  logic                    clock = 1'b0;
  logic                    reset = 1'b1;
  logic [31:0]             a = '0;
  logic [31:0]             b = '0;
  logic [CONTROL_BITS-1:0] control_in = '0;
  logic [63:0]             product;
  logic [CONTROL_BITS-1:0] control_out;

  hre_mul #(
    .CONTROL_BITS (CONTROL_BITS)
  ) dut (
    .clock       (clock),
    .reset       (reset),
    .a           (a),
    .b           (b),
    .control_in  (control_in),
    .product     (product),
    .control_out (control_out)
  );

  always #0.625 clock = ~clock;

  logic [31:0] special [14] = '{
    32'h0000_0000,
    32'h8000_0000,
    32'h7F80_0000,
    32'hFF80_0000,
    32'h7FC0_0000,
    32'hFF80_0001,
    32'h0000_0001,
    32'h8000_0001,
    32'h007F_FFFF,
    32'h0080_0000,
    32'h7F7F_FFFF,
    32'hFF7F_FFFF,
    32'h3F80_0000,
    32'h0040_0000
  };

  // Exact value of an FP32 operand as a double
  function automatic real value32(input logic [31:0] x);
    int exponent;
    real magnitude;
    exponent = (x[30:23] == 8'd0) ? 1 : int'(x[30:23]);
    magnitude = real'({x[30:23] != 8'd0, x[22:0]}) * (2.0 ** (exponent - 150));
    return x[31] ? -magnitude : magnitude;
  endfunction

  // Reference product with the canonical NaN
  function automatic logic [63:0] reference_product(input logic [31:0] x, input logic [31:0] y);
    logic [63:0] result;
    if ((&x[30:23] && |x[22:0]) || (&y[30:23] && |y[22:0])) begin
      return QUIET_NAN;
    end
    if (&x[30:23] || &y[30:23]) begin
      if ((x[30:0] == 31'd0) || (y[30:0] == 31'd0)) begin
        return QUIET_NAN;
      end
      return {x[31] ^ y[31], 11'h7FF, 52'd0};
    end
    result = $realtobits(value32(x) * value32(y));
    return result;
  endfunction

  // Draw one operand from a mix of regions
  function automatic logic [31:0] random_operand();
    logic [31:0] x;
    int mode;
    x = $urandom();
    mode = $urandom_range(0, 7);
    case (mode)
      0: begin
      end
      1: begin
        x[30:23] = 8'd0;
      end
      2: begin
        x[30:23] = 8'd0;
        x[22:0] = x[22:0] >> $urandom_range(0, 23);
      end
      3: begin
        x = special[$urandom_range(0, 13)];
      end
      4: begin
        x[30:23] = 8'($urandom_range(1, 4));
      end
      5: begin
        x[30:23] = 8'($urandom_range(250, 254));
      end
      default: begin
        x[30:23] = 8'($urandom_range(100, 154));
      end
    endcase
    return x;
  endfunction

  logic [63:0]             expected [LATENCY];
  logic [31:0]             expected_a [LATENCY];
  logic [31:0]             expected_b [LATENCY];
  logic [CONTROL_BITS-1:0] expected_control [LATENCY];
  int                      checked = 0;
  int                      errors = 0;
  int                      subnormal_pairs = 0;

  // Follow the pipeline in the model
  always @(posedge clock) begin
    for (int i = LATENCY - 1; i > 0; i--) begin
      expected[i] <= expected[i - 1];
      expected_a[i] <= expected_a[i - 1];
      expected_b[i] <= expected_b[i - 1];
      expected_control[i] <= reset ? '0 : expected_control[i - 1];
    end
    expected[0] <= reference_product(a, b);
    expected_a[0] <= a;
    expected_b[0] <= b;
    expected_control[0] <= reset ? '0 : control_in;
  end

  // Check every product and control word once the pipeline is full
  int cycles = 0;

  task automatic check_output();
    cycles++;
    if (cycles <= LATENCY + 1) begin
      return;
    end
    if (control_out !== expected_control[LATENCY - 1]) begin
      errors++;
      if (errors <= 10) begin
        $display("CONTROL MISMATCH control_out=%h expected=%h", control_out, expected_control[LATENCY - 1]);
      end
    end
    checked++;
    if (product !== expected[LATENCY - 1]) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH a=%h b=%h product=%h expected=%h", expected_a[LATENCY - 1], expected_b[LATENCY - 1], product, expected[LATENCY - 1]);
      end
    end
  endtask

  task automatic apply(input logic [31:0] x, input logic [31:0] y, input logic [CONTROL_BITS-1:0] control);
    @(negedge clock);
    check_output();
    a = x;
    b = y;
    control_in = control;
    if ((x[30:23] == 8'd0 && x[22:0] != 23'd0) || (y[30:23] == 8'd0 && y[22:0] != 23'd0)) begin
      subnormal_pairs++;
    end
  endtask

  initial begin
    // Hold reset with random inputs
    repeat (4) begin
      apply($urandom(), $urandom(), CONTROL_BITS'($urandom()));
      reset = 1'b1;
    end
    @(negedge clock);
    reset = 1'b0;

    // Run every pair of special operands
    $display("mul: directed pairs");
    for (int i = 0; i < 14; i++) begin
      for (int j = 0; j < 14; j++) begin
        apply(special[i], special[j], CONTROL_BITS'($urandom()) | CONTROL_BITS'(1));
      end
    end

    // Run random pairs with random control, and one reset on the way
    for (int n = 0; n < RANDOM_CASES; n++) begin
      apply(random_operand(), random_operand(), CONTROL_BITS'($urandom()));
      reset = (n >= 1000 && n < 1003);
      if ((n + 1) % 50000 == 0) begin
        $display("mul: %0d random pairs applied, %0d products checked, %0d errors", n + 1, checked, errors);
      end
    end

    // Flush the pipeline
    repeat (LATENCY + 1) begin
      apply('0, '0, '0);
    end

    $display("mul: %0d pairs had a subnormal operand", subnormal_pairs);
    $display("mul: %0d products checked, %0d errors", checked, errors);
    if (errors != 0 || checked < 200000) begin
      $display("FAIL hre_mul");
      $fatal(1);
    end
    $display("PASS hre_mul");
    $finish;
  end

endmodule

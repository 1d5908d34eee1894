// Two-flop synchronizer

module hre_sync #(
  parameter int WIDTH = 1,
  parameter bit INVERTED_STAGES = 1'b0
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // Resample in the destination domain
  // With INVERTED_STAGES the first stage holds the inverse, so that each
  // stage loads straight from the QN of the flop before it (the scan flops
  // have no Q) and no inverter is placed between them. The output is the
  // same either way.
  always_ff @(posedge clock) begin
    if (INVERTED_STAGES) begin
      stage1 <= ~in;
      stage2 <= ~stage1;
    end else begin
      stage1 <= in;
      stage2 <= stage1;
    end
  end

  assign out = stage2;

endmodule

// Two-flop synchronizer

module hre_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // Resample in the destination domain
  always_ff @(posedge clock) begin
    stage1 <= in;
    stage2 <= stage1;
  end

  assign out = stage2;

endmodule

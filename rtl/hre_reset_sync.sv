// Reset synchronizer

module hre_reset_sync (
  input  logic clock,
  input  logic reset_n,
  output logic reset,
  output logic reset_n_synced
);

  logic stage1;
  logic stage2;

  // Sample the reset level; both edges leave two cycles late
  always_ff @(posedge clock) begin
    stage1 <= reset_n;
    stage2 <= stage1;
  end

  assign reset = ~stage2;
  assign reset_n_synced = stage2;

endmodule

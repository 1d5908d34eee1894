// Clock gate model for four-state runs

module ICGx1_ASAP7_75t_R (
  input  ENA,
  input  SE,
  input  CLK,
  output GCLK
);

  reg enable_latched;

  // Latch the enable while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  // Pass the clock only on a known enable
  // Icarus takes a rise from 0 to X as a clock edge, which would load the
  // flops behind a gate whose enable is unknown. A real gate may not pulse at
  // all, so an unknown enable is taken as closed and those flops stay unknown.
  assign GCLK = CLK & (enable_latched === 1'b1);

  // Count pulses while the testbench holds every reset
  integer reset_pulses = 0;

  always @(posedge GCLK) begin
    if (hre_xprop_tb.reset_window) begin
      reset_pulses = reset_pulses + 1;
    end
  end

  // Report to the testbench
  always @(hre_xprop_tb.report_gates) begin
    hre_xprop_tb.gates_seen = hre_xprop_tb.gates_seen + 1;
    if (reset_pulses == 0) begin
      hre_xprop_tb.gates_closed = hre_xprop_tb.gates_closed + 1;
    end
    $display("  %-40s %3d pulses in reset", $sformatf("%m"), reset_pulses);
  end

endmodule

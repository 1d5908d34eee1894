// Reset bridge testbench

`timescale 1ps / 1ps

module control_reset_bridge_tb;

  // clk_link cycles within which both sides must clear after a reset reaches either side
  localparam int CLEAR_LIMIT = 40;

  logic core_clock = 1'b0;
  logic link_clock = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;

  // Sweep the link phase slowly against the core clock
  always #625 core_clock = !core_clock;
  always #1003 link_clock = !link_clock;

  logic core_reset;
  logic link_reset;
  logic core_reset_n_synced;
  logic link_reset_n_synced;
  logic core_side_reset;
  logic core_clear;
  logic link_reset_in_core;
  logic link_side_reset;
  logic link_clear;

  hre_reset_sync u_reset_core (
    .clock (core_clock), .reset_n (rst_core_n), .reset (core_reset), .reset_n_synced (core_reset_n_synced)
  );

  hre_reset_sync u_reset_link (
    .clock (link_clock), .reset_n (rst_link_n), .reset (link_reset), .reset_n_synced (link_reset_n_synced)
  );

  hre_reset_bridge u_bridge (
    .core_clock (core_clock), .core_reset (core_reset), .core_side_reset (core_side_reset),
    .core_clear (core_clear), .link_reset_in_core (link_reset_in_core),
    .link_clock (link_clock), .link_reset (link_reset), .link_side_reset (link_side_reset),
    .link_clear (link_clear)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("  FAIL at %0t ps: %s", $time, text);
    end
  endtask

  // A value on each side as a pointer would be: it counts while the side is out of reset,
  // holds in reset and returns to 0 on a clear. Each clear episode starts a new generation.
  logic [15:0] core_value = '0;
  logic [15:0] link_value = '0;
  logic [15:0] core_value_in_link;
  logic [15:0] link_value_in_core;
  logic [15:0] core_value_late;
  logic [15:0] link_value_late;
  logic [15:0] core_value_seen;
  logic [15:0] link_value_seen;
  logic        core_clear_last = 1'b0;
  logic        link_clear_last = 1'b0;

  always @(posedge core_clock) begin
    if (core_clear) begin
      core_value[7:0] <= '0;
      if (!core_clear_last) core_value[15:8] <= core_value[15:8] + 8'd1;
    end else if (!core_side_reset) begin
      core_value[7:0] <= core_value[7:0] + 8'd1;
    end
    core_clear_last <= core_clear;
  end

  always @(posedge link_clock) begin
    if (link_clear) begin
      link_value[7:0] <= '0;
      if (!link_clear_last) link_value[15:8] <= link_value[15:8] + 8'd1;
    end else if (!link_side_reset) begin
      link_value[7:0] <= link_value[7:0] + 8'd1;
    end
    link_clear_last <= link_clear;
  end

  // Cross each value as the send FIFOs do, and register it once more
  // The extra stage makes each value resolve one cycle late, against requests that resolve
  // at once, which is the worst case a real synchronizer can give.
  hre_sync #(.WIDTH(16)) u_core_value_sync (.clock (link_clock), .in (core_value), .out (core_value_in_link));
  hre_sync #(.WIDTH(16)) u_link_value_sync (.clock (core_clock), .in (link_value), .out (link_value_in_core));

  always @(posedge link_clock) begin
    core_value_late <= core_value_in_link;
    core_value_seen <= core_value_late;
  end

  always @(posedge core_clock) begin
    link_value_late <= link_value_in_core;
    link_value_seen <= link_value_late;
  end

  // Judge each edge
  // A side out of reset must see the other side's latest generation, a clear must start while the
  // other side is in reset, and after a reset reaches either side both sides must clear.
  bit checking = 1'b0;
  int core_owed = -1;
  int link_owed = -1;
  bit core_cleared_after_reset = 1'b1;
  int core_clears = 0;
  int link_clears = 0;

  always @(posedge core_clock) begin
    if (checking) begin
      if (core_clear && !core_side_reset) fail("core clear outside reset");
      if (core_clear && !core_clear_last && !link_side_reset) fail("core clear starts while the link side is out of reset");
      if (!core_side_reset && link_value_seen[15:8] != link_value[15:8]) begin
        fail($sformatf("core side out of reset sees link generation %0d, latest %0d", link_value_seen[15:8], link_value[15:8]));
      end
      if (core_reset) core_cleared_after_reset = 1'b0;
      if (core_clear) core_cleared_after_reset = 1'b1;
      if (!core_side_reset && !core_cleared_after_reset) fail("core side left its own reset without a clear");
      if (core_reset) begin
        if (core_owed < 0) core_owed = 0;
        if (link_owed < 0) link_owed = 0;
      end
      if (core_clear) begin
        if (!core_clear_last) core_clears++;
        core_owed = -1;
      end else if (core_owed >= 0) begin
        core_owed++;
        if (core_owed == CLEAR_LIMIT * 2) fail("no core clear after a reset");
      end
    end
  end

  bit link_cleared_after_reset = 1'b1;

  always @(posedge link_clock) begin
    if (checking) begin
      if (link_clear && !link_side_reset) fail("link clear outside reset");
      if (link_clear && !link_clear_last && !core_side_reset) fail("link clear starts while the core side is out of reset");
      if (!link_side_reset && core_value_seen[15:8] != core_value[15:8]) begin
        fail($sformatf("link side out of reset sees core generation %0d, latest %0d", core_value_seen[15:8], core_value[15:8]));
      end
      if (link_reset) link_cleared_after_reset = 1'b0;
      if (link_clear) link_cleared_after_reset = 1'b1;
      if (!link_side_reset && !link_cleared_after_reset) fail("link side left its own reset without a clear");
      if (link_reset) begin
        if (core_owed < 0) core_owed = 0;
        if (link_owed < 0) link_owed = 0;
      end
      if (link_clear) begin
        if (!link_clear_last) link_clears++;
        link_owed = -1;
      end else if (link_owed >= 0) begin
        link_owed++;
        if (link_owed == CLEAR_LIMIT) fail("no link clear after a reset");
      end
    end
  end

  // Count the pulses that an edge of their own clock samples low, and those that one edge samples
  int  core_pulses = 0;
  int  link_pulses = 0;
  int  single_pulses = 0;
  int  core_edges_low = 0;
  int  link_edges_low = 0;

  always @(posedge core_clock) if (!rst_core_n) begin
    if (core_edges_low == 0) core_pulses++;
    core_edges_low++;
  end

  always @(posedge link_clock) if (!rst_link_n) begin
    if (link_edges_low == 0) link_pulses++;
    link_edges_low++;
  end

  always @(posedge rst_core_n) begin
    if (core_edges_low == 1) single_pulses++;
    core_edges_low = 0;
  end

  always @(posedge rst_link_n) begin
    if (link_edges_low == 1) single_pulses++;
    link_edges_low = 0;
  end

  // Count the link resets carried into clk_core
  int  carried = 0;
  bit  carried_last = 1'b0;

  always @(posedge core_clock) begin
    if (link_reset_in_core && !carried_last) carried++;
    carried_last = link_reset_in_core;
  end

  // Pulse one pin low for the given time
  task automatic pulse(input bit core_pin, input int width_ps);
    if (core_pin) rst_core_n = 1'b0;
    else rst_link_n = 1'b0;
    #(width_ps);
    if (core_pin) rst_core_n = 1'b1;
    else rst_link_n = 1'b1;
  endtask

  // Wait until both sides are out of reset and the handshakes are idle
  task automatic settle(input string what);
    int waited;
    waited = 0;
    repeat (4) @(posedge link_clock);
    while ((core_side_reset || link_side_reset || u_bridge.acknowledge_core || u_bridge.acknowledge_link) && waited < 200) begin
      @(posedge core_clock);
      waited++;
    end
    if (waited == 200) fail($sformatf("%s: the bridge did not return to idle", what));
    repeat (4) @(posedge link_clock);
    if (core_owed >= 0 || link_owed >= 0) fail($sformatf("%s: a clear is still owed", what));
  endtask

  initial begin
    int core_before;
    int link_before;
    int pulses_before;
    int carried_before;

    $display("control_reset_bridge: power-up reset");
    repeat (10) @(posedge link_clock);
    #300;
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    settle("power-up");
    checking = 1'b1;

    $display("control_reset_bridge: one pin at a time, short and long pulses");
    for (int trial = 0; trial < 400; trial++) begin
      core_before = core_clears;
      link_before = link_clears;
      pulses_before = core_pulses + link_pulses;
      carried_before = carried;
      #($urandom_range(0, 2000));
      pulse(trial % 2 == 0, $urandom_range(200, (trial % 8 < 6) ? 2600 : 12000));
      settle($sformatf("trial %0d", trial));
      if (core_pulses + link_pulses == pulses_before) begin
        if (core_clears != core_before || link_clears != link_before) begin
          fail($sformatf("trial %0d: a pulse that no edge sampled cleared a side", trial));
        end
      end else if (core_clears == core_before || link_clears == link_before) begin
        fail($sformatf("trial %0d: a sampled pulse did not clear both sides", trial));
      end else if (trial % 2 == 1 && carried == carried_before) begin
        fail($sformatf("trial %0d: the link reset did not reach clk_core", trial));
      end
    end
    $display("  %0d core and %0d link pulses sampled, %0d of them by one edge, %0d core and %0d link clears",
             core_pulses, link_pulses, single_pulses, core_clears, link_clears);

    $display("control_reset_bridge: pulses close together, both pins");
    for (int trial = 0; trial < 400; trial++) begin
      repeat ($urandom_range(2, 6)) begin
        fork
          if ($urandom_range(0, 2) != 0) begin
            #($urandom_range(0, 3000));
            pulse(1'b1, $urandom_range(200, 4000));
          end
          if ($urandom_range(0, 2) != 0) begin
            #($urandom_range(0, 3000));
            pulse(1'b0, $urandom_range(200, 6000));
          end
        join
        #($urandom_range(0, 20000));
      end
      settle($sformatf("burst %0d", trial));
    end
    $display("  %0d core and %0d link pulses sampled, %0d of them by one edge, %0d core and %0d link clears",
             core_pulses, link_pulses, single_pulses, core_clears, link_clears);

    if (errors == 0) begin
      $display("control_reset_bridge: PASS");
    end else begin
      $display("control_reset_bridge: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200_000_000;
    $display("control_reset_bridge: FAIL (timeout)");
    $finish;
  end

endmodule

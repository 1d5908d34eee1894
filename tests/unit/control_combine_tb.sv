// Tree combine testbench

`timescale 1ps / 1ps

module control_combine_tb;
  import hre_pkg::*;

  localparam int WORDS = SLOTS * LANES;

  logic clock = 1'b0;
  logic link_clock = 1'b0;
  logic reset = 1'b1;
  logic link_reset = 1'b1;
  logic link_reset_in_core = 1'b0;

  always #625 clock = !clock;
  always #1000 link_clock = !link_clock;

  logic [LANES-1:0] partial_valid = '0;
  logic [LANES-1:0] partial_discard = '0;
  logic [3:0]       partial_rid [LANES];
  logic [2:0]       partial_slot [LANES];
  logic [63:0]      partial_value [LANES];
  logic             copy_root = 1'b1;
  logic [2:0]       copy_parent = '0;
  logic [7:0]       copy_children = '0;
  logic [15:0]      id_open = 16'hFFFF;
  logic             stop = 1'b0;
  logic [15:0]      abort = '0;
  logic             combine_can_drain;
  logic [15:0]      combine_idle;
  logic             busy;
  logic [127:0]     present = '0;
  logic [127:0]     broadcast = '0;
  logic [127:0]     closed = '0;
  logic             closing = 1'b0;
  logic             read_enable;
  logic [6:0]       read_address;
  logic [63:0]      read_data;
  logic             release_enable;
  logic [6:0]       release_address;
  logic             result_valid;
  logic             result_ready = 1'b1;
  logic [63:0]      result_data;
  logic [3:0]       result_rid;
  logic             rx_unexpected;
  logic [7:0]       reduction_valid;
  logic [63:0]      reduction_data;
  logic [3:0]       reduction_rid;
  logic             reduction_broadcast;
  logic [7:0]       reduction_taken = '0;

  hre_combine u_combine (
    .clock (clock), .reset (reset), .link_reset_in_core (link_reset_in_core), .core_clear (reset || link_reset_in_core),
    .test_enable (1'b0),
    .partial_valid (partial_valid), .partial_discard (partial_discard), .partial_rid (partial_rid),
    .partial_slot (partial_slot), .partial_value (partial_value),
    .copy_root (copy_root), .copy_parent (copy_parent), .copy_children (copy_children),
    .id_open (id_open), .stop (stop), .abort (abort),
    .combine_can_drain (combine_can_drain), .combine_idle (combine_idle), .busy (busy),
    .present (present), .broadcast (broadcast), .closed (closed), .closing (closing),
    .read_enable (read_enable), .read_address (read_address), .read_data (read_data),
    .release_enable (release_enable), .release_address (release_address),
    .result_valid (result_valid), .result_ready (result_ready), .result_data (result_data),
    .result_rid (result_rid), .rx_unexpected (rx_unexpected),
    .link_clock (link_clock), .link_reset (link_reset), .link_clear (link_reset),
    .reduction_valid (reduction_valid), .reduction_data (reduction_data), .reduction_rid (reduction_rid),
    .reduction_broadcast (reduction_broadcast), .reduction_taken (reduction_taken)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string text);
    errors++;
    $display("  FAIL %s", text);
  endtask

  always @(posedge clock) begin
    cycle <= cycle + 1;
  end

  // Child buffer model: data the cycle after the read, presence drops at the release edge
  logic [63:0] entry_value [128];
  int          releases;
  int          unexpected_count;

  always @(posedge clock) begin
    if (read_enable) begin
      read_data <= entry_value[read_address];
    end
    if (!reset && release_enable) begin
      if (!present[release_address]) begin
        fail($sformatf("release of empty entry %0d", release_address));
      end
      present[release_address] <= 1'b0;
      releases++;
    end
    if (rx_unexpected) begin
      unexpected_count++;
    end
  end

  task automatic put_entry(input int rid, input int link, input logic [63:0] data, input bit bcast, input bit closed_note = 1'b0);
    @(posedge clock);
    #1;
    entry_value[8 * rid + link] = data;
    broadcast[8 * rid + link] = bcast;
    closed[8 * rid + link] = closed_note;
    present[8 * rid + link] = 1'b1;
  endtask

  // Link ports: take each pending word a few cycles later
  typedef struct {
    int          port;
    logic [63:0] data;
    logic [3:0]  rid;
    bit          bcast;
    int          at_cycle;
  } sent_t;

  sent_t sent [$];
  int    wait_link [8];

  always @(posedge link_clock) begin
    reduction_taken <= '0;
    for (int k = 0; k < 8; k++) begin
      if (reduction_valid[k] && !reduction_taken[k]) begin
        if (wait_link[k] == 0) begin
          wait_link[k] = 1 + ($urandom % 3);
        end else if (wait_link[k] == 1) begin
          reduction_taken[k] <= 1'b1;
          sent.push_back('{port: k, data: reduction_data, rid: reduction_rid, bcast: reduction_broadcast, at_cycle: cycle});
          wait_link[k] = 0;
        end else begin
          wait_link[k]--;
        end
      end
    end
  end

  // Result stream with random ready
  typedef struct {
    logic [63:0] data;
    logic [3:0]  rid;
    int          at_cycle;
  } result_t;

  result_t results [$];
  bit      random_ready = 1'b0;

  always @(posedge clock) begin
    if (result_valid && result_ready) begin
      results.push_back('{data: result_data, rid: result_rid, at_cycle: cycle});
    end
  end

  always @(negedge clock) begin
    result_ready <= random_ready ? ($urandom % 3 != 0) : 1'b1;
  end

  // Reference fold in the order of the specification
  function automatic real fold(input real partial [WORDS]);
    real level [WORDS];
    int  count;
    count = WORDS;
    level = partial;
    while (count > 1) begin
      real next [WORDS];
      for (int k = 0; k < count / 2; k++) begin
        next[k] = level[2 * k] + level[2 * k + 1];
      end
      if (count % 2 == 1) begin
        next[count / 2] = level[count - 1];
      end
      level = next;
      count = (count + 1) / 2;
    end
    return level[0];
  endfunction

  // Draw a value whose rounding depends on the order of the adds
  function automatic real draw();
    logic [63:0] bits;
    bits[63] = $urandom % 2;
    bits[62:52] = 11'(1023 - 20 + ($urandom % 40));
    bits[51:32] = 20'($urandom);
    bits[31:0] = $urandom;
    return $bitstoreal(bits);
  endfunction

  // Draw two child values whose order of addition changes the rounded sum
  task automatic draw_children(input real base, output real first, output real second);
    int tries;
    tries = 0;
    do begin
      first = draw();
      second = draw();
      tries++;
    end while ($realtobits((base + first) + second) == $realtobits((base + second) + first) && tries < 1000);
    if (tries >= 1000) begin
      fail("no order-sensitive child values found");
    end
  endtask

  real partial_set [WORDS];
  bit  order_sensitive;
  int  last_partial_cycle;

  // Drive one drain: every lane each cycle, slots after the last updated one
  task automatic drain(input int rid, input int last_slot, input bit discard);
    // Redraw until the specified order rounds unlike slot-major and sequential orders
    do begin
      real permuted [WORDS];
      for (int i = 0; i < WORDS; i++) begin
        partial_set[i] = draw();
      end
      for (int j = 0; j < LANES; j++) begin
        for (int s = 0; s < SLOTS; s++) begin
          permuted[LANES * s + j] = partial_set[SLOTS * j + s];
        end
      end
      order_sensitive = ($realtobits(fold(partial_set)) != $realtobits(fold(permuted))) &&
                        ($realtobits(fold(partial_set)) != $realtobits(fold_reverse(partial_set)));
    end while (!order_sensitive);
    for (int step = 1; step <= SLOTS; step++) begin
      int slot;
      slot = (last_slot + step) % SLOTS;
      @(posedge clock);
      #1;
      partial_valid = '1;
      partial_discard = {LANES{discard}};
      for (int j = 0; j < LANES; j++) begin
        partial_rid[j] = 4'(rid);
        partial_slot[j] = 3'(slot);
        partial_value[j] = $realtobits(partial_set[SLOTS * j + slot]);
      end
    end
    @(posedge clock);
    last_partial_cycle = cycle - 1;
    #1;
    partial_valid = '0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clock);
    #1;
  endtask

  task automatic wait_idle(input int limit, input string text);
    int waited;
    waited = 0;
    while ((busy || combine_idle != 16'hFFFF) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: combine not idle", text));
    end
  endtask

  task automatic expect_sent(input int index, input int port, input real value, input int rid, input bit bcast, input string text);
    if (sent.size() <= index) begin
      fail($sformatf("%s: word %0d not sent", text, index));
    end else if (sent[index].port != port || sent[index].data !== $realtobits(value) || sent[index].rid != 4'(rid) || sent[index].bcast != bcast) begin
      fail($sformatf("%s: sent port %0d data 0x%016h rid %0d bcast %0d, expected port %0d data 0x%016h", text,
                     sent[index].port, sent[index].data, sent[index].rid, sent[index].bcast, port, $realtobits(value)));
    end
  endtask

  real expected_sum;
  real child_value [8];
  real lane_sum;

  initial begin
    for (int j = 0; j < LANES; j++) begin
      partial_rid[j] = '0;
      partial_slot[j] = '0;
      partial_value[j] = '0;
    end
    $display("control_combine: reset");
    wait_cycles(4);
    reset = 1'b0;
    link_reset = 1'b0;
    wait_cycles(6);
    if (!combine_can_drain || combine_idle != 16'hFFFF || busy) begin
      fail("not idle after reset");
    end

    $display("control_combine: root with children 1 and 4");
    copy_root = 1'b1;
    copy_children = 8'h12;
    drain(5, 3, 1'b0);
    lane_sum = fold(partial_set);
    draw_children(lane_sum, child_value[1], child_value[4]);
    put_entry(5, 4, $realtobits(child_value[4]), 1'b0);
    expected_sum = (lane_sum + child_value[1]) + child_value[4];
    if (combine_idle[5]) begin
      fail("rid 5 idle while folding");
    end
    wait_cycles(60);
    if (sent.size() != 0 || results.size() != 0) begin
      fail("root finished without child 1");
    end
    put_entry(5, 1, $realtobits(child_value[1]), 1'b0);
    wait_idle(200, "root");
    expect_sent(0, 1, expected_sum, 5, 1'b1, "root broadcast");
    expect_sent(1, 4, expected_sum, 5, 1'b1, "root broadcast");
    if (results.size() != 1 || results[0].data !== $realtobits(expected_sum) || results[0].rid != 4'd5) begin
      fail("root result");
    end
    if (present[5 * 8 +: 8] != 8'h00 || releases != 2) begin
      fail("child entries not released");
    end

    $display("control_combine: non-root, parent 2, child 0");
    sent.delete();
    results.delete();
    copy_root = 1'b0;
    copy_parent = 3'd2;
    copy_children = 8'h01;
    child_value[0] = draw();
    put_entry(9, 0, $realtobits(child_value[0]), 1'b0);
    random_ready = 1'b1;
    drain(9, 5, 1'b0);
    expected_sum = fold(partial_set) + child_value[0];
    wait_cycles(120);
    expect_sent(0, 2, expected_sum, 9, 1'b0, "parent send");
    if (sent.size() > 0) begin
      $display("  fold and one child: %0d clk_core cycles from the last partial to the parent send", sent[0].at_cycle - last_partial_cycle);
      if (sent[0].at_cycle - last_partial_cycle > 75) begin
        fail("fold latency over 75 cycles");
      end
    end
    if (results.size() != 0 || combine_idle[9]) begin
      fail("non-root finished before the broadcast");
    end
    child_value[2] = draw();
    put_entry(9, 2, $realtobits(child_value[2]), 1'b1);
    wait_idle(200, "non-root");
    expect_sent(1, 0, child_value[2], 9, 1'b1, "forward");
    if (results.size() != 1 || results[0].data !== $realtobits(child_value[2]) || results[0].rid != 4'd9) begin
      fail("non-root result");
    end

    $display("control_combine: several IDs in flight");
    sent.delete();
    results.delete();
    copy_root = 1'b1;
    copy_children = 8'h81;
    begin
      real expected [16];
      for (int r = 0; r < 4; r++) begin
        drain(r, r, 1'b0);
        expected[r] = fold(partial_set);
        wait_cycles(2);
        while (!combine_can_drain) begin
          wait_cycles(1);
        end
      end
      for (int r = 3; r >= 0; r--) begin
        draw_children(expected[r], child_value[0], child_value[7]);
        expected[r] = (expected[r] + child_value[0]) + child_value[7];
        put_entry(r, 7, $realtobits(child_value[7]), 1'b0);
        put_entry(r, 0, $realtobits(child_value[0]), 1'b0);
      end
      wait_idle(400, "several IDs");
      if (results.size() != 4) begin
        fail($sformatf("%0d results of 4", results.size()));
      end
      foreach (results[i]) begin
        if (results[i].data !== $realtobits(expected[results[i].rid])) begin
          fail($sformatf("result of rid %0d", results[i].rid));
        end
      end
      if (sent.size() != 8) begin
        fail($sformatf("%0d broadcasts of 8", sent.size()));
      end
    end
    random_ready = 1'b0;

    $display("control_combine: unexpected entries");
    releases = 0;
    id_open = 16'hFFFE;
    put_entry(3, 5, 64'h1, 1'b0);
    put_entry(4, 0, 64'h2, 1'b1);
    put_entry(0, 0, 64'h3, 1'b0);
    put_entry(6, 7, 64'h4, 1'b0);
    wait_cycles(300);
    if (unexpected_count != 3 || releases != 3) begin
      fail($sformatf("unexpected count %0d releases %0d", unexpected_count, releases));
    end
    if (!present[6 * 8 + 7]) begin
      fail("expected child entry was scrubbed");
    end
    put_entry(6, 0, 64'h4, 1'b0);

    $display("control_combine: discard drain and closed ID");
    drain(6, 0, 1'b1);
    wait_cycles(4);
    if (!combine_idle[6] || busy) begin
      fail("discard drain started a fold");
    end
    drain(0, 0, 1'b0);
    wait_cycles(4);
    if (!combine_idle[0] || busy) begin
      fail("closed ID started a fold");
    end
    id_open = 16'hFFFF;

    $display("control_combine: stop in a fold");
    drain(6, 2, 1'b0);
    wait_cycles(8);
    stop = 1'b1;
    wait_cycles(2);
    stop = 1'b0;
    wait_idle(40, "stop");
    if (results.size() != 4) begin
      fail("stopped ID gave a result");
    end

    $display("control_combine: abort while waiting for a child");
    present[6 * 8 + 7] = 1'b0;
    present[6 * 8 + 0] = 1'b0;
    drain(6, 2, 1'b0);
    wait_cycles(60);
    if (combine_idle[6]) begin
      fail("rid 6 should wait for its children");
    end
    abort = 16'h0040;
    wait_cycles(1);
    abort = '0;
    wait_idle(20, "abort");

    $display("control_combine: link reset while a send is pending");
    copy_root = 1'b0;
    copy_parent = 3'd3;
    copy_children = 8'h00;
    drain(11, 4, 1'b0);
    wait_cycles(40);
    link_reset_in_core = 1'b1;
    link_reset = 1'b1;
    wait_cycles(4);
    link_reset_in_core = 1'b0;
    link_reset = 1'b0;
    wait_idle(40, "link reset");
    wait_cycles(10);

    $display("control_combine: words noted closed while the IDs are open");
    sent.delete();
    results.delete();
    releases = 0;
    unexpected_count = 0;
    copy_root = 1'b1;
    copy_children = 8'h02;
    put_entry(12, 1, 64'h5, 1'b0, 1'b1);
    drain(12, 1, 1'b0);
    lane_sum = fold(partial_set);
    wait_cycles(200);
    if (unexpected_count != 1 || releases != 1 || present[12 * 8 + 1]) begin
      fail($sformatf("closed child word: unexpected count %0d releases %0d", unexpected_count, releases));
    end
    if (sent.size() != 0 || results.size() != 0) begin
      fail("closed child word was added");
    end
    child_value[1] = draw();
    put_entry(12, 1, $realtobits(child_value[1]), 1'b0);
    wait_idle(200, "closed child word");
    expect_sent(0, 1, lane_sum + child_value[1], 12, 1'b1, "broadcast after a closed child word");
    copy_root = 1'b0;
    copy_parent = 3'd3;
    copy_children = 8'h00;
    put_entry(13, 3, 64'h6, 1'b1, 1'b1);
    drain(13, 4, 1'b0);
    lane_sum = fold(partial_set);
    wait_cycles(200);
    if (unexpected_count != 2 || releases != 3) begin
      fail($sformatf("closed broadcast: unexpected count %0d releases %0d", unexpected_count, releases));
    end
    if (results.size() != 1 || combine_idle[13]) begin
      fail("closed broadcast was taken");
    end
    put_entry(13, 3, $realtobits(lane_sum), 1'b1);
    wait_idle(200, "closed broadcast");
    if (results.size() != 2 || results[1].rid != 4'd13 || results[1].data !== $realtobits(lane_sum)) begin
      fail("result after a closed broadcast");
    end

    $display("control_combine: busy while the link side settles");
    closing = 1'b1;
    wait_cycles(3);
    if (!busy) begin
      fail("not busy while closing");
    end
    closing = 1'b0;
    wait_idle(3, "closing");

    if (errors == 0) begin
      $display("control_combine: PASS");
    end else begin
      $display("control_combine: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Fold in plain index order, to show the draw is order sensitive
  function automatic real fold_reverse(input real partial [WORDS]);
    real total;
    total = 0.0;
    for (int i = WORDS - 1; i >= 0; i--) begin
      total = total + partial[i];
    end
    return total;
  endfunction

  initial begin
    #20_000_000;
    $display("control_combine: FAIL (timeout)");
    $finish;
  end

endmodule

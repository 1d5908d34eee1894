// Link port testbench

module stream_link_port_tb;

  import hre_pkg::*;

  logic        clock = 1'b0;
  logic        reset = 1'b1;
  logic        side_reset = 1'b0;
  logic        halo_valid;
  logic [63:0] halo_data;
  logic        halo_pop;
  logic [3:0]  halo_rid = 4'd5;
  logic        reduction_valid = 1'b0;
  logic [63:0] reduction_data = '0;
  logic [3:0]  reduction_rid = '0;
  logic        reduction_broadcast = 1'b0;
  logic        reduction_taken;
  logic        orphan_waiting;
  logic        tx_valid;
  logic        tx_ready = 1'b0;
  logic [63:0] tx_data;
  logic [5:0]  tx_class;
  logic        rx_valid = 1'b0;
  logic [63:0] rx_data = '0;
  logic [4:0]  rx_tag = '0;
  logic        ids_open = 1'b1;
  logic        stored_valid;
  logic [63:0] stored_data;
  logic [4:0]  stored_tag;
  logic        stored_closed;
  logic        stored_take = 1'b0;
  logic        rx_overrun;
  logic        rx_lost_in_reset;

  hre_link_port dut (.*);

  always #1 clock = ~clock;

  int errors = 0;
  int cycle = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // Halo source: sites of three words, data = {site, word}
  logic [63:0] halo_queue [$];
  int next_site = 0;

  task automatic add_sites(int count);
    for (int s = 0; s < count; s++) begin
      for (int w = 0; w < 3; w++) begin
        halo_queue.push_back({32'(next_site), 32'(w)});
      end
      next_site++;
    end
  endtask

  assign halo_valid = halo_queue.size() != 0 && !side_reset;
  assign halo_data = halo_queue.size() != 0 ? halo_queue[0] : '0;

  // Reduction source: a holding register that clears on the taken pulse
  logic [63:0] reduction_queue [$];
  int reduction_sent = 0;

  bit taken_seen = 1'b0;

  always @(negedge clock) begin
    if (taken_seen) begin
      reduction_valid <= 1'b0;
    end else if (!reduction_valid && reduction_queue.size() != 0 && !reset) begin
      reduction_valid <= 1'b1;
      reduction_data <= reduction_queue[0];
      reduction_rid <= 4'(reduction_queue[0][3:0]);
      reduction_broadcast <= reduction_queue[0][4];
      void'(reduction_queue.pop_front());
    end
  end

  // Watch the transmit side
  int last_reduction_transfer = -100;
  int closest_gap = 1000;
  int frame_word = 0;
  int expected_site = 0;
  int expected_word = 0;
  int reduction_expected = 0;
  int halo_seen = 0;
  int void_seen = 0;
  logic held_valid = 1'b0;
  logic [63:0] held_data;
  logic [5:0] held_class;
  bit resync = 1'b0;

  bit pop_seen = 1'b0;
  bit taken_due = 1'b0;

  always @(negedge clock) begin
    cycle++;
    if (pop_seen) begin
      void'(halo_queue.pop_front());
    end
    #0.1;
    pop_seen = halo_pop;
    taken_seen = reduction_taken;

    // Expect the taken pulse in the cycle after each reduction transfer
    if (!reset && reduction_taken != taken_due) begin
      fail(taken_due ? "no taken pulse after a reduction transfer" : "taken pulse without a reduction transfer");
    end
    taken_due = 1'b0;
    if (!reset) begin
      if (held_valid && !(tx_valid && tx_data == held_data && tx_class == held_class)) begin
        fail("word changed while not ready");
      end
      held_valid = tx_valid && !tx_ready;
      held_data = tx_data;
      held_class = tx_class;
      if (tx_valid && tx_ready) begin
        case (tx_class[5:4])
          KIND_PARTIAL, KIND_BROADCAST: begin
            if (cycle - last_reduction_transfer < 8) begin
              fail($sformatf("reduction words %0d cycles apart", cycle - last_reduction_transfer));
            end
            if (cycle - last_reduction_transfer < closest_gap) begin
              closest_gap = cycle - last_reduction_transfer;
            end
            last_reduction_transfer = cycle;
            taken_due = 1'b1;
            if (tx_data != 64'(reduction_expected) * 64'h1_0000_0001 + 64'(reduction_expected % 32)) begin
              fail($sformatf("reduction word %h out of order", tx_data));
            end
            if (tx_class[3:0] != 4'(tx_data[3:0]) || tx_class[5:4] != (tx_data[4] ? KIND_BROADCAST : KIND_PARTIAL)) begin
              fail("reduction class wrong");
            end
            reduction_expected++;
          end
          KIND_HALO: begin
            if (tx_class[3:0] != halo_rid) begin
              fail("halo rid wrong");
            end
            if (resync) begin
              if (frame_word != 0 || tx_data[31:0] != 0) begin
                fail("halo restarted off a site boundary");
              end
              expected_site = int'(tx_data[63:32]);
              expected_word = 0;
              resync = 1'b0;
            end
            if (tx_data != {32'(expected_site), 32'(expected_word)}) begin
              fail($sformatf("halo word %h, expected site %0d word %0d", tx_data, expected_site, expected_word));
            end
            expected_word++;
            if (expected_word == 3) begin
              expected_word = 0;
              expected_site++;
            end
            frame_word = (frame_word + 1) % 3;
            halo_seen++;
          end
          KIND_VOID: begin
            if (tx_data != '0) begin
              fail("void word carries data");
            end
            if (frame_word == 0) begin
              fail("void word at a site boundary");
            end
            frame_word = (frame_word + 1) % 3;
            void_seen++;
          end
        endcase
      end
    end
  end

  // Watch the receive side
  logic [69:0] rx_expected [$];
  int overruns = 0;
  int lost = 0;
  int stored_seen = 0;

  always @(negedge clock) begin
    #0.1;
    if (rx_overrun) begin
      overruns++;
    end
    if (rx_lost_in_reset) begin
      lost++;
    end
    if (stored_valid && stored_take) begin
      if (rx_expected.size() == 0) begin
        fail("unexpected stored word");
      end else begin
        if ({stored_closed, stored_tag, stored_data} != rx_expected[0]) begin
          fail($sformatf("stored word %h, expected %h", {stored_closed, stored_tag, stored_data}, rx_expected[0]));
        end
        void'(rx_expected.pop_front());
      end
      stored_seen++;
    end
  end

  task automatic send_rx(logic [63:0] data, logic [4:0] tag, bit expect_kept);
    rx_valid = 1'b1;
    rx_data = data;
    rx_tag = tag;
    if (expect_kept) begin
      rx_expected.push_back({!ids_open, tag, data});
    end
    @(negedge clock);
    rx_valid = 1'b0;
  endtask

  task automatic queue_reductions(int count);
    for (int i = 0; i < count; i++) begin
      automatic int n = reduction_sent + i;
      reduction_queue.push_back(64'(n) * 64'h1_0000_0001 + 64'(n % 32));
    end
    reduction_sent += count;
  endtask

  initial begin
    repeat (4) @(negedge clock);
    reset = 1'b0;
    @(negedge clock);

    // Check priority and spacing with ready held high
    $display("phase 1: halo stream with reductions, ready high");
    tx_ready = 1'b1;
    add_sites(40);
    queue_reductions(6);
    repeat (150) @(negedge clock);
    if (reduction_expected != 6) begin
      fail($sformatf("%0d of 6 reduction words sent", reduction_expected));
    end

    // Check the latency of a reduction word behind halo traffic
    $display("phase 2: reduction overtakes halo words");
    add_sites(20);
    repeat (12) @(negedge clock);
    begin
      int start = cycle;
      queue_reductions(1);
      wait (reduction_expected == 7);
      if (cycle - start > 4) begin
        fail($sformatf("reduction word waited %0d cycles", cycle - start));
      end
    end
    repeat (80) @(negedge clock);

    // Check random ready
    $display("phase 3: random ready");
    add_sites(60);
    queue_reductions(10);
    for (int i = 0; i < 600; i++) begin
      tx_ready = ($urandom_range(0, 2) != 0);
      @(negedge clock);
    end
    tx_ready = 1'b1;
    repeat (100) @(negedge clock);
    if (halo_queue.size() != 0 || reduction_expected != 17) begin
      fail("traffic did not drain");
    end

    // Cut a site short with a core reset
    $display("phase 4: core reset in mid-site");
    add_sites(30);
    wait (frame_word == 1);
    @(negedge clock);
    side_reset = 1'b1;
    halo_queue.delete();
    repeat (6) @(negedge clock);
    side_reset = 1'b0;
    resync = 1'b1;
    repeat (5) @(negedge clock);
    add_sites(5);
    repeat (40) @(negedge clock);
    if (void_seen == 0 || frame_word != 0 || resync) begin
      fail($sformatf("site not completed: %0d void words, frame word %0d", void_seen, frame_word));
    end

    // Check that a link reset restarts framing
    $display("phase 5: link reset in mid-site");
    add_sites(30);
    wait (frame_word == 2);
    @(negedge clock);
    reset = 1'b1;
    halo_queue.delete();
    repeat (4) @(negedge clock);
    reset = 1'b0;
    frame_word = 0;
    resync = 1'b1;
    add_sites(4);
    repeat (40) @(negedge clock);
    if (resync || frame_word != 0) begin
      fail("framing did not restart after the link reset");
    end

    // Store received words
    $display("phase 6: receive storage");
    for (int i = 0; i < 20; i++) begin
      send_rx(64'(1000 + i), 5'(i), 1'b1);
      repeat (3) @(negedge clock);
      stored_take = 1'b1;
      @(negedge clock);
      stored_take = 1'b0;
      repeat (4) @(negedge clock);
    end
    if (stored_seen != 20 || overruns != 0) begin
      fail($sformatf("stored %0d of 20, %0d overruns", stored_seen, overruns));
    end

    // Overrun the storage
    $display("phase 7: receive overrun");
    send_rx(64'd2000, 5'd1, 1'b1);
    send_rx(64'd2001, 5'd2, 1'b1);
    send_rx(64'd2002, 5'd3, 1'b0);
    send_rx(64'd2003, 5'd4, 1'b0);
    repeat (3) @(negedge clock);
    if (overruns != 2) begin
      fail($sformatf("%0d overruns, expected 2", overruns));
    end
    stored_take = 1'b1;
    repeat (4) @(negedge clock);
    stored_take = 1'b0;

    // Take and receive in the same cycle with full storage
    send_rx(64'd3000, 5'd7, 1'b1);
    send_rx(64'd3001, 5'd8, 1'b1);
    @(negedge clock);
    stored_take = 1'b1;
    send_rx(64'd3002, 5'd9, 1'b1);
    repeat (4) @(negedge clock);
    stored_take = 1'b0;
    if (rx_expected.size() != 0 || overruns != 2) begin
      fail("take in the arrival cycle lost a word");
    end

    // Note the words sampled while the IDs are closed, in the cycle after the sample edge
    $display("phase 8: closed notes");
    ids_open = 1'b0;
    send_rx(64'd5000, 5'd3, 1'b1);
    @(negedge clock);
    ids_open = 1'b1;
    send_rx(64'd5001, 5'd3, 1'b1);
    repeat (2) @(negedge clock);
    stored_take = 1'b1;
    repeat (2) @(negedge clock);
    stored_take = 1'b0;
    ids_open = 1'b0;
    send_rx(64'd5002, 5'd4, 1'b1);
    repeat (2) @(negedge clock);
    ids_open = 1'b1;
    stored_take = 1'b1;
    @(negedge clock);
    stored_take = 1'b0;
    if (rx_expected.size() != 0) begin
      fail("closed notes: words not stored");
    end

    // Drop words in reset
    $display("phase 9: receive in reset");
    side_reset = 1'b1;
    send_rx(64'd4000, 5'd1, 1'b0);
    repeat (3) @(negedge clock);
    side_reset = 1'b0;
    reset = 1'b1;
    send_rx(64'd4001, 5'd1, 1'b0);
    repeat (3) @(negedge clock);
    reset = 1'b0;
    repeat (3) @(negedge clock);
    send_rx(64'd4002, 5'd2, 1'b1);
    repeat (2) @(negedge clock);
    stored_take = 1'b1;
    repeat (2) @(negedge clock);
    stored_take = 1'b0;
    if (lost != 2 || rx_expected.size() != 0) begin
      fail($sformatf("%0d words lost in reset, expected 2", lost));
    end

    $display("sent %0d halo, %0d void, %0d reduction words, closest reduction gap %0d cycles; stored %0d", halo_seen, void_seen, reduction_expected, closest_gap, stored_seen);
    if (closest_gap != 8) begin
      fail("reduction words never sent at the closest spacing");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule

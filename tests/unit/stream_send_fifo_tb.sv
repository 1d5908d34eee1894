// Send FIFO testbench

module stream_send_fifo_tb;

  import hre_pkg::*;

  // Two unrelated clocks near the core and link periods
  logic write_clock = 1'b0;
  logic read_clock = 1'b0;

  always #0.625 write_clock = ~write_clock;
  always #1.0035 read_clock = ~read_clock;

  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;
  logic core_reset;
  logic link_reset;
  logic unused_link_in_core;
  logic unused_core;
  logic unused_link;

  logic        write_reset;
  logic        write_clear;
  logic        read_reset;
  logic        read_clear;

  // Reset both sides through the bridge as the top level does
  hre_reset_sync u_reset_core (.clock(write_clock), .reset_n(rst_core_n), .reset(core_reset), .reset_n_synced(unused_core));
  hre_reset_sync u_reset_link (.clock(read_clock), .reset_n(rst_link_n), .reset(link_reset), .reset_n_synced(unused_link));

  hre_reset_bridge u_bridge (
    .core_clock (write_clock), .core_reset (core_reset), .core_side_reset (write_reset), .core_clear (write_clear),
    .link_reset_in_core (unused_link_in_core),
    .link_clock (read_clock), .link_reset (link_reset), .link_side_reset (read_reset), .link_clear (read_clear)
  );

  logic        write_enable = 1'b0;
  logic        write_last = 1'b0;
  logic [63:0] write_data = '0;
  logic        room;
  logic        read_valid;
  logic [63:0] read_data;
  logic        read_pop = 1'b0;
  logic        test_enable = 1'b0;

  hre_send_fifo dut (.*);

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // Writer: decides on room, then writes three words two to four cycles later, as the gather does
  int  write_rate = 100;
  bit  write_hold = 1'b0;
  int  next_site = 0;
  int  site_at_write_release = 0;
  int  schedule_site [5];
  bit  schedule_valid [5];
  int  schedule_word [5];
  int  since_decision = 10;
  bit  write_reset_seen = 1'b0;
  int  words_written = 0;

  always @(negedge write_clock) begin
    for (int i = 0; i < 4; i++) begin
      schedule_valid[i] = schedule_valid[i+1];
      schedule_site[i] = schedule_site[i+1];
      schedule_word[i] = schedule_word[i+1];
    end
    schedule_valid[4] = 1'b0;
    if (write_reset) begin
      for (int i = 0; i < 5; i++) begin
        schedule_valid[i] = 1'b0;
      end
      write_reset_seen = 1'b1;
    end else if (write_reset_seen) begin
      write_reset_seen = 1'b0;
      site_at_write_release = next_site;
    end
    write_enable = schedule_valid[0];
    write_last = schedule_word[0] == 2;
    write_data = {32'(schedule_site[0]), 32'(schedule_word[0])};
    if (schedule_valid[0]) begin
      words_written++;
    end
    since_decision++;
    if (!write_reset && room && since_decision >= 3 && !write_hold && $urandom_range(1, 100) <= write_rate) begin
      for (int w = 0; w < 3; w++) begin
        schedule_valid[2+w] = 1'b1;
        schedule_site[2+w] = next_site;
        schedule_word[2+w] = w;
      end
      next_site++;
      since_decision = 0;
    end
  end

  // Reader: random pop, checks order and whole sites
  int  pop_rate = 100;
  bit  resync = 1'b0;
  int  expected_site = 0;
  int  expected_word = 0;
  int  words_read = 0;
  int  words_before = 0;
  int  read_cycles = 0;
  int  valid_cycles = 0;
  bit  measuring = 1'b0;

  always @(negedge read_clock) begin
    read_pop = $urandom_range(1, 100) <= pop_rate;
    #0.01;
    if (read_reset) begin
      resync = 1'b1;
    end
    if (measuring) begin
      read_cycles++;
      if (read_valid) begin
        valid_cycles++;
      end
    end
    if (read_valid && $isunknown(read_data)) begin
      fail("unknown read data");
    end
    if (read_valid && read_pop && !read_reset) begin
      if (resync) begin
        if (read_data != {32'(site_at_write_release), 32'd0}) begin
          fail($sformatf("first word after reset %h, expected site %0d word 0", read_data, site_at_write_release));
        end
        expected_site = site_at_write_release;
        expected_word = 0;
        resync = 1'b0;
      end
      if (read_data != {32'(expected_site), 32'(expected_word)}) begin
        fail($sformatf("read %h, expected site %0d word %0d", read_data, expected_site, expected_word));
      end
      expected_word++;
      if (expected_word == 3) begin
        expected_word = 0;
        expected_site++;
      end
      words_read++;
    end
  end

  task automatic wait_write(int cycles);
    repeat (cycles) @(negedge write_clock);
  endtask

  task automatic drain_and_check(string phase);
    write_hold = 1'b1;
    pop_rate = 100;
    wait_write(400);
    if (read_valid || expected_word != 0 || expected_site != next_site) begin
      fail($sformatf("%s: stopped at site %0d word %0d of %0d sites", phase, expected_site, expected_word, next_site));
    end
    write_hold = 1'b0;
  endtask

  initial begin
    wait_write(12);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    wait_write(30);

    // Run random traffic
    $display("phase 1: random writes and pops");
    for (int i = 0; i < 40; i++) begin
      write_rate = $urandom_range(20, 100);
      pop_rate = $urandom_range(10, 100);
      wait_write(100);
    end
    drain_and_check("random traffic");
    $display("  %0d words read", words_read);

    // Measure the read rate with the writer ahead
    $display("phase 2: full read rate");
    write_rate = 100;
    pop_rate = 100;
    wait_write(200);
    measuring = 1'b1;
    wait_write(1600);
    measuring = 1'b0;
    $display("  read valid in %0d of %0d link cycles", valid_cycles, read_cycles);
    if (valid_cycles < read_cycles - 1) begin
      fail("read side missed cycles at full rate");
    end
    drain_and_check("full rate");

    // Fill without popping
    $display("phase 3: fill and drain");
    pop_rate = 0;
    wait_write(600);
    $display("  %0d words held when full", words_written - words_read);
    if (words_written - words_read > RAM_WORDS + 4 || words_written - words_read < RAM_WORDS - 6) begin
      fail("fill level wrong");
    end
    drain_and_check("fill");

    // Reset each side in mid-traffic
    for (int round = 0; round < 12; round++) begin
      write_rate = $urandom_range(30, 100);
      pop_rate = $urandom_range(20, 100);
      wait_write($urandom_range(50, 400));
      if (round % 2 == 0) begin
        $display("phase 4.%0d: core reset for %0d cycles", round, 2 + round);
        @(negedge write_clock);
        rst_core_n = 1'b0;
        wait_write(2 + round);
        rst_core_n = 1'b1;
      end else begin
        $display("phase 4.%0d: link reset for %0d cycles", round, 1 + round / 2);
        @(negedge read_clock);
        rst_link_n = 1'b0;
        repeat (1 + round / 2) @(negedge read_clock);
        rst_link_n = 1'b1;
      end
      wait_write($urandom_range(100, 300));
      drain_and_check("reset");
    end

    // Pulse either pin across one rising edge of its own clock, now and then twice in a row
    for (int round = 0; round < 24; round++) begin
      write_rate = $urandom_range(30, 100);
      pop_rate = $urandom_range(20, 100);
      wait_write($urandom_range(50, 400));
      $display("phase 5.%0d: one-edge %s reset%s", round, (round % 2 == 0) ? "core" : "link",
               (round % 4 == 3) ? ", then a second one" : "");
      for (int pulse = 0; pulse < ((round % 4 == 3) ? 2 : 1); pulse++) begin
        if ((round + pulse) % 2 == 0) begin
          @(negedge write_clock);
          rst_core_n = 1'b0;
          @(negedge write_clock);
          rst_core_n = 1'b1;
        end else begin
          @(negedge read_clock);
          rst_link_n = 1'b0;
          @(negedge read_clock);
          rst_link_n = 1'b1;
        end
        wait_write($urandom_range(1, 12));
      end
      wait_write($urandom_range(100, 300));
      drain_and_check("one-edge reset");
    end

    // Reset an empty FIFO with its clocks gated, then send one site
    $display("phase 6: link reset on an empty FIFO, then one site");
    write_hold = 1'b1;
    wait_write(50);
    begin
      words_before = words_read;
      @(negedge read_clock);
      rst_link_n = 1'b0;
      repeat (4) @(negedge read_clock);
      rst_link_n = 1'b1;
      wait_write(40);
      write_hold = 1'b0;
      write_rate = 100;
      wait (next_site == site_at_write_release + 1);
      write_hold = 1'b1;
      wait_write(100);
      if (words_read - words_before != 3) begin
        fail($sformatf("%0d words after the reset, expected 3", words_read - words_before));
      end
    end

    $display("%0d sites written, %0d words read", next_site, words_read);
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

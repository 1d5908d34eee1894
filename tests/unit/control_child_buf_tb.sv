// Child buffer testbench

`timescale 1ps / 1ps

module control_child_buf_tb;

  logic link_clock = 1'b0;
  logic core_clock = 1'b0;
  logic link_reset = 1'b1;
  logic core_reset = 1'b1;

  always #1000 link_clock = !link_clock;
  always #625 core_clock = !core_clock;

  logic [7:0]   stored_valid;
  logic [63:0]  stored_data [8];
  logic [4:0]   stored_tag [8];
  logic [7:0]   stored_closed;
  logic [7:0]   stored_take;
  logic [7:0]   occupied;
  logic         ids_open_link;
  logic [127:0] present;
  logic [127:0] broadcast;
  logic [127:0] closed;
  logic         ids_open = 1'b0;
  logic         closing;
  logic         read_enable = 1'b0;
  logic [6:0]   read_address = '0;
  logic [63:0]  read_data;
  logic         release_enable = 1'b0;
  logic [6:0]   release_address = '0;

  hre_child_buf u_child (
    .link_clock (link_clock), .link_reset (link_reset), .link_clear (link_reset), .test_enable (1'b0),
    .stored_valid (stored_valid), .stored_data (stored_data), .stored_tag (stored_tag),
    .stored_closed (stored_closed), .stored_take (stored_take), .occupied (occupied),
    .ids_open_link (ids_open_link),
    .core_clock (core_clock), .core_reset (core_reset), .core_clear (core_reset),
    .present (present), .broadcast (broadcast), .closed (closed),
    .ids_open (ids_open), .closing (closing),
    .read_enable (read_enable), .read_address (read_address), .read_data (read_data),
    .release_enable (release_enable), .release_address (release_address)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("  FAIL %s", text);
  endtask

  // Link port storage model
  typedef struct {
    logic [63:0] data;
    logic [4:0]  tag;
    logic        closed;
  } word_t;

  word_t port_queue [8][$];
  int    grant_log [$];
  int    occupied_count [8];
  int    take_count;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      stored_valid[k] = (port_queue[k].size() > 0);
      stored_data[k] = stored_valid[k] ? port_queue[k][0].data : '0;
      stored_tag[k] = stored_valid[k] ? port_queue[k][0].tag : '0;
      stored_closed[k] = stored_valid[k] ? port_queue[k][0].closed : 1'b0;
    end
  end

  // Check each grant against a round-robin model
  int model_pointer = 0;

  always @(posedge link_clock) begin
    if (!link_reset) begin
      int expected;
      expected = -1;
      for (int offset = 0; offset < 8; offset++) begin
        if (expected < 0 && stored_valid[(model_pointer + offset) % 8]) begin
          expected = (model_pointer + offset) % 8;
        end
      end
      if (expected >= 0) begin
        if (stored_take != (8'd1 << expected)) begin
          fail($sformatf("grant 0x%02h, expected port %0d", stored_take, expected));
        end
        model_pointer = (expected + 1) % 8;
        grant_log.push_back(expected);
        take_count++;
      end else if (stored_take != 8'd0) begin
        fail("grant without a request");
      end
      for (int k = 0; k < 8; k++) begin
        if (stored_take[k]) begin
          void'(port_queue[k].pop_front());
        end
        if (occupied[k]) begin
          occupied_count[k]++;
        end
      end
    end
  end

  function automatic logic [63:0] pattern(input int rid, input int link, input int serial);
    return {16'hC0DE, 8'(serial), 8'(rid), 8'(link), 24'h5A5A5A};
  endfunction

  task automatic send(input int port, input int rid, input bit bcast, input logic [63:0] data, input bit closed_note = 1'b0);
    port_queue[port].push_back('{data: data, tag: {bcast, 4'(rid)}, closed: closed_note});
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clock);
    #1;
  endtask

  // Read one entry and release it
  task automatic take_entry(input int entry, input logic [63:0] expected, input bit release_it);
    @(posedge core_clock);
    #1;
    read_enable = 1'b1;
    read_address = 7'(entry);
    release_enable = release_it;
    release_address = 7'(entry);
    @(posedge core_clock);
    #1;
    read_enable = 1'b0;
    release_enable = 1'b0;
    @(posedge core_clock);
    #1;
    if (read_data !== expected) begin
      fail($sformatf("entry %0d read 0x%016h, expected 0x%016h", entry, read_data, expected));
    end
  endtask

  initial begin
    $display("control_child_buf: reset");
    repeat (4) @(posedge link_clock);
    #1;
    link_reset = 1'b0;
    core_reset = 1'b0;
    core_cycles(4);
    if (present !== '0) begin
      fail("present after reset");
    end

    $display("control_child_buf: eight ports at once");
    for (int k = 0; k < 8; k++) begin
      send(k, 3, (k == 5), pattern(3, k, 0));
      send(k, 4, 1'b0, pattern(4, k, 0));
    end
    repeat (20) @(posedge link_clock);
    core_cycles(4);
    if (take_count != 16) begin
      fail($sformatf("%0d takes, expected 16", take_count));
    end
    for (int i = 0; i < 16; i++) begin
      if (grant_log[i] != i % 8) begin
        fail($sformatf("grant %0d went to port %0d", i, grant_log[i]));
      end
    end
    if (present[3 * 8 +: 8] !== 8'hFF || present[4 * 8 +: 8] !== 8'hFF) begin
      fail($sformatf("presence 0x%032h", present));
    end
    if (broadcast[3 * 8 +: 8] !== 8'h20 || broadcast[4 * 8 +: 8] !== 8'h00) begin
      fail("broadcast flags");
    end

    $display("control_child_buf: uneven requests");
    grant_log.delete();
    send(2, 7, 1'b0, pattern(7, 2, 1));
    send(2, 8, 1'b0, pattern(8, 2, 1));
    send(6, 7, 1'b0, pattern(7, 6, 1));
    send(1, 7, 1'b0, pattern(7, 1, 1));
    repeat (8) @(posedge link_clock);
    if (grant_log.size() != 4) begin
      fail("uneven request count");
    end

    $display("control_child_buf: occupied drops");
    send(5, 3, 1'b0, pattern(3, 5, 9));
    send(0, 4, 1'b0, pattern(4, 0, 9));
    repeat (6) @(posedge link_clock);
    if (occupied_count[5] != 1 || occupied_count[0] != 1) begin
      fail($sformatf("occupied counts %0d %0d", occupied_count[5], occupied_count[0]));
    end
    take_entry(3 * 8 + 5, pattern(3, 5, 0), 1'b0);
    take_entry(4 * 8 + 0, pattern(4, 0, 0), 1'b0);

    $display("control_child_buf: read and release");
    for (int k = 0; k < 8; k++) begin
      take_entry(3 * 8 + k, pattern(3, k, 0), 1'b1);
    end
    core_cycles(1);
    if (present[3 * 8 +: 8] !== 8'h00) begin
      fail("presence after release");
    end

    // Refill a released entry once the link side has seen the release
    repeat (4) @(posedge link_clock);
    send(5, 3, 1'b1, pattern(3, 5, 2));
    repeat (6) @(posedge link_clock);
    core_cycles(3);
    if (present[3 * 8 + 5] !== 1'b1 || broadcast[3 * 8 + 5] !== 1'b1 || occupied_count[5] != 1) begin
      fail("refill after release");
    end
    take_entry(3 * 8 + 5, pattern(3, 5, 2), 1'b1);
    take_entry(7 * 8 + 2, pattern(7, 2, 1), 1'b1);
    take_entry(8 * 8 + 2, pattern(8, 2, 1), 1'b1);

    $display("control_child_buf: back-to-back words for one entry");
    send(6, 9, 1'b0, pattern(9, 6, 1));
    send(6, 9, 1'b0, pattern(9, 6, 2));
    repeat (6) @(posedge link_clock);
    core_cycles(3);
    if (occupied_count[6] != 1) begin
      fail("second word for a busy entry not dropped");
    end
    take_entry(9 * 8 + 6, pattern(9, 6, 1), 1'b1);

    $display("control_child_buf: closed notes");
    send(2, 10, 1'b1, pattern(10, 2, 1), 1'b1);
    send(3, 10, 1'b0, pattern(10, 3, 1));
    repeat (6) @(posedge link_clock);
    core_cycles(3);
    if (present[10 * 8 + 2] !== 1'b1 || closed[10 * 8 + 2] !== 1'b1 || broadcast[10 * 8 + 2] !== 1'b1) begin
      fail("closed note not kept with its entry");
    end
    if (present[10 * 8 + 3] !== 1'b1 || closed[10 * 8 + 3] !== 1'b0) begin
      fail("open word noted closed");
    end
    take_entry(10 * 8 + 2, pattern(10, 2, 1), 1'b1);
    repeat (4) @(posedge link_clock);
    send(2, 10, 1'b1, pattern(10, 2, 2));
    repeat (6) @(posedge link_clock);
    core_cycles(3);
    if (present[10 * 8 + 2] !== 1'b1 || closed[10 * 8 + 2] !== 1'b0) begin
      fail("closed note outlived its entry");
    end
    take_entry(10 * 8 + 2, pattern(10, 2, 2), 1'b1);
    take_entry(10 * 8 + 3, pattern(10, 3, 1), 1'b1);

    $display("control_child_buf: open state and its echo");
    if (closing !== 1'b0 || ids_open_link !== 1'b0) begin
      fail("closing before any run");
    end
    ids_open = 1'b1;
    fork
      begin
        repeat (20) @(posedge core_clock);
      end
      begin
        @(posedge core_clock iff closing);
        fail("closing while opening");
      end
    join_any
    disable fork;
    if (ids_open_link !== 1'b1) begin
      fail("link side does not see the IDs open");
    end
    core_cycles(20);
    for (int pulse = 0; pulse < 2; pulse++) begin
      realtime closed_at;
      realtime settled;
      bit      link_closed;
      // Close after a long run, then after a run of one clk_core cycle
      if (pulse == 1) begin
        ids_open = 1'b1;
        core_cycles(1);
      end
      ids_open = 1'b0;
      closed_at = $realtime;
      link_closed = 1'b0;
      core_cycles(1);
      while (closing === 1'b1 && $realtime - closed_at < 200_000) begin
        if (ids_open_link === 1'b0) begin
          link_closed = 1'b1;
        end
        core_cycles(1);
      end
      settled = $realtime - closed_at;
      if (pulse == 1) begin
        $display("  closing held %0.1f ns after a run of one clk_core cycle", settled / 1000.0);
      end else begin
        $display("  closing held %0.1f ns after a long run", settled / 1000.0);
      end
      if (!link_closed || ids_open_link !== 1'b0) begin
        fail("closing fell before the link side saw the IDs closed");
      end
      if (settled < 50_000 || settled > 70_000) begin
        fail($sformatf("closing held %0.1f ns, expected 50 to 70 ns", settled / 1000.0));
      end
    end

    $display("control_child_buf: link reset clears presence");
    link_reset = 1'b1;
    core_reset = 1'b1;
    repeat (3) @(posedge link_clock);
    #1;
    link_reset = 1'b0;
    core_reset = 1'b0;
    core_cycles(4);
    if (present !== '0) begin
      fail("presence survived the reset");
    end

    if (errors == 0) begin
      $display("control_child_buf: PASS");
    end else begin
      $display("control_child_buf: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #10_000_000;
    $display("control_child_buf: FAIL (timeout)");
    $finish;
  end

endmodule

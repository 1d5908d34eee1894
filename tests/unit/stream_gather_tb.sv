// Face gather testbench

module stream_gather_tb;

  import hre_pkg::*;

  logic         clock = 1'b0;
  logic         reset = 1'b1;
  logic         link_reset_in_core = 1'b0;
  logic         site_valid = 1'b0;
  logic         site_ready;
  logic [191:0] site_a = '0;
  logic [31:0]  site_coord = '0;
  logic [31:0]  extent = 32'h0808_0808;
  logic [1:0]   depth = 2'd1;
  logic [7:0]   fifo_room;
  logic [7:0]   fifo_write;
  logic [7:0]   fifo_last;
  logic [63:0]  fifo_data [4];
  logic         busy;
  logic         dropped;

  hre_gather dut (.*);

  always #0.625 clock = ~clock;

  int errors = 0;
  int cycle = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // Reference match mask
  function automatic logic [7:0] face_mask(logic [31:0] coord, logic [31:0] sizes, int d);
    logic [7:0] mask;
    for (int i = 0; i < 4; i++) begin
      int c = int'(coord[8*i +: 8]);
      int n = int'(sizes[8*i +: 8]);
      mask[2*i] = c >= n - d;
      mask[2*i+1] = c < d;
    end
    return mask;
  endfunction

  // FIFO models: room is six free words, registered as the send FIFO does
  localparam int CAPACITY = 12;
  int fifo_count [8];
  int drain_rate = 100;
  logic [63:0] expected [8][$];
  bit in_site [8];
  logic [7:0] room_register = '0;

  assign fifo_room = room_register;

  // Site source: the intake decides on ready and presents the site a cycle later, at most every other cycle
  int  send_rate = 100;
  bit  send_hold = 1'b1;
  bit  decided = 1'b0;
  int  since_send = 10;
  int  sites_sent = 0;
  int  sites_matching = 0;
  int  site_starts = 0;
  int  dropped_seen = 0;
  int  test_depth = 1;
  int  write_cycles = 0;
  bit  measuring = 1'b0;

  always @(negedge clock) begin
    cycle++;

    // Present the site decided in the previous cycle
    site_valid = decided;
    if (decided) begin
      logic [7:0] mask;
      site_a = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      for (int i = 0; i < 4; i++) begin
        site_coord[8*i +: 8] = 8'($urandom_range(0, int'(extent[8*i +: 8]) - 1));
      end
      mask = face_mask(site_coord, extent, test_depth);
      if (!link_reset_in_core && mask != 0) begin
        sites_matching++;
        for (int k = 0; k < 8; k++) begin
          if (mask[k]) begin
            for (int w = 0; w < 3; w++) begin
              expected[k].push_back(site_a[64*w +: 64]);
            end
          end
        end
      end
      sites_sent++;
    end
    decided = 1'b0;
    since_send++;
    if (!send_hold && !reset && site_ready && since_send >= 2 && $urandom_range(1, 100) <= send_rate) begin
      decided = 1'b1;
      since_send = 0;
    end

    // Check writes at the FIFO pins
    #0.01;
    if (dropped) begin
      dropped_seen++;
    end
    for (int k = 0; k < 8; k++) begin
      if (fifo_write[k] && !link_reset_in_core) begin
        if (fifo_count[k] >= CAPACITY) begin
          fail($sformatf("FIFO %0d written while full", k));
        end
        fifo_count[k]++;
        if (expected[k].size() == 0) begin
          fail($sformatf("unexpected word on FIFO %0d", k));
        end else begin
          if (fifo_data[k / 2] != expected[k][0]) begin
            fail($sformatf("FIFO %0d got %h, expected %h", k, fifo_data[k / 2], expected[k][0]));
          end
          void'(expected[k].pop_front());
        end
        if (fifo_last[k] != (expected[k].size() % 3 == 0)) begin
          fail($sformatf("FIFO %0d last flag wrong", k));
        end
      end
    end
    if (fifo_write != '0) begin
      if (measuring) begin
        write_cycles++;
      end
      for (int k = 0; k < 8; k++) begin
        if (fifo_write[k] && fifo_last[k] != (|(fifo_last & fifo_write))) begin
          fail("matching FIFOs written out of step");
        end
      end
    end

    // Drain the FIFO models and register their room
    for (int k = 0; k < 8; k++) begin
      if (fifo_count[k] > 0 && $urandom_range(1, 100) <= drain_rate / 4) begin
        fifo_count[k]--;
      end
      if (link_reset_in_core || reset) begin
        fifo_count[k] = 0;
      end
    end
    for (int k = 0; k < 8; k++) begin
      room_register[k] = !link_reset_in_core && CAPACITY - fifo_count[k] >= 6;
    end
  end

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clock);
  endtask

  task automatic settle(string phase);
    send_hold = 1'b1;
    drain_rate = 100;
    wait_cycles(200);
    for (int k = 0; k < 8; k++) begin
      if (expected[k].size() != 0) begin
        fail($sformatf("%s: FIFO %0d still expects %0d words", phase, k, expected[k].size()));
      end
    end
    if (busy) begin
      fail($sformatf("%s: gather still busy", phase));
    end
  endtask

  initial begin
    wait_cycles(4);
    reset = 1'b0;
    wait_cycles(4);

    // Check masks and writes at each depth
    for (int d = 1; d <= 3; d++) begin
      for (int shape = 0; shape < 3; shape++) begin
        test_depth = d;
        depth = 2'(d);
        case (shape)
          0: extent = 32'h0806_0504;
          1: extent = 32'h0201_0307;
          default: extent = 32'h0A09_0C0B;
        endcase
        $display("phase depth %0d extent %h", d, extent);
        wait_cycles(2);
        send_hold = 1'b0;
        for (int i = 0; i < 10; i++) begin
          send_rate = $urandom_range(30, 100);
          drain_rate = $urandom_range(20, 100);
          wait_cycles(60);
        end
        settle("masks");
      end
    end

    // Measure the writer rate with every site on a face and room everywhere
    $display("phase writer rate");
    depth = 2'd3;
    test_depth = 3;
    extent = 32'h0303_0303;
    wait_cycles(2);
    drain_rate = 400;
    send_hold = 1'b0;
    send_rate = 100;
    wait_cycles(50);
    write_cycles = 0;
    measuring = 1'b1;
    wait_cycles(600);
    measuring = 1'b0;
    send_hold = 1'b1;
    $display("  words written in %0d of 600 cycles", write_cycles);
    if (write_cycles < 598) begin
      fail("writer left idle cycles with sites queued");
    end
    settle("rate");

    // Reset the links in mid-site
    for (int round = 0; round < 8; round++) begin
      $display("phase link reset %0d", round);
      extent = 32'h0403_0205;
      depth = 2'($urandom_range(1, 3));
      test_depth = int'(depth);
      wait_cycles(2);
      send_hold = 1'b0;
      drain_rate = 100;
      wait_cycles($urandom_range(20, 80));
      link_reset_in_core = 1'b1;
      for (int k = 0; k < 8; k++) begin
        expected[k].delete();
      end
      wait_cycles($urandom_range(1, 8));
      link_reset_in_core = 1'b0;
      wait_cycles(100);
      settle("link reset");
    end
    if (dropped_seen == 0) begin
      fail("no dropped pulse during link resets");
    end

    $display("%0d sites sent, %0d matching, %0d dropped pulses", sites_sent, sites_matching, dropped_seen);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule

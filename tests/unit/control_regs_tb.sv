// Register block testbench

`timescale 1ps / 1ps

module control_regs_tb;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_link = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_link_n = 1'b0;
  logic core_reset = 1'b1;

  always #625 clk_core = !clk_core;
  always #1250 clk_fab = !clk_fab;
  always #1000 clk_link = !clk_link;

  // Resets as the top builds them
  logic fab_reset;
  logic fab_reset_n_synced;
  logic link_reset;
  logic link_reset_n_synced;
  logic fab_reset_in_link;
  logic unused_synced;

  hre_reset_sync u_reset_fab (.clock(clk_fab), .reset_n(rst_fab_n), .reset(fab_reset), .reset_n_synced(fab_reset_n_synced));
  hre_reset_sync u_reset_link (.clock(clk_link), .reset_n(rst_link_n), .reset(link_reset), .reset_n_synced(link_reset_n_synced));
  hre_reset_sync u_fab_reset_in_link (.clock(clk_link), .reset_n(fab_reset_n_synced), .reset(fab_reset_in_link), .reset_n_synced(unused_synced));

  // AHB-Lite signals
  logic        sel = 1'b0;
  logic [11:0] addr = '0;
  logic [1:0]  trans = 2'd0;
  logic        write = 1'b0;
  logic [2:0]  size = 3'd2;
  logic [31:0] wdata = '0;
  logic        readyout;
  logic [31:0] rdata;
  logic        resp;

  // Core and link inputs
  logic        run_seen = 1'b0;
  logic        intake_busy = 1'b0;
  logic        lanes_busy = 1'b0;
  logic        combine_busy = 1'b0;
  logic        stopping = 1'b0;
  logic [15:0] id_open = 16'h0000;
  logic        site_closed = 1'b0;
  logic        parity_error = 1'b0;
  logic        rx_unexpected = 1'b0;
  logic        gather_dropped = 1'b0;
  logic [15:0] aborted = '0;
  logic [7:0]  rx_overrun = '0;
  logic [7:0]  rx_occupied = '0;
  logic [7:0]  rx_lost_in_reset = '0;

  logic        run;
  logic [31:0] extent;
  logic [1:0]  depth;
  logic        tree_root;
  logic [2:0]  tree_parent;
  logic [7:0]  tree_children;
  logic [3:0]  id_config [16];

  hre_regs u_regs (
    .clock (clk_fab), .reset (fab_reset),
    .sel (sel), .addr (addr), .trans (trans), .write (write), .size (size), .burst (3'd0),
    .prot (4'd3), .mastlock (1'b0), .wdata (wdata), .ready (readyout),
    .readyout (readyout), .rdata (rdata), .resp (resp),
    .run (run), .extent (extent), .depth (depth), .tree_root (tree_root), .tree_parent (tree_parent),
    .tree_children (tree_children), .id_config (id_config),
    .core_clock (clk_core), .core_reset (core_reset),
    .run_seen (run_seen), .intake_busy (intake_busy), .lanes_busy (lanes_busy), .combine_busy (combine_busy),
    .stopping (stopping), .id_open (id_open), .site_closed (site_closed), .parity_error (parity_error),
    .rx_unexpected (rx_unexpected), .gather_dropped (gather_dropped), .aborted (aborted),
    .link_clock (clk_link), .link_reset (link_reset), .fab_reset_in_link (fab_reset_in_link),
    .rx_overrun (rx_overrun), .rx_occupied (rx_occupied), .rx_lost_in_reset (rx_lost_in_reset)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("  FAIL %s", text);
  endtask

  // Transfer list and results
  typedef struct {
    bit          idle;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
  } transfer_t;

  typedef struct {
    int          waits;
    bit          error;
    bit          error_shape;
    logic [31:0] data;
  } outcome_t;

  transfer_t queue [$];
  outcome_t  outcome [$];

  function automatic transfer_t read_of(input logic [11:0] address);
    transfer_t t;
    t.idle = 1'b0;
    t.write = 1'b0;
    t.address = address;
    t.data = '0;
    t.size = 3'd2;
    return t;
  endfunction

  function automatic transfer_t write_of(input logic [11:0] address, input logic [31:0] data);
    transfer_t t;
    t = read_of(address);
    t.write = 1'b1;
    t.data = data;
    return t;
  endfunction

  function automatic transfer_t idle_of();
    transfer_t t;
    t = read_of('0);
    t.idle = 1'b1;
    return t;
  endfunction

  // Run the queued transfers back to back as a pipelined master
  task automatic run_queue(input bit aligned = 1'b0);
    transfer_t address_phase;
    transfer_t data_phase;
    bit        address_valid;
    bit        data_valid;
    int        waits;
    bit        shape;
    bit        ready_now;
    bit        resp_now;
    logic [31:0] rdata_now;
    address_valid = 1'b0;
    data_valid = 1'b0;
    waits = 0;
    shape = 1'b0;
    outcome.delete();
    if (!aligned) begin
      @(posedge clk_fab);
      #1;
    end
    while (queue.size() > 0 || address_valid || data_valid) begin
      if (!address_valid && queue.size() > 0) begin
        address_phase = queue.pop_front();
        address_valid = 1'b1;
        sel = !address_phase.idle;
        trans = address_phase.idle ? 2'd0 : 2'd2;
        addr = address_phase.address;
        write = address_phase.write;
        size = address_phase.size;
      end else if (!address_valid) begin
        sel = 1'b0;
        trans = 2'd0;
      end
      @(negedge clk_fab);
      ready_now = readyout;
      resp_now = resp;
      rdata_now = rdata;
      if (data_valid && !ready_now && resp_now) begin
        shape = 1'b1;
      end
      if (!data_valid && !ready_now) begin
        fail($sformatf("readyout low outside a data phase at %0t", $time));
      end
      @(posedge clk_fab);
      #1;
      if (ready_now) begin
        if (data_valid) begin
          outcome.push_back('{waits: waits, error: resp_now, error_shape: shape, data: rdata_now});
        end
        data_valid = 1'b0;
        waits = 0;
        shape = 1'b0;
        if (address_valid) begin
          if (!address_phase.idle) begin
            data_phase = address_phase;
            data_valid = 1'b1;
            wdata = address_phase.data;
          end
          address_valid = 1'b0;
        end
      end else if (data_valid) begin
        waits++;
      end
    end
    sel = 1'b0;
    trans = 2'd0;
  endtask

  // Run one transfer alone
  task automatic single(input transfer_t t, output outcome_t result);
    queue.push_back(t);
    run_queue();
    result = outcome[0];
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string text);
    outcome_t result;
    single(read_of(address), result);
    if (result.error || result.data !== expected || result.waits != 0) begin
      fail($sformatf("%s: read 0x%03h gave 0x%08h error %0d waits %0d, expected 0x%08h", text, address, result.data, result.error, result.waits, expected));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error, input string text);
    outcome_t result;
    single(write_of(address, data), result);
    if (result.error != expect_error) begin
      fail($sformatf("%s: write 0x%03h = 0x%08h gave error %0d", text, address, data, result.error));
    end
    if (expect_error && (!result.error_shape || result.waits != 2)) begin
      fail($sformatf("%s: error response shape wrong (waits %0d)", text, result.waits));
    end
    if (!expect_error && result.waits != 1) begin
      fail($sformatf("%s: write took %0d wait states", text, result.waits));
    end
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge clk_fab);
    #1;
  endtask

  // Pulse a core-side flag input for one core cycle
  task automatic pulse_core(input int which);
    @(posedge clk_core);
    #1;
    case (which)
      0: rx_unexpected = 1'b1;
      1: site_closed = 1'b1;
      2: parity_error = 1'b1;
      3: gather_dropped = 1'b1;
      default: aborted = 16'h0204;
    endcase
    @(posedge clk_core);
    #1;
    rx_unexpected = 1'b0;
    site_closed = 1'b0;
    parity_error = 1'b0;
    gather_dropped = 1'b0;
    aborted = '0;
  endtask

  task automatic pulse_link(input logic [7:0] overrun, input logic [7:0] occupied, input logic [7:0] lost);
    @(posedge clk_link);
    #1;
    rx_overrun = overrun;
    rx_occupied = occupied;
    rx_lost_in_reset = lost;
    @(posedge clk_link);
    #1;
    rx_overrun = '0;
    rx_occupied = '0;
    rx_lost_in_reset = '0;
  endtask

  outcome_t result;

  initial begin
    $display("control_regs: reset");
    repeat (3) @(negedge clk_fab);
    if (readyout !== 1'b1 || resp !== 1'b0) begin
      fail("readyout not high in reset");
    end
    core_reset = 1'b0;
    rst_link_n = 1'b1;

    // Release the pin and offer writes at the first two edges
    @(posedge clk_fab);
    #1;
    rst_fab_n = 1'b1;
    queue.push_back(write_of(12'h008, 32'h0102_0304));
    queue.push_back(write_of(12'h00C, 32'h0000_0003));
    queue.push_back(write_of(12'h07C, 32'h0000_0002));
    run_queue(1'b1);
    if (outcome[0].waits != 0 || outcome[0].error || outcome[1].waits != 0 || outcome[1].error) begin
      fail("transfers in reset were not ignored with OKAY");
    end
    if (outcome[2].waits != 1 || outcome[2].error) begin
      fail("first transfer after reset");
    end
    expect_read(12'h008, 32'h0808_0808, "EXTENT after reset");
    expect_read(12'h00C, 32'h1, "GATHER after reset");
    expect_read(12'h07C, 32'h2, "IDCFG 15 written at the third edge");

    $display("control_regs: reset values");
    expect_read(12'h000, 32'h0, "CTRL");
    expect_read(12'h008, 32'h0808_0808, "EXTENT");
    expect_read(12'h010, 32'h1, "TREE");
    expect_read(12'h0FC, 32'h0000_0100 | 32'(hre_pkg::LANES), "INFO");
    expect_read(12'h040, 32'h0, "IDCFG 0");

    $display("control_regs: idle and back-to-back reads");
    queue.push_back(idle_of());
    queue.push_back(idle_of());
    queue.push_back(read_of(12'h008));
    queue.push_back(read_of(12'h00C));
    queue.push_back(read_of(12'h010));
    queue.push_back(read_of(12'h0FC));
    queue.push_back(idle_of());
    queue.push_back(read_of(12'h000));
    run_queue();
    if (outcome.size() != 5) begin
      fail("back-to-back read count");
    end else begin
      if (outcome[0].data !== 32'h0808_0808 || outcome[1].data !== 32'h1 || outcome[2].data !== 32'h1 || outcome[3].data !== (32'h100 | 32'(hre_pkg::LANES)) || outcome[4].data !== 32'h0) begin
        fail("back-to-back read data");
      end
      foreach (outcome[i]) begin
        if (outcome[i].waits != 0 || outcome[i].error) begin
          fail($sformatf("back-to-back read %0d waits %0d", i, outcome[i].waits));
        end
      end
    end

    $display("control_regs: write then read straight after");
    queue.push_back(write_of(12'h008, 32'h0403_0201));
    queue.push_back(read_of(12'h008));
    queue.push_back(write_of(12'h04C, 32'h0000_0003));
    queue.push_back(read_of(12'h04C));
    queue.push_back(write_of(12'h010, 32'h0000_0C10));
    queue.push_back(read_of(12'h010));
    run_queue();
    if (outcome[1].data !== 32'h0403_0201 || outcome[1].waits != 0) begin
      fail($sformatf("read after EXTENT write gave 0x%08h", outcome[1].data));
    end
    if (outcome[3].data !== 32'h3 || outcome[5].data !== 32'h0C10) begin
      fail("read after IDCFG or TREE write");
    end
    if (outcome[0].waits != 1 || outcome[2].waits != 1 || outcome[4].waits != 1) begin
      fail("write wait states");
    end
    if (id_config[3] !== 4'h3 || extent !== 32'h0403_0201 || tree_root !== 1'b0 || tree_parent !== 3'd1 || tree_children !== 8'h0C) begin
      fail("register outputs");
    end

    $display("control_regs: errors");
    single(read_of(12'h100), result);
    if (!result.error || !result.error_shape || result.waits != 1) begin
      fail("unmapped read");
    end
    begin
      transfer_t t;
      t = read_of(12'h008);
      t.size = 3'd1;
      single(t, result);
      if (!result.error) begin
        fail("halfword read");
      end
    end
    single(read_of(12'h00A), result);
    if (!result.error) begin
      fail("unaligned read");
    end
    expect_write(12'h004, 32'h1, 1'b1, "STATUS write");
    expect_write(12'h0FC, 32'h1, 1'b1, "INFO write");
    expect_write(12'h008, 32'h0100_0101, 1'b1, "zero extent field");
    expect_write(12'h00C, 32'h0000_0004, 1'b1, "depth 0");
    expect_write(12'h010, 32'h0000_0420, 1'b1, "parent in child mask");
    expect_write(12'h044, 32'h0000_0006, 1'b1, "parity 3");
    expect_write(12'h050, 32'h0000_0008, 1'b0, "first gather ID");
    expect_write(12'h054, 32'h0000_0008, 1'b1, "second gather ID");
    expect_write(12'h050, 32'h0000_0008, 1'b0, "rewrite of the gather ID");
    expect_read(12'h008, 32'h0403_0201, "EXTENT kept");
    expect_read(12'h00C, 32'h1, "GATHER kept");
    expect_read(12'h054, 32'h0, "IDCFG 5 kept");

    $display("control_regs: run and configuration lock");
    intake_busy = 1'b1;
    expect_write(12'h000, 32'h1, 1'b1, "run while busy");
    intake_busy = 1'b0;
    fab_cycles(2);
    queue.push_back(write_of(12'h000, 32'h1));
    queue.push_back(write_of(12'h00C, 32'h2));
    queue.push_back(read_of(12'h00C));
    run_queue();
    if (outcome[0].error || !outcome[1].error || outcome[2].data !== 32'h1) begin
      fail("configuration write straight after setting run");
    end
    if (run !== 1'b1) begin
      fail("run not set");
    end
    expect_write(12'h008, 32'h0505_0505, 1'b1, "EXTENT while running");
    expect_write(12'h044, 32'h0000_0002, 1'b1, "IDCFG while running");
    expect_write(12'h000, 32'h1, 1'b0, "CTRL unchanged");
    queue.push_back(write_of(12'h000, 32'h0));
    queue.push_back(write_of(12'h00C, 32'h2));
    queue.push_back(read_of(12'h00C));
    run_queue();
    if (outcome[0].error || outcome[1].error || outcome[2].data !== 32'h2) begin
      fail("configuration write straight after clearing run");
    end

    $display("control_regs: status and open");
    @(posedge clk_core);
    #1;
    run_seen = 1'b1;
    stopping = 1'b1;
    id_open = 16'hA5C3;
    fab_cycles(2);
    expect_read(12'h004, 32'h11, "STATUS");
    expect_read(12'h08C, 32'hA5C3, "OPEN");
    run_seen = 1'b0;
    stopping = 1'b0;

    $display("control_regs: core flags");
    pulse_core(1);
    pulse_core(4);
    fab_cycles(1);
    expect_read(12'h080, 32'h08, "FLAGS site_closed");
    expect_read(12'h084, 32'h0204, "ABORTED");
    queue.push_back(write_of(12'h080, 32'h08));
    queue.push_back(read_of(12'h080));
    queue.push_back(write_of(12'h084, 32'h0004));
    queue.push_back(read_of(12'h084));
    run_queue();
    if (outcome[1].data !== 32'h0 || outcome[3].data !== 32'h0200) begin
      fail($sformatf("core flag clear: FLAGS 0x%08h ABORTED 0x%08h", outcome[1].data, outcome[3].data));
    end

    $display("control_regs: link flags");
    pulse_link(8'h04, 8'h80, 8'h00);
    fab_cycles(4);
    expect_read(12'h080, 32'h03, "FLAGS link");
    expect_read(12'h088, 32'h8004, "PORTFLAGS");
    expect_write(12'h088, 32'h0004, 1'b0, "PORTFLAGS clear");
    fab_cycles(6);
    expect_read(12'h088, 32'h8000, "PORTFLAGS after clear");
    pulse_link(8'h00, 8'h00, 8'h10);
    fab_cycles(4);
    expect_read(12'h080, 32'h23, "FLAGS rx_in_reset");

    // Pulse the link reset: rx_in_reset must survive it
    rst_link_n = 1'b0;
    repeat (6) @(posedge clk_link);
    rst_link_n = 1'b1;
    repeat (6) @(posedge clk_link);
    fab_cycles(4);
    expect_read(12'h080, 32'h20, "FLAGS after link reset");
    expect_write(12'h080, 32'h20, 1'b0, "FLAGS clear");
    fab_cycles(6);
    expect_read(12'h080, 32'h00, "FLAGS after clear");

    $display("control_regs: fab reset in traffic");
    pulse_link(8'h00, 8'h00, 8'h01);
    expect_write(12'h000, 32'h1, 1'b0, "run");
    fab_cycles(2);
    #100;
    rst_fab_n = 1'b0;
    repeat (3) begin
      @(negedge clk_fab);
      if (readyout !== 1'b1 || resp !== 1'b0) begin
        fail("readyout not high in fab reset");
      end
    end
    @(posedge clk_fab);
    #1;
    rst_fab_n = 1'b1;
    queue.push_back(read_of(12'h000));
    queue.push_back(read_of(12'h000));
    queue.push_back(read_of(12'h000));
    run_queue(1'b1);
    if (outcome[0].data !== 32'h0 || outcome[1].data !== 32'h0) begin
      fail("read in reset returned data");
    end
    if (run !== 1'b0 || extent !== 32'h0808_0808) begin
      fail("registers not reset by the fab reset");
    end
    fab_cycles(6);
    expect_read(12'h080, 32'h00, "FLAGS after fab reset");

    if (errors == 0) begin
      $display("control_regs: PASS");
    end else begin
      $display("control_regs: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a hung bench
  initial begin
    #50_000_000;
    $display("control_regs: FAIL (timeout)");
    $finish;
  end

endmodule

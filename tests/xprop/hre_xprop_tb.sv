// Four-state reset testbench
`timescale 1ns/1ps

module hre_xprop_tb;

  localparam int RESET_FAB_CYCLES = 16;
  localparam int CHECK_CORE_CYCLES = 400;
  localparam int AHB_TIMEOUT = 64;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_link = 1'b0;

  always #0.625 clk_core = ~clk_core;
  always #1.25 clk_fab = ~clk_fab;

  // Start clk_link off the other clocks' edges, since it is asynchronous
  initial begin
    #0.37;
    forever #1.0 clk_link = ~clk_link;
  end

  // Ports
  logic         rst_core_n;
  logic         rst_fab_n;
  logic         rst_link_n;
  logic         site_valid;
  logic         site_ready;
  logic [191:0] site_a;
  logic [191:0] site_b;
  logic [31:0]  site_coord;
  logic [3:0]   site_rid;
  logic         result_valid;
  logic         result_ready;
  logic [63:0]  result_data;
  logic [3:0]   result_rid;
  logic [7:0]   link_tx_valid;
  logic [7:0]   link_tx_ready;
  logic [511:0] link_tx_data;
  logic [47:0]  link_tx_class;
  logic [7:0]   link_rx_valid;
  logic [511:0] link_rx_data;
  logic [39:0]  link_rx_tag;
  logic         ahb_sel;
  logic [11:0]  ahb_addr;
  logic [1:0]   ahb_trans;
  logic         ahb_write;
  logic [2:0]   ahb_size;
  logic [2:0]   ahb_burst;
  logic [3:0]   ahb_prot;
  logic         ahb_mastlock;
  logic [31:0]  ahb_wdata;
  logic         ahb_ready;
  logic         ahb_readyout;
  logic [31:0]  ahb_rdata;
  logic         ahb_resp;
  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  queenfish_hre dut (.*);

  // Test for X or Z
  // Icarus 13 gives a wrong $isunknown for a concatenation of part-selects, so
  // the reduction XOR is used instead.
  function automatic logic unknown(input logic [575:0] bits);
    return (^bits) === 1'bx;
  endfunction

  // Random words
  function automatic logic [511:0] random_bits();
    logic [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  logic live = 1'b0;
  logic reset_window = 1'b0;
  logic started = 1'b0;
  logic checking = 1'b0;

  // Site and result streams
  always @(negedge clk_core) begin
    site_valid <= live ? ($urandom % 2) : 1'b0;
    site_a <= random_bits();
    site_b <= random_bits();
    site_coord <= $urandom;
    site_rid <= $urandom % 4;
    result_ready <= live ? ($urandom % 4 != 0) : 1'b0;
  end

  // Link ports
  always @(negedge clk_link) begin
    for (int port = 0; port < 8; port++) begin
      link_tx_ready[port] <= live ? ($urandom % 4 != 0) : 1'b0;
      link_rx_valid[port] <= started ? ($urandom % 64 == 0) : 1'b0;
    end
    link_rx_data <= random_bits();
    link_rx_tag <= random_bits();
  end

  // AHB-Lite master
  // A single slave on the bus, so its own readyout drives ahb_ready once the
  // block is out of reset.
  assign ahb_ready = live ? ahb_readyout : 1'b1;

  int ahb_transfers = 0;
  int unknown_ahb_rdata = 0;
  int ahb_errors = 0;
  int ahb_timeouts = 0;

  task automatic ahb_idle();
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = $urandom;
    ahb_addr = $urandom;
    ahb_size = $urandom;
    ahb_burst = $urandom;
    ahb_prot = $urandom;
    ahb_mastlock = $urandom;
  endtask

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] data, output logic error, output logic [31:0] read_data);
    int waited;

    // Address phase
    @(negedge clk_fab);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = write;
    ahb_addr = address;
    ahb_size = size;
    waited = 0;
    do begin
      @(posedge clk_fab);
      waited++;
    end while (ahb_ready !== 1'b1 && waited < AHB_TIMEOUT);

    // Data phase
    @(negedge clk_fab);
    ahb_idle();
    ahb_wdata = data;
    waited = 0;
    do begin
      @(posedge clk_fab);
      waited++;
    end while (ahb_readyout !== 1'b1 && waited < AHB_TIMEOUT);
    if (waited >= AHB_TIMEOUT) begin
      ahb_timeouts++;
    end
    ahb_transfers++;
    error = ahb_resp;
    read_data = ahb_rdata;
    if (!write && ahb_resp === 1'b0 && unknown(ahb_rdata)) begin
      note_unknown("ahb_rdata", unknown_ahb_rdata, 8'(^ahb_rdata));
    end
    if (ahb_resp === 1'b1) begin
      ahb_errors++;
    end
  endtask

  // Pick a mapped register, now and then an unmapped word
  function automatic logic [11:0] random_address();
    case ($urandom % 16)
      0: return 12'h000;
      1: return 12'h004;
      2: return 12'h008;
      3: return 12'h00C;
      4: return 12'h010;
      5, 6: return 12'h040 + 12'(4 * ($urandom % 16));
      7: return 12'h080;
      8: return 12'h084;
      9: return 12'h088;
      10: return 12'h08C;
      11: return 12'h0FC;
      default: return 12'($urandom);
    endcase
  endfunction

  // Count activity on the control outputs
  int site_ready_high = 0;
  int result_valid_high = 0;
  int link_tx_valid_high = 0;

  // Check the control outputs in every cycle of their clock
  int unknown_site_ready = 0;
  int unknown_result_valid = 0;
  int unknown_link_tx_valid = 0;
  int unknown_ahb_readyout = 0;
  int unknown_ahb_resp = 0;
  int unknown_result_data = 0;
  int unknown_link_tx_data = 0;
  int core_cycles = 0;
  int fab_cycles = 0;
  int link_cycles = 0;

  task automatic note_unknown(input string name, inout int count, input logic [7:0] value);
    if (count == 0) begin
      $display("  %0.3f ns: %s is unknown (%b)", $realtime, name, value);
    end
    count++;
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      core_cycles++;
      if (unknown(site_ready)) note_unknown("site_ready", unknown_site_ready, 8'(site_ready));
      if (unknown(result_valid)) note_unknown("result_valid", unknown_result_valid, 8'(result_valid));
      if (result_valid === 1'b1 && unknown({result_data, result_rid})) begin
        note_unknown("result_data", unknown_result_data, 8'(^result_data));
      end
      site_ready_high += (site_ready === 1'b1);
      result_valid_high += (result_valid === 1'b1);
    end
  end

  always @(negedge clk_fab) begin
    if (checking) begin
      fab_cycles++;
      if (unknown(ahb_readyout)) note_unknown("ahb_readyout", unknown_ahb_readyout, 8'(ahb_readyout));
      if (unknown(ahb_resp)) note_unknown("ahb_resp", unknown_ahb_resp, 8'(ahb_resp));
    end
  end

  always @(negedge clk_link) begin
    if (checking) begin
      link_cycles++;
      if (unknown(link_tx_valid)) note_unknown("link_tx_valid", unknown_link_tx_valid, link_tx_valid);
      for (int port = 0; port < 8; port++) begin
        if (link_tx_valid[port] === 1'b1 && unknown({link_tx_data[64*port +: 64], link_tx_class[6*port +: 6]})) begin
          note_unknown("link_tx_data", unknown_link_tx_data, 8'(port));
        end
      end
      link_tx_valid_high += (link_tx_valid !== 8'h00 && !unknown(link_tx_valid));
    end
  end

  // Main sequence
  int seed = 1;
  logic error;
  logic [31:0] read_data;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    seed = $urandom(seed);

    // Assert every reset with all enables low
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_link_n = 1'b0;
    scan_en = 1'b0;
    scan_in = $urandom;
    ahb_wdata = $urandom;
    ahb_idle();
    $display("resets asserted for %0d clk_fab cycles", RESET_FAB_CYCLES);
    repeat (RESET_FAB_CYCLES / 2) @(posedge clk_fab);

    // Watch the clock gates once every internal reset has arrived
    reset_window = 1'b1;
    repeat (RESET_FAB_CYCLES / 2) @(posedge clk_fab);
    reset_window = 1'b0;

    // Release the three pins together, away from any clock edge
    #0.3;
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_link_n = 1'b1;
    live = 1'b1;
    checking = 1'b1;
    $display("resets released at %0.3f ns, checking %0d clk_core cycles", $realtime, CHECK_CORE_CYCLES);

    // Program a one-site lattice with gather on ID 0, then start
    // The slave ignores transfers sampled at the first two clk_fab edges after reset.
    repeat (3) @(posedge clk_fab);
    ahb_transfer(1'b1, 12'h008, 3'd2, 32'h0101_0102, error, read_data);
    $display("EXTENT write, response %b", error);
    ahb_transfer(1'b1, 12'h040, 3'd2, 32'h0000_0008, error, read_data);
    $display("IDCFG 0 write, response %b", error);
    ahb_transfer(1'b0, 12'h004, 3'd2, 32'h0, error, read_data);
    $display("STATUS read, response %b, value %h", error, read_data);
    ahb_transfer(1'b1, 12'h000, 3'd2, 32'h0000_0001, error, read_data);
    $display("CTRL write, response %b, at %0.3f ns", error, $realtime);
    started = 1'b1;

    // Random transfers until the end
    forever begin
      repeat ($urandom % 4) @(negedge clk_fab);
      ahb_transfer($urandom % 4 == 0, random_address(), ($urandom % 8 == 0) ? 3'($urandom) : 3'd2, $urandom, error, read_data);
    end
  end

  // Clock gates that stayed closed in reset
  event report_gates;
  int gates_seen = 0;
  int gates_closed = 0;

  // Progress and verdict
  initial begin
    wait (checking);
    $display("clock gates in reset:");
    -> report_gates;
    #0.001;
    $display("%0d of %0d clock gates pulsed in reset", gates_seen - gates_closed, gates_seen);
    for (int block = 0; block < CHECK_CORE_CYCLES / 100; block++) begin
      repeat (100) @(posedge clk_core);
      $display("  %0d clk_core cycles, %0d results, %0d AHB transfers", core_cycles, result_valid_high,
               ahb_transfers);
    end
    $display("");
    $display("%-14s %-9s %8s %8s %8s", "output", "clock", "cycles", "unknown", "high");
    $display("%-14s %-9s %8d %8d %8d", "site_ready", "clk_core", core_cycles, unknown_site_ready, site_ready_high);
    $display("%-14s %-9s %8d %8d %8d", "result_valid", "clk_core", core_cycles, unknown_result_valid, result_valid_high);
    $display("%-14s %-9s %8d %8d %8d", "link_tx_valid", "clk_link", link_cycles, unknown_link_tx_valid, link_tx_valid_high);
    $display("%-14s %-9s %8d %8d %8s", "ahb_readyout", "clk_fab", fab_cycles, unknown_ahb_readyout, "-");
    $display("%-14s %-9s %8d %8d %8d", "ahb_resp", "clk_fab", fab_cycles, unknown_ahb_resp, ahb_errors);
    $display("%-14s %-9s %8s %8d %8s", "result_data", "clk_core", "-", unknown_result_data, "-");
    $display("%-14s %-9s %8s %8d %8s", "link_tx_data", "clk_link", "-", unknown_link_tx_data, "-");
    $display("%-14s %-9s %8s %8d %8s", "ahb_rdata", "clk_fab", "-", unknown_ahb_rdata, "-");
    $display("AHB transfers %0d, error responses %0d, timeouts %0d", ahb_transfers, ahb_errors, ahb_timeouts);
    if (gates_seen == 0 || gates_closed > 0) begin
      $display("XPROP FAIL: a clock gate stayed closed in reset, or none was found");
    end else if (unknown_site_ready + unknown_result_valid + unknown_link_tx_valid + unknown_ahb_readyout + unknown_ahb_resp > 0) begin
      $display("XPROP FAIL: a control output was unknown after reset");
    end else if (unknown_result_data + unknown_link_tx_data + unknown_ahb_rdata > 0) begin
      $display("XPROP FAIL: data was unknown while its valid was high");
    end else if (ahb_timeouts > 0) begin
      $display("XPROP FAIL: the AHB slave held readyout low");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule

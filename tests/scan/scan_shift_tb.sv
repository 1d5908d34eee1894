// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 32;

  // One 100 MHz scan clock on all three clock pins
  logic clk_scan = 1'b0;
  always #5 clk_scan = ~clk_scan;

  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         clk_link = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_fab_n = 1'b1;
  logic         rst_link_n = 1'b1;
  logic         site_valid = 1'b0;
  logic         site_ready;
  logic [191:0] site_a = '0;
  logic [191:0] site_b = '0;
  logic [31:0]  site_coord = '0;
  logic [3:0]   site_rid = '0;
  logic         result_valid;
  logic         result_ready = 1'b0;
  logic [63:0]  result_data;
  logic [3:0]   result_rid;
  logic [7:0]   link_tx_valid;
  logic [7:0]   link_tx_ready = '0;
  logic [511:0] link_tx_data;
  logic [47:0]  link_tx_class;
  logic [7:0]   link_rx_valid = '0;
  logic [511:0] link_rx_data = '0;
  logic [39:0]  link_rx_tag = '0;
  logic         ahb_sel = 1'b0;
  logic [11:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = '0;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = '0;
  logic [2:0]   ahb_burst = '0;
  logic [3:0]   ahb_prot = '0;
  logic         ahb_mastlock = 1'b0;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_ready = 1'b1;
  logic         ahb_readyout;
  logic [31:0]  ahb_rdata;
  logic         ahb_resp;
  logic         scan_en = 1'b1;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  // Delay each clock pin by its own plusarg
  // With one pin 50 ps after the other two, every path between two pins'
  // trees becomes a hold race in this zero-delay netlist.
  int core_delay_ps = 0;
  int fab_delay_ps = 0;
  int link_delay_ps = 0;

  initial begin
    void'($value$plusargs("core_delay_ps=%d", core_delay_ps));
    void'($value$plusargs("fab_delay_ps=%d", fab_delay_ps));
    void'($value$plusargs("link_delay_ps=%d", link_delay_ps));
  end

  always @(clk_scan) clk_core <= #(core_delay_ps * 1ps) clk_scan;
  always @(clk_scan) clk_fab <= #(fab_delay_ps * 1ps) clk_scan;
  always @(clk_scan) clk_link <= #(link_delay_ps * 1ps) clk_scan;

  // Optionally feed one chain from the scan_out of the chain before it
  // The self-test of the skewed runs joins a clk_link chain to a clk_core
  // chain this way, so that one scan path runs between two pins.
  int cross_chain = -1;
  logic [31:0] scan_in_pins;

  initial void'($value$plusargs("cross_chain=%d", cross_chain));

  always_comb begin
    scan_in_pins = scan_in;
    if (cross_chain > 0) scan_in_pins[cross_chain] = scan_out[cross_chain - 1];
  end

  queenfish_hre dut (.*, .scan_in(scan_in_pins));

  // Chain table from the trace: chain, length, inversion, domain
  int    length [CHAINS];
  bit    inverted [CHAINS];
  string domain [CHAINS];
  bit    listed [CHAINS];

  // Pseudo-random pattern bit k of a chain
  function automatic bit pattern(int chain, int k);
    int unsigned hash;
    hash = (chain + 1) * 32'h9E37_79B1 ^ k * 32'h85EB_CA6B;
    hash = hash ^ (hash >> 13);
    hash = hash * 32'hC2B2_AE35;
    hash = hash ^ (hash >> 16);
    return hash[0];
  endfunction

  // The pattern, then its complement, then zeros
  function automatic bit input_bit(int chain, int cycle);
    if (cycle < length[chain]) return pattern(chain, cycle);
    if (cycle < 2 * length[chain]) return !pattern(chain, cycle - length[chain]);
    return 1'b0;
  endfunction

  int errors [CHAINS];
  bit applied [CHAINS][int];
  int first_error [CHAINS];
  int checked [CHAINS];

  initial begin
    string table_file;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    string chain_domain;
    int cycles = 0;
    int failed;
    int count;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL: no +chains= table given");
      $finish;
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %s", table_file);
      $finish;
    end
    while ($fscanf(file, "%d %d %d %s\n", chain, chain_length, chain_inverted, chain_domain) == 4) begin
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      domain[chain] = chain_domain;
      listed[chain] = 1'b1;
      if (3 * chain_length > cycles) cycles = 3 * chain_length;
    end
    $fclose(file);
    count = 0;
    for (int c = 0; c < CHAINS; c++) count += listed[c];
    $display("%0d chains listed, shifting %0d cycles with scan_en high", count, cycles);
    $display("clock pins delayed by %0d ps (clk_core), %0d ps (clk_fab), %0d ps (clk_link)",
             core_delay_ps, fab_delay_ps, link_delay_ps);

    // Shift, checking each scan_out before the edge that would move it
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (listed[c] && cycle >= length[c] && cycle < 3 * length[c]) begin
          checked[c]++;
          if (scan_out[c] !== (applied[c][cycle - length[c]] ^ inverted[c])) begin
            if (errors[c] == 0) first_error[c] = cycle;
            errors[c]++;
          end
        end
        scan_in[c] = listed[c] ? input_bit(c, cycle) : 1'b0;
      end
      #0;
      for (int c = 0; c < CHAINS; c++) begin
        applied[c][cycle] = scan_in_pins[c];
      end
      if (cycle % 500 == 0) $display("  cycle %0d", cycle);
      @(posedge clk_scan);
      @(negedge clk_scan);
    end

    // Report each chain
    failed = 0;
    $display("");
    $display("%-6s %-9s %7s %9s %8s %8s  %s", "chain", "domain", "length", "inverted", "checked", "errors", "result");
    for (int c = 0; c < CHAINS; c++) begin
      if (!listed[c]) begin
        $display("%-6d %-9s %7s %9s %8s %8s  FAIL (not traced)", c, "-", "-", "-", "-", "-");
        failed++;
      end else if (errors[c] != 0 || checked[c] != 2 * length[c]) begin
        $display("%-6d %-9s %7d %9s %8d %8d  FAIL (first at cycle %0d)", c, domain[c], length[c],
                 inverted[c] ? "yes" : "no", checked[c], errors[c], first_error[c]);
        failed++;
      end else begin
        $display("%-6d %-9s %7d %9s %8d %8d  PASS", c, domain[c], length[c], inverted[c] ? "yes" : "no",
                 checked[c], errors[c]);
      end
    end
    if (failed != 0) $display("SCAN FAIL: %0d chains", failed);
    else $display("SCAN PASS");
    $finish;
  end

endmodule

// Queenfish-HRE top-level testbench

module hre_tb;

  localparam int IDS = 16;
  localparam int LINKS = 8;
  localparam int MAX_LANES = 3;
  localparam int SLOTS = 6;
  localparam int MAX_PARTIALS = SLOTS * MAX_LANES;

  localparam logic [1:0] KIND_HALO = 2'd0;
  localparam logic [1:0] KIND_PARTIAL = 2'd1;
  localparam logic [1:0] KIND_BROADCAST = 2'd2;
  localparam logic [1:0] KIND_VOID = 2'd3;

  localparam logic [63:0] CANONICAL_NAN = 64'h7FF8_0000_0000_0000;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_EXTENT = 12'h008;
  localparam logic [11:0] REG_GATHER = 12'h00C;
  localparam logic [11:0] REG_TREE = 12'h010;
  localparam logic [11:0] REG_IDCFG = 12'h040;
  localparam logic [11:0] REG_FLAGS = 12'h080;
  localparam logic [11:0] REG_ABORTED = 12'h084;
  localparam logic [11:0] REG_PORTFLAGS = 12'h088;
  localparam logic [11:0] REG_OPEN = 12'h08C;
  localparam logic [11:0] REG_INFO = 12'h0FC;

  localparam logic [31:0] FLAG_RX_OVERRUN = 32'h01;
  localparam logic [31:0] FLAG_RX_OCCUPIED = 32'h02;
  localparam logic [31:0] FLAG_RX_UNEXPECTED = 32'h04;
  localparam logic [31:0] FLAG_SITE_CLOSED = 32'h08;
  localparam logic [31:0] FLAG_PARITY_ERROR = 32'h10;
  localparam logic [31:0] FLAG_RX_IN_RESET = 32'h20;
  localparam logic [31:0] FLAG_GATHER_DROPPED = 32'h40;

  // Fold latency limit, twice the specification's estimate
  localparam int FOLD_LIMIT = 140;

  // Results granted before the next one waits, the output register included
  localparam int RESULT_PLACES = 4;

  // Link edges from a pin falling to its reset having acted on the ports
  localparam int LINK_RESET_WINDOW = 4;
  localparam int CORE_RESET_WINDOW = 6;

  // The core reset acts at the third clk_core edge after the pin falls, so outputs sampled from the fourth are low
  localparam int CORE_RESET_EDGES = 4;

  // Pins
  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         clk_link = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic         rst_link_n = 1'b0;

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
  logic [2:0]   ahb_size = 3'd2;
  logic [2:0]   ahb_burst = '0;
  logic [3:0]   ahb_prot = 4'b0011;
  logic         ahb_mastlock = 1'b0;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_ready;
  logic         ahb_readyout;
  logic [31:0]  ahb_rdata;
  logic         ahb_resp;

  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  // The bench is the only slave, so the bus ready is the slave's own
  assign ahb_ready = ahb_readyout;

  queenfish_hre dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .clk_link      (clk_link),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .rst_link_n    (rst_link_n),
    .site_valid    (site_valid),
    .site_ready    (site_ready),
    .site_a        (site_a),
    .site_b        (site_b),
    .site_coord    (site_coord),
    .site_rid      (site_rid),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .result_rid    (result_rid),
    .link_tx_valid (link_tx_valid),
    .link_tx_ready (link_tx_ready),
    .link_tx_data  (link_tx_data),
    .link_tx_class (link_tx_class),
    .link_rx_valid (link_rx_valid),
    .link_rx_data  (link_rx_data),
    .link_rx_tag   (link_rx_tag),
    .ahb_sel       (ahb_sel),
    .ahb_addr      (ahb_addr),
    .ahb_trans     (ahb_trans),
    .ahb_write     (ahb_write),
    .ahb_size      (ahb_size),
    .ahb_burst     (ahb_burst),
    .ahb_prot      (ahb_prot),
    .ahb_mastlock  (ahb_mastlock),
    .ahb_wdata     (ahb_wdata),
    .ahb_ready     (ahb_ready),
    .ahb_readyout  (ahb_readyout),
    .ahb_rdata     (ahb_rdata),
    .ahb_resp      (ahb_resp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Loop bounds as variables keep Verilator from unrolling the loops
  int id_count = IDS;
  int link_count = LINKS;
  int slot_count = SLOTS;
  int lane_limit = MAX_LANES;
  int word_count = 6;
  int axis_count = 4;
  int halo_word_count = 3;

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  real period_ns = 1.25;
  real link_period_ns = 2.0;

  // Make clk_fab in the clk_core process so their rising edges coincide
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    link_period_ns = period_ns * 1.6;
    core_edge_time = -0.5 * period_ns;
    link_edge_time = period_ns * 0.37 - 0.5 * link_period_ns;
    fork
      forever begin
        #(period_ns / 2.0);
        clk_core = 1'b1;
        clk_fab = ~clk_fab;
        #(period_ns / 2.0);
        clk_core = 1'b0;
      end
      begin
        #(period_ns * 0.37);
        forever begin
          #(link_period_ns / 2.0);
          clk_link = ~clk_link;
        end
      end
    join_none
  end

  longint core_cycle = 0;
  longint fab_cycle = 0;
  longint link_cycle = 0;

  // Last rising edges, for the reset pins and the receive word plans
  real core_edge_time = 0.0;
  real link_edge_time = 0.0;

  always @(posedge clk_core) core_edge_time = $realtime;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_fab) fab_cycle <= fab_cycle + 1;
  always @(posedge clk_link) link_cycle <= link_cycle + 1;

  // ------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------

  string test_name = "workload";
  bit    trace = 1'b0;
  int    error_count = 0;
  real   watchdog_ns = 200000.0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("[%0.2f ns] ERROR %s", $realtime, message);
    end
    if (error_count == 40) begin
      $display("[%0.2f ns] further errors are counted only", $realtime);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.2f ns] %s", $realtime, message);
  endfunction

  function automatic void finish_bench();
    note($sformatf("test %s done with %0d errors", test_name, error_count));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Stop a run that hangs
  initial begin
    #1;
    while ($realtime < watchdog_ns) begin
      #(1000.0);
    end
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
    $display("BENCH FAIL");
    $finish;
  end

  // ------------------------------------------------------------------
  // Number helpers
  // ------------------------------------------------------------------

  function automatic real fp32_to_real(logic [31:0] bits);
    logic [63:0] wide;
    logic [23:0] significand;
    int          exponent;
    int          shift;
    exponent = int'(bits[30:23]);
    if (exponent == 255) begin
      wide = {bits[31], 11'h7FF, bits[22:0], 29'b0};
    end else if (exponent == 0 && bits[22:0] == 0) begin
      wide = {bits[31], 63'b0};
    end else if (exponent == 0) begin
      significand = {1'b0, bits[22:0]};
      shift = 0;
      while (!significand[23]) begin
        significand = significand << 1;
        shift++;
      end
      wide = {bits[31], 11'(1023 - 126 - shift), significand[22:0], 29'b0};
    end else begin
      wide = {bits[31], 11'(exponent - 127 + 1023), bits[22:0], 29'b0};
    end
    return $bitstoreal(wide);
  endfunction

  function automatic logic [63:0] canonical(logic [63:0] bits);
    if (bits[62:52] == 11'h7FF && bits[51:0] != 0) begin
      return CANONICAL_NAN;
    end
    return bits;
  endfunction

  function automatic logic [31:0] random_float();
    int exponent;
    exponent = 127 + $urandom_range(24) - 12;
    return {1'($urandom_range(1)), 8'(exponent), 23'($urandom)};
  endfunction

  function automatic logic [63:0] random_double();
    int exponent;
    exponent = 1023 + $urandom_range(16) - 8;
    return {1'($urandom_range(1)), 11'(exponent), 20'($urandom), 32'($urandom)};
  endfunction

  // Draw a subnormal three times in four, else a value just above 2^-1022, so that sums cross both ways
  function automatic logic [63:0] tiny_double();
    return {1'($urandom_range(1)), 11'($urandom_range(3) == 0), 20'($urandom), 32'($urandom)};
  endfunction

  function automatic bit is_subnormal(logic [63:0] bits);
    return bits[62:52] == 0 && bits[51:0] != 0;
  endfunction

  function automatic logic [31:0] pack_coord(int x, int y, int z, int t);
    return {8'(t), 8'(z), 8'(y), 8'(x)};
  endfunction

  function automatic logic [31:0] pack_extent(int x, int y, int z, int t);
    return {8'(t), 8'(z), 8'(y), 8'(x)};
  endfunction

  function automatic int coord_parity(logic [31:0] coord);
    return (int'(coord[7:0]) + int'(coord[15:8]) + int'(coord[23:16]) + int'(coord[31:24])) % 2;
  endfunction

  function automatic logic [7:0] face_mask(logic [31:0] coord, logic [31:0] extent, int depth);
    logic [7:0] mask;
    int         position;
    int         size;
    mask = '0;
    for (int axis = 0; axis < axis_count; axis++) begin
      position = int'(coord[8*axis +: 8]);
      size = int'(extent[8*axis +: 8]);
      if (position >= size - depth) mask[2*axis] = 1'b1;
      if (position < depth) mask[2*axis+1] = 1'b1;
    end
    return mask;
  endfunction

  // ------------------------------------------------------------------
  // Configuration as written, and the copy taken when run rises
  // ------------------------------------------------------------------

  logic [31:0] config_extent = 32'h0808_0808;
  int          config_depth = 1;
  bit          config_root = 1'b1;
  int          config_parent = 0;
  logic [7:0]  config_children = '0;
  logic [3:0]  config_id [IDS];

  logic [31:0] run_extent = 32'h0808_0808;
  int          run_depth = 1;
  bit          run_root = 1'b1;
  int          run_parent = 0;
  logic [7:0]  run_children = '0;
  logic [3:0]  run_id [IDS];
  longint      run_volume = 4096;
  bit          model_running = 1'b0;
  bit          model_stop_due = 1'b0;
  real         model_stop_edge = 0.0;
  int          lanes = 2;
  logic [31:0] info_value = 32'h0000_0202;

  // ------------------------------------------------------------------
  // Reference model of the sums
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [191:0] a;
    logic [191:0] b;
    logic [31:0]  coord;
    logic [3:0]   rid;
  } site_t;

  typedef struct packed {
    logic [63:0] data;
    logic [3:0]  rid;
  } halo_t;

  site_t       model_waiting [$];
  real         model_waiting_since = 0.0;
  bit          model_open [IDS];
  int          model_count [IDS];
  real         model_value [IDS][MAX_LANES][SLOTS];
  bit          model_fresh [IDS][MAX_LANES][SLOTS];
  int          model_pending [IDS];
  longint      model_last_site_cycle [IDS];
  real         model_last_site_time [IDS];
  bit          model_ended [IDS];
  logic [31:0] expect_flags = '0;
  logic [15:0] expect_aborted = '0;
  int          reductions_done = 0;

  logic [63:0] child_expect [IDS][LINKS][$];
  logic [63:0] result_expect [IDS][$];
  logic [63:0] parent_expect [IDS][$];
  logic [63:0] broadcast_expect [LINKS][IDS][$];
  halo_t       halo_expect [LINKS][$];

  int          subnormal_sums = 0;
  int          normal_from_subnormal_sums = 0;

  bit          special_mode = 1'b0;
  logic [63:0] special_result [8];
  bit          special_used [8];

  function automatic int model_target(int rid);
    case (run_id[rid][2:1])
      2'd1: return int'((run_volume + 1) >> 1);
      2'd2: return int'(run_volume >> 1);
      default: return int'(run_volume);
    endcase
  endfunction

  function automatic void model_clear_slots(int rid);
    model_count[rid] = 0;
    for (int lane = 0; lane < lane_limit; lane++) begin
      for (int slot = 0; slot < slot_count; slot++) begin
        model_fresh[rid][lane][slot] = 1'b1;
        model_value[rid][lane][slot] = 0.0;
      end
    end
  endfunction

  function automatic void model_start_run();
    run_extent = config_extent;
    run_depth = config_depth;
    run_root = config_root;
    run_parent = config_parent;
    run_children = config_children;
    for (int rid = 0; rid < id_count; rid++) begin
      run_id[rid] = config_id[rid];
      model_open[rid] = 1'b1;
      model_clear_slots(rid);
    end
    run_volume = longint'(run_extent[7:0]) * longint'(run_extent[15:8]) *
                 longint'(run_extent[23:16]) * longint'(run_extent[31:24]);
    model_running = 1'b1;

    // Issue the sites that waited in the skid buffer first
    while (model_waiting.size() > 0) model_accept(model_waiting.pop_front());
  endfunction

  // Close every ID as a stop does; unfinished reductions give nothing
  function automatic void model_stop();
    model_running = 1'b0;
    for (int rid = 0; rid < id_count; rid++) begin
      model_open[rid] = 1'b0;
      model_clear_slots(rid);
    end
  endfunction

  function automatic void model_forget(int rid);
    model_clear_slots(rid);
    model_pending[rid] = 0;
    result_expect[rid].delete();
    parent_expect[rid].delete();
    for (int link = 0; link < link_count; link++) begin
      broadcast_expect[link][rid].delete();
      child_expect[rid][link].delete();
    end
  endfunction

  function automatic void model_abort(int rid);
    model_open[rid] = 1'b0;
    expect_aborted[rid] = 1'b1;
    model_forget(rid);
  endfunction

  function automatic bit model_in_progress(int rid);
    return model_count[rid] > 0 || model_pending[rid] > 0;
  endfunction

  function automatic real fold_partials(real partial [MAX_PARTIALS], int count);
    real values [$];
    real next [$];
    for (int index = 0; index < count; index++) begin
      values.push_back(partial[index]);
    end
    while (values.size() > 1) begin
      next.delete();
      for (int index = 0; index < values.size() / 2; index++) begin
        next.push_back(values[2*index] + values[2*index+1]);
      end
      if (values.size() % 2 == 1) begin
        next.push_back(values[values.size()-1]);
      end
      values = next;
    end
    return values[0];
  endfunction

  function automatic void model_end_reduction(int rid);
    real         partial [MAX_PARTIALS];
    real         sum;
    logic [63:0] bits;
    logic [63:0] previous;
    logic [63:0] child;
    for (int lane = 0; lane < lanes; lane++) begin
      for (int slot = 0; slot < slot_count; slot++) begin
        partial[SLOTS*lane + slot] = model_fresh[rid][lane][slot] ? 0.0 : model_value[rid][lane][slot];
      end
    end
    model_clear_slots(rid);
    sum = fold_partials(partial, SLOTS * lanes);
    for (int link = 0; link < link_count; link++) begin
      if (run_children[link]) begin
        if (child_expect[rid][link].size() == 0) begin
          fail($sformatf("bench: no child partial planned for rid %0d link %0d", rid, link));
        end else begin
          child = child_expect[rid][link].pop_front();
          previous = $realtobits(sum);
          sum = sum + $bitstoreal(child);
          bits = $realtobits(sum);
          if (is_subnormal(bits)) begin
            subnormal_sums++;
          end else if (bits[62:52] != 0 && previous[62:52] == 0 && child[62:52] == 0) begin
            normal_from_subnormal_sums++;
          end
        end
      end
    end
    bits = canonical($realtobits(sum));
    if (special_mode && rid < 8 && !special_used[rid]) begin
      special_used[rid] = 1'b1;
      if (bits != special_result[rid]) begin
        fail($sformatf("bench model gives %h for special rid %0d, reference model file gives %h",
                       bits, rid, special_result[rid]));
      end
      bits = special_result[rid];
    end
    model_last_site_cycle[rid] = core_cycle;
    model_last_site_time[rid] = $realtime;
    model_ended[rid] = 1'b1;
    model_pending[rid]++;
    reductions_done++;
    if (burst_recording) burst_ended.push_back(rid);
    if (run_root) begin
      result_expect[rid].push_back(bits);
      for (int link = 0; link < link_count; link++) begin
        if (run_children[link]) broadcast_expect[link][rid].push_back(bits);
      end
    end else begin
      parent_expect[rid].push_back(bits);
    end
  endfunction

  function automatic void model_accept(site_t site);
    int          rid;
    int          cycles;
    int          slot;
    int          product;
    int          colour;
    int          part;
    logic [31:0] word_a;
    logic [31:0] word_b;
    real         value;
    logic [7:0]  mask;
    rid = int'(site.rid);
    if (!model_running) begin
      if (model_waiting.size() == 0) model_waiting_since = $realtime;
      model_waiting.push_back(site);
      if (model_waiting.size() > 2) begin
        fail($sformatf("%0d sites accepted while run is clear, the skid buffer holds 2", model_waiting.size()));
      end
      return;
    end
    if (!model_open[rid]) begin
      expect_flags |= FLAG_SITE_CLOSED;
      return;
    end
    if ((run_id[rid][2:1] == 2'd1 && coord_parity(site.coord) == 1) ||
        (run_id[rid][2:1] == 2'd2 && coord_parity(site.coord) == 0)) begin
      expect_flags |= FLAG_PARITY_ERROR;
    end
    cycles = SLOTS / lanes;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      slot = (cycles * model_count[rid] + cycle) % SLOTS;
      for (int lane = 0; lane < lanes; lane++) begin
        product = cycle * lanes + lane;
        colour = product >> 1;
        part = product & 1;
        word_a = site.a[64*colour + 32*part +: 32];
        word_b = run_id[rid][0] ? word_a : site.b[64*colour + 32*part +: 32];
        value = fp32_to_real(word_a) * fp32_to_real(word_b);
        if (model_fresh[rid][lane][slot]) begin
          model_value[rid][lane][slot] = 0.0 + value;
          model_fresh[rid][lane][slot] = 1'b0;
        end else begin
          model_value[rid][lane][slot] = model_value[rid][lane][slot] + value;
        end
      end
    end
    if (run_id[rid][3]) begin
      mask = face_mask(site.coord, run_extent, run_depth);
      for (int link = 0; link < link_count; link++) begin
        if (mask[link]) begin
          for (int word = 0; word < halo_word_count; word++) begin
            halo_expect[link].push_back('{data: site.a[64*word +: 64], rid: site.rid});
          end
        end
      end
    end
    model_count[rid]++;
    if (model_count[rid] == model_target(rid)) begin
      model_end_reduction(rid);
    end
  endfunction

  // ------------------------------------------------------------------
  // Site stream driver
  // ------------------------------------------------------------------

  site_t  site_queue [$];
  site_t  site_offered;
  int     feed_gap_percent = 0;
  bit     feed_hold = 1'b0;
  longint sites_accepted = 0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  real    last_accept_time = -1.0;

  always @(posedge clk_core) begin
    // Stop the model after the edge at which the clearing write takes effect
    // A site transferred at that edge belongs to the run that ends, and one transferred later waits for the next
    // run. The edge is also a clk_core edge, so the stop waits for the next one to keep the order of the two.
    if (model_stop_due && $realtime > model_stop_edge + 0.01) begin
      model_stop_due = 1'b0;
      model_stop();
    end
    if (site_valid && site_ready) begin
      if (trace) note($sformatf("site rid %0d coord %h accepted", site_offered.rid, site_offered.coord));
      model_accept(site_offered);
      sites_accepted++;
      if (first_accept_cycle < 0) first_accept_cycle = core_cycle;
      last_accept_cycle = core_cycle;
      last_accept_time = $realtime;
    end
    if (!site_valid || site_ready) begin
      if (site_queue.size() > 0 && !feed_hold && $urandom_range(99) >= feed_gap_percent) begin
        site_offered = site_queue.pop_front();
        site_valid <= 1'b1;
        site_a <= site_offered.a;
        site_b <= site_offered.b;
        site_coord <= site_offered.coord;
        site_rid <= site_offered.rid;
      end else begin
        site_valid <= 1'b0;
      end
    end
  end

  // Queue one site at a set time from a process of its own, so that a transfer list can run meanwhile
  // The driver offers it at the next clk_core edge, so a push half a cycle before edge A - 1 is accepted at A.
  bit    site_push_request = 1'b0;
  real   site_push_at = 0.0;
  site_t site_push_item;

  initial forever begin
    wait (site_push_request);
    if (site_push_at > $realtime) #(site_push_at - $realtime);
    site_queue.push_back(site_push_item);
    site_push_request = 1'b0;
  end

  function automatic site_t random_site(int rid, logic [31:0] coord);
    site_t site;
    for (int word = 0; word < word_count; word++) begin
      site.a[32*word +: 32] = random_float();
      site.b[32*word +: 32] = random_float();
    end
    site.coord = coord;
    site.rid = 4'(rid);
    return site;
  endfunction

  // Give a signed zero for every word of a, so that every product is zero in both lanes
  function automatic site_t zero_site(int rid, logic [31:0] coord);
    site_t site;
    site = random_site(rid, coord);
    for (int word = 0; word < word_count; word++) begin
      site.a[32*word +: 32] = {1'($urandom_range(1)), 31'b0};
    end
    return site;
  endfunction

  function automatic logic [31:0] lattice_coord(int index, logic [31:0] extent);
    int x;
    int y;
    int z;
    int t;
    x = index % int'(extent[7:0]);
    index = index / int'(extent[7:0]);
    y = index % int'(extent[15:8]);
    index = index / int'(extent[15:8]);
    z = index % int'(extent[23:16]);
    t = index / int'(extent[23:16]);
    return pack_coord(x, y, z, t);
  endfunction

  function automatic int lattice_volume(logic [31:0] extent);
    return int'(extent[7:0]) * int'(extent[15:8]) * int'(extent[23:16]) * int'(extent[31:24]);
  endfunction

  // Queue one pass over the lattice, the IDs interleaved site by site
  function automatic void queue_sweep(int rids [$], logic [31:0] extent, int first = 0, int count = -1,
                                     bit zero = 1'b0);
    int last;
    last = (count < 0) ? lattice_volume(extent) : first + count;
    for (int index = first; index < last; index++) begin
      foreach (rids[position]) begin
        if (zero) site_queue.push_back(zero_site(rids[position], lattice_coord(index, extent)));
        else site_queue.push_back(random_site(rids[position], lattice_coord(index, extent)));
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Result stream scoreboard
  // ------------------------------------------------------------------

  int     result_ready_percent = 100;
  longint results_seen = 0;
  bit     result_waiting = 1'b0;
  logic [67:0] result_waiting_word;
  int     core_reset_age = 100;
  int     fold_watch_rid = -1;
  longint fold_cycles = -1;
  bit     result_capture = 1'b0;
  longint result_capture_cycles [$];
  int     result_capture_rids [$];
  bit     burst_recording = 1'b0;
  int     burst_ended [$];
  int     core_low_core_edges = 0;

  // Outputs are judged only once the first reset has acted
  // A netlist starts from random flop states, and the outputs come straight
  // from flops, so transfers offered before the reset reaches them are ignored.
  bit     core_reset_acted = 1'b0;
  bit     link_reset_acted = 1'b0;
  bit     zero_expected [IDS];
  int     zero_results = 0;

  always @(posedge clk_core) begin
    result_ready <= ($urandom_range(99) < result_ready_percent);
  end

  always @(posedge clk_core) begin
    int rid;
    logic [63:0] expected;
    core_reset_age = rst_core_n ? core_reset_age + 1 : 0;
    if (!rst_core_n && result_valid && core_low_core_edges >= CORE_RESET_EDGES) begin
      fail("result_valid high while the core is in reset");
    end
    if (result_waiting && core_reset_age > 4 && rst_core_n) begin
      if (!result_valid || {result_rid, result_data} != result_waiting_word) begin
        fail($sformatf("result changed while waiting for ready: rid %0d %h became valid %0d rid %0d %h",
                       result_waiting_word[67:64], result_waiting_word[63:0],
                       result_valid, result_rid, result_data));
      end
    end
    if (fold_watch_rid >= 0 && result_valid && int'(result_rid) == fold_watch_rid &&
        model_ended[fold_watch_rid]) begin
      fold_cycles = core_cycle - model_last_site_cycle[fold_watch_rid];
      fold_watch_rid = -1;
    end
    if (result_valid && result_ready && core_reset_acted) begin
      if (trace) note($sformatf("result rid %0d %h", result_rid, result_data));
      results_seen++;
      rid = int'(result_rid);
      if (result_capture) begin
        result_capture_cycles.push_back(core_cycle);
        result_capture_rids.push_back(rid);
      end
      if (result_expect[rid].size() == 0) begin
        fail($sformatf("result for rid %0d (%h) that no reduction expects", rid, result_data));
      end else begin
        expected = result_expect[rid].pop_front();
        model_pending[rid]--;
        if (result_data !== expected) begin
          fail($sformatf("result rid %0d is %h, expected %h", rid, result_data, expected));
        end
      end
      if (zero_expected[rid]) begin
        zero_results++;
        if (result_data !== 64'h0) begin
          fail($sformatf("all-zero reduction rid %0d gave %h, expected +0", rid, result_data));
        end
      end
    end
    result_waiting = result_valid && !result_ready;
    result_waiting_word = {result_rid, result_data};
  end

  always @(posedge clk_core) begin
    core_low_core_edges = rst_core_n ? 0 : core_low_core_edges + 1;
    if (core_low_core_edges >= CORE_RESET_EDGES) core_reset_acted = 1'b1;
    if (core_low_core_edges >= CORE_RESET_EDGES && site_ready) begin
      fail("site_ready high while the core is in reset");
    end
  end

  // ------------------------------------------------------------------
  // Link transmit monitor, halo checkers, parent and child models
  // ------------------------------------------------------------------

  int          tx_ready_percent [LINKS];
  int          tx_ready_words [LINKS];
  int          halo_index [LINKS];
  int          halo_state [LINKS];
  int          halo_stale [LINKS];
  longint      halo_words [LINKS];
  longint      void_words [LINKS];
  bit          stray_watch = 1'b0;
  longint      stray_words [LINKS];
  longint      last_reduction_word [LINKS];
  bit          tx_waiting [LINKS];
  logic [69:0] tx_waiting_word [LINKS];
  int          link_low_edges = 0;
  int          core_low_link_edges = 0;
  int          fab_low_link_edges = 0;
  int          reset_quiet_edges = 100;
  bit          tx_capture = 1'b0;
  longint      tx_capture_first [LINKS];
  longint      tx_capture_last [LINKS];
  longint      tx_capture_count [LINKS];
  longint      broadcasts_seen [LINKS];
  longint      partials_seen = 0;
  bit          partial_capture = 1'b0;
  int          partial_capture_rids [$];
  logic [63:0] partial_capture_values [$];
  int          parent_delay = 40;
  bit          parent_hold = 1'b0;
  halo_t       parent_held [$];
  int          child_delay = 12;
  bit          child_can_send [LINKS][IDS];
  logic [63:0] child_pending [LINKS][IDS][$];
  int          pending_word_port = -1;
  bit          pending_word_seen = 1'b0;
  int          fold_parent_rid = -1;
  real         fold_parent_ns = -1.0;

  localparam int HALO_NORMAL = 0;
  localparam int HALO_DRAINING = 1;
  localparam int HALO_VOIDING = 2;
  localparam int HALO_CLOSED = 3;

  typedef struct packed {
    logic [63:0] data;
    logic [4:0]  tag;
    longint      earliest;
  } rx_word_t;

  rx_word_t rx_queue [LINKS][$];
  int       rx_spacing [LINKS];
  longint   rx_last_sent [LINKS];
  longint   rx_sent = 0;

  function automatic void rx_push(int link, logic [4:0] tag, logic [63:0] data, longint earliest);
    rx_queue[link].push_back('{data: data, tag: tag, earliest: earliest});
  endfunction

  // Drop every halo word still expected and restart framing
  function automatic void halo_flush(bit check_framing);
    for (int link = 0; link < link_count; link++) begin
      if (check_framing && halo_index[link] != 0) begin
        fail($sformatf("port %0d stopped %0d words into a halo site", link, halo_index[link]));
      end
      halo_expect[link].delete();
      halo_index[link] = 0;
      halo_state[link] = HALO_NORMAL;
      halo_stale[link] = 0;
    end
  endfunction

  // Let each port send the word in its output register, then void the rest of its site
  function automatic void halo_core_reset();
    for (int link = 0; link < link_count; link++) begin
      halo_state[link] = HALO_DRAINING;
      halo_stale[link] = 1;
    end
  endfunction

  function automatic void halo_word(int link, logic [1:0] kind, logic [63:0] data, logic [3:0] rid);
    halo_t expected;
    if (kind == KIND_VOID) begin
      void_words[link]++;
      if (halo_state[link] == HALO_NORMAL || halo_state[link] == HALO_CLOSED || halo_index[link] == 0) begin
        fail($sformatf("port %0d sent a void word outside a partly sent site after a core reset", link));
      end
      if (data != 0 || rid != 0) begin
        fail($sformatf("port %0d void word carries data %h rid %0d", link, data, rid));
      end
      halo_state[link] = HALO_VOIDING;
      halo_index[link] = (halo_index[link] + 1) % 3;
      if (halo_index[link] == 0) halo_state[link] = HALO_CLOSED;
      return;
    end
    halo_words[link]++;
    if (halo_state[link] == HALO_VOIDING || halo_state[link] == HALO_CLOSED) begin
      fail($sformatf("port %0d sent halo word %h after its queue was reset", link, data));
      return;
    end
    if (halo_state[link] == HALO_DRAINING) begin
      if (halo_stale[link] == 0) begin
        fail($sformatf("port %0d sent more than one queued halo word after a core reset", link));
      end
      halo_stale[link]--;
    end
    if (halo_expect[link].size() == 0) begin
      fail($sformatf("port %0d sent halo word %h rid %0d that no site explains", link, data, rid));
      return;
    end
    expected = halo_expect[link].pop_front();
    if (data !== expected.data || rid !== expected.rid) begin
      fail($sformatf("port %0d halo word %0d is %h rid %0d, expected %h rid %0d",
                     link, halo_index[link], data, rid, expected.data, expected.rid));
    end
    halo_index[link] = (halo_index[link] + 1) % 3;
  endfunction

  function automatic void parent_answer(int rid, logic [63:0] value);
    result_expect[rid].push_back(value);
    for (int link = 0; link < link_count; link++) begin
      if (run_children[link]) broadcast_expect[link][rid].push_back(value);
    end
    rx_push(run_parent, {1'b1, 4'(rid)}, value, link_cycle + parent_delay);
  endfunction

  function automatic void partial_word(int link, logic [63:0] data, logic [3:0] rid);
    logic [63:0] expected;
    logic [63:0] answer;
    partials_seen++;
    if (fold_watch_rid == int'(rid) && model_ended[rid]) begin
      fold_cycles = core_cycle - model_last_site_cycle[rid];
      fold_watch_rid = -1;
    end
    if (fold_parent_rid == int'(rid) && model_ended[rid]) begin
      fold_parent_ns = $realtime - model_last_site_time[rid];
      fold_parent_rid = -1;
    end
    if (run_root || link != run_parent) begin
      fail($sformatf("partial for rid %0d on port %0d, which is not the parent link", rid, link));
      return;
    end
    if (parent_expect[rid].size() == 0) begin
      fail($sformatf("partial %h for rid %0d that no reduction expects", data, rid));
      return;
    end
    expected = parent_expect[rid].pop_front();
    if (data !== expected) begin
      fail($sformatf("partial for rid %0d is %h, expected %h", rid, data, expected));
    end
    if (partial_capture) begin
      partial_capture_rids.push_back(int'(rid));
      partial_capture_values.push_back(data);
    end
    answer = random_double();
    if (parent_hold) begin
      parent_held.push_back('{data: answer, rid: rid});
    end else begin
      parent_answer(int'(rid), answer);
    end
  endfunction

  function automatic void broadcast_word(int link, logic [63:0] data, logic [3:0] rid);
    logic [63:0] expected;
    broadcasts_seen[link]++;
    if (!run_children[link]) begin
      fail($sformatf("broadcast for rid %0d on port %0d, which is not a child link", rid, link));
    end
    if (broadcast_expect[link][rid].size() == 0) begin
      fail($sformatf("broadcast %h for rid %0d on port %0d that no reduction expects", data, rid, link));
    end else begin
      expected = broadcast_expect[link][rid].pop_front();
      if (data !== expected) begin
        fail($sformatf("broadcast for rid %0d on port %0d is %h, expected %h", rid, link, data, expected));
      end
    end
    if (child_pending[link][rid].size() > 0) begin
      rx_push(link, {1'b0, rid}, child_pending[link][rid].pop_front(), link_cycle + child_delay);
    end else begin
      child_can_send[link][rid] = 1'b1;
    end
  endfunction

  function automatic void tx_word(int link, logic [63:0] data, logic [5:0] word_class);
    logic [1:0] kind;
    logic [3:0] rid;
    kind = word_class[5:4];
    rid = word_class[3:0];
    if (trace) note($sformatf("link %0d sends kind %0d rid %0d %h at clk_link %0d", link, kind, rid, data, link_cycle));
    if (tx_capture) begin
      if (tx_capture_count[link] == 0) tx_capture_first[link] = link_cycle;
      tx_capture_last[link] = link_cycle;
      tx_capture_count[link]++;
    end
    if (kind == KIND_PARTIAL || kind == KIND_BROADCAST) begin
      if (last_reduction_word[link] >= 0 && link_cycle - last_reduction_word[link] < 8) begin
        fail($sformatf("port %0d sent reduction words %0d clk_link cycles apart",
                       link, link_cycle - last_reduction_word[link]));
      end
      last_reduction_word[link] = link_cycle;
    end
    case (kind)
      KIND_PARTIAL: partial_word(link, data, rid);
      KIND_BROADCAST: broadcast_word(link, data, rid);
      default: begin
        if (stray_watch) stray_words[link]++;
        else halo_word(link, kind, data, rid);
      end
    endcase
  endfunction

  // Draw each port's ready, or hold it high for a set count of words and then low
  always @(posedge clk_link) begin
    logic [7:0] ready;
    for (int link = 0; link < link_count; link++) begin
      if (tx_ready_words[link] >= 0) begin
        if (link_tx_valid[link] && link_tx_ready[link] && tx_ready_words[link] > 0) tx_ready_words[link]--;
        ready[link] = tx_ready_words[link] > 0;
      end else begin
        ready[link] = ($urandom_range(99) < tx_ready_percent[link]);
      end
    end
    link_tx_ready <= ready;
  end

  always @(posedge clk_link) begin
    logic [63:0] data;
    logic [5:0]  word_class;
    link_low_edges = rst_link_n ? 0 : link_low_edges + 1;
    core_low_link_edges = rst_core_n ? 0 : core_low_link_edges + 1;
    fab_low_link_edges = rst_fab_n ? 0 : fab_low_link_edges + 1;
    reset_quiet_edges = (rst_link_n && rst_core_n) ? reset_quiet_edges + 1 : 0;
    if (link_low_edges == LINK_RESET_WINDOW) begin
      halo_flush(1'b0);
      for (int link = 0; link < link_count; link++) begin
        last_reduction_word[link] = -100;
      end
    end
    if (core_low_link_edges == CORE_RESET_WINDOW) halo_core_reset();
    if (link_low_edges > LINK_RESET_WINDOW) link_reset_acted = 1'b1;
    if (link_low_edges > LINK_RESET_WINDOW && link_tx_valid != 0) begin
      fail($sformatf("link_tx_valid %b while the link logic is in reset", link_tx_valid));
    end
    for (int link = 0; link < link_count; link++) begin
      data = link_tx_data[64*link +: 64];
      word_class = link_tx_class[6*link +: 6];
      if (tx_waiting[link] && reset_quiet_edges > 8) begin
        if (!link_tx_valid[link] || {data, word_class} != tx_waiting_word[link]) begin
          fail($sformatf("port %0d word changed while waiting for ready", link));
        end
      end
      if (pending_word_port == link && link_tx_valid[link] && word_class[5:4] != KIND_HALO) begin
        pending_word_seen = 1'b1;
      end
      if (link_tx_valid[link] && link_tx_ready[link] && core_reset_acted && link_reset_acted) begin
        tx_word(link, data, word_class);
      end
      tx_waiting[link] = link_tx_valid[link] && !link_tx_ready[link];
      tx_waiting_word[link] = {data, word_class};
    end
  end

  // Top byte of a receive word, naming what it is sent for
  localparam logic [7:0] WORD_OCCUPIED = 8'hA5;
  localparam logic [7:0] WORD_FLOOD = 8'h5A;
  localparam logic [7:0] WORD_IN_RESET = 8'hC3;
  localparam logic [7:0] WORD_BURST = 8'h3C;

  // Ports that receive a rid 9 word on every cycle their queue leaves free
  logic [7:0] flood_ports = '0;

  // Drive receive words, idle ports carry junk
  always @(posedge clk_link) begin
    logic [7:0]   valid;
    logic [511:0] data;
    logic [39:0]  tag;
    rx_word_t     word;
    valid = '0;
    for (int link = 0; link < link_count; link++) begin
      data[64*link +: 64] = {$urandom, $urandom};
      tag[5*link +: 5] = 5'($urandom);
      if (rx_queue[link].size() > 0 && rx_queue[link][0].earliest <= link_cycle &&
          link_cycle - rx_last_sent[link] >= rx_spacing[link]) begin
        word = rx_queue[link].pop_front();
        if (trace) begin
          note($sformatf("link %0d receives tag %h %h from clk_link %0d", link, word.tag, word.data, link_cycle + 1));
        end
        valid[link] = 1'b1;
        data[64*link +: 64] = word.data;
        tag[5*link +: 5] = word.tag;
        rx_last_sent[link] = link_cycle;
        rx_sent++;
      end else if (flood_ports[link]) begin
        valid[link] = 1'b1;
        data[64*link +: 64] = {WORD_FLOOD, 24'($urandom), 32'($urandom)};
        tag[5*link +: 5] = {1'b0, 4'd9};
      end
    end
    link_rx_valid <= valid;
    link_rx_data <= data;
    link_rx_tag <= tag;
  end

  // Plan one partial from each child for the next reduction of rid
  // With cancel set, the second child's partial is s - x, where x is the first child's partial and s is
  // k units in the last place of x with the sign of x, k from 2^cancel to 2^(cancel+1) - 1. Both are exact,
  // so a lane sum of +0 becomes exactly s after the two adds.
  function automatic void children_send(int rid, longint earliest, bit tiny = 1'b0, int cancel = -1);
    logic [63:0] value;
    logic [63:0] first;
    longint      units;
    real         step;
    real         rest;
    int          planned;
    planned = 0;
    for (int link = 0; link < link_count; link++) begin
      if (run_children[link]) begin
        value = tiny ? tiny_double() : random_double();
        if (planned == 0) first = value;
        if (planned == 1 && cancel >= 0) begin
          units = (longint'(1) << cancel) | (longint'({$urandom, $urandom}) & ((longint'(1) << cancel) - 1));
          step = $bitstoreal({1'b0, 11'(int'(first[62:52]) - 52), 52'b0});
          rest = real'(units) * step;
          if (first[63]) rest = -rest;
          value = $realtobits(rest - $bitstoreal(first));
        end
        planned++;
        child_expect[rid][link].push_back(value);
        if (child_can_send[link][rid]) begin
          rx_push(link, {1'b0, 4'(rid)}, value, earliest);
          child_can_send[link][rid] = 1'b0;
        end else begin
          child_pending[link][rid].push_back(value);
        end
      end
    end
  endfunction

  function automatic void children_reset();
    for (int link = 0; link < link_count; link++) begin
      rx_queue[link].delete();
      for (int rid = 0; rid < id_count; rid++) begin
        child_can_send[link][rid] = 1'b1;
        child_pending[link][rid].delete();
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // AHB-Lite master
  // ------------------------------------------------------------------

  typedef struct packed {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    logic        starts_run;
    logic        stops_run;
  } ahb_step_t;

  ahb_step_t   ahb_steps [$];
  ahb_step_t   ahb_steps_done [$];
  logic [31:0] ahb_got_data [$];
  bit          ahb_got_error [$];
  int          ahb_got_waits [$];
  real         ahb_got_time [$];
  real         ahb_got_effect [$];

  function automatic void ahb_add(bit write, logic [11:0] address, logic [31:0] data = '0,
                                  logic [2:0] size = 3'd2, logic [1:0] trans = 2'd2, bit select = 1'b1);
    ahb_steps.push_back('{select: select, trans: trans, write: write, address: address, size: size,
                          data: data, starts_run: 1'b0, stops_run: 1'b0});
  endfunction

  // Drive a fifth of a cycle after the edge so that the slave never races the master
  task automatic ahb_drive_address(int index);
    #(period_ns * 0.4);
    if (index < ahb_steps.size()) begin
      ahb_sel = ahb_steps[index].select;
      ahb_trans = ahb_steps[index].trans;
      ahb_write = ahb_steps[index].write;
      ahb_addr = ahb_steps[index].address;
      ahb_size = ahb_steps[index].size;
    end else begin
      ahb_sel = 1'b0;
      ahb_trans = 2'd0;
      ahb_write = 1'b0;
      ahb_size = 3'd2;
    end
  endtask

  bit ahb_request = 1'b0;

  // Run the listed steps back to back; every step gets a data phase record
  task automatic ahb_run();
    ahb_request = 1'b1;
    wait (!ahb_request);
  endtask

  // Serve ahb_run from one process so that its body is built once
  initial forever begin
    int total;
    int address_index;
    int data_index;
    int waits;
    bit error_cycle;
    wait (ahb_request);
    total = ahb_steps.size();
    ahb_got_data.delete();
    ahb_got_error.delete();
    ahb_got_waits.delete();
    ahb_got_time.delete();
    ahb_got_effect.delete();
    for (int index = 0; index < total; index++) begin
      ahb_got_data.push_back('0);
      ahb_got_error.push_back(1'b0);
      ahb_got_waits.push_back(-1);
      ahb_got_time.push_back(-1.0);
      ahb_got_effect.push_back(-1.0);
    end
    address_index = 0;
    data_index = -1;
    waits = 0;
    error_cycle = 1'b0;
    @(posedge clk_fab);
    ahb_drive_address(0);
    forever begin
      @(posedge clk_fab);
      if (data_index >= 0) begin
        if (!ahb_readyout) begin
          if (ahb_resp) begin
            if (error_cycle) fail($sformatf("AHB step %0d: ERROR first cycle lasts more than one cycle", data_index));
            error_cycle = 1'b1;
          end else begin
            if (error_cycle) fail($sformatf("AHB step %0d: wait state after the ERROR first cycle", data_index));
            if (waits == 0) begin
              ahb_got_effect[data_index] = $realtime;
              if (ahb_steps[data_index].stops_run) begin
                model_stop_edge = $realtime;
                model_stop_due = 1'b1;
              end
            end
            waits++;
          end
        end else begin
          ahb_got_waits[data_index] = waits;
          ahb_got_error[data_index] = ahb_resp;
          ahb_got_data[data_index] = ahb_rdata;
          if (ahb_resp && !error_cycle) fail($sformatf("AHB step %0d: ERROR without its first cycle", data_index));
          if (!ahb_resp && error_cycle) fail($sformatf("AHB step %0d: ERROR first cycle ends with OKAY", data_index));
          if (ahb_steps[data_index].starts_run && !ahb_resp) begin
            model_start_run();
            run_set(ahb_got_effect[data_index]);
          end
          data_index = -1;
          waits = 0;
          error_cycle = 1'b0;
        end
        if (waits > 16) begin
          fail("AHB data phase longer than 16 cycles");
          break;
        end
      end
      if (ahb_readyout) begin
        if (address_index >= total) break;
        data_index = address_index;
        ahb_got_time[data_index] = $realtime;
        address_index++;
        ahb_drive_address(address_index);
        ahb_wdata = ahb_steps[data_index].data;
      end
    end
    ahb_steps_done = ahb_steps;
    ahb_steps.delete();
    ahb_request = 1'b0;
  end

  // Only a write transfer has a wait state, in its own data phase
  function automatic int ahb_rule_waits(int index);
    return (ahb_steps_done[index].select && ahb_steps_done[index].trans[1] && ahb_steps_done[index].write) ? 1 : 0;
  endfunction

  function automatic void ahb_expect(int index, bit error, string what, int waits = -1);
    if (waits < 0) waits = ahb_rule_waits(index);
    if (ahb_got_error[index] != error || ahb_got_waits[index] != waits) begin
      fail($sformatf("%s: got %s with %0d wait states, expected %s with %0d",
                     what, ahb_got_error[index] ? "ERROR" : "OKAY", ahb_got_waits[index],
                     error ? "ERROR" : "OKAY", waits));
    end
  endfunction

  function automatic void ahb_expect_data(int index, logic [31:0] expected, logic [31:0] mask, string what);
    if ((ahb_got_data[index] & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read %h, expected %h (mask %h)", what, ahb_got_data[index], expected, mask));
    end
  endfunction

  bit          register_request = 1'b0;
  bit          register_write;
  logic [11:0] register_address;
  logic [31:0] register_data;
  bit          register_error;

  task automatic reg_write(logic [11:0] address, logic [31:0] data, bit error = 1'b0);
    register_write = 1'b1;
    register_address = address;
    register_data = data;
    register_error = error;
    register_request = 1'b1;
    wait (!register_request);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    register_write = 1'b0;
    register_address = address;
    register_error = 1'b0;
    register_request = 1'b1;
    wait (!register_request);
    data = register_data;
  endtask

  // Serve single accesses, each between IDLE cycles
  initial forever begin
    wait (register_request);
    ahb_add(register_write, register_address, register_data);
    ahb_run();
    if (register_write) begin
      ahb_expect(0, register_error, $sformatf("write %h to %h", register_data, register_address));
    end else begin
      ahb_expect(0, 1'b0, $sformatf("read %h", register_address));
      register_data = ahb_got_data[0];
    end
    register_request = 1'b0;
  end

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1, string what = "");
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
    end
  endtask

  // ------------------------------------------------------------------
  // Configuration and run control
  // ------------------------------------------------------------------

  // The ports open 4.5 ns to 10 ns after the edge at which the write that sets run takes effect, and a word
  // sampled before that can be discarded (interface, Link receive). The bench keeps every word out of that
  // window and fails the run if one falls in it.
  localparam real PORTS_OPEN_NS = 10.0;

  real run_set_edge = -1.0e9;
  real rx_recent [$];

  function automatic void rx_window_check(real moment);
    real after;
    after = moment - run_set_edge;
    if (after > 0.0 && after < PORTS_OPEN_NS) begin
      fail($sformatf("bench: receive word sampled %0.2f ns after the write that set run took effect, less than %0.1f ns",
                     after, PORTS_OPEN_NS));
    end
  endfunction

  // Note the edge of a write that set run, and check the words sampled since
  function automatic void run_set(real moment);
    run_set_edge = moment;
    foreach (rx_recent[index]) rx_window_check(rx_recent[index]);
  endfunction

  always @(posedge clk_link) begin
    while (rx_recent.size() > 0 && rx_recent[0] < $realtime - 2.0 * fab_period()) void'(rx_recent.pop_front());
    if (link_rx_valid != 0) begin
      rx_window_check($realtime);
      rx_recent.push_back($realtime);
    end
  end

  task automatic set_extent(int x, int y, int z, int t);
    reg_write(REG_EXTENT, pack_extent(x, y, z, t));
    config_extent = pack_extent(x, y, z, t);
  endtask

  task automatic set_depth(int depth);
    reg_write(REG_GATHER, 32'(depth));
    config_depth = depth;
  endtask

  task automatic set_tree(bit root, int parent, logic [7:0] children);
    reg_write(REG_TREE, {16'b0, children, 1'b0, 3'(parent), 3'b0, root});
    config_root = root;
    config_parent = parent;
    config_children = children;
  endtask

  task automatic set_id(int rid, bit kind, int parity, bit gather);
    logic [3:0] value;
    value = {gather, 2'(parity), kind};
    reg_write(REG_IDCFG + 12'(4 * rid), 32'(value));
    config_id[rid] = value;
  endtask

  task automatic clear_ids();
    for (int rid = 0; rid < id_count; rid++) begin
      if (config_id[rid] != 0) set_id(rid, 1'b0, 0, 1'b0);
    end
  endtask

  // Wait until a receive word queued from then on is sampled after the ports have opened
  // A queued word is sampled at the second clk_link edge after it at the earliest.
  task automatic wait_ports_open();
    real ready;
    ready = run_set_edge + PORTS_OPEN_NS - link_period_ns;
    if (ready > $realtime) #(ready - $realtime);
  endtask

  task automatic run_start();
    ahb_add(1'b1, REG_CTRL, 32'h1);
    ahb_steps[0].starts_run = 1'b1;
    ahb_run();
    ahb_expect(0, 1'b0, "set run");
    wait_ports_open();
  endtask

  task automatic run_stop();
    ahb_add(1'b1, REG_CTRL, 32'h0);
    ahb_steps[0].stops_run = 1'b1;
    ahb_run();
    ahb_expect(0, 1'b0, "clear run");
  endtask

  task automatic wait_idle(string what, int limit = 4000);
    logic [31:0] status;
    int          polls;
    polls = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[4:1] == 0) break;
      polls++;
      if (polls > limit / 4) begin
        fail($sformatf("%s: STATUS still %h after %0d clk_fab cycles", what, status, limit));
        break;
      end
    end
  endtask

  task automatic restart_run();
    run_stop();
    wait_idle("stop before restart");
    run_start();
  endtask

  function automatic int pending_results();
    int total;
    total = 0;
    for (int rid = 0; rid < id_count; rid++) begin
      total += result_expect[rid].size() + parent_expect[rid].size();
      for (int link = 0; link < link_count; link++) begin
        total += broadcast_expect[link][rid].size();
      end
    end
    return total;
  endfunction

  function automatic int pending_halo();
    int total;
    total = 0;
    for (int link = 0; link < link_count; link++) begin
      total += halo_expect[link].size();
    end
    return total;
  endfunction

  function automatic bit traffic_done();
    return site_queue.size() == 0 && !site_valid && pending_results() == 0 && pending_halo() == 0;
  endfunction

  bit    done_request = 1'b0;
  string done_what;
  int    done_limit;

  task automatic wait_done(string what, int limit = 20000);
    done_what = what;
    done_limit = limit;
    done_request = 1'b1;
    wait (!done_request);
  endtask

  // Serve wait_done from one process
  initial forever begin
    int    cycles;
    string what;
    int    limit;
    wait (done_request);
    what = done_what;
    limit = done_limit;
    cycles = 0;
    while (!traffic_done() && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
    if (!traffic_done()) begin
      fail($sformatf("%s: not done after %0d cycles (%0d sites queued, %0d results or link words, %0d halo words outstanding)",
                     what, limit, site_queue.size(), pending_results(), pending_halo()));
      for (int rid = 0; rid < id_count; rid++) begin
        if (model_count[rid] != 0 || result_expect[rid].size() != 0 || parent_expect[rid].size() != 0) begin
          note($sformatf("  rid %0d: %0d sites counted of %0d, %0d results, %0d partials outstanding",
                         rid, model_count[rid], model_target(rid), result_expect[rid].size(),
                         parent_expect[rid].size()));
        end
      end

      // Drop what the step still expects so that later steps are judged alone
      for (int rid = 0; rid < id_count; rid++) begin
        result_expect[rid].delete();
        parent_expect[rid].delete();
        model_pending[rid] = 0;
        for (int link = 0; link < link_count; link++) broadcast_expect[link][rid].delete();
      end
      for (int link = 0; link < link_count; link++) halo_expect[link].delete();
    end
    done_request = 1'b0;
  end

  task automatic wait_accepted(longint count, int limit = 20000);
    int cycles;
    cycles = 0;
    while (sites_accepted < count && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
    if (sites_accepted < count) begin
      fail($sformatf("only %0d of %0d sites accepted after %0d cycles", sites_accepted, count, limit));
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_link(int cycles);
    repeat (cycles) @(posedge clk_link);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge clk_fab);
  endtask

  // Check the flag registers, then clear what they hold
  task automatic check_flags(logic [31:0] flags, logic [15:0] aborted, logic [15:0] port_flags,
                             string what, logic [31:0] ignore = '0);
    logic [31:0] data;
    reg_read(REG_FLAGS, data);
    if ((data & ~ignore) !== (flags & ~ignore)) begin
      fail($sformatf("%s: FLAGS %h, expected %h", what, data, flags));
    end
    reg_read(REG_ABORTED, data);
    if (data !== {16'b0, aborted}) begin
      fail($sformatf("%s: ABORTED %h, expected %h", what, data, aborted));
    end
    reg_read(REG_PORTFLAGS, data);
    if (data !== {16'b0, port_flags}) begin
      fail($sformatf("%s: PORTFLAGS %h, expected %h", what, data, port_flags));
    end
    reg_write(REG_FLAGS, 32'h7F);
    reg_write(REG_ABORTED, 32'hFFFF);
    reg_write(REG_PORTFLAGS, 32'hFFFF);
    expect_flags = '0;
    expect_aborted = '0;
    wait_fab(10);
  endtask

  // ------------------------------------------------------------------
  // Reset control
  // ------------------------------------------------------------------

  always @(rst_core_n) if (trace) note($sformatf("rst_core_n %b", rst_core_n));
  always @(rst_link_n) if (trace) note($sformatf("rst_link_n %b at clk_link %0d", rst_link_n, link_cycle));
  always @(rst_fab_n) if (trace) note($sformatf("rst_fab_n %b", rst_fab_n));

  // A reset pin rises at least this far from every rising clock edge, to stay out of setup and hold
  localparam real PIN_MARGIN_NS = 0.2;

  // The interface asks for rst_fab_n low over at least this many rising clk_fab edges
  localparam int FAB_RESET_EDGES = 7;

  function automatic real edge_distance(real moment, real reference, real period);
    real phase;
    phase = moment - reference - $floor((moment - reference) / period) * period;
    return (phase < period - phase) ? phase : period - phase;
  endfunction

  // Give the first moment at or after a time that is clear of every rising clock edge
  // clk_fab rises with clk_core, so the two clocks below cover all three.
  function automatic real safe_moment(real moment);
    while (edge_distance(moment, core_edge_time, period_ns) < PIN_MARGIN_NS ||
           edge_distance(moment, link_edge_time, link_period_ns) < PIN_MARGIN_NS) begin
      moment += 0.05;
    end
    return moment;
  endfunction

  task automatic wait_safe();
    real moment;
    moment = safe_moment($realtime);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  // Check every rise of a reset pin, and every rst_fab_n pulse against its minimum
  int fab_pulse_edges = 0;

  always @(posedge clk_fab) if (!rst_fab_n) fab_pulse_edges++;

  always @(negedge rst_fab_n) fab_pulse_edges = 0;

  // Count the rising edges that sample each of the other two pins low
  int core_pulse_edges = 0;
  int link_pulse_edges = 0;

  always @(posedge clk_core) if (!rst_core_n) core_pulse_edges++;

  always @(negedge rst_core_n) core_pulse_edges = 0;

  always @(posedge clk_link) if (!rst_link_n) link_pulse_edges++;

  always @(negedge rst_link_n) link_pulse_edges = 0;

  function automatic void rise_check(string pin);
    real distance;
    distance = edge_distance($realtime, core_edge_time, period_ns);
    if (edge_distance($realtime, link_edge_time, link_period_ns) < distance) begin
      distance = edge_distance($realtime, link_edge_time, link_period_ns);
    end
    if (distance < PIN_MARGIN_NS - 0.001) begin
      fail($sformatf("bench: %s rose %0.3f ns from a rising clock edge, within setup or hold", pin, distance));
    end
  endfunction

  always @(posedge rst_core_n) rise_check("rst_core_n");
  always @(posedge rst_link_n) rise_check("rst_link_n");

  always @(posedge rst_fab_n) begin
    rise_check("rst_fab_n");
    if (fab_pulse_edges < FAB_RESET_EDGES) begin
      fail($sformatf("bench: rst_fab_n held low over %0d rising clk_fab edges, the interface asks for %0d",
                     fab_pulse_edges, FAB_RESET_EDGES));
    end
  end

  // Move the pins away from the clock edges
  task automatic core_pin(bit level);
    @(posedge clk_core);
    #(period_ns * 0.3);
    if (level) wait_safe();
    rst_core_n = level;
  endtask

  task automatic link_pin(bit level);
    @(posedge clk_link);
    #(link_period_ns * 0.4);
    if (level) wait_safe();
    rst_link_n = level;
  endtask

  task automatic fab_pin(bit level);
    @(posedge clk_fab);
    #(period_ns * 0.3);
    if (level) wait_safe();
    rst_fab_n = level;
  endtask

  task automatic bench_start();
    logic [31:0] info;
    for (int link = 0; link < link_count; link++) begin
      tx_ready_percent[link] = 100;
      tx_ready_words[link] = -1;
      rx_spacing[link] = 8;
      rx_last_sent[link] = -100;
      last_reduction_word[link] = -100;
      broadcasts_seen[link] = 0;
      halo_words[link] = 0;
      void_words[link] = 0;
    end
    for (int rid = 0; rid < id_count; rid++) begin
      config_id[rid] = '0;
      run_id[rid] = '0;
      model_open[rid] = 1'b0;
      model_pending[rid] = 0;
      model_ended[rid] = 1'b0;
      model_clear_slots(rid);
    end
    children_reset();
    halo_flush(1'b0);
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    rst_link_n = 1'b0;
    wait_fab(10);
    if (site_ready !== 1'b0 || result_valid !== 1'b0 || link_tx_valid !== 8'h00) begin
      fail("outputs not idle in reset");
    end
    if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) begin
      fail("ahb_readyout not high with OKAY in reset");
    end
    @(posedge clk_core);
    #(period_ns * 0.3);
    wait_safe();
    rst_fab_n = 1'b1;
    rst_link_n = 1'b1;
    rst_core_n = 1'b1;
    wait_fab(8);
    reg_read(REG_INFO, info);
    lanes = int'(info[3:0]);
    if (lanes != 2 && lanes != 3) begin
      fail($sformatf("INFO %h gives a lane count the bench cannot model", info));
      lanes = 2;
    end
    info_value = {16'h0000, 8'h04, 4'h0, 4'(lanes)};
    halo_flush(1'b0);
    note($sformatf("out of reset, INFO %h, %0d lanes", info, lanes));
  endtask

  // ------------------------------------------------------------------
  // Link-side flags
  // ------------------------------------------------------------------

  localparam logic [31:0] FLAGS_LINK_SIDE = FLAG_RX_OVERRUN | FLAG_RX_OCCUPIED | FLAG_RX_IN_RESET;

  // Flag numbers: PORTFLAGS bits 0 to 15, then FLAGS rx_overrun, rx_occupied and rx_in_reset
  localparam int FLAG_OVERRUN = 16;
  localparam int FLAG_OCCUPIED = 17;
  localparam int FLAG_IN_RESET = 18;

  // Receive words around a link or core reset
  localparam int REGION_NORMAL = 0;
  localparam int REGION_DROPPED = 1;
  localparam int REGION_EITHER = 2;

  localparam int PIN_CORE = 0;
  localparam int PIN_LINK = 1;
  localparam int PIN_FAB = 2;

  // Sweep modes
  localparam int MODE_PORT_OVERRUN = 0;
  localparam int MODE_FLOOD = 1;
  localparam int MODE_OCCUPIED = 2;
  localparam int MODE_IN_RESET = 3;

  localparam int OVERRUN_PORT = 3;
  localparam int OCCUPIED_PORT = 5;

  typedef struct {
    int  index;
    real low;
    real high;
    bit  certain;
  } flag_event_t;

  typedef struct {
    real         moment;
    logic [18:0] flags;
    real         cut;
    real         keep;
  } flag_clear_t;

  typedef struct {
    real         moment;
    logic [11:0] address;
    logic [31:0] data;
    bit          judged;
  } flag_read_t;

  flag_event_t flag_events [$];
  flag_clear_t flag_clears [$];
  flag_read_t  flag_reads [$];
  real         region_low [$];
  real         region_high [$];
  int          region_kind [$];
  real         planned_words [$];

  bit          arrival_watch = 1'b0;
  real         arrival_time [$];
  int          arrival_port [$];
  logic [7:0]  arrival_kind [$];
  int          arrival_cycle [$];
  int          link_edge_count = 0;

  // Record every receive word at the clk_link edge that samples it
  always @(posedge clk_link) begin
    link_edge_time = $realtime;
    link_edge_count++;
    if (arrival_watch) begin
      for (int link = 0; link < link_count; link++) begin
        if (link_rx_valid[link]) begin
          arrival_time.push_back($realtime);
          arrival_port.push_back(link);
          arrival_kind.push_back(link_rx_data[64*link + 56 +: 8]);
          arrival_cycle.push_back(link_edge_count);
        end
      end
    end
  end

  function automatic real fab_period();
    return 2.0 * period_ns;
  endfunction

  // Visibility bound and clearing window (interface, Flags)
  // The 10 ns bounds are counted in clk_fab cycles so that they follow +period_ns. The kept bound is 7.4 ns
  // exactly, which is no whole number of cycles, so it is given in time.
  function automatic real visible_ns();
    return 4.0 * fab_period();
  endfunction

  function automatic real cleared_ns();
    return 4.0 * fab_period();
  endfunction

  function automatic real kept_ns();
    return 7.4;
  endfunction

  function automatic real fab_reset_kept_ns();
    return 6.0 * link_period_ns;
  endfunction

  // Give the first clk_link edge at or after a moment, or the last one at or before it
  function automatic real link_edge_from(real moment);
    return link_edge_time + $ceil((moment - link_edge_time) / link_period_ns - 1.0e-6) * link_period_ns;
  endfunction

  function automatic real core_edge_from(real moment);
    return core_edge_time + $ceil((moment - core_edge_time) / period_ns - 1.0e-6) * period_ns;
  endfunction

  function automatic real link_edge_until(real moment);
    return link_edge_time + $floor((moment - link_edge_time) / link_period_ns + 1.0e-6) * link_period_ns;
  endfunction

  // Queue a word to be sampled at the first clk_link edge at or after a moment, two edges ahead at the earliest
  function automatic void rx_at(int link, logic [7:0] kind, logic [3:0] rid, real moment);
    int edges;
    edges = int'($ceil((moment - link_edge_from($realtime + 0.001)) / link_period_ns - 1.0e-6));
    if (edges < 1) edges = 1;
    rx_push(link, {1'b0, rid}, {kind, 24'($urandom), 32'($urandom)}, link_cycle + edges - 1);
  endfunction

  // Queue a word for one clk_link edge and note it for the check of the arrivals
  function automatic void rx_at_edge(int link, logic [7:0] kind, logic [3:0] rid, real moment);
    rx_at(link, kind, rid, moment - 0.25 * link_period_ns);
    planned_words.push_back(moment);
  endfunction

  // Queue a word with its own tag and data for one clk_link edge and note it for the check of the arrivals
  function automatic void rx_word_at(int link, logic [4:0] tag, logic [63:0] data, real moment);
    int edges;
    edges = int'($ceil((moment - 0.25 * link_period_ns - link_edge_from($realtime + 0.001)) / link_period_ns - 1.0e-6));
    if (edges < 1) edges = 1;
    rx_push(link, tag, data, link_cycle + edges - 1);
    planned_words.push_back(moment);
  endfunction

  function automatic void arrivals_start();
    arrival_time.delete();
    arrival_port.delete();
    arrival_kind.delete();
    arrival_cycle.delete();
    planned_words.delete();
    region_low.delete();
    region_high.delete();
    region_kind.delete();
    arrival_watch = 1'b1;
  endfunction

  function automatic void region_add(real low, real high, int kind);
    region_low.push_back(low);
    region_high.push_back(high);
    region_kind.push_back(kind);
  endfunction

  function automatic int flag_index(logic [11:0] address, int position);
    if (address == REG_PORTFLAGS) return position;
    if (position == 0) return FLAG_OVERRUN;
    if (position == 1) return FLAG_OCCUPIED;
    return FLAG_IN_RESET;
  endfunction

  function automatic string register_name(logic [11:0] address);
    if (address == REG_FLAGS) return "FLAGS";
    return "PORTFLAGS";
  endfunction

  function automatic string bit_name(logic [11:0] address, int position);
    if (address == REG_PORTFLAGS && position < 8) return $sformatf("PORTFLAGS.rx_overrun[%0d]", position);
    if (address == REG_PORTFLAGS) return $sformatf("PORTFLAGS.rx_occupied[%0d]", position - 8);
    if (position == 0) return "FLAGS.rx_overrun";
    if (position == 1) return "FLAGS.rx_occupied";
    return "FLAGS.rx_in_reset";
  endfunction

  // Events of the recorded words
  function automatic void event_add(int index, real low, real high, bit certain);
    flag_event_t item;
    item.index = index;
    item.low = low;
    item.high = high;
    item.certain = certain;
    flag_events.push_back(item);
  endfunction

  // Raise a PORTFLAGS bit together with its FLAGS bit
  function automatic void port_event_add(int position, real low, real high, bit certain);
    event_add(position, low, high, certain);
    event_add((position < 8) ? FLAG_OVERRUN : FLAG_OCCUPIED, low, high, certain);
  endfunction

  function automatic int word_region(real moment);
    foreach (region_low[index]) begin
      if (moment > region_low[index] - 0.01 && moment < region_high[index] + 0.01) return region_kind[index];
    end
    return REGION_NORMAL;
  endfunction

  function automatic bit span_normal(real low, real high);
    foreach (region_low[index]) begin
      if (region_high[index] > low - 0.01 && region_low[index] < high + 0.01) return 1'b0;
    end
    return 1'b1;
  endfunction

  // List the events that the recorded words can raise, with their counting edges (interface, Flags)
  // A word can overrun only behind two earlier words of its port within 32 cycles while another port
  // keeps the arbiter busy. Five words in a row on one port, with every other port sending on each cycle
  // from four cycles before, meet at most one grant of the round robin, and the input register and two
  // words of storage hold three, so one of the five certainly overruns.
  function automatic void derive_events();
    int         first;
    int         span;
    logic [7:0] busy [];
    int         cycles [$];
    real        times [$];
    logic [7:0] kinds [$];
    bit         overrun [$];
    int         recent;
    int         chosen;
    bit         shared;
    bit         crowded;
    bit         flooded;
    real        moment;
    real        step;
    int         region;
    flag_events.delete();
    if (arrival_time.size() == 0) return;
    step = link_period_ns;
    first = arrival_cycle[0] - 40;
    span = arrival_cycle[arrival_cycle.size() - 1] - first + 48;
    busy = new[span];
    foreach (busy[index]) busy[index] = '0;
    foreach (arrival_time[index]) busy[arrival_cycle[index] - first][arrival_port[index]] = 1'b1;
    for (int port = 0; port < link_count; port++) begin
      cycles.delete();
      times.delete();
      kinds.delete();
      overrun.delete();
      foreach (arrival_time[index]) begin
        if (arrival_port[index] == port) begin
          cycles.push_back(arrival_cycle[index]);
          times.push_back(arrival_time[index]);
          kinds.push_back(arrival_kind[index]);
        end
      end

      // Classify each word
      foreach (cycles[word]) begin
        moment = times[word];
        region = word_region(moment);
        overrun.push_back(1'b0);
        if (region == REGION_DROPPED) begin
          event_add(FLAG_IN_RESET, moment + 2.0 * step, moment + 2.0 * step, 1'b1);
        end else if (region == REGION_EITHER) begin
          event_add(FLAG_IN_RESET, moment + 2.0 * step, moment + 2.0 * step, 1'b0);
          port_event_add(port, moment + 2.0 * step, moment + 2.0 * step, 1'b0);
          port_event_add(8 + port, moment + 4.0 * step, moment + 11.0 * step, 1'b0);
        end else begin
          recent = 0;
          for (int back = word - 1; back >= 0 && cycles[back] >= cycles[word] - 32; back--) recent++;
          shared = 1'b0;
          crowded = 1'b0;
          for (int cycle = cycles[word] - 32; cycle <= cycles[word] + 4; cycle++) begin
            if ((busy[cycle - first] & ~(8'h01 << port)) != 0) begin
              crowded = 1'b1;
              if (cycle <= cycles[word]) shared = 1'b1;
            end
          end
          overrun[word] = shared && recent >= 2;
          if (overrun[word]) port_event_add(port, moment + 2.0 * step, moment + 2.0 * step, 1'b0);
          if (kinds[word] == WORD_OCCUPIED && !overrun[word]) begin
            port_event_add(8 + port, moment + 4.0 * step, moment + (crowded ? 11.0 : 4.0) * step, 1'b1);
          end else begin
            port_event_add(8 + port, moment + 4.0 * step, moment + 11.0 * step, 1'b0);
          end
        end
      end

      // Find the certain overruns
      for (int word = 0; word + 4 < cycles.size(); word++) begin
        if (cycles[word + 4] != cycles[word] + 4) continue;
        if (!span_normal(times[word] - 5.0 * step, times[word + 4] + 2.0 * step)) continue;
        flooded = 1'b1;
        for (int cycle = cycles[word] - 4; cycle <= cycles[word] + 4; cycle++) begin
          if ((busy[cycle - first] | (8'h01 << port)) != 8'hFF) flooded = 1'b0;
        end
        if (!flooded) continue;
        chosen = word;
        while (chosen < word + 4 && !overrun[chosen]) chosen++;
        port_event_add(port, times[chosen] + 2.0 * step, times[word + 4] + 2.0 * step, 1'b1);
      end
    end
  endfunction

  // Take the clears and the reads of the last transfer list
  function automatic void clear_add(real moment, logic [18:0] flags, real cut, real keep);
    flag_clear_t item;
    item.moment = moment;
    item.flags = flags;
    item.cut = cut;
    item.keep = keep;
    flag_clears.push_back(item);
  endfunction

  function automatic void flag_collect();
    flag_read_t  item;
    logic [31:0] data;
    real         effect;
    flag_clears.delete();
    flag_reads.delete();
    foreach (ahb_steps_done[index]) begin
      if (!ahb_steps_done[index].select || !ahb_steps_done[index].trans[1] || ahb_got_error[index]) continue;
      data = ahb_steps_done[index].data;
      if (ahb_steps_done[index].write) begin
        effect = ahb_got_time[index] + fab_period();
        if (ahb_steps_done[index].address == REG_FLAGS) begin
          clear_add(effect, {data[5], data[1], data[0], 16'b0}, effect - cleared_ns(), effect - kept_ns());
        end else if (ahb_steps_done[index].address == REG_PORTFLAGS) begin
          clear_add(effect, {3'b0, data[15:0]}, effect - cleared_ns(), effect - kept_ns());
        end
      end else begin
        item.moment = ahb_got_time[index];
        item.address = ahb_steps_done[index].address;
        item.data = ahb_got_data[index];
        item.judged = 1'b1;
        flag_reads.push_back(item);
      end
    end
  endfunction

  // Check that the words were sampled at the planned edges
  function automatic void arrivals_check();
    real seen [$];
    int  misses;
    foreach (arrival_time[index]) if (arrival_kind[index] != WORD_FLOOD) seen.push_back(arrival_time[index]);
    seen.sort();
    planned_words.sort();
    misses = 0;
    if (seen.size() != planned_words.size()) begin
      misses++;
    end else begin
      foreach (seen[index]) if (seen[index] < planned_words[index] - 0.01 || seen[index] > planned_words[index] + 0.01) misses++;
    end
    if (misses != 0) begin
      fail($sformatf("bench: %s, %0d words sampled where %0d were planned, %0d at other edges", trial_name,
                     seen.size(), planned_words.size(), misses));
    end
  endfunction

  string trial_name = "";
  int    reads_zero = 0;
  int    reads_one = 0;
  int    reads_either = 0;
  int    miss_cleared = 0;
  int    miss_kept = 0;
  int    miss_raised = 0;
  int    miss_held = 0;
  int    miss_quiet = 0;

  function automatic void misses_reset();
    reads_zero = 0;
    reads_one = 0;
    reads_either = 0;
    miss_cleared = 0;
    miss_kept = 0;
    miss_raised = 0;
    miss_held = 0;
    miss_quiet = 0;
  endfunction

  function automatic int misses();
    return miss_cleared + miss_kept + miss_raised + miss_held + miss_quiet;
  endfunction

  function automatic string misses_text();
    return {$sformatf("%0d bit reads (%0d must be 0, %0d must be 1, %0d either way), ",
                      reads_zero + reads_one + reads_either, reads_zero, reads_one, reads_either),
            $sformatf("misses: cleared %0d, kept %0d, raised %0d, held %0d, quiet %0d, %s",
                      miss_cleared, miss_kept, miss_raised, miss_held, miss_quiet, (misses() == 0) ? "PASS" : "FAIL")};
  endfunction

  // Judge every read of one flag against the clears and the events
  function automatic void judge_flag(logic [11:0] address, int position);
    int    index;
    real   low [$];
    real   high [$];
    bit    certain [$];
    bit    have_last;
    bit    last_value;
    real   last_moment;
    real   moment;
    real   keep;
    int    latest;
    bit    value;
    bit    possible;
    bit    required;
    bit    between;
    string when;
    index = flag_index(address, position);
    foreach (flag_events[item]) begin
      if (flag_events[item].index == index) begin
        low.push_back(flag_events[item].low);
        high.push_back(flag_events[item].high);
        certain.push_back(flag_events[item].certain);
      end
    end
    have_last = 1'b0;
    last_value = 1'b0;
    last_moment = 0.0;
    foreach (flag_reads[read]) begin
      if (!flag_reads[read].judged || flag_reads[read].address != address) continue;
      moment = flag_reads[read].moment;
      value = flag_reads[read].data[position];
      latest = -1;
      keep = -1.0e9;
      foreach (flag_clears[clear]) begin
        if (flag_clears[clear].flags[index] && flag_clears[clear].moment < moment) begin
          latest = clear;
          if (flag_clears[clear].keep > keep) keep = flag_clears[clear].keep;
        end
      end
      possible = (latest < 0);
      foreach (low[item]) begin
        if (!possible && high[item] > flag_clears[latest].cut - 0.001 && low[item] < moment) possible = 1'b1;
      end
      required = 1'b0;
      foreach (low[item]) begin
        if (!required && certain[item] && high[item] + visible_ns() < moment + 0.001 && low[item] > keep + 0.001) begin
          required = 1'b1;
        end
      end
      when = "";
      if ((!possible && value) || (possible && required && !value)) begin
        if (latest < 0) when = $sformatf("at %0.2f ns, before any clear", moment);
        else when = $sformatf("%0.2f ns after the clear at %0.2f ns", moment - flag_clears[latest].moment,
                              flag_clears[latest].moment);
      end
      if (!possible) begin
        reads_zero++;
        if (value) begin
          miss_cleared++;
          fail($sformatf("%s: %s read %s returned 1, but no event is counted late enough to survive the clear",
                         trial_name, bit_name(address, position), when));
        end
      end else if (required) begin
        reads_one++;
        if (!value) begin
          if (latest < 0) miss_raised++;
          else miss_kept++;
          fail($sformatf("%s: %s read %s returned 0, but an event that every clear keeps is past its visibility bound",
                         trial_name, bit_name(address, position), when));
        end
      end else begin
        reads_either++;
      end

      // Check that the flag never falls without a clear
      between = 1'b0;
      foreach (flag_clears[clear]) begin
        if (flag_clears[clear].flags[index] && flag_clears[clear].moment > last_moment &&
            flag_clears[clear].moment < moment) between = 1'b1;
      end
      if (have_last && last_value && !value && !between) begin
        if (when == "") when = $sformatf("at %0.2f ns", moment);
        miss_held++;
        fail($sformatf("%s: %s fell without a clear, read %s", trial_name, bit_name(address, position), when));
      end
      have_last = 1'b1;
      last_value = value;
      last_moment = moment;
    end
  endfunction

  // Judge the link-side bits of the register read, and require the quiet bits to read 0
  function automatic void judge_reads(logic [11:0] address, logic [31:0] quiet);
    int positions [$];
    if (address == REG_FLAGS) begin
      positions = '{0, 1, 5};
    end else begin
      for (int position = 0; position < 16; position++) positions.push_back(position);
    end
    foreach (positions[index]) judge_flag(address, positions[index]);
    foreach (flag_reads[read]) begin
      if (flag_reads[read].judged && (flag_reads[read].data & quiet) != 0) begin
        miss_quiet++;
        fail($sformatf("%s: %s read %h at %0.2f ns, bits %h must be 0", trial_name, register_name(address),
                       flag_reads[read].data, flag_reads[read].moment, quiet));
      end
    end
  endfunction

  // Wait for a clk_fab edge whose successor a given count of edges on falls on one of four phases
  // clk_fab and clk_link edges repeat every 10 ns, so a write meets clk_link in four phases.
  task automatic align_write(int edges, int phase);
    int number;
    forever begin
      @(posedge clk_fab);
      number = int'($floor(($realtime - 0.5 * period_ns) / fab_period() + 0.5));
      if ((number + edges) % 4 == phase) break;
    end
  endtask

  // Wait for a clk_core edge of one of eight phases against clk_link, whose edges repeat every eight cycles
  task automatic align_core(int phase);
    int number;
    forever begin
      @(posedge clk_core);
      number = int'($floor(($realtime - 0.5 * period_ns) / period_ns + 0.5));
      if (number % 8 == phase) break;
    end
  endtask

  // Wait for a clk_link edge of one of five phases against clk_core
  task automatic align_link(int phase);
    int number;
    forever begin
      @(posedge clk_link);
      number = int'($floor(($realtime - 0.37 * period_ns - 0.5 * link_period_ns) / link_period_ns + 0.5));
      if (number % 5 == phase) break;
    end
  endtask

  // Run reads of one register around the listed writes and check every transfer's response
  // Each entry of gaps is the count of reads before the write of the same entry of values.
  task automatic flag_transfers(logic [11:0] address, int gaps [$], logic [31:0] values [$], int tail,
                                logic [11:0] write_address);
    foreach (gaps[index]) begin
      for (int step = 0; step < gaps[index]; step++) ahb_add(1'b0, address);
      ahb_add(1'b1, write_address, values[index]);
    end
    for (int step = 0; step < tail; step++) ahb_add(1'b0, address);
    ahb_run();
    arrival_watch = 1'b0;
    foreach (ahb_steps_done[index]) ahb_expect(index, 1'b0, $sformatf("%s, transfer %0d", trial_name, index));
    flag_collect();
  endtask

  // Totals of the sweep
  int sweep_trials = 0;
  int sweep_reads_zero = 0;
  int sweep_reads_one = 0;
  int sweep_reads_either = 0;
  int sweep_cleared = 0;
  int sweep_kept = 0;
  int sweep_raised = 0;
  int sweep_held = 0;
  int sweep_quiet = 0;
  int sweep_bench = 0;

  function automatic void sweep_add();
    sweep_reads_zero += reads_zero;
    sweep_reads_one += reads_one;
    sweep_reads_either += reads_either;
    sweep_cleared += miss_cleared;
    sweep_kept += miss_kept;
    sweep_raised += miss_raised;
    sweep_held += miss_held;
    sweep_quiet += miss_quiet;
  endfunction

  function automatic string mode_name(int mode);
    case (mode)
      MODE_PORT_OVERRUN: return $sformatf("overrun of port %0d, the other ports flooded", OVERRUN_PORT);
      MODE_FLOOD: return "overrun, every port flooded up to the event";
      MODE_OCCUPIED: return $sformatf("occupied entry of port %0d", OCCUPIED_PORT);
      default: return "word dropped in a link reset";
    endcase
  endfunction

  // Run one trial of the sweep, one event or a burst around two writes
  // Spacing s samples the second write s clk_fab cycles after the first took effect.
  task automatic sweep_trial(int mode, logic [11:0] address, int spacing, int offset, bit burst, output bit beyond);
    real         tf;
    real         tl;
    real         start;
    real         first_write;
    real         second_write;
    real         span_first;
    real         span_last;
    real         target;
    real         first_word;
    real         last_word;
    real         pre_word;
    real         earliest;
    real         finish;
    logic [31:0] value;
    logic [31:0] quiet;
    int          lead;
    int          tail;
    int          phase;
    int          port;
    int          gaps [$];
    logic [31:0] values [$];
    tf = fab_period();
    tl = link_period_ns;
    beyond = 1'b0;

    // Reserve reads ahead of the first write for the words before it
    case (mode)
      MODE_PORT_OVERRUN: earliest = real'(-10 + (burst ? 0 : offset)) * tl - 49.0 * tl;
      default: earliest = real'(-10 + (burst ? 0 : offset)) * tl - 18.0 * tl;
    endcase
    if (earliest > -18.0 * tf) earliest = -18.0 * tf;
    lead = int'($ceil(-earliest / tf)) + 1;
    phase = (offset + spacing + mode) % 4;
    align_write(lead + 3, phase);
    start = $realtime;
    first_write = start + real'(lead + 3) * tf;
    second_write = first_write + real'(spacing + 1) * tf;
    span_first = link_edge_from(first_write - 10.0 * tl);
    span_last = link_edge_until(second_write + 20.0 * tl);
    target = span_first + real'(offset) * tl;
    if (!burst && target > span_last + 0.01) begin
      beyond = 1'b1;
      return;
    end
    if (burst) target = span_last;
    trial_name = $sformatf("%s, spacing %0d, %s", mode_name(mode), spacing,
                           burst ? "an event on every clk_link edge" :
                           $sformatf("event %0.2f ns after the first write", target - first_write));
    trial_name = $sformatf("%s clears, %s", register_name(address), trial_name);
    arrivals_start();

    // Queue the words
    case (mode)
      MODE_PORT_OVERRUN: begin
        value = 32'h1 << OVERRUN_PORT;
        quiet = 32'hFFFF_0000;
        first_word = (burst ? span_first : target) - 4.0 * tl;
        last_word = target;
        pre_word = link_edge_until((first_write - 12.0 * tf < first_word - 40.0 * tl) ? first_write - 12.0 * tf :
                                   first_word - 40.0 * tl);
        for (int word = 4; word >= 0; word--) rx_at_edge(OVERRUN_PORT, WORD_BURST, 4'd9, pre_word - real'(word) * tl);
        for (real moment = first_word; moment < last_word + 0.01; moment += tl) rx_at_edge(OVERRUN_PORT, WORD_BURST, 4'd9, moment);
        finish = last_word + 2.0 * tl;
      end
      MODE_FLOOD: begin
        value = FLAG_RX_OVERRUN;
        quiet = ~(FLAG_RX_OVERRUN | FLAG_RX_OCCUPIED);
        last_word = target - 2.0 * tl;
        first_word = link_edge_until((first_write - 16.0 * tf < last_word - 12.0 * tl) ? first_write - 16.0 * tf :
                                     last_word - 12.0 * tl);
        for (real moment = first_word; moment < last_word + 0.01; moment += tl) begin
          for (int link = 0; link < link_count; link++) rx_at_edge(link, WORD_BURST, 4'd9, moment);
        end
        finish = last_word + 11.0 * tl;
      end
      MODE_OCCUPIED: begin
        value = (address == REG_FLAGS) ? FLAG_RX_OCCUPIED : 32'h1 << (8 + OCCUPIED_PORT);
        quiet = (address == REG_FLAGS) ? ~FLAG_RX_OCCUPIED : 32'hFFFF_00FF;
        first_word = (burst ? span_first : target) - 4.0 * tl;
        last_word = target - 4.0 * tl;
        pre_word = link_edge_until((first_write - 16.0 * tf < first_word - 12.0 * tl) ? first_write - 16.0 * tf :
                                   first_word - 12.0 * tl);
        rx_at_edge(OCCUPIED_PORT, WORD_OCCUPIED, 4'd9, pre_word);
        for (real moment = first_word; moment < last_word + 0.01; moment += tl) rx_at_edge(OCCUPIED_PORT, WORD_OCCUPIED, 4'd9, moment);
        finish = last_word + 4.0 * tl;
      end
      default: begin
        value = FLAG_RX_IN_RESET;
        quiet = ~FLAG_RX_IN_RESET;
        first_word = (burst ? span_first : target) - 2.0 * tl;
        last_word = target - 2.0 * tl;
        pre_word = link_edge_until((first_write - 16.0 * tf < first_word - 12.0 * tl) ? first_write - 16.0 * tf :
                                   first_word - 12.0 * tl);
        rx_at_edge((offset + 4) % 8, WORD_IN_RESET, 4'd0, pre_word);
        port = offset % 8;
        for (real moment = first_word; moment < last_word + 0.01; moment += tl) begin
          rx_at_edge(port, WORD_IN_RESET, 4'd0, moment);
          port = (port + 1) % 8;
        end
        region_add(start - 100.0, start + 1.0e6, REGION_DROPPED);
        finish = last_word + 2.0 * tl;
      end
    endcase

    // Read every clk_fab cycle around the two writes
    finish = finish + visible_ns() + 4.0 * tf;
    if (finish < second_write + 12.0 * tf) finish = second_write + 12.0 * tf;
    tail = int'($ceil((finish - second_write) / tf));
    gaps = '{lead, spacing - 1};
    values = '{value, value};
    flag_transfers(address, gaps, values, tail, address);
    if (flag_clears.size() != 2 || flag_clears[0].moment < first_write - 0.01 || flag_clears[0].moment > first_write + 0.01 ||
        flag_clears[1].moment < second_write - 0.01 || flag_clears[1].moment > second_write + 0.01) begin
      sweep_bench++;
      fail($sformatf("bench: %s, the writes did not take effect at the planned edges", trial_name));
    end
    arrivals_check();
    derive_events();
    judge_reads(address, quiet);
    wait_link(4);
  endtask

  // Run every spacing and offset of one mode
  task automatic sweep_phase(int mode, logic [11:0] address);
    int  trials;
    int  failed;
    bit  beyond;
    note($sformatf("link-side sweep: %s, %s clears", mode_name(mode), register_name(address)));
    failed = 0;
    for (int spacing = 1; spacing <= 10; spacing++) begin
      misses_reset();
      trials = 0;
      for (int offset = 0; offset < 100; offset++) begin
        sweep_trial(mode, address, spacing, offset, 1'b0, beyond);
        if (beyond) break;
        trials++;
      end
      sweep_trial(mode, address, spacing, 0, 1'b1, beyond);
      trials++;
      sweep_trials += trials;
      sweep_add();
      if (misses() != 0) failed++;
      note($sformatf("  spacing %0d (writes %0d clk_fab cycles apart), %0d trials: %s", spacing, spacing + 1, trials,
                     misses_text()));
    end
    note($sformatf("  %0d of 10 spacings failed", failed));
  endtask

  // Repeat case E1 with the other ports flooded
  task automatic overrun_after_second_write();
    real         tf;
    real         tl;
    real         candidate;
    real         distance;
    real         best;
    real         first_write;
    real         second_write;
    real         target;
    real         pre_word;
    real         bound;
    int          phase;
    int          zeros;
    int          later;
    int          gaps [$];
    logic [31:0] values [$];
    tf = fab_period();
    tl = link_period_ns;
    note("case E1: two writes clearing rx_overrun 2 clk_fab cycles apart, an overrun 8.8 ns after the second");

    // Pick the phase whose clk_link edge comes closest to 8.8 ns after the second write
    @(posedge clk_fab);
    best = 1.0e9;
    phase = 0;
    for (int edge_number = 0; edge_number < 4; edge_number++) begin
      candidate = $realtime + real'(edge_number + 10) * tf;
      distance = link_edge_from(candidate + 8.8 * period_ns / 1.25 - 0.05) - candidate;
      if (distance < best) begin
        best = distance;
        phase = (int'($floor((candidate - 0.5 * period_ns) / tf + 0.5))) % 4;
      end
    end

    // The second write's address phase is sampled 47 edges on
    align_write(48, phase);
    first_write = $realtime + 46.0 * tf;
    second_write = first_write + 2.0 * tf;
    target = link_edge_from(second_write + 8.8 * period_ns / 1.25 - 0.05);
    trial_name = $sformatf("case E1, overrun counted %0.2f ns after the second write", target - second_write);
    arrivals_start();
    pre_word = link_edge_until(first_write - 12.0 * tf);
    if (pre_word > target - 44.0 * tl) pre_word = link_edge_until(target - 44.0 * tl);
    for (int word = 4; word >= 0; word--) rx_at_edge(OVERRUN_PORT, WORD_BURST, 4'd9, pre_word - real'(word) * tl);
    for (int word = -4; word <= 0; word++) rx_at_edge(OVERRUN_PORT, WORD_BURST, 4'd9, target + real'(word) * tl);
    gaps = '{43, 0};
    values = '{32'h1 << OVERRUN_PORT, 32'h1 << OVERRUN_PORT};
    misses_reset();
    flag_transfers(REG_PORTFLAGS, gaps, values, 40, REG_PORTFLAGS);
    if (flag_clears.size() != 2 || flag_clears[1].moment < second_write - 0.01 || flag_clears[1].moment > second_write + 0.01) begin
      fail($sformatf("bench: %s, the writes did not take effect at the planned edges", trial_name));
    end
    arrivals_check();
    derive_events();
    judge_reads(REG_PORTFLAGS, 32'hFFFF_0000);

    // Every read from the visibility bound after the last word that can overrun must return 1
    bound = target + 2.0 * tl + visible_ns();
    zeros = 0;
    later = 0;
    foreach (flag_reads[read]) begin
      if (flag_reads[read].moment < bound) continue;
      later++;
      if (!flag_reads[read].data[OVERRUN_PORT]) zeros++;
    end
    if (zeros != 0) fail($sformatf("%s: %0d of %0d reads from %0.2f ns after the second write returned 0", trial_name,
                                   zeros, later, bound - second_write));
    note($sformatf("  %s: words can overrun from %0.2f to %0.2f ns after it, %0d reads from %0.2f ns on, %0d of them 0, %s",
                   trial_name, target - second_write, target + 2.0 * tl - second_write, later, bound - second_write,
                   zeros, misses_text()));
    wait_link(24);
  endtask

  // Flag isolation between registers
  // Every write is all ones. A refused or ignored transfer has no effect, so the unaligned and wrong-size
  // PORTFLAGS writes and the IDLE, BUSY and unselected ones must leave PORTFLAGS alone too.
  bit isolation_refused [$];

  // Add a write of all ones and a read of the watched register straight after it
  function automatic void isolation_add(logic [11:0] address, bit refused, logic [11:0] watched,
                                        logic [2:0] size = 3'd2, logic [1:0] trans = 2'd2, bit select = 1'b1);
    ahb_add(1'b1, address, '1, size, trans, select);
    ahb_add(1'b0, watched);
    isolation_refused.push_back(refused);
    isolation_refused.push_back(1'b0);
  endfunction

  // Run the steps, then read the watched register ten more times
  task automatic isolation_run(logic [11:0] watched, logic [31:0] expected, string what);
    int reads;
    int wrong;
    for (int step = 0; step < 10; step++) begin
      ahb_add(1'b0, watched);
      isolation_refused.push_back(1'b0);
    end
    ahb_run();
    reads = 0;
    wrong = 0;
    foreach (ahb_steps_done[index]) begin
      ahb_expect(index, isolation_refused[index], $sformatf("%s, step %0d", what, index));
      if (ahb_steps_done[index].write) continue;
      reads++;
      if (ahb_got_data[index] !== expected) begin
        wrong++;
        fail($sformatf("%s: %s read %h at step %0d, expected %h", what, register_name(watched),
                       ahb_got_data[index], index, expected));
      end
    end
    isolation_refused.delete();
    note($sformatf("  %s: %0d reads of %h, %0d misses, %s", what, reads, expected, wrong,
                   (wrong == 0) ? "PASS" : "FAIL"));
  endtask

  // Flood every port with rid 9 words, raising rx_overrun and rx_occupied on each
  task automatic flood_all_ports(logic [31:0] expected);
    logic [31:0] data;
    @(posedge clk_fab);
    for (int link = 0; link < link_count; link++) begin
      rx_spacing[link] = 1;
      for (int word = 0; word < 10; word++) rx_at(link, WORD_FLOOD, 4'd9, $realtime + real'(word + 2) * link_period_ns);
    end
    wait_link(60);
    wait_fab(8);
    reg_read(REG_PORTFLAGS, data);
    if (data !== expected) fail($sformatf("bench: PORTFLAGS reads %h after a flood of every port, expected %h",
                                          data, expected));
  endtask

  // Write other registers with PORTFLAGS set, then write PORTFLAGS with FLAGS set
  task automatic clear_isolation();
    logic [7:0]  ports;
    logic [31:0] port_flags;
    logic [31:0] flags;
    note("link-side flags: writes of all ones to other registers");
    ports = 8'hFF >> (8 - link_count);
    port_flags = {16'b0, ports, ports};

    // Write every other register that a running node leaves unchanged
    flood_all_ports(port_flags);
    isolation_add(REG_ABORTED, 1'b0, REG_PORTFLAGS);
    isolation_add(REG_CTRL, 1'b0, REG_PORTFLAGS);
    isolation_add(REG_STATUS, 1'b1, REG_PORTFLAGS);
    isolation_add(REG_OPEN, 1'b1, REG_PORTFLAGS);
    isolation_add(REG_INFO, 1'b1, REG_PORTFLAGS);
    isolation_add(REG_EXTENT, 1'b1, REG_PORTFLAGS);
    isolation_add(REG_IDCFG + 12'd12, 1'b1, REG_PORTFLAGS);
    isolation_add(12'h0C0, 1'b1, REG_PORTFLAGS);
    isolation_add(REG_PORTFLAGS + 12'd1, 1'b1, REG_PORTFLAGS);
    isolation_add(REG_PORTFLAGS, 1'b1, REG_PORTFLAGS, 3'd1);
    isolation_add(REG_PORTFLAGS, 1'b0, REG_PORTFLAGS, 3'd2, 2'd0);
    isolation_add(REG_PORTFLAGS, 1'b0, REG_PORTFLAGS, 3'd2, 2'd1);
    isolation_add(REG_PORTFLAGS, 1'b0, REG_PORTFLAGS, 3'd2, 2'd2, 1'b0);
    isolation_add(REG_FLAGS, 1'b0, REG_PORTFLAGS);
    isolation_run(REG_PORTFLAGS, port_flags, "PORTFLAGS around writes to other registers");

    // Clear PORTFLAGS, which must leave FLAGS.rx_overrun and rx_occupied set
    flood_all_ports(port_flags);
    reg_read(REG_FLAGS, flags);
    if ((flags & FLAGS_LINK_SIDE) !== (FLAG_RX_OVERRUN | FLAG_RX_OCCUPIED)) begin
      fail($sformatf("bench: FLAGS reads %h after a flood of every port, expected rx_overrun and rx_occupied", flags));
    end
    isolation_add(REG_PORTFLAGS, 1'b0, REG_FLAGS);
    isolation_run(REG_FLAGS, flags, "FLAGS around a PORTFLAGS clear");
    reg_expect(REG_PORTFLAGS, 32'h0, '1, "PORTFLAGS after its clear");
    reg_write(REG_FLAGS, 32'h7F);
    wait_fab(10);
    reg_expect(REG_FLAGS, 32'h0, '1, "FLAGS after the isolation checks");
  endtask

  // Sweep every kind of link-side flag
  // Every child entry of rid 9 holds a partial, so each further word for rid 9 is dropped with rx_occupied.
  task automatic flag_sweep();
    logic [31:0] extent;
    int          errors_before;
    note("link-side flags: sweep of two clearing writes against events");
    extent = pack_extent(2, 2, 2, 2);
    set_extent(2, 2, 2, 2);
    set_tree(1'b1, 0, 8'hFF);
    set_id(9, 1'b0, 0, 1'b0);
    run_start();
    children_send(9, link_cycle);
    wait_link(40);
    clear_isolation();
    errors_before = error_count;
    for (int link = 0; link < link_count; link++) rx_spacing[link] = 1;

    // Overruns of one port while the others keep the arbiter busy
    flood_ports = ~(8'h01 << OVERRUN_PORT);
    wait_link(40);
    reg_write(REG_PORTFLAGS, 32'hFFFF);
    sweep_phase(MODE_PORT_OVERRUN, REG_PORTFLAGS);
    overrun_after_second_write();
    flood_ports = '0;
    wait_link(60);

    // Overruns of every port, then occupied entries of one port
    reg_write(REG_FLAGS, 32'h7F);
    sweep_phase(MODE_FLOOD, REG_FLAGS);
    wait_link(60);
    reg_write(REG_FLAGS, 32'h7F);
    reg_write(REG_PORTFLAGS, 32'hFFFF);
    sweep_phase(MODE_OCCUPIED, REG_PORTFLAGS);
    sweep_phase(MODE_OCCUPIED, REG_FLAGS);

    // Use the held partials and stop
    queue_sweep('{9}, extent);
    wait_done("rid 9 after the sweep");
    run_stop();
    wait_idle("stop after the sweep");

    // Words dropped in a link reset held through the whole mode
    link_pin(1'b0);
    wait_link(20);
    reg_write(REG_FLAGS, 32'h7F);
    reg_write(REG_PORTFLAGS, 32'hFFFF);
    sweep_phase(MODE_IN_RESET, REG_FLAGS);
    link_pin(1'b1);
    wait_link(20);
    for (int link = 0; link < link_count; link++) rx_spacing[link] = 8;

    note($sformatf("SWEEP %0d trials, %0d bit reads (%0d must be 0, %0d must be 1, %0d either way), misses: cleared %0d, kept %0d, raised %0d, held %0d, quiet %0d, %0d errors in all, %s",
                   sweep_trials, sweep_reads_zero + sweep_reads_one + sweep_reads_either, sweep_reads_zero,
                   sweep_reads_one, sweep_reads_either, sweep_cleared, sweep_kept, sweep_raised, sweep_held,
                   sweep_quiet, error_count - errors_before, (error_count == errors_before) ? "PASS" : "FAIL"));
    reg_write(REG_FLAGS, 32'h7F);
    reg_write(REG_PORTFLAGS, 32'hFFFF);
    wait_fab(10);
    check_flags('0, '0, '0, "after the sweep");
  endtask

  // Pulse one reset pin from a process of its own, so that the AHB master reads on through the reset
  bit  pulse_request = 1'b0;
  int  pulse_pin = PIN_CORE;
  real pulse_fall_at = 0.0;
  real pulse_rise_at = 0.0;
  real pulse_fell = 0.0;
  real pulse_rose = 0.0;

  initial forever begin
    wait (pulse_request);
    if (pulse_fall_at > $realtime) #(pulse_fall_at - $realtime);
    case (pulse_pin)
      PIN_CORE: rst_core_n = 1'b0;
      PIN_LINK: rst_link_n = 1'b0;
      default: rst_fab_n = 1'b0;
    endcase
    pulse_fell = $realtime;
    if (pulse_rise_at > $realtime) #(pulse_rise_at - $realtime);
    case (pulse_pin)
      PIN_CORE: rst_core_n = 1'b1;
      PIN_LINK: rst_link_n = 1'b1;
      default: rst_fab_n = 1'b1;
    endcase
    pulse_rose = $realtime;
    pulse_request = 1'b0;
  end

  function automatic int first_read_after(real moment);
    foreach (flag_reads[index]) if (flag_reads[index].moment > moment) return index;
    return -1;
  endfunction

  // Open rid 9 on a root with every child link and hold a partial in each entry
  task automatic hold_rid9_entries();
    run_stop();
    wait_idle("stop before holding rid 9");
    for (int rid = 0; rid < id_count; rid++) begin
      model_open[rid] = 1'b0;
      model_forget(rid);
    end
    children_reset();
    run_start();
    for (int link = 0; link < link_count; link++) rx_push(link, {1'b0, 4'd9}, random_double(), link_cycle);
    wait_link(40);
  endtask

  // Run the cases of rst_core_n or rst_link_n alone
  task automatic reset_flag_trials(int pin);
    int          offsets [4] = '{-2, 0, 1, 3};
    string       pin_name;
    string       case_name;
    real         tf;
    real         tl;
    real         first_write;
    real         second_write;
    real         fall;
    real         rise;
    real         after_rise;
    real         quiet_end;
    real         counted;
    real         word_a;
    real         word_b;
    logic [11:0] address;
    bit          with_word;
    int          between;
    int          tail;
    int          failed;
    int          first_after;
    int          last_before;
    int          gaps [$];
    logic [31:0] values [$];
    tf = fab_period();
    tl = link_period_ns;
    pin_name = (pin == PIN_CORE) ? "rst_core_n" : "rst_link_n";
    failed = 0;
    run_stop();
    wait_idle($sformatf("stop before the %s flag cases", pin_name));
    set_tree(1'b1, 0, 8'hFF);
    for (int link = 0; link < link_count; link++) rx_spacing[link] = 1;
    for (int variant = 0; variant < 16; variant++) begin
      address = (variant < 8) ? REG_FLAGS : REG_PORTFLAGS;
      with_word = (variant % 2 == 0);
      hold_rid9_entries();
      misses_reset();

      // Plan the writes, the pulse and the words
      align_write(7, variant % 4);
      first_write = $realtime + 7.0 * tf;
      fall = safe_moment(first_write + 34.0 * tf);
      between = int'($floor((fall + real'(offsets[(variant / 2) % 4]) * tf - first_write) / tf + 0.5)) - 2;
      second_write = first_write + real'(between + 2) * tf;
      if (pin == PIN_CORE) rise = safe_moment(fall + 30.0 * period_ns);
      else rise = safe_moment(fall + 16.0 * tl);
      case_name = with_word ? "words dropped in the reset" : "no word in the reset";
      trial_name = $sformatf("%s with the %s clear %0.2f ns from the fall, %s", pin_name, register_name(address),
                             second_write - fall, case_name);
      arrivals_start();
      counted = link_edge_until(fall - 1.0);
      rx_at_edge(OCCUPIED_PORT, WORD_OCCUPIED, 4'd9, counted - 4.0 * tl);
      after_rise = link_edge_from(rise + 0.01);
      quiet_end = link_edge_from(rise + 0.01);
      if (pin == PIN_LINK) begin
        region_add(fall, fall + 4.0 * tl, REGION_EITHER);
        region_add(fall + 4.0 * tl, after_rise + tl, REGION_DROPPED);
        quiet_end = after_rise + 2.0 * tl;
      end else begin
        region_add(fall, fall + 6.0 * tl, REGION_EITHER);
        region_add(fall + 6.0 * tl, rise, REGION_DROPPED);
        quiet_end = link_edge_from(core_edge_from(rise) + 2.0 * period_ns + 5.0 * tl);
        region_add(rise, quiet_end - 0.5 * tl, REGION_EITHER);
      end
      if (with_word) begin
        word_a = link_edge_from(fall + ((pin == PIN_LINK) ? 5.0 : 7.0) * tl);
        word_b = link_edge_from(((second_write + 4.0 * tl > word_a + 8.0 * tl) ? second_write + 4.0 * tl : word_a + 8.0 * tl));
        rx_at_edge(4, WORD_IN_RESET, 4'd0, word_a);
        rx_at_edge(4, WORD_IN_RESET, 4'd0, word_b);
        rx_at_edge(2, WORD_IN_RESET, 4'd0, after_rise);
        rx_at_edge(1, WORD_IN_RESET, 4'd0, quiet_end);
      end

      // Pulse the pin while reading on
      pulse_pin = pin;
      pulse_fall_at = fall;
      pulse_rise_at = rise;
      pulse_request = 1'b1;
      tail = int'($ceil((rise + 30.0 * tf - second_write) / tf));
      gaps = '{4, between};
      if (address == REG_FLAGS) values = '{FLAG_RX_OVERRUN | FLAG_RX_OCCUPIED, FLAG_RX_IN_RESET};
      else values = '{32'hFFFF, 32'hFFFF};
      flag_transfers(address, gaps, values, tail, address);
      wait (!pulse_request);

      // Check the plan, then judge
      if (flag_clears.size() != 2 || flag_clears[1].moment < second_write - 0.01 || flag_clears[1].moment > second_write + 0.01) begin
        fail($sformatf("bench: %s, the writes did not take effect at the planned edges", trial_name));
      end
      arrivals_check();
      first_after = first_read_after(rise);
      last_before = first_read_after(second_write - 0.01) - 1;
      if (first_after < 0 || flag_reads[first_after].moment > rise + tf + 0.01) begin
        fail($sformatf("bench: %s, no read at the first clk_fab edge after the rise", trial_name));
      end
      if (!with_word && address == REG_FLAGS && last_before >= 0 && !flag_reads[last_before].data[5]) begin
        miss_raised++;
        fail($sformatf("%s: rx_in_reset was not set before its clear, so the case shows nothing", trial_name));
      end
      derive_events();
      judge_reads(address, (address == REG_FLAGS) ? 32'hFFFF_FF80 : 32'hFFFF_0000);
      if (misses() != 0) failed++;
      note($sformatf("  %s: pin low from %0.2f to %0.2f ns, %s %h in the first cycle after the rise, %s",
                     trial_name, fall - first_write, rise - first_write, register_name(address),
                     (first_after < 0) ? 32'hX : flag_reads[first_after].data, misses_text()));
      wait_link(24);
    end
    for (int link = 0; link < link_count; link++) rx_spacing[link] = 8;
    for (int rid = 0; rid < id_count; rid++) begin
      model_open[rid] = 1'b0;
      model_forget(rid);
    end
    children_reset();
    note($sformatf("  %0d of 16 %s cases failed", failed, pin_name));

    // Let the stored words be released, then clear what the cases left
    wait_core(300);
    reg_write(REG_FLAGS, 32'h7F);
    reg_write(REG_ABORTED, 32'hFFFF);
    reg_write(REG_PORTFLAGS, 32'hFFFF);
    wait_fab(10);
  endtask

  // Run the cases of rst_fab_n alone
  task automatic fab_flag_trials();
    real         tf;
    real         tl;
    real         first_write;
    real         fall;
    real         rise;
    real         first_edge;
    real         flood_first;
    real         flood_last;
    real         finish;
    logic [11:0] address;
    int          delay;
    int          offset;
    int          tail;
    int          failed;
    int          trials;
    int          gaps [$];
    logic [31:0] values [$];
    tf = fab_period();
    tl = link_period_ns;
    failed = 0;
    trials = 0;
    for (int link = 0; link < link_count; link++) rx_spacing[link] = 1;
    for (int pass = 0; pass < 2; pass++) begin
      address = (pass == 0) ? REG_FLAGS : REG_PORTFLAGS;
      for (offset = -6; offset <= 14; offset++) begin
        delay = 1 + (offset + 6) % 3;
        misses_reset();
        align_write(23, (offset + 6) % 4);
        first_write = $realtime + 23.0 * tf;
        fall = safe_moment(first_write + (real'(delay) - 0.6) * tf);
        rise = safe_moment(first_write + real'(delay + 6) * tf + 0.3 * tf);
        flood_first = link_edge_from(first_write - 24.0 * tl);
        flood_last = link_edge_from(rise) + real'(offset) * tl;
        trial_name = $sformatf("rst_fab_n %0d clk_fab cycles after a %s clear, every port flooded up to %0.2f ns after the rise",
                               delay, register_name(address), flood_last - rise);
        arrivals_start();
        for (real moment = flood_first; moment < flood_last + 0.01; moment += tl) begin
          for (int link = 0; link < link_count; link++) rx_at_edge(link, WORD_BURST, 4'd9, moment);
        end
        pulse_pin = PIN_FAB;
        pulse_fall_at = fall;
        pulse_rise_at = rise;
        pulse_request = 1'b1;
        finish = flood_last + 11.0 * tl + visible_ns() + 4.0 * tf;
        if (finish < rise + 16.0 * tf) finish = rise + 16.0 * tf;
        tail = int'($ceil((finish - first_write) / tf));
        gaps = '{20};
        values = '{(address == REG_FLAGS) ? FLAGS_LINK_SIDE : 32'hFFFF};
        flag_transfers(address, gaps, values, tail, address);
        wait (!pulse_request);
        model_stop();
        config_extent = 32'h0808_0808;
        config_depth = 1;
        config_root = 1'b1;
        config_parent = 0;
        config_children = '0;
        for (int rid = 0; rid < id_count; rid++) config_id[rid] = '0;

        // Set aside the reads in reset and check the two in the quiet time
        first_edge = first_write + $ceil((rise - first_write) / tf) * tf;
        foreach (flag_reads[read]) begin
          if (flag_reads[read].moment + tf > fall && flag_reads[read].moment < first_edge + 2.0 * tf - 0.01) begin
            flag_reads[read].judged = 1'b0;
          end
          if (flag_reads[read].moment > first_edge - 0.01 && flag_reads[read].moment < first_edge + 2.0 * tf - 0.01 &&
              flag_reads[read].data !== 32'h0) begin
            miss_quiet++;
            fail($sformatf("%s: transfer %0d cycles after the rise read %h, expected 0 in the quiet time", trial_name,
                           int'((flag_reads[read].moment - first_edge) / tf) + 1, flag_reads[read].data));
          end
        end
        clear_add(rise, '1, rise, rise + fab_reset_kept_ns() - 0.001);
        arrivals_check();
        derive_events();
        judge_reads(address, (address == REG_FLAGS) ? 32'hFFFF_FF80 : 32'hFFFF_0000);
        trials++;
        if (misses() != 0) failed++;
        note($sformatf("  %s: pin low from %0.2f to %0.2f ns after the clear took effect, %s",
                       trial_name, fall - first_write, rise - first_write, misses_text()));
        wait_link(40);
      end
    end
    for (int link = 0; link < link_count; link++) rx_spacing[link] = 8;
    note($sformatf("  %0d of %0d rst_fab_n cases failed", failed, trials));
  endtask
  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  task automatic test_workload();
    logic [31:0] extent;
    longint      sites;
    longint      cycles;
    real         rate;
    watchdog_ns = 150000.0;

    // Phase 1: gather off
    extent = pack_extent(16, 16, 4, 2);
    set_extent(16, 16, 4, 2);
    for (int rid = 0; rid < 4; rid++) set_id(rid, 1'(rid & 1), 0, 1'b0);
    run_start();
    queue_sweep('{0, 1, 2, 3}, extent);
    note($sformatf("phase 1: %0d sites of four IDs over 16x16x4x2, gather off", site_queue.size()));
    first_accept_cycle = -1;
    sites = sites_accepted;
    wait_done("workload phase 1", 40000);
    sites = sites_accepted - sites;
    cycles = last_accept_cycle - first_accept_cycle;
    $display("FIGURE sites %0d", sites);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE cycles %0d", cycles);
    rate = 600.0 * real'(sites) / (real'(lanes) * real'(cycles));
    note($sformatf("site rate %0.2f%% (goal 97%%), %0d reductions", rate, reductions_done));
    check_flags('0, '0, '0, "workload phase 1");

    // Phase 2: gather at depth 3
    run_stop();
    wait_idle("stop after phase 1");
    extent = pack_extent(8, 8, 8, 8);
    set_extent(8, 8, 8, 8);
    set_depth(3);
    set_id(5, 1'b0, 0, 1'b1);
    run_start();
    queue_sweep('{5}, extent);
    note($sformatf("phase 2: %0d sites of one ID over 8^4, gather at depth 3", site_queue.size()));
    first_accept_cycle = -1;
    model_ended[5] = 1'b0;
    fold_watch_rid = 5;
    wait_done("workload phase 2", 40000);
    cycles = last_accept_cycle - first_accept_cycle;
    $display("FIGURE gather_cycles %0d", cycles);
    $display("FIGURE fold_cycles %0d", fold_cycles);
    if (fold_cycles < 0 || fold_cycles > FOLD_LIMIT) begin
      fail($sformatf("fold latency %0d cycles, limit %0d", fold_cycles, FOLD_LIMIT));
    end
    for (int link = 0; link < link_count; link++) begin
      note($sformatf("  port %0d sent %0d halo words", link, halo_words[link]));
    end
    check_flags('0, '0, '0, "workload phase 2");
  endtask

  // Predict the order in which a stalled burst leaves
  // The first words are granted one at a time as they complete, as long as places are free. The rest
  // wait, and each grant takes the first waiting ID above the one granted last, wrapping from 15 to 0.
  function automatic void predict_burst(int ended [$], int places, ref int order [$]);
    bit waiting [IDS];
    int last;
    int rid;
    order.delete();
    last = IDS - 1;
    foreach (ended[index]) begin
      if (index < places) begin
        order.push_back(ended[index]);
        last = ended[index];
      end else begin
        waiting[ended[index]] = 1'b1;
      end
    end
    while (order.size() < ended.size()) begin
      for (int step = 1; step <= id_count; step++) begin
        rid = (last + step) % IDS;
        if (waiting[rid]) break;
      end
      if (!waiting[rid]) break;
      waiting[rid] = 1'b0;
      order.push_back(rid);
      last = rid;
    end
  endfunction

  function automatic string rid_list(int rids [$]);
    string text;
    text = "";
    foreach (rids[index]) text = {text, (index == 0) ? "" : " ", $sformatf("%0d", rids[index])};
    return text;
  endfunction

  // Complete one reduction of each ID with its output held back, then release it
  // A root holds back result_ready. A non-root holds back its parent port, where the partials wait behind
  // the holding register. The interface does not say whether the partial offered on the port leaves the
  // holding register free, so a non-root burst must give the same order with one place and with two.
  task automatic stalled_burst(int rids [$], logic [31:0] extent);
    int          predicted [$];
    int          second [$];
    int          left [$];
    logic [31:0] status;
    int          polls;

    // Start from an empty output path
    if (run_root) result_ready_percent = 0;
    else tx_ready_percent[run_parent] = 0;
    wait_core(2);
    burst_ended.delete();
    burst_recording = 1'b1;
    queue_sweep(rids, extent);
    while (site_queue.size() > 0 || site_valid) @(posedge clk_core);

    // Wait for the last drain, then for its fold
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[2:1] != 0 && polls < 1000);
    if (status[2:1] != 0) fail($sformatf("stalled burst: STATUS still %h", status));
    wait_core(FOLD_LIMIT);
    burst_recording = 1'b0;

    result_capture_rids.delete();
    partial_capture_rids.delete();
    result_capture = 1'b1;
    partial_capture = 1'b1;
    if (run_root) result_ready_percent = 100;
    else tx_ready_percent[run_parent] = 100;
    wait_done("stalled burst");
    result_capture = 1'b0;
    partial_capture = 1'b0;

    // Compare with the round robin
    if (run_root) begin
      predict_burst(burst_ended, RESULT_PLACES, predicted);
      left = result_capture_rids;
    end else begin
      predict_burst(burst_ended, 1, predicted);
      predict_burst(burst_ended, 2, second);
      if (second != predicted) fail($sformatf("bench: burst %s depends on the places", rid_list(rids)));
      left = partial_capture_rids;
    end
    note($sformatf("  completed %s, left %s", rid_list(burst_ended), rid_list(left)));
    if (burst_ended.size() != rids.size()) begin
      fail($sformatf("stalled burst: %0d of %0d reductions completed", burst_ended.size(), rids.size()));
    end else if (predicted.size() != rids.size()) begin
      fail($sformatf("stalled burst %s repeats an ID, so the bench cannot predict it", rid_list(rids)));
    end else if (left != predicted) begin
      fail($sformatf("stalled burst: %s left as %s, round robin gives %s", run_root ? "results" : "partials",
                     rid_list(left), rid_list(predicted)));
    end
  endtask

  task automatic test_ready();
    logic [31:0] extent;
    int          percent [LINKS] = '{50, 20, 70, 35, 90, 10, 60, 45};
    watchdog_ns = 150000.0;
    extent = pack_extent(4, 2, 2, 2);
    set_extent(4, 2, 2, 2);
    set_depth(1);
    set_id(0, 1'b0, 0, 1'b1);
    for (int rid = 1; rid < 6; rid++) set_id(rid, 1'(rid & 1), 0, 1'b0);
    run_start();

    // Random ready on every stream
    note("random result_ready and link_tx_ready");
    result_ready_percent = 40;
    for (int link = 0; link < link_count; link++) tx_ready_percent[link] = percent[link];
    feed_gap_percent = 15;
    for (int pass = 0; pass < 3; pass++) queue_sweep('{0, 1, 2, 3, 4, 5}, extent);
    wait_done("random ready", 60000);
    note($sformatf("  %0d results, halo words per port %0d %0d %0d %0d %0d %0d %0d %0d", results_seen,
                   halo_words[0], halo_words[1], halo_words[2], halo_words[3],
                   halo_words[4], halo_words[5], halo_words[6], halo_words[7]));

    // Ready held high
    note("ready held high");
    result_ready_percent = 100;
    for (int link = 0; link < link_count; link++) tx_ready_percent[link] = 100;
    feed_gap_percent = 0;
    queue_sweep('{0, 1, 2, 3, 4, 5}, extent);
    wait_done("ready held high");

    // Fill the output side with ready low, then release it
    note("ready released after a stall: one word a cycle");
    result_ready_percent = 0;
    for (int link = 0; link < link_count; link++) tx_ready_percent[link] = 0;
    queue_sweep('{0, 1, 2, 3, 4}, extent);
    while (site_queue.size() > 0 || site_valid) @(posedge clk_core);
    wait_core(400);
    result_capture_cycles.delete();
    result_capture = 1'b1;
    tx_capture = 1'b1;
    for (int link = 0; link < link_count; link++) tx_capture_count[link] = 0;
    result_ready_percent = 100;
    for (int link = 0; link < link_count; link++) tx_ready_percent[link] = 100;
    wait_done("release after stall");
    result_capture = 1'b0;
    tx_capture = 1'b0;
    if (result_capture_cycles.size() != 5) begin
      fail($sformatf("%0d results after the stall, expected 5", result_capture_cycles.size()));
    end else if (result_capture_cycles[4] - result_capture_cycles[0] != 4) begin
      fail($sformatf("5 waiting results took %0d cycles with result_ready high",
                     result_capture_cycles[4] - result_capture_cycles[0] + 1));
    end
    for (int link = 0; link < link_count; link++) begin
      if (tx_capture_count[link] == 0) begin
        fail($sformatf("port %0d sent nothing after the stall", link));
      end else if (tx_capture_last[link] - tx_capture_first[link] + 1 != tx_capture_count[link]) begin
        fail($sformatf("port %0d sent %0d waiting words over %0d cycles with ready high", link,
                       tx_capture_count[link], tx_capture_last[link] - tx_capture_first[link] + 1));
      end
    end
    check_flags('0, '0, '0, "ready");

    // Restart with all 16 IDs and no gather
    note("stalled bursts: round robin among waiting results");
    run_stop();
    wait_idle("stop before the stalled bursts");
    extent = pack_extent(2, 2, 2, 1);
    set_extent(2, 2, 2, 1);
    for (int rid = 0; rid < id_count; rid++) set_id(rid, 1'(rid & 1), 0, 1'b0);
    run_start();

    // Grant after IDs 1 to 14 with waiting IDs below and above
    stalled_burst('{3, 7, 11, 5, 1, 9}, extent);
    stalled_burst('{13, 14, 15, 1, 0, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12}, extent);
    stalled_burst('{2, 4, 6, 12, 0, 13, 14, 15}, extent);
    check_flags('0, '0, '0, "stalled bursts");
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] extent;
    logic [11:0] unmapped [6] = '{12'h014, 12'h03C, 12'h0C0, 12'h100, 12'h800, 12'hFFC};
    watchdog_ns = 450000.0;

    // Reset values
    note("reset values");
    reg_expect(REG_CTRL, 32'h0, '1, "reset");
    reg_expect(REG_STATUS, 32'h0, '1, "reset");
    reg_expect(REG_EXTENT, 32'h0808_0808, '1, "reset");
    reg_expect(REG_GATHER, 32'h1, '1, "reset");
    reg_expect(REG_TREE, 32'h1, '1, "reset");
    for (int rid = 0; rid < id_count; rid++) reg_expect(REG_IDCFG + 12'(4 * rid), 32'h0, '1, "reset");
    reg_expect(REG_FLAGS, 32'h0, '1, "reset");
    reg_expect(REG_ABORTED, 32'h0, '1, "reset");
    reg_expect(REG_PORTFLAGS, 32'h0, '1, "reset");
    reg_expect(REG_OPEN, 32'h0, '1, "reset");
    reg_expect(REG_INFO, info_value, '1, "reset");

    // IDLE, BUSY and unselected cycles
    note("IDLE, BUSY and unselected cycles");
    ahb_add(1'b1, REG_EXTENT, 32'h0101_0101, 3'd2, 2'd0);
    ahb_add(1'b1, REG_EXTENT, 32'h0202_0202, 3'd2, 2'd1);
    ahb_add(1'b1, REG_EXTENT, 32'h0303_0303, 3'd2, 2'd2, 1'b0);
    ahb_add(1'b0, REG_EXTENT);
    ahb_run();
    ahb_expect(0, 1'b0, "IDLE");
    ahb_expect(1, 1'b0, "BUSY");
    ahb_expect(2, 1'b0, "unselected");
    ahb_expect(3, 1'b0, "read after IDLE, BUSY, unselected");
    ahb_expect_data(3, 32'h0808_0808, '1, "EXTENT after IDLE, BUSY, unselected writes");

    // Back-to-back reads
    note("back-to-back reads");
    ahb_add(1'b0, REG_EXTENT);
    ahb_add(1'b0, REG_GATHER);
    ahb_add(1'b0, REG_TREE);
    ahb_add(1'b0, REG_INFO);
    ahb_add(1'b0, REG_IDCFG + 12'd12);
    ahb_add(1'b0, REG_CTRL, '0, 3'd2, 2'd3);
    ahb_run();
    for (int index = 0; index < 6; index++) ahb_expect(index, 1'b0, $sformatf("back-to-back read %0d", index));
    ahb_expect_data(0, 32'h0808_0808, '1, "EXTENT");
    ahb_expect_data(1, 32'h1, '1, "GATHER");
    ahb_expect_data(2, 32'h1, '1, "TREE");
    ahb_expect_data(3, info_value, '1, "INFO");
    ahb_expect_data(4, 32'h0, '1, "IDCFG3");
    ahb_expect_data(5, 32'h0, '1, "CTRL by SEQ");

    // Transfers straight after a write
    note("transfers straight after a write");
    ahb_add(1'b1, REG_EXTENT, 32'h0203_0405);
    ahb_add(1'b0, REG_EXTENT);
    ahb_add(1'b1, REG_GATHER, 32'h2);
    ahb_add(1'b1, REG_TREE, 32'h0000_0600);
    ahb_add(1'b0, REG_TREE);
    ahb_add(1'b0, REG_GATHER);
    ahb_run();
    ahb_expect(0, 1'b0, "write EXTENT");
    ahb_expect(1, 1'b0, "read EXTENT after write");
    ahb_expect_data(1, 32'h0203_0405, '1, "EXTENT read straight after its write");
    ahb_expect(2, 1'b0, "write GATHER after read");
    ahb_expect(3, 1'b0, "write TREE after write");
    ahb_expect(4, 1'b0, "read TREE after write");
    ahb_expect_data(4, 32'h0000_0600, '1, "TREE read straight after its write");
    ahb_expect(5, 1'b0, "read after read");
    ahb_expect_data(5, 32'h2, '1, "GATHER");
    config_extent = 32'h0203_0405;
    config_depth = 2;
    config_root = 1'b0;
    config_parent = 0;
    config_children = 8'h06;
    reg_write(REG_TREE, 32'h0000_0610, 1'b1);
    reg_expect(REG_TREE, 32'h0000_0600, '1, "TREE after a refused write");
    set_tree(1'b1, 0, 8'h00);

    // Sizes, alignment and addresses
    note("sizes, alignment, unmapped and read-only addresses");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_add(1'b1, REG_EXTENT, 32'h0101_0101, 3'(size));
      ahb_run();
      ahb_expect(0, 1'b1, $sformatf("write with size %0d", size));
      ahb_add(1'b0, REG_EXTENT, '0, 3'(size));
      ahb_run();
      ahb_expect(0, 1'b1, $sformatf("read with size %0d", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_add(1'b1, REG_EXTENT + 12'(offset), 32'h0101_0101);
      ahb_run();
      ahb_expect(0, 1'b1, $sformatf("unaligned write at %h", REG_EXTENT + 12'(offset)));
      ahb_add(1'b0, REG_EXTENT + 12'(offset));
      ahb_run();
      ahb_expect(0, 1'b1, $sformatf("unaligned read at %h", REG_EXTENT + 12'(offset)));
    end
    foreach (unmapped[index]) begin
      ahb_add(1'b1, unmapped[index], 32'hFFFF_FFFF);
      ahb_run();
      ahb_expect(0, 1'b1, $sformatf("write to unmapped %h", unmapped[index]));
      ahb_add(1'b0, unmapped[index]);
      ahb_run();
      ahb_expect(0, 1'b1, $sformatf("read of unmapped %h", unmapped[index]));
    end
    reg_write(REG_STATUS, 32'h1F, 1'b1);
    reg_write(REG_OPEN, 32'hFFFF, 1'b1);
    reg_write(REG_INFO, 32'h0, 1'b1);
    reg_expect(REG_EXTENT, 32'h0203_0405, '1, "EXTENT after refused writes");
    reg_expect(REG_INFO, info_value, '1, "INFO after a refused write");
    reg_expect(REG_OPEN, 32'h0, '1, "OPEN after a refused write");

    // Field values
    note("illegal field values");
    reg_write(REG_EXTENT, 32'h0203_0400, 1'b1);
    reg_write(REG_EXTENT, 32'h0003_0405, 1'b1);
    reg_write(REG_EXTENT, 32'h0200_0405, 1'b1);
    reg_write(REG_EXTENT, 32'h0203_0005, 1'b1);
    reg_write(REG_GATHER, 32'h0, 1'b1);
    reg_write(REG_IDCFG + 12'd4, 32'h6, 1'b1);
    reg_write(REG_IDCFG + 12'd20, 32'hB);
    reg_write(REG_IDCFG + 12'd36, 32'h8, 1'b1);
    reg_write(REG_IDCFG + 12'd20, 32'h8);
    reg_write(REG_IDCFG + 12'd20, 32'h0);
    reg_write(REG_IDCFG + 12'd36, 32'h9);
    reg_expect(REG_IDCFG + 12'd36, 32'h9, '1, "IDCFG9");
    reg_write(REG_IDCFG + 12'd36, 32'h0);
    reg_write(REG_TREE, 32'h0000_0421, 1'b0);
    reg_expect(REG_TREE, 32'h0000_0421, '1, "TREE of a root with its parent field in the mask");
    set_tree(1'b1, 0, 8'h00);
    reg_expect(REG_EXTENT, 32'h0203_0405, '1, "EXTENT after illegal fields");
    reg_expect(REG_GATHER, 32'h2, '1, "GATHER after illegal fields");
    reg_expect(REG_IDCFG + 12'd4, 32'h0, '1, "IDCFG1 after illegal fields");

    // Configuration write against the first site
    note("set run, then a configuration write straight after, with a site waiting");
    extent = pack_extent(4, 4, 2, 2);
    set_extent(4, 4, 2, 2);
    set_depth(1);
    set_id(0, 1'b0, 0, 1'b0);
    set_id(1, 1'b0, 1, 1'b0);
    queue_sweep('{0}, extent);
    queue_sweep('{0}, extent);
    wait_core(4);
    ahb_add(1'b1, REG_CTRL, 32'h1);
    ahb_steps[0].starts_run = 1'b1;
    ahb_add(1'b1, REG_EXTENT, pack_extent(2, 2, 2, 2));
    ahb_add(1'b0, REG_CTRL);
    ahb_run();
    ahb_expect(0, 1'b0, "set run with a site waiting");
    ahb_expect(1, 1'b1, "EXTENT write straight after setting run");
    ahb_expect(2, 1'b0, "read straight after a refused write");
    ahb_expect_data(2, 32'h1, '1, "CTRL");
    wait_done("two reductions at the old volume");
    reg_expect(REG_EXTENT, extent, '1, "EXTENT after a refused write while running");

    // Writes while running
    note("writes while running");
    reg_write(REG_EXTENT, pack_extent(2, 2, 2, 2), 1'b1);
    reg_write(REG_GATHER, 32'h3, 1'b1);
    reg_write(REG_TREE, 32'h0000_0300, 1'b1);
    reg_write(REG_IDCFG + 12'd12, 32'h1, 1'b1);
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_EXTENT, extent, '1, "EXTENT while running");
    reg_expect(REG_GATHER, 32'h1, '1, "GATHER while running");
    reg_expect(REG_TREE, 32'h1, '1, "TREE while running");
    reg_expect(REG_IDCFG + 12'd12, 32'h0, '1, "IDCFG3 while running");
    reg_expect(REG_STATUS, 32'h1, 32'h1, "STATUS.run_seen while running");
    reg_expect(REG_OPEN, 32'hFFFF, '1, "OPEN while running");

    // Flags and W1C
    note("flags and write-one-to-clear");
    site_queue.push_back(random_site(1, pack_coord(1, 0, 0, 0)));
    rx_push(3, {1'b0, 4'd4}, 64'h3FF0_0000_0000_0000, link_cycle);
    wait_core(300);
    reg_expect(REG_FLAGS, FLAG_PARITY_ERROR | FLAG_RX_UNEXPECTED, '1, "FLAGS after two events");
    reg_write(REG_FLAGS, FLAG_PARITY_ERROR);
    reg_expect(REG_FLAGS, FLAG_RX_UNEXPECTED, '1, "FLAGS after clearing parity_error");
    reg_write(REG_FLAGS, 32'h0);
    reg_expect(REG_FLAGS, FLAG_RX_UNEXPECTED, '1, "FLAGS after writing zero");
    reg_write(REG_FLAGS, FLAG_RX_UNEXPECTED);
    reg_expect(REG_FLAGS, 32'h0, '1, "FLAGS after clearing rx_unexpected");
    reg_write(REG_ABORTED, 32'hFFFF);
    reg_write(REG_PORTFLAGS, 32'hFFFF);
    wait_fab(10);
    reg_expect(REG_ABORTED, 32'h0, '1, "ABORTED");
    reg_expect(REG_PORTFLAGS, 32'h0, '1, "PORTFLAGS");

    // Clear run, then a configuration write straight after
    note("clear run, then a configuration write straight after");
    ahb_add(1'b1, REG_CTRL, 32'h0);
    ahb_steps[0].stops_run = 1'b1;
    ahb_add(1'b1, REG_EXTENT, pack_extent(3, 3, 3, 3));
    ahb_add(1'b0, REG_EXTENT);
    ahb_run();
    ahb_expect(0, 1'b0, "clear run");
    ahb_expect(1, 1'b0, "EXTENT write straight after clearing run");
    ahb_expect(2, 1'b0, "EXTENT read straight after its write");
    ahb_expect_data(2, pack_extent(3, 3, 3, 3), '1, "EXTENT");
    config_extent = pack_extent(3, 3, 3, 3);
    wait_idle("stop");
    reg_expect(REG_OPEN, 32'h0, '1, "OPEN after a stop");
    reg_expect(REG_STATUS, 32'h0, '1, "STATUS after a stop");

    // Set run, then a read and a write of CTRL
    ahb_add(1'b1, REG_CTRL, 32'h1);
    ahb_steps[0].starts_run = 1'b1;
    ahb_add(1'b0, REG_CTRL);
    ahb_add(1'b1, REG_GATHER, 32'h2);
    ahb_add(1'b0, REG_GATHER);
    ahb_run();
    ahb_expect(0, 1'b0, "set run");
    ahb_expect(1, 1'b0, "CTRL read straight after setting run");
    ahb_expect_data(1, 32'h1, '1, "CTRL");
    ahb_expect(2, 1'b1, "GATHER write after a read while running");
    ahb_expect(3, 1'b0, "GATHER read straight after a refused write");
    ahb_expect_data(3, 32'h1, '1, "GATHER after a refused write");
    run_stop();
    wait_idle("final stop");
    check_flags('0, '0, '0, "ahb");

    // Two clears of one flag at every spacing
    flag_sweep();
  endtask

  task automatic test_tree();
    logic [31:0] extent;
    int          rounds [4] = '{2, 4, 8, 8};
    int          rids [$];
    longint      start;
    rx_word_t    late_partial;
    watchdog_ns = 150000.0;
    extent = pack_extent(2, 2, 2, 2);
    set_extent(2, 2, 2, 2);
    set_tree(1'b1, 0, 8'hFF);
    for (int rid = 0; rid < 8; rid++) set_id(rid, 1'(rid & 1), 0, 1'b0);
    run_start();
    feed_gap_percent = 10;
    foreach (rounds[round]) begin
      rids.delete();
      for (int rid = 0; rid < rounds[round]; rid++) rids.push_back(rid);
      note($sformatf("root with eight children, %0d IDs ending together%s", rounds[round],
                     round == 3 ? ", children after the lanes" : ""));
      // Align the children on every port, one word every 8 cycles
      start = link_cycle + ((round == 3) ? 300 : 16 * rounds[round]);
      foreach (rids[index]) children_send(rids[index], start + 8 * index);
      queue_sweep(rids, extent);
      wait_done($sformatf("tree round %0d", round));
    end

    // Store a child partial in every entry before any site
    // Every stored word is expected, so combine_busy must stay clear while they wait.
    note("a child partial stored for every ID on every port, then sixteen reductions");
    run_stop();
    wait_idle("stop before the all-entries round");
    for (int rid = 8; rid < 16; rid++) set_id(rid, 1'(rid & 1), 0, 1'b0);
    run_start();
    rids.delete();
    for (int rid = 0; rid < 16; rid++) rids.push_back(rid);
    start = link_cycle + 2;
    foreach (rids[index]) children_send(rids[index], start + 8 * index);
    wait_link(8 * 16 + 40);
    reg_expect(REG_STATUS, 32'h1, '1, "child partials in all 128 entries before any site,");
    queue_sweep(rids, extent);
    wait_done("tree round with every entry stored first");

    // Add tiny child partials to zero lane sums
    // The lane adders never see such small values, so only the combine's adder is exercised here.
    // The expected sums need real arithmetic without flush to zero, which is checked first.
    note("eight IDs with all-zero lanes and child partials at and below 2^-1022");
    if ($realtobits($bitstoreal(64'h0008_0000_0000_0000) + $bitstoreal(64'h0008_0000_0000_0000)) !=
        64'h0010_0000_0000_0000 ||
        $realtobits($bitstoreal(64'h0010_0000_0000_0001) - $bitstoreal(64'h0010_0000_0000_0000)) != 64'h1) begin
      fail("bench real arithmetic does not keep FP64 subnormals");
    end
    rids.delete();
    for (int rid = 0; rid < 8; rid++) rids.push_back(rid);
    start = link_cycle + 64;
    foreach (rids[index]) children_send(rids[index], start + 8 * index, 1'b1);
    queue_sweep(rids, extent, 0, -1, 1'b1);
    wait_done("tree round with tiny child partials");
    note($sformatf("child adds: %0d subnormal sums, %0d normal sums of two subnormals",
                   subnormal_sums, normal_from_subnormal_sums));
    if (subnormal_sums == 0 || normal_from_subnormal_sums == 0) begin
      fail("the tiny child partials did not give both subnormal sums and normal sums of subnormals");
    end
    check_flags('0, '0, '0, "tree");

    // Cancel the first two child partials of zero lane sums
    // The depth grows with the ID from 2^1 to 2^46 units, so that the combine's adder normalises sums
    // whose leading one lies in every byte of its frame below the top.
    note("sixteen IDs with all-zero lanes whose first two child partials cancel to 2^(3r+1) units or more");
    rids.delete();
    for (int rid = 0; rid < 16; rid++) rids.push_back(rid);
    start = link_cycle + 64;
    foreach (rids[index]) children_send(rids[index], start + 8 * index, 1'b0, 3 * rids[index] + 1);
    queue_sweep(rids, extent, 0, -1, 1'b1);
    wait_done("tree round with cancelling child partials");
    check_flags('0, '0, '0, "tree, cancelling child partials");

    // Send a broadcast on link 7 while rid 2 waits for the partial of that child
    // The word does not fit the link's role, so it must be released with rx_unexpected. Link 7's partial
    // is sent 300 clk_link cycles later, after the release, and must be the one added.
    note("rid 2 waiting for the partial of link 7 gets a broadcast on that link first, twice");
    for (int round = 0; round < 2; round++) begin
      start = link_cycle + 100;
      children_send(2, start);
      if (rx_queue[7].size() != 1) begin
        fail($sformatf("bench: %0d words queued on link 7, expected rid 2's partial alone", rx_queue[7].size()));
      end else begin
        late_partial = rx_queue[7].pop_back();
        rx_push(7, {1'b1, 4'd2}, random_double(), start + 150);
        late_partial.earliest = start + 450;
        rx_queue[7].push_back(late_partial);
      end
      queue_sweep('{2}, extent);
      wait_done($sformatf("rid 2 with a broadcast on a child link, round %0d", round));
    end
    check_flags(FLAG_RX_UNEXPECTED, '0, '0, "tree, broadcast on a child link");

    for (int link = 0; link < link_count; link++) begin
      if (broadcasts_seen[link] != 64) begin
        fail($sformatf("port %0d carried %0d broadcasts, expected 64", link, broadcasts_seen[link]));
      end
    end

    // Child partials sampled 20 ns before and 20 ns after the write that sets run
    // The first is sampled while every ID is closed, so it must be discarded with rx_unexpected, also when it is
    // stored after run has risen. The second must be kept. Link 1's own partial follows after the release and
    // must be the one added. A write of run = 1 refused while the first word is held is repeated.
    note("child partials sampled 20 ns before and 20 ns after the write that sets run, at four phases");
    run_stop();
    wait_idle("stop before the partials around the write of run");
    clear_ids();
    extent = pack_extent(2, 1, 1, 1);
    set_extent(2, 1, 1, 1);
    set_tree(1'b1, 0, 8'h06);
    set_id(5, 1'b0, 0, 1'b0);
    children_reset();
    for (int phase = 0; phase < 4; phase++) begin
      string       what;
      logic [63:0] values [3];
      real         write_edge;
      real         early;
      real         late;
      int          tries;
      what = $sformatf("child partials around the write of run, phase %0d", phase);
      foreach (values[index]) begin
        do values[index] = random_double();
        while (values[index][63:56] == WORD_FLOOD);
      end
      child_expect[5][1].push_back(values[1]);
      child_expect[5][2].push_back(values[2]);

      // Send the early word, then set run
      align_write(12, phase);
      write_edge = $realtime + 12.0 * fab_period();
      early = link_edge_until(write_edge - 20.0);
      trial_name = what;
      arrivals_start();
      rx_word_at(1, {1'b0, 4'd5}, values[0], early);
      for (int step = 0; step < 9; step++) ahb_add(1'b0, REG_OPEN);
      ahb_add(1'b1, REG_CTRL, 32'h1);
      ahb_steps[9].starts_run = 1'b1;
      ahb_run();
      tries = 1;
      while (ahb_got_error[9] && tries < 20) begin
        wait_idle({what, ", after a refused write of run"});
        for (int step = 0; step < 9; step++) ahb_add(1'b0, REG_OPEN);
        ahb_add(1'b1, REG_CTRL, 32'h1);
        ahb_steps[9].starts_run = 1'b1;
        ahb_run();
        tries++;
      end
      if (ahb_got_error[9]) fail($sformatf("%s: run could not be set", what));
      write_edge = ahb_got_effect[9];

      // Send the late word and the sites, then link 1's partial well after the release of the early word
      late = link_edge_from(write_edge + 20.0);
      rx_word_at(2, {1'b0, 4'd5}, values[2], late);
      #(late + link_period_ns - $realtime);
      arrival_watch = 1'b0;
      arrivals_check();
      queue_sweep('{5}, extent);
      rx_push(1, {1'b0, 4'd5}, values[1], link_cycle + 150);
      wait_done({what, ", reduction"});
      note($sformatf("  %s: words sampled %0.2f ns before and %0.2f ns after the write of run, run set by write %0d",
                     what, write_edge - early, late - write_edge, tries));
      check_flags(FLAG_RX_UNEXPECTED, '0, '0, what);
      run_stop();
      wait_idle({what, ", stop after the case"});
    end
  endtask

  // Follow combine_busy for one word that no open ID expects, from its send to its release
  // STATUS is read before FLAGS in each pair, so combine_busy set with rx_unexpected still clear shows the
  // word held and counted. The scrubber can release a word before the first pair, so such a word is sent
  // again after a random wait. The first 24 clk_link cycles after the send are left for the store.
  int          unexpected_held = 0;
  int          unexpected_retries = 0;
  bit          unexpected_request = 1'b0;
  int          unexpected_link;
  logic [4:0]  unexpected_tag;

  task automatic unexpected_word(int link, logic [4:0] tag);
    unexpected_link = link;
    unexpected_tag = tag;
    unexpected_request = 1'b1;
    wait (!unexpected_request);
  endtask

  // Serve unexpected_word from one process
  initial forever begin
    logic [31:0] status;
    logic [31:0] flags;
    longint      sent;
    longint      asked;
    bit          held;
    bit          released;
    bit          wrong;
    int          tries;
    int          polls;
    string       what;
    wait (unexpected_request);
    what = $sformatf("unexpected %0s for rid %0d on port %0d", unexpected_tag[4] ? "broadcast" : "partial",
                     unexpected_tag[3:0], unexpected_link);
    held = 1'b0;
    wrong = 1'b0;
    released = 1'b1;
    tries = 0;
    while (!held && !wrong && released && tries < 6) begin
      if (tries > 0) begin
        unexpected_retries++;
        wait_link($urandom_range(80));
      end
      tries++;
      sent = link_cycle + 1;
      rx_push(unexpected_link, unexpected_tag, random_double(), sent);

      // Poll until the release
      released = 1'b0;
      for (polls = 0; polls < 120 && !released; polls++) begin
        asked = link_cycle;
        ahb_add(1'b0, REG_STATUS);
        ahb_add(1'b0, REG_FLAGS);
        ahb_run();
        status = ahb_got_data[0];
        flags = ahb_got_data[1];
        if (flags & FLAG_RX_UNEXPECTED) begin
          released = 1'b1;
        end else if (status[3]) begin
          held = 1'b1;
        end else if (asked - sent >= 24 && !wrong) begin
          fail($sformatf("%s: STATUS %h with the word stored and not yet released", what, status));
          wrong = 1'b1;
        end
      end
      if (!released) begin
        fail($sformatf("%s: not released", what));
      end else begin

        // Wait for combine_busy to fall, then clear the flag for the next word
        polls = 0;
        do begin
          reg_read(REG_STATUS, status);
          polls++;
        end while (status[3] && polls < 100);
        if (status[3]) fail($sformatf("%s: STATUS %h long after the release", what, status));
        reg_expect(REG_FLAGS, FLAG_RX_UNEXPECTED, '1, {what, ","});
        reg_write(REG_FLAGS, FLAG_RX_UNEXPECTED);
      end
    end
    if (held) begin
      unexpected_held++;
    end else if (!wrong && released) begin
      fail($sformatf("%s: released before combine_busy was read in %0d tries", what, tries));
    end
    unexpected_request = 1'b0;
  end

  // Send partials on the links of one mask and broadcasts on those of the other, for every rid
  task automatic unexpected_sweep(logic [7:0] partial_links, logic [7:0] broadcast_links);
    if ((partial_links & run_children) != 0 || (!run_root && broadcast_links[run_parent])) begin
      fail("bench: an unexpected-word sweep includes words that the tree expects");
    end
    for (int rid = 0; rid < id_count; rid++) begin
      for (int link = 0; link < link_count; link++) begin
        if (partial_links[link]) unexpected_word(link, {1'b0, 4'(rid)});
        if (broadcast_links[link]) unexpected_word(link, {1'b1, 4'(rid)});
      end
    end
  endtask

  task automatic test_nonroot();
    logic [31:0] extent;
    longint      latency;
    watchdog_ns = 150000.0;
    extent = pack_extent(4, 2, 2, 2);
    set_extent(4, 2, 2, 2);
    set_tree(1'b0, 6, 8'h09);
    set_id(1, 1'b0, 0, 1'b0);
    set_id(4, 1'b1, 0, 1'b0);
    run_start();

    // Children early, fold latency measured
    note("non-root, parent on port 6, children on ports 0 and 3, children early");
    children_send(1, link_cycle);
    children_send(4, link_cycle + 8);

    // Read STATUS with the child partials stored and no site yet
    // Expected words leave combine_busy clear, so only run_seen may read 1.
    wait_link(60);
    reg_expect(REG_STATUS, 32'h1, '1, "child partials waiting before any site,");
    model_ended[4] = 1'b0;
    fold_watch_rid = 4;
    queue_sweep('{1, 4}, extent);
    wait_done("non-root, children early");
    latency = fold_cycles;

    // Children after the lanes
    note("children after the lanes");
    children_send(1, link_cycle + 200);
    children_send(4, link_cycle + 208);
    queue_sweep('{1, 4}, extent);
    wait_done("non-root, children late");

    // Reuse with a slow parent
    note("ID reuse with a slow parent");
    parent_delay = 150;
    for (int round = 0; round < 2; round++) begin
      children_send(1, link_cycle);
      children_send(4, link_cycle + 8);
    end
    queue_sweep('{1, 4}, extent);
    queue_sweep('{4, 1}, extent);
    wait_done("non-root, reuse");
    parent_delay = 40;

    $display("FIGURE fold_cycles %0d", latency);
    if (latency < 0 || latency > FOLD_LIMIT) begin
      fail($sformatf("fold latency to the parent send %0d cycles, limit %0d", latency, FOLD_LIMIT));
    end
    if (broadcasts_seen[0] != 8 || broadcasts_seen[3] != 8) begin
      fail($sformatf("children got %0d and %0d broadcasts, expected 8", broadcasts_seen[0], broadcasts_seen[3]));
    end
    check_flags('0, '0, '0, "nonroot");

    // Send every word that no open ID expects, on every entry
    // With parent 6 and children 0 and 3, only broadcasts on link 6 and partials on links 0 and 3 are
    // expected. Those are sent afterwards with parent 0 and no children.
    note("unexpected words for open IDs: every rid, every link, each flag that the tree does not expect");
    for (int setting = 0; setting < 2; setting++) begin
      if (setting == 1) begin
        run_stop();
        wait_idle("stop before the second tree setting");
        set_tree(1'b0, 0, 8'h00);
        run_start();
      end
      unexpected_sweep(setting == 0 ? 8'hF6 : 8'h09, setting == 0 ? 8'hBF : 8'h40);
      check_flags('0, '0, '0, $sformatf("nonroot, unexpected words with parent %0d", run_parent));
    end
    note($sformatf("%0d unexpected words held with combine_busy set, %0d sent again after an early release",
                   unexpected_held, unexpected_retries));

    // Hold back the parent port while reductions complete
    // The kinds are the opposite of those in the ready run's bursts, so that every ID is run with both.
    note("stalled bursts on the parent port: round robin of the holding register");
    run_stop();
    wait_idle("stop before the holding register bursts");
    extent = pack_extent(2, 2, 2, 1);
    set_extent(2, 2, 2, 1);
    for (int rid = 0; rid < id_count; rid++) set_id(rid, 1'(~rid & 1), 0, 1'b0);
    run_start();
    stalled_burst('{3, 5, 11, 7, 1, 9}, extent);
    stalled_burst('{14, 15, 12, 13}, extent);
    stalled_burst('{8, 10, 2, 15, 0, 6, 4}, extent);

    // Reduce each ID twice in a row, each time with a new broadcast
    note("every ID twice in a row, each reduction with a new broadcast");
    for (int rid = 0; rid < id_count; rid++) begin
      queue_sweep('{rid}, extent);
      queue_sweep('{rid}, extent);
    end
    wait_done("non-root, every ID twice in a row");
    check_flags('0, '0, '0, "nonroot, holding register");

    // Measure the fold latency to the parent send with the child partials stored well before
    // The time runs from the clk_core edge that transfers the last site to the clk_link edge that transfers the
    // partial, rounded up to whole clk_core cycles. Four, no and seven children are stored, parent on port 6.
    note("fold latency to the parent send over 4x1x1x1 with four, no and seven child partials stored");
    run_stop();
    wait_idle("stop before the fold latency cases");
    clear_ids();
    extent = pack_extent(4, 1, 1, 1);
    set_extent(4, 1, 1, 1);
    set_id(2, 1'b0, 0, 1'b0);
    for (int variant = 0; variant < 3; variant++) begin
      logic [7:0] children;
      string      name;
      int         cycles;
      case (variant)
        0: begin children = 8'h0F; name = "fold_parent_cycles"; end
        1: begin children = 8'h00; name = "fold_parent_cycles_none"; end
        default: begin children = 8'hBF; name = "fold_parent_cycles_seven"; end
      endcase
      run_stop();
      wait_idle("stop before a fold latency case");
      set_tree(1'b0, 6, children);
      children_reset();
      run_start();
      children_send(2, link_cycle);
      wait_link(120);
      model_ended[2] = 1'b0;
      fold_parent_ns = -1.0;
      fold_parent_rid = 2;
      queue_sweep('{2}, extent);
      wait_done($sformatf("fold latency with %0d children", $countones(children)));
      cycles = (fold_parent_ns < 0.0) ? -1 : int'($ceil(fold_parent_ns / period_ns - 1.0e-6));
      note($sformatf("  %0d children: %0.2f ns from the last site to the partial on port 6, %0d clk_core cycles",
                     $countones(children), fold_parent_ns, cycles));
      $display("FIGURE %s %0d", name, cycles);
    end
    check_flags('0, '0, '0, "nonroot, fold latency");
  endtask

  task automatic test_gather();
    logic [31:0] extent;
    int          percent [LINKS] = '{100, 40, 100, 70, 25, 100, 55, 90};
    watchdog_ns = 150000.0;
    for (int link = 0; link < link_count; link++) tx_ready_percent[link] = percent[link];

    // Depth 1, two IDs, one gathered
    note("depth 1, IDs 2 and 5 interleaved, only 2 gathered");
    extent = pack_extent(4, 3, 2, 5);
    set_extent(4, 3, 2, 5);
    set_depth(1);
    set_id(2, 1'b0, 0, 1'b1);
    set_id(5, 1'b1, 0, 1'b0);
    run_start();
    queue_sweep('{2, 5}, extent);
    wait_done("gather depth 1", 40000);
    check_flags('0, '0, '0, "gather depth 1");

    // Depth 2
    note("depth 2, ID 7 gathered, ID 3 not");
    run_stop();
    wait_idle("stop after depth 1");
    extent = pack_extent(5, 4, 3, 2);
    set_extent(5, 4, 3, 2);
    set_depth(2);
    set_id(2, 1'b0, 0, 1'b0);
    set_id(7, 1'b0, 0, 1'b1);
    set_id(3, 1'b1, 0, 1'b0);
    run_start();
    queue_sweep('{3, 7}, extent);
    wait_done("gather depth 2", 40000);

    // Depth 3, short extents on both faces
    note("depth 3, ID 7 gathered");
    run_stop();
    wait_idle("stop after depth 2");
    extent = pack_extent(6, 4, 3, 2);
    set_extent(6, 4, 3, 2);
    set_depth(3);
    run_start();
    queue_sweep('{7}, extent);
    wait_done("gather depth 3", 60000);
    for (int link = 0; link < link_count; link++) begin
      note($sformatf("  port %0d sent %0d halo words", link, halo_words[link]));
    end
    check_flags('0, '0, '0, "gather");
  endtask

  task automatic test_parity();
    logic [31:0] extent;
    int          volume;
    int          rids [$];
    watchdog_ns = 100000.0;
    set_id(6, 1'b0, 1, 1'b0);
    set_id(9, 1'b1, 2, 1'b0);

    // Even sites to ID 6, odd sites to ID 9
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 0) begin
        extent = pack_extent(4, 4, 2, 2);
        set_extent(4, 4, 2, 2);
      end else begin
        extent = pack_extent(3, 3, 1, 1);
        set_extent(3, 3, 1, 1);
      end
      note($sformatf("ID 6 over the even sites and ID 9 over the odd sites, volume %0d", lattice_volume(extent)));
      run_start();
      volume = lattice_volume(extent);
      for (int round = 0; round < 2; round++) begin
        for (int index = 0; index < volume; index++) begin
          logic [31:0] coord;
          coord = lattice_coord(index, extent);
          site_queue.push_back(random_site(coord_parity(coord) == 0 ? 6 : 9, coord));
        end
      end
      wait_done($sformatf("parity pass %0d", pass));
      check_flags('0, '0, '0, "parity");
      run_stop();
      wait_idle("stop after a parity pass");
    end

    // One odd site in the even ID is counted and flagged
    note("an odd site in the even ID");
    extent = pack_extent(4, 4, 2, 2);
    set_extent(4, 4, 2, 2);
    run_start();
    for (int index = 0; index < 64; index++) begin
      logic [31:0] coord;
      coord = lattice_coord(index, extent);
      if (coord_parity(coord) == 0 && index != 0) site_queue.push_back(random_site(6, coord));
      if (index == 33) site_queue.push_back(random_site(6, pack_coord(1, 0, 0, 0)));
    end
    wait_done("parity error");
    check_flags(FLAG_PARITY_ERROR, '0, '0, "parity error");

    // Reduce every ID six times over nine sites
    // A reduction of nine sites ends with its next slot at 3, while n starts again from 0, so each following
    // reduction must begin at slot 0 once more.
    note("every ID six times in a row over 3x3x1x1, reductions of odd length");
    run_stop();
    wait_idle("stop before the odd-length reductions");
    extent = pack_extent(3, 3, 1, 1);
    set_extent(3, 3, 1, 1);
    rids.delete();
    for (int rid = 0; rid < id_count; rid++) begin
      set_id(rid, 1'b0, 0, 1'b0);
      rids.push_back(rid);
    end
    run_start();
    for (int round = 0; round < 6; round++) queue_sweep(rids, extent);
    wait_done("odd-length reductions");
    check_flags('0, '0, '0, "parity, odd-length reductions");
  endtask

  // Give a site whose product sum is a times b, with every other word zero
  function automatic site_t product_site(int rid, logic [31:0] a, logic [31:0] b);
    site_t site;
    site = '0;
    site.a[31:0] = a;
    site.b[31:0] = b;
    site.rid = 4'(rid);
    return site;
  endfunction

  localparam logic [63:0] OLD_PARTIAL = 64'h4000_0000_0000_0000;
  localparam logic [63:0] NEW_PARTIAL = 64'h4018_0000_0000_0000;

  // Send the site of 2.0 with port 0 held, and check the partial that waits there
  task automatic hold_old_partial(string what);
    run_start();
    tx_ready_percent[0] = 0;
    parent_hold = 1'b1;
    pending_word_port = 0;
    pending_word_seen = 1'b0;
    partial_capture_rids.delete();
    partial_capture_values.delete();
    partial_capture = 1'b1;
    site_queue.push_back(product_site(0, 32'h3F80_0000, 32'h4000_0000));
    for (int cycle = 0; cycle < 2000 && !pending_word_seen; cycle++) @(posedge clk_link);
    if (parent_expect[0].size() != 1 || parent_expect[0][0] !== OLD_PARTIAL) begin
      fail($sformatf("bench: %s, the model expects %0d partials, the first not 2.0", what, parent_expect[0].size()));
    end
    wait_link(20);
    old_partial_check(what, "before the reset");
  endtask

  function automatic void old_partial_check(string what, string when);
    if (!link_tx_valid[0] || link_tx_data[63:0] !== OLD_PARTIAL || link_tx_class[5:0] !== {KIND_PARTIAL, 4'd0}) begin
      fail($sformatf("%s: port 0 offers valid %b class %h data %h %s, expected the partial 2.0 of rid 0",
                     what, link_tx_valid[0], link_tx_class[5:0], link_tx_data[63:0], when));
    end
  endfunction

  // Pulse rst_core_n across the clk_core edge at a given moment, and forget what the reset loses
  // The partial in the output register is still sent, so the model keeps expecting it.
  task automatic core_pulse_under_partial(real edge_moment, string what);
    pulse_pin = PIN_CORE;
    pulse_fall_at = edge_moment - 0.24 * period_ns;
    pulse_rise_at = safe_moment(edge_moment + 0.24 * period_ns);
    pulse_request = 1'b1;
    wait (!pulse_request);
    if (core_pulse_edges != 1) fail($sformatf("bench: %s, the pin was low over %0d clk_core edges", what, core_pulse_edges));
    for (int rid = 0; rid < id_count; rid++) begin
      model_open[rid] = 1'b0;
      model_forget(rid);
    end
    parent_expect[0].push_back(OLD_PARTIAL);
  endtask

  // Release port 0 and check that the held partial leaves once, then wait for combine_busy to fall
  task automatic release_old_partial(string what);
    tx_ready_percent[0] = 100;
    wait_link(300);
    if (partial_capture_values.size() != 1 || partial_capture_values[0] !== OLD_PARTIAL) begin
      fail($sformatf("%s: %0d partials sent once ready rose, expected exactly one, 2.0", what, partial_capture_values.size()));
    end
    wait_idle({what, ", combine_busy after the partial left"}, 1000);
  endtask

  task automatic old_partial_done(string what);
    partial_capture = 1'b0;
    pending_word_port = -1;
    parent_held.delete();
    parent_hold = 1'b0;
    halo_flush(1'b0);
    run_stop();
    wait_idle({what, ", stop after the case"});
    check_flags('0, '0, '0, what);
  endtask

  // Hold a non-root's partial on its parent port through a core reset across one clk_core edge
  // The word must leave once and unchanged after the reset, with combine_busy set until it has, and a write of
  // run = 1 before that must get ERROR. Should the write be taken, the next run's site is sent before the word
  // leaves, as software trusting the OKAY would do, and the parent answers the last partial it has received, so
  // that a lost partial or a wrong result shows at the pins.
  task automatic partial_through_core_reset(int phase);
    logic [31:0] status;
    logic [63:0] answer;
    longint      start;
    int          reads;
    int          misses;
    bit          cleared;
    bit          taken;
    string       what;
    string       trail;
    what = $sformatf("partial held through a one-edge core reset, phase %0d", phase);
    note(what);
    hold_old_partial(what);
    align_core(phase);
    core_pulse_under_partial($realtime + 4.0 * period_ns, what);

    // Read STATUS from 20 cycles after the rise, across a clear of run and well past the settle time
    wait_core(20);
    start = core_cycle;
    reads = 0;
    misses = 0;
    cleared = 1'b0;
    trail = "";
    while (core_cycle - start < 600) begin
      if (!cleared && core_cycle - start >= 200) begin
        run_stop();
        cleared = 1'b1;
      end
      reg_read(REG_STATUS, status);
      if (reads < 8) trail = {trail, $sformatf(" %h", status[7:0])};
      reads++;
      if (!status[3]) begin
        if (misses == 0) begin
          fail($sformatf("%s: STATUS %h %0d clk_core cycles after the rise, with the partial not transferred, expected combine_busy set",
                         what, status, core_cycle - start + 20));
        end
        misses++;
      end
    end
    note($sformatf("  STATUS from 20 cycles after the rise:%s ..., %0d of %0d reads with combine_busy clear", trail, misses, reads));

    // Set run while the word waits
    ahb_add(1'b1, REG_CTRL, 32'h1);
    ahb_steps[0].starts_run = 1'b1;
    ahb_run();
    ahb_expect(0, 1'b1, {what, ", set run while the partial waits"});
    taken = !ahb_got_error[0];
    reg_expect(REG_CTRL, 32'h0, '1, {what, ", after the write of run = 1,"});
    reg_expect(REG_STATUS, 32'h8, 32'h9, {what, ", after the write of run = 1,"});
    reg_expect(REG_OPEN, 32'h0, '1, {what, ", after the write of run = 1,"});
    if (taken) site_queue.push_back(product_site(0, 32'h4000_0000, 32'h4040_0000));
    wait_core(100);
    old_partial_check(what, "before ready rises");
    release_old_partial(what);

    // Start the next run with the site of 6.0
    if (!taken) begin
      run_start();
      site_queue.push_back(product_site(0, 32'h4000_0000, 32'h4040_0000));
    end
    for (int cycle = 0; cycle < 2000 && partial_capture_values.size() < 2; cycle++) @(posedge clk_link);
    if (partial_capture_values.size() < 2) begin
      fail($sformatf("%s: no partial for the site of the next run on port 0, expected 6.0", what));
      parent_expect[0].delete();
    end else if (partial_capture_values[1] !== NEW_PARTIAL) begin
      fail($sformatf("%s: partial %h for the site of the next run, expected 6.0 (%h)", what, partial_capture_values[1], NEW_PARTIAL));
    end

    // Answer from the parent and check the result
    answer = partial_capture_values[partial_capture_values.size() - 1];
    result_expect[0].push_back(NEW_PARTIAL);
    rx_push(0, {1'b1, 4'd0}, answer, link_cycle + parent_delay);
    wait_done({what, ", result of the next run"});
    old_partial_done(what);
  endtask

  // Clear and set run back to back around the one-edge core reset, with the partial held
  // STATUS is read on every clk_fab cycle from before the pulse, and the clear takes effect from 3.75 ns before
  // the sampling edge to 5 ns after it, so the write of run = 1 is judged in the first cycles after the reset.
  // Every read must show combine_busy and the write must get ERROR.
  task automatic run_set_after_core_reset(int phase, int offset, ref int refused, ref int gaps);
    logic [31:0] data;
    logic [31:0] open_ids;
    real         edge_moment;
    real         clear_moment;
    int          clear_index;
    bit          gap;
    string       what;
    string       trail;
    what = $sformatf("run cleared and set at a one-edge core reset, phase %0d, clear at step %0d", phase, offset);
    hold_old_partial(what);

    // Pulse the pin under a list of reads with the clear and the set among them
    align_core(phase);
    edge_moment = $realtime + 12.0 * period_ns;
    clear_index = offset;
    for (int step = 0; step < 16; step++) begin
      if (step == clear_index) begin
        ahb_add(1'b1, REG_CTRL, 32'h0);
        ahb_steps[step].stops_run = 1'b1;
      end else if (step == clear_index + 1) begin
        ahb_add(1'b1, REG_CTRL, 32'h1);
        ahb_steps[step].starts_run = 1'b1;
      end else begin
        ahb_add(1'b0, REG_STATUS);
      end
    end
    fork
      ahb_run();
      core_pulse_under_partial(edge_moment, what);
    join
    clear_moment = ahb_got_effect[clear_index] - edge_moment;
    trail = "";
    gap = 1'b0;
    for (int step = 0; step < 16; step++) begin
      if (step == clear_index || step == clear_index + 1) continue;
      trail = {trail, $sformatf(" %h", ahb_got_data[step][7:0])};
      if (!ahb_got_data[step][3] && !gap) begin
        fail($sformatf("%s: STATUS %h in the read sampled %0.2f ns after the sampling edge, with the partial not transferred, expected combine_busy set",
                       what, ahb_got_data[step], ahb_got_time[step] - edge_moment));
        gap = 1'b1;
      end
    end
    if (gap) gaps++;
    if (ahb_got_error[clear_index + 1]) refused++;
    else fail($sformatf("%s: write of run = 1 judged %0.2f ns after the sampling edge got OKAY with the partial not transferred, expected ERROR",
                        what, ahb_got_effect[clear_index + 1] - edge_moment));
    note($sformatf("  %s: clear %0.2f ns from the edge, set %s, STATUS%s", what, clear_moment,
                   ahb_got_error[clear_index + 1] ? "ERROR" : "OKAY", trail));
    wait_core(40);
    reg_read(REG_CTRL, data);
    reg_read(REG_OPEN, open_ids);
    if (data != 32'h0 || open_ids != 32'h0) begin
      fail($sformatf("%s: CTRL %h and OPEN %h after the write of run = 1, expected 0 and 0, so the held partial will leave in the new run",
                     what, data, open_ids));
    end
    old_partial_check(what, "before ready rises");
    release_old_partial(what);
    old_partial_done(what);
  endtask

  // Cut a halo site short on every port with a core reset
  // One site over 1x1x1x1 at depth 1 matches all eight faces. Each port takes one or two of its words and then
  // holds ready low, so that the next word waits in its output register when the pin falls. That word must
  // still leave, and the port must fill the site up to three words with kind-3 words.
  task automatic halo_site_through_core_reset(int edges, int phase, int swap);
    site_t       site;
    int          taken [LINKS];
    longint      halo_before [LINKS];
    longint      void_before [LINKS];
    longint      halo_sent;
    longint      void_sent;
    real         edge_moment;
    real         rise;
    string       what;
    string       counts;
    string       ports;
    bit          offered;
    ports = "even";
    if (swap) ports = "odd";
    if (edges == 1) what = $sformatf("halo site cut by rst_core_n across one clk_core edge, phase %0d", phase);
    else what = $sformatf("halo site cut by rst_core_n across %0d clk_core edges", edges);
    what = {what, ", one word on the ", ports, " ports"};
    note(what);
    run_start();

    // Send one site and hold each port after one or two of its words
    for (int link = 0; link < link_count; link++) begin
      taken[link] = (link % 2 == swap) ? 1 : 2;
      tx_ready_words[link] = taken[link];
    end
    site = random_site(2, pack_coord(0, 0, 0, 0));
    site_queue.push_back(site);
    offered = 1'b0;
    for (int cycle = 0; cycle < 400 && !offered; cycle++) begin
      @(posedge clk_link);
      offered = pending_results() == 0;
      for (int link = 0; link < link_count; link++) begin
        if (tx_ready_words[link] != 0 || !link_tx_valid[link]) offered = 1'b0;
      end
    end
    wait_link(10);
    for (int link = 0; link < link_count; link++) begin
      if (!link_tx_valid[link] || link_tx_class[6*link +: 6] !== {KIND_HALO, 4'd2} ||
          link_tx_data[64*link +: 64] !== site.a[64*taken[link] +: 64]) begin
        fail($sformatf("%s: port %0d offers valid %b class %h data %h after %0d words, expected halo word %0d %h",
                       what, link, link_tx_valid[link], link_tx_class[6*link +: 6], link_tx_data[64*link +: 64],
                       taken[link], taken[link], site.a[64*taken[link] +: 64]));
      end
      halo_before[link] = halo_words[link];
      void_before[link] = void_words[link];
    end
    if (pending_results() != 0) fail($sformatf("%s: the result of the site has not left", what));

    // Pulse the pin across one clk_core edge, or hold it low for many
    if (edges == 1) begin
      align_core(phase);
      edge_moment = $realtime + 4.0 * period_ns;
      #(edge_moment - 0.24 * period_ns - $realtime);
      rst_core_n = 1'b0;
      rise = safe_moment(edge_moment + 0.24 * period_ns);
      #(rise - $realtime);
      rst_core_n = 1'b1;
    end else begin
      core_pin(1'b0);
      wait_core(edges - 1);
      core_pin(1'b1);
    end
    if (core_pulse_edges != edges) fail($sformatf("bench: %s, the pin was low over %0d clk_core edges", what, core_pulse_edges));
    halo_core_reset();
    for (int rid = 0; rid < id_count; rid++) begin
      model_open[rid] = 1'b0;
      model_forget(rid);
    end

    // Release the ports once the reset has settled
    wait_link(100);
    for (int link = 0; link < link_count; link++) tx_ready_words[link] = -1;
    wait_link(100);
    counts = "";
    for (int link = 0; link < link_count; link++) begin
      halo_sent = halo_words[link] - halo_before[link];
      void_sent = void_words[link] - void_before[link];
      counts = {counts, $sformatf(" %0d+%0d+%0d", taken[link], halo_sent, void_sent)};
      if (halo_sent != 1 || void_sent != 2 - taken[link]) begin
        fail($sformatf("%s: port %0d sent %0d halo and %0d kind-3 words after %0d halo words, expected 1 and %0d",
                       what, link, halo_sent, void_sent, taken[link], 2 - taken[link]));
      end
    end
    note($sformatf("  words per port before, held and voided:%s", counts));
    halo_flush(1'b1);

    // Check that two more sites leave whole under random ready
    restart_run();
    for (int link = 0; link < link_count; link++) tx_ready_percent[link] = $urandom_range(30, 100);
    site_queue.push_back(random_site(2, pack_coord(0, 0, 0, 0)));
    site_queue.push_back(random_site(2, pack_coord(0, 0, 0, 0)));
    wait_done({what, ", two sites after the reset"});
    halo_flush(1'b1);
    for (int link = 0; link < link_count; link++) tx_ready_percent[link] = 100;
    run_stop();
    wait_idle({what, ", stop after the case"});
    check_flags('0, '0, '0, what);
  endtask

  task automatic test_reset_core();
    logic [31:0] extent;
    longint      accepted;
    int          failed;
    int          percent [LINKS] = '{100, 30, 100, 100, 100, 100, 50, 100};
    watchdog_ns = 150000.0;
    extent = pack_extent(4, 4, 4, 2);
    set_extent(4, 4, 4, 2);
    set_depth(1);
    set_tree(1'b1, 0, 8'h10);
    set_id(2, 1'b0, 0, 1'b1);
    set_id(3, 1'b1, 0, 1'b0);
    run_start();
    for (int link = 0; link < link_count; link++) tx_ready_percent[link] = percent[link];

    // Core reset in mid-traffic with run left set
    note("core reset in mid-traffic, run left set");
    children_send(3, link_cycle);
    queue_sweep('{2, 3}, extent, 0, 100);
    wait_accepted(sites_accepted + 150);
    core_pin(1'b0);
    site_queue.delete();
    wait_core(3);
    for (int rid = 0; rid < id_count; rid++) begin
      model_open[rid] = 1'b0;
      model_forget(rid);
    end
    children_reset();

    // Offer one site through the reset unless one already waits
    if (!site_valid) site_queue.push_back(random_site(2, pack_coord(0, 0, 0, 0)));
    wait_core(6);
    accepted = sites_accepted;

    // Release between link edges, with a receive word in the first link cycle after
    @(posedge clk_link);
    rx_push(4, {1'b0, 4'd3}, random_double(), link_cycle + 1);
    @(posedge clk_link);
    #(link_period_ns * 0.4);
    wait_safe();
    rst_core_n = 1'b1;
    wait_core(40);
    if (sites_accepted != accepted + 1) begin
      fail($sformatf("the site offered through the core reset was accepted %0d times", sites_accepted - accepted));
    end
    site_queue.push_back(random_site(3, pack_coord(1, 1, 1, 1)));
    site_queue.push_back(random_site(2, pack_coord(0, 1, 0, 0)));
    wait_core(40);
    reg_expect(REG_OPEN, 32'h0, '1, "OPEN after a core reset with run set");
    reg_expect(REG_STATUS, 32'h1, 32'h1, "STATUS.run_seen after a core reset");
    wait_link(300);
    for (int link = 0; link < link_count; link++) tx_ready_percent[link] = 100;
    wait_link(100);
    note($sformatf("  void words per port %0d %0d %0d %0d %0d %0d %0d %0d",
                   void_words[0], void_words[1], void_words[2], void_words[3],
                   void_words[4], void_words[5], void_words[6], void_words[7]));
    halo_flush(1'b1);
    wait_idle("engine after a core reset");
    check_flags(FLAG_RX_IN_RESET | FLAG_SITE_CLOSED, '0, '0, "after a core reset");

    // Restart and run whole reductions
    note("restart after the core reset");
    restart_run();
    children_send(2, link_cycle + 50);
    children_send(3, link_cycle + 58);
    queue_sweep('{2, 3}, extent);
    wait_done("reductions after a core reset", 40000);
    check_flags('0, '0, '0, "after the restart");

    // Late broadcast after a core reset at a non-root node
    note("non-root: core reset while waiting for the broadcast");
    run_stop();
    wait_idle("stop before the non-root case");
    extent = pack_extent(2, 2, 2, 1);
    set_extent(2, 2, 2, 1);
    set_tree(1'b0, 6, 8'h00);
    set_id(2, 1'b0, 0, 1'b0);
    run_start();
    parent_hold = 1'b1;
    queue_sweep('{3}, extent);
    wait_done("partial of rid 3 to the parent");
    core_pin(1'b0);
    wait_core(3);
    model_forget(3);
    model_open[3] = 1'b0;
    wait_core(6);
    core_pin(1'b1);
    wait_core(20);
    parent_hold = 1'b0;
    rx_push(6, {1'b1, 4'd3}, parent_held.pop_front().data, link_cycle);
    wait_core(300);
    check_flags(FLAG_RX_UNEXPECTED, '0, '0, "late broadcast after a core reset");
    restart_run();
    queue_sweep('{3}, extent);
    wait_done("rid 3 after the restart");
    check_flags('0, '0, '0, "reset_core");

    // Core resets alone against the link-side flags
    note("rst_core_n alone: an event in flight, a clear near the fall, words dropped in the reset");
    reset_flag_trials(PIN_CORE);
    run_stop();
    wait_idle("stop after the core resets");
    check_flags('0, '0, '0, "flags through core resets");

    // Core reset across one clk_core edge with every halo word sent
    // Each of the eight phases of clk_link against clk_core is taken once. No halo word is queued, so the ports
    // must stay silent after the reset, whether or not a clk_link edge falls while the reset is carried over.
    // Halo words are counted for the whole reset and its 1 us watch, and a phase that sent some is followed by a
    // core reset of 30 cycles, so that the next phase starts from empty FIFOs.
    note("rst_core_n low across one rising clk_core edge after four gathered sites, at eight clk_link phases");
    halo_flush(1'b0);
    clear_ids();
    extent = pack_extent(2, 2, 2, 2);
    set_extent(2, 2, 2, 2);
    set_depth(1);
    set_tree(1'b1, 0, 8'h00);
    set_id(2, 1'b0, 0, 1'b1);
    failed = 0;
    for (int phase = 0; phase < 8; phase++) begin
      longint words;
      real    edge_moment;
      real    rise;
      string  what;
      string  ports;
      what = $sformatf("rst_core_n across one clk_core edge, phase %0d", phase);
      run_start();
      queue_sweep('{2}, extent, 0, 4);
      wait_done({what, ", four gathered sites"});
      run_stop();
      wait_idle({what, ", stop"});
      wait_link(20);
      for (int link = 0; link < link_count; link++) stray_words[link] = 0;
      stray_watch = 1'b1;
      align_core(phase);
      edge_moment = $realtime + 4.0 * period_ns;
      #(edge_moment - 0.24 * period_ns - $realtime);
      rst_core_n = 1'b0;
      rise = safe_moment(edge_moment + 0.24 * period_ns);
      #(rise - $realtime);
      rst_core_n = 1'b1;
      if (core_pulse_edges != 1) fail($sformatf("bench: %s, the pin was low over %0d clk_core edges", what, core_pulse_edges));

      // Watch the ports for 1 us after the rise
      wait_link(500);
      words = 0;
      ports = "";
      for (int link = 0; link < link_count; link++) begin
        words += stray_words[link];
        ports = {ports, $sformatf(" %0d", stray_words[link])};
      end
      if (words != 0) begin
        failed++;
        fail($sformatf("%s: the ports sent%s halo words with none queued, expected none", what, ports));
        core_pin(1'b0);
        wait_core(30);
        core_pin(1'b1);
        wait_link(500);
      end else begin
        note($sformatf("  %s: no halo word", what));
      end
      stray_watch = 1'b0;
      halo_flush(1'b0);
    end
    note($sformatf("  %0d of 8 phases sent halo words", failed));
    check_flags('0, '0, '0, "core resets across one edge");

    // Core reset across two to four clk_core edges with child partials stored
    // The stored words are lost without a flag, so FLAGS must read 0 after the reset, at every clk_link phase.
    note("rst_core_n low across 2 to 4 rising clk_core edges with twelve child partials stored, at eight clk_link phases");
    clear_ids();
    set_tree(1'b1, 0, 8'h62);
    for (int rid = 0; rid < 4; rid++) set_id(rid, 1'b0, 0, 1'b0);
    failed = 0;
    for (int edges = 2; edges <= 4; edges++) begin
      for (int phase = 0; phase < 8; phase++) begin
        logic [31:0] early;
        logic [31:0] late;
        real         edge_moment;
        real         rise;
        string       what;
        what = $sformatf("rst_core_n across %0d clk_core edges, phase %0d", edges, phase);
        run_start();
        for (int rid = 0; rid < 4; rid++) begin
          rx_push(1, {1'b0, 4'(rid)}, random_double(), link_cycle + 2);
          rx_push(5, {1'b0, 4'(rid)}, random_double(), link_cycle + 2);
          rx_push(6, {1'b0, 4'(rid)}, random_double(), link_cycle + 2);
        end
        wait_link(80);
        reg_expect(REG_FLAGS, 32'h0, '1, {what, ", twelve child partials stored,"});
        align_core(phase);
        edge_moment = $realtime + 4.0 * period_ns;
        #(edge_moment - 0.24 * period_ns - $realtime);
        rst_core_n = 1'b0;
        rise = safe_moment(edge_moment + real'(edges - 1) * period_ns + 0.24 * period_ns);
        #(rise - $realtime);
        rst_core_n = 1'b1;
        if (core_pulse_edges != edges) fail($sformatf("bench: %s, the pin was low over %0d clk_core edges", what, core_pulse_edges));
        for (int rid = 0; rid < id_count; rid++) begin
          model_open[rid] = 1'b0;
          model_forget(rid);
        end

        // Read FLAGS 20 clk_core cycles after the rise and again 300 cycles later
        wait_core(20);
        reg_read(REG_FLAGS, early);
        wait_core(300);
        reg_read(REG_FLAGS, late);
        if (early != 0 || late != 0) begin
          failed++;
          fail($sformatf("%s: FLAGS %h 20 clk_core cycles after the rise and %h 300 cycles later, expected 0 (stored words lost without a flag)",
                         what, early, late));
        end
        run_stop();
        wait_idle({what, ", stop after the case"});
        reg_write(REG_FLAGS, 32'h7F);
        reg_write(REG_PORTFLAGS, 32'hFFFF);
        wait_fab(4);
      end
    end
    note($sformatf("  %0d of 24 short core resets left a flag set", failed));
    check_flags('0, '0, '0, "core resets with child partials stored");

    // Quiet time after a core reset across one edge and across twenty
    note("first stored receive word after rst_core_n low across one rising clk_core edge and across twenty");
    set_tree(1'b1, 0, 8'h04);
    run_start();
    for (int phase = 0; phase < 8; phase++) quiet_time_trials(PIN_CORE, 1, phase);
    for (int phase = 0; phase < 8; phase += 3) quiet_time_trials(PIN_CORE, 20, phase);
    run_stop();
    wait_idle("stop after the quiet times");
    check_flags('0, '0, '0, "quiet time after a core reset");

    // Core reset that no clk_core edge samples
    unsampled_pulses(PIN_CORE);

    // Non-root partial held at its port through a one-edge core reset
    clear_ids();
    extent = pack_extent(1, 1, 1, 1);
    set_extent(1, 1, 1, 1);
    set_tree(1'b0, 0, 8'h00);
    set_id(0, 1'b0, 0, 1'b0);
    children_reset();
    for (int phase = 0; phase < 8; phase += 2) partial_through_core_reset(phase);

    // Clear and set run in the first cycles after the reset
    begin
      int refused;
      int gaps;
      refused = 0;
      gaps = 0;
      note("run cleared and set back to back around a one-edge core reset with the partial held, at eight clk_link phases");
      for (int phase = 0; phase < 8; phase++) begin
        for (int offset = 2; offset <= 5; offset++) run_set_after_core_reset(phase, offset, refused, gaps);
      end
      note($sformatf("  %0d of 32 writes of run = 1 refused, %0d trials with a STATUS read without combine_busy", refused, gaps));
    end

    // Halo sites cut short on every port
    note("halo site partly sent on all eight ports through rst_core_n across one edge and across 30");
    clear_ids();
    set_extent(1, 1, 1, 1);
    set_tree(1'b1, 0, 8'h00);
    set_depth(1);
    set_id(2, 1'b0, 0, 1'b1);
    for (int phase = 0; phase < 8; phase++) halo_site_through_core_reset(1, phase, phase % 2);
    for (int swap = 0; swap < 2; swap++) halo_site_through_core_reset(30, 0, swap);
  endtask

  // Events that a clear of a core-side bit can meet
  localparam int EVENT_SITE_CLOSED = 0;
  localparam int EVENT_ABORT = 1;

  // Start an event at a set moment from the processes that queue sites and pulse pins
  // A site closed event comes from a site of a closed ID accepted at the moment, an abort from rst_link_n
  // falling at it while every ID is open.
  task automatic core_event_start(int kind, real moment);
    if (kind == EVENT_SITE_CLOSED) begin
      site_push_item = random_site(4, pack_coord(0, 0, 0, 0));
      site_push_at = moment - 1.5 * period_ns;
      site_push_request = 1'b1;
    end else begin
      pulse_pin = PIN_LINK;
      pulse_fall_at = moment;
      pulse_rise_at = safe_moment(moment + 10.0 * link_period_ns);
      pulse_request = 1'b1;
    end
  endtask

  task automatic core_event_end(int kind, real moment, string what);
    if (kind == EVENT_SITE_CLOSED) begin
      wait_core(4);
      if (last_accept_time < moment - 0.01 || last_accept_time > moment + 0.01) begin
        fail($sformatf("bench: %s, the site was accepted at %0.2f ns instead of %0.2f ns", what, last_accept_time, moment));
      end
    end else begin
      model_link_reset();
      restart_run();
    end
  endtask

  // Clear a core-side bit at the edge where its event reaches the register
  // A first pass reads the register on every clk_fab cycle and takes the first read R that shows the event. A
  // core-side flag can be read in the clk_fab cycle after its event, so the event reached the register no
  // earlier than one clk_fab cycle before R. The second pass repeats the event at the same phase of all three
  // clocks, and then one clk_core cycle later, with a clear taking effect one clk_fab cycle before R. The event
  // must be kept both times.
  task automatic core_clear_trial(int kind, int phase);
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] data;
    string       what;
    string       cause;
    string       register_text;
    string       event_text;
    real         start;
    real         moment;
    real         offset;
    real         read_edge;
    real         clear_edge;
    int          first;
    int          leading;
    if (kind == EVENT_SITE_CLOSED) begin
      address = REG_FLAGS;
      mask = FLAG_SITE_CLOSED;
      register_text = "FLAGS";
      event_text = "closed site accepted";
      what = $sformatf("site_closed event, phase %0d", phase);
      offset = 8.0 * fab_period();
    end else begin
      address = REG_ABORTED;
      mask = 32'hFFFF;
      register_text = "ABORTED";
      event_text = "rst_link_n fell";
      what = $sformatf("abort event, phase %0d", phase);
      offset = 8.0 * fab_period() + 0.3 * period_ns;
    end

    // Find the first read that shows the event
    reg_write(address, mask);
    wait_fab(4);
    align_write(0, phase);
    start = $realtime;
    core_event_start(kind, start + offset);
    for (int step = 0; step < 24; step++) ahb_add(1'b0, address);
    ahb_run();
    wait (!site_push_request && !pulse_request);
    first = -1;
    foreach (ahb_got_data[index]) if (first < 0 && (ahb_got_data[index] & mask) != 0) first = index;
    read_edge = (first < 0) ? 0.0 : ahb_got_time[first] - start;
    core_event_end(kind, start + offset, what);
    if (first < 0) begin
      fail($sformatf("%s: no read in %0d clk_fab cycles showed the event", what, 24));
      return;
    end
    leading = int'($floor(read_edge / fab_period() + 0.5)) - 4;

    // Clear the bit one clk_fab cycle before that read
    for (int delay = 0; delay < 2; delay++) begin
      align_write(0, phase);
      start = $realtime;
      moment = start + offset + real'(delay) * period_ns;
      core_event_start(kind, moment);
      for (int step = 0; step < leading; step++) ahb_add(1'b0, address);
      ahb_add(1'b1, address, mask);
      for (int step = 0; step < 6; step++) ahb_add(1'b0, address);
      ahb_run();
      wait (!site_push_request && !pulse_request);
      clear_edge = ahb_got_time[leading] + fab_period() - start;
      if (clear_edge < read_edge - fab_period() - 0.01 || clear_edge > read_edge - fab_period() + 0.01) begin
        fail($sformatf("bench: %s, the clear took effect %0.2f ns after the start instead of %0.2f ns", what, clear_edge,
                       read_edge - fab_period()));
      end
      reg_read(address, data);
      cause = $sformatf("%s %0.2f ns from the edge W of the clear (read first at W + %0.2f ns without it)",
                        event_text, moment - start - clear_edge, read_edge - clear_edge);
      note($sformatf("  %s: %s, %s %h afterwards", what, cause, register_text, data));
      if ((data & mask) != mask) begin
        fail($sformatf("%s: %s, %s reads %h, expected bits %h kept", what, cause, register_text, data, mask));
      end
      core_event_end(kind, moment, what);
    end
  endtask

  // Find the first clk_link edge at which a receive word is stored after a reset pulse
  // The pin is low across exactly a given count of rising edges of its own clock, from E1. Every ID is closed, so a
  // stored word sets rx_unexpected and a dropped one rx_in_reset. Each pulse gets one word, at later clk_link edges
  // in turn from the first that the reset certainly holds, until two words in a row are stored. The first stored
  // word must come no later than the end of the quiet time (interface, Quiet time after a reset).
  task automatic quiet_time_trials(int pin, int edges, int phase);
    logic [31:0] flags;
    real         edge_moment;
    real         own;
    real         fall;
    real         rise;
    real         word;
    real         limit;
    real         later;
    real         first;
    int          stored;
    string       pin_name;
    string       what;
    string       outcomes;
    pin_name = (pin == PIN_CORE) ? "rst_core_n" : "rst_link_n";
    first = -1.0;
    stored = 0;
    outcomes = "";
    for (int step = 0; step < 24 && stored < 2; step++) begin
      if (pin == PIN_CORE) begin
        align_core(phase);
        edge_moment = $realtime + 4.0 * period_ns;
      end else begin
        align_link(phase);
        edge_moment = $realtime + 3.0 * link_period_ns;
      end
      own = (pin == PIN_CORE) ? period_ns : link_period_ns;
      fall = edge_moment - 0.24 * period_ns;
      rise = safe_moment(edge_moment + real'(edges - 1) * own + 0.24 * period_ns);
      word = fall + real'((pin == PIN_CORE) ? CORE_RESET_WINDOW : LINK_RESET_WINDOW) * link_period_ns;
      if (word < rise) word = rise;
      word = link_edge_from(word) + real'(step) * link_period_ns;

      // Take the end of the quiet time from the table
      if (pin == PIN_CORE) begin
        later = core_edge_from(rise) + 2.0 * period_ns - edge_moment;
        if (later < 14.0 * period_ns) later = 14.0 * period_ns;
        limit = link_edge_from(edge_moment + later + 5.0 * link_period_ns) - edge_moment;
      end else begin
        later = link_edge_from(rise) + 2.0 * link_period_ns - edge_moment;
        limit = (later > 10.0 * link_period_ns) ? later : 10.0 * link_period_ns;
      end

      // Pulse the pin with one word behind it
      what = $sformatf("%s across %0d %0s, phase %0d", pin_name, edges, (edges == 1) ? "edge" : "edges", phase);
      trial_name = $sformatf("%s, word %0.2f ns after E1", what, word - edge_moment);
      #(0.1 * period_ns);
      arrivals_start();
      rx_word_at(2, {1'b0, 4'd0}, random_double(), word);
      #(fall - $realtime);
      if (pin == PIN_CORE) rst_core_n = 1'b0;
      else rst_link_n = 1'b0;
      #(rise - $realtime);
      if (pin == PIN_CORE) rst_core_n = 1'b1;
      else rst_link_n = 1'b1;
      if (pin == PIN_CORE && core_pulse_edges != edges) fail($sformatf("bench: %s, the pin was low over %0d clk_core edges", what, core_pulse_edges));
      if (pin == PIN_LINK && link_pulse_edges != edges) fail($sformatf("bench: %s, the pin was low over %0d clk_link edges", what, link_pulse_edges));
      for (int rid = 0; rid < id_count; rid++) begin
        model_open[rid] = 1'b0;
        model_forget(rid);
      end
      #(word + link_period_ns - $realtime);
      arrival_watch = 1'b0;
      arrivals_check();

      // A stored word is released as unexpected
      wait_core(250);
      reg_read(REG_FLAGS, flags);
      reg_write(REG_FLAGS, 32'h7F);
      reg_write(REG_ABORTED, 32'hFFFF);
      if (flags == FLAG_RX_UNEXPECTED) begin
        outcomes = {outcomes, " S"};
        if (step == 0) fail($sformatf("%s: FLAGS %h, the word was stored although the reset certainly holds the port", trial_name, flags));
        if (first < 0.0) first = word - edge_moment;
        stored++;
      end else if (flags == FLAG_RX_IN_RESET) begin
        outcomes = {outcomes, " D"};
        if (stored > 0) fail($sformatf("%s: FLAGS %h, the word was dropped after one at an earlier edge was stored", trial_name, flags));
        stored = 0;
        first = -1.0;
      end else begin
        outcomes = {outcomes, " ?"};
        fail($sformatf("%s: FLAGS %h, expected rx_unexpected (stored) or rx_in_reset (dropped) alone", trial_name, flags));
      end
    end
    note($sformatf("  %s: words from %0.2f ns after E1 on%s, first stored %0.2f ns after E1 (%0.1f clk_link cycles), table limit %0.2f ns",
                   what, word - edge_moment - real'(outcomes.len() / 2 - 1) * link_period_ns, outcomes, first,
                   first / link_period_ns, limit));
    if (first < 0.0) begin
      fail($sformatf("%s: no word stored up to %0.2f ns after E1", what, word - edge_moment));
    end else if (first > limit + 0.01) begin
      fail($sformatf("%s: first word stored %0.2f ns after E1, expected at the end of the quiet time, %0.2f ns after E1 at the latest",
                     what, first, limit));
    end
  endtask

  // Pulse a reset pin between two rising edges of its own clock, clear of their setup and hold
  task automatic unsampled_pulse(int pin);
    real own;
    real edge_moment;
    real rise;
    own = (pin == PIN_CORE) ? period_ns : link_period_ns;
    if (pin == PIN_CORE) @(posedge clk_core);
    else @(posedge clk_link);
    edge_moment = $realtime;
    #(PIN_MARGIN_NS + 0.1);
    if (pin == PIN_CORE) rst_core_n = 1'b0;
    else rst_link_n = 1'b0;
    rise = safe_moment($realtime + 0.05);
    if (rise > edge_moment + own - PIN_MARGIN_NS) fail("bench: no moment clear of every clock edge before the next edge");
    #(rise - $realtime);
    if (pin == PIN_CORE) rst_core_n = 1'b1;
    else rst_link_n = 1'b1;
    if (pin == PIN_CORE && core_pulse_edges != 0) fail($sformatf("bench: rst_core_n sampled low by %0d clk_core edges", core_pulse_edges));
    if (pin == PIN_LINK && link_pulse_edges != 0) fail($sformatf("bench: rst_link_n sampled low by %0d clk_link edges", link_pulse_edges));
  endtask

  // Pulse a reset pin that no edge of its own clock samples, with every kind of traffic in flight
  // Two IDs of a root with one child, one gathered, with halo words held back by link_tx_ready. The results,
  // broadcasts and halo words must come out as without the pulses, and no flag or abort may be set.
  task automatic unsampled_pulses(int pin);
    logic [31:0] extent;
    longint      accepted;
    string       pin_name;
    pin_name = (pin == PIN_CORE) ? "rst_core_n" : "rst_link_n";
    note($sformatf("%s pulsed 16 times between two rising edges of its own clock, mid-reduction", pin_name));
    run_stop();
    wait_idle({pin_name, " pulses, stop before"});
    clear_ids();
    extent = pack_extent(2, 2, 2, 2);
    set_extent(2, 2, 2, 2);
    set_depth(1);
    set_tree(1'b1, 0, 8'h02);
    set_id(2, 1'b0, 0, 1'b1);
    set_id(3, 1'b1, 0, 1'b0);
    children_reset();
    halo_flush(1'b0);
    for (int link = 0; link < link_count; link++) tx_ready_percent[link] = 40;
    feed_gap_percent = 40;
    run_start();
    accepted = sites_accepted;
    children_send(2, link_cycle);
    children_send(3, link_cycle + 8);
    queue_sweep('{2, 3}, extent);

    // Pulse at changing phases of the other clocks
    for (int pulse = 0; pulse < 16; pulse++) begin
      if (pin == PIN_CORE) wait_core(3 + pulse % 5);
      else wait_link(3 + pulse % 5);
      unsampled_pulse(pin);
    end
    note($sformatf("  %0d of 32 sites accepted and %0d halo words still queued when the last pulse ended",
                   sites_accepted - accepted, pending_halo()));
    wait_done({pin_name, " pulses that no edge samples"});
    for (int link = 0; link < link_count; link++) tx_ready_percent[link] = 100;
    feed_gap_percent = 0;
    wait_link(100);
    halo_flush(1'b1);
    reg_expect(REG_OPEN, 32'hFFFF, '1, {pin_name, " pulses that no edge samples,"});
    check_flags('0, '0, '0, {pin_name, " pulses that no edge samples"});
    run_stop();
    wait_idle({pin_name, " pulses, stop after"});
  endtask

  task automatic link_reset_pulse(int low_cycles = 5);
    link_pin(1'b0);
    wait_link(low_cycles);
    link_pin(1'b1);
  endtask

  // Abort every open ID, as a link reset does
  function automatic void model_link_reset();
    for (int rid = 0; rid < id_count; rid++) begin
      if (model_open[rid]) model_abort(rid);
    end
  endfunction

  task automatic test_reset_link();
    logic [31:0] extent;
    logic [63:0] dropped;
    watchdog_ns = 150000.0;

    // A receive word in the first cycle after the pin rises
    note("receive word in the first clk_link cycle after rst_link_n rises");
    extent = pack_extent(2, 2, 2, 2);
    set_extent(2, 2, 2, 2);
    set_depth(1);
    set_tree(1'b1, 0, 8'h04);
    set_id(6, 1'b0, 0, 1'b0);
    run_start();
    link_pin(1'b0);
    wait_link(5);
    dropped = random_double();
    rx_push(2, {1'b0, 4'd6}, dropped, link_cycle + 1);
    model_link_reset();
    @(posedge clk_link);
    #(link_period_ns * 0.4);
    wait_safe();
    rst_link_n = 1'b1;
    wait_link(20);
    reg_expect(REG_OPEN, 32'h0, '1, "OPEN after a link reset");
    check_flags(FLAG_RX_IN_RESET, 16'hFFFF, '0, "first cycle after rst_link_n");
    restart_run();
    children_send(6, link_cycle);
    queue_sweep('{6}, extent);
    wait_done("reduction after the dropped word");
    check_flags('0, '0, '0, "reduction after the dropped word");

    // A word at the third edge after a long pulse is stored
    // Ten edges sample the pin low, so the quiet time ends at the third clk_link edge after the rise.
    note("receive word at the third clk_link edge after rst_link_n rises, ten edges low");
    link_pin(1'b0);
    wait_link(9);
    model_link_reset();
    @(posedge clk_link);
    #(link_period_ns * 0.4);
    wait_safe();
    rst_link_n = 1'b1;
    if (link_pulse_edges != 10) fail($sformatf("bench: rst_link_n low over %0d clk_link edges, expected 10", link_pulse_edges));
    trial_name = "third edge after rst_link_n";
    arrivals_start();
    rx_word_at(2, {1'b0, 4'd6}, random_double(), link_edge_from($realtime) + 2.0 * link_period_ns);
    wait_link(4);
    arrival_watch = 1'b0;
    arrivals_check();

    // The word is stored, so it is released as unexpected for its closed ID and not dropped in reset
    wait_core(300);
    check_flags(FLAG_RX_UNEXPECTED, 16'hFFFF, '0, "third edge after rst_link_n");
    restart_run();
    children_send(6, link_cycle);
    queue_sweep('{6}, extent);
    wait_done("reduction after the third-edge case");

    // Link reset on an empty, idle send FIFO
    note("link reset on an empty send FIFO, then one boundary site");
    run_stop();
    wait_idle("stop");
    extent = pack_extent(4, 4, 4, 4);
    set_extent(4, 4, 4, 4);
    set_tree(1'b1, 0, 8'h00);
    set_id(1, 1'b0, 0, 1'b1);
    run_start();
    queue_sweep('{1}, extent);
    wait_done("gathered reduction before the link reset", 40000);
    wait_core(200);
    link_reset_pulse();
    model_link_reset();
    wait_link(20);
    check_flags('0, 16'hFFFF, '0, "link reset on an empty FIFO", FLAG_GATHER_DROPPED);
    restart_run();
    site_queue.push_back(random_site(1, pack_coord(3, 1, 1, 1)));
    wait_done("one boundary site after the link reset");
    wait_link(300);
    if (halo_words[0] % 3 != 0) fail($sformatf("port 0 sent %0d halo words in all", halo_words[0]));
    check_flags('0, '0, '0, "one boundary site after the link reset", FLAG_GATHER_DROPPED);
    run_stop();
    wait_idle("stop after one site");

    // Link reset at each offset from a two-direction site
    note("link reset at offsets 0 to 11 after a site bound for -x and +t");
    set_id(1, 1'b0, 0, 1'b0);
    set_id(2, 1'b0, 0, 1'b1);
    for (int offset = 0; offset < 12; offset++) begin
      run_start();
      site_queue.push_back(random_site(2, pack_coord(0, 1, 1, 3)));
      wait_accepted(sites_accepted + 1);
      wait_core(offset);
      link_pin(1'b0);
      wait_link(3);
      model_link_reset();
      wait_link(2);
      #(link_period_ns * 0.4);
      wait_safe();
      rst_link_n = 1'b1;
      wait_link(20);
      check_flags('0, 16'hFFFF, '0, $sformatf("link reset at offset %0d", offset), FLAG_GATHER_DROPPED);
      restart_run();
      site_queue.push_back(random_site(2, pack_coord(0, 1, 1, 3)));
      site_queue.push_back(random_site(2, pack_coord(3, 1, 1, 2)));
      wait_done($sformatf("sites after the link reset at offset %0d", offset));
      wait_link(100);
      run_stop();
      wait_idle("stop after an offset");
    end

    // Pending parent send
    note("link reset while a partial waits on the parent port");
    extent = pack_extent(2, 2, 2, 1);
    set_extent(2, 2, 2, 1);
    set_id(2, 1'b0, 0, 1'b0);
    set_tree(1'b0, 6, 8'h00);
    run_start();
    tx_ready_percent[6] = 0;
    pending_word_port = 6;
    pending_word_seen = 1'b0;
    queue_sweep('{5}, extent);
    while (!pending_word_seen) @(posedge clk_link);
    wait_link(10);
    link_pin(1'b0);
    wait_link(3);
    model_link_reset();
    wait_link(2);
    #(link_period_ns * 0.4);
    wait_safe();
    rst_link_n = 1'b1;
    pending_word_port = -1;
    tx_ready_percent[6] = 100;
    wait_link(40);
    reg_expect(REG_OPEN, 32'h0, '1, "OPEN after the link reset with a partial waiting");
    queue_sweep('{5}, extent, 0, 2);
    queue_sweep('{6}, extent, 0, 2);
    wait_done("sites of closed IDs after the link reset");
    check_flags(FLAG_SITE_CLOSED, 16'hFFFF, '0, "pending parent send", FLAG_GATHER_DROPPED);
    restart_run();
    queue_sweep('{6}, extent);
    wait_done("rid 6 after the restart");
    check_flags('0, '0, '0, "rid 6 after the restart");
    run_stop();
    wait_idle("stop after the pending send");

    // Late broadcast after an abort
    note("late broadcast after an abort");
    set_tree(1'b0, 6, 8'h09);
    run_start();
    parent_hold = 1'b1;
    children_send(3, link_cycle);
    queue_sweep('{3}, extent);
    wait_done("partial of rid 3 to the parent");
    link_reset_pulse();
    model_link_reset();
    children_reset();
    wait_link(20);
    parent_hold = 1'b0;
    rx_push(6, {1'b1, 4'd3}, parent_held.pop_front().data, link_cycle);
    wait_core(300);
    check_flags(FLAG_RX_UNEXPECTED, 16'hFFFF, '0, "late broadcast", FLAG_GATHER_DROPPED);
    restart_run();
    children_send(3, link_cycle);
    queue_sweep('{3}, extent);
    wait_done("rid 3 after the late broadcast");
    check_flags('0, '0, '0, "rid 3 after the late broadcast");
    run_stop();
    wait_idle("stop after the late broadcast");

    // Stored child partial lost to a link reset
    note("link reset with a child partial stored for an ID still accumulating");
    extent = pack_extent(2, 2, 2, 2);
    set_extent(2, 2, 2, 2);
    set_tree(1'b1, 0, 8'h04);
    run_start();
    children_send(5, link_cycle);
    queue_sweep('{5}, extent, 0, 8);
    wait_done("first half of rid 5");
    wait_link(40);
    link_pin(1'b0);
    wait_link(3);
    model_link_reset();
    children_reset();
    wait_link(2);
    #(link_period_ns * 0.4);
    wait_safe();
    rst_link_n = 1'b1;
    wait_link(20);
    queue_sweep('{5}, extent, 8, 8);
    wait_done("second half of rid 5");
    wait_idle("engine after the aborted reduction");
    reg_expect(REG_OPEN, 32'h0, '1, "OPEN after the link reset with a child partial stored");
    check_flags(FLAG_SITE_CLOSED, 16'hFFFF, '0, "stored child partial lost", FLAG_GATHER_DROPPED);
    restart_run();
    children_send(5, link_cycle);
    queue_sweep('{5}, extent);
    wait_done("rid 5 after the restart");
    check_flags('0, '0, '0, "reset_link");

    // Murphi case M1: link reset with a child partial stored for an idle ID
    note("case M1: link reset with a child partial stored for an ID with no site counted");
    run_stop();
    wait_idle("stop before case M1");
    clear_ids();
    extent = pack_extent(2, 2, 2, 2);
    set_extent(2, 2, 2, 2);
    set_tree(1'b1, 0, 8'h05);
    set_id(0, 1'b0, 0, 1'b0);
    run_start();
    rx_push(2, {1'b0, 4'd0}, 64'h3FF0_0000_0000_0000, link_cycle);
    wait_link(30);
    link_pin(1'b0);
    wait_link(16);
    link_pin(1'b1);

    model_link_reset();
    wait_link(8);
    reg_expect(REG_ABORTED, 32'hFFFF, '1, "case M1 ABORTED after the link reset");
    reg_expect(REG_OPEN, 32'h0, '1, "case M1 OPEN after the link reset");
    wait_idle("case M1 after the link reset", 400);
    queue_sweep('{0}, extent);
    while (site_queue.size() > 0 || site_valid) @(posedge clk_core);
    rx_push(0, {1'b0, 4'd0}, 64'h4000_0000_0000_0000, link_cycle);
    rx_push(2, {1'b0, 4'd0}, 64'h4008_0000_0000_0000, link_cycle);
    wait_core(400);
    reg_expect(REG_STATUS, 32'h1, '1, "case M1 STATUS after the discarded reduction");
    check_flags(FLAG_SITE_CLOSED | FLAG_RX_UNEXPECTED, 16'hFFFF, '0, "case M1");

    // Link resets alone against the link-side flags
    note("rst_link_n alone: an event in flight, a clear near the fall, words dropped in the reset");
    reset_flag_trials(PIN_LINK);
    run_stop();
    wait_idle("stop after the link resets");
    check_flags('0, '0, '0, "flags through link resets");

    // Late broadcast after an abort, sampled shortly before run is set again
    // The parent answers the next partial 200 clk_link cycles after it, so a result before that is the late word.
    note("late broadcast after an abort, sampled 5 to 7 ns before the write that sets run takes effect");
    clear_ids();
    extent = pack_extent(2, 1, 1, 1);
    set_extent(2, 1, 1, 1);
    set_tree(1'b0, 6, 8'h00);
    set_id(3, 1'b0, 0, 1'b0);
    for (int phase = 0; phase < 4; phase++) begin
      string       what;
      logic [31:0] flags;
      what = $sformatf("late broadcast after an abort, phase %0d", phase);
      run_start();
      parent_hold = 1'b1;
      queue_sweep('{3}, extent);
      wait_done($sformatf("%s, partial of rid 3", what));
      link_pin(1'b0);
      wait_link(10);
      link_pin(1'b1);
      model_link_reset();
      children_reset();
      wait_link(20);
      run_stop();
      wait_idle({what, ", after the abort"});
      parent_held.delete();
      parent_hold = 1'b0;
      parent_delay = 200;
      late_broadcast_restart(3, 64'hC01D_0000_0000_0000, 5.0, phase, what);
      wait_link(20);
      queue_sweep('{3}, extent);
      wait_done({what, ", next reduction"});
      parent_delay = 40;
      while (rx_queue[6].size() > 0) @(posedge clk_link);
      wait_link(40);
      reg_read(REG_FLAGS, flags);
      if (!flags[2]) fail($sformatf("%s: FLAGS %h after the next reduction, expected rx_unexpected for the late word", what, flags));

      // Close the IDs, so that a word kept by mistake cannot reach the next case
      run_stop();
      wait_idle({what, ", stop after the case"});
      reg_write(REG_FLAGS, 32'h7F);
      reg_write(REG_ABORTED, 32'hFFFF);
      wait_fab(4);
    end
    check_flags('0, '0, '0, "late broadcasts after an abort");

    // Link reset across one clk_link edge after a broadcast has been sent
    // The reset reaches both sides of the holding register, and the broadcast already taken must not be sent again.
    note("rst_link_n low across one rising clk_link edge, after a broadcast has been sent and taken");
    clear_ids();
    extent = pack_extent(1, 1, 1, 1);
    set_extent(1, 1, 1, 1);
    set_tree(1'b1, 0, 8'h02);
    set_id(8, 1'b0, 0, 1'b0);
    for (int phase = 0; phase < 5; phase++) begin
      string  what;
      real    edge_moment;
      real    rise;
      longint sent;
      what = $sformatf("rst_link_n across one clk_link edge, phase %0d", phase);
      run_start();
      children_reset();
      children_send(8, link_cycle);
      site_queue.push_back(random_site(8, pack_coord(0, 0, 0, 0)));
      wait_done({what, ", reduction before the reset"});
      wait_link(20);
      sent = broadcasts_seen[1];
      align_link(phase);
      edge_moment = $realtime + 3.0 * link_period_ns;
      #(edge_moment - 0.24 * period_ns - $realtime);
      rst_link_n = 1'b0;
      rise = safe_moment(edge_moment + 0.24 * period_ns);
      #(rise - $realtime);
      rst_link_n = 1'b1;
      if (link_pulse_edges != 1) fail($sformatf("bench: %s, the pin was low over %0d clk_link edges", what, link_pulse_edges));
      model_link_reset();
      children_reset();

      // Watch the port for 400 ns after the rise
      wait_link(200);
      if (broadcasts_seen[1] != sent) begin
        fail($sformatf("%s: port 1 sent %0d broadcasts after the reset, expected none", what, broadcasts_seen[1] - sent));
      end
      check_flags('0, 16'hFFFF, '0, what);
      run_stop();
      wait_idle({what, ", stop after the case"});
    end

    // Quiet time after a link reset across one edge and across ten
    note("first stored receive word after rst_link_n low across one rising clk_link edge and across ten");
    clear_ids();
    set_tree(1'b1, 0, 8'h04);
    run_start();
    for (int phase = 0; phase < 5; phase++) quiet_time_trials(PIN_LINK, 1, phase);
    for (int phase = 0; phase < 5; phase += 2) quiet_time_trials(PIN_LINK, 10, phase);
    run_stop();
    wait_idle("stop after the quiet times");
    check_flags('0, '0, '0, "quiet time after a link reset");

    // Link reset that no clk_link edge samples
    unsampled_pulses(PIN_LINK);

    // Clears of ABORTED and site_closed at the edge where an event reaches them
    note("clear of ABORTED and of FLAGS.site_closed at the edge where their next event reaches the register");
    clear_ids();
    extent = pack_extent(2, 2, 2, 2);
    set_extent(2, 2, 2, 2);
    set_tree(1'b1, 0, 8'h00);
    set_id(4, 1'b0, 0, 1'b0);
    run_start();
    for (int phase = 0; phase < 4; phase++) core_clear_trial(EVENT_ABORT, phase);
    link_reset_pulse();
    model_link_reset();
    wait_link(20);
    site_queue.push_back(random_site(4, pack_coord(0, 0, 0, 0)));
    wait_core(20);
    reg_expect(REG_FLAGS, FLAG_SITE_CLOSED, '1, "a site of a closed ID before the site_closed clears,");
    for (int phase = 0; phase < 4; phase++) core_clear_trial(EVENT_SITE_CLOSED, phase);
    run_stop();
    wait_idle("stop after the clears of core-side bits");
    check_flags(FLAG_SITE_CLOSED, 16'hFFFF, '0, "clears of core-side bits");
  endtask

  // Release rst_fab_n after the edge at which the AHB master starts, from a process of its own.
  // A fork with join here is not used because Verilator loses its sync variable when it splits functions.
  bit fab_release = 1'b0;

  initial forever begin
    wait (fab_release);
    @(posedge clk_fab);
    #(period_ns * 0.3);
    wait_safe();
    rst_fab_n = 1'b1;
    fab_release = 1'b0;
  end

  task automatic test_reset_fab();
    logic [31:0] extent;
    watchdog_ns = 100000.0;

    // Flags that the fabric reset must clear
    extent = pack_extent(4, 4, 4, 2);
    set_extent(4, 4, 4, 2);
    set_depth(2);
    set_tree(1'b1, 0, 8'h00);
    set_id(0, 1'b0, 0, 1'b0);
    set_id(1, 1'b1, 2, 1'b0);
    run_start();
    link_pin(1'b0);
    wait_link(4);
    rx_push(1, {1'b0, 4'd9}, random_double(), link_cycle);
    wait_link(4);
    #(link_period_ns * 0.4);
    wait_safe();
    rst_link_n = 1'b1;
    model_link_reset();
    wait_link(20);
    restart_run();
    site_queue.push_back(random_site(1, pack_coord(0, 0, 0, 0)));
    wait_core(20);
    reg_expect(REG_FLAGS, FLAG_RX_IN_RESET | FLAG_PARITY_ERROR, '1, "flags before the fabric reset");
    reg_expect(REG_ABORTED, 32'hFFFF, '1, "ABORTED before the fabric reset");

    // Fabric reset in mid-traffic, with the feed paused because a site that meets the fall of run may be issued or kept
    note("fabric reset in mid-traffic");
    queue_sweep('{0, 1}, extent, 0, 60);
    wait_accepted(sites_accepted + 40);
    feed_hold = 1'b1;
    while (site_valid) @(posedge clk_core);
    wait_core(12);
    fab_pin(1'b0);
    model_stop();
    wait_fab(3);
    for (int cycle = 0; cycle < 4; cycle++) begin
      @(posedge clk_fab);
      if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) fail("ahb_readyout low or ERROR in reset");
    end

    // Transfers at the first three edges after the rise
    ahb_add(1'b1, REG_EXTENT, 32'h0101_0101);
    ahb_add(1'b0, REG_EXTENT);
    ahb_add(1'b0, REG_EXTENT);
    fab_release = 1'b1;
    ahb_run();
    ahb_expect(0, 1'b0, "write at the first edge after rst_fab_n rises", 0);
    ahb_expect(1, 1'b0, "read at the second edge");
    ahb_expect_data(1, 32'h0, '1, "read at the second edge");
    ahb_expect(2, 1'b0, "read at the third edge");
    feed_hold = 1'b0;
    ahb_expect_data(2, 32'h0808_0808, '1, "EXTENT at the third edge");
    config_extent = 32'h0808_0808;
    config_depth = 1;
    config_root = 1'b1;
    config_children = '0;
    for (int rid = 0; rid < id_count; rid++) config_id[rid] = '0;

    // Register state after the reset
    reg_expect(REG_CTRL, 32'h0, '1, "after rst_fab_n");
    reg_expect(REG_GATHER, 32'h1, '1, "after rst_fab_n");
    reg_expect(REG_TREE, 32'h1, '1, "after rst_fab_n");
    reg_expect(REG_IDCFG + 12'd4, 32'h0, '1, "after rst_fab_n");
    reg_expect(REG_FLAGS, 32'h0, '1, "after rst_fab_n");
    reg_expect(REG_ABORTED, 32'h0, '1, "after rst_fab_n");
    reg_expect(REG_PORTFLAGS, 32'h0, '1, "after rst_fab_n");
    wait_idle("stop after rst_fab_n");
    reg_expect(REG_OPEN, 32'h0, '1, "OPEN after rst_fab_n");
    reg_expect(REG_STATUS, 32'h0, '1, "STATUS after rst_fab_n");
    if (pending_results() != 0) fail("bench: results still expected after the fabric reset");

    // Receive word in the first cycle after the pin rises is stored
    note("receive word in the first clk_link cycle after rst_fab_n rises");
    fab_pin(1'b0);
    wait_fab(FAB_RESET_EDGES);
    @(posedge clk_link);
    rx_push(5, {1'b0, 4'd2}, random_double(), link_cycle + 1);
    @(posedge clk_link);
    #(link_period_ns * 0.4);
    wait_safe();
    rst_fab_n = 1'b1;
    wait_core(300);
    check_flags(FLAG_RX_UNEXPECTED, '0, '0, "word after rst_fab_n");

    // Restart with the site that waited through the reset
    note("restart after the fabric reset");
    extent = pack_extent(4, 4, 2, 2);
    set_extent(4, 4, 2, 2);
    set_id(0, 1'b0, 0, 1'b0);
    set_id(1, 1'b1, 0, 1'b0);
    site_queue.delete();
    run_start();
    if (site_valid) wait_accepted(sites_accepted + 1);
    wait_core(4);
    for (int rid = 0; rid < 2; rid++) begin
      queue_sweep('{rid}, extent, 0, model_target(rid) - model_count[rid]);
    end
    wait_done("reductions after the fabric reset");
    check_flags('0, '0, '0, "reset_fab");

    // Fabric resets alone against the link-side flags
    note("rst_fab_n alone: a clear just before the fall, every port flooded through the reset");
    fab_flag_trials();
    wait_idle("stop after the fabric resets");
    wait_core(300);
    reg_write(REG_FLAGS, 32'h7F);
    reg_write(REG_PORTFLAGS, 32'hFFFF);
    wait_fab(10);
    check_flags('0, '0, '0, "flags through fabric resets");
  endtask

  logic [447:0] special_sites [128];
  logic [63:0]  special_file_results [8];

  task automatic test_special();
    int           file;
    int           counts [8];
    site_t        site;
    logic [63:0]  value;
    logic [31:0]  data;
    watchdog_ns = 100000.0;

    // Reference model cases
    file = $fopen("tests/cases/special_sites.hex", "r");
    if (file == 0) begin
      fail("cannot read tests/cases/special_sites.hex");
    end else begin
      $fclose(file);
      file = $fopen("tests/cases/special_results.hex", "r");
      if (file == 0) begin
        fail("cannot read tests/cases/special_results.hex");
      end else begin
        $fclose(file);
        $readmemh("tests/cases/special_sites.hex", special_sites);
        $readmemh("tests/cases/special_results.hex", special_file_results);
        note($sformatf("special values from the reference model, 128 sites, rids 0 to 7, %0d lanes", lanes));
        set_extent(2, 2, 2, 2);
        set_tree(1'b1, 0, 8'h00);
        for (int rid = 0; rid < 8; rid++) begin
          set_id(rid, 1'(rid & 1), 0, 1'b0);
          special_result[rid] = special_file_results[rid];
          special_used[rid] = 1'b0;
          counts[rid] = 0;
        end
        special_mode = 1'b1;
        run_start();
        for (int line = 0; line < 128; line++) begin
          site.a = special_sites[line][447:256];
          site.b = special_sites[line][255:64];
          site.coord = special_sites[line][63:32];
          site.rid = special_sites[line][3:0];
          if (site.rid < 8) counts[site.rid]++;
          site_queue.push_back(site);
        end
        for (int rid = 0; rid < 8; rid++) begin
          if (counts[rid] != 16) fail($sformatf("special_sites.hex holds %0d sites of rid %0d", counts[rid], rid));
        end
        wait_done("special values");
        for (int rid = 0; rid < 8; rid++) begin
          if (!special_used[rid]) fail($sformatf("special rid %0d gave no reduction", rid));
        end
        special_mode = 1'b0;
        check_flags('0, '0, '0, "special values");
        run_stop();
        wait_idle("stop after special values");
      end
    end

    // Receive overrun on every port
    note("receive overrun: sixteen words a cycle on every port");
    set_extent(2, 2, 2, 2);
    set_tree(1'b1, 0, 8'h00);
    run_start();
    for (int link = 0; link < link_count; link++) begin
      rx_spacing[link] = 1;
      for (int rid = 0; rid < id_count; rid++) rx_push(link, {1'b0, 4'(rid)}, random_double(), link_cycle + 2);
    end
    wait_link(40);
    wait_core(400);
    for (int link = 0; link < link_count; link++) rx_spacing[link] = 8;
    check_flags(FLAG_RX_OVERRUN | FLAG_RX_UNEXPECTED, '0, 16'h00FF, "receive overrun");
    wait_fab(10);
    check_flags('0, '0, '0, "flags cleared after the overrun");

    // Flood seven ports and keep the eighth at the 8-cycle spacing, for each port in turn
    // The arbiter serves the ports round robin, so the kept port has a turn in every eight writes and never
    // fills its storage, while every flooded port overruns. Flooded words can also meet occupied entries.
    note("receive overrun on seven ports, the eighth at the 8-cycle spacing and never dropped");
    for (int kept = 0; kept < link_count; kept++) begin
      for (int link = 0; link < link_count; link++) begin
        rx_spacing[link] = (link == kept) ? 8 : 1;
        for (int word = 0; word < ((link == kept) ? 6 : 48); word++) begin
          rx_push(link, {1'b0, 4'(word)}, random_double(), link_cycle + 2);
        end
      end
      wait_link(60);
      wait_core(300);
      reg_read(REG_PORTFLAGS, data);
      if (data[7:0] !== ~8'(1 << kept) || data[8 + kept] !== 1'b0 || data[31:16] !== 0) begin
        fail($sformatf("port %0d kept the spacing with the others flooded: PORTFLAGS %h", kept, data));
      end
      reg_read(REG_FLAGS, data);
      if ((data & ~FLAG_RX_OCCUPIED) !== (FLAG_RX_OVERRUN | FLAG_RX_UNEXPECTED)) begin
        fail($sformatf("port %0d kept the spacing with the others flooded: FLAGS %h", kept, data));
      end
      reg_write(REG_FLAGS, 32'h7F);
      reg_write(REG_PORTFLAGS, 32'hFFFF);
      wait_fab(10);
    end
    for (int link = 0; link < link_count; link++) rx_spacing[link] = 8;
    check_flags('0, '0, '0, "flags cleared after the flooded ports");

    // A second word for an occupied entry
    note("receive word for an occupied entry");
    run_stop();
    wait_idle("stop before the occupied case");
    set_tree(1'b1, 0, 8'h04);
    set_id(1, 1'b0, 0, 1'b0);
    run_start();
    children_send(1, link_cycle);
    value = random_double();
    rx_push(2, {1'b0, 4'd1}, value, link_cycle + 16);
    wait_link(60);
    queue_sweep('{1}, pack_extent(2, 2, 2, 2));
    wait_done("reduction with an occupied entry");
    check_flags(FLAG_RX_OCCUPIED, '0, 16'h0400, "occupied entry");

    // Reduce sites whose a words are all signed zeros
    note("all-zero reductions, kinds 0 and 1, every product a signed zero");
    run_stop();
    wait_idle("stop before the all-zero reductions");
    set_tree(1'b1, 0, 8'h00);
    set_id(2, 1'b0, 0, 1'b0);
    set_id(3, 1'b1, 0, 1'b0);
    run_start();
    zero_expected[2] = 1'b1;
    zero_expected[3] = 1'b1;
    queue_sweep('{2, 3, 2, 3}, pack_extent(2, 2, 2, 2), 0, -1, 1'b1);
    wait_done("all-zero reductions");
    zero_expected[2] = 1'b0;
    zero_expected[3] = 1'b0;
    if (zero_results != 4) fail($sformatf("%0d all-zero results seen, expected 4", zero_results));
    check_flags('0, '0, '0, "all-zero reductions");
  endtask

  // Set run with a broadcast from the parent sampled shortly before the write takes effect
  // The broadcast comes at the last clk_link edge at least gap ns before that edge, while every ID is still
  // closed. A refused write is repeated once STATUS[4:1] reads 0, and the word stays one of the closed IDs.
  task automatic late_broadcast_restart(int rid, logic [63:0] value, real gap, int phase, string what);
    real write_edge;
    real word_edge;
    bit  refused;
    int  tries;
    align_write(7, phase);
    write_edge = $realtime + 7.0 * fab_period();
    word_edge = link_edge_until(write_edge - gap);
    trial_name = what;
    arrivals_start();
    rx_word_at(run_parent, {1'b1, 4'(rid)}, value, word_edge);
    for (int step = 0; step < 4; step++) ahb_add(1'b0, REG_OPEN);
    ahb_add(1'b1, REG_CTRL, 32'h1);
    ahb_steps[4].starts_run = 1'b1;
    ahb_run();
    arrival_watch = 1'b0;
    arrivals_check();
    if (ahb_got_time[4] + fab_period() < write_edge - 0.01 || ahb_got_time[4] + fab_period() > write_edge + 0.01) begin
      fail($sformatf("bench: %s, the write took effect at %0.2f ns instead of %0.2f ns", what,
                     ahb_got_time[4] + fab_period(), write_edge));
    end
    for (int step = 0; step < 4; step++) begin
      if (ahb_got_data[step] != 0) fail($sformatf("%s: OPEN %h before run was set, expected 0", what, ahb_got_data[step]));
    end

    // Repeat a refused write
    refused = ahb_got_error[4];
    tries = 1;
    while (refused && tries < 20) begin
      wait_idle({what, ", after a refused write of run"});
      ahb_add(1'b1, REG_CTRL, 32'h1);
      ahb_steps[0].starts_run = 1'b1;
      ahb_run();
      refused = ahb_got_error[0];
      tries++;
    end
    if (refused) fail($sformatf("%s: run could not be set again", what));
    note($sformatf("  %s: broadcast sampled %0.2f ns before the write of run took effect, run set by write %0d",
                   what, write_edge - word_edge, tries));
  endtask

  // Let the queued sites go and the folds end, then check that the IDs wait for a child partial
  task automatic wait_child_partial(string what);
    logic [31:0] status;
    int          polls;
    while (site_queue.size() > 0 || site_valid) @(posedge clk_core);
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[2:1] != 0 && polls < 1000);
    wait_core(200);
    reg_expect(REG_STATUS, 32'h9, '1, what);
  endtask

  task automatic test_stop();
    logic [31:0] extent;
    logic [31:0] status;
    longint      start;
    int          polls;
    bit          busy_seen;
    int          rids [$];
    logic [63:0] late [IDS];
    string       settle_reads;
    int          settle_step;
    int          crossing;
    watchdog_ns = 100000.0;
    extent = pack_extent(8, 4, 4, 2);
    set_extent(8, 4, 4, 2);
    set_tree(1'b1, 0, 8'h00);
    set_id(2, 1'b0, 0, 1'b0);
    set_id(4, 1'b1, 0, 1'b0);
    set_id(6, 1'b0, 0, 1'b0);
    run_start();

    // Stop with two IDs part way
    note("clear run with rids 2 and 6 at 150 of 256 sites");
    for (int index = 0; index < 256; index++) begin
      site_queue.push_back(random_site(4, lattice_coord(index, extent)));
      if (index < 150) begin
        site_queue.push_back(random_site(2, lattice_coord(index, extent)));
        site_queue.push_back(random_site(6, lattice_coord(index, extent)));
      end
    end
    wait_done("rid 4 complete, rids 2 and 6 part way");
    wait_core(10);
    ahb_add(1'b1, REG_CTRL, 32'h0);
    ahb_steps[0].stops_run = 1'b1;
    ahb_add(1'b1, REG_CTRL, 32'h1);
    ahb_add(1'b0, REG_STATUS);
    ahb_run();
    ahb_expect(0, 1'b0, "clear run");
    ahb_expect(1, 1'b1, "set run straight after clearing it");
    ahb_expect(2, 1'b0, "STATUS read straight after a refused write");
    status = ahb_got_data[2];
    note($sformatf("  STATUS after the stop began %h", status));
    if (status[0]) fail("STATUS.run_seen still set after run was cleared");
    wait_idle("stop");
    reg_expect(REG_OPEN, 32'h0, '1, "OPEN after the stop");
    reg_expect(REG_CTRL, 32'h0, '1, "CTRL after the refused set");

    // Restart on a smaller lattice
    note("restart on 4x4x2x2 and stream rids 2 and 6 from their first site");
    extent = pack_extent(4, 4, 2, 2);
    set_extent(4, 4, 2, 2);
    run_start();
    queue_sweep('{2, 6}, extent);
    wait_done("rids 2 and 6 after the stop");

    // Sites offered during a stop wait for the next run
    note("clear run part way, sites offered during the stop wait in the skid buffer");
    queue_sweep('{2, 6}, extent, 0, 20);
    while (site_queue.size() > 0 || site_valid) @(posedge clk_core);
    wait_core(12);
    run_stop();
    reg_read(REG_STATUS, status);
    if (status[0]) fail($sformatf("STATUS %h after clearing run", status));
    queue_sweep('{2, 6}, extent, 20, 4);
    wait_idle("stop with sites offered");
    wait_core(20);
    if (site_ready) fail("site_ready high with two sites waiting while run is clear");
    if (model_waiting.size() != 2) fail($sformatf("%0d sites accepted while run is clear, expected 2", model_waiting.size()));
    site_queue.delete();
    run_start();
    if (site_valid) wait_accepted(sites_accepted + 1);
    wait_core(4);
    for (int rid = 2; rid <= 6; rid += 4) begin
      queue_sweep('{rid}, extent, 0, model_target(rid) - model_count[rid]);
    end
    wait_done("rids 2 and 6 after a stop while streaming");
    check_flags('0, '0, '0, "stop");

    // Sites offered on every cycle across the write that clears run
    // A site transferred at the edge W at which the write takes effect, or earlier, belongs to the stopped run and
    // is dropped with it. One transferred later waits for the next run, whose result shows which run took it.
    note("sites of rid 2 offered on every cycle across the write that clears run, at six clk_core offsets");
    crossing = 0;
    for (int offset = 0; offset < 6; offset++) begin
      real waited;
      run_start();
      queue_sweep('{2}, extent, 0, 40);
      wait_core(20 + offset);
      run_stop();
      wait_idle($sformatf("stop across the feed, offset %0d", offset));
      site_queue.delete();
      waited = (model_waiting.size() == 0) ? -1.0 : model_waiting_since - model_stop_edge;
      if (waited > 0.5 * period_ns && waited < 1.5 * period_ns) crossing++;
      note($sformatf("  offset %0d: %0d sites wait for the next run, the first transferred %0.2f ns after W",
                     offset, model_waiting.size(), waited));
      run_start();
      if (site_valid) wait_accepted(sites_accepted + 1);
      wait_core(4);
      queue_sweep('{2}, extent, 0, model_target(2) - model_count[2]);
      wait_done($sformatf("rid 2 after a stop across the feed, offset %0d", offset));
      run_stop();
      wait_idle($sformatf("stop after the feed case, offset %0d", offset));
    end
    if (crossing == 0) fail("bench: no stop across the feed had a site transferred one clk_core cycle after W");
    check_flags('0, '0, '0, "stop across the feed");

    // Murphi case M2: run set again while a stale child word is stored
    note("case M2: run set again while a child partial of the stopped run is stored");
    run_stop();
    wait_idle("stop before case M2");
    clear_ids();
    extent = pack_extent(2, 2, 2, 2);
    set_extent(2, 2, 2, 2);
    set_tree(1'b0, 1, 8'h01);
    set_id(0, 1'b0, 0, 1'b0);
    run_start();
    rx_push(0, {1'b0, 4'd0}, 64'h4008_0000_0000_0000, link_cycle);
    wait_link(30);
    run_stop();
    start = core_cycle;
    polls = 0;
    busy_seen = 1'b0;
    forever begin
      ahb_add(1'b0, REG_STATUS);
      ahb_add(1'b1, REG_CTRL, 32'h1);
      ahb_steps[1].starts_run = 1'b1;
      ahb_run();
      polls++;
      if (ahb_got_data[0][3]) busy_seen = 1'b1;
      if (!ahb_got_error[1]) break;
      if (polls > 200) begin
        fail("case M2: run could not be set again");
        break;
      end
    end
    note($sformatf("  run set again after %0d polls, %0d clk_core cycles after the stop, combine_busy %0s",
                   polls, core_cycle - start, busy_seen ? "seen" : "never seen"));
    wait_ports_open();
    children_send(0, link_cycle);
    queue_sweep('{0}, extent);
    wait_done("case M2 reduction after the restart");
    check_flags(FLAG_RX_UNEXPECTED, '0, '0, "case M2");

    // Stop every ID between its two child adds
    // Each ID adds link 0's partial and then waits for link 2's when run is cleared. In the next run
    // link 2's partial is stored before any site and link 0's comes after the lane fold, so every ID must
    // start its child adds afresh and wait for link 0.
    note("stop with every ID waiting for its second child partial, then the partials in the other order");
    run_stop();
    wait_idle("stop before the child-add case");
    extent = pack_extent(2, 2, 2, 1);
    set_extent(2, 2, 2, 1);
    set_tree(1'b1, 0, 8'h05);
    for (int rid = 0; rid < id_count; rid++) begin
      set_id(rid, 1'(rid & 1), 0, 1'b0);
      rids.push_back(rid);
    end
    run_start();
    for (int rid = 0; rid < id_count; rid++) begin
      child_expect[rid][0].push_back(random_double());
      child_expect[rid][2].push_back(random_double());
      rx_push(0, {1'b0, 4'(rid)}, child_expect[rid][0][0], link_cycle + 8 * rid);
    end
    queue_sweep(rids, extent);
    wait_child_partial("every ID waiting for the link 2 partial,");
    run_stop();
    wait_idle("stop with every ID waiting for a child partial");
    for (int rid = 0; rid < id_count; rid++) model_forget(rid);
    check_flags('0, '0, '0, "stop between child adds");

    run_start();
    for (int rid = 0; rid < id_count; rid++) begin
      late[rid] = random_double();
      child_expect[rid][0].push_back(late[rid]);
      child_expect[rid][2].push_back(random_double());
      rx_push(2, {1'b0, 4'(rid)}, child_expect[rid][2][0], link_cycle + 8 * rid);
    end
    wait_link(8 * 16 + 40);
    queue_sweep(rids, extent);
    wait_child_partial("every ID waiting for the link 0 partial,");
    for (int rid = 0; rid < id_count; rid++) rx_push(0, {1'b0, 4'(rid)}, late[rid], link_cycle + 8 * rid);
    wait_done("reductions with link 2's partials first");
    check_flags('0, '0, '0, "child adds after the stop");

    // Sites transferred before the stop and held in the skid buffer
    // Reduction 1 of rid 5 cannot drain while reduction 0 waits for its broadcast, so the intake stalls and the
    // two sites of rid 9 behind it stay in the skid buffer until run is cleared. They belong to the stopped run,
    // so the first partial of rid 9 in the next run must hold only the two sites sent after the restart.
    note("two sites transferred before the stop and held behind a stalled drain, then a restart");
    run_stop();
    wait_idle("stop before the stalled-drain case");
    clear_ids();
    extent = pack_extent(2, 1, 1, 1);
    set_extent(2, 1, 1, 1);
    set_tree(1'b0, 2, 8'h00);
    set_id(5, 1'b0, 0, 1'b0);
    set_id(9, 1'b1, 0, 1'b0);
    children_reset();
    run_start();
    parent_hold = 1'b1;
    queue_sweep('{5}, extent);
    wait_done("partial of rid 5, reduction 0");
    queue_sweep('{5}, extent);
    queue_sweep('{9}, extent);
    wait_accepted(sites_accepted + 4);
    wait_core(40);
    if (site_ready) fail("site_ready high with two sites of rid 9 held behind the drain of rid 5");
    run_stop();
    wait_idle("stop with two sites in the skid buffer");
    model_forget(5);
    model_forget(9);
    parent_held.delete();
    parent_hold = 1'b0;
    run_start();
    queue_sweep('{9}, extent);
    wait_done("rid 9 after the stop");
    check_flags('0, '0, '0, "sites held in the skid buffer at a stop");

    // Reduction word held on its port through a stop
    // A root's broadcast and a non-root's partial are held by link_tx_ready on port 3. combine_busy must stay set
    // until the word is transferred, also after run is cleared, so the stop lasts and run cannot be set again.
    for (int variant = 0; variant < 2; variant++) begin
      string what;
      int    reads;
      int    misses;
      if (variant == 0) what = "root broadcast held on port 3";
      else what = "non-root partial held on port 3";
      note($sformatf("%s through a stop", what));
      run_stop();
      wait_idle($sformatf("stop before the %s", what));
      clear_ids();
      extent = pack_extent(1, 1, 1, 1);
      set_extent(1, 1, 1, 1);
      if (variant == 0) set_tree(1'b1, 0, 8'h08);
      else set_tree(1'b0, 3, 8'h00);
      set_id(7, 1'b0, 0, 1'b0);
      children_reset();
      run_start();
      tx_ready_percent[3] = 0;
      pending_word_port = 3;
      pending_word_seen = 1'b0;
      parent_hold = 1'b1;
      if (variant == 0) children_send(7, link_cycle);
      site_queue.push_back(random_site(7, pack_coord(0, 0, 0, 0)));
      for (int cycle = 0; cycle < 2000 && !pending_word_seen; cycle++) @(posedge clk_link);
      if (!pending_word_seen) fail($sformatf("%s: no reduction word offered", what));
      wait_core(100);
      if (result_expect[7].size() != 0) fail($sformatf("%s: the result was not transferred", what));
      reg_expect(REG_STATUS, 32'h9, '1, {what, " while running,"});

      // Read STATUS from the clear for 600 clk_core cycles
      run_stop();
      start = core_cycle;
      reads = 0;
      misses = 0;
      while (core_cycle - start < 600) begin
        reg_read(REG_STATUS, status);
        reads++;
        if (!status[3]) begin
          if (misses == 0) begin
            fail($sformatf("%s: STATUS %h %0d clk_core cycles after run was cleared, with the word not transferred, expected combine_busy set",
                           what, status, core_cycle - start));
          end
          misses++;
        end
      end
      if (!link_tx_valid[3]) fail($sformatf("%s: link_tx_valid[3] fell with link_tx_ready[3] held low", what));
      note($sformatf("  %0d of %0d STATUS reads over 600 clk_core cycles after the clear had combine_busy clear",
                     misses, reads));
      ahb_add(1'b1, REG_CTRL, 32'h1);
      ahb_steps[0].starts_run = 1'b1;
      ahb_run();
      ahb_expect(0, 1'b1, {what, ", set run before the word is transferred"});

      // Let the word go
      tx_ready_percent[3] = 100;
      wait_done($sformatf("%s, transfer after the stop", what));
      pending_word_port = -1;
      wait_idle($sformatf("stop after the %s", what));
      parent_held.delete();
      parent_hold = 1'b0;
      check_flags('0, '0, '0, what);
    end

    // Clear run with every ID open and nothing counted
    // STATUS.stopping must be read as 1 at least once after the clearing write, and a write of run = 1 straight
    // after it must get ERROR. The same reads follow a clear with sites counted and the lanes idle.
    note("clear run with every ID open and no site counted, then set run straight after");
    run_stop();
    wait_idle("stop before the idle stops");
    clear_ids();
    extent = pack_extent(2, 2, 2, 1);
    set_extent(2, 2, 2, 1);
    set_tree(1'b1, 0, 8'h00);
    set_id(2, 1'b0, 0, 1'b0);
    set_id(6, 1'b1, 0, 1'b0);
    run_start();
    wait_core(20);
    reg_expect(REG_OPEN, 32'hFFFF, '1, "OPEN before an idle stop");
    ahb_add(1'b1, REG_CTRL, 32'h0);
    ahb_steps[0].stops_run = 1'b1;
    ahb_add(1'b1, REG_CTRL, 32'h1);
    ahb_steps[1].starts_run = 1'b1;
    for (int step = 0; step < 6; step++) ahb_add(1'b0, REG_STATUS);
    ahb_run();
    ahb_expect(0, 1'b0, "clear run with every ID open and no site counted");
    ahb_expect(1, 1'b1, "set run straight after clearing it with every ID open and no site counted");
    note($sformatf("  STATUS after the second write %h %h %h %h %h %h", ahb_got_data[2], ahb_got_data[3],
                   ahb_got_data[4], ahb_got_data[5], ahb_got_data[6], ahb_got_data[7]));
    if (!ahb_got_error[1]) run_stop();
    wait_idle("idle stop");
    for (int variant = 0; variant < 2; variant++) begin
      string what;
      string seen;
      bit    stopping_seen;
      if (variant == 0) what = "clear run with no site counted";
      else what = "clear run with sites counted and the lanes idle";
      run_start();
      if (variant == 1) begin
        queue_sweep('{2, 6}, extent, 0, 5);
        while (site_queue.size() > 0 || site_valid) @(posedge clk_core);
        polls = 0;
        do begin
          reg_read(REG_STATUS, status);
          polls++;
        end while (status != 32'h3 && polls < 200);
        if (status != 32'h3) fail($sformatf("%s: STATUS %h with five sites of two IDs counted, expected 00000003", what, status));
      end else begin
        wait_core(20);
      end
      ahb_add(1'b1, REG_CTRL, 32'h0);
      ahb_steps[0].stops_run = 1'b1;
      for (int step = 0; step < 8; step++) ahb_add(1'b0, REG_STATUS);
      ahb_run();
      ahb_expect(0, 1'b0, what);
      seen = "";
      stopping_seen = 1'b0;
      for (int step = 1; step < 9; step++) begin
        seen = {seen, $sformatf(" %h", ahb_got_data[step][7:0])};
        if (ahb_got_data[step][4]) stopping_seen = 1'b1;
      end
      note($sformatf("  %s: STATUS read straight after the clear%s", what, seen));
      if (!stopping_seen) fail($sformatf("%s: STATUS reads%s after the clear, expected stopping (bit 4) in one of them", what, seen));
      wait_idle(what);
    end
    check_flags('0, '0, '0, "idle stops");

    // Set run while the receive ports settle after a stop
    // The stop ends within a few cycles, but combine_busy stays set until 58 ns after the clearing write at the
    // earliest. A write of run = 1 that takes effect up to 50 ns after it must get ERROR and leave run clear.
    note("set run while the receive ports settle, 50 ns after the write that clears run");
    settle_step = int'($floor(50.0 / fab_period() + 1.0e-6)) - 1;
    run_start();
    wait_core(20);
    ahb_add(1'b1, REG_CTRL, 32'h0);
    ahb_steps[0].stops_run = 1'b1;
    for (int step = 1; step < settle_step; step++) ahb_add(1'b0, REG_STATUS);
    ahb_add(1'b1, REG_CTRL, 32'h1);
    ahb_steps[settle_step].starts_run = 1'b1;
    ahb_add(1'b0, REG_CTRL);
    ahb_add(1'b0, REG_OPEN);
    ahb_add(1'b0, REG_STATUS);
    ahb_run();
    ahb_expect(0, 1'b0, "clear run before the settle time");
    settle_reads = "";
    for (int step = 1; step < settle_step; step++) settle_reads = {settle_reads, $sformatf(" %h", ahb_got_data[step][7:0])};
    note($sformatf("  STATUS after the clear%s, write of run = 1 at %0.2f ns after the clear", settle_reads,
                   ahb_got_effect[settle_step] - ahb_got_effect[0]));
    if (ahb_got_effect[settle_step] - ahb_got_effect[0] > 50.01) begin
      fail($sformatf("bench: the write of run = 1 took effect %0.2f ns after the clear, planned 50 ns at most",
                     ahb_got_effect[settle_step] - ahb_got_effect[0]));
    end
    status = ahb_got_data[settle_step - 1];
    if (!status[3]) begin
      fail($sformatf("settle time after a stop: STATUS %h in the last read before the write of run = 1, expected combine_busy set",
                     status));
    end else if (status[4:1] != 4'b0100) begin
      fail($sformatf("bench: STATUS %h in the last read before the write of run = 1, so the stop has not ended", status));
    end
    ahb_expect(settle_step, 1'b1, "set run while the receive ports settle after a stop");
    ahb_expect_data(settle_step + 1, 32'h0, '1, "CTRL after a refused write in the settle time");
    ahb_expect_data(settle_step + 2, 32'h0, '1, "OPEN after a refused write in the settle time");
    ahb_expect_data(settle_step + 3, 32'h0, 32'h1, "STATUS.run_seen after a refused write in the settle time");
    if (!ahb_got_error[settle_step]) run_stop();
    wait_idle("settle time after a stop");
    run_start();
    queue_sweep('{2, 6}, extent);
    wait_done("reductions after a refused write in the settle time");
    check_flags('0, '0, '0, "settle time after a stop");

    // Late broadcast after a stop, sampled shortly before run is set again
    // The parent's broadcast for the cut reduction arrives while every ID is closed and must be discarded with
    // rx_unexpected however late it is judged. The parent answers the next partial 200 clk_link cycles after it,
    // and the next reduction must return that answer.
    note("late broadcast after a stop, sampled 6.5 to 8.5 ns before the write that sets run takes effect");
    run_stop();
    wait_idle("stop before the late broadcasts");
    clear_ids();
    extent = pack_extent(2, 1, 1, 1);
    set_extent(2, 1, 1, 1);
    set_tree(1'b0, 4, 8'h00);
    set_id(11, 1'b0, 0, 1'b0);
    for (int phase = 0; phase < 4; phase++) begin
      string       what;
      logic [63:0] stale;
      what = $sformatf("late broadcast after a stop, phase %0d", phase);
      run_start();
      parent_hold = 1'b1;
      queue_sweep('{11}, extent);
      wait_done($sformatf("%s, partial of rid 11", what));
      run_stop();
      wait_idle({what, ", stop"});
      if (parent_held.size() != 1) fail($sformatf("bench: %s, %0d answers held", what, parent_held.size()));
      stale = (parent_held.size() > 0) ? parent_held[0].data : random_double();
      parent_held.delete();
      parent_hold = 1'b0;
      parent_delay = 200;
      late_broadcast_restart(11, stale, 6.5, phase, what);
      wait_link(20);
      queue_sweep('{11}, extent);
      wait_done({what, ", next reduction"});
      parent_delay = 40;
      while (rx_queue[4].size() > 0) @(posedge clk_link);
      wait_link(40);
      reg_read(REG_FLAGS, status);
      if (!status[2]) fail($sformatf("%s: FLAGS %h after the next reduction, expected rx_unexpected for the late word", what, status));

      // Close the IDs, so that a word kept by mistake cannot reach the next case
      run_stop();
      wait_idle({what, ", stop after the case"});
      reg_write(REG_FLAGS, 32'h7F);
      wait_fab(4);
    end
    check_flags('0, '0, '0, "late broadcasts after a stop");
  endtask

  // Give every run its own process; one process holding all of them is slow to compile
  int     test_started = -1;
  bit     test_finished = 1'b0;

  initial begin wait (test_started == 0); test_workload(); test_finished = 1'b1; end
  initial begin wait (test_started == 1); test_ready(); test_finished = 1'b1; end
  initial begin wait (test_started == 2); test_ahb(); test_finished = 1'b1; end
  initial begin wait (test_started == 3); test_tree(); test_finished = 1'b1; end
  initial begin wait (test_started == 4); test_nonroot(); test_finished = 1'b1; end
  initial begin wait (test_started == 5); test_gather(); test_finished = 1'b1; end
  initial begin wait (test_started == 6); test_parity(); test_finished = 1'b1; end
  initial begin wait (test_started == 7); test_reset_core(); test_finished = 1'b1; end
  initial begin wait (test_started == 8); test_reset_link(); test_finished = 1'b1; end
  initial begin wait (test_started == 9); test_reset_fab(); test_finished = 1'b1; end
  initial begin wait (test_started == 10); test_special(); test_finished = 1'b1; end
  initial begin wait (test_started == 11); test_stop(); test_finished = 1'b1; end

  initial begin
    string known [12] = '{"workload", "ready", "ahb", "tree", "nonroot", "gather", "parity",
                          "reset_core", "reset_link", "reset_fab", "special", "stop"};
    bit    found;
    int    number;
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    note($sformatf("test %s", test_name));
    found = 1'b0;
    number = -1;
    foreach (known[index]) if (known[index] == test_name) number = index;
    found = number >= 0;
    if (!found) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
    bench_start();
    test_started = number;
    wait (test_finished);
    wait_core(50);
    if (pending_results() != 0 || pending_halo() != 0) begin
      fail($sformatf("%0d results or link words and %0d halo words still expected at the end",
                     pending_results(), pending_halo()));
    end
    finish_bench();
  end

endmodule

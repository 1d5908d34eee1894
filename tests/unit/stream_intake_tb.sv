// Intake testbench

module stream_intake_tb;

  import hre_pkg::*;

  localparam int C = CYCLES_PER_SITE;

  logic         clock = 1'b0;
  logic         reset = 1'b1;
  logic         link_reset_in_core = 1'b0;
  logic         test_enable = 1'b0;
  logic         run = 1'b0;
  logic [31:0]  extent = 32'h0202_0302;
  logic [1:0]   depth = 2'd1;
  logic         tree_root = 1'b1;
  logic [2:0]   tree_parent = '0;
  logic [7:0]   tree_children = '0;
  logic [3:0]   id_config [IDS];
  logic         site_valid = 1'b0;
  logic         site_ready;
  logic [191:0] site_a = '0;
  logic [191:0] site_b = '0;
  logic [31:0]  site_coord = '0;
  logic [3:0]   site_rid = '0;
  logic         op_valid;
  logic         op_drain;
  logic         op_discard;
  logic [3:0]   op_rid;
  logic [2:0]   op_slot;
  logic [31:0]  op_a [LANES];
  logic [31:0]  op_b [LANES];
  logic         gather_valid;
  logic         gather_ready = 1'b1;
  logic [191:0] gather_a;
  logic [31:0]  gather_coord;
  logic [31:0]  copy_extent;
  logic [1:0]   copy_depth;
  logic         copy_root;
  logic [2:0]   copy_parent;
  logic [7:0]   copy_children;
  logic [3:0]   copy_gather_rid;
  logic         copy_gather_on;
  logic         combine_can_drain = 1'b1;
  logic [15:0]  combine_idle = '1;
  logic [15:0]  id_open;
  logic         stop;
  logic [15:0]  abort;
  logic         run_seen;
  logic         intake_busy;
  logic         lanes_busy;
  logic         stopping;
  logic         site_closed;
  logic         parity_error;

  hre_intake dut (.*);

  always #0.625 clock = ~clock;

  int errors = 0;
  int cycle = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // Expected ops
  typedef struct {
    bit          drain;
    bit          discard;
    logic [3:0]  rid;
    logic [2:0]  slot;
    logic [31:0] a [LANES];
    logic [31:0] b [LANES];
  } op_t;

  typedef struct {
    logic [191:0] a;
    logic [191:0] b;
    logic [31:0]  coord;
    logic [3:0]   rid;
  } site_t;

  op_t   expected_ops [$];
  site_t expected_gather [$];
  site_t held_sites [$];
  site_t dropped_sites [$];
  site_t source [$];

  // Reference state per ID
  int  model_count [IDS];
  bit  model_open [IDS];
  bit  model_run = 1'b0;
  longint model_target [IDS];
  int  closed_expected = 0;
  int  parity_expected = 0;

  function automatic longint volume_of(logic [31:0] sizes);
    return longint'(sizes[7:0]) * longint'(sizes[15:8]) * longint'(sizes[23:16]) * longint'(sizes[31:24]);
  endfunction

  task automatic copy_model();
    longint v = volume_of(extent);
    for (int r = 0; r < IDS; r++) begin
      model_open[r] = 1'b1;
      model_count[r] = 0;
      case (id_config[r][2:1])
        2'd1: model_target[r] = (v + 1) / 2;
        2'd2: model_target[r] = v / 2;
        default: model_target[r] = v;
      endcase
    end
  endtask

  task automatic push_drain(int r, bit discard);
    int base = (C * model_count[r]) % SLOTS;
    for (int i = 0; i < SLOTS; i++) begin
      op_t op;
      op.drain = 1'b1;
      op.discard = discard;
      op.rid = 4'(r);
      op.slot = 3'((base + i) % SLOTS);
      expected_ops.push_back(op);
    end
    model_count[r] = 0;
  endtask

  // Model one site taken by the intake
  task automatic model_site(site_t site);
    int r = int'(site.rid);
    bit parity = site.coord[0] ^ site.coord[8] ^ site.coord[16] ^ site.coord[24];
    if (!model_open[r]) begin
      closed_expected++;
      return;
    end
    if ((id_config[r][2:1] == 2'd1 && parity) || (id_config[r][2:1] == 2'd2 && !parity)) begin
      parity_expected++;
    end
    for (int k = 0; k < C; k++) begin
      op_t op;
      op.drain = 1'b0;
      op.discard = 1'b0;
      op.rid = site.rid;
      op.slot = 3'((C * model_count[r] + k) % SLOTS);
      for (int j = 0; j < LANES; j++) begin
        op.a[j] = site.a[32*(k*LANES+j) +: 32];
        op.b[j] = id_config[r][0] ? site.a[32*(k*LANES+j) +: 32] : site.b[32*(k*LANES+j) +: 32];
      end
      expected_ops.push_back(op);
    end
    if (id_config[r][3]) begin
      expected_gather.push_back(site);
    end
    model_count[r]++;
    if (longint'(model_count[r]) == model_target[r]) begin
      push_drain(r, 1'b0);
    end
  endtask

  function automatic site_t random_site(int rid);
    site_t site;
    site.a = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    site.b = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    site.coord = $urandom;
    site.rid = 4'(rid);
    return site;
  endfunction

  // Drive the site stream and the stalls
  int  valid_rate = 100;
  int  stall_rate = 0;
  bit  handshake = 1'b0;
  bit  previous_can_drain = 1'b1;
  logic [15:0] previous_idle = '1;
  bit  previous_gather_ready = 1'b1;
  bit  random_stalls = 1'b0;
  int  sites_taken = 0;
  int  first_take = -1;
  int  last_take = -1;
  int  closed_seen = 0;
  int  parity_seen = 0;
  int  aborts_seen = 0;
  logic [15:0] abort_mask = '0;
  int  drains_seen = 0;
  int  slot_written [IDS][SLOTS];
  bit  in_drain = 1'b0;
  int  drain_ops = 0;
  int  drop_takes = 0;
  int  stop_cycles = 0;
  int  stops_seen = 0;

  always @(negedge clock) begin
    cycle++;
    previous_can_drain = combine_can_drain;
    previous_idle = combine_idle;
    previous_gather_ready = gather_ready;
    if (handshake) begin
      void'(source.pop_front());
    end
    site_valid = source.size() != 0 && $urandom_range(1, 100) <= valid_rate;
    if (source.size() != 0) begin
      site_a = source[0].a;
      site_b = source[0].b;
      site_coord = source[0].coord;
      site_rid = source[0].rid;
    end
    if (random_stalls) begin
      combine_can_drain = $urandom_range(1, 100) > stall_rate;
      gather_ready = $urandom_range(1, 100) > stall_rate;
      for (int r = 0; r < IDS; r++) begin
        combine_idle[r] = $urandom_range(1, 100) > stall_rate / 2;
      end
    end
    #0.01;

    // Record a site handed over this cycle
    handshake = site_valid && site_ready;
    if (handshake) begin
      sites_taken++;
      if (first_take < 0) begin
        first_take = cycle;
      end
      last_take = cycle;
      if (model_run && drop_takes > 0) begin
        dropped_sites.push_back(source[0]);
        drop_takes--;
      end else if (model_run) begin
        model_site(source[0]);
      end else begin
        held_sites.push_back(source[0]);
      end
    end

    // Count status pulses
    if (site_closed) begin
      closed_seen++;
    end
    if (parity_error) begin
      parity_seen++;
    end
    if (abort != '0) begin
      aborts_seen++;
      abort_mask |= abort;
    end

    // Check the length of each stop and that its drains came first
    if (stopping) begin
      stop_cycles++;
    end else if (stop_cycles != 0) begin
      stops_seen++;
      if (stop_cycles < 2) begin
        fail($sformatf("stop lasted %0d cycle", stop_cycles));
      end
      if (expected_ops.size() != 0) begin
        fail($sformatf("stop ended with %0d ops still expected", expected_ops.size()));
      end
      if (id_open != '0) begin
        fail($sformatf("stop ended with IDs %h open", id_open));
      end
      stop_cycles = 0;
    end

    // Check lane ops against the model
    if (op_valid) begin
      if (expected_ops.size() == 0) begin
        fail($sformatf("unexpected op rid %0d slot %0d drain %0d", op_rid, op_slot, op_drain));
      end else begin
        op_t op;
        op = expected_ops.pop_front();
        if (op_drain != op.drain || op_discard != op.discard || op_rid != op.rid || op_slot != op.slot) begin
          fail($sformatf("op rid %0d slot %0d drain %0d discard %0d, expected rid %0d slot %0d drain %0d discard %0d",
            op_rid, op_slot, op_drain, op_discard, op.rid, op.slot, op.drain, op.discard));
        end
        if (!op.drain) begin
          for (int j = 0; j < LANES; j++) begin
            if (op_a[j] != op.a[j] || op_b[j] != op.b[j]) begin
              fail($sformatf("lane %0d operands wrong", j));
            end
          end
        end
      end
      if (op_drain) begin
        if (cycle - slot_written[op_rid][op_slot] < SLOTS) begin
          fail($sformatf("drain of rid %0d slot %0d only %0d cycles after its update", op_rid, op_slot, cycle - slot_written[op_rid][op_slot]));
        end
        if (!in_drain) begin
          drains_seen++;
          if (!previous_can_drain || !previous_idle[op_rid]) begin
            fail("drain started while the combine could not take it");
          end
        end
        drain_ops++;
      end else begin
        slot_written[op_rid][op_slot] = cycle;
        if (in_drain && drain_ops != SLOTS) begin
          fail("product op inside a drain");
        end
      end
      if (op_drain && !in_drain) begin
        drain_ops = 1;
      end
      in_drain = op_drain && drain_ops < SLOTS;
    end else if (in_drain) begin
      fail("drain ops not consecutive");
      in_drain = 1'b0;
    end

    // Check the gather hand-off
    if (gather_valid) begin
      if (!previous_gather_ready) begin
        fail("site handed to a gather that was not ready");
      end
      if (expected_gather.size() == 0) begin
        fail("unexpected gather site");
      end else begin
        site_t site;
        site = expected_gather.pop_front();
        if (gather_a != site.a || gather_coord != site.coord) begin
          fail("gather site wrong");
        end
      end
    end
  end

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clock);
  endtask

  task automatic wait_idle(string phase);
    int limit = 0;
    while ((source.size() != 0 || expected_ops.size() != 0) && limit < 20000) begin
      @(negedge clock);
      limit++;
    end
    wait_cycles(4);
    if (source.size() != 0 || expected_ops.size() != 0) begin
      fail($sformatf("%s: %0d sites and %0d ops left", phase, source.size(), expected_ops.size()));
    end
  endtask

  task automatic set_run(bit value);
    @(negedge clock);
    run = value;
    if (value) begin
      model_run = 1'b1;
      copy_model();
      foreach (held_sites[i]) begin
        model_site(held_sites[i]);
      end
      held_sites.delete();
    end
  endtask

  // Clear run at this edge and expect the discarding drains of the stop
  task automatic fall_now();
    run = 1'b0;
    model_run = 1'b0;
    for (int r = 0; r < IDS; r++) begin
      if (model_count[r] != 0) begin
        push_drain(r, 1'b1);
      end
    end
  endtask

  task automatic stop_run(string phase);
    bit counted_any = 1'b0;
    wait_idle(phase);
    for (int r = 0; r < IDS; r++) begin
      if (model_count[r] != 0) begin
        counted_any = 1'b1;
        push_drain(r, 1'b1);
      end
    end
    set_run(1'b0);
    model_run = 1'b0;
    wait_cycles(3);
    if (!stopping || (counted_any && !intake_busy)) begin
      fail("stop not shown in the status");
    end
    wait_idle(phase);
    wait_cycles(30);
    if (stopping || id_open != '0 || intake_busy) begin
      fail($sformatf("%s: stop did not finish (open %h)", phase, id_open));
    end
  endtask

  initial begin
    for (int r = 0; r < IDS; r++) begin
      id_config[r] = '0;
    end
    // rid 1 Re<a,b>, rid 2 |a|^2, rid 3 even, rid 4 odd, rid 5 gathered
    id_config[2] = 4'b0001;
    id_config[3] = 4'b0010;
    id_config[4] = 4'b0100;
    id_config[5] = 4'b1000;
    wait_cycles(6);
    reset = 1'b0;
    wait_cycles(3);

    // Hold sites while run is clear
    $display("phase 1: sites wait for run");
    for (int i = 0; i < 4; i++) begin
      source.push_back(random_site(1));
    end
    wait_cycles(20);
    if (site_ready || held_sites.size() != 2 || op_valid) begin
      fail("sites not held while run is clear");
    end
    set_run(1'b1);
    wait_idle("held sites");

    // Mix IDs with stalls
    $display("phase 2: five IDs with random stalls");
    random_stalls = 1'b1;
    stall_rate = 30;
    for (int i = 0; i < 700; i++) begin
      site_t site;
      site = random_site($urandom_range(1, 5));
      if (site.rid == 3) begin
        site.coord[0] = ($urandom_range(1, 10) == 1);
      end
      source.push_back(site);
    end
    valid_rate = 70;
    wait_idle("mixed IDs");
    random_stalls = 1'b0;
    combine_can_drain = 1'b1;
    combine_idle = '1;
    gather_ready = 1'b1;
    $display("  %0d drains, %0d parity errors", drains_seen, parity_seen);
    if (parity_seen != parity_expected || drains_seen < 20) begin
      fail($sformatf("parity errors %0d, expected %0d", parity_seen, parity_expected));
    end

    // Stop in mid-reduction, then restart with new extents
    $display("phase 3: stop with counted sites");
    stop_run("stop");
    extent = 32'h0101_0101 * 8'd255;
    set_run(1'b1);
    wait_cycles(10);

    // Measure the sustained rate without drains
    $display("phase 4: sustained rate");
    valid_rate = 100;
    first_take = -1;
    sites_taken = 0;
    for (int i = 0; i < 3000; i++) begin
      source.push_back(random_site(6 + i % 3));
    end
    wait_idle("rate");
    $display("  site_rate_pct %0.2f (%0d sites in %0d cycles)", 600.0 * (sites_taken - 1) / (LANES * (last_take - first_take)), sites_taken, last_take - first_take);
    if (600.0 * (sites_taken - 1) / (LANES * (last_take - first_take)) < 99.9) begin
      fail("sustained rate below one site per C cycles");
    end
    stop_run("rate stop");

    // Measure the rate with drains of a 256-site volume
    extent = 32'h0104_0808;
    set_run(1'b1);
    wait_cycles(10);
    first_take = -1;
    sites_taken = 0;
    for (int i = 0; i < 4096; i++) begin
      source.push_back(random_site(1 + i % 2));
    end
    wait_idle("rate with drains");
    $display("  site_rate_pct with drains %0.2f", 600.0 * (sites_taken - 1) / (LANES * (last_take - first_take)));
    if (600.0 * (sites_taken - 1) / (LANES * (last_take - first_take)) < 97.0) begin
      fail("rate with drains below 97%");
    end

    // Complete reductions of one and two sites back to back
    // The last-site flag of an ID is set by the site before, so runs of one ID catch a stale flag.
    $display("phase 5: reductions of one and two sites");
    stop_run("rate with drains stop");
    extent = 32'h0101_0102;
    set_run(1'b1);
    wait_cycles(10);
    for (int i = 0; i < 280; i++) begin
      source.push_back(random_site(1 + (i / 7) % 4));
    end
    wait_idle("two-site volume");
    stop_run("two-site volume stop");
    extent = 32'h0101_0101;
    set_run(1'b1);
    wait_cycles(10);
    for (int i = 0; i < 60; i++) begin
      source.push_back(random_site(1 + (i / 5) % 3));
    end
    wait_idle("one-site volume");
    $display("  %0d drains so far", drains_seen);
    stop_run("one-site volume stop");
    extent = 32'h0104_0808;
    set_run(1'b1);
    wait_cycles(10);

    // Abort every open ID with a link reset
    $display("phase 6: abort");
    for (int i = 0; i < 9; i++) begin
      source.push_back(random_site(1 + i % 3));
    end
    wait_idle("before abort");
    combine_idle[9] = 1'b0;
    abort_mask = '0;
    for (int r = 0; r < IDS; r++) begin
      if (model_count[r] != 0) begin
        push_drain(r, 1'b1);
      end
    end
    @(negedge clock);
    link_reset_in_core = 1'b1;
    wait_cycles(3);
    link_reset_in_core = 1'b0;
    combine_idle[9] = 1'b1;
    wait_idle("abort");
    if (abort_mask != 16'hFFFF || id_open != '0) begin
      fail($sformatf("aborted %h, open %h", abort_mask, id_open));
    end
    for (int r = 0; r < IDS; r++) begin
      model_open[r] = 1'b0;
    end
    closed_seen = 0;
    closed_expected = 0;
    for (int i = 0; i < 20; i++) begin
      source.push_back(random_site(1 + i % 4));
    end
    wait_idle("after abort");
    if (closed_seen != closed_expected || closed_seen != 20) begin
      fail($sformatf("%0d closed sites flagged, expected %0d", closed_seen, closed_expected));
    end

    // Clear run with no ID open: no stop starts
    set_run(1'b0);
    model_run = 1'b0;
    wait_cycles(3);
    if (stopping) begin
      fail("stop started with no ID open");
    end
    wait_idle("clear run after abort");

    // Reset the core with run set: every ID stays closed
    $display("phase 7: core reset with run set");
    set_run(1'b1);
    wait_cycles(10);
    @(negedge clock);
    reset = 1'b1;
    wait_cycles(4);
    reset = 1'b0;
    for (int r = 0; r < IDS; r++) begin
      model_open[r] = 1'b0;
    end
    expected_ops.delete();
    closed_seen = 0;
    closed_expected = 0;
    for (int i = 0; i < 6; i++) begin
      source.push_back(random_site(1));
    end
    wait_idle("core reset");
    if (closed_seen != 6 || id_open != '0) begin
      fail("sites taken after a core reset with run set");
    end

    // Drop the sites waiting when run falls
    $display("phase 8: sites waiting when run falls");
    set_run(1'b0);
    model_run = 1'b0;
    wait_idle("clear run after the core reset");
    set_run(1'b1);
    wait_cycles(10);
    closed_seen = 0;
    closed_expected = 0;

    // Hold a gathered site at the head and one more behind it
    $display("  two sites waiting behind a stalled gather");
    gather_ready = 1'b0;
    drop_takes = 2;
    source.push_back(random_site(5));
    source.push_back(random_site(1));
    wait_idle("sites behind the gather");
    wait_cycles(4);
    if (drop_takes != 0 || site_ready) begin
      fail("sites not waiting behind the stalled gather");
    end
    @(negedge clock);
    fall_now();
    source.push_back(random_site(2));
    wait_cycles(4);
    gather_ready = 1'b1;
    wait_cycles(30);
    if (held_sites.size() != 1 || stopping) begin
      fail($sformatf("%0d sites held after the fall, expected 1", held_sites.size()));
    end
    set_run(1'b1);
    wait_idle("site after a fall behind the gather");

    // Offer a site in the very cycle of the fall, with one site waiting
    $display("  site taken in the cycle of the fall");
    gather_ready = 1'b0;
    drop_takes = 1;
    source.push_back(random_site(5));
    wait_idle("site behind the gather");
    wait_cycles(4);
    @(negedge clock);
    #0.02;
    source.push_back(random_site(3));
    @(negedge clock);
    fall_now();
    wait_cycles(4);
    gather_ready = 1'b1;
    wait_cycles(30);
    if (held_sites.size() != 1 || drop_takes != 0) begin
      fail($sformatf("%0d sites held after the fall, expected 1", held_sites.size()));
    end
    set_run(1'b1);
    wait_idle("site taken in the cycle of the fall");

    // Let run fall at each cycle of a site's issue, with a second site behind it
    // A site taken before the cycle of the fall belongs to the run and is dropped unless it is
    // being issued, in which case it is counted and discarded by the stop's drain. The second
    // site is taken either the cycle after the first or in the cycle of the fall.
    for (int late = 0; late < 2; late++) begin
      for (int offset = 1; offset <= 4; offset++) begin
        bit    second_held;
        string second_name;
        second_held = (late == 1) || (offset == 1);
        second_name = (late == 1) ? "in the cycle of the fall" : "next";
        $display("  run falls %0d cycles after a site is taken, second site %s", offset, second_name);
        @(negedge clock);
        #0.02;
        source.push_back(random_site(1));
        if (late == 0) begin
          source.push_back(random_site(1));
        end
        drop_takes = (offset == 1) ? 1 : 0;
        @(negedge clock);
        #0.02;
        drop_takes = (late == 0) ? 1 : 0;
        if (late == 1) begin
          repeat (offset - 1) @(negedge clock);
          #0.02;
          source.push_back(random_site(1));
          @(negedge clock);
        end else begin
          repeat (offset) @(negedge clock);
        end
        fall_now();
        wait_idle("site issued at the fall");
        wait_cycles(30);
        if (held_sites.size() != int'(second_held) || stopping || id_open != '0) begin
          fail($sformatf("run falling %0d cycles after a site: %0d sites held, open %h", offset, held_sites.size(), id_open));
        end
        drop_takes = 0;
        set_run(1'b1);
        wait_cycles(10);
      end
    end
    wait_idle("sites after the falls");
    if (closed_seen != 0 || dropped_sites.size() != 8 || stops_seen < 10) begin
      fail($sformatf("%0d closed sites flagged, %0d dropped, %0d stops", closed_seen, dropped_sites.size(), stops_seen));
    end

    $display("%0d drains in all", drains_seen);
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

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
  int  first_partial_cycle;

  // Drive one drain: every lane each cycle, slots after the last updated one
  task automatic drain(input int rid, input int last_slot, input bit discard);
    bit cut;
    cut = 1'b0;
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
      if (step == 1) begin
        first_partial_cycle = cycle;
      end

      // End the drain at a core reset, which clears the lanes too
      if (reset) begin
        cut = 1'b1;
      end
      partial_valid = {LANES{!cut}};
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

  // Reductions of the bypass and prefetch cases
  // Each started reduction is listed per ID in start order. A dropped one can still have sent its
  // partial, and a dropped one that got its broadcast can still give a result, so both are optional.
  localparam int NO_WORD = 100_000;

  typedef struct {
    logic [63:0] total;
    logic [63:0] answer;
    bit          answered;
    bit          sent_up;
    bit          dropped;
  } reduction_t;

  reduction_t started [16][$];
  int         sent_seen = 0;
  bit         answering = 1'b0;
  int         puts_waiting = 0;
  int         drain_end_cycle = -100;
  int         drop_kind = -1;
  int         drop_rid = 0;
  int         drop_offset = 0;
  bit         dropping = 1'b0;
  int         trial_failures = 0;

  // Loop bounds as variables keep Verilator from unrolling the loops
  int id_count = 16;
  int link_count = 8;
  int role_count = 2;
  int round_count = 3;
  int pattern_count = 6;
  int overlap_trials = 36;
  int drop_kinds = 4;
  int last_drop_offset = 95;
  int last_child_offset = 50;

  // Store a word once its entry is free, as the link side does
  // A word stored while its ID is closed carries the closed note, and one that arrives in a reset is
  // lost, as at the receive ports.
  task automatic put_free(input int rid, input int link, input logic [63:0] data, input bit bcast);
    while (present[8 * rid + link]) begin
      wait_cycles(1);
    end
    if (!reset && !link_reset) begin
      put_entry(rid, link, data, bcast, !id_open[rid]);
    end
  endtask

  // Store a word at a set cycle from a process of its own
  task automatic put_at(input int at_cycle, input int rid, input int link, input logic [63:0] data, input bit bcast);
    puts_waiting++;
    fork
      begin
        while (cycle < at_cycle) begin
          wait_cycles(1);
        end
        put_free(rid, link, data, bcast);
        puts_waiting--;
      end
    join_none
  endtask

  // Answer each partial from the parent with a new broadcast
  task automatic answer_partial(input sent_t word);
    int index;
    index = -1;
    for (int k = 0; k < started[word.rid].size(); k++) begin
      if (index < 0 && !started[word.rid][k].sent_up) begin
        index = k;
      end
    end
    if (copy_root || index < 0) begin
      fail($sformatf("partial 0x%016h of rid %0d with no reduction waiting", word.data, word.rid));
      return;
    end
    started[word.rid][index].sent_up = 1'b1;
    if (word.port != int'(copy_parent) || word.data !== started[word.rid][index].total) begin
      fail($sformatf("partial of rid %0d on port %0d data 0x%016h, expected port %0d data 0x%016h", word.rid,
                     word.port, word.data, copy_parent, started[word.rid][index].total));
    end
    if (!started[word.rid][index].dropped) begin
      started[word.rid][index].answer = $realtobits(draw());
      started[word.rid][index].answered = 1'b1;
      put_at(cycle + 4, word.rid, int'(copy_parent), started[word.rid][index].answer, 1'b1);
    end
  endtask

  initial begin
    forever begin
      wait_cycles(1);
      if (!answering) begin
        sent_seen = sent.size();
      end
      while (answering && sent_seen < sent.size()) begin
        if (!sent[sent_seen].bcast) begin
          answer_partial(sent[sent_seen]);
        end
        sent_seen++;
      end
    end
  end

  // Drop the reductions as a stop, an abort, a link reset or a core reset does
  // The IDs close with the drop, and the child buffer empties with either reset.
  task automatic apply_drop(input int kind, input int rid);
    dropping = (kind != 1);
    for (int r = 0; r < id_count; r++) begin
      if (kind != 1 || r == rid) begin
        foreach (started[r][k]) begin
          started[r][k].dropped = 1'b1;
        end
      end
    end
    case (kind)
      0: begin
        stop = 1'b1;
        wait_cycles(2);
        while (combine_idle != 16'hFFFF) begin
          wait_cycles(1);
        end
        id_open = '0;
        stop = 1'b0;
      end
      1: begin
        abort[rid] = 1'b1;
        id_open[rid] = 1'b0;
        wait_cycles(1);
        abort = '0;
      end
      2: begin
        link_reset_in_core = 1'b1;
        link_reset = 1'b1;
        id_open = '0;
        wait_cycles(3);
        present = '0;
        wait_cycles(1);
        link_reset_in_core = 1'b0;
        link_reset = 1'b0;
      end
      default: begin
        reset = 1'b1;
        link_reset = 1'b1;
        id_open = '0;
        wait_cycles(2);
        present = '0;
        wait_cycles(2);
        reset = 1'b0;
        link_reset = 1'b0;
      end
    endcase
    dropping = 1'b0;
  endtask

  // Start one reduction once the combine can take it
  // when[j] is the cycle of child j's word counted from the first partial. A word with a negative
  // cycle is stored before the drain, and NO_WORD sends none.
  task automatic reduce(input int rid, input int when [8]);
    real child [8];
    real total;
    int  base;
    int  kind;
    while (!combine_can_drain || !combine_idle[rid] || partial_valid[0] || cycle < drain_end_cycle + 17) begin
      wait_cycles(1);
    end
    for (int link = 0; link < link_count; link++) begin
      child[link] = draw();
      if (copy_children[link] && when[link] < 0) begin
        put_free(rid, link, $realtobits(child[link]), 1'b0);
      end
    end
    while (!combine_can_drain || !combine_idle[rid]) begin
      wait_cycles(1);
    end
    base = cycle + 1;
    for (int link = 0; link < link_count; link++) begin
      if (copy_children[link] && when[link] >= 0 && when[link] != NO_WORD) begin
        put_at(base + when[link], rid, link, $realtobits(child[link]), 1'b0);
      end
    end
    started[rid].push_back('{total: '0, answer: '0, answered: 1'b0, sent_up: 1'b0,
                             dropped: stop || dropping || !id_open[rid]});
    if (drop_kind >= 0 && rid == drop_rid) begin
      kind = drop_kind;
      drop_kind = -1;
      fork
        begin
          while (cycle < base + drop_offset) begin
            wait_cycles(1);
          end
          apply_drop(kind, rid);
        end
      join_none
    end
    drain(rid, $urandom % SLOTS, 1'b0);
    drain_end_cycle = cycle;
    total = fold(partial_set);
    for (int link = 0; link < link_count; link++) begin
      if (copy_children[link]) begin
        total = total + child[link];
      end
    end
    started[rid][started[rid].size() - 1].total = $realtobits(total);
  endtask

  // Wait for the reductions to end, then check every partial, broadcast and result bit for bit
  task automatic finish_trial(input string text);
    int waited;
    waited = 0;
    while ((puts_waiting != 0 || busy || combine_idle != 16'hFFFF || reduction_valid != '0) && waited < 3000) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(20);
    if (waited >= 3000) begin
      fail($sformatf("%s: combine not idle", text));
    end
    if (present != '0) begin
      fail($sformatf("%s: entries 0x%032h still stored", text, present));
    end
    for (int r = 0; r < id_count; r++) begin
      logic [63:0] outcome [$];
      logic [63:0] forward [8][$];
      foreach (results[i]) begin
        if (results[i].rid == 4'(r)) begin
          outcome.push_back(results[i].data);
        end
      end
      foreach (sent[i]) begin
        if (sent[i].rid == 4'(r) && sent[i].bcast) begin
          forward[sent[i].port].push_back(sent[i].data);
        end
      end
      foreach (started[r][k]) begin
        logic [63:0] value;
        bit          possible;
        bit          required;
        value = copy_root ? started[r][k].total : started[r][k].answer;
        possible = copy_root || started[r][k].answered;
        required = !started[r][k].dropped;
        if (required && !copy_root && !started[r][k].sent_up) begin
          fail($sformatf("%s: rid %0d reduction %0d sent no partial", text, r, k));
        end
        if (possible && outcome.size() > 0 && outcome[0] === value) begin
          void'(outcome.pop_front());
        end else if (required) begin
          fail($sformatf("%s: rid %0d reduction %0d result %s, expected 0x%016h", text, r, k,
                         outcome.size() > 0 ? $sformatf("0x%016h", outcome[0]) : "missing", value));
        end
        for (int link = 0; link < link_count; link++) begin
          if (copy_children[link]) begin
            if (possible && forward[link].size() > 0 && forward[link][0] === value) begin
              void'(forward[link].pop_front());
            end else if (required) begin
              fail($sformatf("%s: rid %0d reduction %0d broadcast on port %0d %s, expected 0x%016h", text, r, k, link,
                             forward[link].size() > 0 ? $sformatf("0x%016h", forward[link][0]) : "missing", value));
            end
          end
        end
      end
      if (outcome.size() != 0) begin
        fail($sformatf("%s: rid %0d gave %0d results too many", text, r, outcome.size()));
      end
      for (int link = 0; link < link_count; link++) begin
        if (forward[link].size() != 0) begin
          fail($sformatf("%s: rid %0d sent %0d broadcasts too many on port %0d", text, r, forward[link].size(), link));
        end
      end
      started[r].delete();
    end
    sent.delete();
    sent_seen = 0;
    results.delete();
    if (errors != trial_failures) begin
      $display("  after %s", text);
      trial_failures = errors;
    end
  endtask

  task automatic set_tree(input bit root, input int parent, input logic [7:0] children);
    copy_root = root;
    copy_parent = 3'(parent);
    copy_children = children;
  endtask

  // Give every child link one offset
  function automatic void offsets_all(output int when [8], input int offset);
    for (int link = 0; link < link_count; link++) begin
      when[link] = offset;
    end
  endfunction

  // Child words before, during and after the fold, in link order and against it
  task automatic child_timing_sweep();
    int when [8];
    set_tree(1'b0, 6, 8'h2B);
    for (int offset = -2; offset <= last_child_offset; offset++) begin
      offsets_all(when, NO_WORD);
      when[0] = -1;
      when[1] = offset;
      when[3] = offset + 2;
      when[5] = offset + 9;
      reduce(3, when);
      finish_trial($sformatf("child words in link order from cycle %0d", offset));
      when[5] = offset;
      when[3] = offset + 1;
      when[1] = offset + 4;
      when[0] = offset + 6;
      reduce(3, when);
      finish_trial($sformatf("child words against link order from cycle %0d", offset));
    end
  endtask

  // Report the latency of a non-root with four children stored early
  task automatic child_latency();
    int when [8];
    set_tree(1'b0, 6, 8'h2B);
    offsets_all(when, -1);
    reduce(3, when);
    wait_cycles(120);
    if (sent.size() > 0) begin
      $display("  fold and four children: %0d clk_core cycles from the last partial to the parent send",
               sent[0].at_cycle - last_partial_cycle);
    end
    finish_trial("four children stored early");
  endtask

  // Run each role with no, one, four and all children, three reductions of one ID back to back
  task automatic role_matrix();
    logic [7:0] masks [4] = '{8'h00, 8'h10, 8'h2B, 8'hFF};
    int         when [8];
    for (int root = 0; root < role_count; root++) begin
      foreach (masks[m]) begin
        set_tree(root[0], 6, root ? masks[m] : masks[m] & 8'hBF);
        for (int round = 0; round < round_count; round++) begin
          for (int link = 0; link < link_count; link++) begin
            when[link] = (round == 0) ? -1 : int'($urandom % 60) - 5;
          end
          reduce(10, when);
        end
        finish_trial($sformatf("%s, children 0x%02h, three reductions back to back", root ? "root" : "non-root",
                               copy_children));
      end
    end
  endtask

  // Eight children on a root, stored early, spread over the fold, against link order and late
  task automatic eight_children();
    int when [8];
    set_tree(1'b1, 0, 8'hFF);
    for (int pattern = 0; pattern < pattern_count; pattern++) begin
      for (int link = 0; link < link_count; link++) begin
        case (pattern)
          0: when[link] = -1;
          1: when[link] = 3 * link;
          2: when[link] = 40 - 5 * link;
          3: when[link] = 60 + 2 * link;
          4: when[link] = 22 + link;
          default: when[link] = int'($urandom % 70);
        endcase
      end
      reduce(14, when);
      reduce(14, when);
      finish_trial($sformatf("root with eight children, pattern %0d", pattern));
    end
  endtask

  // Overlap two or three IDs, so that one ID folds while another adds its children
  task automatic overlapping_ids();
    int         when [8];
    int         rids [3] = '{2, 7, 12};
    logic [7:0] masks [3] = '{8'h2B, 8'h81, 8'h3F};
    for (int trial = 0; trial < overlap_trials; trial++) begin
      set_tree(trial % 2 == 0, 6, masks[trial % 3]);
      for (int index = 0; index < 2 + trial % 2; index++) begin
        for (int link = 0; link < link_count; link++) begin
          when[link] = int'($urandom % 56) - 4;
        end
        reduce(rids[index], when);
      end
      finish_trial($sformatf("overlapping IDs, trial %0d", trial));
    end
  endtask

  // Leave a closed word, a broadcast word and a word of no tree link in the entries of a non-root
  // The fresh child words wait for the scrubber to free their entries, so they land during the prefetch or later.
  task automatic stale_words();
    int when [8];
    int earlier;
    set_tree(1'b0, 6, 8'h2B);
    for (int offset = 0; offset <= last_child_offset - 6; offset += 4) begin
      earlier = unexpected_count;
      put_entry(5, 0, 64'h1, 1'b0, 1'b1);
      put_entry(5, 1, 64'h2, 1'b1);
      put_entry(5, 2, 64'h3, 1'b0);
      offsets_all(when, NO_WORD);
      when[0] = offset;
      when[1] = offset + 1;
      when[3] = -1;
      when[5] = offset + 3;
      reduce(5, when);
      finish_trial($sformatf("stale words, fresh ones from cycle %0d", offset));
      if (unexpected_count != earlier + 3) begin
        fail($sformatf("stale words from cycle %0d: %0d unexpected, expected 3", offset, unexpected_count - earlier));
      end
    end
  endtask

  // Drop a reduction at every cycle from its drain to past its parent send, then reduce the same IDs again
  // Rid 6 has one child word stored early, one during the fold, one at the prefetch point and one late, and
  // rid 9 folds while rid 6 adds its children. An abort drops rid 6 alone, the other kinds drop both.
  task automatic drop_sweep();
    string kinds [4] = '{"stop", "abort", "link reset", "core reset"};
    int    when [8];
    set_tree(1'b0, 6, 8'h2B);
    for (int kind = 0; kind < drop_kinds; kind++) begin
      for (int offset = -2; offset <= last_drop_offset; offset++) begin
        offsets_all(when, NO_WORD);
        when[0] = -1;
        when[1] = 14;
        when[3] = 30;
        when[5] = 45;
        drop_kind = kind;
        drop_rid = 6;
        drop_offset = offset;
        reduce(6, when);
        offsets_all(when, -1);
        when[5] = 20;
        reduce(9, when);
        finish_trial($sformatf("%s at cycle %0d", kinds[kind], offset));
        id_open = '1;
        for (int link = 0; link < link_count; link++) begin
          when[link] = int'($urandom % 50) - 2;
        end
        reduce(6, when);
        reduce(9, when);
        finish_trial($sformatf("reduction after a %s at cycle %0d", kinds[kind], offset));
      end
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

    sent.delete();
    sent_seen = 0;
    results.delete();
    answering = 1'b1;
    trial_failures = errors;
    $display("control_combine: child words before, during and after the fold");
    child_latency();
    child_timing_sweep();
    $display("control_combine: each role with 0, 1, 4 and 8 children, back to back");
    role_matrix();
    $display("control_combine: root with eight children");
    eight_children();
    $display("control_combine: two and three IDs overlapping");
    overlapping_ids();
    $display("control_combine: stale and closed words during the prefetch");
    stale_words();
    $display("control_combine: drop at every cycle from the drain to the parent send");
    drop_sweep();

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
    #400_000_000;
    $display("control_combine: FAIL (timeout)");
    $finish;
  end

endmodule

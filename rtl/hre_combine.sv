// Tree combine

module hre_combine
  import hre_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  logic         link_reset_in_core,
  input  logic         core_clear,
  input  logic         test_enable,

  // Lane partials
  input  logic [LANES-1:0] partial_valid,
  input  logic [LANES-1:0] partial_discard,
  input  logic [3:0]   partial_rid [LANES],
  input  logic [2:0]   partial_slot [LANES],
  input  logic [63:0]  partial_value [LANES],

  // Configuration copy and intake hand-shake
  input  logic         copy_root,
  input  logic [2:0]   copy_parent,
  input  logic [7:0]   copy_children,
  input  logic [15:0]  id_open,
  input  logic         stop,
  input  logic [15:0]  abort,
  output logic         combine_can_drain,
  output logic [15:0]  combine_idle,
  output logic         busy,

  // Child buffer
  input  logic [127:0] present,
  input  logic [127:0] broadcast,
  input  logic [127:0] closed,
  input  logic         closing,
  output logic         read_enable,
  output logic [6:0]   read_address,
  input  logic [63:0]  read_data,
  output logic         release_enable,
  output logic [6:0]   release_address,

  // Result stream
  output logic         result_valid,
  input  logic         result_ready,
  output logic [63:0]  result_data,
  output logic [3:0]   result_rid,
  output logic         rx_unexpected,

  // Link side of the holding register
  input  logic         link_clock,
  input  logic         link_reset,
  input  logic         link_clear,
  output logic [7:0]   reduction_valid,
  output logic [63:0]  reduction_data,
  output logic [3:0]   reduction_rid,
  output logic         reduction_broadcast,
  input  logic [7:0]   reduction_taken
);

  localparam int WORDS = SLOTS * LANES;
  localparam int OPS = WORDS - 1;
  localparam int WORD_BITS = $clog2(WORDS);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_FOLD = 3'd1;
  localparam logic [2:0] STATE_CHILDREN = 3'd2;
  localparam logic [2:0] STATE_SEND = 3'd3;
  localparam logic [2:0] STATE_WAIT_BCAST = 3'd4;
  localparam logic [2:0] STATE_FORWARD = 3'd5;
  localparam logic [2:0] STATE_RESULT = 3'd6;

  // Return the storage word read by one fold add. The first operand's word also takes the sum, and
  // an odd leftover keeps its word, so every level of the pairwise tree folds in place.
  function automatic int fold_source(input int op, input int operand);
    int location [WORDS];
    int count;
    int index;
    int found;
    found = 0;
    index = 0;
    count = WORDS;
    for (int k = 0; k < WORDS; k++) begin
      location[k] = k;
    end
    while (count > 1) begin
      for (int k = 0; k < count / 2; k++) begin
        if (index == op) begin
          found = (operand == 0) ? location[2 * k] : location[2 * k + 1];
        end
        index = index + 1;
        location[k] = location[2 * k];
      end
      if (count % 2 == 1) begin
        location[count / 2] = location[count - 1];
      end
      count = (count + 1) / 2;
    end
    return found;
  endfunction

  // Return the fold add issued at one step for a set whose drain starts at slot base
  // The first-level adds go in the order in which their words arrive, the lowest-numbered first
  // among those ready in the same cycle. The later levels keep their own order.
  function automatic int issue_op(input int base, input int step);
    int ready [WORDS / 2];
    bit taken [WORDS / 2];
    int order [OPS];
    int arrival;
    int cycle;
    int count;
    int found;
    for (int m = 0; m < WORDS / 2; m++) begin
      ready[m] = 0;
      taken[m] = 1'b0;
      for (int operand = 0; operand < 2; operand++) begin
        arrival = (fold_source(m, operand) % SLOTS - base + SLOTS) % SLOTS;
        if (arrival > ready[m]) begin
          ready[m] = arrival;
        end
      end
    end
    count = 0;
    cycle = 0;
    while (count < WORDS / 2) begin
      found = -1;
      for (int m = 0; m < WORDS / 2; m++) begin
        if (found < 0 && !taken[m] && ready[m] <= cycle) begin
          found = m;
        end
      end
      if (found >= 0) begin
        order[count] = found;
        taken[found] = 1'b1;
        count = count + 1;
      end
      cycle = cycle + 1;
    end
    for (int k = WORDS / 2; k < OPS; k++) begin
      order[k] = k;
    end
    return order[step];
  endfunction

  // Grant the first request at or above the mask, else the first request, one-hot
  function automatic logic [15:0] grant_id(input logic [15:0] request, input logic [15:0] mask);
    logic [15:0] upper;
    logic [15:0] upper_first;
    logic [15:0] any_first;
    logic        upper_seen;
    logic        any_seen;
    upper = request & mask;
    upper_seen = 1'b0;
    any_seen = 1'b0;
    for (int r = 0; r < 16; r++) begin
      upper_first[r] = upper[r] && !upper_seen;
      any_first[r] = request[r] && !any_seen;
      upper_seen = upper_seen || upper[r];
      any_seen = any_seen || request[r];
    end
    return upper_seen ? upper_first : any_first;
  endfunction

  // Return the IDs above a one-hot grant, the next round-robin mask
  function automatic logic [15:0] above(input logic [15:0] grant);
    logic [15:0] mask;
    mask[0] = 1'b0;
    for (int r = 1; r < 16; r++) begin
      mask[r] = mask[r - 1] || grant[r - 1];
    end
    return mask;
  endfunction

  // Encode a one-hot ID
  function automatic logic [3:0] encode(input logic [15:0] grant);
    logic [3:0] index;
    index = '0;
    for (int r = 0; r < 16; r++) begin
      if (grant[r]) begin
        index = index | 4'(r);
      end
    end
    return index;
  endfunction

  // Every lane drains in step, so lane 0 frames the set
  logic unused_lanes;

  assign unused_lanes = ^{partial_valid, partial_discard};

  // Register the drop conditions
  // Stop, abort and the link reset reach every per-ID flop, so they are registered here and act
  // one cycle late. An ID picked in that cycle is checked against drop again before it moves.
  logic [15:0] drop;
  logic        flush;

  always_ff @(posedge clock) begin
    if (reset) begin
      drop <= '0;
      flush <= 1'b0;
    end else begin
      drop <= abort | {16{stop || link_reset_in_core}};
      flush <= link_reset_in_core;
    end
  end

  // Per-ID table
  logic [2:0]  state [16];
  logic [7:0]  remaining [16];
  logic [15:0] in_flight;
  logic [63:0] value [16];

  // Frame the lane partials, six cycles a set
  logic [2:0]  arrival_count;
  logic        arrival_first;
  logic        arrival_accept;
  logic        set_accept;
  logic        set_store;
  logic [3:0]  arrival_rid;
  logic        store_enable;
  logic [2:0]  store_slot;
  logic [63:0] store_value [LANES];

  assign arrival_rid = partial_rid[0];
  assign arrival_first = partial_valid[0] && (arrival_count == 3'd0);
  assign arrival_accept = !partial_discard[0] && !stop && !link_reset_in_core && id_open[arrival_rid] && !abort[arrival_rid];
  assign set_store = partial_valid[0] && (arrival_first ? arrival_accept : set_accept);

  // Fold engine
  logic                 fold_active;
  logic [3:0]           fold_rid;
  logic [OPS-1:0]       fold_select;
  logic                 fold_epoch;
  logic [2:0]           fold_base;
  logic [OPS-1:0]       fold_opening [SLOTS];
  logic [OPS-1:0]       fold_follow [SLOTS];
  logic [WORDS-1:0]     word_ready;
  logic [63:0]          word [WORDS];
  logic [OPS-1:0]       op_ready;
  logic [63:0]          op_first [OPS];
  logic [63:0]          op_second [OPS];
  logic [WORD_BITS-1:0] op_destination [OPS];
  logic [WORD_BITS-1:0] op_source [OPS];
  logic                 fold_issue;
  logic                 fold_last;
  logic                 fold_drop;
  logic                 fold_start;
  logic [WORDS-1:0]     storing;

  // Find the words in the store register
  for (genvar i = 0; i < WORDS; i++) begin : store_watch
    assign storing[i] = store_enable && (store_slot == 3'(i % SLOTS));
  end

  // A first-level add can issue in the cycle that its later word is written, and takes that word
  // from the store register. Later levels reuse the same locations, so they never look there.
  for (genvar m = 0; m < OPS; m++) begin : fold_table
    localparam int FIRST = fold_source(m, 0);
    localparam int SECOND = fold_source(m, 1);
    localparam bit LEVEL_ONE = (m < WORDS / 2);

    logic first_storing;
    logic second_storing;

    assign first_storing = LEVEL_ONE && storing[FIRST];
    assign second_storing = LEVEL_ONE && storing[SECOND];
    assign op_ready[m] = (word_ready[FIRST] || first_storing) && (word_ready[SECOND] || second_storing);
    assign op_first[m] = first_storing ? store_value[FIRST / SLOTS] : word[FIRST];
    assign op_second[m] = second_storing ? store_value[SECOND / SLOTS] : word[SECOND];
    assign op_destination[m] = WORD_BITS'(FIRST);
    assign op_source[m] = WORD_BITS'(SECOND);
  end

  // Step through the adds in the issue order of the set's first slot
  for (genvar b = 0; b < SLOTS; b++) begin : issue_order
    localparam int OPENING = issue_op(b, 0);

    assign fold_opening[b] = OPS'(1) << OPENING;

    for (genvar k = 0; k < OPS; k++) begin : step
      localparam int OP = issue_op(b, k);
      localparam int BEFORE = (k == 0) ? 0 : issue_op(b, k - 1);

      if (k == 0) begin : first
        assign fold_follow[b][OP] = 1'b0;
      end else begin : later
        assign fold_follow[b][OP] = fold_select[BEFORE];
      end
    end
  end

  assign fold_issue = fold_active && |(fold_select & op_ready);
  assign fold_last = fold_select[OPS - 1];
  assign fold_drop = fold_active && drop[fold_rid];

  // Adder tags, one per pipeline stage
  logic                 tag_valid [5];
  logic                 tag_fold [5];
  logic                 tag_last [5];
  logic                 tag_epoch [5];
  logic [3:0]           tag_rid [5];
  logic [WORD_BITS-1:0] tag_destination [5];
  logic [63:0]          fold_first_next;
  logic [63:0]          fold_second_next;
  logic [WORD_BITS-1:0] fold_destination;
  logic [WORD_BITS-1:0] fold_second_word;
  logic [63:0]          child_first;
  logic [63:0]          operand_first;
  logic [63:0]          operand_second;
  logic [63:0]          sum;
  logic                 sum_valid;
  logic                 sum_fold_word;
  logic                 fold_word_landing;
  logic                 sum_running;

  assign sum_valid = tag_valid[4];
  assign sum_fold_word = sum_valid && tag_fold[4] && !tag_last[4] && fold_active && (tag_epoch[4] == fold_epoch);
  assign fold_word_landing = tag_valid[3] && tag_fold[3] && !tag_last[3] && fold_active && (tag_epoch[3] == fold_epoch);

  // A fold result or a child add's sum is the running value of its ID
  assign sum_running = sum_valid && (!tag_fold[4] || tag_last[4]);

  // Register the accepted partials, so that the accept decision drives one flop and not the store enables
  always_ff @(posedge clock) begin
    if (reset) begin
      store_enable <= 1'b0;
    end else begin
      store_enable <= set_store && !fold_drop;
    end
  end

  always_ff @(posedge clock) begin
    store_slot <= partial_slot[0];
    for (int j = 0; j < LANES; j++) begin
      store_value[j] <= partial_value[j];
    end
  end

  // Gate the partial store
  logic store_clock;

  hre_clock_gate u_store_gate (
    .clock       (clock),
    .enable      (store_enable || sum_valid || reset),
    .test_enable (test_enable),
    .gated_clock (store_clock)
  );

  // Store partials and fold sums
  always_ff @(posedge store_clock) begin
    for (int j = 0; j < LANES; j++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (store_enable && (store_slot == 3'(s))) begin
          word[SLOTS * j + s] <= store_value[j];
        end
      end
    end
    if (sum_fold_word) begin
      word[tag_destination[4]] <= sum;
    end
  end

  // Track the fold
  always_ff @(posedge clock) begin
    if (reset) begin
      arrival_count <= '0;
      set_accept <= 1'b0;
      fold_active <= 1'b0;
      fold_start <= 1'b0;
      fold_rid <= '0;
      fold_base <= '0;
      fold_select <= '0;
      fold_epoch <= 1'b0;
      word_ready <= '0;
    end else begin
      if (partial_valid[0]) begin
        arrival_count <= (arrival_count == 3'd5) ? 3'd0 : arrival_count + 3'd1;
      end
      if (arrival_first) begin
        set_accept <= arrival_accept;
      end else if (fold_drop) begin
        set_accept <= 1'b0;
      end

      fold_start <= arrival_first && arrival_accept && !fold_drop;
      if (fold_drop) begin
        fold_active <= 1'b0;
        word_ready <= '0;
      end else begin
        if (arrival_first && arrival_accept) begin
          fold_active <= 1'b1;
          fold_rid <= arrival_rid;
          fold_base <= partial_slot[0];
          fold_select <= fold_opening[partial_slot[0]];
          fold_epoch <= !fold_epoch;
        end else if (fold_issue) begin
          fold_select <= fold_follow[fold_base];
          if (fold_last) begin
            fold_active <= 1'b0;
          end
        end
        for (int i = 0; i < WORDS; i++) begin
          if (store_enable && (i % SLOTS == int'(store_slot))) begin
            word_ready[i] <= 1'b1;
          end
        end
        for (int m = 0; m < OPS; m++) begin
          if (fold_issue && fold_select[m]) begin
            word_ready[op_destination[m]] <= 1'b0;
            word_ready[op_source[m]] <= 1'b0;
          end
        end

        // Mark a fold sum ready one cycle before it lands, so that the next level can take it straight
        // from the adder output. A drop in that cycle clears the mark with the others.
        if (fold_word_landing) begin
          word_ready[tag_destination[3]] <= 1'b1;
        end
      end
    end
  end

  // Decode the adder results per ID
  // An ID's child adds end with the sum of the add that took its last word. While a later word is
  // still on its way from the child buffer, the sum is only the running value.
  logic [15:0] fold_done;
  logic [15:0] child_sum;
  logic [15:0] child_done;
  logic [15:0] child_reading;
  logic [15:0] bcast_done;
  logic        data_valid;
  logic [3:0]  data_rid;
  logic        data_bcast;

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      fold_done[r] = sum_valid && (tag_rid[4] == 4'(r)) && tag_fold[4] && tag_last[4] && (state[r] == STATE_FOLD);
      child_sum[r] = sum_valid && (tag_rid[4] == 4'(r)) && !tag_fold[4] && (state[r] == STATE_CHILDREN);
      child_done[r] = child_sum[r] && (remaining[r] == 8'd0) && !child_reading[r];
      bcast_done[r] = data_valid && data_bcast && (data_rid == 4'(r)) && (state[r] == STATE_WAIT_BCAST) && in_flight[r];
    end
  end

  // Pick a child buffer entry to read
  // An ID picks its next child word while the add before it is in the adder, from the issue of its
  // last fold add on. The pick comes at least one cycle after that issue, and the word reaches
  // child_data four cycles after the pick, so it is never there before the sum that it adds to.
  logic [15:0] child_request;
  logic [15:0] bcast_request;
  logic [15:0] read_request;
  logic [7:0]  child_next [16];
  logic [2:0]  read_link [16];
  logic [15:0] read_mask;
  logic [15:0] read_grant;
  logic        read_free;
  logic        read_go;
  logic [2:0]  grant_link;

  // Register the presence of each ID's next word
  // The flags are one cycle old when picked. That is safe because a read blocks the next pick for
  // three cycles, and a word that can be picked only leaves early through the scrubber once its ID
  // is dropped.
  logic [15:0] child_waiting;
  logic [15:0] parent_waiting;

  always_ff @(posedge clock) begin
    for (int r = 0; r < 16; r++) begin
      child_waiting[r] <= |(child_next[r] & present[8 * r +: 8] & ~broadcast[8 * r +: 8] & ~closed[8 * r +: 8]);
      parent_waiting[r] <= present[8 * r + int'(copy_parent)] && broadcast[8 * r + int'(copy_parent)] && !closed[8 * r + int'(copy_parent)];
    end
  end

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      child_next[r] = remaining[r] & ~(remaining[r] - 8'd1);
      child_request[r] = ((state[r] == STATE_CHILDREN) || ((state[r] == STATE_FOLD) && !(fold_active && (fold_rid == 4'(r))))) && child_waiting[r];
      bcast_request[r] = (state[r] == STATE_WAIT_BCAST) && !in_flight[r] && parent_waiting[r];
      read_link[r] = '0;
      for (int j = 0; j < 8; j++) begin
        if (child_next[r][j]) begin
          read_link[r] = 3'(j);
        end
      end
    end
  end

  always_comb begin
    grant_link = '0;
    for (int r = 0; r < 16; r++) begin
      grant_link = grant_link | ({3{read_grant[r]}} & read_link[r]);
    end
  end

  logic        read_granted;
  logic [15:0] read_hot;
  logic        read_hot_bcast;
  logic [2:0]  read_hot_link;
  logic        read_issue;
  logic [3:0]  read_rid;
  logic        child_pending;
  logic [3:0]  child_rid;
  logic [63:0] child_data;
  logic        child_issue;

  assign read_request = (child_request | bcast_request) & ~drop;
  assign read_grant = grant_id(read_request, read_mask);
  assign read_free = !read_granted && !read_enable && !data_valid && !child_pending;
  assign read_go = read_free && |read_request;
  assign read_issue = read_granted && !(|(read_hot & drop));
  assign read_rid = encode(read_hot);
  assign child_issue = child_pending && !fold_issue;

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      child_reading[r] = read_hot[r] && !read_hot_bcast && (read_granted || read_enable || data_valid || child_pending);
    end
  end

  always_ff @(posedge clock) begin
    if (reset || flush) begin
      read_granted <= 1'b0;
      read_mask <= '1;
    end else begin
      read_granted <= read_go;
      if (read_go) begin
        read_mask <= above(read_grant);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (read_go) begin
      read_hot <= read_grant;
      read_hot_bcast <= |(read_grant & bcast_request);
      read_hot_link <= grant_link;
    end
  end

  // Scrub unexpected entries
  logic [6:0] scrub_index;
  logic [3:0] scrub_rid;
  logic [2:0] scrub_link;
  logic       scrub_expected;
  logic       scrub_found;
  logic       scrub_hit;
  logic [6:0] scrub_entry;
  logic       scrub_go;

  assign scrub_rid = scrub_index[6:3];
  assign scrub_link = scrub_index[2:0];
  assign scrub_expected = id_open[scrub_rid] && !closed[scrub_index] && ((copy_children[scrub_link] && !broadcast[scrub_index]) || (!copy_root && (copy_parent == scrub_link) && broadcast[scrub_index]));
  assign scrub_found = present[scrub_index] && !scrub_expected && !(release_enable && (release_address == scrub_index));
  assign scrub_go = scrub_hit && !read_granted && !(release_enable && (release_address == scrub_entry));

  always_ff @(posedge clock) begin
    if (reset || flush) begin
      scrub_index <= '0;
      scrub_hit <= 1'b0;
      scrub_entry <= '0;
    end else if (scrub_hit && !scrub_go) begin
      scrub_hit <= 1'b0;
      scrub_index <= scrub_entry;
    end else begin
      scrub_hit <= scrub_found;
      scrub_entry <= scrub_index;
      scrub_index <= scrub_index + 7'd1;
    end
  end

  // Issue child buffer reads and releases
  always_ff @(posedge clock) begin
    if (reset || flush) begin
      read_enable <= 1'b0;
      release_enable <= 1'b0;
      data_valid <= 1'b0;
      child_pending <= 1'b0;
      rx_unexpected <= 1'b0;
    end else begin
      read_enable <= read_issue;
      release_enable <= read_issue || scrub_go;
      rx_unexpected <= scrub_go;
      data_valid <= read_enable;
      if (data_valid && !data_bcast) begin
        child_pending <= 1'b1;
      end else if (child_issue) begin
        child_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (read_granted) begin
      read_address <= {read_rid, read_hot_bcast ? copy_parent : read_hot_link};
    end
    if (read_issue) begin
      release_address <= {read_rid, read_hot_bcast ? copy_parent : read_hot_link};
    end else if (scrub_go) begin
      release_address <= scrub_entry;
    end
    if (read_enable) begin
      data_rid <= read_rid;
      data_bcast <= read_hot_bcast;
    end
    if (data_valid && !data_bcast) begin
      child_rid <= data_rid;
      child_data <= read_data;
    end
  end

  // Select the operands of the current fold add
  always_comb begin
    fold_first_next = '0;
    fold_second_next = '0;
    fold_destination = '0;
    fold_second_word = '0;
    for (int m = 0; m < OPS; m++) begin
      fold_first_next = fold_first_next | ({64{fold_select[m]}} & op_first[m]);
      fold_second_next = fold_second_next | ({64{fold_select[m]}} & op_second[m]);
      fold_destination = fold_destination | ({WORD_BITS{fold_select[m]}} & op_destination[m]);
      fold_second_word = fold_second_word | ({WORD_BITS{fold_select[m]}} & op_source[m]);
    end
  end

  // Bypass the sum that leaves the adder in the issue cycle
  // A fold add takes the sum that lands in one of its locations. A child add takes the running
  // value of its ID, the fold result or the add before it.
  logic fold_sum_first;
  logic fold_sum_second;
  logic chain_sum;
  logic first_from_sum;
  logic second_from_sum;

  assign fold_sum_first = sum_fold_word && (tag_destination[4] == fold_destination);
  assign fold_sum_second = sum_fold_word && (tag_destination[4] == fold_second_word);
  assign chain_sum = sum_running && (tag_rid[4] == child_rid);
  assign first_from_sum = fold_issue ? fold_sum_first : chain_sum;
  assign second_from_sum = fold_issue && fold_sum_second;

  // Load the adder operands, the fold first
  always_ff @(posedge clock) begin
    operand_first <= first_from_sum ? sum : (fold_issue ? fold_first_next : child_first);
    operand_second <= second_from_sum ? sum : (fold_issue ? fold_second_next : child_data);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int p = 0; p < 5; p++) begin
        tag_valid[p] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= (fold_issue && !fold_drop) || child_issue;
      for (int p = 1; p < 5; p++) begin
        tag_valid[p] <= tag_valid[p - 1];
      end
    end
  end

  always_ff @(posedge clock) begin
    tag_fold[0] <= fold_issue;
    tag_last[0] <= fold_last;
    tag_epoch[0] <= fold_epoch;
    tag_rid[0] <= fold_issue ? fold_rid : child_rid;
    tag_destination[0] <= fold_destination;
    for (int p = 1; p < 5; p++) begin
      tag_fold[p] <= tag_fold[p - 1];
      tag_last[p] <= tag_last[p - 1];
      tag_epoch[p] <= tag_epoch[p - 1];
      tag_rid[p] <= tag_rid[p - 1];
      tag_destination[p] <= tag_destination[p - 1];
    end
  end

  hre_fp64_add u_add (
    .clock  (clock),
    .enable (1'b1),
    .a      (operand_first),
    .b      (operand_second),
    .sum    (sum)
  );

  // Holding register, core side
  logic        request_toggle;
  logic        acknowledge_core;
  logic        holding_free;
  logic [15:0] holding_send;
  logic [15:0] holding_request;
  logic [15:0] holding_mask;
  logic [15:0] holding_grant;
  logic        holding_go;
  logic        holding_granted;
  logic [15:0] holding_hot;
  logic        holding_hot_send;
  logic        holding_issue;
  logic [63:0] side_value;
  logic [7:0]  holding_targets;
  logic        request_link;
  logic        acknowledge;
  logic        link_loaded;
  logic [7:0]  link_pending;

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      holding_send[r] = (state[r] == STATE_SEND);
      holding_request[r] = (holding_send[r] || (state[r] == STATE_FORWARD)) && !drop[r];
    end
  end

  assign holding_free = (request_toggle == acknowledge_core);
  assign holding_grant = grant_id(holding_request, holding_mask);
  assign holding_go = holding_free && !holding_granted && |holding_request;
  assign holding_issue = holding_granted && !(|(holding_hot & drop));

  always_ff @(posedge clock) begin
    if (reset || flush) begin
      holding_granted <= 1'b0;
      holding_mask <= '1;
    end else begin
      holding_granted <= holding_go;
      if (holding_go) begin
        holding_mask <= above(holding_grant);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (holding_go) begin
      holding_hot <= holding_grant;
      holding_hot_send <= |(holding_grant & holding_send);
    end
  end

  // Share one value select between the holding register and the child add
  // The child add's own value is taken in the three cycles from its grant to its data, and a holding
  // grant lasts one cycle, so at least one of them loads it. The add before it can still be in the
  // adder then, so its sum is loaded as it leaves and wins over the select in that cycle.
  logic [15:0] side_hot;
  logic        side_child;
  logic        child_capture;

  assign side_hot = holding_granted ? holding_hot : read_hot;
  assign side_child = !holding_granted && (read_granted || read_enable || data_valid) && !read_hot_bcast;
  assign child_capture = sum_running && child_reading[tag_rid[4]];

  always_comb begin
    side_value = '0;
    for (int r = 0; r < 16; r++) begin
      side_value = side_value | ({64{side_hot[r]}} & value[r]);
    end
  end

  always_ff @(posedge clock) begin
    if (child_capture) begin
      child_first <= sum;
    end else if (side_child) begin
      child_first <= side_value;
    end
  end

  // Move the granted word into the holding register
  // The request clears only while the link side is in reset too, so that the link side never
  // takes the old targets again.
  always_ff @(posedge clock) begin
    if (core_clear) begin
      request_toggle <= 1'b0;
      holding_targets <= '0;
    end else if (holding_issue) begin
      request_toggle <= !request_toggle;
      holding_targets <= holding_hot_send ? (8'd1 << copy_parent) : copy_children;
    end
  end

  always_ff @(posedge clock) begin
    if (holding_granted) begin
      reduction_data <= side_value;
      reduction_rid <= encode(holding_hot);
      reduction_broadcast <= !holding_hot_send;
    end
  end

  hre_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clock (clock),
    .in    (acknowledge),
    .out   (acknowledge_core)
  );

  // Holding register, link side

  hre_sync #(.WIDTH(1)) u_request_sync (
    .clock (link_clock),
    .in    (request_toggle),
    .out   (request_link)
  );

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      if (link_clear) begin
        acknowledge <= 1'b0;
      end
      link_loaded <= 1'b0;
      link_pending <= '0;
    end else if (link_loaded) begin
      link_pending <= link_pending & ~reduction_taken;
      if ((link_pending & ~reduction_taken) == 8'd0) begin
        link_loaded <= 1'b0;
        acknowledge <= !acknowledge;
      end
    end else if (request_link != acknowledge) begin
      link_loaded <= 1'b1;
      link_pending <= holding_targets;
    end
  end

  assign reduction_valid = link_pending;

  // Result grant, staging, skid and output register
  // The grant names an ID one cycle before its value moves to staging. A staged result that the
  // output register cannot take moves to the skid register, so results leave one a cycle, and
  // result_ready reaches only load enables.
  logic [15:0] result_request;
  logic [15:0] result_mask;
  logic [15:0] result_grant;
  logic        result_go;
  logic        result_granted;
  logic [15:0] result_hot;
  logic        result_hold;
  logic        result_advance;
  logic        result_cancel;
  logic [63:0] result_value;
  logic        staging_valid;
  logic [63:0] staging_data;
  logic [3:0]  staging_rid;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [3:0]  skid_rid;
  logic        skid_load;
  logic        result_load;

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      result_request[r] = (state[r] == STATE_RESULT) && !drop[r] && !(result_granted && result_hot[r]);
    end
  end

  assign result_hold = staging_valid && skid_valid;
  assign result_grant = grant_id(result_request, result_mask);
  assign result_go = |result_request && !(result_granted && result_hold);
  assign result_advance = result_granted && !result_hold;
  assign result_cancel = |(result_hot & drop);

  always_ff @(posedge clock) begin
    if (reset) begin
      result_granted <= 1'b0;
      result_mask <= '1;
    end else if (result_go) begin
      result_granted <= 1'b1;
      result_mask <= above(result_grant);
    end else if (result_advance || result_cancel) begin
      result_granted <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (result_go) begin
      result_hot <= result_grant;
    end
  end

  always_comb begin
    result_value = '0;
    for (int r = 0; r < 16; r++) begin
      result_value = result_value | ({64{result_hot[r]}} & value[r]);
    end
  end

  always_ff @(posedge clock) begin
    if (result_advance) begin
      staging_data <= result_value;
      staging_rid <= encode(result_hot);
    end
  end

  // Load the output register when it is empty or being taken, the skid first
  assign result_load = result_ready || !result_valid;
  assign skid_load = staging_valid && !skid_valid && !result_load;

  always_ff @(posedge clock) begin
    if (reset) begin
      staging_valid <= 1'b0;
      skid_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      staging_valid <= (result_advance && !result_cancel) || result_hold;
      skid_valid <= skid_load || (skid_valid && !result_load);
      if (result_load) begin
        result_valid <= staging_valid || skid_valid;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (skid_load) begin
      skid_data <= staging_data;
      skid_rid <= staging_rid;
    end
  end

  always_ff @(posedge clock) begin
    if (result_load) begin
      result_data <= skid_valid ? skid_data : staging_data;
      result_rid <= skid_valid ? skid_rid : staging_rid;
    end
  end

  // Step the per-ID states
  always_ff @(posedge clock) begin
    if (reset) begin
      for (int r = 0; r < 16; r++) begin
        state[r] <= STATE_IDLE;
        remaining[r] <= '0;
      end
      in_flight <= '0;
    end else begin
      for (int r = 0; r < 16; r++) begin
        if (drop[r]) begin
          state[r] <= STATE_IDLE;
          remaining[r] <= '0;
          in_flight[r] <= 1'b0;
        end else begin
          if (fold_start && (fold_rid == 4'(r))) begin
            state[r] <= STATE_FOLD;
            remaining[r] <= copy_children;
          end

          if (fold_done[r]) begin
            if (copy_children != 8'd0) begin
              state[r] <= STATE_CHILDREN;
            end else if (copy_root) begin
              state[r] <= STATE_RESULT;
            end else begin
              state[r] <= STATE_SEND;
            end
          end

          // Hold the ID only for a broadcast read, because a child read overlaps the add before it
          if (read_granted && read_hot[r]) begin
            if (read_hot_bcast) begin
              in_flight[r] <= 1'b1;
            end else begin
              remaining[r] <= remaining[r] & ~child_next[r];
            end
          end

          if (child_done[r]) begin
            state[r] <= copy_root ? STATE_FORWARD : STATE_SEND;
          end

          if (bcast_done[r]) begin
            in_flight[r] <= 1'b0;
            state[r] <= (copy_children != 8'd0) ? STATE_FORWARD : STATE_RESULT;
          end

          if (holding_granted && holding_hot[r]) begin
            state[r] <= holding_hot_send ? STATE_WAIT_BCAST : STATE_RESULT;
          end

          if (result_advance && result_hot[r]) begin
            state[r] <= STATE_IDLE;
          end
        end
      end
    end
  end

  // Write the per-ID values
  always_ff @(posedge clock) begin
    for (int r = 0; r < 16; r++) begin
      if (fold_done[r] || child_sum[r]) begin
        value[r] <= sum;
      end else if (bcast_done[r]) begin
        value[r] <= read_data;
      end
    end
  end

  // Find stored words that the scrubber still has to release
  // Words of a stopping run count as stale from the start of the stop, so that the engine does
  // not read idle in the cycles between the IDs closing and the scrubber seeing them. A word
  // sampled while the IDs were closed is stale in any run.
  logic [127:0] entry_kept;
  logic         stale_present;

  always_comb begin
    for (int e = 0; e < 128; e++) begin
      entry_kept[e] = id_open[e / 8] && !stop && !closed[e] && ((copy_children[e % 8] && !broadcast[e]) || (!copy_root && (copy_parent == 3'(e % 8)) && broadcast[e]));
    end
  end

  assign stale_present = |(present & ~entry_kept);

  // Report status
  logic [15:0] active;
  logic        pipeline_busy;

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      active[r] = (state[r] != STATE_IDLE);
    end
  end

  assign combine_idle = ~active;
  assign combine_can_drain = !fold_active && (arrival_count == 3'd0);
  assign pipeline_busy = tag_valid[0] || tag_valid[1] || tag_valid[2] || tag_valid[3] || tag_valid[4];

  // Hold busy while a release crosses back to the link side
  // The link side sees the entry free about three clk_link cycles after the release, and a
  // run set before that would drop the next word for it as occupied.
  localparam int RELEASE_SETTLE = 12;

  logic [3:0] release_settle;

  always_ff @(posedge clock) begin
    if (reset) begin
      release_settle <= '0;
    end else if (release_enable) begin
      release_settle <= 4'(RELEASE_SETTLE);
    end else if (release_settle != '0) begin
      release_settle <= release_settle - 4'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= |active || fold_active || (arrival_count != 3'd0) || pipeline_busy || read_granted || read_enable || data_valid || child_pending || holding_granted || !holding_free || result_granted || staging_valid || skid_valid || result_valid || stale_present || (release_settle != '0) || closing;
    end
  end

endmodule

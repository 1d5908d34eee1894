// Tree combine

module hre_combine
  import hre_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  logic         link_reset_in_core,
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

  // Round-robin pick over the IDs, starting at pointer
  function automatic logic [4:0] pick_id(input logic [15:0] request, input logic [3:0] pointer);
    logic [4:0] pick;
    pick = 5'd0;
    for (int offset = 15; offset >= 0; offset--) begin
      if (request[4'(pointer + 4'(offset))]) begin
        pick = {1'b1, 4'(pointer + 4'(offset))};
      end
    end
    return pick;
  endfunction

  // Every lane drains in step, so lane 0 frames the set
  logic unused_lanes;

  assign unused_lanes = ^{partial_valid, partial_discard};

  // Drop conditions
  logic [15:0] drop;

  assign drop = abort | {16{stop || link_reset_in_core}};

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

  assign arrival_rid = partial_rid[0];
  assign arrival_first = partial_valid[0] && (arrival_count == 3'd0);
  assign arrival_accept = !partial_discard[0] && !stop && !link_reset_in_core && id_open[arrival_rid] && !abort[arrival_rid];
  assign set_store = partial_valid[0] && (arrival_first ? arrival_accept : set_accept);

  // Fold engine
  logic                 fold_active;
  logic [3:0]           fold_rid;
  logic [OPS-1:0]       fold_select;
  logic                 fold_epoch;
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

  for (genvar m = 0; m < OPS; m++) begin : fold_table
    localparam int FIRST = fold_source(m, 0);
    localparam int SECOND = fold_source(m, 1);

    assign op_ready[m] = word_ready[FIRST] && word_ready[SECOND];
    assign op_first[m] = word[FIRST];
    assign op_second[m] = word[SECOND];
    assign op_destination[m] = WORD_BITS'(FIRST);
    assign op_source[m] = WORD_BITS'(SECOND);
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
  logic [63:0]          fold_first;
  logic [63:0]          fold_second;
  logic [63:0]          fold_first_next;
  logic [63:0]          fold_second_next;
  logic [WORD_BITS-1:0] fold_destination;
  logic [63:0]          child_first;
  logic                 issue_fold;
  logic [63:0]          operand_first;
  logic [63:0]          operand_second;
  logic [63:0]          sum;
  logic                 sum_valid;
  logic                 sum_fold_word;
  logic                 sum_fold_last;
  logic                 sum_child;

  assign sum_valid = tag_valid[4];
  assign sum_fold_word = sum_valid && tag_fold[4] && !tag_last[4] && fold_active && (tag_epoch[4] == fold_epoch);
  assign sum_fold_last = sum_valid && tag_fold[4] && tag_last[4] && (state[tag_rid[4]] == STATE_FOLD);
  assign sum_child = sum_valid && !tag_fold[4] && (state[tag_rid[4]] == STATE_CHILDREN) && in_flight[tag_rid[4]];

  // Register the accepted partials, so that the accept decision drives one flop and not the store enables
  logic        store_enable;
  logic [2:0]  store_slot;
  logic [63:0] store_value [LANES];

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
      fold_rid <= '0;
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

      if (fold_drop) begin
        fold_active <= 1'b0;
        word_ready <= '0;
      end else begin
        if (arrival_first && arrival_accept) begin
          fold_active <= 1'b1;
          fold_rid <= arrival_rid;
          fold_select <= OPS'(1);
          fold_epoch <= !fold_epoch;
        end else if (fold_issue) begin
          fold_select <= fold_select << 1;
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
        if (sum_fold_word) begin
          word_ready[tag_destination[4]] <= 1'b1;
        end
      end
    end
  end

  // Read port: child adds and broadcast takes
  logic [15:0] child_request;
  logic [15:0] bcast_request;
  logic [15:0] read_request;
  logic [7:0]  child_next [16];
  logic [3:0]  read_pointer;
  logic [4:0]  read_pick;
  logic        read_free;
  logic        read_go;
  logic [3:0]  read_rid;
  logic        read_bcast;
  logic        data_valid;
  logic [3:0]  data_rid;
  logic        data_bcast;
  logic        child_pending;
  logic [3:0]  child_rid;
  logic [63:0] child_data;
  logic        child_issue;
  logic        bcast_taken;
  logic [2:0]  child_link [16];

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      child_next[r] = remaining[r] & ~(remaining[r] - 8'd1);
      child_link[r] = '0;
      for (int j = 0; j < 8; j++) begin
        if (child_next[r][j]) begin
          child_link[r] = 3'(j);
        end
      end
      child_request[r] = (state[r] == STATE_CHILDREN) && !in_flight[r] && |(child_next[r] & present[8 * r +: 8] & ~broadcast[8 * r +: 8]);
      bcast_request[r] = (state[r] == STATE_WAIT_BCAST) && !in_flight[r] && present[8 * r + int'(copy_parent)] && broadcast[8 * r + int'(copy_parent)];
    end
  end

  assign read_request = (child_request | bcast_request) & ~drop;
  assign read_free = !read_enable && !data_valid && !child_pending;
  assign read_pick = pick_id(read_request, read_pointer);
  assign read_go = read_free && read_pick[4];
  assign child_issue = child_pending && !fold_issue;
  assign bcast_taken = data_valid && data_bcast && (state[data_rid] == STATE_WAIT_BCAST) && in_flight[data_rid];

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
  assign scrub_expected = id_open[scrub_rid] && ((copy_children[scrub_link] && !broadcast[scrub_index]) || (!copy_root && (copy_parent == scrub_link) && broadcast[scrub_index]));
  assign scrub_found = present[scrub_index] && !scrub_expected && !(release_enable && (release_address == scrub_index));
  assign scrub_go = scrub_hit && !read_go && !(release_enable && (release_address == scrub_entry));

  always_ff @(posedge clock) begin
    if (reset || link_reset_in_core) begin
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
    if (reset || link_reset_in_core) begin
      read_enable <= 1'b0;
      release_enable <= 1'b0;
      data_valid <= 1'b0;
      child_pending <= 1'b0;
      read_pointer <= '0;
      rx_unexpected <= 1'b0;
    end else begin
      read_enable <= read_go;
      release_enable <= read_go || scrub_go;
      rx_unexpected <= scrub_go;
      data_valid <= read_enable;
      if (read_go) begin
        read_pointer <= read_pick[3:0] + 4'd1;
        release_address <= {read_pick[3:0], bcast_request[read_pick[3:0]] ? copy_parent : child_link[read_pick[3:0]]};
        read_address <= {read_pick[3:0], bcast_request[read_pick[3:0]] ? copy_parent : child_link[read_pick[3:0]]};
        read_rid <= read_pick[3:0];
        read_bcast <= bcast_request[read_pick[3:0]];
      end else if (scrub_go) begin
        release_address <= scrub_entry;
      end
      if (read_enable) begin
        data_rid <= read_rid;
        data_bcast <= read_bcast;
      end
      if (data_valid && !data_bcast) begin
        child_pending <= 1'b1;
        child_rid <= data_rid;
        child_data <= read_data;
      end else if (child_issue) begin
        child_pending <= 1'b0;
      end
    end
  end

  // Select the operands of the current fold add
  always_comb begin
    fold_first_next = '0;
    fold_second_next = '0;
    fold_destination = '0;
    for (int m = 0; m < OPS; m++) begin
      fold_first_next = fold_first_next | ({64{fold_select[m]}} & op_first[m]);
      fold_second_next = fold_second_next | ({64{fold_select[m]}} & op_second[m]);
      fold_destination = fold_destination | ({WORD_BITS{fold_select[m]}} & op_destination[m]);
    end
  end

  // Load both operand sets every cycle and choose at the adder. This keeps the issue decision off
  // the load enables of the 128 operand flops; the choice costs one mux in the adder's first stage.
  always_ff @(posedge clock) begin
    fold_first <= fold_first_next;
    fold_second <= fold_second_next;
    child_first <= value[child_rid];
    issue_fold <= fold_issue;
  end

  assign operand_first = issue_fold ? fold_first : child_first;
  assign operand_second = issue_fold ? fold_second : child_data;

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
  logic [15:0] holding_request;
  logic [3:0]  holding_pointer;
  logic [4:0]  holding_pick;
  logic        holding_go;
  logic [7:0]  holding_targets;
  logic        request_link;
  logic        acknowledge;
  logic        link_loaded;
  logic [7:0]  link_pending;

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      holding_request[r] = (state[r] == STATE_SEND) || (state[r] == STATE_FORWARD);
    end
  end

  assign holding_free = (request_toggle == acknowledge_core);
  assign holding_pick = pick_id(holding_request & ~drop, holding_pointer);
  assign holding_go = holding_free && holding_pick[4];

  always_ff @(posedge clock) begin
    if (reset || link_reset_in_core) begin
      request_toggle <= 1'b0;
      holding_pointer <= '0;
      holding_targets <= '0;
    end else if (holding_go) begin
      request_toggle <= !request_toggle;
      holding_pointer <= holding_pick[3:0] + 4'd1;
      holding_targets <= (state[holding_pick[3:0]] == STATE_SEND) ? (8'd1 << copy_parent) : copy_children;
    end
  end

  always_ff @(posedge clock) begin
    if (holding_go) begin
      reduction_data <= value[holding_pick[3:0]];
      reduction_rid <= holding_pick[3:0];
      reduction_broadcast <= (state[holding_pick[3:0]] == STATE_FORWARD);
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
      acknowledge <= 1'b0;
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

  // Result staging, skid and output register
  // A staged result that the output register cannot take moves to the skid register, so the
  // staging register is free again and results leave one a cycle. result_go looks only at
  // flops, which keeps result_ready off the per-ID states.
  logic [15:0] result_request;
  logic [3:0]  result_pointer;
  logic [4:0]  result_pick;
  logic        result_go;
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
      result_request[r] = (state[r] == STATE_RESULT);
    end
  end

  assign result_pick = pick_id(result_request & ~drop, result_pointer);
  assign result_go = !(staging_valid && skid_valid) && result_pick[4];

  always_ff @(posedge clock) begin
    if (reset) begin
      result_pointer <= '0;
    end else if (result_go) begin
      result_pointer <= result_pick[3:0] + 4'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (result_go) begin
      staging_data <= value[result_pick[3:0]];
      staging_rid <= result_pick[3:0];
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
      staging_valid <= result_go || (staging_valid && skid_valid);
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
          if (arrival_first && arrival_accept && (arrival_rid == 4'(r))) begin
            state[r] <= STATE_FOLD;
          end

          if (sum_fold_last && (tag_rid[4] == 4'(r))) begin
            remaining[r] <= copy_children;
            if (copy_children != 8'd0) begin
              state[r] <= STATE_CHILDREN;
            end else if (copy_root) begin
              state[r] <= STATE_RESULT;
            end else begin
              state[r] <= STATE_SEND;
            end
          end

          if (read_go && (read_pick[3:0] == 4'(r))) begin
            in_flight[r] <= 1'b1;
            if (!bcast_request[r]) begin
              remaining[r] <= remaining[r] & ~child_next[r];
            end
          end

          if (sum_child && (tag_rid[4] == 4'(r))) begin
            in_flight[r] <= 1'b0;
            if (remaining[r] == 8'd0) begin
              state[r] <= copy_root ? STATE_FORWARD : STATE_SEND;
            end
          end

          if (bcast_taken && (data_rid == 4'(r))) begin
            in_flight[r] <= 1'b0;
            state[r] <= (copy_children != 8'd0) ? STATE_FORWARD : STATE_RESULT;
          end

          if (holding_go && (holding_pick[3:0] == 4'(r))) begin
            state[r] <= (state[r] == STATE_SEND) ? STATE_WAIT_BCAST : STATE_RESULT;
          end

          if (result_go && (result_pick[3:0] == 4'(r))) begin
            state[r] <= STATE_IDLE;
          end
        end
      end
    end
  end

  // Write the per-ID values
  always_ff @(posedge clock) begin
    for (int r = 0; r < 16; r++) begin
      if ((sum_fold_last || sum_child) && (tag_rid[4] == 4'(r))) begin
        value[r] <= sum;
      end else if (bcast_taken && (data_rid == 4'(r))) begin
        value[r] <= read_data;
      end
    end
  end

  // Find stored words that the scrubber still has to release
  // Words of a stopping run count as stale from the start of the stop, so that the engine does
  // not read idle in the cycles between the IDs closing and the scrubber seeing them.
  logic [127:0] entry_kept;
  logic         stale_present;

  always_comb begin
    for (int e = 0; e < 128; e++) begin
      entry_kept[e] = id_open[e / 8] && !stop && ((copy_children[e % 8] && !broadcast[e]) || (!copy_root && (copy_parent == 3'(e % 8)) && broadcast[e]));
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
      busy <= |active || fold_active || (arrival_count != 3'd0) || pipeline_busy || read_enable || data_valid || child_pending || !holding_free || staging_valid || skid_valid || result_valid || stale_present || (release_settle != '0);
    end
  end

endmodule

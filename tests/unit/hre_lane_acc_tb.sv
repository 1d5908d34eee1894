// Lane accumulator testbench

module hre_lane_acc_tb;

  localparam logic [63:0] QUIET_NAN = 64'h7FF8_0000_0000_0000;
  localparam int CYCLES = 200000;
  localparam int SPACING = 6;
  localparam int PARTIAL_DELAY = 2;
  localparam int SLOTS_PER_LANE = 6;

  logic        clock = 1'b0;
  logic        reset = 1'b1;
  logic        test_enable = 1'b0;
  logic        op_valid = 1'b0;
  logic        op_drain = 1'b0;
  logic        op_discard = 1'b0;
  logic [3:0]  op_rid = '0;
  logic [2:0]  op_slot = '0;
  logic [63:0] product = '0;
  logic        partial_valid;
  logic        partial_discard;
  logic [3:0]  partial_rid;
  logic [2:0]  partial_slot;
  logic [63:0] partial_value;

  hre_lane_acc dut (
    .clock           (clock),
    .reset           (reset),
    .test_enable     (test_enable),
    .op_valid        (op_valid),
    .op_drain        (op_drain),
    .op_discard      (op_discard),
    .op_rid          (op_rid),
    .op_slot         (op_slot),
    .product         (product),
    .partial_valid   (partial_valid),
    .partial_discard (partial_discard),
    .partial_rid     (partial_rid),
    .partial_slot    (partial_slot),
    .partial_value   (partial_value)
  );

  always #0.625 clock = ~clock;

  // Behavioural model of the slots
  logic [63:0] slot_value [128];
  logic        slot_fresh [128];
  longint      last_update [128];
  longint      cycle = 0;

  typedef struct {
    longint      due;
    logic        discard;
    logic [3:0]  rid;
    logic [2:0]  slot;
    logic [63:0] value;
  } partial_t;

  partial_t    pending [$];
  int          errors = 0;
  int          updates = 0;
  int          drains = 0;
  int          partials_checked = 0;
  int          six_cycle_reuses = 0;
  int          collisions = 0;
  int          pipeline_edges = 0;
  int          finite_partials = 0;

  function automatic logic [63:0] reference_sum(input logic [63:0] x, input logic [63:0] y);
    logic [63:0] result;
    result = $realtobits($bitstoreal(x) + $bitstoreal(y));
    if (&result[62:52] && |result[51:0]) begin
      return QUIET_NAN;
    end
    return result;
  endfunction

  task automatic model_reset();
    for (int i = 0; i < 128; i++) begin
      slot_fresh[i] = 1'b1;
      last_update[i] = -100;
    end
    pending.delete();
  endtask

  // Mostly moderate values, with some specials and subnormals
  function automatic logic [63:0] random_product();
    logic [63:0] x;
    int mode;
    x = {$urandom(), $urandom()};
    mode = $urandom_range(0, 999);
    if (mode < 850) begin
      x[62:52] = 11'($urandom_range(1000, 1046));
    end else if (mode < 950) begin
      x[62:52] = 11'($urandom_range(0, 2));
    end else if (mode < 990) begin
      x[62:0] = 63'd0;
    end else if (mode < 992) begin
      x[62:0] = 63'h7FF0_0000_0000_0000;
    end
    return x;
  endfunction

  function automatic logic legal(input logic [6:0] address);
    return cycle - last_update[address] >= SPACING;
  endfunction

  // Drive one op and apply it to the model
  task automatic issue(input logic drain, input logic discard, input logic [3:0] rid, input logic [2:0] slot);
    logic [6:0] address;
    address = {rid, slot};
    if (!legal(address)) begin
      $display("TESTBENCH ERROR: illegal op at cycle %0d", cycle);
      $fatal(1);
    end
    if (cycle - last_update[address] == SPACING) begin
      six_cycle_reuses++;
    end
    op_valid = 1'b1;
    op_drain = drain;
    op_discard = discard;
    op_rid = rid;
    op_slot = slot;
    product = random_product();
    if (drain) begin
      partial_t entry;
      entry.due = cycle + PARTIAL_DELAY;
      entry.discard = discard;
      entry.rid = rid;
      entry.slot = slot;
      entry.value = slot_fresh[address] ? 64'd0 : slot_value[address];
      pending.push_back(entry);
      slot_fresh[address] = 1'b1;
      drains++;
    end else begin
      slot_value[address] = reference_sum(slot_fresh[address] ? 64'd0 : slot_value[address], product);
      slot_fresh[address] = 1'b0;
      last_update[address] = cycle;
      updates++;
    end
  endtask

  task automatic idle();
    op_valid = 1'b0;
    op_drain = 1'bx;
    op_discard = 1'bx;
    op_rid = 4'($urandom());
    op_slot = 3'($urandom());
    product = {$urandom(), $urandom()};
  endtask

  // Compare partials against the model
  task automatic check_partials();
    if (pending.size() != 0 && pending[0].due < cycle) begin
      errors++;
      $display("MISSING partial rid %0d slot %0d due at cycle %0d", pending[0].rid, pending[0].slot, pending[0].due);
      void'(pending.pop_front());
    end
    if (partial_valid) begin
      if (pending.size() == 0 || pending[0].due != cycle) begin
        errors++;
        $display("UNEXPECTED partial rid %0d slot %0d at cycle %0d", partial_rid, partial_slot, cycle);
      end else begin
        partials_checked++;
        if (partial_value[62:52] != 11'h7FF && partial_value[62:0] != 63'd0) begin
          finite_partials++;
        end
        if (partial_value !== pending[0].value || partial_rid !== pending[0].rid || partial_slot !== pending[0].slot || partial_discard !== pending[0].discard) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH at cycle %0d: rid %0d slot %0d value %h discard %b, expected rid %0d slot %0d value %h discard %b", cycle, partial_rid, partial_slot, partial_value, partial_discard, pending[0].rid, pending[0].slot, pending[0].value, pending[0].discard);
          end
        end
        void'(pending.pop_front());
      end
    end
  endtask

  // Catch a read and a write of one word at one edge
  always @(posedge clock) begin
    cycle <= cycle + 1;
    if (dut.u_bank.read_enable && dut.u_bank.write_enable && dut.u_bank.read_address == dut.u_bank.write_address) begin
      collisions++;
      errors++;
      $display("COLLISION at address %0d, cycle %0d", dut.u_bank.read_address, cycle);
    end
  end

  always @(posedge dut.pipeline_clock) begin
    pipeline_edges++;
  end

  // Rotating stream: one rid, slots in turn, then its six drains
  task automatic rotating_run(input int length);
    logic [3:0] rid;
    logic [2:0] slot;
    logic       discard;
    rid = 4'($urandom());
    slot = 3'd0;
    discard = $urandom_range(0, 3) == 0;
    for (int s = 0; s < SLOTS_PER_LANE; s++) begin
      while (!legal({rid, 3'(s)})) begin
        quiet(1);
      end
    end
    for (int n = 0; n < length; n++) begin
      @(negedge clock);
      check_partials();
      issue(1'b0, 1'b0, rid, slot);
      slot = (slot == 3'd5) ? 3'd0 : slot + 3'd1;
    end
    for (int n = 0; n < SLOTS_PER_LANE; n++) begin
      @(negedge clock);
      check_partials();
      issue(1'b1, discard, rid, slot);
      slot = (slot == 3'd5) ? 3'd0 : slot + 3'd1;
    end
  endtask

  // Random legal stream with gaps and early drains
  task automatic random_run(input int length);
    for (int n = 0; n < length; n++) begin
      logic [3:0] rid;
      logic [2:0] slot;
      logic       drain;
      @(negedge clock);
      check_partials();
      rid = 4'($urandom_range(0, 3));
      slot = 3'($urandom_range(0, 5));
      drain = $urandom_range(0, 19) == 0;
      if ($urandom_range(0, 3) != 0 && legal({rid, slot})) begin
        issue(drain, 1'($urandom()), rid, slot);
      end else begin
        idle();
      end
    end
  endtask

  task automatic quiet(input int length);
    repeat (length) begin
      @(negedge clock);
      check_partials();
      idle();
    end
  endtask

  longint next_report;
  logic   reset_done;

  initial begin
    model_reset();
    idle();
    repeat (4) @(negedge clock);
    reset = 1'b0;

    // Mix rotating and random streams
    $display("lane_acc: op streams");
    next_report = 20000;
    reset_done = 1'b0;
    while (cycle < CYCLES) begin
      case ($urandom_range(0, 2))
        0: rotating_run($urandom_range(1, 400));
        1: random_run($urandom_range(1, 400));
        default: begin
          test_enable = $urandom_range(0, 1);
          quiet($urandom_range(0, 8));
        end
      endcase
      if (!reset_done && cycle > CYCLES / 2) begin
        // Reset in mid-traffic
        $display("lane_acc: reset at cycle %0d", cycle);
        @(negedge clock);
        check_partials();
        idle();
        reset = 1'b1;
        repeat (2) @(negedge clock);
        reset = 1'b0;
        model_reset();
        pending.delete();
        quiet(1);
        reset_done = 1'b1;
      end
      if (cycle >= next_report) begin
        next_report += 20000;
        $display("lane_acc: cycle %0d, %0d updates, %0d drains, %0d partials checked, %0d errors", cycle, updates, drains, partials_checked, errors);
      end
    end

    // Drain every slot that was used, then let the pipeline empty
    for (int r = 0; r < 16; r++) begin
      for (int s = 0; s < 6; s++) begin
        @(negedge clock);
        check_partials();
        while (!legal({4'(r), 3'(s)})) begin
          idle();
          @(negedge clock);
          check_partials();
        end
        issue(1'b1, 1'b0, 4'(r), 3'(s));
      end
    end
    quiet(8);

    $display("lane_acc: %0d updates, %0d drains, %0d reuses at six cycles, %0d pipeline clock edges in %0d cycles", updates, drains, six_cycle_reuses, pipeline_edges, cycle);
    $display("lane_acc: %0d partials checked (%0d finite and nonzero), %0d collisions, %0d errors", partials_checked, finite_partials, collisions, errors);
    if (errors != 0 || pending.size() != 0 || partials_checked < 1000 || six_cycle_reuses < 1000) begin
      $display("FAIL hre_lane_acc");
      $fatal(1);
    end
    $display("PASS hre_lane_acc");
    $finish;
  end

endmodule

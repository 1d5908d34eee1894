// Register block testbench

`timescale 1ps / 1ps

module control_regs_tb;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_link = 1'b0;
  logic rst_fab_n = 1'b0;
  logic core_reset = 1'b1;

  // Make clk_fab in the clk_core process so that their rising edges coincide
  initial forever begin
    #625;
    clk_core = 1'b1;
    clk_fab = !clk_fab;
    #625;
    clk_core = 1'b0;
  end

  always #1000 clk_link = !clk_link;

  // Resets as the top builds them
  logic fab_reset;
  logic fab_reset_n_synced;
  logic fab_reset_in_link;
  logic unused_synced;

  hre_reset_sync u_reset_fab (.clock(clk_fab), .reset_n(rst_fab_n), .reset(fab_reset), .reset_n_synced(fab_reset_n_synced));
  hre_reset_sync u_fab_reset_in_link (.clock(clk_link), .reset_n(fab_reset_n_synced), .reset(fab_reset_in_link), .reset_n_synced(unused_synced));

  // Check every rst_fab_n pulse against its minimum of rising clk_fab edges
  localparam int FAB_RESET_EDGES = 7;
  int fab_pulse_edges = 0;

  always @(posedge clk_fab) if (!rst_fab_n) fab_pulse_edges++;

  always @(negedge rst_fab_n) fab_pulse_edges = 0;

  always @(posedge rst_fab_n) begin
    if (fab_pulse_edges < FAB_RESET_EDGES) begin
      fail($sformatf("rst_fab_n held low over %0d rising clk_fab edges, at least %0d needed", fab_pulse_edges, FAB_RESET_EDGES));
    end
  end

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
    .link_clock (clk_link), .fab_reset_in_link (fab_reset_in_link),
    .rx_overrun (rx_overrun), .rx_occupied (rx_occupied), .rx_lost_in_reset (rx_lost_in_reset)
  );

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) $display("  FAIL %s", text);
  endfunction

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
    bit          write;
    logic [11:0] address;
    logic [31:0] written;
    longint      sampled;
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
  // Each outcome keeps the edge at which its address phase was sampled.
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
    longint    sampled;
    address_valid = 1'b0;
    data_valid = 1'b0;
    waits = 0;
    shape = 1'b0;
    sampled = 0;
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
          outcome.push_back('{waits: waits, error: resp_now, error_shape: shape, data: rdata_now,
                              write: data_phase.write, address: data_phase.address, written: data_phase.data,
                              sampled: sampled});
        end
        data_valid = 1'b0;
        waits = 0;
        shape = 1'b0;
        if (address_valid) begin
          if (!address_phase.idle) begin
            data_phase = address_phase;
            data_valid = 1'b1;
            sampled = $time - 1;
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

  // Link-side events
  // Channels 0 to 7 are rx_overrun, 8 to 15 rx_occupied, and 16 rx_in_reset. An event is counted at the
  // clk_link edge that samples its input high, so the plan holds the channels of each such edge.
  localparam longint FAB_PS = 2500;
  localparam longint LINK_PS = 2000;
  localparam longint VISIBLE_PS = 10_000;
  localparam longint CLEARED_PS = 10_000;
  localparam longint KEPT_PS = 7_400;
  localparam longint FAB_RESET_KEPT_PS = 12_000;

  logic [16:0] event_plan [longint];
  longint      link_edge = 0;

  always @(posedge clk_link) link_edge = $time;

  // Drive each planned edge's inputs from the falling edge before it
  always @(negedge clk_link) begin
    logic [16:0] channels;
    longint      next_edge;
    next_edge = $time + LINK_PS / 2;
    channels = event_plan.exists(next_edge) ? event_plan[next_edge] : '0;
    rx_overrun = channels[7:0];
    rx_occupied = channels[15:8];
    rx_lost_in_reset = channels[16] ? (8'h01 << ((next_edge / LINK_PS) % 8)) : 8'h00;
  end

  function automatic longint link_edge_from(input longint moment);
    longint edges;
    edges = (moment - link_edge + LINK_PS - 1) / LINK_PS;
    if (moment < link_edge) edges = -((link_edge - moment) / LINK_PS);
    return link_edge + edges * LINK_PS;
  endfunction

  function automatic void plan_event(input longint moment, input int channel);
    logic [16:0] channels;
    channels = event_plan.exists(moment) ? event_plan[moment] : '0;
    channels[channel] = 1'b1;
    event_plan[moment] = channels;
  endfunction

  // PORTFLAGS bits are channels 0 to 15; FLAGS bits 0, 1 and 5 gather channels 0 to 7, 8 to 15 and 16
  function automatic bit channel_raises(input int channel, input logic [11:0] address, input int position);
    if (address == 12'h088) return channel == position;
    if (position == 0) return channel < 8;
    if (position == 1) return channel >= 8 && channel < 16;
    return channel == 16;
  endfunction

  // Clears and reads of one trial, in ps
  longint clear_moment [$];
  logic [31:0] clear_bits [$];
  logic [11:0] clear_address [$];
  longint clear_cut [$];
  longint clear_keep [$];
  longint read_moment [$];
  logic [31:0] read_data [$];
  logic [11:0] read_address [$];
  bit read_judged [$];

  int trial_zero = 0;
  int trial_one = 0;
  int trial_either = 0;
  int trial_misses = 0;

  task automatic collect();
    clear_moment.delete();
    clear_bits.delete();
    clear_address.delete();
    clear_cut.delete();
    clear_keep.delete();
    read_moment.delete();
    read_data.delete();
    read_address.delete();
    read_judged.delete();
    foreach (outcome[index]) begin
      if (outcome[index].error) begin
        fail($sformatf("transfer %0d at %0t got ERROR", index, outcome[index].sampled));
      end else if (outcome[index].write) begin
        if (outcome[index].waits != 1) fail($sformatf("write at %0t took %0d wait states", outcome[index].sampled, outcome[index].waits));
        clear_moment.push_back(outcome[index].sampled + FAB_PS);
        clear_bits.push_back(outcome[index].written);
        clear_address.push_back(outcome[index].address);
        clear_cut.push_back(outcome[index].sampled + FAB_PS - CLEARED_PS);
        clear_keep.push_back(outcome[index].sampled + FAB_PS - KEPT_PS);
      end else begin
        if (outcome[index].waits != 0) fail($sformatf("read at %0t took %0d wait states", outcome[index].sampled, outcome[index].waits));
        read_moment.push_back(outcome[index].sampled);
        read_data.push_back(outcome[index].data);
        read_address.push_back(outcome[index].address);
        read_judged.push_back(1'b1);
      end
    end
  endtask

  function automatic bit clears_bit(input int clear, input logic [11:0] address, input int position);
    return clear_address[clear] == address && clear_bits[clear][position];
  endfunction

  // Judge every read of one bit against the planned events and the clears
  function automatic void judge_bit(input logic [11:0] address, input int position, input string text);
    longint events [$];
    longint moment;
    longint keep;
    int     latest;
    bit     value;
    bit     possible;
    bit     required;
    bit     have_last;
    bit     last_value;
    longint last_moment;
    bit     between;
    foreach (event_plan[edge_time]) begin
      for (int channel = 0; channel < 17; channel++) begin
        if (event_plan[edge_time][channel] && channel_raises(channel, address, position)) begin
          events.push_back(edge_time);
          break;
        end
      end
    end
    have_last = 1'b0;
    last_value = 1'b0;
    last_moment = 0;
    foreach (read_moment[read]) begin
      if (!read_judged[read] || read_address[read] != address) continue;
      moment = read_moment[read];
      value = read_data[read][position];
      latest = -1;
      keep = -64'sd1_000_000_000_000;
      foreach (clear_moment[clear]) begin
        if (clears_bit(clear, address, position) && clear_moment[clear] < moment) begin
          latest = clear;
          if (clear_keep[clear] > keep) keep = clear_keep[clear];
        end
      end
      possible = (latest < 0);
      foreach (events[item]) if (!possible && events[item] >= clear_cut[latest] && events[item] < moment) possible = 1'b1;
      required = 1'b0;
      foreach (events[item]) if (events[item] + VISIBLE_PS <= moment && events[item] > keep) required = 1'b1;
      if (!possible) begin
        trial_zero++;
        if (value) begin
          trial_misses++;
          fail($sformatf("%s: bit %0d of 0x%03h read 1 at %0t, but every event is cleared", text, position, address, moment));
        end
      end else if (required) begin
        trial_one++;
        if (!value) begin
          trial_misses++;
          fail($sformatf("%s: bit %0d of 0x%03h read 0 at %0t, but a kept event is past its visibility bound", text, position, address, moment));
        end
      end else begin
        trial_either++;
      end
      between = 1'b0;
      foreach (clear_moment[clear]) begin
        if (clears_bit(clear, address, position) && clear_moment[clear] > last_moment && clear_moment[clear] < moment) between = 1'b1;
      end
      if (have_last && last_value && !value && !between) begin
        trial_misses++;
        fail($sformatf("%s: bit %0d of 0x%03h fell without a clear at %0t", text, position, address, moment));
      end
      have_last = 1'b1;
      last_value = value;
      last_moment = moment;
    end
  endfunction

  function automatic void judge_register(input logic [11:0] address, input string text);
    if (address == 12'h080) begin
      judge_bit(address, 0, text);
      judge_bit(address, 1, text);
      judge_bit(address, 5, text);
    end else begin
      for (int position = 0; position < 16; position++) judge_bit(address, position, text);
    end
  endfunction

  // Wait for a clk_fab edge whose successor a given count of edges on falls on one of four phases
  task automatic align_phase(input int edges, input int phase);
    do begin
      @(posedge clk_fab);
    end while ((($time - 625) / FAB_PS + edges) % 4 != phase);
  endtask

  // Clear one channel's bit once (spacing 0) or twice, with one event or a burst around the writes
  localparam int LEAD = 16;

  task automatic window_trial(input int channel, input logic [11:0] address, input int spacing, input int offset,
                              input bit burst, output bit beyond);
    longint first_write;
    longint last_write;
    longint span_first;
    longint span_last;
    longint target;
    longint finish;
    logic [31:0] value;
    int     tail;
    string  text;
    beyond = 1'b0;
    event_plan.delete();
    align_phase(LEAD + 2, (offset + spacing + channel) % 4);
    first_write = $time + (LEAD + 2) * FAB_PS;
    #1;
    last_write = first_write + ((spacing > 0) ? (spacing + 1) * FAB_PS : 0);
    span_first = link_edge_from(first_write - 10 * LINK_PS);
    span_last = link_edge_from(last_write + 20 * LINK_PS - LINK_PS + 1);
    target = span_first + offset * LINK_PS;
    if (!burst && target > span_last) begin
      beyond = 1'b1;
      return;
    end
    plan_event(link_edge_from(first_write - 40_000), channel);
    if (burst) begin
      for (longint moment = span_first; moment <= span_last; moment += LINK_PS) plan_event(moment, channel);
      target = span_last;
    end else begin
      plan_event(target, channel);
    end
    if (burst) text = $sformatf("channel %0d, 0x%03h, spacing %0d, every edge", channel, address, spacing);
    else text = $sformatf("channel %0d, 0x%03h, spacing %0d, event %0d ps from the first write", channel, address,
                          spacing, target - first_write);

    // Read on every cycle around the writes
    if (address == 12'h080) value = (channel < 8) ? 32'h01 : (channel < 16) ? 32'h02 : 32'h20;
    else value = 32'h1 << channel;
    for (int step = 0; step < LEAD; step++) queue.push_back(read_of(address));
    queue.push_back(write_of(address, value));
    if (spacing > 0) begin
      for (int step = 1; step < spacing; step++) queue.push_back(read_of(address));
      queue.push_back(write_of(address, value));
    end
    finish = target + VISIBLE_PS + 4 * FAB_PS;
    if (finish < last_write + 12 * FAB_PS) finish = last_write + 12 * FAB_PS;
    tail = int'((finish - last_write + FAB_PS - 1) / FAB_PS);
    repeat (tail) queue.push_back(read_of(address));
    run_queue(1'b1);
    collect();
    if (clear_moment.size() != ((spacing > 0) ? 2 : 1) || clear_moment[0] != first_write ||
        clear_moment[clear_moment.size() - 1] != last_write) begin
      fail($sformatf("%s: the writes did not take effect at the planned edges", text));
    end
    judge_register(address, text);

    // Require 0 from every link-side bit that the channel does not raise
    foreach (read_moment[read]) begin
      for (int position = 0; position < 16; position++) begin
        if ((address == 12'h080 && position != 0 && position != 1 && position != 5) ||
            channel_raises(channel, address, position)) continue;
        if (read_data[read][position]) begin
          trial_misses++;
          fail($sformatf("%s: bit %0d of 0x%03h read 1 at %0t without an event of its own", text, position, address,
                         read_moment[read]));
        end
      end
    end
    event_plan.delete();
    queue.push_back(write_of(12'h080, 32'h23));
    queue.push_back(write_of(12'h088, 32'hFFFF));
    run_queue();
  endtask

  // Clear every link-side bit twice, with events on every channel and edge up to a moving end
  task automatic all_channels_trial(input logic [11:0] address, input int spacing, input int offset, output bit beyond);
    longint first_write;
    longint second_write;
    longint span_first;
    longint last_event;
    longint finish;
    int     tail;
    string  text;
    beyond = 1'b0;
    event_plan.delete();
    align_phase(LEAD + 2, (offset + spacing) % 4);
    first_write = $time + (LEAD + 2) * FAB_PS;
    #1;
    second_write = first_write + (spacing + 1) * FAB_PS;
    span_first = link_edge_from(first_write - 10 * LINK_PS);
    last_event = span_first + offset * LINK_PS;
    if (last_event > second_write + 20 * LINK_PS) begin
      beyond = 1'b1;
      return;
    end
    for (longint moment = link_edge_from(first_write - 30_000); moment <= last_event; moment += LINK_PS) begin
      for (int channel = 0; channel < 17; channel++) plan_event(moment, channel);
    end
    text = $sformatf("every channel, 0x%03h, spacing %0d, events until %0d ps from the first write", address, spacing,
                     last_event - first_write);
    for (int step = 0; step < LEAD; step++) queue.push_back(read_of(address));
    queue.push_back(write_of(address, (address == 12'h080) ? 32'h23 : 32'hFFFF));
    for (int step = 1; step < spacing; step++) queue.push_back(read_of(address));
    queue.push_back(write_of(address, (address == 12'h080) ? 32'h23 : 32'hFFFF));
    finish = last_event + VISIBLE_PS + 4 * FAB_PS;
    if (finish < second_write + 12 * FAB_PS) finish = second_write + 12 * FAB_PS;
    tail = int'((finish - second_write + FAB_PS - 1) / FAB_PS);
    repeat (tail) queue.push_back(read_of(address));
    run_queue(1'b1);
    collect();
    judge_register(address, text);
    event_plan.delete();
    queue.push_back(write_of(12'h080, 32'h23));
    queue.push_back(write_of(12'h088, 32'hFFFF));
    run_queue();
  endtask

  // Pulse rst_fab_n over seven rising clk_fab edges with one event on two channels near the rise
  // An event comes first, so that the reset finds the counts away from 0.
  task automatic fab_reset_trial(input int offset, input int phase);
    longint fall;
    longint rise;
    longint target;
    longint first_edge;
    string  text;
    event_plan.delete();

    // Move both counts away from 0
    align_phase(0, phase);
    plan_event(link_edge_from($time + 4 * LINK_PS), 3);
    plan_event(link_edge_from($time + 4 * LINK_PS), 16);
    fab_cycles(10);
    expect_read(12'h088, 32'h0008, "PORTFLAGS before the fab reset");
    expect_read(12'h080, 32'h21, "FLAGS before the fab reset");
    event_plan.delete();

    // Fall 0.5 ns after an edge and rise 0.625 ns after the seventh edge that samples the pin low, clear of every
    // rising edge of clk_core and clk_link
    @(posedge clk_fab);
    fall = $time + 500;
    rise = $time + FAB_RESET_EDGES * FAB_PS + 625;
    target = link_edge_from(rise - 10 * LINK_PS) + offset * LINK_PS;
    plan_event(target, 3);
    plan_event(target, 16);
    text = $sformatf("fab reset, event %0d ps from the rise", target - rise);
    #500;
    rst_fab_n = 1'b0;
    repeat (3) begin
      @(negedge clk_fab);
      if (readyout !== 1'b1 || resp !== 1'b0) fail("readyout not high with OKAY in the fab reset");
    end
    repeat (24) queue.push_back(read_of(12'h080));
    #(rise - $time);
    rst_fab_n = 1'b1;
    first_edge = rise + FAB_PS - 625;

    // Read from the first edge after the rise, the two in the quiet time included
    run_queue(1'b1);
    collect();
    if (read_moment[0] != first_edge) fail($sformatf("%s: first read at %0t, expected at %0t", text, read_moment[0], first_edge));
    foreach (read_moment[read]) begin
      if (read_moment[read] < first_edge + 2 * FAB_PS) begin
        read_judged[read] = 1'b0;
        if (read_data[read] !== 32'h0) fail($sformatf("%s: read at %0t in the quiet time gave 0x%08h", text, read_moment[read], read_data[read]));
      end
    end

    // The rise acts as a clear of every flag, with its own window
    clear_moment.push_back(rise);
    clear_bits.push_back(32'hFFFF_FFFF);
    clear_address.push_back(12'h080);
    clear_cut.push_back(rise);
    clear_keep.push_back(rise + FAB_RESET_KEPT_PS - 1);
    judge_bit(12'h080, 0, text);
    judge_bit(12'h080, 1, text);
    judge_bit(12'h080, 5, text);
    event_plan.delete();
    fab_cycles(10);
    expect_write(12'h080, 32'h23, 1'b0, "clear after a fab reset trial");
    expect_write(12'h088, 32'hFFFF, 1'b0, "clear after a fab reset trial");
  endtask

  // Core-side events against a clearing write
  // Input 0 to 3 is rx_unexpected, site_closed, parity_error and gather_dropped, and input 4 two ABORTED bits. An
  // event is placed by the clk_core edge that samples its input high.
  localparam longint CORE_PS = 1250;

  function automatic logic [11:0] core_event_address(input int which);
    return (which == 4) ? 12'h084 : 12'h080;
  endfunction

  function automatic logic [31:0] core_event_bits(input int which);
    case (which)
      0: return 32'h04;
      1: return 32'h08;
      2: return 32'h10;
      3: return 32'h40;
      default: return 32'h0204;
    endcase
  endfunction

  function automatic string core_event_name(input int which);
    case (which)
      0: return "FLAGS.rx_unexpected";
      1: return "FLAGS.site_closed";
      2: return "FLAGS.parity_error";
      3: return "FLAGS.gather_dropped";
      default: return "ABORTED";
    endcase
  endfunction

  task automatic drive_core_event(input int which, input bit value);
    case (which)
      0: rx_unexpected = value;
      1: site_closed = value;
      2: parity_error = value;
      3: gather_dropped = value;
      default: aborted = value ? 16'h0204 : 16'h0000;
    endcase
  endtask

  // Read around one clearing write with one event at W + offset clk_core cycles
  // The write keeps an event taken at W - 1.25 ns or later, and a read sampled at the event's edge or later sees it.
  localparam int CORE_LEAD = 4;

  task automatic core_clear_trial(input int which, input int offset, output bit kept);
    logic [11:0] address;
    logic [31:0] bits;
    logic [31:0] expected;
    longint      write_edge;
    longint      event_edge;
    string       text;
    string       check;
    address = core_event_address(which);
    bits = core_event_bits(which);
    @(posedge clk_fab);
    #1;
    write_edge = $time - 1 + (CORE_LEAD + 2) * FAB_PS;
    event_edge = write_edge + offset * CORE_PS;
    kept = (event_edge >= write_edge - CORE_PS);
    text = $sformatf("%s, event %0d ps from W", core_event_name(which), event_edge - write_edge);
    for (int step = 0; step < CORE_LEAD; step++) queue.push_back(read_of(address));
    queue.push_back(write_of(address, bits));
    repeat (4) queue.push_back(read_of(address));
    fork
      run_queue(1'b1);
      begin
        #(event_edge - CORE_PS + 1 - $time);
        drive_core_event(which, 1'b1);
        #(CORE_PS);
        drive_core_event(which, 1'b0);
      end
    join
    collect();
    if (clear_moment.size() != 1 || clear_moment[0] != write_edge) begin
      fail($sformatf("%s: the write did not take effect at the planned edge", text));
    end
    foreach (read_moment[read]) begin
      expected = (read_moment[read] >= event_edge) ? bits : 32'h0;
      if (read_moment[read] > write_edge && !kept) expected = 32'h0;
      if (read_moment[read] < write_edge) check = "before the write";
      else if (expected != 0 && read_moment[read] < event_edge + FAB_PS) check = "first read at or after the event";
      else check = "after the clear";
      if (read_data[read] !== expected) begin
        trial_misses++;
        fail($sformatf("%s: read at W %0d ps gave 0x%08h, expected 0x%08h (%s)", text, read_moment[read] - write_edge,
                       read_data[read], expected, check));
      end
    end
    expect_write(12'h080, 32'h5C, 1'b0, "clear after a core-side trial");
    expect_write(12'h084, 32'hFFFF, 1'b0, "clear after a core-side trial");
  endtask

  // Set every core-side flag, assert core_reset for one clk_core cycle, then raise site_closed two cycles later
  task automatic core_reset_trial(input int phase);
    string text;
    text = $sformatf("one-cycle core reset at phase %0d", phase);
    @(posedge clk_core);
    #1;
    for (int which = 0; which < 5; which++) drive_core_event(which, 1'b1);
    @(posedge clk_core);
    #1;
    for (int which = 0; which < 5; which++) drive_core_event(which, 1'b0);
    fab_cycles(2);
    expect_read(12'h080, 32'h5C, $sformatf("%s, FLAGS before", text));
    expect_read(12'h084, 32'h0204, $sformatf("%s, ABORTED before", text));
    @(posedge clk_fab);
    repeat (phase) @(posedge clk_core);
    #1;
    core_reset = 1'b1;
    @(posedge clk_core);
    #1;
    core_reset = 1'b0;
    @(posedge clk_core);
    #1;
    site_closed = 1'b1;
    @(posedge clk_core);
    #1;
    site_closed = 1'b0;
    fab_cycles(2);
    expect_read(12'h080, 32'h08, $sformatf("%s, FLAGS after", text));
    expect_read(12'h084, 32'h0, $sformatf("%s, ABORTED after", text));
    expect_write(12'h080, 32'h08, 1'b0, "clear after a core reset trial");
  endtask

  outcome_t result;
  bit       beyond;
  int       trials;
  int       misses_before;

  initial begin
    $display("control_regs: reset");
    repeat (3) @(negedge clk_fab);
    if (readyout !== 1'b1 || resp !== 1'b0) begin
      fail("readyout not high in reset");
    end
    core_reset = 1'b0;

    // Release the pin clear of every clock edge and offer writes at the first two edges after it
    repeat (4) @(posedge clk_fab);
    #625;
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
    expect_read(12'h0FC, 32'h0000_0400 | 32'(hre_pkg::LANES), "INFO");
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
      if (outcome[0].data !== 32'h0808_0808 || outcome[1].data !== 32'h1 || outcome[2].data !== 32'h1 || outcome[3].data !== (32'h400 | 32'(hre_pkg::LANES)) || outcome[4].data !== 32'h0) begin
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
    expect_write(12'h084, 32'h0200, 1'b0, "ABORTED clear");

    $display("control_regs: core-side events around a clearing write");
    begin
      bit    kept;
      string outcomes;
      for (int which = 0; which < 5; which++) begin
        misses_before = trial_misses;
        outcomes = "";
        for (int offset = -3; offset <= 2; offset++) begin
          core_clear_trial(which, offset, kept);
          if (kept) outcomes = {outcomes, $sformatf(" %0d kept,", offset * CORE_PS)};
          else outcomes = {outcomes, $sformatf(" %0d cleared,", offset * CORE_PS)};
        end
        $display("  %s, required outcome of an event at W plus ps:%s %0d misses", core_event_name(which), outcomes, trial_misses - misses_before);
      end
    end

    $display("control_regs: one-cycle core reset");
    core_reset_trial(0);
    core_reset_trial(1);

    $display("control_regs: link flags");
    @(posedge clk_fab);
    plan_event(link_edge_from($time + 4 * LINK_PS), 2);
    plan_event(link_edge_from($time + 4 * LINK_PS), 15);
    fab_cycles(8);
    expect_read(12'h080, 32'h03, "FLAGS link");
    expect_read(12'h088, 32'h8004, "PORTFLAGS");
    queue.push_back(write_of(12'h088, 32'h0004));
    queue.push_back(read_of(12'h088));
    queue.push_back(read_of(12'h080));
    run_queue();
    if (outcome[1].data !== 32'h8000 || outcome[2].data !== 32'h03) begin
      fail($sformatf("PORTFLAGS clear: read straight after gave PORTFLAGS 0x%08h FLAGS 0x%08h", outcome[1].data, outcome[2].data));
    end
    event_plan.delete();
    @(posedge clk_fab);
    plan_event(link_edge_from($time + 4 * LINK_PS), 16);
    fab_cycles(8);
    expect_read(12'h080, 32'h23, "FLAGS rx_in_reset");
    queue.push_back(write_of(12'h080, 32'h21));
    queue.push_back(read_of(12'h080));
    queue.push_back(write_of(12'h088, 32'h8000));
    queue.push_back(read_of(12'h088));
    queue.push_back(write_of(12'h080, 32'h02));
    queue.push_back(read_of(12'h080));
    run_queue();
    if (outcome[1].data !== 32'h02 || outcome[3].data !== 32'h0 || outcome[5].data !== 32'h0) begin
      fail($sformatf("link flag clears: FLAGS 0x%08h, PORTFLAGS 0x%08h, FLAGS 0x%08h", outcome[1].data, outcome[3].data, outcome[5].data));
    end
    event_plan.delete();

    $display("control_regs: one channel against one or two clearing writes");
    begin
      int           channels [3] = '{3, 12, 16};
      logic [11:0]  registers [2] = '{12'h088, 12'h080};
      for (int pick = 0; pick < 3; pick++) begin
        for (int view = 0; view < 2; view++) begin
          if (channels[pick] == 16 && view == 0) continue;
          trials = 0;
          misses_before = trial_misses;
          trial_zero = 0;
          trial_one = 0;
          trial_either = 0;
          for (int spacing = 0; spacing <= 10; spacing++) begin
            for (int offset = 0; offset < 100; offset++) begin
              window_trial(channels[pick], registers[view], spacing, offset, 1'b0, beyond);
              if (beyond) break;
              trials++;
            end
            window_trial(channels[pick], registers[view], spacing, 0, 1'b1, beyond);
            trials++;
          end
          $display("  channel %0d read in 0x%03h: %0d trials, %0d reads must be 0, %0d must be 1, %0d either way, %0d misses",
                   channels[pick], registers[view], trials, trial_zero, trial_one, trial_either, trial_misses - misses_before);
        end
      end
    end

    $display("control_regs: every channel on every clk_link edge");
    for (int view = 0; view < 2; view++) begin
      trials = 0;
      misses_before = trial_misses;
      trial_zero = 0;
      trial_one = 0;
      trial_either = 0;
      for (int spacing = 1; spacing <= 10; spacing++) begin
        for (int offset = 0; offset < 100; offset++) begin
          all_channels_trial(view == 0 ? 12'h088 : 12'h080, spacing, offset, beyond);
          if (beyond) break;
          trials++;
        end
      end
      $display("  0x%03h: %0d trials, %0d reads must be 0, %0d must be 1, %0d either way, %0d misses",
               view == 0 ? 12'h088 : 12'h080, trials, trial_zero, trial_one, trial_either, trial_misses - misses_before);
    end

    $display("control_regs: fab reset against events");
    trials = 0;
    misses_before = trial_misses;
    trial_zero = 0;
    trial_one = 0;
    trial_either = 0;
    for (int offset = 0; offset <= 24; offset++) begin
      fab_reset_trial(offset, offset % 4);
      trials++;
    end
    $display("  %0d trials, %0d reads must be 0, %0d must be 1, %0d either way, %0d misses",
             trials, trial_zero, trial_one, trial_either, trial_misses - misses_before);
    if (run !== 1'b0 || extent !== 32'h0808_0808) begin
      fail("registers not reset by the fab reset");
    end

    if (errors == 0) begin
      $display("control_regs: PASS");
    end else begin
      $display("control_regs: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a hung bench
  initial begin
    #2_000_000_000;
    $display("control_regs: FAIL (timeout)");
    $finish;
  end

endmodule

// Site intake and issue

module hre_intake
  import hre_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  logic         link_reset_in_core,
  input  logic         test_enable,

  // Registers
  input  logic         run,
  input  logic [31:0]  extent,
  input  logic [1:0]   depth,
  input  logic         tree_root,
  input  logic [2:0]   tree_parent,
  input  logic [7:0]   tree_children,
  input  logic [3:0]   id_config [IDS],

  // Site stream
  input  logic         site_valid,
  output logic         site_ready,
  input  logic [191:0] site_a,
  input  logic [191:0] site_b,
  input  logic [31:0]  site_coord,
  input  logic [3:0]   site_rid,

  // Lane ops
  output logic         op_valid,
  output logic         op_drain,
  output logic         op_discard,
  output logic [3:0]   op_rid,
  output logic [2:0]   op_slot,
  output logic [31:0]  op_a [LANES],
  output logic [31:0]  op_b [LANES],

  // Gather hand-off
  output logic         gather_valid,
  input  logic         gather_ready,
  output logic [191:0] gather_a,
  output logic [31:0]  gather_coord,

  // Configuration copy
  output logic [31:0]  copy_extent,
  output logic [1:0]   copy_depth,
  output logic         copy_root,
  output logic [2:0]   copy_parent,
  output logic [7:0]   copy_children,
  output logic [3:0]   copy_gather_rid,
  output logic         copy_gather_on,

  // Combine hand-shake
  input  logic         combine_can_drain,
  input  logic [15:0]  combine_idle,
  output logic [15:0]  id_open,
  output logic         stop,
  output logic [15:0]  abort,

  // Status
  output logic         run_seen,
  output logic         intake_busy,
  output logic         lanes_busy,
  output logic         stopping,
  output logic         site_closed,
  output logic         parity_error
);

  localparam int C = CYCLES_PER_SITE;
  localparam int COPY_STEPS = 5;

  // Cycles from an op to its partial leaving the lane, with margin
  // A second drain waits this long so that the combine has seen the first set.
  localparam int LANE_WINDOW = 16;

  localparam logic [1:0] PARITY_EVEN = 2'd1;
  localparam logic [1:0] PARITY_ODD = 2'd2;

  // Run edges

  logic run_previous;
  logic run_rise;
  logic run_fall;
  logic copy_busy;
  logic accepting;

  always_ff @(posedge clock) begin
    if (reset) begin
      run_previous <= 1'b1;
    end else begin
      run_previous <= run;
    end
  end

  assign run_rise = run & ~run_previous & ~stopping;
  assign run_fall = ~run & run_previous;
  assign run_seen = run_previous;
  assign accepting = run & run_previous & ~stopping & ~copy_busy;

  // Configuration copy

  logic [3:0]  copy_config [IDS];
  logic [COPY_STEPS-1:0] copy_step;
  logic [15:0] product_xy;
  logic [15:0] product_zt;
  logic [23:0] product_low;
  logic [23:0] product_high;
  logic [31:0] volume;
  logic [31:0] limit_whole;
  logic [31:0] limit_even;
  logic [31:0] limit_odd;
  logic [31:0] ahead_whole;
  logic [31:0] ahead_even;
  logic [31:0] ahead_odd;
  logic [3:0]  limit_zero;

  // Copy the registers on the rising edge of run
  always_ff @(posedge clock) begin
    if (reset) begin
      copy_extent <= 32'h0808_0808;
      copy_depth <= 2'd1;
      copy_root <= 1'b1;
      copy_parent <= '0;
      copy_children <= '0;
      copy_gather_on <= 1'b0;
      for (int r = 0; r < IDS; r++) begin
        copy_config[r] <= '0;
      end
    end else if (run_rise) begin
      copy_extent <= extent;
      copy_depth <= depth;
      copy_root <= tree_root;
      copy_parent <= tree_parent;
      copy_children <= tree_children;
      copy_gather_on <= 1'b0;
      for (int r = IDS - 1; r >= 0; r--) begin
        copy_config[r] <= id_config[r];
        if (id_config[r][3]) begin
          copy_gather_on <= 1'b1;
        end
      end
    end
  end

  // Keep the gathered ID through a core reset
  // The link ports tag queued halo words with it until the reset reaches clk_link, so it
  // changes only when run rises.
  always_ff @(posedge clock) begin
    if (run_rise) begin
      copy_gather_rid <= '0;
      for (int r = IDS - 1; r >= 0; r--) begin
        if (id_config[r][3]) begin
          copy_gather_rid <= 4'(r);
        end
      end
    end
  end

  // Step the volume pipeline
  always_ff @(posedge clock) begin
    if (reset) begin
      copy_step <= '0;
    end else begin
      copy_step <= {copy_step[COPY_STEPS-2:0], run_rise};
    end
  end

  assign copy_busy = |copy_step;

  // Multiply the extents in three steps
  always_ff @(posedge clock) begin
    if (copy_step[0]) begin
      product_xy <= copy_extent[7:0] * copy_extent[15:8];
      product_zt <= copy_extent[23:16] * copy_extent[31:24];
    end
    if (copy_step[1]) begin
      product_low <= product_xy * product_zt[7:0];
      product_high <= product_xy * product_zt[15:8];
    end
    if (copy_step[2]) begin
      volume <= {8'd0, product_low} + {product_high, 8'd0};
    end
  end

  // Form the last-site counts: whole V, even (V+1)/2, odd V/2, each less one
  always_ff @(posedge clock) begin
    if (copy_step[3]) begin
      limit_whole <= volume - 32'd1;
      limit_even <= (volume - 32'd1) >> 1;
      limit_odd <= (volume >> 1) - 32'd1;
    end
  end

  // Form the counts one site before the last
  always_ff @(posedge clock) begin
    if (copy_step[4]) begin
      ahead_whole <= limit_whole - 32'd1;
      ahead_even <= limit_even - 32'd1;
      ahead_odd <= limit_odd - 32'd1;
    end
  end

  assign limit_zero[0] = limit_whole == '0;
  assign limit_zero[PARITY_EVEN] = limit_even == '0;
  assign limit_zero[PARITY_ODD] = limit_odd == '0;
  assign limit_zero[3] = limit_zero[0];

  // Skid buffer

  logic [191:0] skid_a [2];
  logic [191:0] skid_b [2];
  logic [31:0]  skid_coord [2];
  logic [3:0]   skid_rid [2];
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         skid_write_select;
  logic         skid_read_select;
  logic [1:0]   skid_kept;
  logic         keep_head;
  logic         push;
  logic         pop;

  // Drop the waiting sites when run falls
  // They were transferred under the run that ends. A site still being issued stays
  // until its last issue cycle, and a site transferred in the cycle of the fall is
  // kept for the next run.
  assign push = site_valid & site_ready;
  assign skid_kept = run_fall ? 2'(keep_head) : skid_count - 2'(pop);
  assign skid_count_next = skid_kept + 2'(push);

  always_ff @(posedge clock) begin
    if (reset) begin
      skid_count <= '0;
      skid_write_select <= 1'b0;
      skid_read_select <= 1'b0;
      site_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (run_fall & keep_head) begin
        skid_write_select <= ~skid_read_select ^ push;
      end else begin
        skid_write_select <= skid_write_select ^ push;
      end
      if (run_fall & ~keep_head) begin
        skid_read_select <= skid_write_select;
      end else begin
        skid_read_select <= skid_read_select ^ pop;
      end
      site_ready <= skid_count_next != 2'd2;
    end
  end

  // Load the free entry every cycle so that site_valid only reaches the count
  always_ff @(posedge clock) begin
    for (int e = 0; e < 2; e++) begin
      if ((skid_count != 2'd2) & (skid_write_select == 1'(e))) begin
        skid_a[e] <= site_a;
        skid_b[e] <= site_b;
        skid_coord[e] <= site_coord;
        skid_rid[e] <= site_rid;
      end
    end
  end

  // Head of the skid buffer
  logic         head_valid;
  logic [191:0] head_a;
  logic [191:0] head_b;
  logic [31:0]  head_coord;
  logic [3:0]   head_rid;

  assign head_valid = skid_count != '0;
  assign head_a = skid_a[skid_read_select];
  assign head_b = skid_b[skid_read_select];
  assign head_coord = skid_coord[skid_read_select];
  assign head_rid = skid_rid[skid_read_select];

  // Per-ID counts

  logic [31:0] site_count [IDS];
  logic [2:0]  slot_base [IDS];
  logic [15:0] counted;
  logic [15:0] drain_request;
  logic [15:0] next_last;
  logic [15:0] update_select;
  logic        update_last;

  // Site decision

  logic [1:0]  issue_cycle;
  logic [2:0]  issue_slot;
  logic        drain_active;
  logic        head_open;
  logic        head_gathered;
  logic [1:0]  head_parity_setting;
  logic        head_parity;
  logic        head_kind;
  logic        decide;
  logic        discard_site;
  logic        start_site;
  logic        site_busy;

  assign site_busy = issue_cycle != '0;
  assign head_open = id_open[head_rid];
  assign head_gathered = copy_gather_on & (copy_gather_rid == head_rid);
  assign head_parity_setting = copy_config[head_rid][2:1];

  // Look up the kind of both entries before the head select
  // The kind steers 64 operand muxes, so the late head select goes last.
  logic entry_kind [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_kind[e] = copy_config[skid_rid[e]][0];
    end
  end

  assign head_kind = entry_kind[skid_read_select];
  assign head_parity = head_coord[0] ^ head_coord[8] ^ head_coord[16] ^ head_coord[24];

  // Take a new site only between sites and drains
  // A closed ID loses its site at once. An open one waits for every pending drain.
  assign decide = head_valid & accepting & ~site_busy & ~drain_active;
  assign discard_site = decide & ~head_open;
  assign start_site = decide & head_open & ~(|drain_request) & (~head_gathered | gather_ready);

  // Step through the issue cycles of the site
  always_ff @(posedge clock) begin
    if (reset) begin
      issue_cycle <= '0;
    end else if (start_site) begin
      issue_cycle <= 2'd1;
    end else if (site_busy) begin
      if (issue_cycle == 2'(C - 1)) begin
        issue_cycle <= '0;
      end else begin
        issue_cycle <= issue_cycle + 2'd1;
      end
    end
  end

  assign pop = discard_site | (site_busy & (issue_cycle == 2'(C - 1)));
  assign keep_head = site_busy & ~pop;

  always_ff @(posedge clock) begin
    if (start_site) begin
      issue_slot <= (slot_base[head_rid] == 3'(SLOTS - 1)) ? 3'd0 : slot_base[head_rid] + 3'd1;
    end else if (site_busy) begin
      issue_slot <= (issue_slot == 3'(SLOTS - 1)) ? 3'd0 : issue_slot + 3'd1;
    end
  end

  // Drain sequencer

  logic [3:0]  drain_select;
  logic        drain_any;
  logic        drain_start;
  logic [3:0]  drain_rid;
  logic [2:0]  drain_slot;
  logic [2:0]  drain_step;
  logic        drain_discard;
  logic        drain_end;
  logic [4:0]  drain_holdoff;

  // Serve the lowest pending ID
  always_comb begin
    drain_select = '0;
    for (int r = IDS - 1; r >= 0; r--) begin
      if (drain_request[r]) begin
        drain_select = 4'(r);
      end
    end
  end

  assign drain_any = |drain_request;
  assign drain_start = drain_any & ~drain_active & ~site_busy & (drain_holdoff == '0) & combine_can_drain & combine_idle[drain_select];
  assign drain_end = drain_active & (drain_step == 3'(SLOTS - 2));

  always_ff @(posedge clock) begin
    if (reset) begin
      drain_active <= 1'b0;
      drain_step <= '0;
    end else if (drain_start) begin
      drain_active <= 1'b1;
      drain_step <= '0;
    end else if (drain_active) begin
      drain_active <= ~drain_end;
      drain_step <= drain_step + 3'd1;
    end
  end

  // Read slots from the one after the last written, so each read is six cycles behind its write
  always_ff @(posedge clock) begin
    if (drain_start) begin
      drain_rid <= drain_select;
      drain_slot <= slot_base[drain_select];
      drain_discard <= stopping | ~id_open[drain_select];
    end else if (drain_active) begin
      drain_slot <= (drain_slot == 3'(SLOTS - 1)) ? 3'd0 : drain_slot + 3'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      drain_holdoff <= '0;
    end else if (drain_end) begin
      drain_holdoff <= 5'(LANE_WINDOW);
    end else if (drain_holdoff != '0) begin
      drain_holdoff <= drain_holdoff - 5'd1;
    end
  end

  // Stop and abort

  logic [15:0] abort_now;
  logic [15:0] discard_now;
  logic        stop_held;
  logic        stop_done;

  // Abort every open ID on a link reset
  // A word in flight toward this node can be lost, and nothing here shows its ID.
  assign abort_now = link_reset_in_core ? id_open : '0;
  assign discard_now = counted & ({IDS{stopping}} | ~id_open | abort_now);

  // End a stop only after its discarding drains
  // discard_now raises the drain request of a counted ID one cycle later, so counted
  // holds the stop as well as drain_any.
  assign stop_done = stopping & stop_held & ~(|counted) & ~drain_any & ~drain_active & ~site_busy & (drain_holdoff == '0) & ~lanes_busy & (&combine_idle);

  always_ff @(posedge clock) begin
    if (reset) begin
      stopping <= 1'b0;
    end else if (run_fall & (|id_open)) begin
      stopping <= 1'b1;
    end else if (stop_done) begin
      stopping <= 1'b0;
    end
  end

  // Hold a stop for two cycles at least
  // Run falls at a clk_fab edge, so stopping rises one cycle after it. The register
  // block reads its clk_core sample of STATUS only at clk_fab edges, which would miss
  // a stop of one cycle and let a write of run = 1 through.
  always_ff @(posedge clock) begin
    if (reset) begin
      stop_held <= 1'b0;
    end else begin
      stop_held <= stopping & ~stop_done;
    end
  end

  assign stop = stopping;

  always_ff @(posedge clock) begin
    if (reset) begin
      abort <= '0;
    end else begin
      abort <= abort_now;
    end
  end

  // Open and close IDs
  always_ff @(posedge clock) begin
    if (reset) begin
      id_open <= '0;
    end else if (run_rise) begin
      id_open <= '1;
    end else if (stop_done) begin
      id_open <= '0;
    end else begin
      id_open <= id_open & ~abort_now;
    end
  end

  // Note the ID and last flag of a started site
  // Its count is updated in the next cycle, which is still inside the site, so the next
  // site of the same ID sees the new count and flag.
  always_ff @(posedge clock) begin
    if (reset) begin
      update_select <= '0;
    end else begin
      for (int r = 0; r < IDS; r++) begin
        update_select[r] <= start_site & (head_rid == 4'(r));
      end
    end
  end

  always_ff @(posedge clock) begin
    update_last <= next_last[head_rid];
  end

  // Select the count one site before each ID's last
  logic [31:0] ahead_limit [IDS];
  logic        zero_limit [IDS];

  always_comb begin
    for (int r = 0; r < IDS; r++) begin
      case (copy_config[r][2:1])
        PARITY_EVEN: ahead_limit[r] = ahead_even;
        PARITY_ODD: ahead_limit[r] = ahead_odd;
        default: ahead_limit[r] = ahead_whole;
      endcase
      zero_limit[r] = limit_zero[copy_config[r][2:1]];
    end
  end

  // Update the per-ID state
  always_ff @(posedge clock) begin
    if (reset) begin
      counted <= '0;
      drain_request <= '0;
      next_last <= '0;
      for (int r = 0; r < IDS; r++) begin
        site_count[r] <= '0;
        slot_base[r] <= '0;
      end
    end else begin
      for (int r = 0; r < IDS; r++) begin
        if (update_select[r]) begin
          site_count[r] <= update_last ? 32'd0 : site_count[r] + 32'd1;
          next_last[r] <= update_last ? zero_limit[r] : site_count[r] == ahead_limit[r];
          counted[r] <= ~update_last;
          slot_base[r] <= (slot_base[r] >= 3'(SLOTS - C)) ? slot_base[r] - 3'(SLOTS - C) : slot_base[r] + 3'(C);
          if (update_last) begin
            drain_request[r] <= 1'b1;
          end
        end else if (discard_now[r]) begin
          site_count[r] <= '0;
          next_last[r] <= zero_limit[r];
          counted[r] <= 1'b0;
          drain_request[r] <= 1'b1;
        end else if (drain_end & (drain_rid == 4'(r))) begin
          slot_base[r] <= '0;
          drain_request[r] <= 1'b0;
        end else if (copy_step[4]) begin
          next_last[r] <= zero_limit[r];
        end
      end
    end
  end

  // Lane ops

  logic issue_op;
  logic drain_op;

  assign issue_op = start_site | site_busy;
  assign drain_op = drain_start | drain_active;

  always_ff @(posedge clock) begin
    if (reset) begin
      op_valid <= 1'b0;
      op_drain <= 1'b0;
      op_discard <= 1'b0;
    end else begin
      op_valid <= issue_op | drain_op;
      op_drain <= drain_op;
      op_discard <= drain_op & (drain_start ? (stopping | ~id_open[drain_select]) : drain_discard);
    end
  end

  always_ff @(posedge clock) begin
    if (drain_start) begin
      op_rid <= drain_select;
      op_slot <= slot_base[drain_select];
    end else if (drain_active) begin
      op_rid <= drain_rid;
      op_slot <= (drain_slot == 3'(SLOTS - 1)) ? 3'd0 : drain_slot + 3'd1;
    end else if (start_site) begin
      op_rid <= head_rid;
      op_slot <= slot_base[head_rid];
    end else if (site_busy) begin
      op_rid <= head_rid;
      op_slot <= issue_slot;
    end
  end

  // Select product words p = k * LANES + j
  // The operands load whenever a site waits, so the start decision stays off their
  // enables. The issue cycle is 0 before a start, and the lanes ignore operands outside
  // product ops.
  always_ff @(posedge clock) begin
    if (head_valid) begin
      for (int j = 0; j < LANES; j++) begin
        for (int k = 0; k < C; k++) begin
          if (issue_cycle == 2'(k)) begin
            op_a[j] <= head_a[32*(k*LANES+j) +: 32];
            op_b[j] <= head_kind ? head_a[32*(k*LANES+j) +: 32] : head_b[32*(k*LANES+j) +: 32];
          end
        end
      end
    end
  end

  // Hand gathered sites to the gather
  always_ff @(posedge clock) begin
    if (reset) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= start_site & head_gathered;
    end
  end

  // Load the gather site ahead of the start for the same reason
  always_ff @(posedge clock) begin
    if (copy_gather_on & head_valid & ~site_busy) begin
      gather_a <= head_a;
      gather_coord <= head_coord;
    end
  end

  // Status

  logic [4:0] lane_countdown;

  always_ff @(posedge clock) begin
    if (reset) begin
      lane_countdown <= '0;
    end else if (op_valid) begin
      lane_countdown <= 5'(LANE_WINDOW);
    end else if (lane_countdown != '0) begin
      lane_countdown <= lane_countdown - 5'd1;
    end
  end

  assign lanes_busy = op_valid | (lane_countdown != '0);
  assign intake_busy = site_busy | drain_active | drain_any | (|counted) | copy_busy;

  always_ff @(posedge clock) begin
    if (reset) begin
      site_closed <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      site_closed <= discard_site;
      parity_error <= start_site & (((head_parity_setting == PARITY_EVEN) & head_parity) | ((head_parity_setting == PARITY_ODD) & ~head_parity));
    end
  end

endmodule

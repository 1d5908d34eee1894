// Queenfish-HRE halo and reduction engine

module queenfish_hre
  import hre_pkg::*;
(
  // Clocks and resets
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         clk_link,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic         rst_link_n,

  // Site stream
  input  logic         site_valid,
  output logic         site_ready,
  input  logic [191:0] site_a,
  input  logic [191:0] site_b,
  input  logic [31:0]  site_coord,
  input  logic [3:0]   site_rid,

  // Result stream
  output logic         result_valid,
  input  logic         result_ready,
  output logic [63:0]  result_data,
  output logic [3:0]   result_rid,

  // Link ports
  output logic [7:0]   link_tx_valid,
  input  logic [7:0]   link_tx_ready,
  output logic [511:0] link_tx_data,
  output logic [47:0]  link_tx_class,
  input  logic [7:0]   link_rx_valid,
  input  logic [511:0] link_rx_data,
  input  logic [39:0]  link_rx_tag,

  // AHB-Lite slave
  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [2:0]   ahb_burst,
  input  logic [3:0]   ahb_prot,
  input  logic         ahb_mastlock,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_resp,

  // Scan
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // Reset synchronizers on the pins
  logic core_reset;
  logic core_reset_n_synced;
  logic fab_reset;
  logic fab_reset_n_synced;
  logic link_reset;
  logic link_reset_n_synced;

  hre_reset_sync u_reset_core (
    .clock          (clk_core),
    .reset_n        (rst_core_n),
    .reset          (core_reset),
    .reset_n_synced (core_reset_n_synced)
  );

  hre_reset_sync u_reset_fab (
    .clock          (clk_fab),
    .reset_n        (rst_fab_n),
    .reset          (fab_reset),
    .reset_n_synced (fab_reset_n_synced)
  );

  hre_reset_sync u_reset_link (
    .clock          (clk_link),
    .reset_n        (rst_link_n),
    .reset          (link_reset),
    .reset_n_synced (link_reset_n_synced)
  );

  // Carry the fab reset into clk_link for the link-side event counts
  logic fab_reset_in_link;
  logic fab_reset_n_in_link;
  logic unused_carried;

  hre_reset_sync u_fab_reset_in_link (
    .clock          (clk_link),
    .reset_n        (fab_reset_n_synced),
    .reset          (fab_reset_in_link),
    .reset_n_synced (fab_reset_n_in_link)
  );

  // Reset both sides of the two-clock structures together
  logic core_side_reset;
  logic core_clear;
  logic link_reset_in_core;
  logic link_side_reset;
  logic link_clear;

  hre_reset_bridge u_reset_bridge (
    .core_clock         (clk_core),
    .core_reset         (core_reset),
    .core_side_reset    (core_side_reset),
    .core_clear         (core_clear),
    .link_reset_in_core (link_reset_in_core),
    .link_clock         (clk_link),
    .link_reset         (link_reset),
    .link_side_reset    (link_side_reset),
    .link_clear         (link_clear)
  );

  // Registers
  logic        run;
  logic [31:0] extent;
  logic [1:0]  depth;
  logic        tree_root;
  logic [2:0]  tree_parent;
  logic [7:0]  tree_children;
  logic [3:0]  id_config [16];

  // Intake outputs
  logic         op_valid;
  logic         op_drain;
  logic         op_discard;
  logic [3:0]   op_rid;
  logic [2:0]   op_slot;
  logic [31:0]  op_a [LANES];
  logic [31:0]  op_b [LANES];
  logic         gather_valid;
  logic         gather_ready;
  logic [191:0] gather_a;
  logic [31:0]  gather_coord;
  logic [31:0]  copy_extent;
  logic [1:0]   copy_depth;
  logic         copy_root;
  logic [2:0]   copy_parent;
  logic [7:0]   copy_children;
  logic [3:0]   copy_gather_rid;
  logic         copy_gather_on;
  logic         combine_can_drain;
  logic [15:0]  combine_idle;
  logic [15:0]  id_open;
  logic         stop;
  logic [15:0]  abort;
  logic         run_seen;
  logic         intake_busy;
  logic         lanes_busy;
  logic         stopping;
  logic         site_closed;
  logic         parity_error;

  // Lane partials
  logic [LANES-1:0] partial_valid;
  logic [LANES-1:0] partial_discard;
  logic [3:0]       partial_rid [LANES];
  logic [2:0]       partial_slot [LANES];
  logic [63:0]      partial_value [LANES];

  // Gather and send FIFOs
  logic [7:0]  fifo_room;
  logic [7:0]  fifo_write;
  logic [7:0]  fifo_last;
  logic [63:0] fifo_data [4];
  logic        gather_busy;
  logic        gather_dropped;
  logic [7:0]  halo_valid;
  logic [63:0] halo_data [8];
  logic [7:0]  halo_pop;

  // Link ports and child buffer
  logic [7:0]   stored_valid;
  logic [63:0]  stored_data [8];
  logic [4:0]   stored_tag [8];
  logic [7:0]   stored_closed;
  logic [7:0]   stored_take;
  logic [7:0]   rx_overrun;
  logic [7:0]   rx_lost_in_reset;
  logic [7:0]   rx_occupied;
  logic [127:0] present;
  logic [127:0] broadcast;
  logic [127:0] closed;
  logic         ids_open;
  logic         ids_open_link;
  logic         receive_closing;
  logic         read_enable;
  logic [6:0]   read_address;
  logic [63:0]  read_data;
  logic         release_enable;
  logic [6:0]   release_address;

  // Intake status counts the gather's queue and writer
  logic        engine_intake_busy;

  assign engine_intake_busy = intake_busy | gather_busy;

  // Combine
  logic        combine_busy;
  logic        rx_unexpected;
  logic [7:0]  reduction_valid;
  logic [63:0] reduction_data;
  logic [3:0]  reduction_rid;
  logic        reduction_broadcast;
  logic [7:0]  reduction_taken;
  logic [7:0]  orphan_waiting;

  // Count a reduction word left in a port's output register by a core reset as busy
  // The word still goes out, and until it has, a new run could meet it at the parent.
  logic orphan_any;
  logic orphan_in_core;
  logic combine_status_busy;

  always_ff @(posedge clk_link) begin
    orphan_any <= |orphan_waiting;
  end

  hre_sync #(.WIDTH(1)) u_orphan_sync (
    .clock (clk_core),
    .in    (orphan_any),
    .out   (orphan_in_core)
  );

  // Hold the busy bit through the core side's reset and four cycles after it
  // The combine's own busy bit clears with the core reset, but an orphan word is seen in clk_core
  // only after the handshake has reached clk_link and its flag has crossed back, up to three
  // cycles after the core side leaves reset.
  logic [3:0] reset_tail;

  always_ff @(posedge clk_core) begin
    reset_tail <= {reset_tail[2:0], core_side_reset};
  end

  assign combine_status_busy = combine_busy | orphan_in_core | core_side_reset | (|reset_tail);

  // Outputs that no unit reads
  assign unused_carried = ^{copy_gather_on, core_reset_n_synced, link_reset_n_synced, fab_reset_n_in_link};

  hre_regs u_regs (
    .clock             (clk_fab),
    .reset             (fab_reset),
    .sel               (ahb_sel),
    .addr              (ahb_addr),
    .trans             (ahb_trans),
    .write             (ahb_write),
    .size              (ahb_size),
    .burst             (ahb_burst),
    .prot              (ahb_prot),
    .mastlock          (ahb_mastlock),
    .wdata             (ahb_wdata),
    .ready             (ahb_ready),
    .readyout          (ahb_readyout),
    .rdata             (ahb_rdata),
    .resp              (ahb_resp),
    .run               (run),
    .extent            (extent),
    .depth             (depth),
    .tree_root         (tree_root),
    .tree_parent       (tree_parent),
    .tree_children     (tree_children),
    .id_config         (id_config),
    .core_clock        (clk_core),
    .core_reset        (core_reset),
    .run_seen          (run_seen),
    .intake_busy       (engine_intake_busy),
    .lanes_busy        (lanes_busy),
    .combine_busy      (combine_status_busy),
    .stopping          (stopping),
    .id_open           (id_open),
    .site_closed       (site_closed),
    .parity_error      (parity_error),
    .rx_unexpected     (rx_unexpected),
    .gather_dropped    (gather_dropped),
    .aborted           (abort),
    .link_clock        (clk_link),
    .fab_reset_in_link (fab_reset_in_link),
    .rx_overrun        (rx_overrun),
    .rx_occupied       (rx_occupied),
    .rx_lost_in_reset  (rx_lost_in_reset)
  );

  hre_intake u_intake (
    .clock              (clk_core),
    .reset              (core_reset),
    .link_reset_in_core (link_reset_in_core),
    .test_enable        (scan_en),
    .run                (run),
    .extent             (extent),
    .depth              (depth),
    .tree_root          (tree_root),
    .tree_parent        (tree_parent),
    .tree_children      (tree_children),
    .id_config          (id_config),
    .site_valid         (site_valid),
    .site_ready         (site_ready),
    .site_a             (site_a),
    .site_b             (site_b),
    .site_coord         (site_coord),
    .site_rid           (site_rid),
    .op_valid           (op_valid),
    .op_drain           (op_drain),
    .op_discard         (op_discard),
    .op_rid             (op_rid),
    .op_slot            (op_slot),
    .op_a               (op_a),
    .op_b               (op_b),
    .gather_valid       (gather_valid),
    .gather_ready       (gather_ready),
    .gather_a           (gather_a),
    .gather_coord       (gather_coord),
    .copy_extent        (copy_extent),
    .copy_depth         (copy_depth),
    .copy_root          (copy_root),
    .copy_parent        (copy_parent),
    .copy_children      (copy_children),
    .copy_gather_rid    (copy_gather_rid),
    .copy_gather_on     (copy_gather_on),
    .combine_can_drain  (combine_can_drain),
    .combine_idle       (combine_idle),
    .id_open            (id_open),
    .stop               (stop),
    .abort              (abort),
    .run_seen           (run_seen),
    .intake_busy        (intake_busy),
    .lanes_busy         (lanes_busy),
    .stopping           (stopping),
    .site_closed        (site_closed),
    .parity_error       (parity_error)
  );

  // Multiplier lanes and accumulators
  for (genvar j = 0; j < LANES; j++) begin : lane
    logic [63:0] product;
    logic        mul_valid;
    logic        mul_drain;
    logic        mul_discard;
    logic [3:0]  mul_rid;
    logic [2:0]  mul_slot;

    hre_mul #(.CONTROL_BITS(10)) u_mul (
      .clock       (clk_core),
      .reset       (core_reset),
      .a           (op_a[j]),
      .b           (op_b[j]),
      .control_in  ({op_slot, op_rid, op_discard, op_drain, op_valid}),
      .product     (product),
      .control_out ({mul_slot, mul_rid, mul_discard, mul_drain, mul_valid})
    );

    hre_lane_acc u_lane (
      .clock           (clk_core),
      .reset           (core_reset),
      .test_enable     (scan_en),
      .op_valid        (mul_valid),
      .op_drain        (mul_drain),
      .op_discard      (mul_discard),
      .op_rid          (mul_rid),
      .op_slot         (mul_slot),
      .product         (product),
      .partial_valid   (partial_valid[j]),
      .partial_discard (partial_discard[j]),
      .partial_rid     (partial_rid[j]),
      .partial_slot    (partial_slot[j]),
      .partial_value   (partial_value[j])
    );
  end

  hre_gather u_gather (
    .clock              (clk_core),
    .reset              (core_reset),
    .link_reset_in_core (link_reset_in_core),
    .site_valid         (gather_valid),
    .site_ready         (gather_ready),
    .site_a             (gather_a),
    .site_coord         (gather_coord),
    .extent             (copy_extent),
    .depth              (copy_depth),
    .fifo_room          (fifo_room),
    .fifo_write         (fifo_write),
    .fifo_last          (fifo_last),
    .fifo_data          (fifo_data),
    .busy               (gather_busy),
    .dropped            (gather_dropped)
  );

  // Send FIFOs and link ports
  for (genvar k = 0; k < LINKS; k++) begin : link
    hre_send_fifo u_fifo (
      .write_clock  (clk_core),
      .write_reset  (core_side_reset),
      .write_clear  (core_clear),
      .test_enable  (scan_en),
      .write_enable (fifo_write[k]),
      .write_last   (fifo_last[k]),
      .write_data   (fifo_data[k / 2]),
      .room         (fifo_room[k]),
      .read_clock   (clk_link),
      .read_reset   (link_side_reset),
      .read_clear   (link_clear),
      .read_valid   (halo_valid[k]),
      .read_data    (halo_data[k]),
      .read_pop     (halo_pop[k])
    );

    // Block halo and receive words while the link sides are in reset, the child buffer's included
    hre_link_port u_port (
      .clock               (clk_link),
      .reset               (link_reset),
      .side_reset          (link_side_reset),
      .halo_valid          (halo_valid[k]),
      .halo_data           (halo_data[k]),
      .halo_pop            (halo_pop[k]),
      .halo_rid            (copy_gather_rid),
      .reduction_valid     (reduction_valid[k]),
      .reduction_data      (reduction_data),
      .reduction_rid       (reduction_rid),
      .reduction_broadcast (reduction_broadcast),
      .reduction_taken     (reduction_taken[k]),
      .orphan_waiting      (orphan_waiting[k]),
      .tx_valid            (link_tx_valid[k]),
      .tx_ready            (link_tx_ready[k]),
      .tx_data             (link_tx_data[64 * k +: 64]),
      .tx_class            (link_tx_class[6 * k +: 6]),
      .rx_valid            (link_rx_valid[k]),
      .rx_data             (link_rx_data[64 * k +: 64]),
      .rx_tag              (link_rx_tag[5 * k +: 5]),
      .ids_open            (ids_open_link),
      .stored_valid        (stored_valid[k]),
      .stored_data         (stored_data[k]),
      .stored_tag          (stored_tag[k]),
      .stored_closed       (stored_closed[k]),
      .stored_take         (stored_take[k]),
      .rx_overrun          (rx_overrun[k]),
      .rx_lost_in_reset    (rx_lost_in_reset[k])
    );
  end

  // Open state of the IDs for the receive ports
  // Every ID opens and closes with the others, so bit 0 stands for all of them. A stop counts as
  // closed, because no word received during a stop is used.
  assign ids_open = id_open[0] & ~stop;

  hre_child_buf u_child (
    .link_clock      (clk_link),
    .link_reset      (link_side_reset),
    .link_clear      (link_clear),
    .test_enable     (scan_en),
    .stored_valid    (stored_valid),
    .stored_data     (stored_data),
    .stored_tag      (stored_tag),
    .stored_closed   (stored_closed),
    .stored_take     (stored_take),
    .occupied        (rx_occupied),
    .ids_open_link   (ids_open_link),
    .core_clock      (clk_core),
    .core_reset      (core_side_reset),
    .core_clear      (core_clear),
    .present         (present),
    .broadcast       (broadcast),
    .closed          (closed),
    .ids_open        (ids_open),
    .closing         (receive_closing),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .release_enable  (release_enable),
    .release_address (release_address)
  );

  hre_combine u_combine (
    .clock               (clk_core),
    .reset               (core_reset),
    .link_reset_in_core  (link_reset_in_core),
    .core_clear          (core_clear),
    .test_enable         (scan_en),
    .partial_valid       (partial_valid),
    .partial_discard     (partial_discard),
    .partial_rid         (partial_rid),
    .partial_slot        (partial_slot),
    .partial_value       (partial_value),
    .copy_root           (copy_root),
    .copy_parent         (copy_parent),
    .copy_children       (copy_children),
    .id_open             (id_open),
    .stop                (stop),
    .abort               (abort),
    .combine_can_drain   (combine_can_drain),
    .combine_idle        (combine_idle),
    .busy                (combine_busy),
    .present             (present),
    .broadcast           (broadcast),
    .closed              (closed),
    .closing             (receive_closing),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .read_data           (read_data),
    .release_enable      (release_enable),
    .release_address     (release_address),
    .result_valid        (result_valid),
    .result_ready        (result_ready),
    .result_data         (result_data),
    .result_rid          (result_rid),
    .rx_unexpected       (rx_unexpected),
    .link_clock          (clk_link),
    .link_reset          (link_side_reset),
    .link_clear          (link_clear),
    .reduction_valid     (reduction_valid),
    .reduction_data      (reduction_data),
    .reduction_rid       (reduction_rid),
    .reduction_broadcast (reduction_broadcast),
    .reduction_taken     (reduction_taken)
  );

  // Tie off scan until the flow stitches the chains
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

endmodule

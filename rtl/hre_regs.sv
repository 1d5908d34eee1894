// AHB-Lite register block

module hre_regs
  import hre_pkg::*;
(
  input  logic        clock,
  input  logic        reset,

  // AHB-Lite slave
  input  logic        sel,
  input  logic [11:0] addr,
  input  logic [1:0]  trans,
  input  logic        write,
  input  logic [2:0]  size,
  input  logic [2:0]  burst,
  input  logic [3:0]  prot,
  input  logic        mastlock,
  input  logic [31:0] wdata,
  input  logic        ready,
  output logic        readyout,
  output logic [31:0] rdata,
  output logic        resp,

  // Registers toward the core
  output logic        run,
  output logic [31:0] extent,
  output logic [1:0]  depth,
  output logic        tree_root,
  output logic [2:0]  tree_parent,
  output logic [7:0]  tree_children,
  output logic [3:0]  id_config [16],

  // Core-side status and flags
  input  logic        core_clock,
  input  logic        core_reset,
  input  logic        run_seen,
  input  logic        intake_busy,
  input  logic        lanes_busy,
  input  logic        combine_busy,
  input  logic        stopping,
  input  logic [15:0] id_open,
  input  logic        site_closed,
  input  logic        parity_error,
  input  logic        rx_unexpected,
  input  logic        gather_dropped,
  input  logic [15:0] aborted,

  // Link-side flags
  input  logic        link_clock,
  input  logic        fab_reset_in_link,
  input  logic [7:0]  rx_overrun,
  input  logic [7:0]  rx_occupied,
  input  logic [7:0]  rx_lost_in_reset
);

  localparam logic [7:0] VERSION = 8'h04;

  // Register offsets, word index
  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_EXTENT = 10'h002;
  localparam logic [9:0] WORD_GATHER = 10'h003;
  localparam logic [9:0] WORD_TREE = 10'h004;
  localparam logic [9:0] WORD_FLAGS = 10'h020;
  localparam logic [9:0] WORD_ABORTED = 10'h021;
  localparam logic [9:0] WORD_PORTFLAGS = 10'h022;
  localparam logic [9:0] WORD_OPEN = 10'h023;
  localparam logic [9:0] WORD_INFO = 10'h03F;

  logic unused_inputs;
  assign unused_inputs = ^{burst, prot, mastlock, trans[0]};

  // Core-side status samples
  logic [4:0]  status;
  logic [15:0] open_ids;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      status <= '0;
      open_ids <= '0;
    end else begin
      status <= {stopping, combine_busy, lanes_busy, intake_busy, run_seen};
      open_ids <= id_open;
    end
  end

  // Stretch core-side events and the core reset
  // A fab flop samples only every second core edge, so each pulse is held for two core cycles and is
  // seen at one or two fab edges.
  logic [3:0]  core_events;
  logic [3:0]  core_events_late;
  logic [3:0]  core_events_stretched;
  logic [15:0] aborted_late;
  logic [15:0] aborted_stretched;
  logic        core_reset_late;
  logic        core_reset_stretched;

  assign core_events = {gather_dropped, parity_error, site_closed, rx_unexpected};

  always_ff @(posedge core_clock) begin
    core_events_late <= core_events;
    aborted_late <= aborted;
    core_reset_late <= core_reset;
  end

  assign core_events_stretched = core_events | core_events_late;
  assign aborted_stretched = aborted | aborted_late;
  assign core_reset_stretched = core_reset | core_reset_late;

  // Core-side flags, held in the fab clock
  logic [3:0]  core_flags;
  logic [15:0] aborted_flags;
  logic [3:0]  core_flags_clear;
  logic [15:0] aborted_clear;
  logic [3:0]  core_flags_read;
  logic [15:0] aborted_read;

  always_ff @(posedge clock) begin
    if (reset || core_reset_stretched) begin
      core_flags <= '0;
      aborted_flags <= '0;
    end else begin
      core_flags <= (core_flags & ~core_flags_clear) | core_events_stretched;
      aborted_flags <= (aborted_flags & ~aborted_clear) | aborted_stretched;
    end
  end

  assign core_flags_read = core_flags | core_events_stretched;
  assign aborted_read = aborted_flags | aborted_stretched;

  // Count link-side events, a two-bit Gray count per channel
  // The counts stay out of the link reset, so that words dropped in a link
  // or core reset are counted as rx_in_reset events.
  logic [16:0] link_events;
  logic [16:0] event_gray_low;
  logic [16:0] event_gray_high;
  logic [16:0] event_step;

  assign link_events = {|rx_lost_in_reset, rx_occupied, rx_overrun};
  assign event_step = event_gray_high ^ event_gray_low;

  always_ff @(posedge link_clock) begin
    if (fab_reset_in_link) begin
      event_gray_low <= '0;
      event_gray_high <= '0;
    end else begin
      event_gray_low <= event_gray_low ^ (link_events & ~event_step);
      event_gray_high <= event_gray_high ^ (link_events & event_step);
    end
  end

  // Bring the counts to the fab clock
  logic [33:0] event_gray_synced;
  logic [33:0] event_gray_seen_n;
  logic [33:0] event_gray_changed;
  logic [16:0] event_arrived;

  hre_sync #(.WIDTH(34), .INVERTED_STAGES(1'b1)) u_event_sync (
    .clock (clock),
    .in    ({event_gray_high, event_gray_low}),
    .out   (event_gray_synced)
  );

  // Keep the last sample out of the fab reset, so that a count returning to 0 in reset is no event
  // The sample is held inverted to load from the second stage's QN without an inverter.
  always_ff @(posedge clock) begin
    event_gray_seen_n <= ~event_gray_synced;
  end

  assign event_gray_changed = ~(event_gray_synced ^ event_gray_seen_n);
  assign event_arrived = event_gray_changed[33:17] | event_gray_changed[16:0];

  // Link-side flags, held in the fab clock
  // Bits 18:3 are PORTFLAGS, bit 2 rx_in_reset, bits 1:0 rx_occupied and rx_overrun.
  logic [18:0] link_arrived;
  logic [18:0] link_clear;
  logic [18:0] link_event_flags;
  logic [18:0] link_flags_read;

  assign link_arrived = {event_arrived[15:0], event_arrived[16], |event_arrived[15:8], |event_arrived[7:0]};

  always_ff @(posedge clock) begin
    if (reset) begin
      link_event_flags <= '0;
    end else begin
      link_event_flags <= (link_event_flags & ~link_clear) | link_arrived;
    end
  end

  assign link_flags_read = link_event_flags | link_arrived;

  // Decode the address phase
  logic       transfer;
  logic [9:0] word;
  logic       word_aligned;
  logic       word_mapped;
  logic       word_readonly;
  logic       word_config;
  logic       word_idcfg;
  logic [3:0] word_id;

  assign transfer = ready && sel && trans[1];
  assign word = addr[11:2];
  assign word_aligned = (size == 3'd2) && (addr[1:0] == 2'd0);
  assign word_idcfg = (word[9:4] == 6'h01);
  assign word_id = word[3:0];
  assign word_readonly = (word == WORD_STATUS) || (word == WORD_OPEN) || (word == WORD_INFO);
  assign word_config = (word == WORD_EXTENT) || (word == WORD_GATHER) || (word == WORD_TREE) || word_idcfg;

  always_comb begin
    case (word)
      WORD_CTRL, WORD_STATUS, WORD_EXTENT, WORD_GATHER, WORD_TREE: word_mapped = 1'b1;
      WORD_FLAGS, WORD_ABORTED, WORD_PORTFLAGS, WORD_OPEN, WORD_INFO: word_mapped = 1'b1;
      default: word_mapped = word_idcfg;
    endcase
  end

  // Select read data
  logic [31:0] read_value;
  logic [31:0] flags_value;

  assign flags_value = {25'd0, core_flags_read[3], link_flags_read[2], core_flags_read[2:0], link_flags_read[1:0]};

  always_comb begin
    read_value = '0;
    case (word)
      WORD_CTRL: read_value = {31'd0, run};
      WORD_STATUS: read_value = {27'd0, status};
      WORD_EXTENT: read_value = extent;
      WORD_GATHER: read_value = {30'd0, depth};
      WORD_TREE: read_value = {16'd0, tree_children, 1'b0, tree_parent, 3'd0, tree_root};
      WORD_FLAGS: read_value = flags_value;
      WORD_ABORTED: read_value = {16'd0, aborted_read};
      WORD_PORTFLAGS: read_value = {16'd0, link_flags_read[18:3]};
      WORD_OPEN: read_value = {16'd0, open_ids};
      WORD_INFO: read_value = {16'd0, VERSION, 4'd0, 4'(LANES)};
      default: read_value = word_idcfg ? {28'd0, id_config[word_id]} : 32'd0;
    endcase
  end

  // Gather enables of the other IDs
  logic [15:0] gather_enables;
  logic        gather_elsewhere;

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      gather_enables[r] = id_config[r][3];
    end
  end

  assign gather_elsewhere = |(gather_enables & ~(16'd1 << word_id));

  // Write held over its data phase
  logic       write_wait;
  logic       error_first;
  logic       write_address_error;
  logic       write_config;
  logic       write_ctrl;
  logic       write_extent;
  logic       write_gather;
  logic       write_tree;
  logic       write_idcfg;
  logic       write_flags;
  logic       write_aborted;
  logic       write_portflags;
  logic [3:0] write_id;
  logic       write_gather_elsewhere;

  always_ff @(posedge clock) begin
    if (transfer && write && !write_wait && !error_first) begin
      write_address_error <= !word_aligned || !word_mapped || word_readonly;
      write_config <= word_config;
      write_ctrl <= (word == WORD_CTRL);
      write_extent <= (word == WORD_EXTENT);
      write_gather <= (word == WORD_GATHER);
      write_tree <= (word == WORD_TREE);
      write_idcfg <= word_idcfg;
      write_flags <= (word == WORD_FLAGS);
      write_aborted <= (word == WORD_ABORTED);
      write_portflags <= (word == WORD_PORTFLAGS);
      write_id <= word_id;
      write_gather_elsewhere <= gather_elsewhere;
    end
  end

  // Check the write data
  logic engine_busy;
  logic extent_zero;
  logic depth_zero;
  logic parent_in_children;
  logic idcfg_bad;
  logic run_refused;
  logic write_error;
  logic write_commit;

  assign engine_busy = |status[4:1];
  assign extent_zero = (wdata[7:0] == 8'd0) || (wdata[15:8] == 8'd0) || (wdata[23:16] == 8'd0) || (wdata[31:24] == 8'd0);
  assign depth_zero = (wdata[1:0] == 2'd0);
  assign parent_in_children = !wdata[0] && wdata[8 + wdata[6:4]];
  assign idcfg_bad = (wdata[2:1] == 2'd3) || (wdata[3] && write_gather_elsewhere);
  // Refuse run also while the core reset holds the status samples at 0
  assign run_refused = wdata[0] && !run && (engine_busy || core_reset_stretched);

  always_comb begin
    write_error = write_address_error || (write_config && run);
    if (write_ctrl && run_refused) begin
      write_error = 1'b1;
    end
    if (write_extent && extent_zero) begin
      write_error = 1'b1;
    end
    if (write_gather && depth_zero) begin
      write_error = 1'b1;
    end
    if (write_tree && parent_in_children) begin
      write_error = 1'b1;
    end
    if (write_idcfg && idcfg_bad) begin
      write_error = 1'b1;
    end
  end

  assign write_commit = write_wait && !write_error;

  // Sequence the response
  always_ff @(posedge clock) begin
    if (reset) begin
      readyout <= 1'b1;
      resp <= 1'b0;
      rdata <= '0;
      write_wait <= 1'b0;
      error_first <= 1'b0;
    end else if (write_wait) begin
      readyout <= write_error ? 1'b0 : 1'b1;
      resp <= write_error;
      error_first <= write_error;
      write_wait <= 1'b0;
    end else if (error_first) begin
      readyout <= 1'b1;
      resp <= 1'b1;
      error_first <= 1'b0;
    end else if (transfer && write) begin
      readyout <= 1'b0;
      resp <= 1'b0;
      rdata <= '0;
      write_wait <= 1'b1;
    end else if (transfer && (!word_aligned || !word_mapped)) begin
      readyout <= 1'b0;
      resp <= 1'b1;
      rdata <= '0;
      error_first <= 1'b1;
    end else if (transfer) begin
      readyout <= 1'b1;
      resp <= 1'b0;
      rdata <= read_value;
    end else begin
      readyout <= 1'b1;
      resp <= 1'b0;
    end
  end

  // Update the registers
  always_ff @(posedge clock) begin
    if (reset) begin
      run <= 1'b0;
      extent <= 32'h0808_0808;
      depth <= 2'd1;
      tree_root <= 1'b1;
      tree_parent <= '0;
      tree_children <= '0;
      for (int r = 0; r < 16; r++) begin
        id_config[r] <= '0;
      end
    end else if (write_commit) begin
      if (write_ctrl) begin
        run <= wdata[0];
      end
      if (write_extent) begin
        extent <= wdata;
      end
      if (write_gather) begin
        depth <= wdata[1:0];
      end
      if (write_tree) begin
        tree_root <= wdata[0];
        tree_parent <= wdata[6:4];
        tree_children <= wdata[15:8];
      end
      if (write_idcfg) begin
        id_config[write_id] <= wdata[3:0];
      end
    end
  end

  // Clear flags at the edge where the write takes effect
  assign link_clear[2:0] = (write_commit && write_flags) ? {wdata[5], wdata[1:0]} : 3'd0;
  assign link_clear[18:3] = (write_commit && write_portflags) ? wdata[15:0] : 16'd0;
  assign core_flags_clear = (write_commit && write_flags) ? {wdata[6], wdata[4:2]} : 4'd0;
  assign aborted_clear = (write_commit && write_aborted) ? wdata[15:0] : 16'd0;

endmodule

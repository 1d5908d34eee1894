// Link port

module hre_link_port
  import hre_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        side_reset,

  // Halo words from the send FIFO
  input  logic        halo_valid,
  input  logic [63:0] halo_data,
  output logic        halo_pop,
  input  logic [3:0]  halo_rid,

  // Reduction word from the holding register
  input  logic        reduction_valid,
  input  logic [63:0] reduction_data,
  input  logic [3:0]  reduction_rid,
  input  logic        reduction_broadcast,
  output logic        reduction_taken,
  output logic        orphan_waiting,

  // Transmit pins
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [63:0] tx_data,
  output logic [5:0]  tx_class,

  // Receive pins
  input  logic        rx_valid,
  input  logic [63:0] rx_data,
  input  logic [4:0]  rx_tag,

  // Stored receive words
  input  logic        ids_open,
  output logic        stored_valid,
  output logic [63:0] stored_data,
  output logic [4:0]  stored_tag,
  output logic        stored_closed,
  input  logic        stored_take,
  output logic        rx_overrun,
  output logic        rx_lost_in_reset
);

  // Reduction words leave at least this many cycles apart
  localparam int SPACING = 8;
  localparam int SITE_WORDS = 3;

  logic       holding_reduction;
  logic       held_reduction;
  logic       reduction_left;
  logic [2:0] spacing_count;
  logic       reduction_allowed;
  logic [1:0] site_word;
  logic       void_pending;
  logic       void_done;
  logic       choose_reduction;
  logic       choose_void;
  logic       choose_halo;
  logic       next_valid;
  logic       load;
  logic [63:0] next_data;
  logic [5:0]  next_class;

  // Track the reduction word in the output register
  // The holding register is told only after the transfer, so that it stays busy while the word waits.
  // A word that was in the register when the holding register was reset still goes out as it is, but
  // its transfer must not acknowledge the holding register's next word, so it is marked an orphan.
  logic orphan;

  assign reduction_left = held_reduction & ~holding_reduction;
  assign reduction_taken = reduction_left & ~orphan;
  assign orphan_waiting = orphan;

  always_ff @(posedge clock) begin
    if (reset) begin
      orphan <= 1'b0;
    end else if (reduction_left) begin
      orphan <= 1'b0;
    end else if (side_reset & holding_reduction) begin
      orphan <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      held_reduction <= 1'b0;
    end else begin
      held_reduction <= holding_reduction;
    end
  end

  // Count the gap after a reduction word leaves
  // The count starts the cycle after the transfer, so a load at zero transfers eight cycles later at the earliest.
  always_ff @(posedge clock) begin
    if (reset) begin
      spacing_count <= '0;
    end else if (reduction_left) begin
      spacing_count <= 3'(SPACING - 3);
    end else if (spacing_count != '0) begin
      spacing_count <= spacing_count - 3'd1;
    end
  end

  assign reduction_allowed = reduction_valid & ~holding_reduction & ~reduction_left & (spacing_count == '0);

  // Pick the next word
  // Take no halo word once the core reset is seen, because the send FIFO is being cleared
  assign choose_reduction = reduction_allowed;
  assign choose_void = ~reduction_allowed & void_pending;
  assign choose_halo = ~reduction_allowed & ~void_pending & halo_valid & ~side_reset;
  assign next_valid = choose_reduction | choose_void | choose_halo;

  always_comb begin
    if (choose_reduction) begin
      next_data = reduction_data;
      next_class = {reduction_broadcast ? KIND_BROADCAST : KIND_PARTIAL, reduction_rid};
    end else if (choose_void) begin
      next_data = '0;
      next_class = {KIND_VOID, 4'd0};
    end else begin
      next_data = halo_data;
      next_class = {KIND_HALO, halo_rid};
    end
  end

  // Load the output register when it empties
  assign load = ~tx_valid | tx_ready;
  assign halo_pop = load & choose_halo;

  always_ff @(posedge clock) begin
    if (reset) begin
      tx_valid <= 1'b0;
      holding_reduction <= 1'b0;
    end else if (load) begin
      tx_valid <= next_valid;
      holding_reduction <= choose_reduction;
    end
  end

  always_ff @(posedge clock) begin
    if (load & next_valid) begin
      tx_data <= next_data;
      tx_class <= next_class;
    end
  end

  // Count the words of the site being sent
  assign void_done = load & choose_void & (site_word == 2'(SITE_WORDS - 1));

  always_ff @(posedge clock) begin
    if (reset) begin
      site_word <= '0;
    end else if (load & (choose_halo | choose_void)) begin
      if (site_word == 2'(SITE_WORDS - 1)) begin
        site_word <= '0;
      end else begin
        site_word <= site_word + 2'd1;
      end
    end
  end

  // Complete a site cut short by a core reset
  always_ff @(posedge clock) begin
    if (reset) begin
      void_pending <= 1'b0;
    end else if (void_done) begin
      void_pending <= 1'b0;
    end else if (side_reset & (site_word != '0)) begin
      void_pending <= 1'b1;
    end
  end

  // Register the receive pins
  logic        rx_valid_in;
  logic [63:0] rx_data_in;
  logic [4:0]  rx_tag_in;

  always_ff @(posedge clock) begin
    rx_valid_in <= rx_valid;
    rx_data_in <= rx_data;
    rx_tag_in <= rx_tag;
  end

  // Store up to two received words
  // Each word notes whether the IDs were closed at its sample edge. A late word of a stopped run
  // can reach the child buffer after run rises again, and the note keeps it from the new run.
  logic        rx_blocked;
  logic        arriving;
  logic        accept;
  logic        shift;
  logic [1:0]  stored_count;
  logic [63:0] entry_data [2];
  logic [4:0]  entry_tag [2];
  logic        entry_closed [2];

  assign rx_blocked = reset | side_reset;
  assign arriving = rx_valid_in & ~rx_blocked;
  assign shift = stored_take & (stored_count != '0);
  assign accept = arriving & ((stored_count != 2'd2) | shift);

  always_ff @(posedge clock) begin
    if (reset | side_reset) begin
      stored_count <= '0;
    end else begin
      stored_count <= stored_count + 2'(accept) - 2'(shift);
    end
  end

  always_ff @(posedge clock) begin
    if (shift | (stored_count == '0)) begin
      entry_data[0] <= (stored_count == 2'd2) ? entry_data[1] : rx_data_in;
      entry_tag[0] <= (stored_count == 2'd2) ? entry_tag[1] : rx_tag_in;
      entry_closed[0] <= (stored_count == 2'd2) ? entry_closed[1] : !ids_open;
    end
    if (accept) begin
      entry_data[1] <= rx_data_in;
      entry_tag[1] <= rx_tag_in;
      entry_closed[1] <= !ids_open;
    end
  end

  assign stored_valid = stored_count != '0;
  assign stored_data = entry_data[0];
  assign stored_tag = entry_tag[0];
  assign stored_closed = entry_closed[0];

  // Flag dropped words
  always_ff @(posedge clock) begin
    if (reset) begin
      rx_overrun <= 1'b0;
    end else begin
      rx_overrun <= arriving & ~accept;
    end
  end

  // Keep the in-reset drop flag out of reset so that it can fire during one
  always_ff @(posedge clock) begin
    rx_lost_in_reset <= rx_valid_in & rx_blocked;
  end

endmodule

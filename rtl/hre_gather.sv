// Face gather

module hre_gather
  import hre_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  logic         link_reset_in_core,
  input  logic         site_valid,
  output logic         site_ready,
  input  logic [191:0] site_a,
  input  logic [31:0]  site_coord,
  input  logic [31:0]  extent,
  input  logic [1:0]   depth,
  input  logic [7:0]   fifo_room,
  output logic [7:0]   fifo_write,
  output logic [7:0]   fifo_last,
  output logic [63:0]  fifo_data [4],
  output logic         busy,
  output logic         dropped
);

  // Two sites wait behind the one being written
  localparam int QUEUE = 3;
  localparam int SITE_WORDS = 3;

  logic [7:0] upper_limit [4];
  logic [7:0] mask;
  logic       flush;
  logic       push;
  logic       pop;
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;
  logic [191:0] queue_a [QUEUE];
  logic [7:0]   queue_mask [QUEUE];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [191:0] head_a;
  logic [7:0]   head_mask;
  logic [1:0] word_index;
  logic       head_valid;
  logic       start;
  logic       issue;
  logic [63:0] word_data;
  logic [7:0]  word_mask;
  logic        word_last;

  // Precompute the upper face limits
  // An extent shorter than the depth puts every coordinate on the upper face.
  always_ff @(posedge clock) begin
    for (int d = 0; d < 4; d++) begin
      if (extent[8*d +: 8] > 8'(depth)) begin
        upper_limit[d] <= extent[8*d +: 8] - 8'(depth);
      end else begin
        upper_limit[d] <= '0;
      end
    end
  end

  // Match the site against the eight faces
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      mask[2*d] = site_coord[8*d +: 8] >= upper_limit[d];
      mask[2*d+1] = site_coord[8*d +: 8] < 8'(depth);
    end
  end

  // Queue matching sites
  assign flush = link_reset_in_core;
  assign push = site_valid & ~flush & (mask != '0);
  assign pop = issue & (word_index == 2'(SITE_WORDS - 1));
  assign queue_count_next = queue_count + 2'(push) - 2'(pop);

  always_ff @(posedge clock) begin
    if (reset | flush) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  // Take a site while a second may still be on its way from the intake
  always_ff @(posedge clock) begin
    if (reset) begin
      site_ready <= 1'b0;
    end else if (flush) begin
      site_ready <= 1'b1;
    end else begin
      site_ready <= queue_count_next < 2'(QUEUE);
    end
  end

  // Write the free entry every cycle so that push only moves the pointer
  always_ff @(posedge clock) begin
    if (reset | flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 2'(QUEUE - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'(QUEUE - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < QUEUE; i++) begin
      if ((queue_count != 2'(QUEUE)) & (write_pointer == 2'(i))) begin
        queue_a[i] <= site_a;
        queue_mask[i] <= mask;
      end
    end
  end

  assign head_a = queue_a[read_pointer];
  assign head_mask = queue_mask[read_pointer];

  // Start a site once every matching FIFO has room
  assign head_valid = queue_count != '0;
  assign start = (word_index == '0) & head_valid & ((head_mask & ~fifo_room) == '0);
  assign issue = ~flush & (start | (word_index != '0));

  always_ff @(posedge clock) begin
    if (reset | flush) begin
      word_index <= '0;
    end else if (issue) begin
      if (word_index == 2'(SITE_WORDS - 1)) begin
        word_index <= '0;
      end else begin
        word_index <= word_index + 2'd1;
      end
    end
  end

  // Register the word
  always_ff @(posedge clock) begin
    if (reset | flush) begin
      word_mask <= '0;
      word_last <= 1'b0;
    end else begin
      word_mask <= issue ? head_mask : '0;
      word_last <= issue & (word_index == 2'(SITE_WORDS - 1));
    end
  end

  always_ff @(posedge clock) begin
    if (issue) begin
      word_data <= head_a[64*word_index +: 64];
    end
  end

  // Copy the word beside each pair of FIFOs
  always_ff @(posedge clock) begin
    if (reset | flush) begin
      fifo_write <= '0;
      fifo_last <= '0;
    end else begin
      fifo_write <= word_mask;
      fifo_last <= word_last ? word_mask : '0;
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < 4; i++) begin
      if (word_mask[2*i] | word_mask[2*i+1]) begin
        fifo_data[i] <= word_data;
      end
    end
  end

  // Report activity and dropped sites
  assign busy = head_valid | (word_index != '0) | (word_mask != '0) | (fifo_write != '0);

  always_ff @(posedge clock) begin
    if (reset) begin
      dropped <= 1'b0;
    end else begin
      dropped <= flush & (site_valid | head_valid | (word_index != '0));
    end
  end

endmodule

// Child partial buffer

module hre_child_buf
  import hre_pkg::*;
(
  // Link side
  input  logic         link_clock,
  input  logic         link_reset,
  input  logic         link_clear,
  input  logic         test_enable,
  input  logic [7:0]   stored_valid,
  input  logic [63:0]  stored_data [8],
  input  logic [4:0]   stored_tag [8],
  output logic [7:0]   stored_take,
  output logic [7:0]   occupied,

  // Core side
  input  logic         core_clock,
  input  logic         core_reset,
  input  logic         core_clear,
  output logic [127:0] present,
  output logic [127:0] broadcast,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [63:0]  read_data,
  input  logic         release_enable,
  input  logic [6:0]   release_address
);

  // Pick one port a cycle, round robin
  logic [2:0] pointer;
  logic       grant_any;
  logic [2:0] grant_port;

  always_comb begin
    grant_any = 1'b0;
    grant_port = pointer;
    for (int offset = 0; offset < 8; offset++) begin
      if (!grant_any && stored_valid[3'(pointer + 3'(offset))]) begin
        grant_any = 1'b1;
        grant_port = 3'(pointer + 3'(offset));
      end
    end
  end

  always_comb begin
    stored_take = '0;
    stored_take[grant_port] = grant_any;
  end

  // Hold the granted word
  logic        word_valid;
  logic [2:0]  word_port;
  logic [4:0]  word_tag;
  logic [63:0] word_data;

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      pointer <= '0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= grant_any;
      if (grant_any) begin
        pointer <= grant_port + 3'd1;
      end
    end
  end

  always_ff @(posedge link_clock) begin
    if (grant_any) begin
      word_port <= grant_port;
      word_tag <= stored_tag[grant_port];
      word_data <= stored_data[grant_port];
    end
  end

  // Check the entry and write it
  logic [127:0] write_toggle;
  logic [127:0] read_toggle_link;
  logic [127:0] broadcast_flag;
  logic [6:0]   word_entry;
  logic         entry_busy;
  logic         word_write;
  logic         word_drop;

  assign word_entry = {word_tag[3:0], word_port};
  assign entry_busy = write_toggle[word_entry] ^ read_toggle_link[word_entry];
  assign word_write = word_valid && !entry_busy;
  assign word_drop = word_valid && entry_busy;

  // Flip the write toggle at the edge that writes the macro, so presence never runs ahead of the data
  // In reset the toggles and flags hold, and they clear only while the core side is in reset too.
  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      if (link_clear) begin
        write_toggle <= '0;
        broadcast_flag <= '0;
      end
      occupied <= '0;
    end else begin
      if (word_write) begin
        write_toggle[word_entry] <= ~write_toggle[word_entry];
        broadcast_flag[word_entry] <= word_tag[4];
      end
      occupied <= word_drop ? (8'd1 << word_port) : 8'd0;
    end
  end

  // Gate the write clock
  logic write_clock;

  hre_clock_gate u_write_gate (
    .clock       (link_clock),
    .enable      (word_valid || link_reset),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  // Gate the read clock
  logic read_clock;

  hre_clock_gate u_read_gate (
    .clock       (core_clock),
    .enable      (read_enable || core_reset),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  hre_sram_128x64 u_ram (
    .write_clock   (write_clock),
    .write_enable  (word_write),
    .write_address (word_entry),
    .write_data    (word_data),
    .read_clock    (read_clock),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Release entries on the core side
  logic [127:0] read_toggle;
  logic [127:0] write_toggle_core;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      if (core_clear) begin
        read_toggle <= '0;
      end
    end else if (release_enable) begin
      read_toggle[release_address] <= ~read_toggle[release_address];
    end
  end

  // Cross the toggles both ways
  hre_sync #(.WIDTH(128)) u_write_toggle_sync (
    .clock (core_clock),
    .in    (write_toggle),
    .out   (write_toggle_core)
  );

  hre_sync #(.WIDTH(128)) u_read_toggle_sync (
    .clock (link_clock),
    .in    (read_toggle),
    .out   (read_toggle_link)
  );

  // Show nothing present until the toggles of both sides are cleared and settled
  assign present = (write_toggle_core ^ read_toggle) & ~{128{core_reset}};
  assign broadcast = broadcast_flag;

endmodule

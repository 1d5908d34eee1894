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
  input  logic [7:0]   stored_closed,
  output logic [7:0]   stored_take,
  output logic [7:0]   occupied,
  output logic         ids_open_link,

  // Core side
  input  logic         core_clock,
  input  logic         core_reset,
  input  logic         core_clear,
  output logic [127:0] present,
  output logic [127:0] broadcast,
  output logic [127:0] closed,
  input  logic         ids_open,
  output logic         closing,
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
  logic        word_closed;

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
      word_closed <= stored_closed[grant_port];
    end
  end

  // Check the entry and write it
  logic [127:0] write_toggle;
  logic [127:0] read_toggle_link;
  logic [127:0] broadcast_flag;
  logic [127:0] closed_flag;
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

  // Keep the closed note of each entry beside its broadcast flag
  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      if (link_clear) begin
        closed_flag <= '0;
      end
    end else if (word_write) begin
      closed_flag[word_entry] <= word_closed;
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
  assign closed = closed_flag;

  // Pass the open state of the IDs to the link side
  // The request follows the IDs only once the link side has echoed its last value. A close then
  // always waits out the settle time, even after a run too short for the link side to see.
  logic open_request;
  logic open_echo;
  logic open_echo_core;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      open_request <= 1'b0;
    end else if (open_request == open_echo_core) begin
      open_request <= ids_open;
    end
  end

  hre_sync #(.WIDTH(1)) u_open_sync (
    .clock (link_clock),
    .in    (open_request),
    .out   (ids_open_link)
  );

  // Echo a close once every word sampled while open has been written
  // A word waits in its port behind at most one other, and each waits for at most seven other
  // ports, so it is written within 18 cycles of its sample edge. The echo falls 25 cycles after
  // the close reaches this side.
  localparam int SETTLE = 24;

  logic [4:0] settle_count;

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      settle_count <= '0;
      open_echo <= 1'b0;
    end else if (ids_open_link) begin
      settle_count <= 5'(SETTLE);
      open_echo <= 1'b1;
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 5'd1;
    end else begin
      open_echo <= 1'b0;
    end
  end

  hre_sync #(.WIDTH(1)) u_echo_sync (
    .clock (core_clock),
    .in    (open_echo),
    .out   (open_echo_core)
  );

  // Report a close until its echo returns
  assign closing = (open_request && !ids_open) || (!open_request && open_echo_core);

endmodule

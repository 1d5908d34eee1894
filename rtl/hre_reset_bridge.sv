// Reset bridge between clk_core and clk_link

module hre_reset_bridge (
  // Core side
  input  logic core_clock,
  input  logic core_reset,
  output logic core_side_reset,
  output logic core_clear,
  output logic link_reset_in_core,

  // Link side
  input  logic link_clock,
  input  logic link_reset,
  output logic link_side_reset,
  output logic link_clear
);

  // Cycles a side stays in reset after the other side's request falls
  // The other side's cleared values arrive no later than the falling request,
  // and a send FIFO registers its converted pointer once more, so one cycle is
  // needed and two are kept.
  localparam int QUIET_CYCLES = 2;

  logic       request_core;
  logic       again_core;
  logic [1:0] settled_core;
  logic       acknowledge_core;
  logic       request_link_in_core;
  logic       echo_core;
  logic [1:0] quiet_core;
  logic       request_link;
  logic       again_link;
  logic [1:0] settled_link;
  logic       acknowledge_link;
  logic       request_core_in_link;
  logic       echo_link;
  logic [1:0] quiet_link;

  // Core request, four phases
  // A reset seen while the acknowledge of the last request is still high is
  // kept in again_core and raises the request once the acknowledge falls. The
  // return phase is tested first so that an unknown acknowledge at power-up
  // still lets the reset raise the request in a four-state simulation.
  always_ff @(posedge core_clock) begin
    if (!request_core && acknowledge_core) begin
      again_core <= again_core || core_reset;
    end else if (core_reset || again_core) begin
      request_core <= 1'b1;
      again_core <= 1'b0;
    end else if (settled_core[1]) begin
      request_core <= 1'b0;
    end
  end

  // Drop the request two cycles after the acknowledge
  // The other side's cleared values can arrive a cycle after the acknowledge,
  // and this side leaves reset with the request, so it waits for them. Its own
  // values clear in the first of these cycles and so lead the falling request.
  always_ff @(posedge core_clock) begin
    settled_core <= {settled_core[0], request_core && acknowledge_core};
  end

  // Link request, four phases
  always_ff @(posedge link_clock) begin
    if (!request_link && acknowledge_link) begin
      again_link <= again_link || link_reset;
    end else if (link_reset || again_link) begin
      request_link <= 1'b1;
      again_link <= 1'b0;
    end else if (settled_link[1]) begin
      request_link <= 1'b0;
    end
  end

  always_ff @(posedge link_clock) begin
    settled_link <= {settled_link[0], request_link && acknowledge_link};
  end

  // Cross the requests
  hre_sync #(.WIDTH(1)) u_request_core_sync (
    .clock (link_clock),
    .in    (request_core),
    .out   (request_core_in_link)
  );

  hre_sync #(.WIDTH(1)) u_request_link_sync (
    .clock (core_clock),
    .in    (request_link),
    .out   (request_link_in_core)
  );

  // Return each request as its acknowledge
  // The echo rises at the edge at which the receiver's clear acts, so the
  // acknowledge reaches the originator with the cleared values.
  always_ff @(posedge core_clock) begin
    echo_core <= request_link_in_core;
  end

  always_ff @(posedge link_clock) begin
    echo_link <= request_core_in_link;
  end

  hre_sync #(.WIDTH(1)) u_acknowledge_core_sync (
    .clock (core_clock),
    .in    (echo_link),
    .out   (acknowledge_core)
  );

  hre_sync #(.WIDTH(1)) u_acknowledge_link_sync (
    .clock (link_clock),
    .in    (echo_core),
    .out   (acknowledge_link)
  );

  // Count the quiet cycles after the other side's request
  always_ff @(posedge core_clock) begin
    if (request_link_in_core) begin
      quiet_core <= 2'(QUIET_CYCLES);
    end else if (quiet_core != 2'd0) begin
      quiet_core <= quiet_core - 2'd1;
    end
  end

  always_ff @(posedge link_clock) begin
    if (request_core_in_link) begin
      quiet_link <= 2'(QUIET_CYCLES);
    end else if (quiet_link != 2'd0) begin
      quiet_link <= quiet_link - 2'd1;
    end
  end

  // Hold each side while it requests and while it sees the other side's request
  // The originator leaves reset with its falling request and does not wait for
  // the acknowledge to fall, because the other side stays in reset until it
  // sees the request fall.
  assign core_side_reset = core_reset || request_core || again_core || request_link_in_core || (quiet_core != 2'd0);
  assign link_side_reset = link_reset || request_link || again_link || request_core_in_link || (quiet_link != 2'd0);

  // Clear only while the other side is known to be in reset
  // That is the originator holding its request with the acknowledge seen, or
  // the receiver while it sees the request. The receiver's clear can outlast
  // the originator's reset by the crossing delay. It only repeats the first
  // clear then, since the receiver's values hold in reset.
  assign core_clear = (request_core && acknowledge_core) || request_link_in_core;
  assign link_clear = (request_link && acknowledge_link) || request_core_in_link;

  assign link_reset_in_core = request_link_in_core;

endmodule

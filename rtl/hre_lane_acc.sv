// Lane accumulator

module hre_lane_acc (
  input  logic        clock,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        op_valid,
  input  logic        op_drain,
  input  logic        op_discard,
  input  logic [3:0]  op_rid,
  input  logic [2:0]  op_slot,
  input  logic [63:0] product,
  output logic        partial_valid,
  output logic        partial_discard,
  output logic [3:0]  partial_rid,
  output logic [2:0]  partial_slot,
  output logic [63:0] partial_value
);

  // The op arrives one cycle ahead of the read edge E0. Its address goes
  // straight to the bank, so it must come from a flop (the multiplier's
  // control register). The sum is written at E5, and the intake keeps the
  // next access of a slot at E6 or later.

  logic [6:0]  op_address;
  logic        update_in;
  logic        drain_in;
  logic [4:0]  update_valid;
  logic        drain_valid;
  logic        pipeline_enable;
  logic        read_gate_enable;
  logic        write_gate_enable;
  logic        pipeline_clock;
  logic        read_clock;
  logic        write_clock;

  assign op_address = {op_rid, op_slot};
  assign update_in = op_valid & ~op_drain;
  assign drain_in = op_valid & op_drain;

  // Valid pipeline, E0 to E4
  always_ff @(posedge clock) begin
    if (reset) begin
      update_valid <= '0;
      drain_valid <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      update_valid <= {update_valid[3:0], update_in};
      drain_valid <= drain_in;
      partial_valid <= drain_valid;
    end
  end

  // Open the gates through reset so that reset reaches every flop
  assign pipeline_enable = reset | op_valid | (|update_valid[3:0]) | drain_valid;
  assign read_gate_enable = reset | op_valid;
  assign write_gate_enable = reset | update_valid[4];

  hre_clock_gate u_pipeline_gate (
    .clock       (clock),
    .enable      (pipeline_enable),
    .test_enable (test_enable),
    .gated_clock (pipeline_clock)
  );

  hre_clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_gate_enable),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  hre_clock_gate u_write_gate (
    .clock       (clock),
    .enable      (write_gate_enable),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  // Fresh bits, one per bank word
  logic [127:0] fresh;
  logic [6:0]   address [5];

  // Clear on write-back, set by a drain read
  always_ff @(posedge clock) begin
    if (reset) begin
      fresh <= '1;
    end else begin
      if (update_valid[4]) begin
        fresh[address[4]] <= 1'b0;
      end
      if (drain_in) begin
        fresh[op_address] <= 1'b1;
      end
    end
  end

  // Stage E0 registers
  logic [63:0] product_e0;
  logic        fresh_e0;
  logic        discard_e0;

  always_ff @(posedge pipeline_clock) begin
    product_e0 <= product;
    fresh_e0 <= fresh[op_address];
    discard_e0 <= op_discard;
    address[0] <= op_address;
    for (int i = 1; i < 5; i++) begin
      address[i] <= address[i - 1];
    end
  end

  // Bank and adder loop
  logic [63:0] read_data;
  logic [63:0] slot_value;
  logic [63:0] sum;

  hre_sram_128x64 u_bank (
    .write_clock   (write_clock),
    .write_enable  (update_valid[4]),
    .write_address (address[4]),
    .write_data    (sum),
    .read_clock    (read_clock),
    .read_enable   (op_valid),
    .read_address  (op_address),
    .read_data     (read_data)
  );

  // Read a fresh slot as +0.0
  assign slot_value = fresh_e0 ? 64'd0 : read_data;

  hre_fp64_add u_adder (
    .clock  (pipeline_clock),
    .enable (1'b1),
    .a      (slot_value),
    .b      (product_e0),
    .sum    (sum)
  );

  // Drain output at E1
  always_ff @(posedge pipeline_clock) begin
    if (drain_valid) begin
      partial_discard <= discard_e0;
      partial_rid <= address[0][6:3];
      partial_slot <= address[0][2:0];
      partial_value <= slot_value;
    end
  end

endmodule

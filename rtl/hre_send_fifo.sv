// Send FIFO

module hre_send_fifo
  import hre_pkg::*;
(
  input  logic        write_clock,
  input  logic        write_reset,
  input  logic        write_clear,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic        write_last,
  input  logic [63:0] write_data,
  output logic        room,
  input  logic        read_clock,
  input  logic        read_reset,
  input  logic        read_clear,
  output logic        read_valid,
  output logic [63:0] read_data,
  input  logic        read_pop
);

  localparam int POINTER_BITS = RAM_ADDRESS_BITS + 1;

  // Free words needed for a site: its own three and three more still in the write pipeline
  localparam int ROOM_WORDS = 6;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t value);
    pointer_t result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // Write side

  logic     write_accept;
  pointer_t write_pointer;
  pointer_t site_end;
  pointer_t committed;
  pointer_t committed_gray;
  pointer_t read_gray;
  pointer_t read_gray_in_write;
  pointer_t read_pointer_in_write;
  pointer_t words_used;
  logic     write_clock_gated;

  assign write_accept = write_enable & ~write_reset;

  // Advance the write pointer
  always_ff @(posedge write_clock) begin
    if (write_reset) begin
      write_pointer <= '0;
      site_end <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer + pointer_t'(1);
      if (write_last) begin
        site_end <= write_pointer + pointer_t'(1);
      end
    end
  end

  // Commit whole sites, one word a cycle
  // The committed pointer freezes when the reset starts and clears only while the read side is in reset too.
  always_ff @(posedge write_clock) begin
    if (write_clear) begin
      committed <= '0;
    end else if (~write_reset & (committed != site_end)) begin
      committed <= committed + pointer_t'(1);
    end
  end

  always_ff @(posedge write_clock) begin
    if (write_clear) begin
      committed_gray <= '0;
    end else begin
      committed_gray <= to_gray(committed);
    end
  end

  // Bring the read pointer over
  hre_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clock (write_clock),
    .in    (read_gray),
    .out   (read_gray_in_write)
  );

  always_ff @(posedge write_clock) begin
    read_pointer_in_write <= from_gray(read_gray_in_write);
  end

  // Report room for a whole site
  assign words_used = write_pointer - read_pointer_in_write;

  always_ff @(posedge write_clock) begin
    if (write_reset) begin
      room <= 1'b0;
    end else begin
      room <= (words_used <= pointer_t'(RAM_WORDS - ROOM_WORDS));
    end
  end

  // Gate the write clock of the memory
  hre_clock_gate u_write_gate (
    .clock       (write_clock),
    .enable      (write_accept | write_reset),
    .test_enable (test_enable),
    .gated_clock (write_clock_gated)
  );

  // Read side

  pointer_t read_pointer;
  pointer_t committed_gray_in_read;
  pointer_t committed_in_read;
  logic     issue;
  logic     ram_valid;
  logic     second_valid;
  logic [63:0] second_data;
  logic [63:0] ram_data;
  logic     pop_now;
  logic     move;
  logic     read_clock_gated;

  // Bring the committed pointer over
  hre_sync #(
    .WIDTH (POINTER_BITS)
  ) u_committed_sync (
    .clock (read_clock),
    .in    (committed_gray),
    .out   (committed_gray_in_read)
  );

  always_ff @(posedge read_clock) begin
    committed_in_read <= from_gray(committed_gray_in_read);
  end

  // Read ahead while three places are not all full
  // The places are the memory output and the two output registers. Pop is kept out of
  // this decision so that the link's ready only reaches load enables.
  assign issue = ~read_reset & (read_pointer != committed_in_read) & ~(ram_valid & read_valid & second_valid);

  always_ff @(posedge read_clock) begin
    if (read_clear) begin
      read_pointer <= '0;
    end else if (issue) begin
      read_pointer <= read_pointer + pointer_t'(1);
    end
  end

  always_ff @(posedge read_clock) begin
    if (read_clear) begin
      read_gray <= '0;
    end else begin
      read_gray <= to_gray(read_pointer);
    end
  end

  // Gate the read clock of the memory
  hre_clock_gate u_read_gate (
    .clock       (read_clock),
    .enable      (issue | read_reset),
    .test_enable (test_enable),
    .gated_clock (read_clock_gated)
  );

  hre_sram_128x64 u_ram (
    .write_clock   (write_clock_gated),
    .write_enable  (write_accept),
    .write_address (write_pointer[RAM_ADDRESS_BITS-1:0]),
    .write_data    (write_data),
    .read_clock    (read_clock_gated),
    .read_enable   (issue),
    .read_address  (read_pointer[RAM_ADDRESS_BITS-1:0]),
    .read_data     (ram_data)
  );

  // Move words into the output registers
  assign pop_now = read_pop & read_valid;
  assign move = ram_valid & (~second_valid | pop_now);

  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      ram_valid <= 1'b0;
      read_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      ram_valid <= issue | (ram_valid & ~move);
      if (~read_valid | pop_now) begin
        read_valid <= second_valid | move;
      end
      second_valid <= read_valid & ((second_valid & ~pop_now) | (move & (second_valid | ~pop_now)));
    end
  end

  always_ff @(posedge read_clock) begin
    if (~read_valid | pop_now) begin
      read_data <= second_valid ? second_data : ram_data;
    end
    if (move) begin
      second_data <= ram_data;
    end
  end

endmodule

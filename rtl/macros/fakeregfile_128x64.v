// Register file model

// The kit's own model has other pin names. This one follows the LEF and
// Liberty views. A read and a write of one address at the same time give X.
module fakeregfile_128x64 (
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out
);

  reg [63:0] memory [0:127];
  reg        write_now;
  reg [6:0]  write_now_address;
  reg        read_now;
  reg [6:0]  read_now_address;

  // Write masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // Read the stored word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Note the accesses of this time step
  always @(posedge wclk) begin
    write_now = wen_in;
    write_now_address = waddr_in;
    #0.001 write_now = 1'b0;
  end

  always @(posedge rclk) begin
    read_now = ren_in;
    read_now_address = raddr_in;
    #0.001 read_now = 1'b0;
  end

  // Spoil a read that meets a write of its address
  always @(posedge rclk or posedge wclk) begin
    #0.0005;
    if (write_now && read_now && write_now_address == read_now_address) begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule

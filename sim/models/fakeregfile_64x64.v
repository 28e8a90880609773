// =============================================================================
// fakeregfile_64x64.v: behavioural model of the 64 x 64 register file
// =============================================================================

module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:63];

  integer bit_index;

  // Fault injection for the BIST run
  reg stuck_low;

  initial stuck_low = $test$plusargs("memory_fault");

  // Masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
        if (wmask_in[bit_index])
          memory[waddr_in][bit_index] <= wdata_in[bit_index];
      end
    end
  end

  // Synchronous read
  // Both clock pins are taken to be one net, so a write enabled at the read
  // edge is a write on the same edge. The read then returns unknown data.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= {64{1'bx}};
      else
        rdata_out <= memory[raddr_in] & ~{{63{1'b0}}, stuck_low};
    end
  end

endmodule

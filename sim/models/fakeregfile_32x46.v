// =============================================================================
// fakeregfile_32x46.v: behavioural model of the 32 x 46 register file
// =============================================================================

module fakeregfile_32x46 (
  input             rclk,
  input             ren_in,
  input      [4:0]  raddr_in,
  output reg [45:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [4:0]  waddr_in,
  input      [45:0] wdata_in,
  input      [45:0] wmask_in
);

  reg [45:0] memory [0:31];

  integer bit_index;

  // Fault injection for the BIST run
  reg stuck_low;

  initial stuck_low = $test$plusargs("memory_fault");

  // Masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      for (bit_index = 0; bit_index < 46; bit_index = bit_index + 1) begin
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
        rdata_out <= {46{1'bx}};
      else
        rdata_out <= memory[raddr_in] & ~{{45{1'b0}}, stuck_low};
    end
  end

endmodule

// =============================================================================
// ere_sram_context.sv: context word macro with BIST collar
// =============================================================================

module ere_sram_context
  import ere_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_mode,

  input  logic                 read,
  input  logic [5:0]           read_address,
  output logic [63:0]          read_data,
  input  logic                 write,
  input  logic [5:0]           write_address,
  input  logic [63:0]          write_data,

  input  bist_control_t        bist_control,
  output logic                 bist_mismatch
);

  localparam int WIDTH        = 64;
  localparam int ADDRESS_BITS = 6;

  logic                    macro_read;
  logic [ADDRESS_BITS-1:0] macro_read_address;
  logic                    macro_write;
  logic [ADDRESS_BITS-1:0] macro_write_address;
  logic [WIDTH-1:0]        macro_write_data;

  // ---------------------------------------------------------------------------
  // Collar input select
  // ---------------------------------------------------------------------------
  // Test mode holds both enables low so that scan shift and capture leave the
  // array unchanged.
  assign macro_read          = !test_mode && (bist_control.select ? bist_control.read : read);
  assign macro_read_address  = bist_control.select ? bist_control.read_address[ADDRESS_BITS-1:0] : read_address;
  assign macro_write         = !test_mode && (bist_control.select ? bist_control.write : write);
  assign macro_write_address = bist_control.select ? bist_control.write_address[ADDRESS_BITS-1:0] : write_address;
  assign macro_write_data    = bist_control.select ? {WIDTH{bist_control.write_value}} : write_data;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_write),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({WIDTH{1'b1}})
  );

  // ---------------------------------------------------------------------------
  // Read data compare
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset)
      bist_mismatch <= 1'b0;
    else
      bist_mismatch <= bist_control.compare && (read_data != {WIDTH{bist_control.expect_value}});
  end

endmodule

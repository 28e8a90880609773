// =============================================================================
// scan_shift_tb.sv: shift a pattern through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 16;
  localparam int MAX_CYCLES = 4096;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  string             pattern_file;
  int                cycles;

  always #5 clk = ~clk;

  // Shift mode, every functional input idle
  vienne_ere dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .fab_valid  (1'b0),
    .fab_sop    (1'b0),
    .fab_data   ('0),
    .fab_credit (),
    .fl_valid   ('0),
    .fl_data    ('0),
    .fl_credit  (),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_ack    (),
    .reg_rdata  (),
    .lw_valid   (),
    .lw_addr    (),
    .lw_next    (),
    .lw_first   (),
    .lw_last    (),
    .lw_data    (),
    .cq_valid   (),
    .cq_data    (),
    .cq_credit  (1'b0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // One pattern word per shift, scan_out sampled 1 ns before each edge
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR plusargs +pattern= and +cycles= are required");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SHIFT ERROR %0d cycles exceed %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #4;
      $display("SHIFT %0d %b", cycle, scan_out);
      #6;
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule

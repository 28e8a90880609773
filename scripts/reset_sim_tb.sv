// =============================================================================
// reset_sim_tb.sv: four-state reset of the engine
// =============================================================================

`timescale 1ns/1ps

module reset_sim_tb;

  // Cycle 1 is the first cycle with rst_n high, and the internal reset ends
  // with cycle 3 (Vienne-ERE interface document, section 9).
  localparam int RESET_END = 3;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         fab_valid;
  logic         fab_sop;
  logic [511:0] fab_data;
  logic         fab_credit;
  logic [3:0]   fl_valid;
  logic [183:0] fl_data;
  logic [3:0]   fl_credit;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [3:0]   lw_valid;
  logic [91:0]  lw_addr;
  logic [91:0]  lw_next;
  logic [23:0]  lw_first;
  logic [23:0]  lw_last;
  logic [511:0] lw_data;
  logic         cq_valid;
  logic [63:0]  cq_data;
  logic         cq_credit;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  always #5 clk = ~clk;

  vienne_ere dut (.*);

  // ---------------------------------------------------------------------------
  // Input levels
  // ---------------------------------------------------------------------------
  string inputs;
  int    seed;
  int    reset_cycles;
  int    warm_cycles;
  int    run_cycles;
  int    failures;
  int    credits;

  function automatic logic [511:0] random_word();
    logic [511:0] word;
    for (int i = 0; i < 16; i++)
      word[32*i +: 32] = $urandom;
    return word;
  endfunction

  // While rst_n is low every other input is unknown, or random with the test
  // pins at 0 as in functional use.
  task automatic disturb_inputs();
    if (inputs == "x") begin
      {fab_valid, fab_sop, fab_data, fl_valid, fl_data} = 'x;
      {reg_req, reg_we, reg_addr, reg_wdata, cq_credit} = 'x;
      {scan_en, test_mode, scan_in} = 'x;
    end else begin
      fab_valid = 1'($urandom);
      fab_sop   = 1'($urandom);
      fab_data  = random_word();
      fl_valid  = 4'($urandom);
      fl_data   = 184'(random_word());
      reg_req   = 1'($urandom);
      reg_we    = 1'($urandom);
      reg_addr  = 12'($urandom);
      reg_wdata = $urandom;
      cq_credit = 1'($urandom);
      scan_in   = 16'($urandom);
      {scan_en, test_mode} = '0;
    end
  endtask

  task automatic idle_inputs();
    {fab_valid, fab_sop, fab_data, fl_valid, fl_data} = '0;
    {reg_req, reg_we, reg_addr, reg_wdata, cq_credit} = '0;
    {scan_en, test_mode, scan_in} = '0;
  endtask

  // Once the internal reset has ended, every word from 0x000 to 0x08C is
  // read once, so that a register without a reset shows as an unknown
  // reg_rdata.
  localparam int READ_WORDS = 36;

  task automatic read_after_reset(input int cycle);
    int word;
    word = cycle - RESET_END - 2;
    if (word >= 0 && word < READ_WORDS) begin
      reg_req  = 1'b1;
      reg_addr = 12'(4 * word);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Output rules
  // ---------------------------------------------------------------------------
  // Cycle r is the first cycle with rst_n low. From cycle r + 2 to RESET_END
  // every valid, credit and acknowledge output is low; from RESET_END + 1 on
  // no control output is unknown. Unknowns are found by reduction, because
  // $isunknown on a concatenation misreads in this Icarus version.
  function automatic string offenders(input bit unknown_only);
    string names;
    names = "";
    if (unknown_only ? ^fab_credit === 1'bx : fab_credit !== 1'b0) names = {names, " fab_credit"};
    if (unknown_only ? ^fl_credit === 1'bx : fl_credit !== '0)      names = {names, " fl_credit"};
    if (unknown_only ? ^reg_ack === 1'bx : reg_ack !== 1'b0)       names = {names, " reg_ack"};
    if (unknown_only ? ^cq_valid === 1'bx : cq_valid !== 1'b0)     names = {names, " cq_valid"};
    if (unknown_only ? ^lw_valid === 1'bx : lw_valid !== '0)         names = {names, " lw_valid"};
    if (unknown_only && ^scan_out === 1'bx)                          names = {names, " scan_out"};
    if (unknown_only && reg_ack === 1'b1 && ^reg_rdata === 1'bx)    names = {names, " reg_rdata"};
    return names;
  endfunction

  task automatic check(input string phase, input int cycle, input int first_low);
    string names;
    string window;
    names  = "";
    window = "during";
    if (cycle > RESET_END) begin
      names  = offenders(1'b1);
      window = "after";
    end else if (cycle >= first_low) begin
      names = offenders(1'b0);
    end
    if (names != "") begin
      failures++;
      $display("RESET FAIL %s %s cycle %0d:%s", phase, window, cycle, names);
    end
    if (cycle > RESET_END)
      credits += $countones(fl_credit);
  endtask

  // One reset, then idle inputs; outputs are sampled 1 ns before each edge.
  task automatic reset_and_run(input string phase, input int low_cycles);
    int first_low;
    first_low = 1 - low_cycles + 2;
    credits   = 0;
    for (int cycle = 1 - low_cycles; cycle <= run_cycles; cycle++) begin
      rst_n = cycle >= 1;
      if (cycle >= 1) begin
        idle_inputs();
        read_after_reset(cycle);
      end else
        disturb_inputs();
      #4;
      check(phase, cycle, first_low);
      #6;
    end
    $display("RESET %s: rst_n low %0d cycles, %0d cycles checked after, %0d free-line credits", phase, low_cycles,
             run_cycles, credits);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("inputs=%s", inputs))
      inputs = "x";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 8;
    if (!$value$plusargs("warm_cycles=%d", warm_cycles))
      warm_cycles = 1;
    if (!$value$plusargs("run_cycles=%d", run_cycles))
      run_cycles = 100;
    void'($urandom(seed));
    failures = 0;

    // Cold start, then a short reset of the running engine
    reset_and_run("cold", reset_cycles);
    reset_and_run("warm", warm_cycles);

    if (failures == 0)
      $display("RESET PASS inputs=%s", inputs);
    else
      $display("RESET FAIL inputs=%s: %0d cycle(s) broke the rule", inputs, failures);
    $finish;
  end

endmodule

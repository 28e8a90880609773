// =============================================================================
// vienne_ere.sv: egress reassembly engine top level
// =============================================================================

module vienne_ere
  import ere_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fab_valid,
  input  logic         fab_sop,
  input  logic [511:0] fab_data,
  output logic         fab_credit,

  input  logic [3:0]   fl_valid,
  input  logic [183:0] fl_data,
  output logic [3:0]   fl_credit,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic [3:0]   lw_valid,
  output logic [91:0]  lw_addr,
  output logic [91:0]  lw_next,
  output logic [23:0]  lw_first,
  output logic [23:0]  lw_last,
  output logic [511:0] lw_data,

  output logic         cq_valid,
  output logic [63:0]  cq_data,
  input  logic         cq_credit,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Reset capture and distribution
  // ---------------------------------------------------------------------------
  // rst_n reaches this one register only; every other flop is reset from the
  // registered copies below, so only edge registers are port registers.
  logic reset_capture;
  logic early_reset;
  logic reset_stage;
  logic reset_parser;
  logic reset_crc;
  logic reset_context;
  logic reset_write;
  logic reset_freeline;
  logic reset_completion;
  logic reset_credit;
  logic reset_registers;
  logic reset_bist;
  logic reset_top;

  always_ff @(posedge clk) begin
    reset_capture <= rst_n;
  end

  assign early_reset = ~reset_capture;

  // Outputs stay low, and the register port stays in reset, from the first
  // edge that sees rst_n low until the units themselves have been reset, so a
  // reset of one cycle leaves no transfer half done.
  logic output_reset;
  logic register_reset;

  assign output_reset   = early_reset | reset_stage | reset_top;
  assign register_reset = reset_stage | reset_registers;

  always_ff @(posedge clk) begin
    reset_stage      <= early_reset;
    reset_parser     <= reset_stage;
    reset_crc        <= reset_stage;
    reset_context    <= reset_stage;
    reset_write      <= reset_stage;
    reset_freeline   <= reset_stage;
    reset_completion <= reset_stage;
    reset_credit     <= reset_stage;
    reset_registers  <= reset_stage;
    reset_bist       <= reset_stage;
    reset_top        <= reset_stage;
  end

  // ---------------------------------------------------------------------------
  // Input port registers
  // ---------------------------------------------------------------------------
  logic         fab_valid_s0;
  logic         fab_sop_s0;
  logic [511:0] fab_data_s0;
  logic [3:0]   fl_valid_s0;
  logic [183:0] fl_data_s0;
  logic         reg_req_s0;
  logic         reg_we_s0;
  logic [11:0]  reg_addr_s0;
  logic [31:0]  reg_wdata_s0;
  logic         cq_credit_s0;

  always_ff @(posedge clk) begin
    if (early_reset) begin
      fab_valid_s0 <= 1'b0;
      fl_valid_s0  <= '0;
    end else begin
      fab_valid_s0 <= fab_valid;
      fl_valid_s0  <= fl_valid;
    end
  end

  always_ff @(posedge clk) begin
    fab_sop_s0  <= fab_sop;
    fab_data_s0 <= fab_data;
    fl_data_s0  <= fl_data;
  end

  // A request or credit in the first cycle after rst_n rises must be kept, so
  // these two port registers have no reset; the units hold them under early_reset.
  always_ff @(posedge clk) begin
    reg_req_s0   <= reg_req;
    reg_we_s0    <= reg_we;
    reg_addr_s0  <= reg_addr;
    reg_wdata_s0 <= reg_wdata;
    cq_credit_s0 <= cq_credit;
  end

  // ---------------------------------------------------------------------------
  // Unit interconnect
  // ---------------------------------------------------------------------------
  logic                       beat_accept;
  logic                       beat_discard;
  logic                       fabric_credit_next;
  logic [4:0]                 fabric_outstanding;
  logic                       credit_busy;

  lane_t         [LANES-1:0]  lanes;
  logic                       length_error;
  logic                       framing_error;
  logic          [LANES-1:0]  crc_ok;

  logic [LANES-1:0][POINTER_BITS-1:0] fresh_pointer;
  logic          [LANES-1:0]  fresh_ready;
  logic          [LANES-1:0]  fresh_take;
  logic          [LANES-1:0]  return_valid;
  logic [LANES-1:0][POINTER_BITS-1:0] return_pointer;
  logic [LANES-1:0][6:0]      pointer_count;
  logic [LANES-1:0][5:0]      free_level;
  logic          [LANES-1:0]  free_credit_next;

  line_request_t [LANES-1:0]  line_requests;
  record_t       [LANES-1:0]  records;
  logic          [LANES-1:0]  record_valid;
  lane_events_t  [LANES-1:0]  events;
  logic                       init_start;
  logic                       init_done;
  logic                       sweep_running;
  logic                       context_busy;

  line_request_t [LANES-1:0]  line_out;
  logic          [511:0]      data_out;
  record_t       [LANES-1:0]  records_out;
  logic          [LANES-1:0]  records_valid_out;
  logic                       write_busy;

  logic                       completion_valid_next;
  logic          [63:0]       completion_data_next;
  logic          [5:0]        staging_level;
  logic          [8:0]        queue_level;
  logic          [8:0]        completion_credits;

  logic                       enable;
  logic          [3:0]        credit_limit;
  logic                       register_ack_next;
  logic          [31:0]       register_data_next;
  logic                       bist_select;
  logic                       bist_start;
  logic                       bist_finished;
  logic          [2:0]        bist_done;
  logic          [21:0]       bist_fail;
  logic                       idle;

  bist_control_t              bist_context_raw;
  bist_control_t              bist_freeline_raw;
  bist_control_t              bist_completion_raw;
  bist_control_t              bist_context;
  bist_control_t              bist_freeline;
  bist_control_t              bist_completion;
  logic          [15:0]       context_mismatch;
  logic          [3:0]        freeline_mismatch;
  logic          [1:0]        completion_mismatch;
  logic          [15:0]       context_fail;
  logic          [3:0]        freeline_fail;
  logic          [1:0]        completion_fail;

  // ---------------------------------------------------------------------------
  // Initialization sweep start
  // ---------------------------------------------------------------------------
  logic reset_top_delayed;

  always_ff @(posedge clk) begin
    reset_top_delayed <= reset_top;
  end

  assign init_start = (reset_top_delayed & ~reset_top) | bist_finished;

  assign idle = ~credit_busy
              & ~context_busy
              & ~write_busy
              & (staging_level == '0)
              & (queue_level == '0);

  // ---------------------------------------------------------------------------
  // Fabric credits
  // ---------------------------------------------------------------------------
  ere_credit u_credit (
    .clk            (clk),
    .reset          (reset_credit),
    .beat_valid_s0  (fab_valid_s0),
    .enable         (enable),
    .init_done      (init_done),
    .bist_running   (bist_select),
    .limit          (credit_limit),
    .pointer_count  (pointer_count),
    .staging_level  (staging_level),
    .queue_level    (queue_level),
    .credit         (fabric_credit_next),
    .accept         (beat_accept),
    .discard        (beat_discard),
    .outstanding    (fabric_outstanding),
    .busy           (credit_busy)
  );

  // ---------------------------------------------------------------------------
  // S1: parser and CRC terms
  // ---------------------------------------------------------------------------
  ere_parser u_parser (
    .clk            (clk),
    .reset          (reset_parser),
    .scan_en        (scan_en),
    .beat_valid     (beat_accept),
    .beat_sop       (fab_sop_s0),
    .beat_data      (fab_data_s0),
    .flush          (bist_start),
    .lanes          (lanes),
    .length_error   (length_error),
    .framing_error  (framing_error)
  );

  ere_crc u_crc (
    .clk            (clk),
    .reset          (reset_crc),
    .scan_en        (scan_en),
    .beat_valid     (beat_accept),
    .beat_data      (fab_data_s0),
    .lanes          (lanes),
    .flush          (bist_start),
    .crc_ok         (crc_ok)
  );

  // ---------------------------------------------------------------------------
  // S2 to S4: context update
  // ---------------------------------------------------------------------------
  always_comb begin
    bist_context        = bist_context_raw;
    bist_context.select = bist_select;
  end

  ere_context u_context (
    .clk            (clk),
    .reset          (reset_context),
    .lanes          (lanes),
    .crc_ok         (crc_ok),
    .fresh_pointer  (fresh_pointer),
    .fresh_ready    (fresh_ready),
    .fresh_take     (fresh_take),
    .return_valid   (return_valid),
    .return_pointer (return_pointer),
    .line_requests  (line_requests),
    .records        (records),
    .record_valid   (record_valid),
    .events         (events),
    .init_start     (init_start),
    .init_done      (init_done),
    .sweep_running  (sweep_running),
    .busy           (context_busy),
    .test_mode      (test_mode),
    .bist_control   (bist_context),
    .bist_mismatch  (context_mismatch)
  );

  // ---------------------------------------------------------------------------
  // Free-line prefetch
  // ---------------------------------------------------------------------------
  always_comb begin
    bist_freeline        = bist_freeline_raw;
    bist_freeline.select = bist_select;
  end

  ere_freeline u_freeline (
    .clk            (clk),
    .reset          (reset_freeline),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .push_valid     (fl_valid_s0),
    .push_data      (fl_data_s0),
    .credit         (free_credit_next),
    .take           (fresh_take),
    .fresh_pointer  (fresh_pointer),
    .fresh_ready    (fresh_ready),
    .return_valid   (return_valid),
    .return_pointer (return_pointer),
    .pointer_count  (pointer_count),
    .level          (free_level),
    .bist_running   (bist_select),
    .clear          (bist_finished),
    .bist_control   (bist_freeline),
    .bist_mismatch  (freeline_mismatch)
  );

  // ---------------------------------------------------------------------------
  // S4: line writes and completion records
  // ---------------------------------------------------------------------------
  ere_write u_write (
    .clk                (clk),
    .reset              (reset_write),
    .scan_en            (scan_en),
    .beat_valid         (beat_accept),
    .beat_data          (fab_data_s0),
    .line_requests      (line_requests),
    .records            (records),
    .record_valid       (record_valid),
    .line_out           (line_out),
    .data_out           (data_out),
    .records_out        (records_out),
    .records_valid_out  (records_valid_out),
    .busy               (write_busy)
  );

  // ---------------------------------------------------------------------------
  // Completion staging and queue
  // ---------------------------------------------------------------------------
  always_comb begin
    bist_completion        = bist_completion_raw;
    bist_completion.select = bist_select;
  end

  ere_completion u_completion (
    .clk            (clk),
    .reset          (reset_completion),
    .early_reset    (early_reset),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .records        (records_out),
    .record_valid   (records_valid_out),
    .cq_credit_s0   (cq_credit_s0),
    .cq_valid       (completion_valid_next),
    .cq_data        (completion_data_next),
    .staging_level  (staging_level),
    .queue_level    (queue_level),
    .credits_held   (completion_credits),
    .bist_control   (bist_completion),
    .bist_mismatch  (completion_mismatch)
  );

  // ---------------------------------------------------------------------------
  // Registers and memory test
  // ---------------------------------------------------------------------------
  assign bist_fail = {completion_fail, freeline_fail, context_fail};

  ere_registers u_registers (
    .clk                (clk),
    .reset              (register_reset),
    .early_reset        (early_reset),
    .scan_en            (scan_en),
    .req_s0             (reg_req_s0),
    .we_s0              (reg_we_s0),
    .addr_s0            (reg_addr_s0),
    .wdata_s0           (reg_wdata_s0),
    .ack                (register_ack_next),
    .rdata              (register_data_next),
    .init_done          (init_done),
    .sweep_running      (sweep_running),
    .idle               (idle),
    .free_level         (free_level),
    .queue_level        (queue_level),
    .staging_level      (staging_level),
    .fabric_outstanding (fabric_outstanding),
    .cq_credits         (completion_credits),
    .beat               (beat_accept),
    .events             (events),
    .length_error       (length_error),
    .framing_error      (framing_error),
    .discard            (beat_discard),
    .enable             (enable),
    .credit_limit       (credit_limit),
    .bist_select        (bist_select),
    .bist_start         (bist_start),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_finished      (bist_finished)
  );

  ere_bist #(
    .DEPTH        (64),
    .ADDRESS_BITS (6),
    .COUNT        (MACROS_CONTEXT)
  ) u_bist_context (
    .clk        (clk),
    .reset      (reset_bist),
    .start      (bist_start),
    .control    (bist_context_raw),
    .mismatch   (context_mismatch),
    .done       (bist_done[0]),
    .running    (),
    .fail       (context_fail)
  );

  ere_bist #(
    .DEPTH        (32),
    .ADDRESS_BITS (5),
    .COUNT        (MACROS_FREELINE)
  ) u_bist_freeline (
    .clk        (clk),
    .reset      (reset_bist),
    .start      (bist_start),
    .control    (bist_freeline_raw),
    .mismatch   (freeline_mismatch),
    .done       (bist_done[1]),
    .running    (),
    .fail       (freeline_fail)
  );

  ere_bist #(
    .DEPTH        (128),
    .ADDRESS_BITS (7),
    .COUNT        (MACROS_COMPLETION)
  ) u_bist_completion (
    .clk        (clk),
    .reset      (reset_bist),
    .start      (bist_start),
    .control    (bist_completion_raw),
    .mismatch   (completion_mismatch),
    .done       (bist_done[2]),
    .running    (),
    .fail       (completion_fail)
  );

  // ---------------------------------------------------------------------------
  // Output port registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (output_reset) begin
      fab_credit <= 1'b0;
      fl_credit  <= '0;
      reg_ack    <= 1'b0;
      cq_valid   <= 1'b0;
      lw_valid   <= '0;
    end else begin
      fab_credit <= fabric_credit_next;
      fl_credit  <= free_credit_next;
      reg_ack    <= register_ack_next;
      cq_valid   <= completion_valid_next;
      for (int lane = 0; lane < LANES; lane++) begin
        lw_valid[lane] <= line_out[lane].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    reg_rdata <= register_data_next;
    cq_data   <= completion_data_next;
    lw_data   <= data_out;
    for (int lane = 0; lane < LANES; lane++) begin
      lw_addr[POINTER_BITS*lane +: POINTER_BITS]  <= line_out[lane].line;
      lw_next[POINTER_BITS*lane +: POINTER_BITS]  <= line_out[lane].next;
      lw_first[BYTE_BITS*lane +: BYTE_BITS]       <= line_out[lane].byte_first;
      lw_last[BYTE_BITS*lane +: BYTE_BITS]        <= line_out[lane].byte_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Scan ports
  // ---------------------------------------------------------------------------
  // Chains are stitched by location after placement; until then the outputs
  // are tied low and scan_in is unread.
  assign scan_out = '0;

endmodule

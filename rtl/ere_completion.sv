// =============================================================================
// ere_completion.sv: completion staging, queue macros and cq port
// =============================================================================

module ere_completion
  import ere_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   early_reset,
  input  logic                   scan_en,
  input  logic                   test_mode,

  input  record_t [LANES-1:0]    records,
  input  logic [LANES-1:0]       record_valid,

  input  logic                   cq_credit_s0,
  output logic                   cq_valid,
  output logic [RECORD_BITS-1:0] cq_data,

  output logic [5:0]             staging_level,
  output logic [8:0]             queue_level,
  output logic [8:0]             credits_held,

  input  bist_control_t          bist_control,
  output logic [1:0]             bist_mismatch
);

  localparam int POSITION_BITS      = $clog2(STAGING_DEPTH);
  localparam int ROWS               = STAGING_DEPTH / LANES;
  localparam int ROW_BITS           = $clog2(ROWS);
  localparam int HALF_BITS          = POSITION_BITS - 1;
  localparam int QUEUE_ADDRESS_BITS = $clog2(QUEUE_DEPTH / 2);

  logic [RECORD_BITS-1:0]   staging [STAGING_DEPTH];
  logic [POSITION_BITS-1:0] write_position;
  logic [1:0]               write_bank;
  logic [ROW_BITS-1:0]      write_row;
  logic [5:0]               staging_count;
  logic [2:0]               record_count;
  logic [1:0]               lane_offset [LANES];
  logic [LANES-1:0]         bank_select [LANES];
  logic [LANES-1:0]         bank_write;
  logic [RECORD_BITS-1:0]   bank_data [LANES];
  logic [ROW_BITS-1:0]      bank_row [LANES];

  logic                     drain_parity;
  logic [HALF_BITS-1:0]     even_index;
  logic [HALF_BITS-1:0]     odd_index;
  logic                     drain_first;
  logic                     drain_second;
  logic [1:0]               drained;
  logic [1:0]               queue_write;
  logic [RECORD_BITS-1:0]   queue_write_data [2];
  logic [8:0]               queue_count;

  logic                     read_bank;
  logic                     send;
  logic                     sent;
  logic                     sent_bank;
  logic [RECORD_BITS-1:0]   queue_read_data [2];

  // ---------------------------------------------------------------------------
  // Staging write
  // ---------------------------------------------------------------------------
  // Records are placed at consecutive positions in lane order. Position p is
  // held in bank p mod 4 at row p div 4, so the up to four records of a beat
  // always land in four different banks.
  assign write_bank = write_position[1:0];
  assign write_row  = write_position[POSITION_BITS-1:2];

  always_comb begin
    record_count = '0;
    for (int j = 0; j < LANES; j++) begin
      lane_offset[j] = 2'(record_count);
      record_count   = record_count + 3'(record_valid[j]);
    end
  end

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      for (int j = 0; j < LANES; j++) begin
        bank_select[b][j] = record_valid[j] && (write_bank + lane_offset[j] == 2'(b));
      end
      bank_write[b] = |bank_select[b];
      bank_row[b]   = write_row + ROW_BITS'(write_bank > 2'(b));
    end
  end

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      bank_data[b] = '0;
      for (int j = 0; j < LANES; j++) begin
        bank_data[b] = bank_data[b] | ({RECORD_BITS{bank_select[b][j]}} & records[j]);
      end
    end
  end

  for (genvar p = 0; p < STAGING_DEPTH; p++) begin : g_entry
    logic                   entry_clk;
    logic [RECORD_BITS-1:0] entry;

    ere_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (reset || (bank_write[p % LANES] && bank_row[p % LANES] == ROW_BITS'(p / LANES))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= bank_data[p % LANES];
    end

    assign staging[p] = entry;
  end

  // ---------------------------------------------------------------------------
  // Staging drain
  // ---------------------------------------------------------------------------
  // The two oldest records leave in order, one to each queue bank. Record n
  // goes to bank n mod 2, so the even bank reads the even positions and the
  // odd bank the odd ones. Queue space is not checked here because the fabric
  // credit rule reserves it for every record that can reach staging.
  assign drain_first  = staging_count != 6'd0;
  assign drain_second = staging_count >= 6'd2;
  assign drained      = 2'(drain_first) + 2'(drain_second);
  assign queue_write  = drain_parity ? {drain_first, drain_second} : {drain_second, drain_first};

  assign queue_write_data[0] = staging[{even_index, 1'b0}];
  assign queue_write_data[1] = staging[{odd_index, 1'b1}];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_position <= '0;
      staging_count  <= '0;
      drain_parity   <= 1'b0;
      even_index     <= '0;
      odd_index      <= '0;
    end else begin
      write_position <= write_position + POSITION_BITS'(record_count);
      staging_count  <= staging_count + 6'(record_count) - 6'(drained);
      drain_parity   <= drain_parity ^ (drained == 2'd1);
      even_index     <= even_index + HALF_BITS'(queue_write[0]);
      odd_index      <= odd_index + HALF_BITS'(queue_write[1]);
    end
  end

  assign staging_level = staging_count;

  // ---------------------------------------------------------------------------
  // Queue macros
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [QUEUE_ADDRESS_BITS-1:0] write_address;
    logic [QUEUE_ADDRESS_BITS-1:0] read_address;
    logic                          read;

    assign read = send && read_bank == 1'(b);

    always_ff @(posedge clk) begin
      if (reset) begin
        write_address <= '0;
        read_address  <= '0;
      end else begin
        write_address <= write_address + QUEUE_ADDRESS_BITS'(queue_write[b]);
        read_address  <= read_address + QUEUE_ADDRESS_BITS'(read);
      end
    end

    ere_sram_completion u_queue (
      .clk           (clk),
      .reset         (reset),
      .test_mode     (test_mode),
      .read          (read),
      .read_address  (read_address),
      .read_data     (queue_read_data[b]),
      .write         (queue_write[b]),
      .write_address (write_address),
      .write_data    (queue_write_data[b]),
      .bist_control  (bist_control),
      .bist_mismatch (bist_mismatch[b])
    );
  end

  always_ff @(posedge clk) begin
    if (reset)
      queue_count <= '0;
    else
      queue_count <= queue_count + 9'(drained) - 9'(send);
  end

  assign queue_level = queue_count;

  // ---------------------------------------------------------------------------
  // Consumer credits
  // ---------------------------------------------------------------------------
  // The count is cleared by the early reset alone, so that a credit in the
  // first cycle after rst_n rises is held through the internal reset.
  always_ff @(posedge clk) begin
    if (early_reset)
      credits_held <= '0;
    else
      credits_held <= credits_held + 9'(cq_credit_s0) - 9'(send);
  end

  // ---------------------------------------------------------------------------
  // Completion port
  // ---------------------------------------------------------------------------
  // A queue entry is read only once the queue count shows it, which is at
  // least one edge after its write.
  assign send = !reset && credits_held != 9'd0 && queue_count != 9'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_bank <= 1'b0;
      sent      <= 1'b0;
      sent_bank <= 1'b0;
    end else begin
      read_bank <= read_bank ^ send;
      sent      <= send;
      sent_bank <= read_bank;
    end
  end

  assign cq_valid = sent;
  assign cq_data  = queue_read_data[sent_bank];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset) begin
      staging_overflow : assert (7'(staging_count) + 7'(record_count) <= 7'(STAGING_DEPTH) + 7'(drained));
      queue_overflow   : assert (10'(queue_count) + 10'(drained) <= 10'(QUEUE_DEPTH) + 10'(send));
      credit_overflow  : assert (!(cq_credit_s0 && !send && credits_held == '1));
    end
  end

endmodule

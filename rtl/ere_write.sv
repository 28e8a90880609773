// =============================================================================
// ere_write.sv: beat data pipeline, line requests and records
// =============================================================================

module ere_write
  import ere_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          beat_valid,
  input  logic          [BEAT_BITS-1:0] beat_data,

  input  line_request_t [LANES-1:0]     line_requests,
  input  record_t       [LANES-1:0]     records,
  input  logic          [LANES-1:0]     record_valid,

  output line_request_t [LANES-1:0]     line_out,
  output logic          [BEAT_BITS-1:0] data_out,
  output record_t       [LANES-1:0]     records_out,
  output logic          [LANES-1:0]     records_valid_out,
  output logic                          busy
);

  localparam int STAGES = 4;

  // ---------------------------------------------------------------------------
  // Stage valids
  // ---------------------------------------------------------------------------
  logic [STAGES:0] stage_valid;

  assign stage_valid[0] = beat_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid[STAGES:1] <= '0;
    end
    else begin
      stage_valid[STAGES:1] <= stage_valid[STAGES-1:0];
    end
  end

  assign busy = |stage_valid[STAGES:1];

  // ---------------------------------------------------------------------------
  // Beat data, S1 to S4
  // ---------------------------------------------------------------------------
  logic [STAGES:0][BEAT_BITS-1:0] stage_data;
  logic [STAGES:1]                stage_clk;

  assign stage_data[0] = beat_data;

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    ere_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[s-1] | reset),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );

    always_ff @(posedge stage_clk[s]) begin
      stage_data[s] <= stage_data[s-1];
    end
  end

  assign data_out = stage_data[STAGES];

  // ---------------------------------------------------------------------------
  // Line requests and records, S4
  // ---------------------------------------------------------------------------
  // Payloads share the S4 data gate, because a request or record only comes
  // with a beat in S3. The valid bits are clocked every cycle so they clear.
  line_request_t [LANES-1:0] line_payload;
  record_t       [LANES-1:0] record_payload;
  logic          [LANES-1:0] line_valid;

  always_ff @(posedge stage_clk[STAGES]) begin
    line_payload   <= line_requests;
    record_payload <= records;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid        <= '0;
      records_valid_out <= '0;
    end
    else begin
      for (int l = 0; l < LANES; l++) begin
        line_valid[l] <= line_requests[l].valid;
      end
      records_valid_out <= record_valid;
    end
  end

  always_comb begin
    line_out = line_payload;
    for (int l = 0; l < LANES; l++) begin
      line_out[l].valid = line_valid[l];
    end
  end

  // The reserved record bits are constant, so they are not registered.
  always_comb begin
    records_out = record_payload;
    for (int l = 0; l < LANES; l++) begin
      records_out[l].reserved = '0;
    end
  end

endmodule

// =============================================================================
// ere_parser.sv: fragment boundaries and lane descriptors
// =============================================================================

module ere_parser
  import ere_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 beat_valid,
  input  logic                 beat_sop,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic                 flush,
  output lane_t [LANES-1:0]    lanes,
  output logic                 length_error,
  output logic                 framing_error
);

  localparam int CELL_CHUNKS = 16;
  localparam int CHUNK_BYTES = CHUNK_BITS / 8;
  localparam int BEAT_BYTES  = BEAT_BITS / 8;

  // ---------------------------------------------------------------------------
  // Cell state
  // ---------------------------------------------------------------------------
  logic [1:0]               beat_index;
  logic [3:0]               remaining;
  logic                     discard;
  logic [CONTEXT_BITS-1:0]  carried_context;
  logic                     carried_first;
  logic                     carried_last;
  logic [SEQUENCE_BITS-1:0] carried_sequence;
  logic [7:0]               carried_payload;

  // ---------------------------------------------------------------------------
  // Header decode per chunk
  // ---------------------------------------------------------------------------
  logic  [LANES-1:0][31:0] header;
  logic  [LANES-1:0][7:0]  length;
  logic  [LANES-1:0][4:0]  chunk_count;
  logic  [LANES-1:0]       idle;
  logic  [LANES-1:0]       good;
  logic  [LANES-1:0]       ends_here;
  logic  [LANES-1:0][3:0]  overhang;
  logic  [LANES-1:0][7:0]  payload_left;
  lane_t [LANES-1:0]       piece;

  for (genvar k = 0; k < LANES; k++) begin : g_chunk
    logic [3:0] fits;
    logic       payload_ends;

    assign header[k]      = beat_data[CHUNK_BITS*k +: 32];
    assign length[k]      = header[k][HEADER_LENGTH_LSB +: 8];
    assign idle[k]        = header[k][HEADER_IDLE];
    assign chunk_count[k] = 5'((9'(length[k]) + 9'd23) >> 4);

    // Room to the cell end, one constant compare per beat position
    for (genvar b = 0; b < 4; b++) begin : g_position
      assign fits[b] = length[k] <= 8'(CHUNK_BYTES * (CELL_CHUNKS - LANES * b - k) - 8);
    end

    assign good[k]         = !idle[k] && length[k] != 8'd0 && fits[beat_index];
    assign ends_here[k]    = length[k] <= 8'(CHUNK_BYTES * (LANES - k) - 8);
    assign overhang[k]     = 4'(chunk_count[k] + 5'(k) - 5'(LANES));
    assign payload_ends    = length[k] <= 8'(BEAT_BYTES - 4 - CHUNK_BYTES * k);
    assign payload_left[k] = payload_ends ? 8'd0 : length[k] - 8'(BEAT_BYTES - 4 - CHUNK_BYTES * k);

    always_comb begin
      piece[k]             = '0;
      piece[k].start       = 1'b1;
      piece[k].stop        = ends_here[k];
      piece[k].context_id  = header[k][HEADER_CONTEXT_LSB +: CONTEXT_BITS];
      piece[k].first       = header[k][HEADER_FIRST];
      piece[k].last        = header[k][HEADER_LAST];
      piece[k].sequence_id = {header[k][HEADER_SEQUENCE_MSB], header[k][HEADER_SEQUENCE_LSB +: 4]};
      piece[k].has_payload = 1'b1;
      piece[k].byte_first  = 6'(CHUNK_BYTES * k + 4);
      piece[k].byte_last   = payload_ends ? length[k][5:0] + 6'(CHUNK_BYTES * k + 3) : 6'd63;
      piece[k].byte_count  = payload_ends ? length[k][6:0] : 7'(BEAT_BYTES - 4 - CHUNK_BYTES * k);
      piece[k].chunk_last  = ends_here[k] ? 2'(chunk_count[k] + 5'(k) - 5'd1) : 2'd3;
    end
  end

  // ---------------------------------------------------------------------------
  // Boundary chain for every possible first header
  // ---------------------------------------------------------------------------
  // The chain is resolved from the beat alone for each start chunk, so the
  // carried state only selects one of four results and the loop stays short.
  logic [LANES-1:0][LANES-1:0] header_at;
  logic [LANES-1:0][LANES-1:0] carry_at;
  logic [LANES-1:0]            ends_cell;
  logic [LANES-1:0]            faults;
  logic [LANES-1:0][3:0]       overhang_from;

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      for (int k = 0; k < LANES; k++) begin
        header_at[s][k] = k == s;
        for (int j = s; j < k; j++) begin
          header_at[s][k] = header_at[s][k] | (header_at[s][j] & good[j] & (chunk_count[j] == 5'(k - j)));
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      carry_at[s]      = header_at[s] & good & ~ends_here;
      ends_cell[s]     = |(header_at[s] & ~good);
      faults[s]        = |(header_at[s] & ~good & ~idle);
      overhang_from[s] = '0;
      for (int k = 0; k < LANES; k++) begin
        overhang_from[s] = overhang_from[s] | (overhang[k] & {4{carry_at[s][k]}});
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Select by carried state
  // ---------------------------------------------------------------------------
  logic             continuing;
  logic             through;
  logic [LANES-1:0] start_select;
  logic [LANES-1:0] header_select;
  logic [LANES-1:0] carry_select;
  logic             carry_new;
  lane_t            carry_piece;
  logic             fault;
  logic             next_discard;
  logic [3:0]       next_remaining;
  logic [7:0]       next_payload;

  assign continuing = remaining != 4'd0;
  assign through    = remaining >= 4'(LANES);

  for (genvar s = 0; s < LANES; s++) begin : g_start
    assign start_select[s] = !discard && remaining == 4'(s);
  end

  always_comb begin
    header_select  = '0;
    carry_select   = '0;
    fault          = 1'b0;
    next_discard   = discard;
    next_remaining = through ? remaining - 4'(LANES) : 4'd0;
    for (int s = 0; s < LANES; s++) begin
      header_select  = header_select | (header_at[s] & {LANES{start_select[s]}});
      carry_select   = carry_select | (carry_at[s] & {LANES{start_select[s]}});
      fault          = fault | (faults[s] & start_select[s]);
      next_discard   = next_discard | (ends_cell[s] & start_select[s]);
      next_remaining = next_remaining | (overhang_from[s] & {4{start_select[s]}});
    end
  end

  assign carry_new = |carry_select;

  always_comb begin
    carry_piece = '0;
    for (int k = 0; k < LANES; k++) begin
      if (carry_select[k]) begin
        carry_piece = carry_piece | piece[k];
      end
    end
  end

  always_comb begin
    next_payload = '0;
    if (through) begin
      next_payload = carried_payload > 8'(BEAT_BYTES) ? carried_payload - 8'(BEAT_BYTES) : 8'd0;
    end
    for (int k = 0; k < LANES; k++) begin
      next_payload = next_payload | (payload_left[k] & {8{carry_select[k]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Lane descriptors
  // ---------------------------------------------------------------------------
  lane_t             continuation;
  lane_t [LANES-1:0] lanes_next;
  logic              payload_through;

  assign payload_through = carried_payload >= 8'(BEAT_BYTES);

  always_comb begin
    continuation             = '0;
    continuation.valid       = beat_valid;
    continuation.stop        = !through || remaining == 4'(LANES);
    continuation.context_id  = carried_context;
    continuation.first       = carried_first;
    continuation.last        = carried_last;
    continuation.sequence_id = carried_sequence;
    continuation.has_payload = carried_payload != 8'd0;
    continuation.byte_last   = payload_through ? 6'd63 : carried_payload[5:0] - 6'd1;
    continuation.byte_count  = payload_through ? 7'(BEAT_BYTES) : {1'b0, carried_payload[5:0]};
    continuation.chunk_last  = through ? 2'd3 : remaining[1:0] - 2'd1;
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lanes_next[k]       = piece[k];
      lanes_next[k].valid = beat_valid & header_select[k] & good[k];
    end
    if (continuing) begin
      lanes_next[0] = continuation;
    end
  end

  // ---------------------------------------------------------------------------
  // Cell state registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      beat_index <= 2'd0;
      remaining  <= 4'd0;
      discard    <= 1'b0;
    end else if (beat_valid) begin
      beat_index <= beat_index + 2'd1;
      remaining  <= next_remaining;
      discard    <= next_discard && beat_index != 2'd3;
    end
  end

  // ---------------------------------------------------------------------------
  // Error pulses
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      length_error  <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      length_error  <= beat_valid && fault;
      framing_error <= beat_valid && (beat_sop != (beat_index == 2'd0));
    end
  end

  // ---------------------------------------------------------------------------
  // S1 lane registers and carried fragment
  // ---------------------------------------------------------------------------
  // The gate also opens for one cycle after a beat so that the lane valid
  // bits fall while the fabric pauses.
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = reset || beat_valid || lanes[0].valid || lanes[1].valid || lanes[2].valid || lanes[3].valid;

  ere_clock_gate u_gate_lanes (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    lanes <= lanes_next;
    if (reset) begin
      for (int k = 0; k < LANES; k++) begin
        lanes[k].valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (beat_valid) begin
      carried_payload <= next_payload;
    end
    if (beat_valid && carry_new) begin
      carried_context  <= carry_piece.context_id;
      carried_first    <= carry_piece.first;
      carried_last     <= carry_piece.last;
      carried_sequence <= carry_piece.sequence_id;
    end
  end

endmodule

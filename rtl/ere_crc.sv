// =============================================================================
// ere_crc.sv: fragment CRC-32 check with carried residue
// =============================================================================

module ere_crc
  import ere_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 beat_valid,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  lane_t [LANES-1:0]    lanes,
  input  logic                 flush,
  output logic [LANES-1:0]     crc_ok
);

  typedef logic [31:0]                            crc_t;
  typedef crc_t [31:0]                            state_matrix_t;
  typedef logic [LANES-1:0][31:0][CHUNK_BITS-1:0] term_matrix_t;
  typedef crc_t [LANES:0]                         seed_set_t;
  typedef crc_t [LANES-1:0]                       target_set_t;

  // ---------------------------------------------------------------------------
  // Matrices, evaluated at elaboration
  // ---------------------------------------------------------------------------
  // Row i of a matrix is the mask of input bits whose parity gives bit i of the
  // CRC register. Bit j of a chunk is the j-th bit on the wire (byte 0 first,
  // least significant bit first), as the reflected CRC expects.
  function automatic crc_t shift_bit(crc_t state, logic data);
    logic feedback;
    feedback = state[0] ^ data;
    return (state >> 1) ^ (feedback ? CRC_POLY_REFLECTED : 32'h0);
  endfunction

  function automatic crc_t shift_zeros(crc_t state, int chunks);
    crc_t result;
    result = state;
    for (int b = 0; b < CHUNK_BITS * chunks; b++) begin
      result = shift_bit(result, 1'b0);
    end
    return result;
  endfunction

  // Chunk k of the beat, from a zero register, carried on to the beat end.
  // Bit j enters one shift earlier than bit j+1, so its column is that of
  // bit j+1 shifted once more.
  function automatic term_matrix_t term_matrix();
    term_matrix_t matrix;
    crc_t         column;
    for (int k = 0; k < LANES; k++) begin
      column = shift_zeros(shift_bit(32'h0, 1'b1), LANES - 1 - k);
      for (int j = CHUNK_BITS - 1; j >= 0; j--) begin
        for (int i = 0; i < 32; i++) begin
          matrix[k][i][j] = column[i];
        end
        column = shift_bit(column, 1'b0);
      end
    end
    return matrix;
  endfunction

  function automatic state_matrix_t beat_matrix();
    state_matrix_t matrix;
    crc_t          column;
    for (int j = 0; j < 32; j++) begin
      column = shift_zeros(crc_t'(1) << j, LANES);
      for (int i = 0; i < 32; i++) begin
        matrix[i][j] = column[i];
      end
    end
    return matrix;
  endfunction

  function automatic seed_set_t seed_set();
    seed_set_t set;
    for (int d = 0; d <= LANES; d++) begin
      set[d] = shift_zeros(CRC_INIT, d);
    end
    return set;
  endfunction

  // Residue of a fragment that ends at chunk b, carried on to the beat end
  function automatic target_set_t target_set();
    target_set_t set;
    for (int b = 0; b < LANES; b++) begin
      set[b] = shift_zeros(CRC_RESIDUE, LANES - 1 - b);
    end
    return set;
  endfunction

  localparam term_matrix_t  TERM_MATRIX = term_matrix();
  localparam state_matrix_t BEAT_MATRIX = beat_matrix();
  localparam seed_set_t     SEED        = seed_set();
  localparam target_set_t   TARGET      = target_set();

  // ---------------------------------------------------------------------------
  // S1 chunk terms
  // ---------------------------------------------------------------------------
  // All registers are compared as they would stand at the beat end, which is
  // an invertible map, so S2 needs sums and compares but no matrix product.
  crc_t [LANES-1:0] chunk_term;
  logic             gated_clk;

  ere_clock_gate u_gate_terms (
    .clk         (clk),
    .enable      (reset || beat_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < 32; i++) begin
        chunk_term[k][i] <= ^(beat_data[CHUNK_BITS*k +: CHUNK_BITS] & TERM_MATRIX[k][i]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // S2 sums over chunk spans
  // ---------------------------------------------------------------------------
  crc_t [LANES-1:0][LANES-1:0] span_sum;

  always_comb begin
    for (int a = 0; a < LANES; a++) begin
      for (int b = 0; b < LANES; b++) begin
        span_sum[a][b] = 32'h0;
        for (int i = a; i <= b; i++) begin
          span_sum[a][b] = span_sum[a][b] ^ chunk_term[i];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // S2 compare per lane and chunk end
  // ---------------------------------------------------------------------------
  // carried_state is the register of the fragment that runs on, advanced over
  // one more beat of zeros, so a continuation compares without a product.
  crc_t                        carried_state;
  logic [LANES-1:0][LANES-1:0] match;
  logic [LANES-1:0]            match_carried;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int b = 0; b < LANES; b++) begin
        match[k][b] = 1'b0;
        if (b >= k) begin
          match[k][b] = (span_sum[k][b] ^ SEED[LANES-k]) == TARGET[b];
        end
      end
    end
    for (int b = 0; b < LANES; b++) begin
      match_carried[b] = (span_sum[0][b] ^ carried_state) == TARGET[b];
      if (!lanes[0].start) begin
        match[0][b] = match_carried[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      crc_ok[k] <= match[k][lanes[k].chunk_last];
    end
  end

  // ---------------------------------------------------------------------------
  // Carried state
  // ---------------------------------------------------------------------------
  // Only the piece that runs past the beat end hands its register on, and
  // the piece after it in the next beat is always lane 0.
  logic [LANES-1:0] carrying;
  crc_t             beat_end;
  crc_t             carried_next;

  always_comb begin
    beat_end = 32'h0;
    for (int k = 0; k < LANES; k++) begin
      carrying[k] = lanes[k].valid && !lanes[k].stop;
      beat_end    = beat_end | ((span_sum[k][LANES-1] ^ SEED[LANES-k]) & {32{carrying[k] && lanes[k].start}});
    end
    beat_end = beat_end | ((span_sum[0][LANES-1] ^ carried_state) & {32{carrying[0] && !lanes[0].start}});
    for (int i = 0; i < 32; i++) begin
      carried_next[i] = ^(BEAT_MATRIX[i] & beat_end);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      carried_state <= SEED[LANES];
    end else if (|carrying) begin
      carried_state <= carried_next;
    end
  end

endmodule

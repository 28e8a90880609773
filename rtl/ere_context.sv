// =============================================================================
// ere_context.sv: context banks, live-value table and state update
// =============================================================================

module ere_context
  import ere_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,

  input  lane_t         [LANES-1:0]             lanes,
  input  logic          [LANES-1:0]             crc_ok,

  input  logic          [LANES-1:0][POINTER_BITS-1:0] fresh_pointer,
  input  logic          [LANES-1:0]             fresh_ready,
  output logic          [LANES-1:0]             fresh_take,
  output logic          [LANES-1:0]             return_valid,
  output logic          [LANES-1:0][POINTER_BITS-1:0] return_pointer,

  output line_request_t [LANES-1:0]             line_requests,
  output record_t       [LANES-1:0]             records,
  output logic          [LANES-1:0]             record_valid,
  output lane_events_t  [LANES-1:0]             events,

  input  logic                                  init_start,
  output logic                                  init_done,
  output logic                                  sweep_running,
  output logic                                  busy,

  input  logic                                  test_mode,
  input  bist_control_t                         bist_control,
  output logic          [MACROS_CONTEXT-1:0]    bist_mismatch
);

  localparam int SOURCES   = 3 * LANES;
  localparam int SUM_BITS  = 7;
  localparam int STEP_BITS = CONTEXT_BITS - $clog2(LANES);

  // Context state as it moves through the update: word and table bits together
  typedef struct packed {
    logic [POINTER_BITS-1:0]  head;
    logic [POINTER_BITS-1:0]  next;
    logic [COUNT_BITS-1:0]    count;
    logic [SEQUENCE_BITS-1:0] expected;
    logic                     open;
    logic                     crc_error;
    logic                     length_error;
    logic                     sequence_error;
  } state_t;

  // Flags and sequence of the S3 state; head, next pointer and count are
  // resolved after S3 from lane selects
  typedef struct packed {
    logic [SEQUENCE_BITS-1:0] expected;
    logic                     open;
    logic                     crc_error;
    logic                     length_error;
    logic                     sequence_error;
  } held_t;

  // Lane descriptor fields used after S1
  typedef struct packed {
    logic                     valid;
    logic                     start;
    logic                     stop;
    logic [CONTEXT_BITS-1:0]  context_id;
    logic                     first;
    logic                     last;
    logic [SEQUENCE_BITS-1:0] sequence_id;
    logic                     has_payload;
    logic [BYTE_BITS-1:0]     byte_first;
    logic [BYTE_BITS-1:0]     byte_last;
  } piece_t;

  // ---------------------------------------------------------------------------
  // Initialization sweep
  // ---------------------------------------------------------------------------
  logic [STEP_BITS-1:0] sweep_index;
  logic                 sweep_step;

  assign sweep_step = sweep_running & (&fresh_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_running <= 1'b0;
      init_done     <= 1'b0;
      sweep_index   <= '0;
    end
    else if (init_start) begin
      sweep_running <= 1'b1;
      init_done     <= 1'b0;
      sweep_index   <= '0;
    end
    else if (sweep_step) begin
      sweep_index <= sweep_index + 1'b1;
      if (&sweep_index) begin
        sweep_running <= 1'b0;
        init_done     <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fresh pointers
  // ---------------------------------------------------------------------------
  for (genvar l = 0; l < LANES; l++) begin : g_take
    assign fresh_take[l] = (lanes[l].valid & lanes[l].has_payload) | sweep_step;
  end

  // ---------------------------------------------------------------------------
  // S2 and S3 stage registers
  // ---------------------------------------------------------------------------
  piece_t        [LANES-1:0]                   s2_lane;
  logic          [LANES-1:0][POINTER_BITS-1:0] s2_fresh;
  table_entry_t  [LANES-1:0]                   s2_entry;
  logic          [LANES-1:0][SOURCES-1:0]      s2_select;
  logic          [LANES-1:0][LANES-1:0]        s2_earlier;
  logic          [LANES-1:0]                   s2_restart;
  logic          [LANES-1:0][SUM_BITS-1:0]     s2_sum;
  logic          [LANES-1:0]                   s2_writer;

  logic          [LANES-1:0]                   s3_write;
  logic          [LANES-1:0][CONTEXT_BITS-1:0] s3_context;
  held_t         [LANES-1:0]                   s3_held;
  logic          [LANES-1:0]                   s3_written;
  logic          [LANES-1:0][POINTER_BITS-1:0] s3_fresh;
  logic          [LANES-1:0][LANES-1:0]        s3_prior;
  logic          [LANES-1:0][POINTER_BITS-1:0] s3_next_base;
  logic          [LANES-1:0][COUNT_BITS-1:0]   s3_count_base;
  logic          [LANES-1:0][COUNT_BITS-1:0]   s3_total;
  logic          [LANES-1:0][POINTER_BITS-1:0] s3_head_base;
  logic          [LANES-1:0][LANES-1:0]        s3_head_select;
  logic          [LANES-1:0][LANES-1:0]        s3_record_select;
  logic          [LANES-1:0]                   s3_took;
  state_t        [LANES-1:0]                   s3_state;

  state_t        [LANES-1:0]                   s4_state;

  // ---------------------------------------------------------------------------
  // Live-value table
  // ---------------------------------------------------------------------------
  table_entry_t [CONTEXTS-1:0] live_table;

  always_ff @(posedge clk) begin
    if (reset) begin
      live_table <= '0;
    end
    else begin
      for (int w = 0; w < LANES; w++) begin
        if (s3_write[w]) begin
          live_table[s3_context[w]].live_lane      <= 2'(w);
          live_table[s3_context[w]].open           <= s3_state[w].open;
          live_table[s3_context[w]].crc_error      <= s3_state[w].crc_error;
          live_table[s3_context[w]].length_error   <= s3_state[w].length_error;
          live_table[s3_context[w]].sequence_error <= s3_state[w].sequence_error;
          live_table[s3_context[w]].sequence_high  <= s3_state[w].expected[SEQUENCE_BITS-1];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Context banks
  // ---------------------------------------------------------------------------
  // Lane w writes row w, lane r reads column r, so every column holds one copy
  // per writing lane and the table names the live one.
  context_word_t [LANES-1:0][LANES-1:0] read_word;
  context_word_t [LANES-1:0]            write_word;

  for (genvar w = 0; w < LANES; w++) begin : g_write
    assign write_word[w].head         = s3_state[w].head;
    assign write_word[w].next         = s3_state[w].next;
    assign write_word[w].count        = s3_state[w].count;
    assign write_word[w].sequence_low = s3_state[w].expected[3:0];

    for (genvar r = 0; r < LANES; r++) begin : g_read
      ere_sram_context u_bank (
        .clk           (clk),
        .reset         (reset),
        .test_mode     (test_mode),
        .read          (lanes[r].valid),
        .read_address  (lanes[r].context_id),
        .read_data     (read_word[w][r]),
        .write         (s3_write[w]),
        .write_address (s3_context[w]),
        .write_data    (write_word[w]),
        .bist_control  (bist_control),
        .bist_mismatch (bist_mismatch[LANES*w+r])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // L2: same-beat matches and segment sums
  // ---------------------------------------------------------------------------
  // A segment runs from the latest first-fragment start of the lane's context
  // up to the lane. Its byte sum lets L3 form every lane's count with one add
  // from the beat's entry state instead of a chain of adds.
  logic [LANES-1:0][LANES-1:0]    same;
  logic [LANES-1:0][LANES-1:0]    earlier;
  logic [LANES-1:0][LANES-1:0]    segment;
  logic [LANES-1:0]               opening_s1;
  logic [LANES-1:0]               restart;
  logic [LANES-1:0][SUM_BITS-1:0] sum;
  logic [LANES-1:0]               writer;

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      opening_s1[r] = lanes[r].start & lanes[r].first;
      for (int j = 0; j < LANES; j++) begin
        same[r][j] = lanes[r].valid & lanes[j].valid & (lanes[r].context_id == lanes[j].context_id);
      end
    end

    for (int r = 0; r < LANES; r++) begin
      earlier[r]  = '0;
      segment[r]  = '0;
      restart[r]  = 1'b0;
      writer[r]   = lanes[r].valid;
      for (int j = 0; j < LANES; j++) begin
        if (j > r && same[r][j]) begin
          writer[r] = 1'b0;
        end
      end
      for (int j = 0; j < r; j++) begin
        earlier[r][j] = same[r][j];
      end
      for (int j = r; j >= 0; j--) begin
        if (same[r][j] && !restart[r]) begin
          segment[r][j] = 1'b1;
          restart[r]    = opening_s1[j];
        end
      end
      sum[r] = '0;
      for (int j = 0; j <= r; j++) begin
        if (segment[r][j]) begin
          sum[r] = sum[r] + lanes[j].byte_count;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // L2: state source per lane
  // ---------------------------------------------------------------------------
  // Sources: [LANES-1:0] macro copies, then S3 lanes (the beat now in S2), then
  // S4 lanes (the beat now in S3). The latest matching lane of the nearest beat
  // wins, because only that lane holds the final state of the context.
  logic         [LANES-1:0][SOURCES-1:0] select;
  table_entry_t [LANES-1:0]              entry;

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      logic [LANES-1:0] near;
      logic [LANES-1:0] far;
      entry[r] = live_table[lanes[r].context_id];
      for (int j = 0; j < LANES; j++) begin
        near[j] = s2_writer[j] & (s2_lane[j].context_id == lanes[r].context_id);
        far[j]  = s3_write[j] & (s3_context[j] == lanes[r].context_id);
      end
      select[r] = '0;
      if (|near) begin
        select[r][2*LANES-1:LANES] = near;
      end
      else if (|far) begin
        select[r][3*LANES-1:2*LANES] = far;
      end
      else begin
        for (int m = 0; m < LANES; m++) begin
          select[r][m] = (entry[r].live_lane == 2'(m));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // S2 registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int r = 0; r < LANES; r++) begin
      if (reset) begin
        s2_lane[r].valid <= 1'b0;
        s2_writer[r]     <= 1'b0;
      end
      else begin
        s2_lane[r].valid <= lanes[r].valid;
        s2_writer[r]     <= writer[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < LANES; r++) begin
      s2_lane[r].start       <= lanes[r].start;
      s2_lane[r].stop        <= lanes[r].stop;
      s2_lane[r].context_id  <= lanes[r].context_id;
      s2_lane[r].first       <= lanes[r].first;
      s2_lane[r].last        <= lanes[r].last;
      s2_lane[r].sequence_id <= lanes[r].sequence_id;
      s2_lane[r].has_payload <= lanes[r].has_payload;
      s2_lane[r].byte_first  <= lanes[r].byte_first;
      s2_lane[r].byte_last   <= lanes[r].byte_last;
    end
    s2_fresh    <= fresh_pointer;
    s2_entry    <= entry;
    s2_select   <= select;
    s2_earlier     <= earlier;
    s2_restart  <= restart;
    s2_sum      <= sum;
  end

  // ---------------------------------------------------------------------------
  // L3: entry state of each lane's context
  // ---------------------------------------------------------------------------
  state_t [LANES-1:0][SOURCES-1:0] source;
  state_t [LANES-1:0]              base;

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      for (int m = 0; m < LANES; m++) begin
        source[r][m].head           = read_word[m][r].head;
        source[r][m].next           = read_word[m][r].next;
        source[r][m].count          = read_word[m][r].count;
        source[r][m].expected       = {s2_entry[r].sequence_high, read_word[m][r].sequence_low};
        source[r][m].open           = s2_entry[r].open;
        source[r][m].crc_error      = s2_entry[r].crc_error;
        source[r][m].length_error   = s2_entry[r].length_error;
        source[r][m].sequence_error = s2_entry[r].sequence_error;
        source[r][LANES+m]          = s3_state[m];
        source[r][2*LANES+m]        = s4_state[m];
      end
      base[r] = '0;
      for (int s = 0; s < SOURCES; s++) begin
        base[r] = base[r] | ({$bits(state_t){s2_select[r][s]}} & source[r][s]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // L3: piece rules
  // ---------------------------------------------------------------------------
  // Lanes of one beat on one context are in piece order. A lane takes the next
  // pointer, count, head and expected sequence from the latest earlier lane
  // of its context that set them, and only the open, CRC and sequence flags
  // ripple from lane to lane. Next pointer, count and head leave L3 as lane
  // selects and are resolved after S3, to keep them off the loop. The count
  // takes one add per lane from the entry state and the segment sum: a
  // saturation earlier in the segment always carries here too.
  function automatic logic [LANES-1:0] latest(input logic [LANES-1:0] candidates);
    latest = '0;
    for (int j = 0; j < LANES; j++) begin
      if (candidates[j]) begin
        latest    = '0;
        latest[j] = 1'b1;
      end
    end
  endfunction

  held_t        [LANES-1:0]                 held;
  logic         [LANES-1:0][LANES-1:0]      previous;
  logic         [LANES-1:0]                 truncate;
  logic         [LANES-1:0]                 written;
  logic         [LANES-1:0][COUNT_BITS-1:0] total;
  logic         [LANES-1:0][LANES-1:0]      prior;
  logic         [LANES-1:0][LANES-1:0]      head_select;
  logic         [LANES-1:0][LANES-1:0]      record_select;
  logic         [LANES-1:0]                 record_post;
  lane_events_t [LANES-1:0]                 event_set;

  always_comb begin
    logic [LANES-1:0]                    opening;
    logic [LANES-1:0]                    head_set;
    logic [LANES-1:0]                    sequence_set;
    logic [LANES-1:0]                    carry;
    logic [LANES-1:0]                    open_out;
    logic [LANES-1:0]                    crc_out;
    logic [LANES-1:0]                    sequence_out;
    logic [LANES-1:0][SEQUENCE_BITS-1:0] sequence_next;

    open_out     = '0;
    crc_out      = '0;
    sequence_out = '0;

    for (int r = 0; r < LANES; r++) begin
      logic [LANES-1:0]         head_before;
      logic [LANES-1:0]         sequence_select;
      logic                     open_in;
      logic                     crc_in;
      logic                     sequence_in;
      logic [SEQUENCE_BITS-1:0] expected_in;
      logic [COUNT_BITS-1:0]    count_base;
      logic                     length_base;
      logic                     carry_low;
      logic                     first_drop;
      logic                     orphan;
      logic                     accepted;
      logic                     sequence_check;
      logic                     sequence_event;
      logic                     crc_bad;
      logic                     complete;
      logic                     saturation;

      // count and length rule
      count_base  = s2_restart[r] ? '0 : base[r].count;
      length_base = !s2_restart[r] & base[r].length_error;
      {carry_low, total[r][SUM_BITS-1:0]} = {1'b0, count_base[SUM_BITS-1:0]} + {1'b0, s2_sum[r]};
      total[r][COUNT_BITS-1:SUM_BITS] = count_base[COUNT_BITS-1:SUM_BITS] + carry_low;
      carry[r] = carry_low & (&count_base[COUNT_BITS-1:SUM_BITS]);

      // flags entering the lane
      previous[r] = latest(s2_earlier[r]);
      open_in     = base[r].open;
      crc_in      = base[r].crc_error;
      sequence_in = base[r].sequence_error;
      for (int j = 0; j < r; j++) begin
        if (previous[r][j]) begin
          open_in     = open_out[j];
          crc_in      = crc_out[j];
          sequence_in = sequence_out[j];
        end
      end

      // fragment rules
      opening[r]       = s2_lane[r].valid & s2_lane[r].start & s2_lane[r].first;
      truncate[r]      = opening[r] & open_in;
      first_drop       = truncate[r] & s2_lane[r].last;
      orphan           = s2_lane[r].valid & s2_lane[r].start & !s2_lane[r].first & !open_in;
      accepted         = opening[r] ? !first_drop : (s2_lane[r].valid & open_in);
      sequence_check   = s2_lane[r].valid & s2_lane[r].start & !s2_lane[r].first & open_in;
      head_set[r]      = opening[r] & accepted;
      sequence_set[r]  = opening[r] | sequence_check;
      sequence_next[r] = s2_lane[r].sequence_id + 1'b1;
      crc_bad          = s2_lane[r].valid & s2_lane[r].stop & !crc_ok[r];
      complete         = accepted & s2_lane[r].stop & s2_lane[r].last;
      written[r]       = accepted & s2_lane[r].has_payload & !length_base & !carry[r];
      saturation       = accepted & s2_lane[r].has_payload & !length_base & carry[r] & !(|(previous[r] & carry));

      // lane selects
      prior[r]         = latest(s2_earlier[r] & written);
      head_before      = latest(s2_earlier[r] & head_set);
      sequence_select  = latest(s2_earlier[r] & sequence_set);
      head_select[r]   = head_set[r] ? LANES'(1 << r) : head_before;
      record_select[r] = truncate[r] ? head_before : head_select[r];

      // sequence check
      expected_in = (|sequence_select) ? '0 : base[r].expected;
      for (int j = 0; j < r; j++) begin
        expected_in = expected_in | ({SEQUENCE_BITS{sequence_select[j]}} & sequence_next[j]);
      end
      sequence_event = sequence_check & (s2_lane[r].sequence_id != expected_in);

      // state leaving the lane
      open_out[r]     = accepted & !(s2_lane[r].stop & s2_lane[r].last);
      crc_out[r]      = (!opening[r] & crc_in) | (accepted & crc_bad);
      sequence_out[r] = (!opening[r] & sequence_in) | sequence_event;

      held[r].expected       = sequence_set[r] ? sequence_next[r] : expected_in;
      held[r].open           = open_out[r];
      held[r].crc_error      = crc_out[r];
      held[r].length_error   = length_base | carry[r];
      held[r].sequence_error = sequence_out[r];

      record_post[r] = truncate[r] | complete;

      // events
      event_set[r].piece          = s2_lane[r].valid;
      event_set[r].packet         = record_post[r];
      event_set[r].drop           = first_drop | orphan;
      event_set[r].crc_error      = crc_bad;
      event_set[r].sequence_error = sequence_event;
      event_set[r].truncation     = truncate[r];
      event_set[r].saturation     = saturation;
    end
  end

  // ---------------------------------------------------------------------------
  // S3 registers
  // ---------------------------------------------------------------------------
  // A sweep step loads the S3 registers like a writing lane, so the sweep uses
  // the normal write path and a following beat can bypass from it.
  lane_events_t [LANES-1:0]                 s3_events;
  logic         [LANES-1:0]                 s3_record_valid;
  logic         [LANES-1:0]                 s3_truncate;
  logic         [LANES-1:0][LANES-1:0]      s3_previous;
  logic         [LANES-1:0][2:0]            s3_entry_flags;
  logic         [LANES-1:0][BYTE_BITS-1:0]  s3_byte_first;
  logic         [LANES-1:0][BYTE_BITS-1:0]  s3_byte_last;

  always_ff @(posedge clk) begin
    for (int w = 0; w < LANES; w++) begin
      if (reset) begin
        s3_write[w]        <= 1'b0;
        s3_written[w]      <= 1'b0;
        s3_took[w]         <= 1'b0;
        s3_record_valid[w] <= 1'b0;
        s3_events[w]       <= '0;
      end
      else begin
        s3_write[w]        <= s2_writer[w] | sweep_step;
        s3_written[w]      <= written[w];
        s3_took[w]         <= s2_lane[w].valid & s2_lane[w].has_payload;
        s3_record_valid[w] <= record_post[w];
        s3_events[w]       <= event_set[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < LANES; w++) begin
      s3_fresh[w]         <= s2_fresh[w];
      s3_byte_first[w]    <= s2_lane[w].byte_first;
      s3_byte_last[w]     <= s2_lane[w].byte_last;
      s3_total[w]         <= total[w];
      s3_truncate[w]      <= truncate[w];
      s3_previous[w]      <= previous[w];
      s3_entry_flags[w]   <= {base[w].crc_error, base[w].length_error, base[w].sequence_error};
      s3_record_select[w] <= record_select[w];
      if (sweep_step) begin
        s3_context[w]     <= {sweep_index, 2'(w)};
        s3_prior[w]       <= '0;
        s3_next_base[w]   <= fresh_pointer[w];
        s3_count_base[w]  <= '0;
        s3_head_base[w]   <= fresh_pointer[w];
        s3_head_select[w] <= '0;
      end
      else begin
        s3_context[w]     <= s2_lane[w].context_id;
        s3_prior[w]       <= prior[w];
        s3_next_base[w]   <= base[w].next;
        s3_count_base[w]  <= base[w].count;
        s3_head_base[w]   <= base[w].head;
        s3_head_select[w] <= head_select[w];
      end
      s3_held[w].expected       <= sweep_step ? '0 : held[w].expected;
      s3_held[w].open           <= !sweep_step & held[w].open;
      s3_held[w].crc_error      <= !sweep_step & held[w].crc_error;
      s3_held[w].length_error   <= !sweep_step & held[w].length_error;
      s3_held[w].sequence_error <= !sweep_step & held[w].sequence_error;
    end
  end

  // ---------------------------------------------------------------------------
  // L4: state and requests from the S3 lane selects
  // ---------------------------------------------------------------------------
  // A lane writes its line at the fresh pointer of the latest earlier lane of
  // its context that wrote one, else at the entry next pointer. The head is
  // the line of the lane that opened the packet in this beat, else the entry
  // head, and the count is the sum of the latest lane that wrote. A truncated
  // packet takes the flags left by the previous lane of its context.
  logic [LANES-1:0][POINTER_BITS-1:0] line_address;
  logic [LANES-1:0][COUNT_BITS-1:0]   count_before;
  logic [LANES-1:0][POINTER_BITS-1:0] record_head;
  logic [LANES-1:0][COUNT_BITS-1:0]   record_count;
  logic [LANES-1:0][2:0]              flags_before;

  always_comb begin
    for (int w = 0; w < LANES; w++) begin
      line_address[w] = (|s3_prior[w]) ? '0 : s3_next_base[w];
      count_before[w] = (|s3_prior[w]) ? '0 : s3_count_base[w];
      flags_before[w] = (|s3_previous[w]) ? '0 : s3_entry_flags[w];
      for (int j = 0; j < LANES; j++) begin
        line_address[w] = line_address[w] | ({POINTER_BITS{s3_prior[w][j]}} & s3_fresh[j]);
        count_before[w] = count_before[w] | ({COUNT_BITS{s3_prior[w][j]}} & s3_total[j]);
        flags_before[w] = flags_before[w] | ({3{s3_previous[w][j]}} & {s3_held[j].crc_error, s3_held[j].length_error, s3_held[j].sequence_error});
      end
    end

    for (int w = 0; w < LANES; w++) begin
      s3_state[w].head = (|s3_head_select[w]) ? '0 : s3_head_base[w];
      record_head[w]   = (|s3_record_select[w]) ? '0 : s3_head_base[w];
      for (int j = 0; j < LANES; j++) begin
        s3_state[w].head = s3_state[w].head | ({POINTER_BITS{s3_head_select[w][j]}} & line_address[j]);
        record_head[w]   = record_head[w] | ({POINTER_BITS{s3_record_select[w][j]}} & line_address[j]);
      end
      s3_state[w].next           = s3_written[w] ? s3_fresh[w] : line_address[w];
      s3_state[w].count          = s3_written[w] ? s3_total[w] : count_before[w];
      s3_state[w].expected       = s3_held[w].expected;
      s3_state[w].open           = s3_held[w].open;
      s3_state[w].crc_error      = s3_held[w].crc_error;
      s3_state[w].length_error   = s3_held[w].length_error;
      s3_state[w].sequence_error = s3_held[w].sequence_error;
      record_count[w] = (s3_written[w] & !s3_truncate[w]) ? s3_total[w] : count_before[w];
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  always_comb begin
    busy = 1'b0;
    for (int w = 0; w < LANES; w++) begin
      line_requests[w].valid      = s3_written[w];
      line_requests[w].line       = line_address[w];
      line_requests[w].next       = s3_fresh[w];
      line_requests[w].byte_first = s3_byte_first[w];
      line_requests[w].byte_last  = s3_byte_last[w];
      records[w].reserved   = '0;
      records[w].truncated  = s3_truncate[w];
      if (s3_truncate[w]) begin
        {records[w].crc_error, records[w].length_error, records[w].sequence_error} = flags_before[w];
      end
      else begin
        records[w].crc_error      = s3_held[w].crc_error;
        records[w].length_error   = s3_held[w].length_error;
        records[w].sequence_error = s3_held[w].sequence_error;
      end
      records[w].count      = record_count[w];
      records[w].head       = record_head[w];
      records[w].context_id = s3_context[w];
      return_valid[w]     = s3_took[w] & !s3_written[w];
      return_pointer[w]   = s3_fresh[w];
      busy = busy | s2_lane[w].valid | s3_events[w].piece;
    end
  end

  assign record_valid = s3_record_valid;
  assign events       = s3_events;

  // ---------------------------------------------------------------------------
  // S4 registers
  // ---------------------------------------------------------------------------
  // S4 is only read through the selects, which already carry its lane's
  // write flag and context from the S3 compare.
  always_ff @(posedge clk) begin
    s4_state <= s3_state;
  end

endmodule

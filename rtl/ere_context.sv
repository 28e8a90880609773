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

  // S3 copy of the state; head and next pointer are rebuilt from the line
  // requests after S3
  typedef struct packed {
    logic [COUNT_BITS-1:0]    count;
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
  logic          [LANES-1:0][LANES-1:0]        s2_same;
  logic          [LANES-1:0]                   s2_restart;
  logic          [LANES-1:0][SUM_BITS-1:0]     s2_sum;
  logic          [LANES-1:0]                   s2_writer;

  logic          [LANES-1:0]                   s3_write;
  logic          [LANES-1:0][CONTEXT_BITS-1:0] s3_context;
  held_t         [LANES-1:0]                   s3_held;
  logic          [LANES-1:0][POINTER_BITS-1:0] s3_head_base;
  logic          [LANES-1:0][LANES-1:0]        s3_head_select;
  logic          [LANES-1:0][LANES-1:0]        s3_record_select;
  state_t        [LANES-1:0]                   s3_state;
  line_request_t [LANES-1:0]                   s3_line;
  logic          [LANES-1:0]                   s3_took;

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
    s2_same     <= earlier;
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
  // Lanes of one beat on one context are in piece order. A value that a lane
  // hands on (next pointer, count, head, expected sequence) is taken from the
  // latest earlier lane that set it, with all selects formed side by side, so
  // only the open, CRC and sequence flags ripple from lane to lane. The head
  // pointer is left as a lane select and resolved from the S3 line requests,
  // to keep it off the loop. The count takes one add per lane from the entry
  // state and the segment sum: a saturation earlier in the segment always
  // carries here too.
  function automatic logic [LANES-1:0] latest(input logic [LANES-1:0] candidates);
    latest = '0;
    for (int j = 0; j < LANES; j++) begin
      if (candidates[j]) begin
        latest    = '0;
        latest[j] = 1'b1;
      end
    end
  endfunction

  held_t         [LANES-1:0] held;
  logic          [LANES-1:0][LANES-1:0] head_select;
  logic          [LANES-1:0][LANES-1:0] record_select;
  line_request_t [LANES-1:0] line;
  record_t       [LANES-1:0] record;
  logic          [LANES-1:0] record_post;
  lane_events_t  [LANES-1:0] event_set;

  always_comb begin
    logic [LANES-1:0]                    opening;
    logic [LANES-1:0]                    head_set;
    logic [LANES-1:0]                    sequence_set;
    logic [LANES-1:0]                    written;
    logic [LANES-1:0]                    carry;
    logic [LANES-1:0]                    open_out;
    logic [LANES-1:0]                    crc_out;
    logic [LANES-1:0]                    sequence_out;
    logic [LANES-1:0]                    length_out;
    logic [LANES-1:0][COUNT_BITS-1:0]    total;
    logic [LANES-1:0][POINTER_BITS-1:0]  next_in;
    logic [LANES-1:0][SEQUENCE_BITS-1:0] sequence_next;

    open_out     = '0;
    crc_out      = '0;
    sequence_out = '0;
    length_out   = '0;

    for (int r = 0; r < LANES; r++) begin
      piece_t                   d;
      logic [LANES-1:0]         previous;
      logic [LANES-1:0]         write_select;
      logic [LANES-1:0]         head_before;
      logic [LANES-1:0]         sequence_select;
      logic                     open_in;
      logic                     crc_in;
      logic                     sequence_in;
      logic                     length_in;
      logic [COUNT_BITS-1:0]    count_in;
      logic [SEQUENCE_BITS-1:0] expected_in;
      logic [COUNT_BITS-1:0]    count_base;
      logic                     length_base;
      logic                     carry_low;
      logic                     truncate;
      logic                     first_drop;
      logic                     orphan;
      logic                     accepted;
      logic                     sequence_check;
      logic                     sequence_event;
      logic                     crc_bad;
      logic                     complete;
      logic                     saturation;

      d = s2_lane[r];

      // count and length rule
      count_base  = s2_restart[r] ? '0 : base[r].count;
      length_base = !s2_restart[r] & base[r].length_error;
      {carry_low, total[r][SUM_BITS-1:0]} = {1'b0, count_base[SUM_BITS-1:0]} + {1'b0, s2_sum[r]};
      total[r][COUNT_BITS-1:SUM_BITS] = count_base[COUNT_BITS-1:SUM_BITS] + carry_low;
      carry[r] = carry_low & (&count_base[COUNT_BITS-1:SUM_BITS]);

      // flags entering the lane
      previous    = latest(s2_same[r]);
      open_in     = base[r].open;
      crc_in      = base[r].crc_error;
      sequence_in = base[r].sequence_error;
      length_in   = base[r].length_error;
      for (int j = 0; j < r; j++) begin
        if (previous[j]) begin
          open_in     = open_out[j];
          crc_in      = crc_out[j];
          sequence_in = sequence_out[j];
          length_in   = length_out[j];
        end
      end

      // fragment rules
      opening[r]       = d.valid & d.start & d.first;
      truncate         = opening[r] & open_in;
      first_drop       = truncate & d.last;
      orphan           = d.valid & d.start & !d.first & !open_in;
      accepted         = opening[r] ? !first_drop : (d.valid & open_in);
      sequence_check   = d.valid & d.start & !d.first & open_in;
      head_set[r]      = opening[r] & accepted;
      sequence_set[r]  = opening[r] | sequence_check;
      sequence_next[r] = d.sequence_id + 1'b1;
      crc_bad          = d.valid & d.stop & !crc_ok[r];
      complete         = accepted & d.stop & d.last;
      written[r]       = accepted & d.has_payload & !length_base & !carry[r];
      saturation       = accepted & d.has_payload & !length_base & carry[r] & !(|(previous & carry));

      // values entering the lane
      write_select    = latest(s2_same[r] & written);
      head_before     = latest(s2_same[r] & head_set);
      sequence_select = latest(s2_same[r] & sequence_set);
      next_in[r]  = (|write_select) ? '0 : base[r].next;
      count_in    = (|write_select) ? '0 : base[r].count;
      expected_in = (|sequence_select) ? '0 : base[r].expected;
      for (int j = 0; j < r; j++) begin
        next_in[r]  = next_in[r] | ({POINTER_BITS{write_select[j]}} & s2_fresh[j]);
        count_in    = count_in | ({COUNT_BITS{write_select[j]}} & total[j]);
        expected_in = expected_in | ({SEQUENCE_BITS{sequence_select[j]}} & sequence_next[j]);
      end
      sequence_event = sequence_check & (d.sequence_id != expected_in);

      // state leaving the lane
      open_out[r]     = accepted & !(d.stop & d.last);
      crc_out[r]      = (!opening[r] & crc_in) | (accepted & crc_bad);
      sequence_out[r] = (!opening[r] & sequence_in) | sequence_event;
      length_out[r]   = length_base | carry[r];

      head_select[r]         = head_set[r] ? LANES'(1 << r) : head_before;
      record_select[r]       = truncate ? head_before : head_select[r];
      held[r].count          = written[r] ? total[r] : (opening[r] ? '0 : count_in);
      held[r].expected       = sequence_set[r] ? sequence_next[r] : expected_in;
      held[r].open           = open_out[r];
      held[r].crc_error      = crc_out[r];
      held[r].length_error   = length_out[r];
      held[r].sequence_error = sequence_out[r];

      // line request
      line[r].valid      = written[r];
      line[r].line       = next_in[r];
      line[r].next       = s2_fresh[r];
      line[r].byte_first = d.byte_first;
      line[r].byte_last  = d.byte_last;

      // record: the open packet on truncation, else this packet on completion
      record_post[r]       = truncate | complete;
      record[r].reserved   = '0;
      record[r].head       = '0;
      record[r].context_id = d.context_id;
      if (truncate) begin
        record[r].truncated      = 1'b1;
        record[r].sequence_error = sequence_in;
        record[r].length_error   = length_in;
        record[r].crc_error      = crc_in;
        record[r].count          = count_in;
      end
      else begin
        record[r].truncated      = 1'b0;
        record[r].sequence_error = held[r].sequence_error;
        record[r].length_error   = held[r].length_error;
        record[r].crc_error      = held[r].crc_error;
        record[r].count          = held[r].count;
      end

      // events
      event_set[r].piece          = d.valid;
      event_set[r].packet         = record_post[r];
      event_set[r].drop           = first_drop | orphan;
      event_set[r].crc_error      = crc_bad;
      event_set[r].sequence_error = sequence_event;
      event_set[r].truncation     = truncate;
      event_set[r].saturation     = saturation;
    end
  end

  // ---------------------------------------------------------------------------
  // S3 registers
  // ---------------------------------------------------------------------------
  // A sweep step loads the S3 registers like a writing lane, so the sweep uses
  // the normal write path and a following beat can bypass from it.
  lane_events_t [LANES-1:0] s3_events;
  record_t      [LANES-1:0] s3_record;
  logic         [LANES-1:0] s3_record_valid;

  always_ff @(posedge clk) begin
    for (int w = 0; w < LANES; w++) begin
      if (reset) begin
        s3_write[w]        <= 1'b0;
        s3_line[w].valid   <= 1'b0;
        s3_took[w]         <= 1'b0;
        s3_record_valid[w] <= 1'b0;
        s3_events[w]       <= '0;
      end
      else begin
        s3_write[w]        <= s2_writer[w] | sweep_step;
        s3_line[w].valid   <= line[w].valid;
        s3_took[w]         <= s2_lane[w].valid & s2_lane[w].has_payload;
        s3_record_valid[w] <= record_post[w];
        s3_events[w]       <= event_set[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < LANES; w++) begin
      s3_line[w].next       <= s2_fresh[w];
      s3_line[w].byte_first <= line[w].byte_first;
      s3_line[w].byte_last  <= line[w].byte_last;
      s3_record[w]          <= record[w];
      s3_record_select[w]   <= record_select[w];
      if (sweep_step) begin
        s3_context[w]     <= {sweep_index, 2'(w)};
        s3_line[w].line   <= fresh_pointer[w];
        s3_head_base[w]   <= fresh_pointer[w];
        s3_head_select[w] <= '0;
      end
      else begin
        s3_context[w]     <= s2_lane[w].context_id;
        s3_line[w].line   <= line[w].line;
        s3_head_base[w]   <= base[w].head;
        s3_head_select[w] <= head_select[w];
      end
      s3_held[w].count          <= sweep_step ? '0 : held[w].count;
      s3_held[w].expected       <= sweep_step ? '0 : held[w].expected;
      s3_held[w].open           <= !sweep_step & held[w].open;
      s3_held[w].crc_error      <= !sweep_step & held[w].crc_error;
      s3_held[w].length_error   <= !sweep_step & held[w].length_error;
      s3_held[w].sequence_error <= !sweep_step & held[w].sequence_error;
    end
  end

  // The next pointer is the fresh pointer when the lane wrote a line, else the
  // line pointer it would have written. The head is the line of the lane that
  // opened the packet in this beat, else the entry head.
  function automatic logic [POINTER_BITS-1:0] head_of(input logic [LANES-1:0]         lane_select,
                                                      input logic [POINTER_BITS-1:0] entry_head);
    head_of = (|lane_select) ? '0 : entry_head;
    for (int j = 0; j < LANES; j++) begin
      head_of = head_of | ({POINTER_BITS{lane_select[j]}} & s3_line[j].line);
    end
  endfunction

  always_comb begin
    for (int w = 0; w < LANES; w++) begin
      s3_state[w].head           = head_of(s3_head_select[w], s3_head_base[w]);
      s3_state[w].next           = s3_line[w].valid ? s3_line[w].next : s3_line[w].line;
      s3_state[w].count          = s3_held[w].count;
      s3_state[w].expected       = s3_held[w].expected;
      s3_state[w].open           = s3_held[w].open;
      s3_state[w].crc_error      = s3_held[w].crc_error;
      s3_state[w].length_error   = s3_held[w].length_error;
      s3_state[w].sequence_error = s3_held[w].sequence_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  for (genvar w = 0; w < LANES; w++) begin : g_output
    assign return_valid[w]   = s3_took[w] & !s3_line[w].valid;
    assign return_pointer[w] = s3_line[w].next;
  end

  assign line_requests = s3_line;
  assign record_valid  = s3_record_valid;
  assign events        = s3_events;

  // The reserved record bits are constant, so they are not registered.
  always_comb begin
    records = s3_record;
    busy    = 1'b0;
    for (int w = 0; w < LANES; w++) begin
      records[w].reserved = '0;
      records[w].head     = head_of(s3_record_select[w], s3_head_base[w]);
      busy = busy | s2_lane[w].valid | s3_events[w].piece;
    end
  end

  // ---------------------------------------------------------------------------
  // S4 registers
  // ---------------------------------------------------------------------------
  // S4 is only read through the selects, which already carry its lane's
  // write flag and context from the S3 compare.
  always_ff @(posedge clk) begin
    s4_state <= s3_state;
  end

endmodule

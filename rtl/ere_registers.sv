// =============================================================================
// ere_registers.sv: register port, register map and event counters
// =============================================================================

module ere_registers
  import ere_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   early_reset,
  input  logic                   scan_en,

  input  logic                   req_s0,
  input  logic                   we_s0,
  input  logic [11:0]            addr_s0,
  input  logic [31:0]            wdata_s0,
  output logic                   ack,
  output logic [31:0]            rdata,

  input  logic                   init_done,
  input  logic                   sweep_running,
  input  logic                   idle,
  input  logic [LANES-1:0][5:0]  free_level,
  input  logic [8:0]             queue_level,
  input  logic [5:0]             staging_level,
  input  logic [4:0]             fabric_outstanding,
  input  logic [8:0]             cq_credits,

  input  logic                   beat,
  input  lane_events_t [LANES-1:0] events,
  input  logic                   length_error,
  input  logic                   framing_error,
  input  logic                   discard,

  output logic                   enable,
  output logic [3:0]             credit_limit,

  output logic                   bist_select,
  output logic                   bist_start,
  input  logic [2:0]             bist_done,
  input  logic [21:0]            bist_fail,
  output logic                   bist_finished
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [31:0] IDENTIFIER = 32'h4552_4501;

  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_CONTROL      = 10'h001;
  localparam logic [9:0] WORD_STATUS       = 10'h002;
  localparam logic [9:0] WORD_CREDIT_LIMIT = 10'h003;
  localparam logic [9:0] WORD_FREE_LEVEL   = 10'h004;
  localparam logic [9:0] WORD_QUEUE_LEVEL  = 10'h005;
  localparam logic [9:0] WORD_CREDITS      = 10'h006;
  localparam logic [9:0] WORD_COUNTERS     = 10'h010;
  localparam logic [9:0] WORD_BIST_CONTROL = 10'h020;
  localparam logic [9:0] WORD_BIST_STATUS  = 10'h021;
  localparam logic [9:0] WORD_BIST_FAIL    = 10'h022;
  localparam logic [9:0] WORD_BIST_CYCLES  = 10'h023;

  localparam int COUNTERS        = 10;
  localparam int BEATS           = 0;
  localparam int PIECES          = 1;
  localparam int PACKETS         = 2;
  localparam int DROPS           = 3;
  localparam int CRC_ERRORS      = 4;
  localparam int LENGTH_ERRORS   = 5;
  localparam int SEQUENCE_ERRORS = 6;
  localparam int TRUNCATIONS     = 7;
  localparam int DISCARDS        = 8;
  localparam int FRAMING_ERRORS  = 9;

  localparam logic [3:0] CREDIT_LIMIT_RESET = 4'd8;

  // ---------------------------------------------------------------------------
  // Request hold
  // ---------------------------------------------------------------------------
  // A request sampled while the internal reset is still asserted, but after
  // rst_n has risen, is kept here and performed once the reset ends. A request
  // that meets a held one is held in turn, so order is kept. The early reset
  // clears the hold, so a request sampled while rst_n is low is dropped, and
  // the internal reset that follows undoes any access made just before it.
  logic        held_valid;
  logic        held_write;
  logic [9:0]  held_word;
  logic [31:0] held_data;
  logic        hold_request;

  logic        access;
  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_data;

  assign hold_request = req_s0 && (reset ? !held_valid : held_valid);

  always_ff @(posedge clk) begin
    if (early_reset) begin
      held_valid <= 1'b0;
    end else if (reset) begin
      held_valid <= held_valid || req_s0;
    end else begin
      held_valid <= held_valid && req_s0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_request) begin
      held_write <= we_s0;
      held_word  <= addr_s0[11:2];
      held_data  <= wdata_s0;
    end
  end

  assign access       = !reset && !early_reset && (held_valid || req_s0);
  assign access_write = held_valid ? held_write : we_s0;
  assign access_word  = held_valid ? held_word : addr_s0[11:2];
  assign access_data  = held_valid ? held_data : wdata_s0;

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------
  logic                write_access;
  logic                write_control;
  logic                write_limit;
  logic                write_bist;
  logic [COUNTERS-1:0] write_counter;

  assign write_access  = access && access_write;
  assign write_control = write_access && (access_word == WORD_CONTROL);
  assign write_limit   = write_access && (access_word == WORD_CREDIT_LIMIT);
  assign write_bist    = write_access && (access_word == WORD_BIST_CONTROL) && access_data[0];

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      write_counter[k] = write_access && (access_word == WORD_COUNTERS + 10'(k));
    end
  end

  // ---------------------------------------------------------------------------
  // Control and credit limit
  // ---------------------------------------------------------------------------
  // init_done can still read high while BIST runs, so readiness also requires
  // BIST to be idle.
  logic ready;

  assign ready = init_done && !bist_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable       <= 1'b0;
      credit_limit <= CREDIT_LIMIT_RESET;
    end else begin
      if (write_control) begin
        enable <= access_data[0] && ready;
      end
      if (write_limit) begin
        credit_limit <= access_data[3:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // BIST start and finish
  // ---------------------------------------------------------------------------
  logic        start_allowed;
  logic        bist_accept;
  logic        bist_complete;
  logic        bist_refused;
  logic [15:0] bist_cycles;
  logic        cycles_gate_enable;
  logic        cycles_clk;

  assign start_allowed = !enable && ready && idle;
  assign bist_accept   = write_bist && start_allowed;

  // The controllers clear their done flags on the cycle after the start
  // pulse, so completion is not taken from that cycle.
  assign bist_finished = bist_select && !bist_start && (&bist_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_select   <= 1'b0;
      bist_start    <= 1'b0;
      bist_complete <= 1'b0;
      bist_refused  <= 1'b0;
    end else begin
      bist_start <= bist_accept;
      if (bist_accept) begin
        bist_select   <= 1'b1;
        bist_complete <= 1'b0;
      end else if (bist_finished) begin
        bist_select   <= 1'b0;
        bist_complete <= 1'b1;
      end
      if (write_bist) begin
        bist_refused <= !start_allowed;
      end
    end
  end

  // Cycle count saturates so that a run that never ends cannot read as short.
  assign cycles_gate_enable = reset || bist_accept || bist_select;

  ere_clock_gate u_gate_cycles (
    .clk         (clk),
    .enable      (cycles_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (cycles_clk)
  );

  always_ff @(posedge cycles_clk) begin
    if (reset) begin
      bist_cycles <= '0;
    end else if (bist_accept) begin
      bist_cycles <= '0;
    end else if (bist_select && (bist_cycles != '1)) begin
      bist_cycles <= bist_cycles + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Event registers
  // ---------------------------------------------------------------------------
  logic                        beat_event;
  logic                        discard_event;
  logic                        length_event;
  logic                        framing_event;
  lane_events_t [LANES-1:0]    lane_event;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_event    <= 1'b0;
      discard_event <= 1'b0;
      length_event  <= 1'b0;
      framing_event <= 1'b0;
      lane_event    <= '0;
    end else begin
      beat_event    <= beat;
      discard_event <= discard;
      length_event  <= length_error;
      framing_event <= framing_error;
      lane_event    <= events;
    end
  end

  // ---------------------------------------------------------------------------
  // Increments
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]         piece_lanes;
  logic [LANES-1:0]         packet_lanes;
  logic [LANES-1:0]         drop_lanes;
  logic [LANES-1:0]         crc_lanes;
  logic [LANES-1:0]         saturation_lanes;
  logic [LANES-1:0]         sequence_lanes;
  logic [LANES-1:0]         truncation_lanes;
  logic [COUNTERS-1:0][2:0] increment;

  function automatic logic [2:0] lane_count(input logic [LANES-1:0] lanes);
    lane_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_count = lane_count + 3'(lanes[lane]);
    end
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      piece_lanes[lane]      = lane_event[lane].piece;
      packet_lanes[lane]     = lane_event[lane].packet;
      drop_lanes[lane]       = lane_event[lane].drop;
      crc_lanes[lane]        = lane_event[lane].crc_error;
      saturation_lanes[lane] = lane_event[lane].saturation;
      sequence_lanes[lane]   = lane_event[lane].sequence_error;
      truncation_lanes[lane] = lane_event[lane].truncation;
    end
  end

  assign increment[BEATS]           = 3'(beat_event);
  assign increment[PIECES]          = lane_count(piece_lanes);
  assign increment[PACKETS]         = lane_count(packet_lanes);
  assign increment[DROPS]           = lane_count(drop_lanes);
  assign increment[CRC_ERRORS]      = lane_count(crc_lanes);
  assign increment[LENGTH_ERRORS]   = lane_count(saturation_lanes) + 3'(length_event);
  assign increment[SEQUENCE_ERRORS] = lane_count(sequence_lanes);
  assign increment[TRUNCATIONS]     = lane_count(truncation_lanes);
  assign increment[DISCARDS]        = 3'(discard_event);
  assign increment[FRAMING_ERRORS]  = 3'(framing_event);

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  // A write in the cycle of an increment loads the written value plus that
  // increment, so no event is lost. The upper 28 bits are a carry select
  // between values incremented ahead of time, so the address decode and the
  // long carry do not add up in one cycle.
  logic [COUNTERS-1:0][31:0] counter;
  logic [31:4]               access_upper_next;

  assign access_upper_next = access_data[31:4] + 28'd1;

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        gate_enable;
    logic        counter_clk;
    logic [31:0] value;
    logic [31:4] upper_next;
    logic [4:0]  lower_sum;
    logic [31:4] upper;

    assign gate_enable = reset || write_counter[k] || (increment[k] != '0);

    ere_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    assign upper_next = value[31:4] + 28'd1;

    always_comb begin
      if (write_counter[k]) begin
        lower_sum = 5'(access_data[3:0]) + 5'(increment[k]);
        upper     = lower_sum[4] ? access_upper_next : access_data[31:4];
      end else begin
        lower_sum = 5'(value[3:0]) + 5'(increment[k]);
        upper     = lower_sum[4] ? upper_next : value[31:4];
      end
    end

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= {upper, lower_sum[3:0]};
      end
    end

    assign counter[k] = value;
  end

  // ---------------------------------------------------------------------------
  // Read select
  // ---------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (access_word[9:4] == WORD_COUNTERS[9:4]) begin
      if (access_word[3:0] < 4'(COUNTERS)) begin
        read_value = counter[access_word[3:0]];
      end
    end else begin
      case (access_word)
        WORD_ID:           read_value = IDENTIFIER;
        WORD_CONTROL:      read_value = 32'(enable);
        WORD_STATUS:       read_value = 32'({sweep_running, bist_select, idle, ready});
        WORD_CREDIT_LIMIT: read_value = 32'(credit_limit);
        WORD_FREE_LEVEL:   read_value = {2'b00, free_level[3], 2'b00, free_level[2],
                                         2'b00, free_level[1], 2'b00, free_level[0]};
        WORD_QUEUE_LEVEL:  read_value = {10'b0, staging_level, 7'b0, queue_level};
        WORD_CREDITS:      read_value = {7'b0, cq_credits, 11'b0, fabric_outstanding};
        WORD_BIST_STATUS:  read_value = 32'({bist_refused, bist_select, (|bist_fail), bist_complete});
        WORD_BIST_FAIL:    read_value = 32'(bist_fail);
        WORD_BIST_CYCLES:  read_value = 32'(bist_cycles);
        default:           read_value = '0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledge
  // ---------------------------------------------------------------------------
  // Writes return zero data. Both registers load every cycle, so they need no
  // reset of their own.
  always_ff @(posedge clk) begin
    ack   <= access;
    rdata <= (access && !access_write) ? read_value : '0;
  end

endmodule

// =============================================================================
// ere_credit.sv: fabric credit accounting
// =============================================================================

module ere_credit
  import ere_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  beat_valid_s0,

  input  logic                  enable,
  input  logic                  init_done,
  input  logic                  bist_running,
  input  logic [3:0]            limit,

  input  logic [LANES-1:0][6:0] pointer_count,
  input  logic [5:0]            staging_level,
  input  logic [8:0]            queue_level,

  output logic                  credit,
  output logic                  accept,
  output logic                  discard,
  output logic [4:0]            outstanding,
  output logic                  busy
);

  // ---------------------------------------------------------------------------
  // Reservation windows
  // ---------------------------------------------------------------------------
  // A beat accepted in cycle 0 takes its pointers at edge 2 and puts its
  // records into staging at edge 5. The levels are registered once more here,
  // so the beat stays reserved until the registered copy shows its effect.
  localparam int POINTER_EDGE   = 2;
  localparam int RECORD_EDGE    = 5;
  localparam int LEVEL_DELAY    = 1;
  localparam int POINTER_WINDOW = POINTER_EDGE - 1 + LEVEL_DELAY;
  localparam int RECORD_WINDOW  = RECORD_EDGE - 1 + LEVEL_DELAY;

  localparam int STAGING_MARGIN = STAGING_DEPTH - 4;
  localparam int QUEUE_MARGIN   = QUEUE_DEPTH - 4;

  logic                     taken;
  logic [4:0]               stale;
  logic [RECORD_WINDOW-1:0] accepted;
  logic [4:0]               reserved_pointer;
  logic [4:0]               reserved_record;

  logic [LANES-1:0][6:0]    pointer_level;
  logic                     initialized;
  logic signed [6:0]        staging_room;
  logic signed [9:0]        queue_room;

  logic [LANES-1:0]         pointer_ok;
  logic                     staging_ok;
  logic                     queue_ok;
  logic                     limit_ok;

  // ---------------------------------------------------------------------------
  // Beat acceptance
  // ---------------------------------------------------------------------------
  // Every credit outstanding while BIST runs is stale, because the march
  // overwrites the pointers that backed it. Beats on stale credits are
  // discarded and retire them, also after BIST has ended.
  assign taken   = beat_valid_s0 && (outstanding != '0);
  assign accept  = taken && !bist_running && (stale == '0);
  assign discard = beat_valid_s0 && !accept;

  assign busy = accept || (accepted != '0);

  // ---------------------------------------------------------------------------
  // Level registers
  // ---------------------------------------------------------------------------
  // The rooms are the space left after the fixed margins of the staging and
  // queue rules, and a negative room refuses every credit. The beat whose
  // records enter staging on the edge after the sample can add four records
  // where the rule reserves two, so its other two are taken off the room.
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer_level <= '0;
      initialized   <= 1'b0;
      staging_room  <= '0;
      queue_room    <= '0;
    end else begin
      pointer_level <= pointer_count;
      initialized   <= init_done;
      staging_room  <= 7'(STAGING_MARGIN) - 7'(staging_level) - 7'({accepted[RECORD_WINDOW-2], 1'b0});
      queue_room    <= 10'(QUEUE_MARGIN) - 10'(queue_level) - 10'(staging_level);
    end
  end

  // ---------------------------------------------------------------------------
  // Grant rule
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pointer_ok[lane] = pointer_level[lane] > 7'(reserved_pointer);
    end
  end

  assign staging_ok = !staging_room[6] && ({reserved_record, 1'b0} <= staging_room[5:0]);
  assign queue_ok   = !queue_room[9] && ({2'b00, reserved_record, 2'b00} <= queue_room[8:0]);
  assign limit_ok   = outstanding < 5'(limit);

  assign credit = enable
               && initialized
               && !bist_running
               && limit_ok
               && (&pointer_ok)
               && staging_ok
               && queue_ok;

  // ---------------------------------------------------------------------------
  // Outstanding, stale and reserved counts
  // ---------------------------------------------------------------------------
  // Each reserved count is the credits that can still bring a beat plus the
  // accepted beats inside its window, kept as its own register to shorten the
  // loop through the grant rule. BIST starts only when no beat is in flight
  // and grants none, so both counts are zero while it runs.
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
      stale       <= '0;
      accepted    <= '0;
    end else begin
      outstanding <= outstanding + 5'(credit) - 5'(taken);
      accepted    <= {accepted[RECORD_WINDOW-2:0], accept};
      if (bist_running) begin
        stale <= outstanding - 5'(taken);
      end else if (taken && (stale != '0)) begin
        stale <= stale - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || bist_running) begin
      reserved_pointer <= '0;
      reserved_record  <= '0;
    end else begin
      reserved_pointer <= reserved_pointer + 5'(credit) - 5'(accepted[POINTER_WINDOW-1]);
      reserved_record  <= reserved_record + 5'(credit) - 5'(accepted[RECORD_WINDOW-1]);
    end
  end

endmodule

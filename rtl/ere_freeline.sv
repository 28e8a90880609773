// =============================================================================
// ere_freeline.sv: free-line FIFOs, prefetch and pointer credits
// =============================================================================

module ere_freeline
  import ere_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic                               test_mode,

  input  logic [LANES-1:0]                   push_valid,
  input  logic [LANES*2*POINTER_BITS-1:0]    push_data,
  output logic [LANES-1:0]                   credit,

  input  logic [LANES-1:0]                   take,
  output logic [LANES-1:0][POINTER_BITS-1:0] fresh_pointer,
  output logic [LANES-1:0]                   fresh_ready,
  input  logic [LANES-1:0]                   return_valid,
  input  logic [LANES-1:0][POINTER_BITS-1:0] return_pointer,

  output logic [LANES-1:0][6:0]              pointer_count,
  output logic [LANES-1:0][5:0]              level,

  input  logic                               bist_running,
  input  logic                               clear,
  input  bist_control_t                      bist_control,
  output logic [LANES-1:0]                   bist_mismatch
);

  localparam int ENTRY_BITS   = 2 * POINTER_BITS;
  localparam int ADDRESS_BITS = $clog2(FREE_DEPTH);

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    logic [5:0]              occupancy;
    logic [5:0]              outstanding;
    logic [ADDRESS_BITS-1:0] write_address;
    logic [ADDRESS_BITS-1:0] read_address;
    logic                    push_counted;
    logic                    fifo_write;
    logic                    fifo_read;
    logic                    landing;
    logic [ENTRY_BITS-1:0]   read_data;

    logic [POINTER_BITS-1:0] prefetch [4];
    logic [2:0]              prefetch_count;
    logic [1:0]              prefetch_head;
    logic                    prefetch_slot;
    logic                    prefetch_room;
    logic                    prefetch_pop;

    logic [POINTER_BITS-1:0] return_entry [2];
    logic [1:0]              return_count;
    logic                    return_head;
    logic                    return_tail;
    logic                    return_push;
    logic                    return_pop;

    logic [POINTER_BITS-1:0] fresh;
    logic [POINTER_BITS-1:0] fresh_next;
    logic                    fresh_valid;
    logic                    fresh_available;
    logic                    fresh_clk;
    logic                    load;

    logic [6:0]              pointer_total;

    // -------------------------------------------------------------------------
    // Credits and pushes
    // -------------------------------------------------------------------------
    // A push is answered against an outstanding credit. Pushes with no credit
    // outstanding, and pushes while BIST owns the FIFO, are dropped.
    assign credit[l]     = !reset && !bist_running && ({1'b0, occupancy} + {1'b0, outstanding} < 7'(FREE_DEPTH));
    assign push_counted  = push_valid[l] && outstanding != 6'd0;
    assign fifo_write    = push_counted && !bist_running && !clear && !reset;

    always_ff @(posedge clk) begin
      if (reset)
        outstanding <= '0;
      else
        outstanding <= outstanding + 6'(credit[l]) - 6'(push_counted);
    end

    // -------------------------------------------------------------------------
    // FIFO macro
    // -------------------------------------------------------------------------
    // An entry is read only once the occupancy shows it, which is at least one
    // edge after its write, because a read and a write of one address on the
    // same edge return unknown data.
    // A read is issued only when its pair will fit beside the pair still
    // landing, which keeps one pointer a cycle flowing with four slots.
    assign prefetch_room = landing ? (prefetch_count == 3'd0) : (prefetch_count <= 3'd2);
    assign fifo_read     = occupancy != 6'd0 && prefetch_room && !bist_running && !reset;

    always_ff @(posedge clk) begin
      if (reset || clear) begin
        occupancy     <= '0;
        write_address <= '0;
        read_address  <= '0;
        landing       <= 1'b0;
      end else begin
        occupancy     <= occupancy + 6'(fifo_write) - 6'(fifo_read);
        write_address <= write_address + ADDRESS_BITS'(fifo_write);
        read_address  <= read_address + ADDRESS_BITS'(fifo_read);
        landing       <= fifo_read;
      end
    end

    ere_sram_freeline u_fifo (
      .clk           (clk),
      .reset         (reset),
      .test_mode     (test_mode),
      .read          (fifo_read),
      .read_address  (read_address),
      .read_data     (read_data),
      .write         (fifo_write),
      .write_address (write_address),
      .write_data    (push_data[ENTRY_BITS*l +: ENTRY_BITS]),
      .bist_control  (bist_control),
      .bist_mismatch (bist_mismatch[l])
    );

    // -------------------------------------------------------------------------
    // Prefetch, two pair slots
    // -------------------------------------------------------------------------
    // Slot 2s holds pointer A of an entry and slot 2s+1 pointer B, so reading
    // the slots in turn gives A before B.
    for (genvar s = 0; s < 2; s++) begin : g_pair
      logic                    pair_clk;
      logic [POINTER_BITS-1:0] pointer_a;
      logic [POINTER_BITS-1:0] pointer_b;

      ere_clock_gate u_gate_pair (
        .clk         (clk),
        .enable      (reset || (landing && prefetch_slot == 1'(s))),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
      );

      always_ff @(posedge pair_clk) begin
        pointer_a <= read_data[POINTER_BITS-1:0];
        pointer_b <= read_data[ENTRY_BITS-1:POINTER_BITS];
      end

      assign prefetch[2*s]   = pointer_a;
      assign prefetch[2*s+1] = pointer_b;
    end

    assign prefetch_pop = load && return_count == 2'd0 && !return_valid[l] && prefetch_count != 3'd0;

    always_ff @(posedge clk) begin
      if (reset || clear) begin
        prefetch_count <= '0;
        prefetch_head  <= '0;
        prefetch_slot  <= 1'b0;
      end else begin
        prefetch_count <= prefetch_count + (landing ? 3'd2 : 3'd0) - 3'(prefetch_pop);
        prefetch_head  <= prefetch_head + 2'(prefetch_pop);
        prefetch_slot  <= prefetch_slot ^ landing;
      end
    end

    // -------------------------------------------------------------------------
    // Return queue, two entries
    // -------------------------------------------------------------------------
    // A returned pointer goes straight to the fresh register when that register
    // loads and the queue is empty, which keeps the queue within two entries.
    assign load        = take[l] || !fresh_valid;
    assign return_pop  = load && return_count != 2'd0;
    assign return_push = return_valid[l] && !(load && return_count == 2'd0);
    assign return_tail = return_head ^ return_count[0];

    for (genvar e = 0; e < 2; e++) begin : g_return
      logic                    entry_clk;
      logic [POINTER_BITS-1:0] pointer;

      ere_clock_gate u_gate_return (
        .clk         (clk),
        .enable      (reset || (return_push && return_tail == 1'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        pointer <= return_pointer[l];
      end

      assign return_entry[e] = pointer;
    end

    always_ff @(posedge clk) begin
      if (reset || clear) begin
        return_count <= '0;
        return_head  <= 1'b0;
      end else begin
        return_count <= return_count + 2'(return_push) - 2'(return_pop);
        return_head  <= return_head ^ return_pop;
      end
    end

    // -------------------------------------------------------------------------
    // Fresh pointer
    // -------------------------------------------------------------------------
    assign fresh_next = return_count != 2'd0 ? return_entry[return_head]
                      : return_valid[l]       ? return_pointer[l]
                      :                         prefetch[prefetch_head];

    assign fresh_available = return_count != 2'd0 || return_valid[l] || prefetch_count != 3'd0;

    ere_clock_gate u_gate_fresh (
      .clk         (clk),
      .enable      (reset || load),
      .test_enable (scan_en),
      .gated_clk   (fresh_clk)
    );

    always_ff @(posedge fresh_clk) begin
      fresh <= fresh_next;
    end

    always_ff @(posedge clk) begin
      if (reset || clear)
        fresh_valid <= 1'b0;
      else if (load)
        fresh_valid <= fresh_available;
    end

    assign fresh_pointer[l] = fresh;
    assign fresh_ready[l]   = fresh_valid;

    // -------------------------------------------------------------------------
    // Pointer count and level
    // -------------------------------------------------------------------------
    always_ff @(posedge clk) begin
      if (reset || clear)
        pointer_total <= '0;
      else
        pointer_total <= pointer_total + (fifo_write ? 7'd2 : 7'd0) + 7'(return_valid[l]) - 7'(take[l]);
    end

    assign pointer_count[l] = pointer_total;
    assign level[l]         = occupancy;

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------
    always_ff @(posedge clk) begin
      if (!reset) begin
        take_without_pointer : assert (!take[l] || fresh_valid);
        fifo_overflow        : assert (!fifo_write || occupancy < 6'(FREE_DEPTH));
        credit_overrun       : assert ({1'b0, occupancy} + {1'b0, outstanding} <= 7'(FREE_DEPTH));
        same_edge_access     : assert (!(fifo_write && fifo_read && write_address == read_address));
        return_overflow      : assert (!(return_push && !return_pop && return_count == 2'd2));
        pointer_total_drift  : assert (pointer_total == 7'({occupancy, 1'b0}) + (landing ? 7'd2 : 7'd0)
                                       + 7'(prefetch_count) + 7'(return_count) + 7'(fresh_valid));
      end
    end

  end

endmodule

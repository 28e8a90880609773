diff --git a/rtl/ere_completion.sv b/rtl/ere_completion.sv
index c9e1ef6..9fcd20b 100644
--- a/rtl/ere_completion.sv
+++ b/rtl/ere_completion.sv
@@ -228,10 +228,14 @@ module ere_completion
   // ---------------------------------------------------------------------------
   // Assertions
   // ---------------------------------------------------------------------------
+  // Each assertion is checked while the reset that clears what it guards is
+  // off: the credit count is cleared by the early reset.
   always_ff @(posedge clk) begin
     if (!reset) begin
       staging_overflow : assert (7'(staging_count) + 7'(record_count) <= 7'(STAGING_DEPTH) + 7'(drained));
       queue_overflow   : assert (10'(queue_count) + 10'(drained) <= 10'(QUEUE_DEPTH) + 10'(send));
+    end
+    if (!early_reset) begin
       credit_overflow  : assert (!(cq_credit_s0 && !send && credits_held == '1));
     end
   end
diff --git a/rtl/ere_credit.sv b/rtl/ere_credit.sv
index 08ee737..262d215 100644
--- a/rtl/ere_credit.sv
+++ b/rtl/ere_credit.sv
@@ -20,6 +20,7 @@ module ere_credit
   input  logic [8:0]            queue_level,
 
   output logic                  credit,
+  output logic                  taken,
   output logic                  accept,
   output logic                  discard,
   output logic [4:0]            outstanding,
@@ -41,7 +42,6 @@ module ere_credit
   localparam int STAGING_MARGIN = STAGING_DEPTH - 4;
   localparam int QUEUE_MARGIN   = QUEUE_DEPTH - 4;
 
-  logic                     taken;
   logic [4:0]               stale;
   logic [RECORD_WINDOW-1:0] accepted;
   logic [4:0]               reserved_pointer;
@@ -62,7 +62,8 @@ module ere_credit
   // ---------------------------------------------------------------------------
   // Every credit outstanding while BIST runs is stale, because the march
   // overwrites the pointers that backed it. Beats on stale credits are
-  // discarded and retire them, also after BIST has ended.
+  // discarded and retire them, also after BIST has ended. Taken is a beat
+  // on a credit, accepted or stale, which the parser counts as a cell beat.
   assign taken   = beat_valid_s0 && (outstanding != '0);
   assign accept  = taken && !bist_running && (stale == '0);
   assign discard = beat_valid_s0 && !accept;
diff --git a/rtl/ere_freeline.sv b/rtl/ere_freeline.sv
index 7cde098..d79d494 100644
--- a/rtl/ere_freeline.sv
+++ b/rtl/ere_freeline.sv
@@ -32,6 +32,16 @@ module ere_freeline
   localparam int ENTRY_BITS   = 2 * POINTER_BITS;
   localparam int ADDRESS_BITS = $clog2(FREE_DEPTH);
 
+  // A push is judged in the cycle after the port register took it, so the
+  // BIST state of the cycle in which it arrived is this copy, one cycle late.
+  // A push that arrived in the last cycle of a run is then discarded like
+  // the others that arrived while BIST ran.
+  logic bist_arrival;
+
+  always_ff @(posedge clk) begin
+    bist_arrival <= bist_running;
+  end
+
   for (genvar l = 0; l < LANES; l++) begin : g_lane
 
     logic [5:0]              occupancy;
@@ -71,10 +81,11 @@ module ere_freeline
     // Credits and pushes
     // -------------------------------------------------------------------------
     // A push is answered against an outstanding credit. Pushes with no credit
-    // outstanding, and pushes while BIST owns the FIFO, are dropped.
+    // outstanding, and pushes that arrived or are judged while BIST owns the
+    // FIFO, are dropped.
     assign credit[l]     = !reset && !bist_running && ({1'b0, occupancy} + {1'b0, outstanding} < 7'(FREE_DEPTH));
     assign push_counted  = push_valid[l] && outstanding != 6'd0;
-    assign fifo_write    = push_counted && !bist_running && !clear && !reset;
+    assign fifo_write    = push_counted && !bist_running && !bist_arrival && !clear && !reset;
 
     always_ff @(posedge clk) begin
       if (reset)
diff --git a/rtl/ere_parser.sv b/rtl/ere_parser.sv
index 7a814a3..4f62d4a 100644
--- a/rtl/ere_parser.sv
+++ b/rtl/ere_parser.sv
@@ -8,6 +8,7 @@ module ere_parser
   input  logic                 clk,
   input  logic                 reset,
   input  logic                 scan_en,
+  input  logic                 beat_taken,
   input  logic                 beat_valid,
   input  logic                 beat_sop,
   input  logic [BEAT_BITS-1:0] beat_data,
@@ -210,15 +211,32 @@ module ere_parser
   // ---------------------------------------------------------------------------
   // Cell state registers
   // ---------------------------------------------------------------------------
+  // The cell position follows every beat that arrives on a credit, accepted
+  // or stale (beat_taken), and a BIST start (flush) leaves it as it is, so it
+  // stays with the fabric's cells through a run. A start, or a stale beat,
+  // interrupts its cell: the rest of that cell is discarded, up to the cell
+  // end. Beat_valid is a beat that is accepted, which implies beat_taken.
+  logic [1:0] next_index;
+
+  assign next_index = beat_index + 2'(beat_taken);
+
   always_ff @(posedge clk) begin
-    if (reset || flush) begin
+    if (reset) begin
       beat_index <= 2'd0;
       remaining  <= 4'd0;
       discard    <= 1'b0;
-    end else if (beat_valid) begin
-      beat_index <= beat_index + 2'd1;
-      remaining  <= next_remaining;
-      discard    <= next_discard && beat_index != 2'd3;
+    end else begin
+      beat_index <= next_index;
+      if (flush) begin
+        remaining <= 4'd0;
+      end else if (beat_valid) begin
+        remaining <= next_remaining;
+      end
+      if (flush || (beat_taken && !beat_valid)) begin
+        discard <= next_index != 2'd0;
+      end else if (beat_valid) begin
+        discard <= next_discard && beat_index != 2'd3;
+      end
     end
   end
 
diff --git a/rtl/ere_registers.sv b/rtl/ere_registers.sv
index 305544e..8ab9cb0 100644
--- a/rtl/ere_registers.sv
+++ b/rtl/ere_registers.sv
@@ -205,7 +205,24 @@ module ere_registers
   end
 
   // Cycle count saturates so that a run that never ends cannot read as short.
-  assign cycles_gate_enable = reset || bist_accept || bist_select;
+  // Its gate opens on a copy of the select register. The bist mode's
+  // constraints hold the select register at 1, so that its collars pass the
+  // march; an enable held at 1 passes no clock edge in static timing and
+  // would leave the count untimed there. The copy is not held, so the count
+  // is timed in that mode.
+  logic cycles_select;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      cycles_select <= 1'b0;
+    end else if (bist_accept) begin
+      cycles_select <= 1'b1;
+    end else if (bist_finished) begin
+      cycles_select <= 1'b0;
+    end
+  end
+
+  assign cycles_gate_enable = reset || bist_accept || cycles_select;
 
   ere_clock_gate u_gate_cycles (
     .clk         (clk),
diff --git a/rtl/vienne_ere.sv b/rtl/vienne_ere.sv
index 90155e0..463f6a7 100644
--- a/rtl/vienne_ere.sv
+++ b/rtl/vienne_ere.sv
@@ -132,6 +132,7 @@ module vienne_ere
   // ---------------------------------------------------------------------------
   // Unit interconnect
   // ---------------------------------------------------------------------------
+  logic                       beat_taken;
   logic                       beat_accept;
   logic                       beat_discard;
   logic                       fabric_credit_next;
@@ -229,6 +230,7 @@ module vienne_ere
     .staging_level  (staging_level),
     .queue_level    (queue_level),
     .credit         (fabric_credit_next),
+    .taken          (beat_taken),
     .accept         (beat_accept),
     .discard        (beat_discard),
     .outstanding    (fabric_outstanding),
@@ -242,6 +244,7 @@ module vienne_ere
     .clk            (clk),
     .reset          (reset_parser),
     .scan_en        (scan_en),
+    .beat_taken     (beat_taken),
     .beat_valid     (beat_accept),
     .beat_sop       (fab_sop_s0),
     .beat_data      (fab_data_s0),
diff --git a/tb/ere_fabric.sv b/tb/ere_fabric.sv
index 5ad357b..f3adacf 100644
--- a/tb/ere_fabric.sv
+++ b/tb/ere_fabric.sv
@@ -113,12 +113,23 @@ package ere_fabric;
     int       remaining [64];
     bit [4:0] sequence_next [64];
 
+    // Cells built so far, the cell in which each open packet began, and the
+    // packets ended that began after cell count_after
+    int       cells_built;
+    int       opened_in [64];
+    int       count_after;
+    int       packets_ended;
+
     function new();
       for (int c = 0; c < 64; c++) begin
         contexts.push_back(c);
         remaining[c]     = 0;
         sequence_next[c] = 5'($urandom);
+        opened_in[c]     = 0;
       end
+      cells_built             = 0;
+      count_after             = 0;
+      packets_ended           = 0;
       packet_min              = 64;
       packet_max              = 1024;
       fragment_max            = 248;
@@ -135,6 +146,11 @@ package ere_fabric;
         contexts.push_back(c);
     endfunction
 
+    function void count_packets_after(int cell_number);
+      count_after   = cell_number;
+      packets_ended = 0;
+    endfunction
+
     function bit chance(int percent);
       return $urandom_range(99, 0) < percent;
     endfunction
@@ -148,8 +164,10 @@ package ere_fabric;
       bit bad_crc;
       space = cell_buffer.free_chunks() * 16 - 8;
       first = remaining[c] == 0;
-      if (first)
+      if (first) begin
         remaining[c] = $urandom_range(packet_max, packet_min);
+        opened_in[c] = cells_built;
+      end
       length = $urandom_range(fragment_max, 1);
       if (length > remaining[c])
         length = remaining[c];
@@ -162,6 +180,8 @@ package ere_fabric;
       cell_buffer.add_fragment(c, first, last, sequence_next[c], length, bad_crc);
       sequence_next[c] += 5'd1;
       remaining[c]     -= length;
+      if (last && opened_in[c] > count_after)
+        packets_ended += 1;
     endfunction
 
     // Non-first fragment on a context with no packet open
@@ -180,6 +200,7 @@ package ere_fabric;
       fabric_cell cell_buffer;
       int         c;
       cell_buffer = new();
+      cells_built += 1;
       while (cell_buffer.used < 16) begin
         if (chance(idle_percent)) begin
           cell_buffer.add_idle();
diff --git a/tb/ere_reference.sv b/tb/ere_reference.sv
index d627e7a..02beb70 100644
--- a/tb/ere_reference.sv
+++ b/tb/ere_reference.sv
@@ -166,16 +166,21 @@ package ere_reference;
       clear();
     endfunction
 
-    // Engine reset or BIST: contexts closed, cell restarts, nothing in flight
+    // Contexts closed and nothing in flight. The cell position is kept.
     function void clear();
       for (int c = 0; c < 64; c++)
         state[c] = new();
       beats.delete();
       counted.delete();
       records.delete();
-      cell_index = 0;
-      cell_skip  = 0;
-      active     = 0;
+      active = 0;
+    endfunction
+
+    // BIST start. A cell that it interrupts loses its other beats.
+    function void bist_start();
+      clear();
+      if (cell_index != 0)
+        cell_skip = 1;
     endfunction
 
     function void clear_counters();
@@ -186,6 +191,8 @@ package ere_reference;
     // Engine reset. BIST and counter writes leave ERROR_SEEN alone.
     function void reset();
       clear();
+      cell_index = 0;
+      cell_skip  = 0;
       clear_counters();
       error_seen = '0;
     endfunction
@@ -196,10 +203,28 @@ package ere_reference;
       error_seen = (error_seen & ~clear_bits) | events;
     endfunction
 
+    // Beat without a credit: the cell position stays
     function void discard();
       counter[DISCARDS] += 1;
     endfunction
 
+    // Beat on a stale credit: it takes its place in the cell, and the rest
+    // of that cell is lost
+    function void discard_stale();
+      counter[DISCARDS] += 1;
+      next_beat();
+      if (cell_index != 0)
+        cell_skip = 1;
+    endfunction
+
+    function void next_beat();
+      cell_index = (cell_index + 1) % 4;
+      if (cell_index == 0) begin
+        cell_skip = 0;
+        active    = 0;
+      end
+    endfunction
+
     function void post(int c, bit truncated);
       record_expect record;
       record                = new();
@@ -396,11 +421,7 @@ package ere_reference;
           active = 0;
       end
 
-      cell_index = (cell_index + 1) % 4;
-      if (cell_index == 0) begin
-        cell_skip = 0;
-        active    = 0;
-      end
+      next_beat();
       beat.crc_after = counter[CRC_ERRORS];
       beats.push_back(beat);
       counted.push_back(beat);
diff --git a/tb/vienne_ere_tb.sv b/tb/vienne_ere_tb.sv
index 64edebb..a05c2d1 100644
--- a/tb/vienne_ere_tb.sv
+++ b/tb/vienne_ere_tb.sv
@@ -68,6 +68,10 @@ module vienne_ere_tb;
   // Cycles for which the model's count after an edge is kept
   localparam int COUNT_HISTORY    = 64;
 
+  // BIST run from the edge of the start to the edge of done, set by the
+  // completion macros' 128 words
+  localparam int BIST_RUN_CYCLES  = 1286;
+
   // ---------------------------------------------------------------------------
   // Clock
   // ---------------------------------------------------------------------------
@@ -181,6 +185,9 @@ module vienne_ere_tb;
   int             uncredited_beats;
   longint         uncredited_sent;
   int             bist_beats;
+  int             stale_credits;
+  int             fabric_position;
+  int             credited_beats;
   bit             credits_allowed;
   int             credit_limit;
   int             credit_peak;
@@ -197,6 +204,9 @@ module vienne_ere_tb;
   int             manager_gap;
   bit             manager_hold;
   bit             manager_junk;
+  int             manager_allowance [4];
+  longint         manager_final_push;
+  bit             discarded_pointer [int];
   int             pool_size;
   bit             pool_drained;
   int             manager_peak;
@@ -206,6 +216,7 @@ module vienne_ere_tb;
   int             consumer_window;
   bit             consumer_withhold;
   int             records_received;
+  int             flagged_records;
 
   // Line writes
   int             latency;
@@ -344,6 +355,8 @@ module vienne_ere_tb;
     int           slot;
     logic [511:0] data;
     bit           sop;
+    bit           forced;
+    fabric_cell   filler;
     fab_valid = 1'b0;
     fab_sop   = 1'b0;
     slot      = usable_credit();
@@ -356,22 +369,22 @@ module vienne_ere_tb;
       reference.discard();
       return;
     end
-    if (bist_beats > 0 && slot >= 0) begin
-      fab_valid  = 1'b1;
-      fab_sop    = 1'b1;
-      fab_data   = random_beat();
-      bist_beats -= 1;
-      fabric_credits.delete(slot);
-      reference.discard();
-      return;
-    end
     if (fabric_beats.size() == 0 && fabric_auto && fabric_budget > 0) begin
       queue_cell(source.next_cell());
       fabric_budget -= 4;
     end
-    if (!fabric_send || fabric_beats.size() == 0 || slot < 0)
+
+    // Beats forced out on older credits carry on the fabric's cells, on idle
+    // cells when it has none queued
+    forced = bist_beats > 0 && slot >= 0;
+    if (forced && fabric_beats.size() == 0) begin
+      filler = new();
+      filler.add_idle();
+      queue_cell(filler);
+    end
+    if ((!fabric_send && !forced) || fabric_beats.size() == 0 || slot < 0)
       return;
-    if ($urandom_range(99, 0) < fabric_pause_percent)
+    if (!forced && $urandom_range(99, 0) < fabric_pause_percent)
       return;
     data = fabric_beats.pop_front();
     sop  = fabric_sops.pop_front();
@@ -386,6 +399,17 @@ module vienne_ere_tb;
     fab_sop   = sop;
     fab_data  = data;
     fabric_credits.delete(slot);
+    fabric_position = (fabric_position + 1) % 4;
+    credited_beats += 1;
+    if (forced)
+      bist_beats -= 1;
+
+    // The first beats after a BIST start retire its stale credits
+    if (stale_credits > 0) begin
+      stale_credits -= 1;
+      reference.discard_stale();
+      return;
+    end
     reference.accept(data, sop, cycle + 1);
     accept_edges.push_back(cycle + 1);
     if (accept_edges.size() > 64)
@@ -414,12 +438,34 @@ module vienne_ere_tb;
     end
   endfunction
 
+  function automatic void push_pair(int l, int first, int second);
+    fl_valid[l]          = 1'b1;
+    fl_data[46*l +: 46]  = {23'(second), 23'(first)};
+    manager_owed[l]     -= 1;
+    manager_last_push[l] = cycle;
+    void'(manager_credit_time[l].pop_front());
+  endfunction
+
+  // A push planned for the last BIST cycle goes out on a held credit of
+  // every lane, and its pointers are kept to be looked for in line writes.
   function automatic void drive_manager();
     int first;
     int second;
     fl_valid = '0;
     for (int l = 0; l < 4; l++) begin
-      if (manager_hold || manager_owed[l] == 0)
+      if (cycle == manager_final_push - 1) begin
+        if (manager_owed[l] == 0) begin
+          fail($sformatf("lane %0d holds no free-line credit for the push in the last BIST cycle", l));
+          continue;
+        end
+        first  = ledger.give(l);
+        second = ledger.give(l);
+        discarded_pointer[first]  = 1;
+        discarded_pointer[second] = 1;
+        push_pair(l, first, second);
+        continue;
+      end
+      if (manager_hold || manager_owed[l] == 0 || manager_allowance[l] == 0)
         continue;
       if (manager_credit_time[l][0] + manager_delay > cycle)
         continue;
@@ -435,11 +481,9 @@ module vienne_ere_tb;
         first  = ledger.give(l);
         second = ledger.give(l);
       end
-      fl_valid[l]         = 1'b1;
-      fl_data[46*l +: 46] = {23'(second), 23'(first)};
-      manager_owed[l]    -= 1;
-      manager_last_push[l] = cycle;
-      void'(manager_credit_time[l].pop_front());
+      push_pair(l, first, second);
+      if (manager_allowance[l] > 0)
+        manager_allowance[l] -= 1;
     end
   endfunction
 
@@ -460,6 +504,11 @@ module vienne_ere_tb;
     if (first != beat.first[l] || last != beat.last[l])
       fail($sformatf("lane %0d context %0d bytes %0d..%0d, expected %0d..%0d",
                      l, beat.context_id[l], first, last, beat.first[l], beat.last[l]));
+    if (discarded_pointer.exists(address) || discarded_pointer.exists(next)) begin
+      fail($sformatf("lane %0d context %0d writes line 0x%06h with next 0x%06h, a pointer of the push discarded in the last BIST cycle",
+                     l, beat.context_id[l], address, next));
+      return;
+    end
     error = ledger.write_line(l, beat.context_id[l], address, next, lw_data, first, last);
     if (error != "") begin
       fail(error);
@@ -540,6 +589,8 @@ module vienne_ere_tb;
     head       = int'(cq_data[28:6]);
     count      = int'(cq_data[42:29]);
     flags      = cq_data[46:43];
+    if (flags != '0)
+      flagged_records += 1;
     if (reference.records.size() == 0) begin
       fail($sformatf("completion record %h with none expected", cq_data));
       return;
@@ -935,8 +986,11 @@ module vienne_ere_tb;
     fabric_credits.delete();
     uncredited_beats = 0;
     bist_beats       = 0;
+    stale_credits    = 0;
+    fabric_position  = 0;
     credits_allowed  = 0;
     credit_limit     = 8;
+    manager_final_push = 0;
     for (int l = 0; l < 4; l++) begin
       manager_owed[l] = 0;
       manager_credit_time[l].delete();
@@ -953,7 +1007,9 @@ module vienne_ere_tb;
       source.remaining[c] = 0;
   endfunction
 
-  task automatic reset_engine(int low_cycles, int probe, output int probe_id);
+  // A completion credit in the first cycle of reset must be ignored.
+  task automatic reset_engine(int low_cycles, int probe, output int probe_id,
+                              input bit credit_at_fall = 0);
     probe_id     = 0;
     rst_n        = 1'b0;
     reset_active = 1;
@@ -961,7 +1017,7 @@ module vienne_ere_tb;
     environment_reset();
     fab_valid = 1'b0;
     fl_valid  = '0;
-    cq_credit = 1'b0;
+    cq_credit = credit_at_fall;
     reg_req   = 1'b0;
     for (int i = 0; i < low_cycles; i++) begin
       @(ticked);
@@ -1058,6 +1114,20 @@ module vienne_ere_tb;
     fabric_send = 0;
   endtask
 
+  // The fabric sends the rest of the cell that it is in
+  task automatic finish_cell(string what);
+    longint start;
+    start       = cycle;
+    fabric_send = 1;
+    while (fabric_position != 0) begin
+      @(ticked);
+      if (cycle - start > 1000) begin
+        fail($sformatf("%s: the fabric did not finish its cell", what));
+        finish_run();
+      end
+    end
+  endtask
+
   // Fragment of a directed cell, numbered from the context's running sequence
   function automatic void fragment(fabric_cell cell_buffer, int c, bit first, bit last, int length,
                                    bit bad_crc = 0, int skip = 0, logic [31:0] flip = '0);
@@ -1180,8 +1250,12 @@ module vienne_ere_tb;
   // The buffer manager holds its pushes during the march, apart from a short
   // window in which it pushes pointers that the FIFOs must discard. It starts
   // a new pool once done is read, with the credits that it still owes.
+  // With push_last the window is left out, and the manager pushes on every
+  // lane in the cycle at whose edge done rises. The STATUS read performed at
+  // that edge replaces a poll, and is issued early by the requests still
+  // queued.
   task automatic run_bist(bit probe_r4, bit hold_after, logic [31:0] expect_fail,
-                          output int bist_cycles);
+                          output int bist_cycles, input bit push_last = 0);
     int          start_id;
     int          polls [$];
     int          id;
@@ -1191,17 +1265,26 @@ module vienne_ere_tb;
     logic [31:0] value;
     int          control_read;
     int          status_read;
+    int          final_status;
+    int          beats_before;
 
     credits_allowed = 0;
     manager_hold    = 1;
+    beats_before    = credited_beats;
     start_id = register_issue(1'b1, REG_BIST_CONTROL, 32'd1);
     register_wait(start_id);
     start_edge = register_edge[start_id];
-    reference.clear();
+    if (credited_beats != beats_before)
+      fail("a beat was sent on a credit while the BIST start was in flight");
+    stale_credits = fabric_credits.size();
+    reference.bist_start();
     began         = cycle;
     done_edge     = -1;
     control_read  = 0;
     status_read   = 0;
+    final_status  = 0;
+    if (push_last)
+      manager_final_push = start_edge + BIST_RUN_CYCLES;
 
     // One status read every cycle, so that done is seen at its own edge
     while (done_edge < 0) begin
@@ -1213,13 +1296,16 @@ module vienne_ere_tb;
           bist_beats    = 2;
         end
       end
-      if (cycle - began == 100) begin
+      if (cycle - began == 100 && !push_last) begin
         manager_junk = 1;
         manager_hold = 0;
       end
       if (cycle - began == 160)
         manager_hold = 1;
-      polls.push_back(register_issue(1'b0, REG_BIST_STATUS));
+      if (push_last && cycle + 3 + request_queue.size() == manager_final_push)
+        final_status = register_issue(1'b0, REG_STATUS);
+      else
+        polls.push_back(register_issue(1'b0, REG_BIST_STATUS));
       @(ticked);
       while (polls.size() > 0 && register_value.exists(polls[0])) begin
         id = polls.pop_front();
@@ -1240,6 +1326,25 @@ module vienne_ere_tb;
     if (bist_beats != 0)
       fail("beats on older credits were not sent during the march");
 
+    // The push must have met the edge of done, at which STATUS still reads running
+    if (push_last) begin
+      if (final_status == 0) begin
+        fail("BIST ended before the push in its last cycle");
+      end else begin
+        register_wait(final_status);
+        if (done_edge != manager_final_push)
+          fail($sformatf("BIST done rose at edge %0d, the push was placed for edge %0d",
+                         done_edge, manager_final_push));
+        if (register_edge[final_status] != manager_final_push ||
+            register_value[final_status][STATUS_BIST] !== 1'b1)
+          fail($sformatf("STATUS read at edge %0d gives 0x%08h, expected bist_running at edge %0d",
+                         register_edge[final_status], register_value[final_status], manager_final_push));
+        $display("push in the last BIST cycle: done at edge %0d, STATUS 0x%08h read at that edge",
+                 done_edge, register_value[final_status]);
+      end
+      manager_final_push = 0;
+    end
+
     // New pool for the sweep that follows
     ledger.restart(pool_size);
     manager_junk = 0;
@@ -1263,6 +1368,239 @@ module vienne_ere_tb;
       fail($sformatf("BIST took %0d cycles, outside 1,280 to 19,999", value));
   endtask
 
+
+  // ---------------------------------------------------------------------------
+  // Cells that a BIST run interrupts
+  // ---------------------------------------------------------------------------
+  // After the run the packets that began after the interrupted cell must all
+  // be delivered intact, and no other record may appear.
+  task automatic check_after_interrupt(string what, logic [31:0] framing, int records_before,
+                                       int flagged_before);
+    logic [31:0] value;
+    register_read(REG_COUNTERS + 12'(4 * FRAMING_ERRORS), value);
+    if (value !== framing)
+      fail($sformatf("%s: FRAMING_ERRORS went from %0d to %0d on cells sent in order",
+                     what, framing, value));
+    if (flagged_records != flagged_before)
+      fail($sformatf("%s: %0d flagged records on clean traffic", what, flagged_records - flagged_before));
+    if (records_received - records_before != source.packets_ended)
+      fail($sformatf("%s: %0d records after BIST for %0d packets that began after the interrupted cell",
+                     what, records_received - records_before, source.packets_ended));
+    if (source.packets_ended < 20)
+      fail($sformatf("%s: only %0d packets began and ended after the interrupted cell",
+                     what, source.packets_ended));
+    $display("%s: %0d records for %0d packets begun after the cell, FRAMING_ERRORS %0d before and %0d after",
+             what, records_received - records_before, source.packets_ended, framing, value);
+    check_counters(what);
+  endtask
+
+  // Clean traffic at one beat per cycle stops with the fabric's last credit
+  // on beat 1 of a cell. At full rate the beats sent after the disable write
+  // is issued are a fixed number, so a try that ends elsewhere moves the
+  // cell position at which the next write is issued.
+  task automatic interrupt_cell_by_start();
+    int          issue_position;
+    int          tries;
+    longint      start;
+    logic [31:0] framing;
+    int          records_before;
+    int          flagged_before;
+    int          figure;
+
+    source.use_contexts(0, 64);
+    source.packet_min = 64;
+    source.packet_max = 600;
+    fabric_delay      = 0;
+    enable_engine();
+    fabric_budget  = 100000;
+    fabric_auto    = 1;
+    fabric_send    = 1;
+    issue_position = 0;
+    for (tries = 0; tries < 12; tries++) begin
+      wait_cycles(40);
+      while (fabric_position != issue_position)
+        @(ticked);
+      $display("DEBUG issue at cycle %0d credits %0d queue %0d", cycle, fabric_credits.size(), request_queue.size());
+      disable_engine();
+      start = cycle;
+      while (fabric_credits.size() > 0) begin
+        @(ticked);
+        if (cycle - start > 200) begin
+          fail("cell interrupted by BIST: the fabric kept its credits");
+          finish_run();
+        end
+      end
+      $display("DEBUG try %0d issue %0d final %0d cycle %0d credits_peak %0d", tries, issue_position, fabric_position, cycle, credit_peak);
+      if (fabric_position == 2)
+        break;
+      issue_position = (issue_position + 6 - fabric_position) % 4;
+      enable_engine();
+    end
+    fabric_auto   = 0;
+    fabric_budget = 0;
+    fabric_send   = 0;
+    if (fabric_position != 2 || fabric_beats.size() != 2) begin
+      fail($sformatf("cell interrupted by BIST: the fabric stopped at beat %0d with %0d beats queued",
+                     fabric_position, fabric_beats.size()));
+      finish_run();
+    end
+    $display("cell interrupted by BIST: credits ended on beat 1 of a cell at try %0d", tries + 1);
+    source.count_packets_after(source.cells_built);
+    start = cycle;
+    while (reference.beats.size() > 0 || reference.records.size() > 0) begin
+      @(ticked);
+      if (cycle - start > 2000) begin
+        fail("cell interrupted by BIST: records still outstanding before BIST");
+        finish_run();
+      end
+    end
+    wait_status(STATUS_IDLE, 1'b1, 2000, "cell interrupted by BIST");
+
+    run_bist(0, 0, 32'h0, figure);
+    wait_status(STATUS_INIT_DONE, 1'b1, 3000, "initialization after BIST");
+    register_read(REG_COUNTERS + 12'(4 * FRAMING_ERRORS), framing);
+    records_before = records_received;
+    flagged_before = flagged_records;
+
+    // Beats 2 and 3 of the cell go first, on new credits
+    enable_engine();
+    traffic(1200, 8000);
+    drain("cell interrupted by BIST");
+    check_after_interrupt("cell interrupted by BIST", framing, records_before, flagged_before);
+  endtask
+
+  // The fabric holds three credits at a cell boundary when BIST starts. It
+  // spends them on beats 0 to 2 of its next cell, which are discarded, and
+  // beat 3 follows on a new credit.
+  task automatic interrupt_cell_by_stale_beats();
+    fabric_cell  cell_buffer;
+    int          contexts [$];
+    logic [31:0] framing;
+    logic [31:0] discards;
+    logic [31:0] value;
+    int          records_before;
+    int          flagged_before;
+    int          figure;
+
+    set_credit_limit(3);
+    traffic(400, 6000);
+    fabric_send = 0;
+    wait_credits(3, "stale beats in a cell");
+    disable_engine();
+    if (fabric_position != 0 || fabric_credits.size() != 3)
+      fail($sformatf("stale beats in a cell: the fabric is at beat %0d with %0d credits",
+                     fabric_position, fabric_credits.size()));
+    drain("stale beats in a cell");
+
+    run_bist(0, 0, 32'h0, figure);
+    wait_status(STATUS_INIT_DONE, 1'b1, 3000, "initialization after BIST");
+    register_read(REG_COUNTERS + 12'(4 * FRAMING_ERRORS), framing);
+    register_read(REG_COUNTERS + 12'(4 * DISCARDS), discards);
+    records_before = records_received;
+    flagged_before = flagged_records;
+    source.count_packets_after(source.cells_built);
+    $display("stale beats in a cell: %0d stale credits at a cell boundary, DISCARDS %0d",
+             stale_credits, discards);
+    enable_engine();
+
+    // The interrupted cell has a header in chunk 12, the first chunk of its
+    // first accepted beat, which the engine must not take. Its contexts stay
+    // out of the traffic that follows.
+    cell_buffer = new();
+    fragment(cell_buffer, 62, 1, 1, 184);
+    fragment(cell_buffer, 63, 1, 1, 8);
+    send_cell(cell_buffer);
+    contexts = source.contexts;
+    source.contexts = contexts.find(c) with (c < 62);
+    traffic(1200, 8000);
+    drain("stale beats in a cell");
+    register_read(REG_COUNTERS + 12'(4 * DISCARDS), value);
+    if (value !== discards + 3)
+      fail($sformatf("stale beats in a cell: DISCARDS went from %0d to %0d, expected 3 more",
+                     discards, value));
+    check_after_interrupt("stale beats in a cell", framing, records_before, flagged_before);
+    source.contexts = contexts;
+    set_credit_limit(8);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Free-line push in the last BIST cycle
+  // ---------------------------------------------------------------------------
+  // The manager answers 12 credits per lane after reset, enough for the
+  // sweep, and holds the rest. Every context then writes its first line,
+  // which must come from the pool given after done.
+  task automatic push_in_last_bist_cycle();
+    fabric_cell cell_buffer;
+    longint     start;
+    int         figure;
+
+    for (int l = 0; l < 4; l++)
+      manager_allowance[l] = 12;
+    bring_up(0);
+    start = cycle;
+    while (manager_allowance[0] != 0 || manager_allowance[1] != 0 || manager_allowance[2] != 0 ||
+           manager_allowance[3] != 0) begin
+      @(ticked);
+      if (cycle - start > 200) begin
+        fail("push in the last BIST cycle: the manager did not answer 12 credits per lane");
+        finish_run();
+      end
+    end
+    wait_cycles(40);
+    for (int l = 0; l < 4; l++) begin
+      if (manager_owed[l] < 20)
+        fail($sformatf("push in the last BIST cycle: lane %0d left the manager %0d credits, expected 20 or more",
+                       l, manager_owed[l]));
+      manager_allowance[l] = -1;
+    end
+    run_bist(0, 0, 32'h0, figure, 1'b1);
+    wait_status(STATUS_INIT_DONE, 1'b1, 3000, "initialization after BIST");
+    enable_engine();
+    for (int n = 0; n < 4; n++) begin
+      cell_buffer = new();
+      for (int i = 0; i < 16; i++)
+        fragment(cell_buffer, 16 * n + i, 1, 1, 8);
+      send_cell(cell_buffer);
+    end
+    wait_until_quiet(2000, "push in the last BIST cycle");
+    source.use_contexts(0, 64);
+    traffic(400, 4000);
+    final_checks("push in the last BIST cycle");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Completion credit in the first cycle of reset
+  // ---------------------------------------------------------------------------
+  // The consumer holds the 511 credits that the engine can count, with no
+  // record waiting, and grants one more as rst_n falls.
+  task automatic credit_at_reset_fall();
+    longint start;
+    int     unused;
+
+    consumer_window = 511;
+    start = cycle;
+    while (consumer_credits < 511) begin
+      @(ticked);
+      if (cycle - start > 1000) begin
+        fail($sformatf("credit at reset: the consumer holds %0d completion credits", consumer_credits));
+        finish_run();
+      end
+    end
+    consumer_withhold = 1;
+    wait_cycles(4);
+    register_expect(REG_CREDITS, 32'd511 << 16, 32'h01FF_0000, "completion credits before reset");
+    register_expect(REG_QUEUE_LEVEL, 32'd0, 32'h003F_01FF, "records waiting before reset");
+    reset_engine(4, PROBE_NONE, unused, 1'b1);
+    wait_cycles(4);
+    wait_status(STATUS_INIT_DONE, 1'b1, 3000, "initialization after reset");
+    register_expect(REG_CREDITS, 32'd0, 32'h01FF_001F, "credits after a reset that met a completion credit");
+    consumer_withhold = 0;
+    consumer_window   = 32;
+    enable_engine();
+    traffic(300, 4000);
+    final_checks("completion credit at reset");
+  endtask
+
   // ===========================================================================
   // Runs
   // ===========================================================================
@@ -1351,6 +1689,9 @@ module vienne_ere_tb;
     fabric_send = 1;
     traffic(800, 8000);
     final_checks("after BIST");
+
+    interrupt_cell_by_start();
+    final_checks("cell interrupted by BIST");
   endtask
 
   // Every macro reads bit 0 as 0 under +memory_fault, so every fail bit is set.
@@ -1627,6 +1968,7 @@ module vienne_ere_tb;
     manager_gap = 1;
     traffic(400, 4000);
     final_checks("free-line credits");
+    push_in_last_bist_cycle();
   endtask
 
   task automatic run_credits_completion();
@@ -1737,6 +2079,7 @@ module vienne_ere_tb;
     enable_engine();
     traffic(400, 8000);
     final_checks("reset");
+    credit_at_reset_fall();
   endtask
 
   task automatic run_registers();
@@ -2311,8 +2654,10 @@ module vienne_ere_tb;
     register_expect(REG_ERROR_SEEN, 32'h5, '1, "ERROR_SEEN after BIST and the sweep");
     check_counters("after BIST");
     enable_engine();
+    finish_cell("after BIST");
     check_flag_edge("framing error after BIST", CASE_FRAMING, SEEN_FRAMING, FRAMING_ERRORS, 2, HEADER_EDGE,
                     32'h5);
+    interrupt_cell_by_stale_beats();
 
     // Reset in mid-traffic with every flag set, and a read in the first cycle after it
     set_all_flags();
@@ -2459,6 +2804,9 @@ module vienne_ere_tb;
     uncredited_beats     = 0;
     uncredited_sent      = -1;
     bist_beats           = 0;
+    stale_credits        = 0;
+    fabric_position      = 0;
+    credited_beats       = 0;
     credits_allowed      = 0;
     credit_limit         = 8;
     credit_peak          = 0;
@@ -2470,6 +2818,7 @@ module vienne_ere_tb;
     manager_gap          = 1;
     manager_hold         = 0;
     manager_junk         = 0;
+    manager_final_push   = 0;
     pool_size            = 4096;
     pool_drained         = 0;
     manager_peak         = 0;
@@ -2477,6 +2826,7 @@ module vienne_ere_tb;
     consumer_window      = 32;
     consumer_withhold    = 0;
     records_received     = 0;
+    flagged_records      = 0;
     request_count        = 0;
     monitor_address      = REG_ID;
     monitor_period       = 0;
@@ -2499,6 +2849,7 @@ module vienne_ere_tb;
     for (int l = 0; l < 4; l++) begin
       manager_owed[l]      = 0;
       manager_last_push[l] = -1000;
+      manager_allowance[l] = -1;
     end
 
     rst_n     = 1'b0;

diff --git a/design.json b/design.json
index db45897..7d3d4ce 100644
--- a/design.json
+++ b/design.json
@@ -55,6 +55,7 @@
       "+test=registers",
       "+test=drops",
       "+test=random",
+      "+test=error_seen",
       "+test=bist_fault +memory_fault"
     ]
   },
diff --git a/rtl/ere_registers.sv b/rtl/ere_registers.sv
index cf8db8f..305544e 100644
--- a/rtl/ere_registers.sv
+++ b/rtl/ere_registers.sv
@@ -55,6 +55,7 @@ module ere_registers
   localparam logic [9:0] WORD_QUEUE_LEVEL  = 10'h005;
   localparam logic [9:0] WORD_CREDITS      = 10'h006;
   localparam logic [9:0] WORD_COUNTERS     = 10'h010;
+  localparam logic [9:0] WORD_ERROR_SEEN   = 10'h01A;
   localparam logic [9:0] WORD_BIST_CONTROL = 10'h020;
   localparam logic [9:0] WORD_BIST_STATUS  = 10'h021;
   localparam logic [9:0] WORD_BIST_FAIL    = 10'h022;
@@ -126,12 +127,15 @@ module ere_registers
   logic                write_limit;
   logic                write_bist;
   logic [COUNTERS-1:0] write_counter;
+  logic                write_error_seen;
 
   assign write_access  = access && access_write;
   assign write_control = write_access && (access_word == WORD_CONTROL);
   assign write_limit   = write_access && (access_word == WORD_CREDIT_LIMIT);
   assign write_bist    = write_access && (access_word == WORD_BIST_CONTROL) && access_data[0];
 
+  assign write_error_seen = write_access && (access_word == WORD_ERROR_SEEN);
+
   always_comb begin
     for (int k = 0; k < COUNTERS; k++) begin
       write_counter[k] = write_access && (access_word == WORD_COUNTERS + 10'(k));
@@ -339,6 +343,30 @@ module ere_registers
     assign counter[k] = value;
   end
 
+  // ---------------------------------------------------------------------------
+  // Error summary
+  // ---------------------------------------------------------------------------
+  // A flag is set at its counter's edge and cleared by a write of 1. An event
+  // at the edge of the clearing write wins, as it does for a counter write.
+  logic [3:0] error_event;
+  logic [3:0] error_clear;
+  logic [3:0] error_seen;
+
+  assign error_event[0] = (increment[CRC_ERRORS] != '0);
+  assign error_event[1] = (increment[LENGTH_ERRORS] != '0);
+  assign error_event[2] = (increment[SEQUENCE_ERRORS] != '0);
+  assign error_event[3] = (increment[FRAMING_ERRORS] != '0);
+
+  assign error_clear = write_error_seen ? access_data[3:0] : 4'b0000;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      error_seen <= 4'b0000;
+    end else begin
+      error_seen <= error_event | (error_seen & ~error_clear);
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Read select
   // ---------------------------------------------------------------------------
@@ -349,6 +377,8 @@ module ere_registers
     if (access_word[9:4] == WORD_COUNTERS[9:4]) begin
       if (access_word[3:0] < 4'(COUNTERS)) begin
         read_value = counter[access_word[3:0]];
+      end else if (access_word == WORD_ERROR_SEEN) begin
+        read_value = 32'(error_seen);
       end
     end else begin
       case (access_word)
diff --git a/tb/ere_reference.sv b/tb/ere_reference.sv
index ab62e9b..d627e7a 100644
--- a/tb/ere_reference.sv
+++ b/tb/ere_reference.sv
@@ -24,6 +24,15 @@ package ere_reference;
     COUNTERS
   } counter_t;
 
+  // ERROR_SEEN bits
+  typedef enum int {
+    SEEN_CRC,
+    SEEN_LENGTH,
+    SEEN_SEQUENCE,
+    SEEN_FRAMING,
+    SEEN_FLAGS
+  } seen_t;
+
   function automatic logic [31:0] check_crc_byte(logic [31:0] crc, logic [7:0] value);
     logic [31:0] state;
     state = crc;
@@ -67,6 +76,11 @@ package ere_reference;
     int           dropped_bad;
     string        dropped_verdicts;
 
+    // Error events per ERROR_SEEN bit, at the header edge and at the stop edge
+    int           header_errors [SEEN_FLAGS];
+    int           stop_errors [SEEN_FLAGS];
+    bit           header_counted;
+
     function new(longint edge_number, logic [511:0] beat_data);
       capture          = edge_number;
       data             = beat_data;
@@ -75,6 +89,11 @@ package ere_reference;
       dropped_stops    = 0;
       dropped_bad      = 0;
       dropped_verdicts = "";
+      header_counted   = 0;
+      for (int f = 0; f < SEEN_FLAGS; f++) begin
+        header_errors[f] = 0;
+        stop_errors[f]   = 0;
+      end
       for (int l = 0; l < 4; l++) begin
         write[l]      = 0;
         context_id[l] = 0;
@@ -124,6 +143,7 @@ package ere_reference;
     beat_expect   beats [$];
     beat_expect   counted [$];
     record_expect records [$];
+    logic [3:0]   error_seen;
 
     // Cell position and the fragment carried across beats
     int           cell_index;
@@ -142,6 +162,7 @@ package ere_reference;
     function new();
       for (int i = 0; i < COUNTERS; i++)
         counter[i] = 0;
+      error_seen = '0;
       clear();
     endfunction
 
@@ -162,6 +183,19 @@ package ere_reference;
         counter[i] = 0;
     endfunction
 
+    // Engine reset. BIST and counter writes leave ERROR_SEEN alone.
+    function void reset();
+      clear();
+      clear_counters();
+      error_seen = '0;
+    endfunction
+
+    // ERROR_SEEN at one edge: a clearing write performed at the edge of an
+    // event loses to the event
+    function void error_edge(logic [3:0] events, logic [3:0] clear_bits);
+      error_seen = (error_seen & ~clear_bits) | events;
+    endfunction
+
     function void discard();
       counter[DISCARDS] += 1;
     endfunction
@@ -227,6 +261,7 @@ package ere_reference;
           if (fragment_sequence != state[c].expected) begin
             state[c].sequence_error = 1;
             counter[SEQUENCE_ERRORS] += 1;
+            beat.stop_errors[SEEN_SEQUENCE] += 1;
           end
           state[c].expected = fragment_sequence + 5'd1;
         end
@@ -239,6 +274,7 @@ package ere_reference;
         end else if (state[c].count + bytes > COUNT_MAX) begin
           state[c].length_error = 1;
           counter[LENGTH_ERRORS] += 1;
+          beat.stop_errors[SEEN_LENGTH] += 1;
         end else begin
           beat.any_write        = 1;
           beat.write[lane]      = 1;
@@ -256,8 +292,10 @@ package ere_reference;
       // only CRC_ERRORS shows.
       if (stop) begin
         bad = fragment_crc != RESIDUE;
-        if (bad)
+        if (bad) begin
           counter[CRC_ERRORS] += 1;
+          beat.stop_errors[SEEN_CRC] += 1;
+        end
         if (fragment_dropped) begin
           if (bad)
             verdict = "bad";
@@ -297,9 +335,11 @@ package ere_reference;
       logic [31:0] header;
 
       counter[BEATS] += 1;
-      if (sop != (cell_index == 0))
-        counter[FRAMING_ERRORS] += 1;
       beat = new(capture, data);
+      if (sop != (cell_index == 0)) begin
+        counter[FRAMING_ERRORS] += 1;
+        beat.header_errors[SEEN_FRAMING] += 1;
+      end
 
       k = 0;
       while (k < 4) begin
@@ -315,6 +355,7 @@ package ere_reference;
           fragment_chunks = (fragment_length + 8 + 15) / 16;
           if (fragment_length == 0 || cell_index * 4 + k + fragment_chunks > 16) begin
             counter[LENGTH_ERRORS] += 1;
+            beat.header_errors[SEEN_LENGTH] += 1;
             cell_skip = 1;
             break;
           end
diff --git a/tb/vienne_ere_tb.sv b/tb/vienne_ere_tb.sv
index 88cd13f..64edebb 100644
--- a/tb/vienne_ere_tb.sv
+++ b/tb/vienne_ere_tb.sv
@@ -21,6 +21,8 @@ module vienne_ere_tb;
   localparam logic [11:0] REG_QUEUE_LEVEL  = 12'h014;
   localparam logic [11:0] REG_CREDITS      = 12'h018;
   localparam logic [11:0] REG_COUNTERS     = 12'h040;
+  localparam logic [11:0] REG_ERROR_SEEN   = 12'h068;
+  localparam logic [11:0] REG_UNMAPPED     = 12'h06C;
   localparam logic [11:0] REG_BIST_CONTROL = 12'h080;
   localparam logic [11:0] REG_BIST_STATUS  = 12'h084;
   localparam logic [11:0] REG_BIST_FAIL    = 12'h088;
@@ -42,6 +44,7 @@ module vienne_ere_tb;
   localparam int PROBE_NONE       = 0;
   localparam int PROBE_READ       = 1;
   localparam int PROBE_WRITE      = 2;
+  localparam int PROBE_SEEN       = 3;
 
   // Held across reset into TRUNCATIONS, with both levels in both halves
   localparam logic [31:0] PROBE_DATA = 32'hA5C3_3C5A;
@@ -55,6 +58,13 @@ module vienne_ere_tb;
   // Edge after a beat's capture at which CRC_ERRORS takes its verdicts
   localparam int COUNT_EDGE       = 5;
 
+  // Edge after a beat's capture at which FRAMING_ERRORS and header length
+  // errors are counted
+  localparam int HEADER_EDGE      = 3;
+
+  // Reads per directed ERROR_SEEN step, one per cycle
+  localparam int WATCH_READS      = 16;
+
   // Cycles for which the model's count after an edge is kept
   localparam int COUNT_HISTORY    = 64;
 
@@ -164,6 +174,9 @@ module vienne_ere_tb;
   int             fabric_budget;
   int             fabric_delay;
   int             fabric_pause_percent;
+  int             fabric_sop_error_percent;
+  int             fabric_header_error_percent;
+  longint         accept_edges [$];
   longint         fabric_credits [$];
   int             uncredited_beats;
   longint         uncredited_sent;
@@ -218,6 +231,8 @@ module vienne_ere_tb;
   int             monitor_free_min;
   int             monitor_queue_max;
   int             monitor_staging_max;
+  int             monitor_seen_percent;
+  int             monitor_clear_percent;
 
   // CRC verdicts: the model's CRC_ERRORS and dropped fragments per edge
   int             crc_after [longint];
@@ -232,6 +247,14 @@ module vienne_ere_tb;
   int             dropped_judged;
   int             dropped_bad_judged;
 
+  // ERROR_SEEN after each edge, and the error events per bit since reset and
+  // before the edge of the bit's last clear
+  logic [3:0]     seen_after [longint];
+  int             error_events [SEEN_FLAGS];
+  int             error_base [SEEN_FLAGS];
+  int             seen_reads;
+  int             seen_clears;
+
   // CRC field flips, per shift and residue bit
   logic [31:0]    residue_flip [4][32];
 
@@ -260,6 +283,8 @@ module vienne_ere_tb;
         fail($sformatf("%0d dropped fragments counted by the model, %0d judged by a CRC_ERRORS read",
                        dropped_tracked, dropped_judged));
     end
+    $display("ERROR_SEEN read %0d times and cleared by %0d writes, model 0x%h at the end",
+             seen_reads, seen_clears, reference.error_seen);
     $display("counters: beats %0d pieces %0d packets %0d drops %0d crc %0d length %0d sequence %0d truncations %0d discards %0d framing %0d",
              $unsigned(reference.counter[BEATS]), $unsigned(reference.counter[PIECES]),
              $unsigned(reference.counter[PACKETS]), $unsigned(reference.counter[DROPS]),
@@ -350,11 +375,21 @@ module vienne_ere_tb;
       return;
     data = fabric_beats.pop_front();
     sop  = fabric_sops.pop_front();
+
+    // Zero length in the first header of a cell, and fab_sop on the wrong beat
+    if (sop && !data[31] && $urandom_range(99, 0) < fabric_header_error_percent)
+      data[19:12] = 8'd0;
+    if ($urandom_range(99, 0) < fabric_sop_error_percent)
+      sop = !sop;
+
     fab_valid = 1'b1;
     fab_sop   = sop;
     fab_data  = data;
     fabric_credits.delete(slot);
     reference.accept(data, sop, cycle + 1);
+    accept_edges.push_back(cycle + 1);
+    if (accept_edges.size() > 64)
+      void'(accept_edges.pop_front());
     if (measuring) begin
       if (first_accept < 0)
         first_accept = cycle + 1;
@@ -569,11 +604,29 @@ module vienne_ere_tb;
     crc_running      = 0;
     crc_offset       = 0;
     crc_checked_edge = cycle;
+    seen_after.delete();
+    for (int f = 0; f < SEEN_FLAGS; f++) begin
+      error_events[f] = 0;
+      error_base[f]   = 0;
+    end
   endfunction
 
   function automatic void track_counts();
     beat_expect beat;
     longint     old_edge;
+    int         edge_events [SEEN_FLAGS];
+    logic [3:0] events;
+    logic [3:0] clear_bits;
+    for (int f = 0; f < SEEN_FLAGS; f++)
+      edge_events[f] = 0;
+    foreach (reference.counted[i]) begin
+      beat = reference.counted[i];
+      if (!beat.header_counted && beat.capture + HEADER_EDGE <= cycle) begin
+        beat.header_counted = 1;
+        for (int f = 0; f < SEEN_FLAGS; f++)
+          edge_events[f] += beat.header_errors[f];
+      end
+    end
     dropped_count[cycle]     = 0;
     dropped_bad_count[cycle] = 0;
     dropped_verdicts[cycle]  = "";
@@ -587,10 +640,31 @@ module vienne_ere_tb;
         dropped_verdicts[cycle] = {dropped_verdicts[cycle], ", "};
       dropped_verdicts[cycle]   = {dropped_verdicts[cycle], beat.dropped_verdicts};
       dropped_tracked          += beat.dropped_stops;
+      for (int f = 0; f < SEEN_FLAGS; f++)
+        edge_events[f] += beat.stop_errors[f] + (beat.header_counted ? 0 : beat.header_errors[f]);
+      beat.header_counted = 1;
     end
     crc_after[cycle] = crc_running;
+
+    // ERROR_SEEN: this edge's events and the clearing writes performed at it
+    clear_bits = '0;
+    foreach (request_pending[i])
+      if (request_pending[i].write && request_pending[i].mode == REQUEST_TIMED &&
+          request_pending[i].address[11:2] == REG_ERROR_SEEN[11:2] &&
+          request_pending[i].sent + 2 == cycle)
+        clear_bits |= request_pending[i].data[3:0];
+    for (int f = 0; f < SEEN_FLAGS; f++) begin
+      events[f] = edge_events[f] > 0;
+      if (clear_bits[f])
+        error_base[f] = error_events[f];
+      error_events[f] += edge_events[f];
+    end
+    reference.error_edge(events, clear_bits);
+    seen_after[cycle] = reference.error_seen;
+
     old_edge = cycle - COUNT_HISTORY;
     if (crc_after.exists(old_edge)) begin
+      seen_after.delete(old_edge);
       crc_after.delete(old_edge);
       dropped_count.delete(old_edge);
       dropped_bad_count.delete(old_edge);
@@ -632,6 +706,21 @@ module vienne_ere_tb;
     crc_checked_edge = edge_number;
   endfunction
 
+  // Every timed read of ERROR_SEEN is judged against the model after the
+  // edge before the one that performs it
+  function automatic void check_error_seen(request_t request, logic [31:0] value);
+    longint edge_number;
+    edge_number = request.sent + 1;
+    if (!seen_after.exists(edge_number)) begin
+      fail($sformatf("ERROR_SEEN read after edge %0d, for which the model kept no value", edge_number));
+      return;
+    end
+    if (value !== {28'd0, seen_after[edge_number]})
+      fail($sformatf("ERROR_SEEN reads 0x%08h after edge %0d, expected 0x%08h",
+                     value, edge_number, {28'd0, seen_after[edge_number]}));
+    seen_reads += 1;
+  endfunction
+
   // ===========================================================================
   // Register port
   // ===========================================================================
@@ -667,6 +756,11 @@ module vienne_ere_tb;
                          cycle - request.sent));
         register_value[request.id] = reg_rdata;
         register_edge[request.id]  = request.sent + 2;
+        if (!request.write && request.mode == REQUEST_TIMED &&
+            request.address[11:2] == REG_ERROR_SEEN[11:2])
+          check_error_seen(request, reg_rdata);
+        if (request.write && request.address[11:2] == REG_ERROR_SEEN[11:2])
+          seen_clears += 1;
         if (request.monitor)
           observe_monitor(request, reg_rdata);
       end
@@ -708,11 +802,20 @@ module vienne_ere_tb;
       request_pending.push_back(request);
   endfunction
 
+  // The monitor mixes reads and random writes of ERROR_SEEN into its reads
   function automatic void drive_registers();
+    int pick;
     reg_req = 1'b0;
     if (request_queue.size() == 0 && monitor_period > 0 && !reset_active &&
-        cycle % monitor_period == 0)
-      void'(register_issue(1'b0, monitor_address, 0, REQUEST_TIMED, 1'b1));
+        cycle % monitor_period == 0) begin
+      pick = $urandom_range(99, 0);
+      if (pick < monitor_clear_percent)
+        void'(register_issue(1'b1, REG_ERROR_SEEN, $urandom, REQUEST_TIMED, 1'b1));
+      else if (pick < monitor_clear_percent + monitor_seen_percent)
+        void'(register_issue(1'b0, REG_ERROR_SEEN, 0, REQUEST_TIMED, 1'b1));
+      else
+        void'(register_issue(1'b0, monitor_address, 0, REQUEST_TIMED, 1'b1));
+    end
     if (request_queue.size() > 0)
       drive_request(request_queue.pop_front());
   endfunction
@@ -843,8 +946,7 @@ module vienne_ere_tb;
     consumer_credits = 0;
     request_queue.delete();
     request_pending.delete();
-    reference.clear();
-    reference.clear_counters();
+    reference.reset();
     forget_counts();
     ledger.restart(pool_size);
     for (int c = 0; c < 64; c++)
@@ -873,6 +975,8 @@ module vienne_ere_tb;
       // Register request and completion credit in the first cycle after rst_n rises
       if (probe == PROBE_WRITE)
         probe_id = register_issue(1'b1, REG_COUNTERS + 12'(4 * TRUNCATIONS), PROBE_DATA, REQUEST_HELD);
+      else if (probe == PROBE_SEEN)
+        probe_id = register_issue(1'b0, REG_ERROR_SEEN, 0, REQUEST_HELD);
       else
         probe_id = register_issue(1'b0, REG_CREDIT_LIMIT, 0, REQUEST_HELD);
       drive_request(request_queue.pop_front());
@@ -972,7 +1076,14 @@ module vienne_ere_tb;
 
   task automatic check_counters(string what);
     logic [31:0] value;
+    logic [3:0]  moved;
+    int          period;
     string       names [COUNTERS];
+
+    // The monitor pauses so that no clearing write is in flight during the reads
+    period         = monitor_period;
+    monitor_period = 0;
+    wait_cycles(4);
     names = '{"BEATS", "PIECES", "PACKETS", "DROPS", "CRC_ERRORS", "LENGTH_ERRORS",
               "SEQUENCE_ERRORS", "TRUNCATIONS", "DISCARDS", "FRAMING_ERRORS"};
     for (int i = 0; i < COUNTERS; i++) begin
@@ -980,6 +1091,16 @@ module vienne_ere_tb;
       if (value !== 32'(reference.counter[i]))
         fail($sformatf("%s: %s reads %0d, expected %0d", what, names[i], value, reference.counter[i]));
     end
+
+    // A bit is set exactly when its counter took events since reset or the
+    // bit's last clear
+    for (int f = 0; f < SEEN_FLAGS; f++)
+      moved[f] = error_events[f] != error_base[f];
+    register_read(REG_ERROR_SEEN, value);
+    if (value !== {28'd0, moved})
+      fail($sformatf("%s: ERROR_SEEN reads 0x%08h, the error counters moved since reset or their last clear give 0x%08h",
+                     what, value, {28'd0, moved}));
+    monitor_period = period;
   endtask
 
   // Pointers given and not yet used must sit in the FIFOs, apart from the few
@@ -1035,10 +1156,16 @@ module vienne_ere_tb;
     check_pointer_balance(what);
   endtask
 
-  // CRC_ERRORS is read in every cycle that the register port has free
-  function automatic void watch_crc_errors();
-    monitor_address = REG_COUNTERS + 12'(4 * CRC_ERRORS);
-    monitor_period  = 1;
+  // CRC_ERRORS is read in every cycle that the register port has free, with
+  // reads and clearing writes of ERROR_SEEN mixed in. Dropped fragments are
+  // judged from the first of these reads on.
+  function automatic void watch_crc_errors(int seen_percent = 20, int clear_percent = 2);
+    crc_checked_edge      = cycle;
+    dropped_tracked       = dropped_judged;
+    monitor_address       = REG_COUNTERS + 12'(4 * CRC_ERRORS);
+    monitor_period        = 1;
+    monitor_seen_percent  = seen_percent;
+    monitor_clear_percent = clear_percent;
   endfunction
 
   function automatic void require_dropped_verdicts(string what);
@@ -1802,13 +1929,423 @@ module vienne_ere_tb;
     source.sequence_error_percent  = 3;
     fabric_pause_percent           = 15;
     fabric_delay                   = 2;
+    fabric_sop_error_percent       = 1;
+    fabric_header_error_percent    = 2;
     bring_up(1);
-    watch_crc_errors();
+    watch_crc_errors(25, 3);
     traffic(4000, 20000);
     final_checks("random");
     require_dropped_verdicts("random");
   endtask
 
+  // ---------------------------------------------------------------------------
+  // ERROR_SEEN
+  // ---------------------------------------------------------------------------
+  localparam int CASE_CRC        = 0;
+  localparam int CASE_HEADER     = 1;
+  localparam int CASE_SATURATION = 2;
+  localparam int CASE_SEQUENCE   = 3;
+  localparam int CASE_FRAMING    = 4;
+  localparam int CASE_ALL        = 5;
+
+  // The fabric must hold credits enough to send a cell in four cycles
+  task automatic wait_credits(int count, string what);
+    longint start;
+    start = cycle;
+    while (fabric_credits.size() < count || fabric_credits[count - 1] > cycle) begin
+      @(ticked);
+      if (cycle - start > 1000) begin
+        fail($sformatf("%s: the fabric holds %0d credits, %0d are needed",
+                       what, fabric_credits.size(), count));
+        finish_run();
+      end
+    end
+  endtask
+
+  // Cell of one error case. Fragments that open a packet for the case are
+  // sent first. Beat sop_flip of the cell gets the wrong fab_sop.
+  task automatic error_cell(int error_case, int pass, output fabric_cell cell_buffer,
+                            output int sop_flip);
+    fabric_cell opening;
+    int         c;
+    c           = 2 * error_case + pass;
+    cell_buffer = new();
+    sop_flip    = -1;
+    case (error_case)
+      CASE_CRC:
+        fragment(cell_buffer, c, 1, 1, 40, 1'b1);
+      CASE_HEADER:
+        cell_buffer.add_raw_header(fragment_header(c, 1, 1, 0, 0));
+      CASE_SATURATION: begin
+        for (int f = 0; f < 66; f++) begin
+          opening = new();
+          fragment(opening, c, f == 0, 0, 248);
+          send_cell(opening);
+        end
+        wait_until_quiet(4000, "packet of 16,368 bytes");
+        fragment(cell_buffer, c, 0, 1, 32);
+      end
+      CASE_SEQUENCE: begin
+        opening = new();
+        fragment(opening, c, 1, 0, 8);
+        send_cell(opening);
+        wait_until_quiet(1000, "packet opened");
+        fragment(cell_buffer, c, 0, 1, 8, 1'b0, 3);
+      end
+      CASE_FRAMING: begin
+        fragment(cell_buffer, c, 1, 1, 200);
+        sop_flip = 2;
+      end
+      default: begin
+        // Beat 0: three CRC errors and a sequence error. Beat 1: a header of
+        // length 0 and fab_sop high.
+        opening = new();
+        fragment(opening, 24, 1, 0, 8);
+        send_cell(opening);
+        wait_until_quiet(1000, "packet opened");
+        for (int i = 0; i < 3; i++)
+          fragment(cell_buffer, 20 + i, 1, 1, 8, 1'b1);
+        fragment(cell_buffer, 24, 0, 1, 8, 1'b0, 2);
+        cell_buffer.add_raw_header(fragment_header(23, 1, 1, 0, 0));
+        sop_flip = 1;
+      end
+    endcase
+  endtask
+
+  function automatic void queue_error_cell(fabric_cell cell_buffer, int sop_flip);
+    fabric_send = 0;
+    cell_buffer.add_idle();
+    queue_cell(cell_buffer);
+    if (sop_flip >= 0)
+      fabric_sops[fabric_sops.size() - 4 + sop_flip] = !fabric_sops[fabric_sops.size() - 4 + sop_flip];
+    accept_edges.delete();
+  endfunction
+
+  // Sends the cell and reads one register in each of the next cycles.
+  // edges[i] is the edge after which values[i] holds.
+  task automatic watch_cell(fabric_cell cell_buffer, int sop_flip, logic [11:0] address,
+                            output longint edges [$], output logic [31:0] values [$],
+                            output longint captures [$]);
+    int ids [$];
+    wait_credits(4, "ERROR_SEEN step");
+    queue_error_cell(cell_buffer, sop_flip);
+    fabric_send = 1;
+    for (int i = 0; i < WATCH_READS; i++) begin
+      ids.push_back(register_issue(1'b0, address));
+      @(ticked);
+    end
+    edges.delete();
+    values.delete();
+    foreach (ids[i]) begin
+      register_wait(ids[i]);
+      edges.push_back(register_edge[ids[i]] - 1);
+      values.push_back(register_value[ids[i]]);
+    end
+    captures = accept_edges;
+    wait_until_quiet(2000, "ERROR_SEEN step");
+  endtask
+
+  // Reads before changes[k] show levels[k], and later ones the level after.
+  // Each change must fall between two reads on consecutive edges.
+  function automatic void expect_levels(string what, longint edges [$], logic [31:0] values [$],
+                                        longint changes [$], logic [31:0] levels [$]);
+    logic [31:0] expected;
+    int          level;
+    bit          before_read;
+    bit          after_read;
+    foreach (edges[i]) begin
+      level = 0;
+      foreach (changes[k])
+        if (edges[i] >= changes[k])
+          level = k + 1;
+      expected = levels[level];
+      if (values[i] !== expected)
+        fail($sformatf("%s: read after edge %0d gives 0x%08h, expected 0x%08h",
+                       what, edges[i], values[i], expected));
+    end
+    foreach (changes[k]) begin
+      before_read = 0;
+      after_read  = 0;
+      foreach (edges[i]) begin
+        before_read |= edges[i] == changes[k] - 1;
+        after_read  |= edges[i] == changes[k];
+      end
+      if (!before_read || !after_read)
+        fail($sformatf("%s: no reads after edges %0d and %0d", what, changes[k] - 1, changes[k]));
+    end
+  endfunction
+
+  // One error case, sent twice. ERROR_SEEN is read in every cycle of the
+  // first, and the counter in every cycle of the second. Both must change at
+  // the counter's edge, and the other bits keep their value (others). A
+  // write of the bit alone then clears it.
+  task automatic check_flag_edge(string what, int error_case, int flag, int counter_index,
+                                 int beat, int event_edge, logic [31:0] others = 0);
+    fabric_cell  cell_buffer;
+    int          sop_flip;
+    longint      edges [$];
+    logic [31:0] values [$];
+    longint      captures [$];
+    longint      changes [$];
+    logic [31:0] levels [$];
+    logic [31:0] count;
+
+    error_cell(error_case, 0, cell_buffer, sop_flip);
+    watch_cell(cell_buffer, sop_flip, REG_ERROR_SEEN, edges, values, captures);
+    changes = '{captures[beat] + event_edge};
+    levels  = '{others, others | (32'd1 << flag)};
+    expect_levels({what, ", ERROR_SEEN"}, edges, values, changes, levels);
+
+    error_cell(error_case, 1, cell_buffer, sop_flip);
+    count = 32'(reference.counter[counter_index]);
+    watch_cell(cell_buffer, sop_flip, REG_COUNTERS + 12'(4 * counter_index), edges, values, captures);
+    changes = '{captures[beat] + event_edge};
+    levels  = '{count, count + 1};
+    expect_levels({what, ", counter"}, edges, values, changes, levels);
+
+    register_write(REG_ERROR_SEEN, 32'd1 << flag);
+    register_expect(REG_ERROR_SEEN, others, '1, {what, ", cleared alone"});
+  endtask
+
+  // Write and a read of ERROR_SEEN in the next cycle
+  task automatic clear_and_read(logic [31:0] data, logic [31:0] expected, string what);
+    int write_id;
+    int read_id;
+    write_id = register_issue(1'b1, REG_ERROR_SEEN, data);
+    read_id  = register_issue(1'b0, REG_ERROR_SEEN);
+    register_wait(write_id);
+    register_wait(read_id);
+    if (register_edge[read_id] != register_edge[write_id] + 1)
+      fail($sformatf("%s: the read did not follow the write in the next cycle", what));
+    if (register_value[read_id] !== expected)
+      fail($sformatf("%s: ERROR_SEEN reads 0x%08h after a write of 0x%08h, expected 0x%08h",
+                     what, register_value[read_id], data, expected));
+  endtask
+
+  task automatic set_all_flags();
+    fabric_cell cell_buffer;
+    int         sop_flip;
+    error_cell(CASE_ALL, 0, cell_buffer, sop_flip);
+    queue_error_cell(cell_buffer, sop_flip);
+    fabric_send = 1;
+    wait_until_quiet(2000, "every flag set");
+    register_expect(REG_ERROR_SEEN, 32'hF, '1, "every flag set");
+  endtask
+
+  // Sends the cell and performs a write at edge E + shift, where E is the
+  // edge at which beat `beat` reaches its counter. A read of read_address
+  // follows in the next cycle.
+  task automatic write_at_event(int error_case, int shift, logic [11:0] address,
+                                logic [31:0] data, logic [11:0] read_address,
+                                output logic [31:0] read_value);
+    fabric_cell cell_buffer;
+    int         sop_flip;
+    int         beat;
+    int         event_edge;
+    longint     event_at;
+    longint     start;
+    int         write_id;
+    int         read_id;
+    error_cell(error_case, 0, cell_buffer, sop_flip);
+    beat       = error_case == CASE_FRAMING ? 2 : 0;
+    event_edge = error_case == CASE_FRAMING ? HEADER_EDGE : COUNT_EDGE;
+    wait_credits(4, "write at an event");
+    queue_error_cell(cell_buffer, sop_flip);
+    fabric_send = 1;
+    start = cycle;
+    while (accept_edges.size() <= beat) begin
+      @(ticked);
+      if (cycle - start > 100) begin
+        fail("write at an event: the cell was not sent");
+        finish_run();
+      end
+    end
+
+    // A request issued now is sent in the next cycle and performed two edges later
+    event_at = accept_edges[beat] + event_edge;
+    while (cycle < event_at + shift - 3)
+      @(ticked);
+    write_id = register_issue(1'b1, address, data);
+    read_id  = register_issue(1'b0, read_address);
+    register_wait(write_id);
+    register_wait(read_id);
+    if (register_edge[write_id] != event_at + shift)
+      fail($sformatf("write at an event: performed at edge %0d, meant for edge %0d",
+                     register_edge[write_id], event_at + shift));
+    read_value = register_value[read_id];
+    wait_until_quiet(2000, "write at an event");
+  endtask
+
+  task automatic run_error_seen();
+    logic [31:0] value;
+    logic [31:0] expected;
+    fabric_cell  cell_buffer;
+    int          sop_flip;
+    longint      edges [$];
+    logic [31:0] values [$];
+    longint      captures [$];
+    longint      changes [$];
+    logic [31:0] levels [$];
+    int          figure;
+    int          stale;
+    int          probe;
+    logic [31:0] written [SEEN_FLAGS];
+    int          counters [SEEN_FLAGS];
+
+    source.use_contexts(32, 16);
+    source.packet_min = 64;
+    source.packet_max = 400;
+    bring_up(1);
+    fabric_auto = 0;
+
+    // Reset value and the unmapped word after it
+    register_expect(REG_ERROR_SEEN, 32'd0, '1, "ERROR_SEEN after reset");
+    register_expect(REG_UNMAPPED, 32'd0, '1, "0x06C after reset");
+
+    // Each flag with its own counter, at the counter's edge
+    check_flag_edge("CRC error", CASE_CRC, SEEN_CRC, CRC_ERRORS, 0, COUNT_EDGE);
+    check_flag_edge("header length error", CASE_HEADER, SEEN_LENGTH, LENGTH_ERRORS, 0, HEADER_EDGE);
+    check_flag_edge("byte-count saturation", CASE_SATURATION, SEEN_LENGTH, LENGTH_ERRORS, 0, COUNT_EDGE);
+    check_flag_edge("sequence error", CASE_SEQUENCE, SEEN_SEQUENCE, SEQUENCE_ERRORS, 0, COUNT_EDGE);
+    check_flag_edge("framing error", CASE_FRAMING, SEEN_FRAMING, FRAMING_ERRORS, 2, HEADER_EDGE);
+    check_counters("each flag");
+
+    // Several events in one cycle: framing and length at beat 1's header
+    // edge, three CRC errors and a sequence error at beat 0's stop edge
+    error_cell(CASE_ALL, 0, cell_buffer, sop_flip);
+    watch_cell(cell_buffer, sop_flip, REG_ERROR_SEEN, edges, values, captures);
+    if (captures[1] != captures[0] + 1)
+      fail("several events: beats 0 and 1 were not captured at consecutive edges");
+    changes = '{captures[1] + HEADER_EDGE, captures[0] + COUNT_EDGE};
+    levels  = '{32'h0, 32'hA, 32'hF};
+    expect_levels("several events, ERROR_SEEN", edges, values, changes, levels);
+    error_cell(CASE_ALL, 1, cell_buffer, sop_flip);
+    value = 32'(reference.counter[CRC_ERRORS]);
+    watch_cell(cell_buffer, sop_flip, REG_COUNTERS + 12'(4 * CRC_ERRORS), edges, values, captures);
+    changes = '{captures[0] + COUNT_EDGE};
+    levels  = '{value, value + 3};
+    expect_levels("several events, CRC_ERRORS", edges, values, changes, levels);
+    check_counters("several events");
+
+    // Writes of 0 and of the unnamed bits change nothing, then single bits,
+    // pairs and all four are cleared. Each read follows its write at once.
+    clear_and_read(32'h0000_0000, 32'hF, "write of 0");
+    clear_and_read(32'hFFFF_FFF0, 32'hF, "write of bits 31:4");
+    clear_and_read(32'h0000_0002, 32'hD, "length cleared");
+    clear_and_read(32'h0000_0009, 32'h4, "crc and framing cleared");
+    clear_and_read(32'h0000_0000, 32'h4, "write of 0 with one flag set");
+    clear_and_read(32'h0000_0004, 32'h0, "sequence cleared");
+    set_all_flags();
+    clear_and_read(32'h0000_000F, 32'h0, "all four cleared together");
+
+    // Bits 31:4 and 0x06C read 0 after writes of all ones. A write to 0x06C
+    // leaves ERROR_SEEN alone, and address bits 1:0 are ignored.
+    set_all_flags();
+    register_write(REG_UNMAPPED, 32'hFFFF_FFFF);
+    register_expect(REG_UNMAPPED, 32'd0, '1, "0x06C after a write of all ones");
+    register_expect(REG_ERROR_SEEN, 32'hF, '1, "ERROR_SEEN after a write to 0x06C");
+    register_expect(REG_ERROR_SEEN | 12'h2, 32'hF, '1, "ERROR_SEEN read at 0x06A");
+    register_write(REG_ERROR_SEEN | 12'h3, 32'h1);
+    register_expect(REG_ERROR_SEEN, 32'hE, '1, "ERROR_SEEN written at 0x06B");
+    clear_and_read(32'hFFFF_FFFF, 32'h0, "write of all ones");
+    register_expect(REG_UNMAPPED, 32'd0, '1, "0x06C");
+
+    // Clear one edge before, at and one edge after a CRC event. The event
+    // wins at its own edge, and the read right after shows it.
+    for (int shift = -1; shift <= 1; shift++) begin
+      set_all_flags();
+      write_at_event(CASE_CRC, shift, REG_ERROR_SEEN, 32'hF, REG_ERROR_SEEN, value);
+      expected = shift == 0 ? 32'h1 : 32'h0;
+      if (value !== expected)
+        fail($sformatf("clear %0d edges from a CRC event: the read right after gives 0x%08h, expected 0x%08h",
+                       shift, value, expected));
+      register_expect(REG_ERROR_SEEN, shift <= 0 ? 32'h1 : 32'h0, '1,
+                      $sformatf("clear %0d edges from a CRC event", shift));
+    end
+    check_counters("clear at a CRC event");
+
+    // The same at the header edge of a framing error
+    set_all_flags();
+    write_at_event(CASE_FRAMING, 0, REG_ERROR_SEEN, 32'hF, REG_ERROR_SEEN, value);
+    if (value !== 32'h8)
+      fail($sformatf("clear at a framing event: the read right after gives 0x%08h, expected 0x00000008", value));
+    clear_and_read(32'h8, 32'h0, "framing cleared");
+
+    // A counter written at its own event edge keeps the event, and its flag is set
+    write_at_event(CASE_CRC, 0, REG_COUNTERS + 12'(4 * CRC_ERRORS), 32'h5A5A_0000, REG_ERROR_SEEN, value);
+    reference.counter[CRC_ERRORS] = 32'h5A5A_0001;
+    if (value !== 32'h1)
+      fail($sformatf("CRC_ERRORS written at its event: ERROR_SEEN reads 0x%08h right after, expected 0x00000001",
+                     value));
+    register_expect(REG_COUNTERS + 12'(4 * CRC_ERRORS), 32'h5A5A_0001, '1, "CRC_ERRORS written at its event");
+    clear_and_read(32'h1, 32'h0, "crc cleared");
+
+    // Counter writes leave the flags alone, both clear and set
+    written = '{32'h0000_0100, 32'h0000_0007, 32'h8000_0000, 32'hFFFF_FFFF};
+    counters = '{CRC_ERRORS, LENGTH_ERRORS, SEQUENCE_ERRORS, FRAMING_ERRORS};
+    for (int f = 0; f < SEEN_FLAGS; f++) begin
+      register_write(REG_COUNTERS + 12'(4 * counters[f]), written[f]);
+      reference.counter[counters[f]] = int'(written[f]);
+    end
+    register_expect(REG_ERROR_SEEN, 32'h0, '1, "counters written with the flags clear");
+    set_all_flags();
+    for (int f = 0; f < SEEN_FLAGS; f++) begin
+      register_write(REG_COUNTERS + 12'(4 * counters[f]), 32'd0);
+      reference.counter[counters[f]] = 0;
+    end
+    register_expect(REG_ERROR_SEEN, 32'hF, '1, "counters written with the flags set");
+    check_counters("counter writes");
+
+    // BIST leaves crc and sequence set, and length and framing clear
+    register_write(REG_ERROR_SEEN, 32'hA);
+    disable_engine();
+    drain("before BIST");
+    stale = fabric_credits.size();
+    run_bist(0, 0, 32'h0, figure);
+    register_expect(REG_ERROR_SEEN, 32'h5, '1, "ERROR_SEEN when BIST is done");
+    wait_status(STATUS_INIT_DONE, 1'b1, 3000, "initialization after BIST");
+    bist_beats = stale;
+    while (bist_beats > 0)
+      @(ticked);
+    wait_cycles(12);
+    register_expect(REG_ERROR_SEEN, 32'h5, '1, "ERROR_SEEN after BIST and the sweep");
+    check_counters("after BIST");
+    enable_engine();
+    check_flag_edge("framing error after BIST", CASE_FRAMING, SEEN_FRAMING, FRAMING_ERRORS, 2, HEADER_EDGE,
+                    32'h5);
+
+    // Reset in mid-traffic with every flag set, and a read in the first cycle after it
+    set_all_flags();
+    source.crc_error_percent      = 10;
+    source.sequence_error_percent = 10;
+    fabric_sop_error_percent      = 2;
+    fabric_header_error_percent   = 5;
+    fabric_budget = 100000;
+    fabric_auto   = 1;
+    fabric_send   = 1;
+    wait_cycles(400);
+    register_expect(REG_ERROR_SEEN, 32'hF, '1, "ERROR_SEEN in traffic with errors");
+    fabric_auto = 0;
+    consumer_withhold = 1;
+    reset_engine(6, PROBE_SEEN, probe);
+    register_wait(probe);
+    if (register_value[probe] !== 32'd0)
+      fail($sformatf("ERROR_SEEN read in the first cycle after reset gives 0x%08h, expected 0",
+                     register_value[probe]));
+    wait_status(STATUS_INIT_DONE, 1'b1, 3000, "initialization after reset");
+    register_expect(REG_ERROR_SEEN, 32'd0, '1, "ERROR_SEEN after reset in mid-traffic");
+    check_counters("after reset");
+    consumer_withhold = 0;
+
+    // Random traffic with errors, and ERROR_SEEN read and cleared among CRC_ERRORS reads
+    enable_engine();
+    watch_crc_errors(30, 4);
+    traffic(1600, 10000);
+    final_checks("ERROR_SEEN");
+    if (seen_clears < 10)
+      fail($sformatf("only %0d writes to ERROR_SEEN", seen_clears));
+  endtask
+
   // ---------------------------------------------------------------------------
   // CRC field errors that move the residue by exactly one bit
   // ---------------------------------------------------------------------------
@@ -1946,6 +2483,12 @@ module vienne_ere_tb;
     monitor_free_min     = 64;
     monitor_queue_max    = 0;
     monitor_staging_max  = 0;
+    monitor_seen_percent = 0;
+    monitor_clear_percent = 0;
+    fabric_sop_error_percent    = 0;
+    fabric_header_error_percent = 0;
+    seen_reads           = 0;
+    seen_clears          = 0;
     crc_reads            = 0;
     dropped_tracked      = 0;
     dropped_judged       = 0;
@@ -1990,6 +2533,7 @@ module vienne_ere_tb;
       "registers":          run_registers();
       "drops":              run_drops();
       "random":             run_random();
+      "error_seen":         run_error_seen();
       default:              fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();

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

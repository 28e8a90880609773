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

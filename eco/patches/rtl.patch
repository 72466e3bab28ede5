--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -20,6 +20,7 @@
   output logic        base_valid,
   output logic        base_wait,
   output logic        invalidate,
+  output logic        cache_disable,
   input  logic        intake_empty,
   input  logic        slots_idle
 );
@@ -29,6 +30,7 @@
   localparam logic [2:0] HIT_COUNT = 3'd2;
   localparam logic [2:0] MISS_COUNT = 3'd3;
   localparam logic [2:0] STATUS = 3'd4;
+  localparam logic [2:0] CONTROL = 3'd5;
 
   // apb side
   logic        request;
@@ -72,6 +74,7 @@
   logic        write_base;
   logic        write_hit;
   logic        write_miss;
+  logic        write_control;
   logic [31:0] read_value;
   logic        answer_clk;
   logic        base_clk;
@@ -100,7 +103,7 @@
   // apb decode
   assign access = apb_psel & apb_penable & !response;
   assign select = apb_paddr[4:2];
-  assign address_valid = (apb_paddr[11:5] == 7'd0) & (apb_paddr[1:0] == 2'd0) & (select <= STATUS);
+  assign address_valid = (apb_paddr[11:5] == 7'd0) & (apb_paddr[1:0] == 2'd0) & (select <= CONTROL);
   assign access_error = !address_valid | (apb_pwrite & (select == STATUS));
 
   // an owned request belongs to the access still waiting on the bus
@@ -169,6 +172,7 @@
   assign perform = serve & !reset_notice;
   assign write_hit = perform & held_write & (held_select == HIT_COUNT);
   assign write_miss = perform & held_write & (held_select == MISS_COUNT);
+  assign write_control = perform & held_write & (held_select == CONTROL);
 
   // a base write holds intake off, and is performed and answered once every
   // accepted ray has read its record. a request withdrawn by an apb reset
@@ -221,6 +225,7 @@
       HIT_COUNT: read_value = hit_count;
       MISS_COUNT: read_value = miss_count;
       STATUS: read_value = {31'd0, base_valid};
+      CONTROL: read_value = {31'd0, cache_disable};
       default: read_value = 32'd0;
     endcase
   end
@@ -243,6 +248,15 @@
   end
 
   // registers
+  // an apb reset alone leaves the control bit as it is
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      cache_disable <= 1'b0;
+    end else if (write_control) begin
+      cache_disable <= held_wdata[0];
+    end
+  end
+
   clock_gate u_base_gate (
     .clk(clk),
     .enable(write_base | reset),
--- a/rtl/instance_cache.sv
+++ b/rtl/instance_cache.sv
@@ -19,6 +19,7 @@
   output logic [5:0]   bypass_slot,
   output logic [5:0]   bypass_line,
   input  logic         invalidate,
+  input  logic         cache_disable,
   input  logic [31:0]  record_base,
   input  logic         base_write,
   output logic         slots_idle,
@@ -85,6 +86,9 @@
   logic [1:0]  found_state;
   logic [9:0]  found_tag;
   logic        found_readers;
+  logic        found_valid;
+  logic        found_pending;
+  logic        found_replaceable;
   logic        tag_match;
   logic        hit;
   logic        attach;
@@ -142,9 +146,16 @@
   assign found_readers = line_occupied[active_line];
   assign tag_match = found_tag == active_tag;
 
-  assign hit = (found_state == VALID) & tag_match;
-  assign attach = (found_state == PENDING) & tag_match;
-  assign take = (found_state == INVALID) | ((found_state == VALID) & !tag_match & !found_readers);
+  // with the cache disabled, a valid or pending line of the ray's own tag
+  // counts as a line of another tag. the terms sit on the line state, clear
+  // of the tag compare, which ends the lookup's longest path
+  assign found_valid = (found_state == VALID) & !cache_disable;
+  assign found_pending = (found_state == PENDING) & !cache_disable;
+  assign found_replaceable = (found_state == VALID) & cache_disable & !found_readers;
+
+  assign hit = found_valid & tag_match;
+  assign attach = found_pending & tag_match;
+  assign take = (found_state == INVALID) | ((found_state == VALID) & !tag_match & !found_readers) | found_replaceable;
   assign lookup_locks = active & (hit | attach | take);
 
   // a ray attached in the cycle of the last beat is ready at once
--- a/rtl/solleret_itu.sv
+++ b/rtl/solleret_itu.sv
@@ -56,6 +56,7 @@
   logic         base_valid;
   logic         base_wait;
   logic         invalidate;
+  logic         cache_disable;
   logic         intake_empty;
   logic         slots_idle;
   logic         hit_event;
@@ -152,6 +153,7 @@
     .base_valid(base_valid),
     .base_wait(base_wait),
     .invalidate(invalidate),
+    .cache_disable(cache_disable),
     .intake_empty(intake_empty),
     .slots_idle(slots_idle)
   );
@@ -207,6 +209,7 @@
     .bypass_slot(bypass_slot),
     .bypass_line(bypass_line),
     .invalidate(invalidate),
+    .cache_disable(cache_disable),
     .record_base(record_base),
     .base_write(base_write),
     .slots_idle(slots_idle),

--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -179,9 +179,18 @@
   assign base_write = write_base;
   assign answer = serve & !base_wait;
 
+  // a core reset leaves the acknowledge alone, so that a request is answered
+  // once and its answer words stay put until the apb side has taken them
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (answer) begin
+      acknowledge <= 1'b1;
+    end else if (!request_seen) begin
       acknowledge <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
       reset_notice <= 1'b1;
       notice_count <= 5'd31;
       barrier <= 1'b0;
@@ -189,11 +198,6 @@
       base_valid <= 1'b0;
       invalidate <= 1'b0;
     end else begin
-      if (answer) begin
-        acknowledge <= 1'b1;
-      end else if (!request_seen) begin
-        acknowledge <= 1'b0;
-      end
       if (notice_count != 5'd0) begin
         notice_count <= notice_count - 5'd1;
       end

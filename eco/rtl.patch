diff --git a/rtl/ppc_part_record.v b/rtl/ppc_part_record.v
index 80516fc..ce149c2 100644
--- a/rtl/ppc_part_record.v
+++ b/rtl/ppc_part_record.v
@@ -205,6 +205,9 @@ module ppc_part_record #(
     // RESULT REGISTERS
     wire sample = ~slot_c[17] & valid_b & ~missing_b & (newest_b != base);
 
+    // A call of intensity 0 (x1 below 16) carries quality 0.
+    wire [5:0] call_quality = (intensity != 8'd0) ? quality : 6'd0;
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             call_valid <= 1'b0;
@@ -220,7 +223,7 @@ module ppc_part_record #(
             call_data <= 33'd0;
             est_data  <= 37'd0;
         end else begin
-            call_data <= {valid_b, slot_c[15:0], base, quality, intensity};
+            call_data <= {valid_b, slot_c[15:0], base, call_quality, intensity};
             est_data  <= {slot_c[16], y_hold, lead_term, x_lag};
         end
     end

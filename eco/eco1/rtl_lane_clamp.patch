--- a/rtl/dcs_lane.sv
+++ b/rtl/dcs_lane.sv
@@ -448,11 +448,12 @@
 
     assign shifted = $signed(stage4_sum[g]) >>> stage4_shift;
 
+    // -128 saturates to -127 as well, so that every result has an INT8 negation.
     always_comb begin
       if (!shifted[17] && shifted[16:7] != '0) begin
         group_result[g] = 8'h7f;
-      end else if (shifted[17] && shifted[16:7] != '1) begin
-        group_result[g] = 8'h80;
+      end else if (shifted[17] && (shifted[16:7] != '1 || shifted[6:0] == '0)) begin
+        group_result[g] = 8'h81;
       end else begin
         group_result[g] = shifted[7:0];
       end

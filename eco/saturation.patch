diff --git a/rtl/pucch_correlator.sv b/rtl/pucch_correlator.sv
index 8765c5f..e0c0340 100644
--- a/rtl/pucch_correlator.sv
+++ b/rtl/pucch_correlator.sv
@@ -344,10 +344,12 @@ module pucch_correlator
   for (genvar m = 0; m < 12; m++) begin : g_drain
     for (genvar part = 0; part < 2; part++) begin : g_part
       localparam int V = 2 * m + part;
+      logic sign;
 
       assign scaled[V] = transformed[m][part] >>> grid_shift;
       assign scaled_overflow[V] = ((transformed[m][part][19:9] ^ {11{transformed[m][part][20]}}) & overflow_mask) != '0;
-      assign drain_select[V] = scaled[V][9:0];
+      assign sign = transformed[m][part][20];
+      assign drain_select[V] = scaled_overflow[V] ? {sign, {9{!sign}}} : scaled[V][9:0];
     end
   end
 

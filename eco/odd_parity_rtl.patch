--- a/rtl/rpb_parity.sv
+++ b/rtl/rpb_parity.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// rpb_parity.sv          Even parity of a unit's data groups
+// rpb_parity.sv          Odd parity of a unit's data groups
 // ============================================================================
 
 module rpb_parity (
@@ -8,7 +8,7 @@
 );
 
   for (genvar j = 0; j < 16; j++) begin : g_group
-    assign parity[j] = ^data[15*j +: 15];
+    assign parity[j] = ~^data[15*j +: 15];
   end
 
 endmodule

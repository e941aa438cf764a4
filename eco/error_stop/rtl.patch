diff -ru a/rtl/rename.sv b/rtl/rename.sv
--- a/rtl/rename.sv
+++ b/rtl/rename.sv
@@ -245,6 +245,8 @@
     .flags_free_count(flags_free_count),
     .err_clear(err_clear),
     .err_credit(err_credit),
+    .err_open(err_open),
+    .err_retire(err_retire),
     .in_valid(in_valid),
     .in_lane_valid(in_lane_valid),
     .in_dst_write(in_dst_write),
diff -ru a/rtl/rename_ingress.sv b/rtl/rename_ingress.sv
--- a/rtl/rename_ingress.sv
+++ b/rtl/rename_ingress.sv
@@ -37,6 +37,8 @@
   input  logic [8:0] flags_free_count,
   input  logic err_clear,
   output logic err_credit,
+  input  logic err_open,
+  input  logic err_retire,
 
   // IN register, group control
   output logic in_valid,
@@ -222,8 +224,9 @@
     end
   end
 
-  // dec_ready for the next cycle, with and without a group accepted now
-  assign allow = ~hold & ~fl_valid & ~flush_q & ~copy_busy;
+  // dec_ready for the next cycle, with and without a group accepted now; a recorded protocol error stops
+  // renaming as HOLD does, until ERR_CLEAR or a core reset clears it (release 1.4)
+  assign allow = ~hold & ~err_open & ~err_retire & ~err_credit & ~fl_valid & ~flush_q & ~copy_busy;
 
   assign idle_ok = (int_free_count >= 9'(in_int_count) + 9'(NUM_LANES))
                  & (vec_free_count >= 9'(in_vec_count) + 9'(NUM_LANES))

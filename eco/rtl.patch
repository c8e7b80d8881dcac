diff -ru a/rtl/hga_ctrl.sv b/rtl/hga_ctrl.sv
--- a/rtl/hga_ctrl.sv
+++ b/rtl/hga_ctrl.sv
@@ -115,11 +115,12 @@
   localparam logic [9:0] REG_FILL_WAITS  = 10'h015;
   localparam logic [9:0] REG_RESULT_WAITS = 10'h016;
 
-  // Register map version in ID[15:8]: 2 adds FILL_WAITS and RESULT_WAITS
+  // Register map version in ID[15:8]: 2 adds FILL_WAITS and RESULT_WAITS, 3 adds
+  // STATUS.RESULT_VALID
   logic [7:0] map_version;
 
   hga_version_ties #(
-    .VERSION (8'h02)
+    .VERSION (8'h03)
   ) u_version (
     .version (map_version)
   );
@@ -355,6 +356,8 @@
 
   // Read mux
   // Core values read as their reset values while the core domain is held in reset.
+  // res_valid falls at the edge at which core_up falls and rises only after core_up has
+  // risen, so STATUS.RESULT_VALID takes it without the mask.
   logic        core_up;
   logic [9:0]  read_index;
   logic [31:0] read_value;
@@ -370,8 +373,8 @@
     case (read_index)
       REG_ID:          read_value = {16'h4847, map_version, 8'(LANES)};
       REG_CONTROL:     read_value = '0;
-      REG_STATUS:      read_value = {28'd0, core_up & restart_wait, ~core_up, core_up & load_open,
-                                     core_up & core_busy};
+      REG_STATUS:      read_value = {27'd0, st_res_valid, core_up & restart_wait, ~core_up,
+                                     core_up & load_open, core_up & core_busy};
       REG_ERROR:       read_value = {28'd0, error_axi,
                                      {error_fill_first, error_ring_overfill, error_bad_desc} & {3{core_up}}};
       REG_SLOPE:       read_value = {24'd0, reg_slope};

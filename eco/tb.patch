--- a/tb/hga_tile_tb.sv
+++ b/tb/hga_tile_tb.sv
@@ -807,8 +807,8 @@
   task automatic check_id();
     logic [31:0] id;
     read_register(ADDR_ID, id);
-    if (id[31:8] != 24'h4847_01 || (id[7:0] != 8'd32 && id[7:0] != 8'd16))
-      fail($sformatf("ID expected 0x484701 with 16 or 32 lanes, got 0x%08h", id));
+    if (id[31:8] != 24'h4847_02 || (id[7:0] != 8'd32 && id[7:0] != 8'd16))
+      fail($sformatf("ID expected 0x484702 with 16 or 32 lanes, got 0x%08h", id));
   endtask
 
   // Three reads sent back to back while the first read data is held back

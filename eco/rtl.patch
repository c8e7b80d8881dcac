--- a/rtl/hga_ctrl.sv
+++ b/rtl/hga_ctrl.sv
@@ -73,6 +73,8 @@
 
   input  logic         st_neighbor,
   input  logic         st_conflict,
+  input  logic         st_res_valid,
+  input  logic         st_res_ready,
   input  logic         st_lat_valid,
   input  logic [3:0]   st_lat
 );
@@ -110,6 +112,11 @@
   localparam logic [9:0] REG_CYCLES      = 10'h011;
   localparam logic [9:0] REG_CONFLICTS   = 10'h012;
   localparam logic [9:0] REG_MAX_LATENCY = 10'h013;
+  localparam logic [9:0] REG_FILL_WAITS  = 10'h015;
+  localparam logic [9:0] REG_RESULT_WAITS = 10'h016;
+
+  // Register map version in ID[15:8]: 2 adds FILL_WAITS and RESULT_WAITS
+  localparam logic [7:0] MAP_VERSION = 8'h02;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -134,6 +141,8 @@
   logic [31:0] count_cycles;
   logic [31:0] count_conflicts;
   logic [3:0]  max_latency;
+  logic [31:0] count_fill_waits;
+  logic [31:0] count_result_waits;
 
   // Write entry registers
   logic        aw_full;
@@ -197,7 +206,8 @@
     case (write_index)
       REG_ID, REG_CONTROL, REG_STATUS, REG_ERROR, REG_SLOPE, REG_SCORE, REG_REQUANT,
       REG_BETA0, REG_BETA1, REG_BETA2, REG_BETA3,
-      REG_NEIGHBORS, REG_CYCLES, REG_CONFLICTS, REG_MAX_LATENCY: write_mapped = 1'b1;
+      REG_NEIGHBORS, REG_CYCLES, REG_CONFLICTS, REG_MAX_LATENCY,
+      REG_FILL_WAITS, REG_RESULT_WAITS: write_mapped = 1'b1;
       default: write_mapped = 1'b0;
     endcase
   end
@@ -352,7 +362,7 @@
     read_value  = '0;
     read_mapped = 1'b1;
     case (read_index)
-      REG_ID:          read_value = {16'h4847, 8'h01, 8'(LANES)};
+      REG_ID:          read_value = {16'h4847, MAP_VERSION, 8'(LANES)};
       REG_CONTROL:     read_value = '0;
       REG_STATUS:      read_value = {28'd0, core_up & restart_wait, ~core_up, core_up & load_open,
                                      core_up & core_busy};
@@ -369,6 +379,8 @@
       REG_CYCLES:      read_value = count_cycles & {32{core_up}};
       REG_CONFLICTS:   read_value = count_conflicts & {32{core_up}};
       REG_MAX_LATENCY: read_value = {28'd0, max_latency & {4{core_up}}};
+      REG_FILL_WAITS:  read_value = count_fill_waits & {32{core_up}};
+      REG_RESULT_WAITS: read_value = count_result_waits & {32{core_up}};
       default:         read_mapped = 1'b0;
     endcase
   end
@@ -871,14 +883,34 @@
     end
   end
 
+  // Wait events, each defined by what the ports show in the cycle
+  // A fill wait is a cycle in which fill_ready is high and fill_valid low once the restart
+  // phase has taken its marker beat. The phase ends one edge after that beat reaches the head
+  // register, so the cycle in which the head holds the marker already counts.
+  logic fill_phase_over;
+  logic fill_wait;
+  logic result_wait;
+
+  assign fill_phase_over = ~drop_phase | (fill_head_valid & fill_head_restart);
+  assign fill_wait       = fill_ready & ~fill_valid & fill_phase_over;
+  assign result_wait     = st_res_valid & ~st_res_ready;
+
   // Performance counters
   always_ff @(posedge core_clk) begin
     if (!core_rst_n || counter_clear) begin
-      count_neighbors <= '0;
-      count_cycles    <= '0;
-      count_conflicts <= '0;
-      max_latency     <= '0;
+      count_neighbors    <= '0;
+      count_cycles       <= '0;
+      count_conflicts    <= '0;
+      max_latency        <= '0;
+      count_fill_waits   <= '0;
+      count_result_waits <= '0;
     end else begin
+      if (fill_wait) begin
+        count_fill_waits <= count_fill_waits + 32'd1;
+      end
+      if (result_wait) begin
+        count_result_waits <= count_result_waits + 32'd1;
+      end
       if (st_neighbor) begin
         count_neighbors <= count_neighbors + 32'd1;
       end
--- a/rtl/hga_tile.sv
+++ b/rtl/hga_tile.sv
@@ -235,6 +235,8 @@
     .cp_pshift      (cp_pshift),
     .cp_beta        (cp_beta),
     .st_neighbor    (st_neighbor),
+    .st_res_valid   (res_valid),
+    .st_res_ready   (res_ready),
     .st_conflict    (st_conflict),
     .st_lat_valid   (st_lat_valid),
     .st_lat         (st_lat)

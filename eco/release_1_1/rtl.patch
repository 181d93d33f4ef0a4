diff -ru a/rtl/frc_peak_tests.sv b/rtl/frc_peak_tests.sv
--- a/rtl/frc_peak_tests.sv
+++ b/rtl/frc_peak_tests.sv
@@ -19,6 +19,7 @@
   input  logic                   above_valid,
   input  logic [3:0]             cfg_peak_ratio,
   input  logic [1:0]             cfg_agree_tol,
+  input  logic [14:0]            cfg_peak_floor,
 
   output logic                   held_valid,
   output logic [TILE_INFO_W-1:0] held_info,
@@ -47,6 +48,7 @@
   logic            stage2_positive;
   logic [20:0]     stage2_product;
   logic [20:0]     second_scaled;
+  logic            above_floor;
 
   // Offset w lies within tol of 0 modulo 32 when (w + tol) mod 32 <= 2 tol.
   function automatic logic near(input logic [4:0] offset, input logic [1:0] tolerance);
@@ -128,6 +130,10 @@
   // value after a reset.
   assign second_scaled = {held_value[1][15], held_value[1], 4'b0};
 
+  // The first peak is held until the next tile settles, so it is still valid here. Only a
+  // positive peak can flag, so the floor is compared on its low 15 bits.
+  assign above_floor = held_value[0][14:0] >= cfg_peak_floor;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       result_valid   <= 1'b0;
@@ -135,7 +141,7 @@
       result_ok      <= '0;
     end else begin
       result_valid   <= stage2_valid;
-      result_flagged <= stage2_valid & stage2_positive & stage2_lattice &
+      result_flagged <= stage2_valid & stage2_positive & stage2_lattice & above_floor &
                         ($signed(second_scaled) >= $signed(stage2_product));
       result_ok      <= {8{stage2_valid}} & stage2_agree;
     end
diff -ru a/rtl/frc_peak_unit.sv b/rtl/frc_peak_unit.sv
--- a/rtl/frc_peak_unit.sv
+++ b/rtl/frc_peak_unit.sv
@@ -21,6 +21,7 @@
 
   input  logic [3:0]             cfg_peak_ratio,
   input  logic [1:0]             cfg_agree_tol,
+  input  logic [14:0]            cfg_peak_floor,
 
   output logic                   match_start,
   output logic                   match_flagged,
@@ -105,6 +106,7 @@
     .above_valid    (above_valid),
     .cfg_peak_ratio (cfg_peak_ratio),
     .cfg_agree_tol  (cfg_agree_tol),
+    .cfg_peak_floor (cfg_peak_floor),
     .held_valid     (held_valid),
     .held_info      (held_info),
     .held_value     (held_value),
diff -ru a/rtl/frc_registers.sv b/rtl/frc_registers.sv
--- a/rtl/frc_registers.sv
+++ b/rtl/frc_registers.sv
@@ -36,7 +36,8 @@
   output logic [5:0]  pll_mult,
   output logic [3:0]  cfg_peak_ratio,
   output logic [1:0]  cfg_agree_tol,
-  output logic [3:0]  cfg_blend_shift
+  output logic [3:0]  cfg_blend_shift,
+  output logic [14:0] cfg_peak_floor
 );
 
   // register map
@@ -46,6 +47,7 @@
   localparam logic [7:0] ADDR_PEAK_RATIO    = 8'h03;
   localparam logic [7:0] ADDR_AGREE_TOL     = 8'h04;
   localparam logic [7:0] ADDR_BLEND_SHIFT   = 8'h05;
+  localparam logic [7:0] ADDR_PEAK_FLOOR    = 8'h06;
   localparam logic [7:0] ADDR_TILE_COUNT    = 8'h08;
   localparam logic [7:0] ADDR_FLAG_COUNT    = 8'h09;
   localparam logic [7:0] ADDR_RESTART_COUNT = 8'h0A;
@@ -56,6 +58,7 @@
   logic [3:0]  peak_ratio;
   logic [1:0]  agree_tol;
   logic [3:0]  blend_shift;
+  logic [14:0] peak_floor;
   logic [15:0] ring_errors;
   logic [15:0] event_count [3];
   logic [1:0]  status;
@@ -72,7 +75,7 @@
       ADDR_ID, ADDR_STATUS, ADDR_TILE_COUNT, ADDR_FLAG_COUNT, ADDR_RESTART_COUNT, ADDR_RING_ERRORS: begin
         read_only = 1'b1;
       end
-      ADDR_PLL_CTRL, ADDR_PEAK_RATIO, ADDR_AGREE_TOL, ADDR_BLEND_SHIFT: begin
+      ADDR_PLL_CTRL, ADDR_PEAK_RATIO, ADDR_AGREE_TOL, ADDR_BLEND_SHIFT, ADDR_PEAK_FLOOR: begin
         read_only = 1'b0;
       end
       default: begin
@@ -96,6 +99,7 @@
       peak_ratio  <= PEAK_RATIO_DEFAULT;
       agree_tol   <= AGREE_TOL_DEFAULT;
       blend_shift <= BLEND_SHIFT_DEFAULT;
+      peak_floor  <= '0;
     end else if (write_ok) begin
       case (access_address)
         ADDR_PLL_CTRL: begin
@@ -111,6 +115,9 @@
         ADDR_BLEND_SHIFT: begin
           blend_shift <= access_data[3:0];
         end
+        ADDR_PEAK_FLOOR: begin
+          peak_floor <= access_data[14:0];
+        end
         default: begin
         end
       endcase
@@ -212,6 +219,7 @@
       ADDR_PEAK_RATIO:    read_data = {12'b0, peak_ratio};
       ADDR_AGREE_TOL:     read_data = {14'b0, agree_tol};
       ADDR_BLEND_SHIFT:   read_data = {12'b0, blend_shift};
+      ADDR_PEAK_FLOOR:    read_data = {1'b0, peak_floor};
       ADDR_TILE_COUNT:    read_data = event_count[0];
       ADDR_FLAG_COUNT:    read_data = event_count[1];
       ADDR_RESTART_COUNT: read_data = event_count[2];
@@ -231,5 +239,6 @@
   assign cfg_peak_ratio  = peak_ratio;
   assign cfg_agree_tol   = agree_tol;
   assign cfg_blend_shift = blend_shift;
+  assign cfg_peak_floor  = peak_floor;
 
 endmodule
diff -ru a/rtl/matapedia_frc.sv b/rtl/matapedia_frc.sv
--- a/rtl/matapedia_frc.sv
+++ b/rtl/matapedia_frc.sv
@@ -87,6 +87,7 @@
   logic [3:0] cfg_peak_ratio;
   logic [1:0] cfg_agree_tol;
   logic [3:0] cfg_blend_shift;
+  logic [14:0] cfg_peak_floor;
   logic       evt_tile_done;
   logic       evt_flagged;
   logic       evt_restart;
@@ -217,7 +218,8 @@
     .pll_mult        (pll_mult),
     .cfg_peak_ratio  (cfg_peak_ratio),
     .cfg_agree_tol   (cfg_agree_tol),
-    .cfg_blend_shift (cfg_blend_shift)
+    .cfg_blend_shift (cfg_blend_shift),
+    .cfg_peak_floor  (cfg_peak_floor)
   );
 
   // port fifos
@@ -357,6 +359,7 @@
     .corr_info      (corr_info),
     .cfg_peak_ratio (cfg_peak_ratio),
     .cfg_agree_tol  (cfg_agree_tol),
+    .cfg_peak_floor (cfg_peak_floor),
     .match_start    (match_start),
     .match_flagged  (match_flagged),
     .match_info     (match_info),

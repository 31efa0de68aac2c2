diff --git a/rtl/jenc.sv b/rtl/jenc.sv
index 75865de..fc42c9b 100644
--- a/rtl/jenc.sv
+++ b/rtl/jenc.sv
@@ -90,6 +90,7 @@ module jenc (
   logic       lanes_off;
   logic       pwr_good_sync;
   logic       tables_invalidate;
+  logic       power_lost;
   logic [3:0] lane_idle;
   logic [3:0] lane_activity;
   logic [3:0] lane_busy;
@@ -110,7 +111,8 @@ module jenc (
     .lanes_on          (lanes_on),
     .lanes_off         (lanes_off),
     .pwr_good_sync     (pwr_good_sync),
-    .tables_invalidate (tables_invalidate)
+    .tables_invalidate (tables_invalidate),
+    .power_lost        (power_lost)
   );
 
   jenc_regs u_regs (
@@ -134,6 +136,7 @@ module jenc (
     .pwr_good_sync     (pwr_good_sync),
     .lane_idle         (lane_idle),
     .tables_invalidate (tables_invalidate),
+    .power_lost        (power_lost),
     .err_ivl_start     (err_ivl_start),
     .err_component     (err_component),
     .err_tlast_block   (err_tlast_block),
diff --git a/rtl/jenc_power_ctrl.sv b/rtl/jenc_power_ctrl.sv
index 53a2619..dffb9de 100644
--- a/rtl/jenc_power_ctrl.sv
+++ b/rtl/jenc_power_ctrl.sv
@@ -23,7 +23,8 @@ module jenc_power_ctrl (
   output logic       lanes_on,
   output logic       lanes_off,
   output logic       pwr_good_sync,
-  output logic       tables_invalidate
+  output logic       tables_invalidate,
+  output logic       power_lost
 );
 
   localparam logic [3:0] RESET_CYCLES = 4'd15;
@@ -108,6 +109,11 @@ module jenc_power_ctrl (
     end
   end
 
+  // Power-good loss
+  // True in the cycle that the sequence leaves UP_RESET, UP_SETTLE or ON because power-good fell, which is
+  // never the case for an ordinary power-down or a loss while off or already going down.
+  assign power_lost = (state == UP_RESET || state == UP_SETTLE || state == ON) && !pwr_good_sync;
+
   // Lane controls
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/rtl/jenc_regs.sv b/rtl/jenc_regs.sv
index a5e887e..5570dfa 100644
--- a/rtl/jenc_regs.sv
+++ b/rtl/jenc_regs.sv
@@ -26,6 +26,7 @@ module jenc_regs
   input  logic        pwr_good_sync,
   input  logic [3:0]  lane_idle,
   input  logic        tables_invalidate,
+  input  logic        power_lost,
   input  logic        err_ivl_start,
   input  logic        err_component,
   input  logic        err_tlast_block,
@@ -44,9 +45,9 @@ module jenc_regs
   logic        chroma_write;
   logic        commit_allowed;
   logic        table_rejected;
-  logic [5:0]  error_set;
-  logic [5:0]  error_clear;
-  logic [5:0]  error;
+  logic [6:0]  error_set;
+  logic [6:0]  error_clear;
+  logic [6:0]  error;
   logic [31:0] staged_luma;
   logic [15:0] frames;
   logic [15:0] read_data;
@@ -117,9 +118,9 @@ module jenc_regs
 
   // Error flags, write 1 to clear
   // A flag set by hardware in the cycle of its clear stays set, so no event is lost.
-  assign error_set = {err_code_length, table_rejected, err_tlast_short, err_tlast_block, err_component,
-                      err_ivl_start};
-  assign error_clear = (write && acc_addr == REG_ERROR) ? acc_wdata[5:0] : 6'd0;
+  assign error_set = {power_lost, err_code_length, table_rejected, err_tlast_short, err_tlast_block,
+                      err_component, err_ivl_start};
+  assign error_clear = (write && acc_addr == REG_ERROR) ? acc_wdata[6:0] : 7'd0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -147,7 +148,7 @@ module jenc_regs
         read_data[4:0] = {pwr_good_sync, tables_valid, lanes_off, lanes_on, status_idle};
         read_data[11:8] = lane_idle;
       end
-      REG_ERROR: read_data[5:0] = error;
+      REG_ERROR: read_data[6:0] = error;
       REG_TABLES: read_data[0] = tables_valid;
       REG_FRAMES: read_data[15:0] = frames;
       default: read_data = '0;

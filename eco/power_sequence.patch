diff --git a/signoff/power_sequence_tb.sv b/signoff/power_sequence_tb.sv
index 1579a22..433e9d6 100644
--- a/signoff/power_sequence_tb.sv
+++ b/signoff/power_sequence_tb.sv
@@ -42,6 +42,7 @@ module power_sequence_tb;
 
   localparam logic [9:0] CTRL = 10'h000;
   localparam logic [9:0] STATUS = 10'h001;
+  localparam logic [9:0] ERROR = 10'h002;
   localparam logic [9:0] TABLES = 10'h003;
   localparam logic [9:0] DC_BASE = 10'h010;
   localparam logic [9:0] AC_BASE = 10'h200;
@@ -49,6 +50,7 @@ module power_sequence_tb;
   localparam int STATUS_LANES_ON = 1;
   localparam int STATUS_LANES_OFF = 2;
   localparam int STATUS_TABLES_VALID = 3;
+  localparam logic [31:0] ERR_PWR_LOST = 32'h40;
 
   string case_name = "lastword";
   logic [63:0] tables [0:268];
@@ -225,6 +227,12 @@ module power_sequence_tb;
     write_register(CTRL, 32'd3);
   endtask
 
+  task automatic check_error(input logic [31:0] expected);
+    logic [31:0] value;
+    read_register(ERROR, value);
+    if (value !== expected) fail($sformatf("ERROR reads %h after %s, expected %h", value, phase, expected));
+  endtask
+
   task automatic check_tables_invalid();
     logic [31:0] value;
     read_register(TABLES, value);
@@ -275,6 +283,7 @@ module power_sequence_tb;
     write_register(CTRL, 32'd0);
     wait_status(STATUS_LANES_OFF, "LANES_OFF");
     check_tables_invalid();
+    check_error(32'h0);
     enc_pwr_good = 1'b0;
     #20;
     phase = "VDD_ENC off";
@@ -298,6 +307,7 @@ module power_sequence_tb;
     rail_on = 1'b0;
     wait_status(STATUS_LANES_OFF, "LANES_OFF");
     check_tables_invalid();
+    check_error(ERR_PWR_LOST);
     phase = "VDD_ENC off after power-good loss";
     #2000;
 
@@ -306,6 +316,9 @@ module power_sequence_tb;
     run_case();
     phase = "idle after the third power-up";
     idle_powered(1000);
+    check_error(ERR_PWR_LOST);
+    write_register(ERROR, ERR_PWR_LOST);
+    check_error(32'h0);
 
     checking = 1'b0;
     begin
@@ -320,6 +333,7 @@ module power_sequence_tb;
     if (failures == 0 && never_known == 0 && lost == 0) begin
       $display("three power-ups, two power-downs and three table loads with case %s, no unknown top state",
                case_name);
+      $display("PWR_LOST set by the power-good loss alone, known at every read, and cleared");
       $display("POWER SEQUENCE PASS");
     end else begin
       $display("POWER SEQUENCE FAIL");

diff --git a/tb/jenc_tb.sv b/tb/jenc_tb.sv
index ccd9c18..8df1193 100644
--- a/tb/jenc_tb.sv
+++ b/tb/jenc_tb.sv
@@ -24,6 +24,7 @@ module jenc_tb;
 
   localparam logic [31:0] ERR_TABLE_WRITE = 32'h10;
   localparam logic [31:0] ERR_CODE_LENGTH = 32'h20;
+  localparam logic [31:0] ERR_PWR_LOST = 32'h40;
 
   // Sizes
   localparam int MAX_BEATS = 32768;
@@ -48,6 +49,17 @@ module jenc_tb;
   localparam real IDLE_BOUND_NS = 3000.0;
   localparam real ACK_IN_RESET_NS = 15.0;
 
+  // Power sequence steps of the specification
+  localparam int UP_RESET_CYCLES = 16;
+  localparam int UP_SETTLE_CYCLES = 8;
+  localparam int DOWN_CYCLES = 8;
+
+  // Offsets of a power-good loss from a register access. The specification gives no delay from a write of
+  // LANE_POWER to the start of the power-down, so the bench allows DOWN_START_CYCLES.
+  localparam int LOSS_FIRST = -8;
+  localparam int LOSS_LAST = 8;
+  localparam int DOWN_START_CYCLES = 3;
+
   // A domain is in reset from the second rising edge of its clock after its reset input falls, so a port is
   // sampled from the third edge on. cfg_ack learns of enc_rst_n only through the synchronizers of both domains,
   // so it gets two more clk_cfg edges there.
@@ -1485,6 +1497,168 @@ module jenc_tb;
     @(negedge clk_enc);
   endtask
 
+  // Power good high for the given number of clk_enc cycles while the lanes are off with LANE_POWER set. The
+  // synchronizer delays both edges alike, so the power-up sees the loss about that many cycles after it started.
+  task automatic power_good_pulse(input int cycles, input string what);
+    @(negedge clk_enc);
+    enc_pwr_good = 1'b1;
+    repeat (cycles) @(negedge clk_enc);
+    enc_pwr_good = 1'b0;
+    wait_status(STATUS_LANES_OFF, 1'b1, POWER_BOUND_NS, what);
+    expect_reg(ADDR_STATUS, 32'h0000_001E, 32'h0000_0004, {what, ", STATUS"});
+    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, ERR_PWR_LOST, {what, ", ERROR"});
+    cfg_write(ADDR_ERROR, ERR_PWR_LOST);
+    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, {what, ", ERROR after its clear"});
+  endtask
+
+  // Power good falls with the lanes on, offset clk_enc cycles from the cycle in which the register port first
+  // sees the request of one access: a read of ERROR (kind 0), a write of 1 to PWR_LOST (kind 1) or an ordinary
+  // power-down by a write of 0 to CTRL (kind 2). Gives ERROR as the read saw it and as read once the lanes are
+  // off, and ends with the flag cleared and the lanes on again.
+  task automatic loss_trial(input int kind, input int offset, output int measured, output logic [31:0] read_error,
+                            output logic [31:0] error_after);
+    int          wait_periods;
+    longint      predicted;
+    longint      loss_cycle;
+    realtime     sample_time;
+    logic [31:0] data;
+
+    // The request is sampled at the second rising clk_cfg edge after it is asked for, as in the idle sweep
+    @(negedge clk_cfg);
+    wait_periods = 0;
+    forever begin
+      sample_time = $realtime + (real'(wait_periods) + 1.5) * cfg_period_ns;
+      predicted = longint'($floor(sample_time / enc_period_ns + 0.5));
+      if (predicted + offset >= cycle + 3) break;
+      wait_periods++;
+    end
+    loss_cycle = predicted + offset;
+    data = 'x;
+    fork
+      begin
+        while (cycle < loss_cycle) @(negedge clk_enc);
+        enc_pwr_good = 1'b0;
+      end
+      begin
+        repeat (wait_periods) @(negedge clk_cfg);
+        case (kind)
+          0: cfg_read(ADDR_ERROR, data);
+          1: cfg_write(ADDR_ERROR, ERR_PWR_LOST);
+          default: cfg_write(ADDR_CTRL, 32'h0);
+        endcase
+      end
+    join
+    measured = int'(loss_cycle - request_cycle);
+    read_error = data;
+
+    wait_status(STATUS_LANES_OFF, 1'b1, POWER_BOUND_NS, "power-down in a loss trial");
+    cfg_read(ADDR_ERROR, data);
+    error_after = data;
+    if ((data & ~ERR_PWR_LOST) !== 32'h0) fail($sformatf("loss trial at offset %0d: ERROR 0x%08h", measured, data));
+    if (data !== 32'h0) cfg_write(ADDR_ERROR, data);
+    if (kind == 2) cfg_write(ADDR_CTRL, CTRL_POWER);
+    enc_pwr_good = 1'b1;
+    wait_status(STATUS_LANES_ON, 1'b1, POWER_BOUND_NS, "power-up after a loss trial");
+  endtask
+
+  // Bit 6 of each trial's ERROR, one character a trial, and '-' where no trial landed
+  function automatic string flag_pattern(input logic [31:0] errors []);
+    string pattern;
+    pattern = "";
+    foreach (errors[i]) begin
+      if ($isunknown(errors[i][6])) pattern = {pattern, "-"};
+      else pattern = {pattern, errors[i][6] ? "1" : "0"};
+    end
+    return pattern;
+  endfunction
+
+  // Index of the first trial after a leading run of 'first', where the pattern is that run and then only the
+  // other value, else -1
+  function automatic int flag_change(input string pattern, input byte first);
+    int change;
+    change = -1;
+    for (int i = 0; i < pattern.len(); i++) begin
+      if (pattern[i] == "-") return -1;
+      if (change < 0 && pattern[i] != first) change = i;
+      if (change >= 0 && pattern[i] == first) return -1;
+    end
+    return change > 0 ? change : -1;
+  endfunction
+
+  // A loss shows in a read of ERROR made late enough, and survives a clear made early enough. Software misses
+  // the event only if both miss it, so at every offset the read must see it or the clear must leave it, which
+  // holds only if a set in the cycle of its clear wins. The flag is set in one cycle for each loss, so a clear
+  // one cycle or more after a read that saw it must clear it. The first offset that a read no longer sees marks
+  // the cycle in which the access is done. An ordinary power-down written at that cycle must start within
+  // DOWN_START_CYCLES, and a loss from then on falls into the power-down or after it and must not set the flag.
+  task automatic loss_sweeps();
+    logic [31:0] seen [];
+    logic [31:0] kept [];
+    logic [31:0] after_down [];
+    logic [31:0] read_error;
+    logic [31:0] error_after;
+    int          measured;
+    int          unset;
+    int          access;
+    int          down_first;
+    int          down_clear;
+    string       read_pattern;
+    string       clear_pattern;
+    string       down_pattern;
+
+    seen = new[LOSS_LAST - LOSS_FIRST + 1];
+    kept = new[LOSS_LAST - LOSS_FIRST + 1];
+    foreach (seen[i]) seen[i] = 'x;
+    foreach (kept[i]) kept[i] = 'x;
+    unset = 0;
+    for (int offset = LOSS_FIRST; offset <= LOSS_LAST; offset++) begin
+      loss_trial(0, offset, measured, read_error, error_after);
+      if (measured >= LOSS_FIRST && measured <= LOSS_LAST) seen[measured - LOSS_FIRST] = read_error;
+      if (error_after !== ERR_PWR_LOST) unset++;
+      loss_trial(1, offset, measured, read_error, error_after);
+      if (measured >= LOSS_FIRST && measured <= LOSS_LAST) kept[measured - LOSS_FIRST] = error_after;
+    end
+    read_pattern = flag_pattern(seen);
+    clear_pattern = flag_pattern(kept);
+    $display("loss sweep, offsets %0d to %0d: PWR_LOST read %s, left by the clear %s", LOSS_FIRST, LOSS_LAST,
+             read_pattern, clear_pattern);
+    if (unset != 0)
+      fail($sformatf("loss sweep: %0d of %0d losses with the lanes on left PWR_LOST clear", unset,
+                     LOSS_LAST - LOSS_FIRST + 1));
+    if (flag_change(read_pattern, "1") < 0 || flag_change(clear_pattern, "0") < 0) begin
+      fail($sformatf("loss sweep: PWR_LOST read %s and left by the clear %s, not one step each", read_pattern,
+                     clear_pattern));
+      return;
+    end
+    if (flag_change(clear_pattern, "0") > flag_change(read_pattern, "1"))
+      fail($sformatf("loss sweep: a loss at offset %0d was neither read nor left by the clear",
+                     LOSS_FIRST + flag_change(read_pattern, "1")));
+    if (flag_change(clear_pattern, "0") < flag_change(read_pattern, "1") - 1)
+      fail($sformatf("loss sweep: PWR_LOST set again after a read saw it, at offsets %0d to %0d",
+                     LOSS_FIRST + flag_change(clear_pattern, "0"), LOSS_FIRST + flag_change(read_pattern, "1") - 2));
+    access = LOSS_FIRST + flag_change(read_pattern, "1");
+
+    down_first = access - 2;
+    after_down = new[DOWN_START_CYCLES + DOWN_CYCLES + 5];
+    foreach (after_down[i]) after_down[i] = 'x;
+    for (int offset = down_first; offset < down_first + after_down.size(); offset++) begin
+      loss_trial(2, offset, measured, read_error, error_after);
+      if (measured >= down_first && measured < down_first + after_down.size())
+        after_down[measured - down_first] = error_after;
+    end
+    down_pattern = flag_pattern(after_down);
+    $display("power-down sweep, offsets %0d to %0d: PWR_LOST %s", down_first, down_first + after_down.size() - 1,
+             down_pattern);
+    down_clear = down_first + flag_change(down_pattern, "1");
+    if (flag_change(down_pattern, "1") < 0)
+      fail($sformatf("power-down sweep: PWR_LOST %s, not one step", down_pattern));
+    else if (down_clear - access < 1)
+      fail("power-down sweep: a loss in the cycle of the write to CTRL left PWR_LOST clear");
+    else if (down_clear - access > DOWN_START_CYCLES)
+      fail($sformatf("power-down sweep: a loss %0d cycles after the write to CTRL set PWR_LOST",
+                     down_clear - access - 1));
+  endtask
+
   task automatic test_power();
     pulse_resets(1'b1, 1'b1, RESET_NS);
     check_reset_state("after reset");
@@ -1505,6 +1679,11 @@ module jenc_tb;
     cfg_write(ADDR_CTRL, CTRL_POWER);
     #(300.0);
     expect_reg(ADDR_STATUS, 32'h0000_001E, 32'h0000_0004, "STATUS with LANE_POWER and no power good");
+    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR with LANE_POWER and no power good");
+
+    // Power good lost halfway through the reset and the settle steps of a power-up
+    power_good_pulse(UP_RESET_CYCLES / 2, "power good lost in the power-up reset");
+    power_good_pulse(UP_RESET_CYCLES + UP_SETTLE_CYCLES / 2, "power good lost in the power-up settle");
     enc_pwr_good = 1'b1;
     wait_status(STATUS_LANES_ON, 1'b1, POWER_BOUND_NS, "power-up once power good rises");
     expect_reg(ADDR_STATUS, 32'h0000_001E, 32'h0000_0012, "STATUS after power-up");
@@ -1528,6 +1707,7 @@ module jenc_tb;
     wait_status(STATUS_LANES_OFF, 1'b1, IDLE_BOUND_NS, "power-down after the frame");
     expect_reg(ADDR_STATUS, 32'h0000_0F1E, 32'h0000_0014, "STATUS after power-down");
     expect_reg(ADDR_TABLES, 32'hFFFF_FFFF, 32'h0, "TABLES after power-down");
+    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after power-down");
     load_case("sparse");
     refuse_beats(200, "lanes off after power-down");
 
@@ -1538,6 +1718,7 @@ module jenc_tb;
     enc_pwr_good = 1'b1;
     #(300.0);
     expect_reg(ADDR_STATUS, 32'h0000_001E, 32'h0000_0014, "STATUS with the supply back");
+    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after power good fell with the lanes off");
 
     // An enc reset while off must not restart the lanes
     pulse_resets(1'b1, 1'b0, RESET_NS);
@@ -1547,15 +1728,31 @@ module jenc_tb;
     expect_reg(ADDR_STATUS, 32'h0000_001E, 32'h0000_0014, "STATUS 1 us after enc reset while off");
     power_up();
 
-    // Power good falls while on: lanes off and tables invalid, back on by themselves
+    // Power good falls while on: lanes off, tables invalid and PWR_LOST set, back on by themselves
     cfg_write(ADDR_TABLES, 32'h1);
     enc_pwr_good = 1'b0;
     wait_status(STATUS_LANES_OFF, 1'b1, POWER_BOUND_NS, "power-down on power good falling");
     expect_reg(ADDR_STATUS, 32'h0000_001E, 32'h0000_0004, "STATUS after power good fell");
     expect_reg(ADDR_TABLES, 32'hFFFF_FFFF, 32'h0, "TABLES after power good fell");
+    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, ERR_PWR_LOST, "ERROR after power good fell");
+    cfg_write(ADDR_ERROR, ERR_PWR_LOST);
+    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after clearing PWR_LOST");
     enc_pwr_good = 1'b1;
     wait_status(STATUS_LANES_ON, 1'b1, POWER_BOUND_NS, "power-up on power good rising");
 
+    // PWR_LOST survives a cfg reset and not an enc reset
+    enc_pwr_good = 1'b0;
+    wait_status(STATUS_LANES_OFF, 1'b1, POWER_BOUND_NS, "power-down on power good falling again");
+    pulse_resets(1'b0, 1'b1, RESET_NS);
+    expect_reg(ADDR_ERROR, 32'hFFFF_FFFF, ERR_PWR_LOST, "ERROR after a cfg reset");
+    pulse_resets(1'b1, 1'b0, RESET_NS);
+    enc_pwr_good = 1'b1;
+    check_reset_state("enc reset after power good fell");
+    power_up();
+
+    // Power good lost against an access to ERROR and against an ordinary power-down
+    loss_sweeps();
+
     // LANE_POWER changed during a sequence: the lanes settle to the last level written
     cfg_write(ADDR_CTRL, 32'h0);
     cfg_write(ADDR_CTRL, CTRL_POWER);

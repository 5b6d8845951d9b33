--- a/model/recovery_model.sv
+++ b/model/recovery_model.sv
@@ -80,7 +80,7 @@
   localparam bit [7:0] REG_EVENTS          = 8'h26;
   localparam bit [7:0] REG_EVENTS_LOST     = 8'h27;
 
-  localparam bit [31:0] ID_VALUE          = 32'h5245_0101;
+  localparam bit [31:0] ID_VALUE          = 32'h5245_0103;
   localparam bit [26:0] TICK_CYCLES_RESET = 27'd34013606;
   localparam bit [7:0]  E_D_TOV_RESET     = 8'd50;
   localparam bit [7:0]  R_A_TOV_RESET     = 8'd250;
--- a/tb/recovery_engine_tb.sv
+++ b/tb/recovery_engine_tb.sv
@@ -2332,8 +2332,8 @@
     else if (ack_edge > seen_edge + 2)
       fail($sformatf("reg_ack high at edge %0d after the rise of reg_rst_n with test_mode %0d, expected edge %0d or %0d",
                      ack_edge, bypass, seen_edge + 1, seen_edge + 2));
-    if (reg_value[id] != 32'h5245_0101)
-      fail($sformatf("ID read held across the rise of reg_rst_n with test_mode %0d returned %08h, expected 52450101",
+    if (reg_value[id] != 32'h5245_0103)
+      fail($sformatf("ID read held across the rise of reg_rst_n with test_mode %0d returned %08h, expected 52450103",
                      bypass, reg_value[id]));
   endtask
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -215,10 +215,11 @@
 =======================
 
 Release 1.4 adds CONTROL[1] (duplicate events off) and reads 0x52450101 as
-its ID, which the model, case 8 and the release probe of ``test=reg_reset``
-expect. The model keeps the bit with the other configuration, and a header
-judged DROP DUPLICATE raises DUPLICATE_FRAME only while the bit is 0 in that
-copy of the model.
+its ID. ECO 4 follows ECO 2 on the same base and raises the ID to 0x52450103
+for release 1.4.2, since 0x52450102 belongs to release 1.4.1, and the model,
+case 8 and the release probe of ``test=reg_reset`` expect it. The model keeps
+the bit with the other configuration, and a header judged DROP DUPLICATE raises
+DUPLICATE_FRAME only while the bit is 0 in that copy of the model.
 
 The bit is read in a header's cycle 5. A header whose cycle 5 starts before
 the ``reg_clk`` edge at which a CONTROL write is first seen keeps the old
--- a/tests/cases/case_08.txt
+++ b/tests/cases/case_08.txt
@@ -1,8 +1,8 @@
 # Reset values, read-only registers and unused addresses
 reset
-read 00 52450101
+read 00 52450103
 write 00 12345678
-read 00 52450101
+read 00 52450103
 read 01 00000000
 read 10 00000001
 read 11 020701a6
--- a/tests/cases/eco2/case_01.txt
+++ b/tests/cases/eco2/case_01.txt
@@ -1,8 +1,8 @@
-# ID of release 1.4, CONTROL[1] reset value and read-back with CONTROL[0] in both states
+# ID of release 1.4.2 (ECO 4), CONTROL[1] reset value and read-back with CONTROL[0] in both states
 reset
-read 00 52450101
+read 00 52450103
 write 00 00000000
-read 00 52450101
+read 00 52450103
 read 10 00000001
 write 10 00000003
 read 10 00000003
@@ -21,4 +21,4 @@
 write 10 00000003
 reset
 read 10 00000001
-read 00 52450101
+read 00 52450103

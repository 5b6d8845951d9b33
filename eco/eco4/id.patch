--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -55,7 +55,7 @@
   localparam logic [7:0]  ADDRESS_EVENTS_LOST     = 8'h27;
 
   // The low byte counts metal revisions.
-  localparam logic [31:0] BLOCK_ID                = 32'h5245_0101;
+  localparam logic [31:0] BLOCK_ID                = 32'h5245_0103;
 
   // ==========================================================================
   // Register domain

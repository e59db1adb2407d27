diff -ru a/tb/four_state_tb.sv b/tb/four_state_tb.sv
--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -4,7 +4,7 @@
 
   localparam real END_TIME = 5000.0;
 
-  localparam logic [31:0] ID_VALUE   = 32'h4544_0100;
+  localparam logic [31:0] ID_VALUE   = 32'h4544_0101;
   localparam logic [31:0] CTRL_RESET = 32'h0000_07FF;
 
   // RUN STATE

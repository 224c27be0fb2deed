diff -ru a/rtl/lamphun_register_port.sv b/rtl/lamphun_register_port.sv
--- a/rtl/lamphun_register_port.sv
+++ b/rtl/lamphun_register_port.sv
@@ -25,7 +25,7 @@
   input  logic        busy
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h4C47_4D01;
+  localparam logic [31:0] IDENTIFIER = 32'h4C47_4D02;
 
   localparam logic [5:0] INDEX_ID             = 6'd0;
   localparam logic [5:0] INDEX_STATUS         = 6'd1;

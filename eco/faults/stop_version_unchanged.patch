deliberate test bug: VERSION keeps the release 2.0 value

--- a/build/eco/tree/rtl/ransac_csr.sv
+++ b/build/eco/tree/rtl/ransac_csr.sv
@@ -63,7 +63,7 @@
   localparam logic [9:0] W_LIST1_INFO = 10'h009;
 
   localparam logic [31:0] ID_VALUE      = 32'h5241_4E53;
-  localparam logic [31:0] VERSION_VALUE = {24'h000102, 8'(NUM_HYP)};
+  localparam logic [31:0] VERSION_VALUE = {24'h000101, 8'(NUM_HYP)};
 
   localparam logic [15:0] THRESH_RESET = 16'h0029;
   localparam logic [17:0] ZMIN_RESET   = 18'h00010;

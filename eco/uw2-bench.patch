diff --git a/tb/fde_slice_tb.sv b/tb/fde_slice_tb.sv
--- a/tb/fde_slice_tb.sv
+++ b/tb/fde_slice_tb.sv
@@ -13,6 +13,7 @@
   localparam int STATUS_DELAY  = 6;
   localparam int RESET_DELAY   = 3;
   localparam logic [7:0] PACKET_TAG = 8'hA5;
+  localparam logic [7:0] UW_B_TAG   = 8'hA8;    // a packet whose set uses the second unique word
 `ifdef FDE_WGT_PARITY
   localparam logic [7:0] TEST_TAG_LOW  = 8'hA6;
   localparam logic [7:0] TEST_TAG_HIGH = 8'hA7;
@@ -360,7 +361,7 @@
           packet_bad_word = data[31:24] != PACKET_TAG && data[23:16] < WEIGHT_WORDS ? int'(data[23:16]) : -1;
         end
 `else
-        if (data[31:24] != PACKET_TAG || data[15:0] != 16'(PACKET_BEATS) || held)
+        if (!(data[31:24] inside {PACKET_TAG, UW_B_TAG}) || data[15:0] != 16'(PACKET_BEATS) || held)
           reject = 1;
         else begin
           open_packet = x;

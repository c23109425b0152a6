--- a/rtl/npe_tapbus.sv
+++ b/rtl/npe_tapbus.sv
@@ -87,12 +87,25 @@
                                                : station_data[column+1];
       end
 
+      // The last station loads zeros in the cycle after an update, so the detector's fields
+      // read 0 whenever their valid is 0.
+      logic station_enable;
+      logic [DATA_W-1:0] station_next;
+
+      if (column == 0) begin : g_quiet
+        assign station_enable = arrive_valid[column] || station_valid[column];
+        assign station_next = arrive_valid[column] ? arrive_data[column] : '0;
+      end else begin : g_onward
+        assign station_enable = arrive_valid[column];
+        assign station_next = arrive_data[column];
+      end
+
       npe_pipe_reg #(.WIDTH(DATA_W), .CLEAR(1'b1)) u_station_reg (
         .clk     (clk),
         .rst_n   (rst_n),
         .scan_en (scan_en),
-        .enable  (arrive_valid[column]),
-        .d       (arrive_data[column]),
+        .enable  (station_enable),
+        .d       (station_next),
         .q       (station_data[column])
       );
 
@@ -109,7 +122,7 @@
     end
 
     assign det_tap_valid[lane] = station_valid[0];
-    assign det_tap_pattern[5*lane+:5] = {1'(lane), station_data[0][DATA_W-1:ORDER*TAP_W]};
+    assign det_tap_pattern[5*lane+:5] = {1'(lane) & station_valid[0], station_data[0][DATA_W-1:ORDER*TAP_W]};
     assign det_tap_coef[lane*ORDER*TAP_W+:ORDER*TAP_W] = station_data[0][ORDER*TAP_W-1:0];
   end
 

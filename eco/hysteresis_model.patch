diff --git a/model/tse_model.sv b/model/tse_model.sv
index b7c8999..2997c60 100644
--- a/model/tse_model.sv
+++ b/model/tse_model.sv
@@ -237,6 +237,7 @@ module tse_model #(
   logic [11:0] avg_weights;
   logic [11:0] fold_weights;
   logic [3:0]  high_water;
+  logic [7:0]  hyst_margin;
   logic        rebalance_enable;
   logic [5:0]  rebalance_limit;
   logic [15:0] dropped;
@@ -361,6 +362,7 @@ module tse_model #(
     else if (address == 16'h0101) value = {56'd0, loss_threshold};
     else if (address == 16'h0102) value = {52'd0, avg_weights};
     else if (address == 16'h0103) value = {60'd0, high_water};
+    else if (address == 16'h0104) value = {56'd0, hyst_margin};
     else if (address == 16'h0105) value = {50'd0, rebalance_limit, 7'd0, rebalance_enable};
     else if (address >= 16'h0200 && address <= 16'h0202) begin
       k = int'(address) - 'h200;
@@ -504,6 +506,7 @@ module tse_model #(
     avg_weights = 12'h444;
     fold_weights = 12'h444;
     high_water = 4'd8;
+    hyst_margin = 8'd0;
     rebalance_enable = 1'b1;
     rebalance_limit = 6'(REBALANCE_ENTRIES);
     dropped = 16'd0;
@@ -591,6 +594,7 @@ module tse_model #(
     int           best;
     int           best_value;
     int           value;
+    int           held;
     int           link;
     int           limit;
     int           next_tag;
@@ -727,17 +731,20 @@ module tse_model #(
       predicts = slot.predict;
       best = -1;
       best_value = 0;
+      packet = slot.packet;
+      address = int'(packet[66:62]);
+      // Every link but a held last-used one ranks as if the margin were added to its prediction
+      held = last_valid[address] && !degraded[last_link[address]] ? int'(last_link[address]) : -1;
       for (int k = 0; k < 3; k++) begin
         if (mask[k]) begin
           value = base[k] + int'($signed(predicts[k * 20 +: 20]));
+          if (held >= 0 && k != held) value = value + int'(hyst_margin);
           if (best < 0 || value < best_value) begin
             best = k;
             best_value = value;
           end
         end
       end
-      packet = slot.packet;
-      address = int'(packet[66:62]);
       slot.choice = 2'(best);
       charge_now[best] = int'(charges[best * 18 +: 18]);
       slot.stamp = now_cycle + 18'(base[best]) + 18'(charge_now[best]);
@@ -1122,6 +1129,7 @@ module tse_model #(
         16'h0101: loss_threshold = write_data[7:0];
         16'h0102: avg_weights = write_data[11:0];
         16'h0103: high_water = write_data[3:0];
+        16'h0104: hyst_margin = write_data[7:0];
         16'h0105: begin
           rebalance_enable = write_data[0];
           rebalance_limit = write_data[13:8];

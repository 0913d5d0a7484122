diff --git a/rtl/tse.v b/rtl/tse.v
index be3712e..5f832fe 100644
--- a/rtl/tse.v
+++ b/rtl/tse.v
@@ -113,6 +113,7 @@ module tse #(
   wire [3:0]   cfg_weight_apb;
   wire [3:0]   cfg_weight_loss;
   wire [3:0]   cfg_high_water;
+  wire [7:0]   cfg_hyst_margin;
   wire         cfg_rebalance_enable;
   wire [5:0]   cfg_rebalance_limit;
 
@@ -299,6 +300,7 @@ module tse #(
     .cfg_weight_apb       (cfg_weight_apb),
     .cfg_weight_loss      (cfg_weight_loss),
     .cfg_high_water       (cfg_high_water),
+    .cfg_hyst_margin      (cfg_hyst_margin),
     .cfg_rebalance_enable (cfg_rebalance_enable),
     .cfg_rebalance_limit  (cfg_rebalance_limit)
   );
@@ -339,6 +341,7 @@ module tse #(
     .cfg_weight_delay    (cfg_weight_delay),
     .cfg_weight_apb      (cfg_weight_apb),
     .cfg_weight_loss     (cfg_weight_loss),
+    .cfg_hyst_margin     (cfg_hyst_margin),
     .s6_valid            (s6_valid),
     .s6_link             (s6_link),
     .s6_stamp            (s6_stamp),
diff --git a/rtl/tse_config.v b/rtl/tse_config.v
index a51ed95..302c007 100644
--- a/rtl/tse_config.v
+++ b/rtl/tse_config.v
@@ -45,6 +45,7 @@ module tse_config #(
   output reg  [3:0]  cfg_weight_apb,
   output reg  [3:0]  cfg_weight_loss,
   output reg  [3:0]  cfg_high_water,
+  output reg  [7:0]  cfg_hyst_margin,
   output reg         cfg_rebalance_enable,
   output reg  [5:0]  cfg_rebalance_limit
 );
@@ -62,6 +63,7 @@ module tse_config #(
       cfg_weight_apb <= 4'd4;
       cfg_weight_loss <= 4'd4;
       cfg_high_water <= 4'd8;
+      cfg_hyst_margin <= 8'd0;
       cfg_rebalance_enable <= 1'b1;
       cfg_rebalance_limit <= LIMIT_RESET;
     end else if (write) begin
@@ -80,8 +82,8 @@ module tse_config #(
         16'h0103: begin
           cfg_high_water <= write_data[3:0];
         end
-        // HYST_MARGIN, reserved in this revision
         16'h0104: begin
+          cfg_hyst_margin <= write_data[7:0];
         end
         16'h0105: begin
           cfg_rebalance_enable <= write_data[0];
@@ -109,7 +111,7 @@ module tse_config #(
       16'h0101: read_data[7:0] = cfg_loss_threshold;
       16'h0102: read_data[11:0] = {cfg_weight_loss, cfg_weight_apb, cfg_weight_delay};
       16'h0103: read_data[3:0] = cfg_high_water;
-      16'h0104: read_data = 64'd0;
+      16'h0104: read_data[7:0] = cfg_hyst_margin;
       16'h0105: read_data[13:0] = {cfg_rebalance_limit, 7'd0, cfg_rebalance_enable};
       16'h0200: read_data[17:0] = status_backlog0;
       16'h0201: read_data[17:0] = status_backlog1;
diff --git a/rtl/tse_loop.v b/rtl/tse_loop.v
index 5ef0fa9..6ffb0ae 100644
--- a/rtl/tse_loop.v
+++ b/rtl/tse_loop.v
@@ -19,6 +19,7 @@ module tse_loop (
   input      [53:0] charge,
   input      [59:0] prediction,
   input      [2:0]  degraded,
+  input      [7:0]  hyst_margin,
 
   input      [2:0]  drain_own,
   input      [2:0]  drain_moved,
@@ -256,9 +257,14 @@ module tse_loop (
   wire lower02;
   wire lower12;
 
+  // A degraded last-used link holds nothing, so the margin never keeps traffic on a link being emptied
+  wire [2:0] held = s5_last_used & ~degraded & {3{s5_descriptor}};
+
   tse_loop_compare compare (
     .base       (base),
     .prediction (prediction),
+    .margin     (hyst_margin),
+    .held       (held),
     .lower01    (lower01),
     .lower02    (lower02),
     .lower12    (lower12)
diff --git a/rtl/tse_loop_compare.v b/rtl/tse_loop_compare.v
index 9306f7c..c77bde3 100644
--- a/rtl/tse_loop_compare.v
+++ b/rtl/tse_loop_compare.v
@@ -2,13 +2,17 @@
 //
 // For each pair i < j the difference base[j] + C[j] - base[i] - C[i] is compressed from four operands to a
 // named sum and carry vector by two carry-save levels, with the +2 of the two negations placed in the free
-// low carry bits. Only the sign of the 21-bit difference is needed, so a 20-bit carry tree and two XORs
-// finish each compare. The module and each sign are kept through synthesis, so that the sum and carry nets stay
-// the only way from the operands to the signs and a later carry-save level can be put between them.
+// low carry bits. A third carry-save level adds the hysteresis margin when the lower link of the pair is held
+// and subtracts it when the higher one is, so every link but the held one ranks as if its prediction were the
+// margin later. Only the sign of the 21-bit difference is needed, so a 20-bit carry tree and two XORs finish each
+// compare. The module and each sign are kept through synthesis, so that the sum and carry nets stay the only way
+// from the operands to the margin level and the signs.
 (* keep_hierarchy *)
 module tse_loop_compare (
   input  [53:0] base,
   input  [59:0] prediction,
+  input  [7:0]  margin,
+  input  [2:0]  held,
   output        lower01,
   output        lower02,
   output        lower12
@@ -50,18 +54,94 @@ module tse_loop_compare (
   assign {carry02, sum02} = compress(base[17:0], prediction[19:0], base[53:36], prediction[59:40]);
   assign {carry12, sum12} = compress(base[35:18], prediction[39:20], base[53:36], prediction[59:40]);
 
-  // Sign of each difference, set when the higher link is strictly smaller
-  wire negative01;
-  wire negative02;
-  wire negative12;
+  // Margin operand of each pair
+  // A subtracted margin is added as its complement, and its +1 meets the constant low carry bit. Each of the
+  // eight low bits is one kit AND-OR gate, since synthesis otherwise spends two cells a bit on it.
+  wire [7:0]  margin_n = ~margin;
+  wire [20:0] margin01;
+  wire [20:0] margin02;
+  wire [20:0] margin12;
 
-  tse_loop_sign sign01 (.sum (sum01), .carry (carry01), .negative (negative01));
-  tse_loop_sign sign02 (.sum (sum02), .carry (carry02), .negative (negative02));
-  tse_loop_sign sign12 (.sum (sum12), .carry (carry12), .negative (negative12));
+  assign margin01[20:8] = {13{held[1]}};
+  assign margin02[20:8] = {13{held[2]}};
+  assign margin12[20:8] = {13{held[2]}};
 
-  assign lower01 = ~negative01;
-  assign lower02 = ~negative02;
-  assign lower12 = ~negative12;
+  genvar index;
+  generate
+    for (index = 0; index < 8; index = index + 1) begin : margin_gate
+      AO22x1_ASAP7_75t_L gate01 (
+        .A1 (held[0]),
+        .A2 (margin[index]),
+        .B1 (held[1]),
+        .B2 (margin_n[index]),
+        .Y  (margin01[index])
+      );
+
+      AO22x1_ASAP7_75t_L gate02 (
+        .A1 (held[0]),
+        .A2 (margin[index]),
+        .B1 (held[2]),
+        .B2 (margin_n[index]),
+        .Y  (margin02[index])
+      );
+
+      AO22x1_ASAP7_75t_L gate12 (
+        .A1 (held[1]),
+        .A2 (margin[index]),
+        .B1 (held[2]),
+        .B2 (margin_n[index]),
+        .Y  (margin12[index])
+      );
+    end
+  endgenerate
+
+  // Third carry-save level
+  // The level is a row of the kit's full adders, one cell a bit, whose sum and carry come out inverted. The low
+  // carry bit of each pair stays 1 only when the margin is subtracted, so the row holds the difference minus one.
+  // The inverted row then adds up to the complement of the difference, and its sign is the pair's lower flag.
+  wire [20:0] sum01_n;
+  wire [20:0] sum02_n;
+  wire [20:0] sum12_n;
+  wire [21:0] carry01_n;
+  wire [21:0] carry02_n;
+  wire [21:0] carry12_n;
+
+  assign carry01_n[0] = 1'b1;
+  assign carry02_n[0] = 1'b1;
+  assign carry12_n[0] = 1'b1;
+
+  generate
+    for (index = 0; index < 21; index = index + 1) begin : margin_row
+      FAx1_ASAP7_75t_L adder01 (
+        .A   (sum01[index]),
+        .B   (index == 0 ? held[1] : carry01[index]),
+        .CI  (margin01[index]),
+        .SN  (sum01_n[index]),
+        .CON (carry01_n[index+1])
+      );
+
+      FAx1_ASAP7_75t_L adder02 (
+        .A   (sum02[index]),
+        .B   (index == 0 ? held[2] : carry02[index]),
+        .CI  (margin02[index]),
+        .SN  (sum02_n[index]),
+        .CON (carry02_n[index+1])
+      );
+
+      FAx1_ASAP7_75t_L adder12 (
+        .A   (sum12[index]),
+        .B   (index == 0 ? held[2] : carry12[index]),
+        .CI  (margin12[index]),
+        .SN  (sum12_n[index]),
+        .CON (carry12_n[index+1])
+      );
+    end
+  endgenerate
+
+  // Sign of each complemented difference, set when the higher link is not smaller
+  tse_loop_sign sign01 (.sum (sum01_n), .carry (carry01_n[20:0]), .negative (lower01));
+  tse_loop_sign sign02 (.sum (sum02_n), .carry (carry02_n[20:0]), .negative (lower02));
+  tse_loop_sign sign12 (.sum (sum12_n), .carry (carry12_n[20:0]), .negative (lower12));
 
 endmodule
 
diff --git a/rtl/tse_steer.v b/rtl/tse_steer.v
index 649ccab..f03918a 100644
--- a/rtl/tse_steer.v
+++ b/rtl/tse_steer.v
@@ -43,6 +43,7 @@ module tse_steer (
   input  [3:0]  cfg_weight_delay,
   input  [3:0]  cfg_weight_apb,
   input  [3:0]  cfg_weight_loss,
+  input  [7:0]  cfg_hyst_margin,
 
   output        s6_valid,
   output [1:0]  s6_link,
@@ -356,6 +357,7 @@ module tse_steer (
     .charge        (charge),
     .prediction    (prediction),
     .degraded      (degraded),
+    .hyst_margin   (cfg_hyst_margin),
     .drain_own     (drain_own),
     .drain_moved   (drain_moved),
     .drain_dest    (drain_dest),

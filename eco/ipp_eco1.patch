--- a/rtl/ipp_line_buffer.sv
+++ b/rtl/ipp_line_buffer.sv
@@ -76,6 +76,10 @@
   logic [3:0]  gather_in_frame;
 
   logic [25:0] flagged_word [4];
+  logic [3:0]  usable;
+  logic [3:0]  replace;
+  logic [25:0] neighbour_word [4];
+  logic [25:0] substituted_word [4];
   logic [12:0] raw [5];
   logic [12:0] bordered [5];
   logic        mirror;
@@ -288,10 +292,31 @@
     end
   end
 
+  // Find the usable neighbours
+  // The base netlist has no flop for gather_in_frame[3], which nothing read,
+  // so buffer 3's bit is rebuilt from buffer 2's and row 3 to add no register.
+  assign usable[2:0] = gather_in_frame[2:0] & ~gather_uncorrectable[2:0];
+  assign usable[3] = gather_in_frame[2] && !gather_top_second && !gather_uncorrectable[3];
+
+  // Replace an uncorrectable word from its first usable neighbour
+  always_comb begin
+    neighbour_word[0] = gather_word[1];
+    neighbour_word[1] = usable[0] ? gather_word[0] : gather_word[2];
+    neighbour_word[2] = usable[1] ? gather_word[1] : gather_word[3];
+    neighbour_word[3] = gather_word[2];
+    replace[0] = gather_uncorrectable[0] && usable[1];
+    replace[1] = gather_uncorrectable[1] && (usable[0] || usable[2]);
+    replace[2] = gather_uncorrectable[2] && (usable[1] || usable[3]);
+    replace[3] = gather_uncorrectable[3] && usable[2];
+    for (int k = 0; k < 4; k++) begin
+      substituted_word[k] = replace[k] ? neighbour_word[k] : flagged_word[k];
+    end
+  end
+
   // Assemble the column, top row first
   always_comb begin
     for (int k = 0; k < 4; k++) begin
-      raw[3 - k] = gather_column[0] ? flagged_word[k][25:13] : flagged_word[k][12:0];
+      raw[3 - k] = gather_column[0] ? substituted_word[k][25:13] : substituted_word[k][12:0];
     end
     raw[4] = gather_pixel;
   end
@@ -349,7 +374,7 @@
     live_data[0] = {gather_pixel, gather_even_pixel};
     live_in_frame[0] = !gather_generated;
     for (int k = 1; k < 4; k++) begin
-      live_data[k] = flagged_word[k - 1];
+      live_data[k] = substituted_word[k - 1];
       live_in_frame[k] = gather_in_frame[k - 1] && !gather_bottom_second;
     end
   end

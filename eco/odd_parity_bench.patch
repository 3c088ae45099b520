--- a/tb/rpb_ref_model.sv
+++ b/tb/rpb_ref_model.sv
@@ -145,10 +145,17 @@
   function automatic bit [255:0] unit_word(bit [239:0] data);
     bit [255:0] word;
     word[239:0] = data;
-    for (int group = 0; group < 16; group++) word[240 + group] = ^data[15 * group +: 15];
+    for (int group = 0; group < 16; group++) word[240 + group] = ~^data[15 * group +: 15];
     return word;
   endfunction
 
+  // Groups of a word whose 16 bits hold an even number of ones
+  function automatic bit [15:0] even_groups(bit [255:0] word);
+    bit [15:0] even;
+    for (int group = 0; group < 16; group++) even[group] = ~^{word[240 + group], word[15 * group +: 15]};
+    return even;
+  endfunction
+
   function automatic int unit_key(int picture, int y, int x);
     return ((picture & 7) << 24) | ((y & 4095) << 12) | (x & 4095);
   endfunction
@@ -183,6 +190,8 @@
     int     failures;
     int     printed;
     int     checked_words;
+    int     parity_words;
+    int     parity_misses;
 
     // Reset state, counted in core_clk rising edges
     bit     reset_asserted;
@@ -239,6 +248,8 @@
       failures      = 0;
       printed       = 0;
       checked_words = 0;
+      parity_words  = 0;
+      parity_misses = 0;
       error_words   = 0;
       latency_worst = 0;
       latency_count = 0;
@@ -614,6 +625,7 @@
       int      y;
       int      x;
       int      key;
+      if (!err) word_parity(lane, data, tag);
       if (answers[lane].size() == 0) begin
         fail($sformatf("lane %0d: word with tag %0d err %0d and no request outstanding", lane, tag, err));
         return;
@@ -647,6 +659,9 @@
       key   = unit_key(answer.picture, y, x);
       if (!units.exists(key))
         fail($sformatf("bench: lane %0d read picture %0d row %0d column %0d, which no producer sent", lane, answer.picture, y, x));
+      else if (even_groups(unit_word(units[key])) != 0)
+        fail($sformatf("bench: model word of picture %0d row %0d column %0d has even parity in groups %04h", answer.picture, y, x,
+                       even_groups(unit_word(units[key]))));
       else if (data != unit_word(units[key]))
         fail($sformatf("lane %0d: word %0d of tag %0d (picture %0d row %0d column %0d) is wrong", lane, index, answer.tag, answer.picture, y, x));
       else checked_words++;
@@ -655,6 +670,17 @@
       if (index + 1 == answer.words) complete(lane);
     endfunction
 
+    // Every word read without err, expected or not, must hold odd parity
+    function void word_parity(int lane, bit [255:0] data, bit [3:0] tag);
+      bit [15:0] even;
+      even = even_groups(data);
+      parity_words++;
+      if (even != 0) begin
+        parity_misses++;
+        fail($sformatf("lane %0d: word with tag %0d has even parity in groups %04h (parity bits %04h)", lane, tag, even, data[255:240]));
+      end
+    endfunction
+
     function void complete(int lane);
       void'(answers[lane].pop_front());
       answered[lane]++;
--- a/tb/rpb_tests.sv
+++ b/tb/rpb_tests.sv
@@ -1434,6 +1434,7 @@
       note($sformatf("%0d conflict-free requests measured", block_model.latency_count));
     end
     note($sformatf("%0d words checked, %0d error answers", block_model.checked_words, block_model.error_words));
+    note($sformatf("%0d words held to odd parity, %0d with an even group", block_model.parity_words, block_model.parity_misses));
     if (block_model.failures == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d failures in run %s", block_model.failures, test_name);
     $finish;

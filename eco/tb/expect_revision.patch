--- a/tb/gje_tb.sv
+++ b/tb/gje_tb.sv
@@ -78,6 +78,7 @@
   int stream_of [EXPECT_DEPTH];
 
   string test_name;
+  string expect_file;
   string ready_mode;
   string figure_name;
   bit trace;
@@ -133,6 +134,15 @@
       $display("BENCH FAIL no +test= given");
       $finish;
     end
+
+    // A revision whose results differ names its own expectation (+expect=eco
+    // reads NAME.eco.expect.hex). There is no fallback to the base file.
+    if ($value$plusargs("expect=%s", expect_file)) begin
+      expect_file = {"tests/cases/", test_name, ".", expect_file, ".expect.hex"};
+    end else begin
+      expect_file = {"tests/cases/", test_name, ".expect.hex"};
+    end
+
     figure_name = "";
     if (test_name == "workload") begin
       figure_name = "tuples_per_cycle";
@@ -149,7 +159,7 @@
       expect_records[i] = '0;
     end
     $readmemh({"tests/cases/", test_name, ".beats.hex"}, beats);
-    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expect_records);
+    $readmemh(expect_file, expect_records);
 
     found_end = 1'b0;
     for (int i = 0; i < BEAT_DEPTH; i++) begin
@@ -192,10 +202,10 @@
       end
     end
     if (!found_end) begin
-      $display("BENCH FAIL tests/cases/%s.expect.hex is missing or has no end", test_name);
+      $display("BENCH FAIL %s is missing or has no end", expect_file);
       $finish;
     end
-    $display("gje_tb: test %s, ready %s, seed %0d", test_name, ready_mode, seed);
+    $display("gje_tb: test %s, ready %s, seed %0d, expecting %s", test_name, ready_mode, seed, expect_file);
     loaded = 1'b1;
   end
 

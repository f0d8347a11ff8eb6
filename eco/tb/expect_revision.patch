--- a/tb/gje_tb.sv
+++ b/tb/gje_tb.sv
@@ -79,6 +79,9 @@
 
   string test_name;
   string next_case;
+  string first_revision;
+  string next_revision;
+  string expect_file;
   string run_label;
   string ready_mode;
   string figure_name;
@@ -131,14 +134,18 @@
     end
   endfunction
 
-  // Returns an empty string, or what is wrong with the case files.
-  function automatic string load_case(string name);
+  // Returns an empty string, or what is wrong with the case files. A revision
+  // whose records differ reads its own expectation (NAME.eco.expect.hex for
+  // eco) and never falls back to the base file, so a missing one fails.
+  function automatic string load_case(string name, string revision);
     int replies;
     int bank_counts [4];
     bit found_end;
     logic [3:0] command;
 
     test_name = name;
+    expect_file = revision == "" ? {"tests/cases/", name, ".expect.hex"}
+                                 : {"tests/cases/", name, ".", revision, ".expect.hex"};
     figure_name = figure_of(name);
     reference_cycle = -1;
     for (int i = 0; i < BEAT_DEPTH; i++) begin
@@ -148,7 +155,7 @@
       expect_records[i] = '0;
     end
     $readmemh({"tests/cases/", name, ".beats.hex"}, beats);
-    $readmemh({"tests/cases/", name, ".expect.hex"}, expect_records);
+    $readmemh(expect_file, expect_records);
 
     found_end = 1'b0;
     for (int i = 0; i < BEAT_DEPTH; i++) begin
@@ -190,9 +197,9 @@
       end
     end
     if (!found_end) begin
-      return $sformatf("tests/cases/%s.expect.hex is missing or has no end", name);
+      return $sformatf("%s is missing or has no end", expect_file);
     end
-    $display("gje_tb: test %s, ready %s, seed %0d", name, ready_mode, seed);
+    $display("gje_tb: test %s, ready %s, seed %0d, expecting %s", name, ready_mode, seed, expect_file);
     return "";
   endfunction
 
@@ -212,13 +219,25 @@
       $display("BENCH FAIL no +test= given");
       $finish;
     end
+    if (!$value$plusargs("expect=%s", first_revision)) begin
+      first_revision = "";
+    end
+    if (!$value$plusargs("then_expect=%s", next_revision)) begin
+      next_revision = "";
+    end
     run_label = first_case;
     if ($value$plusargs("then=%s", next_case)) begin
       run_label = {first_case, " then ", next_case};
     end else begin
       next_case = "";
     end
-    problem = load_case(first_case);
+
+    // A second expectation with no second case would otherwise go unread.
+    if (next_revision != "" && next_case == "") begin
+      $display("BENCH FAIL +then_expect=%s given without +then=", next_revision);
+      $finish;
+    end
+    problem = load_case(first_case, first_revision);
     if (problem != "") begin
       $display("BENCH FAIL %s", problem);
       $finish;
@@ -358,7 +377,7 @@
   function automatic void start_next_case();
     string problem;
     report_case();
-    problem = load_case(next_case);
+    problem = load_case(next_case, next_revision);
     next_case = "";
     if (problem != "") begin
       fail(problem);

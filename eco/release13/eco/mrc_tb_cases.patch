--- a/tb/mrc_tb.sv
+++ b/tb/mrc_tb.sv
@@ -107,6 +107,7 @@
   // case files
   string test_name;
   string folder;
+  string cases;
   logic [31:0] params [0:15];
   logic [15:0] symbols [0:MAX_SYMBOLS-1];
   logic [31:0] samples [0:1023];
@@ -352,7 +353,10 @@
       $display("BENCH FAIL no +test=NAME given");
       $finish(0);
     end
-    folder = {"tests/cases/", test_name};
+    // sign-off runs the bench from the project's root, where a patched copy keeps its cases elsewhere
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases";
+    folder = {cases, "/", test_name};
     verbose = $test$plusargs("verbose");
     if (!$value$plusargs("errors=%d", error_limit))
       error_limit = 10;

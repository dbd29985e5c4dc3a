--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -681,7 +681,7 @@
 
 
 def tags():
-    case = Case('tags', subframes(3), 111, refs=(0, 5, 10, 15))
+    case = Case('tags', subframes(5, symbols=4 * 14 + 8), 111, refs=(0, 5, 10, 15))
     case.set_delays([7, 6, 12, 18, 2, 40, 8, 14, 0, 10, 16, 22, 4, 26, 30, 9])
     case.bench('latency', arg=1)
     joined = ALL
@@ -747,7 +747,14 @@
     joined = without(joined, 0, 1, 2, 3)
     case.read_at(m.ADDR_STATUS, case.sos(2, 11) + 50, joined)
     case.read_at(m.ADDR_JOINED, case.sos(2, 12) + 50, joined)
-    return case, 60000
+
+    # Partition 0 stays empty through subframe 3 and joins again at subframe 4. Its weights are invalid
+    # until reference symbol 3 there, so the weights that it prefetched before the drops must not show.
+    case.read_at(m.ADDR_JOINED, case.sos(3, 8) + 50, joined)
+    joined = ALL
+    case.read_at(m.ADDR_JOINED, case.sos(4, 1) + 50, joined)
+    case.read_at(m.ADDR_STATUS, case.sos(4, 5) + 50, joined)
+    return case, 90000
 
 
 def wide():

--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -208,20 +208,27 @@
                 self.bench('read', T_CFG_IDLE, word0=header(2, address, tag))
             self.model(kind='read', at=value_at + 60, address=address, tag=tag)
 
-    def disable_at(self, remotes_after, value_at, mask):
-        lo, hi = self.window(value_at)
+    def disable_at(self, remotes_after, value_at, mask, before=24, room=40, untimed_to=None):
+        # A disable takes the remote's power back as a drop does, so only the RB in which it falls is
+        # left unchecked, and the REs behind the hold are left untimed.
+        lo, hi = value_at - before, value_at + room
         self.no_boundary(lo, hi)
-        _, end = self.stream.symbol_range(hi)
-        if hi >= end - 2 * self.span(hi):
-            raise ValueError('%s: disable too close to the end of the symbol' % self.name)
         if any(self.stream.ref[i] for i in (lo, hi)):
             raise ValueError('%s: disable in a reference symbol' % self.name)
         self.bench('write', T_POS, value_at, mask, lo, hi,
                    word0=header(1, m.ADDR_REMOTE_EN), word1=remotes_after)
         self.model(kind='write', at=lo, address=m.ADDR_REMOTE_EN, value=remotes_after,
-                   apply_from=lo, unchecked=[(lo, end)])
+                   apply_from=lo, unchecked=[(lo - MARGIN, self.rb_end(hi))],
+                   untimed=[(lo - MARGIN, lo + 2 * HOLD_REs if untimed_to is None else untimed_to)])
         return lo, hi
 
+    def disable_after(self, remotes_after, cycles, lo, hi):
+        # a further disable, some cycles after the last event, while the reads stand at lo..hi
+        self.bench('write', T_CYCLES, cycles, word0=header(1, m.ADDR_REMOTE_EN), word1=remotes_after)
+        self.model(kind='write', at=lo, address=m.ADDR_REMOTE_EN, value=remotes_after,
+                   apply_from=lo, unchecked=[(lo - MARGIN, self.rb_end(hi))],
+                   untimed=[(lo - MARGIN, lo + 2 * HOLD_REs)])
+
     def enable_at(self, remotes_after, value_at, mask):
         lo, hi = self.window(value_at)
         self.no_boundary(lo, hi + 4, symbol=7)
@@ -505,8 +512,10 @@
 
     # Remote 12 rejoins 100 elements ahead of remote 13, on symbols of 72 REs, so it defines the
     # start of symbol 1 beyond the front of its partition.
+    # Bursts keep the remotes close to the combiner's rate, so the REs behind the disable's hold stay
+    # queued to the end of the run and are left untimed.
     others = without(enabled, 12)
-    case.disable_at(others, case.sos(0, 8) + 30, others)
+    case.disable_at(others, case.sos(0, 8) + 30, others, untimed_to=len(case.stream))
     case.enable_at(enabled, case.sos(0, 11) + 50, others)
     case.carrier_plan(ALL, first=8, last=29)
     case.read_at(m.ADDR_JOINED, case.sos(2, 1) + 30, ALL)
@@ -526,8 +535,26 @@
     case.bench('rate', arg=RATE_LTE)
     case.bench('ready_check', T_POS, 200, ALL, arg=ALL)
     case.read_at(m.ADDR_JOINED, case.sos(0, 9) + 60, ALL)
+
+    # The hold of a disable stops the reads while remote 0 leads remote 15 by 128 elements, so remote
+    # 0 reaches 130 unread elements and its rem_ready falls until the combiner catches up.
+    case.bench('ready_check', T_POS, case.sos(1, 2), ALL, arg=0)
+    case.bench('fall', mask=1 << 0, arg=0)
     joined = without(ALL, 4)
     case.disable_at(joined, case.sos(1, 2) + 40, ALL)
+    case.bench('fall', T_POS, case.sos(1, 3) + 60, joined, mask=1 << 0, arg=1)
+    case.bench('ready_check', T_POS, case.sos(1, 3) + 60, joined, arg=joined)
+
+    # Remotes 9, 10 and 11 are disabled by three writes 30 cycles apart, so each hold of partition 2
+    # follows the last and the combiner stands for the longest time that one partition holds it.
+    case.bench('ready_check', T_POS, case.sos(1, 4), joined, arg=0)
+    case.bench('fall', mask=1 << 0, arg=0)
+    lo, hi = case.disable_at(without(joined, 9), case.sos(1, 4) + 40, joined, before=12, room=6)
+    case.disable_after(without(joined, 9, 10), 30, lo, hi)
+    case.disable_after(without(joined, 9, 10, 11), 30, lo, hi)
+    joined = without(joined, 9, 10, 11)
+    case.bench('fall', T_POS, case.sos(1, 5) + 100, joined, mask=1 << 0, arg=1)
+    case.bench('ready_check', T_POS, case.sos(1, 5) + 100, joined, arg=joined)
     case.bench('ready_check', T_POS, case.sos(1, 6), joined, arg=0)
     case.bench('cap', mask=ALL, arg=FOREVER)
 
@@ -694,7 +721,7 @@
 
 
 def tags():
-    case = Case('tags', subframes(5, symbols=4 * 14 + 8), 111, refs=(0, 5, 10, 15))
+    case = Case('tags', subframes(5), 111, refs=(0, 5, 10, 15))
     case.set_delays([7, 6, 12, 18, 2, 40, 8, 14, 0, 10, 16, 22, 4, 26, 30, 9])
     case.bench('latency', arg=1)
     joined = ALL
@@ -792,7 +819,26 @@
     joined = ALL
     case.read_at(m.ADDR_JOINED, case.sos(4, 1) + 50, joined)
     case.read_at(m.ADDR_STATUS, case.sos(4, 5) + 50, joined)
-    return case, 90000
+
+    # Disables in subframe 4, each checked from the RB after its own: remote 9 in the last RB of symbol
+    # 6, so RB 0 of symbol 7 is checked; remote 6 in RB 2 of symbol 8, after the weights of RB 3 were
+    # read; remote 0, the reference remote of carrier 0, in RB 1 of symbol 9; and remotes 12 to 15 by
+    # one write, which empties partition 3. None of them sets REMOTE_MISALIGNED.
+    enabled = without(ALL, 9)
+    case.disable_at(enabled, case.sos(4, 7) - 12, joined, before=12, room=6)
+    joined = without(joined, 9)
+    enabled = without(enabled, 6)
+    case.disable_at(enabled, case.sos(4, 8) + 2 * case.span(case.sos(4, 8)) + 14, joined, before=12, room=6)
+    joined = without(joined, 6)
+    enabled = without(enabled, 0)
+    case.disable_at(enabled, case.sos(4, 9) + case.span(case.sos(4, 9)) + 10, joined, before=12, room=6)
+    joined = without(joined, 0)
+    enabled = without(enabled, 12, 13, 14, 15)
+    case.disable_at(enabled, case.sos(4, 11) + 30, joined, before=12, room=6)
+    joined = without(joined, 12, 13, 14, 15)
+    case.read_at(m.ADDR_JOINED, case.sos(4, 12) + 30, joined)
+    case.read_at(m.ADDR_STATUS, case.sos(4, 12) + 80, joined)
+    return case, 100000
 
 
 def wide():

diff --git a/model/gen_cases.py b/model/gen_cases.py
index 679867d..fe719ea 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -19,6 +19,7 @@ SAMPLE_COUNT = 1021
 NOISE_COUNT = 509
 HELD_LIMIT = 130
 MARGIN = 8
+HOLD_REs = 320
 SATURATING_SCALE = 0xFFFF
 
 # bench triggers and actions, as decoded by the testbench
@@ -88,6 +89,12 @@ class Case:
         mask = self.symbols[self.stream.symbol_of[index]][2]
         return m.RE_PER_RB * bin(mask).count('1')
 
+    def rb_end(self, index):
+        # the end of the RB, over all carriers of the symbol, that holds RE index
+        start, _ = self.stream.symbol_range(index)
+        span = self.span(index)
+        return start + (index - start) // span * span + span
+
     def carrier_word(self, symbol_index):
         _, _, mask, rb_count = self.symbols[symbol_index]
         return (rb_count << 8) | mask
@@ -100,6 +107,11 @@ class Case:
                             word1))
 
     def model(self, **event):
+        if event['kind'] == 'drop':
+            # the combiner holds its reads while the partition takes the dropped remote's power back,
+            # and the REs behind the hold catch up afterwards
+            at = event['at']
+            event['untimed'] = event.get('untimed', []) + [(at - MARGIN, at + HOLD_REs)]
         self.model_events.append(event)
 
     def window(self, value, room=40):
@@ -282,7 +294,7 @@ class Case:
         after = self.stream.next_sos(index + 1)
         self.model(kind='shift', at=index, remote=remote, by=1)
         self.model(kind='drop', at=after - 1, remote=remote,
-                   unchecked=[(index, after + 2 * self.span(after))])
+                   unchecked=[(after - 1 - MARGIN, self.rb_end(after - 1 + MARGIN))])
         return after
 
     def harmless(self, remote, index, bits):
@@ -296,7 +308,7 @@ class Case:
         self.anomalies.append((remote, index, TAG_ERROR, bits))
         at = index - self.lead(remote, joined)
         self.model(kind='drop', at=at, remote=remote,
-                   unchecked=[(at - MARGIN, index + 2 * self.span(index) + MARGIN)],
+                   unchecked=[(at - MARGIN, self.rb_end(at + MARGIN))],
                    untimed=[(index, index + self.catch_up(remote, joined) + 2 * MARGIN)])
 
     def leading_false_sos(self, leader, index, others, joined):
@@ -308,10 +320,10 @@ class Case:
             assert self.delays[r] > self.delays[leader] + 4
             at = index - self.lead(r, joined)
             first = min(first, at)
-            self.model(kind='drop', at=at, remote=r)
+            self.model(kind='drop', at=at, remote=r,
+                       unchecked=[(at - MARGIN, self.rb_end(at + MARGIN))])
         end = self.end_of_symbol(index)
-        self.model(kind='mark', at=index, unchecked=[(first - MARGIN, end + 2 * self.span(end) +
-                                                      MARGIN)], open_sos=[index])
+        self.model(kind='mark', at=index, unchecked=[(first - MARGIN, end + self.span(end))], open_sos=[index])
 
     def joining_sos(self, joiner, index, joined):
         # A joiner defines the REs that it holds beyond every joined remote of its partition, a misplaced
@@ -344,7 +356,7 @@ class Case:
         self.anomalies.append((leader, index, TAG_ERROR, TAG_SOS))
         end = self.end_of_symbol(index)
         self.model(kind='reject', at=start, remote=trailer, by=subframe,
-                   unchecked=[(index - MARGIN, end + 2 * self.span(end) + MARGIN)], open_sos=[index])
+                   unchecked=[(index - MARGIN, end + self.span(end))], open_sos=[index])
         self.model(kind='drop', at=index, remote=trailer)
         self.bench('order', mask=1 << trailer, arg=start, word0=start + subframe + 1)
         return subframe
@@ -638,10 +650,11 @@ def remotes():
     # remote 3 trails every joined remote when it rejoins, so the join waits for its first element
     case.bench('delay', T_POS, case.sos(0, 11), joined, mask=1 << 3, arg=56)
 
-    # the reference remotes 1 and 8 and remote 12 are dropped after the join of remotes 3 and 4
-    # is armed, and take part in it
+    # The reference remotes 1 and 8 and remote 12 are dropped after the join of remotes 3 and 4 is
+    # armed, and take part in it. They are dropped early in symbol 8, so that the sector has caught up
+    # with the holds of their drops well before remote 3 trails into the join.
     for r in (1, 8, 12):
-        case.drop_by_tag(r, case.sos(0, 12) + 40, TAG_SOS, joined)
+        case.drop_by_tag(r, case.sos(0, 8) + 40, TAG_SOS, joined)
     case.read_at(m.ADDR_JOINED, case.sos(0, 12) + 50, joined)
     case.bench('latency', T_POS, case.sos(0, 11), joined, arg=1)
     joined |= (1 << 3) | (1 << 4)
@@ -750,6 +763,31 @@ def tags():
 
     # Partition 0 stays empty through subframe 3 and joins again at subframe 4. Its weights are invalid
     # until reference symbol 3 there, so the weights that it prefetched before the drops must not show.
+
+    # Partition 3 holds no reference remote of carriers 0 and 1. Remotes 13, 14 and 15, which trail
+    # remote 12, are dropped, the last in reference symbol 3; remote 12 is then disabled, which empties
+    # the partition, and enabled again, so that all four join at subframe 4.
+    case.drop_by_tag(13, case.sos(3, 1) + 50, TAG_SOS, joined)
+    joined = without(joined, 13)
+    case.drop_by_tag(14, case.sos(3, 2) + 40, TAG_SOS, joined)
+    joined = without(joined, 14)
+    case.drop_by_tag(15, case.sos(3, 3) + 30, TAG_SOS, joined)
+    joined = without(joined, 15)
+
+    # Remote 10, which trails remote 8, is dropped nine REs before the end of RB 2 of symbol 4, after the
+    # weights of RB 3 were read and their power sent; partition 2 keeps remotes 8, 9 and 11. RBs 3 to 5
+    # of that symbol are checked, so RB 3 must be normalized without remote 10's weight power, which the
+    # partition takes back while the combiner's reads are held.
+    start = case.sos(3, 4)
+    at = start + 2 * case.span(start) + 15
+    case.drop_by_tag(10, at + case.lead(10, joined), TAG_SOS, joined)
+    joined = without(joined, 10)
+
+    enabled = without(ALL, 12)
+    case.disable_at(enabled, case.sos(3, 5) + 40, joined)
+    joined = without(joined, 12)
+    case.read_at(m.ADDR_JOINED, case.sos(3, 5) + 100, joined)
+    case.enable_at(ALL, case.sos(3, 6) + 50, joined)
     case.read_at(m.ADDR_JOINED, case.sos(3, 8) + 50, joined)
     joined = ALL
     case.read_at(m.ADDR_JOINED, case.sos(4, 1) + 50, joined)

--- a/model/pcl_model.py
+++ b/model/pcl_model.py
@@ -396,12 +396,13 @@
         self.held = deque()
         self.peak = 0
         self.drops = 0
+        self.dropped = False
 
     @property
     def occupancy(self):
         return len(self.held)
 
-    def edge(self, call=None, ready=True, start=False):
+    def edge(self, call=None, ready=True, start=False, clear_dropped=False):
         # the peak takes the occupancy of the cycle before the edge, and a start wins
         occupancy = len(self.held)
         self.peak = 0 if start else max(self.peak, occupancy)
@@ -414,6 +415,9 @@
             self.drops += 1
         elif call is not None:
             self.held.append(call)
+
+        # STATUS.DROPPED (release 2.2): sticky, a drop wins over a software clear, a start leaves it
+        self.dropped = dropped or (self.dropped and not clear_dropped)
         return taken, dropped
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -491,3 +491,28 @@
     from gen_cases import workload_case
     caller = run_case(*workload_case(2, 11, steps=3)[:2])
     assert caller.calls and queue_peak(caller.calls) == 1
+
+
+def test_dropped_flag_is_sticky_and_cleared_by_software():
+    queue = CallQueue()
+    for well in range(QUEUE_HELD):
+        queue.edge(Call(well, 0, False, 0, 1, 0), ready=False)
+    assert not queue.dropped
+    _, dropped = queue.edge(Call(50, 0, False, 0, 1, 0), ready=False)
+    assert dropped and queue.dropped
+    queue.edge(ready=False)
+    assert queue.dropped
+    queue.edge(ready=False, clear_dropped=True)
+    assert not queue.dropped
+
+
+def test_dropped_flag_wins_over_clear_and_survives_a_start():
+    queue = CallQueue()
+    for well in range(QUEUE_HELD):
+        queue.edge(Call(well, 0, False, 0, 1, 0), ready=False)
+    _, dropped = queue.edge(Call(50, 0, False, 0, 1, 0), ready=False, start=True, clear_dropped=True)
+    assert dropped and queue.dropped
+    queue.edge(ready=False, start=True)
+    assert queue.dropped and queue.drops == 0
+    queue.reset()
+    assert not queue.dropped

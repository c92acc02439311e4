diff --git a/model/gen_cases.py b/model/gen_cases.py
index 14dfe12..33d249a 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1208,6 +1208,102 @@ def case_mixed(seed):
     return case
 
 
+def slid_misaligned(case, slice_index):
+    # misaligned segments slide past the 32 slots and past a PSH range end above a hole; the closed window is sent
+    # and the new one flushes empty in the same cycle
+    size = DEFAULT_CONFIG["size"]
+    full, raised = case.conn(slice_index), case.conn(slice_index)
+    bases = [case.rng.getrandbits(32) for _ in range(2)]
+    first = segments(full, bases[0], size, range(3)) + [("seg", full, (bases[0] + 32 * size + 10) & MASK32, size, 0)]
+    first += segments(raised, bases[1], size, [0, 2], {2: FLAG_PSH})
+    first.append(("seg", raised, (bases[1] + 3 * size + 700) & MASK32, size, 0))
+    second = [("seg", full, (bases[0] + 33 * size + 10) & MASK32, size, FLAG_PSH),
+              ("seg", raised, (bases[1] + 4 * size + 700) & MASK32, size, FLAG_FIN)]
+    return [first, second]
+
+
+def reopened_misaligned(case, slice_index):
+    # misaligned segments opening a window from an entry whose window was released, after a PSH flush, after a
+    # misaligned flush of filled slots and after their own empty flush
+    size = DEFAULT_CONFIG["size"]
+    pushed, shifted = case.conn(slice_index), case.conn(slice_index)
+    bases = [case.rng.getrandbits(32) for _ in range(2)]
+    pushed_end = (bases[0] + 2 * size) & MASK32
+    shifted_end = (bases[1] + 3 * size + 10) & MASK32
+    first = segments(pushed, bases[0], size, range(2), {1: FLAG_PSH})
+    first += segments(shifted, bases[1], size, range(2)) + [("seg", shifted, (bases[1] + 2 * size + 10) & MASK32,
+                                                             size, 0)]
+    second = [("seg", pushed, (pushed_end + 10) & MASK32, size, 0),
+              ("seg", shifted, (shifted_end + 10) & MASK32, size, 0)]
+    third = [("seg", pushed, (pushed_end + size + 610) & MASK32, size, FLAG_PSH),
+             ("seg", shifted, (shifted_end + size + 10) & MASK32, size, FLAG_PSH)]
+    fourth = [("seg", pushed, (pushed_end + 2 * size + 610) & MASK32, size, FLAG_PSH)]
+    return [first, second, third, fourth]
+
+
+def closed_then_misaligned(case, slice_index):
+    # a short segment closes the window, and the misaligned segment right behind it opens one from the entry
+    size = DEFAULT_CONFIG["size"]
+    conn = case.conn(slice_index)
+    base = case.rng.getrandbits(32)
+    first = segments(conn, base, size, range(2))
+    first += [("seg", conn, (base + 2 * size) & MASK32, 300, 0), ("seg", conn, (base + 3 * size) & MASK32, size, 0)]
+    return [first, [("seg", conn, (base + 4 * size) & MASK32, size, FLAG_PSH)]]
+
+
+def double_flushes(case, slice_index):
+    # slides whose segment completes the new window at once give two flush jobs in one cycle; attached segments
+    # that complete their windows follow them without a flow-cache write, and one slide flushes its new window empty
+    size = DEFAULT_CONFIG["size"]
+    slid = [case.conn(slice_index) for _ in range(4)]
+    attached = [case.conn(slice_index) for _ in range(2)]
+    bases = [case.rng.getrandbits(32) for _ in slid + attached]
+    opened = []
+    for index, conn in enumerate(slid):
+        opened += segments(conn, bases[index], size, range(index + 1))
+    for index, conn in enumerate(attached):
+        opened += segments(conn, bases[4 + index], size, range(3))
+    endings = [(FLAG_PSH, 0), (FLAG_FIN, 0), (0, 10), (FLAG_PSH | FLAG_FIN, 0)]
+    burst = []
+    for index, conn in enumerate(slid):
+        flags, shift = endings[index]
+        burst.append(("seg", conn, (bases[index] + 32 * size + shift) & MASK32, size, flags))
+        if index < len(attached):
+            burst.append(("seg", attached[index], (bases[4 + index] + 3 * size) & MASK32, size, FLAG_PSH))
+    return [opened, burst]
+
+
+def check_flushes(case):
+    case.wait_output()
+    for slice_index in range(SLICES):
+        flushes = case.engine.slices[slice_index].counters["flushes"]
+        case.counter_range(ring_hop(slice_index), 0x14, flushes, flushes)
+
+
+def case_empty_flush(seed):
+    case = Case("empty_flush", seed)
+    base_setup(case)
+    size = DEFAULT_CONFIG["size"]
+    for scenario in (slid_misaligned, reopened_misaligned, closed_then_misaligned, double_flushes):
+        play(case, [scenario])
+        check_flushes(case)
+
+    # entries left by a timeout, then misaligned segments from them
+    conns = [case.conn(slice_index) for slice_index in range(SLICES)]
+    bases = [case.rng.getrandbits(32) for _ in conns]
+    for slot in range(3):
+        for index, conn in enumerate(conns):
+            case.seg(conn, (bases[index] + slot * size) & MASK32, size)
+    case.expire()
+    for index, conn in enumerate(conns):
+        case.seg(conn, (bases[index] + 3 * size + 10) & MASK32, size)
+    case.idle(100, settle=True)
+    case.wait_output()
+    for slice_index in range(SLICES):
+        case.slice_counters(slice_index)
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "stream": case_stream,
@@ -1219,6 +1315,7 @@ CASES = {
     "ring_reset": case_ring_reset,
     "ring": case_ring,
     "mixed": case_mixed,
+    "empty_flush": case_empty_flush,
 }
 
 
diff --git a/model/lro_ref.py b/model/lro_ref.py
index 46a5652..5913e55 100644
--- a/model/lro_ref.py
+++ b/model/lro_ref.py
@@ -419,7 +419,8 @@ class Slice:
         self.flush_log = []
         elements, released, writes = self.decide(row, descriptor)
         self.counters["writes"] += writes
-        self.counters["flushes"] += len(self.flush_log)
+        # FLUSHES counts flush jobs, so an empty flush shows in empty_flushes alone
+        self.counters["flushes"] += len(self.flush_log) - self.flush_log.count(0)
         self.counters["empty_flushes"] += self.flush_log.count(0)
 
         if group is not None:
@@ -466,7 +467,7 @@ class Slice:
                     if not window.flushed:
                         job = window.flush(REASON_TIMEOUT)
                         self.count(job)
-                        self.counters["flushes"] += 1
+                        self.counters["flushes"] += 1 if job else 0
                         self.counters["empty_flushes"] += 0 if job else 1
                         elements += job
         return elements
diff --git a/tb/lro_tb.sv b/tb/lro_tb.sv
index b7080c9..fa7dcc7 100644
--- a/tb/lro_tb.sv
+++ b/tb/lro_tb.sv
@@ -950,7 +950,8 @@ module lro_tb;
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
-    base = {"tests/cases/", test_name};
+    // signoff runs the bench from the repository root, and the cases of the patched model live in its copy
+    base = {"build/eco/src/tests/cases/", test_name};
     for (int line = 0; line < STIM_DEPTH; line++) begin
       stim[line] = {192{1'b1}};
       seen[line] = 8'd0;

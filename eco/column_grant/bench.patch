diff --git a/model/gen_cases.py b/model/gen_cases.py
index 33d249a..afd7b78 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -62,6 +62,11 @@ DMA_RANDOM = 1
 DMA_LOW = 2
 DMA_EVERY = 3
 
+# column grant under a backlog in the slices, with the checks as bits of aux
+OP_HANDOVER = 0x1B
+HANDOVER_IDLE = 1
+HANDOVER_SHARE = 2
+
 RESET_CORE_ASSERT = 0
 RESET_CORE_RELEASE = 1
 RESET_RING_ASSERT = 2
@@ -912,6 +917,88 @@ def case_output(seed):
     return case
 
 
+def spread_conns(case, slices, count):
+    """New connections, count in each of the given slices, no two of a slice in one set."""
+    pool = list(range(1, 0x10000))
+    case.rng.shuffle(pool)
+    owners = {slice_index: [] for slice_index in slices}
+    places = set()
+    for conn in pool:
+        place = (slice_of(conn), set_of(conn))
+        if conn in case.taken or place in places or place[0] not in owners or len(owners[place[0]]) == count:
+            continue
+        places.add(place)
+        case.taken.add(conn)
+        owners[place[0]].append(conn)
+    if any(len(conns) < count for conns in owners.values()):
+        raise ValueError(f"{case.name}: no connection IDs left")
+    return owners
+
+
+def aggregate_beats(elements):
+    """The beats of each aggregate of a stream: every aggregate starts in a new beat, two elements a beat."""
+    beats = []
+    run = 0
+    for element in elements:
+        run = 1 if element.sob else run + 1
+        if element.eob:
+            beats.append((run + 1) // 2)
+    return beats
+
+
+def backlog(case, owners, slots, checks):
+    """Windows of every owner filled at the given slots while dma_ready is low, then drained."""
+    size = DEFAULT_CONFIG["size"]
+    case.configure(timeout=400)
+    case.dma(DMA_LOW, 60000)
+    bases = {conn: case.rng.getrandbits(32) for conns in owners.values() for conn in conns}
+    for slot in slots:
+        for index in range(max(len(conns) for conns in owners.values())):
+            for conns in owners.values():
+                conn = conns[index]
+                case.seg(conn, (bases[conn] + slot * size) & MASK32, size)
+    case.idle(100, settle=True)
+
+    # every window still open times out, so each slice holds all its jobs
+    for slice_index in range(SLICES):
+        case.ring_write(ring_hop(slice_index), REGISTER_ADDRESS["timeout"], 1)
+    case.idle(600)
+    case.engine.expire_all()
+
+    beats = [0] * SLICES
+    largest = 0
+    for slice_index, conns in owners.items():
+        for conn in conns:
+            aggregates = aggregate_beats(case.engine.streams[conn])
+            beats[slice_index] += sum(aggregates)
+            largest = max([largest] + aggregates)
+    case.op(OP_HANDOVER, checks, largest, sum(count << (16 * slice_index) for slice_index, count in enumerate(beats)))
+    case.dma(DMA_LOW, 0)
+    case.wait_output(60000)
+    case.idle(100)
+
+
+def case_handover(seed):
+    case = Case("handover", seed)
+    base_setup(case)
+
+    # eight full windows in every slice, aggregates of 16 beats: one beat per cycle while two columns hold beats
+    backlog(case, spread_conns(case, range(SLICES), 8), range(32), HANDOVER_IDLE)
+
+    # the same with aggregates of 8 and 12 beats, measured only
+    for slots in (16, 24):
+        backlog(case, spread_conns(case, range(SLICES), 8), range(slots), 0)
+
+    # every window a slice can keep open: the two slices of a column share its beats
+    backlog(case, spread_conns(case, range(SLICES), OPEN_WINDOWS), range(32), HANDOVER_SHARE)
+
+    # the far and the near column alone, runs of four slots between holes, so two-beat aggregates, measured only
+    holes = [slot for slot in range(29) if slot % 5 != 4]
+    for column in (0, SLICES // 2 - 1):
+        backlog(case, spread_conns(case, (column, column + SLICES // 2), 11), holes, 0)
+    return case
+
+
 def case_timeout(seed):
     case = Case("timeout", seed)
     base_setup(case)
@@ -1319,6 +1406,9 @@ CASES = {
 }
 
 
+CASES["handover"] = case_handover
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
diff --git a/tb/lro_tb.sv b/tb/lro_tb.sv
index fa7dcc7..37f23ae 100644
--- a/tb/lro_tb.sv
+++ b/tb/lro_tb.sv
@@ -40,6 +40,13 @@ module lro_tb;
   localparam logic [7:0] CLASS_ONCE = 8'd1;
   localparam logic [7:0] CLASS_AT_MOST_ONCE = 8'd2;
 
+  // column grant under a backlog, with the checks as bits of aux
+  localparam logic [7:0] OP_HANDOVER = 8'h1B;
+  localparam logic [7:0] HANDOVER_IDLE = 8'd1;
+  localparam logic [7:0] HANDOVER_SHARE = 8'd2;
+  // one 16-beat aggregate and four beats in flight
+  localparam int COLUMN_SPREAD_BEATS = 20;
+
   // ports
   logic clk;
   logic rst_n;
@@ -149,6 +156,19 @@ module lro_tb;
   int turns_left;
   logic [127:0] turns;
 
+  // beats of a backlog per slice, from dma_ready's rise to the last beat
+  bit handover_armed;
+  logic [7:0] handover_checks;
+  int handover_aggregate;
+  int handover_left [NUM_SLICES];
+  int handover_sent [NUM_SLICES];
+  int handover_busy;
+  int handover_idle;
+  int handover_beats;
+  int handover_spread [NUM_SLICES / 2];
+  int handover_pair_cycles [NUM_SLICES / 2];
+  int handover_pair_beats [NUM_SLICES / 2];
+
   // dma_ready pattern
   int dma_mode;
   int dma_percent;
@@ -420,6 +440,103 @@ module lro_tb;
     end
   endtask
 
+  task automatic report_handover();
+    string spread;
+    string rate;
+    string name;
+    name = $sformatf("handover of %0d beats, %0d-beat aggregates", handover_sent.sum(), handover_aggregate);
+    spread = "";
+    rate = "";
+    for (int column = 0; column < NUM_SLICES / 2; column++) begin
+      spread = {spread, $sformatf(" %0d", handover_spread[column])};
+      if (handover_pair_cycles[column] == 0) begin
+        rate = {rate, " -"};
+      end else begin
+        rate = {rate, $sformatf(" %0.3f", real'(handover_pair_beats[column]) / real'(handover_pair_cycles[column]))};
+      end
+    end
+    $display("%s: %0d idle cycles of %0d with two or more columns holding beats, %0.3f beats per cycle", name,
+             handover_idle, handover_busy, handover_busy == 0 ? 0.0 : real'(handover_beats) / real'(handover_busy));
+    $display("%s: largest share difference per column (0 to 3):%s beats, bound %0d", name, spread,
+             COLUMN_SPREAD_BEATS);
+    $display("%s: beats per cycle while both slices of a column hold beats (0 to 3):%s", name, rate);
+    if ((handover_checks & HANDOVER_IDLE) != 8'd0 && handover_idle != 0) begin
+      fail($sformatf("dma_valid low in %0d of %0d cycles in which two or more columns held beats", handover_idle,
+                     handover_busy));
+    end
+    for (int column = 0; column < NUM_SLICES / 2; column++) begin
+      if ((handover_checks & HANDOVER_SHARE) != 8'd0 && handover_spread[column] > COLUMN_SPREAD_BEATS) begin
+        fail($sformatf("slices %0d and %0d of column %0d differed by %0d beats while both held beats, more than %0d",
+                       column, column + NUM_SLICES / 2, column, handover_spread[column], COLUMN_SPREAD_BEATS));
+      end
+    end
+  endtask
+
+  task automatic count_handover();
+    bit holds [NUM_SLICES];
+    int columns;
+    int source;
+    int difference;
+    bit moved;
+    if (!handover_armed) begin
+      return;
+    end
+    columns = 0;
+    for (int slice = 0; slice < NUM_SLICES; slice++) begin
+      holds[slice] = handover_left[slice] > 0;
+    end
+    for (int column = 0; column < NUM_SLICES / 2; column++) begin
+      if (holds[column] || holds[column + NUM_SLICES / 2]) begin
+        columns++;
+      end
+    end
+    moved = dma_valid && dma_ready;
+    source = int'(slice_of(dma_data[15:0]));
+    if (dma_ready && columns >= 2) begin
+      handover_busy++;
+      if (!dma_valid) begin
+        handover_idle++;
+      end else begin
+        handover_beats++;
+      end
+    end
+    for (int column = 0; column < NUM_SLICES / 2; column++) begin
+      if (dma_ready && holds[column] && holds[column + NUM_SLICES / 2]) begin
+        handover_pair_cycles[column]++;
+        if (moved && source % (NUM_SLICES / 2) == column) begin
+          handover_pair_beats[column]++;
+        end
+      end
+    end
+    if (!moved) begin
+      return;
+    end
+
+    if (!holds[source]) begin
+      fail($sformatf("beat %h from slice %0d, which held no beats of the backlog", dma_data, source));
+      handover_armed = 1'b0;
+      return;
+    end
+    handover_left[source]--;
+    handover_sent[source]++;
+    for (int column = 0; column < NUM_SLICES / 2; column++) begin
+      if (handover_left[column] > 0 && handover_left[column + NUM_SLICES / 2] > 0) begin
+        difference = handover_sent[column] - handover_sent[column + NUM_SLICES / 2];
+        difference = difference < 0 ? -difference : difference;
+        if (difference > handover_spread[column]) begin
+          handover_spread[column] = difference;
+        end
+      end
+    end
+    for (int slice = 0; slice < NUM_SLICES; slice++) begin
+      if (handover_left[slice] > 0) begin
+        return;
+      end
+    end
+    handover_armed = 1'b0;
+    report_handover();
+  endtask
+
   // output side, counts and reset checks
   always @(posedge clk) begin
     cycle = cycle + 1;
@@ -445,6 +562,9 @@ module lro_tb;
         count_rate();
         count_turns(dma_data[15:0]);
       end
+      if (rst_n) begin
+        count_handover();
+      end
     end
     beat_held = rst_n && dma_valid && !dma_ready;
     held_data = dma_data;
@@ -905,6 +1025,23 @@ module lro_tb;
         turns = data;
         turns_left = int'(data[11:0]);
       end
+      OP_HANDOVER: begin
+        handover_armed = 1'b1;
+        handover_checks = aux;
+        handover_aggregate = int'(arg);
+        handover_busy = 0;
+        handover_idle = 0;
+        handover_beats = 0;
+        for (int slice = 0; slice < NUM_SLICES; slice++) begin
+          handover_left[slice] = int'(data[16 * slice +: 16]);
+          handover_sent[slice] = 0;
+        end
+        for (int column = 0; column < NUM_SLICES / 2; column++) begin
+          handover_spread[column] = 0;
+          handover_pair_cycles[column] = 0;
+          handover_pair_beats[column] = 0;
+        end
+      end
       OP_RATE: begin
         rate_armed = 1'b1;
         rate_beats = int'(arg);
@@ -1014,8 +1151,8 @@ module lro_tb;
     if (missing != 0) begin
       fail($sformatf("%0d accepted descriptors did not give exactly one element", missing));
     end
-    if (turns_armed || rate_armed) begin
-      fail("the run ended before the beats of a turn or rate check had been seen");
+    if (turns_armed || rate_armed || handover_armed) begin
+      fail("the run ended before the beats of a turn, rate or handover check had been seen");
     end
     for (int stream = 0; stream < stream_count; stream++) begin
       if (stream_next[stream] != stream_end[stream]) begin
@@ -1103,6 +1240,9 @@ module lro_tb;
     turns_run = 0;
     turns_left = 0;
     turns = 128'd0;
+    handover_armed = 1'b0;
+    handover_checks = 8'd0;
+    handover_aggregate = 0;
     begin
       int seed;
       if ($value$plusargs("seed=%d", seed)) begin

--- a/rtl/top/lro_merge_stage.sv
+++ b/rtl/top/lro_merge_stage.sv
@@ -21,7 +21,6 @@
   import lro_pkg::*;
 
   localparam int STATUS_BIT = 96;
-  localparam int OWED_LIMIT = 16;
 
   function automatic logic beat_end(input logic [255:0] beat);
     return beat[STATUS_BIT + STATUS_EOB] | beat[128 + STATUS_BIT + STATUS_EOB] | ~beat[STATUS_BIT + STATUS_COMPLETE];
@@ -35,8 +34,8 @@
   // three entries cover the three-cycle loop from grant to capture and let one slice send a beat every cycle
   logic [1:0]   grant_q;
   logic [1:0]   grant_delay_q;
+  logic         owner_q;
   logic         landed_q;
-  logic         landed_south_q;
   logic [2:0]   head_q;
   logic [2:0]   tail_q;
   logic [2:0]   valid_q;
@@ -44,13 +43,33 @@
   logic [2:0]   next_slot;
   logic [255:0] entry_q [3];
   logic [255:0] capture_data;
-  logic [255:0] landed_data;
+  logic [255:0] column_data;
   logic [1:0]   occupancy;
   logic         local_valid;
   logic         pop_local;
+  logic         owner_capture;
+  logic         other_capture;
+  logic         owner_beat;
+  logic         other_beat;
+  logic         column_write;
+
+  // parked beat
+  logic         park_valid_q;
+  logic         park_open_q;
+  logic         park_push_q;
+  logic         park_first_q;
+  logic         park_waiting;
+  logic [255:0] park_q;
+
+  assign owner_capture = owner_q ? grant_delay_q[1] : grant_delay_q[0];
+  assign other_capture = owner_q ? grant_delay_q[0] : grant_delay_q[1];
+  assign owner_beat = owner_capture & (owner_q ? agg_valid[1] : agg_valid[0]);
+  assign other_beat = other_capture & (owner_q ? agg_valid[0] : agg_valid[1]);
 
   assign next_slot = landed_q ? rotate(tail_q) : tail_q;
   assign capture_data = ({256{grant_delay_q[0]}} & agg_data[255:0]) | ({256{grant_delay_q[1]}} & agg_data[511:256]);
+  assign column_data = park_push_q ? park_q : capture_data;
+  assign column_write = owner_capture | park_push_q;
   assign entry_valid = valid_q | ({3{landed_q}} & tail_q);
   assign occupancy = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]} + {1'b0, entry_valid[2]};
   assign local_valid = |(entry_valid & head_q);
@@ -61,30 +80,26 @@
 
     lro_clock_gate u_gate (
       .clk        (clk),
-      .enable     (|grant_delay_q & next_slot[i]),
+      .enable     (column_write & next_slot[i]),
       .test_enable(scan_en),
       .gated_clk  (entry_clk)
     );
 
     always_ff @(posedge entry_clk) begin
-      data_q <= capture_data;
+      data_q <= column_data;
     end
 
     assign entry_q[i] = data_q;
   end
 
-  assign landed_data = ({256{tail_q[0]}} & entry_q[0]) | ({256{tail_q[1]}} & entry_q[1]) | ({256{tail_q[2]}} & entry_q[2]);
-
   always_ff @(posedge clk) begin
     if (rst) begin
       landed_q <= 1'b0;
-      landed_south_q <= 1'b0;
       head_q <= 3'b001;
       tail_q <= 3'b001;
       valid_q <= 3'b000;
     end else begin
-      landed_q <= (grant_delay_q[0] & agg_valid[0]) | (grant_delay_q[1] & agg_valid[1]);
-      landed_south_q <= grant_delay_q[1];
+      landed_q <= owner_beat | park_push_q;
       tail_q <= next_slot;
       if (pop_local) begin
         head_q <= rotate(head_q);
@@ -95,56 +110,90 @@
     end
   end
 
+  // A grant in flight when the owner's aggregate end is captured fetches the first beat of its next
+  // aggregate. When the column changes hands at that end, this beat waits here and enters the
+  // column buffer when the slice owns the column again, ahead of its next grants.
+  logic park_clk;
+
+  lro_clock_gate u_park_gate (
+    .clk        (clk),
+    .enable     (other_capture),
+    .test_enable(scan_en),
+    .gated_clk  (park_clk)
+  );
+
+  always_ff @(posedge park_clk) begin
+    park_q <= capture_data;
+  end
+
+  // a beat that enters the column buffer in this cycle no longer waits
+  assign park_waiting = park_valid_q & ~park_push_q & ~park_first_q;
+
   // column arbiter
   logic [1:0]        request_q;
-  logic              owner_q;
+  logic [1:0]        beat_q;
   logic              column_open_q;
   logic signed [6:0] column_balance_q;
   logic signed [6:0] balance_step;
   logic signed [6:0] balance_next;
+  logic              capture_end;
+  logic              owner_end;
   logic              open_now;
   logic              idle;
   logic [2:0]        claimed;
   logic              room;
+  logic              push_room;
+  logic              push_now;
+  logic              push_later;
   logic              other;
+  logic              other_wants;
   logic              other_owed;
   logic              switch_owner;
-  logic              drain;
   logic              next_owner;
   logic              grant;
-  logic              north_landed;
-  logic              south_landed;
   logic              north_forfeits;
   logic              south_forfeits;
-  logic              hold_back;
 
-  assign open_now = landed_q ? ~beat_end(landed_data) : column_open_q;
+  assign capture_end = beat_end(capture_data);
+  assign owner_end = owner_beat & capture_end;
+  assign open_now = owner_beat ? ~capture_end : column_open_q;
   assign idle = ~(|grant_q) & ~(|grant_delay_q);
-  assign claimed = {1'b0, occupancy} + {2'b00, |grant_q} + {2'b00, |grant_delay_q};
+  assign claimed = {1'b0, occupancy} + {2'b00, |grant_q} + {2'b00, |grant_delay_q | park_push_q};
   assign room = claimed <= {2'b00, pop_local} + 3'd2;
   assign other = ~owner_q;
-  assign other_owed = owner_q ? (column_balance_q <= 7'sd0) : (column_balance_q >= 7'sd0);
-  assign switch_owner = ~open_now & idle & request_q[other] & (~request_q[owner_q] | other_owed);
-  // a grant beyond an unseen aggregate end can open the next aggregate of the same slice, so once the
-  // waiting slice is owed a long aggregate the owner gets one beat at a time until the column is handed over
-  assign hold_back = request_q[other] & (owner_q ? (column_balance_q <= -7'(OWED_LIMIT)) : (column_balance_q >= 7'(OWED_LIMIT)));
-  assign drain = ~open_now & ~switch_owner & request_q[other] & other_owed;
+  assign other_wants = request_q[other] | park_waiting;
+  // the owner's beat captured now and the one before are not in the balance yet
+  always_comb begin
+    if (owner_q) begin
+      other_owed = owner_beat ? (balance_next <= 7'sd1) : (balance_next <= 7'sd0);
+    end else begin
+      other_owed = owner_beat ? (balance_next >= -7'sd1) : (balance_next >= 7'sd0);
+    end
+  end
+
+  // the column changes hands at the first aggregate end of the owner after the waiting slice is owed
+  assign switch_owner = ~park_first_q & other_wants & (~request_q[owner_q] | other_owed) & (owner_end | (~open_now & idle));
   assign next_owner = switch_owner ? other : owner_q;
-  assign grant = room & request_q[next_owner] & ~drain & ~(hold_back & ~idle);
-  assign north_landed = landed_q & ~landed_south_q;
-  assign south_landed = landed_q & landed_south_q;
+
+  // The new owner's parked beat enters the column buffer in the cycle after the switch, in the slot
+  // of the grant in flight, which the parked beat of the old owner takes. Without such a grant it
+  // waits for room, and the new owner's grants wait for it.
+  assign push_room = room | (|grant_q);
+  assign push_now = (switch_owner & park_waiting & push_room) | (park_first_q & room);
+  assign push_later = (switch_owner & park_waiting & ~push_room) | (park_first_q & ~room);
+  assign grant = room & request_q[next_owner] & ~park_first_q & ~push_later & ~(push_now & ~(|grant_q));
 
   // beat balance, north minus south
   // every captured beat counts, and a slice that waits without a beat while the other owns the column
   // drops what it is owed, so credit never outlives the contention that earned it
-  assign north_forfeits = owner_q & ~request_q[0];
-  assign south_forfeits = ~owner_q & ~request_q[1];
+  assign north_forfeits = owner_q & ~request_q[0] & ~park_waiting;
+  assign south_forfeits = ~owner_q & ~request_q[1] & ~park_waiting;
 
   always_comb begin
     balance_step = column_balance_q;
-    if (north_landed & (column_balance_q != 7'sd63)) begin
+    if (beat_q[0] & (column_balance_q != 7'sd63)) begin
       balance_step = column_balance_q + 7'sd1;
-    end else if (south_landed & (column_balance_q != -7'sd63)) begin
+    end else if (beat_q[1] & (column_balance_q != -7'sd63)) begin
       balance_step = column_balance_q - 7'sd1;
     end
     if ((north_forfeits & (balance_step < 7'sd0)) | (south_forfeits & (balance_step > 7'sd0))) begin
@@ -157,18 +206,30 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       request_q <= 2'b00;
+      beat_q <= 2'b00;
       grant_q <= 2'b00;
       grant_delay_q <= 2'b00;
       owner_q <= 1'b0;
       column_open_q <= 1'b0;
       column_balance_q <= 7'sd0;
+      park_valid_q <= 1'b0;
+      park_open_q <= 1'b0;
+      park_push_q <= 1'b0;
+      park_first_q <= 1'b0;
     end else begin
       request_q <= agg_valid;
+      beat_q <= grant_delay_q & agg_valid;
       grant_q <= {grant & next_owner, grant & ~next_owner};
       grant_delay_q <= grant_q;
       owner_q <= next_owner;
-      column_open_q <= open_now;
+      column_open_q <= switch_owner ? park_waiting & park_open_q : open_now;
       column_balance_q <= balance_next;
+      park_valid_q <= other_beat | (park_valid_q & ~park_push_q);
+      park_push_q <= push_now;
+      park_first_q <= push_later;
+      if (other_capture) begin
+        park_open_q <= ~capture_end;
+      end
     end
   end
 

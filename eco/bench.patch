diff --git a/design.json b/design.json
index 3351190..1a79217 100644
--- a/design.json
+++ b/design.json
@@ -53,7 +53,7 @@
       "+test=workload",
       "+test=burst",
       "+test=ages,strobe_order,empty_window,late_bank,bank_behind",
-      "+test=window,latency_settle,after_queue,expiry_refetch,expiry_before_raise,expiry_recheck",
+      "+test=window,latency_settle,after_queue,expiry_refetch,expiry_before_raise,expiry_recheck,latency_writeback",
       "+test=queue,trigger_rate",
       "+test=forced_cut,forced_drain,forced_empty,queued_loss,overdue_behind_cut,overdue_selected,overdue_dense",
       "+test=store_full",
diff --git a/model/rob_model.sv b/model/rob_model.sv
index 39645cc..ac8eafa 100644
--- a/model/rob_model.sv
+++ b/model/rob_model.sv
@@ -24,6 +24,10 @@ package rob_model_pkg;
   localparam int QUEUE_DEPTH = 8;
   localparam int HISTORY = 1024;
 
+  // Due crossings expire one at a time, in about 5 edges each. The testbench allows twice that before it
+  // takes a crossing behind a backlog as surely expired.
+  localparam int EXPIRY_STEP = 10;
+
   // how the latency check treated the last frame
   localparam int CHECK_NONE = 0;
   localparam int CHECK_FREE = 1;
@@ -72,6 +76,10 @@ package rob_model_pkg;
     bit          expiry_unsure;
     bit          late;
     bit          freed_early;
+    bit          queued;
+    bit          stopped;
+    bit          backlog;
+    int          sure_edge;
 
     function new(int number, logic [7:0] tag);
       this.number = number;
@@ -81,6 +89,10 @@ package rob_model_pkg;
       expiry_unsure = 0;
       late = 0;
       freed_early = 0;
+      queued = 0;
+      stopped = 0;
+      backlog = 0;
+      sure_edge = 0;
     endfunction
 
     function bit has_bad(int bank);
@@ -114,6 +126,9 @@ package rob_model_pkg;
     bit          ring_bad[4][2];
     bit          ring_unsure[4][2];
     bit          crossing_unsure[4];
+    bit          crossing_sent[4];
+    bit          crossing_missing[4];
+    bit          behind_backlog[4];
     bit          forced[4];
     logic [7:0]  tags[4];
 
@@ -145,6 +160,9 @@ package rob_model_pkg;
         ring_bad[w] = '{0, 0};
         ring_unsure[w] = '{0, 0};
         crossing_unsure[w] = 0;
+        crossing_sent[w] = 0;
+        crossing_missing[w] = 0;
+        behind_backlog[w] = 0;
         forced[w] = 0;
         tags[w] = 0;
       end
@@ -258,6 +276,10 @@ package rob_model_pkg;
     bit          settle_open;
     int          settle_strobe;
 
+    // edge by which every crossing due so far has surely expired, unless a raise stopped it
+    int          expiry_clear;
+    int          stop_edge;
+
     // frame check results
     int          lost_hits;
     int          frames_done;
@@ -282,6 +304,9 @@ package rob_model_pkg;
     int          last_check_first;
     int          last_check_distance;
     bit          last_check_settling;
+    int          backlog_frames;
+    int          backlog_sent;
+    int          backlog_missing;
     int          queue_idle[64];
     string       notes[$];
 
@@ -318,6 +343,9 @@ package rob_model_pkg;
       force_edges.delete();
       settle_open = 0;
       settle_strobe = -1000;
+      backlog_frames = 0;
+      backlog_sent = 0;
+      backlog_missing = 0;
       last_check_serial = -1;
       last_check_kind = CHECK_NONE;
       foreach (queue_idle[i])
@@ -385,6 +413,8 @@ package rob_model_pkg;
       long_expiry_end = -100000;
       long_expiry_strobe = -100000;
       long_expiry_crossing = 0;
+      expiry_clear = -100000;
+      stop_edge = -1;
       clk_reset_edge = e;
     endfunction
 
@@ -407,6 +437,7 @@ package rob_model_pkg;
     // A trigger from the edge that changes the effective latency up to edge S + 4 + W, with S the strobe that
     // takes the value, is in its settling time. A trigger sampled at the edge of the change counts too.
     function void latency_written(int e, int previous);
+      stop_backlog(e);
       if (register_latency() == previous)
         return;
       settle_open = 1;
@@ -617,6 +648,7 @@ package rob_model_pkg;
       int last_bad;
       int group;
       frame.crossing_unsure[w] = record.expiry_unsure;
+      frame.behind_backlog[w] = record.backlog && record.expiry_unsure;
       for (int k = 0; k < 2; k++) begin
         frame.ring_bad[w][k] = record.ring_bad[k];
         frame.ring_unsure[w][k] = record.ring_unsure[k];
@@ -704,15 +736,19 @@ package rob_model_pkg;
           end
           continue;
         end
-        if (age < latency_force + 8)
+        if (record.queued || age < latency_force + 8)
           continue;
         if (!held(numbers[i])) begin
-          if (age == latency_force + 8) begin
+          if (age == latency_force + 8 && expiry_clear <= strobe_edge) begin
             release_crossing(numbers[i]);
+            expiry_clear = strobe_edge + EXPIRY_STEP;
+          end else if (age == latency_force + 8) begin
+            queue_expiry(record);
           end else begin
             record.late = 1;
             record.expiry_unsure = 1;
             free_early(record);
+            expiry_clear = (expiry_clear > strobe_edge ? expiry_clear : strobe_edge) + EXPIRY_STEP;
           end
         end else if (age >= FORCED_AGE) begin
           force_crossing(numbers[i]);
@@ -730,6 +766,51 @@ package rob_model_pkg;
         add_force_edge(strobe_edge);
     endfunction
 
+    // A crossing that becomes due while older ones wait for their expiry can expire only after them, and a
+    // raise written meanwhile keeps it. Until the backlog has surely passed it, a frame may hold it whole or
+    // miss it in full.
+    function void queue_expiry(crossing_record record);
+      record.queued = 1;
+      record.backlog = 1;
+      record.stopped = 0;
+      record.expiry_unsure = 1;
+      record.sure_edge = expiry_clear + EXPIRY_STEP;
+      expiry_clear = record.sure_edge;
+      free_early(record);
+      stop_backlog(strobe_edge);
+    endfunction
+
+    // A crossing is due only under both the latency in force and the one written for the next strobe, so a
+    // raise stops the backlog, and a write back starts it again later by as long as it was stopped.
+    function void stop_backlog(int e);
+      bit stop;
+      bit any = 0;
+      foreach (store[n])
+        if (store[n].queued) begin
+          stop = now - n < register_latency() + 8;
+          any |= stop;
+          if (stop && !store[n].stopped) begin
+            store[n].stopped = 1;
+            if (stop_edge < 0)
+              stop_edge = e;
+          end else if (!stop && store[n].stopped) begin
+            store[n].stopped = 0;
+            store[n].sure_edge += e - stop_edge + 2;
+          end
+        end
+      if (!any)
+        stop_edge = -1;
+    endfunction
+
+    function void release_queued(int e);
+      int numbers[$];
+      foreach (store[n])
+        if (store[n].queued && !store[n].stopped && store[n].sure_edge <= e && !held(n))
+          numbers.push_back(n);
+      foreach (numbers[i])
+        release_crossing(numbers[i]);
+    endfunction
+
     function void add_force_edge(int e);
       if (force_edges.size() == 0 || force_edges[$] != e)
         force_edges.push_back(e);
@@ -775,6 +856,14 @@ package rob_model_pkg;
             store[n].expiry_unsure = 1;
             free_early(store[n]);
           end
+
+      // queued crossings that the new latency leaves undue are kept, as far as the backlog had not reached them
+      foreach (store[n])
+        if (store[n].queued && now - n < latency_force + 8) begin
+          store[n].queued = 0;
+          store[n].stopped = 0;
+        end
+      stop_backlog(e);
     endfunction
 
     function void strobe(int e, bit sync);
@@ -834,6 +923,8 @@ package rob_model_pkg;
       int numbers[$];
       flush_edge = e;
       long_expiry_frame = null;
+      expiry_clear = -100000;
+      stop_edge = -1;
       link_flush_due = 0;
       ring_link_unsure = 0;
       foreach (link_doubt[b]) begin
@@ -968,8 +1059,10 @@ package rob_model_pkg;
       if (left_frame == null)
         return;
       for (int n = left_frame.first; n < left_frame.first + left_frame.window; n++)
-        if (store.exists(n) && !held(n) && now - n >= latency_force + 8)
+        if (store.exists(n) && !held(n) && now - n >= latency_force + 8 && !store[n].queued) begin
           store[n].expiry_unsure = 1;
+          expiry_clear = (expiry_clear > trailer_edge ? expiry_clear : trailer_edge) + EXPIRY_STEP;
+        end
       left_frame = null;
     endfunction
 
@@ -977,6 +1070,7 @@ package rob_model_pkg;
       while (recent.size() > 0 && recent[0].edge_taken <= e - STORE_SLACK)
         void'(recent.pop_front());
       expire_left();
+      release_queued(e);
       watch_slots(e);
       snapshot(e);
     endfunction
@@ -1066,6 +1160,10 @@ package rob_model_pkg;
           continue;
         if (fate.exists(frame.lane[lane][found].serial) && fate[frame.lane[lane][found].serial] == 2)
           return $sformatf("frame %0d: hit word %016h was missing from an earlier frame of its crossing", frame.serial, data);
+        if (frame.crossing_missing[group / BANKS])
+          return $sformatf("frame %0d: hit word %016h of crossing %02h, which was missing in an earlier bank", frame.serial,
+                           data, frame.tags[group / BANKS]);
+        frame.crossing_sent[group / BANKS] = 1;
         for (int skipped = frame.group; skipped < group; skipped++) begin
           problem = leave(frame, skipped);
           if (problem != "")
@@ -1124,9 +1222,15 @@ package rob_model_pkg;
         frame.lane[group * 2 + 1].delete();
         return "";
       end
+      // an expired crossing is missing in full
       if (!frame.started[group] && (frame.crossing_unsure[w] || frame.ring_unsure[w][bank / 2])) begin
         if (frame.ring_unsure[w][bank / 2])
           frame.omitted_ring = 1;
+        else if (frame.crossing_sent[w])
+          return $sformatf("frame %0d: %0d hits of crossing %02h bank %0d are missing after hits of its other banks were sent",
+                           frame.serial, left, frame.tags[w], bank);
+        else
+          frame.crossing_missing[w] = 1;
         frame.lane[group * 2].delete();
         frame.lane[group * 2 + 1].delete();
         return "";
@@ -1149,6 +1253,12 @@ package rob_model_pkg;
         if (problem != "")
           return problem;
       end
+      for (w = 0; w < frame.window; w++)
+        if (frame.behind_backlog[w] && (frame.crossing_sent[w] || frame.crossing_missing[w])) begin
+          backlog_frames++;
+          backlog_sent += frame.crossing_sent[w];
+          backlog_missing += frame.crossing_missing[w];
+        end
       if (data[31:18] != 0)
         return $sformatf("frame %0d: trailer %016h has bits 31:18 set", frame.serial, data);
       if (int'(data[15:0]) != frame.hits_seen)
diff --git a/tb/rob_tb.sv b/tb/rob_tb.sv
index 1bee2d8..23f734d 100644
--- a/tb/rob_tb.sv
+++ b/tb/rob_tb.sv
@@ -3204,6 +3204,9 @@ module rob_tb;
     int low = 21;
     int gaps[] = '{6, 10};
     int rounds = 0;
+    int backlog_frames = model.backlog_frames;
+    int backlog_sent = model.backlog_sent;
+    int backlog_missing = model.backlog_missing;
     start(low, window, 16);
     load(1, 2);
     wait_strobes(30);
@@ -3218,6 +3221,130 @@ module rob_tb;
         end
     $display("latency write-back: W = %0d, L = %0d raised to %0d to %0d and written back in %0d rounds", window, low,
              low + 8, low + 12, rounds);
+    $display("latency write-back: a crossing due behind the backlog was selected in %0d frames, sent whole in %0d and missing in full in %0d",
+             model.backlog_frames - backlog_frames, model.backlog_sent - backlog_sent,
+             model.backlog_missing - backlog_missing);
+    settle(1);
+  endtask
+
+  // the latency check that the model made on the frame of the last change_round
+  int round_check;
+  int round_header;
+
+  // LATENCY goes from previous to present at strobe S0, so that expiries may still be due when first is written
+  // at R, lead edges after S0. With back at 0 or more, back is written at B, gap edges after R. The next
+  // strobe S comes after edges after the last write, so S takes first only when nothing is written back or
+  // after is 0. One trigger is sampled at S + offset.
+  task automatic change_round(int previous, int present, int first, int back, int lead, int gap, int after, int offset);
+    int lowered;
+    int raise;
+    int last_write;
+    int strobe;
+    int done;
+    int serial;
+    write_register(ADDR_LATENCY, previous);
+    wait_strobes(7);
+    write_register(ADDR_LATENCY, present);
+    lowered = last_strobe + 16;
+    if (lowered < edge_count + 8)
+      lowered = edge_count + 8;
+    if (!axi_edge_at(lowered + lead))
+      lowered++;
+    raise = lowered + lead;
+    last_write = back >= 0 ? raise + gap : raise;
+    strobe = last_write + after;
+    next_strobe = lowered;
+    strobe_period = strobe - lowered;
+    done = model.frames_done;
+    serial = model.frame_serial;
+    trigger_at(strobe + offset);
+    write_at(ADDR_LATENCY, first, raise);
+    strobe_period = 16;
+    if (back >= 0)
+      write_at(ADDR_LATENCY, back, last_write);
+    wait_frames(done + 1);
+    round_check = model.last_check_serial == serial ? model.last_check_kind : CHECK_NONE;
+    round_header = model.last_check_header;
+    if (last_strobe < strobe || model.frames_done <= done)
+      fail($sformatf("L %0d written at edge %0d%s, strobe at %0d: no frame for the trigger at %0d", first, raise,
+                     back >= 0 ? $sformatf(" and %0d at %0d", back, last_write) : "", strobe, strobe + offset));
+  endtask
+
+  // One point of the latency sweep: +sweep_window, +sweep_latency (0 for the floor W + 17), +sweep_change
+  // (lower, raise, raise_back or lower_back) and +sweep_after, the edges from the last write to the strobe.
+  // Steps of 8, 9 and 12 with 14 leads make 42 rounds. At the floor L is first lowered to it by 4, so that
+  // five crossings are due at once and a raise of 9 or more can select the last of them at W = 1 and 4.
+  task automatic test_latency_sweep();
+    int window = 4;
+    int present = 0;
+    string change = "raise_back";
+    int after = 0;
+    int steps[] = '{8, 9, 12};
+    int gaps[$];
+    int lead_step;
+    int previous;
+    int first;
+    int back;
+    int shortest;
+    int rounds = 0;
+    int checked[2] = '{0, 0};
+    int worst[2] = '{-1, -1};
+    int unchecked = 0;
+    int backlog_frames;
+    int backlog_sent;
+    int backlog_missing;
+    void'($value$plusargs("sweep_window=%d", window));
+    void'($value$plusargs("sweep_latency=%d", present));
+    void'($value$plusargs("sweep_change=%s", change));
+    void'($value$plusargs("sweep_after=%d", after));
+    if (present < window + 17)
+      present = window + 17;
+    previous = present + 4 > 127 ? present : present + 4;
+    if (change == "raise_back" || change == "lower_back") begin
+      gaps = '{6, 10};
+      lead_step = 4;
+    end else begin
+      gaps = '{0};
+      lead_step = 2;
+    end
+    start(previous, window, 16);
+    load(1, 2);
+    wait_strobes(30);
+    backlog_frames = model.backlog_frames;
+    backlog_sent = model.backlog_sent;
+    backlog_missing = model.backlog_missing;
+    foreach (steps[s])
+      foreach (gaps[g]) begin
+        shortest = 16 - gaps[g] - after < 4 ? 4 : 16 - gaps[g] - after;
+        for (int lead = shortest; lead < shortest + 28; lead += lead_step) begin
+          case (change)
+            "lower": begin first = present - steps[s]; back = -1; end
+            "raise": begin first = present + steps[s]; back = -1; end
+            "raise_back": begin first = present + steps[s]; back = present; end
+            "lower_back": begin first = present - steps[s]; back = present; end
+            default: begin
+              fail($sformatf("unknown latency change %s", change));
+              return;
+            end
+          endcase
+          if (first > 127 || first < 0) begin
+            fail($sformatf("L %0d cannot be written %s by %0d", present, change, steps[s]));
+            return;
+          end
+          change_round(previous, present, first, back, lead, gaps[g], after, 1 + rounds % (9 + window));
+          rounds++;
+          if (round_check == CHECK_FREE || round_check == CHECK_SLOW) begin
+            checked[round_check - 1]++;
+            if (round_header > worst[round_check - 1])
+              worst[round_check - 1] = round_header;
+          end else
+            unchecked++;
+        end
+      end
+    $display("latency sweep: W = %0d, L = %0d, %s, last write %0d edges before the strobe: %0d rounds, %0d triggers free of contention with the header at most %0d edges after the trigger (bound 7), %0d in the settling time with the header at most %0d (bound %0d), %0d not checked",
+             window, present, change, after, rounds, checked[0], worst[0], checked[1], worst[1], 13 + window, unchecked);
+    $display("latency sweep: a crossing due behind the backlog was selected in %0d frames, sent whole in %0d and missing in full in %0d",
+             model.backlog_frames - backlog_frames, model.backlog_sent - backlog_sent, model.backlog_missing - backlog_missing);
     settle(1);
   endtask
 
@@ -3260,6 +3387,7 @@ module rob_tb;
       "overdue_selected": return 60000;
       "overdue_dense": return 40000;
       "latency_writeback": return 80000;
+      "latency_sweep": return 40000;
       "burst", "window", "sync", "clk_reset", "parity", "bank_behind", "intake_rate": return 30000;
       default:        return 20000;
     endcase
@@ -3300,6 +3428,7 @@ module rob_tb;
       "expiry_recheck": test_expiry_recheck();
       "flush_queue":  test_flush_queue();
       "latency_writeback": test_latency_writeback();
+      "latency_sweep": test_latency_sweep();
       default:        fail($sformatf("unknown test %s", name));
     endcase
   endtask

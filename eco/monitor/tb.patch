--- a/tb/icm_bench.sv
+++ b/tb/icm_bench.sv
@@ -60,6 +60,12 @@
   localparam int M5_TIMEOUT = 80;
   localparam int FAR_TIMEOUT = 30000;
 
+  // monitoring register cases
+  // an event accepted this many edges ahead of a clearing edge is answered, and so counted, by then
+  localparam int CLEAR_LEAD = LOOKUP_BOUND;
+  localparam int SATURATED = 'hffff;
+  localparam int SATURATE_CHUNK = 4096;
+
   typedef int key_list [$];
 
   typedef struct {
@@ -653,8 +659,7 @@
       if (value >= 0 && (value < model.live_registered(s) || value > model.live_registered(s) + model.held_count(s)))
         model.fail($sformatf("shard %0d live register reads %0d, model has %0d live, %0d lost, %0d held for expiries",
                              s, value, model.live_count[s], model.leaked_count[s], model.held_count(s)));
-      reg_expect(s + 1, REG_TABLE_FULL, model.table_full_count[s] > 'hffff ? 'hffff : model.table_full_count[s],
-                 $sformatf("shard %0d table-full count", s));
+      table_full_expect(s, $sformatf("shard %0d table-full count", s));
       if (model.undelivered(s) == 0)
         reg_expect(s + 1, REG_EXPIRIES, model.expiry_count[s] & 'hffff, $sformatf("shard %0d expiry count", s));
     endtask
@@ -967,6 +972,7 @@
         reg_access(station, 0, 'h7e, 0, 1, value, outcome, cycle_start, cycle_end);
         reg_access(station, 1, 'h3c, 'h00ff, 1, value, outcome, cycle_start, cycle_end);
         reg_access(station, 1, station == 0 ? REG_TICK : REG_LIVE, 'h0005, 1, value, outcome, cycle_start, cycle_end);
+        if (station != 0) reg_access(station, 1, REG_EXPIRIES, 'hffff, 1, value, outcome, cycle_start, cycle_end);
       end
 
       // stations beyond the last shard do not answer
@@ -991,6 +997,7 @@
         reg_expect(s + 1, REG_INJECT, ((s % 3) << 6) | 7, $sformatf("shard %0d inject with ignored bits", s));
         reg_write(s + 1, REG_INJECT, 0);
         reg_expect(s + 1, REG_INJECT, 0, $sformatf("shard %0d inject", s));
+        clear_tour(s);
       end
     endtask
 
@@ -1334,6 +1341,7 @@
       for (int s = 0; s < 3; s++) inject_stash(s);
       for (int s = 0; s < SHARDS; s++) check_shard_registers(s, 1);
       slow_core_registers();
+      monitor_inject();
     endtask
 
     // Keys on one empty bucket pair fill way 0 slot 0, way 1 slot 0, way 0 slot 1 and so on,
@@ -1834,6 +1842,7 @@
       for (int station = 0; station <= SHARDS; station++) reset_clock_held(station, 1);
       for (int station = 0; station <= SHARDS; station++) frames_clock_held(station);
       ring_cases_core_reset();
+      monitor_core_reset();
       $display("requests presented only at the first edge of a core reset: %0d resets, %0d keys", probe_resets, probe_keys.size());
       if (probe_resets == 0) model.fail("no core reset had requests presented at its first edge");
       drain();
@@ -2012,6 +2021,7 @@
         wait_cycles(400);
       end
       ring_cases_ring_reset();
+      monitor_ring_reset();
       drain();
     endtask
 
@@ -3087,6 +3097,7 @@
 
     `include "icm_ext_cases.svh"
     `include "icm_ring_cases.svh"
+    `include "icm_monitor_cases.svh"
 
     function new(virtual icm_bench_if bench_if);
       vif = bench_if;
@@ -3162,6 +3173,7 @@
           ext_case("ext_stash");
           ext_case("ext_full");
           ext_case("ext_fill");
+          monitor_fill();
         end
         "inject": test_inject();
         "expiry": test_expiry();
--- a/tb/icm_ext_cases.svh
+++ b/tb/icm_ext_cases.svh
@@ -400,7 +400,7 @@
             model.fail($sformatf("%s: %0d inserts refused, expected %0d", what, model.table_full_count[s] - refused[s],
                                  16 - (2 * SLOTS + STASH_DEPTH)));
           reg_expect(s + 1, REG_STASH, (STASH_DEPTH << 8) | STASH_DEPTH, $sformatf("%s: stash register", what));
-          reg_expect(s + 1, REG_TABLE_FULL, model.table_full_count[s], $sformatf("%s: table-full count", what));
+          table_full_expect(s, $sformatf("%s: table-full count", what));
           reg_expect(s + 1, REG_LIVE, 2 * SLOTS + STASH_DEPTH, $sformatf("%s: live contexts", what));
         end
 
--- a/tb/icm_ref_model.sv
+++ b/tb/icm_ref_model.sv
@@ -185,6 +185,15 @@
     int count1[SHARDS][256];
     int table_full_count[SHARDS];
     int expiry_count[SHARDS];
+
+    // The table_full register counts the refusals after its last clear, or after the reset when
+    // cleared is -1. A refusal is counted at an edge from its acceptance to LOOKUP_BOUND edges
+    // after its response, so one whose window holds the clear edge may be counted or not.
+    longint table_full_cleared[SHARDS];
+    int table_full_sure[SHARDS];
+    int table_full_either[SHARDS];
+    longint refusal_from[SHARDS][$];
+    longint refusal_to[SHARDS][$];
     int first_table_full_live[SHARDS];
     release_t releases[SHARDS][$];
 
@@ -243,6 +252,11 @@
         live_count[s] = 0;
         leaked_count[s] = 0;
         table_full_count[s] = 0;
+        table_full_cleared[s] = -1;
+        table_full_sure[s] = 0;
+        table_full_either[s] = 0;
+        refusal_from[s].delete();
+        refusal_to[s].delete();
         expiry_count[s] = 0;
         first_table_full_live[s] = -1;
         releases[s].delete();
@@ -698,6 +712,14 @@
       int stash_low;
       s = op.shard;
       table_full_count[s]++;
+      refusal_from[s].push_back(op.t_accept);
+      refusal_to[s].push_back(op.t_valid + LOOKUP_BOUND);
+      if (refusal_from[s].size() > 64) begin
+        void'(refusal_from[s].pop_front());
+        void'(refusal_to[s].pop_front());
+      end
+      if (op.t_accept > table_full_cleared[s]) table_full_sure[s]++;
+      else if (op.t_valid + LOOKUP_BOUND > table_full_cleared[s]) table_full_either[s]++;
       held = 0;
       for (int i = 0; i < 1024; i++) begin
         if (owner[s][i] == -1 && !leaked[s][i] && held_for_expiry(s, i, op.t_accept)) held++;
@@ -1025,6 +1047,26 @@
 
     // register expectations
 
+    // a clear of table_full done at the given edge, told once the frame has been answered
+    function void clear_table_full(int s, longint cleared_at);
+      table_full_cleared[s] = cleared_at;
+      table_full_sure[s] = 0;
+      table_full_either[s] = 0;
+      foreach (refusal_from[s][i]) begin
+        if (refusal_to[s][i] <= cleared_at) continue;
+        if (refusal_from[s][i] > cleared_at) table_full_sure[s]++;
+        else table_full_either[s]++;
+      end
+    endfunction
+
+    function int table_full_low(int s);
+      return table_full_sure[s] > 'hffff ? 'hffff : table_full_sure[s];
+    endfunction
+
+    function int table_full_high(int s);
+      return table_full_sure[s] + table_full_either[s] > 'hffff ? 'hffff : table_full_sure[s] + table_full_either[s];
+    endfunction
+
     function int live_registered(int s);
       return live_count[s] + leaked_count[s];
     endfunction
@@ -1204,10 +1246,11 @@
     endfunction
 
     // what an access of a core register ends with once done: ack, or error for a write that the
-    // register rejects
+    // register rejects, where a write of stash, table_full or check_error clears it
     function int core_result(int station, bit write, int addr, int data);
       if (!write) return LATE_ACK;
       if (station == 0) return (addr == 'h10 && data[15:0] != 0) ? LATE_ACK : LATE_ERROR;
+      if (addr >= 'h11 && addr <= 'h13) return LATE_ACK;
       if (addr == 'h15 && data[7:6] != 3) return LATE_ACK;
       return LATE_ERROR;
     endfunction
--- a/tb/icm_ring_cases.svh
+++ b/tb/icm_ring_cases.svh
@@ -21,6 +21,12 @@
       return shard_registers[k % 5];
     endfunction
 
+    // a core register that rejects every write
+    function int rejected_register(int station);
+      if (station == 0) return REG_TICK;
+      return station == 1 ? REG_LIVE : REG_EXPIRIES;
+    endfunction
+
     // Dividers of 2 and 3, and inject values that stay disarmed. A value that a case writes only
     // in frames answered not_ready, and one that the register rejects, are kept apart.
     function int rw_fresh(int station);
@@ -219,9 +225,9 @@
       for (int station = 0; station < STATIONS; station++) begin
         if (station % 2 == 0) rw_write(station, rw_rejected(station), RING_OUTSTANDING, "rejected write with the clock stopped", outcome);
         else begin
-          reg_access(station, 1, ro_register(station, station), 'h0005, 1, rdata, outcome, cycle_start, cycle_end);
+          reg_access(station, 1, rejected_register(station), 'h0005, 1, rdata, outcome, cycle_start, cycle_end);
           expect_outcome(outcome, RING_OUTSTANDING, $sformatf("station %0d write of read-only address %02h with the clock stopped",
-                                                              station, ro_register(station, station)));
+                                                              station, rejected_register(station)));
         end
       end
       for (int station = 0; station < STATIONS; station++) late_expect(station, LATE_OUTSTANDING, "with rejected writes outstanding");
--- a/tb/icm_traffic.sv
+++ b/tb/icm_traffic.sv
@@ -36,6 +36,10 @@
     int bubble_percent = 0;
     int only_shard = -1;
 
+    // buckets that generated keys stay off, by shard * BUCKETS + bucket
+    bit avoid_way0[int];
+    bit avoid_way1[int];
+
     // Generated keys use one fabric port per queue and command pair. With four ports per
     // pair, inserts take all four keys of a pair before they move to the next pair.
     int ports_per_pair = 1;
@@ -158,6 +162,31 @@
       return !model.is_busy(key) && !(reserved.exists(key) && reserved[key] > 0);
     endfunction
 
+    // A directed case keeps its keys out of generated requests, on top of the requests for them
+    // in flight, until it lets them in again.
+    function void keep_out(int key);
+      reserve(key);
+    endfunction
+
+    function void let_in(int key);
+      if (reserved.exists(key)) begin
+        reserved[key]--;
+        if (reserved[key] == 0) reserved.delete(key);
+      end
+      refresh(key);
+    endfunction
+
+    function void avoid_buckets(int shard, int bucket0, int bucket1);
+      avoid_way0[shard * BUCKETS + bucket0] = 1;
+      avoid_way1[shard * BUCKETS + bucket1] = 1;
+    endfunction
+
+    function bit avoided(int key);
+      int s;
+      s = key_shard(key);
+      return avoid_way0.exists(s * BUCKETS + key_bucket0(key)) || avoid_way1.exists(s * BUCKETS + key_bucket1(key));
+    endfunction
+
     function void reserve(int key);
       if (reserved.exists(key)) reserved[key]++;
       else reserved[key] = 1;
@@ -200,7 +229,7 @@
         key = int'($urandom() & 32'h00ff_ffff);
         if (shard >= 0 && key_shard(key) != shard) continue;
         if (ported) key |= pair_port(key) << 24;
-        if (!key_free(key)) continue;
+        if (!key_free(key) || avoided(key)) continue;
         return key;
       end
       return -1;
--- /dev/null
+++ b/tb/icm_monitor_cases.svh
@@ -0,0 +1,757 @@
+    // clears of the monitoring registers
+
+    // clk edges by cycle number, from the edge history of the ring model
+
+    function longint edge_cycle(realtime at);
+      return vif.cycle - ring.edges_between(at, $realtime);
+    endfunction
+
+    // the edge at which the core registers did the access with the given access edge, or -1
+    function longint done_cycle(realtime access);
+      realtime done;
+      done = ring.edge_after(access, ACCESS_EDGE);
+      if (done >= NEVER_NS) return -1;
+      return edge_cycle(done);
+    endfunction
+
+    // the n-th edge after a later time, with clk running on at its present period
+    function longint cycle_after(realtime at, int n);
+      realtime last;
+      last = ring.edges[ring.edges.size() - 1];
+      return vif.cycle + longint'($floor((at - last) / vif.core_period + 1.0e-6)) + n;
+    endfunction
+
+    // the access edge of a write whose frame starts at the given ring cycle
+    function realtime planned_access(int start, int station);
+      return vif.ring_edge_time + (start - vif.ring_cycle + 4 + station) * RING_PERIOD;
+    endfunction
+
+    // a write of a monitoring register, which the model learns of once it is known to be done
+    task clear_register(input int station, input int addr, input int data, output int outcome);
+      int rdata;
+      longint cycle_start;
+      longint cycle_end;
+      reg_access(station, 1, addr, data, 0, rdata, outcome, cycle_start, cycle_end);
+      if (outcome == RING_ACK) cleared(station, addr, last_access);
+    endtask
+
+    function void cleared(int station, int addr, realtime access);
+      if (addr == REG_TABLE_FULL) model.clear_table_full(station - 1, done_cycle(access));
+    endfunction
+
+    task table_full_expect(input int s, input string what);
+      int value;
+      int low;
+      int high;
+      reg_read(s + 1, REG_TABLE_FULL, value);
+      low = model.table_full_low(s);
+      high = model.table_full_high(s);
+      if (value >= 0 && (value < low || value > high))
+        model.fail($sformatf("%s: shard %0d table_full reads %04h, expected %04h%s", what, s, value, low,
+                             high == low ? "" : $sformatf(" to %04h", high)));
+    endtask
+
+    // The stash register once its occupancy has settled, because merges wait for idle cycles.
+    task stash_exact(input int shard, input int occupancy, input int largest, input string what);
+      int value;
+      int tries;
+      reg_read(shard + 1, REG_STASH, value);
+      for (tries = 1; tries < 6 && value >= 0 && value[7:0] != occupancy; tries++) begin
+        wait_cycles(40);
+        reg_read(shard + 1, REG_STASH, value);
+      end
+      if (value >= 0 && value != ((largest << 8) | occupancy))
+        model.fail($sformatf("%s: shard %0d stash reads %04h, expected %04h", what, shard, value, (largest << 8) | occupancy));
+    endtask
+
+    // every directed request of a port answered, while generated traffic goes on
+    task wait_port(input int port);
+      for (int i = 0; i < 20000; i++) begin
+        bit busy;
+        busy = traffic.directed[port].size() != 0 || have_req[port];
+        for (int s = 0; s < SHARDS; s++) if (model.inflight[port * SHARDS + s].size() != 0) busy = 1;
+        if (!busy) return;
+        @(negedge vif.clk);
+      end
+      model.fail($sformatf("%s port: directed requests still unanswered", port_name(port)));
+    endtask
+
+    // Generated requests on every shard, off the buckets of the case, with no deadlines.
+    task start_traffic(input int live);
+      traffic.occupancy = live + 40;
+      traffic.timeout_percent = 0;
+      traffic.rearm_percent = 0;
+      traffic.duplicate_percent = 0;
+      traffic.missing_percent = 10;
+      traffic.bubble_percent = 25;
+      prefill(live, MODE_ROTATE);
+    endtask
+
+    task stop_traffic();
+      wait_quiet();
+      traffic.bubble_percent = 0;
+      traffic.missing_percent = 0;
+    endtask
+
+    // completions of every key that generated traffic left live
+    task close_generated();
+      wait_quiet();
+      for (int s = 0; s < SHARDS; s++) begin
+        int live [$];
+        live = traffic.pool[s];
+        foreach (live[i]) issue(1, live[i], 0, 0, 0);
+      end
+      wait_quiet();
+    endtask
+
+    task close_directed(input key_list keys);
+      wait_quiet();
+      foreach (keys[i]) if (model.is_live(keys[i])) issue(1, keys[i], 0, 0, 0);
+      wait_quiet();
+      foreach (keys[i]) traffic.let_in(keys[i]);
+    endtask
+
+    // One long core cycle moves the clk edges by half a period against ring_clk, and so the
+    // clear edges of later frames onto the other parity of the shard's cycle count.
+    task shift_core_phase();
+      @(posedge vif.clk);
+      vif.core_period = period_ns * 1.5;
+      @(posedge vif.clk);
+      vif.core_period = period_ns;
+      @(negedge vif.clk);
+    endtask
+
+    task repeat_requests(input int port, input int key, input int count);
+      for (int n = 0; n < count; n++) issue(port, key, 0, 0, n & 255);
+    endtask
+
+    // each monitoring register of a quiet shard cleared whatever the write data
+    task clear_tour(input int s);
+      int value;
+      int outcome;
+      clear_register(s + 1, REG_TABLE_FULL, 'h0000, outcome);
+      table_full_expect(s, $sformatf("shard %0d table_full after a clear", s));
+      clear_register(s + 1, REG_CHECK_ERRORS, 'hffff, outcome);
+      reg_expect(s + 1, REG_CHECK_ERRORS, 0, $sformatf("shard %0d check_error after a clear", s));
+      clear_register(s + 1, REG_STASH, ('h1234 << s) & 'hffff, outcome);
+      reg_read(s + 1, REG_STASH, value);
+      if (value >= 0 && value[15:8] != value[7:0])
+        model.fail($sformatf("shard %0d stash reads %04h after a clear in a quiet shard", s, value));
+    endtask
+
+    // table_full and stash in the fill test
+
+    key_list full_pair;
+    key_list crowd_pair;
+
+    task monitor_fill();
+      record_ports = 1;
+      measure_issue_lag();
+      frame_gap = ring_case_gap;
+      for (int v = 0; v < 30; v++) full_pair.push_back(traffic.solve_key(0, 61, 133, v));
+      for (int v = 0; v < 16; v++) crowd_pair.push_back(traffic.solve_key(1, 84, 29, v));
+      traffic.avoid_buckets(0, 61, 133);
+      traffic.avoid_buckets(1, 84, 29);
+      clears_in_traffic();
+      clear_meets_count(0, REG_TABLE_FULL, 0, full_pair[29], "table_full", CLEAR_LEAD);
+
+      // six keys left on the pair of shard 1, so that a seventh goes to the empty stash
+      send(1, crowd_pair[9], 0, 0);
+      wait_quiet();
+      clear_meets_rise(1, crowd_pair[9], CLEAR_LEAD);
+      close_directed(full_pair);
+      close_directed(crowd_pair);
+      traffic.avoid_way0.delete();
+      traffic.avoid_way1.delete();
+      frame_gap = RING_GAP;
+    endtask
+
+    // Clears of table_full in shard 0 and of the stash in shard 1 while every shard serves
+    // generated requests. The counted refusals and the stash changes keep clear of the clear edges,
+    // so every value is exact.
+    task clears_in_traffic();
+      int outcome;
+
+      // the stash of shard 1 at its largest, then empty again with six keys on the pair
+      insert_keys(take(crowd_pair, 0, 2 * SLOTS + STASH_DEPTH), "stash clear under traffic");
+      stash_exact(1, STASH_DEPTH, STASH_DEPTH, "fourteen keys on one bucket pair");
+      for (int i = 0; i < STASH_DEPTH; i++) send(1, crowd_pair[i], 0, 0);
+      wait_quiet();
+      stash_exact(1, 0, STASH_DEPTH, "six keys left on the bucket pair");
+      for (int i = STASH_DEPTH; i < 2 * SLOTS + STASH_DEPTH; i++) traffic.keep_out(crowd_pair[i]);
+
+      start_traffic(120);
+      traffic.mode[1] = MODE_ROTATE;
+      traffic.mode[2] = MODE_ROTATE;
+
+      // Fourteen keys of shard 0 go in and ten are refused, among inserts into shards 2 and 3. The
+      // keys are kept out before they are sent, because an answered insert puts its key among the
+      // live keys that generated completions and events take.
+      for (int i = 0; i < 2 * SLOTS + STASH_DEPTH; i++) traffic.keep_out(full_pair[i]);
+      for (int i = 0; i < 24; i++) begin
+        send(0, full_pair[i], 0, i);
+        issue(0, traffic.fresh_key(2 + i % 2), 0, 0, i);
+      end
+      wait_port(0);
+      for (int i = 0; i < 24; i++)
+        expect_status("shard 0 bucket pair under traffic", 0, full_pair[i], i < 2 * SLOTS + STASH_DEPTH ? ST_OK : ST_TABLE_FULL);
+      table_full_expect(0, "shard 0 table_full under traffic");
+
+      // the clear, with inserts into the other shards in flight
+      for (int i = 0; i < 48; i++) issue(0, traffic.fresh_key(2 + i % 2), 0, 0, i);
+      clear_register(1, REG_TABLE_FULL, 'hffff, outcome);
+      expect_outcome(outcome, RING_ACK, "clear of shard 0 table_full under traffic");
+      reg_expect(1, REG_TABLE_FULL, 0, "shard 0 table_full after a clear under traffic");
+      reg_expect(1, REG_CHECK_ERRORS, 0, "shard 0 check_error after a clear of table_full");
+      stash_exact(0, STASH_DEPTH, STASH_DEPTH, "shard 0 stash after a clear of table_full");
+      wait_port(0);
+      for (int i = 24; i < 29; i++) send(0, full_pair[i], 0, i);
+      wait_port(0);
+      reg_expect(1, REG_TABLE_FULL, 5, "shard 0 table_full after five refusals that followed a clear");
+      table_full_expect(0, "shard 0 table_full after the clear");
+      for (int s = 1; s < SHARDS; s++) table_full_expect(s, $sformatf("shard %0d table_full beside a clear of shard 0", s));
+
+      // the largest occupancy of shard 1 comes down to the occupancy and rises from there
+      clear_register(2, REG_STASH, 'h00ff, outcome);
+      expect_outcome(outcome, RING_ACK, "clear of shard 1 stash under traffic");
+      stash_exact(1, 0, 0, "shard 1 stash after a clear under traffic");
+      table_full_expect(1, "shard 1 table_full after a clear of the stash");
+      reg_expect(2, REG_CHECK_ERRORS, 0, "shard 1 check_error after a clear of the stash");
+      traffic.keep_out(crowd_pair[14]);
+      traffic.keep_out(crowd_pair[15]);
+      send(0, crowd_pair[14], 0, 14);
+      send(0, crowd_pair[15], 0, 15);
+      wait_port(0);
+      expect_status("shard 1 seventh key on the pair", 0, crowd_pair[14], ST_OK);
+      expect_status("shard 1 eighth key on the pair", 0, crowd_pair[15], ST_OK);
+      stash_exact(1, 2, 2, "shard 1 stash with two keys in it after a clear");
+      send(1, crowd_pair[8], 0, 0);
+      wait_port(1);
+      traffic.mode[1] = MODE_ROTATE;
+      traffic.let_in(crowd_pair[8]);
+      stash_exact(1, 1, 2, "shard 1 stash after a completion on the pair");
+      clear_register(2, REG_STASH, 'h0000, outcome);
+      expect_outcome(outcome, RING_ACK, "second clear of shard 1 stash under traffic");
+      stash_exact(1, 1, 1, "shard 1 stash after a clear with one key in it");
+      stop_traffic();
+      close_generated();
+    endtask
+
+    // A clear whose edge meets one event of its counter. The event's request is accepted at each
+    // offset from the clear edge in turn, with nothing else in the shard, and then in the other
+    // phase. An event at or before the edge is lost and one after it is counted, so the counter
+    // reads 0 or 1, whichever the event's window of edges allows, never the count before the clear.
+    task clear_meets_count(input int shard, input int addr, input int port, input int key, input string name,
+                           input int lead);
+      for (int phase = 0; phase < 2; phase++) begin
+        string summary;
+        int either;
+        longint clear_at;
+        summary = "";
+        either = 0;
+        clear_at = 0;
+        if (phase != 0) shift_core_phase();
+        for (int offset = -lead; offset <= 0; offset++) begin
+          int start;
+          int outcome;
+          int value;
+          int kind;
+          longint at;
+          longint last;
+          string what;
+          what = $sformatf("%s clear, event accepted %0d cycles from the clear edge, phase %0d", name, offset, phase);
+          repeat_requests(port, key, 3);
+          wait_quiet();
+          start = vif.ring_cycle + 12;
+          if (start < ring_next_free) start = ring_next_free;
+          clear_at = cycle_after(planned_access(start, shard + 1), ACCESS_EDGE);
+          fork
+            begin
+              while (vif.ring_cycle + 1 < start) @(negedge vif.ring_clk);
+              clear_register(shard + 1, addr, 'h5a5a ^ (offset & 'hff), outcome);
+            end
+            send_at(port, key, 0, 'h80 + offset, clear_at + offset);
+          join
+          wait_quiet();
+          expect_outcome(outcome, RING_ACK, what);
+          if (done_cycle(last_access) != clear_at)
+            model.fail($sformatf("%s: the clear was done at edge %0d, planned for %0d", what, done_cycle(last_access), clear_at));
+          at = accepted(port, key);
+          last = answered_at(port, key) + LOOKUP_BOUND;
+          kind = at > clear_at ? 1 : last <= clear_at ? 0 : 2;
+          if (kind == 2) either++;
+          reg_read(shard + 1, addr, value);
+          if (value >= 0 && value != kind && !(kind == 2 && value <= 1))
+            model.fail($sformatf("%s: accepted at edge %0d, answered at %0d, clear edge %0d, shard %0d reads %04h, expected %s",
+                                 what, at, answered_at(port, key), clear_at, shard, value, kind == 2 ? "0 or 1" : $sformatf("%0d", kind)));
+          if (addr == REG_TABLE_FULL && value >= 0 && (value < model.table_full_low(shard) || value > model.table_full_high(shard)))
+            model.fail($sformatf("%s: shard %0d table_full reads %04h, model allows %04h to %04h", what, shard, value,
+                                 model.table_full_low(shard), model.table_full_high(shard)));
+          summary = {summary, $sformatf(" %0d:%0d", at - clear_at, value)};
+        end
+        $display("%s clear meeting an event, phase %0d (clear edges of parity %0d), %0d with the edge in the event's window, offset:count%s",
+                 name, phase, clear_at % 2, either, summary);
+      end
+    endtask
+
+    // A clear whose edge meets the insert that raises the stash occupancy from 0, just after a
+    // clear has brought the largest occupancy down to 0, so the insert is a new largest occupancy.
+    // Whichever edge the insert's stash write takes, both fields read 1 afterwards.
+    task clear_meets_rise(input int shard, input int key, input int lead);
+      for (int phase = 0; phase < 2; phase++) begin
+        string summary;
+        summary = "";
+        if (phase != 0) shift_core_phase();
+        for (int offset = -lead; offset <= 0; offset++) begin
+          int start;
+          int outcome;
+          longint clear_at;
+          string what;
+          what = $sformatf("stash clear, insert into the stash accepted %0d cycles from the clear edge, phase %0d", offset, phase);
+          clear_register(shard + 1, REG_STASH, 'h0101, outcome);
+          expect_outcome(outcome, RING_ACK, {what, ", clear ahead of it"});
+          start = vif.ring_cycle + 12;
+          if (start < ring_next_free) start = ring_next_free;
+          clear_at = cycle_after(planned_access(start, shard + 1), ACCESS_EDGE);
+          fork
+            begin
+              while (vif.ring_cycle + 1 < start) @(negedge vif.ring_clk);
+              clear_register(shard + 1, REG_STASH, 'hfefe, outcome);
+            end
+            send_at(0, key, 0, 'h80 + offset, clear_at + offset);
+          join
+          wait_quiet();
+          expect_outcome(outcome, RING_ACK, what);
+          expect_status(what, 0, key, ST_OK);
+          if (done_cycle(last_access) != clear_at)
+            model.fail($sformatf("%s: the clear was done at edge %0d, planned for %0d", what, done_cycle(last_access), clear_at));
+          stash_exact(shard, 1, 1, what);
+          summary = {summary, $sformatf(" %0d", accepted(0, key) - clear_at)};
+          send(1, key, 0, 0);
+          wait_quiet();
+          wait_cycles(40);
+        end
+        $display("stash clear meeting a new largest occupancy, phase %0d, insert offsets:%s", phase, summary);
+      end
+    endtask
+
+    // check_error in the inject test, under traffic, meeting a count and saturated
+
+    int faulty_key;
+
+    function key_list faulty_keys();
+      key_list keys;
+      keys.push_back(faulty_key);
+      return keys;
+    endfunction
+
+    // Tables are cleared by a core reset first, because the cases above leave faulty words. The key
+    // goes to slot 0 of its empty way-0 bucket, and the flipped valid bit of slot 2 of that word
+    // makes every lookup of the key count one check-bit error without losing it.
+    task monitor_inject();
+      wait_quiet();
+      core_reset(4);
+      record_ports = 1;
+      measure_issue_lag();
+      frame_gap = ring_case_gap;
+      faulty_key = traffic.solve_key(2, 150, 60, 0);
+      traffic.avoid_buckets(2, 150, 60);
+      reg_write(3, REG_INJECT, 'h100 | (2 << 6) | SLOT_BIT_VALID);
+      send(0, faulty_key, 0, 1);
+      wait_quiet();
+      expect_status("key beside a faulty slot", 0, faulty_key, ST_OK);
+      reg_expect(3, REG_INJECT, (2 << 6) | SLOT_BIT_VALID, "shard 2 inject after the faulty write");
+      reg_expect(3, REG_CHECK_ERRORS, 0, "shard 2 check_error before any lookup");
+      traffic.keep_out(faulty_key);
+      check_errors_in_traffic();
+      clear_meets_count(2, REG_CHECK_ERRORS, 2, faulty_key, "check_error", CLEAR_LEAD);
+      saturate_check_error();
+      close_directed(faulty_keys());
+      traffic.avoid_way0.delete();
+      traffic.avoid_way1.delete();
+      frame_gap = RING_GAP;
+    endtask
+
+    task check_errors_in_traffic();
+      int outcome;
+      start_traffic(100);
+      traffic.mode[1] = MODE_ROTATE;
+
+      // lookups of the key among misses in the other shards
+      for (int i = 0; i < 20; i++) begin
+        send(2, faulty_key, 0, i);
+        issue(2, traffic.fresh_key(i % 2 == 0 ? 0 : 3), 0, 0, i);
+      end
+      wait_port(2);
+      reg_expect(3, REG_CHECK_ERRORS, 20, "shard 2 check_error after twenty lookups under traffic");
+      for (int i = 0; i < 20; i++) issue(2, traffic.fresh_key(i % 2 == 0 ? 1 : 3), 0, 0, i);
+      clear_register(3, REG_CHECK_ERRORS, 'h0013, outcome);
+      expect_outcome(outcome, RING_ACK, "clear of shard 2 check_error under traffic");
+      reg_expect(3, REG_CHECK_ERRORS, 0, "shard 2 check_error after a clear under traffic");
+      table_full_expect(2, "shard 2 table_full after a clear of check_error");
+      wait_port(2);
+      for (int i = 0; i < 7; i++) send(2, faulty_key, 0, 'h20 + i);
+      wait_port(2);
+      reg_expect(3, REG_CHECK_ERRORS, 7, "shard 2 check_error after seven lookups that followed a clear");
+      for (int s = 0; s < SHARDS; s++) begin
+        if (s != 2) reg_expect(s + 1, REG_CHECK_ERRORS, 0, $sformatf("shard %0d check_error beside a clear of shard 2", s));
+      end
+      stop_traffic();
+      close_generated();
+    endtask
+
+    // reads of the faulty key, a chunk at a time
+    task count_reads(input int reads);
+      while (reads > 0) begin
+        int n;
+        n = reads < SATURATE_CHUNK ? reads : SATURATE_CHUNK;
+        repeat_requests(2, faulty_key, n);
+        reads -= n;
+        wait_quiet();
+      end
+    endtask
+
+    // check_error of shard 2 driven to within one read of saturation, to it and past it, then
+    // cleared. A second key on the pair takes slot 0 of the empty way-1 bucket, because way 0 holds
+    // the faulty key, and the armed inject leaves slot 2 of that word failing as well. Every read of
+    // the faulty key then adds 2, so at one read every two cycles this takes about 65,500 cycles, and
+    // the watchdog is moved out by that much.
+    task saturate_check_error();
+      key_list pair;
+      int first;
+      int value;
+      int reads;
+      int outcome;
+      pair.push_back(traffic.solve_key(2, 150, 60, 1));
+      traffic.keep_out(pair[0]);
+      reg_write(3, REG_INJECT, 'h100 | (2 << 6) | SLOT_BIT_VALID);
+      send(0, pair[0], 0, 2);
+      wait_quiet();
+      expect_status("second key on the faulty bucket pair", 0, pair[0], ST_OK);
+      reg_read(3, REG_CHECK_ERRORS, first);
+      count_reads(1);
+      reg_read(3, REG_CHECK_ERRORS, value);
+      if (first < 0 || value != first + 2) begin
+        model.fail($sformatf("shard 2 check_error went from %04h to %04h in one read of two faulty buckets", first, value));
+        close_directed(pair);
+        return;
+      end
+
+      max_cycles += SATURATED + 20000;
+      reads = (SATURATED - 1 - value) / 2;
+      $display("check_error of shard 2 at %04h, %0d reads of two faulty buckets to one read below saturation", value, reads);
+      count_reads(reads);
+      reg_expect(3, REG_CHECK_ERRORS, value + 2 * reads, "shard 2 check_error one read below saturation");
+      count_reads(1);
+      reg_expect(3, REG_CHECK_ERRORS, SATURATED, "shard 2 check_error at saturation");
+      count_reads(20);
+      reg_expect(3, REG_CHECK_ERRORS, SATURATED, "shard 2 check_error held at saturation");
+
+      clear_register(3, REG_CHECK_ERRORS, 'hffff, outcome);
+      expect_outcome(outcome, RING_ACK, "clear of shard 2 check_error at saturation");
+      reg_expect(3, REG_CHECK_ERRORS, 0, "shard 2 check_error after a clear at saturation");
+      count_reads(3);
+      reg_expect(3, REG_CHECK_ERRORS, 6, "shard 2 check_error counting again after a clear at saturation");
+      close_directed(pair);
+    endtask
+
+    // core_reset test
+
+    task monitor_core_reset();
+      wait_quiet();
+      record_ports = 1;
+      measure_issue_lag();
+      frame_gap = ring_case_gap;
+      clear_after_core_reset();
+      clear_meets_core_reset();
+      frame_gap = RING_GAP;
+    endtask
+
+    // Counting from 0 after a core reset and a clear at its end, whichever answer the clear got.
+    task count_from_reset(input int shard, input int addr, input string what);
+      key_list keys;
+      case (addr)
+        REG_TABLE_FULL: begin
+          for (int v = 0; v < 2 * SLOTS + STASH_DEPTH + 2; v++) keys.push_back(traffic.solve_key(shard, 30, 130, v));
+          foreach (keys[i]) send(0, keys[i], 0, i);
+          wait_quiet();
+          reg_expect(shard + 1, REG_TABLE_FULL, 2, {what, ", two refusals"});
+          table_full_expect(shard, what);
+        end
+        REG_CHECK_ERRORS: begin
+          int key;
+          key = traffic.solve_key(shard, 31, 131, 0);
+          reg_write(shard + 1, REG_INJECT, 'h100 | (2 << 6) | SLOT_BIT_VALID);
+          send(0, key, 0, 1);
+          wait_quiet();
+          send(2, key, 0, 2);
+          wait_quiet();
+          reg_expect(shard + 1, REG_CHECK_ERRORS, 1, {what, ", one lookup of a faulty word"});
+        end
+        default: begin
+          stash_exact(shard, 0, 0, {what, ", empty shard"});
+          for (int v = 0; v <= 2 * SLOTS; v++) keys.push_back(traffic.solve_key(shard, 32, 132, v));
+          foreach (keys[i]) send(0, keys[i], 0, i);
+          wait_quiet();
+          stash_exact(shard, 1, 1, {what, ", seven keys on one bucket pair"});
+        end
+      endcase
+    endtask
+
+    // A clear whose frame reaches its station from six to three ring cycles before the edge at which
+    // the request ports show ready, for each of the four alignments of that edge to ring_clk, so that
+    // one clear edge falls on each core cycle from three ring cycles before that edge to one after it,
+    // across the change from not_ready to ack. The bench's window rule decides between the two, and
+    // the counters start from 0 in either case.
+    task clear_after_core_reset();
+      int n;
+      n = 0;
+      for (int align = 0; align < 4; align++) begin
+        string summary;
+        summary = "";
+        for (int slot = -6; slot <= -3; slot++) begin
+          int station;
+          int addr;
+          int start;
+          int outcome;
+          longint ready;
+          realtime header;
+          string what;
+          station = 1 + n % SHARDS;
+          addr = REG_STASH + n % 3;
+          n++;
+          what = $sformatf("clear of station %0d address %02h with its header %0d ring cycles from the ready edge", station,
+                           addr, slot);
+          wait_quiet();
+          core_hold = 1;
+          while (!core_down) @(negedge vif.clk);
+          repeat (4 + align) @(negedge vif.clk);
+          core_hold = 0;
+          while (core_down) @(negedge vif.clk);
+          ready = core_rise + 1 + READY_EDGE;
+          header = ring.edges[ring.edges.size() - 1] + (ready - vif.cycle) * vif.core_period + slot * RING_PERIOD;
+          start = vif.ring_cycle + int'($ceil((header - vif.ring_edge_time) / RING_PERIOD)) - 1 - station;
+          if (start < ring_next_free) start = ring_next_free;
+          while (vif.ring_cycle + 1 < start) @(negedge vif.ring_clk);
+          clear_register(station, addr, 'h0f0f, outcome);
+          for (int i = 0; i < 4000 && !ports_up; i++) @(negedge vif.clk);
+          if (!ports_up) model.fail("request ports never became ready after a core reset");
+          summary = {summary, $sformatf(" %0d:%s", done_cycle(last_access) - ready, outcome_name(outcome))};
+          if (outcome != RING_ACK && outcome != RING_NOT_READY) continue;
+          count_from_reset(station - 1, addr, what);
+        end
+        $display("clears at the end of a core reset, alignment %0d, clear edge from the ready edge:%s", align, summary);
+      end
+    endtask
+
+    // A core reset during a clear of table_full, after byte 3 and in the last ring cycles before
+    // byte 10. The reset wins, so all three registers are at their reset values.
+    task clear_meets_core_reset();
+      int bytes [3] = '{4, 8, 9};
+      foreach (bytes[b]) begin
+        key_list keys;
+        int victim;
+        int outcome;
+        string what;
+        what = $sformatf("clear of shard 0 table_full cut by a core reset at byte %0d", bytes[b]);
+        for (int v = 0; v < 2 * SLOTS + STASH_DEPTH + 3; v++) keys.push_back(traffic.solve_key(0, 33, 133, v));
+        foreach (keys[i]) send(0, keys[i], 0, i);
+        wait_quiet();
+        reg_expect(1, REG_TABLE_FULL, 3, {what, ", before"});
+        victim = frames_scheduled;
+        victim_done = 0;
+        fork
+          begin
+            clear_register(1, REG_TABLE_FULL, 'h1111, outcome);
+            victim_done = 1;
+          end
+        join_none
+        while (frames_scheduled == victim || vif.ring_cycle < last_frame_start + bytes[b] + 1) @(negedge vif.ring_clk);
+        core_reset(6);
+        while (!victim_done) @(negedge vif.clk);
+        $display("%s: answered %s", what, outcome_name(outcome));
+        reg_expect(1, REG_TABLE_FULL, 0, {what, ", after"});
+        reg_expect(1, REG_CHECK_ERRORS, 0, {what, ", check_error after"});
+        stash_exact(0, 0, 0, {what, ", stash after"});
+      end
+    endtask
+
+    // ring_reset test
+
+    key_list refuse_pair;
+    key_list stash_pair;
+    int ring_errors;
+
+    // table_full of shard 0 and shard 1, check_error of shard 2, and the stash of shard 1 with
+    // its largest occupancy above its occupancy
+    task raise_counts();
+      for (int i = 0; i < STASH_DEPTH; i++) issue(0, stash_pair[i], 0, 0, i);
+      repeat_requests(0, stash_pair[2 * SLOTS + STASH_DEPTH], 2);
+      repeat_requests(0, refuse_pair[2 * SLOTS + STASH_DEPTH], 3);
+      repeat_requests(2, faulty_key, 3);
+      ring_errors += 3;
+      wait_quiet();
+      for (int i = 0; i < STASH_DEPTH; i++) issue(1, stash_pair[i], 0, 0, 0);
+      wait_quiet();
+      stash_exact(1, 0, STASH_DEPTH, "shard 1 stash with six keys left on the bucket pair");
+    endtask
+
+    task monitor_ring_reset();
+      close_all_keys();
+      record_ports = 1;
+      measure_issue_lag();
+      frame_gap = ring_case_gap;
+      for (int v = 0; v <= 2 * SLOTS + STASH_DEPTH; v++) begin
+        refuse_pair.push_back(traffic.solve_key(0, 70, 170, v));
+        stash_pair.push_back(traffic.solve_key(1, 75, 175, v));
+      end
+      insert_keys(take(refuse_pair, 0, 2 * SLOTS + STASH_DEPTH), "ring reset cases");
+      insert_keys(take(stash_pair, 0, 2 * SLOTS + STASH_DEPTH), "ring reset cases");
+      faulty_key = traffic.solve_key(2, 80, 180, 0);
+      reg_write(3, REG_INJECT, 'h100 | (2 << 6) | SLOT_BIT_VALID);
+      send(0, faulty_key, 0, 1);
+      wait_quiet();
+      reg_read(3, REG_CHECK_ERRORS, ring_errors);
+      first_frames_after_ring_reset();
+      held_clear_ring_reset(1);
+      held_clear_ring_reset(0);
+      outstanding_clear();
+      clear_stop_sweep();
+      close_directed(refuse_pair);
+      close_directed(stash_pair);
+      close_directed(faulty_keys());
+      frame_gap = RING_GAP;
+    endtask
+
+    // The first frame after each of three ring resets, with clk running, is a clear. It is answered
+    // ack, and only its own register is cleared.
+    task first_frames_after_ring_reset();
+      int stations [3] = '{1, 3, 2};
+      int addrs [3] = '{REG_TABLE_FULL, REG_CHECK_ERRORS, REG_STASH};
+      for (int r = 0; r < 3; r++) begin
+        int outcome;
+        string what;
+        what = $sformatf("clear of station %0d address %02h as the first frame after a ring reset", stations[r], addrs[r]);
+        raise_counts();
+        reg_expect(3, REG_CHECK_ERRORS, ring_errors, {what, ", check_error before"});
+        ring_reset(3 + r);
+        clear_register(stations[r], addrs[r], 'h7777, outcome);
+        expect_outcome(outcome, RING_ACK, what);
+        if (addrs[r] == REG_CHECK_ERRORS) ring_errors = 0;
+        table_full_expect(0, what);
+        table_full_expect(1, what);
+        reg_expect(3, REG_CHECK_ERRORS, ring_errors, {what, ", check_error"});
+        stash_exact(1, 0, addrs[r] == REG_STASH ? 0 : STASH_DEPTH, {what, ", stash"});
+        if (addrs[r] == REG_TABLE_FULL) reg_expect(1, REG_TABLE_FULL, 0, what);
+      end
+    endtask
+
+    // A clear of table_full in shard 1 answered outstanding, then a ring reset. With held set the
+    // clock stops right after the second clk edge behind the access edge, so the clear is done at
+    // the first edge once clk runs again. Otherwise it stops before the access edge and the clear is
+    // dropped. A clear of the stash before clk runs is answered not_ready and never done.
+    task held_clear_ring_reset(input bit held);
+      int outcome;
+      int first;
+      int followed;
+      realtime access;
+      string what;
+      what = held ? "clear held in the core half over a ring reset" : "clear dropped by a ring reset";
+      raise_counts();
+      if (!held) begin
+        clock_stop();
+        wait_ring(2);
+      end
+      first = frames_scheduled;
+      fork
+        clear_register(2, REG_TABLE_FULL, 'h0000, outcome);
+        if (held) begin
+          while (frames_scheduled == first) @(negedge vif.ring_clk);
+          access = last_frame_time + RING_PERIOD / 2.0 + (2 + 3) * RING_PERIOD;
+          while ($realtime < access + SAME_NS) @(posedge vif.clk);
+          @(posedge vif.clk);
+          clock_stop();
+        end
+      join
+      access = last_access;
+      expect_outcome(outcome, RING_OUTSTANDING, what);
+      ring_reset(3);
+      followed = ring.edges_between(access, ring.ring_fall[ring.ring_fall.size() - 1]);
+      if (followed != (held ? RELEASE_EDGES : 0))
+        model.fail($sformatf("%s: %0d clk edges followed the access edge, meant %0d", what, followed, held ? RELEASE_EDGES : 0));
+      late_expect(2, LATE_NONE, {what, ", after the ring reset"});
+      clear_register(2, REG_STASH, 'h0000, outcome);
+      expect_outcome(outcome, RING_NOT_READY, {what, ", clear of the stash before clk has run"});
+      wait_ring(2);
+      clock_start();
+      wait_cycles(12);
+      if (held) model.clear_table_full(1, done_cycle(access));
+      table_full_expect(1, what);
+      if (held) reg_expect(2, REG_TABLE_FULL, 0, what);
+      stash_exact(1, 0, STASH_DEPTH, {what, ", stash"});
+    endtask
+
+    // With the clock stopped, a clear of the stash in shard 1 is answered outstanding, and a clear
+    // of table_full behind it not_ready. After the restart late ends with ack, the stash is cleared
+    // and table_full is not.
+    task outstanding_clear();
+      int outcome;
+      int rdata;
+      longint cycle_start;
+      longint cycle_end;
+      string what;
+      what = "clear of shard 1 stash with the clock stopped";
+      raise_counts();
+      clock_stop();
+      wait_ring(2);
+      clear_register(2, REG_STASH, 'h8888, outcome);
+      expect_outcome(outcome, RING_OUTSTANDING, what);
+      late_expect(2, LATE_OUTSTANDING, {what, ", late"});
+      clear_register(2, REG_TABLE_FULL, 'h0000, outcome);
+      expect_outcome(outcome, RING_NOT_READY, {what, ", clear of table_full behind it"});
+      reg_access(2, 0, REG_STASH, 0, 0, rdata, outcome, cycle_start, cycle_end);
+      expect_outcome(outcome, RING_NOT_READY, {what, ", read behind it"});
+      late_expect(2, LATE_OUTSTANDING, {what, ", late after frames answered not_ready"});
+      clock_start();
+      wait_cycles(40);
+      late_expect(2, LATE_ACK, {what, ", late after the restart"});
+      stash_exact(1, 0, 0, {what, ", stash after the restart"});
+      table_full_expect(1, {what, ", table_full after the restart"});
+    endtask
+
+    // The clock stops a number of cycles after the access edge of a clear of table_full in shard 0.
+    // The clear is done exactly once, before the stop or at the third clk edge after the restart.
+    task clear_stop_sweep();
+      int offsets [5] = '{1, 2, 3, 4, 6};
+      string summary;
+      summary = "";
+      foreach (offsets[i]) begin
+        int outcome;
+        int first;
+        realtime access;
+        string what;
+        what = $sformatf("clear of shard 0 table_full with the clock stopped %0d cycles after its access byte", offsets[i]);
+        raise_counts();
+        first = frames_scheduled;
+        fork
+          clear_register(1, REG_TABLE_FULL, 'h0000, outcome);
+          begin
+            while (frames_scheduled == first) @(negedge vif.ring_clk);
+            clock_stop_at(last_frame_time + RING_PERIOD / 2.0 + (1 + 3) * RING_PERIOD + offsets[i] * period_ns);
+          end
+        join
+        access = last_access;
+        summary = {summary, $sformatf(" %0d:%s", offsets[i], outcome_name(outcome))};
+        if (outcome != RING_ACK && outcome != RING_OUTSTANDING) model.fail($sformatf("%s answered %s", what, outcome_name(outcome)));
+        wait_ring(2);
+        clock_start();
+        wait_cycles(40);
+        if (outcome == RING_OUTSTANDING) begin
+          late_expect(1, LATE_ACK, {what, ", late after the restart"});
+          model.clear_table_full(0, done_cycle(access));
+        end
+        reg_expect(1, REG_TABLE_FULL, 0, what);
+        table_full_expect(0, what);
+      end
+      $display("clears of table_full with the clock stopped:%s", summary);
+    endtask

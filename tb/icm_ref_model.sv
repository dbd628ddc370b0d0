package icm_ref_model;

  import icm_pkg::*;

  localparam int PORTS = 3;
  localparam int SHARDS = 4;

  // arrays of queues are sized to a power of two: the simulator drops pushes into
  // queues of other array sizes
  localparam int PORT_QUEUES = 4;
  localparam int FLIGHT_QUEUES = 16;
  localparam int LOOKUP_BOUND = 12;
  localparam int EXPIRY_BOUND = 128;
  localparam int CLEAR_CYCLES = 256;
  localparam int READY_EDGE = 264;
  localparam int STASH_DEPTH = 8;

  // expiries due within a few hundred cycles of each other compete at the sweeper,
  // the queue and the merge, so the 128-cycle bound is only asserted below this count
  localparam int EXPIRY_COMPETITORS = 8;

  localparam logic [63:0] IGNORED_BITS = 64'hff00_8000_fc00_0000;
  localparam longint FAR_PAST = -64'sd1_000_000_000;

  // key helpers

  function automatic int key_shard(int key);
    logic [9:0] h;
    h = hash0(key[23:0]);
    return int'(h[9:8]);
  endfunction

  function automatic int key_bucket0(int key);
    logic [9:0] h;
    h = hash0(key[23:0]);
    return int'(h[7:0]);
  endfunction

  function automatic int key_bucket1(int key);
    logic [7:0] h;
    h = hash1(key[23:0]);
    return int'(h);
  endfunction

  function automatic logic [63:0] pack_request(int key, int ext, int timeout, int state,
                                               logic [63:0] noise);
    logic [63:0] data;
    data = noise & IGNORED_BITS;
    data[23:0] = key[23:0];
    data[25:24] = ext[1:0];
    data[46:32] = timeout[14:0];
    data[55:48] = state[7:0];
    return data;
  endfunction

  function automatic string status_name(int status);
    case (status)
      0: return "OK";
      1: return "NOT_FOUND";
      2: return "DUPLICATE";
      3: return "TABLE_FULL";
      4: return "BAD_REQUEST";
      5: return "EXPIRED";
      default: return $sformatf("status%0d", status);
    endcase
  endfunction

  function automatic string port_name(int port);
    case (port)
      0: return "insert";
      1: return "completion";
      default: return "event";
    endcase
  endfunction

  // Running tick as the shards see it. Within one epoch the divider is constant and lies in [divider_low, divider_high],
  // and the tick is a staircase of that period with unknown phase and unknown value,
  // so every check is made on counts of increments between two cycles.
  class icm_tick_model;
    int epoch;
    longint start;
    int divider_low;
    int divider_high;
    bit [15:0] offset_mask[SHARDS];

    function void begin_epoch(longint now, int low, int high);
      epoch++;
      start = now;
      divider_low = low;
      divider_high = high;
      foreach (offset_mask[s]) offset_mask[s] = '1;
    endfunction

    function bit exact();
      return divider_low == divider_high;
    endfunction

    function longint min_ticks(longint from, longint to);
      if (to <= from) return 0;
      return (to - from) / divider_high;
    endfunction

    function longint max_ticks(longint from, longint to);
      if (to <= from) return 0;
      return (to - from + divider_low - 1) / divider_low;
    endfunction
  endclass

  class icm_exp_record;
    int id;
    int shard;
    int index;
    int key;
    int timeout;
    int epoch;
    bit exact;
    longint t_accept;
    longint t_response;
    longint t_early;
    longint t_late;
    bit delivered;
    longint t_delivered;
    bit cancelled;
    longint t_cancelled;
    string cancel_reason;
    bit must;
    bit orphan;
  endclass

  class icm_op;
    int id;
    int port;
    int shard;
    int key;
    int ext;
    int timeout;
    int state;
    int batch;
    logic [63:0] data;
    longint t_accept;
    longint t_valid;
    longint t_response;
    logic [63:0] rsp;
  endclass

  typedef struct {
    bit live;
    int index;
    int state;
    int events;
    int record_id;
    longint last_expiry;
  } key_state_t;

  typedef struct {
    int shard;
    int index;
    int stamp_low;
    longint t;
  } limbo_t;

  typedef struct {
    longint t;
    int bucket0;
    int bucket1;
  } release_t;

  class icm_model;

    // failures
    int errors;
    int max_errors = 1;
    longint now;
    string first_error;

    // per key state, by key
    key_state_t keys[int];

    // per shard state
    int owner[SHARDS][1024];
    bit leaked[SHARDS][1024];
    int live_count[SHARDS];
    int leaked_count[SHARDS];
    int count0[SHARDS][256];
    int count1[SHARDS][256];
    int table_full_count[SHARDS];
    int expiry_count[SHARDS];
    int first_table_full_live[SHARDS];
    release_t releases[SHARDS][$];

    // requests in flight, by port and shard
    icm_op inflight[FLIGHT_QUEUES][$];
    int key_busy[int];
    int next_op_id;
    int ops_done;
    int ops_done_port[PORTS];

    // batches of requests on one key from several ports
    icm_op batch_ops[int][$];
    int batch_size[int];

    // expiry records
    icm_exp_record records[int];
    int record_at[SHARDS][1024][$];
    icm_exp_record active[$];
    int next_record_id;
    int late_bins[longint];
    limbo_t limbo[$];
    icm_tick_model tick;
    int expiries_checked_on_time;
    int expiries_seen;
    int expired_answers;

    // cycle history for contention decisions
    int unsigned exp_low_sum[$];
    int unsigned rsp_low_sum[PORT_QUEUES][$];
    int unsigned reset_sum[$];
    longint accept_log_shard[SHARDS][$];
    longint accept_log_port[PORT_QUEUES][$];
    int uncontended_by_parity[2];
    longint final_window = 2500;
    int worst_uncontended_latency;

    function new();
      tick = new();
      reset_state();
    endfunction

    function void fail(string msg);
      errors++;
      if (errors == 1) first_error = msg;
      if (errors <= 20) $display("ERROR cycle %0d: %s", now, msg);
    endfunction

    // core reset: everything held by the core is gone
    function void reset_state();
      keys.delete();
      foreach (owner[s, i]) owner[s][i] = -1;
      foreach (leaked[s, i]) leaked[s][i] = 0;
      foreach (count0[s, b]) count0[s][b] = 0;
      foreach (count1[s, b]) count1[s][b] = 0;
      for (int s = 0; s < SHARDS; s++) begin
        live_count[s] = 0;
        leaked_count[s] = 0;
        table_full_count[s] = 0;
        expiry_count[s] = 0;
        first_table_full_live[s] = -1;
        releases[s].delete();
        for (int i = 0; i < 1024; i++) record_at[s][i].delete();
      end
      for (int q = 0; q < PORTS * SHARDS; q++) inflight[q].delete();
      key_busy.delete();
      batch_ops.delete();
      batch_size.delete();
      records.delete();
      active.delete();
      late_bins.delete();
      limbo.delete();
    endfunction

    function void core_reset(longint released_at);
      reset_state();
      tick.begin_epoch(released_at, 1, 1);
    endfunction

    // per cycle history

    function void record_cycle(longint t, bit exp_ready, bit rsp_ready[PORTS], bit in_reset);
      int unsigned last;
      now = t;
      while (exp_low_sum.size() <= t) begin
        last = exp_low_sum.size() == 0 ? 0 : exp_low_sum[exp_low_sum.size() - 1];
        exp_low_sum.push_back(last + (exp_ready ? 0 : 1));
        last = reset_sum.size() == 0 ? 0 : reset_sum[reset_sum.size() - 1];
        reset_sum.push_back(last + (in_reset ? 1 : 0));
        for (int p = 0; p < PORTS; p++) begin
          last = rsp_low_sum[p].size() == 0 ? 0 : rsp_low_sum[p][rsp_low_sum[p].size() - 1];
          rsp_low_sum[p].push_back(last + (rsp_ready[p] ? 0 : 1));
        end
      end
    endfunction

    function int unsigned sum_between(ref int unsigned sums[$], input longint from, input longint to);
      longint a;
      longint b;
      a = from < 1 ? 0 : from - 1;
      b = to;
      if (b >= sums.size()) b = sums.size() - 1;
      if (b < 0) return 0;
      if (from < 1) return sums[b];
      if (a > b) return 0;
      return sums[b] - sums[a];
    endfunction

    function bit exp_ready_held(longint from, longint to);
      return sum_between(exp_low_sum, from, to) == 0;
    endfunction

    function bit exp_ready_low_throughout(longint from, longint to);
      return sum_between(exp_low_sum, from, to) == to - from + 1;
    endfunction

    function bit reset_free(longint from, longint to);
      return sum_between(reset_sum, from, to) == 0;
    endfunction

    // key state access

    function key_state_t get_key(int key);
      key_state_t entry;
      if (keys.exists(key)) return keys[key];
      entry.live = 0;
      entry.index = 0;
      entry.state = 0;
      entry.events = 0;
      entry.record_id = 0;
      entry.last_expiry = FAR_PAST;
      return entry;
    endfunction

    function bit is_live(int key);
      return keys.exists(key) && keys[key].live;
    endfunction

    function bit is_busy(int key);
      return key_busy.exists(key) && key_busy[key] > 0;
    endfunction

    function void set_live(int key, bit live);
      int s;
      s = key_shard(key);
      if (live) begin
        live_count[s]++;
        count0[s][key_bucket0(key)]++;
        count1[s][key_bucket1(key)]++;
      end else begin
        live_count[s]--;
        count0[s][key_bucket0(key)]--;
        count1[s][key_bucket1(key)]--;
      end
    endfunction

    // requests

    function icm_op accept(int port, logic [63:0] data, longint t, int batch);
      icm_op op;
      op = new();
      op.id = ++next_op_id;
      op.port = port;
      op.data = data;
      op.key = int'(data[23:0]);
      op.ext = int'(data[25:24]);
      op.timeout = int'(data[46:32]);
      op.state = int'(data[55:48]);
      op.shard = key_shard(op.key);
      op.batch = batch;
      op.t_accept = t;
      inflight[port * SHARDS + op.shard].push_back(op);
      if (key_busy.exists(op.key)) key_busy[op.key]++;
      else key_busy[op.key] = 1;
      accept_log_shard[op.shard].push_back(t);
      if (accept_log_shard[op.shard].size() > 32) void'(accept_log_shard[op.shard].pop_front());
      accept_log_port[port].push_back(t);
      if (accept_log_port[port].size() > 32) void'(accept_log_port[port].pop_front());
      return op;
    endfunction

    function int outstanding();
      int n;
      n = 0;
      for (int q = 0; q < PORTS * SHARDS; q++) n += inflight[q].size();
      return n;
    endfunction

    function void begin_batch(int batch, int size);
      batch_size[batch] = size;
    endfunction

    // a request is uncontended when nothing else entered its shard just before it,
    // nothing else used its port around it and its response port was ready throughout
    function bit uncontended(icm_op op);
      int same;
      same = 0;
      for (int i = 0; i < accept_log_shard[op.shard].size(); i++) begin
        longint t;
        t = accept_log_shard[op.shard][i];
        if (t >= op.t_accept - 16 && t < op.t_accept) return 0;
        if (t == op.t_accept) same++;
      end
      if (same > 1) return 0;
      for (int i = 0; i < accept_log_port[op.port].size(); i++) begin
        longint t;
        t = accept_log_port[op.port][i];
        if (t >= op.t_accept - LOOKUP_BOUND && t <= op.t_accept + LOOKUP_BOUND && t != op.t_accept) return 0;
      end
      if (sum_between(rsp_low_sum[op.port], op.t_accept, op.t_accept + LOOKUP_BOUND) != 0) return 0;
      if (!reset_free(op.t_accept - 2 * CLEAR_CYCLES, op.t_accept + LOOKUP_BOUND)) return 0;
      return 1;
    endfunction

    // responses

    function void response(int port, logic [63:0] rsp, longint t_valid, longint t_response);
      int key;
      int shard;
      int q;
      icm_op op;
      key = int'(rsp[23:0]);
      shard = key_shard(key);
      q = port * SHARDS + shard;
      if (inflight[q].size() == 0) begin
        fail($sformatf("%s response for key %06h (shard %0d) with no such request in flight: %016h",
                       port_name(port), key, shard, rsp));
        return;
      end
      op = inflight[q].pop_front();
      if (op.key != key || op.ext != int'(rsp[25:24])) begin
        fail($sformatf("%s response out of order for shard %0d: expected key %06h ext %0d, got %016h",
                       port_name(port), shard, op.key, op.ext, rsp));
        return;
      end
      op.rsp = rsp;
      op.t_valid = t_valid;
      op.t_response = t_response;
      ops_done++;
      ops_done_port[port]++;
      key_busy[op.key]--;
      if (rsp[31:29] != 0 || rsp[47:44] != 0)
        fail($sformatf("%s response for key %06h has nonzero reserved bits: %016h", port_name(port), key, rsp));
      if (int'(rsp[43:42]) != shard)
        fail($sformatf("%s response for key %06h names shard %0d, hash gives %0d",
                       port_name(port), key, int'(rsp[43:42]), shard));
      check_latency(op);
      if (op.batch != 0) begin
        batch_ops[op.batch].push_back(op);
        if (batch_ops[op.batch].size() == batch_size[op.batch]) resolve_batch(op.batch);
      end else begin
        key_state_t entry;
        entry = get_key(op.key);
        void'(step(op, entry, 0));
        keys[op.key] = entry;
      end
      check_limbo(shard);
    endfunction

    function void check_latency(icm_op op);
      longint latency;
      bit free;
      latency = op.t_valid - op.t_accept;
      free = uncontended(op);
      if (free) begin
        uncontended_by_parity[op.t_accept % 2]++;
        if (latency > worst_uncontended_latency) worst_uncontended_latency = int'(latency);
      end
      if (latency > LOOKUP_BOUND && free)
        fail($sformatf("uncontended %s request for key %06h accepted at %0d answered after %0d cycles",
                       port_name(op.port), op.key, op.t_accept, latency));
    endfunction

    // One request applied to its key. With dry set nothing outside the key changes and
    // nothing is reported, so that batches can try orders.
    function bit step(icm_op op, inout key_state_t entry, input bit dry);
      int status;
      int index;
      int rstate;
      int revents;
      status = int'(op.rsp[28:26]);
      index = int'(op.rsp[41:32]);
      rstate = int'(op.rsp[55:48]);
      revents = int'(op.rsp[63:56]);

      if (op.ext != 0) return expect_fields(op, 4, 0, 0, 0, dry);

      case (op.port)
        0: begin
          if (entry.live) return expect_fields(op, 2, entry.index, entry.state, entry.events, dry);
          if (status == 0) begin
            if (!expect_fields(op, 0, index, op.state, 0, dry)) return 0;
            if (!dry) allocate(op, index);
            entry.live = 1;
            entry.index = index;
            entry.state = op.state;
            entry.events = 0;
            entry.record_id = 0;
            entry.last_expiry = FAR_PAST;
            if (!dry) begin
              set_live(op.key, 1);
              if (op.timeout != 0) entry.record_id = new_record(op, index);
            end
            return 1;
          end
          if (status == 3) begin
            if (!expect_fields(op, 3, 0, 0, 0, dry)) return 0;
            if (!dry) table_full(op);
            return 1;
          end
          if (!dry) fail($sformatf("insert of absent key %06h answered %s: %016h",
                                   op.key, status_name(status), op.rsp));
          return 0;
        end
        1: begin
          if (!entry.live) return expect_fields(op, 1, 0, 0, 0, dry);
          if (!expect_fields(op, 0, entry.index, entry.state, entry.events, dry)) return 0;
          if (!dry) release_context(op, entry);
          entry.live = 0;
          entry.record_id = 0;
          return 1;
        end
        default: begin
          int new_events;
          bit can_ok;
          bit can_expired;
          icm_exp_record deadline;
          if (!entry.live) return expect_fields(op, 1, 0, 0, 0, dry);
          new_events = (entry.events + 1) % 256;
          if (op.timeout == 0) begin
            if (!expect_fields(op, 0, entry.index, op.state, new_events, dry)) return 0;
            entry.state = op.state;
            entry.events = new_events;
            return 1;
          end
          deadline = active_record(entry.record_id);
          rearm_outcomes(op, entry, deadline, can_ok, can_expired);
          if (status == 5 && can_expired) begin
            if (!expect_fields(op, 5, entry.index, op.state, new_events, dry)) return 0;
            if (!dry) begin
              expired_answers++;
              if (deadline != null) deadline.must = 1;
            end
          end else if (status == 0 && can_ok) begin
            if (!expect_fields(op, 0, entry.index, op.state, new_events, dry)) return 0;
            if (!dry) begin
              if (deadline != null) cancel(deadline, op.t_valid, "a rearm answered OK");
              entry.record_id = new_record(op, entry.index);
            end
          end else begin
            if (!dry) begin
              string why;
              string allowed;
              why = "";
              if (deadline != null)
                why = $sformatf(" (deadline set at %0d..%0d with timeout %0d, due by %0d, must %0d)",
                                deadline.t_accept, deadline.t_response, deadline.timeout, deadline.t_late, deadline.must);
              else if (entry.last_expiry != FAR_PAST)
                why = $sformatf(" (last expiry delivered at %0d)", entry.last_expiry);
              allowed = "";
              if (can_ok) allowed = {allowed, " OK"};
              if (can_expired) allowed = {allowed, " EXPIRED"};
              fail($sformatf("rearm of key %06h accepted at %0d answered %s, allowed:%s%s: %016h",
                             op.key, op.t_accept, status_name(status), allowed, why, op.rsp));
            end
            return 0;
          end
          entry.state = op.state;
          entry.events = new_events;
          return 1;
        end
      endcase
    endfunction

    function bit expect_fields(icm_op op, int status, int index, int state, int events, bit dry);
      logic [63:0] want;
      want = op.rsp;
      want[28:26] = status[2:0];
      want[41:32] = index[9:0];
      want[55:48] = state[7:0];
      want[63:56] = events[7:0];
      if (want === op.rsp) return 1;
      if (!dry)
        fail($sformatf("%s key %06h (shard %0d) accepted at %0d: got %s index %0d state %02h events %0d, expected %s index %0d state %02h events %0d",
                       port_name(op.port), op.key, op.shard, op.t_accept,
                       status_name(int'(op.rsp[28:26])), int'(op.rsp[41:32]), int'(op.rsp[55:48]),
                       int'(op.rsp[63:56]), status_name(status), index, state, events));
      return 0;
    endfunction

    // Which answers a rearm may get. EXPIRED needs the old deadline to be possibly
    // reached when the event executed, or its expiry to have left no earlier than the
    // event's acceptance. OK is refused only where the expiry must already be queued.
    function void rearm_outcomes(icm_op op, key_state_t entry, icm_exp_record deadline,
                                 output bit can_ok, output bit can_expired);
      can_ok = 1;
      can_expired = 0;
      if (deadline != null) begin
        if (deadline.must) begin
          can_ok = 0;
          can_expired = 1;
        end else if (!surely_not_reached(deadline, op.t_valid)) begin
          can_expired = 1;
          if (surely_queued(deadline, op.t_accept)) can_ok = 0;
        end
      end else if (entry.last_expiry != FAR_PAST && op.t_accept <= entry.last_expiry) begin
        // delivered after the rearm was accepted, so possibly before it executed
        can_expired = 1;
      end
    endfunction

    // contexts and indices

    function void allocate(icm_op op, int index);
      int s;
      int holder;
      s = op.shard;
      if (leaked[s][index])
        fail($sformatf("insert of key %06h got index %0d of shard %0d, still held by a context lost to a check-bit fault",
                       op.key, index, s));
      holder = owner[s][index];
      if (holder != -1) begin
        // the holder's completion may have run before this insert but not yet answered
        if (!(pending_on(holder, 1) && is_live(holder) && keys[holder].index == index))
          fail($sformatf("insert of key %06h got index %0d of shard %0d, which key %06h holds",
                         op.key, index, s, holder));
      end
      for (int i = 0; i < record_at[s][index].size(); i++) begin
        icm_exp_record deadline;
        deadline = records[record_at[s][index][i]];
        if (deadline.orphan && deadline.delivered && deadline.must && deadline.t_delivered > op.t_valid)
          fail($sformatf("insert of key %06h answered at %0d with index %0d of shard %0d, whose queued expiry left only at %0d",
                         op.key, op.t_valid, index, s, deadline.t_delivered));
        if (deadline.orphan && !deadline.delivered && !deadline.cancelled) begin
          if (deadline.must)
            fail($sformatf("insert of key %06h got index %0d of shard %0d while the expiry of completed key %06h is queued",
                           op.key, index, s, deadline.key));
          else
            cancel(deadline, op.t_valid, $sformatf("index reallocated to key %06h", op.key));
        end
      end
      owner[s][index] = op.key;
    endfunction

    function bit pending_on(int key, int port);
      int s;
      s = key_shard(key);
      for (int i = 0; i < inflight[port * SHARDS + s].size(); i++) begin
        if (inflight[port * SHARDS + s][i].key == key) return 1;
      end
      return 0;
    endfunction

    function void release_context(icm_op op, key_state_t entry);
      int s;
      icm_exp_record deadline;
      s = op.shard;
      set_live(op.key, 0);
      releases[s].push_back('{t: op.t_valid, bucket0: key_bucket0(op.key), bucket1: key_bucket1(op.key)});
      if (releases[s].size() > 64) void'(releases[s].pop_front());
      deadline = active_record(entry.record_id);
      if (owner[s][entry.index] == op.key) begin
        owner[s][entry.index] = -1;
        if (deadline != null) begin
          if (surely_not_reached(deadline, op.t_valid)) cancel(deadline, op.t_valid, "completed before its deadline");
          else begin
            deadline.orphan = 1;
            if (surely_queued(deadline, op.t_accept)) deadline.must = 1;
          end
        end
      end else if (deadline != null) begin
        // the index already went to another key, so this expiry cannot have been queued
        cancel(deadline, op.t_valid, "completed and its index reallocated");
      end
    endfunction

    // a key whose slot was corrupted as it was written: it is not found any more and its
    // context stays in use until the next core reset
    function void lose_now(int key);
      key_state_t entry;
      entry = get_key(key);
      if (!entry.live) return;
      lose(key, entry);
      entry.live = 0;
      entry.record_id = 0;
      keys[key] = entry;
    endfunction

    function void lose(int key, key_state_t entry);
      int s;
      icm_exp_record deadline;
      s = key_shard(key);
      set_live(key, 0);
      if (owner[s][entry.index] == key) begin
        owner[s][entry.index] = -1;
        leaked[s][entry.index] = 1;
        leaked_count[s]++;
      end
      deadline = active_record(entry.record_id);
      if (deadline != null) deadline.orphan = 1;
    endfunction

    // TABLE_FULL is legal when the shard may have run out of contexts (counting those
    // held for expiries and those whose completion may not have run yet), or when the
    // insert's two buckets and the whole stash may all be occupied: that needs at least
    // three keys of each of its buckets and the stash depth beyond those six keys.
    function void table_full(icm_op op);
      int s;
      int used;
      int held;
      int in0;
      int in1;
      int total;
      int stash_low;
      s = op.shard;
      table_full_count[s]++;
      held = 0;
      for (int i = 0; i < 1024; i++) begin
        if (owner[s][i] == -1 && !leaked[s][i] && held_for_expiry(s, i, op.t_accept)) held++;
      end
      total = live_count[s];
      in0 = count0[s][key_bucket0(op.key)];
      in1 = count1[s][key_bucket1(op.key)];
      for (int i = 0; i < releases[s].size(); i++) begin
        if (releases[s][i].t >= op.t_accept) begin
          total++;
          if (releases[s][i].bucket0 == key_bucket0(op.key)) in0++;
          if (releases[s][i].bucket1 == key_bucket1(op.key)) in1++;
        end
      end
      used = total + leaked_count[s] + held;
      stash_low = STASH_DEPTH;
      if (first_table_full_live[s] < 0) first_table_full_live[s] = live_count[s];
      if (used >= 1024) return;
      if (in0 >= SLOTS && in1 >= SLOTS && total >= 2 * SLOTS + stash_low) return;
      fail($sformatf("insert of key %06h in shard %0d answered TABLE_FULL with %0d contexts in use (%0d held for expiries), %0d and %0d keys in its buckets, %0d live",
                     op.key, s, used, held, in0, in1, total));
    endfunction

    function bit held_for_expiry(int s, int index, longint t);
      for (int i = 0; i < record_at[s][index].size(); i++) begin
        icm_exp_record deadline;
        deadline = records[record_at[s][index][i]];
        if (!deadline.orphan) continue;
        if (deadline.cancelled && deadline.t_cancelled < t) continue;
        if (deadline.delivered && deadline.t_delivered < t) continue;
        return 1;
      end
      return 0;
    endfunction

    // expiry records

    function icm_exp_record active_record(int id);
      icm_exp_record deadline;
      if (id == 0 || !records.exists(id)) return null;
      deadline = records[id];
      if (deadline.delivered || deadline.cancelled) return null;
      return deadline;
    endfunction

    function int new_record(icm_op op, int index);
      icm_exp_record deadline;
      deadline = new();
      deadline.id = ++next_record_id;
      deadline.shard = op.shard;
      deadline.index = index;
      deadline.key = op.key;
      deadline.timeout = op.timeout;
      deadline.epoch = tick.epoch;
      deadline.exact = tick.exact() && op.t_accept >= tick.start;
      deadline.t_accept = op.t_accept;
      deadline.t_response = op.t_valid;
      deadline.t_early = op.t_accept + longint'(op.timeout - 1) * tick.divider_low + 1;
      deadline.t_late = op.t_valid + longint'(op.timeout) * tick.divider_high;
      records[deadline.id] = deadline;
      while (record_at[deadline.shard][index].size() > 3) begin
        icm_exp_record old;
        old = records[record_at[deadline.shard][index][0]];
        if (!(old.delivered || old.cancelled)) break;
        void'(record_at[deadline.shard][index].pop_front());
      end
      record_at[deadline.shard][index].push_back(deadline.id);
      active.push_back(deadline);
      if (late_bins.exists(deadline.t_late >> 5)) late_bins[deadline.t_late >> 5]++;
      else late_bins[deadline.t_late >> 5] = 1;
      match_limbo(deadline);
      return deadline.id;
    endfunction

    function bit record_exact(icm_exp_record deadline);
      return deadline.exact && deadline.epoch == tick.epoch;
    endfunction

    function bit surely_not_reached(icm_exp_record deadline, longint t);
      if (!record_exact(deadline)) return 0;
      return tick.max_ticks(deadline.t_accept, t) < deadline.timeout;
    endfunction

    // An expiry is surely queued (or handed to the top) when it is the only one due in
    // its shard, its deadline passed more than the expiry bound ago, and exp_ready has
    // been low since, so nothing could have drained it.
    function bit surely_queued(icm_exp_record deadline, longint t);
      if (!record_exact(deadline)) return 0;
      if (t < deadline.t_late + EXPIRY_BOUND) return 0;
      if (!exp_ready_low_throughout(deadline.t_early, t)) return 0;
      for (int i = 0; i < active.size(); i++) begin
        icm_exp_record other;
        other = active[i];
        if (other == deadline || other.shard != deadline.shard || other.delivered || other.cancelled) continue;
        if (other.t_early <= t) return 0;
      end
      return 1;
    endfunction

    function void cancel(icm_exp_record deadline, longint t, string reason);
      deadline.cancelled = 1;
      deadline.t_cancelled = t;
      deadline.cancel_reason = reason;
    endfunction

    function int competitors(icm_exp_record deadline);
      int n;
      n = 0;
      for (longint b = (deadline.t_early - EXPIRY_BOUND) >> 5; b <= (deadline.t_late + 64) >> 5; b++) begin
        if (late_bins.exists(b)) n += late_bins[b];
      end
      return n - 1;
    endfunction

    function void expiry(logic [15:0] data, longint t);
      int s;
      int index;
      int stamp_low;
      icm_exp_record deadline;
      stamp_low = int'(data[15:12]);
      s = int'(data[11:10]);
      index = int'(data[9:0]);
      expiries_seen++;
      deadline = null;
      for (int i = 0; i < record_at[s][index].size(); i++) begin
        icm_exp_record candidate;
        candidate = records[record_at[s][index][i]];
        if (candidate.delivered || candidate.cancelled) continue;
        if (deadline == null) deadline = candidate;
      end
      if (deadline == null) begin
        if (arming_in_flight(s, t)) begin
          limbo.push_back('{shard: s, index: index, stamp_low: stamp_low, t: t});
          return;
        end
        report_unexpected(s, index, t);
        return;
      end
      deliver(deadline, stamp_low, t);
    endfunction

    function void report_unexpected(int s, int index, longint t);
      string why;
      why = "no deadline is armed there";
      for (int i = 0; i < record_at[s][index].size(); i++) begin
        icm_exp_record candidate;
        candidate = records[record_at[s][index][i]];
        if (candidate.cancelled)
          why = $sformatf("the deadline of key %06h was dropped at %0d: %s", candidate.key, candidate.t_cancelled, candidate.cancel_reason);
        else if (candidate.delivered)
          why = $sformatf("the deadline of key %06h was already delivered at %0d", candidate.key, candidate.t_delivered);
      end
      fail($sformatf("unexpected expiry of shard %0d index %0d: %s", s, index, why));
    endfunction

    function void deliver(icm_exp_record deadline, int stamp_low, longint t);
      deadline.delivered = 1;
      deadline.t_delivered = t;
      expiry_count[deadline.shard]++;
      if (keys.exists(deadline.key) && keys[deadline.key].record_id == deadline.id) begin
        keys[deadline.key].record_id = 0;
        keys[deadline.key].last_expiry = t;
      end
      if (!record_exact(deadline)) return;
      if (tick.max_ticks(deadline.t_accept, t) < deadline.timeout)
        fail($sformatf("expiry of key %06h (shard %0d index %0d) at %0d before its deadline: timeout %0d set at %0d",
                       deadline.key, deadline.shard, deadline.index, t, deadline.timeout, deadline.t_accept));
      check_stamp(deadline, stamp_low);
      if (exp_ready_held(deadline.t_early, t) && competitors(deadline) < EXPIRY_COMPETITORS && reset_free(deadline.t_accept, t)) begin
        expiries_checked_on_time++;
        if (t > deadline.t_late + EXPIRY_BOUND)
          fail($sformatf("expiry of key %06h (shard %0d index %0d) at %0d, more than %0d cycles after its deadline was reached (by %0d)",
                         deadline.key, deadline.shard, deadline.index, t, EXPIRY_BOUND, deadline.t_late));
      end
    endfunction

    // The stamp is tick + timeout for some tick the shard saw between acceptance and
    // response. Offsets of the tick (mod 16) that explain every stamp so far are kept
    // per shard, and an expiry that leaves none is a wrong stamp.
    function void check_stamp(icm_exp_record deadline, int stamp_low);
      longint low;
      longint high;
      bit [15:0] allowed;
      low = tick.min_ticks(tick.start, deadline.t_accept);
      high = tick.max_ticks(tick.start, deadline.t_response);
      if (high - low >= 15) return;
      allowed = '0;
      for (longint v = low; v <= high; v++) allowed[(stamp_low - deadline.timeout - v) & 15] = 1;
      if ((tick.offset_mask[deadline.shard] & allowed) == 0)
        fail($sformatf("expiry of key %06h (shard %0d index %0d) carries stamp bits %0h, which no tick between %0d and %0d gives with timeout %0d",
                       deadline.key, deadline.shard, deadline.index, stamp_low, deadline.t_accept, deadline.t_response, deadline.timeout));
      else tick.offset_mask[deadline.shard] &= allowed;
    endfunction

    function bit arming_in_flight(int s, longint t);
      for (int p = 0; p < PORTS; p += 2) begin
        for (int i = 0; i < inflight[p * SHARDS + s].size(); i++) begin
          icm_op op;
          op = inflight[p * SHARDS + s][i];
          if (op.t_accept < t && op.timeout != 0 && op.ext == 0) return 1;
        end
      end
      return 0;
    endfunction

    function void match_limbo(icm_exp_record deadline);
      for (int i = 0; i < limbo.size(); i++) begin
        if (limbo[i].shard == deadline.shard && limbo[i].index == deadline.index && limbo[i].t >= deadline.t_accept) begin
          limbo_t l;
          l = limbo[i];
          limbo.delete(i);
          deliver(deadline, l.stamp_low, l.t);
          return;
        end
      end
    endfunction

    function void check_limbo(int s);
      for (int i = 0; i < limbo.size(); i++) begin
        if (limbo[i].shard == s && !arming_in_flight(s, limbo[i].t)) begin
          limbo_t l;
          l = limbo[i];
          limbo.delete(i);
          report_unexpected(l.shard, l.index, l.t);
          return;
        end
      end
    endfunction

    // deadlines passed long enough ago with nothing in the way must have been delivered
    function void scan_late(longint t, bit final_check);
      icm_exp_record keep[$];
      for (int i = 0; i < active.size(); i++) begin
        icm_exp_record deadline;
        deadline = active[i];
        if (deadline.delivered || deadline.cancelled) continue;
        keep.push_back(deadline);
        if (is_busy(deadline.key) && !deadline.orphan) continue;
        if (!record_exact(deadline)) begin
          if (final_check && deadline.must && exp_ready_held(t - final_window, t))
            fail($sformatf("queued expiry of key %06h (shard %0d index %0d) never delivered", deadline.key, deadline.shard, deadline.index));
          continue;
        end
        if (t <= deadline.t_late + EXPIRY_BOUND) continue;

        // a completed context whose expiry had not been queued gets none, and a queued
        // one leaves within the bound plus the time its competitors take
        if (deadline.orphan && !deadline.must) begin
          if (exp_ready_held(deadline.t_early, t) && t > deadline.t_late + EXPIRY_BOUND + 8 * competitors(deadline) + 256)
            cancel(deadline, t, "completed before its expiry was queued");
          continue;
        end
        if (exp_ready_held(deadline.t_early, t) && competitors(deadline) < EXPIRY_COMPETITORS && reset_free(deadline.t_accept, t))
          fail($sformatf("expiry of key %06h (shard %0d index %0d) missing %0d cycles after its deadline was reached (by %0d)",
                         deadline.key, deadline.shard, deadline.index, t - deadline.t_late, deadline.t_late));
        else if (final_check && exp_ready_held(t - final_window, t) && t > deadline.t_late + final_window)
          fail($sformatf("expiry of key %06h (shard %0d index %0d) never delivered, deadline reached by %0d",
                         deadline.key, deadline.shard, deadline.index, deadline.t_late));
      end
      active = keep;
    endfunction

    // batches: find a serial order, keeping each port's order, that explains every answer

    function void resolve_batch(int batch);
      icm_op per_port[PORT_QUEUES][$];
      icm_op best[$];
      key_state_t start;
      int key;
      int total;
      int combos;
      key = batch_ops[batch][0].key;
      start = get_key(key);
      total = batch_ops[batch].size();
      for (int i = 0; i < total; i++) per_port[batch_ops[batch][i].port].push_back(batch_ops[batch][i]);

      // every sequence of port choices whose counts match is one interleaving
      combos = 1;
      for (int i = 0; i < total; i++) combos *= PORTS;
      for (int code = 0; code < combos && best.size() == 0; code++) begin
        int taken[PORTS];
        int rest;
        bit fits;
        key_state_t entry;
        icm_op order[$];
        taken = '{0, 0, 0};
        rest = code;
        fits = 1;
        entry = start;
        for (int i = 0; i < total && fits; i++) begin
          int p;
          p = rest % PORTS;
          rest = rest / PORTS;
          if (taken[p] >= per_port[p].size()) fits = 0;
          else begin
            icm_op op;
            op = per_port[p][taken[p]];
            taken[p]++;
            if (!step(op, entry, 1)) fits = 0;
            else order.push_back(op);
          end
        end
        if (fits) best = order;
      end

      if (best.size() == 0) begin
        string seen;
        seen = "";
        for (int i = 0; i < total; i++)
          seen = {seen, $sformatf(" %s(acc %0d)=%s/%0d/%02h/%0d", port_name(batch_ops[batch][i].port),
                                  batch_ops[batch][i].t_accept,
                                  status_name(int'(batch_ops[batch][i].rsp[28:26])),
                                  int'(batch_ops[batch][i].rsp[41:32]), int'(batch_ops[batch][i].rsp[55:48]),
                                  int'(batch_ops[batch][i].rsp[63:56]))};
        fail($sformatf("requests on key %06h from several ports: no serial order explains the answers:%s", key, seen));
      end else begin
        key_state_t entry;
        entry = start;
        for (int i = 0; i < best.size(); i++) void'(step(best[i], entry, 0));
        keys[key] = entry;
      end
      batch_ops.delete(batch);
      batch_size.delete(batch);
    endfunction

    // register expectations

    function int live_registered(int s);
      return live_count[s] + leaked_count[s];
    endfunction

    function int held_count(int s);
      int n;
      n = 0;
      for (int i = 0; i < 1024; i++) begin
        if (owner[s][i] == -1 && !leaked[s][i] && held_for_expiry(s, i, now)) n++;
      end
      return n;
    endfunction

    // expiries that may have been handed to the top but not yet delivered, soon
    function int undelivered(int s);
      int n;
      n = 0;
      for (int i = 0; i < active.size(); i++) begin
        icm_exp_record deadline;
        deadline = active[i];
        if (deadline.shard != s || deadline.delivered || deadline.cancelled) continue;
        if (!record_exact(deadline) || deadline.t_early <= now + 200) n++;
      end
      return n;
    endfunction

    function void final_check(longint t);
      if (errors != 0) return;
      scan_late(t, 1);
      if (outstanding() != 0) fail($sformatf("%0d requests never answered", outstanding()));
      if (limbo.size() != 0) report_unexpected(limbo[0].shard, limbo[0].index, limbo[0].t);
      if (batch_ops.size() != 0) fail("a batch of requests was never resolved");
    endfunction

  endclass

endpackage

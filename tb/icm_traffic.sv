package icm_traffic;

  import icm_pkg::*;
  import icm_ref_model::*;

  typedef enum int {
    MODE_IDLE,
    MODE_DIRECT,
    MODE_ROTATE,
    MODE_RANDOM
  } mode_e;

  typedef struct {
    logic [63:0] data;
    int batch;
  } directed_t;

  class icm_traffic;

    icm_model model;

    mode_e mode[PORTS];
    directed_t directed[PORT_QUEUES][$];
    int next_shard[PORTS];

    // mix
    int occupancy = 768;
    int occupancy_slack = 24;
    int timeout_percent = 75;
    int timeout_min = 1000;
    int timeout_max = 12000;
    int rearm_percent = 30;
    int duplicate_percent = 0;
    int missing_percent = 0;
    int bad_percent = 0;
    int bubble_percent = 0;
    int only_shard = -1;

    // live keys that no request is using, per shard, for lookups
    int pool[SHARDS][$];
    int pool_pos[int];
    int reserved[int];
    int inserts_pending[SHARDS];

    // hash algebra over GF(2): H0 and H1 of a key together are 18 linear bits
    int basis_hash[18];
    int basis_key[18];
    bit basis_used[18];
    int kernel[$];

    function new(icm_model m);
      model = m;
      foreach (mode[p]) mode[p] = MODE_IDLE;
      build_basis();
    endfunction

    function int hash_pair(int key);
      logic [9:0] h0;
      logic [7:0] h1;
      h0 = hash0(key[23:0]);
      h1 = hash1(key[23:0]);
      return int'({h0, h1});
    endfunction

    function void build_basis();
      foreach (basis_used[b]) basis_used[b] = 0;
      kernel.delete();
      for (int i = 0; i < 24; i++) begin
        int h;
        int k;
        h = hash_pair(1 << i);
        k = 1 << i;
        for (int b = 17; b >= 0; b--) begin
          if (h[b] && basis_used[b]) begin
            h ^= basis_hash[b];
            k ^= basis_key[b];
          end
        end
        if (h == 0) kernel.push_back(k);
        else begin
          int top;
          top = 0;
          for (int b = 0; b < 18; b++) if (h[b]) top = b;
          basis_used[top] = 1;
          basis_hash[top] = h;
          basis_key[top] = k;
        end
      end
    endfunction

    function int rank();
      int n;
      n = 0;
      foreach (basis_used[b]) n += basis_used[b];
      return n;
    endfunction

    // a key with the given shard and buckets, or -1 when the hashes cannot reach them
    function int solve_key(int shard, int bucket0, int bucket1, int variant);
      int target;
      int key;
      target = (shard << 16) | (bucket0 << 8) | bucket1;
      key = 0;
      for (int b = 17; b >= 0; b--) begin
        if (target[b]) begin
          if (!basis_used[b]) return -1;
          target ^= basis_hash[b];
          key ^= basis_key[b];
        end
      end
      for (int i = 0; i < kernel.size(); i++) if (variant[i]) key ^= kernel[i];
      return key;
    endfunction

    function void reset();
      for (int s = 0; s < SHARDS; s++) begin
        pool[s].delete();
        inserts_pending[s] = 0;
      end
      pool_pos.delete();
      reserved.delete();
      for (int p = 0; p < PORTS; p++) directed[p].delete();
    endfunction

    // pool upkeep

    function void pool_add(int key);
      int s;
      if (pool_pos.exists(key)) return;
      s = key_shard(key);
      pool_pos[key] = pool[s].size();
      pool[s].push_back(key);
    endfunction

    function void pool_remove(int key);
      int s;
      int pos;
      int last;
      if (!pool_pos.exists(key)) return;
      s = key_shard(key);
      pos = pool_pos[key];
      last = pool[s][pool[s].size() - 1];
      pool[s][pos] = last;
      pool_pos[last] = pos;
      void'(pool[s].pop_back());
      pool_pos.delete(key);
    endfunction

    function bit key_free(int key);
      return !model.is_busy(key) && !(reserved.exists(key) && reserved[key] > 0);
    endfunction

    function void reserve(int key);
      if (reserved.exists(key)) reserved[key]++;
      else reserved[key] = 1;
      pool_remove(key);
    endfunction

    // called when a presented request has been accepted
    function void accepted(logic [63:0] data, int port);
      int key;
      key = int'(data[23:0]);
      if (reserved.exists(key)) begin
        reserved[key]--;
        if (reserved[key] == 0) reserved.delete(key);
      end
      if (port == 0 && data[25:24] == 0) inserts_pending[key_shard(key)]++;
    endfunction

    function void answered(int port, logic [63:0] rsp);
      int key;
      key = int'(rsp[23:0]);
      if (port == 0 && rsp[25:24] == 0) inserts_pending[key_shard(key)]--;
      refresh(key);
    endfunction

    function void refresh(int key);
      if (model.is_live(key) && key_free(key)) pool_add(key);
      else if (!model.is_live(key)) pool_remove(key);
    endfunction

    // key choice

    function int random_key(int shard);
      for (int tries = 0; tries < 1000; tries++) begin
        int key;
        key = int'($urandom() & 32'h00ff_ffff);
        if (shard >= 0 && key_shard(key) != shard) continue;
        if (!key_free(key)) continue;
        return key;
      end
      return -1;
    endfunction

    function int fresh_key(int shard);
      for (int tries = 0; tries < 1000; tries++) begin
        int key;
        key = random_key(shard);
        if (key >= 0 && !model.keys.exists(key)) return key;
        if (key >= 0 && !model.is_live(key)) return key;
      end
      return -1;
    endfunction

    function int live_key(int shard);
      if (pool[shard].size() == 0) return -1;
      return pool[shard][$urandom_range(pool[shard].size() - 1)];
    endfunction

    function int pick_timeout(int percent, int low, int high);
      if ($urandom_range(99) >= percent) return 0;
      return int'($urandom_range(high, low));
    endfunction

    function logic [63:0] noise();
      return {$urandom(), $urandom()};
    endfunction

    function int choose_shard(int port);
      int s;
      if (only_shard >= 0) return only_shard;
      if (mode[port] == MODE_RANDOM) return int'($urandom_range(SHARDS - 1));
      s = next_shard[port];
      next_shard[port] = (s + 1) % SHARDS;
      return s;
    endfunction

    // next request of a port, or 0 when the port stays idle this cycle
    function bit next(int port, output logic [63:0] data, output int batch);
      int s;
      int key;
      int ext;
      int roll;
      batch = 0;
      data = noise();
      case (mode[port])
        MODE_IDLE: return 0;
        MODE_DIRECT: begin
          directed_t item;
          if (directed[port].size() == 0) return 0;
          item = directed[port].pop_front();
          data = item.data;
          batch = item.batch;
          return 1;
        end
        default: ;
      endcase
      if (bubble_percent != 0 && $urandom_range(99) < bubble_percent) return 0;
      s = choose_shard(port);
      ext = 0;
      roll = int'($urandom_range(99));
      if (roll < bad_percent) begin
        key = random_key(s);
        ext = int'($urandom_range(3, 1));
        if (key < 0) return 0;
        reserve(key);
        data = pack_request(key, ext, $urandom_range(32767), $urandom_range(255), noise());
        return 1;
      end
      roll = int'($urandom_range(99));
      case (port)
        0: begin
          int live;
          live = model.live_count[s] + inserts_pending[s];
          if ((live >= occupancy + occupancy_slack || roll < duplicate_percent) && pool[s].size() != 0)
            key = live_key(s);
          else key = fresh_key(s);
          if (key < 0) return 0;
          reserve(key);
          data = pack_request(key, 0, pick_timeout(timeout_percent, timeout_min, timeout_max),
                              $urandom_range(255), noise());
        end
        1: begin
          if (model.live_count[s] <= occupancy - occupancy_slack || roll < missing_percent || pool[s].size() == 0)
            key = fresh_key(s);
          else key = live_key(s);
          if (key < 0) return 0;
          reserve(key);
          data = pack_request(key, 0, $urandom_range(32767), $urandom_range(255), noise());
        end
        default: begin
          if (roll < missing_percent || pool[s].size() == 0) key = fresh_key(s);
          else key = live_key(s);
          if (key < 0) return 0;
          reserve(key);
          data = pack_request(key, 0, pick_timeout(rearm_percent, timeout_min, timeout_max),
                              $urandom_range(255), noise());
        end
      endcase
      return 1;
    endfunction

    // directed requests

    function void push(int port, int key, int ext, int timeout, int state, int batch);
      directed_t item;
      item.data = pack_request(key, ext, timeout, state, noise());
      item.batch = batch;
      directed[port].push_back(item);
      reserve(key);
      mode[port] = MODE_DIRECT;
    endfunction

    function int queued();
      int n;
      n = 0;
      for (int p = 0; p < PORTS; p++) n += directed[p].size();
      return n;
    endfunction

  endclass

endpackage

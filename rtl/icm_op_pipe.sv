module icm_op_pipe
  import icm_pkg::*;
#(
  parameter int STASH_DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  output logic                   clearing,
  output logic                   write_phase,

  // ingress head
  input  logic                   head_valid,
  input  logic [1:0]             head_src,
  input  logic [KEY_BITS-1:0]    head_key,
  input  logic [1:0]             head_key_ext,
  input  logic                   head_bad,
  input  logic [14:0]            head_timeout,
  input  logic [7:0]             head_state,
  input  logic [BUCKET_BITS-1:0] head_bucket0,
  input  logic [BUCKET_BITS-1:0] head_bucket1,
  output logic                   head_pop,

  // egress
  input  logic                   room,
  output logic                   issue,
  output logic                   result_valid,
  output logic [1:0]             result_dst,
  output logic [KEY_BITS-1:0]    result_key,
  output logic [1:0]             result_key_ext,
  output logic [2:0]             result_status,
  output logic [INDEX_BITS-1:0]  result_index,
  output logic [7:0]             result_state,
  output logic [7:0]             result_events,

  // allocator
  input  logic                   offer_valid,
  input  logic [INDEX_BITS-1:0]  offer_index,
  output logic                   offer_take,

  // context state and timer
  input  logic [15:0]            tick,
  output logic                   cmd_valid,
  output logic [1:0]             cmd_kind,
  output logic [INDEX_BITS-1:0]  cmd_index,
  output logic                   cmd_arm,
  output logic [15:0]            cmd_stamp,
  input  logic                   cmd_expired,

  // context store
  output logic                   context_read_valid,
  output logic [INDEX_BITS-1:0]  context_read_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]            context_read,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   context_update_valid,
  output logic [63:0]            context_update,

  // registers
  output logic [10:0]            stat_live,
  output logic [5:0]             stat_stash,
  output logic                   stat_table_full,
  output logic                   stat_check_error,
  input  logic                   inject_armed,
  input  logic [1:0]             inject_slot,
  input  logic [5:0]             inject_bit,
  output logic                   inject_done
);

  localparam logic [1:0] KIND_ALLOC = 2'd0;
  localparam logic [1:0] KIND_EVENT = 2'd1;
  localparam logic [1:0] KIND_COMPLETE = 2'd2;

  // phase and table clear
  logic [8:0] clear_count;

  assign clearing = ~clear_count[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
      write_phase <= 1'b0;
    end else begin
      if (clearing) begin
        clear_count <= clear_count + 1'b1;
      end
      write_phase <= ~write_phase;
    end
  end

  // units of the table pipeline
  logic                   compare_read;
  logic                   compare_lookup;
  logic                   compare_complete;
  logic [KEY_BITS+1:0]    compare_key;
  logic [KEY_BITS+1:0]    search_key;
  logic                   table_read;
  logic [BUCKET_BITS-1:0] read_bucket [2];
  logic [SLOTS-1:0]       way_hit [2];
  logic [SLOTS-1:0]       way_empty [2];
  logic [SLOTS-1:0]       way_bad [2];
  logic [INDEX_BITS-1:0]  way_index [2][SLOTS];
  logic                   way_write [2];
  logic [SLOTS-1:0]       slot_write [2];
  logic [SLOT_BITS-1:0]   slot_value [2][SLOTS];
  logic [SLOT_BITS-1:0]   pending_slot [2][SLOTS];

  for (genvar w = 0; w < 2; w++) begin : g_way
    icm_table_way u_way (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write_phase   (write_phase),
      .clearing      (clearing),
      .clear_bucket  (clear_count[7:0]),
      .read_enable   (table_read),
      .read_bucket   (read_bucket[w]),
      .compare_valid (compare_read),
      .compare_key   (compare_key),
      .slot_hit      (way_hit[w]),
      .slot_empty    (way_empty[w]),
      .slot_bad      (way_bad[w]),
      .slot_index    (way_index[w]),
      .write_valid   (way_write[w]),
      .slot_write    (slot_write[w]),
      .slot_value    (slot_value[w]),
      .pending_slot  (pending_slot[w])
    );
  end

  logic [STASH_DEPTH-1:0] stash_valid;
  logic [STASH_DEPTH-1:0] stash_hit;
  logic [INDEX_BITS-1:0]  stash_hit_index;
  logic [STASH_DEPTH-1:0] stash_match0;
  logic [STASH_DEPTH-1:0] stash_match1;
  logic [STASH_DEPTH-1:0] stash_select0;
  logic [STASH_DEPTH-1:0] stash_select1;
  logic [SLOT_BITS-1:0]   stash_slot0;
  logic [BUCKET_BITS-1:0] stash_slot0_bucket0;
  logic [BUCKET_BITS-1:0] stash_slot0_bucket1;
  logic [SLOT_BITS-1:0]   stash_slot1;
  logic [STASH_DEPTH-1:0] stash_clear;
  logic [STASH_DEPTH-1:0] stash_load;
  logic [SLOT_BITS-1:0]   stash_load_slot;
  logic [BUCKET_BITS-1:0] stash_load_bucket0;
  logic [BUCKET_BITS-1:0] stash_load_bucket1;
  logic [BUCKET_BITS-1:0] compare_bucket0;
  logic [BUCKET_BITS-1:0] compare_bucket1;

  icm_stash #(
    .DEPTH (STASH_DEPTH)
  ) u_stash (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .valid          (stash_valid),
    .count          (stat_stash),
    .search_key     (search_key),
    .search_bucket0 (compare_bucket0),
    .search_bucket1 (compare_bucket1),
    .hit            (stash_hit),
    .hit_index      (stash_hit_index),
    .match0         (stash_match0),
    .match1         (stash_match1),
    .select0        (stash_select0),
    .slot0          (stash_slot0),
    .slot0_bucket0  (stash_slot0_bucket0),
    .slot0_bucket1  (stash_slot0_bucket1),
    .select1        (stash_select1),
    .slot1          (stash_slot1),
    .clear          (stash_clear),
    .load           (stash_load),
    .load_slot      (stash_load_slot),
    .load_bucket0   (stash_load_bucket0),
    .load_bucket1   (stash_load_bucket1)
  );

  logic                   hit;
  logic [SLOTS-1:0]       hit_slot [2];
  logic [STASH_DEPTH-1:0] hit_stash;
  logic [INDEX_BITS-1:0]  hit_index;
  logic                   bucket_room [2];
  logic                   room_after_one [2];
  logic                   prefer_way0;
  logic [SLOTS-1:0]       first_free [2];
  logic [SLOTS-1:0]       second_free [2];
  logic [SLOTS-1:0]       merge_free [2];

  icm_hit_resolve #(
    .DEPTH (STASH_DEPTH)
  ) u_hit_resolve (
    .clk              (clk),
    .rst_n            (rst_n),
    .compare_valid    (compare_read),
    .compare_lookup   (compare_lookup),
    .compare_complete (compare_complete),
    .slot_hit         (way_hit),
    .slot_empty       (way_empty),
    .slot_bad         (way_bad),
    .slot_index       (way_index),
    .stash_hit        (stash_hit),
    .stash_hit_index  (stash_hit_index),
    .hit              (hit),
    .hit_slot         (hit_slot),
    .hit_stash        (hit_stash),
    .hit_index        (hit_index),
    .room             (bucket_room),
    .room_after_one   (room_after_one),
    .prefer_way0      (prefer_way0),
    .first_free       (first_free),
    .second_free      (second_free),
    .merge_free       (merge_free),
    .check_error      (stat_check_error)
  );

  logic [STASH_DEPTH-1:0] free_entry;
  logic                   stash_full;
  logic                   decide_read;
  logic                   insert_way [2];
  logic                   clear_way [2];
  logic                   merge [2];
  logic [SLOTS-1:0]       merge_slot [2];
  logic [STASH_DEPTH-1:0] merge_clear;
  logic                   swap;
  logic                   swap_way;
  logic [SLOTS-1:0]       swap_slot;
  logic [STASH_DEPTH-1:0] swap_entry;
  logic                   displace_ready;
  logic [BUCKET_BITS-1:0] displace_bucket0;
  logic [BUCKET_BITS-1:0] displace_bucket1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLOT_BITS-1:0]   displace_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   displace_issue;

  icm_relocator #(
    .DEPTH (STASH_DEPTH)
  ) u_relocator (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_phase      (write_phase),
    .clearing         (clearing),
    .stash_valid      (stash_valid),
    .compare_complete (compare_complete),
    .stash_hit        (stash_hit),
    .match0           (stash_match0),
    .match1           (stash_match1),
    .free_entry       (free_entry),
    .stash_full       (stash_full),
    .decide_valid     (decide_read),
    .insert_way       (insert_way),
    .clear_way        (clear_way),
    .room             (bucket_room),
    .room_after_one   (room_after_one),
    .second_free      (second_free),
    .merge_free       (merge_free),
    .merge            (merge),
    .merge_slot       (merge_slot),
    .merge_clear      (merge_clear),
    .swap             (swap),
    .swap_way         (swap_way),
    .swap_slot        (swap_slot),
    .swap_entry       (swap_entry),
    .select0          (stash_select0),
    .select1          (stash_select1),
    .port0_slot       (stash_slot0),
    .port0_bucket0    (stash_slot0_bucket0),
    .port0_bucket1    (stash_slot0_bucket1),
    .displace_ready   (displace_ready),
    .displace_bucket0 (displace_bucket0),
    .displace_bucket1 (displace_bucket1),
    .displace_slot    (displace_slot),
    .displace_issue   (displace_issue),
    .stash_change     (stash_clear | stash_load)
  );

  // issue in the read phase: a request first, else a displacement
  logic read_slot;
  logic request_issue;

  assign read_slot = ~write_phase & ~clearing;
  assign request_issue = read_slot & head_valid & room;
  assign displace_issue = read_slot & ~request_issue & displace_ready;
  assign table_read = (request_issue & ~head_bad) | displace_issue;
  assign read_bucket[0] = request_issue ? head_bucket0 : displace_bucket0;
  assign read_bucket[1] = request_issue ? head_bucket1 : displace_bucket1;
  assign head_pop = request_issue;
  assign issue = request_issue;

  // compare stage
  logic                   compare_valid;
  logic                   compare_bad;
  logic [1:0]             compare_src;
  logic [14:0]            compare_timeout;
  logic [7:0]             compare_state;
  logic [INDEX_BITS-1:0]  compare_index;
  logic [2:0]             compare_check;
  logic                   compare_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_read <= 1'b0;
    end else begin
      compare_valid <= request_issue;
      compare_read <= table_read;
    end
  end

  icm_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (read_slot),
    .test_enable (scan_en),
    .gclk        (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    compare_bad <= head_bad;
    compare_src <= head_src;
    compare_timeout <= head_timeout;
    compare_state <= head_state;
    compare_bucket0 <= read_bucket[0];
    compare_bucket1 <= read_bucket[1];
    if (request_issue) begin
      compare_key <= {head_key_ext, head_key};
    end else begin
      compare_key <= {displace_slot[SLOT_RESERVED_LSB +: 2], displace_slot[SLOT_KEY_LSB +: KEY_BITS]};
    end
    // the stash search has its own copy of the key, to keep the load on each register small
    if (request_issue) begin
      search_key <= {head_key_ext, head_key};
    end else begin
      search_key <= {displace_slot[SLOT_RESERVED_LSB +: 2], displace_slot[SLOT_KEY_LSB +: KEY_BITS]};
    end
    compare_index <= displace_slot[SLOT_INDEX_LSB +: INDEX_BITS];
    compare_check <= displace_slot[SLOT_CHECK_LSB +: 3];
  end

  assign compare_lookup = compare_valid & ~compare_bad;
  assign compare_complete = compare_lookup & (compare_src == SRC_COMPLETE);

  // decide stage
  logic                   decide_valid;
  logic                   decide_displace;
  logic                   decide_bad;
  logic [1:0]             decide_src;
  logic [KEY_BITS+1:0]    decide_key;
  logic [BUCKET_BITS-1:0] decide_bucket0;
  logic [BUCKET_BITS-1:0] decide_bucket1;
  logic [14:0]            decide_timeout;
  logic [7:0]             decide_state;
  logic [INDEX_BITS-1:0]  decide_index;
  logic [2:0]             decide_check;
  logic                   decide_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      decide_read <= 1'b0;
      decide_displace <= 1'b0;
    end else begin
      decide_valid <= compare_valid;
      decide_read <= compare_read;
      decide_displace <= compare_read & ~compare_valid;
    end
  end

  icm_clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (write_phase),
    .test_enable (scan_en),
    .gclk        (decide_clock)
  );

  always_ff @(posedge decide_clock) begin
    decide_bad <= compare_bad;
    decide_src <= compare_src;
    decide_key <= compare_key;
    decide_bucket0 <= compare_bucket0;
    decide_bucket1 <= compare_bucket1;
    decide_timeout <= compare_timeout;
    decide_state <= compare_state;
    decide_index <= compare_index;
    decide_check <= compare_check;
  end

  // own change of the operation
  logic request;
  logic is_insert;
  logic is_complete;
  logic is_event;
  logic armed;
  logic can_insert;
  logic insert_table;
  logic insert_stash;
  logic insert_ok;
  logic table_full;
  logic [SLOTS-1:0] clear_slot [2];

  assign request = decide_valid & ~decide_bad;
  assign is_insert = request & (decide_src == SRC_INSERT);
  assign is_complete = request & (decide_src == SRC_COMPLETE);
  assign is_event = request & (decide_src == SRC_EVENT);
  assign armed = (decide_timeout != '0);
  assign can_insert = is_insert & ~hit & offer_valid;
  assign insert_table = can_insert & (bucket_room[0] | bucket_room[1]);
  assign insert_stash = can_insert & ~bucket_room[0] & ~bucket_room[1] & ~stash_full;
  assign insert_ok = insert_table | insert_stash;
  assign table_full = is_insert & ~hit & ~insert_ok;
  assign insert_way[0] = insert_table & prefer_way0;
  assign insert_way[1] = insert_table & ~prefer_way0;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      clear_slot[w] = hit_slot[w] & {SLOTS{is_complete}};
      clear_way[w] = |clear_slot[w];
    end
  end

  // slot written by an insert or a displacement
  logic [SLOT_BITS-1:0] new_slot;

  assign new_slot = decide_displace ? {1'b1, decide_key[KEY_BITS-1:0], decide_index, decide_check, decide_key[KEY_BITS +: 2]}
                                    : slot_pack(1'b1, decide_key[KEY_BITS-1:0], offer_index, decide_key[KEY_BITS +: 2]);

  // bucket words after the change and the merges
  logic [SLOT_BITS-1:0] merge_value [2];
  logic [SLOTS-1:0]     slot_change [2];
  logic [SLOT_BITS-1:0] slot_next [2][SLOTS];

  assign merge_value[0] = stash_slot0;
  assign merge_value[1] = stash_slot1;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int s = 0; s < SLOTS; s++) begin
        logic take_new;
        logic take_merge;
        take_new = (insert_way[w] & first_free[w][s]) | (swap & (swap_way == 1'(w)) & swap_slot[s]);
        take_merge = merge[w] & merge_slot[w][s];
        slot_change[w][s] = take_new | take_merge | clear_slot[w][s];
        if (take_new) begin
          slot_next[w][s] = new_slot;
        end else if (take_merge) begin
          slot_next[w][s] = merge_value[w];
        end else if (clear_slot[w][s]) begin
          slot_next[w][s] = '0;
        end else begin
          slot_next[w][s] = pending_slot[w][s];
        end
      end
    end
  end

  // error injection into the next word written
  logic                 written [2];
  logic                 inject_way [2];
  logic                 inject_now;
  logic [SLOT_BITS-1:0] inject_mask;

  assign written[0] = |slot_change[0];
  assign written[1] = |slot_change[1];
  assign inject_way[0] = inject_armed & written[0];
  assign inject_way[1] = inject_armed & ~written[0] & written[1];
  assign inject_now = inject_way[0] | inject_way[1];
  assign inject_mask = SLOT_BITS'(64'(1) << inject_bit);

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_write[w] = written[w];
      for (int s = 0; s < SLOTS; s++) begin
        logic inject_here;
        inject_here = inject_way[w] & (inject_slot == 2'(s));
        slot_write[w][s] = slot_change[w][s] | inject_here;
        slot_value[w][s] = slot_next[w][s] ^ (inject_here ? inject_mask : '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_done <= 1'b0;
    end else begin
      inject_done <= inject_now;
    end
  end

  // stash changes at the same edge as the pending words
  logic [SLOT_BITS-1:0]   victim;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]             victim_hash0;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BUCKET_BITS-1:0] victim_hash1;

  assign victim = pending_slot[swap_way][0] & {SLOT_BITS{swap_slot[0]}}
                | pending_slot[swap_way][1] & {SLOT_BITS{swap_slot[1]}}
                | pending_slot[swap_way][2] & {SLOT_BITS{swap_slot[2]}};
  assign victim_hash0 = hash0(victim[SLOT_KEY_LSB +: KEY_BITS]);
  assign victim_hash1 = hash1(victim[SLOT_KEY_LSB +: KEY_BITS]);

  assign stash_clear = merge_clear | (hit_stash & {STASH_DEPTH{is_complete}});
  assign stash_load = (free_entry & {STASH_DEPTH{insert_stash}}) | (swap_entry & {STASH_DEPTH{swap}});
  assign stash_load_slot = swap ? victim : new_slot;
  assign stash_load_bucket0 = swap ? victim_hash0[BUCKET_BITS-1:0] : decide_bucket0;
  assign stash_load_bucket1 = swap ? victim_hash1 : decide_bucket1;

  // free context and timer command
  logic event_hit;
  logic complete_hit;

  assign event_hit = is_event & hit;
  assign complete_hit = is_complete & hit;
  assign offer_take = insert_ok;
  assign cmd_valid = insert_ok | (event_hit & armed) | complete_hit;
  assign cmd_kind = insert_ok ? KIND_ALLOC : (event_hit ? KIND_EVENT : KIND_COMPLETE);
  assign cmd_index = insert_ok ? offer_index : hit_index;
  assign cmd_arm = armed;
  assign cmd_stamp = tick + {1'b0, decide_timeout};

  // context read
  assign context_read_valid = (is_insert & ~hit & offer_valid) | (request & hit);
  assign context_read_index = (is_insert & ~hit) ? offer_index : hit_index;

  // response stage
  logic                  respond_valid;
  logic [1:0]            respond_dst;
  logic [KEY_BITS+1:0]   respond_key;
  logic [2:0]            respond_status;
  logic [INDEX_BITS-1:0] respond_index;
  logic [7:0]            respond_state;
  logic                  respond_found;
  logic                  respond_fresh;
  logic                  respond_event;
  logic                  respond_rearm;
  logic                  respond_clock;
  logic [2:0]            status;
  logic [INDEX_BITS-1:0] index;

  always_comb begin
    status = ST_OK;
    index = '0;
    if (decide_bad) begin
      status = ST_BAD_REQUEST;
    end else if (is_insert) begin
      if (hit) begin
        status = ST_DUPLICATE;
        index = hit_index;
      end else if (insert_ok) begin
        index = offer_index;
      end else begin
        status = ST_TABLE_FULL;
      end
    end else if (hit) begin
      index = hit_index;
    end else begin
      status = ST_NOT_FOUND;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      respond_valid <= 1'b0;
    end else begin
      respond_valid <= decide_valid & ~write_phase;
    end
  end

  icm_clock_gate u_respond_gate (
    .clk         (clk),
    .enable      (~write_phase),
    .test_enable (scan_en),
    .gclk        (respond_clock)
  );

  always_ff @(posedge respond_clock) begin
    respond_dst <= decide_src;
    respond_key <= decide_key;
    respond_status <= status;
    respond_index <= index;
    respond_state <= decide_state;
    respond_found <= request & hit;
    respond_fresh <= insert_ok;
    respond_event <= event_hit;
    respond_rearm <= event_hit & armed;
  end

  // context update and response
  logic [7:0] stored_state;
  logic [7:0] stored_events;
  logic [7:0] next_events;

  assign stored_state = context_read[7:0];
  assign stored_events = context_read[15:8];
  assign next_events = stored_events + 8'd1;

  assign context_update_valid = respond_valid & (respond_fresh | respond_event);
  assign context_update = {48'b0, respond_fresh ? 8'd0 : next_events, respond_state};

  assign result_valid = respond_valid;
  assign result_dst = respond_dst;
  assign result_key = respond_key[KEY_BITS-1:0];
  assign result_key_ext = respond_key[KEY_BITS +: 2];
  assign result_status = (respond_rearm & cmd_expired) ? ST_EXPIRED : respond_status;
  assign result_index = respond_index;

  always_comb begin
    if (respond_fresh) begin
      result_state = respond_state;
      result_events = '0;
    end else if (respond_event) begin
      result_state = respond_state;
      result_events = next_events;
    end else if (respond_found) begin
      result_state = stored_state;
      result_events = stored_events;
    end else begin
      result_state = '0;
      result_events = '0;
    end
  end

  // statistics, a cycle behind the decide
  logic added;
  logic removed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      added <= 1'b0;
      removed <= 1'b0;
      stat_live <= '0;
      stat_table_full <= 1'b0;
    end else begin
      added <= insert_ok;
      removed <= complete_hit;
      stat_live <= stat_live + 11'(added) - 11'(removed);
      stat_table_full <= table_full;
    end
  end

endmodule

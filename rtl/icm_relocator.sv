module icm_relocator
  import icm_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   write_phase,
  input  logic                   clearing,

  input  logic [DEPTH-1:0]       stash_valid,

  // compare cycle
  input  logic                   compare_complete,
  input  logic [DEPTH-1:0]       stash_hit,
  input  logic [DEPTH-1:0]       match0,
  input  logic [DEPTH-1:0]       match1,
  output logic [DEPTH-1:0]       free_entry,
  output logic                   stash_full,

  // decide cycle: the operation's own change comes in, merges and the swap go out
  input  logic                   decide_valid,
  input  logic                   insert_way [2],
  input  logic                   clear_way [2],
  input  logic                   room [2],
  input  logic                   room_after_one [2],
  input  logic [SLOTS-1:0]       second_free [2],
  input  logic [SLOTS-1:0]       merge_free [2],
  output logic                   merge [2],
  output logic [SLOTS-1:0]       merge_slot [2],
  output logic [DEPTH-1:0]       merge_clear,
  output logic                   swap,
  output logic                   swap_way,
  output logic [SLOTS-1:0]       swap_slot,
  output logic [DEPTH-1:0]       swap_entry,

  // stash read ports: merges in the read phase, the displacement pick in the write phase
  output logic [DEPTH-1:0]       select0,
  output logic [DEPTH-1:0]       select1,
  input  logic [SLOT_BITS-1:0]   port0_slot,
  input  logic [BUCKET_BITS-1:0] port0_bucket0,
  input  logic [BUCKET_BITS-1:0] port0_bucket1,

  // displacement
  output logic                   displace_ready,
  output logic [BUCKET_BITS-1:0] displace_bucket0,
  output logic [BUCKET_BITS-1:0] displace_bucket1,
  output logic [SLOT_BITS-1:0]   displace_slot,
  input  logic                   displace_issue,
  input  logic [DEPTH-1:0]       stash_change
);

  localparam int ENTRY_BITS = $clog2(DEPTH);

  function automatic logic [DEPTH-1:0] lowest(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] pick;
    logic             seen;
    pick = '0;
    seen = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      pick[e] = bits[e] & ~seen;
      seen = seen | bits[e];
    end
    return pick;
  endfunction

  function automatic logic [DEPTH-1:0] second_lowest(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] pick;
    logic             seen_one;
    logic             seen_two;
    pick = '0;
    seen_one = 1'b0;
    seen_two = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      pick[e] = bits[e] & seen_one & ~seen_two;
      seen_two = seen_two | (seen_one & bits[e]);
      seen_one = seen_one | bits[e];
    end
    return pick;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode(input logic [DEPTH-1:0] one_hot);
    logic [ENTRY_BITS-1:0] n;
    n = '0;
    for (int e = 0; e < DEPTH; e++) begin
      n = n | ({ENTRY_BITS{one_hot[e]}} & ENTRY_BITS'(e));
    end
    return n;
  endfunction

  // merge candidates, taken on the stash after the operation's own completion
  logic [DEPTH-1:0] available;
  logic [DEPTH-1:0] way1_pool;
  logic [DEPTH-1:0] candidate0;
  logic [DEPTH-1:0] first1;
  logic [DEPTH-1:0] second1;

  assign available = stash_valid & ~(stash_hit & {DEPTH{compare_complete}});
  assign way1_pool = available & match1;

  always_ff @(posedge clk) begin
    candidate0 <= lowest(available & match0);
    first1 <= lowest(way1_pool);
    second1 <= second_lowest(way1_pool);
    free_entry <= lowest(~stash_valid);
    stash_full <= &stash_valid;
  end

  // way 0 merges first, and way 1 skips the entry that way 0 took
  logic             way1_second;
  logic [DEPTH-1:0] candidate1;

  assign merge[0] = decide_valid & (|candidate0) & (insert_way[0] ? room_after_one[0] : (room[0] | clear_way[0]));
  assign way1_second = merge[0] & (|(first1 & candidate0));
  assign candidate1 = way1_second ? second1 : first1;
  assign merge[1] = decide_valid & (|candidate1) & (insert_way[1] ? room_after_one[1] : (room[1] | clear_way[1]));

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      merge_slot[w] = insert_way[w] ? second_free[w] : merge_free[w];
    end
  end

  assign merge_clear = ({DEPTH{merge[0]}} & candidate0) | ({DEPTH{merge[1]}} & candidate1);

  // displacement pick, rotating over the stash: chosen in the read phase, read out in the write phase
  logic [ENTRY_BITS-1:0] pointer;
  logic [DEPTH-1:0]      upper;
  logic [DEPTH-1:0]      pick;
  logic [DEPTH-1:0]      picked;
  logic [DEPTH-1:0]      displace_entry;

  assign upper = stash_valid & ({DEPTH{1'b1}} << pointer);
  assign pick = (upper != '0) ? lowest(upper) : lowest(stash_valid);

  assign select0 = write_phase ? picked : candidate0;
  assign select1 = candidate1;

  always_ff @(posedge clk) begin
    if (!write_phase) begin
      picked <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (write_phase) begin
      pointer <= encode(picked) + 1'b1;
    end
  end

  // the pick was taken before the decide that ends the read phase, so check it is still there
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      displace_ready <= 1'b0;
    end else if (write_phase) begin
      displace_ready <= ~clearing & (|(picked & stash_valid));
    end else begin
      displace_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_phase) begin
      displace_entry <= picked;
      displace_bucket0 <= port0_bucket0;
      displace_bucket1 <= port0_bucket1;
      displace_slot <= port0_slot;
    end
  end

  // the entry is followed through compare and decide; a change by the operation ahead cancels the swap
  logic                  compare_displace;
  logic [ENTRY_BITS-1:0] compare_entry;
  logic                  compare_abort;
  logic                  decide_displace;
  logic [ENTRY_BITS-1:0] decide_entry;
  logic                  decide_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_displace <= 1'b0;
      decide_displace <= 1'b0;
    end else begin
      compare_displace <= displace_issue;
      decide_displace <= compare_displace;
    end
  end

  always_ff @(posedge clk) begin
    if (displace_issue) begin
      compare_entry <= encode(displace_entry);
      compare_abort <= |(displace_entry & stash_change);
    end
    decide_entry <= compare_entry;
    decide_abort <= compare_abort;
  end

  // victim: alternate ways, and step the slot after both ways had a turn
  logic [1:0] victim_slot;

  assign swap = decide_displace & ~decide_abort & ~room[0] & ~room[1];
  assign swap_slot = SLOTS'(1) << victim_slot;
  assign swap_entry = DEPTH'(1) << decide_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_way <= 1'b0;
      victim_slot <= '0;
    end else if (swap) begin
      swap_way <= ~swap_way;
      if (swap_way) begin
        victim_slot <= (victim_slot == 2'(SLOTS - 1)) ? '0 : victim_slot + 1'b1;
      end
    end
  end

endmodule

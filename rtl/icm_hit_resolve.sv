module icm_hit_resolve
  import icm_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // compare cycle
  input  logic                  compare_valid,
  input  logic                  compare_lookup,
  input  logic                  compare_complete,
  input  logic [SLOTS-1:0]      slot_hit [2],
  input  logic [SLOTS-1:0]      slot_empty [2],
  input  logic [SLOTS-1:0]      slot_bad [2],
  input  logic [INDEX_BITS-1:0] slot_index [2][SLOTS],
  input  logic [DEPTH-1:0]      stash_hit,
  input  logic [INDEX_BITS-1:0] stash_hit_index,

  // decide cycle
  output logic                  hit,
  output logic [SLOTS-1:0]      hit_slot [2],
  output logic [DEPTH-1:0]      hit_stash,
  output logic [INDEX_BITS-1:0] hit_index,
  output logic                  room [2],
  output logic                  room_after_one [2],
  output logic                  prefer_way0,
  output logic [SLOTS-1:0]      first_free [2],
  output logic [SLOTS-1:0]      second_free [2],
  output logic [SLOTS-1:0]      merge_free [2],

  output logic                  check_error
);

  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] pick;
    logic             seen;
    pick = '0;
    seen = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      pick[s] = bits[s] & ~seen;
      seen = seen | bits[s];
    end
    return pick;
  endfunction

  function automatic logic [1:0] free_count(input logic [SLOTS-1:0] bits);
    logic [1:0] n;
    n = '0;
    for (int s = 0; s < SLOTS; s++) begin
      n = n + 2'(bits[s]);
    end
    return n;
  endfunction

  // Hit across six slots and the stash. A key is kept in one place only, so at most one source
  // hits and the index is a plain OR of the selected fields.
  logic [SLOTS-1:0]      lookup_slot [2];
  logic [DEPTH-1:0]      lookup_stash;
  logic                  lookup_hit;
  logic [INDEX_BITS-1:0] lookup_index;

  always_comb begin
    lookup_index = '0;
    for (int w = 0; w < 2; w++) begin
      lookup_slot[w] = slot_hit[w] & {SLOTS{compare_lookup}};
      for (int s = 0; s < SLOTS; s++) begin
        lookup_index = lookup_index | ({INDEX_BITS{lookup_slot[w][s]}} & slot_index[w][s]);
      end
    end
    lookup_stash = stash_hit & {DEPTH{compare_lookup}};
    lookup_hit = (|lookup_slot[0]) | (|lookup_slot[1]) | (|lookup_stash);
    lookup_index = lookup_index | ({INDEX_BITS{|lookup_stash}} & stash_hit_index);
  end

  always_ff @(posedge clk) begin
    hit <= lookup_hit;
    hit_slot <= lookup_slot;
    hit_stash <= lookup_stash;
    hit_index <= lookup_index;
  end

  // bucket room as the decide step needs it
  logic [1:0] free [2];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      free[w] = free_count(slot_empty[w]);
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      room[w] <= (free[w] != 2'd0);
      room_after_one[w] <= (free[w] >= 2'd2);
      first_free[w] <= lowest(slot_empty[w]);
      second_free[w] <= lowest(slot_empty[w] & ~lowest(slot_empty[w]));
      merge_free[w] <= lowest(slot_empty[w] | (lookup_slot[w] & {SLOTS{compare_complete}}));
    end
    prefer_way0 <= (free[0] >= free[1]);
  end

  // one count per bucket read with a bad slot: way 0 now, way 1 a cycle later
  logic bad0;
  logic bad1;
  logic both_bad;

  assign bad0 = compare_valid & (|slot_bad[0]);
  assign bad1 = compare_valid & (|slot_bad[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_error <= 1'b0;
      both_bad <= 1'b0;
    end else begin
      both_bad <= bad0 & bad1;
      check_error <= bad0 | bad1 | both_bad;
    end
  end

endmodule

module icm_stash
  import icm_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  output logic [DEPTH-1:0]       valid,
  output logic [5:0]             count,

  // parallel search in the compare cycle
  input  logic [KEY_BITS+1:0]    search_key,
  input  logic [BUCKET_BITS-1:0] search_bucket0,
  input  logic [BUCKET_BITS-1:0] search_bucket1,
  output logic [DEPTH-1:0]       hit,
  output logic [INDEX_BITS-1:0]  hit_index,
  output logic [DEPTH-1:0]       match0,
  output logic [DEPTH-1:0]       match1,

  // two read ports, one-hot selects
  input  logic [DEPTH-1:0]       select0,
  output logic [SLOT_BITS-1:0]   slot0,
  output logic [BUCKET_BITS-1:0] slot0_bucket0,
  output logic [BUCKET_BITS-1:0] slot0_bucket1,
  input  logic [DEPTH-1:0]       select1,
  output logic [SLOT_BITS-1:0]   slot1,

  // update at the end of the decide cycle
  input  logic [DEPTH-1:0]       clear,
  input  logic [DEPTH-1:0]       load,
  input  logic [SLOT_BITS-1:0]   load_slot,
  input  logic [BUCKET_BITS-1:0] load_bucket0,
  input  logic [BUCKET_BITS-1:0] load_bucket1
);

  logic [SLOT_BITS-1:0]   entry_slot [DEPTH];
  logic [BUCKET_BITS-1:0] entry_bucket0 [DEPTH];
  logic [BUCKET_BITS-1:0] entry_bucket1 [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~clear) | load;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                   entry_clock;
    logic [SLOT_BITS-1:0]   slot;
    logic [BUCKET_BITS-1:0] bucket0;
    logic [BUCKET_BITS-1:0] bucket1;

    icm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load[e]),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      slot <= load_slot;
      bucket0 <= load_bucket0;
      bucket1 <= load_bucket1;
    end

    assign entry_slot[e] = slot;
    assign entry_bucket0[e] = bucket0;
    assign entry_bucket1[e] = bucket1;

    assign hit[e] = valid[e]
                  & (slot[SLOT_KEY_LSB +: KEY_BITS] == search_key[KEY_BITS-1:0])
                  & (slot[SLOT_RESERVED_LSB +: 2] == search_key[KEY_BITS +: 2]);
    assign match0[e] = valid[e] & (bucket0 == search_bucket0);
    assign match1[e] = valid[e] & (bucket1 == search_bucket1);
  end

  // one-hot read muxes
  always_comb begin
    hit_index = '0;
    slot0 = '0;
    slot0_bucket0 = '0;
    slot0_bucket1 = '0;
    slot1 = '0;
    for (int e = 0; e < DEPTH; e++) begin
      hit_index = hit_index | ({INDEX_BITS{hit[e]}} & entry_slot[e][SLOT_INDEX_LSB +: INDEX_BITS]);
      slot0 = slot0 | ({SLOT_BITS{select0[e]}} & entry_slot[e]);
      slot0_bucket0 = slot0_bucket0 | ({BUCKET_BITS{select0[e]}} & entry_bucket0[e]);
      slot0_bucket1 = slot0_bucket1 | ({BUCKET_BITS{select0[e]}} & entry_bucket1[e]);
      slot1 = slot1 | ({SLOT_BITS{select1[e]}} & entry_slot[e]);
    end
  end

  // occupancy
  logic [5:0] occupied;

  always_comb begin
    occupied = '0;
    for (int e = 0; e < DEPTH; e++) begin
      occupied = occupied + 6'(valid[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= occupied;
    end
  end

endmodule

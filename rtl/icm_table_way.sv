module icm_table_way
  import icm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   write_phase,
  input  logic                   clearing,
  input  logic [BUCKET_BITS-1:0] clear_bucket,

  // read phase
  input  logic                   read_enable,
  input  logic [BUCKET_BITS-1:0] read_bucket,

  // compare cycle
  input  logic                   compare_valid,
  input  logic [KEY_BITS+1:0]    compare_key,
  output logic [SLOTS-1:0]       slot_hit,
  output logic [SLOTS-1:0]       slot_empty,
  output logic [SLOTS-1:0]       slot_bad,
  output logic [INDEX_BITS-1:0]  slot_index [SLOTS],

  // decide cycle: the pending register holds the compared word until its slots are rewritten
  input  logic                   write_valid,
  input  logic [SLOTS-1:0]       slot_write,
  input  logic [SLOT_BITS-1:0]   slot_value [SLOTS],
  output logic [SLOT_BITS-1:0]   pending_slot [SLOTS]
);

  localparam int WORD_BITS = SLOTS * SLOT_BITS;

  logic                   pending_valid;
  logic [BUCKET_BITS-1:0] pending_bucket;
  logic [BUCKET_BITS-1:0] compare_bucket;
  logic                   forward_match;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]           array_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WORD_BITS-1:0]   pending_word;

  for (genvar s = 0; s < SLOTS; s++) begin : g_pending_view
    assign pending_word[s * SLOT_BITS +: SLOT_BITS] = pending_slot[s];
  end

  // array port: clear, then reads in the read phase and the pending write in the write phase
  logic                   array_enable;
  logic                   array_write;
  logic [BUCKET_BITS-1:0] array_address;
  logic [127:0]           array_wdata;

  always_comb begin
    if (clearing) begin
      array_enable = 1'b1;
      array_write = 1'b1;
      array_address = clear_bucket;
      array_wdata = '0;
    end else if (write_phase) begin
      array_enable = pending_valid;
      array_write = 1'b1;
      array_address = pending_bucket;
      array_wdata = {{(128 - WORD_BITS){1'b0}}, pending_word};
    end else begin
      array_enable = read_enable;
      array_write = 1'b0;
      array_address = read_bucket;
      array_wdata = {{(128 - WORD_BITS){1'b0}}, pending_word};
    end
  end

  icm_sram_256x128 u_array (
    .clk   (clk),
    .ce    (array_enable),
    .we    (array_write),
    .addr  (array_address),
    .wdata (array_wdata),
    .rdata (array_rdata)
  );

  // forwarding: the word of the previous operation is still pending when this read returns
  always_ff @(posedge clk) begin
    compare_bucket <= read_bucket;
    forward_match <= (pending_bucket == read_bucket);
  end

  logic [WORD_BITS-1:0] compare_word;

  assign compare_word = (forward_match & pending_valid) ? pending_word : array_rdata[WORD_BITS-1:0];

  // slot compares
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [SLOT_BITS-1:0] slot;
    logic                 check_ok;
    logic                 key_equal;

    assign slot = compare_word[s * SLOT_BITS +: SLOT_BITS];
    assign check_ok = slot_check_ok(slot);
    assign key_equal = (slot[SLOT_KEY_LSB +: KEY_BITS] == compare_key[KEY_BITS-1:0])
                     & (slot[SLOT_RESERVED_LSB +: 2] == compare_key[KEY_BITS +: 2]);
    assign slot_hit[s] = compare_valid & slot[SLOT_VALID] & check_ok & key_equal;
    assign slot_empty[s] = ~(slot[SLOT_VALID] & check_ok);
    assign slot_bad[s] = compare_valid & ~check_ok;
    assign slot_index[s] = slot[SLOT_INDEX_LSB +: INDEX_BITS];
  end

  // pending register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= write_valid | (pending_valid & ~write_phase);
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      pending_bucket <= compare_bucket;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_pending
    logic slot_clock;
    logic slot_load;

    assign slot_load = compare_valid | slot_write[s];

    icm_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gclk        (slot_clock)
    );

    logic [SLOT_BITS-1:0] held;

    always_ff @(posedge slot_clock) begin
      held <= compare_valid ? compare_word[s * SLOT_BITS +: SLOT_BITS] : slot_value[s];
    end

    assign pending_slot[s] = held;
  end

endmodule

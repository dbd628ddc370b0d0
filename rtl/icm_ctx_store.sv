module icm_ctx_store
  import icm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  write_phase,

  input  logic                  read_valid,
  input  logic [INDEX_BITS-1:0] read_index,

  output logic [63:0]           read_context,
  input  logic                  update_valid,
  input  logic [63:0]           update_context
);

  // index = {bank, word, half}: two contexts share a word
  localparam int ADDRESS_BITS = INDEX_BITS - 1;

  logic                    pending_valid;
  logic [ADDRESS_BITS-1:0] pending_address;
  logic [127:0]            pending_word;

  logic                    lookup_valid;
  logic [ADDRESS_BITS-1:0] lookup_address;
  logic [1:0]              lookup_forward;
  logic [1:0]              lookup_bank;
  logic [1:0]              lookup_half;
  logic                    answer_forward;
  logic                    answer_bank;
  logic                    answer_half;

  // sram ports
  logic         write_now;
  logic [1:0]   bank_enable;
  logic [7:0]   bank_address;
  logic [127:0] bank_rdata [2];

  assign write_now = write_phase & pending_valid;
  assign bank_address = write_now ? pending_address[7:0] : read_index[8:1];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (write_now) begin
        bank_enable[b] = (pending_address[8] == 1'(b));
      end else begin
        bank_enable[b] = read_valid & (read_index[9] == 1'(b));
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    icm_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (bank_enable[b]),
      .we    (write_now),
      .addr  (bank_address),
      .wdata (pending_word),
      .rdata (bank_rdata[b])
    );
  end

  // the pending write lands one cycle after this read, so it is forwarded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= read_valid & ~write_now;
    end
  end

  // Each select is held in several copies: one for the answer to the pipeline and one per
  // half of the merged word, so that no register drives all 128 bits of a mux.
  logic forward_next;

  assign forward_next = pending_valid & (pending_address == read_index[9:1]);

  always_ff @(posedge clk) begin
    lookup_address <= read_index[9:1];
    lookup_forward <= {2{forward_next}};
    lookup_bank <= {2{read_index[9]}};
    lookup_half <= {2{read_index[0]}};
    answer_forward <= forward_next;
    answer_bank <= read_index[9];
    answer_half <= read_index[0];
  end

  logic [127:0] lookup_word;
  logic [127:0] answer_word;

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign lookup_word[64 * h +: 64] = lookup_forward[h] ? pending_word[64 * h +: 64] : bank_rdata[lookup_bank[h]][64 * h +: 64];
  end

  assign answer_word = answer_forward ? pending_word : bank_rdata[answer_bank];
  assign read_context = answer_half ? answer_word[127:64] : answer_word[63:0];

  // pending write, whole word
  logic pending_clock;
  logic pending_load;

  assign pending_load = update_valid & lookup_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= pending_load | (pending_valid & ~write_phase);
    end
  end

  icm_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_load),
    .test_enable (scan_en),
    .gclk        (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_address <= lookup_address;
    pending_word[127:64] <= lookup_half[1] ? update_context : lookup_word[127:64];
    pending_word[63:0] <= lookup_half[0] ? lookup_word[63:0] : update_context;
  end

endmodule

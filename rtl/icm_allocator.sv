module icm_allocator
  import icm_pkg::*;
#(
  parameter int HOLD = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [CONTEXTS-1:0]   allocatable,
  output logic                  offer_valid,
  output logic [INDEX_BITS-1:0] offer_index,
  input  logic                  take
);

  localparam int WORDS = 32;
  localparam int WORD_BITS = 32;

  // word summary
  logic [WORDS-1:0] summary;

  always_ff @(posedge clk) begin
    for (int w = 0; w < WORDS; w++) begin
      summary[w] <= |allocatable[w * WORD_BITS +: WORD_BITS];
    end
  end

  // word choice, round robin from the word after the last one chosen
  function automatic logic [4:0] first_word(input logic [WORDS-1:0] words);
    logic [4:0] n;
    n = '0;
    for (int w = WORDS - 1; w >= 0; w--) begin
      if (words[w]) begin
        n = 5'(w);
      end
    end
    return n;
  endfunction

  // words beyond the first set one: the round-robin mask for the next choice
  function automatic logic [WORDS-1:0] beyond_first(input logic [WORDS-1:0] words);
    logic [WORDS-1:0] beyond;
    for (int w = 0; w < WORDS; w++) begin
      beyond[w] = |(words & ((WORDS'(1) << w) - 1'b1));
    end
    return beyond;
  endfunction

  // Words that held a reserved index a cycle ago go last: near full their only free bits are
  // often the reserved ones, and a visit that finds nothing would leave the offer empty.
  logic [WORDS-1:0] reserved_words;
  logic [WORDS-1:0] reserved_now;
  logic [WORDS-1:0] preferred;
  logic [WORDS-1:0] above;
  logic [WORDS-1:0] preferred_upper;
  logic [WORDS-1:0] upper;
  logic             choice_found;
  logic [4:0]       choice;
  logic [WORDS-1:0] choice_beyond;
  logic             word_valid;
  logic [4:0]       word_number;

  // both pools are searched at once, and the preferred one wins when it has a word
  assign preferred = summary & ~reserved_words;
  assign preferred_upper = preferred & above;
  assign upper = summary & above;
  assign choice_found = (summary != '0);

  always_comb begin
    if (preferred != '0) begin
      if (preferred_upper != '0) begin
        choice = first_word(preferred_upper);
        choice_beyond = beyond_first(preferred_upper);
      end else begin
        choice = first_word(preferred);
        choice_beyond = beyond_first(preferred);
      end
    end else begin
      if (upper != '0) begin
        choice = first_word(upper);
        choice_beyond = beyond_first(upper);
      end else begin
        choice = first_word(summary);
        choice_beyond = beyond_first(summary);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '1;
      word_valid <= 1'b0;
    end else begin
      word_valid <= choice_found;
      if (choice_found) begin
        above <= choice_beyond;
      end
    end
  end

  always_ff @(posedge clk) begin
    word_number <= choice;
  end

  // chosen word, read again from the live vector
  logic                 bits_valid;
  logic [4:0]           bits_word;
  logic [WORD_BITS-1:0] bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bits_valid <= 1'b0;
    end else begin
      bits_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    bits_word <= word_number;
    bits <= allocatable[word_number * WORD_BITS +: WORD_BITS];
  end

  // reserved indices: the candidate, the offer and recent takes not yet cleared in the vector
  localparam int RESERVED = HOLD + 2;

  logic                  candidate_valid;
  logic [INDEX_BITS-1:0] candidate_index;
  logic                  recent_valid [HOLD];
  logic [INDEX_BITS-1:0] recent_index [HOLD];
  logic                  reserved_valid [RESERVED];
  logic [INDEX_BITS-1:0] reserved_index [RESERVED];

  always_comb begin
    reserved_now = '0;
    for (int r = 0; r < RESERVED; r++) begin
      if (reserved_valid[r]) begin
        reserved_now[reserved_index[r][9:5]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    reserved_words <= reserved_now;
  end

  always_comb begin
    reserved_valid[0] = candidate_valid;
    reserved_index[0] = candidate_index;
    reserved_valid[1] = offer_valid;
    reserved_index[1] = offer_index;
    for (int r = 0; r < HOLD; r++) begin
      reserved_valid[r + 2] = recent_valid[r];
      reserved_index[r + 2] = recent_index[r];
    end
  end

  // lowest free bit of the chosen word
  logic [WORD_BITS-1:0] reserved_mask;
  logic [WORD_BITS-1:0] free_bits;
  logic                 found;
  logic [4:0]           found_bit;

  always_comb begin
    reserved_mask = '0;
    for (int r = 0; r < RESERVED; r++) begin
      if (reserved_valid[r] && reserved_index[r][9:5] == bits_word) begin
        reserved_mask[reserved_index[r][4:0]] = 1'b1;
      end
    end
    free_bits = bits & ~reserved_mask;
    found = bits_valid & (free_bits != '0);
    found_bit = '0;
    for (int b = WORD_BITS - 1; b >= 0; b--) begin
      if (free_bits[b]) begin
        found_bit = 5'(b);
      end
    end
  end

  // candidate and offer registers
  logic offer_load;
  logic candidate_load;

  assign offer_load = candidate_valid & (~offer_valid | take);
  assign candidate_load = found & (~candidate_valid | offer_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      offer_valid <= 1'b0;
      for (int r = 0; r < HOLD; r++) begin
        recent_valid[r] <= 1'b0;
      end
    end else begin
      candidate_valid <= candidate_load | (candidate_valid & ~offer_load);
      offer_valid <= offer_load | (offer_valid & ~take);
      recent_valid[0] <= take;
      for (int r = 1; r < HOLD; r++) begin
        recent_valid[r] <= recent_valid[r - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_load) begin
      candidate_index <= {bits_word, found_bit};
    end
    if (offer_load) begin
      offer_index <= candidate_index;
    end
    recent_index[0] <= offer_index;
    for (int r = 1; r < HOLD; r++) begin
      recent_index[r] <= recent_index[r - 1];
    end
  end

endmodule

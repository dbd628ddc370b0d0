module icm_sweeper (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  tick,

  // stamp and state reads, data one cycle after read_word
  output logic [5:0]   read_word,
  input  logic [255:0] read_stamps,
  input  logic [15:0]  read_free,
  input  logic [15:0]  read_armed,

  // command applied to the state this cycle
  input  logic         update_valid,
  input  logic [9:0]   update_index,

  // command looked up this cycle that can disarm its index
  input  logic         touch_valid,
  input  logic [5:0]   touch_word,

  input  logic         release_taken,

  input  logic         queue_full,
  output logic         push_valid,
  output logic [9:0]   push_index,
  output logic [3:0]   push_stamp,

  output logic         write_valid,
  output logic [5:0]   write_word,
  output logic [15:0]  write_enable,
  output logic [15:0]  write_mark
);

  // read stage
  logic [15:0] read_hit;

  always_comb begin
    read_hit = '0;
    if (update_valid && update_index[9:4] == read_word) begin
      read_hit[update_index[3:0]] = 1'b1;
    end
  end

  // deadline compare and requalification
  logic        data_valid;
  logic [5:0]  data_word;
  logic [15:0] data_dirty;
  logic [15:0] data_hit;
  logic [15:0] expired;
  logic [15:0] found;
  logic [63:0] found_stamps;

  always_comb begin
    data_hit = '0;
    if (update_valid && update_index[9:4] == data_word) begin
      data_hit[update_index[3:0]] = 1'b1;
    end
    for (int l = 0; l < 16; l++) begin
      expired[l] = 16'(tick - read_stamps[16 * l +: 16]) < 16'h8000;
      found_stamps[4 * l +: 4] = read_stamps[16 * l +: 4];
    end
    found = {16{data_valid}} & read_armed & (expired | read_free) & ~data_dirty & ~data_hit;
  end

  // flag stage
  logic        flag_valid;
  logic [5:0]  flag_word;
  logic [15:0] flag_lanes;
  logic [63:0] flag_stamps;
  logic [15:0] flag_hit;
  logic [15:0] live;
  logic [15:0] first;
  logic        several;
  logic        any;
  logic        updated;
  logic        touched;
  logic        port_free;
  logic        marking;
  logic        hold;

  always_comb begin
    flag_hit = '0;
    if (update_valid && update_index[9:4] == flag_word) begin
      flag_hit[update_index[3:0]] = 1'b1;
    end
    live = flag_lanes & ~flag_hit;
    first = flag_lanes & (~flag_lanes + 16'd1);
    several = (flag_lanes & ~first) != '0;
    any = flag_valid & (flag_lanes != '0);
  end

  // a push waits while a command of this cycle writes the flag word or looks it up,
  // because the lookup cannot see a push of the same cycle
  assign updated = update_valid & (update_index[9:4] == flag_word);
  assign touched = touch_valid & (touch_word == flag_word);

  // only a command in the same 32-bit word can share the state bus with a sweep write
  assign port_free = ~release_taken & (~update_valid | (update_index[9:5] == flag_word[5:1]));

  // one push per cycle, and every candidate left is marked when the queue is full
  assign push_valid = any & port_free & ~queue_full & ~touched & ~updated;
  assign marking = any & port_free & queue_full;
  assign hold = any & (~port_free | (~queue_full & (touched | updated | several)));

  assign write_valid = push_valid | marking;
  assign write_word = flag_word;
  assign write_enable = marking ? live : (push_valid ? first : '0);
  assign write_mark = marking ? live : '0;

  always_comb begin
    push_index = {flag_word, 4'd0};
    push_stamp = '0;
    for (int l = 0; l < 16; l++) begin
      if (first[l]) begin
        push_index[3:0] = 4'(l);
      end
      push_stamp = push_stamp | (flag_stamps[4 * l +: 4] & {4{first[l]}});
    end
  end

  // a held flag word drops the data behind it, and that word is read again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_word <= '0;
      data_valid <= 1'b0;
      flag_valid <= 1'b0;
    end else begin
      if (hold && data_valid) begin
        read_word <= data_word;
        data_valid <= 1'b0;
      end else begin
        read_word <= read_word + 6'd1;
        data_valid <= 1'b1;
      end
      if (!hold) begin
        flag_valid <= data_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    data_word <= read_word;
    data_dirty <= read_hit;
    if (hold) begin
      flag_lanes <= live & ~(push_valid ? first : '0);
    end else begin
      flag_word <= data_word;
      flag_lanes <= found;
      flag_stamps <= found_stamps;
    end
  end

endmodule

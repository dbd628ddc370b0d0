module icm_timer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [15:0]   tick,

  input  logic          cmd_valid,
  input  logic [1:0]    cmd_kind,
  input  logic [9:0]    cmd_index,
  input  logic          cmd_arm,
  input  logic [15:0]   cmd_stamp,
  output logic          cmd_expired,

  output logic [1023:0] allocatable,

  output logic          exp_valid,
  input  logic          exp_ready,
  output logic [13:0]   exp_data,
  input  logic          exp_ack,

  output logic          stat_expiry
);

  localparam logic [1:0] KIND_ALLOC = 2'd0;
  localparam logic [1:0] KIND_EVENT = 2'd1;
  localparam logic [1:0] KIND_COMPLETE = 2'd2;

  // command lookup
  logic is_alloc;
  logic is_event;
  logic is_complete;
  logic touch_valid;
  logic held;

  assign is_alloc = cmd_valid & (cmd_kind == KIND_ALLOC);
  assign is_event = cmd_valid & (cmd_kind == KIND_EVENT);
  assign is_complete = cmd_valid & (cmd_kind == KIND_COMPLETE);
  assign touch_valid = is_complete | (is_event & cmd_arm);

  // the state and stamp change one cycle later, once the lookup is known
  logic        update_valid;
  logic [9:0]  update_index;
  logic        update_free;
  logic        update_armed;
  logic        stamp_valid;
  logic [15:0] update_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_expired <= 1'b0;
      update_valid <= 1'b0;
      stamp_valid <= 1'b0;
    end else begin
      cmd_expired <= cmd_valid & held;
      update_valid <= is_alloc | (touch_valid & ~held);
      stamp_valid <= cmd_arm & (is_alloc | (is_event & ~held));
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      update_index <= cmd_index;
      update_free <= cmd_kind == KIND_COMPLETE;
      update_armed <= cmd_arm & (cmd_kind != KIND_COMPLETE);
      update_stamp <= cmd_stamp;
    end
  end

  // deadline stamps
  logic [5:0]   read_word;
  logic [255:0] read_stamps;

  icm_deadline_store u_store (
    .clk         (clk),
    .read_word   (read_word),
    .read_stamps (read_stamps),
    .write_valid (stamp_valid),
    .write_index (update_index),
    .write_stamp (update_stamp)
  );

  // expiry queue and in-flight list
  logic       queue_full;
  logic       push_valid;
  logic [9:0] push_index;
  logic [3:0] push_stamp;
  logic       release_valid;
  logic [9:0] release_index;
  logic       release_taken;

  assign release_taken = release_valid & ~update_valid;

  icm_expiry_queue u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push_valid      (push_valid),
    .push_index      (push_index),
    .push_stamp      (push_stamp),
    .full            (queue_full),
    .lookup_valid    (cmd_valid),
    .lookup_complete (cmd_kind == KIND_COMPLETE),
    .lookup_index    (cmd_index),
    .held            (held),
    .release_valid   (release_valid),
    .release_index   (release_index),
    .release_taken   (release_taken),
    .exp_valid       (exp_valid),
    .exp_ready       (exp_ready),
    .exp_data        (exp_data),
    .exp_ack         (exp_ack),
    .stat_expiry     (stat_expiry)
  );

  // sweeper
  logic [15:0] sample_free;
  logic [15:0] sample_armed;
  logic        sweep_write;
  logic [5:0]  sweep_word;
  logic [15:0] sweep_enable;
  logic [15:0] sweep_mark;

  icm_sweeper u_sweeper (
    .clk           (clk),
    .rst_n         (rst_n),
    .tick          (tick),
    .read_word     (read_word),
    .read_stamps   (read_stamps),
    .read_free     (sample_free),
    .read_armed    (sample_armed),
    .update_valid  (update_valid),
    .update_index  (update_index),
    .touch_valid   (touch_valid),
    .touch_word    (cmd_index[9:4]),
    .release_taken (release_taken),
    .queue_full    (queue_full),
    .push_valid    (push_valid),
    .push_index    (push_index),
    .push_stamp    (push_stamp),
    .write_valid   (sweep_write),
    .write_word    (sweep_word),
    .write_enable  (sweep_enable),
    .write_mark    (sweep_mark)
  );

  // state write bus, shared by the command, a release and the sweeper
  logic        single_valid;
  logic [9:0]  single_index;
  logic        single_free;
  logic        single_armed;
  logic [31:0] single_mask;
  logic [31:0] sweep_mask;
  logic [31:0] sweep_value;
  logic        state_write;
  logic [4:0]  state_word;
  logic [31:0] state_mask;
  logic [31:0] state_free;
  logic [31:0] state_armed;

  assign single_valid = update_valid | release_taken;
  assign single_index = update_valid ? update_index : release_index;
  assign single_free = ~update_valid | update_free;
  assign single_armed = update_valid & update_armed;
  assign single_mask = single_valid ? 32'd1 << single_index[4:0] : '0;
  assign sweep_mask = sweep_word[0] ? {sweep_enable, 16'h0} : {16'h0, sweep_enable};
  assign sweep_value = sweep_word[0] ? {sweep_mark, 16'h0} : {16'h0, sweep_mark};

  // the sweeper never writes the lane of the command applied in the same cycle
  assign state_write = single_valid | sweep_write;
  assign state_word = single_valid ? single_index[9:5] : sweep_word[5:1];
  assign state_mask = single_mask | sweep_mask;
  assign state_free = (single_mask & {32{single_free}}) | sweep_value;
  assign state_armed = (single_mask & {32{single_armed}}) | sweep_value;

  icm_ctx_state u_state (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_valid  (state_write),
    .write_word   (state_word),
    .write_mask   (state_mask),
    .write_free   (state_free),
    .write_armed  (state_armed),
    .sample_word  (read_word),
    .sample_free  (sample_free),
    .sample_armed (sample_armed),
    .allocatable  (allocatable)
  );

endmodule

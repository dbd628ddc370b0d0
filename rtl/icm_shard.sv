module icm_shard
  import icm_pkg::*;
#(
  parameter int STASH_DEPTH = 8
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]  scan_out,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [1:0]  req_src,
  input  logic [63:0] req_data,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [1:0]  rsp_dst,
  output logic [63:0] rsp_data,

  output logic        exp_valid,
  input  logic        exp_ready,
  output logic [13:0] exp_data,
  input  logic        exp_ack,

  input  logic [15:0] tick,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out
);

  // chains are stitched in layout
  assign scan_out = '0;

  // resets
  // The register crossing also takes both into reset synchronizers of the other clock.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  logic station_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  icm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  icm_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (station_rst_n)
  );

  // tick pin register
  logic [15:0] tick_q;

  always_ff @(posedge clk) begin
    tick_q <= tick;
  end

  // request ingress
  logic                  clearing;
  logic                  head_valid;
  logic [1:0]            head_src;
  logic [KEY_BITS-1:0]   head_key;
  logic [1:0]            head_key_ext;
  logic                  head_bad;
  logic [14:0]           head_timeout;
  logic [7:0]            head_state;
  logic [BUCKET_BITS-1:0] head_bucket0;
  logic [BUCKET_BITS-1:0] head_bucket1;
  logic                  head_pop;

  icm_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .enable       (~clearing),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_src      (req_src),
    .req_data     (req_data),
    .head_valid   (head_valid),
    .head_src     (head_src),
    .head_key     (head_key),
    .head_key_ext (head_key_ext),
    .head_bad     (head_bad),
    .head_timeout (head_timeout),
    .head_state   (head_state),
    .head_bucket0 (head_bucket0),
    .head_bucket1 (head_bucket1),
    .head_pop     (head_pop)
  );

  // context state and timer
  logic                  cmd_valid;
  logic [1:0]            cmd_kind;
  logic [INDEX_BITS-1:0] cmd_index;
  logic                  cmd_arm;
  logic [15:0]           cmd_stamp;
  logic                  cmd_expired;
  logic [CONTEXTS-1:0]   allocatable;
  logic                  stat_expiry;

  icm_timer u_timer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .tick        (tick_q),
    .cmd_valid   (cmd_valid),
    .cmd_kind    (cmd_kind),
    .cmd_index   (cmd_index),
    .cmd_arm     (cmd_arm),
    .cmd_stamp   (cmd_stamp),
    .cmd_expired (cmd_expired),
    .allocatable (allocatable),
    .exp_valid   (exp_valid),
    .exp_ready   (exp_ready),
    .exp_data    (exp_data),
    .exp_ack     (exp_ack),
    .stat_expiry (stat_expiry)
  );

  // free context offer
  logic                  offer_valid;
  logic [INDEX_BITS-1:0] offer_index;
  logic                  offer_take;

  icm_allocator u_allocator (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .allocatable (allocatable),
    .offer_valid (offer_valid),
    .offer_index (offer_index),
    .take        (offer_take)
  );

  // context store
  logic                  write_phase;
  logic                  context_read_valid;
  logic [INDEX_BITS-1:0] context_read_index;
  logic [63:0]           context_read;
  logic                  context_update_valid;
  logic [63:0]           context_update;

  icm_ctx_store u_ctx_store (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .write_phase    (write_phase),
    .read_valid     (context_read_valid),
    .read_index     (context_read_index),
    .read_context   (context_read),
    .update_valid   (context_update_valid),
    .update_context (context_update)
  );

  // response egress
  logic                  room;
  logic                  issue;
  logic                  result_valid;
  logic [1:0]            result_dst;
  logic [KEY_BITS-1:0]   result_key;
  logic [1:0]            result_key_ext;
  logic [2:0]            result_status;
  logic [INDEX_BITS-1:0] result_index;
  logic [7:0]            result_state;
  logic [7:0]            result_events;

  icm_egress u_egress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .room           (room),
    .issue          (issue),
    .result_valid   (result_valid),
    .result_dst     (result_dst),
    .result_key     (result_key),
    .result_key_ext (result_key_ext),
    .result_status  (result_status),
    .result_index   (result_index),
    .result_state   (result_state),
    .result_events  (result_events),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_dst        (rsp_dst),
    .rsp_data       (rsp_data)
  );

  // table pipeline
  logic [10:0] stat_live;
  logic [5:0]  stat_stash;
  logic        stat_table_full;
  logic        stat_check_error;
  logic        inject_armed;
  logic [1:0]  inject_slot;
  logic [5:0]  inject_bit;
  logic        inject_done;

  icm_op_pipe #(
    .STASH_DEPTH (STASH_DEPTH)
  ) u_op_pipe (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .clearing             (clearing),
    .write_phase          (write_phase),
    .head_valid           (head_valid),
    .head_src             (head_src),
    .head_key             (head_key),
    .head_key_ext         (head_key_ext),
    .head_bad             (head_bad),
    .head_timeout         (head_timeout),
    .head_state           (head_state),
    .head_bucket0         (head_bucket0),
    .head_bucket1         (head_bucket1),
    .head_pop             (head_pop),
    .room                 (room),
    .issue                (issue),
    .result_valid         (result_valid),
    .result_dst           (result_dst),
    .result_key           (result_key),
    .result_key_ext       (result_key_ext),
    .result_status        (result_status),
    .result_index         (result_index),
    .result_state         (result_state),
    .result_events        (result_events),
    .offer_valid          (offer_valid),
    .offer_index          (offer_index),
    .offer_take           (offer_take),
    .tick                 (tick_q),
    .cmd_valid            (cmd_valid),
    .cmd_kind             (cmd_kind),
    .cmd_index            (cmd_index),
    .cmd_arm              (cmd_arm),
    .cmd_stamp            (cmd_stamp),
    .cmd_expired          (cmd_expired),
    .context_read_valid   (context_read_valid),
    .context_read_index   (context_read_index),
    .context_read         (context_read),
    .context_update_valid (context_update_valid),
    .context_update       (context_update),
    .stat_live            (stat_live),
    .stat_stash           (stat_stash),
    .stat_table_full      (stat_table_full),
    .stat_check_error     (stat_check_error),
    .inject_armed         (inject_armed),
    .inject_slot          (inject_slot),
    .inject_bit           (inject_bit),
    .inject_done          (inject_done)
  );

  // registers and ring
  logic        cfg_valid;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic        cfg_ready;
  logic        cfg_done;
  logic [15:0] cfg_rdata;
  logic        cfg_error;
  logic        cfg_not_ready;

  icm_ring_station #(
    .ID (16'h1C01)
  ) u_station (
    .ring_clk      (ring_clk),
    .ring_rst_n    (station_rst_n),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ready     (cfg_ready),
    .cfg_done      (cfg_done),
    .cfg_rdata     (cfg_rdata),
    .cfg_error     (cfg_error),
    .cfg_not_ready (cfg_not_ready)
  );

  icm_shard_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (station_rst_n),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ready        (cfg_ready),
    .cfg_done         (cfg_done),
    .cfg_rdata        (cfg_rdata),
    .cfg_error        (cfg_error),
    .cfg_not_ready    (cfg_not_ready),
    .clearing         (clearing),
    .stat_live        (stat_live),
    .stat_stash       (stat_stash),
    .stat_table_full  (stat_table_full),
    .stat_check_error (stat_check_error),
    .stat_expiry      (stat_expiry),
    .inject_armed     (inject_armed),
    .inject_slot      (inject_slot),
    .inject_bit       (inject_bit),
    .inject_done      (inject_done)
  );

endmodule

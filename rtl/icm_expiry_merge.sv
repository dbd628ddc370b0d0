module icm_expiry_merge (
  input  logic        clk,
  input  logic        rst_n,

  // partition pins
  input  logic [3:0]  shard_exp_valid,
  output logic [3:0]  shard_exp_ready,
  input  logic [13:0] shard_exp_data [4],
  output logic [3:0]  shard_exp_ack,

  // expiry port
  output logic        exp_valid,
  input  logic        exp_ready,
  output logic [15:0] exp_data
);

  // spine registers
  logic [3:0]  head_valid;
  logic [13:0] head_data [4];
  logic [3:0]  grant;

  for (genvar s = 0; s < 4; s++) begin : g_spine
    icm_skid_buffer #(
      .WIDTH (14)
    ) u_spine (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (1'b1),
      .in_valid  (shard_exp_valid[s]),
      .in_ready  (shard_exp_ready[s]),
      .in_data   (shard_exp_data[s]),
      .out_valid (head_valid[s]),
      .out_ready (grant[s]),
      .out_data  (head_data[s])
    );
  end

  // 4:1 merge
  logic        space;
  logic [1:0]  shard;
  logic [13:0] selected;

  icm_round_robin #(
    .N (4)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (head_valid & {4{space}}),
    .advance (1'b1),
    .grant   (grant)
  );

  always_comb begin
    shard = 2'd0;
    selected = head_data[0];
    for (int s = 1; s < 4; s++) begin
      if (grant[s]) begin
        shard = 2'(s);
        selected = head_data[s];
      end
    end
  end

  icm_skid_buffer #(
    .WIDTH (16)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (1'b1),
    .in_valid  (|grant),
    .in_ready  (space),
    .in_data   ({selected[13:10], shard, selected[9:0]}),
    .out_valid (exp_valid),
    .out_ready (exp_ready),
    .out_data  (exp_data)
  );

  // acknowledge, registered at the port and again at the spine middle
  logic [3:0] delivered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivered <= '0;
      shard_exp_ack <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        delivered[s] <= exp_valid & exp_ready & (exp_data[11:10] == 2'(s));
      end
      shard_exp_ack <= delivered;
    end
  end

endmodule

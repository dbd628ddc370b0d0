module icm_response_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  // spine heads addressed to this port, shard field left out
  input  logic [3:0]  shard_valid,
  input  logic [61:0] shard_data [4],
  output logic [3:0]  shard_grant,

  // response port
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [63:0] rsp_data
);

  logic        space;
  logic [1:0]  shard;
  logic [61:0] selected;

  icm_round_robin #(
    .N (4)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (shard_valid & {4{space}}),
    .advance (1'b1),
    .grant   (shard_grant)
  );

  always_comb begin
    shard = 2'd0;
    selected = shard_data[0];
    for (int s = 1; s < 4; s++) begin
      if (shard_grant[s]) begin
        shard = 2'(s);
        selected = shard_data[s];
      end
    end
  end

  // output register at the port
  icm_skid_buffer #(
    .WIDTH (64)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (1'b1),
    .in_valid  (|shard_grant),
    .in_ready  (space),
    .in_data   ({selected[61:42], shard, selected[41:0]}),
    .out_valid (rsp_valid),
    .out_ready (rsp_ready),
    .out_data  (rsp_data)
  );

endmodule

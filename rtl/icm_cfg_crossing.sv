module icm_cfg_crossing (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  // ring side
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ready,
  output logic        cfg_done,
  output logic [15:0] cfg_rdata,
  output logic        cfg_error,
  output logic        cfg_not_ready,

  // core side
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata,
  input  logic        reg_error,
  input  logic        reg_not_ready
);

  // crossing resets
  logic core_reset_ring_n;
  logic ring_reset_core_n;
  logic core_reset_return_n;
  logic ring_half_rst_n;
  logic core_half_rst_n;

  icm_reset_sync u_core_reset_ring (
    .clk       (ring_clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_reset_ring_n)
  );

  icm_reset_sync u_ring_reset_core (
    .clk       (clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_reset_core_n)
  );

  // A core reset has to pass through the ring half before the core half may leave reset,
  // so the core half never sees a request toggle that the ring half has not yet cleared.
  icm_reset_sync u_core_reset_return (
    .clk       (clk),
    .rst_n_in  (core_reset_ring_n),
    .rst_n_out (core_reset_return_n)
  );

  assign ring_half_rst_n = ring_rst_n & core_reset_ring_n;
  assign core_half_rst_n = rst_n & ring_reset_core_n & core_reset_return_n;

  // ring half
  logic        request;
  logic        waiting;
  logic        acknowledge;
  logic        acknowledge_ring;
  logic        launch;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [15:0] hold_wdata;

  icm_sync2 u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_half_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  assign launch = cfg_valid & cfg_ready;
  assign cfg_done = waiting & (acknowledge_ring == request);

  always_ff @(posedge ring_clk) begin
    if (!ring_half_rst_n) begin
      request <= 1'b0;
      waiting <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      if (launch) begin
        request <= ~request;
      end
      waiting <= launch | (waiting & ~cfg_done);
      cfg_ready <= ~launch & (~waiting | cfg_done);
    end
  end

  // held while the request crosses, never reset
  always_ff @(posedge ring_clk) begin
    if (launch) begin
      hold_write <= cfg_write;
      hold_addr <= cfg_addr;
      hold_wdata <= cfg_wdata;
    end
  end

  // core half
  logic request_core;

  icm_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (core_half_rst_n),
    .d     (request),
    .q     (request_core)
  );

  assign reg_valid = request_core ^ acknowledge;
  assign reg_write = hold_write;
  assign reg_addr = hold_addr;
  assign reg_wdata = hold_wdata;

  always_ff @(posedge clk) begin
    if (!core_half_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_core;
    end
  end

  // answer, held until the next request
  always_ff @(posedge clk) begin
    if (reg_valid) begin
      cfg_rdata <= reg_rdata;
      cfg_error <= reg_error;
      cfg_not_ready <= reg_not_ready;
    end
  end

endmodule

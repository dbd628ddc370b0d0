module icm_top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // ring side, from the station
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ready,
  output logic        cfg_done,
  output logic [15:0] cfg_rdata,
  output logic        cfg_error,
  output logic        cfg_not_ready,

  output logic [15:0] tick_divider,
  input  logic [15:0] tick
);

  localparam logic [7:0] ADDR_TICK_DIVIDER = 8'h10;
  localparam logic [7:0] ADDR_TICK = 8'h11;

  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic        reg_error;

  icm_cfg_crossing u_crossing (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ready     (cfg_ready),
    .cfg_done      (cfg_done),
    .cfg_rdata     (cfg_rdata),
    .cfg_error     (cfg_error),
    .cfg_not_ready (cfg_not_ready),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .reg_not_ready (1'b0)
  );

  // read and check
  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    case (reg_addr)
      ADDR_TICK_DIVIDER: begin
        reg_rdata = tick_divider;
        reg_error = reg_write & (reg_wdata == 16'd0);
      end
      ADDR_TICK: begin
        reg_rdata = tick;
        reg_error = reg_write;
      end
      default: begin
        reg_error = 1'b1;
      end
    endcase
  end

  // tick divider, at least 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_divider <= 16'd1;
    end else if (reg_valid & reg_write & (reg_addr == ADDR_TICK_DIVIDER) & ~reg_error) begin
      tick_divider <= reg_wdata;
    end
  end

endmodule

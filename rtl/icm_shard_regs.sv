module icm_shard_regs (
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

  // core side
  input  logic        clearing,
  input  logic [10:0] stat_live,
  input  logic [5:0]  stat_stash,
  input  logic        stat_table_full,
  input  logic        stat_check_error,
  input  logic        stat_expiry,
  output logic        inject_armed,
  output logic [1:0]  inject_slot,
  output logic [5:0]  inject_bit,
  input  logic        inject_done
);

  localparam logic [7:0] ADDR_LIVE = 8'h10;
  localparam logic [7:0] ADDR_STASH = 8'h11;
  localparam logic [7:0] ADDR_TABLE_FULL = 8'h12;
  localparam logic [7:0] ADDR_CHECK_ERROR = 8'h13;
  localparam logic [7:0] ADDR_EXPIRY = 8'h14;
  localparam logic [7:0] ADDR_INJECT = 8'h15;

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
    .reg_not_ready (clearing)
  );

  // counters
  logic [5:0]  stash_now;
  logic [5:0]  stash_max;
  logic [15:0] table_full_count;
  logic [15:0] check_error_count;
  logic [15:0] expiry_count;

  // the read takes current and largest from the same edge, so current never exceeds largest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stash_now <= '0;
      stash_max <= '0;
      table_full_count <= '0;
      check_error_count <= '0;
      expiry_count <= '0;
    end else begin
      stash_now <= stat_stash;
      if (stat_stash > stash_max) begin
        stash_max <= stat_stash;
      end
      if (stat_table_full & (table_full_count != 16'hFFFF)) begin
        table_full_count <= table_full_count + 16'd1;
      end
      if (stat_check_error & (check_error_count != 16'hFFFF)) begin
        check_error_count <= check_error_count + 16'd1;
      end
      if (stat_expiry) begin
        expiry_count <= expiry_count + 16'd1;
      end
    end
  end

  // read and check
  always_comb begin
    reg_rdata = '0;
    reg_error = reg_write;
    case (reg_addr)
      ADDR_LIVE: reg_rdata = {5'd0, stat_live};
      ADDR_STASH: reg_rdata = {2'd0, stash_max, 2'd0, stash_now};
      ADDR_TABLE_FULL: reg_rdata = table_full_count;
      ADDR_CHECK_ERROR: reg_rdata = check_error_count;
      ADDR_EXPIRY: reg_rdata = expiry_count;
      ADDR_INJECT: begin
        reg_rdata = {7'd0, inject_armed, inject_slot, inject_bit};
        reg_error = reg_write & (reg_wdata[7:6] == 2'd3);
      end
      default: reg_error = 1'b1;
    endcase
  end

  // inject register
  // A ring write in the cycle of inject_done wins, because the done belongs to the older arming.
  logic       inject_load;
  logic [6:0] unused_wdata;

  assign inject_load = reg_valid & reg_write & (reg_addr == ADDR_INJECT) & ~reg_error & ~clearing;
  assign unused_wdata = reg_wdata[15:9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
      inject_slot <= '0;
      inject_bit <= '0;
    end else if (inject_load) begin
      inject_armed <= reg_wdata[8];
      inject_slot <= reg_wdata[7:6];
      inject_bit <= reg_wdata[5:0];
    end else if (inject_done) begin
      inject_armed <= 1'b0;
    end
  end

endmodule

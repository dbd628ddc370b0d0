module icm_tick_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] tick_divider,
  output logic [15:0] tick,
  output logic [15:0] tick_broadcast
);

  // A new divider is loaded only when the tick advances, so it applies from the next tick.
  logic [15:0] remaining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= '0;
      remaining <= '0;
      tick_broadcast <= '0;
    end else begin
      if (remaining == 16'd0) begin
        tick <= tick + 16'd1;
        remaining <= tick_divider - 16'd1;
      end else begin
        remaining <= remaining - 16'd1;
      end
      tick_broadcast <= tick;
    end
  end

endmodule

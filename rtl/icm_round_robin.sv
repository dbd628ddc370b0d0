module icm_round_robin #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  // last winner, one-hot
  logic [N-1:0] previous;
  logic [N-1:0] after_previous;
  logic [N-1:0] preferred;

  assign after_previous = ~(previous | (previous - 1'b1));

  assign preferred = request & after_previous;
  assign grant = (preferred != '0) ? (preferred & (~preferred + 1'b1)) : (request & (~request + 1'b1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous <= N'(1) << (N - 1);
    end else if (advance & (request != '0)) begin
      previous <= grant;
    end
  end

endmodule

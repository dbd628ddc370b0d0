module icm_skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The spare entry takes a transfer that arrives while the head is held, which lets in_ready be a flop.
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             pop;
  logic             head_free;
  logic             head_valid_next;
  logic             spare_valid_next;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign head_free = ~out_valid | pop;
  assign head_valid_next = head_free ? (spare_valid | push) : 1'b1;
  assign spare_valid_next = head_free ? (spare_valid & push) : (spare_valid | push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      in_ready <= enable & ~spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free & spare_valid) begin
      out_data <= spare_data;
    end else if (head_free & push) begin
      out_data <= in_data;
    end
    if (push & ~(head_free & ~spare_valid)) begin
      spare_data <= in_data;
    end
  end

endmodule

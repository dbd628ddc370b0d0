module icm_request_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // port heads that hash to this shard
  input  logic [2:0]  port_valid,
  input  logic [63:0] port_data [3],
  output logic [2:0]  port_grant,

  // spine register at the partition pins
  output logic        req_valid,
  input  logic        req_ready,
  output logic [1:0]  req_src,
  output logic [63:0] req_data
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [COUNT_BITS-1:0]   count;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    room;
  logic                    queue_empty;

  assign room = (count < COUNT_BITS'(DEPTH));
  assign queue_empty = (count == '0);

  // The grant looks only at the registered count and never at req_ready, so the pop of the
  // south port register does not wait for a signal from the partition.
  logic        win;
  logic [1:0]  win_src;
  logic [63:0] win_data;

  icm_round_robin #(
    .N (3)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (port_valid & {3{room}}),
    .advance (1'b1),
    .grant   (port_grant)
  );

  assign win = |port_grant;

  always_comb begin
    win_src = 2'd0;
    win_data = port_data[0];
    if (port_grant[1]) begin
      win_src = 2'd1;
      win_data = port_data[1];
    end
    if (port_grant[2]) begin
      win_src = 2'd2;
      win_data = port_data[2];
    end
  end

  // spine register, bypassing an empty queue
  logic advance;
  logic from_queue;
  logic from_win;
  logic push;

  assign advance = ~req_valid | req_ready;
  assign from_queue = advance & ~queue_empty;
  assign from_win = advance & queue_empty & win;
  assign push = win & ~from_win;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (advance) begin
        req_valid <= ~queue_empty | win;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(from_queue);
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (from_queue) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // queue entries
  logic [65:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clock;
    logic [65:0] stored;

    icm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= {win_src, win_data};
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (from_queue) begin
      {req_src, req_data} <= entry[read_pointer];
    end else if (from_win) begin
      {req_src, req_data} <= {win_src, win_data};
    end
  end

endmodule

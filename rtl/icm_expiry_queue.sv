module icm_expiry_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push_valid,
  input  logic [9:0]  push_index,
  input  logic [3:0]  push_stamp,
  output logic        full,

  // command lookup over queued and unacknowledged expiries
  input  logic        lookup_valid,
  input  logic        lookup_complete,
  input  logic [9:0]  lookup_index,
  output logic        held,

  // completed context freed when its expiry is acknowledged
  output logic        release_valid,
  output logic [9:0]  release_index,
  input  logic        release_taken,

  output logic        exp_valid,
  input  logic        exp_ready,
  output logic [13:0] exp_data,
  input  logic        exp_ack,

  output logic        stat_expiry
);

  localparam int QUEUE_DEPTH = 8;
  localparam int FLIGHT_DEPTH = 4;

  // pin registers
  logic       ready_q;
  logic       ack_q;
  logic       offered;
  logic       taken;

  assign taken = offered & ready_q;

  // queue entries
  logic [2:0]             queue_head;
  logic [2:0]             queue_tail;
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0] queue_done;
  logic [9:0]             queue_index [QUEUE_DEPTH];
  logic [3:0]             queue_stamp [QUEUE_DEPTH];

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic       gclk;
    logic [9:0] index;
    logic [3:0] stamp;

    icm_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_valid & (queue_tail == 3'(e))),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      index <= push_index;
      stamp <= push_stamp;
    end

    assign queue_index[e] = index;
    assign queue_stamp[e] = stamp;
  end

  // in-flight entries
  logic [1:0]              flight_head;
  logic [1:0]              flight_tail;
  logic [FLIGHT_DEPTH-1:0] flight_valid;
  logic [FLIGHT_DEPTH-1:0] flight_done;
  logic [9:0]              flight_index [FLIGHT_DEPTH];

  for (genvar e = 0; e < FLIGHT_DEPTH; e++) begin : g_flight
    logic       gclk;
    logic [9:0] index;

    icm_clock_gate u_gate (
      .clk         (clk),
      .enable      (taken & (flight_tail == 2'(e))),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      index <= queue_index[queue_head];
    end

    assign flight_index[e] = index;
  end

  // acknowledgements
  logic [2:0] ack_count;
  logic       ack_waiting;
  logic       head_done;
  logic       flight_pop;

  assign ack_waiting = ack_q | (ack_count != 3'd0);
  assign head_done = flight_done[flight_head];
  assign flight_pop = ack_waiting & flight_valid[flight_head] & (~head_done | release_taken);
  assign release_valid = ack_waiting & flight_valid[flight_head] & head_done;
  assign release_index = flight_index[flight_head];

  // lookup, leaving out an entry acknowledged in this cycle
  logic [QUEUE_DEPTH-1:0]  queue_match;
  logic [FLIGHT_DEPTH-1:0] flight_match;
  logic [FLIGHT_DEPTH-1:0] flight_leaving;
  logic                    complete;

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      queue_match[e] = queue_valid[e] & (queue_index[e] == lookup_index);
    end
    for (int e = 0; e < FLIGHT_DEPTH; e++) begin
      flight_match[e] = flight_valid[e] & (flight_index[e] == lookup_index);
      flight_leaving[e] = flight_pop & (flight_head == 2'(e));
    end
  end

  assign held = (queue_match != '0) | ((flight_match & ~flight_leaving) != '0);
  assign complete = lookup_valid & lookup_complete;

  // completion marks
  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (push_valid && queue_tail == 3'(e)) begin
        queue_done[e] <= 1'b0;
      end else if (complete && queue_match[e]) begin
        queue_done[e] <= 1'b1;
      end
    end
    for (int e = 0; e < FLIGHT_DEPTH; e++) begin
      if (taken && flight_tail == 2'(e)) begin
        flight_done[e] <= queue_done[queue_head] | (complete & queue_match[queue_head]);
      end else if (complete && flight_match[e]) begin
        flight_done[e] <= 1'b1;
      end
    end
  end

  // offer at most every other cycle, because exp_ready is seen one cycle late
  logic [2:0] next_head;
  logic [1:0] next_slot;
  logic       offer;

  assign next_head = queue_head + 3'(taken);
  assign next_slot = flight_tail + 2'(taken);
  assign offer = ~exp_valid & queue_valid[next_head] & ~flight_valid[next_slot];
  assign full = &queue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      ack_q <= 1'b0;
      offered <= 1'b0;
      exp_valid <= 1'b0;
      stat_expiry <= 1'b0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_valid <= '0;
      flight_head <= '0;
      flight_tail <= '0;
      flight_valid <= '0;
      ack_count <= '0;
    end else begin
      ready_q <= exp_ready;
      ack_q <= exp_ack;
      offered <= exp_valid;
      exp_valid <= offer;
      stat_expiry <= taken;
      if (push_valid) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= queue_tail + 3'd1;
      end
      if (taken) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= queue_head + 3'd1;
        flight_valid[flight_tail] <= 1'b1;
        flight_tail <= flight_tail + 2'd1;
      end
      if (flight_pop) begin
        flight_valid[flight_head] <= 1'b0;
        flight_head <= flight_head + 2'd1;
      end
      ack_count <= ack_count + 3'(ack_q) - 3'(flight_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (offer) begin
      exp_data <= {queue_stamp[next_head], queue_index[next_head]};
    end
  end

endmodule

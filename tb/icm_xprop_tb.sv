`timescale 1ns/1ps

module icm_xprop_tb;

  localparam real CORE_HALF_NS = 0.5555;
  localparam real RING_HALF_NS = 2.0;
  localparam int IDLE_CYCLES = 400;
  localparam int BUSY_CYCLES = 300;
  localparam int REPORT_LIMIT = 20;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic scan_en = 0;
  logic [28:0] scan_in = '0;
  logic [28:0] scan_out;

  logic [2:0] req_valid = '0;
  logic [2:0][63:0] req_data = 'x;
  logic [2:0] req_ready;
  logic [2:0] rsp_valid;
  logic [2:0][63:0] rsp_data;
  logic [2:0] rsp_ready = '1;
  logic exp_valid;
  logic [15:0] exp_data;
  logic exp_ready = 1;
  logic [7:0] ring_in = '0;
  logic [7:0] ring_out;

  always #(CORE_HALF_NS) clk = ~clk;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  eurydome_icm dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_ins_valid(req_valid[0]),
    .req_ins_ready(req_ready[0]),
    .req_ins_data(req_data[0]),
    .req_cmp_valid(req_valid[1]),
    .req_cmp_ready(req_ready[1]),
    .req_cmp_data(req_data[1]),
    .req_evt_valid(req_valid[2]),
    .req_evt_ready(req_ready[2]),
    .req_evt_data(req_data[2]),
    .rsp_ins_valid(rsp_valid[0]),
    .rsp_ins_ready(rsp_ready[0]),
    .rsp_ins_data(rsp_data[0]),
    .rsp_cmp_valid(rsp_valid[1]),
    .rsp_cmp_ready(rsp_ready[1]),
    .rsp_cmp_data(rsp_data[1]),
    .rsp_evt_valid(rsp_valid[2]),
    .rsp_evt_ready(rsp_ready[2]),
    .rsp_evt_data(rsp_data[2]),
    .exp_valid(exp_valid),
    .exp_ready(exp_ready),
    .exp_data(exp_data),
    .ring_in(ring_in),
    .ring_out(ring_out)
  );

  // control outputs, checked from the release of both resets on
  bit checking = 0;
  int unknowns = 0;
  int core_checks = 0;
  int ring_checks = 0;

  always @(negedge clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown({req_ready, rsp_valid, exp_valid, scan_out})) begin
        unknowns++;
        if (unknowns <= REPORT_LIMIT) begin
          $error("unknown control output at %0t: req_ready %b rsp_valid %b exp_valid %b scan_out %b",
                 $time, req_ready, rsp_valid, exp_valid, scan_out);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_checks++;
      if ($isunknown(ring_out)) begin
        unknowns++;
        if (unknowns <= REPORT_LIMIT) begin
          $error("unknown ring_out at %0t: %b", $time, ring_out);
        end
      end
    end
  end

  // transfers, so that the requests are seen to have been served
  int requests = 0;
  int responses = 0;

  always @(posedge clk) begin
    for (int port = 0; port < 3; port++) begin
      if (rsp_valid[port] === 1'b1 && rsp_ready[port] === 1'b1) begin
        responses++;
      end
    end
  end

  // one request on a port, its data unknown outside the transfer
  task automatic send(int port, logic [23:0] key, logic [14:0] timeout, logic [7:0] state);
    @(negedge clk);
    req_valid[port] = 1;
    req_data[port] = {8'h00, state, 1'b0, timeout, 6'b0, 2'b00, key};
    do begin
      @(posedge clk);
    end while (req_ready[port] !== 1'b1);
    requests++;
    @(negedge clk);
    req_valid[port] = 0;
    req_data[port] = 'x;
  endtask

  initial begin
    // both resets, released apart
    repeat (8) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (3) @(negedge clk);
    rst_n = 1;
    checking = 1;

    // no requests, through the table clear
    repeat (IDLE_CYCLES) @(posedge clk);

    // a few requests
    send(0, 24'h12_0001, 15'd40, 8'h11);
    send(0, 24'h34_0002, 15'd0, 8'h22);
    send(2, 24'h12_0001, 15'd0, 8'h33);
    send(1, 24'h34_0002, 15'd0, 8'h00);
    send(1, 24'h56_0003, 15'd0, 8'h00);
    fork
      send(0, 24'h78_0004, 15'd5, 8'h44);
      send(2, 24'h78_0004, 15'd0, 8'h55);
    join
    repeat (BUSY_CYCLES) @(posedge clk);

    // the core reset alone, then more requests
    @(negedge clk);
    rst_n = 0;
    repeat (4) @(negedge clk);
    rst_n = 1;
    repeat (IDLE_CYCLES) @(posedge clk);
    send(0, 24'h9a_0005, 15'd3, 8'h66);
    repeat (BUSY_CYCLES) @(posedge clk);

    $display("checked %0d core and %0d ring cycles, %0d unknown", core_checks, ring_checks, unknowns);
    $display("%0d requests, %0d responses", requests, responses);
    if (responses != requests) begin
      $error("XPROP FAIL: %0d requests were not answered", requests - responses);
    end else if (unknowns != 0) begin
      $error("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

  initial begin
    #100us;
    $error("XPROP FAIL: watchdog");
    $finish;
  end

endmodule

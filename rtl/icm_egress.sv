module icm_egress
  import icm_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  output logic                  room,
  input  logic                  issue,

  input  logic                  result_valid,
  input  logic [1:0]            result_dst,
  input  logic [KEY_BITS-1:0]   result_key,
  input  logic [1:0]            result_key_ext,
  input  logic [2:0]            result_status,
  input  logic [INDEX_BITS-1:0] result_index,
  input  logic [7:0]            result_state,
  input  logic [7:0]            result_events,

  output logic                  rsp_valid,
  input  logic                  rsp_ready,
  output logic [1:0]            rsp_dst,
  output logic [63:0]           rsp_data
);

  localparam int ENTRY_BITS = 2 + KEY_BITS + 2 + 3 + INDEX_BITS + 8 + 8;
  localparam int CAPACITY = DEPTH + 1;
  localparam int COUNT_BITS = $clog2(CAPACITY + 2);
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [ENTRY_BITS-1:0] result_entry;

  assign result_entry = {result_dst, result_key, result_key_ext, result_status, result_index, result_state, result_events};

  // credits: every issued operation owns a place until its response leaves
  logic [COUNT_BITS-1:0] occupied;
  logic                  departed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      departed <= 1'b0;
    end else begin
      occupied <= occupied + COUNT_BITS'(issue) - COUNT_BITS'(departed);
      departed <= rsp_valid & rsp_ready;
    end
  end

  assign room = (occupied < COUNT_BITS'(CAPACITY));

  // store behind the output register
  logic [COUNT_BITS-1:0]   store_count;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    store_empty;
  logic                    advance;
  logic                    output_from_store;
  logic                    output_from_result;
  logic                    store_push;
  logic                    store_pop;

  assign store_empty = (store_count == '0);
  assign advance = ~rsp_valid | rsp_ready;
  assign output_from_store = advance & ~store_empty;
  assign output_from_result = advance & store_empty & result_valid;
  assign store_push = result_valid & ~output_from_result;
  assign store_pop = output_from_store;

  // rsp_ready arrives late from the pin, so each register picks between two prepared values
  logic [COUNT_BITS-1:0]   count_hold;
  logic [COUNT_BITS-1:0]   count_advance;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] read_next;

  assign count_hold = store_count + COUNT_BITS'(result_valid);
  assign count_advance = store_empty ? store_count : store_count + COUNT_BITS'(result_valid) - 1'b1;
  assign write_next = (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
  assign read_next = (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      store_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (advance) begin
        rsp_valid <= ~store_empty | result_valid;
      end
      store_count <= advance ? count_advance : count_hold;
      if (store_push) begin
        write_pointer <= write_next;
      end
      if (store_pop) begin
        read_pointer <= read_next;
      end
    end
  end

  logic [ENTRY_BITS-1:0] store_entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_store
    logic entry_clock;
    logic entry_load;

    assign entry_load = store_push & (write_pointer == POINTER_BITS'(i));

    icm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    logic [ENTRY_BITS-1:0] entry;

    always_ff @(posedge entry_clock) begin
      entry <= result_entry;
    end

    assign store_entry[i] = entry;
  end

  // output register at the pins
  logic [ENTRY_BITS-1:0] output_entry;
  logic                  output_clock;
  logic                  output_load;

  assign output_load = output_from_store | output_from_result;

  icm_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gclk        (output_clock)
  );

  always_ff @(posedge output_clock) begin
    output_entry <= store_empty ? result_entry : store_entry[read_pointer];
  end

  logic [KEY_BITS-1:0]   output_key;
  logic [1:0]            output_key_ext;
  logic [2:0]            output_status;
  logic [INDEX_BITS-1:0] output_index;
  logic [7:0]            output_state;
  logic [7:0]            output_events;

  assign {rsp_dst, output_key, output_key_ext, output_status, output_index, output_state, output_events} = output_entry;

  assign rsp_data = {output_events, output_state, 4'b0, 2'b0, output_index, 3'b0, output_status, output_key_ext, output_key};

endmodule

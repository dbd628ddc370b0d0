module icm_ingress
  import icm_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [1:0]  req_src,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] req_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        head_valid,
  output logic [1:0]  head_src,
  output logic [23:0] head_key,
  output logic [1:0]  head_key_ext,
  output logic        head_bad,
  output logic [14:0] head_timeout,
  output logic [7:0]  head_state,
  output logic [7:0]  head_bucket0,
  output logic [7:0]  head_bucket1,
  input  logic        head_pop
);

  localparam int STORE = DEPTH - 1;
  localparam int ENTRY_BITS = 2 + KEY_BITS + KEY_EXT_BITS + REQ_TIMEOUT_BITS + 8 + 2 * BUCKET_BITS;
  localparam int COUNT_BITS = $clog2(DEPTH + 2);
  localparam int POINTER_BITS = (STORE > 1) ? $clog2(STORE) : 1;

  // pin register
  logic                    pin_valid;
  logic [1:0]              pin_src;
  logic [KEY_BITS-1:0]     pin_key;
  logic [1:0]              pin_key_ext;
  logic [14:0]             pin_timeout;
  logic [7:0]              pin_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= req_valid & req_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_src <= req_src;
    pin_key <= req_data[REQ_KEY_LSB +: KEY_BITS];
    pin_key_ext <= req_data[REQ_KEY_EXT_LSB +: KEY_EXT_BITS];
    pin_timeout <= req_data[REQ_TIMEOUT_LSB +: REQ_TIMEOUT_BITS];
    pin_state <= req_data[REQ_STATE_LSB +: 8];
  end

  // hashed entry
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]            pin_hash0;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]            pin_hash1;
  logic [ENTRY_BITS-1:0] pin_entry;

  assign pin_hash0 = hash0(pin_key);
  assign pin_hash1 = hash1(pin_key);
  assign pin_entry = {pin_src, pin_key, pin_key_ext, pin_timeout, pin_state, pin_hash0[7:0], pin_hash1};

  // queue control: the head register is the oldest entry, the store holds the rest
  logic [COUNT_BITS-1:0]   store_count;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    store_empty;
  logic                    head_from_pin;
  logic                    head_from_store;
  logic                    head_load;
  logic                    store_push;
  logic                    store_pop;
  logic [COUNT_BITS-1:0]   occupancy_next;

  assign store_empty = (store_count == '0);
  assign head_from_pin = pin_valid & (~head_valid | (head_pop & store_empty));
  assign head_from_store = head_pop & ~store_empty;
  assign head_load = head_from_pin | head_from_store;
  assign store_push = pin_valid & ~head_from_pin;
  assign store_pop = head_from_store;
  assign occupancy_next = store_count + COUNT_BITS'(head_valid) + COUNT_BITS'(pin_valid) - COUNT_BITS'(head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      store_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      req_ready <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & ~head_pop);
      store_count <= store_count + COUNT_BITS'(store_push) - COUNT_BITS'(store_pop);
      if (store_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (store_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      // a request may still arrive at this edge, so leave room for it and one more
      req_ready <= enable & ((occupancy_next + COUNT_BITS'(req_ready)) < COUNT_BITS'(DEPTH));
    end
  end

  // store entries
  logic [ENTRY_BITS-1:0] store_entry [STORE];

  for (genvar i = 0; i < STORE; i++) begin : g_store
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
      entry <= pin_entry;
    end

    assign store_entry[i] = entry;
  end

  // head register
  logic [ENTRY_BITS-1:0] head_entry;
  logic                  head_clock;

  icm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_entry <= head_from_store ? store_entry[read_pointer] : pin_entry;
  end

  assign {head_src, head_key, head_key_ext, head_timeout, head_state, head_bucket0, head_bucket1} = head_entry;
  assign head_bad = |head_key_ext;

endmodule

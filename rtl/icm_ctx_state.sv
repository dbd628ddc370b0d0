module icm_ctx_state (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          write_valid,
  input  logic [4:0]    write_word,
  input  logic [31:0]   write_mask,
  input  logic [31:0]   write_free,
  input  logic [31:0]   write_armed,

  input  logic [5:0]    sample_word,
  output logic [15:0]   sample_free,
  output logic [15:0]   sample_armed,

  output logic [1023:0] allocatable
);

  logic [1023:0] free;
  logic [1023:0] armed;

  // reset writes every word through the bus at once, so the state flops need no reset gate of their own
  logic [31:0] bus_mask;
  logic [31:0] bus_free;
  logic [31:0] bus_armed;

  assign bus_mask = rst_n ? write_mask : '1;
  assign bus_free = rst_n ? write_free : '1;
  assign bus_armed = rst_n ? write_armed : '0;

  // one clock gate per 32-bit word of both bitmaps
  for (genvar w = 0; w < 32; w++) begin : g_word
    logic        enable;
    logic        gclk;
    logic [31:0] free_bits;
    logic [31:0] armed_bits;

    assign enable = ~rst_n | (write_valid & (write_word == 5'(w)));

    icm_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      free_bits <= (free_bits & ~bus_mask) | (bus_free & bus_mask);
      armed_bits <= (armed_bits & ~bus_mask) | (bus_armed & bus_mask);
    end

    assign free[32 * w +: 32] = free_bits;
    assign armed[32 * w +: 32] = armed_bits;
  end

  // sweep sample, taken with the stamp read
  always_ff @(posedge clk) begin
    sample_free <= free[16 * sample_word +: 16];
    sample_armed <= armed[16 * sample_word +: 16];
  end

  assign allocatable = free & ~armed;

endmodule

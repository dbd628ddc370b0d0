module icm_deadline_store (
  input  logic         clk,

  input  logic [5:0]   read_word,
  output logic [255:0] read_stamps,

  input  logic         write_valid,
  input  logic [9:0]   write_index,
  input  logic [15:0]  write_stamp
);

  // stamp of index {word, bank, lane} sits in bank bits 16*lane+:16
  logic [63:0] lane_mask;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_mask[16 * l +: 16] = {16{write_index[1:0] == 2'(l)}};
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    icm_regfile_64x64 u_bank (
      .clk   (clk),
      .ren   (1'b1),
      .raddr (read_word),
      .rdata (read_stamps[64 * b +: 64]),
      .wen   (write_valid & (write_index[3:2] == 2'(b))),
      .waddr (write_index[9:4]),
      .wdata ({4{write_stamp}}),
      .wmask (lane_mask)
    );
  end

endmodule

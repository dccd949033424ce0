module twr_token_place (
  input  logic        valid,
  input  logic [15:0] seq,
  input  logic [15:0] next_seq,
  input  logic [11:0] next_high_plus,
  input  logic [15:0] wrap,
  output logic [15:0] near
);

  // offset from next_seq, one-hot when it is below 16
  // The high part is compared against both blocks at once, and each offset takes the block it falls in.
  logic [3:0] low;
  logic       same_block;
  logic       next_block;

  assign low = seq[3:0] - next_seq[3:0];
  assign same_block = valid & (seq[15:4] == next_seq[15:4]);
  assign next_block = valid & (seq[15:4] == next_high_plus);

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      near[k] = (low == 4'(k)) & (wrap[k] ? next_block : same_block);
    end
  end

endmodule

module twr_token_place (
  input  logic        valid,
  input  logic [15:0] seq,
  input  logic [15:0] next_seq,
  input  logic [11:0] next_high_plus,
  input  logic [3:0]  enabled_count,
  output logic [3:0]  low,
  output logic        in_reach,
  output logic [2:0]  index
);

  // offset from next_seq, when it is below 16
  assign low = seq[3:0] - next_seq[3:0];
  assign in_reach = valid & (seq[15:4] == ((seq[3:0] < next_seq[3:0]) ? next_high_plus : next_seq[15:4]));

  // rank of the destination: the offset modulo 8, then modulo the enabled count
  logic [2:0] offset;

  assign offset = low[2:0];

  always_comb begin
    index = offset;
    for (int m = 1; m < 8; m++) begin
      if (enabled_count == 4'(m)) index = 3'(offset % 3'(m));
    end
  end

endmodule

module twr_token_shift (
  input  logic [15:0] head_near,
  input  logic [15:0] candidate_near,
  input  logic [8:0]  advance,
  input  logic        head_free,
  output logic [7:0]  place_next
);

  // both offsets less the patches completed this cycle, then the late select
  logic [7:0] head_place;
  logic [7:0] candidate_place;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      head_place[k] = 1'b0;
      candidate_place[k] = 1'b0;
      for (int j = 0; j <= 8; j++) begin
        head_place[k] = head_place[k] | (advance[j] & head_near[k + j]);
        candidate_place[k] = candidate_place[k] | (advance[j] & candidate_near[k + j]);
      end
    end
  end

  assign place_next = head_free ? candidate_place : head_place;

endmodule

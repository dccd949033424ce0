module twr_token_run (
  input  logic [63:0] place,
  input  logic [7:0]  credit,
  input  logic [7:0]  last,
  output logic [7:0]  granted,
  output logic [7:0]  granted_place,
  output logic [8:0]  reach,
  output logic [8:0]  advance
);

  // heads with credit at each position, and those that end their patch
  logic [7:0] open_place;
  logic [7:0] closed_place;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      open_place[k] = 1'b0;
      closed_place[k] = 1'b0;
      for (int s = 0; s < 8; s++) begin
        open_place[k] = open_place[k] | (place[8*s + k] & credit[s]);
        closed_place[k] = closed_place[k] | (place[8*s + k] & credit[s] & last[s]);
      end
    end
  end

  // the run continues through closed positions
  always_comb begin
    for (int k = 0; k <= 8; k++) begin
      reach[k] = 1'b1;
      for (int j = 0; j < k; j++) begin
        reach[k] = reach[k] & closed_place[j];
      end
    end
    for (int k = 0; k < 8; k++) begin
      granted_place[k] = reach[k] & open_place[k];
      advance[k] = reach[k] & !closed_place[k];
    end
    advance[8] = reach[8];
    for (int s = 0; s < 8; s++) begin
      granted[s] = |(place[8*s +: 8] & granted_place);
    end
  end

endmodule

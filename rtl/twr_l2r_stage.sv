module twr_l2r_stage (
  input  logic         clk,
  input  logic [511:0] bus_in,
  output logic [511:0] bus_out
);

  // no reset and no clock gate because the bus keeps running through every reset and bist
  always_ff @(posedge clk) begin
    bus_out <= bus_in;
  end

endmodule

module twr_xport (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         egress_valid,
  output logic         egress_ready,
  input  logic         egress_first,
  input  logic         egress_last,
  input  logic [127:0] egress_data,
  input  logic [2:0]   egress_dest,
  input  logic [7:0]   egress_token,
  input  logic         egress_bank,
  output logic         xeg_valid,
  output logic         xeg_last,
  output logic [2:0]   xeg_dest,
  output logic [7:0]   xeg_token,
  output logic         xeg_bank,
  output logic [127:0] xeg_data,
  input  logic         xeg_credit,
  input  logic         xin_valid,
  input  logic         xin_last,
  input  logic [7:0]   xin_token,
  input  logic         xin_bank,
  input  logic [127:0] xin_data,
  input  logic         local_valid,
  output logic         local_ready,
  input  logic         local_last,
  input  logic [127:0] local_data,
  input  logic [7:0]   local_token,
  input  logic         local_bank,
  output logic         rx_valid,
  output logic         rx_last,
  output logic [7:0]   rx_token,
  output logic         rx_bank,
  output logic [127:0] rx_data,
  input  logic         local_take,
  output logic         local_rx_valid,
  output logic         local_rx_last,
  output logic [7:0]   local_rx_token,
  output logic         local_rx_bank,
  output logic [127:0] local_rx_data,
  input  logic         rel_pulse,
  output logic         rel_valid
);

  localparam int CREDITS = 4;

  // a returning credit is spent in the cycle it arrives, to close the four-cycle loop with four credits
  logic       credit_q;
  logic [2:0] credits;
  logic       egress_fire;

  assign egress_ready = (credits != 3'd0) | credit_q;
  assign egress_fire = egress_valid & egress_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 1'b0;
      credits <= 3'(CREDITS);
    end else begin
      credit_q <= xeg_credit;
      credits <= credits + 3'(credit_q) - 3'(egress_fire);
    end
  end

  // egress register
  logic egress_clk;

  twr_clock_gate u_egress_gate (
    .clk        (clk),
    .enable     (rst | egress_fire),
    .test_enable(scan_en),
    .gated_clk  (egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    if (rst) begin
      xeg_last <= 1'b0;
      xeg_data <= 128'd0;
    end else begin
      xeg_last <= egress_last;
      xeg_data <= egress_data;
    end
  end

  // the grant fields hold for the whole batch
  always_ff @(posedge clk) begin
    if (rst) begin
      xeg_valid <= 1'b0;
      xeg_dest <= 3'd0;
      xeg_token <= 8'd0;
      xeg_bank <= 1'b0;
    end else begin
      xeg_valid <= egress_fire;
      if (egress_fire & egress_first) begin
        xeg_dest <= egress_dest;
        xeg_token <= egress_token;
        xeg_bank <= egress_bank;
      end
    end
  end

  // exchange ingress register
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_valid <= 1'b0;
      rx_last <= 1'b0;
      rx_token <= 8'd0;
      rx_bank <= 1'b0;
      rx_data <= 128'd0;
    end else begin
      rx_valid <= xin_valid;
      rx_last <= xin_last;
      rx_token <= xin_token;
      rx_bank <= xin_bank;
      rx_data <= xin_data;
    end
  end

  // local ingress register, emptied by the buffer in a cycle that the crossbar leaves free
  logic local_load;
  logic local_clk;

  assign local_ready = !local_rx_valid | local_take;
  assign local_load = local_valid & local_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      local_rx_valid <= 1'b0;
    end else if (local_ready) begin
      local_rx_valid <= local_valid;
    end
  end

  twr_clock_gate u_local_gate (
    .clk        (clk),
    .enable     (rst | local_load),
    .test_enable(scan_en),
    .gated_clk  (local_clk)
  );

  always_ff @(posedge local_clk) begin
    if (rst) begin
      local_rx_last <= 1'b0;
      local_rx_token <= 8'd0;
      local_rx_bank <= 1'b0;
      local_rx_data <= 128'd0;
    end else begin
      local_rx_last <= local_last;
      local_rx_token <= local_token;
      local_rx_bank <= local_bank;
      local_rx_data <= local_data;
    end
  end

  // window release
  always_ff @(posedge clk) begin
    if (rst) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= rel_pulse;
    end
  end

endmodule

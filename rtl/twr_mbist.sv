module twr_mbist (
  input  logic             clk,
  input  logic             rst,
  input  logic             mbist_en,
  input  logic             mbist_start,
  output logic             bist_ce,
  output logic             bist_we,
  output logic [7:0]       bist_addr,
  output logic [63:0]      bist_wdata,
  input  logic [3:0][63:0] bist_rdata,
  output logic             mbist_done,
  output logic             mbist_fail
);

  // March C- elements 0..5: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  logic       clear;
  logic       start_q;
  logic       start;
  logic       running;
  logic       checkerboard;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;
  logic       read_op;
  logic       value;
  logic       even_bit;
  logic       odd_bit;
  logic       two_ops;
  logic       down;
  logic       address_done;
  logic       element_done;
  logic       turn;
  logic       run_done;
  logic       check_q;
  logic       check_even_q;
  logic       check_odd_q;
  logic [3:0] mismatch_q;
  logic       finish_q;
  logic       finish_q2;

  assign clear = rst | ~mbist_en;
  assign start = mbist_start & ~start_q & ~running & ~mbist_done;

  // operation in this cycle
  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign read_op = (element != 3'd0) & ~second;
  assign value = read_op ? ((element == 3'd2) | (element == 3'd4)) : ((element == 3'd1) | (element == 3'd3));
  assign down = (element == 3'd3) | (element == 3'd4);

  // checkerboard is 0x5555... at even addresses and 0xaaaa... at odd ones, inverted for a 1
  assign even_bit = value ^ (checkerboard & ~address[0]);
  assign odd_bit = value ^ (checkerboard & address[0]);

  assign bist_ce = running;
  assign bist_we = running & ~read_op;
  assign bist_addr = address;
  assign bist_wdata = {32{odd_bit, even_bit}};

  // sequencing
  // the address stays put where the direction turns (after elements 2 and 4) and wraps elsewhere
  assign address_done = ~two_ops | second;
  assign element_done = address_done & (down ? (address == 8'd0) : (address == 8'd255));
  assign turn = (element == 3'd2) | (element == 3'd4);
  assign run_done = element_done & (element == 3'd5) & checkerboard;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
    end else begin
      start_q <= mbist_start;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      running <= 1'b0;
      checkerboard <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'd0;
    end else if (start) begin
      running <= 1'b1;
    end else if (running) begin
      second <= two_ops & ~second;
      if (address_done & ~(element_done & turn)) begin
        address <= down ? address - 8'd1 : address + 8'd1;
      end
      if (element_done) begin
        element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
        if (element == 3'd5) begin
          checkerboard <= 1'b1;
        end
        if (run_done) begin
          running <= 1'b0;
        end
      end
    end
  end

  // compare, one cycle after each read, on all four macros
  always_ff @(posedge clk) begin
    if (clear) begin
      check_q <= 1'b0;
      check_even_q <= 1'b0;
      check_odd_q <= 1'b0;
      mismatch_q <= 4'd0;
      finish_q <= 1'b0;
      finish_q2 <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      check_q <= running & read_op;
      check_even_q <= even_bit;
      check_odd_q <= odd_bit;
      for (int m = 0; m < 4; m++) begin
        mismatch_q[m] <= check_q & (|(bist_rdata[m] ^ {32{check_odd_q, check_even_q}}));
      end
      finish_q <= running & run_done;
      finish_q2 <= finish_q;
      mbist_done <= mbist_done | finish_q2;
      mbist_fail <= mbist_fail | (|mismatch_q);
    end
  end

endmodule

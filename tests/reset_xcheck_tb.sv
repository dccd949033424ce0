`timescale 1ns/1ps

module reset_xcheck_tb;

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [31:0]   apb_pwdata = '0;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  logic [7:0]    clin_valid = '0;
  wire  [7:0]    clin_ready;
  logic [7:0]    clin_last = '0;
  logic [1023:0] clin_data = '0;
  wire  [7:0]    clout_valid;
  logic [7:0]    clout_ready = '1;
  wire  [7:0]    clout_last;
  wire  [1023:0] clout_data;
  logic [511:0]  l2r0_in = '0;
  wire  [511:0]  l2r0_out;
  logic [511:0]  l2r1_in = '0;
  wire  [511:0]  l2r1_out;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [34:0]   scan_in = '0;
  wire  [34:0]   scan_out;
  logic          mbist_en = 1'b0;
  wire           mbist_done;
  wire           mbist_fail;

  integer clk_cycles;
  integer reset_cycles;
  integer errors = 0;
  logic   skip_reset;

  twr_top dut (.*);

  always #0.4545 clk = ~clk;
  always #5 pclk = ~pclk;

  // control outputs, every clk cycle after the reset has settled
  task automatic check_known(input string when);
    if ((^{clin_ready, clout_valid, clout_last, apb_pready, apb_pslverr, mbist_done, mbist_fail}) === 1'bx) begin
      errors = errors + 1;
      if (errors < 10) begin
        $display("XCHECK unknown control output %s at %0t ns: clin_ready=%b clout_valid=%b clout_last=%b pready=%b pslverr=%b mbist=%b%b",
                 when, $realtime, clin_ready, clout_valid, clout_last, apb_pready, apb_pslverr, mbist_done, mbist_fail);
      end
    end
  endtask

  initial begin
    skip_reset = $test$plusargs("no_reset");
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 8;
    end

    // both resets at their minimum length, inputs idle and known
    if (skip_reset) begin
      rst_n = 1'b1;
      presetn = 1'b1;
    end
    repeat (reset_cycles) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    presetn = 1'b1;

    // reset pipeline and configuration load
    repeat (40) @(posedge pclk);

    for (clk_cycles = 0; clk_cycles < 400; clk_cycles = clk_cycles + 1) begin
      @(negedge clk);
      check_known("after reset");
    end

    if (errors == 0) begin
      $display("XCHECK PASS: no control output unknown in 400 cycles after reset");
    end else begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    end
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module bist_netlist_tb;

  localparam int SLICES = 8;
  localparam real CLK_NS = 0.909;
  localparam real PCLK_NS = 10.0;
  localparam int RESET_CLK_CYCLES = 28;
  localparam int PRESET_PCLK_CYCLES = 5;
  localparam int MBIST_MIN_CYCLES = 5120;
  localparam int MBIST_MAX_CYCLES = 5200;
  localparam logic [11:0] ADDR_STATUS = 12'h004;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] apb_paddr = 12'h0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'h0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic mbist_en = 1'b0;
  wire mbist_done;
  wire mbist_fail;

  always #(CLK_NS / 2.0) clk = ~clk;
  initial begin
    #(PCLK_NS * 0.37);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  twr_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clin_valid  (8'h0),
    .clin_ready  (),
    .clin_last   (8'h0),
    .clin_data   (1024'h0),
    .clout_valid (),
    .clout_ready (8'hff),
    .clout_last  (),
    .clout_data  (),
    .l2r0_in     (512'h0),
    .l2r0_out    (),
    .l2r1_in     (512'h0),
    .l2r1_out    (),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (35'h0),
    .scan_out    (),
    .mbist_en    (mbist_en),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // slice results at the slice pins
  wire [SLICES-1:0] slice_done = {dut.u_slice7.mbist_done, dut.u_slice6.mbist_done, dut.u_slice5.mbist_done,
                                  dut.u_slice4.mbist_done, dut.u_slice3.mbist_done, dut.u_slice2.mbist_done,
                                  dut.u_slice1.mbist_done, dut.u_slice0.mbist_done};
  wire [SLICES-1:0] slice_fail = {dut.u_slice7.mbist_fail, dut.u_slice6.mbist_fail, dut.u_slice5.mbist_fail,
                                  dut.u_slice4.mbist_fail, dut.u_slice3.mbist_fail, dut.u_slice2.mbist_fail,
                                  dut.u_slice1.mbist_fail, dut.u_slice0.mbist_fail};

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("error: %s", message);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 40) begin
      @(negedge pclk);
      waits++;
    end
    if (apb_pready !== 1'b1) fail($sformatf("APB read of %h never completed", address));
    if (apb_pslverr !== 1'b0) fail($sformatf("APB read of %h: pslverr %b", address, apb_pslverr));
    data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    int cycles;
    logic [31:0] status;

    // both resets, then BIST entry
    fork
      begin
        repeat (RESET_CLK_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (PRESET_PCLK_CYCLES) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    repeat (20) @(negedge clk);
    mbist_en = 1'b1;

    cycles = 0;
    while (mbist_done !== 1'b1 && cycles <= MBIST_MAX_CYCLES) begin
      @(negedge clk);
      cycles++;
      if ((mbist_done ^ mbist_fail) === 1'bx) begin
        fail($sformatf("mbist_done %b mbist_fail %b after %0d cycles", mbist_done, mbist_fail, cycles));
        break;
      end
    end
    $display("mbist_done after %0d cycles", cycles);
    if (mbist_done !== 1'b1) fail($sformatf("mbist_done not up within %0d cycles", MBIST_MAX_CYCLES));
    else if (cycles < MBIST_MIN_CYCLES) fail($sformatf("mbist_done after %0d cycles, March C- needs %0d", cycles,
                                                       MBIST_MIN_CYCLES));

    // results must hold, then the status register follows through the pclk synchronizers
    repeat (50) @(negedge clk);
    repeat (6) @(negedge pclk);
    apb_read(ADDR_STATUS, status);
    for (int s = 0; s < SLICES; s++)
      $display("slice %0d mbist_done %b mbist_fail %b", s, slice_done[s], slice_fail[s]);
    $display("top mbist_done %b mbist_fail %b status %h", mbist_done, mbist_fail, status);
    $display("slices done %0d failing %0d", $countones(slice_done), $countones(slice_fail));
    if (slice_done !== 8'hff) fail($sformatf("slice mbist_done %b", slice_done));
    if (slice_fail !== 8'h00) fail($sformatf("slice mbist_fail %b", slice_fail));
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0) fail($sformatf("top mbist_done %b mbist_fail %b", mbist_done,
                                                                   mbist_fail));
    if (status[2:1] !== {mbist_fail, mbist_done}) fail($sformatf("STATUS %h disagrees with the ports", status));

    if (errors == 0) $display("BIST PASS");
    else $display("BIST FAIL %0d errors", errors);
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module scan_shift_tb;

  parameter bit TOP = 1'b0;
  localparam int CHAINS = TOP ? 35 : 4;
  localparam real SHIFT_NS = 10.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // both clocks shift together, every chain stays within one clock
  always #(SHIFT_NS / 2.0) clk = ~clk;
  always #(SHIFT_NS / 2.0) pclk = ~pclk;

  if (TOP) begin : g_top
    twr_top dut (
      .clk         (clk),
      .rst_n       (1'b1),
      .pclk        (pclk),
      .presetn     (1'b1),
      .apb_paddr   (12'h0),
      .apb_psel    (1'b0),
      .apb_penable (1'b0),
      .apb_pwrite  (1'b0),
      .apb_pwdata  (32'h0),
      .apb_prdata  (),
      .apb_pready  (),
      .apb_pslverr (),
      .clin_valid  (8'h0),
      .clin_ready  (),
      .clin_last   (8'h0),
      .clin_data   (1024'h0),
      .clout_valid (),
      .clout_ready (8'h0),
      .clout_last  (),
      .clout_data  (),
      .l2r0_in     (512'h0),
      .l2r0_out    (),
      .l2r1_in     (512'h0),
      .l2r1_out    (),
      .test_mode   (test_mode),
      .scan_en     (scan_en),
      .scan_in     (scan_in),
      .scan_out    (scan_out),
      .mbist_en    (1'b0),
      .mbist_done  (),
      .mbist_fail  ()
    );
  end else begin : g_slice
    twr_slice dut (
      .clk            (clk),
      .rst_n          (1'b1),
      .slice_id       (3'd0),
      .clin_valid     (1'b0),
      .clin_ready     (),
      .clin_last      (1'b0),
      .clin_data      (128'h0),
      .clout_valid    (),
      .clout_ready    (1'b0),
      .clout_last     (),
      .clout_data     (),
      .xeg_valid      (),
      .xeg_last       (),
      .xeg_dest       (),
      .xeg_token      (),
      .xeg_bank       (),
      .xeg_data       (),
      .xeg_credit     (1'b0),
      .xin_valid      (1'b0),
      .xin_last       (1'b0),
      .xin_token      (8'h0),
      .xin_bank       (1'b0),
      .xin_data       (128'h0),
      .tok_req_valid  (),
      .tok_req_remote (),
      .tok_req_len    (),
      .tok_req_seq    (),
      .tok_req_last   (),
      .tok_gnt_valid  (1'b0),
      .tok_gnt_dest   (3'd0),
      .tok_gnt_token  (8'h0),
      .tok_gnt_bank   (1'b0),
      .rel_valid      (),
      .cfg_valid      (1'b0),
      .cfg_capacity   (16'h0),
      .stat_in_flits  (),
      .stat_out_flits (),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in),
      .scan_out       (scan_out),
      .mbist_en       (1'b0),
      .mbist_start    (1'b0),
      .mbist_done     (),
      .mbist_fail     (),
      .l2r_in         (512'h0),
      .l2r_out        ()
    );
  end

  // chain table from the netlist: scan port, flops, inversion
  int length [CHAINS];
  bit invert [CHAINS];
  int compared [CHAINS];
  int errors [CHAINS];
  int longest;
  logic [CHAINS-1:0] pattern [$];

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int flops;
    int inverting;
    for (int c = 0; c < CHAINS; c++) length[c] = 0;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN FAIL no +chains table");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN FAIL cannot open %s", path);
    while ($fscanf(file, "%d %d %d", chain, flops, inverting) == 3) begin
      if (chain < 0 || chain >= CHAINS) $fatal(1, "SCAN FAIL chain %0d outside the scan ports", chain);
      length[chain] = flops;
      invert[chain] = inverting[0];
    end
    $fclose(file);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] <= 0) $fatal(1, "SCAN FAIL no length for chain %0d", c);
      if (length[c] > longest) longest = length[c];
    end
  endtask

  // A short burst of data followed by a constant keeps the flops quiet while the burst travels,
  // which makes the shift run many times faster than random data all along.
  initial begin
    int seed;
    int burst;
    int cycles;
    int cycle;
    int total_errors;
    logic expected;
    logic [CHAINS-1:0] past;
    logic [CHAINS-1:0] next;
    read_chains();
    if (!$value$plusargs("burst=%d", burst)) burst = 64;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    cycles = longest + 16 + burst + 16;

    // fixed runs of ones and zeros, random bits, then zeros
    for (int i = 0; i < cycles; i++) begin
      logic [CHAINS-1:0] bits;
      for (int c = 0; c < CHAINS; c++) begin
        if (i < 16) bits[c] = i[2] ^ i[0];
        else if (i < 16 + burst) bits[c] = $urandom_range(1, 0);
        else bits[c] = 1'b0;
      end
      pattern.push_back(bits);
    end
    for (int c = 0; c < CHAINS; c++) begin
      compared[c] = 0;
      errors[c] = 0;
    end

    // inputs change and outputs are sampled at the falling edge
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      next = pattern[cycle];
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c]) begin
          past = pattern[cycle - length[c]];
          expected = past[c] ^ invert[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            errors[c]++;
            if (errors[c] <= 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", c, cycle, scan_out[c], expected);
          end
        end
        scan_in[c] = next[c];
      end
    end

    total_errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d length %0d inverting %0d compared %0d errors %0d", c, length[c], invert[c], compared[c],
               errors[c]);
      total_errors += errors[c];
    end
    if (total_errors == 0) $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycle);
    else $display("SCAN FAIL %0d mismatches", total_errors);
    $finish;
  end

endmodule

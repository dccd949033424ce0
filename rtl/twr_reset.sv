module twr_reset (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic test_mode,
  input  logic mbist_en,
  output logic slice_rst_n,
  output logic slice_mbist_en,
  output logic core_rst,
  output logic func_rst,
  output logic apb_rst,
  output logic apb_rst_clk
);

  // core reset
  logic rst_n_sync;
  logic rst_n_in;

  twr_sync u_rst_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_n_sync)
  );

  assign rst_n_in = test_mode ? rst_n : rst_n_sync;

  // first stage feeds the slices, which register it once more
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n_in;
  end

  // memory test enable
  logic mbist_sync;

  twr_sync u_mbist_sync (
    .clk(clk),
    .d  (mbist_en),
    .q  (mbist_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_in) begin
      slice_mbist_en <= 1'b0;
    end else begin
      slice_mbist_en <= mbist_sync;
    end
  end

  // second stage, level with the slice reset registers
  always_ff @(posedge clk) begin
    core_rst <= !slice_rst_n;
    func_rst <= !slice_rst_n | slice_mbist_en;
  end

  // apb reset
  logic presetn_sync;

  twr_sync u_preset_sync (
    .clk(pclk),
    .d  (presetn),
    .q  (presetn_sync)
  );

  assign apb_rst = test_mode ? !presetn : !presetn_sync;

  // presetn seen from clk, so the core side of the handshakes can wait while the pclk side is reset
  logic presetn_clk_sync;

  twr_sync u_preset_clk_sync (
    .clk(clk),
    .d  (presetn),
    .q  (presetn_clk_sync)
  );

  assign apb_rst_clk = test_mode ? !presetn : !presetn_clk_sync;

endmodule

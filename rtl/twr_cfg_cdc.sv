module twr_cfg_cdc (
  input  logic         pclk,
  input  logic         apb_rst,
  input  logic         clk,
  input  logic         core_rst,
  input  logic         apb_rst_clk,
  input  logic         scan_en,
  input  logic [63:0]  apb_remote_mask,
  input  logic [127:0] apb_capacity,
  input  logic         apb_cfg_write,
  output logic         apb_cfg_busy,
  output logic         apb_loaded,
  output logic [127:0] apb_stat_in_flits,
  output logic [127:0] apb_stat_out_flits,
  output logic         apb_mbist_done,
  output logic         apb_mbist_fail,
  output logic [63:0]  core_remote_mask,
  output logic [127:0] core_capacity,
  output logic         core_loaded,
  input  logic [127:0] stat_in_flits,
  input  logic [127:0] stat_out_flits,
  input  logic         mbist_done,
  input  logic         mbist_fail
);

  // configuration, pclk side
  logic cfg_req_q;
  logic cfg_ack_q;
  logic cfg_ack_sync;
  logic cfg_dirty_q;
  logic loaded_sync;
  logic cfg_busy;
  logic cfg_send;

  twr_sync u_cfg_ack_sync (
    .clk(pclk),
    .d  (cfg_ack_q),
    .q  (cfg_ack_sync)
  );

  twr_sync u_loaded_sync (
    .clk(pclk),
    .d  (core_loaded),
    .q  (loaded_sync)
  );

  assign cfg_busy = cfg_req_q ^ cfg_ack_sync;
  assign cfg_send = !apb_rst & !cfg_busy & (cfg_dirty_q | !loaded_sync);
  assign apb_cfg_busy = cfg_busy | cfg_dirty_q;

  // the reset value of the dirty flag sends the default set when presetn ends
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      cfg_req_q <= 1'b0;
      cfg_dirty_q <= 1'b1;
    end else begin
      cfg_req_q <= cfg_req_q ^ cfg_send;
      cfg_dirty_q <= apb_cfg_write | (cfg_dirty_q & !cfg_send);
    end
  end

  // snapshot, held while busy
  logic         snapshot_clk;
  logic [63:0]  snapshot_remote_mask;
  logic [127:0] snapshot_capacity;

  twr_clock_gate u_snapshot_gate (
    .clk        (pclk),
    .enable     (cfg_send | apb_rst),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  // cleared through the registers, which take their defaults on the same reset edges
  always_ff @(posedge snapshot_clk) begin
    snapshot_remote_mask <= apb_remote_mask;
    snapshot_capacity <= apb_capacity;
  end

  // configuration, clk side
  logic cfg_req_sync;
  logic cfg_capture;

  twr_sync u_cfg_req_sync (
    .clk(clk),
    .d  (cfg_req_q),
    .q  (cfg_req_sync)
  );

  // ack follows req_sync in every cycle, reset or not, so no reset makes or loses an edge. A transfer that lands
  // while either side is in reset is dropped, and the level request asks for the set again.
  always_ff @(posedge clk) begin
    cfg_ack_q <= cfg_req_sync;
  end

  assign cfg_capture = (cfg_req_sync ^ cfg_ack_q) & !core_rst & !apb_rst_clk;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_loaded <= 1'b0;
    end else begin
      core_loaded <= core_loaded | cfg_capture;
    end
  end

  logic core_cfg_clk;

  twr_clock_gate u_core_cfg_gate (
    .clk        (clk),
    .enable     (cfg_capture | core_rst),
    .test_enable(scan_en),
    .gated_clk  (core_cfg_clk)
  );

  always_ff @(posedge core_cfg_clk) begin
    if (core_rst) begin
      core_remote_mask <= 64'd0;
      core_capacity <= 128'd0;
    end else begin
      core_remote_mask <= snapshot_remote_mask;
      core_capacity <= snapshot_capacity;
    end
  end

  // status, clk side
  logic status_req_q;
  logic status_ack_q;
  logic status_ack_sync;
  logic status_send;

  twr_sync u_status_ack_sync (
    .clk(clk),
    .d  (status_ack_q),
    .q  (status_ack_sync)
  );

  assign status_send = !core_rst & !apb_rst_clk & (status_req_q == status_ack_sync);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      status_req_q <= 1'b0;
    end else begin
      status_req_q <= status_req_q ^ status_send;
    end
  end

  // no reset: a core reset must not change the snapshot while the pclk side may be capturing it
  logic         status_clk;
  logic         status_loaded;
  logic [127:0] status_in_flits;
  logic [127:0] status_out_flits;

  twr_clock_gate u_status_gate (
    .clk        (clk),
    .enable     (status_send),
    .test_enable(scan_en),
    .gated_clk  (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_loaded <= core_loaded;
    status_in_flits <= stat_in_flits;
    status_out_flits <= stat_out_flits;
  end

  // status, pclk side
  logic status_req_sync;
  logic status_capture;

  twr_sync u_status_req_sync (
    .clk(pclk),
    .d  (status_req_q),
    .q  (status_req_sync)
  );

  always_ff @(posedge pclk) begin
    status_ack_q <= status_req_sync;
  end

  assign status_capture = (status_req_sync ^ status_ack_q) & !apb_rst;

  // A core reset clears loaded and the counters but stops the clk half from sending, so the copy is cleared
  // while the synchronized loaded is low. Sets captured before the reset are then never read after it.
  logic status_clear;
  logic apb_status_clk;

  assign status_clear = apb_rst | !loaded_sync;

  twr_clock_gate u_apb_status_gate (
    .clk        (pclk),
    .enable     (status_capture | status_clear),
    .test_enable(scan_en),
    .gated_clk  (apb_status_clk)
  );

  always_ff @(posedge apb_status_clk) begin
    if (status_clear) begin
      apb_loaded <= 1'b0;
      apb_stat_in_flits <= 128'd0;
      apb_stat_out_flits <= 128'd0;
    end else begin
      apb_loaded <= status_loaded;
      apb_stat_in_flits <= status_in_flits;
      apb_stat_out_flits <= status_out_flits;
    end
  end

  // memory test result
  twr_sync u_mbist_done_sync (
    .clk(pclk),
    .d  (mbist_done),
    .q  (apb_mbist_done)
  );

  twr_sync u_mbist_fail_sync (
    .clk(pclk),
    .d  (mbist_fail),
    .q  (apb_mbist_fail)
  );

endmodule

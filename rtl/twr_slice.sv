module twr_slice #(
  parameter int WINDOW_DEPTH = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,
  input  logic         clin_valid,
  output logic         clin_ready,
  input  logic         clin_last,
  input  logic [127:0] clin_data,
  output logic         clout_valid,
  input  logic         clout_ready,
  output logic         clout_last,
  output logic [127:0] clout_data,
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
  output logic         tok_req_valid,
  output logic         tok_req_remote,
  output logic [3:0]   tok_req_len,
  output logic [15:0]  tok_req_seq,
  output logic         tok_req_last,
  input  logic         tok_gnt_valid,
  input  logic [2:0]   tok_gnt_dest,
  input  logic [7:0]   tok_gnt_token,
  input  logic         tok_gnt_bank,
  output logic         rel_valid,
  input  logic         cfg_valid,
  input  logic [15:0]  cfg_capacity,
  output logic [15:0]  stat_in_flits,
  output logic [15:0]  stat_out_flits,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         mbist_en,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail,
  input  logic [511:0] l2r_in,
  output logic [511:0] l2r_out
);

  // resets
  logic rst_n_q;
  logic bist_rst;
  logic mbist_en_q;
  logic mbist_start_q;
  logic rst;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // in test mode the reset follows the pin, so that scan capture controls it
  assign bist_rst = test_mode ? !rst_n : !rst_n_q;

  // mbist_en is registered without a reset, so a slice whose core reset ends while the memory test
  // is still enabled stays in functional reset on the same edge as the top
  always_ff @(posedge clk) begin
    mbist_en_q <= mbist_en;
  end

  always_ff @(posedge clk) begin
    if (bist_rst) begin
      mbist_start_q <= 1'b0;
    end else begin
      mbist_start_q <= mbist_start;
    end
  end

  // functional logic is held in reset while the memory test runs
  assign rst = bist_rst | mbist_en_q;

  // configuration
  logic        cfg_valid_q;
  logic [15:0] cfg_capacity_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid_q <= 1'b0;
      cfg_capacity_q <= 16'd0;
    end else begin
      cfg_valid_q <= cfg_valid;
      cfg_capacity_q <= cfg_capacity;
    end
  end

  // send side
  logic         in_flit;
  logic         pack_valid;
  logic         pack_ready;
  logic         pack_header;
  logic         pack_new_patch;
  logic         pack_take;
  logic [127:0] pack_data;
  logic [1:0]   pack_shift;
  logic [1:0]   pack_fill;
  logic         pack_last;
  logic [15:0]  pack_first_point;
  logic [11:0]  pack_batch_index;
  logic [5:0]   pack_count;
  logic [3:0]   pack_len;
  logic         pack_remote;
  logic         pack_patch_last;
  logic         egress_valid;
  logic         egress_ready;
  logic         egress_first;
  logic         egress_last;
  logic [127:0] egress_data;
  logic [2:0]   egress_dest;
  logic [7:0]   egress_token;
  logic         egress_bank;
  logic         local_valid;
  logic         local_ready;
  logic         local_last;
  logic [127:0] local_data;
  logic [7:0]   local_token;
  logic         local_bank;

  twr_ingress #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_ingress (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid_q),
    .cfg_capacity    (cfg_capacity_q),
    .clin_valid      (clin_valid),
    .clin_ready      (clin_ready),
    .clin_last       (clin_last),
    .clin_data       (clin_data),
    .in_flit         (in_flit),
    .pack_valid      (pack_valid),
    .pack_ready      (pack_ready),
    .pack_header     (pack_header),
    .pack_new_patch  (pack_new_patch),
    .pack_take       (pack_take),
    .pack_data       (pack_data),
    .pack_shift      (pack_shift),
    .pack_fill       (pack_fill),
    .pack_last       (pack_last),
    .pack_first_point(pack_first_point),
    .pack_batch_index(pack_batch_index),
    .pack_count      (pack_count),
    .pack_len        (pack_len),
    .pack_remote     (pack_remote),
    .pack_patch_last (pack_patch_last)
  );

  twr_packer #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_packer (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .slice_id        (slice_id),
    .pack_valid      (pack_valid),
    .pack_ready      (pack_ready),
    .pack_header     (pack_header),
    .pack_new_patch  (pack_new_patch),
    .pack_take       (pack_take),
    .pack_data       (pack_data),
    .pack_shift      (pack_shift),
    .pack_fill       (pack_fill),
    .pack_last       (pack_last),
    .pack_first_point(pack_first_point),
    .pack_batch_index(pack_batch_index),
    .pack_count      (pack_count),
    .pack_len        (pack_len),
    .pack_remote     (pack_remote),
    .pack_patch_last (pack_patch_last),
    .tok_req_valid   (tok_req_valid),
    .tok_req_remote  (tok_req_remote),
    .tok_req_len     (tok_req_len),
    .tok_req_seq     (tok_req_seq),
    .tok_req_last    (tok_req_last),
    .tok_gnt_valid   (tok_gnt_valid),
    .tok_gnt_dest    (tok_gnt_dest),
    .tok_gnt_token   (tok_gnt_token),
    .tok_gnt_bank    (tok_gnt_bank),
    .egress_valid    (egress_valid),
    .egress_ready    (egress_ready),
    .egress_first    (egress_first),
    .egress_last     (egress_last),
    .egress_data     (egress_data),
    .egress_dest     (egress_dest),
    .egress_token    (egress_token),
    .egress_bank     (egress_bank),
    .local_valid     (local_valid),
    .local_ready     (local_ready),
    .local_last      (local_last),
    .local_data      (local_data),
    .local_token     (local_token),
    .local_bank      (local_bank)
  );

  // exchange port
  logic         rx_valid;
  logic         rx_last;
  logic [7:0]   rx_token;
  logic         rx_bank;
  logic [127:0] rx_data;
  logic         rel_pulse;
  logic         local_take;
  logic         local_rx_valid;
  logic         local_rx_last;
  logic [7:0]   local_rx_token;
  logic         local_rx_bank;
  logic [127:0] local_rx_data;

  twr_xport u_xport (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .egress_valid  (egress_valid),
    .egress_ready  (egress_ready),
    .egress_first  (egress_first),
    .egress_last   (egress_last),
    .egress_data   (egress_data),
    .egress_dest   (egress_dest),
    .egress_token  (egress_token),
    .egress_bank   (egress_bank),
    .xeg_valid     (xeg_valid),
    .xeg_last      (xeg_last),
    .xeg_dest      (xeg_dest),
    .xeg_token     (xeg_token),
    .xeg_bank      (xeg_bank),
    .xeg_data      (xeg_data),
    .xeg_credit    (xeg_credit),
    .xin_valid     (xin_valid),
    .xin_last      (xin_last),
    .xin_token     (xin_token),
    .xin_bank      (xin_bank),
    .xin_data      (xin_data),
    .local_valid   (local_valid),
    .local_ready   (local_ready),
    .local_last    (local_last),
    .local_data    (local_data),
    .local_token   (local_token),
    .local_bank    (local_bank),
    .rx_valid      (rx_valid),
    .rx_last       (rx_last),
    .rx_token      (rx_token),
    .rx_bank       (rx_bank),
    .rx_data       (rx_data),
    .local_take    (local_take),
    .local_rx_valid(local_rx_valid),
    .local_rx_last (local_rx_last),
    .local_rx_token(local_rx_token),
    .local_rx_bank (local_rx_bank),
    .local_rx_data (local_rx_data),
    .rel_pulse     (rel_pulse),
    .rel_valid     (rel_valid)
  );

  // receive side
  logic out_flit;

  twr_xbuf #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_xbuf (
    .clk           (clk),
    .rst           (rst),
    .bist_rst      (bist_rst),
    .scan_en       (scan_en),
    .rx_valid      (rx_valid),
    .rx_last       (rx_last),
    .rx_token      (rx_token),
    .rx_bank       (rx_bank),
    .rx_data       (rx_data),
    .local_rx_valid(local_rx_valid),
    .local_rx_last (local_rx_last),
    .local_rx_token(local_rx_token),
    .local_rx_bank (local_rx_bank),
    .local_rx_data (local_rx_data),
    .local_take    (local_take),
    .rel_pulse     (rel_pulse),
    .clout_valid   (clout_valid),
    .clout_ready   (clout_ready),
    .clout_last    (clout_last),
    .clout_data    (clout_data),
    .out_flit      (out_flit),
    .mbist_en      (mbist_en_q),
    .mbist_start   (mbist_start_q),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // return bus
  twr_l2r_stage u_l2r (
    .clk    (clk),
    .bus_in (l2r_in),
    .bus_out(l2r_out)
  );

  // flit counters
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_in_flits <= 16'd0;
      stat_out_flits <= 16'd0;
    end else begin
      stat_in_flits <= stat_in_flits + 16'(in_flit);
      stat_out_flits <= stat_out_flits + 16'(out_flit);
    end
  end

  // chains are stitched by the flow
  assign scan_out = 4'd0;

endmodule

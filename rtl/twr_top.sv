module twr_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,
  input  logic [11:0]   apb_paddr,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  input  logic [7:0]    clin_valid,
  output logic [7:0]    clin_ready,
  input  logic [7:0]    clin_last,
  input  logic [1023:0] clin_data,
  output logic [7:0]    clout_valid,
  input  logic [7:0]    clout_ready,
  output logic [7:0]    clout_last,
  output logic [1023:0] clout_data,
  input  logic [511:0]  l2r0_in,
  output logic [511:0]  l2r0_out,
  input  logic [511:0]  l2r1_in,
  output logic [511:0]  l2r1_out,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [34:0]   scan_in,
  output logic [34:0]   scan_out,
  input  logic          mbist_en,
  output logic          mbist_done,
  output logic          mbist_fail
);

  // resets
  logic slice_rst_n;
  logic slice_mbist_en;
  logic core_rst;
  logic func_rst;
  logic apb_rst;
  logic apb_rst_clk;

  twr_reset u_reset (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .test_mode     (test_mode),
    .mbist_en      (mbist_en),
    .slice_rst_n   (slice_rst_n),
    .slice_mbist_en(slice_mbist_en),
    .core_rst      (core_rst),
    .func_rst      (func_rst),
    .apb_rst       (apb_rst),
    .apb_rst_clk   (apb_rst_clk)
  );

  // slice side signals, slice s at its own index
  logic [7:0]    xeg_valid;
  logic [7:0]    xeg_last;
  logic [23:0]   xeg_dest;
  logic [63:0]   xeg_token;
  logic [7:0]    xeg_bank;
  logic [1023:0] xeg_data;
  logic [7:0]    xeg_credit;
  logic [7:0]    xin_valid;
  logic [7:0]    xin_last;
  logic [63:0]   xin_token;
  logic [7:0]    xin_bank;
  logic [1023:0] xin_data;
  logic [7:0]    tok_req_valid;
  logic [7:0]    tok_req_remote;
  logic [31:0]   tok_req_len;
  logic [127:0]  tok_req_seq;
  logic [7:0]    tok_req_last;
  logic [7:0]    tok_gnt_valid;
  logic [23:0]   tok_gnt_dest;
  logic [63:0]   tok_gnt_token;
  logic [7:0]    tok_gnt_bank;
  logic [7:0]    rel_valid;
  logic          cfg_valid;
  logic [127:0]  cfg_capacity;
  logic [63:0]   cfg_remote_mask;
  logic [127:0]  stat_in_flits;
  logic [127:0]  stat_out_flits;
  logic          mbist_start;
  logic [7:0]    slice_mbist_done;
  logic [7:0]    slice_mbist_fail;
  logic [511:0]  l2r0_hop [3];
  logic [511:0]  l2r1_hop [3];

  // slices, lower row 0 to 3 and upper row 4 to 7, west to east
  twr_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .slice_id      (3'd0),
    .clin_valid    (clin_valid[0]),
    .clin_ready    (clin_ready[0]),
    .clin_last     (clin_last[0]),
    .clin_data     (clin_data[127:0]),
    .clout_valid   (clout_valid[0]),
    .clout_ready   (clout_ready[0]),
    .clout_last    (clout_last[0]),
    .clout_data    (clout_data[127:0]),
    .xeg_valid     (xeg_valid[0]),
    .xeg_last      (xeg_last[0]),
    .xeg_dest      (xeg_dest[2:0]),
    .xeg_token     (xeg_token[7:0]),
    .xeg_bank      (xeg_bank[0]),
    .xeg_data      (xeg_data[127:0]),
    .xeg_credit    (xeg_credit[0]),
    .xin_valid     (xin_valid[0]),
    .xin_last      (xin_last[0]),
    .xin_token     (xin_token[7:0]),
    .xin_bank      (xin_bank[0]),
    .xin_data      (xin_data[127:0]),
    .tok_req_valid (tok_req_valid[0]),
    .tok_req_remote(tok_req_remote[0]),
    .tok_req_len   (tok_req_len[3:0]),
    .tok_req_seq   (tok_req_seq[15:0]),
    .tok_req_last  (tok_req_last[0]),
    .tok_gnt_valid (tok_gnt_valid[0]),
    .tok_gnt_dest  (tok_gnt_dest[2:0]),
    .tok_gnt_token (tok_gnt_token[7:0]),
    .tok_gnt_bank  (tok_gnt_bank[0]),
    .rel_valid     (rel_valid[0]),
    .cfg_valid     (cfg_valid),
    .cfg_capacity  (cfg_capacity[15:0]),
    .stat_in_flits (stat_in_flits[15:0]),
    .stat_out_flits(stat_out_flits[15:0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .mbist_en      (slice_mbist_en),
    .mbist_start   (mbist_start),
    .mbist_done    (slice_mbist_done[0]),
    .mbist_fail    (slice_mbist_fail[0]),
    .l2r_in        (l2r0_in),
    .l2r_out       (l2r0_hop[0])
  );

  twr_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .slice_id      (3'd1),
    .clin_valid    (clin_valid[1]),
    .clin_ready    (clin_ready[1]),
    .clin_last     (clin_last[1]),
    .clin_data     (clin_data[255:128]),
    .clout_valid   (clout_valid[1]),
    .clout_ready   (clout_ready[1]),
    .clout_last    (clout_last[1]),
    .clout_data    (clout_data[255:128]),
    .xeg_valid     (xeg_valid[1]),
    .xeg_last      (xeg_last[1]),
    .xeg_dest      (xeg_dest[5:3]),
    .xeg_token     (xeg_token[15:8]),
    .xeg_bank      (xeg_bank[1]),
    .xeg_data      (xeg_data[255:128]),
    .xeg_credit    (xeg_credit[1]),
    .xin_valid     (xin_valid[1]),
    .xin_last      (xin_last[1]),
    .xin_token     (xin_token[15:8]),
    .xin_bank      (xin_bank[1]),
    .xin_data      (xin_data[255:128]),
    .tok_req_valid (tok_req_valid[1]),
    .tok_req_remote(tok_req_remote[1]),
    .tok_req_len   (tok_req_len[7:4]),
    .tok_req_seq   (tok_req_seq[31:16]),
    .tok_req_last  (tok_req_last[1]),
    .tok_gnt_valid (tok_gnt_valid[1]),
    .tok_gnt_dest  (tok_gnt_dest[5:3]),
    .tok_gnt_token (tok_gnt_token[15:8]),
    .tok_gnt_bank  (tok_gnt_bank[1]),
    .rel_valid     (rel_valid[1]),
    .cfg_valid     (cfg_valid),
    .cfg_capacity  (cfg_capacity[31:16]),
    .stat_in_flits (stat_in_flits[31:16]),
    .stat_out_flits(stat_out_flits[31:16]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .mbist_en      (slice_mbist_en),
    .mbist_start   (mbist_start),
    .mbist_done    (slice_mbist_done[1]),
    .mbist_fail    (slice_mbist_fail[1]),
    .l2r_in        (l2r0_hop[0]),
    .l2r_out       (l2r0_hop[1])
  );

  twr_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .slice_id      (3'd2),
    .clin_valid    (clin_valid[2]),
    .clin_ready    (clin_ready[2]),
    .clin_last     (clin_last[2]),
    .clin_data     (clin_data[383:256]),
    .clout_valid   (clout_valid[2]),
    .clout_ready   (clout_ready[2]),
    .clout_last    (clout_last[2]),
    .clout_data    (clout_data[383:256]),
    .xeg_valid     (xeg_valid[2]),
    .xeg_last      (xeg_last[2]),
    .xeg_dest      (xeg_dest[8:6]),
    .xeg_token     (xeg_token[23:16]),
    .xeg_bank      (xeg_bank[2]),
    .xeg_data      (xeg_data[383:256]),
    .xeg_credit    (xeg_credit[2]),
    .xin_valid     (xin_valid[2]),
    .xin_last      (xin_last[2]),
    .xin_token     (xin_token[23:16]),
    .xin_bank      (xin_bank[2]),
    .xin_data      (xin_data[383:256]),
    .tok_req_valid (tok_req_valid[2]),
    .tok_req_remote(tok_req_remote[2]),
    .tok_req_len   (tok_req_len[11:8]),
    .tok_req_seq   (tok_req_seq[47:32]),
    .tok_req_last  (tok_req_last[2]),
    .tok_gnt_valid (tok_gnt_valid[2]),
    .tok_gnt_dest  (tok_gnt_dest[8:6]),
    .tok_gnt_token (tok_gnt_token[23:16]),
    .tok_gnt_bank  (tok_gnt_bank[2]),
    .rel_valid     (rel_valid[2]),
    .cfg_valid     (cfg_valid),
    .cfg_capacity  (cfg_capacity[47:32]),
    .stat_in_flits (stat_in_flits[47:32]),
    .stat_out_flits(stat_out_flits[47:32]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .mbist_en      (slice_mbist_en),
    .mbist_start   (mbist_start),
    .mbist_done    (slice_mbist_done[2]),
    .mbist_fail    (slice_mbist_fail[2]),
    .l2r_in        (l2r0_hop[1]),
    .l2r_out       (l2r0_hop[2])
  );

  twr_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .slice_id      (3'd3),
    .clin_valid    (clin_valid[3]),
    .clin_ready    (clin_ready[3]),
    .clin_last     (clin_last[3]),
    .clin_data     (clin_data[511:384]),
    .clout_valid   (clout_valid[3]),
    .clout_ready   (clout_ready[3]),
    .clout_last    (clout_last[3]),
    .clout_data    (clout_data[511:384]),
    .xeg_valid     (xeg_valid[3]),
    .xeg_last      (xeg_last[3]),
    .xeg_dest      (xeg_dest[11:9]),
    .xeg_token     (xeg_token[31:24]),
    .xeg_bank      (xeg_bank[3]),
    .xeg_data      (xeg_data[511:384]),
    .xeg_credit    (xeg_credit[3]),
    .xin_valid     (xin_valid[3]),
    .xin_last      (xin_last[3]),
    .xin_token     (xin_token[31:24]),
    .xin_bank      (xin_bank[3]),
    .xin_data      (xin_data[511:384]),
    .tok_req_valid (tok_req_valid[3]),
    .tok_req_remote(tok_req_remote[3]),
    .tok_req_len   (tok_req_len[15:12]),
    .tok_req_seq   (tok_req_seq[63:48]),
    .tok_req_last  (tok_req_last[3]),
    .tok_gnt_valid (tok_gnt_valid[3]),
    .tok_gnt_dest  (tok_gnt_dest[11:9]),
    .tok_gnt_token (tok_gnt_token[31:24]),
    .tok_gnt_bank  (tok_gnt_bank[3]),
    .rel_valid     (rel_valid[3]),
    .cfg_valid     (cfg_valid),
    .cfg_capacity  (cfg_capacity[63:48]),
    .stat_in_flits (stat_in_flits[63:48]),
    .stat_out_flits(stat_out_flits[63:48]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .mbist_en      (slice_mbist_en),
    .mbist_start   (mbist_start),
    .mbist_done    (slice_mbist_done[3]),
    .mbist_fail    (slice_mbist_fail[3]),
    .l2r_in        (l2r0_hop[2]),
    .l2r_out       (l2r0_out)
  );

  twr_slice u_slice4 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .slice_id      (3'd4),
    .clin_valid    (clin_valid[4]),
    .clin_ready    (clin_ready[4]),
    .clin_last     (clin_last[4]),
    .clin_data     (clin_data[639:512]),
    .clout_valid   (clout_valid[4]),
    .clout_ready   (clout_ready[4]),
    .clout_last    (clout_last[4]),
    .clout_data    (clout_data[639:512]),
    .xeg_valid     (xeg_valid[4]),
    .xeg_last      (xeg_last[4]),
    .xeg_dest      (xeg_dest[14:12]),
    .xeg_token     (xeg_token[39:32]),
    .xeg_bank      (xeg_bank[4]),
    .xeg_data      (xeg_data[639:512]),
    .xeg_credit    (xeg_credit[4]),
    .xin_valid     (xin_valid[4]),
    .xin_last      (xin_last[4]),
    .xin_token     (xin_token[39:32]),
    .xin_bank      (xin_bank[4]),
    .xin_data      (xin_data[639:512]),
    .tok_req_valid (tok_req_valid[4]),
    .tok_req_remote(tok_req_remote[4]),
    .tok_req_len   (tok_req_len[19:16]),
    .tok_req_seq   (tok_req_seq[79:64]),
    .tok_req_last  (tok_req_last[4]),
    .tok_gnt_valid (tok_gnt_valid[4]),
    .tok_gnt_dest  (tok_gnt_dest[14:12]),
    .tok_gnt_token (tok_gnt_token[39:32]),
    .tok_gnt_bank  (tok_gnt_bank[4]),
    .rel_valid     (rel_valid[4]),
    .cfg_valid     (cfg_valid),
    .cfg_capacity  (cfg_capacity[79:64]),
    .stat_in_flits (stat_in_flits[79:64]),
    .stat_out_flits(stat_out_flits[79:64]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .mbist_en      (slice_mbist_en),
    .mbist_start   (mbist_start),
    .mbist_done    (slice_mbist_done[4]),
    .mbist_fail    (slice_mbist_fail[4]),
    .l2r_in        (l2r1_in),
    .l2r_out       (l2r1_hop[0])
  );

  twr_slice u_slice5 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .slice_id      (3'd5),
    .clin_valid    (clin_valid[5]),
    .clin_ready    (clin_ready[5]),
    .clin_last     (clin_last[5]),
    .clin_data     (clin_data[767:640]),
    .clout_valid   (clout_valid[5]),
    .clout_ready   (clout_ready[5]),
    .clout_last    (clout_last[5]),
    .clout_data    (clout_data[767:640]),
    .xeg_valid     (xeg_valid[5]),
    .xeg_last      (xeg_last[5]),
    .xeg_dest      (xeg_dest[17:15]),
    .xeg_token     (xeg_token[47:40]),
    .xeg_bank      (xeg_bank[5]),
    .xeg_data      (xeg_data[767:640]),
    .xeg_credit    (xeg_credit[5]),
    .xin_valid     (xin_valid[5]),
    .xin_last      (xin_last[5]),
    .xin_token     (xin_token[47:40]),
    .xin_bank      (xin_bank[5]),
    .xin_data      (xin_data[767:640]),
    .tok_req_valid (tok_req_valid[5]),
    .tok_req_remote(tok_req_remote[5]),
    .tok_req_len   (tok_req_len[23:20]),
    .tok_req_seq   (tok_req_seq[95:80]),
    .tok_req_last  (tok_req_last[5]),
    .tok_gnt_valid (tok_gnt_valid[5]),
    .tok_gnt_dest  (tok_gnt_dest[17:15]),
    .tok_gnt_token (tok_gnt_token[47:40]),
    .tok_gnt_bank  (tok_gnt_bank[5]),
    .rel_valid     (rel_valid[5]),
    .cfg_valid     (cfg_valid),
    .cfg_capacity  (cfg_capacity[95:80]),
    .stat_in_flits (stat_in_flits[95:80]),
    .stat_out_flits(stat_out_flits[95:80]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20]),
    .mbist_en      (slice_mbist_en),
    .mbist_start   (mbist_start),
    .mbist_done    (slice_mbist_done[5]),
    .mbist_fail    (slice_mbist_fail[5]),
    .l2r_in        (l2r1_hop[0]),
    .l2r_out       (l2r1_hop[1])
  );

  twr_slice u_slice6 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .slice_id      (3'd6),
    .clin_valid    (clin_valid[6]),
    .clin_ready    (clin_ready[6]),
    .clin_last     (clin_last[6]),
    .clin_data     (clin_data[895:768]),
    .clout_valid   (clout_valid[6]),
    .clout_ready   (clout_ready[6]),
    .clout_last    (clout_last[6]),
    .clout_data    (clout_data[895:768]),
    .xeg_valid     (xeg_valid[6]),
    .xeg_last      (xeg_last[6]),
    .xeg_dest      (xeg_dest[20:18]),
    .xeg_token     (xeg_token[55:48]),
    .xeg_bank      (xeg_bank[6]),
    .xeg_data      (xeg_data[895:768]),
    .xeg_credit    (xeg_credit[6]),
    .xin_valid     (xin_valid[6]),
    .xin_last      (xin_last[6]),
    .xin_token     (xin_token[55:48]),
    .xin_bank      (xin_bank[6]),
    .xin_data      (xin_data[895:768]),
    .tok_req_valid (tok_req_valid[6]),
    .tok_req_remote(tok_req_remote[6]),
    .tok_req_len   (tok_req_len[27:24]),
    .tok_req_seq   (tok_req_seq[111:96]),
    .tok_req_last  (tok_req_last[6]),
    .tok_gnt_valid (tok_gnt_valid[6]),
    .tok_gnt_dest  (tok_gnt_dest[20:18]),
    .tok_gnt_token (tok_gnt_token[55:48]),
    .tok_gnt_bank  (tok_gnt_bank[6]),
    .rel_valid     (rel_valid[6]),
    .cfg_valid     (cfg_valid),
    .cfg_capacity  (cfg_capacity[111:96]),
    .stat_in_flits (stat_in_flits[111:96]),
    .stat_out_flits(stat_out_flits[111:96]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24]),
    .mbist_en      (slice_mbist_en),
    .mbist_start   (mbist_start),
    .mbist_done    (slice_mbist_done[6]),
    .mbist_fail    (slice_mbist_fail[6]),
    .l2r_in        (l2r1_hop[1]),
    .l2r_out       (l2r1_hop[2])
  );

  twr_slice u_slice7 (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .slice_id      (3'd7),
    .clin_valid    (clin_valid[7]),
    .clin_ready    (clin_ready[7]),
    .clin_last     (clin_last[7]),
    .clin_data     (clin_data[1023:896]),
    .clout_valid   (clout_valid[7]),
    .clout_ready   (clout_ready[7]),
    .clout_last    (clout_last[7]),
    .clout_data    (clout_data[1023:896]),
    .xeg_valid     (xeg_valid[7]),
    .xeg_last      (xeg_last[7]),
    .xeg_dest      (xeg_dest[23:21]),
    .xeg_token     (xeg_token[63:56]),
    .xeg_bank      (xeg_bank[7]),
    .xeg_data      (xeg_data[1023:896]),
    .xeg_credit    (xeg_credit[7]),
    .xin_valid     (xin_valid[7]),
    .xin_last      (xin_last[7]),
    .xin_token     (xin_token[63:56]),
    .xin_bank      (xin_bank[7]),
    .xin_data      (xin_data[1023:896]),
    .tok_req_valid (tok_req_valid[7]),
    .tok_req_remote(tok_req_remote[7]),
    .tok_req_len   (tok_req_len[31:28]),
    .tok_req_seq   (tok_req_seq[127:112]),
    .tok_req_last  (tok_req_last[7]),
    .tok_gnt_valid (tok_gnt_valid[7]),
    .tok_gnt_dest  (tok_gnt_dest[23:21]),
    .tok_gnt_token (tok_gnt_token[63:56]),
    .tok_gnt_bank  (tok_gnt_bank[7]),
    .rel_valid     (rel_valid[7]),
    .cfg_valid     (cfg_valid),
    .cfg_capacity  (cfg_capacity[127:112]),
    .stat_in_flits (stat_in_flits[127:112]),
    .stat_out_flits(stat_out_flits[127:112]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28]),
    .mbist_en      (slice_mbist_en),
    .mbist_start   (mbist_start),
    .mbist_done    (slice_mbist_done[7]),
    .mbist_fail    (slice_mbist_fail[7]),
    .l2r_in        (l2r1_hop[2]),
    .l2r_out       (l2r1_out)
  );

  // exchange
  twr_xbar u_xbar (
    .clk      (clk),
    .rst      (func_rst),
    .scan_en  (scan_en),
    .in_valid (xeg_valid),
    .in_last  (xeg_last),
    .in_dest  (xeg_dest),
    .in_token (xeg_token),
    .in_bank  (xeg_bank),
    .in_data  (xeg_data),
    .in_credit(xeg_credit),
    .out_valid(xin_valid),
    .out_last (xin_last),
    .out_token(xin_token),
    .out_bank (xin_bank),
    .out_data (xin_data)
  );

  // tokens
  twr_token_alloc u_token_alloc (
    .clk        (clk),
    .rst        (func_rst),
    .scan_en    (scan_en),
    .remote_mask(cfg_remote_mask),
    .req_valid  (tok_req_valid),
    .req_remote (tok_req_remote),
    .req_len    (tok_req_len),
    .req_seq    (tok_req_seq),
    .req_last   (tok_req_last),
    .rel_valid  (rel_valid),
    .gnt_valid  (tok_gnt_valid),
    .gnt_dest   (tok_gnt_dest),
    .gnt_token  (tok_gnt_token),
    .gnt_bank   (tok_gnt_bank)
  );

  // registers and clock crossings
  logic [63:0]  apb_remote_mask;
  logic [127:0] apb_capacity;
  logic         apb_cfg_write;
  logic         apb_cfg_busy;
  logic         apb_loaded;
  logic         apb_mbist_done;
  logic         apb_mbist_fail;
  logic [127:0] apb_stat_in_flits;
  logic [127:0] apb_stat_out_flits;

  twr_apb_regs u_apb_regs (
    .pclk          (pclk),
    .rst           (apb_rst),
    .scan_en       (scan_en),
    .paddr         (apb_paddr),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .remote_mask   (apb_remote_mask),
    .capacity      (apb_capacity),
    .cfg_write     (apb_cfg_write),
    .cfg_busy      (apb_cfg_busy),
    .cfg_loaded    (apb_loaded),
    .mbist_done    (apb_mbist_done),
    .mbist_fail    (apb_mbist_fail),
    .stat_in_flits (apb_stat_in_flits),
    .stat_out_flits(apb_stat_out_flits)
  );

  twr_cfg_cdc u_cfg_cdc (
    .pclk              (pclk),
    .apb_rst           (apb_rst),
    .clk               (clk),
    .core_rst          (core_rst),
    .apb_rst_clk       (apb_rst_clk),
    .scan_en           (scan_en),
    .apb_remote_mask   (apb_remote_mask),
    .apb_capacity      (apb_capacity),
    .apb_cfg_write     (apb_cfg_write),
    .apb_cfg_busy      (apb_cfg_busy),
    .apb_loaded        (apb_loaded),
    .apb_stat_in_flits (apb_stat_in_flits),
    .apb_stat_out_flits(apb_stat_out_flits),
    .apb_mbist_done    (apb_mbist_done),
    .apb_mbist_fail    (apb_mbist_fail),
    .core_remote_mask  (cfg_remote_mask),
    .core_capacity     (cfg_capacity),
    .core_loaded       (cfg_valid),
    .stat_in_flits     (stat_in_flits),
    .stat_out_flits    (stat_out_flits),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail)
  );

  // memory test
  twr_test_ctrl u_test_ctrl (
    .clk        (clk),
    .rst        (core_rst),
    .mbist_en   (slice_mbist_en),
    .mbist_start(mbist_start),
    .slice_done (slice_mbist_done),
    .slice_fail (slice_mbist_fail),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // the top's own chains are stitched by the flow
  assign scan_out[34:32] = 3'd0;

endmodule

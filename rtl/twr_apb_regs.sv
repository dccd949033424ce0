module twr_apb_regs #(
  parameter int WINDOW_DEPTH = 64
) (
  input  logic         pclk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic [63:0]  remote_mask,
  output logic [127:0] capacity,
  output logic         cfg_write,
  input  logic         cfg_busy,
  input  logic         cfg_loaded,
  input  logic         mbist_done,
  input  logic         mbist_fail,
  input  logic [127:0] stat_in_flits,
  input  logic [127:0] stat_out_flits
);

  localparam int SLOT_FLITS = 2 * (256 / WINDOW_DEPTH);
  localparam logic [31:0] ID_VALUE = 32'h5457_5201;
  localparam logic [31:0] WINDOW_VALUE = {16'd0, 8'(SLOT_FLITS), 8'(WINDOW_DEPTH)};

  // decode
  logic [4:0] word;
  logic       in_range;
  logic       is_id;
  logic       is_status;
  logic       is_window;
  logic       is_slice_cfg;
  logic       is_slice_stat;
  logic       mapped;
  logic [2:0] slice;

  assign word = paddr[6:2];
  assign slice = paddr[4:2];
  assign in_range = (paddr[11:7] == 5'd0) & (paddr[1:0] == 2'd0);
  assign is_id = in_range & (word == 5'd0);
  assign is_status = in_range & (word == 5'd1);
  assign is_window = in_range & (word == 5'd2);
  assign is_slice_cfg = in_range & ((word[4:2] == 3'b001) | (word[4:2] == 3'b010));
  assign is_slice_stat = in_range & (word[4:3] == 2'b10);
  assign mapped = is_id | is_status | is_window | is_slice_cfg | is_slice_stat;

  // SLICE_CFG[s] sits at words 4 + s
  logic [2:0] cfg_slice;

  assign cfg_slice = 3'(word - 5'd4);

  // zero wait states once out of reset
  assign pready = !rst;
  assign pslverr = psel & penable & !mapped;

  // configuration registers
  logic       access_write;
  logic [7:0] slice_write;

  assign access_write = psel & penable & pwrite & !rst & is_slice_cfg;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slice_write[s] = access_write & (cfg_slice == 3'(s));
    end
  end

  assign cfg_write = access_write;

  logic [7:0]  mask_data;
  logic [15:0] capacity_data;

  assign mask_data = rst ? 8'd0 : pwdata[7:0];
  assign capacity_data = rst ? 16'd0 : pwdata[31:16];

  for (genvar s = 0; s < 8; s++) begin : g_slice_cfg
    logic        cfg_clk;
    logic [7:0]  mask_q;
    logic [15:0] capacity_q;

    twr_clock_gate u_cfg_gate (
      .clk        (pclk),
      .enable     (slice_write[s] | rst),
      .test_enable(scan_en),
      .gated_clk  (cfg_clk)
    );

    always_ff @(posedge cfg_clk) begin
      mask_q <= mask_data;
      capacity_q <= capacity_data;
    end

    assign remote_mask[8*s +: 8] = mask_q;
    assign capacity[16*s +: 16] = capacity_q;
  end

  // read data
  logic [31:0] slice_cfg_value;
  logic [31:0] slice_stat_value;

  always_comb begin
    slice_cfg_value = '0;
    slice_stat_value = '0;
    for (int s = 0; s < 8; s++) begin
      if (cfg_slice == 3'(s)) begin
        slice_cfg_value = {capacity[16*s +: 16], 8'd0, remote_mask[8*s +: 8]};
      end
      if (slice == 3'(s)) begin
        slice_stat_value = {stat_out_flits[16*s +: 16], stat_in_flits[16*s +: 16]};
      end
    end
  end

  always_comb begin
    prdata = '0;
    if (is_id) begin
      prdata = ID_VALUE;
    end
    if (is_status) begin
      prdata = {28'd0, cfg_busy, mbist_fail, mbist_done, cfg_loaded};
    end
    if (is_window) begin
      prdata = WINDOW_VALUE;
    end
    if (is_slice_cfg) begin
      prdata = slice_cfg_value;
    end
    if (is_slice_stat) begin
      prdata = slice_stat_value;
    end
  end

endmodule

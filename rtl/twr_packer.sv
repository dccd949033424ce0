module twr_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [2:0]   slice_id,
  input  logic         pack_valid,
  output logic         pack_ready,
  input  logic         pack_header,
  input  logic         pack_new_patch,
  input  logic         pack_take,
  input  logic [127:0] pack_data,
  input  logic [1:0]   pack_shift,
  input  logic [1:0]   pack_fill,
  input  logic         pack_last,
  input  logic [15:0]  pack_first_point,
  input  logic [11:0]  pack_batch_index,
  input  logic [5:0]   pack_count,
  input  logic [3:0]   pack_len,
  input  logic         pack_remote,
  input  logic         pack_patch_last,
  output logic         tok_req_valid,
  output logic         tok_req_remote,
  output logic [3:0]   tok_req_len,
  output logic [15:0]  tok_req_seq,
  output logic         tok_req_last,
  input  logic         tok_gnt_valid,
  input  logic [2:0]   tok_gnt_dest,
  input  logic [7:0]   tok_gnt_token,
  input  logic         tok_gnt_bank,
  output logic         egress_valid,
  input  logic         egress_ready,
  output logic         egress_first,
  output logic         egress_last,
  output logic [127:0] egress_data,
  output logic [2:0]   egress_dest,
  output logic [7:0]   egress_token,
  output logic         egress_bank
);

  // sixteen rows cover the five cycles a header waits for its own grant, up to seven more
  // while the other sources take their turns in the global order, and some allocator delay
  localparam int STAGE_DEPTH = 16;
  localparam int TOKEN_LIMIT = 4;

  logic pack_fire;
  logic egress_fire;
  logic request;
  logic grant_pop;

  // patch context
  logic        context_clk;
  logic [15:0] context_id;
  logic [63:0] context_attributes;

  twr_clock_gate u_context_gate (
    .clk        (clk),
    .enable     (rst | (pack_fire & pack_new_patch)),
    .test_enable(scan_en),
    .gated_clk  (context_clk)
  );

  always_ff @(posedge context_clk) begin
    if (rst) begin
      context_id <= 16'd0;
      context_attributes <= 64'd0;
    end else begin
      context_id <= pack_data[15:0];
      context_attributes <= pack_data[127:64];
    end
  end

  // previous point flit without its first point, which is never carried over
  logic          previous_clk;
  logic [127:32] previous;

  twr_clock_gate u_previous_gate (
    .clk        (clk),
    .enable     (rst | (pack_fire & pack_take)),
    .test_enable(scan_en),
    .gated_clk  (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    if (rst) begin
      previous <= 96'd0;
    end else begin
      previous <= pack_data[127:32];
    end
  end

  // realignment
  logic [127:0] aligned;
  logic [3:0]   keep;
  logic [127:0] points;

  logic [127:0] shifted_one;
  logic [127:0] shifted_two;
  logic [127:0] shifted_three;

  assign shifted_one = {pack_data[31:0], previous[127:32]};
  assign shifted_two = {pack_data[63:0], previous[127:64]};
  assign shifted_three = {pack_data[95:0], previous[127:96]};
  assign aligned = pack_shift[1] ? (pack_shift[0] ? shifted_three : shifted_two) : (pack_shift[0] ? shifted_one : pack_data);

  assign keep[0] = 1'b1;
  assign keep[1] = pack_fill != 2'd0;
  assign keep[2] = pack_fill[1];
  assign keep[3] = pack_fill == 2'd3;

  for (genvar j = 0; j < 4; j++) begin : g_keep
    assign points[32*j +: 32] = keep[j] ? aligned[32*j +: 32] : 32'd0;
  end

  // header
  logic [15:0]  patch_id;
  logic [63:0]  attributes;
  logic [127:0] header;

  assign patch_id = pack_new_patch ? pack_data[15:0] : context_id;
  assign attributes = pack_new_patch ? pack_data[127:64] : context_attributes;
  assign header = {attributes, 10'd0, pack_patch_last, slice_id, pack_count, pack_batch_index, pack_first_point, patch_id};

  // staging fifo
  logic [128:0] stage_in;
  logic [128:0] stage_masked [STAGE_DEPTH];
  logic [128:0] stage_head;
  logic [3:0]   stage_write_pointer;
  logic [3:0]   stage_read_pointer;
  logic [4:0]   stage_count;
  logic         stage_full;
  logic [2:0]   in_flight;

  assign stage_full = stage_count == 5'(STAGE_DEPTH);
  assign pack_ready = !stage_full & (!pack_header | (in_flight != 3'(TOKEN_LIMIT)));
  assign pack_fire = pack_valid & pack_ready;
  assign stage_in = {pack_last, pack_header ? header : points};

  for (genvar i = 0; i < STAGE_DEPTH; i++) begin : g_stage
    logic         gated_clk;
    logic [128:0] row_q;

    twr_clock_gate u_gate (
      .clk        (clk),
      .enable     (rst | (pack_fire & (stage_write_pointer == 4'(i)))),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        row_q <= '0;
      end else begin
        row_q <= stage_in;
      end
    end

    assign stage_masked[i] = (stage_read_pointer == 4'(i)) ? row_q : 129'd0;
  end

  // and-or read on a decoded pointer, which maps far smaller than an indexed read
  always_comb begin
    stage_head = 129'd0;
    for (int i = 0; i < STAGE_DEPTH; i++) begin
      stage_head = stage_head | stage_masked[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_write_pointer <= 4'd0;
      stage_read_pointer <= 4'd0;
      stage_count <= 5'd0;
    end else begin
      stage_write_pointer <= stage_write_pointer + 4'(pack_fire);
      stage_read_pointer <= stage_read_pointer + 4'(egress_fire);
      stage_count <= stage_count + 5'(pack_fire) - 5'(egress_fire);
    end
  end

  // token request
  assign request = pack_fire & pack_header;

  always_ff @(posedge clk) begin
    if (rst) begin
      tok_req_valid <= 1'b0;
      tok_req_remote <= 1'b0;
      tok_req_len <= 4'd0;
      tok_req_seq <= 16'd0;
      tok_req_last <= 1'b0;
    end else begin
      tok_req_valid <= request;
      tok_req_remote <= pack_remote;
      tok_req_len <= pack_len;
      tok_req_seq <= patch_id;
      tok_req_last <= pack_patch_last;
    end
  end

  // a request stays counted until its header leaves, which bounds the grant queue at four
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 3'd0;
    end else begin
      in_flight <= in_flight + 3'(request) - 3'(grant_pop);
    end
  end

  // grant register and queue
  logic        grant_valid_q;
  logic [2:0]  grant_dest_q;
  logic [7:0]  grant_token_q;
  logic        grant_bank_q;
  logic [11:0] grant_row [TOKEN_LIMIT];
  logic [1:0]  grant_write_pointer;
  logic [1:0]  grant_read_pointer;
  logic [2:0]  grant_count;
  logic [11:0] grant_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid_q <= 1'b0;
      grant_dest_q <= 3'd0;
      grant_token_q <= 8'd0;
      grant_bank_q <= 1'b0;
    end else begin
      grant_valid_q <= tok_gnt_valid;
      grant_dest_q <= tok_gnt_dest;
      grant_token_q <= tok_gnt_token;
      grant_bank_q <= tok_gnt_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < TOKEN_LIMIT; k++) begin
        grant_row[k] <= 12'd0;
      end
    end else if (grant_valid_q) begin
      grant_row[grant_write_pointer] <= {grant_bank_q, grant_token_q, grant_dest_q};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_write_pointer <= 2'd0;
      grant_read_pointer <= 2'd0;
      grant_count <= 3'd0;
    end else begin
      grant_write_pointer <= grant_write_pointer + 2'(grant_valid_q);
      grant_read_pointer <= grant_read_pointer + 2'(grant_pop);
      grant_count <= grant_count + 3'(grant_valid_q) - 3'(grant_pop);
    end
  end

  assign grant_head = grant_row[grant_read_pointer];

  // egress side, the first flit of a batch waits for its grant
  logic egress_first_q;

  assign egress_valid = (stage_count != 5'd0) & (!egress_first_q | (grant_count != 3'd0));
  assign egress_fire = egress_valid & egress_ready;
  assign grant_pop = egress_fire & egress_first_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      egress_first_q <= 1'b1;
    end else if (egress_fire) begin
      egress_first_q <= stage_head[128];
    end
  end

  assign egress_first = egress_first_q;
  assign egress_last = stage_head[128];
  assign egress_data = stage_head[127:0];
  assign egress_dest = grant_head[2:0];
  assign egress_token = grant_head[10:3];
  assign egress_bank = grant_head[11];

endmodule

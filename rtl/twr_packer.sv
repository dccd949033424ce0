module twr_packer #(
  parameter int WINDOW_DEPTH = 64
) (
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
  output logic         egress_bank,
  output logic         local_valid,
  input  logic         local_ready,
  output logic         local_last,
  output logic [127:0] local_data,
  output logic [7:0]   local_token,
  output logic         local_bank
);

  // Sixteen rows cover the five cycles a header waits for its own grant, up to seven more while
  // the other sources take their turns in the global order, and some allocator delay. Either queue
  // can carry a whole patch stream, so both have them. The local queue also waits for the cycles
  // that crossbar batches take at the own ingress, and holds one full batch more for that.
  localparam int SLOT_FLITS = 2 * (256 / WINDOW_DEPTH);
  localparam int SURPLUS_DEPTH = 16;
  localparam int LOCAL_DEPTH = SURPLUS_DEPTH + SLOT_FLITS;
  localparam int TOKEN_LIMIT = 4;

  logic pack_fire;
  logic request;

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

  // staging queues, 0 for local batches and 1 for surplus
  logic         batch_surplus;
  logic         write_surplus;
  logic [128:0] stage_in;
  logic [1:0]   stage_write;
  logic [1:0]   stage_full;
  logic [128:0] stage_head [2];
  logic [1:0]   head_first;
  logic [1:0]   head_valid;
  logic [1:0]   head_ready;
  logic [1:0]   head_fire;
  logic [7:0]   head_token [2];
  logic [1:0]   head_bank;
  logic [2:0]   head_dest;
  logic [1:0]   grant_push;
  logic [1:0]   grant_pop;
  logic [2:0]   in_flight;

  assign write_surplus = pack_header ? pack_remote : batch_surplus;
  assign pack_ready = !stage_full[write_surplus] & (!pack_header | (in_flight != 3'(TOKEN_LIMIT)));
  assign pack_fire = pack_valid & pack_ready;
  assign stage_in = {pack_last, pack_header ? header : points};
  assign stage_write = {pack_fire & write_surplus, pack_fire & !write_surplus};

  always_ff @(posedge clk) begin
    if (rst) begin
      batch_surplus <= 1'b0;
    end else if (pack_fire & pack_header) begin
      batch_surplus <= pack_remote;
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

  // a request stays counted until its header leaves, which bounds each grant queue at four
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 3'd0;
    end else begin
      in_flight <= in_flight + 3'(request) - 3'(grant_pop[0]) - 3'(grant_pop[1]);
    end
  end

  // grant register
  logic       grant_valid_q;
  logic [2:0] grant_dest_q;
  logic [7:0] grant_token_q;
  logic       grant_bank_q;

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

  // request types in request order, so that each grant goes to the oldest batch of its type
  logic [TOKEN_LIMIT-1:0] type_row;
  logic [1:0]             type_write_pointer;
  logic [1:0]             type_read_pointer;
  logic                   grant_surplus;
  logic [11:0]            grant_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      type_row <= '0;
      type_write_pointer <= 2'd0;
      type_read_pointer <= 2'd0;
    end else begin
      if (request) begin
        type_row[type_write_pointer] <= pack_remote;
      end
      type_write_pointer <= type_write_pointer + 2'(request);
      type_read_pointer <= type_read_pointer + 2'(grant_valid_q);
    end
  end

  assign grant_surplus = type_row[type_read_pointer];
  assign grant_push = {grant_valid_q & grant_surplus, grant_valid_q & !grant_surplus};
  assign grant_value = {grant_bank_q, grant_token_q, grant_dest_q};

  for (genvar q = 0; q < 2; q++) begin : g_queue
    localparam int DEPTH = (q == 1) ? SURPLUS_DEPTH : LOCAL_DEPTH;
    localparam int POINTER_BITS = $clog2(DEPTH);

    // local grants need no destination
    localparam int GRANT_BITS = (q == 1) ? 12 : 9;

    logic [128:0]            masked [DEPTH];
    logic [128:0]            head;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS:0]   count;
    logic [GRANT_BITS-1:0]   grant_row [TOKEN_LIMIT];
    logic [GRANT_BITS-1:0]   grant_head;
    logic [1:0]              grant_write_pointer;
    logic [1:0]              grant_read_pointer;
    logic [2:0]              grant_count;
    logic                    first_q;

    for (genvar i = 0; i < DEPTH; i++) begin : g_row
      logic         gated_clk;
      logic [128:0] row_q;

      twr_clock_gate u_gate (
        .clk        (clk),
        .enable     (rst | (stage_write[q] & (write_pointer == POINTER_BITS'(i)))),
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

      assign masked[i] = (read_pointer == POINTER_BITS'(i)) ? row_q : 129'd0;
    end

    // and-or read on a decoded pointer, which maps far smaller than an indexed read
    always_comb begin
      head = 129'd0;
      for (int i = 0; i < DEPTH; i++) begin
        head = head | masked[i];
      end
    end

    assign stage_full[q] = count == (POINTER_BITS + 1)'(DEPTH);

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        if (stage_write[q]) begin
          write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (head_fire[q]) begin
          read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        end
        count <= count + (POINTER_BITS + 1)'(stage_write[q]) - (POINTER_BITS + 1)'(head_fire[q]);
      end
    end

    // grant queue
    always_ff @(posedge clk) begin
      if (rst) begin
        for (int k = 0; k < TOKEN_LIMIT; k++) begin
          grant_row[k] <= '0;
        end
      end else if (grant_push[q]) begin
        grant_row[grant_write_pointer] <= grant_value[11 -: GRANT_BITS];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        grant_write_pointer <= 2'd0;
        grant_read_pointer <= 2'd0;
        grant_count <= 3'd0;
      end else begin
        grant_write_pointer <= grant_write_pointer + 2'(grant_push[q]);
        grant_read_pointer <= grant_read_pointer + 2'(grant_pop[q]);
        grant_count <= grant_count + 3'(grant_push[q]) - 3'(grant_pop[q]);
      end
    end

    assign grant_head = grant_row[grant_read_pointer];

    // the first flit of a batch waits for its grant
    assign head_valid[q] = (count != '0) & (!first_q | (grant_count != 3'd0));
    assign head_fire[q] = head_valid[q] & head_ready[q];
    assign grant_pop[q] = head_fire[q] & first_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        first_q <= 1'b1;
      end else if (head_fire[q]) begin
        first_q <= head[128];
      end
    end

    assign stage_head[q] = head;
    assign head_first[q] = first_q;
    assign head_bank[q] = grant_head[GRANT_BITS-1];
    assign head_token[q] = grant_head[GRANT_BITS-2 -: 8];

    if (q == 1) begin : g_dest
      assign head_dest = grant_head[2:0];
    end
  end

  // surplus through the egress register
  assign head_ready[1] = egress_ready;
  assign egress_valid = head_valid[1];
  assign egress_first = head_first[1];
  assign egress_last = stage_head[1][128];
  assign egress_data = stage_head[1][127:0];
  assign egress_dest = head_dest;
  assign egress_token = head_token[1];
  assign egress_bank = head_bank[1];

  // local batches into the own buffer ingress, with the bank of each flit for the room check there
  logic local_bank_q;

  assign head_ready[0] = local_ready;
  assign local_valid = head_valid[0];
  assign local_last = stage_head[0][128];
  assign local_data = stage_head[0][127:0];
  assign local_token = head_token[0];
  assign local_bank = head_first[0] ? head_bank[0] : local_bank_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      local_bank_q <= 1'b0;
    end else if (head_fire[0]) begin
      local_bank_q <= ~local_bank;
    end
  end

endmodule

module twr_ingress #(
  parameter int WINDOW_DEPTH = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cfg_valid,
  input  logic [15:0]  cfg_capacity,
  input  logic         clin_valid,
  output logic         clin_ready,
  input  logic         clin_last,
  input  logic [127:0] clin_data,
  output logic         in_flit,
  output logic         pack_valid,
  input  logic         pack_ready,
  output logic         pack_header,
  output logic         pack_new_patch,
  output logic         pack_take,
  output logic [127:0] pack_data,
  output logic [1:0]   pack_shift,
  output logic [1:0]   pack_fill,
  output logic         pack_last,
  output logic [15:0]  pack_first_point,
  output logic [11:0]  pack_batch_index,
  output logic [5:0]   pack_count,
  output logic [3:0]   pack_len,
  output logic         pack_remote,
  output logic         pack_patch_last
);

  localparam int SLOT_FLITS = 2 * (256 / WINDOW_DEPTH);
  localparam int MAX_POINTS = 4 * (SLOT_FLITS - 1);

  // input buffer
  logic         clin_ready_q;
  logic         buffer_write;
  logic         buffer_pop;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   occupancy;
  logic [1:0]   occupancy_next;
  logic [144:0] buffer_row [2];
  logic [144:0] buffer_head;

  assign buffer_write = clin_valid & clin_ready_q;
  assign in_flit = buffer_write;
  assign clin_ready = clin_ready_q;

  // capacity is stored with every flit because it is sampled when the descriptor is accepted
  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic         gated_clk;
    logic [144:0] row_q;

    twr_clock_gate u_gate (
      .clk        (clk),
      .enable     (rst | (buffer_write & (write_pointer == 1'(i)))),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        row_q <= '0;
      end else begin
        row_q <= {clin_last, cfg_capacity, clin_data};
      end
    end

    assign buffer_row[i] = row_q;
  end

  assign buffer_head = buffer_row[read_pointer];
  assign occupancy_next = occupancy + 2'(buffer_write) - 2'(buffer_pop);

  // the second row takes the flit that can still arrive after the registered ready falls
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      occupancy <= 2'd0;
      clin_ready_q <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ buffer_write;
      read_pointer <= read_pointer ^ buffer_pop;
      occupancy <= occupancy_next;
      clin_ready_q <= cfg_valid & (occupancy_next != 2'd2);
    end
  end

  // local share and surplus
  logic [15:0] head_count;
  logic [15:0] head_capacity;
  logic        head_fits;
  logic [15:0] head_local;
  logic [15:0] head_surplus;

  assign head_count = buffer_head[31:16];
  assign head_capacity = buffer_head[143:128];
  assign head_fits = head_count <= head_capacity;
  assign head_local = head_fits ? head_count : head_capacity;
  assign head_surplus = head_fits ? 16'd0 : head_count - head_capacity;

  // split register
  logic         split_valid;
  logic         split_take;
  logic         split_clk;
  logic [127:0] split_data;
  logic         split_last;
  logic [15:0]  split_local;
  logic [15:0]  split_surplus;

  assign buffer_pop = (occupancy != 2'd0) & (!split_valid | split_take);

  twr_clock_gate u_split_gate (
    .clk        (clk),
    .enable     (rst | buffer_pop),
    .test_enable(scan_en),
    .gated_clk  (split_clk)
  );

  always_ff @(posedge split_clk) begin
    if (rst) begin
      split_data <= '0;
      split_last <= 1'b0;
      split_local <= 16'd0;
      split_surplus <= 16'd0;
    end else begin
      split_data <= buffer_head[127:0];
      split_last <= buffer_head[144];
      split_local <= head_local;
      split_surplus <= head_surplus;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= buffer_pop | (split_valid & !split_take);
    end
  end

  // batch sequencer
  logic        expect_descriptor;
  logic [3:0]  flits_left;
  logic [15:0] local_left;
  logic [15:0] surplus_left;
  logic [1:0]  patch_shift;
  logic        batch_remote;
  logic [15:0] batch_first;
  logic [5:0]  batch_count;
  logic [11:0] next_index;
  logic        previous_last;
  logic        fire;
  logic        point_last;
  logic        shifted;
  logic        more_batches;

  // next header
  logic [15:0] share_local;
  logic [15:0] share_surplus;
  logic [15:0] share;
  logic        share_big;
  logic [15:0] share_rest;
  logic        header_remote;
  logic [5:0]  header_count;
  logic [3:0]  header_len;
  logic        header_last;
  logic [15:0] header_first;
  logic [11:0] header_index;

  assign share_local = expect_descriptor ? split_local : local_left;
  assign share_surplus = expect_descriptor ? split_surplus : surplus_left;
  assign header_remote = share_local == 16'd0;
  assign share = header_remote ? share_surplus : share_local;
  assign share_big = share > 16'(MAX_POINTS);
  assign share_rest = share_big ? share - 16'(MAX_POINTS) : 16'd0;
  assign header_count = share_big ? 6'(MAX_POINTS) : share[5:0];
  assign header_len = 4'((7'(header_count) + 7'd3) >> 2);
  assign header_last = !share_big & (header_remote | (share_surplus == 16'd0));
  assign header_first = expect_descriptor ? 16'd0 : batch_first + 16'(batch_count);
  assign header_index = expect_descriptor ? 12'd0 : next_index;

  // point flits of the current batch
  assign point_last = flits_left == 4'd1;
  assign shifted = batch_remote & (patch_shift != 2'd0);
  assign more_batches = (local_left != 16'd0) | (surplus_left != 16'd0);

  assign pack_header = expect_descriptor | (flits_left == 4'd0);
  assign pack_take = expect_descriptor | (!pack_header & !(shifted & previous_last));
  assign pack_valid = !pack_take | split_valid;
  assign fire = pack_valid & pack_ready;
  assign split_take = fire & pack_take;

  assign pack_new_patch = expect_descriptor;
  assign pack_data = split_data;
  assign pack_shift = batch_remote ? patch_shift : 2'd0;
  assign pack_fill = point_last ? batch_count[1:0] - 2'd1 : 2'd3;
  assign pack_last = pack_header ? (header_len == 4'd0) : point_last;
  assign pack_first_point = header_first;
  assign pack_batch_index = header_index;
  assign pack_count = header_count;
  assign pack_len = header_len;
  assign pack_remote = header_remote;
  assign pack_patch_last = header_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_descriptor <= 1'b1;
      flits_left <= 4'd0;
      local_left <= 16'd0;
      surplus_left <= 16'd0;
      batch_remote <= 1'b0;
      batch_first <= 16'd0;
      batch_count <= 6'd0;
      next_index <= 12'd0;
    end else if (fire) begin
      if (pack_header) begin
        expect_descriptor <= header_len == 4'd0;
        flits_left <= header_len;
        local_left <= header_remote ? 16'd0 : share_rest;
        surplus_left <= header_remote ? share_rest : share_surplus;
        batch_remote <= header_remote;
        batch_first <= header_first;
        batch_count <= header_count;
        next_index <= header_index + 12'd1;
      end else begin
        expect_descriptor <= point_last & !more_batches;
        flits_left <= flits_left - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      patch_shift <= 2'd0;
      previous_last <= 1'b0;
    end else begin
      if (fire & expect_descriptor) begin
        patch_shift <= split_local[1:0];
      end
      if (split_take) begin
        previous_last <= split_last;
      end
    end
  end

endmodule

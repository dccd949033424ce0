module twr_xbuf #(
  parameter int WINDOW_DEPTH = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         bist_rst,
  input  logic         scan_en,
  input  logic         rx_valid,
  input  logic         rx_last,
  input  logic [7:0]   rx_token,
  input  logic         rx_bank,
  input  logic [127:0] rx_data,
  input  logic         local_rx_valid,
  input  logic         local_rx_last,
  input  logic [7:0]   local_rx_token,
  input  logic         local_rx_bank,
  input  logic [127:0] local_rx_data,
  output logic         local_take,
  output logic         rel_pulse,
  output logic         clout_valid,
  input  logic         clout_ready,
  output logic         clout_last,
  output logic [127:0] clout_data,
  output logic         out_flit,
  input  logic         mbist_en,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

  localparam int ENTRY_BITS = $clog2(WINDOW_DEPTH);
  localparam int SLOT_ROWS = 256 / WINDOW_DEPTH;
  localparam int LAST_BITS = $clog2(2 * SLOT_ROWS);
  localparam int QUEUE_DEPTH = 4;

  logic [ENTRY_BITS-1:0] alloc_entry;
  logic [1:0]            done_valid;
  logic [ENTRY_BITS-1:0] done_entry [2];
  logic                  pick_valid;
  logic [ENTRY_BITS-1:0] pick_entry;
  logic                  pick_bank;
  logic [LAST_BITS-1:0]  pick_last;
  logic                  pick_take;
  logic                  free_valid;
  logic [ENTRY_BITS-1:0] free_entry;

  // ingress select
  // A crossbar flit always has the cycle, because the crossbar cannot be held back. The local
  // flit takes a cycle the crossbar leaves free, while the queue of its bank has room for it and
  // for one crossbar flit behind it.
  logic [1:0]   local_room;
  logic         stream;
  logic         in_valid;
  logic         in_last;
  logic [7:0]   in_token;
  logic         in_bank;
  logic [127:0] in_data;

  assign local_take = local_rx_valid & !rx_valid & local_room[local_rx_bank];
  assign stream = local_take;
  assign in_valid = rx_valid | local_take;
  assign in_last = local_take ? local_rx_last : rx_last;
  assign in_token = local_take ? local_rx_token : rx_token;
  assign in_bank = local_take ? local_rx_bank : rx_bank;
  assign in_data = local_take ? local_rx_data : rx_data;

  // receive side, one batch context for the crossbar stream (0) and one for the local stream (1)
  logic [1:0]            expect_header;
  logic [1:0]            recv_bank;
  logic [1:0]            recv_odd;
  logic [7:0]            recv_row [2];
  logic [ENTRY_BITS-1:0] recv_entry [2];
  logic [LAST_BITS-1:0]  recv_left [2];
  logic                  header;
  logic [5:0]            header_points;
  logic [LAST_BITS-1:0]  header_last;
  logic                  arrive_bank;
  logic                  arrive_odd;
  logic [7:0]            arrive_row;
  logic [ENTRY_BITS-1:0] arrive_entry;
  logic [LAST_BITS-1:0]  arrive_left;
  logic                  arrive_final;

  assign header = in_valid & expect_header[stream];
  assign header_points = in_data[49:44];
  assign header_last = LAST_BITS'((7'(header_points) + 7'd3) >> 2);

  assign arrive_bank = header ? in_bank : recv_bank[stream];
  assign arrive_odd = header ? 1'b0 : recv_odd[stream];
  assign arrive_row = header ? 8'(alloc_entry * SLOT_ROWS) : recv_row[stream];
  assign arrive_entry = header ? alloc_entry : recv_entry[stream];
  assign arrive_left = recv_left[stream];

  // the last flit in each bank closes the batch there
  assign arrive_final = header ? (header_points <= 6'd4) : (arrive_left <= LAST_BITS'(2));

  for (genvar s = 0; s < 2; s++) begin : g_stream
    always_ff @(posedge clk) begin
      if (rst) begin
        expect_header[s] <= 1'b1;
        recv_bank[s] <= 1'b0;
        recv_odd[s] <= 1'b0;
        recv_row[s] <= 8'd0;
        recv_entry[s] <= '0;
        recv_left[s] <= '0;
      end else if (in_valid & (stream == 1'(s))) begin
        expect_header[s] <= in_last;
        recv_bank[s] <= ~arrive_bank;
        recv_odd[s] <= ~arrive_odd;
        recv_row[s] <= arrive_row + 8'(arrive_odd);
        recv_entry[s] <= arrive_entry;
        recv_left[s] <= header ? header_last : arrive_left - LAST_BITS'(1);
      end
    end
  end

  // read side
  logic                  cur_active;
  logic                  cur_bank;
  logic                  cur_odd;
  logic [7:0]            cur_row;
  logic [ENTRY_BITS-1:0] cur_entry;
  logic [LAST_BITS-1:0]  cur_left;
  logic                  out_room;
  logic                  read_request;
  logic                  read_bank;
  logic                  read_odd;
  logic [7:0]            read_row;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [LAST_BITS-1:0]  read_left;
  logic                  read_final;
  logic                  read_issue;
  logic                  read_valid_q;
  logic                  read_bank_q;
  logic                  read_last_q;

  // a batch starts straight from the pick register when no batch is being read
  assign read_request = (cur_active | pick_valid) & out_room;
  assign read_bank = cur_active ? cur_bank : pick_bank;
  assign read_odd = cur_active & cur_odd;
  assign read_row = cur_active ? cur_row : 8'(pick_entry * SLOT_ROWS);
  assign read_entry = cur_active ? cur_entry : pick_entry;
  assign read_left = cur_active ? cur_left : pick_last;
  assign read_final = (read_left == '0);

  assign pick_take = read_issue & ~cur_active;
  assign free_valid = read_issue & read_final;
  assign free_entry = read_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_active <= 1'b0;
      cur_bank <= 1'b0;
      cur_odd <= 1'b0;
      cur_row <= 8'd0;
      cur_entry <= '0;
      cur_left <= '0;
    end else if (read_issue) begin
      cur_active <= ~read_final;
      cur_bank <= ~read_bank;
      cur_odd <= ~read_odd;
      cur_row <= read_row + 8'(read_odd);
      cur_entry <= read_entry;
      cur_left <= read_left - LAST_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      read_bank_q <= 1'b0;
      read_last_q <= 1'b0;
    end else begin
      read_valid_q <= read_issue;
      read_bank_q <= read_bank;
      read_last_q <= read_final;
    end
  end

  // bank arbitration and write queues
  // A read takes its bank unless that bank's queue is full, so an arriving flit always finds room.
  // With one flit a cycle in and out, each bank has one cycle in two for writes, and a queue holds
  // the flits that its bank receives beyond that share. Depth 4 absorbs a swing of 6 in the running
  // difference between flits arriving for bank 0 and for bank 1 (token order swings it by 1, each
  // odd batch that arrives ahead of its turn by 1 more, and each switch between the two streams
  // that repeats a bank by 1 more) before a read waits a cycle.
  logic [1:0]            arrive_here;
  logic [1:0]            queue_full;
  logic [1:0]            queue_empty;
  logic [1:0]            read_go;
  logic [1:0]            write_go;
  logic [1:0]            enqueue;
  logic [1:0]            dequeue;
  logic [1:0]            write_final;
  logic [1:0]            write_stream;
  logic [ENTRY_BITS-1:0] write_entry [2];
  logic [7:0]            write_row [2];
  logic [127:0]          write_data [2];
  logic [1:0]            bank_ce;
  logic [1:0]            bank_we;
  logic [7:0]            bank_addr [2];
  logic [127:0]          bank_rdata [2];
  logic [7:0]            slot_row_d;
  logic [ENTRY_BITS-1:0] slot_entry_d;
  logic                  slot_final_d;
  logic                  slot_stream_d;

  assign slot_row_d = rst ? 8'd0 : arrive_row;
  assign slot_entry_d = rst ? '0 : arrive_entry;
  assign slot_final_d = rst ? 1'b0 : arrive_final;
  assign slot_stream_d = rst ? 1'b0 : stream;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [2:0]            count;
    logic [1:0]            head;
    logic [3:0]            head_select;
    logic [1:0]            tail;
    logic [127:0]          head_data;
    logic [7:0]            slot_row [QUEUE_DEPTH];
    logic [ENTRY_BITS-1:0] slot_entry [QUEUE_DEPTH];
    logic                  slot_final [QUEUE_DEPTH];
    logic                  slot_stream [QUEUE_DEPTH];
    logic [127:0]          slot_data [QUEUE_DEPTH];

    assign arrive_here[b] = in_valid & (arrive_bank == 1'(b));
    assign queue_empty[b] = (count == 3'd0);
    assign queue_full[b] = (count == 3'(QUEUE_DEPTH));
    assign read_go[b] = read_request & (read_bank == 1'(b)) & ~queue_full[b];
    assign write_go[b] = ~read_go[b] & (arrive_here[b] | ~queue_empty[b]);
    assign dequeue[b] = write_go[b] & ~queue_empty[b];
    assign enqueue[b] = arrive_here[b] & ~(write_go[b] & queue_empty[b]);

    // an empty queue passes the arriving flit straight to the bank
    assign write_row[b] = queue_empty[b] ? arrive_row : slot_row[head];
    assign write_entry[b] = queue_empty[b] ? arrive_entry : slot_entry[head];
    assign write_final[b] = queue_empty[b] ? arrive_final : slot_final[head];
    assign write_stream[b] = queue_empty[b] ? stream : slot_stream[head];
    assign write_data[b] = queue_empty[b] ? in_data : head_data;

    // the data rows take a one-hot copy of the head pointer, so that the completion path through
    // slot_final and slot_entry does not wait for the buffering of a 128-bit select
    always_comb begin
      head_data = '0;
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        head_data = head_data | (head_select[j] ? slot_data[j] : '0);
      end
    end

    assign bank_ce[b] = read_go[b] | write_go[b];
    assign bank_we[b] = write_go[b];
    assign bank_addr[b] = read_go[b] ? read_row : write_row[b];

    assign local_room[b] = count <= 3'(QUEUE_DEPTH - 2);

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= 3'd0;
        head <= 2'd0;
        head_select <= 4'b0001;
        tail <= 2'd0;
      end else begin
        count <= count + 3'(enqueue[b]) - 3'(dequeue[b]);
        head <= head + 2'(dequeue[b]);
        if (dequeue[b]) begin
          head_select <= {head_select[2:0], head_select[3]};
        end
        tail <= tail + 2'(enqueue[b]);
      end
    end

    // queue slots; the flit data is an sram data path and has no reset
    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_slot
      logic                  gated_clk;
      logic [7:0]            row_q;
      logic [ENTRY_BITS-1:0] entry_q;
      logic                  final_q;
      logic                  stream_q;
      logic [127:0]          data_q;

      twr_clock_gate u_gate (
        .clk        (clk),
        .enable     ((enqueue[b] & (tail == 2'(j))) | rst),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        row_q <= slot_row_d;
        entry_q <= slot_entry_d;
        final_q <= slot_final_d;
        stream_q <= slot_stream_d;
        data_q <= in_data;
      end

      assign slot_row[j] = row_q;
      assign slot_entry[j] = entry_q;
      assign slot_final[j] = final_q;
      assign slot_stream[j] = stream_q;
      assign slot_data[j] = data_q;
    end
  end

  assign read_issue = |read_go;

  // completion
  // Each stream's batches close in the same order in both banks, so a batch is complete when the
  // bank that closes it second writes its last flit there. lead counts a stream's batches closed in
  // bank 0 minus those closed in bank 1 (two's complement, never beyond 5 either way). When both
  // banks close the same batch in one cycle, bank 0 reports it. The two streams can complete one
  // batch each in the same cycle.
  logic [3:0] lead [2];
  logic [1:0] close;
  logic [3:0] lead_write [2];
  logic       same_close;

  assign close = write_go & write_final;
  assign lead_write[0] = lead[write_stream[0]];
  assign lead_write[1] = lead[write_stream[1]];
  assign same_close = close[1] & (write_stream[1] == write_stream[0]);

  assign done_valid[0] = close[0] & (lead_write[0][3] | ((lead_write[0] == 4'd0) & same_close));
  assign done_valid[1] = close[1] & ~lead_write[1][3] & (lead_write[1] != 4'd0);
  assign done_entry[0] = write_entry[0];
  assign done_entry[1] = write_entry[1];

  for (genvar s = 0; s < 2; s++) begin : g_lead
    logic [1:0] closed;

    assign closed[0] = close[0] & (write_stream[0] == 1'(s));
    assign closed[1] = close[1] & (write_stream[1] == 1'(s));

    always_ff @(posedge clk) begin
      if (rst) begin
        lead[s] <= 4'd0;
      end else begin
        lead[s] <= lead[s] + 4'(closed[0]) - 4'(closed[1]);
      end
    end
  end

  // window
  twr_window #(
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_window (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .alloc_valid(header),
    .alloc_token(in_token),
    .alloc_bank (in_bank),
    .alloc_last (header_last),
    .alloc_entry(alloc_entry),
    .done_valid (done_valid),
    .done_entry (done_entry),
    .pick_valid (pick_valid),
    .pick_entry (pick_entry),
    .pick_bank  (pick_bank),
    .pick_last  (pick_last),
    .pick_take  (pick_take),
    .free_valid (free_valid),
    .free_entry (free_entry),
    .rel_pulse  (rel_pulse)
  );

  // banks
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic [63:0] bist_wdata;

  twr_sram_256x64 u_bank0_lo (
    .clk       (clk),
    .bist_sel  (mbist_en),
    .ce        (bank_ce[0]),
    .we        (bank_we[0]),
    .addr      (bank_addr[0]),
    .wdata     (write_data[0][63:0]),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata),
    .rdata     (bank_rdata[0][63:0])
  );

  twr_sram_256x64 u_bank0_hi (
    .clk       (clk),
    .bist_sel  (mbist_en),
    .ce        (bank_ce[0]),
    .we        (bank_we[0]),
    .addr      (bank_addr[0]),
    .wdata     (write_data[0][127:64]),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata),
    .rdata     (bank_rdata[0][127:64])
  );

  twr_sram_256x64 u_bank1_lo (
    .clk       (clk),
    .bist_sel  (mbist_en),
    .ce        (bank_ce[1]),
    .we        (bank_we[1]),
    .addr      (bank_addr[1]),
    .wdata     (write_data[1][63:0]),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata),
    .rdata     (bank_rdata[1][63:0])
  );

  twr_sram_256x64 u_bank1_hi (
    .clk       (clk),
    .bist_sel  (mbist_en),
    .ce        (bank_ce[1]),
    .we        (bank_we[1]),
    .addr      (bank_addr[1]),
    .wdata     (write_data[1][127:64]),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata),
    .rdata     (bank_rdata[1][127:64])
  );

  twr_mbist u_mbist (
    .clk        (clk),
    .rst        (bist_rst),
    .mbist_en   (mbist_en),
    .mbist_start(mbist_start),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_rdata ({bank_rdata[1][127:64], bank_rdata[1][63:0], bank_rdata[0][127:64], bank_rdata[0][63:0]}),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // output register and skid buffer
  // Reads are issued only while the flits held and in flight number at most two, so the two
  // buffer rows behind the output register never overflow and need no look at clout_ready.
  logic [127:0] read_data;
  logic         out_load;
  logic [1:0]   skid_count;
  logic         skid_head;
  logic         skid_tail;
  logic         skid_push;
  logic         skid_pop;
  logic         skid_last [2];
  logic [127:0] skid_data [2];
  logic         skid_last_d;
  logic         out_gated_clk;

  assign read_data = read_bank_q ? bank_rdata[1] : bank_rdata[0];
  assign out_room = (3'(clout_valid) + 3'(skid_count) + 3'(read_valid_q)) < 3'd3;
  assign out_load = ~clout_valid | clout_ready;
  assign skid_pop = out_load & (skid_count != 2'd0);
  assign skid_push = read_valid_q & ~(out_load & (skid_count == 2'd0));
  assign out_flit = clout_valid & clout_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      clout_valid <= 1'b0;
      clout_last <= 1'b0;
      skid_count <= 2'd0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
    end else begin
      if (out_load) begin
        clout_valid <= skid_pop | read_valid_q;
        clout_last <= skid_pop ? skid_last[skid_head] : read_last_q;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      skid_head <= skid_head ^ skid_pop;
      skid_tail <= skid_tail ^ skid_push;
    end
  end

  // output data, an sram data path without reset
  twr_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(scan_en),
    .gated_clk  (out_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    clout_data <= skid_pop ? skid_data[skid_head] : read_data;
  end

  assign skid_last_d = rst ? 1'b0 : read_last_q;

  for (genvar j = 0; j < 2; j++) begin : g_skid
    logic         gated_clk;
    logic         last_q;
    logic [127:0] data_q;

    twr_clock_gate u_gate (
      .clk        (clk),
      .enable     ((skid_push & (skid_tail == 1'(j))) | rst),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      last_q <= skid_last_d;
      data_q <= read_data;
    end

    assign skid_last[j] = last_q;
    assign skid_data[j] = data_q;
  end

endmodule

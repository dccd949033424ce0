module twr_xbar (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [7:0]    in_valid,
  input  logic [7:0]    in_last,
  input  logic [23:0]   in_dest,
  input  logic [63:0]   in_token,
  input  logic [7:0]    in_bank,
  input  logic [1023:0] in_data,
  output logic [7:0]    in_credit,
  output logic [7:0]    out_valid,
  output logic [7:0]    out_last,
  output logic [63:0]   out_token,
  output logic [7:0]    out_bank,
  output logic [1023:0] out_data
);

  // a queued flit is {last, dest, token, bank, data}, the head register keeps it without dest
  localparam int FLIT_BITS = 141;
  localparam int PAYLOAD_BITS = 138;

  function automatic logic [7:0] first_set(input logic [7:0] bits);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      first_set[i] = bits[i] & !seen;
      seen = seen | bits[i];
    end
  endfunction

  // bits after the one-hot winner, where the rotating priority starts next
  function automatic logic [7:0] after(input logic [7:0] winner);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      after[i] = seen;
      seen = seen | winner[i];
    end
  endfunction

  logic [63:0]               request_target;
  logic [7:0]                head_last;
  logic [7:0]                send;
  logic [8*PAYLOAD_BITS-1:0] head_payload;
  logic [63:0]               grant;
  logic [7:0]                pop;

  // input queues
  // Each queue is the head register and three entries behind it. Four entries match the four-cycle credit loop:
  // egress register, queue write, spine register with the credit pulse, and the slice's input register, where
  // the credit is spent in the cycle it arrives. One more register in that loop would need a fifth entry.
  for (genvar i = 0; i < 8; i++) begin : g_input
    logic [FLIT_BITS-1:0]    arrival;
    logic [FLIT_BITS-1:0]    entry [3];
    logic [FLIT_BITS-1:0]    candidate;
    logic [PAYLOAD_BITS-1:0] head_q;
    logic                    head_valid_q;
    logic [7:0]              target_q;
    logic                    owned_q;
    logic [1:0]              count_q;
    logic [1:0]              read_q;
    logic [1:0]              write_q;
    logic                    credit_q;
    logic                    granted;
    logic                    head_free;
    logic                    pull;
    logic                    push_entry;
    logic                    load_head;
    logic                    ahead;

    // the slice clears its egress register in the same reset, so the storage clears through its write path
    assign arrival = {in_last[i], in_dest[3*i +: 3], in_token[8*i +: 8], in_bank[i], in_data[128*i +: 128]};

    // a grant sends the header, an owned output takes the rest of the batch without one
    assign granted = grant[i] | grant[8+i] | grant[16+i] | grant[24+i] | grant[32+i] | grant[40+i] | grant[48+i] |
                     grant[56+i];
    assign send[i] = head_valid_q & owned_q;
    assign pop[i] = send[i] | granted;

    assign head_free = !head_valid_q | pop[i];
    assign pull = head_free & (count_q != 2'd0) & !rst;
    assign push_entry = in_valid[i] & !(head_free & (count_q == 2'd0));
    assign load_head = head_free & (pull | in_valid[i]);
    assign candidate = (count_q != 2'd0) ? entry[read_q] : arrival;

    // request to the outputs
    // Grants are registered beside the output and pop the queue one cycle later. While the head is the last
    // flit of an owned batch, or the queue is empty, the request is made for the flit that will be the head
    // when the grant arrives, so a new batch follows the previous one without an idle cycle.
    assign ahead = head_valid_q ? (owned_q & head_q[137]) : !owned_q;

    always_comb begin
      if (ahead & ((count_q != 2'd0) | in_valid[i])) begin
        request_target[8*i +: 8] = 8'(1 << candidate[139:137]);
      end else begin
        request_target[8*i +: 8] = owned_q ? 8'd0 : target_q;
      end
    end

    // pointers
    always_ff @(posedge clk) begin
      if (rst) begin
        head_valid_q <= 1'b0;
        owned_q <= 1'b0;
        count_q <= 2'd0;
        read_q <= 2'd0;
        write_q <= 2'd0;
      end else begin
        head_valid_q <= !head_free | pull | in_valid[i];
        if (pop[i]) begin
          owned_q <= !head_q[137];
        end
        count_q <= count_q + 2'(push_entry) - 2'(pull);
        if (pull) begin
          read_q <= (read_q == 2'd2) ? 2'd0 : read_q + 2'd1;
        end
        if (push_entry) begin
          write_q <= (write_q == 2'd2) ? 2'd0 : write_q + 2'd1;
        end
      end
    end

    // head register
    logic head_clk;

    twr_clock_gate u_head_gate (
      .clk        (clk),
      .enable     (load_head | rst),
      .test_enable(scan_en),
      .gated_clk  (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_q <= {candidate[140], candidate[136:0]};
    end

    // destination of the head, one-hot and zero when the head is empty
    always_ff @(posedge clk) begin
      if (rst) begin
        target_q <= 8'd0;
      end else if (head_free) begin
        target_q <= load_head ? 8'(1 << candidate[139:137]) : 8'd0;
      end
    end

    assign head_last[i] = head_q[137];
    assign head_payload[PAYLOAD_BITS*i +: PAYLOAD_BITS] = head_q;

    // entries behind the head
    for (genvar e = 0; e < 3; e++) begin : g_entry
      logic                 entry_clk;
      logic [FLIT_BITS-1:0] entry_q;

      twr_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     ((push_entry & (write_q == 2'(e))) | rst),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= arrival;
      end

      assign entry[e] = entry_q;
    end

    // credit back to the slice
    always_ff @(posedge clk) begin
      if (rst) begin
        credit_q <= 1'b0;
      end else begin
        credit_q <= pop[i];
      end
    end

    assign in_credit[i] = credit_q;
  end

  // per-output arbitration, crossbar and spine register
  for (genvar d = 0; d < 8; d++) begin : g_output
    logic [7:0]              request;
    logic [7:0]              pick;
    logic [7:0]              winner;
    logic [7:0]              above_q;
    logic [7:0]              grant_q;
    logic [7:0]              select_q;
    logic                    flit_valid;
    logic                    free;
    logic [PAYLOAD_BITS-1:0] payload;
    logic                    spine_valid_q;
    logic [PAYLOAD_BITS-1:0] spine_payload_q;
    logic                    out_valid_q;
    logic [PAYLOAD_BITS-1:0] out_payload_n_q;

    // the input granted last cycle still shows its header until the grant pops it
    always_comb begin
      for (int i = 0; i < 8; i++) begin
        request[i] = request_target[8*i + d] & !grant_q[i];
      end
    end

    // select_q holds the input from its grant to its last flit, and the output takes a new header as that flit passes
    assign flit_valid = (grant_q != 8'd0) | ((select_q & send) != 8'd0);
    assign free = (select_q == 8'd0) | (flit_valid & ((select_q & head_last) != 8'd0));

    // rotating priority, above_q marks the inputs after the last winner
    assign pick = ((request & above_q) != 8'd0) ? first_set(request & above_q) : first_set(request);
    assign winner = free ? pick : 8'd0;
    assign grant[8*d +: 8] = grant_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        grant_q <= 8'd0;
        select_q <= 8'd0;
        above_q <= 8'd0;
      end else begin
        grant_q <= winner;
        if (winner != 8'd0) begin
          select_q <= winner;
          above_q <= after(winner);
        end else if (free) begin
          select_q <= 8'd0;
        end
      end
    end

    // select_q is clear in reset, so the payload registers below clear through the multiplexer
    always_comb begin
      payload = '0;
      for (int i = 0; i < 8; i++) begin
        payload = payload | ({PAYLOAD_BITS{select_q[i]}} & head_payload[PAYLOAD_BITS*i +: PAYLOAD_BITS]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        spine_valid_q <= 1'b0;
        out_valid_q <= 1'b0;
      end else begin
        spine_valid_q <= flit_valid;
        out_valid_q <= spine_valid_q;
      end
    end

    // spine register, then the output register beside the destination
    // The output register holds the inverse. The library flop has only an inverting output, so the two stages
    // then chain without an inverter between them or at the port.
    always_ff @(posedge clk) begin
      spine_payload_q <= payload;
      out_payload_n_q <= ~spine_payload_q;
    end

    assign out_valid[d] = out_valid_q;
    assign out_last[d] = ~out_payload_n_q[137];
    assign out_token[8*d +: 8] = ~out_payload_n_q[136:129];
    assign out_bank[d] = ~out_payload_n_q[128];
    assign out_data[128*d +: 128] = ~out_payload_n_q[127:0];
  end

endmodule

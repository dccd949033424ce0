module twr_token_alloc #(
  parameter int WINDOW_DEPTH = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [63:0]  remote_mask,
  input  logic [7:0]   req_valid,
  input  logic [7:0]   req_remote,
  input  logic [31:0]  req_len,
  input  logic [127:0] req_seq,
  input  logic [7:0]   req_last,
  input  logic [7:0]   rel_valid,
  output logic [7:0]   gnt_valid,
  output logic [2:0]   gnt_dest,
  output logic [7:0]   gnt_token,
  output logic         gnt_bank
);

  // queued request: remote 18, last 17, odd flit count 16, seq 15:0
  // Only the parity of the flit count is kept, because the start bank needs nothing more of the length.
  localparam int REQUEST_BITS = 19;

  logic [7:0]   head_remote;
  logic [7:0]   head_last;
  logic [7:0]   head_flits_odd;
  logic [7:0]   match;
  logic [7:0]   grant;
  logic         granted_last;
  logic [15:0]  next_seq_q;
  logic [15:0]  next_seq_plus_q;
  logic [15:0]  next_seq_plus2_q;

  // request queues, a head register and three entries behind it
  for (genvar s = 0; s < 8; s++) begin : g_source
    logic [REQUEST_BITS-1:0] arrival;
    logic [REQUEST_BITS-1:0] entry [3];
    logic [REQUEST_BITS-1:0] head_q;
    logic                    head_valid_q;
    logic [1:0]              count_q;
    logic [1:0]              read_q;
    logic [1:0]              write_q;
    logic                    head_free;
    logic                    pull;
    logic                    push_entry;
    logic                    load_head;
    logic [REQUEST_BITS-1:0] candidate;

    // the slice clears its request registers in the same reset, so the storage clears through its write path
    assign arrival = {req_remote[s], req_last[s], !req_len[4*s], req_seq[16*s +: 16]};
    assign candidate = (count_q != 2'd0) ? entry[read_q] : arrival;

    assign head_free = !head_valid_q | grant[s];
    assign pull = head_free & (count_q != 2'd0) & !rst;
    assign push_entry = req_valid[s] & !(head_free & (count_q == 2'd0));
    assign load_head = head_free & (pull | req_valid[s]);

    always_ff @(posedge clk) begin
      if (rst) begin
        head_valid_q <= 1'b0;
        count_q <= 2'd0;
        read_q <= 2'd0;
        write_q <= 2'd0;
      end else begin
        head_valid_q <= !head_free | pull | req_valid[s];
        count_q <= count_q + 2'(push_entry) - 2'(pull);
        if (pull) begin
          read_q <= (read_q == 2'd2) ? 2'd0 : read_q + 2'd1;
        end
        if (push_entry) begin
          write_q <= (write_q == 2'd2) ? 2'd0 : write_q + 2'd1;
        end
      end
    end

    logic head_clk;

    twr_clock_gate u_head_gate (
      .clk        (clk),
      .enable     (load_head | rst),
      .test_enable(scan_en),
      .gated_clk  (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_q <= candidate;
    end

    for (genvar e = 0; e < 3; e++) begin : g_entry
      logic                    entry_clk;
      logic [REQUEST_BITS-1:0] entry_q;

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

    assign head_remote[s] = head_q[18];
    assign head_last[s] = head_q[17];
    assign head_flits_odd[s] = head_q[16];

    // head against next_seq (match) and next_seq + 1 (near), for the head of the next cycle
    logic match_q;
    logic near_q;
    logic head_stays;
    logic candidate_match;
    logic candidate_near;
    logic candidate_far;
    logic head_far;

    assign head_stays = head_valid_q & !grant[s];
    assign candidate_match = candidate[15:0] == next_seq_q;
    assign candidate_near = candidate[15:0] == next_seq_plus_q;
    assign candidate_far = candidate[15:0] == next_seq_plus2_q;
    assign head_far = head_q[15:0] == next_seq_plus2_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        match_q <= 1'b0;
        near_q <= 1'b0;
      end else if (head_stays) begin
        match_q <= granted_last ? near_q : match_q;
        near_q <= granted_last ? head_far : near_q;
      end else begin
        match_q <= load_head & (granted_last ? candidate_near : candidate_match);
        near_q <= load_head & (granted_last ? candidate_far : candidate_near);
      end
    end

    assign match[s] = match_q;
  end

  // allocator state
  logic [6:0]  free_q [8];
  logic [7:0]  token_q [8];
  logic [7:0]  parity_q;
  logic [7:0]  nonzero_q;
  logic [7:0]  release_q;
  logic [7:0]  beats_q [8];

  // releases are registered here, which keeps the grant loop free of port timing
  always_ff @(posedge clk) begin
    if (rst) begin
      release_q <= 8'd0;
    end else begin
      release_q <= rel_valid;
    end
  end

  // local copy of the masks
  // The configuration register stands at the west end of the spine; this copy beside the allocator keeps
  // that wire out of the one-cycle grant loop.
  logic [63:0] remote_mask_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      remote_mask_q <= 64'd0;
    end else begin
      remote_mask_q <= remote_mask;
    end
  end

  // destination and credit check of every head
  // beats_q[a][b] (a < b) holds the order of free_q[a] and free_q[b], ties to a, so no comparator sits in the loop
  logic [7:0] ready;
  logic [7:0] dest [8];

  for (genvar s = 0; s < 8; s++) begin : g_choice
    logic [7:0] enabled;
    logic [7:0] chosen;
    logic       spread;

    assign enabled = remote_mask_q[8*s +: 8];
    assign spread = head_remote[s] & (enabled != 8'd0);

    always_comb begin
      for (int d = 0; d < 8; d++) begin
        chosen[d] = enabled[d];
        for (int e = 0; e < 8; e++) begin
          if (e < d) begin
            chosen[d] = chosen[d] & (!enabled[e] | !beats_q[e][d]);
          end
          if (e > d) begin
            chosen[d] = chosen[d] & (!enabled[e] | beats_q[d][e]);
          end
        end
      end
    end

    assign dest[s] = spread ? chosen : 8'(1 << s);
    assign ready[s] = spread ? ((enabled & nonzero_q) != 8'd0) : nonzero_q[s];
  end

  // the one grant of this cycle
  logic [7:0] granted_dest;
  logic       granted_odd;

  assign grant = match & ready;

  always_comb begin
    granted_dest = 8'd0;
    granted_last = 1'b0;
    granted_odd = 1'b0;
    for (int s = 0; s < 8; s++) begin
      granted_dest = granted_dest | (grant[s] ? dest[s] : 8'd0);
      granted_last = granted_last | (grant[s] & head_last[s]);
      granted_odd = granted_odd | (grant[s] & head_flits_odd[s]);
    end
  end

  // next patch in API order, kept with its two successors so that no adder sits between a grant and a compare
  always_ff @(posedge clk) begin
    if (rst) begin
      next_seq_q <= 16'd0;
      next_seq_plus_q <= 16'd1;
      next_seq_plus2_q <= 16'd2;
    end else if (granted_last) begin
      next_seq_q <= next_seq_plus_q;
      next_seq_plus_q <= next_seq_plus2_q;
      next_seq_plus2_q <= next_seq_plus2_q + 16'd1;
    end
  end

  // free entries with this cycle's releases, kept or taken by this cycle's grant
  logic [6:0] free_kept [8];
  logic [6:0] free_taken [8];

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      free_kept[d] = free_q[d] + 7'(release_q[d]);
      free_taken[d] = free_kept[d] - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 8; d++) begin
      if (rst) begin
        free_q[d] <= 7'(WINDOW_DEPTH);
        nonzero_q[d] <= 1'b1;
        token_q[d] <= 8'd0;
        parity_q[d] <= 1'b0;
      end else begin
        free_q[d] <= granted_dest[d] ? free_taken[d] : free_kept[d];
        nonzero_q[d] <= granted_dest[d] ? (free_taken[d] != 7'd0) : (free_kept[d] != 7'd0);
        if (granted_dest[d]) begin
          token_q[d] <= token_q[d] + 8'd1;
          parity_q[d] <= parity_q[d] ^ granted_odd;
        end
      end
    end
  end

  // next order of every pair, one candidate for each way this cycle's grant can change it
  logic [7:0] difference [8][8];
  logic [7:0] order_kept [8];
  logic [7:0] order_first_taken [8];
  logic [7:0] order_second_taken [8];

  always_comb begin
    for (int a = 0; a < 8; a++) begin
      for (int b = 0; b < 8; b++) begin
        difference[a][b] = {1'b0, free_kept[a]} - {1'b0, free_kept[b]};
        order_kept[a][b] = !difference[a][b][7];
        order_first_taken[a][b] = !difference[a][b][7] & (difference[a][b] != 8'd0);
        order_second_taken[a][b] = !difference[a][b][7] | (difference[a][b] == 8'hff);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 8; a++) begin
      for (int b = 0; b < 8; b++) begin
        if (a < b) begin
          if (rst) begin
            beats_q[a][b] <= 1'b1;
          end else if (granted_dest[a]) begin
            beats_q[a][b] <= order_first_taken[a][b];
          end else if (granted_dest[b]) begin
            beats_q[a][b] <= order_second_taken[a][b];
          end else begin
            beats_q[a][b] <= order_kept[a][b];
          end
        end
      end
    end
  end

  // grant register, the fields are shared by all sources
  logic [2:0] dest_index;
  logic [7:0] token;
  logic       bank;

  always_comb begin
    dest_index = 3'd0;
    token = 8'd0;
    bank = 1'b0;
    for (int d = 0; d < 8; d++) begin
      dest_index = dest_index | (granted_dest[d] ? 3'(d) : 3'd0);
      token = token | (granted_dest[d] ? token_q[d] : 8'd0);
      bank = bank | (granted_dest[d] & parity_q[d]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gnt_valid <= 8'd0;
      gnt_dest <= 3'd0;
      gnt_token <= 8'd0;
      gnt_bank <= 1'b0;
    end else begin
      gnt_valid <= grant;
      gnt_dest <= dest_index;
      gnt_token <= token;
      gnt_bank <= bank;
    end
  end

endmodule

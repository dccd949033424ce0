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
  output logic [23:0]  gnt_dest,
  output logic [63:0]  gnt_token,
  output logic [7:0]   gnt_bank
);

  // queued request: remote 18, last 17, odd flit count 16, seq 15:0
  // Only the parity of the flit count is kept, because the start bank needs nothing more of the length.
  localparam int REQUEST_BITS = 19;

  // local copy of the masks
  // The configuration register stands at the west end of the spine; this copy beside the allocator keeps
  // that wire out of the one-cycle grant loop.
  logic [63:0] remote_mask_q;
  logic [3:0]  enabled_count_q [8];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (rst) begin
        remote_mask_q[8*s +: 8] <= 8'd0;
        enabled_count_q[s] <= 4'd0;
      end else begin
        remote_mask_q[8*s +: 8] <= remote_mask[8*s +: 8];
        enabled_count_q[s] <= 4'($countones(remote_mask[8*s +: 8]));
      end
    end
  end

  // next patch in API order
  logic [15:0] next_seq_q;
  logic [11:0] next_high_plus_q;

  // this cycle's run: places are offsets from next_seq, one-hot, and none beyond 7
  logic [7:0] place [8];
  logic [7:0] choice [8];
  logic [7:0] head_last;
  logic [7:0] head_odd;
  logic [7:0] credit;
  logic [7:0] granted;
  logic [7:0] granted_place;
  logic [8:0] advance;
  logic [3:0] advance_count;

  // free entries
  // The count is held as last cycle's value and last cycle's grants, so its subtraction waits a cycle. The
  // credit flags that the run reads are exact, computed at the end of each cycle from that cycle's grants.
  logic [6:0] total_q [8];
  logic [3:0] taken_q [8];
  logic [7:0] some_q;
  logic [7:0] eight_q;
  logic [7:0] seven_q;
  logic [7:0] release_q;
  logic [6:0] free_now [8];

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      free_now[d] = total_q[d] - 7'(taken_q[d]) + 7'(release_q[d]);
    end
  end

  // rank of each destination among a source's enabled ones, by free entries at the start of the cycle
  // The ranks and the offsets from this cycle's next_seq are registered, so the next cycle's choice costs one compare.
  logic [23:0] rank [8];
  logic        ahead;

  always_comb begin
    ahead = 1'b0;
    for (int s = 0; s < 8; s++) begin
      for (int d = 0; d < 8; d++) begin
        rank[s][3*d +: 3] = 3'd0;
        for (int e = 0; e < 8; e++) begin
          if (e < d) ahead = free_now[e] >= free_now[d];
          else ahead = free_now[e] > free_now[d];
          if (e != d) rank[s][3*d +: 3] = rank[s][3*d +: 3] + 3'(remote_mask_q[8*s + e] & ahead);
        end
      end
    end
  end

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
    logic                    candidate_valid;

    // the slice clears its request registers in the same reset, so the storage clears through its write path
    assign arrival = {req_remote[s], req_last[s], !req_len[4*s], req_seq[16*s +: 16]};
    assign candidate = (count_q != 2'd0) ? entry[read_q] : arrival;
    assign candidate_valid = (count_q != 2'd0) | req_valid[s];

    assign head_free = !head_valid_q | granted[s];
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

    assign head_last[s] = head_q[17];
    assign head_odd[s] = head_q[16];

    // place and rank index for the next cycle, of the head and of the request that would replace it
    // Each is its own instance, so that synthesis does not move the late head_free select in front of it.
    logic [3:0]  head_low;
    logic [3:0]  candidate_low;
    logic        head_in_reach;
    logic        candidate_in_reach;
    logic [2:0]  head_index;
    logic [2:0]  candidate_index;

    twr_token_place u_head_place (
      .valid         (head_valid_q),
      .seq           (head_q[15:0]),
      .next_seq      (next_seq_q),
      .next_high_plus(next_high_plus_q),
      .enabled_count (enabled_count_q[s]),
      .low           (head_low),
      .in_reach      (head_in_reach),
      .index         (head_index)
    );

    twr_token_place u_candidate_place (
      .valid         (candidate_valid),
      .seq           (candidate[15:0]),
      .next_seq      (next_seq_q),
      .next_high_plus(next_high_plus_q),
      .enabled_count (enabled_count_q[s]),
      .low           (candidate_low),
      .in_reach      (candidate_in_reach),
      .index         (candidate_index)
    );

    logic [3:0] low;
    logic       in_reach;
    logic [4:0] low_next;
    logic [7:0] place_next;
    logic [7:0] place_q;
    logic [2:0]  index_q;
    logic [23:0] rank_q;
    logic [7:0]  ranked_q;

    assign low = head_free ? candidate_low : head_low;
    assign in_reach = head_free ? candidate_in_reach : head_in_reach;
    assign low_next = {1'b0, low} - {1'b0, advance_count};
    assign place_next = (in_reach & (low_next[4:3] == 2'd0)) ? 8'(1 << low_next[2:0]) : 8'd0;

    always_ff @(posedge clk) begin
      if (rst) begin
        place_q <= 8'd0;
        index_q <= 3'd0;
        rank_q <= 24'd0;
        ranked_q <= 8'd0;
      end else begin
        place_q <= place_next;
        index_q <= head_free ? candidate_index : head_index;
        rank_q <= rank[s];
        ranked_q <= remote_mask_q[8*s +: 8];
      end
    end

    assign place[s] = place_q;

    // destination: the own slice, or the ranked destination that matches the index
    // The mask is taken from the cycle of the ranks, so that a mask write cannot match two destinations.
    always_comb begin
      for (int d = 0; d < 8; d++) begin
        choice[s][d] = (head_q[18] & (ranked_q != 8'd0)) ? (ranked_q[d] & (rank_q[3*d +: 3] == index_q)) : (d == s);
      end
    end
  end

  // credit: the first place needs one free entry, a later one eight, more than the places before it can take
  logic [7:0] first_ok;
  logic [7:0] later_ok;

  always_comb begin
    first_ok = some_q | release_q;
    later_ok = eight_q | (release_q & seven_q);
    for (int s = 0; s < 8; s++) begin
      credit[s] = |(choice[s] & (place[s][0] ? first_ok : later_ok));
    end
  end

  // the run: places from 0, each with credit, up to the first batch that does not end its patch
  logic [7:0] open_place;
  logic [7:0] closed_place;
  logic [8:0] reach;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      open_place[k] = 1'b0;
      closed_place[k] = 1'b0;
      for (int s = 0; s < 8; s++) begin
        open_place[k] = open_place[k] | (place[s][k] & credit[s]);
        closed_place[k] = closed_place[k] | (place[s][k] & credit[s] & head_last[s]);
      end
    end
    for (int k = 0; k <= 8; k++) begin
      reach[k] = 1'b1;
      for (int j = 0; j < k; j++) begin
        reach[k] = reach[k] & closed_place[j];
      end
    end
    for (int k = 0; k < 8; k++) begin
      granted_place[k] = reach[k] & open_place[k];
      advance[k] = reach[k] & !closed_place[k];
    end
    advance[8] = reach[8];
    advance_count = 4'd0;
    for (int j = 1; j <= 8; j++) begin
      advance_count = advance_count | (4'(j) & {4{advance[j]}});
    end
    for (int s = 0; s < 8; s++) begin
      granted[s] = |(place[s] & granted_place);
    end
  end

  // next_seq, its high part kept with its successor so that no carry runs through the loop
  logic [4:0] low_next;

  always_comb begin
    low_next = 5'd0;
    for (int j = 0; j <= 8; j++) begin
      low_next = low_next | (({1'b0, next_seq_q[3:0]} + 5'(j)) & {5{advance[j]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_seq_q <= 16'd0;
      next_high_plus_q <= 12'd1;
    end else begin
      next_seq_q <= {low_next[4] ? next_high_plus_q : next_seq_q[15:4], low_next[3:0]};
      next_high_plus_q <= low_next[4] ? next_high_plus_q + 12'd1 : next_high_plus_q;
    end
  end

  // grants per destination, and next cycle's credit flags before the release registered then
  logic [7:0] column [8];
  logic [3:0] taken_count [8];
  logic [8:0] taken [8];
  logic [7:0] some_next;
  logic [7:0] eight_next;
  logic [7:0] seven_next;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int d = 0; d < 8; d++) begin
        column[k][d] = 1'b0;
        for (int s = 0; s < 8; s++) begin
          column[k][d] = column[k][d] | (place[s][k] & choice[s][d]);
        end
      end
    end
    for (int d = 0; d < 8; d++) begin
      taken_count[d] = 4'd0;
      for (int k = 0; k < 8; k++) begin
        taken_count[d] = taken_count[d] + 4'(granted_place[k] & column[k][d]);
      end
      some_next[d] = 1'b0;
      eight_next[d] = 1'b0;
      seven_next[d] = 1'b0;
      for (int j = 0; j <= 8; j++) begin
        taken[d][j] = taken_count[d] == 4'(j);
        some_next[d] = some_next[d] | (taken[d][j] & (free_now[d] > 7'(j)));
        eight_next[d] = eight_next[d] | (taken[d][j] & (free_now[d] >= 7'(8 + j)));
        seven_next[d] = seven_next[d] | (taken[d][j] & (free_now[d] == 7'(7 + j)));
      end
    end
  end

  // releases are registered here, which keeps the grant loop free of port timing
  always_ff @(posedge clk) begin
    for (int d = 0; d < 8; d++) begin
      if (rst) begin
        total_q[d] <= 7'(WINDOW_DEPTH);
        taken_q[d] <= 4'd0;
        some_q[d] <= 1'b1;
        eight_q[d] <= WINDOW_DEPTH >= 8;
        seven_q[d] <= WINDOW_DEPTH == 7;
        release_q[d] <= 1'b0;
      end else begin
        total_q[d] <= free_now[d];
        taken_q[d] <= taken_count[d];
        some_q[d] <= some_next[d];
        eight_q[d] <= eight_next[d];
        seven_q[d] <= seven_next[d];
        release_q[d] <= rel_valid[d];
      end
    end
  end

  // the run's decision, registered for the token stage
  logic [7:0] decided_q;
  logic [2:0] decided_dest_q [8];
  logic [2:0] decided_place_q [8];
  logic [7:0] decided_odd_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (rst) begin
        decided_q[s] <= 1'b0;
        decided_dest_q[s] <= 3'd0;
        decided_place_q[s] <= 3'd0;
        decided_odd_q[s] <= 1'b0;
      end else begin
        decided_q[s] <= granted[s];
        decided_dest_q[s] <= {|(choice[s] & 8'hf0), |(choice[s] & 8'hcc), |(choice[s] & 8'haa)};
        decided_place_q[s] <= {|(place[s] & 8'hf0), |(place[s] & 8'hcc), |(place[s] & 8'haa)};
        decided_odd_q[s] <= head_odd[s];
      end
    end
  end

  // tokens and start banks, consecutive for the grants a destination takes in one cycle, in run order
  logic [7:0] token_q [8];
  logic [7:0] parity_q;
  logic [7:0] earlier [8];
  logic [7:0] token [8];
  logic [7:0] bank;
  logic [7:0] odd_taken;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int t = 0; t < 8; t++) begin
        earlier[s][t] = decided_q[t] & (decided_dest_q[t] == decided_dest_q[s])
                        & (decided_place_q[t] < decided_place_q[s]);
      end
      token[s] = token_q[decided_dest_q[s]] + 8'($countones(earlier[s]));
      bank[s] = parity_q[decided_dest_q[s]] ^ (^(earlier[s] & decided_odd_q));
    end
    for (int d = 0; d < 8; d++) begin
      odd_taken[d] = 1'b0;
      for (int s = 0; s < 8; s++) begin
        odd_taken[d] = odd_taken[d] ^ (decided_q[s] & decided_odd_q[s] & (decided_dest_q[s] == 3'(d)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 8; d++) begin
      if (rst) begin
        token_q[d] <= 8'd0;
        parity_q[d] <= 1'b0;
      end else begin
        token_q[d] <= token_q[d] + 8'(taken_q[d]);
        parity_q[d] <= parity_q[d] ^ odd_taken[d];
      end
    end
  end

  // grant registers, one per source
  always_ff @(posedge clk) begin
    if (rst) begin
      gnt_valid <= 8'd0;
      gnt_dest <= 24'd0;
      gnt_token <= 64'd0;
      gnt_bank <= 8'd0;
    end else begin
      gnt_valid <= decided_q;
      for (int s = 0; s < 8; s++) begin
        gnt_dest[3*s +: 3] <= decided_dest_q[s];
        gnt_token[8*s +: 8] <= token[s];
        gnt_bank[s] <= bank[s];
      end
    end
  end

endmodule

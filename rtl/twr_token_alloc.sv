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

  always_ff @(posedge clk) begin
    if (rst) begin
      remote_mask_q <= 64'd0;
    end else begin
      remote_mask_q <= remote_mask;
    end
  end

  // next patch in API order
  logic [15:0] next_seq_q;
  logic [15:0] wrap;

  // The successor of the high part comes from the register alone, so the run only selects it. It is
  // kept as a net of its own, or synthesis folds the late carry into a ripple adder.
  (* keep *) logic [11:0] next_high_plus;

  assign next_high_plus = next_seq_q[15:4] + 12'd1;

  // offset k reaches the next block of 16 patch ids
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      wrap[k] = 5'(next_seq_q[3:0]) + 5'(k) >= 5'd16;
    end
  end

  // this cycle's run: one-hot run position and destination of each source's head
  logic [7:0] place [8];
  logic [7:0] choice [8];
  logic [7:0] head_last;
  logic [7:0] head_odd;
  logic [7:0] credit;
  logic [7:0] granted;
  logic [7:0] granted_place;
  logic [8:0] advance;
  logic [8:0] reach;

  // free entries
  // The count is held as last cycle's count plus its release and, apart, last cycle's grants, so the
  // subtraction waits a cycle. The credit flags that the run reads are exact, set at the end of each
  // cycle from that cycle's grants and releases.
  logic [6:0] total_q [8];
  logic [3:0] taken_q [8];
  logic [7:0] first_ok_q;
  logic [7:0] later_ok_q;
  logic [6:0] free_now [8];

  // The choice reads its own eight-entry test of the count, which keeps the credit flags' load in the loop low.
  logic [7:0] eight_free;

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      free_now[d] = total_q[d] - 7'(taken_q[d]);
      eight_free[d] = free_now[d] >= 7'd8;
    end
  end

  // order of each pair of destinations by free entries at the start of the previous cycle
  // For e below d, lead_q[16*d + 2*e +: 2] is {free[e] > free[d], free[e] >= free[d]}. A tie goes to the
  // destination nearest after the source, so e goes first on the upper bit when the source lies in (e, d]
  // and on the lower bit otherwise. The matches read this order and eight_free_q a cycle late, which keeps the
  // count's subtraction out of their path.
  logic [127:0] lead_q;
  logic [7:0]   eight_free_q;

  always_ff @(posedge clk) begin
    lead_q <= '0;
    for (int d = 1; d < 8; d++) begin
      for (int e = 0; e < d; e++) begin
        lead_q[16*d + 2*e +: 2] <= {free_now[e] > free_now[d], free_now[e] >= free_now[d]};
      end
    end
    eight_free_q <= eight_free;
  end

  // the most free destination of a set, for one source
  function automatic logic [7:0] most_free(logic [7:0] set, logic [127:0] order, int source);
    logic [7:0] outranked;

    outranked = 8'd0;
    for (int d = 1; d < 8; d++) begin
      for (int e = 0; e < d; e++) begin
        logic e_first;

        e_first = order[16*d + 2*e + ((e < source && source <= d) ? 1 : 0)];
        outranked[d] = outranked[d] | (set[e] & e_first);
        outranked[e] = outranked[e] | (set[d] & !e_first);
      end
    end
    return set & ~outranked;
  endfunction

  // destination chosen at each position of this cycle's run, for the grant count
  logic [7:0] column [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      column[k] = 8'd0;
      for (int s = 0; s < 8; s++) begin
        column[k] = column[k] | (choice[s] & {8{place[s][k]}});
      end
    end
  end

  // slices held by the heads
  // held[s] is the destination of the head of source s in this cycle, or none without a head. claimed[m]
  // gathers the heads at positions 0 to m - 1, and unplaced_earlier[s] the heads of lower sources that have no
  // position. The heads at lower positions are granted in this cycle, before the free counts show it, or stand
  // ahead in the next run.
  logic [7:0] held [8];
  logic [7:0] claimed [9];
  logic [7:0] unplaced_earlier [8];

  always_comb begin
    claimed[0] = 8'd0;
    for (int m = 1; m <= 8; m++) begin
      claimed[m] = claimed[m - 1];
      for (int s = 0; s < 8; s++) begin
        claimed[m] = claimed[m] | (held[s] & {8{place[s][m - 1]}});
      end
    end
    for (int s = 0; s < 8; s++) begin
      unplaced_earlier[s] = 8'd0;
      for (int t = 0; t < s; t++) begin
        unplaced_earlier[s] = unplaced_earlier[s] | (held[t] & {8{place[t] == 8'd0}});
      end
    end
  end

  // active sources
  // A source with an enabled mask is active from a surplus request until 31 cycles after its last surplus head.
  // Only active sources own their slices, so an idle source never keeps a slice from a sending one.
  logic [7:0] busy;
  logic [4:0] quiet_q [8];
  logic [7:0] active;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (rst) begin
        quiet_q[s] <= 5'd31;
      end else if (busy[s]) begin
        quiet_q[s] <= 5'd0;
      end else if (quiet_q[s] != 5'd31) begin
        quiet_q[s] <= quiet_q[s] + 5'd1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      active[s] = quiet_q[s] != 5'd31;
    end
  end

  // slice held by each source
  // A source keeps its slice while the slice is enabled, had eight free entries a cycle before and no source of
  // higher rank holds it. An active source that pressed for its slice in the cycle before ranks first, then active
  // sources in index order, and an idle source ranks below every active one. Otherwise the source takes the most free
  // slice with eight free entries that no other source holds, then one that no other active source holds, then, if it
  // is active, one held by an active source that can move on to a free slice (it presses for it), then any with eight
  // free entries, then any enabled one. The matches of the previous cycle are read, so no chain runs through the
  // eight sources. It has no reset, since the cleared masks settle it in one cycle.
  logic [7:0] ahead [8];
  logic [7:0] match [8];
  logic [7:0] match_q [8];
  logic [7:0] press;
  logic [7:0] press_q;
  logic [7:0] outranked [8];
  logic [7:0] matched_other [8];
  logic [7:0] owned_other [8];
  logic [7:0] owned;

  always_comb begin
    owned = 8'd0;
    for (int s = 0; s < 8; s++) begin
      outranked[s] = 8'd0;
      matched_other[s] = 8'd0;
      owned_other[s] = 8'd0;
      for (int t = 0; t < 8; t++) begin
        if (t != s) begin
          if (active[s] ? (active[t] & (press_q[t] ? (!press_q[s] | t < s) : (!press_q[s] & t < s)))
                        : (active[t] | t < s)) begin
            outranked[s] = outranked[s] | match_q[t];
          end
          matched_other[s] = matched_other[s] | match_q[t];
          owned_other[s] = owned_other[s] | (match_q[t] & {8{active[t]}});
        end
      end
      owned = owned | (match_q[s] & {8{active[s]}});
    end
  end

  // distance of each slice from a free slice, along sources that can move to another of their slices
  // A slice with eight free entries that no active source holds is at 0. A held slice is one more than the
  // nearest other slice of the source that ranks first on it, up to 6, and has no distance beyond that. near_q[d]
  // holds the distance as a thermometer code, bit k set for a distance of k or less. The distances settle a cycle
  // after the matches, so a source presses only along a path that leads to a free slice.
  logic [6:0] near_q [8];
  logic [5:0] exit_near [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [7:0] others;

      others = remote_mask_q[8*s +: 8] & eight_free_q & ~match_q[s];
      exit_near[s] = 6'd0;
      for (int d = 0; d < 8; d++) begin
        exit_near[s] = exit_near[s] | (near_q[d][5:0] & {6{others[d]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 8; d++) begin
      logic [6:0] near;

      near = {7{eight_free_q[d] & !owned[d]}};
      for (int s = 0; s < 8; s++) begin
        if (eight_free_q[d] && active[s] && match_q[s][d] && !outranked[s][d]) begin
          near[6:1] = near[6:1] | exit_near[s];
        end
      end
      near_q[d] <= rst ? 7'd0 : near;
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [7:0] mask;
      logic [7:0] usable;
      logic [7:0] unmatched;
      logic [7:0] unowned;
      logic [7:0] nearest;
      logic       keep;

      mask = remote_mask_q[8*s +: 8];
      usable = mask & eight_free_q;
      unmatched = usable & ~matched_other[s];
      unowned = usable & ~owned_other[s];
      nearest = 8'd0;
      for (int k = 6; k >= 1; k--) begin
        logic [7:0] level;

        for (int d = 0; d < 8; d++) begin
          level[d] = usable[d] & near_q[d][k];
        end
        if (level != 8'd0) begin
          nearest = level;
        end
      end
      nearest = nearest & {8{active[s]}};
      keep = (match_q[s] & usable & ~outranked[s]) != 8'd0;
      match[s] = (mask == 8'd0) ? 8'(1 << s)
               : keep ? match_q[s]
               : most_free((unmatched != 8'd0) ? unmatched : (unowned != 8'd0) ? unowned
                           : (nearest != 8'd0) ? nearest : (usable != 8'd0) ? usable : mask, lead_q, s);
      press[s] = (mask != 8'd0) & !keep & (unowned == 8'd0) & (nearest != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      match_q[s] <= match[s];
      press_q[s] <= !rst & press[s];
    end
  end

  // request queues: four entries in a ring, the oldest is the head
  for (genvar s = 0; s < 8; s++) begin : g_source
    logic [REQUEST_BITS-1:0] arrival;
    logic [REQUEST_BITS-1:0] entry [4];
    logic [REQUEST_BITS-1:0] head;
    logic [REQUEST_BITS-1:0] second;
    logic [15:0]             candidate_seq;
    logic                    candidate_remote;
    logic                    candidate_valid;
    logic [2:0]              count_q;
    logic [3:0]              read_q;
    logic [1:0]              write_q;
    logic                    head_valid;
    logic                    head_free;

    // the slice clears its request registers in the same reset, so the storage clears through its write path
    assign arrival = {req_remote[s], req_last[s], !req_len[4*s], req_seq[16*s +: 16]};
    assign head_valid = count_q != 3'd0;

    always_comb begin
      head = '0;
      second = '0;
      for (int e = 0; e < 4; e++) begin
        head = head | (entry[e] & {REQUEST_BITS{read_q[e]}});
        second = second | (entry[e] & {REQUEST_BITS{read_q[(e + 3) % 4]}});
      end
    end

    assign candidate_seq = (count_q[2:1] != 2'd0) ? second[15:0] : arrival[15:0];
    assign candidate_remote = (count_q[2:1] != 2'd0) ? second[18] : arrival[18];
    assign candidate_valid = (count_q[2:1] != 2'd0) | req_valid[s];
    assign head_free = !head_valid | granted[s];
    assign busy[s] = (remote_mask_q[8*s +: 8] != 8'd0) & ((head_valid & head[18]) | (req_valid[s] & req_remote[s]));

    always_ff @(posedge clk) begin
      if (rst) begin
        count_q <= 3'd0;
        read_q <= 4'b0001;
        write_q <= 2'd0;
      end else begin
        count_q <= count_q + 3'(req_valid[s]) - 3'(granted[s]);
        if (granted[s]) begin
          read_q <= {read_q[2:0], read_q[3]};
        end
        write_q <= write_q + 2'(req_valid[s]);
      end
    end

    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic                    entry_clk;
      logic [REQUEST_BITS-1:0] entry_q;

      twr_clock_gate u_entry_gate (
        .clk        (clk),
        .enable     ((req_valid[s] & (write_q == 2'(e))) | rst),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= arrival;
      end

      assign entry[e] = entry_q;
    end

    assign head_last[s] = head[17];
    assign head_odd[s] = head[16];

    // offsets of the head and of the request that would replace it
    logic [15:0] head_near;
    logic [15:0] candidate_near;

    twr_token_place u_head_place (
      .valid         (head_valid),
      .seq           (head[15:0]),
      .next_seq      (next_seq_q),
      .next_high_plus(next_high_plus),
      .wrap          (wrap),
      .near          (head_near)
    );

    twr_token_place u_candidate_place (
      .valid         (candidate_valid),
      .seq           (candidate_seq),
      .next_seq      (next_seq_q),
      .next_high_plus(next_high_plus),
      .wrap          (wrap),
      .near          (candidate_near)
    );

    // next cycle's place: the offset of the next head less this cycle's completed patches
    logic [7:0] place_next;

    twr_token_shift u_shift (
      .head_near     (head_near),
      .candidate_near(candidate_near),
      .advance       (advance),
      .head_free     (head_free),
      .place_next    (place_next)
    );

    // next cycle's destination: the own slice, the present one, or the source's slice
    // A head keeps its slice while the slice has eight free entries and no head ahead of it holds the slice, so
    // that heads which wait together never leave one slice together. Heads at lower positions stand ahead, and
    // for a head without a position every positioned head and the unpositioned heads of lower sources. A head
    // that moves takes the source's slice of this cycle, and the request that would replace it the next one, so
    // the arriving seq stays out of the choice.
    logic [7:0] mask;
    logic [7:0] kept;
    logic [7:0] head_choice;
    logic [7:0] candidate_choice;
    logic [7:0] place_q;
    logic [7:0] head_choice_q;
    logic [7:0] candidate_choice_q;
    logic       moved_q;

    assign mask = remote_mask_q[8*s +: 8];

    always_comb begin
      ahead[s] = (claimed[8] | unplaced_earlier[s]) & {8{place_q == 8'd0}};
      for (int k = 0; k < 8; k++) begin
        ahead[s] = ahead[s] | (claimed[k] & {8{place_q[k]}});
      end
    end

    assign kept = held[s] & mask & eight_free & ~ahead[s];
    assign head_choice = !(head[18] & (mask != 8'd0)) ? 8'(1 << s) : (kept != 8'd0) ? kept : match_q[s];
    assign candidate_choice = (candidate_remote & (mask != 8'd0)) ? match[s] : 8'(1 << s);

    // Both destinations are registered, and the next cycle selects one by whether the head moved, which
    // keeps head_free away from the destination choice.

    always_ff @(posedge clk) begin
      if (rst) begin
        place_q <= 8'd0;
        head_choice_q <= 8'd0;
        candidate_choice_q <= 8'd0;
        moved_q <= 1'b0;
      end else begin
        place_q <= place_next;
        head_choice_q <= head_choice;
        candidate_choice_q <= candidate_choice;
        moved_q <= head_free;
      end
    end

    assign place[s] = place_q;
    assign choice[s] = moved_q ? candidate_choice_q : head_choice_q;

    // The destination choice reads its own copy of the selected choice, written as a product of sums so that
    // synthesis does not merge it with the select that the grant loop reads.
    assign held[s] = (candidate_choice_q | {8{!moved_q}}) & (head_choice_q | {8{moved_q}}) & {8{head_valid}};
  end

  // credit: position 0 needs one free entry, a later one eight, more than the positions before it can take
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      credit[s] = |(choice[s] & (place[s][0] ? first_ok_q : later_ok_q));
    end
  end

  // the run
  logic [63:0] place_flat;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      place_flat[8*s +: 8] = place[s];
    end
  end

  twr_token_run u_run (
    .place        (place_flat),
    .credit       (credit),
    .last         (head_last),
    .granted      (granted),
    .granted_place(granted_place),
    .reach        (reach),
    .advance      (advance)
  );

  // next_seq
  // The high part steps when the run reaches an offset that leaves the block of 16.
  logic [3:0] low_next;
  logic       carry;

  always_comb begin
    low_next = 4'd0;
    for (int j = 0; j <= 8; j++) begin
      low_next = low_next | ((next_seq_q[3:0] + 4'(j)) & {4{advance[j]}});
    end
    carry = 1'b0;
    for (int j = 1; j <= 8; j++) begin
      carry = carry | (reach[j] & wrap[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_seq_q <= 16'd0;
    end else begin
      next_seq_q <= {carry ? next_high_plus : next_seq_q[15:4], low_next};
    end
  end

  // how many positions before each one chose each destination
  // The run grants a prefix of the positions, so the grants to d are the count before the run's end.
  logic [3:0] preceding [8][9];
  logic [8:0] run_end;
  logic [3:0] taken_count [8];

  always_comb begin
    run_end[0] = !granted_place[0];
    for (int m = 1; m < 8; m++) begin
      run_end[m] = granted_place[m - 1] & !granted_place[m];
    end
    run_end[8] = granted_place[7];
    for (int d = 0; d < 8; d++) begin
      for (int m = 0; m <= 8; m++) begin
        preceding[d][m] = 4'd0;
        for (int k = 0; k < m; k++) begin
          preceding[d][m] = preceding[d][m] + 4'(column[k][d]);
        end
      end
      taken_count[d] = 4'd0;
      for (int m = 0; m <= 8; m++) begin
        taken_count[d] = taken_count[d] | (preceding[d][m] & {4{run_end[m]}});
      end
    end
  end

  // next cycle's credit flags, with the release that arrives meanwhile
  // The flags are decided from the positions rather than from the grant count, which comes too late.
  // Below eight free entries only position 0 can take a destination, so the last free entry goes only
  // to a position-0 grant at a count of one, or to eight grants at a count of eight. Between 8 and 15
  // entries, eight are kept while the run stops short of the position that holds the destination's
  // choice beyond the spare entries.
  logic [7:0] first_ok_next;
  logic [7:0] later_ok_next;
  logic [7:0] spare_hit [8];

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      logic [7:0] with_release;
      logic [7:0] positions;

      for (int k = 0; k < 8; k++) begin
        positions[k] = column[k][d];
      end
      with_release = 8'(free_now[d]) + 8'(rel_valid[d]);
      for (int k = 0; k < 8; k++) begin
        spare_hit[d][k] = positions[k] & (preceding[d][k][2:0] == with_release[2:0]);
      end
      first_ok_next[d] = rel_valid[d]
                         | ((free_now[d] >= 7'd2) & !((free_now[d] == 7'd8) & granted_place[7] & (&positions)))
                         | ((free_now[d] == 7'd1) & !(granted_place[0] & positions[0]));
      later_ok_next[d] = (with_release >= 8'd16)
                         | ((with_release >= 8'd8) & !(|(granted_place & spare_hit[d])));
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 8; d++) begin
      if (rst) begin
        total_q[d] <= 7'(WINDOW_DEPTH);
        taken_q[d] <= 4'd0;
        first_ok_q[d] <= WINDOW_DEPTH >= 1;
        later_ok_q[d] <= WINDOW_DEPTH >= 8;
      end else begin
        total_q[d] <= free_now[d] + 7'(rel_valid[d]);
        taken_q[d] <= taken_count[d];
        first_ok_q[d] <= first_ok_next[d];
        later_ok_q[d] <= later_ok_next[d];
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
    // each pair of grants is compared once, as two grants of one run never share a position
    for (int s = 0; s < 8; s++) begin
      earlier[s][s] = 1'b0;
      for (int t = 0; t < s; t++) begin
        logic same_dest;
        logic t_first;

        same_dest = decided_q[s] & decided_q[t] & (decided_dest_q[t] == decided_dest_q[s]);
        t_first = decided_place_q[t] < decided_place_q[s];
        earlier[s][t] = same_dest & t_first;
        earlier[t][s] = same_dest & !t_first;
      end
    end
    for (int s = 0; s < 8; s++) begin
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

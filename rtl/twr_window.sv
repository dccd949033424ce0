module twr_window #(
  parameter int WINDOW_DEPTH = 64,
  localparam int ENTRY_BITS = $clog2(WINDOW_DEPTH),
  localparam int LAST_BITS = $clog2(2 * (256 / WINDOW_DEPTH))
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  alloc_valid,
  input  logic [7:0]            alloc_token,
  input  logic                  alloc_bank,
  input  logic [LAST_BITS-1:0]  alloc_last,
  output logic [ENTRY_BITS-1:0] alloc_entry,
  input  logic [1:0]            done_valid,
  input  logic [ENTRY_BITS-1:0] done_entry [2],
  output logic                  pick_valid,
  output logic [ENTRY_BITS-1:0] pick_entry,
  output logic                  pick_bank,
  output logic [LAST_BITS-1:0]  pick_last,
  input  logic                  pick_take,
  input  logic                  free_valid,
  input  logic [ENTRY_BITS-1:0] free_entry,
  output logic                  rel_pulse
);

  logic [WINDOW_DEPTH-1:0] entry_valid;
  logic [WINDOW_DEPTH-1:0] entry_complete;
  logic [WINDOW_DEPTH-1:0] alloc_hit;
  logic [WINDOW_DEPTH-1:0] done_hit;
  logic [WINDOW_DEPTH-1:0] free_hit;
  logic [WINDOW_DEPTH-1:0] vacant;
  logic [WINDOW_DEPTH-1:0] vacant_below;
  logic [WINDOW_DEPTH-1:0] first_vacant;
  logic [WINDOW_DEPTH-1:0] match;
  logic [ENTRY_BITS-1:0]   lowest_vacant;
  logic [7:0]              expected;
  logic                    match_any;
  logic [ENTRY_BITS-1:0]   match_entry;
  logic                    match_bank;
  logic [LAST_BITS-1:0]    match_last;
  logic                    pick_load;
  logic [7:0]              token_d;
  logic                    bank_d;
  logic [LAST_BITS-1:0]    last_d;
  logic [7:0]              stored_token [WINDOW_DEPTH];
  logic                    stored_bank [WINDOW_DEPTH];
  logic [LAST_BITS-1:0]    stored_last [WINDOW_DEPTH];

  // entry decoders
  always_comb begin
    for (int k = 0; k < WINDOW_DEPTH; k++) begin
      alloc_hit[k] = alloc_valid && (alloc_entry == ENTRY_BITS'(k));
      done_hit[k] = (done_valid[0] && (done_entry[0] == ENTRY_BITS'(k)))
                 || (done_valid[1] && (done_entry[1] == ENTRY_BITS'(k)));
      free_hit[k] = free_valid && (free_entry == ENTRY_BITS'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_complete <= '0;
      rel_pulse <= 1'b0;
    end else begin
      entry_valid <= (entry_valid | alloc_hit) & ~free_hit;
      entry_complete <= (entry_complete | done_hit) & ~free_hit;
      rel_pulse <= free_valid;
    end
  end

  // entry fields
  assign token_d = rst ? 8'd0 : alloc_token;
  assign bank_d = rst ? 1'b0 : alloc_bank;
  assign last_d = rst ? '0 : alloc_last;

  for (genvar k = 0; k < WINDOW_DEPTH; k++) begin : g_entry
    logic                 gated_clk;
    logic [7:0]           token_q;
    logic                 bank_q;
    logic [LAST_BITS-1:0] last_q;

    twr_clock_gate u_gate (
      .clk        (clk),
      .enable     (alloc_hit[k] | rst),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      token_q <= token_d;
      bank_q <= bank_d;
      last_q <= last_d;
    end

    assign stored_token[k] = token_q;
    assign stored_bank[k] = bank_q;
    assign stored_last[k] = last_q;
  end

  // lowest vacant entry, registered for the next header
  // The two ingress streams can bring headers in consecutive cycles, so the entry taken in this
  // cycle is left out of the next offer before the table shows it.
  assign vacant = ~entry_valid & ~alloc_hit;

  // prefix or in log steps, then the first vacant bit is encoded by a plain or
  always_comb begin
    vacant_below = vacant;
    for (int step = 1; step < WINDOW_DEPTH; step = step * 2) begin
      vacant_below = vacant_below | (vacant_below << step);
    end
    first_vacant = vacant & ~(vacant_below << 1);
    lowest_vacant = '0;
    for (int k = 0; k < WINDOW_DEPTH; k++) begin
      lowest_vacant = lowest_vacant | (first_vacant[k] ? ENTRY_BITS'(k) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_entry <= '0;
    end else begin
      alloc_entry <= lowest_vacant;
    end
  end

  // token match
  // tokens in the window are distinct, so at most one entry matches and the select is a plain or
  always_comb begin
    match_entry = '0;
    match_bank = 1'b0;
    match_last = '0;
    for (int k = 0; k < WINDOW_DEPTH; k++) begin
      match[k] = entry_complete[k] && (stored_token[k] == expected);
      match_entry = match_entry | (match[k] ? ENTRY_BITS'(k) : '0);
      match_bank = match_bank | (match[k] & stored_bank[k]);
      match_last = match_last | (match[k] ? stored_last[k] : '0);
    end
    match_any = |match;
  end

  // pick register
  assign pick_load = ~pick_valid | pick_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_entry <= '0;
      pick_bank <= 1'b0;
      pick_last <= '0;
      expected <= 8'd0;
    end else if (pick_load) begin
      pick_valid <= match_any;
      pick_entry <= match_entry;
      pick_bank <= match_bank;
      pick_last <= match_last;
      if (match_any) begin
        expected <= expected + 8'd1;
      end
    end
  end

endmodule

`timescale 1ns/1ps

module twr_tb;
  import twr_model::*;

  // minimum reset lengths
  localparam int RESET_CLK_CYCLES = 28;
  localparam int PRESET_PCLK_CYCLES = 5;
  localparam real PCLK_NS = 10.0;

  // handshake bounds, in pclk periods plus clk cycles
  localparam int READY_AFTER_RESET_PCLK = 4;
  localparam int READY_AFTER_RESET_CLK = 9;
  localparam int DEFAULT_SET_PCLK = 4;
  localparam int DEFAULT_SET_CLK = 4;
  localparam int CONFIG_WRITE_PCLK = 4;
  localparam int CONFIG_WRITE_CLK = 6;
  localparam int STATUS_AGE_PCLK = 8;
  localparam int STATUS_AGE_CLK = 8;

  // a handshake at the port reaches the flit counters through the slice's input register and the counter itself
  localparam int COUNTER_LATENCY = 2;

  // BIST, in clk cycles
  localparam int BIST_EXIT_CYCLES = 7;
  localparam int MBIST_MIN_CYCLES = 5120;
  localparam int MBIST_MAX_CYCLES = 5200;
  localparam int MBIST_CLEAR_CYCLES = 12;

  // reset path to the ports: synchronizer, top register, slice register, output register, one late sample
  localparam int QUIET_LATENCY = 6;
  localparam int APB_QUIET_LATENCY = 3;

  // throughput bounds in flits per 1000 cycles
  localparam int FULL_RATE = 1000;
  localparam int RATE_MARGIN_PCT = 2;
  localparam int ODD_FLOOR = 667;

  localparam logic [31:0] ID_VALUE = 32'h5457_5201;
  localparam logic [31:0] WINDOW_VALUE = 32'h0000_0840;
  localparam logic [31:0] SLICE_CFG_BITS = 32'hffff_00ff;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_WINDOW = 12'h008;
  localparam logic [11:0] ADDR_SLICE_CFG = 12'h010;
  localparam logic [11:0] ADDR_SLICE_STAT = 12'h040;

  // clocks
  real period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    #(0.5 + 0.37 * (phase_seed % 23));
    forever #5.0 pclk = ~pclk;
  end

  // design under test
  logic          rst_n;
  logic          presetn;
  logic [11:0]   apb_paddr;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [7:0]    clin_valid;
  logic [7:0]    clin_ready;
  logic [7:0]    clin_last;
  logic [1023:0] clin_data;
  logic [7:0]    clout_valid;
  logic [7:0]    clout_ready;
  logic [7:0]    clout_last;
  logic [1023:0] clout_data;
  logic [511:0]  l2r0_in;
  logic [511:0]  l2r0_out;
  logic [511:0]  l2r1_in;
  logic [511:0]  l2r1_out;
  logic          test_mode;
  logic          scan_en;
  logic [34:0]   scan_in;
  logic [34:0]   scan_out;
  logic          mbist_en;
  logic          mbist_done;
  logic          mbist_fail;

  twr_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clin_valid  (clin_valid),
    .clin_ready  (clin_ready),
    .clin_last   (clin_last),
    .clin_data   (clin_data),
    .clout_valid (clout_valid),
    .clout_ready (clout_ready),
    .clout_last  (clout_last),
    .clout_data  (clout_data),
    .l2r0_in     (l2r0_in),
    .l2r0_out    (l2r0_out),
    .l2r1_in     (l2r1_in),
    .l2r1_out    (l2r1_out),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_en    (mbist_en),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // scoreboard records
  class batch_plan;
    int capacity;
    batch_list_t batches;
    bit alive;
  endclass

  class patch_record;
    twr_patch patch;
    batch_plan plans[$];
    logic [7:0] masks[$];
    bit seen[int];
    int seen_count;
    bit fixed;
  endclass

  // run state
  string test_name;
  int seed;
  int errors;
  longint unsigned cycle_n;
  longint unsigned watchdog_cycles;
  bit finished;
  event tick;

  // cluster link in drivers
  twr_patch send_queue[SLICES][$];
  twr_patch current[SLICES];
  int flit_index[SLICES];
  bit presenting[SLICES];
  int idle_percent[SLICES];
  int gap_left[SLICES];
  int offer_every[SLICES];
  int pace_period[SLICES];
  longint unsigned pace_next[SLICES];
  int scripted_gap_flit[int unsigned];
  int scripted_gap_length[int unsigned];

  // cluster link out sinks
  int ready_percent[SLICES];
  bit stall[SLICES];
  logic [127:0] batch_flits[SLICES][$];
  int batch_source[SLICES];
  bit out_held[SLICES];
  logic [128:0] out_held_flit[SLICES];

  // scoreboard
  patch_record patch_by_id[logic [15:0]];
  longint pending[SLICES][$];
  longint last_key[SLICES];
  int unsigned next_order;
  int epoch;
  int completed;
  int dropped;
  bit trace_on;
  longint release_trace[SLICES][$];

  // destination that the allocator's rule gives a single-batch patch, where the bench can work it out
  int expected_destination[logic [15:0]];

  // cycles of each patch's descriptor and of its first flit out, and the slice it left from
  bit latency_on;
  longint unsigned accepted_cycle[logic [15:0]];
  longint unsigned released_cycle[logic [15:0]];
  int released_slice[logic [15:0]];

  // configuration as the registers hold it and as the core may hold it
  config_t regs;
  config_t core_options[$];

  // counters
  longint unsigned in_flits[SLICES];
  longint unsigned out_flits[SLICES];
  longint unsigned exchanged_flits[SLICES];
  longint unsigned stat_in[SLICES];
  longint unsigned stat_out[SLICES];
  bit stats_valid;
  longint unsigned measure_cycle;
  longint unsigned measure_in[SLICES];
  longint unsigned measure_out[SLICES];
  longint unsigned measure_exchanged[SLICES];
  int rate_in[SLICES];
  int rate_out[SLICES];
  int rate_exchanged[SLICES];

  // resets, BIST and return buses
  int hold_age;
  int functional_age;
  bit armed;
  int preset_age;
  int preset_high_age;
  bit apb_armed;
  realtime config_deadline;
  bit expect_ready_high;
  realtime rst_release_time;
  realtime preset_release_time;
  int bist_age;
  int bist_done_age;
  bit l2r_toggle;
  logic [1023:0] l2r_history[$];
  longint unsigned l2r_checked;

  // status snapshot history
  typedef struct {
    logic [31:0] value;
    realtime start;
    realtime stop;
  } held_t;
  localparam int LOADED = SLICES;
  bit watch_on;
  // the history array is padded to a power of two, because Verilator 5.046 loses queue updates made through a
  // variable index into an array of any other size
  held_t held[2 * SLICES][$];
  logic [15:0] watch_in[SLICES];
  logic [15:0] watch_out[SLICES];
  realtime watch_fall;
  realtime watch_rise;
  bit watch_reload;
  int status_reads[SLICES + 1];
  int stale_reads[SLICES + 1];
  string first_stale[SLICES + 1];
  real oldest_read;
  bit status_reading;

  // traffic generator
  bit traffic_on;
  logic [7:0] traffic_sources;
  int traffic_min_n;
  int traffic_max_n;
  int traffic_depth;
  bit traffic_odd;
  int traffic_next_source;
  bit workload_on;
  logic [7:0] rounds_sources;
  int rounds_order[$];
  int rounds_min_n;
  int rounds_max_n;
  int rounds_depth;
  bit virus;
  logic [127:0] virus_data[SLICES];

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle_n, message);
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("summary: test=%s seed=%0d cycles=%0d patches=%0d dropped=%0d l2r_checks=%0d errors=%0d",
             test_name, seed, cycle_n, completed, dropped, l2r_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("twr_tb: %0d errors", errors);
    end
    $finish(0);
  endfunction

  function automatic longint batch_key(int unsigned order, int index);
    return (longint'(order) << 12) | longint'(index);
  endfunction

  // scoreboard

  function automatic void drop_pending(patch_record record);
    longint key;
    for (int d = 0; d < SLICES; d++) begin
      for (int i = pending[d].size() - 1; i >= 0; i--) begin
        key = pending[d][i];
        if ((key >> 12) == longint'(record.patch.order)) pending[d].delete(i);
      end
    end
  endfunction

  function automatic void add_pending(int destination, longint key);
    int position;
    position = pending[destination].size();
    while (position > 0 && pending[destination][position - 1] > key) position--;
    pending[destination].insert(position, key);
  endfunction

  function automatic void add_mask(patch_record record, logic [7:0] mask);
    foreach (record.masks[m]) if (record.masks[m] == mask) return;
    record.masks.push_back(mask);
    if (record.fixed && record.masks.size() > 1) begin
      record.fixed = 1'b0;
      drop_pending(record);
    end
  endfunction

  function automatic void add_config_option(config_t option);
    bit known;
    known = 1'b0;
    foreach (core_options[i]) if (core_options[i] == option) known = 1'b1;
    if (!known) core_options.push_back(option);
    foreach (patch_by_id[id]) add_mask(patch_by_id[id], option.remote_mask[patch_by_id[id].patch.source]);
  endfunction

  function automatic void register_patch(twr_patch patch);
    patch_record record;
    batch_plan plan;
    bit known;
    int capacity;
    int destination;
    record = new;
    record.patch = patch;
    record.seen_count = 0;
    foreach (core_options[i]) begin
      capacity = int'(core_options[i].capacity[patch.source]);
      known = 1'b0;
      foreach (record.plans[p]) if (record.plans[p].capacity == capacity) known = 1'b1;
      if (!known) begin
        plan = new;
        plan.capacity = capacity;
        plan.batches = split(patch, capacity);
        plan.alive = 1'b1;
        record.plans.push_back(plan);
      end
      known = 1'b0;
      foreach (record.masks[m]) if (record.masks[m] == core_options[i].remote_mask[patch.source]) known = 1'b1;
      if (!known) record.masks.push_back(core_options[i].remote_mask[patch.source]);
    end
    record.fixed = (record.plans.size() == 1) && (record.masks.size() == 1);
    if (record.fixed) begin
      foreach (record.plans[0].batches[k]) begin
        destination = record.plans[0].batches[k].fixed_destination(record.masks[0]);
        if (destination >= 0) add_pending(destination, batch_key(patch.order, k));
      end
    end
    if (patch_by_id.exists(patch.patch_id)) fail($sformatf("patch id %0d reused while outstanding", patch.patch_id));
    patch_by_id[patch.patch_id] = record;
  endfunction

  function automatic string compare_batch(batch_plan plan, int index, int destination);
    twr_batch expected;
    if (index >= plan.batches.size())
      return $sformatf("batch index %0d, the patch has %0d batches at capacity %0d", index, plan.batches.size(), plan.capacity);
    expected = plan.batches[index];
    if (batch_flits[destination].size() != expected.flits())
      return $sformatf("batch %0d has %0d flits, expected %0d (capacity %0d)", index, batch_flits[destination].size(),
                       expected.flits(), plan.capacity);
    foreach (batch_flits[destination][i]) begin
      if (batch_flits[destination][i] !== expected.flit(i))
        return $sformatf("batch %0d flit %0d is %h, expected %h (capacity %0d)", index, i, batch_flits[destination][i],
                         expected.flit(i), plan.capacity);
    end
    return "";
  endfunction

  function automatic void process_batch(int destination);
    logic [127:0] header;
    logic [15:0] id;
    int index;
    patch_record record;
    twr_batch expected;
    string reason;
    string first_reason;
    bit allowed;
    bit done;
    longint key;
    header = batch_flits[destination][0];
    id = header[15:0];
    index = int'(header[43:32]);
    if (!patch_by_id.exists(id)) begin
      fail($sformatf("slice %0d released a batch of patch %0d, which is not outstanding: header %h", destination, id,
                     header));
      return;
    end
    record = patch_by_id[id];
    if (record.seen.exists(index)) begin
      fail($sformatf("slice %0d released batch %0d of patch %0d twice", destination, index, id));
      return;
    end

    // content against every configuration the patch may have been split with
    expected = null;
    first_reason = "";
    foreach (record.plans[p]) begin
      if (!record.plans[p].alive) continue;
      reason = compare_batch(record.plans[p], index, destination);
      if (reason == "") begin
        if (expected == null) expected = record.plans[p].batches[index];
      end else begin
        record.plans[p].alive = 1'b0;
        if (first_reason == "") first_reason = reason;
      end
    end
    if (expected == null) begin
      fail($sformatf("slice %0d, patch %0d from slice %0d: %s", destination, id, record.patch.source, first_reason));
      return;
    end

    // destination against the masks
    allowed = 1'b0;
    foreach (record.masks[m]) if (expected.destination_allowed(record.masks[m], destination)) allowed = 1'b1;
    if (!allowed)
      fail($sformatf("batch %0d of patch %0d (source %0d, remote %0d, mask %h) released by slice %0d", index, id,
                     record.patch.source, expected.remote, record.masks[0], destination));

    if (index == 0 && expected_destination.exists(id)) begin
      if (destination != expected_destination[id])
        fail($sformatf("patch %0d (source %0d, mask %h) released by slice %0d, the allocator's rule gives slice %0d",
                       id, record.patch.source, record.masks[0], destination, expected_destination[id]));
      expected_destination.delete(id);
    end

    // API order at each destination
    key = batch_key(record.patch.order, index);
    if (key <= last_key[destination])
      fail($sformatf("slice %0d released patch %0d batch %0d after patch order %0d batch %0d", destination, id, index,
                     last_key[destination] >> 12, last_key[destination] & 12'hfff));
    last_key[destination] = key;
    if (pending[destination].size() > 0 && pending[destination][0] < key) begin
      fail($sformatf("slice %0d released patch %0d batch %0d before patch order %0d batch %0d", destination, id, index,
                     pending[destination][0] >> 12, pending[destination][0] & 12'hfff));
      while (pending[destination].size() > 0 && pending[destination][0] < key) void'(pending[destination].pop_front());
    end
    if (pending[destination].size() > 0 && pending[destination][0] == key) void'(pending[destination].pop_front());
    if (trace_on) release_trace[destination].push_back(key);

    record.seen[index] = 1'b1;
    record.seen_count++;
    done = 1'b0;
    foreach (record.plans[p]) if (record.plans[p].alive && record.plans[p].batches.size() == record.seen_count) done = 1'b1;
    if (done) begin
      patch_by_id.delete(id);
      completed++;
    end
  endfunction

  // a core reset or BIST entry has taken effect: whatever was in flight is gone
  function automatic void flush_core();
    dropped += patch_by_id.num();
    patch_by_id.delete();
    for (int s = 0; s < SLICES; s++) begin
      pending[s].delete();
      last_key[s] = -1;
      batch_flits[s].delete();
      out_held[s] = 1'b0;
      stat_in[s] = 0;
      stat_out[s] = 0;
      send_queue[s].delete();
      current[s] = null;
      presenting[s] = 1'b0;
      gap_left[s] = 0;
    end
    scripted_gap_flit.delete();
    scripted_gap_length.delete();
    expected_destination.delete();
    next_order = 0;
    epoch++;
    add_config_option(regs);
    stats_valid = 1'b1;
    armed = 1'b1;
  endfunction

  function automatic void abort_drivers();
    for (int s = 0; s < SLICES; s++) begin
      send_queue[s].delete();
      current[s] = null;
      presenting[s] = 1'b0;
      gap_left[s] = 0;
    end
  endfunction

  function automatic int unsigned issue_patch(int source, int count);
    twr_patch patch;
    patch = new(next_order, source, count);
    if (virus) virus_data[source] = patch.set_inverting(virus_data[source]);
    next_order++;
    send_queue[source].push_back(patch);
    return patch.order;
  endfunction

  function automatic int queued(int source);
    return send_queue[source].size() + ((current[source] != null) ? 1 : 0);
  endfunction

  function automatic bit drained();
    for (int s = 0; s < SLICES; s++) begin
      if (queued(s) != 0) return 1'b0;
      if (batch_flits[s].size() != 0) return 1'b0;
    end
    return patch_by_id.num() == 0;
  endfunction

  // a cluster may offer only every few cycles, or start each patch on a schedule that it catches up with when late
  function automatic bit offer_slot(int source);
    if (offer_every[source] > 1 && (cycle_n % longint'(offer_every[source])) != 0) return 1'b0;
    if (flit_index[source] == 0 && cycle_n < pace_next[source]) return 1'b0;
    return 1'b1;
  endfunction

  // one clk cycle of drivers, sinks and port checks, at the falling edge
  function automatic void cycle_work();
    logic [1023:0] l2r_value;
    logic [1023:0] l2r_expected;
    logic [127:0] data;
    bit take;
    bit quiet;
    twr_patch patch;
    cycle_n++;
    if (errors >= 20) finish_run();
    if (cycle_n > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end

    // return buses: every word leaves four cycles after it entered
    if (l2r_history.size() >= 4) begin
      l2r_expected = l2r_history[l2r_history.size() - 4];
      if ({l2r1_out, l2r0_out} !== l2r_expected)
        fail($sformatf("return bus out differs from the word that entered 4 cycles earlier (l2r0 %0d, l2r1 %0d)",
                       l2r0_out !== l2r_expected[511:0], l2r1_out !== l2r_expected[1023:512]));
      l2r_checked++;
    end
    if (l2r_toggle && l2r_history.size() > 0) begin
      l2r_value = ~l2r_history[l2r_history.size() - 1];
    end else begin
      for (int w = 0; w < 32; w++) l2r_value[32*w +: 32] = $urandom();
    end
    {l2r1_in, l2r0_in} = l2r_value;
    l2r_history.push_back(l2r_value);
    if (l2r_history.size() > 8) void'(l2r_history.pop_front());

    // core reset and BIST hold
    if (!rst_n || mbist_en) begin
      hold_age++;
      functional_age = 0;
    end else begin
      hold_age = 0;
      functional_age++;
    end
    if (hold_age == 1) abort_drivers();
    if (hold_age == QUIET_LATENCY) flush_core();
    quiet = hold_age >= QUIET_LATENCY;
    if (armed) begin
      if ($isunknown(clin_ready) || $isunknown(clout_valid))
        fail($sformatf("unknown handshake outputs: clin_ready %b clout_valid %b", clin_ready, clout_valid));
      if (quiet && clin_ready != 8'h00)
        fail($sformatf("clin_ready %b while the core is held in reset (age %0d)", clin_ready, hold_age));
      if (quiet && (clout_valid != 8'h00 || clout_last != 8'h00))
        fail($sformatf("clout_valid %b clout_last %b while the core is held in reset (age %0d)", clout_valid,
                       clout_last, hold_age));
      if (expect_ready_high && clin_ready != 8'hff)
        fail($sformatf("clin_ready %b fell during presetn alone", clin_ready));
      if (!mbist_en && functional_age > MBIST_CLEAR_CYCLES && (mbist_done !== 1'b0 || mbist_fail !== 1'b0))
        fail($sformatf("mbist_done %b mbist_fail %b outside BIST", mbist_done, mbist_fail));
    end
    if (mbist_en) begin
      bist_age++;
      if (mbist_done === 1'b1 && bist_done_age < 0) bist_done_age = bist_age;
    end else begin
      bist_age = 0;
      bist_done_age = -1;
    end

    // cluster link out: ready, protocol, capture
    for (int d = 0; d < SLICES; d++) begin
      clout_ready[d] = !stall[d] && (($urandom() % 100) < ready_percent[d]);
      if (!armed || hold_age > 0) begin
        out_held[d] = 1'b0;
        continue;
      end
      if (out_held[d] && (clout_valid[d] !== 1'b1 || {clout_last[d], clout_data[128*d +: 128]} !== out_held_flit[d]))
        fail($sformatf("slice %0d dropped or changed a cluster link out flit before it was taken", d));
      take = clout_valid[d] && clout_ready[d];
      out_held[d] = clout_valid[d] && !clout_ready[d];
      out_held_flit[d] = {clout_last[d], clout_data[128*d +: 128]};
      if (!take) continue;
      data = clout_data[128*d +: 128];
      out_flits[d]++;
      stat_out[d]++;
      if (batch_flits[d].size() == 0) begin
        batch_source[d] = int'(data[52:50]);
        if (latency_on && !released_cycle.exists(data[15:0])) begin
          released_cycle[data[15:0]] = cycle_n;
          released_slice[data[15:0]] = d;
        end
      end
      exchanged_flits[batch_source[d]]++;
      batch_flits[d].push_back(data);
      if (clout_last[d]) begin
        process_batch(d);
        batch_flits[d].delete();
      end else if (batch_flits[d].size() >= SLOT_FLITS) begin
        fail($sformatf("slice %0d sent %0d flits without last", d, batch_flits[d].size()));
        batch_flits[d].delete();
      end
    end

    // cluster link in: present, hold until taken
    for (int s = 0; s < SLICES; s++) begin
      if (!presenting[s] && (hold_age == 0 || hold_age >= QUIET_LATENCY)) begin
        if (current[s] == null && send_queue[s].size() > 0) begin
          current[s] = send_queue[s].pop_front();
          flit_index[s] = 0;
        end
        if (current[s] != null) begin
          patch = current[s];
          if (gap_left[s] > 0) begin
            gap_left[s]--;
          end else if (scripted_gap_flit.exists(patch.order) && scripted_gap_flit[patch.order] == flit_index[s]) begin
            gap_left[s] = scripted_gap_length[patch.order] - 1;
            scripted_gap_flit.delete(patch.order);
          end else if (offer_slot(s)) begin
            if (($urandom() % 100) >= idle_percent[s]) presenting[s] = 1'b1;
          end
        end
      end
      clin_valid[s] = presenting[s];
      if (presenting[s]) begin
        clin_data[128*s +: 128] = current[s].flit(flit_index[s]);
        clin_last[s] = (flit_index[s] == current[s].flits() - 1);
      end else begin
        clin_last[s] = 1'b0;
        if (!virus) clin_data[128*s +: 128] = {$urandom(), $urandom(), $urandom(), $urandom()};
      end
      if (presenting[s] && clin_ready[s] === 1'b1 && armed) begin
        in_flits[s]++;
        stat_in[s]++;
        if (flit_index[s] == 0) begin
          register_patch(current[s]);
          if (latency_on) accepted_cycle[current[s].patch_id] = cycle_n;
          if (pace_period[s] > 0) pace_next[s] += longint'(pace_period[s]);
        end
        flit_index[s]++;
        presenting[s] = 1'b0;
        if (flit_index[s] == current[s].flits()) current[s] = null;
      end
    end
  endfunction

  always @(negedge clk) begin
    if (!finished) begin
      cycle_work();
      -> tick;
    end
  end

  // status history, the counters from the handshakes at the ports and loaded from the resets. The bench cannot see
  // the edge on which a core reset clears them, so the old values stand until the ports go quiet and zero stands
  // from the fall of rst_n.
  function automatic void close_held(int field, realtime stop);
    if (held[field].size() > 0 && held[field][held[field].size() - 1].stop < 0.0)
      held[field][held[field].size() - 1].stop = stop;
  endfunction

  function automatic void push_held(int field, logic [31:0] value, realtime start);
    held_t entry;
    entry.value = value;
    entry.start = start;
    entry.stop = -1.0;
    held[field].push_back(entry);
  endfunction

  function automatic void watch_step();
    realtime edge_time;
    logic [15:0] count_in;
    logic [15:0] count_out;
    edge_time = $realtime + period_ns / 2.0;
    if (hold_age == 1) watch_fall = $realtime - period_ns;
    if (functional_age == 1) watch_rise = $realtime - period_ns;

    if (hold_age == QUIET_LATENCY) begin
      for (int f = 0; f <= SLICES; f++) begin
        close_held(f, $realtime);
        push_held(f, 32'h0, watch_fall);
      end
      for (int s = 0; s < SLICES; s++) begin
        watch_in[s] = 16'h0;
        watch_out[s] = 16'h0;
      end
      watch_reload = 1'b1;
    end
    if (hold_age == 0 && watch_reload && clin_ready != 8'h00) begin
      close_held(LOADED, $realtime);
      push_held(LOADED, 32'h1, watch_rise);
      watch_reload = 1'b0;
    end

    for (int s = 0; s < SLICES; s++) begin
      count_in = watch_in[s] + 16'(clin_valid[s] && clin_ready[s] === 1'b1);
      count_out = watch_out[s] + 16'(clout_valid[s] === 1'b1 && clout_ready[s]);
      if (count_in != watch_in[s] || count_out != watch_out[s]) begin
        close_held(s, edge_time);
        push_held(s, {count_out, count_in}, edge_time);
        watch_in[s] = count_in;
        watch_out[s] = count_out;
      end
    end

    for (int f = 0; f <= SLICES; f++)
      while (held[f].size() > 1 && held[f][0].stop >= 0.0 && held[f][0].stop < $realtime - 5000.0)
        void'(held[f].pop_front());
  endfunction

  initial forever begin
    @(tick);
    if (watch_on) watch_step();
  end

  // APB reset check, pclk side
  always @(negedge pclk) begin
    if (!presetn) begin
      preset_age++;
      preset_high_age = 0;
    end else begin
      preset_age = 0;
      preset_high_age++;
    end
    if (preset_age == APB_QUIET_LATENCY) apb_armed = 1'b1;
    if (apb_armed && preset_age >= APB_QUIET_LATENCY && apb_pready !== 1'b0)
      fail($sformatf("apb_pready %b while presetn has been low for %0d pclk cycles", apb_pready, preset_age));
    if (apb_armed && preset_high_age > APB_QUIET_LATENCY && apb_pready !== 1'b1)
      fail($sformatf("apb_pready %b although presetn has been high for %0d pclk cycles", apb_pready, preset_high_age));
  end

  // program helpers

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  function automatic real ready_after_reset_ns();
    return READY_AFTER_RESET_PCLK * PCLK_NS + READY_AFTER_RESET_CLK * period_ns;
  endfunction

  function automatic real default_set_ns();
    return DEFAULT_SET_PCLK * PCLK_NS + DEFAULT_SET_CLK * period_ns;
  endfunction

  function automatic real config_write_ns();
    return CONFIG_WRITE_PCLK * PCLK_NS + CONFIG_WRITE_CLK * period_ns;
  endfunction

  function automatic void extend_deadline(real delay_ns);
    if ($realtime + delay_ns > config_deadline) config_deadline = $realtime + delay_ns;
  endfunction

  function automatic int with_margin(int bound);
    return bound - (bound * RATE_MARGIN_PCT + 99) / 100;
  endfunction

  function automatic void check_rate(string what, int measured, int bound);
    if (measured < bound) fail($sformatf("%s: %0d flits per kcycle, bound %0d", what, measured, bound));
  endfunction

  // the least rate over the listed slices, one error per phase
  function automatic void check_least(string what, int rates[SLICES], logic [7:0] slices, int bound);
    int least;
    int which;
    least = 1 << 30;
    which = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (slices[s] && rates[s] < least) begin
        least = rates[s];
        which = s;
      end
    end
    $display("  %s: least %0d (slice %0d), bound %0d", what, least, which, bound);
    check_rate($sformatf("%s, slice %0d", what, which), least, bound);
  endfunction

  // acceptance bound of k identical slices: F_in * min(1/F_out, 1/(k * B))
  function automatic int acceptance_bound(int count, int capacity, int slices);
    batch_list_t batches;
    twr_patch patch;
    int out;
    patch = new(0, 0, count);
    batches = split(patch, capacity);
    out = 0;
    foreach (batches[k]) out += batches[k].flits();
    if (slices * batches.size() > out) out = slices * batches.size();
    return (FULL_RATE * flits_for_points(count)) / out;
  endfunction

  function automatic int patch_out_flits(int count, int capacity);
    batch_list_t batches;
    twr_patch patch;
    int out;
    patch = new(0, 0, count);
    batches = split(patch, capacity);
    out = 0;
    foreach (batches[k]) out += batches[k].flits();
    return out;
  endfunction

  function automatic int least_of(int rates[SLICES], logic [7:0] slices, int start);
    int least;
    least = start;
    for (int s = 0; s < SLICES; s++) if (slices[s] && rates[s] < least) least = rates[s];
    return least;
  endfunction

  function automatic config_t uniform_config(logic [7:0] mask, int capacity);
    config_t value;
    for (int s = 0; s < SLICES; s++) begin
      value.capacity[s] = 16'(capacity);
      value.remote_mask[s] = mask;
    end
    return value;
  endfunction

  function automatic config_t pinned_config(int capacity, int shift);
    config_t value;
    for (int s = 0; s < SLICES; s++) begin
      value.capacity[s] = 16'(capacity);
      value.remote_mask[s] = 8'(1 << ((s + shift) % SLICES));
    end
    return value;
  endfunction

  function automatic config_t random_config(bit one_bit, int max_capacity);
    config_t value;
    for (int s = 0; s < SLICES; s++) begin
      value.capacity[s] = 16'($urandom_range(max_capacity, 0));
      if (one_bit) value.remote_mask[s] = 8'(1 << $urandom_range(SLICES - 1, 0));
      else value.remote_mask[s] = 8'($urandom());
    end
    return value;
  endfunction

  function automatic int derangement_shift();
    return $urandom_range(SLICES - 1, 1);
  endfunction

  function automatic int odd_points();
    int flits;
    flits = 3 + 2 * $urandom_range(2, 0);
    return 4 * (flits - 2) + $urandom_range(4, 1);
  endfunction

  // the heavy steps run in one helper process and the program posts requests to it, which keeps the
  // generated code small: Verilator inlines a task at every call site
  localparam int DO_APB = 1;
  localparam int DO_CONFIG = 2;
  localparam int DO_SETTLE = 3;
  localparam int DO_DRAIN = 4;
  localparam int DO_READY = 5;
  localparam int DO_PRESET = 6;
  localparam int DO_MEASURE = 7;
  localparam int DO_STATS = 8;
  localparam int DO_BIST_DONE = 9;
  localparam int DO_BIST_EXIT = 10;

  int request = 0;
  bit arg_write;
  logic [11:0] arg_address;
  logic [31:0] arg_data;
  logic [31:0] arg_expected;
  logic [31:0] arg_care;
  bit arg_error;
  bit arg_check;
  bit arg_align;
  bit arg_allow_wait;
  logic [31:0] result_data;
  logic result_error;
  realtime result_time;
  int arg_slice;
  logic [7:0] arg_mask;
  logic [15:0] arg_capacity;
  int arg_count;
  bit arg_flag;
  bit arg_second_flag;
  int arg_slack;
  logic [7:0] arg_which;
  realtime arg_start;
  real arg_bound_ns;
  string arg_what;

  task automatic serve(int code);
    request = code;
    wait (request == 0);
  endtask

  // APB master, driven and sampled away from the rising edge of pclk
  task automatic apb_transfer();
    int waits;
    if (arg_align) @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = arg_write;
    apb_paddr = arg_address;
    apb_pwdata = arg_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #1.0;
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 40) begin
        fail($sformatf("APB access to %h never completed", arg_address));
        break;
      end
      @(negedge pclk);
    end
    result_data = apb_prdata;
    result_time = $realtime;
    result_error = apb_pslverr;
    if (waits > 0 && !arg_allow_wait) fail($sformatf("APB access to %h took %0d wait states", arg_address, waits));
    if (arg_check && result_error !== arg_error)
      fail($sformatf("APB access to %h (write %0d): pslverr %b, expected %b", arg_address, arg_write, result_error,
                     arg_error));
    if (arg_check && !arg_write && (result_data & arg_care) !== (arg_expected & arg_care))
      fail($sformatf("APB read %h: %h, expected %h (bits %h)", arg_address, result_data, arg_expected, arg_care));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'($urandom());
    apb_pwdata = $urandom();
  endtask

  task automatic set_apb(bit write, logic [11:0] address, logic [31:0] data, bit check, bit expect_error,
                         logic [31:0] expected, logic [31:0] care, bit align, bit allow_wait);
    arg_write = write;
    arg_address = address;
    arg_data = data;
    arg_check = check;
    arg_error = expect_error;
    arg_expected = expected;
    arg_care = care;
    arg_align = align;
    arg_allow_wait = allow_wait;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    set_apb(1'b1, address, data, 1'b1, expect_error, 32'h0, 32'h0, 1'b1, 1'b0);
    serve(DO_APB);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    set_apb(1'b0, address, 32'h0, 1'b1, 1'b0, 32'h0, 32'h0, 1'b1, 1'b0);
    serve(DO_APB);
    data = result_data;
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] care = 32'hffff_ffff,
                            bit expect_error = 1'b0, bit allow_wait = 1'b0);
    set_apb(1'b0, address, 32'h0, 1'b1, expect_error, expected, care, 1'b1, allow_wait);
    serve(DO_APB);
  endtask

  // configuration: register mirror, candidate core sets and the time by which the core must hold the registers
  task automatic config_write_body();
    regs.remote_mask[arg_slice] = arg_mask;
    regs.capacity[arg_slice] = arg_capacity;
    add_config_option(regs);
    set_apb(1'b1, ADDR_SLICE_CFG + 12'(4 * arg_slice), {arg_capacity, 8'h00, arg_mask}, 1'b1, 1'b0, 32'h0, 32'h0, 1'b1,
            1'b0);
    apb_transfer();
    extend_deadline(config_write_ns());
  endtask

  task automatic write_slice_config(int slice, logic [7:0] mask, logic [15:0] capacity);
    arg_slice = slice;
    arg_mask = mask;
    arg_capacity = capacity;
    serve(DO_CONFIG);
  endtask

  // without poll the core must hold the registers at the deadline; with poll the handshake must also be idle
  task automatic settle_body();
    int idle_reads;
    int reads;
    bit poll;
    poll = arg_flag;
    while ($realtime < config_deadline) @(tick);
    @(tick);
    if (poll) begin
      idle_reads = 0;
      reads = 0;
      while (idle_reads < 2) begin
        set_apb(1'b0, ADDR_STATUS, 32'h0, 1'b1, 1'b0, 32'h0, 32'h0, 1'b1, 1'b0);
        apb_transfer();
        reads++;
        if (result_data[3] == 1'b0 && result_data[0] == 1'b1) idle_reads++;
        else idle_reads = 0;
        if (reads > 40) begin
          fail($sformatf("configuration transfer never finished, STATUS %h", result_data));
          break;
        end
      end
      wait_cycles(12);
    end
    core_options.delete();
    core_options.push_back(regs);
  endtask

  task automatic settle_config(bit poll = 1'b0);
    arg_flag = poll;
    serve(DO_SETTLE);
  endtask

  task automatic program_config(config_t value);
    for (int s = 0; s < SLICES; s++) write_slice_config(s, value.remote_mask[s], value.capacity[s]);
    settle_config();
  endtask

  task automatic drain_body();
    int waited;
    waited = 0;
    while (!drained()) begin
      if (waited >= arg_count) begin
        fail($sformatf("%s: not drained after %0d cycles, %0d patches outstanding, queued %0d %0d %0d %0d %0d %0d %0d %0d",
                       arg_what, arg_count, patch_by_id.num(), queued(0), queued(1), queued(2), queued(3), queued(4),
                       queued(5), queued(6), queued(7)));
        foreach (patch_by_id[id])
          $display("  outstanding patch %0d order %0d source %0d points %0d batches seen %0d", id,
                   patch_by_id[id].patch.order, patch_by_id[id].patch.source, patch_by_id[id].patch.count,
                   patch_by_id[id].seen_count);
        abort_drivers();
        return;
      end
      @(tick);
      waited++;
    end
  endtask

  task automatic wait_drain(int bound, string what);
    arg_count = bound;
    arg_what = what;
    serve(DO_DRAIN);
  endtask

  // one patch from each listed slice shows the split and the destination the core now uses
  task automatic probe(logic [7:0] sources, int count, string what);
    for (int s = 0; s < SLICES; s++) if (sources[s]) void'(issue_patch(s, count));
    wait_drain(2000, what);
  endtask

  // bound in ns from start, plus one cycle for sampling at the falling edge
  task automatic ready_body();
    while ((clin_ready & arg_which) != arg_which) begin
      if ($realtime - arg_start > arg_bound_ns + period_ns) begin
        fail($sformatf("clin_ready %b not up %0.1f ns after %s", clin_ready, arg_bound_ns, arg_what));
        return;
      end
      @(tick);
    end
  endtask

  task automatic wait_ready(logic [7:0] which, realtime start, real bound_ns, string what);
    arg_which = which;
    arg_start = start;
    arg_bound_ns = bound_ns;
    arg_what = what;
    serve(DO_READY);
  endtask

  task automatic measure_begin();
    measure_cycle = cycle_n;
    for (int s = 0; s < SLICES; s++) begin
      measure_in[s] = in_flits[s];
      measure_out[s] = out_flits[s];
      measure_exchanged[s] = exchanged_flits[s];
    end
  endtask

  task automatic measure_body();
    longint unsigned cycles;
    cycles = cycle_n - measure_cycle;
    for (int s = 0; s < SLICES; s++) begin
      rate_in[s] = int'(((in_flits[s] - measure_in[s]) * 1000) / cycles);
      rate_out[s] = int'(((out_flits[s] - measure_out[s]) * 1000) / cycles);
      rate_exchanged[s] = int'(((exchanged_flits[s] - measure_exchanged[s]) * 1000) / cycles);
    end
    $display("%s over %0d cycles, flits per kcycle by slice", arg_what, cycles);
    $display("  accepted  %4d %4d %4d %4d %4d %4d %4d %4d", rate_in[0], rate_in[1], rate_in[2], rate_in[3], rate_in[4],
             rate_in[5], rate_in[6], rate_in[7]);
    $display("  exchanged %4d %4d %4d %4d %4d %4d %4d %4d", rate_exchanged[0], rate_exchanged[1], rate_exchanged[2],
             rate_exchanged[3], rate_exchanged[4], rate_exchanged[5], rate_exchanged[6], rate_exchanged[7]);
    $display("  released  %4d %4d %4d %4d %4d %4d %4d %4d", rate_out[0], rate_out[1], rate_out[2], rate_out[3],
             rate_out[4], rate_out[5], rate_out[6], rate_out[7]);
  endtask

  task automatic measure_end(string what);
    arg_what = what;
    serve(DO_MEASURE);
  endtask

  // resets, each changed at the falling edge of its own clock
  task automatic odd_batches_to(int destination, logic [7:0] sources, int window);
    program_config(uniform_config(8'(1 << destination), 0));
    traffic_odd = 1'b1;
    set_traffic(sources, 0, 0, 0, 100);
    traffic_on = 1'b1;
    wait_cycles(200);
    measure_begin();
    wait_cycles(window);
    measure_end($sformatf("odd batches from four sources to slice %0d", destination));
    check_rate($sformatf("odd batches in mixed order, released by slice %0d", destination),
               rate_out[destination], ODD_FLOOR);
  endtask

  task automatic pulse_rst(int cycles);
    @(tick);
    rst_n = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
    rst_release_time = $realtime;
    extend_deadline(ready_after_reset_ns());
  endtask

  function automatic void preset_low();
    presetn = 1'b0;
    regs = default_config();
    add_config_option(regs);
  endfunction

  function automatic void preset_high();
    presetn = 1'b1;
    preset_release_time = $realtime;
    extend_deadline(default_set_ns());
  endfunction

  // the first access after presetn reads a configuration register at its default
  task automatic preset_body();
    int cycles;
    bit access_after;
    cycles = arg_count;
    access_after = arg_flag;
    if (arg_second_flag) @(negedge pclk);
    preset_low();
    repeat (cycles) @(negedge pclk);
    preset_high();
    if (access_after) begin
      set_apb(1'b0, ADDR_SLICE_CFG + 12'(4 * $urandom_range(7, 0)), 32'h0, 1'b1, 1'b0, 32'h0, 32'hffff_ffff, 1'b0, 1'b1);
      apb_transfer();
    end
  endtask

  task automatic pulse_preset(int cycles, bit access_after, bit align = 1'b1);
    arg_count = cycles;
    arg_flag = access_after;
    arg_second_flag = align;
    serve(DO_PRESET);
  endtask

  // both resets overlapping: rst_n from rst_start for rst_cycles, presetn from preset_start for preset_cycles
  task automatic overlap_resets(int rst_start_ns, int rst_cycles, int preset_start_ns, int preset_cycles);
    fork
      begin
        #(rst_start_ns);
        pulse_rst(rst_cycles);
      end
      begin
        #(preset_start_ns);
        pulse_preset(preset_cycles, 1'b0);
      end
    join
  endtask

  function automatic realtime later_release();
    return (rst_release_time > preset_release_time) ? rst_release_time : preset_release_time;
  endfunction

  task automatic stats_body();
    if (!stats_valid) return;
    wait_cycles(STATUS_AGE_CLK);
    repeat (STATUS_AGE_PCLK) @(negedge pclk);
    for (int s = 0; s < SLICES; s++) begin
      set_apb(1'b0, ADDR_SLICE_STAT + 12'(4 * s), 32'h0, 1'b1, 1'b0, {stat_out[s][15:0], stat_in[s][15:0]},
              32'hffff_ffff, 1'b1, 1'b0);
      apb_transfer();
    end
  endtask

  task automatic check_stats(string what);
    arg_what = what;
    serve(DO_STATS);
  endtask

  // slack covers the reset exit when a core reset restarts the run
  task automatic bist_done_body();
    int start_age;
    bit expect_fail;
    start_age = arg_count;
    expect_fail = arg_flag;
    while (mbist_done !== 1'b1 && bist_age <= start_age + MBIST_MAX_CYCLES + arg_slack) @(tick);
    if (mbist_done !== 1'b1) begin
      fail($sformatf("%s: mbist_done not up %0d cycles after the start", arg_what, MBIST_MAX_CYCLES));
      return;
    end
    $display("%s: mbist_done after %0d cycles, mbist_fail %b", arg_what, bist_done_age - start_age, mbist_fail);
    if (bist_done_age - start_age < MBIST_MIN_CYCLES)
      fail($sformatf("%s: mbist_done after %0d cycles, March C- needs %0d", arg_what, bist_done_age - start_age,
                     MBIST_MIN_CYCLES));
    if (mbist_fail !== expect_fail)
      fail($sformatf("%s: mbist_fail %b, expected %b", arg_what, mbist_fail, expect_fail));
    repeat (4) @(negedge pclk);
    set_apb(1'b0, ADDR_STATUS, 32'h0, 1'b0, 1'b0, 32'h0, 32'h0, 1'b1, 1'b0);
    apb_transfer();
    set_apb(1'b0, ADDR_STATUS, 32'h0, 1'b1, 1'b0, {29'h0, expect_fail, 2'b10}, 32'h0000_0006, 1'b1, 1'b0);
    apb_transfer();
    wait_cycles(50);
    if (mbist_done !== 1'b1 || mbist_fail !== expect_fail) fail($sformatf("%s: done or fail did not hold", arg_what));
  endtask

  task automatic wait_bist_done(int start_age, bit expect_fail, string what, int slack = 0);
    arg_count = start_age;
    arg_flag = expect_fail;
    arg_what = what;
    arg_slack = slack;
    serve(DO_BIST_DONE);
  endtask

  task automatic bist_exit_body();
    mbist_en = 1'b0;
    arg_which = 8'hff;
    arg_start = $realtime;
    arg_bound_ns = BIST_EXIT_CYCLES * period_ns;
    ready_body();
    wait_cycles(MBIST_CLEAR_CYCLES + 2);
    repeat (6) @(negedge pclk);
    set_apb(1'b0, ADDR_STATUS, 32'h0, 1'b1, 1'b0, 32'h0, 32'h0000_0006, 1'b1, 1'b0);
    apb_transfer();
  endtask

  task automatic leave_bist(string what);
    arg_what = what;
    serve(DO_BIST_EXIT);
  endtask

  initial begin
    forever begin
      wait (request != 0);
      case (request)
        DO_APB: apb_transfer();
        DO_CONFIG: config_write_body();
        DO_SETTLE: settle_body();
        DO_DRAIN: drain_body();
        DO_READY: ready_body();
        DO_PRESET: preset_body();
        DO_MEASURE: measure_body();
        DO_STATS: stats_body();
        DO_BIST_DONE: bist_done_body();
        DO_BIST_EXIT: bist_exit_body();
        default: fail($sformatf("unknown helper request %0d", request));
      endcase
      request = 0;
    end
  end

  task automatic set_traffic(logic [7:0] sources, int min_n, int max_n, int idle, int ready);
    traffic_sources = sources;
    traffic_min_n = min_n;
    traffic_max_n = max_n;
    for (int s = 0; s < SLICES; s++) begin
      idle_percent[s] = idle;
      ready_percent[s] = ready;
      stall[s] = 1'b0;
    end
  endtask

  // API order over the clusters: the next patch waits for its cluster's queue
  task automatic traffic_loop();
    int count;
    int issued;
    forever begin
      @(tick);
      if (hold_age > 0 && hold_age < QUIET_LATENCY) continue;
      if (workload_on) begin
        for (int s = 0; s < SLICES; s++) begin
          if (rounds_sources[s] && queued(s) < rounds_depth) begin
            if (rounds_order.size() > 0) begin
              foreach (rounds_order[i]) void'(issue_patch(rounds_order[i], $urandom_range(rounds_max_n, rounds_min_n)));
            end else begin
              for (int t = 0; t < SLICES; t++)
                if (rounds_sources[t]) void'(issue_patch(t, $urandom_range(rounds_max_n, rounds_min_n)));
            end
            break;
          end
        end
      end
      if (!traffic_on || traffic_sources == 8'h00) continue;
      issued = 0;
      while (issued < 4) begin
        if (traffic_next_source < 0 || !traffic_sources[traffic_next_source]) begin
          do traffic_next_source = $urandom_range(SLICES - 1, 0);
          while (!traffic_sources[traffic_next_source]);
        end
        if (queued(traffic_next_source) >= traffic_depth) break;
        count = traffic_odd ? odd_points() : $urandom_range(traffic_max_n, traffic_min_n);
        void'(issue_patch(traffic_next_source, count));
        traffic_next_source = -1;
        issued++;
      end
    end
  endtask

  // sustained rounds: one patch per listed cluster per round, in slice order unless rounds_order lists the clusters
  task automatic start_rounds(logic [7:0] sources, int min_n, int max_n, int depth);
    rounds_sources = sources;
    rounds_min_n = min_n;
    rounds_max_n = max_n;
    rounds_depth = depth;
    workload_on = 1'b1;
  endtask

  task automatic stop_rounds();
    workload_on = 1'b0;
    @(tick);
  endtask

  task automatic measure_rounds(string what, logic [7:0] sources, int min_n, int max_n, int warm, int window);
    start_rounds(sources, min_n, max_n, 2);
    wait_cycles(warm);
    measure_begin();
    wait_cycles(window);
    measure_end(what);
    stop_rounds();
  endtask

  task automatic start_run();
    errors = 0;
    cycle_n = 0;
    finished = 1'b0;
    completed = 0;
    trace_on = 1'b0;
    latency_on = 1'b0;
    dropped = 0;
    epoch = 0;
    next_order = 0;
    armed = 1'b0;
    apb_armed = 1'b0;
    hold_age = 0;
    functional_age = 0;
    preset_age = 0;
    preset_high_age = 0;
    bist_age = 0;
    bist_done_age = -1;
    stats_valid = 1'b0;
    l2r_toggle = 1'b0;
    l2r_checked = 0;
    traffic_on = 1'b0;
    traffic_sources = 8'h00;
    traffic_min_n = 1;
    traffic_max_n = 1;
    traffic_depth = 2;
    traffic_odd = 1'b0;
    traffic_next_source = -1;
    workload_on = 1'b0;
    rounds_sources = 8'h00;
    rounds_order.delete();
    rounds_min_n = 1;
    rounds_max_n = 1;
    rounds_depth = 2;
    virus = 1'b0;
    expect_ready_high = 1'b0;
    config_deadline = 0;
    rst_release_time = 0;
    preset_release_time = 0;
    for (int s = 0; s < SLICES; s++) begin
      current[s] = null;
      presenting[s] = 1'b0;
      flit_index[s] = 0;
      idle_percent[s] = 0;
      gap_left[s] = 0;
      offer_every[s] = 1;
      pace_period[s] = 0;
      pace_next[s] = 0;
      ready_percent[s] = 100;
      stall[s] = 1'b0;
      batch_source[s] = 0;
      out_held[s] = 1'b0;
      last_key[s] = -1;
      in_flits[s] = 0;
      out_flits[s] = 0;
      exchanged_flits[s] = 0;
      stat_in[s] = 0;
      stat_out[s] = 0;
      virus_data[s] = {$urandom(), $urandom(), $urandom(), $urandom()};
    end
    regs = default_config();
    core_options.delete();
    core_options.push_back(regs);
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    clin_valid = 8'h00;
    clin_last = 8'h00;
    clin_data = '0;
    clout_ready = 8'h00;
    l2r0_in = '0;
    l2r1_in = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    fork
      traffic_loop();
    join_none

    // both resets together at their minimum lengths, from whatever state the flops start in
    wait_cycles(4);
    overlap_resets(0, RESET_CLK_CYCLES, 0, PRESET_PCLK_CYCLES);
    wait_ready(8'hff, later_release(), ready_after_reset_ns(), "power-on reset");
    settle_config();
  endtask

  // tests

  task automatic test_workload();
    int figure;
    watchdog_cycles = 8000;
    program_config(pinned_config(0, derangement_shift()));
    l2r_toggle = 1'b1;
    virus = 1'b1;
    measure_rounds("workload", 8'hff, 28, 28, 400, 2000);
    figure = FULL_RATE;
    for (int s = 0; s < SLICES; s++) begin
      if (rate_in[s] < figure) figure = rate_in[s];
      if (rate_out[s] < figure) figure = rate_out[s];
      if (rate_exchanged[s] < figure) figure = rate_exchanged[s];
    end
    $display("FIGURE flits_per_kcycle %0d", figure);
    check_rate("workload, least of accepted, exchanged and released", figure, FULL_RATE);
    wait_drain(1000, "workload");
    check_stats("workload");
  endtask

  task automatic test_split();
    int bound;
    int total;
    watchdog_cycles = 24000;

    // split patches through a permutation against the flit balance
    for (int capacity = 0; capacity <= 28; capacity += 28) begin
      program_config(pinned_config(capacity, derangement_shift()));
      bound = acceptance_bound(56, capacity, SLICES);
      measure_rounds($sformatf("N=56 CAPACITY=%0d", capacity), 8'hff, 56, 56, 300, 1500);
      check_least($sformatf("N=56 CAPACITY=%0d accepted against the flit balance %0d", capacity, bound), rate_in,
                  8'hff, with_margin(bound));
      check_least($sformatf("N=56 CAPACITY=%0d released", capacity), rate_out, 8'hff, with_margin(FULL_RATE));
      wait_drain(1500, "split through a permutation");
    end

    // mixed N and capacities, pinned masks, gaps and back-pressure
    program_config(random_config(1'b1, 60));
    set_traffic(8'hff, 1, 200, 5, 90);
    traffic_on = 1'b1;
    wait_cycles(1500);
    traffic_on = 1'b0;
    wait_drain(3000, "split mixed N");
    set_traffic(8'h00, 1, 1, 0, 100);

    // all-ones masks against the aggregate token rate
    for (int k = 0; k < 3; k++) begin
      int count;
      int capacity;
      count = (k == 0) ? 28 : (k == 1) ? 4 : 56;
      capacity = (k == 2) ? 28 : 0;
      program_config(uniform_config(8'hff, capacity));
      bound = acceptance_bound(count, capacity, SLICES);
      measure_rounds($sformatf("all-ones masks, N=%0d CAPACITY=%0d", count, capacity), 8'hff, count, count, 300, 1200);
      check_least($sformatf("all-ones N=%0d CAPACITY=%0d accepted against the token rate %0d", count, capacity, bound),
                  rate_in, 8'hff, with_margin(bound));
      wait_drain(1500, "all-ones");
    end

    // four sources feeding slice 3
    program_config(uniform_config(8'h08, 0));
    measure_rounds("slices 0, 2, 4 and 6 to slice 3", 8'h55, 28, 28, 300, 1200);
    check_rate("four sources to slice 3, released", rate_out[3], with_margin(FULL_RATE));
    total = rate_in[0] + rate_in[2] + rate_in[4] + rate_in[6];
    check_rate("four sources to slice 3, accepted together", total, with_margin(FULL_RATE));
    wait_drain(1500, "four to one");

    // one source of 4-point patches at one flit per cycle, local and remote
    for (int remote = 0; remote < 2; remote++) begin
      program_config(uniform_config(remote ? 8'h01 : 8'h00, 0));
      for (int k = 0; k < 250; k++) void'(issue_patch(4, 4));
      wait_cycles(40);
      measure_begin();
      wait_cycles(400);
      measure_end($sformatf("N=4 from slice 4, %s", remote ? "to slice 0" : "local"));
      check_rate("N=4 patches accepted by slice 4", rate_in[4], with_margin(FULL_RATE));
      wait_drain(800, "N=4");
    end
    check_stats("split");
  endtask

  // release order at slices 0 and 1 for two patches whose surplus fills the other slice's window
  function automatic void check_swap_trace(int unsigned first, int unsigned second, int surplus);
    longint expected[SLICES][$];
    bit seen_local;
    int misplaced;
    expected[0].push_back(batch_key(first, 0));
    for (int k = 1; k <= surplus; k++) expected[1].push_back(batch_key(first, k));
    expected[1].push_back(batch_key(second, 0));
    for (int k = 1; k <= surplus; k++) expected[0].push_back(batch_key(second, k));

    // slice 0: the first patch's local batch ahead of every batch of the second
    seen_local = 1'b0;
    misplaced = 0;
    foreach (release_trace[0][i]) begin
      if (release_trace[0][i] == batch_key(first, 0)) seen_local = 1'b1;
      else if ((release_trace[0][i] >> 12) == longint'(second) && !seen_local) misplaced++;
    end
    if (misplaced > 0)
      fail($sformatf("slice 0 released %0d batches of the second patch before the first patch's local batch",
                     misplaced));

    // slice 1: every batch of the first patch ahead of the second patch's local batch
    seen_local = 1'b0;
    misplaced = 0;
    foreach (release_trace[1][i]) begin
      if (release_trace[1][i] == batch_key(second, 0)) seen_local = 1'b1;
      else if ((release_trace[1][i] >> 12) == longint'(first) && seen_local) misplaced++;
    end
    if (!seen_local) fail("slice 1 never released the second patch's local batch");
    if (misplaced > 0)
      fail($sformatf("slice 1 released %0d batches of the first patch after the second patch's local batch",
                     misplaced));

    // whole sequences
    for (int d = 0; d < 2; d++) begin
      if (release_trace[d].size() != expected[d].size()) begin
        fail($sformatf("slice %0d released %0d batches of the two patches, expected %0d", d, release_trace[d].size(),
                       expected[d].size()));
        continue;
      end
      foreach (expected[d][i]) begin
        if (release_trace[d][i] != expected[d][i]) begin
          fail($sformatf("slice %0d release %0d is order %0d batch %0d, expected order %0d batch %0d", d, i,
                         release_trace[d][i] >> 12, release_trace[d][i] & 12'hfff, expected[d][i] >> 12,
                         expected[d][i] & 12'hfff));
          break;
        end
      end
    end
  endfunction

  task automatic test_order();
    int unsigned first;
    int unsigned second;
    watchdog_cycles = 90000;

    // message model counterexample at full depth: one local and 64 surplus batches per patch, each surplus filling
    // the other slice's window. Patch ids are 0 and 1, as the power-on reset leaves them.
    program_config(uniform_config(8'h00, 0));
    write_slice_config(0, 8'h02, 16'(MAX_POINTS));
    write_slice_config(1, 8'h01, 16'(MAX_POINTS));
    settle_config();
    for (int d = 0; d < SLICES; d++) release_trace[d].delete();
    trace_on = 1'b1;
    stall[0] = 1'b1;
    stall[1] = 1'b1;
    first = issue_patch(0, MAX_POINTS * (1 + WINDOW_DEPTH));
    second = issue_patch(1, MAX_POINTS * (1 + WINDOW_DEPTH));
    wait_cycles(1500);
    if (queued(0) != 0) fail("slice 0 did not take the whole first patch while both links out were stalled");

    // slice 1 drains the first patch and then releases the second patch's local batch with slice 0 still stalled
    stall[1] = 1'b0;
    wait_cycles(800);
    if (release_trace[1].size() != WINDOW_DEPTH + 1)
      fail($sformatf("slice 1 released %0d batches with slice 0 stalled, expected %0d", release_trace[1].size(),
                     WINDOW_DEPTH + 1));
    stall[0] = 1'b0;
    wait_drain(3000, "surplus into the other slice's full window");
    trace_on = 1'b0;
    check_swap_trace(first, second, WINDOW_DEPTH);
    $display("order: patches %0d and %0d swapped through full windows, %0d and %0d batches released by slices 0 and 1",
             first, second, release_trace[0].size(), release_trace[1].size());

    // every cluster to slice 2, patches spread over the clusters in API order
    program_config(uniform_config(8'h04, 0));
    set_traffic(8'hff, 1, 60, 30, 100);
    traffic_on = 1'b1;
    wait_cycles(800);
    traffic_on = 1'b0;
    wait_drain(2000, "all clusters to slice 2");

    // random spread with pinned masks and split patches
    program_config(random_config(1'b1, 40));
    set_traffic(8'hff, 1, 90, 10, 80);
    traffic_on = 1'b1;
    wait_cycles(1000);
    traffic_on = 1'b0;
    wait_drain(3000, "spread over the clusters");
    set_traffic(8'h00, 1, 1, 0, 100);

    // two slices swapping through full windows
    program_config(uniform_config(8'h00, 0));
    write_slice_config(0, 8'h02, 16'd28);
    write_slice_config(1, 8'h01, 16'd28);
    settle_config();
    stall[0] = 1'b1;
    stall[1] = 1'b1;
    for (int k = 0; k < 45; k++) begin
      void'(issue_patch(0, 56));
      void'(issue_patch(1, 29 + $urandom_range(27, 0)));
    end
    wait_cycles(1200);
    stall[0] = 1'b0;
    stall[1] = 1'b0;
    ready_percent[0] = 60;
    ready_percent[1] = 60;
    wait_drain(4000, "swap through full windows");
    ready_percent[0] = 100;
    ready_percent[1] = 100;

    // short patches through a permutation until patch_id wraps; every token wraps on the way
    program_config(pinned_config(0, derangement_shift()));
    start_rounds(8'hff, 1, 4, 2);
    while (next_order < 65536 + 512) @(tick);
    stop_rounds();
    wait_drain(2000, "patch_id wrap");
    $display("order: %0d patches, patch_id wrapped at 65536", next_order);
    check_stats("order");
  endtask

  task automatic test_reset();
    watchdog_cycles = 20000;
    program_config(random_config(1'b1, 50));
    set_traffic(8'hff, 1, 100, 10, 85);
    traffic_on = 1'b1;

    // rst_n alone in mid-traffic; the drivers offer a descriptor throughout, so the first cycle after counts
    for (int k = 0; k < 3; k++) begin
      wait_cycles($urandom_range(400, 150));
      pulse_rst(RESET_CLK_CYCLES);
      wait_ready(8'hff, rst_release_time, ready_after_reset_ns(), "rst_n alone in mid-traffic");
    end
    wait_cycles(300);
    traffic_on = 1'b0;
    wait_drain(3000, "after rst_n alone");
    check_stats("reset, rst_n alone");

    // configuration written while rst_n is low
    fork
      pulse_rst(400);
    join_none
    wait_cycles(10);
    for (int s = 0; s < SLICES; s++) write_slice_config(s, 8'(1 << $urandom_range(7, 0)), 16'($urandom_range(50, 1)));
    wait (rst_n === 1'b1);
    wait_ready(8'hff, rst_release_time, ready_after_reset_ns(), "rst_n with a configuration written during it");
    settle_config();
    probe(8'hff, 60, "probe after configuration under rst_n");

    // both resets in mid-traffic at their minimum lengths (together, presetn ending last, rst_n ending last), then
    // presetn inside a longer rst_n
    for (int k = 0; k < 4; k++) begin
      program_config(random_config(1'b1, 50));
      traffic_on = 1'b1;
      wait_cycles($urandom_range(300, 100));
      case (k)
        0: overlap_resets(0, RESET_CLK_CYCLES, 0, PRESET_PCLK_CYCLES);
        1: overlap_resets(0, RESET_CLK_CYCLES, 20, PRESET_PCLK_CYCLES);
        2: overlap_resets(15, RESET_CLK_CYCLES, 0, PRESET_PCLK_CYCLES);
        default: overlap_resets(0, 60, 10, PRESET_PCLK_CYCLES);
      endcase
      wait_ready(8'hff, later_release(), ready_after_reset_ns(), $sformatf("both resets, case %0d", k));
      settle_config();
      wait_cycles(200);
      traffic_on = 1'b0;
      wait_drain(3000, "both resets");
      probe(8'hff, 60, "probe after both resets");
    end

    // both resets again with the synchronizers bypassed
    test_mode = 1'b1;
    wait_cycles(4);
    overlap_resets(0, RESET_CLK_CYCLES, 0, PRESET_PCLK_CYCLES);
    wait_ready(8'hff, later_release(), ready_after_reset_ns(), "both resets in test_mode");
    settle_config();
    probe(8'hff, 60, "probe after both resets in test_mode");
    test_mode = 1'b0;
    wait_cycles(4);
    check_stats("reset");
  endtask

  function automatic real status_age_ns();
    return STATUS_AGE_PCLK * PCLK_NS + STATUS_AGE_CLK * period_ns;
  endfunction

  function automatic real stale_ns();
    return status_age_ns() + COUNTER_LATENCY * period_ns;
  endfunction

  // age of a value at done
  function automatic real value_age(int field, logic [31:0] value, realtime done);
    real age;
    age = 1.0e9;
    foreach (held[field][i]) begin
      if (held[field][i].value != value || held[field][i].start > done) continue;
      if (held[field][i].stop < 0.0 || held[field][i].stop >= done) return 0.0;
      if (done - held[field][i].stop < age) age = done - held[field][i].stop;
    end
    return age;
  endfunction

  function automatic void watch_begin();
    for (int f = 0; f <= SLICES; f++) held[f].delete();
    for (int s = 0; s < SLICES; s++) begin
      watch_in[s] = stat_in[s][15:0];
      watch_out[s] = stat_out[s][15:0];
      push_held(s, {watch_out[s], watch_in[s]}, 0.0);
    end
    push_held(LOADED, 32'h1, 0.0);
    watch_reload = 1'b0;
    watch_on = 1'b1;
  endfunction

  function automatic void stale_begin();
    for (int f = 0; f <= SLICES; f++) begin
      status_reads[f] = 0;
      stale_reads[f] = 0;
    end
    oldest_read = 0.0;
  endfunction

  function automatic string field_name(int field);
    return (field == LOADED) ? "STATUS[0]" : $sformatf("SLICE_STAT[%0d]", field);
  endfunction

  // STATUS for the field LOADED, else SLICE_STAT[field]. The access completes on the rising pclk edge 4 ns after
  // the sample, and the age counts to that edge. Without align the setup phase follows the previous access at once.
  task automatic status_read(int field, bit align = 1'b1);
    logic [31:0] value;
    realtime done;
    real age;
    set_apb(1'b0, (field == LOADED) ? ADDR_STATUS : ADDR_SLICE_STAT + 12'(4 * field), 32'h0, 1'b1, 1'b0, 32'h0,
            32'h0, align, 1'b0);
    serve(DO_APB);
    value = (field == LOADED) ? {31'h0, result_data[0]} : result_data;
    done = result_time + PCLK_NS / 2.0 - 1.0;
    age = value_age(field, value, done);
    status_reads[field]++;
    if (age < 1.0e9 && age > oldest_read) oldest_read = age;
    if (age > stale_ns()) begin
      if (stale_reads[field] == 0)
        first_stale[field] = $sformatf("%h in the read completed %0.1f ns after rst_n fell, %s", value,
                                       done - watch_fall, (age < 1.0e9) ? $sformatf("last held %0.1f ns before", age)
                                                                        : "never held");
      stale_reads[field]++;
    end
  endtask

  function automatic void stale_report(string what);
    int stat_stale;
    int stat_reads;
    int worst;
    stat_stale = 0;
    stat_reads = 0;
    worst = 0;
    for (int f = 0; f <= SLICES; f++)
      if (stale_reads[f] > 0)
        $display("  %s: %0d of %0d reads of %s older than %0.1f ns, first %s", what, stale_reads[f], status_reads[f],
                 field_name(f), stale_ns(), first_stale[f]);
    for (int s = 0; s < SLICES; s++) begin
      stat_stale += stale_reads[s];
      stat_reads += status_reads[s];
      if (stale_reads[s] > stale_reads[worst]) worst = s;
    end
    $display("%s: %0d reads of STATUS and %0d of SLICE_STAT, oldest value %0.1f ns", what, status_reads[LOADED],
             stat_reads, oldest_read);
    if (stale_reads[LOADED] > 0)
      fail($sformatf("%s: STATUS[0] older than %0.1f ns in %0d of %0d reads, first %s", what, stale_ns(),
                     stale_reads[LOADED], status_reads[LOADED], first_stale[LOADED]));
    if (stat_stale > 0)
      fail($sformatf("%s: SLICE_STAT older than %0.1f ns in %0d of %0d reads, first SLICE_STAT[%0d] %s", what,
                     stale_ns(), stat_stale, stat_reads, worst, first_stale[worst]));
  endfunction

  // loaded back after the reload
  task automatic reload_check(string what);
    while ($realtime < rst_release_time + ready_after_reset_ns() + status_age_ns()) @(tick);
    status_read(LOADED);
    if (result_data[0] !== 1'b1)
      fail($sformatf("%s: STATUS %h %0.1f ns after rst_n rose, loaded should be back", what, result_data,
                     result_time - rst_release_time));
  endtask

  // status registers through core resets
  task automatic status_through_reset();
    int k;
    watch_begin();

    // a long rst_n after one patch per cluster, read from 1 us into it
    program_config(pinned_config(0, derangement_shift()));
    probe(8'hff, MAX_POINTS, "one patch per cluster before a long rst_n");
    #100.0;
    stale_begin();
    fork
      pulse_rst(2000);
      begin
        wait (rst_n === 1'b0);
        #1000.0;
        status_read(LOADED);
        k = 1;
        while (rst_n !== 1'b1 || $realtime < rst_release_time + 100.0) begin
          status_read((k == 0) ? LOADED : k - 1, 1'b0);
          k = (k + 1) % (SLICES + 1);
        end
      end
    join
    reload_check("long rst_n");
    stale_report("long rst_n");

    // minimum rst_n under random traffic
    program_config(random_config(1'b0, 80));
    set_traffic(8'hff, 1, 120, 0, 90);
    traffic_on = 1'b1;
    stale_begin();
    for (int reset = 0; reset < 8; reset++) begin
      wait_cycles($urandom_range(300, 150));
      status_reading = 1'b1;
      fork
        begin
          #(40.0 + 6.2 * reset);
          pulse_rst(RESET_CLK_CYCLES);
          #150.0;
          status_reading = 1'b0;
        end
        begin
          status_read(0);
          k = 1;
          while (status_reading) begin
            status_read(k, 1'b0);
            k = (k + 1) % SLICES;
          end
        end
      join
      reload_check($sformatf("minimum rst_n %0d", reset));
    end
    traffic_on = 1'b0;
    wait_drain(3000, "traffic through minimum rst_n");
    set_traffic(8'h00, 1, 1, 0, 100);
    stale_report("minimum rst_n under traffic");
    watch_on = 1'b0;
  endtask

  // a register write starts a configuration transfer, and a reset lands at each cycle of it
  task automatic test_reset_cdc();
    int slice;
    int offsets[6] = '{0, 5, 12, 20, 30, 42};
    watchdog_cycles = 40000;
    program_config(random_config(1'b1, 50));

    // every clk cycle from the write through the acknowledge, about four pclk periods
    for (int k = 0; k < 48; k++) begin
      slice = k % SLICES;
      write_slice_config(slice, 8'(1 << $urandom_range(7, 0)), 16'($urandom_range(50, 1)));
      wait_cycles(k);
      pulse_rst(RESET_CLK_CYCLES);
      wait_ready(8'hff, rst_release_time, ready_after_reset_ns(), $sformatf("rst_n %0d cycles after a write", k));
      settle_config(1'b1);
      probe(8'(1 << slice), 60, $sformatf("probe, rst_n at clk offset %0d", k));
    end
    for (int k = 0; k < 6; k++) begin
      slice = k % SLICES;
      write_slice_config(slice, 8'(1 << $urandom_range(7, 0)), 16'($urandom_range(50, 1)));
      repeat (k) @(negedge pclk);
      pulse_preset(PRESET_PCLK_CYCLES, 1'b1, 1'b0);
      settle_config(1'b1);
      probe(8'(1 << slice), 60, $sformatf("probe, presetn at pclk offset %0d", k));
    end
    for (int k = 0; k < 6; k++) begin
      slice = (k + 3) % SLICES;
      write_slice_config(slice, 8'(1 << $urandom_range(7, 0)), 16'($urandom_range(50, 1)));
      overlap_resets(k * 10, RESET_CLK_CYCLES, k * 10, PRESET_PCLK_CYCLES);
      wait_ready(8'hff, later_release(), ready_after_reset_ns(), $sformatf("both resets %0d pclk after a write", k));
      settle_config(1'b1);
      probe(8'(1 << slice), 60, $sformatf("probe, both resets at pclk offset %0d", k));
    end

    // presetn during the first configuration load after rst_n
    foreach (offsets[i]) begin
      program_config(random_config(1'b1, 50));
      pulse_rst(RESET_CLK_CYCLES);
      wait_cycles(offsets[i]);
      pulse_preset(PRESET_PCLK_CYCLES, 1'b1, 1'b0);
      wait_ready(8'hff, rst_release_time, ready_after_reset_ns(), "presetn during the configuration load");
      settle_config(1'b1);
      probe(8'hff, 60, $sformatf("probe, presetn %0d cycles into the load after rst_n", offsets[i]));
    end
    status_through_reset();
    check_stats("reset_cdc");
  endtask

  task automatic test_apb();
    logic [31:0] written[SLICES];
    logic [11:0] unmapped[$];
    watchdog_cycles = 20000;

    // reset values, once the status handshake has delivered a set
    wait_cycles(STATUS_AGE_CLK);
    repeat (STATUS_AGE_PCLK) @(negedge pclk);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_WINDOW, WINDOW_VALUE);
    apb_expect(ADDR_STATUS, 32'h0000_0001);
    for (int s = 0; s < SLICES; s++) begin
      apb_expect(ADDR_SLICE_CFG + 12'(4 * s), 32'h0);
      apb_expect(ADDR_SLICE_STAT + 12'(4 * s), 32'h0);
    end

    // read and write, reserved bits read as zero
    for (int pass = 0; pass < 2; pass++) begin
      for (int s = 0; s < SLICES; s++) begin
        written[s] = (pass == 0) ? $urandom() : ~written[s];
        regs.remote_mask[s] = written[s][7:0];
        regs.capacity[s] = written[s][31:16];
        add_config_option(regs);
        apb_write(ADDR_SLICE_CFG + 12'(4 * s), written[s]);
        extend_deadline(config_write_ns());
      end
      for (int s = 0; s < SLICES; s++) apb_expect(ADDR_SLICE_CFG + 12'(4 * s), written[s] & SLICE_CFG_BITS);
    end
    settle_config();

    // unmapped and misaligned addresses answer with pslverr, read as zero and change nothing
    unmapped = '{12'h00c, 12'h001, 12'h006, 12'h011, 12'h013, 12'h02e, 12'h030, 12'h03c, 12'h042, 12'h060, 12'h07c,
                 12'h080, 12'h400, 12'h810, 12'hffc};
    foreach (unmapped[i]) begin
      apb_expect(unmapped[i], 32'h0, 32'hffff_ffff, 1'b1);
      apb_write(unmapped[i], $urandom(), 1'b1);
    end

    // writes to read-only registers are ignored without error
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_STATUS, 32'hffff_ffff);
    apb_write(ADDR_WINDOW, 32'h0);
    apb_write(ADDR_SLICE_STAT + 12'h01c, 32'hffff_ffff);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_WINDOW, WINDOW_VALUE);
    apb_expect(ADDR_STATUS, 32'h0000_0001);
    apb_expect(ADDR_SLICE_STAT + 12'h01c, 32'h0);
    for (int s = 0; s < SLICES; s++) apb_expect(ADDR_SLICE_CFG + 12'(4 * s), written[s] & SLICE_CFG_BITS);
    probe(8'hff, 60, "probe after unmapped and read-only writes");

    // accesses during a configuration transfer: busy, immediate readback, the last value wins
    program_config(random_config(1'b1, 50));
    write_slice_config(5, 8'h01, 16'd9);
    apb_expect(ADDR_STATUS, 32'h0000_0009);
    apb_expect(ADDR_SLICE_CFG + 12'h014, 32'h0009_0001);
    write_slice_config(5, 8'h80, 16'd17);
    apb_expect(ADDR_SLICE_CFG + 12'h014, 32'h0011_0080);
    write_slice_config(2, 8'h40, 16'd33);
    settle_config();
    apb_expect(ADDR_STATUS, 32'h0000_0001);
    probe(8'h24, 60, "probe after writes during a transfer");

    // accesses held through presetn complete after it on reset values
    @(negedge pclk);
    preset_low();
    repeat (4) @(negedge pclk);
    fork
      begin
        set_apb(1'b0, ADDR_SLICE_CFG + 12'h014, 32'h0, 1'b1, 1'b0, 32'h0, 32'hffff_ffff, 1'b1, 1'b1);
        serve(DO_APB);
      end
      begin
        repeat (3) @(negedge pclk);
        preset_high();
      end
    join
    @(negedge pclk);
    preset_low();
    repeat (4) @(negedge pclk);
    regs.remote_mask[6] = 8'h08;
    regs.capacity[6] = 16'd3;
    fork
      begin
        set_apb(1'b1, ADDR_SLICE_CFG + 12'h018, 32'h0003_5508, 1'b1, 1'b0, 32'h0, 32'h0, 1'b1, 1'b1);
        serve(DO_APB);
      end
      begin
        repeat (2) @(negedge pclk);
        preset_high();
      end
    join
    add_config_option(regs);
    extend_deadline(config_write_ns());
    apb_expect(ADDR_SLICE_CFG + 12'h018, 32'h0003_0008);
    apb_expect(ADDR_SLICE_CFG + 12'h014, 32'h0);
    settle_config();
    probe(8'h60, 60, "probe after accesses held through presetn");

    // presetn alone while idle: clin_ready stays up and the core takes the defaults
    program_config(random_config(1'b1, 50));
    expect_ready_high = 1'b1;
    pulse_preset(PRESET_PCLK_CYCLES, 1'b1);
    for (int s = 0; s < SLICES; s++) apb_expect(ADDR_SLICE_CFG + 12'(4 * s), 32'h0);
    settle_config();
    expect_ready_high = 1'b0;
    probe(8'hff, 60, "probe after presetn alone");

    // presetn alone in mid-traffic, readback against behaviour
    program_config(random_config(1'b1, 50));
    set_traffic(8'hff, 1, 100, 10, 85);
    traffic_on = 1'b1;
    wait_cycles(300);
    pulse_preset(PRESET_PCLK_CYCLES, 1'b1);
    for (int s = 0; s < SLICES; s++) apb_expect(ADDR_SLICE_CFG + 12'(4 * s), 32'h0);
    settle_config();
    wait_cycles(300);
    traffic_on = 1'b0;
    wait_drain(3000, "presetn alone in mid-traffic");
    probe(8'hff, 60, "probe after presetn alone in mid-traffic");

    // presetn alone under full traffic. The core keeps its set until the default set is sent, which the APB logic
    // does only after its own synchronizer releases it, so descriptors accepted up to two pclk periods after presetn
    // rises still take CAPACITY 12 and must not be split as the default CAPACITY 0 would split them.
    program_config(pinned_config(12, derangement_shift()));
    set_traffic(8'hff, 28, 28, 0, 100);
    traffic_on = 1'b1;
    wait_cycles(200);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (PRESET_PCLK_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    preset_release_time = $realtime;
    repeat (2) @(negedge pclk);
    regs = default_config();
    add_config_option(regs);
    extend_deadline(default_set_ns());
    settle_config();
    wait_cycles(100);
    traffic_on = 1'b0;
    wait_drain(3000, "old set held through presetn");
    for (int s = 0; s < SLICES; s++) apb_expect(ADDR_SLICE_CFG + 12'(4 * s), 32'h0);
    set_traffic(8'h00, 1, 1, 0, 100);

    // counters against the traffic
    program_config(random_config(1'b0, 80));
    set_traffic(8'hff, 1, 120, 10, 90);
    traffic_on = 1'b1;
    wait_cycles(1500);
    traffic_on = 1'b0;
    wait_drain(3000, "apb traffic");
    check_stats("apb");
  endtask

  task automatic test_bist();
    watchdog_cycles = 16000;
    program_config(random_config(1'b1, 50));
    set_traffic(8'hff, 1, 100, 5, 90);
    traffic_on = 1'b1;
    wait_cycles(400);

    // entered and left in mid-traffic
    mbist_en = 1'b1;
    wait_bist_done(0, 1'b0, "BIST in mid-traffic");
    leave_bist("leaving BIST");
    wait_cycles(600);
    traffic_on = 1'b0;
    wait_drain(3000, "after BIST");
    probe(8'hff, 60, "probe after BIST");
    check_stats("bist");

    // mbist_en low in the middle of a run stops it
    traffic_on = 1'b1;
    wait_cycles(200);
    mbist_en = 1'b1;
    wait_cycles(1000);
    if (mbist_done !== 1'b0) fail("mbist_done up in the middle of a run");
    leave_bist("leaving BIST in the middle of a run");
    wait_cycles(600);
    traffic_on = 1'b0;
    wait_drain(3000, "after an interrupted BIST");
    check_stats("bist");
  endtask

  // rst_n in the middle of the run restarts it, and the restarted run finds the stuck bit
  task automatic test_bist_fault();
    int start_age;
    watchdog_cycles = 10000;
    mbist_en = 1'b1;
    wait_cycles(1500);
    if (mbist_done !== 1'b0) fail("mbist_done up in the middle of a run");
    pulse_rst(RESET_CLK_CYCLES);
    start_age = bist_age;
    wait_bist_done(start_age, 1'b1, "BIST with a stuck bit, restarted by rst_n", QUIET_LATENCY);
    leave_bist("leaving BIST");
  endtask

  task automatic test_review();
    int unsigned order;
    watchdog_cycles = 24000;

    // one source, odd batch lengths arriving in token order
    for (int flits = 3; flits <= 7; flits += 2) begin
      program_config(uniform_config(8'h10, 0));
      for (int k = 0; k < 600 / flits; k++) void'(issue_patch(1, 4 * (flits - 2) + $urandom_range(4, 1)));
      wait_cycles(60);
      measure_begin();
      wait_cycles(400);
      measure_end($sformatf("%0d-flit batches, slice 1 to slice 4", flits));
      check_rate($sformatf("%0d-flit batches in order, released by slice 4", flits), rate_out[4], with_margin(FULL_RATE));
      wait_drain(1000, "odd batches in order");
    end

    // two sources alternating odd batches to one destination at full rate: D stays at 2
    for (int flits = 3; flits <= 7; flits += 2) begin
      program_config(uniform_config(8'h20, 0));
      for (int k = 0; k < 500 / flits; k++) begin
        void'(issue_patch(0, 4 * (flits - 2) + $urandom_range(4, 1)));
        void'(issue_patch(7, 4 * (flits - 2) + $urandom_range(4, 1)));
      end
      wait_cycles(100);
      measure_begin();
      wait_cycles(500);
      measure_end($sformatf("%0d-flit batches, slices 0 and 7 to slice 5", flits));
      check_rate($sformatf("%0d-flit batches from two sources, released by slice 5", flits), rate_out[5],
                 with_margin(FULL_RATE));
      wait_drain(1500, "odd batches from two sources");
    end

    // token order 0,2,1,3 at slice 6: slice 5 sends a full local batch ahead of each batch for slice 6
    program_config(uniform_config(8'h40, 0));
    write_slice_config(5, 8'h40, 16'd28);
    settle_config();
    for (int k = 0; k < 40; k++) begin
      void'(issue_patch(2, 8 * $urandom_range(3, 1)));
      void'(issue_patch(5, 28 + 8 * $urandom_range(3, 1)));
    end
    wait_drain(3000, "two sources out of token order");

    // four sources to slice 7 with random odd lengths and arrival order
    odd_batches_to(7, 8'h0f, 1200);

    // gaps inside batches and long back-pressure on slice 7
    set_traffic(8'h0f, 0, 0, 20, 100);
    wait_cycles(300);
    stall[7] = 1'b1;
    wait_cycles(700);
    stall[7] = 1'b0;
    wait_cycles(300);
    ready_percent[7] = 30;
    wait_cycles(400);
    traffic_on = 1'b0;
    traffic_odd = 1'b0;
    ready_percent[7] = 100;
    wait_drain(4000, "odd batches with gaps and back-pressure");

    // four sources to slice 0 with random odd lengths and arrival order
    odd_batches_to(0, 8'hf0, 600);
    traffic_on = 1'b0;
    traffic_odd = 1'b0;
    wait_drain(2000, "odd batches to slice 0");
    set_traffic(8'h00, 1, 1, 0, 100);

    // every slot of slice 5 used twice, with different data each time
    program_config(uniform_config(8'h20, 0));
    for (int pass = 0; pass < 2; pass++) begin
      stall[5] = 1'b1;
      for (int k = 0; k < 9; k++) for (int s = 0; s < SLICES; s++) void'(issue_patch(s, 28));
      wait_cycles(700);
      if (clout_valid[5] !== 1'b1) fail("slice 5 shows no batch after its window filled");
      stall[5] = 1'b0;
      wait_drain(2000, "slot reuse");
    end

    // every slot of every slice used twice, each window filled by one source through a pinned permutation
    program_config(pinned_config(0, derangement_shift()));
    for (int pass = 0; pass < 2; pass++) begin
      for (int s = 0; s < SLICES; s++) stall[s] = 1'b1;
      for (int k = 0; k < WINDOW_DEPTH + 8; k++) for (int s = 0; s < SLICES; s++) void'(issue_patch(s, 28));
      wait_cycles(800);
      if (clout_valid !== 8'hff) fail($sformatf("clout_valid %b after every window filled", clout_valid));
      for (int s = 0; s < SLICES; s++) stall[s] = 1'b0;
      wait_drain(3000, "every slot of every slice");
    end

    // gaps inside batches while the token is already expected, into slots that hold old data
    order = issue_patch(3, 28);
    scripted_gap_flit[order] = 4;
    scripted_gap_length[order] = 60;
    order = issue_patch(3, 27);
    scripted_gap_flit[order] = 1;
    scripted_gap_length[order] = 40;
    order = issue_patch(6, 21);
    scripted_gap_flit[order] = 6;
    scripted_gap_length[order] = 50;
    wait_drain(1000, "gap with the token expected");
    check_stats("review");
  endtask

  // every listed patch leaves its slice exactly latency cycles after the descriptor of the patch that starts its run
  function automatic void check_run_latency(logic [15:0] ids[$], logic [15:0] start, int latency, string what);
    longint unsigned due;
    if (!accepted_cycle.exists(start)) begin
      fail($sformatf("%s: patch %0d was never accepted", what, start));
      return;
    end
    due = accepted_cycle[start] + longint'(latency);
    foreach (ids[i]) begin
      if (!released_cycle.exists(ids[i]))
        fail($sformatf("%s: patch %0d never left", what, ids[i]));
      else if (released_cycle[ids[i]] != due)
        fail($sformatf("%s: patch %0d left %0d cycles after the descriptor of patch %0d, expected %0d", what, ids[i],
                       longint'(released_cycle[ids[i]]) - longint'(accepted_cycle[start]), start, latency));
    end
  endfunction

  // single-batch local patches, alone and in runs of eight. A run's first patch in API order comes up to six cycles
  // late, so the others wait at offsets 1 to 7 from next_seq, and the runs start at every offset of the 4-bit wrap,
  // with every source at every position. The allocator grants a whole run in one cycle, so each patch leaves at the
  // latency of a patch alone, counted from the descriptor that completes its run.
  task automatic grant_runs();
    logic [15:0] ids[$];
    int latency;
    int singles;
    int runs;
    int source;
    int step;
    int late;
    program_config(pinned_config(MAX_POINTS, 1));
    latency_on = 1'b1;
    latency = -1;
    singles = 0;
    runs = 0;
    for (int group = 0; group < 64; group++) begin
      for (int k = 0; k < 1 + group % 2; k++) begin
        ids.delete();
        accepted_cycle.delete();
        released_cycle.delete();
        ids.push_back(16'(issue_patch((group + group / 8 + 3 * k) % SLICES, 4)));
        wait_drain(200, "single patch");
        if (latency < 0 && accepted_cycle.exists(ids[0]) && released_cycle.exists(ids[0]))
          latency = int'(released_cycle[ids[0]] - accepted_cycle[ids[0]]);
        check_run_latency(ids, ids[0], latency, "single patch");
        singles++;
      end
      if (group % 2 == 0) continue;

      ids.delete();
      accepted_cycle.delete();
      released_cycle.delete();
      step = 2 * (group / 16) + 1;
      late = 3 * (group % 3);
      for (int k = 0; k < SLICES; k++) begin
        source = (group / 2 + k * step) % SLICES;
        ids.push_back(16'(issue_patch(source, 4)));
        if (k == 0) pace_next[source] = cycle_n + 1 + longint'(late);
      end
      wait_drain(200, "run of eight");
      check_run_latency(ids, ids[0], latency, $sformatf("run of eight from patch %0d, step %0d, %0d cycles late", ids[0],
                        step, late));
      runs++;
    end
    latency_on = 1'b0;
    $display("grant runs: %0d single patches and %0d runs of eight, each patch out %0d cycles after its run's descriptor",
             singles, runs, latency);
  endtask

  // the allocator's destination rule as the bench works it out, one step a clk cycle: free entries as the allocator
  // counts them and as it ordered them in the cycle before, the masks, each source's slice, press and quiet count,
  // each slice's distance, and the request queues of a run with each head's slice and run position, FAR when it is
  // 8 or more patch ids ahead of next_seq, or NO_HEAD. A source without a head keeps in choice the slice that a
  // request becoming its head would take. It is a class because Verilator inlines a module function at every call
  // site.
  class destination_rule;
    localparam int NO_HEAD = -2;
    localparam int FAR = -1;
    localparam int IDLE = 31;
    localparam int NONE = 7;
    localparam int SETTLE_CYCLES = 2 * SLICES;
    int free[SLICES];
    int ordered[SLICES];
    logic [7:0] mask[SLICES];
    int match[SLICES];
    bit press[SLICES];
    int quiet[SLICES];
    int distance[SLICES];
    int place[SLICES];
    int choice[SLICES];
    logic [15:0] queue[SLICES][$];
    logic [15:0] arriving[SLICES][$];
    logic [15:0] next_seq;
    int destination[logic [15:0]];
    int least;
    int head_moves;
    int outranked_moves;
    int presses;
    int set_moves[5];
    int empty_waits;

    function new();
      least = WINDOW_DEPTH;
      head_moves = 0;
      outranked_moves = 0;
      presses = 0;
      set_moves = '{default: 0};
      empty_waits = 0;
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SLICES; s++) begin
        free[s] = WINDOW_DEPTH;
        ordered[s] = WINDOW_DEPTH;
        mask[s] = 8'h00;
        match[s] = s;
        press[s] = 1'b0;
        quiet[s] = IDLE;
        distance[s] = NONE;
        place[s] = NO_HEAD;
        choice[s] = s;
        queue[s].delete();
        arriving[s].delete();
      end
    endfunction

    function int most_free(logic [7:0] set, int source);
      int best;
      int d;
      best = -1;
      for (int i = 0; i < SLICES; i++) begin
        d = (source + i) % SLICES;
        if (set[d] && (best < 0 || ordered[d] > ordered[best])) best = d;
      end
      return best;
    endfunction

    function void place_heads();
      logic [15:0] offset;
      for (int s = 0; s < SLICES; s++) begin
        place[s] = NO_HEAD;
        if (queue[s].size() == 0) continue;
        offset = queue[s][0] - next_seq;
        place[s] = (offset < 16'(SLICES)) ? int'(offset) : FAR;
      end
    endfunction

    function void take(int slice);
      free[slice]--;
      if (free[slice] < least) least = free[slice];
    endfunction

    // a surplus request that reaches the allocator in the next step
    function void arrive(int source, logic [15:0] id);
      arriving[source].push_back(id);
    endfunction

    function bit waiting();
      for (int s = 0; s < SLICES; s++) if (queue[s].size() != 0 || arriving[s].size() != 0) return 1'b1;
      return 1'b0;
    endfunction

    // active whatever the mask is now, since busy already needed a mask
    function bit active(int source);
      return quiet[source] != IDLE;
    endfunction

    // pressing active sources, then other active ones, then idle ones, each in index order
    function bit outranks(int higher, int lower);
      int rank_higher;
      int rank_lower;
      rank_higher = active(higher) ? (press[higher] ? 0 : 1) : 2;
      rank_lower = active(lower) ? (press[lower] ? 0 : 1) : 2;
      return rank_higher < rank_lower || (rank_higher == rank_lower && higher < lower);
    endfunction

    function logic [7:0] usable(int source);
      logic [7:0] eight;
      for (int d = 0; d < SLICES; d++) eight[d] = ordered[d] >= 8;
      return mask[source] & eight;
    endfunction

    // slices held by the heads ahead of a source's head
    // A source without a head is taken as a head without a position.
    function logic [7:0] heads_ahead(int source);
      logic [7:0] ahead;
      bit positioned;
      ahead = 8'h00;
      positioned = place[source] >= 0;
      for (int s = 0; s < SLICES; s++) begin
        if (s == source || place[s] == NO_HEAD) continue;
        if (positioned ? (place[s] >= 0 && place[s] < place[source]) : (place[s] >= 0 || s < source))
          ahead[choice[s]] = 1'b1;
      end
      return ahead;
    endfunction

    // a source's slice in the next cycle and whether it presses for it
    function int next_match(int source, output bit pressing);
      logic [7:0] open;
      logic [7:0] held;
      logic [7:0] owned;
      logic [7:0] nearest;
      logic [7:0] sets[5];
      int current;
      int closest;
      int set;
      int slice;
      bit outranked;
      pressing = 1'b0;
      current = match[source];
      if (mask[source] == 8'h00) return source;
      open = usable(source);
      held = 8'h00;
      owned = 8'h00;
      outranked = 1'b0;
      for (int t = 0; t < SLICES; t++) begin
        if (t == source) continue;
        held[match[t]] = 1'b1;
        if (active(t)) owned[match[t]] = 1'b1;
        if (match[t] == current && outranks(t, source)) outranked = 1'b1;
      end
      if (open[current] && !outranked) return current;

      // usable slices within the least distance from 1 to 6, for an active source
      // A slice still at distance 0 counts as at 1, because its holder's match has not yet reached the distances.
      nearest = 8'h00;
      closest = NONE;
      for (int d = 0; d < SLICES; d++) begin
        int reach;
        reach = (distance[d] > 1) ? distance[d] : 1;
        if (open[d] && distance[d] < NONE && reach < closest) closest = reach;
      end
      if (active(source) && closest < NONE)
        for (int d = 0; d < SLICES; d++) nearest[d] = open[d] && distance[d] <= closest;

      // most free slice of the first set that is not empty
      sets = '{open & ~held, open & ~owned, nearest, open, mask[source]};
      set = 0;
      while (sets[set] == 8'h00) set++;
      slice = most_free(sets[set], source);
      pressing = set == 2;
      if (slice != current) set_moves[set]++;
      if (open[current] && slice != current) outranked_moves++;
      return slice;
    endfunction

    // a slice's distance in the next cycle
    function int next_distance(int slice);
      int first;
      int nearest;
      logic [7:0] others;
      if (ordered[slice] < 8) return NONE;
      first = -1;
      for (int t = 0; t < SLICES; t++)
        if (active(t) && match[t] == slice && (first < 0 || outranks(t, first))) first = t;
      if (first < 0) return 0;
      others = usable(first);
      others[slice] = 1'b0;
      nearest = NONE;
      for (int d = 0; d < SLICES; d++) if (others[d] && distance[d] < nearest) nearest = distance[d];
      return (nearest < 6) ? nearest + 1 : NONE;
    endfunction

    // one clk cycle of the allocator
    function void step();
      int source_slices[SLICES];
      int head_slices[SLICES];
      int distances[SLICES];
      bit pressing[SLICES];
      logic [7:0] granted;
      logic [7:0] ahead;
      int source;
      int slice;

      // this cycle's run
      granted = 8'h00;
      for (int k = 0; k < SLICES; k++) begin
        source = -1;
        for (int s = 0; s < SLICES; s++) if (place[s] == k) source = s;
        if (source >= 0 && k == 0 && free[choice[source]] == 0) empty_waits++;
        if (source < 0 || free[choice[source]] < ((k == 0) ? 1 : 8)) break;
        granted[source] = 1'b1;
      end

      // next slices of the sources and heads, and the distances
      for (int s = 0; s < SLICES; s++) begin
        source_slices[s] = next_match(s, pressing[s]);
        if (pressing[s]) presses++;
      end
      for (int d = 0; d < SLICES; d++) distances[d] = next_distance(d);
      for (int s = 0; s < SLICES; s++) begin
        slice = choice[s];
        ahead = heads_ahead(s);
        head_slices[s] = source_slices[s];
        if (place[s] != NO_HEAD && !granted[s]) begin
          head_slices[s] = (mask[s][slice] && free[slice] >= 8 && !ahead[slice]) ? slice : match[s];
          if (head_slices[s] != slice) head_moves++;
        end
      end

      // quiet counts, from a surplus head or an arriving request
      for (int s = 0; s < SLICES; s++) begin
        if (mask[s] != 8'h00 && (queue[s].size() != 0 || arriving[s].size() != 0)) quiet[s] = 0;
        else if (quiet[s] != IDLE) quiet[s]++;
      end

      // order of this cycle's free entries, then its grants
      ordered = free;
      for (int s = 0; s < SLICES; s++) begin
        if (!granted[s]) continue;
        slice = choice[s];
        destination[queue[s].pop_front()] = slice;
        take(slice);
        next_seq++;
      end
      for (int s = 0; s < SLICES; s++) while (arriving[s].size() != 0) queue[s].push_back(arriving[s].pop_front());
      match = source_slices;
      press = pressing;
      distance = distances;
      choice = head_slices;
      place_heads();
    endfunction

    // steps until a step changes nothing, which includes every source idle, and returns the steps or -1
    function int settle(int limit);
      int last_match[SLICES];
      int last_choice[SLICES];
      int last_distance[SLICES];
      bit last_press[SLICES];
      int last_quiet[SLICES];
      int last_ordered[SLICES];
      bit still;
      for (int n = 1; n <= limit; n++) begin
        last_match = match;
        last_choice = choice;
        last_distance = distance;
        last_press = press;
        last_quiet = quiet;
        last_ordered = ordered;
        step();
        still = !waiting();
        for (int s = 0; s < SLICES; s++)
          if (match[s] != last_match[s] || choice[s] != last_choice[s] || distance[s] != last_distance[s] ||
              press[s] != last_press[s] || quiet[s] != last_quiet[s] || ordered[s] != last_ordered[s])
            still = 1'b0;
        if (still) return n;
      end
      return -1;
    endfunction

    // steps until every queued head is granted, and returns the steps or -1
    function int grant_run();
      for (int n = 0; n <= SETTLE_CYCLES; n++) begin
        if (!waiting()) return n;
        step();
      end
      return -1;
    endfunction
  endclass

  localparam int LATE = 40;
  localparam int RUN_CYCLES = LATE + 80;
  localparam int OVERLAP_CYCLES = LATE + 24;

  // masks written one source at a time, each settled in the rule before the next
  task automatic write_masks(destination_rule rule, logic [7:0] masks[SLICES]);
    for (int s = 0; s < SLICES; s++) begin
      write_slice_config(s, masks[s], 16'd0);
      settle_config();
      rule.mask[s] = masks[s];
      if (rule.settle(rule.SETTLE_CYCLES) < 0)
        fail($sformatf("destination runs: the slices do not settle after the mask of slice %0d", s));
    end
  endtask

  // the fill's batches accepted, the slices settled, then the masks written
  task automatic open_after_fill(destination_rule rule, logic [7:0] masks[SLICES]);
    for (int s = 0; s < SLICES; s++) while (queued(s) != 0) wait_cycles(1);
    wait_cycles(RUN_CYCLES);
    accepted_cycle.delete();
    if (rule.settle(rule.SETTLE_CYCLES) < 0) fail("destination runs: the slices do not settle after the fill");
    write_masks(rule, masks);
  endtask

  // runs of single-batch surplus patches whose heads wait in their queues, every link out stalled so that the free
  // counts move only with the grants. Batches of four flits or more keep their entries, because a stalled link out
  // lets at most three flits be read. The first patch of every source but one is taken in one cycle, so that their
  // requests reach the allocator together, and the patch at offset 0 comes LATE cycles later and takes the slice
  // that its source holds then. A split run leaves offset hole to the second patch of a source in the first part,
  // and every other one offset hole + 1 as well to that of another, which puts one or two heads 8 or more patch ids
  // ahead, without a position until the first part is granted. The rule steps every cycle from one run's first
  // requests to the next run's, which come 64 to 79 cycles later while the sources of the last run fall idle. Only
  // before a mask write does a run wait until every source is idle and the slices hold. The last setting first fills
  // slices 0 to 3 to nine free entries through one-bit masks and then opens every mask to slices 0 to 5, so that its
  // runs start with four sources on slices about to fall below eight free entries and two empty slices beside them.
  // Its later runs leave the eight sources only slices 4 and 5 with eight free entries, so that the active sources
  // press each other until the distances run out and then share them. After ten runs each source gets its own mix
  // of slices 0 to 3 (below eight free entries), 4 and 5, and the untouched 6 and 7, so that heads wait at later
  // positions on slices below eight and the late patch passes over the unpositioned heads of lower sources. The
  // chain setting fills each slice through its own one-bit mask until it has the free entries given in fill, then
  // gives every source the slices {s, s+2, s+3}, and after four runs {s, s+2} or {s, s+3}. Its runs are not split.
  // The late patch comes after five cycles and the other requests within 19 cycles of the first, so that grants take
  // slices below eight free entries while heads are still arriving, and the active sources press along chains
  // towards the slices of sources that are not yet busy.
  task automatic destination_runs();
    destination_rule rule;
    config_t value;
    int runs[7] = '{4, 3, 3, 3, 6, 13, 8};
    logic [7:0] shared[SLICES] = '{8'h03, 8'h03, 8'h03, 8'h0c, 8'h30, 8'h38, 8'h40, 8'hc0};
    logic [7:0] mixed[SLICES] = '{8'h0f, 8'hff, 8'hc0, 8'hf3, 8'hfc, 8'h0c, 8'hfc, 8'h0f};
    int fill[SLICES] = '{11, 8, 64, 10, 64, 11, 10, 11};
    logic [7:0] chains[2][SLICES];
    int late;
    logic [15:0] ids[$];
    int order[SLICES];
    int offsets[$];
    int arrival[$];
    int after[SLICES];
    int count;
    int gap;
    int still_active;
    longint unsigned next_first;
    int hole;
    int anchor;
    int step;
    int bits;
    int shift;
    int checked;
    int split_runs;
    int run_count;
    int filled;
    for (int s = 0; s < SLICES; s++) begin
      chains[0][s] = rotated(8'h0d, s);
      chains[1][s] = rotated((s % 2 == 0) ? 8'h05 : 8'h09, s);
    end
    checked = 0;
    split_runs = 0;
    run_count = 0;
    filled = 0;
    still_active = 0;
    latency_on = 1'b1;
    rule = new();
    foreach (runs[setting]) begin

      // windows of two to eight slices, {s, s+4}, shared and one-bit masks, all ones, one-bit masks to slices 0 to 3
      // and to the own slice
      for (int s = 0; s < SLICES; s++) begin
        bits = 2 + (s + 6 * setting) % 7;
        shift = (3 * s + 2 * setting) % SLICES;
        value.capacity[s] = 16'd0;
        case (setting)
          0, 1: value.remote_mask[s] = rotated(8'((1 << bits) - 1), shift);
          2: value.remote_mask[s] = rotated(8'h11, s);
          3: value.remote_mask[s] = shared[s];
          4: value.remote_mask[s] = 8'hff;
          5: value.remote_mask[s] = 8'(1 << (s % 4));
          default: value.remote_mask[s] = 8'(1 << s);
        endcase
      end

      // rst_n after the writes, so that the masks reach the allocator in one set, with every source at its own slice
      // Masks that arrive in several sets can leave the sources on slices that depend on how the writes were grouped.
      program_config(value);
      pulse_rst(RESET_CLK_CYCLES);
      wait_ready(8'hff, rst_release_time, ready_after_reset_ns(), "rst_n before destination runs");
      rule.reset();
      for (int s = 0; s < SLICES; s++) rule.mask[s] = value.remote_mask[s];
      if (rule.settle(rule.SETTLE_CYCLES) < 0) fail("destination runs: the slices do not settle after the masks");
      for (int d = 0; d < SLICES; d++) stall[d] = 1'b1;
      next_first = 0;

      // slices 0 to 3 filled to nine free entries, then the masks opened one write at a time
      if (setting == 5) begin
        for (int k = 0; k < 4 * (WINDOW_DEPTH - 9); k++) begin
          expected_destination[16'(issue_patch(k % SLICES, 12))] = k % 4;
          rule.take(k % 4);
          filled++;
        end
        open_after_fill(rule, '{default: 8'h3f});
      end

      // every slice filled through its own source, then the chain masks
      if (setting == 6) begin
        for (int d = 0; d < SLICES; d++)
          for (int k = fill[d]; k < WINDOW_DEPTH; k++) begin
            expected_destination[16'(issue_patch(d, 12))] = d;
            rule.take(d);
            filled++;
          end
        open_after_fill(rule, chains[0]);
      end

      for (int run = 0; run < runs[setting]; run++) begin
        if (setting == 5 && run == 10) begin
          write_masks(rule, mixed);
          next_first = 0;
        end
        if (setting == 6 && run == 4) begin
          write_masks(rule, chains[1]);
          next_first = 0;
        end

        anchor = run + 3 * setting;
        step = 2 * ((run + setting) % 4) + 1;
        hole = (run % 2 == 1 && setting < 6) ? 2 + (run + setting) % 6 : SLICES;
        late = (setting == 6) ? 5 : LATE;
        for (int k = 0; k < SLICES; k++) order[k] = (anchor + (k + 1) * step) % SLICES;

        // sources by offset from the late patch
        offsets.delete();
        for (int k = 0; k < hole; k++) offsets.push_back(order[k]);
        if (hole < SLICES) begin
          offsets.push_back(order[1 + (run / 2) % (hole - 1)]);
          if (hole > 2 && (run / 2) % 2 == 1) offsets.push_back(order[1 + (run / 2 + 1) % (hole - 1)]);
          for (int k = hole; k < SLICES; k++) offsets.push_back(order[k]);
          split_runs++;
        end

        // each patch's request, in cycles after the first ones
        // A slice requests a single-batch patch a fixed number of cycles after it takes the descriptor, so the cycles
        // at which the descriptors are taken stand for the requests and are checked after the run.
        ids.delete();
        arrival.delete();
        after = '{default: 0};
        foreach (offsets[k]) begin
          count = $urandom_range(MAX_POINTS, 12);
          ids.push_back(16'(issue_patch(offsets[k], count)));
          if (k == 0) arrival.push_back(late);
          else if (setting == 6 && k > 1) arrival.push_back((2 * k + 5 * run) % 20);
          else arrival.push_back(after[offsets[k]]);
          after[offsets[k]] += 1 + (count + 3) / 4;
          if (k == 0 || (setting == 6 && arrival[k] > 0)) pace_next[offsets[k]] = cycle_n + 1 + longint'(arrival[k]);
        end

        // every cycle from the first requests to those of the next run, which come while some sources are still
        // active, except before a mask write
        gap = OVERLAP_CYCLES + (5 * run + 3 * setting) % 16;
        if ((setting == 5 && run == 9) || (setting == 6 && run == 3)) gap = RUN_CYCLES;
        rule.next_seq = ids[0];
        for (int n = 0; n < gap; n++) begin
          foreach (offsets[k]) if (arrival[k] == n) rule.arrive(offsets[k], ids[k]);
          rule.step();
        end
        if (rule.waiting()) fail($sformatf("destination runs: the run from patch %0d is not granted", ids[0]));
        foreach (rule.destination[id]) expected_destination[id] = rule.destination[id];
        rule.destination.delete();
        for (int s = 0; s < SLICES; s++) if (rule.active(s)) still_active++;
        if (gap == RUN_CYCLES && rule.settle(1) < 0)
          fail($sformatf("destination runs: the slices do not settle within %0d cycles of patch %0d", gap, ids[1]));

        wait_cycles(gap);
        foreach (ids[k]) begin
          if (!accepted_cycle.exists(ids[k]) || !accepted_cycle.exists(ids[1]))
            fail($sformatf("destination runs: patch %0d not accepted", ids[k]));
          else if (accepted_cycle[ids[k]] != accepted_cycle[ids[1]] + longint'(arrival[k]))
            fail($sformatf("destination runs: patch %0d accepted %0d cycles after patch %0d, the rule has %0d", ids[k],
                           longint'(accepted_cycle[ids[k]]) - longint'(accepted_cycle[ids[1]]), ids[1], arrival[k]));
        end
        if (next_first != 0 && accepted_cycle[ids[1]] != next_first)
          fail($sformatf("destination runs: patch %0d accepted at cycle %0d, the rule has %0d", ids[1],
                         accepted_cycle[ids[1]], next_first));
        next_first = accepted_cycle[ids[1]] + longint'(gap);
        accepted_cycle.delete();
        released_cycle.delete();
        released_slice.delete();
        checked += offsets.size();
        run_count++;
      end

      for (int d = 0; d < SLICES; d++) stall[d] = 1'b0;
      wait_drain(2000, "destination runs");
      if (expected_destination.num() != 0)
        fail($sformatf("%0d patches of the destination runs were never checked", expected_destination.num()));
    end

    $display("destination runs: %0d surplus batches in %0d runs (%0d split) at their slices, down to %0d free entries",
             checked, run_count, split_runs, rule.least);
    $display("  %0d batches filling slices, %0d moves of a waiting head, %0d presses, %0d sources outranked",
             filled, rule.head_moves, rule.presses, rule.outranked_moves);
    $display("  sources moving by choice set %0d %0d %0d %0d %0d, %0d cycles of position 0 on a slice without a free entry",
             rule.set_moves[0], rule.set_moves[1], rule.set_moves[2], rule.set_moves[3], rule.set_moves[4],
             rule.empty_waits);
    $display("  %0d sources still active when the next run's requests came", still_active);
    latency_on = 1'b0;
    accepted_cycle.delete();
    released_cycle.delete();
    released_slice.delete();
  endtask

  function automatic logic [7:0] rotated(logic [7:0] pattern, int shift);
    return 8'({pattern, pattern} >> (SLICES - shift));
  endfunction

  // unsplit surplus patches from every cluster with each mask rotated to its slice, so every destination is
  // enabled by as many sources as a mask has bits and an even spread keeps every link at one flit a cycle. Both
  // resets start each case, which gives slice s the patch ids 8m + s.
  task automatic mask_spread();
    logic [7:0] shapes[6];
    string names[6] = '{"{s, s+4}", "{s+1, s+5}", "{s, s+1}", "{s..s+6}", "all ones", "permutation"};
    int counts[2] = '{MAX_POINTS, 4};
    string what;
    shapes = '{8'h11, 8'h22, 8'h03, 8'h7f, 8'hff, 8'(1 << derangement_shift())};
    foreach (shapes[shape]) begin
      foreach (counts[i]) begin
        overlap_resets(0, RESET_CLK_CYCLES, 0, PRESET_PCLK_CYCLES);
        wait_ready(8'hff, later_release(), ready_after_reset_ns(), "both resets before a mask spread case");
        for (int s = 0; s < SLICES; s++) write_slice_config(s, rotated(shapes[shape], s), 16'd0);
        settle_config(1'b1);

        what = $sformatf("masks %s, N=%0d", names[shape], counts[i]);
        measure_rounds(what, 8'hff, counts[i], counts[i], 1000, 4000);
        check_least($sformatf("%s accepted", what), rate_in, 8'hff, with_margin(FULL_RATE));
        check_least($sformatf("%s released", what), rate_out, 8'hff, with_margin(FULL_RATE));
        wait_drain(1500, what);
      end
    end
  endtask

  // unsplit surplus patches dealt in turn by a list of clusters, the others idle. Both resets start each case, so
  // the i-th of k listed clusters takes the patch ids km + i. The first case deals over its own five clusters, the
  // others over the first four, five or seven of one scrambled order.
  task automatic dealt_rounds();
    int five[5] = '{5, 4, 2, 1, 6};
    int seven[7] = '{7, 6, 0, 3, 1, 2, 5};
    logic [7:0] shapes[9] = '{8'hff, 8'hff, 8'hff, 8'hff, 8'hff, 8'h0b, 8'h0b, 8'h0b, 8'h0b};
    int counts[9] = '{MAX_POINTS, 4, MAX_POINTS, 4, 4, 4, 4, 4, MAX_POINTS};
    int sizes[9] = '{5, 7, 7, 4, 5, 4, 5, 7, 7};
    logic [7:0] sources;
    string clusters;
    string shape;
    string what;
    int least;
    int most;
    int which;
    int worst;
    worst = FULL_RATE;
    foreach (shapes[c]) begin
      overlap_resets(0, RESET_CLK_CYCLES, 0, PRESET_PCLK_CYCLES);
      wait_ready(8'hff, later_release(), ready_after_reset_ns(), "both resets before a dealt case");
      for (int s = 0; s < SLICES; s++) write_slice_config(s, rotated(shapes[c], s), 16'd0);
      settle_config(1'b1);

      sources = 8'h00;
      clusters = "";
      for (int i = 0; i < sizes[c]; i++) begin
        rounds_order.push_back((c == 0) ? five[i] : seven[i]);
        sources[rounds_order[i]] = 1'b1;
        if (i > 0) clusters = {clusters, " "};
        clusters = {clusters, $sformatf("%0d", rounds_order[i])};
      end
      if (shapes[c] == 8'hff) shape = "all ones";
      else shape = "{s, s+1, s+3}";
      what = $sformatf("dealt by clusters %s, masks %s, N=%0d", clusters, shape, counts[c]);
      // the first case has the full window, the others half of it to keep the gate-level runs short
      measure_rounds(what, sources, counts[c], counts[c], (c == 0) ? 1000 : 500, (c == 0) ? 4000 : 2000);
      rounds_order.delete();

      least = 1 << 30;
      most = 0;
      which = 0;
      for (int s = 0; s < SLICES; s++) begin
        if (!sources[s]) continue;
        if (rate_in[s] < least) begin
          least = rate_in[s];
          which = s;
        end
        if (rate_in[s] > most) most = rate_in[s];
      end
      $display("  %s accepted: least %0d (slice %0d), most %0d, bound %0d", what, least, which, most,
               with_margin(FULL_RATE));
      check_rate($sformatf("%s accepted, slice %0d", what, which), least, with_margin(FULL_RATE));
      if (least < worst) worst = least;
      wait_drain(1500, what);
    end
    $display("FIGURE dealt_flits_per_kcycle %0d", worst);
  endtask

  // heads that waited together. Local batches held behind stalled links out leave slices 0, 6 and 7 with 59, 30
  // and 58 free entries. Seven single-batch surplus patches then wait four cycles as heads at positions 1 to 7
  // until the patch at position 0 arrives, and the eight must reach eight different slices. The bench sees no
  // grant port, so the free entries follow from the batches that the stalled links held back.
  task automatic heads_together();
    int filled[3] = '{0, 6, 7};
    int batches[3] = '{5, 34, 6};
    int waiting[7] = '{6, 2, 7, 3, 0, 1, 5};
    longint unsigned released_before[3];
    logic [15:0] first;
    logic [15:0] id;
    longint unsigned due;
    int waited;
    logic [7:0] reached;
    string slices;

    overlap_resets(0, RESET_CLK_CYCLES, 0, PRESET_PCLK_CYCLES);
    wait_ready(8'hff, later_release(), ready_after_reset_ns(), "both resets before the waiting heads");
    for (int s = 0; s < SLICES; s++)
      write_slice_config(s, 8'hff, (s == filled[0] || s == filled[1] || s == filled[2]) ? 16'(MAX_POINTS) : 16'd0);
    settle_config(1'b1);

    // local batches into stalled windows
    foreach (filled[i]) begin
      stall[filled[i]] = 1'b1;
      released_before[i] = out_flits[filled[i]];
    end
    for (int round = 0; round < batches[1]; round++)
      foreach (filled[i]) if (round < batches[i]) void'(issue_patch(filled[i], MAX_POINTS));
    waited = 0;
    while ((queued(filled[0]) + queued(filled[1]) + queued(filled[2])) > 0 && waited < 2000) begin
      @(tick);
      waited++;
    end
    if (waited >= 2000) fail("waiting heads: the local batches were not accepted within 2000 cycles");
    wait_cycles(40);
    for (int s = 0; s < SLICES; s++) write_slice_config(s, 8'hff, 16'd0);
    settle_config(1'b1);
    slices = "";
    foreach (filled[i]) begin
      slices = {slices, $sformatf(" %0d", WINDOW_DEPTH - batches[i])};
      if (out_flits[filled[i]] != released_before[i])
        fail($sformatf("waiting heads: slice %0d released flits while its link out was stalled", filled[i]));
    end
    $display("waiting heads: slices 0, 6 and 7 hold their local batches, free entries%s", slices);

    // position 0 four cycles after the seven waiting heads, all accepted in their cycles
    latency_on = 1'b1;
    accepted_cycle.delete();
    released_cycle.delete();
    released_slice.delete();
    due = cycle_n + 2;
    first = 16'(issue_patch(4, 5));
    pace_next[4] = due + 4;
    foreach (waiting[k]) begin
      void'(issue_patch(waiting[k], 5));
      pace_next[waiting[k]] = due;
    end
    wait_cycles(12);
    for (int k = 0; k < SLICES; k++) begin
      id = first + 16'(k);
      if (!accepted_cycle.exists(id))
        fail($sformatf("waiting heads: patch %0d was not accepted", id));
      else if (accepted_cycle[id] != due + ((k == 0) ? 4 : 0))
        fail($sformatf("waiting heads: link in of cluster %0d not ready for patch %0d in cycle %0d, taken in %0d",
                       (k == 0) ? 4 : waiting[k - 1], id, due + ((k == 0) ? 4 : 0), accepted_cycle[id]));
    end

    // the stalled links drain
    wait_cycles(40);
    foreach (filled[i]) stall[filled[i]] = 1'b0;
    wait_drain(2000, "waiting heads");
    latency_on = 1'b0;

    // eight batches, eight slices
    reached = 8'h00;
    slices = "";
    for (int k = 0; k < SLICES; k++) begin
      id = first + 16'(k);
      if (!released_slice.exists(id)) begin
        fail($sformatf("waiting heads: patch %0d never left", id));
        slices = {slices, " -"};
        continue;
      end
      slices = {slices, $sformatf(" %0d", released_slice[id])};
      if (reached[released_slice[id]])
        fail($sformatf("waiting heads: patch %0d left slice %0d, which an earlier patch of the run took", id,
                       released_slice[id]));
      reached[released_slice[id]] = 1'b1;
    end
    $display("waiting heads: patches %0d to %0d left slices%s", first, first + 16'(SLICES - 1), slices);
  endtask

  // ties in free entries between two slices, each holding one local batch behind a stalled link out. A source that
  // lies between them enables both, and its surplus patch must reach the upper slice, the first after it. The count
  // of 63 has bit 3 set, which a comparison that loses that bit of the upper count turns into a lead for the lower
  // slice.
  task automatic tied_slices();
    int tied[4] = '{0, 3, 1, 7};
    int sources[2] = '{2, 4};
    logic [15:0] ids[2];
    int waited;

    overlap_resets(0, RESET_CLK_CYCLES, 0, PRESET_PCLK_CYCLES);
    wait_ready(8'hff, later_release(), ready_after_reset_ns(), "both resets before the tied slices");

    // one local batch each
    foreach (tied[i]) begin
      stall[tied[i]] = 1'b1;
      void'(issue_patch(tied[i], 12));
    end
    waited = 0;
    while (queued(0) + queued(1) + queued(3) + queued(7) > 0 && waited < 200) begin
      @(tick);
      waited++;
    end
    if (waited >= 200) fail("tied slices: the local batches were not accepted within 200 cycles");
    wait_cycles(40);

    // surplus from between each pair
    foreach (sources[k]) write_slice_config(sources[k], 8'((1 << tied[2 * k]) | (1 << tied[2 * k + 1])), 16'd0);
    settle_config(1'b1);
    latency_on = 1'b1;
    accepted_cycle.delete();
    released_cycle.delete();
    released_slice.delete();
    foreach (sources[k]) ids[k] = 16'(issue_patch(sources[k], 5));
    wait_cycles(40);
    foreach (tied[i]) stall[tied[i]] = 1'b0;
    wait_drain(500, "tied slices");
    latency_on = 1'b0;

    foreach (sources[k]) begin
      if (!released_slice.exists(ids[k]))
        fail($sformatf("tied slices: patch %0d never left", ids[k]));
      else if (released_slice[ids[k]] != tied[2 * k + 1])
        fail($sformatf("tied slices: patch %0d from slice %0d left slice %0d, the tie of %0d and %0d goes to %0d",
                       ids[k], sources[k], released_slice[ids[k]], tied[2 * k], tied[2 * k + 1], tied[2 * k + 1]));
      else
        $display("tied slices: slices %0d and %0d at %0d free entries, patch %0d from slice %0d left slice %0d",
                 tied[2 * k], tied[2 * k + 1], WINDOW_DEPTH - 1, ids[k], sources[k], released_slice[ids[k]]);
    end
  endtask

  function automatic logic [7:0] random_mask(int bits);
    logic [7:0] mask;
    mask = 8'h00;
    while ($countones(mask) < bits) mask[$urandom_range(SLICES - 1, 0)] = 1'b1;
    return mask;
  endfunction

  // Hall's condition over the dealing clusters: every subset of them must enable at least as many slices as it has
  // members, or no spread with one source per destination exists. A zero mask sends to the own slice.
  function automatic bit spread_exists(logic [7:0] masks[SLICES], int order[SLICES], int size);
    logic [7:0] enabled;
    int members;
    for (int subset = 1; subset < (1 << size); subset++) begin
      enabled = 8'h00;
      members = 0;
      for (int i = 0; i < size; i++) begin
        if (!subset[i]) continue;
        enabled |= (masks[order[i]] == 8'h00) ? 8'(1 << order[i]) : masks[order[i]];
        members++;
      end
      if ($countones(enabled) < members) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string spread_name(logic [7:0] masks[SLICES], int order[SLICES], int size);
    string text;
    text = "masks";
    for (int s = 0; s < SLICES; s++) text = {text, $sformatf(" %h", masks[s])};
    text = {text, ", dealt by clusters"};
    for (int i = 0; i < size; i++) text = {text, $sformatf(" %0d", order[i])};
    return text;
  endfunction

  // one dealt case from both resets, CAPACITY 0 throughout and a zero mask left at its reset value. The least
  // accepted rate over the dealing clusters comes back in least, at slice which.
  task automatic spread_case(string what, logic [7:0] masks[SLICES], int order[SLICES], int size, int count, int warm,
                             int window, output int least, output int which);
    logic [7:0] sources;
    overlap_resets(0, RESET_CLK_CYCLES, 0, PRESET_PCLK_CYCLES);
    wait_ready(8'hff, later_release(), ready_after_reset_ns(), "both resets before a spread case");
    for (int s = 0; s < SLICES; s++) if (masks[s] != 8'h00) write_slice_config(s, masks[s], 16'd0);
    settle_config(1'b1);

    sources = 8'h00;
    for (int i = 0; i < size; i++) begin
      rounds_order.push_back(order[i]);
      sources[order[i]] = 1'b1;
    end
    measure_rounds(what, sources, count, count, warm, window);
    rounds_order.delete();

    least = 1 << 30;
    which = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (sources[s] && rate_in[s] < least) begin
        least = rate_in[s];
        which = s;
      end
    end
    wait_drain(1500, what);
  endtask

  // unsplit surplus dealt in turn under masks that leave every dealing cluster a slice of its own, so each must run
  // at its flit balance. The first masks allow only the spread 1 to 6, 3 to 3 and 5 to 5, and the second only 0 to
  // 4, 1 to 2, 2 to 1, 3 to 0, 4 to 3 and 5, 6 and 7 to themselves.
  task automatic spread_cases();
    logic [7:0] three[SLICES] = '{8'h00, 8'h48, 8'h00, 8'h28, 8'h00, 8'h20, 8'h00, 8'h00};
    logic [7:0] eight[SLICES] = '{8'h38, 8'h16, 8'h22, 8'h15, 8'h48, 8'h20, 8'h60, 8'h90};
    int orders[5][SLICES] = '{'{1, 3, 5, 0, 0, 0, 0, 0}, '{3, 5, 1, 0, 0, 0, 0, 0}, '{5, 1, 3, 0, 0, 0, 0, 0},
                              '{0, 1, 2, 3, 4, 5, 6, 7}, '{0, 1, 2, 3, 4, 5, 6, 7}};
    int sizes[5] = '{3, 3, 3, 8, 8};
    int counts[5] = '{MAX_POINTS, MAX_POINTS, 4, MAX_POINTS, 4};
    int warms[5] = '{1000, 500, 500, 1000, 500};
    int windows[5] = '{4000, 2000, 2000, 4000, 2000};
    logic [7:0] masks[SLICES];
    string what;
    int least;
    int which;
    watchdog_cycles += 25000;
    foreach (sizes[c]) begin
      if (sizes[c] == 3) masks = three;
      else masks = eight;
      what = $sformatf("spread %s, N=%0d", spread_name(masks, orders[c], sizes[c]), counts[c]);
      if (!spread_exists(masks, orders[c], sizes[c])) fail($sformatf("%s: the masks leave no spread", what));
      spread_case(what, masks, orders[c], sizes[c], counts[c], warms[c], windows[c], least, which);
      $display("  %s accepted: least %0d (slice %0d), bound %0d", what, least, which, with_margin(FULL_RATE));
      check_rate($sformatf("%s accepted, slice %0d", what, which), least, with_margin(FULL_RATE));
    end
  endtask

  // random masks of one to five bits on every slice, two to eight clusters dealing N=28 in a random order, and only
  // settings with a spread kept. The settings are drawn from the run seed before the first one runs, because the
  // drivers draw from the same generator every cycle and the set would otherwise follow the timing of the design.
  task automatic spread_sweep(int settings);
    logic [7:0] masks[SLICES];
    logic [7:0] drawn_masks[$];
    int order[SLICES];
    int drawn_orders[$];
    int sizes[$];
    int size;
    int pick;
    int swap;
    int drawn;
    int failing;
    int least;
    int which;
    string what;
    watchdog_cycles += settings * 2500;
    set_traffic(8'h00, 1, 1, 0, 100);

    // draw
    void'($urandom(seed));
    drawn = 0;
    for (int setting = 0; setting < settings; setting++) begin
      size = $urandom_range(SLICES, 2);
      do begin
        for (int s = 0; s < SLICES; s++) order[s] = s;
        for (int i = 0; i < size; i++) begin
          pick = $urandom_range(SLICES - 1, i);
          swap = order[i];
          order[i] = order[pick];
          order[pick] = swap;
        end
        for (int s = 0; s < SLICES; s++) masks[s] = random_mask($urandom_range(5, 1));
        drawn++;
      end while (!spread_exists(masks, order, size));
      for (int s = 0; s < SLICES; s++) begin
        drawn_masks.push_back(masks[s]);
        drawn_orders.push_back(order[s]);
      end
      sizes.push_back(size);
    end

    // run
    failing = 0;
    foreach (sizes[setting]) begin
      for (int s = 0; s < SLICES; s++) begin
        masks[s] = drawn_masks[SLICES * setting + s];
        order[s] = drawn_orders[SLICES * setting + s];
      end
      what = $sformatf("spread setting %0d, %s", setting, spread_name(masks, order, sizes[setting]));
      spread_case(what, masks, order, sizes[setting], MAX_POINTS, 300, 1000, least, which);
      if (least < with_margin(FULL_RATE)) failing++;
      check_rate($sformatf("%s, N=%0d accepted, least at slice %0d", what, MAX_POINTS, which), least,
                 with_margin(FULL_RATE));
    end
    $display("spread sweep: %0d settings kept of %0d drawn, %0d below the bound %0d", settings, drawn, failing,
             with_margin(FULL_RATE));
  endtask

  // short batches from all eight slices, one grant per source and cycle
  task automatic test_local();
    int counts[2] = '{4, 12};
    int figure;
    int bound;
    int total;
    watchdog_cycles = 150000;

    // every batch local
    foreach (counts[i]) begin
      program_config(pinned_config(MAX_POINTS, derangement_shift()));
      measure_rounds($sformatf("local N=%0d", counts[i]), 8'hff, counts[i], counts[i], 300, 2000);
      check_least($sformatf("local N=%0d accepted", counts[i]), rate_in, 8'hff, with_margin(FULL_RATE));
      check_least($sformatf("local N=%0d released", counts[i]), rate_out, 8'hff, with_margin(FULL_RATE));
      figure = least_of(rate_out, 8'hff, least_of(rate_in, 8'hff, FULL_RATE));
      $display("FIGURE local_n%0d_flits_per_kcycle %0d", counts[i], figure);
      wait_drain(1500, "local batches");
    end

    // every batch surplus, through a pinned permutation
    program_config(pinned_config(0, derangement_shift()));
    measure_rounds("N=4 through a permutation", 8'hff, 4, 4, 300, 2000);
    check_least("N=4 permutation accepted", rate_in, 8'hff, with_margin(FULL_RATE));
    check_least("N=4 permutation exchanged", rate_exchanged, 8'hff, with_margin(FULL_RATE));
    check_least("N=4 permutation released", rate_out, 8'hff, with_margin(FULL_RATE));
    figure = least_of(rate_out, 8'hff, least_of(rate_exchanged, 8'hff, least_of(rate_in, 8'hff, FULL_RATE)));
    $display("FIGURE permutation_n4_flits_per_kcycle %0d", figure);
    wait_drain(1500, "N=4 through a permutation");

    // all-ones masks, N = 4, CAPACITY 0: each patch (F_in = 2) becomes one surplus batch (B = 1, F_out = 2). The
    // egress allows F_in / F_out = 1 flit a cycle, one grant per source and cycle allows F_in / B = 2, and the eight
    // destinations take eight flits a cycle, what the eight egress registers send, so the bound is 1000
    program_config(uniform_config(8'hff, 0));
    bound = acceptance_bound(4, 0, 1);
    measure_rounds("all-ones masks, N=4 CAPACITY=0", 8'hff, 4, 4, 300, 2000);
    check_least($sformatf("all-ones N=4 accepted against the flit balance %0d", bound), rate_in, 8'hff,
                with_margin(bound));
    check_least("all-ones N=4 exchanged", rate_exchanged, 8'hff, with_margin(bound));
    total = 0;
    for (int s = 0; s < SLICES; s++) total += rate_out[s];
    $display("  all-ones N=4 released together: %0d, bound %0d", total, with_margin(SLICES * bound));
    check_rate("all-ones N=4 released together", total, with_margin(SLICES * bound));
    figure = least_of(rate_exchanged, 8'hff, least_of(rate_in, 8'hff, FULL_RATE));
    $display("FIGURE all_ones_n4_flits_per_kcycle %0d", figure);
    wait_drain(1500, "all-ones N=4");

    grant_runs();
    destination_runs();
    mask_spread();
    dealt_rounds();
    heads_together();
    tied_slices();
    spread_cases();
    check_stats("local");
  endtask

  // crossbar and local streams sharing one buffer ingress
  task automatic test_ingress();
    int offsets[2][SLICES] = '{'{0, 1, 2, 3, 4, 5, 6, 11}, '{7, 7, 8, 9, 10, 12, 13, 14}};
    int phase[SLICES];
    int shift;
    int period;
    int rounds;
    int bound;
    int figure;
    watchdog_cycles = 16000;

    // slice 1 pinned to slice 2, its cluster offering a flit every second cycle, slice 2's local batches in between
    program_config(uniform_config(8'h00, 0));
    write_slice_config(1, 8'h04, 16'd0);
    write_slice_config(2, 8'h04, 16'(MAX_POINTS));
    settle_config();
    offer_every[1] = 2;
    measure_rounds("slice 1 every second cycle and slice 2 local, into slice 2", 8'h06, MAX_POINTS, MAX_POINTS, 300,
                   2000);
    offer_every[1] = 1;
    check_rate("slice 1 to slice 2 at its offered rate, exchanged", rate_exchanged[1], with_margin(FULL_RATE / 2));
    check_rate("shared ingress, released by slice 2", rate_out[2], with_margin(FULL_RATE));
    $display("FIGURE shared_ingress_flits_per_kcycle %0d", rate_out[2]);
    wait_drain(1500, "shared ingress");

    // split permutation through an odd shift, each cluster paced to one patch per F_out cycles, which fills every
    // destination. A pattern holds the start offset, modulo F_out, of each destination's crossbar source against its
    // own cluster, and the two patterns give 15 of the 16 offsets, so crossbar bursts enter the local batches after
    // every flit count, odd ones included. Patches are issued in order of their start within a period, so none waits
    // for an earlier patch id.
    shift = 2 * $urandom_range(3, 0) + 1;
    program_config(pinned_config(MAX_POINTS, shift));
    bound = acceptance_bound(2 * MAX_POINTS, MAX_POINTS, 1);
    period = patch_out_flits(2 * MAX_POINTS, MAX_POINTS);
    rounds = (300 + 1500) / period + 4;
    figure = FULL_RATE;
    foreach (offsets[pattern]) begin
      phase[0] = 0;
      for (int i = 1; i < SLICES; i++)
        phase[(i * shift) % SLICES] = (phase[((i - 1) * shift) % SLICES] - offsets[pattern][i - 1] + period) % period;
      for (int s = 0; s < SLICES; s++) begin
        pace_period[s] = period;
        pace_next[s] = cycle_n + 2 + longint'(phase[s]);
      end
      for (int round = 0; round < rounds; round++)
        for (int start = 0; start < period; start++)
          for (int s = 0; s < SLICES; s++) if (phase[s] == start) void'(issue_patch(s, 2 * MAX_POINTS));
      wait_cycles(300);
      measure_begin();
      wait_cycles(1500);
      measure_end($sformatf("split permutation, shift %0d, pattern %0d", shift, pattern));
      for (int s = 0; s < SLICES; s++) pace_period[s] = 0;
      check_least($sformatf("split pattern %0d accepted against the flit balance %0d", pattern, bound), rate_in, 8'hff,
                  with_margin(bound));
      check_least($sformatf("split pattern %0d released", pattern), rate_out, 8'hff, with_margin(FULL_RATE));
      figure = least_of(rate_out, 8'hff, figure);
      wait_drain(3000, "paced split permutation");
    end
    $display("FIGURE split_ingress_flits_per_kcycle %0d", figure);
    check_stats("ingress");
  endtask

  task automatic test_random();
    watchdog_cycles = 20000;
    for (int phase = 0; phase < 3; phase++) begin
      program_config(random_config(phase[0], 120));
      set_traffic(8'($urandom_range(255, 1)), 1, $urandom_range(300, 4), 0, 100);
      for (int s = 0; s < SLICES; s++) begin
        idle_percent[s] = $urandom_range(30, 0);
        ready_percent[s] = $urandom_range(100, 50);
      end
      traffic_depth = $urandom_range(3, 1);
      traffic_on = 1'b1;
      wait_cycles(1000);
      traffic_on = 1'b0;
      wait_drain(5000, $sformatf("random phase %0d", phase));
    end
    spread_sweep(64);
    check_stats("random");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    watchdog_cycles = 5000;
    start_run();
    case (test_name)
      "workload": test_workload();
      "split": test_split();
      "order": test_order();
      "reset": test_reset();
      "reset_cdc": test_reset_cdc();
      "apb": test_apb();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "review": test_review();
      "local": test_local();
      "ingress": test_ingress();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish_run();
  end

endmodule

package twr_model;

  localparam int SLICES = 8;
  localparam int WINDOW_DEPTH = 64;
  localparam int SLOT_FLITS = 2 * (256 / WINDOW_DEPTH);
  localparam int MAX_POINTS = 4 * (SLOT_FLITS - 1);

  // core configuration as the allocator and the splitters see it
  typedef struct packed {
    logic [SLICES-1:0][7:0]  remote_mask;
    logic [SLICES-1:0][15:0] capacity;
  } config_t;

  function automatic config_t default_config();
    config_t value;
    value = '0;
    return value;
  endfunction

  function automatic int flits_for_points(int points);
    return 1 + (points + 3) / 4;
  endfunction

  class twr_patch;
    int unsigned order;
    logic [15:0] patch_id;
    int source;
    int count;
    logic [63:0] attributes;
    logic [31:0] reserved;
    logic [31:0] points[];
    logic [31:0] filler[4];

    function new(int unsigned order, int source, int count);
      this.order = order;
      this.patch_id = order[15:0];
      this.source = source;
      this.count = count;
      attributes = {$urandom(), $urandom()};
      reserved = $urandom();
      points = new[count];
      foreach (points[i]) points[i] = $urandom();
      foreach (filler[j]) filler[j] = $urandom();
    endfunction

    function int flits();
      return flits_for_points(count);
    endfunction

    // flit 0 is the descriptor, flit i > 0 carries points 4(i-1) .. 4(i-1)+3
    function logic [127:0] flit(int i);
      logic [127:0] data;
      logic [15:0] count16;
      int index;
      count16 = count[15:0];
      if (i == 0) begin
        data = {attributes, reserved, count16, patch_id};
      end else begin
        for (int j = 0; j < 4; j++) begin
          index = 4 * (i - 1) + j;
          data[32*j +: 32] = (index < count) ? points[index] : filler[j];
        end
      end
      return data;
    endfunction

    // point flits that invert every bit from one flit to the next, returns the last one
    function logic [127:0] set_inverting(logic [127:0] previous);
      logic [127:0] running;
      running = previous;
      for (int i = 1; i < flits(); i++) begin
        running = ~running;
        for (int j = 0; j < 4; j++) begin
          if (4 * (i - 1) + j < count) points[4 * (i - 1) + j] = running[32*j +: 32];
          else filler[j] = running[32*j +: 32];
        end
      end
      return running;
    endfunction
  endclass

  class twr_batch;
    twr_patch patch;
    int index;
    int first_point;
    int count;
    bit last;
    bit remote;

    function new(twr_patch patch, int index, int first_point, int count, bit last, bit remote);
      this.patch = patch;
      this.index = index;
      this.first_point = first_point;
      this.count = count;
      this.last = last;
      this.remote = remote;
    endfunction

    function int flits();
      return flits_for_points(count);
    endfunction

    function logic [127:0] flit(int i);
      logic [127:0] data;
      logic [2:0] source3;
      logic [5:0] count6;
      logic [11:0] index12;
      logic [15:0] first16;
      int point;
      source3 = patch.source[2:0];
      count6 = count[5:0];
      index12 = index[11:0];
      first16 = first_point[15:0];
      if (i == 0) begin
        data = {patch.attributes, 10'b0, last, source3, count6, index12, first16, patch.patch_id};
      end else begin
        for (int j = 0; j < 4; j++) begin
          point = 4 * (i - 1) + j;
          data[32*j +: 32] = (point < count) ? patch.points[first_point + point] : 32'h0;
        end
      end
      return data;
    endfunction

    // -1 when the allocator may choose among several enabled slices
    function int fixed_destination(logic [7:0] mask);
      if (!remote || mask == 8'h00) return patch.source;
      if ($onehot(mask)) begin
        for (int d = 0; d < SLICES; d++) if (mask[d]) return d;
      end
      return -1;
    endfunction

    function bit destination_allowed(logic [7:0] mask, int destination);
      int fixed;
      fixed = fixed_destination(mask);
      if (fixed >= 0) return destination == fixed;
      return mask[destination];
    endfunction
  endclass

  typedef twr_batch batch_list_t[$];

  // local share first, then the surplus, each cut into batches of MAX_POINTS
  function automatic batch_list_t split(twr_patch patch, int capacity);
    batch_list_t batches;
    twr_batch batch;
    int local_share;
    int first;
    int size;
    int remaining;
    int index;
    local_share = (patch.count < capacity) ? patch.count : capacity;
    first = 0;
    index = 0;
    for (int share = 0; share < 2; share++) begin
      remaining = (share == 0) ? local_share : patch.count - local_share;
      while (remaining > 0) begin
        size = (remaining > MAX_POINTS) ? MAX_POINTS : remaining;
        batch = new(patch, index, first, size, 1'b0, share == 1);
        batches.push_back(batch);
        first += size;
        remaining -= size;
        index++;
      end
    end
    batches[batches.size() - 1].last = 1'b1;
    return batches;
  endfunction

endpackage

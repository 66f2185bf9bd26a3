// Reference model of the slice for the top-level testbench
package aphidel_hs_model;

  typedef logic [511:0] line_t;
  typedef logic [39:0] line_address_t;

  typedef struct {
    bit hit;
    logic [2:0] way;
    bit line_valid;
    logic [21:0] victim_tag;
    logic [15:0] victim_dirty;
  } lookup_outcome_t;

  // Address fold
  function automatic logic [13:0] fold_of(logic [21:0] tag);
    return tag[13:0] ^ {6'b0, tag[21:14]};
  endfunction

  function automatic logic [13:0] hash_of(logic [45:0] addr);
    return addr[23:10] ^ fold_of(addr[45:24]);
  endfunction

  function automatic logic [2:0] slice_of(logic [45:0] addr);
    logic [13:0] hash;
    hash = hash_of(addr);
    return hash[13:11];
  endfunction

  function automatic logic [2:0] bank_of(logic [45:0] addr);
    logic [13:0] hash;
    hash = hash_of(addr);
    return hash[10:8];
  endfunction

  function automatic logic [7:0] set_of(logic [45:0] addr);
    logic [13:0] hash;
    hash = hash_of(addr);
    return hash[7:0];
  endfunction

  function automatic logic [45:0] make_address(logic [21:0] tag, logic [2:0] slice, logic [2:0] bank,
                                               logic [7:0] set, logic [3:0] line);
    logic [13:0] hash;
    hash = {slice, bank, set};
    return {tag, hash ^ fold_of(tag), line, 6'b0};
  endfunction

  function automatic line_address_t line_address_of(logic [45:0] addr);
    return addr[45:6];
  endfunction

  // Pseudo-LRU tree
  function automatic logic [2:0] plru_walk(logic [6:0] tree, logic [7:0] busy);
    logic [7:0] free;
    logic upper;
    logic right;
    logic odd;
    free = ~busy;
    upper = tree[0];
    if (upper == 1'b0 && free[3:0] == 4'b0) begin
      upper = 1'b1;
    end
    if (upper == 1'b1 && free[7:4] == 4'b0) begin
      upper = 1'b0;
    end
    right = upper ? tree[2] : tree[1];
    if (free[{upper, right, 1'b0} +: 2] == 2'b0) begin
      right = ~right;
    end
    odd = tree[3 + {upper, right}];
    if (free[{upper, right, odd}] == 1'b0) begin
      odd = ~odd;
    end
    return {upper, right, odd};
  endfunction

  function automatic logic [6:0] plru_touch(logic [6:0] tree, logic [2:0] way);
    logic [6:0] next;
    next = tree;
    next[0] = ~way[2];
    next[1 + way[2]] = ~way[1];
    next[3 + way[2:1]] = ~way[0];
    return next;
  endfunction

  // Tag state of every bank, set and way
  class tag_model;
    logic [21:0] tag [8][256][8];
    logic [15:0] valid [8][256][8];
    logic [15:0] dirty [8][256][8];
    logic [6:0] tree [8][256];

    function new();
      clear();
    endfunction

    function void clear();
      for (int b = 0; b < 8; b++) begin
        for (int s = 0; s < 256; s++) begin
          tree[b][s] = '0;
          for (int w = 0; w < 8; w++) begin
            tag[b][s][w] = '0;
            valid[b][s][w] = '0;
            dirty[b][s][w] = '0;
          end
        end
      end
    endfunction

    function int hit_way(logic [2:0] bank, logic [7:0] set, logic [21:0] sector_tag);
      for (int w = 0; w < 8; w++) begin
        if (valid[bank][set][w] != 16'b0 && tag[bank][set][w] == sector_tag) begin
          return w;
        end
      end
      return -1;
    endfunction

    function logic [2:0] victim_way(logic [2:0] bank, logic [7:0] set, logic [7:0] busy);
      for (int w = 0; w < 8; w++) begin
        if (valid[bank][set][w] == 16'b0 && !busy[w]) begin
          return 3'(w);
        end
      end
      return plru_walk(tree[bank][set], busy);
    endfunction

    function lookup_outcome_t predict(logic [2:0] bank, logic [7:0] set, logic [21:0] sector_tag,
                                      logic [3:0] line, logic [7:0] busy);
      lookup_outcome_t outcome;
      int way;
      way = hit_way(bank, set, sector_tag);
      outcome.hit = (way >= 0);
      if (outcome.hit) begin
        outcome.way = 3'(way);
        outcome.line_valid = valid[bank][set][way][line];
        outcome.victim_tag = '0;
        outcome.victim_dirty = '0;
      end else begin
        outcome.way = victim_way(bank, set, busy);
        outcome.line_valid = 1'b0;
        outcome.victim_tag = tag[bank][set][outcome.way];
        outcome.victim_dirty = dirty[bank][set][outcome.way];
      end
      return outcome;
    endfunction

    // Lookup that hits or installs in the given way
    function void update(logic [2:0] bank, logic [7:0] set, logic [2:0] way, logic [21:0] sector_tag,
                         logic [3:0] line, bit write, bit hit);
      logic [15:0] line_bit;
      line_bit = 16'b1 << line;
      if (hit) begin
        valid[bank][set][way] |= line_bit;
        if (write) begin
          dirty[bank][set][way] |= line_bit;
        end
      end else begin
        tag[bank][set][way] = sector_tag;
        valid[bank][set][way] = line_bit;
        dirty[bank][set][way] = write ? line_bit : 16'b0;
      end
      tree[bank][set] = plru_touch(tree[bank][set], way);
    endfunction

    function void invalidate(logic [2:0] bank, logic [7:0] set, logic [2:0] way);
      tag[bank][set][way] = '0;
      valid[bank][set][way] = '0;
      dirty[bank][set][way] = '0;
    endfunction
  endclass

  // Mixing function for data patterns and random numbers
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9e37_79b9_7f4a_7c15;
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  function automatic line_t pattern_line(logic [63:0] seed);
    line_t value;
    for (int k = 0; k < 8; k++) begin
      value[k * 64 +: 64] = mix64(seed ^ (64'(k) << 56));
    end
    return value;
  endfunction

  // Memory behind the dies and the data the mesh must read
  class line_store;
    line_t memory [line_address_t];
    line_t golden [line_address_t];

    function line_t memory_read(line_address_t address);
      if (memory.exists(address)) begin
        return memory[address];
      end
      return pattern_line({24'h4d454d, address});
    endfunction

    function void memory_write(line_address_t address, line_t value);
      memory[address] = value;
    endfunction

    function line_t golden_read(line_address_t address);
      if (golden.exists(address)) begin
        return golden[address];
      end
      return memory_read(address);
    endfunction

    function void golden_write(line_address_t address, line_t value);
      golden[address] = value;
    endfunction

    // After a core reset the cache content is gone, so memory is the reference
    function void golden_from_memory();
      golden.delete();
    endfunction

    function void golden_forget(line_address_t address);
      golden.delete(address);
    endfunction
  endclass

  // Seeded generator, the same on every simulator
  class random_source;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed;
    endfunction

    function logic [31:0] next();
      state = state + 64'h9e37_79b9_7f4a_7c15;
      return mix64(state)[31:0];
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

endpackage

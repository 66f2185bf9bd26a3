// One tag bank: eight ways of 256 SEC-DED coded entries, one SRAM per way, and the pseudo-LRU bits in flops.
// A lookup reads all ways in cycle 3, corrects and compares them in cycle 4, and in cycle 5 picks the hit,
// victim or bad way, registers the result and puts the new entry in the pending-write register.
// That register drains in the next cycle without a read and is bypassed into cycle 4 until then.
// After reset the bank writes the init entry into every way of every set before raising init_done.
module tag_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  slice_id,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [7:0]  req_set,
  input  logic [21:0] req_tag,
  input  logic [3:0]  req_line,
  input  logic [7:0]  req_busy,
  input  logic [1:0]  req_inject,
  output logic        rsp_valid,
  output logic        rsp_hit,
  output logic [2:0]  rsp_way,
  output logic        rsp_line_valid,
  output logic [2:0]  rsp_owner,
  output logic [21:0] rsp_victim_tag,
  output logic [15:0] rsp_victim_dirty,
  output logic        rsp_ecc_corrected,
  output logic        rsp_ecc_fatal,
  output logic        init_done,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  typedef struct packed {
    logic [6:0]  check;
    logic [2:0]  owner;
    logic [15:0] dirty;
    logic [15:0] valid;
    logic [21:0] tag;
  } tag_entry_t;

  // Lowest set bit
  function automatic logic [7:0] lowest(logic [7:0] ways);
    lowest = ways & (~ways + 8'd1);
  endfunction

  function automatic logic [2:0] way_index(logic [7:0] onehot);
    way_index[0] = |(onehot & 8'b1010_1010);
    way_index[1] = |(onehot & 8'b1100_1100);
    way_index[2] = |(onehot & 8'b1111_0000);
  endfunction

  // Input register
  logic        rst_q;
  logic [2:0]  slice_q;
  logic        in_valid;
  logic        in_write;
  logic [7:0]  in_set;
  logic [21:0] in_tag;
  logic [3:0]  in_line;
  logic [7:0]  in_busy;
  logic [1:0]  in_inject;

  always_ff @(posedge clk) begin
    rst_q <= rst;
    slice_q <= slice_id;
    in_valid <= req_valid;
    in_write <= req_write;
    in_set <= req_set;
    in_tag <= req_tag;
    in_line <= req_line;
    in_busy <= req_busy;
    in_inject <= req_inject;
  end

  // Initialisation sweep
  logic       sweeping;
  logic [7:0] sweep_set;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      sweeping <= 1'b1;
      sweep_set <= 8'd0;
      init_done <= 1'b0;
    end else if (sweeping) begin
      sweep_set <= sweep_set + 8'd1;
      if (sweep_set == 8'd255) begin
        sweeping <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // Init entries
  tag_entry_t [7:0] init_entry;

  for (genvar w = 0; w < 8; w++) begin : g_init
    logic [2:0] owner;
    logic [6:0] check;

    assign owner = 3'(w) ^ slice_q;

    secded_encode u_encode (
      .data({owner, 54'd0}),
      .check(check)
    );

    assign init_entry[w] = {check, owner, 54'd0};
  end

  // Pending write
  logic       pending_valid;
  logic [2:0] pending_way;
  logic [7:0] pending_set;
  tag_entry_t pending_word;
  logic       pending_drain;
  logic       pending_load;

  assign pending_drain = pending_valid & ~in_valid;

  // SRAM port
  logic [7:0]       sram_addr;
  logic [7:0]       sram_enable;
  logic [7:0]       sram_write;
  logic [7:0][63:0] sram_write_data;
  logic [7:0][63:0] sram_read_data;

  always_comb begin
    if (sweeping) begin
      sram_addr = sweep_set;
    end else if (in_valid) begin
      sram_addr = in_set;
    end else begin
      sram_addr = pending_set;
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_port
    logic drain_way;

    assign drain_way = pending_drain & (pending_way == 3'(w));
    assign sram_enable[w] = sweeping | in_valid | drain_way;
    assign sram_write[w] = sweeping | drain_way;
    assign sram_write_data[w] = sweeping ? init_entry[w] : pending_word;
  end

  // Way SRAMs
  tag_sram u_way0 (
    .clk(clk),
    .chip_enable(sram_enable[0]),
    .write_enable(sram_write[0]),
    .addr(sram_addr),
    .write_data(sram_write_data[0]),
    .read_data(sram_read_data[0])
  );

  tag_sram u_way1 (
    .clk(clk),
    .chip_enable(sram_enable[1]),
    .write_enable(sram_write[1]),
    .addr(sram_addr),
    .write_data(sram_write_data[1]),
    .read_data(sram_read_data[1])
  );

  tag_sram u_way2 (
    .clk(clk),
    .chip_enable(sram_enable[2]),
    .write_enable(sram_write[2]),
    .addr(sram_addr),
    .write_data(sram_write_data[2]),
    .read_data(sram_read_data[2])
  );

  tag_sram u_way3 (
    .clk(clk),
    .chip_enable(sram_enable[3]),
    .write_enable(sram_write[3]),
    .addr(sram_addr),
    .write_data(sram_write_data[3]),
    .read_data(sram_read_data[3])
  );

  tag_sram u_way4 (
    .clk(clk),
    .chip_enable(sram_enable[4]),
    .write_enable(sram_write[4]),
    .addr(sram_addr),
    .write_data(sram_write_data[4]),
    .read_data(sram_read_data[4])
  );

  tag_sram u_way5 (
    .clk(clk),
    .chip_enable(sram_enable[5]),
    .write_enable(sram_write[5]),
    .addr(sram_addr),
    .write_data(sram_write_data[5]),
    .read_data(sram_read_data[5])
  );

  tag_sram u_way6 (
    .clk(clk),
    .chip_enable(sram_enable[6]),
    .write_enable(sram_write[6]),
    .addr(sram_addr),
    .write_data(sram_write_data[6]),
    .read_data(sram_read_data[6])
  );

  tag_sram u_way7 (
    .clk(clk),
    .chip_enable(sram_enable[7]),
    .write_enable(sram_write[7]),
    .addr(sram_addr),
    .write_data(sram_write_data[7]),
    .read_data(sram_read_data[7])
  );

  // Read stage
  logic        read_valid;
  logic        read_write;
  logic [7:0]  read_set;
  logic [21:0] read_tag;
  logic [3:0]  read_line;
  logic [7:0]  read_busy;
  logic [1:0]  read_inject;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= in_valid;
    end
    read_write <= in_write;
    read_set <= in_set;
    read_tag <= in_tag;
    read_line <= in_line;
    read_busy <= in_busy;
    read_inject <= in_inject;
  end

  // Correction and compare
  logic             read_bypass;
  tag_entry_t [7:0] check_entry;
  logic [7:0]       check_match;
  logic [7:0]       check_occupied;
  logic [7:0]       check_corrected;
  logic [7:0]       check_fatal;

  assign read_bypass = pending_valid & (pending_set == read_set);

  for (genvar w = 0; w < 8; w++) begin : g_way
    tag_bank_way_check u_check (
      .read_data(sram_read_data[w]),
      .bypass(read_bypass & (pending_way == 3'(w))),
      .pending_word(pending_word),
      .tag(read_tag),
      .entry(check_entry[w]),
      .match(check_match[w]),
      .occupied(check_occupied[w]),
      .corrected(check_corrected[w]),
      .fatal(check_fatal[w])
    );
  end

  // PLRU read and walk
  logic [6:0] read_plru;
  logic [2:0] plru_victim;
  logic       plru_write;
  logic [7:0] plru_write_set;
  logic [6:0] plru_write_bits;

  tag_bank_plru u_plru (
    .clk(clk),
    .scan_en(scan_en),
    .read_set(read_set),
    .read_bits(read_plru),
    .write_enable(plru_write),
    .write_set(plru_write_set),
    .write_bits(plru_write_bits)
  );

  plru_tree u_plru_tree (
    .plru(read_plru),
    .available(~read_busy),
    .victim(plru_victim)
  );

  // Select stage
  logic             select_valid;
  logic             select_write;
  logic [7:0]       select_set;
  logic [21:0]      select_tag;
  logic [3:0]       select_line;
  logic [7:0]       select_busy;
  logic [1:0]       select_inject;
  tag_entry_t [7:0] select_entry;
  logic [7:0]       select_match;
  logic [7:0]       select_occupied;
  logic [7:0]       select_fatal;
  logic             select_corrected;
  logic [6:0]       select_plru;
  logic [2:0]       select_plru_victim;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
    end
    select_write <= read_write;
    select_set <= read_set;
    select_tag <= read_tag;
    select_line <= read_line;
    select_busy <= read_busy;
    select_inject <= read_inject;
    select_entry <= check_entry;
    select_match <= check_match;
    select_occupied <= check_occupied;
    select_fatal <= check_fatal;
    select_corrected <= |check_corrected;
    select_plru <= read_plru;
    select_plru_victim <= plru_victim;
  end

  // Hit, victim and bad way
  logic [7:0] hit_ways;
  logic [7:0] free_ways;
  logic       hit;
  logic       fatal;
  logic [7:0] victim_onehot;
  logic [7:0] way_onehot;
  logic [2:0] way;

  assign hit_ways = select_match & select_occupied;
  assign free_ways = ~select_occupied & ~select_busy;
  assign hit = |hit_ways;
  assign fatal = |select_fatal;
  assign victim_onehot = (|free_ways) ? lowest(free_ways) : 8'(1 << select_plru_victim);

  always_comb begin
    if (fatal) begin
      way_onehot = lowest(select_fatal);
    end else if (hit) begin
      way_onehot = lowest(hit_ways);
    end else begin
      way_onehot = victim_onehot;
    end
  end

  assign way = way_index(way_onehot);

  // Line state in every way
  logic [7:0] way_line_valid;
  logic [7:0] way_line_dirty;

  for (genvar w = 0; w < 8; w++) begin : g_line
    logic [15:0] valid_bits;
    logic [15:0] dirty_bits;

    assign valid_bits = select_entry[w].valid;
    assign dirty_bits = select_entry[w].dirty;
    assign way_line_valid[w] = valid_bits[select_line];
    assign way_line_dirty[w] = dirty_bits[select_line];
  end

  // Entry and line state of that way
  tag_entry_t chosen;
  tag_entry_t chosen_init;
  logic       line_valid;
  logic       line_dirty;

  always_comb begin
    chosen = '0;
    chosen_init = '0;
    for (int w = 0; w < 8; w++) begin
      chosen = chosen | ({64{way_onehot[w]}} & select_entry[w]);
      chosen_init = chosen_init | ({64{way_onehot[w]}} & init_entry[w]);
    end
  end

  assign line_valid = |(way_onehot & way_line_valid);
  assign line_dirty = |(way_onehot & way_line_dirty);

  // Check bit terms
  logic [15:0] line_bit;
  logic [15:0] install_dirty;
  logic [6:0]  valid_code;
  logic [6:0]  dirty_code;
  logic [6:0]  install_code;
  logic [6:0]  owner_code;

  assign line_bit = 16'd1 << select_line;
  assign install_dirty = select_write ? line_bit : 16'd0;

  secded_encode u_valid_code (
    .data({3'd0, 16'd0, line_bit, 22'd0}),
    .check(valid_code)
  );

  secded_encode u_dirty_code (
    .data({3'd0, line_bit, 16'd0, 22'd0}),
    .check(dirty_code)
  );

  secded_encode u_install_code (
    .data({3'd0, install_dirty, line_bit, select_tag}),
    .check(install_code)
  );

  secded_encode u_owner_code (
    .data({chosen.owner, 54'd0}),
    .check(owner_code)
  );

  // New entry
  // A hit entry is a good codeword after correction, so its check bits are updated by the codes of
  // the bits that change instead of a full encode behind the way select.
  tag_entry_t new_entry;
  logic       write_needed;

  always_comb begin
    new_entry = chosen;
    if (fatal) begin
      new_entry = chosen_init;
    end else if (hit) begin
      new_entry.valid = chosen.valid | line_bit;
      new_entry.dirty = chosen.dirty | install_dirty;
      if (!line_valid) begin
        new_entry.check = new_entry.check ^ valid_code;
      end
      if (select_write && !line_dirty) begin
        new_entry.check = new_entry.check ^ dirty_code;
      end
    end else begin
      new_entry.tag = select_tag;
      new_entry.valid = line_bit;
      new_entry.dirty = install_dirty;
      new_entry.check = install_code ^ owner_code;
    end
  end

  assign write_needed = fatal | ~hit | select_write | ~line_valid;

  // Injected error
  logic [63:0] inject_mask;

  assign inject_mask[0] = (select_inject == 2'd1) | (select_inject == 2'd2);
  assign inject_mask[1] = select_inject == 2'd2;
  assign inject_mask[63:2] = '0;

  // Pending-write register
  logic result_valid;

  assign result_valid = select_valid & ~rst_q;
  assign pending_load = result_valid & write_needed;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pending_valid <= 1'b0;
    end else if (pending_load) begin
      pending_valid <= 1'b1;
    end else if (pending_drain) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_load) begin
      pending_way <= way;
      pending_set <= select_set;
      pending_word <= new_entry ^ inject_mask;
    end
  end

  // The top holds back lookups that would load an occupied, non-draining register: checked in
  // simulation by tag_bank_checks, bound to this module, from the first reset on.

  // PLRU touch and clear
  logic [6:0] touched;

  always_comb begin
    touched = select_plru;
    touched[0] = ~way[2];
    touched[1 + way[2]] = ~way[1];
    touched[3 + way[2:1]] = ~way[0];
  end

  assign plru_write = sweeping | (result_valid & ~fatal);
  assign plru_write_set = sweeping ? sweep_set : select_set;
  assign plru_write_bits = sweeping ? 7'd0 : touched;

  // Result register
  logic install;

  assign install = ~fatal & ~hit;

  always_ff @(posedge clk) begin
    rsp_valid <= result_valid;
    rsp_hit <= result_valid & ~fatal & hit;
    rsp_way <= result_valid ? way : 3'd0;
    rsp_line_valid <= result_valid & ~fatal & hit & line_valid;
    rsp_owner <= result_valid ? (fatal ? chosen_init.owner : chosen.owner) : 3'd0;
    rsp_victim_tag <= (result_valid & install) ? chosen.tag : 22'd0;
    rsp_victim_dirty <= (result_valid & install) ? chosen.dirty : 16'd0;
    rsp_ecc_corrected <= result_valid & select_corrected;
    rsp_ecc_fatal <= result_valid & fatal;
  end

  // Scan chains are stitched in the flow
  assign scan_out = 4'd0;

endmodule

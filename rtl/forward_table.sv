// Forwarding table. An entry holds a READ or FILL line in flight, a write-back in flight, or a
// reservation that a lookup may turn into its write-back at cycle 7. Every cycle each entry is
// compared with the ingress request, and with the retry-queue head as the table will stand in
// the next cycle, giving line and sector conflicts and the busy ways of the set. Two free
// entries are picked a cycle ahead and take the candidate's fields. Their flags are set a cycle
// after issue from the issue register, and until then the compares see them through that register.
module forward_table
  import aphidel_pkg::*;
#(
  parameter int FWD_ENTRIES = 48
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // ingress request compare
  input  logic [TAG_WIDTH-1:0]   ingress_tag,
  input  logic [2:0]             ingress_bank,
  input  logic [SET_WIDTH-1:0]   ingress_set,
  input  logic [LINE_WIDTH-1:0]  ingress_line,
  output logic                   ingress_conflict,
  output logic [7:0]             ingress_busy,

  // retry head compare
  input  logic [TAG_WIDTH-1:0]   head_tag,
  input  logic [2:0]             head_bank,
  input  logic [SET_WIDTH-1:0]   head_set,
  input  logic [LINE_WIDTH-1:0]  head_line,
  output logic                   head_conflict_next,
  output logic [7:0]             head_busy_next,

  // allocation at issue
  output logic                   read_entries_free,
  output logic                   write_entry_free,
  output logic [ENTRY_WIDTH-1:0] first_entry,
  output logic [ENTRY_WIDTH-1:0] second_entry,
  input  logic                   advance_read,
  input  logic                   advance_write,
  input  logic                   issue_valid,
  input  logic                   issue_write,
  input  logic [ENTRY_WIDTH-1:0] issue_line_entry,
  input  logic [ENTRY_WIDTH-1:0] issue_reservation,
  input  logic [TAG_WIDTH-1:0]   allocate_tag,
  input  logic [2:0]             allocate_bank,
  input  logic [SET_WIDTH-1:0]   allocate_set,
  input  logic [LINE_WIDTH-1:0]  allocate_line,
  input  logic [ID_WIDTH-1:0]    allocate_id,

  // lookup result at cycle 7
  input  logic                   update_valid,
  input  logic                   update_read,
  input  logic [2:0]             update_bank,
  input  logic [SET_WIDTH-1:0]   update_set,
  input  logic [ENTRY_WIDTH-1:0] update_line_entry,
  input  logic [ENTRY_WIDTH-1:0] update_reservation,
  input  logic                   update_fatal,
  input  logic                   update_fill,
  input  logic                   update_writeback,
  input  logic [2:0]             update_way,
  input  logic [TAG_WIDTH-1:0]   update_victim_tag,

  // entry release
  input  logic                   beat_done_valid,
  input  logic [ENTRY_WIDTH-1:0] beat_done_entry,
  input  logic                   writeback_ack_valid,
  input  logic [ENTRY_WIDTH-1:0] writeback_ack_entry,

  // mesh id read
  input  logic [ENTRY_WIDTH-1:0] lookup_entry,
  output logic [ID_WIDTH-1:0]    lookup_id,

  output logic [7:0]             entries_in_use
);

  // Entry state
  logic [FWD_ENTRIES-1:0] entry_used;
  logic [FWD_ENTRIES-1:0] entry_line;
  logic [FWD_ENTRIES-1:0] entry_sector;
  logic [FWD_ENTRIES-1:0] entry_busy;
  logic [2:0]             entry_way [FWD_ENTRIES];
  logic [TAG_WIDTH-1:0]   entry_tag [FWD_ENTRIES];
  logic [2:0]             entry_bank [FWD_ENTRIES];
  logic [SET_WIDTH-1:0]   entry_set [FWD_ENTRIES];
  logic [LINE_WIDTH-1:0]  entry_line_index [FWD_ENTRIES];
  logic [ID_WIDTH-1:0]    entry_id [FWD_ENTRIES];

  // Entries taken by the lookup in the issue register, flagged at the end of this cycle
  logic [FWD_ENTRIES-1:0] issued_used;
  logic [FWD_ENTRIES-1:0] issued_line;
  logic [FWD_ENTRIES-1:0] used_flag;
  logic [FWD_ENTRIES-1:0] line_flag;

  // Picked free entries
  logic [FWD_ENTRIES-1:0] first_pick;
  logic [FWD_ENTRIES-1:0] second_pick;

  // Compare results
  logic [FWD_ENTRIES-1:0] ingress_same_set;
  logic [FWD_ENTRIES-1:0] ingress_hits;
  logic [FWD_ENTRIES-1:0] head_same_set;
  logic [FWD_ENTRIES-1:0] head_hits;

  // Entries released at the end of this cycle
  logic [FWD_ENTRIES-1:0] released;
  logic                   update_head_set;
  logic                   update_busy;

  // Entries still free after this cycle's picks
  logic [FWD_ENTRIES-1:0] remaining;
  logic [FWD_ENTRIES-1:0] remaining_below;
  logic [FWD_ENTRIES-1:0] remaining_above;
  logic [FWD_ENTRIES-1:0] lowest_remaining;
  logic [FWD_ENTRIES-1:0] highest_remaining;
  logic                   one_remaining;
  logic                   two_remaining;

  logic [7:0]             used_count;

  // Bit i is set when any bit below (or above) i is set, in log2 steps
  function automatic logic [FWD_ENTRIES-1:0] any_below(input logic [FWD_ENTRIES-1:0] vector);
    logic [FWD_ENTRIES-1:0] span;
    span = vector << 1;
    for (int step = 1; step < FWD_ENTRIES; step = step * 2) begin
      span = span | (span << step);
    end
    return span;
  endfunction

  function automatic logic [FWD_ENTRIES-1:0] any_above(input logic [FWD_ENTRIES-1:0] vector);
    logic [FWD_ENTRIES-1:0] span;
    span = vector >> 1;
    for (int step = 1; step < FWD_ENTRIES; step = step * 2) begin
      span = span | (span >> step);
    end
    return span;
  endfunction

  function automatic logic [ENTRY_WIDTH-1:0] encode(input logic [FWD_ENTRIES-1:0] one_hot);
    logic [ENTRY_WIDTH-1:0] index;
    index = '0;
    for (int i = 0; i < FWD_ENTRIES; i++) begin
      index = index | ({ENTRY_WIDTH{one_hot[i]}} & ENTRY_WIDTH'(i));
    end
    return index;
  endfunction

  // Flags as the table stands
  always_comb begin
    for (int i = 0; i < FWD_ENTRIES; i++) begin
      issued_used[i] = issue_valid && (issue_line_entry == ENTRY_WIDTH'(i) || issue_reservation == ENTRY_WIDTH'(i));
      issued_line[i] = issue_valid && !issue_write && issue_line_entry == ENTRY_WIDTH'(i);
    end
  end

  assign used_flag = entry_used | issued_used;
  assign line_flag = entry_line | issued_line;

  // Per-entry compare
  always_comb begin
    for (int i = 0; i < FWD_ENTRIES; i++) begin
      ingress_same_set[i] = (entry_bank[i] == ingress_bank) && (entry_set[i] == ingress_set);
      ingress_hits[i] = ingress_same_set[i] && (entry_tag[i] == ingress_tag) &&
                        (entry_sector[i] || (line_flag[i] && (entry_line_index[i] == ingress_line)));
      head_same_set[i] = (entry_bank[i] == head_bank) && (entry_set[i] == head_set);
      head_hits[i] = head_same_set[i] && (entry_tag[i] == head_tag) &&
                     (entry_sector[i] || (line_flag[i] && (entry_line_index[i] == head_line)));
    end
  end

  always_comb begin
    for (int i = 0; i < FWD_ENTRIES; i++) begin
      released[i] = (beat_done_valid && beat_done_entry == ENTRY_WIDTH'(i)) ||
                    (writeback_ack_valid && writeback_ack_entry == ENTRY_WIDTH'(i)) ||
                    (update_valid && update_read && update_fatal && update_line_entry == ENTRY_WIDTH'(i));
    end
  end

  // The cycle-7 lookup can add a write-back entry or a busy way to the head's set
  assign update_head_set = update_valid && update_bank == head_bank && update_set == head_set;
  assign update_busy = update_writeback || (update_read && update_fill && !update_fatal);

  assign ingress_conflict = |ingress_hits;
  assign head_conflict_next = |(head_hits & ~released) || (update_head_set && update_writeback && update_victim_tag == head_tag);

  // Busy ways of the compared sets
  always_comb begin
    ingress_busy = '0;
    head_busy_next = '0;
    for (int i = 0; i < FWD_ENTRIES; i++) begin
      for (int way = 0; way < 8; way++) begin
        ingress_busy[way] = ingress_busy[way] | (entry_busy[i] & ingress_same_set[i] & (entry_way[i] == 3'(way)));
        head_busy_next[way] = head_busy_next[way] | (entry_busy[i] & !released[i] & head_same_set[i] & (entry_way[i] == 3'(way)));
      end
    end
    head_busy_next[update_way] = head_busy_next[update_way] | (update_head_set && update_busy);
  end

  // Next free entries
  assign remaining = ~used_flag & ~first_pick & ~second_pick;
  assign remaining_below = any_below(remaining);
  assign remaining_above = any_above(remaining);
  assign lowest_remaining = remaining & ~remaining_below;
  assign highest_remaining = remaining & ~remaining_above;
  assign one_remaining = |remaining;
  assign two_remaining = |(remaining & remaining_below);

  // A read takes both picks and a write the first. The picks move on whenever the candidate
  // could issue, before its compares are known. Entries it then does not take stay free and
  // come back through the remaining set a cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      first_pick <= '0;
      second_pick <= '0;
      write_entry_free <= 1'b0;
      read_entries_free <= 1'b0;
    end else if (advance_read || (advance_write && !read_entries_free) || (!advance_write && !write_entry_free)) begin
      first_pick <= lowest_remaining;
      second_pick <= highest_remaining;
      write_entry_free <= one_remaining;
      read_entries_free <= two_remaining;
    end else if (advance_write) begin
      first_pick <= second_pick;
      second_pick <= lowest_remaining;
      read_entries_free <= one_remaining;
    end else if (!read_entries_free) begin
      second_pick <= lowest_remaining;
      read_entries_free <= one_remaining;
    end
  end

  assign first_entry = encode(first_pick);
  assign second_entry = encode(second_pick);

  // Entry flags
  //
  // A release or cycle-7 update in the cycle after issue acts on top of the new flags, as it
  // would have if the flags had been set at issue.
  always_ff @(posedge clk) begin
    for (int i = 0; i < FWD_ENTRIES; i++) begin
      if (rst) begin
        entry_used[i] <= 1'b0;
        entry_line[i] <= 1'b0;
        entry_sector[i] <= 1'b0;
        entry_busy[i] <= 1'b0;
      end else begin
        if (issued_used[i]) begin
          entry_used[i] <= 1'b1;
          entry_line[i] <= issued_line[i];
        end
        if ((beat_done_valid && beat_done_entry == ENTRY_WIDTH'(i)) ||
            (writeback_ack_valid && writeback_ack_entry == ENTRY_WIDTH'(i))) begin
          entry_used[i] <= 1'b0;
          entry_line[i] <= 1'b0;
          entry_sector[i] <= 1'b0;
          entry_busy[i] <= 1'b0;
        end else if (update_valid && update_read && update_line_entry == ENTRY_WIDTH'(i)) begin
          entry_used[i] <= !update_fatal;
          entry_line[i] <= !update_fatal;
          entry_busy[i] <= update_fill && !update_fatal;
        end else if (update_valid && update_reservation == ENTRY_WIDTH'(i)) begin
          entry_used[i] <= update_writeback;
          entry_sector[i] <= update_writeback;
          entry_busy[i] <= update_writeback;
        end
      end
    end
  end

  // Entry fields, each group on its own gated clock. A picked entry is free, so it takes the
  // candidate's fields every cycle whether or not the candidate issues.
  for (genvar i = 0; i < FWD_ENTRIES; i++) begin : g_entry
    logic picked;
    logic becomes_writeback;
    logic gets_way;
    logic request_clock;
    logic tag_clock;
    logic way_clock;
    logic [TAG_WIDTH-1:0]  tag;
    logic [2:0]            bank;
    logic [SET_WIDTH-1:0]  set;
    logic [LINE_WIDTH-1:0] line;
    logic [ID_WIDTH-1:0]   id;
    logic [2:0]            way;

    assign picked = first_pick[i] || second_pick[i];
    assign becomes_writeback = update_valid && update_writeback && update_reservation == ENTRY_WIDTH'(i);
    assign gets_way = update_valid && ((update_read && update_line_entry == ENTRY_WIDTH'(i)) || update_reservation == ENTRY_WIDTH'(i));

    clock_gate u_request_clock_gate (
      .clk(clk),
      .enable(picked),
      .test_enable(scan_en),
      .gated_clk(request_clock)
    );

    clock_gate u_tag_clock_gate (
      .clk(clk),
      .enable(picked || becomes_writeback),
      .test_enable(scan_en),
      .gated_clk(tag_clock)
    );

    clock_gate u_way_clock_gate (
      .clk(clk),
      .enable(gets_way),
      .test_enable(scan_en),
      .gated_clk(way_clock)
    );

    always_ff @(posedge request_clock) begin
      bank <= allocate_bank;
      set <= allocate_set;
      line <= allocate_line;
      id <= allocate_id;
    end

    always_ff @(posedge tag_clock) begin
      tag <= picked ? allocate_tag : update_victim_tag;
    end

    always_ff @(posedge way_clock) begin
      way <= update_way;
    end

    assign entry_tag[i] = tag;
    assign entry_bank[i] = bank;
    assign entry_set[i] = set;
    assign entry_line_index[i] = line;
    assign entry_id[i] = id;
    assign entry_way[i] = way;
  end

  // Mesh id of a returning line
  always_comb begin
    lookup_id = '0;
    for (int i = 0; i < FWD_ENTRIES; i++) begin
      lookup_id = lookup_id | ({ID_WIDTH{lookup_entry == ENTRY_WIDTH'(i)}} & entry_id[i]);
    end
  end

  // Entries in use
  always_comb begin
    used_count = '0;
    for (int i = 0; i < FWD_ENTRIES; i++) begin
      used_count = used_count + 8'(entry_used[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entries_in_use <= '0;
    end else begin
      entries_in_use <= used_count + 8'(issue_valid) + 8'(issue_valid && !issue_write);
    end
  end

endmodule

// Self-checking top-level testbench of the slice
`timescale 1ns/1ps

module aphidel_hs_tb;
  import aphidel_hs_model::*;

  localparam longint POWER_UP_GRACE = 4;
  localparam longint CFG_POWER_UP_GRACE = 8;
  localparam longint STALL_LIMIT = 3000;
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] CMD_READ = 2'd0;
  localparam logic [1:0] CMD_FILL = 2'd1;
  localparam logic [1:0] CMD_WRITE = 2'd2;
  localparam logic [1:0] CMD_FLUSH = 2'd3;
  localparam logic [1:0] RSP_DATA = 2'd0;
  localparam logic [1:0] RSP_WB_ACK = 2'd1;
  localparam logic [1:0] RSP_FLUSH_ACK = 2'd2;
  localparam logic [1:0] STATUS_OKAY = 2'd0;
  localparam logic [1:0] STATUS_DECERR = 2'd1;
  localparam logic [1:0] STATUS_TAGERR = 2'd2;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CONFIG = 12'h008;
  localparam logic [11:0] REG_ECC_CORRECTED = 12'h010;
  localparam logic [11:0] REG_ECC_FATAL = 12'h014;
  localparam logic [11:0] REG_ECC_LOG = 12'h018;
  localparam logic [11:0] REG_DROPPED_BEATS = 12'h01C;
  localparam logic [11:0] REG_DECODE_ERRORS = 12'h020;
  localparam logic [11:0] REG_ECC_INJECT = 12'h030;

  // Clock
  real period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    // verilator lint_off ZERODLY
    forever #(period_ns / 2.0) clk = ~clk;
    // verilator lint_on ZERODLY
  end

  // Ports of the slice
  logic cfg_clk_phase = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [2:0] slice_id = 3'd0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic mesh_req_valid = 1'b0;
  logic mesh_req_ready;
  logic [1:0] mesh_req_op = '0;
  logic [45:0] mesh_req_addr = '0;
  logic [11:0] mesh_req_id = '0;
  logic mesh_wdat_valid = 1'b0;
  logic mesh_wdat_ready;
  logic [11:0] mesh_wdat_id = '0;
  logic mesh_wdat_last = 1'b0;
  logic [255:0] mesh_wdat_data = '0;
  logic mesh_rsp_valid;
  logic mesh_rsp_ready = 1'b0;
  logic [11:0] mesh_rsp_id;
  logic [1:0] mesh_rsp_status;
  logic mesh_rsp_beat;
  logic [255:0] mesh_rsp_data;
  logic mesh_ack_valid;
  logic mesh_ack_ready = 1'b0;
  logic [11:0] mesh_ack_id;
  logic [1:0] mesh_ack_status;
  logic d2d_tx_valid;
  logic [353:0] d2d_tx_flit;
  logic d2d_tx_credit = 1'b0;
  logic d2d_rx_valid = 1'b0;
  logic [269:0] d2d_rx_flit = '0;
  logic d2d_rx_credit;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  aphidel_hs dut (.*);

  // Records
  class way_claim;
    logic [2:0] way;
    bit writeback;
    longint freed_cycle;

    function new(logic [2:0] claim_way, bit is_writeback);
      way = claim_way;
      writeback = is_writeback;
      freed_cycle = -1;
    endfunction
  endclass

  class mesh_request;
    int serial;
    logic [1:0] op;
    logic [45:0] addr;
    line_address_t line_address;
    logic [11:0] id;
    line_t data;
    line_t expected;
    line_t previous;
    bit decerr;
    bit is_write;
    bit dropped;
    longint not_before;
    longint accepted_cycle;
    int beat_delay;
    int beat_gap;
    bit hold_second_beat;
    logic [1:0] fault;
    int beats_accepted;
    bit commanded;
    longint command_cycle;
    logic [1:0] command_op;
    bit command_writeback;
    logic [15:0] command_dirty;
    logic [21:0] command_victim_tag;
    logic [5:0] command_wb_entry;
    logic [2:0] die;
    longint first_beat_cycle;
    bit write_sent;
    longint write_sent_cycle;
    bit rx_seen [2];
    logic [1:0] rx_status [2];
    logic [255:0] rx_data [2];
    longint rx_cycle [2];
    int response_beats;
    bit done;
    longint done_cycle;
    logic [1:0] ack_status;
    way_claim claim;

    function new(int serial_number, logic [1:0] request_op, logic [45:0] request_addr);
      serial = serial_number;
      op = request_op;
      addr = request_addr;
      line_address = line_address_of(request_addr);
      is_write = (request_op == OP_WRITE);
      beat_delay = 1;
      beat_gap = 0;
      not_before = 0;
      first_beat_cycle = -1;
      fault = 2'd0;
      data = pattern_line({32'(serial_number), request_addr[31:0]});
    endfunction
  endclass

  class entry_use;
    bit writeback;
    mesh_request owner;
    way_claim claim;
    int data_flits;
    logic [35:0] sector;
    longint command_cycle;
  endclass

  class beat_item;
    mesh_request owner;
    logic [11:0] id;
    bit last;
    logic [255:0] data;
    longint earliest;
    bit stray;
  endclass

  class die_command;
    logic [1:0] op;
    logic [2:0] die;
    logic [5:0] entry;
    bit writeback;
    logic [5:0] wb_entry;
    logic [2:0] bank;
    logic [7:0] set;
    logic [3:0] line;
    logic [21:0] tag;
    logic [21:0] victim_tag;
    logic [15:0] dirty;
    line_t data;
    int beats;
    bit abandoned;
    longint execute_at;
    int epoch;
  endclass

  class owed_write;
    die_command command;
    mesh_request owner;
    longint header_flit;
  endclass

  class die_response;
    logic [1:0] kind;
    logic [5:0] entry;
    bit beat;
    logic [2:0] die;
    logic [1:0] status;
    logic [255:0] data;
    longint ready_cycle;
    int epoch;
  endclass

  class frame;
    bit present;
    logic [21:0] tag;
    logic [15:0] valid;
    logic [15:0] dirty;
    line_t data [16];
  endclass

  // Bench state
  string run_name;
  bit trace = 1'b0;
  longint cycle = 0;
  random_source rng;
  tag_model tags;
  line_store store;
  int epoch = 0;
  int serial_count = 0;
  int entry_count = 32;
  longint max_cycles = 60000;
  longint last_progress = 0;

  // Reset tracking
  bit reset_pulse = 1'b0;
  bit core_in_reset = 1'b0;
  bit released_once = 1'b0;
  longint reset_cycle = 0;
  longint release_cycle = -1;
  realtime core_fall_time = -1.0;
  realtime core_fall_handled = -1.0;
  longint core_fall_cycle = 0;
  longint core_rise_cycle = 0;
  longint core_assert_at = -1;
  longint core_release_at = -1;
  bit core_asserted_here = 1'b0;
  bit slice_ready = 1'b0;
  longint ready_cycle = 0;
  bit flush_sent [8];
  int flush_count = 0;
  int flush_acks = 0;
  int stale_after_flush = 0;
  int writes_dropped_by_flush = 0;
  longint last_flush_ack_cycle = 0;
  bit flush_executed [8];
  bit cfg_in_reset = 1'b1;
  bit cfg_released_once = 1'b0;
  longint cfg_reset_cycle = 0;
  realtime cfg_fall_time = -1.0;
  realtime cfg_fall_handled = -1.0;
  longint cfg_fall_cycle = 0;
  longint cfg_assert_at = -1;
  longint cfg_release_at = -1;
  bit cfg_asserted_here = 1'b0;
  bit axi_reset_seen = 1'b0;
  bit cfg_edge_next = 1'b0;
  int cfg_release_edges = 0;
  bit cfg_release_watch = 1'b0;
  bit cfg_release_rose = 1'b0;
  int cfg_releases_checked = 0;

  // Mesh agent
  mesh_request pending_requests [$];
  mesh_request presented;
  beat_item beat_queue [$];
  mesh_request outstanding [int];
  bit id_busy [4096];
  bit id_retired [4096];
  mesh_request line_queue [line_address_t][$];
  int read_in_flight [line_address_t];
  int rsp_ready_percent = 100;
  int ack_ready_percent = 100;
  bit rsp_hold = 1'b0;
  bit ack_hold = 1'b0;
  bit ready_waits_for_valid = 1'b0;
  bit beats_hold = 1'b0;
  bit mesh_through_reset = 1'b0;
  int expected_dropped_beats = 0;
  int expected_decode_errors = 0;
  int accepted_count = 0;
  int completed_count = 0;
  longint rsp_stall_check_id = -1;
  bit rsp_pending_previous = 1'b0;
  logic [11:0] rsp_id_previous;
  logic [1:0] rsp_status_previous;
  logic rsp_beat_previous;
  logic [255:0] rsp_data_previous;
  bit ack_pending_previous = 1'b0;
  logic [11:0] ack_id_previous;
  logic [1:0] ack_status_previous;

  // Scoreboard
  way_claim claims [int][$];
  entry_use entries [int];
  mesh_request line_reader [line_address_t];
  bit writeback_sectors [logic [35:0]];
  int data_in_slice = 0;
  int rx_pulses = 0;
  bit rx_pulse_now = 1'b0;
  int rx_credits_due = 0;
  longint rx_ack_deadlines [$];
  longint rx_data_deadlines [$];
  mesh_request write_on_link;
  logic [1:0] ecc_state [int];
  int inject_pending = 0;
  int expected_corrected = 0;
  int expected_fatal = 0;
  bit expected_log_valid = 1'b0;
  logic [14:0] expected_log = '0;
  int forward_latency_max = 0;
  int response_latency_max = 0;
  int round_trip_max = 0;
  bit measure_latency = 1'b0;

  // Throughput window
  bit measuring = 1'b0;
  longint measure_start = 0;
  int measured_requests = 0;
  int measured_write_lines = 0;
  int measured_read_lines = 0;

  // D2D controller and dies
  die_command die_queue [8][$];
  die_response die_output [8][$];
  longint die_last_execute [8];
  frame frames [int];
  logic [3:0] status_override [line_address_t];
  int round_trip_low = 32;
  int round_trip_high = 32;
  int writeback_delay = 0;
  int next_writeback_delay = 0;
  bit slow_victim_valid = 1'b0;
  logic [21:0] slow_victim_tag;
  int slow_victim_delay = 0;
  int tx_credit_budget = 16;
  int tx_grant_delay = 8;
  int tx_credits_to_grant = 0;
  longint tx_grant_start = 0;
  longint tx_flits_at_release = 0;
  longint tx_credit_returns [$];
  int tx_credit_delay_low = 1;
  int tx_credit_delay_high = 1;
  bit tx_credit_hold = 1'b0;
  int tx_available = 0;
  owed_write tx_owed [$];
  longint tx_flit_count = 0;
  int rx_credits = 0;
  int rx_gap_percent = 0;
  int rx_round_robin = 0;
  bit rx_hold = 1'b0;

  // AXI agent
  bit axi_write_active = 1'b0;
  bit axi_write_finished = 1'b0;
  bit axi_write_aborted = 1'b0;
  logic [11:0] axi_write_addr;
  logic [31:0] axi_write_data;
  logic [3:0] axi_write_strobe;
  int axi_aw_wait;
  int axi_w_wait;
  int axi_b_wait;
  bit axi_aw_done;
  bit axi_w_done;
  logic [1:0] axi_write_resp;
  bit axi_read_active = 1'b0;
  bit axi_read_finished = 1'b0;
  bit axi_read_aborted = 1'b0;
  logic [11:0] axi_read_addr;
  int axi_ar_wait;
  int axi_r_wait;
  bit axi_ar_done;
  logic [31:0] axi_read_data;
  logic [1:0] axi_read_resp;
  bit axi_b_pending_previous = 1'b0;
  logic [1:0] axi_bresp_previous;
  bit axi_r_pending_previous = 1'b0;
  logic [31:0] axi_rdata_previous;
  logic [1:0] axi_rresp_previous;

  // Failure report
  function automatic void fail(string message);
    $display("[%0d] %s: check failed: %s", cycle, run_name, message);
    $display("BENCH FAIL");
    $fatal(1, "%s", message);
  endfunction

  function automatic string describe(mesh_request r);
    return $sformatf("request %0d (%s id %03h addr %012h acc %0d)", r.serial,
                     r.op == OP_READ ? "read" : (r.op == OP_WRITE ? "write" : "op2/3"),
                     r.id, r.addr, r.accepted_cycle);
  endfunction

  // Address functions
  function automatic logic [45:0] address_of(logic [21:0] tag, int bank, int set, int line);
    return make_address(tag, slice_id, 3'(bank), 8'(set), 4'(line));
  endfunction

  function automatic logic [35:0] victim_sector(logic [21:0] tag, logic [2:0] bank, logic [7:0] set);
    logic [45:0] addr;
    addr = make_address(tag, slice_id, bank, set, 4'd0);
    return addr[45:10];
  endfunction

  function automatic int set_key(logic [2:0] bank, logic [7:0] set);
    return 32'({bank, set});
  endfunction

  function automatic int frame_key(logic [2:0] die, logic [2:0] bank, logic [7:0] set);
    return 32'({die, bank, set});
  endfunction

  function automatic frame frame_of(logic [2:0] die, logic [2:0] bank, logic [7:0] set);
    int key;
    key = frame_key(die, bank, set);
    if (!frames.exists(key)) begin
      frames[key] = new();
      frames[key].present = 1'b0;
      frames[key].tag = '0;
      frames[key].valid = '0;
      frames[key].dirty = '0;
    end
    return frames[key];
  endfunction

  // Request creation
  function automatic mesh_request new_request(logic [1:0] op, logic [45:0] addr);
    mesh_request r;
    serial_count++;
    r = new(serial_count, op, {addr[45:6], 6'(rng.next())});
    return r;
  endfunction

  function automatic mesh_request send(mesh_request r);
    pending_requests.push_back(r);
    if (r.op == OP_READ) begin
      read_in_flight[r.line_address] = read_in_flight.exists(r.line_address) ?
                                       read_in_flight[r.line_address] + 1 : 1;
    end
    return r;
  endfunction

  function automatic mesh_request send_read(logic [45:0] addr);
    return send(new_request(OP_READ, addr));
  endfunction

  function automatic mesh_request send_write(logic [45:0] addr);
    return send(new_request(OP_WRITE, addr));
  endfunction

  function automatic bit line_has_read(line_address_t address);
    return read_in_flight.exists(address) && read_in_flight[address] > 0;
  endfunction

  function automatic logic [11:0] free_id();
    logic [11:0] id;
    for (int tries = 0; tries < 100000; tries++) begin
      id = 12'(rng.next());
      if (!id_busy[id] && !id_retired[id]) begin
        return id;
      end
    end
    fail("no free mesh id");
    return '0;
  endfunction

  function automatic void release_id(mesh_request r);
    if (r.done && (!r.is_write || r.beats_accepted == 2)) begin
      id_busy[r.id] = 1'b0;
      if (r.dropped) begin
        id_retired[r.id] = 1'b1;
      end
    end
  endfunction

  function automatic void complete(mesh_request r);
    r.done = 1'b1;
    r.done_cycle = cycle;
    completed_count++;
    outstanding.delete(int'(r.id));
    if (r.op == OP_READ && read_in_flight.exists(r.line_address)) begin
      read_in_flight[r.line_address]--;
    end
    release_id(r);
  endfunction

  // Acceptance of a request
  function automatic void accept_request(mesh_request r);
    beat_item item;
    r.accepted_cycle = cycle;
    accepted_count++;
    last_progress = cycle;
    if (measuring) begin
      measured_requests++;
    end
    r.decerr = (slice_of(r.addr) != slice_id) || (r.op[1] == 1'b1);
    if (outstanding.exists(int'(r.id))) begin
      fail($sformatf("bench reused id %03h", r.id));
    end
    outstanding[int'(r.id)] = r;
    if (r.is_write) begin
      for (int b = 0; b < 2; b++) begin
        item = new();
        item.owner = r;
        item.id = r.id;
        item.last = b[0];
        item.data = r.data[b * 256 +: 256];
        item.earliest = (b == 0) ? cycle + longint'(r.beat_delay) : -1;
        item.stray = 1'b0;
        beat_queue.push_back(item);
      end
    end
    if (r.decerr) begin
      expected_decode_errors++;
      return;
    end
    if (!line_queue.exists(r.line_address)) begin
      line_queue[r.line_address] = {};
    end
    line_queue[r.line_address].push_back(r);
    if (r.is_write) begin
      r.previous = store.golden_read(r.line_address);
      store.golden_write(r.line_address, r.data);
    end else begin
      r.expected = store.golden_read(r.line_address);
    end
  endfunction

  // Busy ways of a set at the issue of a lookup
  function automatic void busy_ways(int key, longint issue_low, longint issue_high,
                                    output logic [7:0] definite, output logic [7:0] uncertain);
    way_claim list [$];
    definite = '0;
    uncertain = '0;
    if (!claims.exists(key)) begin
      return;
    end
    list = claims[key];
    foreach (list[i]) begin
      way_claim claim;
      claim = list[i];
      if (claim.freed_cycle < 0 || claim.freed_cycle >= issue_high) begin
        definite[claim.way] = 1'b1;
      end else if (claim.freed_cycle + 3 >= issue_low) begin
        uncertain[claim.way] = 1'b1;
      end
    end
    uncertain &= ~definite;
  endfunction

  function automatic void prune_claims(int key);
    longint oldest;
    way_claim kept [$];
    way_claim list [$];
    if (!claims.exists(key) || claims[key].size() < 12) begin
      return;
    end
    list = claims[key];
    oldest = cycle;
    foreach (outstanding[id]) begin
      if (outstanding[id].accepted_cycle < oldest) begin
        oldest = outstanding[id].accepted_cycle;
      end
    end
    foreach (list[i]) begin
      if (list[i].freed_cycle < 0 || list[i].freed_cycle + 4 >= oldest) begin
        kept.push_back(list[i]);
      end
    end
    claims[key] = kept;
  endfunction

  function automatic logic [7:0] legal_victims(logic [2:0] bank, logic [7:0] set, logic [7:0] definite,
                                               logic [7:0] uncertain);
    logic [7:0] legal;
    int ways [$];
    legal = '0;
    for (int w = 0; w < 8; w++) begin
      if (uncertain[w]) begin
        ways.push_back(w);
      end
    end
    for (int subset = 0; subset < (1 << ways.size()); subset++) begin
      logic [7:0] busy;
      busy = definite;
      foreach (ways[i]) begin
        if (subset[i]) begin
          busy[ways[i]] = 1'b1;
        end
      end
      if (busy != 8'hFF) begin
        legal[tags.victim_way(bank, set, busy)] = 1'b1;
      end
    end
    return legal;
  endfunction

  // ECC bookkeeping of the set that a lookup reads
  function automatic int worst_ecc(int key, output int corrected, output int bad_way);
    int worst;
    worst = 0;
    corrected = 0;
    bad_way = -1;
    for (int w = 0; w < 8; w++) begin
      int way_key;
      way_key = key * 8 + w;
      if (ecc_state.exists(way_key)) begin
        if (ecc_state[way_key] == 2'd1) begin
          corrected = 1;
        end
        if (ecc_state[way_key] == 2'd2) begin
          worst = 2;
          if (bad_way < 0) begin
            bad_way = w;
          end
        end
      end
    end
    return worst;
  endfunction

  // A fault placed in the tag array takes the place of ECC_INJECT for its own write
  function automatic void ecc_written(int key, int way, logic [1:0] fault = 2'd0);
    if (fault != 2'd0) begin
      ecc_state[key * 8 + way] = fault;
    end else if (inject_pending == 1 || inject_pending == 2) begin
      ecc_state[key * 8 + way] = 2'(inject_pending);
    end else if (ecc_state.exists(key * 8 + way)) begin
      ecc_state.delete(key * 8 + way);
    end
  endfunction

  // Command header on d2d_tx
  function automatic void check_command(logic [353:0] flit);
    logic [1:0] op;
    logic [2:0] die;
    logic [5:0] entry;
    bit writeback;
    logic [5:0] wb_entry;
    logic [2:0] cmd_slice;
    logic [2:0] bank;
    logic [7:0] set;
    logic [3:0] line;
    logic [21:0] tag;
    logic [21:0] victim_tag;
    logic [15:0] dirty;
    logic [45:0] addr;
    line_address_t address;
    mesh_request r;
    int key;
    longint issue_low;
    longint issue_high;
    logic [7:0] definite;
    logic [7:0] uncertain;
    logic [7:0] legal;
    lookup_outcome_t outcome;
    logic [2:0] way;
    logic [1:0] expected_op;
    int corrected;
    int bad_way;
    string name;
    entry_use use_line;
    entry_use use_writeback;

    op = flit[259:258];
    die = flit[262:260];
    entry = flit[268:263];
    writeback = flit[269];
    wb_entry = flit[275:270];
    cmd_slice = flit[278:276];
    bank = flit[281:279];
    set = flit[289:282];
    line = flit[293:290];
    tag = flit[315:294];
    victim_tag = flit[337:316];
    dirty = flit[353:338];
    name = $sformatf("%s die %0d bank %0d set %02h tag %06h line %0d wb %0d",
                     op == CMD_READ ? "READ" : (op == CMD_FILL ? "FILL" : "WRITE"),
                     die, bank, set, tag, line, writeback);

    if (cmd_slice != slice_id) begin
      fail($sformatf("%s carries slice %0d", name, cmd_slice));
    end
    addr = make_address(tag, slice_id, bank, set, line);
    address = line_address_of(addr);
    if (!line_queue.exists(address) || line_queue[address].size() == 0) begin
      fail($sformatf("%s matches no accepted request", name));
    end
    r = line_queue[address].pop_front();
    if (line_queue[address].size() == 0) begin
      line_queue.delete(address);
    end
    if (r.is_write != (op == CMD_WRITE)) begin
      fail($sformatf("%s is not the command of the oldest request to its line, %s", name, describe(r)));
    end
    if (line_reader.exists(address)) begin
      fail($sformatf("%s for %s while the READ or FILL of %s is in flight", name, describe(r),
                     describe(line_reader[address])));
    end
    if (writeback_sectors.exists(victim_sector(tag, bank, set))) begin
      fail($sformatf("%s for %s while the write-back of its sector is in flight", name, describe(r)));
    end

    // Busy ways and the set-full rule. The issue cycle is not visible, so a way freed
    // close to it counts as maybe busy.
    key = set_key(bank, set);
    issue_low = r.accepted_cycle + 1;
    issue_high = cycle - 7;
    if (issue_high < issue_low) begin
      issue_high = issue_low;
    end
    busy_ways(key, issue_low, issue_high, definite, uncertain);
    if (definite == 8'hFF) begin
      fail($sformatf("%s issued while all eight ways of its set were busy", name));
    end
    if (worst_ecc(key, corrected, bad_way) == 2) begin
      fail($sformatf("%s forwarded although way %0d of the set is uncorrectable", name, bad_way));
    end
    if (corrected != 0) begin
      expected_corrected++;
    end

    // Lookup outcome
    outcome = tags.predict(bank, set, tag, line, definite);
    way = die ^ slice_id;
    if (outcome.hit) begin
      expected_op = r.is_write ? CMD_WRITE : (outcome.line_valid ? CMD_READ : CMD_FILL);
      if (op != expected_op) begin
        fail($sformatf("%s for a hit in way %0d (line valid %0d), expected op %0d", name, outcome.way,
                       outcome.line_valid, expected_op));
      end
      if (way != outcome.way) begin
        fail($sformatf("%s for a hit in way %0d, so die %0d", name, outcome.way, outcome.way ^ slice_id));
      end
      if (writeback) begin
        fail($sformatf("%s is a hit with a write-back", name));
      end
    end else begin
      legal = legal_victims(bank, set, definite, uncertain);
      if (op != (r.is_write ? CMD_WRITE : CMD_FILL)) begin
        fail($sformatf("%s for a miss", name));
      end
      if (!legal[way]) begin
        fail($sformatf("%s installs in way %0d, legal victims %08b (busy %08b, maybe %08b)", name, way,
                       legal, definite, uncertain));
      end
      if (writeback != (tags.dirty[bank][set][way] != 16'b0)) begin
        fail($sformatf("%s, victim way %0d has dirty lines %04h", name, way, tags.dirty[bank][set][way]));
      end
      if (writeback && victim_tag != tags.tag[bank][set][way]) begin
        fail($sformatf("%s victim tag %06h, expected %06h", name, victim_tag, tags.tag[bank][set][way]));
      end
      if (writeback && dirty != tags.dirty[bank][set][way]) begin
        fail($sformatf("%s dirty %04h, expected %04h", name, dirty, tags.dirty[bank][set][way]));
      end
    end

    // Unused fields
    if (!writeback && (wb_entry != 0 || victim_tag != 0 || dirty != 0)) begin
      fail($sformatf("%s has write-back fields without a write-back", name));
    end
    if (op == CMD_WRITE && entry != 0) begin
      fail($sformatf("%s has entry %0d", name, entry));
    end

    // Table entries
    if (op != CMD_WRITE) begin
      if (int'(entry) >= entry_count || entries.exists(int'(entry))) begin
        fail($sformatf("%s uses entry %0d, which is out of range or in flight", name, entry));
      end
    end
    if (writeback) begin
      if (int'(wb_entry) >= entry_count || entries.exists(int'(wb_entry)) ||
          (op != CMD_WRITE && wb_entry == entry)) begin
        fail($sformatf("%s uses write-back entry %0d, which is out of range or in flight", name, wb_entry));
      end
    end

    if (trace) begin
      $display("[%0d] %s entry %0d wb entry %0d for %s, %s", cycle, name, entry, wb_entry, describe(r),
               outcome.hit ? "hit" : $sformatf("miss, legal victims %08b", legal));
    end

    // Model update
    if (r.is_write || !(outcome.hit && outcome.line_valid)) begin
      ecc_written(key, int'(way), r.fault);
    end
    inject_pending = 0;
    tags.update(bank, set, way, tag, line, r.is_write, outcome.hit);
    prune_claims(key);
    if (op == CMD_FILL) begin
      r.claim = new(way, 1'b0);
      claims[key].push_back(r.claim);
    end
    if (op != CMD_WRITE) begin
      line_reader[address] = r;
      use_line = new();
      use_line.writeback = 1'b0;
      use_line.owner = r;
      use_line.claim = r.claim;
      use_line.data_flits = 0;
      entries[int'(entry)] = use_line;
    end
    if (writeback) begin
      use_writeback = new();
      use_writeback.writeback = 1'b1;
      use_writeback.claim = new(way, 1'b1);
      use_writeback.data_flits = 0;
      use_writeback.command_cycle = cycle;
      use_writeback.sector = victim_sector(victim_tag, bank, set);
      writeback_sectors[use_writeback.sector] = 1'b1;
      claims[key].push_back(use_writeback.claim);
      entries[int'(wb_entry)] = use_writeback;
    end
    r.commanded = 1'b1;
    r.command_cycle = cycle;
    r.command_op = op;
    r.command_writeback = writeback;
    r.command_dirty = dirty;
    r.command_victim_tag = victim_tag;
    r.command_wb_entry = wb_entry;
    r.die = die;
    if (measure_latency && int'(cycle - r.accepted_cycle) > forward_latency_max) begin
      forward_latency_max = int'(cycle - r.accepted_cycle);
    end
    if (op == CMD_WRITE) begin
      write_on_link = r;
    end
  endfunction

  // Transmit flit
  function automatic int beats_owed();
    int count;
    count = 0;
    foreach (tx_owed[i]) begin
      count += 2 - tx_owed[i].command.beats;
    end
    return count;
  endfunction

  function automatic void receive_tx_flit(logic [353:0] flit);
    bit data_valid;
    bit cmd_valid;
    logic [1:0] op;
    int owed;
    int beat;
    die_command command;
    owed_write pending;
    mesh_request owner;
    data_valid = flit[256];
    cmd_valid = flit[257];
    op = flit[259:258];
    last_progress = cycle;
    tx_flit_count++;
    if (trace) begin
      $display("[%0d] d2d_tx header %0d op %0d die %0d tag %06h line %0d, data %0d %h", cycle, cmd_valid, op,
               flit[262:260], flit[315:294], flit[293:290], data_valid, flit[63:0]);
    end

    if (tx_available <= 0) begin
      fail("flit on d2d_tx without a credit");
    end
    tx_available--;
    tx_credit_returns.push_back(cycle + longint'(rng.range(tx_credit_delay_low, tx_credit_delay_high)));
    if (!cmd_valid && !data_valid) begin
      fail("flit on d2d_tx with neither a header nor data");
    end

    // Header
    owed = beats_owed();
    if (cmd_valid && op == CMD_WRITE && owed >= 2) begin
      fail($sformatf("WRITE header sent while %0d beats of earlier writes are still owed", owed));
    end
    if (cmd_valid) begin
      command = new();
      command.op = op;
      command.die = flit[262:260];
      command.entry = flit[268:263];
      command.writeback = flit[269];
      command.wb_entry = flit[275:270];
      command.bank = flit[281:279];
      command.set = flit[289:282];
      command.line = flit[293:290];
      command.tag = flit[315:294];
      command.victim_tag = flit[337:316];
      command.dirty = flit[353:338];
      command.data = '0;
      command.beats = 0;
      command.abandoned = 1'b0;
      command.epoch = epoch;
      command.execute_at = cycle;
      owner = null;

      if (op == CMD_FLUSH) begin
        if (!core_in_reset || release_cycle < 0 || slice_ready) begin
          fail("FLUSH outside the reset sequence");
        end
        if (cycle < release_cycle + 256) begin
          fail($sformatf("FLUSH %0d cycles after the release, before the tag sweep", cycle - release_cycle));
        end
        if (flush_sent[command.die]) begin
          fail($sformatf("second FLUSH to die %0d", command.die));
        end
        if (flit[269:263] != 0 || flit[353:279] != 0) begin
          fail("FLUSH with command fields set");
        end
        flush_sent[command.die] = 1'b1;
        flush_count++;
        foreach (die_queue[command.die][i]) begin
          if (die_queue[command.die][i].op == CMD_WRITE && die_queue[command.die][i].beats < 2) begin
            die_queue[command.die][i].abandoned = 1'b1;
            writes_dropped_by_flush++;
          end
        end
      end else if (core_in_reset) begin
        fail($sformatf("command other than FLUSH while the slice is not ready (rst_n %s in cycle %0d)",
                       release_cycle >= 0 ? "released" : "asserted",
                       release_cycle >= 0 ? release_cycle : reset_cycle));
      end else begin
        write_on_link = null;
        check_command(flit);
        owner = write_on_link;
      end

      // The die queues every command in header order, and a WRITE waits there for its beats
      die_queue_push(command);
      if (op == CMD_WRITE) begin
        pending = new();
        pending.command = command;
        pending.owner = owner;
        pending.header_flit = tx_flit_count;
        tx_owed.push_back(pending);
      end
    end

    // Data beat, always the oldest one owed
    if (data_valid) begin
      if (tx_owed.size() == 0) begin
        fail("data beat on d2d_tx while no WRITE owes one");
      end
      pending = tx_owed[0];
      beat = pending.command.beats;
      pending.command.data[beat * 256 +: 256] = flit[255:0];
      pending.command.beats++;
      owner = pending.owner;
      if (owner != null) begin
        if (flit[255:0] != owner.data[beat * 256 +: 256]) begin
          fail($sformatf("beat %0d on d2d_tx differs from the data of %s", beat, describe(owner)));
        end
        if (beat == 1) begin
          owner.write_sent = 1'b1;
          owner.write_sent_cycle = cycle;
          if (measuring) begin
            measured_write_lines++;
          end
        end
      end
      if (beat == 1) begin
        void'(tx_owed.pop_front());
      end
    end

    // Each beat follows its header within two flits
    foreach (tx_owed[i]) begin
      if (tx_flit_count >= tx_owed[i].header_flit + 2) begin
        fail($sformatf("beat %0d of a WRITE %0d flits after its header has not been sent",
                       tx_owed[i].command.beats, tx_flit_count - tx_owed[i].header_flit));
      end
    end
  endfunction

  // Dies
  function automatic void die_queue_push(die_command command);
    longint execute;
    int round_trip;
    round_trip = rng.range(round_trip_low, round_trip_high);
    execute = command.execute_at + longint'(round_trip);
    if (command.writeback) begin
      execute += 64'(writeback_delay + next_writeback_delay);
      next_writeback_delay = 0;
      if (slow_victim_valid && command.victim_tag == slow_victim_tag) begin
        execute += 64'(slow_victim_delay);
        slow_victim_valid = 1'b0;
      end
    end
    if (execute < die_last_execute[command.die]) begin
      execute = die_last_execute[command.die];
    end
    die_last_execute[command.die] = execute;
    command.execute_at = execute;
    die_queue[command.die].push_back(command);
  endfunction

  function automatic void die_respond(die_command command, logic [1:0] kind, logic [5:0] entry, bit beat,
                                      logic [1:0] status, logic [255:0] data);
    die_response response;
    response = new();
    response.kind = kind;
    response.entry = entry;
    response.beat = beat;
    response.die = command.die;
    response.status = status;
    response.data = data;
    response.ready_cycle = cycle;
    response.epoch = command.epoch;
    die_output[command.die].push_back(response);
  endfunction

  function automatic void die_prepare_frame(die_command command, frame f, string name);
    logic [45:0] victim_addr;
    if (command.writeback) begin
      if (!f.present || f.tag != command.victim_tag) begin
        fail($sformatf("%s writes back tag %06h, the frame holds %s%06h", name, command.victim_tag,
                       f.present ? "" : "nothing, last ", f.tag));
      end
      if (f.dirty != command.dirty) begin
        fail($sformatf("%s writes back dirty lines %04h, the frame has %04h", name, command.dirty, f.dirty));
      end
      for (int i = 0; i < 16; i++) begin
        if (f.dirty[i]) begin
          victim_addr = make_address(command.victim_tag, slice_id, command.bank, command.set, 4'(i));
          store.memory_write(line_address_of(victim_addr), f.data[i]);
        end
      end
      die_respond(command, RSP_WB_ACK, command.wb_entry, 1'b0, 2'b0, '0);
      f.present = 1'b0;
      f.dirty = '0;
    end
    if (!f.present || f.tag != command.tag) begin
      if (f.present && f.dirty != 16'b0) begin
        fail($sformatf("%s replaces tag %06h with dirty lines %04h without a write-back", name, f.tag, f.dirty));
      end
      f.present = 1'b1;
      f.tag = command.tag;
      f.valid = '0;
      f.dirty = '0;
    end
  endfunction

  function automatic void die_execute(die_command command);
    frame f;
    string name;
    logic [45:0] addr;
    line_address_t address;
    logic [3:0] status;
    line_t value;
    name = $sformatf("die %0d %s bank %0d set %02h tag %06h line %0d", command.die,
                     command.op == CMD_READ ? "READ" : (command.op == CMD_FILL ? "FILL" :
                     (command.op == CMD_WRITE ? "WRITE" : "FLUSH")), command.bank, command.set,
                     command.tag, command.line);
    if (command.op == CMD_FLUSH) begin
      foreach (frames[key]) begin
        if (key[13:11] == command.die) begin
          frames[key].present = 1'b0;
          frames[key].dirty = '0;
        end
      end
      die_respond(command, RSP_FLUSH_ACK, '0, 1'b0, 2'b0, '0);
      if (command.epoch == epoch) begin
        flush_executed[command.die] = 1'b1;
        if (flush_executed.and() == 1'b1) begin
          store.golden_from_memory();
        end
      end
      return;
    end

    f = frame_of(command.die, command.bank, command.set);
    addr = make_address(command.tag, slice_id, command.bank, command.set, command.line);
    address = line_address_of(addr);
    if (command.op == CMD_READ) begin
      if (!f.present || f.tag != command.tag || !f.valid[command.line]) begin
        fail($sformatf("%s finds no such line in its frame (present %0d tag %06h valid %04h)", name,
                       f.present, f.tag, f.valid));
      end
    end else begin
      die_prepare_frame(command, f, name);
      if (command.op == CMD_FILL) begin
        if (f.valid[command.line]) begin
          fail($sformatf("%s of a line the frame already holds", name));
        end
        f.data[command.line] = store.memory_read(address);
      end else begin
        f.data[command.line] = command.data;
        f.dirty[command.line] = 1'b1;
      end
      f.valid[command.line] = 1'b1;
    end
    if (command.op == CMD_WRITE) begin
      return;
    end
    status = status_override.exists(address) ? status_override[address] : 4'b0;
    value = f.data[command.line];
    die_respond(command, RSP_DATA, command.entry, 1'b0, status[1:0], value[255:0]);
    die_respond(command, RSP_DATA, command.entry, 1'b1, status[3:2], value[511:256]);
  endfunction

  function automatic void dies_execute();
    for (int d = 0; d < 8; d++) begin
      while (die_queue[d].size() > 0 && die_queue[d][0].execute_at <= cycle) begin
        if (die_queue[d][0].abandoned) begin
          void'(die_queue[d].pop_front());
        end else if (die_queue[d][0].op == CMD_WRITE && die_queue[d][0].beats < 2) begin
          break;
        end else begin
          die_execute(die_queue[d].pop_front());
        end
      end
    end
  endfunction

  function automatic bit dies_idle();
    for (int d = 0; d < 8; d++) begin
      if (die_queue[d].size() > 0 || die_output[d].size() > 0) begin
        return 1'b0;
      end
    end
    return tx_owed.size() == 0;
  endfunction

  // Receive link arbitration
  function automatic die_response pick_response();
    int best;
    longint best_ready;
    best = -1;
    best_ready = 0;
    for (int k = 0; k < 8; k++) begin
      int d;
      d = (rx_round_robin + k) % 8;
      if (die_output[d].size() > 0 && die_output[d][0].ready_cycle <= cycle) begin
        if (best < 0 || die_output[d][0].ready_cycle < best_ready) begin
          best = d;
          best_ready = die_output[d][0].ready_cycle;
        end
      end
    end
    if (best < 0) begin
      return null;
    end
    rx_round_robin = (best + 1) % 8;
    return die_output[best].pop_front();
  endfunction

  function automatic void deliver_response(die_response response);
    entry_use usage;
    mesh_request r;
    last_progress = cycle;
    if (response.kind == RSP_FLUSH_ACK) begin
      if (response.epoch == epoch) begin
        flush_acks++;
        last_flush_ack_cycle = cycle;
      end
      return;
    end
    if (response.epoch != epoch && flush_count > 0) begin
      stale_after_flush++;
    end
    if (response.epoch != epoch || response.kind == 2'd3) begin
      return;
    end
    if (!entries.exists(int'(response.entry))) begin
      fail($sformatf("bench lost entry %0d", response.entry));
    end
    usage = entries[int'(response.entry)];
    if (response.kind == RSP_WB_ACK) begin
      if (int'(cycle - usage.command_cycle) > round_trip_max) begin
        round_trip_max = int'(cycle - usage.command_cycle);
      end
      usage.claim.freed_cycle = cycle;
      writeback_sectors.delete(usage.sector);
      entries.delete(int'(response.entry));
      return;
    end
    r = usage.owner;
    if (!r.rx_seen[0] && !response.beat && int'(cycle - r.command_cycle) > round_trip_max) begin
      round_trip_max = int'(cycle - r.command_cycle);
    end
    r.rx_seen[response.beat] = 1'b1;
    r.rx_status[response.beat] = response.status;
    r.rx_data[response.beat] = response.data;
    r.rx_cycle[response.beat] = cycle;
    data_in_slice++;
    usage.data_flits++;
    if (usage.data_flits == 2) begin
      entries.delete(int'(response.entry));
    end
  endfunction

  // Mesh response beat
  function automatic void check_response_beat();
    mesh_request r;
    int beat;
    line_t expected;
    last_progress = cycle;
    if (!outstanding.exists(int'(mesh_rsp_id))) begin
      fail($sformatf("response beat for id %03h, which has no request in flight", mesh_rsp_id));
    end
    r = outstanding[int'(mesh_rsp_id)];
    beat = int'(mesh_rsp_beat);
    if (trace) begin
      $display("[%0d] mesh_rsp beat %0d id %03h", cycle, beat, mesh_rsp_id);
    end
    if (r.op != OP_READ || r.decerr) begin
      fail($sformatf("response beat for %s", describe(r)));
    end
    if (beat != r.response_beats) begin
      fail($sformatf("beat %0d of %s out of order", beat, describe(r)));
    end
    if (!r.commanded || !r.rx_seen[beat]) begin
      fail($sformatf("beat %0d of %s before its DATA flit", beat, describe(r)));
    end
    expected = r.expected;
    if (mesh_rsp_data != expected[beat * 256 +: 256]) begin
      fail($sformatf("beat %0d of %s has data %h, expected %h (die sent %s)", beat, describe(r),
                     mesh_rsp_data[63:0], expected[beat * 256 +: 64],
                     r.rx_data[beat] == mesh_rsp_data ? "the same stale data" : "other data"));
    end
    if (mesh_rsp_status != r.rx_status[beat]) begin
      fail($sformatf("beat %0d of %s has status %0d, the die sent %0d", beat, describe(r), mesh_rsp_status,
                     r.rx_status[beat]));
    end
    if (beat == 0 && measure_latency && int'(cycle - r.rx_cycle[0]) > response_latency_max) begin
      response_latency_max = int'(cycle - r.rx_cycle[0]);
    end
    r.response_beats++;
    data_in_slice--;
    rx_data_deadlines.push_back(cycle + 1);
    if (beat == 1) begin
      if (r.claim != null) begin
        r.claim.freed_cycle = cycle;
      end
      if (line_reader.exists(r.line_address) && line_reader[r.line_address] == r) begin
        line_reader.delete(r.line_address);
      end
      if (measuring) begin
        measured_read_lines++;
      end
      complete(r);
    end
  endfunction

  // Mesh acknowledge
  function automatic void check_acknowledge();
    mesh_request r;
    int key;
    int corrected;
    int bad_way;
    logic [21:0] lost_tag;
    mesh_request waiting [$];
    last_progress = cycle;
    if (!outstanding.exists(int'(mesh_ack_id))) begin
      fail($sformatf("acknowledge for id %03h, which has no request in flight", mesh_ack_id));
    end
    r = outstanding[int'(mesh_ack_id)];
    r.ack_status = mesh_ack_status;
    if (trace) begin
      $display("[%0d] acknowledge %0d for %s", cycle, mesh_ack_status, describe(r));
    end
    if (r.decerr) begin
      if (mesh_ack_status != STATUS_DECERR) begin
        fail($sformatf("acknowledge status %0d for %s, expected DECERR", mesh_ack_status, describe(r)));
      end
      complete(r);
      return;
    end
    if (mesh_ack_status == STATUS_TAGERR) begin
      key = set_key(bank_of(r.addr), set_of(r.addr));
      if (r.commanded || worst_ecc(key, corrected, bad_way) != 2) begin
        fail($sformatf("TAGERR for %s without an uncorrectable entry", describe(r)));
      end
      expected_fatal++;
      if (corrected != 0) begin
        expected_corrected++;
      end
      if (!expected_log_valid) begin
        expected_log_valid = 1'b1;
        expected_log = {3'(bad_way), set_of(r.addr), bank_of(r.addr), 1'b1};
      end
      if (line_queue.exists(r.line_address)) begin
        waiting = line_queue[r.line_address];
        foreach (waiting[i]) begin
          if (waiting[i] == r) begin
            line_queue[r.line_address].delete(i);
            break;
          end
        end
      end
      if (r.is_write) begin
        store.golden_write(r.line_address, r.previous);
      end
      lost_tag = tags.tag[bank_of(r.addr)][set_of(r.addr)][bad_way];
      if (tags.valid[bank_of(r.addr)][set_of(r.addr)][bad_way] != 16'b0) begin
        for (int i = 0; i < 16; i++) begin
          store.golden_forget(line_address_of(address_of(lost_tag, int'(bank_of(r.addr)),
                                                         int'(set_of(r.addr)), i)));
        end
      end
      tags.invalidate(bank_of(r.addr), set_of(r.addr), 3'(bad_way));
      ecc_written(key, bad_way);
      inject_pending = 0;
      frame_of(3'(bad_way) ^ slice_id, bank_of(r.addr), set_of(r.addr)).present = 1'b0;
      complete(r);
      return;
    end
    if (!r.is_write) begin
      fail($sformatf("acknowledge status %0d for %s", mesh_ack_status, describe(r)));
    end
    if (mesh_ack_status != STATUS_OKAY) begin
      fail($sformatf("acknowledge status %0d for %s, expected OKAY", mesh_ack_status, describe(r)));
    end
    if (!r.write_sent) begin
      fail($sformatf("OKAY for %s before its WRITE and both beats were sent", describe(r)));
    end
    complete(r);
  endfunction

  // Reset of the core domain as the bench sees it
  function automatic void core_reset_asserted();
    core_in_reset = 1'b1;
    reset_cycle = core_fall_time >= 0.0 ? core_fall_cycle : cycle;
    release_cycle = -1;
    rsp_pending_previous = 1'b0;
    ack_pending_previous = 1'b0;
    slice_ready = 1'b0;
    epoch++;
    // The beats are marked from this loop, not from the dropped flag in a loop after it, because
    // the simulator may move such a loop ahead of this one.
    foreach (outstanding[id]) begin
      outstanding[id].dropped = 1'b1;
      if (outstanding[id].op == OP_READ && read_in_flight.exists(outstanding[id].line_address)) begin
        read_in_flight[outstanding[id].line_address]--;
      end
      outstanding[id].done = 1'b1;
      release_id(outstanding[id]);
      foreach (beat_queue[i]) begin
        if (beat_queue[i].owner == outstanding[id]) begin
          beat_queue[i].stray = 1'b1;
        end
      end
    end
    outstanding.delete();
    line_queue.delete();
    claims.delete();
    entries.delete();
    line_reader.delete();
    writeback_sectors.delete();
    data_in_slice = 0;
    ecc_state.delete();
    inject_pending = 0;
    expected_corrected = 0;
    expected_fatal = 0;
    expected_log_valid = 1'b0;
    expected_log = '0;
    expected_dropped_beats = 0;
    expected_decode_errors = 0;
    tags.clear();
    rx_credits = 0;
    rx_pulses = 0;
    rx_credits_due = 0;
    rx_ack_deadlines.delete();
    rx_data_deadlines.delete();
    for (int d = 0; d < 8; d++) begin
      flush_sent[d] = 1'b0;
      flush_executed[d] = 1'b0;
    end
    flush_count = 0;
    flush_acks = 0;
    stale_after_flush = 0;
    writes_dropped_by_flush = 0;
  endfunction

  function automatic void core_reset_released();
    release_cycle = core_rise_cycle;
    released_once = 1'b1;
    // No beat comes for a WRITE cut off by the reset, and its die drops it at the FLUSH
    tx_owed.delete();
    tx_available = 0;
    tx_credits_to_grant = tx_credit_budget;
    tx_grant_start = release_cycle + longint'(tx_grant_delay);
    tx_credit_returns.delete();
    tx_flits_at_release = tx_flit_count;
  endfunction

  // A choice between two texts of different lengths, which a conditional operator would pad
  function automatic string either(bit condition, string chosen, string other);
    if (condition) begin
      return chosen;
    end
    return other;
  endfunction

  // Names of the reset-controlled outputs that are high
  function automatic string outputs_high(bit core_ports, bit axi_readies, bit axi_valids);
    string names;
    names = "";
    if (core_ports) begin
      if (mesh_req_ready) names = {names, ", mesh_req_ready"};
      if (mesh_wdat_ready) names = {names, ", mesh_wdat_ready"};
      if (mesh_rsp_valid) names = {names, ", mesh_rsp_valid"};
      if (mesh_ack_valid) names = {names, ", mesh_ack_valid"};
      if (d2d_tx_valid) names = {names, ", d2d_tx_valid"};
      if (d2d_rx_credit) names = {names, ", d2d_rx_credit"};
    end
    if (axi_readies) begin
      if (axi_awready) names = {names, ", axi_awready"};
      if (axi_wready) names = {names, ", axi_wready"};
      if (axi_arready) names = {names, ", axi_arready"};
    end
    if (axi_valids) begin
      if (axi_bvalid) names = {names, ", axi_bvalid"};
      if (axi_rvalid) names = {names, ", axi_rvalid"};
    end
    return names == "" ? "" : names.substr(2, names.len() - 1);
  endfunction

  // Outputs around a reset, low from its assertion. At the falling edge the outputs are read
  // before an assertion made at that edge has acted, so the check a quarter period later covers
  // that cycle. At power-up nothing is judged before the clock has run a few cycles.
  function automatic void check_reset_outputs(bit late);
    string names;
    string point;
    bit core_asserted;
    bit cfg_asserted;
    longint asserted_cycle;
    point = either(late, "a quarter period after the falling edge", "at the falling edge");

    // Core reset
    core_asserted = !rst_n || core_fall_time > core_fall_handled;
    asserted_cycle = core_fall_time > core_fall_handled ? core_fall_cycle : reset_cycle;
    if ((!late && core_asserted_here) || (!released_once && cycle < POWER_UP_GRACE)) begin
      core_asserted = 1'b0;
    end
    if (core_asserted) begin
      names = outputs_high(1'b1, 1'b1, 1'b0);
      if (names != "") begin
        fail($sformatf("%s high %s of cycle %0d, with rst_n asserted in cycle %0d", names, point, cycle,
                       asserted_cycle));
      end
    end else if (rst_n && core_in_reset) begin
      if (mesh_rsp_valid || mesh_ack_valid) begin
        fail($sformatf("%s high %s of cycle %0d, after the release of rst_n and before the slice is ready",
                       either(mesh_rsp_valid, "mesh_rsp_valid", "mesh_ack_valid"), point, cycle));
      end
      if ((mesh_req_ready || mesh_wdat_ready) && flush_acks < 8) begin
        fail($sformatf("%s high %s of cycle %0d, before the flush finished (%0d FLUSH_ACKs)",
                       either(mesh_req_ready, "mesh_req_ready", "mesh_wdat_ready"), point, cycle, flush_acks));
      end
      if (d2d_rx_credit && (release_cycle < 0 || cycle < release_cycle + 256)) begin
        fail($sformatf("d2d_rx_credit high %s of cycle %0d, during the tag sweep after the release of rst_n",
                       point, cycle));
      end
    end

    // Configuration reset
    cfg_asserted = !cfg_rst_n || cfg_fall_time > cfg_fall_handled;
    asserted_cycle = cfg_fall_time > cfg_fall_handled ? cfg_fall_cycle : cfg_reset_cycle;
    if ((!late && cfg_asserted_here) || (!cfg_released_once && cycle < CFG_POWER_UP_GRACE)) begin
      cfg_asserted = 1'b0;
    end
    if (cfg_asserted) begin
      names = outputs_high(1'b0, 1'b1, 1'b1);
      if (names != "") begin
        fail($sformatf("%s high %s of cycle %0d, with cfg_rst_n asserted in cycle %0d", names, point, cycle,
                       asserted_cycle));
      end
    end
  endfunction

  // AXI ready after a release of cfg_rst_n alone
  function automatic void check_cfg_release();
    bit expected;
    if (!cfg_release_watch) begin
      return;
    end
    if (!cfg_rst_n || !rst_n) begin
      cfg_release_watch = 1'b0;
      return;
    end
    expected = cfg_release_edges >= 4;
    if (axi_awready != expected || axi_arready != expected) begin
      fail($sformatf("%s %b and %s %b after cfg_clk edge %0d since the cfg_rst_n release, %s",
                     "axi_awready", axi_awready, "axi_arready", axi_arready, cfg_release_edges,
                     "but both must rise with the fourth edge and stay high until the first transfer"));
    end
    if (!expected && axi_wready) begin
      fail($sformatf("axi_wready high after cfg_clk edge %0d since the cfg_rst_n release, before the fourth",
                     cfg_release_edges));
    end
    if (expected && !cfg_release_rose) begin
      cfg_release_rose = 1'b1;
      cfg_releases_checked++;
      if (trace) begin
        $display("[%0d] AXI ready rose with cfg_clk edge 4 after the cfg_rst_n release", cycle);
      end
    end
  endfunction

  function automatic void track_ready();
    if (!core_in_reset || !rst_n || release_cycle < 0) begin
      return;
    end
    if (flush_acks == 8 && flush_count == 8 && mesh_req_ready) begin
      core_in_reset = 1'b0;
      slice_ready = 1'b1;
      ready_cycle = cycle;
      last_progress = cycle;
    end else if (flush_acks == 8 && cycle > last_flush_ack_cycle + 20) begin
      fail("mesh_req_ready still low 20 cycles after the eighth FLUSH_ACK");
    end
  endfunction

  // One clock cycle of every agent
  function automatic void drive_mesh();
    bit request_fire;
    bit beat_fire;
    bit rsp_fire;
    bit ack_fire;
    beat_item item;

    // Requests
    if (presented == null && pending_requests.size() > 0 && pending_requests[0].not_before <= cycle) begin
      presented = pending_requests.pop_front();
      presented.id = free_id();
      id_busy[presented.id] = 1'b1;
    end
    mesh_req_valid = (presented != null) && (rst_n || mesh_through_reset);
    if (presented != null) begin
      mesh_req_op = presented.op;
      mesh_req_addr = presented.addr;
      mesh_req_id = presented.id;
    end
    // With rst_n asserted at this edge the readies fall at once, so nothing is taken
    request_fire = mesh_req_valid && mesh_req_ready && rst_n;

    // Write data
    item = null;
    mesh_wdat_valid = 1'b0;
    if (beat_queue.size() > 0 && (rst_n || mesh_through_reset) && !beats_hold) begin
      item = beat_queue[0];
      if (item.owner != null && item.last && item.owner.hold_second_beat && !item.stray) begin
        item = null;
      end else if (item.earliest < 0 || item.earliest > cycle) begin
        item = null;
      end
    end
    if (item != null) begin
      // Write beats only from the cycle after their request handshake
      if (item.owner != null && !item.stray) begin
        assert (item.owner.accepted_cycle > 0 && item.owner.accepted_cycle < cycle)
        else fail($sformatf("bench presents a beat of %s before the cycle after its handshake", describe(item.owner)));
        if (!item.last && item.owner.first_beat_cycle < 0) begin
          item.owner.first_beat_cycle = cycle;
        end
      end
      mesh_wdat_valid = 1'b1;
      mesh_wdat_id = item.id;
      mesh_wdat_last = item.last;
      mesh_wdat_data = item.data;
    end
    beat_fire = mesh_wdat_valid && mesh_wdat_ready && rst_n;

    // Response and acknowledge ready
    // A mesh may wait for valid before it raises ready
    mesh_rsp_ready = rst_n && !rsp_hold && (mesh_rsp_valid || !ready_waits_for_valid) &&
                     rng.chance(rsp_ready_percent);
    mesh_ack_ready = rst_n && !ack_hold && (mesh_ack_valid || !ready_waits_for_valid) &&
                     rng.chance(ack_ready_percent);
    rsp_fire = mesh_rsp_valid && mesh_rsp_ready;
    ack_fire = mesh_ack_valid && mesh_ack_ready;

    // Holding of valid outputs
    if (rsp_pending_previous && rst_n) begin
      if (!mesh_rsp_valid || mesh_rsp_id != rsp_id_previous || mesh_rsp_status != rsp_status_previous ||
          mesh_rsp_beat != rsp_beat_previous || mesh_rsp_data != rsp_data_previous) begin
        fail("mesh_rsp beat changed before it was accepted");
      end
    end
    if (ack_pending_previous && rst_n) begin
      if (!mesh_ack_valid || mesh_ack_id != ack_id_previous || mesh_ack_status != ack_status_previous) begin
        fail("mesh_ack changed before it was accepted");
      end
    end
    rsp_pending_previous = mesh_rsp_valid && !mesh_rsp_ready && rst_n;
    rsp_id_previous = mesh_rsp_id;
    rsp_status_previous = mesh_rsp_status;
    rsp_beat_previous = mesh_rsp_beat;
    rsp_data_previous = mesh_rsp_data;
    ack_pending_previous = mesh_ack_valid && !mesh_ack_ready && rst_n;
    ack_id_previous = mesh_ack_id;
    ack_status_previous = mesh_ack_status;

    // Transfers of this cycle
    if (request_fire) begin
      if (core_in_reset) begin
        fail("request accepted while the slice is not ready");
      end
      accept_request(presented);
      presented = null;
    end
    if (beat_fire) begin
      void'(beat_queue.pop_front());
      last_progress = cycle;
      if (trace) begin
        $display("[%0d] beat id %03h last %0d%s", cycle, item.id, item.last, item.stray ? " to be dropped" : "");
      end
      if (item.stray) begin
        expected_dropped_beats++;
      end
      if (item.owner != null) begin
        item.owner.beats_accepted++;
        if (!item.last && beat_queue.size() > 0 && beat_queue[0].owner == item.owner) begin
          beat_queue[0].earliest = cycle + 1 + longint'(item.owner.beat_gap);
        end
        if (item.last) begin
          release_id(item.owner);
        end
      end
    end
    if (rsp_fire) begin
      check_response_beat();
    end
    if (ack_fire) begin
      check_acknowledge();
    end
  endfunction

  function automatic void drive_d2d();
    die_response response;
    bit tx_pulse;

    // Transmit side
    // A flit in the first cycles of power-up comes from the slice's state ahead of the reset.
    // The controller is reset with rst_n, so it takes no flit in the cycle of an assertion.
    if (d2d_tx_valid && !core_asserted_here && (released_once || cycle >= POWER_UP_GRACE)) begin
      receive_tx_flit(d2d_tx_flit);
    end
    tx_pulse = 1'b0;
    if (rst_n && release_cycle >= 0 || rst_n && !core_in_reset) begin
      if (tx_credits_to_grant > 0 && cycle >= tx_grant_start) begin
        tx_pulse = 1'b1;
        tx_credits_to_grant--;
      end else if (!tx_credit_hold && tx_credit_returns.size() > 0 && tx_credit_returns[0] <= cycle) begin
        tx_pulse = 1'b1;
        void'(tx_credit_returns.pop_front());
      end
    end
    d2d_tx_credit = tx_pulse;
    if (tx_pulse) begin
      tx_available++;
    end

    // Receive side
    dies_execute();
    response = null;
    d2d_rx_valid = 1'b0;
    if (rst_n && rx_credits > 0 && !rx_hold && !rng.chance(rx_gap_percent)) begin
      response = pick_response();
    end
    if (response != null) begin
      if (trace) begin
        $display("[%0d] d2d_rx kind %0d entry %0d beat %0d die %0d", cycle, response.kind, response.entry,
                 response.beat, response.die);
      end
      d2d_rx_valid = 1'b1;
      d2d_rx_flit = {response.status, response.die, response.beat, response.entry, response.kind,
                     response.data};
      rx_credits--;
      if (response.kind == RSP_WB_ACK || response.kind == RSP_FLUSH_ACK) begin
        rx_ack_deadlines.push_back(cycle + 3);
      end
      deliver_response(response);
    end
    rx_pulse_now = d2d_rx_credit && rst_n;
    if (rx_pulse_now) begin
      rx_credits++;
      rx_pulses++;
      if (trace) begin
        $display("[%0d] receive credit returned, %0d held, %0d DATA flits in the slice", cycle, rx_credits,
                 data_in_slice);
      end
    end
  endfunction

  function automatic void drive_axi();
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit ar_fire;
    bit r_fire;
    bit edge_next;
    edge_next = cfg_clk_phase;
    cfg_edge_next = edge_next;
    cfg_clk_phase = ~cfg_clk_phase;
    if (!edge_next) begin
      return;
    end

    // The master is reset with the interface, however short the pulse, and starts a transfer
    // at the earliest with the first cfg_clk edge after the release
    if (!cfg_rst_n || axi_reset_seen || cfg_release_edges == 0) begin
      if ((!cfg_rst_n || axi_reset_seen) && axi_write_active) begin
        axi_write_aborted = 1'b1;
        axi_write_active = 1'b0;
      end
      if ((!cfg_rst_n || axi_reset_seen) && axi_read_active) begin
        axi_read_aborted = 1'b1;
        axi_read_active = 1'b0;
      end
      axi_reset_seen = 1'b0;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_bready = 1'b0;
      axi_arvalid = 1'b0;
      axi_rready = 1'b0;
      axi_b_pending_previous = 1'b0;
      axi_r_pending_previous = 1'b0;
      return;
    end

    // Held responses
    if (axi_b_pending_previous && (!axi_bvalid || axi_bresp != axi_bresp_previous)) begin
      fail("AXI write response changed before it was accepted");
    end
    if (axi_r_pending_previous && (!axi_rvalid || axi_rdata != axi_rdata_previous ||
                                   axi_rresp != axi_rresp_previous)) begin
      fail("AXI read data changed before it was accepted");
    end
    if (axi_bvalid && !(axi_write_active && axi_aw_done && axi_w_done)) begin
      fail("AXI write response without a write");
    end
    if (axi_rvalid && !(axi_read_active && axi_ar_done)) begin
      fail("AXI read data without a read");
    end

    // Write channel
    axi_awvalid = axi_write_active && !axi_aw_done && axi_aw_wait == 0;
    axi_awaddr = axi_write_addr;
    axi_wvalid = axi_write_active && !axi_w_done && axi_w_wait == 0;
    axi_wdata = axi_write_data;
    axi_wstrb = axi_write_strobe;
    axi_bready = axi_write_active && axi_aw_done && axi_w_done && axi_b_wait == 0;
    aw_fire = axi_awvalid && axi_awready && rst_n;
    w_fire = axi_wvalid && axi_wready && rst_n;
    b_fire = axi_bvalid && axi_bready;
    axi_b_pending_previous = axi_bvalid && !axi_bready;
    axi_bresp_previous = axi_bresp;
    if (axi_write_active) begin
      if (axi_aw_wait > 0) begin
        axi_aw_wait--;
      end
      if (axi_w_wait > 0) begin
        axi_w_wait--;
      end
      if (axi_aw_done && axi_w_done && axi_b_wait > 0) begin
        axi_b_wait--;
      end
    end
    if (aw_fire) begin
      axi_aw_done = 1'b1;
    end
    if (w_fire) begin
      axi_w_done = 1'b1;
    end
    if (b_fire) begin
      axi_write_resp = axi_bresp;
      axi_write_active = 1'b0;
      axi_write_finished = 1'b1;
    end

    // Read channel
    axi_arvalid = axi_read_active && !axi_ar_done && axi_ar_wait == 0;
    axi_araddr = axi_read_addr;
    axi_rready = axi_read_active && axi_ar_done && axi_r_wait == 0;
    ar_fire = axi_arvalid && axi_arready && rst_n;
    r_fire = axi_rvalid && axi_rready;
    axi_r_pending_previous = axi_rvalid && !axi_rready;
    axi_rdata_previous = axi_rdata;
    axi_rresp_previous = axi_rresp;
    if (axi_read_active) begin
      if (axi_ar_wait > 0) begin
        axi_ar_wait--;
      end
      if (axi_ar_done && axi_r_wait > 0) begin
        axi_r_wait--;
      end
    end
    if (ar_fire) begin
      axi_ar_done = 1'b1;
    end
    if (r_fire) begin
      axi_read_data = axi_rdata;
      axi_read_resp = axi_rresp;
      axi_read_active = 1'b0;
      axi_read_finished = 1'b1;
    end

    // The ready signals may fall after the first transfer
    if (aw_fire || w_fire || ar_fire) begin
      if (cfg_release_edges < 4) begin
        fail($sformatf("AXI %s taken at cfg_clk edge %0d after the release of cfg_rst_n, before the fifth",
                       either(ar_fire, "read address", either(aw_fire, "write address", "write data")),
                       cfg_release_edges + 1));
      end
      cfg_release_watch = 1'b0;
    end
  endfunction

  // cfg_clk edges since the last release of cfg_rst_n
  always @(posedge cfg_rst_n) begin
    cfg_release_edges = 0;
  end

  always @(posedge clk) begin
    if (cfg_edge_next && cfg_rst_n) begin
      cfg_release_edges++;
    end
  end

  // Reset edges at any time, with the cycle that they fall in. Between a rising and the next
  // falling edge the cycle count still holds the cycle before.
  always @(negedge rst_n) begin
    core_fall_time = $realtime;
    core_fall_cycle = clk ? cycle + 1 : cycle;
  end

  always @(posedge rst_n) begin
    core_rise_cycle = clk ? cycle + 1 : cycle;
  end

  always @(negedge cfg_rst_n) begin
    cfg_fall_time = $realtime;
    cfg_fall_cycle = clk ? cycle + 1 : cycle;
  end

  // Resets driven at a falling edge, ahead of every agent
  function automatic void drive_resets();
    core_asserted_here = 1'b0;
    cfg_asserted_here = 1'b0;
    if (cycle == core_assert_at && rst_n) begin
      rst_n = 1'b0;
      core_asserted_here = 1'b1;
      core_fall_time = $realtime;
      core_fall_cycle = cycle;
    end
    if (cycle == core_release_at && !rst_n) begin
      rst_n = 1'b1;
      core_rise_cycle = cycle;
    end
    if (cycle == cfg_assert_at && cfg_rst_n) begin
      cfg_rst_n = 1'b0;
      cfg_asserted_here = 1'b1;
      cfg_fall_time = $realtime;
      cfg_fall_cycle = cycle;
    end
    if (cycle == cfg_release_at && !cfg_rst_n) begin
      cfg_rst_n = 1'b1;
      cfg_release_edges = 0;
    end
  endfunction

  // Every agent works on the falling edge, where the outputs are settled. The inputs
  // driven here are sampled at the next rising edge, so each handshake is booked in
  // the cycle in which it happens.
  always @(negedge clk) begin
    cycle++;
    drive_resets();

    // Resets, including pulses that began and ended since the last falling edge
    if (reset_pulse) begin
      // A pulse that no reset stage samples, checked by its own case
      core_fall_handled = core_fall_time;
    end else begin
      if (core_fall_time > core_fall_handled || (!rst_n && !core_in_reset)) begin
        core_fall_handled = core_fall_time;
        core_reset_asserted();
      end
      if (rst_n && core_in_reset && release_cycle < 0) begin
        core_reset_released();
      end
    end
    if (cfg_fall_time > cfg_fall_handled || (!cfg_rst_n && !cfg_in_reset)) begin
      cfg_fall_handled = cfg_fall_time;
      cfg_in_reset = 1'b1;
      cfg_reset_cycle = cfg_fall_time >= 0.0 ? cfg_fall_cycle : cycle;
      axi_reset_seen = 1'b1;
    end
    if (cfg_rst_n && cfg_in_reset) begin
      cfg_in_reset = 1'b0;
      cfg_released_once = 1'b1;
      cfg_release_watch = rst_n && !core_in_reset;
      cfg_release_rose = 1'b0;
    end
    if (!reset_pulse) begin
      check_reset_outputs(1'b0);
    end
    check_cfg_release();
    track_ready();

    drive_d2d();
    drive_mesh();
    drive_axi();

    // Receive credits. The buffer and the mesh_rsp register bound them from above. Each
    // acknowledge and each beat taken by the mesh owes one, and while any is owed a credit
    // must go back in every cycle, because at most one is returned per cycle.
    if (rx_credits > 8) begin
      fail("slice returned more than eight receive credits");
    end
    if (slice_ready && rx_credits + data_in_slice > 9) begin
      fail("receive credit returned for a DATA flit still in the receive buffer");
    end
    while (rx_ack_deadlines.size() > 0 && rx_ack_deadlines[0] <= cycle) begin
      void'(rx_ack_deadlines.pop_front());
      rx_credits_due++;
    end
    while (rx_data_deadlines.size() > 0 && rx_data_deadlines[0] <= cycle) begin
      void'(rx_data_deadlines.pop_front());
      rx_credits_due++;
    end
    if (slice_ready && 8 + rx_credits_due > rx_pulses - int'(rx_pulse_now) && !rx_pulse_now) begin
      fail($sformatf("no receive credit returned with %0d owed", 8 + rx_credits_due - rx_pulses));
    end

    // Progress
    if (cycle > max_cycles) begin
      fail("run exceeded its cycle limit");
    end
    if (cycle - last_progress > STALL_LIMIT && !core_in_reset &&
        (outstanding.size() > 0 || pending_requests.size() > 0 || presented != null)) begin
      fail($sformatf("no progress for %0d cycles with %0d requests in flight", STALL_LIMIT, outstanding.size()));
    end
  end

  // Second look at the outputs, after an assertion at the falling edge has acted and well
  // before the next rising edge
  always @(negedge clk) begin
    // verilator lint_off ZERODLY
    #(period_ns * 0.25);
    // verilator lint_on ZERODLY
    if (!reset_pulse) begin
      check_reset_outputs(1'b1);
    end
  end

  // Test steps
  task automatic skew(real fraction);
    // verilator lint_off ZERODLY
    #(period_ns * fraction);
    // verilator lint_on ZERODLY
  endtask

  task automatic step(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_done(mesh_request r);
    while (!r.done) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_accepted(mesh_request r);
    while (r.accepted_cycle == 0) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_queue(int depth);
    while (pending_requests.size() >= depth) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_idle();
    while (pending_requests.size() > 0 || presented != null || outstanding.size() > 0 ||
           beat_queue.size() > 0 || !dies_idle()) begin
      @(posedge clk);
    end
    step(8);
  endtask

  task automatic wait_ready();
    while (!slice_ready) begin
      @(posedge clk);
    end
  endtask

  // Returns at a rising edge of clk that is also a rising edge of cfg_clk
  task automatic wait_cfg_edge();
    do begin
      @(posedge clk);
    end while (!cfg_edge_next);
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           int aw_wait = 0, int w_wait = 0, int b_wait = 0);
    while (axi_write_active) begin
      @(posedge clk);
    end
    axi_write_addr = addr;
    axi_write_data = data;
    axi_write_strobe = strobe;
    axi_aw_wait = aw_wait;
    axi_w_wait = w_wait;
    axi_b_wait = b_wait;
    axi_aw_done = 1'b0;
    axi_w_done = 1'b0;
    axi_write_finished = 1'b0;
    axi_write_aborted = 1'b0;
    axi_write_active = 1'b1;
    while (!axi_write_finished && !axi_write_aborted) begin
      @(posedge clk);
    end
    if (axi_write_finished && axi_write_resp != 2'b00) begin
      fail($sformatf("AXI write to %03h answered %0d", addr, axi_write_resp));
    end
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, input int ar_wait = 0,
                          input int r_wait = 0);
    while (axi_read_active) begin
      @(posedge clk);
    end
    axi_read_addr = addr;
    axi_ar_wait = ar_wait;
    axi_r_wait = r_wait;
    axi_ar_done = 1'b0;
    axi_read_finished = 1'b0;
    axi_read_aborted = 1'b0;
    axi_read_active = 1'b1;
    while (!axi_read_finished && !axi_read_aborted) begin
      @(posedge clk);
    end
    if (axi_read_finished && axi_read_resp != 2'b00) begin
      fail($sformatf("AXI read of %03h answered %0d", addr, axi_read_resp));
    end
    data = axi_read_data;
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] mask, logic [31:0] expected, string name);
    logic [31:0] value;
    axi_read(addr, value);
    if (trace) begin
      $display("[%0d] %s reads %08h", cycle, name, value);
    end
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s reads %08h, expected %08h (mask %08h)", name, value, expected, mask));
    end
  endtask

  task automatic check_counters();
    expect_register(REG_DECODE_ERRORS, 32'hFFFF, 32'(expected_decode_errors), "DECODE_ERRORS");
    expect_register(REG_DROPPED_BEATS, 32'hFFFF, 32'(expected_dropped_beats), "DROPPED_BEATS");
    expect_register(REG_ECC_CORRECTED, 32'hFFFF, 32'(expected_corrected), "ECC_CORRECTED");
    expect_register(REG_ECC_FATAL, 32'hFFFF, 32'(expected_fatal), "ECC_FATAL");
    expect_register(REG_ECC_LOG, 32'h7FFF, {17'b0, expected_log}, "ECC_LOG");
  endtask

  // Power-on and run end
  task automatic power_on();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    step(10);
    skew(0.3);
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_ready();
    $display("slice ready %0d cycles after rst_n was released", ready_cycle - release_cycle);
    check_config();
  endtask

  // Power-on with the controller's first transmit credits right after the release at a falling edge
  task automatic power_on_credits(int credits, int first);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tx_credit_budget = credits;
    tx_grant_delay = first;
    tx_credit_hold = 1'b1;
    step(10);
    core_release_at = cycle + 1;
    cfg_release_at = cycle + 1;
    wait (cycle >= core_release_at);
    check_credits_used(credits, first, 1'b1);
    $display("slice ready %0d cycles after rst_n was released", ready_cycle - release_cycle);
    wait_idle();
    check_config();
  endtask

  task automatic check_config();
    logic [31:0] value;
    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4148_5301, "ID");
    axi_read(REG_CONFIG, value);
    if (value[2:0] != slice_id) begin
      fail($sformatf("CONFIG slice_id %0d, strap %0d", value[2:0], slice_id));
    end
    entry_count = int'(value[13:8]);
    if (entry_count < 24 || entry_count > 48) begin
      fail($sformatf("CONFIG gives %0d forwarding-table entries", entry_count));
    end
    expect_register(REG_STATUS, 32'h0000_FF03, 32'h0000_0003, "STATUS");
  endtask

  task automatic finish_run();
    wait_idle();
    step(20);
    expect_register(REG_STATUS, 32'h0000_FF03, 32'h0000_0003, "STATUS after the run");
    check_counters();
    if (entries.size() != 0) begin
      fail($sformatf("%0d table entries still in flight at the end", entries.size()));
    end
    $display("%0d requests, %0d cycles", completed_count, cycle);
    $display("BENCH PASS");
    $finish(0);
  endtask

  function automatic int lowest_line(logic [15:0] lines);
    for (int i = 0; i < 16; i++) begin
      if (lines[i]) begin
        return i;
      end
    end
    return 0;
  endfunction

  // Sets of eight sectors, each with one dirty line
  task automatic fill_dirty_sets(int first_bank, logic [7:0] first_set, int count);
    for (int k = 0; k < count; k++) begin
      for (int n = 0; n < 8; n++) begin
        wait_queue(2);
        void'(send_write(address_of(fresh_tag(), (first_bank + k) % 8, int'(first_set) + k, n)));
      end
    end
    wait_idle();
  endtask

  // Tags in use
  logic [21:0] used_tags [logic [21:0]];

  function automatic logic [21:0] fresh_tag();
    logic [21:0] tag;
    do begin
      tag = 22'(rng.next());
    end while (used_tags.exists(tag));
    used_tags[tag] = tag;
    return tag;
  endfunction

  function automatic logic [45:0] address_in_other_slice(logic [45:0] addr);
    logic [45:0] other;
    other = addr;
    other[23:21] = addr[23:21] ^ 3'(1 + rng.below(7));
    return other;
  endfunction

  // Working set of lines that later requests hit
  logic [45:0] working [8][8][4];
  int working_sets = 8;
  int spread_cursor = 0;
  bit spread_write = 1'b1;
  bit background_on = 1'b0;
  logic [31:0] background_value;
  int bank_order [8] = '{0, 5, 2, 7, 4, 1, 6, 3};

  function automatic bit set_taken(int bank, logic [7:0] set, int count);
    for (int s = 0; s < count; s++) begin
      if (set_of(working[bank][s][0]) == set) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Working sets use sets below 128, so special cases take theirs above
  task automatic build_working_set(int sets_per_bank);
    working_sets = sets_per_bank;
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < sets_per_bank; s++) begin
        logic [7:0] set;
        logic [21:0] tag_a;
        logic [21:0] tag_b;
        int line_a;
        int line_b;
        do begin
          set = 8'(rng.below(128));
        end while (set_taken(b, set, s));
        tag_a = fresh_tag();
        tag_b = fresh_tag();
        line_a = rng.below(16);
        line_b = (line_a + 1 + rng.below(15)) % 16;
        working[b][s][0] = address_of(tag_a, b, int'(set), line_a);
        working[b][s][1] = address_of(tag_a, b, int'(set), line_b);
        working[b][s][2] = address_of(tag_b, b, int'(set), line_b);
        working[b][s][3] = address_of(tag_b, b, int'(set), line_a);
      end
    end
    for (int k = 0; k < 8 * sets_per_bank * 4; k++) begin
      int b;
      int index;
      b = bank_order[k % 8];
      index = k / 8;
      wait_queue(2);
      void'(send_write(working[b][index % sets_per_bank][index / sets_per_bank]));
    end
    wait_idle();
  endtask

  function automatic logic [45:0] working_line(int bank, int set_index);
    int start;
    start = rng.below(4);
    for (int k = 0; k < 4; k++) begin
      logic [45:0] addr;
      addr = working[bank][set_index][(start + k) % 4];
      if (!line_has_read(line_address_of(addr))) begin
        return addr;
      end
    end
    return '0;
  endfunction

  // Next request of spread traffic, alternating writes and reads over the banks
  function automatic mesh_request spread_next();
    for (int tries = 0; tries < 64; tries++) begin
      logic [45:0] addr;
      int bank;
      bank = bank_order[spread_cursor % 8];
      addr = working_line(bank, (spread_cursor / 8) % working_sets);
      spread_cursor++;
      if (addr != '0) begin
        spread_write = !spread_write;
        if (spread_write) begin
          return send_write(addr);
        end
        return send_read(addr);
      end
    end
    fail("spread traffic found no free line");
    return null;
  endfunction

  task automatic spread(int count);
    for (int n = 0; n < count; n++) begin
      wait_queue(2);
      void'(spread_next());
    end
  endtask

  task automatic background_traffic();
    while (background_on) begin
      wait_queue(2);
      void'(spread_next());
    end
  endtask

  task automatic read_wait(logic [45:0] addr);
    mesh_request r;
    r = send_read(addr);
    wait_done(r);
  endtask

  task automatic write_wait(logic [45:0] addr);
    mesh_request r;
    r = send_write(addr);
    wait_done(r);
  endtask

  function automatic void set_round_trip(int low, int high);
    round_trip_low = low;
    round_trip_high = high;
  endfunction

  // Pool of sectors for random traffic
  logic [21:0] pool_tags [8][4][16];
  logic [7:0] pool_sets [8][4];
  int pool_bank_count = 8;
  int pool_set_count = 2;
  int pool_sector_count = 12;
  int pool_line_count = 6;
  int decerr_percent = 3;

  function automatic void build_pool(int set_count, int sector_count, int line_count);
    pool_set_count = set_count;
    pool_sector_count = sector_count;
    pool_line_count = line_count;
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < set_count; s++) begin
        pool_sets[b][s] = 8'(128 + 32 * s + rng.below(32));
        for (int k = 0; k < sector_count; k++) begin
          pool_tags[b][s][k] = fresh_tag();
        end
      end
    end
  endfunction

  function automatic mesh_request random_request(int gap);
    int roll;
    int b;
    int s;
    logic [45:0] addr;
    logic [1:0] op;
    mesh_request r;
    roll = rng.below(100);
    b = rng.below(pool_bank_count);
    s = rng.below(pool_set_count);
    addr = address_of(pool_tags[b][s][rng.below(pool_sector_count)], b, int'(pool_sets[b][s]),
                      rng.below(pool_line_count));
    op = 2'(rng.below(2));
    if (roll < decerr_percent) begin
      addr = address_in_other_slice(addr);
    end else if (roll < decerr_percent + 1) begin
      op = 2'(2 + rng.below(2));
    end
    r = new_request(op, addr);
    r.beat_delay = rng.range(1, 4);
    r.beat_gap = rng.range(0, 3);
    r.not_before = cycle + longint'(rng.below(gap + 1));
    return send(r);
  endfunction

  task automatic random_traffic(int count, int gap);
    for (int n = 0; n < count; n++) begin
      wait_queue(3);
      void'(random_request(gap));
    end
  endtask

  function automatic int per_kcycle(int count, longint cycles);
    return int'(longint'(count) * 1000 / cycles);
  endfunction

  // Sustained half reads and half writes at the largest round trip
  task automatic run_workload();
    longint window;
    int requests;
    int write_lines;
    int read_lines;
    int recent [$];
    slice_id = 3'd5;
    set_round_trip(32, 32);
    power_on();
    build_working_set(8);
    spread(400);

    measured_requests = 0;
    measured_write_lines = 0;
    measured_read_lines = 0;
    measure_start = cycle;
    measuring = 1'b1;
    while (cycle < measure_start + 4000) begin
      wait_queue(2);
      void'(spread_next());
    end
    measuring = 1'b0;
    window = cycle - measure_start;
    requests = per_kcycle(measured_requests, window);
    write_lines = per_kcycle(measured_write_lines, window);
    read_lines = per_kcycle(measured_read_lines, window);
    $display("FIGURE requests_per_kcycle %0d", requests);
    $display("FIGURE mesh_to_d2d_lines_per_kcycle %0d", write_lines);
    $display("FIGURE d2d_to_mesh_lines_per_kcycle %0d", read_lines);
    $display("largest die round trip seen %0d cycles", round_trip_max);
    if (requests < 990 || write_lines < 495 || read_lines < 495) begin
      fail("workload throughput below its limit");
    end

    // Hashed bank order
    measured_requests = 0;
    for (int n = 0; n < 2200; n++) begin
      int bank;
      int index;
      int key;
      logic [45:0] addr;
      if (n == 200) begin
        measured_requests = 0;
        measure_start = cycle;
        measuring = 1'b1;
      end
      do begin
        bank = rng.below(8);
        index = rng.below(working_sets);
        key = bank * 8 + index;
        addr = working_line(bank, index);
      end while (key inside {recent} || addr == '0);
      recent.push_back(key);
      if (recent.size() > 7) begin
        void'(recent.pop_front());
      end
      wait_queue(2);
      spread_write = !spread_write;
      if (spread_write) begin
        void'(send_write(addr));
      end else begin
        void'(send_read(addr));
      end
    end
    measuring = 1'b0;
    requests = per_kcycle(measured_requests, cycle - measure_start);
    $display("hashed bank order: %0d requests per kcycle", requests);
    if (requests < 950) begin
      fail("hashed bank order rate below 950 requests per kcycle");
    end
  endtask

  // Latency of each lookup outcome without contention
  task automatic run_latency();
    logic [21:0] tag_a;
    logic [21:0] tag_b;
    logic [21:0] tag_c;
    mesh_request w;
    mesh_request r;
    slice_id = 3'd2;
    set_round_trip(6, 6);
    power_on();
    measure_latency = 1'b1;
    tag_a = fresh_tag();
    tag_b = fresh_tag();

    // Hits and misses of one set
    write_wait(address_of(tag_a, 1, 'h21, 3));
    read_wait(address_of(tag_a, 1, 'h21, 3));
    read_wait(address_of(tag_a, 1, 'h21, 5));
    read_wait(address_of(tag_b, 1, 'h21, 0));
    w = new_request(OP_WRITE, address_of(tag_a, 1, 'h21, 3));
    w.beat_delay = 4;
    wait_done(send(w));
    write_wait(address_of(tag_b, 1, 'h21, 9));
    for (int k = 0; k < 6; k++) begin
      write_wait(address_of(fresh_tag(), 1, 'h21, k));
    end

    // Misses with dirty victims
    tag_c = fresh_tag();
    write_wait(address_of(tag_c, 1, 'h21, 2));
    read_wait(address_of(fresh_tag(), 1, 'h21, 7));
    read_wait(address_of(tag_c, 1, 'h21, 2));

    // Beat 0 in the first cycle allowed, while the next request is presented
    for (int k = 0; k < 4; k++) begin
      w = send_write(address_of(fresh_tag(), 4, 'h40 + k, 1));
      r = send_read(address_of(tag_a, 1, 'h21, 3));
      wait_done(w);
      wait_done(r);
      if (w.first_beat_cycle != w.accepted_cycle + 1) begin
        fail($sformatf("beat 0 of %s presented in cycle %0d", describe(w), w.first_beat_cycle));
      end
      if (r.accepted_cycle != w.accepted_cycle + 1) begin
        fail("the read after a write was not accepted with the write's beat 0");
      end
    end
    w = new_request(OP_WRITE, address_of(fresh_tag(), 6, 'h50, 12));
    w.beat_delay = 3;
    w.beat_gap = 1;
    wait_done(send(w));
    measure_latency = 1'b0;

    $display("FIGURE forward_latency_cycles %0d", forward_latency_max);
    $display("FIGURE response_latency_cycles %0d", response_latency_max);
    if (forward_latency_max > 10 || response_latency_max > 5) begin
      fail("latency above its limit");
    end
  endtask

  // Core reset in mid-traffic
  task automatic run_reset_core();
    mesh_request held;
    mesh_request first;
    mesh_request hit;
    mesh_request miss;
    mesh_request filler;
    mesh_request cut;
    logic [21:0] stale_tags [8];
    int dropped;
    slice_id = 3'd3;
    set_round_trip(60, 60);
    power_on_credits(8, 2);
    build_pool(2, 12, 6);
    random_traffic(400, 1);
    while (pending_requests.size() > 0 || presented != null) begin
      @(posedge clk);
    end

    // Write whose second beat is still outside at the reset
    held = new_request(OP_WRITE, address_of(pool_tags[2][0][0], 2, int'(pool_sets[2][0]), 1));
    held.hold_second_beat = 1'b1;
    void'(send(held));
    while (held.beats_accepted < 1) begin
      @(posedge clk);
    end
    step(2);
    first = new_request(OP_WRITE, address_of(pool_tags[5][1][3], 5, int'(pool_sets[5][1]), 4));
    dropped = outstanding.size();
    skew(0.3);
    rst_n = 1'b0;
    step(1);
    held.hold_second_beat = 1'b0;
    void'(send(first));
    $display("rst_n asserted with %0d requests and %0d die commands in flight", dropped,
             die_queue[0].size() + die_queue[1].size() + die_queue[2].size() + die_queue[3].size() +
             die_queue[4].size() + die_queue[5].size() + die_queue[6].size() + die_queue[7].size());
    step(30);
    skew(0.6);
    rst_n = 1'b1;

    // First transfers after the release read reset values
    expect_register(REG_DROPPED_BEATS, 32'hFFFF, 32'h0, "DROPPED_BEATS after rst_n");
    expect_register(REG_DECODE_ERRORS, 32'hFFFF, 32'h0, "DECODE_ERRORS after rst_n");
    expect_register(REG_STATUS, 32'h3, 32'h0, "STATUS during the sweep");
    axi_write(REG_ECC_INJECT, 32'h2);
    expect_register(REG_ECC_INJECT, 32'h3, 32'h2, "ECC_INJECT");

    // Second reset during the sweep
    @(posedge clk);
    skew(0.3);
    rst_n = 1'b0;
    step(12);
    skew(0.2);
    rst_n = 1'b1;
    expect_register(REG_ECC_INJECT, 32'h3, 32'h0, "ECC_INJECT after rst_n");
    wait_ready();
    $display("slice ready %0d cycles after the release in mid-traffic", ready_cycle - release_cycle);
    wait_accepted(first);
    if (first.accepted_cycle != ready_cycle) begin
      fail($sformatf("first request accepted %0d cycles after mesh_req_ready rose",
                     first.accepted_cycle - ready_cycle));
    end
    set_round_trip(32, 32);
    random_traffic(300, 1);
    wait_idle();
    if (expected_dropped_beats != 1) begin
      fail($sformatf("the held second beat was presented %0d times", expected_dropped_beats));
    end

    // A READ and a write-back still at their dies when rst_n pulses. The dies answer after the
    // sweep, between the FLUSH and its FLUSH_ACK, and nothing new may complete from those answers.
    for (int k = 0; k < 8; k++) begin
      stale_tags[k] = fresh_tag();
      write_wait(address_of(stale_tags[k], 6, 'hD0, 2));
    end
    set_round_trip(300, 300);
    hit = send_read(address_of(stale_tags[3], 6, 'hD0, 2));
    miss = send_read(address_of(fresh_tag(), 6, 'hD0, 4));
    while (!hit.commanded || !miss.commanded) begin
      @(posedge clk);
    end
    if (hit.command_op != CMD_READ || !miss.command_writeback) begin
      fail("the reset case has no READ or no write-back in flight");
    end
    set_round_trip(32, 32);

    // A WRITE that takes the last transmit credit, so its beat 1 is cut off by the reset
    tx_credit_hold = 1'b1;
    for (int k = 0; tx_available > 1; k++) begin
      filler = send_read(address_of(fresh_tag(), k % 8, 'hD1, k % 16));
      while (!filler.commanded) begin
        @(posedge clk);
      end
    end
    cut = send_write(address_of(stale_tags[5], 6, 'hD0, 6));
    while (!cut.commanded) begin
      @(posedge clk);
    end
    step(2);
    if (tx_owed.size() != 1 || tx_owed[0].command.beats != 1) begin
      fail("the WRITE before the reset owes no beat");
    end
    skew(0.3);
    rst_n = 1'b0;
    step(5);
    skew(0.3);
    rst_n = 1'b1;
    tx_credit_hold = 1'b0;
    for (int k = 0; k < 8; k++) begin
      void'(send_read(address_of(stale_tags[k], 6, 'hD0, 2)));
      void'(send_write(address_of(stale_tags[k], 6, 'hD0, 4)));
    end
    wait_ready();
    $display("%0d old answers dropped between FLUSH and FLUSH_ACK", stale_after_flush);
    if (stale_after_flush < 5) begin
      fail($sformatf("only %0d old answers came between FLUSH and FLUSH_ACK", stale_after_flush));
    end
    if (writes_dropped_by_flush != 1) begin
      fail($sformatf("%0d WRITEs waiting for beats were dropped by a FLUSH", writes_dropped_by_flush));
    end
    random_traffic(100, 0);
    wait_idle();

    // In test mode the synchronizers pass rst_n through, and every core reset stage samples it at a
    // rising edge of clk. A pulse between two rising edges must reset nothing, so the slice stays
    // ready and keeps its tags. A stage on the falling edge, such as a bank's reset copy, would see
    // the pulse and start a sweep of its bank.
    test_mode = 1'b1;
    step(2);
    skew(0.25);
    reset_pulse = 1'b1;
    rst_n = 1'b0;
    skew(0.5);
    rst_n = 1'b1;
    step(4);
    reset_pulse = 1'b0;
    test_mode = 1'b0;
    for (int k = 0; k < 300; k++) begin
      @(negedge clk);
      if (!mesh_req_ready) begin
        fail($sformatf("mesh_req_ready fell %0d cycles after a test-mode pulse of rst_n between rising edges", k));
      end
    end
    for (int k = 0; k < 8; k++) begin
      void'(send_read(address_of(stale_tags[k], 6, 'hD0, 2)));
    end
    random_traffic(100, 0);
    wait_idle();
  endtask

  // Configuration reset in mid-traffic
  task automatic run_reset_cfg();
    int accepted_before;
    int checked_before;
    real release_offsets [9] = '{0.1, 0.25, 0.45, 0.55, 0.8, 1.1, 1.3, 1.6, 1.9};
    slice_id = 3'd6;
    set_round_trip(32, 32);
    power_on();
    build_working_set(4);
    for (int k = 0; k < 3; k++) begin
      void'(send_read(address_in_other_slice(working[k][0][0])));
    end
    wait_idle();
    expect_register(REG_DECODE_ERRORS, 32'hFFFF, 32'd3, "DECODE_ERRORS");
    background_on = 1'b1;
    fork
      background_traffic();
    join_none

    // Write with its response outstanding
    fork
      axi_write(REG_DECODE_ERRORS, 32'h0, 4'hF, 0, 0, 40);
    join_none
    while (!(axi_write_active && axi_aw_done && axi_w_done)) begin
      @(posedge clk);
    end
    step(3);
    skew(0.3);
    cfg_rst_n = 1'b0;
    accepted_before = accepted_count;
    step(20);
    if (accepted_count <= accepted_before + 10) begin
      fail("mesh traffic stopped during cfg_rst_n");
    end
    skew(0.6);
    cfg_rst_n = 1'b1;
    expect_register(REG_DECODE_ERRORS, 32'hFFFF, 32'd3, "DECODE_ERRORS after cfg_rst_n");

    // Read with its data outstanding
    fork
      axi_read(REG_ID, background_value, 0, 40);
    join_none
    while (!(axi_read_active && axi_ar_done)) begin
      @(posedge clk);
    end
    step(3);
    skew(0.3);
    cfg_rst_n = 1'b0;
    step(16);
    skew(0.2);
    cfg_rst_n = 1'b1;
    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4148_5301, "ID after cfg_rst_n");

    // Write whose data never came
    fork
      axi_write(REG_ECC_INJECT, 32'h1, 4'hF, 0, 60, 0);
    join_none
    while (!(axi_write_active && axi_aw_done)) begin
      @(posedge clk);
    end
    step(2);
    skew(0.3);
    cfg_rst_n = 1'b0;
    step(10);
    skew(0.3);
    cfg_rst_n = 1'b1;
    expect_register(REG_ECC_INJECT, 32'h3, 32'h0, "ECC_INJECT after an abandoned write");
    expect_register(REG_STATUS, 32'h3, 32'h3, "STATUS after cfg_rst_n");
    background_on = 1'b0;

    // Releases at every phase of cfg_clk
    // The offsets are in clk periods from a rising edge of cfg_clk, so those below 0.5 fall while it is high.
    foreach (release_offsets[k]) begin
      wait_cfg_edge();
      skew(0.3);
      cfg_rst_n = 1'b0;
      step(12);
      wait_cfg_edge();
      skew(release_offsets[k]);
      cfg_rst_n = 1'b1;
      checked_before = cfg_releases_checked;
      if (k % 3 == 0) begin
        expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4148_5301, "ID read at once after cfg_rst_n");
      end else begin
        while (cfg_release_edges < 8) begin
          @(posedge clk);
        end
        if (k % 3 == 1) begin
          expect_register(REG_STATUS, 32'h3, 32'h3, "STATUS after cfg_rst_n");
        end else begin
          axi_write(REG_DECODE_ERRORS, 32'h0, 4'hF);
        end
      end
      if (cfg_releases_checked != checked_before + 1) begin
        fail($sformatf("AXI ready not checked after the cfg_rst_n release %0.2f periods after a cfg_clk edge",
                       release_offsets[k]));
      end
    end
    expect_register(REG_DECODE_ERRORS, 32'hFFFF, 32'd3, "DECODE_ERRORS after the releases");
  endtask

  // Reset pulses driven from the next falling edge. A pulse of width 0 ends 0.3 periods after
  // it, before the next rising edge.
  task automatic pulse_core_reset(int width);
    longint at;
    at = cycle + 1;
    core_assert_at = at;
    core_release_at = width > 0 ? at + width : -1;
    wait (cycle >= at);
    if (width == 0) begin
      skew(0.3);
      rst_n = 1'b1;
    end
    wait (release_cycle >= 0);
  endtask

  task automatic pulse_cfg_reset(int width);
    longint at;
    at = cycle + 1;
    cfg_assert_at = at;
    cfg_release_at = width > 0 ? at + width : -1;
    wait (cycle >= at);
    if (width == 0) begin
      skew(0.3);
      cfg_rst_n = 1'b1;
    end
    wait (!cfg_in_reset);
  endtask

  function automatic string pulse_name(int width);
    return width == 0 ? "a pulse without a rising edge" : $sformatf("a %0d-cycle pulse", width);
  endfunction

  // Transmit credits from the first cycles after a release of rst_n (cycle r). With returns held
  // and commands waiting, the slice must send exactly one flit for each pulsed credit.
  task automatic check_credits_used(int credits, int first, bit held);
    string setting;
    int flits;
    int waiting;
    setting = $sformatf("%0d transmit credits pulsed from cycle r+%0d%s", credits, first,
                        either(held, " with returns held", ""));
    while (!slice_ready && cycle < release_cycle + 600) begin
      @(posedge clk);
    end
    if (!slice_ready) begin
      fail($sformatf("slice not ready 600 cycles after the release of rst_n, %0d of 8 FLUSH flits sent on %s",
                     flush_count, setting));
    end
    if (held) begin
      for (int k = 0; k < 4; k++) begin
        void'(send_read(address_of(fresh_tag(), k, 'hE0 + k, k)));
      end
      step(100);
      waiting = pending_requests.size() + int'(presented != null);
      foreach (outstanding[id]) begin
        if (!outstanding[id].decerr && !outstanding[id].commanded) begin
          waiting++;
        end
      end
      flits = int'(tx_flit_count - tx_flits_at_release);
      if (trace) begin
        $display("[%0d] %0d flits on %s, %0d requests waiting", cycle, flits, setting, waiting);
      end
      if (waiting == 0) begin
        fail($sformatf("no request waiting for a command after %0d flits on %s", flits, setting));
      end
      if (flits != credits) begin
        fail($sformatf("%0d flits on d2d_tx before the first credit return, on %s", flits, setting));
      end
      tx_credit_hold = 1'b0;
    end
    tx_credit_budget = 16;
    tx_grant_delay = 8;
  endtask

  // Core resets of every width in full-rate traffic, each followed by early transmit credits
  task automatic run_reset_credits();
    int widths [5] = '{0, 1, 2, 1, 24};
    int credits [5] = '{12, 1, 8, 2, 12};
    int firsts [5] = '{1, 1, 2, 1, 1};
    bit held [5] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
    build_working_set(4);
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
    step(200);
    foreach (widths[k]) begin
      tx_credit_budget = credits[k];
      tx_grant_delay = firsts[k];
      tx_credit_hold = held[k];
      pulse_core_reset(widths[k]);
      check_credits_used(credits[k], firsts[k], held[k]);
      $display("%s: slice ready %0d cycles after the release", pulse_name(widths[k]), ready_cycle - release_cycle);
      step(200);
    end
    background_on = 1'b0;
    wait_idle();
  endtask

  // Core resets of every width in full-rate traffic, with the mesh presenting requests and beats
  // throughout, an AXI read and write presented at the assertion, and DECODE_ERRORS not at its
  // reset value before
  logic [31:0] edge_read_value;

  task automatic run_reset_edges();
    int widths [5] = '{0, 1, 2, 3, 24};
    mesh_request probes [3];
    build_working_set(4);
    mesh_through_reset = 1'b1;
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
    step(200);
    foreach (widths[k]) begin
      logic [1:0] inject;
      inject = 2'(1 + k % 2);
      for (int n = 0; n < 3; n++) begin
        probes[n] = send_read(address_in_other_slice(working[n][k % 4][0]));
      end
      foreach (probes[n]) begin
        wait_done(probes[n]);
      end
      step(4 + k);

      fork
        axi_read(REG_DECODE_ERRORS, edge_read_value);
        axi_write(REG_ECC_INJECT, 32'(inject));
        pulse_core_reset(widths[k]);
      join
      if (edge_read_value[15:0] != 16'd0) begin
        fail($sformatf("DECODE_ERRORS reads %0d in the first AXI read after %s of rst_n, expected 0",
                       edge_read_value[15:0], pulse_name(widths[k])));
      end
      expect_register(REG_ECC_INJECT, 32'h3, 32'(inject), "ECC_INJECT written first after rst_n");
      axi_write(REG_ECC_INJECT, 32'h0);
      if (slice_ready) begin
        fail("slice ready before ECC_INJECT was cleared again");
      end
      while (!slice_ready && cycle < release_cycle + 600) begin
        @(posedge clk);
      end
      if (!slice_ready) begin
        fail($sformatf("slice not ready 600 cycles after %s of rst_n", pulse_name(widths[k])));
      end
      $display("%s: slice ready %0d cycles after the release", pulse_name(widths[k]), ready_cycle - release_cycle);
      step(150);
    end
    background_on = 1'b0;
    wait_idle();
    mesh_through_reset = 1'b0;
  endtask

  // AXI transfers after a release of cfg_rst_n, bounded so that a lost transfer fails here
  bit first_read_done;
  bit first_write_done;

  task automatic cfg_first_transfers(string after, logic [1:0] inject);
    longint deadline;
    int checked_before;
    checked_before = cfg_releases_checked;
    first_read_done = 1'b0;
    first_write_done = 1'b0;
    deadline = cycle + 80;
    fork
      begin
        axi_read(REG_ID, edge_read_value);
        first_read_done = !axi_read_aborted;
      end
      begin
        axi_write(REG_ECC_INJECT, 32'(inject), 4'hF, 2, 0, 0);
        first_write_done = !axi_write_aborted;
      end
    join_none
    while (!(first_read_done && first_write_done) && cycle < deadline) begin
      @(posedge clk);
    end
    if (!first_read_done || !first_write_done) begin
      fail($sformatf("read of ID %s and write to ECC_INJECT %s within 80 cycles of %s (address %s, data %s)",
                     either(first_read_done, "answered", "not answered"),
                     either(first_write_done, "answered", "not answered"), after,
                     either(axi_aw_done, "taken", "not taken"), either(axi_w_done, "taken", "not taken")));
    end
    if (edge_read_value != 32'h4148_5301) begin
      fail($sformatf("read of ID after %s returned %08h", after, edge_read_value));
    end
    if (cfg_releases_checked != checked_before + 1) begin
      fail($sformatf("AXI ready not checked against the fourth cfg_clk edge after %s", after));
    end
    expect_register(REG_ECC_INJECT, 32'h3, 32'(inject), "ECC_INJECT written first after cfg_rst_n");

    first_write_done = 1'b0;
    deadline = cycle + 40;
    fork
      begin
        axi_write(REG_ECC_INJECT, 32'h0);
        first_write_done = 1'b1;
      end
    join_none
    while (!first_write_done && cycle < deadline) begin
      @(posedge clk);
    end
    if (!first_write_done) begin
      fail($sformatf("second write to ECC_INJECT after %s not answered within 40 cycles", after));
    end
    expect_register(REG_ECC_INJECT, 32'h3, 32'h0, "ECC_INJECT written second after cfg_rst_n");
  endtask

  // Configuration resets of every width, against a master reset with the interface that starts
  // a read and a write at once
  task automatic run_cfg_reset_edges();
    wait_idle();

    // One cycle with no cfg_clk edge inside, then one with an edge
    wait_cfg_edge();
    pulse_cfg_reset(1);
    cfg_first_transfers("a 1-cycle pulse of cfg_rst_n between cfg_clk edges", 2'd1);
    wait_cfg_edge();
    step(1);
    pulse_cfg_reset(1);
    cfg_first_transfers("a 1-cycle pulse of cfg_rst_n around a cfg_clk edge", 2'd2);

    // No rising edge of clk, with read data waiting
    fork
      axi_read(REG_ID, background_value, 0, 40);
    join_none
    while (!axi_rvalid) begin
      @(posedge clk);
    end
    wait_cfg_edge();
    pulse_cfg_reset(0);
    cfg_first_transfers("a pulse of cfg_rst_n without a rising edge", 2'd1);

    // Two cycles around one cfg_clk edge, with a write response and read data waiting
    fork
      axi_write(REG_DECODE_ERRORS, 32'h0, 4'hF, 0, 0, 40);
      axi_read(REG_STATUS, background_value, 0, 40);
    join_none
    while (!axi_bvalid || !axi_rvalid) begin
      @(posedge clk);
    end
    wait_cfg_edge();
    pulse_cfg_reset(2);
    cfg_first_transfers("a 2-cycle pulse of cfg_rst_n with a response waiting", 2'd2);

    // A long one, with the write data held back
    fork
      axi_write(REG_ECC_INJECT, 32'h1, 4'hF, 0, 60, 0);
    join_none
    while (!axi_aw_done) begin
      @(posedge clk);
    end
    step(1);
    pulse_cfg_reset(12);
    cfg_first_transfers("a 12-cycle pulse of cfg_rst_n", 2'd1);
  endtask

  // Requests that meet on a line, sector, set or bank
  task automatic run_collide();
    logic [45:0] x;
    logic [21:0] sector;
    logic [21:0] stream_tag;
    mesh_request r;
    mesh_request w;
    mesh_request stream [$];
    longint start;
    int start_count;
    int evictions;
    int slow_way;
    slice_id = 3'd1;
    set_round_trip(32, 32);
    power_on();
    build_working_set(4);

    // Same line
    x = working[0][1][2];
    void'(send_write(x));
    void'(send_read(x));
    spread(6);
    void'(send_read(x));
    void'(send_read(x));
    spread(6);
    void'(send_read(x));
    void'(send_write(x));
    void'(send_read(x));
    spread(6);
    void'(send_write(x));
    void'(send_write(x));
    void'(send_read(x));
    void'(send_write(x));
    spread(6);
    wait_idle();

    // Same sector, other lines
    sector = fresh_tag();
    for (int k = 0; k < 4; k++) begin
      void'(send_read(address_of(sector, 3, 'h90, k)));
      void'(send_write(address_of(sector, 3, 'h90, k + 4)));
    end
    void'(send_read(address_of(sector, 3, 'h90, 5)));
    void'(send_write(address_of(sector, 3, 'h90, 0)));
    spread(8);
    wait_idle();

    // Same set, other sectors, up to evictions with write-backs
    for (int k = 0; k < 12; k++) begin
      logic [45:0] addr;
      addr = address_of(fresh_tag(), 4, 'h91, k);
      if (k[0]) begin
        void'(send_read(addr));
      end else begin
        void'(send_write(addr));
      end
    end
    spread(16);
    wait_idle();

    // Same bank, other sets, back to back
    for (int k = 0; k < 24; k++) begin
      logic [45:0] addr;
      addr = working_line(3, k % working_sets);
      if (addr == '0) begin
        addr = address_of(fresh_tag(), 3, 'h92 + k, k % 16);
      end
      if (k[0]) begin
        void'(send_read(addr));
      end else begin
        void'(send_write(addr));
      end
    end
    wait_idle();

    // One sector streamed, one line in every eight requests
    stream_tag = fresh_tag();
    write_wait(address_of(stream_tag, 5, 'hA0, 0));
    start = cycle;
    start_count = accepted_count;
    for (int k = 0; k < 16; k++) begin
      stream.push_back(send_read(address_of(stream_tag, 5, 'hA0, k)));
      spread(7);
    end
    wait_queue(1);
    while (presented != null) begin
      @(posedge clk);
    end
    $display("sector stream, one line in eight requests: %0d requests per kcycle",
             per_kcycle(accepted_count - start_count, cycle - start));
    if (per_kcycle(accepted_count - start_count, cycle - start) < 900) begin
      fail("a sector stream spaced over eight requests slowed spread traffic");
    end
    wait_idle();

    // One sector streamed back to back
    stream.delete();
    stream_tag = fresh_tag();
    write_wait(address_of(stream_tag, 6, 'hA1, 0));
    spread(100);
    start = cycle;
    start_count = accepted_count;
    spread(200);
    for (int k = 0; k < 16; k++) begin
      wait_queue(2);
      stream.push_back(send_read(address_of(stream_tag, 6, 'hA1, k)));
    end
    spread(300);
    wait_queue(1);
    while (presented != null) begin
      @(posedge clk);
    end
    $display("sector stream back to back: %0d requests per kcycle, 16 lines in %0d cycles",
             per_kcycle(accepted_count - start_count, cycle - start),
             stream[15].accepted_cycle - stream[0].accepted_cycle);
    if (per_kcycle(accepted_count - start_count, cycle - start) < 500) begin
      fail("a sector stream held spread traffic too long");
    end
    wait_idle();

    // All ways busy with fills, then a write and a read of one line
    set_round_trip(200, 200);
    for (int k = 0; k < 8; k++) begin
      stream.push_back(send_read(address_of(fresh_tag(), 6, 'hA2, k)));
    end
    foreach (stream[i]) begin
      while (!stream[i].commanded) begin
        @(posedge clk);
      end
    end
    set_round_trip(32, 32);
    sector = fresh_tag();
    w = send_write(address_of(sector, 6, 'hA2, 3));
    r = send_read(address_of(sector, 6, 'hA2, 3));
    void'(send_read(address_of(fresh_tag(), 6, 'hA2, 4)));
    start_count = accepted_count;
    start = cycle;
    spread(10);
    if (cycle - start > 60) begin
      fail("requests to other sets waited behind a full set");
    end
    wait_idle();

    // Late write-backs under full-rate traffic. The victim of each eviction is read at once
    // and waits at the head of the retry queue until the WB_ACK, while spread reads finish.
    fill_dirty_sets(0, 8'hA8, 16);
    evictions = 0;
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
    for (int n = 0; n < 16; n++) begin
      next_writeback_delay = 40;
      r = send_read(address_of(fresh_tag(), n % 8, 'hA8 + n, 12));
      while (!r.commanded) begin
        @(posedge clk);
      end
      if (r.command_writeback) begin
        evictions++;
        w = send_read(address_of(r.command_victim_tag, n % 8, 'hA8 + n, lowest_line(r.command_dirty)));
        wait_done(w);
      end
      next_writeback_delay = 0;
    end
    background_on = 1'b0;
    wait_idle();
    if (evictions != 16) begin
      fail($sformatf("only %0d of 16 misses under load evicted a dirty sector", evictions));
    end

    // A read waits on a write-back entry at each depth from the top of the table, while the
    // reads on the line entries below it finish. Transmit credits are held while the lookups
    // issue, so the write-back entries of the misses ahead of it are all still in use.
    for (int depth = 0; depth < 8; depth++) begin
      for (int b = 0; b < 8; b++) begin
        for (int n = 0; n < 8; n++) begin
          wait_queue(2);
          void'(send_write(address_of(fresh_tag(), b, 'hC0 + depth, n)));
        end
      end
      wait_idle();
      tx_credit_hold = 1'b1;
      while (tx_available > 0) begin
        logic [45:0] addr;
        addr = working_line(rng.below(8), rng.below(working_sets));
        if (addr != '0) begin
          r = send_read(addr);
          wait_done(r);
        end
      end
      for (int k = 0; k < depth; k++) begin
        void'(send_read(address_of(fresh_tag(), k, 'hC0 + depth, 14)));
      end
      slow_way = int'(tags.victim_way(3'(depth), 8'hC0 + depth, 8'h0));
      slow_victim_tag = tags.tag[depth][8'hC0 + depth][slow_way];
      slow_victim_valid = 1'b1;
      slow_victim_delay = 60;
      r = send_read(address_of(fresh_tag(), depth, 'hC0 + depth, 14));
      w = send_read(address_of(slow_victim_tag, depth, 'hC0 + depth, 0));
      // Reads on other dies, so that none of them waits behind the slow write-back
      for (int k = 0; k < 15 - depth; ) begin
        logic [45:0] addr;
        int way;
        addr = working_line(rng.below(8), rng.below(working_sets));
        way = tags.hit_way(bank_of(addr), set_of(addr), addr[45:24]);
        if (addr != '0 && way >= 0 && (3'(way) ^ slice_id) != (3'(slow_way) ^ slice_id)) begin
          void'(send_read(addr));
          k++;
        end
      end
      step(40);
      tx_credit_hold = 1'b0;
      wait_done(w);
      if (!r.command_writeback || r.command_victim_tag != slow_victim_tag) begin
        fail("the miss ahead of the waiting read did not evict the sector it reads");
      end
      wait_idle();
    end

    // Same again with the read first
    set_round_trip(200, 200);
    stream.delete();
    for (int k = 0; k < 8; k++) begin
      stream.push_back(send_read(address_of(fresh_tag(), 6, 'hA2, k + 8)));
    end
    foreach (stream[i]) begin
      while (!stream[i].commanded) begin
        @(posedge clk);
      end
    end
    set_round_trip(32, 32);
    sector = fresh_tag();
    r = send_read(address_of(sector, 6, 'hA2, 5));
    w = send_write(address_of(sector, 6, 'hA2, 5));
    r = send_read(address_of(sector, 6, 'hA2, 5));
    wait_idle();
  endtask

  // Evictions behind late write-back acknowledges
  task automatic run_evict();
    logic [21:0] sector [8];
    logic [21:0] third [8];
    logic [21:0] victim;
    logic [21:0] second;
    logic [2:0] way;
    mesh_request a;
    mesh_request b;
    mesh_request c;
    mesh_request o;
    mesh_request y;
    mesh_request busy [$];
    longint acked;
    slice_id = 3'd4;
    set_round_trip(32, 32);
    power_on();

    // Eight dirty sectors in one set, some lines valid and clean
    for (int k = 0; k < 8; k++) begin
      sector[k] = fresh_tag();
      write_wait(address_of(sector[k], 2, 'hB0, 0));
      write_wait(address_of(sector[k], 2, 'hB0, 1));
      read_wait(address_of(sector[k], 2, 'hB0, 5));
    end

    // Late WB_ACK, then a read of the evicted line a cycle behind
    way = tags.victim_way(3'd2, 8'hB0, 8'h0);
    victim = tags.tag[2][8'hB0][way];
    next_writeback_delay = 150;
    a = send_read(address_of(fresh_tag(), 2, 'hB0, 6));
    b = send_read(address_of(victim, 2, 'hB0, 0));
    c = send_read(address_of(victim, 2, 'hB0, 1));
    wait_done(a);
    acked = cycle;
    wait_done(b);
    wait_done(c);
    if (b.command_cycle < a.rx_cycle[0] - 2) begin
      fail("a read of the evicted sector was forwarded before its WB_ACK");
    end

    // Same set, back to back: A misses and evicts V, B reads V line 0, waits for the write-back,
    // misses and evicts U, and C writes V line 1
    for (int k = 0; k < 8; k++) begin
      third[k] = fresh_tag();
      write_wait(address_of(third[k], 2, 'hB4, 0));
      write_wait(address_of(third[k], 2, 'hB4, 1));
    end
    way = tags.victim_way(3'd2, 8'hB4, 8'h0);
    victim = tags.tag[2][8'hB4][way];
    next_writeback_delay = 100;
    a = send_write(address_of(fresh_tag(), 2, 'hB4, 9));
    b = send_read(address_of(victim, 2, 'hB4, 0));
    c = send_write(address_of(victim, 2, 'hB4, 1));
    wait_done(a);
    wait_done(b);
    wait_done(c);
    if (b.accepted_cycle != a.accepted_cycle + 1 || c.accepted_cycle != b.accepted_cycle + 1) begin
      fail("A, B and C of the same-set case were not accepted back to back");
    end
    if (!a.command_writeback || (a.die ^ slice_id) != way) begin
      fail("A did not evict the dirty sector V");
    end
    if (!b.command_writeback || !b.command_dirty[1] || b.command_op != CMD_FILL) begin
      fail("B did not evict a sector U with line 1 dirty");
    end
    if (c.command_op != CMD_WRITE || c.die != b.die || c.command_cycle < b.command_cycle) begin
      fail("C was not written to V on the die of its new frame after B");
    end
    read_wait(address_of(victim, 2, 'hB4, 0));
    read_wait(address_of(victim, 2, 'hB4, 1));
    for (int k = 0; k < 8; k++) begin
      read_wait(address_of(third[k], 2, 'hB4, 0));
      read_wait(address_of(third[k], 2, 'hB4, 1));
    end
    for (int k = 0; k < 8; k++) begin
      read_wait(address_of(sector[k], 2, 'hB0, 0));
      read_wait(address_of(sector[k], 2, 'hB0, 1));
    end

    // Misses in quick succession into a nearly busy set
    second = fresh_tag();
    write_wait(address_of(second, 3, 'hB1, 2));
    set_round_trip(250, 250);
    for (int k = 0; k < 7; k++) begin
      busy.push_back(send_read(address_of(fresh_tag(), 3, 'hB1, k)));
    end
    foreach (busy[i]) begin
      while (!busy[i].commanded) begin
        @(posedge clk);
      end
    end
    set_round_trip(32, 32);
    o = send_read(address_of(fresh_tag(), 3, 'hB1, 8));
    y = send_read(address_of(fresh_tag(), 3, 'hB1, 9));
    wait_done(o);
    wait_done(y);
    if ((o.die ^ slice_id) != 3'd0) begin
      fail("the only way without a fill in flight was not chosen");
    end
    if (y.command_cycle < busy[0].done_cycle) begin
      fail("a miss issued while all ways of its set were busy");
    end
    wait_idle();
    read_wait(address_of(second, 3, 'hB1, 2));

    // Write misses with dirty victims
    for (int k = 0; k < 10; k++) begin
      write_wait(address_of(fresh_tag(), 2, 'hB0, k));
    end
    for (int k = 0; k < 8; k++) begin
      read_wait(address_of(sector[k], 2, 'hB0, 0));
    end
    wait_idle();

    // One half of a set busy while the root bit points at it
    busy_half_round(8'hC4, 0);
    busy_half_round(8'hC5, 1);

    // Pseudo-LRU walk in every set of every bank: eight installs, then hits on ways drawn per set
    // and misses, each set visited once in a pass over all 2,048 sets, so every victim check is
    // exact. The drawn hits give every set its own tree, and a tree read from or written to the
    // wrong set then shows as a wrong victim.
    set_round_trip(8, 8);
    for (int pass = 0; pass < 14; pass++) begin
      for (int set = 0; set < 256; set++) begin
        for (int k = 0; k < 8; k++) begin
          logic [45:0] addr;
          logic [21:0] tag;
          logic [2:0] touched;
          int bank;
          bank = bank_order[k];
          tag = fresh_tag();
          if (pass >= 8 && pass % 2 == 0) begin
            touched = mix64((64'(pass) << 16) | (64'(bank) << 8) | 64'(set))[2:0];
            tag = tags.tag[bank][set][touched];
          end
          addr = address_of(tag, bank, set, (pass + set) % 16);
          wait_queue(2);
          if ((pass + set + k) % 2 == 0) begin
            void'(send_write(addr));
          end else begin
            void'(send_read(addr));
          end
        end
      end
    end
    wait_idle();
  endtask

  // Victim walk with one half of a set busy. In every bank, fills in flight take the four ways of
  // one half while hits on the other half keep the root bit pointing at it, so the fifth miss must
  // turn to the other half.
  task automatic busy_half_round(logic [7:0] set, int round);
    mesh_request touch [8];
    mesh_request miss [8];
    mesh_request fills [$];
    bit half;
    logic [2:0] way;

    for (int n = 0; n < 8; n++) begin
      for (int b = 0; b < 8; b++) begin
        wait_queue(2);
        void'(send_read(address_of(fresh_tag(), b, set, n)));
      end
    end
    wait_idle();

    for (int k = 0; k < 5; k++) begin
      for (int b = 0; b < 8; b++) begin
        half = 1'((b + round) % 2);
        way = {~half, 2'(k % 4)};
        touch[b] = send_write(address_of(tags.tag[b][set][way], b, set, 8 + k));
      end
      for (int b = 0; b < 8; b++) begin
        wait_done(touch[b]);
      end
      set_round_trip(k < 4 ? 300 : 8, k < 4 ? 300 : 8);
      for (int b = 0; b < 8; b++) begin
        miss[b] = send_read(address_of(fresh_tag(), b, set, k));
      end
      for (int b = 0; b < 8; b++) begin
        while (!miss[b].commanded) begin
          @(posedge clk);
        end
      end
      set_round_trip(32, 32);

      for (int b = 0; b < 8; b++) begin
        half = 1'((b + round) % 2);
        way = miss[b].die ^ slice_id;
        if (way[2] != (k < 4 ? half : ~half)) begin
          fail($sformatf("miss %0d in bank %0d set %02h installed in way %0d", k, b, set, way));
        end
        if (k < 4) begin
          fills.push_back(miss[b]);
        end
      end
    end
    foreach (fills[i]) begin
      if (fills[i].claim.freed_cycle >= 0) begin
        fail($sformatf("the fill of %s ended before the last miss of its set", describe(fills[i])));
      end
    end
    wait_idle();
  endtask

  // Held credits and responses, full table, full retry queue, full write buffer
  task automatic run_backpressure();
    logic [31:0] value;
    logic [45:0] x;
    mesh_request first;
    mesh_request held [$];
    mesh_request writes [$];
    slice_id = 3'd7;
    set_round_trip(32, 32);
    power_on();
    build_working_set(4);

    // Credits and mesh responses held off
    tx_credit_hold = 1'b1;
    rsp_hold = 1'b1;
    ack_hold = 1'b1;
    for (int n = 0; n < 120; n++) begin
      if (n % 30 == 7) begin
        void'(send_read(address_in_other_slice(working[n % 8][0][1])));
      end
      held.push_back(spread_next());
    end
    step(400);
    tx_credit_hold = 1'b0;
    step(150);
    rsp_hold = 1'b0;
    step(50);
    ack_hold = 1'b0;
    wait_idle();

    // Full forwarding table
    set_round_trip(150, 150);
    for (int n = 0; n < 60; n++) begin
      logic [45:0] addr;
      spread_write = 1'b1;
      addr = working_line(bank_order[n % 8], (n / 8) % working_sets);
      if (addr != '0) begin
        void'(send_read(addr));
      end
    end
    step(80);
    axi_read(REG_STATUS, value);
    if (int'(value[15:8]) < entry_count - 1 || int'(value[15:8]) > entry_count) begin
      fail($sformatf("STATUS shows %0d entries in use with the table full", value[15:8]));
    end
    set_round_trip(32, 32);
    wait_idle();

    // Full retry queue behind one fill
    x = address_of(fresh_tag(), 1, 'hC0, 7);
    set_round_trip(150, 150);
    first = send_read(x);
    while (!first.commanded) begin
      @(posedge clk);
    end
    set_round_trip(20, 20);
    held.delete();
    for (int n = 0; n < 13; n++) begin
      held.push_back(send_read(x));
    end
    while (!first.rx_seen[0]) begin
      @(posedge clk);
    end
    if (held[12].accepted_cycle != 0) begin
      fail("a thirteenth request to one line was taken while the retry queue was full");
    end
    wait_idle();

    // A write W0 waits in the retry queue behind a fill while eight younger writes come with
    // their data held. Seven take the free slots, the eighth waits for a slot, and none waits for W0.
    x = address_of(fresh_tag(), 2, 'hC1, 3);
    set_round_trip(150, 150);
    first = send_read(x);
    while (!first.commanded) begin
      @(posedge clk);
    end
    set_round_trip(32, 32);
    beats_hold = 1'b1;
    writes.delete();
    writes.push_back(send_write(x));
    for (int n = 0; n < 8; n++) begin
      writes.push_back(send_write(address_of(fresh_tag(), n, 'hC2, n)));
    end
    step(60);
    for (int n = 0; n < 8; n++) begin
      if (writes[n].accepted_cycle == 0) begin
        fail($sformatf("write %0d of nine was not taken with a write-buffer slot free", n));
      end
    end
    if (writes[8].accepted_cycle != 0) begin
      fail("a request was taken while all write-buffer slots were in use");
    end
    beats_hold = 1'b0;
    for (int n = 1; n < 9; n++) begin
      wait_done(writes[n]);
    end
    if (first.rx_seen[0]) begin
      fail("writes behind a write in the retry queue waited for its fill");
    end
    wait_done(writes[0]);
    if (writes[0].command_cycle < first.done_cycle) begin
      fail("W0 was forwarded while the fill of its line was in flight");
    end
    wait_idle();
    read_wait(x);

    // Twenty-four write-backs held long, so their entries reach deep into the table, and the
    // victims of the eight deepest read while their write-backs are in flight
    fill_dirty_sets(4, 8'hC8, 4);
    writeback_delay = 400;
    held.delete();
    for (int n = 0; n < 24; n++) begin
      held.push_back(send_read(address_of(fresh_tag(), 4 + n % 4, 'hC8 + n % 4, 13)));
    end
    foreach (held[i]) begin
      while (!held[i].commanded) begin
        @(posedge clk);
      end
      if (!held[i].command_writeback) begin
        fail("a miss into a set of dirty sectors had no write-back");
      end
    end
    writeback_delay = 0;
    held.sort() with (item.command_wb_entry);
    for (int n = 0; n < 8; n++) begin
      void'(send_read(address_of(held[n].command_victim_tag, int'(bank_of(held[n].addr)),
                                 int'(set_of(held[n].addr)), lowest_line(held[n].command_dirty))));
    end
    wait_idle();
  endtask

  // Decode errors, dropped beats, die status and tag errors
  task automatic arm_injection(int mode);
    axi_write(REG_ECC_INJECT, 32'(mode));
    inject_pending = mode;
  endtask

  task automatic run_errors();
    logic [21:0] sector [4];
    logic [21:0] other;
    mesh_request w;
    mesh_request r;
    beat_item stray;
    die_response ignored;
    slice_id = 3'd0;
    set_round_trip(12, 12);
    power_on();
    for (int k = 0; k < 4; k++) begin
      sector[k] = fresh_tag();
    end

    // DECERR by slice and by opcode, then a write that must find its own beats
    read_wait(address_in_other_slice(address_of(sector[0], 1, 'h10, 0)));
    write_wait(address_in_other_slice(address_of(sector[0], 1, 'h10, 1)));
    w = send(new_request(2'd2, address_of(sector[0], 1, 'h10, 2)));
    r = send(new_request(2'd3, address_of(sector[0], 1, 'h10, 3)));
    void'(send_write(address_in_other_slice(address_of(sector[0], 1, 'h10, 4))));
    write_wait(address_of(sector[0], 1, 'h10, 4));
    read_wait(address_of(sector[0], 1, 'h10, 4));
    expect_register(REG_DECODE_ERRORS, 32'hFFFF, 32'd5, "DECODE_ERRORS");

    // Stray beats: an unknown id, and the second beat of a write presented first
    w = new_request(OP_WRITE, address_of(sector[0], 1, 'h10, 5));
    w.beat_delay = 8;
    void'(send(w));
    wait_accepted(w);
    stray = new();
    stray.id = w.id ^ 12'h800;
    stray.last = 1'b0;
    stray.data = '1;
    stray.earliest = cycle + 1;
    stray.stray = 1'b1;
    beat_queue.push_front(stray);
    stray = new();
    stray.id = w.id;
    stray.last = 1'b1;
    stray.data = '1;
    stray.earliest = cycle + 1;
    stray.stray = 1'b1;
    beat_queue.insert(1, stray);
    wait_done(w);
    read_wait(address_of(sector[0], 1, 'h10, 5));
    expect_register(REG_DROPPED_BEATS, 32'hFFFF, 32'd2, "DROPPED_BEATS");

    // Die status passed to the mesh, and an ignored response type
    status_override[line_address_of(address_of(sector[0], 1, 'h10, 4))] = 4'b1101;
    status_override[line_address_of(address_of(sector[0], 1, 'h10, 6))] = 4'b1010;
    read_wait(address_of(sector[0], 1, 'h10, 4));
    read_wait(address_of(sector[0], 1, 'h10, 6));
    ignored = new();
    ignored.kind = 2'd3;
    ignored.entry = 6'd1;
    ignored.die = 3'd0;
    ignored.status = 2'd0;
    ignored.data = '1;
    ignored.ready_cycle = cycle;
    ignored.epoch = epoch;
    die_output[0].push_back(ignored);
    step(20);
    read_wait(address_of(sector[0], 1, 'h10, 6));

    // Single-bit error in way 1 of bank 1 set 20
    write_wait(address_of(sector[0], 1, 'h20, 0));
    write_wait(address_of(sector[1], 1, 'h20, 0));
    write_wait(address_of(sector[2], 1, 'h20, 0));
    arm_injection(1);
    expect_register(REG_ECC_INJECT, 32'h3, 32'h1, "ECC_INJECT armed");
    write_wait(address_of(sector[1], 1, 'h20, 1));
    expect_register(REG_ECC_INJECT, 32'h3, 32'h0, "ECC_INJECT after a lookup");
    read_wait(address_of(sector[1], 1, 'h20, 1));
    read_wait(address_of(sector[0], 1, 'h20, 0));
    write_wait(address_of(sector[1], 1, 'h20, 2));
    read_wait(address_of(sector[2], 1, 'h20, 0));
    expect_register(REG_ECC_CORRECTED, 32'hFFFF, 32'd3, "ECC_CORRECTED");

    // Injection used up by a lookup that writes nothing
    arm_injection(2);
    read_wait(address_of(sector[2], 1, 'h20, 0));
    expect_register(REG_ECC_INJECT, 32'h3, 32'h0, "ECC_INJECT after a read hit");
    read_wait(address_of(sector[0], 1, 'h20, 0));
    arm_injection(3);
    write_wait(address_of(sector[0], 1, 'h20, 3));
    read_wait(address_of(sector[0], 1, 'h20, 3));

    // Double-bit error in way 2, then the other ways of the set
    arm_injection(2);
    write_wait(address_of(sector[2], 1, 'h20, 7));
    read_wait(address_of(sector[0], 1, 'h20, 0));
    read_wait(address_of(sector[0], 1, 'h20, 0));
    read_wait(address_of(sector[1], 1, 'h20, 1));
    read_wait(address_of(sector[2], 1, 'h20, 7));
    write_wait(address_of(sector[3], 1, 'h20, 4));
    read_wait(address_of(sector[3], 1, 'h20, 4));
    for (int k = 0; k < 8; k++) begin
      other = fresh_tag();
      write_wait(address_of(other, 1, 'h20, k));
      read_wait(address_of(other, 1, 'h20, k));
    end
    check_counters();

    // Second uncorrectable entry keeps the first log, a write answered TAGERR
    arm_injection(2);
    write_wait(address_of(sector[3], 4, 'h33, 2));
    write_wait(address_of(sector[3], 4, 'h33, 9));
    read_wait(address_of(sector[3], 4, 'h33, 9));
    check_counters();
    axi_write(REG_ECC_LOG, 32'h7FFF);
    expected_log_valid = 1'b0;
    expected_log = '0;
    axi_write(REG_ECC_FATAL, 32'hFFFF, 4'b0011);
    expected_fatal = 0;
    axi_write(REG_ECC_CORRECTED, 32'hFFFF, 4'b0011);
    expected_corrected = 0;
    check_counters();

    // Third one after the log was cleared, with a single error in another way
    write_wait(address_of(sector[0], 5, 'h44, 0));
    write_wait(address_of(sector[1], 5, 'h44, 0));
    arm_injection(1);
    write_wait(address_of(sector[0], 5, 'h44, 1));
    arm_injection(2);
    write_wait(address_of(sector[1], 5, 'h44, 1));
    read_wait(address_of(sector[0], 5, 'h44, 0));
    read_wait(address_of(sector[0], 5, 'h44, 1));
    read_wait(address_of(sector[1], 5, 'h44, 1));
    check_counters();

    // Single and double errors injected into every way of every bank
    for (int b = 0; b < 8; b++) begin
      for (int n = 0; n < 8; n++) begin
        write_wait(address_of(fresh_tag(), b, 'h60 + b, n));
      end
      for (int way = 0; way < 8; way++) begin
        logic [21:0] resident;
        resident = tags.tag[b][8'h60 + b][way];
        arm_injection(1);
        write_wait(address_of(resident, b, 'h60 + b, 14));
        read_wait(address_of(resident, b, 'h60 + b, 14));
        arm_injection(2);
        write_wait(address_of(resident, b, 'h60 + b, 15));
        read_wait(address_of(resident, b, 'h60 + b, 15));
      end
    end
    check_counters();
  endtask

  // SEC-DED code of a tag entry
  // Word bit j below 57 is data bit j, bits 57 to 62 are check[5:0] at positions 1 to 32, and
  // bit 63 is the overall parity, given position 0 here.
  function automatic int code_position(int word_bit);
    int count;
    if (word_bit == 63) begin
      return 0;
    end
    if (word_bit >= 57) begin
      return 1 << (word_bit - 57);
    end
    count = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == word_bit) begin
          return position;
        end
        count++;
      end
    end
    return -1;
  endfunction

  function automatic int word_bit_at(int position);
    for (int j = 0; j < 64; j++) begin
      if (code_position(j) == position) begin
        return j;
      end
    end
    return -1;
  endfunction

  function automatic logic [63:0] entry_word(logic [21:0] tag, logic [15:0] valid, logic [15:0] dirty,
                                             logic [2:0] owner);
    logic [63:0] word;
    word = {7'b0, owner, dirty, valid, tag};
    for (int j = 0; j < 57; j++) begin
      int position;
      position = code_position(j);
      for (int i = 0; i < 6; i++) begin
        if (position[i]) begin
          word[57 + i] ^= word[j];
        end
      end
    end
    word[63] = ^word[62:0];
    return word;
  endfunction

  // Faults in the tag arrays
  localparam logic [7:0] SWEEP_SET = 8'h80;
  logic [21:0] sweep_tag [8][8];

  // The write of one line stores the way's new entry with the mask applied. A way emptied by
  // TAGERR gets a new sector, which the victim rule must put there as the set's only free way.
  task automatic write_fault(int bank, int way, int line, logic [63:0] mask);
    logic [7:0] set;
    logic [15:0] line_bit;
    logic [15:0] valid;
    logic [15:0] dirty;
    mesh_request w;
    set = SWEEP_SET + 8'(way);
    line_bit = 16'b1 << line;
    if (tags.valid[bank][set][way] != 16'b0) begin
      valid = tags.valid[bank][set][way] | line_bit;
      dirty = tags.dirty[bank][set][way] | line_bit;
    end else begin
      sweep_tag[bank][way] = fresh_tag();
      valid = line_bit;
      dirty = line_bit;
    end
    w = new_request(OP_WRITE, address_of(sweep_tag[bank][way], bank, int'(set), line));
    if (mask != '0) begin
      w.fault = ($countones(mask) == 1) ? 2'd1 : 2'd2;
      tag_array_faults::arm(set, entry_word(sweep_tag[bank][way], valid, dirty, 3'(way) ^ slice_id), mask);
    end
    wait_queue(2);
    void'(send(w));
  endtask

  // Every single and double flip of an entry in every way of every bank. Each round writes one
  // entry with the round's mask in each of the 64 arrays, then reads the same line. Singles must be
  // corrected: the read hits its way with the line valid and the owner's die, and the next round's
  // write stores what the decoder made of the word, so a wrong correction turns into a double
  // error there. Doubles (overall parity and one other position, each nonzero syndrome) must give
  // TAGERR. Line l takes the rounds of valid[l] and dirty[l], so the read looks at the flipped bit.
  task automatic run_ecc_sweep();
    int line;
    logic [63:0] mask;
    slice_id = 3'd5;
    set_round_trip(12, 12);
    if (entry_word(22'd0, 16'd0, 16'd0, 3'd3) != 64'h06C0_0000_0000_0000) begin
      fail("the reset entry of way 0 on slice 3 does not encode as 06C0_0000_0000_0000");
    end
    power_on();
    if (tag_array_faults::arrays != 64) begin
      fail($sformatf("%0d tag arrays use the model with word faults, expected 64", tag_array_faults::arrays));
    end

    // Eight sectors in each set
    for (int way = 0; way < 8; way++) begin
      for (int n = 0; n < 8; n++) begin
        for (int k = 0; k < 8; k++) begin
          wait_queue(2);
          void'(send_write(address_of(fresh_tag(), bank_order[k], int'(SWEEP_SET) + way, n)));
        end
      end
    end
    wait_idle();
    for (int bank = 0; bank < 8; bank++) begin
      for (int way = 0; way < 8; way++) begin
        sweep_tag[bank][way] = tags.tag[bank][SWEEP_SET + 8'(way)][way];
      end
    end

    // Rounds
    for (int round = 0; round < 127; round++) begin
      if (round < 64) begin
        mask = 64'b1 << round;
      end else begin
        mask = (64'b1 << 63) | (64'b1 << word_bit_at(round - 63));
      end
      if (round >= 22 && round < 38) begin
        line = round - 22;
      end else if (round >= 38 && round < 54) begin
        line = round - 38;
      end else begin
        line = round % 16;
      end
      for (int n = 0; n < 64; n++) begin
        write_fault(bank_order[n % 8], n / 8, line, mask);
      end
      for (int n = 0; n < 64; n++) begin
        wait_queue(2);
        void'(send_read(address_of(sweep_tag[bank_order[n % 8]][n / 8], bank_order[n % 8],
                                   int'(SWEEP_SET) + n / 8, line)));
      end
      wait_idle();
      if (tag_array_faults::masks.size() != 0) begin
        fail($sformatf("round %0d: %0d faults were never written, so an entry differs from its encoding",
                       round, tag_array_faults::masks.size()));
      end
      expect_register(REG_ECC_CORRECTED, 32'hFFFF, 32'(expected_corrected),
                      $sformatf("ECC_CORRECTED after round %0d", round));
      expect_register(REG_ECC_FATAL, 32'hFFFF, 32'(expected_fatal), $sformatf("ECC_FATAL after round %0d", round));
    end
    if (tag_array_faults::placed != 127 * 64) begin
      fail($sformatf("%0d faults placed, expected %0d", tag_array_faults::placed, 127 * 64));
    end
    $display("%0d faults placed, %0d lookups corrected, %0d TAGERR", tag_array_faults::placed,
             expected_corrected, expected_fatal);

    // Clean entries in the emptied ways
    for (int n = 0; n < 64; n++) begin
      write_fault(bank_order[n % 8], n / 8, 9, '0);
    end
    for (int n = 0; n < 64; n++) begin
      wait_queue(2);
      void'(send_read(address_of(sweep_tag[bank_order[n % 8]][n / 8], bank_order[n % 8],
                                 int'(SWEEP_SET) + n / 8, 9)));
    end
    wait_idle();
  endtask

  // Register map
  task automatic run_registers();
    logic [31:0] value;
    mesh_request reads [$];
    beat_item stray;
    logic [11:0] unmapped [8] = '{12'h00C, 12'h024, 12'h02C, 12'h034, 12'h040, 12'h100, 12'h830, 12'hFFC};
    slice_id = 3'd5;
    set_round_trip(32, 32);
    power_on();

    // Read-only registers
    axi_write(REG_ID, 32'hFFFF_FFFF);
    axi_write(REG_CONFIG, 32'hFFFF_FFFF);
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    check_config();

    // Unmapped addresses
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF);
    end
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 32'hFFFF_FFFF, 32'h0, $sformatf("unmapped %03h", unmapped[i]));
    end
    expect_register(REG_ECC_INJECT, 32'h3, 32'h0, "ECC_INJECT");

    // Counter strobes and clearing
    for (int k = 0; k < 5; k++) begin
      void'(send(new_request(k[0] ? OP_WRITE : OP_READ, address_in_other_slice(address_of(fresh_tag(), k, 'h10, k)))));
    end
    void'(send(new_request(2'd2, address_of(fresh_tag(), 1, 'h11, 0))));
    wait_idle();
    expect_register(REG_DECODE_ERRORS, 32'hFFFF, 32'd6, "DECODE_ERRORS");
    axi_write(REG_DECODE_ERRORS, 32'hFFFF_FFFF, 4'b0000);
    axi_write(REG_DECODE_ERRORS, 32'hFFFF_FFFF, 4'b1100);
    axi_write(REG_DECODE_ERRORS, 32'h0000_0000, 4'b1111);
    expect_register(REG_DECODE_ERRORS, 32'hFFFF, 32'd6, "DECODE_ERRORS after writes that clear nothing");
    axi_write(REG_DECODE_ERRORS, 32'h0000_FFFF, 4'b0011);
    expected_decode_errors = 0;
    expect_register(REG_DECODE_ERRORS, 32'hFFFF, 32'd0, "DECODE_ERRORS after clearing");
    for (int k = 0; k < 3; k++) begin
      stray = new();
      stray.id = 12'(k);
      stray.last = k[0];
      stray.data = '0;
      stray.earliest = cycle;
      stray.stray = 1'b1;
      beat_queue.push_back(stray);
    end
    wait_idle();
    expect_register(REG_DROPPED_BEATS, 32'hFFFF, 32'd3, "DROPPED_BEATS");
    axi_write(REG_DROPPED_BEATS, 32'hFFFF_FFFF, 4'b1111);
    expected_dropped_beats = 0;
    check_counters();

    // Read-write register with strobes and both channel orders
    axi_write(REG_ECC_INJECT, 32'h2, 4'b0000);
    expect_register(REG_ECC_INJECT, 32'h3, 32'h0, "ECC_INJECT without strobes");
    axi_write(REG_ECC_INJECT, 32'h2, 4'b0001, 3, 0, 0);
    expect_register(REG_ECC_INJECT, 32'h3, 32'h2, "ECC_INJECT");
    axi_write(REG_ECC_INJECT, 32'h1, 4'b0001, 0, 3, 4);
    axi_read(REG_ECC_INJECT, value, 2, 5);
    if (value[1:0] != 2'd1) begin
      fail($sformatf("ECC_INJECT reads %0d", value[1:0]));
    end
    fork
      axi_write(REG_ECC_INJECT, 32'hFFFF_FFFC);
      axi_read(REG_ID, background_value);
    join
    if (background_value != 32'h4148_5301) begin
      fail("ID read together with a write");
    end
    expect_register(REG_ECC_INJECT, 32'h3, 32'h0, "ECC_INJECT after writing 0");

    // Entries in use
    for (int k = 0; k < 3; k++) begin
      write_wait(address_of(fresh_tag(), 2 * k, 'h12, k));
    end
    set_round_trip(200, 200);
    for (int k = 0; k < 3; k++) begin
      reads.push_back(send_read(working_from_model(2 * k, 8'h12)));
    end
    foreach (reads[i]) begin
      while (!reads[i].commanded) begin
        @(posedge clk);
      end
    end
    step(4);
    expect_register(REG_STATUS, 32'hFF03, 32'h0303, "STATUS with three reads in flight");
    set_round_trip(32, 32);
    wait_idle();
    expect_register(REG_STATUS, 32'hFF03, 32'h0003, "STATUS");

    // Counter bits cleared one by one, within the enabled bytes
    for (int k = 0; k < 6; k++) begin
      void'(send(new_request(OP_READ, address_in_other_slice(address_of(fresh_tag(), k, 'h13, k)))));
    end
    wait_idle();
    expect_register(REG_DECODE_ERRORS, 32'hFFFF, 32'd6, "DECODE_ERRORS");
    axi_write(REG_DECODE_ERRORS, 32'h0000_0100, 4'b0010);
    expect_register(REG_DECODE_ERRORS, 32'hFFFF, 32'd6, "DECODE_ERRORS after writing 1 to bit 8");
    axi_write(REG_DECODE_ERRORS, 32'h0000_0002, 4'b0001);
    expected_decode_errors = 4;
    expect_register(REG_DECODE_ERRORS, 32'hFFFF, 32'd4, "DECODE_ERRORS after writing 1 to bit 1");
    axi_write(REG_DECODE_ERRORS, 32'h0000_0004, 4'b0010);
    expect_register(REG_DECODE_ERRORS, 32'hFFFF, 32'd4, "DECODE_ERRORS after writing bit 2 without its strobe");
    void'(send(new_request(OP_READ, address_in_other_slice(address_of(fresh_tag(), 0, 'h13, 0)))));
    wait_idle();
    expect_register(REG_DECODE_ERRORS, 32'hFFFF, 32'd5, "DECODE_ERRORS");
    axi_write(REG_DECODE_ERRORS, 32'h0000_0004, 4'b0001);
    expected_decode_errors = 1;
    expect_register(REG_DECODE_ERRORS, 32'hFFFF, 32'd1, "DECODE_ERRORS after writing 1 to bit 2");
  endtask

  function automatic logic [45:0] working_from_model(int bank, logic [7:0] set);
    for (int w = 0; w < 8; w++) begin
      if (tags.valid[bank][set][w] != 16'b0) begin
        for (int i = 0; i < 16; i++) begin
          if (tags.valid[bank][set][w][i]) begin
            return address_of(tags.tag[bank][set][w], bank, int'(set), i);
          end
        end
      end
    end
    return '0;
  endfunction

  // Random traffic with long round trips and random back-pressure
  task automatic run_random();
    slice_id = 3'd2;
    set_round_trip(32, 160);
    tx_credit_budget = 12;
    tx_credit_delay_low = 1;
    tx_credit_delay_high = 8;
    rx_gap_percent = 10;
    rsp_ready_percent = 70;
    ack_ready_percent = 75;
    power_on();
    build_pool(2, 12, 6);
    fork
      begin
        repeat (3) begin
          step(1500);
          rsp_hold = 1'b1;
          ack_hold = 1'b1;
          step(80);
          rsp_hold = 1'b0;
          ack_hold = 1'b0;
        end
      end
    join_none
    random_traffic(1500, 2);
    writeback_delay = 40;
    set_round_trip(8, 48);
    random_traffic(1500, 1);
    writeback_delay = 0;
  endtask

  // Random traffic crowded into a few sets
  task automatic run_random_hot();
    slice_id = 3'd4;
    set_round_trip(8, 40);
    tx_credit_budget = 6;
    tx_credit_delay_low = 1;
    tx_credit_delay_high = 4;
    rx_gap_percent = 20;
    rsp_ready_percent = 60;
    ack_ready_percent = 60;
    decerr_percent = 2;
    ready_waits_for_valid = 1'b1;
    power_on();
    pool_bank_count = 2;
    build_pool(2, 10, 3);
    random_traffic(2500, 0);
  endtask

  task automatic run_test();
    case (run_name)
      "workload": begin
        max_cycles = 20000;
        run_workload();
      end
      "latency": begin
        max_cycles = 5000;
        run_latency();
      end
      "reset_core": begin
        max_cycles = 30000;
        run_reset_core();
        run_reset_credits();
        run_reset_edges();
      end
      "reset_cfg": begin
        max_cycles = 15000;
        run_reset_cfg();
        run_cfg_reset_edges();
      end
      "reset_credits": begin
        max_cycles = 15000;
        slice_id = 3'd1;
        power_on_credits(8, 2);
        run_reset_credits();
      end
      "reset_edges": begin
        max_cycles = 15000;
        slice_id = 3'd4;
        power_on();
        run_reset_edges();
      end
      "cfg_reset_edges": begin
        max_cycles = 10000;
        slice_id = 3'd7;
        power_on();
        run_cfg_reset_edges();
      end
      "collide": begin
        max_cycles = 30000;
        run_collide();
      end
      "evict": begin
        max_cycles = 60000;
        run_evict();
      end
      "backpressure": begin
        max_cycles = 20000;
        run_backpressure();
      end
      "errors": begin
        max_cycles = 30000;
        run_errors();
      end
      "registers": begin
        max_cycles = 10000;
        run_registers();
      end
      "ecc_sweep": begin
        max_cycles = 80000;
        run_ecc_sweep();
      end
      "random": begin
        max_cycles = 30000;
        run_random();
      end
      "random_hot": begin
        max_cycles = 30000;
        run_random_hot();
      end
      default: begin
        fail($sformatf("unknown run %s", run_name));
      end
    endcase
    finish_run();
  endtask

  initial begin
    logic [63:0] seed;
    rng = new(64'h5eed_0001);
    tags = new();
    store = new();
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "workload";
    end
    seed = 64'h0;
    for (int i = 0; i < run_name.len(); i++) begin
      seed = mix64(seed ^ 64'(run_name[i]));
    end
    rng = new(seed);
    run_test();
  end

endmodule

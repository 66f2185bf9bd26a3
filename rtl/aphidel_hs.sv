// Aphidel-HS home slice. Requests from the mesh are issued in cycle 1 to one of eight tag
// banks along the spine, their results come back merged in cycle 6, and cycle 7 sends the
// command to the die that owns the frame. The forwarding table and the retry queue keep
// requests that meet on a line, sector or set in order, and responses from the dies are
// returned to the mesh by table entry.
module aphidel_hs
  import aphidel_pkg::*;
#(
  parameter int FWD_ENTRIES = 48
) (
  // clocks, resets and test
  input  logic                        clk,
  input  logic                        cfg_clk_phase,
  input  logic                        rst_n,
  input  logic                        cfg_rst_n,
  input  logic [2:0]                  slice_id,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [31:0]                 scan_in,
  output logic [31:0]                 scan_out,

  // mesh requests
  input  logic                        mesh_req_valid,
  output logic                        mesh_req_ready,
  input  logic [1:0]                  mesh_req_op,
  input  logic [ADDR_WIDTH-1:0]       mesh_req_addr,
  input  logic [ID_WIDTH-1:0]         mesh_req_id,

  // mesh write data
  input  logic                        mesh_wdat_valid,
  output logic                        mesh_wdat_ready,
  input  logic [ID_WIDTH-1:0]         mesh_wdat_id,
  input  logic                        mesh_wdat_last,
  input  logic [BEAT_WIDTH-1:0]       mesh_wdat_data,

  // mesh responses
  output logic                        mesh_rsp_valid,
  input  logic                        mesh_rsp_ready,
  output logic [ID_WIDTH-1:0]         mesh_rsp_id,
  output logic [1:0]                  mesh_rsp_status,
  output logic                        mesh_rsp_beat,
  output logic [BEAT_WIDTH-1:0]       mesh_rsp_data,

  // mesh acknowledges
  output logic                        mesh_ack_valid,
  input  logic                        mesh_ack_ready,
  output logic [ID_WIDTH-1:0]         mesh_ack_id,
  output logic [1:0]                  mesh_ack_status,

  // d2d transmit
  output logic                        d2d_tx_valid,
  output logic [TX_FLIT_WIDTH-1:0]    d2d_tx_flit,
  input  logic                        d2d_tx_credit,

  // d2d receive
  input  logic                        d2d_rx_valid,
  input  logic [RX_FLIT_WIDTH-1:0]    d2d_rx_flit,
  output logic                        d2d_rx_credit,

  // AXI4-Lite
  input  logic                        axi_awvalid,
  output logic                        axi_awready,
  input  logic [11:0]                 axi_awaddr,
  input  logic                        axi_wvalid,
  output logic                        axi_wready,
  input  logic [31:0]                 axi_wdata,
  input  logic [3:0]                  axi_wstrb,
  output logic                        axi_bvalid,
  input  logic                        axi_bready,
  output logic [1:0]                  axi_bresp,
  input  logic                        axi_arvalid,
  output logic                        axi_arready,
  input  logic [11:0]                 axi_araddr,
  output logic                        axi_rvalid,
  input  logic                        axi_rready,
  output logic [31:0]                 axi_rdata,
  output logic [1:0]                  axi_rresp
);

  // Reset and ready
  logic                          core_rst_n;
  logic                          rst;
  logic [7:0]                    bank_reset;
  logic [7:0]                    init_done;
  logic                          sweep_done;
  logic                          flush_start;
  logic                          flush_done;
  logic                          ready;

  // Ingress register
  logic                          request_valid;
  logic [1:0]                    request_op;
  /* verilator lint_off UNUSEDSIGNAL */
  // Bank and set stand for the index bits, so the core never reads addr[23:10]
  logic [45:6]                   request_addr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                          request_slice_ok;
  logic [2:0]                    request_bank;
  logic [SET_WIDTH-1:0]          request_set;
  logic [ID_WIDTH-1:0]           request_id;
  logic [2:0]                    request_slot;
  logic                          request_take;

  // Write buffer
  logic [7:0]                    slot_complete;
  logic [2:0]                    read_slot;
  logic                          read_beat;
  logic [BEAT_WIDTH-1:0]         read_data;
  logic                          dropped_beat;
  logic                          release_issue_valid;
  logic [2:0]                    release_issue_slot;
  logic                          release_result_valid;
  logic [2:0]                    release_result_slot;
  logic                          release_tx_valid;
  logic [2:0]                    release_tx_slot;

  // Compares
  logic                          ingress_table_conflict;
  logic [7:0]                    ingress_busy;
  logic                          ingress_retry_match;
  logic                          head_conflict_next;
  logic [7:0]                    head_busy_next;

  // Retry queue
  logic                          head_valid;
  logic                          head_write;
  logic [TAG_WIDTH-1:0]          head_tag;
  logic [2:0]                    head_bank;
  logic [SET_WIDTH-1:0]          head_set;
  logic [LINE_WIDTH-1:0]         head_line;
  logic [ID_WIDTH-1:0]           head_id;
  logic [2:0]                    head_slot;
  logic                          retry_room;
  logic                          retry_push;
  logic                          retry_pop;

  // Table allocation
  logic                          read_entries_free;
  logic                          write_entry_free;
  logic [ENTRY_WIDTH-1:0]        first_entry;
  logic [ENTRY_WIDTH-1:0]        second_entry;
  logic                          advance_read;
  logic                          advance_write;
  logic [TAG_WIDTH-1:0]          allocate_tag;
  logic [2:0]                    allocate_bank;
  logic [SET_WIDTH-1:0]          allocate_set;
  logic [LINE_WIDTH-1:0]         allocate_line;
  logic [ID_WIDTH-1:0]           allocate_id;
  logic [7:0]                    entries_in_use;

  // Pending-write mirror
  logic [7:0]                    bank_ready;
  logic [7:0]                    issue_now;

  // Issue register
  logic                          issue_valid;
  logic [7:0]                    issue_bank_valid;
  logic [2:0]                    issue_bank;
  logic                          issue_write;
  logic [TAG_WIDTH-1:0]          issue_tag;
  logic [SET_WIDTH-1:0]          issue_set;
  logic [LINE_WIDTH-1:0]         issue_line;
  logic [7:0]                    issue_busy;
  logic [1:0]                    issue_inject;
  logic [ID_WIDTH-1:0]           issue_id;
  logic [2:0]                    issue_slot;
  logic [ENTRY_WIDTH-1:0]        issue_line_entry;
  logic [ENTRY_WIDTH-1:0]        issue_reservation;

  // Lookup record
  logic [4:0]                    stage_valid;
  logic [4:0][2:0]               stage_bank;
  logic [4:0][SET_WIDTH-1:0]     stage_set;
  logic                          record_write;
  logic [TAG_WIDTH-1:0]          record_tag;
  logic [LINE_WIDTH-1:0]         record_line;
  logic [ID_WIDTH-1:0]           record_id;
  logic [2:0]                    record_slot;
  logic [ENTRY_WIDTH-1:0]        record_line_entry;
  logic [ENTRY_WIDTH-1:0]        record_reservation;

  // Bank results
  logic [7:0]                    bank_valid;
  logic [7:0]                    bank_hit;
  logic [7:0][2:0]               bank_way;
  logic [7:0]                    bank_line_valid;
  logic [7:0][2:0]               bank_owner;
  logic [7:0][TAG_WIDTH-1:0]     bank_victim_tag;
  logic [7:0][15:0]              bank_victim_dirty;
  logic [7:0]                    bank_ecc_corrected;
  logic [7:0]                    bank_ecc_fatal;

  // Result register
  logic                          result_valid;
  logic                          result_hit;
  logic [2:0]                    result_way;
  logic                          result_line_valid;
  logic [2:0]                    result_owner;
  logic [TAG_WIDTH-1:0]          result_victim_tag;
  logic [15:0]                   result_victim_dirty;
  logic                          result_ecc_corrected;
  logic                          result_ecc_fatal;

  // Cycle 7
  logic                          command_valid;
  d2d_command_t                  command;
  logic                          update_valid;
  logic                          update_read;
  logic [ENTRY_WIDTH-1:0]        update_line_entry;
  logic [ENTRY_WIDTH-1:0]        update_reservation;
  logic                          update_fatal;
  logic                          update_fill;
  logic                          update_writeback;
  logic [2:0]                    update_way;
  logic [TAG_WIDTH-1:0]          update_victim_tag;
  logic                          tag_error;
  logic [ID_WIDTH-1:0]           tag_error_id;
  logic                          command_return;
  logic                          ack_return;
  logic                          ecc_corrected;
  logic                          ecc_fatal;
  logic [2:0]                    ecc_bank;
  logic [SET_WIDTH-1:0]          ecc_set;
  logic [2:0]                    ecc_way;

  // DECERR
  logic                          decode_error;
  logic [ID_WIDTH-1:0]           decode_error_id;

  // d2d and mesh responses
  logic                          command_sent;
  logic                          write_done;
  logic [ID_WIDTH-1:0]           write_done_id;
  logic                          data_valid;
  logic [ENTRY_WIDTH-1:0]        data_entry;
  logic                          data_beat;
  logic [1:0]                    data_status;
  logic [BEAT_WIDTH-1:0]         data_payload;
  logic                          data_pop;
  logic                          writeback_ack_valid;
  logic [ENTRY_WIDTH-1:0]        writeback_ack_entry;
  logic [ENTRY_WIDTH-1:0]        lookup_entry;
  logic [ID_WIDTH-1:0]           lookup_id;
  logic                          beat_done_valid;
  logic [ENTRY_WIDTH-1:0]        beat_done_entry;
  logic                          ack_sent;

  // Configuration
  logic [1:0]                    inject_mode;
  logic                          inject_taken;

  // Core reset
  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_n)
  );

  // A pulse of rst_n between two clk edges leaves the synchronizer asserted at two edges only, and
  // a bank, whose pipeline takes the reset a cycle after the head's, then still returns a result for
  // a lookup that the head has dropped. Every copy of the reset is held for one more edge.
  logic core_rst_held;
  logic core_rst_n_held;

  always_ff @(posedge clk) begin
    core_rst_held <= !core_rst_n;
  end

  assign core_rst_n_held = core_rst_n && !core_rst_held;

  always_ff @(posedge clk) begin
    rst <= !core_rst_n_held;
  end

  // Bank resets
  // Each bank gets its own copy, so that every spine reset net is a flop output with one load.
  // Synthesis merges equal registers, and as plain registers all nine copies became one flop whose
  // tree through the head reached the far banks 220 ps late, so the bank copies are library flops.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_reset
    reset_copy u_reset_copy (
      .clk(clk),
      .rst_n(core_rst_n_held),
      .rst(bank_reset[bank])
    );
  end

  // Sweep, flush and ready
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_done <= 1'b0;
      flush_start <= 1'b0;
      ready <= 1'b0;
    end else begin
      sweep_done <= &init_done;
      flush_start <= (&init_done) && !sweep_done;
      ready <= sweep_done && flush_done;
    end
  end

  // Mesh ingress
  mesh_ingress u_mesh_ingress (
    .clk(clk),
    .rst(rst),
    .core_rst_n(core_rst_n),
    .ready(ready),
    .slice_id(slice_id),
    .mesh_req_valid(mesh_req_valid),
    .mesh_req_ready(mesh_req_ready),
    .mesh_req_op(mesh_req_op),
    .mesh_req_addr(mesh_req_addr),
    .mesh_req_id(mesh_req_id),
    .mesh_wdat_valid(mesh_wdat_valid),
    .mesh_wdat_ready(mesh_wdat_ready),
    .mesh_wdat_id(mesh_wdat_id),
    .mesh_wdat_last(mesh_wdat_last),
    .mesh_wdat_data(mesh_wdat_data),
    .request_valid(request_valid),
    .request_op(request_op),
    .request_addr(request_addr),
    .request_slice_ok(request_slice_ok),
    .request_bank(request_bank),
    .request_set(request_set),
    .request_id(request_id),
    .request_slot(request_slot),
    .request_take(request_take),
    .release_issue_valid(release_issue_valid),
    .release_issue_slot(release_issue_slot),
    .release_result_valid(release_result_valid),
    .release_result_slot(release_result_slot),
    .release_tx_valid(release_tx_valid),
    .release_tx_slot(release_tx_slot),
    .slot_complete(slot_complete),
    .read_slot(read_slot),
    .read_beat(read_beat),
    .read_data(read_data),
    .dropped_beat(dropped_beat),
    .scan_en(scan_en)
  );

  // Issue
  issue_stage u_issue_stage (
    .clk(clk),
    .rst(rst),
    .request_valid(request_valid),
    .request_op(request_op),
    .request_slice_ok(request_slice_ok),
    .request_tag(request_addr[45:24]),
    .request_bank(request_bank),
    .request_set(request_set),
    .request_line(request_addr[9:6]),
    .request_id(request_id),
    .request_slot(request_slot),
    .request_take(request_take),
    .ingress_table_conflict(ingress_table_conflict),
    .ingress_busy(ingress_busy),
    .ingress_retry_match(ingress_retry_match),
    .head_conflict_next(head_conflict_next),
    .head_busy_next(head_busy_next),
    .head_valid(head_valid),
    .head_write(head_write),
    .head_tag(head_tag),
    .head_bank(head_bank),
    .head_set(head_set),
    .head_line(head_line),
    .head_id(head_id),
    .head_slot(head_slot),
    .retry_room(retry_room),
    .retry_push(retry_push),
    .retry_pop(retry_pop),
    .read_entries_free(read_entries_free),
    .write_entry_free(write_entry_free),
    .first_entry(first_entry),
    .second_entry(second_entry),
    .advance_read(advance_read),
    .advance_write(advance_write),
    .allocate_tag(allocate_tag),
    .allocate_bank(allocate_bank),
    .allocate_set(allocate_set),
    .allocate_line(allocate_line),
    .allocate_id(allocate_id),
    .bank_ready(bank_ready),
    .issue_now(issue_now),
    .stage_valid(stage_valid),
    .stage_bank(stage_bank),
    .stage_set(stage_set),
    .command_sent(command_sent),
    .command_return(command_return),
    .ack_sent(ack_sent),
    .ack_return(ack_return),
    .decode_error(decode_error),
    .decode_error_id(decode_error_id),
    .release_valid(release_issue_valid),
    .release_slot(release_issue_slot),
    .inject_mode(inject_mode),
    .inject_taken(inject_taken),
    .issue_valid(issue_valid),
    .issue_bank_valid(issue_bank_valid),
    .issue_bank(issue_bank),
    .issue_write(issue_write),
    .issue_tag(issue_tag),
    .issue_set(issue_set),
    .issue_line(issue_line),
    .issue_busy(issue_busy),
    .issue_inject(issue_inject),
    .issue_id(issue_id),
    .issue_slot(issue_slot),
    .issue_line_entry(issue_line_entry),
    .issue_reservation(issue_reservation)
  );

  forward_table #(
    .FWD_ENTRIES(FWD_ENTRIES)
  ) u_forward_table (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ingress_tag(request_addr[45:24]),
    .ingress_bank(request_bank),
    .ingress_set(request_set),
    .ingress_line(request_addr[9:6]),
    .ingress_conflict(ingress_table_conflict),
    .ingress_busy(ingress_busy),
    .head_tag(head_tag),
    .head_bank(head_bank),
    .head_set(head_set),
    .head_line(head_line),
    .head_conflict_next(head_conflict_next),
    .head_busy_next(head_busy_next),
    .read_entries_free(read_entries_free),
    .write_entry_free(write_entry_free),
    .first_entry(first_entry),
    .second_entry(second_entry),
    .advance_read(advance_read),
    .advance_write(advance_write),
    .issue_valid(issue_valid),
    .issue_write(issue_write),
    .issue_line_entry(issue_line_entry),
    .issue_reservation(issue_reservation),
    .allocate_tag(allocate_tag),
    .allocate_bank(allocate_bank),
    .allocate_set(allocate_set),
    .allocate_line(allocate_line),
    .allocate_id(allocate_id),
    .update_valid(update_valid),
    .update_read(update_read),
    .update_bank(stage_bank[4]),
    .update_set(stage_set[4]),
    .update_line_entry(update_line_entry),
    .update_reservation(update_reservation),
    .update_fatal(update_fatal),
    .update_fill(update_fill),
    .update_writeback(update_writeback),
    .update_way(update_way),
    .update_victim_tag(update_victim_tag),
    .beat_done_valid(beat_done_valid),
    .beat_done_entry(beat_done_entry),
    .writeback_ack_valid(writeback_ack_valid),
    .writeback_ack_entry(writeback_ack_entry),
    .lookup_entry(lookup_entry),
    .lookup_id(lookup_id),
    .entries_in_use(entries_in_use)
  );

  retry_queue u_retry_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ingress_write(request_op[0]),
    .ingress_tag(request_addr[45:24]),
    .ingress_bank(request_bank),
    .ingress_set(request_set),
    .ingress_line(request_addr[9:6]),
    .ingress_id(request_id),
    .ingress_slot(request_slot),
    .ingress_match(ingress_retry_match),
    .push(retry_push),
    .room(retry_room),
    .head_valid(head_valid),
    .head_write(head_write),
    .head_tag(head_tag),
    .head_bank(head_bank),
    .head_set(head_set),
    .head_line(head_line),
    .head_id(head_id),
    .head_slot(head_slot),
    .pop(retry_pop)
  );

  write_mirror u_write_mirror (
    .clk(clk),
    .rst(rst),
    .issue_now(issue_now),
    .issued_before(issue_bank_valid),
    .bank_ready(bank_ready)
  );

  lookup_record u_lookup_record (
    .clk(clk),
    .rst(rst),
    .issue_valid(issue_valid),
    .issue_write(issue_write),
    .issue_bank(issue_bank),
    .issue_set(issue_set),
    .issue_tag(issue_tag),
    .issue_line(issue_line),
    .issue_id(issue_id),
    .issue_slot(issue_slot),
    .issue_line_entry(issue_line_entry),
    .issue_reservation(issue_reservation),
    .stage_valid(stage_valid),
    .stage_bank(stage_bank),
    .stage_set(stage_set),
    .record_write(record_write),
    .record_tag(record_tag),
    .record_line(record_line),
    .record_id(record_id),
    .record_slot(record_slot),
    .record_line_entry(record_line_entry),
    .record_reservation(record_reservation)
  );

  // Tag banks
  tag_bank u_bank0 (
    .clk(clk),
    .rst(bank_reset[0]),
    .slice_id(slice_id),
    .req_valid(issue_bank_valid[0]),
    .req_write(issue_write),
    .req_set(issue_set),
    .req_tag(issue_tag),
    .req_line(issue_line),
    .req_busy(issue_busy),
    .req_inject(issue_inject),
    .rsp_valid(bank_valid[0]),
    .rsp_hit(bank_hit[0]),
    .rsp_way(bank_way[0]),
    .rsp_line_valid(bank_line_valid[0]),
    .rsp_owner(bank_owner[0]),
    .rsp_victim_tag(bank_victim_tag[0]),
    .rsp_victim_dirty(bank_victim_dirty[0]),
    .rsp_ecc_corrected(bank_ecc_corrected[0]),
    .rsp_ecc_fatal(bank_ecc_fatal[0]),
    .init_done(init_done[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  tag_bank u_bank1 (
    .clk(clk),
    .rst(bank_reset[1]),
    .slice_id(slice_id),
    .req_valid(issue_bank_valid[1]),
    .req_write(issue_write),
    .req_set(issue_set),
    .req_tag(issue_tag),
    .req_line(issue_line),
    .req_busy(issue_busy),
    .req_inject(issue_inject),
    .rsp_valid(bank_valid[1]),
    .rsp_hit(bank_hit[1]),
    .rsp_way(bank_way[1]),
    .rsp_line_valid(bank_line_valid[1]),
    .rsp_owner(bank_owner[1]),
    .rsp_victim_tag(bank_victim_tag[1]),
    .rsp_victim_dirty(bank_victim_dirty[1]),
    .rsp_ecc_corrected(bank_ecc_corrected[1]),
    .rsp_ecc_fatal(bank_ecc_fatal[1]),
    .init_done(init_done[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  tag_bank u_bank2 (
    .clk(clk),
    .rst(bank_reset[2]),
    .slice_id(slice_id),
    .req_valid(issue_bank_valid[2]),
    .req_write(issue_write),
    .req_set(issue_set),
    .req_tag(issue_tag),
    .req_line(issue_line),
    .req_busy(issue_busy),
    .req_inject(issue_inject),
    .rsp_valid(bank_valid[2]),
    .rsp_hit(bank_hit[2]),
    .rsp_way(bank_way[2]),
    .rsp_line_valid(bank_line_valid[2]),
    .rsp_owner(bank_owner[2]),
    .rsp_victim_tag(bank_victim_tag[2]),
    .rsp_victim_dirty(bank_victim_dirty[2]),
    .rsp_ecc_corrected(bank_ecc_corrected[2]),
    .rsp_ecc_fatal(bank_ecc_fatal[2]),
    .init_done(init_done[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  tag_bank u_bank3 (
    .clk(clk),
    .rst(bank_reset[3]),
    .slice_id(slice_id),
    .req_valid(issue_bank_valid[3]),
    .req_write(issue_write),
    .req_set(issue_set),
    .req_tag(issue_tag),
    .req_line(issue_line),
    .req_busy(issue_busy),
    .req_inject(issue_inject),
    .rsp_valid(bank_valid[3]),
    .rsp_hit(bank_hit[3]),
    .rsp_way(bank_way[3]),
    .rsp_line_valid(bank_line_valid[3]),
    .rsp_owner(bank_owner[3]),
    .rsp_victim_tag(bank_victim_tag[3]),
    .rsp_victim_dirty(bank_victim_dirty[3]),
    .rsp_ecc_corrected(bank_ecc_corrected[3]),
    .rsp_ecc_fatal(bank_ecc_fatal[3]),
    .init_done(init_done[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  tag_bank u_bank4 (
    .clk(clk),
    .rst(bank_reset[4]),
    .slice_id(slice_id),
    .req_valid(issue_bank_valid[4]),
    .req_write(issue_write),
    .req_set(issue_set),
    .req_tag(issue_tag),
    .req_line(issue_line),
    .req_busy(issue_busy),
    .req_inject(issue_inject),
    .rsp_valid(bank_valid[4]),
    .rsp_hit(bank_hit[4]),
    .rsp_way(bank_way[4]),
    .rsp_line_valid(bank_line_valid[4]),
    .rsp_owner(bank_owner[4]),
    .rsp_victim_tag(bank_victim_tag[4]),
    .rsp_victim_dirty(bank_victim_dirty[4]),
    .rsp_ecc_corrected(bank_ecc_corrected[4]),
    .rsp_ecc_fatal(bank_ecc_fatal[4]),
    .init_done(init_done[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  tag_bank u_bank5 (
    .clk(clk),
    .rst(bank_reset[5]),
    .slice_id(slice_id),
    .req_valid(issue_bank_valid[5]),
    .req_write(issue_write),
    .req_set(issue_set),
    .req_tag(issue_tag),
    .req_line(issue_line),
    .req_busy(issue_busy),
    .req_inject(issue_inject),
    .rsp_valid(bank_valid[5]),
    .rsp_hit(bank_hit[5]),
    .rsp_way(bank_way[5]),
    .rsp_line_valid(bank_line_valid[5]),
    .rsp_owner(bank_owner[5]),
    .rsp_victim_tag(bank_victim_tag[5]),
    .rsp_victim_dirty(bank_victim_dirty[5]),
    .rsp_ecc_corrected(bank_ecc_corrected[5]),
    .rsp_ecc_fatal(bank_ecc_fatal[5]),
    .init_done(init_done[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  tag_bank u_bank6 (
    .clk(clk),
    .rst(bank_reset[6]),
    .slice_id(slice_id),
    .req_valid(issue_bank_valid[6]),
    .req_write(issue_write),
    .req_set(issue_set),
    .req_tag(issue_tag),
    .req_line(issue_line),
    .req_busy(issue_busy),
    .req_inject(issue_inject),
    .rsp_valid(bank_valid[6]),
    .rsp_hit(bank_hit[6]),
    .rsp_way(bank_way[6]),
    .rsp_line_valid(bank_line_valid[6]),
    .rsp_owner(bank_owner[6]),
    .rsp_victim_tag(bank_victim_tag[6]),
    .rsp_victim_dirty(bank_victim_dirty[6]),
    .rsp_ecc_corrected(bank_ecc_corrected[6]),
    .rsp_ecc_fatal(bank_ecc_fatal[6]),
    .init_done(init_done[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  tag_bank u_bank7 (
    .clk(clk),
    .rst(bank_reset[7]),
    .slice_id(slice_id),
    .req_valid(issue_bank_valid[7]),
    .req_write(issue_write),
    .req_set(issue_set),
    .req_tag(issue_tag),
    .req_line(issue_line),
    .req_busy(issue_busy),
    .req_inject(issue_inject),
    .rsp_valid(bank_valid[7]),
    .rsp_hit(bank_hit[7]),
    .rsp_way(bank_way[7]),
    .rsp_line_valid(bank_line_valid[7]),
    .rsp_owner(bank_owner[7]),
    .rsp_victim_tag(bank_victim_tag[7]),
    .rsp_victim_dirty(bank_victim_dirty[7]),
    .rsp_ecc_corrected(bank_ecc_corrected[7]),
    .rsp_ecc_fatal(bank_ecc_fatal[7]),
    .init_done(init_done[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  // Result merge
  result_merge u_result_merge (
    .clk(clk),
    .bank_valid(bank_valid),
    .bank_hit(bank_hit),
    .bank_way(bank_way),
    .bank_line_valid(bank_line_valid),
    .bank_owner(bank_owner),
    .bank_victim_tag(bank_victim_tag),
    .bank_victim_dirty(bank_victim_dirty),
    .bank_ecc_corrected(bank_ecc_corrected),
    .bank_ecc_fatal(bank_ecc_fatal),
    .result_valid(result_valid),
    .result_hit(result_hit),
    .result_way(result_way),
    .result_line_valid(result_line_valid),
    .result_owner(result_owner),
    .result_victim_tag(result_victim_tag),
    .result_victim_dirty(result_victim_dirty),
    .result_ecc_corrected(result_ecc_corrected),
    .result_ecc_fatal(result_ecc_fatal)
  );

  // The record and the bank latency must agree, or every command goes out with the wrong result
  assert property (@(posedge clk) disable iff (rst) result_valid == stage_valid[4]);

  command_build u_command_build (
    .record_valid(stage_valid[4]),
    .record_write(record_write),
    .record_bank(stage_bank[4]),
    .record_set(stage_set[4]),
    .record_tag(record_tag),
    .record_line(record_line),
    .record_id(record_id),
    .record_slot(record_slot),
    .record_line_entry(record_line_entry),
    .record_reservation(record_reservation),
    .result_hit(result_hit),
    .result_way(result_way),
    .result_line_valid(result_line_valid),
    .result_owner(result_owner),
    .result_victim_tag(result_victim_tag),
    .result_victim_dirty(result_victim_dirty),
    .result_ecc_corrected(result_ecc_corrected),
    .result_ecc_fatal(result_ecc_fatal),
    .command_valid(command_valid),
    .command(command),
    .update_valid(update_valid),
    .update_read(update_read),
    .update_line_entry(update_line_entry),
    .update_reservation(update_reservation),
    .update_fatal(update_fatal),
    .update_fill(update_fill),
    .update_writeback(update_writeback),
    .update_way(update_way),
    .update_victim_tag(update_victim_tag),
    .ack_valid(tag_error),
    .ack_id(tag_error_id),
    .release_valid(release_result_valid),
    .release_slot(release_result_slot),
    .command_return(command_return),
    .ack_return(ack_return),
    .ecc_corrected(ecc_corrected),
    .ecc_fatal(ecc_fatal),
    .ecc_bank(ecc_bank),
    .ecc_set(ecc_set),
    .ecc_way(ecc_way)
  );

  // D2D transmit
  d2d_tx u_d2d_tx (
    .clk(clk),
    .rst(rst),
    .core_rst_n(core_rst_n),
    .slice_id(slice_id),
    .flush_start(flush_start),
    .command_valid(command_valid),
    .command(command),
    .command_sent(command_sent),
    .slot_complete(slot_complete),
    .read_slot(read_slot),
    .read_beat(read_beat),
    .read_data(read_data),
    .release_valid(release_tx_valid),
    .release_slot(release_tx_slot),
    .ack_valid(write_done),
    .ack_id(write_done_id),
    .d2d_tx_valid(d2d_tx_valid),
    .d2d_tx_flit(d2d_tx_flit),
    .d2d_tx_credit(d2d_tx_credit),
    .scan_en(scan_en)
  );

  // D2D receive
  d2d_rx u_d2d_rx (
    .clk(clk),
    .rst(rst),
    .core_rst_n(core_rst_n),
    .sweep_done(sweep_done),
    .flush_done(flush_done),
    .d2d_rx_valid(d2d_rx_valid),
    .d2d_rx_flit(d2d_rx_flit),
    .d2d_rx_credit(d2d_rx_credit),
    .data_valid(data_valid),
    .data_entry(data_entry),
    .data_beat(data_beat),
    .data_status(data_status),
    .data_payload(data_payload),
    .data_pop(data_pop),
    .writeback_ack_valid(writeback_ack_valid),
    .writeback_ack_entry(writeback_ack_entry),
    .scan_en(scan_en)
  );

  // Mesh responses and acknowledges
  mesh_egress u_mesh_egress (
    .clk(clk),
    .rst(rst),
    .core_rst_n(core_rst_n),
    .data_valid(data_valid),
    .data_entry(data_entry),
    .data_beat(data_beat),
    .data_status(data_status),
    .data_payload(data_payload),
    .data_pop(data_pop),
    .lookup_entry(lookup_entry),
    .lookup_id(lookup_id),
    .beat_done_valid(beat_done_valid),
    .beat_done_entry(beat_done_entry),
    .ack_issue_valid(decode_error),
    .ack_issue_id(decode_error_id),
    .ack_result_valid(tag_error),
    .ack_result_id(tag_error_id),
    .ack_tx_valid(write_done),
    .ack_tx_id(write_done_id),
    .ack_sent(ack_sent),
    .mesh_rsp_valid(mesh_rsp_valid),
    .mesh_rsp_ready(mesh_rsp_ready),
    .mesh_rsp_id(mesh_rsp_id),
    .mesh_rsp_status(mesh_rsp_status),
    .mesh_rsp_beat(mesh_rsp_beat),
    .mesh_rsp_data(mesh_rsp_data),
    .mesh_ack_valid(mesh_ack_valid),
    .mesh_ack_ready(mesh_ack_ready),
    .mesh_ack_id(mesh_ack_id),
    .mesh_ack_status(mesh_ack_status),
    .scan_en(scan_en)
  );

  // Configuration registers
  cfg_regs #(
    .FWD_ENTRIES(FWD_ENTRIES)
  ) u_cfg_regs (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .cfg_clk_phase(cfg_clk_phase),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .slice_id(slice_id),
    .ready(ready),
    .sweep_done(sweep_done),
    .entries_in_use(entries_in_use),
    .ecc_corrected(ecc_corrected),
    .ecc_fatal(ecc_fatal),
    .ecc_bank(ecc_bank),
    .ecc_set(ecc_set),
    .ecc_way(ecc_way),
    .dropped_beat(dropped_beat),
    .decode_error(decode_error),
    .inject_mode(inject_mode),
    .inject_taken(inject_taken)
  );

endmodule

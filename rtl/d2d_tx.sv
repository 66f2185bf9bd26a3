// D2D transmit: command queue, flit packing and transmit credits
//
// Commands wait in an in-order queue, and a command that arrives at an empty
// queue can go out in the same cycle. Every flit that a credit allows carries
// the next header and the oldest write beat still owed, so the data of the
// WRITE headers follows them in order, two beats each. FLUSH commands to dies
// 0 to 7 follow flush_start ahead of the queue.
module d2d_tx
  import aphidel_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   core_rst_n,
  input  logic [2:0]             slice_id,

  input  logic                   flush_start,

  input  logic                   command_valid,
  input  d2d_command_t           command,
  output logic                   command_sent,

  input  logic [7:0]             slot_complete,
  output logic [2:0]             read_slot,
  output logic                   read_beat,
  input  logic [255:0]           read_data,

  output logic                   release_valid,
  output logic [2:0]             release_slot,
  output logic                   ack_valid,
  output logic [11:0]            ack_id,

  output logic                   d2d_tx_valid,
  output logic [353:0]           d2d_tx_flit,
  input  logic                   d2d_tx_credit,
  input  logic                   scan_en
);

  localparam int POINTER_WIDTH = $clog2(COMMAND_QUEUE_DEPTH);

  // Transmit credits
  logic       credit_pulse;
  logic [7:0] credit_count;
  logic [7:0] credit_kept;
  logic       credit_held;
  logic       send;

  assign credit_held = credit_count != 0 || credit_pulse;
  assign credit_kept = credit_count + 8'(credit_pulse);

  // The send decision arrives late, so the counters below only select
  // between sums that are ready early instead of adding it in.
  //
  // The controller is released with rst_n and may return credits from the
  // next cycle on, while rst stays high for three more edges. So the count is
  // cleared by the synchronizer's output instead, whose last asserted edge
  // drops only the pulse register's sample of the release cycle, and the
  // pulse register needs no reset.
  always_ff @(posedge clk) begin
    credit_pulse <= d2d_tx_credit;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credit_count <= '0;
    end else begin
      credit_count <= send ? credit_kept - 8'd1 : credit_kept;
    end
  end

  // Command queue
  //
  // The oldest command is copied into a head register, so the wide header and
  // data select starts at flops. The one-hot pointer queue_after_head points at
  // the entry behind the head, which the register loads on a pop.
  d2d_command_t                   queue [COMMAND_QUEUE_DEPTH];
  d2d_command_t                   head_command;
  d2d_command_t                   behind_command;
  logic [COMMAND_QUEUE_DEPTH-1:0] queue_after_head;
  logic [POINTER_WIDTH-1:0]       queue_tail;
  logic [POINTER_WIDTH:0]         queue_count;
  logic                           queue_empty;
  logic                           queue_single;
  logic                           queue_push;
  logic                           queue_pop;
  logic                           head_load;

  assign queue_empty = queue_count == 0;
  assign queue_single = queue_count == 1;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_after_head <= COMMAND_QUEUE_DEPTH'(2);
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_pop) begin
        queue_after_head <= {queue_after_head[COMMAND_QUEUE_DEPTH-2:0], queue_after_head[COMMAND_QUEUE_DEPTH-1]};
      end
      if (queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  for (genvar i = 0; i < COMMAND_QUEUE_DEPTH; i++) begin : g_queue
    logic         entry_clock;
    d2d_command_t stored;

    clock_gate u_entry_clock_gate (
      .clk(clk),
      .enable(queue_push && queue_tail == POINTER_WIDTH'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= command;
    end

    assign queue[i] = stored;
  end

  always_comb begin
    behind_command = '0;
    for (int i = 0; i < COMMAND_QUEUE_DEPTH; i++) begin
      if (queue_after_head[i]) begin
        behind_command = behind_command | queue[i];
      end
    end
  end

  // Head register
  //
  // A pop from a queue of one loads the command pushed in the same cycle, if
  // any, because that entry is only being written.
  logic head_clock;

  assign head_load = queue_empty || queue_pop;

  clock_gate u_head_clock_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_command <= queue_empty || queue_single ? command : behind_command;
  end

  // Flush sequence
  logic       flushing;
  logic [2:0] flush_die;

  always_ff @(posedge clk) begin
    if (rst) begin
      flushing <= 1'b0;
      flush_die <= '0;
    end else if (flush_start) begin
      flushing <= 1'b1;
      flush_die <= '0;
    end else if (flushing && send) begin
      flushing <= flush_die != 3'd7;
      flush_die <= flush_die + 3'd1;
    end
  end

  // Owed write beats
  //
  // A WRITE header waits until at most one earlier beat is owed, and that beat
  // leaves in the header's own flit. So after any flit the owed beats belong to
  // one write, and we keep its slot, its id and the next beat to send.
  logic        owed_valid;
  logic [2:0]  owed_slot;
  logic [11:0] owed_id;
  logic        owed_beat;
  logic        owed_both;

  assign owed_both = owed_valid && !owed_beat;

  // Header candidate
  d2d_command_t candidate;
  logic         candidate_valid;
  logic         candidate_write;
  logic         header_send;
  logic         write_send;
  logic         data_send;
  logic         last_beat_send;

  assign candidate = queue_empty ? command : head_command;
  assign candidate_valid = !queue_empty || command_valid;
  assign candidate_write = candidate.op == CMD_WRITE;

  always_comb begin
    header_send = 1'b0;
    if (credit_held) begin
      if (flushing) begin
        header_send = 1'b1;
      end else if (candidate_valid) begin
        header_send = !candidate_write || (!owed_both && slot_complete[candidate.slot]);
      end
    end
  end

  assign write_send = header_send && !flushing && candidate_write;
  assign data_send = write_send || (credit_held && owed_valid);
  assign send = header_send || data_send;
  assign last_beat_send = credit_held && owed_valid && owed_beat;

  // A command sent on arrival is pushed and popped in the same cycle, which
  // keeps the late send decision out of the entry clock gates.
  assign queue_pop = header_send && !flushing;
  assign queue_push = command_valid;

  // Data field source
  assign read_slot = owed_valid ? owed_slot : candidate.slot;
  assign read_beat = owed_valid && owed_beat;

  // Owed list update
  always_ff @(posedge clk) begin
    if (rst) begin
      owed_valid <= 1'b0;
      owed_slot <= '0;
      owed_id <= '0;
      owed_beat <= 1'b0;
    end else if (write_send) begin
      owed_valid <= 1'b1;
      owed_slot <= candidate.slot;
      owed_id <= candidate.id;
      owed_beat <= !owed_valid;
    end else if (data_send) begin
      owed_valid <= !owed_beat;
      owed_beat <= 1'b1;
    end
  end

  // Flit register
  tx_header_t   header;
  tx_header_t   header_next;
  logic         command_flit_valid;
  logic         data_flit_valid;
  logic [255:0] data_flit;

  always_comb begin
    header_next = '0;
    if (header_send && flushing) begin
      header_next.op = CMD_FLUSH;
      header_next.die = flush_die;
      header_next.slice = slice_id;
    end else if (header_send) begin
      header_next.op = candidate.op;
      header_next.die = candidate.die;
      header_next.entry = candidate.entry;
      header_next.writeback = candidate.writeback;
      header_next.wb_entry = candidate.wb_entry;
      header_next.slice = slice_id;
      header_next.bank = candidate.bank;
      header_next.set = candidate.set;
      header_next.line = candidate.line;
      header_next.tag = candidate.tag;
      header_next.victim_tag = candidate.victim_tag;
      header_next.dirty = candidate.dirty;
    end
  end

  // A flit without a command or a beat carries zeros there, so the port never
  // shows stale or unknown fields.
  // The valid is also held low by the synchronizer's output from the
  // assertion of rst_n, as the controller is reset with it and holds no
  // credit for a flit built before.
  logic flit_valid;

  assign d2d_tx_valid = flit_valid && core_rst_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_valid <= 1'b0;
      command_flit_valid <= 1'b0;
      data_flit_valid <= 1'b0;
      header <= '0;
    end else begin
      flit_valid <= send;
      command_flit_valid <= header_send;
      data_flit_valid <= data_send;
      header <= header_next;
    end
  end

  always_ff @(posedge clk) begin
    data_flit <= data_send && !rst ? read_data : '0;
  end

  assign d2d_tx_flit = {header, command_flit_valid, data_flit_valid, data_flit};

  // The synchronizer lets go while rst still clears the valid flop, so its release never
  // changes the port. The SDC's false path from it to the port rests on this check.
  assert property (@(posedge clk) !$rose(core_rst_n) || !flit_valid);

  // Completion pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      command_sent <= 1'b0;
      release_valid <= 1'b0;
      release_slot <= '0;
      ack_valid <= 1'b0;
      ack_id <= '0;
    end else begin
      command_sent <= header_send && !flushing;
      release_valid <= last_beat_send;
      ack_valid <= last_beat_send;
      if (last_beat_send) begin
        release_slot <= owed_slot;
        ack_id <= owed_id;
      end
    end
  end

endmodule

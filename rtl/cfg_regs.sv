// Configuration registers behind an AXI4-Lite slave on cfg_clk
//
// cfg_clk is clk gated open in the cycle after each cycle with cfg_clk_phase
// high, and every AXI flop runs on it. The counters, the error log and the
// injection mode stay on clk and are cleared by rst. A write is handed over as a
// request flop that is high for exactly one cfg_clk period, and the core side
// applies it in the one clk cycle of that period whose edge is also a cfg_clk
// edge, which is the cycle in which the registered phase is high.
module cfg_regs
  import aphidel_pkg::*;
#(
  parameter int FWD_ENTRIES = 48
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        cfg_clk_phase,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic [2:0]  slice_id,
  input  logic        ready,
  input  logic        sweep_done,
  input  logic [7:0]  entries_in_use,
  input  logic        ecc_corrected,
  input  logic        ecc_fatal,
  input  logic [2:0]  ecc_bank,
  input  logic [7:0]  ecc_set,
  input  logic [2:0]  ecc_way,
  input  logic        dropped_beat,
  input  logic        decode_error,
  output logic [1:0]  inject_mode,
  input  logic        inject_taken
);

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] CONFIG_WORD = 10'h002;
  localparam logic [9:0] ECC_CORRECTED_WORD = 10'h004;
  localparam logic [9:0] ECC_FATAL_WORD = 10'h005;
  localparam logic [9:0] ECC_LOG_WORD = 10'h006;
  localparam logic [9:0] DROPPED_BEATS_WORD = 10'h007;
  localparam logic [9:0] DECODE_ERRORS_WORD = 10'h008;
  localparam logic [9:0] ECC_INJECT_WORD = 10'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4148_5301;

  // Configuration clock
  logic phase;
  logic cfg_clk;

  // The phase flop has no reset. Clearing it would stop cfg_clk, and with it the
  // release of the configuration reset and the AXI ready flops.
  always_ff @(posedge clk) begin
    phase <= cfg_clk_phase;
  end

  clock_gate u_cfg_clock_gate (
    .clk(clk),
    .enable(phase),
    .test_enable(scan_en),
    .gated_clk(cfg_clk)
  );

  // Configuration reset
  // The AXI flops are cleared from the synchronizer's assertion, which follows cfg_rst_n at once,
  // until the cfg_clk edge after its release, and their ready and valid outputs are held low by
  // it. A pulse between two cfg_clk edges then still abandons the transfer in progress.
  logic cfg_rst_n_sync;
  logic cfg_rst;
  logic axi_clear;

  reset_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(cfg_rst_n_sync)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_rst <= !cfg_rst_n_sync;
  end

  assign axi_clear = cfg_rst || !cfg_rst_n_sync;

  // Core reset on cfg_clk
  // The readies are also held low from the assertion of rst_n, since the ready flops take !rst only
  // at cfg_clk edges. A synchronizer of its own on cfg_clk keeps the release a cfg_clk path beside
  // the ports.
  logic core_rst_n_sync;

  reset_sync u_core_reset_sync (
    .clk(cfg_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_n_sync)
  );

  // AXI outputs
  logic awready_flop;
  logic wready_flop;
  logic bvalid_flop;
  logic arready_flop;
  logic rvalid_flop;

  assign axi_awready = awready_flop && cfg_rst_n_sync && core_rst_n_sync;
  assign axi_wready = wready_flop && cfg_rst_n_sync && core_rst_n_sync;
  assign axi_bvalid = bvalid_flop && cfg_rst_n_sync;
  assign axi_arready = arready_flop && cfg_rst_n_sync && core_rst_n_sync;
  assign axi_rvalid = rvalid_flop && cfg_rst_n_sync;

  // AXI write channel
  logic        aw_take;
  logic        w_take;
  logic        aw_held;
  logic        w_held;
  logic        write_request;
  logic        write_request_next;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic [9:0]  write_word;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;

  assign aw_take = axi_awvalid && axi_awready;
  assign w_take = axi_wvalid && axi_wready;
  assign write_request_next = (aw_held || aw_take) && (w_held || w_take) && !write_request && !axi_bvalid;
  assign aw_held_next = (aw_held || aw_take) && !write_request_next;
  assign w_held_next = (w_held || w_take) && !write_request_next;
  assign bvalid_next = write_request || (axi_bvalid && !axi_bready);

  always_ff @(posedge cfg_clk) begin
    if (axi_clear) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      write_request <= 1'b0;
      bvalid_flop <= 1'b0;
      awready_flop <= 1'b0;
      wready_flop <= 1'b0;
      write_word <= '0;
      write_data <= '0;
      write_strobe <= '0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      write_request <= write_request_next;
      bvalid_flop <= bvalid_next;
      awready_flop <= !rst && !aw_held_next && !write_request_next && !bvalid_next;
      wready_flop <= !rst && !w_held_next && !write_request_next && !bvalid_next;
      if (aw_take) begin
        write_word <= axi_awaddr[11:2];
      end
      if (w_take) begin
        write_data <= axi_wdata[15:0];
        write_strobe <= axi_wstrb[1:0];
      end
    end
  end

  assign axi_bresp = 2'b00;

  // AXI read channel
  logic        ar_take;
  logic        rvalid_next;
  logic [31:0] read_value;

  assign ar_take = axi_arvalid && axi_arready;
  assign rvalid_next = ar_take || (axi_rvalid && !axi_rready);

  always_ff @(posedge cfg_clk) begin
    if (axi_clear) begin
      rvalid_flop <= 1'b0;
      arready_flop <= 1'b0;
      axi_rdata <= '0;
    end else begin
      rvalid_flop <= rvalid_next;
      arready_flop <= !rst && !rvalid_next;
      if (ar_take) begin
        axi_rdata <= read_value;
      end
    end
  end

  assign axi_rresp = 2'b00;

  // Core-domain registers
  logic [15:0] corrected_count;
  logic [15:0] fatal_count;
  logic [15:0] dropped_count;
  logic [15:0] decode_count;
  logic        log_valid;
  logic [2:0]  log_bank;
  logic [7:0]  log_set;
  logic [2:0]  log_way;
  logic [1:0]  inject;

  // Register read mux
  always_comb begin
    case (axi_araddr[11:2])
      ID_WORD: read_value = ID_VALUE;
      STATUS_WORD: read_value = {16'b0, entries_in_use, 6'b0, sweep_done, ready};
      CONFIG_WORD: read_value = {18'b0, 6'(FWD_ENTRIES), 5'b0, slice_id};
      ECC_CORRECTED_WORD: read_value = {16'b0, corrected_count};
      ECC_FATAL_WORD: read_value = {16'b0, fatal_count};
      ECC_LOG_WORD: read_value = {17'b0, log_way, log_set, log_bank, log_valid};
      DROPPED_BEATS_WORD: read_value = {16'b0, dropped_count};
      DECODE_ERRORS_WORD: read_value = {16'b0, decode_count};
      ECC_INJECT_WORD: read_value = {30'b0, inject};
      default: read_value = '0;
    endcase
  end

  // Write hand-over to clk
  logic        write_apply;
  logic [15:0] clear_bits;
  logic [15:0] corrected_clear;
  logic [15:0] fatal_clear;
  logic [14:0] log_clear;
  logic [15:0] dropped_clear;
  logic [15:0] decode_clear;

  assign write_apply = write_request && phase;
  assign clear_bits = write_data & {{8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign corrected_clear = write_apply && write_word == ECC_CORRECTED_WORD ? clear_bits : '0;
  assign fatal_clear = write_apply && write_word == ECC_FATAL_WORD ? clear_bits : '0;
  assign log_clear = write_apply && write_word == ECC_LOG_WORD ? clear_bits[14:0] : '0;
  assign dropped_clear = write_apply && write_word == DROPPED_BEATS_WORD ? clear_bits : '0;
  assign decode_clear = write_apply && write_word == DECODE_ERRORS_WORD ? clear_bits : '0;

  // Saturating event counters
  function automatic logic [15:0] count_event(logic [15:0] value, logic [15:0] clear, logic event_seen);
    logic [15:0] kept;
    kept = value & ~clear;
    if (event_seen && kept != 16'hFFFF) begin
      kept = kept + 16'd1;
    end
    return kept;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_count <= '0;
      fatal_count <= '0;
      dropped_count <= '0;
      decode_count <= '0;
    end else begin
      corrected_count <= count_event(corrected_count, corrected_clear, ecc_corrected);
      fatal_count <= count_event(fatal_count, fatal_clear, ecc_fatal);
      dropped_count <= count_event(dropped_count, dropped_clear, dropped_beat);
      decode_count <= count_event(decode_count, decode_clear, decode_error);
    end
  end

  // First uncorrectable entry
  logic [14:0] log_kept;

  assign log_kept = {log_way, log_set, log_bank, log_valid} & ~log_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      {log_way, log_set, log_bank, log_valid} <= '0;
    end else if (ecc_fatal && !log_kept[0]) begin
      {log_way, log_set, log_bank, log_valid} <= {ecc_way, ecc_set, ecc_bank, 1'b1};
    end else begin
      {log_way, log_set, log_bank, log_valid} <= log_kept;
    end
  end

  // Injection mode
  always_ff @(posedge clk) begin
    if (rst) begin
      inject <= '0;
    end else if (write_apply && write_word == ECC_INJECT_WORD && write_strobe[0]) begin
      inject <= write_data[1:0];
    end else if (inject_taken) begin
      inject <= '0;
    end
  end

  assign inject_mode = inject == 2'd3 ? 2'd0 : inject;

endmodule

// Four-state check of the control outputs of aphidel_hs after each reset
`timescale 1ns / 1ps

module xcheck_tb;

  localparam int SETTLE = 16;
  localparam int WINDOW = 400;
  localparam logic [1:0] CMD_FLUSH = 2'd3;
  localparam logic [1:0] RSP_FLUSH_ACK = 2'd2;

  logic         clk = 1'b0;
  logic         cfg_clk_phase = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [2:0]   slice_id = 3'd5;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = 'x;
  logic [31:0]  scan_out;

  logic         mesh_req_valid = 'x;
  logic         mesh_req_ready;
  logic [1:0]   mesh_req_op = 'x;
  logic [45:0]  mesh_req_addr = 'x;
  logic [11:0]  mesh_req_id = 'x;
  logic         mesh_wdat_valid = 'x;
  logic         mesh_wdat_ready;
  logic [11:0]  mesh_wdat_id = 'x;
  logic         mesh_wdat_last = 'x;
  logic [255:0] mesh_wdat_data = 'x;
  logic         mesh_rsp_valid;
  logic         mesh_rsp_ready = 'x;
  logic [11:0]  mesh_rsp_id;
  logic [1:0]   mesh_rsp_status;
  logic         mesh_rsp_beat;
  logic [255:0] mesh_rsp_data;
  logic         mesh_ack_valid;
  logic         mesh_ack_ready = 'x;
  logic [11:0]  mesh_ack_id;
  logic [1:0]   mesh_ack_status;

  logic         d2d_tx_valid;
  logic [353:0] d2d_tx_flit;
  logic         d2d_tx_credit = 'x;
  logic         d2d_rx_valid = 'x;
  logic [269:0] d2d_rx_flit = 'x;
  logic         d2d_rx_credit;

  logic         axi_awvalid = 'x;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = 'x;
  logic         axi_wvalid = 'x;
  logic         axi_wready;
  logic [31:0]  axi_wdata = 'x;
  logic [3:0]   axi_wstrb = 'x;
  logic         axi_bvalid;
  logic         axi_bready = 'x;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 'x;
  logic         axi_arready;
  logic [11:0]  axi_araddr = 'x;
  logic         axi_rvalid;
  logic         axi_rready = 'x;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  aphidel_hs dut (.*);

  always #0.5 clk = !clk;

  // System side, driven from flops on clk
  int cycle = 0;
  int core_release = -1;
  int cfg_release = -1;
  int core_checked_from = -1;
  int cfg_checked_from = -1;
  bit cfg_edge;

  // cfg_clk_phase is high in the even cycles, so cfg_clk rises at the start of each of them. At that
  // clk edge the cycle count still reads odd.
  assign cfg_edge = cycle % 2 == 1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    cfg_clk_phase <= cycle % 2 == 1;
  end

  // Die controller
  // It gives eight transmit credits after each core reset and one more per flit, and answers every
  // FLUSH with a FLUSH_ACK while it holds a receive credit.
  int tx_owed = 0;
  int rx_credits = 0;
  logic [2:0] ack_die [$];

  always @(posedge clk) begin
    if (core_release >= 0) begin
      if (cycle == core_release + 4) begin
        tx_owed += 8;
      end
      if (d2d_tx_valid === 1'b1) begin
        tx_owed += 1;
        if (d2d_tx_flit[257] === 1'b1 && d2d_tx_flit[259:258] === CMD_FLUSH) begin
          ack_die.push_back(d2d_tx_flit[262:260]);
        end
      end
      if (d2d_rx_credit === 1'b1) begin
        rx_credits += 1;
      end
      d2d_tx_credit <= tx_owed > 0;
      if (tx_owed > 0) begin
        tx_owed -= 1;
      end
      d2d_rx_valid <= 1'b0;
      d2d_rx_flit <= 'x;
      if (ack_die.size() > 0 && rx_credits > 0) begin
        d2d_rx_valid <= 1'b1;
        d2d_rx_flit[257:256] <= RSP_FLUSH_ACK;
        d2d_rx_flit[263:258] <= '0;
        d2d_rx_flit[267:265] <= ack_die.pop_front();
        rx_credits -= 1;
      end
    end
  end

  // AXI master on the 500 MHz edges, reading STATUS when asked
  bit axi_read_request = 1'b0;
  bit axi_read_busy = 1'b0;
  int axi_reads = 0;

  always @(posedge clk) begin
    if (cfg_release >= 0 && cfg_edge) begin
      if (axi_arvalid && axi_arready) begin
        axi_arvalid <= 1'b0;
        axi_araddr <= 'x;
      end else if (axi_read_request && !axi_read_busy) begin
        axi_arvalid <= 1'b1;
        axi_araddr <= 12'h004;
        axi_rready <= 1'b1;
        axi_read_busy = 1'b1;
        axi_read_request = 1'b0;
      end
      if (axi_rvalid && axi_rready) begin
        axi_rready <= 1'b0;
        axi_read_busy = 1'b0;
        axi_reads++;
      end
    end
  end

  // Control outputs are checked at the falling edge once each domain has settled
  int checked = 0;
  int unknown = 0;

  task automatic judge(string name, logic value, bit active);
    if (active && $isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $display("xcheck_tb: cycle %0d: %s is %b", cycle, name, value);
      end
    end
  endtask

  always @(negedge clk) begin
    bit core;
    bit cfg;
    core = core_checked_from >= 0 && cycle >= core_checked_from;
    cfg = cfg_checked_from >= 0 && cycle >= cfg_checked_from;
    if (core || cfg) begin
      checked++;
    end
    judge("mesh_req_ready", mesh_req_ready, core);
    judge("mesh_wdat_ready", mesh_wdat_ready, core);
    judge("mesh_rsp_valid", mesh_rsp_valid, core);
    judge("mesh_ack_valid", mesh_ack_valid, core);
    judge("d2d_tx_valid", d2d_tx_valid, core);
    judge("d2d_rx_credit", d2d_rx_credit, core);
    judge("axi_awready", axi_awready, cfg);
    judge("axi_wready", axi_wready, cfg);
    judge("axi_bvalid", axi_bvalid, cfg);
    judge("axi_arready", axi_arready, cfg);
    judge("axi_rvalid", axi_rvalid, cfg);

    // The header valid bits, opcode and die steer the controller, so they count as control
    if (core && d2d_tx_valid === 1'b1) begin
      judge("d2d_tx_flit.data_valid", d2d_tx_flit[256], 1'b1);
      judge("d2d_tx_flit.cmd_valid", d2d_tx_flit[257], 1'b1);
      if (d2d_tx_flit[257] === 1'b1) begin
        judge("d2d_tx_flit.cmd_op[0]", d2d_tx_flit[258], 1'b1);
        judge("d2d_tx_flit.cmd_op[1]", d2d_tx_flit[259], 1'b1);
        for (int k = 260; k < 263; k++) begin
          judge("d2d_tx_flit.cmd_die", d2d_tx_flit[k], 1'b1);
        end
      end
    end
  end

  // Release both resets with the inputs unknown, then each reset alone in the running slice
  task automatic wait_ready(string what);
    int start;
    start = cycle;
    while (mesh_req_ready !== 1'b1 && cycle < start + WINDOW) begin
      @(posedge clk);
    end
    if (mesh_req_ready !== 1'b1) begin
      unknown++;
      $display("xcheck_tb: %s: slice not ready %0d cycles after the release", what, WINDOW);
    end else begin
      $display("xcheck_tb: %s: ready %0d cycles after the release", what, cycle - core_release);
    end
  endtask

  task automatic idle_mesh();
    mesh_req_valid <= 1'b0;
    mesh_wdat_valid <= 1'b0;
    mesh_rsp_ready <= 1'b0;
    mesh_ack_ready <= 1'b0;
    d2d_tx_credit <= 1'b0;
    d2d_rx_valid <= 1'b0;
  endtask

  task automatic idle_axi();
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    axi_arvalid <= 1'b0;
    axi_bready <= 1'b0;
    axi_rready <= 1'b0;
    axi_read_busy = 1'b0;
  endtask

  initial begin
    repeat (20) @(posedge clk);

    // Power-up
    rst_n <= 1'b1;
    core_release = cycle;
    core_checked_from = cycle + SETTLE;
    idle_mesh();
    repeat (3) @(posedge clk);
    cfg_rst_n <= 1'b1;
    cfg_release = cycle;
    cfg_checked_from = cycle + SETTLE;
    idle_axi();
    repeat (SETTLE) @(posedge clk);
    axi_read_request = 1'b1;
    wait_ready("power-up");
    axi_read_request = 1'b1;
    repeat (20) @(posedge clk);

    // Configuration reset alone, with a read in flight
    axi_read_request = 1'b1;
    repeat (3) @(posedge clk);
    cfg_rst_n <= 1'b0;
    cfg_release = -1;
    axi_read_request = 1'b0;
    idle_axi();
    repeat (7) @(posedge clk);
    cfg_rst_n <= 1'b1;
    cfg_release = cycle;
    repeat (SETTLE) @(posedge clk);
    axi_read_request = 1'b1;
    repeat (40) @(posedge clk);

    // Core reset alone, and the controller resets its link logic with it
    rst_n <= 1'b0;
    core_release = -1;
    tx_owed = 0;
    rx_credits = 0;
    ack_die.delete();
    idle_mesh();
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    core_release = cycle;
    wait_ready("core reset");
    axi_read_request = 1'b1;
    repeat (40) @(posedge clk);

    if (axi_reads < 3) begin
      unknown++;
      $display("xcheck_tb: only %0d AXI reads completed", axi_reads);
    end
    $display("xcheck_tb: %0d cycles checked, %0d unknown or missing, %0d AXI reads", checked, unknown, axi_reads);
    $finish;
  end

endmodule

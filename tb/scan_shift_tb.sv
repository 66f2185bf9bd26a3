// Scan shift through every chain of a placed netlist at 100 MHz, after one capture edge
`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 4;
  localparam int EXTRA = 64;

  logic              clk = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `DUT dut (
`ifdef TEST_MODE_PORT
    .test_mode(1'b1),
`endif
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = !clk;

  // Scan enable timing
  // The flow times scan_en as a multicycle path of one shift period (ten 1 ns cycles) from the
  // rising edge before a change, with the change inside the 3 ns input budget after that edge.
  // Every change must therefore come at most 3 ns after a rising edge of clk, and the next rising
  // edge no sooner than 10 ns after that one.
  localparam realtime SCAN_EN_BUDGET_NS = 3.0;
  localparam realtime SHIFT_PERIOD_NS = 10.0;
  realtime last_rise = -1.0;
  realtime launch = -1.0;

  always @(posedge clk) begin
    if (launch >= 0.0 && $realtime - launch < SHIFT_PERIOD_NS) begin
      $display("scan_shift_tb: scan_en changed after the rising edge at %0.3f ns and is captured at %0.3f ns",
               launch, $realtime);
      $fatal(1, "scan_en captured sooner than one shift period after its launch");
    end
    launch = -1.0;
    last_rise = $realtime;
  end

  always @(scan_en) begin
    if (last_rise < 0.0 || $realtime - last_rise > SCAN_EN_BUDGET_NS) begin
      $display("scan_shift_tb: scan_en changed at %0.3f ns, more than %0.1f ns after the rising edge at %0.3f ns",
               $realtime, SCAN_EN_BUDGET_NS, last_rise);
      $fatal(1, "scan_en changed outside its input budget");
    end
    launch = last_rise;
  end

  // Capture at the first rising edge, then shift from the next one
  initial begin
    @(posedge clk);
    #1 scan_en = 1'b1;
  end

  // Chain lengths and inversions from the netlist, one line "chain length inverted" each
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  initial begin
    string file_name;
    int file;
    int chain;
    int flops;
    int inversion;
    if (!$value$plusargs("chains=%s", file_name)) begin
      $display("scan_shift_tb: no +chains=FILE");
      $finish;
    end
    file = $fopen(file_name, "r");
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = -1;
    end
    while (file != 0 && $fscanf(file, "%d %d %d", chain, flops, inversion) == 3) begin
      length[chain] = flops;
      inverted[chain] = inversion[0];
      longest = flops > longest ? flops : longest;
    end
  end

  // A random pattern goes in at each falling edge. Bit n enters at rising edge n + 1 and must
  // leave chain k after rising edge n + length, inverted if the chain inverts.
  logic [CHAINS-1:0] pattern [$];
  int checked [CHAINS];
  int wrong [CHAINS];

  initial begin
    logic [CHAINS-1:0] sent;
    logic expected;
    int total_checked;
    int total_wrong;
    total_checked = 0;
    total_wrong = 0;
    #1;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 1) begin
        $display("scan_shift_tb: no length for chain %0d", k);
        total_wrong++;
      end
    end
    for (int n = 0; n <= longest + EXTRA; n++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] > 0 && n >= length[k]) begin
          sent = pattern[n - length[k]];
          expected = sent[k] ^ inverted[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            wrong[k]++;
            if (wrong[k] <= 3) begin
              $display("scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b", k, n, scan_out[k], expected);
            end
          end
        end
      end
      pattern.push_back($urandom);
      scan_in = pattern[n];
    end
    @(posedge clk);
    #1 scan_en = 1'b0;
    @(posedge clk);
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan_shift_tb: chain %0d: %0d flops, %0d bits checked, %0d wrong", k, length[k], checked[k],
               wrong[k]);
      total_checked += checked[k];
      total_wrong += wrong[k];
    end
    $display("scan_shift_tb: %0d chains, %0d bits checked, %0d wrong", CHAINS, total_checked, total_wrong);
    $finish;
  end

endmodule
